module raintree_bench_selftest;
    timeunit 1ns;
    timeprecision 1ps;

    import raintree_tb_pkg::*;

    // modem a stands where the chip's downhole side stands: it faces downhole, its DAC words are
    // 12-bit and reach b unchanged, and b, which faces uphole, reaches a through the line channel and
    // a 12-bit ADC
    neighbour_modem a;
    neighbour_modem b;
    line_channel line;
    longint sample = 0;
    int a_starts_seen = 1;
    int b_starts_seen = 1;

    function automatic int dac_word(real value);
        int word = $rtoi($floor(value + 0.5));
        if (word > 2047)
            word = 2047;
        if (word < -2048)
            word = -2048;
        return word;
    endfunction

    task automatic run_symbols(int count);
        for (longint i = 0; i < count * SYMBOL; i++) begin
            int word = dac_word(a.tx_sample());
            b.rx_sample(word, sample * 40);
            a.rx_sample(line.step(word), sample * 40);
            sample++;
            if (a.link_starts > a_starts_seen || b.link_starts > b_starts_seen) begin
                a_starts_seen = a.link_starts;
                b_starts_seen = b.link_starts;
                a.sink.allow_gap();
                b.sink.allow_gap();
            end
        end
    endtask

    task automatic wait_synced(int limit, string what);
        for (int i = 0; i < limit; i++) begin
            if (a.state == LINK_DATA && b.state == LINK_DATA && !a.syncing && !b.syncing)
                return;
            run_symbols(1);
        end
        bench_error($sformatf("%s: link not up after %0d symbols (a %s, b %s)", what, limit,
                              state_name(a.state), state_name(b.state)));
    endtask

    task automatic wait_maps(int limit, string what);
        for (int i = 0; i < limit; i++) begin
            if (!a.rx_change && !b.rx_change && !a.map_request && !b.map_request && !a.tx_apply && !b.tx_apply)
                return;
            run_symbols(1);
        end
        bench_error($sformatf("%s: map change not resolved after %0d symbols", what, limit));
    endtask

    function automatic void check_maps(string what);
        for (int k = 1; k < 256; k++) begin
            if (a.tx_map[k] != b.rx_map[k] || b.tx_map[k] != a.rx_map[k]) begin
                bench_error($sformatf("%s: the two ends disagree on the loading of tone %0d", what, k));
                return;
            end
        end
    endfunction

    function automatic void check_crc();
        bit [31:0] crc = 32'hFFFFFFFF;
        string text = "123456789";
        for (int i = 0; i < 9; i++)
            for (int j = 7; j >= 0; j--)
                crc = crc_update(crc, text[i][j]);
        if (~crc != 32'hFC891918)
            bench_error($sformatf("CRC-32 of the check string is %08x", ~crc));
    endfunction

    // the descrambler recovers the frame bits from any history after 23 bits
    function automatic void check_scrambler();
        neighbour_modem modem = new("scrambler", 1, 2, 0, FACES_UPHOLE);
        frame_bits_t sent;
        frame_bits_t received;
        bit [22:0] history = '1;
        bit [22:0] wrong = 23'h2AAAAA;
        int mismatches = 0;
        for (int i = 0; i < 600; i++)
            sent[i] = (i % 7 == 0) || (i % 11 == 3);
        received = sent;
        modem.scramble(received, 600, history);
        if (received == sent)
            bench_error("the scrambler left the bits unchanged");
        modem.descramble(received, 600, wrong);
        for (int i = 0; i < 600; i++)
            if (received[i] != sent[i]) begin
                mismatches++;
                if (i >= 23)
                    bench_error($sformatf("the descrambler differs at bit %0d, past its 23-bit history", i));
            end
        if (mismatches == 0)
            bench_error("a wrong descrambler history corrupted no bit");
        if (history != wrong)
            bench_error("scrambler and descrambler histories differ after the same bits");
    endfunction

    // every tone alone, read at fractions spread over the whole sample period, against its exact value
    function automatic void check_tones();
        real worst = 1.0e30;
        int worst_tone = 0;
        for (int tone = 1; tone < 256; tone++) begin
            tone_source tones = new();
            line_channel drift = new(tones, 5);
            real signal = 0.0;
            real error = 0.0;
            foreach (tones.amplitude[k])
                tones.amplitude[k] = k == tone ? 8.0 : 0.0;
            tones.set_tones();
            drift.line_taps = '{1.0};
            drift.far_time = 100.0;
            for (int n = 0; n < 610; n++) begin
                real exact;
                drift.far_time += 1.0 + 1.0 / 61.0;
                while (drift.far_count <= longint'($floor(drift.far_time)) + 30)
                    drift.far_step();
                exact = tones.value(drift.far_time);
                signal += exact * exact;
                error += (drift.far_value(drift.far_time) - exact) ** 2;
            end
            if (signal / error < worst) begin
                worst = signal / error;
                worst_tone = tone;
            end
        end
        $display("far line error at least %.1f dB below each tone (tone %0d worst)", 10.0 * $log10(worst), worst_tone);
        if (worst < 1.0e10)
            bench_error($sformatf("the far line value of tone %0d is less than 100 dB from exact", worst_tone));
    endfunction

    // training symbols through the line FIR at 50 ppm, against a direct sum over the tones, across symbol
    // boundaries: TRAIN symbols of the pattern A, A, B, B between READY symbols (B)
    function automatic void check_symbols();
        neighbour_modem far = new("far end", 3, 4, 0, FACES_UPHOLE);
        line_channel drift = new(far, 5);
        real signal = 0.0;
        real error = 0.0;
        drift.far_time = 40.3;
        for (int n = 0; n < 6 * SYMBOL; n++) begin
            real exact = 0.0;
            drift.far_time += 1.0 + 50.0e-6;
            while (drift.far_count <= longint'($floor(drift.far_time)) + 30) begin
                if (drift.far_count % SYMBOL == 0)
                    far.state = (drift.far_count / SYMBOL) % 2 ? LINK_READY : LINK_TRAIN;
                drift.far_step();
            end
            foreach (drift.line_taps[i]) begin
                real time_position = drift.far_time - i;
                longint symbol = longint'($floor(time_position)) / SYMBOL;
                real position = time_position - symbol * SYMBOL - PREFIX;
                real sign = (symbol % 2 || (symbol >> 1) % 2) ? -1.0 : 1.0;
                for (int k = 1; k < 256; k++) begin
                    real angle = 2.0 * 3.14159265358979323846 * k * position / 512.0;
                    exact += drift.line_taps[i] * sign * TX_SCALE * (far.own_i[k] * $cos(angle) - far.own_q[k] * $sin(angle));
                end
            end
            signal += exact * exact;
            error += (drift.far_value(drift.far_time) - exact) ** 2;
        end
        $display("far line error %.1f dB below the symbols at 50 ppm", 10.0 * $log10(signal / error));
        if (signal / error < 1.0e10)
            bench_error("the far line value of the symbols is less than 100 dB from exact");
    endfunction

    // a receiver must not take its own training for the far end's, in either direction
    function automatic void check_sequences();
        neighbour_modem up = new("sequence U", 5, 6, 0, FACES_UPHOLE);
        neighbour_modem down = new("sequence D", 6, 5, 0, FACES_DOWNHOLE);
        real up_re [0:255];
        real up_im [0:255];
        real down_re [0:255];
        real down_im [0:255];
        real correlation;
        if (SEQUENCE_U_SEED == 0 || SEQUENCE_D_SEED == 0)
            bench_error("a training seed of 0 stops the PRBS9");
        for (int k = 0; k < 256; k++) begin
            up_re[k] = up.own_i[k];
            up_im[k] = up.own_q[k];
            down_re[k] = down.own_i[k];
            down_im[k] = down.own_q[k];
        end
        correlation = up.training_correlation(up_re, up_im);
        $display("training sequences U and D correlate at %.4f", correlation);
        if (correlation > 0.1 || correlation < -0.1)
            bench_error($sformatf("a receiver that faces uphole correlates its own training at %.4f", correlation));
        if (up.training_correlation(down_re, down_im) < 0.999 || down.training_correlation(up_re, up_im) < 0.999)
            bench_error("a receiver does not take the far training at full correlation");
    endfunction

    // A receiver takes no boundary from windows whose samples mostly stay within the signal level, however
    // well their prefix correlates, and takes one from the same symbols at full level. The weak symbols
    // stand for the canceller's residue of a side's own transmit signal while its far end is silent.
    function automatic void check_quiet_acquisition();
        real scale [2] = '{0.055, 1.0};
        for (int trial = 0; trial < 2; trial++) begin
            neighbour_modem far = new("quiet far end", 7, 8, 0, FACES_UPHOLE);
            neighbour_modem near = new("quiet receiver", 8, 7, 0, FACES_DOWNHOLE);
            for (int n = 0; n < 6 * SYMBOL; n++)
                near.rx_sample(dac_word(scale[trial] * far.tx_sample()), n * 40);
            $display("training at %.3f of its level: the receiver %0s", scale[trial],
                     near.locked ? "locked to the far boundary" : "took no boundary");
            if (near.locked != (trial == 1))
                bench_error($sformatf("training at %.3f of its level %0s a boundary", scale[trial],
                                      near.locked ? "gave" : "gave no"));
        end
    endfunction

    // The training pattern of each facing by the count of symbols sent, in ACQUIRE and TRAIN, and B in every
    // READY symbol. The count runs on through READY.
    function automatic void check_patterns();
        int states [16] = '{LINK_ACQUIRE, LINK_ACQUIRE, LINK_ACQUIRE, LINK_ACQUIRE, LINK_ACQUIRE, LINK_TRAIN,
                            LINK_TRAIN, LINK_READY, LINK_READY, LINK_READY, LINK_TRAIN, LINK_TRAIN, LINK_TRAIN,
                            LINK_ACQUIRE, LINK_ACQUIRE, LINK_TRAIN};
        for (int facing = 0; facing < 2; facing++) begin
            neighbour_modem sender = new("pattern sender", 9, 10, 0, facing == 1);
            neighbour_modem receiver = new("pattern receiver", 10, 9, 0, facing == 0);
            string seen = "";
            string expected = "";
            for (int n = 0; n < 16; n++) begin
                real body [0:511];
                real bin_re [0:255];
                real bin_im [0:255];
                bit pattern_b = facing == 1 ? (n >> 1) % 2 : n % 2;
                sender.state = states[n];
                for (int i = 0; i < SYMBOL; i++) begin
                    real value = sender.tx_sample();
                    if (i >= PREFIX)
                        body[i - PREFIX] = value;
                end
                receiver.demodulate(body, bin_re, bin_im);
                seen = {seen, receiver.training_correlation(bin_re, bin_im) < 0.0 ? "B" : "A"};
                expected = {expected, (states[n] == LINK_READY || pattern_b) ? "B" : "A"};
            end
            $display("facing %0s: training %0s (expected %0s)", facing ? "uphole" : "downhole", seen, expected);
            if (seen != expected)
                bench_error($sformatf("a sender facing %0s sends %0s, not its pattern %0s", facing ? "uphole" : "downhole",
                                      seen, expected));
        end
    endfunction

    // symbols of a far end that faces uphole, as 544 words: training A, training B, a frame, training A at a
    // fifth of its level (no verdict) and a silent symbol
    function automatic void far_symbol(neighbour_modem receiver, byte kind, inout int seed, ref int words [0:543]);
        real point_re [0:255];
        real point_im [0:255];
        real samples [0:511];
        real scale = kind == "B" ? -1.0 : kind == "n" ? 0.2 : kind == "0" ? 0.0 : 1.0;
        point_re[0] = 0.0;
        point_im[0] = 0.0;
        for (int k = 1; k < 256; k++) begin
            point_re[k] = scale * receiver.far_i[k];
            point_im[k] = scale * receiver.far_q[k];
            if (kind == "F") begin
                seed = seed * 1103515245 + 12345;
                point_re[k] = seed[30] ? GAIN[2] : -GAIN[2];
                seed = seed * 1103515245 + 12345;
                point_im[k] = seed[30] ? GAIN[2] : -GAIN[2];
            end
        end
        receiver.modulate(point_re, point_im, samples);
        for (int i = 0; i < 512; i++)
            words[PREFIX + i] = dac_word(samples[i]);
        for (int i = 0; i < PREFIX; i++)
            words[i] = words[512 + i];
    endfunction

    // A receiver with TRAIN_LEN 2 takes the far end's first symbol of training, from first, as the first of its
    // run and then the symbols of script, the first in TRAIN and the rest in READY. After each symbol of the
    // script its count of B received must be the digit of counts.
    function automatic void check_row(string what, byte first, string script, string counts);
        neighbour_modem receiver = new("row receiver", 12, 13, 0, FACES_DOWNHOLE);
        int words [0:543];
        int seed = 1;
        longint count = 0;
        string seen = "";
        receiver.train_len = 2;
        receiver.ready_waits = 1;
        receiver.check_far = 0;
        for (int n = 0; n < 12 && receiver.state == LINK_ACQUIRE; n++) begin
            far_symbol(receiver, first, seed, words);
            for (int i = 0; i < SYMBOL; i++)
                receiver.rx_sample(words[i], 40 * count++);
        end
        if (receiver.state != LINK_TRAIN || receiver.train_count != 1) begin
            bench_error($sformatf("%s: the receiver is in %s with %0d training symbols after acquisition", what,
                                  state_name(receiver.state), receiver.train_count));
            return;
        end
        for (int n = 0; n < script.len(); n++) begin
            far_symbol(receiver, script[n], seed, words);
            for (int i = 0; i < SYMBOL; i++)
                receiver.rx_sample(words[i], 40 * count++);
            seen = {seen, $sformatf("%0d", receiver.b_received)};
        end
        $display("%s: %c then %0s gives B received %0s (expected %0s), state %s", what, first, script, seen, counts,
                 state_name(receiver.state));
        if (seen != counts || receiver.state != LINK_READY)
            bench_error($sformatf("%s: B received %0s in %s, expected %0s in READY", what, seen, state_name(receiver.state),
                                  counts));
    endfunction

    function automatic void check_rows();
        check_row("pattern A, A, B, B, then READY", "A", "ABBAABBAABBBBBB", "000000000001234");
        check_row("pattern A, A, B, B from its B", "B", "BAABBAABBBB", "00000000012");
        check_row("pattern A, B, then READY", "A", "BABABABBBB", "0000000012");
        check_row("first symbol B, far end in READY", "B", "BBBBB", "01234");
        check_row("training A repeated", "A", "AAA", "012");
        check_row("row broken by a frame, no verdict and a silent symbol", "A", "ABBFBBBnBBB0BBB", "000000111122223");
        check_row("frame after an A", "A", "ABAF", "0004");
    endfunction

    initial begin
        longint down_before;
        longint up_before;
        check_crc();
        check_scrambler();
        check_tones();
        check_symbols();
        check_sequences();
        check_quiet_acquisition();
        check_patterns();
        check_rows();

        a = new("modem a", 11, 22, 16'hFF00, FACES_DOWNHOLE);
        b = new("modem b", 22, 11, 16'h0123, FACES_UPHOLE);
        line = new(b, 7);
        b.far_clips = 1;
        b.check_far = 1;
        a.far_clips = 0;
        a.check_far = 0;
        a.window_early = 2;
        a.exact_input = 0;
        line.gain = 0.2;
        line.noise_rms = 0.1;

        // start-up and SYNC
        wait_synced(60, "start-up");
        run_symbols(6);
        $display("start-up: a %0d bytes in, b %0d bytes in", a.sink.delivered, b.sink.delivered);
        if (a.sink.delivered == 0 || b.sink.delivered == 0)
            bench_error("no data after start-up");

        // full loading both ways, one lost map frame each way
        a.corrupt_map_fragment = 3;
        a.corrupt_map_rounds = 1;
        a.drop_map_fragment = 5;
        a.drop_map_rounds = 1;
        a.request_uniform_map(10);
        b.request_uniform_map(10);
        run_symbols(4);
        wait_maps(80, "full loading");
        check_maps("full loading");
        if (a.min_loading(a.tx_map) != 10 || b.min_loading(b.tx_map) != 10)
            bench_error("full loading not reached");
        if (a.rx_rounds < 2 || b.rx_rounds < 2)
            bench_error("a lost map frame did not cost a second round");
        a.measure = 1;
        b.measure = 1;
        down_before = b.sink.delivered;
        up_before = a.sink.delivered;
        run_symbols(12);
        $display("full load: %0d and %0d bytes in 12 symbols, longest gap %0d and %0d cycles, fewest bits %0d and %0d",
                 b.sink.delivered - down_before, a.sink.delivered - up_before, b.longest_new_gap, a.longest_new_gap,
                 b.fewest_new_bits, a.fewest_new_bits);
        if (b.longest_new_gap != SYMBOL * 40 || b.fewest_new_bits != 2550)
            bench_error("full-load symbols did not each carry a new frame of 2550 bits");
        a.measure = 0;
        b.measure = 0;

        // Go-Back-N after lost data frames, and a receiver that takes little
        a.corrupt_data_frames = 3;
        run_symbols(20);
        if (a.go_backs == 0)
            bench_error("lost frames caused no Go-Back-N");
        b.rx_take_limit = 40;
        run_symbols(30);
        b.rx_take_limit = -1;
        run_symbols(10);

        // lower loading with data in flight, then a proposal with 0-bit tones
        begin
            int loading [0:255];
            for (int k = 0; k < 256; k++)
                loading[k] = k == 0 ? 0 : (k >= 40 && k < 48) ? 0 : 4;
            b.request_map(loading);
        end
        wait_maps(60, "reduced loading");
        run_symbols(6);
        check_maps("reduced loading");
        b.request_uniform_map(6);
        wait_maps(60, "reloading");
        run_symbols(4);
        check_maps("reloading");

        // a reset of one end restarts its byte numbers at 0
        b.reset_neighbour();
        wait_synced(100, "after a reset of b");
        run_symbols(10);
        $display("after reset: a retrains %0d, b retrains %0d, gaps %0d and %0d", a.retrains, b.retrains,
                 a.sink.gaps, b.sink.gaps);

        // RETRAIN_LIMIT 4 with ends that train 2 and 24 symbols: a enters DATA while b still sends B, and
        // the first frame after each entry passes at both ends
        begin
            int starts_a;
            int starts_b;
            int failed_a;
            int failed_b;
            int passed_a;
            int passed_b;
            a.retrain_limit = 4;
            b.retrain_limit = 4;
            a.train_len = 2;
            b.train_len = 24;
            a.reset_neighbour();
            b.reset_neighbour();
            failed_a = a.first_frames_failed;
            failed_b = b.first_frames_failed;
            passed_a = a.first_frames_passed;
            passed_b = b.first_frames_passed;
            starts_a = a.link_starts;
            starts_b = b.link_starts;
            wait_synced(80, "RETRAIN_LIMIT 4");
            run_symbols(20);
            $display("RETRAIN_LIMIT 4: link starts a %0d b %0d, B symbols not counted a %0d b %0d",
                     a.link_starts - starts_a, b.link_starts - starts_b, a.data_b_skipped, b.data_b_skipped);
            if (a.link_starts - starts_a != 1 || b.link_starts - starts_b != 1 || a.state != LINK_DATA ||
                b.state != LINK_DATA)
                bench_error("RETRAIN_LIMIT 4: an end left DATA on the far end's last B symbols");
            $display("first frames after the entry: a %0d passed %0d failed, b %0d passed %0d failed, frames sliced in READY a %0d b %0d",
                     a.first_frames_passed - passed_a, a.first_frames_failed - failed_a, b.first_frames_passed - passed_b,
                     b.first_frames_failed - failed_b, a.ready_frames_sliced, b.ready_frames_sliced);
            if (a.first_frames_passed - passed_a != 1 || b.first_frames_passed - passed_b != 1 ||
                a.first_frames_failed != failed_a || b.first_frames_failed != failed_b)
                bench_error("RETRAIN_LIMIT 4: the first frame after an entry to DATA failed its CRC");
        end

        $display("delivered: a to b %0d bytes, b to a %0d bytes; go-backs a %0d b %0d; clipped %0d; bad a %0d b %0d",
                 b.sink.delivered, a.sink.delivered, a.go_backs, b.go_backs, b.clipped_samples, a.rx_bad, b.rx_bad);
        if (error_count == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL (%0d errors)", error_count);
        $finish;
    end
endmodule
