// Sequential divider for the reciprocal R = floor(2^36 / W) + 1, one quotient bit a cycle.
module reciprocal_divider (
    input  logic        clk,
    input  logic        core_reset,
    input  logic        start,
    input  logic [9:0]  width,         // W, odd, 511 to 1023
    output logic        done,          // one cycle, with reciprocal valid
    output logic [27:0] reciprocal
);

    logic        busy;
    logic        finishing;
    logic [4:0]  bit_index;
    logic [9:0]  remainder;
    logic [27:0] quotient;
    logic [10:0] shifted;
    logic [11:0] difference;

    // Quotient bits 36 to 28 are zero for W > 256, so the division starts at bit 27
    // with the partial remainder 2^8 already shifted in.
    assign shifted = {remainder, 1'b0};
    assign difference = {1'b0, shifted} - {2'b00, width};

    always_ff @(posedge clk) begin
        if (core_reset) begin
            busy <= 1'b0;
            finishing <= 1'b0;
            bit_index <= 5'd0;
            remainder <= 10'd0;
            quotient <= 28'd0;
            done <= 1'b0;
            reciprocal <= 28'd0;
        end else begin
            done <= 1'b0;
            finishing <= 1'b0;
            if (start) begin
                busy <= 1'b1;
                bit_index <= 5'd27;
                remainder <= 10'd256;
                quotient <= 28'd0;
            end else if (busy) begin
                if (!difference[11]) begin
                    remainder <= difference[9:0];
                    quotient <= {quotient[26:0], 1'b1};
                end else begin
                    remainder <= shifted[9:0];
                    quotient <= {quotient[26:0], 1'b0};
                end
                if (bit_index == 5'd0) begin
                    busy <= 1'b0;
                    finishing <= 1'b1;
                end else begin
                    bit_index <= bit_index - 5'd1;
                end
            end else if (finishing) begin
                done <= 1'b1;
                reciprocal <= quotient + 28'd1;
            end
        end
    end

endmodule
