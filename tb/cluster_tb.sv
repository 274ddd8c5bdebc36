`timescale 1ns/1ps
// Self-checking testbench of the compressor cluster, driven and judged at its ports.
module cluster_tb;

    `include "bench_checks.svh"
    `include "tile_codec.svh"
    `include "vector_cases.svh"
    `include "bench_clock.svh"

    // CSR CLOCK
    real csr_period_ns = 10.0;
    logic csr_clk = 1'b0;
    longint csr_edges = 0;

    // The csr_clk rising edge is placed a seed-dependent fraction of a cycle after a clk rising edge,
    // away from both clocks' sampling points in this bench.
    initial begin
        longint unsigned seed;
        real first_rise;
        int skew;
        seed = 1;
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("period_ns=%f", period_ns));
        skew = int'(seed % 5);
        first_rise = (4.0 + real'(seed % 8) + 0.5 + 0.15 + 0.06 * real'(skew)) * period_ns;
        #(first_rise);
        forever begin
            csr_clk = ~csr_clk;
            #(csr_period_ns / 2.0);
        end
    end

    always @(posedge csr_clk) csr_edges <= csr_edges + 1;

    // DUT
    logic         rst_n = 1'b0;
    logic         csr_rst_n = 1'b0;
    logic         in_valid = 1'b0;
    logic         in_first = 1'b0;
    logic [255:0] in_data = '0;
    logic         in_ready;
    logic         out_valid;
    logic         out_first;
    logic [255:0] out_data;
    logic         out_ready = 1'b0;
    logic         csr_req = 1'b0;
    logic         csr_write = 1'b0;
    logic [3:0]   csr_addr = '0;
    logic [31:0]  csr_wdata = '0;
    logic         csr_ack;
    logic [31:0]  csr_rdata;
    logic         scan_en = 1'b0;
    logic [16:0]  scan_in = '0;
    logic [16:0]  scan_out;

    cluster dut (.*);

    // CLUSTER CODEC
    class cluster_codec extends tile_codec;

        // CONVERSION
        function automatic longint convert_sample(logic [31:0] sample, int step, output bit saturated);
            longint mantissa;
            longint magnitude;
            longint value;
            int exponent;
            int shift;
            saturated = 0;
            if (sample[30:23] == 8'hFF) begin
                saturated = 1;
                return sample[31] ? INT_MIN : INT_MAX;
            end
            if (sample[30:23] == 8'd0) begin
                mantissa = longint'(sample[22:0]);
                exponent = -149;
            end else begin
                mantissa = longint'({1'b1, sample[22:0]});
                exponent = int'(sample[30:23]) - 150;
            end
            shift = exponent - step;
            if (mantissa == 0) begin
                magnitude = 0;
            end else if (shift >= 0) begin
                magnitude = (shift > 38) ? (64'sd1 <<< 62) : (mantissa <<< shift);
            end else if (-shift > 40) begin
                magnitude = 0;
            end else begin
                magnitude = (mantissa + (64'sd1 <<< (-shift - 1))) >>> (-shift);
            end
            value = sample[31] ? -magnitude : magnitude;
            if (value < INT_MIN || value > INT_MAX) begin
                saturated = 1;
                return sample[31] ? INT_MIN : INT_MAX;
            end
            return value;
        endfunction

        // Exact |recon * 2^step - sample| <= bound, in integers scaled to the smallest exponent.
        function automatic bit meets_bound(logic [31:0] sample, longint recon, int step, logic [31:0] bound);
            logic signed [447:0] scaled_recon;
            logic signed [447:0] scaled_sample;
            logic signed [447:0] scaled_bound;
            logic signed [447:0] difference;
            longint sample_mantissa;
            longint bound_mantissa;
            int sample_exponent;
            int bound_exponent;
            int low;
            sample_mantissa = (sample[30:23] == 0) ? longint'(sample[22:0]) : longint'({1'b1, sample[22:0]});
            sample_exponent = (sample[30:23] == 0) ? -149 : int'(sample[30:23]) - 150;
            bound_mantissa = longint'({1'b1, bound[22:0]});
            bound_exponent = int'(bound[30:23]) - 150;
            low = step;
            if (sample_exponent < low) low = sample_exponent;
            if (bound_exponent < low) low = bound_exponent;
            scaled_recon = recon;
            scaled_recon = scaled_recon <<< (step - low);
            scaled_sample = sample_mantissa;
            scaled_sample = scaled_sample <<< (sample_exponent - low);
            if (sample[31]) scaled_sample = -scaled_sample;
            scaled_bound = bound_mantissa;
            scaled_bound = scaled_bound <<< (bound_exponent - low);
            difference = scaled_recon - scaled_sample;
            if (difference < 0) difference = -difference;
            return difference <= scaled_bound;
        endfunction

        // FP32 sample whose conversion at this step gives value exactly (value must be on the grid).
        function automatic logic [31:0] exact_sample(longint value, int step);
            longint magnitude;
            int msb;
            int biased;
            logic [31:0] sample;
            if (value == 0) return 32'd0;
            magnitude = value < 0 ? -value : value;
            msb = top_bit(magnitude);
            biased = msb + step + 127;
            sample[31] = value < 0;
            if (biased >= 1) begin
                sample[30:23] = biased[7:0];
                sample[22:0] = (msb > 23) ? 23'(magnitude >>> (msb - 23)) : 23'(magnitude <<< (23 - msb));
            end else begin
                sample[30:23] = 8'd0;
                sample[22:0] = 23'(magnitude <<< (step + 149));
            end
            return sample;
        endfunction

        function automatic logic [31:0] sample_of_real(real value);
            logic [63:0] double_bits;
            int biased;
            if (value == 0.0) return 32'd0;
            double_bits = $realtobits(value);
            biased = int'(double_bits[62:52]) - 1023 + 127;
            if (biased <= 0) return {double_bits[63], 31'd0};
            if (biased >= 255) return {double_bits[63], 8'hFF, 23'd0};
            return {double_bits[63], biased[7:0], double_bits[51:29]};
        endfunction

        // RECORD BOUNDARY TILE
        // Entry 2040 is an escape that completes payload word 62, the first word of the third record, and
        // the tile ends three bits later. With the output blocked that word stalls the packer while the next
        // tile's first anchor waits in the coder. Block 0 holds two outliers whose quotient of 65535 steps
        // up past the code limit, and escapes and codes of 1 in blocks 2 to 62 set the length.
        localparam int BOUNDARY_ENTRY = 2040;
        localparam int BOUNDARY_END = 3992;
        localparam int BOUNDARY_WORDS = 64;

        function automatic void boundary_place(int escapes, int ones);
            clear_plan();
            plan_offset[5] = CODE_LIMIT * param_width + 383;
            plan_offset[9] = -(CODE_LIMIT * param_width + 383);
            plan_q[BOUNDARY_ENTRY] = 8;
            for (int i = 0; i < escapes; i++) begin
                plan_q[32 * (2 + i / 3) + 3 + 10 * (i % 3)] = 8;
            end
            for (int i = 0; i < ones; i++) begin
                plan_q[32 * (2 + i / 15) + 1 + 2 * (i % 15)] = -1;
            end
        endfunction

        function automatic string boundary_tile(logic [31:0] bound);
            int reach;
            int escapes;
            int ones;
            void'(derive_parameters(bound));
            for (int n = 0; n < POINTS; n++) tile_x[n] = 0;
            escapes = 0;
            ones = 0;
            for (int attempt = 0; attempt < 4; attempt++) begin
                boundary_place(escapes, ones);
                synthesize(bound, 1);
                encode_tile(bound);
                reach = entry_end[BOUNDARY_ENTRY];
                if (reach == BOUNDARY_END) break;
                ones += (BOUNDARY_END - reach) % 48;
                escapes += (BOUNDARY_END - reach) / 48;
                if (ones >= 48) begin
                    ones -= 48;
                    escapes++;
                end
            end
            if (reach != BOUNDARY_END || enc_words != BOUNDARY_WORDS || stat_reason[1] < 2
                || entry_end[BOUNDARY_ENTRY] - entry_end[BOUNDARY_ENTRY - 1] != 49) begin
                return $sformatf("boundary tile: entry %0d ends at bit %0d, %0d payload words, %0d outliers by code",
                                 BOUNDARY_ENTRY, reach, enc_words, stat_reason[1]);
            end
            return "";
        endfunction
    endclass

    cluster_codec codec = new();

    // PORT MODEL LIMITS
    localparam logic [31:0] BOUND_DEFAULT = 32'h3F800000;
    localparam real CROSSING_NS = 1000.0;       // status events and tile counts reach the register port within this
    localparam real RELOAD_NS = 480.0;          // the default bound is in use this long after a CSR reset ends
    localparam real LOSS_NS = 200.0;            // a core reset may lose the status events of this long before it
    localparam int TILE_LIMIT = 640;
    localparam int SLOTS = 48;
    localparam int SOURCE_SLOTS = 24;
    localparam int FILLING = 0;
    localparam int WHOLE = 1;
    localparam int DONE = 2;
    localparam int DROPPED = 3;

    int engines = 8;
    bit verbose = 0;
    bit side_done = 1;                          // a side process of a test has ended
    string test = "workload";

    // TILE BOOKKEEPING
    int tile_state [TILE_LIMIT];
    logic [15:0] tile_number [TILE_LIMIT];
    int tile_epoch [TILE_LIMIT];
    longint tile_first_edge [TILE_LIMIT];
    longint tile_last_beat_edge [TILE_LIMIT];
    longint tile_first_out_edge [TILE_LIMIT];
    longint tile_done_edge [TILE_LIMIT];
    int tile_engine [TILE_LIMIT];
    int tile_records [TILE_LIMIT];
    int tile_words [TILE_LIMIT];
    int tile_link_words [TILE_LIMIT];
    int tile_case [TILE_LIMIT];
    int tile_tag [TILE_LIMIT];
    logic [31:0] tile_allowed [TILE_LIMIT][6];
    int tile_allowed_count [TILE_LIMIT];
    logic [31:0] tile_bound_used [TILE_LIMIT];
    logic [31:0] tile_samples [SLOTS][POINTS];
    logic [63:0] tile_payload [SLOTS][WORD_LIMIT];
    int tiles_accepted = 0;
    int tiles_finished = 0;
    int epoch = 0;
    int gid_of_number [int];
    int engine_tile [8];
    real finish_times [$];

    // BOUND TRACKER
    // Every new tile must use the committed value. A pending value (a write in flight, or the state
    // before the reload after a CSR reset) may also be in use until its expiry time.
    logic [31:0] bound_committed = BOUND_DEFAULT;
    logic [31:0] pending_value [$];
    real pending_expiry [$];
    bit bound_write_open = 0;
    logic [31:0] bound_write_value;
    real last_ack_time = 0.0;

    function automatic void add_pending(logic [31:0] value, real expiry);
        pending_value.push_back(value);
        pending_expiry.push_back(expiry);
    endfunction

    function automatic void allowed_for(int gid);
        int count;
        bit seen;
        tile_allowed[gid][0] = bound_committed;
        count = 1;
        foreach (pending_value[i]) begin
            if (pending_expiry[i] > $realtime && count < 6) begin
                seen = 0;
                for (int k = 0; k < count; k++) if (tile_allowed[gid][k] == pending_value[i]) seen = 1;
                if (!seen) begin
                    tile_allowed[gid][count] = pending_value[i];
                    count++;
                end
            end
        end
        tile_allowed_count[gid] = count;
    endfunction

    always @(posedge csr_ack) begin
        if (bound_write_open) begin
            bound_committed = bound_write_value;
            foreach (pending_value[i]) begin
                if (pending_value[i] == bound_write_value && pending_expiry[i] > 1.0e29) pending_expiry[i] = $realtime;
            end
            bound_write_open = 0;
            last_ack_time = $realtime;
            if (verbose) $display("BOUND %08h acknowledged at %.1f ns", bound_committed, $realtime);
        end
    end

    // STATUS AND COUNT EXPECTATIONS
    bit status_expected [3] = '{0, 0, 0};       // saturation, framing, bound rejected
    bit status_possible [3] = '{0, 0, 0};
    real status_event_time [3] = '{-1.0e9, -1.0e9, -1.0e9};
    real csr_fall_time = -1.0e9;
    real csr_release_time = -1.0e9;
    real core_fall_times [$];

    function automatic void status_event(int which, bit certain);
        if (verbose && !status_possible[which]) $display("status event %0d (%s) at %.1f ns", which, certain ? "certain" : "possible", $realtime);
        if (certain) status_expected[which] = 1;
        status_possible[which] = 1;
        status_event_time[which] = $realtime;
    endfunction

    function automatic void check_status(logic [31:0] value);
        if (value[31:3] != 0) fail("csr", $sformatf("STATUS %08h has unused bits set", value));
        for (int b = 0; b < 3; b++) begin
            if (status_expected[b] && !value[b]) fail("status", $sformatf("STATUS %08h: bit %0d should be set", value, b));
            if (!status_possible[b] && value[b]) fail("status", $sformatf("STATUS %08h: bit %0d set with no event", value, b));
        end
    endfunction

    function automatic void status_cleared(logic [31:0] mask);
        for (int b = 0; b < 3; b++) begin
            if (mask[b]) begin
                status_expected[b] = 0;
                status_possible[b] = $realtime - status_event_time[b] < CROSSING_NS;
            end
        end
    endfunction

    function automatic bit near_core_reset(real time_ns);
        foreach (core_fall_times[i]) begin
            if (time_ns > core_fall_times[i] - CROSSING_NS && time_ns < core_fall_times[i] + 100.0) return 1;
        end
        return 0;
    endfunction

    // TILES may lag by the crossing, and counts near a reset of either side may be lost or kept.
    function automatic void check_tiles(logic [31:0] value);
        int certain;
        int possible;
        certain = 0;
        possible = 0;
        foreach (finish_times[i]) begin
            if (finish_times[i] >= csr_fall_time - CROSSING_NS) possible++;
            if (finish_times[i] > csr_release_time && finish_times[i] < $realtime - CROSSING_NS
                && !near_core_reset(finish_times[i])) begin
                certain++;
            end
        end
        if (value < certain || value > possible) begin
            fail("csr", $sformatf("TILES reads %0d, between %0d and %0d expected", value, certain, possible));
        end
    endfunction

    // REGISTER PORT MASTER
    int csr_resets = 0;
    bit csr_in_access = 0;

    function automatic bit bound_acceptable(logic [31:0] value);
        return !value[31] && value[30:23] != 8'd0 && value[30:23] != 8'hFF;
    endfunction

    task automatic csr_access(bit write, logic [3:0] address, logic [31:0] data, output logic [31:0] read_data,
                              output bit completed);
        int resets_at_start;
        longint start;
        bit bound_write;
        completed = 0;
        read_data = 0;
        @(negedge csr_clk);
        csr_req = 1'b1;
        csr_write = write;
        csr_addr = address;
        csr_wdata = data;
        csr_in_access = 1;
        resets_at_start = csr_resets;
        start = csr_edges;
        bound_write = write && address == 4'h1;
        if (verbose && bound_write) $display("BOUND write %08h requested at %.1f ns", data, $realtime);
        if (bound_write && bound_acceptable(data)) begin
            add_pending(data, 1.0e30);
            bound_write_value = data;
            bound_write_open = 1;
        end
        forever begin
            @(negedge csr_clk);
            if (csr_resets != resets_at_start) begin
                csr_req = 1'b0;
                csr_in_access = 0;
                return;
            end
            if (csr_ack) begin
                read_data = csr_rdata;
                break;
            end
            if (csr_edges - start > 400) begin
                fail("csr", $sformatf("no acknowledge within 400 csr_clk cycles (address %0h)", address));
                csr_req = 1'b0;
                csr_in_access = 0;
                return;
            end
        end
        csr_req = 1'b0;
        csr_write = codec.random64() % 2 == 1;
        csr_addr = 4'(codec.random64());
        csr_wdata = 32'(codec.random64());
        start = csr_edges;
        forever begin
            @(negedge csr_clk);
            if (csr_resets != resets_at_start) break;
            if (!csr_ack) break;
            if (csr_edges - start > 100) begin
                fail("csr", "csr_ack stays high after csr_req fell");
                break;
            end
        end
        csr_in_access = 0;
        completed = 1;
        if (bound_write && !bound_acceptable(data)) status_event(2, 1);
    endtask

    task automatic csr_read(logic [3:0] address, output logic [31:0] value);
        bit completed;
        csr_access(0, address, 0, value, completed);
    endtask

    task automatic csr_write_register(logic [3:0] address, logic [31:0] value);
        logic [31:0] ignored;
        bit completed;
        csr_access(1, address, value, ignored, completed);
        if (completed && address == 4'h2) status_cleared(value);
    endtask

    task automatic expect_register(logic [3:0] address, logic [31:0] value, string what);
        logic [31:0] seen;
        csr_read(address, seen);
        if (seen != value) fail("csr", $sformatf("%s reads %08h, %08h expected", what, seen, value));
    endtask

    task automatic read_status_and_check();
        logic [31:0] value;
        csr_read(4'h2, value);
        check_status(value);
    endtask

    task automatic read_tiles_and_check();
        logic [31:0] value;
        csr_read(4'h3, value);
        check_tiles(value);
    endtask

    task automatic set_bound(logic [31:0] value);
        if (bound_committed != value) csr_write_register(4'h1, value);
    endtask

    // CSR PORT MONITOR
    int csr_low_edges = 0;
    int csr_high_edges = 0;
    bit csr_checking = 0;
    bit ack_seen = 0;
    bit req_seen = 0;

    always @(posedge csr_clk) begin
        if (!csr_rst_n) begin
            csr_low_edges <= csr_low_edges + 1;
            csr_high_edges <= 0;
        end else begin
            csr_high_edges <= csr_high_edges + 1;
            csr_low_edges <= 0;
        end
    end

    initial begin
        forever begin
            @(negedge csr_clk);
            #(csr_period_ns / 4.0);
            if (csr_checking) begin
                if ((!csr_rst_n && csr_low_edges >= 3) || (csr_rst_n && csr_high_edges < 2)) begin
                    if (csr_ack) fail("csr_reset", "csr_ack high while the register port is in reset");
                end else if (csr_ack && !ack_seen && !req_seen) begin
                    fail("csr", "csr_ack rose with no request");
                end
            end
            ack_seen = csr_ack;
            req_seen = csr_req;
        end
    end

    // CSR RESET
    task automatic csr_reset_pulse(real length_ns, real offset_ns);
        #(offset_ns);
        if (verbose) $display("csr reset at %.1f ns", $realtime);
        csr_rst_n = 1'b0;
        csr_resets++;
        csr_fall_time = $realtime;
        if (bound_write_open) begin
            bound_write_open = 0;
        end
        add_pending(bound_committed, 1.0e30);
        bound_committed = BOUND_DEFAULT;
        for (int b = 0; b < 3; b++) begin
            status_expected[b] = 0;
            status_possible[b] = status_possible[b] || $realtime - status_event_time[b] < CROSSING_NS;
        end
        #(length_ns);
        csr_rst_n = 1'b1;
        csr_release_time = $realtime;
        foreach (pending_expiry[i]) begin
            if (pending_expiry[i] > 1.0e29) pending_expiry[i] = $realtime + RELOAD_NS;
        end
    endtask

    // CORE RESET
    int core_low_edges = 0;
    int core_high_edges = 100;
    bit epoch_switched = 1;
    bit receiver_dropping = 0;

    always @(posedge clk) begin
        if (!rst_n) begin
            core_low_edges <= core_low_edges + 1;
            core_high_edges <= 0;
        end else begin
            core_high_edges <= core_high_edges + 1;
            core_low_edges <= 0;
        end
    end

    task automatic core_reset_pulse(real length_ns);
        @(negedge clk);
        #(period_ns * 0.2);
        rst_n = 1'b0;
        core_fall_times.push_back($realtime);
        for (int b = 0; b < 2; b++) begin
            if ($realtime - status_event_time[b] < LOSS_NS) status_expected[b] = 0;
        end
        epoch_switched = 0;
        if (verbose) $display("core reset from %.1f ns for %.1f ns", $realtime, length_ns);
        #(length_ns);
        rst_n = 1'b1;
    endtask

    // Both resets asserted and released at the same instants.
    task automatic both_reset_pulse(real length_ns);
        @(negedge clk);
        #(period_ns * 0.2);
        rst_n = 1'b0;
        core_fall_times.push_back($realtime);
        epoch_switched = 0;
        csr_reset_pulse(length_ns, 0.0);
        rst_n = 1'b1;
    endtask

    function automatic bit core_in_reset();
        return !rst_n || core_high_edges < 3;
    endfunction

    // SOURCE
    logic [255:0] source_beats [SOURCE_SLOTS][256];
    int source_case [SOURCE_SLOTS];
    int source_tag [SOURCE_SLOTS];
    int source_next = 0;
    int job_slot [$];
    int job_first_beat [$];
    int job_count [$];
    bit job_with_first [$];
    bit source_active = 0;
    int source_slot_now = 0;
    int source_gap_percent = 0;

    function automatic void source_noise();
        in_valid = 1'b0;
        in_first = codec.random64() % 2 == 1;
        in_data = {codec.random64(), codec.random64(), codec.random64(), codec.random64()};
    endfunction

    // Stores build_samples as the next source tile and returns its slot.
    logic [31:0] build_samples [POINTS];

    function automatic int store_source(int vector_case, int tag);
        int slot;
        slot = source_next;
        source_next = (source_next + 1) % SOURCE_SLOTS;
        for (int beat = 0; beat < 256; beat++) begin
            for (int i = 0; i < 8; i++) source_beats[slot][beat][32 * i +: 32] = build_samples[8 * beat + i];
        end
        source_case[slot] = vector_case;
        source_tag[slot] = tag;
        return slot;
    endfunction

    function automatic void push_job(int slot, int first_beat, int count, bit with_first);
        job_slot.push_back(slot);
        job_first_beat.push_back(first_beat);
        job_count.push_back(count);
        job_with_first.push_back(with_first);
    endfunction

    initial begin
        int slot;
        int first_beat;
        int count;
        bit with_first;
        source_noise();
        forever begin
            @(negedge clk);
            if (job_slot.size() == 0) begin
                source_noise();
                continue;
            end
            source_active = 1;
            slot = job_slot.pop_front();
            first_beat = job_first_beat.pop_front();
            count = job_count.pop_front();
            with_first = job_with_first.pop_front();
            source_slot_now = slot;
            for (int beat = first_beat; beat < first_beat + count; beat++) begin
                if (beat != first_beat) @(negedge clk);
                while (source_gap_percent > 0 && codec.random_below(100) < source_gap_percent) begin
                    source_noise();
                    @(negedge clk);
                end
                in_valid = 1'b1;
                in_first = with_first && beat == first_beat;
                in_data = source_beats[slot][beat];
                while (!in_ready) begin
                    @(negedge clk);
                end
            end
            source_active = 0;
        end
    end

    task automatic wait_source_idle();
        while (job_slot.size() > 0 || source_active) @(negedge clk);
        @(negedge clk);
    endtask

    // OUTPUT READY
    int ready_mode = 0;                         // 0 high, 1 random, 2 low
    int ready_percent = 50;

    initial begin
        forever begin
            @(negedge clk);
            out_ready = ready_mode == 0 ? 1'b1 : ready_mode == 2 ? 1'b0 : codec.random_below(100) < ready_percent;
        end
    end

    // INPUT AND OUTPUT MONITOR
    bit checking = 0;
    bit in_tile = 0;
    int in_gid = -1;
    int in_beat = 0;
    logic [15:0] first_count = 16'd0;
    bit discarding_after_reset = 1;
    int discarded_beats = 0;
    bit record_open = 0;
    logic [63:0] record_words [32];
    int record_have = 0;
    int record_need = 0;
    bit hold_pending = 0;
    logic [255:0] hold_data;
    logic hold_first;
    longint out_beats = 0;
    longint link_words = 0;
    longint first_out_edge = -1;
    longint last_out_edge = -1;
    int records_seen = 0;

    function automatic int slot_of(int gid);
        return gid % SLOTS;
    endfunction

    function automatic void switch_epoch();
        for (int gid = 0; gid < tiles_accepted; gid++) begin
            if (tile_epoch[gid] == epoch && (tile_state[gid] == FILLING || tile_state[gid] == WHOLE)) tile_state[gid] = DROPPED;
        end
        epoch++;
        gid_of_number.delete();
        first_count = 16'd0;
        in_tile = 0;
        discarding_after_reset = 1;
        receiver_dropping = 1;
        for (int e = 0; e < 8; e++) engine_tile[e] = -1;
        epoch_switched = 1;
    endfunction

    // Saturation is certain when every bound that the tile may use saturates the sample.
    function automatic void note_saturation(int gid, logic [255:0] beat, bit sure);
        bit all;
        bit any;
        bit saturated;
        longint ignored;
        for (int i = 0; i < 8; i++) begin
            all = 1;
            any = 0;
            for (int k = 0; k < tile_allowed_count[gid]; k++) begin
                void'(codec.derive_parameters(tile_allowed[gid][k]));
                ignored = codec.convert_sample(beat[32 * i +: 32], codec.param_step, saturated);
                all = all && saturated;
                any = any || saturated;
            end
            if (any) status_event(0, all && sure);
        end
    endfunction

    function automatic void accept_beat();
        int gid;
        bit sure;
        sure = rst_n;
        if (in_first) begin
            if (in_tile) begin
                tile_state[in_gid] = DROPPED;
                status_event(1, sure);
            end
            gid = tiles_accepted;
            tiles_accepted++;
            if (gid >= TILE_LIMIT) begin
                fail("setup", "more tiles than the bench holds");
                finish_bench();
            end
            if (gid >= SLOTS && (tile_state[gid - SLOTS] == FILLING || tile_state[gid - SLOTS] == WHOLE)) begin
                fail("setup", "more tiles in flight than the bench holds");
            end
            tile_state[gid] = FILLING;
            tile_number[gid] = first_count;
            tile_epoch[gid] = epoch;
            tile_first_edge[gid] = edges + 1;
            tile_first_out_edge[gid] = -1;
            tile_engine[gid] = -1;
            tile_records[gid] = 0;
            tile_words[gid] = 0;
            tile_link_words[gid] = 0;
            tile_case[gid] = source_case[source_slot_now];
            tile_tag[gid] = source_tag[source_slot_now];
            allowed_for(gid);
            gid_of_number[int'(first_count)] = gid;
            first_count = first_count + 16'd1;
            in_gid = gid;
            in_tile = 1;
            in_beat = 0;
            discarding_after_reset = 0;
        end else if (!in_tile) begin
            discarded_beats++;
            status_event(1, !discarding_after_reset && sure);
            status_event(0, 0);
            return;
        end
        for (int i = 0; i < 8; i++) tile_samples[slot_of(in_gid)][8 * in_beat + i] = in_data[32 * i +: 32];
        note_saturation(in_gid, in_data, sure);
        in_beat++;
        if (in_beat == 256) begin
            tile_state[in_gid] = WHOLE;
            tile_last_beat_edge[in_gid] = edges + 1;
            in_tile = 0;
        end
    endfunction

    function automatic void finish_tile(int gid);
        int slot;
        int saturated_count;
        bit saturated;
        bit allowed;
        logic [31:0] bound;
        string name;
        slot = slot_of(gid);
        name = $sformatf("tile %0d (engine %0d)", tile_number[gid], tile_engine[gid]);
        tile_state[gid] = DONE;
        tile_done_edge[gid] = edges + 1;
        tiles_finished++;
        finish_times.push_back($realtime);
        bound = tile_payload[slot][0][63:32];
        tile_bound_used[gid] = bound;
        allowed = 0;
        for (int k = 0; k < tile_allowed_count[gid]; k++) if (tile_allowed[gid][k] == bound) allowed = 1;
        if (!allowed) begin
            fail("bound_use", $sformatf("%s uses bound %08h; allowed at its first beat: %08h (and %0d more)", name, bound,
                                        tile_allowed[gid][0], tile_allowed_count[gid] - 1));
        end
        if (!codec.derive_parameters(bound)) begin
            fail("decode", $sformatf("%s carries bound %08h", name, bound));
            return;
        end
        saturated_count = 0;
        for (int n = 0; n < POINTS; n++) begin
            codec.tile_x[n] = codec.convert_sample(tile_samples[slot][n], codec.param_step, saturated);
            if (saturated) saturated_count++;
        end
        codec.encode_tile(bound);
        if (verbose) begin
            $display("tile %0d gid %0d tag %0d engine %0d bound %08h (of %0d allowed) words %0d saturated %0d outliers %0d beats %0d..%0d done %0d",
                     tile_number[gid], gid, tile_tag[gid], tile_engine[gid], bound, tile_allowed_count[gid], tile_words[gid],
                     saturated_count, codec.stat_outliers, tile_first_edge[gid], tile_last_beat_edge[gid], edges + 1);
        end
        if (tile_words[gid] != codec.enc_words) begin
            fail("payload", $sformatf("%s: %0d payload words, %0d expected", name, tile_words[gid], codec.enc_words));
        end else begin
            for (int i = 0; i < codec.enc_words; i++) begin
                if (tile_payload[slot][i] != codec.enc_payload[i]) begin
                    fail("payload", $sformatf("%s: payload word %0d is %016h, %016h expected", name, i, tile_payload[slot][i],
                                              codec.enc_payload[i]));
                    break;
                end
            end
        end
        if (tile_case[gid] >= 0) compare_case(gid);
        for (int i = 0; i < tile_words[gid] && i < WORD_LIMIT; i++) codec.dec_payload[i] = tile_payload[slot][i];
        codec.dec_words = tile_words[gid];
        codec.decode_tile();
        if (codec.dec_error != "") begin
            fail("decode", $sformatf("%s: %s", name, codec.dec_error));
            return;
        end
        void'(codec.derive_parameters(bound));
        for (int n = 0; n < POINTS; n++) begin
            codec.tile_x[n] = codec.convert_sample(tile_samples[slot][n], codec.param_step, saturated);
            if (codec.dec_recon[n] - codec.tile_x[n] > codec.param_half || codec.tile_x[n] - codec.dec_recon[n] > codec.param_half) begin
                fail("bound", $sformatf("%s point %0d: recon %0d against %0d, E %0d", name, n, codec.dec_recon[n],
                                        codec.tile_x[n], codec.param_half));
                break;
            end
            if (!saturated && tile_samples[slot][n][30:23] != 8'hFF
                && !codec.meets_bound(tile_samples[slot][n], codec.dec_recon[n], codec.param_step, bound)) begin
                fail("bound", $sformatf("%s point %0d: sample %08h decodes %0d steps of 2^%0d, beyond bound %08h", name, n,
                                        tile_samples[slot][n], codec.dec_recon[n], codec.param_step, bound));
                break;
            end
        end
    endfunction

    function automatic void finish_record();
        logic [63:0] header;
        int gid;
        int slot;
        int length;
        int engine;
        bit last;
        header = record_words[0];
        length = int'(header[4:0]);
        engine = int'(header[47:40]);
        last = header[24];
        records_seen++;
        if (header[31:25] != 7'd0 || header[23:5] != 19'd0) fail("records", $sformatf("header %016h: reserved bits set", header));
        if (engine >= engines) begin
            fail("records", $sformatf("header %016h: engine %0d of %0d", header, engine, engines));
            return;
        end
        if (!gid_of_number.exists(int'(header[63:48]))) begin
            fail("records", $sformatf("header %016h: tile %0d was never accepted since the last reset", header, header[63:48]));
            return;
        end
        gid = gid_of_number[int'(header[63:48])];
        slot = slot_of(gid);
        if (tile_state[gid] != WHOLE) begin
            fail("records", $sformatf("header %016h: the tile is %s", header, tile_state[gid] == FILLING ? "still filling" :
                                      tile_state[gid] == DONE ? "already complete" : "dropped"));
            return;
        end
        if (int'(header[39:32]) != tile_records[gid]) begin
            fail("records", $sformatf("header %016h: record %0d of the tile expected", header, tile_records[gid]));
        end
        if (tile_engine[gid] < 0) begin
            if (engine_tile[engine] >= 0 && engine_tile[engine] != gid && tile_state[engine_tile[engine]] == WHOLE) begin
                fail("records", $sformatf("engine %0d sends tile %0d before finishing tile %0d", engine, header[63:48],
                                          tile_number[engine_tile[engine]]));
            end
            tile_engine[gid] = engine;
            engine_tile[engine] = gid;
            tile_first_out_edge[gid] = edges + 1;
        end else if (tile_engine[gid] != engine) begin
            fail("records", $sformatf("header %016h: the tile came from engine %0d before", header, tile_engine[gid]));
        end
        if (!last && length != 31) fail("records", $sformatf("header %016h: a record before the last holds 31 words", header));
        for (int i = 1; i <= length; i++) begin
            if (tile_words[gid] < WORD_LIMIT) tile_payload[slot][tile_words[gid]] = record_words[i];
            tile_words[gid] = tile_words[gid] + 1;
        end
        tile_records[gid] = tile_records[gid] + 1;
        tile_link_words[gid] = tile_link_words[gid] + length + 1;
        if (last) finish_tile(gid);
    endfunction

    function automatic void take_beat();
        logic [63:0] word;
        if (out_first) begin
            if (record_open && !receiver_dropping) fail("records", "out_first inside a record");
            record_open = 1;
            receiver_dropping = 0;
            record_have = 0;
            record_need = 1 + int'(out_data[4:0]);
        end else if (!record_open) begin
            fail(receiver_dropping ? "resync" : "records", "a beat without out_first starts a record");
            return;
        end
        for (int i = 0; i < 4; i++) begin
            word = out_data[64 * i +: 64];
            if (record_have < record_need) begin
                record_words[record_have] = word;
                record_have++;
                link_words++;
            end else if (word != 64'd0) begin
                fail("records", $sformatf("padding word %0d of a record's last beat is %016h", i, word));
            end
        end
        if (record_have == record_need) begin
            record_open = 0;
            finish_record();
        end
    endfunction

    initial begin
        forever begin
            @(negedge clk);
            #(period_ns / 4.0);
            if (checking) monitor_step();
        end
    end

    function automatic void monitor_step();
        bit resetting;
        resetting = !rst_n || core_high_edges < 3;

        // reset windows
        if (!rst_n && core_low_edges >= 2 && in_ready) fail("core_reset", "in_ready high while the core is in reset");
        if (rst_n && core_high_edges < 2 && in_ready) fail("core_reset", "in_ready high as the core reset ends");
        if (((!rst_n && core_low_edges >= 4) || (rst_n && core_high_edges < 3)) && out_valid) begin
            fail("core_reset", "out_valid high while the core is in reset");
        end
        if (!rst_n && core_low_edges >= 5 && !epoch_switched) switch_epoch();

        // input
        if (in_tile && !in_ready && !resetting) fail("input", $sformatf("in_ready low inside a tile at beat %0d", in_beat));
        if (in_valid && in_ready) accept_beat();

        // output
        if (hold_pending && !resetting && (!out_valid || out_data != hold_data || out_first != hold_first)) begin
            fail("output", "out_valid or out_data changed before the transfer");
        end
        hold_pending = out_valid && !out_ready;
        hold_data = out_data;
        hold_first = out_first;
        if (out_valid && out_ready) begin
            out_beats++;
            if (first_out_edge < 0) first_out_edge = edges + 1;
            last_out_edge = edges + 1;
            take_beat();
        end
    endfunction

    // DATA
    function automatic void samples_from_steps(logic [31:0] bound);
        real scale;
        void'(codec.derive_parameters(bound));
        scale = 2.0 ** codec.param_step;
        for (int n = 0; n < POINTS; n++) build_samples[n] = codec.sample_of_real(real'(codec.tile_x[n]) * scale);
    endfunction

    function automatic int smooth_source(logic [31:0] bound, real amplitude, real noise, int tag);
        void'(codec.derive_parameters(bound));
        codec.smooth_tile(amplitude * real'(codec.param_width), noise * real'(codec.param_width), tag);
        samples_from_steps(bound);
        return store_source(-1, tag);
    endfunction

    function automatic int directed_source(int which);
        logic [31:0] bound;
        string miss;
        bound = codec.directed_bound(which);
        codec.directed_tile(which, 1);
        codec.encode_tile(bound);
        miss = codec.directed_miss(which);
        if (miss != "") fail("directed", miss);
        void'(codec.derive_parameters(bound));
        for (int n = 0; n < POINTS; n++) build_samples[n] = codec.exact_sample(codec.tile_x[n], codec.param_step);
        // the tie pair of the design review's first case, both converting to E + 1 steps at bound 1.0
        if (which == 0) begin
            for (int n = 0; n < POINTS; n++) begin
                if (codec.tile_x[n] == codec.param_half + 1) build_samples[n] = (n % 2 == 0) ? 32'h3F7FC000 : 32'h3F802000;
                if (codec.tile_x[n] == -codec.param_half - 1) build_samples[n] = (n % 2 == 0) ? 32'hBF7FC000 : 32'hBF802000;
            end
        end
        return store_source(-1, 100 + which);
    endfunction

    function automatic int boundary_source(logic [31:0] bound);
        string miss;
        miss = codec.boundary_tile(bound);
        if (miss != "") fail("directed", miss);
        for (int n = 0; n < POINTS; n++) build_samples[n] = codec.exact_sample(codec.tile_x[n], codec.param_step);
        return store_source(-1, 110);
    endfunction

    // Extreme bounds: the smallest normal bound with subnormal samples, the largest with huge ones.
    function automatic int extreme_source(bit largest);
        logic [31:0] sample;
        for (int n = 0; n < POINTS; n++) begin
            case (codec.random_below(10))
                0: sample = 32'h7F800000;
                1: sample = 32'hFFC00000;
                2: sample = {1'b0, 8'd0, 23'(codec.random64())};
                3: sample = {1'b1, 8'd0, 23'(codec.random64())};
                4: sample = largest ? 32'h7F7FFFFF : 32'h3F800000;
                5: sample = 32'h80000000;
                default: sample = largest ? {1'(codec.random64()), 8'(230 + codec.random_below(24)), 23'(codec.random64())}
                                          : {1'(codec.random64()), 8'(1 + codec.random_below(22)), 23'(codec.random64())};
            endcase
            build_samples[n] = sample;
        end
        return store_source(-1, largest ? 201 : 200);
    endfunction

    // VECTOR CASES
    logic [63:0] case_payload [CASES > 0 ? CASES : 1][WORD_LIMIT];
    int case_words [CASES > 0 ? CASES : 1];
    logic [31:0] case_bound [CASES > 0 ? CASES : 1];
    bit case_saturates [CASES > 0 ? CASES : 1];

    function automatic int load_case(int index);
        if (!read_case(index, "samples", 0)) return -1;
        case_words[index] = int'(file_payload[0]);
        for (int i = 0; i < WORD_LIMIT; i++) case_payload[index][i] = (i < case_words[index]) ? file_payload[i + 1] : 64'd0;
        case_bound[index] = file_params[0];
        case_saturates[index] = file_params[5][0];
        for (int n = 0; n < POINTS; n++) build_samples[n] = file_beats[n / 8][32 * (n % 8) +: 32];
        return store_source(index, 300 + index);
    endfunction

    function automatic void compare_case(int gid);
        int index;
        int slot;
        index = tile_case[gid];
        slot = slot_of(gid);
        if (tile_words[gid] != case_words[index]) begin
            fail("vectors", $sformatf("%s: %0d payload words, the case file has %0d", case_name(index), tile_words[gid],
                                      case_words[index]));
            return;
        end
        for (int i = 0; i < case_words[index]; i++) begin
            if (tile_payload[slot][i] != case_payload[index][i]) begin
                fail("vectors", $sformatf("%s: payload word %0d is %016h, the case file has %016h", case_name(index), i,
                                          tile_payload[slot][i], case_payload[index][i]));
                return;
            end
        end
    endfunction

    // WAITING
    function automatic int tiles_open();
        int open;
        open = 0;
        for (int gid = 0; gid < tiles_accepted; gid++) if (tile_state[gid] == WHOLE || tile_state[gid] == FILLING) open++;
        return open;
    endfunction

    task automatic wait_all_done(int limit);
        longint start;
        start = edges;
        wait_source_idle();
        while (tiles_open() > 0 || record_open) begin
            repeat (16) @(negedge clk);
            if (edges - start > limit) begin
                fail("records", $sformatf("%0d tiles not complete %0d cycles after the last beat", tiles_open(), limit));
                return;
            end
        end
    endtask

    task automatic wait_first_beat(int gid);
        while (tiles_accepted <= gid) @(negedge clk);
    endtask

    function automatic void check_dealt_in_order(int from, int count, string group);
        for (int gid = from + 1; gid < from + count && gid < tiles_accepted; gid++) begin
            if (tile_engine[gid] != (tile_engine[gid - 1] + 1) % engines) begin
                fail(group, $sformatf("tile %0d went to engine %0d after tile %0d to engine %0d; round robin expected",
                                      tile_number[gid], tile_engine[gid], tile_number[gid - 1], tile_engine[gid - 1]));
                return;
            end
        end
    endfunction

    // TESTS
    task automatic test_workload();
        int tiles;
        int slot;
        longint span;
        longint input_bits;
        longint output_bits;
        real rate;
        real input_rate;
        real completion_rate;
        longint worst_period;
        tiles = 32;
        for (int t = 0; t < tiles; t++) begin
            slot = smooth_source(BOUND_DEFAULT, 40.0, 0.4, t);
            push_job(slot, 0, 256, 1);
            while (job_slot.size() > 2) @(negedge clk);
        end
        wait_all_done(6000);
        check_dealt_in_order(0, engines, "dealing");
        // The input rate alone overstates the capacity while the engines' second buffers still take tiles,
        // so the figure is the lesser of it and the completion rate with every engine busy.
        span = tile_first_edge[tiles - 1] - tile_first_edge[2 * engines];
        input_rate = real'(POINTS * (tiles - 1 - 2 * engines)) / real'(span);
        worst_period = 0;
        for (int e = 0; e < engines; e++) begin
            longint first_done;
            longint last_done;
            int count;
            first_done = -1;
            count = 0;
            for (int gid = engines; gid < tiles; gid++) begin
                if (tile_engine[gid] == e) begin
                    if (first_done < 0) first_done = tile_done_edge[gid];
                    last_done = tile_done_edge[gid];
                    count++;
                end
            end
            if (count >= 2 && (last_done - first_done) / (count - 1) > worst_period) worst_period = (last_done - first_done) / (count - 1);
        end
        completion_rate = worst_period > 0 ? real'(POINTS * engines) / real'(worst_period) : 0.0;
        rate = input_rate < completion_rate ? input_rate : completion_rate;
        $display("workload: input %.3f samples a cycle from tile %0d; largest tile period of an engine %0d cycles (%.3f samples a cycle)",
                 input_rate, 2 * engines, worst_period, completion_rate);
        input_bits = 0;
        output_bits = 0;
        for (int gid = 0; gid < tiles; gid++) begin
            input_bits += 32 * POINTS;
            output_bits += 64 * 4 * ((tile_link_words[gid] + 3) / 4);
        end
        $display("workload: %0d tiles, ratio %.2f with headers and padding (%.2f bits a sample)", tiles,
                 real'(input_bits) / real'(output_bits), real'(output_bits) / real'(tiles * POINTS));
        $display("FIGURE samples_per_cycle %.3f", rate);
        if (rate < 7.0) fail("throughput", $sformatf("%.3f samples a cycle sustained, 7 required", rate));
        open_group("throughput");
        open_group("dealing");
    endtask

    task automatic test_vectors();
        int slot;
        int gid;
        int order [$];
        logic [31:0] bound;
        bit saturates;
        logic [31:0] value;
        source_gap_percent = 5;
        ready_mode = 1;
        ready_percent = 80;
        for (int c = 0; c < CASES; c++) order.push_back(c);
        for (int d = 0; d < DIRECTED; d++) order.push_back(100 + d);
        order.push_back(200);
        order.push_back(201);
        foreach (order[i]) begin
            if (order[i] < 100) begin
                slot = load_case(order[i]);
                if (slot < 0) continue;
                bound = case_bound[order[i]];
            end else if (order[i] < 200) begin
                slot = directed_source(order[i] - 100);
                bound = codec.directed_bound(order[i] - 100);
            end else begin
                slot = extreme_source(order[i] == 201);
                bound = order[i] == 201 ? 32'h7F7FFFFF : 32'h00800000;
            end
            set_bound(bound);
            csr_write_register(4'h2, 32'h7);
            gid = tiles_accepted;
            push_job(slot, 0, 256, 1);
            wait_source_idle();
            #(150.0);
            csr_read(4'h2, value);
            check_status(value);
            saturates = 0;
            if (order[i] < 100) begin
                saturates = case_saturates[order[i]];
                if (value[0] != saturates) fail("vectors", $sformatf("%s: STATUS saturation %0d, the case file says %0d",
                                                                    case_name(order[i]), value[0], saturates));
            end
            if (order[i] >= 200 && !value[0]) fail("vectors", "a tile of infinities reads no saturation in STATUS");
        end
        wait_all_done(20000);
        open_group("vectors");
        open_group("directed");
        open_group("status");
    endtask

    task automatic test_lowratio();
        int tiles;
        int slot;
        longint words;
        longint span;
        longint start_edge;
        longint start_words;
        real utilization;
        logic [31:0] bound;
        tiles = 14;
        bound = 32'h3A83126F;
        set_bound(bound);
        fork
            begin
                for (int t = 0; t < tiles; t++) begin
                    slot = smooth_source(bound, 0.0, 6000.0, t);
                    push_job(slot, 0, 256, 1);
                    while (job_slot.size() > 2) @(negedge clk);
                end
            end
        join_none

        // measured while every engine still holds work, so records wait for the link
        wait (first_out_edge > 0);
        repeat (500) @(negedge clk);
        start_edge = edges;
        start_words = link_words;
        wait (tiles_finished >= tiles - engines);
        span = edges - start_edge;
        words = link_words - start_words;
        utilization = real'(words) / real'(span);
        wait_all_done(20000);
        $display("lowratio: %0d tiles at %.2f bits a sample; the link carries %0d record words in %0d cycles (%.3f words a cycle)",
                 tiles, real'(64 * (link_words)) / real'(tiles * POINTS), words, span, utilization);
        $display("FIGURE output_limited_samples_per_cycle %.3f", real'(words) / real'(span) * real'(tiles * POINTS) / real'(link_words));
        if (utilization < 0.9) fail("throughput", $sformatf("the output link carries %.3f words a cycle while backlogged", utilization));
        open_group("throughput");
    endtask

    // Starts a BOUND write beside the caller, after the one before has ended.
    task automatic start_bound_write(logic [31:0] value);
        wait (side_done);
        side_done = 0;
        fork
            begin
                csr_write_register(4'h1, value);
                side_done = 1;
            end
        join_none
    endtask

    // Returns once the write is acknowledged and leaves the rest of the handshake running.
    task automatic write_until_acknowledged(logic [31:0] value);
        start_bound_write(value);
        wait (bound_committed == value && !bound_write_open);
    endtask

    task automatic test_csr();
        logic [31:0] value;
        logic [31:0] rejected [7];
        logic [31:0] good [6];
        int slot;
        int step;
        int positions_written;
        logic [31:0] id;
        rejected = '{32'h00000000, 32'h80000000, 32'hBF800000, 32'h00400000, 32'h7F800000, 32'h7FC00000, 32'hFF800000};
        good = '{32'h3A83126F, 32'h40600000, 32'h37E2A6E0, 32'h447A0000, 32'h3EBD70A4, 32'h3F800000};
        positions_written = 0;

        // registers after reset
        expect_register(4'h1, BOUND_DEFAULT, "BOUND after reset");
        expect_register(4'h2, 32'h0, "STATUS after reset");
        expect_register(4'h3, 32'h0, "TILES after reset");
        for (int address = 4; address < 16; address++) expect_register(4'(address), 32'h0, $sformatf("address %0h", address));

        // read-only and unused addresses ignore writes
        csr_read(4'h0, id);
        csr_write_register(4'h0, 32'h12345678);
        expect_register(4'h0, id, "ID after a write");
        csr_write_register(4'h3, 32'h0000FFFF);
        expect_register(4'h3, 32'h0, "TILES after a write");
        for (int address = 4; address < 16; address++) begin
            csr_write_register(4'(address), 32'hFFFFFFFF);
            expect_register(4'(address), 32'h0, $sformatf("address %0h after a write", address));
        end

        // rejected bounds
        csr_write_register(4'h1, good[0]);
        foreach (rejected[i]) begin
            csr_write_register(4'h1, rejected[i]);
            expect_register(4'h1, good[0], $sformatf("BOUND after writing %08h", rejected[i]));
            read_status_and_check();
            if (i == 0) begin
                csr_write_register(4'h2, 32'h0);
                read_status_and_check();
            end
            csr_write_register(4'h2, 32'h4);
            expect_register(4'h2, 32'h0, "STATUS after clearing bit 2");
        end

        // Bound writes land before beats t, t+8, ... of tile t, so the eight tiles cover every beat position.
        step = 0;
        for (int t = 0; t < 8; t++) begin
            int from;
            slot = smooth_source(BOUND_DEFAULT, 30.0, 0.3, t);
            from = 0;
            for (int position = t; position < 256; position += 8) begin
                if (position > from) push_job(slot, from, position - from, from == 0);
                wait_source_idle();
                write_until_acknowledged(good[step % 6]);
                positions_written++;
                step++;
                from = position;
            end
            push_job(slot, from, 256 - from, from == 0);
            wait_source_idle();
        end
        wait (side_done);
        $display("csr: bound writes at %0d beat positions", positions_written);
        wait_all_done(6000);
        for (int gid = 0; gid < tiles_accepted; gid++) begin
            if (tile_allowed_count[gid] != 1) fail("bound_use", $sformatf("tile %0d had no single bound at its first beat", gid));
        end

        // saturation is sticky and cleared by writing one
        for (int n = 0; n < POINTS; n++) build_samples[n] = (n % 97 == 0) ? 32'h7FC00000 : 32'h00000000;
        push_job(store_source(-1, 50), 0, 256, 1);
        wait_all_done(6000);
        #(CROSSING_NS);
        read_status_and_check();
        csr_write_register(4'h2, 32'h0);
        expect_register(4'h2, 32'h1, "STATUS after writing zero");
        csr_write_register(4'h2, 32'h1);
        expect_register(4'h2, 32'h0, "STATUS after clearing bit 0");
        expect_register(4'h3, 32'(tiles_finished), "TILES");
        open_group("bound_use");
        open_group("status");
    endtask

    task automatic core_reset_checked(real length_ns);
        logic [31:0] value;
        fork
            core_reset_pulse(length_ns);
        join_none
        #(period_ns);
        wait (rst_n);
        // a register access in the first csr_clk cycle after the core reset ends
        csr_read(4'h1, value);
        if (value != bound_committed) fail("core_reset", $sformatf("BOUND reads %08h after a core reset, %08h written", value,
                                                                  bound_committed));
    endtask

    task automatic test_core_reset();
        int windows [3][2];
        int slot;
        logic [31:0] bound;
        logic [31:0] value;
        windows = '{'{2, 24}, '{100, 150}, '{230, 254}};
        bound = 32'h3C23D70A;
        set_bound(bound);
        ready_mode = 1;
        ready_percent = 70;

        // a framing error first, so STATUS holds a bit through the resets
        slot = smooth_source(bound, 30.0, 0.3, 0);
        push_job(slot, 0, 256, 1);
        push_job(slot, 10, 3, 0);
        push_job(slot, 0, 256, 1);
        wait_source_idle();
        #(CROSSING_NS);
        read_status_and_check();
        if (!status_expected[1]) fail("core_reset", "beats without in_first were not taken as a framing error");

        // in the middle of a record, early, midway and late in an input tile, with the source carrying on
        source_gap_percent = 60;
        for (int round = 0; round < 3; round++) begin
            longint start;
            start = edges;
            for (int t = 0; t < 4; t++) push_job(smooth_source(bound, 0.0, 3000.0, 4 * round + t + 1), 0, 256, 1);
            while (!(in_tile && in_beat >= windows[round][0] && in_beat <= windows[round][1] && record_open && record_have >= 4)) begin
                @(negedge clk);
                if (edges - start > 8000) begin
                    fail("core_reset", $sformatf("no record in flight with the input at beats %0d to %0d", windows[round][0],
                                                 windows[round][1]));
                    break;
                end
            end
            core_reset_checked(40.0);
            read_status_and_check();
            read_tiles_and_check();
        end
        source_gap_percent = 0;
        wait_all_done(12000);

        // idle, then a tile offered in the first cycle after the reset ends
        core_reset_pulse(40.0);
        push_job(smooth_source(bound, 30.0, 0.3, 7), 0, 256, 1);
        push_job(smooth_source(bound, 30.0, 0.3, 8), 0, 256, 1);

        // a bound write while the core is in reset is acknowledged before the reset ends
        wait_source_idle();
        fork
            core_reset_pulse(400.0);
        join_none
        #(60.0);
        bound = 32'h3A83126F;
        csr_write_register(4'h1, bound);
        if (rst_n || bound_committed != bound) fail("core_reset", "a BOUND write in core reset was not acknowledged at once");
        wait (rst_n);
        push_job(smooth_source(bound, 30.0, 0.3, 9), 0, 256, 1);
        wait_all_done(6000);

        // a core reset in the middle of a bound transfer withdraws it, and the reload carries the written value
        bound = 32'h3EBD70A4;
        side_done = 0;
        fork
            begin
                csr_write_register(4'h1, bound);
                side_done = 1;
            end
        join_none
        @(posedge csr_req);
        repeat (4) @(negedge csr_clk);
        core_reset_pulse(40.0);
        wait (side_done);
        push_job(smooth_source(bound, 30.0, 0.3, 11), 0, 256, 1);
        wait_all_done(6000);

        // a bound write starting with a short core reset
        fork
            core_reset_pulse(40.0);
        join_none
        bound = 32'h40600000;
        csr_write_register(4'h1, bound);
        wait (rst_n);
        push_job(smooth_source(bound, 30.0, 0.3, 10), 0, 256, 1);
        wait_all_done(6000);
        #(CROSSING_NS);
        read_status_and_check();
        read_tiles_and_check();
        expect_register(4'h1, bound, "BOUND after core resets");
        open_group("core_reset");
        open_group("resync");
        open_group("status");
        open_group("bound_use");
    endtask

    // BOUND ACKNOWLEDGE AFTER A CORE RESET
    // Starts a BOUND write beside the caller and returns when csr_ack rises, with the csr_clk edges from the
    // request to the acknowledge and the time of the request.
    task automatic timed_bound_write(logic [31:0] value, output int acknowledge_edges, output real request_time);
        longint start;
        start_bound_write(value);
        @(posedge csr_req);
        request_time = $realtime;
        start = csr_edges;
        @(posedge csr_ack);
        acknowledge_edges = int'(csr_edges - start);
    endtask

    // A write that the port takes while the core runs waits for its own transfer: the port's two edges, the
    // core's 31 clk cycles and the acknowledge synchronizer, so csr_ack cannot rise before the 8th edge.
    // The port sees the core run from at most 50 ns after rst_n rises.
    task automatic check_second_write(string name, logic [31:0] value, real release_time);
        int acknowledge_edges;
        real request_time;
        int gid;
        logic [31:0] used;
        longint start;
        timed_bound_write(value, acknowledge_edges, request_time);
        if (request_time > release_time + 50.0 && acknowledge_edges < 8) begin
            fail("bound_use", $sformatf("%s: BOUND %08h acknowledged at the %0d csr_clk edge after its request, before its transfer can complete",
                                        name, value, acknowledge_edges));
        end
        if (request_time <= release_time + 50.0) bound_ack_at_once++;

        // the first tile accepted after the acknowledge
        gid = tiles_accepted;
        push_job(smooth_source(value, 30.0, 0.3, 60), 0, 256, 1);
        start = edges;
        while (tiles_accepted <= gid || (tile_records[gid] == 0 && tile_state[gid] == WHOLE) || tile_state[gid] == FILLING) begin
            @(negedge clk);
            if (edges - start > 3000) break;
        end
        if (gid >= tiles_accepted || tile_records[gid] == 0) begin
            fail("bound_use", $sformatf("%s: no record of the tile after BOUND %08h", name, value));
            return;
        end
        used = tile_payload[slot_of(gid)][0][63:32];
        if (used != value) fail("bound_use", $sformatf("%s: the first tile after the acknowledge of BOUND %08h uses %08h", name, value, used));
        bound_ack_trials++;
    endtask

    int bound_ack_trials = 0;
    int bound_ack_at_once = 0;
    real core_release_time = 0.0;

    always @(posedge rst_n) core_release_time = $realtime;

    task automatic test_bound_ack();
        logic [31:0] values [6];
        logic [31:0] first;
        logic [31:0] second;
        real release_time;
        int trial;
        values = '{32'h3FFFFFFF, 32'h4190AA54, 32'h3A83126F, 32'h40600000, 32'h3EBD70A4, 32'h447A0000};
        trial = 0;

        // The first write is requested at the 3rd to 7th csr_clk falling edge after rst_n falls, across the end of
        // the reset as the port sees it, and the second 0 to 5 cycles after the first handshake ends, across the
        // reload. The reset starts at a different clk cycle of csr_clk in each trial.
        for (int request_edge = 3; request_edge <= 7; request_edge++) begin
            for (int delay = 0; delay <= 5; delay++) begin
                first = values[(2 * trial) % 6];
                second = values[(2 * trial + 1) % 6];
                wait_source_idle();
                @(negedge csr_clk);
                repeat (trial % 8) @(negedge clk);
                fork
                    core_reset_pulse(40.0);
                join_none
                wait (!rst_n);
                repeat (request_edge - 1) @(negedge csr_clk);
                start_bound_write(first);
                wait (rst_n);
                release_time = core_release_time;
                wait (side_done);
                repeat (delay) @(negedge csr_clk);
                check_second_write($sformatf("write at edge %0d of the reset, second after %0d cycles", request_edge, delay),
                                   second, release_time);
                trial++;
            end
        end

        // The first write is cut by a core reset 2 or 4 cycles after its request, and the second follows 0 to 18
        // clk cycles after in_ready rises.
        for (int cut = 2; cut <= 4; cut += 2) begin
            for (int delay = 0; delay <= 18; delay += 2) begin
                first = values[(2 * trial) % 6];
                second = values[(2 * trial + 1) % 6];
                wait_source_idle();
                repeat (trial % 8) @(negedge clk);
                start_bound_write(first);
                @(posedge csr_req);
                repeat (cut) @(negedge csr_clk);
                core_reset_pulse(40.0);
                release_time = core_release_time;
                wait (side_done);
                if (bound_committed != first) fail("core_reset", $sformatf("BOUND %08h cut by a core reset was not acknowledged", first));
                wait (in_ready);
                repeat (delay) @(negedge clk);
                check_second_write($sformatf("write cut after %0d cycles, second %0d clk cycles after in_ready", cut, delay),
                                   second, release_time);
                trial++;
            end
        end
        $display("bound_ack: %0d trials, %0d second writes taken while the port could see the core in reset", bound_ack_trials,
                 bound_ack_at_once);
        wait_all_done(6000);
        open_group("bound_use");
        open_group("core_reset");
    endtask

    task automatic test_csr_reset();
        logic [31:0] value;
        logic [31:0] values [4];
        longint start;
        int transfer;
        bit completed;
        values = '{32'h3A83126F, 32'h40600000, 32'h3EBD70A4, 32'h37E2A6E0};

        // length of an undisturbed bound transfer in csr_clk cycles
        start = csr_edges;
        csr_write_register(4'h1, values[0]);
        transfer = int'(csr_edges - start);
        $display("csr_reset: a bound write takes %0d csr_clk cycles", transfer);

        // a CSR reset in each csr_clk cycle of a bound transfer
        for (int offset = 0; offset <= transfer + 2; offset++) begin
            side_done = 0;
            fork
                begin
                    logic [31:0] ignored;
                    csr_access(1, 4'h1, values[(offset + 1) % 4], ignored, completed);
                    side_done = 1;
                end
            join_none
            @(posedge csr_req);
            repeat (offset) @(negedge csr_clk);
            csr_reset_pulse(40.0, 1.3);
            wait (side_done);
            // an access in the first csr_clk cycle after the reset ends
            expect_register(4'h1, BOUND_DEFAULT, $sformatf("BOUND after a CSR reset at cycle %0d of a transfer", offset));
            read_status_and_check();
            #(RELOAD_NS);
            push_job(smooth_source(BOUND_DEFAULT, 30.0, 0.3, offset), 0, 256, 1);
            wait_first_beat(tiles_accepted);
            if (tile_allowed_count[tiles_accepted - 1] != 1 || tile_allowed[tiles_accepted - 1][0] != BOUND_DEFAULT) begin
                fail("bound_use", "a tile after the reload may use another bound than the default");
            end
        end

        // a request raised in reset is acknowledged only after it
        fork
            csr_reset_pulse(80.0, 1.0);
        join_none
        #(25.0);
        csr_read(4'h0, value);
        if (value[31:8] != 24'h1CE001) fail("csr_reset", $sformatf("ID read across a CSR reset gives %08h", value));

        // in mid-traffic
        ready_mode = 1;
        for (int t = 0; t < 6; t++) push_job(smooth_source(BOUND_DEFAULT, 0.0, 1000.0, t), 0, 256, 1);
        repeat (900) @(negedge clk);
        csr_reset_pulse(40.0, 2.0);
        expect_register(4'h1, BOUND_DEFAULT, "BOUND after a CSR reset in traffic");
        wait_all_done(8000);
        #(CROSSING_NS);
        read_tiles_and_check();
        open_group("csr_reset");
        open_group("bound_use");
    endtask

    task automatic test_both_resets();
        int rounds;
        logic [31:0] value;
        rounds = 3;
        ready_mode = 1;
        for (int round = 0; round < rounds; round++) begin
            set_bound(32'h3A83126F);
            csr_write_register(4'h2, 32'h7);
            for (int t = 0; t < 4; t++) begin
                push_job(smooth_source(32'h3A83126F, (t % 2 == 0) ? 0.0 : 30.0, (t % 2 == 0) ? 2000.0 : 0.3, t), 0, 256, 1);
            end
            push_job(smooth_source(32'h3A83126F, 30.0, 0.3, 9), 40, 20, 0);
            ready_percent = 30 + codec.random_below(60);
            repeat (200 + codec.random_below(1800)) @(negedge clk);
            side_done = 1;
            if (codec.random_below(2) == 0) begin
                side_done = 0;
                fork
                    begin
                        logic [31:0] ignored;
                        bit completed;
                        csr_access(1, 4'h1, 32'h40600000, ignored, completed);
                        side_done = 1;
                    end
                join_none
                repeat (codec.random_below(12)) @(negedge csr_clk);
            end
            both_reset_pulse(40.0);
            // an access in the first csr_clk cycle after the resets end, unless a write still holds the port
            if (side_done) expect_register(4'h1, BOUND_DEFAULT, "BOUND after both resets");
            wait (side_done);
            expect_register(4'h1, BOUND_DEFAULT, "BOUND after both resets");
            read_status_and_check();
            read_tiles_and_check();
            wait_source_idle();
            #(RELOAD_NS);
            push_job(smooth_source(BOUND_DEFAULT, 30.0, 0.3, 20 + round), 0, 256, 1);
            wait_first_beat(tiles_accepted);
            if (tile_allowed_count[tiles_accepted - 1] != 1 || tile_allowed[tiles_accepted - 1][0] != BOUND_DEFAULT) begin
                fail("bound_use", "a tile after both resets may use another bound than the default");
            end
            wait_all_done(6000);
        end
        wait_all_done(12000);
        open_group("both_resets");
        open_group("bound_use");
        open_group("core_reset");
        open_group("csr_reset");
    endtask

    task automatic test_framing();
        int first;
        int slot;
        logic [31:0] value;
        int cuts [3];
        cuts = '{1, 100, 255};

        // in_first inside a tile restarts it in the same engine
        foreach (cuts[i]) begin
            slot = smooth_source(BOUND_DEFAULT, 30.0, 0.3, 3 * i);
            push_job(slot, 0, cuts[i], 1);
            push_job(smooth_source(BOUND_DEFAULT, 30.0, 0.3, 3 * i + 1), 0, 256, 1);
            push_job(smooth_source(BOUND_DEFAULT, 30.0, 0.3, 3 * i + 2), 0, 256, 1);
        end
        wait_source_idle();
        #(CROSSING_NS);
        read_status_and_check();
        csr_write_register(4'h2, 32'h2);

        // beats without in_first where a tile must start are discarded
        push_job(smooth_source(BOUND_DEFAULT, 30.0, 0.3, 20), 17, 40, 0);
        push_job(smooth_source(BOUND_DEFAULT, 30.0, 0.3, 21), 0, 256, 1);
        wait_source_idle();
        #(CROSSING_NS);
        if (!status_expected[1]) fail("framing", "discarded beats were not seen as a framing error");
        read_status_and_check();
        csr_write_register(4'h2, 32'h2);
        expect_register(4'h2, 32'h0, "STATUS after clearing the framing bit");

        // ten broken tiles in a row must not take ten engines
        first = tiles_accepted;
        for (int t = 0; t < 10; t++) push_job(smooth_source(BOUND_DEFAULT, 30.0, 0.3, 30 + t), 0, 1 + codec.random_below(255), 1);
        push_job(smooth_source(BOUND_DEFAULT, 30.0, 0.3, 41), 0, 256, 1);
        push_job(smooth_source(BOUND_DEFAULT, 30.0, 0.3, 42), 0, 256, 1);
        wait_all_done(6000);
        for (int i = 0; i < 3; i++) begin
            if (tile_state[3 * i] != DROPPED) fail("framing", "a tile cut by in_first was not dropped");
            if (tile_engine[3 * i + 2] != (tile_engine[3 * i + 1] + 1) % engines) begin
                fail("framing", $sformatf("after a restart at beat %0d the next tile went to engine %0d, not %0d", cuts[i],
                                          tile_engine[3 * i + 2], (tile_engine[3 * i + 1] + 1) % engines));
            end
        end
        for (int t = 0; t < 10; t++) if (tile_state[first + t] != DROPPED) fail("framing", "a broken tile was not dropped");
        if (tile_engine[first + 11] != (tile_engine[first + 10] + 1) % engines) fail("framing", "dealing order lost after broken tiles");
        #(CROSSING_NS);
        read_status_and_check();

        // a framing event followed by a core reset, in each clk cycle of a csr_clk period, so that the
        // reset also withdraws the event handshake in the cycle after the register port first sees it
        slot = smooth_source(BOUND_DEFAULT, 30.0, 0.3, 50);
        for (int phase = 0; phase < 8; phase++) begin
            push_job(slot, 0, 1, 1);
            wait_source_idle();
            first = tiles_accepted;
            @(posedge csr_clk);
            repeat (phase) @(negedge clk);
            push_job(slot, 0, 1, 1);
            while (tiles_accepted == first) @(negedge clk);
            core_reset_pulse(40.0);
        end
        push_job(slot, 0, 256, 1);
        wait_all_done(6000);
        #(CROSSING_NS);
        read_status_and_check();
        open_group("framing");
        open_group("status");
    endtask

    task automatic test_backpressure();
        int slot;
        set_bound(32'h3EBD70A4);
        ready_mode = 2;

        // every engine's first tile ends just past a record boundary while the output is blocked
        slot = boundary_source(32'h3EBD70A4);
        for (int t = 0; t < engines; t++) push_job(slot, 0, 256, 1);
        for (int t = engines; t < 18; t++) begin
            push_job(smooth_source(32'h3EBD70A4, (t % 3 == 0) ? 0.0 : 20.0, (t % 3 == 0) ? 1500.0 : 0.5, t), 0, 256, 1);
        end
        repeat (5000) @(negedge clk);
        ready_mode = 1;
        ready_percent = 50;
        repeat (3000) @(negedge clk);
        ready_percent = 90;
        repeat (1500) @(negedge clk);
        ready_percent = 15;
        repeat (1500) @(negedge clk);
        ready_mode = 0;
        wait_all_done(12000);
        open_group("output");
    endtask

    task automatic test_nofree();
        int accepted;
        longint quiet;
        int accepted_before;
        set_bound(32'h3A83126F);
        ready_mode = 2;
        for (int t = 0; t < 2 * engines + 1; t++) push_job(smooth_source(32'h3A83126F, 0.0, 300.0, t), 0, 256, 1);
        quiet = 0;
        accepted_before = 0;
        while (quiet < 1000) begin
            @(negedge clk);
            if (tiles_accepted != accepted_before || in_tile) quiet = 0;
            else quiet++;
            accepted_before = tiles_accepted;
        end
        accepted = tiles_accepted;
        $display("nofree: %0d tiles accepted with the output blocked and %0d engines", accepted, engines);
        if (accepted != 2 * engines) fail("nofree", $sformatf("%0d tiles accepted with the output blocked, %0d expected", accepted,
                                                             2 * engines));
        if (!in_valid || !in_first || in_ready) fail("nofree", "the next first beat is not held off by in_ready");
        ready_mode = 0;
        wait_all_done(20000);
        open_group("nofree");
        open_group("input");
    endtask

    task automatic test_latency();
        int slot;
        longint to_first;
        longint to_last;
        longint reference_first;
        longint reference_last;
        for (int t = 0; t < engines; t++) begin
            codec.seed_random(77);
            slot = smooth_source(BOUND_DEFAULT, 30.0, 0.3, 5);
            push_job(slot, 0, 256, 1);
            wait_source_idle();
            repeat (40) @(negedge clk);
        end
        wait_all_done(6000);
        check_dealt_in_order(0, engines, "latency");
        for (int gid = 0; gid < engines; gid++) begin
            to_first = tile_first_out_edge[gid] - tile_last_beat_edge[gid];
            to_last = tile_done_edge[gid] - tile_last_beat_edge[gid];
            $display("latency: engine %0d, last input beat to first record %0d cycles, to last record %0d cycles",
                     tile_engine[gid], to_first, to_last);
            if (gid == 0) begin
                reference_first = to_first;
                reference_last = to_last;
            end else if (to_first != reference_first || to_last != reference_last) begin
                fail("latency", $sformatf("engine %0d differs from engine %0d", tile_engine[gid], tile_engine[0]));
            end
            if (to_last > 2400) fail("latency", $sformatf("engine %0d takes %0d cycles to its last record", tile_engine[gid], to_last));
        end
        open_group("latency");
    endtask

    // MAIN
    initial begin
        longint unsigned seed;
        real limit_ns;
        logic [31:0] id;
        seed = 1;
        void'($value$plusargs("test=%s", test));
        void'($value$plusargs("seed=%d", seed));
        verbose = $test$plusargs("verbose");
        codec.seed_random(seed);
        if (codec.build_order() != PREDICTED) fail("setup", "the coding order does not hold 2044 points");
        for (int e = 0; e < 8; e++) engine_tile[e] = -1;
        limit_ns = 120000.0;
        fork
            begin
                #(limit_ns);
                fail("watchdog", $sformatf("run %s did not end within %.0f ns", test, limit_ns));
                finish_bench();
            end
        join_none
        open_group("input");
        open_group("output");
        open_group("records");
        open_group("payload");
        open_group("decode");
        open_group("bound");
        open_group("csr");

        // both resets from the start, released apart
        #(50.0);
        checking = 1;
        csr_checking = 1;
        csr_rst_n = 1'b1;
        csr_release_time = $realtime;
        #(23.0);
        rst_n = 1'b1;
        csr_read(4'h0, id);
        if (id[31:8] != 24'h1CE001 || id[7:0] < 8'd6 || id[7:0] > 8'd8) fail("csr", $sformatf("ID reads %08h", id));
        engines = (id[7:0] >= 8'd1 && id[7:0] <= 8'd8) ? int'(id[7:0]) : 8;

        case (test)
            "workload": test_workload();
            "vectors": test_vectors();
            "lowratio": test_lowratio();
            "csr": test_csr();
            "core_reset": test_core_reset();
            "csr_reset": test_csr_reset();
            "bound_ack": test_bound_ack();
            "both_resets": test_both_resets();
            "framing": test_framing();
            "backpressure": test_backpressure();
            "nofree": test_nofree();
            "latency": test_latency();
            default: fail("setup", {"unknown test ", test});
        endcase
        repeat (20) @(negedge clk);
        if (out_valid) fail("output", "out_valid high at the end");
        $display("%s: %0d tiles accepted, %0d complete, %0d records, %0d cycles", test, tiles_accepted, tiles_finished, records_seen, edges);
        finish_bench();
    end

endmodule
