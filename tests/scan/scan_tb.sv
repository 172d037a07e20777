module scan_tb;

    reg clk = 1'b0;
    reg [1:0] scan_in = 2'b00;
    wire [1:0] scan_out;

    integer length [0:1];
    integer cycles;
    integer errors;
    integer checked;
    integer seed;
    integer cycle;
    integer chain;
    reg [1:0] history [0:131071];

    // every input but the scan ports is held, so only the chains move
    spgemm_engine dut (
        .clk(clk),
        .rst_n(1'b0),
        .scan_en(1'b1),
        .test_mode(1'b1),
        .scan_in(scan_in),
        .scan_out(scan_out),
        .task_valid(1'b0),
        .task_data('0),
        .creq_slot(1'b0),
        .cret_valid(1'b0),
        .cret_status('0),
        .cret_data('0),
        .wb_ready(1'b0),
        .task_ready(),
        .creq_valid(),
        .creq_op(),
        .creq_line(),
        .creq_code(),
        .wb_valid(),
        .wb_header(),
        .wb_data()
    );

    always #5 clk = ~clk;

    initial begin
        if (!$value$plusargs("length0=%d", length[0]) || !$value$plusargs("length1=%d", length[1])) begin
            $display("FAIL: chain lengths not given");
            $finish;
        end
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        cycles = (length[0] > length[1] ? length[0] : length[1]) + 2000;
        errors = 0;
        checked = 0;

        // a shift per cycle: new bits go in just after the edge, and the
        // outputs are compared just before the next one
        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            @(posedge clk);
            #1;
            scan_in = $random(seed);
            history[cycle] = scan_in;
            #7;
            for (chain = 0; chain < 2; chain = chain + 1) begin
                if (cycle >= length[chain]) begin
                    // each scan flop has only an inverted output, so a chain of odd length inverts
                    if (scan_out[chain] !== (history[cycle - length[chain]][chain] ^ length[chain][0])) begin
                        errors = errors + 1;
                        if (errors <= 5)
                            $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain],
                                     history[cycle - length[chain]][chain] ^ length[chain][0]);
                    end
                    checked = checked + 1;
                end
            end
        end

        if (errors == 0 && checked > 0)
            $display("PASS: chains of %0d and %0d flops, %0d bits compared", length[0], length[1], checked);
        else
            $display("FAIL: %0d of %0d bits wrong", errors, checked);
        $finish;
    end

endmodule
