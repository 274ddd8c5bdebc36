// TILE GEOMETRY
localparam int POINTS = 2048;
localparam int PREDICTED = 2044;
localparam int BLOCKS = 64;
localparam int WORD_LIMIT = 2048;
localparam longint INT_MIN = -64'sd2147483648;
localparam longint INT_MAX = 64'sd2147483647;
localparam longint OUTLIER_MAGNITUDE = 64'sd67108864;
localparam longint CODE_LIMIT = 64'sd65535;
localparam int DIRECTED = 6;                // directed tiles that the codec can build

// TILE CODEC
// A class keeps the coder as plain methods, which the simulator compiles once instead of at every call.
class tile_codec;

    int anchor_point [4] = '{0, 8, 128, 136};
    int order_point [PREDICTED];
    int order_neighbor [PREDICTED][4];          // a, b, c, d, or -1 outside the tile

    // RANDOM NUMBERS
    // An own generator keeps every run repeatable whatever seeds the simulator is given.
    longint unsigned random_state = 64'h9E3779B97F4A7C15;

    function automatic void seed_random(longint unsigned seed);
        random_state = seed * 64'h2545F4914F6CDD1D + 64'h9E3779B97F4A7C15;
        if (random_state == 0) begin
            random_state = 1;
        end
    endfunction

    function automatic longint unsigned random64();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 7);
        random_state = random_state ^ (random_state << 17);
        return random_state;
    endfunction

    function automatic int random_below(int limit);
        return int'(random64() % longint'(limit));
    endfunction

    function automatic longint random_between(longint low, longint high);
        return low + longint'(random64() % longint'(high - low + 1));
    endfunction

    // CODING ORDER
    // The loop nest stays rolled, because unrolling it inflates the simulator's build many times over.
    function automatic int build_order();
        int count;
        int step;
        int stride;
        int moved;
        int size [3];
        int position [3];
        int offset [4];
        bit target;
        size = '{16, 16, 8};
        count = 0;
        /* verilator unroll_disable */
        for (int level = 0; level < 3; level++) begin
            step = 4 >> level;
            /* verilator unroll_disable */
            for (int d = 0; d < 3; d++) begin
                stride = (d == 0) ? 1 : (d == 1) ? 16 : 256;
                offset = '{-3 * step, -step, step, 3 * step};
                /* verilator unroll_disable */
                for (int z = 0; z < 8; z++) begin
                    /* verilator unroll_disable */
                    for (int y = 0; y < 16; y++) begin
                        /* verilator unroll_disable */
                        for (int x = 0; x < 16; x++) begin
                            position = '{x, y, z};
                            target = (position[d] % (2 * step)) == step;
                            for (int e = 0; e < 3; e++) begin
                                if (e < d && position[e] % step != 0) target = 0;
                                if (e > d && position[e] % (2 * step) != 0) target = 0;
                            end
                            if (target) begin
                                order_point[count] = x + 16 * y + 256 * z;
                                for (int j = 0; j < 4; j++) begin
                                    moved = position[d] + offset[j];
                                    order_neighbor[count][j] = (moved >= 0 && moved < size[d]) ?
                                        order_point[count] + offset[j] * stride : -1;
                                end
                                count++;
                            end
                        end
                    end
                end
            end
        end
        return count;
    endfunction

    // PARAMETERS
    bit param_valid;
    int param_step;
    longint param_half;
    longint param_width;
    longint param_reciprocal;

    function automatic bit derive_parameters(logic [31:0] bound);
        longint mantissa;
        param_valid = !bound[31] && bound[30:23] != 8'd0 && bound[30:23] != 8'hFF;
        param_step = int'(bound[30:23]) - 127 - 8;
        mantissa = longint'({1'b1, bound[22:0]});
        param_half = (mantissa - 64'sd16384) >>> 15;
        param_width = 2 * param_half + 1;
        param_reciprocal = (64'sd1 <<< 36) / param_width + 1;
        return param_valid;
    endfunction

    // GRID
    function automatic int top_bit(longint magnitude);
        int position;
        position = -1;
        for (int i = 0; i < 63; i++) begin
            if (magnitude[i]) position = i;
        end
        return position;
    endfunction

    // Rounds toward zero to the 24 significant bits that an FP32 sample can carry.
    function automatic longint on_grid(longint value);
        longint magnitude;
        int msb;
        magnitude = value < 0 ? -value : value;
        msb = top_bit(magnitude);
        if (msb > 23) begin
            magnitude = (magnitude >>> (msb - 23)) <<< (msb - 23);
        end
        return value < 0 ? -magnitude : magnitude;
    endfunction

    // PREDICTION AND QUANTIZATION
    longint work_recon [POINTS];

    function automatic longint clamp32(longint value);
        if (value < INT_MIN) return INT_MIN;
        if (value > INT_MAX) return INT_MAX;
        return value;
    endfunction

    function automatic longint prediction(int index);
        int na;
        int nb;
        int nc;
        int nd;
        longint b;
        longint c;
        longint total;
        na = order_neighbor[index][0];
        nb = order_neighbor[index][1];
        nc = order_neighbor[index][2];
        nd = order_neighbor[index][3];
        b = work_recon[nb];
        if (nc < 0) begin
            total = b;
        end else begin
            c = work_recon[nc];
            if (na >= 0 && nd >= 0) begin
                total = (-work_recon[na] + 9 * b + 9 * c - work_recon[nd] + 8) >>> 4;
            end else if (na >= 0) begin
                total = (-work_recon[na] + 6 * b + 3 * c + 4) >>> 3;
            end else if (nd >= 0) begin
                total = (3 * b + 6 * c - work_recon[nd] + 4) >>> 3;
            end else begin
                total = (b + c + 1) >>> 1;
            end
        end
        return clamp32(total);
    endfunction

    bit quant_outlier;
    longint quant_code;
    longint quant_recon;

    function automatic void quantize(longint x, longint p);
        longint residual;
        longint magnitude;
        longint q0;
        longint q1;
        longint remainder;
        residual = x - p;
        magnitude = residual < 0 ? -residual : residual;
        quant_outlier = 0;
        quant_code = 0;
        quant_recon = x;
        if (magnitude >= OUTLIER_MAGNITUDE) begin
            quant_outlier = 1;
            stat_reason[0]++;
            return;
        end
        q0 = (magnitude * param_reciprocal) >>> 36;
        remainder = magnitude - q0 * param_width;
        if (remainder > param_half) begin
            q1 = q0 + 1;
            remainder = remainder - param_width;
        end else begin
            q1 = q0;
        end
        quant_recon = residual < 0 ? x + remainder : x - remainder;
        if (q1 > CODE_LIMIT || quant_recon < INT_MIN || quant_recon > INT_MAX) begin
            quant_outlier = 1;
            stat_reason[q1 > CODE_LIMIT ? 1 : 2]++;
            quant_recon = x;
            return;
        end
        quant_code = (residual < 0 && q1 > 0) ? 2 * q1 - 1 : 2 * q1;
    endfunction

    function automatic int block_k(longint total, int entries);
        int k;
        k = 0;
        while (k < 15 && (longint'(entries) <<< (k + 1)) <= total) k++;
        return k;
    endfunction

    // ENCODER
    longint tile_x [POINTS];                    // converted points of the tile under test
    longint enc_recon [POINTS];
    logic [63:0] enc_payload [WORD_LIMIT];
    int enc_words;
    int enc_bits;
    bit entry_outlier [PREDICTED];
    longint entry_code [PREDICTED];
    int entry_end [PREDICTED];                  // stream bits up to and including the entry
    int stat_rice;
    int stat_escapes;
    int stat_outliers;
    int stat_k0_code16;
    int stat_k15_capped;
    int stat_at_half;
    int stat_code_limit;                        // codes of q = +-65535
    int stat_reason [3];                        // outliers by magnitude, code, range

    function automatic void put_bits(longint value, int width);
        for (int i = width - 1; i >= 0; i--) begin
            if (value[i]) begin
                enc_payload[1 + enc_bits / 64][63 - enc_bits % 64] = 1'b1;
            end
            enc_bits++;
        end
    endfunction

    function automatic void encode_tile(logic [31:0] bound);
        int start;
        int entries;
        int k;
        int point;
        longint total;
        longint p;
        void'(derive_parameters(bound));
        for (int i = 0; i < WORD_LIMIT; i++) enc_payload[i] = 64'd0;
        enc_bits = 0;
        stat_rice = 0;
        stat_escapes = 0;
        stat_outliers = 0;
        stat_k0_code16 = 0;
        stat_k15_capped = 0;
        stat_at_half = 0;
        stat_code_limit = 0;
        stat_reason = '{0, 0, 0};
        for (int i = 0; i < 4; i++) begin
            work_recon[anchor_point[i]] = tile_x[anchor_point[i]];
        end
        for (int e = 0; e < PREDICTED; e++) begin
            point = order_point[e];
            p = prediction(e);
            quantize(tile_x[point], p);
            work_recon[point] = quant_recon;
            entry_outlier[e] = quant_outlier;
            entry_code[e] = quant_code;
            if (quant_code >= 2 * CODE_LIMIT - 1) stat_code_limit++;
            if (!quant_outlier && (quant_recon - tile_x[point] == param_half || tile_x[point] - quant_recon == param_half)) begin
                stat_at_half++;
            end
        end
        for (int i = 0; i < 4; i++) begin
            put_bits(tile_x[anchor_point[i]] & 64'hFFFFFFFF, 32);
        end
        for (int block = 0; block < BLOCKS; block++) begin
            start = block * 32;
            entries = (PREDICTED - start < 32) ? PREDICTED - start : 32;
            total = 0;
            for (int e = start; e < start + entries; e++) begin
                if (!entry_outlier[e]) total += entry_code[e];
            end
            k = block_k(total, entries);
            if (k == 15 && (longint'(entries) <<< 16) <= total) stat_k15_capped++;
            put_bits(k, 4);
            for (int e = start; e < start + entries; e++) begin
                if (entry_outlier[e]) begin
                    put_bits(64'hFFFF, 16);
                    put_bits(1, 1);
                    put_bits(tile_x[order_point[e]] & 64'hFFFFFFFF, 32);
                    stat_outliers++;
                end else if ((entry_code[e] >>> k) < 16) begin
                    for (int j = 0; j < (entry_code[e] >>> k); j++) put_bits(1, 1);
                    put_bits(0, 1);
                    put_bits(entry_code[e], k);
                    stat_rice++;
                end else begin
                    put_bits(64'hFFFF, 16);
                    put_bits(0, 1);
                    put_bits(entry_code[e], 32);
                    stat_escapes++;
                    if (k == 0 && entry_code[e] == 16) stat_k0_code16++;
                end
                entry_end[e] = enc_bits;
            end
        end
        enc_payload[0] = {bound, 8'(param_step), 14'd0, 10'(param_width)};
        enc_words = 1 + (enc_bits + 63) / 64;
        for (int n = 0; n < POINTS; n++) enc_recon[n] = work_recon[n];
    endfunction

    // DECODER
    logic [63:0] dec_payload [WORD_LIMIT];
    int dec_words;
    longint dec_recon [POINTS];
    logic [31:0] dec_bound;
    int dec_step;
    longint dec_half;
    string dec_error;
    int dec_position;

    function automatic longint get_bits(int width);
        longint value;
        value = 0;
        if (dec_position + width > (dec_words - 1) * 64) begin
            if (dec_error == "") dec_error = $sformatf("stream ends at bit %0d inside an entry", dec_position);
            return 0;
        end
        for (int i = 0; i < width; i++) begin
            value = (value <<< 1) | longint'(dec_payload[1 + dec_position / 64][63 - dec_position % 64]);
            dec_position++;
        end
        return value;
    endfunction

    // Decodes dec_payload[0 .. dec_words-1] and leaves dec_error empty on success.
    function automatic void decode_tile();
        logic [63:0] word;
        int start;
        int entries;
        int ones;
        int k;
        int point;
        longint total;
        longint code;
        longint q;
        longint p;
        longint value;
        dec_error = "";
        dec_position = 0;
        if (dec_words < 2 || dec_words > WORD_LIMIT) begin
            dec_error = $sformatf("payload of %0d words", dec_words);
            return;
        end
        word = dec_payload[0];
        dec_bound = word[63:32];
        if (!derive_parameters(dec_bound)) begin
            dec_error = $sformatf("parameter word bound %08h is not a positive normal number", dec_bound);
            return;
        end
        if (word[31:24] != 8'(param_step) || word[9:0] != 10'(param_width) || word[23:10] != 14'd0) begin
            dec_error = $sformatf("parameter word %016h does not follow from its bound (s %0d, W %0d)",
                                  word, param_step, param_width);
            return;
        end
        dec_step = param_step;
        dec_half = param_half;
        for (int i = 0; i < 4; i++) begin
            work_recon[anchor_point[i]] = longint'($signed(32'(get_bits(32))));
        end
        for (int block = 0; block < BLOCKS && dec_error == ""; block++) begin
            start = block * 32;
            entries = (PREDICTED - start < 32) ? PREDICTED - start : 32;
            k = int'(get_bits(4));
            total = 0;
            for (int e = start; e < start + entries && dec_error == ""; e++) begin
                point = order_point[e];
                p = prediction(e);
                ones = 0;
                while (ones < 16 && dec_error == "" && get_bits(1) == 1) ones++;
                if (ones < 16) begin
                    code = (longint'(ones) <<< k) | get_bits(k);
                end else if (get_bits(1) == 1) begin
                    work_recon[point] = longint'($signed(32'(get_bits(32))));
                    continue;
                end else begin
                    code = get_bits(32);
                    if ((code >>> k) < 16 && dec_error == "") begin
                        dec_error = $sformatf("entry %0d: escaped code %0d fits the Rice form at k %0d", e, code, k);
                    end
                end
                q = code[0] ? -((code + 1) >>> 1) : code >>> 1;
                value = p + q * param_width;
                if ((q > CODE_LIMIT || q < -CODE_LIMIT || value < INT_MIN || value > INT_MAX) && dec_error == "") begin
                    dec_error = $sformatf("entry %0d: code %0d decodes out of range", e, code);
                end
                work_recon[point] = value;
                total += code;
            end
            if (dec_error == "" && block_k(total, entries) != k) begin
                dec_error = $sformatf("block %0d: k %0d does not follow from its codes (sum %0d)", block, k, total);
            end
        end
        if (dec_error != "") return;
        if (dec_words != 1 + (dec_position + 63) / 64) begin
            dec_error = $sformatf("payload has %0d words for %0d stream bits", dec_words, dec_position);
            return;
        end
        for (int i = dec_position; i < (dec_words - 1) * 64; i++) begin
            if (dec_payload[1 + i / 64][63 - i % 64]) begin
                dec_error = "padding bits are not zero";
                return;
            end
        end
        for (int n = 0; n < POINTS; n++) dec_recon[n] = work_recon[n];
    endfunction

    // DIRECTED TILES
    // A plan fixes each entry's quantized step q and an offset inside the bin, so the tile
    // exercises exactly the coder cases that the plan names.
    longint plan_q [PREDICTED];
    longint plan_offset [PREDICTED];
    bit plan_fixed [PREDICTED];
    longint plan_value [PREDICTED];

    function automatic void clear_plan();
        for (int e = 0; e < PREDICTED; e++) begin
            plan_q[e] = 0;
            plan_offset[e] = 0;
            plan_fixed[e] = 0;
            plan_value[e] = 0;
        end
    endfunction

    function automatic void synthesize(logic [31:0] bound, bit grid);
        int point;
        longint p;
        longint x;
        void'(derive_parameters(bound));
        for (int i = 0; i < 4; i++) begin
            if (grid) tile_x[anchor_point[i]] = on_grid(tile_x[anchor_point[i]]);
            work_recon[anchor_point[i]] = tile_x[anchor_point[i]];
        end
        for (int e = 0; e < PREDICTED; e++) begin
            point = order_point[e];
            p = prediction(e);
            x = plan_fixed[e] ? plan_value[e] : clamp32(p + plan_q[e] * param_width + plan_offset[e]);
            if (grid) x = on_grid(x);
            tile_x[point] = x;
            quantize(x, p);
            work_recon[point] = quant_recon;
        end
    endfunction

    // Directed cases on integer points: 0 tie and bin edges, 1 short codes and escapes, 2 every entry an
    // outlier, 3 outlier kinds and range edges, 4 large codes with k capped at 15, 5 random full-range points.
    function automatic string directed_name(int which);
        case (which)
            0: return "bin_edges";
            1: return "short_escapes";
            2: return "all_outliers";
            3: return "outlier_kinds";
            4: return "k_capped";
            default: return "full_range";
        endcase
    endfunction

    function automatic logic [31:0] directed_bound(int which);
        case (which)
            0: return 32'h3F800000;
            1: return 32'h3A83126F;
            2: return 32'h3F800000;
            3: return 32'h3F800000;
            4: return 32'h40FFFFFF;
            default: return 32'h3EBD70A4;
        endcase
    endfunction

    // Builds tile_x for a directed case; grid keeps every point exact in FP32 at the case's step.
    function automatic void directed_tile(int which, bit grid);
        longint edges [12];
        longint value;
        logic [31:0] bound;
        bound = directed_bound(which);
        void'(derive_parameters(bound));
        clear_plan();
        for (int n = 0; n < POINTS; n++) tile_x[n] = 0;
        case (which)
            0: begin
                edges = '{param_half, -param_half, param_half + 1, -param_half - 1, param_width + param_half,
                          -param_width - param_half, param_width + param_half + 1, -param_width - param_half - 1,
                          7 * param_width - param_half, -7 * param_width + param_half, 1, -1};
                for (int e = PREDICTED - 1024; e < PREDICTED; e++) begin
                    if (random_below(3) == 0) begin
                        plan_fixed[e] = 1;
                        plan_value[e] = edges[random_below(12)];
                    end
                end
            end
            1: begin
                // block 0: code 16 at k 0, escaped
                // block 1: code 15 at k 0, sixteen bits without an escape
                // block 2: q 20 among 31 zeros, escaped
                // block 3: code 32 alone gives k 1 and an escape
                // block 4: codes 30 and 2 give k 1 and no escape
                // block 5: two codes 16 give k 1 and no escape
                plan_q[0] = 8;
                plan_q[32 + 5] = -8;
                plan_q[64 + 17] = 20;
                plan_q[96 + 31] = 16;
                plan_q[128 + 3] = 15;
                plan_q[128 + 9] = 1;
                plan_q[160 + 1] = 8;
                plan_q[160 + 2] = 8;
                for (int e = 192; e < PREDICTED; e++) begin
                    plan_q[e] = (random_below(4) == 0) ? random_between(-24, 24) : 0;
                    plan_offset[e] = random_between(-param_half, param_half);
                end
            end
            2: begin
                for (int i = 0; i < 4; i++) tile_x[anchor_point[i]] = random_between(-(64'sd1 <<< 30), 64'sd1 <<< 30);
                tile_x[anchor_point[1]] = 64'sd2147483520;
                tile_x[anchor_point[2]] = -64'sd2147483648;
            end
            3: begin
                // constant field near the top of the range, so a step up leaves it
                for (int i = 0; i < 4; i++) tile_x[anchor_point[i]] = 64'sd2147483264;
                for (int e = PREDICTED - 1024; e < PREDICTED; e++) begin
                    case (random_below(8))
                        0: begin plan_fixed[e] = 1; plan_value[e] = INT_MAX; end
                        1: begin plan_fixed[e] = 1; plan_value[e] = 64'sd2147483392; end
                        2: plan_offset[e] = -OUTLIER_MAGNITUDE;
                        3: plan_offset[e] = -OUTLIER_MAGNITUDE + 1;
                        4: plan_offset[e] = -(CODE_LIMIT * param_width + param_half);
                        5: plan_offset[e] = -(CODE_LIMIT * param_width + param_half + 1);
                        6: plan_offset[e] = -(64'sd1 <<< 31) - (64'sd1 <<< 30);
                        default: plan_offset[e] = random_between(-param_half, param_half);
                    endcase
                end
            end
            4: begin
                for (int e = 0; e < PREDICTED; e++) begin
                    plan_q[e] = (random_below(2) == 0) ? CODE_LIMIT : -CODE_LIMIT;
                    plan_offset[e] = random_between(-param_half / 2, param_half / 2);
                end
            end
            default: begin
                for (int n = 0; n < POINTS; n++) tile_x[n] = random_between(INT_MIN, INT_MAX);
                for (int e = 0; e < PREDICTED; e++) begin
                    plan_fixed[e] = 1;
                    plan_value[e] = (random_below(8) == 0) ? ((random_below(2) == 0) ? INT_MIN : INT_MAX) :
                                    random_between(INT_MIN, INT_MAX);
                end
            end
        endcase
        // keep planned steps inside the range, so a plan never asks for a point that cannot exist
        if (which == 2 || which == 4) begin
            void'(derive_parameters(bound));
            for (int i = 0; i < 4; i++) begin
                if (grid) tile_x[anchor_point[i]] = on_grid(tile_x[anchor_point[i]]);
                work_recon[anchor_point[i]] = tile_x[anchor_point[i]];
            end
            for (int e = 0; e < PREDICTED; e++) begin
                longint p;
                p = prediction(e);
                if (which == 2) begin
                    value = (p > 0) ? p - (64'sd1 <<< 27) : p + (64'sd1 <<< 27);
                end else begin
                    value = p + ((p > 0) ? -CODE_LIMIT : CODE_LIMIT) * param_width + plan_offset[e];
                end
                if (grid) value = on_grid(value);
                tile_x[order_point[e]] = value;
                quantize(value, p);
                work_recon[order_point[e]] = quant_recon;
            end
        end else begin
            synthesize(bound, grid);
        end
    endfunction

    // Says so when a directed tile does not reach the coder case that it was built for.
    function automatic string directed_miss(int which);
        bit reached;
        case (which)
            0: reached = stat_at_half > 50;
            1: reached = stat_k0_code16 >= 3 && stat_escapes >= 4;
            2: reached = stat_outliers == PREDICTED;
            3: reached = stat_reason[0] > 20 && stat_reason[1] > 20 && stat_reason[2] > 20 && stat_code_limit > 20;
            4: reached = stat_k15_capped > 30 && stat_code_limit > 1000;
            default: reached = stat_outliers > 1000;
        endcase
        if (reached) return "";
        return $sformatf("directed tile %s misses its case (rice %0d escapes %0d outliers %0d k0/16 %0d capped %0d at E %0d)",
                                  directed_name(which), stat_rice, stat_escapes, stat_outliers, stat_k0_code16,
                                  stat_k15_capped, stat_at_half);
    endfunction

    // Smooth field of a few plane waves, amplitude in steps of the bound.
    function automatic void smooth_tile(real amplitude, real noise, int seed);
        real phase [4];
        real frequency [4][3];
        real value;
        for (int w = 0; w < 4; w++) begin
            phase[w] = 6.283 * real'(random_below(1000)) / 1000.0 + real'(seed);
            for (int d = 0; d < 3; d++) frequency[w][d] = 0.05 + 0.25 * real'(random_below(1000)) / 1000.0;
        end
        for (int n = 0; n < POINTS; n++) begin
            value = 0.0;
            for (int w = 0; w < 4; w++) begin
                value += amplitude / real'(w + 1) * $sin(frequency[w][0] * real'(n % 16) + frequency[w][1] * real'((n / 16) % 16)
                                                   + frequency[w][2] * real'(n / 256) + phase[w]);
            end
            value += noise * (real'(random_below(2001)) - 1000.0) / 1000.0;
            tile_x[n] = longint'($rtoi(value));
        end
    endfunction
endclass
