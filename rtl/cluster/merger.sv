// East end of the spine: grants records, pauses the engines and fills the output register.
module merger #(
    parameter int ENGINES = 8,
    parameter int COLUMNS = (ENGINES + 1) / 2
) (
    input  logic                  clk,
    input  logic                  core_reset,
    input  logic [COLUMNS-1:0]    column_valid,
    input  logic [64*COLUMNS-1:0] column_data,
    input  logic [ENGINES-1:0]    result_request,
    output logic [ENGINES-1:0]    result_grant,
    output logic                  result_pause,
    output logic                  out_valid,
    output logic                  out_first,
    output logic [255:0]          out_data,
    input  logic                  out_ready,
    output logic                  tile_done
);

    localparam int DEPTH = 8;

    // INPUT REGISTERS
    logic [ENGINES-1:0]    request_q;
    logic [COLUMNS-1:0]    arrival_valid_q;
    logic [64*COLUMNS-1:0] arrival_data_q;

    always_ff @(posedge clk) begin
        if (core_reset) begin
            request_q <= '0;
            arrival_valid_q <= '0;
            arrival_data_q <= '0;
        end else begin
            request_q <= result_request;
            arrival_valid_q <= column_valid;
            arrival_data_q <= column_data;
        end
    end

    // ARRIVAL
    // The first word after a complete record is the header of the outstanding grant.
    // Its length field gives the words still to come.
    logic        arrival_valid;
    logic [63:0] arrival_data;
    logic        outstanding;          // granted, header not yet arrived
    logic [2:0]  outstanding_engine;
    logic [4:0]  remaining;            // words of the current record still to arrive
    logic [2:0]  current_engine;
    logic        current_last;         // the current record is the last of its tile
    logic        is_header;
    logic [63:0] entry_data;
    logic        entry_end;
    logic        entry_tile_end;
    logic [4:0]  remaining_next;
    logic        outstanding_next;
    logic [2:0]  current_engine_next;

    always_comb begin
        arrival_data = 64'd0;
        for (int column = 0; column < COLUMNS; column++) begin
            arrival_data = arrival_data | arrival_data_q[64*column +: 64];
        end
    end

    assign arrival_valid = |arrival_valid_q;
    assign is_header = arrival_valid & (remaining == 5'd0);
    assign entry_data = is_header ? {arrival_data[63:48], 5'd0, outstanding_engine, arrival_data[39:0]} : arrival_data;
    assign entry_end = arrival_valid & ~is_header & (remaining == 5'd1);
    assign entry_tile_end = entry_end & current_last;
    assign outstanding_next = outstanding & ~is_header;
    assign current_engine_next = is_header ? outstanding_engine : current_engine;

    always_comb begin
        if (is_header) begin
            remaining_next = arrival_data[4:0];
        end else if (arrival_valid) begin
            remaining_next = remaining - 5'd1;
        end else begin
            remaining_next = remaining;
        end
    end

    // SLOTS
    // An engine sends a word in slot x when the pause register was low after edge x, and the
    // word reaches the input registers four edges later. The last four slots are the words
    // that may still be on their way.
    logic       pause_past_1;
    logic       pause_past_2;
    logic       pause_past_3;
    logic [2:0] open_slots;

    assign open_slots = 3'(!result_pause) + 3'(!pause_past_1) + 3'(!pause_past_2) + 3'(!pause_past_3);

    // GRANT
    // The next grant goes out as soon as the current record's remaining words fit in the open
    // slots already issued, so that its header follows the last word without a gap.
    logic [ENGINES-1:0] eligible;
    logic [2:0]         last_granted;
    logic [2:0]         winner;
    logic               found;
    logic [3:0]         candidate;
    logic               grant_now;

    always_comb begin
        for (int engine = 0; engine < ENGINES; engine++) begin
            eligible[engine] = request_q[engine] && !(remaining_next != 5'd0 && current_engine_next == 3'(engine));
        end
    end

    always_comb begin
        winner = last_granted;
        found = 1'b0;
        candidate = 4'd0;
        for (int offset = 1; offset <= ENGINES; offset++) begin
            candidate = {1'b0, last_granted} + 4'(offset);
            if (candidate >= 4'(ENGINES)) begin
                candidate = candidate - 4'(ENGINES);
            end
            if (!found && eligible[candidate[2:0]]) begin
                winner = candidate[2:0];
                found = 1'b1;
            end
        end
    end

    assign grant_now = found & ~outstanding_next & ({2'b00, open_slots} >= remaining_next);

    always_ff @(posedge clk) begin
        if (core_reset) begin
            result_grant <= '0;
            last_granted <= 3'(ENGINES - 1);
            outstanding <= 1'b0;
            outstanding_engine <= 3'd0;
            remaining <= 5'd0;
            current_engine <= 3'd0;
            current_last <= 1'b0;
        end else begin
            for (int engine = 0; engine < ENGINES; engine++) begin
                result_grant[engine] <= grant_now && winner == 3'(engine);
            end
            if (grant_now) begin
                last_granted <= winner;
                outstanding <= 1'b1;
                outstanding_engine <= winner;
            end else begin
                outstanding <= outstanding_next;
            end
            remaining <= remaining_next;
            current_engine <= current_engine_next;
            if (is_header) begin
                current_last <= arrival_data[24];
            end
        end
    end

    // BUFFER
    // Holds the words still in flight while the output register cannot take them.
    logic [66:0] buffer [DEPTH];
    logic [2:0]  write_pointer;
    logic [2:0]  read_pointer;
    logic [3:0]  count;
    logic        buffer_empty;
    logic [66:0] head;
    logic        can_take;
    logic        push;
    logic        pop;

    assign buffer_empty = (count == 4'd0);
    assign head = buffer[read_pointer];
    assign can_take = ~out_valid | out_ready;
    assign push = arrival_valid & ~(buffer_empty & can_take);
    assign pop = ~buffer_empty & can_take;

    always_ff @(posedge clk) begin
        if (core_reset) begin
            for (int index = 0; index < DEPTH; index++) begin
                buffer[index] <= 67'd0;
            end
            write_pointer <= 3'd0;
            read_pointer <= 3'd0;
            count <= 4'd0;
        end else begin
            if (push) begin
                buffer[write_pointer] <= {entry_tile_end, entry_end, is_header, entry_data};
                write_pointer <= write_pointer + 3'd1;
            end
            if (pop) begin
                read_pointer <= read_pointer + 3'd1;
            end
            count <= count + 4'(push) - 4'(pop);
        end
    end

    // PAUSE
    logic [4:0] committed;

    assign committed = {1'b0, count} + 5'(arrival_valid) + 5'(open_slots);

    always_ff @(posedge clk) begin
        if (core_reset) begin
            result_pause <= 1'b0;
            pause_past_1 <= 1'b0;
            pause_past_2 <= 1'b0;
            pause_past_3 <= 1'b0;
        end else begin
            result_pause <= (committed >= 5'(DEPTH));
            pause_past_1 <= result_pause;
            pause_past_2 <= pause_past_1;
            pause_past_3 <= pause_past_2;
        end
    end

    // OUTPUT REGISTER
    // Every record starts in lane 0. Writing lane 0 clears the other lanes, so a short last
    // beat leaves with zero padding.
    // Each lane is written through a fixed part-select. Yosys writes a variable one on the left as
    // an indexed select with a negative offset, and Verilator evaluates that select wrongly.
    logic        source_valid;
    logic [66:0] source;
    logic        take;
    logic [1:0]  lane;
    logic        out_tile_end;

    assign source_valid = ~buffer_empty | arrival_valid;
    assign source = buffer_empty ? {entry_tile_end, entry_end, is_header, entry_data} : head;
    assign take = source_valid & can_take;

    always_ff @(posedge clk) begin
        if (core_reset) begin
            out_valid <= 1'b0;
            out_first <= 1'b0;
            out_data <= 256'd0;
            out_tile_end <= 1'b0;
            lane <= 2'd0;
            tile_done <= 1'b0;
        end else begin
            if (take) begin
                case (lane)
                    2'd0: begin
                        out_data <= {192'd0, source[63:0]};
                        out_first <= source[64];
                    end
                    2'd1: out_data[127:64] <= source[63:0];
                    2'd2: out_data[191:128] <= source[63:0];
                    default: out_data[255:192] <= source[63:0];
                endcase
                out_valid <= (lane == 2'd3) | source[65];
                out_tile_end <= source[66];
                if (lane == 2'd3 || source[65]) begin
                    lane <= 2'd0;
                end else begin
                    lane <= lane + 2'd1;
                end
            end else if (out_ready) begin
                out_valid <= 1'b0;
            end
            tile_done <= out_valid & out_ready & out_tile_end;
        end
    end

    // CHECKS
    always @(posedge clk) begin
        if (!core_reset) begin
            one_grant: assert ((result_grant & (result_grant - 1'b1)) == '0);
            buffer_never_overflows: assert (!(push && !pop && count == 4'(DEPTH)));
            header_was_granted: assert (!is_header || outstanding);
            one_arrival: assert ((arrival_valid_q & (arrival_valid_q - 1'b1)) == '0);
        end
    end

endmodule
