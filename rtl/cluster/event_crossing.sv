// Carries status events and finished-tile counts from clk to csr_clk by a four-phase handshake.
module event_crossing (
    input  logic        clk,
    input  logic        core_reset,
    input  logic        saturation_event,
    input  logic        framing_event,
    input  logic        tile_event,
    input  logic        csr_clk,
    input  logic        csr_reset,
    output logic        deliver,               // one csr_clk cycle
    output logic        delivered_saturation,
    output logic        delivered_framing,
    output logic [15:0] delivered_tiles
);

    // CLK SIDE
    logic        pending_saturation;
    logic        pending_framing;
    logic [15:0] pending_tiles;                // saturates, far above what one handshake sees
    logic        request;
    logic [17:0] held;                         // framing, saturation, tiles
    logic        acknowledge;
    logic        acknowledge_sync;
    logic        pending_any;
    logic        start;

    assign pending_any = pending_saturation | pending_framing | (pending_tiles != 16'd0);
    assign start = pending_any & ~request & ~acknowledge_sync;

    always_ff @(posedge clk) begin
        if (core_reset) begin
            pending_saturation <= 1'b0;
            pending_framing <= 1'b0;
            pending_tiles <= 16'd0;
            request <= 1'b0;
            held <= 18'd0;
        end else begin
            if (start) begin
                held <= {pending_framing, pending_saturation, pending_tiles};
                request <= 1'b1;
                pending_saturation <= saturation_event;
                pending_framing <= framing_event;
                pending_tiles <= 16'(tile_event);
            end else begin
                if (request && acknowledge_sync) begin
                    request <= 1'b0;
                end
                pending_saturation <= pending_saturation | saturation_event;
                pending_framing <= pending_framing | framing_event;
                if (tile_event && pending_tiles != 16'hffff) begin
                    pending_tiles <= pending_tiles + 16'd1;
                end
            end
        end
    end

    sync_cell acknowledge_synchronizer (
        .clk      (clk),
        .rst      (core_reset),
        .data_in  (acknowledge),
        .data_out (acknowledge_sync)
    );

    // CSR_CLK SIDE
    // The held value is taken when the request is first seen and used two cycles later only if
    // the request is still high then. A request withdrawn by a core reset can change the held
    // value at any time, and this check keeps such a value out of the registers.
    typedef enum logic [1:0] {
        WAIT,
        CHECK_1,
        CHECK_2,
        ACKNOWLEDGED
    } state_t;

    state_t      state;
    logic        request_sync;
    logic [17:0] staged;

    sync_cell request_synchronizer (
        .clk      (csr_clk),
        .rst      (csr_reset),
        .data_in  (request),
        .data_out (request_sync)
    );

    always_ff @(posedge csr_clk) begin
        if (csr_reset) begin
            state <= WAIT;
            staged <= 18'd0;
            acknowledge <= 1'b0;
            deliver <= 1'b0;
            delivered_saturation <= 1'b0;
            delivered_framing <= 1'b0;
            delivered_tiles <= 16'd0;
        end else begin
            deliver <= 1'b0;
            case (state)
                WAIT: begin
                    if (request_sync) begin
                        staged <= held;
                        state <= CHECK_1;
                    end
                end
                CHECK_1: begin
                    if (request_sync) begin
                        state <= CHECK_2;
                    end else begin
                        state <= WAIT;
                    end
                end
                CHECK_2: begin
                    if (request_sync) begin
                        deliver <= 1'b1;
                        delivered_framing <= staged[17];
                        delivered_saturation <= staged[16];
                        delivered_tiles <= staged[15:0];
                        acknowledge <= 1'b1;
                        state <= ACKNOWLEDGED;
                    end else begin
                        state <= WAIT;
                    end
                end
                default: begin
                    if (!request_sync) begin
                        acknowledge <= 1'b0;
                        state <= WAIT;
                    end
                end
            endcase
        end
    end

endmodule
