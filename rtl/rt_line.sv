module rt_line #(
    parameter int SIDE      = 0,
    parameter int ECHO_TAPS = 32
) (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        rst_n,
    input  logic        run,
    input  logic [5:0]  sample_count,
    input  logic [3:0]  echo_shift,
    input  logic [2:0]  rx_shift,
    input  logic [11:0] adc_d,
    output logic [11:0] dac_d,
    output logic        rxa_claim,
    output logic        rxa_en,
    output logic [8:0]  rxa_addr,
    output logic [31:0] rxa_wdata,
    output logic        txb_claim,
    output logic        txb_en,
    output logic [8:0]  txb_addr,
    input  logic [31:0] txb_rdata,
    output logic        fft_req,
    output logic        fft_half,
    input  logic        fft_done,
    output logic        acquired,
    input  logic        reacquire,
    input  logic        move_req,
    input  logic        move_dir,
    output logic        bins_ready,
    output logic        bins_half,
    output logic        tx_start,
    output logic        tx_build_half,
    input  logic        tx_valid
);

    // local copy of the sample counter, which comes from the far corner of the die. Each side keeps
    // its own register, so synthesis must not merge the two copies.
    logic [5:0] previous_count;
    logic       count_valid;

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            previous_count <= 6'd0;
            count_valid    <= 1'b0;
        end else begin
            previous_count <= sample_count;
            count_valid    <= 1'b1;
        end
    end

    // sample schedule, each slot registered from the count two cycles ahead of the copy
    logic dac_launch;
    logic tx_claim_slot;
    logic adc_capture;
    logic tx_load_slot;
    logic rx_claim_slot;
    logic sample_slot;
    logic rx_step_slot;
    logic window_slot;
    logic decide_slot;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dac_launch    <= 1'b0;
            tx_claim_slot <= 1'b0;
            adc_capture   <= 1'b0;
            tx_load_slot  <= 1'b0;
            rx_claim_slot <= 1'b0;
            sample_slot   <= 1'b0;
            rx_step_slot  <= 1'b0;
            window_slot   <= 1'b0;
            decide_slot   <= 1'b0;
        end else begin
            dac_launch    <= count_valid && previous_count == 6'd7;
            tx_claim_slot <= count_valid && previous_count == 6'd14;
            adc_capture   <= count_valid && previous_count == 6'd17;
            tx_load_slot  <= count_valid && previous_count == 6'd18;
            rx_claim_slot <= count_valid && previous_count == 6'd19;
            sample_slot   <= count_valid && previous_count == 6'd20;
            rx_step_slot  <= count_valid && previous_count == 6'd21;
            window_slot   <= count_valid && previous_count == 6'd22;
            decide_slot   <= count_valid && previous_count == 6'd23;
        end
    end

    // converter registers
    logic [11:0] adc_word;
    logic [11:0] launch_word;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            adc_word <= 12'd0;
        end else if (adc_capture) begin
            adc_word <= adc_d;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dac_d <= 12'd0;
        end else if (dac_launch) begin
            dac_d <= launch_word;
        end
    end

    // echo canceller
    logic [11:0] next_word;
    logic [13:0] cancelled;

    generate
        if (SIDE == 0) begin : g_up
            rt_echo #(.ECHO_TAPS(ECHO_TAPS)) u_up_echo (
                .clk          (clk),
                .scan_en      (scan_en),
                .rst_n        (rst_n),
                .previous_count (previous_count),
                .count_valid    (count_valid),
                .adapt          (run),
                .echo_shift   (echo_shift),
                .adc_word     (adc_word),
                .next_word    (next_word),
                .launch_word  (launch_word),
                .cancelled    (cancelled)
            );
        end else begin : g_dn
            rt_echo #(.ECHO_TAPS(ECHO_TAPS)) u_dn_echo (
                .clk          (clk),
                .scan_en      (scan_en),
                .rst_n        (rst_n),
                .previous_count (previous_count),
                .count_valid    (count_valid),
                .adapt          (run),
                .echo_shift   (echo_shift),
                .adc_word     (adc_word),
                .next_word    (next_word),
                .launch_word  (launch_word),
                .cancelled    (cancelled)
            );
        end
    endgenerate

    // transmit symbol: samples 480 to 511 of the half as the cyclic prefix, then 0 to 511
    logic [9:0]  tx_index;
    logic        tx_running;
    logic        tx_wrap;
    logic        play_half;
    logic        play_valid;
    logic        tx_built;
    logic [7:0]  tx_word;
    logic [8:0]  tx_body_word;
    logic        tx_clk;
    logic [11:0] tx_odd;
    logic [11:0] rdata_low;
    logic [11:0] rdata_high;

    assign tx_wrap      = tx_index == 10'd543 || !tx_running;
    assign tx_body_word = tx_index[9:1] - 9'd16;
    assign tx_word      = (tx_index < 10'd32) ? {4'hf, tx_index[4:1]} : tx_body_word[7:0];
    assign txb_addr     = {play_half, tx_word};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            txb_claim <= 1'b0;
            txb_en    <= 1'b0;
        end else begin
            txb_claim <= tx_claim_slot && run && play_valid && !tx_index[0];
            txb_en    <= txb_claim;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tx_index      <= 10'd0;
            tx_running    <= 1'b0;
            play_half     <= 1'b0;
            play_valid    <= 1'b0;
            tx_built      <= 1'b0;
            tx_start      <= 1'b0;
            tx_build_half <= 1'b0;
        end else begin
            tx_start <= 1'b0;
            if (!run) begin
                tx_index      <= 10'd0;
                tx_running    <= 1'b0;
                play_half     <= 1'b0;
                play_valid    <= 1'b0;
                tx_built      <= 1'b0;
                tx_build_half <= 1'b0;
            end else if (tx_load_slot && tx_wrap) begin
                tx_index      <= 10'd0;
                tx_running    <= 1'b1;
                play_half     <= !play_half;
                play_valid    <= tx_built || tx_valid;
                tx_built      <= 1'b0;
                tx_start      <= 1'b1;
                tx_build_half <= play_half;
            end else begin
                if (tx_load_slot) begin
                    tx_index <= tx_index + 10'd1;
                end
                if (tx_valid) begin
                    tx_built <= 1'b1;
                end
            end
        end
    end

    // dac words, read data arrives two cycles after the read
    function automatic logic [11:0] sat12(input logic [15:0] value);
        if (value[15] && !(&value[14:11])) begin
            return 12'h800;
        end else if (!value[15] && (|value[14:11])) begin
            return 12'h7ff;
        end else begin
            return value[11:0];
        end
    endfunction

    assign rdata_low  = (run && play_valid) ? sat12(txb_rdata[15:0]) : 12'd0;
    assign rdata_high = (run && play_valid) ? sat12(txb_rdata[31:16]) : 12'd0;

    rt_clock_gate u_tx_gate (
        .clk     (clk),
        .en      (tx_load_slot),
        .scan_en (scan_en),
        .gclk    (tx_clk)
    );

    // tx_odd is reloaded at every sample, but only the copy taken at an even index is used
    always_ff @(posedge tx_clk or negedge rst_n) begin
        if (!rst_n) begin
            next_word <= 12'd0;
            tx_odd    <= 12'd0;
        end else begin
            next_word <= tx_index[0] ? tx_odd : rdata_low;
            tx_odd    <= rdata_high;
        end
    end

    // sign history and running correlation over the cyclic prefix
    logic [20:0]  rx_scaled;
    logic [543:0] sign_history;
    logic         sign_clk;
    logic         sign_new;
    logic         pair_enter;
    logic         pair_leave;
    logic [5:0]   mismatch_count;
    logic         loud_new;
    logic         loud_last;

    assign sign_new   = cancelled[13];
    assign pair_enter = sign_new != sign_history[511];
    assign pair_leave = sign_history[31] != sign_history[543];

    rt_clock_gate u_sign_gate (
        .clk     (clk),
        .en      (sample_slot),
        .scan_en (scan_en),
        .gclk    (sign_clk)
    );

    always_ff @(posedge sign_clk or negedge rst_n) begin
        if (!rst_n) begin
            sign_history <= '0;
        end else begin
            sign_history <= {sign_history[542:0], sign_new};
        end
    end

    // a sample carries signal when its stored value (e << RX_SHIFT) lies outside -256 to 255; the
    // canceller's residue of the side's own transmit signal and the line noise stay inside
    assign loud_new = (|rx_scaled[20:8]) && !(&rx_scaled[20:8]);

    always_ff @(posedge sign_clk or negedge rst_n) begin
        if (!rst_n) begin
            loud_last <= 1'b0;
        end else begin
            loud_last <= loud_new;
        end
    end

    // unequal pairs, so c = 32 - 2 mismatch_count
    always_ff @(posedge sign_clk or negedge rst_n) begin
        if (!rst_n) begin
            mismatch_count <= 6'd0;
        end else if (pair_enter && !pair_leave) begin
            mismatch_count <= mismatch_count + 6'd1;
        end else if (!pair_enter && pair_leave) begin
            mismatch_count <= mismatch_count - 6'd1;
        end
    end

    // receive sequencer
    localparam logic [1:0] RX_SEARCH = 2'd0;
    localparam logic [1:0] RX_DROP   = 2'd1;
    localparam logic [1:0] RX_STORE  = 2'd2;

    logic [1:0] rx_state;
    logic [9:0] rx_count;
    logic       rx_half;
    logic       move_pending;
    logic       move_later;
    logic       restart;
    logic       storing;
    logic       store_last;
    logic [9:0] drop_length;

    assign restart    = !run || reacquire;
    assign storing    = rx_state == RX_STORE;
    assign store_last = rx_count[8:0] == 9'd511;
    assign acquired   = rx_state != RX_SEARCH;

    always_comb begin
        if (!move_pending) begin
            drop_length = 10'd32;
        end else if (move_later) begin
            drop_length = 10'd33;
        end else begin
            drop_length = 10'd31;
        end
    end

    // acquisition windows
    logic       search_clk;
    logic       searching;
    logic [9:0]  window_pos;
    logic [5:0]  match_count;
    logic [5:0]  peak_matches;
    logic [9:0]  loud_count;
    logic [9:0]  peak_pos;
    logic [9:0]  peak_end;
    logic [9:0]  last_pos;
    logic [9:0]  peak_span;
    logic [10:0] peak_sum;
    logic [9:0]  peak_centre;
    logic        decide;
    logic [1:0]  agree_count;
    logic        window_end;
    logic        peak_strong;
    logic        peak_near;
    logic [9:0]  pos_diff;
    logic        lock;
    logic [9:0]  first_drop;

    assign searching   = rx_state == RX_SEARCH;
    assign window_end  = searching && window_slot && window_pos == 10'd0;
    assign decide      = searching && decide_slot && window_pos == 10'd0;
    assign match_count = 6'd32 - mismatch_count;
    // a window counts only when at least half of its samples carry signal, so that a silent far end
    // leaves no position for the residue of the side's own cyclic prefix to take
    assign peak_strong = peak_matches >= 6'd28 && loud_count >= 10'd272;
    assign pos_diff    = peak_pos - last_pos;

    // equal maxima spread around the true peak, so the window takes the middle of the first and last, across the wrap
    assign peak_span   = peak_end - peak_pos;
    assign peak_sum    = (peak_span > 10'd272) ? {1'b0, peak_pos} + {1'b0, peak_end} + 11'd544
                                               : {1'b0, peak_pos} + {1'b0, peak_end};
    assign peak_centre = (peak_sum[10:1] >= 10'd544) ? peak_sum[10:1] - 10'd544 : peak_sum[10:1];
    // consecutive windows of a far end that sends A, A, B, B fall 2 samples apart
    assign peak_near = pos_diff == 10'd0 || pos_diff == 10'd1 || pos_diff == 10'd2 || pos_diff == 10'h3ff
                    || pos_diff == 10'h3fe || pos_diff == 10'd543 || pos_diff == 10'd542 || pos_diff == 10'd481
                    || pos_diff == 10'd482;
    assign lock      = peak_strong && peak_near && agree_count == 2'd2;

    // the peak is the last sample of a far-end symbol, and the window starts 29 samples after it
    assign first_drop = (peak_pos >= 10'd3) ? peak_pos + 10'd29 : peak_pos + 10'd573;

    rt_clock_gate u_search_gate (
        .clk     (clk),
        .en      (restart || (searching && (rx_step_slot || window_slot || decide_slot))),
        .scan_en (scan_en),
        .gclk    (search_clk)
    );

    always_ff @(posedge search_clk or negedge rst_n) begin
        if (!rst_n) begin
            window_pos   <= 10'd0;
            peak_matches <= 6'd0;
            loud_count   <= 10'd0;
            peak_pos     <= 10'd0;
            peak_end     <= 10'd0;
            last_pos     <= 10'd0;
            agree_count  <= 2'd0;
        end else if (restart) begin
            window_pos   <= 10'd0;
            peak_matches <= 6'd0;
            loud_count   <= 10'd0;
            agree_count  <= 2'd0;
        end else if (rx_step_slot) begin
            loud_count <= loud_count + {9'd0, loud_last};
            if (match_count > peak_matches) begin
                peak_matches <= match_count;
                peak_pos     <= window_pos;
                peak_end     <= window_pos;
            end else if (match_count == peak_matches) begin
                peak_end <= window_pos;
            end
            window_pos <= (window_pos == 10'd543) ? 10'd0 : window_pos + 10'd1;
        end else if (window_end) begin
            peak_pos <= peak_centre;
        end else if (decide) begin
            peak_matches <= 6'd0;
            loud_count   <= 10'd0;
            if (!peak_strong) begin
                agree_count <= 2'd0;
            end else begin
                last_pos <= peak_pos;
                if (lock) begin
                    agree_count <= 2'd0;
                end else if (agree_count != 2'd0 && peak_near) begin
                    agree_count <= agree_count + 2'd1;
                end else begin
                    agree_count <= 2'd1;
                end
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rx_state     <= RX_SEARCH;
            rx_count     <= 10'd0;
            rx_half      <= 1'b0;
            move_pending <= 1'b0;
            move_later   <= 1'b0;
            fft_req      <= 1'b0;
            fft_half     <= 1'b0;
        end else begin
            if (fft_done) begin
                fft_req <= 1'b0;
            end

            if (restart) begin
                rx_state     <= RX_SEARCH;
                move_pending <= 1'b0;
            end else begin
                if (move_req && !searching) begin
                    move_pending <= 1'b1;
                    move_later   <= move_dir;
                end

                if (decide && lock) begin
                    rx_state <= RX_DROP;
                    rx_count <= first_drop;
                end else if (rx_step_slot && rx_state == RX_DROP) begin
                    if (rx_count == 10'd1) begin
                        rx_state <= RX_STORE;
                        rx_count <= 10'd0;
                    end else begin
                        rx_count <= rx_count - 10'd1;
                    end
                end else if (rx_step_slot && storing) begin
                    if (store_last) begin
                        rx_state <= RX_DROP;
                        rx_count <= drop_length;
                        rx_half  <= !rx_half;
                        fft_req  <= 1'b1;
                        fft_half <= rx_half;
                        if (!move_req) begin
                            move_pending <= 1'b0;
                        end
                    end else begin
                        rx_count <= rx_count + 10'd1;
                    end
                end
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bins_ready <= 1'b0;
        end else begin
            bins_ready <= fft_req && fft_done;
        end
    end

    assign bins_half = fft_half;

    // receive words: two samples a word, written one cycle after the claim
    logic [15:0] rx_sample;
    logic        rx_low_clk;
    logic        rx_high_clk;
    logic [15:0] rx_low;
    logic [15:0] rx_high;

    assign rx_scaled = {{7{cancelled[13]}}, cancelled} << rx_shift;

    always_comb begin
        if (rx_scaled[20] && !(&rx_scaled[19:15])) begin
            rx_sample = 16'h8000;
        end else if (!rx_scaled[20] && (|rx_scaled[19:15])) begin
            rx_sample = 16'h7fff;
        end else begin
            rx_sample = rx_scaled[15:0];
        end
    end

    rt_clock_gate u_rx_low_gate (
        .clk     (clk),
        .en      (sample_slot && storing && !rx_count[0]),
        .scan_en (scan_en),
        .gclk    (rx_low_clk)
    );

    rt_clock_gate u_rx_high_gate (
        .clk     (clk),
        .en      (sample_slot && storing && rx_count[0]),
        .scan_en (scan_en),
        .gclk    (rx_high_clk)
    );

    always_ff @(posedge rx_low_clk or negedge rst_n) begin
        if (!rst_n) begin
            rx_low <= 16'd0;
        end else begin
            rx_low <= rx_sample;
        end
    end

    always_ff @(posedge rx_high_clk or negedge rst_n) begin
        if (!rst_n) begin
            rx_high <= 16'd0;
        end else begin
            rx_high <= rx_sample;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rxa_claim <= 1'b0;
            rxa_en    <= 1'b0;
        end else begin
            rxa_claim <= rx_claim_slot && storing && rx_count[0];
            rxa_en    <= rxa_claim;
        end
    end

    assign rxa_addr  = {rx_half, rx_count[8:1]};
    assign rxa_wdata = {rx_high, rx_low};

    // converter counts and the latency bound from the latest adc arrival at count 16
    assert property (@(posedge clk) disable iff (!rst_n) adc_word == $past(adc_word) || sample_count == 6'd20);
    assert property (@(posedge clk) disable iff (!rst_n) dac_d == $past(dac_d) || sample_count == 6'd10);
    assert property (@(posedge clk) disable iff (!rst_n)
                     cancelled == $past(cancelled) || (sample_count > 6'd16 && sample_count <= 6'd24));
    assert property (@(posedge clk) disable iff (!rst_n) !(rx_step_slot && storing && store_last && fft_req));

endmodule
