// Quantizer: residual, reciprocal division, reconstruction and the outlier decision.
module quantizer
    import engine_pkg::*;
(
    input  logic               clk,
    input  logic               reset,
    input  logic [9:0]         width,          // W of the tile
    input  logic [27:0]        reciprocal,     // R of the tile
    input  logic               s5_valid,
    input  point_tag_t         s5_tag,
    input  logic [31:0]        s5_prediction,
    input  logic [31:0]        s5_sample,
    output logic               item_valid,
    output logic [1:0]         item_kind,
    output logic [31:0]        item_value,
    output logic               item_first,
    output logic               item_last,
    output logic               s10_write,
    output point_tag_t         s10_tag,
    output logic [31:0]        s10_recon
);

    localparam logic [1:0] KIND_ANCHOR = 2'd0;
    localparam logic [1:0] KIND_CODE = 2'd1;
    localparam logic [1:0] KIND_OUTLIER = 2'd2;

    // RESIDUAL

    logic [32:0] residual;
    logic [32:0] negated;
    logic [32:0] magnitude;

    assign residual = {s5_sample[31], s5_sample} - {s5_prediction[31], s5_prediction};
    assign negated = {s5_prediction[31], s5_prediction} - {s5_sample[31], s5_sample};
    assign magnitude = residual[32] ? negated : residual;

    logic        s6_valid;
    point_tag_t  s6_tag;
    logic [25:0] s6_magnitude;
    logic        s6_large;         // |r| >= 2^26
    logic        s6_negative;
    logic [31:0] s6_sample;

    always_ff @(posedge clk) begin
        if (reset) begin
            s6_valid <= 1'b0;
            s6_tag <= '0;
            s6_magnitude <= 26'd0;
            s6_large <= 1'b0;
            s6_negative <= 1'b0;
            s6_sample <= 32'd0;
        end else begin
            s6_valid <= s5_valid;
            s6_tag <= s5_tag;
            s6_magnitude <= magnitude[25:0];
            s6_large <= |magnitude[32:26];
            s6_negative <= residual[32];
            s6_sample <= s5_sample;
        end
    end

    // RECIPROCAL MULTIPLY 1

    // The 26 partial products of |r| * R are reduced by rows of 3:2 compressors to a sum and a
    // carry, which are registered. The final add follows in the next stage.
    localparam int ROWS = 26;
    localparam int LEVELS = 7;

    function automatic int rows_at(int level);
        int count;
        count = ROWS;
        for (int l = 0; l < level; l++) begin
            count = 2 * (count / 3) + count % 3;
        end
        return count;
    endfunction

    logic [53:0] tree [LEVELS+1][ROWS];

    always_comb begin
        for (int l = 0; l <= LEVELS; l++) begin
            for (int i = 0; i < ROWS; i++) begin
                tree[l][i] = 54'd0;
            end
        end
        for (int i = 0; i < ROWS; i++) begin
            tree[0][i] = s6_magnitude[i] ? (54'(reciprocal) << i) : 54'd0;
        end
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

    logic        s7_valid;
    point_tag_t  s7_tag;
    logic [53:0] s7_sum;
    logic [53:0] s7_carry;
    logic [9:0]  s7_magnitude;
    logic        s7_large;
    logic        s7_negative;
    logic [31:0] s7_sample;

    always_ff @(posedge clk) begin
        if (reset) begin
            s7_valid <= 1'b0;
            s7_tag <= '0;
            s7_sum <= 54'd0;
            s7_carry <= 54'd0;
            s7_magnitude <= 10'd0;
            s7_large <= 1'b0;
            s7_negative <= 1'b0;
            s7_sample <= 32'd0;
        end else begin
            s7_valid <= s6_valid;
            s7_tag <= s6_tag;
            s7_sum <= tree[LEVELS][0];
            s7_carry <= tree[LEVELS][1];
            s7_magnitude <= s6_magnitude[9:0];
            s7_large <= s6_large;
            s7_negative <= s6_negative;
            s7_sample <= s6_sample;
        end
    end

    // RECIPROCAL MULTIPLY 2

    logic [53:0] product;
    logic [32:0] shifted_sample;

    assign product = s7_sum + s7_carry;

    // The candidate for a bin one step further out: x - W for a negative residual, x + W otherwise
    assign shifted_sample = {s7_sample[31], s7_sample} + (s7_negative ? ~33'(width) : 33'(width)) + 33'(s7_negative);

    logic        s8_valid;
    point_tag_t  s8_tag;
    logic [17:0] s8_quotient;      // q0 = floor(|r| / W)
    logic [9:0]  s8_magnitude;
    logic        s8_large;
    logic        s8_negative;
    logic [31:0] s8_sample;
    logic [32:0] s8_shifted_sample;

    always_ff @(posedge clk) begin
        if (reset) begin
            s8_valid <= 1'b0;
            s8_tag <= '0;
            s8_quotient <= 18'd0;
            s8_magnitude <= 10'd0;
            s8_large <= 1'b0;
            s8_negative <= 1'b0;
            s8_sample <= 32'd0;
            s8_shifted_sample <= 33'd0;
        end else begin
            s8_valid <= s7_valid;
            s8_tag <= s7_tag;
            s8_quotient <= product[53:36];
            s8_magnitude <= s7_magnitude;
            s8_large <= s7_large;
            s8_negative <= s7_negative;
            s8_sample <= s7_sample;
            s8_shifted_sample <= shifted_sample;
        end
    end

    // RECONSTRUCTION MULTIPLY

    // The remainder lies in [0, W-1], so ten bits of |r| - q0 * W are enough.
    logic [9:0]  remainder;
    logic [16:0] code_keep;
    logic [16:0] code_step;
    logic [15:0] quotient_low;

    assign remainder = s8_magnitude - 10'(s8_quotient[9:0] * width);
    assign quotient_low = s8_quotient[15:0];

    // Zigzag codes for q1 = q0 and for q1 = q0 + 1, with the sign of the residual
    always_comb begin
        if (s8_negative) begin
            code_keep = (quotient_low == 16'd0) ? 17'd0 : {quotient_low - 16'd1, 1'b1};
            code_step = {quotient_low, 1'b1};
        end else begin
            code_keep = {quotient_low, 1'b0};
            code_step = {quotient_low + 16'd1, 1'b0};
        end
    end

    logic        s9_valid;
    point_tag_t  s9_tag;
    logic [9:0]  s9_remainder;
    logic [16:0] s9_code_keep;
    logic [16:0] s9_code_step;
    logic        s9_quotient_over;     // q0 > 65535
    logic        s9_quotient_full;     // q0 = 65535
    logic        s9_large;
    logic        s9_negative;
    logic [31:0] s9_sample;
    logic [32:0] s9_shifted_sample;

    always_ff @(posedge clk) begin
        if (reset) begin
            s9_valid <= 1'b0;
            s9_tag <= '0;
            s9_remainder <= 10'd0;
            s9_code_keep <= 17'd0;
            s9_code_step <= 17'd0;
            s9_quotient_over <= 1'b0;
            s9_quotient_full <= 1'b0;
            s9_large <= 1'b0;
            s9_negative <= 1'b0;
            s9_sample <= 32'd0;
            s9_shifted_sample <= 33'd0;
        end else begin
            s9_valid <= s8_valid;
            s9_tag <= s8_tag;
            s9_remainder <= remainder;
            s9_code_keep <= code_keep;
            s9_code_step <= code_step;
            s9_quotient_over <= |s8_quotient[17:16];
            s9_quotient_full <= &s8_quotient[15:0];
            s9_large <= s8_large;
            s9_negative <= s8_negative;
            s9_sample <= s8_sample;
            s9_shifted_sample <= s8_shifted_sample;
        end
    end

    // RECONSTRUCTION AND OUTLIER

    // Both candidates are formed at once and the comparison with E = W >> 1 picks one.
    logic        step_up;
    logic [32:0] recon_keep;
    logic [32:0] recon_step;
    logic [32:0] recon;
    logic        range_keep;       // candidate outside the 32-bit range
    logic        range_step;
    logic        outlier;
    logic [1:0]  kind;
    logic [31:0] value;
    logic [31:0] written;

    assign step_up = s9_remainder > {1'b0, width[9:1]};
    assign recon_keep = s9_negative ? {s9_sample[31], s9_sample} + 33'(s9_remainder)
                                    : {s9_sample[31], s9_sample} - 33'(s9_remainder);
    assign recon_step = s9_negative ? s9_shifted_sample + 33'(s9_remainder)
                                    : s9_shifted_sample - 33'(s9_remainder);
    assign recon = step_up ? recon_step : recon_keep;
    assign range_keep = recon_keep[32] != recon_keep[31];
    assign range_step = recon_step[32] != recon_step[31];
    assign outlier = s9_large | s9_quotient_over | (step_up ? (s9_quotient_full | range_step) : range_keep);

    always_comb begin
        if (s9_tag.anchor) begin
            kind = KIND_ANCHOR;
            value = s9_sample;
        end else if (outlier) begin
            kind = KIND_OUTLIER;
            value = s9_sample;
        end else begin
            kind = KIND_CODE;
            value = {15'd0, step_up ? s9_code_step : s9_code_keep};
        end
    end

    assign written = outlier ? s9_sample : recon[31:0];

    // STAGE 10 REGISTERS

    always_ff @(posedge clk) begin
        if (reset) begin
            item_valid <= 1'b0;
            item_kind <= KIND_ANCHOR;
            item_value <= 32'd0;
            item_first <= 1'b0;
            item_last <= 1'b0;
            s10_write <= 1'b0;
            s10_tag <= '0;
            s10_recon <= 32'd0;
        end else begin
            item_valid <= s9_valid;
            item_kind <= kind;
            item_value <= value;
            item_first <= s9_valid & s9_tag.first;
            item_last <= s9_valid & s9_tag.last;
            s10_write <= s9_valid & ~s9_tag.anchor;
            s10_tag <= s9_tag;
            s10_recon <= written;
        end
    end

endmodule
