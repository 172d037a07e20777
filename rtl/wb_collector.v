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
    input  wire [8:0]   cfg_slice_limit,

    input  wire         job_open,
    input  wire [1:0]   job_open_slot,
    input  wire [7:0]   job_open_id,
    input  wire         slice_add,
    input  wire [1:0]   slice_add_slot,
    input  wire         job_close,
    input  wire [1:0]   job_close_slot,
    input  wire [2:0]   job_close_status,
    output wire [3:0]   job_failed,
    output wire         jobs_idle,
    output wire         job_free,

    output wire         ovf_valid,
    input  wire         ovf_ready,
    output wire [31:0]  ovf_row,
    output wire [31:0]  ovf_lo,
    output wire [31:0]  ovf_hi,
    output wire [1:0]   ovf_slot,
    output wire [8:0]   ovf_limit,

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
    localparam [2:0] STATE_OVF    = 3'd4;

    localparam [2:0] READ_ERROR  = 3'd1;
    localparam [2:0] WRITE_ERROR = 3'd2;
    localparam [2:0] OVERRUN     = 3'd4;
    localparam [2:0] OVERFLOW    = 3'd5;

    integer s;
    integer j;

    reg [2:0]   state;
    reg [1:0]   current;
    reg [1:0]   next_engine;

    // job table
    reg [3:0]   job_valid;
    reg [3:0]   job_closed;
    reg [7:0]   job_id [0:3];
    reg [8:0]   job_slices [0:3];
    reg [4:0]   job_writes [0:3];
    reg [2:0]   job_status [0:3];
    reg [19:0]  job_records [0:3];

    // allocation in 16-byte units; a set bit 40 of record_next means no room
    reg [39:4]  entry_next;
    reg [31:0]  entry_number;
    reg [40:4]  record_next;
    reg [37:0]  room;
    reg         stream_first;
    reg [8:0]   slice_limit;

    // slice being written
    reg [1:0]   slot;
    reg [8:0]   entries_left;
    reg         half;
    reg [3:0]   block_beat;
    reg [127:0] low_entry;
    reg         low_valid;
    reg [39:5]  burst_beat;
    reg [7:0]   burst_beats_left;
    reg         record_aw_pending;
    reg         record_w_pending;
    reg [39:4]  record_addr;
    reg [127:0] record_data;

    // overflow report
    reg         ovf_out_valid;
    reg [31:0]  ovf_out_row;
    reg [31:0]  ovf_out_lo;
    reg [31:0]  ovf_out_hi;
    reg [1:0]   ovf_out_slot;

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

    // engine heads
    reg [127:0] head;
    reg [1:0]   pick;
    reg [1:0]   probe;
    reg         pick_any;

    always @(*) begin
        case (current)
            2'd0:    head = eng_data[127:0];
            2'd1:    head = eng_data[255:128];
            2'd2:    head = eng_data[383:256];
            default: head = eng_data[511:384];
        endcase
    end

    wire head_valid = eng_valid[current];

    // round-robin choice of the next slice header
    wire [3:0] candidate = eng_valid & eng_header;

    always @(*) begin
        pick = next_engine;
        pick_any = 1'b0;
        for (j = 3; j >= 0; j = j - 1) begin
            probe = next_engine + j[1:0];
            if (candidate[probe]) begin
                pick = probe;
                pick_any = 1'b1;
            end
        end
    end

    // The picked header's count, slot and status are registered when it is
    // picked, because the allocation cycle decides on them and then fans out
    // widely. The wide fields are taken from the head in that cycle.
    reg [13:0]  pick_fields;

    always @(*) begin
        case (pick)
            2'd0:    pick_fields = eng_data[109:96];
            2'd1:    pick_fields = eng_data[237:224];
            2'd2:    pick_fields = eng_data[365:352];
            default: pick_fields = eng_data[493:480];
        endcase
    end

    reg  [8:0]  header_count;
    reg  [1:0]  header_slot;
    reg  [2:0]  header_status;

    wire [31:0] header_row = head[31:0];
    wire [31:0] header_lo = head[63:32];
    wire [31:0] header_hi = head[95:64];
    wire        header_error = (header_status != 3'd0);
    wire [8:0]  slice_count = header_error ? 9'd0 : header_count;

    // the record beat of the previous slice may leave in the allocation cycle
    wire        alloc_go = (state == STATE_ALLOC) & (~record_w_pending | w_ready);
    wire        overflow = alloc_go & (header_status == OVERFLOW);
    wire        fits = ~room[37] & ((room[36:9] != 28'd0) | (slice_count <= room[8:0]));
    wire        place = alloc_go & ~overflow & fits;
    wire        overrun = alloc_go & ~overflow & ~fits;
    wire [7:0]  slice_beats = (slice_count == 9'd0) ? 8'd0
                            : slice_count[8:1] + {7'd0, entry_next[4] | slice_count[0]};

    // write address issue, registered in the AXI master
    wire        response_room = (response_count != 5'd16);
    wire        aw_data_due = (burst_beats_left != 8'd0);
    wire        aw_due = (state == STATE_STREAM) & response_room & (aw_data_due | record_aw_pending);
    wire        aw_issue = aw_due & aw_ready;
    wire [4:0]  block_room = 5'd16 - {1'b0, burst_beat[8:5]};
    wire [7:0]  burst_beats = ({3'd0, block_room} < burst_beats_left) ? {3'd0, block_room}
                                                                        : burst_beats_left;
    wire        aw_done = ~aw_data_due & ~record_aw_pending;

    // entry packing, two to a beat
    wire        last_entry = (entries_left == 9'd1);
    wire        beat_due = half | last_entry;
    wire        stream_pop = (state == STATE_STREAM) & (entries_left != 9'd0) & head_valid
                           & (~beat_due | w_ready);
    wire        drop_pop = (state == STATE_DROP) & (entries_left != 9'd0) & head_valid;
    wire        record_beat = record_w_pending & w_ready;
    wire        stream_done = (state == STATE_STREAM) & (entries_left == 9'd0) & aw_done;

    // slice bookkeeping for the job table, applied a cycle later
    reg         slice_done;
    reg [1:0]   done_slot;
    reg         slice_error;
    reg [1:0]   error_slot;
    reg [2:0]   slice_error_code;
    reg         record_done;

    always @(posedge clk) begin
        if (!rst_n) begin
            slice_done <= 1'b0;
            done_slot <= 2'd0;
            slice_error <= 1'b0;
            error_slot <= 2'd0;
            slice_error_code <= 3'd0;
            record_done <= 1'b0;
        end else begin
            slice_done <= stream_done | overrun;
            done_slot <= stream_done ? slot : header_slot;
            slice_error <= (alloc_go & ~overflow & header_error) | overrun;
            error_slot <= header_slot;
            slice_error_code <= header_error ? READ_ERROR : OVERRUN;
            record_done <= stream_done;
        end
    end

    assign eng_pop[0] = (current == 2'd0) & (stream_pop | drop_pop | alloc_go);
    assign eng_pop[1] = (current == 2'd1) & (stream_pop | drop_pop | alloc_go);
    assign eng_pop[2] = (current == 2'd2) & (stream_pop | drop_pop | alloc_go);
    assign eng_pop[3] = (current == 2'd3) & (stream_pop | drop_pop | alloc_go);

    // slice state machine
    always @(posedge clk) begin
        if (!rst_n) begin
            state <= STATE_IDLE;
            current <= 2'd0;
            header_count <= 9'd0;
            header_slot <= 2'd0;
            header_status <= 3'd0;
            next_engine <= 2'd0;
            slot <= 2'd0;
            entries_left <= 9'd0;
            half <= 1'b0;
            block_beat <= 4'd0;
            low_entry <= 128'd0;
            low_valid <= 1'b0;
            burst_beat <= 35'd0;
            burst_beats_left <= 8'd0;
            record_aw_pending <= 1'b0;
            record_addr <= 36'd0;
            record_data <= 128'd0;
            ovf_out_valid <= 1'b0;
            ovf_out_row <= 32'd0;
            ovf_out_lo <= 32'd0;
            ovf_out_hi <= 32'd0;
            ovf_out_slot <= 2'd0;
        end else begin
            case (state)
                STATE_IDLE: begin
                    if (pick_any) begin
                        current <= pick;
                        state <= STATE_ALLOC;
                        header_count <= pick_fields[8:0];
                        header_slot <= pick_fields[10:9];
                        header_status <= pick_fields[13:11];
                    end
                end

                STATE_ALLOC: begin
                    if (alloc_go)
                        next_engine <= current + 2'd1;
                    if (overflow) begin
                        ovf_out_valid <= 1'b1;
                        ovf_out_row <= header_row;
                        ovf_out_lo <= header_lo;
                        ovf_out_hi <= header_hi;
                        ovf_out_slot <= header_slot;
                        state <= STATE_OVF;
                    end else if (place) begin
                        slot <= header_slot;
                        entries_left <= slice_count;
                        half <= entry_next[4];
                        block_beat <= entry_next[8:5];
                        low_valid <= 1'b0;
                        burst_beat <= entry_next[39:5];
                        burst_beats_left <= slice_beats;
                        record_aw_pending <= 1'b1;
                        record_addr <= record_next[39:4];
                        record_data <= {{5'd0, header_error ? READ_ERROR : 3'd0},
                                        job_id[header_slot], {7'd0, slice_count},
                                        entry_number, header_lo, header_row};
                        state <= STATE_STREAM;
                    end else if (overrun) begin
                        entries_left <= slice_count;
                        state <= (slice_count == 9'd0) ? STATE_IDLE : STATE_DROP;
                    end
                end

                STATE_STREAM: begin
                    if (aw_issue) begin
                        // a burst that does not end the slice ends at a 512-byte block
                        if (aw_data_due) begin
                            burst_beat <= {burst_beat[39:9] + 31'd1, 4'd0};
                            burst_beats_left <= burst_beats_left - burst_beats;
                        end else begin
                            record_aw_pending <= 1'b0;
                        end
                    end
                    if (stream_pop) begin
                        entries_left <= entries_left - 9'd1;
                        half <= ~half;
                        if (beat_due) begin
                            block_beat <= block_beat + 4'd1;
                            low_valid <= 1'b0;
                        end else begin
                            low_entry <= head;
                            low_valid <= 1'b1;
                        end
                    end
                    // the next header is chosen while the record goes out
                    if (stream_done) begin
                        if (pick_any) begin
                            current <= pick;
                            state <= STATE_ALLOC;
                            header_count <= pick_fields[8:0];
                            header_slot <= pick_fields[10:9];
                            header_status <= pick_fields[13:11];
                        end else begin
                            state <= STATE_IDLE;
                        end
                    end
                end

                STATE_DROP: begin
                    if (drop_pop)
                        entries_left <= entries_left - 9'd1;
                    if (entries_left == 9'd0)
                        state <= STATE_IDLE;
                end

                STATE_OVF: begin
                    if (ovf_ready) begin
                        ovf_out_valid <= 1'b0;
                        state <= STATE_IDLE;
                    end
                end

                default: state <= STATE_IDLE;
            endcase
        end
    end

    // room between the entries and the records
    always @(posedge clk) begin
        if (!rst_n) begin
            room <= 38'd0;
            stream_first <= 1'b0;
        end else begin
            // room trails the pointers by a cycle, and the next allocation
            // comes at least two cycles after a placement
            room <= {record_next[40], record_next} - {2'b00, entry_next};
            stream_first <= place;
        end
    end

    // allocation pointers, restarted at each copy of the configuration.
    // The slice limit is kept for the halves of an overflowed slice.
    always @(posedge clk) begin
        if (!rst_n) begin
            entry_next <= 36'd0;
            entry_number <= 32'd0;
            record_next <= 37'd0;
            slice_limit <= 9'd256;
        end else if (cfg_load) begin
            slice_limit <= cfg_slice_limit;
            entry_next <= {cfg_c_base, 1'b0};
            entry_number <= 32'd0;
            record_next <= {1'b0, cfg_c_end, 1'b0} - 37'd1;
        end else begin
            if (place)
                record_next <= record_next - 37'd1;
            // entries_left still holds the slice's count in its first cycle
            if (stream_first) begin
                entry_next <= entry_next + {27'd0, entries_left};
                entry_number <= entry_number + {23'd0, entries_left};
            end
        end
    end

    // the record beat follows the slice's entries
    always @(posedge clk) begin
        if (!rst_n)
            record_w_pending <= 1'b0;
        else if (stream_done)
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
            for (s = 0; s < 16; s = s + 1)
                response_slot[s] <= 2'd0;
        end else begin
            if (aw_issue) begin
                response_slot[response_write] <= slot;
                response_write <= response_write + 4'd1;
            end
            if (b_valid)
                response_read <= response_read + 4'd1;
            response_count <= response_count + {4'd0, aw_issue} - {4'd0, b_valid};
        end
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
            for (s = 0; s < 4; s = s + 1)
                order[s] <= 2'd0;
        end else begin
            if (job_open) begin
                order[order_write] <= job_open_slot;
                order_write <= order_write + 2'd1;
            end
            if (complete)
                order_read <= order_read + 2'd1;
            order_count <= order_count + {2'd0, job_open} - {2'd0, complete};
        end
    end

    // job table; the first error of a job is kept
    always @(posedge clk) begin
        if (!rst_n) begin
            job_valid <= 4'd0;
            job_closed <= 4'd0;
            for (s = 0; s < 4; s = s + 1) begin
                job_id[s] <= 8'd0;
                job_slices[s] <= 9'd0;
                job_writes[s] <= 5'd0;
                job_status[s] <= 3'd0;
                job_records[s] <= 20'd0;
            end
        end else begin
            for (s = 0; s < 4; s = s + 1) begin
                job_writes[s] <= job_writes[s]
                               + {4'd0, aw_issue & (slot == s[1:0])}
                               - {4'd0, b_valid & (response_head == s[1:0])};

                if (job_open & (job_open_slot == s[1:0])) begin
                    job_valid[s] <= 1'b1;
                    job_closed[s] <= 1'b0;
                    job_id[s] <= job_open_id;
                    job_slices[s] <= 9'd0;
                    job_status[s] <= 3'd0;
                    job_records[s] <= 20'd0;
                end else begin
                    job_slices[s] <= job_slices[s]
                                   + {8'd0, slice_add & (slice_add_slot == s[1:0])}
                                   - {8'd0, slice_done & (done_slot == s[1:0])};
                    job_records[s] <= job_records[s]
                                    + {19'd0, record_done & (done_slot == s[1:0])};

                    if (job_status[s] == 3'd0) begin
                        if (slice_error & (error_slot == s[1:0]))
                            job_status[s] <= slice_error_code;
                        else if (b_valid & b_error & (response_head == s[1:0]))
                            job_status[s] <= WRITE_ERROR;
                        else if (job_close & (job_close_slot == s[1:0]))
                            job_status[s] <= job_close_status;
                    end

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

    assign job_failed[0] = job_valid[0] & (job_status[0] != 3'd0);
    assign job_failed[1] = job_valid[1] & (job_status[1] != 3'd0);
    assign job_failed[2] = job_valid[2] & (job_status[2] != 3'd0);
    assign job_failed[3] = job_valid[3] & (job_status[3] != 3'd0);
    assign jobs_idle = (job_valid == 4'd0);
    assign job_free = ~&job_valid;

    assign cpl_push = complete;
    assign cpl_word = {job_records[oldest], 1'b0, job_status[oldest], job_id[oldest]};

    assign ovf_valid = ovf_out_valid;
    assign ovf_row = ovf_out_row;
    assign ovf_lo = ovf_out_lo;
    assign ovf_hi = ovf_out_hi;
    assign ovf_slot = ovf_out_slot;
    assign ovf_limit = slice_limit;

    // write channels, registered in the AXI master
    assign aw_valid = aw_due;
    assign aw_addr = aw_data_due ? {burst_beat, 5'd0} : {record_addr[39:5], 5'd0};
    assign aw_len = aw_data_due ? burst_beats - 8'd1 : 8'd0;

    assign w_valid = (stream_pop & beat_due) | record_w_pending;
    assign w_last = record_w_pending | (block_beat == 4'd15) | last_entry;
    assign w_data = record_w_pending ? (record_addr[4] ? {record_data, 128'd0} : {128'd0, record_data})
                                     : (half ? {head, low_entry} : {128'd0, head});
    assign w_strb = record_w_pending ? (record_addr[4] ? {16'hffff, 16'h0000} : {16'h0000, 16'hffff})
                                     : (half ? {16'hffff, {16{low_valid}}} : {16'h0000, 16'hffff});

endmodule
