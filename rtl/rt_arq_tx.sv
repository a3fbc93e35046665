module rt_arq_tx (
    input  logic         clk,
    input  logic         scan_en,
    input  logic         rst_n,

    input  logic         link_up,
    input  logic         start,
    input  logic [11:0]  cap,
    input  logic         map,
    input  logic [3:0]   map_id,
    input  logic [2:0]   map_frag,
    input  logic [127:0] map_data,
    output logic [9:0]   bits,
    output logic         bits_valid,
    input  logic         take,
    input  logic [3:0]   take_n,

    input  logic         hop_valid,
    input  logic [1:0]   hop_type,
    input  logic         hop_synced,
    input  logic [15:0]  hop_ack,
    input  logic [15:0]  hop_rcv_next,
    input  logic         hop_got_sync,
    input  logic [3:0]   hop_map_applied,

    input  logic [13:0]  level,
    output logic         free,
    output logic [12:0]  free_bytes,
    output logic         rd_req,
    output logic [9:0]   rd_word,
    input  logic         rd_grant,
    input  logic [63:0]  rd_data,

    output logic [15:0]  resent_count,
    output logic         synced
);

    localparam logic [1:0] TYPE_DATA = 2'd0;
    localparam logic [1:0] TYPE_MAP  = 2'd1;
    localparam logic [1:0] TYPE_SYNC = 2'd2;
    localparam logic [1:0] TYPE_IDLE = 2'd3;

    localparam logic [2:0] TIMEOUT_LAST = 3'd7;

    // hop bundle from the deframer of this hop, registered at the boundary
    logic        far_valid;
    logic [1:0]  far_type;
    logic        far_synced;
    logic [15:0] far_ack;
    logic [15:0] far_rcv_next;
    logic        far_got_sync;
    logic [3:0]  far_map_applied;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            far_valid       <= 1'b0;
            far_type        <= '0;
            far_synced      <= 1'b0;
            far_ack         <= '0;
            far_rcv_next    <= '0;
            far_got_sync    <= 1'b0;
            far_map_applied <= '0;
        end else begin
            // the header fields stay put until the far deframer starts its next frame
            far_valid       <= hop_valid;
            far_type        <= hop_type;
            far_synced      <= hop_synced;
            far_ack         <= hop_ack;
            far_rcv_next    <= hop_rcv_next;
            far_got_sync    <= hop_got_sync;
            far_map_applied <= hop_map_applied;
        end
    end

    // send state: base is the oldest unacknowledged byte, top the end of the bytes sent
    logic        running;
    logic [15:0] base;
    logic [15:0] send;
    logic [15:0] top;
    logic [12:0] base_addr;
    logic [2:0]  timer;

    assign synced = running;

    // one event at a time reads and writes the send state
    typedef enum logic [2:0] {
        WAIT,
        ACK_DIFF,
        ACK_APPLY,
        FRAME_TIMER,
        FRAME_DIFF,
        FRAME_LENGTH,
        FRAME_HEAD
    } step_t;

    step_t       step;
    logic        ack_pending;
    logic        frame_pending;
    logic        restart_pending;
    logic        link_up_last;
    logic        frame_drop;

    // a stop can cut a frame at any bit, so while the link is down and in the cycle of its rise
    // the frame request, the generator, the reads and the word queue are held empty, and the
    // first frame of a link starts at bit 0 of its symbol
    assign frame_drop = !link_up_last;

    // frame request, held from the start pulse on its own gated clock
    logic [11:0]  frame_cap;
    logic         frame_map;
    logic [6:0]   frame_map_seq;
    logic         request_clk;

    rt_clock_gate u_request_gate (
        .clk     (clk),
        .en      (start),
        .scan_en (scan_en),
        .gclk    (request_clk)
    );

    always_ff @(posedge request_clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_cap     <= '0;
            frame_map     <= 1'b0;
            frame_map_seq <= '0;
        end else begin
            frame_cap     <= cap;
            frame_map     <= map;
            frame_map_seq <= {map_id, map_frag};
        end
    end

    // differences against base, all at most the window
    logic [15:0] ack_value;
    logic        ack_synced;
    logic        ack_is_sync;
    logic        ack_got_sync;
    logic [15:0] ack_dist;
    logic [12:0] send_dist;
    logic [12:0] top_dist;
    logic [13:0] unsent;
    logic [12:0] window_room;
    logic [8:0]  cap_bytes;

    logic [8:0]  length_buffer;
    logic [8:0]  length_pick;
    logic [8:0]  length;

    // unsent, window room and capacity follow registers that are stable when the length is taken
    assign unsent        = level - 14'(send_dist);
    assign window_room   = 13'd4096 - send_dist;
    assign cap_bytes     = (frame_cap >= 12'd80) ? 9'((frame_cap - 12'd80) >> 3) : 9'd0;
    assign length_buffer = (unsent < 14'(cap_bytes)) ? unsent[8:0] : cap_bytes;
    assign length_pick   = (window_room < 13'(length_buffer)) ? window_room[8:0] : length_buffer;

    logic        ack_in_window;
    logic        adopt;
    logic [15:0] ack_raw;

    assign ack_raw       = far_ack - base;
    assign ack_in_window = ack_synced && (ack_dist <= {3'd0, top_dist}) && (ack_dist != 16'd0);
    assign adopt         = ack_synced && !running && (base == top) && (ack_value != base);

    // differences recomputed every cycle, since each step reads them only after the
    // step before, in which the send state did not change; the acknowledgement is
    // sampled with its distance so that the two always belong together
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ack_value    <= '0;
            ack_synced   <= 1'b0;
            ack_is_sync  <= 1'b0;
            ack_got_sync <= 1'b0;
            ack_dist    <= '0;
            send_dist   <= '0;
            top_dist    <= '0;
            length      <= '0;
        end else begin
            ack_value    <= far_ack;
            ack_synced   <= far_synced;
            ack_is_sync  <= (far_type == TYPE_SYNC);
            ack_got_sync <= far_got_sync;
            ack_dist    <= ack_raw;
            send_dist   <= 13'(send - base);
            top_dist    <= 13'(top - base);
            length      <= length_pick;
        end
    end

    // generator handshake
    logic        gen_go;
    logic        gen_busy;
    logic [12:0] head_addr;

    // frame kind: map when asked and it fits, else sync until running, else data, else idle
    logic [1:0]  next_type;
    logic [15:0] next_seq;
    logic [8:0]  next_length;

    always_comb begin
        if (frame_map && (frame_cap >= 12'd208)) begin
            next_type   = TYPE_MAP;
            next_seq    = {frame_map_seq, 9'd0};
            next_length = 9'd16;
        end else if (!running) begin
            next_type   = TYPE_SYNC;
            next_seq    = base;
            next_length = 9'd0;
        end else if (length != 9'd0) begin
            next_type   = TYPE_DATA;
            next_seq    = send;
            next_length = length;
        end else begin
            next_type   = TYPE_IDLE;
            next_seq    = '0;
            next_length = 9'd0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step            <= WAIT;
            ack_pending     <= 1'b0;
            frame_pending   <= 1'b0;
            restart_pending <= 1'b0;
            link_up_last    <= 1'b0;
            running         <= 1'b0;
            base            <= '0;
            send            <= '0;
            top             <= '0;
            base_addr       <= '0;
            timer           <= '0;
            resent_count    <= '0;
            free            <= 1'b0;
            free_bytes      <= '0;
            gen_go          <= 1'b0;
            head_addr       <= '0;
        end else begin
            link_up_last <= link_up;
            free         <= 1'b0;
            gen_go       <= 1'b0;

            if (far_valid) begin
                ack_pending <= 1'b1;
            end
            if (link_up && !link_up_last) begin
                restart_pending <= 1'b1;
            end
            if (frame_drop) begin
                frame_pending <= 1'b0;
            end else if (start) begin
                frame_pending <= 1'b1;
            end

            case (step)
                WAIT: begin
                    if (restart_pending) begin
                        restart_pending <= 1'b0;
                        running         <= 1'b0;
                        send            <= base;
                        timer           <= '0;
                    end else if (ack_pending) begin
                        ack_pending <= 1'b0;
                        step        <= ACK_DIFF;
                    end else if (frame_pending && !gen_busy) begin
                        frame_pending <= 1'b0;
                        step          <= FRAME_TIMER;
                    end
                end

                ACK_DIFF: begin
                    step      <= ACK_APPLY;
                end

                ACK_APPLY: begin
                    // a sync from an end that has not seen ours restarts the exchange
                    if (ack_is_sync && !ack_synced && running) begin
                        running <= 1'b0;
                        send    <= base;
                        timer   <= '0;
                    end
                    // an end with nothing outstanding takes up the numbering the far end expects
                    if (adopt) begin
                        base <= ack_value;
                        send <= ack_value;
                        top  <= ack_value;
                    end
                    if (ack_in_window) begin
                        base       <= ack_value;
                        base_addr  <= base_addr + ack_dist[12:0];
                        free       <= 1'b1;
                        free_bytes <= ack_dist[12:0];
                        timer      <= '0;
                        if ({3'd0, send_dist} < ack_dist) begin
                            send <= ack_value;
                        end
                    end
                    if (!running && ack_got_sync && ack_synced) begin
                        running <= 1'b1;
                    end
                    step <= WAIT;
                end

                FRAME_TIMER: begin
                    if (frame_drop) begin
                        step <= WAIT;
                    end else begin
                        if (base != top) begin
                            if (timer == TIMEOUT_LAST) begin
                                send         <= base;
                                timer        <= '0;
                                resent_count <= resent_count + 16'd1;
                            end else begin
                                timer <= timer + 3'd1;
                            end
                        end else begin
                            timer <= '0;
                        end
                        step <= FRAME_DIFF;
                    end
                end

                FRAME_DIFF: begin
                    step        <= FRAME_LENGTH;
                end

                FRAME_LENGTH: begin
                    step   <= FRAME_HEAD;
                end

                FRAME_HEAD: begin
                    if (!frame_drop) begin
                        gen_go    <= 1'b1;
                        head_addr <= base_addr + send_dist;
                        if (next_type == TYPE_DATA) begin
                            send <= send + 16'(length);
                            if ((send_dist + 13'(length)) > top_dist) begin
                                top <= send + 16'(length);
                            end
                        end
                    end
                    step <= WAIT;
                end

                default: begin
                    step <= WAIT;
                end
            endcase
        end
    end

    // generator: header, payload, fill, crc into the output bits
    logic [47:0] head_fields;
    logic [7:0]  head_byte;
    logic [1:0]  head_type;
    logic [8:0]  head_length;
    logic [11:0] gen_data_left;
    logic [5:0]  gen_crc_left;
    logic [2:0]  gen_head_left;
    logic [8:0]  gen_payload_left;
    logic        gen_is_data;
    logic        gen_is_map;
    logic [31:0] gen_crc;
    logic [12:0] byte_addr;

    logic [47:0] out_bits;
    logic [5:0]  out_count;
    logic [11:0] out_left;
    logic        line_full;
    logic        line_wide;
    logic [7:0]  line_bits;
    logic        line_append;

    // payload words: one in word_head and the next left standing in the buffer's output
    // register, which holds the last word read, since a write does not drive the macro output.
    // The reads in flight are counted, because a read returns three cycles after its request.
    logic [63:0] word_head;
    logic        head_full;
    logic        word_waiting;
    logic [1:0]  word_count;
    logic [2:0]  read_pipe;
    logic [1:0]  read_flight;
    logic [9:0]  read_word;
    logic [9:0]  read_left;

    assign word_count  = 2'(head_full) + 2'(word_waiting);
    assign read_flight = 2'(read_pipe[0]) + 2'(read_pipe[1]) + 2'(read_pipe[2]);
    assign rd_req      = gen_busy && (read_left != 10'd0) && ((word_count + read_flight) < 2'd2);
    assign rd_word     = read_word;

    // the chunk flags are registers loaded with their next value, so that the chunk selection
    // and the crc start at flops rather than at the counter compares
    logic       gen_in_crc;
    logic       gen_wide;
    logic       gen_in_head;
    logic       gen_in_payload;
    logic       gen_room;
    logic       gen_ready;
    logic       gen_fire;
    logic [7:0] gen_chunk;
    logic [3:0] gen_chunk_bits;
    logic [7:0] payload_byte;
    logic [7:0] map_byte;
    logic [7:0] word_byte;

    assign gen_room       = !line_full || line_append;
    assign gen_ready      = !(gen_in_payload && gen_is_data && !head_full);
    assign gen_fire       = gen_busy && (gen_crc_left != 6'd0) && gen_room && gen_ready;
    // the per-tone unit holds its fragment register from the start pulse to the last bit
    assign payload_byte   = gen_is_map ? map_byte : word_byte;

    // one-hot lanes that rotate with each payload byte, because an encoded lane would fan out
    // to every multiplexer of the map and the word
    logic [15:0] map_select;
    logic [7:0]  word_select;

    always_comb begin
        map_byte  = 8'd0;
        word_byte = 8'd0;
        for (int i = 0; i < 16; i++) begin
            map_byte = map_byte | (map_data[8 * i +: 8] & {8{map_select[i]}});
        end
        for (int i = 0; i < 8; i++) begin
            word_byte = word_byte | (word_head[8 * i +: 8] & {8{word_select[i]}});
        end
    end

    assign head_byte   = head_fields[47:40];
    assign head_type   = head_fields[47:46];
    assign head_length = head_fields[12:4];

    always_comb begin
        if (gen_in_crc) begin
            gen_chunk = ~gen_crc[31:24];
        end else if (gen_in_head) begin
            gen_chunk = head_byte;
        end else if (gen_in_payload) begin
            gen_chunk = payload_byte;
        end else begin
            gen_chunk = 8'd0;
        end
    end

    assign gen_chunk_bits = gen_wide ? 4'd8 : 4'd1;

    logic [31:0] crc_next;

    rt_crc32 u_crc (
        .crc  (gen_crc),
        .data (gen_chunk),
        .wide (gen_wide),
        .next (crc_next)
    );

    // header fields, shifted out a byte at a time on their own gated clock
    logic head_shift;
    logic head_clk;

    assign head_shift = gen_fire && gen_in_head && !gen_in_crc;

    rt_clock_gate u_fields_gate (
        .clk     (clk),
        .en      ((step == FRAME_HEAD) || gen_go || head_shift),
        .scan_en (scan_en),
        .gclk    (head_clk)
    );

    always_ff @(posedge head_clk or negedge rst_n) begin
        if (!rst_n) begin
            head_fields <= {TYPE_IDLE, 46'd0};
        end else if (step == FRAME_HEAD) begin
            head_fields[47:46] <= next_type;
            head_fields[44:29] <= next_seq;
            head_fields[12:4]  <= next_length;
        end else if (gen_go) begin
            // ack, synced and map_ack are taken as the generation starts
            head_fields[45]    <= far_got_sync;
            head_fields[28:13] <= far_rcv_next;
            head_fields[3:0]   <= far_map_applied;
        end else begin
            head_fields <= {head_fields[39:0], 8'd0};
        end
    end

    // scrambler 1 + x^-18 + x^-23 on the bits in the order sent, restarted with the link
    logic [22:0] scramble_history;
    logic [7:0]  gen_line;

    assign gen_line = (gen_chunk ^ scramble_history[17:10] ^ scramble_history[22:15]) & {1'b1, {7{gen_wide}}};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scramble_history <= '1;
        end else if (link_up && !link_up_last) begin
            scramble_history <= '1;
        end else if (gen_fire) begin
            scramble_history <= gen_wide ? {scramble_history[14:0], gen_line} : {scramble_history[21:0], gen_line[7]};
        end
    end

    // scrambled chunk, registered ahead of the output bits to keep the source selection and
    // the scrambler off the output shifters
    assign line_append = line_full && (out_count <= 6'd40);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            line_full <= 1'b0;
            line_wide <= 1'b0;
            line_bits <= '0;
        end else if (gen_go || frame_drop) begin
            line_full <= 1'b0;
        end else if (gen_fire) begin
            line_full <= 1'b1;
            line_wide <= gen_wide;
            line_bits <= gen_line;
        end else if (line_append) begin
            line_full <= 1'b0;
        end
    end

    // a payload word is done at its last lane or at the last payload byte
    logic word_pop;

    assign word_pop = gen_fire && gen_in_payload && gen_is_data
                   && ((byte_addr[2:0] == 3'd7) || (gen_payload_left == 9'd1));

    // output bits, oldest in bit 47; the chunk goes in behind the bits held before
    // the take shifts them, so that only the last shift waits for tx_take_n
    logic        taking;
    logic [47:0] out_filled;
    logic [5:0]  out_added;

    assign taking     = take && bits_valid;
    assign out_filled = line_append ? (out_bits | ({line_bits, 40'd0} >> out_count)) : out_bits;
    assign out_added  = line_append ? (out_count + (line_wide ? 6'd8 : 6'd1)) : out_count;

    assign bits       = out_bits[47:38];
    assign bits_valid = (out_left != 12'd0) && ((out_count >= 6'd10) || ({6'd0, out_count} == out_left));

    logic [9:0]  word_first;
    logic [9:0]  word_last;
    logic [12:0] byte_last;

    logic [11:0] gen_start_left;

    assign gen_start_left = frame_cap - 12'd32;

    assign byte_last  = head_addr + 13'(head_length) - 13'd1;
    assign word_first = head_addr[12:3];
    assign word_last  = byte_last[12:3];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gen_busy         <= 1'b0;
            gen_data_left    <= '0;
            gen_crc_left     <= '0;
            gen_head_left    <= '0;
            gen_payload_left <= '0;
            gen_is_data      <= 1'b0;
            gen_is_map       <= 1'b0;
            gen_crc          <= '1;
            byte_addr        <= '0;
            gen_in_crc       <= 1'b1;
            gen_wide         <= 1'b1;
            gen_in_head      <= 1'b0;
            gen_in_payload   <= 1'b0;
            map_select       <= 16'h8000;
            word_select      <= 8'h01;
            out_bits         <= '0;
            out_count        <= '0;
            out_left         <= '0;
            read_word        <= '0;
            read_left        <= '0;
        end else if (frame_drop) begin
            gen_busy  <= 1'b0;
            out_bits  <= '0;
            out_count <= '0;
            out_left  <= '0;
            read_left <= '0;
        end else begin
            if (gen_go) begin
                gen_busy         <= 1'b1;
                gen_data_left    <= gen_start_left;
                gen_crc_left     <= 6'd32;
                gen_head_left    <= 3'd6;
                gen_payload_left <= head_length;
                gen_is_data      <= (head_type == TYPE_DATA);
                gen_is_map       <= (head_type == TYPE_MAP);
                gen_crc          <= '1;
                byte_addr        <= head_addr;
                gen_in_crc       <= (gen_start_left == 12'd0);
                gen_wide         <= (gen_start_left == 12'd0) || (gen_start_left[11:3] != 9'd0);
                gen_in_head      <= 1'b1;
                gen_in_payload   <= 1'b0;
                map_select       <= 16'd1 << (head_length[3:0] - 4'd1);
                word_select      <= 8'd1 << head_addr[2:0];
                out_left         <= frame_cap;
                read_word        <= word_first;
                read_left        <= (head_type == TYPE_DATA) ? ((word_last - word_first) + 10'd1) : 10'd0;
            end else begin
                if (gen_fire) begin
                    if (gen_in_crc) begin
                        gen_crc      <= {gen_crc[23:0], 8'd0};
                        gen_crc_left <= gen_crc_left - 6'd8;
                    end else begin
                        gen_crc       <= crc_next;
                        gen_data_left <= gen_data_left - 12'(gen_chunk_bits);
                        if (gen_wide) begin
                            gen_in_crc <= (gen_data_left == 12'd8);
                            gen_wide   <= (gen_data_left == 12'd8) || (gen_data_left[11:4] != 8'd0);
                        end else begin
                            gen_in_crc <= (gen_data_left == 12'd1);
                            gen_wide   <= (gen_data_left == 12'd1);
                        end
                        if (gen_in_head) begin
                            gen_head_left  <= gen_head_left - 3'd1;
                            gen_in_head    <= (gen_head_left != 3'd1);
                            gen_in_payload <= (gen_head_left == 3'd1) && (gen_payload_left != 9'd0);
                        end else if (gen_in_payload) begin
                            gen_payload_left <= gen_payload_left - 9'd1;
                            gen_in_payload   <= (gen_payload_left != 9'd1);
                            map_select       <= {map_select[0], map_select[15:1]};
                            word_select      <= {word_select[6:0], word_select[7]};
                            byte_addr        <= byte_addr + 13'd1;
                        end
                    end
                end
                if (gen_busy && (out_left == 12'd0)) begin
                    gen_busy <= 1'b0;
                end
                if (rd_req && rd_grant) begin
                    read_word <= read_word + 10'd1;
                    read_left <= read_left - 10'd1;
                end
            end

            if (taking) begin
                out_left <= out_left - 12'(take_n);
            end
            if (gen_go) begin
                out_bits  <= '0;
                out_count <= '0;
            end else if (taking) begin
                out_bits  <= out_filled << take_n;
                out_count <= out_added - 6'(take_n);
            end else begin
                out_bits  <= out_filled;
                out_count <= out_added;
            end
        end
    end

    // head word on its own gated clock, loaded from the buffer output when it is free
    logic word_arrives;
    logic word_load;
    logic word_clk;

    assign word_arrives = read_pipe[0] || word_waiting;
    assign word_load    = word_arrives && (!head_full || word_pop);

    rt_clock_gate u_head_gate (
        .clk     (clk),
        .en      (word_load),
        .scan_en (scan_en),
        .gclk    (word_clk)
    );

    always_ff @(posedge word_clk or negedge rst_n) begin
        if (!rst_n) begin
            word_head <= '0;
        end else begin
            word_head <= rd_data;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pipe    <= '0;
            head_full    <= 1'b0;
            word_waiting <= 1'b0;
        end else begin
            // a read granted up to the drop returns to a frame that no longer exists
            read_pipe <= frame_drop ? 3'd0 : {rd_req && rd_grant, read_pipe[2:1]};
            if (gen_go || frame_drop) begin
                head_full    <= 1'b0;
                word_waiting <= 1'b0;
            end else begin
                head_full    <= word_load || (head_full && !word_pop);
                word_waiting <= word_arrives && !word_load;
            end
        end
    end

    gen_flags: assert property (@(posedge clk) disable iff (!rst_n)
        (gen_in_crc == (gen_data_left == 12'd0)) && (gen_wide == (gen_in_crc || (gen_data_left[11:3] != 9'd0)))
        && (gen_in_head == (gen_head_left != 3'd0)) && (gen_in_payload == (!gen_in_head && (gen_payload_left != 9'd0)))
        && (map_select == (16'd1 << (gen_payload_left[3:0] - 4'd1))) && (word_select == (8'd1 << byte_addr[2:0])));

endmodule
