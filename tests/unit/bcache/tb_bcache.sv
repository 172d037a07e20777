`timescale 1ns / 1ps

module tb_bcache;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #1 clk = ~clk;

    // engine ports
    logic [3:0]    creq_slot;
    logic [3:0]    creq_valid = '0;
    logic [7:0]    creq_op = '0;
    logic [135:0]  creq_line = '0;
    logic [11:0]   creq_code = '0;
    logic [3:0]    cret_valid;
    logic [7:0]    cret_status;
    logic [511:0]  cret_data;

    // crossbar to cache
    logic          lookup_valid;
    logic [1:0]    lookup_op;
    logic [33:0]   lookup_line;
    logic [2:0]    lookup_code;
    logic [1:0]    lookup_engine;
    logic [3:0]    answer_valid;
    logic [7:0]    answer_status;
    logic [11:0]   answer_bank;
    logic [1023:0] bank_rdata;

    // fills and clear
    logic          fill_valid;
    logic          fill_ready = 1'b0;
    logic [33:0]   fill_line;
    logic [2:0]    fill_slot;
    logic          fill_beat = 1'b0;
    logic [2:0]    fill_beat_slot = '0;
    logic [255:0]  fill_data = '0;
    logic          fill_last = 1'b0;
    logic          fill_error = 1'b0;
    logic          clear_req = 1'b0;
    logic          clear_done;

    xbar u_xbar (
        .clk           (clk),
        .rst_n         (rst_n),
        .creq_slot     (creq_slot),
        .creq_valid    (creq_valid),
        .creq_op       (creq_op),
        .creq_line     (creq_line),
        .creq_code     (creq_code),
        .lookup_valid  (lookup_valid),
        .lookup_op     (lookup_op),
        .lookup_line   (lookup_line),
        .lookup_code   (lookup_code),
        .lookup_engine (lookup_engine),
        .answer_valid  (answer_valid),
        .answer_status (answer_status),
        .answer_bank   (answer_bank),
        .bank_rdata    (bank_rdata),
        .cret_valid    (cret_valid),
        .cret_status   (cret_status),
        .cret_data     (cret_data)
    );

    bcache u_bcache (
        .clk            (clk),
        .rst_n          (rst_n),
        .lookup_valid   (lookup_valid),
        .lookup_op      (lookup_op),
        .lookup_line    (lookup_line),
        .lookup_code    (lookup_code),
        .lookup_engine  (lookup_engine),
        .answer_valid   (answer_valid),
        .answer_status  (answer_status),
        .answer_bank    (answer_bank),
        .bank_rdata     (bank_rdata),
        .fill_valid     (fill_valid),
        .fill_ready     (fill_ready),
        .fill_line      (fill_line),
        .fill_slot      (fill_slot),
        .fill_beat      (fill_beat),
        .fill_beat_slot (fill_beat_slot),
        .fill_data      (fill_data),
        .fill_last      (fill_last),
        .fill_error     (fill_error),
        .clear_req      (clear_req),
        .clear_done     (clear_done)
    );

    // memory image; the generation changes when the host rewrites B
    int generation = 0;

    function automatic logic [127:0] mem_word_of(input logic [33:0] line, input int k, input int version);
        logic [63:0] h;
        h = {30'd0, line} * 64'h9E3779B97F4A7C15 + 64'(k + 1) * 64'hBF58476D1CE4E5B9 + 64'(version) * 64'h94D049BB133111EB;
        h = h ^ (h >> 29);
        return {h, line[31:0], 6'(k), line[33:32], 24'hC0FFEE};
    endfunction

    function automatic logic [127:0] mem_word(input logic [33:0] line, input int k);
        return mem_word_of(line, k, generation);
    endfunction

    // test controls
    int    errors = 0;
    int    max_errors = 20;
    longint now = 0;
    bit    issuing = 0;
    int    set_base = 0;
    int    set_count = 8;
    int    tag_count = 16;
    bit    wide_lines = 0;
    int    p_lookup = 70;
    int    p_touch = 15;
    int    p_release = 3;
    int    p_error = 5;
    int    latency_min = 2;
    int    latency_max = 30;
    int    p_ready = 70;

    // directed mode: each engine sends its planned requests in order, else its busy line
    bit          directed = 0;
    longint      plan_time [4][$];
    logic [1:0]  plan_op [4][$];
    logic [33:0] plan_line [4][$];
    logic [2:0]  plan_code [4][$];
    bit          busy_valid [4];
    logic [33:0] busy_line [4];
    logic [33:0] watch_line = '0;
    logic [33:0] victim_line = '0;
    longint      fill_read_edge = 0;
    longint      fill_write_edge = 0;
    longint      watch_time = 0;

    // statistics
    int    n_lookup = 0;
    int    n_hit = 0;
    int    n_miss = 0;
    int    n_touch = 0;
    int    n_release = 0;
    int    n_done = 0;
    int    n_fill_error = 0;
    int    n_must_hit = 0;
    int    n_fills = 0;
    int    n_code_writes = 0;
    int    n_forward = 0;
    int    n_kill = 0;
    int    n_skip = 0;
    int    n_join = 0;
    int    n_buffer_wait = 0;
    int    n_window_hit [3] = '{0, 0, 0};
    int    n_window_miss [3] = '{0, 0, 0};
    int    n_early [3] = '{0, 0, 0};

    task automatic fail(input string what);
        errors++;
        $display("ERROR at cycle %0d: %s", now, what);
        if (errors > max_errors)
            $fatal(1, "too many errors");
    endtask

    function automatic logic [33:0] random_line();
        logic [33:0] line;
        if (wide_lines) begin
            line = {$urandom, $urandom} & 34'h3_FFFF_FFFF;
            line[33:12] = 22'($urandom % 4);
        end else begin
            line[5:0] = 6'(set_base + ($urandom % set_count));
            line[33:6] = 28'($urandom % tag_count) * 28'h0135 + 28'h7;
        end
        return line;
    endfunction

    // engine model
    bit          waiting [4];
    bit          reissue [4];
    bit          exempt [4];
    longint      miss_issue [4];
    logic [2:0]  miss_code [4];
    logic [2:0]  fifo_code [4][$];
    longint      fifo_sample [4][$];
    int          fifo_watch [4][$];
    longint      last_release [4];
    longint      fifo_issue [4][$];
    logic [33:0] miss_line [4];
    longint      fifo_edge [4][$];
    logic [33:0] fifo_line [4][$];
    bit          fifo_must [4][$];
    bit          fifo_dropped [4][$];
    int          word_next [4];
    longint      issue_edge [4];
    logic [35:0] issue_request [4];
    longint      word_edge [4];
    logic [33:0] word_line [4];

    initial begin
        for (int e = 0; e < 4; e++) begin
            waiting[e] = 0;
            reissue[e] = 0;
            exempt[e] = 0;
            busy_valid[e] = 0;
            last_release[e] = 0;
            word_next[e] = 0;
            issue_edge[e] = 0;
        end
    end

    always @(posedge clk) begin
        now++;
        if (rst_n) begin
            for (int e = 0; e < 4; e++) begin
                logic [1:0] status;
                logic [127:0] data;
                status = cret_status[2 * e +: 2];
                data = cret_data[128 * e +: 128];

                // answers captured at this edge
                if (fifo_edge[e].size() > 0 && fifo_edge[e][0] == now) begin
                    logic [33:0] line;
                    bit must;
                    bit dropped;
                    longint sampled;
                    int watched;
                    logic [2:0] code;
                    longint issued;
                    line = fifo_line[e].pop_front();
                    must = fifo_must[e].pop_front();
                    dropped = fifo_dropped[e].pop_front();
                    issued = fifo_issue[e].pop_front();
                    code = fifo_code[e].pop_front();
                    sampled = fifo_sample[e].pop_front();
                    watched = fifo_watch[e].pop_front();
                    void'(fifo_edge[e].pop_front());

                    // X, the line being filled, and V, its victim: the outcome follows from the
                    // tag read edges of the lookup (L) and the fill (F)
                    if (watched != 0 && !must && !dropped && cret_valid[e] && status <= 2'd1) begin
                        bit early;
                        bit expect_hit;
                        early = fill_read_edge == 0 || sampled < fill_read_edge;
                        expect_hit = watched == 2 ? !early && sampled != fill_read_edge + 1 : early;
                        if ((status == 2'd0) != expect_hit)
                            fail($sformatf("engine %0d: lookup of %s with tag read at F + (%0d) answered %s", e,
                                           watched == 2 ? "X" : "V", sampled - fill_read_edge, status == 2'd0 ? "HIT" : "MISS"));
                        if (early)
                            n_early[watched]++;
                        if (!early && (fill_write_edge == 0 || sampled < fill_write_edge)) begin
                            if (status == 2'd0)
                                n_window_hit[watched]++;
                            else
                                n_window_miss[watched]++;
                        end
                    end
                    if (!cret_valid[e] || status > 2'd1) begin
                        fail($sformatf("engine %0d: no HIT or MISS seven edges after the lookup of %h (valid %b status %0d)", e, line, cret_valid[e], status));
                    end else if (status == 2'd0) begin
                        n_hit++;
                        if (data !== mem_word(line, 0))
                            fail($sformatf("engine %0d: word 0 of %h is %h, expected %h", e, line, data, mem_word(line, 0)));
                        word_next[e] = 1;
                        word_edge[e] = now + 1;
                        word_line[e] = line;
                        if (must && !dropped)
                            n_must_hit++;
                        if ((waiting[e] || reissue[e]) && line == miss_line[e])
                            exempt[e] = 1;
                    end else begin
                        n_miss++;
                        if (!dropped) begin
                            // a release sent after the missed lookup may have dropped the protection
                            if (must && !exempt[e] && last_release[e] < miss_issue[e])
                                fail($sformatf("engine %0d: re-issued lookup of %h missed after FILL_DONE", e, line));
                            waiting[e] = 1;
                            exempt[e] = 0;
                            miss_line[e] = line;
                            miss_code[e] = code;
                            miss_issue[e] = issued;
                            for (int j = 0; j < fifo_dropped[e].size(); j++)
                                fifo_dropped[e][j] = 1;
                        end
                    end
                end else if (word_next[e] != 0 && word_edge[e] == now) begin
                    if (!cret_valid[e] || status != 2'd0)
                        fail($sformatf("engine %0d: word %0d of %h missing", e, word_next[e], word_line[e]));
                    else if (data !== mem_word(word_line[e], word_next[e]))
                        fail($sformatf("engine %0d: word %0d of %h is %h, expected %h", e, word_next[e], word_line[e], data, mem_word(word_line[e], word_next[e])));
                    word_next[e] = word_next[e] == 3 ? 0 : word_next[e] + 1;
                    word_edge[e] = now + 1;
                end else if (cret_valid[e]) begin
                    if (status < 2'd2)
                        fail($sformatf("engine %0d: unexpected HIT or MISS", e));
                    else if (!waiting[e])
                        fail($sformatf("engine %0d: fill answer %0d while not waiting", e, status));
                    else if (status == 2'd3) begin
                        n_done++;
                        waiting[e] = 0;
                        reissue[e] = 1;
                    end else begin
                        n_fill_error++;
                        waiting[e] = 0;
                        reissue[e] = 0;
                    end
                end
            end

            // tag read and tag write edges of the fill of X
            if (u_bcache.fill_read && u_bcache.read_line == watch_line)
                fill_read_edge = now;
            if (u_bcache.fill_write && fill_read_edge != 0 && fill_write_edge == 0)
                fill_write_edge = now;

            // the crossbar register samples a request one edge after the engine loaded it
            for (int e = 0; e < 4; e++) begin
                if (issue_edge[e] != 0 && issue_edge[e] + 2 == now) begin
                    if (!lookup_valid || lookup_engine != 2'(e) || {lookup_op, lookup_line} != issue_request[e])
                        fail($sformatf("engine %0d: request not sampled at edge 1", e));
                    for (int j = 0; j < fifo_issue[e].size(); j++)
                        if (fifo_issue[e][j] == issue_edge[e])
                            fifo_sample[e][j] = now;
                    issue_edge[e] = 0;
                end else if (lookup_valid && lookup_engine == 2'(e) && issue_edge[e] + 2 != now) begin
                    fail($sformatf("engine %0d: request sampled at the wrong edge", e));
                end
            end

            // new requests in each engine's slot
            for (int e = 0; e < 4; e++) begin
                creq_valid[e] <= 1'b0;
                if (creq_slot[e]) begin
                    int pick;
                    logic [33:0] line;
                    logic [1:0] op;
                    logic [2:0] code;
                    bit send;
                    bit must;
                    send = 0;
                    must = 0;
                    op = 2'd0;
                    line = random_line();
                    pick = $urandom % 100;
                    code = 3'($urandom);
                    if (directed) begin
                        if (reissue[e]) begin
                            send = 1;
                            line = miss_line[e];
                            code = miss_code[e];
                            must = 1;
                            reissue[e] = 0;
                        end else if (plan_time[e].size() > 0 && plan_time[e][0] <= now) begin
                            void'(plan_time[e].pop_front());
                            op = plan_op[e].pop_front();
                            line = plan_line[e].pop_front();
                            code = plan_code[e].pop_front();
                            send = op != 2'd3;
                        end else if (busy_valid[e]) begin
                            line = busy_line[e];
                            code = 3'd0;
                            send = 1;
                        end
                        // a waiting engine keeps its slot busy with a touch
                        if (send && op == 2'd0 && waiting[e])
                            op = 2'd1;
                    end else if (waiting[e]) begin
                        if (issuing && pick < p_touch) begin
                            send = 1;
                            op = 2'd1;
                        end else if (issuing && pick < p_touch + p_release) begin
                            send = 1;
                            op = 2'd2;
                        end
                    end else if (reissue[e]) begin
                        send = 1;
                        line = miss_line[e];
                        must = 1;
                        reissue[e] = 0;
                    end else if (issuing) begin
                        if (pick < p_lookup) begin
                            send = 1;
                        end else if (pick < p_lookup + p_touch) begin
                            send = 1;
                            op = 2'd1;
                        end else if (pick < p_lookup + p_touch + p_release) begin
                            send = 1;
                            op = 2'd2;
                        end
                    end
                    if (send) begin
                        creq_valid[e] <= 1'b1;
                        creq_op[2 * e +: 2] <= op;
                        creq_line[34 * e +: 34] <= line;
                        creq_code[3 * e +: 3] <= code;
                        issue_edge[e] = now;
                        issue_request[e] = {op, line};
                        if (op == 2'd0) begin
                            n_lookup++;
                            fifo_edge[e].push_back(now + 7);
                            fifo_line[e].push_back(line);
                            fifo_must[e].push_back(must);
                            fifo_dropped[e].push_back(0);
                            fifo_issue[e].push_back(now);
                            fifo_code[e].push_back(code);
                            fifo_sample[e].push_back(0);
                            fifo_watch[e].push_back(line == watch_line ? 2 : line == victim_line ? 1 : 0);
                        end else if (op == 2'd1) begin
                            n_touch++;
                        end else begin
                            n_release++;
                            last_release[e] = now;
                        end
                    end
                end
            end
        end
    end

    // fill responder
    bit          out_busy [8];
    logic [33:0] out_line [8];
    longint      out_time [8];
    int          out_beat [8];
    int          out_error [8];
    int          out_generation [8];
    int          out_clears [8];
    int          clears = 0;

    initial begin
        for (int s = 0; s < 8; s++)
            out_busy[s] = 0;
    end

    always @(posedge clk) begin
        if (rst_n) begin
            if (fill_valid && fill_ready) begin
                if (out_busy[fill_slot])
                    fail($sformatf("fill slot %0d reused while outstanding", fill_slot));
                // a fill from before a clear installs nothing, so the line may be fetched again
                for (int s = 0; s < 8; s++)
                    if (out_busy[s] && out_line[s] == fill_line && out_clears[s] == clears)
                        fail($sformatf("second fill of line %h", fill_line));
                n_fills++;
                out_busy[fill_slot] = 1;
                out_line[fill_slot] = fill_line;
                out_time[fill_slot] = now + latency_min + $urandom % (latency_max - latency_min + 1);
                out_beat[fill_slot] = 0;
                out_error[fill_slot] = ($urandom % 100 < p_error) ? 1 + $urandom % 3 : 0;
                out_generation[fill_slot] = generation;
                out_clears[fill_slot] = clears;
            end
            fill_ready <= ($urandom % 100) < p_ready;

            fill_beat <= 1'b0;
            begin
                int start;
                bit sent;
                start = $urandom % 8;
                sent = 0;
                for (int j = 0; j < 8; j++) begin
                    int s;
                    s = (start + j) % 8;
                    if (!sent && out_busy[s] && out_time[s] <= now) begin
                        bit bad;
                        sent = 1;
                        bad = out_beat[s] == 0 ? out_error[s][0] : out_error[s][1];
                        fill_beat <= 1'b1;
                        fill_beat_slot <= 3'(s);
                        fill_last <= out_beat[s] == 1;
                        fill_error <= bad;
                        if (bad)
                            fill_data <= {8{$urandom}};
                        else
                            fill_data <= {mem_word_of(out_line[s], 2 * out_beat[s] + 1, out_generation[s]),
                                          mem_word_of(out_line[s], 2 * out_beat[s], out_generation[s])};
                        if (out_beat[s] == 1 && out_line[s] == watch_line)
                            watch_time = now;
                        if (out_beat[s] == 1)
                            out_busy[s] = 0;
                        else
                            out_beat[s] = 1;
                    end
                end
            end
        end
    end

    // victim with no way protected, for counting protected skips
    function automatic logic [7:0] farthest_way(input logic [255:0] word);
        int best;
        best = 0;
        for (int w = 0; w < 8; w++)
            if (!word[32 * w + 31])
                return 8'(1 << w);
        for (int w = 1; w < 8; w++)
            if (word[32 * w +: 3] > word[32 * best +: 3])
                best = w;
        return 8'(1 << best);
    endfunction

    // internal events worth counting
    always @(posedge clk) begin
        if (rst_n) begin
            if (u_bcache.code_write)
                n_code_writes++;
            if (u_bcache.forward && u_bcache.p2_read)
                n_forward++;
            if (|u_bcache.p3_kill && u_bcache.p3_read && |(u_bcache.p3_hit & u_bcache.p3_kill))
                n_kill++;
            if (u_bcache.p3_fill && u_bcache.p3_protected != 8'd0 && u_bcache.victim_onehot != farthest_way(u_bcache.p3_word))
                n_skip++;
            if (u_bcache.join_fill)
                n_join++;
            if (!u_bcache.fill_valid && |u_bcache.axi_request && !u_bcache.buffer_free)
                n_buffer_wait++;
        end
    end

    // event trace over a cycle window: +trace_from=N +trace_to=M
    longint trace_from = -1;
    longint trace_to = -1;

    initial begin
        void'($value$plusargs("trace_from=%d", trace_from));
        void'($value$plusargs("trace_to=%d", trace_to));
    end

    always @(posedge clk) begin
        if (rst_n && now >= trace_from && now <= trace_to) begin
            if (lookup_valid)
                $display("%0d sample e%0d op %0d line %h code %0d", now, lookup_engine, lookup_op, lookup_line, lookup_code);
            if (u_bcache.p3_read)
                $display("%0d c3 e%0d touch %0d line %h hit %b kill %b waiting %b filling %b start %0d join %0d", now, u_bcache.p3_engine, u_bcache.p3_touch, u_bcache.p3_line, u_bcache.p3_hit, u_bcache.p3_kill, u_bcache.engine_waiting, u_bcache.slot_match, u_bcache.start_fill, u_bcache.join_fill);
            if (u_bcache.p3_fill)
                $display("%0d c3 fill slots %b line %h victim %b protected %b", now, u_bcache.window_slot, u_bcache.p3_line, u_bcache.victim_onehot, u_bcache.p3_protected);
            if (u_bcache.fill_write)
                $display("%0d tag write slots %b set %0d ways %b filled %b", now, u_bcache.window_slot, u_bcache.write_set, u_bcache.write_ways, u_bcache.filled_engines);
            if (|u_bcache.failed_engines || |u_bcache.slot_failed)
                $display("%0d fill failed slots %b engines %b", now, u_bcache.slot_failed, u_bcache.failed_engines);
            if (u_bcache.fill_read)
                $display("%0d tag read slot %0d", now, u_bcache.read_slot);
            if (fill_valid && fill_ready)
                $display("%0d axi slot %0d line %h", now, fill_slot, fill_line);
            if (lookup_valid && lookup_op == 2'd2)
                $display("%0d release e%0d", now, lookup_engine);
            for (int e = 0; e < 4; e++)
                if (cret_valid[e])
                    $display("%0d cret e%0d status %0d", now, e, cret_status[2 * e +: 2]);
            $display("%0d protect %b waiters %b %b %b %b %b %b %b %b done %b", now, u_bcache.protect_valid, u_bcache.slot_waiters[0], u_bcache.slot_waiters[1], u_bcache.slot_waiters[2], u_bcache.slot_waiters[3], u_bcache.slot_waiters[4], u_bcache.slot_waiters[5], u_bcache.slot_waiters[6], u_bcache.slot_waiters[7], u_bcache.done_valid);
        end
    end

    // bank contents for the consistency scan
    function automatic logic [127:0] bank_word(input int bank, input int row);
        case (bank)
            0: return u_bcache.gen_bank[0].u_bank.u_macro.mem[row];
            1: return u_bcache.gen_bank[1].u_bank.u_macro.mem[row];
            2: return u_bcache.gen_bank[2].u_bank.u_macro.mem[row];
            3: return u_bcache.gen_bank[3].u_bank.u_macro.mem[row];
            4: return u_bcache.gen_bank[4].u_bank.u_macro.mem[row];
            5: return u_bcache.gen_bank[5].u_bank.u_macro.mem[row];
            6: return u_bcache.gen_bank[6].u_bank.u_macro.mem[row];
            default: return u_bcache.gen_bank[7].u_bank.u_macro.mem[row];
        endcase
    endfunction

    // every valid tag is unique in its set and names the data in its banks
    task automatic scan(input string label);
        int valid_ways;
        int sets;
        valid_ways = 0;
        sets = 64;
        for (int s = 0; s < sets; s++) begin
            logic [255:0] word;
            word = u_bcache.u_tag.u_macro.mem[s];
            for (int w = 0; w < 8; w++) begin
                if (word[32 * w + 31]) begin
                    logic [33:0] line;
                    valid_ways++;
                    line = {word[32 * w + 3 +: 28], 6'(s)};
                    for (int v = w + 1; v < 8; v++)
                        if (word[32 * v + 31] && word[32 * v + 3 +: 28] == word[32 * w + 3 +: 28])
                            fail($sformatf("set %0d holds tag %h twice", s, word[32 * w + 3 +: 28]));
                    for (int k = 0; k < 4; k++)
                        if (bank_word((w % 2) * 4 + k, 4 * s + w / 2) !== mem_word(line, k))
                            fail($sformatf("set %0d way %0d word %0d does not hold line %h", s, w, k, line));
                end
            end
        end
        $display("scan %s: %0d valid ways", label, valid_ways);
    endtask

    function automatic bit quiet();
        bit q;
        q = 1;
        for (int e = 0; e < 4; e++)
            if (waiting[e] || reissue[e] || fifo_edge[e].size() > 0 || word_next[e] != 0 || plan_time[e].size() > 0 || busy_valid[e])
                q = 0;
        for (int s = 0; s < 8; s++)
            if (out_busy[s] || u_bcache.slot_state[s] != 3'd0)
                q = 0;
        if (u_bcache.done_valid != 4'd0 || u_bcache.lock_valid || u_bcache.code_valid || u_bcache.buffer_busy != 6'd0)
            q = 0;
        return q;
    endfunction

    task automatic run(input string label, input int cycles);
        int start_hits;
        int start_misses;
        start_hits = n_hit;
        start_misses = n_miss;
        issuing = 1;
        repeat (cycles) @(posedge clk);
        issuing = 0;
        for (int t = 0; t < 5000 && !quiet(); t++)
            @(posedge clk);
        if (!quiet())
            fail($sformatf("%s: traffic did not drain", label));
        repeat (10) @(posedge clk);
        $display("phase %s: %0d hits, %0d misses", label, n_hit - start_hits, n_miss - start_misses);
        scan(label);
    endtask

    task automatic clear(input bit hold);
        int t;
        @(negedge clk);
        clears++;
        clear_req = 1'b1;
        if (!hold) begin
            @(negedge clk);
            clear_req = 1'b0;
        end
        for (t = 0; t < 200 && !clear_done; t++)
            @(posedge clk);
        if (!clear_done)
            fail("clear_done missing");
        @(negedge clk);
        clear_req = 1'b0;
        repeat (4) @(posedge clk);
        for (int s = 0; s < 64; s++)
            if (u_bcache.u_tag.u_macro.mem[s] != 256'd0)
                fail($sformatf("set %0d not cleared", s));
    endtask

    // directed requests
    task automatic plan(input int e, input longint at, input logic [1:0] op, input logic [33:0] line, input logic [2:0] code);
        int j;
        j = plan_time[e].size();
        while (j > 0 && plan_time[e][j - 1] > at)
            j--;
        plan_time[e].insert(j, at);
        plan_op[e].insert(j, op);
        plan_line[e].insert(j, line);
        plan_code[e].insert(j, code);
    endtask

    task automatic settle(input string label);
        repeat (8) @(posedge clk);
        for (int t = 0; t < 5000 && !quiet(); t++)
            @(posedge clk);
        if (!quiet())
            fail($sformatf("%s: traffic did not drain", label));
    endtask

    function automatic bit present(input logic [33:0] line);
        logic [255:0] word;
        word = u_bcache.u_tag.u_macro.mem[line[5:0]];
        for (int w = 0; w < 8; w++)
            if (word[32 * w + 31] && word[32 * w + 3 +: 28] == line[33:6])
                return 1;
        return 0;
    endfunction

    task automatic install(input logic [33:0] line, input logic [2:0] code);
        plan(0, now, 2'd0, line, code);
        settle("install");
        if (!present(line))
            fail($sformatf("line %h not installed", line));
    endtask

    function automatic logic [33:0] line_at(input int set, input int tag);
        return {28'(tag), 6'(set)};
    endfunction

    // A fill of X in a full set picks the way of V (code 7) and reads its set in the one free
    // slot, which comes delay cycles after its last beat; every other slot carries a lookup,
    // so its tag write waits. Engine 1 looks up X, and engine 2 may look up V, in the window.
    task automatic window_case(input int gap_engine, input int delay, input int rounds, input bit probe_victim);
        logic [33:0] x;
        longint t;
        x = line_at(40, 100);
        clear(0);
        for (int j = 0; j < 8; j++)
            install(line_at(40, j), j == 0 ? 3'd7 : 3'(j % 7));
        for (int e = 0; e < 4; e++) begin
            busy_line[e] = line_at(41 + e, 1);
            install(busy_line[e], 3'd0);
        end

        watch_line = x;
        victim_line = line_at(40, 0);
        watch_time = 0;
        fill_read_edge = 0;
        fill_write_edge = 0;
        for (int e = 0; e < 4; e++)
            busy_valid[e] = 1;
        plan(0, now, 2'd0, x, 3'd2);
        for (int i = 0; i < 400 && watch_time == 0; i++)
            @(posedge clk);
        if (watch_time == 0)
            fail("window: the fill of X never returned");
        t = watch_time + delay;
        plan(gap_engine, t, 2'd3, '0, 3'd0);
        plan(1, t + 1 + 4 * rounds, 2'd0, x, 3'd2);
        if (probe_victim)
            plan(2, t + 1 + 4 * rounds, 2'd0, victim_line, 3'd7);
        else
            plan(2, t - 3, 2'd0, victim_line, 3'd7);
        repeat (24 + 4 * rounds) @(posedge clk);
        for (int e = 0; e < 4; e++)
            busy_valid[e] = 0;
        settle("window");
        if (!present(x))
            fail("window: X not in the cache after its fill");
        watch_line = '0;
        victim_line = '0;
        fill_read_edge = 0;
    endtask

    // A touch fill is still in flight when the cache is cleared and B is rewritten; the stale
    // line returns after a new fill of the same line (Y1) or before a new lookup (Y2).
    task automatic stale_case();
        logic [33:0] y1;
        logic [33:0] y2;
        y1 = line_at(50, 7);
        y2 = line_at(51, 9);
        clear(0);
        latency_min = 150;
        latency_max = 150;
        plan(0, now, 2'd1, y1, 3'd0);
        plan(3, now, 2'd1, y2, 3'd0);
        repeat (20) @(posedge clk);
        if (!out_busy[0] && !out_busy[1])
            fail("stale: no touch fill in flight");
        clear(0);
        generation++;
        latency_min = 5;
        latency_max = 5;
        plan(1, now, 2'd0, y1, 3'd0);
        for (int i = 0; i < 400 && (out_busy[1] || out_busy[7]); i++)
            @(posedge clk);
        repeat (10) @(posedge clk);
        plan(2, now, 2'd0, y2, 3'd0);
        repeat (20) @(posedge clk);
        plan(1, now, 2'd0, y1, 3'd0);
        plan(2, now, 2'd0, y2, 3'd0);
        settle("stale");
        if (!present(y1) || !present(y2))
            fail("stale: new lines not in the cache");
        scan("stale fills");
    endtask

    initial begin
        // fault check: with stale hints kept, R1 comes back and the duplicate-tag assertion must fire
        if ($test$plusargs("stale_hints")) begin
            max_errors = 1000000;
            force u_bcache.p3_stale = 1'b0;
            force u_bcache.p3_written = 1'b0;
            force u_bcache.code_written = 1'b0;
        end
        // fault checks for the directed phases: no forwarding of the pending word, or fills kept across a clear
        if ($test$plusargs("no_forward")) begin
            max_errors = 1000000;
            force u_bcache.forward = 1'b0;
            force u_bcache.p3_kill = 8'd0;
        end
        if ($test$plusargs("keep_fills")) begin
            max_errors = 1000000;
            force u_bcache.slot_discard = 8'd0;
        end
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        repeat (2) @(posedge clk);
        clear(0);

        if (!$test$plusargs("directed_only")) begin
            run("mixed", 6000);

            // R1: four engines missing in one set while hits change codes
            set_base = 5;
            set_count = 1;
            tag_count = 12;
            p_error = 3;
            run("one set", 6000);

            set_base = 8;
            set_count = 2;
            tag_count = 20;
            p_error = 40;
            run("errors", 3000);

            set_base = 0;
            set_count = 64;
            tag_count = 4;
            p_error = 0;
            latency_min = 1;
            latency_max = 3;
            p_ready = 100;
            run("fast memory", 4000);

            clear(1);
            scan("after clear");

            // clear with touch fills in flight: they must install nothing
            wide_lines = 1;
            p_lookup = 0;
            p_touch = 90;
            p_release = 0;
            latency_min = 40;
            latency_max = 80;
            issuing = 1;
            repeat (200) @(posedge clk);
            issuing = 0;
            repeat (10) @(posedge clk);
            begin
                int busy;
                busy = 0;
                for (int s = 0; s < 8; s++)
                    busy += u_bcache.slot_state[s] != 3'd0;
                $display("clear with %0d fills in flight", busy);
                if (busy == 0)
                    fail("no fill in flight at the clear");
            end
            clear(0);
            for (int t = 0; t < 5000 && !quiet(); t++)
                @(posedge clk);
            scan("discarded fills");
            for (int s = 0; s < 64; s++)
                if (u_bcache.u_tag.u_macro.mem[s] != 256'd0)
                    fail($sformatf("set %0d written by a discarded fill", s));
            p_release = 3;

            wide_lines = 1;
            p_touch = 40;
            p_lookup = 50;
            latency_min = 20;
            latency_max = 80;
            p_error = 5;
            p_ready = 50;
            run("wide", 6000);

            wide_lines = 0;
            set_base = 20;
            set_count = 1;
            tag_count = 9;
            p_touch = 30;
            p_lookup = 60;
            p_release = 8;
            latency_min = 1;
            latency_max = 6;
            p_ready = 100;
            run("one set fast", 6000);
        end

        // directed: lookups inside a fill's tag window, and a stale fill after a clear
        directed = 1;
        latency_min = 6;
        latency_max = 6;
        p_ready = 100;
        p_error = 0;
        for (int gap = 0; gap < 4; gap++)
            for (int delay = 1; delay <= 6; delay++)
                for (int rounds = 0; rounds < 2; rounds++)
                    window_case(gap, delay, rounds, (delay + rounds) % 2 == 0);
        scan("window");
        $display("window: X looked up in a fill window %0d times (%0d hits, %0d misses), V %0d times (%0d hits, %0d misses)",
                 n_window_hit[2] + n_window_miss[2], n_window_hit[2], n_window_miss[2],
                 n_window_hit[1] + n_window_miss[1], n_window_hit[1], n_window_miss[1]);
        $display("window: V looked up before the fill's tag read %0d times, X %0d times", n_early[1], n_early[2]);
        if (n_window_hit[2] + n_window_miss[2] == 0 || n_window_hit[1] + n_window_miss[1] == 0 || n_early[1] == 0)
            fail("window: no lookup of X or V met a fill window, or no V before it");
        stale_case();
        directed = 0;

        $display("lookups %0d hits %0d misses %0d touches %0d releases %0d", n_lookup, n_hit, n_miss, n_touch, n_release);
        $display("fills %0d done %0d fill errors %0d re-issue hits %0d joins %0d", n_fills, n_done, n_fill_error, n_must_hit, n_join);
        $display("code writes %0d forwarded lookups %0d killed hits %0d protected ways skipped %0d buffer waits %0d", n_code_writes, n_forward, n_kill, n_skip, n_buffer_wait);
        if (n_buffer_wait == 0 && !$test$plusargs("directed_only"))
            fail("no fill waited for a line buffer");
        if (errors == 0)
            $display("PASS");
        else
            $display("FAIL: %0d errors", errors);
        $finish;
    end

endmodule
