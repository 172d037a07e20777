`timescale 1ns/1ps

module spgemm_cluster_tb;

  localparam int MEM_BEATS = 131072;
  localparam longint MEM_BYTES = 64'h400000;
  localparam int EXP_ROWS = 4096;
  localparam int EXP_ENTS = 16384;

  localparam int OK = 0;
  localparam int READ_ERROR = 1;
  localparam int WRITE_ERROR = 2;
  localparam int MALFORMED = 3;
  localparam int OVERRUN = 4;
  localparam int ANY_ERROR = -1;

  localparam bit [11:0] CTRL = 12'h000;
  localparam bit [11:0] STATUS = 12'h004;
  localparam bit [11:0] IRQ_STATUS = 12'h008;
  localparam bit [11:0] IRQ_ENABLE = 12'h00C;
  localparam bit [11:0] A_PTR_LO = 12'h010;
  localparam bit [11:0] C_BASE_LO = 12'h030;
  localparam bit [11:0] C_END_LO = 12'h038;
  localparam bit [11:0] B_ROWS = 12'h040;
  localparam bit [11:0] NCOLS = 12'h044;
  localparam bit [11:0] SLICE_LIMIT = 12'h048;

  // dut ports
  reg clk = 1'b0;
  reg rst_n = 1'b0;
  reg pclk = 1'b0;
  reg presetn = 1'b0;

  reg desc_valid = 1'b0;
  wire desc_ready;
  reg [127:0] desc_data = '0;
  wire cpl_valid;
  reg cpl_ready = 1'b0;
  wire [31:0] cpl_data;

  wire [3:0] m_axi_awid;
  wire [39:0] m_axi_awaddr;
  wire [7:0] m_axi_awlen;
  wire m_axi_awvalid;
  reg m_axi_awready = 1'b0;
  wire [255:0] m_axi_wdata;
  wire [31:0] m_axi_wstrb;
  wire m_axi_wlast;
  wire m_axi_wvalid;
  reg m_axi_wready = 1'b0;
  reg [3:0] m_axi_bid = '0;
  reg [1:0] m_axi_bresp = '0;
  reg m_axi_bvalid = 1'b0;
  wire m_axi_bready;
  wire [3:0] m_axi_arid;
  wire [39:0] m_axi_araddr;
  wire [7:0] m_axi_arlen;
  wire m_axi_arvalid;
  reg m_axi_arready = 1'b0;
  reg [3:0] m_axi_rid = '0;
  reg [255:0] m_axi_rdata = '0;
  reg [1:0] m_axi_rresp = '0;
  reg m_axi_rlast = 1'b0;
  reg m_axi_rvalid = 1'b0;
  wire m_axi_rready;

  reg [11:0] paddr = '0;
  reg psel = 1'b0;
  reg penable = 1'b0;
  reg pwrite = 1'b0;
  reg [31:0] pwdata = '0;
  wire [31:0] prdata;
  wire pready;
  wire pslverr;
  wire irq;

  reg scan_en = 1'b0;
  reg test_mode = 1'b0;
  reg [11:0] scan_in = '0;
  wire [11:0] scan_out;

  spgemm_cluster dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .desc_valid    (desc_valid),
    .desc_ready    (desc_ready),
    .desc_data     (desc_data),
    .cpl_valid     (cpl_valid),
    .cpl_ready     (cpl_ready),
    .cpl_data      (cpl_data),
    .m_axi_awid    (m_axi_awid),
    .m_axi_awaddr  (m_axi_awaddr),
    .m_axi_awlen   (m_axi_awlen),
    .m_axi_awvalid (m_axi_awvalid),
    .m_axi_awready (m_axi_awready),
    .m_axi_wdata   (m_axi_wdata),
    .m_axi_wstrb   (m_axi_wstrb),
    .m_axi_wlast   (m_axi_wlast),
    .m_axi_wvalid  (m_axi_wvalid),
    .m_axi_wready  (m_axi_wready),
    .m_axi_bid     (m_axi_bid),
    .m_axi_bresp   (m_axi_bresp),
    .m_axi_bvalid  (m_axi_bvalid),
    .m_axi_bready  (m_axi_bready),
    .m_axi_arid    (m_axi_arid),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_rid     (m_axi_rid),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rlast   (m_axi_rlast),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready),
    .paddr         (paddr),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .pwdata        (pwdata),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .irq           (irq),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // run settings
  string test = "";
  real period_ns = 1.111;
  int read_latency = 20;
  int read_jitter = 0;
  int write_latency = 6;
  int ready_percent = 100;
  int write_window = 0;
  int cpl_ready_percent = 100;
  bit reorder = 1'b1;
  longint max_cycles = 100000;
  longint cycle = 0;

  // $finish takes effect at the end of the time step, so later checks in the
  // same step must not print again
  bit failed = 1'b0;

  task automatic fail(input string message);
    if (!failed)
      $display("BENCH FAIL: %s (cycle %0d, %0t)", message, cycle, $realtime);
    failed = 1'b1;
    $finish;
  endtask

  // clocks; pclk starts at an odd phase so that its edges walk across clk
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.111;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #3.7;
    forever begin
      #5.0;
      pclk = ~pclk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > max_cycles)
      fail("watchdog");
  end

  // memory and its write marks
  reg [255:0] mem [0:MEM_BEATS-1];
  reg [31:0] written [0:MEM_BEATS-1];

  function automatic bit [31:0] read32(input longint address);
    bit [255:0] beat = mem[int'(address >> 5)];
    return beat[8 * (address & 28) +: 32];
  endfunction

  function automatic bit [127:0] read128(input longint address);
    bit [255:0] beat = mem[int'(address >> 5)];
    return beat[8 * (address & 16) +: 128];
  endfunction

  task automatic write32(input longint address, input bit [31:0] value);
    mem[int'(address >> 5)][8 * (address & 28) +: 32] = value;
  endtask

  function automatic bit is_written(input longint address);
    bit [31:0] mask = written[int'(address >> 5)];
    return mask[int'(address & 16) +: 16] == 16'hFFFF;
  endfunction

  task automatic clear_marks();
    for (int i = 0; i < MEM_BEATS; i++)
      written[i] = '0;
  endtask

  // error injection
  longint rd_err_lo = 0;
  longint rd_err_hi = 0;
  int rd_err_id_lo = 0;
  int rd_err_id_hi = 15;
  int rd_err_skip = 0;
  int rd_err_left = 0;
  bit [1:0] rd_err_resp = 2'd2;
  int rd_err_hits = 0;
  int rd_err_reads = 0;
  longint wr_err_lo = 0;
  longint wr_err_hi = 0;
  int wr_err_left = 0;
  bit [1:0] wr_err_resp = 2'd2;
  int wr_err_hits = 0;

  // held fills wait for release_reads() and return the line as it was at their request
  bit hold_fills = 1'b0;
  longint hold_line = -1;

  // a closed read address channel takes one request every ar_step cycles and logs it
  typedef struct packed {
    logic [3:0] id;
    logic [39:0] addr;
    logic [7:0] len;
  } ar_t;

  bit ar_closed = 1'b0;
  int ar_step = 0;
  ar_t ar_log[$];

  // lines whose fills always get SLVERR
  bit error_lines [longint];
  int error_line_hits = 0;

  // axi subordinate
  typedef struct packed {
    logic [3:0] id;
    logic [39:0] addr;
    logic [7:0] len;
    logic [7:0] beat;
    logic [1:0] resp;
    logic [7:0] err_first;
    logic [7:0] err_last;
    logic [63:0] due;
    logic held;
    logic snapped;
    logic [511:0] snap;
  } read_t;

  typedef struct packed {
    logic [39:0] addr;
    logic [7:0] len;
    logic [7:0] beat;
    logic [1:0] resp;
  } write_t;

  typedef struct packed {
    logic [255:0] data;
    logic [31:0] strb;
    logic last;
  } wbeat_t;

  typedef struct packed {
    logic [1:0] resp;
    logic [63:0] due;
  } bresp_t;

  read_t reads[$];
  write_t writes[$];
  wbeat_t wbeats[$];
  bresp_t bresps[$];
  int r_current = -1;
  int reads_id0 = 0;
  int reads_fill = 0;
  int fills_seen = 0;
  int line_fills [longint];
  longint reads_seen = 0;
  longint writes_seen = 0;
  realtime last_write_time = 0;

  // a write window closes the write channels for three windows in four
  function automatic bit write_open();
    return write_window == 0 || (cycle / write_window) % 4 == 3;
  endfunction

  function automatic bit crosses_4k(input logic [39:0] address, input logic [7:0] len);
    return (address & 40'hFFF) + 32 * (int'(len) + 1) > 4096;
  endfunction

  // a read matches the injected error when one of its beats lies in the range, and
  // only those beats get the error response
  function automatic longint beat_address(input logic [39:0] address, input int beat);
    return (longint'(address) & ~longint'(31)) + 32 * longint'(beat);
  endfunction

  function automatic bit read_error_matches(input logic [3:0] id, input logic [39:0] address, input logic [7:0] len);
    if (id < rd_err_id_lo || id > rd_err_id_hi)
      return 1'b0;
    return beat_address(address, 0) < rd_err_hi && beat_address(address, int'(len) + 1) > rd_err_lo;
  endfunction

  task automatic read_error_beats(input logic [39:0] address, input logic [7:0] len,
                                  output logic [7:0] first, output logic [7:0] last);
    first = 8'hFF;
    last = 8'd0;
    for (int beat = 0; beat <= int'(len); beat++)
      if (beat_address(address, beat) + 32 > rd_err_lo && beat_address(address, beat) < rd_err_hi) begin
        if (first == 8'hFF)
          first = 8'(beat);
        last = 8'(beat);
      end
  endtask

  function automatic int pick_read();
    int choice = -1;
    int eligible = 0;
    for (int i = 0; i < reads.size(); i++) begin
      bit blocked = 1'b0;
      for (int j = 0; j < i; j++)
        if (reads[j].id == reads[i].id)
          blocked = 1'b1;
      if (!blocked && !reads[i].held && reads[i].due <= cycle) begin
        eligible++;
        if (choice < 0 || (reorder && $urandom_range(eligible - 1) == 0))
          choice = i;
      end
    end
    return choice;
  endfunction

  task automatic apply_beat(input write_t burst, input wbeat_t beat);
    longint address = (longint'(burst.addr) & ~longint'(31)) + 32 * longint'(burst.beat);
    if (burst.resp != 2'd0)
      return;
    for (int b = 0; b < 32; b++)
      if (beat.strb[b]) begin
        mem[int'(address >> 5)][8 * b +: 8] = beat.data[8 * b +: 8];
        written[int'(address >> 5)][b] = 1'b1;
      end
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      reads.delete();
      writes.delete();
      wbeats.delete();
      bresps.delete();
      r_current = -1;
      reads_id0 = 0;
      reads_fill = 0;
      m_axi_arready <= 1'b0;
      m_axi_awready <= 1'b0;
      m_axi_wready <= 1'b0;
      m_axi_rvalid <= 1'b0;
      m_axi_bvalid <= 1'b0;
    end else begin

      // read data
      if (m_axi_rvalid && m_axi_rready) begin
        automatic read_t request = reads[r_current];
        request.beat = request.beat + 1;
        reads[r_current] = request;
        if (m_axi_rlast) begin
          if (reads[r_current].id == 0)
            reads_id0--;
          else
            reads_fill--;
          reads.delete(r_current);
        end
        r_current = -1;
      end

      // read address
      if (m_axi_arvalid && m_axi_arready) begin
        read_t request;
        request.id = m_axi_arid;
        request.addr = m_axi_araddr;
        request.len = m_axi_arlen;
        request.beat = 0;
        request.resp = 2'd0;
        request.err_first = 8'd0;
        request.err_last = m_axi_arlen;
        request.due = cycle + read_latency + (read_jitter > 0 ? $urandom_range(read_jitter) : 0);
        request.held = m_axi_arid >= 8 && (hold_fills || longint'(m_axi_araddr) == hold_line);
        request.snapped = request.held && longint'(m_axi_araddr) < MEM_BYTES;
        request.snap = request.snapped ? {mem[int'(m_axi_araddr >> 5) + 1], mem[int'(m_axi_araddr >> 5)]} : '0;
        if (m_axi_arid != 0 && m_axi_arid < 8)
          fail($sformatf("read with ID %0d", m_axi_arid));
        if (crosses_4k(m_axi_araddr, m_axi_arlen))
          fail($sformatf("read crosses 4 KB: %h len %0d", m_axi_araddr, m_axi_arlen));
        if (m_axi_arid >= 8) begin
          if (m_axi_arlen != 8'd1 || m_axi_araddr[5:0] != 6'd0)
            fail($sformatf("fill not one aligned line: %h len %0d", m_axi_araddr, m_axi_arlen));
          for (int i = 0; i < reads.size(); i++)
            if (reads[i].id == m_axi_arid)
              fail($sformatf("fill slot %0d reused while busy", m_axi_arid - 8));
          reads_fill++;
          fills_seen++;
          line_fills[longint'(m_axi_araddr)] = fills_of(longint'(m_axi_araddr)) + 1;
        end else begin
          reads_id0++;
        end
        if (reads_id0 > 16 || reads_fill > 8)
          fail("too many reads outstanding");
        if (longint'(m_axi_araddr) >= MEM_BYTES)
          request.resp = 2'd3;
        else if (m_axi_arid >= 8 && error_lines.exists(longint'(m_axi_araddr))) begin
          request.resp = 2'd2;
          error_line_hits++;
        end else if (read_error_matches(m_axi_arid, m_axi_araddr, m_axi_arlen)) begin
          rd_err_reads++;
          if (rd_err_skip > 0) begin
            rd_err_skip--;
          end else if (rd_err_left > 0) begin
            read_error_beats(m_axi_araddr, m_axi_arlen, request.err_first, request.err_last);
            request.resp = rd_err_resp;
            rd_err_left--;
            rd_err_hits++;
          end
        end
        if (ar_closed)
          ar_log.push_back('{m_axi_arid, m_axi_araddr, m_axi_arlen});
        reads.push_back(request);
        reads_seen++;
      end

      // write address and data
      if (m_axi_awvalid && m_axi_awready) begin
        write_t burst;
        burst.addr = m_axi_awaddr;
        burst.len = m_axi_awlen;
        burst.beat = 0;
        burst.resp = 2'd0;
        if (m_axi_awid != 0)
          fail($sformatf("write with ID %0d", m_axi_awid));
        if (crosses_4k(m_axi_awaddr, m_axi_awlen))
          fail($sformatf("write crosses 4 KB: %h len %0d", m_axi_awaddr, m_axi_awlen));
        if (longint'(m_axi_awaddr) >= MEM_BYTES)
          burst.resp = 2'd3;
        else if (wr_err_left > 0 && longint'(m_axi_awaddr) >= wr_err_lo && longint'(m_axi_awaddr) < wr_err_hi) begin
          burst.resp = wr_err_resp;
          wr_err_left--;
          wr_err_hits++;
        end
        writes.push_back(burst);
        writes_seen++;
        last_write_time = $realtime;
      end
      if (m_axi_wvalid && m_axi_wready) begin
        wbeat_t beat;
        automatic int lasts = 0;
        beat.data = m_axi_wdata;
        beat.strb = m_axi_wstrb;
        beat.last = m_axi_wlast;
        wbeats.push_back(beat);
        if (writes.size() == 0) begin
          for (int i = 0; i < wbeats.size(); i++)
            if (wbeats[i].last)
              lasts++;
          if (lasts > 1 || (lasts == 1 && !wbeats[wbeats.size() - 1].last))
            fail("write data leads its address by more than one burst");
        end
      end
      while (writes.size() > 0 && wbeats.size() > 0) begin
        automatic write_t burst = writes[0];
        automatic wbeat_t beat = wbeats.pop_front();
        apply_beat(burst, beat);
        if (beat.last != (burst.beat == burst.len))
          fail($sformatf("wlast at beat %0d of a burst of %0d", burst.beat, burst.len + 1));
        if (beat.last) begin
          bresp_t response;
          response.resp = burst.resp;
          response.due = cycle + write_latency;
          bresps.push_back(response);
          void'(writes.pop_front());
        end else begin
          burst.beat = burst.beat + 1;
          writes[0] = burst;
        end
      end

      // write response
      if (m_axi_bvalid && m_axi_bready)
        void'(bresps.pop_front());
      if (bresps.size() > 0 && bresps[0].due <= cycle) begin
        m_axi_bvalid <= 1'b1;
        m_axi_bid <= 4'd0;
        m_axi_bresp <= bresps[0].resp;
      end else begin
        m_axi_bvalid <= 1'b0;
      end

      // next read beat, held until taken
      if (r_current < 0)
        r_current = pick_read();
      if (r_current >= 0) begin
        automatic read_t request = reads[r_current];
        automatic longint address = (longint'(request.addr) & ~longint'(31)) + 32 * longint'(request.beat);
        m_axi_rvalid <= 1'b1;
        m_axi_rid <= request.id;
        m_axi_rresp <= request.beat >= request.err_first && request.beat <= request.err_last ? request.resp : 2'd0;
        m_axi_rlast <= request.beat == request.len;
        // data with an error response is undefined, so it is given as zeros
        if (request.resp != 2'd0 && request.beat >= request.err_first && request.beat <= request.err_last)
          m_axi_rdata <= '0;
        else if (request.snapped)
          m_axi_rdata <= request.snap[256 * request.beat[0] +: 256];
        else
          m_axi_rdata <= address < MEM_BYTES ? mem[int'(address >> 5)] : '0;
      end else begin
        m_axi_rvalid <= 1'b0;
      end

      if (ar_closed)
        m_axi_arready <= ar_step > 0 && cycle % ar_step == 0;
      else
        m_axi_arready <= reads.size() < 60 && $urandom_range(99) < ready_percent;
      m_axi_awready <= writes.size() < 8 && $urandom_range(99) < ready_percent && write_open();
      m_axi_wready <= $urandom_range(99) < ready_percent && write_open();
    end
  end

  function automatic int fills_of(input longint line);
    return line_fills.exists(line) ? line_fills[line] : 0;
  endfunction

  function automatic int held_reads();
    int count = 0;
    for (int i = 0; i < reads.size(); i++)
      if (reads[i].held)
        count++;
    return count;
  endfunction

  // release held reads: only those with an error response, or all
  task automatic release_reads(input bit errors_only);
    @(negedge clk);
    for (int i = 0; i < reads.size(); i++)
      if (!errors_only || reads[i].resp != 2'd0) begin
        read_t request = reads[i];
        request.held = 1'b0;
        request.due = cycle;
        reads[i] = request;
      end
  endtask

  // transfer log for +trace
  bit trace = 1'b0;

  always @(posedge clk) begin
    if (trace && rst_n) begin
      if (m_axi_arvalid && m_axi_arready)
        $display("%0d AR id %0d addr %h len %0d", cycle, m_axi_arid, m_axi_araddr, m_axi_arlen);
      if (m_axi_rvalid && m_axi_rready)
        $display("%0d R id %0d resp %0d last %0d", cycle, m_axi_rid, m_axi_rresp, m_axi_rlast);
      if (m_axi_awvalid && m_axi_awready)
        $display("%0d AW addr %h len %0d", cycle, m_axi_awaddr, m_axi_awlen);
      if (m_axi_wvalid && m_axi_wready)
        $display("%0d W strb %h last %0d data %h", cycle, m_axi_wstrb, m_axi_wlast, m_axi_wdata);
      if (m_axi_bvalid && m_axi_bready)
        $display("%0d B resp %0d", cycle, m_axi_bresp);
      if (desc_valid && desc_ready)
        $display("%0d descriptor %h", cycle, desc_data);
      if (cpl_valid && cpl_ready)
        $display("%0d completion %h", cycle, cpl_data);
    end
  end

  // port rules on clk
  int core_reset_edges = 0;
  int core_run_edges = 0;
  bit held_ar = 1'b0;
  bit held_aw = 1'b0;
  bit held_w = 1'b0;
  bit held_cpl = 1'b0;
  bit [51:0] last_ar = '0;
  bit [51:0] last_aw = '0;
  bit [288:0] last_w = '0;
  bit [31:0] last_cpl = '0;

  always @(posedge clk) begin
    core_reset_edges <= rst_n ? 0 : core_reset_edges + 1;
    core_run_edges <= rst_n ? core_run_edges + 1 : 0;
    if (!rst_n && core_reset_edges >= 1) begin
      if (desc_ready || cpl_valid || m_axi_awvalid || m_axi_wvalid || m_axi_bready || m_axi_arvalid || m_axi_rready)
        fail("valid or ready output high during rst_n");
    end
    if (rst_n && core_run_edges >= 4 && !(m_axi_rready && m_axi_bready))
      fail("rready or bready low out of reset");
    if (rst_n && held_ar && !(m_axi_arvalid && {m_axi_arid, m_axi_araddr, m_axi_arlen} == last_ar))
      fail("AR dropped or changed before arready");
    if (rst_n && held_aw && !(m_axi_awvalid && {m_axi_awid, m_axi_awaddr, m_axi_awlen} == last_aw))
      fail("AW dropped or changed before awready");
    if (rst_n && held_w && !(m_axi_wvalid && {m_axi_wdata, m_axi_wstrb, m_axi_wlast} == last_w))
      fail("W dropped or changed before wready");
    if (rst_n && held_cpl && !(cpl_valid && cpl_data == last_cpl))
      fail("completion dropped or changed before cpl_ready");
    held_ar <= rst_n && m_axi_arvalid && !m_axi_arready;
    held_aw <= rst_n && m_axi_awvalid && !m_axi_awready;
    held_w <= rst_n && m_axi_wvalid && !m_axi_wready;
    held_cpl <= rst_n && cpl_valid && !cpl_ready;
    last_ar <= {m_axi_arid, m_axi_araddr, m_axi_arlen};
    last_aw <= {m_axi_awid, m_axi_awaddr, m_axi_awlen};
    last_w <= {m_axi_wdata, m_axi_wstrb, m_axi_wlast};
    last_cpl <= cpl_data;
  end

  // Both resets are released through two flops, so the ready outputs rise on
  // exactly the second edge of their own clock after the release. The bench
  // releases a reset only at a falling edge.
  always @(posedge rst_n) begin
    @(posedge clk);
    #0.1;
    if (rst_n && (m_axi_rready || m_axi_bready || desc_ready))
      fail("ready output high one clk edge after the rst_n release");
    @(posedge clk);
    #0.1;
    if (rst_n && !(m_axi_rready && m_axi_bready))
      fail("rready or bready low two clk edges after the rst_n release");
  end

  always @(posedge presetn) begin
    @(posedge pclk);
    #0.1;
    if (presetn && pready)
      fail("pready high one pclk edge after the presetn release");
    @(posedge pclk);
    #0.1;
    if (presetn && !pready)
      fail("pready low two pclk edges after the presetn release");
  end

  // apb rules on pclk
  int apb_reset_edges = 0;

  always @(posedge pclk) begin
    apb_reset_edges <= presetn ? 0 : apb_reset_edges + 1;
    if (!presetn && apb_reset_edges >= 1 && (pready || pslverr || irq))
      fail("pready, pslverr or irq high during presetn");
  end

  // case data
  bit [31:0] cfg [0:255];
  bit [127:0] exp_rows [0:2*EXP_ROWS-1];
  bit [127:0] exp_ents [0:2*EXP_ENTS-1];
  int row_slot [longint];
  bit covered [0:2*EXP_ENTS-1];
  string case_name = "";

  task automatic load_expected(input string file_rows, input string file_ents, input int set);
    for (int i = 0; i < EXP_ROWS; i++)
      exp_rows[set * EXP_ROWS + i] = '1;
    $readmemh(file_rows, exp_rows, set * EXP_ROWS);
    $readmemh(file_ents, exp_ents, set * EXP_ENTS);
    for (int i = 0; i < EXP_ROWS; i++) begin
      bit [127:0] row = exp_rows[set * EXP_ROWS + i];
      if (row[31:0] == 32'hFFFFFFFF)
        break;
      row_slot[longint'(set) << 32 | longint'(row[31:0])] = set * EXP_ROWS + i;
    end
  endtask

  task automatic load_case(input string name);
    string folder = {"tests/cases/", name, "/"};
    case_name = name;
    for (int i = 0; i < MEM_BEATS; i++) begin
      mem[i] = '0;
      written[i] = '0;
    end
    $readmemh({folder, "mem.hex"}, mem);
    for (int i = 0; i < 256; i++)
      cfg[i] = '0;
    $readmemh({folder, "cfg.hex"}, cfg);
    row_slot.delete();
    for (int i = 0; i < 2 * EXP_ENTS; i++)
      covered[i] = 1'b0;
    load_expected({folder, "exp_rows.hex"}, {folder, "exp_ents.hex"}, 0);
    if (name == "rewrite")
      load_expected({folder, "exp2_rows.hex"}, {folder, "exp2_ents.hex"}, 1);
  endtask

  task automatic reload_memory(input string file);
    $readmemh({"tests/cases/", case_name, "/", file}, mem);
  endtask

  // register shadows: what the apb side holds, what its last commit took, and what the core copied
  bit [31:0] regs [0:14];
  bit [31:0] committed [0:14];
  bit [31:0] core_regs [0:14];

  function automatic longint reg_address(input bit [31:0] copy [0:14], input int index);
    return {copy[index + 1][7:0], copy[index]};
  endfunction

  task automatic reset_regs();
    for (int i = 0; i < 15; i++)
      regs[i] = '0;
    regs[14] = 32'd256;
    committed = regs;
  endtask

  // c area bookkeeping since the core's last copy
  longint c_base = 0;
  longint c_end = 0;
  bit slot_used [int];
  bit entry_used [longint];
  longint entries_top = 0;
  bit [127:0] claimed [longint];
  bit write_errors = 1'b0;

  task automatic take_copy(input bit [31:0] copy [0:14]);
    core_regs = copy;
    c_base = reg_address(core_regs, 8) & ~longint'(31);
    c_end = reg_address(core_regs, 10) & ~longint'(31);
    slot_used.delete();
    entry_used.delete();
    claimed.delete();
    write_errors = 1'b0;
    entries_top = 0;
  endtask

  // the core copies the committed image, at a commit and after rst_n
  task automatic new_epoch();
    take_copy(committed);
    clear_marks();
  endtask

  // products of a row of A as the core's copy reads it; -1 for a malformed row
  function automatic longint row_products(input int row);
    longint a_ptr = reg_address(core_regs, 0) & ~longint'(3);
    longint a_ent = reg_address(core_regs, 2) & ~longint'(15);
    longint b_ptr = reg_address(core_regs, 4) & ~longint'(3);
    longint total = 0;
    bit [31:0] start = read32(a_ptr + 4 * longint'(row));
    bit [31:0] stop = read32(a_ptr + 4 * longint'(row) + 4);
    if (stop < start)
      return -1;
    for (bit [31:0] k = start; k < stop; k++) begin
      bit [127:0] entry = read128(a_ent + 16 * longint'(k));
      bit [31:0] b_start;
      bit [31:0] b_stop;
      if (entry[31:0] >= core_regs[12])
        return -1;
      b_start = read32(b_ptr + 4 * longint'(entry[31:0]));
      b_stop = read32(b_ptr + 4 * longint'(entry[31:0]) + 4);
      if (b_stop < b_start)
        return -1;
      total += b_stop - b_start;
    end
    return total;
  endfunction

  // jobs
  typedef struct packed {
    int first;
    int rows;
    int id;
    int invalidate;
    int set;
    int status;
    int allow;
  } job_t;

  job_t offers[$];
  job_t running[$];
  int random_errors_seen = 0;
  int completed = 0;
  int last_status = 0;
  int error_records = 0;
  int job_errors = 0;
  int job_records = 0;
  longint first_accept_cycle = -1;
  longint last_complete_cycle = 0;
  longint accepted_products = 0;
  realtime first_accept_time = 0;
  realtime last_complete_time = 0;

  task automatic offer(input int number, input int set, input int status);
    job_t job;
    job.first = cfg[17 + 4 * number];
    job.rows = cfg[18 + 4 * number];
    job.id = cfg[19 + 4 * number];
    job.invalidate = cfg[20 + 4 * number];
    job.set = set;
    job.status = status;
    job.allow = 0;
    offers.push_back(job);
  endtask

  // descriptor driver; offers are held back during rst_n unless a run asks otherwise
  bit offer_in_reset = 1'b0;

  always @(posedge clk) begin
    automatic bit taken = desc_valid && desc_ready;
    if (taken) begin
      automatic job_t job = offers.pop_front();
      if (!rst_n || core_reset_edges > 0)
        fail("descriptor accepted during rst_n");
      running.push_back(job);
      if (first_accept_cycle < 0) begin
        first_accept_cycle = cycle;
        first_accept_time = $realtime;
      end
      for (int row = job.first; row < job.first + job.rows; row++) begin
        automatic longint products = row_products(row);
        if (products > 0)
          accepted_products += products;
      end
    end
    if (!rst_n && !offer_in_reset) begin
      desc_valid <= 1'b0;
    end else if (offers.size() > 0 && (taken || !desc_valid)) begin
      desc_valid <= 1'b1;
      desc_data <= {55'd0, offers[0].invalidate[0], offers[0].id[7:0], offers[0].rows[31:0], offers[0].first[31:0]};
    end else if (taken) begin
      desc_valid <= 1'b0;
    end
    cpl_ready <= $urandom_range(99) < cpl_ready_percent;
  end

  // record checks
  function automatic int find_entry(input int slot, input bit [31:0] column);
    int first = exp_rows[slot][63:32];
    int count = exp_rows[slot][95:64];
    int low = first;
    int high = first + count - 1;
    int base = slot >= EXP_ROWS ? EXP_ENTS : 0;
    while (low <= high) begin
      int middle = (low + high) / 2;
      bit [31:0] found = exp_ents[base + middle][31:0];
      if (found == column)
        return base + middle;
      if (found < column)
        low = middle + 1;
      else
        high = middle - 1;
    end
    return -1;
  endfunction

  typedef struct {
    int row;
    bit [31:0] first_col;
    longint offset;
    int count;
    bit unwritten;
  } record_t;

  // set by a run whose failed job still writes every slice of its split rows
  bit slices_tile = 1'b0;

  function automatic bit row_is_split(input int row);
    return row_products(row) > longint'(core_regs[14]);
  endfunction

  task automatic check_job(input job_t job, input int status, input int records, input bit alone);
    bit lenient = job.allow != 0 ? status != OK : job.status != OK;
    int found = 0;
    int gap = 0;
    int errors = 0;
    longint slices [$];
    bit [31:0] slice_last [longint];
    bit row_seen [int];
    record_t ok_records [$];
    longint starts [$];

    for (int n = 0; ; n++) begin
      longint address = c_end - 16 * longint'(n + 1);
      bit [127:0] record;
      int row;
      bit [31:0] first_col;
      longint offset;
      int count;
      int slot;
      bit [31:0] previous;
      if (address < c_base || address < c_base + 16 * entries_top)
        break;
      // Once the job's records are all found, the scan stops: below them, a
      // job still running may have written entries whose bytes look like
      // this job's records.
      if (found == records)
        break;
      if (!is_written(address)) begin
        gap++;
        if (gap > 8)
          break;
        continue;
      end
      gap = 0;
      record = read128(address);
      if (record[119:112] != job.id[7:0] || slot_used.exists(n))
        continue;
      slot_used[n] = 1'b1;
      claimed[address] = record;
      found++;
      row = record[31:0];
      first_col = record[63:32];
      offset = record[95:64];
      count = record[111:96];

      if (row < job.first || row >= job.first + job.rows)
        fail($sformatf("job %0h record %0d names row %0d outside the job", job.id, n, row));
      if (count > 256)
        fail($sformatf("record %0d counts %0d entries", n, count));
      if (c_base + 16 * (offset + count) > address)
        fail($sformatf("record %0d entries reach past its own record", n));
      starts.push_back(longint'(row) << 32 | longint'(first_col));
      if (record[127:120] == READ_ERROR) begin
        if (count != 0)
          fail($sformatf("error record %0d with %0d entries", n, count));
        if (status == OK)
          fail($sformatf("error record %0d in a job that completed OK", n));
        errors++;
        continue;
      end
      if (record[127:120] != OK)
        fail($sformatf("record %0d status %0d", n, record[127:120]));
      if (row_products(row) <= 0)
        fail($sformatf("job %0h row %0d has a slice but no products", job.id, row));
      row_seen[row] = 1'b1;
      if (entries_top < offset + count)
        entries_top = offset + count;
      ok_records.push_back('{row, first_col, offset, count, 1'b0});
      if (count == 0)
        continue;

      slot = row_slot.exists(longint'(job.set) << 32 | longint'(row)) ? row_slot[longint'(job.set) << 32 | longint'(row)] : -1;
      if (slot < 0)
        fail($sformatf("job %0h row %0d has a slice but no expected output", job.id, row));
      previous = '0;
      for (int i = 0; i < count; i++) begin
        longint entry_address = c_base + 16 * (offset + i);
        bit [127:0] entry = read128(entry_address);
        int index;
        if (entry_used.exists(offset + i))
          fail($sformatf("entry %0d claimed by two records", offset + i));
        entry_used[offset + i] = 1'b1;
        if (!is_written(entry_address)) begin
          if (status != WRITE_ERROR)
            fail($sformatf("row %0d entry %0d never written", row, i));
          ok_records[ok_records.size() - 1].unwritten = 1'b1;
          continue;
        end
        claimed[entry_address] = entry;
        if (entry[31:0] < first_col || (i > 0 && entry[31:0] <= previous))
          fail($sformatf("row %0d slice at %0d: column %0d out of order", row, first_col, entry[31:0]));
        previous = entry[31:0];
        index = find_entry(slot, entry[31:0]);
        if (index < 0)
          fail($sformatf("row %0d column %0d not expected", row, entry[31:0]));
        if (entry[127:64] != exp_ents[index][127:64])
          fail($sformatf("row %0d column %0d: %h, expected %h", row, entry[31:0], entry[127:64], exp_ents[index][127:64]));
        if (entry[63:32] != 0)
          fail($sformatf("row %0d column %0d: bits 63:32 not zero", row, entry[31:0]));
        if (covered[index])
          fail($sformatf("row %0d column %0d written twice", row, entry[31:0]));
        covered[index] = 1'b1;
      end
      if (slice_last.exists(longint'(row) << 32 | longint'(first_col)))
        fail($sformatf("row %0d has two slices at column %0d", row, first_col));
      slice_last[longint'(row) << 32 | longint'(first_col)] = previous;
      slices.push_back(longint'(row) << 32 | longint'(first_col));
    end

    if (found != records)
      fail($sformatf("job %0h completion counts %0d records, %0d found", job.id, records, found));
    error_records += errors;
    job_errors = errors;

    // An OK record holds exactly the model's outputs of its range, in failed jobs too. A split
    // slice's range ends below the next slice of its row. In a failed job a later slice may be
    // missing, so there its range is known only up to its own last entry.
    starts.sort();
    foreach (ok_records[r]) begin
      record_t slice = ok_records[r];
      longint key = longint'(job.set) << 32 | longint'(slice.row);
      bit [31:0] low = 0;
      bit [31:0] high = '1;
      int slot;
      int base = job.set * EXP_ENTS;
      bit [127:0] wanted [$];
      bit [127:0] last_entry;
      int matched = 0;
      int taken = 0;
      if (slice.unwritten)
        continue;
      if (row_is_split(slice.row)) begin
        low = slice.first_col;
        if (lenient && !slices_tile) begin
          if (slice.count == 0)
            continue;
          last_entry = read128(c_base + 16 * (slice.offset + slice.count - 1));
          high = last_entry[31:0];
        end else begin
          foreach (starts[i])
            if (starts[i] >> 32 == slice.row && starts[i][31:0] > slice.first_col) begin
              high = starts[i][31:0] - 1;
              break;
            end
        end
      end
      if (row_slot.exists(key)) begin
        slot = row_slot[key];
        for (int i = 0; i < exp_rows[slot][95:64]; i++) begin
          bit [127:0] expected = exp_ents[base + exp_rows[slot][63:32] + i];
          if (expected[31:0] >= low && expected[31:0] <= high)
            wanted.push_back(expected);
        end
      end

      // merge the record's entries with the outputs of its range
      while (taken < slice.count || matched < wanted.size()) begin
        bit [127:0] entry = read128(c_base + 16 * (slice.offset + taken));
        if (matched == wanted.size() || (taken < slice.count && entry[31:0] < wanted[matched][31:0])) begin
          fail($sformatf("job %0h row %0d slice at %0d: column %0d is no output of its range", job.id, slice.row,
                         slice.first_col, entry[31:0]));
          taken++;
        end else if (taken == slice.count || entry[31:0] > wanted[matched][31:0]) begin
          fail($sformatf("job %0h row %0d slice at %0d: column %0d missing", job.id, slice.row, slice.first_col,
                         wanted[matched][31:0]));
          matched++;
        end else begin
          if (entry[127:64] != wanted[matched][127:64])
            fail($sformatf("job %0h row %0d column %0d: %h, expected %h", job.id, slice.row, entry[31:0],
                           entry[127:64], wanted[matched][127:64]));
          taken++;
          matched++;
        end
      end
    end

    // slices of a row do not interleave
    slices.sort();
    for (int i = 1; i < slices.size(); i++)
      if (slices[i] >> 32 == slices[i - 1] >> 32 && slice_last[slices[i - 1]] >= slices[i][31:0])
        fail($sformatf("row %0d: slices at %0d and %0d overlap", slices[i] >> 32, slices[i - 1][31:0], slices[i][31:0]));

    // complete rows for a job without error
    if (!lenient)
      for (int row = job.first; row < job.first + job.rows; row++) begin
        longint key = longint'(job.set) << 32 | longint'(row);
        if (row_products(row) > 0 && !row_seen.exists(row))
          fail($sformatf("job %0h row %0d has products but no slice", job.id, row));
        if (row_slot.exists(key)) begin
          int slot = row_slot[key];
          int base = job.set * EXP_ENTS;
          for (int i = 0; i < exp_rows[slot][95:64]; i++) begin
            int index = base + exp_rows[slot][63:32] + i;
            if (!covered[index])
              fail($sformatf("job %0h row %0d column %0d missing", job.id, row, exp_ents[index][31:0]));
            covered[index] = 1'b0;
          end
        end
      end
    else
      for (int i = 0; i < 2 * EXP_ENTS; i++)
        covered[i] = 1'b0;
  endtask

  // completion monitor
  always @(posedge clk) begin
    if (rst_n && cpl_valid && cpl_ready) begin
      job_t job;
      automatic int status = cpl_data[10:8];
      automatic int records = cpl_data[31:12];
      if (running.size() == 0)
        fail($sformatf("completion %h with no job running", cpl_data));
      job = running.pop_front();
      if (cpl_data[7:0] != job.id[7:0])
        fail($sformatf("completion for job %0h, expected job %0h", cpl_data[7:0], job.id));
      if (cpl_data[11])
        fail("completion bit 11 set");
      if (job.allow != 0) begin
        if (!job.allow[status])
          fail($sformatf("job %0h status %0d, allowed %b", job.id, status, job.allow[4:0]));
        if (status == READ_ERROR || (status == MALFORMED && job.allow[READ_ERROR]))
          random_errors_seen++;
      end else if (job.status == ANY_ERROR ? status == OK : status != job.status)
        fail($sformatf("job %0h status %0d, expected %0d", job.id, status, job.status));
      if (status == WRITE_ERROR)
        write_errors = 1'b1;
      check_job(job, status, records, running.size() == 0);
      job_records = records;
      completed++;
      last_status = status;
      last_complete_cycle = cycle;
      last_complete_time = $realtime;
    end
  end

  // apb driver; inputs change on the falling edge so that no process sees them
  // move on the rising edge that samples them
  task automatic apb(input bit write, input bit [11:0] address, input bit [31:0] data,
                     output bit [31:0] rdata, output bit error);
    @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    @(negedge pclk);
    penable = 1'b1;
    sample_access(rdata, error);
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic sample_access(output bit [31:0] rdata, output bit error);
    bit done;
    do begin
      #1.0;
      done = pready;
      rdata = prdata;
      error = pslverr;
      @(negedge pclk);
    end while (!done);
  endtask

  task automatic apb_write(input bit [11:0] address, input bit [31:0] data, input bit expect_error);
    bit [31:0] rdata;
    bit error;
    apb(1'b1, address, data, rdata, error);
    if (error != expect_error)
      fail($sformatf("APB write %h to %h: pslverr %0d", data, address, error));
    if (!error && address >= A_PTR_LO && address <= SLICE_LIMIT)
      regs[(address - 12'h010) >> 2] = data;
    if (!error && address == CTRL && data[0])
      committed = regs;
  endtask

  task automatic apb_read(input bit [11:0] address, output bit [31:0] data);
    bit error;
    apb(1'b0, address, '0, data, error);
    if (error)
      fail($sformatf("APB read of %h: pslverr", address));
  endtask

  task automatic apb_expect(input bit [11:0] address, input bit [31:0] expected);
    bit [31:0] data;
    apb_read(address, data);
    if (data != expected)
      fail($sformatf("APB read of %h: %h, expected %h", address, data, expected));
  endtask

  task automatic check_registers();
    for (int i = 0; i < 15; i++)
      apb_expect(A_PTR_LO + 12'(4 * i), regs[i]);
  endtask

  task automatic wait_unlocked();
    bit [31:0] data;
    int polls = 0;
    do begin
      apb_read(STATUS, data);
      polls++;
      if (polls > 2000)
        fail("LOCKED never clears");
    end while (data[0]);
  endtask

  task automatic commit();
    bit [31:0] data;
    apb_write(CTRL, 32'd1, 1'b0);
    wait_unlocked();
    apb_read(IRQ_STATUS, data);
    if (!data[0])
      fail("COMMIT_DONE not set after a commit");
    apb_write(IRQ_STATUS, 32'd1, 1'b0);
    new_epoch();
  endtask

  task automatic write_config(input int limit, input longint c_end_value);
    for (int i = 0; i < 14; i++)
      apb_write(A_PTR_LO + 12'(4 * i), cfg[i], 1'b0);
    if (c_end_value >= 0) begin
      apb_write(C_END_LO, c_end_value[31:0], 1'b0);
      apb_write(C_END_LO + 12'h4, c_end_value[63:32], 1'b0);
    end
    apb_write(SLICE_LIMIT, limit > 0 ? limit : cfg[14], 1'b0);
  endtask

  task automatic configure(input int limit = 0, input longint c_end_value = -1);
    write_config(limit, c_end_value);
    commit();
  endtask

  task automatic wait_idle();
    longint start = cycle;
    while (offers.size() > 0 || running.size() > 0) begin
      @(posedge clk);
      if (cycle - start > max_cycles / 2)
        fail($sformatf("%0d jobs still running", offers.size() + running.size()));
    end
    repeat (4) @(posedge clk);
  endtask

  task automatic run_jobs(input int first, input int last, input int set = 0);
    for (int i = first; i <= last; i++)
      offer(i, set, OK);
    wait_idle();
  endtask

  task automatic finish_epoch();
    int slots = slot_used.size();
    for (int n = 0; n < slots; n++)
      if (!slot_used.exists(n))
        fail($sformatf("record slot %0d was not used", n));
    if (is_written(c_end - 16 * longint'(slots + 1)) && c_end - 16 * longint'(slots + 1) >= c_base + 16 * entries_top)
      fail($sformatf("a record beyond the %0d counted", slots));
    if (entry_used.size() != entries_top)
      fail($sformatf("entries do not tile the area: %0d used below %0d", entry_used.size(), entries_top));
    if (c_base + 16 * entries_top > c_end - 16 * longint'(slots))
      fail($sformatf("entries reach %h, above the lowest record at %h", c_base + 16 * entries_top, c_end - 16 * longint'(slots)));

    // later jobs overwrote nothing, and nothing was written outside the records and their entries
    foreach (claimed[address])
      if (read128(address) != claimed[address])
        fail($sformatf("C at %h overwritten after its job completed", address));
    if (!write_errors)
      for (longint address = c_base; address < c_end; address += 16)
        if (written[int'(address >> 5)][int'(address & 16) +: 16] != 16'd0 && !claimed.exists(address))
          fail($sformatf("C at %h written outside every record and its entries", address));
  endtask

  // The design's assertions judge it once a reset has reached its registers:
  // before that, a register that powers up at one (gate-level runs start them
  // at zero, at random and at one) can act for a clock edge.
  initial $assertoff(0, dut);

  task automatic start_core();
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (6) @(negedge pclk);
    $asserton(0, dut);
    presetn = 1'b1;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    reset_regs();
    new_epoch();
    wait_ready();
  endtask

  // after rst_n the core pulls a fresh copy, which locks the registers for a while
  task automatic wait_ready();
    longint start = cycle;
    while (!desc_ready) begin
      @(posedge clk);
      if (cycle - start > 2000)
        fail("desc_ready never rises after rst_n");
    end
    wait_unlocked();
  endtask

  task automatic set_read_error(input longint low, input longint high, input int id_lo, input int id_hi,
                                input bit [1:0] resp, input int skip = 0);
    rd_err_lo = low;
    rd_err_hi = high;
    rd_err_id_lo = id_lo;
    rd_err_id_hi = id_hi;
    rd_err_resp = resp;
    rd_err_hits = 0;
    rd_err_reads = 0;
    rd_err_skip = skip;
    rd_err_left = 1;
  endtask

  task automatic set_write_error(input longint low, input longint high, input bit [1:0] resp);
    wr_err_lo = low;
    wr_err_hi = high;
    wr_err_resp = resp;
    wr_err_hits = 0;
    wr_err_left = 1;
  endtask

  task automatic offer_rows(input int first, input int rows, input int id, input int invalidate, input int set,
                            input int status);
    job_t job;
    job.first = first;
    job.rows = rows;
    job.id = id;
    job.invalidate = invalidate;
    job.set = set;
    job.status = status;
    job.allow = 0;
    offers.push_back(job);
  endtask

  task automatic offer_as(input int number, input int id, input int invalidate, input int status);
    job_t job;
    offer(number, 0, status);
    job = offers.pop_back();
    job.id = id;
    job.invalidate = invalidate;
    offers.push_back(job);
  endtask

  // jobs that must end within a bound of their own
  task automatic wait_within(input longint limit, input string what);
    longint start = cycle;
    while (offers.size() > 0 || running.size() > 0) begin
      @(posedge clk);
      if (cycle - start > limit)
        fail($sformatf("%s: %0d jobs still running after %0d cycles", what, offers.size() + running.size(), limit));
    end
    repeat (4) @(posedge clk);
  endtask

  // read order of watched rows: each row's own A beat and the first fill of its B lines
  localparam int WATCH_ROWS = 16;
  localparam int WATCH_READS = 8;
  bit watching = 1'b0;
  int watch_first = 0;
  int watch_rows = 0;
  longint watch_start = 0;
  longint watch_beat [0:WATCH_ROWS-1];
  longint watch_reads [0:WATCH_ROWS-1][0:WATCH_READS-1];
  int watch_read_count [0:WATCH_ROWS-1];
  longint watch_fill [0:WATCH_ROWS-1];
  int line_row [longint];

  always @(posedge clk) begin
    if (watching && rst_n && m_axi_arvalid && m_axi_arready) begin
      if (m_axi_arid == 0) begin
        for (int i = 0; i < watch_rows; i++)
          if (watch_beat[i] >= beat_address(m_axi_araddr, 0) && watch_beat[i] < beat_address(m_axi_araddr, int'(m_axi_arlen) + 1)
              && watch_read_count[i] < WATCH_READS) begin
            watch_reads[i][watch_read_count[i]] = cycle - watch_start;
            watch_read_count[i]++;
          end
      end else if (line_row.exists(longint'(m_axi_araddr))) begin
        automatic int i = line_row[longint'(m_axi_araddr)];
        if (watch_fill[i] < 0)
          watch_fill[i] = cycle - watch_start;
      end
    end
  end

  // a row's own A beat holds two of its entries and none of another row's
  function automatic longint own_beat(input int row);
    longint a_ptr = reg_address(core_regs, 0) & ~longint'(3);
    longint a_ent = reg_address(core_regs, 2) & ~longint'(15);
    longint start = a_ent + 16 * longint'(read32(a_ptr + 4 * longint'(row)));
    longint stop = a_ent + 16 * longint'(read32(a_ptr + 4 * longint'(row) + 4));
    for (longint beat = start & ~longint'(31); beat < stop; beat += 32)
      if (beat >= start && beat + 32 <= stop)
        return beat;
    return -1;
  endfunction

  task automatic watch(input int first, input int rows);
    longint a_ptr = reg_address(core_regs, 0) & ~longint'(3);
    longint a_ent = reg_address(core_regs, 2) & ~longint'(15);
    longint b_ptr = reg_address(core_regs, 4) & ~longint'(3);
    longint b_ent = reg_address(core_regs, 6) & ~longint'(15);
    if (rows > WATCH_ROWS)
      fail($sformatf("%0d rows to watch, at most %0d", rows, WATCH_ROWS));
    watch_first = first;
    watch_rows = rows;
    watch_start = cycle;
    line_row.delete();
    for (int i = 0; i < rows; i++) begin
      longint start = a_ent + 16 * longint'(read32(a_ptr + 4 * longint'(first + i)));
      longint stop = a_ent + 16 * longint'(read32(a_ptr + 4 * longint'(first + i) + 4));
      watch_beat[i] = own_beat(first + i);
      watch_read_count[i] = 0;
      watch_fill[i] = -1;
      for (longint entry = start; entry < stop; entry += 16) begin
        bit [31:0] column = read32(entry);
        longint b_start = b_ent + 16 * longint'(read32(b_ptr + 4 * longint'(column)));
        longint b_stop = b_ent + 16 * longint'(read32(b_ptr + 4 * longint'(column) + 4));
        for (longint line = b_start & ~longint'(63); b_start < b_stop && line < b_stop; line += 64)
          line_row[line] = i;
      end
    end
    watching = 1'b1;
  endtask

  task automatic show_watch(input string label);
    watching = 1'b0;
    for (int i = 0; i < watch_rows; i++) begin
      string reads = "";
      for (int n = 0; n < watch_read_count[i]; n++)
        reads = {reads, $sformatf(" %0d", watch_reads[i][n])};
      $display("%s: row %0d, own A beat read at%s, first fill at %0d", label, watch_first + i, reads, watch_fill[i]);
    end
  endtask

  // runs
  task automatic run_workload();
    real rate;
    longint warm_products;
    string name = "workload";
    void'($value$plusargs("case=%s", name));
    load_case(name);
    configure();
    run_jobs(0, 0);
    warm_products = accepted_products;
    first_accept_cycle = -1;
    accepted_products = 0;
    for (int i = 1; i < cfg[16]; i++)
      offer(i, 0, OK);
    wait_idle();
    finish_epoch();
    if (warm_products + accepted_products != cfg[15])
      fail($sformatf("bench counts %0d products, case file %0d", warm_products + accepted_products, cfg[15]));
    rate = 1000.0 * accepted_products / (last_complete_cycle - first_accept_cycle);
    $display("FIGURE products_per_kcycle %0d", int'(rate));
    if (rate < 1800.0)
      fail($sformatf("sustained rate %0d products per kcycle, the goal is 1800", int'(rate)));
    $display("FIGURE sustained_from_ns %0d", int'(first_accept_time));
    $display("FIGURE sustained_to_ns %0d", int'(last_complete_time));
    $display("sustained: %0d products in %0d cycles", accepted_products, last_complete_cycle - first_accept_cycle);
  endtask

  task automatic run_bigb();
    real rate;
    load_case("bigb");
    configure();
    first_accept_cycle = -1;
    accepted_products = 0;
    run_jobs(0, cfg[16] - 1);
    finish_epoch();
    rate = 1000.0 * accepted_products / (last_complete_cycle - first_accept_cycle);
    $display("bigb: %0d products per kcycle, %0d fills", int'(rate), fills_seen);

    // a regression floor under the measured rate of 323
    if (rate < 300.0)
      fail($sformatf("bigb rate %0d products per kcycle, below the floor of 300", int'(rate)));
  endtask

  task automatic run_setconflict();
    read_latency += 20;
    read_jitter = 30;
    load_case("setconflict");
    configure();
    run_jobs(0, cfg[16] - 1);
    run_jobs(0, cfg[16] - 1);
    finish_epoch();
    $display("setconflict: %0d fills", fills_seen);
    release_after_overflow();
  endtask

  // Row 0 splits at limit 8, and the slice of its lower range overflows on column 8 while its
  // engine waits for the held fill of line X, B row 3. That engine never looks X up again, so
  // it must release X once the fill is done. X was the first line of its set after the clear
  // and every line there has code 7, so the eighth new line of the set evicts X, and job 2
  // must fill X again.
  task automatic release_after_overflow();
    longint line;
    longint start;
    int quiet = 0;
    int fills;
    load_case("release");
    configure();
    line = b_line(0, 1);
    hold_line = line;
    offer(0, 0, OK);
    start = cycle;
    while (quiet < 100) begin
      @(posedge clk);
      quiet = held_reads() > 0 && reads.size() == held_reads() ? quiet + 1 : 0;
      if (cycle - start > 5000)
        fail("release: the fill of line X was not held alone");
    end
    hold_line = -1;
    release_reads(1'b0);
    wait_idle();
    run_jobs(1, 1);
    fills = fills_of(line);
    run_jobs(2, 2);
    finish_epoch();
    $display("release: line %h filled %0d times", line, fills_of(line));
    if (fills_of(line) == fills)
      fail($sformatf("release: line %h still cached after eight newer lines of its set", line));
  endtask

  task automatic run_rewrite();
    bit [31:0] data;
    longint old_base;
    load_case("rewrite");
    apb_write(IRQ_ENABLE, 32'd1, 1'b0);
    configure();
    run_jobs(0, 0, 0);

    // new B, then a commit
    reload_memory("memb2.hex");
    apb_write(CTRL, 32'd1, 1'b0);
    wait (irq);
    wait_unlocked();
    apb_write(IRQ_STATUS, 32'd1, 1'b0);
    repeat (3) @(posedge pclk);
    if (irq)
      fail("irq stays high after COMMIT_DONE is cleared");
    finish_epoch();
    new_epoch();
    run_jobs(0, 0, 1);

    // old B again, then a descriptor that clears the cache
    reload_memory("mem.hex");
    run_jobs(1, 1, 0);
    finish_epoch();

    // a commit while a job runs waits for it
    old_base = c_base;
    apb_write(C_BASE_LO, 32'h0030_0000, 1'b0);
    apb_write(C_END_LO, 32'h003C_0000, 1'b0);
    offer(0, 0, OK);
    wait (running.size() == 1);
    apb_write(CTRL, 32'd1, 1'b0);
    apb_read(STATUS, data);
    if (!data[0] || running.size() == 0)
      fail("LOCKED clear, or the job ended before the commit was checked");
    apb_write(NCOLS, 32'd5, 1'b1);
    apb_write(CTRL, 32'd1, 1'b1);
    apb_expect(NCOLS, regs[13]);
    offer(1, 0, OK);
    while (running.size() > 0) begin
      @(posedge clk);
      if (desc_ready)
        fail("desc_ready high while a commit waits");
    end
    if (c_base != old_base)
      fail("bench lost the old C area");
    finish_epoch();
    new_epoch();
    wait_idle();
    wait_unlocked();
    finish_epoch();

    // a touch fill that outlives its failed job, across an invalidating descriptor and a commit
    stale_fill(1'b0, 0, "memb2.hex", 1);
    stale_fill(1'b1, 1, "mem.hex", 0);
    inval_behind();
  endtask

  // An invalidating descriptor that arrives while the job ahead of it waits for fills must
  // not clear the cache until that job has completed, or the job loses its fills.
  task automatic inval_behind();
    int fills_before = fills_seen;
    longint start = cycle;
    offer_as(0, 8'hB8, 1, OK);
    while (fills_seen < fills_before + 12) begin
      @(posedge clk);
      if (cycle - start > 3000)
        fail("invalidate behind a job: too few fills");
    end
    if (running.size() != 1)
      fail("invalidate behind a job: the first job is not running");
    offer_as(1, 8'hB9, 1, OK);
    wait_idle();
    finish_epoch();
  endtask

  // first line of the B row named by entry k of a row of A, as the core's copy reads it
  function automatic longint b_line(input int row, input int k);
    longint a_ptr = reg_address(core_regs, 0) & ~longint'(3);
    longint a_ent = reg_address(core_regs, 2) & ~longint'(15);
    longint b_ptr = reg_address(core_regs, 4) & ~longint'(3);
    longint b_ent = reg_address(core_regs, 6) & ~longint'(15);
    bit [127:0] entry = read128(a_ent + 16 * (longint'(read32(a_ptr + 4 * longint'(row))) + k));
    return (b_ent + 16 * longint'(read32(b_ptr + 4 * longint'(entry[31:0])))) & ~longint'(63);
  endfunction

  // Row 0 misses on its first B line, whose fill fails, while the engine touches the line of
  // its next task. That touch fill is held past the failed job, B is rewritten, and the cache
  // is cleared by the next descriptor or by a commit. The held read returns the old line
  // after the next job has started its own fills.
  task automatic stale_fill(input bit by_commit, input int old_set, input string new_image, input int new_set);
    longint failing = b_line(0, 0);
    longint start;
    int fills_before;
    if (failing == b_line(0, 1))
      fail("rewrite case does not suit the stale-fill phase");
    fills_before = fills_seen;
    hold_fills = 1'b1;
    set_read_error(failing, failing + 64, 8, 15, 2'd2);
    offer_rows(0, 1, 8'hB0 + 2 * by_commit, 1, old_set, READ_ERROR);
    start = cycle;
    while (fills_seen < fills_before + 2) begin
      @(posedge clk);
      if (cycle - start > 3000)
        fail("stale fill: no touch fill behind the failing lookup");
    end
    release_reads(1'b1);
    start = cycle;
    while (offers.size() > 0 || running.size() > 0) begin
      @(posedge clk);
      if (cycle - start > 4000)
        fail("stale fill: the failed job did not complete while its touch fill was held");
    end
    hold_fills = 1'b0;
    if (rd_err_hits != 1 || held_reads() == 0)
      fail($sformatf("stale fill: %0d errors met, %0d fills held past the job", rd_err_hits, held_reads()));

    reload_memory(new_image);
    if (by_commit) begin
      finish_epoch();
      commit();
    end
    fills_before = fills_seen;
    offer_rows(0, 1, 8'hB1 + 2 * by_commit, !by_commit, new_set, OK);
    start = cycle;
    while (fills_seen == fills_before && cycle - start < 3000)
      @(posedge clk);
    release_reads(1'b0);
    wait_idle();
    finish_epoch();
  endtask

  task automatic run_reset();
    bit [31:0] data;
    longint reads_base;
    longint writes_base;
    ready_percent = 80;
    cpl_ready_percent = 70;
    load_case("small");
    configure();
    run_jobs(0, 2);

    // reset in mid-traffic, with the next descriptor offered across the release
    reads_base = reads_seen;
    writes_base = writes_seen;
    for (int i = 0; i < cfg[16]; i++)
      offer_as(i, 8'h60 + i, 0, OK);
    wait (reads_seen > reads_base + 40 && writes_seen > writes_base + 2);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    offers.delete();
    running.delete();
    offer_in_reset = 1'b1;
    offer_as(0, 8'h70, 0, OK);
    repeat (10) @(negedge clk);
    new_epoch();
    rst_n = 1'b1;
    apb_expect(SLICE_LIMIT, regs[14]);
    apb_read(STATUS, data);
    wait_idle();
    offer_in_reset = 1'b0;
    wait_ready();
    if (completed == 0 || last_status != OK)
      fail("no completion after rst_n");
    run_jobs(1, 2);
    finish_epoch();

    // the shortest reset allowed, three edges, while every engine holds queued tasks (the
    // workload keeps the engines' queues full once its first slices are written)
    load_case("workload");
    configure();
    writes_base = writes_seen;
    offer_as(1, 8'h78, 0, OK);
    wait (writes_seen > writes_base + 8);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    offers.delete();
    running.delete();
    new_epoch();
    @(negedge clk);
    rst_n = 1'b1;
    wait_ready();
    run_jobs(1, 1);
    finish_epoch();

    load_case("small");
    reset_copy();
  endtask

  // rst_n alone while idle; the core then copies the committed image
  task automatic core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (6) @(negedge clk);
    rst_n = 1'b1;
    new_epoch();
  endtask

  // Neither a register written since the last commit nor a write while the core takes its
  // copy after rst_n may reach that copy. +reset_copy=uncommitted or =writes runs one part.
  task automatic reset_copy();
    string part = "both";
    bit [31:0] data;
    bit error;
    void'($value$plusargs("reset_copy=%s", part));
    configure();
    run_jobs(0, 0);
    finish_epoch();

    // a new A base written and not committed
    if (part != "writes") begin
      apb_write(A_PTR_LO, regs[0] + 32'd4, 1'b0);
      core_reset();
      wait_ready();
      offer_as(1, 8'hC0, 0, OK);
      wait_idle();
      finish_epoch();
      configure();
    end

    // writes from the first cycle after the release, each refused or kept out of the copy
    if (part != "uncommitted") begin
      core_reset();
      for (int i = 0; i < 4; i++) begin
        bit [11:0] address = i % 2 == 0 ? 12'h018 : 12'h028;
        apb(1'b1, address, regs[(address - 12'h010) >> 2] + 32'd16, data, error);
        if (!error)
          regs[(address - 12'h010) >> 2] += 32'd16;
      end
      wait_ready();
      offer_as(2, 8'hC1, 0, OK);
      wait_idle();
      finish_epoch();
    end
  endtask

  task automatic run_errors();
    bit [31:0] data;
    longint a_ent;
    longint b_ent;
    longint a_ptr;
    longint beat;
    ready_percent = 85;
    read_jitter = 12;
    load_case("small");
    configure();
    a_ptr = reg_address(core_regs, 0);
    a_ent = reg_address(core_regs, 2);
    b_ent = reg_address(core_regs, 6);

    // fill error
    set_read_error(b_ent & ~longint'(63), 64'h200000, 8, 15, 2'd2);
    offer_as(0, 8'h80, 1, READ_ERROR);
    wait_idle();
    if (rd_err_hits != 1 || error_records == 0)
      fail("fill error not met or no error record");
    repeat (4) @(posedge pclk);
    apb_read(IRQ_STATUS, data);
    if (data[2:1] != 2'b11)
      fail($sformatf("IRQ_STATUS %h after a failed job", data));
    apb_write(IRQ_STATUS, 32'd6, 1'b0);
    offer_as(0, 8'h81, 0, OK);
    wait_idle();

    // entries of A, failing on the job's first row before it can be issued
    set_read_error(a_ent & ~longint'(31), reg_address(core_regs, 4), 0, 0, 2'd3);
    offer_as(1, 8'h82, 0, READ_ERROR);
    wait_idle();
    if (job_records != 0)
      fail($sformatf("%0d records after an A entry error ahead of every row", job_records));
    offer_as(1, 8'h83, 0, OK);
    wait_idle();

    // writes
    set_write_error(c_base, c_end, 2'd2);
    offer_as(2, 8'h84, 0, WRITE_ERROR);
    wait_idle();
    offer_as(2, 8'h85, 0, OK);
    wait_idle();

    // the other response codes
    set_read_error(b_ent & ~longint'(63), 64'h200000, 8, 15, 2'd3);
    offer_as(2, 8'h86, 1, READ_ERROR);
    wait_idle();
    set_read_error(a_ptr & ~longint'(31), a_ent, 0, 0, 2'd2);
    offer_as(0, 8'h87, 0, READ_ERROR);
    wait_idle();
    if (job_records != 0)
      fail($sformatf("%0d records after a row pointer error ahead of every row", job_records));
    set_write_error(c_base, c_end, 2'd3);
    offer_as(1, 8'h88, 0, WRITE_ERROR);
    wait_idle();
    rd_err_left = 0;
    wr_err_left = 0;
    offer_as(1, 8'h89, 1, OK);
    wait_idle();

    // malformed A
    load_case("malformed");
    configure();
    offer(0, 0, MALFORMED);
    offer(1, 0, MALFORMED);
    offer(2, 0, OK);
    wait_idle();
    finish_epoch();

    // The second A beat of row 124 fails on its second read, the value read after the count,
    // so the row's slice has lost an entry after its header and must end as an error record.
    load_case("readerror");
    configure();
    a_ptr = reg_address(core_regs, 0) & ~longint'(3);
    a_ent = reg_address(core_regs, 2) & ~longint'(15);
    beat = a_ent + 16 * longint'(read32(a_ptr + 4 * longint'(cfg[17]))) + 32;
    set_read_error(beat, beat + 32, 0, 0, 2'd2, 1);
    offer(0, 0, READ_ERROR);
    wait_idle();
    if (rd_err_hits != 1 || job_records != 1 || job_errors != 1)
      fail($sformatf("row 124 after a lost A entry: %0d error reads, %0d records, %0d error records",
                     rd_err_hits, job_records, job_errors));
    rd_err_left = 0;
    offer(0, 0, OK);
    wait_idle();
    finish_epoch();

    // Row 125 is long and splits in two at limit 208, so its A beats are read 2k + 2 = 6 times.
    // The sixth read of the beat of its entries 140 and 141 is the second slice's value read.
    configure(208);
    beat = (a_ent + 16 * (longint'(read32(a_ptr + 4 * longint'(cfg[21]))) + 140)) & ~longint'(31);
    set_read_error(beat, beat + 32, 0, 0, 2'd2, 5);
    slices_tile = 1'b1;
    offer(1, 0, READ_ERROR);
    wait_idle();
    slices_tile = 1'b0;
    if (rd_err_hits != 1 || rd_err_reads != 6 || job_records != 2 || job_errors != 1)
      fail($sformatf("row 125 after a lost A entry: %0d reads of the beat, %0d error reads, %0d records, %0d error records",
                     rd_err_reads, rd_err_hits, job_records, job_errors));
    rd_err_left = 0;
    offer(1, 0, OK);
    wait_idle();
    finish_epoch();

    // The third and fifth reads of the same beat are the column reads of the two slice passes,
    // after each slice's header. The slice then open must end as an error record.
    for (int skip = 2; skip <= 4; skip += 2) begin
      configure(208);
      set_read_error(beat, beat + 32, 0, 0, 2'd2, skip);
      slices_tile = 1'b1;
      offer(1, 0, READ_ERROR);
      wait_idle();
      slices_tile = 1'b0;
      if (rd_err_hits != 1 || job_errors == 0)
        fail($sformatf("row 125 after a failed column read %0d: %0d error reads, %0d records, %0d error records",
                       skip + 1, rd_err_hits, job_records, job_errors));
      rd_err_left = 0;
      finish_epoch();
    end
    read_ahead_errors();
  endtask

  // Rows of three entries at 1-cycle reads, so that the extent walk and the value prefetch run
  // ahead across rows and jobs.
  task automatic read_ahead_errors();
    longint beat;
    load_case("readahead");
    configure();
    read_latency = 1;
    read_jitter = 0;
    ready_percent = 100;

    // Rows with P = 0 between short rows, and a job that ends on one with the next job queued.
    // Extents of a skipped row that were read ahead must not reach the row after it.
    watch(cfg[29], cfg[30]);
    offer(3, 0, OK);
    wait_within(1500, "rows without products");
    show_watch("readahead job 3");
    offer(4, 0, OK);
    offer(5, 0, OK);
    wait_within(1500, "a job ending on a row without products");

    // A job that fails before its next row's decision, while that row's extents may be held
    // ahead: rows 14 to 16 with row 16's own beat failing, then rows 8 to 10 with row 9's, each
    // on its count read and then on its value read. The job queued behind must run normally.
    for (int pattern = 0; pattern < 4; pattern++) begin
      int first = pattern < 2 ? 14 : 8;
      int failing = pattern < 2 ? 16 : 9;
      beat = own_beat(failing);
      set_read_error(beat, beat + 32, 0, 0, 2'd2, pattern % 2);
      offer_rows(first, 3, 8'hF0 + pattern, 0, 0, READ_ERROR);
      offer(2, 0, OK);
      wait_within(1500, "a failed job and the job behind it");
      if (rd_err_hits != 1)
        fail($sformatf("row %0d: %0d reads of its own beat, %0d error reads", failing, rd_err_reads, rd_err_hits));
    end

    // Two jobs back to back, the first of twelve rows so that the engines' queues fill and the
    // value prefetch runs ahead of the issue stream into the second job. A read error on the
    // first row of the second job belongs to that job alone (Interface manual, section Status
    // codes). Its value read fails first, then its count read.
    beat = own_beat(cfg[45]);
    for (int skip = 1; skip >= 0; skip--) begin
      watch(cfg[41], cfg[42] + cfg[46]);
      set_read_error(beat, beat + 32, 0, 0, 2'd2, skip);
      offer(6, 0, OK);
      offer(7, 0, READ_ERROR);
      wait_within(3000, "a read error on the next job's first row");
      show_watch($sformatf("readahead jobs 6 and 7, read %0d of row %0d fails", skip + 1, cfg[45]));
      if (rd_err_hits != 1)
        fail($sformatf("row %0d: %0d reads of its own beat, %0d error reads", cfg[45], rd_err_reads, rd_err_hits));
    end

    // Job 7 cut to rows 41 and 42 behind job 6, and row 43 as a job of its own behind them.
    // Row 41's value read fails while the prefetch runs ahead, so both rows are skipped with
    // their products counted, row 42 while row 41's values are still being dropped. Row 43
    // must then get its own values.
    set_read_error(beat, beat + 32, 0, 0, 2'd2, 1);
    offer(6, 0, OK);
    offer_rows(cfg[45], 2, 8'hF8, 0, 0, READ_ERROR);
    offer_rows(cfg[45] + 2, 1, 8'hF9, 0, 0, OK);
    wait_within(3000, "a failed job of two rows and the job behind it");
    if (rd_err_hits != 1)
      fail($sformatf("row %0d: %0d reads of its own beat, %0d error reads", cfg[45], rd_err_reads, rd_err_hits));
    rd_err_left = 0;
    finish_epoch();
  endtask

  task automatic run_limits();
    bit [31:0] data;
    bit error;
    load_case("limits");
    write_config(0, -1);
    apb_write(SLICE_LIMIT, 32'd0, 1'b1);
    apb_write(SLICE_LIMIT, 32'd257, 1'b1);
    apb_expect(SLICE_LIMIT, 32'd256);
    apb_expect(CTRL, 32'd0);
    apb(1'b0, 12'h04C, '0, data, error);
    if (!error || data != 0)
      fail("read of an unmapped offset");
    apb(1'b1, 12'hFFC, 32'd7, data, error);
    if (!error)
      fail("write to an unmapped offset");
    check_registers();

    apb_write(SLICE_LIMIT, 32'd1, 1'b0);
    commit();
    run_jobs(0, 0);
    finish_epoch();
    apb_write(SLICE_LIMIT, 32'd256, 1'b0);
    commit();
    run_jobs(0, 1);

    // a row of 300 entries, longer than the lookahead window
    run_jobs(2, 2);
    finish_epoch();

    // Infinities and NaNs in both adder operands in every row, and B rows with long tails at
    // or above NCOLS. Every line of a tail from the third after the line that holds its first
    // column past the range gets SLVERR. A B row stops at that column, and with a hit in seven
    // cycles and a slot every four at most two more lookups leave before its words return, so
    // only touches, whose fills have no waiting engine, may read those lines, and the jobs
    // must still complete OK.
    load_case("specials");
    configure();
    mark_tail_lines();
    run_jobs(0, cfg[16] - 1);
    $display("specials: %0d tail lines, %0d fills of them", error_lines.size(), error_line_hits);
    error_lines.delete();
    finish_epoch();

    // NCOLS 0, a row of three products unsplit and split
    load_case("ncolszero");
    configure();
    run_jobs(0, 0);
    finish_epoch();
    configure(2);
    run_jobs(0, 0);
    finish_epoch();
  endtask

  task automatic mark_tail_lines();
    longint b_ptr = reg_address(core_regs, 4) & ~longint'(3);
    longint b_ent = reg_address(core_regs, 6) & ~longint'(15);
    for (int k = 0; k < core_regs[12]; k++) begin
      longint start = read32(b_ptr + 4 * longint'(k));
      longint stop = read32(b_ptr + 4 * longint'(k) + 4);
      longint first = stop;
      for (longint e = stop - 1; e >= start && read32(b_ent + 16 * e) >= core_regs[13]; e--)
        first = e;
      for (longint line = ((b_ent + 16 * first) & ~longint'(63)) + 192; line < ((b_ent + 16 * (stop - 1)) & ~longint'(63));
           line += 64)
        error_lines[line] = 1'b1;
    end
    error_line_hits = 0;
  endtask

  task automatic run_split();
    ready_percent = 90;
    load_case("split");
    configure();
    run_jobs(0, cfg[16] - 1);
    finish_epoch();

    // Row 3 of spanahead is split, and its count completes only after the extent walk has read
    // on into its extents from row 2, which waits for its values. The walk must still stop at
    // row 3's end, so that its span takes none of row 5's extents (Specification, section
    // Throughput).
    load_case("spanahead");
    ready_percent = 100;
    configure();
    run_jobs(0, 0);
    finish_epoch();
    ready_percent = 90;

    // A split row of P = 300 between rows of three entries, at 1-cycle reads. The value
    // prefetch runs ahead of the issue stream but must not queue the next row's values behind
    // a row that will be split, since its second slice reads the row's values again. Job 1
    // has no split row and shows how far the prefetch runs ahead.
    load_case("readahead");
    configure();
    read_latency = 1;
    ready_percent = 100;
    for (int i = 0; i < 2; i++) begin
      watch(cfg[17 + 4 * i], cfg[18 + 4 * i]);
      offer(i, 0, OK);
      wait_within(10000, "split row between short rows");
      show_watch($sformatf("readahead job %0d", i));
    end

    // the same at 20-cycle reads under back-pressure
    read_latency = 20;
    ready_percent = 90;
    run_jobs(0, 1);
    finish_epoch();

    read_turns();
  endtask

  // Reads of the dispatcher and fills take turns on the read address channel. The channel is
  // closed during a job on a cold cache, so that fills wait, and a second job is accepted, so
  // that its first row pointer read waits too. Up to that read, no two fills may be taken in a
  // row after the two requests that the closed channel held.
  task automatic read_turns();
    longint start;
    longint pointer_beat;
    bit [39:0] base;
    int fills_before = fills_seen;
    int first = -1;
    string order = "";
    load_case("workload");
    read_latency = 20;
    ready_percent = 100;
    configure();
    offer_rows(0, 4, 8'hE0, 0, 0, OK);
    start = cycle;
    while (fills_seen < fills_before + 8) begin
      @(posedge clk);
      if (cycle - start > 3000)
        fail("read turns: fewer than eight fills");
    end
    ar_log.delete();
    ar_closed = 1'b1;
    repeat (50) @(posedge clk);
    offer_rows(16, 4, 8'hE1, 0, 0, OK);
    start = cycle;
    while (running.size() < 2) begin
      @(posedge clk);
      if (cycle - start > 1000)
        fail("read turns: second job not accepted");
    end
    repeat (100) @(posedge clk);

    // one request every eight cycles, so that a fill can ask again before each take
    pointer_beat = (reg_address(core_regs, 0) + 4 * 16) & ~longint'(31);
    ar_step = 8;
    start = cycle;
    while (first < 0) begin
      @(posedge clk);
      foreach (ar_log[i]) begin
        base = ar_log[i].addr;
        if (first < 0 && ar_log[i].id == 0 && pointer_beat >= beat_address(base, 0)
            && pointer_beat < beat_address(base, int'(ar_log[i].len) + 1))
          first = i;
      end
      if (cycle - start > 1000)
        fail("read turns: no row pointer read of the second job");
    end
    foreach (ar_log[i])
      order = {order, ar_log[i].id == 0 ? "R" : "F"};
    $display("read turns: %s after the channel opened", order);
    if (first < 2)
      fail("read turns: the row pointer read did not wait behind the closed channel");
    for (int i = 2; i <= first; i++)
      if (ar_log[i].id >= 8 && ar_log[i - 1].id >= 8)
        fail($sformatf("read turns: fills taken %0d and %0d in a row while a dispatcher read waits", i - 1, i));
    ar_closed = 1'b0;
    ar_step = 0;
    wait_idle();
    finish_epoch();
  endtask

  task automatic run_preset();
    bit [31:0] data;
    bit error;
    cpl_ready_percent = 80;
    load_case("small");
    apb_write(IRQ_ENABLE, 32'd7, 1'b0);
    configure();
    for (int i = 0; i < cfg[16]; i++)
      offer(i, 0, OK);
    wait (reads_seen > 30);

    // apb reset alone, with an access held open across it
    @(negedge pclk);
    presetn = 1'b0;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = SLICE_LIMIT;
    @(negedge pclk);
    penable = 1'b1;
    repeat (6) @(negedge pclk);
    if (pready)
      fail("pready during presetn");
    psel = 1'b0;
    penable = 1'b0;

    // release, with an access in the first cycle after it
    @(negedge pclk);
    presetn = 1'b1;
    reset_regs();
    psel = 1'b1;
    pwrite = 1'b0;
    paddr = A_PTR_LO;
    @(negedge pclk);
    penable = 1'b1;
    sample_access(data, error);
    psel = 1'b0;
    penable = 1'b0;
    if (error || data != 0)
      fail($sformatf("A_PTR_LO after presetn: %h", data));
    apb_expect(IRQ_ENABLE, 32'd0);
    apb_expect(STATUS, 32'd0);
    check_registers();
    if (irq)
      fail("irq after presetn with no enable");
    wait_idle();
    if (completed != cfg[16])
      fail("jobs lost across presetn");
    finish_epoch();

    // the interrupt once more, then a fresh configuration
    apb_write(IRQ_ENABLE, 32'd2, 1'b0);
    configure();
    offer(0, 0, OK);
    wait_idle();
    repeat (4) @(posedge pclk);
    if (!irq)
      fail("irq not raised by JOB_DONE");
    apb_read(IRQ_STATUS, data);
    if (!data[1] || data[2])
      fail($sformatf("IRQ_STATUS %h after a good job", data));
    apb_write(IRQ_STATUS, 32'd7, 1'b0);
    repeat (3) @(posedge pclk);
    if (irq)
      fail("irq stays high after W1C");
    finish_epoch();

    withdrawn_commit();
  endtask

  // A commit that presetn withdraws as the core goes idle may still be taken whole. The first
  // write of the next job tells which copy the core holds.
  bit either_copy = 1'b0;
  bit [31:0] withdrawn [0:14];

  always @(posedge clk) begin
    if (either_copy && m_axi_awvalid && m_axi_awready) begin
      automatic longint address = m_axi_awaddr;
      either_copy = 1'b0;
      if (address >= reg_address(withdrawn, 8) && address < reg_address(withdrawn, 10)) begin
        finish_epoch();
        take_copy(withdrawn);
      end else if (address < c_base || address >= c_end) begin
        fail($sformatf("write at %h outside the C areas of both copies", address));
      end
    end
  end

  // A new A and C area committed behind a job of 16 rows, and presetn from 17 ns to 1 ns before
  // the job's completion. A job of three rows must then run on the old copy or the new one.
  task automatic withdrawn_commit();
    longint new_a_ptr = 64'h30004;
    longint old_c_end = 64'h300000;
    longint writes_base;
    longint writes;
    realtime last_gap;
    bit [31:0] data;
    load_case("small");
    cpl_ready_percent = 100;
    for (int i = 0; i <= 20; i++)
      write32(new_a_ptr + 4 * i, read32(longint'(cfg[0]) + 4 * i));

    // presetn is timed from the job's last write, at a steady distance from its completion
    configure(0, old_c_end);
    writes_base = writes_seen;
    offer_rows(0, 16, 8'h50, 0, 0, OK);
    wait (cpl_valid);
    writes = writes_seen - writes_base;
    last_gap = $realtime - last_write_time;
    wait_idle();
    finish_epoch();
    if (last_gap < 20.0)
      fail($sformatf("last write %0.3f ns before the completion, too close to time presetn", last_gap));

    for (int ahead = 17; ahead >= 1; ahead--) begin
      longint start;
      configure(0, old_c_end);
      apb_write(A_PTR_LO, new_a_ptr[31:0], 1'b0);
      apb_write(C_BASE_LO, old_c_end[31:0], 1'b0);
      apb_write(C_END_LO, 32'h0040_0000, 1'b0);
      withdrawn = regs;
      writes_base = writes_seen;
      offer_rows(0, 16, 8'h50, 0, 0, OK);
      wait (running.size() > 0);
      apb_write(CTRL, 32'd1, 1'b0);
      apb_read(STATUS, data);
      if (!data[0] || running.size() == 0 || writes_seen >= writes_base + writes)
        fail("commit not waiting behind the job");
      wait (writes_seen == writes_base + writes);
      #(last_gap - ahead);
      if (cpl_valid || running.size() == 0)
        fail("job completed before presetn");
      presetn = 1'b0;
      repeat (3 + ahead % 2) @(posedge pclk);
      @(negedge pclk);
      presetn = 1'b1;
      reset_regs();
      wait_idle();

      either_copy = 1'b1;
      offer_rows(16, 3, 8'h51, 0, 0, OK);
      start = cycle;
      while (running.size() > 0 || offers.size() > 0) begin
        @(posedge clk);
        if (cycle - start > 5000)
          fail($sformatf("job after presetn %0d ns before the completion still runs", ahead));
      end
      if (either_copy)
        fail("job after presetn wrote nothing");
      finish_epoch();
    end
  endtask

  task automatic run_overrun();
    bit [31:0] data;
    longint small_end;
    load_case("small");
    small_end = longint'(cfg[8]) + 512;
    configure(0, small_end);
    offer(0, 0, OVERRUN);
    wait_idle();
    finish_epoch();

    // a commit cut by presetn leaves the core's copy
    configure();
    apb_write(C_BASE_LO, 32'h0030_0000, 1'b0);
    apb_write(C_END_LO, 32'h0031_0000, 1'b0);
    for (int i = 0; i < cfg[16]; i++)
      offer(i, 0, OK);
    wait (running.size() > 0);
    apb_write(CTRL, 32'd1, 1'b0);
    apb_read(STATUS, data);
    if (!data[0])
      fail("LOCKED not set by a waiting commit");
    if (running.size() == 0)
      fail("jobs ended before presetn");
    @(negedge pclk);
    presetn = 1'b0;
    repeat (4) @(negedge pclk);
    presetn = 1'b1;
    reset_regs();
    repeat (3) @(posedge pclk);
    apb_expect(STATUS, 32'd0);
    wait_idle();
    offer_as(1, 8'h9A, 0, OK);
    wait_idle();
    finish_epoch();
    run_allocation();
  endtask

  // C allocation across jobs of one copy, and the fit rule after an overrun
  task automatic run_allocation();
    longint base;
    int small_entries = 0;
    int small_slices = 0;
    load_case("limits");
    configure();
    for (int i = 0; i < 3; i++)
      offer(i, 0, OK);
    wait_idle();
    finish_epoch();

    // Row 6 has 256 outputs and needs 257 units, one more than an area of 4096 bytes, so it
    // overruns and writes nothing. Then an area of exactly twice what rows 0 to 5 need: row 6
    // overruns in any order, and both copies of rows 0 to 5 fit, the last slice exactly.
    for (int i = 0; i < EXP_ROWS && exp_rows[i][31:0] < 6; i++) begin
      small_entries += exp_rows[i][95:64];
      small_slices++;
    end
    if (2 * (small_entries + small_slices) > 256 || row_products(6) != 256)
      fail("limits case does not suit the fit-rule phase");
    base = longint'(cfg[8]) & ~longint'(31);
    configure(0, base + 4096);
    offer_rows(6, 1, 8'hA0, 0, 0, OVERRUN);
    wait_idle();
    finish_epoch();
    configure(0, base + 32 * (small_entries + small_slices));
    offer_rows(0, 6, 8'hA1, 0, 0, OK);
    offer_rows(6, 1, 8'hA2, 0, 0, OVERRUN);
    offer_rows(0, 6, 8'hA3, 0, 0, OK);
    wait_idle();
    if (slot_used.size() != 2 * small_slices || entries_top != 2 * small_entries)
      fail($sformatf("after the overrun: %0d records and %0d entries, expected %0d and %0d",
                     slot_used.size(), entries_top, 2 * small_slices, 2 * small_entries));
    finish_epoch();

    // a commit restarts the allocation, and one unit more lets row 6 fit
    configure(0, base + 4128);
    offer_rows(6, 1, 8'hA4, 0, 0, OK);
    wait_idle();
    if (!slot_used.exists(0))
      fail("first record after a commit is not at C_END - 16");
    finish_epoch();
  endtask

  // The write channels close for three windows in four, so every engine's
  // output backs up and the collector meets all four with slices waiting.
  // +case, +limit, +window, +first and +rows repeat it on other inputs.
  task automatic run_wstall();
    string name = "shortrows";
    int limit = 0;
    int first = -1;
    int rows = 1;
    job_t job;
    write_window = 400;
    void'($value$plusargs("case=%s", name));
    void'($value$plusargs("window=%d", write_window));
    load_case(name);
    void'($value$plusargs("first=%d", first));
    if ($value$plusargs("limit=%d", limit) || first >= 0) begin
      configure(limit);
      if (first >= 0) begin
        void'($value$plusargs("rows=%d", rows));
        offer(0, 0, OK);
        job = offers.pop_back();
        job.first = first;
        job.rows = rows;
        offers.push_back(job);
        wait_idle();
      end else begin
        run_jobs(0, cfg[16] - 1);
      end
      finish_epoch();
      return;
    end

    configure();
    run_jobs(0, cfg[16] - 1);
    finish_epoch();

    // split rows on the same inputs
    write_window = 200;
    configure(12);
    run_jobs(0, cfg[16] - 1);
    finish_epoch();

    // jobs of four rows each under the same windows, so that an engine's consecutive slices
    // belong to different jobs
    load_case("workload");
    configure();
    for (int k = 0; k < 10; k++)
      offer_rows(4 * k, 4, 8'hD0 + k, 0, 0, OK);
    wait_idle();
    finish_epoch();

    // Every third row has all its products at or above NCOLS, and the jobs are of four rows. An
    // engine whose last header had no entries then holds the next slice's header while the
    // slice after it, of another job and row, is summarized. Each header must keep its own.
    load_case("emptyrows");
    configure();
    run_jobs(0, cfg[16] - 1);
    finish_epoch();

    // ovftree row 0 at slice limit 3 with the windows open. Its overflows fill the collector's
    // queue, so reports are taken alone and a lone first half overflows again and is merged.
    // Reports handed out oldest first lose a column of the row.
    load_case("ovftree");
    write_window = 0;
    configure(3);
    run_jobs(0, 0);
    finish_epoch();

    // Rows of one entry whose products all lie at or above NCOLS, under windows of 200 cycles.
    // A slice then holds a single beat after the sorter, so the closed windows fill the
    // engines' queues of slice marks toward their 14 places. Every record must still be OK.
    load_case("markdepth");
    write_window = 200;
    configure();
    run_jobs(0, cfg[16] - 1);
    finish_epoch();
  endtask

  // A byte range [low, high) overlaps a beat of [error_low, error_high).
  function automatic bit beats_meet(input longint low, input longint high, input longint error_low,
                                    input longint error_high);
    if (high <= low)
      return 1'b0;
    return (low & ~longint'(31)) < error_high && ((high + 31) & ~longint'(31)) > error_low;
  endfunction

  // whether any read of the dispatcher for a job may touch the error range
  function automatic bit job_reads(input job_t job, input longint error_low, input longint error_high);
    longint a_ptr = reg_address(core_regs, 0) & ~longint'(3);
    longint a_ent = reg_address(core_regs, 2) & ~longint'(15);
    longint b_ptr = reg_address(core_regs, 4) & ~longint'(3);
    longint b_ent = reg_address(core_regs, 6) & ~longint'(15);
    // a job of no rows completes OK whatever its reads (Interface manual, section Job port)
    if (job.rows == 0)
      return 1'b0;
    if (beats_meet(a_ptr + 4 * longint'(job.first), a_ptr + 4 * (longint'(job.first) + job.rows + 1), error_low, error_high))
      return 1'b1;
    for (int row = job.first; row < job.first + job.rows; row++) begin
      longint start = read32(a_ptr + 4 * longint'(row));
      longint stop = read32(a_ptr + 4 * longint'(row) + 4);
      longint low = start < stop ? start : stop;
      longint high = start < stop ? stop : start;
      if (beats_meet(a_ent + 16 * low, a_ent + 16 * high, error_low, error_high))
        return 1'b1;
      for (longint k = low; k < high; k++) begin
        bit [31:0] column = read32(a_ent + 16 * k);
        longint b_start;
        longint b_stop;
        if (column >= core_regs[12])
          continue;
        if (beats_meet(b_ptr + 4 * longint'(column), b_ptr + 4 * longint'(column) + 8, error_low, error_high))
          return 1'b1;
        b_start = read32(b_ptr + 4 * longint'(column));
        b_stop = read32(b_ptr + 4 * longint'(column) + 4);
        if (beats_meet(b_ent + 16 * b_start, b_ent + 16 * b_stop, error_low, error_high))
          return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit job_malformed(input job_t job);
    for (int row = job.first; row < job.first + job.rows; row++)
      if (row_products(row) < 0)
        return 1'b1;
    return 1'b0;
  endfunction

  // The jobs of a case under one injected read error of the dispatcher (+err_lo, +err_hi,
  // +err_skip, +err_resp). A job may end with READ_ERROR only when one of its reads can touch
  // the failing beat, and the error, once met, must reach one such job.
  task automatic run_random();
    string name = "";
    int limit = 0;
    longint error_low = 0;
    longint error_high = 0;
    int skip = 0;
    int resp = 2;
    int candidates = 0;
    bit armed;
    void'($value$plusargs("case=%s", name));
    void'($value$plusargs("jitter=%d", read_jitter));
    void'($value$plusargs("limit=%d", limit));
    load_case(name);
    configure(limit);
    armed = $value$plusargs("err_lo=%h", error_low);
    void'($value$plusargs("err_hi=%h", error_high));
    void'($value$plusargs("err_skip=%d", skip));
    void'($value$plusargs("err_resp=%d", resp));
    if (armed)
      set_read_error(error_low, error_high, 0, 0, resp[1:0], skip);
    for (int i = 0; i < cfg[16]; i++) begin
      job_t job;
      offer(i, 0, OK);
      job = offers.pop_back();
      job.allow = job_malformed(job) ? 1 << MALFORMED : 1 << OK;
      if (armed && job_reads(job, error_low, error_high)) begin
        job.allow |= 1 << READ_ERROR;
        candidates++;
      end
      offers.push_back(job);
    end
    wait_within(max_cycles / 2, "random case");
    $display("random: %0d jobs, %0d candidates, %0d reads of the range, %0d error reads, %0d jobs took it",
             cfg[16], candidates, rd_err_reads, rd_err_hits, random_errors_seen);
    if (rd_err_hits != 0 && random_errors_seen == 0)
      fail("a read error of the dispatcher reached no job");
    rd_err_left = 0;
    finish_epoch();
  endtask

  initial begin
    automatic int seed = 1;
    void'($value$plusargs("test=%s", test));
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    if (test == "workload" || test == "wstall")
      max_cycles = 150000;
    void'($value$plusargs("latency=%d", read_latency));
    trace = $test$plusargs("trace");
    void'($value$plusargs("max_cycles=%d", max_cycles));
    start_core();
    case (test)
      "workload": run_workload();
      "bigb": run_bigb();
      "r1_setconflict": run_setconflict();
      "r2_rewrite": run_rewrite();
      "r3_reset": run_reset();
      "r4_errors": run_errors();
      "r5_limits": run_limits();
      "r8_split": run_split();
      "preset": run_preset();
      "r14_overrun": run_overrun();
      "wstall": run_wstall();
      "random": run_random();
      default: fail({"unknown test ", test});
    endcase
    $display("FIGURE cycles %0d", cycle);
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
