// Compression engine: tile buffers, interpolation loop and Golomb-Rice coder of one partition.
module engine
    import engine_pkg::*;
(
    input  logic         clk,
    input  logic         rst_n,

    input  logic         fill_valid,
    input  logic         fill_first,
    input  logic [255:0] fill_data,
    input  logic [15:0]  fill_tile,
    input  logic [7:0]   fill_step,
    input  logic [31:0]  fill_bound,
    input  logic [9:0]   fill_width,
    input  logic [27:0]  fill_reciprocal,
    output logic         fill_free,

    output logic         result_valid,
    output logic [63:0]  result_data,
    output logic         result_request,
    input  logic         result_grant,
    input  logic         result_pause,

    input  logic         scan_en,
    input  logic [3:0]   scan_in,
    output logic [3:0]   scan_out
);

    // RESET

    // The reset arrives synchronized from the column station and is registered once at the pin.
    logic rst_n_registered;
    logic reset;

    always_ff @(posedge clk) begin
        rst_n_registered <= rst_n;
    end

    assign reset = ~rst_n_registered;

    // FILL PORT REGISTERS

    logic         beat_valid;
    logic         beat_first;
    logic [255:0] beat_data;
    logic [15:0]  beat_tile;
    logic [7:0]   beat_step;
    logic [31:0]  beat_bound;
    logic [9:0]   beat_width;
    logic [27:0]  beat_reciprocal;
    logic         fill_empty;

    always_ff @(posedge clk) begin
        if (reset) begin
            beat_valid <= 1'b0;
            beat_first <= 1'b0;
            beat_data <= 256'd0;
            beat_tile <= 16'd0;
            beat_step <= 8'd0;
            beat_bound <= 32'd0;
            beat_width <= 10'd0;
            beat_reciprocal <= 28'd0;
            fill_free <= 1'b0;
        end else begin
            beat_valid <= fill_valid;
            beat_first <= fill_first;
            beat_data <= fill_data;
            beat_tile <= fill_tile;
            beat_step <= fill_step;
            beat_bound <= fill_bound;
            beat_width <= fill_width;
            beat_reciprocal <= fill_reciprocal;
            fill_free <= fill_empty;
        end
    end

    // FILL

    logic [BANKS-1:0]      fill_write;
    logic [1:0]            fill_rotate;
    logic [5:0]            fill_address;
    logic                  fill_buffer;
    logic                  swap;
    logic                  loop_idle;
    logic [15:0]           tile_number;
    logic [31:0]           tile_bound;
    logic [7:0]            tile_step;
    logic [9:0]            tile_width;
    logic [27:0]           tile_reciprocal;

    fill_writer fill_writer (
        .clk             (clk),
        .reset           (reset),
        .scan_en         (scan_en),
        .beat_valid      (beat_valid),
        .beat_first      (beat_first),
        .beat_tile       (beat_tile),
        .beat_step       (beat_step),
        .beat_bound      (beat_bound),
        .beat_width      (beat_width),
        .beat_reciprocal (beat_reciprocal),
        .loop_idle       (loop_idle),
        .fill_write      (fill_write),
        .fill_rotate     (fill_rotate),
        .fill_address    (fill_address),
        .fill_buffer     (fill_buffer),
        .fill_empty      (fill_empty),
        .swap            (swap),
        .tile_number     (tile_number),
        .tile_bound      (tile_bound),
        .tile_step       (tile_step),
        .tile_width      (tile_width),
        .tile_reciprocal (tile_reciprocal)
    );

    // PASS SEQUENCE AND ISSUE

    logic       point_valid;
    logic [3:0] point_x;
    logic [3:0] point_y;
    logic [2:0] point_z;
    logic [1:0] point_dim;
    logic [1:0] point_level;
    logic       point_anchor;
    logic       point_first;
    logic       point_last;
    logic       point_accept;
    logic       writeback_issue;
    logic       write_idle;
    logic       credit_ok;
    logic       coder_ready;

    pass_sequencer pass_sequencer (
        .clk          (clk),
        .reset        (reset),
        .start        (swap),
        .write_idle   (write_idle),
        .point_accept (point_accept),
        .point_valid  (point_valid),
        .point_x      (point_x),
        .point_y      (point_y),
        .point_z      (point_z),
        .point_dim    (point_dim),
        .point_level  (point_level),
        .point_anchor (point_anchor),
        .point_first  (point_first),
        .point_last   (point_last),
        .loop_idle    (loop_idle)
    );

    // Loop pipeline clock, running while a point is in flight in stages 1 to 10
    logic [3:0] flight;
    logic       pipe_clk;

    always_ff @(posedge clk) begin
        if (reset) begin
            flight <= 4'd0;
        end else if (point_accept) begin
            flight <= 4'd10;
        end else if (flight != 4'd0) begin
            flight <= flight - 4'd1;
        end
    end

    clock_gate pipe_gate (
        .clk       (clk),
        .enable    (reset | point_accept | (flight != 4'd0)),
        .scan_en   (scan_en),
        .gated_clk (pipe_clk)
    );

    logic [BANKS-1:0]      read_enable;
    logic [BANKS-1:0][5:0] read_address;
    logic                  s2_valid;
    point_tag_t            s2_tag;
    logic [3:0][3:0]       s2_bank;
    logic                  s2_pass_x;
    logic [3:0]            s2_present;

    read_issue read_issue (
        .clk             (pipe_clk),
        .reset           (reset),
        .point_valid     (point_valid),
        .point_x         (point_x),
        .point_y         (point_y),
        .point_z         (point_z),
        .point_dim       (point_dim),
        .point_level     (point_level),
        .point_anchor    (point_anchor),
        .point_first     (point_first),
        .point_last      (point_last),
        .coder_ready     (coder_ready),
        .credit_ok       (credit_ok),
        .point_accept    (point_accept),
        .writeback_issue (writeback_issue),
        .read_enable     (read_enable),
        .read_address    (read_address),
        .s2_valid        (s2_valid),
        .s2_tag          (s2_tag),
        .s2_bank         (s2_bank),
        .s2_pass_x       (s2_pass_x),
        .s2_present      (s2_present)
    );

    // TILE BUFFER

    wire  [BANKS-1:0][63:0] read_data;
    logic [BANKS-1:0]       writeback_write;
    logic [BANKS-1:0]       writeback_from_queue;
    logic [5:0]             incoming_address;
    logic                   incoming_half;
    logic [31:0]            incoming_data;
    logic [5:0]             queued_address;
    logic                   queued_half;
    logic [31:0]            queued_data;

    tile_buffer tile_buffer (
        .clk                  (clk),
        .scan_en              (scan_en),
        .compress_buffer      (~fill_buffer),
        .read_enable          (read_enable),
        .read_address         (read_address),
        .read_data            (read_data),
        .fill_write           (fill_write),
        .fill_rotate          (fill_rotate),
        .fill_address         (fill_address),
        .fill_buffer          (fill_buffer),
        .fill_data            (beat_data),
        .writeback_write      (writeback_write),
        .writeback_from_queue (writeback_from_queue),
        .incoming_address     (incoming_address),
        .incoming_half        (incoming_half),
        .incoming_data        (incoming_data),
        .queued_address       (queued_address),
        .queued_half          (queued_half),
        .queued_data          (queued_data)
    );

    // CROSSBAR, PREDICTION AND QUANTIZATION

    logic             s3_valid;
    point_tag_t       s3_tag;
    logic [3:0][31:0] s3_neighbor;
    logic [3:0]       s3_present;
    logic [31:0]      s3_sample;

    read_crossbar read_crossbar (
        .clk         (pipe_clk),
        .reset       (reset),
        .read_data   (read_data),
        .s2_valid    (s2_valid),
        .s2_tag      (s2_tag),
        .s2_bank     (s2_bank),
        .s2_pass_x   (s2_pass_x),
        .s2_present  (s2_present),
        .s3_valid    (s3_valid),
        .s3_tag      (s3_tag),
        .s3_neighbor (s3_neighbor),
        .s3_present  (s3_present),
        .s3_sample   (s3_sample)
    );

    logic        s5_valid;
    point_tag_t  s5_tag;
    logic [31:0] s5_prediction;
    logic [31:0] s5_sample;

    predictor predictor (
        .clk           (pipe_clk),
        .reset         (reset),
        .s3_valid      (s3_valid),
        .s3_tag        (s3_tag),
        .s3_neighbor   (s3_neighbor),
        .s3_present    (s3_present),
        .s3_sample     (s3_sample),
        .s5_valid      (s5_valid),
        .s5_tag        (s5_tag),
        .s5_prediction (s5_prediction),
        .s5_sample     (s5_sample)
    );

    logic        item_valid;
    logic [1:0]  item_kind;
    logic [31:0] item_value;
    logic        item_first;
    logic        item_last;
    logic        s10_write;
    point_tag_t  s10_tag;
    logic [31:0] s10_recon;

    quantizer quantizer (
        .clk           (pipe_clk),
        .reset         (reset),
        .width         (tile_width),
        .reciprocal    (tile_reciprocal),
        .s5_valid      (s5_valid),
        .s5_tag        (s5_tag),
        .s5_prediction (s5_prediction),
        .s5_sample     (s5_sample),
        .item_valid    (item_valid),
        .item_kind     (item_kind),
        .item_value    (item_value),
        .item_first    (item_first),
        .item_last     (item_last),
        .s10_write     (s10_write),
        .s10_tag       (s10_tag),
        .s10_recon     (s10_recon)
    );

    // WRITE-BACK

    write_queue write_queue (
        .clk                  (clk),
        .reset                (reset),
        .scan_en              (scan_en),
        .writeback_issue      (writeback_issue),
        .s10_write            (s10_write),
        .s10_tag              (s10_tag),
        .s10_recon            (s10_recon),
        .fill_busy            (fill_write),
        .credit_ok            (credit_ok),
        .write_idle           (write_idle),
        .writeback_write      (writeback_write),
        .writeback_from_queue (writeback_from_queue),
        .incoming_address     (incoming_address),
        .incoming_half        (incoming_half),
        .incoming_data        (incoming_data),
        .queued_address       (queued_address),
        .queued_half          (queued_half),
        .queued_data          (queued_data)
    );

    // CODER AND RESULT PORT

    rice_coder rice_coder (
        .clk            (clk),
        .reset          (reset),
        .scan_en        (scan_en),
        .item_valid     (item_valid),
        .item_kind      (item_kind),
        .item_value     (item_value),
        .item_first     (item_first),
        .item_last      (item_last),
        .tile_number    (tile_number),
        .tile_bound     (tile_bound),
        .tile_step      (tile_step),
        .tile_width     (tile_width),
        .coder_ready    (coder_ready),
        .result_request (result_request),
        .result_grant   (result_grant),
        .result_pause   (result_pause),
        .result_valid   (result_valid),
        .result_data    (result_data)
    );

    // SCAN

    // The flow stitches the chains and connects scan_in.
    assign scan_out = 4'd0;

endmodule
