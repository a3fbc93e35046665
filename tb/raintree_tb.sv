module raintree_tb #(
    parameter int ECHO_TAPS = 24
);
    timeunit 1ns;
    timeprecision 1ps;

    import raintree_tb_pkg::*;

    // registers
    localparam int ID            = 8'h00;
    localparam int CTRL          = 8'h01;
    localparam int STATUS        = 8'h02;
    localparam int IRQ_STATUS    = 8'h03;
    localparam int IRQ_MASK      = 8'h04;
    localparam int ECHO_SHIFT    = 8'h05;
    localparam int EQ_SHIFT      = 8'h06;
    localparam int TRAIN_LEN     = 8'h07;
    localparam int MAP_CAP       = 8'h08;
    localparam int RETRAIN_LIMIT = 8'h09;
    localparam int RX_SHIFT      = 8'h0A;
    localparam int TONE_ADDR     = 8'h10;
    localparam int TONE_CMD      = 8'h11;
    localparam int TONE_DATA0    = 8'h12;
    localparam int MAP_SELECT    = 8'h16;
    localparam int UP_GOOD       = 8'h20;
    localparam int UP_BAD        = 8'h21;
    localparam int UP_RESENT     = 8'h22;
    localparam int UP_MOVES      = 8'h23;
    localparam int DN_GOOD       = 8'h28;
    localparam int DN_BAD        = 8'h29;
    localparam int DN_RESENT     = 8'h2A;
    localparam int DN_MOVES      = 8'h2B;
    localparam int DOWN_LEVEL    = 8'h30;
    localparam int UP_LEVEL      = 8'h31;
    localparam int MBIST         = 8'h38;

    localparam logic [3:0] IR_EXTEST  = 4'b0000;
    localparam logic [3:0] IR_IDCODE  = 4'b0001;
    localparam logic [3:0] IR_SAMPLE  = 4'b0010;
    localparam logic [3:0] IR_MBIST   = 4'b1000;
    localparam logic [3:0] IR_BYPASS  = 4'b1111;

    real period_ns = 9.708;
    string test = "workload";
    real symbol_ns;

    logic        clk = 0;
    logic        rst_n = 1;
    logic [11:0] up_adc_d = 0;
    logic [11:0] dn_adc_d = 0;
    logic        test_mode = 0;
    logic        scan_en = 0;
    wire         up_adc_clk;
    wire         up_dac_clk;
    wire         dn_adc_clk;
    wire         dn_dac_clk;
    wire  [11:0] up_dac_d;
    wire  [11:0] dn_dac_d;
    wire         spi_sck;
    wire         spi_cs_n;
    wire         spi_mosi;
    wire         spi_miso;
    wire         irq;
    wire         tap_tck;
    wire         tap_tms;
    wire         tap_tdi;
    wire         tap_trst_n;
    wire         tap_tdo;

    // The sign-off bench runs the chip as delivered. Only the build that defines BENCH_CHIP_PARAMETERS hands
    // ECHO_TAPS to the chip, and without it the bench's figure must be the chip's own.
`ifdef BENCH_CHIP_PARAMETERS
    raintree_chip #(.ECHO_TAPS(ECHO_TAPS)) dut (
`else
    raintree_chip dut (
`endif
        .clk        (clk),
        .rst_n      (rst_n),
        .up_adc_d   (up_adc_d),
        .up_adc_clk (up_adc_clk),
        .up_dac_d   (up_dac_d),
        .up_dac_clk (up_dac_clk),
        .dn_adc_d   (dn_adc_d),
        .dn_adc_clk (dn_adc_clk),
        .dn_dac_d   (dn_dac_d),
        .dn_dac_clk (dn_dac_clk),
        .spi_sck    (spi_sck),
        .spi_cs_n   (spi_cs_n),
        .spi_mosi   (spi_mosi),
        .spi_miso   (spi_miso),
        .irq        (irq),
        .tap_tck    (tap_tck),
        .tap_tms    (tap_tms),
        .tap_tdi    (tap_tdi),
        .tap_trst_n (tap_trst_n),
        .tap_tdo    (tap_tdo),
        .test_mode  (test_mode),
        .scan_en    (scan_en)
    );

    raintree_spi_host spi (.sck(spi_sck), .cs_n(spi_cs_n), .mosi(spi_mosi), .miso(spi_miso));
    raintree_tap_host tap (.tck(tap_tck), .tms(tap_tms), .tdi(tap_tdi), .trst_n(tap_trst_n), .tdo(tap_tdo));

    // uphole neighbour (index 0) and downhole neighbour (index 1)
    neighbour_modem neighbour [2];
    line_channel line [2];
    bit model_on = 0;
    bit adc_junk = 1;
    bit adc_hold = 0;
    bit extest_active = 0;
    bit datapath_held = 0;
    bit line_cut [2] = '{0, 0};
    int adc_next [2];
    int link_starts_seen [2];
    bit dac_measure = 0;
    real dac_power [2];
    longint dac_words [2];
    longint dac_clipped [2];
    // far symbols placed far_phase samples after the chip's own, from the chip's first word after rst_n
    int far_phase [2] = '{-1, -1};
    bit far_phase_armed = 0;
    longint chip_symbol_start [2] = '{-1, -1};
    // the neighbour's first frame after its entry to DATA, and the cycle in which its last sample reached the ADC
    longint first_frame_sample [2] = '{-1, -1};
    longint first_frame_cycle [2] = '{-1, -1};
    localparam int INTERFERED_TONE = 100;
    localparam real POINT_SNR_DB = 51.0;
    longint cycle_count = 0;
    longint watchdog_cycles = 0;

    initial begin
`ifndef BENCH_CHIP_PARAMETERS
        if (ECHO_TAPS != 24)
            bench_error($sformatf("ECHO_TAPS %0d without BENCH_CHIP_PARAMETERS, while the chip has 24 taps", ECHO_TAPS));
`endif
        if ($value$plusargs("test=%s", test))
            ;
        if ($value$plusargs("period_ns=%f", period_ns))
            ;
        symbol_ns = SYMBOL * 40 * period_ns;
        forever begin
            #(period_ns / 2.0);
            clk = ~clk;
        end
    end

    always @(posedge clk)
        cycle_count++;

    // converter side of each neighbour
    function automatic void side_sample(int side, logic [11:0] word);
        if (!model_on)
            return;
        neighbour[side].rx_sample(int'($signed(word)), cycle_count);
        if (dac_measure) begin
            dac_power[side] += real'($signed(word)) ** 2;
            dac_words[side]++;
            if (word == 12'h7FF || word == 12'h800)
                dac_clipped[side]++;
        end
        if (far_phase_armed && far_phase[side] >= 0 && chip_symbol_start[side] < 0 && word != 0)
            place_far_symbols(side);
        adc_next[side] = line[side].step(int'($signed(word)));
        if (line_cut[side])
            adc_next[side] = 0;
        if (neighbour[side].first_frame_sample >= 0 && neighbour[side].first_frame_sample != first_frame_sample[side] &&
            line[side].far_time >= neighbour[side].first_frame_sample + SYMBOL + line[side].line_taps.size()) begin
            first_frame_sample[side] = neighbour[side].first_frame_sample;
            first_frame_cycle[side] = cycle_count;
        end
        if (neighbour[side].link_starts > link_starts_seen[side]) begin
            if (link_starts_seen[side] > 0) begin
                neighbour[0].sink.allow_gap();
                neighbour[1].sink.allow_gap();
            end
            link_starts_seen[side] = neighbour[side].link_starts;
        end
    endfunction

    // The chip's first word after rst_n starts its first symbol. The channel then jumps ahead on the far
    // signal, so that a far symbol reaches the ADC far_phase samples after that word; the jump comes before
    // the chip has taken anything from the line.
    function automatic void place_far_symbols(int side);
        longint far_symbol;
        chip_symbol_start[side] = line[side].chip_samples;
        far_symbol = longint'($ceil((line[side].far_time + far_phase[side] + 1.0) / SYMBOL));
        line[side].far_time = real'(far_symbol * SYMBOL - far_phase[side] - 1);
    endfunction

    always @(posedge up_dac_clk)
        side_sample(0, up_dac_d);

    always @(posedge dn_dac_clk)
        side_sample(1, dn_dac_d);

    // the ADC word is valid from 160 ns to 200 ns after its clock rises, and inverted elsewhere
    always @(posedge up_adc_clk) begin
        #160;
        if (!adc_hold)
            up_adc_d = 12'(adc_next[0]);
        #40;
        if (!adc_hold && adc_junk)
            up_adc_d = ~12'(adc_next[0]);
    end

    always @(posedge dn_adc_clk) begin
        #160;
        if (!adc_hold)
            dn_adc_d = 12'(adc_next[1]);
        #40;
        if (!adc_hold && adc_junk)
            dn_adc_d = ~12'(adc_next[1]);
    end

    // converter timing at the pins
    realtime clock_rise [4];
    realtime last_reset_release = 0;
    // gate-level runs start from random flop states, so the converter checks wait for the first reset
    bit timing_checks = 0;
    int edges_since_reset [4];
    bit first_pulse_noted = 0;

    function automatic void clock_edge(int index, bit rising);
        realtime now = $realtime;
        if (!timing_checks || !rst_n || test_mode || extest_active)
            return;
        // the first pulse after a reset is reported once and not judged
        if (clock_rise[index] <= last_reset_release || edges_since_reset[index] < 3) begin
            edges_since_reset[index]++;
            if (edges_since_reset[index] == 2 && !rising && !first_pulse_noted &&
                (now - clock_rise[index] - 20 * period_ns > 0.01 || now - clock_rise[index] - 20 * period_ns < -0.01)) begin
                $display("note: the first converter clock pulse after rst_n is %.3f ns high", now - clock_rise[index]);
                first_pulse_noted = 1;
            end
            if (rising)
                clock_rise[index] = now;
            return;
        end
        if (rising) begin
            if ((now - clock_rise[index] - 40 * period_ns > 0.01 || now - clock_rise[index] - 40 * period_ns < -0.01))
                bench_error($sformatf("converter clock %0d period %.3f ns", index, now - clock_rise[index]));
            clock_rise[index] = now;
        end else if ((now - clock_rise[index] - 20 * period_ns > 0.01 || now - clock_rise[index] - 20 * period_ns < -0.01)) begin
            bench_error($sformatf("converter clock %0d high for %.3f ns", index, now - clock_rise[index]));
        end
    endfunction

    always @(posedge up_adc_clk) clock_edge(0, 1);
    always @(negedge up_adc_clk) clock_edge(0, 0);
    always @(posedge up_dac_clk) clock_edge(1, 1);
    always @(negedge up_dac_clk) clock_edge(1, 0);
    always @(posedge dn_adc_clk) clock_edge(2, 1);
    always @(negedge dn_adc_clk) clock_edge(2, 0);
    always @(posedge dn_dac_clk) clock_edge(3, 1);
    always @(negedge dn_dac_clk) clock_edge(3, 0);

    always @(posedge up_adc_clk) begin
        #0.001;
        if (timing_checks && rst_n && !test_mode && !extest_active && (!up_dac_clk || !dn_adc_clk || !dn_dac_clk))
            bench_error("converter clocks are not in phase");
    end

    // a DAC word changes only at count 10, 97 ns after its clock rises
    function automatic void dac_change(int index);
        realtime offset = $realtime - clock_rise[index];
        if (!timing_checks || !rst_n || test_mode || extest_active || datapath_held ||
            clock_rise[index] <= last_reset_release)
            return;
        if (offset - 10 * period_ns > 0.01 || offset - 10 * period_ns < -0.01)
            bench_error($sformatf("DAC word %0d changed %.3f ns after its clock rose", index, offset));
    endfunction

    always @(up_dac_d) dac_change(1);
    always @(dn_dac_d) dac_change(3);

    // while rst_n is low the DAC outputs are 0 and the converter clocks low
    always @(negedge rst_n) begin
        #0.01;
        while (!rst_n) begin
            if (!test_mode && !extest_active && (up_dac_d != 0 || dn_dac_d != 0 || up_adc_clk || up_dac_clk ||
                                                  dn_adc_clk || dn_dac_clk))
                bench_error("DAC words or converter clocks active while rst_n is low");
            #1;
        end
        last_reset_release = $realtime;
        foreach (edges_since_reset[i])
            edges_since_reset[i] = 0;
    end

    // register access
    // the parts of a run follow one another, so each watchdog counts from its own start
    function automatic void arm_watchdog(longint cycles);
        watchdog_cycles = cycle_count + cycles;
    endfunction

    task automatic write_register(int address, int data);
        spi.write(address, data);
    endtask

    task automatic read_register(int address, output int data);
        spi.read(address, data);
    endtask

    task automatic expect_register(int address, int mask, int expected, string what);
        int value;
        spi.read(address, value);
        if ((value & mask) != (expected & mask))
            bench_error($sformatf("%s: register %02x reads %04x, expected %04x (mask %04x)", what, address, value,
                                  expected, mask));
    endtask

    // with watch_moves set, the window move counters are read after every whole symbol, and each read
    // must show the previous count or one more
    bit watch_moves = 0;
    int moves_seen [2];

    task automatic wait_symbols(real count);
        while (watch_moves && count >= 1.0) begin
            #(symbol_ns);
            count -= 1.0;
            check_moves();
        end
        #(count * symbol_ns);
    endtask

    task automatic check_moves();
        int moves [2];
        read_register(UP_MOVES, moves[0]);
        read_register(DN_MOVES, moves[1]);
        for (int side = 0; side < 2; side++) begin
            if (moves[side] != moves_seen[side])
                $display("%.3f us: %0s window moves %0d", $realtime / 1000.0, side ? "downhole" : "uphole", moves[side]);
            if (moves[side] != moves_seen[side] && moves[side] != moves_seen[side] + 1)
                bench_error($sformatf("%0s window moves went from %0d to %0d in a symbol", side ? "downhole" : "uphole",
                                      moves_seen[side], moves[side]));
            moves_seen[side] = moves[side];
        end
    endtask

    function automatic int chip_state(int status, int side);
        return side == 0 ? status & 7 : (status >> 4) & 7;
    endfunction

    function automatic bit links_up(int status);
        return chip_state(status, 0) == LINK_DATA && chip_state(status, 1) == LINK_DATA && status[10] && status[11] &&
               neighbour[0].state == LINK_DATA && neighbour[1].state == LINK_DATA &&
               !neighbour[0].syncing && !neighbour[1].syncing;
    endfunction

    task automatic wait_links(int limit, string what, output bit ok);
        int status;
        ok = 0;
        for (int i = 0; i < 2 * limit; i++) begin
            read_register(STATUS, status);
            if (links_up(status)) begin
                ok = 1;
                $display("%.3f us: %s: both links in data and synchronized", $realtime / 1000.0, what);
                return;
            end
            wait_symbols(0.5);
        end
        read_register(STATUS, status);
        bench_error($sformatf("%s: links not up after %0d symbols (chip %s/%s, status %04x, neighbours %s/%s)", what, limit,
                              state_name(chip_state(status, 0)), state_name(chip_state(status, 1)), status,
                              state_name(neighbour[0].state), state_name(neighbour[1].state)));
    endtask

    // every map change resolved at both neighbours, and no chip side pending
    task automatic wait_maps(int limit, string what, output bit ok);
        int status;
        ok = 0;
        for (int i = 0; i < limit; i++) begin
            read_register(STATUS, status);
            if (!status[8] && !status[9] && !neighbour[0].rx_change && !neighbour[1].rx_change &&
                !neighbour[0].map_request && !neighbour[1].map_request && !neighbour[0].tx_apply &&
                !neighbour[1].tx_apply) begin
                ok = 1;
                return;
            end
            wait_symbols(1);
        end
        bench_error($sformatf("%s: map changes not resolved after %0d symbols", what, limit));
    endtask

    task automatic configure(int train_len, int retrain_limit, int echo_shift, int map_cap);
        write_register(TRAIN_LEN, train_len);
        write_register(RETRAIN_LIMIT, retrain_limit);
        write_register(ECHO_SHIFT, echo_shift);
        write_register(MAP_CAP, map_cap);
        neighbour[0].retrain_limit = retrain_limit;
        neighbour[1].retrain_limit = retrain_limit;
    endtask

    task automatic chip_reset(real length_ns);
        rst_n = 0;
        #(length_ns);
        rst_n = 1;
    endtask

    // tone word through SPI
    task automatic tone_read(int side, int tone, output logic [63:0] word);
        int value;
        write_register(TONE_ADDR, (side << 8) | tone);
        write_register(TONE_CMD, 1);
        tone_wait(value);
        word = 0;
        for (int i = 0; i < 4; i++) begin
            read_register(TONE_DATA0 + i, value);
            word[16 * i +: 16] = 16'(value);
        end
    endtask

    task automatic tone_write(int side, int tone, int field_mask, logic [63:0] word, output bit refused);
        int value;
        for (int i = 0; i < 4; i++)
            write_register(TONE_DATA0 + i, int'(word[16 * i +: 16]));
        write_register(TONE_ADDR, (field_mask << 12) | (side << 8) | tone);
        write_register(TONE_CMD, 2);
        tone_wait(value);
        refused = value[1];
    endtask

    task automatic tone_wait(output int value);
        for (int i = 0; i < 20; i++) begin
            read_register(TONE_CMD, value);
            if (!value[0])
                return;
        end
        bench_error("TONE_CMD still busy after 2,000 cycles");
    endtask

    // the chip's current loadings against the neighbours' maps, on a sample of tones
    task automatic check_chip_maps(string what, int step, int first = 1);
        int select;
        logic [63:0] word;
        read_register(MAP_SELECT, select);
        for (int side = 0; side < 2; side++)
            for (int tone = first + side; tone < 256; tone += step) begin
                int rx_current;
                int tx_current;
                tone_read(side, tone, word);
                rx_current = select[2 * side] ? word[55:52] : word[51:48];
                tx_current = select[2 * side + 1] ? word[63:60] : word[59:56];
                if (rx_current != neighbour[side].tx_map[tone] || tx_current != neighbour[side].rx_map[tone])
                    bench_error($sformatf("%s: side %0d tone %0d loadings rx %0d tx %0d, neighbour has %0d and %0d", what,
                                          side, tone, rx_current, tx_current, neighbour[side].tx_map[tone],
                                          neighbour[side].rx_map[tone]));
            end
    endtask

    function automatic void report_links(string what);
        for (int side = 0; side < 2; side++)
            $display("%s: %s state %s, good %0d bad %0d zero %0d, sink %0d bytes (gaps %0d), go-backs %0d, tx map %0d bits, rx map %0d bits",
                     what, neighbour[side].name, state_name(neighbour[side].state), neighbour[side].rx_good,
                     neighbour[side].rx_bad, neighbour[side].rx_zero, neighbour[side].sink.delivered,
                     neighbour[side].sink.gaps, neighbour[side].go_backs,
                     neighbour[side].capacity(neighbour[side].tx_map), neighbour[side].capacity(neighbour[side].rx_map));
    endfunction

    task automatic check_flow(string what, longint before_down, longint before_up, longint minimum);
        $display("%s: %0d bytes down and %0d bytes up", what, neighbour[1].sink.delivered - before_down,
                 neighbour[0].sink.delivered - before_up);
        if (neighbour[1].sink.delivered - before_down < minimum || neighbour[0].sink.delivered - before_up < minimum)
            bench_error($sformatf("%s: only %0d bytes down and %0d bytes up were delivered", what,
                                  neighbour[1].sink.delivered - before_down, neighbour[0].sink.delivered - before_up));
    endtask

    // polls every half symbol until both directions have delivered the minimum, for at most limit symbols
    task automatic wait_flow(string what, longint before_down, longint before_up, longint minimum, int limit);
        for (int i = 0; i < 2 * limit; i++) begin
            if (neighbour[1].sink.delivered - before_down >= minimum && neighbour[0].sink.delivered - before_up >= minimum)
                break;
            wait_symbols(0.5);
        end
        check_flow(what, before_down, before_up, minimum);
    endtask

    function automatic void expect_no_retrain(string what);
        for (int side = 0; side < 2; side++)
            if (neighbour[side].link_starts != 1)
                bench_error($sformatf("%s: %s started its link %0d times", what, neighbour[side].name,
                                      neighbour[side].link_starts));
    endfunction

    // common start: neighbours, channels, reset at its minimum length
    task automatic make_neighbours(real gain, real echo_gain);
        neighbour[0] = new("uphole neighbour", 101, 202, 16'hFF80, FACES_DOWNHOLE);
        neighbour[1] = new("downhole neighbour", 202, 101, 16'h7FF0, FACES_UPHOLE);
        far_phase_armed = 0;
        line[0] = new(neighbour[0], 3);
        line[1] = new(neighbour[1], 4);
        for (int side = 0; side < 2; side++) begin
            line[side].gain = gain;
            line[side].noise_rms = 0.2;
            line[side].echo_taps = '{echo_gain, -0.5 * echo_gain, 0.25 * echo_gain, 0.0, -0.1 * echo_gain};
            link_starts_seen[side] = 0;
            chip_symbol_start[side] = -1;
            first_frame_sample[side] = -1;
            first_frame_cycle[side] = -1;
        end
    endtask

    task automatic bring_up(int train_len, int echo_shift, int map_cap, int retrain_limit, string what, output bit ok);
        model_on = 1;
        #(10 * period_ns);
        chip_reset(32 * period_ns);
        #200;
        configure(train_len, retrain_limit, echo_shift, map_cap);
        wait_links(40, what, ok);
    endtask

    function automatic void start_measure();
        for (int side = 0; side < 2; side++) begin
            neighbour[side].measure = 1;
            neighbour[side].last_new_cycle = -1;
            neighbour[side].longest_new_gap = 0;
            neighbour[side].fewest_new_bits = 1 << 30;
            neighbour[side].new_data_symbols = 0;
            dac_power[side] = 0.0;
            dac_words[side] = 0;
            dac_clipped[side] = 0;
            neighbour[side].clear_statistics();
        end
        dac_measure = 1;
    endfunction

    function automatic void stop_measure();
        neighbour[0].measure = 0;
        neighbour[1].measure = 0;
        dac_measure = 0;
    endfunction

    // The neighbours take the DAC words exactly, so the decided points of a symbol differ from the
    // transform of its words only by the chip's rounding, about 54 dB below a unit point over all tones.
    // A point off by 16 on every other level costs some 6 dB of that.
    function automatic void check_point_accuracy(string what);
        for (int side = 0; side < 2; side++) begin
            real power = 0.0;
            real snr_db;
            for (int k = 1; k < 256; k++)
                power += neighbour[side].error_power[k];
            snr_db = neighbour[side].error_samples == 0 || power == 0.0 ? 99.0 :
                     10.0 * $log10(4096.0 * 4096.0 * 255.0 * neighbour[side].error_samples / power);
            $display("%s: %s receives the chip's points at %.1f dB over all tones (%0d symbols)", what,
                     neighbour[side].name, snr_db, neighbour[side].error_samples);
            if (snr_db < POINT_SNR_DB)
                bench_error($sformatf("%s: the chip's points reach %s at %.1f dB, below %.1f dB", what,
                                      neighbour[side].name, snr_db, POINT_SNR_DB));
        end
    endfunction

    // the chip's receive loadings as proposed from its own SNR, against MAP_CAP
    function automatic int chip_proposed_fewest(int side);
        return neighbour[side].min_loading(neighbour[side].tx_map);
    endfunction

    // tones that the chip proposed below 10 bits, with the SNR word it holds for them
    task automatic report_short_tones(int side);
        logic [63:0] word;
        int shown = 0;
        for (int k = 1; k < 256 && shown < 8; k++)
            if (neighbour[side].tx_map[k] < 10) begin
                tone_read(side, k, word);
                $display("%0s side tone %0d proposed at %0d bits, SNR word %0d", side ? "downhole" : "uphole", k,
                         neighbour[side].tx_map[k], word[47:32]);
                shown++;
            end
    endtask

    // A tone whose SNR word lies at a threshold T[b] can be proposed a bit lower and a bit higher in turn,
    // and each such change is legal. One more change of the chip's receiver takes 16 symbols since the last
    // change, 8 map frames and about 4 symbols until the far end sends on the new map.
    localparam int MAP_CHANGE_SYMBOLS = 16 + 8 + 4;

    // peak workload at 10 bits both ways, lost map frames, tone access in traffic, then a slow downhole
    // loading that fills the downward buffer
    task automatic run_workload();
        bit ok;
        bit refused;
        longint down_before;
        longint up_before;
        longint gap;
        int bits;
        int value;
        int level;
        int loading [0:255];
        logic [63:0] word;
        logic [63:0] earlier;
        arm_watchdog(2_400_000 + longint'(MAP_CHANGE_SYMBOLS) * SYMBOL * 40);
        make_neighbours(1.0, 0.001);
        bring_up(12, 16'h0077, 16'h00AA, 8, "start-up", ok);
        if (!ok)
            return;

        neighbour[0].request_uniform_map(10);
        neighbour[1].request_uniform_map(10);
        wait_symbols(16);
        wait_maps(30, "full loading", ok);
        report_links("after the map changes");
        for (int side = 0; side < 2; side++) begin
            if (neighbour[side].min_loading(neighbour[side].rx_map) != 10)
                bench_error($sformatf("%0s side transmits %0d bits, not 10 on every tone", side ? "downhole" : "uphole",
                                      neighbour[side].capacity(neighbour[side].rx_map)));
            if (chip_proposed_fewest(side) != 10) begin
                bench_error($sformatf("%0s side proposed %0d bits (fewest %0d a tone), not 10 on every tone",
                                      side ? "downhole" : "uphole", neighbour[side].capacity(neighbour[side].tx_map),
                                      chip_proposed_fewest(side)));
                report_short_tones(side);
            end
        end

        // full-load window
        wait_symbols(1);
        down_before = neighbour[1].sink.delivered;
        up_before = neighbour[0].sink.delivered;
        $display("FIGURE full_load_start_ns %0d", longint'($realtime));
        start_measure();
        wait_symbols(8);
        stop_measure();
        $display("FIGURE full_load_end_ns %0d", longint'($realtime));
        gap = neighbour[0].longest_new_gap > neighbour[1].longest_new_gap ? neighbour[0].longest_new_gap :
              neighbour[1].longest_new_gap;
        bits = neighbour[0].fewest_new_bits < neighbour[1].fewest_new_bits ? neighbour[0].fewest_new_bits :
               neighbour[1].fewest_new_bits;
        if (neighbour[0].new_data_symbols < 2 || neighbour[1].new_data_symbols < 2) begin
            bench_error("fewer than two new data frames in the full-load window");
            gap = 0;
            bits = 0;
        end
        $display("full-load window: %0d and %0d new data symbols, %0d bytes down and %0d bytes up in 8 symbols",
                 neighbour[0].new_data_symbols, neighbour[1].new_data_symbols, neighbour[1].sink.delivered - down_before,
                 neighbour[0].sink.delivered - up_before);
        report_links("full-load window");
        $display("FIGURE symbol_cycles %0d", gap);
        $display("FIGURE symbol_bits %0d", bits);
        check_flow("full-load window", down_before, up_before, 8 * 250);
        check_point_accuracy("full-load window");
        for (int side = 0; side < 2; side++) begin
            real rms = dac_words[side] > 0 ? $sqrt(dac_power[side] / dac_words[side]) : 0.0;
            $display("%0s DAC at full load: %.1f LSB rms, %0d of %0d words at the rails", side ? "downhole" : "uphole", rms,
                     dac_clipped[side], dac_words[side]);
            if (rms < 300.0 || rms > 430.0)
                bench_error($sformatf("%0s DAC signal of %.1f LSB rms at full load, expected about 362",
                                      side ? "downhole" : "uphole", rms));
            if (dac_clipped[side] * 10000 > dac_words[side])
                bench_error($sformatf("%0s DAC clips %0d of %0d words at full load", side ? "downhole" : "uphole",
                                      dac_clipped[side], dac_words[side]));
        end

        expect_no_retrain("full load");

        // the downhole neighbour takes nothing for a while and lowers the chip's downhole loading to 332 bits,
        // so bytes in flight are resent in frames cut anew. The tone words are checked while the downward
        // buffer fills, and before the map request, whose fragments the loading writes would overwrite.
        write_register(IRQ_STATUS, 16'h007F);
        expect_register(IRQ_STATUS, 16'h0030, 0, "buffers before the downhole loading drops");
        write_register(IRQ_MASK, 16'h0010);
        neighbour[1].rx_take_limit = 0;

        // tone words in traffic: loadings match, equalizer writes refused, loading writes kept
        check_chip_maps("tone reads in traffic", 37);
        for (int i = 0; i < 4; i++) begin
            int side = i % 2;
            int tone = 17 + 61 * i;
            tone_read(side, tone, earlier);
            tone_write(side, tone, 4'b0001, 64'h0, refused);
            tone_read(side, tone, word);
            if (!refused)
                bench_error($sformatf("an equalizer write to side %0d tone %0d in traffic was not refused", side, tone));
            if (word[31:0] == 0)
                bench_error($sformatf("a refused equalizer write cleared side %0d tone %0d", side, tone));
            tone_write(side, tone, 4'b1000, {earlier[63:48], 48'h0}, refused);
            tone_read(side, tone, word);
            if (word[63:56] != earlier[63:56])
                bench_error($sformatf("a transmit loading write to side %0d tone %0d reads back %02x, wrote %02x", side,
                                      tone, word[63:56], earlier[63:56]));
        end

        for (int k = 0; k < 256; k++)
            loading[k] = k == 0 ? 0 : (k < 4 ? 8 : (k < 60 ? 2 : 1));
        neighbour[1].request_map(loading);
        wait_symbols(6);
        wait_maps(20, "slower downhole loading", ok);
        neighbour[1].rx_take_limit = -1;
        read_register(DN_RESENT, value);
        $display("DN_RESENT %0d, downhole neighbour bytes %0d", value, neighbour[1].sink.delivered);
        if (value == 0)
            bench_error("DN_RESENT did not count a Go-Back-N while the downhole neighbour took nothing");
        report_links("slower downhole loading");
        read_register(DOWN_LEVEL, level);
        for (int i = 0; i < 30 && !irq; i++) begin
            wait_symbols(1);
            read_register(DOWN_LEVEL, level);
        end
        $display("%.3f us: downward buffer %0d bytes, irq %0d", $realtime / 1000.0, level, irq);
        read_register(IRQ_STATUS, value);
        if (!value[4] || !irq)
            bench_error($sformatf("the downward buffer did not report full (IRQ_STATUS %04x, level %0d)", value, level));
        if (level < 8192 - 400)
            bench_error($sformatf("the downward buffer holds only %0d bytes", level));

        // with the buffer full the uphole neighbour's window fills, and its map change still goes through
        up_before = neighbour[0].sink.delivered;
        down_before = neighbour[1].sink.delivered;
        for (int k = 0; k < 256; k++)
            loading[k] = k == 0 ? 0 : 8 + (k & 1);
        neighbour[0].request_map(loading);
        wait_symbols(8);
        wait_maps(20 + MAP_CHANGE_SYMBOLS, "a map change with the window full", ok);
        if (neighbour[0].rx_map_changes < 2)
            bench_error("the uphole neighbour's map change did not go through with its window full");
        wait_symbols(1);
        $display("uphole neighbour: %0d bytes outstanding, go-backs %0d", hop_distance(neighbour[0].send_base,
                 neighbour[0].send_high), neighbour[0].go_backs);
        if (neighbour[0].go_backs == 0)
            bench_error("the uphole neighbour never went back although the chip refused its payload");
        if (neighbour[0].sink.delivered - up_before < 1000)
            bench_error("the upward direction stalled while the downward buffer was full");

        // The chip's own downhole proposal can take 8 of these symbols for its map frames, at 31 bytes a
        // data frame, so the downward direction has up to 16 symbols more for its 200 bytes.
        for (int i = 0; i < 2 * 16 && neighbour[1].sink.delivered - down_before < 200; i++)
            wait_symbols(0.5);
        if (neighbour[1].sink.delivered - down_before < 200)
            bench_error("the downward direction stalled while its buffer was full");
        expect_no_retrain("full buffer");
        report_links("workload");

        // both sides stopped in data: the leave-data events, and 0 at both DACs within three sample periods
        write_register(IRQ_STATUS, 16'h007F);
        write_register(IRQ_MASK, 16'h000A);
        model_on = 0;
        write_register(CTRL, 0);
        #(3 * 40 * period_ns);
        for (int i = 0; i < 4; i++) begin
            @(posedge up_dac_clk);
            if (up_dac_d != 0 || dn_dac_d != 0) begin
                bench_error($sformatf("stopped sides send %0d and %0d three sample periods after CTRL", $signed(up_dac_d),
                                      $signed(dn_dac_d)));
                break;
            end
        end
        read_register(STATUS, value);
        if (chip_state(value, 0) != LINK_STOPPED || chip_state(value, 1) != LINK_STOPPED)
            bench_error($sformatf("STATUS %04x with both sides stopped", value));
        expect_register(IRQ_STATUS, 16'h000F, 16'h000A, "IRQ_STATUS after both sides left data");
        if (!irq)
            bench_error("irq is low with the leave-data events pending and masked in");
    endtask

    // resets of each domain, alone and together, and the links' recovery from a neighbour's reset, a chip
    // reset and memory BIST
    task automatic run_resets();
        bit ok;
        int value;
        logic [31:0] word;
        logic [63:0] captured;
        logic [3:0] ir;
        longint down_before;
        longint up_before;
        arm_watchdog(2_200_000);
        make_neighbours(0.5, 0.0);
        model_on = 1;

        // random start states, then all three resets together at their minimum lengths
        for (int trial = 0; trial < 3; trial++) begin
            int bits = 5 + $urandom_range(0, 25);
            fork
                spi.transfer({1'b1, 7'(TRAIN_LEN), 8'h00, 16'($urandom)}, word, bits);
                for (int i = 0; i < 7; i++)
                    tap.step($urandom_range(0, 1));
            join
            write_register(ECHO_SHIFT, $urandom & 16'h00FF);
            fork
                chip_reset(32 * period_ns);
                tap.reset_by_trst(100.0);
            join
            #150;
            expect_register(ID, 16'hFFFF, 16'h5257, "after the resets together");
            expect_register(ECHO_SHIFT, 16'h00FF, 16'h0077, "after the resets together");
            expect_register(TRAIN_LEN, 16'h00FF, 16, "after the resets together");
            tap.shift(0, 0, 32, captured);
            if (captured[31:0] != 32'h15257001)
                bench_error($sformatf("IDCODE after the resets together reads %08x", captured[31:0]));
        end

        // rst_n at each bit of a write: nothing is written and the next transfer works
        for (int bit_index = 31; bit_index >= 0; bit_index--) begin
            fork
                spi.write(TRAIN_LEN, 16'h0055);
                begin
                    wait (spi.current_bit == bit_index);
                    #20;
                    chip_reset(32 * period_ns);
                end
            join
            #300;
            expect_register(TRAIN_LEN, 16'h00FF, 16, $sformatf("rst_n at bit %0d of a write", bit_index));
        end

        // rst_n in each clk cycle of a write's crossing into clk
        for (int delay = -2; delay < 10; delay++) begin
            write_register(RETRAIN_LIMIT, 12);
            fork
                spi.write(TRAIN_LEN, 16'h0055);
                begin
                    wait (spi.current_bit == 0);
                    #(50 + delay * period_ns);
                    chip_reset(32 * period_ns);
                end
            join
            #(20 * period_ns);
            expect_register(TRAIN_LEN, 16'h00FF, 16, $sformatf("rst_n %0d cycles after the last bit", delay));
            expect_register(RETRAIN_LIMIT, 16'h00FF, 32, $sformatf("rst_n %0d cycles after the last bit", delay));
            write_register(TRAIN_LEN, 16'h0021);
            expect_register(TRAIN_LEN, 16'h00FF, 16'h0021, "the write after a reset in the crossing");
        end

        // a transfer begun while rst_n is low is ignored and reads 0
        fork
            chip_reset(64 * period_ns);
            begin
                #(8 * period_ns);
                spi.transfer({1'b0, 7'(ID), 8'h00, 16'h0000}, word);
            end
        join
        if (word != 0)
            bench_error($sformatf("a read begun while rst_n was low returned %08x", word));

        // an access in the first clk cycle after each reset ends
        begin
            int first;
            chip_reset(32 * period_ns);
            #(period_ns);
            spi.write(TRAIN_LEN, 16'h0033);
            spi.read(TRAIN_LEN, first);
            if ((first & 16'hFF) != 16'h33 && (first & 16'hFF) != 16)
                bench_error($sformatf("a write in the first cycle after rst_n left TRAIN_LEN at %04x", first));
            $display("a write in the first cycle after rst_n was %s", (first & 16'hFF) == 16'h33 ? "taken" : "ignored");
            expect_register(ID, 16'hFFFF, 16'h5257, "the read after the first-cycle access");
        end
        tap.reset_by_trst(100.0);
        tap.shift(0, 0, 32, captured);
        if (captured[31:0] != 32'h15257001)
            bench_error($sformatf("IDCODE in the first cycle after tap_trst_n reads %08x", captured[31:0]));

        // spi_cs_n as the reset of the shifter: a cut write writes nothing
        write_register(TRAIN_LEN, 16'h0009);
        for (int cut = 1; cut < 32; cut += 3) begin
            spi.transfer({1'b1, 7'(TRAIN_LEN), 8'h00, 16'h0077}, word, cut);
            expect_register(TRAIN_LEN, 16'h00FF, 16'h0009, $sformatf("a write cut after %0d bits", cut));
        end

        // the links, with the events of both sides entering data in IRQ_STATUS and irq
        bring_up(2, 16'h0077, 16'h0044, 6, "start-up", ok);
        if (!ok)
            return;
        read_register(IRQ_STATUS, value);
        if (value[0] != 1 || value[2] != 1)
            bench_error($sformatf("IRQ_STATUS %04x does not show both sides entering data", value));
        if (irq)
            bench_error("irq is high with IRQ_MASK 0");
        write_register(IRQ_MASK, 16'h0004);
        #(10 * period_ns);
        if (!irq)
            bench_error("irq is low with a masked-in event pending");
        write_register(IRQ_STATUS, 16'h0004);
        #(10 * period_ns);
        if (irq)
            bench_error("irq stays high after its event was cleared");
        expect_register(IRQ_STATUS, 16'h0005, 16'h0001, "IRQ_STATUS after clearing bit 2");
        write_register(IRQ_MASK, 0);
        write_register(IRQ_STATUS, 16'h007F);

        // cut writes and tap_trst_n pulses in mid-shift leave the links in data
        down_before = neighbour[1].sink.delivered;
        up_before = neighbour[0].sink.delivered;
        for (int i = 0; i < 4; i++) begin
            spi.transfer({1'b1, 7'(EQ_SHIFT), 8'h00, 16'h0051}, word, 3 + 7 * i);
            expect_register(EQ_SHIFT, 16'h00FF, 16'h0051, "a write cut in traffic");
            fork
                tap.shift(0, 0, 32, captured);
                begin
                    #(1500 + 300 * i);
                    tap.pulse_trst(100.0);
                end
            join
            tap.reset_by_tms();
            tap.shift(0, 0, 32, captured);
            if (captured[31:0] != 32'h15257001)
                bench_error($sformatf("IDCODE after tap_trst_n in traffic reads %08x", captured[31:0]));
            wait_symbols(0.5);
        end
        wait_flow("cs_n and tap_trst_n in traffic", down_before, up_before, 100, 6);
        expect_no_retrain("cs_n and tap_trst_n in traffic");
        read_register(STATUS, value);
        if (!links_up(value))
            bench_error($sformatf("the links left data after cs_n and tap_trst_n resets (status %04x)", value));

        // the downhole neighbour resets and restarts its byte numbers at 0 while the chip runs on
        $display("%.3f us: the downhole neighbour resets", $realtime / 1000.0);
        neighbour[1].reset_neighbour();
        neighbour[0].sink.allow_gap();
        neighbour[1].sink.allow_gap();
        wait_symbols(10);
        wait_links(40, "after the downhole neighbour's reset", ok);
        if (!ok)
            return;
        down_before = neighbour[1].sink.delivered;
        up_before = neighbour[0].sink.delivered;
        wait_flow("after the neighbour's reset", down_before, up_before, 100, 8);
        if (neighbour[0].link_starts != 1)
            bench_error("the uphole hop retrained when only the downhole neighbour reset");
        expect_register(IRQ_STATUS, 16'h000F, 16'h000C, "IRQ_STATUS after the downhole side retrained");
        write_register(IRQ_STATUS, 16'h007F);

        // the MBIST instruction takes effect a quarter of a symbol after a chip symbol boundary, while a
        // transform runs; the datapath reset it causes may change the DAC words at any count
        begin
            longint start = neighbour[0].last_symbol_cycle + SYMBOL * 40 + 3000 - 110;
            while (start < cycle_count + 200)
                start += SYMBOL * 40;
            while (cycle_count < start)
                @(posedge clk);
        end
        datapath_held = 1;
        tap.instruction(IR_MBIST);
        $display("%.3f us: MBIST instruction loaded", $realtime / 1000.0);
        for (int side = 0; side < 2; side++)
            neighbour[side].quiet_until = neighbour[side].rx_count + 10 * SYMBOL;
        tap.shift(0, 64'b010, 11, captured);
        mbist_poll(captured);
        if (captured[10:3] != 8'hFF || !captured[2])
            bench_error($sformatf("MBIST: done %0d, pass %08b, expected all eight", captured[2], captured[10:3]));
        read_register(MBIST, value);
        if (value[8:0] != 9'h1FF)
            bench_error($sformatf("MBIST register reads %04x after a passing run", value));
        read_register(IRQ_STATUS, value);
        if (!value[6])
            bench_error("IRQ_STATUS bit 6 (MBIST done) is not set");

        // rst_n while the MBIST instruction holds the datapath: the registers return to their reset values,
        // and the chip's hops restart their numbering
        expect_register(TRAIN_LEN, 16'h00FF, 2, "registers after MBIST");
        $display("%.3f us: rst_n after MBIST", $realtime / 1000.0);
        chip_reset(32 * period_ns);
        #200;
        write_register(CTRL, 0);
        expect_register(TRAIN_LEN, 16'h00FF, 16, "after rst_n");
        expect_register(MBIST, 16'h01FF, 0, "after rst_n");
        configure(2, 6, 16'h0077, 16'h0044);

        // leaving MBIST releases the datapath, and both links train again
        tap.load_instruction(IR_BYPASS, ir);
        #(3 * 40 * period_ns);
        datapath_held = 0;
        for (int side = 0; side < 2; side++)
            neighbour[side].quiet_until = neighbour[side].rx_count + 4 * SYMBOL;
        neighbour[0].sink.allow_gap();
        neighbour[1].sink.allow_gap();
        hold_until_neighbours_retrain("after MBIST and rst_n");
        wait_links(40, "after MBIST and rst_n", ok);
        if (!ok)
            return;
        down_before = neighbour[1].sink.delivered;
        up_before = neighbour[0].sink.delivered;
        wait_flow("after MBIST and rst_n", down_before, up_before, 100, 8);
        report_links("resets");
    endtask

    // The chip's sides stay stopped until both neighbours, at a limit of 4, have timed out of data and
    // send training themselves, so that the links come back from one start-up without the wait for
    // the neighbours' own limit.
    task automatic hold_until_neighbours_retrain(string what);
        int limit = neighbour[0].retrain_limit;
        neighbour[0].retrain_limit = 4;
        neighbour[1].retrain_limit = 4;
        for (int i = 0; i < 40 && (neighbour[0].state == LINK_DATA || neighbour[1].state == LINK_DATA); i++)
            wait_symbols(0.5);
        neighbour[0].retrain_limit = limit;
        neighbour[1].retrain_limit = limit;
        if (neighbour[0].state == LINK_DATA || neighbour[1].state == LINK_DATA)
            bench_error($sformatf("%s: a neighbour stays in data while the chip is stopped", what));
        write_register(CTRL, 16'h0003);
    endtask

    task automatic mbist_poll(output logic [63:0] captured);
        for (int i = 0; i < 40; i++) begin
            #20us;
            tap.shift(0, 64'b000, 11, captured);
            if (captured[2] && !captured[1])
                return;
        end
        bench_error("MBIST not done after 800 us");
    endtask

    // 50 ppm between each neighbour and the chip through window moves and tone-map changes, tones at 0 bits
    localparam int DRIFT_SNR_LIMIT = 32 + 16;

    task automatic run_drift();
        bit ok;
        int moves_up;
        int moves_dn;
        int bad_up;
        int bad_dn;
        int value;
        int loading [0:255];
        longint down_before;
        longint up_before;
        realtime stopped;
        int hop_syncs;
        longint resync_up = -1;
        arm_watchdog(1_900_000 + longint'(DRIFT_SNR_LIMIT - 16) * SYMBOL * 40);
        make_neighbours(0.5, 0.0);
        line[0].offset_ppm = 50.0;
        line[1].offset_ppm = -50.0;
        line[0].far_time = 40.2;
        line[1].far_time = 40.8;

        // an interferer on each line drives one tone of the chip's own proposals to 0 bits
        line[0].tone_index = INTERFERED_TONE;
        line[0].tone_amplitude = 10.0;
        line[1].tone_index = INTERFERED_TONE + 50;
        line[1].tone_amplitude = 10.0;
        bring_up(8, 16'h0077, 16'h0072, 8, "start-up at 50 ppm", ok);
        if (!ok)
            return;
        moves_seen = '{0, 0};
        check_moves();
        watch_moves = 1;
        down_before = neighbour[1].sink.delivered;
        up_before = neighbour[0].sink.delivered;
        read_register(UP_BAD, bad_up);
        read_register(DN_BAD, bad_dn);

        // the neighbours set tones 40 to 47 of the chip's transmitters to 0 bits, and one map frame is lost
        // each way: one of the chip's downhole proposal and one of the uphole neighbour's proposal
        neighbour[1].drop_map_fragment = 3;
        neighbour[1].drop_map_rounds = 1;
        neighbour[0].corrupt_map_fragment = 5;
        neighbour[0].corrupt_map_rounds = 1;
        for (int k = 0; k < 256; k++)
            loading[k] = k == 0 ? 0 : (k >= 40 && k < 48) ? 0 : 2;
        neighbour[0].request_map(loading);
        neighbour[1].request_map(loading);
        wait_symbols(16);

        // The uphole receiver holds its SNR updates while its own change is pending, so the interferers stop
        // once that change is through; the downhole proposal, still repeated, was fixed when it was made.
        for (int i = 0; i < 20; i++) begin
            read_register(STATUS, value);
            if (neighbour[0].tx_map_changes > 0 && !value[8])
                break;
            wait_symbols(1);
        end
        if (neighbour[0].tx_map[INTERFERED_TONE] != 0)
            bench_error($sformatf("the chip's uphole proposal gives the interfered tone %0d %0d bits", INTERFERED_TONE,
                                  neighbour[0].tx_map[INTERFERED_TONE]));
        begin
            logic [63:0] word;
            tone_read(0, INTERFERED_TONE, word);
            $display("uphole tone %0d SNR word %0d with the interferer", INTERFERED_TONE, word[47:32]);
        end
        line[0].tone_amplitude = 0.0;
        line[1].tone_amplitude = 0.0;
        stopped = $realtime;

        // The uphole neighbour's hop alone starts again and sends SYNC with synced = 0 while the chip's uphole
        // hop sends data. The chip must answer with SYNC frames, and the hop synchronizes again with no retrain.
        hop_syncs = neighbour[0].rx_types[FRAME_SYNC];
        neighbour[0].restart_hop();

        wait_maps(30, "tones at 0 bits", ok);
        if (neighbour[0].link_starts != 1 || neighbour[1].link_starts != 1) begin
            expect_no_retrain("map changes at 50 ppm");
            report_links("drift");
            return;
        end
        check_chip_maps("tones at 0 bits", 38, 5);
        if (neighbour[0].rx_rounds < 2)
            bench_error("the corrupted map frame of the uphole neighbour cost no second round");
        if (neighbour[1].rx_types[FRAME_MAP] < 9)
            bench_error($sformatf("the chip's downhole proposal took only %0d map frames after a lost one",
                                  neighbour[1].rx_types[FRAME_MAP]));
        for (int side = 0; side < 2; side++) begin
            if (neighbour[side].tx_map_changes == 0)
                bench_error($sformatf("the chip's %0s receiver proposed no map at 50 ppm", side ? "downhole" : "uphole"));
            $display("%s: SNR of tone 43 at 0 bits %.1f dB", neighbour[side].name, neighbour[side].tone_snr_db(43));
        end
        if (neighbour[1].tx_map[INTERFERED_TONE + 50] != 0)
            bench_error($sformatf("the chip's downhole proposal gives the interfered tone %0d %0d bits",
                                  INTERFERED_TONE + 50, neighbour[1].tx_map[INTERFERED_TONE + 50]));

        // with the interferer gone the 0-bit tone's training point keeps it measured
        for (int i = 0; i < 20; i++) begin
            read_register(UP_MOVES, moves_up);
            read_register(DN_MOVES, moves_dn);
            if (!neighbour[0].syncing && resync_up < 0)
                resync_up = neighbour[0].sink.delivered;
            if (moves_up >= 2 && moves_dn >= 2 && $realtime - stopped >= 8 * symbol_ns && resync_up >= 0 &&
                neighbour[0].sink.delivered - resync_up >= 100)
                break;
            wait_symbols(1);
        end
        if (neighbour[0].syncing || neighbour[0].rx_types[FRAME_SYNC] == hop_syncs)
            bench_error($sformatf("the chip answered a SYNC with synced = 0 with %0d SYNC frames",
                                  neighbour[0].rx_types[FRAME_SYNC] - hop_syncs));
        else
            $display("the uphole hop synchronized again with %0d SYNC frames from the chip and delivered %0d bytes since",
                     neighbour[0].rx_types[FRAME_SYNC] - hop_syncs, neighbour[0].sink.delivered - resync_up);
        $display("window moves: uphole %0d, downhole %0d", moves_up, moves_dn);
        if (moves_up < 2 || moves_dn < 2)
            bench_error($sformatf("only %0d and %0d window moves at 50 ppm", moves_up, moves_dn));
        // The interferer can leave the 0-bit tone's equalizer a third of its point off, which the tracking
        // step of at least 2^-5 removes with a time constant of at most 32 symbols. The word's 16-symbol
        // average follows, so the limit is 32 + 16 symbols from the stop.
        begin
            logic [63:0] word;
            tone_read(0, INTERFERED_TONE, word);
            while (word[47:32] > 55043 && $realtime - stopped < DRIFT_SNR_LIMIT * symbol_ns) begin
                wait_symbols(1);
                tone_read(0, INTERFERED_TONE, word);
            end
            $display("uphole tone %0d SNR word %0d %.1f symbols after the interferer stopped", INTERFERED_TONE,
                     word[47:32], ($realtime - stopped) / symbol_ns);
            if (word[47:32] > 55043)
                bench_error($sformatf("the SNR word of the 0-bit tone %0d stays at %0d after the interferer stopped",
                                      INTERFERED_TONE, word[47:32]));
        end
        read_register(UP_BAD, value);
        $display("bad frames across the moves: uphole %0d", value - bad_up);
        if (value - bad_up > 2)
            bench_error($sformatf("%0d uphole frames failed their CRC across the window moves", value - bad_up));
        read_register(DN_BAD, value);
        $display("bad frames across the moves: downhole %0d", value - bad_dn);
        if (value - bad_dn > 2)
            bench_error($sformatf("%0d downhole frames failed their CRC across the window moves", value - bad_dn));
        check_flow("50 ppm", down_before, up_before, 800);
        expect_no_retrain("50 ppm");
        report_links("drift");
    endtask

    // The chip's uphole side starts while the uphole neighbour already sends training B, and the
    // neighbour goes on in READY. The side trains on B as A, and its READY sees the neighbour's frames
    // after training A only, so it turns its bins and enters DATA with no time-out or retrain. The limit:
    // the start (3), acquisition (5), TRAIN_LEN, 8 B symbols sent and 4 symbols for the neighbour's
    // verdicts and the first frames.
    localparam int LATE_TRAIN_LEN = 8;
    localparam int LATE_RETRAIN_LIMIT = 8;
    localparam int LATE_LIMIT = 3 + 5 + LATE_TRAIN_LEN + 8 + 4;

    task automatic run_latestart();
        bit ok = 0;
        int status;
        int value;
        int state;
        int previous;
        int symbols;
        int ready_timeouts = 0;
        int data_exits = 0;
        realtime started;
        longint down_before;
        longint up_before;
        arm_watchdog(longint'(LATE_LIMIT + 80) * SYMBOL * 40);
        make_neighbours(0.5, 0.0);
        neighbour[0].ready_waits = 1;
        model_on = 1;
        #(10 * period_ns);
        chip_reset(32 * period_ns);
        #200;
        configure(LATE_TRAIN_LEN, LATE_RETRAIN_LIMIT, 16'h0077, 16'h0022);

        // the uphole neighbour trains on the chip's training A and sends B
        for (int i = 0; i < 80 && neighbour[0].state != LINK_READY; i++)
            wait_symbols(0.25);
        if (neighbour[0].state != LINK_READY) begin
            bench_error($sformatf("the uphole neighbour is in %s after 20 symbols, not READY",
                                  state_name(neighbour[0].state)));
            return;
        end

        // the uphole side stops for two symbols while the neighbour sends B
        write_register(CTRL, 16'h0002);
        neighbour[0].quiet_until = neighbour[0].rx_count + 5 * SYMBOL;
        wait_symbols(2);
        read_register(STATUS, status);
        if (chip_state(status, 0) != LINK_STOPPED)
            bench_error($sformatf("STATUS %04x with the uphole side stopped", status));
        if (neighbour[0].state != LINK_READY || neighbour[0].retrains != 0) begin
            bench_error($sformatf("the uphole neighbour is in %s after %0d retrains, not READY",
                                  state_name(neighbour[0].state), neighbour[0].retrains));
            return;
        end
        write_register(IRQ_STATUS, 16'h007F);
        write_register(CTRL, 16'h0003);
        started = $realtime;
        $display("%.3f us: the uphole side starts, its neighbour has sent %0d B symbols", $realtime / 1000.0,
                 neighbour[0].b_sent);

        // the path of the uphole side, polled every quarter symbol
        previous = LINK_STOPPED;
        while ($realtime - started < LATE_LIMIT * symbol_ns) begin
            read_register(STATUS, status);
            state = chip_state(status, 0);
            if (state != previous) begin
                $display("%.3f us: the uphole side is in %s, %.2f symbols after its start", $realtime / 1000.0,
                         state_name(state), ($realtime - started) / symbol_ns);
                if (previous == LINK_READY && state == LINK_ACQUIRE)
                    ready_timeouts++;
                if (previous == LINK_DATA)
                    data_exits++;
                previous = state;
            end
            if (links_up(status)) begin
                ok = 1;
                break;
            end
            wait_symbols(0.25);
        end
        symbols = int'($ceil(($realtime - started) / symbol_ns));
        read_register(IRQ_STATUS, value);
        $display("late start: READY time-outs %0d, exits from data %0d (IRQ_STATUS %04x), uphole neighbour retrains %0d",
                 ready_timeouts, data_exits, value, neighbour[0].retrains);
        report_links("late start");
        if (!ok) begin
            bench_error($sformatf("late start: links not up %0d symbols after the uphole side started (chip %s/%s, status %04x, neighbours %s/%s)",
                                  LATE_LIMIT, state_name(chip_state(status, 0)), state_name(chip_state(status, 1)),
                                  status, state_name(neighbour[0].state), state_name(neighbour[1].state)));
            return;
        end
        $display("FIGURE latestart_symbols %0d", symbols);
        if (ready_timeouts != 0 || data_exits != 0 || neighbour[0].retrains != 0)
            bench_error($sformatf("late start: %0d READY time-outs, %0d exits from DATA and %0d neighbour retrains on the way up",
                                  ready_timeouts, data_exits, neighbour[0].retrains));
        if (neighbour[1].link_starts != 1)
            bench_error("the downhole link retrained while the uphole side started late");

        down_before = neighbour[1].sink.delivered;
        up_before = neighbour[0].sink.delivered;
        wait_flow("after the late start", down_before, up_before, 100, 8);
    endtask

    // The downhole line has a resonance at tone 16, eight times the line gain, so that the tone's bins stand
    // at about 18,000 LSB. The window starts 4 samples before the end of the prefix, which turns bin 16 by
    // 45 degrees and puts one of its QPSK points near the negative real axis. The tone is received cleanly,
    // so its SNR word must stay below T[4], and its equalizer must stand at about an eighth of that of the
    // tone beside it.
    localparam int STRONG_TONE = 16;
    localparam real STRONG_GAIN = 8.0;
    localparam int STRONG_SNR_LIMIT = 3669;

    task automatic run_strongtone();
        bit ok;
        int value;
        real ratio;
        logic [63:0] word;
        logic [63:0] beside;
        arm_watchdog(900_000);
        make_neighbours(0.5, 0.0);
        line[1].boost_index = STRONG_TONE;
        line[1].boost_gain = STRONG_GAIN;
        bring_up(8, 16'h0077, 16'h0022, 8, "start-up with a line resonance", ok);
        if (!ok)
            return;
        for (int i = 0; i < 8 && neighbour[1].data_symbols < 12; i++)
            wait_symbols(1);

        tone_read(1, STRONG_TONE, word);
        tone_read(1, STRONG_TONE + 1, beside);
        read_register(DN_BAD, value);
        ratio = $sqrt(real'($signed(word[15:0])) ** 2 + real'($signed(word[31:16])) ** 2) /
                $sqrt(real'($signed(beside[15:0])) ** 2 + real'($signed(beside[31:16])) ** 2 + 1.0);
        $display("downhole tone %0d after %0d data symbols: equalizer %0d %0d, SNR word %0d; tone %0d: equalizer %0d %0d, SNR word %0d; DN_BAD %0d",
                 STRONG_TONE, neighbour[1].data_symbols, $signed(word[15:0]), $signed(word[31:16]), word[47:32],
                 STRONG_TONE + 1, $signed(beside[15:0]), $signed(beside[31:16]), beside[47:32], value);
        if (word[47:32] > STRONG_SNR_LIMIT)
            bench_error($sformatf("the strong downhole tone %0d has the SNR word %0d, above %0d", STRONG_TONE,
                                  word[47:32], STRONG_SNR_LIMIT));
        if (ratio * STRONG_GAIN < 0.8 || ratio * STRONG_GAIN > 1.25)
            bench_error($sformatf("the equalizer of the strong downhole tone %0d is %.3f of the next one's, expected %.3f",
                                  STRONG_TONE, ratio, 1.0 / STRONG_GAIN));
    endtask

    // Both neighbours apply the chip's 6-bit proposal, and the first symbol that each sends on it carries
    // one wrong point. That frame is lost, and the chip must adopt the map with the next good frame.
    localparam int MAPLOST_TONE = 100;
    localparam int MAPLOST_LIMIT = 5;
    localparam int MAPLOST_AFTER = 4;

    task automatic run_maplost();
        bit ok;
        int status;
        int value;
        int good_before [2];
        int bad_before [2];
        bit counted [2] = '{0, 0};
        realtime applied [2] = '{-1.0, -1.0};
        realtime adopted [2] = '{-1.0, -1.0};
        arm_watchdog(2_500_000);
        make_neighbours(1.0, 0.0);
        for (int side = 0; side < 2; side++) begin
            neighbour[side].wrong_tone = MAPLOST_TONE;
            neighbour[side].wrong_tone_rounds = 1;
        end
        bring_up(8, 16'h0077, 16'h0066, 16, "start-up", ok);
        if (!ok)
            return;
        write_register(IRQ_STATUS, 16'h007F);

        // counters as each neighbour takes the last fragment, then the pending bits every quarter symbol
        for (int i = 0; i < 4 * 60; i++) begin
            read_register(STATUS, status);
            for (int side = 0; side < 2; side++) begin
                if (!counted[side] && (neighbour[side].tx_apply || neighbour[side].tx_map_changes > 0)) begin
                    if (neighbour[side].tx_map_changes > 0)
                        bench_error($sformatf("%s applied the chip's map before its counters were read",
                                              neighbour[side].name));
                    read_register(side ? DN_GOOD : UP_GOOD, good_before[side]);
                    read_register(side ? DN_BAD : UP_BAD, bad_before[side]);
                    counted[side] = 1;
                end
                if (applied[side] < 0 && neighbour[side].tx_map_changes > 0)
                    applied[side] = $realtime;
                if (applied[side] >= 0 && adopted[side] < 0 && !status[8 + side]) begin
                    adopted[side] = $realtime;
                    $display("%.3f us: the %0s side adopts map %0d, %.2f symbols after its neighbour's first symbol on it",
                             $realtime / 1000.0, side ? "downhole" : "uphole", neighbour[side].tx_applied_id,
                             (adopted[side] - applied[side]) / symbol_ns);
                end
            end
            if ((adopted[0] >= 0 || applied[0] >= 0 && $realtime - applied[0] > MAPLOST_LIMIT * symbol_ns) &&
                (adopted[1] >= 0 || applied[1] >= 0 && $realtime - applied[1] > MAPLOST_LIMIT * symbol_ns))
                break;
            wait_symbols(0.25);
        end

        for (int side = 0; side < 2; side++) begin
            string which = side ? "downhole" : "uphole";
            if (applied[side] < 0) begin
                bench_error($sformatf("the %0s neighbour never sent on a map of the chip", which));
                continue;
            end
            $display("%0s neighbour sends on the chip's map %0d of %0d bits", which, neighbour[side].tx_applied_id,
                     neighbour[side].capacity(neighbour[side].tx_map));
            if (neighbour[side].wrong_tone_rounds != 0)
                bench_error($sformatf("the %0s neighbour sent no wrong point on the new map", which));
            if (adopted[side] < 0)
                bench_error($sformatf("the %0s side's map is still pending %0d symbols after its neighbour's first symbol on it",
                                      which, MAPLOST_LIMIT));
        end

        // the lost frame costs at most one more, and the good frames go on
        wait_symbols(MAPLOST_AFTER);
        for (int side = 0; side < 2; side++) begin
            string which = side ? "downhole" : "uphole";
            int good;
            int bad;
            read_register(side ? DN_GOOD : UP_GOOD, good);
            read_register(side ? DN_BAD : UP_BAD, bad);
            good = (good - good_before[side]) & 16'hFFFF;
            bad = (bad - bad_before[side]) & 16'hFFFF;
            $display("%0s side across the map change: %0d good and %0d bad frames", which, good, bad);
            if (!counted[side])
                continue;
            if (bad == 0)
                bench_error($sformatf("the wrong point cost the %0s side no frame", which));
            if (bad > 2)
                bench_error($sformatf("the %0s side lost %0d frames on one wrong point", which, bad));
            if (good < MAPLOST_LIMIT + MAPLOST_AFTER - 4)
                bench_error($sformatf("the %0s side took only %0d good frames in the %0d symbols after the change",
                                      which, good, MAPLOST_LIMIT + MAPLOST_AFTER));
        end
        read_register(IRQ_STATUS, value);
        if (value & 16'h000A)
            bench_error($sformatf("a side left data across the map change (IRQ_STATUS %04x)", value));
        expect_no_retrain("map change with a lost first frame");
        report_links("maplost");
    endtask

    // Far ends send the exact symbols of the plan, rounded to words, on a unit line with no noise or echo.
    // Every frame must pass at the chip's own full loading. The losses come in some byte streams and not
    // in others, so the window runs in segments, each with streams of other seeds.
    localparam int FULLLOAD_SEGMENTS = 3;
    localparam int FULLLOAD_SYMBOLS = 40;
    localparam int FULLLOAD_SEED_STEP = 1000;
    localparam int FULLLOAD_DRAIN = 40;

    task automatic run_fullload();
        bit ok;
        int counter_before [4];
        int counter_after [4];
        int counters [4] = '{UP_GOOD, UP_BAD, DN_GOOD, DN_BAD};
        longint far_bad [2];
        int gaps [2];
        int seed [2] = '{101, 202};
        longint total [2] = '{0, 0};
        int symbols = 0;
        arm_watchdog(7_000_000);
        make_neighbours(1.0, 0.0);
        for (int side = 0; side < 2; side++) begin
            line[side].noise_rms = 0.0;
            line[side].line_taps = '{1.0};
        end
        if ($value$plusargs("seed=%d", seed[0])) begin
            seed[1] = seed[0] + 1;
            change_streams(seed);
        end
        bring_up(12, 16'h0077, 16'h00AA, 8, "start-up on an exact line", ok);
        if (!ok)
            return;
        write_register(RX_SHIFT, 16'h0033);
        expect_register(RX_SHIFT, 16'h0077, 16'h0033, "RX_SHIFT");

        neighbour[0].request_uniform_map(10);
        neighbour[1].request_uniform_map(10);
        wait_symbols(16);
        wait_maps(30, "full loading", ok);
        if (!ok)
            return;
        for (int side = 0; side < 2; side++) begin
            $display("%0s side: the chip proposed %0d bits (fewest %0d a tone), the neighbour %0d bits",
                     side ? "downhole" : "uphole", neighbour[side].capacity(neighbour[side].tx_map),
                     chip_proposed_fewest(side), neighbour[side].capacity(neighbour[side].rx_map));
            if (neighbour[side].min_loading(neighbour[side].rx_map) != 10)
                bench_error($sformatf("the %0s side transmits %0d bits, not 10 on every tone", side ? "downhole" : "uphole",
                                      neighbour[side].capacity(neighbour[side].rx_map)));
        end

        // the full-load window, with the counters every 10 symbols
        wait_symbols(1);
        foreach (counters[i])
            read_register(counters[i], counter_before[i]);
        for (int side = 0; side < 2; side++) begin
            far_bad[side] = neighbour[side].rx_bad;
            gaps[side] = neighbour[side].sink.gaps;
        end
        for (int segment = 0; segment < FULLLOAD_SEGMENTS; segment++) begin
            longint delivered [2];
            int payload [2];
            if (segment > 0) begin
                seed[0] += FULLLOAD_SEED_STEP;
                seed[1] += FULLLOAD_SEED_STEP;
                drain_streams(ok);
                if (!ok)
                    break;
                change_streams(seed);
                neighbour[0].source_limit = -1;
                neighbour[1].source_limit = -1;
            end
            delivered[0] = neighbour[0].sink.delivered;
            delivered[1] = neighbour[1].sink.delivered;
            for (int block = 0; block < FULLLOAD_SYMBOLS / 10; block++) begin
                wait_symbols(10);
                foreach (counters[i])
                    read_register(counters[i], counter_after[i]);
                $display("%.3f us: full load, seeds %0d and %0d, %0d symbols: UP_BAD %0d, DN_BAD %0d, far CRC failures %0d and %0d",
                         $realtime / 1000.0, seed[0], seed[1], 10 * block + 10,
                         (counter_after[1] - counter_before[1]) & 16'hFFFF,
                         (counter_after[3] - counter_before[3]) & 16'hFFFF, neighbour[0].rx_bad - far_bad[0],
                         neighbour[1].rx_bad - far_bad[1]);
            end

            // downward bytes come in on the uphole side and leave on the downhole side, upward ones the other way
            payload[0] = (neighbour[0].capacity(neighbour[0].tx_map) - 80) / 8;
            payload[1] = (neighbour[1].capacity(neighbour[1].tx_map) - 80) / 8;
            $display("full load over %0d symbols: %0d bytes down (%.1f%% of %0d a symbol), %0d bytes up (%.1f%% of %0d a symbol)",
                     FULLLOAD_SYMBOLS, neighbour[1].sink.delivered - delivered[1],
                     100.0 * (neighbour[1].sink.delivered - delivered[1]) / (FULLLOAD_SYMBOLS * payload[0]), payload[0],
                     neighbour[0].sink.delivered - delivered[0],
                     100.0 * (neighbour[0].sink.delivered - delivered[0]) / (FULLLOAD_SYMBOLS * payload[1]), payload[1]);
            symbols += FULLLOAD_SYMBOLS;
            total[0] += neighbour[1].sink.delivered - delivered[1];
            total[1] += neighbour[0].sink.delivered - delivered[0];
        end
        $display("full load: %0d bytes down and %0d bytes up in %0d symbols", total[0], total[1], symbols);

        for (int side = 0; side < 2; side++) begin
            string which = side ? "downhole" : "uphole";
            int good = (counter_after[2 * side] - counter_before[2 * side]) & 16'hFFFF;
            int bad = (counter_after[2 * side + 1] - counter_before[2 * side + 1]) & 16'hFFFF;
            if (bad != 0)
                bench_error($sformatf("the %0s side failed %0d frames of %0d at its own full loading on an exact line",
                                      which, bad, good + bad));
            if (neighbour[side].rx_bad != far_bad[side])
                bench_error($sformatf("the %0s neighbour failed %0d of the chip's frames at full load", which,
                                      neighbour[side].rx_bad - far_bad[side]));
            if (neighbour[side].sink.gaps != gaps[side])
                bench_error($sformatf("the %0s neighbour's stream has a gap at full load", which));
        end
        expect_no_retrain("full load on an exact line");
        report_links("fullload");
    endtask

    // The neighbours send no new byte, only resends, until every byte they sent has arrived at the other one.
    // The streams may then change, as no byte of the old ones is left anywhere.
    task automatic drain_streams(output bit ok);
        int level [2];
        ok = 0;
        for (int side = 0; side < 2; side++)
            neighbour[side].source_limit = neighbour[side].base_position +
                                           hop_distance(neighbour[side].send_base, neighbour[side].send_high);
        for (int i = 0; i < 2 * FULLLOAD_DRAIN; i++) begin
            if (neighbour[0].send_base == neighbour[0].send_high && neighbour[1].send_base == neighbour[1].send_high &&
                neighbour[1].sink.expected == neighbour[0].base_position &&
                neighbour[0].sink.expected == neighbour[1].base_position && !neighbour[0].sink.resync &&
                !neighbour[1].sink.resync) begin
                ok = 1;
                return;
            end
            wait_symbols(0.5);
        end
        read_register(DOWN_LEVEL, level[0]);
        read_register(UP_LEVEL, level[1]);
        bench_error($sformatf("the streams did not drain within %0d symbols (outstanding %0d and %0d, undelivered %0d and %0d, buffers %0d and %0d)",
                              FULLLOAD_DRAIN, hop_distance(neighbour[0].send_base, neighbour[0].send_high),
                              hop_distance(neighbour[1].send_base, neighbour[1].send_high),
                              neighbour[0].base_position - neighbour[1].sink.expected,
                              neighbour[1].base_position - neighbour[0].sink.expected, level[0], level[1]));
    endtask

    // downward stream from the uphole neighbour's seed, upward stream from the downhole neighbour's
    function automatic void change_streams(int seed [2]);
        neighbour[0].source = new(seed[0]);
        neighbour[1].sink.stream = new(seed[0]);
        neighbour[1].source = new(seed[1]);
        neighbour[0].sink.stream = new(seed[1]);
    endfunction

    // Far symbols reach the ADC a few samples after the chip's own, so that the far training A overlaps the
    // chip's own A within the echo canceller's span. The chip runs at its reset values on a clean line, and
    // its equalizers and SNR words must be those of a clean line 8 symbols into data.
    localparam int FAR_PHASE_UP = 6;
    localparam int FAR_PHASE_DN = 14;
    localparam int FAR_TONE_STEP = 3;
    localparam real FAR_EQ_TOLERANCE = 1.0;
    localparam int FAR_SNR_LIMIT = 53;

    task automatic run_farphase();
        int status;
        int phase;
        realtime entered [2] = '{-1.0, -1.0};
        arm_watchdog(2_500_000);
        make_neighbours(1.0, 0.0);
        far_phase = '{FAR_PHASE_UP, FAR_PHASE_DN};
        if ($value$plusargs("far_phase=%d", phase))
            far_phase = '{phase, phase};
        for (int side = 0; side < 2; side++) begin
            line[side].noise_rms = 0.3;
            line[side].line_taps = '{1.0};
            line[side].echo_taps = '{0.0};
            neighbour[side].retrain_limit = 32;
        end
        neighbour[0].train_len = 20;
        neighbour[1].train_len = 24;
        model_on = 1;
        #(10 * period_ns);
        chip_reset(32 * period_ns);
        far_phase_armed = 1;
        #200;

        // the entry of each side into data
        for (int i = 0; i < 4 * 80 && (entered[0] < 0 || entered[1] < 0); i++) begin
            read_register(STATUS, status);
            for (int side = 0; side < 2; side++)
                if (entered[side] < 0 && chip_state(status, side) == LINK_DATA) begin
                    entered[side] = $realtime;
                    $display("%.3f us: the %0s side enters data", $realtime / 1000.0, side ? "downhole" : "uphole");
                end
            wait_symbols(0.25);
        end
        for (int side = 0; side < 2; side++) begin
            if (chip_symbol_start[side] < 0 || !neighbour[side].locked ||
                (neighbour[side].next_end + 1) % SYMBOL != chip_symbol_start[side] % SYMBOL)
                bench_error($sformatf("the %0s far symbols were not placed %0d samples after the chip's",
                                      side ? "downhole" : "uphole", far_phase[side]));
            if (entered[side] < 0) begin
                bench_error($sformatf("the %0s side is not in data 80 symbols after reset", side ? "downhole" : "uphole"));
                return;
            end
        end

        // each side read from 8 symbols into data, the earlier one first
        for (int order = 0; order < 2; order++) begin
            int side = (entered[1] < entered[0]) ^ order;
            string which = side ? "downhole" : "uphole";
            real magnitude = 0.0;
            real snr = 0.0;
            int tones = 0;
            int above = 0;
            if ($realtime < entered[side] + 8 * symbol_ns)
                #(entered[side] + 8 * symbol_ns - $realtime);
            for (int k = 1; k < 256; k += FAR_TONE_STEP) begin
                logic [63:0] word;
                tone_read(side, k, word);
                magnitude += $sqrt(real'($signed(word[15:0])) ** 2 + real'($signed(word[31:16])) ** 2);
                snr += real'(word[47:32]);
                if (word[47:32] > FAR_SNR_LIMIT)
                    above++;
                tones++;
            end
            magnitude /= tones;
            snr /= tones;
            $display("%0s side, far symbols %0d samples after the chip's, from 8 symbols into data: equalizer mean magnitude %.2f, mean SNR word %.1f, %0d of %0d tones above T[10]",
                     which, far_phase[side], magnitude, snr, above, tones);
            if (magnitude < 256.0 - FAR_EQ_TOLERANCE || magnitude > 256.0 + FAR_EQ_TOLERANCE)
                bench_error($sformatf("the %0s equalizer mean magnitude is %.2f, not within %.1f of 256", which,
                                      magnitude, FAR_EQ_TOLERANCE));
            if (snr > FAR_SNR_LIMIT)
                bench_error($sformatf("the %0s mean SNR word is %.1f, above T[10] = %0d", which, snr, FAR_SNR_LIMIT));
        end
        report_links("farphase");
    endtask

    // registers, and a stopped side, with no link
    task automatic run_registers();
        bit refused;
        int value;
        logic [63:0] word;
        int unused [] = '{8'h0B, 8'h0F, 8'h17, 8'h24, 8'h32, 8'h39, 8'h7F};
        int counters [] = '{UP_GOOD, UP_BAD, UP_RESENT, UP_MOVES, DN_GOOD, DN_BAD, DN_RESENT, DN_MOVES, DOWN_LEVEL,
                            UP_LEVEL};
        arm_watchdog(250_000);
        make_neighbours(0.5, 0.0);
        model_on = 1;
        #(10 * period_ns);
        chip_reset(32 * period_ns);
        #200;

        // reset values
        expect_register(ID, 16'hFFFF, 16'h5257, "reset value");
        expect_register(CTRL, 16'h0003, 16'h0003, "reset value");
        expect_register(IRQ_STATUS, 16'h007F, 0, "reset value");
        expect_register(IRQ_MASK, 16'h007F, 0, "reset value");
        expect_register(ECHO_SHIFT, 16'h00FF, 16'h0077, "reset value");
        expect_register(EQ_SHIFT, 16'h00FF, 16'h0051, "reset value");
        expect_register(TRAIN_LEN, 16'h00FF, 16, "reset value");
        expect_register(MAP_CAP, 16'h00FF, 16'h00AA, "reset value");
        expect_register(RETRAIN_LIMIT, 16'h00FF, 32, "reset value");
        expect_register(RX_SHIFT, 16'h0077, 16'h0033, "reset value");
        expect_register(TONE_ADDR, 16'hF1FF, 0, "reset value");
        expect_register(TONE_CMD, 16'h0003, 0, "reset value");
        foreach (counters[i])
            expect_register(counters[i], 16'hFFFF, 0, "reset value");
        expect_register(MBIST, 16'h01FF, 0, "reset value");
        foreach (unused[i])
            expect_register(unused[i], 16'hFFFF, 0, "unused address");
        read_register(STATUS, value);
        if (chip_state(value, 0) != LINK_ACQUIRE || chip_state(value, 1) != LINK_ACQUIRE)
            bench_error($sformatf("STATUS %04x after reset, expected both sides in acquire", value));

        // writes stay after cs_n rises; read-only and unused addresses ignore writes
        write_register(ID, 16'h1234);
        expect_register(ID, 16'hFFFF, 16'h5257, "a write to ID");
        write_register(STATUS, 16'hFFFF);
        read_register(STATUS, value);
        if (chip_state(value, 0) != LINK_ACQUIRE)
            bench_error($sformatf("a write to STATUS changed it to %04x", value));
        write_register(8'h0B, 16'hFFFF);
        expect_register(8'h0B, 16'hFFFF, 0, "a write to an unused address");
        write_register(IRQ_MASK, 16'h0055);
        expect_register(IRQ_MASK, 16'h007F, 16'h0055, "IRQ_MASK");
        write_register(IRQ_MASK, 16'h002A);
        expect_register(IRQ_MASK, 16'h007F, 16'h002A, "IRQ_MASK");
        write_register(IRQ_MASK, 0);
        write_register(EQ_SHIFT, 16'h0042);
        expect_register(EQ_SHIFT, 16'h00FF, 16'h0042, "EQ_SHIFT");
        write_register(MAP_CAP, 16'h0039);
        expect_register(MAP_CAP, 16'h00FF, 16'h0039, "MAP_CAP");
        write_register(RX_SHIFT, 16'h0024);
        expect_register(RX_SHIFT, 16'h0077, 16'h0024, "RX_SHIFT");
        write_register(TONE_ADDR, 16'hA1C3);
        expect_register(TONE_ADDR, 16'hF1FF, 16'hA1C3, "TONE_ADDR");
        for (int i = 0; i < 4; i++) begin
            write_register(TONE_DATA0 + i, 16'h5A00 + i);
            expect_register(TONE_DATA0 + i, 16'hFFFF, 16'h5A00 + i, "TONE_DATA");
        end
        write_register(RX_SHIFT, 16'h0033);

        // a stopped side sends 0 within three sample periods, shows as stopped and takes every field
        wait_symbols(0.5);
        if (up_dac_d == 0 && dn_dac_d == 0)
            bench_error("neither side sends training while acquiring");
        write_register(CTRL, 16'h0002);
        #(3 * 40 * period_ns);
        for (int i = 0; i < 80; i++) begin
            @(posedge up_dac_clk);
            if (up_dac_d != 0) begin
                bench_error($sformatf("the stopped uphole side sends %0d three sample periods after CTRL",
                                      $signed(up_dac_d)));
                break;
            end
        end
        read_register(STATUS, value);
        if (chip_state(value, 0) != LINK_STOPPED || chip_state(value, 1) == LINK_STOPPED)
            bench_error($sformatf("STATUS %04x with only the uphole side stopped", value));
        tone_write(0, 100, 4'b1111, 64'h5A36_1234_0056_0100, refused);
        tone_read(0, 100, word);
        if (refused || word != 64'h5A36_1234_0056_0100)
            bench_error($sformatf("a stopped side's tone write was refused %0d or reads %016x", refused, word));
        tone_write(0, 100, 4'b0010, 64'h0000_4321_0000_0000, refused);
        tone_read(0, 100, word);
        if (refused || word != 64'h5A36_4321_0056_0100)
            bench_error($sformatf("a masked SNR write on a stopped side reads %016x", word));
        tone_write(0, 100, 4'b0000, 64'h0, refused);
        tone_read(0, 100, word);
        if (word != 64'h5A36_4321_0056_0100)
            bench_error($sformatf("a write with an empty mask changed the word to %016x", word));

        // the side starts again from acquisition and sends training within three symbols
        write_register(CTRL, 16'h0003);
        read_register(STATUS, value);
        if (chip_state(value, 0) != LINK_ACQUIRE)
            bench_error($sformatf("the restarted uphole side shows %s", state_name(chip_state(value, 0))));
        for (int i = 0; i < 3 * SYMBOL && up_dac_d == 0; i++)
            @(posedge up_dac_clk);
        if (up_dac_d == 0)
            bench_error("the restarted uphole side sends nothing for three symbols");

    endtask

    // memory BIST from reset with no link: a passing pass, a pass cut short by another instruction and an
    // inverted pass that every macro fails
    localparam int MBIST_PASS_CYCLES = 40_965;

    task automatic run_mbist();
        logic [63:0] captured;
        logic [3:0] ir;
        int value;
        arm_watchdog(150_000);
        model_on = 0;
        adc_hold = 1;
        up_adc_d = 0;
        dn_adc_d = 0;
        #(10 * period_ns);
        chip_reset(32 * period_ns);
        #200;
        write_register(IRQ_MASK, 16'h0040);

        // nothing has run since reset
        datapath_held = 1;
        tap.instruction(IR_MBIST);
        tap.shift(0, 64'b000, 11, captured);
        if (captured[10:0] != 0)
            bench_error($sformatf("MBIST register captures %03x before any pass", captured[10:0]));

        // every macro passes
        mbist_timed_pass(0, 0, "passing pass", captured);
        if (captured[10:3] != 8'hFF || !captured[2] || captured[1] || captured[0])
            bench_error($sformatf("MBIST register captures %03x after a passing pass, expected 7fc", captured[10:0]));
        expect_register(MBIST, 16'h01FF, 16'h01FF, "MBIST after a passing pass");
        expect_register(IRQ_STATUS, 16'h0040, 16'h0040, "IRQ_STATUS after a passing pass");
        if (!irq)
            bench_error("irq is low after MBIST done with IRQ_MASK bit 6 set");
        write_register(IRQ_STATUS, 16'h0040);
        #(10 * period_ns);
        if (irq)
            bench_error("irq stays high after the MBIST done event was cleared");
        expect_register(IRQ_STATUS, 16'h0040, 0, "IRQ_STATUS after clearing bit 6");

        // another instruction cuts a pass short and releases the datapath, which starts from acquisition
        tap.shift(0, 64'b010, 11, captured);
        #5us;
        expect_register(MBIST, 16'h0100, 0, "MBIST during a pass");
        tap.load_instruction(IR_BYPASS, ir);
        #(10 * period_ns);
        read_register(STATUS, value);
        if (chip_state(value, 0) != LINK_ACQUIRE || chip_state(value, 1) != LINK_ACQUIRE)
            bench_error($sformatf("STATUS %04x after leaving MBIST, expected both sides in acquire", value));

        // with the invert bit every macro fails
        tap.instruction(IR_MBIST);
        mbist_timed_pass(1, 1, "inverted pass", captured);
        if (captured[10:3] != 8'h00 || !captured[2] || captured[1] || !captured[0])
            bench_error($sformatf("MBIST register captures %03x after an inverted pass, expected 005", captured[10:0]));
        expect_register(MBIST, 16'h01FF, 16'h0100, "MBIST after an inverted pass");
        expect_register(IRQ_STATUS, 16'h0040, 16'h0040, "IRQ_STATUS after an inverted pass");
        tap.load_instruction(IR_BYPASS, ir);
        #(3 * 40 * period_ns);
        datapath_held = 0;
    endtask

    // Starts a pass and captures the MBIST register twice around its end. A capture shows done only if done
    // rose before the first TCK edge of its shift, 100 ns after the call, and done rises 40,966 or 40,967
    // clk cycles after the update stage loads the run bit. The early capture has that edge 3 cycles before
    // the first of these and the late capture 3 cycles after the second; a pass checks one bound this way
    // and the other within the length of a shift.
    task automatic mbist_timed_pass(bit invert, bit check_end, string what, output logic [63:0] captured);
        realtime started;
        realtime early;
        realtime late;
        tap.shift(0, 64'(invert) | 64'b10, 11, captured);
        started = $realtime - 50.0;
        early = started + (MBIST_PASS_CYCLES - 2) * period_ns - 100.0;
        late = started + (MBIST_PASS_CYCLES + 5) * period_ns - 100.0;
        #1us;
        tap.shift(0, 64'(invert), 11, captured);
        if (!captured[1] || captured[2] || captured[0] != invert)
            bench_error($sformatf("%s: MBIST register captures %03x just after the start", what, captured[10:0]));
        #((check_end ? late - 2000.0 : early) - $realtime);
        tap.shift(0, 64'(invert), 11, captured);
        if (captured[2] || !captured[1])
            bench_error($sformatf("%s: done or not busy %0d clk cycles after the start", what,
                                  int'((tap.capture_time - 200.0 - started) / period_ns)));
        if (check_end)
            #(late - $realtime);
        tap.shift(0, 64'(invert), 11, captured);
        if (!captured[2] || captured[1])
            bench_error($sformatf("%s: not done %0d clk cycles after the start", what,
                                  int'((tap.capture_time - 200.0 - started) / period_ns)));
    endtask

    // TAP instructions and the boundary-scan register
    task automatic run_tap();
        bit ok;
        logic [63:0] captured;
        logic [63:0] pattern;
        logic [3:0] ir;
        logic [57:0] pins;
        logic [57:0] pins_after;
        logic [63:0] walked;
        arm_watchdog(600_000);
        model_on = 0;
        adc_hold = 1;
        up_adc_d = 12'hA53;
        dn_adc_d = 12'h3C5;
        #(10 * period_ns);
        chip_reset(32 * period_ns);
        tap.reset_by_trst(100.0);

        // reset holds IDCODE, the instruction register captures 0001
        tap.shift(0, 0, 32, captured);
        if (captured[31:0] != 32'h15257001)
            bench_error($sformatf("IDCODE reads %08x", captured[31:0]));
        tap.instruction(IR_BYPASS);
        tap.shift(0, 64'hB5, 8, captured);
        if (captured[7:0] != 8'h6A)
            bench_error($sformatf("BYPASS returned %02x for b5, expected 6a", captured[7:0]));
        tap.instruction(4'b0101);
        tap.shift(0, 64'hC3, 8, captured);
        if (captured[7:0] != 8'h86)
            bench_error($sformatf("an unused instruction returned %02x for c3, expected 86 (bypass)", captured[7:0]));
        tap.reset_by_tms();
        tap.shift(0, 0, 32, captured);
        if (captured[31:0] != 32'h15257001)
            bench_error($sformatf("IDCODE after a TMS reset reads %08x", captured[31:0]));

        // IDCODE shifted in two halves around Pause-DR
        tap_walk("10000000000000000010010000000000000000110", 0, walked);
        if ({walked[39:24], walked[19:4]} != 32'h15257001)
            bench_error($sformatf("IDCODE through Pause-DR reads %08x", {walked[39:24], walked[19:4]}));

        // IDCODE loaded in two halves around Pause-IR, over BYPASS, leaving Exit2-IR once for Shift-IR and
        // once for Update-IR
        tap.instruction(IR_BYPASS);
        tap_walk("1100010010010110", 64'h010, walked);
        if ({walked[12:11], walked[6:5]} != 4'b0001)
            bench_error($sformatf("the instruction register captured %b through Pause-IR",
                                  {walked[12:11], walked[6:5]}));
        tap.shift(0, 0, 32, captured);
        if (captured[31:0] != 32'h15257001)
            bench_error($sformatf("the instruction loaded through Pause-IR returned %08x, expected IDCODE",
                                  captured[31:0]));

        // SAMPLE captures the pins
        tap.instruction(IR_SAMPLE);
        fork
            tap.shift(0, 0, 58, captured);
            begin
                wait (tap.capture_time > $realtime);
                #(tap.capture_time - $realtime - 0.5);
                pins = pin_values();
                #1;
                pins_after = pin_values();
            end
        join
        for (int i = 0; i < 58; i++)
            if (pins[i] == pins_after[i] && captured[i] != pins[i])
                bench_error($sformatf("SAMPLE cell %0d captured %0d, the pin is %0d", i, captured[i], pins[i]));

        // EXTEST drives the output pads from the update stage
        pattern = 0;
        pattern[39:28] = 12'h5A3;
        pattern[51:40] = 12'hC3C;
        pattern[55:52] = 4'b1010;
        pattern[56] = 1;
        pattern[57] = 0;
        tap.shift(0, pattern, 58, captured);
        extest_active = 1;
        tap.instruction(IR_EXTEST);
        #20;
        check_extest(pattern);
        pattern[39:28] = 12'h0A5;
        pattern[51:40] = 12'h3C3;
        pattern[55:52] = 4'b0101;
        pattern[56] = 0;
        pattern[57] = 1;
        tap.shift(0, pattern, 58, captured);
        #20;
        check_extest(pattern);
        if (captured[11:0] != 12'hA53 || captured[23:12] != 12'h3C5)
            bench_error($sformatf("EXTEST captured ADC pins %03x and %03x", captured[11:0], captured[23:12]));

        // in test mode the DAC pins show the scan outputs and not the update stage. rst_n clears every
        // scanned register in test mode, so the outputs are 0 whether the chains are stitched or still tied low.
        fork
            chip_reset(32 * period_ns);
            begin
                test_mode = 1;
                for (int i = 0; i < 8; i++) begin
                    @(posedge clk);
                    if (up_dac_d != 0 || dn_dac_d != 0) begin
                        bench_error($sformatf("test mode shows DAC words %03x and %03x, not the scan outputs",
                                              up_dac_d, dn_dac_d));
                        break;
                    end
                end
                test_mode = 0;
                #(period_ns);
                check_extest(pattern);
            end
        join
        tap.load_instruction(IR_BYPASS, ir);
        #(50 * period_ns);
        extest_active = 0;
        if (up_adc_clk == pattern[52] && up_dac_clk == pattern[53])
            #(20 * period_ns);
        if (up_adc_clk == pattern[52] && up_dac_clk == pattern[53] && dn_adc_clk == pattern[54])
            bench_error("the converter clocks stay on the update stage after EXTEST");
    endtask

    // one TCK cycle for each character of tms_bits, from the first; walked[i] is tdo as sampled at the start
    // of cycle i, which shows the bit shifted out in cycle i - 1
    task automatic tap_walk(input string tms_bits, input logic [63:0] tdi_bits, output logic [63:0] walked);
        walked = 0;
        for (int i = 0; i < tms_bits.len(); i++) begin
            bit value;
            tap.cycle(tms_bits[i] == "1", tdi_bits[i], value);
            walked[i] = value;
        end
    endtask

    function automatic logic [57:0] pin_values();
        return {irq, spi_miso, dn_dac_clk, dn_adc_clk, up_dac_clk, up_adc_clk, dn_dac_d, up_dac_d, spi_mosi, spi_cs_n,
                spi_sck, rst_n, dn_adc_d, up_adc_d};
    endfunction

    function automatic void check_extest(logic [63:0] pattern);
        logic [57:0] pins = pin_values();
        if (pins[57:28] != pattern[57:28])
            bench_error($sformatf("EXTEST drives %08x on the output pads, expected %08x", pins[57:28], pattern[57:28]));
    endfunction

    // first clk cycle of a chip symbol on the line of a side, at least margin cycles ahead, from the
    // symbols that its neighbour receives
    function automatic longint next_boundary(int side, longint margin);
        longint boundary = neighbour[side].last_symbol_cycle + SYMBOL * 40;
        while (boundary < cycle_count + margin)
            boundary += SYMBOL * 40;
        return boundary;
    endfunction

    task automatic wait_cycle(longint cycle);
        while (cycle_count < cycle)
            @(posedge clk);
    endtask

    function automatic string side_name(int side);
        return side ? "downhole" : "uphole";
    endfunction

    // A CTRL write takes effect a few clk cycles after the last rise of spi_sck, 3,150 ns after the
    // transfer begins. Two writes are therefore at least 340 cycles apart, which is the shortest stop.
    localparam int CTRL_WRITE_CYCLES = 330;
    localparam int STOP_TRAIN_LEN = 8;
    localparam int STOP_RETRAIN_LIMIT = 8;
    localparam int STOP_FAR_LIMIT = 4;
    localparam int STOP_LIMIT = 60;
    localparam int STOP_COUNT = 7;
    localparam int STOP_OFFSET [STOP_COUNT] = '{300, 340, 380, 420, 460, 500, 400};
    localparam int STOP_HOLD [STOP_COUNT] = '{400, 2000, 7000, 12000, 21760, 700, 15000};

    // Both sides in DATA at the start-up loading with data both ways. A side is stopped 300 to 500 cycles
    // after one of its symbols ended on the line, while the transmit pass builds the next frame, and started
    // again after the hold. Six stops of the uphole side, then one of the downhole side.
    task automatic run_ctrlstop();
        bit ok;
        longint down_before;
        longint up_before;
        arm_watchdog(longint'(40 + 8 + STOP_COUNT * (STOP_LIMIT + 12)) * SYMBOL * 40);
        make_neighbours(0.5, 0.0);
        bring_up(STOP_TRAIN_LEN, 16'h0077, 16'h0022, STOP_RETRAIN_LIMIT, "start-up", ok);
        if (!ok)
            return;
        neighbour[0].retrain_limit = STOP_FAR_LIMIT;
        neighbour[1].retrain_limit = STOP_FAR_LIMIT;
        down_before = neighbour[1].sink.delivered;
        up_before = neighbour[0].sink.delivered;
        wait_flow("before the stops", down_before, up_before, 100, 8);
        for (int stop = 0; stop < STOP_COUNT; stop++) begin
            ctrl_stop(stop, stop < STOP_COUNT - 1 ? 0 : 1, STOP_OFFSET[stop], STOP_HOLD[stop], ok);
            if (!ok)
                return;
        end
        report_links("ctrl stops");
    endtask

    task automatic ctrl_stop(int stop, int side, int offset, int hold, output bit ok);
        string what = $sformatf("stop %0d of the %s side (%0d cycles after its symbol, %0d cycles)", stop + 1,
                                side_name(side), offset, hold);
        longint boundary = next_boundary(side, CTRL_WRITE_CYCLES + 2000);
        longint effect = boundary + offset;
        int starts = neighbour[side].link_starts;
        int status;
        longint down_before;
        longint up_before;
        realtime restarted;
        ok = 0;

        // stop and start
        wait_cycle(effect - CTRL_WRITE_CYCLES);
        neighbour[side].failed_armed = 1;
        neighbour[side].failed_counting = 0;
        neighbour[side].failed_after_start = 0;
        write_register(CTRL, side ? 16'h0001 : 16'h0002);
        wait_cycle(effect + hold - CTRL_WRITE_CYCLES);
        write_register(CTRL, 16'h0003);
        restarted = $realtime;
        neighbour[side].quiet_until = neighbour[side].rx_count + 4 * SYMBOL;
        $display("%.3f us: %s: the side was stopped at cycle %0d and started at cycle %0d", $realtime / 1000.0, what,
                 effect, effect + hold);

        // retrain, entry to DATA and SYNC on both ends
        for (int i = 0; i < 2 * STOP_LIMIT; i++) begin
            read_register(STATUS, status);
            if (links_up(status) && neighbour[side].link_starts > starts) begin
                ok = 1;
                break;
            end
            wait_symbols(0.5);
        end
        if (!ok) begin
            read_register(STATUS, status);
            bench_error($sformatf("%s: links not up %0d symbols after the start (chip %s/%s, status %04x, neighbours %s/%s, %s neighbour link starts %0d)",
                                  what, STOP_LIMIT, state_name(chip_state(status, 0)), state_name(chip_state(status, 1)),
                                  status, state_name(neighbour[0].state), state_name(neighbour[1].state),
                                  side_name(side), neighbour[side].link_starts - starts));
        end else begin
            $display("%.3f us: %s: links up %.1f symbols after the start", $realtime / 1000.0, what,
                     ($realtime - restarted) / symbol_ns);
            down_before = neighbour[1].sink.delivered;
            up_before = neighbour[0].sink.delivered;
            wait_flow(what, down_before, up_before, 100, 8);
        end

        // every frame after a link start begins at bit 0 of its symbol
        if (neighbour[side].failed_after_start != 0) begin
            bench_error($sformatf("%s: %0d frames of the restarted side failed their CRC at the %s neighbour in DATA; a link start must drop the frame in progress (the first after the neighbour's last entry to DATA reads type %0d, synced %0d, seq %0d, length %0d)",
                                  what, neighbour[side].failed_after_start, side_name(side),
                                  neighbour[side].failed_kind, neighbour[side].failed_synced,
                                  neighbour[side].failed_seq, neighbour[side].failed_length));
            ok = 0;
        end
    endtask

    // Chip and neighbours at RETRAIN_LIMIT 4 from a reset on a clean line: the links come up within the
    // limit and stay up. The far end's last training symbols at the entry to DATA must not count
    // toward the limit, and the first frame after each entry must pass at both ends. Both ends at
    // TRAIN_LEN 16, first together and then with the neighbours' receivers starting 8 symbols late, so
    // that the chip's sides enter DATA first. Then the chip at 2 and neighbours that train 22 and 29
    // symbols (the chip's sides first), and the chip at 24 with neighbours at 2 that wait in READY
    // through a stop of the chip's sides (the neighbours first).
    localparam int SHORT_RETRAIN_LIMIT = 4;
    localparam int SHORT_LIMIT = 100;
    localparam int SHORT_STAY = 40;
    localparam int SHORT_LATE = 8;
    // The neighbours build each symbol 30 samples before it reaches the ADC, so far symbols placed 48
    // samples after the chip's own start 18 samples after the chip's symbols end at the neighbour. A
    // neighbour that enters DATA on the end of the chip's fourth B then sends its first frame at once, and
    // the chip's side slices it in READY about half a symbol before building its eighth B, on which it
    // enters DATA.
    localparam int SHORT_FAR_PHASE = 48;
    // A neighbour counts the chip's B only as the third of three equal verdicts, so from one start it
    // enters DATA on the fourth to sixth B by the phase of the side's training pattern, and never before
    // the fifth of the downhole side (A, B). Each side is therefore stopped through CTRL once its neighbour
    // has counted 2 of its B symbols, and started again 2 symbols later while the neighbour waits in READY.
    // The neighbour then needs 2 more and enters DATA on the side's second, third or fourth B.
    localparam int SHORT_COUNTED = 2;
    localparam int SHORT_STOPPED = 2;
    localparam int ENTRY_ANY = 0;
    localparam int ENTRY_SIDE_FIRST = 1;
    localparam int ENTRY_NEIGHBOUR_FIRST = 2;

    task automatic run_shortlimit();
        bit ok;
        arm_watchdog(longint'(4 * (SHORT_LIMIT + SHORT_STAY + 12)) * SYMBOL * 40);
        short_case("TRAIN_LEN 16 on both ends", 16, 16, 16, 0, ENTRY_ANY, ok);
        short_case("TRAIN_LEN 16, neighbours 8 symbols late", 16, 16, 16, SHORT_LATE, ENTRY_SIDE_FIRST, ok);
        short_case("chip TRAIN_LEN 2, neighbours 22 and 29", 2, 22, 29, 0, ENTRY_SIDE_FIRST, ok);
        short_case("chip TRAIN_LEN 24, neighbours 2", 24, 2, 2, 0, ENTRY_NEIGHBOUR_FIRST, ok);
    endtask

    task automatic short_case(string what, int chip_train, int uphole_train, int downhole_train, int late, int order,
                              output bit ok);
        int status;
        int value;
        int starts [2];
        realtime started;
        longint down_before;
        longint up_before;
        model_on = 0;
        make_neighbours(0.5, 0.0);
        neighbour[0].train_len = uphole_train;
        neighbour[1].train_len = downhole_train;
        neighbour[0].listen_from = late * SYMBOL;
        neighbour[1].listen_from = late * SYMBOL;
        neighbour[0].ready_waits = order == ENTRY_NEIGHBOUR_FIRST;
        neighbour[1].ready_waits = order == ENTRY_NEIGHBOUR_FIRST;
        model_on = 1;
        #(10 * period_ns);
        chip_reset(32 * period_ns);
        started = $realtime;
        if (order == ENTRY_NEIGHBOUR_FIRST) begin
            far_phase = '{SHORT_FAR_PHASE, SHORT_FAR_PHASE};
            far_phase_armed = 1;
        end
        #200;
        configure(chip_train, SHORT_RETRAIN_LIMIT, 16'h0077, 16'h0022);
        write_register(IRQ_STATUS, 16'h007F);
        if (order == ENTRY_NEIGHBOUR_FIRST) begin
            stop_in_ready($sformatf("RETRAIN_LIMIT 4, %s", what), started, ok);
            if (!ok)
                return;
        end
        wait_first_frames(SHORT_LIMIT - int'(($realtime - started) / symbol_ns), $sformatf("RETRAIN_LIMIT 4, %s", what),
                          order, ok);
        read_register(IRQ_STATUS, value);
        $display("RETRAIN_LIMIT 4, %s: %.1f symbols after rst_n, neighbour link starts %0d/%0d, IRQ_STATUS %04x",
                 what, ($realtime - started) / symbol_ns, neighbour[0].link_starts, neighbour[1].link_starts, value);
        if (!ok) begin
            bench_error($sformatf("RETRAIN_LIMIT 4, %s: no link on a clean line (IRQ_STATUS %04x); the far end's last B symbols at the entry to DATA must not count toward RETRAIN_LIMIT",
                                  what, value));
            return;
        end
        if (chip_train == 16 && late == 0)
            $display("FIGURE shortlimit_symbols %0d", int'($ceil(($realtime - started) / symbol_ns)));

        // no end leaves DATA while the links stay up
        starts[0] = neighbour[0].link_starts;
        starts[1] = neighbour[1].link_starts;
        write_register(IRQ_STATUS, 16'h007F);
        down_before = neighbour[1].sink.delivered;
        up_before = neighbour[0].sink.delivered;
        wait_symbols(SHORT_STAY);
        read_register(STATUS, status);
        read_register(IRQ_STATUS, value);
        if (!links_up(status) || value[1] || value[3] || neighbour[0].link_starts != starts[0] ||
            neighbour[1].link_starts != starts[1])
            bench_error($sformatf("RETRAIN_LIMIT 4, %s: a link left DATA on a clean line in the %0d symbols after it came up (status %04x, IRQ_STATUS %04x, neighbour link starts %0d/%0d more)",
                                  what, SHORT_STAY, status, value, neighbour[0].link_starts - starts[0],
                                  neighbour[1].link_starts - starts[1]));
        check_flow($sformatf("RETRAIN_LIMIT 4, %s", what), down_before, up_before, 1000);
        report_links($sformatf("RETRAIN_LIMIT 4, %s", what));
    endtask

    // each side stopped once its neighbour has counted SHORT_COUNTED of its B symbols, and both started
    // again SHORT_STOPPED symbols later with the far symbols placed again
    task automatic stop_in_ready(string what, realtime started, output bit ok);
        int running = 3;
        int status;
        ok = 0;
        while (running != 0 && $realtime - started < SHORT_LIMIT * symbol_ns) begin
            int stopping = 0;
            for (int side = 0; side < 2; side++)
                if (running[side] && neighbour[side].b_received >= SHORT_COUNTED)
                    stopping |= 1 << side;
            if (stopping == 0) begin
                #(100 * period_ns);
                continue;
            end
            read_register(STATUS, status);
            running &= ~stopping;
            write_register(CTRL, running);
            for (int side = 0; side < 2; side++)
                if (stopping[side]) begin
                    neighbour[side].quiet_until = neighbour[side].rx_count + 5 * SYMBOL;
                    $display("%.3f us: %s: the %0s side is stopped, its neighbour has counted %0d of its B symbols",
                             $realtime / 1000.0, what, side_name(side), neighbour[side].b_received);
                    if (chip_state(status, side) != LINK_READY) begin
                        bench_error($sformatf("%s: the %0s side was in %s, not READY, when its neighbour had counted %0d of its B symbols",
                                              what, side_name(side), state_name(chip_state(status, side)),
                                              neighbour[side].b_received));
                        return;
                    end
                end
        end
        if (running != 0) begin
            read_register(STATUS, status);
            bench_error($sformatf("%s: the neighbours did not count %0d B symbols of the chip within %0d symbols of rst_n (chip %s/%s, status %04x, neighbours %s/%s)",
                                  what, SHORT_COUNTED, SHORT_LIMIT, state_name(chip_state(status, 0)),
                                  state_name(chip_state(status, 1)), status, state_name(neighbour[0].state),
                                  state_name(neighbour[1].state)));
            return;
        end

        wait_symbols(SHORT_STOPPED);
        read_register(STATUS, status);
        if (chip_state(status, 0) != LINK_STOPPED || chip_state(status, 1) != LINK_STOPPED) begin
            bench_error($sformatf("%s: STATUS %04x with both sides stopped", what, status));
            return;
        end
        for (int side = 0; side < 2; side++)
            if (neighbour[side].state != LINK_READY || neighbour[side].b_received != SHORT_COUNTED ||
                neighbour[side].retrains != 0) begin
                bench_error($sformatf("%s: the %0s neighbour is in %s with %0d B received after %0d retrains, not in READY with %0d",
                                      what, side_name(side), state_name(neighbour[side].state),
                                      neighbour[side].b_received, neighbour[side].retrains, SHORT_COUNTED));
                return;
            end

        // the restarted sides send from a new symbol boundary
        chip_symbol_start = '{-1, -1};
        far_phase_armed = 1;
        write_register(CTRL, 16'h0003);
        for (int side = 0; side < 2; side++)
            neighbour[side].quiet_until = neighbour[side].rx_count + 5 * SYMBOL;
        $display("%.3f us: %s: both sides start again %.1f symbols after rst_n", $realtime / 1000.0, what,
                 ($realtime - started) / symbol_ns);
        ok = 1;
    endtask

    // Both links up from a reset, and the first frame that each side takes in DATA passes. From 1,000
    // cycles after the neighbour's first frame has reached the ADC, a side's counters hold only the far
    // end's B symbols taken in DATA, and their next change must be GOOD alone. A symbol's receive pass
    // ends within its period, so that read comes after the last B symbol is counted and before the
    // frame is. The neighbour's first frame after its own entry must pass as well.
    localparam int FIRST_FRAME_DELAY = 1000;

    task automatic wait_first_frames(int limit, string what, int order, output bit ok);
        int status;
        int good [2];
        int bad [2];
        int step [2] = '{0, 0};
        longint took [2];
        realtime entered [2] = '{-1.0, -1.0};
        realtime start = $realtime;
        ok = 0;
        while (!ok && $realtime - start < limit * symbol_ns) begin
            read_register(STATUS, status);
            for (int side = 0; side < 2; side++) begin
                if (entered[side] < 0 && chip_state(status, side) == LINK_DATA)
                    entered[side] = $realtime;
                if (step[side] == 0 && first_frame_cycle[side] >= 0 &&
                    cycle_count + 1500 >= first_frame_cycle[side] + FIRST_FRAME_DELAY) begin
                    wait_cycle(first_frame_cycle[side] + FIRST_FRAME_DELAY);
                    read_register(side ? DN_GOOD : UP_GOOD, good[side]);
                    read_register(side ? DN_BAD : UP_BAD, bad[side]);
                    step[side] = 1;
                    $display("%.3f us: %s: the %0s neighbour's first frame reached the ADC at cycle %0d, GOOD %0d BAD %0d",
                             $realtime / 1000.0, what, side_name(side), first_frame_cycle[side], good[side], bad[side]);
                end else if (step[side] == 1) begin
                    int good_now;
                    int bad_now;
                    read_register(side ? DN_GOOD : UP_GOOD, good_now);
                    read_register(side ? DN_BAD : UP_BAD, bad_now);
                    if (good_now != good[side] || bad_now != bad[side]) begin
                        step[side] = 2;
                        $display("%.3f us: %s: the %0s side's first frame in DATA gives GOOD %0d BAD %0d, read %0d cycles after the neighbour's first frame",
                                 $realtime / 1000.0, what, side_name(side), good_now, bad_now,
                                 cycle_count - first_frame_cycle[side]);
                        took[side] = cycle_count - first_frame_cycle[side];
                        if (good_now != good[side] + 1 || bad_now != bad[side])
                            bench_error($sformatf("%s: the first frame that the %0s side took in DATA failed its CRC (GOOD %0d to %0d, BAD %0d to %0d at cycle %0d); the descrambler history must follow the line",
                                                  what, side_name(side), good[side], good_now, bad[side], bad_now,
                                                  cycle_count));
                    end
                end
            end
            ok = links_up(status) && step[0] == 2 && step[1] == 2;
            if (!ok && step[0] != 1 && step[1] != 1)
                #(1000 * period_ns);
        end
        if (!ok) begin
            bench_error($sformatf("%s: links not up with the first frames seen after %0d symbols (chip %s/%s, status %04x, neighbours %s/%s, steps %0d/%0d)",
                                  what, limit, state_name(chip_state(status, 0)), state_name(chip_state(status, 1)),
                                  status, state_name(neighbour[0].state), state_name(neighbour[1].state), step[0],
                                  step[1]));
            return;
        end
        $display("%.3f us: %s: both links in data and synchronized", $realtime / 1000.0, what);

        // The order of the entries as the line shows it. A side that enters first takes some of the far
        // end's B symbols in DATA, and one that enters second takes the far end's first frame in READY.
        for (int side = 0; side < 2; side++) begin
            real lead = (neighbour[side].data_entry_time - entered[side]) / symbol_ns;
            $display("%s: the %0s side entered DATA %.2f symbols %0s its neighbour and took %0d B symbols in DATA; the neighbour's first frames passed %0d, failed %0d",
                     what, side_name(side), lead < 0 ? -lead : lead, lead < 0 ? "after" : "before", bad[side],
                     neighbour[side].first_frames_passed, neighbour[side].first_frames_failed);
            if (order == ENTRY_SIDE_FIRST && bad[side] == 0)
                bench_error($sformatf("%s: the %0s side took none of the far end's B symbols in DATA, so it did not enter first",
                                      what, side_name(side)));
            if (order == ENTRY_NEIGHBOUR_FIRST && took[side] < SYMBOL * 40)
                bench_error($sformatf("%s: the %0s side took the neighbour's first frame in DATA, so the neighbour did not enter first",
                                      what, side_name(side)));
            if (neighbour[side].first_frames_failed != 0)
                bench_error($sformatf("%s: the %0s neighbour failed the chip's first frame after its entry to DATA", what,
                                      side_name(side)));
        end
    endtask

    // Links in DATA with TRAIN_LEN 16 on every end and RETRAIN_LIMIT 16 on the chip. The chip restarts
    // while its neighbours stay in DATA until their own RETRAIN_LIMIT runs out: three times by rst_n, each
    // at another place in the far symbol and with other neighbour limits, then by the signal toward the
    // uphole side missing until that side leaves DATA. A restarted side sees the neighbour's frames first,
    // and each link must be back within its neighbour's RETRAIN_LIMIT + TRAIN_LEN + 15 symbols of the
    // restart. The 128-symbol TRAIN time-out cannot fall in that wait at these limits.
    localparam int REJOIN_TRAIN_LEN = 16;
    localparam int REJOIN_CHIP_LIMIT = 16;
    localparam int REJOIN_RESETS = 3;
    localparam int REJOIN_FAR_LIMIT [REJOIN_RESETS][2] = '{'{31, 23}, '{17, 28}, '{26, 20}};
    localparam int REJOIN_PHASE [REJOIN_RESETS] = '{0, 181, 362};
    localparam int REJOIN_CUT_LIMIT = 31;
    localparam int REJOIN_PATIENCE = 100;

    function automatic int rejoin_bound(int far_limit);
        return far_limit + REJOIN_TRAIN_LEN + 15;
    endfunction

    // the links of the given sides back within their bounds, or an error and up to REJOIN_PATIENCE symbols
    // more for the figure; ok tells that every link is back
    task automatic rejoin_wait(string what, realtime started, bit sides [2], output int longest, output bit ok);
        int status;
        int bound [2];
        real back [2] = '{-1.0, -1.0};
        ok = 0;
        for (int side = 0; side < 2; side++)
            bound[side] = rejoin_bound(neighbour[side].retrain_limit);
        while (!ok && $realtime - started < ((bound[0] > bound[1] ? bound[0] : bound[1]) + REJOIN_PATIENCE) * symbol_ns) begin
            read_register(STATUS, status);
            ok = 1;
            for (int side = 0; side < 2; side++) begin
                if (sides[side] && back[side] < 0 && chip_state(status, side) == LINK_DATA && status[10 + side] &&
                    neighbour[side].state == LINK_DATA && !neighbour[side].syncing)
                    back[side] = ($realtime - started) / symbol_ns;
                if (sides[side] && back[side] < 0)
                    ok = 0;
            end
            if (!ok)
                wait_symbols(0.25);
        end
        report_links(what);
        longest = 0;
        for (int side = 0; side < 2; side++) begin
            if (!sides[side])
                continue;
            $display("%s: the %0s link %0s after %.1f symbols, bound %0d (neighbour RETRAIN_LIMIT %0d, retrains %0d, TRAIN restarts %0d, READY returns on a frame %0d)",
                     what, side_name(side), back[side] < 0 ? "still down" : "back",
                     back[side] < 0 ? ($realtime - started) / symbol_ns : back[side], bound[side],
                     neighbour[side].retrain_limit, neighbour[side].retrains, neighbour[side].train_restarts,
                     neighbour[side].ready_frame_returns);
            if (back[side] >= 0 && int'($ceil(back[side])) > longest)
                longest = int'($ceil(back[side]));
            if (back[side] < 0)
                ok = 0;
            if (back[side] < 0 || back[side] > bound[side]) begin
                read_register(STATUS, status);
                bench_error($sformatf("%s: the %0s link is not back within %0d symbols, the neighbour's RETRAIN_LIMIT + TRAIN_LEN + 15; a side must restart TRAIN on every frame of a neighbour still in DATA (%0s after %.1f symbols, chip %s, neighbour %s)",
                                      what, side_name(side), bound[side], back[side] < 0 ? "still down" : "back",
                                      back[side] < 0 ? ($realtime - started) / symbol_ns : back[side],
                                      state_name(chip_state(status, side)), state_name(neighbour[side].state)));
            end
        end
    endtask

    // rst_n once the far symbols stand at the given sample at the uphole ADC
    task automatic rejoin_reset(int restart, output realtime started);
        while (int'($floor(line[0].far_time)) % SYMBOL != REJOIN_PHASE[restart])
            @(posedge up_dac_clk);
        $display("%.3f us: rst_n with both links in data, far symbols at sample %0d, neighbour limits %0d and %0d",
                 $realtime / 1000.0, REJOIN_PHASE[restart], neighbour[0].retrain_limit, neighbour[1].retrain_limit);
        chip_reset(32 * period_ns);
        started = $realtime;
        for (int side = 0; side < 2; side++)
            neighbour[side].quiet_until = neighbour[side].rx_count + 4 * SYMBOL;
        neighbour[0].sink.allow_gap();
        neighbour[1].sink.allow_gap();
        #200;
        configure(REJOIN_TRAIN_LEN, REJOIN_CHIP_LIMIT, 16'h0077, 16'h0022);
        neighbour[0].retrain_limit = REJOIN_FAR_LIMIT[restart][0];
        neighbour[1].retrain_limit = REJOIN_FAR_LIMIT[restart][1];
    endtask

    task automatic run_rejoin();
        bit ok;
        int status;
        int longest;
        int reset_longest = 0;
        realtime started;
        longint down_before;
        longint up_before;
        longint symbols = 40 + 16;
        for (int restart = 0; restart < REJOIN_RESETS; restart++)
            symbols += 2 + rejoin_bound(REJOIN_FAR_LIMIT[restart][0] > REJOIN_FAR_LIMIT[restart][1] ?
                                        REJOIN_FAR_LIMIT[restart][0] : REJOIN_FAR_LIMIT[restart][1]) + REJOIN_PATIENCE + 10;
        symbols += REJOIN_CHIP_LIMIT + 8 + rejoin_bound(REJOIN_CUT_LIMIT) + REJOIN_PATIENCE + 10;
        arm_watchdog(symbols * SYMBOL * 40);
        make_neighbours(0.5, 0.0);
        neighbour[0].train_len = REJOIN_TRAIN_LEN;
        neighbour[1].train_len = REJOIN_TRAIN_LEN;
        model_on = 1;
        #(10 * period_ns);
        chip_reset(32 * period_ns);
        #200;
        configure(REJOIN_TRAIN_LEN, REJOIN_CHIP_LIMIT, 16'h0077, 16'h0022);
        wait_links(40, "start-up", ok);
        if (!ok)
            return;
        down_before = neighbour[1].sink.delivered;
        up_before = neighbour[0].sink.delivered;
        wait_flow("before rst_n", down_before, up_before, 100, 8);

        // rst_n while both neighbours stay in DATA
        for (int restart = 0; restart < REJOIN_RESETS; restart++) begin
            string what = $sformatf("after rst_n %0d", restart + 1);
            neighbour[0].retrain_limit = REJOIN_FAR_LIMIT[restart][0];
            neighbour[1].retrain_limit = REJOIN_FAR_LIMIT[restart][1];
            rejoin_reset(restart, started);
            rejoin_wait(what, started, '{1, 1}, longest, ok);
            if (longest > reset_longest)
                reset_longest = longest;
            if (!ok)
                return;
            down_before = neighbour[1].sink.delivered;
            up_before = neighbour[0].sink.delivered;
            wait_flow(what, down_before, up_before, 100, 8);
        end
        $display("FIGURE rejoin_reset_symbols %0d", reset_longest);

        // no signal toward the uphole side until it leaves DATA, while its neighbour hears it
        neighbour[0].retrain_limit = REJOIN_CUT_LIMIT;
        $display("%.3f us: the signal toward the uphole side is cut", $realtime / 1000.0);
        line_cut[0] = 1;
        for (int i = 0; i < 4 * (REJOIN_CHIP_LIMIT + 8); i++) begin
            read_register(STATUS, status);
            if (chip_state(status, 0) != LINK_DATA)
                break;
            wait_symbols(0.25);
        end
        line_cut[0] = 0;
        started = $realtime;
        $display("%.3f us: the uphole side is in %s, the signal is restored, uphole neighbour in %s", $realtime / 1000.0,
                 state_name(chip_state(status, 0)), state_name(neighbour[0].state));
        if (chip_state(status, 0) == LINK_DATA)
            bench_error("the uphole side stays in DATA without a signal");
        if (neighbour[0].state != LINK_DATA)
            bench_error("the uphole neighbour left DATA while it heard the chip");
        rejoin_wait("after the cut signal", started, '{1, 0}, longest, ok);
        if (!ok)
            return;
        $display("FIGURE rejoin_cut_symbols %0d", longest);
        down_before = neighbour[1].sink.delivered;
        up_before = neighbour[0].sink.delivered;
        wait_flow("after the cut signal", down_before, up_before, 100, 8);
    endtask

    // Both sides are stopped through CTRL, given a training step and the plan's least TRAIN_LEN for it, and
    // started again while both neighbours, which train 2 and 3 symbols, start up afresh. Each case must have
    // both links in data and synchronized within 3 symbols for the start, 5 for acquisition (three windows
    // and two symbols more), TRAIN_LEN, 8 B symbols and 4 for the first frames each way.
    localparam int STEP_CASES = 3;
    localparam int STEP_EQ_SHIFT [STEP_CASES] = '{16'h0083, 16'h0054, 16'h0085};
    localparam int STEP_TRAIN_LEN [STEP_CASES] = '{8, 17, 33};
    localparam int STEP_FAR_TRAIN_LEN [2] = '{2, 3};

    function automatic int step_bound(int train_len);
        return 3 + 5 + train_len + 8 + 4;
    endfunction

    task automatic run_trainstep();
        int taken;
        int longest = 0;
        longint symbols = 4;
        for (int i = 0; i < STEP_CASES; i++)
            symbols += step_bound(STEP_TRAIN_LEN[i]) + 2;
        arm_watchdog(symbols * SYMBOL * 40);
        make_neighbours(1.0, 0.0);
        for (int side = 0; side < 2; side++) begin
            line[side].noise_rms = 0.3;
            line[side].line_taps = '{1.0};
            line[side].echo_taps = '{0.0};
            neighbour[side].train_len = STEP_FAR_TRAIN_LEN[side];
        end
        model_on = 1;
        #(10 * period_ns);
        chip_reset(32 * period_ns);
        #200;
        configure(16, 8, 16'h0077, 16'h0022);
        for (int i = 0; i < STEP_CASES; i++) begin
            step_case(STEP_EQ_SHIFT[i], STEP_TRAIN_LEN[i], taken);
            if (taken > longest)
                longest = taken;
        end
        $display("FIGURE trainstep_symbols %0d", longest);
        report_links("trainstep");
    endtask

    task automatic step_case(int eq_shift, int train_len, output int taken);
        string what = $sformatf("training step %0d, TRAIN_LEN %0d", eq_shift & 15, train_len);
        int bound = step_bound(train_len);
        int status;
        int good_before [2];
        int good_after [2];
        longint far_good [2];
        realtime started;
        bit ok = 0;
        taken = bound + 1;

        // Both sides stopped, set and started together with the neighbours. A stop cuts the chip's symbol on
        // the line, which the neighbours must not judge.
        for (int side = 0; side < 2; side++)
            neighbour[side].quiet_until = neighbour[side].rx_count + 2 * SYMBOL;
        write_register(CTRL, 0);
        write_register(EQ_SHIFT, eq_shift);
        write_register(TRAIN_LEN, train_len);
        expect_register(EQ_SHIFT, 16'h00FF, eq_shift, what);
        read_register(UP_GOOD, good_before[0]);
        read_register(DN_GOOD, good_before[1]);
        write_register(CTRL, 16'h0003);
        started = $realtime;
        for (int side = 0; side < 2; side++) begin
            far_good[side] = neighbour[side].rx_good;
            neighbour[side].retrain("starts with the chip");
            neighbour[side].reacquire();
            neighbour[side].quiet_until = neighbour[side].rx_count + 4 * SYMBOL;
        end

        // both links in data and synchronized, polled every quarter symbol
        while (!ok && $realtime - started < bound * symbol_ns) begin
            read_register(STATUS, status);
            ok = links_up(status);
            if (!ok)
                wait_symbols(0.25);
        end
        if (!ok) begin
            bench_error($sformatf("%s: links not up %0d symbols after the start (chip %s/%s, status %04x, neighbours %s/%s); the first symbol of a run of TRAIN must train at step 1",
                                  what, bound, state_name(chip_state(status, 0)), state_name(chip_state(status, 1)),
                                  status, state_name(neighbour[0].state), state_name(neighbour[1].state)));
            return;
        end
        taken = int'($ceil(($realtime - started) / symbol_ns));
        read_register(UP_GOOD, good_after[0]);
        read_register(DN_GOOD, good_after[1]);
        $display("%.3f us: %s: both links in data and synchronized %.2f symbols after the start (bound %0d), GOOD +%0d/+%0d, neighbours' good frames +%0d/+%0d",
                 $realtime / 1000.0, what, ($realtime - started) / symbol_ns, bound,
                 (good_after[0] - good_before[0]) & 16'hFFFF, (good_after[1] - good_before[1]) & 16'hFFFF,
                 neighbour[0].rx_good - far_good[0], neighbour[1].rx_good - far_good[1]);
        for (int side = 0; side < 2; side++)
            if (((good_after[side] - good_before[side]) & 16'hFFFF) == 0 || neighbour[side].rx_good == far_good[side])
                bench_error($sformatf("%s: no good frame each way on the %0s link", what, side_name(side)));
    endtask

    // The uphole neighbour falls silent while both links are in data on a clean line, and starts up again with
    // training A 16 symbols after the uphole side has left DATA, its symbols moved by 181 samples (or by
    // +silence_shift) while the line is silent. The side must stay in ACQUIRE through the silence, since a
    // window without signal gives no boundary. Its first entry to DATA after the return must hold for HOLD
    // symbols, which is RETRAIN_LIMIT and the 8 symbols in which a B verdict is not counted, with 8 to spare,
    // and its BAD counter may rise only by the neighbour's B symbols that reach the ADC less than a symbol
    // before the entry or later, because a symbol's receive pass ends within a period of its last sample.
    localparam int SILENCE_TRAIN_LEN = 4;
    localparam int SILENCE_FAR_TRAIN_LEN = 3;
    localparam int SILENCE_RETRAIN_LIMIT = 8;
    localparam int SILENCE_SYMBOLS = 16;
    localparam int SILENCE_HOLD = SILENCE_RETRAIN_LIMIT + 8 + 8;
    localparam int SILENCE_UP_LIMIT = 3 + 5 + SILENCE_TRAIN_LEN + 8 + 4;
    localparam int SILENCE_SHIFT = 181;

    // the first rise of irq after it is armed, as the far time at the uphole ADC
    bit entry_armed = 0;
    real entry_far_time = -1.0;

    always @(posedge irq)
        if (entry_armed) begin
            entry_armed = 0;
            entry_far_time = line[0].far_time;
        end

    task automatic run_silence();
        bit ok;
        int shift = SILENCE_SHIFT;
        if ($value$plusargs("silence_shift=%d", shift))
            ;
        arm_watchdog(longint'(40 + SILENCE_RETRAIN_LIMIT + 4 + SILENCE_SYMBOLS + SILENCE_UP_LIMIT + SILENCE_HOLD + 2) *
                     SYMBOL * 40);
        make_neighbours(1.0, 0.0);
        for (int side = 0; side < 2; side++) begin
            line[side].noise_rms = 0.3;
            line[side].line_taps = '{1.0};
            line[side].echo_taps = '{0.0};
            neighbour[side].train_len = SILENCE_FAR_TRAIN_LEN;
        end
        bring_up(SILENCE_TRAIN_LEN, 16'h0077, 16'h0022, SILENCE_RETRAIN_LIMIT, "start-up", ok);
        if (!ok)
            return;
        silence_case(shift);
        if (neighbour[1].link_starts != 1)
            bench_error("the downhole link retrained while the uphole neighbour was silent");
        report_links("silence");
    endtask

    task automatic silence_case(int shift);
        string what = $sformatf("silence, far symbols moved by %0d samples", shift);
        int status;
        int value;
        int bad_before;
        int good_before;
        int bad_after;
        int good_after;
        int b_late = 0;
        int starts = neighbour[0].link_starts;
        bit left_acquire = 0;
        realtime started;
        realtime left;
        realtime woke;
        bit ok = 0;

        // the neighbour falls silent, and the side leaves DATA after RETRAIN_LIMIT symbols
        write_register(IRQ_STATUS, 16'h007F);
        neighbour[0].fall_silent();
        started = $realtime;
        read_register(STATUS, status);
        while (chip_state(status, 0) == LINK_DATA && $realtime - started < (SILENCE_RETRAIN_LIMIT + 4) * symbol_ns) begin
            wait_symbols(0.25);
            read_register(STATUS, status);
        end
        if (chip_state(status, 0) == LINK_DATA) begin
            bench_error($sformatf("%s: the uphole side stays in DATA %0d symbols into the silence", what,
                                  SILENCE_RETRAIN_LIMIT + 4));
            return;
        end
        left = $realtime;
        $display("%.3f us: %s: the uphole side is in %s %.2f symbols after the neighbour fell silent", left / 1000.0,
                 what, state_name(chip_state(status, 0)), (left - started) / symbol_ns);
        line[0].far_time += shift;

        // ACQUIRE throughout the silence, polled every quarter symbol
        while ($realtime - left < SILENCE_SYMBOLS * symbol_ns) begin
            read_register(STATUS, status);
            if (chip_state(status, 0) != LINK_ACQUIRE && !left_acquire) begin
                left_acquire = 1;
                bench_error($sformatf("%s: the uphole side is in %s %.2f symbols after it left DATA, with its neighbour silent; a window without signal must give no boundary",
                                      what, state_name(chip_state(status, 0)), ($realtime - left) / symbol_ns));
            end
            wait_symbols(0.25);
        end

        // the neighbour starts up again, and irq times the side's entry to DATA
        read_register(UP_BAD, bad_before);
        read_register(UP_GOOD, good_before);
        write_register(IRQ_STATUS, 16'h007F);
        write_register(IRQ_MASK, 16'h0001);
        entry_far_time = -1.0;
        entry_armed = 1;
        neighbour[0].wake();
        woke = $realtime;
        while (!ok && $realtime - woke < SILENCE_UP_LIMIT * symbol_ns) begin
            read_register(STATUS, status);
            ok = chip_state(status, 0) == LINK_DATA && status[10] && neighbour[0].state == LINK_DATA &&
                 !neighbour[0].syncing;
            if (!ok)
                wait_symbols(0.25);
        end
        if (!ok) begin
            bench_error($sformatf("%s: the uphole link is not up %0d symbols after the neighbour's return (chip %s, neighbour %s)",
                                  what, SILENCE_UP_LIMIT, state_name(chip_state(status, 0)),
                                  state_name(neighbour[0].state)));
            entry_armed = 0;
            write_register(IRQ_MASK, 0);
            return;
        end
        $display("%.3f us: %s: the uphole link is up %.2f symbols after the neighbour's return", $realtime / 1000.0,
                 what, ($realtime - woke) / symbol_ns);
        if (entry_far_time < 0.0) begin
            bench_error($sformatf("%s: irq did not rise at the uphole side's entry to DATA", what));
            entry_armed = 0;
            write_register(IRQ_MASK, 0);
            return;
        end

        // the first entry holds, polled every half symbol
        while (line[0].far_time < entry_far_time + SILENCE_HOLD * SYMBOL) begin
            read_register(STATUS, status);
            if (chip_state(status, 0) != LINK_DATA) begin
                ok = 0;
                break;
            end
            wait_symbols(0.5);
        end
        read_register(IRQ_STATUS, value);
        read_register(UP_BAD, bad_after);
        read_register(UP_GOOD, good_after);
        write_register(IRQ_MASK, 0);
        for (int i = 0; i < neighbour[0].b_sent; i++)
            if (real'(neighbour[0].b_first_sample + (i + 1) * SYMBOL - 1) > entry_far_time - SYMBOL)
                b_late++;
        bad_after = (bad_after - bad_before) & 16'hFFFF;
        good_after = (good_after - good_before) & 16'hFFFF;
        $display("%s: the side entered DATA %.2f symbols after the last of the neighbour's %0d B symbols reached the ADC; in the %0d symbols from the entry BAD +%0d against %0d B symbols near or after the entry, GOOD +%0d, IRQ_STATUS %04x, neighbour link starts +%0d",
                 what, (entry_far_time - real'(neighbour[0].b_first_sample + neighbour[0].b_sent * SYMBOL - 1)) / SYMBOL,
                 neighbour[0].b_sent, SILENCE_HOLD, bad_after, b_late, good_after, value, neighbour[0].link_starts - starts);
        if (!ok || value[1])
            bench_error($sformatf("%s: the uphole side left DATA within %0d symbols of its first entry after the neighbour's return (chip %s, IRQ_STATUS %04x)",
                                  what, SILENCE_HOLD, state_name(chip_state(status, 0)), value));
        if (bad_after > b_late)
            bench_error($sformatf("%s: UP_BAD rose by %0d in the %0d symbols from the entry, more than the %0d B symbols of the neighbour that reach it there",
                                  what, bad_after, SILENCE_HOLD, b_late));
        if (good_after < SILENCE_HOLD - 8)
            bench_error($sformatf("%s: only %0d good frames in the %0d symbols from the entry", what, good_after,
                                  SILENCE_HOLD));
        if (neighbour[0].link_starts != starts + 1)
            bench_error($sformatf("%s: the uphole neighbour started its link %0d times after its return", what,
                                  neighbour[0].link_starts - starts));
    endtask

    // Both neighbours are silent from power-up, so each side hears only its own DAC words through an echo of
    // about 376 LSB rms. Until the canceller has learned that echo a side acquires its own boundary, and the
    // own-signal check must keep it in ACQUIRE. At ECHO_SHIFT 2 the neighbours then start up and both links
    // must come up and hold. At the reset value 7 the canceller takes thousands of symbols, so only the
    // silence is judged there. The channel's first echo tap carries DAC word n-1 to ADC sample n, so it is
    // left at 0 and the path starts at word n-2.
    localparam real OWN_ECHO_TAPS [5] = '{0.9, -0.45, 0.25, -0.1, 0.05};
    localparam real OWN_ECHO_RMS = 376.0;
    localparam int OWN_ECHO_START = 32;
    localparam int OWN_ECHO_SLOW_SILENCE = 40;
    // After the neighbours' start a start-up at TRAIN_LEN 16 takes 3 + 5 + 16 + 8 + 4 symbols, and the canceller
    // has 44 more to bring the echo that it has not learned under about a quarter of the far end's rms beside
    // the far end's training.
    localparam int OWN_ECHO_STARTUP = 3 + 5 + 16 + 8 + 4;
    localparam int OWN_ECHO_LEARNING = 44;
    localparam int OWN_ECHO_LIMIT = OWN_ECHO_STARTUP + OWN_ECHO_LEARNING;
    localparam int OWN_ECHO_HOLD = 32 + 8 + 8;
    localparam int OWN_ECHO_BYTES = 1000;
    localparam int OWN_ECHO_PATIENCE = 100;

    realtime powered_up;

    task automatic run_ownecho();
        int start = OWN_ECHO_START;
        real echo_scale = 1.0;
        int limit;
        if ($value$plusargs("ownecho_start=%d", start))
            ;
        if ($value$plusargs("ownecho_echo=%f", echo_scale))
            ;
        if (start < 16 || start > 40) begin
            bench_error($sformatf("ownecho: the neighbours' start at %0d symbols lies outside 16 to 40", start));
            return;
        end
        limit = OWN_ECHO_LIMIT;
        arm_watchdog(longint'(OWN_ECHO_SLOW_SILENCE + start + limit + OWN_ECHO_PATIENCE + OWN_ECHO_HOLD + 12) * SYMBOL * 40);

        own_echo_power_up(16'h0077, echo_scale);
        own_echo_silence($sformatf("ownecho at %0d taps, ECHO_SHIFT 0x77", ECHO_TAPS),
                         powered_up + OWN_ECHO_SLOW_SILENCE * symbol_ns);

        own_echo_power_up(16'h0022, echo_scale);
        own_echo_silence($sformatf("ownecho at %0d taps, ECHO_SHIFT 0x22", ECHO_TAPS), powered_up + start * symbol_ns);
        own_echo_link($sformatf("ownecho at %0d taps, ECHO_SHIFT 0x22", ECHO_TAPS), limit);
        report_links("ownecho");
    endtask

    // silent neighbours, the echo on both lines, rst_n, then IRQ_MASK and ECHO_SHIFT in the first symbol.
    // With phase set the neighbours send from power-up instead, their symbols placed phase samples after the chip's.
    task automatic own_echo_power_up(int echo_shift, real echo_scale, string what = "ownecho", int phase = -1);
        make_neighbours(1.0, 0.0);
        for (int side = 0; side < 2; side++) begin
            line[side].noise_rms = 0.3;
            line[side].line_taps = '{1.0};
            line[side].echo_taps = '{0.0};
            foreach (OWN_ECHO_TAPS[k])
                line[side].echo_taps.push_back(echo_scale * OWN_ECHO_TAPS[k]);
            neighbour[side].train_len = 16;
            neighbour[side].retrain_limit = 32;
            if (phase < 0)
                neighbour[side].fall_silent();
        end
        far_phase = '{phase, phase};
        model_on = 1;
        #(10 * period_ns);
        chip_reset(32 * period_ns);
        far_phase_armed = phase >= 0;
        powered_up = $realtime;
        for (int side = 0; side < 2; side++) begin
            line[side].echo_power = 0.0;
            line[side].echo_samples = 0;
        end
        #200;
        write_register(IRQ_MASK, 16'h007F);
        if (echo_shift != 16'h0077)
            write_register(ECHO_SHIFT, echo_shift);
        expect_register(ECHO_SHIFT, 16'h00FF, echo_shift, what);
    endtask

    // both sides in ACQUIRE with no event and irq low, polled every quarter symbol
    task automatic own_echo_silence(string what, realtime silence_end);
        int status;
        int events;
        bit state_reported [2] = '{0, 0};
        bit event_reported = 0;
        while ($realtime < silence_end) begin
            read_register(STATUS, status);
            read_register(IRQ_STATUS, events);
            for (int side = 0; side < 2; side++)
                if (chip_state(status, side) != LINK_ACQUIRE && !state_reported[side]) begin
                    state_reported[side] = 1;
                    bench_error($sformatf("%s: the %0s side is in %s %.2f symbols after power-up, with only its own echo on the line",
                                          what, side_name(side), state_name(chip_state(status, side)),
                                          ($realtime - powered_up) / symbol_ns));
                end
            if ((events != 0 || irq) && !event_reported) begin
                event_reported = 1;
                read_register(IRQ_STATUS, events);
                bench_error($sformatf("%s: IRQ_STATUS %04x and irq %0d %.2f symbols after power-up, with only the own echo on the line",
                                      what, events, irq, ($realtime - powered_up) / symbol_ns));
            end
            wait_symbols(0.25);
        end
        for (int side = 0; side < 2; side++) begin
            real rms = $sqrt(line[side].echo_power / real'(line[side].echo_samples));
            $display("%.3f us: %s: %0s echo %.1f LSB rms at the ADC over %.2f silent symbols, state %s", $realtime / 1000.0,
                     what, side_name(side), rms, ($realtime - powered_up) / symbol_ns,
                     state_name(chip_state(status, side)));
            if (rms < 0.9 * OWN_ECHO_RMS || rms > 1.1 * OWN_ECHO_RMS)
                bench_error($sformatf("%s: the %0s echo is %.1f LSB rms, not within 10%% of %.0f", what, side_name(side),
                                      rms, OWN_ECHO_RMS));
        end
    endtask

    // state changes of the chip's sides, against the neighbours' start
    function automatic void note_states(string what, int status, realtime started, inout int states [2]);
        for (int side = 0; side < 2; side++)
            if (chip_state(status, side) != states[side]) begin
                states[side] = chip_state(status, side);
                $display("%.3f us: %s: the %0s side is in %s in cycle %0d, %.2f symbols after the neighbours' start",
                         $realtime / 1000.0, what, side_name(side), state_name(states[side]), cycle_count,
                         ($realtime - started) / symbol_ns);
            end
    endfunction

    // the neighbours start up, both links come up within limit symbols, and the first entry holds
    task automatic own_echo_link(string what, int limit);
        int status;
        int events;
        int states [2] = '{-1, -1};
        int good_before [2];
        int good_after [2];
        longint down_before;
        longint up_before;
        realtime woke;
        realtime up;
        bit ok = 0;

        read_register(UP_GOOD, good_before[0]);
        read_register(DN_GOOD, good_before[1]);
        neighbour[0].wake();
        neighbour[1].wake();
        woke = $realtime;
        while (!ok && $realtime - woke < limit * symbol_ns) begin
            read_register(STATUS, status);
            note_states(what, status, woke, states);
            ok = links_up(status);
            if (!ok)
                wait_symbols(0.25);
        end
        if (!ok) begin
            read_register(IRQ_STATUS, events);
            bench_error($sformatf("%s: links not up %0d symbols after the neighbours' start (chip %s/%s, status %04x, IRQ_STATUS %04x, neighbours %s/%s)",
                                  what, limit, state_name(chip_state(status, 0)), state_name(chip_state(status, 1)),
                                  status, events, state_name(neighbour[0].state), state_name(neighbour[1].state)));
            // followed for the figure alone
            while (!links_up(status) && $realtime - woke < (limit + OWN_ECHO_PATIENCE) * symbol_ns) begin
                wait_symbols(0.25);
                read_register(STATUS, status);
                note_states(what, status, woke, states);
            end
            if (links_up(status))
                $display("%.3f us: %s: both links in data and synchronized %.2f symbols after the neighbours' start, past the bound",
                         $realtime / 1000.0, what, ($realtime - woke) / symbol_ns);
            return;
        end
        up = $realtime;
        $display("%.3f us: %s: both links in data and synchronized %.2f symbols after the neighbours' start (bound %0d), %.2f after power-up",
                 up / 1000.0, what, (up - woke) / symbol_ns, limit, (up - powered_up) / symbol_ns);
        $display("FIGURE ownecho_symbols %0d", int'($ceil((up - woke) / symbol_ns)));

        // the first entry holds, polled every half symbol
        down_before = neighbour[1].sink.delivered;
        up_before = neighbour[0].sink.delivered;
        while (ok && $realtime - up < OWN_ECHO_HOLD * symbol_ns) begin
            wait_symbols(0.5);
            read_register(STATUS, status);
            ok = chip_state(status, 0) == LINK_DATA && chip_state(status, 1) == LINK_DATA;
        end
        read_register(IRQ_STATUS, events);
        read_register(UP_GOOD, good_after[0]);
        read_register(DN_GOOD, good_after[1]);
        if (!ok)
            bench_error($sformatf("%s: the sides are in %s/%s %.2f symbols after the links came up", what,
                                  state_name(chip_state(status, 0)), state_name(chip_state(status, 1)),
                                  ($realtime - up) / symbol_ns));
        if (events[1] || events[3] || !events[0] || !events[2])
            bench_error($sformatf("%s: IRQ_STATUS %04x after %0d symbols in data; each side must enter data once and never leave",
                                  what, events, OWN_ECHO_HOLD));
        expect_no_retrain(what);
        for (int side = 0; side < 2; side++) begin
            int good = (good_after[side] - good_before[side]) & 16'hFFFF;
            $display("%s: %0s GOOD +%0d since the neighbours' start", what, side_name(side), good);
            if (good < OWN_ECHO_HOLD / 2)
                bench_error($sformatf("%s: only %0d good frames on the %0s side, fewer than %0d", what, good,
                                      side_name(side), OWN_ECHO_HOLD / 2));
        end
        check_flow(what, down_before, up_before, OWN_ECHO_BYTES);
    endtask

    // Each side starts up beside an echo of its own training that the canceller has not learned, at ECHO_SHIFT
    // 0x22 and every other register at reset, with the lines of test=ownecho. First the neighbours send from
    // power-up, their symbols placed each of ECHO_START_PHASES samples after the chip's (+echostart_phase=N,M
    // takes those phases); then they are silent for ECHO_START_LATE symbols and start up. A side must not train
    // on the far end's training and that echo together, so its first entry to DATA holds.
    localparam int ECHO_START_PHASE_COUNT = 9;
    localparam int ECHO_START_PHASES [ECHO_START_PHASE_COUNT] = '{0, 12, 25, 50, 100, 150, 200, 272, 400};
    localparam int ECHO_START_LATE = 38;
    // From power-up a start-up at TRAIN_LEN 16 takes 36 of the 194 symbols, and the rest is left to the
    // canceller, which learns the echo from 0 beside the far end's training. After the silent symbols the
    // bound is that of test=ownecho.
    localparam int ECHO_START_BOUND = 194;
    localparam int ECHO_START_LATE_BOUND = OWN_ECHO_LIMIT;
    // RETRAIN_LIMIT and the 8 symbols of DATA in which a B verdict is not counted
    localparam int ECHO_START_HOLD = 32 + 8;
    localparam int ECHO_START_PATIENCE = 100;

    task automatic run_echostart();
        int phases [$];
        string listed;
        int taken [2];
        int slowest [2] = '{0, 0};
        bit all_up = 1;
        string what;
        if ($value$plusargs("echostart_phase=%s", listed)) begin
            int start = 0;
            for (int i = 0; i <= listed.len(); i++)
                if (i == listed.len() || listed[i] == ",") begin
                    string number = listed.substr(start, i - 1);
                    int phase = number.atoi();
                    if (number.len() == 0 || phase < 0 || phase >= SYMBOL || number != $sformatf("%0d", phase)) begin
                        bench_error($sformatf("echostart: a far phase of %0s samples lies outside 0 to %0d", number,
                                              SYMBOL - 1));
                        return;
                    end
                    phases.push_back(phase);
                    start = i + 1;
                end
        end else begin
            foreach (ECHO_START_PHASES[i])
                phases.push_back(ECHO_START_PHASES[i]);
        end

        // Each power-up starts a quarter cycle after a rise of the converter clocks, so that no line sample falls
        // before rst_n and the outcome does not depend on the parts of the run before this one.
        foreach (phases[i]) begin
            what = $sformatf("echostart at %0d taps, neighbours from power-up %0d samples after the chip", ECHO_TAPS,
                             phases[i]);
            arm_watchdog(longint'(ECHO_START_BOUND + ECHO_START_PATIENCE + OWN_ECHO_HOLD + 4) * SYMBOL * 40);
            @(posedge up_dac_clk);
            #(period_ns / 4.0);
            own_echo_power_up(16'h0022, 1.0, "echostart", phases[i]);
            echo_start_link(what, powered_up, "power-up", ECHO_START_BOUND, taken);
            for (int side = 0; side < 2; side++) begin
                if (chip_symbol_start[side] < 0)
                    bench_error($sformatf("%s: the %0s far symbols were not placed", what, side_name(side)));
                if (taken[side] < 0)
                    all_up = 0;
                else if (taken[side] > slowest[side])
                    slowest[side] = taken[side];
            end
            report_links(what);
        end
        if (all_up)
            for (int side = 0; side < 2; side++)
                $display("FIGURE echostart_together_%0s_symbols %0d", side_name(side), slowest[side]);

        what = $sformatf("echostart at %0d taps, neighbours from symbol %0d", ECHO_TAPS, ECHO_START_LATE);
        arm_watchdog(longint'(ECHO_START_LATE + ECHO_START_LATE_BOUND + ECHO_START_PATIENCE + OWN_ECHO_HOLD + 4) *
                     SYMBOL * 40);
        @(posedge up_dac_clk);
        #(period_ns / 4.0);
        own_echo_power_up(16'h0022, 1.0, "echostart");
        own_echo_silence($sformatf("echostart at %0d taps, neighbours silent", ECHO_TAPS),
                         powered_up + ECHO_START_LATE * symbol_ns);
        neighbour[0].wake();
        neighbour[1].wake();
        echo_start_link(what, $realtime, "the neighbours' start", ECHO_START_LATE_BOUND, taken);
        if (taken[0] >= 0 && taken[1] >= 0)
            for (int side = 0; side < 2; side++)
                $display("FIGURE echostart_late_%0s_symbols %0d", side_name(side), taken[side]);
        report_links(what);
    endtask

    // Both links up within bound symbols of started, each side's first entry to DATA holds, and data passes as
    // in test=ownecho. IRQ_STATUS is read ahead of STATUS, so an entry that it shows is already in STATUS.
    // After a missed bound the links are followed for up to ECHO_START_PATIENCE symbols more for the figures,
    // and symbols gives each link-up in whole symbols after the neighbours' start, or -1.
    task automatic echo_start_link(string what, realtime started, string origin, int bound, output int symbols [2]);
        int status;
        int events;
        int good [2];
        int bad [2];
        int seen_good [2];
        int seen_bad [2];
        int failed_run [2] = '{0, 0};
        int longest_run [2] = '{0, 0};
        int last_state [2] = '{-1, -1};
        realtime entered [2] = '{-1.0, -1.0};
        realtime linked [2] = '{-1.0, -1.0};
        longint taken [2];
        bit held [2] = '{0, 0};
        bit left [2] = '{0, 0};
        bit late_reported = 0;
        bit finished = 0;
        realtime deadline = started + bound * symbol_ns;
        realtime patience = deadline + ECHO_START_PATIENCE * symbol_ns;
        realtime flowing = -1.0;
        longint down_before;
        longint up_before;

        while (!finished) begin
            read_register(IRQ_STATUS, events);
            read_register(STATUS, status);
            for (int side = 0; side < 2; side++) begin
                bit data = chip_state(status, side) == LINK_DATA;

                // states on the way
                if (chip_state(status, side) != last_state[side]) begin
                    last_state[side] = chip_state(status, side);
                    $display("%.3f us: %s: the %0s side is in %s in cycle %0d, %.2f symbols after the neighbours' start (IRQ_STATUS %04x)",
                             $realtime / 1000.0, what, side_name(side), state_name(last_state[side]), cycle_count,
                             ($realtime - started) / symbol_ns, events);
                end

                // entry and link-up
                if (entered[side] < 0 && (data || events[2 * side])) begin
                    entered[side] = $realtime;
                    taken[side] = neighbour[side].rx_good;
                    seen_good[side] = 0;
                    seen_bad[side] = 0;
                    $display("%.3f us: %s: the %0s side enters DATA in cycle %0d, %.2f symbols after the neighbours' start (IRQ_STATUS %04x)",
                             $realtime / 1000.0, what, side_name(side), cycle_count, ($realtime - started) / symbol_ns,
                             events);
                end
                if (linked[side] < 0 && data && status[10 + side] && neighbour[side].state == LINK_DATA &&
                    !neighbour[side].syncing) begin
                    linked[side] = $realtime;
                    $display("%.3f us: %s: the %0s link is up %.2f symbols after the neighbours' start, %.2f after power-up (bound %0d after %0s)",
                             $realtime / 1000.0, what, side_name(side), ($realtime - started) / symbol_ns,
                             ($realtime - powered_up) / symbol_ns, bound, origin);
                end
                if (entered[side] < 0 || left[side])
                    continue;

                // failed frames in a row, and no exit from DATA
                read_register(side ? DN_GOOD : UP_GOOD, good[side]);
                read_register(side ? DN_BAD : UP_BAD, bad[side]);
                if (good[side] != seen_good[side])
                    failed_run[side] = 0;
                failed_run[side] += (bad[side] - seen_bad[side]) & 16'hFFFF;
                if (failed_run[side] > longest_run[side])
                    longest_run[side] = failed_run[side];
                seen_good[side] = good[side];
                seen_bad[side] = bad[side];
                if (!data || events[2 * side + 1]) begin
                    left[side] = 1;
                    bench_error($sformatf("%s: the %0s side is in %s with IRQ_STATUS %04x in cycle %0d, %.2f symbols after its first entry to DATA (GOOD %0d, BAD %0d, neighbour %s)",
                                          what, side_name(side), state_name(chip_state(status, side)), events,
                                          cycle_count, ($realtime - entered[side]) / symbol_ns, good[side], bad[side],
                                          state_name(neighbour[side].state)));
                end

                // good frames both ways over the hold
                if (!held[side] && $realtime - entered[side] >= ECHO_START_HOLD * symbol_ns) begin
                    held[side] = 1;
                    $display("%s: %0s side %0d symbols after its entry to DATA: GOOD %0d, BAD %0d, at most %0d failed in a row, the neighbour took %0d good frames",
                             what, side_name(side), ECHO_START_HOLD, good[side], bad[side], longest_run[side],
                             neighbour[side].rx_good - taken[side]);
                    if (good[side] < ECHO_START_HOLD / 2)
                        bench_error($sformatf("%s: only %0d good frames on the %0s side in the %0d symbols after its entry to DATA",
                                              what, good[side], side_name(side), ECHO_START_HOLD));
                    if (neighbour[side].rx_good - taken[side] < ECHO_START_HOLD / 2)
                        bench_error($sformatf("%s: the %0s neighbour took only %0d good frames in the %0d symbols after the side's entry to DATA",
                                              what, side_name(side), neighbour[side].rx_good - taken[side],
                                              ECHO_START_HOLD));
                end
            end

            // link-up bound, and the start of the data window
            if (!late_reported && $realtime >= deadline && (linked[0] < 0 || linked[1] < 0)) begin
                late_reported = 1;
                bench_error($sformatf("%s: links not up %0d symbols after %0s (chip %s/%s, status %04x, IRQ_STATUS %04x, neighbours %s/%s)",
                                      what, bound, origin, state_name(chip_state(status, 0)),
                                      state_name(chip_state(status, 1)), status, events,
                                      state_name(neighbour[0].state), state_name(neighbour[1].state)));
            end
            if (flowing < 0 && linked[0] >= 0 && linked[1] >= 0) begin
                flowing = $realtime;
                down_before = neighbour[1].sink.delivered;
                up_before = neighbour[0].sink.delivered;
            end

            finished = $realtime >= patience ||
                       ((left[0] || held[0]) && (left[1] || held[1]) &&
                        (left[0] || left[1] || (flowing >= 0 && $realtime - flowing >= OWN_ECHO_HOLD * symbol_ns)));
            if (!finished)
                wait_symbols(0.25);
        end

        for (int side = 0; side < 2; side++) begin
            symbols[side] = linked[side] < 0 ? -1 : int'($ceil((linked[side] - started) / symbol_ns));
            if (entered[side] >= 0 && !held[side] && !left[side])
                $display("%s: %0s side at the end: GOOD %0d, BAD %0d, at most %0d failed in a row", what, side_name(side),
                         good[side], bad[side], longest_run[side]);
            if (linked[side] < 0)
                $display("%s: the %0s link is still down %.2f symbols after power-up, in %s", what, side_name(side),
                         ($realtime - powered_up) / symbol_ns, state_name(chip_state(status, side)));
        end
        read_register(IRQ_STATUS, events);
        if (events[1] || events[3] || !events[0] || !events[2])
            bench_error($sformatf("%s: IRQ_STATUS %04x at the end; each side must enter DATA once and never leave", what,
                                  events));
        expect_no_retrain(what);
        if (flowing >= 0 && !left[0] && !left[1] && $realtime - flowing >= OWN_ECHO_HOLD * symbol_ns)
            check_flow(what, down_before, up_before, OWN_ECHO_BYTES);
        else if (flowing >= 0 && !left[0] && !left[1])
            bench_error($sformatf("%s: the links came up %.2f symbols after power-up, too late for %0d symbols of data",
                                  what, (flowing - powered_up) / symbol_ns, OWN_ECHO_HOLD));
    endtask

    // watchdog and verdict
    initial begin
        #1;
        wait (watchdog_cycles != 0);
        wait (cycle_count >= watchdog_cycles);
        bench_error($sformatf("watchdog: %s still running after %0d cycles", test, watchdog_cycles));
        finish_run();
    end

    function automatic void finish_run();
        if (error_count == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL (%0d errors)", error_count);
        $finish;
    endfunction

    // a first reset from 1 ns, so that every asynchronous reset sees an edge before a run resets the chip
    initial begin
        string parts [$];
        string part = "";
        #1;
        rst_n = 0;
        fork
            #(32 * period_ns);
            tap.reset_by_trst(100.0);
        join
        rst_n = 1;
        timing_checks = 1;
        #(8 * period_ns);
        // a run may name several parts joined by '+', which follow one another from their own resets
        foreach (test[i]) begin
            if (test[i] == "+") begin
                parts.push_back(part);
                part = "";
            end else begin
                part = {part, string'(test[i])};
            end
        end
        parts.push_back(part);
        foreach (parts[i]) begin
            case (parts[i])
                "workload":  run_workload();
                "resets":    run_resets();
                "drift":     run_drift();
                "registers": run_registers();
                "tap":       run_tap();
                "mbist":     run_mbist();
                "latestart": run_latestart();
                "strongtone": run_strongtone();
                "ctrlstop":  run_ctrlstop();
                "shortlimit": run_shortlimit();
                "rejoin":    run_rejoin();
                "maplost":   run_maplost();
                "fullload":  run_fullload();
                "farphase":  run_farphase();
                "trainstep": run_trainstep();
                "silence":   run_silence();
                "ownecho":   run_ownecho();
                "echostart": run_echostart();
                default:     bench_error($sformatf("unknown test %s", parts[i]));
            endcase
        end
        $display("%s done after %0d cycles", test, cycle_count);
        finish_run();
    end
endmodule
