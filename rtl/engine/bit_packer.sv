// Packs anchors, Rice codes and escapes MSB first into 64-bit payload words.
module bit_packer (
    input  logic        clk,
    input  logic        reset,
    input  logic        op_valid,
    input  logic [1:0]  op_kind,
    input  logic [31:0] op_value,
    input  logic [3:0]  op_k,
    input  logic        op_block_start,
    input  logic        op_tile_start,
    input  logic        op_tile_end,
    input  logic        op_flush,
    output logic        op_ready,
    input  logic [31:0] tile_bound,
    input  logic [7:0]  tile_step,
    input  logic [9:0]  tile_width,
    output logic        word_valid,
    output logic [63:0] word_data,
    output logic        word_first,
    output logic        word_last,
    input  logic        word_accept
);

    localparam logic [1:0] KIND_ANCHOR = 2'd0;
    localparam logic [1:0] KIND_OUTLIER = 2'd2;
    localparam logic [15:0] ESCAPE_ONES = 16'hFFFF;

    // Every stage moves together. The output register holds a word until the record buffer takes it.
    logic advance;

    assign advance = ~word_valid | word_accept;
    assign op_ready = advance;

    // STAGE 1: UNARY PART

    logic [16:0] unary_wide;
    logic        code_escape;
    logic [14:0] low_mask;

    assign unary_wide = op_value[16:0] >> op_k;
    assign code_escape = (|op_value[31:17]) | (|unary_wide[16:4]);
    assign low_mask = 15'((16'd1 << op_k) - 16'd1);

    logic        s1_valid;
    logic        s1_anchor;
    logic        s1_outlier;
    logic        s1_escape;
    logic [31:0] s1_value;
    logic [3:0]  s1_k;
    logic [3:0]  s1_unary;
    logic [14:0] s1_low;
    logic        s1_block_start;
    logic        s1_tile_start;
    logic        s1_tile_end;
    logic        s1_flush;

    always_ff @(posedge clk) begin
        if (reset) begin
            s1_valid <= 1'b0;
            s1_anchor <= 1'b0;
            s1_outlier <= 1'b0;
            s1_escape <= 1'b0;
            s1_value <= 32'd0;
            s1_k <= 4'd0;
            s1_unary <= 4'd0;
            s1_low <= 15'd0;
            s1_block_start <= 1'b0;
            s1_tile_start <= 1'b0;
            s1_tile_end <= 1'b0;
            s1_flush <= 1'b0;
        end else if (advance) begin
            s1_valid <= op_valid;
            s1_anchor <= op_kind == KIND_ANCHOR;
            s1_outlier <= op_kind == KIND_OUTLIER;
            s1_escape <= code_escape;
            s1_value <= op_value;
            s1_k <= op_k;
            s1_unary <= unary_wide[3:0];
            s1_low <= op_value[14:0] & low_mask;
            s1_block_start <= op_block_start;
            s1_tile_start <= op_tile_start;
            s1_tile_end <= op_tile_end;
            s1_flush <= op_flush;
        end
    end

    // STAGE 2: SEGMENT

    logic [14:0] unary_ones;
    logic [30:0] code_bits;
    logic [4:0]  code_length;
    logic [48:0] segment_bits;
    logic [5:0]  segment_length;

    assign unary_ones = 15'((16'd1 << s1_unary) - 16'd1);
    assign code_bits = ({15'd0, unary_ones, 1'b0} << s1_k) | {16'd0, s1_low};
    assign code_length = {1'b0, s1_unary} + {1'b0, s1_k} + 5'd1;

    always_comb begin
        if (s1_flush) begin
            segment_bits = 49'd0;
            segment_length = 6'd0;
        end else if (s1_anchor) begin
            segment_bits = {17'd0, s1_value};
            segment_length = 6'd32;
        end else if (s1_outlier) begin
            segment_bits = {ESCAPE_ONES, 1'b1, s1_value};
            segment_length = 6'd49;
        end else if (s1_escape) begin
            segment_bits = {ESCAPE_ONES, 1'b0, s1_value};
            segment_length = 6'd49;
        end else begin
            segment_bits = {18'd0, code_bits};
            segment_length = {1'b0, code_length};
        end
    end

    logic        s2_valid;
    logic [48:0] s2_bits;
    logic [5:0]  s2_length;
    logic [5:0]  s2_total;
    logic [3:0]  s2_k;
    logic        s2_block_start;
    logic        s2_tile_start;
    logic        s2_tile_end;
    logic        s2_flush;

    always_ff @(posedge clk) begin
        if (reset) begin
            s2_valid <= 1'b0;
            s2_bits <= 49'd0;
            s2_length <= 6'd0;
            s2_total <= 6'd0;
            s2_k <= 4'd0;
            s2_block_start <= 1'b0;
            s2_tile_start <= 1'b0;
            s2_tile_end <= 1'b0;
            s2_flush <= 1'b0;
        end else if (advance) begin
            s2_valid <= s1_valid;
            s2_bits <= segment_bits;
            s2_length <= segment_length;
            s2_total <= segment_length + (s1_block_start ? 6'd4 : 6'd0);
            s2_k <= s1_k;
            s2_block_start <= s1_block_start;
            s2_tile_start <= s1_tile_start;
            s2_tile_end <= s1_tile_end;
            s2_flush <= s1_flush;
        end
    end

    // STAGE 3: BLOCK K AND POSITION

    // fill counts the bits already placed in the word being built. A segment lands with its
    // least significant bit at 128 - (fill + total) in a two-word window.
    logic [5:0]  fill;
    logic [6:0]  fill_sum;
    logic [52:0] prefixed_bits;

    assign fill_sum = {1'b0, fill} + {1'b0, s2_total};
    assign prefixed_bits = {4'd0, s2_bits} | (s2_block_start ? (53'(s2_k) << s2_length) : 53'd0);

    always_ff @(posedge clk) begin
        if (reset) begin
            fill <= 6'd0;
        end else if (advance & s2_valid) begin
            fill <= s2_flush ? 6'd0 : fill_sum[5:0];
        end
    end

    logic        s3_valid;
    logic [52:0] s3_bits;
    logic [6:0]  s3_shift;
    logic        s3_carry;
    logic        s3_word_last;
    logic        s3_tile_start;
    logic        s3_flush;
    logic        s3_flush_word;

    always_ff @(posedge clk) begin
        if (reset) begin
            s3_valid <= 1'b0;
            s3_bits <= 53'd0;
            s3_shift <= 7'd0;
            s3_carry <= 1'b0;
            s3_word_last <= 1'b0;
            s3_tile_start <= 1'b0;
            s3_flush <= 1'b0;
            s3_flush_word <= 1'b0;
        end else if (advance) begin
            s3_valid <= s2_valid;
            s3_bits <= prefixed_bits;
            s3_shift <= 7'd0 - fill_sum;
            s3_carry <= fill_sum[6];
            s3_word_last <= s2_tile_end & (fill_sum[5:0] == 6'd0);
            s3_tile_start <= s2_tile_start;
            s3_flush <= s2_flush;
            s3_flush_word <= fill != 6'd0;
        end
    end

    // STAGE 4: COARSE SHIFT

    logic         s4_valid;
    logic [127:0] s4_window;
    logic [3:0]   s4_shift;
    logic         s4_carry;
    logic         s4_word_last;
    logic         s4_tile_start;
    logic         s4_flush;
    logic         s4_flush_word;

    always_ff @(posedge clk) begin
        if (reset) begin
            s4_valid <= 1'b0;
            s4_window <= 128'd0;
            s4_shift <= 4'd0;
            s4_carry <= 1'b0;
            s4_word_last <= 1'b0;
            s4_tile_start <= 1'b0;
            s4_flush <= 1'b0;
            s4_flush_word <= 1'b0;
        end else if (advance) begin
            s4_valid <= s3_valid;
            s4_window <= {75'd0, s3_bits} << {s3_shift[6:4], 4'd0};
            s4_shift <= s3_shift[3:0];
            s4_carry <= s3_carry;
            s4_word_last <= s3_word_last;
            s4_tile_start <= s3_tile_start;
            s4_flush <= s3_flush;
            s4_flush_word <= s3_flush_word;
        end
    end

    // STAGE 5: FINE SHIFT AND MERGE

    logic [127:0] window;
    logic [63:0]  merged;
    logic [63:0]  partial;

    assign window = s4_window << s4_shift;
    assign merged = partial | window[127:64];

    always_ff @(posedge clk) begin
        if (reset) begin
            partial <= 64'd0;
            word_valid <= 1'b0;
            word_data <= 64'd0;
            word_first <= 1'b0;
            word_last <= 1'b0;
        end else if (advance) begin
            word_valid <= 1'b0;
            word_first <= 1'b0;
            word_last <= 1'b0;
            if (s4_valid & s4_flush) begin
                partial <= 64'd0;
                word_valid <= s4_flush_word;
                word_data <= partial;
                word_last <= 1'b1;
            end else if (s4_valid & s4_tile_start) begin
                partial <= merged;
                word_valid <= 1'b1;
                word_data <= {tile_bound, tile_step, 14'd0, tile_width};
                word_first <= 1'b1;
            end else if (s4_valid & s4_carry) begin
                partial <= window[63:0];
                word_valid <= 1'b1;
                word_data <= merged;
                word_last <= s4_word_last;
            end else if (s4_valid) begin
                partial <= merged;
            end
        end
    end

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
            assert (!(s4_valid && s4_tile_start && (partial != 64'd0 || s4_carry)));
        end
    end
`endif

endmodule
