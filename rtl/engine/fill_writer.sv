// Fill side: beat counting, bank writes of the filling buffer, tile parameters and the buffer swap.
module fill_writer (
    input  logic                clk,
    input  logic                reset,
    input  logic                scan_en,

    input  logic                beat_valid,
    input  logic                beat_first,
    input  logic [15:0]         beat_tile,
    input  logic [7:0]          beat_step,
    input  logic [31:0]         beat_bound,
    input  logic [9:0]          beat_width,
    input  logic [27:0]         beat_reciprocal,
    input  logic                loop_idle,

    output logic [15:0]         fill_write,
    output logic [1:0]          fill_rotate,
    output logic [5:0]          fill_address,
    output logic                fill_buffer,
    output logic                fill_empty,
    output logic                swap,

    output logic [15:0]         tile_number,
    output logic [31:0]         tile_bound,
    output logic [7:0]          tile_step,
    output logic [9:0]          tile_width,
    output logic [27:0]         tile_reciprocal
);

    typedef enum logic [1:0] {
        EMPTY,
        FILLING,
        FULL
    } fill_state_t;

    fill_state_t state;
    logic [7:0]  beat_count;

    // BEAT ACCEPTANCE

    // A first beat restarts the fill at beat 0. Beats that find no open fill are dropped.
    logic       accept;
    logic [7:0] beat;

    assign accept = beat_valid & (beat_first ? (state != FULL) : (state == FILLING));
    assign beat = beat_first ? 8'd0 : beat_count;

    // BANKS OF THE FOUR WORDS

    // Beat k holds words u = 4 * k[0] + j at y = k[4:1], z = k[7:5], in four consecutive banks.
    // The banks of the counted beat are prepared a cycle ahead, so the write enables and the
    // write queue arbitration see them early. A first beat always writes banks 0 to 3.
    logic [7:0]  count_next;
    logic [3:0]  next_base;
    logic [5:0]  next_address;
    logic [15:0] next_window;
    logic [15:0] count_window;
    logic [1:0]  count_rotate;
    logic [5:0]  count_address;

    assign count_next = accept ? beat + 8'd1 : beat_count;

    bank_map bank_map_fill (
        .x       ({count_next[0], 3'b000}),
        .y       (count_next[4:1]),
        .z       (count_next[7:5]),
        .bank    (next_base),
        .address (next_address),
        .half    ()
    );

    always_comb begin
        for (int b = 0; b < 16; b++) begin
            next_window[b] = (4'(b) - next_base) < 4'd4;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            count_window <= 16'h000f;
            count_rotate <= 2'd0;
            count_address <= 6'd0;
        end else begin
            count_window <= next_window;
            count_rotate <= next_base[1:0];
            count_address <= next_address;
        end
    end

    // Bank b takes word (b - base) mod 4. Banks 4 apart take the same word, and the four
    // words are rotated once by the low bits of the base bank.
    assign fill_write = accept ? (beat_first ? 16'h000f : count_window) : 16'h0000;
    assign fill_rotate = beat_first ? 2'd0 : count_rotate;
    assign fill_address = beat_first ? 6'd0 : count_address;

    // FILL STATE AND SWAP

    // The buffers swap once the loop has written back its last point and the fill is complete.
    assign swap = (state == FULL) & loop_idle;

    always_ff @(posedge clk) begin
        if (reset) begin
            state <= EMPTY;
            beat_count <= 8'd0;
            fill_buffer <= 1'b0;
        end else begin
            if (swap) begin
                state <= EMPTY;
                fill_buffer <= ~fill_buffer;
            end else if (accept && beat == 8'd255) begin
                state <= FULL;
            end else if (accept) begin
                state <= FILLING;
            end
            beat_count <= count_next;
        end
    end

    assign fill_empty = (state == EMPTY);

    // TILE PARAMETERS

    // Parameters of the filling tile, replaced by every accepted first beat
    logic        take_first;
    logic        filling_clk;
    logic [15:0] filling_tile;
    logic [31:0] filling_bound;
    logic [7:0]  filling_step;
    logic [9:0]  filling_width;
    logic [27:0] filling_reciprocal;

    assign take_first = accept & beat_first;

    clock_gate filling_gate (
        .clk       (clk),
        .enable    (reset | take_first),
        .scan_en   (scan_en),
        .gated_clk (filling_clk)
    );

    always_ff @(posedge filling_clk) begin
        if (reset) begin
            filling_tile <= 16'd0;
            filling_bound <= 32'd0;
            filling_step <= 8'd0;
            filling_width <= 10'd0;
            filling_reciprocal <= 28'd0;
        end else begin
            filling_tile <= beat_tile;
            filling_bound <= beat_bound;
            filling_step <= beat_step;
            filling_width <= beat_width;
            filling_reciprocal <= beat_reciprocal;
        end
    end

    // Parameters of the compressing tile, taken at the swap
    logic compress_clk;

    clock_gate compress_gate (
        .clk       (clk),
        .enable    (reset | swap),
        .scan_en   (scan_en),
        .gated_clk (compress_clk)
    );

    always_ff @(posedge compress_clk) begin
        if (reset) begin
            tile_number <= 16'd0;
            tile_bound <= 32'd0;
            tile_step <= 8'd0;
            tile_width <= 10'd0;
            tile_reciprocal <= 28'd0;
        end else begin
            tile_number <= filling_tile;
            tile_bound <= filling_bound;
            tile_step <= filling_step;
            tile_width <= filling_width;
            tile_reciprocal <= filling_reciprocal;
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
            assert (!(swap && accept));
        end
    end
`endif

endmodule
