module sorter_tb;

    parameter RUN_LEN = 16;
    parameter SLICES = 400;

    reg          clk = 1'b0;
    reg          rst_n = 1'b0;

    reg          drain_valid = 1'b0;
    wire         drain_ready;
    reg          drain_summary = 1'b0;
    reg  [31:0]  drain_col = 32'd0;
    reg  [63:0]  drain_value = 64'd0;
    reg  [2:0]   drain_status = 3'd0;
    reg  [8:0]   drain_count = 9'd0;
    reg  [31:0]  drain_lo = 32'd0;
    reg  [31:0]  drain_hi = 32'd0;
    reg          slice_push = 1'b0;
    reg  [31:0]  slice_row = 32'd0;
    reg  [31:0]  slice_col_lo = 32'd0;
    reg  [31:0]  slice_col_hi = 32'd0;
    reg  [1:0]   slice_job = 2'd0;
    wire         slice_drained;
    wire         out_valid;
    reg          out_ready = 1'b0;
    wire         out_header;
    wire [127:0] out_data;

    sorter #(.RUN_LEN(RUN_LEN)) dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .drain_valid   (drain_valid),
        .drain_ready   (drain_ready),
        .drain_summary (drain_summary),
        .drain_col     (drain_col),
        .drain_value   (drain_value),
        .drain_status  (drain_status),
        .drain_count   (drain_count),
        .drain_lo      (drain_lo),
        .drain_hi      (drain_hi),
        .slice_push    (slice_push),
        .slice_row     (slice_row),
        .slice_col_lo  (slice_col_lo),
        .slice_col_hi  (slice_col_hi),
        .slice_job     (slice_job),
        .slice_drained (slice_drained),
        .out_valid     (out_valid),
        .out_ready     (out_ready),
        .out_header    (out_header),
        .out_data      (out_data)
    );

    always #5 clk = ~clk;

    // expected output beats, in order
    logic [128:0] expect_q [$];
    // drain beats: {summary, status, count, lo, hi, col, value}
    typedef struct packed {
        logic        summary;
        logic [2:0]  status;
        logic [8:0]  count;
        logic [31:0] lo;
        logic [31:0] hi;
        logic [31:0] col;
        logic [63:0] value;
    } beat_t;
    beat_t drain_q [$];
    logic [97:0] header_q [$];

    int unsigned seed;
    int errors = 0;
    int beats_out = 0;
    int stall_in;
    int stall_out;
    longint cycles = 0;
    longint sort_cycles = 0;
    longint expected_cycles = 0;

    function automatic int rnd(int n);
        return $urandom % n;
    endfunction

    task automatic make_slice(int s);
        int n;
        int status;
        logic [31:0] cols [$];
        logic [31:0] c;
        logic [31:0] row;
        logic [31:0] lo;
        logic [31:0] hi;
        logic [31:0] met_lo;
        logic [31:0] met_hi;
        logic [1:0] job;
        logic [63:0] v;
        logic [63:0] vals [logic [31:0]];
        logic [31:0] sorted [$];
        beat_t b;
        int k;
        // overflows often enough that some follow each other
        k = rnd(20);
        if (k == 0)
            status = 1;
        else if (k <= 3)
            status = 5;
        else
            status = 0;
        k = rnd(10);
        if (k < 2)
            n = 1 + rnd(RUN_LEN);
        else if (k < 4)
            n = 256 - rnd(3);
        else if (k == 4)
            n = 0;
        else
            n = 1 + rnd(256);
        if (status != 0)
            n = 0;
        row = $urandom;
        lo = $urandom % 1000;
        hi = lo + 100 + rnd(100000);
        met_lo = lo + 1 + rnd(50);
        met_hi = hi - rnd(50);
        job = rnd(4);
        while (cols.size() < n) begin
            c = (rnd(4) == 0) ? lo + rnd(300) : lo + rnd(hi - lo + 1);
            if (!vals.exists(c)) begin
                v = {$urandom, $urandom};
                vals[c] = v;
                cols.push_back(c);
            end
        end
        header_q.push_back({job, hi, lo, row});
        b = '0;
        b.summary = 1'b1;
        b.status = status;
        b.count = n;
        b.lo = met_lo;
        b.hi = met_hi;
        drain_q.push_back(b);
        foreach (cols[j]) begin
            b = '0;
            b.col = cols[j];
            b.value = vals[cols[j]];
            drain_q.push_back(b);
        end
        // an overflow keeps the issued range and reports the columns met after the header
        expect_q.push_back({1'b1, 18'd0, 3'(status), job, 9'(n), hi, lo, row});
        if (status == 5)
            expect_q.push_back({1'b0, 64'd0, met_hi, met_lo});
        sorted = cols;
        sorted.sort();
        foreach (sorted[j])
            expect_q.push_back({1'b0, vals[sorted[j]], 32'd0, sorted[j]});
        if (n > 0) begin
            k = 1;
            while (RUN_LEN * (1 << k) < n)
                k = k + 1;
            expected_cycles += n * (1 + k);
        end
    endtask

    // headers are pushed well ahead of the drain, as the engine does
    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        void'($urandom(seed));
        for (int s = 0; s < SLICES; s++)
            make_slice(s);
        $display("sorter_tb: RUN_LEN %0d, %0d slices, %0d output beats", RUN_LEN, SLICES, expect_q.size());
    end

    int headers_pushed = 0;
    int summaries_sent = 0;
    int summaries_taken = 0;

    // anything left inside once the last beat is out
    wire         busy = dut.in_valid0 | (headers_pushed != summaries_taken) | (dut.d_state != 2'd0)
                      | (dut.m_state != 3'd0) | dut.mo_valid;

    always @(posedge clk) begin
        if (rst_n) begin
            cycles <= cycles + 1;
            if (busy)
                sort_cycles <= sort_cycles + 1;
        end
    end

    // slice FIFO pushes, at most two slices ahead of the drain
    always @(posedge clk) begin
        slice_push <= 1'b0;
        if (rst_n && header_q.size() > 0 && headers_pushed - summaries_taken < 2 && !slice_push) begin
            slice_push <= 1'b1;
            {slice_job, slice_col_hi, slice_col_lo, slice_row} <= header_q.pop_front();
            headers_pushed <= headers_pushed + 1;
        end
        if (slice_drained)
            summaries_taken <= summaries_taken + 1;
    end

    // drain stream with random gaps
    always @(posedge clk) begin
        beat_t b;
        if (rst_n) begin
            if (drain_valid && drain_ready) begin
                drain_valid <= 1'b0;
            end
            if ((!drain_valid || drain_ready) && drain_q.size() > 0 && rnd(100) >= stall_in
                && (!drain_q[0].summary || summaries_sent < headers_pushed)) begin
                b = drain_q.pop_front();
                if (b.summary)
                    summaries_sent <= summaries_sent + 1;
                drain_valid <= 1'b1;
                drain_summary <= b.summary;
                drain_status <= b.status;
                drain_count <= b.count;
                drain_lo <= b.lo;
                drain_hi <= b.hi;
                drain_col <= b.col;
                drain_value <= b.value;
            end
            out_ready <= rnd(100) >= stall_out;
        end
    end

    always @(posedge clk) begin
        logic [128:0] e;
        if (rst_n && out_valid && out_ready) begin
            beats_out <= beats_out + 1;
            if (expect_q.size() == 0) begin
                $display("ERROR: unexpected beat %h", out_data);
                errors++;
            end else begin
                e = expect_q.pop_front();
                if (e != {out_header, out_data}) begin
                    if (errors < 10)
                        $display("ERROR: beat %0d got %b %h expected %b %h", beats_out, out_header, out_data, e[128], e[127:0]);
                    errors++;
                end
            end
        end
    end

    initial begin
        if (!$value$plusargs("stall_in=%d", stall_in))
            stall_in = 10;
        if (!$value$plusargs("stall_out=%d", stall_out))
            stall_out = 10;
        repeat (5) @(posedge clk);
        rst_n <= 1'b1;
        wait (expect_q.size() == 0 && drain_q.size() == 0);
        repeat (20) @(posedge clk);
        if (busy) begin
            $display("ERROR: busy after the last slice");
            errors++;
        end
        $display("sorter_tb: %0d beats, %0d cycles, %0d busy cycles, n(1+log2(n/RUN_LEN)) sum %0d",
                 beats_out, cycles, sort_cycles, expected_cycles);
        if (errors == 0)
            $display("PASS sorter_tb RUN_LEN %0d", RUN_LEN);
        else
            $display("FAIL sorter_tb RUN_LEN %0d: %0d errors", RUN_LEN, errors);
        $finish;
    end

    initial begin
        #50000000;
        $display("FAIL sorter_tb: timeout, %0d beats left", expect_q.size());
        $finish;
    end

endmodule
