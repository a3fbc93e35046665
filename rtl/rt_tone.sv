module rt_tone #(
    parameter int SIDE = 0
) (
    input  logic         clk,
    input  logic         scan_en,
    input  logic         rst_n,
    input  logic         run,

    input  logic [3:0]   eq_shift_train,
    input  logic [3:0]   eq_shift_track,
    input  logic [7:0]   train_len,
    input  logic [3:0]   map_cap,
    input  logic [7:0]   retrain_limit,

    input  logic         acquired,
    output logic         reacquire,
    output logic         move_req,
    output logic         move_dir,
    input  logic         bins_ready,
    input  logic         bins_half,
    input  logic         tx_start,
    input  logic         tx_build_half,
    output logic         tx_valid,

    output logic         rxb_en,
    output logic [8:0]   rxb_addr,
    input  logic [31:0]  rxb_rdata,
    output logic         txa_en,
    output logic [8:0]   txa_addr,
    output logic [31:0]  txa_wdata,

    output logic         ifft_req,
    output logic         ifft_half,
    input  logic         ifft_done,

    output logic         ram_en,
    output logic         ram_we,
    output logic [7:0]   ram_addr,
    output logic [63:0]  ram_wdata,
    output logic [63:0]  ram_bm,
    input  logic [63:0]  ram_rdata,

    output logic         rx_start,
    output logic         rx_keep,
    output logic         rx_train,
    output logic [11:0]  rx_cap,
    output logic [9:0]   rx_bits,
    output logic [3:0]   rx_nbits,
    output logic         rx_valid,
    input  logic         rx_ready,
    output logic         rx_end,
    input  logic         rx_done,
    input  logic         rx_crc_ok,

    output logic         tx_frame_start,
    output logic [11:0]  tx_cap,
    output logic         tx_map,
    output logic [3:0]   tx_map_id,
    output logic [2:0]   tx_map_frag,
    output logic [127:0] tx_map_data,
    input  logic [9:0]   tx_bits,
    input  logic         tx_bits_valid,
    output logic         tx_take,
    output logic [3:0]   tx_take_n,

    input  logic         frag_valid,
    input  logic [2:0]   frag_index,
    input  logic [127:0] frag_data,
    output logic         frag_taken,
    input  logic         frag_apply,
    input  logic [3:0]   frag_map_ack,

    output logic         link_up,
    output logic [2:0]   state,
    output logic         map_pending,
    output logic         rx_sel,
    output logic         tx_sel,
    output logic [15:0]  good_count,
    output logic [15:0]  bad_count,
    output logic [15:0]  move_count,
    output logic         enter_data,
    output logic         leave_data,

    input  logic         tacc_req,
    input  logic         tacc_we,
    input  logic [7:0]   tacc_addr,
    input  logic [3:0]   tacc_mask,
    input  logic [63:0]  tacc_wdata,
    output logic [63:0]  tacc_rdata,
    output logic         tacc_ack,
    output logic         tacc_refused
);

    // Inputs from the register port are registered at the boundary, with no logic before the flops,
    // because u_spi sits at the far edge of the die. The tone access bundle is held by u_spi until
    // tacc_ack, so its copy loads only while tacc_req is high.
    logic        run_local;
    logic        tacc_req_local;
    logic        tacc_we_local;
    logic [7:0]  tacc_addr_local;
    logic [3:0]  tacc_mask_local;
    logic [63:0] tacc_wdata_local;
    logic [3:0]  eq_shift_train_local;
    logic [3:0]  eq_shift_track_local;
    logic [7:0]  train_len_local;
    logic [3:0]  map_cap_local;
    logic [7:0]  retrain_limit_local;
    logic        access_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run_local            <= 1'b0;
            tacc_req_local       <= 1'b0;
            eq_shift_train_local <= '0;
            eq_shift_track_local <= '0;
            train_len_local      <= '0;
            map_cap_local        <= '0;
            retrain_limit_local  <= '0;
        end else begin
            run_local            <= run;
            tacc_req_local       <= tacc_req;
            eq_shift_train_local <= eq_shift_train;
            eq_shift_track_local <= eq_shift_track;
            train_len_local      <= train_len;
            map_cap_local        <= map_cap;
            retrain_limit_local  <= retrain_limit;
        end
    end

    rt_clock_gate u_access_gate (
        .clk     (clk),
        .en      (tacc_req),
        .scan_en (scan_en),
        .gclk    (access_clk)
    );

    always_ff @(posedge access_clk or negedge rst_n) begin
        if (!rst_n) begin
            tacc_we_local    <= 1'b0;
            tacc_addr_local  <= '0;
            tacc_mask_local  <= '0;
            tacc_wdata_local <= '0;
        end else begin
            tacc_we_local    <= tacc_we;
            tacc_addr_local  <= tacc_addr;
            tacc_mask_local  <= tacc_mask;
            tacc_wdata_local <= tacc_wdata;
        end
    end

    // training seeds: the uphole side sends sequence U and hears D, the downhole side the reverse
    localparam logic [8:0] SEED_U   = 9'h1FF;
    localparam logic [8:0] SEED_D   = 9'h177;
    localparam logic [8:0] OWN_SEED = (SIDE == 0) ? SEED_U : SEED_D;
    localparam logic [8:0] FAR_SEED = (SIDE == 0) ? SEED_D : SEED_U;

    localparam logic [2:0] STOPPED = 3'd0;
    localparam logic [2:0] ACQUIRE = 3'd1;
    localparam logic [2:0] TRAIN   = 3'd2;
    localparam logic [2:0] READY   = 3'd3;
    localparam logic [2:0] DATA    = 3'd4;

    // receive pass kinds
    localparam logic [2:0] PASS_INIT    = 3'd0;
    localparam logic [2:0] PASS_PREVIEW = 3'd1;
    localparam logic [2:0] PASS_TRAIN   = 3'd2;
    localparam logic [2:0] PASS_READY   = 3'd3;
    localparam logic [2:0] PASS_FIRST   = 3'd4;
    localparam logic [2:0] PASS_SECOND  = 3'd5;
    localparam logic [2:0] PASS_HISTORY = 3'd6;

    localparam logic [1:0] JOB_IDLE = 2'd0;
    localparam logic [1:0] JOB_TX   = 2'd1;
    localparam logic [1:0] JOB_RX   = 2'd2;
    localparam logic [1:0] JOB_WAIT = 2'd3;

    localparam logic [11:0] STARTUP_CAP = 12'd510;

    logic [1:0]  job;
    logic [2:0]  pass;
    logic        rx_go;
    logic        tx_go;
    logic        kill;
    logic        rx_pending_symbol;
    logic        rx_symbol_half;
    logic        tx_pending_symbol;
    logic        tx_symbol_half;
    logic        train_sign;
    logic [7:0]  train_count;
    logic [3:0]  b_sent;
    logic [2:0]  b_received;
    logic [1:0]  tx_count;
    logic [1:0]  row_valid;
    logic [1:0]  row_neg;
    logic        row_repeat;
    logic        a_received;
    logic        latest_a;
    logic        rx_invert;
    logic [6:0]  ready_count;
    logic [6:0]  untrained_run;
    logic        init_counted;
    logic [7:0]  bad_run;
    logic        good_since_entry;
    logic [4:0]  data_symbols;
    logic [4:0]  since_change;
    logic [3:0]  map_next;
    logic [3:0]  send_count;
    logic        apply_latched;
    logic        scan_needed;
    logic [11:0] rx_cap_current;
    logic [11:0] rx_cap_pending;
    logic [11:0] tx_cap_current;
    logic        result_seen;
    logic        result_ok;
    logic        first_prop;

    assign kill    = !run_local;
    assign link_up = (state == DATA);

    // Training pattern of ACQUIRE and TRAIN by the count of transmit symbols: the uphole side (sequence U)
    // sends A, A, B, B and the downhole side (sequence D) A, B, so that over every four symbols the far end's
    // training meets the side's own with each sign equally often in the echo canceller's update.
    logic pattern_b;

    assign pattern_b = (SIDE == 0) ? tx_count[1] : tx_count[0];

    // receive datapath, on its own gated clock
    logic               rx_busy;
    logic               rx_pass_done;
    logic               rx_bits_end;
    logic               rx_corr_neg;
    logic               rx_corr_strong;
    logic               rx_corr_frame;
    logic               rx_own;
    logic               rx_far;
    logic               rx_prop_differs;
    logic [11:0]        rx_prop_cap;
    logic signed [14:0] rx_step;
    logic               rx_probe_open;
    logic               rx_ram_en;
    logic               rx_ram_we;
    logic [7:0]         rx_ram_addr;
    logic [63:0]        rx_ram_wdata;
    logic [5:0]         rx_ram_fields;
    logic [3:0]         rx_gain_bits;
    logic signed [5:0]  rx_level;
    logic signed [15:0] point;
    logic signed [17:0] tau;
    logic               cfg_train;
    logic               cfg_hold;
    logic               cfg_map;
    logic               cfg_quiet;
    logic [3:0]         cfg_step;

    assign cfg_train = (pass <= PASS_READY);

    // the SNR word stays 0 while the first half of the training symbols turn the equalizer
    assign cfg_quiet = (pass == PASS_INIT) || (pass == PASS_TRAIN && train_count < {1'b0, train_len_local[7:1]});
    assign cfg_hold  = (pass == PASS_PREVIEW) || (pass == PASS_READY) || (pass == PASS_SECOND)
                    || (pass == PASS_HISTORY) || (pass == PASS_FIRST && map_pending);
    assign cfg_map   = (pass == PASS_SECOND) ? !rx_sel : rx_sel;

    // the first symbol of a run trains at step 1 (mu 1/2 to 1), so that the preview verdict of the next
    // symbol sees an equalizer at least half trained at every training step
    assign cfg_step  = (pass == PASS_INIT) ? 4'd1 : (cfg_train ? eq_shift_train_local : eq_shift_track_local);

    rt_tone_rx #(.SEED(FAR_SEED), .OWN_SEED(OWN_SEED)) u_rx (
        .clk          (clk),
        .scan_en      (scan_en),
        .rst_n        (rst_n),
        .start        (rx_go),
        .kill         (kill),
        .cfg_half     (rx_symbol_half),
        .cfg_train    (cfg_train),
        .cfg_sign     (train_sign),
        .cfg_invert   (rx_invert),
        .cfg_init     (pass == PASS_INIT),
        .cfg_hold     (cfg_hold),
        .cfg_prop     (pass == PASS_FIRST && !map_pending),
        .cfg_bits     (pass >= PASS_FIRST),
        .cfg_map      (cfg_map),
        .cfg_sel      (rx_sel),
        .cfg_step     (cfg_step),
        .cfg_slow     (!cfg_train),
        .cfg_quiet    (cfg_quiet),
        .map_cap      (map_cap_local),
        .tau          (tau),
        .rxb_en       (rxb_en),
        .rxb_addr     (rxb_addr),
        .rxb_rdata    (rxb_rdata),
        .ram_en       (rx_ram_en),
        .ram_we       (rx_ram_we),
        .ram_addr     (rx_ram_addr),
        .ram_wdata    (rx_ram_wdata),
        .ram_fields   (rx_ram_fields),
        .ram_rdata    (ram_rdata),
        .gain_bits    (rx_gain_bits),
        .gain_level   (rx_level),
        .gain_point   (point),
        .bits_valid   (rx_valid),
        .bits_data    (rx_bits),
        .bits_n       (rx_nbits),
        .bits_ready   (rx_ready),
        .bits_end     (rx_bits_end),
        .busy         (rx_busy),
        .done         (rx_pass_done),
        .corr_neg     (rx_corr_neg),
        .corr_strong  (rx_corr_strong),
        .corr_frame   (rx_corr_frame),
        .own_signal   (rx_own),
        .far_training (rx_far),
        .prop_differs (rx_prop_differs),
        .prop_cap     (rx_prop_cap),
        .step         (rx_step),
        .probe_addr   (tacc_addr_local),
        .probe_open   (rx_probe_open)
    );

    assign rx_end  = rx_bits_end;
    assign rx_keep = (pass == PASS_HISTORY);

    // transmit pass on its own gated clock
    logic              tx_clk;
    logic              tx_busy;
    logic              tx_pass_done;
    logic              tx_ram_en;
    logic [7:0]        tx_ram_addr;
    logic [3:0]        tx_gain_bits;
    logic signed [5:0] tx_level;
    logic              tx_scan_done;
    logic [11:0]       tx_scan_cap;
    logic [1:0]        tx_mode;
    logic              tx_frag;
    logic              tx_scan;

    rt_clock_gate u_tx_gate (
        .clk     (clk),
        .en      (tx_go || tx_busy || tx_pass_done),
        .scan_en (scan_en),
        .gclk    (tx_clk)
    );

    rt_tone_tx #(.SEED(OWN_SEED)) u_tx (
        .clk            (tx_clk),
        .scan_en        (scan_en),
        .rst_n          (rst_n),
        .start          (tx_go),
        .kill           (kill),
        .cfg_half       (tx_symbol_half),
        .cfg_mode       (tx_mode),
        .cfg_scan       (tx_scan),
        .cfg_frag       (tx_frag),
        .cfg_frag_index (send_count[2:0]),
        .cfg_tx_sel     (tx_sel),
        .cfg_rx_sel     (rx_sel),
        .ram_en         (tx_ram_en),
        .ram_addr       (tx_ram_addr),
        .ram_rdata      (ram_rdata),
        .txa_en         (txa_en),
        .txa_addr       (txa_addr),
        .txa_wdata      (txa_wdata),
        .tx_bits        (tx_bits),
        .tx_bits_valid  (tx_bits_valid),
        .tx_take        (tx_take),
        .tx_take_n      (tx_take_n),
        .gain_bits      (tx_gain_bits),
        .gain_level     (tx_level),
        .gain_point     (point),
        .frame_start    (tx_frame_start),
        .scan_done      (tx_scan_done),
        .scan_cap       (tx_scan_cap),
        .map_data       (tx_map_data),
        .busy           (tx_busy),
        .done           (tx_pass_done)
    );

    assign tx_cap      = tx_cap_current;
    assign tx_map_id   = map_next;
    assign tx_map_frag = send_count[2:0];

    // level times gain, shared by the two passes, which never overlap and give zeros while idle. The
    // point is registered here, next to the gain, because the two passes that take it lie apart.
    logic [3:0]         gain_bits;
    logic signed [15:0] gain_point;
    logic               gain_clk;

    assign gain_bits = tx_gain_bits | rx_gain_bits;

    rt_tone_gain u_gain (
        .bits  (gain_bits),
        .level (tx_level | rx_level),
        .point (gain_point)
    );

    rt_clock_gate u_gain_gate (
        .clk     (clk),
        .en      (gain_bits != 4'd0),
        .scan_en (scan_en),
        .gclk    (gain_clk)
    );

    always_ff @(posedge gain_clk or negedge rst_n) begin
        if (!rst_n) begin
            point <= '0;
        end else begin
            point <= gain_point;
        end
    end

    // timing tracker
    logic track_go;
    logic track_use;
    logic track_negate;
    logic track_fast;
    logic track_clear;
    logic track_busy;

    rt_tone_track u_track (
        .clk        (clk),
        .rst_n      (rst_n),
        .clear      (track_clear),
        .bins_ready (bins_ready),
        .go         (track_go),
        .use_step   (track_use),
        .negate     (track_negate),
        .fast       (track_fast),
        .step       (rx_step),
        .tau        (tau),
        .move_req   (move_req),
        .move_dir   (move_dir),
        .busy       (track_busy)
    );

    // tone table port: passes first, then SPI, then far-end fragments
    logic        spi_idle;
    logic        spi_go;
    logic        spi_blocked;
    logic [3:0]  spi_mask;
    logic [2:0]  spi_read_pipe;
    logic [1:0]  spi_write_pipe;
    logic        spi_refused;
    logic        spi_gap;
    logic        frag_busy;
    logic        frag_go;
    logic        frag_gap;
    logic [4:0]  frag_count;
    logic [3:0]  frag_nibble;
    logic        frag_skip;
    logic        pass_port;

    assign pass_port   = rx_ram_en || tx_ram_en;
    assign spi_mask    = run_local ? (tacc_mask_local & 4'b1100) : tacc_mask_local;
    assign spi_blocked = tacc_we_local && rx_probe_open;
    assign spi_go      = tacc_req_local && spi_idle && !pass_port && !spi_blocked;
    assign frag_skip   = (frag_index == 3'd0) && (frag_count == 5'd0);
    assign frag_go     = frag_busy && !pass_port && !spi_go;
    assign frag_nibble = 4'(frag_data >> (7'd124 - {frag_count, 2'b00}));

    // Every request is chosen a cycle before it reaches the port and leaves from these registers, because
    // the tone table wrapper is placed away from the unit. The bit mask is held as one flop a field.
    logic        port_en;
    logic        port_we;
    logic [7:0]  port_addr;
    logic [63:0] port_wdata;
    logic [5:0]  port_fields;

    always_comb begin
        port_en     = 1'b0;
        port_we     = 1'b0;
        port_addr   = rx_ram_addr;
        port_wdata  = rx_ram_wdata;
        port_fields = rx_ram_fields;
        if (rx_ram_en) begin
            port_en = 1'b1;
            port_we = rx_ram_we;
        end else if (tx_ram_en) begin
            port_en   = 1'b1;
            port_addr = tx_ram_addr;
        end else if (spi_go) begin
            port_en     = tacc_we_local ? (spi_mask != 4'd0) : 1'b1;
            port_we     = tacc_we_local;
            port_addr   = tacc_addr_local;
            port_wdata  = tacc_wdata_local;
            port_fields = {spi_mask[3], spi_mask[3], spi_mask[2], spi_mask[2], spi_mask[1], spi_mask[0]};
        end else if (frag_go) begin
            port_en     = !frag_skip;
            port_we     = 1'b1;
            port_addr   = {frag_index, frag_count};
            port_wdata  = {frag_nibble, frag_nibble, 56'd0};
            port_fields = {!tx_sel, tx_sel, 4'b0000};
        end
    end

    logic [5:0] ram_fields;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ram_en     <= 1'b0;
            ram_we     <= 1'b0;
            ram_addr   <= '0;
            ram_wdata  <= '0;
            ram_fields <= '0;
        end else begin
            ram_en     <= port_en;
            ram_we     <= port_we;
            ram_addr   <= port_addr;
            ram_wdata  <= port_wdata;
            ram_fields <= port_fields;
        end
    end

    assign ram_bm = {{4{ram_fields[5]}}, {4{ram_fields[4]}}, {4{ram_fields[3]}}, {4{ram_fields[2]}},
                     {16{ram_fields[1]}}, {32{ram_fields[0]}}};

    // the registered request is still high in the cycle after tacc_ack, which spi_gap keeps idle
    assign spi_idle     = (spi_read_pipe == 3'b000) && (spi_write_pipe == 2'b00) && !spi_gap;
    assign tacc_rdata   = ram_rdata;
    assign tacc_ack     = spi_read_pipe[2] || spi_write_pipe[1];
    assign tacc_refused = spi_refused;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            spi_read_pipe <= '0;
            spi_write_pipe <= '0;
            spi_refused   <= 1'b0;
            spi_gap       <= 1'b0;
            frag_busy     <= 1'b0;
            frag_count    <= '0;
            frag_taken    <= 1'b0;
            frag_gap      <= 1'b0;
        end else begin
            spi_read_pipe <= {spi_read_pipe[1:0], spi_go && !tacc_we_local};
            spi_write_pipe <= {spi_write_pipe[0], spi_go && tacc_we_local};
            spi_gap       <= tacc_ack;
            if (spi_go) begin
                spi_refused <= tacc_we_local && run_local && (tacc_mask_local[1:0] != 2'd0);
            end

            // far-end fragment into the pending transmit map
            frag_taken <= 1'b0;
            frag_gap   <= frag_taken;
            if (!frag_busy && frag_valid && !frag_taken && !frag_gap) begin
                frag_busy  <= 1'b1;
                frag_count <= '0;
            end else if (frag_go) begin
                frag_count <= frag_count + 5'd1;
                if (frag_count == 5'd31) begin
                    frag_busy  <= 1'b0;
                    frag_taken <= 1'b1;
                end
            end
        end
    end

    // link state machine and pass sequencer
    logic run_seen;
    logic acquire_armed;
    logic data_entry;
    logic data_exit;
    logic retrain;
    logic propose;

    assign retrain = (bad_run >= retrain_limit_local);

    // A retrain takes its cycle alone. A pass started in that cycle would run in the mode of the state
    // being left, and a data transmit pass then waits for frame bits from a framer whose link is down.
    logic leaving_data;

    assign leaving_data = (state == DATA) && retrain;

    // READY's entry to DATA on this pass's verdict
    logic ready_enter;

    // A B received in READY is the third of three equal verdicts in a row, which the far end's training
    // patterns never give; three A mean an equalizer trained with the far end's opposite sign.
    assign row_repeat  = rx_corr_strong && (row_valid == 2'b11) && (row_neg[0] == rx_corr_neg)
                      && (row_neg[1] == rx_corr_neg);
    assign ready_enter = (b_sent >= 4'd8) && (((b_received + 3'(row_repeat)) >= 3'd4)
                      || (rx_corr_frame && latest_a));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state             <= STOPPED;
            job               <= JOB_IDLE;
            pass              <= PASS_INIT;
            rx_go             <= 1'b0;
            tx_go             <= 1'b0;
            rx_start          <= 1'b0;
            rx_cap            <= '0;
            rx_pending_symbol <= 1'b0;
            rx_symbol_half    <= 1'b0;
            tx_pending_symbol <= 1'b0;
            tx_symbol_half    <= 1'b0;
            train_sign        <= 1'b0;
            train_count       <= '0;
            b_sent            <= '0;
            b_received        <= '0;
            tx_count          <= '0;
            row_valid         <= '0;
            row_neg           <= '0;
            a_received        <= 1'b0;
            latest_a          <= 1'b0;
            rx_invert         <= 1'b0;
            ready_count       <= '0;
            untrained_run     <= '0;
            init_counted      <= 1'b0;
            rx_train          <= 1'b0;
            bad_run           <= '0;
            good_since_entry  <= 1'b0;
            data_symbols      <= '0;
            since_change      <= '0;
            map_next          <= 4'd0;
            send_count        <= '0;
            apply_latched     <= 1'b0;
            scan_needed       <= 1'b0;
            rx_cap_current    <= STARTUP_CAP;
            rx_cap_pending    <= STARTUP_CAP;
            tx_cap_current    <= STARTUP_CAP;
            result_seen       <= 1'b0;
            result_ok         <= 1'b0;
            first_prop        <= 1'b0;
            map_pending       <= 1'b0;
            rx_sel            <= 1'b0;
            tx_sel            <= 1'b0;
            good_count        <= '0;
            bad_count         <= '0;
            move_count        <= '0;
            enter_data        <= 1'b0;
            leave_data        <= 1'b0;
            reacquire         <= 1'b0;
            ifft_req          <= 1'b0;
            ifft_half         <= 1'b0;
            tx_valid          <= 1'b0;
            tx_mode           <= '0;
            tx_frag           <= 1'b0;
            tx_scan           <= 1'b0;
            tx_map            <= 1'b0;
            track_go          <= 1'b0;
            track_use         <= 1'b0;
            track_negate      <= 1'b0;
            track_fast        <= 1'b0;
            track_clear       <= 1'b0;
            run_seen          <= 1'b0;
            acquire_armed     <= 1'b0;
            data_entry        <= 1'b0;
            data_exit         <= 1'b0;
        end else begin
            rx_go       <= 1'b0;
            tx_go       <= 1'b0;
            rx_start    <= 1'b0;
            rx_train    <= 1'b0;
            enter_data  <= data_entry;
            leave_data  <= data_exit;
            data_entry  <= 1'b0;
            data_exit   <= 1'b0;
            reacquire   <= 1'b0;
            tx_valid    <= 1'b0;
            track_go    <= 1'b0;
            track_clear <= 1'b0;
            run_seen    <= run_local;

            if (move_req) begin
                move_count <= move_count + 16'd1;
            end

            // symbol events
            if (bins_ready) begin
                rx_pending_symbol <= 1'b1;
                rx_symbol_half    <= bins_half;
            end
            if (tx_start) begin
                tx_pending_symbol <= 1'b1;
                tx_symbol_half    <= tx_build_half;
                if (apply_latched) begin
                    apply_latched <= 1'b0;
                    tx_sel        <= !tx_sel;
                    scan_needed   <= 1'b1;
                end
            end
            if (frag_apply) begin
                apply_latched <= 1'b1;
            end
            if (rx_done && !result_seen) begin
                result_seen <= 1'b1;
                result_ok   <= rx_crc_ok;
            end

            // inverse transform of the built half
            if (ifft_req && ifft_done) begin
                ifft_req <= 1'b0;
                tx_valid <= run_local;
            end

            if (!run_local) begin
                if (state == DATA) begin
                    data_exit <= 1'b1;
                end
                state             <= STOPPED;
                job               <= JOB_IDLE;
                rx_pending_symbol <= 1'b0;
                tx_pending_symbol <= 1'b0;
            end else begin
                if (!run_seen || state == STOPPED) begin
                    state         <= ACQUIRE;
                    bad_run       <= '0;
                    reacquire     <= 1'b1;
                    track_clear   <= 1'b1;
                    acquire_armed <= 1'b0;
                end
                // a boundary found before this acquisition began is not taken
                if (state == ACQUIRE && !acquired && !reacquire) begin
                    acquire_armed <= 1'b1;
                end
                // the side stays in ACQUIRE until the first symbol's pass finds no own signal
                if (state == ACQUIRE && acquired && acquire_armed && job == JOB_IDLE) begin
                    train_count   <= '0;
                    untrained_run <= '0;
                    track_clear   <= 1'b1;
                end

                case (job)
                    JOB_IDLE: begin
                        if (tx_pending_symbol && !ifft_req && !tx_go && !leaving_data) begin
                            tx_pending_symbol <= 1'b0;
                            if (state != STOPPED) begin
                                job     <= JOB_TX;
                                tx_go   <= 1'b1;
                                tx_mode <= (state == DATA) ? 2'd2 : ((state == READY || pattern_b) ? 2'd1 : 2'd0);
                                tx_count <= tx_count + 2'd1;
                                tx_scan <= (state == DATA) && scan_needed;
                                tx_frag <= (state == DATA) && map_pending && !send_count[3];
                                tx_map  <= (state == DATA) && map_pending && !send_count[3];
                                scan_needed <= 1'b0;
                                if (state == READY && b_sent != 4'd15) begin
                                    b_sent <= b_sent + 4'd1;
                                end
                            end
                        end else if (rx_pending_symbol && !rx_go && !track_go && !track_busy && !leaving_data) begin
                            rx_pending_symbol <= 1'b0;
                            if (state == TRAIN || state == READY || state == DATA
                                || (state == ACQUIRE && acquired && acquire_armed)) begin
                                job         <= JOB_RX;
                                rx_go       <= 1'b1;
                                result_seen <= 1'b0;
                                train_sign  <= 1'b0;
                                init_counted <= 1'b0;
                                // the pass from 1.0 of a run's first symbol runs without the last run's inversion
                                if (state == ACQUIRE) begin
                                    pass      <= PASS_INIT;
                                    rx_invert <= 1'b0;
                                end else if (state == TRAIN) begin
                                    pass <= (train_count == 8'd0) ? PASS_INIT : PASS_PREVIEW;
                                    if (train_count == 8'd0) begin
                                        rx_invert <= 1'b0;
                                    end
                                end else if (state == READY) begin
                                    pass <= PASS_READY;
                                end else begin
                                    pass       <= PASS_FIRST;
                                    first_prop <= !map_pending;
                                    rx_start   <= 1'b1;
                                    rx_cap     <= rx_cap_current;
                                end
                            end
                        end
                    end

                    JOB_TX: begin
                        if (tx_scan_done) begin
                            tx_cap_current <= tx_scan_cap;
                        end
                        if (tx_pass_done) begin
                            job       <= JOB_IDLE;
                            ifft_req  <= 1'b1;
                            ifft_half <= tx_symbol_half;
                            if (state == DATA && map_pending) begin
                                send_count <= send_count + 4'd1;
                            end
                            if (state == READY && b_sent >= 4'd8 && b_received >= 3'd4) begin
                                state      <= DATA;
                                data_entry <= 1'b1;
                            end
                        end
                    end

                    JOB_RX: begin
                        if (rx_pass_done) begin
                            case (pass)
                                PASS_INIT: begin
                                    job            <= JOB_IDLE;
                                    train_count    <= train_count + 8'd1;
                                    rx_sel         <= 1'b0;
                                    tx_sel         <= 1'b0;
                                    apply_latched  <= 1'b0;
                                    scan_needed    <= 1'b0;
                                    map_pending    <= 1'b0;
                                    rx_cap_current <= STARTUP_CAP;
                                    rx_cap_pending <= STARTUP_CAP;
                                    tx_cap_current <= STARTUP_CAP;
                                    b_sent         <= '0;
                                    b_received     <= '0;
                                    a_received     <= 1'b0;
                                    latest_a       <= 1'b0;
                                    rx_invert      <= 1'b0;
                                    ready_count    <= '0;
                                    // the first symbol of a run counts as A in the row of verdicts
                                    row_valid      <= 2'b01;
                                    row_neg        <= 2'b00;
                                    if (state == ACQUIRE) begin
                                        state <= TRAIN;
                                    end
                                    if (train_count + 8'd1 >= train_len_local) begin
                                        state <= READY;
                                    end
                                    // A run starts only on the far end's training alone: beside an echo that the
                                    // canceller has not learned, the next symbol is a first symbol again. The
                                    // symbol counts once toward the 128 without a training verdict.
                                    if (!rx_far) begin
                                        train_count <= '0;
                                        state       <= TRAIN;
                                        if (!init_counted) begin
                                            if (untrained_run == 7'd127) begin
                                                state         <= ACQUIRE;
                                                reacquire     <= 1'b1;
                                                track_clear   <= 1'b1;
                                                acquire_armed <= 1'b0;
                                            end else begin
                                                untrained_run <= untrained_run + 7'd1;
                                            end
                                        end
                                    end
                                    // an echo that the canceller has not learned is no far end to train on
                                    if (rx_own) begin
                                        train_count   <= '0;
                                        state         <= ACQUIRE;
                                        reacquire     <= 1'b1;
                                        track_clear   <= 1'b1;
                                        acquire_armed <= 1'b0;
                                    end
                                end
                                PASS_PREVIEW: begin
                                    // A frame or a silent symbol restarts TRAIN on this symbol, so that the
                                    // equalizer trains on training symbols alone and from 1.0.
                                    if (rx_corr_strong) begin
                                        pass          <= PASS_TRAIN;
                                        train_sign    <= rx_corr_neg;
                                        untrained_run <= '0;
                                        rx_go         <= 1'b1;
                                        row_valid     <= {row_valid[0], 1'b1};
                                        row_neg       <= {row_neg[0], rx_corr_neg};
                                    end else if (untrained_run == 7'd127) begin
                                        job           <= JOB_IDLE;
                                        state         <= ACQUIRE;
                                        reacquire     <= 1'b1;
                                        track_clear   <= 1'b1;
                                        acquire_armed <= 1'b0;
                                    end else begin
                                        pass          <= PASS_INIT;
                                        train_count   <= '0;
                                        untrained_run <= untrained_run + 7'd1;
                                        init_counted  <= 1'b1;
                                        rx_go         <= 1'b1;
                                    end
                                end
                                PASS_TRAIN: begin
                                    // the first two symbols turn the equalizer through the window phase
                                    job          <= JOB_IDLE;
                                    rx_train     <= 1'b1;
                                    train_count  <= train_count + 8'd1;
                                    track_go     <= (train_count >= 8'd2);
                                    track_use    <= 1'b1;
                                    track_negate <= 1'b0;
                                    track_fast   <= 1'b1;
                                    if (train_count + 8'd1 >= train_len_local) begin
                                        state <= READY;
                                    end
                                end
                                PASS_READY: begin
                                    job          <= JOB_IDLE;
                                    rx_train     <= rx_corr_strong;
                                    track_go     <= 1'b1;
                                    track_use    <= rx_corr_strong;
                                    track_negate <= rx_corr_neg;
                                    track_fast   <= 1'b1;
                                    if (row_repeat && b_received != 3'd7) begin
                                        b_received <= b_received + 3'd1;
                                    end
                                    if (rx_corr_strong) begin
                                        a_received <= a_received || !rx_corr_neg;
                                        latest_a   <= !rx_corr_neg;
                                    end
                                    if (!rx_corr_strong) begin
                                        row_valid <= 2'b00;
                                    end else if (row_repeat && !rx_corr_neg) begin
                                        // three A: turn the bins by half a turn, and the row reads as B from here
                                        rx_invert <= 1'b1;
                                        row_neg   <= 2'b11;
                                        latest_a  <= 1'b0;
                                    end else begin
                                        row_valid <= {row_valid[0], 1'b1};
                                        row_neg   <= {row_neg[0], rx_corr_neg};
                                    end
                                    // Frames while the latest training verdict is A: the far end left READY on this
                                    // side's B, so its B reads as A here and the equalizer trained with the opposite
                                    // sign. The receiver turns its bins by half a turn and counts the B as received.
                                    if (rx_corr_frame && latest_a) begin
                                        rx_invert  <= 1'b1;
                                        b_received <= 3'd4;
                                    end
                                    ready_count <= ready_count + 7'd1;
                                    // A frame verdict before any A or B means that TRAIN took the frames of a far
                                    // end still in DATA. The side starts again, and its training A makes the far
                                    // end retrain as well.
                                    if (rx_corr_frame && !a_received && b_received == 3'd0) begin
                                        state         <= ACQUIRE;
                                        reacquire     <= 1'b1;
                                        track_clear   <= 1'b1;
                                        acquire_armed <= 1'b0;
                                    end else begin
                                        if (ready_enter) begin
                                            state      <= DATA;
                                            data_entry <= 1'b1;
                                        end else if (ready_count == 7'd127) begin
                                            // no far end ready within 128 symbols
                                            state         <= ACQUIRE;
                                            reacquire     <= 1'b1;
                                            track_clear   <= 1'b1;
                                            acquire_armed <= 1'b0;
                                        end
                                        // A frame is sliced again for the deframer's descrambler history, since
                                        // the far end that sends it may have entered DATA before this side. The
                                        // tracker waits for that pass.
                                        if (rx_corr_frame && !(ready_count == 7'd127 && !ready_enter)) begin
                                            job      <= JOB_RX;
                                            pass     <= PASS_HISTORY;
                                            rx_go    <= 1'b1;
                                            rx_start <= 1'b1;
                                            rx_cap   <= rx_cap_current;
                                            track_go <= 1'b0;
                                        end
                                    end
                                end
                                PASS_HISTORY: begin
                                    job <= JOB_WAIT;
                                end
                                default: begin
                                    job <= JOB_WAIT;
                                end
                            endcase
                        end
                    end

                    default: begin
                        // data pass done, waiting for the deframer
                        if (result_seen && pass == PASS_HISTORY) begin
                            result_seen <= 1'b0;
                            job         <= JOB_IDLE;
                            track_go    <= 1'b1;
                            track_use   <= 1'b0;
                            track_fast  <= 1'b1;
                        end else if (result_seen) begin
                            result_seen <= 1'b0;
                            if (result_ok || pass == PASS_SECOND || !map_pending) begin
                                job          <= JOB_IDLE;
                                rx_train     <= rx_corr_strong;
                                track_go     <= 1'b1;
                                track_use    <= result_ok;
                                track_negate <= 1'b0;
                                track_fast   <= 1'b0;
                                if (data_symbols != 5'd31) begin
                                    data_symbols <= data_symbols + 5'd1;
                                end
                                if (since_change != 5'd31) begin
                                    since_change <= since_change + 5'd1;
                                end
                                // a B symbol in the first 8 data symbols, before any good frame, is the far end's READY tail
                                if (result_ok) begin
                                    good_count       <= good_count + 16'd1;
                                    bad_run          <= '0;
                                    good_since_entry <= 1'b1;
                                end else begin
                                    bad_count <= bad_count + 16'd1;
                                    if (bad_run != 8'd255 && (good_since_entry || data_symbols >= 5'd8 || !rx_corr_strong || !rx_corr_neg)) begin
                                        bad_run <= bad_run + 8'd1;
                                    end
                                end
                                if (result_ok && pass == PASS_SECOND) begin
                                    rx_sel         <= !rx_sel;
                                    map_pending    <= 1'b0;
                                    rx_cap_current <= rx_cap_pending;
                                    since_change   <= '0;
                                end
                                if (propose) begin
                                    map_pending    <= 1'b1;
                                    rx_cap_pending <= rx_prop_cap;
                                    send_count     <= '0;
                                    map_next       <= (map_next == 4'd15) ? 4'd1 : map_next + 4'd1;
                                end
                            end else begin
                                job      <= JOB_RX;
                                pass     <= PASS_SECOND;
                                rx_go    <= 1'b1;
                                rx_start <= 1'b1;
                                rx_cap   <= rx_cap_pending;
                            end
                        end
                    end
                endcase

                if (job == JOB_IDLE && leaving_data) begin
                    state         <= ACQUIRE;
                    bad_run       <= '0;
                    reacquire     <= 1'b1;
                    track_clear   <= 1'b1;
                    acquire_armed <= 1'b0;
                    data_exit     <= 1'b1;
                end
            end

            if (data_entry) begin
                bad_run          <= '0;
                good_since_entry <= 1'b0;
                data_symbols     <= '0;
                since_change     <= '0;
                send_count       <= '0;
                map_next         <= 4'd0;
            end
        end
    end

    assign propose = first_prop && (pass == PASS_FIRST) && (data_symbols >= 5'd7) && (since_change >= 5'd15)
                  && rx_prop_differs && (rx_prop_cap >= 12'd256);

endmodule
