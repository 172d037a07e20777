module dispatcher_brow_tb;

    logic         clk = 1'b0;
    logic         rst_n = 1'b0;
    always #1 clk = ~clk;

    logic         job_valid;
    logic         job_ready;
    logic [72:0]  job_data;
    logic         accept_enable;
    logic         rd_valid;
    logic         rd_ready;
    logic [39:0]  rd_addr;
    logic [7:0]   rd_len;
    logic         rd_beat;
    logic [255:0] rd_data;
    logic         rd_last;
    logic         rd_error;
    logic [3:0]   task_valid;
    logic [3:0]   task_ready;
    logic [129:0] task_data;
    logic         job_open;
    logic [1:0]   job_open_slot;
    logic [7:0]   job_open_id;
    logic         slice_add;
    logic [1:0]   slice_add_slot;
    logic         job_close;
    logic [1:0]   job_close_slot;
    logic [2:0]   job_close_status;
    logic [3:0]   mark_push;
    logic         mark_failed;
    logic         slice_done;
    logic         ovf_valid = 1'b0;
    logic         ovf_full = 1'b0;
    logic         ovf_ready;
    logic [31:0]  ovf_lo = 32'd0;
    logic [31:0]  ovf_hi = 32'd0;
    logic [31:0]  ovf_mid = 32'd0;
    logic [3:0]   job_failed = 4'd0;
    logic         jobs_idle;
    logic         job_free;
    logic         copy_strobe;
    logic [39:0]  copy_c_base;
    logic [39:0]  copy_c_end;
    logic         clear_req;
    logic         clear_done;
    logic         cfg_req = 1'b0;
    logic         cfg_ack;
    logic         cfg_pull;
    localparam longint A_PTR = 64'h1000;
    localparam longint A_ENT = 64'h2000;
    localparam longint B_PTR = 64'h3000;
    localparam longint B_ENT = 64'h100000;

    logic [39:0]  cfg_a_ptr = 40'(A_PTR);
    logic [39:0]  cfg_a_ent = 40'(A_ENT);
    logic [39:0]  cfg_b_ptr = 40'(B_PTR);
    logic [39:0]  cfg_b_ent = 40'(B_ENT);
    logic [39:0]  cfg_c_base = 40'h8000_0000;
    logic [39:0]  cfg_c_end = 40'h9000_0000;
    logic [31:0]  cfg_b_rows = 32'd2;
    logic [31:0]  cfg_ncols = 32'd100000;
    logic [8:0]   cfg_slice_limit = 9'd256;

    dispatcher dut (.*);

    localparam longint FIELD = 64'd1 << 24;

    longint cycle = 0;
    int     errors = 0;

    always @(posedge clk) cycle <= cycle + 1;

    task automatic fail(string msg);
        errors++;
        $display("ERROR @%0d: %s", cycle, msg);
        if (errors > 20)
            $fatal(1, "too many errors");
    endtask

    // B row 0 holds 2^24 + 1 entries and B row 1 exactly 2^24; A row r is one entry naming B row r
    longint b_start [2] = '{0, FIELD + 1};
    longint b_count [2] = '{FIELD + 1, FIELD};
    bit [63:0] a_value [2] = '{64'h3ff0_0000_1234_5678, 64'hc000_0000_8765_4321};

    // the first 12 entries of a row lie below NCOLS, the others above it
    function automatic bit [31:0] word_at(longint a);
        longint k;
        if (a >= B_ENT) begin
            if (((a - B_ENT) & 15) != 0)
                return 32'd0;
            k = (a - B_ENT) >> 4;
            if (k >= b_start[1])
                k = k - b_start[1];
            return (k < 12) ? 32'(k) : 32'(100000 + k);
        end
        if (a >= B_PTR) begin
            k = (a - B_PTR) >> 2;
            return (k >= 2) ? 32'(b_start[1] + b_count[1]) : 32'(b_start[k]);
        end
        if (a >= A_ENT) begin
            k = (a - A_ENT) >> 4;
            if (((a - A_ENT) & 15) == 0)
                return 32'(k);
            if (((a - A_ENT) & 15) == 8)
                return a_value[k & 1][31:0];
            if (((a - A_ENT) & 15) == 12)
                return a_value[k & 1][63:32];
            return 32'd0;
        end
        return 32'((a - A_PTR) >> 2);
    endfunction

    // reads in order after four cycles; the span pass reads of B entries are kept
    typedef struct {
        longint addr;
        int     len;
        longint due;
    } read_t;

    read_t  reads [$];
    longint entry_reads [$];
    int     beat_index = 0;

    assign rd_ready = 1'b1;

    always @(posedge clk) begin
        rd_beat  <= 1'b0;
        rd_last  <= 1'b0;
        rd_error <= 1'b0;
        if (rd_valid && rd_ready) begin
            read_t r;
            r.addr = rd_addr;
            r.len  = rd_len;
            r.due  = cycle + 4;
            reads.push_back(r);
            if (rd_addr >= B_ENT)
                entry_reads.push_back(rd_addr);
        end
        if (reads.size() > 0 && reads[0].due <= cycle) begin
            longint a;
            a = reads[0].addr + beat_index * 32;
            for (int w = 0; w < 8; w++)
                rd_data[w * 32 +: 32] <= word_at(a + w * 4);
            rd_beat <= 1'b1;
            if (beat_index == reads[0].len) begin
                rd_last <= 1'b1;
                beat_index = 0;
                void'(reads.pop_front());
            end else begin
                beat_index++;
            end
        end
    end

    // configuration pull, cache clear and the collector's job table
    int open_jobs = 0;
    int closes = 0;

    assign jobs_idle = (open_jobs == 0);
    assign job_free  = (open_jobs < 4);

    always @(posedge clk) begin
        clear_done <= clear_req;
        if (cfg_req && cfg_ack)
            cfg_req <= 1'b0;
        else if (!cfg_req && !cfg_ack && cfg_pull)
            cfg_req <= 1'b1;
        open_jobs <= open_jobs + (job_open ? 1 : 0) - (job_close ? 1 : 0);
        if (job_close) begin
            closes++;
            if (job_close_status != 3'd0)
                fail($sformatf("job closed with status %0d", job_close_status));
        end
    end

    // slices as the engines take them, every word taken at once
    typedef struct {
        bit [31:0] row;
        bit [31:0] lo;
        bit [31:0] hi;
        longint    next_start;
        longint    total;
        int        pieces;
    } slice_t;

    slice_t open_slice [4];
    bit     in_slice [4] = '{0, 0, 0, 0};
    int     slices [2] = '{0, 0};
    bit     covered [2][12];
    int     done_delay [$];

    assign task_ready = 4'hf;

    always @(posedge clk) begin
        slice_done <= 1'b0;
        if (done_delay.size() > 0 && done_delay[0] <= cycle) begin
            slice_done <= 1'b1;
            void'(done_delay.pop_front());
        end
        for (int e = 0; e < 4; e++) begin
            if (rst_n && task_valid[e] && task_ready[e])
                take_word(e, task_data);
        end
    end

    task automatic take_word(int e, bit [129:0] w);
        if (w[129]) begin
            if (in_slice[e])
                fail($sformatf("engine %0d: header inside a slice", e));
            if (w[31:0] > 1)
                fail($sformatf("header of row %0d", w[31:0]));
            in_slice[e] = 1;
            open_slice[e].row = w[31:0];
            open_slice[e].lo = w[63:32];
            open_slice[e].hi = w[95:64];
            open_slice[e].next_start = (B_ENT >> 4) + b_start[w[31:0] & 1];
            open_slice[e].total = 0;
            open_slice[e].pieces = 0;
            return;
        end
        if (!in_slice[e]) begin
            fail($sformatf("engine %0d: entry outside a slice", e));
            return;
        end
        begin
            int r = open_slice[e].row;
            longint start = w[99:64];
            longint count = w[123:100];
            if (w[63:0] != a_value[r])
                fail($sformatf("row %0d: a value %h", r, w[63:0]));
            if (start != open_slice[e].next_start)
                fail($sformatf("row %0d piece %0d: first entry %h, expected %h", r, open_slice[e].pieces,
                               start, open_slice[e].next_start));
            if (count == 0)
                fail($sformatf("row %0d piece %0d: no entries", r, open_slice[e].pieces));
            open_slice[e].next_start = start + count;
            open_slice[e].total += count;
            open_slice[e].pieces++;
            if (w[128]) begin
                if (open_slice[e].total != b_count[r])
                    fail($sformatf("row %0d slice [%0d, %0d]: %0d entries in %0d pieces, expected %0d", r,
                                   open_slice[e].lo, open_slice[e].hi, open_slice[e].total,
                                   open_slice[e].pieces, b_count[r]));
                for (int c = 0; c < 12; c++)
                    if (c >= open_slice[e].lo && c <= open_slice[e].hi)
                        covered[r][c] = 1;
                slices[r]++;
                in_slice[e] = 0;
                done_delay.push_back(cycle + 6);
            end
        end
    endtask

    initial begin
        job_valid = 1'b0;
        job_data  = 73'd0;
        repeat (4) @(posedge clk);
        rst_n <= 1'b1;
        wait (!cfg_pull && !cfg_ack && !cfg_req);
        repeat (4) @(posedge clk);

        // one job of both rows
        @(negedge clk);
        job_valid = 1'b1;
        job_data  = {1'b0, 8'h61, 32'd2, 32'd0};
        while (!(job_ready && accept_enable))
            @(negedge clk);
        @(negedge clk);
        job_valid = 1'b0;

        while (closes == 0 && cycle < 400000)
            @(posedge clk);
        repeat (20) @(posedge clk);

        for (int r = 0; r < 2; r++) begin
            longint last;
            bit read_last;
            last = B_ENT + 16 * (b_start[r] + b_count[r] - 1);
            read_last = 0;
            foreach (entry_reads[i])
                if (entry_reads[i] == (last & ~longint'(31)))
                    read_last = 1;
            if (!read_last)
                fail($sformatf("row %0d: the span pass never reads the last B entry at %h", r, last));
            for (int c = 0; c < 12; c++)
                if (!covered[r][c])
                    fail($sformatf("row %0d: column %0d lies in no slice", r, c));
            $display("row %0d: %0d slices, B row of %0d entries", r, slices[r], b_count[r]);
        end
        if (closes != 1)
            fail("the job was not closed");
        if (errors == 0)
            $display("PASS");
        else
            $display("FAIL: %0d errors", errors);
        $finish;
    end

endmodule
