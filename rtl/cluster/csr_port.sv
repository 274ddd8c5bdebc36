// Register port on csr_clk: four-phase access and the register map.
module csr_port #(
    parameter int ENGINES = 8
) (
    input  logic        csr_clk,
    input  logic        csr_reset,
    input  logic        csr_req,
    input  logic        csr_write,
    input  logic [3:0]  csr_addr,
    input  logic [31:0] csr_wdata,
    output logic        csr_ack,
    output logic [31:0] csr_rdata,
    output logic [31:0] bound,
    output logic        load,              // one cycle after BOUND takes a new value
    input  logic        loaded,
    input  logic        core_in_reset,
    input  logic        deliver,
    input  logic        delivered_saturation,
    input  logic        delivered_framing,
    input  logic [15:0] delivered_tiles
);

    localparam logic [31:0] IDENTITY = 32'h1ce0_0100 + 32'(ENGINES);
    localparam logic [31:0] BOUND_DEFAULT = 32'h3f80_0000;

    // PORT REGISTERS
    logic        request_q;
    logic        write_q;
    logic [3:0]  address_q;
    logic [31:0] write_data_q;
    logic        acknowledge_q;

    always_ff @(posedge csr_clk) begin
        if (csr_reset) begin
            request_q <= 1'b0;
            write_q <= 1'b0;
            address_q <= 4'd0;
            write_data_q <= 32'd0;
        end else begin
            request_q <= csr_req;
            write_q <= csr_write;
            address_q <= csr_addr;
            write_data_q <= csr_wdata;
        end
    end

    // The synchronized reset also gates the registered acknowledge, so csr_ack is low in every
    // cycle of the reset and not only from the edge after it.
    assign csr_ack = acknowledge_q & ~csr_reset;

    // REGISTERS
    logic [2:0]  status;
    logic [31:0] tiles;
    logic [31:0] read_value;
    logic        bound_acceptable;

    always_comb begin
        case (address_q)
            4'h0: read_value = IDENTITY;
            4'h1: read_value = bound;
            4'h2: read_value = {29'd0, status};
            4'h3: read_value = tiles;
            default: read_value = 32'd0;
        endcase
    end

    assign bound_acceptable = ~write_data_q[31] & (write_data_q[30:23] != 8'h00) & (write_data_q[30:23] != 8'hff);

    // ACCESS
    typedef enum logic [1:0] {
        IDLE,
        BOUND_WAIT,
        ACKNOWLEDGED
    } state_t;

    state_t     state;
    logic       access;
    logic [2:0] status_clear;
    logic [2:0] status_set;

    assign access = (state == IDLE) & request_q;

    always_comb begin
        status_clear = 3'd0;
        status_set = {1'b0, deliver & delivered_framing, deliver & delivered_saturation};
        if (access && write_q && address_q == 4'h2) begin
            status_clear = write_data_q[2:0];
        end
        if (access && write_q && address_q == 4'h1 && !bound_acceptable) begin
            status_set[2] = 1'b1;
        end
    end

    always_ff @(posedge csr_clk) begin
        if (csr_reset) begin
            state <= IDLE;
            acknowledge_q <= 1'b0;
            csr_rdata <= 32'd0;
            bound <= BOUND_DEFAULT;
            load <= 1'b0;
            status <= 3'd0;
            tiles <= 32'd0;
        end else begin
            load <= 1'b0;
            status <= (status & ~status_clear) | status_set;
            if (deliver) begin
                tiles <= tiles + {16'd0, delivered_tiles};
            end
            case (state)
                IDLE: begin
                    if (request_q) begin
                        csr_rdata <= write_q ? 32'd0 : read_value;
                        if (write_q && address_q == 4'h1 && bound_acceptable) begin
                            bound <= write_data_q;
                            load <= 1'b1;
                            if (core_in_reset) begin
                                acknowledge_q <= 1'b1;
                                state <= ACKNOWLEDGED;
                            end else begin
                                state <= BOUND_WAIT;
                            end
                        end else begin
                            acknowledge_q <= 1'b1;
                            state <= ACKNOWLEDGED;
                        end
                    end
                end
                // A write is acknowledged by the first transfer that the crossing starts after it sees
                // load. A loaded pulse in the cycle that load is high was raised before the crossing saw
                // this write, by a transfer that carries an older value, and is not taken.
                BOUND_WAIT: begin
                    if ((loaded && !load) || core_in_reset) begin
                        acknowledge_q <= 1'b1;
                        state <= ACKNOWLEDGED;
                    end
                end
                default: begin
                    if (!request_q) begin
                        acknowledge_q <= 1'b0;
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

endmodule
