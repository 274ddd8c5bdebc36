// Issue stage: neighbor positions, bank map and the registered read ports of the sixteen banks.
module read_issue
    import engine_pkg::*;
(
    input  logic                    clk,
    input  logic                    reset,

    input  logic                    point_valid,
    input  logic [3:0]              point_x,
    input  logic [3:0]              point_y,
    input  logic [2:0]              point_z,
    input  logic [1:0]              point_dim,
    input  logic [1:0]              point_level,
    input  logic                    point_anchor,
    input  logic                    point_first,
    input  logic                    point_last,
    input  logic                    coder_ready,
    input  logic                    credit_ok,
    output logic                    point_accept,
    output logic                    writeback_issue,

    output logic [BANKS-1:0]        read_enable,
    output logic [BANKS-1:0][5:0]   read_address,

    output logic                    s2_valid,
    output point_tag_t              s2_tag,
    output logic [3:0][3:0]         s2_bank,       // a, b, c, d
    output logic                    s2_pass_x,
    output logic [3:0]              s2_present
);

    // ACCEPT

    // Anchors are not written back and take no write queue credit.
    assign point_accept = point_valid & coder_ready & (point_anchor | credit_ok);
    assign writeback_issue = point_accept & ~point_anchor;

    // NEIGHBOR POSITIONS

    logic [4:0] stride;
    logic [4:0] along;
    logic [4:0] limit;
    logic [5:0] moved [4];           // signed positions along the pass dimension
    logic [3:0] in_tile;

    assign stride = 5'd4 >> point_level;
    assign along = (point_dim == 2'd0) ? {1'b0, point_x} : (point_dim == 2'd1) ? {1'b0, point_y} : {2'b00, point_z};
    assign limit = (point_dim == 2'd2) ? 5'd7 : 5'd15;

    always_comb begin
        moved[0] = {1'b0, along} - 6'({stride, 1'b0} + {1'b0, stride});
        moved[1] = {1'b0, along} - {1'b0, stride};
        moved[2] = {1'b0, along} + {1'b0, stride};
        moved[3] = {1'b0, along} + 6'({stride, 1'b0} + {1'b0, stride});
        for (int j = 0; j < 4; j++) begin
            in_tile[j] = !moved[j][5] && (moved[j][4:0] <= limit) && !point_anchor;
        end
    end

    // BANK MAP OF THE FIVE READS

    // Read 4 is the target's own word.
    logic [4:0][3:0] read_x;
    logic [4:0][3:0] read_y;
    logic [4:0][2:0] read_z;
    logic [4:0][3:0] bank;
    logic [4:0][5:0] address;
    logic [4:0]      half;
    logic [4:0]      wanted;

    always_comb begin
        for (int j = 0; j < 4; j++) begin
            read_x[j] = (point_dim == 2'd0) ? moved[j][3:0] : point_x;
            read_y[j] = (point_dim == 2'd1) ? moved[j][3:0] : point_y;
            read_z[j] = (point_dim == 2'd2) ? moved[j][2:0] : point_z;
        end
        read_x[4] = point_x;
        read_y[4] = point_y;
        read_z[4] = point_z;
    end

    for (genvar j = 0; j < 5; j++) begin : map
        bank_map bank_map_read (
            .x       (read_x[j]),
            .y       (read_y[j]),
            .z       (read_z[j]),
            .bank    (bank[j]),
            .address (address[j]),
            .half    (half[j])
        );
    end

    assign wanted = point_accept ? {1'b1, in_tile} : 5'd0;

    // BANK READ PORTS

    logic [BANKS-1:0]      enable_next;
    logic [BANKS-1:0][5:0] address_next;

    // Two reads that share a bank always share the word, and their addresses are ORed.
    always_comb begin
        for (int b = 0; b < BANKS; b++) begin
            enable_next[b] = 1'b0;
            address_next[b] = 6'd0;
            for (int j = 0; j < 5; j++) begin
                if (wanted[j] && bank[j] == 4'(b)) begin
                    enable_next[b] = 1'b1;
                    address_next[b] = address_next[b] | address[j];
                end
            end
        end
    end

    // STAGE 1 AND 2 REGISTERS

    logic            s1_valid;
    point_tag_t      s1_tag;
    logic [3:0][3:0] s1_bank;
    logic            s1_pass_x;
    logic [3:0]      s1_present;
    point_tag_t      issue_tag;

    assign issue_tag.anchor = point_anchor;
    assign issue_tag.first = point_first;
    assign issue_tag.last = point_last;
    assign issue_tag.bank = bank[4];
    assign issue_tag.address = address[4];
    assign issue_tag.half = half[4];

    always_ff @(posedge clk) begin
        if (reset) begin
            read_enable <= '0;
            read_address <= '0;
            s1_valid <= 1'b0;
            s1_tag <= '0;
            s1_bank <= '0;
            s1_pass_x <= 1'b0;
            s1_present <= '0;
            s2_valid <= 1'b0;
            s2_tag <= '0;
            s2_bank <= '0;
            s2_pass_x <= 1'b0;
            s2_present <= '0;
        end else begin
            read_enable <= enable_next;
            read_address <= address_next;
            s1_valid <= point_accept;
            s1_tag <= issue_tag;
            s1_bank <= bank[3:0];
            s1_pass_x <= (point_dim == 2'd0);
            s1_present <= in_tile;
            s2_valid <= s1_valid;
            s2_tag <= s1_tag;
            s2_bank <= s1_bank;
            s2_pass_x <= s1_pass_x;
            s2_present <= s1_present;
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

    // The bank map gives the five reads of a target distinct banks unless they share a word.
    // Neighbors along x are even points, the others share the half of the target.
    always @(posedge clk) begin
        if (!reset && checks_armed) begin
            for (int j = 0; j < 4; j++) begin
                assert (!(wanted[j] && half[j] != ((point_dim != 2'd0) && half[4])));
            end
            for (int i = 0; i < 5; i++) begin
                for (int j = i + 1; j < 5; j++) begin
                    assert (!(wanted[i] && wanted[j] && bank[i] == bank[j] && address[i] != address[j]));
                end
            end
        end
    end
`endif

endmodule
