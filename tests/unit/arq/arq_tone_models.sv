// takes frame bits from a framer the way the per-tone unit does, at most 10 bits every 2 cycles
module arq_taker (
    input  logic         clk,
    output logic         start,
    output logic [11:0]  cap,
    output logic         map,
    output logic [3:0]   map_id,
    output logic [2:0]   map_frag,
    output logic [127:0] map_data,
    input  logic [9:0]   bits,
    input  logic         valid,
    output logic         take,
    output logic [3:0]   take_n
);

    import arq_end_pkg::*;

    int stalls;
    int frames;

    initial begin
        start    = 1'b0;
        cap      = '0;
        map      = 1'b0;
        map_id   = '0;
        map_frag = '0;
        map_data = '0;
        take     = 1'b0;
        take_n   = '0;
        stalls   = 0;
        frames   = 0;
    end

    task automatic take_frame(input int frame_cap, input bit as_map, input int id, input int frag,
                              input bit [127:0] data, input bit random_pace, output frame_t frame);
        int  n;
        bit  started;
        bit  want;
        int  phase;
        frame.delete();
        @(negedge clk);
        start    = 1'b1;
        cap      = 12'(frame_cap);
        map      = as_map;
        map_id   = 4'(id);
        map_frag = 3'(frag);
        map_data = data;
        @(negedge clk);
        start   = 1'b0;
        map     = 1'b0;
        started = 1'b0;
        phase   = 0;
        while (frame.size() < frame_cap) begin
            want = (phase == 0) && (!random_pace || ($urandom_range(0, 2) != 0));
            n    = random_pace ? $urandom_range(1, 10) : 10;
            if (n > frame_cap - frame.size()) begin
                n = frame_cap - frame.size();
            end
            take = 1'b0;
            if (want && valid) begin
                take   = 1'b1;
                take_n = 4'(n);
                for (int i = 0; i < n; i++) begin
                    frame.push_back(bits[9 - i]);
                end
                started = 1'b1;
                phase   = 1;
            end else if (want && started) begin
                stalls = stalls + 1;
            end else if (!want) begin
                phase = 0;
            end
            @(negedge clk);
            take = 1'b0;
        end
        frames = frames + 1;
    endtask

endmodule

// feeds received bits to a deframer the way the per-tone unit does
module arq_feeder (
    input  logic        clk,
    output logic        start,
    output logic [11:0] cap,
    output logic [9:0]  bits,
    output logic [3:0]  nbits,
    output logic        valid,
    input  logic        ready,
    output logic        last,
    input  logic        done,
    input  logic        crc_ok,
    output logic        keep,
    output logic        train
);

    import arq_end_pkg::*;

    int late;

    // a deframer that stops answering fails the frame and is counted late, so the bench ends
    localparam int ANSWER_LIMIT = 4000;

    // the next pass takes a READY frame into the history only
    bit keep_next;

    initial begin
        start     = 1'b0;
        cap       = '0;
        bits      = '0;
        nbits     = '0;
        valid     = 1'b0;
        last      = 1'b0;
        keep      = 1'b0;
        train     = 1'b0;
        late      = 0;
        keep_next = 1'b0;
    end

    // a received A or B symbol, after the done of its last pass
    task automatic pulse_train();
        @(negedge clk);
        train = 1'b1;
        @(negedge clk);
        train = 1'b0;
    endtask

    task automatic feed(input frame_t frame, output bit ok);
        int position;
        int n;
        int waited;
        @(negedge clk);
        start = 1'b1;
        keep  = keep_next;
        cap   = 12'(frame.size());
        @(negedge clk);
        start    = 1'b0;
        keep     = 1'b0;
        position = 0;
        while (position < frame.size()) begin
            n = $urandom_range(1, 10);
            if (n > frame.size() - position) begin
                n = frame.size() - position;
            end
            bits  = '0;
            nbits = 4'(n);
            for (int i = 0; i < n; i++) begin
                bits[9 - i] = frame[position + i];
            end
            valid  = 1'b1;
            waited = 0;
            while (!ready && waited < ANSWER_LIMIT) begin
                @(negedge clk);
                waited = waited + 1;
            end
            @(negedge clk);
            valid    = 1'b0;
            position = position + n;
            repeat ($urandom_range(0, 3)) @(negedge clk);
        end
        last = 1'b1;
        @(negedge clk);
        last   = 1'b0;
        waited = 0;
        while (!done && waited < ANSWER_LIMIT) begin
            @(negedge clk);
            waited = waited + 1;
        end
        if (waited > 64) begin
            late = late + 1;
        end
        ok = done && crc_ok;
    endtask

endmodule
