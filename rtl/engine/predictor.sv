// Two-stage interpolating predictor: cubic, quadratic, linear or copy by the neighbors present.
module predictor
    import engine_pkg::*;
(
    input  logic               clk,
    input  logic               reset,
    input  logic               s3_valid,
    input  point_tag_t         s3_tag,
    input  logic [3:0][31:0]   s3_neighbor,
    input  logic [3:0]         s3_present,
    input  logic [31:0]        s3_sample,
    output logic               s5_valid,
    output point_tag_t         s5_tag,
    output logic [31:0]        s5_prediction,
    output logic [31:0]        s5_sample
);

    // RULE

    logic cubic;
    logic quadratic_low;
    logic quadratic_high;
    logic linear;

    assign cubic = s3_present[0] & s3_present[2] & s3_present[3];
    assign quadratic_low = s3_present[0] & s3_present[2] & ~s3_present[3];
    assign quadratic_high = ~s3_present[0] & s3_present[2] & s3_present[3];
    assign linear = ~s3_present[0] & s3_present[2] & ~s3_present[3];

    // COEFFICIENT ROWS

    // Absent neighbors arrive as zero. Neighbor a is dropped when c is absent (copy rule).
    // The cubic total reaches 20 * 2^31 in magnitude and needs 37 bits.
    logic signed [36:0] a;
    logic signed [36:0] b;
    logic signed [36:0] c;
    logic signed [36:0] d;
    logic signed [36:0] high_b;
    logic signed [36:0] low_b;
    logic signed [36:0] high_c;
    logic signed [36:0] low_c;
    logic signed [36:0] rounding;
    logic [2:0]         shift;

    assign a = s3_present[2] ? 37'(signed'(s3_neighbor[0])) : 37'sd0;
    assign b = 37'(signed'(s3_neighbor[1]));
    assign c = 37'(signed'(s3_neighbor[2]));
    assign d = 37'(signed'(s3_neighbor[3]));

    always_comb begin
        high_b = 37'sd0;
        low_b = b;
        high_c = 37'sd0;
        low_c = c;
        rounding = 37'sd0;
        shift = 3'd0;
        if (cubic) begin
            high_b = b <<< 3;
            high_c = c <<< 3;
            rounding = 37'sd8;
            shift = 3'd4;
        end else if (quadratic_low) begin
            high_b = b <<< 2;
            low_b = b <<< 1;
            high_c = c <<< 1;
            rounding = 37'sd4;
            shift = 3'd3;
        end else if (quadratic_high) begin
            high_b = b <<< 1;
            high_c = c <<< 2;
            low_c = c <<< 1;
            rounding = 37'sd4;
            shift = 3'd3;
        end else if (linear) begin
            rounding = 37'sd1;
            shift = 3'd1;
        end
    end

    // CARRY-SAVE SUM

    // The seven rows (a and d inverted, their two +1 folded into the constant) are reduced by
    // four levels of 3:2 compressors. The final add is left to the next stage.
    localparam int ROWS = 7;
    localparam int LEVELS = 4;

    function automatic int rows_at(int level);
        int count;
        count = ROWS;
        for (int l = 0; l < level; l++) begin
            count = 2 * (count / 3) + count % 3;
        end
        return count;
    endfunction

    logic [36:0] tree [LEVELS+1][ROWS];

    always_comb begin
        for (int l = 0; l <= LEVELS; l++) begin
            for (int i = 0; i < ROWS; i++) begin
                tree[l][i] = 37'd0;
            end
        end
        tree[0][0] = high_b;
        tree[0][1] = low_b;
        tree[0][2] = ~a;
        tree[0][3] = high_c;
        tree[0][4] = low_c;
        tree[0][5] = ~d;
        tree[0][6] = rounding + 37'sd2;
        for (int l = 0; l < LEVELS; l++) begin
            for (int g = 0; g < ROWS / 3; g++) begin
                if (g < rows_at(l) / 3) begin
                    tree[l+1][2*g] = tree[l][3*g] ^ tree[l][3*g+1] ^ tree[l][3*g+2];
                    tree[l+1][2*g+1] = ((tree[l][3*g] & tree[l][3*g+1]) | (tree[l][3*g] & tree[l][3*g+2])
                                        | (tree[l][3*g+1] & tree[l][3*g+2])) << 1;
                end
            end
            for (int k = 0; k < 2; k++) begin
                if (k < rows_at(l) % 3) begin
                    tree[l+1][2*(rows_at(l)/3)+k] = tree[l][3*(rows_at(l)/3)+k];
                end
            end
        end
    end

    // STAGE 4 REGISTERS

    logic               s4_valid;
    point_tag_t         s4_tag;
    logic [36:0]        s4_sum;
    logic [36:0]        s4_carry;
    logic [2:0]         s4_shift;
    logic [31:0]        s4_sample;

    always_ff @(posedge clk) begin
        if (reset) begin
            s4_valid <= 1'b0;
            s4_tag <= '0;
            s4_sum <= 37'd0;
            s4_carry <= 37'd0;
            s4_shift <= 3'd0;
            s4_sample <= 32'd0;
        end else begin
            s4_valid <= s3_valid;
            s4_tag <= s3_tag;
            s4_sum <= tree[LEVELS][0];
            s4_carry <= tree[LEVELS][1];
            s4_shift <= shift;
            s4_sample <= s3_sample;
        end
    end

    // TOTAL, SHIFT AND SATURATION

    logic signed [36:0] total;
    logic signed [36:0] shifted;
    logic [31:0]        prediction;

    assign total = s4_sum + s4_carry;
    assign shifted = total >>> s4_shift;

    always_comb begin
        if (shifted[36:31] == 6'b000000 || shifted[36:31] == 6'b111111) begin
            prediction = shifted[31:0];
        end else if (shifted[36]) begin
            prediction = 32'h8000_0000;
        end else begin
            prediction = 32'h7fff_ffff;
        end
    end

    // STAGE 5 REGISTERS

    always_ff @(posedge clk) begin
        if (reset) begin
            s5_valid <= 1'b0;
            s5_tag <= '0;
            s5_prediction <= 32'd0;
            s5_sample <= 32'd0;
        end else begin
            s5_valid <= s4_valid;
            s5_tag <= s4_tag;
            s5_prediction <= prediction;
            s5_sample <= s4_sample;
        end
    end

endmodule
