module raintree_core #(
    parameter int ECHO_TAPS = 24
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        scan_en,

    input  logic [11:0] up_adc_d,
    output logic        up_adc_clk,
    output logic [11:0] up_dac_d,
    output logic        up_dac_clk,
    input  logic [11:0] dn_adc_d,
    output logic        dn_adc_clk,
    output logic [11:0] dn_dac_d,
    output logic        dn_dac_clk,

    input  logic        spi_sck,
    input  logic        spi_cs_n,
    input  logic        spi_mosi,
    output logic        spi_miso,
    output logic        irq,

    input  logic        tap_tck,
    input  logic        tap_tms,
    input  logic        tap_tdi,
    input  logic        tap_trst_n,
    output logic        tap_tdo,
    output logic        tap_tdo_en
);

    // clocks and resets
    logic [5:0]  sample_count;
    logic        rst_core_n;
    logic        rst_dp_n;
    logic        spi_clk;
    logic        mbist_hold;
    logic        up_adc_clk_core;
    logic        up_dac_clk_core;
    logic        dn_adc_clk_core;
    logic        dn_dac_clk_core;

    // registers
    logic        run_up;
    logic        run_dn;
    logic [3:0]  echo_shift_up;
    logic [3:0]  echo_shift_dn;
    logic [2:0]  rx_shift_up;
    logic [2:0]  rx_shift_dn;
    logic [3:0]  eq_shift_train;
    logic [3:0]  eq_shift_track;
    logic [7:0]  train_len;
    logic [3:0]  map_cap_up;
    logic [3:0]  map_cap_dn;
    logic [7:0]  retrain_limit;

    // line interface functional words
    logic [11:0] up_dac_func;
    logic [11:0] dn_dac_func;

    rt_clocks u_clocks (
        .clk          (clk),
        .scan_en      (scan_en),
        .rst_n        (rst_n),
        .test_mode    (test_mode),
        .spi_sck      (spi_sck),
        .mbist_hold   (mbist_hold),
        .sample_count (sample_count),
        .rst_core_n   (rst_core_n),
        .rst_dp_n     (rst_dp_n),
        .spi_clk      (spi_clk),
        .up_adc_clk   (up_adc_clk_core),
        .up_dac_clk   (up_dac_clk_core),
        .dn_adc_clk   (dn_adc_clk_core),
        .dn_dac_clk   (dn_dac_clk_core)
    );

    // buffer ports, one bundle per user
    `define RT_WPORT(p) logic p``_en; logic [8:0] p``_addr; logic [31:0] p``_wdata;
    `define RT_RPORT(p) logic p``_en; logic [8:0] p``_addr; logic [31:0] p``_rdata;
    `RT_WPORT(up_line_rxa)
    `RT_WPORT(dn_line_rxa)
    `RT_RPORT(up_line_txb)
    `RT_RPORT(dn_line_txb)
    `RT_WPORT(fft_up_rxa)
    `RT_RPORT(fft_up_rxb)
    `RT_WPORT(fft_up_txa)
    `RT_RPORT(fft_up_txb)
    `RT_WPORT(fft_dn_rxa)
    `RT_RPORT(fft_dn_rxb)
    `RT_WPORT(fft_dn_txa)
    `RT_RPORT(fft_dn_txb)
    `RT_RPORT(up_tone_rxb)
    `RT_WPORT(up_tone_txa)
    `RT_RPORT(dn_tone_rxb)
    `RT_WPORT(dn_tone_txa)
    `RT_WPORT(up_rxa)
    `RT_RPORT(up_rxb)
    `RT_WPORT(up_txa)
    `RT_RPORT(up_txb)
    `RT_WPORT(dn_rxa)
    `RT_RPORT(dn_rxb)
    `RT_WPORT(dn_txa)
    `RT_RPORT(dn_txb)
    `undef RT_WPORT
    `undef RT_RPORT

    logic up_rxa_claim;
    logic dn_rxa_claim;
    logic up_txb_claim;
    logic dn_txb_claim;

    // transform requests: 0 up receive, 1 down receive, 2 up transmit, 3 down transmit
    logic [3:0] fft_req;
    logic [3:0] fft_half;
    logic [3:0] fft_done;

    // line interface to per-tone unit
    logic up_acquired,      dn_acquired;
    logic up_reacquire,     dn_reacquire;
    logic up_move_req,      dn_move_req;
    logic up_move_dir,      dn_move_dir;
    logic up_bins_ready,    dn_bins_ready;
    logic up_bins_half,     dn_bins_half;
    logic up_tx_start,      dn_tx_start;
    logic up_tx_build_half, dn_tx_build_half;
    logic up_tx_valid,      dn_tx_valid;

    rt_line #(.SIDE(0), .ECHO_TAPS(ECHO_TAPS)) u_up_line (
        .clk           (clk),
        .scan_en       (scan_en),
        .rst_n         (rst_dp_n),
        .run           (run_up),
        .sample_count  (sample_count),
        .echo_shift    (echo_shift_up),
        .rx_shift      (rx_shift_up),
        .adc_d         (up_adc_d),
        .dac_d         (up_dac_func),
        .rxa_claim     (up_rxa_claim),
        .rxa_en        (up_line_rxa_en),
        .rxa_addr      (up_line_rxa_addr),
        .rxa_wdata     (up_line_rxa_wdata),
        .txb_claim     (up_txb_claim),
        .txb_en        (up_line_txb_en),
        .txb_addr      (up_line_txb_addr),
        .txb_rdata     (up_line_txb_rdata),
        .fft_req       (fft_req[0]),
        .fft_half      (fft_half[0]),
        .fft_done      (fft_done[0]),
        .acquired      (up_acquired),
        .reacquire     (up_reacquire),
        .move_req      (up_move_req),
        .move_dir      (up_move_dir),
        .bins_ready    (up_bins_ready),
        .bins_half     (up_bins_half),
        .tx_start      (up_tx_start),
        .tx_build_half (up_tx_build_half),
        .tx_valid      (up_tx_valid)
    );

    rt_line #(.SIDE(1), .ECHO_TAPS(ECHO_TAPS)) u_dn_line (
        .clk           (clk),
        .scan_en       (scan_en),
        .rst_n         (rst_dp_n),
        .run           (run_dn),
        .sample_count  (sample_count),
        .echo_shift    (echo_shift_dn),
        .rx_shift      (rx_shift_dn),
        .adc_d         (dn_adc_d),
        .dac_d         (dn_dac_func),
        .rxa_claim     (dn_rxa_claim),
        .rxa_en        (dn_line_rxa_en),
        .rxa_addr      (dn_line_rxa_addr),
        .rxa_wdata     (dn_line_rxa_wdata),
        .txb_claim     (dn_txb_claim),
        .txb_en        (dn_line_txb_en),
        .txb_addr      (dn_line_txb_addr),
        .txb_rdata     (dn_line_txb_rdata),
        .fft_req       (fft_req[1]),
        .fft_half      (fft_half[1]),
        .fft_done      (fft_done[1]),
        .acquired      (dn_acquired),
        .reacquire     (dn_reacquire),
        .move_req      (dn_move_req),
        .move_dir      (dn_move_dir),
        .bins_ready    (dn_bins_ready),
        .bins_half     (dn_bins_half),
        .tx_start      (dn_tx_start),
        .tx_build_half (dn_tx_build_half),
        .tx_valid      (dn_tx_valid)
    );

    rt_fft u_fft (
        .clk           (clk),
        .scan_en       (scan_en),
        .rst_n         (rst_dp_n),
        .req           (fft_req),
        .half          (fft_half),
        .done          (fft_done),
        .up_rxa_claim  (up_rxa_claim),
        .dn_rxa_claim  (dn_rxa_claim),
        .up_txb_claim  (up_txb_claim),
        .dn_txb_claim  (dn_txb_claim),
        .up_rxa_en     (fft_up_rxa_en),
        .up_rxa_addr   (fft_up_rxa_addr),
        .up_rxa_wdata  (fft_up_rxa_wdata),
        .up_rxb_en     (fft_up_rxb_en),
        .up_rxb_addr   (fft_up_rxb_addr),
        .up_rxb_rdata  (fft_up_rxb_rdata),
        .up_txa_en     (fft_up_txa_en),
        .up_txa_addr   (fft_up_txa_addr),
        .up_txa_wdata  (fft_up_txa_wdata),
        .up_txb_en     (fft_up_txb_en),
        .up_txb_addr   (fft_up_txb_addr),
        .up_txb_rdata  (fft_up_txb_rdata),
        .dn_rxa_en     (fft_dn_rxa_en),
        .dn_rxa_addr   (fft_dn_rxa_addr),
        .dn_rxa_wdata  (fft_dn_rxa_wdata),
        .dn_rxb_en     (fft_dn_rxb_en),
        .dn_rxb_addr   (fft_dn_rxb_addr),
        .dn_rxb_rdata  (fft_dn_rxb_rdata),
        .dn_txa_en     (fft_dn_txa_en),
        .dn_txa_addr   (fft_dn_txa_addr),
        .dn_txa_wdata  (fft_dn_txa_wdata),
        .dn_txb_en     (fft_dn_txb_en),
        .dn_txb_addr   (fft_dn_txb_addr),
        .dn_txb_rdata  (fft_dn_txb_rdata)
    );

    // port sharing: the first user has priority or the users are exclusive
    rt_buf_wmux u_up_rxa_mux (.a_en(up_line_rxa_en), .a_addr(up_line_rxa_addr), .a_wdata(up_line_rxa_wdata),
                              .b_en(fft_up_rxa_en),  .b_addr(fft_up_rxa_addr),  .b_wdata(fft_up_rxa_wdata),
                              .en(up_rxa_en), .addr(up_rxa_addr), .wdata(up_rxa_wdata));
    rt_buf_wmux u_dn_rxa_mux (.a_en(dn_line_rxa_en), .a_addr(dn_line_rxa_addr), .a_wdata(dn_line_rxa_wdata),
                              .b_en(fft_dn_rxa_en),  .b_addr(fft_dn_rxa_addr),  .b_wdata(fft_dn_rxa_wdata),
                              .en(dn_rxa_en), .addr(dn_rxa_addr), .wdata(dn_rxa_wdata));
    rt_buf_wmux u_up_txa_mux (.a_en(up_tone_txa_en), .a_addr(up_tone_txa_addr), .a_wdata(up_tone_txa_wdata),
                              .b_en(fft_up_txa_en),  .b_addr(fft_up_txa_addr),  .b_wdata(fft_up_txa_wdata),
                              .en(up_txa_en), .addr(up_txa_addr), .wdata(up_txa_wdata));
    rt_buf_wmux u_dn_txa_mux (.a_en(dn_tone_txa_en), .a_addr(dn_tone_txa_addr), .a_wdata(dn_tone_txa_wdata),
                              .b_en(fft_dn_txa_en),  .b_addr(fft_dn_txa_addr),  .b_wdata(fft_dn_txa_wdata),
                              .en(dn_txa_en), .addr(dn_txa_addr), .wdata(dn_txa_wdata));
    rt_buf_rmux u_up_rxb_mux (.a_en(fft_up_rxb_en),  .a_addr(fft_up_rxb_addr),
                              .b_en(up_tone_rxb_en), .b_addr(up_tone_rxb_addr),
                              .en(up_rxb_en), .addr(up_rxb_addr));
    rt_buf_rmux u_dn_rxb_mux (.a_en(fft_dn_rxb_en),  .a_addr(fft_dn_rxb_addr),
                              .b_en(dn_tone_rxb_en), .b_addr(dn_tone_rxb_addr),
                              .en(dn_rxb_en), .addr(dn_rxb_addr));
    rt_buf_rmux u_up_txb_mux (.a_en(up_line_txb_en), .a_addr(up_line_txb_addr),
                              .b_en(fft_up_txb_en),  .b_addr(fft_up_txb_addr),
                              .en(up_txb_en), .addr(up_txb_addr));
    rt_buf_rmux u_dn_txb_mux (.a_en(dn_line_txb_en), .a_addr(dn_line_txb_addr),
                              .b_en(fft_dn_txb_en),  .b_addr(fft_dn_txb_addr),
                              .en(dn_txb_en), .addr(dn_txb_addr));

    // read data goes to every user of a port
    assign fft_up_rxb_rdata  = up_rxb_rdata;
    assign up_tone_rxb_rdata = up_rxb_rdata;
    assign fft_dn_rxb_rdata  = dn_rxb_rdata;
    assign dn_tone_rxb_rdata = dn_rxb_rdata;
    assign up_line_txb_rdata = up_txb_rdata;
    assign fft_up_txb_rdata  = up_txb_rdata;
    assign dn_line_txb_rdata = dn_txb_rdata;
    assign fft_dn_txb_rdata  = dn_txb_rdata;

    // memory BIST controls, broadcast to the collars
    logic        bist_mode;
    logic        bist_port;
    logic        bist_we;
    logic        bist_re;
    logic [9:0]  bist_addr;
    logic [63:0] bist_data;
    logic [63:0] bist_expect;
    logic        bist_check;
    logic        bist_clear;
    logic [7:0]  bist_fail;

    `define RT_BIST_PINS .bist_mode(bist_mode), .bist_port(bist_port), .bist_we(bist_we), .bist_re(bist_re), \
        .bist_addr(bist_addr), .bist_data(bist_data), .bist_expect(bist_expect), .bist_check(bist_check), \
        .bist_clear(bist_clear)

    rt_ram_2p512x32 u_up_rxbuf (.clk(clk), .rst_n(rst_core_n),
        .a_en(up_rxa_en), .a_addr(up_rxa_addr), .a_wdata(up_rxa_wdata),
        .b_en(up_rxb_en), .b_addr(up_rxb_addr), .b_rdata(up_rxb_rdata),
        `RT_BIST_PINS, .bist_fail(bist_fail[0]));
    rt_ram_2p512x32 u_up_txbuf (.clk(clk), .rst_n(rst_core_n),
        .a_en(up_txa_en), .a_addr(up_txa_addr), .a_wdata(up_txa_wdata),
        .b_en(up_txb_en), .b_addr(up_txb_addr), .b_rdata(up_txb_rdata),
        `RT_BIST_PINS, .bist_fail(bist_fail[1]));
    rt_ram_2p512x32 u_dn_rxbuf (.clk(clk), .rst_n(rst_core_n),
        .a_en(dn_rxa_en), .a_addr(dn_rxa_addr), .a_wdata(dn_rxa_wdata),
        .b_en(dn_rxb_en), .b_addr(dn_rxb_addr), .b_rdata(dn_rxb_rdata),
        `RT_BIST_PINS, .bist_fail(bist_fail[2]));
    rt_ram_2p512x32 u_dn_txbuf (.clk(clk), .rst_n(rst_core_n),
        .a_en(dn_txa_en), .a_addr(dn_txa_addr), .a_wdata(dn_txa_wdata),
        .b_en(dn_txb_en), .b_addr(dn_txb_addr), .b_rdata(dn_txb_rdata),
        `RT_BIST_PINS, .bist_fail(bist_fail[3]));

    // tone tables
    logic        up_tones_en,    dn_tones_en;
    logic        up_tones_we,    dn_tones_we;
    logic [7:0]  up_tones_addr,  dn_tones_addr;
    logic [63:0] up_tones_wdata, dn_tones_wdata;
    logic [63:0] up_tones_bm,    dn_tones_bm;
    logic [63:0] up_tones_rdata, dn_tones_rdata;

    rt_ram_1p256x64 u_up_tones (.clk(clk), .rst_n(rst_core_n),
        .en(up_tones_en), .we(up_tones_we), .addr(up_tones_addr), .wdata(up_tones_wdata),
        .bm(up_tones_bm), .rdata(up_tones_rdata),
        `RT_BIST_PINS, .bist_fail(bist_fail[4]));
    rt_ram_1p256x64 u_dn_tones (.clk(clk), .rst_n(rst_core_n),
        .en(dn_tones_en), .we(dn_tones_we), .addr(dn_tones_addr), .wdata(dn_tones_wdata),
        .bm(dn_tones_bm), .rdata(dn_tones_rdata),
        `RT_BIST_PINS, .bist_fail(bist_fail[5]));

    // store-forward buffers
    logic        down_buf_en,    up_buf_en;
    logic        down_buf_we,    up_buf_we;
    logic [9:0]  down_buf_addr,  up_buf_addr;
    logic [63:0] down_buf_wdata, up_buf_wdata;
    logic [63:0] down_buf_bm,    up_buf_bm;
    logic [63:0] down_buf_rdata, up_buf_rdata;

    rt_ram_1p1024x64 u_arq_down_buf (.clk(clk), .rst_n(rst_core_n),
        .en(down_buf_en), .we(down_buf_we), .addr(down_buf_addr), .wdata(down_buf_wdata),
        .bm(down_buf_bm), .rdata(down_buf_rdata),
        `RT_BIST_PINS, .bist_fail(bist_fail[6]));
    rt_ram_1p1024x64 u_arq_up_buf (.clk(clk), .rst_n(rst_core_n),
        .en(up_buf_en), .we(up_buf_we), .addr(up_buf_addr), .wdata(up_buf_wdata),
        .bm(up_buf_bm), .rdata(up_buf_rdata),
        `RT_BIST_PINS, .bist_fail(bist_fail[7]));

    `undef RT_BIST_PINS

    // per-tone unit to hop ARQ: receive bits of side S go to the ARQ leaving S
    `define RT_RXBITS(p) logic p``_start; logic p``_keep; logic p``_train; logic [11:0] p``_cap; logic [9:0] p``_bits; logic [3:0] p``_nbits; \
        logic p``_valid; logic p``_ready; logic p``_end; logic p``_done; logic p``_crc_ok;
    `define RT_TXBITS(p) logic p``_start; logic [11:0] p``_cap; logic p``_map; logic [3:0] p``_map_id; \
        logic [2:0] p``_map_frag; logic [127:0] p``_map_data; logic [9:0] p``_bits; logic p``_valid; \
        logic p``_take; logic [3:0] p``_take_n;
    `define RT_FRAG(p) logic p``_valid; logic [2:0] p``_index; logic [127:0] p``_data; logic p``_taken; \
        logic p``_apply; logic [3:0] p``_map_ack;
    `RT_RXBITS(up_rxf)
    `RT_RXBITS(dn_rxf)
    `RT_TXBITS(up_txf)
    `RT_TXBITS(dn_txf)
    `RT_FRAG(up_frag)
    `RT_FRAG(dn_frag)
    `undef RT_RXBITS
    `undef RT_TXBITS
    `undef RT_FRAG

    logic up_link_up, dn_link_up;

    // status and events
    logic [2:0]  up_state,       dn_state;
    logic        up_map_pending, dn_map_pending;
    logic        up_rx_sel,      dn_rx_sel;
    logic        up_tx_sel,      dn_tx_sel;
    logic [15:0] up_good,        dn_good;
    logic [15:0] up_bad,         dn_bad;
    logic [15:0] up_moves,       dn_moves;
    logic        up_enter_data,  dn_enter_data;
    logic        up_leave_data,  dn_leave_data;

    // SPI tone access
    logic        up_tacc_req,    dn_tacc_req;
    logic        tacc_we;
    logic [7:0]  tacc_addr;
    logic [3:0]  tacc_mask;
    logic [63:0] tacc_wdata;
    logic [63:0] up_tacc_rdata,  dn_tacc_rdata;
    logic        up_tacc_ack,    dn_tacc_ack;
    logic        up_tacc_refused, dn_tacc_refused;

    rt_tone #(.SIDE(0)) u_up_tone (
        .clk            (clk),
        .scan_en        (scan_en),
        .rst_n          (rst_dp_n),
        .run            (run_up),
        .eq_shift_train (eq_shift_train),
        .eq_shift_track (eq_shift_track),
        .train_len      (train_len),
        .map_cap        (map_cap_up),
        .retrain_limit  (retrain_limit),
        .acquired       (up_acquired),
        .reacquire      (up_reacquire),
        .move_req       (up_move_req),
        .move_dir       (up_move_dir),
        .bins_ready     (up_bins_ready),
        .bins_half      (up_bins_half),
        .tx_start       (up_tx_start),
        .tx_build_half  (up_tx_build_half),
        .tx_valid       (up_tx_valid),
        .rxb_en         (up_tone_rxb_en),
        .rxb_addr       (up_tone_rxb_addr),
        .rxb_rdata      (up_tone_rxb_rdata),
        .txa_en         (up_tone_txa_en),
        .txa_addr       (up_tone_txa_addr),
        .txa_wdata      (up_tone_txa_wdata),
        .ifft_req       (fft_req[2]),
        .ifft_half      (fft_half[2]),
        .ifft_done      (fft_done[2]),
        .ram_en         (up_tones_en),
        .ram_we         (up_tones_we),
        .ram_addr       (up_tones_addr),
        .ram_wdata      (up_tones_wdata),
        .ram_bm         (up_tones_bm),
        .ram_rdata      (up_tones_rdata),
        .rx_start       (up_rxf_start),
        .rx_keep        (up_rxf_keep),
        .rx_train       (up_rxf_train),
        .rx_cap         (up_rxf_cap),
        .rx_bits        (up_rxf_bits),
        .rx_nbits       (up_rxf_nbits),
        .rx_valid       (up_rxf_valid),
        .rx_ready       (up_rxf_ready),
        .rx_end         (up_rxf_end),
        .rx_done        (up_rxf_done),
        .rx_crc_ok      (up_rxf_crc_ok),
        .tx_frame_start (up_txf_start),
        .tx_cap         (up_txf_cap),
        .tx_map         (up_txf_map),
        .tx_map_id      (up_txf_map_id),
        .tx_map_frag    (up_txf_map_frag),
        .tx_map_data    (up_txf_map_data),
        .tx_bits        (up_txf_bits),
        .tx_bits_valid  (up_txf_valid),
        .tx_take        (up_txf_take),
        .tx_take_n      (up_txf_take_n),
        .frag_valid     (up_frag_valid),
        .frag_index     (up_frag_index),
        .frag_data      (up_frag_data),
        .frag_taken     (up_frag_taken),
        .frag_apply     (up_frag_apply),
        .frag_map_ack   (up_frag_map_ack),
        .link_up        (up_link_up),
        .state          (up_state),
        .map_pending    (up_map_pending),
        .rx_sel         (up_rx_sel),
        .tx_sel         (up_tx_sel),
        .good_count     (up_good),
        .bad_count      (up_bad),
        .move_count     (up_moves),
        .enter_data     (up_enter_data),
        .leave_data     (up_leave_data),
        .tacc_req       (up_tacc_req),
        .tacc_we        (tacc_we),
        .tacc_addr      (tacc_addr),
        .tacc_mask      (tacc_mask),
        .tacc_wdata     (tacc_wdata),
        .tacc_rdata     (up_tacc_rdata),
        .tacc_ack       (up_tacc_ack),
        .tacc_refused   (up_tacc_refused)
    );

    rt_tone #(.SIDE(1)) u_dn_tone (
        .clk            (clk),
        .scan_en        (scan_en),
        .rst_n          (rst_dp_n),
        .run            (run_dn),
        .eq_shift_train (eq_shift_train),
        .eq_shift_track (eq_shift_track),
        .train_len      (train_len),
        .map_cap        (map_cap_dn),
        .retrain_limit  (retrain_limit),
        .acquired       (dn_acquired),
        .reacquire      (dn_reacquire),
        .move_req       (dn_move_req),
        .move_dir       (dn_move_dir),
        .bins_ready     (dn_bins_ready),
        .bins_half      (dn_bins_half),
        .tx_start       (dn_tx_start),
        .tx_build_half  (dn_tx_build_half),
        .tx_valid       (dn_tx_valid),
        .rxb_en         (dn_tone_rxb_en),
        .rxb_addr       (dn_tone_rxb_addr),
        .rxb_rdata      (dn_tone_rxb_rdata),
        .txa_en         (dn_tone_txa_en),
        .txa_addr       (dn_tone_txa_addr),
        .txa_wdata      (dn_tone_txa_wdata),
        .ifft_req       (fft_req[3]),
        .ifft_half      (fft_half[3]),
        .ifft_done      (fft_done[3]),
        .ram_en         (dn_tones_en),
        .ram_we         (dn_tones_we),
        .ram_addr       (dn_tones_addr),
        .ram_wdata      (dn_tones_wdata),
        .ram_bm         (dn_tones_bm),
        .ram_rdata      (dn_tones_rdata),
        .rx_start       (dn_rxf_start),
        .rx_keep        (dn_rxf_keep),
        .rx_train       (dn_rxf_train),
        .rx_cap         (dn_rxf_cap),
        .rx_bits        (dn_rxf_bits),
        .rx_nbits       (dn_rxf_nbits),
        .rx_valid       (dn_rxf_valid),
        .rx_ready       (dn_rxf_ready),
        .rx_end         (dn_rxf_end),
        .rx_done        (dn_rxf_done),
        .rx_crc_ok      (dn_rxf_crc_ok),
        .tx_frame_start (dn_txf_start),
        .tx_cap         (dn_txf_cap),
        .tx_map         (dn_txf_map),
        .tx_map_id      (dn_txf_map_id),
        .tx_map_frag    (dn_txf_map_frag),
        .tx_map_data    (dn_txf_map_data),
        .tx_bits        (dn_txf_bits),
        .tx_bits_valid  (dn_txf_valid),
        .tx_take        (dn_txf_take),
        .tx_take_n      (dn_txf_take_n),
        .frag_valid     (dn_frag_valid),
        .frag_index     (dn_frag_index),
        .frag_data      (dn_frag_data),
        .frag_taken     (dn_frag_taken),
        .frag_apply     (dn_frag_apply),
        .frag_map_ack   (dn_frag_map_ack),
        .link_up        (dn_link_up),
        .state          (dn_state),
        .map_pending    (dn_map_pending),
        .rx_sel         (dn_rx_sel),
        .tx_sel         (dn_tx_sel),
        .good_count     (dn_good),
        .bad_count      (dn_bad),
        .move_count     (dn_moves),
        .enter_data     (dn_enter_data),
        .leave_data     (dn_leave_data),
        .tacc_req       (dn_tacc_req),
        .tacc_we        (tacc_we),
        .tacc_addr      (tacc_addr),
        .tacc_mask      (tacc_mask),
        .tacc_wdata     (tacc_wdata),
        .tacc_rdata     (dn_tacc_rdata),
        .tacc_ack       (dn_tacc_ack),
        .tacc_refused   (dn_tacc_refused)
    );

    // hop ARQ: u_arq_down receives on the uphole side and sends on the downhole side
    logic        up_hop_valid,   dn_hop_valid;
    logic [1:0]  up_hop_type,    dn_hop_type;
    logic        up_hop_synced,  dn_hop_synced;
    logic [15:0] up_hop_seq,     dn_hop_seq;
    logic [15:0] up_hop_ack,     dn_hop_ack;
    logic [15:0] up_hop_rcv_next, dn_hop_rcv_next;
    logic        up_hop_got_sync, dn_hop_got_sync;
    logic [3:0]  up_hop_map_applied, dn_hop_map_applied;
    logic [13:0] down_level,     up_level;
    logic        down_full,      up_full;
    logic [15:0] up_resent,      dn_resent;
    logic        up_synced,      dn_synced;

    rt_arq #(.DIRECTION(0)) u_arq_down (
        .clk             (clk),
        .scan_en         (scan_en),
        .rst_n           (rst_dp_n),
        .rx_link_up      (up_link_up),
        .rx_start        (up_rxf_start),
        .rx_keep         (up_rxf_keep),
        .rx_train        (up_rxf_train),
        .rx_cap          (up_rxf_cap),
        .rx_bits         (up_rxf_bits),
        .rx_nbits        (up_rxf_nbits),
        .rx_valid        (up_rxf_valid),
        .rx_ready        (up_rxf_ready),
        .rx_end          (up_rxf_end),
        .rx_done         (up_rxf_done),
        .rx_crc_ok       (up_rxf_crc_ok),
        .frag_valid      (up_frag_valid),
        .frag_index      (up_frag_index),
        .frag_data       (up_frag_data),
        .frag_taken      (up_frag_taken),
        .frag_apply      (up_frag_apply),
        .frag_map_ack    (up_frag_map_ack),
        .rxh_valid       (up_hop_valid),
        .rxh_type        (up_hop_type),
        .rxh_synced      (up_hop_synced),
        .rxh_seq         (up_hop_seq),
        .rxh_ack         (up_hop_ack),
        .rxh_rcv_next    (up_hop_rcv_next),
        .rxh_got_sync    (up_hop_got_sync),
        .rxh_map_applied (up_hop_map_applied),
        .tx_link_up      (dn_link_up),
        .tx_start        (dn_txf_start),
        .tx_cap          (dn_txf_cap),
        .tx_map          (dn_txf_map),
        .tx_map_id       (dn_txf_map_id),
        .tx_map_frag     (dn_txf_map_frag),
        .tx_map_data     (dn_txf_map_data),
        .tx_bits         (dn_txf_bits),
        .tx_valid        (dn_txf_valid),
        .tx_take         (dn_txf_take),
        .tx_take_n       (dn_txf_take_n),
        .txh_valid       (dn_hop_valid),
        .txh_type        (dn_hop_type),
        .txh_synced      (dn_hop_synced),
        .txh_seq         (dn_hop_seq),
        .txh_ack         (dn_hop_ack),
        .txh_rcv_next    (dn_hop_rcv_next),
        .txh_got_sync    (dn_hop_got_sync),
        .txh_map_applied (dn_hop_map_applied),
        .buf_en          (down_buf_en),
        .buf_we          (down_buf_we),
        .buf_addr        (down_buf_addr),
        .buf_wdata       (down_buf_wdata),
        .buf_bm          (down_buf_bm),
        .buf_rdata       (down_buf_rdata),
        .level           (down_level),
        .full            (down_full),
        .resent_count    (dn_resent),
        .synced          (dn_synced)
    );

    rt_arq #(.DIRECTION(1)) u_arq_up (
        .clk             (clk),
        .scan_en         (scan_en),
        .rst_n           (rst_dp_n),
        .rx_link_up      (dn_link_up),
        .rx_start        (dn_rxf_start),
        .rx_keep         (dn_rxf_keep),
        .rx_train        (dn_rxf_train),
        .rx_cap          (dn_rxf_cap),
        .rx_bits         (dn_rxf_bits),
        .rx_nbits        (dn_rxf_nbits),
        .rx_valid        (dn_rxf_valid),
        .rx_ready        (dn_rxf_ready),
        .rx_end          (dn_rxf_end),
        .rx_done         (dn_rxf_done),
        .rx_crc_ok       (dn_rxf_crc_ok),
        .frag_valid      (dn_frag_valid),
        .frag_index      (dn_frag_index),
        .frag_data       (dn_frag_data),
        .frag_taken      (dn_frag_taken),
        .frag_apply      (dn_frag_apply),
        .frag_map_ack    (dn_frag_map_ack),
        .rxh_valid       (dn_hop_valid),
        .rxh_type        (dn_hop_type),
        .rxh_synced      (dn_hop_synced),
        .rxh_seq         (dn_hop_seq),
        .rxh_ack         (dn_hop_ack),
        .rxh_rcv_next    (dn_hop_rcv_next),
        .rxh_got_sync    (dn_hop_got_sync),
        .rxh_map_applied (dn_hop_map_applied),
        .tx_link_up      (up_link_up),
        .tx_start        (up_txf_start),
        .tx_cap          (up_txf_cap),
        .tx_map          (up_txf_map),
        .tx_map_id       (up_txf_map_id),
        .tx_map_frag     (up_txf_map_frag),
        .tx_map_data     (up_txf_map_data),
        .tx_bits         (up_txf_bits),
        .tx_valid        (up_txf_valid),
        .tx_take         (up_txf_take),
        .tx_take_n       (up_txf_take_n),
        .txh_valid       (up_hop_valid),
        .txh_type        (up_hop_type),
        .txh_synced      (up_hop_synced),
        .txh_seq         (up_hop_seq),
        .txh_ack         (up_hop_ack),
        .txh_rcv_next    (up_hop_rcv_next),
        .txh_got_sync    (up_hop_got_sync),
        .txh_map_applied (up_hop_map_applied),
        .buf_en          (up_buf_en),
        .buf_we          (up_buf_we),
        .buf_addr        (up_buf_addr),
        .buf_wdata       (up_buf_wdata),
        .buf_bm          (up_buf_bm),
        .buf_rdata       (up_buf_rdata),
        .level           (up_level),
        .full            (up_full),
        .resent_count    (up_resent),
        .synced          (up_synced)
    );

    // memory BIST controller
    logic       mbist_select;
    logic       mbist_run_toggle;
    logic       mbist_invert;
    logic       mbist_busy;
    logic       mbist_done;
    logic [7:0] mbist_pass;

    rt_mbist u_mbist (
        .clk              (clk),
        .scan_en          (scan_en),
        .rst_n            (rst_core_n),
        .test_mode        (test_mode),
        .mbist_select     (mbist_select),
        .mbist_run_toggle (mbist_run_toggle),
        .mbist_invert     (mbist_invert),
        .mbist_hold       (mbist_hold),
        .bist_mode        (bist_mode),
        .bist_port        (bist_port),
        .bist_we          (bist_we),
        .bist_re          (bist_re),
        .bist_addr        (bist_addr),
        .bist_data        (bist_data),
        .bist_expect      (bist_expect),
        .bist_check       (bist_check),
        .bist_clear       (bist_clear),
        .bist_fail        (bist_fail),
        .busy             (mbist_busy),
        .done             (mbist_done),
        .pass             (mbist_pass)
    );

    // SPI register port
    logic spi_miso_func;
    logic irq_func;

    rt_spi u_spi (
        .clk             (clk),
        .scan_en         (scan_en),
        .rst_n           (rst_core_n),
        .test_mode       (test_mode),
        .spi_clk         (spi_clk),
        .spi_cs_n        (spi_cs_n),
        .spi_mosi        (spi_mosi),
        .spi_miso        (spi_miso_func),
        .irq             (irq_func),
        .run_up          (run_up),
        .run_dn          (run_dn),
        .echo_shift_up   (echo_shift_up),
        .echo_shift_dn   (echo_shift_dn),
        .rx_shift_up     (rx_shift_up),
        .rx_shift_dn     (rx_shift_dn),
        .eq_shift_train  (eq_shift_train),
        .eq_shift_track  (eq_shift_track),
        .train_len       (train_len),
        .map_cap_up      (map_cap_up),
        .map_cap_dn      (map_cap_dn),
        .retrain_limit   (retrain_limit),
        .up_state        (up_state),
        .dn_state        (dn_state),
        .up_map_pending  (up_map_pending),
        .dn_map_pending  (dn_map_pending),
        .up_synced       (up_synced),
        .dn_synced       (dn_synced),
        .up_rx_sel       (up_rx_sel),
        .up_tx_sel       (up_tx_sel),
        .dn_rx_sel       (dn_rx_sel),
        .dn_tx_sel       (dn_tx_sel),
        .up_good         (up_good),
        .dn_good         (dn_good),
        .up_bad          (up_bad),
        .dn_bad          (dn_bad),
        .up_resent       (up_resent),
        .dn_resent       (dn_resent),
        .up_moves        (up_moves),
        .dn_moves        (dn_moves),
        .down_level      (down_level),
        .up_level        (up_level),
        .up_enter_data   (up_enter_data),
        .up_leave_data   (up_leave_data),
        .dn_enter_data   (dn_enter_data),
        .dn_leave_data   (dn_leave_data),
        .down_full       (down_full),
        .up_full         (up_full),
        .mbist_done      (mbist_done),
        .mbist_pass      (mbist_pass),
        .up_tacc_req     (up_tacc_req),
        .dn_tacc_req     (dn_tacc_req),
        .tacc_we         (tacc_we),
        .tacc_addr       (tacc_addr),
        .tacc_mask       (tacc_mask),
        .tacc_wdata      (tacc_wdata),
        .up_tacc_rdata   (up_tacc_rdata),
        .dn_tacc_rdata   (dn_tacc_rdata),
        .up_tacc_ack     (up_tacc_ack),
        .dn_tacc_ack     (dn_tacc_ack),
        .up_tacc_refused (up_tacc_refused),
        .dn_tacc_refused (dn_tacc_refused)
    );

    // test access port and boundary scan
    logic [57:0] bsr_capture;
    logic [57:0] bsr_update;
    logic        extest;

    rt_tap u_tap (
        .tck              (tap_tck),
        .tms              (tap_tms),
        .tdi              (tap_tdi),
        .trst_n           (tap_trst_n),
        .tdo              (tap_tdo),
        .tdo_en           (tap_tdo_en),
        .bsr_capture      (bsr_capture),
        .bsr_update       (bsr_update),
        .extest           (extest),
        .mbist_select     (mbist_select),
        .mbist_run_toggle (mbist_run_toggle),
        .mbist_invert     (mbist_invert),
        .mbist_busy       (mbist_busy),
        .mbist_done       (mbist_done),
        .mbist_pass       (mbist_pass)
    );

    // scan outputs, tied here and joined to the chain ends by the flow
    logic [23:0] scan_out;

    for (genvar i = 0; i < 24; i++) begin : g_scan_out
        rt_scan_port u_scan_port (.z(scan_out[i]));
    end

    // output selection: scan in test mode, boundary scan in EXTEST
    logic [11:0] up_dac_norm;
    logic [11:0] dn_dac_norm;

    assign up_dac_norm = extest ? bsr_update[39:28] : up_dac_func;
    assign dn_dac_norm = extest ? bsr_update[51:40] : dn_dac_func;
    assign up_dac_d    = test_mode ? scan_out[11:0]  : up_dac_norm;
    assign dn_dac_d    = test_mode ? scan_out[23:12] : dn_dac_norm;
    assign up_adc_clk  = extest ? bsr_update[52] : up_adc_clk_core;
    assign up_dac_clk  = extest ? bsr_update[53] : up_dac_clk_core;
    assign dn_adc_clk  = extest ? bsr_update[54] : dn_adc_clk_core;
    assign dn_dac_clk  = extest ? bsr_update[55] : dn_dac_clk_core;
    assign spi_miso    = extest ? bsr_update[56] : spi_miso_func;
    assign irq         = extest ? bsr_update[57] : irq_func;

    assign bsr_capture = {irq_func, spi_miso_func,
                          dn_dac_clk_core, dn_adc_clk_core, up_dac_clk_core, up_adc_clk_core,
                          dn_dac_func, up_dac_func,
                          spi_mosi, spi_cs_n, spi_sck, rst_n,
                          dn_adc_d, up_adc_d};

endmodule
