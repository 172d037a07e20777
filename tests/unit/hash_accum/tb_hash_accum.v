`timescale 1ns / 1ps

module tb_hash_accum;

    localparam MAX_BEATS = 200000;
    localparam MAX_SLICES = 4000;
    localparam MAX_ENTRIES = 200000;
    localparam MAX_SLICE_KEYS = 600;
    localparam FEED_LATENCY = 5;
    localparam [63:0] CANONICAL_NAN = 64'h7ff8000000000000;

    reg clk = 1'b0;
    reg rst_n = 1'b0;

    always #0.5 clk = ~clk;

    // device under test
    reg         prod_valid = 1'b0;
    wire        prod_ready;
    reg  [31:0] prod_col = 32'd0;
    reg  [63:0] prod_value = 64'd0;
    reg  [1:0]  prod_mark = 2'd0;
    reg  [8:0]  prod_limit = 9'd1;
    reg         prod_parity = 1'b0;
    wire        ovf_flag;
    wire        ovf_parity;
    wire        drain_valid;
    reg         drain_ready = 1'b0;
    wire        drain_summary;
    wire        drain_last;
    wire [31:0] drain_col;
    wire [63:0] drain_value;
    wire [2:0]  drain_status;
    wire [8:0]  drain_count;
    wire [31:0] drain_lo;
    wire [31:0] drain_hi;

    hash_accum u_dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .prod_valid    (prod_valid),
        .prod_ready    (prod_ready),
        .prod_col      (prod_col),
        .prod_value    (prod_value),
        .prod_mark     (prod_mark),
        .prod_limit    (prod_limit),
        .prod_parity   (prod_parity),
        .ovf_flag      (ovf_flag),
        .ovf_parity    (ovf_parity),
        .drain_valid   (drain_valid),
        .drain_ready   (drain_ready),
        .drain_summary (drain_summary),
        .drain_last    (drain_last),
        .drain_col     (drain_col),
        .drain_value   (drain_value),
        .drain_status  (drain_status),
        .drain_count   (drain_count),
        .drain_lo      (drain_lo),
        .drain_hi      (drain_hi)
    );

    // anything left inside once the last slice has drained
    wire        busy = u_dut.head_valid | u_dut.from_probe | u_dut.issue_lookup | u_dut.s0_valid | u_dut.s1_valid
                     | u_dut.s2_hit | u_dut.s3_hit | u_dut.s4_hit | u_dut.closed0 | u_dut.closed1
                     | (u_dut.keys0 != 9'd0) | (u_dut.keys1 != 9'd0) | u_dut.overflow0 | u_dut.overflow1
                     | u_dut.fetch_valid | u_dut.read_valid | (u_dut.out_count != 3'd0);

    // stimulus: a flat list of beats
    reg [31:0] beat_col [0:MAX_BEATS - 1];
    reg [63:0] beat_value [0:MAX_BEATS - 1];
    reg [1:0]  beat_mark [0:MAX_BEATS - 1];
    reg [8:0]  beat_limit [0:MAX_BEATS - 1];
    reg        beat_parity [0:MAX_BEATS - 1];
    integer    beat_slice [0:MAX_BEATS - 1];
    integer    beat_count = 0;

    // reference results, one list of entries for each slice
    reg [2:0]  slice_status [0:MAX_SLICES - 1];
    integer    slice_base [0:MAX_SLICES - 1];
    integer    slice_keys [0:MAX_SLICES - 1];
    reg [31:0] slice_min [0:MAX_SLICES - 1];
    reg [31:0] slice_max [0:MAX_SLICES - 1];
    reg        report_exact [0:MAX_SLICES - 1];
    reg [31:0] report_lo [0:MAX_SLICES - 1];
    reg [31:0] report_hi [0:MAX_SLICES - 1];
    integer    slice_count = 0;
    reg [31:0] entry_col [0:MAX_ENTRIES - 1];
    reg [63:0] entry_value [0:MAX_ENTRIES - 1];
    reg        entry_seen [0:MAX_ENTRIES - 1];
    integer    entry_count = 0;

    // slice being built
    reg [31:0] build_col [0:MAX_SLICE_KEYS - 1];
    reg [63:0] build_value [0:MAX_SLICE_KEYS - 1];
    integer    build_keys;
    integer    build_limit;
    reg        build_overflow;
    reg        build_parity = 1'b0;
    integer    seed = 1;
    integer    errors = 0;
    integer    k;

    function [63:0] reference_add;
        input [63:0] x;
        input [63:0] y;
        real sum;
        reg [63:0] bits;
        begin
            sum = $bitstoreal(x) + $bitstoreal(y);
            bits = $realtobits(sum);
            if (bits[62:52] == 11'h7ff && bits[51:0] != 52'd0)
                bits = CANONICAL_NAN;
            reference_add = bits;
        end
    endfunction

    function [31:0] random_word;
        input integer dummy;
        begin
            random_word = $random(seed);
        end
    endfunction

    // a normal value between 2^-20 and 2^20, either sign
    function [63:0] random_value;
        input integer dummy;
        reg [63:0] bits;
        integer roll;
        begin
            bits = {random_word(0), random_word(0)};
            bits[62:52] = 11'd1003 + ($random(seed) & 32'h1f) + (($random(seed) & 32'h7) == 0 ? 11'd10 : 11'd0);
            roll = $random(seed) & 32'h3f;
            if (roll == 0)
                bits = 64'h8000000000000000;
            else if (roll == 1)
                bits = 64'h0000000000000000;
            else if (roll == 2)
                bits[51:0] = 52'd0;
            random_value = bits;
        end
    endfunction

    task start_slice;
        input integer limit;
        begin
            build_keys = 0;
            build_limit = limit;
            build_overflow = 1'b0;
            slice_min[slice_count] = 32'hffffffff;
            slice_max[slice_count] = 32'd0;
            report_exact[slice_count] = 1'b0;
        end
    endtask

    task add_beat;
        input [31:0] col;
        input [63:0] value;
        input [1:0]  mark;
        begin
            beat_col[beat_count] = col;
            beat_value[beat_count] = value;
            beat_mark[beat_count] = mark;
            beat_limit[beat_count] = build_limit;
            beat_parity[beat_count] = build_parity;
            beat_slice[beat_count] = slice_count;
            beat_count = beat_count + 1;
        end
    endtask

    task add_product;
        input [31:0] col;
        input [63:0] value;
        integer j;
        integer found;
        begin
            add_beat(col, value, 2'd0);
            if (col < slice_min[slice_count])
                slice_min[slice_count] = col;
            if (col > slice_max[slice_count])
                slice_max[slice_count] = col;
            if (!build_overflow) begin
                found = -1;
                for (j = 0; j < build_keys; j = j + 1) begin
                    if (build_col[j] == col)
                        found = j;
                end
                if (found >= 0) begin
                    build_value[found] = reference_add(build_value[found], value);
                end else if (build_keys == build_limit) begin
                    build_overflow = 1'b1;
                end else begin
                    build_col[build_keys] = col;
                    build_value[build_keys] = value;
                    build_keys = build_keys + 1;
                end
            end
        end
    endtask

    task end_slice;
        input integer abandon;
        integer j;
        begin
            add_beat(32'd0, 64'd0, abandon ? 2'd2 : 2'd1);
            slice_base[slice_count] = entry_count;
            slice_keys[slice_count] = 0;
            if (abandon) begin
                slice_status[slice_count] = 3'd1;
            end else if (build_overflow) begin
                slice_status[slice_count] = 3'd5;
            end else begin
                slice_status[slice_count] = 3'd0;
                slice_keys[slice_count] = build_keys;
                for (j = 0; j < build_keys; j = j + 1) begin
                    entry_col[entry_count] = build_col[j];
                    entry_value[entry_count] = build_value[j];
                    entry_seen[entry_count] = 1'b0;
                    entry_count = entry_count + 1;
                end
            end
            slice_count = slice_count + 1;
            build_parity = ~build_parity;
        end
    endtask

    // slice shapes
    reg [31:0] pool [0:511];

    task make_pool;
        input integer size;
        input integer style;
        integer j;
        reg [31:0] base;
        reg [15:0] delta;
        begin
            base = random_word(0);
            for (j = 0; j < size; j = j + 1) begin
                if (style == 0) begin
                    pool[j] = random_word(0);
                end else if (style == 1) begin
                    pool[j] = base + j;
                end else begin
                    // groups of eight columns with one home slot: the fold of the column does not change
                    if (j % 8 == 0)
                        base = random_word(0);
                    delta = j % 8;
                    pool[j] = base ^ {delta, delta};
                end
            end
        end
    endtask

    task random_slice;
        input integer products;
        input integer pool_size;
        input integer style;
        input integer limit;
        input integer repeat_chance;
        input integer abandon;
        integer j;
        integer pick;
        reg [31:0] last_col;
        begin
            make_pool(pool_size, style);
            start_slice(limit);
            last_col = pool[0];
            for (j = 0; j < products; j = j + 1) begin
                pick = ($random(seed) & 32'h7fffffff) % pool_size;
                if ((($random(seed) & 32'h7fffffff) % 100) < repeat_chance)
                    add_product(last_col, random_value(0));
                else begin
                    last_col = pool[pick];
                    add_product(last_col, random_value(0));
                end
            end
            end_slice(abandon);
        end
    endtask

    task zero_slice;
        begin
            start_slice(256);
            add_product(32'd7, 64'h8000000000000000);
            add_product(32'd9, 64'h8000000000000000);
            add_product(32'd9, 64'h8000000000000000);
            add_product(32'd11, 64'h8000000000000000);
            add_product(32'd11, 64'h0000000000000000);
            add_product(32'd13, 64'h3ff0000000000000);
            add_product(32'd13, 64'hbff0000000000000);
            add_product(32'd15, 64'h7ff0000000000000);
            add_product(32'd15, 64'hfff0000000000000);
            add_product(32'd17, 64'h7ff0000000000000);
            add_product(32'd17, 64'h3ff0000000000000);
            add_product(32'd19, CANONICAL_NAN);
            add_product(32'd19, 64'h3ff0000000000000);
            end_slice(0);
        end
    endtask

    // feeder: starts a beat only while prod_ready is high, every feed_spacing cycles at most,
    // and delivers it FEED_LATENCY cycles later like the multiplier does
    integer next_beat = 0;
    integer pipe_beat [0:FEED_LATENCY - 1];
    integer feed_gap = 0;
    integer feed_density = 100;
    integer feed_spacing = 2;
    integer skipped = 0;
    integer last_mark_start = 0;
    integer cycle = 0;
    integer j2;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    always @(negedge clk) begin
        if (rst_n) begin
            for (j2 = FEED_LATENCY - 1; j2 > 0; j2 = j2 - 1)
                pipe_beat[j2] = pipe_beat[j2 - 1];
            pipe_beat[0] = -1;

            // the feeder may skip the rest of a slice that overflowed, but not while one of its
            // own marks may still be on the way, because the flag may then be an older slice's
            while (next_beat < beat_count && beat_mark[next_beat] == 2'd0 && ovf_flag
                   && ovf_parity == beat_parity[next_beat] && cycle - last_mark_start > FEED_LATENCY + 1
                   && ($random(seed) & 1)) begin
                next_beat = next_beat + 1;
                skipped = skipped + 1;
            end

            if (feed_gap > 0)
                feed_gap = feed_gap - 1;
            if (next_beat < beat_count && prod_ready && feed_gap == 0
                && (($random(seed) & 32'h7fffffff) % 100) < feed_density) begin
                pipe_beat[0] = next_beat;
                if (beat_mark[next_beat] != 2'd0)
                    last_mark_start = cycle;
                next_beat = next_beat + 1;
                feed_gap = feed_spacing;
            end

            if (pipe_beat[FEED_LATENCY - 1] >= 0) begin
                prod_valid = 1'b1;
                prod_col = beat_col[pipe_beat[FEED_LATENCY - 1]];
                prod_value = beat_value[pipe_beat[FEED_LATENCY - 1]];
                prod_mark = beat_mark[pipe_beat[FEED_LATENCY - 1]];
                prod_limit = beat_limit[pipe_beat[FEED_LATENCY - 1]];
                prod_parity = beat_parity[pipe_beat[FEED_LATENCY - 1]];
            end else begin
                prod_valid = 1'b0;
                prod_col = random_word(0);
                prod_value = {random_word(0), random_word(0)};
                prod_mark = random_word(0);
            end
        end
    end

    // drain checker
    integer ready_chance = 100;
    integer check_slice = 0;
    integer check_left = 0;
    integer entries_checked = 0;
    integer summaries_checked = 0;
    reg     expect_summary = 1'b1;
    integer found;
    integer e;

    always @(negedge clk) begin
        if (rst_n)
            drain_ready = (($random(seed) & 32'h7fffffff) % 100) < ready_chance;
    end

    always @(posedge clk) begin
        if (rst_n && drain_valid && drain_ready) begin
            if (check_slice >= slice_count) begin
                errors = errors + 1;
                $display("%0d: drain beat after the last slice", cycle);
            end else if (expect_summary) begin
                summaries_checked = summaries_checked + 1;
                if (!drain_summary || drain_status !== slice_status[check_slice]
                    || drain_count != slice_keys[check_slice] || drain_last != (slice_keys[check_slice] == 0)) begin
                    errors = errors + 1;
                    $display("%0d: slice %0d summary %b status %0d count %0d last %b, expected status %0d count %0d",
                             cycle, check_slice, drain_summary, drain_status, drain_count, drain_last,
                             slice_status[check_slice], slice_keys[check_slice]);
                end
                // the range covers the limit + 1 columns in the order the table took them, which can
                // differ from the stream order while products probe, so only its bounds are checked
                if (drain_status == 3'd5 && (drain_lo < slice_min[check_slice] || drain_hi > slice_max[check_slice]
                                             || drain_lo >= drain_hi)) begin
                    errors = errors + 1;
                    $display("%0d: slice %0d overflow range %h..%h outside %h..%h", cycle, check_slice,
                             drain_lo, drain_hi, slice_min[check_slice], slice_max[check_slice]);
                end
                if (report_exact[check_slice] && (drain_lo != report_lo[check_slice] || drain_hi != report_hi[check_slice])) begin
                    errors = errors + 1;
                    $display("%0d: slice %0d overflow range %0d..%0d, expected %0d..%0d", cycle, check_slice,
                             drain_lo, drain_hi, report_lo[check_slice], report_hi[check_slice]);
                end
                check_left = slice_keys[check_slice];
                if (check_left == 0)
                    check_slice = check_slice + 1;
                else
                    expect_summary = 1'b0;
            end else begin
                entries_checked = entries_checked + 1;
                found = -1;
                for (e = slice_base[check_slice]; e < slice_base[check_slice] + slice_keys[check_slice]; e = e + 1) begin
                    if (entry_col[e] == drain_col)
                        found = e;
                end
                if (drain_summary || found < 0) begin
                    errors = errors + 1;
                    $display("%0d: slice %0d unexpected entry %h summary %b", cycle, check_slice, drain_col, drain_summary);
                end else if (entry_seen[found]) begin
                    errors = errors + 1;
                    $display("%0d: slice %0d column %h drained twice", cycle, check_slice, drain_col);
                end else begin
                    entry_seen[found] = 1'b1;
                    if (drain_value !== entry_value[found]) begin
                        errors = errors + 1;
                        $display("%0d: slice %0d column %h value %h, expected %h", cycle, check_slice,
                                 drain_col, drain_value, entry_value[found]);
                    end
                end
                check_left = check_left - 1;
                if (drain_last != (check_left == 0)) begin
                    errors = errors + 1;
                    $display("%0d: slice %0d last %b with %0d left", cycle, check_slice, drain_last, check_left);
                end
                if (check_left == 0) begin
                    check_slice = check_slice + 1;
                    expect_summary = 1'b1;
                end
            end
        end
    end

    // throughput probe: cycles from the first to the last beat of a phase
    integer phase_start;
    integer phase_beats;

    task run_phase;
        input [8*24-1:0] name;
        integer first_beat;
        integer limit_cycles;
        begin
            first_beat = next_beat;
            phase_start = cycle;
            limit_cycles = cycle + 20 * (beat_count - next_beat) + 5000;
            while ((next_beat < beat_count || check_slice < slice_count) && cycle < limit_cycles)
                @(posedge clk);
            phase_beats = beat_count - first_beat;
            $display("%0s: %0d beats, %0d slices checked, %0d cycles", name, phase_beats, check_slice, cycle - phase_start);
            if (cycle >= limit_cycles) begin
                errors = errors + 1;
                $display("%0s: timed out with beat %0d of %0d sent, slice %0d of %0d drained",
                         name, next_beat, beat_count, check_slice, slice_count);
            end
        end
    endtask

    // the re-probe case: arrivals at the ports, the overflow and the re-probe inside
    reg     watch = 1'b0;
    integer arrive_1481 = 0;
    integer arrive_500 = 0;
    integer overflow_at = 0;
    integer discard_at = 0;
    reg [31:0] overflow_col = 32'd0;
    reg     overflow_waiting = 1'b0;

    wire    waiting_1481 = (u_dut.issue_lookup & (u_dut.issue_col == 32'd1481))
                         | (u_dut.s0_valid & (u_dut.s0_col == 32'd1481))
                         | (u_dut.s1_valid & (u_dut.s1_col == 32'd1481))
                         | (u_dut.from_probe & (u_dut.probe_head[95:64] == 32'd1481));

    always @(posedge clk) begin
        if (rst_n && watch) begin
            if (prod_valid && prod_mark == 2'd0 && prod_col == 32'd1481)
                arrive_1481 = cycle;
            if (prod_valid && prod_mark == 2'd0 && prod_col == 32'd500)
                arrive_500 = cycle;
            if (u_dut.overflow_now && overflow_at == 0) begin
                overflow_at = cycle;
                overflow_col = u_dut.candidate_col;
                overflow_waiting = waiting_1481;
            end
            if (u_dut.discard && u_dut.candidate_col == 32'd1481 && u_dut.candidate_slot == 10'd305)
                discard_at = cycle;
        end
    end

    integer s;

    initial begin
        for (k = 0; k < FEED_LATENCY; k = k + 1)
            pipe_beat[k] = -1;
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;

        repeat (5) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        repeat (3) @(posedge clk);
        if (busy !== 1'b0 || drain_valid !== 1'b0 || prod_ready !== 1'b1) begin
            errors = errors + 1;
            $display("outputs after reset: busy %b drain_valid %b prod_ready %b", busy, drain_valid, prod_ready);
        end

        // directed: zeros, infinities, an empty slice and single products
        zero_slice;
        start_slice(256);
        end_slice(0);
        start_slice(1);
        add_product(32'hffffffff, 64'hc000000000000000);
        end_slice(0);
        start_slice(1);
        add_product(32'd0, 64'h8000000000000000);
        add_product(32'd0, 64'h8000000000000000);
        end_slice(0);
        for (k = 0; k < 5; k = k + 1) begin
            start_slice(4);
            end_slice(k == 2);
        end
        start_slice(2);
        for (k = 0; k < 6; k = k + 1)
            add_product(32'd100 + k, 64'h3ff0000000000000);
        end_slice(1);
        start_slice(256);
        for (k = 0; k < 256; k = k + 1)
            add_product(32'h80000000 + 3 * k, 64'h4000000000000000);
        add_product(32'h80000000, 64'h4000000000000000);
        end_slice(0);
        start_slice(255);
        for (k = 0; k < 256; k = k + 1)
            add_product(32'h40000000 + 5 * k, 64'h4000000000000000);
        end_slice(0);
        run_phase("directed");

        // random columns with repeats, free drain
        for (s = 0; s < 40; s = s + 1)
            random_slice(20 + (($random(seed) & 32'h7fffffff) % 300), 1 + (($random(seed) & 32'h7fffffff) % 120),
                         ($random(seed) & 32'h7fffffff) % 3, 256, 10, 0);
        run_phase("random");

        // one column back to back, and a few columns with one home slot
        for (s = 0; s < 10; s = s + 1) begin
            random_slice(60, 1, 0, 256, 100, 0);
            random_slice(200, 12, 2, 256, 30, 0);
        end
        run_phase("repeats and collisions");

        // full slices: 256 keys each, so the table is half full
        for (s = 0; s < 8; s = s + 1)
            random_slice(900, 256, s % 3, 256, 0, 0);
        run_phase("full slices");

        // overflow at small limits and abandon
        for (s = 0; s < 60; s = s + 1) begin
            k = ($random(seed) & 32'h7fffffff) % 4;
            if (k == 0)
                random_slice(30, 1 + (($random(seed) & 32'h7fffffff) % 8), 0, 1 + (($random(seed) & 32'h7fffffff) % 4), 20, 0);
            else if (k == 1)
                random_slice(($random(seed) & 32'h7fffffff) % 40, 10, 1, 256, 20, 1);
            else if (k == 2)
                random_slice(100, 40, ($random(seed) & 32'h7fffffff) % 3, 32, 10, 0);
            else
                random_slice(($random(seed) & 32'h7fffffff) % 20, 5, 0, 3, 10, 0);
        end
        run_phase("overflow and abandon");

        // back-pressure on the drain and gaps in the feed
        ready_chance = 30;
        feed_density = 60;
        for (s = 0; s < 40; s = s + 1)
            random_slice(($random(seed) & 32'h7fffffff) % 200, 1 + (($random(seed) & 32'h7fffffff) % 150),
                         ($random(seed) & 32'h7fffffff) % 3, 1 + (($random(seed) & 32'h7fffffff) % 256), 15,
                         (($random(seed) & 32'h7fffffff) % 10) == 0);
        run_phase("back-pressure");

        // stalled drain: the table fills while the sorter holds off
        ready_chance = 2;
        feed_density = 100;
        for (s = 0; s < 6; s = s + 1)
            random_slice(600, 256, 0, 256, 0, 0);
        run_phase("stalled drain");

        // a beat every cycle into clusters of colliding columns, to fill the re-probe queue
        feed_spacing = 1;
        for (s = 0; s < 20; s = s + 1)
            random_slice(300, 96, 2, 256, 5, 0);
        run_phase("dense feed");
        feed_spacing = 2;

        // sustained rate: distinct columns, about 2.5 products a column
        ready_chance = 100;
        for (s = 0; s < 20; s = s + 1)
            random_slice(400, 160, 0, 256, 0, 0);
        run_phase("sustained");
        $display("sustained rate: %0d products in %0d cycles, %0d cycles per 100 products",
                 phase_beats, cycle - phase_start, (100 * (cycle - phase_start)) / phase_beats);

        // 1015 and 1481 share home slot 304, so 1481 waits to re-probe slot 305 when 500 finds the
        // table full. The report still counts 1481 as met (Units and internal interfaces, Write-back beats).
        watch = 1'b1;
        start_slice(3);
        add_product(32'd1004, 64'h3ff0000000000000);
        add_product(32'd1015, 64'h3ff0000000000000);
        add_product(32'd1016, 64'h3ff0000000000000);
        add_product(32'd1481, 64'h3ff0000000000000);
        add_product(32'd500, 64'h3ff0000000000000);
        report_exact[slice_count] = 1'b1;
        report_lo[slice_count] = 32'd500;
        report_hi[slice_count] = 32'd1481;
        end_slice(0);
        run_phase("re-probe and overflow");
        watch = 1'b0;
        $display("1481 and 500 arrive at %0d and %0d, %0d overflows at %0d with 1481 %0s",
                 arrive_1481, arrive_500, overflow_col, overflow_at,
                 overflow_waiting ? "waiting to re-probe" : "not waiting");
        $display("the re-probe of 1481 at slot 305 is discarded at %0d", discard_at);

        // a product every other cycle brings 500 to the table while 1481 is still in the lookup stages
        if (arrive_500 != arrive_1481 + 2 || overflow_col != 32'd500 || !overflow_waiting
            || discard_at <= overflow_at) begin
            errors = errors + 1;
            $display("the slice did not overflow on 500 while 1481 waited to re-probe");
        end

        repeat (20) @(posedge clk);
        if (busy !== 1'b0) begin
            errors = errors + 1;
            $display("busy still high at the end");
        end
        for (e = 0; e < entry_count; e = e + 1) begin
            if (!entry_seen[e]) begin
                errors = errors + 1;
                if (errors < 20)
                    $display("entry %h never drained", entry_col[e]);
            end
        end
        $display("%0d slices, %0d summaries and %0d entries checked, %0d products skipped after overflow",
                 slice_count, summaries_checked, entries_checked, skipped);
        if (errors == 0)
            $display("1 passed, 0 failed");
        else
            $display("0 passed, 1 failed (%0d errors)", errors);
        $finish;
    end

    // queue overruns: prod_ready promised too much, or more products probe than the design allows
    always @(posedge clk) begin
        if (rst_n && prod_valid && u_dut.queue_count == 4'd9 && !u_dut.refill) begin
            errors = errors + 1;
            $display("%0d: product queue overrun", cycle);
        end
        if (rst_n && u_dut.s1_miss && u_dut.probe_count == 2'd3 && !u_dut.probe_pop) begin
            errors = errors + 1;
            $display("%0d: re-probe queue overrun", cycle);
        end
    end

endmodule
