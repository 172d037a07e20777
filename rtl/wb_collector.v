module wb_collector (
    input  wire         clk,
    input  wire         rst_n,

    input  wire [3:0]   eng_valid,
    input  wire [3:0]   eng_header,
    input  wire [511:0] eng_data,
    output wire [3:0]   eng_pop,

    input  wire         cfg_load,
    input  wire [39:5]  cfg_c_base,
    input  wire [39:5]  cfg_c_end,

    input  wire         job_open,
    input  wire [1:0]   job_open_slot,
    input  wire [7:0]   job_open_id,
    input  wire         slice_add,
    input  wire [1:0]   slice_add_slot,
    input  wire         job_close,
    input  wire [1:0]   job_close_slot,
    input  wire [2:0]   job_close_status,
    input  wire [3:0]   mark_push,
    input  wire         mark_failed,
    output wire [3:0]   job_failed,
    output wire         jobs_idle,
    output wire         job_free,

    output reg          slice_done,
    output wire         ovf_valid,
    output wire         ovf_full,
    input  wire         ovf_ready,
    output wire [31:0]  ovf_lo,
    output wire [31:0]  ovf_hi,
    output wire [31:0]  ovf_mid,

    output wire         cpl_push,
    output wire [31:0]  cpl_word,
    input  wire         cpl_space,

    output wire         aw_valid,
    input  wire         aw_ready,
    output wire [39:0]  aw_addr,
    output wire [7:0]   aw_len,
    output wire         w_valid,
    input  wire         w_ready,
    output wire [255:0] w_data,
    output wire [31:0]  w_strb,
    output wire         w_last,
    input  wire         b_valid,
    input  wire         b_error
);

    localparam [2:0] STATE_IDLE   = 3'd0;
    localparam [2:0] STATE_ALLOC  = 3'd1;
    localparam [2:0] STATE_STREAM = 3'd2;
    localparam [2:0] STATE_DROP   = 3'd3;
    localparam [2:0] STATE_REPORT = 3'd4;
    localparam [2:0] STATE_MID    = 3'd5;
    localparam [2:0] STATE_MID2   = 3'd6;

    // slices between the dispatcher's mark and the header's allocation, per engine
    localparam MARK_PLACES = 14;

    localparam [2:0] READ_ERROR  = 3'd1;
    localparam [2:0] WRITE_ERROR = 3'd2;
    localparam [2:0] OVERRUN     = 3'd4;
    localparam [2:0] OVERFLOW    = 3'd5;

    integer s;

    reg [2:0]   state;
    reg [3:0]   current_hot;
    reg [3:0]   next_hot;

    // job table
    reg [3:0]   job_valid;
    reg [3:0]   job_closed;
    reg [7:0]   job_id [0:3];
    reg [8:0]   job_slices [0:3];
    reg [4:0]   job_writes [0:3];
    reg [2:0]   job_status [0:3];
    reg [19:0]  job_records [0:3];

    // allocation in 16-byte units
    reg [39:4]  entry_next;
    reg [31:0]  entry_number;
    reg [40:4]  record_next;
    reg [37:0]  room;
    reg         copy_load;
    reg         record_adjust;
    reg         record_borrow;
    reg         entry_carry;
    reg         number_carry;

    // slice being written
    reg [8:0]   entries_left;
    reg         half;
    reg [3:0]   block_beat;
    reg [127:0] low_entry;
    reg         low_valid;
    reg [39:5]  burst_beat;
    reg [7:0]   burst_beats_left;
    reg         record_aw_pending;
    reg         record_w_pending;
    reg         record_high;
    reg [8:0]   record_count;
    reg         record_error;
    reg [7:0]   record_id;

    // header fields kept for the record or the overflow report
    reg [31:0]  saved_row;
    reg [31:0]  saved_lo;
    reg [31:0]  saved_hi;
    reg [14:0]  saved_mid;

    // Overflow reports wait here for the dispatcher, so the other engines'
    // slices keep flowing. A report always belongs to the row that the
    // dispatcher is issuing, so only the range and its midpoint are kept.
    // They are kept as a stack, because a first half that was sent alone must
    // find its own report at the top.
    reg [31:0]  pending_lo [0:3];
    reg [31:0]  pending_hi [0:3];
    reg [31:0]  pending_mid [0:3];
    reg [2:0]   pending_count;
    reg         pending_full;

    // Marks of the slices issued to each engine, in issue order, the head in
    // bit 0. A failed mark stands for a slice that lost an entry to a read
    // error of the dispatcher, and that slice is written as an error record.
    reg [MARK_PLACES-1:0] mark_queue [0:3];
    reg [3:0]             mark_count [0:3];

    // response order
    reg [1:0]   response_slot [0:15];
    reg [3:0]   response_write;
    reg [3:0]   response_read;
    reg [4:0]   response_count;

    // acceptance order
    reg [1:0]   order [0:3];
    reg [1:0]   order_write;
    reg [1:0]   order_read;
    reg [2:0]   order_count;

    wire head_valid = |(eng_valid & current_hot);

    // Round-robin choice of the next slice header, one-hot from the engine
    // after the last one served. An overflow waits while the reports are full.
    wire [3:0] overflow_head;

    assign overflow_head[0] = (eng_data[109:107] == OVERFLOW);
    assign overflow_head[1] = (eng_data[237:235] == OVERFLOW);
    assign overflow_head[2] = (eng_data[365:363] == OVERFLOW);
    assign overflow_head[3] = (eng_data[493:491] == OVERFLOW);

    wire [3:0] candidate = eng_valid & eng_header & ~(overflow_head & {4{pending_full}});

    wire [3:0] pass = next_hot & ~candidate;
    wire [3:0] pick_hot;

    assign pick_hot[0] = candidate[0] & (next_hot[0] | pass[3] | (pass[2] & ~candidate[3])
                                         | (pass[1] & ~candidate[2] & ~candidate[3]));
    assign pick_hot[1] = candidate[1] & (next_hot[1] | pass[0] | (pass[3] & ~candidate[0])
                                         | (pass[2] & ~candidate[3] & ~candidate[0]));
    assign pick_hot[2] = candidate[2] & (next_hot[2] | pass[1] | (pass[0] & ~candidate[1])
                                         | (pass[3] & ~candidate[0] & ~candidate[1]));
    assign pick_hot[3] = candidate[3] & (next_hot[3] | pass[2] | (pass[1] & ~candidate[2])
                                         | (pass[0] & ~candidate[1] & ~candidate[2]));

    wire pick_any = |candidate;

    wire [3:0] mark_head = {mark_queue[3][0], mark_queue[2][0], mark_queue[1][0], mark_queue[0][0]};
    wire       pick_marked = |(pick_hot & mark_head);

    // Each engine's header is decoded against its own mark before the pick,
    // so the mark and the status add no depth behind the picker.
    wire [3:0] status_ok;
    wire [3:0] head_error;
    wire [3:0] head_overflow;
    wire [8:0] head_count [0:3];

    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : head_decode
            assign status_ok[g]     = (eng_data[128 * g + 109 -: 3] == 3'd0);
            assign head_error[g]    = !status_ok[g] | mark_head[g];
            assign head_overflow[g] = overflow_head[g] & !mark_head[g];
            assign head_count[g]    = {9{status_ok[g] & !mark_head[g]}} & eng_data[128 * g + 104 -: 9];
        end
    endgenerate

    wire [8:0] pick_count = ({9{pick_hot[0]}} & head_count[0])
                          | ({9{pick_hot[1]}} & head_count[1])
                          | ({9{pick_hot[2]}} & head_count[2])
                          | ({9{pick_hot[3]}} & head_count[3]);

    // The picked header's count, slot and status are decoded and registered
    // when it is picked, because the allocation cycle decides on them and then
    // fans out widely. The wide fields are taken from the source in that cycle.
    wire [13:0] pick_fields = ({14{pick_hot[0]}} & eng_data[109:96])
                            | ({14{pick_hot[1]}} & eng_data[237:224])
                            | ({14{pick_hot[2]}} & eng_data[365:352])
                            | ({14{pick_hot[3]}} & eng_data[493:480]);

    reg  [8:0]  slice_count;
    reg         count_fits;
    reg  [8:0]  beat_count;
    reg  [1:0]  header_slot;
    reg         header_error;
    reg         header_overflow;
    reg         header_marked;

    // The previous slice's record beat may leave in the allocation cycle,
    // because it is held in low_entry and the header takes the source.
    wire        alloc_go = (state == STATE_ALLOC);
    wire        overflow = alloc_go & header_overflow;
    wire        fits = ~room[37] & ((room[36:9] != 28'd0) | count_fits);
    wire        place = alloc_go & ~overflow & fits;
    wire        overrun = alloc_go & ~overflow & ~fits;
    wire [7:0]  slice_beats = (slice_count == 9'd0) ? 8'd0
                            : slice_count[8:1] + {7'd0, entry_next[4] | slice_count[0]};

    // Write addresses, registered in the AXI master. A placed slice whose
    // entries lie in one 512-byte block has its burst issued in the
    // allocation cycle, so that the address reaches the pins before the first
    // beat. Other bursts and the record follow while the slice streams. A
    // record's address waits while the previous record beat is pending,
    // because that beat takes its strobes from record_high, and while the
    // record pointer's upper half is still moving.
    wire        response_room = (response_count != 5'd16);
    wire [4:0]  alloc_block_room = 5'd16 - {1'b0, entry_next[8:5]};
    wire        one_burst = ({1'b0, slice_beats} <= {4'd0, alloc_block_room});
    wire        aw_alloc_due = place & (slice_count != 9'd0) & one_burst & response_room;
    wire        aw_alloc_issue = aw_alloc_due & aw_ready;
    wire        aw_data_due = (burst_beats_left != 8'd0);
    wire        aw_record_due = record_aw_pending & ~record_w_pending & ~record_borrow;
    wire        aw_stream_due = (state == STATE_STREAM) & response_room & (aw_data_due | aw_record_due);
    wire        aw_due = aw_alloc_due | aw_stream_due;
    wire        aw_issue = aw_due & aw_ready;
    wire        record_aw_issue = aw_stream_due & aw_ready & ~aw_data_due;
    wire        record_aw_clear = ~record_aw_pending | record_aw_issue;
    wire [4:0]  block_room = 5'd16 - {1'b0, burst_beat[8:5]};
    wire [7:0]  burst_beats = ({3'd0, block_room} < burst_beats_left) ? {3'd0, block_room}
                                                                        : burst_beats_left;

    // Entry packing, two to a beat. An entry for the lower half waits in
    // low_entry, and a slice that ends there sends it alone in the cycle of
    // its pop. The record is loaded into low_entry with the slice's last pop,
    // once every address of the slice has been issued, and leaves in the next
    // cycle. No entry is popped while it waits there.
    wire        last_entry = (entries_left == 9'd1);
    wire        entries_out = (entries_left == 9'd0);
    wire        beat_due = half | last_entry;
    wire        stream_ready = (state == STATE_STREAM) & ~entries_out & head_valid & ~record_w_pending
                             & (~last_entry | record_aw_clear);
    wire        stream_beat = stream_ready & beat_due;
    wire        stream_pop = stream_ready & (~beat_due | w_ready);
    wire        drop_pop = (state == STATE_DROP) & ~entries_out & head_valid;
    wire        report_pop = (state == STATE_REPORT) & head_valid & ~record_w_pending;
    wire        record_beat = record_w_pending & w_ready;
    wire        record_load = (stream_pop & last_entry)
                            | ((state == STATE_STREAM) & entries_out & ~record_w_pending & record_aw_clear);

    // One 128-bit source feeds the beats and low_entry. The selects come
    // straight from registers because they fan out to every bit.
    wire [127:0] record = {5'd0, 2'd0, record_error, record_id, 7'd0, record_count,
                           entry_number, saved_lo, saved_row};
    wire [127:0] source = ({128{current_hot[0]}} & eng_data[127:0])
                        | ({128{current_hot[1]}} & eng_data[255:128])
                        | ({128{current_hot[2]}} & eng_data[383:256])
                        | ({128{current_hot[3]}} & eng_data[511:384]);
    wire         record_place = (state == STATE_STREAM) & (entries_left[8:1] == 8'd0);
    wire         upper_record = record_w_pending;
    wire         lower_entry = ~record_w_pending & ~half & last_entry;

    // slice bookkeeping for the job table, applied a cycle later
    reg [1:0]   done_slot;
    reg         slice_error;
    reg [2:0]   slice_error_code;
    reg         record_done;

    always @(posedge clk) begin
        if (!rst_n) begin
            slice_done <= 1'b0;
            slice_error <= 1'b0;
            record_done <= 1'b0;
        end else begin
            slice_done <= record_load | overrun;
            slice_error <= (alloc_go & ~overflow & header_error) | overrun;
            record_done <= record_load;
        end
    end

    always @(posedge clk) begin
        done_slot <= header_slot;
        slice_error_code <= header_error ? READ_ERROR : OVERRUN;
    end

    // A buffer ignores a pop of an empty head, so the pop leaves out the
    // head's valid, which comes from the buffers in the same cycle.
    wire pop_due = ((state == STATE_STREAM) & ~entries_out & ~record_w_pending
                    & (~last_entry | record_aw_clear) & (~beat_due | w_ready))
                 | ((state == STATE_DROP) & ~entries_out)
                 | ((state == STATE_REPORT) & ~record_w_pending)
                 | alloc_go;

    assign eng_pop = current_hot & {4{pop_due}};

    // slice state machine
    wire pick_now = pick_any & ((state == STATE_IDLE) | record_load);

    always @(posedge clk) begin
        if (!rst_n) begin
            state <= STATE_IDLE;
            current_hot <= 4'b0001;
            next_hot <= 4'b0001;
            half <= 1'b0;
            block_beat <= 4'd0;
            low_valid <= 1'b0;
            record_aw_pending <= 1'b0;
        end else begin
            if (pick_now)
                current_hot <= pick_hot;

            case (state)
                STATE_IDLE: begin
                    if (pick_any)
                        state <= STATE_ALLOC;
                end

                STATE_ALLOC: begin
                    if (alloc_go)
                        next_hot <= {current_hot[2:0], current_hot[3]};
                    if (overflow) begin
                        state <= STATE_REPORT;
                    end else if (place) begin
                        half <= entry_next[4];
                        block_beat <= entry_next[8:5];
                        low_valid <= 1'b0;
                        record_aw_pending <= 1'b1;
                        state <= header_marked ? STATE_DROP : STATE_STREAM;
                    end else if (overrun) begin
                        state <= ((slice_count == 9'd0) & ~header_marked) ? STATE_IDLE : STATE_DROP;
                    end
                end

                STATE_STREAM: begin
                    if (record_aw_issue)
                        record_aw_pending <= 1'b0;
                    if (stream_pop) begin
                        half <= ~half;
                        low_valid <= ~half;
                        if (half)
                            block_beat <= block_beat + 4'd1;
                    end
                    // the next header is chosen as the record is loaded
                    if (record_load)
                        state <= pick_any ? STATE_ALLOC : STATE_IDLE;
                end

                // a marked slice that was placed drops its beats first and
                // then writes its record, which is still pending
                STATE_DROP: begin
                    if (entries_left == 9'd0)
                        state <= record_aw_pending ? STATE_STREAM : STATE_IDLE;
                end

                STATE_REPORT: begin
                    if (report_pop)
                        state <= STATE_MID;
                end

                STATE_MID:
                    state <= STATE_MID2;

                STATE_MID2:
                    state <= STATE_IDLE;

                default: state <= STATE_IDLE;
            endcase
        end
    end

    // slice fields, qualified by the state
    always @(posedge clk) begin
        // the lower half of room does not move between a pick and its allocation
        if (pick_now) begin
            slice_count <= pick_count;
            count_fits <= (pick_count <= room[8:0]);
            beat_count <= {pick_fields[8:1], pick_fields[0] | |(pick_hot & overflow_head)};
            header_slot <= pick_fields[10:9];
            header_error <= |(pick_hot & head_error);
            header_overflow <= |(pick_hot & head_overflow);
            header_marked <= pick_marked;
        end

        if (alloc_go) begin
            saved_row <= source[31:0];
            saved_lo <= source[63:32];
            saved_hi <= source[95:64];
            entries_left <= header_marked ? beat_count : slice_count;
            burst_beat <= entry_next[39:5];
            burst_beats_left <= slice_beats & {8{~aw_alloc_issue}};
            record_count <= slice_count;
            record_error <= header_error;
            record_id <= job_id[header_slot];
        end else begin
            if (stream_pop | drop_pop)
                entries_left <= entries_left - 9'd1;
            // a burst that does not end the slice ends at a 512-byte block
            if (aw_stream_due & aw_ready & aw_data_due) begin
                burst_beat <= {burst_beat[39:9] + 31'd1, 4'd0};
                burst_beats_left <= burst_beats_left - burst_beats;
            end
        end

        if ((stream_pop & ~half) | record_load | report_pop)
            low_entry <= record_place ? record : source;

        if (record_aw_issue)
            record_high <= record_next[4];
    end

    // Midpoint of the columns met by an overflowed slice. The report entry
    // is parked in low_entry and added there in two 16-bit halves, so the
    // carry chains stay short. Bit 0 is halved away.
    reg         mid_carry;

    /* verilator lint_off UNUSEDSIGNAL */
    wire [16:0] met_low = {1'b0, low_entry[15:0]} + {1'b0, low_entry[47:32]};
    /* verilator lint_on UNUSEDSIGNAL */
    wire [16:0] met_high = {1'b0, low_entry[31:16]} + {1'b0, low_entry[63:48]} + {16'd0, mid_carry};

    always @(posedge clk) begin
        if (state == STATE_MID) begin
            saved_mid <= met_low[15:1];
            mid_carry <= met_low[16];
        end
    end

    // pending reports
    wire pending_push = (state == STATE_MID2);
    wire pending_pop = ovf_ready & (pending_count != 3'd0);
    wire [1:0] pending_top = pending_count[1:0] - 2'd1;
    wire [1:0] pending_write = pending_pop ? pending_top : pending_count[1:0];

    // The header choice takes its own full flag, set from the next count,
    // because the queue sits by the dispatcher and the choice by the engines.
    always @(posedge clk) begin
        if (!rst_n) begin
            pending_count <= 3'd0;
            pending_full <= 1'b0;
        end else begin
            pending_count <= pending_count + {2'd0, pending_push} - {2'd0, pending_pop};
            pending_full <= ~ovf_ready & (pending_count[2] | ((pending_count == 3'd3) & pending_push));
        end
    end

    always @(posedge clk) begin
        if (pending_push) begin
            pending_lo[pending_write] <= saved_lo;
            pending_hi[pending_write] <= saved_hi;
            pending_mid[pending_write] <= {met_high, saved_mid};
        end
    end

    // slice marks, taken with each header
    wire [3:0] mark_pop = current_hot & {4{alloc_go}};

    integer e;

    always @(posedge clk) begin
        if (!rst_n) begin
            for (e = 0; e < 4; e = e + 1)
                mark_count[e] <= 4'd0;
        end else begin
            for (e = 0; e < 4; e = e + 1)
                mark_count[e] <= mark_count[e] + {3'd0, mark_push[e]} - {3'd0, mark_pop[e]};
        end
    end

    always @(posedge clk) begin
        for (e = 0; e < 4; e = e + 1) begin
            if (mark_pop[e])
                mark_queue[e] <= {1'b0, mark_queue[e][MARK_PLACES-1:1]};
            if (mark_push[e])
                mark_queue[e][mark_count[e] - {3'd0, mark_pop[e]}] <= mark_failed;
        end
    end

    always @(posedge clk) begin
        if (rst_n) begin
            for (e = 0; e < 4; e = e + 1) begin
                if (mark_pop[e])
                    assert (mark_count[e] != 4'd0);
                if (mark_push[e] && !mark_pop[e])
                    assert (mark_count[e] != MARK_PLACES);
            end
        end
    end

    // Room for entries and records, in 16-byte units and negative when there
    // is none. It is set from the configuration at each copy and lowered by
    // a slice's count and its record as the slice is placed, so it never
    // waits for the pointers. Both steps take the lower half first and the
    // upper half with the borrow a cycle later, which is in time because the
    // next allocation comes at least two cycles after a placement.
    reg         room_borrow;
    wire [18:0] room_copy = {1'b0, cfg_c_end[21:5], 1'b0} + {1'b0, ~cfg_c_base[21:5], 1'b1};
    wire [18:0] room_take = {1'b0, room[17:0]} + {1'b0, 9'h1ff, ~slice_count};

    always @(posedge clk) begin
        if (!rst_n)
            room_borrow <= 1'b0;
        else
            room_borrow <= copy_load ? ~room_copy[18] : place & ~room_take[18];
    end

    always @(posedge clk) begin
        if (copy_load)
            room[17:0] <= room_copy[17:0];
        else if (place)
            room[17:0] <= room_take[17:0];

        if (record_adjust)
            room[37:18] <= {2'b00, cfg_c_end[39:22]} - {2'b00, cfg_c_base[39:22]} - {19'd0, room_borrow};
        else if (room_borrow)
            room[37:18] <= room[37:18] - 20'd1;
    end

    // Allocation pointers, restarted at each copy of the configuration. The
    // entry pointer moves when a slice is placed, the record pointer when the
    // record's address is issued and the entry number when the record is
    // loaded. Each pointer is moved in two steps, the lower half with its
    // carry and then the upper half. The record pointer is loaded one above
    // its first record and moved down by the same steps. The copy strobe
    // comes from the dispatcher and is registered here before it fans out to
    // the pointers, a cycle late, which is harmless because the fields stay
    // static until the configuration is acknowledged.
    wire        record_step = record_aw_issue | record_adjust;
    wire [18:0] record_low = {1'b0, record_next[21:4]} - 19'd1;
    wire [18:0] entry_low = {1'b0, entry_next[21:4]} + {10'd0, slice_count};
    wire [16:0] number_low = {1'b0, entry_number[15:0]} + {8'd0, record_count};

    always @(posedge clk) begin
        if (!rst_n) begin
            copy_load <= 1'b0;
            record_adjust <= 1'b0;
            record_borrow <= 1'b0;
            entry_carry <= 1'b0;
            number_carry <= 1'b0;
        end else begin
            copy_load <= cfg_load;
            record_adjust <= copy_load;
            record_borrow <= ~copy_load & record_step & record_low[18];
            entry_carry <= ~copy_load & place & entry_low[18];
            number_carry <= ~copy_load & record_load & number_low[16];
        end
    end

    always @(posedge clk) begin
        if (copy_load) begin
            entry_next <= {cfg_c_base, 1'b0};
            entry_number <= 32'd0;
            record_next <= {1'b0, cfg_c_end, 1'b0};
        end else begin
            if (record_step)
                record_next[21:4] <= record_low[17:0];
            if (record_borrow)
                record_next[40:22] <= record_next[40:22] - 19'd1;
            if (place)
                entry_next[21:4] <= entry_low[17:0];
            if (entry_carry)
                entry_next[39:22] <= entry_next[39:22] + 18'd1;
            if (record_load)
                entry_number[15:0] <= number_low[15:0];
            if (number_carry)
                entry_number[31:16] <= entry_number[31:16] + 16'd1;
        end
    end

    // the record beat follows the slice's entries
    always @(posedge clk) begin
        if (!rst_n)
            record_w_pending <= 1'b0;
        else if (record_load)
            record_w_pending <= 1'b1;
        else if (record_beat)
            record_w_pending <= 1'b0;
    end

    // slots of the writes awaiting a response
    wire [1:0] response_head = response_slot[response_read];

    always @(posedge clk) begin
        if (!rst_n) begin
            response_write <= 4'd0;
            response_read <= 4'd0;
            response_count <= 5'd0;
        end else begin
            if (aw_issue)
                response_write <= response_write + 4'd1;
            if (b_valid)
                response_read <= response_read + 4'd1;
            response_count <= response_count + {4'd0, aw_issue} - {4'd0, b_valid};
        end
    end

    always @(posedge clk) begin
        if (aw_issue)
            response_slot[response_write] <= header_slot;
    end

    // completions in acceptance order
    wire [1:0] oldest = order[order_read];
    wire       complete = (order_count != 3'd0) & job_closed[oldest]
                        & (job_slices[oldest] == 9'd0) & (job_writes[oldest] == 5'd0)
                        & cpl_space;

    always @(posedge clk) begin
        if (!rst_n) begin
            order_write <= 2'd0;
            order_read <= 2'd0;
            order_count <= 3'd0;
        end else begin
            if (job_open)
                order_write <= order_write + 2'd1;
            if (complete)
                order_read <= order_read + 2'd1;
            order_count <= order_count + {2'd0, job_open} - {2'd0, complete};
        end
    end

    always @(posedge clk) begin
        if (job_open)
            order[order_write] <= job_open_slot;
    end

    // job table; the first error of a job is kept
    always @(posedge clk) begin
        if (!rst_n) begin
            job_valid <= 4'd0;
            job_closed <= 4'd0;
            for (s = 0; s < 4; s = s + 1)
                job_writes[s] <= 5'd0;
        end else begin
            for (s = 0; s < 4; s = s + 1) begin
                job_writes[s] <= job_writes[s]
                               + {4'd0, aw_issue & (header_slot == s[1:0])}
                               - {4'd0, b_valid & (response_head == s[1:0])};

                if (job_open & (job_open_slot == s[1:0])) begin
                    job_valid[s] <= 1'b1;
                    job_closed[s] <= 1'b0;
                end else begin
                    if (job_close & (job_close_slot == s[1:0]))
                        job_closed[s] <= 1'b1;
                    if (complete & (oldest == s[1:0])) begin
                        job_valid[s] <= 1'b0;
                        job_closed[s] <= 1'b0;
                    end
                end
            end
        end
    end

    // counts and status, cleared when a job is opened
    always @(posedge clk) begin
        for (s = 0; s < 4; s = s + 1) begin
            if (job_open & (job_open_slot == s[1:0])) begin
                job_id[s] <= job_open_id;
                job_slices[s] <= 9'd0;
                job_status[s] <= 3'd0;
                job_records[s] <= 20'd0;
            end else begin
                job_slices[s] <= job_slices[s]
                               + {8'd0, slice_add & (slice_add_slot == s[1:0])}
                               - {8'd0, slice_done & (done_slot == s[1:0])};
                if (record_done & (done_slot == s[1:0]))
                    job_records[s] <= job_records[s] + 20'd1;

                if (job_status[s] == 3'd0) begin
                    if (slice_error & (done_slot == s[1:0]))
                        job_status[s] <= slice_error_code;
                    else if (b_valid & b_error & (response_head == s[1:0]))
                        job_status[s] <= WRITE_ERROR;
                    else if (job_close & (job_close_slot == s[1:0]))
                        job_status[s] <= job_close_status;
                end
            end
        end
    end

    assign job_failed[0] = job_valid[0] & (job_status[0] != 3'd0);
    assign job_failed[1] = job_valid[1] & (job_status[1] != 3'd0);
    assign job_failed[2] = job_valid[2] & (job_status[2] != 3'd0);
    assign job_failed[3] = job_valid[3] & (job_status[3] != 3'd0);
    assign jobs_idle = (job_valid == 4'd0);
    assign job_free = ~&job_valid;

    assign cpl_push = complete;
    assign cpl_word = {job_records[oldest], 1'b0, job_status[oldest], job_id[oldest]};

    assign ovf_valid = (pending_count != 3'd0);
    assign ovf_full = pending_count[2];
    assign ovf_lo = pending_lo[pending_top];
    assign ovf_hi = pending_hi[pending_top];
    assign ovf_mid = pending_mid[pending_top];

    // write channels, registered in the AXI master
    assign aw_valid = aw_due;
    assign aw_addr = (state == STATE_ALLOC) ? {entry_next[39:5], 5'd0}
                   : aw_data_due ? {burst_beat, 5'd0} : {record_next[39:5], 5'd0};
    assign aw_len = (state == STATE_ALLOC) ? slice_beats - 8'd1
                  : aw_data_due ? burst_beats - 8'd1 : 8'd0;


    assign w_valid = stream_beat | record_w_pending;
    assign w_last = record_w_pending | (block_beat == 4'd15) | last_entry;
    assign w_data = {upper_record ? low_entry : source, lower_entry ? source : low_entry};
    assign w_strb = record_w_pending ? {{16{record_high}}, {16{~record_high}}}
                                     : {{16{half}}, {16{low_valid | ~half}}};

endmodule
