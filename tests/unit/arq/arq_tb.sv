module arq_tb;

    import arq_end_pkg::*;

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic up_link = 1'b0;
    logic dn_link = 1'b0;

    always #5 clk = ~clk;

    // uphole side: deframer in u_arq_down, framer in u_arq_up
    logic         up_rx_start, up_rx_valid, up_rx_ready, up_rx_end, up_rx_done, up_rx_crc_ok;
    logic         up_rx_keep, up_rx_train;
    logic [11:0]  up_rx_cap;
    logic [9:0]   up_rx_bits;
    logic [3:0]   up_rx_nbits;
    logic         up_tx_start, up_tx_map, up_tx_valid, up_tx_take;
    logic [11:0]  up_tx_cap;
    logic [3:0]   up_tx_map_id, up_tx_take_n;
    logic [2:0]   up_tx_map_frag;
    logic [127:0] up_tx_map_data;
    logic [9:0]   up_tx_bits;

    // downhole side: deframer in u_arq_up, framer in u_arq_down
    logic         dn_rx_start, dn_rx_valid, dn_rx_ready, dn_rx_end, dn_rx_done, dn_rx_crc_ok;
    logic         dn_rx_keep, dn_rx_train;
    logic [11:0]  dn_rx_cap;
    logic [9:0]   dn_rx_bits;
    logic [3:0]   dn_rx_nbits;
    logic         dn_tx_start, dn_tx_map, dn_tx_valid, dn_tx_take;
    logic [11:0]  dn_tx_cap;
    logic [3:0]   dn_tx_map_id, dn_tx_take_n;
    logic [2:0]   dn_tx_map_frag;
    logic [127:0] dn_tx_map_data;
    logic [9:0]   dn_tx_bits;

    // fragments toward each side's per-tone unit
    logic         up_frag_valid, up_frag_taken, up_frag_apply;
    logic [2:0]   up_frag_index;
    logic [127:0] up_frag_data;
    logic [3:0]   up_frag_map_ack;
    logic         dn_frag_valid, dn_frag_taken, dn_frag_apply;
    logic [2:0]   dn_frag_index;
    logic [127:0] dn_frag_data;
    logic [3:0]   dn_frag_map_ack;

    // hop bundles
    logic        up_hop_valid, dn_hop_valid;
    logic [1:0]  up_hop_type, dn_hop_type;
    logic        up_hop_synced, dn_hop_synced;
    logic [15:0] up_hop_seq, dn_hop_seq;
    logic [15:0] up_hop_ack, dn_hop_ack;
    logic [15:0] up_hop_rcv_next, dn_hop_rcv_next;
    logic        up_hop_got_sync, dn_hop_got_sync;
    logic [3:0]  up_hop_map_applied, dn_hop_map_applied;

    // buffers
    logic        down_buf_en, down_buf_we, up_buf_en, up_buf_we;
    logic [9:0]  down_buf_addr, up_buf_addr;
    logic [63:0] down_buf_wdata, down_buf_bm, down_buf_rdata;
    logic [63:0] up_buf_wdata, up_buf_bm, up_buf_rdata;

    logic [13:0] down_level, up_level;
    logic        down_full, up_full;
    logic [15:0] dn_resent, up_resent;
    logic        dn_synced, up_synced;

    arq_buffer_model u_down_buf (.clk(clk), .en(down_buf_en), .we(down_buf_we), .addr(down_buf_addr),
        .wdata(down_buf_wdata), .bm(down_buf_bm), .rdata(down_buf_rdata));
    arq_buffer_model u_up_buf (.clk(clk), .en(up_buf_en), .we(up_buf_we), .addr(up_buf_addr),
        .wdata(up_buf_wdata), .bm(up_buf_bm), .rdata(up_buf_rdata));

    rt_arq #(.DIRECTION(0)) u_arq_down (
        .clk(clk), .scan_en(1'b0), .rst_n(rst_n),
        .rx_link_up(up_link), .rx_start(up_rx_start), .rx_cap(up_rx_cap), .rx_bits(up_rx_bits),
        .rx_nbits(up_rx_nbits), .rx_valid(up_rx_valid), .rx_ready(up_rx_ready), .rx_end(up_rx_end),
        .rx_done(up_rx_done), .rx_crc_ok(up_rx_crc_ok), .rx_keep(up_rx_keep), .rx_train(up_rx_train),
        .frag_valid(up_frag_valid), .frag_index(up_frag_index), .frag_data(up_frag_data),
        .frag_taken(up_frag_taken), .frag_apply(up_frag_apply), .frag_map_ack(up_frag_map_ack),
        .rxh_valid(up_hop_valid), .rxh_type(up_hop_type), .rxh_synced(up_hop_synced), .rxh_seq(up_hop_seq),
        .rxh_ack(up_hop_ack), .rxh_rcv_next(up_hop_rcv_next), .rxh_got_sync(up_hop_got_sync),
        .rxh_map_applied(up_hop_map_applied),
        .tx_link_up(dn_link), .tx_start(dn_tx_start), .tx_cap(dn_tx_cap), .tx_map(dn_tx_map),
        .tx_map_id(dn_tx_map_id), .tx_map_frag(dn_tx_map_frag), .tx_map_data(dn_tx_map_data),
        .tx_bits(dn_tx_bits), .tx_valid(dn_tx_valid), .tx_take(dn_tx_take), .tx_take_n(dn_tx_take_n),
        .txh_valid(dn_hop_valid), .txh_type(dn_hop_type), .txh_synced(dn_hop_synced), .txh_seq(dn_hop_seq),
        .txh_ack(dn_hop_ack), .txh_rcv_next(dn_hop_rcv_next), .txh_got_sync(dn_hop_got_sync),
        .txh_map_applied(dn_hop_map_applied),
        .buf_en(down_buf_en), .buf_we(down_buf_we), .buf_addr(down_buf_addr), .buf_wdata(down_buf_wdata),
        .buf_bm(down_buf_bm), .buf_rdata(down_buf_rdata),
        .level(down_level), .full(down_full), .resent_count(dn_resent), .synced(dn_synced)
    );

    rt_arq #(.DIRECTION(1)) u_arq_up (
        .clk(clk), .scan_en(1'b0), .rst_n(rst_n),
        .rx_link_up(dn_link), .rx_start(dn_rx_start), .rx_cap(dn_rx_cap), .rx_bits(dn_rx_bits),
        .rx_nbits(dn_rx_nbits), .rx_valid(dn_rx_valid), .rx_ready(dn_rx_ready), .rx_end(dn_rx_end),
        .rx_done(dn_rx_done), .rx_crc_ok(dn_rx_crc_ok), .rx_keep(dn_rx_keep), .rx_train(dn_rx_train),
        .frag_valid(dn_frag_valid), .frag_index(dn_frag_index), .frag_data(dn_frag_data),
        .frag_taken(dn_frag_taken), .frag_apply(dn_frag_apply), .frag_map_ack(dn_frag_map_ack),
        .rxh_valid(dn_hop_valid), .rxh_type(dn_hop_type), .rxh_synced(dn_hop_synced), .rxh_seq(dn_hop_seq),
        .rxh_ack(dn_hop_ack), .rxh_rcv_next(dn_hop_rcv_next), .rxh_got_sync(dn_hop_got_sync),
        .rxh_map_applied(dn_hop_map_applied),
        .tx_link_up(up_link), .tx_start(up_tx_start), .tx_cap(up_tx_cap), .tx_map(up_tx_map),
        .tx_map_id(up_tx_map_id), .tx_map_frag(up_tx_map_frag), .tx_map_data(up_tx_map_data),
        .tx_bits(up_tx_bits), .tx_valid(up_tx_valid), .tx_take(up_tx_take), .tx_take_n(up_tx_take_n),
        .txh_valid(up_hop_valid), .txh_type(up_hop_type), .txh_synced(up_hop_synced), .txh_seq(up_hop_seq),
        .txh_ack(up_hop_ack), .txh_rcv_next(up_hop_rcv_next), .txh_got_sync(up_hop_got_sync),
        .txh_map_applied(up_hop_map_applied),
        .buf_en(up_buf_en), .buf_we(up_buf_we), .buf_addr(up_buf_addr), .buf_wdata(up_buf_wdata),
        .buf_bm(up_buf_bm), .buf_rdata(up_buf_rdata),
        .level(up_level), .full(up_full), .resent_count(up_resent), .synced(up_synced)
    );

    arq_taker u_up_taker (.clk(clk), .start(up_tx_start), .cap(up_tx_cap), .map(up_tx_map),
        .map_id(up_tx_map_id), .map_frag(up_tx_map_frag), .map_data(up_tx_map_data),
        .bits(up_tx_bits), .valid(up_tx_valid), .take(up_tx_take), .take_n(up_tx_take_n));
    arq_taker u_dn_taker (.clk(clk), .start(dn_tx_start), .cap(dn_tx_cap), .map(dn_tx_map),
        .map_id(dn_tx_map_id), .map_frag(dn_tx_map_frag), .map_data(dn_tx_map_data),
        .bits(dn_tx_bits), .valid(dn_tx_valid), .take(dn_tx_take), .take_n(dn_tx_take_n));
    arq_feeder u_up_feeder (.clk(clk), .start(up_rx_start), .cap(up_rx_cap), .bits(up_rx_bits),
        .nbits(up_rx_nbits), .valid(up_rx_valid), .ready(up_rx_ready), .last(up_rx_end),
        .done(up_rx_done), .crc_ok(up_rx_crc_ok), .keep(up_rx_keep), .train(up_rx_train));
    arq_feeder u_dn_feeder (.clk(clk), .start(dn_rx_start), .cap(dn_rx_cap), .bits(dn_rx_bits),
        .nbits(dn_rx_nbits), .valid(dn_rx_valid), .ready(dn_rx_ready), .last(dn_rx_end),
        .done(dn_rx_done), .crc_ok(dn_rx_crc_ok), .keep(dn_rx_keep), .train(dn_rx_train));

    // per-tone unit side of the fragment ports
    int          dn_frags;
    int          dn_applies;
    bit [127:0]  dn_frag_seen [8];
    int          up_frags;

    initial begin
        up_frag_taken = 1'b0;
        dn_frag_taken = 1'b0;
        dn_frags      = 0;
        dn_applies    = 0;
        up_frags      = 0;
    end

    always @(negedge clk) begin
        dn_frag_taken <= 1'b0;
        up_frag_taken <= 1'b0;
        if (dn_frag_valid && !dn_frag_taken) begin
            dn_frag_seen[dn_frag_index] = dn_frag_data;
            dn_frags++;
            dn_frag_taken <= 1'b1;
        end
        if (up_frag_valid && !up_frag_taken) begin
            up_frags++;
            up_frag_taken <= 1'b1;
        end
        if (dn_frag_apply) begin
            dn_applies++;
        end
    end

    // the two neighbours: the uphole one sends stream 0 down, the downhole one stream 1 up
    arq_end up_end;
    arq_end dn_end;

    // channel settings of the next symbols
    int cap_up_rx;
    int cap_up_tx;
    int cap_dn_rx;
    int cap_dn_tx;
    int loss_up_rx;
    int loss_up_tx;
    int loss_dn_rx;
    int loss_dn_tx;
    bit random_pace;
    bit rtl_map;
    int rtl_map_frag;
    bit [127:0] rtl_map_data;
    int rtl_maps_seen;
    int rtl_maps_bad;
    int up_rx_good;
    int dn_rx_good;

    function automatic bit lost(int percent);
        return ($urandom_range(0, 99) < percent);
    endfunction

    // a lost frame has one line bit flipped; a flip in the last 23 bits also damages the next
    // frame through the descrambler, so only the random loss phases allow it
    bit tail_flips;

    function automatic void flip(ref frame_t line, input int position);
        if (position < 0) begin
            position = $urandom_range(0, line.size() - (tail_flips ? 1 : 24));
        end
        line[position] = !line[position];
    endfunction

    // scrambled stream of the framers for the structured frames: sync, idle and all-zero data
    int structured_frames [3];
    int structured_bits [3];
    int structured_ones [3];
    int structured_run [3];

    function automatic void structure_stats(const ref frame_t line, const ref frame_t frame);
        int kind = get(frame, 0, 2);
        int length = get(frame, 35, 9);
        int group;
        int run = 0;
        bit zeros = 1'b1;
        for (int i = 0; i < length; i++) begin
            zeros &= (get(frame, 48 + 8 * i, 8) == 0);
        end
        if (kind == TYPE_SYNC) begin
            group = 0;
        end else if (kind == TYPE_IDLE) begin
            group = 1;
        end else if (kind == TYPE_DATA && length > 0 && zeros) begin
            group = 2;
        end else begin
            return;
        end
        structured_frames[group]++;
        foreach (line[i]) begin
            structured_bits[group]++;
            structured_ones[group] += int'(line[i]);
            run = (i > 0 && line[i] == line[i - 1]) ? run + 1 : 1;
            if (run > structured_run[group]) begin
                structured_run[group] = run;
            end
        end
    endfunction

    // the first frame on each channel after a link start, where both scramblers start from ones
    bit fresh [4];
    int fresh_frames;
    int fresh_bad;

    function automatic void link_started();
        fresh = '{1'b1, 1'b1, 1'b1, 1'b1};
    endfunction

    function automatic void first_frame(int channel, bit good, int loss);
        if (fresh[channel] && loss == 0) begin
            fresh_frames++;
            fresh_bad += int'(!good);
        end
        fresh[channel] = 1'b0;
    endfunction

    // uphole receive of the next symbol: line bits flipped in the pass that is taken, and a
    // failed first pass before it with bits of its own flipped
    int up_rx_passes;
    int up_rx_first_flips [$];
    int up_rx_last_flips [$];
    bit up_rx_ok [$];

    task automatic up_receive(input frame_t line);
        bit ok;
        frame_t first;
        if (lost(loss_up_rx)) begin
            flip(line, -1);
        end
        // a second pass follows a failed first one at once, with the bits sliced again
        first = line;
        foreach (up_rx_first_flips[i]) begin
            flip(first, up_rx_first_flips[i]);
        end
        foreach (up_rx_last_flips[i]) begin
            flip(line, up_rx_last_flips[i]);
        end
        if (up_rx_passes == 2) begin
            u_up_feeder.feed(first, ok);
            up_rx_ok.push_back(ok);
            // the per-tone unit finishes its timing division before the second pass
            repeat (14) @(negedge clk);
        end
        u_up_feeder.feed(line, ok);
        up_rx_ok.push_back(ok);
        up_rx_good += int'(ok);
        first_frame(0, ok, loss_up_rx + up_rx_last_flips.size());
    endtask

    task automatic symbol();
        frame_t from_up_end;
        frame_t from_dn_end;
        from_up_end = up_end.scrambler.scramble(up_end.next_frame(cap_up_rx));
        from_dn_end = dn_end.scrambler.scramble(dn_end.next_frame(cap_dn_rx));
        fork
            begin
                frame_t line;
                frame_t frame;
                bit [22:0] history;
                u_up_taker.take_frame(cap_up_tx, 1'b0, 0, 0, '0, random_pace, line);
                history = up_end.descrambler.history;
                frame = up_end.descrambler.descramble(line);
                structure_stats(line, frame);
                if (lost(loss_up_tx)) begin
                    up_end.descrambler.history = history;
                    flip(line, -1);
                    frame = up_end.descrambler.descramble(line);
                end
                first_frame(1, up_end.receive(frame) >= 0, loss_up_tx);
            end
            begin
                frame_t line;
                frame_t frame;
                int kind;
                bit [22:0] history;
                u_dn_taker.take_frame(cap_dn_tx, rtl_map, 1, rtl_map_frag, rtl_map_data, random_pace, line);
                history = dn_end.descrambler.history;
                frame = dn_end.descrambler.descramble(line);
                structure_stats(line, frame);
                if (rtl_map) begin
                    if (get(frame, 0, 2) == TYPE_MAP && get(frame, 3, 16) == ((1 << 12) | (rtl_map_frag << 9))
                        && get(frame, 35, 9) == 16 && get(frame, 48, 32) == int'(rtl_map_data[127:96])
                        && get(frame, 48 + 96, 32) == int'(rtl_map_data[31:0])) begin
                        rtl_maps_seen++;
                    end else begin
                        rtl_maps_bad++;
                    end
                end
                if (lost(loss_dn_tx)) begin
                    dn_end.descrambler.history = history;
                    flip(line, -1);
                    frame = dn_end.descrambler.descramble(line);
                end
                kind = dn_end.receive(frame);
                first_frame(2, kind >= 0, loss_dn_tx);
            end
            up_receive(from_up_end);
            begin
                bit ok;
                if (lost(loss_dn_rx)) begin
                    flip(from_dn_end, -1);
                end
                u_dn_feeder.feed(from_dn_end, ok);
                dn_rx_good += int'(ok);
                first_frame(3, ok, loss_dn_rx);
            end
        join
        // symbols of the per-tone unit lie thousands of cycles apart, beyond the second-pass window
        repeat (80) @(negedge clk);
    endtask

    task automatic run(int count);
        repeat (count) begin
            symbol();
        end
    endtask

    // the last B symbol of each neighbour before its entry to DATA
    task automatic neighbour_b();
        u_up_feeder.pulse_train();
        u_dn_feeder.pulse_train();
    endtask

    // both links down, the neighbours' last B symbols, both ends restarted
    task automatic restart_ends();
        up_link = 1'b0;
        dn_link = 1'b0;
        repeat (20) @(negedge clk);
        neighbour_b();
        up_end.restart();
        dn_end.restart();
    endtask

    // a retrain of both sides, the repeater restarts both hops
    task automatic retrain();
        restart_ends();
        up_link = 1'b1;
        dn_link = 1'b1;
        link_started();
        repeat (4) @(negedge clk);
    endtask

    task automatic reset_repeater();
        up_link = 1'b0;
        dn_link = 1'b0;
        rst_n   = 1'b0;
        repeat (32) @(negedge clk);
        rst_n = 1'b1;
        dn_end.expect_index = up_end.base_index;
        up_end.expect_index = dn_end.base_index;
        repeat (20) @(negedge clk);
        neighbour_b();
        up_end.restart();
        dn_end.restart();
        up_link = 1'b1;
        dn_link = 1'b1;
        link_started();
        repeat (4) @(negedge clk);
    endtask

    int passed = 0;
    int failed = 0;

    task automatic check(string name, bit ok);
        if (ok) begin
            passed++;
            $display("PASS %s", name);
        end else begin
            failed++;
            $display("FAIL %s", name);
        end
    endtask

    function automatic void set_caps(int up_rx, int up_tx, int dn_rx, int dn_tx);
        cap_up_rx = up_rx;
        cap_up_tx = up_tx;
        cap_dn_rx = dn_rx;
        cap_dn_tx = dn_tx;
    endfunction

    function automatic void set_loss(int up_rx, int up_tx, int dn_rx, int dn_tx);
        loss_up_rx = up_rx;
        loss_up_tx = up_tx;
        loss_dn_rx = dn_rx;
        loss_dn_tx = dn_tx;
    endfunction

    function automatic int pick_cap();
        int caps[5] = '{510, 830, 1210, 2000, 2550};
        return caps[$urandom_range(0, 4)];
    endfunction

    int mark_down;
    int mark_up;
    int resent_before;
    int level_peak;
    int rcv_before;
    int base_rtl;
    int gap;
    bit stuck;
    string mode;

    bit full_seen;
    int cut_frames;

    function automatic string passes_seen();
        string text = "";
        foreach (up_rx_ok[i]) begin
            text = {text, up_rx_ok[i] ? "1" : "0"};
        end
        return text;
    endfunction

    function automatic bit balanced(int group);
        real share = real'(structured_ones[group]) / real'(structured_bits[group] + 1);
        $display("structured group %0d: %0d frames, %0d bits, %.3f ones, longest run %0d", group,
                 structured_frames[group], structured_bits[group], share, structured_run[group]);
        return structured_frames[group] >= 4 && share > 0.45 && share < 0.55 && structured_run[group] <= 24;
    endfunction

    // frames of the frame model, scrambled from a link start: bit count and 32-bit words, each frame
    bit [31:0] model_words [512];

    task automatic feed_model_frames(output int frames, output int good);
        int position = 0;
        frames = 0;
        good   = 0;
        $readmemh("build/unit/arq/scrambled_frames.hex", model_words);
        while (model_words[position] != 0) begin
            frame_t line;
            bit ok;
            int count = int'(model_words[position]);
            for (int i = 0; i < count; i++) begin
                line.push_back(model_words[position + 1 + i / 32][31 - i % 32]);
            end
            position += 1 + (count + 31) / 32;
            u_up_feeder.feed(line, ok);
            frames++;
            good += int'(ok);
        end
    endtask

    int model_frames;
    int model_good;

    // what the uphole deframer passes on: good frames to the framer, commits, fragments
    int up_fields;
    int up_commits;
    int up_frag_rises;
    logic up_frag_last;

    always @(posedge clk) begin
        up_fields  += int'(up_hop_valid);
        up_commits += int'(u_arq_down.u_rx.commit);
        up_frag_rises += int'(up_frag_valid && !up_frag_last);
        up_frag_last = up_frag_valid;
    end

    // one uphole pass with the history checks' own spacing, beyond the second-pass window
    task automatic history_pass(input frame_t line, input bit keep, output bit ok);
        u_up_feeder.keep_next = keep;
        u_up_feeder.feed(line, ok);
        u_up_feeder.keep_next = 1'b0;
        repeat (80) @(negedge clk);
    endtask

    // the bits of a B symbol sliced as a frame, ending in a zero so that they differ from ones
    function automatic frame_t b_symbol_bits(int count);
        frame_t line;
        for (int i = 0; i < count; i++) begin
            line.push_back(1'($urandom_range(0, 1)));
        end
        line[count - 1] = 1'b0;
        return line;
    endfunction

    frame_t line;
    frame_t damaged;
    bit     ok_first;
    bit     ok_second;
    bit     ok_third;
    int     fields_before;
    int     commits_before;
    int     frags_before;
    int     late_before;

    always @(posedge clk) begin
        if (int'(down_level) > level_peak) begin
            level_peak = int'(down_level);
        end
        if (down_full) begin
            full_seen = 1'b1;
        end
        if (u_arq_down.u_rx.state == 3'd3 && u_arq_down.u_rx.hit
            && u_arq_down.u_rx.take_count < u_arq_down.u_rx.avail) begin
            cut_frames++;
        end
    end

    initial begin
        if (!$value$plusargs("mode=%s", mode)) begin
            mode = "all";
        end
        up_end        = new(0, 1);
        dn_end        = new(1, 0);
        random_pace   = 1'b0;
        rtl_map       = 1'b0;
        rtl_maps_seen = 0;
        rtl_maps_bad  = 0;
        up_rx_good    = 0;
        dn_rx_good    = 0;
        level_peak    = 0;
        fresh_frames  = 0;
        fresh_bad     = 0;
        tail_flips    = 1'b0;
        up_rx_passes  = 1;
        structured_frames = '{0, 0, 0};
        structured_bits   = '{0, 0, 0};
        structured_ones   = '{0, 0, 0};
        structured_run    = '{0, 0, 0};
        set_caps(510, 510, 510, 510);
        set_loss(0, 0, 0, 0);
        repeat (40) @(negedge clk);
        rst_n = 1'b1;
        neighbour_b();
        repeat (4) @(negedge clk);
        up_link = 1'b1;
        dn_link = 1'b1;
        link_started();

        // start-up loading, no loss
        run(40);
        check("sync at link start", up_synced && dn_synced && up_end.running && dn_end.running);
        check("stream down in order at start-up loading", dn_end.errors == 0 && dn_end.expect_index > 1000);
        check("stream up in order at start-up loading", up_end.errors == 0 && up_end.expect_index > 1000);
        check("framer keeps up with 10 bits every 2 cycles",
              u_up_taker.stalls == 0 && u_dn_taker.stalls == 0);
        check("deframer answers within 64 cycles", u_up_feeder.late == 0 && u_dn_feeder.late == 0);

        // loss and loading changes on every channel
        random_pace = 1'b1;
        tail_flips  = 1'b1;
        set_loss(10, 10, 10, 10);
        mark_down = dn_end.expect_index;
        mark_up   = up_end.expect_index;
        for (int i = 0; i < 300; i++) begin
            if (i % 7 == 0) begin
                set_caps(pick_cap(), pick_cap(), pick_cap(), pick_cap());
            end
            symbol();
        end
        set_loss(0, 0, 0, 0);
        tail_flips = 1'b0;
        run(30);
        check($sformatf("loss and loading changes: down stream exactly once (%0d errors, %0d bytes)", dn_end.errors,
                        dn_end.expect_index - mark_down), dn_end.errors == 0 && dn_end.expect_index > mark_down + 11000);
        check($sformatf("loss and loading changes: up stream exactly once (%0d errors, %0d bytes)", up_end.errors,
                        up_end.expect_index - mark_up), up_end.errors == 0 && up_end.expect_index > mark_up + 11000);
        check("go-back-n returns counted", dn_resent != 0 && up_resent != 0);

        // full downward buffer: a slow downhole hop under a fast uphole hop
        random_pace = 1'b0;
        set_caps(2550, 510, 510, 300);
        level_peak = 0;
        full_seen  = 1'b0;
        cut_frames = 0;
        mark_down  = dn_end.expect_index;
        resent_before = up_end.resent;
        run(45);
        check("full buffer reached, payload cut to the room left", level_peak > 8192 - 308 && level_peak <= 8192
              && full_seen && cut_frames != 0);
        check("full buffer pushes back on the uphole sender", up_end.resent > resent_before);
        set_caps(510, 510, 510, 2550);
        run(60);
        check("full buffer drains in order", dn_end.errors == 0 && down_level < 14'd2000
              && dn_end.expect_index > mark_down + 8192);

        // repeater reset in mid-traffic: sync, adoption of the far end's numbering
        set_caps(1210, 1210, 1210, 1210);
        run(3);
        rcv_before = dn_end.rcv_next;
        reset_repeater();
        run(6);
        check("sync after repeater reset", up_synced && dn_synced && up_end.running && dn_end.running);
        check("reset repeater takes up the downhole receive pointer", dn_end.rcv_valid
              && wrap(int'(u_arq_down.u_tx.base) - rcv_before) <= 4096);
        run(30);
        check("streams continue after repeater reset", dn_end.errors == 0 && up_end.errors == 0
              && dn_end.received > 0);

        // model case: acknowledgement of an end that has not synchronized
        set_caps(1210, 1210, 1210, 1210);
        set_loss(0, 0, 100, 0);
        run(4);
        base_rtl = int'(u_arq_down.u_tx.base);
        gap      = wrap(dn_end.rcv_next - base_rtl);
        dn_end.expect_index -= gap;
        dn_end.rcv_reset_value = wrap(base_rtl + 1);
        dn_end.lose();
        up_end.jump_index   = dn_end.base_index;
        up_end.jump_allowed = 1'b1;
        set_loss(0, 0, 0, 0);
        retrain();
        mark_down = dn_end.expect_index;
        run(30);
        check("model case: unsynchronized acknowledgement frees nothing", dn_end.errors == 0
              && up_end.errors == 0 && dn_end.expect_index > mark_down + 2000);

        // model case: retrain keeps the receive pointer of a receiver that kept its buffer
        set_loss(0, 100, 0, 0);
        run(4);
        set_loss(0, 0, 0, 0);
        retrain();
        mark_down = dn_end.expect_index;
        run(20);
        check("model case: retrain without reset repeats no byte", dn_end.errors == 0 && up_end.errors == 0
              && dn_end.expect_index > mark_down + 2000);

        // model case: an acknowledgement beyond the send pointer after go-back-n
        set_caps(2550, 510, 510, 2550);
        set_loss(0, 0, 100, 0);
        resent_before = int'(dn_resent);
        run(12);
        set_caps(510, 510, 510, 510);
        set_loss(0, 0, 0, 0);
        gap = wrap(dn_end.rcv_next - int'(u_arq_down.u_tx.base));
        run(6);
        check("model case: go-back-n far behind the receiver recovers", int'(dn_resent) > resent_before
              && gap > 8 * 53 && wrap(dn_end.rcv_next - int'(u_arq_down.u_tx.base)) < 200
              && dn_end.errors == 0);

        // tone-map change: fragments from the downhole neighbour, a lost one repeated
        for (int f = 0; f < 8; f++) begin
            dn_end.map_pending = 1'b1;
            dn_end.map_id      = 3;
            dn_end.map_frag    = f;
            foreach (dn_end.map_payload[i]) begin
                dn_end.map_payload[i] = byte'(f * 16 + i);
            end
            set_loss(0, 0, (f == 5) ? 100 : 0, 0);
            symbol();
            if (f == 5) begin
                set_loss(0, 0, 0, 0);
                dn_end.map_pending = 1'b1;
                symbol();
            end
        end
        run(3);
        check("map fragments delivered with index and data", dn_frags == 8
              && dn_frag_seen[5][127:120] == 8'h50 && dn_frag_seen[7][7:0] == 8'h7F);
        check("map applied after all fragments", dn_applies == 1 && dn_hop_map_applied == 4'd3
              && dn_end.map_ack_seen == 3);
        dn_end.map_pending = 1'b1;
        dn_end.map_frag    = 2;
        symbol();
        run(2);
        check("fragment of the applied map ignored", dn_frags == 8 && dn_applies == 1);
        check("data continues through the map change", dn_end.errors == 0 && up_end.errors == 0);

        // map frames from the framer, outside the data window
        for (int f = 0; f < 8; f++) begin
            rtl_map      = 1'b1;
            rtl_map_frag = f;
            rtl_map_data = {4{32'(f * 32'h0101_0101) ^ 32'hC0DE_0000}};
            symbol();
        end
        rtl_map = 1'b0;
        mark_down = dn_end.expect_index;
        run(5);
        check("framer sends map frames", rtl_maps_seen == 8 && rtl_maps_bad == 0);
        check("data resumes after map frames", dn_end.errors == 0 && dn_end.expect_index > mark_down);

        // a last stretch with loss
        set_loss(5, 5, 5, 5);
        random_pace = 1'b1;
        tail_flips  = 1'b1;
        run(20);
        set_loss(0, 0, 0, 0);
        tail_flips = 1'b0;
        run(20);
        check("final streams exactly once", dn_end.errors == 0 && up_end.errors == 0);
        check("framer never starved at 10 bits every 2 cycles", u_up_taker.stalls == 0 && u_dn_taker.stalls == 0);

        // descrambler recovery: a frame damaged in its middle, then one damaged in its last
        // 23 line bits, which also damages the start of the next frame
        random_pace = 1'b0;
        set_caps(1210, 1210, 1210, 1210);
        run(2);
        up_rx_ok.delete();
        up_rx_last_flips = '{600};
        run(1);
        up_rx_last_flips.delete();
        run(2);
        up_rx_last_flips = '{1210 - 5};
        run(1);
        up_rx_last_flips.delete();
        run(2);
        check($sformatf("descrambler recovers within one frame (%s)", passes_seen()), passes_seen() == "011001");

        // second slicing pass with the pending map. A frame that passes gives its bits to both
        // histories, and when neither passes each map keeps the end of its own pass
        up_rx_ok.delete();
        up_rx_passes      = 2;
        up_rx_first_flips = '{600, 1210 - 5};
        run(1);
        up_rx_passes = 1;
        up_rx_first_flips.delete();
        run(1);
        up_rx_passes      = 2;
        up_rx_first_flips = '{600};
        up_rx_last_flips  = '{600, 1210 - 5};
        run(1);
        up_rx_passes = 1;
        up_rx_first_flips.delete();
        up_rx_last_flips.delete();
        run(1);
        check($sformatf("descrambler history over two slicing passes (%s)", passes_seen()), passes_seen() == "011001");

        // a failed pass with no second pass means that no change is pending, so the pending
        // map's history follows the current one and a later second pass starts from it
        up_rx_ok.delete();
        up_rx_last_flips = '{600};
        run(1);
        up_rx_passes      = 2;
        up_rx_first_flips = '{600, 1210 - 5};
        up_rx_last_flips.delete();
        run(1);
        up_rx_passes = 1;
        up_rx_first_flips.delete();
        run(1);
        check($sformatf("pending map's history follows a lone failed pass (%s)", passes_seen()),
              passes_seen() == "0011");

        // far end on the new map, where every first pass fails and the first second pass loses
        // its frame
        up_rx_ok.delete();
        up_rx_passes      = 2;
        up_rx_first_flips = '{600, 1210 - 5};
        up_rx_last_flips  = '{600};
        run(1);
        up_rx_last_flips.delete();
        run(1);
        up_rx_passes = 1;
        up_rx_first_flips.delete();
        run(1);
        check($sformatf("new map adopted with the frame after a lost one (%s)", passes_seen()),
              passes_seen() == "00011");

        run(10);
        check("streams exactly once after the slicing passes", dn_end.errors == 0 && up_end.errors == 0);

        // structured payload through the repeater: zero bytes, then idle frames
        set_caps(2550, 2550, 2550, 2550);
        zero_from = up_end.base_index + wrap(up_end.top - up_end.base);
        zero_to   = zero_from + 4000;
        run(20);
        up_end.silent = 1'b1;
        dn_end.silent = 1'b1;
        run(12);
        up_end.silent = 1'b0;
        dn_end.silent = 1'b0;
        run(10);
        check("scrambled sync frames are balanced", balanced(0));
        check("scrambled idle frames are balanced", balanced(1));
        check("scrambled all-zero payload is balanced", balanced(2));
        check("streams exactly once through the structured payload", dn_end.errors == 0 && up_end.errors == 0
              && dn_end.expect_index > zero_to);

        check($sformatf("first frame after each link start passes on every channel (%0d frames)", fresh_frames),
              fresh_bad == 0 && fresh_frames >= 16);

        // frames scrambled by the frame model from a link start
        retrain();
        feed_model_frames(model_frames, model_good);
        check("frame model's scrambled frames pass the deframer", model_frames == 2 && model_good == 2);

        // descrambler history against the line: a frame taken with keep, while the side is in READY,
        // gives nothing but its line bits, and the next frame descrambles from them
        set_caps(1210, 1210, 1210, 1210);
        set_loss(0, 0, 0, 0);
        random_pace = 1'b0;
        run(10);
        fields_before  = up_fields;
        commits_before = up_commits;
        frags_before   = up_frag_rises;
        late_before    = u_up_feeder.late;
        history_pass(up_end.scrambler.scramble(up_end.next_frame(1210)), 1'b1, ok_first);
        check($sformatf("frame taken with keep: no crc_ok, fields or commit (crc_ok %0d, %0d fields, %0d commits)",
                        ok_first, up_fields - fields_before, up_commits - commits_before),
              !ok_first && up_fields == fields_before && up_commits == commits_before
              && up_frag_rises == frags_before && u_up_feeder.late == late_before);
        history_pass(up_end.scrambler.scramble(up_end.next_frame(1210)), 1'b0, ok_second);
        check("frame after a frame taken with keep passes", ok_second && up_fields == fields_before + 1);

        // a B symbol in DATA is sliced and fails, and its rx_train pulse sets the history to ones,
        // from which the far end's first frame after its entry to DATA is scrambled
        history_pass(b_symbol_bits(1210), 1'b0, ok_first);
        u_up_feeder.pulse_train();
        repeat (80) @(negedge clk);
        up_end.scrambler.restart();
        history_pass(up_end.scrambler.scramble(up_end.next_frame(1210)), 1'b0, ok_second);
        check("rx_train after a B symbol's bits: frame scrambled from ones passes", !ok_first && ok_second);

        // the same with a map change pending: the B symbol is sliced twice and each map's history
        // holds a pass of its own, then the next symbol fails with the current map and is taken
        // with the pending map, whose history must also be ones
        u_up_feeder.feed(b_symbol_bits(1210), ok_first);
        repeat (14) @(negedge clk);
        u_up_feeder.feed(b_symbol_bits(1210), ok_second);
        u_up_feeder.pulse_train();
        repeat (80) @(negedge clk);
        up_end.scrambler.restart();
        line    = up_end.scrambler.scramble(up_end.next_frame(1210));
        damaged = line;
        flip(damaged, 600);
        u_up_feeder.feed(damaged, ok_third);
        repeat (14) @(negedge clk);
        history_pass(line, 1'b0, ok_second);
        check("rx_train sets both histories: second pass of a frame scrambled from ones passes",
              !ok_first && !ok_third && ok_second);

        // no reset at the rise of link_up: the neighbour enters DATA first, its frames reach the
        // side in READY and are taken with keep, and the side's first frame in DATA follows them
        restart_ends();
        repeat (80) @(negedge clk);
        history_pass(up_end.scrambler.scramble(up_end.next_frame(1210)), 1'b1, ok_first);
        history_pass(up_end.scrambler.scramble(up_end.next_frame(1210)), 1'b1, ok_second);
        up_link = 1'b1;
        dn_link = 1'b1;
        repeat (4) @(negedge clk);
        history_pass(up_end.scrambler.scramble(up_end.next_frame(1210)), 1'b0, ok_third);
        check("history kept over the rise of link_up: first frame after frames taken with keep passes",
              !ok_first && !ok_second && ok_third);

        run(30);
        check("streams exactly once after the history checks", dn_end.errors == 0 && up_end.errors == 0
              && up_synced && dn_synced);

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
