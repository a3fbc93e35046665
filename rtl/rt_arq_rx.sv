module rt_arq_rx (
    input  logic         clk,
    input  logic         scan_en,
    input  logic         rst_n,

    input  logic         link_up,
    input  logic         start,
    input  logic         keep,
    input  logic         train,
    input  logic [11:0]  cap,
    input  logic [9:0]   bits,
    input  logic [3:0]   nbits,
    input  logic         valid,
    output logic         ready,
    input  logic         last,
    output logic         done,
    output logic         crc_ok,

    output logic         frag_valid,
    output logic [2:0]   frag_index,
    output logic [127:0] frag_data,
    input  logic         frag_taken,
    output logic         frag_apply,
    output logic [3:0]   frag_map_ack,

    output logic         hop_valid,
    output logic [1:0]   hop_type,
    output logic         hop_synced,
    output logic [15:0]  hop_seq,
    output logic [15:0]  hop_ack,
    output logic [15:0]  hop_rcv_next,
    output logic         hop_got_sync,
    output logic [3:0]   hop_map_applied,

    input  logic [13:0]  level,
    output logic         wr_en,
    output logic [12:0]  wr_addr,
    output logic [7:0]   wr_byte,
    output logic         commit,
    output logic [8:0]   commit_bytes
);

    // a start within 64 cycles of the done of a failed pass is its second pass; the per-tone
    // unit starts one about 15 cycles after the done, and the next symbol thousands later
    localparam logic [6:0] SECOND_WINDOW = 7'd65;

    localparam logic [1:0] TYPE_DATA = 2'd0;
    localparam logic [1:0] TYPE_MAP  = 2'd1;
    localparam logic [1:0] TYPE_SYNC = 2'd2;

    // only HEAD and BODY have the top bit set, because that bit alone gates the pop
    typedef enum logic [2:0] {
        IDLE        = 3'd0,
        DECODE_DIFF = 3'd1,
        FINISH      = 3'd2,
        DECODE_TAKE = 3'd3,
        HEAD        = 3'd4,
        BODY        = 3'd5
    } state_t;

    state_t state;
    logic   framing;

    assign framing = state[2];

    // frame header, fields in the order sent
    logic [47:0] header;
    logic [1:0]  field_type;
    logic        field_synced;
    logic [15:0] field_seq;
    logic [15:0] field_ack;
    logic [8:0]  field_length;
    logic [3:0]  field_map_ack;

    assign field_type    = header[47:46];
    assign field_synced  = header[45];
    assign field_seq     = header[44:29];
    assign field_ack     = header[28:13];
    assign field_length  = header[12:4];
    assign field_map_ack = header[3:0];

    // input bits, oldest in bit 16
    logic [16:0] gather;
    logic [4:0]  gather_count;
    logic [9:0]  bits_clean;
    logic        bits_in;

    assign bits_clean = bits & ~(10'h3FF >> nbits);
    assign bits_in    = valid && ready;

    // frame position counters
    logic [11:0] data_left;
    logic [5:0]  crc_left;
    logic [2:0]  head_left;
    logic [8:0]  payload_left;
    logic [8:0]  skip_left;
    logic [8:0]  take_left;
    logic [8:0]  take_total;
    logic        end_seen;
    logic        length_ok;
    logic        mismatch;
    logic        capture;
    logic [31:0] crc;

    // chunk: a byte, or one bit in the last fill bits before the crc
    logic        in_crc;
    logic        wide;
    logic        chunk_ready;
    logic [4:0]  step;
    logic        popping;
    logic [7:0]  chunk_line;
    logic [7:0]  chunk;
    logic        short_frame;
    logic [22:0] line_history;

    assign step        = wide ? 5'd8 : 5'd1;
    assign popping     = framing && chunk_ready;
    assign chunk_line  = gather[16:9];
    assign chunk       = chunk_line ^ line_history[17:10] ^ line_history[22:15];
    assign short_frame = framing && end_seen && !chunk_ready;

    logic [31:0] crc_next;

    rt_crc32 u_crc (
        .crc  (crc),
        .data (chunk),
        .wide (wide),
        .next (crc_next)
    );

    // payload byte classes
    logic in_payload;
    logic take_byte;

    assign in_payload = (state == BODY) && !in_crc && (payload_left != 9'd0);
    assign take_byte  = popping && in_payload && (skip_left == 9'd0) && (take_left != 9'd0);

    // a pass for the descrambler history alone takes no bytes, fields or fragment
    logic keep_pass;

    // receive pointer and speculative write pointer
    logic [15:0] rcv_next;
    logic        rcv_valid;
    logic        got_sync;
    logic [12:0] write_ptr;
    logic [12:0] spec_ptr;

    assign wr_en   = take_byte;
    assign wr_addr = spec_ptr;
    assign wr_byte = chunk;

    // decode registers
    logic [15:0] behind;
    logic [13:0] room;
    logic        hit;
    logic [8:0]  avail;
    logic [8:0]  take_count;

    assign hit        = (field_type == TYPE_DATA) && rcv_valid && !keep_pass && (behind[15:9] == 7'd0)
                     && (behind[8:0] < field_length);
    assign avail      = field_length - behind[8:0];
    assign take_count = (room < {5'd0, avail}) ? room[8:0] : avail;

    // new bits go in behind the bits held and the pop then shifts both, so the append shifter
    // waits only on the registered count; no more than 7 bits are held when bits are taken
    logic [16:0] gather_added;
    logic [4:0]  gather_popped;
    logic [4:0]  gather_kept;
    logic [4:0]  gather_taken;

    assign gather_added  = bits_in ? (gather | ({bits_clean, 7'd0} >> gather_count[2:0])) : gather;
    assign gather_popped = popping ? step : 5'd0;
    assign gather_kept   = gather_count - gather_popped;
    assign gather_taken  = bits_in ? 5'(nbits) : 5'd0;

    // frame end
    logic finish_now;
    logic good;

    assign finish_now = ((state == FINISH) && end_seen) || short_frame;
    assign good       = (state == FINISH) && !mismatch && length_ok;

    // chunk flags, gather count and ready are computed a cycle ahead and registered, because
    // the pop decision fans out to the whole deframer and ready goes to the per-tone unit
    logic [11:0] start_left;
    logic        in_crc_next;
    logic        wide_next;
    logic [4:0]  gather_count_next;
    logic        active_next;

    assign start_left  = cap - 12'd32;
    assign active_next = start || (!finish_now && (state != IDLE));

    always_comb begin
        in_crc_next       = in_crc;
        wide_next         = wide;
        gather_count_next = gather_kept + gather_taken;
        if (start) begin
            in_crc_next       = (start_left == 12'd0);
            wide_next         = (start_left == 12'd0) || (start_left[11:3] != 9'd0);
            gather_count_next = 5'd0;
        end else if (popping && !in_crc) begin
            if (wide) begin
                in_crc_next = (data_left == 12'd8);
                wide_next   = (data_left == 12'd8) || (data_left[11:4] != 8'd0);
            end else begin
                in_crc_next = (data_left == 12'd1);
                wide_next   = (data_left == 12'd1);
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_crc       <= 1'b1;
            wide         <= 1'b1;
            gather_count <= '0;
            chunk_ready  <= 1'b0;
            ready        <= 1'b0;
        end else begin
            in_crc       <= in_crc_next;
            wide         <= wide_next;
            gather_count <= gather_count_next;
            chunk_ready  <= wide_next ? (gather_count_next[4:3] != 2'd0) : (gather_count_next != 5'd0);
            ready        <= active_next && (gather_count_next[4:3] == 2'd0);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state        <= IDLE;
            gather       <= '0;
            data_left    <= '0;
            crc_left     <= '0;
            head_left    <= '0;
            payload_left <= '0;
            skip_left    <= '0;
            take_left    <= '0;
            take_total   <= '0;
            end_seen     <= 1'b0;
            length_ok    <= 1'b0;
            mismatch     <= 1'b0;
            capture      <= 1'b0;
            crc          <= '1;
            spec_ptr     <= '0;
            keep_pass    <= 1'b0;
        end else if (start) begin
            keep_pass    <= keep;
            state        <= (cap >= 12'd80) ? HEAD : FINISH;
            gather       <= '0;
            data_left    <= start_left;
            crc_left     <= 6'd32;
            head_left    <= 3'd6;
            end_seen     <= 1'b0;
            length_ok    <= 1'b0;
            mismatch     <= 1'b0;
            capture      <= 1'b0;
            crc          <= '1;
            spec_ptr     <= write_ptr;
        end else begin
            if (last) begin
                end_seen <= 1'b1;
            end

            gather <= popping ? (gather_added << step) : gather_added;

            if (popping) begin
                if (in_crc) begin
                    mismatch <= mismatch || (chunk != ~crc[31:24]);
                    crc      <= {crc[23:0], 8'd0};
                    crc_left <= crc_left - 6'd8;
                end else begin
                    crc       <= crc_next;
                    data_left <= data_left - 12'(step);
                end
            end

            case (state)
                HEAD: begin
                    if (popping) begin
                        head_left <= head_left - 3'd1;
                        if (head_left == 3'd1) begin
                            state <= DECODE_DIFF;
                        end
                    end
                end

                DECODE_DIFF: begin
                    length_ok <= (field_length <= data_left[11:3]);
                    state     <= DECODE_TAKE;
                end

                DECODE_TAKE: begin
                    payload_left <= field_length;
                    skip_left    <= behind[8:0];
                    take_left    <= hit ? take_count : 9'd0;
                    take_total   <= hit ? take_count : 9'd0;
                    capture      <= (field_type == TYPE_MAP) && (field_length == 9'd16) && !frag_valid && !keep_pass;
                    state        <= BODY;
                end

                BODY: begin
                    if (popping && in_payload) begin
                        payload_left <= payload_left - 9'd1;
                        if (skip_left != 9'd0) begin
                            skip_left <= skip_left - 9'd1;
                        end else if (take_left != 9'd0) begin
                            take_left <= take_left - 9'd1;
                            spec_ptr  <= spec_ptr + 13'd1;
                        end
                    end
                    if (popping && in_crc && (crc_left == 6'd8)) begin
                        state <= FINISH;
                    end
                end

                default: begin
                end
            endcase

            if (finish_now) begin
                state <= IDLE;
            end
        end
    end

    // header bytes on a gated clock
    logic head_shift;
    logic head_clk;

    assign head_shift = (state == HEAD) && popping;

    rt_clock_gate u_head_gate (
        .clk     (clk),
        .en      (head_shift),
        .scan_en (scan_en),
        .gclk    (head_clk)
    );

    always_ff @(posedge head_clk or negedge rst_n) begin
        if (!rst_n) begin
            header <= '0;
        end else begin
            header <= {header[39:0], chunk};
        end
    end

    // decode differences, sampled every cycle; the room can only grow before the commit
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            behind <= '0;
            room   <= '0;
        end else begin
            behind <= rcv_next - field_seq;
            room   <= 14'd8192 - level;
        end
    end

    // map payload, clocked only while a fragment is captured
    logic frag_shift;
    logic frag_clk;

    assign frag_shift = capture && popping && in_payload;

    rt_clock_gate u_frag_gate (
        .clk     (clk),
        .en      (frag_shift),
        .scan_en (scan_en),
        .gclk    (frag_clk)
    );

    always_ff @(posedge frag_clk or negedge rst_n) begin
        if (!rst_n) begin
            frag_data <= '0;
        end else begin
            frag_data <= {frag_data[119:0], chunk};
        end
    end

    // commit of a good frame
    logic       link_up_last;
    logic       link_start;
    logic [3:0] map_applied;
    logic [3:0] collect_id;
    logic [7:0] collect_mask;
    logic [7:0] mask_taken;
    logic       take_fragment;
    logic       taken;

    assign link_start    = link_up && !link_up_last;
    assign taken         = finish_now && good && !keep_pass;
    assign mask_taken    = collect_mask | (8'd1 << frag_index);
    assign take_fragment = taken && (field_type == TYPE_MAP) && capture
                        && (field_seq[15:12] != map_applied);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            link_up_last <= 1'b0;
            done         <= 1'b0;
            crc_ok       <= 1'b0;
            hop_valid    <= 1'b0;
            commit       <= 1'b0;
            commit_bytes <= '0;
            rcv_next     <= '0;
            rcv_valid    <= 1'b0;
            got_sync     <= 1'b0;
            write_ptr    <= '0;
            frag_valid   <= 1'b0;
            frag_index   <= '0;
            frag_apply   <= 1'b0;
            frag_map_ack <= '0;
            map_applied  <= '0;
            collect_id   <= '0;
            collect_mask <= '0;
        end else begin
            link_up_last <= link_up;
            done         <= finish_now;
            crc_ok       <= taken;
            hop_valid    <= taken;
            commit       <= 1'b0;
            frag_apply   <= 1'b0;

            if (taken) begin
                frag_map_ack <= field_map_ack;
                if (field_type == TYPE_DATA) begin
                    rcv_next     <= rcv_next + 16'(take_total);
                    write_ptr    <= spec_ptr;
                    commit       <= (take_total != 9'd0);
                    commit_bytes <= take_total;
                end
                if (field_type == TYPE_SYNC) begin
                    got_sync <= 1'b1;
                    // a receiver that kept its buffer keeps its pointer, see the protocol model
                    if (!rcv_valid) begin
                        rcv_next  <= field_seq;
                        rcv_valid <= 1'b1;
                    end
                end
            end

            if (take_fragment) begin
                frag_valid <= 1'b1;
                frag_index <= field_seq[11:9];
                if (field_seq[15:12] != collect_id) begin
                    collect_id   <= field_seq[15:12];
                    collect_mask <= '0;
                end
            end else if (frag_valid && frag_taken) begin
                frag_valid <= 1'b0;
                if (mask_taken == 8'hFF) begin
                    frag_apply   <= 1'b1;
                    map_applied  <= collect_id;
                    collect_mask <= '0;
                end else begin
                    collect_mask <= mask_taken;
                end
            end

            if (link_start) begin
                got_sync     <= 1'b0;
                frag_valid   <= 1'b0;
                map_applied  <= '0;
                collect_id   <= '0;
                collect_mask <= '0;
            end
        end
    end

    // descrambler histories, one for each map sliced: line_history belongs to the map that the
    // pass slices and other_history to the other one. A second pass slices the pending map, so it
    // swaps them and a failed one swaps them back. A failed first pass with no second pass means
    // that no change is pending, and the pending map's history then follows the current one.
    // The histories follow the line and are not set at the link's rise: a training symbol sets
    // them, because the far end's scrambler starts from all ones at its entry after its last B.
    logic [22:0] other_history;
    logic        first_failed;
    logic        second_pass;
    logic [6:0]  second_window;
    logic        retry;

    assign retry = first_failed && (second_window != 7'd0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            line_history   <= '1;
            other_history  <= '1;
            first_failed   <= 1'b0;
            second_pass    <= 1'b0;
            second_window  <= '0;
        end else if (train) begin
            line_history   <= '1;
            other_history  <= '1;
            first_failed   <= 1'b0;
            second_pass    <= 1'b0;
            second_window  <= '0;
        end else begin
            if (second_window != 7'd0) begin
                second_window <= second_window - 7'd1;
            end
            if (start) begin
                first_failed <= 1'b0;
                second_pass  <= retry;
                if (retry) begin
                    line_history  <= other_history;
                    other_history <= line_history;
                end else if (first_failed) begin
                    other_history <= line_history;
                end
            end else if (popping) begin
                line_history <= wide ? {line_history[14:0], chunk_line} : {line_history[21:0], chunk_line[7]};
            end else if (finish_now) begin
                if (good) begin
                    other_history <= line_history;
                end else if (second_pass) begin
                    line_history  <= other_history;
                    other_history <= line_history;
                end else begin
                    first_failed  <= 1'b1;
                    second_window <= SECOND_WINDOW;
                end
            end
        end
    end

    chunk_flags: assert property (@(posedge clk) disable iff (!rst_n)
        (in_crc == (data_left == 12'd0)) && (wide == (in_crc || (data_left[11:3] != 9'd0)))
        && (chunk_ready == (gather_count >= step)) && (ready == ((state != IDLE) && (gather_count <= 5'd7))));

    assign hop_type        = field_type;
    assign hop_synced      = field_synced;
    assign hop_seq         = field_seq;
    assign hop_ack         = field_ack;
    assign hop_rcv_next    = rcv_next;
    assign hop_got_sync    = got_sync;
    assign hop_map_applied = map_applied;

endmodule
