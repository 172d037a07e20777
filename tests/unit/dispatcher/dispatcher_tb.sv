module dispatcher_tb;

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
    logic         ovf_valid;
    logic         ovf_full;
    logic         ovf_ready;
    logic [31:0]  ovf_row;              // stand-in only: the row and slot are not sent
    logic [31:0]  ovf_lo;
    logic [31:0]  ovf_hi;
    logic [31:0]  ovf_mid;
    logic [1:0]   ovf_slot;
    logic [3:0]   job_failed;
    logic         jobs_idle;
    logic         job_free;
    logic         copy_strobe;
    logic [39:0]  copy_c_base;
    logic [39:0]  copy_c_end;
    logic         clear_req;
    logic         clear_done;
    logic         cfg_req;
    logic         cfg_ack;
    logic         cfg_pull;
    logic [39:0]  cfg_a_ptr;
    logic [39:0]  cfg_a_ent;
    logic [39:0]  cfg_b_ptr;
    logic [39:0]  cfg_b_ent;
    logic [39:0]  cfg_c_base;
    logic [39:0]  cfg_c_end;
    logic [31:0]  cfg_b_rows;
    logic [31:0]  cfg_ncols;
    logic [8:0]   cfg_slice_limit;

    // the stand-in never holds the collector's four reports at once
    assign ovf_full = 1'b0;

    dispatcher dut (.*);

    longint cycle = 0;
    int     errors = 0;

    always @(posedge clk) cycle <= cycle + 1;

    task automatic fail(string msg);
        errors++;
        $display("ERROR @%0d: %s", cycle, msg);
        if (errors > 20)
            $fatal(1, "too many errors");
    endtask

    // memory, 32-bit words by byte address / 4
    bit [31:0] mem [longint];
    longint    err_lo [$];
    longint    err_hi [$];

    function automatic bit [31:0] rd32(longint a);
        return mem.exists(a >> 2) ? mem[a >> 2] : 32'h0;
    endfunction

    function automatic void wr32(longint a, bit [31:0] v);
        mem[a >> 2] = v;
    endfunction

    function automatic bit in_error(longint a);
        foreach (err_lo[i])
            if (a + 31 >= err_lo[i] && a <= err_hi[i])
                return 1;
        return 0;
    endfunction

    // read subordinate: in order, random latency, up to 16 outstanding

    typedef struct {
        longint addr;
        int     len;
        longint due;
    } read_t;

    read_t  reads [$];
    int     lat_min = 20;
    int     lat_max = 100;
    int     beat_index = 0;
    int     outstanding = 0;
    int     max_outstanding = 0;
    int     ready_percent = 80;

    always @(posedge clk) begin
        if (!rst_n) begin
            rd_ready <= 1'b0;
            rd_beat  <= 1'b0;
            rd_last  <= 1'b0;
            rd_error <= 1'b0;
            reads.delete();
            beat_index = 0;
            outstanding = 0;
        end else begin
            if (rd_valid && rd_ready) begin
                read_t r;
                r.addr = rd_addr;
                r.len  = rd_len;
                r.due  = cycle + $urandom_range(lat_max, lat_min);
                if (rd_addr[4:0] != 0)
                    fail($sformatf("unaligned read %h", rd_addr));
                if ((rd_addr & 40'hfff) + (rd_len + 1) * 32 > 4096)
                    fail($sformatf("read crosses 4 KB %h len %0d", rd_addr, rd_len));
                reads.push_back(r);
                outstanding++;
                if (outstanding > max_outstanding)
                    max_outstanding = outstanding;
                if (outstanding > 16)
                    fail("more than 16 reads outstanding");
            end
            rd_ready <= ($urandom_range(99, 0) < ready_percent);
            rd_beat  <= 1'b0;
            rd_last  <= 1'b0;
            rd_error <= 1'b0;
            if (reads.size() > 0 && reads[0].due <= cycle && $urandom_range(9, 0) != 0) begin
                longint a;
                a = reads[0].addr + beat_index * 32;
                for (int w = 0; w < 8; w++)
                    rd_data[w * 32 +: 32] <= rd32(a + w * 4);
                rd_beat  <= 1'b1;
                rd_error <= in_error(a);
                if (beat_index == reads[0].len) begin
                    rd_last <= 1'b1;
                    beat_index = 0;
                    void'(reads.pop_front());
                    outstanding--;
                end else begin
                    beat_index++;
                end
            end
        end
    end

    // configuration registers and the commit handshake

    bit  [39:0] reg_a_ptr, reg_a_ent, reg_b_ptr, reg_b_ent, reg_c_base, reg_c_end;
    bit  [31:0] reg_b_rows, reg_ncols;
    bit  [8:0]  reg_limit = 9'd256;
    bit         commit_wanted = 0;
    int         copies = 0;
    int         clears = 0;

    // core copy as the dispatcher should hold it
    bit  [39:0] core_a_ptr, core_a_ent, core_b_ptr, core_b_ent;
    bit  [31:0] core_b_rows, core_ncols;
    bit  [8:0]  core_limit;

    // withdraw drops the request as presetn does on the APB side
    bit         withdraw = 0;

    always @(posedge clk) begin
        if (withdraw) begin
            cfg_req <= 1'b0;
            withdraw = 0;
        end else if (cfg_req && cfg_ack)
            cfg_req <= 1'b0;
        else if (!cfg_req && !cfg_ack && (commit_wanted || cfg_pull)) begin
            cfg_req <= 1'b1;
            commit_wanted = 0;
        end
        cfg_a_ptr       <= reg_a_ptr;
        cfg_a_ent       <= reg_a_ent;
        cfg_b_ptr       <= reg_b_ptr;
        cfg_b_ent       <= reg_b_ent;
        cfg_c_base      <= reg_c_base;
        cfg_c_end       <= reg_c_end;
        cfg_b_rows      <= reg_b_rows;
        cfg_ncols       <= reg_ncols;
        cfg_slice_limit <= reg_limit;
        if (copy_strobe) begin
            copies++;
            core_a_ptr  = reg_a_ptr;
            core_a_ent  = reg_a_ent;
            core_b_ptr  = reg_b_ptr;
            core_b_ent  = reg_b_ent;
            core_b_rows = reg_b_rows;
            core_ncols  = reg_ncols;
            core_limit  = reg_limit;
            if (copy_c_base != {reg_c_base[39:5], 5'd0} || copy_c_end != {reg_c_end[39:5], 5'd0})
                fail("c area copy");
            if (open_count != 0 || host_queue.size() != 0)
                fail("copy while a job is queued or open");
        end
    end

    // cache clear
    int clear_timer = 0;
    longint last_clear = 0;

    always @(posedge clk) begin
        clear_done <= 1'b0;
        if (!rst_n) begin
            clear_timer = 0;
        end else if (clear_req) begin
            if (clear_timer != 0)
                fail("clear while clearing");
            clear_timer = 70;
            clears++;
            last_clear = cycle;
            if (open_count != 0)
                fail("clear while a job is open");
        end else if (clear_timer > 0) begin
            clear_timer--;
            if (clear_timer == 0)
                clear_done <= 1'b1;
        end
    end

    // descriptor queue in front of the dispatcher

    typedef struct {
        bit [31:0] first;
        bit [31:0] count;
        bit [7:0]  id;
        bit        inval;
    } job_t;

    job_t host [$];
    job_t host_queue [$];

    always @(posedge clk) begin
        if (!rst_n) begin
            host_queue.delete();
        end else begin
            if (job_valid && job_ready) begin
                void'(host_queue.pop_front());
            end
            if (accept_enable && host.size() > 0 && host_queue.size() < 4)
                host_queue.push_back(host.pop_front());
        end
    end

    always @(*) begin
        job_valid = host_queue.size() > 0;
        job_data  = job_valid ? {host_queue[0].inval, host_queue[0].id, host_queue[0].count, host_queue[0].first} : 73'd0;
    end

    // expected slices

    typedef struct {
        bit [31:0] row;
        bit [31:0] lo;
        bit [31:0] hi;
        bit [8:0]  limit;
        string     body;
        string     codes;
    } slice_t;

    slice_t expect_slices [int][$];   // by job id
    slice_t seen_slices   [int][$];
    int     expect_status [int];
    bit     check_codes = 0;
    bit     subset_only [int];

    // entry words of a row, one string per emitted entry
    function automatic int bucket(int d);
        if (d >= 128) return 7;
        for (int b = 6; b >= 0; b--)
            if (d >= (1 << b)) return b;
        return 0;
    endfunction

    function automatic string slice_key(slice_t s);
        return $sformatf("%0d %0d %0d %0d |%s|%s", s.row, s.lo, s.hi, s.limit, s.body, check_codes ? s.codes : "");
    endfunction

    // builds the expected slices of a job from memory and the core copy
    int plan_slot;

    task automatic plan_job(job_t j);
        slice_t list [$];
        int status = 0;
        int slot_base = 0;
        for (longint r = j.first; r < longint'(j.first) + j.count; r++) begin
            bit [31:0] s = rd32(core_a_ptr + 4 * r);
            bit [31:0] e = rd32(core_a_ptr + 4 * r + 4);
            longint p = 0;
            bit [31:0] cmin = 32'hffffffff;
            bit [31:0] cmax = 0;
            string body = "";
            string codes = "";
            if (e < s) begin
                status = 3;
                break;
            end
            for (longint k = s; k < e; k++) begin
                bit [31:0] c = rd32(core_a_ent + 16 * k);
                bit [31:0] bs, be;
                if (c >= core_b_rows) begin
                    status = 3;
                    break;
                end
                bs = rd32(core_b_ptr + 4 * c);
                be = rd32(core_b_ptr + 4 * c + 4);
                if (be < bs) begin
                    status = 3;
                    break;
                end
                p += be - bs;
            end
            if (status != 0)
                break;
            if (p == 0) begin
                if (e > s)
                    slot_base += 2 * (((e + 1) >> 1) - (s >> 1));
                continue;
            end
            for (longint k = s; k < e; k++) begin
                bit [31:0] c = rd32(core_a_ent + 16 * k);
                bit [31:0] bs = rd32(core_b_ptr + 4 * c);
                bit [31:0] be = rd32(core_b_ptr + 4 * c + 4);
                bit [63:0] v = {rd32(core_a_ent + 16 * k + 12), rd32(core_a_ent + 16 * k + 8)};
                int my_slot = slot_base + int'(k - (s & ~1));
                int code = 7;
                if (be == bs)
                    continue;
                // next use within this job's window
                begin
                    int scan_base = slot_base;
                    bit found = 0;
                    for (longint r2 = r; r2 < longint'(j.first) + j.count && !found; r2++) begin
                        bit [31:0] s2 = rd32(core_a_ptr + 4 * r2);
                        bit [31:0] e2 = rd32(core_a_ptr + 4 * r2 + 4);
                        for (longint k2 = s2; k2 < e2; k2++) begin
                            int other = scan_base + int'(k2 - (s2 & ~1));
                            if (other > my_slot && rd32(core_a_ent + 16 * k2) == c) begin
                                code = bucket(other - my_slot);
                                found = 1;
                                break;
                            end
                        end
                        if (e2 > s2)
                            scan_base += 2 * (((e2 + 1) >> 1) - (s2 >> 1));
                    end
                end
                if (rd32(core_b_ent + 16 * bs) < cmin)
                    cmin = rd32(core_b_ent + 16 * bs);
                if (rd32(core_b_ent + 16 * (be - 1)) > cmax)
                    cmax = rd32(core_b_ent + 16 * (be - 1));
                body = {body, $sformatf(" %h:%h:%0d", v, 36'((core_b_ent >> 4) + bs), be - bs)};
                codes = {codes, $sformatf("%0d", code)};
            end
            slot_base += 2 * (((e + 1) >> 1) - (s >> 1));
            // at NCOLS 0 the range is empty, its low end above its high end
            if (p <= core_limit) begin
                slice_t x;
                x.row = r;
                x.lo = (core_ncols == 0) ? 32'h80000000 : 0;
                x.hi = (core_ncols == 0) ? 32'h7fffffff : core_ncols - 1;
                x.limit = core_limit;
                x.body = body;
                x.codes = codes;
                list.push_back(x);
            end else if (core_ncols == 0) begin
                // no column counts in the span, so it keeps its start [0xffffffff, 0] as one slice
                slice_t x;
                x.row = r;
                x.lo = 32'hffffffff;
                x.hi = 0;
                x.limit = core_limit;
                x.body = body;
                x.codes = codes;
                list.push_back(x);
            end else begin
                longint k = (p - 1) / core_limit + 1;
                longint w = (longint'(cmax) - cmin) / k + 1;
                longint lo = cmin;
                while (1) begin
                    slice_t x;
                    longint top = lo + w - 1;
                    x.row = r;
                    x.lo = lo;
                    x.hi = (top >= cmax) ? cmax : top;
                    x.limit = core_limit;
                    x.body = body;
                    x.codes = codes;
                    list.push_back(x);
                    if (top >= cmax)
                        break;
                    lo = top + 1;
                end
            end
        end
        expect_slices[j.id] = list;
        expect_status[j.id] = status;
        subset_only[j.id] = (status != 0);
    endtask

    // engines

    int  engine_mode = 0;    // 0 random ready, 1 held off
    bit  [129:0] engine_words [4][$];
    int  engine_slices [4];

    // one slice mark for each slice, sent no later than its last task
    int  marks [4];
    int  slice_ends [4];
    int  failed_marks = 0;

    always @(posedge clk) begin
        if (!rst_n)
            for (int k = 0; k < 4; k++) begin
                engine_words[k].delete();
                marks[k] = 0;
                slice_ends[k] = 0;
            end
        for (int k = 0; k < 4; k++) begin
            if (rst_n && mark_push[k]) begin
                marks[k]++;
                failed_marks += mark_failed;
            end
            if (rst_n && task_valid[k] && task_ready[k] && !task_data[129] && task_data[128]) begin
                slice_ends[k]++;
                if (slice_ends[k] > marks[k])
                    fail($sformatf("engine %0d took a slice's last task before its mark", k));
            end
            if (rst_n && task_valid[k] && task_ready[k])
                take_word(k, task_data);
            task_ready[k] <= (engine_mode == 0) ? ($urandom_range(99, 0) < 60) : 1'b0;
        end
        if ($countones(task_valid) > 1)
            fail("task valid to two engines");
    end

    // collector stand-in
    int     slot_job [4];
    bit     slot_open [4];
    bit     slot_closed [4];
    int     slot_pending [4];
    int     open_count = 0;
    int     done_jobs [$];
    int     close_status [int];
    string  ovf_plan [string];      // slice key text -> planned
    typedef struct {
        bit [31:0] row;
        bit [31:0] lo;
        bit [31:0] hi;
        bit [31:0] mid;
        bit [1:0]  slot;
    } ovf_t;
    ovf_t   ovf_queue [$];
    int     ovf_rows [int];         // job id * 65536 + row -> pending overflows allowed
    int     ovf_inflight [4];
    int     overflows = 0;
    int     done_queue = 0;
    int     reports_here = 0;
    int     fail_id = -1;

    task automatic take_word(int k, bit [129:0] w);
        if (w[129]) begin
            if (engine_words[k].size() != 0)
                fail($sformatf("engine %0d header inside a slice", k));
            engine_words[k].delete();
        end else if (engine_words[k].size() == 0) begin
            fail($sformatf("engine %0d entry without header", k));
            return;
        end
        engine_words[k].push_back(w);
        if (!w[129] && w[128]) begin
            slice_t s;
            bit [129:0] h = engine_words[k][0];
            int slot = h[97:96];
            int id = slot_job[slot];
            int key;
            s.row = h[31:0];
            s.lo = h[63:32];
            s.hi = h[95:64];
            s.limit = h[106:98];
            s.body = "";
            s.codes = "";
            if (h[128:107] != 0)
                fail("header zero bits");
            for (int i = 1; i < engine_words[k].size(); i++) begin
                bit [129:0] e = engine_words[k][i];
                s.body = {s.body, $sformatf(" %h:%h:%0d", e[63:0], e[99:64], e[123:100])};
                s.codes = {s.codes, $sformatf("%0d", e[126:124])};
                if (e[127] || (i < engine_words[k].size() - 1 && e[128]))
                    fail("entry flag bits");
            end
            engine_words[k].delete();
            engine_slices[k]++;
            if (!slot_open[slot])
                fail("slice for a slot that is not open");
            key = id * 65536 + int'(s.row);
            // only a slice of a split row can meet more columns than the limit
            if (ovf_rows.exists(key) && ovf_rows[key] > 0 && s.hi > s.lo && !(s.lo == 0 && s.hi == core_ncols - 1)) begin
                ovf_t o;
                overflows++;
                ovf_rows[key]--;
                // the issued range, split off centre at the midpoint of the columns met
                o.row = s.row;
                o.lo = s.lo;
                o.hi = s.hi;
                begin
                    longint met_lo = longint'(s.lo) + (((longint'(s.hi) - s.lo) / 4 > 10) ? 10 : (longint'(s.hi) - s.lo) / 4);
                    longint met_hi = (longint'(s.hi) - s.lo > 40) ? longint'(s.lo) + 40 : s.hi;
                    o.mid = (met_lo + met_hi) >> 1;
                end
                o.slot = slot;
                ovf_queue.push_back(o);
                if (ovf_queue.size() >= 4)
                    fail("four reports queued in the stand-in");
                ovf_inflight[slot]++;
                replace_overflow(id, s, o);
            end else begin
                seen_slices[id].push_back(s);
                slot_pending[slot]--;
                done_queue++;
            end
        end
    endtask

    // the overflowed slice is replaced by its two halves in the expectation
    task automatic replace_overflow(int id, slice_t s, ovf_t o);
        string key = slice_key(s);
        bit found = 0;
        foreach (expect_slices[id][i]) begin
            if (slice_key(expect_slices[id][i]) == key) begin
                slice_t a = expect_slices[id][i];
                slice_t b = a;
                longint mid = o.mid;
                a.lo = o.lo;
                a.hi = mid;
                b.lo = mid + 1;
                b.hi = o.hi;
                a.codes = "";
                b.codes = "";
                for (int c = 0; c < s.codes.len(); c++) begin
                    a.codes = {a.codes, "7"};
                    b.codes = {b.codes, "7"};
                end
                expect_slices[id].delete(i);
                expect_slices[id].push_back(a);
                expect_slices[id].push_back(b);
                found = 1;
                break;
            end
        end
        if (!found)
            fail($sformatf("overflowed slice not expected: %s", key));
    endtask

    always @(posedge clk) begin
        slice_done <= 1'b0;
        if (!rst_n) begin
            ovf_valid <= 1'b0;
            job_failed <= 4'd0;
            done_queue = 0;
            ovf_queue.delete();
            for (int k = 0; k < 4; k++) begin
                slot_open[k] = 0;
                slot_closed[k] = 0;
                slot_pending[k] = 0;
                ovf_inflight[k] = 0;
            end
            open_count = 0;
        end else begin
            if (done_queue > 0) begin
                slice_done <= 1'b1;
                done_queue--;
            end
            if (ovf_valid && ovf_ready) begin
                if (dut.is_split && dut.is_row == ovf_row && dut.is_jslot == ovf_slot)
                    reports_here++;
                else
                    fail($sformatf("report for row %0d taken while row %0d is issued", ovf_row, dut.is_row));
                ovf_valid <= 1'b0;
                void'(ovf_queue.pop_front());
            end else if (!ovf_valid && ovf_queue.size() > 0 && $urandom_range(3, 0) == 0) begin
                ovf_valid <= 1'b1;
                ovf_row   <= ovf_queue[0].row;
                ovf_lo    <= ovf_queue[0].lo;
                ovf_hi    <= ovf_queue[0].hi;
                ovf_mid   <= ovf_queue[0].mid;
                ovf_slot  <= ovf_queue[0].slot;
            end
            if (job_open) begin
                if (slot_open[job_open_slot])
                    fail("open of an open slot");
                slot_open[job_open_slot] = 1;
                slot_closed[job_open_slot] = 0;
                slot_pending[job_open_slot] = 0;
                ovf_inflight[job_open_slot] = 0;
                slot_job[job_open_slot] = job_open_id;
                open_count++;
            end
            if (slice_add) begin
                if (!slot_open[slice_add_slot] || slot_closed[slice_add_slot] && ovf_inflight[slice_add_slot] == 0)
                    fail("slice_add for a closed slot");
                slot_pending[slice_add_slot]++;
                if (ovf_inflight[slice_add_slot] > 0 && slot_closed[slice_add_slot])
                    ovf_inflight[slice_add_slot]--;
            end
            if (job_close) begin
                if (!slot_open[job_close_slot] || slot_closed[job_close_slot])
                    fail("close of a slot that is not open");
                slot_closed[job_close_slot] = 1;
                close_status[slot_job[job_close_slot]] = job_close_status;
            end
            for (int k = 0; k < 4; k++) begin
                if (slot_open[k] && slot_job[k] == fail_id && seen_slices.exists(fail_id) && seen_slices[fail_id].size() >= 3)
                    job_failed[k] <= 1'b1;
                if (slot_open[k] && slot_closed[k] && slot_pending[k] == 0 && ovf_pending_for(k) == 0) begin
                    job_failed[k] <= 1'b0;
                    slot_open[k] = 0;
                    open_count--;
                    done_jobs.push_back(slot_job[k]);
                end
            end
        end
        job_free  <= (open_count < 4);
        jobs_idle <= (open_count == 0);
    end

    function automatic int ovf_pending_for(int slot);
        int n = 0;
        foreach (ovf_queue[i])
            if (ovf_queue[i].slot == slot)
                n++;
        if (ovf_valid && ovf_slot == slot)
            n++;
        return n;
    endfunction

    // checks

    task automatic dump_state();
        $display("rows: busy %b stop %b out %0d left %0d | rr %b kind %0d | ovf busy %b",
                 dut.rw_busy, dut.rw_stop, dut.rw_out, dut.rw_left, dut.rr_valid, dut.rr_kind, dut.ovf_busy);
        $display("count: front %0d left %0d | reader %0d mode %0d slot %0d end %0d out %0d | info %b",
                 dut.cf_state, dut.cf_left, dut.cr_phase, dut.cr_mode, dut.cr_slot, dut.cr_end, dut.cr_out, dut.ci_valid);
        $display("window: alloc %0d fill %0d head %0d | ext alloc %0d wr %0d head %0d | records wr %0d ready %0d rd %0d",
                 dut.win_alloc, dut.win_fill, dut.win_head, dut.ext_alloc, dut.ext_wr, dut.ext_head,
                 dut.rec_wr, dut.rec_ready, dut.rec_rd);
        $display("issue: state %0d ext rd %0d valid %b | vq %0d res %0d ia left %0d | offer %b hold %b task_valid %b | tags %0d sb %0d",
                 dut.is_state, dut.ext_rd, dut.ext_valid, dut.vq_count, dut.vq_reserved, dut.ia_left,
                 dut.em_offer, dut.em_hold, dut.task_valid, dut.tag_count, dut.sb_out);
    endtask

    task automatic wait_jobs(int n, int limit = 400000);
        longint start = cycle;
        while (done_jobs.size() < n) begin
            @(posedge clk);
            if (cycle - start > limit) begin
                fail($sformatf("timeout waiting for %0d jobs, %0d done", n, done_jobs.size()));
                dump_state();
                return;
            end
        end
        repeat (20) @(posedge clk);
    endtask

    task automatic check_job(int id);
        string want [$];
        string got [$];
        foreach (expect_slices[id][i])
            want.push_back(slice_key(expect_slices[id][i]));
        if (seen_slices.exists(id))
            foreach (seen_slices[id][i])
                got.push_back(slice_key(seen_slices[id][i]));
        want.sort();
        got.sort();
        if (!close_status.exists(id))
            fail($sformatf("job %0d never closed", id));
        else if (close_status[id] != expect_status[id])
            fail($sformatf("job %0d status %0d expected %0d", id, close_status[id], expect_status[id]));
        if (subset_only[id]) begin
            foreach (got[i]) begin
                int hit[$] = want.find_index(x) with (x == got[i]);
                if (hit.size() == 0)
                    fail($sformatf("job %0d unexpected slice %s", id, got[i]));
            end
        end else begin
            if (want.size() != got.size())
                fail($sformatf("job %0d: %0d slices expected, %0d seen", id, want.size(), got.size()));
            for (int i = 0; i < want.size() && i < got.size(); i++)
                if (want[i] != got[i]) begin
                    fail($sformatf("job %0d slice mismatch\n  want %s\n  got  %s", id, want[i], got[i]));
                    break;
                end
        end
        if (check_codes)
            foreach (got[i])
                $display("  %s", got[i]);
        $display("job %0d: %0d slices expected, %0d seen, status %0d", id, want.size(), got.size(),
                 close_status.exists(id) ? close_status[id] : -1);
    endtask

    // matrices

    longint a_ptr = 40'h10_0000_0000;
    longint a_ent = 40'h20_0000_0100;
    longint b_ptr = 40'h30_0000_0ff0;
    longint b_ent = 40'h40_0001_0000;

    int a_rows;
    int b_rows;
    int n_cols;

    // random b with row lengths from min_len to max_len and clustered columns
    task automatic make_b(int rows, int cols, int min_len, int max_len);
        longint k = 0;
        b_rows = rows;
        n_cols = cols;
        for (int r = 0; r < rows; r++) begin
            int len = $urandom_range(max_len, min_len);
            int c = $urandom_range(cols - 1, 0);
            wr32(b_ptr + 4 * r, k);
            for (int i = 0; i < len; i++) begin
                c = c + $urandom_range(7, 1);
                if (c >= cols) break;
                wr32(b_ent + 16 * k, c);
                wr32(b_ent + 16 * k + 4, 0);
                wr32(b_ent + 16 * k + 8, $urandom());
                wr32(b_ent + 16 * k + 12, $urandom());
                k++;
            end
        end
        wr32(b_ptr + 4 * rows, k);
    endtask

    task automatic make_a(int rows, int min_len, int max_len, longint start_entry);
        longint k = start_entry;
        a_rows = rows;
        for (int r = 0; r < rows; r++) begin
            int len = $urandom_range(max_len, min_len);
            int c = $urandom_range(3, 0);
            wr32(a_ptr + 4 * r, k);
            for (int i = 0; i < len; i++) begin
                c = c + $urandom_range(5, 1);
                if (c >= b_rows) break;
                wr32(a_ent + 16 * k, c);
                wr32(a_ent + 16 * k + 4, 0);
                wr32(a_ent + 16 * k + 8, $urandom());
                wr32(a_ent + 16 * k + 12, $urandom());
                k++;
            end
        end
        wr32(a_ptr + 4 * rows, k);
    endtask

    task automatic commit(bit [8:0] limit);
        int copies_before = copies;
        reg_a_ptr  = a_ptr;
        reg_a_ent  = a_ent;
        reg_b_ptr  = b_ptr;
        reg_b_ent  = b_ent;
        reg_c_base = 40'h50_0000_0000;
        reg_c_end  = 40'h50_0100_0000;
        reg_b_rows = b_rows;
        reg_ncols  = n_cols;
        reg_limit  = limit;
        commit_wanted = 1;
        while (copies == copies_before || cfg_ack || cfg_req)
            @(posedge clk);
    endtask

    int next_id = 1;

    task automatic submit(bit [31:0] first, bit [31:0] count, bit inval = 0);
        job_t j;
        j.first = first;
        j.count = count;
        j.id = next_id[7:0];
        j.inval = inval;
        next_id++;
        plan_job(j);
        host.push_back(j);
    endtask

    // the first three split rows of a job overflow up to one, two and three times
    task automatic mark_overflows(int id);
        int slices_of [int];
        int marked = 0;
        foreach (expect_slices[id][i]) begin
            int row = int'(expect_slices[id][i].row);
            slices_of[row] = slices_of.exists(row) ? slices_of[row] + 1 : 1;
        end
        foreach (slices_of[row]) begin
            if (slices_of[row] > 1 && marked < 3) begin
                marked++;
                ovf_rows[id * 65536 + row] = marked;
            end
        end
        if (marked < 3)
            fail($sformatf("job %0d has %0d split rows for the overflow case", id, marked));
    endtask

    task automatic run_and_check(int first_id, int n);
        wait_jobs(done_jobs.size() + n);
        for (int i = 0; i < n; i++)
            check_job(first_id + i);
    endtask

    // scenarios

    int base_done;

    initial begin
        cfg_req = 0;
        task_ready = 0;
        repeat (5) @(posedge clk);

        // reset alone, then the pull copy before any descriptor
        make_b(200, 3000, 0, 12);
        make_a(40, 0, 10, 1);
        reg_a_ptr = a_ptr;
        reg_a_ent = a_ent;
        reg_b_ptr = b_ptr;
        reg_b_ent = b_ent;
        reg_b_rows = b_rows;
        reg_ncols = n_cols;
        reg_c_base = 40'h50_0000_0000;
        reg_c_end = 40'h50_0100_0000;
        reg_limit = 256;
        rst_n = 1'b1;
        @(posedge clk);
        if (accept_enable || !cfg_pull)
            fail("after reset: accept_enable must be low and cfg_pull high");
        while (copies == 0) begin
            @(posedge clk);
            if (accept_enable)
                fail("accept_enable before the copy");
        end
        while (!accept_enable)
            @(posedge clk);
        if (clears != 1)
            fail("no clear after the pull copy");
        $display("pull copy and clear done at %0d", cycle);

        // plain rows
        base_done = next_id;
        submit(0, 40);
        submit(5, 10);
        submit(3, 0);
        run_and_check(base_done, 3);

        // split rows at a small limit
        commit(8);
        base_done = next_id;
        submit(0, 40);
        run_and_check(base_done, 1);
        commit(1);
        base_done = next_id;
        submit(10, 12);
        run_and_check(base_done, 1);

        // overflow re-issue of split slices, nested once
        commit(8);
        base_done = next_id;
        submit(0, 30);
        mark_overflows(base_done);
        run_and_check(base_done, 1);

        // several jobs in flight with random latency
        base_done = next_id;
        for (int i = 0; i < 6; i++)
            submit($urandom_range(30, 0), $urandom_range(10, 1));
        run_and_check(base_done, 6);

        // malformed a pointer pair, then a good job
        wr32(a_ptr + 4 * 12, rd32(a_ptr + 4 * 13) + 5);
        base_done = next_id;
        submit(0, 30);
        submit(20, 10);
        run_and_check(base_done, 2);
        make_a(40, 0, 10, 1);

        // malformed b pointer pair
        begin
            int c;
            bit [31:0] save;
            c = rd32(a_ent + 16 * rd32(a_ptr + 4 * 15));
            save = rd32(b_ptr + 4 * c);
            wr32(b_ptr + 4 * c, rd32(b_ptr + 4 * c + 4) + 3);
            base_done = next_id;
            submit(10, 10);
            submit(0, 8);
            run_and_check(base_done, 2);
            wr32(b_ptr + 4 * c, save);
        end

        // a column past b_rows
        begin
            longint k;
            bit [31:0] save;
            k = rd32(a_ptr + 4 * 17);
            save = rd32(a_ent + 16 * k);
            wr32(a_ent + 16 * k, b_rows + 2);
            base_done = next_id;
            submit(16, 4);
            submit(0, 8);
            run_and_check(base_done, 2);
            wr32(a_ent + 16 * k, save);
        end

        // read error on a entries
        begin
            longint k;
            k = rd32(a_ptr + 4 * 9);
            err_lo.push_back(a_ent + 16 * k);
            err_hi.push_back(a_ent + 16 * k + 15);
            base_done = next_id;
            submit(5, 10);
            expect_status[base_done] = 1;
            subset_only[base_done] = 1;
            run_and_check(base_done, 1);
            err_lo.delete();
            err_hi.delete();
            base_done = next_id;
            submit(0, 20);
            run_and_check(base_done, 1);
        end

        // read error on b pointers in a later job
        begin
            int c;
            c = rd32(a_ent + 16 * rd32(a_ptr + 4 * 4));
            err_lo.push_back(b_ptr + 4 * c);
            err_hi.push_back(b_ptr + 4 * c + 7);
            base_done = next_id;
            submit(0, 10);
            expect_status[base_done] = 1;
            subset_only[base_done] = 1;
            run_and_check(base_done, 1);
            err_lo.delete();
            err_hi.delete();
        end

        // commit while busy waits for the job, with desc_ready low meanwhile
        begin
            int copies_before;
            copies_before = copies;
            base_done = next_id;
            engine_mode = 1;
            submit(0, 40);
            repeat (200) @(posedge clk);
            commit_wanted = 1;
            reg_limit = 256;
            repeat (300) @(posedge clk);
            if (copies != copies_before)
                fail("commit applied while a job runs");
            if (accept_enable)
                fail("accept_enable high while a commit waits");
            engine_mode = 0;
            run_and_check(base_done, 1);
            while (copies == copies_before || cfg_ack || cfg_req)
                @(posedge clk);
            $display("commit applied at %0d after the job", cycle);
        end

        // invalidating descriptor waits for the earlier job
        begin
            int clears_before;
            clears_before = clears;
            base_done = next_id;
            engine_mode = 1;
            submit(0, 30);
            submit(3, 6, 1);
            repeat (400) @(posedge clk);
            if (clears != clears_before)
                fail("invalidate cleared while an earlier job runs");
            engine_mode = 0;
            wait_jobs(done_jobs.size() + 2);
            if (clears != clears_before + 1)
                fail("invalidate did not clear");
            check_job(base_done);
            check_job(base_done + 1);
        end

        // next-use codes on a short pattern, all rows counted copies_before issue
        begin
            int cols [] = '{3, 9, 3, 20, 9, 3, 3, 41, 20, 9, 3, 41, 9, 9, 20, 3};
            longint k;
            k = 0;
            make_b(64, 3000, 1, 6);
            for (int r = 0; r < 8; r++) begin
                wr32(a_ptr + 4 * r, k);
                for (int i = 0; i < 2; i++) begin
                    int c;
                    c = cols[(r * 2 + i) % 16];
                    if (i == 1 && c <= cols[r * 2]) c = cols[r * 2] + 1;
                    wr32(a_ent + 16 * k, c);
                    wr32(a_ent + 16 * k + 8, $urandom());
                    wr32(a_ent + 16 * k + 12, $urandom());
                    k++;
                end
                if (r == 3) begin
                    wr32(a_ent + 16 * k, 50);
                    k++;
                end
            end
            wr32(a_ptr + 4 * 8, k);
            commit(256);
            check_codes = 1;
            engine_mode = 1;
            base_done = next_id;
            submit(0, 8);
            repeat (3000) @(posedge clk);
            engine_mode = 0;
            run_and_check(base_done, 1);
            check_codes = 0;
        end

        // rows longer than the window, split and unsplit
        begin
            longint k;
            k = 3;
            make_b(400, 5000, 0, 1);
            for (int r = 0; r < 4; r++) begin
                int len;
                len = (r == 0) ? 300 : (r == 2) ? 261 : 5;
                wr32(a_ptr + 4 * r, k);
                for (int i = 0; i < len; i++) begin
                    wr32(a_ent + 16 * k, i + r);
                    wr32(a_ent + 16 * k + 8, $urandom());
                    wr32(a_ent + 16 * k + 12, $urandom());
                    k++;
                end
            end
            wr32(a_ptr + 4 * 4, k);
            commit(256);
            base_done = next_id;
            submit(0, 4);
            submit(1, 3);
            run_and_check(base_done, 2);
            commit(100);
            base_done = next_id;
            submit(0, 4);
            run_and_check(base_done, 1);
        end

        // a row of 300 entries, each naming a b row of exactly one entry, so P = 300 splits at limit 256;
        // then the same row with its slices overflowing while the row is being issued
        begin
            b_rows = 400;
            n_cols = 5000;
            for (int r = 0; r < 400; r++) begin
                wr32(b_ptr + 4 * r, r);
                wr32(b_ent + 16 * r, (r * 37) % 5000);
                wr32(b_ent + 16 * r + 4, 0);
                wr32(b_ent + 16 * r + 8, $urandom());
                wr32(b_ent + 16 * r + 12, $urandom());
            end
            wr32(b_ptr + 4 * 400, 400);
            wr32(a_ptr, 3);
            for (int i = 0; i < 300; i++) begin
                wr32(a_ent + 16 * (3 + i), i);
                wr32(a_ent + 16 * (3 + i) + 4, 0);
                wr32(a_ent + 16 * (3 + i) + 8, $urandom());
                wr32(a_ent + 16 * (3 + i) + 12, $urandom());
            end
            wr32(a_ptr + 4, 303);
            commit(256);
            base_done = next_id;
            submit(0, 1);
            if (expect_slices[base_done].size() != 2)
                fail($sformatf("300-entry row planned as %0d slices", expect_slices[base_done].size()));
            run_and_check(base_done, 1);
            base_done = next_id;
            ovf_rows[base_done * 65536 + 0] = 3;
            submit(0, 1);
            run_and_check(base_done, 1);
        end

        // a long split row that is the last row of A, followed by words whose columns are out of range
        begin
            bit [31:0] saved [1000];
            b_rows = 400;
            n_cols = 100;
            for (int r = 0; r < 400; r++) begin
                wr32(b_ptr + 4 * r, r);
                wr32(b_ent + 16 * r, r % 100);
                wr32(b_ent + 16 * r + 4, 0);
                wr32(b_ent + 16 * r + 8, $urandom());
                wr32(b_ent + 16 * r + 12, $urandom());
            end
            wr32(b_ptr + 4 * 400, 400);
            wr32(a_ptr, 0);
            wr32(a_ptr + 4, 10);
            wr32(a_ptr + 8, 310);
            for (int i = 0; i < 310; i++) begin
                wr32(a_ent + 16 * i, (i < 10) ? 2 * i : 40 + i);
                wr32(a_ent + 16 * i + 4, 0);
                wr32(a_ent + 16 * i + 8, $urandom());
                wr32(a_ent + 16 * i + 12, $urandom());
            end
            for (int i = 0; i < 1000; i++) begin
                saved[i] = rd32(a_ent + 16 * (310 + i));
                wr32(a_ent + 16 * (310 + i), 32'h7ffffff0);
            end
            commit(256);
            base_done = next_id;
            submit(1, 1);
            if (expect_slices[base_done].size() != 2)
                fail($sformatf("last row of A planned as %0d slices", expect_slices[base_done].size()));
            run_and_check(base_done, 1);
            for (int i = 0; i < 1000; i++)
                wr32(a_ent + 16 * (310 + i), saved[i]);
        end

        // no columns: every range empty, on short rows and a long split row
        begin
            int unsplit = 0;
            int split = 0;
            make_b(200, 3000, 1, 12);
            make_a(40, 2, 10, 1);
            n_cols = 0;
            commit(32);
            base_done = next_id;
            submit(0, 40);
            submit(10, 20);
            foreach (expect_slices[base_done][i]) begin
                if (expect_slices[base_done][i].lo == 32'h80000000)
                    unsplit++;
                if (expect_slices[base_done][i].lo == 32'hffffffff)
                    split++;
            end
            if (unsplit == 0 || split == 0)
                fail($sformatf("NCOLS 0 job planned with %0d unsplit and %0d split rows", unsplit, split));
            run_and_check(base_done, 2);

            b_rows = 400;
            for (int r = 0; r < 400; r++) begin
                wr32(b_ptr + 4 * r, r);
                wr32(b_ent + 16 * r, (r * 37) % 5000);
                wr32(b_ent + 16 * r + 4, 0);
                wr32(b_ent + 16 * r + 8, $urandom());
                wr32(b_ent + 16 * r + 12, $urandom());
            end
            wr32(b_ptr + 4 * 400, 400);
            wr32(a_ptr, 3);
            wr32(a_ptr + 4, 303);
            wr32(a_ptr + 8, 308);
            for (int i = 0; i < 305; i++) begin
                wr32(a_ent + 16 * (3 + i), i);
                wr32(a_ent + 16 * (3 + i) + 4, 0);
                wr32(a_ent + 16 * (3 + i) + 8, $urandom());
                wr32(a_ent + 16 * (3 + i) + 12, $urandom());
            end
            commit(256);
            base_done = next_id;
            submit(0, 2);
            if (expect_slices[base_done].size() != 2)
                fail($sformatf("NCOLS 0 long row and short row planned as %0d slices", expect_slices[base_done].size()));
            run_and_check(base_done, 1);
        end

        // the collector reports a failed slot: later rows are skipped, the close carries the dispatcher's status
        begin
            make_b(200, 3000, 0, 12);
            make_a(40, 2, 10, 1);
            commit(256);
            base_done = next_id;
            fail_id = base_done;
            submit(0, 40);
            submit(10, 10);
            subset_only[base_done] = 1;
            run_and_check(base_done, 2);
            if (seen_slices[base_done].size() >= expect_slices[base_done].size())
                fail("failed slot did not skip its later rows");
            fail_id = -1;
        end

        // core reset in mid-traffic, then a descriptor offered in the first cycle after release
        begin
            int copies_before;
            int clears_before;
            int done_before;
            job_t j;
            base_done = next_id;
            submit(0, 40);
            submit(5, 30);
            repeat (150) @(posedge clk);
            if (outstanding == 0)
                fail("reset scenario: no read outstanding");
            @(negedge clk);
            rst_n = 1'b0;
            repeat (4) @(posedge clk);
            host.delete();
            copies_before = copies;
            clears_before = clears;
            done_before = done_jobs.size();
            j.first = 2;
            j.count = 12;
            j.id = next_id[7:0];
            j.inval = 0;
            next_id++;
            plan_job(j);
            @(negedge clk);
            rst_n = 1'b1;
            host.push_back(j);
            @(posedge clk);
            if (accept_enable || !cfg_pull)
                fail("after mid-traffic reset: accept_enable must be low and cfg_pull high");
            while (copies == copies_before) begin
                @(posedge clk);
                if (job_open)
                    fail("job accepted before the fresh copy");
                if (rd_valid)
                    fail("read before the fresh copy");
            end
            while (!accept_enable) begin
                @(posedge clk);
                if (job_open)
                    fail("job accepted before the clear");
            end
            if (clears != clears_before + 1)
                fail("no clear after the mid-traffic reset");
            wait_jobs(done_before + 1);
            if (done_jobs[done_before] != j.id)
                fail($sformatf("job %0d completed after the reset, expected only %0d", done_jobs[done_before], j.id));
            check_job(j.id);
            base_done = next_id;
            submit(0, 40);
            run_and_check(base_done, 1);
        end

        // A request withdrawn after the copy gets no acknowledge, and one raised during the
        // clear is copied afresh rather than answered by the first copy's acknowledge.
        begin
            int copies_before;
            copies_before = copies;
            reg_limit = 9'd40;
            commit_wanted = 1;
            while (copies == copies_before)
                @(posedge clk);
            withdraw = 1;
            repeat (12) @(posedge clk);
            if (cfg_ack)
                fail("withdrawn request acknowledged");
            reg_limit = 9'd41;
            commit_wanted = 1;
            for (int n = 0; n < 400 && (copies < copies_before + 2 || cfg_ack || cfg_req); n++)
                @(posedge clk);
            if (copies != copies_before + 2 || core_limit != 9'd41)
                fail($sformatf("request raised during the clear: %0d copies, limit %0d, expected 2 and 41",
                               copies - copies_before, core_limit));
        end

        $display("overflow reports %0d, %0d of them taken while their row was being issued", overflows, reports_here);
        if (reports_here != overflows)
            fail("overflow reports lost");
        $display("max outstanding reads %0d, slices per engine %0d %0d %0d %0d", max_outstanding,
                 engine_slices[0], engine_slices[1], engine_slices[2], engine_slices[3]);
        $display("slice marks %0d %0d %0d %0d, %0d failed", marks[0], marks[1], marks[2], marks[3], failed_marks);
        for (int k = 0; k < 4; k++)
            if (marks[k] != slice_ends[k])
                fail($sformatf("engine %0d: %0d slice marks for %0d slices", k, marks[k], slice_ends[k]));
        if (errors == 0)
            $display("PASS");
        else
            $display("FAIL %0d errors", errors);
        $finish;
    end

    initial begin
        #4000000;
        $display("FAIL global timeout");
        $finish;
    end

endmodule
