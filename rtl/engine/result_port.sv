// Result port registers and the record send sequence toward the merger.
module result_port (
    input  logic        clk,
    input  logic        reset,
    input  logic        result_grant,
    input  logic        result_pause,
    output logic        result_request,
    output logic        result_valid,
    output logic [63:0] result_data,
    input  logic        head_full,
    input  logic [4:0]  head_length,
    input  logic [1:0]  records_next,
    input  logic [63:0] read_word,
    output logic [4:0]  read_index,
    output logic        record_release
);

    // PORT REGISTERS IN

    logic grant_registered;
    logic pause_registered;

    always_ff @(posedge clk) begin
        if (reset) begin
            grant_registered <= 1'b0;
            pause_registered <= 1'b0;
        end else begin
            grant_registered <= result_grant;
            pause_registered <= result_pause;
        end
    end

    // SEND SEQUENCE

    logic       granted;
    logic [4:0] send_index;
    logic       start;
    logic       active;
    logic       emit;
    logic       granted_next;

    // A grant that finds no complete record, or arrives while a record is being sent, is ignored.
    assign start = grant_registered & head_full & ~granted;
    assign active = granted | start;
    assign emit = active & ~pause_registered;
    assign record_release = emit & (send_index == head_length);
    assign granted_next = active & ~record_release;
    assign read_index = send_index;

    always_ff @(posedge clk) begin
        if (reset) begin
            granted <= 1'b0;
            send_index <= 5'd0;
        end else begin
            granted <= granted_next;
            if (record_release) begin
                send_index <= 5'd0;
            end else if (emit) begin
                send_index <= send_index + 5'd1;
            end
        end
    end

    // PORT REGISTERS OUT

    // Data is zero while result_valid is low, so a column station may OR the links of its two engines.
    always_ff @(posedge clk) begin
        if (reset) begin
            result_request <= 1'b0;
            result_valid <= 1'b0;
            result_data <= 64'd0;
        end else begin
            result_request <= records_next > {1'b0, granted_next};
            result_valid <= emit;
            result_data <= emit ? read_word : 64'd0;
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
            assert (!(grant_registered && granted));
            assert (!(grant_registered && !head_full));
        end
    end
`endif

endmodule
