// Spine station of one engine column: fill broadcast, fill_free, engine reset and result link.
module column_station (
    input  logic         clk,
    input  logic         core_reset,
    // FILL BROADCAST FROM THE DEALER
    input  logic         fill_valid_north,
    input  logic         fill_valid_south,
    input  logic         fill_first,
    input  logic [255:0] fill_data,
    input  logic [15:0]  fill_tile,
    input  logic [7:0]   fill_step,
    input  logic [31:0]  fill_bound,
    input  logic [9:0]   fill_width,
    input  logic [27:0]  fill_reciprocal,
    // TO BOTH ENGINES
    output logic         engine_rst_n,
    output logic         north_fill_valid,
    output logic         south_fill_valid,
    output logic         engine_fill_first,
    output logic [255:0] engine_fill_data,
    output logic [15:0]  engine_fill_tile,
    output logic [7:0]   engine_fill_step,
    output logic [31:0]  engine_fill_bound,
    output logic [9:0]   engine_fill_width,
    output logic [27:0]  engine_fill_reciprocal,
    // FROM BOTH ENGINES
    input  logic         north_fill_free,
    input  logic         south_fill_free,
    input  logic         north_result_valid,
    input  logic [63:0]  north_result_data,
    input  logic         south_result_valid,
    input  logic [63:0]  south_result_data,
    // TO THE DEALER AND THE MERGER
    output logic         fill_free_north,
    output logic         fill_free_south,
    output logic         column_valid,
    output logic [63:0]  column_data
);

    // ENGINE RESET
    // Kept so that synthesis does not merge the four stations' copies into one register, which
    // would turn the one-hop reset into a wire across the die.
    (* keep *)
    always_ff @(posedge clk) begin
        if (core_reset) begin
            engine_rst_n <= 1'b0;
        end else begin
            engine_rst_n <= 1'b1;
        end
    end

    // FILL
    // The broadcast is taken only for a beat of this column's engines, so the other columns
    // and their engines' port registers stay quiet.
    logic column_fill;

    assign column_fill = fill_valid_north | fill_valid_south;

    always_ff @(posedge clk) begin
        if (core_reset) begin
            north_fill_valid <= 1'b0;
            south_fill_valid <= 1'b0;
            engine_fill_first <= 1'b0;
            engine_fill_data <= 256'd0;
            engine_fill_tile <= 16'd0;
            engine_fill_step <= 8'd0;
            engine_fill_bound <= 32'd0;
            engine_fill_width <= 10'd0;
            engine_fill_reciprocal <= 28'd0;
            fill_free_north <= 1'b0;
            fill_free_south <= 1'b0;
        end else begin
            north_fill_valid <= fill_valid_north;
            south_fill_valid <= fill_valid_south;
            engine_fill_first <= fill_first & column_fill;
            if (column_fill) begin
                engine_fill_data <= fill_data;
                engine_fill_tile <= fill_tile;
                engine_fill_step <= fill_step;
                engine_fill_bound <= fill_bound;
                engine_fill_width <= fill_width;
                engine_fill_reciprocal <= fill_reciprocal;
            end
            fill_free_north <= north_fill_free;
            fill_free_south <= south_fill_free;
        end
    end

    // RESULT LINK
    // Only one engine of the column sends at a time. The idle side is masked so that
    // the merger can OR the four column links.
    always_ff @(posedge clk) begin
        if (core_reset) begin
            column_valid <= 1'b0;
            column_data <= 64'd0;
        end else begin
            column_valid <= north_result_valid | south_result_valid;
            if (north_result_valid) begin
                column_data <= north_result_data;
            end else if (south_result_valid) begin
                column_data <= south_result_data;
            end else begin
                column_data <= 64'd0;
            end
        end
    end

    // CHECKS
    always @(posedge clk) begin
        if (!core_reset) begin
            one_sender_per_column: assert (!(north_result_valid && south_result_valid));
        end
    end

endmodule
