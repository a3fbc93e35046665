`timescale 1ns / 1ps

module tb_line;

    parameter int SIDE      = 0;
    parameter int ECHO_TAPS = 32;

    localparam int SAMPLES_MAX = 70000;
    localparam int PATH_TAPS   = 20;

    logic        clk = 1'b0;
    logic        rst_n = 1'b1;
    logic        run = 1'b1;
    logic [5:0]  sample_count;
    logic        rst_core_n;
    logic        rst_dp_n;
    logic        spi_clk;
    logic        up_adc_clk;
    logic        up_dac_clk;
    logic        dn_adc_clk;
    logic        dn_dac_clk;
    logic [3:0]  echo_shift = 4'd2;
    logic [2:0]  rx_shift = 3'd3;
    logic [11:0] adc_d = 12'd0;
    logic [11:0] dac_d;
    logic        rxa_claim;
    logic        rxa_en;
    logic [8:0]  rxa_addr;
    logic [31:0] rxa_wdata;
    logic        txb_claim;
    logic        txb_en;
    logic [8:0]  txb_addr;
    logic [31:0] txb_rdata = 32'd0;
    logic        fft_req;
    logic        fft_half;
    logic        fft_done = 1'b0;
    logic        acquired;
    logic        reacquire = 1'b0;
    logic        move_req = 1'b0;
    logic        move_dir = 1'b0;
    logic        bins_ready;
    logic        bins_half;
    logic        tx_start;
    logic        tx_build_half;
    logic        tx_valid = 1'b0;

    always #5 clk = !clk;

    rt_clocks u_clocks (
        .clk          (clk),
        .scan_en      (1'b0),
        .rst_n        (rst_n),
        .test_mode    (1'b0),
        .spi_sck      (1'b0),
        .mbist_hold   (1'b0),
        .sample_count (sample_count),
        .rst_core_n   (rst_core_n),
        .rst_dp_n     (rst_dp_n),
        .spi_clk      (spi_clk),
        .up_adc_clk   (up_adc_clk),
        .up_dac_clk   (up_dac_clk),
        .dn_adc_clk   (dn_adc_clk),
        .dn_dac_clk   (dn_dac_clk)
    );

    rt_line #(.SIDE(SIDE), .ECHO_TAPS(ECHO_TAPS)) dut (
        .clk           (clk),
        .scan_en       (1'b0),
        .rst_n         (rst_dp_n),
        .run           (run),
        .sample_count  (sample_count),
        .echo_shift    (echo_shift),
        .rx_shift      (rx_shift),
        .adc_d         (adc_d),
        .dac_d         (dac_d),
        .rxa_claim     (rxa_claim),
        .rxa_en        (rxa_en),
        .rxa_addr      (rxa_addr),
        .rxa_wdata     (rxa_wdata),
        .txb_claim     (txb_claim),
        .txb_en        (txb_en),
        .txb_addr      (txb_addr),
        .txb_rdata     (txb_rdata),
        .fft_req       (fft_req),
        .fft_half      (fft_half),
        .fft_done      (fft_done),
        .acquired      (acquired),
        .reacquire     (reacquire),
        .move_req      (move_req),
        .move_dir      (move_dir),
        .bins_ready    (bins_ready),
        .bins_half     (bins_half),
        .tx_start      (tx_start),
        .tx_build_half (tx_build_half),
        .tx_valid      (tx_valid)
    );

    logic [13:0] cancelled;

    generate
        if (SIDE == 0) begin : g_probe_up
            assign cancelled = dut.g_up.u_up_echo.cancelled;
        end else begin : g_probe_dn
            assign cancelled = dut.g_dn.u_dn_echo.cancelled;
        end
    endgenerate

    // test selection
    string test;
    int    seed;
    bit    echo_on;
    bit    far_on;
    bit    tx_on;
    bit    quiet;
    int    errors = 0;

    task automatic fail(input string message);
        errors++;
        if (errors < 10) begin
            $display("%0t sample %0d: %s", $time, sample, message);
        end
    endtask

    // sample time
    int sample = -1;
    int cycle = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (rst_dp_n && sample_count == 6'd39) begin
            sample <= sample + 1;
        end
    end

    // far end: symbols of 32 prefix and 512 body samples from a random boundary, uniform or, with
    // far_rms set, near gaussian (a sum of 12 uniform parts) like a symbol of many tones
    int boundary;
    int far_amplitude = 1000;
    real far_rms = 0.0;
    logic signed [11:0] far_samples [SAMPLES_MAX];

    function automatic int gaussian(input real rms);
        real total = -6.0;
        for (int i = 0; i < 12; i++) total += real'($urandom_range(65535)) / 65536.0;
        return int'(total * rms);
    endfunction

    task automatic make_far_end();
        logic signed [11:0] body [512];
        for (int start = boundary - 544; start < SAMPLES_MAX; start += 544) begin
            for (int i = 0; i < 512; i++) begin
                body[i] = (far_rms > 0.0) ? 12'(gaussian(far_rms))
                                          : 12'($urandom_range(2 * far_amplitude) - far_amplitude);
            end
            for (int i = 0; i < 544; i++) begin
                if (start + i >= 0 && start + i < SAMPLES_MAX) begin
                    far_samples[start + i] = (i < 32) ? body[480 + i] : body[i - 32];
                end
            end
        end
    endtask

    // echo path on the launched words
    int path [PATH_TAPS];
    logic signed [11:0] dac_history [SAMPLES_MAX];
    logic signed [13:0] error_history [SAMPLES_MAX];
    int   adc_value [SAMPLES_MAX];

    function automatic int saturate12(input int value);
        if (value > 2047) return 2047;
        if (value < -2048) return -2048;
        return value;
    endfunction

    always @(posedge clk) begin
        if (sample >= 0 && sample < SAMPLES_MAX) begin
            if (sample_count == 6'd10) begin
                dac_history[sample] = dac_d;
            end
            if (sample_count == 6'd12) begin
                int total;
                total = 0;
                for (int k = 0; k < PATH_TAPS; k++) begin
                    if (sample - k >= 0) begin
                        total += path[k] * int'(dac_history[sample - k]);
                    end
                end
                adc_value[sample] = saturate12((echo_on ? (total >>> 17) : 0)
                                             + (far_on ? int'(far_samples[sample]) : 0)
                                             + line_noise());
            end
            if (sample_count == 6'd22) begin
                error_history[sample] = cancelled;
            end
        end
    end

    // uniform -2 to 2, or about 0.3 LSB rms on a quiet line
    function automatic int line_noise();
        int draw;
        if (!quiet) return int'($urandom_range(4)) - 2;
        draw = $urandom_range(999);
        return (draw < 46) ? -1 : (draw < 92) ? 1 : 0;
    endfunction

    // adc word valid only from count 16 to count 19, noise elsewhere
    always @(posedge clk) begin
        if (sample >= 0 && sample < SAMPLES_MAX && sample_count >= 6'd15 && sample_count <= 6'd18) begin
            adc_d <= 12'(adc_value[sample]);
        end else begin
            adc_d <= 12'($urandom);
        end
    end

    // dac launch only at count 10
    logic [11:0] dac_last = 12'd0;

    always @(posedge clk) begin
        if (rst_dp_n) begin
            if (dac_d !== dac_last && sample_count != 6'd10) begin
                fail("dac word changed away from count 10");
            end
        end
        dac_last <= dac_d;
    end

    // transmit buffer, read data two cycles after the read and noise otherwise
    logic [31:0] tx_memory [512];
    logic [31:0] tx_stage;
    logic        tx_stage_valid = 1'b0;
    logic        txb_claim_last = 1'b0;
    int          txb_last_read = -1000;

    always @(posedge clk) begin
        txb_claim_last <= txb_claim;
        tx_stage_valid <= txb_en;
        tx_stage <= tx_memory[txb_addr];
        txb_rdata <= tx_stage_valid ? tx_stage : $urandom;
        if (txb_en) begin
            if (!txb_claim_last) fail("transmit read without a claim");
            if (cycle - txb_last_read < 80) fail("transmit reads closer than 80 cycles");
            txb_last_read <= cycle;
        end
    end

    // receive buffer
    logic [31:0] rx_memory [512];
    int          rx_write_sample [512];
    logic        rxa_claim_last = 1'b0;
    int          rxa_last_write = -1000;

    always @(posedge clk) begin
        rxa_claim_last <= rxa_claim;
        if (rxa_en) begin
            if (!rxa_claim_last) fail("receive write without a claim");
            if (cycle - rxa_last_write < 80) fail("receive writes closer than 80 cycles");
            rxa_last_write <= cycle;
            rx_memory[rxa_addr] <= rxa_wdata;
            rx_write_sample[rxa_addr] <= sample;
        end
    end

    // transform engine: done after a random delay, then bins_ready one cycle later
    int  symbols_stored = 0;
    int  symbol_starts [200];
    bit  done_pending = 1'b0;
    bit  done_half;

    function automatic logic [15:0] stored(input int at);
        int value = int'(error_history[at]) <<< rx_shift;
        if (value > 32767) return 16'h7fff;
        if (value < -32768) return 16'h8000;
        return 16'(value);
    endfunction

    task automatic check_symbol(input bit half);
        int first = rx_write_sample[{half, 8'd0}] - 1;
        int bad = 0;
        for (int m = 0; m < 256; m++) begin
            int at = first + 2 * m;
            if (rx_write_sample[{half, 8'(m)}] != at + 1) bad++;
            else if (rx_memory[{half, 8'(m)}] !== {stored(at + 1), stored(at)}) bad++;
        end
        if (bad != 0) fail($sformatf("stored symbol in half %0d has %0d bad words", half, bad));
        if (symbols_stored < 200) symbol_starts[symbols_stored] = first;
        symbols_stored++;
    endtask

    initial begin
        forever begin
            @(posedge clk);
            if (fft_req && !done_pending) begin
                done_pending = 1'b1;
                done_half = fft_half;
                check_symbol(fft_half);
                repeat ($urandom_range(9000, 50)) @(posedge clk);
                if (!fft_req || fft_half != done_half) fail("transform request dropped or half changed");
                @(negedge clk);
                fft_done = 1'b1;
                @(negedge clk);
                fft_done = 1'b0;
                if (!bins_ready || bins_half != done_half) begin
                    fail($sformatf("bins_ready missing after done (ready %b half %b req %b)", bins_ready, bins_half, fft_req));
                end
                @(posedge clk);
                done_pending = 1'b0;
            end else if (bins_ready && !done_pending) begin
                fail("bins_ready without done");
            end
        end
    end

    function automatic logic [11:0] sat12(input logic [15:0] value);
        int v = int'($signed(value));
        return 12'(saturate12(v));
    endfunction

    // per-tone unit, transmit side: new content in the freed half, then tx_valid
    int  tx_starts = 0;
    int  tx_start_sample [200];
    bit  tx_skip [200];
    bit  half_valid [2];
    bit  tx_restarted = 1'b0;
    int  play_start [200];
    bit  play_half_of [200];
    bit  play_valid_of [200];
    logic [11:0] play_words [200][544];

    function automatic logic [15:0] tx_random();
        return 16'($urandom_range(5000) - 2500);
    endfunction

    initial begin
        forever begin
            @(posedge clk);
            if (tx_start) begin
                automatic int index = tx_starts;
                if (index > 0 && !tx_restarted && sample - tx_start_sample[index - 1] != 544) begin
                    fail($sformatf("transmit symbol of %0d samples", sample - tx_start_sample[index - 1]));
                end
                if (index > 0 && tx_build_half != play_half_of[index - 1]) fail("build half is not the half just played");
                tx_start_sample[index] = sample;
                tx_restarted = 1'b0;
                play_start[index] = sample + 3;
                play_half_of[index] = !tx_build_half;
                play_valid_of[index] = half_valid[!tx_build_half];
                for (int i = 0; i < 544; i++) begin
                    automatic int j = (i < 32) ? 480 + i : i - 32;
                    automatic logic [31:0] word = tx_memory[{!tx_build_half, 8'(j / 2)}];
                    play_words[index][i] = play_valid_of[index] ? sat12(j[0] ? word[31:16] : word[15:0]) : 12'd0;
                end
                half_valid[tx_build_half] = 1'b0;
                tx_starts++;
                if (tx_on && !tx_skip[index]) begin
                    fork
                        begin
                            automatic bit half = tx_build_half;
                            for (int m = 0; m < 256; m++) begin
                                tx_memory[{half, 8'(m)}] = {tx_random(), tx_random()};
                            end
                            repeat ($urandom_range(12000, 500)) @(posedge clk);
                            tx_valid <= 1'b1;
                            half_valid[half] = run;
                            @(posedge clk);
                            tx_valid <= 1'b0;
                        end
                    join_none
                end
            end
        end
    end

    // launched words against the played half
    int checked_words = 0;
    int zero_symbols = 0;


    always @(posedge clk) begin
        if (run && sample_count == 6'd11 && tx_starts > 0) begin
            automatic int index = tx_starts - 1;
            if (sample < play_start[index] && index > 0) index--;
            if (sample >= play_start[index] && sample < play_start[index] + 544) begin
                automatic int i = sample - play_start[index];
                automatic logic [11:0] expected = play_words[index][i];
                if (dac_d !== expected) fail($sformatf("dac %h, expected %h (symbol %0d word %0d)", dac_d, expected, index, i));
                checked_words++;
                if (i == 0 && !play_valid_of[index]) zero_symbols++;
            end
        end
    end

    // window moves and reacquisition
    int move_at [4];
    int move_by [4];
    int moves = 0;

    task automatic pulse_move(input bit later);
        @(posedge clk);
        move_req <= 1'b1;
        move_dir <= later;
        @(posedge clk);
        move_req <= 1'b0;
        move_at[moves] = symbols_stored;
        move_by[moves] = later ? 1 : -1;
        moves++;
    endtask

    task automatic wait_symbols(input int count);
        int target = symbols_stored + count;
        while (symbols_stored < target) @(posedge clk);
    endtask

    task automatic wait_bins();
        @(posedge clk);
        while (!bins_ready) @(posedge clk);
    endtask

    // stored symbols start near 28 samples into a far-end symbol and keep their place, apart from the moves
    task automatic check_alignment(input int from, input int to);
        int base = (symbol_starts[from] - boundary - 28 + 544 * 200) % 544;
        if (base > 272) base -= 544;
        $display("window starts %0d samples from the far end's sample 28", base);
        if (base < -2 || base > 1) fail($sformatf("window %0d samples off", base));
        for (int s = from; s < to; s++) begin
            int shift = base;
            for (int k = 0; k < moves; k++) begin
                if (s > move_at[k]) shift += move_by[k];
            end
            if ((symbol_starts[s] - boundary - 28 - shift + 544 * 200) % 544 != 0) begin
                fail($sformatf("symbol %0d starts at %0d, not %0d from the window", s, symbol_starts[s], shift));
            end
        end
    endtask

    int acquired_sample;

    task automatic wait_acquired(input int limit);
        int start = sample;
        while (!acquired && sample < start + limit) @(posedge clk);
        if (!acquired) fail("no acquisition");
        acquired_sample = sample;
        $display("acquired %0d samples after the search began, boundary %0d", sample - start, boundary);
    endtask

    // c over the 32 samples ending at n, from the signs of the cancelled samples
    function automatic int prefix_correlation(input int n);
        int total = 0;
        for (int i = 0; i < 32; i++) total += (error_history[n - i][13] == error_history[n - i - 512][13]) ? 1 : -1;
        return total;
    endfunction

    // a silent far end: the search must run its windows without acquiring
    int silence_start;

    task automatic wait_silent_windows(input int count);
        int windows = 0;
        bit reported = 1'b0;
        silence_start = sample;
        while (windows < count && sample < silence_start + (count + 2) * 544) begin
            @(posedge clk);
            if (dut.decide) windows++;
            if (acquired && !reported) begin
                automatic int window_start = (dut.rx_state == 2'd1) ? sample + int'(dut.rx_count) : sample;
                fail($sformatf("acquired in window %0d of the silence, the window %0d samples after the end of an own symbol",
                               windows, (window_start - play_start[tx_starts - 1] + 1 + 544 * 4) % 544));
                reported = 1'b1;
            end
        end
        $display("%0d windows of the silence searched", windows);
        if (windows < count && !reported) fail("the search ran fewer windows than asked");
    endtask

    // the residue of the side's own signal: size of e, and c at the end of every own symbol of the silence
    task automatic check_residue();
        int low = 0;
        int high = 0;
        int symbols = 0;
        int peaks = 0;
        for (int t = silence_start; t < sample; t++) begin
            if (int'(error_history[t]) < low) low = int'(error_history[t]);
            if (int'(error_history[t]) > high) high = int'(error_history[t]);
        end
        for (int index = 0; index < tx_starts; index++) begin
            automatic int last = play_start[index] + 543;
            if (play_valid_of[index] && play_start[index] >= silence_start && last + 4 < sample) begin
                automatic int best = -32;
                for (int d = 0; d <= 4; d++) begin
                    if (prefix_correlation(last + d) > best) best = prefix_correlation(last + d);
                end
                symbols++;
                if (best >= 24) peaks++;
            end
        end
        $display("residue: e from %0d to %0d, c of 24 or more at the end of %0d of %0d own symbols", low, high, peaks, symbols);
        if (low < -32 || high > 31) fail("residue stored outside -256 to 255");
        if (symbols < 8 || 4 * peaks < 3 * symbols) fail("the residue does not correlate at the own symbol boundary");
    endtask

    // the far end starts again with a symbol at a new boundary, at least 8 samples from the own one
    task automatic far_end_returns();
        int own = play_start[tx_starts - 1] % 544;
        int start;
        boundary = (own + int'($urandom_range(536, 8))) % 544;
        make_far_end();
        start = boundary + 544 * ((sample - boundary) / 544 + 1);
        for (int t = 0; t < start; t++) far_samples[t] = 12'd0;
        far_on = 1'b1;
        while (sample < start) @(posedge clk);
        $display("far end returns at sample %0d, %0d samples after an own boundary", start, (boundary - own + 544) % 544);
    endtask

    initial begin
        if (!$value$plusargs("test=%s", test)) test = "tx";
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        void'($urandom(seed));
        boundary = $urandom_range(543);
        for (int k = 0; k < PATH_TAPS; k++) begin
            path[k] = (int'($urandom_range(60000)) - 30000) * (PATH_TAPS - k) / PATH_TAPS;
        end
        echo_on = test == "converge" || test == "acquire_echo" || test == "silent" || test == "silent_return";
        far_on  = test != "tx" && test != "converge" && test != "silent" && test != "silent_return";
        tx_on   = test == "tx" || test == "converge" || test == "acquire_echo" || test == "stop"
               || test == "silent" || test == "silent_return";
        quiet   = test == "silent" || test == "silent_return" || test == "weak";
        if (test == "acquire_echo") rx_shift = 3'd4;
        // an echo of about 1 LSB rms that the canceller leaves, since at ECHO_SHIFT 7 its steps round to 0
        if (test == "silent" || test == "silent_return") begin
            echo_shift = 4'd7;
            for (int k = 0; k < PATH_TAPS; k++) path[k] = 0;
            path[0] = 80;
            path[1] = -50;
            path[2] = 30;
        end
        // 0.36 of unit gain (362 LSB rms at RX_SHIFT 3), the far end's level at the verdict floor of READY
        if (test == "weak") far_rms = 130.0;
        for (int k = 0; k < 200; k++) tx_skip[k] = (test == "tx") && (k == 4 || k == 5);
        make_far_end();

        #1 rst_n = 1'b0;
        repeat (7) @(negedge clk);
        rst_n = 1'b1;

        case (test)
            "tx": begin
                wait (tx_starts == 12);
                if (zero_symbols < 2) fail("no symbol was sent as zeros");
                if (checked_words < 9 * 544) fail("too few launched words checked");
            end
            "converge": begin
                real early = 0.0;
                real late = 0.0;
                wait (sample == 30000);
                for (int t = 1000; t < 3000; t++) early += real'(error_history[t]) ** 2;
                for (int t = 28000; t < 30000; t++) late += real'(error_history[t]) ** 2;
                $display("error power %0.1f early, %0.1f late, %0.1f dB", early / 2000, late / 2000,
                         10.0 * $log10(early / late));
                if (early / late < 100.0) fail("echo canceller gained less than 20 dB");
            end
            "acquire", "acquire_echo", "weak": begin
                wait_acquired(test == "acquire_echo" ? 40 * 544 : 12 * 544);
                wait_symbols(6);
                check_alignment(0, symbols_stored);
                if (test == "weak") begin
                    automatic int loud = 0;
                    for (int t = acquired_sample - 3 * 544; t < acquired_sample; t++) begin
                        if (error_history[t] < -14'sd32 || error_history[t] > 14'sd31) loud++;
                    end
                    $display("%0d of 544 samples a window carry signal", loud / 3);
                end
            end
            "silent": begin
                wait_silent_windows(24);
                check_residue();
            end
            "silent_return": begin
                wait_silent_windows(24);
                check_residue();
                far_end_returns();
                begin
                    automatic int first = symbols_stored;
                    wait_acquired(12 * 544);
                    wait_symbols(3);
                    check_alignment(first, symbols_stored);
                end
            end
            "move": begin
                wait_acquired(12 * 544);
                wait_symbols(2);
                wait_bins();
                repeat (300) @(posedge clk);
                pulse_move(1'b1);
                wait_symbols(2);
                wait_bins();
                pulse_move(1'b1);
                wait_symbols(2);
                // a request in the store phase, just before the symbol completes
                while (!(dut.rx_state == 2'd2 && dut.rx_count == 10'd500)) @(posedge clk);
                pulse_move(1'b0);
                wait_symbols(3);
                check_alignment(0, symbols_stored);
                if (symbol_starts[symbols_stored - 1] - symbol_starts[symbols_stored - 2] != 544) fail("moves did not stop");
            end
            "reacquire": begin
                wait_acquired(12 * 544);
                wait_symbols(2);
                pulse_move(1'b0);
                wait_symbols(3);
                check_alignment(0, symbols_stored);
                @(posedge clk);
                reacquire <= 1'b1;
                @(posedge clk);
                reacquire <= 1'b0;
                @(posedge clk);
                if (acquired) fail("acquired held through reacquire");
                moves = 0;
                begin
                    automatic int first = symbols_stored;
                    wait_acquired(12 * 544);
                    wait_symbols(3);
                    check_alignment(first, symbols_stored);
                end
            end
            "stop": begin
                wait (tx_starts == 3);
                wait_acquired(12 * 544);
                wait_symbols(1);
                @(posedge clk);
                run <= 1'b0;
                tx_restarted = 1'b1;
                half_valid[0] = 1'b0;
                half_valid[1] = 1'b0;
                repeat (3 * 40) @(posedge clk);
                begin
                    automatic int starts = tx_starts;
                    automatic int reads = txb_last_read;
                    automatic int writes = rxa_last_write;
                    repeat (2000 * 40) begin
                        @(posedge clk);
                        if (dac_d != 12'd0) fail("dac not zero while stopped");
                        if (acquired) fail("acquired while stopped");
                        if (fft_req && !done_pending) fail("transform request while stopped");
                    end
                    if (tx_starts != starts || txb_last_read != reads || rxa_last_write != writes) begin
                        fail("buffer access or symbol start while stopped");
                    end
                end
                run <= 1'b1;
                repeat (41) @(posedge clk);
                if (tx_start_sample[tx_starts - 1] < sample - 1) fail("no symbol start after run");
                begin
                    automatic int first = symbols_stored;
                    wait_acquired(12 * 544);
                    wait_symbols(2);
                    check_alignment(first, symbols_stored);
                end
            end
            default: fail("unknown test");
        endcase

        if (errors == 0) begin
            $display("PASS: %s, side %0d, taps %0d, seed %0d", test, SIDE, ECHO_TAPS, seed);
        end else begin
            $display("FAIL: %s, side %0d, taps %0d, seed %0d, %0d errors", test, SIDE, ECHO_TAPS, seed, errors);
        end
        $finish;
    end

    initial begin
        #(64'd40_000_000_000 / 1000);
        $display("FAIL: watchdog");
        $finish;
    end

endmodule
