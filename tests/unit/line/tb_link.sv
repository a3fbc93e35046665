`timescale 1ns / 1ps

module tb_link;

    localparam real PI = 3.14159265358979;

    string  test;
    int     errors;
    longint cycle;
    real    ppm;
    int     train;
    int     data_symbols;
    int     min_moves;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        run = 1'b0;
    logic [5:0]  sample_count;
    logic        rst_core_n;
    logic        rst_dp_n;
    logic        spi_clk;
    logic        up_adc_clk;
    logic        up_dac_clk;
    logic        dn_adc_clk;
    logic        dn_dac_clk;

    always #4.854 clk = !clk;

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

    // line interface
    logic [11:0] adc_d = 12'd0;
    logic [11:0] dac_d;
    logic        rxa_claim;
    logic        rxa_en;
    logic [8:0]  rxa_addr;
    logic [31:0] rxa_wdata;
    logic        txb_claim;
    logic        txb_en;
    logic [8:0]  txb_addr;
    logic        fft_req;
    logic        fft_half;
    logic        fft_done = 1'b0;
    logic        acquired;
    logic        reacquire;
    logic        move_req;
    logic        move_dir;
    logic        bins_ready;
    logic        bins_half;
    logic        tx_start;
    logic        tx_build_half;
    logic        tx_valid;

    rt_line #(.SIDE(1), .ECHO_TAPS(24)) u_line (
        .clk           (clk),
        .scan_en       (1'b0),
        .rst_n         (rst_dp_n),
        .run           (run),
        .sample_count  (sample_count),
        .echo_shift    (4'd7),
        .rx_shift      (3'd3),
        .adc_d         (adc_d),
        .dac_d         (dac_d),
        .rxa_claim     (rxa_claim),
        .rxa_en        (rxa_en),
        .rxa_addr      (rxa_addr),
        .rxa_wdata     (rxa_wdata),
        .txb_claim     (txb_claim),
        .txb_en        (txb_en),
        .txb_addr      (txb_addr),
        .txb_rdata     (32'd0),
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

    // per-tone unit
    logic         rxb_en;
    logic [8:0]   rxb_addr;
    logic [31:0]  rxb_rdata;
    logic         txa_en;
    logic [8:0]   txa_addr;
    logic [31:0]  txa_wdata;
    logic         ifft_req;
    logic         ifft_half;
    logic         ifft_done = 1'b0;
    logic         ram_en;
    logic         ram_we;
    logic [7:0]   ram_addr;
    logic [63:0]  ram_wdata;
    logic [63:0]  ram_bm;
    logic [63:0]  ram_rdata;
    logic         rx_start;
    logic [11:0]  rx_cap;
    logic [9:0]   rx_bits;
    logic [3:0]   rx_nbits;
    logic         rx_valid;
    logic         rx_end;
    logic         rx_done = 1'b0;
    logic         rx_crc_ok = 1'b0;
    logic         tx_frame_start;
    logic [11:0]  tx_cap;
    logic         tx_map;
    logic [3:0]   tx_map_id;
    logic [2:0]   tx_map_frag;
    logic [127:0] tx_map_data;
    logic         tx_take;
    logic [3:0]   tx_take_n;
    logic         frag_taken;
    logic         link_up;
    logic [2:0]   state;
    logic         map_pending;
    logic         rx_sel;
    logic         tx_sel;
    logic [15:0]  good_count;
    logic [15:0]  bad_count;
    logic [15:0]  move_count;
    logic         enter_data;
    logic         leave_data;
    logic [63:0]  tacc_rdata;
    logic         tacc_ack;
    logic         tacc_refused;

    rt_tone #(.SIDE(1)) u_tone (
        .clk            (clk),
        .scan_en        (1'b0),
        .rst_n          (rst_dp_n),
        .run            (run),
        .eq_shift_train (4'd1),
        .eq_shift_track (4'd5),
        .train_len      (8'(train)),
        .map_cap        (4'd2),
        .retrain_limit  (8'd32),
        .acquired       (acquired),
        .reacquire      (reacquire),
        .move_req       (move_req),
        .move_dir       (move_dir),
        .bins_ready     (bins_ready),
        .bins_half      (bins_half),
        .tx_start       (tx_start),
        .tx_build_half  (tx_build_half),
        .tx_valid       (tx_valid),
        .rxb_en         (rxb_en),
        .rxb_addr       (rxb_addr),
        .rxb_rdata      (rxb_rdata),
        .txa_en         (txa_en),
        .txa_addr       (txa_addr),
        .txa_wdata      (txa_wdata),
        .ifft_req       (ifft_req),
        .ifft_half      (ifft_half),
        .ifft_done      (ifft_done),
        .ram_en         (ram_en),
        .ram_we         (ram_we),
        .ram_addr       (ram_addr),
        .ram_wdata      (ram_wdata),
        .ram_bm         (ram_bm),
        .ram_rdata      (ram_rdata),
        .rx_start       (rx_start),
        .rx_cap         (rx_cap),
        .rx_bits        (rx_bits),
        .rx_nbits       (rx_nbits),
        .rx_valid       (rx_valid),
        .rx_ready       (1'b1),
        .rx_end         (rx_end),
        .rx_done        (rx_done),
        .rx_crc_ok      (rx_crc_ok),
        .tx_frame_start (tx_frame_start),
        .tx_cap         (tx_cap),
        .tx_map         (tx_map),
        .tx_map_id      (tx_map_id),
        .tx_map_frag    (tx_map_frag),
        .tx_map_data    (tx_map_data),
        .tx_bits        (10'h2a5),
        .tx_bits_valid  (1'b1),
        .tx_take        (tx_take),
        .tx_take_n      (tx_take_n),
        .frag_valid     (1'b0),
        .frag_index     (3'd0),
        .frag_data      (128'd0),
        .frag_taken     (frag_taken),
        .frag_apply     (1'b0),
        .frag_map_ack   (4'd0),
        .link_up        (link_up),
        .state          (state),
        .map_pending    (map_pending),
        .rx_sel         (rx_sel),
        .tx_sel         (tx_sel),
        .good_count     (good_count),
        .bad_count      (bad_count),
        .move_count     (move_count),
        .enter_data     (enter_data),
        .leave_data     (leave_data),
        .tacc_req       (1'b0),
        .tacc_we        (1'b0),
        .tacc_addr      (8'd0),
        .tacc_mask      (4'd0),
        .tacc_wdata     (64'd0),
        .tacc_rdata     (tacc_rdata),
        .tacc_ack       (tacc_ack),
        .tacc_refused   (tacc_refused)
    );

    task automatic fail(input string what);
        errors++;
        $display("ERROR cycle %0d: %s", cycle, what);
    endtask

    function automatic int rev8(input int k);
        int r;
        r = 0;
        for (int i = 0; i < 8; i++) begin
            if (k & (1 << i)) begin
                r |= 1 << (7 - i);
            end
        end
        return r;
    endfunction

    function automatic logic [15:0] sat16(input real v);
        int i;
        i = $rtoi(v >= 0.0 ? v + 0.5 : v - 0.5);
        if (i > 32767) begin
            i = 32767;
        end
        if (i < -32768) begin
            i = -32768;
        end
        return 16'(i);
    endfunction

    // memories: reads return in cycle t+2, writes take effect at the edge
    logic [31:0] rxbuf [512];
    logic [63:0] tones [256];
    logic [31:0] rxb_q;
    logic [63:0] ram_q;

    always_ff @(posedge clk) begin
        if (rxa_en) begin
            rxbuf[rxa_addr] <= rxa_wdata;
        end
        if (rxb_en) begin
            rxb_q <= rxbuf[rxb_addr];
        end
        rxb_rdata <= rxb_q;
        if (ram_en) begin
            if (ram_we) begin
                tones[ram_addr] <= (tones[ram_addr] & ~ram_bm) | (ram_wdata & ram_bm);
            end else begin
                ram_q <= tones[ram_addr];
            end
        end
        ram_rdata <= ram_q;
    end

    // forward transform in place, scaled by 1/16 as the engine's scaled stages, after a latency of
    // 2,450 to 9,800 cycles as the round robin of four requesters gives
    real cos_table [512];
    real sin_table [512];
    int  fft_timer;

    task automatic forward_transform(input int half);
        real s [512];
        for (int m = 0; m < 256; m++) begin
            s[2 * m]     = $itor($signed(rxbuf[256 * half + m][15:0]));
            s[2 * m + 1] = $itor($signed(rxbuf[256 * half + m][31:16]));
        end
        for (int k = 1; k < 256; k++) begin
            real re;
            real im;
            re = 0.0;
            im = 0.0;
            for (int n = 0; n < 512; n++) begin
                re += s[n] * cos_table[(k * n) & 511];
                im -= s[n] * sin_table[(k * n) & 511];
            end
            rxbuf[256 * half + rev8(k)] = {sat16(im / 16.0), sat16(re / 16.0)};
        end
        rxbuf[256 * half] = 32'd0;
    endtask

    always_ff @(posedge clk) begin
        fft_done  <= 1'b0;
        ifft_done <= 1'b0;
        if (fft_req && fft_timer == 0 && !fft_done) begin
            fft_timer <= $urandom_range(2450, 9800);
        end
        if (fft_timer > 1) begin
            fft_timer <= fft_timer - 1;
        end
        if (fft_timer == 1) begin
            fft_timer <= 0;
            forward_transform(int'(fft_half));
            fft_done <= 1'b1;
        end
        if (ifft_req && !ifft_done) begin
            ifft_done <= 1'b1;
        end
    end

    // far end's training sequence U and the QPSK point
    int train_i [256];
    int train_q [256];

    task automatic make_training();
        logic [8:0] r;
        logic       a;
        logic       b;
        r = '1;
        for (int k = 1; k < 256; k++) begin
            a = r[8] ^ r[4];
            r = {r[7:0], a};
            b = r[8] ^ r[4];
            r = {r[7:0], b};
            train_i[k] = a ? -2896 : 2896;
            train_q[k] = b ? -2896 : 2896;
        end
    endtask

    // far end: each symbol is the sum of its tones evaluated at the far time of every own sample, so a
    // sample-clock offset is an exact fractional delay that grows through the symbol
    real chan_re [256];
    real chan_im [256];
    real coef_re [256];
    real coef_im [256];
    real far_start;
    longint far_symbol;
    int  far_mode;
    int  far_modes [longint];
    logic far_bits [8][510];
    logic far_data [8];
    longint sample_index;

    task automatic make_channel();
        for (int k = 1; k < 256; k++) begin
            real mag;
            real ph;
            mag = 0.75 + 0.25 * $cos(2.0 * PI * k / 83.0);
            ph  = -2.0 * PI * k * 1.6 / 512.0 + 0.4 * $sin(k / 19.0);
            chan_re[k] = mag * $cos(ph);
            chan_im[k] = mag * $sin(ph);
        end
    endtask

    task automatic new_far_symbol(input longint s);
        int slot;
        slot = int'(s % 8);
        far_data[slot] = (far_mode == 2);
        for (int k = 1; k < 256; k++) begin
            real p_re;
            real p_im;
            if (far_mode == 2) begin
                far_bits[slot][2 * k - 2] = 1'($urandom_range(0, 1));
                far_bits[slot][2 * k - 1] = 1'($urandom_range(0, 1));
                p_re = far_bits[slot][2 * k - 2] ? 2896.0 : -2896.0;
                p_im = far_bits[slot][2 * k - 1] ? 2896.0 : -2896.0;
            end else begin
                p_re = (far_mode == 1) ? -train_i[k] : train_i[k];
                p_im = (far_mode == 1) ? -train_q[k] : train_q[k];
            end
            // at 1/128 the bins come back at unit gain through RX_SHIFT 3 and the scaled transform
            coef_re[k] = (p_re * chan_re[k] - p_im * chan_im[k]) / 128.0;
            coef_im[k] = (p_re * chan_im[k] + p_im * chan_re[k]) / 128.0;
        end
    endtask

    function automatic real far_time(input longint n);
        return far_start + $itor(n) * (1.0 + ppm * 1.0e-6);
    endfunction

    // one ADC word a sample, presented well before its capture at count 20
    always_ff @(posedge clk) begin
        if (rst_dp_n && sample_count == 6'd5) begin
            real    t;
            real    u;
            real    w_re;
            real    w_im;
            real    z_re;
            real    z_im;
            real    x;
            longint s;
            int     word;
            t = far_time(sample_index);
            s = longint'($floor(t / 544.0));
            if (s != far_symbol) begin
                // The far end follows the unit: its training pattern until the unit is ready, B while it
                // is ready, then data. It faces uphole, so the pattern is A, A, B, B by its own symbol count.
                far_mode   = (state == 3'd4) ? 2 : ((state == 3'd3) ? 1 : int'(s % 4 >= 2));
                far_symbol = s;
                far_modes[s] = far_mode;
                new_far_symbol(s);
            end
            u = t - 544.0 * $itor(s) - 32.0;
            w_re = $cos(2.0 * PI * u / 512.0);
            w_im = $sin(2.0 * PI * u / 512.0);
            z_re = 1.0;
            z_im = 0.0;
            x = 0.0;
            for (int k = 1; k < 256; k++) begin
                real r;
                r    = z_re * w_re - z_im * w_im;
                z_im = z_re * w_im + z_im * w_re;
                z_re = r;
                x += coef_re[k] * z_re - coef_im[k] * z_im;
            end
            x += ($urandom_range(0, 1000) - 500.0) / 1000.0;
            word = $rtoi(x >= 0.0 ? x + 0.5 : x - 0.5);
            if (word > 2047) begin
                word = 2047;
            end
            if (word < -2048) begin
                word = -2048;
            end
            adc_d <= 12'(word);
            sample_index <= sample_index + 1;
        end
    end

    // deframer: the bits must be those of one of the last far data symbols
    logic got_bits [600];
    int   got_len;
    int   done_timer;
    logic done_ok;

    always_ff @(posedge clk) begin
        rx_done   <= 1'b0;
        rx_crc_ok <= 1'b0;
        if (rx_start) begin
            got_len = 0;
        end
        if (rx_valid) begin
            for (int j = 0; j < int'(rx_nbits); j++) begin
                if (got_len < 600) begin
                    got_bits[got_len] = rx_bits[9 - j];
                end
                got_len++;
            end
        end
        if (rx_end) begin
            done_ok = 1'b0;
            for (int slot = 0; slot < 8; slot++) begin
                logic same;
                same = far_data[slot] && (got_len == 510);
                for (int j = 0; j < 510 && same; j++) begin
                    if (got_bits[j] != far_bits[slot][j]) begin
                        same = 1'b0;
                    end
                end
                if (same) begin
                    done_ok = 1'b1;
                end
            end
            done_timer <= 12;
        end
        if (done_timer > 1) begin
            done_timer <= done_timer - 1;
        end
        if (done_timer == 1) begin
            done_timer <= 0;
            rx_done    <= 1'b1;
            rx_crc_ok  <= done_ok;
        end
    end

    // The move protocol, cycle by cycle. A request made while symbol m+1 is stored must set the next drop
    // to 33 (move_dir 1) or 31 samples, so the window of m+2 is moved; tau must change by one sample
    // exactly at the bins_ready of m+2, before its pass starts.
    logic   request_open;
    logic   request_dir;
    logic   next_moved;
    logic   moved_fifo [$];
    int     stored;
    int     wraps_seen;

    always @(posedge clk) begin
        if (rst_dp_n && run) begin
            if (move_req) begin
                if (request_open) begin
                    fail("a second move request before the first reached the window");
                end
                request_open = 1'b1;
                request_dir  = move_dir;
            end
            if (u_line.rx_step_slot && u_line.storing && u_line.store_last) begin
                stored++;
                moved_fifo.push_back(next_moved);
                if (request_open && u_line.drop_length != (request_dir ? 10'd33 : 10'd31)) begin
                    fail($sformatf("drop %0d after a request with move_dir %0d", u_line.drop_length, request_dir));
                end
                if (!request_open && u_line.drop_length != 10'd32) begin
                    fail($sformatf("drop %0d without a request", u_line.drop_length));
                end
                next_moved   = request_open;
                request_open = 1'b0;
            end
            if (bins_ready) begin
                logic moved;
                moved = (moved_fifo.size() != 0) ? moved_fifo.pop_front() : 1'b0;
                if (moved && !u_tone.u_track.wrap_now) begin
                    fail("no tau wrap at the bins of the first symbol with a moved window");
                end
                if (!moved && u_tone.u_track.wrap_now) begin
                    fail("tau wrap at the bins of a symbol whose window was not moved");
                end
                if (u_tone.u_track.wrap_now) begin
                    wraps_seen++;
                end
            end
        end
        if (reacquire) begin
            request_open = 1'b0;
            next_moved   = 1'b0;
            moved_fifo.delete();
        end
    end

    // Window position against the far symbol. The window start in far samples minus tau must stay where
    // training left it, since the rotation by tau stands for the offset that no move has taken up yet.
    real    window_far [$];
    real    window_now;
    longint window_symbols [$];
    longint symbol_now;
    logic   run_on_b;
    real    offset_ref;
    logic   offset_set;
    real    offset_worst;

    always @(posedge clk) begin
        if (rst_dp_n && run && u_line.rx_step_slot && u_line.storing && u_line.store_last) begin
            real start;
            start = far_time(sample_index - 512);
            window_far.push_back(start - 544.0 * $floor(start / 544.0));
            window_symbols.push_back(longint'($floor(start / 544.0)));
        end
        if (bins_ready && window_far.size() != 0) begin
            window_now = window_far.pop_front();
            symbol_now = window_symbols.pop_front();
        end
        if (reacquire) begin
            window_far.delete();
            window_symbols.delete();
        end
        // far symbol that starts the run of TRAIN
        if (u_tone.rx_go && u_tone.pass == 3'd0) begin
            run_on_b = far_modes.exists(symbol_now) && far_modes[symbol_now] == 1;
        end
        if (u_tone.rx_go && u_tone.pass == 3'd4) begin
            real offset;
            offset = window_now + $itor(u_tone.tau) / 65536.0;
            if (!offset_set) begin
                offset_ref = offset;
                offset_set = 1'b1;
            end
            if (offset - offset_ref > offset_worst) begin
                offset_worst = offset - offset_ref;
            end
            if (offset_ref - offset > offset_worst) begin
                offset_worst = offset_ref - offset;
            end
        end
    end

    always_ff @(posedge clk) begin
        cycle <= cycle + 1;
    end

    task automatic wait_state(input logic [2:0] s, input int symbols);
        longint limit;
        limit = cycle + longint'(symbols) * 21760;
        while (state != s && cycle < limit) begin
            @(posedge clk);
        end
        if (state != s) begin
            fail($sformatf("state %0d not reached within %0d symbols, state is %0d", s, symbols, state));
        end
    endtask

    initial begin
        int good_before;
        int bad_before;
        int moves_before;
        int bins_before;

        errors       = 0;
        cycle        = 0;
        sample_index = 0;
        far_symbol   = -1;
        far_mode     = 0;
        stored       = 0;
        request_open = 1'b0;
        next_moved   = 1'b0;
        offset_set   = 1'b0;
        offset_worst = 0.0;
        run_on_b     = 1'b0;
        symbol_now   = -1;
        fft_timer    = 0;
        done_timer   = 0;
        if (!$value$plusargs("test=%s", test)) begin
            test = "plus50";
        end
        if (!$value$plusargs("ppm=%f", ppm)) begin
            ppm = 50.0;
        end
        if (!$value$plusargs("train=%d", train)) begin
            train = 16;
        end
        if (!$value$plusargs("symbols=%d", data_symbols)) begin
            data_symbols = 110;
        end
        if (!$value$plusargs("moves=%d", min_moves)) begin
            min_moves = 3;
        end
        if (!$value$plusargs("far_start=%f", far_start)) begin
            far_start = 100.3;
        end
        for (int i = 0; i < 512; i++) begin
            cos_table[i] = $cos(2.0 * PI * i / 512.0);
            sin_table[i] = $sin(2.0 * PI * i / 512.0);
        end
        for (int k = 0; k < 256; k++) begin
            tones[k] = {$urandom, $urandom};
        end
        for (int i = 0; i < 8; i++) begin
            far_data[i] = 1'b0;
        end
        make_training();
        make_channel();

        repeat (40) @(posedge clk);
        rst_n = 1'b1;
        repeat (10) @(posedge clk);
        run = 1'b1;

        wait_state(3'd4, 60);
        $display("%s: DATA entered at symbol %0d, %0d window moves so far, run started on the far end's %s, receive inversion %0d",
                 test, stored, int'(move_count), run_on_b ? "B" : "A", u_tone.rx_invert);

        // A run that starts on the far end's B trains the equalizer with the opposite sign, and READY must
        // then find three A in a row and set the inversion.
        if (u_tone.rx_invert != run_on_b) begin
            fail($sformatf("receive inversion %0d at the entry to DATA after a run started on the far end's %s",
                           u_tone.rx_invert, run_on_b ? "B" : "A"));
        end

        wait_cycles_symbols(2);
        good_before  = int'(good_count);
        bad_before   = int'(bad_count);
        moves_before = int'(move_count);
        bins_before  = stored;
        while ((stored - bins_before < data_symbols || int'(move_count) - moves_before < min_moves)
               && stored - bins_before < 3 * data_symbols && state == 3'd4) begin
            @(posedge clk);
        end
        wait_cycles_symbols(1);
        $display("%s: %0d ppm, %0d good and %0d bad frames in %0d symbols, %0d window moves (%0d tau wraps), rate %f sample a symbol",
                 test, $rtoi(ppm), int'(good_count) - good_before, int'(bad_count) - bad_before, stored - bins_before,
                 int'(move_count) - moves_before, wraps_seen, $itor(u_tone.u_track.rate) / 16777216.0);
        $display("%s: window start in far samples plus tau moved by at most %f sample", test, offset_worst);
        if (state != 3'd4) begin
            fail("the link left DATA");
        end
        if (int'(move_count) - moves_before < min_moves) begin
            fail($sformatf("fewer than %0d window moves", min_moves));
        end
        if (int'(bad_count) != bad_before) begin
            fail("frames lost while tracking");
        end
        if (offset_worst > 0.1) begin
            fail("window and tau together moved against the far symbol");
        end
        if (errors == 0) begin
            $display("PASS: link %s", test);
        end else begin
            $display("FAIL: link %s (%0d errors)", test, errors);
        end
        $finish;
    end

    task automatic wait_cycles_symbols(input int n);
        repeat (n * 21760) @(posedge clk);
    endtask

endmodule
