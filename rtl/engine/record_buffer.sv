// Two record slots of up to 31 payload words each, with the header of the slot at the head.
module record_buffer (
    input  logic        clk,
    input  logic        reset,
    input  logic        scan_en,
    input  logic        word_valid,
    input  logic [63:0] word_data,
    input  logic        word_first,
    input  logic        word_last,
    input  logic [15:0] tile_number,
    output logic        word_accept,
    input  logic        record_release,
    input  logic [4:0]  read_index,
    output logic [63:0] read_word,
    output logic        head_full,
    output logic [4:0]  head_length,
    output logic [1:0]  records_next
);

    localparam int WORDS = 31;

    logic [1:0]  slot_full;
    logic [4:0]  slot_count [2];
    logic        slot_last [2];
    logic [15:0] slot_tile [2];
    logic [7:0]  slot_record [2];
    logic        write_slot;
    logic        head_slot;
    logic [15:0] record_tile;
    logic [7:0]  record_number;
    logic [7:0]  record_now;
    logic        write;
    logic        close;

    assign word_accept = ~slot_full[write_slot];
    assign write = word_valid & word_accept;
    assign close = write & ((slot_count[write_slot] == 5'(WORDS - 1)) | word_last);
    assign record_now = word_first ? 8'd0 : record_number;

    // PAYLOAD STORAGE

    logic [63:0] slot_word [2][WORDS];
    logic [63:0] store_data;

    // Storage flip-flops are reset through their gate enable and the zeroed write data.
    assign store_data = reset ? 64'd0 : word_data;

    for (genvar s = 0; s < 2; s++) begin : SLOT
        for (genvar i = 0; i < WORDS; i++) begin : WORD
            logic        word_clk;
            logic [63:0] stored;

            clock_gate gate (
                .clk       (clk),
                .enable    (reset | (write & (write_slot == 1'(s)) & (slot_count[s] == 5'(i)))),
                .scan_en   (scan_en),
                .gated_clk (word_clk)
            );

            always_ff @(posedge word_clk) begin
                stored <= store_data;
            end

            assign slot_word[s][i] = stored;
        end
    end

    // SLOT STATE

    always_ff @(posedge clk) begin
        if (reset) begin
            for (int s = 0; s < 2; s++) begin
                slot_full[s] <= 1'b0;
                slot_count[s] <= 5'd0;
                slot_last[s] <= 1'b0;
                slot_tile[s] <= 16'd0;
                slot_record[s] <= 8'd0;
            end
        end else begin
            for (int s = 0; s < 2; s++) begin
                if (write & (write_slot == 1'(s))) begin
                    slot_count[s] <= slot_count[s] + 5'd1;
                    if (slot_count[s] == 5'd0) begin
                        slot_tile[s] <= word_first ? tile_number : record_tile;
                        slot_record[s] <= record_now;
                    end
                    if (close) begin
                        slot_full[s] <= 1'b1;
                        slot_last[s] <= word_last;
                    end
                end
                if (record_release & (head_slot == 1'(s))) begin
                    slot_full[s] <= 1'b0;
                    slot_count[s] <= 5'd0;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            write_slot <= 1'b0;
            head_slot <= 1'b0;
            record_tile <= 16'd0;
            record_number <= 8'd0;
        end else begin
            if (close) begin
                write_slot <= ~write_slot;
            end
            if (record_release) begin
                head_slot <= ~head_slot;
            end
            if (write & word_first) begin
                record_tile <= tile_number;
            end
            if (close) begin
                record_number <= record_now + 8'd1;
            end else if (write & word_first) begin
                record_number <= 8'd0;
            end
        end
    end

    // HEAD RECORD

    logic [1:0]  full_next;
    logic [63:0] header;

    always_comb begin
        for (int s = 0; s < 2; s++) begin
            full_next[s] = (slot_full[s] | (close & (write_slot == 1'(s)))) & ~(record_release & (head_slot == 1'(s)));
        end
    end

    assign records_next = {1'b0, full_next[0]} + {1'b0, full_next[1]};
    assign head_full = slot_full[head_slot];
    assign head_length = slot_count[head_slot];
    assign header = {slot_tile[head_slot], 8'd0, slot_record[head_slot], 7'd0, slot_last[head_slot], 19'd0, slot_count[head_slot]};

    // Index 0 is the header, and payload word i is stored at i - 1. An AND-OR selection
    // is about half the size of a multiplexer tree over the 62 stored words.
    always_comb begin
        read_word = (read_index == 5'd0) ? header : 64'd0;
        for (int s = 0; s < 2; s++) begin
            for (int i = 0; i < WORDS; i++) begin
                if ((head_slot == 1'(s)) & (read_index == 5'(i + 1))) begin
                    read_word = read_word | slot_word[s][i];
                end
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
            assert (!(word_first && write && slot_count[write_slot] != 5'd0));
            assert (!(record_release && !head_full));
        end
    end
`endif

endmodule
