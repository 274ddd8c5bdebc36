// Carries the bound from csr_clk to clk by a four-phase handshake, and the core's state back.
module bound_crossing (
    input  logic        csr_clk,
    input  logic        csr_reset,
    input  logic        load,                  // BOUND holds a newly written value
    input  logic [31:0] bound,
    output logic        loaded,                // the newest value has reached the core
    output logic        core_in_reset,
    input  logic        clk,
    input  logic        core_reset,
    output logic        core_request,
    output logic [31:0] core_bound,
    input  logic        core_acknowledge,
    input  logic        core_params_valid
);

    logic        request;                      // csr_clk
    logic [31:0] held;                         // csr_clk, stable while request is high
    logic        acknowledge_sync;
    logic        params_valid_sync;
    logic        core_resetting;

    // SYNCHRONIZERS
    sync_cell request_synchronizer (
        .clk      (clk),
        .rst      (core_reset),
        .data_in  (request),
        .data_out (core_request)
    );

    assign core_bound = held;

    sync_cell acknowledge_synchronizer (
        .clk      (csr_clk),
        .rst      (csr_reset),
        .data_in  (core_acknowledge),
        .data_out (acknowledge_sync)
    );

    sync_cell valid_synchronizer (
        .clk      (csr_clk),
        .rst      (csr_reset),
        .data_in  (core_params_valid),
        .data_out (params_valid_sync)
    );

    // A registered copy of the core reset is synchronized, so that the raw reset reaches
    // only the reset synchronizers.
    always_ff @(posedge clk) begin
        if (core_reset) begin
            core_resetting <= 1'b1;
        end else begin
            core_resetting <= 1'b0;
        end
    end

    sync_cell reset_synchronizer (
        .clk      (csr_clk),
        .rst      (csr_reset),
        .data_in  (core_resetting),
        .data_out (core_in_reset)
    );

    // TRANSFER
    // A transfer starts after every BOUND write, after the register port's own reset (pending
    // resets high) and whenever the core has no valid set. Only a transfer that started after
    // the newest write reports loaded.
    // No transfer starts while the core is seen in reset, and one in flight is withdrawn, so
    // the reload after a core reset always takes its held copy after the writes that were
    // acknowledged during the reset. The core discards a withdrawn request, since it falls
    // well before the divider ends.
    typedef enum logic [1:0] {
        IDLE,
        REQUEST,
        RELEASE
    } state_t;

    state_t state;
    logic   pending;
    logic   load_waiting;
    logic   carries_load;
    logic   pending_now;
    logic   waiting_now;
    logic   start;

    assign pending_now = pending | load;
    assign waiting_now = load_waiting | load;
    assign start = (state == IDLE) & ~core_in_reset & (pending_now | ~params_valid_sync) & ~acknowledge_sync;

    always_ff @(posedge csr_clk) begin
        if (csr_reset) begin
            state <= IDLE;
            pending <= 1'b1;
            load_waiting <= 1'b0;
            carries_load <= 1'b0;
            request <= 1'b0;
            held <= 32'd0;
            loaded <= 1'b0;
        end else begin
            loaded <= 1'b0;
            if (start) begin
                held <= bound;
                request <= 1'b1;
                carries_load <= waiting_now;
                pending <= 1'b0;
                load_waiting <= 1'b0;
                state <= REQUEST;
            end else begin
                pending <= pending_now;
                load_waiting <= waiting_now;
                if (load) begin
                    carries_load <= 1'b0;
                end
                if (state == REQUEST && acknowledge_sync) begin
                    request <= 1'b0;
                    loaded <= carries_load & ~load;
                    state <= RELEASE;
                end else if (state == REQUEST && core_in_reset) begin
                    request <= 1'b0;
                    pending <= 1'b1;
                    load_waiting <= waiting_now | carries_load;
                    state <= RELEASE;
                end else if (state == RELEASE && !acknowledge_sync) begin
                    state <= IDLE;
                end
            end
        end
    end

endmodule
