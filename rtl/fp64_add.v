module fp64_add (
    input  wire        clk,
    input  wire [63:0] a,
    input  wire [63:0] b,
    output wire [63:0] sum,
    output wire [63:0] sum_next
);

    // unpack
    wire        a_sign = a[63];
    wire        b_sign = b[63];
    wire [10:0] a_exp = a[62:52];
    wire [10:0] b_exp = b[62:52];
    wire        a_zero = (a_exp == 11'd0);
    wire        b_zero = (b_exp == 11'd0);
    wire        a_max = (a_exp == 11'h7ff);
    wire        b_max = (b_exp == 11'h7ff);
    wire        a_nan = a_max & (a[51:0] != 52'd0);
    wire        b_nan = b_max & (b[51:0] != 52'd0);

    // order by magnitude
    wire        swap = (a[62:0] < b[62:0]);
    wire [10:0] a_minus_b = a_exp - b_exp;
    wire [10:0] b_minus_a = b_exp - a_exp;
    wire [5:0]  a_minus_b_clamped = (a_minus_b[10:6] != 5'd0) ? 6'd63 : a_minus_b[5:0];
    wire [5:0]  b_minus_a_clamped = (b_minus_a[10:6] != 5'd0) ? 6'd63 : b_minus_a[5:0];
    wire [5:0]  shift = swap ? b_minus_a_clamped : a_minus_b_clamped;

    wire        big_sign = swap ? b_sign : a_sign;
    wire [10:0] big_exp = swap ? b_exp : a_exp;
    wire        big_zero = swap ? b_zero : a_zero;
    wire        big_max = swap ? b_max : a_max;
    wire        small_zero = swap ? a_zero : b_zero;
    wire [51:0] big_fraction = swap ? b[51:0] : a[51:0];
    wire [51:0] small_fraction = swap ? a[51:0] : b[51:0];

    // a zero or subnormal operand adds nothing, and neither does anything next to infinity
    wire [52:0] big_mantissa = big_zero ? 53'd0 : {1'b1, big_fraction};
    wire [52:0] small_mantissa = (small_zero | big_max) ? 53'd0 : {1'b1, small_fraction};

    // align with guard, round and sticky positions
    wire [55:0] small_wide = {small_mantissa, 3'b000};
    wire [55:0] lost_mask = ~({56{1'b1}} << shift);
    wire        small_sticky = |(small_wide & lost_mask);
    wire [55:0] small_shifted = small_wide >> shift;
    wire [55:0] small_aligned = {small_shifted[55:1], small_shifted[0] | small_sticky};
    wire        subtract = a_sign ^ b_sign;

    wire        any_nan = a_nan | b_nan | (a_max & b_max & (a_sign ^ b_sign));

    reg  [52:0] s1_big;
    reg  [56:0] s1_small;
    reg         s1_subtract;
    reg         s1_sign;
    reg  [10:0] s1_exp;
    reg         s1_nan;

    always @(posedge clk) begin
        s1_big <= big_mantissa;
        s1_small <= {57{subtract}} ^ {1'b0, small_aligned};
        s1_subtract <= subtract;
        s1_sign <= big_sign;
        s1_exp <= big_exp;
        s1_nan <= any_nan;
    end

    // add or subtract the aligned mantissas, the small one already inverted for a subtraction
    wire [56:0] raw_sum = {1'b0, s1_big, 3'b000} + s1_small + {56'd0, s1_subtract};

    reg  [56:0] s2_sum;
    reg         s2_subtract;
    reg         s2_sign;
    reg  [10:0] s2_exp;
    reg         s2_nan;

    always @(posedge clk) begin
        s2_sum <= raw_sum;
        s2_subtract <= s1_subtract;
        s2_sign <= s1_sign;
        s2_exp <= s1_exp;
        s2_nan <= s1_nan;
    end

    // far case: the leading one is at bit 56, 55 or 54
    wire        carry_out = s2_sum[56];
    wire        top_set = s2_sum[55];
    wire        near_top = s2_sum[54];
    wire        far = carry_out | top_set | near_top;

    reg  [51:0] far_fraction;
    reg         far_round;
    reg         far_sticky;

    always @(*) begin
        if (carry_out) begin
            far_fraction = s2_sum[55:4];
            far_round = s2_sum[3];
            far_sticky = |s2_sum[2:0];
        end else if (top_set) begin
            far_fraction = s2_sum[54:3];
            far_round = s2_sum[2];
            far_sticky = |s2_sum[1:0];
        end else begin
            far_fraction = s2_sum[53:2];
            far_round = s2_sum[1];
            far_sticky = s2_sum[0];
        end
    end

    // round to nearest even, a carry out of the fraction bumps the exponent
    wire        round_up = far_round & (far_sticky | far_fraction[0]);
    wire [52:0] rounded = {1'b0, far_fraction} + {52'd0, round_up};
    wire        round_carry = rounded[52];

    // exponent candidates and range checks are ready before the rounding carry
    wire [10:0] exp_down = s2_exp - 11'd1;
    wire [10:0] exp_up = s2_exp + 11'd1;
    wire [10:0] exp_up2 = s2_exp + 11'd2;
    wire        exp_is_min = (s2_exp == 11'd1);
    wire        exp_is_max = (s2_exp == 11'd2047);
    wire        exp_ge_2046 = (s2_exp >= 11'd2046);
    wire        exp_ge_2045 = (s2_exp >= 11'd2045);

    reg  [10:0] far_exp;
    reg         far_overflow;
    reg         far_underflow;

    always @(*) begin
        if (carry_out) begin
            far_exp = round_carry ? exp_up2 : exp_up;
            far_overflow = round_carry ? exp_ge_2045 : exp_ge_2046;
            far_underflow = 1'b0;
        end else if (top_set) begin
            far_exp = round_carry ? exp_up : s2_exp;
            far_overflow = round_carry ? exp_ge_2046 : exp_is_max;
            far_underflow = 1'b0;
        end else begin
            far_exp = round_carry ? s2_exp : exp_down;
            far_overflow = round_carry & exp_is_max;
            far_underflow = ~round_carry & exp_is_min;
        end
    end

    // near case: cancellation left the leading one below bit 54 and the result is exact
    wire [51:0] near_bits = s2_sum[53:2];
    reg  [5:0]  leading_zeros;
    integer     i;

    always @(*) begin
        leading_zeros = 6'd52;
        for (i = 0; i < 52; i = i + 1) begin
            if (near_bits[i])
                leading_zeros = 6'd51 - i[5:0];
        end
    end

    wire [50:0] near_shifted = near_bits[50:0] << leading_zeros;
    wire [12:0] near_exp = {2'b00, s2_exp} - 13'd2 - {7'd0, leading_zeros};
    wire        near_zero = (near_bits == 52'd0);
    wire        near_underflow = near_exp[12] | (near_exp == 13'd0);

    // select the result
    reg  [63:0] result;

    always @(*) begin
        if (s2_nan)
            result = 64'h7ff8000000000000;
        else if (far & far_overflow)
            result = {s2_sign, 11'h7ff, 52'd0};
        else if (far & far_underflow)
            result = {s2_sign, 63'd0};
        else if (far)
            result = {s2_sign, far_exp, rounded[51:0]};
        else if (near_zero)
            result = {s2_sign & ~s2_subtract, 63'd0};
        else if (near_underflow)
            result = {s2_sign, 63'd0};
        else
            result = {s2_sign, near_exp[10:0], near_shifted[50:0], 1'b0};
    end

    reg  [63:0] s3_sum;

    always @(posedge clk) begin
        s3_sum <= result;
    end

    assign sum = s3_sum;
    assign sum_next = result;

endmodule
