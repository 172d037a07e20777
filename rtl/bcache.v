module bcache (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          lookup_valid,
    input  wire [1:0]    lookup_op,
    input  wire [33:0]   lookup_line,
    input  wire [2:0]    lookup_code,
    input  wire [1:0]    lookup_engine,
    output wire [3:0]    answer_valid,
    output reg  [7:0]    answer_status,
    output reg  [11:0]   answer_bank,
    output wire [1023:0] bank_rdata,
    output reg           fill_valid,
    input  wire          fill_ready,
    output reg  [33:0]   fill_line,
    output reg  [2:0]    fill_slot,
    input  wire          fill_beat,
    input  wire [2:0]    fill_beat_slot,
    input  wire [255:0]  fill_data,
    input  wire          fill_last,
    input  wire          fill_error,
    input  wire          clear_req,
    output reg           clear_done
);

    integer i;
    integer e;

    function [2:0] way_index;
        input [7:1] onehot;
        way_index = {|onehot[7:4], onehot[7] | onehot[6] | onehot[3] | onehot[2], onehot[7] | onehot[5] | onehot[3] | onehot[1]};
    endfunction

    // fill slots: 0 idle, 1 request, 2 beats, 3 ready, 4 tagging
    reg [2:0]   slot_state [0:7];
    reg [33:0]  slot_line [0:7];
    reg [2:0]   slot_code [0:7];
    reg [3:0]   slot_waiters [0:7];
    reg [7:0]   slot_error;
    reg [7:0]   slot_discard;
    reg [2:0]   slot_buffer [0:7];

    // line buffers, taken when a slot's read request is raised and freed when the slot ends
    reg [5:0]   buffer_busy;
    reg [255:0] buffer_low [0:5];
    reg [255:0] buffer_high [0:5];

    // per engine protection and fill answer
    reg [3:0]   protect_valid;
    reg [5:0]   protect_set [0:3];
    reg [2:0]   protect_way [0:3];
    reg [3:0]   done_valid;
    reg [3:0]   done_error;

    // tag write word: p3_word with the ways in write_ways replaced by the entry
    reg         lock_valid;
    reg         pending_valid;
    reg         code_valid;
    reg [5:0]   write_set;
    reg [7:0]   write_ways;
    reg         entry_valid;
    reg [27:0]  entry_tag;
    reg [2:0]   entry_code;
    reg [7:0]   window_slot;
    reg [5:0]   window_buffer;

    // clear
    reg         clear_active;
    reg         clear_armed;
    reg         clear_pending;
    reg [5:0]   clear_count;

    // tag pipeline, edges 2 and 3
    reg         p2_read;
    reg         p2_fill;
    reg         p2_touch;
    reg [1:0]   p2_engine;
    reg [33:0]  p2_line;
    reg [2:0]   p2_code;
    reg [2:0]   p2_slot;
    reg         p3_read;
    reg         p3_fill;
    reg         p3_touch;
    reg [1:0]   p3_engine;
    reg [33:0]  p3_line;
    reg [2:0]   p3_code;
    reg [7:0]   p3_hit;
    reg [7:0]   p3_kill;
    reg [7:0]   p3_protected;
    reg         p3_stale;
    reg         p3_own;
    reg [255:0] p3_word;

    // bank pipeline, one stage per word
    reg         s4_answer;
    reg         s4_read;
    reg         s4_write;
    reg         s5_read;
    reg         s5_write;
    reg         s6_read;
    reg         s6_write;
    reg         s7_read;
    reg         s4_miss;
    reg [1:0]   s4_engine;
    reg [1:0]   s5_engine;
    reg [1:0]   s6_engine;
    reg [1:0]   s7_engine;
    reg         s4_group;
    reg         s5_group;
    reg         s6_group;
    reg         s7_group;
    reg [7:0]   s4_row;
    reg [7:0]   s5_row;
    reg [7:0]   s6_row;

    // slot views
    reg [7:0]   slot_busy;
    reg [7:0]   read_request;
    reg [7:0]   axi_request;
    reg [2:0]   axi_pick;
    reg [3:0]   engine_waiting;

    always @* begin
        for (i = 0; i < 8; i = i + 1) begin
            slot_busy[i] = slot_state[i] != 3'd0;
            read_request[i] = slot_state[i] == 3'd3 && !slot_discard[i];
            axi_request[i] = slot_state[i] == 3'd1;
        end
    end

    always @* begin
        axi_pick = 3'd0;
        for (i = 7; i >= 0; i = i - 1)
            if (axi_request[i])
                axi_pick = i[2:0];
    end

    always @* begin
        engine_waiting = done_valid;
        for (i = 0; i < 8; i = i + 1)
            engine_waiting = engine_waiting | slot_waiters[i];
    end

    // next fill for the tag read, picked a cycle ahead to keep the tag address path short
    reg         read_valid;
    reg  [2:0]  read_slot;
    reg  [5:0]  read_set;
    reg  [7:0]  read_others;
    reg  [2:0]  read_pick;
    reg  [33:0] read_line;
    reg  [2:0]  read_code;

    always @* begin
        read_line = 34'd0;
        read_code = 3'd0;
        for (i = 0; i < 8; i = i + 1) begin
            read_line = read_line | ({34{read_slot == i[2:0]}} & slot_line[i]);
            read_code = read_code | ({3{read_slot == i[2:0]}} & slot_code[i]);
        end
    end

    // tag port, one operation a cycle
    wire lookup_read = lookup_valid && !lookup_op[1];
    wire lookup_release = lookup_valid && lookup_op == 2'd2;
    wire port_free = !lookup_read;
    wire clear_request = clear_req && clear_armed;
    wire clear_wait = clear_request || clear_pending;
    wire clear_write = port_free && clear_active;
    wire fill_write = port_free && !clear_active && pending_valid;
    wire fill_read = port_free && !clear_active && !clear_wait && !lock_valid && read_valid;
    wire code_write = port_free && !clear_active && !lock_valid && !fill_read && code_valid;
    wire tag_write = clear_write || fill_write || code_write;
    wire tag_enable = lookup_read || fill_read || tag_write;

    // the slot granted now is left out of the next pick
    always @* begin
        read_others = read_request;
        if (fill_read)
            read_others[read_slot] = 1'b0;
        read_pick = 3'd0;
        for (i = 7; i >= 0; i = i - 1)
            if (read_others[i])
                read_pick = i[2:0];
    end

    always @(posedge clk) begin
        if (!rst_n)
            read_valid <= 1'b0;
        else
            read_valid <= |read_others;
    end

    always @(posedge clk) begin
        read_slot <= read_pick;
        read_set <= slot_line[read_pick][5:0];
    end

    reg  [5:0]   tag_address;
    reg  [255:0] tag_wdata;
    wire [255:0] tag_rdata;

    always @* begin
        if (lookup_read)
            tag_address = lookup_line[5:0];
        else if (clear_write)
            tag_address = clear_count;
        else if (fill_read)
            tag_address = read_set;
        else
            tag_address = write_set;
    end

    always @* begin
        for (i = 0; i < 8; i = i + 1)
            tag_wdata[32 * i +: 32] = write_ways[i] ? {entry_valid, entry_tag, entry_code} : p3_word[32 * i +: 32];
    end

    sram_64x256 u_tag (
        .clk   (clk),
        .ce    (tag_enable),
        .we    (tag_write),
        .addr  (tag_address),
        .wdata (tag_wdata),
        .rdata (tag_rdata)
    );

    // a set never holds one valid tag twice
    reg duplicate_tag;
    integer a;
    integer b;

    always @* begin
        duplicate_tag = 1'b0;
        for (a = 0; a < 8; a = a + 1)
            for (b = a + 1; b < 8; b = b + 1)
                if (tag_wdata[32 * a + 31] && tag_wdata[32 * b + 31] && tag_wdata[32 * a + 3 +: 28] == tag_wdata[32 * b + 3 +: 28])
                    duplicate_tag = 1'b1;
    end

    always @(posedge clk) begin
        if (rst_n && tag_write)
            assert (!duplicate_tag);
    end

    // compare, edge 2 to 3
    // the pending fill differs from the stored set only in its victim way, so a lookup in the window
    // compares that way against the pending tag instead
    wire       forward = pending_valid && write_set == p2_line[5:0];
    wire       forward_hit = entry_tag == p2_line[33:6];
    wire [7:0] stored_hit;
    reg  [7:0] compare_hit;
    reg  [7:0] protected_ways;

    tag_match u_match (
        .word (tag_rdata),
        .tag  (p2_line[33:6]),
        .hit  (stored_hit)
    );

    always @* begin
        if (forward)
            compare_hit = (stored_hit & ~write_ways) | ({8{forward_hit}} & write_ways);
        else
            compare_hit = stored_hit;
    end

    always @* begin
        protected_ways = 8'd0;
        for (e = 0; e < 4; e = e + 1)
            if (protect_valid[e] && protect_set[e] == p2_line[5:0])
                protected_ways[protect_way[e]] = 1'b1;
    end

    // victim on the fresh read, edge 3 to 4
    // at most four ways are protected and fills take the set one at a time, so a victim always exists
    wire [7:0] victim_onehot;
    wire       victim_found = p3_fill;
    wire [2:0] victim_way = way_index(victim_onehot[7:1]);

    victim_select u_victim (
        .word     (p3_word),
        .excluded (p3_protected),
        .victim   (victim_onehot)
    );

    // lookup result, edge 3 to 4
    wire [7:0] hit_ways = p3_hit & ~p3_kill;
    wire       hit = |hit_ways;
    wire [2:0] hit_way = way_index(hit_ways[7:1]);
    wire       lookup_hit = p3_read && !p3_touch && hit;
    wire       lookup_miss = p3_read && !p3_touch && !hit;
    wire       touch_miss = p3_read && p3_touch && !hit;
    reg  [2:0] hit_code;

    always @* begin
        hit_code = 3'd0;
        for (i = 0; i < 8; i = i + 1)
            hit_code = hit_code | ({3{hit_ways[i]}} & p3_word[32 * i +: 3]);
    end

    // a hint waits outside fill windows in p3_word, later hints are dropped until it is written,
    // and one is dropped if its set was written since the hit read it
    wire p3_written = tag_write && tag_address == p3_line[5:0];
    wire code_written = tag_write && tag_address == write_set;
    wire clear_start = clear_wait && !clear_active && !lock_valid;
    wire code_load = lookup_hit && p3_own && hit_code != p3_code && !p3_stale && !p3_written && !lock_valid && !fill_read && !clear_active && !clear_start;

    // p3_word is held from a fill's read to its tag write and while a hint waits
    wire word_load = p2_fill || (p2_read && !lock_valid && (!code_valid || code_write) && !code_load);

    // miss: join a running fill of the line or start one
    reg  [7:0] slot_match;
    wire       line_filling = |slot_match;
    wire       waiting = engine_waiting[p3_engine];
    wire [2:0] start_slot = {p3_engine, p3_touch};
    wire       start_fill = ((lookup_miss && !waiting) || touch_miss) && !line_filling && !slot_busy[start_slot];
    wire       join_fill = lookup_miss && !waiting && line_filling;
    wire [3:0] engine_onehot = 4'd1 << p3_engine;
    reg  [3:0] join_mask [0:7];

    always @* begin
        for (i = 0; i < 8; i = i + 1)
            slot_match[i] = slot_busy[i] && !slot_discard[i] && slot_line[i] == p3_line;
    end

    always @* begin
        for (i = 0; i < 8; i = i + 1)
            join_mask[i] = (join_fill && slot_match[i]) ? engine_onehot : 4'd0;
    end

    // fill completions
    reg [7:0] slot_failed;
    reg [7:0] slot_filled;
    reg [3:0] failed_engines;
    reg [3:0] filled_engines;

    always @* begin
        failed_engines = 4'd0;
        filled_engines = 4'd0;
        for (i = 0; i < 8; i = i + 1) begin
            slot_failed[i] = slot_state[i] == 3'd3 && slot_discard[i];
            if (slot_state[i] == 3'd2 && fill_beat && fill_beat_slot == i[2:0] && fill_last)
                slot_failed[i] = slot_error[i] || fill_error || slot_discard[i];
            slot_filled[i] = fill_write && window_slot[i];
            if (slot_failed[i])
                failed_engines = failed_engines | slot_waiters[i] | join_mask[i];
            if (slot_filled[i])
                filled_engines = filled_engines | slot_waiters[i] | join_mask[i];
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            for (i = 0; i < 8; i = i + 1) begin
                slot_state[i] <= 3'd0;
                slot_waiters[i] <= 4'd0;
            end
        end else begin
            for (i = 0; i < 8; i = i + 1) begin
                case (slot_state[i])
                    3'd0: begin
                        if (start_fill && start_slot == i[2:0])
                            slot_state[i] <= 3'd1;
                    end
                    3'd1: begin
                        if (fill_valid && fill_ready && fill_slot == i[2:0])
                            slot_state[i] <= 3'd2;
                    end
                    3'd2: begin
                        if (fill_beat && fill_beat_slot == i[2:0] && fill_last)
                            slot_state[i] <= slot_failed[i] ? 3'd0 : 3'd3;
                    end
                    3'd3: begin
                        if (slot_failed[i])
                            slot_state[i] <= 3'd0;
                        else if (fill_read && read_slot == i[2:0])
                            slot_state[i] <= 3'd4;
                    end
                    default: begin
                        if (slot_filled[i])
                            slot_state[i] <= 3'd0;
                    end
                endcase

                if (start_fill && start_slot == i[2:0])
                    slot_waiters[i] <= p3_touch ? 4'd0 : engine_onehot;
                else if (slot_failed[i] || slot_filled[i])
                    slot_waiters[i] <= 4'd0;
                else
                    slot_waiters[i] <= slot_waiters[i] | join_mask[i];
            end
        end
    end

    // line, code and flags of each slot, qualified by its state
    always @(posedge clk) begin
        for (i = 0; i < 8; i = i + 1) begin
            if (start_fill && start_slot == i[2:0]) begin
                slot_line[i] <= p3_line;
                slot_code[i] <= p3_code;
                slot_error[i] <= 1'b0;
            end else if (fill_beat && fill_beat_slot == i[2:0] && fill_error) begin
                slot_error[i] <= 1'b1;
            end

            // fills in flight at a clear install nothing
            if (start_fill && start_slot == i[2:0])
                slot_discard[i] <= 1'b0;
            else if (clear_start && slot_busy[i])
                slot_discard[i] <= 1'b1;
        end
    end

    // fill read requests, each with a free line buffer
    // a buffer freed at its tag write is taken again two edges later at the earliest, so its
    // next beat cannot arrive before the last word of the line is in the banks
    reg  [2:0] free_buffer;
    reg  [5:0] buffer_release;
    wire       buffer_free = buffer_busy != 6'h3F;
    wire       request_take = !fill_valid && |axi_request && buffer_free;

    always @* begin
        free_buffer = 3'd0;
        for (i = 5; i >= 0; i = i - 1)
            if (!buffer_busy[i])
                free_buffer = i[2:0];
    end

    always @* begin
        buffer_release = 6'd0;
        for (i = 0; i < 8; i = i + 1)
            if (slot_filled[i] || slot_failed[i])
                buffer_release = buffer_release | (6'd1 << slot_buffer[i]);
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            fill_valid <= 1'b0;
            buffer_busy <= 6'd0;
        end else begin
            if (fill_valid)
                fill_valid <= !fill_ready;
            else
                fill_valid <= request_take;

            if (request_take)
                buffer_busy <= (buffer_busy & ~buffer_release) | (6'd1 << free_buffer);
            else
                buffer_busy <= buffer_busy & ~buffer_release;
        end
    end

    always @(posedge clk) begin
        if (!fill_valid) begin
            fill_line <= slot_line[axi_pick];
            fill_slot <= axi_pick;
        end
        if (request_take)
            slot_buffer[axi_pick] <= free_buffer;
    end

    // beats into the buffer of their slot, one clock gate a buffer and half
    wire [2:0] beat_buffer = slot_buffer[fill_beat_slot];

    always @(posedge clk) begin
        for (i = 0; i < 6; i = i + 1) begin
            if (fill_beat && beat_buffer == i[2:0] && !fill_last)
                buffer_low[i] <= fill_data;
            if (fill_beat && beat_buffer == i[2:0] && fill_last)
                buffer_high[i] <= fill_data;
        end
    end

    // fill window and tag write word
    always @(posedge clk) begin
        if (!rst_n) begin
            lock_valid <= 1'b0;
            pending_valid <= 1'b0;
            code_valid <= 1'b0;
        end else begin
            if (fill_read)
                lock_valid <= 1'b1;
            else if (fill_write)
                lock_valid <= 1'b0;

            if (victim_found)
                pending_valid <= 1'b1;
            else if (fill_write)
                pending_valid <= 1'b0;

            // a fill read or a clear takes the word from a waiting hint
            if (fill_read || clear_start)
                code_valid <= 1'b0;
            else if (code_load)
                code_valid <= 1'b1;
            else if (code_written)
                code_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (fill_read)
            write_set <= read_set;
        else if (code_load)
            write_set <= p3_line[5:0];

        // the clear writes zero to every way
        if (clear_start) begin
            write_ways <= 8'hFF;
            entry_valid <= 1'b0;
            entry_tag <= 28'd0;
            entry_code <= 3'd0;
        end else if (victim_found || code_load) begin
            write_ways <= p3_fill ? victim_onehot : hit_ways;
            entry_valid <= 1'b1;
            entry_tag <= p3_line[33:6];
            entry_code <= p3_code;
        end

        if (p2_fill) begin
            window_slot <= 8'd1 << p2_slot;
            window_buffer <= 6'd1 << slot_buffer[p2_slot];
        end
    end

    // protection and fill answers per engine
    wire [3:0] answer_sent;

    always @(posedge clk) begin
        if (!rst_n) begin
            protect_valid <= 4'd0;
            done_valid <= 4'd0;
            done_error <= 4'd0;
        end else begin
            for (e = 0; e < 4; e = e + 1) begin
                if (clear_start)
                    protect_valid[e] <= 1'b0;
                if (lookup_release && lookup_engine == e[1:0])
                    protect_valid[e] <= 1'b0;
                if (lookup_hit && p3_engine == e[1:0] && protect_set[e] == p3_line[5:0] && protect_way[e] == hit_way)
                    protect_valid[e] <= 1'b0;
                if (failed_engines[e])
                    protect_valid[e] <= 1'b0;
                if (filled_engines[e])
                    protect_valid[e] <= 1'b1;

                if (answer_sent[e])
                    done_valid[e] <= 1'b0;
                if (failed_engines[e] || filled_engines[e]) begin
                    done_valid[e] <= 1'b1;
                    done_error[e] <= failed_engines[e];
                end
            end
        end
    end

    always @(posedge clk) begin
        for (e = 0; e < 4; e = e + 1) begin
            if (filled_engines[e]) begin
                protect_set[e] <= write_set;
                protect_way[e] <= way_index(write_ways[7:1]);
            end
        end
    end

    // clear all sets
    always @(posedge clk) begin
        if (!rst_n) begin
            clear_active <= 1'b0;
            clear_armed <= 1'b1;
            clear_pending <= 1'b0;
            clear_count <= 6'd0;
            clear_done <= 1'b0;
        end else begin
            clear_done <= clear_write && clear_count == 6'd63;

            // a request is taken once, held or pulsed, and waits for the fill window to close
            if (clear_request)
                clear_armed <= 1'b0;
            else if (!clear_req)
                clear_armed <= 1'b1;
            clear_pending <= clear_wait && !clear_start;

            if (clear_start) begin
                clear_active <= 1'b1;
                clear_count <= 6'd0;
            end else begin
                if (clear_write) begin
                    clear_count <= clear_count + 6'd1;
                    if (clear_count == 6'd63)
                        clear_active <= 1'b0;
                end
            end
        end
    end

    // tag pipeline registers
    always @(posedge clk) begin
        if (!rst_n) begin
            p2_read <= 1'b0;
            p2_fill <= 1'b0;
            p3_read <= 1'b0;
            p3_fill <= 1'b0;
        end else begin
            p2_read <= lookup_read;
            p2_fill <= fill_read;
            p3_read <= p2_read;
            p3_fill <= p2_fill;
        end
    end

    always @(posedge clk) begin
        p2_touch <= lookup_op[0];
        p2_engine <= lookup_engine;
        p2_line <= lookup_read ? lookup_line : read_line;
        p2_code <= lookup_read ? lookup_code : read_code;
        p2_slot <= read_slot;

        p3_touch <= p2_touch;
        p3_engine <= p2_engine;
        p3_line <= p2_line;
        p3_code <= p2_code;
        p3_hit <= compare_hit;
        p3_protected <= protected_ways;
        p3_stale <= tag_write && tag_address == p2_line[5:0];
        p3_own <= word_load;
        if (word_load)
            p3_word <= tag_rdata;

        // a lookup right behind a fill read cannot see the pending word yet, so its hit on the victim is dropped
        if (victim_found && p2_read && p2_line[5:0] == p3_line[5:0])
            p3_kill <= victim_onehot;
        else
            p3_kill <= 8'd0;
    end

    // bank addresses, word 0 from the compare result
    wire       word0_enable = lookup_hit || victim_found;
    wire       word0_group = p3_fill ? victim_way[0] : hit_way[0];
    wire [7:0] word0_row = {p3_line[5:0], p3_fill ? victim_way[2:1] : hit_way[2:1]};

    always @(posedge clk) begin
        if (!rst_n) begin
            s4_answer <= 1'b0;
            s4_read <= 1'b0;
            s4_write <= 1'b0;
            s5_read <= 1'b0;
            s5_write <= 1'b0;
            s6_read <= 1'b0;
            s6_write <= 1'b0;
            s7_read <= 1'b0;
        end else begin
            s4_answer <= p3_read && !p3_touch;
            s4_read <= lookup_hit;
            s4_write <= victim_found;
            s5_read <= s4_read;
            s5_write <= s4_write;
            s6_read <= s5_read;
            s6_write <= s5_write;
            s7_read <= s6_read;
        end
    end

    always @(posedge clk) begin
        s4_miss <= !hit;
        s4_engine <= p3_engine;
        s4_group <= word0_group;
        s4_row <= word0_row;
        s5_engine <= s4_engine;
        s5_group <= s4_group;
        s5_row <= s4_row;
        s6_engine <= s5_engine;
        s6_group <= s5_group;
        s6_row <= s5_row;
        s7_engine <= s6_engine;
        s7_group <= s6_group;
    end

    // data banks: word k of a line in bank k of group way[0]
    wire [3:0]   word_enable = {s6_read || s6_write, s5_read || s5_write, s4_read || s4_write, word0_enable};
    wire [3:0]   word_write = {s6_write, s5_write, s4_write, victim_found};
    wire [3:0]   word_group = {s6_group, s5_group, s4_group, word0_group};
    wire [31:0]  word_row = {s6_row, s5_row, s4_row, word0_row};

    // one fill writes at a time
    reg [511:0] write_line;

    always @* begin
        write_line = 512'd0;
        for (i = 0; i < 6; i = i + 1)
            write_line = write_line | ({512{window_buffer[i]}} & {buffer_high[i], buffer_low[i]});
    end

    genvar bank;

    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : gen_bank
            sram_256x128 u_bank (
                .clk   (clk),
                .ce    (word_enable[bank % 4] && word_group[bank % 4] == (bank >= 4)),
                .we    (word_write[bank % 4]),
                .addr  (word_row[8 * (bank % 4) +: 8]),
                .wdata (write_line[128 * (bank % 4) +: 128]),
                .rdata (bank_rdata[128 * bank +: 128])
            );
        end
    endgenerate

    // answers to the return registers, fill answers only where no word is due
    reg [3:0] word_due;
    reg [3:0] lookup_in_flight;

    // a fill answer waits while a lookup of the engine is still before its miss decision, because the engine
    // sent that lookup before it saw its miss and it must not start or join another fill
    always @* begin
        lookup_in_flight = 4'd0;
        if (lookup_read && !lookup_op[0])
            lookup_in_flight[lookup_engine] = 1'b1;
        if (p2_read && !p2_touch)
            lookup_in_flight[p2_engine] = 1'b1;
        if (p3_read && !p3_touch)
            lookup_in_flight[p3_engine] = 1'b1;
    end

    assign answer_sent = ~word_due & ~lookup_in_flight & done_valid;
    assign answer_valid = word_due | answer_sent;

    always @* begin
        for (e = 0; e < 4; e = e + 1) begin
            word_due[e] = 1'b1;
            answer_status[2 * e +: 2] = 2'd0;
            if (s4_answer && s4_engine == e[1:0]) begin
                answer_status[2 * e +: 2] = {1'b0, s4_miss};
                answer_bank[3 * e +: 3] = {s4_group, 2'd0};
            end else if (s5_read && s5_engine == e[1:0]) begin
                answer_bank[3 * e +: 3] = {s5_group, 2'd1};
            end else if (s6_read && s6_engine == e[1:0]) begin
                answer_bank[3 * e +: 3] = {s6_group, 2'd2};
            end else if (s7_read && s7_engine == e[1:0]) begin
                answer_bank[3 * e +: 3] = {s7_group, 2'd3};
            end else begin
                word_due[e] = 1'b0;
                answer_status[2 * e +: 2] = {1'b1, !done_error[e]};
                answer_bank[3 * e +: 3] = 3'd0;
            end
        end
    end

endmodule
