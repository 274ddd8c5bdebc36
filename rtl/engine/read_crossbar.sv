// Crossbar from the sixteen bank read ports to the five operands of a target.
module read_crossbar
    import engine_pkg::*;
(
    input  logic                    clk,
    input  logic                    reset,
    input  logic [BANKS-1:0][63:0]  read_data,
    input  logic                    s2_valid,
    input  point_tag_t              s2_tag,
    input  logic [3:0][3:0]         s2_bank,
    input  logic                    s2_pass_x,
    input  logic [3:0]              s2_present,
    output logic                    s3_valid,
    output point_tag_t              s3_tag,
    output logic [3:0][31:0]        s3_neighbor,   // a, b, c, d, zero when absent
    output logic [3:0]              s3_present,
    output logic [31:0]             s3_sample
);

    // HALF SELECT

    // Neighbors along x are always even points (half 0), and along y and z they share the half of
    // the target. One half select per bank for the neighbors and one for the target's own sample
    // keep the logic after the late macro data short.
    logic        neighbor_half;
    logic [63:0] bank_word [BANKS];
    logic [31:0] neighbor_word [BANKS];
    logic [31:0] sample_word [BANKS];

    assign neighbor_half = ~s2_pass_x & s2_tag.half;

    always_comb begin
        for (int b = 0; b < BANKS; b++) begin
            bank_word[b] = read_data[b];
            neighbor_word[b] = neighbor_half ? bank_word[b][63:32] : bank_word[b][31:0];
            sample_word[b] = s2_tag.half ? bank_word[b][63:32] : bank_word[b][31:0];
        end
    end

    // BANK SELECT

    logic [BANKS-1:0]      neighbor_select [4];
    logic [BANKS-1:0]      sample_select;
    logic [3:0][31:0]      neighbor;
    logic [31:0]           sample;

    always_comb begin
        for (int b = 0; b < BANKS; b++) begin
            for (int j = 0; j < 4; j++) begin
                neighbor_select[j][b] = s2_present[j] && s2_bank[j] == 4'(b);
            end
            sample_select[b] = s2_tag.bank == 4'(b);
        end
    end

    always_comb begin
        neighbor = '0;
        sample = 32'd0;
        for (int b = 0; b < BANKS; b++) begin
            for (int j = 0; j < 4; j++) begin
                neighbor[j] = neighbor[j] | ({32{neighbor_select[j][b]}} & neighbor_word[b]);
            end
            sample = sample | ({32{sample_select[b]}} & sample_word[b]);
        end
    end

    // STAGE 3 REGISTERS

    always_ff @(posedge clk) begin
        if (reset) begin
            s3_valid <= 1'b0;
            s3_tag <= '0;
            s3_neighbor <= '0;
            s3_present <= '0;
            s3_sample <= 32'd0;
        end else begin
            s3_valid <= s2_valid;
            s3_tag <= s2_tag;
            s3_neighbor <= neighbor;
            s3_present <= s2_present;
            s3_sample <= sample;
        end
    end

endmodule
