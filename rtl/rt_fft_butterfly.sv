module rt_fft_butterfly (
    input  logic        clk,
    input  logic        clk_even,
    input  logic        clk_odd,
    input  logic        rst_n,
    input  logic        inverse,
    input  logic        sequence_phase,
    input  logic [7:0]  sequence_twiddle,
    input  logic        sequence_split,
    input  logic        sequence_scaled,
    input  logic        sequence_kzero,
    input  logic [31:0] operand,
    output logic [31:0] result
);

    // cycle names follow the slot: A arrives in c0, B in c1, out1 leaves in c6 and out2 in c7.
    // clk_even registers load at the end of c0, c2, c4 and clk_odd registers at the end of c1, c3, c5.
    // sequence_phase is 1 in the even cycles.

    function automatic logic [15:0] saturate(input logic signed [19:0] value);
        if (value > 20'sd32767) begin
            return 16'h7FFF;
        end else if (value < -20'sd32768) begin
            return 16'h8000;
        end else begin
            return value[15:0];
        end
    endfunction

    function automatic logic signed [16:0] add_halve(
        input logic signed [16:0] left,
        input logic signed [16:0] right,
        input logic               subtract,
        input logic               halve
    );
        logic signed [17:0] total;
        total = 18'(left) + (subtract ? -18'(right) : 18'(right)) + (halve ? 18'sd1 : 18'sd0);
        return halve ? 17'(total >>> 1) : total[16:0];
    endfunction

    function automatic logic signed [16:0] add_halve_saturate(
        input logic signed [16:0] left,
        input logic signed [16:0] right,
        input logic               subtract
    );
        return 17'($signed(saturate(20'(add_halve(left, right, subtract, 1'b1)))));
    endfunction

    function automatic logic [15:0] combine(
        input logic signed [16:0] base,
        input logic signed [15:0] product,
        input logic [1:0]         base_sign,
        input logic [1:0]         product_sign,
        input logic               halve
    );
        logic signed [19:0] base_term;
        logic signed [19:0] product_term;
        logic signed [19:0] total;
        case (base_sign)
            2'd1:    base_term = 20'(base);
            2'd2:    base_term = -20'(base);
            default: base_term = 20'sd0;
        endcase
        case (product_sign)
            2'd1:    product_term = 20'(product);
            2'd2:    product_term = -20'(product);
            default: product_term = 20'sd0;
        endcase
        total = base_term + product_term + (halve ? 20'sd1 : 20'sd0);
        return saturate(halve ? total >>> 1 : total);
    endfunction

    // twiddle address, one cycle ahead of the rom
    logic [7:0] rom_index;
    logic       rom_negate;
    logic [7:0] cos_index;
    logic [7:0] sin_index;
    logic       cos_negate;
    logic [14:0] rom_value;
    logic [15:0] rom_signed;
    logic [15:0] rom_opposite;

    assign cos_index  = sequence_twiddle <= 8'd128 ? 8'd128 - sequence_twiddle : sequence_twiddle - 8'd128;
    assign cos_negate = sequence_twiddle > 8'd128;
    assign sin_index  = sequence_twiddle <= 8'd128 ? sequence_twiddle : 8'(9'd256 - {1'b0, sequence_twiddle});

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rom_index  <= 8'd0;
            rom_negate <= 1'b0;
        end else if (sequence_phase) begin
            rom_index  <= sin_index;
            rom_negate <= !inverse;
        end else begin
            rom_index  <= cos_index;
            rom_negate <= cos_negate;
        end
    end

    rt_fft_twiddle u_rom (
        .index (rom_index),
        .value (rom_value)
    );

    assign rom_signed   = rom_negate ? 16'(-{1'b0, rom_value}) : {1'b0, rom_value};
    assign rom_opposite = rom_negate ? {1'b0, rom_value} : 16'(-{1'b0, rom_value});

    // slot controls. The pre-add mode and the k = 0 case of the inverse split are decoded here,
    // a cycle ahead, so that the mode register alone selects in c1.
    logic       split_c1;
    logic       scaled_c1;
    logic       kzero_c1;
    logic [1:0] preadd_mode;
    logic       split_zero;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            split_c1    <= 1'b0;
            scaled_c1   <= 1'b0;
            kzero_c1    <= 1'b0;
            preadd_mode <= 2'd0;
            split_zero  <= 1'b0;
        end else begin
            split_c1    <= sequence_split;
            scaled_c1   <= sequence_scaled;
            kzero_c1    <= sequence_kzero;
            preadd_mode <= {inverse, sequence_split};
            split_zero  <= inverse && sequence_split && sequence_kzero;
        end
    end

    // first operand and cosine
    logic [31:0] first;
    logic [15:0] cos_early;

    always_ff @(posedge clk_even or negedge rst_n) begin
        if (!rst_n) begin
            first     <= 32'd0;
            cos_early <= 16'd0;
        end else begin
            first     <= operand;
            cos_early <= rom_signed;
        end
    end

    // pre-add in c1
    logic signed [16:0] a_real;
    logic signed [16:0] a_imag;
    logic signed [16:0] b_real;
    logic signed [16:0] b_imag;
    logic signed [16:0] x_real_next;
    logic signed [16:0] x_imag_next;
    logic signed [16:0] y_real_next;
    logic signed [16:0] y_imag_next;

    // the inverse split at k = 0 takes X[0] from the real and X[256] from the imaginary part
    assign a_real = 17'($signed(first[15:0]));
    assign a_imag = split_zero ? 17'sd0 : 17'($signed(first[31:16]));
    assign b_real = split_zero ? 17'($signed(operand[31:16])) : 17'($signed(operand[15:0]));
    assign b_imag = split_zero ? 17'sd0 : 17'($signed(operand[31:16]));

    always_comb begin
        case (preadd_mode)
            2'b00: begin
                y_real_next = add_halve(a_real, b_real, 1'b0, 1'b0);
                y_imag_next = add_halve(a_imag, b_imag, 1'b0, 1'b0);
                x_real_next = add_halve(a_real, b_real, 1'b1, 1'b0);
                x_imag_next = add_halve(a_imag, b_imag, 1'b1, 1'b0);
            end
            2'b10: begin
                y_real_next = a_real;
                y_imag_next = a_imag;
                x_real_next = b_real;
                x_imag_next = b_imag;
            end
            2'b01: begin
                y_real_next = add_halve_saturate(a_real, b_real, 1'b0);
                y_imag_next = add_halve_saturate(a_imag, b_imag, 1'b1);
                x_real_next = add_halve_saturate(a_imag, b_imag, 1'b0);
                x_imag_next = add_halve_saturate(b_real, a_real, 1'b1);
            end
            default: begin
                y_real_next = add_halve_saturate(a_real, b_real, 1'b0);
                y_imag_next = add_halve_saturate(a_imag, b_imag, 1'b1);
                x_real_next = add_halve(a_real, b_real, 1'b1, 1'b0);
                x_imag_next = add_halve(a_imag, b_imag, 1'b0, 1'b0);
            end
        endcase
    end

    // operands of the product, held for c2 and c3
    logic signed [16:0] x_real;
    logic signed [16:0] x_imag;
    logic signed [16:0] y_real;
    logic signed [16:0] y_imag;
    logic signed [15:0] w_imag;
    logic               split_c2;
    logic               scaled_c2;
    logic               kzero_c2;

    always_ff @(posedge clk_odd or negedge rst_n) begin
        if (!rst_n) begin
            x_real    <= 17'sd0;
            x_imag    <= 17'sd0;
            y_real    <= 17'sd0;
            y_imag    <= 17'sd0;
            w_imag    <= 16'sd0;
            split_c2  <= 1'b0;
            scaled_c2 <= 1'b0;
            kzero_c2  <= 1'b0;
        end else begin
            x_real    <= x_real_next;
            x_imag    <= x_imag_next;
            y_real    <= y_real_next;
            y_imag    <= y_imag_next;
            w_imag    <= rom_signed;
            split_c2  <= split_c1;
            scaled_c2 <= scaled_c1;
            kzero_c2  <= kzero_c1;
        end
    end

    // products: c2 forms xr wr - xi wi, c3 forms xr wi + xi wr, so both sums are additions.
    // The twiddle of each cycle is selected and booth-coded into a register the cycle before, so
    // that the phase, the decode and their fanout stay out of the multiplier.
    localparam int WIDTH  = 34;
    localparam int ROWS   = 17;
    localparam int LEVELS = 6;

    // radix-4 booth digits of a twiddle, {negative, two, one} for digit i in bits 3i+2:3i
    function automatic logic [23:0] booth_code(input logic [15:0] value);
        logic [16:0] padded;
        logic [23:0] code;
        padded = {value, 1'b0};
        for (int i = 0; i < 8; i++) begin
            code[3 * i]     = padded[2 * i + 1] ^ padded[2 * i];
            code[3 * i + 1] = (padded[2 * i + 2 -: 3] == 3'b011) || (padded[2 * i + 2 -: 3] == 3'b100);
            code[3 * i + 2] = padded[2 * i + 2];
        end
        return code;
    endfunction

    // d x, with -x and -2x as the complement, the missing 1 added in the next row
    function automatic logic [WIDTH-1:0] booth_term(
        input logic signed [16:0] multiplicand,
        input logic [2:0]         code
    );
        logic [WIDTH-1:0] selected;
        if (code[0]) begin
            selected = WIDTH'(multiplicand);
        end else if (code[1]) begin
            selected = WIDTH'(multiplicand) << 1;
        end else begin
            selected = '0;
        end
        return selected ^ {WIDTH{code[2]}};
    endfunction

    function automatic int rows_after(input int level);
        int count;
        count = ROWS;
        for (int i = 0; i < level; i++) begin
            count = (count / 3) * 2 + count % 3;
        end
        return count;
    endfunction

    logic [23:0] booth_first;
    logic [23:0] booth_second;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            booth_first  <= 24'd0;
            booth_second <= 24'd0;
        end else if (sequence_phase) begin
            booth_first  <= booth_code(w_imag);
            booth_second <= booth_code(cos_early);
        end else begin
            booth_first  <= booth_code(cos_early);
            booth_second <= booth_code(rom_opposite);
        end
    end

    // The two products and the rounding constant are summed as one carry-save tree. Every sum of
    // the engine is below 2^32 + 2^15 in magnitude, so the rows are taken modulo 2^34.
    logic               halve_product;
    logic [2:0]         tail_ones;
    logic [WIDTH-1:0]   tree [LEVELS + 1][ROWS];

    assign halve_product = inverse ? split_c2 : (!split_c2 && scaled_c2);

    // the missing 1 of each product's last term, and the rounding constant, in units of 2^14.
    // A halved product takes the halving into its one rounding.
    assign tail_ones = (halve_product ? 3'd2 : 3'd1) + 3'(booth_first[23]) + 3'(booth_second[23]);

    for (genvar i = 0; i < 8; i++) begin : g_booth
        if (i == 0) begin : g_first
            assign tree[0][0] = booth_term(x_real, booth_first[2:0]);
            assign tree[0][1] = booth_term(x_imag, booth_second[2:0]);
        end else begin : g_next
            assign tree[0][2 * i]     = (booth_term(x_real, booth_first[3 * i +: 3]) << (2 * i))
                                      | (WIDTH'(booth_first[3 * i - 1]) << (2 * i - 2));
            assign tree[0][2 * i + 1] = (booth_term(x_imag, booth_second[3 * i +: 3]) << (2 * i))
                                      | (WIDTH'(booth_second[3 * i - 1]) << (2 * i - 2));
        end
    end

    assign tree[0][16] = WIDTH'(tail_ones) << 14;

    // carry-save adder tree, three rows into two at each level. The four rows left after
    // SPLIT levels are registered, and the last two levels and the carry-propagate add fall in
    // the next cycle.
    localparam int SPLIT = 4;

    logic [3:0][WIDTH-1:0] partial;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            partial <= '0;
        end else begin
            for (int row = 0; row < 4; row++) begin
                partial[row] <= tree[SPLIT][row];
            end
        end
    end

    for (genvar level = 0; level < LEVELS; level++) begin : g_level
        localparam int COUNT  = rows_after(level);
        localparam int GROUPS = COUNT / 3;

        logic [WIDTH-1:0] rows_in [COUNT];

        for (genvar row = 0; row < COUNT; row++) begin : g_input
            if (level == SPLIT) begin : g_registered
                assign rows_in[row] = partial[row];
            end else begin : g_combinational
                assign rows_in[row] = tree[level][row];
            end
        end

        for (genvar group = 0; group < GROUPS; group++) begin : g_group
            logic [WIDTH-1:0] a;
            logic [WIDTH-1:0] b;
            logic [WIDTH-1:0] c;

            assign a = rows_in[3 * group];
            assign b = rows_in[3 * group + 1];
            assign c = rows_in[3 * group + 2];
            assign tree[level + 1][2 * group]     = a ^ b ^ c;
            assign tree[level + 1][2 * group + 1] = ((a & b) | (a & c) | (b & c)) << 1;
        end

        for (genvar row = 3 * GROUPS; row < COUNT; row++) begin : g_pass
            assign tree[level + 1][row - GROUPS] = rows_in[row];
        end
    end

    // product sums: the real part in c3, the imaginary part in c4
    logic                    halve_now;
    logic signed [WIDTH-1:0] product_sum;
    logic signed [19:0]      product_shifted;
    logic signed [15:0]      product_rounded;

    // the controls of c2 stay for c3, so one register serves the real and the imaginary sum
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            halve_now <= 1'b0;
        end else begin
            halve_now <= halve_product;
        end
    end

    always_comb begin
        product_sum     = $signed(tree[LEVELS][0] + tree[LEVELS][1]);
        product_shifted = halve_now ? 20'(product_sum >>> 16) : 20'(product_sum >>> 15);
        product_rounded = $signed(saturate(product_shifted));
    end

    logic signed [15:0] p_real;
    logic signed [16:0] base_real;
    logic signed [16:0] base_imag;

    // post-add controls, decoded a cycle ahead: sign codes are 1 add, 2 subtract, 0 leave out
    logic               forward_radix;
    logic               inverse_radix;
    logic               forward_split;
    logic               inverse_split;
    logic               swap;
    logic [1:0]         out1_real_product;
    logic [1:0]         out1_imag_product;
    logic [1:0]         out2_real_base;
    logic [1:0]         out2_real_product;
    logic [1:0]         out2_imag_base;
    logic [1:0]         out2_imag_product;
    logic               halve_out1;
    logic               halve_out2;
    logic               pack_zero;

    assign forward_radix = !inverse && !split_c2;
    assign inverse_radix = inverse && !split_c2;
    assign forward_split = !inverse && split_c2;
    assign inverse_split = inverse && split_c2;

    always_ff @(posedge clk_odd or negedge rst_n) begin
        if (!rst_n) begin
            p_real            <= 16'sd0;
            base_real         <= 17'sd0;
            base_imag         <= 17'sd0;
            swap              <= 1'b0;
            out1_real_product <= 2'd0;
            out1_imag_product <= 2'd0;
            out2_real_base    <= 2'd0;
            out2_real_product <= 2'd0;
            out2_imag_base    <= 2'd0;
            out2_imag_product <= 2'd0;
            halve_out1        <= 1'b0;
            halve_out2        <= 1'b0;
            pack_zero         <= 1'b0;
        end else begin
            p_real            <= product_rounded;
            base_real         <= y_real;
            base_imag         <= y_imag;
            swap              <= inverse_split;
            out1_real_product <= forward_radix ? 2'd0 : inverse_split ? 2'd2 : 2'd1;
            out1_imag_product <= forward_radix ? 2'd0 : 2'd1;
            out2_real_base    <= forward_radix ? 2'd0 : 2'd1;
            out2_real_product <= (forward_radix || inverse_split) ? 2'd1 : 2'd2;
            out2_imag_base    <= forward_radix ? 2'd0 : inverse_radix ? 2'd1 : 2'd2;
            out2_imag_product <= inverse_radix ? 2'd2 : 2'd1;
            halve_out1        <= scaled_c2;
            halve_out2        <= scaled_c2 && (inverse || split_c2);
            pack_zero         <= forward_split && kzero_c2;
        end
    end

    // the inverse split swaps the two products as the imaginary one is registered, which keeps
    // the swap's fanout out of the post-add
    logic signed [15:0] p_first;
    logic signed [15:0] p_second;

    always_ff @(posedge clk_even or negedge rst_n) begin
        if (!rst_n) begin
            p_first  <= 16'sd0;
            p_second <= 16'sd0;
        end else if (swap) begin
            p_first  <= product_rounded;
            p_second <= p_real;
        end else begin
            p_first  <= p_real;
            p_second <= product_rounded;
        end
    end

    // post-add in c5
    logic [15:0]        out1_real;
    logic [15:0]        out1_imag;
    logic [15:0]        out2_real;
    logic [15:0]        out2_imag;

    assign out1_real = combine(base_real, p_first, 2'd1, out1_real_product, halve_out1);
    assign out1_imag = combine(base_imag, p_second, 2'd1, out1_imag_product, halve_out1);
    assign out2_real = combine(base_real, p_first, out2_real_base, out2_real_product, halve_out2);
    assign out2_imag = combine(base_imag, p_second, out2_imag_base, out2_imag_product, halve_out2);

    // out2 waits one cycle; the forward split at k = 0 packs X[0] and X[256] into one word
    logic [31:0] second_result;

    always_ff @(posedge clk_odd or negedge rst_n) begin
        if (!rst_n) begin
            second_result <= 32'd0;
        end else begin
            second_result <= {out2_imag, out2_real};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result <= 32'd0;
        end else if (sequence_phase) begin
            result <= second_result;
        end else if (pack_zero) begin
            result <= {out2_real, out1_real};
        end else begin
            result <= {out1_imag, out1_real};
        end
    end

endmodule
