    // checks on the built half at every tx_valid
    logic [31:0] expect_a [256];
    logic [31:0] expect_b [256];
    int          built_half;
    int          checked_a;
    int          checked_b;
    logic        check_training;

    logic [1:0] built_mode;

    always_ff @(posedge clk) begin
        if (ifft_req) begin
            built_half <= int'(ifft_half);
        end
        if (dut.tx_go) begin
            built_mode <= dut.tx_mode;
        end
    end

    always @(posedge clk) begin
        if (tx_valid && check_training && built_mode != 2'd2) begin
            int mismatches;
            mismatches = 0;
            for (int i = 0; i < 256; i++) begin
                if (txbuf[built_half * 256 + i] != ((built_mode == 2'd1) ? expect_b[i] : expect_a[i])) begin
                    mismatches++;
                end
            end
            if (mismatches != 0) begin
                fail($sformatf("training symbol %0d: %0d words differ", built_mode, mismatches));
            end
            if (built_mode == 2'd1) begin
                checked_b++;
            end else begin
                checked_a++;
            end
        end
    end

    task automatic load_training_expect();
        logic [31:0] both [512];
        $readmemh({vectors, "/tx_train_", side, ".hex"}, both);
        for (int i = 0; i < 256; i++) begin
            expect_a[i] = both[i];
            expect_b[i] = both[256 + i];
        end
    endtask

    task automatic reach_data(input int limit_symbols);
        run = 1'b1;
        wait_state(3'd4, limit_symbols * PERIOD);
    endtask

    // fragments from the far end into the pending transmit map
    task automatic send_fragments(input int loadings [256]);
        for (int f = 0; f < 8; f++) begin
            @(negedge clk);
            frag_valid = 1'b1;
            frag_index = 3'(f);
            for (int i = 0; i < 32; i++) begin
                frag_data[127 - 4 * i -: 4] = 4'(loadings[32 * f + i]);
            end
            do begin
                @(posedge clk);
                #0.1;
            end while (!frag_taken);
            @(negedge clk);
            frag_valid = 1'b0;
            wait_cycles(3);
        end
        @(negedge clk);
        frag_apply = 1'b1;
        @(negedge clk);
        frag_apply = 1'b0;
    endtask

    // (1) transmit pass at a given map against the reference points
    task automatic test_tx();
        logic [3:0]  map_nibbles [256];
        logic        file_bits [2600];
        logic [31:0] expect_words [256];
        logic [11:0] cap_file [1];
        int          loadings [256];
        int          cap;
        int          half;
        int          mismatches;
        int          taken_bits;

        load_training_expect();
        check_training = 1'b1;
        $readmemh({vectors, "/tx_map.hex"}, map_nibbles);
        $readmemh({vectors, "/tx_bits.hex"}, file_bits);
        $readmemh({vectors, "/tx_expect_", side, ".hex"}, expect_words);
        $readmemh({vectors, "/tx_cap.hex"}, cap_file);
        cap = int'(cap_file[0]);
        for (int k = 0; k < 256; k++) begin
            loadings[k] = int'(map_nibbles[k]);
        end
        stall_tx = 1'b1;
        map_cap  = 4'd2;

        reach_data(40);
        wait_cycles(3 * PERIOD);
        if (checked_a < 3 || checked_b < 8) begin
            fail($sformatf("training symbols checked: %0d A, %0d B", checked_a, checked_b));
        end
        if (tx_cap != 12'd510) begin
            fail($sformatf("start-up capacity %0d", tx_cap));
        end

        send_fragments(loadings);

        // the first frame at the new map
        do begin
            @(posedge clk);
        end while (!(tx_frame_start && dut.tx_sel == 1'b1));
        #0.1;
        if (int'(tx_cap) != cap) begin
            fail($sformatf("capacity %0d, reference %0d", tx_cap, cap));
        end
        for (int j = 0; j < 2600; j++) begin
            stream[(stream_pos + j) % 8192] = file_bits[j];
        end
        taken_bits = stream_pos;
        do begin
            @(posedge clk);
        end while (!tx_valid);
        half = built_half;
        taken_bits = stream_pos - taken_bits;
        if (taken_bits != cap) begin
            fail($sformatf("bits taken %0d, capacity %0d", taken_bits, cap));
        end
        mismatches = 0;
        for (int i = 0; i < 256; i++) begin
            if (txbuf[half * 256 + i] != expect_words[i]) begin
                mismatches++;
                if (mismatches < 20) begin
                    $display("  word %0d tone %0d b %0d: %08x, reference %08x", i, rev8(i), map_nibbles[rev8(i)], txbuf[half * 256 + i], expect_words[i]);
                end
            end
        end
        if (mismatches != 0) begin
            fail($sformatf("%0d transmit words differ from the reference", mismatches));
        end
        $display("tx: capacity %0d, %0d words compared, %0d training A and %0d B symbols checked",
                 cap, 256, checked_a, checked_b);
    endtask

    // (2) and (3) start-up, training convergence, slicing, retrain
    int train_symbols;
    int ready_builds;
    logic dumped;

    // the first training pass, for the comparison with the project model
    always @(posedge clk) begin
        if (dut.rx_pass_done && dut.pass == 3'd0 && !dumped) begin
            logic [31:0] bin_words [256];
            for (int i = 0; i < 256; i++) begin
                bin_words[i] = rxbuf[int'(dut.rx_symbol_half) * 256 + i];
            end
            $writememh({vectors, "/rx_bins_", side, ".hex"}, bin_words);
            $writememh({vectors, "/rx_tones_", side, ".hex"}, tones);
            dumped = 1'b1;
        end
    end

    // the first symbol of TRAIN is passed in ACQUIRE, which the side leaves when it is not its own signal
    logic [2:0] state_before;

    always @(posedge clk) begin
        state_before <= state;
        if ((bins_ready && state == 3'd2) || (state == 3'd2 && state_before == 3'd1)) begin
            train_symbols++;
        end
        if (dut.tx_go && state == 3'd3) begin
            ready_builds++;
        end
    end

    task automatic test_startup();
        int  first_data;
        int  good_before;
        int  bad_before;
        real worst;
        int  loads_bad;
        int  c_train;
        int  c_ready;

        map_cap = 4'd2;
        run     = 1'b1;
        wait_state(3'd3, 40 * PERIOD);

        // equalizer against 256 / H
        worst     = 0.0;
        loads_bad = 0;
        for (int k = 1; k < 256; k++) begin
            real den;
            real w_re;
            real w_im;
            real err;
            den  = chan_re[k] * chan_re[k] + chan_im[k] * chan_im[k];
            w_re = 256.0 * chan_re[k] / den;
            w_im = -256.0 * chan_im[k] / den;
            err  = ($itor($signed(tones[k][15:0])) - w_re) ** 2 + ($itor($signed(tones[k][31:16])) - w_im) ** 2;
            err  = $sqrt(err) / $sqrt(w_re * w_re + w_im * w_im);
            if (err > worst) begin
                worst = err;
            end
            if (tones[k][63:48] != 16'h2222) begin
                loads_bad++;
            end
        end
        $display("startup: worst equalizer error after training %f", worst);
        if (worst > 0.01) begin
            fail("equalizer did not converge");
        end
        if (loads_bad != 0) begin
            fail($sformatf("%0d tone words without the start-up loading", loads_bad));
        end

        wait_state(3'd4, 20 * PERIOD);
        first_data = symbols;
        wait_cycles(3 * PERIOD);
        good_before = int'(good_count);
        bad_before  = int'(bad_count);
        wait_cycles(10 * PERIOD);
        $display("startup: %0d good and %0d bad frames in 10 data symbols",
                 int'(good_count) - good_before, int'(bad_count) - bad_before);
        if (int'(good_count) - good_before < 9 || bad_count != 16'(bad_before)) begin
            fail("data frames not sliced exactly");
        end

        // state sequence and lengths
        if (state_log.size() < 4 || state_log[0] != 1 || state_log[1] != 2 || state_log[2] != 3 || state_log[3] != 4) begin
            fail("start-up sequence is not ACQUIRE TRAIN READY DATA");
        end else begin
            c_train = state_cycle[2] - state_cycle[1];
            c_ready = state_cycle[3] - state_cycle[2];
            $display("startup: %0d symbols received in TRAIN, %0d B symbols built in READY (%0d cycles)",
                     train_symbols, ready_builds, c_ready);
            if (train_symbols != int'(train_len)) begin
                fail("TRAIN did not take TRAIN_LEN symbols");
            end
            if (ready_builds < 8) begin
                fail("READY left before 8 B symbols were built");
            end
        end

        // far end restarts: the link must drop after RETRAIN_LIMIT symbols and come back
        far_mode = 0;
        c_train  = cycle;
        wait_state(3'd1, 40 * PERIOD);
        $display("startup: retrain after %0d symbols", (cycle - c_train) / PERIOD);
        if ((cycle - c_train) / PERIOD < int'(retrain_limit) - 1 || (cycle - c_train) / PERIOD > int'(retrain_limit) + 2) begin
            fail("retrain not after RETRAIN_LIMIT symbols");
        end
        wait_state(3'd4, 40 * PERIOD);
        good_before = int'(good_count);
        wait_cycles(6 * PERIOD);
        $display("startup: after the retrain %0d good frames in 6 symbols, bad %0d", int'(good_count) - good_before, bad_count);
        if (int'(good_count) - good_before < 4) begin
            fail("no frames after the retrain");
        end
    endtask

    // (4) 50 ppm sample-clock offset through window moves
    task automatic test_drift();
        int good_before;
        int bad_before;
        int moves_before;
        real offset_start;
        real offset_end;
        real rate;

        drift    = 0.0272;
        map_cap  = 4'd2;
        stall_rx = 1'b1;
        reach_data(40);
        wait_cycles(3 * PERIOD);
        good_before  = int'(good_count);
        bad_before   = int'(bad_count);
        moves_before = int'(move_count);
        // the equalizer took up the offset reached in training, so the tracker follows the change from here
        offset_start = tau_far + $itor(dut.tau) / 65536.0;
        wait_cycles(90 * PERIOD);
        offset_end = tau_far + $itor(dut.tau) / 65536.0;
        rate = $itor(dut.u_track.rate) / 16777216.0;
        $display("drift: %0d window moves, %0d good and %0d bad frames in 90 symbols, offset moved %f, rate %f",
                 int'(move_count) - moves_before, int'(good_count) - good_before, int'(bad_count) - bad_before,
                 offset_end - offset_start, rate);
        if (-rate < 0.95 * drift || -rate > 1.05 * drift) begin
            fail("tracked rate is not the far end's drift");
        end
        if (int'(move_count) - moves_before < 2) begin
            fail("fewer than two window moves");
        end
        if (bad_count != 16'(bad_before) || int'(good_count) - good_before < 88) begin
            fail("frames lost while tracking");
        end
        // the equalizer shares the phase slope with the tracker, so only a bounded wander is allowed
        if (offset_end - offset_start > 0.1 || offset_start - offset_end > 0.1) begin
            fail("tracked offset drifted from the far end's");
        end
    endtask

    // (4b) the same offset at 10 bits on every tone, after the unit's own tone-map change
    task automatic test_drift10();
        int  good_before;
        int  bad_before;
        int  moves_before;
        int  start_symbol;
        int  frames;
        int  entry;
        real rate;

        drift   = 0.0272;
        map_cap = 4'd10;
        reach_data(40);
        entry = symbols;
        do begin
            @(posedge clk);
        end while (!(rx_sel && !map_pending) && symbols < entry + 80);
        if (!rx_sel || map_pending) begin
            fail("the 10-bit map was not adopted");
            return;
        end
        $display("drift10: map adopted %0d symbols after DATA, capacity %0d", symbols - entry, dut.rx_cap_current);
        if (int'(dut.rx_cap_current) != 2550) begin
            fail("the adopted map is not 10 bits on every tone");
        end

        wait_cycles(2 * PERIOD);
        good_before  = int'(good_count);
        bad_before   = int'(bad_count);
        moves_before = int'(move_count);
        start_symbol = symbols;
        do begin
            @(posedge clk);
        end while ((int'(move_count) - moves_before < 3 || symbols - start_symbol < 110) && symbols - start_symbol < 200);
        wait_cycles(3 * PERIOD);
        frames = int'(good_count) - good_before + int'(bad_count) - bad_before;
        rate = $itor(dut.u_track.rate) / 16777216.0;
        $display("drift10: %0d good frames of %0d at 10 bits, %0d window moves, rate %f",
                 int'(good_count) - good_before, frames, int'(move_count) - moves_before, rate);
        if (int'(move_count) - moves_before < 3) begin
            fail("fewer than three window moves");
        end
        if (bad_count != 16'(bad_before) || frames < 110) begin
            fail("10-bit frames lost while tracking");
        end
        if (-rate < 0.95 * drift || -rate > 1.05 * drift) begin
            fail("tracked rate is not the far end's drift");
        end
    endtask

    // (5) tone-map change with a lost fragment and a second slicing pass
    int seconds;
    int apply_symbol;

    always @(posedge clk) begin
        if (rx_start && dut.pass == 3'd5) begin
            seconds++;
        end
    end

    // the far end applies a map from the symbol after all eight fragments came
    always @(posedge clk) begin
        if (far_frag_seen[0] && far_frag_seen[1] && far_frag_seen[2] && far_frag_seen[3]
            && far_frag_seen[4] && far_frag_seen[5] && far_frag_seen[6] && far_frag_seen[7]
            && symbol_phase == PERIOD / 3 - 10) begin
            for (int k = 0; k < 256; k++) begin
                far_map[k] = far_next_map[k];
            end
            for (int i = 0; i < 8; i++) begin
                far_frag_seen[i] = 1'b0;
            end
            apply_symbol = symbols;
        end
    end

    task automatic test_mapchange();
        int good_before;
        int bad_before;
        int cap;
        int burst_frags;
        int pending_start;

        map_cap       = 4'd6;
        far_frag_drop = 3;
        apply_symbol  = -1;
        seconds       = 0;
        reach_data(40);
        good_before = int'(good_count);
        bad_before  = int'(bad_count);
        wait_cycles(3 * PERIOD);
        bad_before = int'(bad_count);
        do begin
            @(posedge clk);
        end while (!map_pending);
        pending_start = symbols;
        cap = int'(dut.rx_cap_pending);
        $display("mapchange: proposal raised, capacity %0d", cap);

        // the fragments the unit sends carry its pending receive map
        burst_frags = 0;
        while (burst_frags < 8) begin
            @(posedge clk);
            if (tx_frame_start && tx_map) begin
                for (int i = 0; i < 32; i++) begin
                    int k;
                    k = int'(tx_map_frag) * 32 + i;
                    if (k > 0 && tx_map_data[127 - 4 * i -: 4] != (rx_sel ? tones[k][51:48] : tones[k][55:52])) begin
                        fail($sformatf("fragment %0d tone %0d differs from the pending map", tx_map_frag, k));
                    end
                end
                burst_frags++;
            end
        end

        do begin
            @(posedge clk);
        end while (map_pending && symbols < pending_start + 60);
        $display("mapchange: far end applied at symbol %0d, adopted at %0d, %0d second passes, rx_sel %0d",
                 apply_symbol, symbols, seconds, rx_sel);
        if (map_pending || rx_sel != 1'b1) begin
            fail("map not adopted");
        end
        if (apply_symbol < pending_start + 16) begin
            fail("the map was applied without the repeated fragment");
        end
        if (seconds < 1) begin
            fail("no second slicing pass");
        end
        wait_cycles(5 * PERIOD);
        if (bad_count != 16'(bad_before)) begin
            fail($sformatf("%0d bad symbols through the change", int'(bad_count) - bad_before));
        end
        if (int'(dut.rx_cap_current) != cap) begin
            fail("capacity of the adopted map");
        end
        good_before = int'(good_count);
        wait_cycles(5 * PERIOD);
        if (int'(good_count) - good_before < 4) begin
            fail("no frames at the new map");
        end
    endtask

    // (6) SPI tone access, with a write during the unit's read-modify-write
    int unit_write_cycle;
    int spi_write_cycle;
    int watch_addr;

    // the unit chooses each tone table access a cycle before it reaches the port
    logic port_from_rx;
    logic port_from_spi;

    always @(posedge clk) begin
        if (ram_en && ram_we && int'(ram_addr) == watch_addr) begin
            if (port_from_rx) begin
                unit_write_cycle = cycle;
            end else if (port_from_spi) begin
                spi_write_cycle = cycle;
            end
        end
        port_from_rx  <= dut.rx_ram_en;
        port_from_spi <= dut.spi_go;
    end

    task automatic test_spi();
        logic [63:0] rdata;
        logic        refused;
        logic [63:0] word_before;

        watch_addr = -1;

        // stopped: every field written
        tone_access(1'b1, 5, 4'b1111, 64'h2233_4455_6677_8899, rdata, refused);
        tone_access(1'b0, 5, 4'b0000, 64'd0, rdata, refused);
        if (rdata != 64'h2233_4455_6677_8899 || refused) begin
            fail($sformatf("stopped write read back %016x", rdata));
        end
        tone_access(1'b1, 6, 4'b0010, 64'h0000_abcd_0000_0000, rdata, refused);
        if (tones[6][47:32] != 16'habcd) begin
            fail("stopped SNR write");
        end

        map_cap = 4'd2;
        reach_data(40);
        wait_cycles(2 * PERIOD);

        // during a data pass, aim at the tone whose read-modify-write opens in this cycle
        do begin
            @(posedge clk);
        end while (!(dut.u_rx.mode == 2'd1 && dut.u_rx.ring[10] && dut.u_rx.live[1] && dut.u_rx.cur > 9'd40));
        watch_addr       = int'(dut.u_rx.cur) - 1;
        unit_write_cycle = -1;
        spi_write_cycle  = -1;
        word_before           = tones[watch_addr];
        tone_access(1'b1, watch_addr, 4'b0101, {8'h22, 8'h72, 16'h0, 32'h1234_5678}, rdata, refused);
        // check once the pass is past this tone, so a late write-back of the unit would show
        wait_cycles(48);
        $display("spi: tone %0d written by the unit at %0d and by SPI at %0d, word %016x",
                 watch_addr, unit_write_cycle, spi_write_cycle, tones[watch_addr]);
        if (!refused) begin
            fail("equalizer write while running not refused");
        end
        if (tones[watch_addr][55:48] != 8'h72) begin
            fail("SPI loading write lost");
        end
        if (tones[watch_addr][31:0] == 32'h1234_5678) begin
            fail("equalizer written by SPI while running");
        end
        if (unit_write_cycle < 0 || spi_write_cycle < unit_write_cycle) begin
            fail("SPI write did not wait for the open read-modify-write");
        end

        // read during a pass returns the stored word
        do begin
            @(posedge clk);
        end while (!(dut.u_rx.mode == 2'd1 && dut.u_rx.cur > 9'd100));
        tone_access(1'b0, 200, 4'b0000, 64'd0, rdata, refused);
        if (rdata != tones[200] || rdata[63:56] != 8'h22) begin
            fail($sformatf("read during a pass returned %016x", rdata));
        end
    endtask

    // (7) first proposal at MAP_CAP 10 on the clean channel
    task automatic test_proposal();
        int entry;
        int raised;

        map_cap = 4'd10;
        reach_data(40);
        entry = symbols;
        do begin
            @(posedge clk);
        end while (!map_pending && symbols < entry + 30);
        raised = symbols - entry;
        $display("proposal: raised %0d symbols after DATA with capacity %0d", raised, dut.rx_cap_pending);
        if (!map_pending) begin
            fail("no proposal");
        end else if (int'(dut.rx_cap_pending) != 2550) begin
            fail("first proposal is not 10 bits on every tone");
        end
        if (raised > 17) begin
            fail("proposal later than the 16-symbol rule allows");
        end
    endtask

    // (8) a far end that trained first: B from the fourth TRAIN symbol on, with an interferer on six tones
    // whose terms of the verdict sum take either sign
    int verdicts;
    int verdicts_wrong;

    always @(posedge clk) begin
        if (dut.rx_pass_done && (dut.pass == 3'd1 || dut.pass == 3'd3)) begin
            verdicts++;
            if (dut.rx_corr_neg != half_is_b[int'(dut.rx_symbol_half)]) begin
                verdicts_wrong++;
                $display("verdict: cycle %0d pass %0d took %s, the far end sent %s", cycle, dut.pass,
                         dut.rx_corr_neg ? "B" : "A", half_is_b[int'(dut.rx_symbol_half)] ? "B" : "A");
            end
        end
    end

    task automatic test_verdict();
        int ready_cycle;

        map_cap    = 4'd2;
        interferer = 8.0;
        run        = 1'b1;
        wait_state(3'd2, 10 * PERIOD);
        while (train_symbols < 3) begin
            @(posedge clk);
        end
        far_mode = 1;
        wait_state(3'd3, 30 * PERIOD);
        ready_cycle = cycle;
        wait_state(3'd4, 20 * PERIOD);
        interferer = 0.0;
        if (run_first_b() != 0) begin
            fail("the run did not start on the far end's A, so the verdicts are not the far end's symbols");
        end
        $display("verdict: %0d preview and READY verdicts, %0d wrong, READY left after %0d symbols",
                 verdicts, verdicts_wrong, (cycle - ready_cycle + PERIOD - 1) / PERIOD);
        if (verdicts < int'(train_len) - 1 + 4) begin
            fail("too few verdicts");
        end
        if (verdicts_wrong != 0) begin
            fail("A/B verdict differs from the far end's symbol");
        end
        if (state != 3'd4 || cycle - ready_cycle > 10 * PERIOD) begin
            fail("READY not left after 8 B symbols sent and 4 received");
        end
    endtask

    // (9) a far end that stays in TRAIN: its pattern never gives three equal verdicts, so no B is received
    // and READY returns to ACQUIRE after 128 symbols
    task automatic test_readylimit();
        int ready_cycle;
        int symbols_in_ready;

        map_cap  = 4'd2;
        far_mode = 3;
        run      = 1'b1;
        wait_state(3'd3, 30 * PERIOD);
        ready_cycle = cycle;
        wait_state(3'd1, 140 * PERIOD);
        symbols_in_ready = (cycle - ready_cycle + PERIOD / 2) / PERIOD;
        $display("readylimit: READY left for ACQUIRE after %0d symbols", symbols_in_ready);
        if (state != 3'd1 || symbols_in_ready < 127 || symbols_in_ready > 129) begin
            fail("READY not left for ACQUIRE after 128 symbols");
        end
        wait_state(3'd2, 10 * PERIOD);
    endtask

    // the far end's view of the unit's symbols: it takes a symbol as A or B only when every word is that
    // training symbol, and counts a B received from the third B in a row
    int   unit_b_row;
    int   far_b_counted;
    logic count_b;
    int   train_not_b;
    int   first_frame_cycle;
    int   b_before_frames;
    int   b_after_frames;

    always @(posedge clk) begin
        if (tx_valid && count_b) begin
            logic is_a;
            logic is_b;
            is_a = 1'b1;
            is_b = 1'b1;
            for (int i = 0; i < 256; i++) begin
                if (txbuf[built_half * 256 + i] != expect_a[i]) begin
                    is_a = 1'b0;
                end
                if (txbuf[built_half * 256 + i] != expect_b[i]) begin
                    is_b = 1'b0;
                end
            end
            if (is_b) begin
                unit_b_row++;
                if (unit_b_row >= 3) begin
                    far_b_counted++;
                end
                if (b_before_frames >= 0) begin
                    b_after_frames++;
                end
            end else begin
                unit_b_row = 0;
            end
            if (!is_a && !is_b && b_before_frames < 0) begin
                b_before_frames = ready_builds;
            end
        end
    end

    always @(posedge clk) begin
        if (bins_ready && state == 3'd2 && !half_is_b[int'(bins_half)]) begin
            train_not_b++;
        end
        if (bins_ready && state == 3'd3 && half_is_data[int'(bins_half)] && first_frame_cycle < 0) begin
            first_frame_cycle = cycle;
        end
    end

    // (11) a silent far end after its training: no verdict, so READY ends only by its time-out
    task automatic test_silent();
        int ready_cycle;
        int silent_cycle;
        int symbols_in_ready;

        load_training_expect();
        count_b  = 1'b1;
        map_cap  = 4'd2;
        far_mode = 3;
        run      = 1'b1;
        wait_state(3'd3, 40 * PERIOD);
        ready_cycle = cycle;
        while (ready_builds < 4 && cycle - ready_cycle < 10 * PERIOD) begin
            @(posedge clk);
        end
        far_mode     = 5;
        silent_cycle = cycle;
        wait_state(3'd1, 140 * PERIOD);
        symbols_in_ready = (cycle - ready_cycle + PERIOD / 2) / PERIOD;
        $display("silent: line silent %0d symbols into READY, ACQUIRE %0d symbols after READY was entered, %0d B symbols sent in READY",
                 (silent_cycle - ready_cycle + PERIOD / 2) / PERIOD, symbols_in_ready, ready_builds);
        if (ready_builds < 4) begin
            fail("fewer than 4 B symbols sent in READY before the line went silent");
        end
        foreach (state_log[i]) begin
            if (state_log[i] == 4) begin
                fail("DATA entered on a silent line");
            end
        end
        if (state != 3'd1 || symbols_in_ready < 127 || symbols_in_ready > 129) begin
            fail("READY not left for ACQUIRE after 128 symbols");
        end
    endtask

    // per received symbol, closed at the next bins_ready: state, what the far end sent, tone words
    // written with their loading (a pass from an equalizer of 1.0), rx_train pulses and keep passes
    typedef struct {
        int   state;
        int   next_state;
        int   mode;
        int   rewrites;
        int   trains;
        int   starts;
        int   keeps;
        int   keeps_ok;
        int   keep_cap;
        int   dones;
        int   last_done;
        int   last_train;
        int   reacquires;
        int   passes;
        int   tau;
        int   own_u;
        int   own_v;
        int   far_re;
        int   far_im;
        int   far;
        int   count;
        int   far_b;
        int   verdict;
        int   b_received;
        int   b_sent;
        int   invert;
        int   init_inverted;
        int   init_inverted_cycle;
    } symbol_record_t;

    symbol_record_t records [$];
    symbol_record_t open_record;
    logic [31:0]    open_bins [256];
    logic           record_open;
    logic           record_keep;
    logic           count_due;
    string          restart_dump;

    function automatic bit far_training(input int mode);
        return mode == 0 || mode == 1 || mode == 3 || mode == 4;
    endfunction

    always @(posedge clk) begin
        if (record_open) begin
            if (int'(state) != open_record.state && open_record.next_state < 0) begin
                open_record.next_state = int'(state);
            end
            if (ram_en && ram_we && ram_bm[48] && ram_bm[0]) begin
                open_record.rewrites++;
            end
            if (reacquire) begin
                open_record.reacquires++;
            end
            // train_count as the pass from 1.0 left it
            if (count_due) begin
                open_record.count = int'(dut.train_count);
                count_due         = 1'b0;
            end
            if (dut.rx_go) begin
                // a pass from 1.0 that starts with the receive inversion still set
                if (dut.pass == 3'd0 && dut.rx_invert) begin
                    open_record.init_inverted++;
                    open_record.init_inverted_cycle = cycle;
                end
                if (open_record.passes == 0) begin
                    open_record.tau = int'(dut.tau);
                end
                open_record.passes++;
            end
            // U and V of the unit's pass from 1.0
            if (dut.rx_pass_done && dut.pass == 3'd0) begin
                open_record.own_u = int'(dut.u_rx.own_u);
                open_record.own_v = int'(dut.u_rx.own_v);
                open_record.far_re = int'(dut.u_rx.far_sum_re);
                open_record.far_im = int'(dut.u_rx.far_sum_im);
                open_record.far    = int'(dut.u_rx.far_training);
                count_due          = 1'b1;
            end
            // verdict of the preview or ready pass: 0 A, 1 B, 2 frame, 3 none
            if (dut.rx_pass_done && (dut.pass == 3'd1 || dut.pass == 3'd3)) begin
                open_record.verdict = dut.rx_corr_strong ? int'(dut.rx_corr_neg) : (dut.rx_corr_frame ? 2 : 3);
            end
            if (rx_train) begin
                open_record.trains++;
                open_record.last_train = cycle;
            end
            if (rx_start) begin
                open_record.starts++;
                record_keep = rx_keep;
                if (rx_keep) begin
                    open_record.keeps++;
                    open_record.keep_cap = int'(rx_cap);
                end
            end
            if (rx_done) begin
                open_record.dones++;
                open_record.last_done = cycle;
                if (record_keep && done_ok) begin
                    open_record.keeps_ok++;
                end
            end
        end
        if (bins_ready) begin
            if (record_open) begin
                if (open_record.state == 1 && open_record.next_state == 2) begin
                    open_record.state = 2;
                end
                open_record.b_received = int'(dut.b_received);
                open_record.b_sent     = int'(dut.b_sent);
                open_record.invert     = int'(dut.rx_invert);
                records.push_back(open_record);
                // the first pass from 1.0 on a symbol that is not training, for the model comparison
                if (restart_dump != "" && open_record.state == 2 && !far_training(open_record.mode)
                    && open_record.rewrites == 255) begin
                    logic [31:0] bin_words [256];
                    int          h;
                    h = int'(!bins_half);
                    for (int i = 0; i < 256; i++) begin
                        bin_words[i] = rxbuf[h * 256 + i];
                    end
                    $writememh({vectors, "/rx_restart_", restart_dump, "_bins_", side, ".hex"}, bin_words);
                    $writememh({vectors, "/rx_restart_", restart_dump, "_tones_", side, ".hex"}, tones);
                    restart_dump = "";
                end
                own_record(open_record);
            end
            open_record            = '{default: 0};
            open_record.state      = int'(state);
            open_record.mode       = half_mode[int'(bins_half)];
            open_record.far_b      = int'(half_is_b[int'(bins_half)]);
            open_record.verdict    = -1;
            open_record.next_state = -1;
            open_record.last_done  = -1;
            open_record.last_train = -1;
            open_record.count      = -1;
            record_open            = 1'b1;
            record_keep            = 1'b0;
            for (int i = 0; i < 256; i++) begin
                open_bins[i] = rxbuf[int'(bins_half) * 256 + i];
            end
        end
    end

    // TRAIN symbols from the last pass from 1.0 to READY, and the equalizer against +-256 / H
    task automatic check_train_run(input string name);
        int   first_disturbed;
        int   last_rewrite;
        int   run_symbols;
        int   ready_index;
        real  worst_plus;
        real  worst_minus;

        ready_index     = -1;
        last_rewrite    = -1;
        first_disturbed = records.size();
        foreach (records[i]) begin
            if (records[i].state == 2 && !far_training(records[i].mode) && first_disturbed == records.size()) begin
                first_disturbed = i;
            end
            if (records[i].state == 2 && ready_index < 0) begin
                if (records[i].rewrites == 255) begin
                    last_rewrite = i;
                end
                if (records[i].next_state == 3) begin
                    ready_index = i;
                end
            end
        end
        if (first_disturbed >= records.size() || records[first_disturbed].rewrites != 255) begin
            fail($sformatf("%s: the symbol that is not training did not rewrite every tone word", name));
        end
        if (ready_index < 0 || last_rewrite < first_disturbed) begin
            fail($sformatf("%s: READY not reached after a restart (last restart %0d, READY at %0d)",
                           name, last_rewrite, ready_index));
            return;
        end
        run_symbols = ready_index - last_rewrite + 1;
        $display("%s: TRAIN restarted at symbol %0d, last restart at %0d, READY after %0d symbols of the run",
                 name, first_disturbed, last_rewrite, run_symbols);
        if (run_symbols != int'(train_len)) begin
            fail($sformatf("%s: READY after %0d symbols from the last restart, TRAIN_LEN is %0d",
                           name, run_symbols, train_len));
        end
        for (int i = last_rewrite + 1; i <= ready_index; i++) begin
            if (records[i].rewrites != 0 || !far_training(records[i].mode)) begin
                fail($sformatf("%s: TRAIN symbol %0d of the final run is not a training symbol", name, i));
            end
        end

        worst_plus  = 0.0;
        worst_minus = 0.0;
        for (int k = 1; k < 256; k++) begin
            real den;
            real w_re;
            real w_im;
            real u_re;
            real u_im;
            real size;
            den  = chan_re[k] * chan_re[k] + chan_im[k] * chan_im[k];
            w_re = 256.0 * chan_re[k] / den;
            w_im = -256.0 * chan_im[k] / den;
            u_re = $itor($signed(tones[k][15:0]));
            u_im = $itor($signed(tones[k][31:16]));
            size = $sqrt(w_re * w_re + w_im * w_im);
            worst_plus  = ($sqrt((u_re - w_re) ** 2 + (u_im - w_im) ** 2) / size > worst_plus)
                          ? $sqrt((u_re - w_re) ** 2 + (u_im - w_im) ** 2) / size : worst_plus;
            worst_minus = ($sqrt((u_re + w_re) ** 2 + (u_im + w_im) ** 2) / size > worst_minus)
                          ? $sqrt((u_re + w_re) ** 2 + (u_im + w_im) ** 2) / size : worst_minus;
        end
        $display("%s: worst equalizer error at READY %f (%f against the negative)", name, worst_plus, worst_minus);
        if (worst_plus > 0.01 && worst_minus > 0.01) begin
            fail($sformatf("%s: equalizer not trained at READY", name));
        end
    endtask

    // (12) a frame (mode 2) or a silent symbol (mode 5) as the third TRAIN symbol restarts TRAIN
    task automatic test_restart(input int disturbance);
        int good_before;

        map_cap      = 4'd2;
        restart_dump = (disturbance == 2) ? "frame" : "silent";
        run          = 1'b1;
        wait_state(3'd2, 10 * PERIOD);
        while (train_symbols < 2) begin
            @(posedge clk);
        end
        far_mode = disturbance;
        while (train_symbols < 3) begin
            @(posedge clk);
        end
        far_mode = 0;
        wait_state(3'd3, 40 * PERIOD);
        @(posedge clk iff bins_ready);
        @(posedge clk);
        check_train_run(test);
        if (restart_dump != "") begin
            fail("no pass from 1.0 on the symbol that is not training");
        end

        wait_state(3'd4, 20 * PERIOD);
        wait_cycles(3 * PERIOD);
        good_before = int'(good_count);
        wait_cycles(6 * PERIOD);
        $display("%s: %0d good frames in 6 data symbols", test, int'(good_count) - good_before);
        if (int'(good_count) - good_before < 5) begin
            fail("no frames after the restarted TRAIN");
        end
    endtask

    // (13) frames and silent symbols in TRAIN, with three training A among them: back to ACQUIRE 128
    // symbols after the last training verdict, having rewritten every tone word on each of them
    task automatic test_trainlimit();
        int train_cycle;
        int last_verdict;
        int left;
        int rewrites_missing;

        map_cap  = 4'd2;
        far_mode = 2;
        run      = 1'b1;
        wait_state(3'd2, 10 * PERIOD);
        train_cycle = cycle;
        while (train_symbols < 60) begin
            @(posedge clk);
            far_mode = (train_symbols % 10 == 9) ? 5 : 2;
        end
        far_mode = 3;
        while (train_symbols < 63) begin
            @(posedge clk);
        end
        while (state == 3'd2 && cycle - train_cycle < 250 * PERIOD) begin
            @(posedge clk);
            far_mode = (train_symbols % 10 == 9) ? 5 : 2;
        end
        @(posedge clk iff bins_ready);
        @(posedge clk);

        // the last TRAIN symbol with a training verdict trained without a rewrite
        last_verdict = -1;
        left         = -1;
        foreach (records[i]) begin
            if (records[i].state == 2 && records[i].next_state == 1 && left < 0) begin
                left = i;
            end
            if (records[i].state == 2 && records[i].rewrites == 0 && left < 0) begin
                last_verdict = i;
            end
        end
        rewrites_missing = 0;
        for (int i = last_verdict + 1; i < left; i++) begin
            if (records[i].rewrites != 255) begin
                rewrites_missing++;
            end
        end
        $display("trainlimit: TRAIN for %0d symbols, last training verdict on TRAIN symbol %0d, ACQUIRE after %0d symbols without one, %0d of those without a rewrite",
                 train_symbols, last_verdict, left - last_verdict, rewrites_missing);
        if (last_verdict < 60 || left < 0) begin
            fail("no training verdict on the far end's three A symbols, or TRAIN not left");
        end
        if (3 inside {state_log}) begin
            fail("READY entered without training symbols");
        end
        if (left - last_verdict != 128) begin
            fail("TRAIN not left for ACQUIRE 128 symbols after the last training verdict");
        end
        if (rewrites_missing != 0) begin
            fail("a symbol without a training verdict did not restart TRAIN");
        end
    endtask

    // (14) rx_train after every A or B symbol, rx_keep on the second pass of a READY frame: the far
    // end sends B from the unit's last two TRAIN symbols, 6 B in all, and then frames while the unit still
    // sends its B; later the far end restarts, so that its training reaches the unit in DATA and its B symbols
    // follow the unit's next entry to DATA
    task automatic test_history();
        int good_before;
        int bad_before;
        int ready_b;
        int ready_frames;
        int data_training;
        int checked;
        int wrong;

        map_cap = 4'd2;
        run     = 1'b1;
        far_mode = 3;
        while (train_symbols < int'(train_len) - 2) begin
            @(posedge clk);
        end
        far_mode = 4;
        wait_state(3'd3, 40 * PERIOD);
        repeat (4) begin
            @(posedge clk iff bins_ready);
        end
        far_mode    = 2;
        good_before = int'(good_count);
        bad_before  = int'(bad_count);
        wait_state(3'd4, 20 * PERIOD);
        if (good_count != 16'(good_before) || bad_count != 16'(bad_before)) begin
            fail("frames taken with keep in READY were counted in GOOD or BAD");
        end
        wait_cycles(6 * PERIOD);
        good_before = int'(good_count);
        wait_cycles(6 * PERIOD);
        if (int'(good_count) - good_before < 5) begin
            fail("no frames after DATA was entered");
        end

        // far end restarts: its A symbols in DATA, then a start-up in which it follows the unit
        far_mode = 0;
        wait_state(3'd1, 40 * PERIOD);
        wait_state(3'd4, 60 * PERIOD);
        wait_cycles(8 * PERIOD);

        ready_b       = 0;
        ready_frames  = 0;
        data_training = 0;
        checked       = 0;
        wrong         = 0;
        foreach (records[i]) begin
            symbol_record_t r;
            logic training;
            logic bad;
            r = records[i];
            training = far_training(r.mode);
            bad = 1'b0;
            if (r.next_state >= 0 || r.state < 2) begin
                continue;
            end
            checked++;
            // the first symbol of TRAIN is taken as A without a verdict, so its pulse is not checked
            if (!(r.state == 2 && r.rewrites == 255) && r.trains != int'(training)) begin
                bad = 1'b1;
            end
            if (r.trains > 1) begin
                bad = 1'b1;
            end
            if (r.state == 3 && !training) begin
                ready_frames++;
                bad |= (r.keeps != 1 || r.keeps_ok != 1 || r.keep_cap != 510 || r.starts != 1);
            end else begin
                bad |= (r.keeps != 0);
            end
            if (r.state == 3 && training) begin
                ready_b++;
            end
            if (r.state == 4 && training) begin
                data_training++;
                bad |= (r.dones == 0 || r.last_train <= r.last_done);
            end
            if (bad) begin
                wrong++;
                if (wrong <= 5) begin
                    $display("history: symbol %0d state %0d far mode %0d: %0d rx_train (cycle %0d), %0d starts, %0d with keep (%0d sliced right, cap %0d), last done cycle %0d",
                             i, r.state, r.mode, r.trains, r.last_train, r.starts, r.keeps, r.keeps_ok, r.keep_cap, r.last_done);
                end
            end
        end
        $display("history: %0d symbols checked, %0d B in READY, %0d frames in READY, %0d training symbols in DATA, %0d wrong",
                 checked, ready_b, ready_frames, data_training, wrong);
        if (wrong != 0) begin
            fail("rx_train or rx_keep differs from the symbols received");
        end
        if (ready_b < 4 || ready_frames < 2 || data_training < 10) begin
            fail("the run did not give B and frames in READY and training symbols in DATA");
        end
    endtask

    // (15) training step above 1: the first TRAIN symbol's pass updates at step 1, so the second
    // symbol's preview verdict is A and TRAIN runs TRAIN_LEN symbols without a restart
    string step_dump;
    logic  step_trained;
    real   first_preview = -1.0;

    // the last init pass before the first train pass, and that train pass, for the model comparison
    always @(posedge clk) begin
        if (step_dump != "" && !step_trained && dut.rx_pass_done && (dut.pass == 3'd0 || dut.pass == 3'd2)) begin
            logic [31:0] bin_words [256];
            string       kind;
            kind = (dut.pass == 3'd0) ? "init" : "train";
            for (int i = 0; i < 256; i++) begin
                bin_words[i] = rxbuf[int'(dut.rx_symbol_half) * 256 + i];
            end
            $writememh({vectors, "/rx_", step_dump, "_", kind, "_bins_", side, ".hex"}, bin_words);
            $writememh({vectors, "/rx_", step_dump, "_", kind, "_tones_", side, ".hex"}, tones);
            if (dut.pass == 3'd2) begin
                int f;
                f = $fopen({vectors, "/rx_", step_dump, "_train_sign_", side, ".txt"}, "w");
                $fdisplay(f, "%0d", dut.train_sign);
                $fclose(f);
            end
            step_trained = (dut.pass == 3'd2);
        end
        if (dut.rx_pass_done && dut.pass == 3'd1 && first_preview < 0.0) begin
            first_preview = $itor(dut.u_rx.corr_size) / $itor(dut.u_rx.magnitude);
        end
    end

    task automatic test_step(input int step, input int length);
        int  first;
        int  second;
        int  restarts;
        int  good_before;
        real worst;

        // the line interface starts the window 4 samples before the end of the prefix, which turns
        // each bin by 4 samples on top of the channel's delay
        tau_far        = -4.0;
        map_cap        = 4'd2;
        eq_shift_train = 4'(step);
        train_len      = 8'(length);
        step_dump      = $sformatf("step%0d", step);
        run            = 1'b1;
        wait_state(3'd2, 10 * PERIOD);
        wait_state(3'd3, (length + 10) * PERIOD);
        @(posedge clk iff bins_ready);
        @(posedge clk);

        first    = -1;
        second   = -1;
        restarts = 0;
        foreach (records[i]) begin
            if (records[i].state == 2) begin
                if (records[i].rewrites == 255) begin
                    restarts++;
                end
                if (first < 0) begin
                    first = i;
                end else if (second < 0) begin
                    second = i;
                end
            end
        end
        $display("%s: first preview |C|/M %f, %0d TRAIN symbols, %0d of them passes from 1.0",
                 test, first_preview, train_symbols, restarts);
        if (second < 0 || records[first].rewrites != 255 || records[second].rewrites != 0
            || records[second].trains != 1) begin
            fail("the second TRAIN symbol did not get an A verdict and train");
        end
        if (state_log.size() < 3 || state_log[1] != 2 || state_log[2] != 3 || restarts != 1
            || train_symbols != length) begin
            fail("TRAIN did not run TRAIN_LEN symbols from one pass from 1.0 into READY");
        end
        if (!step_trained) begin
            fail("no train pass");
        end

        // equalizer against 256 / H, with H turned by the window's 4 samples
        worst = 0.0;
        for (int k = 1; k < 256; k++) begin
            real c;
            real s;
            real h_re;
            real h_im;
            real den;
            real w_re;
            real w_im;
            real err;
            c    = $cos(2.0 * PI * k * tau_far / 512.0);
            s    = $sin(2.0 * PI * k * tau_far / 512.0);
            h_re = chan_re[k] * c - chan_im[k] * s;
            h_im = chan_re[k] * s + chan_im[k] * c;
            den  = h_re * h_re + h_im * h_im;
            w_re = 256.0 * h_re / den;
            w_im = -256.0 * h_im / den;
            err  = ($itor($signed(tones[k][15:0])) - w_re) ** 2 + ($itor($signed(tones[k][31:16])) - w_im) ** 2;
            err  = $sqrt(err / (w_re * w_re + w_im * w_im));
            worst = (err > worst) ? err : worst;
        end
        $display("%s: worst equalizer error at READY %f", test, worst);

        wait_state(3'd4, 20 * PERIOD);
        wait_cycles(3 * PERIOD);
        good_before = int'(good_count);
        wait_cycles(6 * PERIOD);
        $display("%s: %0d good frames in 6 data symbols", test, int'(good_count) - good_before);
        if (int'(good_count) - good_before < 5) begin
            fail("no frames after training at this step");
        end
    endtask

    // (16) own signal: the first symbol after every acquisition and of every run of TRAIN, with what
    // the unit made of it, for the model's check
    string own_dump;
    string own_lines [$];

    task automatic own_record(input symbol_record_t r);
        if (own_dump != "" && (r.state == 1 || (r.state == 2 && r.rewrites == 255))) begin
            string name;
            name = $sformatf("%s/rx_own_%s_%0d", vectors, own_dump, own_lines.size());
            $writememh({name, "_bins_", side, ".hex"}, open_bins);
            $writememh({name, "_tones_", side, ".hex"}, tones);
            own_lines.push_back($sformatf("%0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", r.state, r.next_state,
                                          r.mode, r.passes, r.rewrites, r.reacquires, r.tau, r.own_u, r.own_v,
                                          r.far_re, r.far_im, r.far, r.count));
        end
    endtask

    task automatic write_own_dump();
        int f;
        f = $fopen($sformatf("%s/rx_own_%s_%s.txt", vectors, own_dump, side), "w");
        foreach (own_lines[i]) begin
            $fdisplay(f, "%s", own_lines[i]);
        end
        $fclose(f);
    endtask

    function automatic string state_text();
        string names [5] = '{"STOPPED", "ACQUIRE", "TRAIN", "READY", "DATA"};
        string text;
        text = "";
        foreach (state_log[i]) begin
            text = {text, (i == 0) ? "" : " ", names[state_log[i]]};
        end
        return text;
    endfunction

    // acquisitions, each with its own echo case, and where each reacquire came
    int   acquisitions;
    int   acquisition_bins;
    int   acquisition_cycle;
    int   reacquire_judged;
    int   reacquire_late;
    logic acquired_seen;

    always @(posedge clk) begin
        if (acquired && !acquired_seen) begin
            acquisitions++;
            acquisition_bins = 0;
            echo_case = (acquisitions - 1) % ECHO_CASES;
        end
        acquired_seen = acquired;
        if (bins_ready) begin
            acquisition_bins++;
            if (acquisition_bins == 1) begin
                acquisition_cycle = cycle;
            end
        end
        if (reacquire && acquired && acquisitions > 0) begin
            reacquire_judged++;
            if (acquisition_bins != 1 || cycle - acquisition_cycle > PERIOD) begin
                reacquire_late++;
            end
        end
    end

    // closes the open record, or gives up after two symbols
    task automatic close_record();
        int n;
        n = 0;
        while (!bins_ready && n < 2 * PERIOD) begin
            @(posedge clk);
            n++;
        end
        @(posedge clk);
    endtask

    // the far end silent and the echo not learned, through five paths and window starts: the first
    // symbol of every acquisition is the side's own training A
    task automatic test_ownecho();
        int judged;
        int passes_missing;
        int trains;
        int starts;

        load_echo();
        load_training_expect();
        check_training = 1'b1;
        own_dump       = "ownecho";
        map_cap        = 4'd2;
        far_mode       = 6;
        run            = 1'b1;
        while (acquisitions <= ECHO_CASES && symbols < 40) begin
            @(posedge clk);
        end
        close_record();
        write_own_dump();

        judged         = 0;
        passes_missing = 0;
        trains         = 0;
        starts         = 0;
        foreach (records[i]) begin
            judged += (records[i].state == 1);
            passes_missing += (records[i].state == 1 && records[i].passes == 0);
            trains += records[i].trains;
            starts += records[i].starts;
        end
        $display("ownecho: %0d acquisitions in %0d symbols, %0d first symbols passed in ACQUIRE, %0d reacquisitions, %0d not after the first pass",
                 acquisitions, symbols, judged, reacquire_judged, reacquire_late);
        $display("ownecho: states %s, %0d training A built, %0d rx_train, tracker tau %0d rate %0d",
                 state_text(), checked_a, trains, dut.tau, dut.u_track.rate);
        if (2 inside {state_log}) begin
            fail("TRAIN entered on the side's own echo");
        end
        if (3 inside {state_log} || 4 inside {state_log}) begin
            fail("READY or DATA entered with a silent far end");
        end
        if (acquisitions <= ECHO_CASES) begin
            fail($sformatf("%0d acquisitions in %0d symbols, %0d expected", acquisitions, symbols, ECHO_CASES + 1));
        end
        if (reacquire_judged != acquisitions - 1 || reacquire_late != 0) begin
            fail("an acquisition without a reacquisition right after its first symbol's pass");
        end
        if (judged != acquisitions - 1 || passes_missing != 0) begin
            fail("a first symbol after an acquisition without a pass in ACQUIRE");
        end
        if (trains != 0 || starts != 0 || move_count != 16'd0) begin
            fail("rx_train, a deframer pass or a window move on the side's own echo");
        end
        if (dut.tau != '0 || dut.u_track.rate != '0) begin
            fail("timing tracker moved in ACQUIRE");
        end
    endtask

    // TRAIN on the far end's A with a sample-clock offset, then the far end silent and only the
    // echo: the restart on the first echo symbol is the side's own signal, so the side returns to
    // ACQUIRE with reacquisition and the tracker cleared; two acquisitions on the echo follow, and the
    // far end's A once it is back
    task automatic test_ownrestart();
        int rate_before;
        int first_echo;
        int echo_start;
        int last_first;
        int ready_index;
        int own_acquired;
        int far_back;
        int echo_symbol;
        int left;

        load_echo();
        own_dump = "ownrestart";
        map_cap  = 4'd2;
        drift    = 0.0272;
        run      = 1'b1;
        wait_state(3'd2, 10 * PERIOD);
        while (train_symbols < 6) begin
            @(posedge clk);
        end
        rate_before = int'(dut.u_track.rate);
        echo_start  = records.size();
        echo_symbol = symbols;
        far_mode    = 6;
        wait_state(3'd1, 4 * PERIOD);
        wait_cycles(2);
        $display("ownrestart: echo after 6 TRAIN symbols, state %0d after %0d TRAIN symbols, tracker rate %0d before and %0d after, tau %0d after",
                 state, train_symbols, rate_before, dut.u_track.rate, dut.tau);
        if (rate_before == 0) begin
            fail("tracker idle before the echo, so its clearing is not shown");
        end
        if (state != 3'd1) begin
            fail("the side did not return to ACQUIRE on its own echo");
        end else if (dut.tau != '0 || dut.u_track.rate != '0) begin
            fail("tracker not cleared on the return to ACQUIRE");
        end

        // two acquisitions on the echo, then the far end back
        own_acquired = acquisitions;
        while (acquisitions < own_acquired + 2 && symbols < echo_symbol + 20) begin
            @(posedge clk);
        end
        close_record();
        wait_cycles(PERIOD / 2);
        far_mode = 0;
        far_back = records.size();
        wait_state(3'd3, 40 * PERIOD);
        close_record();
        write_own_dump();
        $display("ownrestart: states %s", state_text());

        first_echo  = -1;
        last_first  = -1;
        ready_index = -1;
        foreach (records[i]) begin
            if (i >= echo_start && records[i].mode == 6 && first_echo < 0) begin
                first_echo = i;
            end
            if (i >= far_back && (records[i].state == 1 || records[i].rewrites == 255) && ready_index < 0) begin
                last_first = i;
            end
            if (records[i].next_state == 3 && ready_index < 0) begin
                ready_index = i;
            end
        end
        if (first_echo < 0) begin
            fail("no echo symbol received");
            return;
        end
        $display("ownrestart: first echo symbol in state %0d, %0d passes, %0d words from 1.0, %0d reacquire, next state %0d",
                 records[first_echo].state, records[first_echo].passes, records[first_echo].rewrites,
                 records[first_echo].reacquires, records[first_echo].next_state);
        if (records[first_echo].state != 2 || records[first_echo].rewrites != 255 || records[first_echo].reacquires != 1
            || records[first_echo].next_state != 1) begin
            fail("the first echo symbol did not restart TRAIN from 1.0 and return the side to ACQUIRE");
        end
        left = 0;
        for (int i = first_echo + 1; i < far_back; i++) begin
            left += (records[i].state != 1 || records[i].next_state >= 0 || records[i].trains != 0);
        end
        if (left != 0) begin
            fail($sformatf("%0d of the %0d later echo symbols were not in ACQUIRE", left, far_back - first_echo - 1));
        end
        if (acquisitions < own_acquired + 2 || reacquire_judged < 3) begin
            fail("fewer than two acquisitions on the echo, each with a reacquisition");
        end
        if (ready_index < 0 || last_first < 0 || ready_index < far_back) begin
            fail("READY not reached after the far end came back, or reached on the echo");
        end else if (ready_index - last_first + 1 != int'(train_len)) begin
            fail($sformatf("READY after %0d symbols from the far end's first symbol, TRAIN_LEN is %0d",
                           ready_index - last_first + 1, train_len));
        end
    endtask

    // the far end's A from the first symbol: TRAIN on that symbol and READY after TRAIN_LEN, with no
    // reacquisition
    task automatic test_farstill();
        int first;
        int ready_index;
        int restarts;
        int good_before;

        own_dump = "farstill";
        map_cap  = 4'd2;
        run      = 1'b1;
        wait_state(3'd3, 40 * PERIOD);
        close_record();
        write_own_dump();

        first       = (records.size() > 0) ? 0 : -1;
        ready_index = -1;
        restarts    = 0;
        foreach (records[i]) begin
            restarts += (records[i].rewrites == 255);
            if (records[i].next_state == 3 && ready_index < 0) begin
                ready_index = i;
            end
        end
        $display("farstill: states %s, READY after %0d symbols, %0d passes from 1.0, %0d reacquisitions",
                 state_text(), ready_index + 1, restarts, reacquire_judged);
        if (state_log.size() < 3 || state_log[0] != 1 || state_log[1] != 2 || state_log[2] != 3) begin
            fail("start-up sequence is not ACQUIRE TRAIN READY");
        end
        if (first < 0 || records[first].rewrites != 255 || records[first].reacquires != 0
            || !(records[first].state == 2 || records[first].next_state == 2)) begin
            fail("TRAIN not entered on the first symbol after the acquisition");
        end
        if (restarts != 1 || reacquire_judged != 0) begin
            fail("a restart or a reacquisition on the far end's A");
        end
        if (ready_index + 1 != int'(train_len)) begin
            fail($sformatf("READY after %0d symbols, TRAIN_LEN is %0d", ready_index + 1, train_len));
        end

        wait_state(3'd4, 20 * PERIOD);
        wait_cycles(3 * PERIOD);
        good_before = int'(good_count);
        wait_cycles(6 * PERIOD);
        $display("farstill: %0d good frames in 6 data symbols", int'(good_count) - good_before);
        if (int'(good_count) - good_before < 5) begin
            fail("no frames after the start-up");
        end
    endtask

    // a far end still in DATA: frames, and one silent symbol, as first symbols of the acquisition and
    // of TRAIN runs, then its A: TRAIN on the first frame, restarts without a return to ACQUIRE, READY
    // after TRAIN_LEN
    task automatic test_farframe();
        int last_first;
        int ready_index;
        int restarts;

        own_dump = "farframe";
        map_cap  = 4'd2;
        far_mode = 2;
        run      = 1'b1;
        while (records.size() < 6 && symbols < 20) begin
            @(posedge clk);
            far_mode = (records.size() == 3) ? 5 : 2;
        end
        far_mode = 0;
        wait_state(3'd3, 40 * PERIOD);
        close_record();
        write_own_dump();

        last_first  = -1;
        ready_index = -1;
        restarts    = 0;
        foreach (records[i]) begin
            if (ready_index < 0 && (records[i].rewrites == 255 || records[i].state == 1)) begin
                last_first = i;
                restarts += (records[i].mode != 0);
            end
            if (records[i].next_state == 3 && ready_index < 0) begin
                ready_index = i;
            end
        end
        $display("farframe: states %s, %0d first symbols that are frames or silent, READY %0d symbols after the last, %0d reacquisitions",
                 state_text(), restarts, ready_index - last_first + 1, reacquire_judged);
        if (state_log.size() < 3 || state_log[0] != 1 || state_log[1] != 2 || state_log[2] != 3) begin
            fail("frames as first symbols: not ACQUIRE TRAIN READY");
        end
        if (records.size() == 0 || records[0].mode != 2 || records[0].reacquires != 0
            || !(records[0].state == 2 || records[0].next_state == 2)) begin
            fail("TRAIN not entered on a frame as the first symbol after the acquisition");
        end
        if (restarts < 5 || reacquire_judged != 0) begin
            fail("frames or a silent symbol taken as the side's own signal, or too few of them");
        end
        if (ready_index < 0 || ready_index - last_first + 1 != int'(train_len)) begin
            fail("READY not reached TRAIN_LEN symbols after the far end's first A");
        end
    endtask

    // the limit vectors, each as the first symbol of an acquisition: at |U| + |V| = 64 the side stays in
    // ACQUIRE with reacquisition, at 62 it enters TRAIN, and the echo then takes it back to ACQUIRE
    task automatic test_ownlimit();
        int start;
        int n;
        int judged;
        int wrong;

        load_echo();
        own_dump = "ownlimit";
        map_cap  = 4'd2;
        run      = 1'b1;
        start    = cycle;
        for (int c = 0; c < LIMIT_CASES; c++) begin
            int a;
            a          = acquisitions;
            limit_case = c;
            far_mode   = limit_own[c] ? 7 : 8;
            while (acquisitions == a && cycle - start < 60 * PERIOD) begin
                @(posedge clk);
            end
            n = 0;
            while (!bins_ready && n < 2 * PERIOD) begin
                @(posedge clk);
                n++;
            end
            wait_cycles(PERIOD / 2);
            if (state == 3'd2) begin
                far_mode = 6;
                wait_state(3'd1, 4 * PERIOD);
            end
        end
        n = 0;
        while (!bins_ready && n < 6 * PERIOD) begin
            @(posedge clk);
            n++;
        end
        @(posedge clk);
        write_own_dump();

        judged = 0;
        wrong  = 0;
        foreach (records[i]) begin
            if (records[i].mode == 7 || records[i].mode == 8) begin
                if (records[i].state == 1 || records[i].next_state == 2) begin
                    judged++;
                    if (records[i].mode == 7) begin
                        wrong += (records[i].state != 1 || records[i].next_state >= 0 || records[i].reacquires != 1);
                    end else begin
                        wrong += (records[i].next_state != 2 || records[i].reacquires != 0);
                    end
                    $display("ownlimit: U %0d V %0d, state %0d to %0d, %0d reacquire", records[i].own_u, records[i].own_v,
                             records[i].state, records[i].next_state, records[i].reacquires);
                end
            end
        end
        $display("ownlimit: states %s, %0d limit symbols judged, %0d wrong", state_text(), judged, wrong);
        if (judged != LIMIT_CASES || wrong != 0) begin
            fail("own signal not decided at |U| + |V| of 64 and 62 as the limit requires");
        end
    endtask

    // (17) far end's training: a mixture that is not the far end's training alone is passed from 1.0 and
    // leaves train_count at 0, so the next symbol is a first symbol again
    function automatic int mixtures_wrong(input int first, input int last);
        int wrong;
        wrong = 0;
        for (int i = first; i <= last && i < records.size(); i++) begin
            if (records[i].mode != 10 || records[i].state != 2 || (records[i].next_state >= 0 && records[i].next_state != 2)
                || records[i].rewrites != 255 || records[i].passes != 1 || records[i].count != 0
                || records[i].far != 0 || records[i].reacquires != 0 || records[i].trains != 0) begin
                wrong++;
                if (wrong <= 3) begin
                    $display("%s: mixture %0d: state %0d to %0d, %0d passes, %0d words from 1.0, train_count %0d, far %0d, %0d reacquire",
                             test, i, records[i].state, records[i].next_state, records[i].passes, records[i].rewrites,
                             records[i].count, records[i].far, records[i].reacquires);
                end
            end
        end
        return wrong;
    endfunction

    // READY TRAIN_LEN symbols after the run's first symbol, every later symbol of the run trained in far-end mode
    task automatic check_run_from(input int first, input int mode);
        int ready_index;
        ready_index = -1;
        foreach (records[i]) begin
            if (records[i].next_state == 3 && ready_index < 0) begin
                ready_index = i;
            end
        end
        if (first >= records.size() || records[first].rewrites != 255 || records[first].count != 1
            || records[first].far != 1) begin
            fail($sformatf("the run did not start on symbol %0d", first));
        end
        if (ready_index < 0 || ready_index - first + 1 != int'(train_len)) begin
            fail($sformatf("READY %0d symbols from the run's first symbol %0d, TRAIN_LEN is %0d", ready_index - first + 1,
                           first, train_len));
            return;
        end
        for (int i = first + 1; i <= ready_index; i++) begin
            if (records[i].mode != mode || records[i].rewrites != 0 || records[i].trains != 1) begin
                fail($sformatf("symbol %0d of the run is not trained in far-end mode %0d", i, mode));
            end
        end
    endtask

    // 21 mixtures at r of 0.3 and 0.6 and at the figure of 60,509, 7 of each, from the first symbol after the
    // acquisition, then the far end's A alone
    task automatic test_farmix();
        int good_before;

        load_mix();
        own_dump = "farmix";
        map_cap  = 4'd2;
        far_mode = 10;
        mix_case = 1;
        run      = 1'b1;
        while (records.size() < 20 && symbols < 60) begin
            @(posedge clk);
            mix_case = (records.size() < 6) ? 1 : ((records.size() < 13) ? 2 : 5);
        end
        far_mode = 0;
        wait_state(3'd3, 40 * PERIOD);
        close_record();
        write_own_dump();

        $display("farmix: states %s, 21 mixtures judged, %0d wrong, %0d reacquisitions", state_text(),
                 mixtures_wrong(0, 20), reacquire_judged);
        if (records.size() < 22 || mixtures_wrong(0, 20) != 0) begin
            fail("a mixture that is not the far end's training started a run");
        end
        if (state_log.size() != 3 || state_log[0] != 1 || state_log[1] != 2 || state_log[2] != 3 || reacquire_judged != 0) begin
            fail("start-up sequence is not ACQUIRE TRAIN READY");
        end
        check_run_from(21, 0);

        wait_state(3'd4, 20 * PERIOD);
        wait_cycles(3 * PERIOD);
        good_before = int'(good_count);
        wait_cycles(6 * PERIOD);
        $display("farmix: %0d good frames in 6 data symbols", int'(good_count) - good_before);
        if (int'(good_count) - good_before < 5) begin
            fail("no frames after the start-up");
        end
    endtask

    // all-zero bins and the mixtures at the limit and at r of 0.15 as first symbols, the runs on the limit
    // mixtures each cut by a frame: the zero bins (below the verdict floor) and 60,509 leave train_count at 0,
    // 60,516, 60,520 and r 0.15 start a run, and the run on r 0.15 goes on to READY
    task automatic test_farlimit();
        int modes [7] = '{11, 10, 9, 2, 9, 2, 9};
        int cases [7] = '{0, 5, 3, 0, 4, 0, 0};
        int counts [7] = '{0, 0, 1, 0, 1, 0, 1};
        int passes [7] = '{1, 1, 1, 2, 1, 2, 1};
        int wrong;

        load_mix();
        own_dump = "farlimit";
        map_cap  = 4'd2;
        far_mode = modes[0];
        mix_case = cases[0];
        run      = 1'b1;
        while (records.size() < 6 && symbols < 40) begin
            @(posedge clk);
            if (record_open && records.size() < 6) begin
                far_mode = modes[records.size() + 1];
                mix_case = cases[records.size() + 1];
            end
        end
        wait_state(3'd3, 40 * PERIOD);
        close_record();
        write_own_dump();

        wrong = 0;
        for (int i = 0; i < 7 && i < records.size(); i++) begin
            if (records[i].mode != modes[i] || records[i].count != counts[i] || records[i].passes != passes[i]
                || records[i].rewrites != 255 || records[i].tau != 0 || records[i].reacquires != 0) begin
                wrong++;
            end
            $display("farlimit: symbol %0d far mode %0d case %0d: sums %0d %0d, far %0d, %0d passes, train_count %0d",
                     i, records[i].mode, cases[i], records[i].far_re, records[i].far_im, records[i].far,
                     records[i].passes, records[i].count);
        end
        $display("farlimit: states %s, %0d of 7 first symbols wrong", state_text(), wrong);
        if (records.size() < 7 || wrong != 0) begin
            fail("the far end's training not decided at the limit as the model does");
        end
        if (state_log.size() != 3 || state_log[2] != 3 || reacquire_judged != 0) begin
            fail("start-up sequence is not ACQUIRE TRAIN READY");
        end
        check_run_from(6, 9);
    endtask

    // 128 mixtures from the first symbol after an acquisition return the side to ACQUIRE; after the far
    // end's A and a frame whose preview restarts the run, 127 mixtures do, so the frame counts once
    task automatic test_farcount();
        int first_return;
        int second_return;
        int again;

        load_mix();
        own_dump = "farcount";
        map_cap  = 4'd2;
        far_mode = 10;
        mix_case = 2;
        run      = 1'b1;
        while (!(state == 3'd1 && 2 inside {state_log}) && symbols < 200) begin
            @(posedge clk);
        end
        far_mode = 0;
        again    = records.size() + 1;
        while (records.size() < again + 1 && symbols < 220) begin
            @(posedge clk);
            far_mode = (records.size() == again) ? 2 : 0;
        end
        far_mode = 10;
        while (state_log.size() < 5 && symbols < 400) begin
            @(posedge clk);
        end
        far_mode = 0;
        wait_state(3'd3, 40 * PERIOD);
        close_record();
        write_own_dump();

        first_return  = -1;
        second_return = -1;
        foreach (records[i]) begin
            if (records[i].next_state == 1) begin
                if (first_return < 0) begin
                    first_return = i;
                end else if (second_return < 0) begin
                    second_return = i;
                end
            end
        end
        $display("farcount: states %s, ACQUIRE at symbols %0d and %0d, the far end's A at %0d", state_text(),
                 first_return, second_return, again);
        if (first_return != 127 || second_return != again + 128) begin
            fail("ACQUIRE not reached after 128 symbols without a training verdict");
            return;
        end
        if (mixtures_wrong(0, 126) != 0 || mixtures_wrong(again + 2, second_return - 1) != 0) begin
            fail("a mixture started a run or was not passed from 1.0");
        end
        if (records[first_return].reacquires != 1 || records[second_return].reacquires != 1
            || records[first_return].count != 0 || records[second_return].count != 0) begin
            fail("the return to ACQUIRE without reacquire");
        end
        if (records[again].mode != 0 || records[again].count != 1 || records[again].state != 2
            || records[again + 1].mode != 2 || records[again + 1].passes != 2 || records[again + 1].rewrites != 255
            || records[again + 1].count != 0) begin
            fail("the far end's A did not start a run, or the frame's preview did not restart it");
        end
        if (state_log.size() != 7 || state_log[0] != 1 || state_log[1] != 2 || state_log[2] != 1 || state_log[3] != 2
            || state_log[4] != 1 || state_log[5] != 2 || state_log[6] != 3) begin
            fail("not ACQUIRE TRAIN twice and then READY");
        end
        check_run_from(second_return + 1, 0);
    endtask

    // the far end's A with a drift, a frame and two mixtures, then only the side's own echo: the echo's pass
    // from 1.0 is not the far end's training either, and the own signal returns the side to ACQUIRE with
    // reacquisition and the tracker cleared
    task automatic test_farown();
        int  rate_before;
        int  echo_index;
        int  acquisitions_before;

        load_mix();
        load_echo();
        own_dump = "farown";
        map_cap  = 4'd2;
        drift    = 0.0272;
        mix_case = 2;
        run      = 1'b1;
        while (records.size() < 8 && symbols < 40) begin
            @(posedge clk);
            far_mode = (records.size() < 5) ? 0 : ((records.size() == 5) ? 2 : 10);
        end
        rate_before = int'(dut.u_track.rate);
        far_mode    = 6;
        echo_index  = 9;
        wait_state(3'd1, 4 * PERIOD);
        wait_cycles(2);
        $display("farown: state %0d after the echo, tracker rate %0d before and %0d after, tau %0d after",
                 state, rate_before, dut.u_track.rate, dut.tau);
        if (rate_before == 0) begin
            fail("tracker idle before the echo, so its clearing is not shown");
        end
        if (state != 3'd1 || dut.tau != '0 || dut.u_track.rate != '0) begin
            fail("the side did not return to ACQUIRE with the tracker cleared");
        end
        acquisitions_before = acquisitions;
        while (acquisitions == acquisitions_before && symbols < 40) begin
            @(posedge clk);
        end
        far_mode = 0;
        wait_state(3'd3, 40 * PERIOD);
        close_record();
        write_own_dump();

        $display("farown: states %s, echo symbol in state %0d, %0d passes, %0d words from 1.0, far %0d, %0d reacquire, next state %0d",
                 state_text(), records[echo_index].state, records[echo_index].passes, records[echo_index].rewrites,
                 records[echo_index].far, records[echo_index].reacquires, records[echo_index].next_state);
        if (records.size() < echo_index + 2 || mixtures_wrong(7, 8) != 0 || records[6].mode != 2
            || records[6].count != 0 || records[6].passes != 2) begin
            fail("the frame or the mixtures started a run");
            return;
        end
        if (records[echo_index].mode != 6 || records[echo_index].state != 2 || records[echo_index].passes != 1
            || records[echo_index].rewrites != 255 || records[echo_index].far != 0 || records[echo_index].reacquires != 1
            || records[echo_index].next_state != 1) begin
            fail("the echo after the mixtures did not return the side to ACQUIRE with reacquire");
        end
        check_run_from(echo_index + 1, 0);
    endtask

    // a run started on a mixture at r of 0.15, then the far end's A through another path: its preview finds no
    // training, and its pass from 1.0 starts a new run with train_count 1
    task automatic test_farrestart();
        int good_before;

        load_mix();
        own_dump = "farrestart";
        map_cap  = 4'd2;
        far_mode = 10;
        mix_case = 1;
        run      = 1'b1;
        while (records.size() < 1 && symbols < 20) begin
            @(posedge clk);
            if (record_open) begin
                far_mode = 9;
                mix_case = 0;
            end
        end
        far_mode = 0;
        wait_state(3'd3, 40 * PERIOD);
        close_record();
        write_own_dump();

        $display("farrestart: states %s, train_count %0d, %0d and %0d after the three first symbols, %0d passes on the A",
                 state_text(), records[0].count, records[1].count, records[2].count, records[2].passes);
        if (records.size() < 3 || records[0].count != 0 || records[1].count != 1 || records[1].far != 1
            || records[2].mode != 0 || records[2].passes != 2 || records[2].trains != 0) begin
            fail("the mixtures or the A after them were not judged as the far end's training requires");
        end
        if (state_log.size() != 3 || state_log[2] != 3 || reacquire_judged != 0) begin
            fail("start-up sequence is not ACQUIRE TRAIN READY");
        end
        check_run_from(2, 0);

        wait_state(3'd4, 20 * PERIOD);
        wait_cycles(3 * PERIOD);
        good_before = int'(good_count);
        wait_cycles(6 * PERIOD);
        $display("farrestart: %0d good frames in 6 data symbols", int'(good_count) - good_before);
        if (int'(good_count) - good_before < 5) begin
            fail("no frames after the start-up");
        end
    endtask

    // the far end's A and frames in turn from the first symbol after the acquisition: every A starts a run and
    // every frame's preview restarts it, so the 128th frame's preview returns the side to ACQUIRE
    task automatic test_farpreview();
        int left;
        int wrong;

        own_dump = "farpreview";
        map_cap  = 4'd2;
        far_mode = 0;
        run      = 1'b1;
        while (state_log.size() < 3 && symbols < 300) begin
            @(posedge clk);
            if (record_open) begin
                far_mode = (records.size() % 2 == 0) ? 2 : 0;
            end
        end
        far_mode = 0;
        wait_state(3'd3, 40 * PERIOD);
        close_record();
        write_own_dump();

        left  = -1;
        wrong = 0;
        foreach (records[i]) begin
            if (records[i].next_state == 1 && left < 0) begin
                left = i;
            end
        end
        for (int i = 0; i < left; i++) begin
            if (i % 2 == 0) begin
                wrong += (records[i].mode != 0 || records[i].passes != 1 || records[i].count != 1
                          || records[i].far != 1);
            end else begin
                wrong += (records[i].mode != 2 || records[i].passes != 2 || records[i].rewrites != 255
                          || records[i].count != 0 || records[i].reacquires != 0);
            end
        end
        $display("farpreview: states %s, ACQUIRE at symbol %0d, %0d of the symbols before it wrong", state_text(), left,
                 wrong);
        if (left != 255 || wrong != 0) begin
            fail("ACQUIRE not reached at the 128th frame's preview");
            return;
        end
        if (records[left].mode != 2 || records[left].passes != 1 || records[left].rewrites != 0
            || records[left].reacquires != 1) begin
            fail("the 128th frame's preview did not return the side to ACQUIRE with reacquire");
        end
        check_run_from(left + 1, 0);
    endtask

    // the first symbol of the latest run that started at or before record last
    function automatic int run_first(input int last);
        int first;
        first = -1;
        for (int i = 0; i <= last && i < records.size(); i++) begin
            if (records[i].state == 2 && records[i].rewrites == 255 && records[i].count == 1) begin
                first = i;
            end
        end
        return first;
    endfunction

    // The row of verdicts from what the far end sent: the first symbol of a run counts as A, and every later
    // training symbol reads as the far end's symbol against the run's first, negated while the inversion is
    // set. In READY the third of three equal verdicts counts as a B received, three A set the inversion and
    // the row then reads as B, a frame or no verdict breaks the row, and a frame after an A verdict sets the
    // inversion and counts 4. Each symbol's verdict, B count, inversion and entry to DATA are checked from the
    // run's first symbol to DATA.
    int rows_invert_index;
    int rows_invert_frame;
    int rows_count_index [8];
    int rows_ready;

    function automatic int rows_wrong(input string name, input int first);
        int row [$];
        int first_b;
        int invert;
        int count;
        int latest;
        int wrong;
        rows_invert_index = -1;
        rows_invert_frame = 0;
        rows_ready        = 0;
        rows_count_index  = '{default: -1};
        first_b           = 0;
        invert            = 0;
        count             = 0;
        latest            = -1;
        wrong             = 0;
        if (first < 0 || first >= records.size()) begin
            $display("%s: no run to check the row of verdicts on", name);
            return 1;
        end
        for (int i = first; i < records.size(); i++) begin
            symbol_record_t r;
            int   wanted;
            logic bad;
            r      = records[i];
            bad    = 1'b0;
            wanted = far_training(r.mode) ? (r.far_b ^ first_b ^ invert) : ((r.mode == 2) ? 2 : ((r.mode == 5) ? 3 : -1));
            if (r.state == 2) begin
                if (r.rewrites == 255) begin
                    wanted = -1;
                    // a restart: its preview found a frame or none; the inversion is cleared ahead of the pass
                    bad |= (r.passes == 2 && r.verdict < 2) || (r.init_inverted != 0);
                    if (r.count == 1) begin
                        first_b = r.far_b;
                        row     = {0};
                        count   = 0;
                        latest  = -1;
                    end
                    invert = 0;
                end else begin
                    bad |= (r.verdict != wanted);
                    row.push_back(wanted);
                end
            end else if (r.state == 3) begin
                rows_ready++;
                bad |= (wanted >= 0 && r.verdict != wanted);
                if (wanted == 0 || wanted == 1) begin
                    if (row.size() >= 2 && row[row.size() - 1] == wanted && row[row.size() - 2] == wanted) begin
                        count = (count < 7) ? count + 1 : 7;
                        if (count <= 7 && rows_count_index[count] < 0) begin
                            rows_count_index[count] = i;
                        end
                        if (wanted == 0) begin
                            invert            = 1;
                            rows_invert_index = i;
                            rows_invert_frame = 0;
                            row               = {1, 1};
                            latest            = 1;
                        end else begin
                            row.push_back(1);
                            latest = 1;
                        end
                    end else begin
                        row.push_back(wanted);
                        latest = wanted;
                    end
                end else begin
                    row.delete();
                    if (r.mode == 2 && latest < 0) begin
                        // a frame before any A or B verdict returns the side to ACQUIRE
                        bad |= (r.next_state != 1);
                    end else if (r.mode == 2 && latest == 0) begin
                        invert = 1;
                        count  = 4;
                        if (rows_invert_index < 0) begin
                            rows_invert_index = i;
                            rows_invert_frame = 1;
                        end
                    end
                end
                // DATA with 8 B sent and 4 received, and not before
                if (r.next_state == 4) begin
                    bad |= (count < 4 || r.b_sent < 8);
                end else if (r.next_state < 0) begin
                    bad |= (count >= 4 && r.b_sent >= 8);
                end
            end else begin
                break;
            end
            while (row.size() > 2) begin
                row.pop_front();
            end
            bad |= (r.state == 3 && r.b_received != count) || (r.invert != invert);
            if (bad) begin
                wrong++;
                if (wrong <= 5) begin
                    $display("%s: symbol %0d state %0d to %0d, far mode %0d %s: verdict %0d (expected %0d), B received %0d (expected %0d), inversion %0d (expected %0d), %0d B sent%s",
                             name, i, r.state, r.next_state, r.mode, r.far_b ? "B" : "A", r.verdict, wanted, r.b_received,
                             count, r.invert, invert, r.b_sent, inverted_text(r.init_inverted, r.init_inverted_cycle));
                end
            end
            if (r.next_state == 4 || r.next_state == 1) begin
                break;
            end
        end
        return wrong;
    endfunction

    function automatic string inverted_text(input int passes, input int at);
        string text;
        text = "";
        if (passes != 0) begin
            text = $sformatf(", its pass from 1.0 started with the inversion set (cycle %0d)", at);
        end
        return text;
    endfunction

    function automatic string invert_source();
        string text;
        text = "three A";
        if (rows_invert_index < 0) begin
            text = "none";
        end else if (rows_invert_frame) begin
            text = "frame";
        end
        return text;
    endfunction

    // far end's symbol at the first symbol of the latest run, -1 without a run
    function automatic int run_first_b();
        int first;
        first = run_first(records.size() - 1);
        return (first < 0) ? -1 : records[first].far_b;
    endfunction

    // (18) the unit's own training pattern: each symbol built in ACQUIRE and TRAIN is A or B by the count of
    // symbols built since reset (A, A, B, B on the uphole side, A, B on the downhole side), every READY symbol
    // is B, and the count runs on through every state
    logic  pattern_check;
    int    tx_built;
    int    build_state;
    int    last_build_state;
    int    pattern_wrong;
    int    pattern_kinds [5][3];
    int    pattern_entries [$];
    string pattern_lines [$];

    function automatic string kind_text(input int kind);
        string text;
        text = "a frame";
        if (kind == 0) begin
            text = "A";
        end else if (kind == 1) begin
            text = "B";
        end
        return text;
    endfunction

    function automatic logic own_pattern_b(input int count);
        return (SIDE == 0) ? 1'((count >> 1) & 1) : 1'(count & 1);
    endfunction

    always @(posedge clk) begin
        if (dut.tx_go) begin
            build_state = int'(state_before);
        end
        if (tx_valid && pattern_check) begin
            logic is_a;
            logic is_b;
            int   kind;
            int   wanted;
            is_a = 1'b1;
            is_b = 1'b1;
            for (int i = 0; i < 256; i++) begin
                if (txbuf[built_half * 256 + i] != expect_a[i]) begin
                    is_a = 1'b0;
                end
                if (txbuf[built_half * 256 + i] != expect_b[i]) begin
                    is_b = 1'b0;
                end
            end
            kind   = is_a ? 0 : (is_b ? 1 : 2);
            wanted = (build_state == 1 || build_state == 2) ? int'(own_pattern_b(tx_built)) : ((build_state == 3) ? 1 : 2);
            if (kind != wanted) begin
                pattern_wrong++;
                if (pattern_wrong <= 5) begin
                    $display("pattern: symbol %0d built in state %0d is %s, expected %s", tx_built, build_state,
                             kind_text(kind), kind_text(wanted));
                end
            end
            if (build_state >= 0 && build_state < 5) begin
                pattern_kinds[build_state][kind]++;
            end
            if (build_state != last_build_state) begin
                pattern_entries.push_back(tx_built * 8 + build_state);
            end
            last_build_state = build_state;
            pattern_lines.push_back($sformatf("%0d %0d %0d", tx_built, build_state, kind));
            tx_built++;
        end
    end

    task automatic test_pattern();
        int    base;
        int    restarts;
        int    unaligned;
        int    f;
        int    acquisitions_before;
        string changes;

        load_echo();
        load_training_expect();
        pattern_check    = 1'b1;
        last_build_state = -1;
        map_cap          = 4'd2;
        retrain_limit    = 8'd7;

        // ACQUIRE on the side's own echo, with reacquisitions
        far_mode = 6;
        run      = 1'b1;
        while (acquisitions < 3 && symbols < 40) begin
            @(posedge clk);
        end

        // TRAIN on the far end's training, restarted by a frame as its third symbol
        far_mode = 0;
        wait_state(3'd2, 10 * PERIOD);
        wait_cycles(2);
        base = train_symbols;
        while (train_symbols < base + 1) begin
            @(posedge clk);
        end
        far_mode = 2;
        while (train_symbols < base + 2) begin
            @(posedge clk);
        end
        far_mode = 0;
        while (train_symbols < base + 7) begin
            @(posedge clk);
        end

        // the own echo restarts TRAIN and returns the side to ACQUIRE, where it is acquired once more
        far_mode = 6;
        wait_state(3'd1, 6 * PERIOD);
        acquisitions_before = acquisitions;
        while (acquisitions == acquisitions_before && symbols < 120) begin
            @(posedge clk);
        end

        // READY and DATA, then the far end restarts and the side starts up again
        far_mode = 0;
        wait_state(3'd4, 60 * PERIOD);
        wait_cycles(5 * PERIOD);
        far_mode = 0;
        wait_state(3'd1, 30 * PERIOD);
        wait_state(3'd4, 60 * PERIOD);
        wait_cycles(3 * PERIOD);
        pattern_check = 1'b0;
        close_record();

        f = $fopen($sformatf("%s/tx_pattern_%s.txt", vectors, side), "w");
        foreach (pattern_lines[i]) begin
            $fdisplay(f, "%s", pattern_lines[i]);
        end
        $fclose(f);

        restarts = 0;
        foreach (records[i]) begin
            restarts += (records[i].state == 2 && records[i].rewrites == 255 && records[i].passes == 2);
        end
        unaligned = 0;
        changes   = "";
        foreach (pattern_entries[i]) begin
            changes = {changes, $sformatf(" %0d@%0d", pattern_entries[i] % 8, pattern_entries[i] / 8)};
            if ((pattern_entries[i] % 8 == 1 || pattern_entries[i] % 8 == 2) && (pattern_entries[i] / 8) % 4 != 0) begin
                unaligned++;
            end
        end
        $display("pattern: states %s, %0d TRAIN restarts", state_text(), restarts);
        $display("pattern: %0d symbols built, ACQUIRE %0d A %0d B, TRAIN %0d A %0d B, READY %0d A %0d B, DATA %0d frames, %0d wrong",
                 tx_built, pattern_kinds[1][0], pattern_kinds[1][1], pattern_kinds[2][0], pattern_kinds[2][1],
                 pattern_kinds[3][0], pattern_kinds[3][1], pattern_kinds[4][2], pattern_wrong);
        $display("pattern: state of the build at each change, at the count of symbols built:%s", changes);
        if (pattern_wrong != 0) begin
            fail("a training symbol differs from the side's pattern, or a READY symbol is not B");
        end
        if (state_text() != "ACQUIRE TRAIN ACQUIRE TRAIN READY DATA ACQUIRE TRAIN READY DATA") begin
            fail("not ACQUIRE, TRAIN, back to ACQUIRE, a start-up to DATA, a retrain and a second start-up");
        end
        if (restarts < 2) begin
            fail("TRAIN was not restarted by the frame and by the echo");
        end
        if (pattern_kinds[1][0] < 2 || pattern_kinds[1][1] < 2 || pattern_kinds[2][0] < 8 || pattern_kinds[2][1] < 8
            || pattern_kinds[3][1] < 16 || pattern_kinds[4][2] < 8) begin
            fail("too few symbols built in some state");
        end
        if (unaligned < 2) begin
            fail("fewer than two entries to ACQUIRE or TRAIN away from a multiple of 4 symbols, so a count restarted there would not show");
        end
    endtask

    // (19) READY's row of verdicts. A far end still in TRAIN sends its pattern (A, B to the uphole side, A, A,
    // B, B to the downhole side) for 20 READY symbols: no B is received and READY holds. Its READY B then count
    // from the third in a row, the row broken by a frame and by a silent symbol, and DATA follows at the 4th B
    // counted, with 8 B long sent. In a second start-up the far end is in READY from the unit's last two TRAIN
    // symbols, the row runs on into READY, and DATA waits with 4 B counted until the 8th B is sent.
    task automatic test_readyrow();
        int modes [12] = '{4, 4, 2, 4, 4, 5, 4, 4, 4, 4, 4, 4};
        int first;
        int second;
        int base;
        int pattern_ready;
        int counted_early;
        int entry;
        int good_before;
        int bad_before;
        int wrong;

        map_cap  = 4'd2;
        far_mode = 3;
        run      = 1'b1;
        wait_state(3'd3, 40 * PERIOD);
        repeat (20) begin
            @(posedge clk iff bins_ready);
        end
        for (int n = 0; n < 12 && state == 3'd3; n++) begin
            far_mode = modes[n];
            @(posedge clk iff bins_ready);
        end
        far_mode = 1;
        wait_state(3'd4, 10 * PERIOD);
        far_mode = 2;
        wait_cycles(3 * PERIOD);
        good_before = int'(good_count);
        bad_before  = int'(bad_count);
        wait_cycles(6 * PERIOD);
        $display("readyrow: first start-up, %0d good and %0d bad frames in 6 data symbols", int'(good_count) - good_before,
                 int'(bad_count) - bad_before);
        if (int'(good_count) - good_before < 5 || bad_count != 16'(bad_before)) begin
            fail("frames not received after the first start-up");
        end
        first = run_first(records.size() - 1);

        // the far end restarts in its pattern and is in READY for the unit's last two TRAIN symbols
        far_mode = 3;
        wait_state(3'd1, 60 * PERIOD);
        wait_state(3'd2, 20 * PERIOD);
        wait_cycles(2);
        base = train_symbols;
        while (train_symbols < base + int'(train_len) - 3) begin
            @(posedge clk);
        end
        far_mode = 4;
        wait_state(3'd3, 10 * PERIOD);
        wait_state(3'd4, 20 * PERIOD);
        far_mode = 2;
        wait_cycles(3 * PERIOD);
        good_before = int'(good_count);
        bad_before  = int'(bad_count);
        wait_cycles(6 * PERIOD);
        close_record();
        $display("readyrow: second start-up, %0d good and %0d bad frames in 6 data symbols", int'(good_count) - good_before,
                 int'(bad_count) - bad_before);
        if (int'(good_count) - good_before < 5 || bad_count != 16'(bad_before)) begin
            fail("frames not received after the second start-up");
        end
        second = run_first(records.size() - 1);
        $display("readyrow: states %s, runs from symbols %0d and %0d", state_text(), first, second);

        // first start-up: the far end's pattern in READY, then its B with a frame and a silent symbol
        if (first < 0 || records[first].far_b != 0) begin
            fail("the first run did not start on the far end's A");
        end
        wrong = rows_wrong("readyrow", first);
        pattern_ready = 0;
        entry         = -1;
        for (int i = first; i < records.size(); i++) begin
            if (records[i].state == 3 && records[i].mode == 3) begin
                pattern_ready++;
                if (records[i].b_received != 0 || records[i].invert != 0 || records[i].next_state >= 0) begin
                    fail($sformatf("symbol %0d of the far end's pattern in READY counted a B, inverted or left READY", i));
                end
            end
            if (records[i].next_state == 4 && entry < 0) begin
                entry = i;
            end
        end
        $display("readyrow: %0d READY symbols of the far end's pattern, B counted at symbols %0d %0d %0d %0d, DATA after symbol %0d with %0d B sent, %0d wrong",
                 pattern_ready, rows_count_index[1], rows_count_index[2], rows_count_index[3], rows_count_index[4], entry,
                 (entry >= 0) ? records[entry].b_sent : -1, wrong);
        if (wrong != 0) begin
            fail("first start-up: verdicts, B count or inversion differ from the row of verdicts");
        end
        if (pattern_ready != 20) begin
            fail("READY did not hold through 20 symbols of the far end's pattern");
        end
        if (entry < 0 || rows_count_index[4] != entry || records[entry].b_sent < 8) begin
            fail("DATA not entered at the 4th B counted with 8 B sent");
        end

        // second start-up: the row runs on from TRAIN, and 4 B counted wait for the 8th B sent
        wrong         = rows_wrong("readyrow", second);
        entry         = -1;
        counted_early = 0;
        for (int i = second; i < records.size() && entry < 0; i++) begin
            if (records[i].state == 3 && records[i].b_received >= 4 && records[i].b_sent < 8 && records[i].next_state < 0) begin
                counted_early++;
            end
            if (records[i].next_state == 4) begin
                entry = i;
            end
        end
        $display("readyrow: second run, READY from symbol %0d, B counted at symbols %0d %0d %0d %0d, %0d symbols with 4 B counted and under 8 sent, DATA after symbol %0d with %0d B sent, %0d wrong",
                 second + int'(train_len), rows_count_index[1], rows_count_index[2], rows_count_index[3], rows_count_index[4],
                 counted_early, entry, (entry >= 0) ? records[entry].b_sent : -1, wrong);
        if (second <= first || wrong != 0) begin
            fail("second start-up: verdicts, B count or inversion differ from the row of verdicts");
        end
        if (rows_count_index[1] != second + int'(train_len)) begin
            fail("the first READY symbol did not count, so the row did not run on from TRAIN");
        end
        if (counted_early < 2 || entry < 0 || records[entry].b_sent != 8) begin
            fail("DATA not held with 4 B counted until the 8th B was sent");
        end
    endtask

    // (20) a run that starts on the far end's B trains the equalizer with the far end's opposite sign: READY
    // finds three A in a row, sets the receive inversion and counts a B received, the far end's next B counts
    // as well, and frames are exact. With retrain set, the far end then restarts in its pattern, from its count
    // 0 at the unit's return to ACQUIRE, and sends it into the first 6 READY symbols of the unit's next run at
    // TRAIN_LEN 2: the inversion is cleared ahead of that run's first symbol, which counts as A in the row, so
    // the far end's pattern gives no three equal verdicts and its READY B set the inversion again.
    task automatic test_rowinvert(input logic retrain);
        int  first;
        int  second;
        int  wrong;
        int  good_before;
        int  bad_before;
        int  invert_first;
        real worst_plus;
        real worst_minus;

        far_count = 0;
        map_cap   = 4'd2;
        run       = 1'b1;
        wait_state(3'd3, 40 * PERIOD);

        // equalizer against +-256 / H at READY
        worst_plus  = 0.0;
        worst_minus = 0.0;
        for (int k = 1; k < 256; k++) begin
            real den;
            real w_re;
            real w_im;
            real u_re;
            real u_im;
            real size;
            den  = chan_re[k] * chan_re[k] + chan_im[k] * chan_im[k];
            w_re = 256.0 * chan_re[k] / den;
            w_im = -256.0 * chan_im[k] / den;
            u_re = $itor($signed(tones[k][15:0]));
            u_im = $itor($signed(tones[k][31:16]));
            size = $sqrt(w_re * w_re + w_im * w_im);
            worst_plus  = ($sqrt((u_re - w_re) ** 2 + (u_im - w_im) ** 2) / size > worst_plus)
                          ? $sqrt((u_re - w_re) ** 2 + (u_im - w_im) ** 2) / size : worst_plus;
            worst_minus = ($sqrt((u_re + w_re) ** 2 + (u_im + w_im) ** 2) / size > worst_minus)
                          ? $sqrt((u_re + w_re) ** 2 + (u_im + w_im) ** 2) / size : worst_minus;
        end
        $display("%s: worst equalizer error at READY %f against -256/H (%f against 256/H)", test, worst_minus, worst_plus);
        if (worst_minus > 0.01) begin
            fail("the equalizer did not train with the far end's opposite sign");
        end

        wait_state(3'd4, 20 * PERIOD);
        wait_cycles(3 * PERIOD);
        good_before = int'(good_count);
        bad_before  = int'(bad_count);
        wait_cycles(12 * PERIOD);
        invert_first = int'(dut.rx_invert);
        $display("%s: %0d good and %0d bad frames in 12 data symbols, inversion %0d", test, int'(good_count) - good_before,
                 int'(bad_count) - bad_before, invert_first);
        if (int'(good_count) - good_before < 11 || bad_count != 16'(bad_before) || invert_first != 1) begin
            fail("frames not received exactly with the receive inversion");
        end

        if (retrain) begin
            train_len = 8'd2;
            far_mode  = 3;
            wait_state(3'd1, 60 * PERIOD);
            far_count = 0;
            wait_state(3'd3, 20 * PERIOD);
            repeat (6) begin
                @(posedge clk iff bins_ready);
            end
            far_mode = 1;
            wait_state(3'd4, 30 * PERIOD);
            far_mode = 2;
            wait_cycles(3 * PERIOD);
            good_before = int'(good_count);
            bad_before  = int'(bad_count);
            wait_cycles(6 * PERIOD);
        end
        close_record();
        first = -1;
        for (int i = 0; i < records.size() && first < 0; i++) begin
            first = run_first(i);
        end
        second = run_first(records.size() - 1);
        $display("%s: states %s, last run from symbol %0d", test, state_text(), second);

        if (first < 0 || records[first].far_b != 1) begin
            fail("the first run did not start on the far end's B");
        end
        wrong = rows_wrong(test, first);
        $display("%s: first run, inversion at symbol %0d (%s), B counted at symbols %0d %0d %0d %0d, %0d wrong", test,
                 rows_invert_index, invert_source(), rows_count_index[1], rows_count_index[2],
                 rows_count_index[3], rows_count_index[4], wrong);
        if (wrong != 0) begin
            fail("first start-up: verdicts, B count or inversion differ from the row of verdicts");
        end
        if (rows_invert_index < 0 || rows_invert_frame || rows_count_index[1] != rows_invert_index
            || rows_count_index[2] != rows_invert_index + 1) begin
            fail("the inversion did not come from three A, or the far end's next B did not count");
        end

        if (retrain) begin
            $display("%s: after the retrain, %0d good and %0d bad frames in 6 data symbols", test,
                     int'(good_count) - good_before, int'(bad_count) - bad_before);
            if (int'(good_count) - good_before < 5 || bad_count != 16'(bad_before)) begin
                fail("frames not received after the second start-up");
            end
            wrong = rows_wrong(test, second);
            $display("%s: second run (TRAIN_LEN 2), inversion at symbol %0d (%s), B counted at symbols %0d %0d %0d %0d, %0d wrong",
                     test, rows_invert_index, invert_source(), rows_count_index[1], rows_count_index[2],
                     rows_count_index[3], rows_count_index[4], wrong);
            if (second <= first || records[second].far_b != 1 || wrong != 0) begin
                fail("second start-up: verdicts, B count or inversion differ from the row of verdicts");
            end
            if (rows_invert_index < second + 8 || rows_invert_frame) begin
                fail("the inversion of the second run did not come from three A of the far end's READY");
            end
        end
    endtask

    // (21) TRAIN_LEN 2 beside a far end in READY from the start: the run's first symbol, the far end's B, counts
    // as A in the row, so the first READY symbol is the third A, sets the inversion and counts; frames are exact
    task automatic test_rowfirst();
        int first;
        int wrong;
        int good_before;
        int bad_before;

        map_cap   = 4'd2;
        train_len = 8'd2;
        far_mode  = 4;
        run       = 1'b1;
        wait_state(3'd4, 40 * PERIOD);
        far_mode = 2;
        wait_cycles(3 * PERIOD);
        good_before = int'(good_count);
        bad_before  = int'(bad_count);
        wait_cycles(6 * PERIOD);
        close_record();
        first = run_first(records.size() - 1);
        wrong = rows_wrong(test, first);
        $display("rowfirst: states %s, run from symbol %0d, inversion at symbol %0d (%s), B counted at symbols %0d %0d %0d %0d, %0d wrong",
                 state_text(), first, rows_invert_index, invert_source(), rows_count_index[1], rows_count_index[2],
                 rows_count_index[3], rows_count_index[4], wrong);
        $display("rowfirst: %0d good and %0d bad frames in 6 data symbols", int'(good_count) - good_before,
                 int'(bad_count) - bad_before);
        if (first < 0 || records[first].far_b != 1 || wrong != 0) begin
            fail("verdicts, B count or inversion differ from the row of verdicts");
        end
        if (rows_invert_index != first + 2 || rows_invert_frame) begin
            fail("the first READY symbol was not the third A with the run's first symbol");
        end
        if (state_text() != "ACQUIRE TRAIN READY DATA") begin
            fail("start-up sequence is not ACQUIRE TRAIN READY DATA");
        end
        if (int'(good_count) - good_before < 5 || bad_count != 16'(bad_before)) begin
            fail("frames not received exactly with the receive inversion");
        end
    endtask

    // (10) a far end already in READY: B from before the first TRAIN symbol, so the unit trains with the far
    // end's opposite sign. In READY every third symbol of the far end is lost (no verdict), so no three equal
    // verdicts come in a row, and the far end sends frames once it has counted 4 of the unit's B: the frame
    // verdict after an A verdict sets the receive inversion and counts 4 B.
    task automatic test_inversion();
        int ready_cycle;
        int data_cycle;
        int good_before;
        int bad_before;
        int good_frames;
        int bad_frames;
        int start_cycle;
        int first;
        int sent;
        int wrong;

        load_training_expect();
        count_b           = 1'b1;
        first_frame_cycle = -1;
        b_before_frames   = -1;
        map_cap           = 4'd2;
        far_mode          = 4;
        run               = 1'b1;
        start_cycle       = cycle;
        wait_state(3'd3, 40 * PERIOD);
        ready_cycle = cycle;
        if (train_symbols != int'(train_len) || train_not_b != 0) begin
            fail($sformatf("TRAIN took %0d symbols, %0d of them not B", train_symbols, train_not_b));
        end

        far_mode = 5;
        sent     = 0;
        while (far_b_counted < 4 && state == 3'd3 && cycle - ready_cycle < 20 * PERIOD) begin
            @(posedge clk);
            if (bins_ready) begin
                sent++;
                far_mode = (sent % 3 == 0) ? 5 : 4;
            end
        end
        far_mode = 2;

        // no READY time-out: DATA within 40 symbols, with the B counted from the frame verdict
        wait_state(3'd4, 40 * PERIOD);
        data_cycle  = cycle;
        good_before = int'(good_count);
        bad_before  = int'(bad_count);
        wait_cycles(12 * PERIOD);
        close_record();
        good_frames = int'(good_count) - good_before;
        bad_frames  = int'(bad_count) - bad_before;
        first       = run_first(records.size() - 1);
        wrong       = rows_wrong("inversion", first);
        $display("inversion: READY for %0d symbols, first frame received %0d symbols into READY, %0d B symbols built in READY before the first frame, %0d after",
                 (data_cycle - ready_cycle + PERIOD - 1) / PERIOD, (first_frame_cycle - ready_cycle + PERIOD - 1) / PERIOD,
                 b_before_frames, b_after_frames);
        $display("inversion: inversion at symbol %0d (%s), B counted at symbol %0d, %0d wrong",
                 rows_invert_index, invert_source(), rows_count_index[1], wrong);
        $display("inversion: DATA %0d symbols after the start, %0d good and %0d bad frames in the first 12 data symbols",
                 (data_cycle - start_cycle + PERIOD - 1) / PERIOD, good_frames, bad_frames);
        if (state_log.size() != 4 || state_log[0] != 1 || state_log[1] != 2 || state_log[2] != 3 || state_log[3] != 4) begin
            fail($sformatf("start-up sequence is not ACQUIRE TRAIN READY DATA (%0d changes)", state_log.size()));
        end
        if (first_frame_cycle < 0 || data_cycle < first_frame_cycle) begin
            fail("DATA entered before a frame was received in READY");
        end
        if (b_before_frames < 8 || b_before_frames > 9 || b_after_frames != 0) begin
            fail($sformatf("%0d B symbols built in READY before the first frame, %0d after", b_before_frames, b_after_frames));
        end
        if (data_cycle - ready_cycle > 12 * PERIOD) begin
            fail("READY not left within 12 symbols");
        end
        if (wrong != 0) begin
            fail("verdicts, B count or inversion differ from the row of verdicts");
        end
        if (rows_invert_index < 0 || !rows_invert_frame || rows_count_index[1] >= 0) begin
            fail("the inversion did not come from the frame verdict, or a B was counted from a row");
        end
        if (bad_frames != 0 || good_frames < 11) begin
            fail("frames not received exactly with the receive inversion");
        end
    endtask
