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
    output wire [39:0]  rd_addr,
    output wire [7:0]   rd_len,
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
    output reg  [3:0]   mark_push,
    output reg          mark_failed,
    input  wire         slice_done,
    input  wire         ovf_valid,
    input  wire         ovf_full,
    output wire         ovf_ready,
    input  wire [31:0]  ovf_lo,
    input  wire [31:0]  ovf_hi,
    input  wire [31:0]  ovf_mid,
    input  wire [3:0]   job_failed,
    input  wire         jobs_idle,
    input  wire         job_free,
    output reg          copy_strobe,
    output wire [39:0]  copy_c_base,
    output wire [39:0]  copy_c_end,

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

    // used ahead of their own groups
    wire       extra_done;
    wire       ovf_take;
    wire       header_load;
    reg  [7:0] win_used;
    reg  [1:0] ia_jslot;
    reg  [3:0] va_rec;

    // read kinds in the tag queue, with their info bits
    // 0 row pointer (lane), 2 count entries (job slot),
    // 3 b pointer pair kept and counted (job slot, lane), 4 pair counted only,
    // 5 pair kept only, 6 issue values (job slot), 7 span entry (first, last, lane)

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
    reg [2:0]  open_gap;
    reg        idle;

    wire pipeline_empty;
    wire job_take;

    // Idle is registered, so the copy and the clear wait a cycle longer. Only
    // a job taken in the cycle can end an idle spell.
    wire all_idle   = pipeline_empty & jobs_idle & (quiet_count == 2'd0);
    wire copy_now   = commit_request & (copy_phase == 2'd0) & !cfg_ack & (inval_phase == 2'd0) & !job_valid & idle;
    wire inval_wait = job_valid & job_data[72] & (inval_phase == 2'd0) & !cfg_pull & (copy_phase == 2'd0) & !cfg_ack;
    wire inval_now  = inval_wait & idle & !commit_request;

    assign accept_enable = !cfg_pull & (copy_phase == 2'd0) & !cfg_ack & !commit_request;

    // A request that falls before the acknowledge was withdrawn by presetn, and
    // the APB side has forgotten it. It gets no acknowledge (phase 3), so that a
    // request raised during the clear is copied afresh rather than answered.
    wire copy_kept = (copy_phase == 2'd1) & commit_request;

    // The fields are taken on the registered strobe, a cycle after the
    // decision, and by the collector a cycle later still. They stay static
    // until the acknowledge.
    assign copy_c_base = {cfg_c_base[39:5], 5'd0};
    assign copy_c_end  = {cfg_c_end[39:5], 5'd0};

    always @(posedge clk) begin
        if (!rst_n) begin
            slice_limit <= 9'd256;
            copy_phase  <= 2'd0;
            inval_phase <= 2'd0;
            clear_req   <= 1'b0;
            cfg_ack     <= 1'b0;
            cfg_pull    <= 1'b1;
            copy_strobe <= 1'b0;
            idle        <= 1'b0;
        end else begin
            clear_req   <= 1'b0;
            copy_strobe <= copy_now;
            idle        <= all_idle & !job_take;

            // copy, clear, then acknowledge
            if (copy_strobe)
                slice_limit <= cfg_slice_limit;
            if (copy_now) begin
                clear_req   <= 1'b1;
                cfg_pull    <= 1'b0;
                copy_phase  <= 2'd1;
            end
            if (copy_phase[0] && clear_done) begin
                cfg_ack    <= copy_kept;
                copy_phase <= copy_kept ? 2'd2 : 2'd0;
            end else if (copy_phase == 2'd1 && !commit_request) begin
                copy_phase <= 2'd3;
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

    always @(posedge clk) begin
        if (rst_n && idle)
            assert (all_idle);
    end

    // no job reads a base before the first copy
    always @(posedge clk) begin
        if (copy_strobe) begin
            a_ptr_base <= cfg_a_ptr[39:2];
            a_ent_base <= cfg_a_ent[39:4];
            b_ptr_base <= cfg_b_ptr[39:2];
            b_ent_base <= cfg_b_ent[39:4];
            b_rows     <= cfg_b_rows;
            ncols      <= cfg_ncols;
        end
    end

    // job slots and error status

    reg [1:0] next_slot;
    reg [2:0] job_status [0:3];

    // At most one beat fault and one column fault a cycle. They are registered
    // and written into the status a cycle later, and the status seen by the
    // rest of the dispatcher takes them in at once, so it changes in the same
    // cycle as before.
    reg       beat_fault;
    reg [1:0] beat_fault_slot;
    reg [2:0] beat_fault_code;
    wire      column_fault;
    wire [1:0] column_fault_slot;

    reg [3:0] fault_beat_hot;
    reg [2:0] fault_beat_code;
    reg [3:0] fault_column_hot;

    integer f;
    reg [2:0] status_seen [0:3];

    always @(*) begin
        for (f = 0; f < 4; f = f + 1) begin
            status_seen[f] = job_status[f];
            if (job_status[f] == 3'd0 && fault_beat_hot[f])
                status_seen[f] = fault_beat_code;
            else if (job_status[f] == 3'd0 && fault_column_hot[f])
                status_seen[f] = 3'd3;
        end
    end

    wire [3:0] slot_failed;

    assign slot_failed[0] = (status_seen[0] != 3'd0) | job_failed[0];
    assign slot_failed[1] = (status_seen[1] != 3'd0) | job_failed[1];
    assign slot_failed[2] = (status_seen[2] != 3'd0) | job_failed[2];
    assign slot_failed[3] = (status_seen[3] != 3'd0) | job_failed[3];

    always @(posedge clk) begin
        if (!rst_n) begin
            fault_beat_hot   <= 4'd0;
            fault_column_hot <= 4'd0;
            for (i = 0; i < 4; i = i + 1)
                job_status[i] <= 3'd0;
        end else begin
            for (i = 0; i < 4; i = i + 1) begin
                fault_beat_hot[i]   <= beat_fault && beat_fault_slot == i[1:0];
                fault_column_hot[i] <= column_fault && column_fault_slot == i[1:0];
            end
            for (i = 0; i < 4; i = i + 1) begin
                if (job_take && next_slot == i[1:0])
                    job_status[i] <= 3'd0;
                else
                    job_status[i] <= status_seen[i];
            end
        end
    end

    always @(posedge clk)
        fault_beat_code <= beat_fault_code;

    // read arbiter and the tag queue

    reg  [7:0]  tag_mem [0:15];
    reg  [3:0]  tag_wr;
    reg  [3:0]  tag_rd;
    reg  [4:0]  tag_count;
    reg  [39:5] rd_beat_addr;
    reg  [2:0]  rd_beats;

    assign rd_addr = {rd_beat_addr, 5'd0};
    assign rd_len  = {5'd0, rd_beats};

    // A grant goes to the read port, or to a spare entry while the port holds
    // a read that is not taken in the cycle, so the arbiter never waits on
    // rd_ready. The spare moves to the port ahead of any later grant.
    reg         spare_valid;
    reg  [39:5] spare_addr;
    reg  [2:0]  spare_beats;

    wire port_open = !rd_valid | rd_ready;
    wire read_slot = !spare_valid & (tag_count != 5'd16);

    // requests, highest priority first
    wire        cr_lock;
    wire        ia_req;
    wire [39:5] ia_addr_req;
    wire [2:0]  ia_len_req;
    wire        sb_req;
    wire [39:5] sb_addr_req;
    wire [4:0]  sb_info;
    wire        cr_req;
    wire [39:5] cr_addr_req;
    wire [7:0]  cr_tag;
    wire        ca_req;
    wire [39:5] ca_addr_req;
    wire [2:0]  ca_len_req;
    wire [7:0]  ca_tag;
    wire        rw_req;
    wire [39:5] rw_addr_req;
    wire [7:0]  rw_tag;

    wire grant_cr = read_slot & cr_req & (cr_lock | (!ia_req & !sb_req));
    wire grant_rw = read_slot & rw_req & !cr_lock & !ia_req & !sb_req & !cr_req & !ca_req;
    wire free_arb = read_slot & !cr_lock;
    wire grant_ia = free_arb & ia_req;
    wire grant_sb = free_arb & !ia_req & sb_req;
    wire grant_ca = free_arb & !ia_req & !sb_req & !cr_req & ca_req;
    wire grant_any = grant_cr | grant_rw | grant_ia | grant_sb | grant_ca;

    reg [39:5] grant_addr;
    reg [2:0]  grant_len;
    reg [7:0]  grant_tag;

    always @(*) begin
        grant_addr = rw_addr_req;
        grant_len  = 3'd0;
        grant_tag  = rw_tag;
        if (grant_ia) begin
            grant_addr = ia_addr_req;
            grant_len  = ia_len_req;
            grant_tag  = {3'd6, 3'd0, ia_jslot};
        end else if (grant_sb) begin
            grant_addr = sb_addr_req;
            grant_tag  = {3'd7, sb_info};
        end else if (grant_cr) begin
            grant_addr = cr_addr_req;
            grant_tag  = cr_tag;
        end else if (grant_ca) begin
            grant_addr = ca_addr_req;
            grant_len  = ca_len_req;
            grant_tag  = ca_tag;
        end
    end

    // The head of the queue is kept in a register, with its lane one-hot, so
    // the beat decode and the lane select start from flops. A grant into an
    // empty queue, or one emptied by the last beat, goes straight to the head.
    reg  [7:0] head_tag;
    reg  [7:0] lane_hot;
    reg  [7:0] next_hot;
    wire [2:0] head_kind = head_tag[7:5];
    wire [4:0] head_info = head_tag[4:0];
    wire       read_done = rd_beat & rd_last;
    wire [7:0] second_tag = tag_mem[tag_rd + 4'd1];
    wire       head_free  = (tag_count == 5'd0) | ((tag_count == 5'd1) & read_done);
    wire [7:0] head_next  = (grant_any & head_free) ? grant_tag : second_tag;

    always @(posedge clk) begin
        if (!rst_n) begin
            rd_valid    <= 1'b0;
            spare_valid <= 1'b0;
            tag_wr      <= 4'd0;
            tag_rd      <= 4'd0;
            tag_count   <= 5'd0;
        end else begin
            if (port_open)
                rd_valid <= spare_valid | grant_any;
            spare_valid <= !port_open & (spare_valid | grant_any);
            if (grant_any)
                tag_wr <= tag_wr + 4'd1;
            if (read_done)
                tag_rd <= tag_rd + 4'd1;
            tag_count <= tag_count + {4'd0, grant_any} - {4'd0, read_done};
        end
    end

    always @(posedge clk) begin
        if (port_open) begin
            rd_beat_addr <= spare_valid ? spare_addr : grant_addr;
            rd_beats     <= spare_valid ? spare_beats : grant_len;
        end
        if (grant_any) begin
            spare_addr      <= grant_addr;
            spare_beats     <= grant_len;
            tag_mem[tag_wr] <= grant_tag;
        end
        if ((grant_any & head_free) | read_done) begin
            head_tag <= head_next;
            lane_hot <= 8'd1 << head_next[2:0];
            next_hot <= 8'd1 << (head_next[2:0] + 3'd1);
        end
    end

    // beats

    wire beat_ptr   = rd_beat & (head_kind == 3'd0);
    wire beat_count = rd_beat & (head_kind == 3'd2);
    wire beat_pair  = rd_beat & (head_kind == 3'd3 || head_kind == 3'd4 || head_kind == 3'd5);
    wire beat_value = rd_beat & (head_kind == 3'd6);
    wire beat_span  = rd_beat & (head_kind == 3'd7);

    // the head's lane and the one after it select the words one-hot
    reg  [31:0] lane_word;
    reg  [31:0] next_word;
    integer     w;

    always @(*) begin
        lane_word = 32'd0;
        next_word = 32'd0;
        for (w = 0; w < 8; w = w + 1) begin
            lane_word = lane_word | ({32{lane_hot[w]}} & rd_data[32 * w +: 32]);
            next_word = next_word | ({32{next_hot[w]}} & rd_data[32 * w +: 32]);
        end
    end

    // a pair at lane 7 takes two reads, granted back to back
    reg         half_pending;
    reg  [31:0] half_word;
    reg         half_error;

    wire        pair_beat   = beat_pair;
    wire        pair_split  = pair_beat & !half_pending & lane_hot[7];
    wire        pair_done   = pair_beat & !pair_split;
    wire [31:0] pair_start  = half_pending ? half_word : lane_word;
    wire [31:0] pair_end    = half_pending ? rd_data[31:0] : next_word;
    wire        pair_error  = rd_error | (half_pending & half_error);
    wire [32:0] pair_length = {1'b0, pair_end} - {1'b0, pair_start};
    wire        pair_bad    = pair_length[32];

    always @(posedge clk) begin
        if (!rst_n)
            half_pending <= 1'b0;
        else if (pair_beat)
            half_pending <= pair_split;
    end

    always @(posedge clk) begin
        if (pair_split) begin
            half_word  <= lane_word;
            half_error <= rd_error;
        end
    end

    // window memory port: one write a cycle from the beat before, then the
    // issue stream's extent reads, then the count reader's reads

    reg         ws_valid;
    reg  [7:0]  ws_addr;
    reg  [63:0] ws_data;

    wire        is_read;
    wire [7:0]  is_read_addr;
    wire        cr_read;
    wire [7:0]  cr_read_addr;

    wire port_free      = !ws_valid;
    wire grant_is_read  = port_free & is_read;
    wire grant_cr_read  = port_free & !is_read & cr_read;

    reg        mem_we;
    reg [7:0]  mem_addr;
    reg [63:0] mem_wdata;

    always @(*) begin
        mem_we    = 1'b1;
        mem_addr  = ws_addr;
        mem_wdata = ws_data;
        if (!ws_valid) begin
            mem_we = 1'b0;
            if (is_read)
                mem_addr = is_read_addr;
            else
                mem_addr = cr_read_addr;
        end
    end

    wire        mem_ce = ws_valid | is_read | cr_read;
    wire [63:0] mem_rdata;

    wire        la_clear;
    wire [5:0]  la_clear_word;
    wire        la_probe;
    wire [6:0]  la_probe_slot;
    wire [31:0] la_probe_col;
    wire [6:0]  la_code_slot;
    wire [2:0]  la_code;

    lookahead u_lookahead (
        .clk         (clk),
        .rst_n       (rst_n),
        .mem_ce      (mem_ce),
        .mem_we      (mem_we),
        .mem_addr    (mem_addr),
        .mem_wdata   (mem_wdata),
        .mem_rdata   (mem_rdata),
        .flush       (win_used == 8'd0),
        .clear_valid (la_clear),
        .clear_word  (la_clear_word),
        .probe_valid (la_probe),
        .probe_slot  (la_probe_slot),
        .probe_col   (la_probe_col),
        .code_slot   (la_code_slot),
        .code        (la_code)
    );

    // window, extent ring and record ring pointers
    reg  [7:0] win_alloc;
    reg  [7:0] win_fill;
    reg  [7:0] win_head;
    reg  [7:0] ext_alloc;
    reg  [7:0] ext_wr;
    reg  [7:0] ext_head;
    reg  [3:0] rec_wr;
    reg  [3:0] rec_ready;
    reg  [3:0] rec_rd;

    // the window's use is kept in a register, from the pointers' next values
    wire [7:0] ext_used  = ext_alloc - ext_head;
    wire       ext_room  = (ext_used < 8'd128);

    // Beat writes: column pairs and extents. An extent is kept as its pointer
    // pair, so a B row of any length fits; a faulted pair is written as one
    // whose end lies below its start.
    wire        store_pair = pair_done & (head_kind == 3'd3 || head_kind == 3'd5);

    always @(posedge clk) begin
        if (!rst_n)
            ws_valid <= 1'b0;
        else
            ws_valid <= beat_count | store_pair;
    end

    always @(posedge clk) begin
        if (beat_count) begin
            ws_addr <= {2'b10, win_fill[6:1]};
            ws_data <= {rd_data[159:128], rd_data[31:0]};
        end else begin
            ws_addr <= {1'b0, ext_wr[6:0]};
            ws_data <= pair_error ? 64'd1 : {pair_end, pair_start};
        end
    end

    // row walker: pointer reads a few rows ahead, one token a row for the count front

    reg  [1:0]  is_jslot;
    reg  [1:0]  rw_slot;
    reg         rw_have;
    reg         rw_busy;
    reg         rw_stop;
    reg         rw_dead;
    reg  [2:0]  rw_out;
    reg  [37:0] rw_word;
    reg  [32:0] rw_left;
    reg  [31:0] rw_prev;
    reg  [31:0] cf_row;

    // tokens: 0 row, 1 close, 3 empty row; each with the row's end pointer,
    // and the head's start pointer is the end of the token before it
    reg  [1:0]  tk_mem [0:3];
    reg  [31:0] tk_end [0:3];
    reg  [31:0] tk_start;
    reg  [2:0]  tk_wr;
    reg  [2:0]  tk_rd;

    wire [2:0]  tk_count = tk_wr - tk_rd;
    wire        rr_valid = (tk_count != 3'd0);
    wire [1:0]  rr_kind  = tk_mem[tk_rd[1:0]];
    wire [31:0] rr_end   = tk_end[tk_rd[1:0]];

    reg         ovf_busy;
    reg  [6:0]  flight;

    // Slices of a split row leave only while fewer than four slices are in
    // flight, reports in the collector included, so its queue of four always
    // has room for an overflow.
    wire        flight_room  = (flight < 7'd4);
    wire        reports_only = ovf_full & (flight == 7'd4);

    wire cf_take;
    wire empty_take;

    assign ovf_ready = ovf_take;

    assign job_ready = job_valid & !cfg_pull & (copy_phase == 2'd0) & !cfg_ack & !rw_busy & !rr_valid & job_free
                       & (open_gap == 3'd0) & (!job_data[72] | (inval_phase == 2'd2));
    assign job_take  = job_valid & job_ready;

    reg         rw_room;

    wire        ptr_req   = rw_busy & !rw_stop & (rw_left != 33'd0) & rw_room & !slot_failed[rw_slot];
    wire        rw_close  = rw_busy & (rw_stop | (rw_left == 33'd0)) & (rw_out == 3'd0) & (tk_count != 3'd4);

    // Each read in flight may bring a token. The room for another read is
    // registered. It counts a pointer beat as a token and leaves out the
    // tokens taken in the cycle, so it can stay low a cycle too long but never
    // lets too many reads out.
    wire [3:0]  rw_tokens   = {1'b0, tk_count} + {1'b0, rw_out} + {3'd0, rw_close};
    wire        rw_room_one = (rw_tokens < 4'd3);
    wire        rw_room_any = (rw_tokens < 4'd4);

    assign rw_req      = ptr_req;
    assign rw_addr_req = rw_word[37:3];
    assign rw_tag      = {5'b00000, rw_word[2:0]};

    wire rw_bad      = rd_error | (rw_have & (lane_word < rw_prev));
    wire rw_take_ptr = beat_ptr & !rw_dead & !rw_bad;
    wire rw_emit_row = rw_take_ptr & rw_have & (lane_word != rw_prev);
    wire rw_push     = (rw_take_ptr & rw_have) | rw_close;
    wire [1:0] rw_push_kind = rw_close ? 2'd1 : rw_emit_row ? 2'd0 : 2'd3;

    always @(posedge clk) begin
        if (!rst_n) begin
            rw_busy     <= 1'b0;
            rw_stop     <= 1'b0;
            rw_dead     <= 1'b0;
            rw_have     <= 1'b0;
            rw_room     <= 1'b1;
            rw_out      <= 3'd0;
            tk_wr       <= 3'd0;
            tk_rd       <= 3'd0;
            ovf_busy    <= 1'b0;
            flight      <= 7'd0;
            next_slot   <= 2'd0;
            open_gap    <= 3'd0;
            quiet_count <= 2'd0;
            job_open    <= 1'b0;
        end else begin
            job_open <= 1'b0;
            if (open_gap != 3'd0)
                open_gap <= open_gap - 3'd1;
            if (job_open || job_close)
                quiet_count <= 2'd3;
            else if (quiet_count != 2'd0)
                quiet_count <= quiet_count - 2'd1;

            // accept and open
            if (job_take) begin
                job_open  <= 1'b1;
                next_slot <= next_slot + 2'd1;
                open_gap  <= 3'd4;
                rw_busy   <= 1'b1;
                rw_stop   <= 1'b0;
                rw_dead   <= 1'b0;
                rw_have   <= 1'b0;
            end

            if (ovf_take)
                ovf_busy <= 1'b1;

            // slices issued and not yet written, dropped or reported
            flight <= flight + {6'd0, header_load} - {6'd0, slice_done} - {6'd0, ovf_take};

            rw_out  <= rw_out + {2'd0, grant_rw} - {2'd0, beat_ptr};
            rw_room <= grant_rw ? rw_room_one : rw_room_any;

            if (rw_busy && slot_failed[rw_slot])
                rw_stop <= 1'b1;

            // row pointers
            if (beat_ptr && !rw_dead) begin
                if (rw_bad) begin
                    rw_stop <= 1'b1;
                    rw_dead <= 1'b1;
                end else begin
                    rw_have <= 1'b1;
                end
            end

            if (rw_close)
                rw_busy <= 1'b0;
            if (extra_done)
                ovf_busy <= 1'b0;

            if (rw_push)
                tk_wr <= tk_wr + 3'd1;
            if (cf_take || empty_take)
                tk_rd <= tk_rd + 3'd1;
        end
    end

    always @(posedge clk) begin
        if (job_take) begin
            job_open_slot <= next_slot;
            job_open_id   <= job_data[71:64];
            rw_slot       <= next_slot;
            rw_word       <= a_ptr_base + {6'd0, job_data[31:0]};
            rw_left       <= {1'b0, job_data[63:32]} + 33'd1;
            cf_row        <= job_data[31:0];
        end
        if (grant_rw) begin
            rw_word <= rw_word + 38'd1;
            rw_left <= rw_left - 33'd1;
        end
        // a bad pointer stops the walk, so its value is never compared
        if (beat_ptr && !rw_dead)
            rw_prev <= lane_word;
        if (rw_push) begin
            tk_mem[tk_wr[1:0]] <= rw_push_kind;
            tk_end[tk_wr[1:0]] <= lane_word;
        end

        // a job's first pointer arrives with no token queued
        if (rw_take_ptr && !rw_have)
            tk_start <= lane_word;
        if (cf_take || empty_take)
            tk_start <= rr_end;
        if ((cf_take && rr_kind == 2'd0) || empty_take)
            cf_row <= cf_row + 32'd1;
    end

    // faults seen on beats

    always @(*) begin
        beat_fault      = 1'b0;
        beat_fault_slot = head_info[4:3];
        beat_fault_code = 3'd1;
        if (beat_ptr) begin
            beat_fault_slot = rw_slot;
            beat_fault      = !rw_dead & (rd_error | (rw_have & (lane_word < rw_prev)));
            beat_fault_code = rd_error ? 3'd1 : 3'd3;
        end else if (beat_count) begin
            beat_fault_slot = head_info[1:0];
            beat_fault      = rd_error;
        end else if (beat_pair) begin
            beat_fault      = pair_done & (pair_error | pair_bad);
            beat_fault_code = pair_error ? 3'd1 : 3'd3;
        end else if (beat_value) begin
            beat_fault_slot = head_info[1:0];
            beat_fault      = rd_error;
        end else if (beat_span) begin
            beat_fault_slot = is_jslot;
            beat_fault      = rd_error;
        end
    end

    // count front: a entries of each row into the window, two columns a word

    reg  [2:0]  cf_state;
    reg         cf_long;
    reg         cf_fl;
    reg         cf_lh;
    reg  [39:5] cf_addr;
    reg  [31:0] cf_left;
    reg  [1:0]  cf_jslot;

    // The count front holds while a long row is out, so one register carries
    // the beats of the only long record.
    reg  [31:0] long_beats;

    // states: 0 idle, 1 beats, 2 decide and record write, 3 walk, 4 hold on a
    // long row

    // Rows decided by the count front wait for the count reader in a queue of
    // four, so that the A entries of the next rows are read while it works.
    reg  [1:0]  ciq_mode  [0:3];
    reg         ciq_long  [0:3];
    reg         ciq_fl    [0:3];
    reg         ciq_lh    [0:3];
    reg  [7:0]  ciq_base  [0:3];
    reg  [7:0]  ciq_end   [0:3];
    reg  [1:0]  ciq_jslot [0:3];
    reg  [2:0]  ci_wr;
    reg  [2:0]  ci_rd;

    wire        ci_valid = (ci_wr != ci_rd);
    wire [1:0]  ci_mode  = ciq_mode[ci_rd[1:0]];
    wire        ci_long  = ciq_long[ci_rd[1:0]];
    wire        ci_fl    = ciq_fl[ci_rd[1:0]];
    wire        ci_lh    = ciq_lh[ci_rd[1:0]];
    wire [7:0]  ci_base  = ciq_base[ci_rd[1:0]];
    wire [7:0]  ci_end   = ciq_end[ci_rd[1:0]];
    wire [1:0]  ci_jslot = ciq_jslot[ci_rd[1:0]];

    // modes: 0 count, 2 feed, 3 none

    wire        cr_takes_info;
    wire        feed_go;
    wire [39:5] is_first;
    wire        is_fl;
    wire        is_lh;
    wire [31:0] is_beats;
    wire        long_done;

    // The row's pointer pair is taken from the token queue, the end into
    // cf_left and the start into cf_addr, and turned into beats and the first
    // entry's address in the beats state. The decision then starts from
    // registers.
    // bit 0 of the first entry is kept in cf_fl, and bit 0 of the beats is halved away
    /* verilator lint_off UNUSEDSIGNAL */
    wire [35:0] cf_first      = a_ent_base + {4'd0, cf_addr[36:5]};
    wire        cf_first_odd  = a_ent_base[4] ^ cf_addr[5];
    wire [32:0] cf_beats_full = {1'b0, cf_left} - {1'b0, cf_addr[36:5]} + {32'd0, cf_first_odd} + 33'd1;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [31:0] cf_beats      = cf_beats_full[32:1];
    wire [8:0]  cf_slots      = {cf_left[7:0], 1'b0};
    wire        cf_room       = ({1'b0, win_used} + cf_slots) <= 9'd128;
    wire        ci_free       = (ci_wr - ci_rd != 3'd4);
    // a row or a close takes a record, and waits while all eight are in use
    wire [3:0]  rec_used      = rec_wr - rec_rd;
    wire        rec_free      = (rec_used != 4'd8);
    wire        cf_decided    = (cf_state == 3'd2) & ci_free & rec_free & (cf_long | cf_room);
    wire        close_take    = (cf_state == 3'd0) & rr_valid & (rr_kind == 2'd1) & ci_free & rec_free;

    assign empty_take = (cf_state == 3'd0) & rr_valid & (rr_kind == 2'd3);

    assign cf_take = close_take | cf_decided;

    // record word 0: the row and its first beat, with bit 0 of the first entry
    wire        cf_write      = close_take | cf_decided;
    wire [67:0] cf_write_data = {cf_row, cf_addr, cf_fl};

    // walk: bursts of up to four beats inside a 4 KB page; a long row takes window room per burst
    wire        cf_walk    = (cf_state == 3'd3);
    wire [7:0]  cf_page    = 8'd128 - {1'b0, cf_addr[11:5]};
    wire [2:0]  cf_burst   = (cf_left < 32'd4) ? cf_left[2:0] : 3'd4;
    wire [2:0]  ca_len     = ({5'd0, cf_burst} > cf_page) ? cf_page[2:0] : cf_burst;
    wire [8:0]  ca_slots   = {5'd0, ca_len, 1'b0};
    wire        ca_room    = !cf_long | (({1'b0, win_used} + ca_slots) <= 9'd128);

    assign ca_req      = cf_walk & (cf_left != 32'd0) & ca_room;
    assign ca_addr_req = cf_addr;
    assign ca_len_req  = ca_len - 3'd1;
    assign ca_tag      = {3'd2, 3'd0, cf_jslot};

    always @(posedge clk) begin
        if (!rst_n) begin
            cf_state <= 3'd0;
            ci_wr    <= 3'd0;
            ci_rd    <= 3'd0;
        end else begin
            if (cr_takes_info)
                ci_rd <= ci_rd + 3'd1;
            if (close_take || cf_decided || feed_go)
                ci_wr <= ci_wr + 3'd1;

            case (cf_state)
                3'd0: begin
                    if (rr_valid && !rr_kind[0])
                        cf_state <= 3'd1;
                end
                3'd1: begin
                    cf_state <= 3'd2;
                end
                3'd2: begin
                    if (cf_decided)
                        cf_state <= 3'd3;
                end
                3'd3: begin
                    if (cf_left == 32'd0 || (cf_left == {29'd0, ca_len} && grant_ca))
                        cf_state <= cf_long ? 3'd4 : 3'd0;
                end
                3'd4: begin
                    if (feed_go)
                        cf_state <= 3'd3;
                    else if (long_done)
                        cf_state <= 3'd0;
                end
                default: cf_state <= 3'd0;
            endcase
        end
    end

    always @(posedge clk) begin
        if (cf_state == 3'd0) begin
            cf_jslot <= rw_slot;
            cf_addr  <= {3'd0, tk_start};
            cf_left  <= rr_end;
        end
        if (cf_state == 3'd1) begin
            long_beats <= cf_beats;
            cf_addr <= cf_first[35:1];
            cf_fl   <= cf_first_odd;
            cf_lh   <= cf_first_odd ^ cf_left[0] ^ cf_addr[5];
            cf_long <= (cf_beats > 32'd64);
            cf_left <= cf_beats;
        end
        if (grant_ca) begin
            cf_addr <= cf_addr + {32'd0, ca_len};
            cf_left <= cf_left - {29'd0, ca_len};
        end
        if (feed_go) begin
            cf_addr <= is_first;
            cf_left <= is_beats;
        end
        if (close_take || cf_decided || feed_go) begin
            ciq_mode[ci_wr[1:0]]  <= feed_go ? 2'd2 : close_take ? 2'd3 : 2'd0;
            ciq_long[ci_wr[1:0]]  <= feed_go | (cf_decided & cf_long);
            ciq_fl[ci_wr[1:0]]    <= feed_go ? is_fl : cf_fl;
            ciq_lh[ci_wr[1:0]]    <= feed_go ? is_lh : cf_lh;
            ciq_base[ci_wr[1:0]]  <= win_alloc;
            ciq_end[ci_wr[1:0]]   <= win_alloc + cf_slots[7:0];
            ciq_jslot[ci_wr[1:0]] <= feed_go ? is_jslot : close_take ? rw_slot : cf_jslot;
        end
    end

    // count reader: probes, checks and b pointer pair reads, one column a cycle

    reg  [2:0]  cr_phase;
    reg  [1:0]  cr_mode;
    reg         cr_long;
    reg         cr_fl;
    reg         cr_lh;
    reg         cr_first;
    reg         cr_lane;
    reg         cr_second;
    reg         cr_gap;
    reg  [7:0]  cr_slot;
    reg  [7:0]  cr_end;
    reg  [6:0]  cr_beats;
    reg  [1:0]  cr_jslot;
    reg  [31:0] cr_col;
    reg  [31:0] cr_col1;
    reg  [4:0]  cr_out;
    reg         cr_read_pending;
    reg         feed_done;
    reg         sum_valid;
    reg  [19:0] sum_length;

    // phases: 0 idle, 1 fetch, 2 column data, 3 lanes, 4 finish

    wire        cr_stream   = cr_long;
    wire        cr_counted  = (cr_mode == 2'd0);
    wire        cr_last     = cr_stream ? ((cf_left == 32'd0) & (cr_slot + 8'd2 == win_alloc)) : (cr_slot + 8'd2 == cr_end);
    wire        cr_use      = cr_lane ? !(cr_last & cr_lh) : !(cr_first & cr_fl);
    wire        cr_in_range = (cr_col < b_rows);
    wire        cr_skip     = !cr_second & (!cr_use | (cr_counted & (slot_failed[cr_jslot] | !cr_in_range)));
    wire        cr_keep     = (cr_mode != 2'd0) | !cr_long;
    wire        cr_lanes    = (cr_phase == 3'd3);
    // the range compare and the column add run side by side
    wire [37:0] cr_word_base = b_ptr_base + {37'd0, cr_second};
    wire [37:0] cr_word_col  = b_ptr_base + {6'd0, cr_col} + {37'd0, cr_second};
    wire [37:0] cr_word      = cr_in_range ? cr_word_col : cr_word_base;
    wire        cr_split    = !cr_second & (cr_word[2:0] == 3'd7);
    wire        cr_lane_end = cr_lanes & (cr_skip | (grant_cr & !cr_split));
    wire        cr_word_end = cr_lane_end & cr_lane;

    assign cr_takes_info = ci_valid & (cr_phase == 3'd0);
    assign cr_lock       = cr_second;
    // A pair read is followed by an idle cycle, so that the pairs' window
    // writes leave the port free for the issue stream's extent reads between
    // them. The reader still runs well ahead of the issue stream.
    assign cr_req        = cr_lanes & !cr_skip & (cr_second | (!cr_gap & (!cr_keep | ext_room)));
    assign cr_addr_req   = cr_word[37:3];
    assign cr_tag        = {(cr_mode == 2'd2) ? 3'd5 : cr_keep ? 3'd3 : 3'd4, cr_jslot, cr_second ? 3'd7 : cr_word[2:0]};

    assign column_fault      = cr_lanes & cr_use & !cr_in_range & !cr_second;
    assign column_fault_slot = cr_jslot;

    // The next word of a row inside the window is read while this one's lanes
    // go out. A read granted as the word ends lands as an ordinary one.
    reg         cr_ahead;
    reg         cr_ahead_pending;
    reg  [63:0] cr_next;

    wire        cr_read_ahead = cr_lanes & !cr_stream & !cr_last & !cr_ahead & !cr_ahead_pending
                                & (cr_slot + 8'd2 != win_fill);
    wire        cr_next_in    = cr_ahead | cr_ahead_pending;
    wire [63:0] cr_next_word  = cr_ahead ? cr_next : mem_rdata;

    assign cr_read      = ((cr_phase == 3'd1) & (cr_slot != win_fill) & (!cr_stream | (win_head == cr_slot)))
                          | cr_read_ahead;
    assign cr_read_addr = {2'b10, cr_slot[6:1] + {5'd0, cr_lanes}};

    assign la_clear      = (cr_phase == 3'd2);
    assign la_clear_word = cr_slot[6:1];
    assign la_probe      = cr_lane_end & cr_use & cr_in_range & (cr_mode == 2'd0) & !cr_long;
    assign la_probe_slot = cr_slot[6:0] + {6'd0, cr_lane};
    assign la_probe_col  = cr_col;

    // The eight row records are registers in three field groups, each with
    // one writer. The count front writes rq_w0, the count reader writes rq_w1
    // when it hands the row over, and the pair sum writes rq_sum. The count
    // reader hands a row over once its pair reads are out and takes the next
    // row at once. A record is complete once it has been handed over and its
    // last pair has been summed, and records complete in order.
    reg  [67:0] rq_w0  [0:7];
    reg  [19:0] rq_w1  [0:7];
    reg  [27:0] rq_sum [0:7];
    // beside each product count: zero, and above the slice limit
    reg  [7:0]  rq_none;
    reg  [7:0]  rq_over;

    // the row of each pair read in flight, in order
    reg  [2:0]  po_rec [0:15];
    reg  [4:0]  po_wr;
    reg  [4:0]  po_rd;
    reg  [3:0]  rec_handed;

    // rows are handed over in record order, and a feed follows the last of them
    wire [2:0]  cr_rec = rec_handed[2:0];

    wire cr_pair_back = pair_done & beat_pair;
    wire cr_pair_out  = grant_cr & !cr_split;
    wire cr_settled   = (cr_phase == 3'd4) & (cr_out == 5'd0) & !sum_valid;
    wire cr_handoff   = (cr_phase == 3'd4) & (cr_mode != 2'd2);

    // Pair lengths join the running sum one cycle after their beat, and the
    // last non-empty extent is noted then too.
    reg        last_ext_due;
    reg  [7:0] last_ext_at;
    reg  [2:0] sum_rec;

    always @(posedge clk) begin
        if (!rst_n) begin
            sum_valid    <= 1'b0;
            last_ext_due <= 1'b0;
        end else begin
            sum_valid    <= pair_done & (head_kind == 3'd3 || head_kind == 3'd4) & !pair_error & !pair_bad;
            last_ext_due <= store_pair & (head_kind == 3'd3) & !pair_error & !pair_bad & (pair_length[31:0] != 32'd0);
        end
    end

    always @(posedge clk) begin
        sum_length  <= (pair_length[31:20] != 12'd0) ? 20'hfffff : pair_length[19:0];
        last_ext_at <= ext_wr;
        sum_rec     <= po_rec[po_rd[3:0]];
    end

    wire        sum_due     = (sum_valid | last_ext_due) & (sum_rec == rec_ready[2:0]);
    wire        po_due      = (po_wr != po_rd) & (po_rec[po_rd[3:0]] == rec_ready[2:0]);
    wire        cr_finished = (rec_ready != rec_handed) & !po_due & !sum_due;

    // Pairs come back in record order, so one running sum serves them all. It
    // is written into its record when a pair of a later record comes back, or
    // when the record completes, whichever is first. A record that never gets
    // a sum keeps rq_none set, and its count field is not read.
    reg         acc_valid;
    reg  [2:0]  acc_rec;
    reg  [19:0] acc_count;
    reg  [7:0]  acc_last;

    wire        acc_same  = acc_valid & (sum_rec == acc_rec);
    wire        acc_flush = acc_valid & ((sum_valid & !acc_same) | (cr_finished & (rec_ready[2:0] == acc_rec)));
    wire [20:0] acc_sum   = {1'b0, acc_same ? acc_count : 20'd0} + {1'b0, sum_length};

    always @(posedge clk) begin
        if (!rst_n)
            acc_valid <= 1'b0;
        else
            acc_valid <= sum_valid | (acc_valid & !acc_flush);
    end

    always @(posedge clk) begin
        if (sum_valid) begin
            acc_rec   <= sum_rec;
            acc_count <= acc_sum[20] ? 20'hfffff : acc_sum[19:0];
        end
        if (last_ext_due)
            acc_last <= last_ext_at;
    end

    always @(posedge clk) begin
        if (cf_write)
            rq_w0[rec_wr[2:0]] <= cf_write_data;
        if (cr_handoff)
            rq_w1[cr_rec] <= {cr_long, (cr_mode == 2'd3), cr_jslot, cr_lh, cr_beats, ext_alloc};
        if (acc_flush)
            rq_sum[acc_rec] <= {acc_count, acc_last};
        if (cr_takes_info) begin
            rq_none[cr_rec] <= 1'b1;
            rq_over[cr_rec] <= 1'b0;
        end
        if (acc_flush) begin
            rq_none[acc_rec] <= (acc_count == 20'd0);
            rq_over[acc_rec] <= (acc_count > {11'd0, slice_limit});
        end
        if (cr_pair_out)
            po_rec[po_wr[3:0]] <= cr_rec;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            cr_phase        <= 3'd0;
            cr_out          <= 5'd0;
            cr_second       <= 1'b0;
            cr_gap          <= 1'b0;
            cr_read_pending <= 1'b0;
            cr_ahead_pending <= 1'b0;
            cr_ahead        <= 1'b0;
            feed_done       <= 1'b0;
            po_wr           <= 5'd0;
            po_rd           <= 5'd0;
            rec_handed      <= 4'd0;
        end else begin
            if (cr_pair_out)
                po_wr <= po_wr + 5'd1;
            if (cr_pair_back)
                po_rd <= po_rd + 5'd1;
            if (cr_handoff)
                rec_handed <= rec_handed + 4'd1;

            cr_read_pending  <= grant_cr_read & (!cr_lanes | cr_word_end);
            cr_ahead_pending <= grant_cr_read & cr_lanes & !cr_word_end;
            if (cr_word_end)
                cr_ahead <= 1'b0;
            else if (cr_ahead_pending)
                cr_ahead <= 1'b1;
            cr_out <= cr_out + {4'd0, cr_pair_out} - {4'd0, cr_pair_back};
            cr_gap <= grant_cr & !cr_split;
            if (feed_go)
                feed_done <= 1'b0;

            case (cr_phase)
                3'd0: begin
                    if (ci_valid) begin
                        if (ci_mode == 2'd3 || (!ci_long && ci_base == ci_end))
                            cr_phase <= 3'd4;
                        else
                            cr_phase <= 3'd1;
                    end
                end
                3'd1: begin
                    if (grant_cr_read)
                        cr_phase <= 3'd2;
                end
                3'd2: begin
                    cr_phase <= 3'd3;
                end
                3'd3: begin
                    if (grant_cr)
                        cr_second <= cr_split;
                    if (cr_word_end)
                        cr_phase <= cr_last ? 3'd4 : (cr_next_in | grant_cr_read) ? 3'd2 : 3'd1;
                end
                3'd4: begin
                    if (cr_mode == 2'd2 ? cr_settled : cr_handoff)
                        cr_phase <= 3'd0;
                    if (cr_mode == 2'd2 && cr_settled)
                        feed_done <= 1'b1;
                end
                default: cr_phase <= 3'd0;
            endcase
        end
    end

    always @(posedge clk) begin
        if (cr_takes_info) begin
            cr_mode     <= ci_mode;
            cr_long     <= ci_long;
            cr_fl       <= ci_fl;
            cr_lh       <= ci_lh;
            cr_slot     <= ci_base;
            cr_end      <= ci_end;
            cr_beats    <= ci_end[7:1] - ci_base[7:1];
            cr_jslot    <= ci_jslot;
            cr_first    <= 1'b1;
        end
        // the column of the lane in use is kept in its own register
        if (cr_read_pending) begin
            cr_col  <= (cr_first & cr_fl) ? mem_rdata[63:32] : mem_rdata[31:0];
            cr_col1 <= mem_rdata[63:32];
            cr_lane <= cr_first & cr_fl;
        end
        if (cr_lane_end) begin
            cr_col  <= cr_col1;
            cr_lane <= 1'b1;
        end
        if (cr_word_end) begin
            cr_first <= 1'b0;
            cr_slot  <= cr_slot + 8'd2;
        end
        if (cr_ahead_pending)
            cr_next <= mem_rdata;
        if (cr_word_end && cr_next_in) begin
            cr_col  <= cr_next_word[31:0];
            cr_col1 <= cr_next_word[63:32];
            cr_lane <= 1'b0;
        end

    end

    // window and ring pointers

    wire       is_release;
    wire [7:0] is_slot_end;
    wire [7:0] is_ext_end;
    wire       is_ext_step;
    wire [7:0] is_ext_rd;
    wire       is_feeding;

    wire [7:0] win_alloc_next = (cf_decided && !cf_long) ? win_alloc + cf_slots[7:0]
                              : (grant_ca && cf_long) ? win_alloc + ca_slots[7:0] : win_alloc;
    wire [7:0] win_head_next  = (cr_word_end && cr_stream) ? win_head + 8'd2
                              : is_release ? is_slot_end : win_head;

    always @(posedge clk) begin
        if (!rst_n) begin
            win_alloc <= 8'd0;
            win_fill  <= 8'd0;
            win_head  <= 8'd0;
            win_used  <= 8'd0;
            ext_alloc <= 8'd0;
            ext_wr    <= 8'd0;
            ext_head  <= 8'd0;
            rec_wr    <= 4'd0;
            rec_ready <= 4'd0;
        end else begin
            win_alloc <= win_alloc_next;
            win_head  <= win_head_next;
            win_used  <= win_alloc_next - win_head_next;
            if (beat_count)
                win_fill <= win_fill + 8'd2;
            if (grant_cr && cr_keep && !cr_second)
                ext_alloc <= ext_alloc + 8'd1;
            if (store_pair)
                ext_wr <= ext_wr + 8'd1;
            if (is_release)
                ext_head <= is_ext_end;
            else if (is_ext_step && is_feeding)
                ext_head <= is_ext_rd + 8'd1;
            if (cf_take)
                rec_wr <= rec_wr + 4'd1;
            if (cr_finished)
                rec_ready <= rec_ready + 4'd1;
        end
    end

    // issue stream: records in order, spans, splits and slices

    reg  [3:0]  is_state;
    reg  [31:0] is_row;
    reg         is_kind_close;
    reg         is_long;
    reg  [7:0]  is_slot_end_r;
    reg  [7:0]  is_ext_end_r;
    reg  [19:0] is_count;
    reg  [7:0]  is_last_ext;
    reg         em_sent;
    reg  [39:5] is_first_r;
    reg         is_fl_r;
    reg         is_lh_r;
    reg  [31:0] is_beats_r;
    reg  [31:0] is_lo;
    reg  [31:0] is_hi;
    reg  [31:0] is_quotient;
    reg  [20:0] div_rem;
    reg  [20:0] div_den;
    reg  [4:0]  div_step;
    reg         div_second;
    reg         is_split;
    reg         is_extra;
    reg         is_extra_half;
    reg         is_serial;
    reg         is_final;

    // states: 0 idle, 1 record, 2 decide, 3 span, 4 divide, 5 header, 6 entries, 7 tail, 8 next

    assign is_slot_end = is_slot_end_r;
    assign is_ext_end  = is_ext_end_r;
    assign is_first    = is_first_r;
    assign is_fl       = is_fl_r;
    assign is_feeding  = is_long;

    // The limit changes only while the dispatcher is idle.

    wire        is_over        = (is_count > {11'd0, slice_limit});
    wire        is_skip_row    = slot_failed[is_jslot] | (is_count == 20'd0);

    // Entry walk over the row's extents. Up to four extents are read ahead of
    // use: pointer pairs as read, in a queue of three, then the head with its
    // length and first entry. A row inside the window starts reading while its
    // header waits, and an unsplit row's walk reads on into the extents of the
    // next record when that one is complete, unsplit and inside the window.
    reg  [7:0]  ext_rd;
    reg  [7:0]  ext_fetch;
    reg         ext_pending;
    reg  [1:0]  ext_queued;
    reg  [63:0] ext_raw [0:2];
    reg         ext_valid;
    reg         ext_bad;
    reg         ext_empty;
    reg  [31:0] ext_length;
    reg  [35:0] ext_start;
    reg  [6:0]  is_code_slot;
    reg         is_lane;

    // the record after this one, read every cycle
    reg         ld_next;
    reg  [7:0]  ld_next_end;

    wire        walking     = (is_state == 4'd3) | (is_state == 4'd6);
    wire        fetching    = walking | ((is_state == 4'd5) & !is_long);
    wire        walk_end    = is_long ? (feed_done & (ext_rd == ext_wr)) : (ext_rd == is_ext_end_r);
    wire [2:0]  ext_in_hand = {2'd0, ext_pending} + {1'b0, ext_queued} + {2'd0, ext_valid};
    wire        fetch_room  = (ext_in_hand < 3'd4);
    wire        ext_carry   = ld_next & !is_long & !is_split;
    wire [7:0]  ext_limit   = ext_carry ? ld_next_end : is_ext_end_r;
    wire        ext_read    = fetching & fetch_room & (ext_fetch != ext_wr) & (is_long | (ext_fetch != ext_limit));
    // the extents in hand past the row's end are the next record's
    wire        walk_done   = walking & walk_end & (!is_long | (ext_in_hand == 3'd0));
    wire        ext_own     = ext_valid & (is_long | (ext_rd != is_ext_end_r));

    // the head's length and first entry, from a pair whose end below its start marks a fault
    wire [32:0] raw_length  = {1'b0, ext_raw[0][63:32]} - {1'b0, ext_raw[0][31:0]};
    wire [35:0] raw_start   = b_ent_base + {4'd0, ext_raw[0][31:0]};

    // A B row longer than the task's length field goes out in pieces of 2^23
    // entries, each with the same A value, the rest last.
    wire        ext_more    = !ext_bad & (ext_length[31:24] != 8'd0);
    wire [23:0] ext_piece   = ext_more ? 24'h800000 : ext_length[23:0];

    assign is_ext_rd = ext_rd;

    // Record fields: rq_w0 {row, first beat, first lane}, rq_w1 {long, close,
    // job slot, last lane, beats, extent end}, rq_sum {count, last non-empty
    // extent}. A long record's beats are in long_beats. A row inside the
    // window starts at ext_head and win_head, which hold still while it is
    // issued, so neither start is kept.
    // One read port serves the record state and the value prefetch, each into
    // registers. The record state has it in its own cycle, and a prefetch load
    // waits a cycle.
    wire        rec_take     = (is_state == 4'd1);
    wire [2:0]  record_index = rec_take ? rec_rd[2:0] : va_rec[2:0];
    wire [67:0] record_w0    = rq_w0[record_index];
    wire [19:0] record_w1    = rq_w1[record_index];
    wire [27:0] record_sum   = rq_sum[record_index];
    wire        record_none  = rq_none[record_index];

    // an extent walk may read on into a record inside the window that goes out unsplit
    wire [2:0]  next_index   = rec_rd[2:0] + 3'd1;
    wire        next_fit     = !rq_w1[next_index][19] & !rq_w1[next_index][18] & !rq_none[next_index] & !rq_over[next_index];

    // An extent read goes ahead of the count reader's reads only while the
    // walk holds no extent. Further read-ahead takes the port's idle cycles,
    // so that it does not hold back the pair reads that the extents come from.
    assign is_read      = ext_read & ((ext_in_hand == 3'd0) | !cr_read);

    wire        ext_grant   = grant_is_read;
    wire        ext_load    = (ext_queued != 2'd0) & (!ext_valid | is_ext_step);
    wire [1:0]  ext_place   = ext_queued - {1'b0, ext_load};
    assign is_read_addr = {1'b0, ext_fetch[6:0]};

    // span reads: first and last entry of each b row, {first, last} still to read
    reg  [1:0]  sp_need;
    reg         sp_started;
    reg  [4:0]  sb_out;
    wire [35:0] sp_last_entry = ext_start + {4'd0, ext_length} - 36'd1;
    wire        sp_single     = (ext_length == 32'd1);
    wire        span_open     = (is_state == 4'd3) & ext_valid & !sp_started & !ext_empty & !ext_bad;
    wire        span_step     = (is_state == 4'd3) & ext_valid & (sp_started ? (sp_need == 2'd0) : (ext_empty | ext_bad));
    wire        span_end      = (is_state == 4'd3) & walk_done & (sb_out == 5'd0) & !sp_started;

    assign sb_req      = (sp_need != 2'd0);
    assign sb_addr_req = sp_need[1] ? ext_start[35:1] : sp_last_entry[35:1];
    assign sb_info     = sp_need[1] ? {2'b00, sp_single, 1'b1, ext_start[0]} : {2'b00, 1'b1, 1'b0, sp_last_entry[0]};

    wire [31:0] span_raw = head_info[0] ? rd_data[159:128] : rd_data[31:0];

    // both columns of the beat are compared before the lane is chosen
    wire        span_in_range = head_info[0] ? (rd_data[159:128] < ncols) : (rd_data[31:0] < ncols);

    // B columns at or above NCOLS are ignored, so a split span ends at NCOLS - 1.
    // At NCOLS 0 no beat counts, and the span keeps its empty start
    // [0xffffffff, 0]. The column is registered on its beat and meets is_lo
    // and is_hi a cycle later, long before the divider reads them.
    wire [32:0] ncols_top  = {1'b0, ncols} - 33'd1;
    wire        no_columns = ncols_top[32];

    reg         span_valid;
    reg         span_first;
    reg         span_last;
    reg  [31:0] span_col;

    always @(posedge clk) begin
        if (!rst_n)
            span_valid <= 1'b0;
        else
            span_valid <= beat_span & !rd_error & !no_columns;
    end

    always @(posedge clk) begin
        span_first <= head_info[1];
        span_last  <= head_info[2];
        span_col   <= span_in_range ? span_raw : ncols_top[31:0];
    end

    // value queue: five beats of a values
    reg  [128:0] vq_beat [0:4];
    reg  [2:0]   vq_wr;
    reg  [2:0]   vq_rd;
    reg  [2:0]   vq_count;
    reg  [2:0]   vq_reserved;
    reg  [39:5]  ia_addr;
    reg  [31:0]  ia_left;

    wire [7:0]  ia_page = 8'd128 - {1'b0, ia_addr[11:5]};
    wire [2:0]  ia_free = 3'd5 - vq_reserved;
    wire [2:0]  ia_want = (ia_left < {29'd0, ia_free}) ? ia_left[2:0] : ia_free;
    wire [2:0]  ia_len  = ({5'd0, ia_want} > ia_page) ? ia_page[2:0] : ia_want;

    // Value prefetch: the records' values are asked for in record order, each
    // record's once the one before has asked for all of its own, as far ahead
    // as the records are complete and the queue has room. va_rec is the next
    // record to take, and its kind is read into registers a cycle ahead. The
    // walk stops after a split row, whose later slices read their values
    // again, until that row has gone out.
    reg         va_last_over;
    reg  [3:0]  va_at;
    reg         va_ok;
    reg         va_none;
    reg         va_over;
    reg         vq_drain;
    reg         is_first_pass;

    wire [31:0] va_walk    = record_w1[19] ? long_beats : {25'd0, record_w1[14:8]};
    wire        va_go      = va_ok & (va_at == va_rec) & !(va_last_over & (va_rec != rec_rd)) & !vq_drain;
    // close records and rows without products send no values
    wire        va_skip    = va_go & va_none;
    wire        va_load    = va_go & !va_none & (ia_left == 32'd0) & !rec_take;

    assign ia_req      = (ia_left != 32'd0) & (vq_reserved != 3'd5);
    assign ia_addr_req = ia_addr;
    assign ia_len_req  = ia_len - 3'd1;

    wire [128:0] vq_head  = vq_beat[vq_rd];
    wire [63:0]  vq_value = is_lane ? vq_head[127:64] : vq_head[63:0];
    wire         vq_error = vq_head[128];

    // entry words
    assign la_code_slot = is_code_slot;

    wire [2:0]   entry_code  = (is_long | is_extra) ? 3'd7 : la_code;
    wire         entry_dummy = ext_bad | vq_error;
    wire         entry_split = ext_more;
    // a row inside the window knows its last non-empty extent, a long row holds each entry back
    wire         entry_last  = !is_long & (ext_rd == is_last_ext) & !entry_split;
    wire [129:0] entry_word  = entry_dummy ? {1'b0, entry_last, 1'b0, 3'd7, 24'd1, b_ent_base, 64'd0}
                                           : {1'b0, entry_last, 1'b0, entry_code, ext_piece, ext_start, vq_value};
    wire [129:0] dummy_word  = {3'b010, 3'd7, 24'd1, b_ent_base, 64'd0};

    // engine choice: a ready engine, the one given a slice least recently first
    reg  [1:0] lru [0:3];
    reg  [1:0] pick;
    reg  [1:0] pick_place;
    reg        pick_any;

    always @(*) begin
        pick       = lru[0];
        pick_place = 2'd0;
        pick_any   = 1'b0;
        for (i = 3; i >= 0; i = i - 1) begin
            if (task_ready[lru[i]]) begin
                pick       = lru[i];
                pick_place = i[1:0];
                pick_any   = 1'b1;
            end
        end
    end

    reg        em_offer;
    reg        em_hold;
    reg  [1:0] em_engine;
    reg        bus_busy;

    // the last entry of a slice is held until the next one shows that it is not the last
    wire bus_idle    = !bus_busy;
    wire value_ready = (vq_count != 3'd0);
    wire entry_ready = (is_state == 4'd6) & ext_own & !ext_empty & value_ready;
    wire entry_load  = entry_ready & bus_idle & !em_hold;
    wire entry_drop  = (is_state == 4'd6) & ext_own & ext_empty & value_ready;
    wire entry_next  = (entry_load & !entry_split) | entry_drop;
    wire entry_piece = entry_load & entry_split;
    assign header_load = (is_state == 4'd5) & bus_idle & !em_hold & !vq_drain
                         & (!is_split | is_extra | flight_room);
    // a walk that sent its entries and holds none ends without the tail state
    wire tail_load   = ((is_state == 4'd7) & (em_hold | bus_idle | em_sent))
                       | ((is_state == 4'd6) & walk_done & em_sent & !em_hold);
    // a row's first pass takes the values that the prefetch asked for
    wire walk_load   = header_load & !is_first_pass;
    wire pop_beat    = (entry_next & is_lane) | (tail_load & is_lane) | (vq_drain & (vq_count != 3'd0));

    // A word on the bus or an offer, registered apart from task_valid, whose
    // flops sit by the task stages.
    wire task_offer  = em_offer | header_load | (entry_ready & em_hold) | (entry_load & !is_long)
                       | (tail_load & (em_hold | !em_sent));

    assign is_ext_step = entry_next | span_step;

    // A stand-in entry goes to a slice whose header has already gone out, so
    // the slice is marked failed for the collector when its last task is loaded.
    reg  slice_lost;
    wire tail_dummy  = tail_load & !em_hold & !em_sent;
    wire entry_lost  = (entry_load & entry_dummy) | tail_dummy;
    wire slice_close = (entry_load & entry_last) | (tail_load & (em_hold | !em_sent));

    // A long row reads its column indices again after the slice's header, and
    // a failed beat there gives a wrong extent rather than a stand-in, so any
    // fault of the job's own reads while such a slice is open marks it.
    wire long_fault  = is_long & (status_seen[is_jslot] != 3'd0);

    always @(posedge clk) begin
        if (!rst_n) begin
            slice_lost <= 1'b0;
            mark_push  <= 4'd0;
        end else begin
            if (header_load)
                slice_lost <= 1'b0;
            else if (entry_lost | long_fault)
                slice_lost <= 1'b1;
            mark_push <= {4{slice_close}} & (4'd1 << em_engine);
        end
    end

    always @(posedge clk)
        mark_failed <= slice_lost | entry_lost | long_fault;

    // range of the report's half being sent: [lo, mid] first, then [mid + 1, hi]
    reg  [31:0] extra_lo;
    reg  [31:0] extra_hi;
    reg  [31:0] extra_top;

    // split slice top
    wire [32:0] slice_top  = {1'b0, is_lo} + {1'b0, is_quotient};
    wire        slice_last = (slice_top >= {1'b0, is_hi});

    // at NCOLS 0 an unsplit row gets the empty range [0x80000000, 0x7fffffff]
    wire [31:0] plan_lo    = is_split ? is_lo : {no_columns, 31'd0};
    wire [31:0] plan_hi    = is_split ? (slice_last ? is_hi : slice_top[31:0])
                                      : {ncols_top[31] & !no_columns, ncols_top[30:0]};
    wire [31:0] head_lo    = is_extra ? extra_lo : plan_lo;
    wire [31:0] head_hi    = is_extra ? extra_hi : plan_hi;

    // divider, one quotient bit a cycle
    wire [21:0] div_partial = {div_rem, is_quotient[31]};
    wire [21:0] div_diff    = div_partial - {1'b0, div_den};
    wire        div_fits    = !div_diff[21];
    wire [20:0] div_first   = {is_quotient[19:0], div_fits};

    wire decide       = (is_state == 4'd2);
    wire decide_close = decide & is_kind_close;
    wire decide_skip  = decide & !is_kind_close & is_skip_row;
    wire decide_span  = decide & !is_kind_close & !is_skip_row & is_over;
    wire span_skip    = span_end & slot_failed[is_jslot];
    // A split row stays until every slice issued so far has left the collector,
    // so that each of its overflow reports finds it still in the window.
    wire next_state   = (is_state == 4'd8);
    // A report is taken between slices, with room for both halves. When the
    // queue's four reports are all that is in flight, it is taken alone, and
    // its second half waits until the first has been written. A first half
    // that overflows instead is replaced by its own report, from the top of
    // the queue, and the waiting half then starts just above its midpoint.
    wire report_take  = next_state & !ovf_busy & ((ovf_valid & flight_room) | reports_only);
    wire merge_take   = next_state & is_serial & is_extra & !is_extra_half & reports_only;
    wire extra_start  = next_state & ovf_busy & !is_extra;
    wire extra_second = next_state & is_extra & !is_extra_half & (!is_serial | flight_room);
    wire plan_next    = next_state & !is_extra & !ovf_busy & !is_final & !ovf_valid & flight_room;
    wire settled      = !is_split | ((flight == 7'd0) & !ovf_valid);
    wire row_done     = (next_state & is_final & !ovf_busy & !is_extra & settled) | (tail_load & !is_split);
    wire row_end      = decide_skip | span_skip | row_done;
    wire [3:0] rec_next = (decide_close | row_end) ? rec_rd + 4'd1 : rec_rd;
    wire rec_begin    = ((is_state == 4'd0) | decide_close | row_end) & (rec_next != rec_ready);
    wire ext_restart  = (is_state == 4'd4 && div_step == 5'd31 && div_second) | extra_start | extra_second
                        | merge_take | plan_next;
    // a row skipped after its values were asked for drops every value asked
    // for, and the prefetch starts again after it
    wire drop_ahead   = (decide_skip | span_skip) & (is_count != 20'd0) & ((va_rec != rec_rd) | va_load);
    // extents read ahead for a record that is skipped are dropped
    wire ext_drop     = decide & (decide_close | decide_skip);

    assign extra_done = next_state & is_extra & is_extra_half;
    assign ovf_take   = report_take | merge_take;

    always @(posedge clk) begin
        if (rst_n && ovf_take)
            assert (is_split & (is_state >= 4'd5));
    end

    // A walk restarts only once it holds no extent. Extents in hand at a
    // decision were read on from the row before and are this record's.
    always @(posedge clk) begin
        if (rst_n && (ext_restart || (header_load && is_long)))
            assert (ext_in_hand == 3'd0);
        if (rst_n && decide && ext_in_hand != 3'd0)
            assert (!ext_pending && !is_long && !is_over && !is_kind_close && ext_rd == ext_head);
        if (rst_n && rec_take)
            assert (rec_rd != rec_ready);
        if (rst_n && cf_take)
            assert (rec_used != 4'd8);
        if (rst_n && walk_load)
            assert (ia_left == 32'd0 && !va_load);
    end

    assign is_release = row_end & !is_long;
    assign long_done  = row_end & is_long;
    assign feed_go    = is_long & (decide_span | header_load);

    // a span feed starts in the cycle in which decide takes a long row's beats
    assign is_lh    = is_lh_r;
    assign is_beats = decide ? long_beats : is_beats_r;

    always @(posedge clk) begin
        if (!rst_n) begin
            is_state        <= 4'd0;
            is_extra        <= 1'b0;
            is_serial       <= 1'b0;
            rec_rd          <= 4'd0;
            va_rec          <= 4'd0;
            va_last_over    <= 1'b0;
            va_ok           <= 1'b0;
            ld_next         <= 1'b0;
            ext_pending     <= 1'b0;
            ext_queued      <= 2'd0;
            ext_valid       <= 1'b0;
            sp_need         <= 2'd0;
            sp_started      <= 1'b0;
            vq_drain        <= 1'b0;
            ia_left         <= 32'd0;
            sb_out          <= 5'd0;
            vq_wr           <= 3'd0;
            vq_rd           <= 3'd0;
            vq_count        <= 3'd0;
            vq_reserved     <= 3'd0;
            em_offer        <= 1'b0;
            em_hold         <= 1'b0;
            em_sent         <= 1'b0;
            task_valid      <= 4'd0;
            bus_busy        <= 1'b0;
            slice_add       <= 1'b0;
            job_close       <= 1'b0;
            lru[0]          <= 2'd0;
            lru[1]          <= 2'd1;
            lru[2]          <= 2'd2;
            lru[3]          <= 2'd3;
        end else begin
            slice_add  <= 1'b0;
            job_close  <= 1'b0;
            task_valid <= task_valid & ~task_ready;
            bus_busy   <= task_offer | ((task_valid & ~task_ready) != 4'd0);

            ext_pending     <= ext_grant;
            ext_queued      <= ext_queued + {1'b0, ext_pending} - {1'b0, ext_load};
            if (ext_load)
                ext_valid <= 1'b1;
            else if (is_ext_step)
                ext_valid <= 1'b0;
            if (ext_drop) begin
                ext_queued <= 2'd0;
                ext_valid  <= 1'b0;
            end

            // the record to load next, and whether the walk may read on into it
            ld_next <= (is_state != 4'd0) & !(decide_close | row_end) & (rec_rd + 4'd1 != rec_ready) & next_fit;
            va_ok   <= (va_rec != rec_ready);

            // record
            if (rec_take)
                is_state <= 4'd2;

            // decide
            if (decide_close)
                job_close <= 1'b1;
            if (decide_span)
                is_state <= 4'd3;
            else if (decide && !decide_close && !decide_skip)
                is_state <= 4'd5;

            // span
            if (span_open) begin
                sp_need    <= sp_single ? 2'b10 : 2'b11;
                sp_started <= 1'b1;
            end
            if (grant_sb)
                sp_need <= {1'b0, sp_need[1] & sp_need[0]};
            if (span_step)
                sp_started <= 1'b0;
            sb_out <= sb_out + {4'd0, grant_sb} - {4'd0, beat_span};
            if (span_end && !span_skip)
                is_state <= 4'd4;

            // divide
            if (is_state == 4'd4 && div_step == 5'd31 && div_second)
                is_state <= 4'd5;

            // A first half takes over the count of the reported slice. The job's
            // count may touch zero before the second half, which is harmless
            // because the job is closed only after the row.
            if (header_load) begin
                em_offer  <= 1'b1;
                slice_add <= !(is_extra & !is_extra_half);
                is_state  <= 4'd6;
            end
            if (em_offer && pick_any) begin
                task_valid <= 4'd1 << pick;
                em_offer   <= 1'b0;
                for (i = 0; i < 3; i = i + 1) begin
                    if (i[1:0] >= pick_place)
                        lru[i] <= lru[i + 1];
                end
                lru[3] <= pick;
            end

            // entries
            if (grant_ia)
                vq_reserved <= vq_reserved + ia_len - {2'd0, pop_beat};
            else if (pop_beat)
                vq_reserved <= vq_reserved - 3'd1;
            if (beat_value)
                vq_wr <= (vq_wr == 3'd4) ? 3'd0 : vq_wr + 3'd1;
            if (pop_beat)
                vq_rd <= (vq_rd == 3'd4) ? 3'd0 : vq_rd + 3'd1;
            vq_count <= vq_count + {2'd0, beat_value} - {2'd0, pop_beat};

            if (entry_ready && em_hold) begin
                task_valid <= 4'd1 << em_engine;
                em_hold    <= 1'b0;
            end
            if (entry_load && is_long)
                em_hold <= 1'b1;
            if (entry_load && !is_long)
                task_valid <= 4'd1 << em_engine;
            if (entry_load)
                em_sent <= 1'b1;
            if (header_load)
                em_sent <= 1'b0;
            if (is_state == 4'd6 && walk_done)
                is_state <= 4'd7;

            // tail: the held entry goes out as the last, or a dummy stands in for it
            if (tail_load) begin
                if (em_hold || !em_sent)
                    task_valid <= 4'd1 << em_engine;
                em_hold  <= 1'b0;
                is_state <= 4'd8;
            end

            // next slice: the halves of a report first, then the planned slices
            if (extra_start || extra_second || merge_take || plan_next)
                is_state <= 4'd5;
            if (report_take)
                is_serial <= !flight_room;
            if (extra_start) begin
                is_extra      <= 1'b1;
                is_extra_half <= 1'b0;
            end
            if (extra_second)
                is_extra_half <= 1'b1;
            if (extra_done)
                is_extra <= 1'b0;

            if (decide_close || row_end) begin
                rec_rd   <= rec_rd + 4'd1;
                is_state <= 4'd0;
            end
            if (rec_begin)
                is_state  <= 4'd1;

            // prefetch: the next record's values, past records that send none
            if (drop_ahead)
                va_rec <= rec_rd + 4'd1;
            else if (va_skip || va_load)
                va_rec <= va_rec + 4'd1;
            else if ((decide_close || row_end) && va_rec == rec_rd)
                va_rec <= rec_rd + 4'd1;
            if (drop_ahead || va_skip)
                va_last_over <= 1'b0;
            else if (va_load)
                va_last_over <= va_over;

            // values of a record that sends none are dropped as they come
            if (drop_ahead)
                vq_drain <= 1'b1;
            if (vq_drain && vq_reserved == 3'd0)
                vq_drain <= 1'b0;

            // a values walk
            if (va_load)
                ia_left <= va_walk;
            if (walk_load)
                ia_left <= is_beats_r;
            if (grant_ia)
                ia_left <= ia_left - {29'd0, ia_len};
            if (drop_ahead)
                ia_left <= 32'd0;
        end
    end

    always @(posedge clk) begin
        if (em_offer && pick_any)
            em_engine <= pick;
        if (decide_close) begin
            job_close_slot   <= is_jslot;
            job_close_status <= status_seen[is_jslot];
        end
        if (header_load) begin
            slice_add_slot <= is_jslot;
            task_data      <= {1'b1, 22'd0, slice_limit, is_jslot, head_hi, head_lo, is_row};
        end
        if (entry_load)
            task_data <= entry_word;
        if (tail_load) begin
            if (em_hold)
                task_data[128] <= 1'b1;
            else if (!em_sent)
                task_data <= dummy_word;
        end

        // the next record's extent end, and the prefetch's record kind
        ld_next_end <= rq_w1[next_index][7:0];
        va_at       <= va_rec;
        va_none     <= rq_w1[va_rec[2:0]][18] | rq_none[va_rec[2:0]];
        va_over     <= rq_over[va_rec[2:0]];

        // record fields
        if (rec_take) begin
            is_row        <= record_w0[67:36];
            is_first_r    <= record_w0[35:1];
            is_fl_r       <= record_w0[0];
            is_ext_end_r  <= record_w1[7:0];
            is_last_ext   <= record_sum[7:0];
            is_count      <= record_none ? 20'd0 : record_sum[27:8];
            is_slot_end_r <= win_head + {record_w1[14:8], 1'b0};
            is_beats_r    <= {25'd0, record_w1[14:8]};
            is_lh_r       <= record_w1[15];
            is_jslot      <= record_w1[17:16];
            is_kind_close <= record_w1[18];
            is_long       <= record_w1[19];
        end

        // a long row's beats
        if (decide) begin
            if (is_long)
                is_beats_r <= long_beats;
            is_split   <= is_over;
            // extents read on from the row before stay
            if (ext_in_hand == 3'd0) begin
                ext_rd    <= ext_head;
                ext_fetch <= ext_head;
            end
            is_lo      <= 32'hffffffff;
            is_hi      <= 32'd0;
        end

        // span columns
        if (span_valid) begin
            if (span_first && span_col < is_lo)
                is_lo <= span_col;
            if (span_last && span_col > is_hi)
                is_hi <= span_col;
        end

        // divide the count less one by the limit, then the span by that plus one
        if (span_end) begin
            is_quotient <= {12'd0, is_count - 20'd1};
            div_rem     <= 21'd0;
            div_den     <= {12'd0, slice_limit};
            div_step    <= 5'd0;
            div_second  <= 1'b0;
        end
        if (is_state == 4'd4) begin
            div_step    <= div_step + 5'd1;
            div_rem     <= div_fits ? div_diff[20:0] : div_partial[20:0];
            is_quotient <= {is_quotient[30:0], div_fits};
            if (div_step == 5'd31 && !div_second) begin
                div_second  <= 1'b1;
                div_den     <= div_first + 21'd1;
                is_quotient <= is_hi - is_lo;
                div_rem     <= 21'd0;
            end
        end

        // slices
        if (ext_restart || (header_load && is_long)) begin
            ext_rd    <= ext_head;
            ext_fetch <= ext_head;
        end
        if (header_load) begin
            is_code_slot  <= win_head[6:0] + {6'd0, is_fl_r};
            is_lane       <= is_fl_r;
            is_first_pass <= 1'b0;
        end
        if (header_load && !is_extra)
            is_final <= !is_split | slice_last;
        if (decide)
            is_first_pass <= 1'b1;
        if (va_load) begin
            ia_addr  <= record_w0[35:1];
            ia_jslot <= record_w1[17:16];
        end
        if (walk_load) begin
            ia_addr  <= is_first_r;
            ia_jslot <= is_jslot;
        end
        if (grant_ia)
            ia_addr <= ia_addr + {32'd0, ia_len};
        if (ext_grant)
            ext_fetch <= ext_fetch + 8'd1;
        if (ext_load) begin
            ext_raw[0] <= ext_raw[1];
            ext_raw[1] <= ext_raw[2];
        end
        if (ext_pending)
            ext_raw[ext_place] <= mem_rdata;
        if (ext_load) begin
            ext_bad    <= raw_length[32];
            ext_empty  <= (raw_length == 33'd0);
            ext_length <= raw_length[31:0];
            ext_start  <= raw_start;
        end else if (entry_piece) begin
            ext_length[31:23] <= ext_length[31:23] - 9'd1;
            ext_start[35:23]  <= ext_start[35:23] + 13'd1;
        end
        if (is_ext_step)
            ext_rd <= ext_rd + 8'd1;
        if (entry_next) begin
            is_code_slot <= is_code_slot + 7'd1;
            is_lane      <= !is_lane;
        end
        if (tail_load && !is_extra && !is_final)
            is_lo <= slice_top[31:0] + 32'd1;
        if (ovf_take) begin
            extra_lo  <= ovf_lo;
            extra_hi  <= ovf_mid;
        end
        if (report_take)
            extra_top <= ovf_hi;
        if (extra_second) begin
            extra_lo <= extra_hi + 32'd1;
            extra_hi <= extra_top;
        end
        if (beat_value)
            vq_beat[vq_wr] <= {rd_error, rd_data[255:192], rd_data[127:64]};
    end

    // nothing queued or in flight

    assign pipeline_empty = !rw_busy & !rr_valid & (cf_state == 3'd0) & !ci_valid & (cr_phase == 3'd0)
                            & (rec_ready == rec_handed) & (is_state == 4'd0) & (rec_rd == rec_wr) & (tag_count == 5'd0) & !ovf_busy
                            & !bus_busy;

endmodule
