module rt_tone_rx #(
    parameter logic [8:0] SEED     = 9'h1FF,
    parameter logic [8:0] OWN_SEED = 9'h177
) (
    input  logic               clk,
    input  logic               scan_en,
    input  logic               rst_n,
    input  logic               start,
    input  logic               kill,

    input  logic               cfg_half,
    input  logic               cfg_train,
    input  logic               cfg_sign,
    input  logic               cfg_invert,
    input  logic               cfg_init,
    input  logic               cfg_hold,
    input  logic               cfg_prop,
    input  logic               cfg_bits,
    input  logic               cfg_map,
    input  logic               cfg_sel,
    input  logic [3:0]         cfg_step,
    input  logic               cfg_slow,
    input  logic               cfg_quiet,
    input  logic [3:0]         map_cap,
    input  logic signed [17:0] tau,

    output logic               rxb_en,
    output logic [8:0]         rxb_addr,
    input  logic [31:0]        rxb_rdata,

    output logic               ram_en,
    output logic               ram_we,
    output logic [7:0]         ram_addr,
    output logic [63:0]        ram_wdata,
    output logic [5:0]         ram_fields,
    input  logic [63:0]        ram_rdata,

    output logic [3:0]         gain_bits,
    output logic signed [5:0]  gain_level,
    input  logic signed [15:0] gain_point,

    output logic               bits_valid,
    output logic [9:0]         bits_data,
    output logic [3:0]         bits_n,
    input  logic               bits_ready,
    output logic               bits_end,

    output logic               busy,
    output logic               done,
    output logic               corr_neg,
    output logic               corr_strong,
    output logic               corr_frame,
    output logic               own_signal,
    output logic               far_training,
    output logic               prop_differs,
    output logic [11:0]        prop_cap,
    output logic signed [14:0] step,

    input  logic [7:0]         probe_addr,
    output logic               probe_open
);

    localparam logic [1:0] IDLE  = 2'd0;
    localparam logic [1:0] RUN   = 2'd1;
    localparam logic [1:0] FLUSH = 2'd2;
    localparam logic [1:0] DIV   = 2'd3;

    function automatic logic [7:0] rev8(input logic [7:0] v);
        for (int i = 0; i < 8; i++) begin
            rev8[i] = v[7 - i];
        end
    endfunction

    function automatic logic signed [15:0] sat16(input logic signed [25:0] v);
        if (v > 26'sd32767) begin
            sat16 = 16'sh7fff;
        end else if (v < -26'sd32768) begin
            sat16 = 16'sh8000;
        end else begin
            sat16 = v[15:0];
        end
    endfunction

    function automatic logic [13:0] reciprocal(input logic [3:0] b);
        case (b)
            4'd1:    reciprocal = 14'd256;
            4'd2:    reciprocal = 14'd362;
            4'd3:    reciprocal = 14'd627;
            4'd4:    reciprocal = 14'd810;
            4'd5:    reciprocal = 14'd1306;
            4'd6:    reciprocal = 14'd1659;
            4'd7:    reciprocal = 14'd2635;
            4'd8:    reciprocal = 14'd3339;
            4'd9:    reciprocal = 14'd5296;
            4'd10:   reciprocal = 14'd6679;
            default: reciprocal = 14'd0;
        endcase
    endfunction

    function automatic logic [3:0] loading(input logic [3:0] nibble);
        loading = (nibble > 4'd10) ? 4'd10 : nibble;
    endfunction

    function automatic logic [4:0] level_label(input logic signed [5:0] level, input logic [2:0] m);
        logic [5:0] index;
        index = 6'(level + 6'((7'd1 << m) - 7'd1)) >> 1;
        level_label = index[4:0] ^ (index[4:0] >> 1);
    endfunction

    function automatic logic [3:0] proposal(input logic [15:0] snr, input logic [3:0] cap);
        logic [3:0] count;
        count = 4'(snr <= 16'd55043) + 4'(snr <= 16'd18347) + 4'(snr <= 16'd7863)
              + 4'(snr <= 16'd3669) + 4'(snr <= 16'd1775) + 4'(snr <= 16'd873)
              + 4'(snr <= 16'd433) + 4'(snr <= 16'd215) + 4'(snr <= 16'd107) + 4'(snr <= 16'd53);
        proposal = (count > cap) ? cap : count;
    endfunction

    // datapath clock, stopped while the deframer holds the bits of the previous tone
    logic        gclk;
    logic [1:0]  mode;
    logic [11:0] ring;
    logic        stall;
    logic        offer;

    assign busy = (mode != IDLE);

    rt_clock_gate u_gate (
        .clk     (clk),
        .en      (start || ((busy || done || bits_end) && !stall)),
        .scan_en (scan_en),
        .gclk    (gclk)
    );

    // the settings of the pass, held from its start so that no decode of the pass kind reaches the datapath
    logic       gclk_pass;
    logic       pass_half;
    logic       pass_train;
    logic       pass_sign;
    logic       pass_invert;
    logic       pass_init;
    logic       pass_init_re;
    logic       pass_init_im;
    logic       pass_init_snr;
    logic       pass_hold;
    logic       pass_prop;
    logic       pass_bits;
    logic       pass_map;
    logic       pass_sel;
    logic [3:0] pass_step;
    logic       pass_slow;
    logic       pass_quiet;
    logic [3:0] pass_cap;

    rt_clock_gate u_gate_pass (.clk(gclk), .en(start && !busy), .scan_en(scan_en), .gclk(gclk_pass));

    // the init pass replaces every read word, so its flag has a copy for each field
    (* keep *)
    always_ff @(posedge gclk_pass or negedge rst_n) begin
        if (!rst_n) begin
            pass_init_re  <= 1'b0;
            pass_init_im  <= 1'b0;
            pass_init_snr <= 1'b0;
        end else begin
            pass_init_re  <= cfg_init;
            pass_init_im  <= cfg_init;
            pass_init_snr <= cfg_init;
        end
    end

    always_ff @(posedge gclk_pass or negedge rst_n) begin
        if (!rst_n) begin
            pass_half  <= 1'b0;
            pass_train <= 1'b0;
            pass_sign  <= 1'b0;
            pass_invert <= 1'b0;
            pass_init  <= 1'b0;
            pass_hold  <= 1'b0;
            pass_prop  <= 1'b0;
            pass_bits  <= 1'b0;
            pass_map   <= 1'b0;
            pass_sel   <= 1'b0;
            pass_step  <= '0;
            pass_slow  <= 1'b0;
            pass_quiet <= 1'b0;
            pass_cap   <= '0;
        end else begin
            pass_half  <= cfg_half;
            pass_train <= cfg_train;
            pass_sign  <= cfg_sign;
            pass_invert <= cfg_invert;
            pass_init  <= cfg_init;
            pass_hold  <= cfg_hold;
            pass_prop  <= cfg_prop;
            pass_bits  <= cfg_bits;
            pass_map   <= cfg_map;
            pass_sel   <= cfg_sel;
            pass_step  <= cfg_step;
            pass_slow  <= cfg_slow;
            pass_quiet <= cfg_quiet;
            pass_cap   <= map_cap;
        end
    end

    // beat sequencer: tone cur is in its first beat, cur-1 in its second, cur-2 in its third
    logic [8:0] cur;
    logic [2:0] live;
    logic [3:0] div_count;
    logic       writes;
    logic [7:0] tone0;
    logic [7:0] tone1;
    logic [7:0] tone2;
    logic [7:0] tone_next;

    assign writes    = !pass_hold || pass_prop || pass_init;
    assign tone0     = cur[7:0];
    assign tone1     = 8'(cur - 9'd1);
    assign tone2     = 8'(cur - 9'd2);
    assign tone_next = 8'(cur + 9'd1);

    logic signed [39:0] sn;
    logic [22:0]        sd;
    logic [9:0]         quotient;
    logic               div_sign;
    logic [32:0]        div_top;
    logic [34:0]        div_diff;

    assign div_top  = {sd, 10'd0};
    assign div_diff = {sn[32:0], 1'b0} - {2'b0, div_top};

    logic [11:0] ring_next;

    always_comb begin
        ring_next = ring;
        if (kill) begin
            ring_next = '0;
        end else if (mode == IDLE && start) begin
            ring_next = 12'b0001_0000_0000;
        end else if (mode == RUN) begin
            ring_next = (ring[3] && live == 3'b100) ? 12'd0 : {ring[10:0], ring[11]};
        end
    end

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            ring <= '0;
        end else begin
            ring <= ring_next;
        end
    end

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            mode      <= IDLE;
            cur       <= '0;
            live      <= '0;
            div_count <= '0;
            div_sign  <= 1'b0;
            done      <= 1'b0;
            bits_end  <= 1'b0;
            step      <= '0;
        end else begin
            done     <= 1'b0;
            bits_end <= 1'b0;
            if (kill) begin
                mode <= IDLE;
                live <= '0;
            end else begin
                case (mode)
                    IDLE: begin
                        if (start) begin
                            mode <= RUN;
                            cur  <= '0;
                            live <= '0;
                        end
                    end
                    RUN: begin
                        if (ring[11]) begin
                            cur  <= cur + 9'd1;
                            live <= {live[1:0], (cur < 9'd255)};
                        end
                        if (ring[3] && live == 3'b100) begin
                            mode <= FLUSH;
                        end
                    end
                    FLUSH: begin
                        if (!bits_valid) begin
                            bits_end  <= pass_bits;
                            mode      <= DIV;
                            div_count <= '0;
                        end
                    end
                    default: begin
                        // step = -2 Sn / Sd in 2^-12 sample, restoring, remainder in sn
                        div_count <= div_count + 4'd1;
                        if (div_count == 4'd0) begin
                            div_sign <= sn[39];
                        end else if (div_count == 4'd1) begin
                            if (sd == 23'd0) begin
                                step <= '0;
                                mode <= IDLE;
                                done <= 1'b1;
                            end else if (sn[39:33] != 7'd0 || sn[32:0] >= div_top) begin
                                step <= div_sign ? 15'sd1023 : -15'sd1023;
                                mode <= IDLE;
                                done <= 1'b1;
                            end
                        end else if (div_count == 4'd12) begin
                            step <= div_sign ? 15'(quotient) : -15'(quotient);
                            mode <= IDLE;
                            done <= 1'b1;
                        end
                    end
                endcase
            end
        end
    end

    // Buffer and tone table requests are made a cycle ahead and registered, here and in the arbiter,
    // so that no logic lies between the unit's flops and the distant memory wrappers. The tone
    // table sees the reads at cycles 2 and 3, the second read at 10 and the write at 4.
    logic read_word;
    logic reread_word;
    logic write_word;

    assign read_word   = (ring[1] || ring[2]) && live[0];
    assign reread_word = ring[9] && live[1] && writes;
    assign write_word  = ring[3] && live[2] && writes;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rxb_en   <= 1'b0;
            rxb_addr <= '0;
        end else begin
            rxb_en   <= (ring[9] || ring[10]) && (cur < 9'd255) && !kill;
            rxb_addr <= {pass_half, rev8(tone_next)};
        end
    end

    logic signed [15:0] w_re_new;
    logic signed [15:0] w_im_new;
    logic [15:0]        snr_new;
    logic [3:0]         prop_nibble;
    logic [3:0]         old_nibble;

    assign prop_nibble = proposal(snr_new, pass_cap);

    always_comb begin
        ram_en    = read_word || reread_word || write_word;
        ram_we    = write_word;
        ram_addr  = ring[9] ? tone1 : (ring[3] ? tone2 : tone0);
        ram_wdata = {8'h22, 4'h2, 4'h2, snr_new, w_im_new, w_re_new};
        // fields: equalizer, SNR, receive map 0 and 1, transmit map 0 and 1
        ram_fields = '0;
        if (pass_init) begin
            ram_fields = '1;
        end else begin
            ram_fields[1:0] = {2{!pass_hold}};
            ram_fields[2]   = pass_prop && pass_sel;
            ram_fields[3]   = pass_prop && !pass_sel;
            ram_wdata[51:48] = prop_nibble;
            ram_wdata[55:52] = prop_nibble;
        end
    end

    // rotation factor of the next tone: phase in 2^-16 sample, angle in 1/2048 turn. The phase starts at
    // half an angle step, so its top bits are the rounded angle.
    logic signed [25:0] phase_acc;
    logic [10:0]        angle;
    logic [10:0]        angle_next;
    logic [9:0]         rom_next;
    logic               rom_quarter;
    logic [6:0]         rom_coarse;
    logic [6:0]         rom_fine;
    logic [14:0]        rom_value;
    logic [14:0]        sin_mag;
    logic [14:0]        cos_mag;
    logic               sin_neg;
    logic               cos_neg;

    function automatic logic [9:0] quarter(input logic [9:0] a, input logic cosine);
        quarter = (a[9] ^ cosine) ? (10'd512 - 10'(a[8:0])) : 10'(a[8:0]);
    endfunction

    assign angle_next = phase_acc[24:14];
    assign sin_neg    = angle[10];
    assign cos_neg    = angle[10] ^ angle[9];

    rt_tone_sine u_sine (
        .quarter      (rom_quarter),
        .coarse_index (rom_coarse),
        .fine_index   (rom_fine),
        .value        (rom_value)
    );

    // The table address is registered, the sine address at cycle 9 and the cosine address at 10,
    // in one register for each of the two tables.
    assign rom_next = ring[9] ? quarter(angle_next[9:0], 1'b0) : quarter(angle[9:0], 1'b1);

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            phase_acc <= 26'sd8192;
            angle     <= '0;
        end else if (start && mode == IDLE) begin
            phase_acc <= 26'sd8192;
        end else begin
            if (ring[8]) begin
                phase_acc <= phase_acc + 26'(tau);
            end
            // a receiver that trained on B as A turns every bin by half a turn
            if (ring[9]) begin
                angle <= angle_next ^ {pass_invert, 10'd0};
            end
        end
    end

    (* keep *)
    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            rom_quarter <= 1'b0;
            rom_coarse  <= '0;
            rom_fine    <= '0;
        end else begin
            rom_quarter <= rom_next[9];
            rom_coarse  <= rom_next[8:2];
            rom_fine    <= {rom_next[8:4], rom_next[1:0]};
        end
    end

    logic gclk_sin;
    logic gclk_cos;

    rt_clock_gate u_gate_sin (.clk(gclk), .en(ring[10]), .scan_en(scan_en), .gclk(gclk_sin));
    rt_clock_gate u_gate_cos (.clk(gclk), .en(ring[11]), .scan_en(scan_en), .gclk(gclk_cos));

    always_ff @(posedge gclk_sin or negedge rst_n) begin
        if (!rst_n) begin
            sin_mag <= '0;
        end else begin
            sin_mag <= rom_value;
        end
    end

    always_ff @(posedge gclk_cos or negedge rst_n) begin
        if (!rst_n) begin
            cos_mag <= '0;
        end else begin
            cos_mag <= rom_value;
        end
    end

    // stage registers
    logic signed [15:0] xr_re;
    logic signed [15:0] xr_im;
    logic signed [15:0] xr_re_late;
    logic signed [15:0] z_re;
    logic signed [15:0] z_im;
    logic signed [15:0] d_re;
    logic signed [15:0] d_im;
    logic signed [16:0] e_re;
    logic signed [16:0] e_im;
    logic               e_large;
    logic signed [17:0] dw_re;
    logic signed [17:0] dw_im;
    logic signed [16:0] q;
    logic [15:0]        power;
    logic [5:0]         step_shift;
    logic [6:0]         step_limit;
    logic [3:0]         b_slice;
    logic [3:0]         decision_bits;
    logic [3:0]         b_level;
    logic               counted_slice;
    logic               counted;
    logic signed [5:0]  level_i;
    logic signed [5:0]  level_q;
    logic [1:0]         train;
    logic [8:0]         prbs;
    logic [1:0]         own_train;
    logic [8:0]         own_prbs;
    logic               own_started;
    logic [1:0]         own_previous;
    logic signed [8:0]  own_u;
    logic signed [8:0]  own_v;
    logic [16:0]        square;
    logic [22:0]        weight_acc;
    logic signed [25:0] corr;
    logic [25:0]        magnitude;

    // multiply-accumulate: two products a*b, each negated on request, in one sum two cycles later
    logic signed [16:0] a0;
    logic signed [15:0] b0;
    logic signed [16:0] a1;
    logic signed [15:0] b1;
    logic               negate0;
    logic               negate1;
    logic [33:0]        addend;
    logic signed [33:0] mac_sum;
    logic signed [15:0] w_re_read;
    logic signed [15:0] w_im_read;
    logic signed [15:0] x_re;
    logic signed [15:0] x_im;
    logic signed [15:0] reciprocal_b;
    logic signed [15:0] weight;

    assign w_re_read    = pass_init_re ? 16'sd256 : $signed(ram_rdata[15:0]);
    assign w_im_read    = pass_init_im ? 16'sd0 : $signed(ram_rdata[31:16]);
    assign x_re         = $signed(rxb_rdata[15:0]);
    assign x_im         = $signed(rxb_rdata[31:16]);
    assign reciprocal_b = $signed({2'b0, reciprocal(b_slice)});
    assign weight       = $signed({1'b0, weight_acc[22:8]});

    // one fixed operation in each cycle of the beat (tone of the first, second beat)
    //  0 rotation re (0)   1 rotation im (0)  2 update re (1)  3 update im (1)
    //  4 equalizer re (0)  5 equalizer im (0) 6 timing (1)     7 slicer re (0)
    //  8 slicer im (0)     9 error power (1) 10 timing sum (1) 11 bin power (0)
    // The factors are placed so that each operand has as few sources as possible. Every select and
    // negation is a flop of its own, decoded from the next beat cycle, because one beat flop driving
    // all four operands costs two nanoseconds of buffering. Synthesis must not merge these copies
    // of the beat register back into it.
    logic [7:0] select_a0;
    logic [6:0] select_b0;
    logic [4:0] select_a1;
    logic [4:0] select_b1;
    logic       select_level_i;
    logic       select_level_q;

    (* keep *)
    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            select_a0      <= '0;
            select_b0      <= '0;
            select_a1      <= '0;
            select_b1      <= '0;
            select_level_i <= 1'b0;
            select_level_q <= 1'b0;
            negate0        <= 1'b0;
            negate1        <= 1'b0;
        end else begin
            select_a0 <= {ring_next[11], ring_next[10], ring_next[8], ring_next[7], ring_next[4] || ring_next[5],
                          ring_next[2] || ring_next[3] || ring_next[6] || ring_next[9], ring_next[1], ring_next[0]};
            select_b0 <= {ring_next[10], ring_next[9], ring_next[7] || ring_next[8], ring_next[6],
                          ring_next[3] || ring_next[5], ring_next[2] || ring_next[4] || ring_next[11],
                          ring_next[0] || ring_next[1]};
            select_a1 <= {ring_next[11], ring_next[4] || ring_next[5],
                          ring_next[2] || ring_next[3] || ring_next[6] || ring_next[9], ring_next[1], ring_next[0]};
            select_b1 <= {ring_next[9], ring_next[6], ring_next[3] || ring_next[5],
                          ring_next[2] || ring_next[4] || ring_next[11], ring_next[0] || ring_next[1]};
            select_level_i <= ring_next[10];
            select_level_q <= ring_next[11];
            negate0 <= ring_next[3] || (ring_next[0] && cos_neg) || (ring_next[1] && sin_neg);
            negate1 <= ring_next[4] || ring_next[6] || (ring_next[0] && !sin_neg) || (ring_next[1] && cos_neg);
        end
    end

    always_comb begin
        a0 = ({17{select_a0[0]}} & 17'(cos_mag))
           | ({17{select_a0[1]}} & 17'(sin_mag))
           | ({17{select_a0[2]}} & e_re)
           | ({17{select_a0[3]}} & 17'(w_re_read))
           | ({17{select_a0[4]}} & 17'(z_re))
           | ({17{select_a0[5]}} & 17'(z_im))
           | ({17{select_a0[6]}} & q)
           | ({17{select_a0[7]}} & 17'(xr_re));
        b0 = ({16{select_b0[0]}} & x_re)
           | ({16{select_b0[1]}} & xr_re)
           | ({16{select_b0[2]}} & xr_im)
           | ({16{select_b0[3]}} & d_im)
           | ({16{select_b0[4]}} & reciprocal_b)
           | ({16{select_b0[5]}} & e_re[15:0])
           | ({16{select_b0[6]}} & weight);
        a1 = ({17{select_a1[0]}} & 17'(sin_mag))
           | ({17{select_a1[1]}} & 17'(cos_mag))
           | ({17{select_a1[2]}} & e_im)
           | ({17{select_a1[3]}} & 17'(w_im_read))
           | ({17{select_a1[4]}} & 17'(xr_im));
        b1 = ({16{select_b1[0]}} & x_im)
           | ({16{select_b1[1]}} & xr_im)
           | ({16{select_b1[2]}} & xr_re_late)
           | ({16{select_b1[3]}} & d_re)
           | ({16{select_b1[4]}} & e_im[15:0]);
        addend  = '0;
        addend[14] = ring[0] || ring[1];
        addend[7]  = ring[4] || ring[5];
        addend[12] = ring[6];
    end

    rt_tone_mac u_mac (
        .clk     (gclk),
        .rst_n   (rst_n),
        .a0      (a0),
        .b0      (b0),
        .negate0 (negate0),
        .a1      (a1),
        .b1      (b1),
        .negate1 (negate1),
        .addend  (addend),
        .sum     (mac_sum)
    );

    // results, two cycles after their operation
    logic signed [15:0] rounded16;
    logic signed [12:0] slice_q;
    logic signed [14:0] slice_raw;
    logic signed [14:0] slice_top;
    logic signed [5:0]  slice_level;
    logic [2:0]         slice_m;
    logic [32:0]        significant;
    logic [5:0]         top_bit;
    logic [18:0]        shifted;
    logic [17:0]        halved;
    logic signed [17:0] dw_new;

    assign rounded16 = sat16((ring[6] || ring[7]) ? 26'(mac_sum >>> 8) : 26'(mac_sum >>> 15));

    assign slice_m   = ring[9] ? 3'((b_slice + 4'd1) >> 1) : 3'(b_slice >> 1);
    assign slice_q   = 13'(mac_sum >>> 21);
    assign slice_raw = {slice_q[12], slice_q, 1'b1};
    assign slice_top = (15'sd1 <<< slice_m) - 15'sd1;

    always_comb begin
        if (slice_m == 3'd0) begin
            slice_level = '0;
        end else if (slice_raw > slice_top) begin
            slice_level = slice_top[5:0];
        end else if (slice_raw < -slice_top) begin
            slice_level = -slice_top[5:0];
        end else begin
            slice_level = slice_raw[5:0];
        end
    end

    // highest bit that differs from the sign: n of |Xr|^2, and the range of the equalizer step
    assign significant = mac_sum[32:0] ^ {33{mac_sum[33]}};

    always_comb begin
        top_bit = '0;
        for (int i = 0; i < 33; i++) begin
            if (significant[i]) begin
                top_bit = 6'(i);
            end
        end
    end

    // equalizer step: sat18(round((sum << 8) >>> (n + EQ_SHIFT))), only the kept bits are shifted
    assign shifted = 19'($signed({mac_sum, 9'd0}) >>> step_shift);
    assign halved  = shifted[18:1];

    always_comb begin
        if (7'(top_bit) >= step_limit) begin
            dw_new = mac_sum[33] ? -18'sd131072 : 18'sd131071;
        end else if (halved == 18'h1ffff && shifted[0]) begin
            dw_new = 18'sd131071;
        end else begin
            dw_new = $signed(halved) + 18'(shifted[0]);
        end
    end

    logic gclk_xr_re;
    logic gclk_xr_im;
    logic gclk_z_re;
    logic gclk_z_im;
    logic gclk_dw_re;
    logic gclk_dw_im;
    logic gclk_q;
    logic gclk_d_re;
    logic gclk_err_re;
    logic gclk_err_im;

    rt_clock_gate u_gate_xr_re  (.clk(gclk), .en(ring[2]),  .scan_en(scan_en), .gclk(gclk_xr_re));
    rt_clock_gate u_gate_xr_im  (.clk(gclk), .en(ring[3]),  .scan_en(scan_en), .gclk(gclk_xr_im));
    rt_clock_gate u_gate_dw_re  (.clk(gclk), .en(ring[4]),  .scan_en(scan_en), .gclk(gclk_dw_re));
    rt_clock_gate u_gate_dw_im  (.clk(gclk), .en(ring[5]),  .scan_en(scan_en), .gclk(gclk_dw_im));
    rt_clock_gate u_gate_z_re   (.clk(gclk), .en(ring[6]),  .scan_en(scan_en), .gclk(gclk_z_re));
    rt_clock_gate u_gate_z_im   (.clk(gclk), .en(ring[7]),  .scan_en(scan_en), .gclk(gclk_z_im));
    rt_clock_gate u_gate_q      (.clk(gclk), .en(ring[8]),  .scan_en(scan_en), .gclk(gclk_q));
    rt_clock_gate u_gate_d_re   (.clk(gclk), .en(ring[11]), .scan_en(scan_en), .gclk(gclk_d_re));
    rt_clock_gate u_gate_err_re (.clk(gclk), .en(ring[0]),  .scan_en(scan_en), .gclk(gclk_err_re));
    rt_clock_gate u_gate_err_im (.clk(gclk), .en(ring[1]),  .scan_en(scan_en), .gclk(gclk_err_im));

    always_ff @(posedge gclk_xr_re or negedge rst_n) begin
        if (!rst_n) begin
            xr_re <= '0;
        end else begin
            xr_re <= rounded16;
        end
    end

    always_ff @(posedge gclk_xr_im or negedge rst_n) begin
        if (!rst_n) begin
            xr_im <= '0;
        end else begin
            xr_im <= rounded16;
        end
    end

    always_ff @(posedge gclk_dw_re or negedge rst_n) begin
        if (!rst_n) begin
            dw_re <= '0;
        end else begin
            dw_re <= dw_new;
        end
    end

    always_ff @(posedge gclk_dw_im or negedge rst_n) begin
        if (!rst_n) begin
            dw_im <= '0;
        end else begin
            dw_im <= dw_new;
        end
    end

    always_ff @(posedge gclk_z_re or negedge rst_n) begin
        if (!rst_n) begin
            z_re <= '0;
        end else begin
            z_re <= rounded16;
        end
    end

    always_ff @(posedge gclk_z_im or negedge rst_n) begin
        if (!rst_n) begin
            z_im <= '0;
        end else begin
            z_im <= rounded16;
        end
    end

    always_ff @(posedge gclk_q or negedge rst_n) begin
        if (!rst_n) begin
            q <= '0;
        end else begin
            q <= counted ? mac_sum[29:13] : 17'sd0;
        end
    end

    // decision and error, the gain shared with the transmit pass
    logic use_training;

    assign use_training = pass_train || (b_slice == 4'd0);
    // the gain is shared with the transmit pass by an OR, so both inputs are zero outside cycles 10 and 11
    assign gain_bits    = {4{select_level_i || select_level_q}} & decision_bits;
    assign gain_level   = ({6{select_level_i}} & level_i) | ({6{select_level_q}} & level_q);

    // The gain's result is registered in the unit, so D stands a cycle after the levels, and
    // E = D - Z one cycle later again
    always_ff @(posedge gclk_d_re or negedge rst_n) begin
        if (!rst_n) begin
            d_re <= '0;
        end else begin
            d_re <= gain_point;
        end
    end

    always_ff @(posedge gclk_err_re or negedge rst_n) begin
        if (!rst_n) begin
            d_im <= '0;
            e_re <= '0;
        end else begin
            d_im <= gain_point;
            e_re <= 17'(d_re) - 17'(z_re);
        end
    end

    always_ff @(posedge gclk_err_im or negedge rst_n) begin
        if (!rst_n) begin
            e_im <= '0;
        end else begin
            e_im <= 17'(d_im) - 17'(z_im);
        end
    end

    // registers loaded every cycle, read one cycle later
    logic [15:0]        snr_old;
    logic signed [17:0] snr_delta;
    logic signed [17:0] snr_step;
    logic signed [17:0] snr_sum;

    assign snr_old   = pass_init_snr ? 16'd0 : ram_rdata[47:32];
    assign snr_delta = $signed({1'b0, power}) - $signed({1'b0, snr_old});
    assign snr_step  = pass_slow ? ((snr_delta + 18'sd8) >>> 4) : ((snr_delta + 18'sd2) >>> 2);
    assign snr_sum   = $signed({1'b0, snr_old}) + snr_step;

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            xr_re_late <= '0;
            power      <= '0;
            old_nibble <= '0;
        end else begin
            xr_re_late <= xr_re;
            if (e_large || mac_sum[33:20] != 14'd0) begin
                power <= 16'hffff;
            end else begin
                power <= mac_sum[19:4];
            end
            old_nibble <= pass_sel ? ram_rdata[55:52] : ram_rdata[51:48];
        end
    end

    // the new word, held from cycle 0 for the write at cycle 4
    logic gclk_word;

    rt_clock_gate u_gate_word (.clk(gclk), .en(ring[0]), .scan_en(scan_en), .gclk(gclk_word));

    always_ff @(posedge gclk_word or negedge rst_n) begin
        if (!rst_n) begin
            w_re_new <= '0;
            w_im_new <= '0;
            snr_new  <= '0;
        end else begin
            w_re_new <= sat16(26'(w_re_read) + 26'(dw_re));
            w_im_new <= sat16(26'(w_im_read) + 26'(dw_im));
            snr_new  <= (pass_quiet || snr_sum < 18'sd0) ? 16'd0 : snr_sum[15:0];
        end
    end

    // per-tone state and the pass sums
    logic signed [23:0] corr_add;

    logic [16:0]        magnitude_add;

    assign corr_add = (train[1] ? -24'(z_re) : 24'(z_re)) + (train[0] ? -24'(z_im) : 24'(z_im));
    assign magnitude_add = (z_re[15] ? 17'(-18'(z_re)) : 17'(z_re)) + (z_im[15] ? 17'(-18'(z_im)) : 17'(z_im));

    // quadrant of z turned back by the side's own training point, and its step from the previous tone
    logic [1:0] own_quadrant;
    logic [1:0] own_step;

    assign own_quadrant = {z_im[15], z_re[15] ^ z_im[15]} - {own_train[0], own_train[1] ^ own_train[0]};
    assign own_step     = own_quadrant - own_previous;

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            own_prbs     <= OWN_SEED;
            own_train    <= '0;
            own_started  <= 1'b0;
            own_previous <= '0;
            own_u        <= '0;
            own_v        <= '0;
        end else if (start && mode == IDLE) begin
            own_prbs    <= OWN_SEED;
            own_started <= 1'b0;
            own_u       <= '0;
            own_v       <= '0;
        end else if (mode != DIV) begin
            if (ring[0] && live[0]) begin
                own_prbs  <= {own_prbs[6:0], own_prbs[8] ^ own_prbs[4], own_prbs[7] ^ own_prbs[3]};
                own_train <= {own_prbs[8] ^ own_prbs[4], own_prbs[7] ^ own_prbs[3]};
            end
            if (ring[8] && live[0]) begin
                own_started  <= 1'b1;
                own_previous <= own_quadrant;
                if (own_started) begin
                    case (own_step)
                        2'd0: own_u <= own_u + 9'sd1;
                        2'd1: own_v <= own_v + 9'sd1;
                        2'd2: own_u <= own_u - 9'sd1;
                        default: own_v <= own_v - 9'sd1;
                    endcase
                end
            end
        end
    end

    logic [8:0] own_u_size;
    logic [8:0] own_v_size;

    assign own_u_size = own_u[8] ? 9'(-own_u) : 9'(own_u);
    assign own_v_size = own_v[8] ? 9'(-own_v) : 9'(own_v);
    assign own_signal = ({1'b0, own_u_size} + {1'b0, own_v_size}) >= 10'd64;

    // Far end's training: z turned back by the far end's training point, its sector of 11.25 degrees
    // and the unit vector of the step from the previous tone's sector, one stage a cycle from beat 8
    function automatic logic signed [7:0] step_cos(input logic [4:0] e);
        case (e)
            5'd0: step_cos = 8'sd64;    5'd1: step_cos = 8'sd63;    5'd2: step_cos = 8'sd59;
            5'd3: step_cos = 8'sd53;    5'd4: step_cos = 8'sd45;    5'd5: step_cos = 8'sd36;
            5'd6: step_cos = 8'sd24;    5'd7: step_cos = 8'sd12;    5'd8: step_cos = 8'sd0;
            5'd9: step_cos = -8'sd12;   5'd10: step_cos = -8'sd24;  5'd11: step_cos = -8'sd36;
            5'd12: step_cos = -8'sd45;  5'd13: step_cos = -8'sd53;  5'd14: step_cos = -8'sd59;
            5'd15: step_cos = -8'sd63;  5'd16: step_cos = -8'sd64;  5'd17: step_cos = -8'sd63;
            5'd18: step_cos = -8'sd59;  5'd19: step_cos = -8'sd53;  5'd20: step_cos = -8'sd45;
            5'd21: step_cos = -8'sd36;  5'd22: step_cos = -8'sd24;  5'd23: step_cos = -8'sd12;
            5'd24: step_cos = 8'sd0;    5'd25: step_cos = 8'sd12;   5'd26: step_cos = 8'sd24;
            5'd27: step_cos = 8'sd36;   5'd28: step_cos = 8'sd45;   5'd29: step_cos = 8'sd53;
            5'd30: step_cos = 8'sd59;   default: step_cos = 8'sd63;
        endcase
    endfunction

    // One pair of registers carries each tone's vector through the steps below, since the next tone
    // arrives twelve cycles later: Y, Y turned into the first quadrant, then the octant's (a, b).
    logic signed [17:0] far_u;
    logic signed [17:0] far_v;
    logic [3:0]         far_stage;
    logic [1:0]         far_q;
    logic               far_upper;
    logic [4:0]         far_sector;
    logic [4:0]         far_previous;
    logic               far_started;
    logic signed [15:0] far_sum_re;
    logic signed [15:0] far_sum_im;

    // Y = Z conj(A) with A = (s_I, s_Q), as s_I (Re Z + s_I s_Q Im Z) and s_I (Im Z - s_I s_Q Re Z);
    // train[1] and train[0] set mean s_I and s_Q negative
    logic               far_same;
    logic signed [17:0] far_re_sum;
    logic signed [17:0] far_im_sum;

    assign far_same   = train[1] == train[0];
    assign far_re_sum = far_same ? 18'(z_re) + 18'(z_im) : 18'(z_re) - 18'(z_im);
    assign far_im_sum = far_same ? 18'(z_im) - 18'(z_re) : 18'(z_im) + 18'(z_re);

    // quadrant, and the vector turned into it
    logic [1:0]         far_quadrant;
    logic signed [17:0] far_x;
    logic signed [17:0] far_y;

    assign far_quadrant = {far_v[17], far_u[17] ^ far_v[17]};

    always_comb begin
        case (far_quadrant)
            2'd0:    begin far_x = far_u;  far_y = far_v;  end
            2'd1:    begin far_x = far_v;  far_y = -far_u; end
            2'd2:    begin far_x = -far_u; far_y = -far_v; end
            default: begin far_x = -far_v; far_y = far_u;  end
        endcase
    end

    // three tangents within the octant: 256 b against 51 a, 106 a and 171 a
    logic [24:0] far_b256;
    logic [24:0] far_a51;
    logic [24:0] far_a106;
    logic [24:0] far_a171;
    logic [1:0]  far_n;
    logic [2:0]  far_j;
    logic [4:0]  far_e;

    assign far_b256 = {far_v[16:0], 8'd0};
    assign far_a51  = 25'({far_u[16:0], 5'd0}) + 25'({far_u[16:0], 4'd0}) + 25'({far_u[16:0], 1'd0}) + 25'(far_u[16:0]);
    assign far_a106 = 25'({far_u[16:0], 6'd0}) + 25'({far_u[16:0], 5'd0}) + 25'({far_u[16:0], 3'd0}) + 25'({far_u[16:0], 1'd0});
    assign far_a171 = 25'({far_u[16:0], 7'd0}) + 25'({far_u[16:0], 5'd0}) + 25'({far_u[16:0], 3'd0}) + 25'({far_u[16:0], 1'd0})
                    + 25'(far_u[16:0]);
    assign far_n    = 2'(far_b256 >= far_a51) + 2'(far_b256 >= far_a106) + 2'(far_b256 >= far_a171);
    assign far_j    = far_upper ? 3'd7 - 3'(far_n) : 3'(far_n);
    assign far_e    = far_sector - far_previous;

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            far_u        <= '0;
            far_v        <= '0;
            far_stage    <= '0;
            far_q        <= '0;
            far_upper    <= 1'b0;
            far_sector   <= '0;
            far_previous <= '0;
            far_started  <= 1'b0;
            far_sum_re   <= '0;
            far_sum_im   <= '0;
        end else if (start && mode == IDLE) begin
            far_stage   <= '0;
            far_started <= 1'b0;
            far_sum_re  <= '0;
            far_sum_im  <= '0;
        end else begin
            far_stage <= {far_stage[2:0], ring[8] && live[0]};

            // Y
            if (ring[8] && live[0]) begin
                far_u <= train[1] ? -far_re_sum : far_re_sum;
                far_v <= train[1] ? -far_im_sum : far_im_sum;
            end

            // first quadrant
            if (far_stage[0]) begin
                far_q <= far_quadrant;
                far_u <= far_x;
                far_v <= far_y;
            end

            // octant
            if (far_stage[1]) begin
                far_upper <= far_v > far_u;
                if (far_v > far_u) begin
                    far_u <= far_v;
                    far_v <= far_u;
                end
            end

            // sector
            if (far_stage[2]) begin
                far_sector <= {far_q, far_j};
            end

            // step sums
            if (far_stage[3]) begin
                far_started  <= 1'b1;
                far_previous <= far_sector;
                if (far_started) begin
                    far_sum_re <= far_sum_re + 16'(step_cos(far_e));
                    far_sum_im <= far_sum_im + 16'(step_cos(far_e - 5'd8));
                end
            end
        end
    end

    // the figure of the far end's training, with 246 squared as its limit
    logic [15:0] far_size_re;
    logic [15:0] far_size_im;
    logic [7:0]  far_top_re;
    logic [7:0]  far_top_im;

    // |S| is at most 254 times 64, so eight bits hold each part of the figure
    assign far_size_re  = far_sum_re[15] ? 16'(-far_sum_re) : 16'(far_sum_re);
    assign far_size_im  = far_sum_im[15] ? 16'(-far_sum_im) : 16'(far_sum_im);
    assign far_top_re   = far_size_re[13:6];
    assign far_top_im   = far_size_im[13:6];

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            prbs          <= SEED;
            train         <= '0;
            b_slice       <= '0;
            decision_bits <= '0;
            b_level       <= '0;
            counted_slice <= 1'b0;
            counted       <= 1'b0;
            level_i       <= '0;
            level_q       <= '0;
            e_large       <= 1'b0;
            step_shift    <= '0;
            step_limit    <= '0;
            square        <= '0;
            weight_acc    <= '0;
            sn            <= '0;
            sd            <= '0;
            quotient      <= '0;
            corr          <= '0;
            magnitude     <= '0;
            prop_differs  <= 1'b0;
            prop_cap      <= '0;
        end else if (start && mode == IDLE) begin
            prbs         <= SEED;
            square       <= '0;
            weight_acc   <= '0;
            sn           <= '0;
            sd           <= '0;
            corr         <= '0;
            magnitude    <= '0;
            prop_differs <= 1'b0;
            prop_cap     <= '0;
        end else if (mode == DIV) begin
            if (div_count == 4'd0) begin
                sn       <= (sn[39] ? -sn : sn) <<< 1;
                quotient <= '0;
            end else if (div_count >= 4'd2) begin
                if (!div_diff[34]) begin
                    sn       <= 40'(div_diff[33:0]);
                    quotient <= {quotient[8:0], 1'b1};
                end else begin
                    sn       <= 40'({sn[32:0], 1'b0});
                    quotient <= {quotient[8:0], 1'b0};
                end
            end
        end else begin
            if (ring[0]) begin
                if (live[0]) begin
                    prbs  <= {prbs[6:0], prbs[8] ^ prbs[4], prbs[7] ^ prbs[3]};
                    train <= {prbs[8] ^ prbs[4], prbs[7] ^ prbs[3]};
                end
                if (live[2]) begin
                    sn <= sn + 40'(mac_sum);
                end
            end
            if (ring[2]) begin
                e_large <= (e_re > 17'sd1023) || (e_re < -17'sd1023) || (e_im > 17'sd1023) || (e_im < -17'sd1023);
            end
            if (ring[1]) begin
                // n + EQ_SHIFT and the saturation bound, registered so that the step sees no adder
                step_shift <= 6'(top_bit[4:0]) + 6'(pass_step);
                step_limit <= 7'(top_bit[4:0]) + 7'(pass_step) + 7'd9;
                if (live[2]) begin
                    prop_cap <= prop_cap + 12'(prop_nibble);
                    if (prop_nibble != loading(old_nibble)) begin
                        prop_differs <= 1'b1;
                    end
                end
            end
            if (ring[4]) begin
                b_slice       <= loading(pass_map ? ram_rdata[55:52] : ram_rdata[51:48]);
                counted_slice <= pass_train || (loading(pass_map ? ram_rdata[55:52] : ram_rdata[51:48]) >= 4'd2);
            end
            // the term is signed, so a negative tone sign-extends and the sign of corr is the verdict
            if (ring[8] && live[0]) begin
                corr      <= corr + 26'(corr_add);
                magnitude <= magnitude + 26'(magnitude_add);
            end
            // the loading of the decision, a cycle after the slicing loading, for the gain
            if (ring[5]) begin
                decision_bits <= use_training ? 4'd2 : b_slice;
            end
            if (ring[9]) begin
                level_i <= use_training ? ((train[1] ^ (pass_train && pass_sign)) ? -6'sd1 : 6'sd1) : slice_level;
            end
            if (ring[10]) begin
                level_q <= use_training ? ((train[0] ^ (pass_train && pass_sign)) ? -6'sd1 : 6'sd1) : slice_level;
            end
            if (ring[11]) begin
                b_level <= use_training ? 4'd0 : b_slice;
                counted <= counted_slice;
                square  <= square + 17'({cur[7:0], 1'b0}) + 17'd1;
                if (live[0] && counted_slice) begin
                    sd <= sd + 23'(square);
                end
                if (cur != 9'd0) begin
                    weight_acc <= weight_acc + 23'd20861;
                end
            end
        end
    end

    // a training symbol gives |corr| equal to magnitude, a frame about a twentieth of it, a silent line neither
    logic [25:0] corr_size;
    logic        magnitude_high;

    assign corr_neg       = corr[25];
    assign corr_size      = corr[25] ? 26'(-corr) : 26'(corr);
    assign magnitude_high = magnitude >= 26'd524288;
    assign corr_strong    = magnitude_high && ({corr_size, 1'b0} >= {1'b0, magnitude});
    assign corr_frame     = magnitude_high && ({corr_size, 2'b00} < {2'b00, magnitude});

    // All-zero bins sit in one sector and would give every step 0, so the verdict floor applies as well.
    // The verdict is registered a cycle behind the sums and stands long before the pass ends.
    logic [16:0] far_figure;

    assign far_figure = 17'({8'd0, far_top_re} * {8'd0, far_top_re}) + 17'({8'd0, far_top_im} * {8'd0, far_top_im});

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            far_training <= 1'b0;
        end else begin
            far_training <= magnitude_high && far_figure >= 17'd60516;
        end
    end

    // bits of the tone in its second beat; the datapath clock stops here until the previous bits are taken
    logic [4:0] label_i;
    logic [4:0] label_q;
    logic       want_bits;

    assign label_i   = level_label(level_i, 3'((b_level + 4'd1) >> 1));
    assign label_q   = level_label(level_q, 3'(b_level >> 1));
    assign want_bits = ring[6] && live[1] && pass_bits && (b_level != 4'd0);
    assign stall     = want_bits && bits_valid && !bits_ready && !kill;
    assign offer     = want_bits && !stall;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bits_valid <= 1'b0;
            bits_data  <= '0;
            bits_n     <= '0;
        end else if (kill) begin
            bits_valid <= 1'b0;
        end else begin
            if (bits_valid && bits_ready) begin
                bits_valid <= 1'b0;
            end
            if (offer) begin
                bits_valid <= 1'b1;
                bits_n     <= b_level;
                bits_data  <= 10'(({5'd0, label_i} << (b_level >> 1)) | {5'd0, label_q}) << (4'd10 - b_level);
            end
        end
    end

    // open read-modify-writes, for the SPI arbiter
    assign probe_open = (mode == RUN) && writes
                     && ((live[0] && probe_addr == tone0) || (live[1] && probe_addr == tone1)
                      || (live[2] && (ring[0] || ring[1] || ring[2] || ring[3]) && probe_addr == tone2));

endmodule
