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
            x_fraction <= 52'd0;
            y_fraction <= 52'd0;
            exp_sum <= 13'd0;
            sign <= 1'b0;
            nan <= 1'b0;
            inf <= 1'b0;
            zero <= 1'b0;
            tag <= 34'd0;
        end else begin
            first_pass <= load;
            second_pass <= first_pass;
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
    end

    assign in_ready = ~first_pass;

    // partial products of the low 27 bits of y in the first pass and the high 26 in the second.
    // zero and subnormal operands get the special result, so the hidden bits can be constant.
    wire [52:0] x_mantissa = {1'b1, x_fraction};
    wire [26:0] y_part = first_pass ? y_fraction[26:0] : {1'b0, 1'b1, y_fraction[51:27]};

    wire [79:0] rows0 [0:26];
    wire [79:0] rows1 [0:17];
    wire [79:0] rows2 [0:11];
    wire [79:0] rows3 [0:7];
    wire [79:0] rows4 [0:5];
    wire [79:0] rows5 [0:3];
    wire [79:0] rows6 [0:2];
    wire [79:0] tree_sum;
    wire [79:0] tree_carry;

    genvar r;
    generate
        for (r = 0; r < 27; r = r + 1) begin : pp
            assign rows0[r] = {27'd0, x_mantissa & {53{y_part[r]}}} << r;
        end

        // carry-save reduction, 27 rows to 2 in seven levels
        for (r = 0; r < 9; r = r + 1) begin : level1
            assign rows1[2 * r] = rows0[3 * r] ^ rows0[3 * r + 1] ^ rows0[3 * r + 2];
            assign rows1[2 * r + 1] = ((rows0[3 * r] & rows0[3 * r + 1]) | (rows0[3 * r] & rows0[3 * r + 2]) | (rows0[3 * r + 1] & rows0[3 * r + 2])) << 1;
        end

        for (r = 0; r < 6; r = r + 1) begin : level2
            assign rows2[2 * r] = rows1[3 * r] ^ rows1[3 * r + 1] ^ rows1[3 * r + 2];
            assign rows2[2 * r + 1] = ((rows1[3 * r] & rows1[3 * r + 1]) | (rows1[3 * r] & rows1[3 * r + 2]) | (rows1[3 * r + 1] & rows1[3 * r + 2])) << 1;
        end

        for (r = 0; r < 4; r = r + 1) begin : level3
            assign rows3[2 * r] = rows2[3 * r] ^ rows2[3 * r + 1] ^ rows2[3 * r + 2];
            assign rows3[2 * r + 1] = ((rows2[3 * r] & rows2[3 * r + 1]) | (rows2[3 * r] & rows2[3 * r + 2]) | (rows2[3 * r + 1] & rows2[3 * r + 2])) << 1;
        end

        for (r = 0; r < 2; r = r + 1) begin : level4
            assign rows4[2 * r] = rows3[3 * r] ^ rows3[3 * r + 1] ^ rows3[3 * r + 2];
            assign rows4[2 * r + 1] = ((rows3[3 * r] & rows3[3 * r + 1]) | (rows3[3 * r] & rows3[3 * r + 2]) | (rows3[3 * r + 1] & rows3[3 * r + 2])) << 1;
        end
        assign rows4[4] = rows3[6];
        assign rows4[5] = rows3[7];

        for (r = 0; r < 2; r = r + 1) begin : level5
            assign rows5[2 * r] = rows4[3 * r] ^ rows4[3 * r + 1] ^ rows4[3 * r + 2];
            assign rows5[2 * r + 1] = ((rows4[3 * r] & rows4[3 * r + 1]) | (rows4[3 * r] & rows4[3 * r + 2]) | (rows4[3 * r + 1] & rows4[3 * r + 2])) << 1;
        end
    endgenerate

    assign rows6[0] = rows5[0] ^ rows5[1] ^ rows5[2];
    assign rows6[1] = ((rows5[0] & rows5[1]) | (rows5[0] & rows5[2]) | (rows5[1] & rows5[2])) << 1;
    assign rows6[2] = rows5[3];

    assign tree_sum = rows6[0] ^ rows6[1] ^ rows6[2];
    assign tree_carry = ((rows6[0] & rows6[1]) | (rows6[0] & rows6[2]) | (rows6[1] & rows6[2])) << 1;

    // pass results: the first pass is resolved while the second one runs
    reg         pass_valid;
    reg  [79:0] pass_sum;
    reg  [79:0] pass_carry;
    reg  [79:0] low_product;
    reg         combine_valid;
    reg  [12:0] combine_exp;
    reg         combine_sign;
    reg         combine_nan;
    reg         combine_inf;
    reg         combine_zero;
    reg  [33:0] combine_tag;

    always @(posedge clk) begin
        if (!rst_n) begin
            pass_valid <= 1'b0;
            pass_sum <= 80'd0;
            pass_carry <= 80'd0;
            low_product <= 80'd0;
            combine_valid <= 1'b0;
            combine_exp <= 13'd0;
            combine_sign <= 1'b0;
            combine_nan <= 1'b0;
            combine_inf <= 1'b0;
            combine_zero <= 1'b0;
            combine_tag <= 34'd0;
        end else begin
            pass_valid <= first_pass;
            pass_sum <= tree_sum;
            pass_carry <= tree_carry;
            if (pass_valid)
                low_product <= pass_sum + pass_carry;
            combine_valid <= second_pass;
            if (second_pass) begin
                combine_exp <= exp_sum;
                combine_sign <= sign;
                combine_nan <= nan;
                combine_inf <= inf;
                combine_zero <= zero;
                combine_tag <= tag;
            end
        end
    end

    // the low 27 bits of the product are final after the first pass and only feed the sticky bit
    wire [78:0] upper_a = {26'd0, low_product[79:27]};
    wire [78:0] upper_s = upper_a ^ pass_sum[78:0] ^ pass_carry[78:0];
    wire [78:0] upper_c = ((upper_a & pass_sum[78:0]) | (upper_a & pass_carry[78:0]) | (pass_sum[78:0] & pass_carry[78:0])) << 1;
    wire [78:0] upper = upper_s + upper_c;

    reg         round_valid;
    reg  [78:0] product;
    reg         low_sticky;
    reg  [12:0] round_exp;
    reg         round_sign;
    reg         round_nan;
    reg         round_inf;
    reg         round_zero;
    reg  [33:0] round_tag;

    always @(posedge clk) begin
        if (!rst_n) begin
            round_valid <= 1'b0;
            product <= 79'd0;
            low_sticky <= 1'b0;
            round_exp <= 13'd0;
            round_sign <= 1'b0;
            round_nan <= 1'b0;
            round_inf <= 1'b0;
            round_zero <= 1'b0;
            round_tag <= 34'd0;
        end else begin
            round_valid <= combine_valid;
            if (combine_valid) begin
                product <= upper;
                low_sticky <= (low_product[26:0] != 27'd0);
                round_exp <= combine_exp - 13'd1023;
                round_sign <= combine_sign;
                round_nan <= combine_nan;
                round_inf <= combine_inf;
                round_zero <= combine_zero;
                round_tag <= combine_tag;
            end
        end
    end

    // normalize and round to nearest even, with product bit 78 being bit 105 of the full product
    wire        high = product[78];
    wire [51:0] fraction = high ? product[77:26] : product[76:25];
    wire        round_bit = high ? product[25] : product[24];
    wire        sticky = low_sticky | (product[23:0] != 24'd0) | (high & product[24]);
    wire        round_up = round_bit & (sticky | fraction[0]);
    wire [52:0] rounded = {1'b0, fraction} + {52'd0, round_up};
    wire [12:0] result_exp = round_exp + {12'd0, high} + {12'd0, rounded[52]};
    wire        overflow = ~result_exp[12] & (result_exp[11:0] >= 12'd2047);
    wire        underflow = result_exp[12] | (result_exp == 13'd0);

    reg  [63:0] result;

    always @(*) begin
        if (round_nan)
            result = 64'h7ff8000000000000;
        else if (round_inf | overflow)
            result = {round_sign, 11'h7ff, 52'd0};
        else if (round_zero | underflow)
            result = {round_sign, 63'd0};
        else
            result = {round_sign, result_exp[10:0], rounded[51:0]};
    end

    reg         output_valid;
    reg  [63:0] output_product;
    reg  [33:0] output_tag;

    always @(posedge clk) begin
        if (!rst_n) begin
            output_valid <= 1'b0;
            output_product <= 64'd0;
            output_tag <= 34'd0;
        end else begin
            output_valid <= round_valid;
            if (round_valid) begin
                output_product <= result;
                output_tag <= round_tag;
            end
        end
    end

    assign out_valid = output_valid;
    assign out_p = output_product;
    assign out_tag = output_tag;

endmodule
