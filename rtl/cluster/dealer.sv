// Deals each tile to the next free engine and carries its parameter set with the beats.
module dealer #(
    parameter int ENGINES = 8
) (
    input  logic               clk,
    input  logic               core_reset,
    input  logic               beat_valid,
    input  logic               beat_first,
    input  logic               beat_new_tile,
    input  logic [ENGINES-1:0] fill_free,          // through the column stations
    input  logic               params_valid,
    input  logic [7:0]         params_step,
    input  logic [31:0]        params_bound,
    input  logic [9:0]         params_width,
    input  logic [27:0]        params_reciprocal,
    input  logic [7:0]         saturated,          // converter lanes, stage 2
    output logic               ready_for_first,
    output logic [7:0]         beat_step,          // step for the beat in the input register
    output logic [ENGINES-1:0] fill_valid,
    output logic               fill_first,
    output logic [15:0]        fill_tile,
    output logic [7:0]         fill_step,
    output logic [31:0]        fill_bound,
    output logic [9:0]         fill_width,
    output logic [27:0]        fill_reciprocal,
    output logic               saturation_event
);

    logic [ENGINES-1:0] dealt;             // dealt since its fill_free was launched
    logic [2:0]         last_dealt;
    logic [2:0]         tile_engine;
    logic [15:0]        tile_count;

    // ROUND ROBIN
    logic [ENGINES-1:0] free;
    logic [2:0]         chosen;
    logic               found;
    logic [3:0]         candidate;

    assign free = fill_free & ~dealt;

    always_comb begin
        chosen = last_dealt;
        found = 1'b0;
        candidate = 4'd0;
        for (int offset = 1; offset <= ENGINES; offset++) begin
            candidate = {1'b0, last_dealt} + 4'(offset);
            if (candidate >= 4'(ENGINES)) begin
                candidate = candidate - 4'(ENGINES);
            end
            if (!found && free[candidate[2:0]]) begin
                chosen = candidate[2:0];
                found = 1'b1;
            end
        end
    end

    // DEALING
    always_ff @(posedge clk) begin
        if (core_reset) begin
            dealt <= '0;
            last_dealt <= 3'(ENGINES - 1);
            tile_engine <= 3'd0;
            tile_count <= 16'd0;
            ready_for_first <= 1'b0;
        end else begin
            for (int engine = 0; engine < ENGINES; engine++) begin
                if (beat_new_tile && chosen == 3'(engine)) begin
                    dealt[engine] <= 1'b1;
                end else if (!fill_free[engine]) begin
                    dealt[engine] <= 1'b0;
                end
            end
            if (beat_new_tile) begin
                last_dealt <= chosen;
                tile_engine <= chosen;
            end
            if (beat_valid && beat_first) begin
                tile_count <= tile_count + 16'd1;
            end
            ready_for_first <= params_valid & (|free);
        end
    end

    // STAGE 1
    logic [ENGINES-1:0] valid_1;
    logic               first_1;
    logic [15:0]        tile_1;
    logic [7:0]         step_1;
    logic [31:0]        bound_1;
    logic [9:0]         width_1;
    logic [27:0]        reciprocal_1;
    logic [2:0]         target;

    assign target = beat_new_tile ? chosen : tile_engine;
    assign beat_step = beat_first ? params_step : step_1;

    always_ff @(posedge clk) begin
        if (core_reset) begin
            valid_1 <= '0;
            first_1 <= 1'b0;
            tile_1 <= 16'd0;
            step_1 <= 8'd0;
            bound_1 <= 32'd0;
            width_1 <= 10'd0;
            reciprocal_1 <= 28'd0;
        end else begin
            for (int engine = 0; engine < ENGINES; engine++) begin
                valid_1[engine] <= beat_valid && target == 3'(engine);
            end
            first_1 <= beat_valid & beat_first;
            if (beat_valid && beat_first) begin
                tile_1 <= tile_count;
                step_1 <= params_step;
                bound_1 <= params_bound;
                width_1 <= params_width;
                reciprocal_1 <= params_reciprocal;
            end
        end
    end

    // STAGE 2
    always_ff @(posedge clk) begin
        if (core_reset) begin
            fill_valid <= '0;
            fill_first <= 1'b0;
            fill_tile <= 16'd0;
            fill_step <= 8'd0;
            fill_bound <= 32'd0;
            fill_width <= 10'd0;
            fill_reciprocal <= 28'd0;
        end else begin
            fill_valid <= valid_1;
            fill_first <= first_1;
            fill_tile <= tile_1;
            fill_step <= step_1;
            fill_bound <= bound_1;
            fill_width <= width_1;
            fill_reciprocal <= reciprocal_1;
        end
    end

    assign saturation_event = (|fill_valid) & (|saturated);

    // CHECKS
    always @(posedge clk) begin
        if (!core_reset) begin
            deal_needs_free_engine: assert (!beat_new_tile || found);
            deal_needs_parameters: assert (!beat_new_tile || params_valid);
        end
    end

endmodule
