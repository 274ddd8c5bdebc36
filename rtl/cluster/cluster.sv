// Compressor cluster top level: input conversion, dealing, eight engines and the output merger.
module cluster #(
    parameter int ENGINES = 8
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         in_valid,
    input  logic         in_first,
    input  logic [255:0] in_data,
    output logic         in_ready,
    output logic         out_valid,
    output logic         out_first,
    output logic [255:0] out_data,
    input  logic         out_ready,
    input  logic         csr_clk,
    input  logic         csr_rst_n,
    input  logic         csr_req,
    input  logic         csr_write,
    input  logic [3:0]   csr_addr,
    input  logic [31:0]  csr_wdata,
    output logic         csr_ack,
    output logic [31:0]  csr_rdata,
    input  logic         scan_en,
    input  logic [16:0]  scan_in,
    output logic [16:0]  scan_out
);

    localparam int COLUMNS = (ENGINES + 1) / 2;

    // RESETS
    logic core_reset;
    logic csr_reset;

    reset_sync core_reset_synchronizer (
        .clk      (clk),
        .rst_n_in (rst_n),
        .rst_out  (core_reset)
    );

    reset_sync csr_reset_synchronizer (
        .clk      (csr_clk),
        .rst_n_in (csr_rst_n),
        .rst_out  (csr_reset)
    );

    // INPUT AND CONVERSION
    logic         ready_for_first;
    logic         beat_valid;
    logic         beat_first;
    logic         beat_new_tile;
    logic [255:0] beat_data;
    logic         framing_event;
    logic [7:0]   beat_step;
    logic [255:0] fill_data;
    logic [7:0]   saturated;

    input_port west (
        .clk             (clk),
        .core_reset      (core_reset),
        .in_valid        (in_valid),
        .in_first        (in_first),
        .in_data         (in_data),
        .in_ready        (in_ready),
        .ready_for_first (ready_for_first),
        .beat_valid      (beat_valid),
        .beat_first      (beat_first),
        .beat_new_tile   (beat_new_tile),
        .beat_data       (beat_data),
        .framing_error   (framing_event)
    );

    fp_converter converter (
        .clk        (clk),
        .core_reset (core_reset),
        .samples    (beat_data),
        .step       (beat_step),
        .points     (fill_data),
        .saturated  (saturated)
    );

    // DEALING
    logic               params_valid;
    logic [7:0]         params_step;
    logic [31:0]        params_bound;
    logic [9:0]         params_width;
    logic [27:0]        params_reciprocal;
    logic [ENGINES-1:0] fill_free;
    logic [ENGINES-1:0] fill_valid;
    logic               fill_first;
    logic [15:0]        fill_tile;
    logic [7:0]         fill_step;
    logic [31:0]        fill_bound;
    logic [9:0]         fill_width;
    logic [27:0]        fill_reciprocal;
    logic               saturation_event;

    dealer #(
        .ENGINES (ENGINES)
    ) deal (
        .clk               (clk),
        .core_reset        (core_reset),
        .beat_valid        (beat_valid),
        .beat_first        (beat_first),
        .beat_new_tile     (beat_new_tile),
        .fill_free         (fill_free),
        .params_valid      (params_valid),
        .params_step       (params_step),
        .params_bound      (params_bound),
        .params_width      (params_width),
        .params_reciprocal (params_reciprocal),
        .saturated         (saturated),
        .ready_for_first   (ready_for_first),
        .beat_step         (beat_step),
        .fill_valid        (fill_valid),
        .fill_first        (fill_first),
        .fill_tile         (fill_tile),
        .fill_step         (fill_step),
        .fill_bound        (fill_bound),
        .fill_width        (fill_width),
        .fill_reciprocal   (fill_reciprocal),
        .saturation_event  (saturation_event)
    );

    // BOUND
    logic        bound_request;
    logic [31:0] bound_value;
    logic        bound_acknowledge;

    bound_setup setup (
        .clk               (clk),
        .core_reset        (core_reset),
        .request           (bound_request),
        .bound             (bound_value),
        .acknowledge       (bound_acknowledge),
        .params_valid      (params_valid),
        .params_step       (params_step),
        .params_bound      (params_bound),
        .params_width      (params_width),
        .params_reciprocal (params_reciprocal)
    );

    // COLUMN STATIONS
    // Engine e sits in column e / 2, north for even e. The arrays have a slot for every
    // position of the columns, and a missing south engine reads as idle.
    localparam int SLOTS = 2 * COLUMNS;

    logic [SLOTS-1:0]       slot_fill_valid;
    logic [SLOTS-1:0]       slot_fill_free;
    logic [COLUMNS-1:0]     engine_rst_n;
    logic [SLOTS-1:0]       engine_fill_valid;
    logic [COLUMNS-1:0]     engine_fill_first;
    logic [256*COLUMNS-1:0] engine_fill_data;
    logic [16*COLUMNS-1:0]  engine_fill_tile;
    logic [8*COLUMNS-1:0]   engine_fill_step;
    logic [32*COLUMNS-1:0]  engine_fill_bound;
    logic [10*COLUMNS-1:0]  engine_fill_width;
    logic [28*COLUMNS-1:0]  engine_fill_reciprocal;
    logic [SLOTS-1:0]       engine_fill_free;
    logic [SLOTS-1:0]       engine_result_valid;
    logic [64*SLOTS-1:0]    engine_result_data;
    logic [SLOTS-1:0]       engine_result_request;
    logic [ENGINES-1:0]     result_grant;
    logic                   result_pause;
    logic [COLUMNS-1:0]     column_valid;
    logic [64*COLUMNS-1:0]  column_data;
    logic [4*SLOTS-1:0]     engine_scan_in;
    logic [4*SLOTS-1:0]     engine_scan_out;

    assign slot_fill_valid = SLOTS'(fill_valid);
    assign fill_free = slot_fill_free[ENGINES-1:0];

    if (ENGINES < SLOTS) begin : missing_south
        assign engine_fill_free[SLOTS-1] = 1'b0;
        assign engine_result_valid[SLOTS-1] = 1'b0;
        assign engine_result_data[64*(SLOTS-1) +: 64] = 64'd0;
        assign engine_result_request[SLOTS-1] = 1'b0;
        assign engine_scan_out[4*(SLOTS-1) +: 4] = engine_scan_in[4*(SLOTS-1) +: 4];
    end

    if (COLUMNS > 0) begin : station_0
        column_station station (
            .clk                    (clk),
            .core_reset             (core_reset),
            .fill_valid_north       (slot_fill_valid[0]),
            .fill_valid_south       (slot_fill_valid[1]),
            .fill_first             (fill_first),
            .fill_data              (fill_data),
            .fill_tile              (fill_tile),
            .fill_step              (fill_step),
            .fill_bound             (fill_bound),
            .fill_width             (fill_width),
            .fill_reciprocal        (fill_reciprocal),
            .engine_rst_n           (engine_rst_n[0]),
            .north_fill_valid       (engine_fill_valid[0]),
            .south_fill_valid       (engine_fill_valid[1]),
            .engine_fill_first      (engine_fill_first[0]),
            .engine_fill_data       (engine_fill_data[256*0 +: 256]),
            .engine_fill_tile       (engine_fill_tile[16*0 +: 16]),
            .engine_fill_step       (engine_fill_step[8*0 +: 8]),
            .engine_fill_bound      (engine_fill_bound[32*0 +: 32]),
            .engine_fill_width      (engine_fill_width[10*0 +: 10]),
            .engine_fill_reciprocal (engine_fill_reciprocal[28*0 +: 28]),
            .north_fill_free        (engine_fill_free[0]),
            .south_fill_free        (engine_fill_free[1]),
            .north_result_valid     (engine_result_valid[0]),
            .north_result_data      (engine_result_data[64*0 +: 64]),
            .south_result_valid     (engine_result_valid[1]),
            .south_result_data      (engine_result_data[64*1 +: 64]),
            .fill_free_north        (slot_fill_free[0]),
            .fill_free_south        (slot_fill_free[1]),
            .column_valid           (column_valid[0]),
            .column_data            (column_data[64*0 +: 64])
        );
    end

    if (COLUMNS > 1) begin : station_1
        column_station station (
            .clk                    (clk),
            .core_reset             (core_reset),
            .fill_valid_north       (slot_fill_valid[2]),
            .fill_valid_south       (slot_fill_valid[3]),
            .fill_first             (fill_first),
            .fill_data              (fill_data),
            .fill_tile              (fill_tile),
            .fill_step              (fill_step),
            .fill_bound             (fill_bound),
            .fill_width             (fill_width),
            .fill_reciprocal        (fill_reciprocal),
            .engine_rst_n           (engine_rst_n[1]),
            .north_fill_valid       (engine_fill_valid[2]),
            .south_fill_valid       (engine_fill_valid[3]),
            .engine_fill_first      (engine_fill_first[1]),
            .engine_fill_data       (engine_fill_data[256*1 +: 256]),
            .engine_fill_tile       (engine_fill_tile[16*1 +: 16]),
            .engine_fill_step       (engine_fill_step[8*1 +: 8]),
            .engine_fill_bound      (engine_fill_bound[32*1 +: 32]),
            .engine_fill_width      (engine_fill_width[10*1 +: 10]),
            .engine_fill_reciprocal (engine_fill_reciprocal[28*1 +: 28]),
            .north_fill_free        (engine_fill_free[2]),
            .south_fill_free        (engine_fill_free[3]),
            .north_result_valid     (engine_result_valid[2]),
            .north_result_data      (engine_result_data[64*2 +: 64]),
            .south_result_valid     (engine_result_valid[3]),
            .south_result_data      (engine_result_data[64*3 +: 64]),
            .fill_free_north        (slot_fill_free[2]),
            .fill_free_south        (slot_fill_free[3]),
            .column_valid           (column_valid[1]),
            .column_data            (column_data[64*1 +: 64])
        );
    end

    if (COLUMNS > 2) begin : station_2
        column_station station (
            .clk                    (clk),
            .core_reset             (core_reset),
            .fill_valid_north       (slot_fill_valid[4]),
            .fill_valid_south       (slot_fill_valid[5]),
            .fill_first             (fill_first),
            .fill_data              (fill_data),
            .fill_tile              (fill_tile),
            .fill_step              (fill_step),
            .fill_bound             (fill_bound),
            .fill_width             (fill_width),
            .fill_reciprocal        (fill_reciprocal),
            .engine_rst_n           (engine_rst_n[2]),
            .north_fill_valid       (engine_fill_valid[4]),
            .south_fill_valid       (engine_fill_valid[5]),
            .engine_fill_first      (engine_fill_first[2]),
            .engine_fill_data       (engine_fill_data[256*2 +: 256]),
            .engine_fill_tile       (engine_fill_tile[16*2 +: 16]),
            .engine_fill_step       (engine_fill_step[8*2 +: 8]),
            .engine_fill_bound      (engine_fill_bound[32*2 +: 32]),
            .engine_fill_width      (engine_fill_width[10*2 +: 10]),
            .engine_fill_reciprocal (engine_fill_reciprocal[28*2 +: 28]),
            .north_fill_free        (engine_fill_free[4]),
            .south_fill_free        (engine_fill_free[5]),
            .north_result_valid     (engine_result_valid[4]),
            .north_result_data      (engine_result_data[64*4 +: 64]),
            .south_result_valid     (engine_result_valid[5]),
            .south_result_data      (engine_result_data[64*5 +: 64]),
            .fill_free_north        (slot_fill_free[4]),
            .fill_free_south        (slot_fill_free[5]),
            .column_valid           (column_valid[2]),
            .column_data            (column_data[64*2 +: 64])
        );
    end

    if (COLUMNS > 3) begin : station_3
        column_station station (
            .clk                    (clk),
            .core_reset             (core_reset),
            .fill_valid_north       (slot_fill_valid[6]),
            .fill_valid_south       (slot_fill_valid[7]),
            .fill_first             (fill_first),
            .fill_data              (fill_data),
            .fill_tile              (fill_tile),
            .fill_step              (fill_step),
            .fill_bound             (fill_bound),
            .fill_width             (fill_width),
            .fill_reciprocal        (fill_reciprocal),
            .engine_rst_n           (engine_rst_n[3]),
            .north_fill_valid       (engine_fill_valid[6]),
            .south_fill_valid       (engine_fill_valid[7]),
            .engine_fill_first      (engine_fill_first[3]),
            .engine_fill_data       (engine_fill_data[256*3 +: 256]),
            .engine_fill_tile       (engine_fill_tile[16*3 +: 16]),
            .engine_fill_step       (engine_fill_step[8*3 +: 8]),
            .engine_fill_bound      (engine_fill_bound[32*3 +: 32]),
            .engine_fill_width      (engine_fill_width[10*3 +: 10]),
            .engine_fill_reciprocal (engine_fill_reciprocal[28*3 +: 28]),
            .north_fill_free        (engine_fill_free[6]),
            .south_fill_free        (engine_fill_free[7]),
            .north_result_valid     (engine_result_valid[6]),
            .north_result_data      (engine_result_data[64*6 +: 64]),
            .south_result_valid     (engine_result_valid[7]),
            .south_result_data      (engine_result_data[64*7 +: 64]),
            .fill_free_north        (slot_fill_free[6]),
            .fill_free_south        (slot_fill_free[7]),
            .column_valid           (column_valid[3]),
            .column_data            (column_data[64*3 +: 64])
        );
    end

    // ENGINES
    if (ENGINES > 0) begin : engine_n0
        engine partition (
            .clk             (clk),
            .rst_n           (engine_rst_n[0]),
            .fill_valid      (engine_fill_valid[0]),
            .fill_first      (engine_fill_first[0]),
            .fill_data       (engine_fill_data[256*0 +: 256]),
            .fill_tile       (engine_fill_tile[16*0 +: 16]),
            .fill_step       (engine_fill_step[8*0 +: 8]),
            .fill_bound      (engine_fill_bound[32*0 +: 32]),
            .fill_width      (engine_fill_width[10*0 +: 10]),
            .fill_reciprocal (engine_fill_reciprocal[28*0 +: 28]),
            .fill_free       (engine_fill_free[0]),
            .result_valid    (engine_result_valid[0]),
            .result_data     (engine_result_data[64*0 +: 64]),
            .result_request  (engine_result_request[0]),
            .result_grant    (result_grant[0]),
            .result_pause    (result_pause),
            .scan_en         (scan_en),
            .scan_in         (engine_scan_in[4*0 +: 4]),
            .scan_out        (engine_scan_out[4*0 +: 4])
        );
    end

    if (ENGINES > 1) begin : engine_s0
        engine partition (
            .clk             (clk),
            .rst_n           (engine_rst_n[0]),
            .fill_valid      (engine_fill_valid[1]),
            .fill_first      (engine_fill_first[0]),
            .fill_data       (engine_fill_data[256*0 +: 256]),
            .fill_tile       (engine_fill_tile[16*0 +: 16]),
            .fill_step       (engine_fill_step[8*0 +: 8]),
            .fill_bound      (engine_fill_bound[32*0 +: 32]),
            .fill_width      (engine_fill_width[10*0 +: 10]),
            .fill_reciprocal (engine_fill_reciprocal[28*0 +: 28]),
            .fill_free       (engine_fill_free[1]),
            .result_valid    (engine_result_valid[1]),
            .result_data     (engine_result_data[64*1 +: 64]),
            .result_request  (engine_result_request[1]),
            .result_grant    (result_grant[1]),
            .result_pause    (result_pause),
            .scan_en         (scan_en),
            .scan_in         (engine_scan_in[4*1 +: 4]),
            .scan_out        (engine_scan_out[4*1 +: 4])
        );
    end

    if (ENGINES > 2) begin : engine_n1
        engine partition (
            .clk             (clk),
            .rst_n           (engine_rst_n[1]),
            .fill_valid      (engine_fill_valid[2]),
            .fill_first      (engine_fill_first[1]),
            .fill_data       (engine_fill_data[256*1 +: 256]),
            .fill_tile       (engine_fill_tile[16*1 +: 16]),
            .fill_step       (engine_fill_step[8*1 +: 8]),
            .fill_bound      (engine_fill_bound[32*1 +: 32]),
            .fill_width      (engine_fill_width[10*1 +: 10]),
            .fill_reciprocal (engine_fill_reciprocal[28*1 +: 28]),
            .fill_free       (engine_fill_free[2]),
            .result_valid    (engine_result_valid[2]),
            .result_data     (engine_result_data[64*2 +: 64]),
            .result_request  (engine_result_request[2]),
            .result_grant    (result_grant[2]),
            .result_pause    (result_pause),
            .scan_en         (scan_en),
            .scan_in         (engine_scan_in[4*2 +: 4]),
            .scan_out        (engine_scan_out[4*2 +: 4])
        );
    end

    if (ENGINES > 3) begin : engine_s1
        engine partition (
            .clk             (clk),
            .rst_n           (engine_rst_n[1]),
            .fill_valid      (engine_fill_valid[3]),
            .fill_first      (engine_fill_first[1]),
            .fill_data       (engine_fill_data[256*1 +: 256]),
            .fill_tile       (engine_fill_tile[16*1 +: 16]),
            .fill_step       (engine_fill_step[8*1 +: 8]),
            .fill_bound      (engine_fill_bound[32*1 +: 32]),
            .fill_width      (engine_fill_width[10*1 +: 10]),
            .fill_reciprocal (engine_fill_reciprocal[28*1 +: 28]),
            .fill_free       (engine_fill_free[3]),
            .result_valid    (engine_result_valid[3]),
            .result_data     (engine_result_data[64*3 +: 64]),
            .result_request  (engine_result_request[3]),
            .result_grant    (result_grant[3]),
            .result_pause    (result_pause),
            .scan_en         (scan_en),
            .scan_in         (engine_scan_in[4*3 +: 4]),
            .scan_out        (engine_scan_out[4*3 +: 4])
        );
    end

    if (ENGINES > 4) begin : engine_n2
        engine partition (
            .clk             (clk),
            .rst_n           (engine_rst_n[2]),
            .fill_valid      (engine_fill_valid[4]),
            .fill_first      (engine_fill_first[2]),
            .fill_data       (engine_fill_data[256*2 +: 256]),
            .fill_tile       (engine_fill_tile[16*2 +: 16]),
            .fill_step       (engine_fill_step[8*2 +: 8]),
            .fill_bound      (engine_fill_bound[32*2 +: 32]),
            .fill_width      (engine_fill_width[10*2 +: 10]),
            .fill_reciprocal (engine_fill_reciprocal[28*2 +: 28]),
            .fill_free       (engine_fill_free[4]),
            .result_valid    (engine_result_valid[4]),
            .result_data     (engine_result_data[64*4 +: 64]),
            .result_request  (engine_result_request[4]),
            .result_grant    (result_grant[4]),
            .result_pause    (result_pause),
            .scan_en         (scan_en),
            .scan_in         (engine_scan_in[4*4 +: 4]),
            .scan_out        (engine_scan_out[4*4 +: 4])
        );
    end

    if (ENGINES > 5) begin : engine_s2
        engine partition (
            .clk             (clk),
            .rst_n           (engine_rst_n[2]),
            .fill_valid      (engine_fill_valid[5]),
            .fill_first      (engine_fill_first[2]),
            .fill_data       (engine_fill_data[256*2 +: 256]),
            .fill_tile       (engine_fill_tile[16*2 +: 16]),
            .fill_step       (engine_fill_step[8*2 +: 8]),
            .fill_bound      (engine_fill_bound[32*2 +: 32]),
            .fill_width      (engine_fill_width[10*2 +: 10]),
            .fill_reciprocal (engine_fill_reciprocal[28*2 +: 28]),
            .fill_free       (engine_fill_free[5]),
            .result_valid    (engine_result_valid[5]),
            .result_data     (engine_result_data[64*5 +: 64]),
            .result_request  (engine_result_request[5]),
            .result_grant    (result_grant[5]),
            .result_pause    (result_pause),
            .scan_en         (scan_en),
            .scan_in         (engine_scan_in[4*5 +: 4]),
            .scan_out        (engine_scan_out[4*5 +: 4])
        );
    end

    if (ENGINES > 6) begin : engine_n3
        engine partition (
            .clk             (clk),
            .rst_n           (engine_rst_n[3]),
            .fill_valid      (engine_fill_valid[6]),
            .fill_first      (engine_fill_first[3]),
            .fill_data       (engine_fill_data[256*3 +: 256]),
            .fill_tile       (engine_fill_tile[16*3 +: 16]),
            .fill_step       (engine_fill_step[8*3 +: 8]),
            .fill_bound      (engine_fill_bound[32*3 +: 32]),
            .fill_width      (engine_fill_width[10*3 +: 10]),
            .fill_reciprocal (engine_fill_reciprocal[28*3 +: 28]),
            .fill_free       (engine_fill_free[6]),
            .result_valid    (engine_result_valid[6]),
            .result_data     (engine_result_data[64*6 +: 64]),
            .result_request  (engine_result_request[6]),
            .result_grant    (result_grant[6]),
            .result_pause    (result_pause),
            .scan_en         (scan_en),
            .scan_in         (engine_scan_in[4*6 +: 4]),
            .scan_out        (engine_scan_out[4*6 +: 4])
        );
    end

    if (ENGINES > 7) begin : engine_s3
        engine partition (
            .clk             (clk),
            .rst_n           (engine_rst_n[3]),
            .fill_valid      (engine_fill_valid[7]),
            .fill_first      (engine_fill_first[3]),
            .fill_data       (engine_fill_data[256*3 +: 256]),
            .fill_tile       (engine_fill_tile[16*3 +: 16]),
            .fill_step       (engine_fill_step[8*3 +: 8]),
            .fill_bound      (engine_fill_bound[32*3 +: 32]),
            .fill_width      (engine_fill_width[10*3 +: 10]),
            .fill_reciprocal (engine_fill_reciprocal[28*3 +: 28]),
            .fill_free       (engine_fill_free[7]),
            .result_valid    (engine_result_valid[7]),
            .result_data     (engine_result_data[64*7 +: 64]),
            .result_request  (engine_result_request[7]),
            .result_grant    (result_grant[7]),
            .result_pause    (result_pause),
            .scan_en         (scan_en),
            .scan_in         (engine_scan_in[4*7 +: 4]),
            .scan_out        (engine_scan_out[4*7 +: 4])
        );
    end

    // MERGER
    logic tile_event;

    merger #(
        .ENGINES (ENGINES)
    ) east (
        .clk            (clk),
        .core_reset     (core_reset),
        .column_valid   (column_valid),
        .column_data    (column_data),
        .result_request (engine_result_request[ENGINES-1:0]),
        .result_grant   (result_grant),
        .result_pause   (result_pause),
        .out_valid      (out_valid),
        .out_first      (out_first),
        .out_data       (out_data),
        .out_ready      (out_ready),
        .tile_done      (tile_event)
    );

    // REGISTER PORT
    logic [31:0] csr_bound;
    logic        bound_load;
    logic        bound_loaded;
    logic        core_in_reset;
    logic        deliver;
    logic        delivered_saturation;
    logic        delivered_framing;
    logic [15:0] delivered_tiles;

    csr_port #(
        .ENGINES (ENGINES)
    ) registers (
        .csr_clk              (csr_clk),
        .csr_reset            (csr_reset),
        .csr_req              (csr_req),
        .csr_write            (csr_write),
        .csr_addr             (csr_addr),
        .csr_wdata            (csr_wdata),
        .csr_ack              (csr_ack),
        .csr_rdata            (csr_rdata),
        .bound                (csr_bound),
        .load                 (bound_load),
        .loaded               (bound_loaded),
        .core_in_reset        (core_in_reset),
        .deliver              (deliver),
        .delivered_saturation (delivered_saturation),
        .delivered_framing    (delivered_framing),
        .delivered_tiles      (delivered_tiles)
    );

    // CLOCK CROSSINGS
    bound_crossing bound_transfer (
        .csr_clk           (csr_clk),
        .csr_reset         (csr_reset),
        .load              (bound_load),
        .bound             (csr_bound),
        .loaded            (bound_loaded),
        .core_in_reset     (core_in_reset),
        .clk               (clk),
        .core_reset        (core_reset),
        .core_request      (bound_request),
        .core_bound        (bound_value),
        .core_acknowledge  (bound_acknowledge),
        .core_params_valid (params_valid)
    );

    event_crossing event_transfer (
        .clk                  (clk),
        .core_reset           (core_reset),
        .saturation_event     (saturation_event),
        .framing_event        (framing_event),
        .tile_event           (tile_event),
        .csr_clk              (csr_clk),
        .csr_reset            (csr_reset),
        .deliver              (deliver),
        .delivered_saturation (delivered_saturation),
        .delivered_framing    (delivered_framing),
        .delivered_tiles      (delivered_tiles)
    );

    // SCAN
    // Chain i = 4c + j runs through the north and then the south engine of column c. The
    // flow adds the top's own clk flip-flops to chains 0 to 15 and builds chain 16 on csr_clk.
    for (genvar column = 0; column < 4; column++) begin : scan_column
        if (column < COLUMNS) begin : present
            assign engine_scan_in[4*(2*column) +: 4] = scan_in[4*column +: 4];
            assign engine_scan_in[4*(2*column+1) +: 4] = engine_scan_out[4*(2*column) +: 4];
            assign scan_out[4*column +: 4] = engine_scan_out[4*(2*column+1) +: 4];
        end else begin : absent
            assign scan_out[4*column +: 4] = scan_in[4*column +: 4];
        end
    end

    assign scan_out[16] = 1'b0;

endmodule
