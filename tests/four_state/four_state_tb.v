`timescale 1ns/1ps
module four_state_tb;

    reg          clk = 1'b0;
    reg          rst_n = 1'b0;
    reg          pclk = 1'b0;
    reg          presetn = 1'b0;

    wire         desc_ready;
    wire         cpl_valid;
    wire [31:0]  cpl_data;

    wire [3:0]   m_axi_awid;
    wire [39:0]  m_axi_awaddr;
    wire [7:0]   m_axi_awlen;
    wire         m_axi_awvalid;
    wire [255:0] m_axi_wdata;
    wire [31:0]  m_axi_wstrb;
    wire         m_axi_wlast;
    wire         m_axi_wvalid;
    wire         m_axi_bready;
    wire [3:0]   m_axi_arid;
    wire [39:0]  m_axi_araddr;
    wire [7:0]   m_axi_arlen;
    wire         m_axi_arvalid;
    wire         m_axi_rready;

    wire [31:0]  prdata;
    wire         pready;
    wire         pslverr;
    wire         irq;
    wire [11:0]  scan_out;

    always #0.5555 clk = ~clk;
    always #5 pclk = ~pclk;

    // every input held at a known idle value
    spgemm_cluster dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .pclk          (pclk),
        .presetn       (presetn),
        .desc_valid    (1'b0),
        .desc_ready    (desc_ready),
        .desc_data     (128'd0),
        .cpl_valid     (cpl_valid),
        .cpl_ready     (1'b1),
        .cpl_data      (cpl_data),
        .m_axi_awid    (m_axi_awid),
        .m_axi_awaddr  (m_axi_awaddr),
        .m_axi_awlen   (m_axi_awlen),
        .m_axi_awvalid (m_axi_awvalid),
        .m_axi_awready (1'b1),
        .m_axi_wdata   (m_axi_wdata),
        .m_axi_wstrb   (m_axi_wstrb),
        .m_axi_wlast   (m_axi_wlast),
        .m_axi_wvalid  (m_axi_wvalid),
        .m_axi_wready  (1'b1),
        .m_axi_bid     (4'd0),
        .m_axi_bresp   (2'd0),
        .m_axi_bvalid  (1'b0),
        .m_axi_bready  (m_axi_bready),
        .m_axi_arid    (m_axi_arid),
        .m_axi_araddr  (m_axi_araddr),
        .m_axi_arlen   (m_axi_arlen),
        .m_axi_arvalid (m_axi_arvalid),
        .m_axi_arready (1'b1),
        .m_axi_rid     (4'd0),
        .m_axi_rdata   (256'd0),
        .m_axi_rresp   (2'd0),
        .m_axi_rlast   (1'b0),
        .m_axi_rvalid  (1'b0),
        .m_axi_rready  (m_axi_rready),
        .paddr         (12'd0),
        .psel          (1'b0),
        .penable       (1'b0),
        .pwrite        (1'b0),
        .pwdata        (32'd0),
        .prdata        (prdata),
        .pready        (pready),
        .pslverr       (pslverr),
        .irq           (irq),
        .scan_en       (1'b0),
        .test_mode     (1'b0),
        .scan_in       (12'd0),
        .scan_out      (scan_out)
    );

    integer errors = 0;
    integer checks = 0;
    integer desc_ready_cycles = 0;
    reg     core_checking = 1'b0;
    reg     apb_checking = 1'b0;

    task report(input [8*16-1:0] name, input integer known);
        begin
            if (!known) begin
                errors = errors + 1;
                if (errors <= 20)
                    $display("UNKNOWN %0s in cycle %0d", name, checks);
            end
        end
    endtask

    // The AXI payloads and cpl_data are checked only while their valid is
    // high, because the Interface manual leaves them undefined otherwise.
    always @(negedge clk) begin
        if (core_checking) begin
            checks = checks + 1;
            report("desc_ready", ^desc_ready !== 1'bx);
            report("cpl_valid", ^cpl_valid !== 1'bx);
            report("m_axi_awvalid", ^m_axi_awvalid !== 1'bx);
            report("m_axi_wvalid", ^m_axi_wvalid !== 1'bx);
            report("m_axi_bready", ^m_axi_bready !== 1'bx);
            report("m_axi_arvalid", ^m_axi_arvalid !== 1'bx);
            report("m_axi_rready", ^m_axi_rready !== 1'bx);
            report("scan_out", ^scan_out !== 1'bx);
            if (cpl_valid === 1'b1)
                report("cpl_data", ^cpl_data !== 1'bx);
            if (m_axi_awvalid === 1'b1)
                report("m_axi_aw", ^{m_axi_awid, m_axi_awaddr, m_axi_awlen} !== 1'bx);
            if (m_axi_wvalid === 1'b1)
                report("m_axi_w", ^{m_axi_wdata, m_axi_wstrb, m_axi_wlast} !== 1'bx);
            if (m_axi_arvalid === 1'b1)
                report("m_axi_ar", ^{m_axi_arid, m_axi_araddr, m_axi_arlen} !== 1'bx);
            if (desc_ready === 1'b1)
                desc_ready_cycles = desc_ready_cycles + 1;
        end
    end

    always @(negedge pclk) begin
        if (apb_checking) begin
            report("prdata", ^prdata !== 1'bx);
            report("pready", ^pready !== 1'bx);
            report("pslverr", ^pslverr !== 1'bx);
            report("irq", ^irq !== 1'bx);
        end
    end

    // each domain is judged from its third edge in reset
    initial begin
        repeat (3) @(posedge clk);
        core_checking = 1'b1;
    end

    initial begin
        repeat (3) @(posedge pclk);
        apb_checking = 1'b1;
    end

    // both resets are released together after eight pclk cycles
    initial begin
        repeat (8) @(posedge pclk);
        @(negedge clk);
        rst_n = 1'b1;
        @(negedge pclk);
        presetn = 1'b1;
        repeat (600) @(posedge clk);

        if (desc_ready_cycles == 0) begin
            $display("desc_ready never rose after reset");
            errors = errors + 1;
        end
        $display("checked %0d cycles, %0d control outputs unknown", checks, errors);
        if (errors == 0)
            $display("FOUR_STATE PASS");
        else
            $display("FOUR_STATE FAIL");
        $finish;
    end

endmodule
