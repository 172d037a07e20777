module fp64_mul (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        in_valid,
    output wire        in_ready,
    input  wire [63:0] in_a,
    input  wire [63:0] in_b,
    input  wire [33:0] in_tag,
    output wire        out_valid,
    output wire [63:0] out_p,
    output wire [33:0] out_tag
);

    // operand register, held for both passes
    reg         first_pass;
    reg         second_pass;
    reg  [51:0] x_fraction;
    reg  [51:0] y_fraction;
    reg  [12:0] exp_sum;
    reg         sign;
    reg         nan;
    reg         inf;
    reg         zero;
    reg  [33:0] tag;

    wire        load = in_valid & ~first_pass;
    wire [10:0] a_exp = in_a[62:52];
    wire [10:0] b_exp = in_b[62:52];
    wire        a_zero = (a_exp == 11'd0);
    wire        b_zero = (b_exp == 11'd0);
    wire        a_inf = (a_exp == 11'h7ff) & (in_a[51:0] == 52'd0);
    wire        b_inf = (b_exp == 11'h7ff) & (in_b[51:0] == 52'd0);
    wire        a_nan = (a_exp == 11'h7ff) & (in_a[51:0] != 52'd0);
    wire        b_nan = (b_exp == 11'h7ff) & (in_b[51:0] != 52'd0);
    wire        any_nan = a_nan | b_nan | (a_inf & b_zero) | (a_zero & b_inf);

    always @(posedge clk) begin
        if (!rst_n) begin
            first_pass <= 1'b0;
            second_pass <= 1'b0;
        end else begin
            first_pass <= load;
            second_pass <= first_pass;
        end
    end

    always @(posedge clk) begin
        if (load) begin
            x_fraction <= in_a[51:0];
            y_fraction <= in_b[51:0];
            exp_sum <= {2'b00, a_exp} + {2'b00, b_exp};
            sign <= in_a[63] ^ in_b[63];
            nan <= any_nan;
            inf <= ~any_nan & (a_inf | b_inf);
            zero <= ~any_nan & (a_zero | b_zero);
            tag <= in_tag;
        end
    end

    assign in_ready = ~first_pass;

    // partial products of the low 27 bits of y in the first pass and the high 26 in the second.
    // zero and subnormal operands get the special result, so the hidden bits can be constant.
    // the second pass also reduces the first pass's sum and carry above bit 26, so one adder
    // resolves the product.
    reg  [79:0] pass_sum;
    reg  [79:0] pass_carry;

    wire [52:0] x_mantissa = {1'b1, x_fraction};
    wire [26:0] y_part = first_pass ? y_fraction[26:0] : {1'b0, 1'b1, y_fraction[51:27]};
    wire [79:0] carried_sum = second_pass ? {27'd0, pass_sum[79:27]} : 80'd0;
    wire [79:0] carried_carry = second_pass ? {27'd0, pass_carry[79:27]} : 80'd0;

    wire [79:0] rows0 [0:28];
    wire [79:0] rows1 [0:19];
    wire [79:0] rows2 [0:13];
    wire [79:0] rows3 [0:9];
    wire [79:0] rows4 [0:6];
    wire [79:0] rows5 [0:4];
    wire [79:0] rows6 [0:3];
    wire [79:0] rows7 [0:2];
    wire [79:0] tree_sum;
    wire [79:0] tree_carry;

    genvar r;
    generate
        for (r = 0; r < 27; r = r + 1) begin : pp
            assign rows0[r] = {27'd0, x_mantissa & {53{y_part[r]}}} << r;
        end
        assign rows0[27] = carried_sum;
        assign rows0[28] = carried_carry;

        // carry-save reduction, 29 rows to 2 in eight levels
        for (r = 0; r < 9; r = r + 1) begin : level1
            assign rows1[2 * r] = rows0[3 * r] ^ rows0[3 * r + 1] ^ rows0[3 * r + 2];
            assign rows1[2 * r + 1] = ((rows0[3 * r] & rows0[3 * r + 1]) | (rows0[3 * r] & rows0[3 * r + 2]) | (rows0[3 * r + 1] & rows0[3 * r + 2])) << 1;
        end
        assign rows1[18] = rows0[27];
        assign rows1[19] = rows0[28];

        for (r = 0; r < 6; r = r + 1) begin : level2
            assign rows2[2 * r] = rows1[3 * r] ^ rows1[3 * r + 1] ^ rows1[3 * r + 2];
            assign rows2[2 * r + 1] = ((rows1[3 * r] & rows1[3 * r + 1]) | (rows1[3 * r] & rows1[3 * r + 2]) | (rows1[3 * r + 1] & rows1[3 * r + 2])) << 1;
        end
        assign rows2[12] = rows1[18];
        assign rows2[13] = rows1[19];

        for (r = 0; r < 4; r = r + 1) begin : level3
            assign rows3[2 * r] = rows2[3 * r] ^ rows2[3 * r + 1] ^ rows2[3 * r + 2];
            assign rows3[2 * r + 1] = ((rows2[3 * r] & rows2[3 * r + 1]) | (rows2[3 * r] & rows2[3 * r + 2]) | (rows2[3 * r + 1] & rows2[3 * r + 2])) << 1;
        end
        assign rows3[8] = rows2[12];
        assign rows3[9] = rows2[13];

        for (r = 0; r < 3; r = r + 1) begin : level4
            assign rows4[2 * r] = rows3[3 * r] ^ rows3[3 * r + 1] ^ rows3[3 * r + 2];
            assign rows4[2 * r + 1] = ((rows3[3 * r] & rows3[3 * r + 1]) | (rows3[3 * r] & rows3[3 * r + 2]) | (rows3[3 * r + 1] & rows3[3 * r + 2])) << 1;
        end
        assign rows4[6] = rows3[9];

        for (r = 0; r < 2; r = r + 1) begin : level5
            assign rows5[2 * r] = rows4[3 * r] ^ rows4[3 * r + 1] ^ rows4[3 * r + 2];
            assign rows5[2 * r + 1] = ((rows4[3 * r] & rows4[3 * r + 1]) | (rows4[3 * r] & rows4[3 * r + 2]) | (rows4[3 * r + 1] & rows4[3 * r + 2])) << 1;
        end
        assign rows5[4] = rows4[6];
    endgenerate

    assign rows6[0] = rows5[0] ^ rows5[1] ^ rows5[2];
    assign rows6[1] = ((rows5[0] & rows5[1]) | (rows5[0] & rows5[2]) | (rows5[1] & rows5[2])) << 1;
    assign rows6[2] = rows5[3];
    assign rows6[3] = rows5[4];

    assign rows7[0] = rows6[0] ^ rows6[1] ^ rows6[2];
    assign rows7[1] = ((rows6[0] & rows6[1]) | (rows6[0] & rows6[2]) | (rows6[1] & rows6[2])) << 1;
    assign rows7[2] = rows6[3];

    assign tree_sum = rows7[0] ^ rows7[1] ^ rows7[2];
    assign tree_carry = ((rows7[0] & rows7[1]) | (rows7[0] & rows7[2]) | (rows7[1] & rows7[2])) << 1;

    // the low 27 bits of the product are final after the first pass and only feed the sticky
    // bit and the carry into bit 27. a sum of two words is zero modulo 2^27 exactly when every
    // bit of their xor equals the or of the bits below.
    wire [26:0] low_xor = pass_sum[26:0] ^ pass_carry[26:0];
    wire [25:0] low_or = pass_sum[25:0] | pass_carry[25:0];
    wire        low_carry_out = pass_sum[26:0] > ~pass_carry[26:0];

    reg         combine_valid;
    reg         low_sticky;
    reg         low_carry;
    reg  [12:0] combine_exp;
    reg         combine_sign;
    reg         combine_nan;
    reg         combine_inf;
    reg         combine_zero;
    reg  [33:0] combine_tag;

    always @(posedge clk) begin
        if (!rst_n)
            combine_valid <= 1'b0;
        else
            combine_valid <= second_pass;
    end

    always @(posedge clk) begin
        pass_sum <= tree_sum;
        pass_carry <= tree_carry;
        if (second_pass) begin
            low_sticky <= (low_xor != {low_or, 1'b0});
            low_carry <= low_carry_out;
            combine_exp <= exp_sum;
            combine_sign <= sign;
            combine_nan <= nan;
            combine_inf <= inf;
            combine_zero <= zero;
            combine_tag <= tag;
        end
    end

    wire [78:0] upper = pass_sum[78:0] + pass_carry[78:0] + {78'd0, low_carry};

    // the combine fields hold until the next operation's second pass ends, two edges after this
    // one, so the rounding stage reads them in place
    reg         round_valid;
    reg  [78:0] product;
    reg         round_sticky;
    reg  [12:0] round_exp;

    always @(posedge clk) begin
        if (!rst_n)
            round_valid <= 1'b0;
        else
            round_valid <= combine_valid;
    end

    always @(posedge clk) begin
        if (combine_valid) begin
            product <= upper;
            round_sticky <= low_sticky;
            round_exp <= combine_exp - 13'd1023;
        end
    end

    // normalize and round to nearest even, with product bit 78 being bit 105 of the full product
    wire        high = product[78];
    wire [51:0] fraction = high ? product[77:26] : product[76:25];
    wire        round_bit = high ? product[25] : product[24];
    wire        sticky = round_sticky | (product[23:0] != 24'd0) | (high & product[24]);
    wire        round_up = round_bit & (sticky | fraction[0]);
    wire [52:0] rounded = {1'b0, fraction} + {52'd0, round_up};
    wire [12:0] result_exp = round_exp + {12'd0, high} + {12'd0, rounded[52]};
    wire        overflow = ~result_exp[12] & (result_exp[11:0] >= 12'd2047);
    wire        underflow = result_exp[12] | (result_exp == 13'd0);

    reg  [63:0] result;

    always @(*) begin
        if (combine_nan)
            result = 64'h7ff8000000000000;
        else if (combine_inf | overflow)
            result = {combine_sign, 11'h7ff, 52'd0};
        else if (combine_zero | underflow)
            result = {combine_sign, 63'd0};
        else
            result = {combine_sign, result_exp[10:0], rounded[51:0]};
    end

    reg         output_valid;
    reg  [63:0] output_product;
    reg  [33:0] output_tag;

    always @(posedge clk) begin
        if (!rst_n)
            output_valid <= 1'b0;
        else
            output_valid <= round_valid;
    end

    always @(posedge clk) begin
        if (round_valid) begin
            output_product <= result;
            output_tag <= combine_tag;
        end
    end

    assign out_valid = output_valid;
    assign out_p = output_product;
    assign out_tag = output_tag;

endmodule
