// West stream port: input register, tile framing and the ready flag.
module input_port (
    input  logic         clk,
    input  logic         core_reset,
    input  logic         in_valid,
    input  logic         in_first,
    input  logic [255:0] in_data,
    output logic         in_ready,
    input  logic         ready_for_first,   // a parameter set is valid and an engine is free
    output logic         beat_valid,        // kept beat in the input register
    output logic         beat_first,        // kept beat carries in_first
    output logic         beat_new_tile,     // in_first outside a tile, so the tile is dealt
    output logic [255:0] beat_data,
    output logic         framing_error
);

    logic       ready_q;
    logic       in_tile;                    // the next beat belongs to the open tile
    logic       synced;                     // in_first seen since the core reset
    logic [7:0] beat_count;                 // index of the next beat within the tile

    // HANDSHAKE
    // The synchronizer output gates the registered flag, so in_ready falls two clk edges
    // after rst_n falls even though every register here resets synchronously.
    logic accept;
    logic in_tile_next;

    assign in_ready = ready_q & ~core_reset;
    assign accept = in_valid & in_ready;

    always_comb begin
        if (!accept) begin
            in_tile_next = in_tile;
        end else if (in_first) begin
            in_tile_next = 1'b1;
        end else begin
            in_tile_next = in_tile & (beat_count != 8'd255);
        end
    end

    // FRAMING
    always_ff @(posedge clk) begin
        if (core_reset) begin
            ready_q <= 1'b0;
            in_tile <= 1'b0;
            synced <= 1'b0;
            beat_count <= 8'd0;
        end else begin
            ready_q <= in_tile_next | ready_for_first;
            in_tile <= in_tile_next;
            if (accept & in_first) begin
                synced <= 1'b1;
                beat_count <= 8'd1;
            end else if (accept & in_tile) begin
                beat_count <= beat_count + 8'd1;
            end
        end
    end

    // INPUT REGISTER
    // Data is taken at every edge to keep the in_data path free of enables. Only the flags
    // say whether the register holds a beat.
    always_ff @(posedge clk) begin
        if (core_reset) begin
            beat_valid <= 1'b0;
            beat_first <= 1'b0;
            beat_new_tile <= 1'b0;
            framing_error <= 1'b0;
            beat_data <= 256'd0;
        end else begin
            beat_valid <= accept & (in_first | in_tile);
            beat_first <= accept & in_first;
            beat_new_tile <= accept & in_first & ~in_tile;
            framing_error <= accept & (in_first ? in_tile : (~in_tile & synced));
            beat_data <= in_data;
        end
    end

endmodule
