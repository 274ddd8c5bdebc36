// Golomb-Rice coder: block buffers and k choice, with the packer, record slots and result port.
module rice_coder (
    input  logic        clk,
    input  logic        reset,
    input  logic        scan_en,
    input  logic        item_valid,
    input  logic [1:0]  item_kind,
    input  logic [31:0] item_value,
    input  logic        item_first,
    input  logic        item_last,
    input  logic [15:0] tile_number,
    input  logic [31:0] tile_bound,
    input  logic [7:0]  tile_step,
    input  logic [9:0]  tile_width,
    output logic        coder_ready,
    output logic        result_request,
    input  logic        result_grant,
    input  logic        result_pause,
    output logic        result_valid,
    output logic [63:0] result_data
);

    localparam logic [1:0] KIND_ANCHOR = 2'd0;
    localparam logic [1:0] KIND_CODE = 2'd1;
    localparam int ENTRIES = 64;
    localparam int GROUPS = 4;

    // The ring holds the filling block and the block being packed. coder_ready falls at 44
    // entries, which leaves room for the input register and 16 items in flight with 3 spare.
    localparam int READY_LIMIT = 44;

    // INPUT REGISTER

    logic        input_valid;
    logic [1:0]  input_kind;
    logic [31:0] input_value;
    logic [16:0] input_code;   // code value for the block sum, zero for anchors and outliers
    logic        input_last;

    always_ff @(posedge clk) begin
        if (reset) begin
            input_valid <= 1'b0;
            input_kind <= KIND_ANCHOR;
            input_value <= 32'd0;
            input_code <= 17'd0;
            input_last <= 1'b0;
        end else begin
            input_valid <= item_valid;
            input_kind <= item_kind;
            input_value <= item_value;
            input_code <= (item_kind == KIND_CODE) ? item_value[16:0] : 17'd0;
            input_last <= item_valid & item_last;
        end
    end

    // TILE FIELDS

    // Held from item_first until the next tile starts, which is at least 2048 items later, so the
    // parameter word and the record headers of the tile are long past the packer by then.
    logic [15:0] current_tile;
    logic [31:0] current_bound;
    logic [7:0]  current_step;
    logic [9:0]  current_width;

    always_ff @(posedge clk) begin
        if (reset) begin
            current_tile <= 16'd0;
            current_bound <= 32'd0;
            current_step <= 8'd0;
            current_width <= 10'd0;
        end else if (item_valid & item_first) begin
            current_tile <= tile_number;
            current_bound <= tile_bound;
            current_step <= tile_step;
            current_width <= tile_width;
        end
    end

    // BLOCK BUFFERS

    logic [5:0]         write_pointer;
    logic [5:0]         read_pointer;
    logic [1:0]         entry_kind [ENTRIES];
    logic [31:0]        entry_value [ENTRIES];
    logic [1:0]         store_kind;
    logic [31:0]        store_value;

    // Storage flip-flops are reset through their gate enable and the zeroed write data.
    assign store_kind = reset ? KIND_ANCHOR : input_kind;
    assign store_value = reset ? 32'd0 : input_value;

    for (genvar i = 0; i < ENTRIES; i++) begin : ENTRY
        logic        entry_clk;
        logic [1:0]  kind;
        logic [31:0] value;

        clock_gate gate (
            .clk       (clk),
            .enable    (reset | (input_valid & (write_pointer == 6'(i)))),
            .scan_en   (scan_en),
            .gated_clk (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            kind <= store_kind;
            value <= store_value;
        end

        assign entry_kind[i] = kind;
        assign entry_value[i] = value;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            write_pointer <= 6'd0;
        end else if (input_valid) begin
            write_pointer <= write_pointer + 6'd1;
        end
    end

    // BLOCK SUM

    logic [4:0]  block_count;
    logic [21:0] block_sum;
    logic [21:0] block_total;
    logic        input_anchor;
    logic        block_close;

    assign input_anchor = input_kind == KIND_ANCHOR;
    assign block_total = block_sum + {5'd0, input_code};

    // The four anchors travel as a group of their own ahead of block 0.
    assign block_close = input_valid & (input_anchor ? (block_count == 5'd3) : ((block_count == 5'd31) | input_last));

    always_ff @(posedge clk) begin
        if (reset) begin
            block_count <= 5'd0;
            block_sum <= 22'd0;
        end else if (block_close) begin
            block_count <= 5'd0;
            block_sum <= 22'd0;
        end else if (input_valid) begin
            block_count <= block_count + 5'd1;
            block_sum <= block_total;
        end
    end

    // K CHOICE

    logic        closed_valid;
    logic [21:0] closed_sum;
    logic [4:0]  closed_last_index;
    logic        closed_anchor;
    logic        closed_tile_end;
    logic [5:0]  closed_size;
    logic [15:0] closed_fits;

    always_ff @(posedge clk) begin
        if (reset) begin
            closed_valid <= 1'b0;
            closed_sum <= 22'd0;
            closed_last_index <= 5'd0;
            closed_anchor <= 1'b0;
            closed_tile_end <= 1'b0;
        end else begin
            closed_valid <= block_close;
            closed_sum <= block_total;
            closed_last_index <= block_count;
            closed_anchor <= input_anchor;
            closed_tile_end <= input_last;
        end
    end

    assign closed_size = {1'b0, closed_last_index} + 6'd1;

    always_comb begin
        for (int k = 0; k < 16; k++) begin
            closed_fits[k] = closed_sum >= (22'(closed_size) << k);
        end
    end

    logic        choice_valid;
    logic [15:0] choice_fits;
    logic [4:0]  choice_last_index;
    logic        choice_anchor;
    logic        choice_tile_end;
    logic [3:0]  choice_k;

    always_ff @(posedge clk) begin
        if (reset) begin
            choice_valid <= 1'b0;
            choice_fits <= 16'd0;
            choice_last_index <= 5'd0;
            choice_anchor <= 1'b0;
            choice_tile_end <= 1'b0;
        end else begin
            choice_valid <= closed_valid;
            choice_fits <= closed_fits;
            choice_last_index <= closed_last_index;
            choice_anchor <= closed_anchor;
            choice_tile_end <= closed_tile_end;
        end
    end

    // The fits are monotonic in k, so the largest one that holds is the choice.
    always_comb begin
        choice_k = 4'd0;
        for (int k = 1; k < 16; k++) begin
            if (choice_fits[k]) begin
                choice_k = 4'(k);
            end
        end
    end

    // GROUP QUEUE

    logic [3:0] queue_k [GROUPS];
    logic [4:0] queue_last_index [GROUPS];
    logic       queue_anchor [GROUPS];
    logic       queue_tile_end [GROUPS];
    logic [1:0] queue_write;
    logic [1:0] queue_read;
    logic [2:0] queue_count;
    logic       queue_pop;

    always_ff @(posedge clk) begin
        if (reset) begin
            for (int g = 0; g < GROUPS; g++) begin
                queue_k[g] <= 4'd0;
                queue_last_index[g] <= 5'd0;
                queue_anchor[g] <= 1'b0;
                queue_tile_end[g] <= 1'b0;
            end
            queue_write <= 2'd0;
        end else if (choice_valid) begin
            queue_k[queue_write] <= choice_k;
            queue_last_index[queue_write] <= choice_last_index;
            queue_anchor[queue_write] <= choice_anchor;
            queue_tile_end[queue_write] <= choice_tile_end;
            queue_write <= queue_write + 2'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            queue_read <= 2'd0;
            queue_count <= 3'd0;
        end else begin
            queue_read <= queue_read + {1'b0, queue_pop};
            queue_count <= queue_count + {2'd0, choice_valid} - {2'd0, queue_pop};
        end
    end

    // FETCH

    logic [1:0]  read_kind;
    logic [31:0] read_value;

    // AND-OR selection, as for the record slots
    always_comb begin
        read_kind = KIND_ANCHOR;
        read_value = 32'd0;
        for (int i = 0; i < ENTRIES; i++) begin
            if (read_pointer == 6'(i)) begin
                read_kind = read_kind | entry_kind[i];
                read_value = read_value | entry_value[i];
            end
        end
    end

    logic        packer_ready;
    logic        fetch_valid;
    logic [1:0]  fetch_kind;
    logic [31:0] fetch_value;
    logic [3:0]  fetch_k;
    logic        fetch_block_start;
    logic        fetch_tile_start;
    logic        fetch_tile_end;
    logic        fetch_flush;
    logic        flush_pending;
    logic [4:0]  entry_index;
    logic        fetch_load;
    logic        fetch_entry;
    logic        head_first;
    logic        head_last;

    assign fetch_load = ~fetch_valid | packer_ready;
    assign fetch_entry = fetch_load & ~flush_pending & (queue_count != 3'd0);
    assign head_first = entry_index == 5'd0;
    assign head_last = entry_index == queue_last_index[queue_read];
    assign queue_pop = fetch_entry & head_last;

    always_ff @(posedge clk) begin
        if (reset) begin
            fetch_valid <= 1'b0;
            fetch_kind <= KIND_ANCHOR;
            fetch_value <= 32'd0;
            fetch_k <= 4'd0;
            fetch_block_start <= 1'b0;
            fetch_tile_start <= 1'b0;
            fetch_tile_end <= 1'b0;
            fetch_flush <= 1'b0;
            flush_pending <= 1'b0;
        end else if (fetch_load) begin
            fetch_valid <= flush_pending | fetch_entry;
            fetch_kind <= read_kind;
            fetch_value <= read_value;
            fetch_k <= queue_k[queue_read];
            fetch_block_start <= fetch_entry & head_first & ~queue_anchor[queue_read];
            fetch_tile_start <= fetch_entry & head_first & queue_anchor[queue_read];
            fetch_tile_end <= queue_pop & queue_tile_end[queue_read];
            fetch_flush <= flush_pending;
            flush_pending <= queue_pop & queue_tile_end[queue_read];
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            read_pointer <= 6'd0;
            entry_index <= 5'd0;
        end else if (fetch_entry) begin
            read_pointer <= read_pointer + 6'd1;
            entry_index <= head_last ? 5'd0 : entry_index + 5'd1;
        end
    end

    // READY

    logic [6:0] ring_used;
    logic [6:0] ring_used_next;

    assign ring_used_next = ring_used + {6'd0, input_valid} - {6'd0, fetch_entry};

    always_ff @(posedge clk) begin
        if (reset) begin
            ring_used <= 7'd0;
            coder_ready <= 1'b0;
        end else begin
            ring_used <= ring_used_next;
            coder_ready <= ring_used_next < 7'(READY_LIMIT);
        end
    end

    // PACKER AND RECORDS

    logic        word_valid;
    logic [63:0] word_data;
    logic        word_first;
    logic        word_last;
    logic        word_accept;
    logic        record_release;
    logic [4:0]  read_index;
    logic [63:0] read_word;
    logic        head_full;
    logic [4:0]  head_length;
    logic [1:0]  records_next;

    bit_packer packer (
        .clk            (clk),
        .reset          (reset),
        .op_valid       (fetch_valid),
        .op_kind        (fetch_kind),
        .op_value       (fetch_value),
        .op_k           (fetch_k),
        .op_block_start (fetch_block_start),
        .op_tile_start  (fetch_tile_start),
        .op_tile_end    (fetch_tile_end),
        .op_flush       (fetch_flush),
        .op_ready       (packer_ready),
        .tile_bound     (current_bound),
        .tile_step      (current_step),
        .tile_width     (current_width),
        .word_valid     (word_valid),
        .word_data      (word_data),
        .word_first     (word_first),
        .word_last      (word_last),
        .word_accept    (word_accept)
    );

    record_buffer records (
        .clk            (clk),
        .reset          (reset),
        .scan_en        (scan_en),
        .word_valid     (word_valid),
        .word_data      (word_data),
        .word_first     (word_first),
        .word_last      (word_last),
        .tile_number    (current_tile),
        .word_accept    (word_accept),
        .record_release (record_release),
        .read_index     (read_index),
        .read_word      (read_word),
        .head_full      (head_full),
        .head_length    (head_length),
        .records_next   (records_next)
    );

    result_port port (
        .clk            (clk),
        .reset          (reset),
        .result_grant   (result_grant),
        .result_pause   (result_pause),
        .result_request (result_request),
        .result_valid   (result_valid),
        .result_data    (result_data),
        .head_full      (head_full),
        .head_length    (head_length),
        .records_next   (records_next),
        .read_word      (read_word),
        .read_index     (read_index),
        .record_release (record_release)
    );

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
            assert (ring_used_next <= 7'(ENTRIES));
            assert (!(choice_valid && queue_count == 3'(GROUPS)));
            assert (!(item_valid && item_kind == 2'd3));
        end
    end
`endif

endmodule
