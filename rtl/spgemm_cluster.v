module spgemm_cluster (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         pclk,
    input  wire         presetn,

    input  wire         desc_valid,
    output wire         desc_ready,
    input  wire [127:0] desc_data,
    output wire         cpl_valid,
    input  wire         cpl_ready,
    output wire [31:0]  cpl_data,

    output wire [3:0]   m_axi_awid,
    output wire [39:0]  m_axi_awaddr,
    output wire [7:0]   m_axi_awlen,
    output wire         m_axi_awvalid,
    input  wire         m_axi_awready,
    output wire [255:0] m_axi_wdata,
    output wire [31:0]  m_axi_wstrb,
    output wire         m_axi_wlast,
    output wire         m_axi_wvalid,
    input  wire         m_axi_wready,
    input  wire [3:0]   m_axi_bid,
    input  wire [1:0]   m_axi_bresp,
    input  wire         m_axi_bvalid,
    output wire         m_axi_bready,
    output wire [3:0]   m_axi_arid,
    output wire [39:0]  m_axi_araddr,
    output wire [7:0]   m_axi_arlen,
    output wire         m_axi_arvalid,
    input  wire         m_axi_arready,
    input  wire [3:0]   m_axi_rid,
    input  wire [255:0] m_axi_rdata,
    input  wire [1:0]   m_axi_rresp,
    input  wire         m_axi_rlast,
    input  wire         m_axi_rvalid,
    output wire         m_axi_rready,

    input  wire [11:0]  paddr,
    input  wire         psel,
    input  wire         penable,
    input  wire         pwrite,
    input  wire [31:0]  pwdata,
    output wire [31:0]  prdata,
    output wire         pready,
    output wire         pslverr,
    output wire         irq,

    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [11:0]  scan_in,
    output wire [11:0]  scan_out
);

    // reset synchronizers
    wire core_rst_n;
    wire axi_port_rst_n;
    wire job_port_rst_n;
    wire apb_rst_n;

    reset_sync u_core_reset (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_n)
    );

    // Copies of the core reset synchronizer stand beside the AXI pins and the
    // job-port pins, so that the reset gates of those handshakes are short
    // paths. A copy can resolve a release a cycle apart from the core's. That is
    // harmless: each gated handshake is also held by its unit's reset, released
    // a cycle after the core's, and no response reaches the readies before the
    // first request.
    reset_sync u_axi_port_reset (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (axi_port_rst_n)
    );

    reset_sync u_job_port_reset (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (job_port_rst_n)
    );

    reset_sync u_apb_reset (
        .clk       (pclk),
        .rst_n_in  (presetn),
        .test_mode (test_mode),
        .rst_n_out (apb_rst_n)
    );

    // Core reset distribution, one flop beside each unit and engine so that
    // each reset net stays local. The flops are kept because synthesis would
    // otherwise merge them into one.
    reg desc_rst_n;
    reg dispatch_rst_n;
    reg xbar_rst_n;
    reg cache_rst_n;
    reg collect_rst_n;
    reg axi_rst_n;
    reg task0_rst_n;
    reg task1_rst_n;
    reg task2_rst_n;
    reg task3_rst_n;
    reg wb0_rst_n;
    reg wb1_rst_n;
    reg wb2_rst_n;
    reg wb3_rst_n;
    reg engine0_rst_n;
    reg engine1_rst_n;
    reg engine2_rst_n;
    reg engine3_rst_n;

    (* keep *)
    always @(posedge clk) begin
        desc_rst_n <= core_rst_n;
        dispatch_rst_n <= core_rst_n;
        xbar_rst_n <= core_rst_n;
        cache_rst_n <= core_rst_n;
        collect_rst_n <= core_rst_n;
        axi_rst_n <= core_rst_n;
        task0_rst_n <= core_rst_n;
        task1_rst_n <= core_rst_n;
        task2_rst_n <= core_rst_n;
        task3_rst_n <= core_rst_n;
        wb0_rst_n <= core_rst_n;
        wb1_rst_n <= core_rst_n;
        wb2_rst_n <= core_rst_n;
        wb3_rst_n <= core_rst_n;
        engine0_rst_n <= core_rst_n;
        engine1_rst_n <= core_rst_n;
        engine2_rst_n <= core_rst_n;
        engine3_rst_n <= core_rst_n;
    end

    // port handshakes before their reset gate
    wire unit_desc_ready;
    wire unit_cpl_valid;
    wire unit_m_axi_awvalid;
    wire unit_m_axi_wvalid;
    wire unit_m_axi_arvalid;

    // registers and configuration handshake
    wire        cfg_req;
    wire        cfg_ack;
    wire        cfg_pull;
    wire [39:0] cfg_a_ptr;
    wire [39:0] cfg_a_ent;
    wire [39:0] cfg_b_ptr;
    wire [39:0] cfg_b_ent;
    wire [39:0] cfg_c_base;
    wire [39:0] cfg_c_end;
    wire [31:0] cfg_b_rows;
    wire [31:0] cfg_ncols;
    wire [8:0]  cfg_slice_limit;
    wire        evt_done_req;
    wire        evt_done_ack;
    wire        evt_error_req;
    wire        evt_error_ack;

    apb_regs u_apb_regs (
        .pclk            (pclk),
        .apb_rst_n       (apb_rst_n),
        .paddr           (paddr),
        .psel            (psel),
        .penable         (penable),
        .pwrite          (pwrite),
        .pwdata          (pwdata),
        .prdata          (prdata),
        .pready          (pready),
        .pslverr         (pslverr),
        .irq             (irq),
        .cfg_req         (cfg_req),
        .cfg_ack         (cfg_ack),
        .cfg_pull        (cfg_pull),
        .cfg_a_ptr       (cfg_a_ptr),
        .cfg_a_ent       (cfg_a_ent),
        .cfg_b_ptr       (cfg_b_ptr),
        .cfg_b_ent       (cfg_b_ent),
        .cfg_c_base      (cfg_c_base),
        .cfg_c_end       (cfg_c_end),
        .cfg_b_rows      (cfg_b_rows),
        .cfg_ncols       (cfg_ncols),
        .cfg_slice_limit (cfg_slice_limit),
        .evt_done_req    (evt_done_req),
        .evt_done_ack    (evt_done_ack),
        .evt_error_req   (evt_error_req),
        .evt_error_ack   (evt_error_ack)
    );

    // job port
    wire        accept_enable;
    wire        job_valid;
    wire        job_ready;
    wire [72:0] job_data;
    wire        cpl_push;
    wire [31:0] cpl_word;
    wire        cpl_space;

    desc_port u_desc_port (
        .clk           (clk),
        .rst_n         (desc_rst_n),
        .desc_valid    (desc_valid),
        .desc_ready    (unit_desc_ready),
        .desc_data     (desc_data),
        .cpl_valid     (unit_cpl_valid),
        .cpl_ready     (cpl_ready),
        .cpl_data      (cpl_data),
        .accept_enable (accept_enable),
        .job_valid     (job_valid),
        .job_ready     (job_ready),
        .job_data      (job_data),
        .cpl_push      (cpl_push),
        .cpl_word      (cpl_word),
        .cpl_space     (cpl_space),
        .evt_done_req  (evt_done_req),
        .evt_done_ack  (evt_done_ack),
        .evt_error_req (evt_error_req),
        .evt_error_ack (evt_error_ack)
    );

    // dispatcher
    wire         rd_valid;
    wire         rd_ready;
    wire [39:0]  rd_addr;
    wire [7:0]   rd_len;
    wire         rd_beat;
    wire [255:0] rd_data;
    wire         rd_last;
    wire         rd_error;
    wire [3:0]   task_valid;
    wire [3:0]   task_ready;
    wire [129:0] task_data;
    wire         job_open;
    wire [1:0]   job_open_slot;
    wire [7:0]   job_open_id;
    wire         slice_add;
    wire [1:0]   slice_add_slot;
    wire         job_close;
    wire [1:0]   job_close_slot;
    wire [2:0]   job_close_status;
    wire         ovf_valid;
    wire         ovf_full;
    wire         ovf_ready;
    wire [31:0]  ovf_lo;
    wire [31:0]  ovf_hi;
    wire [31:0]  ovf_mid;
    wire [3:0]   mark_push;
    wire         mark_failed;
    wire [3:0]   job_failed;
    wire         jobs_idle;
    wire         slice_done;
    wire         job_free;
    wire         copy_strobe;
    wire [39:0]  copy_c_base;
    wire [39:0]  copy_c_end;
    wire         clear_req;
    wire         clear_done;

    dispatcher u_dispatcher (
        .clk              (clk),
        .rst_n            (dispatch_rst_n),
        .job_valid        (job_valid),
        .job_ready        (job_ready),
        .job_data         (job_data),
        .accept_enable    (accept_enable),
        .rd_valid         (rd_valid),
        .rd_ready         (rd_ready),
        .rd_addr          (rd_addr),
        .rd_len           (rd_len),
        .rd_beat          (rd_beat),
        .rd_data          (rd_data),
        .rd_last          (rd_last),
        .rd_error         (rd_error),
        .task_valid       (task_valid),
        .task_ready       (task_ready),
        .task_data        (task_data),
        .job_open         (job_open),
        .job_open_slot    (job_open_slot),
        .job_open_id      (job_open_id),
        .slice_add        (slice_add),
        .slice_add_slot   (slice_add_slot),
        .job_close        (job_close),
        .job_close_slot   (job_close_slot),
        .job_close_status (job_close_status),
        .mark_push        (mark_push),
        .mark_failed      (mark_failed),
        .slice_done       (slice_done),
        .ovf_valid        (ovf_valid),
        .ovf_full         (ovf_full),
        .ovf_ready        (ovf_ready),
        .ovf_lo           (ovf_lo),
        .ovf_hi           (ovf_hi),
        .ovf_mid          (ovf_mid),
        .job_failed       (job_failed),
        .jobs_idle        (jobs_idle),
        .job_free         (job_free),
        .copy_strobe      (copy_strobe),
        .copy_c_base      (copy_c_base),
        .copy_c_end       (copy_c_end),
        .clear_req        (clear_req),
        .clear_done       (clear_done),
        .cfg_req          (cfg_req),
        .cfg_ack          (cfg_ack),
        .cfg_pull         (cfg_pull),
        .cfg_a_ptr        (cfg_a_ptr),
        .cfg_a_ent        (cfg_a_ent),
        .cfg_b_ptr        (cfg_b_ptr),
        .cfg_b_ent        (cfg_b_ent),
        .cfg_c_base       (cfg_c_base),
        .cfg_c_end        (cfg_c_end),
        .cfg_b_rows       (cfg_b_rows),
        .cfg_ncols        (cfg_ncols),
        .cfg_slice_limit  (cfg_slice_limit)
    );

    // cache and crossbar
    wire [3:0]    creq_slot;
    wire [3:0]    creq_valid;
    wire [7:0]    creq_op;
    wire [135:0]  creq_line;
    wire [11:0]   creq_code;
    wire          lookup_valid;
    wire [1:0]    lookup_op;
    wire [33:0]   lookup_line;
    wire [2:0]    lookup_code;
    wire [1:0]    lookup_engine;
    wire [3:0]    answer_valid;
    wire [7:0]    answer_status;
    wire [11:0]   answer_bank;
    wire [1023:0] bank_rdata;
    wire [3:0]    cret_valid;
    wire [7:0]    cret_status;
    wire [511:0]  cret_data;
    wire          fill_valid;
    wire          fill_ready;
    wire [33:0]   fill_line;
    wire [2:0]    fill_slot;
    wire          fill_beat;
    wire [2:0]    fill_beat_slot;
    wire [255:0]  fill_data;
    wire          fill_last;
    wire          fill_error;

    xbar u_xbar (
        .clk           (clk),
        .rst_n         (xbar_rst_n),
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
        .rst_n          (cache_rst_n),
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

    // write-back
    wire [3:0]   wb_valid;
    wire [3:0]   wb_header;
    wire [511:0] wb_data;
    wire [3:0]   wb_ready;
    wire [3:0]   head_valid;
    wire [3:0]   head_header;
    wire [511:0] head_data;
    wire [3:0]   head_pop;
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

    wb_collector u_wb_collector (
        .clk              (clk),
        .rst_n            (collect_rst_n),
        .eng_valid        (head_valid),
        .eng_header       (head_header),
        .eng_data         (head_data),
        .eng_pop          (head_pop),
        .cfg_load         (copy_strobe),
        .cfg_c_base       (copy_c_base[39:5]),
        .cfg_c_end        (copy_c_end[39:5]),
        .job_open         (job_open),
        .job_open_slot    (job_open_slot),
        .job_open_id      (job_open_id),
        .slice_add        (slice_add),
        .slice_add_slot   (slice_add_slot),
        .job_close        (job_close),
        .job_close_slot   (job_close_slot),
        .job_close_status (job_close_status),
        .mark_push        (mark_push),
        .mark_failed      (mark_failed),
        .job_failed       (job_failed),
        .jobs_idle        (jobs_idle),
        .job_free         (job_free),
        .slice_done       (slice_done),
        .ovf_valid        (ovf_valid),
        .ovf_full         (ovf_full),
        .ovf_ready        (ovf_ready),
        .ovf_lo           (ovf_lo),
        .ovf_hi           (ovf_hi),
        .ovf_mid          (ovf_mid),
        .cpl_push         (cpl_push),
        .cpl_word         (cpl_word),
        .cpl_space        (cpl_space),
        .aw_valid         (aw_valid),
        .aw_ready         (aw_ready),
        .aw_addr          (aw_addr),
        .aw_len           (aw_len),
        .w_valid          (w_valid),
        .w_ready          (w_ready),
        .w_data           (w_data),
        .w_strb           (w_strb),
        .w_last           (w_last),
        .b_valid          (b_valid),
        .b_error          (b_error)
    );

    // memory port
    axi_master u_axi_master (
        .clk            (clk),
        .rst_n          (axi_rst_n),
        .rd_valid       (rd_valid),
        .rd_ready       (rd_ready),
        .rd_addr        (rd_addr),
        .rd_len         (rd_len),
        .rd_beat        (rd_beat),
        .rd_data        (rd_data),
        .rd_last        (rd_last),
        .rd_error       (rd_error),
        .fill_valid     (fill_valid),
        .fill_ready     (fill_ready),
        .fill_line      (fill_line),
        .fill_slot      (fill_slot),
        .fill_beat      (fill_beat),
        .fill_beat_slot (fill_beat_slot),
        .fill_data      (fill_data),
        .fill_last      (fill_last),
        .fill_error     (fill_error),
        .aw_valid       (aw_valid),
        .aw_ready       (aw_ready),
        .aw_addr        (aw_addr),
        .aw_len         (aw_len),
        .w_valid        (w_valid),
        .w_ready        (w_ready),
        .w_data         (w_data),
        .w_strb         (w_strb),
        .w_last         (w_last),
        .b_valid        (b_valid),
        .b_error        (b_error),
        .m_axi_awid     (m_axi_awid),
        .m_axi_awaddr   (m_axi_awaddr),
        .m_axi_awlen    (m_axi_awlen),
        .m_axi_awvalid  (unit_m_axi_awvalid),
        .m_axi_awready  (m_axi_awready),
        .m_axi_wdata    (m_axi_wdata),
        .m_axi_wstrb    (m_axi_wstrb),
        .m_axi_wlast    (m_axi_wlast),
        .m_axi_wvalid   (unit_m_axi_wvalid),
        .m_axi_wready   (m_axi_wready),
        .m_axi_bid      (m_axi_bid),
        .m_axi_bresp    (m_axi_bresp),
        .m_axi_bvalid   (m_axi_bvalid),
        .m_axi_bready   (),
        .m_axi_arid     (m_axi_arid),
        .m_axi_araddr   (m_axi_araddr),
        .m_axi_arlen    (m_axi_arlen),
        .m_axi_arvalid  (unit_m_axi_arvalid),
        .m_axi_arready  (m_axi_arready),
        .m_axi_rid      (m_axi_rid),
        .m_axi_rdata    (m_axi_rdata),
        .m_axi_rresp    (m_axi_rresp),
        .m_axi_rlast    (m_axi_rlast),
        .m_axi_rvalid   (m_axi_rvalid),
        .m_axi_rready   ()
    );

    // engines with their port registers; the lookup slot and the cache
    // answers come from the crossbar's own registers
    wire [3:0]   engine_task_valid;
    wire [519:0] engine_task_data;
    wire [3:0]   engine_task_ready;

    task_stage u_task0 (
        .clk        (clk),
        .rst_n      (task0_rst_n),
        .in_valid   (task_valid[0]),
        .in_ready   (task_ready[0]),
        .in_data    (task_data),
        .task_valid (engine_task_valid[0]),
        .task_data  (engine_task_data[129:0]),
        .task_ready (engine_task_ready[0])
    );

    task_stage u_task1 (
        .clk        (clk),
        .rst_n      (task1_rst_n),
        .in_valid   (task_valid[1]),
        .in_ready   (task_ready[1]),
        .in_data    (task_data),
        .task_valid (engine_task_valid[1]),
        .task_data  (engine_task_data[259:130]),
        .task_ready (engine_task_ready[1])
    );

    task_stage u_task2 (
        .clk        (clk),
        .rst_n      (task2_rst_n),
        .in_valid   (task_valid[2]),
        .in_ready   (task_ready[2]),
        .in_data    (task_data),
        .task_valid (engine_task_valid[2]),
        .task_data  (engine_task_data[389:260]),
        .task_ready (engine_task_ready[2])
    );

    task_stage u_task3 (
        .clk        (clk),
        .rst_n      (task3_rst_n),
        .in_valid   (task_valid[3]),
        .in_ready   (task_ready[3]),
        .in_data    (task_data),
        .task_valid (engine_task_valid[3]),
        .task_data  (engine_task_data[519:390]),
        .task_ready (engine_task_ready[3])
    );

    wb_buffer u_wb0 (
        .clk         (clk),
        .rst_n       (wb0_rst_n),
        .wb_valid    (wb_valid[0]),
        .wb_header   (wb_header[0]),
        .wb_data     (wb_data[127:0]),
        .wb_ready    (wb_ready[0]),
        .head_valid  (head_valid[0]),
        .head_header (head_header[0]),
        .head_data   (head_data[127:0]),
        .head_pop    (head_pop[0])
    );

    wb_buffer u_wb1 (
        .clk         (clk),
        .rst_n       (wb1_rst_n),
        .wb_valid    (wb_valid[1]),
        .wb_header   (wb_header[1]),
        .wb_data     (wb_data[255:128]),
        .wb_ready    (wb_ready[1]),
        .head_valid  (head_valid[1]),
        .head_header (head_header[1]),
        .head_data   (head_data[255:128]),
        .head_pop    (head_pop[1])
    );

    wb_buffer u_wb2 (
        .clk         (clk),
        .rst_n       (wb2_rst_n),
        .wb_valid    (wb_valid[2]),
        .wb_header   (wb_header[2]),
        .wb_data     (wb_data[383:256]),
        .wb_ready    (wb_ready[2]),
        .head_valid  (head_valid[2]),
        .head_header (head_header[2]),
        .head_data   (head_data[383:256]),
        .head_pop    (head_pop[2])
    );

    wb_buffer u_wb3 (
        .clk         (clk),
        .rst_n       (wb3_rst_n),
        .wb_valid    (wb_valid[3]),
        .wb_header   (wb_header[3]),
        .wb_data     (wb_data[511:384]),
        .wb_ready    (wb_ready[3]),
        .head_valid  (head_valid[3]),
        .head_header (head_header[3]),
        .head_data   (head_data[511:384]),
        .head_pop    (head_pop[3])
    );

    spgemm_engine u_engine0 (
        .clk         (clk),
        .rst_n       (engine0_rst_n),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (scan_in[1:0]),
        .scan_out    (scan_out[1:0]),
        .task_valid  (engine_task_valid[0]),
        .task_ready  (engine_task_ready[0]),
        .task_data   (engine_task_data[129:0]),
        .creq_slot   (creq_slot[0]),
        .creq_valid  (creq_valid[0]),
        .creq_op     (creq_op[1:0]),
        .creq_line   (creq_line[33:0]),
        .creq_code   (creq_code[2:0]),
        .cret_valid  (cret_valid[0]),
        .cret_status (cret_status[1:0]),
        .cret_data   (cret_data[127:0]),
        .wb_valid    (wb_valid[0]),
        .wb_header   (wb_header[0]),
        .wb_data     (wb_data[127:0]),
        .wb_ready    (wb_ready[0])
    );

    spgemm_engine u_engine1 (
        .clk         (clk),
        .rst_n       (engine1_rst_n),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (scan_in[3:2]),
        .scan_out    (scan_out[3:2]),
        .task_valid  (engine_task_valid[1]),
        .task_ready  (engine_task_ready[1]),
        .task_data   (engine_task_data[259:130]),
        .creq_slot   (creq_slot[1]),
        .creq_valid  (creq_valid[1]),
        .creq_op     (creq_op[3:2]),
        .creq_line   (creq_line[67:34]),
        .creq_code   (creq_code[5:3]),
        .cret_valid  (cret_valid[1]),
        .cret_status (cret_status[3:2]),
        .cret_data   (cret_data[255:128]),
        .wb_valid    (wb_valid[1]),
        .wb_header   (wb_header[1]),
        .wb_data     (wb_data[255:128]),
        .wb_ready    (wb_ready[1])
    );

    spgemm_engine u_engine2 (
        .clk         (clk),
        .rst_n       (engine2_rst_n),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (scan_in[5:4]),
        .scan_out    (scan_out[5:4]),
        .task_valid  (engine_task_valid[2]),
        .task_ready  (engine_task_ready[2]),
        .task_data   (engine_task_data[389:260]),
        .creq_slot   (creq_slot[2]),
        .creq_valid  (creq_valid[2]),
        .creq_op     (creq_op[5:4]),
        .creq_line   (creq_line[101:68]),
        .creq_code   (creq_code[8:6]),
        .cret_valid  (cret_valid[2]),
        .cret_status (cret_status[5:4]),
        .cret_data   (cret_data[383:256]),
        .wb_valid    (wb_valid[2]),
        .wb_header   (wb_header[2]),
        .wb_data     (wb_data[383:256]),
        .wb_ready    (wb_ready[2])
    );

    spgemm_engine u_engine3 (
        .clk         (clk),
        .rst_n       (engine3_rst_n),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (scan_in[7:6]),
        .scan_out    (scan_out[7:6]),
        .task_valid  (engine_task_valid[3]),
        .task_ready  (engine_task_ready[3]),
        .task_data   (engine_task_data[519:390]),
        .creq_slot   (creq_slot[3]),
        .creq_valid  (creq_valid[3]),
        .creq_op     (creq_op[7:6]),
        .creq_line   (creq_line[135:102]),
        .creq_code   (creq_code[11:9]),
        .cret_valid  (cret_valid[3]),
        .cret_status (cret_status[7:6]),
        .cret_data   (cret_data[511:384]),
        .wb_valid    (wb_valid[3]),
        .wb_header   (wb_header[3]),
        .wb_data     (wb_data[511:384]),
        .wb_ready    (wb_ready[3])
    );

    // The units see their reset a cycle late, so the valid and ready outputs
    // of the ports are gated here with the port's copy of the synchronized reset.
    assign desc_ready = job_port_rst_n & unit_desc_ready;
    assign cpl_valid = job_port_rst_n & unit_cpl_valid;
    assign m_axi_awvalid = axi_port_rst_n & unit_m_axi_awvalid;
    assign m_axi_wvalid = axi_port_rst_n & unit_m_axi_wvalid;
    assign m_axi_arvalid = axi_port_rst_n & unit_m_axi_arvalid;

    // The response readies follow the synchronized reset, so they rise
    // on the second edge after the release. The memory port leaves reset a
    // cycle later, but no response can arrive before its first request.
    assign m_axi_rready = axi_port_rst_n;
    assign m_axi_bready = axi_port_rst_n;

    // core and APB chains are stitched at scan insertion
    assign scan_out[11:8] = 4'b0000;

endmodule
