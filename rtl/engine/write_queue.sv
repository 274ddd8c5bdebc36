// Write-back stage and queue for reconstructions that lose their bank's write port to the fill.
module write_queue
    import engine_pkg::*;
(
    input  logic                    clk,
    input  logic                    reset,
    input  logic                    scan_en,
    input  logic                    writeback_issue,
    input  logic                    s10_write,
    input  point_tag_t              s10_tag,
    input  logic [31:0]             s10_recon,
    input  logic [BANKS-1:0]        fill_busy,
    output logic                    credit_ok,
    output logic                    write_idle,
    output logic [BANKS-1:0]        writeback_write,
    output logic [BANKS-1:0]        writeback_from_queue,
    output logic [5:0]              incoming_address,
    output logic                    incoming_half,
    output logic [31:0]             incoming_data,
    output logic [5:0]              queued_address,
    output logic                    queued_half,
    output logic [31:0]             queued_data
);

    // INCOMING REGISTER (STAGE 11)

    logic       incoming_valid;
    logic [3:0] incoming_bank;
    logic       incoming_clk;

    clock_gate incoming_gate (
        .clk       (clk),
        .enable    (reset | s10_write | incoming_valid),
        .scan_en   (scan_en),
        .gated_clk (incoming_clk)
    );

    always_ff @(posedge incoming_clk) begin
        if (reset) begin
            incoming_valid <= 1'b0;
            incoming_bank <= 4'd0;
            incoming_address <= 6'd0;
            incoming_half <= 1'b0;
            incoming_data <= 32'd0;
        end else begin
            incoming_valid <= s10_write;
            incoming_bank <= s10_tag.bank;
            incoming_address <= s10_tag.address;
            incoming_half <= s10_tag.half;
            incoming_data <= s10_recon;
        end
    end

    // HEAD REGISTER

    // Queued reconstructions leave through a head register, so the bank write ports select
    // between registered data and only the fill banks arrive late in the cycle.
    logic             head_valid;
    logic [3:0]       head_bank;
    logic             head_load;
    logic             head_clk;
    logic [BANKS-1:0] head_decoded;
    logic [BANKS-1:0] incoming_decoded;
    logic             head_go;
    logic             incoming_go;
    logic             incoming_wait;

    always_comb begin
        for (int b = 0; b < BANKS; b++) begin
            head_decoded[b] = head_valid && head_bank == 4'(b);
            incoming_decoded[b] = incoming_valid && incoming_bank == 4'(b);
        end
    end

    // The head goes first, an incoming reconstruction for the same bank waits in the queue.
    assign head_go = head_valid & ~|(head_decoded & fill_busy);
    assign incoming_go = incoming_valid & ~|(incoming_decoded & (fill_busy | head_decoded));
    assign incoming_wait = incoming_valid & ~incoming_go;

    // QUEUE ENTRIES

    localparam int ENTRIES = QUEUE_DEPTH - 1;

    logic [ENTRIES-1:0]        entry_valid;
    wire  [ENTRIES-1:0][3:0]   entry_bank;
    wire  [ENTRIES-1:0][5:0]   entry_address;
    wire  [ENTRIES-1:0]        entry_half;
    wire  [ENTRIES-1:0][31:0]  entry_data;
    logic [ENTRIES-1:0]        entry_take;
    logic [ENTRIES-1:0]        entry_store;

    // The lowest valid entry moves to the head, a waiting reconstruction takes the lowest free one.
    // An entry freed in this cycle is reused only in the next one, which the credit limit allows for.
    always_comb begin
        entry_take = '0;
        entry_store = '0;
        for (int i = ENTRIES - 1; i >= 0; i--) begin
            if (entry_valid[i]) begin
                entry_take = '0;
                entry_take[i] = head_load;
            end
            if (!entry_valid[i]) begin
                entry_store = '0;
                entry_store[i] = incoming_wait;
            end
        end
    end

    assign head_load = (~head_valid | head_go) & |entry_valid;

    for (genvar i = 0; i < ENTRIES; i++) begin : entry
        logic        entry_clk;
        logic [3:0]  stored_bank;
        logic [5:0]  stored_address;
        logic        stored_half;
        logic [31:0] stored_data;

        clock_gate entry_gate (
            .clk       (clk),
            .enable    (reset | entry_store[i]),
            .scan_en   (scan_en),
            .gated_clk (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            if (reset) begin
                stored_bank <= 4'd0;
                stored_address <= 6'd0;
                stored_half <= 1'b0;
                stored_data <= 32'd0;
            end else begin
                stored_bank <= incoming_bank;
                stored_address <= incoming_address;
                stored_half <= incoming_half;
                stored_data <= incoming_data;
            end
        end

        assign entry_bank[i] = stored_bank;
        assign entry_address[i] = stored_address;
        assign entry_half[i] = stored_half;
        assign entry_data[i] = stored_data;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            entry_valid <= '0;
        end else begin
            entry_valid <= (entry_valid & ~entry_take) | entry_store;
        end
    end

    // Head register load
    logic [3:0]  take_bank;
    logic [5:0]  take_address;
    logic        take_half;
    logic [31:0] take_data;

    always_comb begin
        take_bank = 4'd0;
        take_address = 6'd0;
        take_half = 1'b0;
        take_data = 32'd0;
        for (int i = 0; i < ENTRIES; i++) begin
            if (entry_take[i]) begin
                take_bank = take_bank | entry_bank[i];
                take_address = take_address | entry_address[i];
                take_half = take_half | entry_half[i];
                take_data = take_data | entry_data[i];
            end
        end
    end

    clock_gate head_gate (
        .clk       (clk),
        .enable    (reset | head_load),
        .scan_en   (scan_en),
        .gated_clk (head_clk)
    );

    always_ff @(posedge head_clk) begin
        if (reset) begin
            head_bank <= 4'd0;
            queued_address <= 6'd0;
            queued_half <= 1'b0;
            queued_data <= 32'd0;
        end else begin
            head_bank <= take_bank;
            queued_address <= take_address;
            queued_half <= take_half;
            queued_data <= take_data;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            head_valid <= 1'b0;
        end else if (head_load) begin
            head_valid <= 1'b1;
        end else if (head_go) begin
            head_valid <= 1'b0;
        end
    end

    // BANK WRITE REQUESTS

    // The data select needs no fill information: a fill write takes the port in any case.
    assign writeback_from_queue = head_decoded;
    assign writeback_write = ({BANKS{head_go}} & head_decoded) | ({BANKS{incoming_go}} & incoming_decoded);

    // WRITE-BACK CREDITS

    // Every issued target holds a credit until its reconstruction is written, so the queue
    // cannot overflow even when all targets in flight lose their banks.
    logic [3:0] outstanding;          // 0 to QUEUE_DEPTH

    always_ff @(posedge clk) begin
        if (reset) begin
            outstanding <= '0;
        end else begin
            outstanding <= outstanding + 4'(writeback_issue)
                           - 4'(incoming_go) - 4'(head_go);
        end
    end

    assign credit_ok = outstanding < 4'(QUEUE_DEPTH);
    assign write_idle = (outstanding == '0);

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
            assert (!(incoming_wait && (&entry_valid)));
            assert (outstanding <= 4'(QUEUE_DEPTH));
            assert ((writeback_write & fill_busy) == '0);
            assert (!(incoming_go && head_go && head_bank == incoming_bank));
        end
    end
`endif

endmodule
