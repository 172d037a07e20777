module engine_tb;

    parameter RUN_LEN = 16;

    reg          clk = 1'b0;
    reg          rst_n = 1'b0;

    reg          task_valid = 1'b0;
    wire         task_ready;
    reg  [129:0] task_data = 130'd0;
    reg          creq_slot = 1'b0;
    wire         creq_valid;
    wire [1:0]   creq_op;
    wire [33:0]  creq_line;
    wire [2:0]   creq_code;
    reg          cret_valid = 1'b0;
    reg  [1:0]   cret_status = 2'd0;
    reg  [127:0] cret_data = 128'd0;
    wire         wb_valid;
    wire         wb_header;
    wire [127:0] wb_data;
    reg          wb_ready = 1'b0;
    wire [1:0]   scan_out;

    spgemm_engine #(.RUN_LEN(RUN_LEN)) dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (1'b0),
        .test_mode   (1'b0),
        .scan_in     (2'b00),
        .scan_out    (scan_out),
        .task_valid  (task_valid),
        .task_ready  (task_ready),
        .task_data   (task_data),
        .creq_slot   (creq_slot),
        .creq_valid  (creq_valid),
        .creq_op     (creq_op),
        .creq_line   (creq_line),
        .creq_code   (creq_code),
        .cret_valid  (cret_valid),
        .cret_status (cret_status),
        .cret_data   (cret_data),
        .wb_valid    (wb_valid),
        .wb_header   (wb_header),
        .wb_data     (wb_data),
        .wb_ready    (wb_ready)
    );

    // anything left inside once the last slice is out
    int          mul_level = 0;
    int          sort_level = 0;
    wire         fetch_busy = (dut.u_bfetch.ring_level != 3'd0) | (dut.u_bfetch.rec_valid != 2'd0)
                            | dut.u_bfetch.win_valid | dut.u_bfetch.head_valid | (dut.u_bfetch.active != 2'd0)
                            | dut.u_bfetch.miss_wait | dut.u_bfetch.release_pending;
    wire         accum_busy = dut.u_hash_accum.head_valid | dut.u_hash_accum.from_probe
                            | dut.u_hash_accum.issue_lookup | dut.u_hash_accum.s0_valid | dut.u_hash_accum.s1_valid
                            | dut.u_hash_accum.s2_hit | dut.u_hash_accum.s3_hit | dut.u_hash_accum.s4_hit
                            | dut.u_hash_accum.closing0 | dut.u_hash_accum.closing1
                            | dut.u_hash_accum.closed0 | dut.u_hash_accum.closed1
                            | (dut.u_hash_accum.keys0 != 9'd0) | (dut.u_hash_accum.keys1 != 9'd0)
                            | dut.u_hash_accum.overflow0 | dut.u_hash_accum.overflow1 | dut.u_hash_accum.fetch_valid
                            | dut.u_hash_accum.read_valid | (dut.u_hash_accum.out_count != 3'd0);
    wire         sort_busy = dut.u_sorter.in_valid0 | (sort_level != 0)
                           | (dut.u_sorter.d_state != 2'd0) | (dut.u_sorter.m_state != 3'd0) | dut.u_sorter.mo_valid;
    wire         marks_busy = (dut.mark_line[0] != 2'd0) | (dut.mark_line[1] != 2'd0) | (dut.mark_line[2] != 2'd0)
                            | (dut.mark_line[3] != 2'd0) | (dut.mark_line[4] != 2'd0);
    wire         eng_busy = (dut.u_task_queue.level != 3'd0) | fetch_busy | (mul_level != 0) | marks_busy | accum_busy
                          | sort_busy | wb_valid | dut.skid_valid;

    always @(posedge clk) begin
        if (!rst_n) begin
            mul_level <= 0;
            sort_level <= 0;
        end else begin
            mul_level <= mul_level + (dut.mul_valid & dut.mul_ready) - dut.product_valid;
            sort_level <= sort_level + dut.slice_push - dut.u_sorter.slice_pop;
        end
    end

    always #5 clk = ~clk;

    // arithmetic of the reference: binary64 round to nearest even, subnormals
    // flushed to zero with their sign, one quiet NaN
    function automatic logic [63:0] flush(logic [63:0] x);
        return (x[62:52] == 11'd0) ? {x[63], 63'd0} : x;
    endfunction

    function automatic logic [63:0] settle(logic [63:0] r);
        if (r[62:52] == 11'h7ff && r[51:0] != 52'd0)
            return 64'h7ff8000000000000;
        if (r[62:52] == 11'd0)
            return {r[63], 63'd0};
        return r;
    endfunction

    function automatic logic [63:0] fmul(logic [63:0] a, logic [63:0] b);
        return settle($realtobits($bitstoreal(flush(a)) * $bitstoreal(flush(b))));
    endfunction

    function automatic logic [63:0] fadd(logic [63:0] a, logic [63:0] b);
        return settle($realtobits($bitstoreal(flush(a)) + $bitstoreal(flush(b))));
    endfunction

    // one generator for each process, so the stimulus does not depend on the
    // order in which the simulator runs the processes of one edge
    int unsigned rng_task;
    int unsigned rng_cache;
    int unsigned rng_wb;

    function automatic int unsigned next_random(ref int unsigned state);
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        return state;
    endfunction

    function automatic logic [63:0] random_value();
        logic [63:0] v;
        v = {$urandom, $urandom};
        v[62:52] = 11'd1023 - 11'd20 + 11'($urandom % 41);
        return v;
    endfunction

    // settings
    int slices;
    int perf;
    int stall_wb;
    int capacity;
    int seed;
    int ncols;
    int reset_at;
    int reprobe;

    // B in memory: entry number -> {col, value}
    localparam longint B_BASE = 64'h0123400000 >> 4;
    logic [31:0] b_col [longint];
    logic [63:0] b_val [longint];
    longint      row_start [$];
    int          row_len [$];
    longint      error_line;
    int          error_row;
    logic        tail_line [longint];

    task automatic build_b(int rows);
        longint e;
        int len;
        logic [31:0] c;
        e = B_BASE + ($urandom % 4);
        for (int r = 0; r < rows; r++) begin
            if (r == rows - 1) begin
                // a row alone in its lines, whose fill fails
                e = (e + 4) & ~longint'(3);
                len = 6;
            end else if (perf != 0 || ($urandom % 5) != 0) begin
                len = 8 + ($urandom % 33);
            end else begin
                len = 1 + ($urandom % 7);
            end
            row_start.push_back(e);
            row_len.push_back(len);
            c = $urandom % 8;
            for (int k = 0; k < len; k++) begin
                b_col[e + k] = c;
                b_val[e + k] = random_value();
                c = c + 1 + ($urandom % (2 * ncols / len + 1));
            end
            mark_tail(row_start[r], len);
            e = e + len;
            if (r == rows - 1) begin
                error_line = row_start[r] >> 2;
                error_row = r;
                e = (e + 4) & ~longint'(3);
            end else begin
                e = e + ($urandom % 4);
            end
        end
    endtask

    // Lines of a row from the third after the one holding its first column at
    // or above ncols, its last line aside. Every slice's range ends below ncols,
    // and at most two more lookups leave before the stopping word returns, so
    // only touches may read these lines.
    task automatic mark_tail(longint start, int len);
        longint first;
        first = start + len;
        for (longint k = start + len - 1; k >= start && b_col[k] >= ncols; k--)
            first = k;
        for (longint line = (first >> 2) + 3; line < ((start + len - 1) >> 2); line++)
            tail_line[line] = 1'b1;
    endtask

    // slices and their expected write-back
    typedef struct {
        logic [31:0] row;
        logic [31:0] lo;
        logic [31:0] hi;
        logic [1:0]  job;
        logic [8:0]  limit;
        logic        fail;
        int          first_task;
        int          tasks;
    } slice_t;

    slice_t      slice_list [$];
    logic [129:0] task_list [$];
    logic [128:0] expect_list [$];
    int          expect_slice [$];
    logic [31:0] ovf_min [int];
    logic [31:0] ovf_max [int];
    logic [31:0] ovf_lo_bound [int];
    logic [31:0] ovf_hi_bound [int];
    int          products_expected = 0;
    int          overflow_slices = 0;

    // stands in for an overflow report beat, which no entry beat can equal
    localparam logic [128:0] REPORT = {1'b0, 64'd0, 32'hffff_ffff, 32'd0};

    task automatic make_slices(int n);
        slice_t s;
        int rows;
        int r;
        int kind;
        logic [63:0] a;
        logic [63:0] sum [logic [31:0]];
        logic [31:0] order [$];
        logic [31:0] met [$];
        logic [31:0] sorted [$];
        logic [63:0] p;
        logic        over;
        longint      e;
        rows = row_start.size();
        for (int i = 0; i < n; i++) begin
            kind = $urandom % 10;
            if (perf == 0 && i % 64 == 32)
                kind = 5;
            s.row = $urandom;
            s.job = $urandom % 4;
            s.limit = 256;
            s.lo = 0;
            s.hi = ncols - 1;
            s.fail = 1'b0;
            if (perf == 0 && kind == 0) begin
                s.lo = $urandom % (ncols / 2);
                s.hi = s.lo + ($urandom % (ncols / 2));
            end else if (perf == 0 && kind == 1) begin
                s.limit = 3 + ($urandom % 12);
            end
            if (perf == 0 && i % 64 == 32)
                s.fail = 1'b1;
            s.first_task = task_list.size();
            s.tasks = (perf != 0) ? 4 + ($urandom % 8) : 1 + ($urandom % 10);
            task_list.push_back({1'b1, 22'd0, s.limit, s.job, s.hi, s.lo, s.row});
            sum.delete();
            order.delete();
            met.delete();
            over = 1'b0;
            for (int t = 0; t < s.tasks; t++) begin
                r = $urandom % (rows - 1);
                if (s.fail && t == s.tasks / 2)
                    r = error_row;
                a = random_value();
                task_list.push_back({1'b0, (t == s.tasks - 1) ? 1'b1 : 1'b0, 1'b0, 3'($urandom % 8),
                                     24'(row_len[r]), 36'(row_start[r]), a});
                for (int k = 0; k < row_len[r]; k++) begin
                    e = row_start[r] + k;
                    if (b_col[e] > s.hi)
                        break;
                    if (b_col[e] < s.lo)
                        continue;
                    p = fmul(a, b_val[e]);
                    if (!over)
                        products_expected++;
                    if (sum.exists(b_col[e])) begin
                        sum[b_col[e]] = fadd(sum[b_col[e]], p);
                    end else if (!over) begin
                        met.push_back(b_col[e]);
                        if (order.size() == s.limit) begin
                            over = 1'b1;
                        end else begin
                            sum[b_col[e]] = p;
                            order.push_back(b_col[e]);
                        end
                    end
                end
            end
            slice_list.push_back(s);
            if (s.fail) begin
                expect_list.push_back({1'b1, 18'd0, 3'd1, s.job, 9'd0, s.hi, s.lo, s.row});
                expect_slice.push_back(i);
            end else if (over) begin
                met.sort();
                ovf_lo_bound[i] = met[0];
                ovf_hi_bound[i] = met[met.size() - 1];
                expect_list.push_back({1'b1, 18'd0, 3'd5, s.job, 9'd0, s.hi, s.lo, s.row});
                expect_slice.push_back(i);
                expect_list.push_back(REPORT);
                expect_slice.push_back(i);
                overflow_slices++;
            end else begin
                expect_list.push_back({1'b1, 18'd0, 3'd0, s.job, 9'(order.size()), s.hi, s.lo, s.row});
                expect_slice.push_back(i);
                sorted = order;
                sorted.sort();
                foreach (sorted[j]) begin
                    expect_list.push_back({1'b0, sum[sorted[j]], 32'd0, sorted[j]});
                    expect_slice.push_back(i);
                end
            end
        end
    endtask

    // 1015 and 1481 share home slot 304, so 1481 waits to re-probe slot 305 when
    // 500 finds the table full. The report still counts 1481 as met (Units and
    // internal interfaces, Write-back beats).
    task automatic make_reprobe_case();
        slice_t      s;
        int          len [3] = '{3, 1, 1};
        logic [31:0] col [5] = '{1004, 1015, 1016, 1481, 500};
        int          n;
        longint      e;
        n = 0;
        for (int r = 0; r < 3; r++) begin
            e = B_BASE + 4 * r;
            row_start.push_back(e);
            row_len.push_back(len[r]);
            for (int k = 0; k < len[r]; k++) begin
                b_col[e + k] = col[n];
                b_val[e + k] = random_value();
                n++;
            end
        end

        s.row = $urandom;
        s.job = $urandom % 4;
        s.limit = 3;
        s.lo = 0;
        s.hi = 32'hffff_ffff;
        s.fail = 1'b0;
        s.first_task = task_list.size();
        s.tasks = 3;
        task_list.push_back({1'b1, 22'd0, s.limit, s.job, s.hi, s.lo, s.row});
        for (int r = 0; r < 3; r++)
            task_list.push_back({1'b0, (r == 2) ? 1'b1 : 1'b0, 1'b0, 3'd0, 24'(row_len[r]), 36'(row_start[r]),
                                 random_value()});
        slice_list.push_back(s);
        products_expected += 5;
        overflow_slices++;

        expect_list.push_back({1'b1, 18'd0, 3'd5, s.job, 9'd0, s.hi, s.lo, s.row});
        expect_slice.push_back(0);
        expect_list.push_back({1'b0, 64'd0, 32'd1481, 32'd500});
        expect_slice.push_back(0);
    endtask

    // task source
    int tasks_sent = 0;

    always @(posedge clk) begin
        if (!rst_n) begin
            task_valid <= 1'b0;
            tasks_sent <= 0;
        end else begin
            if (task_valid && task_ready) begin
                task_valid <= 1'b0;
                tasks_sent <= tasks_sent + 1;
            end
            if ((!task_valid || task_ready) && (tasks_sent + ((task_valid && task_ready) ? 1 : 0)) < task_list.size()
                && (perf != 0 || reprobe != 0 || (next_random(rng_task) % 8) != 0)) begin
                task_valid <= 1'b1;
                task_data <= task_list[tasks_sent + ((task_valid && task_ready) ? 1 : 0)];
            end
        end
    end

    // cache responder
    // the engine loads creq_ at the end of a cycle in which creq_slot is high,
    // the lookup is sampled one edge later (E), and the answer reaches the
    // cret_ pins after edge E+5 for the engine's cret_ register at edge E+6
    longint      cyc = 0;
    logic        reset_held = 1'b0;
    logic        slot_history [longint];
    logic [1:0]  sched_status [longint];
    logic [127:0] sched_data [longint];
    logic        resident [longint];
    longint      resident_list [$];
    longint      fill_done_at [longint];
    int          fills_in_flight = 0;
    logic        waiting = 1'b0;
    longint      wait_line;
    longint      wait_after;
    logic        protect_valid = 1'b0;
    longint      protect_line;
    int          errors = 0;
    int          lookups = 0;
    int          misses = 0;
    int          touches = 0;
    int          releases = 0;
    int          fill_errors = 0;
    int          fill_dones = 0;
    int          dropped_misses = 0;
    int          tail_lookups = 0;

    function automatic logic [127:0] line_word(longint line, int k);
        longint e;
        e = line * 4 + k;
        if (b_col.exists(e))
            return {b_val[e], 32'd0, b_col[e]};
        return {next_random(rng_cache), next_random(rng_cache), 32'd0, next_random(rng_cache)};
    endfunction

    task automatic make_resident(longint line);
        int victim;
        longint v;
        if (line == error_line)
            return;
        if (resident.exists(line))
            return;
        resident[line] = 1'b1;
        resident_list.push_back(line);
        while (resident_list.size() > capacity) begin
            victim = next_random(rng_cache) % resident_list.size();
            v = resident_list[victim];
            if (protect_valid && v == protect_line)
                continue;
            resident.delete(v);
            resident_list.delete(victim);
        end
    endtask

    always @(posedge clk) begin
        longint e;
        longint line;
        longint finished [$];
        cyc <= cyc + 1;
        reset_held <= !rst_n;
        slot_history[cyc] = (cyc % 4) == 1;
        creq_slot <= (cyc % 4) == 1;
        slot_history.delete(cyc - 10);
        if (!rst_n) begin
            // answers in flight and fills are lost with the reset
            sched_status.delete();
            sched_data.delete();
            fill_done_at.delete();
            fills_in_flight = 0;
            waiting = 1'b0;
            protect_valid = 1'b0;
            cret_valid <= 1'b0;
            if (reset_held && (creq_valid || task_ready || wb_valid)) begin
                $display("ERROR: output valid or ready during reset at cycle %0d", cyc);
                errors++;
            end
        end else begin

            // sample the engine's creq_ register: edge E = cyc
            if (creq_valid) begin
                if (!slot_history.exists(cyc - 2) || !slot_history[cyc - 2]) begin
                    $display("ERROR: creq_ loaded outside the slot at cycle %0d", cyc);
                    errors++;
                end
                line = creq_line;
                if (creq_op != 2'd2 && !b_col.exists(line * 4) && !b_col.exists(line * 4 + 1)
                    && !b_col.exists(line * 4 + 2) && !b_col.exists(line * 4 + 3)) begin
                    $display("ERROR: lookup of line %h outside B at cycle %0d", line, cyc);
                    errors++;
                end
                case (creq_op)
                    2'd0: begin
                        lookups++;
                        if (tail_line.exists(line)) begin
                            if (tail_lookups < 10)
                                $display("ERROR: lookup of line %h past the stop of its row at cycle %0d", line, cyc);
                            tail_lookups++;
                            errors++;
                        end
                        if (resident.exists(line)) begin
                            for (int k = 0; k < 4; k++) begin
                                sched_status[cyc + 5 + k] = 2'd0;
                                sched_data[cyc + 5 + k] = line_word(line, k);
                            end
                            if (protect_valid && protect_line == line)
                                protect_valid = 1'b0;
                        end else begin
                            sched_status[cyc + 5] = 2'd1;
                            sched_data[cyc + 5] = {next_random(rng_cache), next_random(rng_cache), next_random(rng_cache), next_random(rng_cache)};
                            if (!waiting) begin
                                misses++;
                                waiting = 1'b1;
                                wait_line = line;
                                wait_after = cyc + 5;
                                if (!fill_done_at.exists(line)) begin
                                    fill_done_at[line] = cyc + 20 + (next_random(rng_cache) % 60);
                                    fills_in_flight++;
                                end
                            end else begin
                                dropped_misses++;
                            end
                        end
                    end
                    2'd1: begin
                        touches++;
                        if (!resident.exists(line) && !fill_done_at.exists(line) && fills_in_flight < 2) begin
                            fill_done_at[line] = cyc + 20 + (next_random(rng_cache) % 60);
                            fills_in_flight++;
                        end
                    end
                    2'd2: begin
                        releases++;
                        protect_valid = 1'b0;
                    end
                    default: begin
                        $display("ERROR: creq_op 3 at cycle %0d", cyc);
                        errors++;
                    end
                endcase
            end

            // finished fills, the waited one answering in a free cycle
            finished.delete();
            foreach (fill_done_at[l])
                if (fill_done_at[l] <= cyc && !(waiting && wait_line == l))
                    finished.push_back(l);
            foreach (finished[j]) begin
                make_resident(finished[j]);
                fill_done_at.delete(finished[j]);
                fills_in_flight--;
            end
            if (waiting && fill_done_at.exists(wait_line) && fill_done_at[wait_line] <= cyc && cyc + 1 > wait_after
                && !sched_status.exists(cyc + 1)) begin
                if (wait_line == error_line) begin
                    sched_status[cyc + 1] = 2'd2;
                    fill_errors++;
                end else begin
                    make_resident(wait_line);
                    protect_valid = 1'b1;
                    protect_line = wait_line;
                    sched_status[cyc + 1] = 2'd3;
                    fill_dones++;
                end
                sched_data[cyc + 1] = {next_random(rng_cache), next_random(rng_cache), next_random(rng_cache), next_random(rng_cache)};
                fill_done_at.delete(wait_line);
                fills_in_flight--;
                waiting = 1'b0;
            end

            // drive the pins for the coming cycle
            if (sched_status.exists(cyc)) begin
                cret_valid <= 1'b1;
                cret_status <= sched_status[cyc];
                cret_data <= sched_data[cyc];
                sched_status.delete(cyc);
                sched_data.delete(cyc);
            end else begin
                cret_valid <= 1'b0;
                cret_status <= 2'(next_random(rng_cache));
                cret_data <= {next_random(rng_cache), next_random(rng_cache), next_random(rng_cache), next_random(rng_cache)};
            end
        end
    end

    // write-back checker
    logic [128:0] expect_saved [$];
    int          slice_saved [$];
    int beats = 0;
    int slices_done = 0;
    int mul_starts = 0;
    longint first_product = 0;
    longint last_product = 0;

    int starve = 0;
    int hash_block = 0;
    always @(posedge clk) begin
        if (rst_n && perf != 0 && first_product != 0 && expect_list.size() > 0) begin
            if (!dut.mul_valid)
                starve++;
            if (!dut.prod_ready)
                hash_block++;
        end
    end

    always @(posedge clk) begin
        logic [128:0] e;
        int s;
        if (!rst_n) begin
            expect_list = expect_saved;
            expect_slice = slice_saved;
            beats <= 0;
        end else begin
            wb_ready <= (next_random(rng_wb) % 100) >= stall_wb;
            if (dut.mul_valid && dut.mul_ready && dut.mul_tag[33:32] == 2'd0) begin
                mul_starts <= mul_starts + 1;
                if (first_product == 0)
                    first_product <= cyc;
                last_product <= cyc;
            end
            if (wb_valid && wb_ready) begin
                beats <= beats + 1;
                if (expect_list.size() == 0) begin
                    $display("ERROR: unexpected write-back beat %h", wb_data);
                    errors++;
                end else begin
                    e = expect_list.pop_front();
                    s = expect_slice.pop_front();
                    if (wb_header)
                        slices_done <= slices_done + 1;
                    // the engine may meet more columns than the model before it stops
                    if (e == REPORT) begin
                        if (wb_header || wb_data[31:0] > ovf_lo_bound[s] || wb_data[63:32] < ovf_hi_bound[s]
                            || wb_data[31:0] < slice_list[s].lo || wb_data[63:32] > slice_list[s].hi) begin
                            $display("ERROR: slice %0d overflow report %b %h, columns met %0d to %0d", s, wb_header, wb_data,
                                     ovf_lo_bound[s], ovf_hi_bound[s]);
                            errors++;
                        end
                    end else if ({wb_header, wb_data} != e) begin
                        if (errors < 20)
                            $display("ERROR: slice %0d beat %0d got %b %h expected %b %h", s, beats, wb_header, wb_data, e[128], e[127:0]);
                        errors++;
                    end
                end
            end
        end
    end

    // the re-probe case as the accumulator sees it
    longint      arrive_1481 = 0;
    longint      arrive_500 = 0;
    longint      lookup_1481 = 0;
    longint      overflow_at = 0;
    longint      discard_1481 = 0;
    logic [31:0] overflow_col = 32'd0;
    logic        overflow_waiting = 1'b0;
    logic [63:0] report = 64'd0;

    wire         waiting_1481 = (dut.u_hash_accum.issue_lookup & (dut.u_hash_accum.issue_col == 32'd1481))
                              | (dut.u_hash_accum.s0_valid & (dut.u_hash_accum.s0_col == 32'd1481))
                              | (dut.u_hash_accum.s1_valid & (dut.u_hash_accum.s1_col == 32'd1481))
                              | (dut.u_hash_accum.from_probe & (dut.u_hash_accum.probe_head[95:64] == 32'd1481));

    always @(posedge clk) begin
        if (rst_n && reprobe != 0) begin
            if (dut.prod_valid && dut.prod_tag == {2'd0, 32'd1481})
                arrive_1481 <= cyc;
            if (dut.prod_valid && dut.prod_tag == {2'd0, 32'd500})
                arrive_500 <= cyc;
            if (dut.u_hash_accum.start_lookup && dut.u_hash_accum.candidate_col == 32'd1481
                && dut.u_hash_accum.candidate_slot == 10'd304)
                lookup_1481 <= cyc;
            if (dut.u_hash_accum.overflow_now && overflow_at == 0) begin
                overflow_at <= cyc;
                overflow_col <= dut.u_hash_accum.candidate_col;
                overflow_waiting <= waiting_1481;
            end
            if (dut.u_hash_accum.discard && dut.u_hash_accum.candidate_col == 32'd1481
                && dut.u_hash_accum.candidate_slot == 10'd305)
                discard_1481 <= cyc;
            if (wb_valid && wb_ready && !wb_header)
                report <= wb_data[63:0];
        end
    end

    task automatic check_reprobe();
        $display("engine_tb: 1481 and 500 reach the accumulator at cycles %0d and %0d, 1481 looked up at slot 304 at %0d",
                 arrive_1481, arrive_500, lookup_1481);
        $display("engine_tb: %0d overflows at cycle %0d, %0s, the re-probe of 1481 at slot 305 is discarded at %0d",
                 overflow_col, overflow_at, overflow_waiting ? "1481 waiting to re-probe" : "1481 not waiting",
                 discard_1481);
        $display("engine_tb: report beat lowest %0d, highest %0d", report[31:0], report[63:32]);
        if (lookup_1481 == 0 || overflow_col != 32'd500 || !overflow_waiting || discard_1481 <= overflow_at) begin
            $display("ERROR: the slice did not overflow on 500 while 1481 waited to re-probe");
            errors++;
        end
    endtask

    initial begin
        int rows;
        if (!$value$plusargs("slices=%d", slices))
            slices = 300;
        if (!$value$plusargs("perf=%d", perf))
            perf = 0;
        if (!$value$plusargs("stall_wb=%d", stall_wb))
            stall_wb = (perf != 0) ? 0 : 20;
        if (!$value$plusargs("capacity=%d", capacity))
            capacity = (perf != 0) ? 100000 : 48;
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("ncols=%d", ncols))
            ncols = (perf != 0) ? 56 : 200;
        if (!$value$plusargs("reset_at=%d", reset_at))
            reset_at = 0;
        if (!$value$plusargs("reprobe=%d", reprobe))
            reprobe = 0;
        if (reprobe != 0)
            slices = 1;
        void'($urandom(seed));
        rng_task = 32'h1234567 + seed;
        rng_cache = 32'h89abcde + seed;
        rng_wb = 32'h2468ace + seed;
        rows = (perf != 0) ? 40 : 120;
        if (reprobe != 0) begin
            make_reprobe_case();
        end else begin
            build_b(rows);
            make_slices(slices);
        end
        if (perf != 0 || reprobe != 0)
            foreach (b_col[k])
                make_resident(k >> 2);
        $display("engine_tb: RUN_LEN %0d, %0d slices, %0d tasks, %0d beats expected, %0d overflow slices, %0d products",
                 RUN_LEN, slices, task_list.size(), expect_list.size(), overflow_slices, products_expected);
        expect_saved = expect_list;
        slice_saved = expect_slice;
        repeat (5) @(posedge clk);
        rst_n <= 1'b1;
        // a reset in mid-traffic drops everything, and the tasks are sent again
        if (reset_at > 0) begin
            repeat (reset_at) @(posedge clk);
            rst_n <= 1'b0;
            repeat (4) @(posedge clk);
            rst_n <= 1'b1;
            $display("engine_tb: reset at cycle %0d", cyc);
        end
        wait (expect_list.size() == 0);
        repeat (50) @(posedge clk);
        if (eng_busy) begin
            $display("ERROR: engine busy after the last slice");
            errors++;
        end
        $display("engine_tb: %0d cycles, %0d lookups, %0d misses (%0d more dropped), %0d touches, %0d fill done, %0d fill error, %0d releases",
                 cyc, lookups, misses, dropped_misses, touches, fill_dones, fill_errors, releases);
        $display("engine_tb: %0d products in %0d cycles, %0d products per kcycle",
                 mul_starts, last_product - first_product + 1, 1000 * mul_starts / (last_product - first_product + 1));
        if (perf != 0)
            $display("engine_tb: multiplier idle %0d cycles, accumulator not ready %0d cycles", starve, hash_block);
        if (reprobe != 0)
            check_reprobe();
        if (fill_errors > 0 && releases == 0) begin
            $display("ERROR: no RELEASE after the fill error");
            errors++;
        end
        if (errors == 0)
            $display("PASS engine_tb RUN_LEN %0d", RUN_LEN);
        else
            $display("FAIL engine_tb RUN_LEN %0d: %0d errors", RUN_LEN, errors);
        $finish;
    end

    initial begin
        #20000000;
        $display("FAIL engine_tb: timeout at cycle %0d, %0d beats left, %0d tasks sent", cyc, expect_list.size(), tasks_sent);
        $display("engine_tb: fetch busy %0d, accumulator busy %0d, sorter busy %0d",
                 fetch_busy, accum_busy, sort_busy);
        $finish;
    end

endmodule
