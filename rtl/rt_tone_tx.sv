module rt_tone_tx #(
    parameter logic [8:0] SEED = 9'h1FF
) (
    input  logic               clk,
    input  logic               scan_en,
    input  logic               rst_n,
    input  logic               start,
    input  logic               kill,

    input  logic               cfg_half,
    input  logic [1:0]         cfg_mode,
    input  logic               cfg_scan,
    input  logic               cfg_frag,
    input  logic [2:0]         cfg_frag_index,
    input  logic               cfg_tx_sel,
    input  logic               cfg_rx_sel,

    output logic               ram_en,
    output logic [7:0]         ram_addr,
    input  logic [63:0]        ram_rdata,

    output logic               txa_en,
    output logic [8:0]         txa_addr,
    output logic [31:0]        txa_wdata,

    input  logic [9:0]         tx_bits,
    input  logic               tx_bits_valid,
    output logic               tx_take,
    output logic [3:0]         tx_take_n,

    output logic [3:0]         gain_bits,
    output logic signed [5:0]  gain_level,
    input  logic signed [15:0] gain_point,

    output logic               frame_start,
    output logic               scan_done,
    output logic [11:0]        scan_cap,
    output logic [127:0]       map_data,
    output logic               busy,
    output logic               done
);

    localparam logic [1:0] MODE_B    = 2'd1;
    localparam logic [1:0] MODE_DATA = 2'd2;

    localparam logic [2:0] IDLE    = 3'd0;
    localparam logic [2:0] SCAN    = 3'd1;
    localparam logic [2:0] PRELOAD = 3'd2;
    localparam logic [2:0] ZERO    = 3'd3;
    localparam logic [2:0] MAP     = 3'd4;
    localparam logic [2:0] DRAIN   = 3'd5;

    function automatic logic [7:0] rev8(input logic [7:0] v);
        for (int i = 0; i < 8; i++) begin
            rev8[i] = v[7 - i];
        end
    endfunction

    function automatic logic [3:0] loading(input logic [3:0] nibble);
        loading = (nibble > 4'd10) ? 4'd10 : nibble;
    endfunction

    // gray label to level, m bits
    function automatic logic signed [5:0] label_level(input logic [4:0] label, input logic [2:0] m);
        logic [4:0] index;
        index = label ^ (label >> 1) ^ (label >> 2) ^ (label >> 3) ^ (label >> 4);
        label_level = $signed({index, 1'b0}) - $signed(6'((7'd1 << m) - 7'd1));
    endfunction

    logic [2:0] state;
    logic [8:0] issue_count;
    logic [8:0] take_count;
    logic [2:0] read_pipe;
    logic       issue_toggle;
    logic       training;

    assign training = (cfg_mode != MODE_DATA);
    assign busy     = (state != IDLE);

    // nibble queue between the table reads and the mapper
    logic [3:0] queue [4];
    logic [2:0] queue_count;
    logic [1:0] queue_head;
    logic [1:0] queue_tail;
    logic [1:0] inflight;
    logic       issue;
    logic       consume;
    logic       map_valid;
    logic [3:0] head_bits;
    logic       need_bits;

    assign inflight  = 2'(read_pipe[0]) + 2'(read_pipe[1]) + 2'(read_pipe[2]);
    assign head_bits = training ? 4'd0 : loading(queue[queue_head]);
    assign need_bits = (head_bits != 4'd0);

    always_comb begin
        issue = 1'b0;
        case (state)
            SCAN:    issue = (issue_count < 9'd256);
            PRELOAD: issue = (issue_count < 9'd32);
            MAP:     issue = !training && issue_toggle && (issue_count < 9'd256)
                          && (3'(queue_count) + 3'(inflight) < 3'd4);
            default: issue = 1'b0;
        endcase
    end

    // one tone every second cycle, so the gain serves the two parts in turn
    assign consume   = (state == MAP) && (take_count < 9'd255) && !map_valid
                    && (training || queue_count != 3'd0)
                    && (!need_bits || tx_bits_valid);
    assign ram_en    = issue;
    assign ram_addr  = (state == PRELOAD) ? {cfg_frag_index, issue_count[4:0]} : issue_count[7:0];
    assign tx_take   = consume && need_bits;
    assign tx_take_n = head_bits;

    logic [3:0] read_nibble;
    logic [3:0] pending_nibble;

    assign read_nibble    = cfg_tx_sel ? ram_rdata[63:60] : ram_rdata[59:56];
    assign pending_nibble = cfg_rx_sel ? ram_rdata[51:48] : ram_rdata[55:52];

    // own training sequence
    logic [8:0] prbs;
    logic       prbs_a;
    logic       prbs_b;

    assign prbs_a = prbs[8] ^ prbs[4];
    assign prbs_b = prbs[7] ^ prbs[3];

    // mapper stage
    logic [7:0]        map_tone;
    logic              map_second;
    logic              map_third;
    logic signed [15:0] point_i;
    logic [3:0]        map_bits;
    logic signed [5:0] map_level_i;
    logic signed [5:0] map_level_q;
    logic [9:0]        taken;
    logic [4:0]        label_i;
    logic [4:0]        label_q;
    logic [2:0]        m_i;
    logic [2:0]        m_q;

    assign m_i     = 3'((head_bits + 4'd1) >> 1);
    assign m_q     = 3'(head_bits >> 1);
    assign taken   = tx_bits >> (4'd10 - head_bits);
    assign label_i = 5'(taken >> m_q);
    assign label_q = 5'(taken & ((10'd1 << m_q) - 10'd1));

    logic [7:0]        map_tone_out;

    assign map_tone_out = take_count[7:0];
    // zero outside the two cycles of a point, since the receive pass shares the gain by an OR
    assign gain_bits  = {4{map_valid || map_second}} & map_bits;
    assign gain_level = ({6{map_valid}} & map_level_i) | ({6{map_second}} & map_level_q);

    // fragment nibbles on their own clock, which runs only while they are read
    logic map_clk;

    rt_clock_gate u_map_gate (
        .clk     (clk),
        .en      (state == PRELOAD && read_pipe[2] && !kill),
        .scan_en (scan_en),
        .gclk    (map_clk)
    );

    always_ff @(posedge map_clk or negedge rst_n) begin
        if (!rst_n) begin
            map_data <= '0;
        end else begin
            map_data <= {map_data[123:0], (cfg_frag_index == 3'd0 && map_tone == 8'd0) ? 4'd0 : pending_nibble};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state        <= IDLE;
            issue_count  <= '0;
            take_count   <= '0;
            read_pipe    <= '0;
            issue_toggle <= 1'b0;
            queue_count  <= '0;
            queue_head   <= '0;
            queue_tail   <= '0;
            for (int i = 0; i < 4; i++) begin
                queue[i] <= '0;
            end
            prbs         <= SEED;
            map_tone     <= '0;
            map_valid    <= 1'b0;
            map_second   <= 1'b0;
            map_third    <= 1'b0;
            point_i      <= '0;
            map_bits     <= '0;
            map_level_i  <= '0;
            map_level_q  <= '0;
            txa_en       <= 1'b0;
            txa_addr     <= '0;
            txa_wdata    <= '0;
            frame_start  <= 1'b0;
            scan_done    <= 1'b0;
            scan_cap     <= '0;
            done         <= 1'b0;
        end else if (kill) begin
            // the pulses are cleared here because the gated clock stops once the pass is idle
            state       <= IDLE;
            read_pipe   <= '0;
            map_valid   <= 1'b0;
            map_second  <= 1'b0;
            map_third   <= 1'b0;
            txa_en      <= 1'b0;
            frame_start <= 1'b0;
            scan_done   <= 1'b0;
            done        <= 1'b0;
        end else begin
            frame_start <= 1'b0;
            scan_done   <= 1'b0;
            done        <= 1'b0;
            txa_en      <= 1'b0;
            read_pipe   <= {read_pipe[1:0], issue};
            if (issue) begin
                issue_count <= issue_count + 9'd1;
            end
            issue_toggle <= !issue_toggle;

            case (state)
                IDLE: begin
                    if (start) begin
                        issue_count <= cfg_scan ? 9'd1 : 9'd0;
                        state       <= cfg_scan ? SCAN : (cfg_frag ? PRELOAD : ZERO);
                        scan_cap    <= '0;
                        queue_count <= '0;
                        queue_head  <= '0;
                        queue_tail  <= '0;
                        prbs        <= SEED;
                        take_count  <= '0;
                    end
                end
                SCAN: begin
                    if (read_pipe[2]) begin
                        scan_cap <= scan_cap + 12'(loading(read_nibble));
                    end
                    if (issue_count == 9'd256 && read_pipe == 3'b000) begin
                        scan_done   <= 1'b1;
                        issue_count <= '0;
                        state       <= cfg_frag ? PRELOAD : ZERO;
                    end
                end
                PRELOAD: begin
                    if (read_pipe[2]) begin
                        map_tone <= map_tone + 8'd1;
                    end
                    if (issue_count == 9'd32 && read_pipe == 3'b000) begin
                        state <= ZERO;
                    end
                end
                ZERO: begin
                    txa_en      <= 1'b1;
                    txa_addr    <= {cfg_half, 8'd0};
                    txa_wdata   <= '0;
                    frame_start <= (cfg_mode == MODE_DATA);
                    issue_count <= 9'd1;
                    state       <= MAP;
                end
                MAP: begin
                    if (take_count == 9'd255 && !map_valid && !map_second && !map_third) begin
                        state <= DRAIN;
                    end
                end
                DRAIN: begin
                    state <= IDLE;
                    done  <= 1'b1;
                end
                default: state <= IDLE;
            endcase

            if (state != PRELOAD) begin
                map_tone <= '0;
            end

            // queue
            if (state == MAP && read_pipe[2]) begin
                queue[queue_tail] <= read_nibble;
                queue_tail        <= queue_tail + 2'd1;
            end
            if (consume && !training) begin
                queue_head <= queue_head + 2'd1;
            end
            if (state == MAP) begin
                queue_count <= queue_count + 3'(read_pipe[2]) - 3'(consume && !training);
            end

            // levels of one tone
            map_valid <= consume;
            if (consume) begin
                take_count <= take_count + 9'd1;
                prbs       <= {prbs[6:0], prbs_a, prbs_b};
                if (need_bits) begin
                    map_bits    <= head_bits;
                    map_level_i <= label_level(label_i, m_i);
                    map_level_q <= (m_q == 3'd0) ? 6'sd0 : label_level(label_q, m_q);
                end else begin
                    map_bits    <= 4'd2;
                    map_level_i <= (prbs_a ^ (cfg_mode == MODE_B)) ? -6'sd1 : 6'sd1;
                    map_level_q <= (prbs_b ^ (cfg_mode == MODE_B)) ? -6'sd1 : 6'sd1;
                end
            end

            // point to the transmit buffer, the gain's result a cycle after its levels
            map_second <= map_valid;
            map_third  <= map_second;
            if (map_second) begin
                point_i  <= gain_point;
                txa_addr <= {cfg_half, rev8(map_tone_out)};
            end
            if (map_third) begin
                txa_en    <= 1'b1;
                txa_wdata <= {gain_point, point_i};
            end
        end
    end

endmodule
