// Sixteen banks holding the filling and the compressing tile, with the write port arbitration.
module tile_buffer
    import engine_pkg::*;
(
    input  logic                    clk,
    input  logic                    scan_en,
    input  logic                    compress_buffer,

    input  logic [BANKS-1:0]        read_enable,
    input  logic [BANKS-1:0][5:0]   read_address,
    output wire  [BANKS-1:0][63:0]  read_data,

    input  logic [BANKS-1:0]        fill_write,
    input  logic [1:0]              fill_rotate,
    input  logic [5:0]              fill_address,
    input  logic                    fill_buffer,
    input  logic [255:0]            fill_data,

    input  logic [BANKS-1:0]        writeback_write,
    input  logic [BANKS-1:0]        writeback_from_queue,
    input  logic [5:0]              incoming_address,
    input  logic                    incoming_half,
    input  logic [31:0]             incoming_data,
    input  logic [5:0]              queued_address,
    input  logic                    queued_half,
    input  logic [31:0]             queued_data
);

    // FILL WORD ROTATION

    logic [3:0][63:0] fill_rotated;
    logic [3:0][1:0]  fill_index;

    always_comb begin
        for (int r = 0; r < 4; r++) begin
            fill_index[r] = 2'(r) - fill_rotate;
            fill_rotated[r] = fill_data[64*fill_index[r] +: 64];
        end
    end

    // BANKS

    for (genvar b = 0; b < BANKS; b++) begin : bank
        logic        write_enable;
        logic [6:0]  write_address;
        logic [63:0] write_data;
        logic [63:0] write_mask;
        logic [5:0]  back_address;
        logic        back_half;
        logic [31:0] back_data;

        // Fill writes win the port. A write-back writes one half of the word through the mask.
        assign back_address = writeback_from_queue[b] ? queued_address : incoming_address;
        assign back_half = writeback_from_queue[b] ? queued_half : incoming_half;
        assign back_data = writeback_from_queue[b] ? queued_data : incoming_data;

        always_comb begin
            write_enable = fill_write[b] | writeback_write[b];
            if (fill_write[b]) begin
                write_address = {fill_buffer, fill_address};
                write_data = fill_rotated[b % 4];
                write_mask = {64{1'b1}};
            end else begin
                write_address = {compress_buffer, back_address};
                write_data = {back_data, back_data};
                write_mask = back_half ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
            end
        end

        tile_bank tile_bank (
            .clk           (clk),
            .scan_en       (scan_en),
            .read_enable   (read_enable[b]),
            .read_address  ({compress_buffer, read_address[b]}),
            .read_data     (read_data[b]),
            .write_enable  (write_enable),
            .write_address (write_address),
            .write_data    (write_data),
            .write_mask    (write_mask)
        );
    end

endmodule
