package raintree_tb_pkg;
    timeunit 1ns;
    timeprecision 1ps;

    localparam int SYMBOL = 544;
    localparam int PREFIX = 32;
    localparam int TONES = 255;
    localparam int START_BITS = 2;

    // inverse transform halvings of the specified line signal (stages 6 to 0)
    localparam int INVERSE_HALVINGS = 7;

    // time sample per unit point amplitude of one tone: 2^(8-H) * 2 / 512
    localparam real TX_SCALE = (2.0 ** (8 - INVERSE_HALVINGS)) * 2.0 / 512.0;

    localparam int GAIN [0:10] = '{0, 4096, 2896, 1672, 1295, 803, 632, 398, 314, 198, 157};

    // A side that faces uphole sends training sequence U and one that faces downhole sends D, so that
    // neither end receives a delayed copy of its own training. Both are the PRBS9 from these seeds.
    localparam bit [8:0] SEQUENCE_U_SEED = 9'h1FF;
    localparam bit [8:0] SEQUENCE_D_SEED = 9'h177;
    localparam bit FACES_UPHOLE = 1;
    localparam bit FACES_DOWNHOLE = 0;

    localparam int FRAME_DATA = 0;
    localparam int FRAME_MAP  = 1;
    localparam int FRAME_SYNC = 2;
    localparam int FRAME_IDLE = 3;

    localparam int LINK_STOPPED = 0;
    localparam int LINK_ACQUIRE = 1;
    localparam int LINK_TRAIN   = 2;
    localparam int LINK_READY   = 3;
    localparam int LINK_DATA    = 4;

    localparam int WINDOW_BYTES = 4096;
    localparam int GO_BACK_SYMBOLS = 8;
    localparam int MAP_REPEAT_SYMBOLS = 16;
    localparam int PROPOSAL_SYMBOLS = 16;
    localparam int READY_LIMIT = 128;
    localparam int TRAIN_LIMIT = 128;

    // verdicts of a received symbol from C and M
    localparam int VERDICT_NONE  = 0;
    localparam int VERDICT_A     = 1;
    localparam int VERDICT_B     = 2;
    localparam int VERDICT_FRAME = 3;
    localparam real VERDICT_POWER = 524288.0;

    // An acquisition window counts only when half of its samples carry signal, as in the plan. The
    // neighbour takes the chip's DAC words at unit gain, where the plan's stored level of 256 at RX_SHIFT 3
    // is a word of 32.
    localparam int SIGNAL_LEVEL = 32;
    localparam int SIGNAL_SAMPLES = 272;

    // error accounting shared by every checker
    int error_count = 0;
    int error_printed = 0;

    function automatic void bench_error(string message);
        error_count++;
        if (error_printed < 40) begin
            $display("BENCH ERROR at %.3f us: %s", $realtime / 1000.0, message);
            error_printed++;
        end
    endfunction

    function automatic string state_name(int state);
        case (state)
            LINK_STOPPED: return "stopped";
            LINK_ACQUIRE: return "acquire";
            LINK_TRAIN:   return "train";
            LINK_READY:   return "ready";
            LINK_DATA:    return "data";
            default:      return "unknown";
        endcase
    endfunction

    // byte numbers of a hop are compared modulo 2^16
    function automatic int hop_distance(int from, int to);
        return (to - from) & 16'hFFFF;
    endfunction

    function automatic int gray_encode(int value);
        return value ^ (value >> 1);
    endfunction

    function automatic int gray_decode(int label);
        int value = 0;
        while (label != 0) begin
            value ^= label;
            label >>= 1;
        end
        return value;
    endfunction

    function automatic int bit_reverse9(int value);
        int result = 0;
        for (int i = 0; i < 9; i++)
            result |= ((value >> i) & 1) << (8 - i);
        return result;
    endfunction

    // CRC-32, polynomial 0x04C11DB7, most significant bit first, no reflection
    function automatic bit [31:0] crc_update(bit [31:0] state, bit data);
        bit feedback = state[31] ^ data;
        state = state << 1;
        if (feedback)
            state ^= 32'h04C11DB7;
        return state;
    endfunction

    // stream of 8-byte records: a scrambled record number (24 bits) and a check word (40 bits), so that
    // the bytes look random on the line and a record is found again after a gap
    class byte_stream;
        int seed;
        bit [23:0] first = 24'h9E3779;
        bit [23:0] second = 24'hC2B2AF;
        bit [23:0] first_inverse;
        bit [23:0] second_inverse;

        function new(int seed);
            this.seed = seed;
            first_inverse = modular_inverse(first);
            second_inverse = modular_inverse(second);
        endfunction

        function bit [23:0] modular_inverse(bit [23:0] value);
            bit [23:0] result = value;
            for (int i = 0; i < 6; i++)
                result = result * (24'd2 - value * result);
            return result;
        endfunction

        function bit [39:0] check_word(longint record);
            bit [63:0] value = (64'(record) + 64'(seed) * 64'h9E3779B97F4A7C15) * 64'hBF58476D1CE4E5B9;
            value ^= value >> 29;
            value *= 64'h94D049BB133111EB;
            value ^= value >> 31;
            return value[63:24];
        endfunction

        // an invertible mix of the 24-bit record number
        function bit [23:0] scramble(longint record);
            bit [23:0] value = 24'(record) ^ 24'(seed);
            value = value * first;
            value ^= value >> 12;
            value = value * second;
            value ^= value >> 12;
            value = value * first;
            return value;
        endfunction

        function longint unscramble(bit [23:0] value);
            value = value * first_inverse;
            value ^= value >> 12;
            value = value * second_inverse;
            value ^= value >> 12;
            value = value * first_inverse;
            return value ^ 24'(seed);
        endfunction

        function byte value(longint position);
            longint record = position >> 3;
            bit [63:0] word = {scramble(record), check_word(record)};
            return word[63 - 8 * (position & 7) -: 8];
        endfunction
    endclass

    // in-order, exactly-once check of a delivered stream; a gap is taken only where one is allowed
    class stream_sink;
        string name;
        byte_stream stream;
        longint expected = 0;
        longint delivered = 0;
        int gaps = 0;
        int gaps_allowed = 0;
        bit resync = 0;
        byte pending [$];

        function new(string name, int seed);
            this.name = name;
            stream = new(seed);
        endfunction

        function void allow_gap();
            gaps_allowed++;
        endfunction

        function void put(byte value);
            delivered++;
            if (!resync) begin
                if (value == stream.value(expected)) begin
                    expected++;
                    return;
                end
                if (gaps_allowed == 0) begin
                    bench_error($sformatf("%s: byte %0d is %02x, expected %02x (order or content)",
                                          name, expected, value, stream.value(expected)));
                    gaps_allowed = -1000000;
                    return;
                end
                resync = 1;
                pending.delete();
            end
            pending.push_back(value);
            find_record();
        endfunction

        // a gap must end at a whole record, and the bytes before that record must be its predecessors
        function void find_record();
            int size = pending.size();
            longint record;
            if (size < 8)
                return;
            record = stream.unscramble({pending[size - 8], pending[size - 7], pending[size - 6]});
            if ({pending[size - 5], pending[size - 4], pending[size - 3], pending[size - 2], pending[size - 1]} !=
                stream.check_word(record))
                return;
            // a retrain or reset may replay bytes whose acknowledgement was in flight
            if (record * 8 + 8 <= expected - 65536) begin
                bench_error($sformatf("%s: record %0d delivered again long after byte %0d", name, record, expected));
                resync = 0;
                expected = record * 8 + 8;
                return;
            end
            for (int i = 0; i < size - 8; i++) begin
                longint position = record * 8 - (size - 8) + i;
                if (position < 0 || pending[i] != stream.value(position)) begin
                    bench_error($sformatf("%s: %0d bytes before record %0d are not the stream", name,
                                          size - 8, record));
                    break;
                end
            end
            $display("%.3f us: %s resumes at byte %0d, %0d bytes from where it stopped", $realtime / 1000.0, name,
                     record * 8 + 8 - size, record * 8 + 8 - size - expected);
            expected = record * 8 + 8;
            gaps++;
            gaps_allowed--;
            resync = 0;
        endfunction
    endclass

    // one-bit-per-entry frame buffer
    typedef bit frame_bits_t [0:2559];

    // each sample is Re(sum of tone[k] * exp(j 2 pi k t / 512)) at its tone time t. segment counts
    // the changes of the tones, and tone_time is the tone time of the sample just returned
    virtual class sample_source;
        real tone_re [0:255];
        real tone_im [0:255];
        real tone_time = 0.0;
        longint segment = 0;
        pure virtual function real next_sample();
    endclass

    // a stationary sum of tones, known at every time
    class tone_source extends sample_source;
        real amplitude [0:255];
        real phase [0:255];
        longint count = 0;

        function new();
            for (int k = 0; k < 256; k++) begin
                amplitude[k] = (k >= 1 && k <= 230) ? 8.0 : 0.0;
                phase[k] = 2.0 * 3.14159265358979323846 * ((k * 7919) % 1000) / 1000.0;
            end
            set_tones();
        endfunction

        function void set_tones();
            for (int k = 0; k < 256; k++) begin
                tone_re[k] = amplitude[k] * $cos(phase[k]);
                tone_im[k] = amplitude[k] * $sin(phase[k]);
            end
            segment++;
        endfunction

        function real value(real time_position);
            real sum = 0.0;
            for (int k = 1; k < 256; k++)
                if (amplitude[k] != 0.0)
                    sum += amplitude[k] * $cos(2.0 * 3.14159265358979323846 * k * time_position / 512.0 + phase[k]);
            return sum;
        endfunction

        virtual function real next_sample();
            tone_time = real'(count);
            return value(real'(count++));
        endfunction
    endclass

    class neighbour_modem extends sample_source;
        string name;

        // configuration
        int train_len = 3;
        int retrain_limit = 8;
        // READY ends only on B received or at its 128-symbol limit, and a missed symbol does not end it
        bit ready_waits = 0;
        bit far_clips = 1;
        bit exact_input = 1;
        bit check_far = 1;
        int window_early = 0;
        int rx_take_limit = -1;
        bit source_hold = 0;
        longint source_limit = -1;
        // the receiver takes no boundary before this sample, as a far end that powers up later
        longint listen_from = 0;
        // a silent neighbour sends zeros and takes no far boundary; both changes come at its symbol boundary
        bit silent = 0;
        bit silencing = 0;
        bit waking = 0;

        // loss injection
        int corrupt_map_fragment = -1;
        int corrupt_map_rounds = 0;
        int drop_map_fragment = -1;
        int drop_map_rounds = 0;
        int corrupt_data_frames = 0;
        int drop_good_frames = 0;
        // the first symbol on each newly applied transmit map sends this tone's in-phase level negated
        int wrong_tone = -1;
        int wrong_tone_rounds = 0;

        // tables
        real cos_table [0:511];
        real sin_table [0:511];
        bit faces_uphole;
        int own_i [0:255];
        int own_q [0:255];
        int far_i [0:255];
        int far_q [0:255];

        // transform work area
        real work_re [0:511];
        real work_im [0:511];

        // link state
        int state = LINK_ACQUIRE;
        int train_count = 0;
        int train_waiting = 0;
        int train_restarts = 0;
        int b_sent = 0;
        int b_received = 0;
        longint b_first_sample = -1;
        int data_symbols = 0;
        int consecutive_bad = 0;
        int link_starts = 0;
        int retrains = 0;

        // training pattern of ACQUIRE and TRAIN, by the count of symbols sent since the neighbour's reset
        longint pattern_count = 0;

        // The receiver takes A and B as the plan's receiver does, relative to the first symbol of its run of
        // TRAIN (run_sign) and turned by the receive inversion. The row holds the latest equal verdicts.
        int run_sign = 1;
        bit rx_invert = 0;
        int row_run = 0;
        bit row_b = 0;
        bit latest_a = 0;

        // an A or B verdict taken in READY, and a good frame since the entry to DATA
        bit ready_a = 0;
        bit frame_passed = 0;
        int ready_frame_returns = 0;
        int data_b_skipped = 0;

        // frames that failed their CRC since the last entry to DATA, the first one's header as descrambled
        int failed_frames = 0;
        longint failed_frames_total = 0;
        int failed_kind = -1;
        int failed_synced = -1;
        int failed_seq = -1;
        int failed_length = -1;

        // failed frames counted from the first entry to DATA after a run arms the count
        bit failed_armed = 0;
        bit failed_counting = 0;
        longint failed_after_start = 0;

        // the first far frame after each entry to DATA, and where this end's own first frame starts
        bit first_frame_seen = 0;
        int first_frames_failed = 0;
        int first_frames_passed = 0;
        longint first_frame_sample = -1;
        realtime data_entry_time = -1.0;

        // equalizer, one tap per tone
        real eq_re [0:255];
        real eq_im [0:255];
        real acc_re [0:255];
        real acc_im [0:255];
        real error_power [0:255];
        int error_samples = 0;

        // loadings
        int tx_map [0:255];
        int tx_pending [0:255];
        int tx_next [0:255];
        bit tx_apply = 0;
        int tx_collect_id = -1;
        bit [7:0] tx_collect_mask = 0;
        int tx_applied_id = -1;
        int tx_map_changes = 0;

        int rx_map [0:255];
        int rx_pending [0:255];
        bit rx_change = 0;
        int rx_change_id = 0;
        int rx_round_start = 0;
        int rx_fragment_next = 8;
        int rx_rounds = 0;
        int rx_map_changes = 0;
        int symbols_since_change = 0;
        bit map_request = 0;
        int map_wanted [0:255];

        // hop ARQ, sender
        int send_base = 0;
        int send_next = 0;
        int send_high = 0;
        longint base_position = 0;
        int idle_progress = 0;
        int go_backs = 0;
        bit syncing = 0;
        bit got_sync = 0;
        bit sync_seen = 0;
        bit peer_synced = 0;
        int sync_starts = 0;

        // hop ARQ, receiver
        int rcv_next = 0;
        bit rcv_valid = 0;
        longint bytes_taken = 0;
        byte_stream source;
        stream_sink sink;

        // frame scrambler histories, the last bit sent or sliced in bit 0; the receiver keeps one for the
        // current map and one for the pending map
        bit [22:0] tx_scrambler = '1;
        bit [22:0] rx_scrambler = '1;
        bit [22:0] rx_pending_scrambler = '1;
        longint ready_frames_sliced = 0;

        // transmitter
        real tx_samples [0:543];
        longint tx_count = 0;
        int tx_position = SYMBOL;
        int tx_symbols = 0;
        longint tx_frames_data = 0;
        bit corrupt_symbol = 0;

        // receiver, symbol boundary by prefix correlation
        int rx_ring [0:2047];
        longint rx_cycle_ring [0:2047];
        longint rx_count = 0;
        longint sum_xy = 0;
        longint sum_xx = 0;
        longint sum_yy = 0;
        bit locked = 0;
        longint next_end = 0;
        int misses = 0;
        int block_signal = 0;

        // far start-up as this receiver sees it: B symbols since the last A, and symbols since the first
        // one that is neither; far A symbols in a row, which the far end's pattern limits
        int far_b_count = -1;
        int far_a_run = 0;
        int far_data_index = -1;
        bit far_map_seen = 1;
        real best_rho = 0.0;
        longint best_end = -1;
        longint previous_best = -1;
        longint block_start = 0;
        longint quiet_until = 0;

        // receive statistics
        longint rx_good = 0;
        longint rx_bad = 0;
        longint rx_zero = 0;
        longint new_data_symbols = 0;
        longint last_new_cycle = -1;
        longint longest_new_gap = 0;
        int fewest_new_bits = 1 << 30;
        bit measure = 0;
        longint highest_received = 0;
        bit highest_valid = 0;
        int rx_types [0:3];
        longint clipped_samples = 0;
        real last_window [0:511];
        longint last_symbol_cycle = 0;

        function new(string name, int source_seed, int sink_seed, int first_byte, bit faces_uphole);
            this.name = name;
            this.faces_uphole = faces_uphole;
            source = new(source_seed);
            sink = new({name, " sink"}, sink_seed);
            for (int i = 0; i < 512; i++) begin
                cos_table[i] = $cos(2.0 * 3.14159265358979323846 * i / 512.0);
                sin_table[i] = $sin(2.0 * 3.14159265358979323846 * i / 512.0);
            end
            make_training(faces_uphole ? SEQUENCE_U_SEED : SEQUENCE_D_SEED, own_i, own_q);
            make_training(faces_uphole ? SEQUENCE_D_SEED : SEQUENCE_U_SEED, far_i, far_q);
            send_base = first_byte & 16'hFFFF;
            send_next = send_base;
            send_high = send_base;
            for (int k = 0; k < 256; k++) begin
                eq_re[k] = 1.0;
                eq_im[k] = 0.0;
                tx_map[k] = 0;
                rx_map[k] = 0;
            end
            foreach (rx_types[i])
                rx_types[i] = 0;
        endfunction

        // PRBS9, x^9 + x^5 + 1, from the seed at tone 1; each new bit is the feedback bit
        function void make_training(bit [8:0] seed, output int point_i [0:255], output int point_q [0:255]);
            bit [8:0] shifter = seed;
            bit value [0:509];
            for (int i = 0; i < 510; i++) begin
                bit feedback = shifter[8] ^ shifter[4];
                shifter = {shifter[7:0], feedback};
                value[i] = feedback;
            end
            point_i[0] = 0;
            point_q[0] = 0;
            for (int k = 1; k < 256; k++) begin
                point_i[k] = value[2 * k - 2] ? -GAIN[2] : GAIN[2];
                point_q[k] = value[2 * k - 1] ? -GAIN[2] : GAIN[2];
            end
        endfunction

        // training A (+1) or B (-1) at a count of symbols sent: A, A, B, B facing uphole, A, B facing downhole
        function int pattern_sign(longint count);
            return ((count >> (faces_uphole ? 1 : 0)) & 1) != 0 ? -1 : 1;
        endfunction

        // the receiver's view of the far end's sign, as the plan's receiver trains it
        function int view_sign();
            return rx_invert ? -run_sign : run_sign;
        endfunction

        // radix-2 transform of the work area, unnormalised, exp(-j) forward and exp(+j) inverse
        function void transform(bit inverse);
            for (int i = 0; i < 512; i++) begin
                int j = bit_reverse9(i);
                if (j > i) begin
                    real t;
                    t = work_re[i]; work_re[i] = work_re[j]; work_re[j] = t;
                    t = work_im[i]; work_im[i] = work_im[j]; work_im[j] = t;
                end
            end
            for (int size = 2; size <= 512; size = size * 2) begin
                int half = size / 2;
                int step = 512 / size;
                for (int start = 0; start < 512; start += size) begin
                    for (int k = 0; k < half; k++) begin
                        int a = start + k;
                        int b = a + half;
                        real wr = cos_table[k * step];
                        real wi = inverse ? sin_table[k * step] : -sin_table[k * step];
                        real tr = work_re[b] * wr - work_im[b] * wi;
                        real ti = work_re[b] * wi + work_im[b] * wr;
                        work_re[b] = work_re[a] - tr;
                        work_im[b] = work_im[a] - ti;
                        work_re[a] = work_re[a] + tr;
                        work_im[a] = work_im[a] + ti;
                    end
                end
            end
        endfunction

        // points of tones 1..255 to 512 time samples at the line scale
        function void modulate(const ref real point_re [0:255], const ref real point_im [0:255],
                               ref real samples [0:511]);
            for (int i = 0; i < 512; i++) begin
                work_re[i] = 0.0;
                work_im[i] = 0.0;
            end
            for (int k = 1; k < 256; k++) begin
                work_re[k] = point_re[k];
                work_im[k] = point_im[k];
            end
            transform(1);
            for (int i = 0; i < 512; i++)
                samples[i] = TX_SCALE * work_re[i];
        endfunction

        // 512 time samples to the points of tones 1..255
        function void demodulate(const ref real samples [0:511], ref real bin_re [0:255], ref real bin_im [0:255]);
            for (int i = 0; i < 512; i++) begin
                work_re[i] = samples[i];
                work_im[i] = 0.0;
            end
            transform(0);
            for (int k = 0; k < 256; k++) begin
                bin_re[k] = work_re[k] * 2.0 / (512.0 * TX_SCALE);
                bin_im[k] = work_im[k] * 2.0 / (512.0 * TX_SCALE);
            end
        endfunction

        // m-bit label to its level
        function int label_level(int label, int m);
            if (m == 0)
                return 0;
            return 2 * gray_decode(label) - ((1 << m) - 1);
        endfunction

        function int slice_level(real y, int b, int m, output int label);
            int level;
            int limit = (1 << m) - 1;
            if (m == 0) begin
                label = 0;
                return 0;
            end
            level = 2 * $rtoi($floor(y / (2.0 * GAIN[b]))) + 1;
            if (level > limit)
                level = limit;
            if (level < -limit)
                level = -limit;
            label = gray_encode((level + limit) / 2);
            return level;
        endfunction

        // frame bits to points at a loading; tones at 0 bits carry the point of the sequence sent
        function void map_frame(const ref frame_bits_t bits, const ref int loading [0:255],
                                ref real point_re [0:255], ref real point_im [0:255]);
            int position = 0;
            point_re[0] = 0.0;
            point_im[0] = 0.0;
            for (int k = 1; k < 256; k++) begin
                int b = loading[k];
                int mi = (b + 1) / 2;
                int mq = b / 2;
                int label_i = 0;
                int label_q = 0;
                if (b == 0) begin
                    point_re[k] = own_i[k];
                    point_im[k] = own_q[k];
                    continue;
                end
                for (int i = 0; i < mi; i++)
                    label_i = label_i * 2 + bits[position++];
                for (int i = 0; i < mq; i++)
                    label_q = label_q * 2 + bits[position++];
                point_re[k] = label_level(label_i, mi) * GAIN[b];
                point_im[k] = label_level(label_q, mq) * GAIN[b];
            end
        endfunction

        function int capacity(const ref int loading [0:255]);
            int total = 0;
            for (int k = 1; k < 256; k++)
                total += loading[k];
            return total;
        endfunction

        // frame assembly: header, payload, zero fill and CRC-32 over all earlier bits
        function void put_field(ref frame_bits_t bits, inout int position, input int value, input int width);
            for (int i = width - 1; i >= 0; i--)
                bits[position++] = (value >> i) & 1;
        endfunction

        function void seal_frame(ref frame_bits_t bits, input int position, input int frame_capacity);
            bit [31:0] crc = 32'hFFFFFFFF;
            while (position < frame_capacity - 32)
                bits[position++] = 0;
            for (int i = 0; i < frame_capacity - 32; i++)
                crc = crc_update(crc, bits[i]);
            crc = ~crc;
            for (int i = 31; i >= 0; i--)
                bits[position++] = crc[i];
        endfunction

        function bit frame_crc_good(const ref frame_bits_t bits, input int frame_capacity);
            bit [31:0] crc = 32'hFFFFFFFF;
            bit [31:0] received = 0;
            if (frame_capacity < 80)
                return 0;
            for (int i = 0; i < frame_capacity - 32; i++)
                crc = crc_update(crc, bits[i]);
            for (int i = 0; i < 32; i++)
                received = {received[30:0], bits[frame_capacity - 32 + i]};
            return ~crc == received;
        endfunction

        function int get_field(const ref frame_bits_t bits, input int position, input int width);
            int value = 0;
            for (int i = 0; i < width; i++)
                value = value * 2 + bits[position + i];
            return value;
        endfunction

        function int map_ack_field();
            return tx_applied_id;
        endfunction

        // 1 + x^-18 + x^-23, self-synchronizing, running on across frames
        function void scramble(ref frame_bits_t bits, input int length, ref bit [22:0] history);
            for (int i = 0; i < length; i++) begin
                bit sent = bits[i] ^ history[17] ^ history[22];
                history = {history[21:0], sent};
                bits[i] = sent;
            end
        endfunction

        function void descramble(ref frame_bits_t bits, input int length, ref bit [22:0] history);
            for (int i = 0; i < length; i++) begin
                bit sliced = bits[i];
                bits[i] = sliced ^ history[17] ^ history[22];
                history = {history[21:0], sliced};
            end
        endfunction

        function int available_bytes();
            longint in_flight = hop_distance(send_base, send_next);
            longint window_left = WINDOW_BYTES - in_flight;
            if (source_hold)
                return 0;
            if (source_limit >= 0 && base_position + in_flight + window_left > source_limit)
                window_left = source_limit - base_position - in_flight;
            return window_left < 0 ? 0 : int'(window_left);
        endfunction

        // next frame of a data symbol
        function void next_frame(ref frame_bits_t bits, input int frame_capacity);
            int position = 0;
            int max_payload = (frame_capacity - 80) / 8;
            if (rx_change && rx_fragment_next < 8) begin
                int fragment = rx_fragment_next++;
                put_field(bits, position, FRAME_MAP, 2);
                put_field(bits, position, got_sync, 1);
                put_field(bits, position, (rx_change_id << 12) | (fragment << 9), 16);
                put_field(bits, position, rcv_next, 16);
                put_field(bits, position, 16, 9);
                put_field(bits, position, map_ack_field(), 4);
                for (int k = 32 * fragment; k < 32 * fragment + 32; k++)
                    put_field(bits, position, k == 0 ? 0 : rx_pending[k], 4);
                seal_frame(bits, position, frame_capacity);
                if (fragment == corrupt_map_fragment && corrupt_map_rounds > 0) begin
                    corrupt_map_rounds--;
                    corrupt_symbol = 1;
                    $display("%.3f us: %s corrupts its map frame %0d fragment %0d", $realtime / 1000.0, name, rx_change_id,
                             fragment);
                end
                rx_types[FRAME_MAP]++;
                return;
            end
            if (syncing) begin
                put_field(bits, position, FRAME_SYNC, 2);
                put_field(bits, position, got_sync, 1);
                put_field(bits, position, send_base, 16);
                put_field(bits, position, rcv_next, 16);
                put_field(bits, position, 0, 9);
                put_field(bits, position, map_ack_field(), 4);
                seal_frame(bits, position, frame_capacity);
                return;
            end
            begin
                int length = available_bytes();
                if (length > max_payload)
                    length = max_payload;
                if (length <= 0) begin
                    put_field(bits, position, FRAME_IDLE, 2);
                    put_field(bits, position, got_sync, 1);
                    put_field(bits, position, send_next, 16);
                    put_field(bits, position, rcv_next, 16);
                    put_field(bits, position, 0, 9);
                    put_field(bits, position, map_ack_field(), 4);
                    seal_frame(bits, position, frame_capacity);
                    return;
                end
                put_field(bits, position, FRAME_DATA, 2);
                put_field(bits, position, got_sync, 1);
                put_field(bits, position, send_next, 16);
                put_field(bits, position, rcv_next, 16);
                put_field(bits, position, length, 9);
                put_field(bits, position, map_ack_field(), 4);
                for (int i = 0; i < length; i++) begin
                    longint offset = hop_distance(send_base, send_next) + i;
                    put_field(bits, position, source.value(base_position + offset), 8);
                end
                seal_frame(bits, position, frame_capacity);
                send_next = (send_next + length) & 16'hFFFF;
                if (hop_distance(send_base, send_next) > hop_distance(send_base, send_high))
                    send_high = send_next;
                tx_frames_data++;
                if (corrupt_data_frames > 0) begin
                    corrupt_data_frames--;
                    corrupt_symbol = 1;
                end
            end
        endfunction

        // map change requests wait for the proposal rules
        function void request_map(const ref int loading [0:255]);
            for (int k = 0; k < 256; k++)
                map_wanted[k] = loading[k];
            map_wanted[0] = 0;
            map_request = 1;
        endfunction

        function void request_uniform_map(int bits);
            int loading [0:255];
            for (int k = 0; k < 256; k++)
                loading[k] = k == 0 ? 0 : bits;
            request_map(loading);
        endfunction

        function void start_proposal();
            int total = 0;
            bit differs = 0;
            for (int k = 1; k < 256; k++) begin
                total += map_wanted[k];
                differs |= map_wanted[k] != rx_map[k];
            end
            map_request = 0;
            if (!differs)
                return;
            if (total < 256) begin
                bench_error($sformatf("%s: a proposal of %0d bits is not sent", name, total));
                return;
            end
            rx_change_id = (rx_change_id + 1) & 15;
            for (int k = 0; k < 256; k++)
                rx_pending[k] = map_wanted[k];
            rx_change = 1;
            rx_fragment_next = 0;
            rx_round_start = tx_symbols;
            rx_rounds = 1;
            $display("%.3f us: %s proposes map %0d (%0d bits)", $realtime / 1000.0, name, rx_change_id, total);
        endfunction

        // transmit symbol builder, at the neighbour's own symbol boundary
        function void build_symbol();
            real point_re [0:255];
            real point_im [0:255];
            real samples [0:511];
            frame_bits_t bits;
            int sign;
            bit wrong_point = 0;

            if (silencing) begin
                silent = 1;
                silencing = 0;
                retrain("falls silent");
                reacquire();
                listen_from = 64'h7FFF_FFFF_FFFF_FFFF;
            end
            if (waking) begin
                silent = 0;
                waking = 0;
                listen_from = rx_count;
                pattern_count = 0;
                $display("%.3f us: %s starts up again", $realtime / 1000.0, name);
            end
            if (tx_apply) begin
                for (int k = 0; k < 256; k++)
                    tx_map[k] = tx_next[k];
                tx_apply = 0;
                tx_map_changes++;
                wrong_point = wrong_tone > 0 && wrong_tone_rounds > 0;
                $display("%.3f us: %s transmits with map %0d (%0d bits)", $realtime / 1000.0, name, tx_applied_id, capacity(tx_map));
            end
            tx_symbols++;
            corrupt_symbol = 0;
            sign = state == LINK_READY ? -1 : pattern_sign(pattern_count);
            pattern_count++;

            if (state == LINK_DATA) begin
                data_symbols++;
                symbols_since_change++;
                if (data_symbols == 1)
                    first_frame_sample = tx_count;
                if (map_request && !rx_change && data_symbols >= PROPOSAL_SYMBOLS && symbols_since_change >= 16)
                    start_proposal();
                if (rx_change && rx_fragment_next == 8 && tx_symbols - rx_round_start >= MAP_REPEAT_SYMBOLS) begin
                    rx_fragment_next = 0;
                    rx_round_start = tx_symbols;
                    rx_rounds++;
                end
                if (hop_distance(send_base, send_high) != 0 && !syncing) begin
                    idle_progress++;
                    if (idle_progress >= GO_BACK_SYMBOLS) begin
                        send_next = send_base;
                        idle_progress = 0;
                        go_backs++;
                    end
                end else begin
                    idle_progress = 0;
                end
                next_frame(bits, capacity(tx_map));
                scramble(bits, capacity(tx_map), tx_scrambler);
                if (corrupt_symbol)
                    for (int i = 60; i < 70; i++)
                        bits[i] = !bits[i];
                map_frame(bits, tx_map, point_re, point_im);
                if (wrong_point && tx_map[wrong_tone] > 0) begin
                    wrong_tone_rounds--;
                    point_re[wrong_tone] = -point_re[wrong_tone];
                    $display("%.3f us: %s negates the in-phase level of tone %0d on its first symbol with map %0d",
                             $realtime / 1000.0, name, wrong_tone, tx_applied_id);
                end
            end else begin
                if (state == LINK_READY) begin
                    b_sent++;
                    if (b_sent == 1)
                        b_first_sample = tx_count;
                    if (b_sent > READY_LIMIT) begin
                        retrain("no B received in READY");
                        sign = pattern_sign(pattern_count - 1);
                    end
                end
                if (state == LINK_TRAIN) begin
                    train_waiting++;
                    if (train_waiting >= TRAIN_LIMIT) begin
                        retrain("no training symbol in TRAIN");
                        reacquire();
                    end
                end
                for (int k = 0; k < 256; k++) begin
                    point_re[k] = sign * own_i[k];
                    point_im[k] = sign * own_q[k];
                end
            end
            if (silent)
                for (int k = 0; k < 256; k++) begin
                    point_re[k] = 0.0;
                    point_im[k] = 0.0;
                end
            modulate(point_re, point_im, samples);
            tone_re[0] = 0.0;
            tone_im[0] = 0.0;
            for (int k = 1; k < 256; k++) begin
                tone_re[k] = TX_SCALE * point_re[k];
                tone_im[k] = TX_SCALE * point_im[k];
            end
            segment++;
            for (int i = 0; i < PREFIX; i++)
                tx_samples[i] = samples[512 - PREFIX + i];
            for (int i = 0; i < 512; i++)
                tx_samples[PREFIX + i] = samples[i];
            tx_position = 0;
            check_ready();
        endfunction

        function real tx_sample();
            if (tx_position >= SYMBOL)
                build_symbol();
            tone_time = real'(tx_position - PREFIX);
            tx_count++;
            return tx_samples[tx_position++];
        endfunction

        virtual function real next_sample();
            return tx_sample();
        endfunction

        function void check_ready();
            if (state == LINK_READY && b_sent >= 8 && b_received >= 4)
                link_start();
        endfunction

        // entry to DATA: start-up loading on both maps, hop restarts with SYNC
        function void link_start();
            state = LINK_DATA;
            link_starts++;
            data_symbols = 0;
            consecutive_bad = 0;
            frame_passed = 0;
            failed_frames = 0;
            first_frame_seen = 0;
            first_frame_sample = -1;
            data_entry_time = $realtime;
            if (failed_armed) begin
                failed_armed = 0;
                failed_counting = 1;
            end
            symbols_since_change = 16;
            startup_maps();
            tx_scrambler = '1;
            syncing = 1;
            got_sync = 0;
            sync_seen = 0;
            peer_synced = 0;
            sync_starts++;
            send_next = send_base;
            idle_progress = 0;
            $display("%.3f us: %s enters data", $realtime / 1000.0, name);
        endfunction

        // both maps of both directions at the start-up loading, as written during TRAIN
        function void startup_maps();
            for (int k = 0; k < 256; k++) begin
                tx_map[k] = k == 0 ? 0 : START_BITS;
                rx_map[k] = k == 0 ? 0 : START_BITS;
            end
            tx_apply = 0;
            tx_collect_id = -1;
            tx_collect_mask = 0;
            tx_applied_id = 0;
            rx_change = 0;
            rx_fragment_next = 8;
            rx_change_id = 0;
        endfunction

        function void retrain(string reason);
            $display("%.3f us: %s retrains (%s)", $realtime / 1000.0, name, reason);
            state = LINK_ACQUIRE;
            retrains++;
            b_sent = 0;
            b_received = 0;
            train_count = 0;
            syncing = 0;
        endfunction

        // a reset of the neighbour itself: byte numbers restart at 0 and held bytes are lost
        function void reset_neighbour();
            longint lost = hop_distance(send_base, send_high);
            retrain("reset");
            base_position += lost;
            pattern_count = 0;
            send_base = 0;
            send_next = 0;
            send_high = 0;
            rcv_next = 0;
            rcv_valid = 0;
            reacquire();
            for (int k = 0; k < 256; k++) begin
                eq_re[k] = 1.0;
                eq_im[k] = 0.0;
            end
        endfunction

        function void reacquire();
            locked = 0;
            block_start = rx_count;
            block_signal = 0;
            best_rho = 0.0;
            previous_best = -1;
        endfunction

        // from the next symbol boundary the neighbour sends zeros and takes no boundary, as if switched off
        function void fall_silent();
            silencing = 1;
            waking = 0;
        endfunction

        // from the next symbol boundary the neighbour starts up again with training A
        function void wake();
            waking = 1;
            silencing = 0;
        endfunction

        // TRAIN from its first symbol
        function void restart_train();
            train_count = 0;
            for (int k = 0; k < 256; k++) begin
                acc_re[k] = 0.0;
                acc_im[k] = 0.0;
            end
        endfunction

        // an A or B verdict: the far end's next frame starts from a scrambler history of all ones
        function void line_training();
            rx_scrambler = '1;
            rx_pending_scrambler = '1;
        endfunction

        // sample of the far transmitter (the chip's DAC word), in the far end's time
        function void rx_sample(int word, longint cycle);
            int index = int'(rx_count & 2047);
            int old512 = rx_ring[(rx_count - 512) & 2047];
            int old32 = rx_ring[(rx_count - 32) & 2047];
            int old544 = rx_ring[(rx_count - 544) & 2047];
            real rho;
            rx_ring[index] = word;
            rx_cycle_ring[index] = cycle;
            if (rx_count >= 544) begin
                sum_xy += longint'(word) * old512 - longint'(old32) * old544;
                sum_xx += longint'(word) * word - longint'(old32) * old32;
                sum_yy += longint'(old512) * old512 - longint'(old544) * old544;
            end else if (rx_count >= 512) begin
                sum_xy += longint'(word) * old512;
                sum_xx += longint'(word) * word;
                sum_yy += longint'(old512) * old512;
            end
            rho = (sum_xx > 3200 && sum_yy > 3200) ? sum_xy / $sqrt(real'(sum_xx) * real'(sum_yy)) : 0.0;

            if (!locked) begin
                if (rx_count >= 544 && rho > best_rho) begin
                    best_rho = rho;
                    best_end = rx_count;
                end
                if (word < -SIGNAL_LEVEL || word >= SIGNAL_LEVEL)
                    block_signal++;
                if (rx_count - block_start >= SYMBOL) begin
                    bit counts = best_rho > 0.9 && block_signal >= SIGNAL_SAMPLES;
                    // a symbol period without the far boundary counts as a failed frame
                    if (state == LINK_DATA) begin
                        rx_bad++;
                        consecutive_bad++;
                        if (consecutive_bad >= retrain_limit)
                            retrain("no far symbol boundary");
                    end
                    if (counts && previous_best >= 0 && best_end - previous_best == SYMBOL && rx_count >= listen_from) begin
                        locked = 1;
                        misses = 0;
                        far_a_run = 0;
                        next_end = best_end + 2 * SYMBOL;
                        $display("%.3f us: %s receiver locked to the far symbol boundary (%0d, rho %.4f)", $realtime / 1000.0, name, best_end % 544, best_rho);
                    end
                    previous_best = counts ? best_end : -1;
                    best_rho = 0.0;
                    block_start = rx_count;
                    block_signal = 0;
                end
            end else if (rx_count == next_end) begin
                bit exact = sum_xx + sum_yy - 2 * sum_xy == 0;
                next_end += SYMBOL;
                if (sum_xx == 0 && sum_yy == 0) begin
                    rx_zero++;
                    missed_symbol("a zero symbol");
                end else if (rho < 0.9) begin
                    missed_symbol("no cyclic prefix");
                end else begin
                    misses = 0;
                    if (check_far && !exact && rx_count > quiet_until)
                        bench_error($sformatf("%s: the far cyclic prefix differs from the end of its symbol", name));
                    receive_symbol(rx_cycle_ring[(rx_count - SYMBOL + 1) & 2047]);
                end
            end
            rx_count++;
        endfunction

        // the far end sends at least 8 B symbols before its first frame, and the first map frame of its
        // proposal goes in its 16th data symbol at the earliest
        function void far_start_up(real correlation);
            int a_limit = faces_uphole ? 1 : 2;
            far_a_run = correlation > 0.5 ? far_a_run + 1 : 0;
            if (far_a_run == a_limit + 1 && check_far && rx_count > quiet_until)
                bench_error($sformatf("%s: the far end sent %0d training A symbols in a row, its pattern at most %0d",
                                      name, far_a_run, a_limit));
            if (correlation > 0.5) begin
                far_b_count = 0;
                far_data_index = -1;
            end else if (correlation < -0.5) begin
                if (far_b_count >= 0)
                    far_b_count++;
            end else if (far_b_count >= 0) begin
                $display("%.3f us: %s sees %0d far B symbols before the first far frame", $realtime / 1000.0, name,
                         far_b_count);
                if (far_b_count < 8 && check_far && rx_count > quiet_until)
                    bench_error($sformatf("%s: the far end sent %0d B symbols before its first frame", name, far_b_count));
                far_b_count = -1;
                far_data_index = 0;
                far_map_seen = 0;
            end else if (far_data_index >= 0) begin
                far_data_index++;
            end
        endfunction

        function void missed_symbol(string reason);
            misses++;
            far_b_count = -1;
            far_data_index = -1;
            far_a_run = 0;
            row_run = 0;
            if (state == LINK_DATA) begin
                rx_bad++;
                consecutive_bad++;
                if (consecutive_bad >= retrain_limit)
                    retrain("no good frame");
            end else if (state == LINK_TRAIN) begin
                restart_train();
                train_restarts++;
            end else if (state == LINK_READY && !ready_waits) begin
                retrain(reason);
            end
            if (misses >= 3) begin
                reacquire();
                $display("%.3f us: %s receiver lost the far symbol boundary (%s)", $realtime / 1000.0, name, reason);
            end
        endfunction

        // far clipping estimate of a decided symbol, in bins
        function void clip_correction(const ref real point_re [0:255], const ref real point_im [0:255],
                                      ref real correction_re [0:255], ref real correction_im [0:255],
                                      output int clipped);
            real samples [0:511];
            clipped = 0;
            modulate(point_re, point_im, samples);
            for (int i = 0; i < 512; i++) begin
                real limited = samples[i] > 2047.0 ? 2047.0 : samples[i] < -2048.0 ? -2048.0 : samples[i];
                // exact words tell which samples were clipped
                if (exact_input)
                    limited = (last_window[i] >= 2047.0 || last_window[i] <= -2048.0) ? last_window[i] : samples[i];
                if (limited != samples[i])
                    clipped++;
                samples[i] = limited - samples[i];
            end
            demodulate(samples, correction_re, correction_im);
        endfunction

        // decisions at a loading, corrected for the far DAC's clipping
        function void decide(const ref real z_re [0:255], const ref real z_im [0:255],
                             const ref int loading [0:255], ref real point_re [0:255], ref real point_im [0:255],
                             ref frame_bits_t bits, output int clipped);
            real correction_re [0:255];
            real correction_im [0:255];
            real y_re [0:255];
            real y_im [0:255];
            clipped = 0;
            for (int k = 0; k < 256; k++) begin
                y_re[k] = z_re[k];
                y_im[k] = z_im[k];
            end
            for (int pass = 0; pass < 6; pass++) begin
                int position = 0;
                bit changed = 0;
                for (int k = 1; k < 256; k++) begin
                    int b = loading[k];
                    int mi = (b + 1) / 2;
                    int mq = b / 2;
                    int label_i;
                    int label_q;
                    real d_re;
                    real d_im;
                    if (b == 0) begin
                        d_re = far_i[k];
                        d_im = far_q[k];
                    end else begin
                        d_re = slice_level(y_re[k], b, mi, label_i) * GAIN[b];
                        d_im = slice_level(y_im[k], b, mq, label_q) * GAIN[b];
                        for (int i = mi - 1; i >= 0; i--)
                            bits[position++] = (label_i >> i) & 1;
                        for (int i = mq - 1; i >= 0; i--)
                            bits[position++] = (label_q >> i) & 1;
                    end
                    if (pass == 0 || d_re != point_re[k] || d_im != point_im[k])
                        changed = 1;
                    point_re[k] = d_re;
                    point_im[k] = d_im;
                end
                if (!far_clips || !changed)
                    break;
                clip_correction(point_re, point_im, correction_re, correction_im, clipped);
                if (clipped == 0 && pass == 0)
                    break;
                for (int k = 1; k < 256; k++) begin
                    y_re[k] = z_re[k] - correction_re[k];
                    y_im[k] = z_im[k] - correction_im[k];
                end
            end
            for (int k = 1; k < 256; k++) begin
                error_power[k] += (y_re[k] - point_re[k]) ** 2 + (y_im[k] - point_im[k]) ** 2;
            end
            error_samples++;
        endfunction

        function real training_correlation(const ref real z_re [0:255], const ref real z_im [0:255]);
            real dot = 0.0;
            real power = 0.0;
            for (int k = 1; k < 256; k++) begin
                dot += z_re[k] * far_i[k] + z_im[k] * far_q[k];
                power += z_re[k] * z_re[k] + z_im[k] * z_im[k];
            end
            if (power == 0.0)
                return 0.0;
            return dot / $sqrt(power * 255.0 * 2.0 * GAIN[2] * GAIN[2]);
        endfunction

        function int verdict(const ref real z_re [0:255], const ref real z_im [0:255]);
            real c = 0.0;
            real m = 0.0;
            for (int k = 1; k < 256; k++) begin
                c += (far_i[k] > 0 ? z_re[k] : -z_re[k]) + (far_q[k] > 0 ? z_im[k] : -z_im[k]);
                m += (z_re[k] < 0 ? -z_re[k] : z_re[k]) + (z_im[k] < 0 ? -z_im[k] : z_im[k]);
            end
            if (m < VERDICT_POWER)
                return VERDICT_NONE;
            if (2.0 * (c < 0 ? -c : c) >= m)
                return c < 0 ? VERDICT_B : VERDICT_A;
            if (4.0 * (c < 0 ? -c : c) < m)
                return VERDICT_FRAME;
            return VERDICT_NONE;
        endfunction

        // a training symbol of the far end must carry exactly +-A on every tone
        function void check_training(const ref real z_re [0:255], const ref real z_im [0:255], input int sign);
            int wrong = 0;
            for (int k = 1; k < 256; k++)
                if ((z_re[k] > 0) != (sign * far_i[k] > 0) || (z_im[k] > 0) != (sign * far_q[k] > 0))
                    wrong++;
            if (wrong != 0 && check_far && rx_count > quiet_until)
                bench_error($sformatf("%s: %0d tones of a far training symbol are not the training point", name, wrong));
        endfunction

        // one received far symbol
        function void receive_symbol(longint cycle);
            real window [0:511];
            real y_re [0:255];
            real y_im [0:255];
            real z_re [0:255];
            real z_im [0:255];
            real correlation;
            for (int i = 0; i < 512; i++)
                window[i] = rx_ring[(rx_count - 511 - window_early + i) & 2047];
            for (int i = 0; i < 512; i++)
                last_window[i] = window[i];
            demodulate(window, y_re, y_im);
            last_symbol_cycle = cycle;

            // undo the circular shift of a window taken early in the prefix
            if (window_early != 0)
                for (int k = 1; k < 256; k++) begin
                    int index = (k * window_early) & 511;
                    real re = y_re[k] * cos_table[index] - y_im[k] * sin_table[index];
                    y_im[k] = y_re[k] * sin_table[index] + y_im[k] * cos_table[index];
                    y_re[k] = re;
                end

            if (state == LINK_ACQUIRE) begin
                state = LINK_TRAIN;
                train_waiting = 0;
                restart_train();
            end

            for (int k = 1; k < 256; k++) begin
                real den = eq_re[k] * eq_re[k] + eq_im[k] * eq_im[k];
                z_re[k] = (y_re[k] * eq_re[k] + y_im[k] * eq_im[k]) / den;
                z_im[k] = (y_im[k] * eq_re[k] - y_re[k] * eq_im[k]) / den;
            end
            if (state == LINK_TRAIN)
                correlation = training_correlation(y_re, y_im);
            else
                correlation = training_correlation(z_re, z_im);
            far_start_up(correlation);
            if (view_sign() < 0)
                negate_bins(z_re, z_im);

            case (state)
                LINK_TRAIN: begin
                    if (correlation > 0.5 || correlation < -0.5) begin
                        int sign = correlation > 0 ? 1 : -1;
                        real ref_re [0:255];
                        real ref_im [0:255];
                        real correction_re [0:255];
                        real correction_im [0:255];
                        int clipped = 0;
                        for (int k = 0; k < 256; k++) begin
                            ref_re[k] = sign * far_i[k];
                            ref_im[k] = sign * far_q[k];
                            correction_re[k] = 0.0;
                            correction_im[k] = 0.0;
                        end
                        if (far_clips)
                            clip_correction(ref_re, ref_im, correction_re, correction_im, clipped);
                        for (int k = 1; k < 256; k++) begin
                            real x_re = ref_re[k] + correction_re[k];
                            real x_im = ref_im[k] + correction_im[k];
                            real den = x_re * x_re + x_im * x_im;
                            acc_re[k] += (y_re[k] * x_re + y_im[k] * x_im) / den;
                            acc_im[k] += (y_im[k] * x_re - y_re[k] * x_im) / den;
                        end
                        // the plan's receiver takes the first symbol of a run as A
                        if (train_count == 0) begin
                            run_sign = sign;
                            rx_invert = 0;
                            row_run = 1;
                            row_b = 0;
                        end else begin
                            row_add(sign != run_sign);
                        end
                        train_count++;
                        train_waiting = 0;
                        line_training();
                        if (train_count >= train_len) begin
                            for (int k = 1; k < 256; k++) begin
                                eq_re[k] = acc_re[k] / train_count;
                                eq_im[k] = acc_im[k] / train_count;
                            end
                            state = LINK_READY;
                            b_sent = 0;
                            b_received = 0;
                            ready_a = 0;
                            latest_a = 0;
                            startup_maps();
                            $display("%.3f us: %s trained, sends B", $realtime / 1000.0, name);
                        end
                    end else begin
                        restart_train();
                        train_restarts++;
                    end
                end
                LINK_READY: begin
                    int kind = verdict(z_re, z_im);
                    if (kind == VERDICT_A || kind == VERDICT_B) begin
                        bit is_b = kind == VERDICT_B;
                        bit third = row_run >= 2 && row_b == is_b;
                        ready_a = ready_a || !is_b;
                        line_training();
                        check_training(z_re, z_im, is_b ? -1 : 1);
                        latest_a = !is_b;
                        // A B counts only as the third of three equal verdicts, which the far end's patterns
                        // never give. Three A mean an equalizer of the opposite sign: the receiver turns its
                        // bins, and the row reads as B from here.
                        if (third && !is_b) begin
                            invert("three A in a row");
                            b_received++;
                            row_run = 2;
                            row_b = 1;
                            latest_a = 0;
                        end else begin
                            if (third)
                                b_received++;
                            row_add(is_b);
                        end
                    end else if (kind == VERDICT_FRAME && !ready_a && b_received == 0) begin
                        // trained on the frames of a far end that is still in DATA
                        ready_frame_returns++;
                        retrain("a frame verdict before any A verdict or B received in READY");
                        return;
                    end else if (kind == VERDICT_FRAME) begin
                        row_run = 0;
                        // frames after an A: the far end left READY on this end's B, which read as A here
                        if (latest_a) begin
                            if (!rx_invert)
                                negate_bins(z_re, z_im);
                            invert("a frame after an A");
                            b_received = 4;
                        end
                        keep_history(z_re, z_im);
                    end else begin
                        row_run = 0;
                    end
                    check_ready();
                end
                LINK_DATA: receive_data(z_re, z_im, cycle);
                default: ;
            endcase
        endfunction

        // row of equal A or B verdicts
        function void row_add(bit is_b);
            if (row_run > 0 && row_b == is_b) begin
                row_run++;
            end else begin
                row_run = 1;
                row_b = is_b;
            end
        endfunction

        function void invert(string reason);
            if (!rx_invert)
                $display("%.3f us: %s sets its receive inversion (%s)", $realtime / 1000.0, name, reason);
            rx_invert = 1;
        endfunction

        function void negate_bins(ref real z_re [0:255], ref real z_im [0:255]);
            for (int k = 1; k < 256; k++) begin
                z_re[k] = -z_re[k];
                z_im[k] = -z_im[k];
            end
        endfunction

        // a frame taken in READY after an A or B verdict is sliced for the descrambler history alone
        function void keep_history(const ref real z_re [0:255], const ref real z_im [0:255]);
            real point_re [0:255];
            real point_im [0:255];
            frame_bits_t bits;
            int clipped;
            decide(z_re, z_im, rx_map, point_re, point_im, bits, clipped);
            descramble(bits, capacity(rx_map), rx_scrambler);
            rx_pending_scrambler = rx_scrambler;
            ready_frames_sliced++;
        endfunction

        function void receive_data(const ref real z_re [0:255], const ref real z_im [0:255], input longint cycle);
            real point_re [0:255];
            real point_im [0:255];
            frame_bits_t bits;
            int clipped;
            int frame_capacity = capacity(rx_map);
            bit [22:0] first_history = rx_scrambler;
            bit good;
            decide(z_re, z_im, rx_map, point_re, point_im, bits, clipped);
            descramble(bits, frame_capacity, first_history);
            good = frame_crc_good(bits, frame_capacity);

            // a second pass with the pending map, from that map's own history
            if (!good && rx_change) begin
                int pending_capacity = capacity(rx_pending);
                bit [22:0] pending_history = rx_pending_scrambler;
                real pending_re [0:255];
                real pending_im [0:255];
                frame_bits_t pending_bits;
                int pending_clipped;
                decide(z_re, z_im, rx_pending, pending_re, pending_im, pending_bits, pending_clipped);
                descramble(pending_bits, pending_capacity, pending_history);
                rx_pending_scrambler = pending_history;
                if (frame_crc_good(pending_bits, pending_capacity)) begin
                    good = 1;
                    frame_capacity = pending_capacity;
                    first_history = pending_history;
                    bits = pending_bits;
                    point_re = pending_re;
                    point_im = pending_im;
                    for (int k = 0; k < 256; k++)
                        rx_map[k] = rx_pending[k];
                    rx_change = 0;
                    rx_fragment_next = 8;
                    rx_map_changes++;
                    symbols_since_change = 0;
                    $display("%.3f us: %s receives with map %0d after %0d rounds", $realtime / 1000.0, name, rx_change_id,
                             rx_rounds);
                end
            end
            rx_scrambler = first_history;
            if (good || !rx_change)
                rx_pending_scrambler = first_history;
            clipped_samples += clipped;
            if (!good) begin
                int kind = verdict(z_re, z_im);
                rx_bad++;
                if (kind == VERDICT_A || kind == VERDICT_B)
                    line_training();
                if (kind == VERDICT_FRAME) begin
                    if (failed_frames == 0) begin
                        failed_kind = get_field(bits, 0, 2);
                        failed_synced = get_field(bits, 2, 1);
                        failed_seq = get_field(bits, 3, 16);
                        failed_length = get_field(bits, 35, 9);
                    end
                    failed_frames++;
                    failed_frames_total++;
                    if (failed_counting)
                        failed_after_start++;
                    if (!first_frame_seen) begin
                        first_frame_seen = 1;
                        first_frames_failed++;
                        $display("%.3f us: %s fails the first far frame after its entry to data", $realtime / 1000.0,
                                 name);
                    end
                end
                // the far end's last READY symbols, before the first good frame, neither count nor clear
                if (!frame_passed && kind == VERDICT_B) begin
                    data_b_skipped++;
                    return;
                end
                consecutive_bad++;
                if (consecutive_bad >= retrain_limit)
                    retrain("no good frame");
                return;
            end
            if (!first_frame_seen) begin
                first_frame_seen = 1;
                first_frames_passed++;
            end
            consecutive_bad = 0;
            frame_passed = 1;
            if (drop_good_frames > 0) begin
                drop_good_frames--;
                return;
            end
            rx_good++;
            check_zero_tones(z_re, z_im, point_re, point_im);
            take_frame(bits, frame_capacity, cycle);
        endfunction

        // tones at 0 bits must carry their training point
        function void check_zero_tones(const ref real z_re [0:255], const ref real z_im [0:255],
                                       const ref real point_re [0:255], const ref real point_im [0:255]);
            for (int k = 1; k < 256; k++)
                if (rx_map[k] == 0 && check_far && rx_count > quiet_until)
                    if ((z_re[k] - point_re[k]) ** 2 + (z_im[k] - point_im[k]) ** 2 > 0.25 * GAIN[2] * GAIN[2])
                        bench_error($sformatf("%s: far tone %0d at 0 bits does not carry its training point", name, k));
        endfunction

        // hop ARQ on a good frame
        function void take_frame(const ref frame_bits_t bits, input int frame_capacity, input longint cycle);
            int kind = get_field(bits, 0, 2);
            int synced = get_field(bits, 2, 1);
            int seq = get_field(bits, 3, 16);
            int ack = get_field(bits, 19, 16);
            int length = get_field(bits, 35, 9);
            int max_payload = (frame_capacity - 80) / 8;
            bit new_data = 0;
            rx_types[kind]++;

            if (check_far) begin
                int fill_start = 48 + 8 * length;
                if (kind == FRAME_DATA && (length == 0 || length > max_payload))
                    bench_error($sformatf("%s: far data frame of %0d bytes in %0d bits", name, length, frame_capacity));
                if (kind == FRAME_MAP && length != 16)
                    bench_error($sformatf("%s: far map frame with length %0d", name, length));
                if ((kind == FRAME_SYNC || kind == FRAME_IDLE) && length != 0)
                    bench_error($sformatf("%s: far sync or idle frame with length %0d", name, length));
                if (fill_start <= frame_capacity - 32)
                    for (int i = fill_start; i < frame_capacity - 32; i++)
                        if (bits[i]) begin
                            bench_error($sformatf("%s: far frame fill bit %0d is not zero", name, i));
                            break;
                        end
            end

            // acknowledgements count only from a far end that has taken this end's SYNC
            if (synced) begin
                peer_synced = 1;
                if (syncing && send_base == send_high) begin
                    send_base = ack;
                    send_next = ack;
                    send_high = ack;
                end else if (hop_distance(send_base, ack) <= hop_distance(send_base, send_high)) begin
                    int freed = hop_distance(send_base, ack);
                    if (freed != 0) begin
                        base_position += freed;
                        if (hop_distance(send_base, send_next) < freed)
                            send_next = ack;
                        send_base = ack;
                        idle_progress = 0;
                    end
                end
            end

            case (kind)
                FRAME_SYNC: begin
                    if (!rcv_valid) begin
                        rcv_next = seq;
                        rcv_valid = 1;
                    end
                    if (!syncing && !synced) begin
                        $display("%.3f us: %s answers a far SYNC", $realtime / 1000.0, name);
                        start_sync();
                    end
                    got_sync = 1;
                    sync_seen = 1;
                end
                FRAME_DATA: begin
                    int offset = hop_distance(seq, rcv_next);
                    if (got_sync && offset < length) begin
                        int count = length - offset;
                        if (rx_take_limit >= 0 && count > rx_take_limit)
                            count = rx_take_limit;
                        for (int i = 0; i < count; i++)
                            sink.put(8'(get_field(bits, 48 + 8 * (offset + i), 8)));
                        rcv_next = (rcv_next + count) & 16'hFFFF;
                        bytes_taken += count;
                    end
                    if (!highest_valid || hop_distance(16'(highest_received), (seq + length) & 16'hFFFF) < 32768 &&
                        hop_distance(16'(highest_received), (seq + length) & 16'hFFFF) != 0) begin
                        new_data = 1;
                        highest_received = (seq + length) & 16'hFFFF;
                        highest_valid = 1;
                    end
                end
                FRAME_MAP: begin
                    if (!far_map_seen && far_data_index >= 0) begin
                        far_map_seen = 1;
                        $display("%.3f us: %s takes the first far map frame in far data symbol %0d", $realtime / 1000.0,
                                 name, far_data_index + 1);
                        if (far_data_index < 15 && check_far && rx_count > quiet_until)
                            bench_error($sformatf("%s: the far end sent a map frame in its data symbol %0d", name,
                                                  far_data_index + 1));
                    end
                    take_fragment(bits, seq >> 12, (seq >> 9) & 7);
                end
                default: ;
            endcase

            if (syncing && sync_seen && peer_synced) begin
                syncing = 0;
                send_next = send_base;
                $display("%.3f us: %s hop synchronized (rcv_next %0d, base %0d)", $realtime / 1000.0, name, rcv_next, send_base);
            end

            if (new_data && measure) begin
                new_data_symbols++;
                if (last_new_cycle >= 0 && cycle - last_new_cycle > longest_new_gap)
                    longest_new_gap = cycle - last_new_cycle;
                last_new_cycle = cycle;
                if (frame_capacity < fewest_new_bits)
                    fewest_new_bits = frame_capacity;
            end
        endfunction

        function void start_sync();
            syncing = 1;
            sync_seen = 0;
            peer_synced = 0;
            sync_starts++;
        endfunction

        // the hop alone starts again, as on an entry to DATA, while the line stays up
        function void restart_hop();
            start_sync();
            got_sync = 0;
            $display("%.3f us: %s restarts its hop", $realtime / 1000.0, name);
        endfunction

        // far map fragments go to the pending transmit map, applied from the next symbol
        function void take_fragment(const ref frame_bits_t bits, input int id, input int fragment);
            if (fragment == drop_map_fragment && drop_map_rounds > 0) begin
                drop_map_rounds--;
                $display("%.3f us: %s loses far map frame %0d fragment %0d", $realtime / 1000.0, name, id, fragment);
                return;
            end
            if (id == tx_applied_id)
                return;
            if (id != tx_collect_id) begin
                tx_collect_id = id;
                tx_collect_mask = 0;
            end
            for (int i = 0; i < 32; i++) begin
                int tone = 32 * fragment + i;
                int nibble = get_field(bits, 48 + 4 * i, 4);
                if (tone == 0 && nibble != 0 && check_far)
                    bench_error($sformatf("%s: far map %0d gives tone 0 a loading", name, id));
                if (nibble > 10) begin
                    bench_error($sformatf("%s: far map %0d gives tone %0d %0d bits", name, id, tone, nibble));
                    nibble = 0;
                end
                tx_pending[tone] = tone == 0 ? 0 : nibble;
            end
            tx_collect_mask[fragment] = 1;
            if (tx_collect_mask == 8'hFF) begin
                for (int k = 0; k < 256; k++)
                    tx_next[k] = tx_pending[k];
                tx_apply = 1;
                tx_applied_id = id;
                tx_collect_id = -1;
                tx_collect_mask = 0;
                if (capacity(tx_next) < 256)
                    bench_error($sformatf("%s: far map %0d of %0d bits was sent", name, id, capacity(tx_next)));
            end
        endfunction

        function int min_loading(const ref int loading [0:255]);
            int result = 10;
            for (int k = 1; k < 256; k++)
                if (loading[k] < result)
                    result = loading[k];
            return result;
        endfunction

        function real tone_snr_db(int k);
            if (error_samples == 0 || error_power[k] == 0.0)
                return 99.0;
            return 10.0 * $log10(4096.0 * 4096.0 * error_samples / error_power[k]);
        endfunction

        function void clear_statistics();
            for (int k = 0; k < 256; k++)
                error_power[k] = 0.0;
            error_samples = 0;
        endfunction
    endclass

    // far transmitter to the chip's ADC: FIR, gain, noise, interferer, echo of the chip's own DAC,
    // and a sample-clock offset
    class line_channel;
        sample_source source;
        real gain = 0.65;
        real noise_rms = 0.3;
        real line_taps [$];
        real echo_taps [$];
        real offset_ppm = 0.0;
        real far_time = 0.0;
        real tone_amplitude = 0.0;
        int tone_index = 0;
        // a resonance of the line, which scales one tone of the far signal
        int boost_index = 0;
        real boost_gain = 1.0;
        longint chip_samples = 0;

        real far_ring [0:1023];
        longint far_count = 0;
        real line_history [0:15];
        int echo_history [0:63];
        int seed;
        longint clip_count = 0;
        real echo_power = 0.0;
        longint echo_samples = 0;

        // tones of the last four far symbols, each from its first far sample on
        real segment_re [0:3][0:255];
        real segment_im [0:3][0:255];
        longint segment_first [0:3];
        real segment_origin [0:3];
        int segments = 0;
        longint source_segment = -1;

        function new(sample_source source, int seed);
            this.source = source;
            this.seed = seed == 0 ? 1 : seed;
            line_taps = '{1.0, 0.15, -0.06, 0.02};
            echo_taps = '{0.0, 0.0, 0.0};
            foreach (line_history[i])
                line_history[i] = 0.0;
            foreach (echo_history[i])
                echo_history[i] = 0;
            far_time = 40.0;
        endfunction

        // xorshift32, so that a run repeats exactly whatever the simulator's seed
        function real uniform();
            bit [31:0] state = seed;
            state ^= state << 13;
            state ^= state >> 17;
            state ^= state << 5;
            seed = state;
            return (real'(state) + 1.0) / 4294967297.0;
        endfunction

        function real gaussian();
            real u1 = uniform();
            real u2 = uniform();
            return $sqrt(-2.0 * $ln(u1)) * $cos(2.0 * 3.14159265358979323846 * u2);
        endfunction

        // far sample after the line FIR
        function void far_step();
            real value = source.next_sample();
            real sum = 0.0;
            if (source.segment != source_segment) begin
                int slot = segments & 3;
                for (int k = 0; k < 256; k++) begin
                    segment_re[slot][k] = source.tone_re[k] * (k == boost_index ? boost_gain : 1.0);
                    segment_im[slot][k] = source.tone_im[k] * (k == boost_index ? boost_gain : 1.0);
                end
                segment_first[slot] = far_count;
                segment_origin[slot] = real'(far_count) - source.tone_time;
                source_segment = source.segment;
                segments++;
            end
            if (boost_index > 0) begin
                real angle = 2.0 * 3.14159265358979323846 * boost_index * source.tone_time / 512.0;
                value += (boost_gain - 1.0) * (source.tone_re[boost_index] * $cos(angle) -
                                               source.tone_im[boost_index] * $sin(angle));
            end
            for (int i = 15; i > 0; i--)
                line_history[i] = line_history[i - 1];
            line_history[0] = value;
            foreach (line_taps[i])
                sum += line_taps[i] * line_history[i];
            far_ring[far_count & 1023] = sum;
            far_count++;
        endfunction

        // far signal ahead of the FIR at any far time, from the tones of the symbol that holds it.
        // A time between two symbols belongs to the earlier one, so only the later prefix sees it
        function real tone_value(real time_position);
            longint whole = longint'($floor(time_position));
            for (int back = 1; back <= 4 && back <= segments; back++) begin
                int slot = (segments - back) & 3;
                if (segment_first[slot] <= whole) begin
                    real offset = time_position - segment_origin[slot];
                    real angle = 2.0 * 3.14159265358979323846 * (offset - 512.0 * $floor(offset / 512.0)) / 512.0;
                    real step_re = $cos(angle);
                    real step_im = $sin(angle);
                    real turn_re = step_re;
                    real turn_im = step_im;
                    real sum = 0.0;
                    for (int k = 1; k < 256; k++) begin
                        real next_re = turn_re * step_re - turn_im * step_im;
                        sum += segment_re[slot][k] * turn_re - segment_im[slot][k] * turn_im;
                        turn_im = turn_re * step_im + turn_im * step_re;
                        turn_re = next_re;
                    end
                    return sum;
                end
            end
            return 0.0;
        endfunction

        // far line signal at a far time, exact at every fraction
        function real far_value(real time_position);
            longint whole = longint'($floor(time_position));
            real sum = 0.0;
            if (time_position - whole < 1.0e-12)
                return far_ring[whole & 1023];
            foreach (line_taps[i])
                sum += line_taps[i] * tone_value(time_position - i);
            return sum;
        endfunction

        // one chip sample period: the chip's DAC word in, the chip's ADC word out
        function int step(int dac_word);
            real value;
            real echo = 0.0;
            int word;
            for (int i = 63; i > 0; i--)
                echo_history[i] = echo_history[i - 1];
            echo_history[0] = dac_word;
            foreach (echo_taps[i])
                echo += echo_taps[i] * echo_history[i];
            echo_power += echo * echo;
            echo_samples++;
            far_time += 1.0 + offset_ppm * 1.0e-6;
            while (far_count <= longint'($floor(far_time)) + 30)
                far_step();
            value = gain * far_value(far_time) + echo;
            if (noise_rms > 0.0)
                value += noise_rms * gaussian();
            if (tone_amplitude > 0.0)
                value += tone_amplitude * $cos(2.0 * 3.14159265358979323846 * tone_index * chip_samples / 512.0);
            chip_samples++;
            word = $rtoi($floor(value + 0.5));
            if (word > 2047 || word < -2048)
                clip_count++;
            if (word > 2047)
                word = 2047;
            if (word < -2048)
                word = -2048;
            return word;
        endfunction
    endclass

endpackage
