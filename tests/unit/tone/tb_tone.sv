`timescale 1ns/1ps

module tb_tone #(
    parameter int SIDE = 0
);

    localparam int PERIOD = 8000;
    localparam real PI = 3.14159265358979;

    string side = (SIDE == 0) ? "uphole" : "downhole";
    string test;
    string vectors;
    int    errors;
    int    cycle;

    logic clk;
    logic rst_n;
    logic run;

    initial clk = 1'b0;
    always #4.854 clk = !clk;

    // unit ports
    logic [3:0]   eq_shift_train;
    logic [3:0]   eq_shift_track;
    logic [7:0]   train_len;
    logic [3:0]   map_cap;
    logic [7:0]   retrain_limit;
    logic         acquired;
    logic         reacquire;
    logic         move_req;
    logic         move_dir;
    logic         bins_ready;
    logic         bins_half;
    logic         tx_start;
    logic         tx_build_half;
    logic         tx_valid;
    logic         rxb_en;
    logic [8:0]   rxb_addr;
    logic [31:0]  rxb_rdata;
    logic         txa_en;
    logic [8:0]   txa_addr;
    logic [31:0]  txa_wdata;
    logic         ifft_req;
    logic         ifft_half;
    logic         ifft_done;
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
    logic         rx_ready;
    logic         rx_end;
    logic         rx_done;
    logic         rx_crc_ok;
    logic         rx_keep;
    logic         rx_train;
    logic         tx_frame_start;
    logic [11:0]  tx_cap;
    logic         tx_map;
    logic [3:0]   tx_map_id;
    logic [2:0]   tx_map_frag;
    logic [127:0] tx_map_data;
    logic [9:0]   tx_bits;
    logic         tx_bits_valid;
    logic         tx_take;
    logic [3:0]   tx_take_n;
    logic         frag_valid;
    logic [2:0]   frag_index;
    logic [127:0] frag_data;
    logic         frag_taken;
    logic         frag_apply;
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
    logic         tacc_req;
    logic         tacc_we;
    logic [7:0]   tacc_addr;
    logic [3:0]   tacc_mask;
    logic [63:0]  tacc_wdata;
    logic [63:0]  tacc_rdata;
    logic         tacc_ack;
    logic         tacc_refused;

    rt_tone #(.SIDE(SIDE)) dut (
        .clk            (clk),
        .scan_en        (1'b0),
        .rst_n          (rst_n),
        .run            (run),
        .eq_shift_train (eq_shift_train),
        .eq_shift_track (eq_shift_track),
        .train_len      (train_len),
        .map_cap        (map_cap),
        .retrain_limit  (retrain_limit),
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
        .rx_ready       (rx_ready),
        .rx_end         (rx_end),
        .rx_done        (rx_done),
        .rx_crc_ok      (rx_crc_ok),
        .rx_keep        (rx_keep),
        .rx_train       (rx_train),
        .tx_frame_start (tx_frame_start),
        .tx_cap         (tx_cap),
        .tx_map         (tx_map),
        .tx_map_id      (tx_map_id),
        .tx_map_frag    (tx_map_frag),
        .tx_map_data    (tx_map_data),
        .tx_bits        (tx_bits),
        .tx_bits_valid  (tx_bits_valid),
        .tx_take        (tx_take),
        .tx_take_n      (tx_take_n),
        .frag_valid     (frag_valid),
        .frag_index     (frag_index),
        .frag_data      (frag_data),
        .frag_taken     (frag_taken),
        .frag_apply     (frag_apply),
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
        .tacc_req       (tacc_req),
        .tacc_we        (tacc_we),
        .tacc_addr      (tacc_addr),
        .tacc_mask      (tacc_mask),
        .tacc_wdata     (tacc_wdata),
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

    // memories: reads return in cycle t+2, writes take effect at the edge
    logic [31:0] rxbuf [512];
    logic [31:0] txbuf [512];
    logic [63:0] tones [256];
    logic [31:0] rxb_q;
    logic [63:0] ram_q;

    always_ff @(posedge clk) begin
        if (rxb_en) begin
            rxb_q <= rxbuf[rxb_addr];
        end
        rxb_rdata <= rxb_q;
        if (txa_en) begin
            txbuf[txa_addr] <= txa_wdata;
        end
        if (ram_en) begin
            if (ram_we) begin
                tones[ram_addr] <= (tones[ram_addr] & ~ram_bm) | (ram_wdata & ram_bm);
            end else begin
                ram_q <= tones[ram_addr];
            end
        end
        ram_rdata <= ram_q;
    end

    // reference constellation, as in the reference model
    int gain_table [11] = '{0, 4096, 2896, 1672, 1295, 803, 632, 398, 314, 198, 157};

    function automatic int gray_decode(input int label);
        int v;
        v = 0;
        while (label != 0) begin
            v ^= label;
            label >>= 1;
        end
        return v;
    endfunction

    function automatic int level_of(input int label, input int m);
        if (m == 0) begin
            return 0;
        end
        return 2 * gray_decode(label) - ((1 << m) - 1);
    endfunction

    int train_i [256];
    int train_q [256];

    // the far end sends sequence D to the uphole side and U to the downhole side
    task automatic make_training();
        logic [8:0] r;
        logic       a;
        logic       b;
        r = (SIDE == 0) ? 9'h177 : 9'h1FF;
        for (int k = 1; k < 256; k++) begin
            a = r[8] ^ r[4];
            r = {r[7:0], a};
            b = r[8] ^ r[4];
            r = {r[7:0], b};
            train_i[k] = a ? -2896 : 2896;
            train_q[k] = b ? -2896 : 2896;
        end
    endtask

    // far end and channel
    real    chan_re [256];
    real    chan_im [256];
    real    tau_far;
    real    drift;
    int     far_map [256];
    int     far_next_map [256];
    logic   far_frag_seen [8];
    int     far_frag_drop;
    int     far_mode;
    int     far_data_delay;
    int     symbols;
    logic   half_is_data [2];
    logic   half_is_b [2];
    int     half_mode [2];
    real    interferer;
    logic   sent_bits [2][2600];
    int     sent_len [2];
    int     sent_cap [2];
    int     far_apply_at;

    // far end's transmit count, one a symbol period, and its training pattern: A, B to the uphole side and
    // A, A, B, B to the downhole side
    int     far_count;

    function automatic logic far_pattern_b(input int count);
        return (SIDE == 0) ? 1'(count & 1) : 1'((count >> 1) & 1);
    endfunction

    task automatic make_channel();
        for (int k = 0; k < 256; k++) begin
            real mag;
            real ph;
            mag = 0.6 + 0.4 * $cos(2.0 * PI * k / 97.0);
            ph  = -2.0 * PI * k * 2.7 / 512.0 + 0.5 * $sin(k / 23.0);
            chan_re[k] = mag * $cos(ph);
            chan_im[k] = mag * $sin(ph);
        end
    endtask

    function automatic logic [15:0] round16(input real v);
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

    // the side's own training A and B through the echo paths of gen_echo.py
    localparam int ECHO_CASES = 5;
    logic [31:0] echo_a [ECHO_CASES][256];
    logic [31:0] echo_b [ECHO_CASES][256];
    int          echo_case;

    // bins at |U| + |V| of 64, 64, 64, 62 and 62 against the side's own training
    localparam int LIMIT_CASES = 5;
    logic [31:0] limit_bins [LIMIT_CASES][256];
    logic        limit_own [LIMIT_CASES] = '{1'b1, 1'b1, 1'b1, 1'b0, 1'b0};
    int          limit_case;

    // the far end's A beside the side's own echo, at r of 0.15, 0.3 and 0.6 and at figures of 60,516, 60,520
    // and 60,509, against the limit of 60,516
    localparam int MIX_CASES = 6;
    logic [31:0] mix_bins [MIX_CASES][256];
    int          mix_case;

    task automatic load_mix();
        for (int c = 0; c < MIX_CASES; c++) begin
            logic [31:0] words [256];
            words = '{default: '0};
            $readmemh($sformatf("%s/rx_mix_%0d_%s.hex", vectors, c, side), words);
            if (words[1] == '0) begin
                fail($sformatf("no mixture vectors of case %0d", c));
            end
            mix_bins[c] = words;
        end
    endtask

    task automatic load_echo();
        for (int c = 0; c < ECHO_CASES; c++) begin
            logic [31:0] words [256];
            logic        loaded;
            for (int p = 0; p < 2; p++) begin
                words  = '{default: '0};
                loaded = 1'b0;
                $readmemh($sformatf("%s/rx_echo_%0d_%s_%s.hex", vectors, c, (p == 0) ? "A" : "B", side), words);
                for (int i = 0; i < 256; i++) begin
                    loaded |= (words[i] != '0);
                    if (p == 0) begin
                        echo_a[c][i] = words[i];
                    end else begin
                        echo_b[c][i] = words[i];
                    end
                end
                if (!loaded) begin
                    fail($sformatf("no echo vectors of case %0d", c));
                end
            end
        end
        for (int c = 0; c < LIMIT_CASES; c++) begin
            logic [31:0] words [256];
            words = '{default: '0};
            $readmemh($sformatf("%s/rx_limit_%0d_%s.hex", vectors, c, side), words);
            if (words[1] == '0) begin
                fail($sformatf("no limit vectors of case %0d", c));
            end
            limit_bins[c] = words;
        end
    endtask

    // far-end mode: 0 training in the far end's pattern, 1 training B, 2 data, 3 training in the far end's
    // pattern that ignores the unit, 4 training B of a far end already in READY, 5 a silent line, 6 a silent
    // far end with the side's own echo of the training symbol the unit built last, 7 and 8 the limit vectors
    // that are and are not the side's own signal, 9 and 10 the mixtures of the far end's A that are and are
    // not the far end's training, 11 all-zero bins
    task automatic send_symbol(input int half);
        int   pos;
        logic pattern_b;
        pos       = 0;
        pattern_b = (far_mode == 0 || far_mode == 3) && far_pattern_b(far_count);
        far_count++;
        half_is_data[half] = (far_mode == 2);
        half_is_b[half]    = (far_mode == 1 || far_mode == 4 || pattern_b);
        half_mode[half]    = far_mode;
        if (far_mode == 6) begin
            for (int i = 0; i < 256; i++) begin
                rxbuf[half * 256 + i] = (dut.tx_mode == 2'd1) ? echo_b[echo_case][i] : echo_a[echo_case][i];
            end
            sent_len[half] = 0;
            sent_cap[half] = 0;
            return;
        end
        if (far_mode == 9 || far_mode == 10 || far_mode == 11) begin
            for (int i = 0; i < 256; i++) begin
                rxbuf[half * 256 + i] = (far_mode == 11) ? '0 : mix_bins[mix_case][i];
            end
            sent_len[half] = 0;
            sent_cap[half] = 0;
            return;
        end
        if (far_mode == 7 || far_mode == 8) begin
            for (int i = 0; i < 256; i++) begin
                rxbuf[half * 256 + i] = limit_bins[limit_case][i];
            end
            sent_len[half] = 0;
            sent_cap[half] = 0;
            return;
        end
        for (int k = 1; k < 256; k++) begin
            int  p_re;
            int  p_im;
            real x_re;
            real x_im;
            real c;
            real s;
            int  b;
            b = (far_mode == 2) ? far_map[k] : 0;
            if (far_mode == 5) begin
                p_re = 0;
                p_im = 0;
            end else if (b == 0) begin
                p_re = train_i[k];
                p_im = train_q[k];
                if (half_is_b[half]) begin
                    p_re = -p_re;
                    p_im = -p_im;
                end
            end else begin
                int mi;
                int mq;
                int li;
                int lq;
                mi = (b + 1) / 2;
                mq = b / 2;
                li = 0;
                lq = 0;
                for (int j = 0; j < mi; j++) begin
                    sent_bits[half][pos] = 1'($urandom_range(0, 1));
                    li = (li << 1) | int'(sent_bits[half][pos]);
                    pos++;
                end
                for (int j = 0; j < mq; j++) begin
                    sent_bits[half][pos] = 1'($urandom_range(0, 1));
                    lq = (lq << 1) | int'(sent_bits[half][pos]);
                    pos++;
                end
                p_re = level_of(li, mi) * gain_table[b];
                p_im = level_of(lq, mq) * gain_table[b];
            end
            c = $cos(2.0 * PI * k * tau_far / 512.0);
            s = $sin(2.0 * PI * k * tau_far / 512.0);
            x_re = (p_re * chan_re[k] - p_im * chan_im[k]);
            x_im = (p_re * chan_im[k] + p_im * chan_re[k]);
            // the noise floor of a silent line, far below the verdict's 2^19 size limit
            if (far_mode == 5) begin
                x_re = $urandom_range(0, 128) - 64.0;
                x_im = $urandom_range(0, 128) - 64.0;
            end
            // a narrow-band interferer, new in every symbol, on tones 100 to 105
            if (k >= 100 && k <= 105) begin
                x_re = x_re + interferer * ($urandom_range(0, 2000) - 1000.0);
                x_im = x_im + interferer * ($urandom_range(0, 2000) - 1000.0);
            end
            rxbuf[half * 256 + rev8(k)] = {round16(x_re * s + x_im * c), round16(x_re * c - x_im * s)};
        end
        sent_len[half] = pos;
        sent_cap[half] = pos;
    endtask

    // line interface and transform engine
    int  symbol_phase;
    int  rx_half;
    int  tx_half;
    int  acquire_timer;
    int  ifft_timer;
    logic move_waiting;
    real  move_step;
    logic tx_valid_seen;
    int  tx_valid_count;

    always_ff @(posedge clk) begin
        bins_ready <= 1'b0;
        tx_start   <= 1'b0;
        ifft_done  <= 1'b0;
        if (!rst_n) begin
            symbol_phase  <= 0;
            acquired      <= 1'b0;
            acquire_timer <= 0;
            ifft_timer    <= 0;
        end else begin
            symbol_phase <= (symbol_phase == PERIOD - 1) ? 0 : symbol_phase + 1;
            if (symbol_phase == 0) begin
                tx_start      <= 1'b1;
                tx_build_half <= 1'(tx_half);
                tx_half       <= 1 - tx_half;
            end
            // a later request replaces a waiting one, as in the line interface
            if (move_req && acquired) begin
                move_waiting = 1'b1;
                move_step    = move_dir ? 1.0 : -1.0;
            end
            if (symbol_phase == PERIOD / 3) begin
                tau_far = tau_far + drift;
                send_symbol(rx_half);
                // the symbol after the request was stored before the move, so the move reaches the next one
                if (move_waiting) begin
                    tau_far      = tau_far + move_step;
                    move_waiting = 1'b0;
                end
                bins_ready <= acquired;
                bins_half  <= 1'(rx_half);
                rx_half    <= 1 - rx_half;
                symbols    <= symbols + 1;
                if (!acquired) begin
                    acquire_timer <= acquire_timer + 1;
                    if (acquire_timer >= 2) begin
                        acquired <= 1'b1;
                    end
                end
            end
            if (reacquire) begin
                acquired      <= 1'b0;
                acquire_timer <= 0;
                move_waiting  = 1'b0;
            end
            if (ifft_req && ifft_timer == 0 && !ifft_done) begin
                ifft_timer <= 60;
            end
            if (ifft_timer > 1) begin
                ifft_timer <= ifft_timer - 1;
            end
            if (ifft_timer == 1) begin
                ifft_timer <= 0;
                ifft_done  <= 1'b1;
            end
            if (tx_valid) begin
                tx_valid_count <= tx_valid_count + 1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (ifft_done && !ifft_req) begin
            fail("ifft_done without a request");
        end
    end

    // deframer: compares the bits with what the far end sent in that half, and answers a pass
    // taken with keep with crc_ok low
    logic got_bits [2600];
    int   got_len;
    int   got_cap;
    int   done_timer;
    logic stall_rx;
    logic done_ok;
    logic keep_pass;
    int   rx_frames;
    int   last_good;

    always_ff @(posedge clk) begin
        rx_done   <= 1'b0;
        rx_crc_ok <= 1'b0;
        rx_ready  <= stall_rx ? ($urandom_range(0, 3) != 0) : 1'b1;
        if (rx_start) begin
            got_len   = 0;
            got_cap   = int'(rx_cap);
            keep_pass = rx_keep;
        end
        if (rx_valid && rx_ready) begin
            for (int j = 0; j < int'(rx_nbits); j++) begin
                if (got_len < 2600) begin
                    got_bits[got_len] = rx_bits[9 - j];
                end
                got_len++;
            end
        end
        if (rx_end) begin
            int h;
            h = int'(dut.rx_symbol_half);
            done_ok = half_is_data[h] && (got_len == sent_len[h]) && (got_cap == sent_cap[h]);
            for (int j = 0; j < got_len && j < sent_len[h]; j++) begin
                if (got_bits[j] != sent_bits[h][j]) begin
                    done_ok = 1'b0;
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
            rx_crc_ok  <= done_ok && !keep_pass;
            rx_frames  <= rx_frames + 1;
        end
    end

    // framer: a bit stream, with gaps when asked
    logic stream [8192];
    int   stream_pos;
    int   stream_start;
    logic stall_tx;
    logic gap;
    logic map_sent [16];

    always_comb begin
        for (int j = 0; j < 10; j++) begin
            tx_bits[9 - j] = stream[(stream_pos + j) % 8192];
        end
    end

    always_ff @(posedge clk) begin
        gap           <= stall_tx ? ($urandom_range(0, 2) == 0) : 1'b0;
        if (tx_take) begin
            stream_pos <= stream_pos + int'(tx_take_n);
        end
        if (tx_frame_start) begin
            stream_start <= stream_pos;
            if (tx_map) begin
                if (int'(tx_map_frag) == far_frag_drop) begin
                    far_frag_drop <= -1;
                end else begin
                    for (int i = 0; i < 32; i++) begin
                        if (int'(tx_map_frag) * 32 + i > 0) begin
                            far_next_map[int'(tx_map_frag) * 32 + i] = int'(tx_map_data[127 - 4 * i -: 4]);
                        end
                    end
                    far_frag_seen[tx_map_frag] <= 1'b1;
                end
            end
        end
    end

    assign tx_bits_valid = !gap;

    // SPI access
    task automatic tone_access(input logic we, input int addr, input logic [3:0] mask, input logic [63:0] data,
                               output logic [63:0] rdata, output logic refused);
        @(negedge clk);
        tacc_req   = 1'b1;
        tacc_we    = we;
        tacc_addr  = 8'(addr);
        tacc_mask  = mask;
        tacc_wdata = data;
        do begin
            @(posedge clk);
            #0.1;
        end while (!tacc_ack);
        rdata   = tacc_rdata;
        refused = tacc_refused;
        @(negedge clk);
        tacc_req = 1'b0;
    endtask

    always_ff @(posedge clk) begin
        cycle <= cycle + 1;
    end

    task automatic wait_cycles(input int n);
        repeat (n) @(posedge clk);
    endtask

    task automatic wait_state(input logic [2:0] s, input int limit);
        int n;
        n = 0;
        while (state != s && n < limit) begin
            @(posedge clk);
            n++;
        end
        if (state != s) begin
            fail($sformatf("state %0d not reached, state is %0d", s, state));
        end
    endtask

    // far end follows the unit: A until it is ready, B while ready, then data
    always @(posedge clk) begin
        if (far_mode != 3) begin
            if (state == 3'd3 && far_mode == 0) begin
                far_mode = 1;
            end
            if (state == 3'd4 && far_mode == 1) begin
                far_mode = 2;
            end
        end
    end

    // state trace
    logic [2:0] last_state;
    int         state_log [$];
    int         state_cycle [$];

    always_ff @(posedge clk) begin
        last_state <= state;
        if (state != last_state) begin
            state_log.push_back(int'(state));
            state_cycle.push_back(cycle);
        end
    end

    task automatic reset_unit();
        rst_n          = 1'b0;
        run            = 1'b0;
        eq_shift_train = 4'd1;
        eq_shift_track = 4'd5;
        train_len      = 8'd16;
        map_cap        = 4'd10;
        retrain_limit  = 8'd32;
        tacc_req       = 1'b0;
        tacc_we        = 1'b0;
        tacc_addr      = '0;
        tacc_mask      = '0;
        tacc_wdata     = '0;
        frag_valid     = 1'b0;
        frag_index     = '0;
        frag_data      = '0;
        frag_apply     = 1'b0;
        stall_rx       = 1'b0;
        stall_tx       = 1'b0;
        tau_far        = 0.0;
        drift          = 0.0;
        interferer     = 0.0;
        move_waiting   = 1'b0;
        move_step      = 0.0;
        far_mode       = 0;
        echo_case      = 0;
        limit_case     = 0;
        mix_case       = 0;
        far_count      = 1;
        far_frag_drop  = -1;
        symbols        = 0;
        rx_half        = 0;
        tx_half        = 0;
        stream_pos     = 0;
        tx_valid_count = 0;
        rx_frames      = 0;
        done_timer     = 0;
        for (int k = 0; k < 256; k++) begin
            tones[k]        = {$urandom, $urandom};
            far_map[k]      = (k == 0) ? 0 : 2;
            far_next_map[k] = far_map[k];
        end
        for (int i = 0; i < 8; i++) begin
            far_frag_seen[i] = 1'b0;
        end
        for (int i = 0; i < 8192; i++) begin
            stream[i] = 1'($urandom_range(0, 1));
        end
        half_is_data[0] = 1'b0;
        half_is_data[1] = 1'b0;
        repeat (40) @(posedge clk);
        rst_n = 1'b1;
        repeat (5) @(posedge clk);
    endtask

    // pass lengths, printed at the end of every run
    int rx_begin;
    int tx_begin;
    int rx_longest [6];
    int tx_longest [3];

    always @(posedge clk) begin
        if (dut.rx_go) begin
            rx_begin = cycle;
        end
        if (dut.rx_pass_done && cycle - rx_begin > rx_longest[dut.pass]) begin
            rx_longest[dut.pass] = cycle - rx_begin;
        end
        if (dut.tx_go) begin
            tx_begin = cycle;
        end
        if (dut.tx_pass_done && cycle - tx_begin > tx_longest[dut.tx_mode]) begin
            tx_longest[dut.tx_mode] = cycle - tx_begin;
        end
    end

    `include "tb_tone_tests.svh"

    initial begin
        errors = 0;
        cycle  = 0;
        make_training();
        make_channel();
        if (!$value$plusargs("test=%s", test)) begin
            test = "startup";
        end
        if (!$value$plusargs("vectors=%s", vectors)) begin
            vectors = "build/unit/tone";
        end
        reset_unit();
        case (test)
            "tx":        test_tx();
            "startup":   test_startup();
            "drift":     test_drift();
            "drift10":   test_drift10();
            "mapchange": test_mapchange();
            "spi":       test_spi();
            "proposal":  test_proposal();
            "verdict":   test_verdict();
            "readylimit": test_readylimit();
            "inversion": test_inversion();
            "silent":    test_silent();
            "restart":   test_restart(2);
            "restartsilent": test_restart(5);
            "trainlimit": test_trainlimit();
            "history":   test_history();
            "step3":     test_step(3, 8);
            "step7":     test_step(7, 133);
            "ownecho":   test_ownecho();
            "ownrestart": test_ownrestart();
            "farstill":  test_farstill();
            "farframe":  test_farframe();
            "ownlimit":  test_ownlimit();
            "farmix":    test_farmix();
            "farlimit":  test_farlimit();
            "farcount":  test_farcount();
            "farown":    test_farown();
            "farrestart": test_farrestart();
            "farpreview": test_farpreview();
            "pattern":   test_pattern();
            "readyrow":  test_readyrow();
            "rowinvert": test_rowinvert(1'b0);
            "rowfirst":  test_rowfirst();
            "invertclear": test_rowinvert(1'b1);
            default:     fail({"unknown test ", test});
        endcase
        $display("cycles: receive passes init %0d preview %0d train %0d ready %0d first %0d second %0d",
                 rx_longest[0], rx_longest[1], rx_longest[2], rx_longest[3], rx_longest[4], rx_longest[5]);
        $display("cycles: transmit passes A %0d B %0d data %0d", tx_longest[0], tx_longest[1], tx_longest[2]);
        if (errors == 0) begin
            $display("TEST %s %s PASS", test, side);
        end else begin
            $display("TEST %s %s FAIL (%0d errors)", test, side, errors);
        end
        $finish;
    end

    initial begin
        #200ms;
        $display("TEST %s %s FAIL (watchdog)", test, side);
        $finish;
    end

endmodule
