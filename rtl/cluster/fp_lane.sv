// One lane of the sample converter: FP32 to int32 at step 2^s, in two stages.
module fp_lane (
    input  logic        clk,
    input  logic        core_reset,
    input  logic [31:0] sample,
    input  logic [7:0]  step,          // s modulo 256
    output logic [31:0] point,
    output logic        saturated
);

    // DECODE
    logic        sign;
    logic [7:0]  exponent;
    logic [22:0] fraction;
    logic        special;              // infinity or NaN
    logic [7:0]  exponent_used;
    logic [23:0] mantissa;

    assign sign = sample[31];
    assign exponent = sample[30:23];
    assign fraction = sample[22:0];
    assign special = (exponent == 8'hff);
    assign exponent_used = (exponent == 8'h00) ? 8'h01 : exponent;
    assign mantissa = {(exponent != 8'h00), fraction};

    // The value is mantissa * 2^(exponent_used - 150 - s). Shifting {mantissa, 9'b0} right by
    // 158 + s - exponent_used keeps one fraction bit for the rounding in stage 2.
    // s runs from -134 to 119, so the 8-bit field reads as negative from 120 upwards. Plain
    // sign extension would turn the six smallest steps into large positive ones.
    logic [9:0]  step_extended;
    logic [9:0]  right_shift;          // two's complement, -230 to 276
    logic        too_large;
    logic [32:0] wide;
    logic [32:0] shifted;

    assign step_extended = (step >= 8'd120) ? {2'b11, step} : {2'b00, step};
    assign right_shift = 10'd158 + step_extended - {2'b00, exponent_used};
    assign too_large = right_shift[9];
    assign wide = {mantissa, 9'b0};
    assign shifted = (right_shift[9:6] != 4'd0) ? 33'd0 : (wide >> right_shift[5:0]);

    // STAGE 1
    logic        sign_q;
    logic        saturate_q;
    logic [32:0] shifted_q;

    always_ff @(posedge clk) begin
        if (core_reset) begin
            sign_q <= 1'b0;
            saturate_q <= 1'b0;
            shifted_q <= 33'd0;
        end else begin
            sign_q <= sign;
            saturate_q <= special | too_large;
            shifted_q <= shifted;
        end
    end

    // ROUND AND SIGN
    // With shifted = 2m + b the positive result is m + b and the negative one is ~m + ~b,
    // so each needs one incrementer and no negation follows the rounding. The range checks
    // look at m and b directly to stay off the carry chains.
    logic [31:0] whole;
    logic        round_bit;
    logic [31:0] positive;
    logic [31:0] negative;
    logic        overflow;
    logic [31:0] point_next;

    assign whole = shifted_q[32:1];
    assign round_bit = shifted_q[0];
    assign positive = whole + {31'd0, round_bit};
    assign negative = ~whole + {31'd0, ~round_bit};

    always_comb begin
        if (sign_q) begin
            overflow = whole[31] & ((|whole[30:0]) | round_bit);
        end else begin
            overflow = whole[31] | ((&whole[30:0]) & round_bit);
        end
    end

    always_comb begin
        if (saturate_q | overflow) begin
            point_next = sign_q ? 32'h80000000 : 32'h7fffffff;
        end else if (sign_q) begin
            point_next = negative;
        end else begin
            point_next = positive;
        end
    end

    // STAGE 2
    always_ff @(posedge clk) begin
        if (core_reset) begin
            point <= 32'd0;
            saturated <= 1'b0;
        end else begin
            point <= point_next;
            saturated <= saturate_q | overflow;
        end
    end

endmodule
