`timescale 1ns/1ps
module wb_collector_tb;

    reg clk = 1'b0;
    reg rst_n_in = 1'b0;
    wire rst_n;
    always #0.5 clk = ~clk;

    reset_sync u_reset (
        .clk       (clk),
        .rst_n_in  (rst_n_in),
        .test_mode (1'b0),
        .rst_n_out (rst_n)
    );

    // engines through the top's buffers
    reg  [3:0]   wb_valid = 4'd0;
    reg  [3:0]   wb_header = 4'd0;
    reg  [127:0] wb_data [0:3];
    wire [3:0]   wb_ready;
    wire [3:0]   eng_valid;
    wire [3:0]   eng_header;
    wire [511:0] eng_data;
    wire [3:0]   eng_pop;

    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : engine_port
            wb_buffer u_buffer (
                .clk         (clk),
                .rst_n       (rst_n),
                .wb_valid    (wb_valid[g]),
                .wb_header   (wb_header[g]),
                .wb_data     (wb_data[g]),
                .wb_ready    (wb_ready[g]),
                .head_valid  (eng_valid[g]),
                .head_header (eng_header[g]),
                .head_data   (eng_data[128 * g +: 128]),
                .head_pop    (eng_pop[g])
            );
        end
    endgenerate

    reg          cfg_load = 1'b0;
    reg  [39:0]  c_base = 40'd0;
    reg  [39:0]  c_end = 40'd0;
    reg          job_open = 1'b0;
    reg  [1:0]   job_open_slot = 2'd0;
    reg  [7:0]   job_open_id = 8'd0;
    reg          slice_add = 1'b0;
    reg  [1:0]   slice_add_slot = 2'd0;
    reg          job_close = 1'b0;
    reg  [1:0]   job_close_slot = 2'd0;
    reg  [2:0]   job_close_status = 3'd0;
    reg  [3:0]   mark_push = 4'd0;
    reg          mark_failed = 1'b0;
    wire [3:0]   job_failed;
    wire         jobs_idle;
    wire         job_free;
    wire         ovf_valid;
    reg          ovf_ready = 1'b0;
    wire [31:0]  ovf_lo;
    wire [31:0]  ovf_hi;
    wire [31:0]  ovf_mid;
    wire         ovf_full;
    wire         cpl_push;
    wire [31:0]  cpl_word;
    reg          cpl_space = 1'b1;
    wire         aw_valid;
    wire         aw_ready;
    wire [39:0]  aw_addr;
    wire [7:0]   aw_len;
    wire         w_valid;
    wire         w_ready;
    wire [255:0] w_data;
    wire [31:0]  w_strb;
    wire         w_last;
    wire         b_valid;
    wire         b_error;

    wb_collector dut (
        .clk (clk), .rst_n (rst_n),
        .eng_valid (eng_valid), .eng_header (eng_header), .eng_data (eng_data), .eng_pop (eng_pop),
        .cfg_load (cfg_load), .cfg_c_base (c_base[39:5]), .cfg_c_end (c_end[39:5]),
        .job_open (job_open), .job_open_slot (job_open_slot), .job_open_id (job_open_id),
        .slice_add (slice_add), .slice_add_slot (slice_add_slot),
        .job_close (job_close), .job_close_slot (job_close_slot), .job_close_status (job_close_status),
        .mark_push (mark_push), .mark_failed (mark_failed),
        .job_failed (job_failed), .jobs_idle (jobs_idle), .job_free (job_free),
        .ovf_valid (ovf_valid), .ovf_ready (ovf_ready), .ovf_lo (ovf_lo),
        .ovf_hi (ovf_hi), .ovf_mid (ovf_mid), .ovf_full (ovf_full),
        .cpl_push (cpl_push), .cpl_word (cpl_word), .cpl_space (cpl_space),
        .aw_valid (aw_valid), .aw_ready (aw_ready), .aw_addr (aw_addr), .aw_len (aw_len),
        .w_valid (w_valid), .w_ready (w_ready), .w_data (w_data), .w_strb (w_strb), .w_last (w_last),
        .b_valid (b_valid), .b_error (b_error)
    );

    // AXI master with the subordinate model behind it
    wire [3:0]   m_awid;
    wire [39:0]  m_awaddr;
    wire [7:0]   m_awlen;
    wire         m_awvalid;
    reg          m_awready = 1'b0;
    wire [255:0] m_wdata;
    wire [31:0]  m_wstrb;
    wire         m_wlast;
    wire         m_wvalid;
    reg          m_wready = 1'b0;
    reg  [1:0]   m_bresp = 2'd0;
    reg          m_bvalid = 1'b0;
    wire         m_bready;
    wire         unused_rd_ready;
    wire         unused_fill_ready;
    wire [3:0]   unused_arid;
    wire [39:0]  unused_araddr;
    wire [7:0]   unused_arlen;
    wire         unused_arvalid;
    wire         unused_rready;
    wire         unused_rd_beat;
    wire [255:0] unused_rd_data;
    wire         unused_rd_last;
    wire         unused_rd_error;
    wire         unused_fill_beat;
    wire [2:0]   unused_fill_slot;
    wire [255:0] unused_fill_data;
    wire         unused_fill_last;
    wire         unused_fill_error;

    axi_master u_axi (
        .clk (clk), .rst_n (rst_n),
        .rd_valid (1'b0), .rd_ready (unused_rd_ready), .rd_addr (40'd0), .rd_len (8'd0),
        .rd_beat (unused_rd_beat), .rd_data (unused_rd_data), .rd_last (unused_rd_last),
        .rd_error (unused_rd_error),
        .fill_valid (1'b0), .fill_ready (unused_fill_ready), .fill_line (34'd0), .fill_slot (3'd0),
        .fill_beat (unused_fill_beat), .fill_beat_slot (unused_fill_slot),
        .fill_data (unused_fill_data), .fill_last (unused_fill_last), .fill_error (unused_fill_error),
        .aw_valid (aw_valid), .aw_ready (aw_ready), .aw_addr (aw_addr), .aw_len (aw_len),
        .w_valid (w_valid), .w_ready (w_ready), .w_data (w_data), .w_strb (w_strb), .w_last (w_last),
        .b_valid (b_valid), .b_error (b_error),
        .m_axi_awid (m_awid), .m_axi_awaddr (m_awaddr), .m_axi_awlen (m_awlen),
        .m_axi_awvalid (m_awvalid), .m_axi_awready (m_awready),
        .m_axi_wdata (m_wdata), .m_axi_wstrb (m_wstrb), .m_axi_wlast (m_wlast),
        .m_axi_wvalid (m_wvalid), .m_axi_wready (m_wready),
        .m_axi_bid (4'd0), .m_axi_bresp (m_bresp), .m_axi_bvalid (m_bvalid), .m_axi_bready (m_bready),
        .m_axi_arid (unused_arid), .m_axi_araddr (unused_araddr), .m_axi_arlen (unused_arlen),
        .m_axi_arvalid (unused_arvalid), .m_axi_arready (1'b1),
        .m_axi_rid (4'd0), .m_axi_rdata (256'd0), .m_axi_rresp (2'd0), .m_axi_rlast (1'b0),
        .m_axi_rvalid (1'b0), .m_axi_rready (unused_rready)
    );

    int errors = 0;
    int seed = 11;
    longint cycle = 0;
    always @(posedge clk) cycle <= cycle + 1;

    task automatic fail(string what);
        $display("FAIL %s at cycle %0d", what, cycle);
        errors++;
    endtask

    // memory window in 16-byte units
    localparam longint WINDOW = 40'hAB_0001_0000;
    localparam int UNITS = 4096;
    reg [127:0] mem [0:UNITS-1];
    bit         written [0:UNITS-1];
    bit         write_fault = 0;

    // subordinate: AW queue, W beats into memory, B after a delay
    longint aw_q_addr[$];
    int     aw_q_len[$];
    longint b_due_cycle[$];
    bit     b_due_bad[$];
    longint burst_first[$];
    longint burst_last[$];
    longint burst_b_cycle[$];
    int     burst_count = 0;
    int     beat = 0;
    int     w_beat_count = 0;
    int     w_started = 0;
    reg [255:0] w_q_data[$];
    reg [31:0]  w_q_strb[$];
    bit         w_q_last[$];
    int     aw_presented = 0;
    bit     aw_was_valid = 0;
    longint unit_index;
    longint a;

    always @(posedge clk) begin
        if (m_awvalid & !aw_was_valid)
            aw_presented++;
        aw_was_valid <= m_awvalid & ~m_awready;
        if (m_awvalid & m_awready) begin
            if (m_awlen > 15)
                fail("burst longer than 16");
            if ((m_awaddr >> 12) != ((m_awaddr + 32 * m_awlen) >> 12))
                fail("burst crosses 4 KB");
            if (m_awaddr[4:0] != 0 || m_awid != 0)
                fail("write address alignment or id");
            aw_q_addr.push_back(m_awaddr);
            aw_q_len.push_back(m_awlen);
        end
        m_awready <= ($unsigned($random(seed)) % 4) != 0;

        if (m_wvalid & m_wready) begin
            if (w_beat_count == 0) begin
                if (aw_presented < w_started + 1)
                    fail("write data ahead of its address");
                w_started++;
            end
            w_q_data.push_back(m_wdata);
            w_q_strb.push_back(m_wstrb);
            w_q_last.push_back(m_wlast);
            w_beat_count = m_wlast ? 0 : w_beat_count + 1;
        end

        // data meets its address; AXI allows data first
        while (aw_q_addr.size() != 0 && w_q_data.size() != 0) begin
            a = aw_q_addr[0] + 32 * beat;
            unit_index = (a - WINDOW) >> 4;
            if (a < WINDOW || unit_index + 1 >= UNITS) begin
                fail("write outside the window");
            end else begin
                if (w_q_strb[0][15:0] == 16'hffff) begin
                    mem[unit_index] = w_q_data[0][127:0];
                    written[unit_index] = 1;
                end else if (w_q_strb[0][15:0] != 0) begin
                    fail("partial strobe");
                end
                if (w_q_strb[0][31:16] == 16'hffff) begin
                    mem[unit_index + 1] = w_q_data[0][255:128];
                    written[unit_index + 1] = 1;
                end else if (w_q_strb[0][31:16] != 0) begin
                    fail("partial strobe");
                end
                if (w_q_strb[0] == 0)
                    fail("empty beat");
            end
            if (w_q_last[0] != (beat == aw_q_len[0]))
                fail("wlast");
            if (w_q_last[0]) begin
                burst_first.push_back(aw_q_addr[0]);
                burst_last.push_back(aw_q_addr[0] + 32 * aw_q_len[0] + 31);
                burst_b_cycle.push_back(0);
                b_due_cycle.push_back(cycle + 5 + ($unsigned($random(seed)) % 30));
                b_due_bad.push_back(write_fault);
                aw_q_addr.pop_front();
                aw_q_len.pop_front();
                burst_count++;
                beat = 0;
            end else begin
                beat++;
            end
            w_q_data.pop_front();
            w_q_strb.pop_front();
            w_q_last.pop_front();
        end
        m_wready <= ($unsigned($random(seed)) % 5) != 0;

        m_bvalid <= 0;
        if (b_due_cycle.size() != 0 && b_due_cycle[0] <= cycle) begin
            m_bvalid <= 1;
            m_bresp <= b_due_bad[0] ? 2'd2 : 2'd0;
            burst_b_cycle[burst_count - b_due_cycle.size()] = cycle;
            b_due_cycle.pop_front();
            b_due_bad.pop_front();
        end
    end

    // slices as sent by the engines
    typedef struct {
        int job;
        int row;
        int lo;
        int hi;
        int count;
        int status;
        int engine;
    } slice_t;
    slice_t plan[$];
    int     beat_engine[$];
    bit     beat_is_header[$];
    reg [127:0] beat_word[$];

    function automatic [31:0] met_low(int lo);
        return lo + 7;
    endfunction

    function automatic [31:0] met_high(int hi);
        return hi - 20;
    endfunction

    function automatic [127:0] entry_word(int row, int column);
        return {row[15:0], column[15:0], 32'hC0FFEE00 ^ row, 32'd0, column};
    endfunction

    // The dispatcher's slice marks, one a cycle. An engine's header is sent
    // only after its mark, as an engine finishes a slice only after its last task.
    bit mark_q [4][$];
    int marks_sent [4];
    int headers_sent [4];
    int mark_next = 0;
    always @(posedge clk) begin
        mark_push <= 4'd0;
        for (int i = 0; i < 4; i++) begin
            automatic int e = (mark_next + i) % 4;
            if (mark_q[e].size() > 0) begin
                mark_push <= 4'd1 << e;
                mark_failed <= mark_q[e].pop_front();
                marks_sent[e]++;
                mark_next = e + 1;
                break;
            end
        end
    end

    // per-engine beat queues
    reg [128:0] lane_q [4][$];
    always @(posedge clk) begin
        for (int e = 0; e < 4; e++) begin
            if (wb_valid[e] & wb_ready[e]) begin
                if (lane_q[e][0][128])
                    headers_sent[e]++;
                void'(lane_q[e].pop_front());
            end
            if (!(wb_valid[e] & ~wb_ready[e])) begin
                if (lane_q[e].size() > 0 && (!lane_q[e][0][128] || marks_sent[e] > headers_sent[e])
                    && ($unsigned($random(seed)) % 3) != 0) begin
                    wb_valid[e] <= 1;
                    wb_header[e] <= lane_q[e][0][128];
                    wb_data[e] <= lane_q[e][0][127:0];
                end else begin
                    wb_valid[e] <= 0;
                end
            end
        end
    end

    // a lost slice lost an entry to a read error of the dispatcher, so whatever the engine
    // sends for it, it is written as an error record
    task automatic send_slice(int job, int slot, int row, int lo, int hi, int count, int status,
                              int engine, bit lost = 0);
        reg [127:0] header;
        header = 0;
        header[31:0] = row;
        header[63:32] = lo;
        header[95:64] = hi;
        header[104:96] = (status == 0) ? count : 0;
        header[106:105] = slot;
        header[109:107] = status;
        lane_q[engine].push_back({1'b1, header});
        if (status == 0)
            for (int i = 0; i < count; i++)
                lane_q[engine].push_back({1'b0, entry_word(row, lo + i)});
        // an overflow report names the lowest and highest column met
        if (status == 5)
            lane_q[engine].push_back({1'b0, 64'd0, met_high(hi), met_low(lo)});
        mark_q[engine].push_back(lost);
        if (lost)
            plan.push_back('{job, row, lo, hi, 0, 1, engine});
        else if (status != 5)
            plan.push_back('{job, row, lo, hi, (status == 0) ? count : 0, status, engine});
    endtask

    // dispatcher actions, one a cycle
    task automatic open_job(int slot, int id);
        @(posedge clk);
        job_open <= 1;
        job_open_slot <= slot;
        job_open_id <= id;
        @(posedge clk);
        job_open <= 0;
    endtask

    task automatic add_slice(int slot);
        @(posedge clk);
        slice_add <= 1;
        slice_add_slot <= slot;
        @(posedge clk);
        slice_add <= 0;
    endtask

    task automatic close_job(int slot, int status);
        @(posedge clk);
        job_close <= 1;
        job_close_slot <= slot;
        job_close_status <= status;
        @(posedge clk);
        job_close <= 0;
    endtask

    task automatic load_config(longint base, longint last);
        @(posedge clk);
        c_base <= base;
        c_end <= last;
        cfg_load <= 1;
        @(posedge clk);
        cfg_load <= 0;
        for (int i = 0; i < UNITS; i++) begin
            mem[i] = 128'hDEAD;
            written[i] = 0;
        end
    endtask

    // overflow reports: the dispatcher adds one count and sends the issued
    // range as two halves split at the midpoint of the columns met
    localparam [31:0] HIGH_LO = 32'hFFFF_FF00;
    localparam [31:0] HIGH_HI = 32'hFFFF_FFF0;
    int ovf_seen = 0;
    int slot_job [4];
    // The dispatcher knows the row and slot of a report as the row it is
    // issuing; here they are taken from the collector as each report is queued.
    // The report is copied when it is taken, because the forked halves start
    // after the queue has moved on.
    reg [33:0] report_q [$];
    reg [31:0] ovf_row;
    reg [1:0]  ovf_slot;
    reg [31:0] taken_lo;
    reg [31:0] taken_hi;
    reg [31:0] taken_mid;
    bit        hold_reports = 0;
    bit        adding = 0;
    int        taken_order [$];
    always @(posedge clk) begin
        if (ovf_full !== (report_q.size() == 4))
            fail($sformatf("ovf_full %b with %0d reports queued", ovf_full, report_q.size()));
        if (ovf_valid & ovf_ready) begin
            ovf_row = report_q[$][31:0];
            ovf_slot = report_q[$][33:32];
            taken_lo = ovf_lo;
            taken_hi = ovf_hi;
            taken_mid = ovf_mid;
            void'(report_q.pop_back());
            ovf_seen++;
            if (ovf_row == 2003) begin
                if (ovf_lo != 300 || ovf_hi != 399 || ovf_slot != 2)
                    fail($sformatf("overflow range %0d..%0d", ovf_lo, ovf_hi));
            end else if (ovf_row == 7) begin
                if (ovf_lo != HIGH_LO || ovf_hi != HIGH_HI || ovf_slot != 0)
                    fail($sformatf("overflow range %h..%h", ovf_lo, ovf_hi));
            end else if (ovf_row >= 8000 && ovf_row < 8004) begin
                taken_order.push_back(ovf_lo);
                if (ovf_lo != 100 * (ovf_row - 8000) || ovf_hi != ovf_lo + 99 || ovf_slot != 3)
                    fail($sformatf("overflow range %0d..%0d for row %0d", ovf_lo, ovf_hi, ovf_row));
            end else begin
                fail($sformatf("overflow report for row %0d", ovf_row));
            end
            if ({1'b0, ovf_mid} != ({1'b0, met_low(ovf_lo)} + {1'b0, met_high(ovf_hi)}) >> 1)
                fail($sformatf("overflow midpoint %h", ovf_mid));
            fork
                begin
                    automatic int row = ovf_row;
                    automatic int lo = taken_lo;
                    automatic int hi = taken_hi;
                    automatic int slot = ovf_slot;
                    automatic int mid = taken_mid;
                    // reports taken on consecutive cycles would merge their count pulses
                    while (adding)
                        @(posedge clk);
                    adding = 1;
                    add_slice(slot);
                    adding = 0;
                    send_slice(slot_job[slot], slot, row, lo, mid, mid - lo + 1, 0, 1);
                    send_slice(slot_job[slot], slot, row, mid + 1, hi, hi - mid, 0, 2);
                end
            join_none
        end
        ovf_ready <= ($unsigned($random(seed)) % 2) && !hold_reports;
        if (dut.pending_push)
            report_q.push_back({dut.header_slot, dut.saved_row});
    end

    // completions
    int cpl_job[$];
    reg [31:0] cpl_words[$];
    longint cpl_cycle[$];
    always @(posedge clk) begin
        if (cpl_push) begin
            if (!cpl_space)
                fail("completion without space");
            cpl_words.push_back(cpl_word);
            cpl_cycle.push_back(cycle);
        end
        cpl_space <= ($unsigned($random(seed)) % 4) != 0;
    end

    // check the C area of one configuration against the plan
    task automatic check_area(longint base, longint last, int first_slice, int first_job, int jobs,
                              int first_cpl, int want_status [], int want_records []);
        int records;
        int entries;
        int total;
        longint unit;
        reg [127:0] rec;
        int found;
        int rec_job [$];
        int job_records [int];
        bit used [int];
        records = 0;
        entries = 0;
        for (int j = 0; j < jobs; j++)
            job_records[first_job + j] = 0;
        // records from the end downward, entries in the same order
        total = 0;
        for (int j = 0; j < jobs; j++)
            total += want_records[j];
        while (records < total) begin
            unit = (last - WINDOW) / 16 - 1 - records;
            if (unit < 0 || !written[unit]) begin
                fail($sformatf("record %0d missing", records));
                break;
            end
            rec = mem[unit];
            found = -1;
            for (int p = first_slice; p < plan.size(); p++)
                if (plan[p].row == rec[31:0] && plan[p].lo == rec[63:32] && !used[p])
                    found = p;
            if (found < 0) begin
                fail($sformatf("record %0d matches no slice: %h", records, rec));
                break;
            end
            used[found] = 1;
            if (rec[95:64] != entries)
                fail($sformatf("record %0d offset %0d want %0d", records, rec[95:64], entries));
            if (rec[111:96] != plan[found].count)
                fail($sformatf("record %0d count", records));
            if (rec[119:112] != 8'h10 + plan[found].job)
                fail($sformatf("record %0d job id", records));
            if (rec[127:120] != (plan[found].status == 0 ? 0 : 1))
                fail($sformatf("record %0d status", records));
            for (int i = 0; i < plan[found].count; i++) begin
                unit = (base - WINDOW) / 16 + entries + i;
                if (!written[unit] || mem[unit] != entry_word(plan[found].row, plan[found].lo + i))
                    fail($sformatf("entry %0d of record %0d", i, records));
            end
            job_records[plan[found].job]++;
            entries += plan[found].count;
            records++;
        end
        // nothing else written
        for (longint u = 0; u < UNITS; u++) begin
            if (written[u] && !(u >= (base - WINDOW) / 16 && u < (base - WINDOW) / 16 + entries) &&
                !(u >= (last - WINDOW) / 16 - records && u < (last - WINDOW) / 16))
                fail($sformatf("stray write at unit %0d", u));
        end
        // completions: order, status, records, after every response of the job
        for (int j = 0; j < jobs; j++) begin
            reg [31:0] w;
            if (first_cpl + j >= cpl_words.size()) begin
                fail("completion missing");
                continue;
            end
            w = cpl_words[first_cpl + j];
            if (w[7:0] != 8'h10 + first_job + j)
                fail($sformatf("completion order: %h", w));
            if (w[10:8] != want_status[j])
                fail($sformatf("job %0d status %0d want %0d", first_job + j, w[10:8], want_status[j]));
            if (w[31:12] != job_records[first_job + j] || w[31:12] != want_records[j])
                fail($sformatf("job %0d records %0d want %0d", first_job + j, w[31:12],
                               want_records[j]));
        end
        $display("area: %0d records, %0d entries", records, entries);
    endtask

    // every burst's response before the completion of the job that owns it
    task automatic check_response_order(longint base, longint last, int first_cpl, int jobs);
        longint latest;
        latest = 0;
        for (int b = 0; b < burst_first.size(); b++)
            if (burst_first[b] >= base && burst_last[b] < last && burst_b_cycle[b] > latest)
                latest = burst_b_cycle[b];
        if (cpl_cycle[first_cpl + jobs - 1] <= latest)
            fail("completion before the last response");
    endtask

    int counts [] = '{1, 2, 3, 0, 5, 16, 17, 31, 32, 33, 1, 64, 7, 2, 40, 9};
    int status_a [] = '{0, 1, 0, 3};
    int records_a [4];
    int status_b [] = '{4};
    int records_b [] = '{3};
    int status_c [] = '{2};
    int records_c [] = '{2};
    int status_d [] = '{0};
    int records_d [] = '{8};
    int status_e [] = '{1};
    int records_e [] = '{12};
    int status_lost [] = '{0, 0, 0, 5, 0, 1, 0, 5, 0, 0, 0, 0};
    bit lost_k [] = '{0, 1, 1, 1, 0, 1, 0, 1, 1, 0, 1, 0};
    int slice_count;
    int first;

    initial begin
        for (int i = 0; i < 4; i++)
            wb_data[i] = 0;
        repeat (5) @(posedge clk);
        rst_n_in = 1;
        repeat (5) @(posedge clk);

        // four jobs in flight over all engines; 4 KB edges early in the area
        load_config(40'hAB_0001_0FE0, 40'hAB_0001_C000);
        for (int j = 0; j < 4; j++) begin
            slot_job[j] = j;
            open_job(j, 8'h10 + j);
        end
        slice_count = 0;
        for (int s = 0; s < 14; s++) begin
            for (int j = 0; j < 4; j++) begin
                int status;
                status = 0;
                if (j == 1 && s == 5)
                    status = 1;
                if (j == 2 && s == 3)
                    status = 5;
                add_slice(j);
                // the midpoint sum of this one needs a carry
                if (j == 0 && s == 7)
                    send_slice(j, j, s, HIGH_LO, HIGH_HI, 0, 5, (s + j) % 4);
                else
                    send_slice(j, j, 1000 * j + s, 100 * s, 100 * s + 99,
                               counts[(s + 3 * j) % 16], status, (s + j) % 4);
            end
        end
        for (int j = 0; j < 4; j++)
            close_job(j, j == 3 ? 3 : 0);
        wait (cpl_words.size() == 4);
        repeat (100) @(posedge clk);
        for (int j = 0; j < 4; j++) begin
            records_a[j] = 0;
            foreach (plan[p])
                if (plan[p].job == j)
                    records_a[j]++;
        end
        if (ovf_seen != 2)
            fail("overflow reports");
        check_area(40'hAB_0001_0FE0, 40'hAB_0001_C000, 0, 0, 4, 0, status_a, records_a);
        check_response_order(40'hAB_0001_0FE0, 40'hAB_0001_C000, 0, 4);
        if (!jobs_idle)
            fail("jobs_idle low after all completions");

        // a small area on one engine: the third slice overruns, the fourth fits exactly,
        // and a later error at close does not replace OVERRUN
        first = plan.size();
        load_config(40'hAB_0001_2020, 40'hAB_0001_2020 + 16 * 40);
        slot_job[1] = 4;
        open_job(1, 8'h14);
        add_slice(1);
        send_slice(4, 1, 4000, 0, 99, 10, 0, 0);
        add_slice(1);
        send_slice(4, 1, 4001, 0, 99, 20, 0, 0);
        add_slice(1);
        send_slice(4, 1, 4002, 0, 99, 15, 0, 0);
        add_slice(1);
        send_slice(4, 1, 4003, 0, 99, 7, 0, 0);
        repeat (300) @(posedge clk);
        if (job_failed != 4'b0010)
            fail("job_failed after overrun");
        close_job(1, 3);
        wait (cpl_words.size() == 5);
        repeat (100) @(posedge clk);
        plan.delete(first + 2);
        check_area(40'hAB_0001_2020, 40'hAB_0001_2020 + 16 * 40, first, 4, 1, 4, status_b, records_b);

        // write errors
        first = plan.size();
        load_config(40'hAB_0001_4000, 40'hAB_0001_6000);
        write_fault = 1;
        slot_job[2] = 5;
        open_job(2, 8'h15);
        add_slice(2);
        send_slice(5, 2, 5000, 0, 99, 3, 0, 3);
        add_slice(2);
        send_slice(5, 2, 5001, 0, 99, 4, 0, 3);
        close_job(2, 0);
        wait (cpl_words.size() == 6);
        repeat (100) @(posedge clk);
        write_fault = 0;
        check_area(40'hAB_0001_4000, 40'hAB_0001_6000, first, 5, 1, 5, status_c, records_c);

        // no room at all: the end below the base, then an end of 0
        first = plan.size();
        load_config(40'hAB_0001_3000, 40'hAB_0001_2000);
        slot_job[3] = 6;
        open_job(3, 8'h16);
        add_slice(3);
        send_slice(6, 3, 6000, 0, 99, 3, 0, 0);
        close_job(3, 0);
        wait (cpl_words.size() == 7);
        load_config(40'hAB_0001_3000, 40'h0);
        slot_job[0] = 7;
        open_job(0, 8'h17);
        add_slice(0);
        send_slice(7, 0, 7000, 0, 99, 0, 1, 2);
        close_job(0, 0);
        wait (cpl_words.size() == 8);
        repeat (100) @(posedge clk);
        for (int i = 0; i < UNITS; i++)
            if (written[i])
                fail("write without room");
        if (cpl_words[6] != 32'h0000_0416 || cpl_words[7] != 32'h0000_0117)
            fail($sformatf("no-room completions %h %h", cpl_words[6], cpl_words[7]));

        // four reports from one engine while the dispatcher takes none, so the queue fills
        // in row order and must hand them back newest first
        first = plan.size();
        load_config(40'hAB_0001_8000, 40'hAB_0001_A000);
        hold_reports = 1;
        slot_job[3] = 8;
        open_job(3, 8'h18);
        for (int k = 0; k < 4; k++) begin
            add_slice(3);
            send_slice(8, 3, 8000 + k, 100 * k, 100 * k + 99, 0, 5, 0);
        end
        for (int i = 0; i < 2000 && report_q.size() < 4; i++)
            @(posedge clk);
        repeat (50) @(posedge clk);
        if (!ovf_full || report_q.size() != 4)
            fail($sformatf("queue not full: ovf_full %b, %0d reports", ovf_full, report_q.size()));
        hold_reports = 0;
        for (int i = 0; i < 2000 && ovf_seen < 6; i++)
            @(posedge clk);
        repeat (300) @(posedge clk);
        if (taken_order.size() != 4 || taken_order[0] != 300 || taken_order[1] != 200 ||
            taken_order[2] != 100 || taken_order[3] != 0)
            fail($sformatf("reports taken from columns %p", taken_order));
        close_job(3, 0);
        wait (cpl_words.size() == 9);
        repeat (100) @(posedge clk);
        check_area(40'hAB_0001_8000, 40'hAB_0001_A000, first, 8, 1, 8, status_d, records_d);

        // a lost slice with entries and no room: it overruns, and its entries are dropped
        load_config(40'hAB_0001_3000, 40'h0);
        slot_job[1] = 9;
        open_job(1, 8'h19);
        add_slice(1);
        send_slice(9, 1, 9000, 0, 99, 5, 0, 1, 1);
        close_job(1, 0);
        wait (cpl_words.size() == 10);
        repeat (100) @(posedge clk);
        if (cpl_words[9] != 32'h0000_0119)
            fail($sformatf("lost slice without room: completion %h", cpl_words[9]));

        // lost slices among good ones on every engine: finished, abandoned and overflowed
        // ones all give error records, and no report is taken
        first = plan.size();
        load_config(40'hAB_0001_C000, 40'hAB_0001_E000);
        slot_job[2] = 10;
        open_job(2, 8'h1A);
        for (int k = 0; k < 12; k++) begin
            add_slice(2);
            send_slice(10, 2, 10000 + k, 100 * k, 100 * k + 99, status_lost[k] == 0 ? counts[k] : 0,
                       status_lost[k], k % 4, lost_k[k]);
        end
        close_job(2, 0);
        wait (cpl_words.size() == 11);
        repeat (100) @(posedge clk);
        if (ovf_seen != 6)
            fail("report of a lost slice taken");
        check_area(40'hAB_0001_C000, 40'hAB_0001_E000, first, 10, 1, 10, status_e, records_e);

        if (errors == 0)
            $display("PASS wb_collector");
        else
            $display("FAIL wb_collector: %0d errors", errors);
        $finish;
    end

    initial begin
        #200000;
        $display("FAIL wb_collector: timeout with %0d completions", cpl_words.size());
        $finish;
    end

endmodule
