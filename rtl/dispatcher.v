module dispatcher (
    input  wire         clk,
    input  wire         rst_n,

    // accepted descriptors
    input  wire         job_valid,
    output wire         job_ready,
    input  wire [72:0]  job_data,
    output wire         accept_enable,

    // reads with id 0
    output reg          rd_valid,
    input  wire         rd_ready,
    output reg  [39:0]  rd_addr,
    output reg  [7:0]   rd_len,
    input  wire         rd_beat,
    input  wire [255:0] rd_data,
    input  wire         rd_last,
    input  wire         rd_error,

    // engine tasks, one bus with a valid per engine
    output reg  [3:0]   task_valid,
    input  wire [3:0]   task_ready,
    output reg  [129:0] task_data,

    // job table in the collector
    output reg          job_open,
    output reg  [1:0]   job_open_slot,
    output reg  [7:0]   job_open_id,
    output reg          slice_add,
    output reg  [1:0]   slice_add_slot,
    output reg          job_close,
    output reg  [1:0]   job_close_slot,
    output reg  [2:0]   job_close_status,
    input  wire         ovf_valid,
    output wire         ovf_ready,
    input  wire [31:0]  ovf_row,
    input  wire [31:0]  ovf_lo,
    input  wire [31:0]  ovf_hi,
    input  wire [1:0]   ovf_slot,
    input  wire [8:0]   ovf_limit,
    input  wire [3:0]   job_failed,
    input  wire         jobs_idle,
    input  wire         job_free,
    output reg          copy_strobe,
    output reg  [39:0]  copy_c_base,
    output reg  [39:0]  copy_c_end,

    // cache clear
    output reg          clear_req,
    input  wire         clear_done,

    // configuration copy; the base fields' low bits are dropped by design
    input  wire         cfg_req,
    output reg          cfg_ack,
    output reg          cfg_pull,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [39:0]  cfg_a_ptr,
    input  wire [39:0]  cfg_a_ent,
    input  wire [39:0]  cfg_b_ptr,
    input  wire [39:0]  cfg_b_ent,
    input  wire [39:0]  cfg_c_base,
    input  wire [39:0]  cfg_c_end,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [31:0]  cfg_b_rows,
    input  wire [31:0]  cfg_ncols,
    input  wire [8:0]   cfg_slice_limit
);

    integer i;
    integer j;
    integer t;
    integer r;
    integer c;
    integer k;
    integer q;
    integer p;
    integer e;
    integer n;

    // read kinds in the tag queue
    // 0 row pointers, 1 overflow row pointers, 2 count entries, 3 count b pointers,
    // 4 issue entries, 5 issue b pointers, 6 span entries

    // configuration copy and control

    wire commit_request;

    sync_2ff u_cfg_req_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (cfg_req),
        .q     (commit_request)
    );

    reg [39:2] a_ptr_base;
    reg [39:4] a_ent_base;
    reg [39:2] b_ptr_base;
    reg [39:4] b_ent_base;
    reg [31:0] b_rows;
    reg [31:0] ncols;
    reg [8:0]  slice_limit;

    reg [1:0]  copy_phase;
    reg [1:0]  inval_phase;
    reg [1:0]  quiet_count;

    wire pipeline_empty;
    wire job_take;

    wire all_idle   = pipeline_empty & jobs_idle & (quiet_count == 2'd0);
    wire copy_now   = commit_request & (copy_phase == 2'd0) & !cfg_ack & (inval_phase == 2'd0) & !job_valid & all_idle;
    wire inval_wait = job_valid & job_data[72] & (inval_phase == 2'd0) & !cfg_pull & (copy_phase == 2'd0) & !cfg_ack;
    wire inval_now  = inval_wait & all_idle & !commit_request;

    assign accept_enable = !cfg_pull & (copy_phase == 2'd0) & !cfg_ack & !commit_request;

    always @(posedge clk) begin
        if (!rst_n) begin
            a_ptr_base  <= 38'd0;
            a_ent_base  <= 36'd0;
            b_ptr_base  <= 38'd0;
            b_ent_base  <= 36'd0;
            b_rows      <= 32'd0;
            ncols       <= 32'd0;
            slice_limit <= 9'd256;
            copy_c_base <= 40'd0;
            copy_c_end  <= 40'd0;
            copy_strobe <= 1'b0;
            copy_phase  <= 2'd0;
            inval_phase <= 2'd0;
            clear_req   <= 1'b0;
            cfg_ack     <= 1'b0;
            cfg_pull    <= 1'b1;
        end else begin
            copy_strobe <= 1'b0;
            clear_req   <= 1'b0;

            // copy, clear, then acknowledge
            if (copy_now) begin
                a_ptr_base  <= cfg_a_ptr[39:2];
                a_ent_base  <= cfg_a_ent[39:4];
                b_ptr_base  <= cfg_b_ptr[39:2];
                b_ent_base  <= cfg_b_ent[39:4];
                b_rows      <= cfg_b_rows;
                ncols       <= cfg_ncols;
                slice_limit <= cfg_slice_limit;
                copy_c_base <= {cfg_c_base[39:5], 5'd0};
                copy_c_end  <= {cfg_c_end[39:5], 5'd0};
                copy_strobe <= 1'b1;
                clear_req   <= 1'b1;
                cfg_pull    <= 1'b0;
                copy_phase  <= 2'd1;
            end
            if (copy_phase == 2'd1 && clear_done) begin
                cfg_ack    <= 1'b1;
                copy_phase <= 2'd2;
            end
            if (copy_phase == 2'd2 && !commit_request) begin
                cfg_ack    <= 1'b0;
                copy_phase <= 2'd0;
            end

            // invalidating descriptor
            if (inval_now) begin
                clear_req   <= 1'b1;
                inval_phase <= 2'd1;
            end
            if (inval_phase == 2'd1 && clear_done)
                inval_phase <= 2'd2;
            if (inval_phase == 2'd2 && job_take)
                inval_phase <= 2'd0;
        end
    end

    // job slots and error status

    reg [1:0] next_slot;
    reg [2:0] job_status [0:3];

    wire [3:0] slot_failed;

    assign slot_failed[0] = (job_status[0] != 3'd0) | job_failed[0];
    assign slot_failed[1] = (job_status[1] != 3'd0) | job_failed[1];
    assign slot_failed[2] = (job_status[2] != 3'd0) | job_failed[2];
    assign slot_failed[3] = (job_status[3] != 3'd0) | job_failed[3];

    // error events
    reg       row_fault;
    reg [2:0] row_fault_code;
    reg       entry_fault;
    reg [1:0] entry_fault_slot;
    reg       column_fault;
    reg [1:0] column_fault_slot;
    reg       count_fault;
    reg [1:0] count_fault_slot;
    reg [2:0] count_fault_code;
    reg       overflow_fault;
    reg [2:0] overflow_fault_code;
    reg       issue_fault;
    reg [2:0] issue_fault_code;
    reg       span_fault;

    reg [1:0] row_slot_now;
    reg [1:0] overflow_slot_now;
    reg [1:0] issue_slot_now;

    reg [2:0] fault_code [0:3];

    always @(*) begin
        for (i = 0; i < 4; i = i + 1) begin
            fault_code[i] = 3'd0;
            if (row_fault && row_slot_now == i[1:0])
                fault_code[i] = row_fault_code;
            else if (entry_fault && entry_fault_slot == i[1:0])
                fault_code[i] = 3'd1;
            else if (column_fault && column_fault_slot == i[1:0])
                fault_code[i] = 3'd3;
            else if (count_fault && count_fault_slot == i[1:0])
                fault_code[i] = count_fault_code;
            else if (overflow_fault && overflow_slot_now == i[1:0])
                fault_code[i] = overflow_fault_code;
            else if (issue_fault && issue_slot_now == i[1:0])
                fault_code[i] = issue_fault_code;
            else if (span_fault && issue_slot_now == i[1:0])
                fault_code[i] = 3'd1;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            for (j = 0; j < 4; j = j + 1)
                job_status[j] <= 3'd0;
        end else begin
            for (j = 0; j < 4; j = j + 1) begin
                if (job_take && next_slot == j[1:0])
                    job_status[j] <= 3'd0;
                else if (job_status[j] == 3'd0)
                    job_status[j] <= fault_code[j];
            end
        end
    end

    // read requests and the tag queue

    wire        rs_req;
    wire [39:0] rs_addr_req;
    reg         ov_req;
    reg  [39:0] ov_addr;
    reg  [7:0]  ov_info;
    wire        ca_req;
    wire [39:0] ca_addr;
    wire [7:0]  ca_len;
    wire [7:0]  ca_info;
    reg         cb_req;
    reg  [39:0] cb_addr;
    reg  [7:0]  cb_info;
    wire        ia_req;
    wire [39:0] ia_addr;
    wire [7:0]  ia_len;
    wire [7:0]  ia_info;
    reg         ib_req;
    reg  [39:0] ib_addr;
    reg  [7:0]  ib_info;
    reg         sb_req;
    reg  [39:0] sb_addr;
    reg  [7:0]  sb_info;

    reg  [10:0] tag_mem [0:15];
    reg  [3:0]  tag_wr;
    reg  [3:0]  tag_rd;
    reg  [4:0]  tag_count;
    reg  [4:0]  count_out;

    wire out_free    = !rd_valid | rd_ready;
    wire issue_slot  = out_free & (tag_count != 5'd16);
    wire count_room  = (count_out < 5'd10);

    // 0 free, 1 count pair, 2 issue pair, 3 overflow pair
    reg  [1:0] pair_lock;

    wire locked   = (pair_lock != 2'd0);
    wire grant_sb = issue_slot & !locked & sb_req;
    wire grant_ib = issue_slot & (locked ? (pair_lock == 2'd2) : (!sb_req & ib_req));
    wire grant_ia = issue_slot & !locked & !sb_req & !ib_req & ia_req;
    wire issue_side = sb_req | ib_req | ia_req;
    wire grant_cb = issue_slot & (locked ? (pair_lock == 2'd1) : (!issue_side & count_room & cb_req));
    wire grant_ca = issue_slot & !locked & !issue_side & count_room & !cb_req & ca_req;
    wire count_side = count_room & (cb_req | ca_req);
    wire grant_ov = issue_slot & (locked ? (pair_lock == 2'd3) : (!issue_side & !count_side & ov_req));
    wire grant_rs = issue_slot & !locked & !issue_side & !count_side & !ov_req & rs_req;
    wire grant_any = grant_sb | grant_ib | grant_ia | grant_cb | grant_ca | grant_ov | grant_rs;

    reg [39:0] grant_addr;
    reg [7:0]  grant_len;
    reg [10:0] grant_tag;

    always @(*) begin
        grant_addr = rs_addr_req;
        grant_len  = 8'd0;
        grant_tag  = {3'd0, 8'd0};
        if (grant_sb) begin
            grant_addr = sb_addr;
            grant_tag  = {3'd6, sb_info};
        end else if (grant_ib) begin
            grant_addr = ib_addr;
            grant_tag  = {3'd5, ib_info};
        end else if (grant_ia) begin
            grant_addr = ia_addr;
            grant_len  = ia_len;
            grant_tag  = {3'd4, ia_info};
        end else if (grant_cb) begin
            grant_addr = cb_addr;
            grant_tag  = {3'd3, cb_info};
        end else if (grant_ca) begin
            grant_addr = ca_addr;
            grant_len  = ca_len;
            grant_tag  = {3'd2, ca_info};
        end else if (grant_ov) begin
            grant_addr = ov_addr;
            grant_tag  = {3'd1, ov_info};
        end
    end

    wire [10:0] head_tag  = tag_mem[tag_rd];
    wire [2:0]  head_kind = head_tag[10:8];
    wire [7:0]  head_info = head_tag[7:0];
    wire        read_done = rd_beat & rd_last;

    always @(posedge clk) begin
        if (!rst_n) begin
            rd_valid  <= 1'b0;
            rd_addr   <= 40'd0;
            rd_len    <= 8'd0;
            tag_wr    <= 4'd0;
            tag_rd    <= 4'd0;
            tag_count <= 5'd0;
            count_out <= 5'd0;
            pair_lock <= 2'd0;
            for (t = 0; t < 16; t = t + 1)
                tag_mem[t] <= 11'd0;
        end else begin
            if (grant_any) begin
                rd_valid        <= 1'b1;
                rd_addr         <= grant_addr;
                rd_len          <= grant_len;
                tag_mem[tag_wr] <= grant_tag;
                tag_wr          <= tag_wr + 4'd1;
            end else if (rd_ready) begin
                rd_valid <= 1'b0;
            end
            if (read_done)
                tag_rd <= tag_rd + 4'd1;
            if (locked && grant_any)
                pair_lock <= 2'd0;
            else if (grant_cb && cb_info[2:0] == 3'd7)
                pair_lock <= 2'd1;
            else if (grant_ib && ib_info[2:0] == 3'd7)
                pair_lock <= 2'd2;
            else if (grant_ov && ov_info[2:0] == 3'd7)
                pair_lock <= 2'd3;
            tag_count <= tag_count + {4'd0, grant_any} - {4'd0, read_done};
            count_out <= count_out + {4'd0, grant_cb | grant_ca}
                         - {4'd0, read_done & (head_kind == 3'd2 || head_kind == 3'd3)};
        end
    end

    // response routing

    reg beat_first;

    always @(posedge clk) begin
        if (!rst_n)
            beat_first <= 1'b1;
        else if (rd_beat)
            beat_first <= rd_last;
    end

    wire resp_rptr  = rd_beat & (head_kind == 3'd0);
    wire resp_optr  = rd_beat & (head_kind == 3'd1);
    wire resp_count = rd_beat & (head_kind == 3'd2);
    wire resp_cptr  = rd_beat & (head_kind == 3'd3);
    wire resp_issue = rd_beat & (head_kind == 3'd4);
    wire resp_iptr  = rd_beat & (head_kind == 3'd5);
    wire resp_span  = rd_beat & (head_kind == 3'd6);

    // pointer pair of a b row or an overflow row; offset 7 takes two reads
    wire [2:0]  pair_offset = head_info[2:0];
    wire        pair_second = head_info[3];
    wire [31:0] pair_low    = rd_data[{pair_offset, 5'd0} +: 32];
    wire [31:0] pair_high   = rd_data[{pair_offset + 3'd1, 5'd0} +: 32];
    wire        pair_split  = !pair_second & (pair_offset == 3'd7);

    // one decoder for every pair; the arbiter keeps the two reads of a split pair back to back
    reg  [31:0] pair_half;
    reg         pair_half_error;
    reg  [31:0] pair_start;
    reg  [31:0] pair_end;
    reg         pair_error;

    reg         cp_valid;
    reg  [1:0]  cp_slot;
    reg  [1:0]  cp_entry;
    reg         ip_valid;
    reg  [2:0]  ip_index;
    reg         op_valid;

    wire [31:0] cp_start = pair_start;
    wire [31:0] cp_end   = pair_end;
    wire        cp_error = pair_error;
    wire [31:0] ip_start = pair_start;
    wire [31:0] ip_end   = pair_end;
    wire        ip_error = pair_error;
    wire [31:0] op_start = pair_start;
    wire [31:0] op_end   = pair_end;
    wire        op_error = pair_error;

    wire        resp_pair = resp_cptr | resp_iptr | resp_optr;

    always @(posedge clk) begin
        if (!rst_n) begin
            pair_half       <= 32'd0;
            pair_half_error <= 1'b0;
            pair_start      <= 32'd0;
            pair_end        <= 32'd0;
            pair_error      <= 1'b0;
            cp_valid        <= 1'b0;
            cp_slot         <= 2'd0;
            cp_entry        <= 2'd0;
            ip_valid        <= 1'b0;
            ip_index        <= 3'd0;
            op_valid        <= 1'b0;
        end else begin
            cp_valid <= resp_cptr & !pair_split;
            ip_valid <= resp_iptr & !pair_split;
            op_valid <= resp_optr & !pair_split;

            if (resp_cptr) begin
                cp_slot  <= head_info[5:4];
                cp_entry <= head_info[7:6];
            end
            if (resp_iptr)
                ip_index <= head_info[6:4];

            if (resp_pair) begin
                if (pair_split) begin
                    pair_half       <= rd_data[255:224];
                    pair_half_error <= rd_error;
                end else if (pair_second) begin
                    pair_start <= pair_half;
                    pair_end   <= rd_data[31:0];
                    pair_error <= pair_half_error | rd_error;
                end else begin
                    pair_start <= pair_low;
                    pair_end   <= pair_high;
                    pair_error <= rd_error;
                end
            end
        end
    end

    // row walk: a_ptr pairs of the accepted job

    reg         rs_busy;
    reg         rs_close;
    reg  [1:0]  rs_slot;
    reg  [31:0] rs_row;
    reg  [31:0] rs_rows_left;
    reg  [32:0] rs_ptrs_left;
    reg  [39:0] rs_addr;
    reg  [2:0]  rs_lane;
    reg         rs_have_prev;
    reg  [31:0] rs_prev;
    reg         rs_wait;
    reg         rs_full;
    reg [255:0] rs_beat;
    reg  [2:0]  open_gap;

    reg         row_valid;
    reg         row_close;
    reg  [1:0]  row_slot;
    reg  [31:0] row_index;
    reg  [31:0] row_start;
    reg  [31:0] row_end;
    wire        row_take;

    assign job_ready = job_valid & !cfg_pull & (copy_phase == 2'd0) & !cfg_ack & !rs_busy & job_free
                       & (open_gap == 3'd0) & (!job_data[72] | (inval_phase == 2'd2));
    assign job_take  = job_valid & job_ready;

    wire [39:2] rs_first_addr = a_ptr_base[39:2] + {6'd0, job_data[31:0]};
    wire        rs_stop       = rs_close | slot_failed[rs_slot];
    wire        row_free      = !row_valid | row_take;
    wire [31:0] rs_pointer    = rs_beat[{rs_lane, 5'd0} +: 32];
    wire        rs_consume    = rs_busy & !rs_stop & rs_full & row_free;
    wire        rs_malformed  = rs_have_prev & (rs_pointer < rs_prev);
    wire        rs_emit       = rs_consume & rs_have_prev & !rs_malformed;
    wire        rs_finish     = rs_busy & rs_stop & !rs_wait & row_free;

    assign rs_req      = rs_busy & !rs_stop & !rs_wait & !rs_full & (rs_ptrs_left != 33'd0);
    assign rs_addr_req = rs_addr;

    always @(*) begin
        row_fault      = 1'b0;
        row_fault_code = 3'd0;
        row_slot_now   = rs_slot;
        if (resp_rptr && rd_error) begin
            row_fault      = 1'b1;
            row_fault_code = 3'd1;
        end else if (rs_consume && rs_malformed) begin
            row_fault      = 1'b1;
            row_fault_code = 3'd3;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            rs_busy      <= 1'b0;
            rs_close     <= 1'b0;
            rs_slot      <= 2'd0;
            rs_row       <= 32'd0;
            rs_rows_left <= 32'd0;
            rs_ptrs_left <= 33'd0;
            rs_addr      <= 40'd0;
            rs_lane      <= 3'd0;
            rs_have_prev <= 1'b0;
            rs_prev      <= 32'd0;
            rs_wait      <= 1'b0;
            rs_full      <= 1'b0;
            rs_beat      <= 256'd0;
            next_slot    <= 2'd0;
            open_gap     <= 3'd0;
            quiet_count  <= 2'd0;
            job_open     <= 1'b0;
            job_open_slot <= 2'd0;
            job_open_id  <= 8'd0;
            row_valid    <= 1'b0;
            row_close    <= 1'b0;
            row_slot     <= 2'd0;
            row_index    <= 32'd0;
            row_start    <= 32'd0;
            row_end      <= 32'd0;
        end else begin
            job_open <= 1'b0;
            if (open_gap != 3'd0)
                open_gap <= open_gap - 3'd1;
            if (job_open || job_close)
                quiet_count <= 2'd3;
            else if (quiet_count != 2'd0)
                quiet_count <= quiet_count - 2'd1;

            if (row_take)
                row_valid <= 1'b0;

            // accept and open
            if (job_take) begin
                job_open      <= 1'b1;
                job_open_slot <= next_slot;
                job_open_id   <= job_data[71:64];
                next_slot     <= next_slot + 2'd1;
                open_gap      <= 3'd4;
                rs_busy       <= 1'b1;
                rs_slot       <= next_slot;
                rs_row        <= job_data[31:0];
                rs_rows_left  <= job_data[63:32];
                rs_ptrs_left  <= (job_data[63:32] == 32'd0) ? 33'd0 : {1'b0, job_data[63:32]} + 33'd1;
                rs_close      <= (job_data[63:32] == 32'd0);
                rs_addr       <= {rs_first_addr[39:5], 5'd0};
                rs_lane       <= rs_first_addr[4:2];
                rs_have_prev  <= 1'b0;
            end

            if (rs_req && grant_rs)
                rs_wait <= 1'b1;

            if (resp_rptr) begin
                rs_wait <= 1'b0;
                rs_full <= !rd_error;
                rs_beat <= rd_data;
                if (rd_error)
                    rs_close <= 1'b1;
            end

            // one pointer a cycle
            if (rs_consume) begin
                if (rs_malformed) begin
                    rs_close <= 1'b1;
                    rs_full  <= 1'b0;
                end else begin
                    rs_have_prev <= 1'b1;
                    rs_prev      <= rs_pointer;
                    rs_ptrs_left <= rs_ptrs_left - 33'd1;
                    rs_lane      <= rs_lane + 3'd1;
                    if (rs_lane == 3'd7 || rs_ptrs_left == 33'd1) begin
                        rs_full <= 1'b0;
                        rs_addr <= rs_addr + 40'd32;
                    end
                    if (rs_emit) begin
                        rs_row       <= rs_row + 32'd1;
                        rs_rows_left <= rs_rows_left - 32'd1;
                        if (rs_rows_left == 32'd1)
                            rs_close <= 1'b1;
                        row_valid <= 1'b1;
                        row_close <= 1'b0;
                        row_slot  <= rs_slot;
                        row_index <= rs_row;
                        row_start <= rs_prev;
                        row_end   <= rs_pointer;
                    end
                end
            end

            // close marker ends the job's rows
            if (rs_finish) begin
                rs_busy   <= 1'b0;
                rs_close  <= 1'b0;
                rs_full   <= 1'b0;
                row_valid <= 1'b1;
                row_close <= 1'b1;
                row_slot  <= rs_slot;
            end
        end
    end

    // window pointers

    reg  [8:0] win_alloc;
    reg  [8:0] win_head;
    reg  [8:0] win_written;
    wire       release_valid;
    wire [8:0] release_count;

    // count front: a entries of each row into the window

    reg         cf_busy;
    reg  [39:0] cf_addr;
    reg  [31:0] cf_beats;
    reg         cf_first;
    reg         cf_odd_start;
    reg         cf_odd_end;
    reg  [1:0]  cf_slot;

    reg         crf_close [0:3];
    reg  [31:0] crf_row   [0:3];
    reg  [31:0] crf_start [0:3];
    reg  [31:0] crf_end   [0:3];
    reg  [1:0]  crf_slot  [0:3];
    reg  [8:0]  crf_base  [0:3];
    reg  [31:0] crf_beats [0:3];
    reg  [4:0]  crf_reads [0:3];
    reg  [2:0]  crf_wr;
    reg  [2:0]  crf_reader;
    reg  [2:0]  crf_head;

    wire        crf_room = (crf_wr - crf_head) != 3'd4;
    assign      row_take = row_valid & !cf_busy & crf_room;

    wire [39:5] row_entry_addr = a_ent_base[39:5] + {4'd0, row_start[31:1]} + {34'd0, a_ent_base[4] & row_start[0]};
    wire [31:0] row_end_beat   = {1'b0, row_end[31:1]} + {31'd0, row_end[0]};
    wire [31:0] row_beats      = (row_end > row_start) ? row_end_beat - {1'b0, row_start[31:1]} : 32'd0;

    wire [8:0]  win_used  = win_alloc - win_head;
    wire [8:0]  win_room  = 9'd256 - win_used;
    wire [7:0]  ca_page   = 8'd128 - {1'b0, cf_addr[11:5]};
    wire [3:0]  ca_beats  = (cf_beats[31:3] == 29'd0 && {24'd0, cf_beats[7:0]} <= {24'd0, ca_page}) ? cf_beats[3:0] :
                            ((ca_page < 8'd8) ? ca_page[3:0] : 4'd8);
    wire        ca_final  = (cf_beats == {28'd0, ca_beats});

    assign ca_req  = cf_busy & (win_room >= {4'd0, ca_beats, 1'b0});
    assign ca_addr = cf_addr;
    assign ca_len  = {4'd0, ca_beats - 4'd1};
    assign ca_info = {4'd0, cf_slot, ca_final & cf_odd_end, cf_first & cf_odd_start};

    always @(posedge clk) begin
        if (!rst_n) begin
            cf_busy      <= 1'b0;
            cf_addr      <= 40'd0;
            cf_beats     <= 32'd0;
            cf_first     <= 1'b0;
            cf_odd_start <= 1'b0;
            cf_odd_end   <= 1'b0;
            cf_slot      <= 2'd0;
            win_alloc    <= 9'd0;
            crf_wr       <= 3'd0;
            for (r = 0; r < 4; r = r + 1) begin
                crf_close[r] <= 1'b0;
                crf_row[r]   <= 32'd0;
                crf_start[r] <= 32'd0;
                crf_end[r]   <= 32'd0;
                crf_slot[r]  <= 2'd0;
                crf_base[r]  <= 9'd0;
                crf_beats[r] <= 32'd0;
            end
        end else begin
            if (row_take) begin
                crf_close[crf_wr[1:0]] <= row_close;
                crf_row[crf_wr[1:0]]   <= row_index;
                crf_start[crf_wr[1:0]] <= row_start;
                crf_end[crf_wr[1:0]]   <= row_end;
                crf_slot[crf_wr[1:0]]  <= row_slot;
                crf_base[crf_wr[1:0]]  <= win_alloc;
                crf_beats[crf_wr[1:0]] <= row_close ? 32'd0 : row_beats;
                crf_wr                 <= crf_wr + 3'd1;
                cf_busy      <= !row_close & (row_beats != 32'd0);
                cf_addr      <= {row_entry_addr[39:5], 5'd0};
                cf_beats     <= row_beats;
                cf_first     <= 1'b1;
                cf_odd_start <= row_start[0];
                cf_odd_end   <= row_end[0];
                cf_slot      <= row_slot;
            end
            if (grant_ca) begin
                cf_addr   <= cf_addr + {31'd0, ca_beats, 5'd0};
                cf_beats  <= cf_beats - {28'd0, ca_beats};
                cf_first  <= 1'b0;
                win_alloc <= win_alloc + {4'd0, ca_beats, 1'b0};
                if (ca_final)
                    cf_busy <= 1'b0;
            end
        end
    end

    // lookahead window

    wire        la_fetch;
    wire [7:0]  la_fetch_word;
    wire        la_fetch_ready;
    wire [63:0] la_fetch_data;
    wire        la_clear;
    wire        la_probe;
    wire [7:0]  la_probe_slot;
    wire [31:0] la_probe_col;
    wire [7:0]  la_code_slot;
    wire [2:0]  la_code;

    lookahead u_lookahead (
        .clk           (clk),
        .rst_n         (rst_n),
        .enter_valid   (resp_count),
        .enter_word    (win_written[8:1]),
        .enter_col0    (rd_data[31:0]),
        .enter_col1    (rd_data[159:128]),
        .fetch_valid   (la_fetch),
        .fetch_word    (la_fetch_word),
        .fetch_ready   (la_fetch_ready),
        .fetch_data    (la_fetch_data),
        .clear_valid   (la_clear),
        .clear_word    (la_fetch_word[6:0]),
        .probe_valid   (la_probe),
        .probe_slot    (la_probe_slot),
        .probe_col     (la_probe_col),
        .release_valid (release_valid),
        .release_head  (win_head[7:0]),
        .release_count (release_count),
        .code_slot     (la_code_slot),
        .code          (la_code)
    );

    always @(*) begin
        entry_fault      = resp_count & rd_error;
        entry_fault_slot = head_info[3:2];
    end

    always @(posedge clk) begin
        if (!rst_n)
            win_written <= 9'd0;
        else if (resp_count)
            win_written <= win_written + 9'd2;
    end

    // count reader: window columns to b pointer reads

    reg         cr_active;
    reg  [31:0] cr_words;
    reg  [8:0]  cr_slot;
    reg         cr_first;
    reg  [4:0]  cr_reads;
    reg  [1:0]  cr_phase;
    reg         cr_lane;
    reg  [31:0] cr_col0;
    reg  [31:0] cr_col1;
    reg         cr_use0;
    reg         cr_use1;

    wire [1:0]  cr_entry    = crf_reader[1:0];
    wire        cr_pending  = (crf_reader != crf_wr);
    wire        cr_overlong = (crf_beats[cr_entry] > 32'd128);
    wire [31:0] cr_col      = cr_lane ? cr_col1 : cr_col0;
    wire        cr_use      = cr_lane ? cr_use1 : cr_use0;
    wire [39:2] cr_ptr_addr = b_ptr_base[39:2] + {6'd0, cr_col};
    wire        cr_written  = (win_written != cr_slot);
    wire        cr_lane_go  = cr_active & (cr_phase == 2'd2) & !cb_req
                              & (!cr_lane | !cr_overlong | (win_head == cr_slot));
    wire        cr_read_go  = cr_lane_go & cr_use & !slot_failed[crf_slot[cr_entry]] & (cr_col < b_rows);
    wire        cr_word_end = cr_lane_go & cr_lane;
    wire        cr_entry_end = cr_word_end & (cr_words == 32'd1);
    wire        cr_skip     = !cr_active & cr_pending & (crf_close[cr_entry] | (crf_beats[cr_entry] == 32'd0));
    wire [4:0]  cr_reads_next = cr_reads + {4'd0, cr_read_go};

    assign la_fetch      = cr_active & (cr_phase == 2'd0) & cr_written & la_fetch_ready;
    assign la_fetch_word = cr_slot[8:1];
    assign la_clear      = cr_active & (cr_phase == 2'd1);
    assign la_probe      = cr_lane_go & cr_use;
    assign la_probe_slot = cr_slot[7:0] + {7'd0, cr_lane};
    assign la_probe_col  = cr_col;

    always @(*) begin
        column_fault      = cr_lane_go & cr_use & !slot_failed[crf_slot[cr_entry]] & !(cr_col < b_rows);
        column_fault_slot = crf_slot[cr_entry];
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            cr_active  <= 1'b0;
            cr_words   <= 32'd0;
            cr_slot    <= 9'd0;
            cr_first   <= 1'b0;
            cr_reads   <= 5'd0;
            cr_phase   <= 2'd0;
            cr_lane    <= 1'b0;
            cr_col0    <= 32'd0;
            cr_col1    <= 32'd0;
            cr_use0    <= 1'b0;
            cr_use1    <= 1'b0;
            crf_reader <= 3'd0;
            cb_req     <= 1'b0;
            cb_addr    <= 40'd0;
            cb_info    <= 8'd0;
            for (c = 0; c < 4; c = c + 1)
                crf_reads[c] <= 5'd0;
        end else begin
            if (cr_skip) begin
                crf_reads[cr_entry] <= 5'd0;
                crf_reader          <= crf_reader + 3'd1;
            end else if (!cr_active && cr_pending) begin
                cr_active <= 1'b1;
                cr_words  <= crf_beats[cr_entry];
                cr_slot   <= crf_base[cr_entry];
                cr_first  <= 1'b1;
                cr_reads  <= 5'd0;
                cr_phase  <= 2'd0;
            end

            if (la_fetch)
                cr_phase <= 2'd1;

            if (cr_active && cr_phase == 2'd1) begin
                cr_col0  <= la_fetch_data[31:0];
                cr_col1  <= la_fetch_data[63:32];
                cr_use0  <= !(cr_first & crf_start[cr_entry][0]);
                cr_use1  <= !((cr_words == 32'd1) & crf_end[cr_entry][0]);
                cr_lane  <= 1'b0;
                cr_phase <= 2'd2;
            end

            if (cr_lane_go) begin
                cr_lane  <= 1'b1;
                cr_reads <= cr_reads_next;
                if (cr_read_go) begin
                    cb_req  <= 1'b1;
                    cb_addr <= {cr_ptr_addr[39:5], 5'd0};
                    cb_info <= {cr_entry, crf_slot[cr_entry], 1'b0, cr_ptr_addr[4:2]};
                end
            end

            if (cr_word_end) begin
                cr_words <= cr_words - 32'd1;
                cr_slot  <= cr_slot + 9'd2;
                cr_first <= 1'b0;
                cr_phase <= 2'd0;
                if (cr_entry_end) begin
                    cr_active           <= 1'b0;
                    crf_reads[cr_entry] <= cr_reads_next;
                    crf_reader          <= crf_reader + 3'd1;
                end
            end

            // second read of a pair across beats
            if (grant_cb) begin
                if (cb_info[2:0] == 3'd7 && !cb_info[3]) begin
                    cb_addr    <= cb_addr + 40'd32;
                    cb_info[3] <= 1'b1;
                end else begin
                    cb_req <= 1'b0;
                end
            end
        end
    end

    // product count of each row

    reg  [31:0] crf_sum  [0:3];
    reg  [4:0]  crf_seen [0:3];
    reg  [2:0]  crf_count;

    // each pair names its row's entry, so rows without reads never confuse the count
    wire [1:0]  cc_entry   = crf_count[1:0];
    wire        cc_done    = (crf_count != crf_reader) & (crf_seen[cc_entry] == crf_reads[cc_entry]);
    wire [1:0]  ch_entry   = crf_head[1:0];
    wire        ch_ready   = (crf_head != crf_count);
    wire [32:0] cp_length  = {1'b0, cp_end} - {1'b0, cp_start};
    wire        cp_bad     = cp_length[32];
    wire        cp_add     = cp_valid & !cp_bad;
    wire [32:0] cp_total   = {1'b0, crf_sum[cp_entry]} + {1'b0, cp_length[31:0]};

    always @(*) begin
        count_fault      = cp_valid & (cp_error | cp_bad);
        count_fault_slot = cp_slot;
        count_fault_code = cp_error ? 3'd1 : 3'd3;
    end

    // slice queue
    reg         sq_overflow [0:1];
    reg         sq_close    [0:1];
    reg  [31:0] sq_row      [0:1];
    reg  [31:0] sq_start    [0:1];
    reg  [31:0] sq_end      [0:1];
    reg  [1:0]  sq_slot     [0:1];
    reg  [8:0]  sq_pos      [0:1];
    reg  [8:0]  sq_free     [0:1];
    reg         sq_window   [0:1];
    reg  [31:0] sq_count    [0:1];
    reg  [31:0] sq_hi       [0:1];
    reg  [8:0]  sq_limit    [0:1];
    reg         sq_forced   [0:1];
    reg  [1:0]  sq_wr;
    reg  [1:0]  sq_rd;

    wire        sq_room = (sq_wr - sq_rd) != 2'd2;
    wire        sq_any  = (sq_wr != sq_rd);
    wire        sq_pop;

    reg         ov_busy;
    reg         ov_done;
    reg  [31:0] ov_row;
    reg  [31:0] ov_lo;
    reg  [31:0] ov_hi;
    reg  [1:0]  ov_slot;
    reg  [8:0]  ov_limit;
    reg  [31:0] ov_start;
    reg  [31:0] ov_end;
    reg         ov_forced;

    wire        ov_push  = ov_done & sq_room;
    wire        ch_push  = ch_ready & sq_room & !ov_done;
    wire        ch_long  = (crf_beats[ch_entry] > 32'd128);
    always @(posedge clk) begin
        if (!rst_n) begin
            crf_count <= 3'd0;
            crf_head  <= 3'd0;
            for (k = 0; k < 4; k = k + 1) begin
                crf_sum[k]  <= 32'd0;
                crf_seen[k] <= 5'd0;
            end
        end else begin
            if (row_take) begin
                crf_sum[crf_wr[1:0]]  <= 32'd0;
                crf_seen[crf_wr[1:0]] <= 5'd0;
            end
            if (cp_valid)
                crf_seen[cp_entry] <= crf_seen[cp_entry] + 5'd1;
            if (cp_add)
                crf_sum[cp_entry] <= cp_total[32] ? 32'hffffffff : cp_total[31:0];
            if (cc_done)
                crf_count <= crf_count + 3'd1;
            if (ch_push)
                crf_head <= crf_head + 3'd1;
        end
    end

    // overflow reports: reread the row pointers

    wire [39:2] ov_first_addr = a_ptr_base[39:2] + {6'd0, ovf_row};
    wire        ovf_take      = ovf_valid & !ov_busy;
    wire        ov_bad        = (op_end < op_start);

    assign ovf_ready = !ov_busy;

    always @(*) begin
        overflow_fault      = op_valid & (op_error | ov_bad);
        overflow_fault_code = op_error ? 3'd1 : 3'd3;
        overflow_slot_now   = ov_slot;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            ov_busy   <= 1'b0;
            ov_done   <= 1'b0;
            ov_row    <= 32'd0;
            ov_lo     <= 32'd0;
            ov_hi     <= 32'd0;
            ov_slot   <= 2'd0;
            ov_limit  <= 9'd0;
            ov_start  <= 32'd0;
            ov_end    <= 32'd0;
            ov_forced <= 1'b0;
            ov_req    <= 1'b0;
            ov_addr   <= 40'd0;
            ov_info   <= 8'd0;
        end else begin
            if (ovf_take) begin
                ov_busy  <= 1'b1;
                ov_row   <= ovf_row;
                ov_lo    <= ovf_lo;
                ov_hi    <= ovf_hi;
                ov_slot  <= ovf_slot;
                ov_limit <= ovf_limit;
                ov_req   <= 1'b1;
                ov_addr  <= {ov_first_addr[39:5], 5'd0};
                ov_info  <= {5'd0, ov_first_addr[4:2]};
            end
            if (grant_ov) begin
                if (ov_info[2:0] == 3'd7 && !ov_info[3]) begin
                    ov_addr    <= ov_addr + 40'd32;
                    ov_info[3] <= 1'b1;
                end else begin
                    ov_req <= 1'b0;
                end
            end
            if (op_valid) begin
                ov_done   <= 1'b1;
                ov_start  <= op_start;
                ov_end    <= op_end;
                ov_forced <= op_error | ov_bad;
            end
            if (ov_push) begin
                ov_done <= 1'b0;
                ov_busy <= 1'b0;
            end
        end
    end

    // slice queue writes
    always @(posedge clk) begin
        if (!rst_n) begin
            sq_wr <= 2'd0;
            for (q = 0; q < 2; q = q + 1) begin
                sq_overflow[q] <= 1'b0;
                sq_close[q]    <= 1'b0;
                sq_row[q]      <= 32'd0;
                sq_start[q]    <= 32'd0;
                sq_end[q]      <= 32'd0;
                sq_slot[q]     <= 2'd0;
                sq_pos[q]      <= 9'd0;
                sq_free[q]     <= 9'd0;
                sq_window[q]   <= 1'b0;
                sq_count[q]    <= 32'd0;
                sq_hi[q]       <= 32'd0;
                sq_limit[q]    <= 9'd0;
                sq_forced[q]   <= 1'b0;
            end
        end else begin
            if (ov_push) begin
                sq_overflow[sq_wr[0]] <= 1'b1;
                sq_close[sq_wr[0]]    <= 1'b0;
                sq_row[sq_wr[0]]      <= ov_row;
                sq_start[sq_wr[0]]    <= ov_start;
                sq_end[sq_wr[0]]      <= ov_end;
                sq_slot[sq_wr[0]]     <= ov_slot;
                sq_pos[sq_wr[0]]      <= 9'd0;
                sq_free[sq_wr[0]]     <= 9'd0;
                sq_window[sq_wr[0]]   <= 1'b0;
                sq_count[sq_wr[0]]    <= ov_lo;
                sq_hi[sq_wr[0]]       <= ov_hi;
                sq_limit[sq_wr[0]]    <= ov_limit;
                sq_forced[sq_wr[0]]   <= ov_forced;
                sq_wr                 <= sq_wr + 2'd1;
            end else if (ch_push) begin
                sq_overflow[sq_wr[0]] <= 1'b0;
                sq_close[sq_wr[0]]    <= crf_close[ch_entry];
                sq_row[sq_wr[0]]      <= crf_row[ch_entry];
                sq_start[sq_wr[0]]    <= crf_start[ch_entry];
                sq_end[sq_wr[0]]      <= crf_end[ch_entry];
                sq_slot[sq_wr[0]]     <= crf_slot[ch_entry];
                sq_pos[sq_wr[0]]      <= crf_base[ch_entry];
                sq_free[sq_wr[0]]     <= ch_long ? 9'd0 : {crf_beats[ch_entry][7:0], 1'b0};
                sq_window[sq_wr[0]]   <= !ch_long;
                sq_count[sq_wr[0]]    <= crf_sum[ch_entry];
                sq_hi[sq_wr[0]]       <= 32'd0;
                sq_limit[sq_wr[0]]    <= slice_limit;
                sq_forced[sq_wr[0]]   <= 1'b0;
                sq_wr                 <= sq_wr + 2'd1;
            end
        end
    end

    // issue front: passes over a row's entries

    reg  [3:0]  if_state;
    reg  [3:0]  if_after;
    reg         if_overflow;
    reg         if_close;
    reg  [31:0] if_row;
    reg  [31:0] if_start;
    reg  [31:0] if_end;
    reg  [1:0]  if_slot;
    reg  [8:0]  if_pos;
    reg  [8:0]  if_free;
    reg         if_window;
    reg  [31:0] if_count;
    reg  [31:0] if_lo;
    reg  [31:0] if_hi;
    reg  [8:0]  if_limit;
    reg         if_forced;
    reg  [31:0] if_width;
    reg  [31:0] if_span_lo;
    reg  [31:0] if_span_hi;
    reg         if_span_error;
    reg  [39:0] if_addr;
    reg  [31:0] if_beats;
    reg         if_first;

    // states: 0 idle, 1 decide, 2 reads, 3 span wait, 4 split check,
    // 5 divide for the slice count, 6 divide for the width, 7 second half, 8 next slice

    // pass queue
    reg  [1:0]  pf_kind    [0:1];
    reg         pf_elems   [0:1];
    reg         pf_close   [0:1];
    reg         pf_add     [0:1];
    reg         pf_window  [0:1];
    reg  [31:0] pf_row     [0:1];
    reg  [31:0] pf_lo      [0:1];
    reg  [31:0] pf_hi      [0:1];
    reg  [8:0]  pf_limit   [0:1];
    reg  [1:0]  pf_slot    [0:1];
    reg  [8:0]  pf_pos     [0:1];
    reg  [8:0]  pf_free    [0:1];
    reg  [1:0]  pf_wr;
    reg  [1:0]  pf_rd;

    wire        pf_room = (pf_wr - pf_rd) != 2'd2;
    wire        pf_any  = (pf_wr != pf_rd);

    reg         pass_push;
    reg  [1:0]  pass_kind;
    reg         pass_elems;
    reg         pass_close;
    reg         pass_add;
    reg  [31:0] pass_lo;
    reg  [31:0] pass_hi;
    reg  [8:0]  pass_free;
    reg  [3:0]  pass_next;
    reg  [3:0]  pass_after;

    wire [31:0] if_mid       = {1'b0, if_lo[31:1]} + {1'b0, if_hi[31:1]} + {31'd0, if_lo[0] & if_hi[0]};
    wire [32:0] if_slice_top = {1'b0, if_lo} + {1'b0, if_width} - 33'd1;
    wire        if_last      = (if_slice_top >= {1'b0, if_span_hi});
    wire        if_has       = (if_end > if_start) & !if_forced;
    wire        if_skip      = slot_failed[if_slot] | (if_count == 32'd0);

    wire        span_done;
    wire [31:0] span_lo;
    wire [31:0] span_hi;
    wire        span_error;

    reg         div_start;
    reg  [31:0] div_dividend;
    reg  [31:0] div_divisor;
    wire        div_done;
    wire [31:0] div_quotient;

    serial_divider u_divider (
        .clk      (clk),
        .rst_n    (rst_n),
        .start    (div_start),
        .dividend (div_dividend),
        .divisor  (div_divisor),
        .done     (div_done),
        .quotient (div_quotient)
    );

    // pass selection
    always @(*) begin
        pass_push  = 1'b0;
        pass_kind  = 2'd0;
        pass_elems = 1'b0;
        pass_close = 1'b0;
        pass_add   = 1'b0;
        pass_lo    = 32'd0;
        pass_hi    = 32'd0;
        pass_free  = 9'd0;
        pass_next  = 4'd0;
        pass_after = 4'd0;
        case (if_state)
            4'd1: begin
                pass_push = pf_room;
                if (if_close) begin
                    pass_close = 1'b1;
                end else if (if_overflow) begin
                    pass_kind  = 2'd2;
                    pass_elems = if_has;
                    pass_add   = 1'b1;
                    pass_lo    = if_lo;
                    pass_hi    = if_mid;
                    pass_next  = if_has ? 4'd2 : 4'd7;
                    pass_after = 4'd7;
                end else if (if_skip) begin
                    pass_free = if_free;
                end else if (if_count <= {23'd0, if_limit}) begin
                    pass_kind  = 2'd2;
                    pass_elems = 1'b1;
                    pass_add   = 1'b1;
                    pass_lo    = 32'd0;
                    pass_hi    = ncols - 32'd1;
                    pass_free  = if_free;
                    pass_next  = 4'd2;
                    pass_after = 4'd0;
                end else begin
                    pass_kind  = 2'd1;
                    pass_elems = 1'b1;
                    pass_next  = 4'd2;
                    pass_after = 4'd3;
                end
            end
            4'd4: begin
                if (if_span_error | slot_failed[if_slot]) begin
                    pass_push = pf_room;
                    pass_free = if_free;
                end
            end
            4'd7: begin
                pass_push  = pf_room;
                pass_kind  = 2'd2;
                pass_elems = if_has;
                pass_lo    = if_mid + 32'd1;
                pass_hi    = if_hi;
                pass_next  = if_has ? 4'd2 : 4'd0;
                pass_after = 4'd0;
            end
            4'd8: begin
                pass_push = pf_room;
                if (slot_failed[if_slot]) begin
                    pass_free = if_free;
                end else begin
                    pass_kind  = 2'd2;
                    pass_elems = 1'b1;
                    pass_add   = 1'b1;
                    pass_lo    = if_lo;
                    pass_hi    = if_last ? if_span_hi : if_slice_top[31:0];
                    pass_free  = if_last ? if_free : 9'd0;
                    pass_next  = 4'd2;
                    pass_after = if_last ? 4'd0 : 4'd8;
                end
            end
            default: begin
                pass_push = 1'b0;
            end
        endcase
    end

    // entry reads of a pass, at most four beats so that the entry queue can take them
    reg  [3:0]  ie_reserved;
    wire [7:0]  ia_page  = 8'd128 - {1'b0, if_addr[11:5]};
    wire [2:0]  ia_beats = (if_beats[31:2] == 30'd0 && {24'd0, if_beats[7:0]} <= {24'd0, ia_page}) ? if_beats[2:0] :
                           ((ia_page < 8'd4) ? ia_page[2:0] : 3'd4);
    wire        ia_final = (if_beats == {29'd0, ia_beats});
    wire        ia_hole_first = if_first & if_start[0];
    wire        ia_hole_last  = ia_final & if_end[0];
    wire [3:0]  ia_need  = {ia_beats, 1'b0};

    assign ia_req  = (if_state == 4'd2) & ({1'b0, ie_reserved} + {1'b0, ia_need} <= 5'd8);
    assign ia_addr = if_addr;
    assign ia_len  = {5'd0, ia_beats - 3'd1};
    assign ia_info = {5'd0, ia_final, ia_hole_last, ia_hole_first};

    wire [39:5] if_entry_addr = a_ent_base[39:5] + {4'd0, if_start[31:1]} + {34'd0, a_ent_base[4] & if_start[0]};
    wire [31:0] if_end_beat   = {1'b0, if_end[31:1]} + {31'd0, if_end[0]};
    wire [31:0] if_row_beats  = if_end_beat - {1'b0, if_start[31:1]};

    assign sq_pop = (if_state == 4'd0) & sq_any;

    always @(posedge clk) begin
        if (!rst_n) begin
            if_state      <= 4'd0;
            if_after      <= 4'd0;
            if_overflow   <= 1'b0;
            if_close      <= 1'b0;
            if_row        <= 32'd0;
            if_start      <= 32'd0;
            if_end        <= 32'd0;
            if_slot       <= 2'd0;
            if_pos        <= 9'd0;
            if_free       <= 9'd0;
            if_window     <= 1'b0;
            if_count      <= 32'd0;
            if_lo         <= 32'd0;
            if_hi         <= 32'd0;
            if_limit      <= 9'd0;
            if_forced     <= 1'b0;
            if_width      <= 32'd0;
            if_span_lo    <= 32'd0;
            if_span_hi    <= 32'd0;
            if_span_error <= 1'b0;
            if_addr       <= 40'd0;
            if_beats      <= 32'd0;
            if_first      <= 1'b0;
            sq_rd         <= 2'd0;
            div_start     <= 1'b0;
            div_dividend  <= 32'd0;
            div_divisor   <= 32'd0;
        end else begin
            div_start <= 1'b0;

            if (sq_pop) begin
                if_overflow <= sq_overflow[sq_rd[0]];
                if_close    <= sq_close[sq_rd[0]];
                if_row      <= sq_row[sq_rd[0]];
                if_start    <= sq_start[sq_rd[0]];
                if_end      <= sq_end[sq_rd[0]];
                if_slot     <= sq_slot[sq_rd[0]];
                if_pos      <= sq_pos[sq_rd[0]];
                if_free     <= sq_free[sq_rd[0]];
                if_window   <= sq_window[sq_rd[0]];
                if_count    <= sq_count[sq_rd[0]];
                if_lo       <= sq_count[sq_rd[0]];
                if_hi       <= sq_hi[sq_rd[0]];
                if_limit    <= sq_limit[sq_rd[0]];
                if_forced   <= sq_forced[sq_rd[0]];
                sq_rd       <= sq_rd + 2'd1;
                if_state    <= 4'd1;
            end

            if (pass_push) begin
                if_state <= pass_next;
                if_after <= pass_after;
                if_addr  <= {if_entry_addr[39:5], 5'd0};
                if_beats <= if_row_beats;
                if_first <= 1'b1;
                if (if_state == 4'd8)
                    if_lo <= pass_hi + 32'd1;
            end

            if (grant_ia) begin
                if_addr  <= if_addr + {32'd0, ia_beats, 5'd0};
                if_beats <= if_beats - {29'd0, ia_beats};
                if_first <= 1'b0;
                if (ia_final)
                    if_state <= if_after;
            end

            // split: span, slice count, then width
            if (if_state == 4'd3 && span_done) begin
                if_span_lo    <= span_lo;
                if_span_hi    <= span_hi;
                if_span_error <= span_error;
                if_state      <= 4'd4;
            end
            if (if_state == 4'd4 && !(if_span_error | slot_failed[if_slot])) begin
                div_start    <= 1'b1;
                div_dividend <= if_count - 32'd1;
                div_divisor  <= {23'd0, if_limit};
                if_state     <= 4'd5;
            end
            if (if_state == 4'd5 && div_done) begin
                div_start    <= 1'b1;
                div_dividend <= if_span_hi - if_span_lo;
                div_divisor  <= div_quotient + 32'd1;
                if_state     <= 4'd6;
            end
            if (if_state == 4'd6 && div_done) begin
                if_width <= div_quotient + 32'd1;
                if_lo    <= if_span_lo;
                if_state <= 4'd8;
            end
        end
    end

    // pass queue writes
    always @(posedge clk) begin
        if (!rst_n) begin
            pf_wr <= 2'd0;
            for (p = 0; p < 2; p = p + 1) begin
                pf_kind[p]   <= 2'd0;
                pf_elems[p]  <= 1'b0;
                pf_close[p]  <= 1'b0;
                pf_add[p]    <= 1'b0;
                pf_window[p] <= 1'b0;
                pf_row[p]    <= 32'd0;
                pf_lo[p]     <= 32'd0;
                pf_hi[p]     <= 32'd0;
                pf_limit[p]  <= 9'd0;
                pf_slot[p]   <= 2'd0;
                pf_pos[p]    <= 9'd0;
                pf_free[p]   <= 9'd0;
            end
        end else if (pass_push) begin
            pf_kind[pf_wr[0]]   <= pass_kind;
            pf_elems[pf_wr[0]]  <= pass_elems;
            pf_close[pf_wr[0]]  <= pass_close;
            pf_add[pf_wr[0]]    <= pass_add;
            pf_window[pf_wr[0]] <= if_window & !if_overflow;
            pf_row[pf_wr[0]]    <= if_row;
            pf_lo[pf_wr[0]]     <= pass_lo;
            pf_hi[pf_wr[0]]     <= pass_hi;
            pf_limit[pf_wr[0]]  <= if_limit;
            pf_slot[pf_wr[0]]   <= if_slot;
            pf_pos[pf_wr[0]]    <= if_pos;
            pf_free[pf_wr[0]]   <= pass_free;
            pf_wr               <= pf_wr + 2'd1;
        end
    end

    // entry queue: a entries of the issue passes, joined with their b rows

    // a beat fills an even and an odd entry; a hole of a partly used beat stays as a skipped entry
    reg  [63:0] ie_value  [0:7];
    reg  [31:0] ie_word   [0:7];
    reg  [23:0] ie_length [0:7];
    reg  [7:0]  ie_error;
    reg  [7:0]  ie_bad;
    reg  [7:0]  ie_filled;
    reg  [7:0]  ie_skip;
    reg  [7:0]  ie_final;
    reg  [3:0]  ie_wr;
    reg  [3:0]  ie_bq;
    reg  [3:0]  ie_rt;

    wire        ie_retire;

    // arriving beat
    wire        ia_hole0  = beat_first & head_info[0];
    wire        ia_hole1  = rd_last & head_info[1];
    wire        ia_end    = rd_last & head_info[2];

    // b pointer request of the next entry
    wire [2:0]  bq_index  = ie_bq[2:0];
    wire        bq_ready  = (ie_bq != ie_wr) & !ib_req;
    wire [31:0] bq_col    = ie_word[bq_index];
    wire [39:2] bq_addr   = b_ptr_base[39:2] + {6'd0, bq_col};
    wire        bq_range  = (bq_col < b_rows);
    wire        bq_live   = bq_ready & !ie_skip[bq_index] & !ie_error[bq_index];
    wire        bq_read   = bq_live & bq_range;
    wire        bq_mark   = bq_live & !bq_range;

    // joined pointer pair
    wire [23:0] ip_length = ip_end[23:0] - ip_start[23:0];
    wire        ip_bad    = (ip_end < ip_start);

    always @(posedge clk) begin
        if (!rst_n) begin
            ie_wr       <= 4'd0;
            ie_bq       <= 4'd0;
            ie_reserved <= 4'd0;
            ib_req      <= 1'b0;
            ib_addr     <= 40'd0;
            ib_info     <= 8'd0;
            ie_error    <= 8'd0;
            ie_bad      <= 8'd0;
            ie_filled   <= 8'd0;
            ie_skip     <= 8'd0;
            ie_final    <= 8'd0;
            for (e = 0; e < 8; e = e + 1) begin
                ie_value[e]  <= 64'd0;
                ie_word[e]   <= 32'd0;
                ie_length[e] <= 24'd0;
            end
        end else begin
            ie_reserved <= ie_reserved + (grant_ia ? ia_need : 4'd0) - {3'd0, ie_retire};

            for (e = 0; e < 8; e = e + 1) begin
                if (resp_issue && ie_wr[2:1] == e[2:1]) begin
                    ie_value[e]  <= e[0] ? rd_data[255:192] : rd_data[127:64];
                    ie_word[e]   <= e[0] ? rd_data[159:128] : rd_data[31:0];
                    ie_error[e]  <= rd_error & !(e[0] ? ia_hole1 : ia_hole0);
                    ie_bad[e]    <= 1'b0;
                    ie_skip[e]   <= e[0] ? ia_hole1 : ia_hole0;
                    ie_filled[e] <= e[0] ? ia_hole1 : ia_hole0;
                    ie_final[e]  <= e[0] & ia_end;
                end
            end
            if (resp_issue)
                ie_wr <= ie_wr + 4'd2;

            if (bq_ready) begin
                ie_bq <= ie_bq + 4'd1;
                if (bq_read) begin
                    ib_req  <= 1'b1;
                    ib_addr <= {bq_addr[39:5], 5'd0};
                    ib_info <= {1'b0, bq_index, 1'b0, bq_addr[4:2]};
                end
            end
            if (bq_mark) begin
                ie_bad[bq_index]    <= 1'b1;
                ie_filled[bq_index] <= 1'b1;
            end
            if (bq_ready && ie_error[bq_index])
                ie_filled[bq_index] <= 1'b1;

            if (grant_ib) begin
                if (ib_info[2:0] == 3'd7 && !ib_info[3]) begin
                    ib_addr    <= ib_addr + 40'd32;
                    ib_info[3] <= 1'b1;
                end else begin
                    ib_req <= 1'b0;
                end
            end

            if (ip_valid) begin
                ie_word[ip_index]   <= ip_start;
                ie_length[ip_index] <= ip_length;
                ie_error[ip_index]  <= ip_error;
                ie_bad[ip_index]    <= ip_bad;
                ie_filled[ip_index] <= 1'b1;
            end
        end
    end

    // pass head: span, slice emission or release

    wire        ph_valid  = pf_any;
    wire [1:0]  ph_kind   = pf_kind[pf_rd[0]];
    wire [1:0]  ph_slot   = pf_slot[pf_rd[0]];

    wire [2:0]  eh_index  = ie_rt[2:0];
    wire        eh_valid  = (ie_rt != ie_bq) & ie_filled[eh_index];
    wire [63:0] eh_value  = ie_value[eh_index];
    wire [31:0] eh_start  = ie_word[eh_index];
    wire [23:0] eh_length = ie_length[eh_index];
    wire        eh_fault  = ie_error[eh_index] | ie_bad[eh_index];
    wire        eh_final  = ie_final[eh_index];
    wire        eh_empty  = ie_skip[eh_index] | (eh_length == 24'd0);
    wire        eh_used   = eh_fault | !eh_empty;

    reg         em_seen_final;
    reg  [8:0]  em_index;
    reg         em_header;
    reg         em_offer;
    reg  [1:0]  em_engine;
    reg  [1:0]  em_next_engine;
    reg         em_hold;

    reg  [31:0] sp_lo;
    reg  [31:0] sp_hi;
    reg         sp_error;
    reg  [4:0]  sp_out;
    reg  [31:0] sp_last;
    reg         sp_second;

    wire        ph_elems_done = !pf_elems[pf_rd[0]] | em_seen_final;
    wire        ph_more       = pf_elems[pf_rd[0]] & !em_seen_final & eh_valid;

    // engine choice, round robin among ready engines from the one after the last slice
    reg  [1:0]  pick_engine;
    reg         pick_any;

    always @(*) begin
        pick_engine = em_next_engine;
        pick_any    = 1'b0;
        for (n = 3; n >= 0; n = n - 1) begin
            if (task_ready[(em_next_engine + n[1:0]) & 2'd3]) begin
                pick_engine = em_next_engine + n[1:0];
                pick_any    = 1'b1;
            end
        end
    end

    // the bus word is loaded only while nothing is offered, so task_ready never steers the data load
    wire        task_free = (task_valid == 4'd0) & !em_offer;

    wire        is_nop   = ph_valid & (ph_kind == 2'd0);
    wire        is_span  = ph_valid & (ph_kind == 2'd1);
    wire        is_issue = ph_valid & (ph_kind == 2'd2);

    // span pass
    wire        sp_take    = is_span & ph_more & (!eh_used | eh_fault | !sb_req);
    wire        sp_reads   = sp_take & eh_used & !eh_fault;
    wire [39:5] sp_addr    = b_ent_base[39:5] + {4'd0, eh_start[31:1]} + {34'd0, b_ent_base[4] & eh_start[0]};
    wire [39:5] sp_last_addr = b_ent_base[39:5] + {4'd0, sp_last[31:1]} + {34'd0, b_ent_base[4] & sp_last[0]};
    assign      span_done  = is_span & ph_elems_done & !sb_req & (sp_out == 5'd0);
    assign      span_lo    = sp_lo;
    assign      span_hi    = sp_hi;
    assign      span_error = sp_error;

    // issue pass: header first, then each entry is held in the bus register until the next one shows whether it is last
    wire        em_head_go  = is_issue & !em_header & task_free & ((ph_more & eh_used) | ph_elems_done);
    wire        em_drop     = is_issue & ph_more & !eh_used;
    wire        em_take     = is_issue & em_header & ph_more & eh_used & !em_hold & task_free;
    wire        em_send     = is_issue & em_header & ph_more & eh_used & em_hold;
    wire        em_end      = is_issue & em_header & ph_elems_done & task_free;

    assign      la_code_slot = pf_pos[pf_rd[0]][7:0] + em_index[7:0];
    wire [2:0]  em_code      = pf_window[pf_rd[0]] ? la_code : 3'd7;
    wire [35:0] em_extent    = b_ent_base[39:4] + {4'd0, eh_start};

    assign      ie_retire = sp_take | em_drop | em_take;

    wire        pass_done = is_nop | span_done | em_end;
    assign      release_valid = (pass_done & (pf_free[pf_rd[0]] != 9'd0)) | (cr_word_end & cr_overlong);
    assign      release_count = cr_word_end & cr_overlong ? 9'd2 : pf_free[pf_rd[0]];

    always @(*) begin
        issue_fault      = ie_retire & is_issue & eh_fault;
        issue_fault_code = ie_error[eh_index] ? 3'd1 : 3'd3;
        issue_slot_now   = ph_slot;
        span_fault       = (sp_take & eh_fault) | (resp_span & rd_error);
    end

    wire [129:0] header_word = {1'b1, 22'd0, pf_limit[pf_rd[0]], ph_slot, pf_hi[pf_rd[0]], pf_lo[pf_rd[0]], pf_row[pf_rd[0]]};
    wire [129:0] entry_word  = eh_fault ? {1'b0, 1'b0, 1'b0, 3'd7, 24'd1, b_ent_base[39:4], 64'd0}
                                        : {1'b0, 1'b0, 1'b0, em_code, eh_length, em_extent, eh_value};
    wire [129:0] dummy_word  = {1'b0, 1'b1, 1'b0, 3'd7, 24'd1, b_ent_base[39:4], 64'd0};

    // span read lane: first entry updates the low column, last entry the high
    wire [31:0] span_col = head_info[0] ? rd_data[159:128] : rd_data[31:0];

    always @(posedge clk) begin
        if (!rst_n) begin
            ie_rt          <= 4'd0;
            pf_rd          <= 2'd0;
            em_seen_final  <= 1'b0;
            em_index       <= 9'd0;
            em_header      <= 1'b0;
            em_offer       <= 1'b0;
            em_engine      <= 2'd0;
            em_next_engine <= 2'd0;
            em_hold        <= 1'b0;
            task_valid     <= 4'd0;
            task_data      <= 130'd0;
            slice_add      <= 1'b0;
            slice_add_slot <= 2'd0;
            job_close      <= 1'b0;
            job_close_slot <= 2'd0;
            job_close_status <= 3'd0;
            sp_lo          <= 32'hffffffff;
            sp_hi          <= 32'd0;
            sp_error       <= 1'b0;
            sp_out         <= 5'd0;
            sp_last        <= 32'd0;
            sp_second      <= 1'b0;
            sb_req         <= 1'b0;
            sb_addr        <= 40'd0;
            sb_info        <= 8'd0;
        end else begin
            slice_add <= 1'b0;
            job_close <= 1'b0;

            task_valid <= task_valid & ~task_ready;

            if (ie_retire) begin
                ie_rt    <= ie_rt + 4'd1;
                em_index <= em_index + 9'd1;
                if (eh_final)
                    em_seen_final <= 1'b1;
            end

            // release and close
            if (is_nop && pf_close[pf_rd[0]]) begin
                job_close        <= 1'b1;
                job_close_slot   <= ph_slot;
                job_close_status <= job_status[ph_slot];
            end

            // span reads
            if (sp_reads) begin
                sb_req    <= 1'b1;
                sb_addr   <= {sp_addr[39:5], 5'd0};
                sb_info   <= {5'd0, eh_length == 24'd1, 1'b1, eh_start[0]};
                sp_second <= (eh_length != 24'd1);
                sp_last   <= eh_start + {8'd0, eh_length} - 32'd1;
            end
            if (grant_sb) begin
                if (sp_second) begin
                    sp_second <= 1'b0;
                    sb_addr   <= {sp_last_addr[39:5], 5'd0};
                    sb_info   <= {5'd0, 1'b1, 1'b0, sp_last[0]};
                end else begin
                    sb_req <= 1'b0;
                end
            end
            sp_out <= sp_out + {4'd0, grant_sb} - {4'd0, resp_span};
            if (resp_span) begin
                if (rd_error)
                    sp_error <= 1'b1;
                if (head_info[1] && span_col < sp_lo)
                    sp_lo <= span_col;
                if (head_info[2] && span_col > sp_hi)
                    sp_hi <= span_col;
            end
            if (sp_take && eh_fault)
                sp_error <= 1'b1;

            // header waits in the bus register until an engine is ready
            if (em_head_go) begin
                task_data      <= header_word;
                em_offer       <= 1'b1;
                em_header      <= 1'b1;
                slice_add      <= pf_add[pf_rd[0]];
                slice_add_slot <= ph_slot;
            end
            if (em_offer && pick_any) begin
                task_valid <= 4'd1 << pick_engine;
                em_engine  <= pick_engine;
                em_offer   <= 1'b0;
            end
            if (em_take) begin
                task_data <= entry_word;
                em_hold   <= 1'b1;
            end
            if (em_send) begin
                task_valid <= 4'd1 << em_engine;
                em_hold    <= 1'b0;
            end
            if (em_end) begin
                task_valid     <= 4'd1 << em_engine;
                em_hold        <= 1'b0;
                em_header      <= 1'b0;
                em_next_engine <= em_engine + 2'd1;
                if (em_hold)
                    task_data[128] <= 1'b1;
                else
                    task_data <= dummy_word;
            end

            // next pass
            if (pass_done) begin
                pf_rd         <= pf_rd + 2'd1;
                em_seen_final <= 1'b0;
                em_index      <= 9'd0;
            end
            if (span_done) begin
                sp_lo    <= 32'hffffffff;
                sp_hi    <= 32'd0;
                sp_error <= 1'b0;
            end
        end
    end

    // window head

    always @(posedge clk) begin
        if (!rst_n)
            win_head <= 9'd0;
        else if (release_valid)
            win_head <= win_head + release_count;
    end

    // nothing queued or in flight

    assign pipeline_empty = !rs_busy & !row_valid & !cf_busy & (crf_wr == crf_head) & !cr_active
                            & !sq_any & (if_state == 4'd0) & !pf_any & (ie_wr == ie_rt)
                            & (tag_count == 5'd0) & !ov_busy & (task_valid == 4'd0)
                            & !cb_req & !ib_req & !sb_req;

endmodule
