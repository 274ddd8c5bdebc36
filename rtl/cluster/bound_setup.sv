// Core side of the bound transfer: derives s, W and R and keeps the shadow parameter set.
module bound_setup (
    input  logic        clk,
    input  logic        core_reset,
    input  logic        request,       // synchronized transfer request
    input  logic [31:0] bound,         // held by the register port while request is high
    output logic        acknowledge,
    output logic        params_valid,
    output logic [7:0]  params_step,
    output logic [31:0] params_bound,
    output logic [9:0]  params_width,
    output logic [27:0] params_reciprocal
);

    typedef enum logic [1:0] {
        IDLE,
        COMPUTE,
        HOLD
    } state_t;

    state_t      state;
    logic        dropped;              // request fell during the division
    logic [31:0] bound_q;
    logic [7:0]  step_q;
    logic [9:0]  width_q;

    // DERIVED FIELDS
    // s = e - 8 is the biased exponent minus 135. E = (M - 2^14) >> 15 with M = 2^23 + mantissa
    // is the top nine bits of M, less one when mantissa bit 14 is clear. W = 2E + 1.
    logic [7:0] step_next;
    logic [8:0] error_next;
    logic [9:0] width_next;

    assign step_next = bound[30:23] - 8'd135;
    assign error_next = {1'b1, bound[22:15]} - {8'd0, ~bound[14]};
    assign width_next = {error_next, 1'b1};

    // DIVIDER
    logic        divider_start;
    logic        divider_done;
    logic [27:0] divider_result;

    assign divider_start = (state == IDLE) & request;

    reciprocal_divider divider (
        .clk        (clk),
        .core_reset (core_reset),
        .start      (divider_start),
        .width      (width_q),
        .done       (divider_done),
        .reciprocal (divider_result)
    );

    // HANDSHAKE AND SHADOW SET
    always_ff @(posedge clk) begin
        if (core_reset) begin
            state <= IDLE;
            dropped <= 1'b0;
            bound_q <= 32'd0;
            step_q <= 8'd0;
            width_q <= 10'd0;
            acknowledge <= 1'b0;
            params_valid <= 1'b0;
            params_step <= 8'd0;
            params_bound <= 32'd0;
            params_width <= 10'd0;
            params_reciprocal <= 28'd0;
        end else begin
            case (state)
                IDLE: begin
                    if (request) begin
                        bound_q <= bound;
                        step_q <= step_next;
                        width_q <= width_next;
                        dropped <= 1'b0;
                        state <= COMPUTE;
                    end
                end
                COMPUTE: begin
                    if (!request) begin
                        dropped <= 1'b1;
                    end
                    if (divider_done) begin
                        if (request && !dropped) begin
                            params_valid <= 1'b1;
                            params_step <= step_q;
                            params_bound <= bound_q;
                            params_width <= width_q;
                            params_reciprocal <= divider_result;
                            acknowledge <= 1'b1;
                            state <= HOLD;
                        end else begin
                            state <= IDLE;
                        end
                    end
                end
                default: begin
                    if (!request) begin
                        acknowledge <= 1'b0;
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

endmodule
