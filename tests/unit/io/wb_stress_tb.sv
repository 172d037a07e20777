`timescale 1ns/1ps
module wb_stress_tb;

    reg clk = 1'b0;
    reg rst_n_in = 1'b0;
    wire rst_n;
    always #0.5 clk = ~clk;

    reset_sync u_reset (.clk (clk), .rst_n_in (rst_n_in), .test_mode (1'b0), .rst_n_out (rst_n));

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
                .clk (clk), .rst_n (rst_n),
                .wb_valid (wb_valid[g]), .wb_header (wb_header[g]), .wb_data (wb_data[g]),
                .wb_ready (wb_ready[g]),
                .head_valid (eng_valid[g]), .head_header (eng_header[g]),
                .head_data (eng_data[128 * g +: 128]), .head_pop (eng_pop[g])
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
    wire [31:0]  ovf_lo;
    wire [31:0]  ovf_hi;
    wire [31:0]  ovf_mid;
    wire         ovf_full;
    wire         cpl_push;
    wire [31:0]  cpl_word;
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
        .ovf_valid (ovf_valid), .ovf_ready (1'b0), .ovf_lo (ovf_lo),
        .ovf_hi (ovf_hi), .ovf_mid (ovf_mid), .ovf_full (ovf_full),
        .cpl_push (cpl_push), .cpl_word (cpl_word), .cpl_space (1'b1),
        .aw_valid (aw_valid), .aw_ready (aw_ready), .aw_addr (aw_addr), .aw_len (aw_len),
        .w_valid (w_valid), .w_ready (w_ready), .w_data (w_data), .w_strb (w_strb), .w_last (w_last),
        .b_valid (b_valid), .b_error (b_error)
    );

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
    wire         u_rd_ready, u_fill_ready, u_arvalid, u_rready, u_rd_beat, u_rd_last, u_rd_error;
    wire         u_fill_beat, u_fill_last, u_fill_error;
    wire [3:0]   u_arid;
    wire [39:0]  u_araddr;
    wire [7:0]   u_arlen;
    wire [255:0] u_rd_data, u_fill_data;
    wire [2:0]   u_fill_slot;

    axi_master u_axi (
        .clk (clk), .rst_n (rst_n),
        .rd_valid (1'b0), .rd_ready (u_rd_ready), .rd_addr (40'd0), .rd_len (8'd0),
        .rd_beat (u_rd_beat), .rd_data (u_rd_data), .rd_last (u_rd_last), .rd_error (u_rd_error),
        .fill_valid (1'b0), .fill_ready (u_fill_ready), .fill_line (34'd0), .fill_slot (3'd0),
        .fill_beat (u_fill_beat), .fill_beat_slot (u_fill_slot),
        .fill_data (u_fill_data), .fill_last (u_fill_last), .fill_error (u_fill_error),
        .aw_valid (aw_valid), .aw_ready (aw_ready), .aw_addr (aw_addr), .aw_len (aw_len),
        .w_valid (w_valid), .w_ready (w_ready), .w_data (w_data), .w_strb (w_strb), .w_last (w_last),
        .b_valid (b_valid), .b_error (b_error),
        .m_axi_awid (m_awid), .m_axi_awaddr (m_awaddr), .m_axi_awlen (m_awlen),
        .m_axi_awvalid (m_awvalid), .m_axi_awready (m_awready),
        .m_axi_wdata (m_wdata), .m_axi_wstrb (m_wstrb), .m_axi_wlast (m_wlast),
        .m_axi_wvalid (m_wvalid), .m_axi_wready (m_wready),
        .m_axi_bid (4'd0), .m_axi_bresp (m_bresp), .m_axi_bvalid (m_bvalid), .m_axi_bready (m_bready),
        .m_axi_arid (u_arid), .m_axi_araddr (u_araddr), .m_axi_arlen (u_arlen),
        .m_axi_arvalid (u_arvalid), .m_axi_arready (1'b1),
        .m_axi_rid (4'd0), .m_axi_rdata (256'd0), .m_axi_rresp (2'd0), .m_axi_rlast (1'b0),
        .m_axi_rvalid (1'b0), .m_axi_rready (u_rready)
    );

    int errors = 0;
    int seed = 5;
    longint cycle = 0;
    always @(posedge clk) cycle <= cycle + 1;

    task automatic fail(string what);
        if (errors < 40)
            $display("FAIL %s at cycle %0d", what, cycle);
        errors++;
    endtask

    // subordinate with selectable ready patterns
    int ready_mode = 0;
    int b_spread = 20;
    int b_base = 3;
    longint area_lo = 0;
    longint area_hi = 0;
    reg [127:0] mem [longint];
    int     bad_burst = -1;
    longint aw_q_addr[$];
    int     aw_q_len[$];
    longint b_due[$];
    bit     b_bad[$];
    reg [255:0] w_q_data[$];
    reg [31:0]  w_q_strb[$];
    bit     w_q_last[$];
    int     beat = 0;
    int     bursts = 0;
    int     aw_accepted = 0;
    int     w_first_seen = 0;
    bit     in_burst = 0;
    int     max_aw_low = 0;
    int     aw_low_run = 0;
    reg [47:0]  aw_hold;
    reg [288:0] w_hold;
    bit     aw_stall = 0;
    bit     w_stall = 0;
    longint a;
    longint unit;

    function automatic bit ready_draw(int which);
        case (ready_mode)
            0: return ($unsigned($random(seed)) % 4) != 0;
            1: return 1;
            2: return (cycle[0] ^ which[0]);
            3: return (cycle % 64) >= 50;
            4: return which == 0 ? ((cycle % 97) >= 90) : 1;
            5: return which == 1 ? ((cycle % 97) >= 90) : 1;
            default: return ($unsigned($random(seed)) % 8) == 0;
        endcase
    endfunction

    always @(posedge clk) begin
        // Payload is held while valid and not ready. The subordinate shares rst_n, so a
        // burst cut by it is dropped on both sides.
        if (aw_stall && rst_n && (!m_awvalid || {m_awaddr, m_awlen} != aw_hold))
            fail("AW changed while stalled");
        if (w_stall && rst_n && (!m_wvalid || {m_wlast, m_wstrb, m_wdata} != w_hold))
            fail("W changed while stalled");
        aw_stall = m_awvalid & ~m_awready;
        w_stall = m_wvalid & ~m_wready;
        aw_hold = {m_awaddr, m_awlen};
        w_hold = {m_wlast, m_wstrb, m_wdata};

        if (m_awvalid & m_awready) begin
            if (m_awlen > 15)
                fail("burst longer than 16");
            if ((m_awaddr >> 12) != ((m_awaddr + 32 * m_awlen) >> 12))
                fail($sformatf("burst crosses 4 KB: %h len %0d", m_awaddr, m_awlen));
            if (m_awaddr[4:0] != 0)
                fail("address alignment");
            aw_q_addr.push_back(m_awaddr);
            aw_q_len.push_back(m_awlen);
            aw_accepted++;
        end
        m_awready <= ready_draw(0);

        if (m_wvalid & m_wready) begin
            if (!in_burst) begin
                w_first_seen++;
                if (w_first_seen > aw_accepted + 1)
                    fail("write data leads its address by more than one burst");
            end
            in_burst = !m_wlast;
            w_q_data.push_back(m_wdata);
            w_q_strb.push_back(m_wstrb);
            w_q_last.push_back(m_wlast);
        end
        m_wready <= ready_draw(1);

        while (aw_q_addr.size() != 0 && w_q_data.size() != 0) begin
            a = aw_q_addr[0] + 32 * beat;
            for (int h = 0; h < 2; h++) begin
                unit = (a >> 4) + h;
                if (w_q_strb[0][16 * h +: 16] == 16'hffff) begin
                    if (unit < area_lo || unit >= area_hi)
                        fail($sformatf("write outside the C area at %h", unit << 4));
                    mem[unit] = w_q_data[0][128 * h +: 128];
                end else if (w_q_strb[0][16 * h +: 16] != 0) begin
                    fail("partial strobe");
                end
            end
            if (w_q_strb[0] == 0)
                fail("empty beat");
            if (w_q_last[0] != (beat == aw_q_len[0]))
                fail($sformatf("wlast at beat %0d of a burst of %0d", beat, aw_q_len[0] + 1));
            if (w_q_last[0]) begin
                b_due.push_back(cycle + b_base + ($unsigned($random(seed)) % b_spread));
                b_bad.push_back(bursts == bad_burst);
                aw_q_addr.pop_front();
                aw_q_len.pop_front();
                bursts++;
                beat = 0;
            end else begin
                beat++;
            end
            w_q_data.pop_front();
            w_q_strb.pop_front();
            w_q_last.pop_front();
        end

        m_bvalid <= 0;
        if (b_due.size() != 0 && b_due[0] <= cycle) begin
            m_bvalid <= 1;
            m_bresp <= b_bad[0] ? 2'd2 : 2'd0;
            void'(b_due.pop_front());
            void'(b_bad.pop_front());
        end
    end

    // engines, with a selectable rate
    int lane_rate = 3;
    bit mark_q [4][$];
    int marks_sent [4];
    int headers_sent [4];
    always @(posedge clk) begin
        mark_push <= 4'd0;
        for (int e = 0; e < 4; e++) begin
            if (mark_q[e].size() > 0 && marks_sent[e] - headers_sent[e] < 8) begin
                mark_push <= 4'd1 << e;
                mark_failed <= mark_q[e].pop_front();
                marks_sent[e]++;
                break;
            end
        end
    end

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
                    && ($unsigned($random(seed)) % lane_rate) == 0) begin
                    wb_valid[e] <= 1;
                    wb_header[e] <= lane_q[e][0][128];
                    wb_data[e] <= lane_q[e][0][127:0];
                end else begin
                    wb_valid[e] <= 0;
                end
            end
        end
    end

    function automatic [127:0] entry_word(int row, int column);
        return {row[15:0], column[15:0], 32'hC0FFEE00 ^ row, 32'd0, column};
    endfunction

    typedef struct {
        int row;
        int lo;
        int count;
        int engine;
    } slice_t;
    slice_t plan[$];

    task automatic send_slice(int slot, int row, int lo, int count, int engine);
        reg [127:0] header;
        header = 0;
        header[31:0] = row;
        header[63:32] = lo;
        header[95:64] = lo + 1000;
        header[104:96] = count;
        header[106:105] = slot;
        lane_q[engine].push_back({1'b1, header});
        for (int i = 0; i < count; i++)
            lane_q[engine].push_back({1'b0, entry_word(row, lo + i)});
        mark_q[engine].push_back(0);
        plan.push_back('{row, lo, count, engine});
    endtask

    task automatic pulse_open(int slot, int id);
        @(posedge clk);
        job_open <= 1; job_open_slot <= slot; job_open_id <= id;
        @(posedge clk);
        job_open <= 0;
    endtask

    task automatic pulse_add(int slot);
        @(posedge clk);
        slice_add <= 1; slice_add_slot <= slot;
        @(posedge clk);
        slice_add <= 0;
    endtask

    task automatic pulse_close(int slot);
        @(posedge clk);
        job_close <= 1; job_close_slot <= slot; job_close_status <= 0;
        @(posedge clk);
        job_close <= 0;
    endtask

    task automatic load_config(longint base, longint last);
        @(posedge clk);
        c_base <= base; c_end <= last; cfg_load <= 1;
        @(posedge clk);
        cfg_load <= 0;
        mem.delete();
        area_lo = base >> 4;
        area_hi = last >> 4;
        repeat (4) @(posedge clk);
    endtask

    // collector rate: cycles from the first allocation to the last record load, per slice
    bit     measure = 0;
    longint first_alloc = 0;
    longint last_load = 0;
    int     allocs = 0;
    always @(posedge clk) begin
        if (measure && dut.alloc_go) begin
            if (allocs == 0)
                first_alloc = cycle;
            allocs++;
        end
        if (measure && dut.record_load)
            last_load = cycle;
    end

    task automatic rate(string name, int count, int slices, int engines, int latency = 3);
        int c [$];
        c = {};
        for (int k = 0; k < slices; k++)
            c.push_back(count);
        ready_mode = 1;
        lane_rate = 1;
        allocs = 0;
        b_spread = 1;
        b_base = latency;
        measure = 1;
        run_job(name, 40'hAB_0007_0000, 40'hAB_0007_8000, c, engines);
        measure = 0;
        b_spread = 20;
        b_base = 3;
        $display("%s: %0d outputs a slice, %0d engines, responses %0d cycles after the last beat: %0.2f cycles a slice",
                 name, count, engines, latency,
                 real'(last_load - first_alloc + 1) / allocs);
    endtask

    reg [31:0] cpl_words[$];
    always @(posedge clk)
        if (cpl_push)
            cpl_words.push_back(cpl_word);

    // One job of the given slices on one engine, or spread over four, in a fresh area.
    // With one engine the records follow the slices' order, so the placement rule is
    // checked exactly: a slice of n entries fits while e + n + r + 1 <= (C_END - C_BASE) / 16.
    task automatic run_job(string name, longint base, longint last, int counts [$], int engines,
                           int want_status = -1);
        longint total;
        int e, r;
        int status;
        int first;
        int id;
        bit placed [$];
        reg [127:0] rec;
        reg [31:0] w;
        int errors_before;
        longint limit;
        errors_before = errors;
        if (base[4:0] != 0 || last[4:0] != 0)
            fail($sformatf("%s: area not 32-byte aligned", name));
        load_config(base, last);
        first = plan.size();
        id = 8'h40 + (cpl_words.size() % 64);
        pulse_open(0, id);
        foreach (counts[k]) begin
            pulse_add(0);
            send_slice(0, 7000 + k, 16 * k, counts[k], engines == 1 ? 0 : k % 4);
        end
        pulse_close(0);
        limit = cycle + 2000000;
        while (cpl_words.size() == 0 && cycle < limit)
            @(posedge clk);
        repeat (50) @(posedge clk);
        if (cpl_words.size() == 0) begin
            fail($sformatf("%s: no completion", name));
            return;
        end
        w = cpl_words.pop_front();

        total = (last - base) / 16;
        e = 0;
        r = 0;
        status = 0;
        if (engines == 1) begin
            for (int k = 0; k < counts.size(); k++) begin
                if (e + counts[k] + r + 1 <= total) begin
                    rec = mem.exists((last >> 4) - 1 - r) ? mem[(last >> 4) - 1 - r] : 128'h0;
                    if (!mem.exists((last >> 4) - 1 - r) || rec !== {8'd0, id[7:0], counts[k][15:0], e, 16 * k, 7000 + k})
                        fail($sformatf("%s: record %0d is %h, want row %0d offset %0d count %0d",
                                       name, r, rec, 7000 + k, e, counts[k]));
                    for (int i = 0; i < counts[k]; i++)
                        if (!mem.exists((base >> 4) + e + i) ||
                            mem[(base >> 4) + e + i] !== entry_word(7000 + k, 16 * k + i))
                            fail($sformatf("%s: entry %0d of slice %0d", name, i, k));
                    e += counts[k];
                    r++;
                end else begin
                    status = 4;
                end
            end
            if (mem.size() != e + r)
                fail($sformatf("%s: %0d units written, want %0d", name, mem.size(), e + r));
        end else begin
            // order free: every record names its slice, and its entries lie below it
            int seen [int];
            int units;
            units = 0;
            for (int k = 0; k < w[31:12]; k++) begin
                if (!mem.exists((last >> 4) - 1 - k)) begin
                    fail($sformatf("%s: record %0d missing", name, k));
                    continue;
                end
                rec = mem[(last >> 4) - 1 - k];
                r++;
                if (rec[31:0] < 7000 || rec[31:0] >= 7000 + counts.size() || seen.exists(rec[31:0])) begin
                    fail($sformatf("%s: record %0d is %h", name, k, rec));
                    continue;
                end
                seen[rec[31:0]] = 1;
                if (rec[111:96] != counts[rec[31:0] - 7000])
                    fail($sformatf("%s: record %0d count", name, k));
                if (base + 16 * (rec[95:64] + rec[111:96]) > last - 16 * (k + 1))
                    fail($sformatf("%s: record %0d overlaps its entries", name, k));
                for (int i = 0; i < rec[111:96]; i++)
                    if (!mem.exists((base >> 4) + rec[95:64] + i) ||
                        mem[(base >> 4) + rec[95:64] + i] !== entry_word(rec[31:0], rec[63:32] + i))
                        fail($sformatf("%s: entry %0d of record %0d", name, i, k));
                units += 1 + rec[111:96];
            end
            if (r != counts.size())
                status = 4;
            // room only shrinks, so a refused slice that fits in the room left was refused early
            for (int k = 0; k < counts.size(); k++)
                if (!seen.exists(7000 + k) && counts[k] + 1 <= total - units)
                    fail($sformatf("%s: slice %0d of %0d entries refused with %0d units left", name, k,
                                   counts[k], total - units));
            if (mem.size() != units)
                fail($sformatf("%s: %0d units written, want %0d", name, mem.size(), units));
        end
        if (want_status >= 0)
            status = want_status;
        if (w[7:0] != id[7:0] || w[10:8] != status || w[31:12] != r)
            fail($sformatf("%s: completion %h, want status %0d records %0d", name, w, status, r));
        $display("%s: %0d records, %0d entries, status %0d, %s", name, r, e, w[10:8],
                 errors == errors_before ? "ok" : "FAILED");
    endtask

    int counts [$];
    int sum;
    longint base;

    initial begin
        if ($value$plusargs("seed=%d", seed))
            ;
        for (int i = 0; i < 4; i++)
            wb_data[i] = 0;
        repeat (5) @(posedge clk);
        rst_n_in = 1;
        repeat (5) @(posedge clk);

        for (int mode = 0; mode < 7; mode++) begin
            ready_mode = mode;
            lane_rate = (mode == 1) ? 1 : 3;

            // slices of 0 to 40 entries on one engine over 512-byte and 4 KB edges
            counts = {};
            sum = 0;
            for (int k = 0; k < 30; k++) begin
                counts.push_back($unsigned($random(seed)) % 41);
                sum += counts[k] + 1;
            end
            counts[3] = 0;
            counts[4] = 256;
            sum = 0;
            foreach (counts[k])
                sum += counts[k] + 1;
            if (sum % 2) begin
                counts[0]++;
                sum++;
            end
            base = 40'hAB_0000_0F00 + 32 * ($unsigned($random(seed)) % 8);
            run_job($sformatf("mode %0d exact", mode), base, base + 16 * sum, counts, 1);

            // the area one unit short, so the last slice overruns (rounded to 32 bytes)
            counts[29] = (sum % 2) ? counts[29] : counts[29] + 1;
            sum = 0;
            foreach (counts[k])
                sum += counts[k] + 1;
            run_job($sformatf("mode %0d short", mode), base, base + 16 * (sum - 1), counts, 1);

            // room and pointers across a 4 MB edge
            run_job($sformatf("mode %0d 4MB entries", mode), 40'hAB_003F_FE00,
                    40'hAB_003F_FE00 + 16 * (sum + 1), counts, 1);
            run_job($sformatf("mode %0d 4MB records", mode), 40'hAB_0040_0100 - 16 * (sum + 1),
                    40'hAB_0040_0100, counts, 1);

            // four engines
            run_job($sformatf("mode %0d four", mode), 40'hAB_0001_0FE0, 40'hAB_0001_0FE0 + 16 * (sum + 41),
                    counts, 4);
            run_job($sformatf("mode %0d four tight", mode), 40'hAB_0001_0FE0,
                    40'hAB_0001_0FE0 + 32 * (sum / 4), counts, 4);
        end

        // one-entry slices back to back, single engine, full rate
        ready_mode = 1;
        lane_rate = 1;
        counts = {};
        for (int k = 0; k < 64; k++)
            counts.push_back(k % 3 == 0 ? 0 : 1);
        run_job("ones", 40'hAB_0002_0000, 40'hAB_0002_2000, counts, 1);
        run_job("ones four", 40'hAB_0002_0000, 40'hAB_0002_2000, counts, 4);

        // a slverr on one burst
        ready_mode = 0;
        lane_rate = 3;
        counts = '{5, 9, 33, 2};
        bad_burst = bursts + 2;
        run_job("slverr", 40'hAB_0003_0000, 40'hAB_0003_2000, counts, 1, 2);
        bad_burst = -1;

        // area of exactly one 0-entry record, then none
        counts = '{0, 0};
        run_job("one record", 40'hAB_0004_0000, 40'hAB_0004_0020, counts, 1);
        counts = '{1, 0, 0};
        run_job("two units", 40'hAB_0004_0000, 40'hAB_0004_0020, counts, 1);

        rate("rate m0", 0, 64, 4);
        rate("rate m1", 1, 64, 4);
        rate("rate m2", 2, 64, 4);
        rate("rate m5", 5, 64, 4);
        rate("rate m1 one engine", 1, 64, 1);
        rate("rate m4 one engine", 4, 64, 1);
        rate("rate m1 latency 16", 1, 128, 4, 16);
        rate("rate m1 latency 30", 1, 128, 4, 30);
        rate("rate m3 latency 30", 3, 128, 4, 30);

        // pointer carries across a 4 MB edge with allocations two cycles apart
        ready_mode = 1;
        lane_rate = 1;
        counts = {};
        for (int k = 0; k < 96; k++)
            counts.push_back(k % 5 == 4 ? 0 : 1 + k % 3);
        run_job("four 4MB entries", 40'hAB_003F_FF00, 40'hAB_0040_1000, counts, 4);
        run_job("four 4MB records", 40'hAB_003F_E000, 40'hAB_0040_0200, counts, 4);
        run_job("four 4MB both", 40'hAB_003F_FF00, 40'hAB_0040_0000 + 16 * 30, counts, 4);

        // rst_n in the middle of a burst, then a fresh job in a fresh area
        ready_mode = 0;
        lane_rate = 1;
        for (int t = 0; t < 3; t++) begin
            load_config(40'hAB_0005_0000, 40'hAB_0005_4000);
            pulse_open(1, 8'h77);
            for (int k = 0; k < 12; k++) begin
                pulse_add(1);
                send_slice(1, 9000 + k, 0, 20 + 7 * k, k % 4);
            end
            wait (in_burst && m_wvalid && !m_wlast);
            repeat (t) @(posedge clk);
            rst_n_in <= 0;
            @(posedge clk);
            aw_q_addr = {}; aw_q_len = {}; w_q_data = {}; w_q_strb = {}; w_q_last = {};
            b_due = {}; b_bad = {};
            beat = 0; in_burst = 0; aw_accepted = 0; w_first_seen = 0;
            for (int e = 0; e < 4; e++) begin
                lane_q[e] = {};
                mark_q[e] = {};
                marks_sent[e] = 0;
                headers_sent[e] = 0;
            end
            wb_valid <= 0;
            repeat (4) @(posedge clk);
            cpl_words = {};
            rst_n_in <= 1;
            repeat (6) @(posedge clk);
            counts = '{3, 0, 17, 40, 1, 2, 31};
            run_job($sformatf("after reset %0d", t), 40'hAB_0006_0000, 40'hAB_0006_2000, counts, 4);
        end

        // room above 2^18 units, so its lower half borrows from the upper; exact, then two short
        ready_mode = 1;
        lane_rate = 1;
        counts = {};
        for (int k = 0; k < 1020; k++)
            counts.push_back(256);
        counts.push_back(13);
        run_job("large exact", 40'hAB_0030_0000, 40'hAB_0030_0000 + 16 * (262144 + 10), counts, 1);
        counts.push_back(11);
        run_job("large short", 40'hAB_0030_0000, 40'hAB_0030_0000 + 16 * (262144 + 8), counts, 1);

        if (errors == 0)
            $display("PASS wb_stress");
        else
            $display("FAIL wb_stress: %0d errors", errors);
        $finish;
    end

    initial begin
        #20000000;
        $display("FAIL wb_stress: timeout");
        $finish;
    end

endmodule
