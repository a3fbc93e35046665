module rt_arq #(
    parameter int DIRECTION = 0
) (
    input  logic         clk,
    input  logic         scan_en,
    input  logic         rst_n,

    // deframer of the receiving hop
    input  logic         rx_link_up,
    input  logic         rx_start,
    input  logic         rx_keep,
    input  logic         rx_train,
    input  logic [11:0]  rx_cap,
    input  logic [9:0]   rx_bits,
    input  logic [3:0]   rx_nbits,
    input  logic         rx_valid,
    output logic         rx_ready,
    input  logic         rx_end,
    output logic         rx_done,
    output logic         rx_crc_ok,
    output logic         frag_valid,
    output logic [2:0]   frag_index,
    output logic [127:0] frag_data,
    input  logic         frag_taken,
    output logic         frag_apply,
    output logic [3:0]   frag_map_ack,
    output logic         rxh_valid,
    output logic [1:0]   rxh_type,
    output logic         rxh_synced,
    output logic [15:0]  rxh_seq,
    output logic [15:0]  rxh_ack,
    output logic [15:0]  rxh_rcv_next,
    output logic         rxh_got_sync,
    output logic [3:0]   rxh_map_applied,

    // framer of the sending hop
    input  logic         tx_link_up,
    input  logic         tx_start,
    input  logic [11:0]  tx_cap,
    input  logic         tx_map,
    input  logic [3:0]   tx_map_id,
    input  logic [2:0]   tx_map_frag,
    input  logic [127:0] tx_map_data,
    output logic [9:0]   tx_bits,
    output logic         tx_valid,
    input  logic         tx_take,
    input  logic [3:0]   tx_take_n,
    input  logic         txh_valid,
    input  logic [1:0]   txh_type,
    input  logic         txh_synced,
    input  logic [15:0]  txh_seq,
    input  logic [15:0]  txh_ack,
    input  logic [15:0]  txh_rcv_next,
    input  logic         txh_got_sync,
    input  logic [3:0]   txh_map_applied,

    // store-forward buffer of this direction
    output logic         buf_en,
    output logic         buf_we,
    output logic [9:0]   buf_addr,
    output logic [63:0]  buf_wdata,
    output logic [63:0]  buf_bm,
    input  logic [63:0]  buf_rdata,

    output logic [13:0]  level,
    output logic         full,
    output logic [15:0]  resent_count,
    output logic         synced
);

    logic        wr_en;
    logic [12:0] wr_addr;
    logic [7:0]  wr_byte;
    logic        commit;
    logic [8:0]  commit_bytes;
    logic        free;
    logic [12:0] free_bytes;
    logic        rd_req;
    logic [9:0]  rd_word;
    logic        rd_grant;

    rt_arq_rx u_rx (
        .clk             (clk),
        .scan_en         (scan_en),
        .rst_n           (rst_n),
        .link_up         (rx_link_up),
        .start           (rx_start),
        .keep            (rx_keep),
        .train           (rx_train),
        .cap             (rx_cap),
        .bits            (rx_bits),
        .nbits           (rx_nbits),
        .valid           (rx_valid),
        .ready           (rx_ready),
        .last            (rx_end),
        .done            (rx_done),
        .crc_ok          (rx_crc_ok),
        .frag_valid      (frag_valid),
        .frag_index      (frag_index),
        .frag_data       (frag_data),
        .frag_taken      (frag_taken),
        .frag_apply      (frag_apply),
        .frag_map_ack    (frag_map_ack),
        .hop_valid       (rxh_valid),
        .hop_type        (rxh_type),
        .hop_synced      (rxh_synced),
        .hop_seq         (rxh_seq),
        .hop_ack         (rxh_ack),
        .hop_rcv_next    (rxh_rcv_next),
        .hop_got_sync    (rxh_got_sync),
        .hop_map_applied (rxh_map_applied),
        .level           (level),
        .wr_en           (wr_en),
        .wr_addr         (wr_addr),
        .wr_byte         (wr_byte),
        .commit          (commit),
        .commit_bytes    (commit_bytes)
    );

    rt_arq_tx u_tx (
        .clk             (clk),
        .scan_en         (scan_en),
        .rst_n           (rst_n),
        .link_up         (tx_link_up),
        .start           (tx_start),
        .cap             (tx_cap),
        .map             (tx_map),
        .map_id          (tx_map_id),
        .map_frag        (tx_map_frag),
        .map_data        (tx_map_data),
        .bits            (tx_bits),
        .bits_valid      (tx_valid),
        .take            (tx_take),
        .take_n          (tx_take_n),
        .hop_valid       (txh_valid),
        .hop_type        (txh_type),
        .hop_synced      (txh_synced),
        .hop_ack         (txh_ack),
        .hop_rcv_next    (txh_rcv_next),
        .hop_got_sync    (txh_got_sync),
        .hop_map_applied (txh_map_applied),
        .level           (level),
        .free            (free),
        .free_bytes      (free_bytes),
        .rd_req          (rd_req),
        .rd_word         (rd_word),
        .rd_grant        (rd_grant),
        .rd_data         (buf_rdata),
        .resent_count    (resent_count),
        .synced          (synced)
    );

    // buffer port, registered toward the macro with no logic after the registers; a write
    // wins and the read waits
    logic       port_en;
    logic       port_we;
    logic [9:0] port_addr;
    logic [7:0] port_byte;
    logic [7:0] port_lanes;

    assign rd_grant = rd_req && !wr_en;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            port_en    <= 1'b0;
            port_we    <= 1'b0;
            port_addr  <= '0;
            port_byte  <= '0;
            port_lanes <= '0;
        end else begin
            port_en    <= wr_en || rd_req;
            port_we    <= wr_en;
            port_addr  <= wr_en ? wr_addr[12:3] : rd_word;
            port_byte  <= wr_byte;
            port_lanes <= 8'd1 << wr_addr[2:0];
        end
    end

    assign buf_en    = port_en;
    assign buf_we    = port_we;
    assign buf_addr  = port_addr;
    assign buf_wdata = {8{port_byte}};

    for (genvar lane = 0; lane < 8; lane++) begin : g_lane
        assign buf_bm[8 * lane +: 8] = {8{port_lanes[lane]}};
    end

    // bytes held: accepted on the receiving hop and not yet acknowledged on the sending hop
    logic [13:0] level_in;
    logic [13:0] level_out;

    assign level_in  = commit ? 14'(commit_bytes) : 14'd0;
    assign level_out = free ? 14'(free_bytes) : 14'd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            level <= '0;
        end else begin
            level <= level + level_in - level_out;
        end
    end

    // full while a frame at full load would no longer fit
    assign full = (level > 14'(8192 - 308));

endmodule
