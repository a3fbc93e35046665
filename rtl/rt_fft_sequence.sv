module rt_fft_sequence (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       start,
    input  logic       inverse,
    output logic       valid,
    output logic       phase,
    output logic [7:0] addr,
    output logic [7:0] twiddle,
    output logic       split,
    output logic       scaled,
    output logic       kzero,
    output logic       single,
    output logic       last
);

    logic       running;
    logic [3:0] stage;
    logic [8:0] count;

    logic [2:0] radix_stage;
    logic [2:0] pair_bit;
    logic [6:0] low_mask;
    logic [6:0] pair_index;
    logic [7:0] slot;
    logic [8:0] access_cycles;
    logic       stage_end;
    logic [7:0] radix_addr;
    logic [7:0] radix_twiddle;
    logic [7:0] mirror_slot;
    logic [7:0] split_addr;

    // execution order: forward runs stages 0..7 then the split, inverse the split then 7..0
    assign split       = inverse ? (stage == 4'd0) : (stage == 4'd8);
    assign radix_stage = inverse ? 3'(4'd8 - stage) : stage[2:0];
    assign pair_bit    = ~radix_stage;

    assign access_cycles = split ? 9'd258 : 9'd256;
    assign stage_end     = count == access_cycles + 9'd11;

    assign valid = running && (count < access_cycles);
    assign phase = count[0];
    assign slot  = count[8:1];
    assign pair_index = slot[6:0];

    always_comb begin
        for (int i = 0; i < 7; i++) begin
            low_mask[i] = i < 32'(pair_bit);
        end
    end

    // radix pair: a zero (first read) or one (second read) inserted at pair_bit
    always_comb begin
        for (int i = 0; i < 8; i++) begin
            if (i < 32'(pair_bit)) begin
                radix_addr[i] = pair_index[i];
            end else if (i == 32'(pair_bit)) begin
                radix_addr[i] = phase;
            end else begin
                radix_addr[i] = pair_index[i-1];
            end
        end
    end

    // twiddle index on the 512-point circle: 2 t, t = (a mod 2^(7-s)) << s
    assign radix_twiddle = {(pair_index & low_mask) << radix_stage, 1'b0};

    // split pair: Z[k] at rev8(k), Z[256-k] at rev8(256-k)
    assign mirror_slot = phase ? 8'(9'd256 - {1'b0, slot}) : slot;

    always_comb begin
        for (int i = 0; i < 8; i++) begin
            split_addr[i] = mirror_slot[7-i];
        end
    end

    assign addr    = split ? split_addr : radix_addr;
    assign twiddle = split ? slot : radix_twiddle;
    // halved stages: forward 0, 3, 5 and 7, inverse 6 down to 0
    assign scaled  = !split && (inverse ? radix_stage <= 3'd6
                                        : radix_stage == 3'd0 || (radix_stage[0] && radix_stage != 3'd1));
    assign kzero   = split && (slot == 8'd0);
    assign single  = split && (slot == 8'd0 || slot == 8'd128);
    assign last    = running && (stage == 4'd8) && (count == access_cycles - 9'd1);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            stage   <= 4'd0;
            count   <= 9'd0;
        end else if (start) begin
            running <= 1'b1;
            stage   <= 4'd0;
            count   <= 9'd0;
        end else if (last) begin
            running <= 1'b0;
        end else if (running && stage_end) begin
            stage <= stage + 4'd1;
            count <= 9'd0;
        end else if (running) begin
            count <= count + 9'd1;
        end
    end

endmodule
