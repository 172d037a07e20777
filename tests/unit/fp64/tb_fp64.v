`timescale 1ns / 1ps

module tb_fp64;

    localparam MAX_WORDS = 3 * 65536;
    localparam MUL_LATENCY = 5;

    reg clk = 1'b0;
    reg rst_n = 1'b0;

    always #0.5 clk = ~clk;

    reg [63:0] add_words [0:MAX_WORDS - 1];
    reg [63:0] mul_words [0:MAX_WORDS - 1];
    integer add_count;
    integer mul_count;
    integer errors = 0;
    integer add_errors = 0;
    integer mul_errors = 0;
    integer passed;
    integer checked_add = 0;
    integer checked_mul = 0;
    reg [1023:0] add_file;
    reg [1023:0] mul_file;

    // adder under test
    reg  [63:0] add_a = 64'd0;
    reg  [63:0] add_b = 64'd0;
    wire [63:0] add_sum;

    fp64_add u_add (
        .clk (clk),
        .a   (add_a),
        .b   (add_b),
        .sum (add_sum)
    );

    // multiplier under test
    reg         mul_valid = 1'b0;
    wire        mul_ready;
    reg  [63:0] mul_a = 64'd0;
    reg  [63:0] mul_b = 64'd0;
    reg  [33:0] mul_tag = 34'd0;
    wire        mul_out_valid;
    wire [63:0] mul_p;
    wire [33:0] mul_out_tag;

    fp64_mul u_mul (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (mul_valid),
        .in_ready  (mul_ready),
        .in_a      (mul_a),
        .in_b      (mul_b),
        .in_tag    (mul_tag),
        .out_valid (mul_out_valid),
        .out_p     (mul_p),
        .out_tag   (mul_out_tag)
    );

    // words past the end of a file keep this marker
    localparam [63:0] UNUSED = 64'h0123456789abcdef;

    function integer count_words;
        input integer which;
        integer k;
        begin
            count_words = 0;
            for (k = 0; k < MAX_WORDS; k = k + 1) begin
                if (which == 0 && add_words[k] != UNUSED && count_words == k)
                    count_words = k + 1;
                if (which == 1 && mul_words[k] != UNUSED && count_words == k)
                    count_words = k + 1;
            end
        end
    endfunction

    // adder: one vector a cycle, result three edges later
    integer add_sent = 0;
    reg [63:0] add_expect [0:3];
    reg [63:0] add_in_a [0:3];
    reg [63:0] add_in_b [0:3];
    reg        add_live [0:3];
    integer k;

    task run_add;
        begin
            for (k = 0; k < 4; k = k + 1)
                add_live[k] = 1'b0;
            while (add_sent < add_count || add_live[0] || add_live[1] || add_live[2]) begin
                @(negedge clk);
                if (add_live[2]) begin
                    checked_add = checked_add + 1;
                    if (add_sum !== add_expect[2]) begin
                        add_errors = add_errors + 1;
                        errors = errors + 1;
                        if (errors < 20)
                            $display("add mismatch: %h + %h = %h, expected %h", add_in_a[2], add_in_b[2], add_sum, add_expect[2]);
                    end
                end
                for (k = 3; k > 0; k = k - 1) begin
                    add_live[k] = add_live[k - 1];
                    add_expect[k] = add_expect[k - 1];
                    add_in_a[k] = add_in_a[k - 1];
                    add_in_b[k] = add_in_b[k - 1];
                end
                if (add_sent < add_count) begin
                    add_a = add_words[3 * add_sent];
                    add_b = add_words[3 * add_sent + 1];
                    add_live[0] = 1'b1;
                    add_expect[0] = add_words[3 * add_sent + 2];
                    add_in_a[0] = add_a;
                    add_in_b[0] = add_b;
                    add_sent = add_sent + 1;
                end else begin
                    add_live[0] = 1'b0;
                end
            end
        end
    endtask

    // multiplier: random gaps on the input, each result checked by its tag and latency
    integer mul_sent = 0;
    integer mul_received = 0;
    integer cycle = 0;
    integer send_cycle [0:65535];
    integer seed = 1;

    always @(posedge clk)
        cycle <= cycle + 1;

    always @(posedge clk) begin
        if (rst_n && mul_out_valid) begin
            checked_mul = checked_mul + 1;
            if (mul_out_tag != mul_received) begin
                mul_errors = mul_errors + 1;
                errors = errors + 1;
                $display("mul tag %0d, expected %0d", mul_out_tag, mul_received);
            end else begin
                if (mul_p !== mul_words[3 * mul_received + 2]) begin
                    mul_errors = mul_errors + 1;
                    errors = errors + 1;
                    if (errors < 20)
                        $display("mul mismatch: %h * %h = %h, expected %h", mul_words[3 * mul_received], mul_words[3 * mul_received + 1], mul_p, mul_words[3 * mul_received + 2]);
                end
                if (cycle - send_cycle[mul_received] != MUL_LATENCY) begin
                    mul_errors = mul_errors + 1;
                    errors = errors + 1;
                    $display("mul latency %0d for tag %0d", cycle - send_cycle[mul_received], mul_received);
                end
            end
            mul_received = mul_received + 1;
        end
    end

    // sample the handshake at the clock edge
    reg mul_ready_seen = 1'b0;

    always @(posedge clk) begin
        mul_ready_seen <= mul_valid & mul_ready;
        if (mul_valid & mul_ready)
            send_cycle[mul_tag] <= cycle;
    end

    task run_mul;
        begin
            while (mul_sent < mul_count) begin
                @(negedge clk);
                if (mul_valid && mul_ready_seen) begin
                    mul_sent = mul_sent + 1;
                    mul_valid = 1'b0;
                end
                if (!mul_valid && mul_sent < mul_count && ($random(seed) % 4 != 0 || mul_sent < 64)) begin
                    mul_valid = 1'b1;
                    mul_a = mul_words[3 * mul_sent];
                    mul_b = mul_words[3 * mul_sent + 1];
                    mul_tag = mul_sent;
                end
            end
            repeat (MUL_LATENCY + 4) @(negedge clk);
        end
    endtask

    initial begin
        if (!$value$plusargs("add=%s", add_file))
            add_file = "tests/cases/fp64/add.hex";
        if (!$value$plusargs("mul=%s", mul_file))
            mul_file = "tests/cases/fp64/mul.hex";
        for (k = 0; k < MAX_WORDS; k = k + 1) begin
            add_words[k] = UNUSED;
            mul_words[k] = UNUSED;
        end
        $readmemh(add_file, add_words);
        $readmemh(mul_file, mul_words);
        add_count = count_words(0) / 3;
        mul_count = count_words(1) / 3;
        if (add_count == 0 || mul_count == 0) begin
            $display("FAIL: no vectors read");
            $finish;
        end

        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        fork
            run_add;
            run_mul;
        join

        if (mul_received != mul_count) begin
            mul_errors = mul_errors + 1;
            errors = errors + 1;
            $display("mul results %0d of %0d", mul_received, mul_count);
        end
        $display("fp64_add: %0d vectors checked", checked_add);
        $display("fp64_mul: %0d vectors checked", checked_mul);
        passed = 0;
        if (add_errors == 0)
            passed = passed + 1;
        if (mul_errors == 0)
            passed = passed + 1;
        $display("%0d passed, %0d failed", passed, 2 - passed);
        $finish;
    end

endmodule
