module rt_mbist (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        rst_n,
    input  logic        test_mode,

    input  logic        mbist_select,
    input  logic        mbist_run_toggle,
    input  logic        mbist_invert,
    output logic        mbist_hold,

    output logic        bist_mode,
    output logic        bist_port,
    output logic        bist_we,
    output logic        bist_re,
    output logic [9:0]  bist_addr,
    output logic [63:0] bist_data,
    output logic [63:0] bist_expect,
    output logic        bist_check,
    output logic        bist_clear,
    input  logic [7:0]  bist_fail,

    output logic        busy,
    output logic        done,
    output logic [7:0]  pass
);

    // tck domain controls
    logic select_sync;
    logic run_sync;

    // the hold starts set, so that a reset with MBIST selected never lets the datapath run
    rt_sync #(.RESET_VALUE(1'b1)) u_select_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (mbist_select),
        .q     (select_sync)
    );

    rt_sync u_run_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (mbist_run_toggle),
        .q     (run_sync)
    );

    // each collar registers bist_mode and keeps its functional enables low until three cycles after
    // bist_mode falls. The hold on the datapath lasts three cycles past the request, so that no unit
    // leaves reset while a collar still blocks its memory.
    logic request;
    logic request_q1;
    logic request_q2;
    logic request_q3;

    assign request = select_sync & ~test_mode;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_q1 <= 1'b1;
            request_q2 <= 1'b1;
            request_q3 <= 1'b1;
        end else begin
            request_q1 <= request;
            request_q2 <= request_q1;
            request_q3 <= request_q2;
        end
    end

    assign mbist_hold = (request | request_q1 | request_q2 | request_q3) & ~test_mode;

    // mode and start, with bist_mode only once the synchronizer holds real samples. These registers
    // are kept, since the collars hold registers of bist_mode as well and mode_last would be merged
    // into one of them at a far macro.
    logic settle_q1;
    logic settle_q2;
    logic mode_last;
    logic run_last;
    logic running;
    logic draining;
    logic start;

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            settle_q1 <= 1'b0;
            settle_q2 <= 1'b0;
            bist_mode <= 1'b0;
            mode_last <= 1'b0;
            run_last  <= 1'b0;
        end else begin
            settle_q1 <= 1'b1;
            settle_q2 <= settle_q1;
            bist_mode <= request & settle_q2;
            mode_last <= bist_mode;
            run_last  <= run_sync;
        end
    end

    // the invert bit is written by the same update as the run toggle, so it is settled here
    assign start = (run_sync != run_last) & request & bist_mode & mode_last & ~running & ~draining;

    // sequencer clock
    logic sequencer_clk;

    rt_clock_gate u_sequencer_gate (
        .clk     (clk),
        .en      (start | running | draining),
        .scan_en (scan_en),
        .gclk    (sequencer_clk)
    );

    // march position: port, background, element, phase, address
    logic       port;
    logic       background;
    logic [2:0] element;
    logic       phase;
    logic [9:0] address;
    logic       invert;
    logic       aborted;
    logic [2:0] drain_count;

    logic       two_ops;
    logic       descending;
    logic       op_read;
    logic       polarity;
    logic       last_address;
    logic       last_op;
    logic       issue;

    assign two_ops      = (element != 3'd0) & (element != 3'd5);
    assign descending   = (element == 3'd3) | (element == 3'd4);
    assign op_read      = (element != 3'd0) & ~phase;
    assign polarity     = op_read ? (element == 3'd2) | (element == 3'd4)
                                  : (element == 3'd1) | (element == 3'd3);
    assign last_address = descending ? (address == 10'd0) : (address == 10'd1023);
    assign last_op      = last_address & (element == 3'd5) & port & background;

    // an operation reaches its macro a cycle after it is sent, and BIST_EN, two cycles behind
    // bist_mode, is high in that cycle and in the cycles before and after
    assign issue = running & request & bist_mode & mode_last;

    always_ff @(posedge sequencer_clk or negedge rst_n) begin
        if (!rst_n) begin
            running     <= 1'b0;
            draining    <= 1'b0;
            drain_count <= '0;
            port        <= 1'b0;
            background  <= 1'b0;
            element     <= '0;
            phase       <= 1'b0;
            address     <= '0;
            invert      <= 1'b0;
            aborted     <= 1'b0;
        end else if (start) begin
            running     <= 1'b1;
            port        <= 1'b0;
            background  <= 1'b0;
            element     <= '0;
            phase       <= 1'b0;
            address     <= '0;
            invert      <= mbist_invert;
            aborted     <= 1'b0;
        end else if (running & ~issue) begin
            running     <= 1'b0;
            draining    <= 1'b1;
            drain_count <= '0;
            aborted     <= 1'b1;
        end else if (running) begin
            if (two_ops & ~phase) begin
                phase <= 1'b1;
            end else begin
                phase <= 1'b0;
                if (last_op) begin
                    running     <= 1'b0;
                    draining    <= 1'b1;
                    drain_count <= '0;
                end else if (last_address) begin
                    if (element == 3'd5) begin
                        element    <= '0;
                        address    <= '0;
                        background <= ~background;
                        port       <= port ^ background;
                    end else begin
                        element <= element + 3'd1;
                        address <= (element == 3'd2 || element == 3'd3) ? 10'd1023 : 10'd0;
                    end
                end else if (descending) begin
                    address <= address - 10'd1;
                end else begin
                    address <= address + 10'd1;
                end
            end
        end else if (draining) begin
            drain_count <= drain_count + 3'd1;
            if (drain_count == 3'd4) begin
                draining <= 1'b0;
            end
        end
    end

    // broadcast operation
    logic data_even;
    logic data_odd;

    always_ff @(posedge sequencer_clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_port  <= 1'b0;
            bist_we    <= 1'b0;
            bist_re    <= 1'b0;
            bist_addr  <= '0;
            data_even  <= 1'b0;
            data_odd   <= 1'b0;
            bist_clear <= 1'b0;
        end else begin
            bist_port  <= port;
            bist_we    <= issue & ~op_read;
            bist_re    <= issue & op_read;
            bist_addr  <= address;
            data_even  <= polarity ^ (background & address[0]);
            data_odd   <= polarity ^ (background & ~address[0]);
            bist_clear <= start;
        end
    end

    assign bist_data = {32{data_odd, data_even}};

    // expected data, two cycles after the read is sent; the collar stage adds the cycle of the read
    logic       check_q1;
    logic       check_q2;
    logic [1:0] expect_q1;
    logic [1:0] expect_q2;
    logic [1:0] expect_q3;

    always_ff @(posedge sequencer_clk or negedge rst_n) begin
        if (!rst_n) begin
            check_q1   <= 1'b0;
            check_q2   <= 1'b0;
            bist_check <= 1'b0;
            expect_q1  <= '0;
            expect_q2  <= '0;
            expect_q3  <= '0;
        end else begin
            check_q1   <= issue & op_read;
            check_q2   <= check_q1;
            bist_check <= check_q2;
            expect_q1  <= {polarity ^ (background & ~address[0]), polarity ^ (background & address[0])} ^ {2{invert}};
            expect_q2  <= expect_q1;
            expect_q3  <= expect_q2;
        end
    end

    assign bist_expect = {32{expect_q3}};

    // results
    logic finish;

    // the last compare is made in the collars four cycles after the last operation was sent
    assign finish = draining & (drain_count == 3'd4) & ~aborted;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            done <= 1'b0;
            pass <= '0;
        end else if (start) begin
            done <= 1'b0;
        end else if (finish) begin
            done <= 1'b1;
            pass <= ~bist_fail;
        end
    end

    // registered, since it crosses to tck and the handover from running to draining could glitch
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
        end else begin
            busy <= running | draining;
        end
    end

endmodule
