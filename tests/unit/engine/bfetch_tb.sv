module bfetch_tb;

    reg          clk = 1'b0;
    reg          rst_n = 1'b0;

    reg          task_valid = 1'b0;
    wire         task_ready;
    reg  [129:0] task_data = 130'd0;
    reg          slot = 1'b0;
    wire         creq_valid;
    wire [1:0]   creq_op;
    wire [33:0]  creq_line;
    wire [2:0]   creq_code;
    reg          cret_valid = 1'b0;
    reg  [1:0]   cret_status = 2'd0;
    reg  [127:0] cret_data = 128'd0;
    wire         mul_valid;
    reg          mul_ready = 1'b0;
    wire         mark_valid;
    wire [63:0]  mul_a;
    wire [63:0]  mul_b;
    wire [33:0]  mul_tag;
    reg          ovf_flag = 1'b0;
    reg          ovf_parity = 1'b0;
    wire         slice_push;
    wire [31:0]  slice_row;
    wire [31:0]  slice_col_lo;
    wire [31:0]  slice_col_hi;
    wire [1:0]   slice_job;
    wire [8:0]   slice_limit;
    reg          slice_drained = 1'b0;

    bfetch dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .task_valid    (task_valid),
        .task_ready    (task_ready),
        .task_data     (task_data),
        .slot          (slot),
        .creq_valid    (creq_valid),
        .creq_op       (creq_op),
        .creq_line     (creq_line),
        .creq_code     (creq_code),
        .cret_valid    (cret_valid),
        .cret_status   (cret_status),
        .cret_data     (cret_data),
        .mul_valid     (mul_valid),
        .mul_ready     (mul_ready),
        .mark_valid    (mark_valid),
        .mul_a         (mul_a),
        .mul_b         (mul_b),
        .mul_tag       (mul_tag),
        .prod_ready    (1'b1),
        .ovf_flag      (ovf_flag),
        .ovf_parity    (ovf_parity),
        .slice_push    (slice_push),
        .slice_row     (slice_row),
        .slice_col_lo  (slice_col_lo),
        .slice_col_hi  (slice_col_hi),
        .slice_job     (slice_job),
        .slice_limit   (slice_limit),
        .slice_drained (slice_drained)
    );

    // anything left inside once the last slice is out
    wire         busy = (dut.ring_level != 3'd0) | (dut.rec_valid != 2'd0) | dut.win_valid | dut.head_valid
                       | (dut.active != 2'd0) | dut.miss_wait | dut.release_pending;

    always #5 clk = ~clk;

    // settings
    int slices;
    int early;
    int seed;

    // B rows of resident lines: entry number -> {col, value}
    localparam longint B_BASE = 64'h0045600000 >> 4;
    logic [31:0] b_col [longint];
    logic [63:0] b_val [longint];
    longint      row_start [$];
    int          row_len [$];

    // tasks, and for each slice the products it must send, in order
    logic [129:0] task_list [$];
    logic [159:0] expect_q [int][$];
    logic        flagged [int];

    task automatic build();
        longint e;
        logic [31:0] c;
        logic [63:0] a;
        int r;
        int tasks;
        e = B_BASE;
        for (int i = 0; i < 24; i++) begin
            row_start.push_back(e);
            row_len.push_back(4 + ($urandom % 9));
            c = $urandom % 4;
            for (int k = 0; k < row_len[i]; k++) begin
                b_col[e + k] = c;
                b_val[e + k] = {$urandom, $urandom};
                c = c + 1 + ($urandom % 5);
            end
            e = e + row_len[i] + ($urandom % 4);
        end
        for (int s = 0; s < slices; s++) begin
            // every third slice overflows, and the slice between it and the
            // next one of its parity is a single short task
            flagged[s] = (s % 3) == 0;
            tasks = ((s % 3) == 1) ? 1 : 1 + ($urandom % 3);
            task_list.push_back({1'b1, 22'd0, 9'd256, 2'(s), 32'hffffffff, 32'd0, 32'(s)});
            expect_q[s] = {};
            for (int t = 0; t < tasks; t++) begin
                r = ((s % 3) == 1) ? 0 : $urandom % 24;
                a = {$urandom, $urandom};
                task_list.push_back({1'b0, (t == tasks - 1) ? 1'b1 : 1'b0, 1'b0, 3'd0,
                                     24'(row_len[r]), 36'(row_start[r]), a});
                for (int k = 0; k < row_len[r]; k++)
                    expect_q[s].push_back({a, b_val[row_start[r] + k], b_col[row_start[r] + k]});
            end
        end
    endtask

    // task source
    int tasks_sent = 0;

    always @(posedge clk) begin
        if (rst_n) begin
            if (task_valid && task_ready)
                tasks_sent = tasks_sent + 1;
            task_valid <= tasks_sent < task_list.size();
            if (tasks_sent < task_list.size())
                task_data <= task_list[tasks_sent];
        end
    end

    // cache: every line resident, word 0 of a lookup seven edges after its slot
    longint      cyc = 0;
    logic [127:0] sched [longint];
    int          errors = 0;

    always @(posedge clk) begin
        longint e;
        cyc <= cyc + 1;
        slot <= (cyc % 4) == 2;
        if (creq_valid && creq_op == 2'd0) begin
            for (int k = 0; k < 4; k++) begin
                e = creq_line * 4 + k;
                sched[cyc + 7 + k] = b_col.exists(e) ? {b_val[e], 32'd0, b_col[e]} : {$urandom, $urandom, $urandom, $urandom};
            end
        end
        if (sched.exists(cyc + 1)) begin
            cret_valid <= 1'b1;
            cret_status <= 2'd0;
            cret_data <= sched[cyc + 1];
            sched.delete(cyc + 1);
        end else begin
            cret_valid <= 1'b0;
            cret_status <= 2'd1;
        end
    end

    // multiplier: one start every two cycles, the tag out five cycles later, and
    // marks beside it with the same delay
    logic [33:0] pipe_tag [0:4];
    logic [4:0]  pipe_valid = 5'd0;

    // accumulator: raises the overflow flag of a flagged slice at its third
    // product and drops it once the slice's mark has arrived
    int          slice_in = 0;
    int          slice_out = 0;
    int          products_in = 0;
    int          sent = 0;
    int          overflows = 0;
    logic [159:0] want;

    always @(posedge clk) begin
        slice_drained <= 1'b0;
        if (!rst_n) begin
            pipe_valid <= 5'd0;
            mul_ready <= 1'b0;
        end else begin
            mul_ready <= ~(mul_valid & mul_ready);
            pipe_valid <= {pipe_valid[3:0], (mul_valid & mul_ready) | mark_valid};
            pipe_tag[0] <= mul_tag;
            for (int i = 1; i < 5; i++)
                pipe_tag[i] <= pipe_tag[i - 1];

            // products leaving the fetch, checked in order
            if ((mul_valid && mul_ready) || mark_valid) begin
                if (mul_tag[33:32] != 2'd0) begin
                    if (!flagged[slice_out] && expect_q[slice_out].size() != 0) begin
                        $display("ERROR: slice %0d ended with %0d products missing", slice_out, expect_q[slice_out].size());
                        errors++;
                    end
                    if (early != 0)
                        slice_drained <= 1'b1;
                    slice_out = slice_out + 1;
                end else if (expect_q[slice_out].size() == 0) begin
                    $display("ERROR: slice %0d sent an extra product", slice_out);
                    errors++;
                end else begin
                    want = expect_q[slice_out].pop_front();
                    sent++;
                    if ({mul_a, mul_b, mul_tag[31:0]} != want) begin
                        $display("ERROR: slice %0d product %h %h %h expected %h", slice_out, mul_a, mul_b, mul_tag[31:0], want);
                        errors++;
                    end
                end
            end

            // arrivals at the accumulator
            if (pipe_valid[4]) begin
                if (pipe_tag[4][33:32] != 2'd0) begin
                    if (ovf_flag && ovf_parity == slice_in[0])
                        ovf_flag <= 1'b0;
                    if (early == 0)
                        slice_drained <= 1'b1;
                    slice_in = slice_in + 1;
                    products_in = 0;
                end else begin
                    products_in = products_in + 1;
                    if (flagged[slice_in] && products_in == 3) begin
                        ovf_flag <= 1'b1;
                        ovf_parity <= slice_in[0];
                        overflows++;
                    end
                end
            end
        end
    end

    initial begin
        if (!$value$plusargs("slices=%d", slices))
            slices = 60;
        if (!$value$plusargs("early=%d", early))
            early = 1;
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        void'($urandom(seed));
        build();
        repeat (4) @(posedge clk);
        rst_n <= 1'b1;
        wait (slice_out == slices);
        repeat (40) @(posedge clk);
        if (busy) begin
            $display("ERROR: busy after the last slice");
            errors++;
        end
        $display("bfetch_tb: %0d slices, %0d products checked, %0d overflows, %0d cycles", slices, sent, overflows, cyc);
        if (errors == 0)
            $display("PASS bfetch_tb");
        else
            $display("FAIL bfetch_tb: %0d errors", errors);
        $finish;
    end

    initial begin
        #2000000;
        $display("FAIL bfetch_tb: timeout, %0d slices out", slice_out);
        $finish;
    end

endmodule
