// Walks the anchors and the nine refinement passes of a tile in coding order.
module pass_sequencer (
    input  logic       clk,
    input  logic       reset,
    input  logic       start,
    input  logic       write_idle,
    input  logic       point_accept,
    output logic       point_valid,
    output logic [3:0] point_x,
    output logic [3:0] point_y,
    output logic [2:0] point_z,
    output logic [1:0] point_dim,
    output logic [1:0] point_level,
    output logic       point_anchor,
    output logic       point_first,
    output logic       point_last,
    output logic       loop_idle
);

    typedef enum logic [1:0] {
        IDLE,
        ISSUE,
        DRAIN,
        FINISH
    } mode_t;

    mode_t      mode;
    logic       anchor_pass;
    logic [1:0] level;               // 0, 1, 2 for stride 4, 2, 1
    logic [1:0] dim;                 // 0, 1, 2 for x, y, z
    logic [3:0] x;
    logic [3:0] y;
    logic [2:0] z;

    // STRIDES OF THE CURRENT PASS

    logic [3:0] stride;
    logic [4:0] step_x;
    logic [4:0] step_y;
    logic [3:0] step_z;
    logic [3:0] start_x;
    logic [3:0] start_y;
    logic [2:0] start_z;

    // Dimensions refined earlier in this level move by h, the others by 2h.
    // The anchors are the stride 4 level with no dimension refined yet.
    assign stride = 4'd4 >> level;
    assign step_x = (!anchor_pass && dim > 2'd0) ? {1'b0, stride} : {stride, 1'b0};
    assign step_y = (!anchor_pass && dim > 2'd1) ? {1'b0, stride} : {stride, 1'b0};
    assign step_z = {stride[2:0], 1'b0};
    assign start_x = (!anchor_pass && dim == 2'd0) ? stride : 4'd0;
    assign start_y = (!anchor_pass && dim == 2'd1) ? stride : 4'd0;
    assign start_z = (!anchor_pass && dim == 2'd2) ? stride[2:0] : 3'd0;

    // NEXT TARGET

    logic [4:0] sum_x;
    logic [4:0] sum_y;
    logic [3:0] sum_z;
    logic       pass_end;
    logic       tile_end;

    assign sum_x = {1'b0, x} + step_x;
    assign sum_y = {1'b0, y} + step_y;
    assign sum_z = {1'b0, z} + step_z;
    assign pass_end = sum_x[4] & sum_y[4] & sum_z[3];
    assign tile_end = pass_end & !anchor_pass & (level == 2'd2) & (dim == 2'd2);

    // First target of the following pass
    logic [1:0] next_level;
    logic [1:0] next_dim;
    logic [3:0] next_stride;

    always_comb begin
        if (anchor_pass) begin
            next_level = 2'd0;
            next_dim = 2'd0;
        end else if (dim == 2'd2) begin
            next_level = level + 2'd1;
            next_dim = 2'd0;
        end else begin
            next_level = level;
            next_dim = dim + 2'd1;
        end
    end

    assign next_stride = 4'd4 >> next_level;

    // SEQUENCE

    // The first target of a pass may issue in the cycle in which the last write-back of the
    // previous pass is seen done, and a new tile may start in the cycle the loop is seen idle.
    logic issuing;

    assign issuing = (mode == ISSUE) | ((mode == DRAIN) & write_idle);
    assign loop_idle = (mode == IDLE) | ((mode == FINISH) & write_idle);

    always_ff @(posedge clk) begin
        if (reset) begin
            mode <= IDLE;
            anchor_pass <= 1'b0;
            level <= 2'd0;
            dim <= 2'd0;
            x <= 4'd0;
            y <= 4'd0;
            z <= 3'd0;
        end else if (start) begin
            mode <= ISSUE;
            anchor_pass <= 1'b1;
            level <= 2'd0;
            dim <= 2'd0;
            x <= 4'd0;
            y <= 4'd0;
            z <= 3'd0;
        end else if (issuing && point_accept) begin
            mode <= ISSUE;
            if (!sum_x[4]) begin
                x <= sum_x[3:0];
            end else if (!sum_y[4]) begin
                x <= start_x;
                y <= sum_y[3:0];
            end else if (!sum_z[3]) begin
                x <= start_x;
                y <= start_y;
                z <= sum_z[2:0];
            end else if (tile_end) begin
                mode <= FINISH;
            end else begin
                // The pass after the anchors reads only filled points and needs no drain.
                if (!anchor_pass) begin
                    mode <= DRAIN;
                end
                anchor_pass <= 1'b0;
                level <= next_level;
                dim <= next_dim;
                x <= (next_dim == 2'd0) ? next_stride : 4'd0;
                y <= (next_dim == 2'd1) ? next_stride : 4'd0;
                z <= (next_dim == 2'd2) ? next_stride[2:0] : 3'd0;
            end
        end else if (mode == FINISH && write_idle) begin
            mode <= IDLE;
        end
    end

    assign point_valid = issuing;
    assign point_x = x;
    assign point_y = y;
    assign point_z = z;
    assign point_dim = dim;
    assign point_level = level;
    assign point_anchor = anchor_pass;
    assign point_first = anchor_pass & (x == 4'd0) & (y == 4'd0);
    assign point_last = tile_end;

    // CHECKS
    // Simulation only. A check is armed once the module has seen its reset: before the core reset
    // reaches the engine, the state that a simulation starts from (unknown or random) is not judged.

`ifndef SYNTHESIS
    logic checks_armed = 1'b0;

    always @(posedge clk) begin
        if (reset) begin
            checks_armed <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (!reset && checks_armed) begin
            assert (!(start && !loop_idle));
            assert (!(point_accept && !point_valid));
        end
    end
`endif

endmodule
