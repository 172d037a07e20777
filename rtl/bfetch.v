module bfetch (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         task_valid,
    output wire         task_ready,
    input  wire [129:0] task_data,

    input  wire         slot,
    output reg          creq_valid,
    output reg  [1:0]   creq_op,
    output reg  [33:0]  creq_line,
    output reg  [2:0]   creq_code,
    input  wire         cret_valid,
    input  wire [1:0]   cret_status,
    input  wire [127:0] cret_data,

    output wire         mul_valid,
    input  wire         mul_ready,
    output wire         mark_valid,
    output wire [63:0]  mul_a,
    output wire [63:0]  mul_b,
    output wire [33:0]  mul_tag,
    input  wire         prod_ready,
    input  wire         ovf_flag,
    input  wire         ovf_parity,

    output wire         slice_push,
    output wire [31:0]  slice_row,
    output wire [31:0]  slice_col_lo,
    output wire [31:0]  slice_col_hi,
    output wire [1:0]   slice_job,
    output wire [8:0]   slice_limit,
    input  wire         slice_drained
);

    localparam [1:0] OP_LOOKUP  = 2'd0;
    localparam [1:0] OP_TOUCH   = 2'd1;
    localparam [1:0] OP_RELEASE = 2'd2;

    localparam [1:0] ST_HIT        = 2'd0;
    localparam [1:0] ST_FILL_ERROR = 2'd2;
    localparam [1:0] ST_FILL_DONE  = 2'd3;

    // product buffer places, and the words that lookups in flight may add
    // beyond them before a full buffer turns an answer away
    localparam [4:0] PLACES = 5'd10;
    localparam [4:0] AHEAD  = 5'd14;

    // cycles from a mark leaving here to its arrival at the accumulator, plus one
    localparam [2:0] MARK_TRAVEL = 3'd6;

    integer k;
    integer n;

    // entry tasks in flight

    reg [63:0]  ring_a [0:3];
    reg [33:0]  ring_line [0:3];
    reg [22:0]  ring_lines [0:3];
    reg [1:0]   ring_first_word [0:3];
    reg [1:0]   ring_last_word [0:3];
    reg [2:0]   ring_code [0:3];
    reg [3:0]   ring_last;
    reg [3:0]   ring_par;
    reg [3:0]   ring_stop;
    reg [2:0]   ring_head;
    reg [2:0]   ring_tail;

    // slice state per parity
    reg [31:0]  ctx_lo [0:1];
    reg [31:0]  ctx_hi [0:1];
    reg [1:0]   active;
    reg [1:0]   skip;
    reg [1:0]   abandon;
    reg         intake_par;
    reg [1:0]   slices_ahead;

    wire [2:0]  ring_level = ring_head - ring_tail;
    wire        ring_full = ring_level[2];
    wire        is_header = task_data[129];
    wire        header_ok = (slices_ahead != 2'd3) & ~active[~intake_par];
    wire        take_header = task_valid & is_header & header_ok;
    wire        take_entry = task_valid & ~is_header & ~ring_full;
    wire [24:0] entry_span = {23'd0, task_data[65:64]} + {1'b0, task_data[123:100]} - 25'd1;

    assign task_ready = take_header | take_entry;
    assign slice_push = take_header;
    assign slice_row = task_data[31:0];
    assign slice_col_lo = task_data[63:32];
    assign slice_col_hi = task_data[95:64];
    assign slice_job = task_data[97:96];
    assign slice_limit = task_data[106:98];

    always @(posedge clk) begin
        if (!rst_n) begin
            ring_head <= 3'd0;
            intake_par <= 1'b1;
            slices_ahead <= 2'd0;
        end else begin
            if (take_header)
                intake_par <= ~intake_par;
            slices_ahead <= slices_ahead + {1'b0, take_header} - {1'b0, slice_drained};
            if (take_entry)
                ring_head <= ring_head + 3'd1;
        end
    end

    always @(posedge clk) begin
        if (take_header) begin
            ctx_lo[~intake_par] <= task_data[63:32];
            ctx_hi[~intake_par] <= task_data[95:64];
        end
        if (take_entry) begin
            ring_a[ring_head[1:0]] <= task_data[63:0];
            ring_line[ring_head[1:0]] <= task_data[99:66];
            ring_lines[ring_head[1:0]] <= entry_span[24:2];
            ring_first_word[ring_head[1:0]] <= task_data[65:64];
            ring_last_word[ring_head[1:0]] <= entry_span[1:0];
            ring_code[ring_head[1:0]] <= task_data[126:124];
            ring_last[ring_head[1:0]] <= task_data[128];
            ring_par[ring_head[1:0]] <= intake_par;
        end
    end

    // lookup cursor: task and line offset within its B extent

    reg [2:0]   cur_idx;
    reg [22:0]  cur_off;
    reg         cur_mark;

    reg         miss_wait;
    reg         miss_par;
    reg         epoch;
    reg         release_pending;
    reg [3:0]   buf_level;
    reg [4:0]   in_flight;

    wire [1:0]  c = cur_idx[1:0];
    wire        cur_has = cur_idx != ring_head;
    wire        cur_end = cur_off == ring_lines[c];
    wire        cur_first = cur_off == 23'd0;
    wire [1:0]  word_lo = cur_first ? ring_first_word[c] : 2'd0;
    wire [1:0]  word_hi = cur_end ? ring_last_word[c] : 2'd3;

    // next lookup, prepared a cycle ahead of its slot
    reg         prep_ok;
    reg [33:0]  prep_line;
    reg         prep_end;
    reg [1:0]   prep_lo;
    reg [1:0]   prep_hi;
    reg [2:0]   prep_words;
    reg [2:0]   prep_code;

    wire        cur_skip = skip[ring_par[c]] | ring_stop[c];
    wire [4:0]  committed = {1'b0, buf_level} + in_flight;
    wire        room_lookup = (committed + {2'd0, prep_words}) <= AHEAD;
    wire        room_mark = committed < AHEAD;

    wire        rewind;
    wire        miss_now;
    wire        stop_now;
    wire        can_slot = slot & ~miss_wait & ~rewind;
    wire        release_go = can_slot & release_pending;
    wire        lookup_go = can_slot & cur_has & prep_ok & ~cur_mark & ~cur_skip & room_lookup & ~release_go;
    wire        mark_go = can_slot & cur_has & cur_mark & room_mark;
    wire        skip_go = cur_has & ~cur_mark & cur_skip & ~miss_wait & ~rewind;
    wire        task_done = skip_go | (lookup_go & prep_end);
    wire        cur_moves = rewind | mark_go | task_done | lookup_go;

    // touch cursor, kept ahead of the lookup cursor
    reg [2:0]   touch_idx;
    reg [22:0]  touch_off;

    wire [1:0]  t = touch_idx[1:0];
    wire [2:0]  touch_dist = touch_idx - ring_tail;
    wire [2:0]  cur_dist = cur_idx - ring_tail;
    wire        touch_ahead = touch_dist > cur_dist;
    wire        touch_has = touch_ahead & (touch_dist < ring_level);
    wire [33:0] touch_line = ring_line[t] + {11'd0, touch_off};
    wire        touch_end = touch_off == ring_lines[t];
    wire        touch_skip = touch_has & skip[ring_par[t]];
    wire        touch_go = slot & touch_has & ~skip[ring_par[t]] & ~release_go & ~lookup_go;

    // answer window, loaded from the oldest record
    reg         win_valid;
    reg         win_mark;
    reg [2:0]   win_idx;
    reg [22:0]  win_off;
    reg [1:0]   win_lo;
    reg [1:0]   win_hi;
    reg         win_par;
    reg         win_drop;
    reg [2:0]   win_words;
    reg [1:0]   win_count;
    reg         win_take;

    always @(posedge clk) begin
        if (!rst_n) begin
            cur_idx <= 3'd0;
            cur_off <= 23'd0;
            cur_mark <= 1'b0;
            prep_ok <= 1'b0;
            touch_idx <= 3'd0;
            creq_valid <= 1'b0;
        end else begin
            // a miss or a full buffer rewinds to the record in the window
            if (rewind) begin
                cur_idx <= win_idx;
                cur_off <= win_off;
                cur_mark <= win_mark;
            end else if (mark_go) begin
                cur_idx <= cur_idx + 3'd1;
                cur_off <= 23'd0;
                cur_mark <= 1'b0;
            end else if (task_done) begin
                if (ring_last[c]) begin
                    cur_mark <= 1'b1;
                end else begin
                    cur_idx <= cur_idx + 3'd1;
                    cur_off <= 23'd0;
                end
            end else if (lookup_go) begin
                cur_off <= cur_off + 23'd1;
            end

            prep_ok <= cur_has & ~cur_moves;

            if (~touch_ahead)
                touch_idx <= cur_idx + 3'd1;
            else if (touch_skip | (touch_go & touch_end))
                touch_idx <= touch_idx + 3'd1;

            creq_valid <= release_go | lookup_go | touch_go;
        end
    end

    // the touch offset restarts whenever the touch cursor moves, which it does right after reset
    always @(posedge clk) begin
        prep_line <= ring_line[c] + {11'd0, cur_off};
        prep_end <= cur_end;
        prep_lo <= word_lo;
        prep_hi <= word_hi;
        prep_words <= {1'b0, word_hi} - {1'b0, word_lo} + 3'd1;
        prep_code <= ring_code[c];

        if (~touch_ahead | touch_skip | (touch_go & touch_end))
            touch_off <= 23'd0;
        else if (touch_go)
            touch_off <= touch_off + 23'd1;

        if (release_go) begin
            creq_op <= OP_RELEASE;
            creq_line <= 34'd0;
            creq_code <= 3'd0;
        end else if (lookup_go) begin
            creq_op <= OP_LOOKUP;
            creq_line <= prep_line;
            creq_code <= prep_code;
        end else if (touch_go) begin
            creq_op <= OP_TOUCH;
            creq_line <= touch_line;
            creq_code <= ring_code[t];
        end
    end

    // lookup records, answered seven edges after their slot
    reg [6:0]   pending;
    reg         rec_mark [0:1];
    reg [2:0]   rec_idx [0:1];
    reg [22:0]  rec_off [0:1];
    reg [1:0]   rec_lo [0:1];
    reg [1:0]   rec_hi [0:1];
    reg         rec_par [0:1];
    reg         rec_epoch [0:1];
    reg [2:0]   rec_words [0:1];
    reg [1:0]   rec_valid;
    reg         rec_wr;
    reg         rec_rd;

    wire        rec_push = lookup_go | mark_go;
    wire        rec_pop = pending[6];

    always @(posedge clk) begin
        if (!rst_n) begin
            pending <= 7'd0;
            rec_valid <= 2'd0;
            rec_wr <= 1'b0;
            rec_rd <= 1'b0;
        end else begin
            pending <= {pending[5:0], rec_push};
            if (rec_push)
                rec_wr <= ~rec_wr;
            if (rec_pop)
                rec_rd <= ~rec_rd;
            rec_valid <= (rec_valid | ({1'b0, rec_push} << rec_wr)) & ~({1'b0, rec_pop} << rec_rd);
        end
    end

    always @(posedge clk) begin
        if (rec_push) begin
            rec_mark[rec_wr] <= mark_go;
            rec_idx[rec_wr] <= cur_idx;
            rec_off[rec_wr] <= cur_off;
            rec_lo[rec_wr] <= prep_lo;
            rec_hi[rec_wr] <= prep_hi;
            rec_par[rec_wr] <= ring_par[c];
            rec_epoch[rec_wr] <= epoch;
            rec_words[rec_wr] <= mark_go ? 3'd1 : prep_words;
        end
    end

    // word k of the line arrives in the k-th cycle of the window. The first
    // cycle decides: a miss waits for the fill, and an answer that the buffer
    // cannot hold is turned away and asked for again, like a miss without the
    // wait.
    wire        w0 = win_valid & (win_count == 2'd0);
    wire        hit0 = cret_valid & (cret_status == ST_HIT);
    wire        room_now = ({1'b0, buf_level} + {2'd0, win_words}) <= PLACES;
    wire        take0 = ~win_drop & (win_mark | hit0) & room_now;
    wire        taking = w0 ? take0 : win_take;
    wire        in_extent = (win_count >= win_lo) & (win_count <= win_hi);
    wire [31:0] word_col = cret_data[31:0];
    wire        below = word_col < ctx_lo[win_par];
    wire        above = word_col > ctx_hi[win_par];
    wire        word_in = win_valid & ~win_mark & taking & in_extent;
    wire        fill_done = miss_wait & cret_valid & (cret_status == ST_FILL_DONE);
    wire        fill_error = miss_wait & cret_valid & (cret_status == ST_FILL_ERROR);

    assign miss_now = w0 & ~win_drop & ~win_mark & ~hit0;
    assign rewind = miss_now | (w0 & ~win_drop & (win_mark | hit0) & ~room_now);
    assign stop_now = word_in & above;

    // The stop belongs to the task, not to the cursor, because lookups of
    // two more lines leave before the stopping word returns. A miss on one of
    // them rewinds to its task, which must stay stopped and skip to its end
    // once the fill answer has come.
    always @(posedge clk) begin
        if (take_entry)
            ring_stop[ring_head[1:0]] <= 1'b0;
        if (stop_now)
            ring_stop[win_idx[1:0]] <= 1'b1;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            win_valid <= 1'b0;
            epoch <= 1'b0;
            miss_wait <= 1'b0;
        end else begin
            if (rec_pop)
                win_valid <= 1'b1;
            else if ((w0 & (win_mark | ~take0)) | (win_valid & (win_count == 2'd3)))
                win_valid <= 1'b0;
            if (rewind)
                epoch <= ~epoch;
            if (miss_now)
                miss_wait <= 1'b1;
            else if (fill_done | fill_error)
                miss_wait <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (rec_pop) begin
            win_mark <= rec_mark[rec_rd];
            win_idx <= rec_idx[rec_rd];
            win_off <= rec_off[rec_rd];
            win_lo <= rec_lo[rec_rd];
            win_hi <= rec_hi[rec_rd];
            win_par <= rec_par[rec_rd];
            win_drop <= rec_epoch[rec_rd] != epoch;
            win_words <= rec_words[rec_rd];
            win_count <= 2'd0;
        end else if (win_valid) begin
            win_count <= win_count + 2'd1;
        end
        if (w0)
            win_take <= take0;
        if (miss_now)
            miss_par <= win_par;
    end

    // product buffer, filled from the answer register through the word filter
    reg [9:0]   buf_mark;
    reg [9:0]   buf_par;
    reg [29:0]  buf_idx;
    reg [319:0] buf_col;
    reg [639:0] buf_value;
    reg [3:0]   buf_wr;
    reg [3:0]   buf_rd;
    reg         prod_ok;
    reg         ovf_seen;
    reg         ovf_par;

    reg         head_mark;
    reg         head_par;
    reg [2:0]   head_idx;
    reg [31:0]  head_col;
    reg [63:0]  head_value;

    always @(*) begin
        head_mark = 1'b0;
        head_par = 1'b0;
        head_idx = 3'd0;
        head_col = 32'd0;
        head_value = 64'd0;
        for (k = 0; k < 10; k = k + 1) begin
            if (buf_rd == k[3:0]) begin
                head_mark = buf_mark[k];
                head_par = buf_par[k];
                head_idx = buf_idx[3 * k +: 3];
                head_col = buf_col[32 * k +: 32];
                head_value = buf_value[64 * k +: 64];
            end
        end
    end

    wire        mark_in = w0 & win_mark & take0;
    wire        buf_push = mark_in | (word_in & ~below & ~above);
    wire        head_valid = buf_level != 4'd0;
    wire        head_drop = head_valid & ~head_mark & skip[head_par];
    wire        send = (mul_valid & mul_ready) | mark_valid;
    wire        buf_pop = head_drop | send;
    wire        mark_sent = send & head_mark;
    wire [4:0]  window_words = w0 ? {2'd0, win_words} : 5'd0;

    assign mul_valid = head_valid & ~head_mark & ~head_drop & prod_ok;
    assign mark_valid = head_valid & head_mark & prod_ok;
    assign mul_a = ring_a[head_idx[1:0]];
    assign mul_b = head_value;
    assign mul_tag = head_mark ? {abandon[head_par] ? 2'd2 : 2'd1, 32'd0} : {2'd0, head_col};

    always @(posedge clk) begin
        if (!rst_n) begin
            buf_wr <= 4'd0;
            buf_rd <= 4'd0;
            buf_level <= 4'd0;
            in_flight <= 5'd0;
            prod_ok <= 1'b0;
        end else begin
            if (buf_push)
                buf_wr <= (buf_wr == 4'd9) ? 4'd0 : buf_wr + 4'd1;
            if (buf_pop)
                buf_rd <= (buf_rd == 4'd9) ? 4'd0 : buf_rd + 4'd1;
            buf_level <= buf_level + {3'd0, buf_push} - {3'd0, buf_pop};
            in_flight <= in_flight + (rec_push ? (mark_go ? 5'd1 : {2'd0, prep_words}) : 5'd0) - window_words;
            prod_ok <= prod_ready;
        end
    end

    always @(posedge clk) begin
        for (n = 0; n < 10; n = n + 1) begin
            if (buf_push & (buf_wr == n[3:0])) begin
                buf_mark[n] <= win_mark;
                buf_par[n] <= win_par;
                buf_idx[3 * n +: 3] <= win_idx;
                buf_col[32 * n +: 32] <= word_col;
                buf_value[64 * n +: 64] <= cret_data[127:64];
            end
        end
    end

    // a slice's overflow flag stays up until its mark reaches the accumulator,
    // so the flag of a parity is ignored while a mark of that parity travels
    // (the multiplier's latency, plus the ovf_seen register)
    reg [2:0]   travel0;
    reg [2:0]   travel1;

    wire        ovf_travel = ovf_par ? (travel1 != 3'd0) : (travel0 != 3'd0);

    always @(posedge clk) begin
        if (!rst_n) begin
            travel0 <= 3'd0;
            travel1 <= 3'd0;
        end else begin
            if (mark_sent & ~head_par)
                travel0 <= MARK_TRAVEL;
            else if (travel0 != 3'd0)
                travel0 <= travel0 - 3'd1;
            if (mark_sent & head_par)
                travel1 <= MARK_TRAVEL;
            else if (travel1 != 3'd0)
                travel1 <= travel1 - 3'd1;
        end
    end

    always @(posedge clk) begin
        ovf_par <= ovf_parity;
    end

    // slice skip after an overflow or a fill error, the mark still goes out
    wire        ovf_hit = ovf_seen & active[ovf_par] & ~skip[ovf_par] & ~ovf_travel;

    always @(posedge clk) begin
        if (!rst_n) begin
            active <= 2'd0;
            skip <= 2'd0;
            abandon <= 2'd0;
            release_pending <= 1'b0;
            ovf_seen <= 1'b0;
        end else begin
            ovf_seen <= ovf_flag;
            if (ovf_hit) begin
                skip[ovf_par] <= 1'b1;
            end
            if (fill_error) begin
                skip[miss_par] <= 1'b1;
                abandon[miss_par] <= 1'b1;
            end
            if (take_header)
                active[~intake_par] <= 1'b1;
            if (mark_sent) begin
                active[head_par] <= 1'b0;
                skip[head_par] <= 1'b0;
                abandon[head_par] <= 1'b0;
            end
            if (ovf_hit | fill_error)
                release_pending <= 1'b1;
            else if (release_go)
                release_pending <= 1'b0;
        end
    end

    // free ring places that nothing refers to
    wire [2:0]  dist_buf = head_idx - ring_tail;
    wire [2:0]  dist_win = win_idx - ring_tail;
    wire [2:0]  dist_rec0 = rec_idx[0] - ring_tail;
    wire [2:0]  dist_rec1 = rec_idx[1] - ring_tail;
    wire        held = (head_valid & (dist_buf == 3'd0)) | (win_valid & (dist_win == 3'd0))
                     | (rec_valid[0] & (dist_rec0 == 3'd0)) | (rec_valid[1] & (dist_rec1 == 3'd0));
    wire        free_tail = (cur_dist != 3'd0) & ~held;

    always @(posedge clk) begin
        if (!rst_n) begin
            ring_tail <= 3'd0;
        end else begin
            if (free_tail)
                ring_tail <= ring_tail + 3'd1;
        end
    end

endmodule
