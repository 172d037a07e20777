`timescale 1ns/1ps
module axi_master_tb;

    reg clk = 1'b0;
    reg rst_n_in = 1'b0;
    wire rst_n;
    always #0.5 clk = ~clk;

    reset_sync u_reset (
        .clk       (clk),
        .rst_n_in  (rst_n_in),
        .test_mode (1'b0),
        .rst_n_out (rst_n)
    );

    reg          rd_valid = 1'b0;
    wire         rd_ready;
    reg  [39:0]  rd_addr = 40'd0;
    reg  [7:0]   rd_len = 8'd0;
    wire         rd_beat;
    wire [255:0] rd_data;
    wire         rd_last;
    wire         rd_error;
    reg          fill_valid = 1'b0;
    wire         fill_ready;
    reg  [33:0]  fill_line = 34'd0;
    reg  [2:0]   fill_slot = 3'd0;
    wire         fill_beat;
    wire [2:0]   fill_beat_slot;
    wire [255:0] fill_data;
    wire         fill_last;
    wire         fill_error;
    reg          aw_valid = 1'b0;
    wire         aw_ready;
    reg  [39:0]  aw_addr = 40'd0;
    reg  [7:0]   aw_len = 8'd0;
    reg          w_valid = 1'b0;
    wire         w_ready;
    reg  [255:0] w_data = 256'd0;
    reg  [31:0]  w_strb = 32'd0;
    reg          w_last = 1'b0;
    wire         b_valid;
    wire         b_error;

    wire [3:0]   awid;
    wire [39:0]  awaddr;
    wire [7:0]   awlen;
    wire         awvalid;
    reg          awready = 1'b0;
    wire [255:0] wdata;
    wire [31:0]  wstrb;
    wire         wlast;
    wire         wvalid;
    reg          wready = 1'b0;
    reg  [3:0]   bid = 4'd0;
    reg  [1:0]   bresp = 2'd0;
    reg          bvalid = 1'b0;
    wire         bready;
    wire [3:0]   arid;
    wire [39:0]  araddr;
    wire [7:0]   arlen;
    wire         arvalid;
    reg          arready = 1'b0;
    reg  [3:0]   rid = 4'd0;
    reg  [255:0] rdata = 256'd0;
    reg  [1:0]   rresp = 2'd0;
    reg          rlast = 1'b0;
    reg          rvalid = 1'b0;
    wire         rready;

    axi_master dut (
        .clk (clk), .rst_n (rst_n),
        .rd_valid (rd_valid), .rd_ready (rd_ready), .rd_addr (rd_addr), .rd_len (rd_len),
        .rd_beat (rd_beat), .rd_data (rd_data), .rd_last (rd_last), .rd_error (rd_error),
        .fill_valid (fill_valid), .fill_ready (fill_ready), .fill_line (fill_line),
        .fill_slot (fill_slot), .fill_beat (fill_beat), .fill_beat_slot (fill_beat_slot),
        .fill_data (fill_data), .fill_last (fill_last), .fill_error (fill_error),
        .aw_valid (aw_valid), .aw_ready (aw_ready), .aw_addr (aw_addr), .aw_len (aw_len),
        .w_valid (w_valid), .w_ready (w_ready), .w_data (w_data), .w_strb (w_strb),
        .w_last (w_last), .b_valid (b_valid), .b_error (b_error),
        .m_axi_awid (awid), .m_axi_awaddr (awaddr), .m_axi_awlen (awlen),
        .m_axi_awvalid (awvalid), .m_axi_awready (awready),
        .m_axi_wdata (wdata), .m_axi_wstrb (wstrb), .m_axi_wlast (wlast),
        .m_axi_wvalid (wvalid), .m_axi_wready (wready),
        .m_axi_bid (bid), .m_axi_bresp (bresp), .m_axi_bvalid (bvalid), .m_axi_bready (bready),
        .m_axi_arid (arid), .m_axi_araddr (araddr), .m_axi_arlen (arlen),
        .m_axi_arvalid (arvalid), .m_axi_arready (arready),
        .m_axi_rid (rid), .m_axi_rdata (rdata), .m_axi_rresp (rresp), .m_axi_rlast (rlast),
        .m_axi_rvalid (rvalid), .m_axi_rready (rready)
    );

    integer errors = 0;
    integer seed = 7;
    integer cycle = 0;
    always @(posedge clk) cycle <= cycle + 1;

    task fail(input [255:0] what);
        begin
            $display("FAIL %0s at cycle %0d", what, cycle);
            errors = errors + 1;
        end
    endtask

    function [255:0] beat_word(input [3:0] id, input [39:0] addr, input [7:0] beat);
        beat_word = {164'd0, id, addr, beat, 40'h5a5a5a5a5a} ^ {8{id, 28'h1234567}};
    endfunction

    // requests to send
    localparam NREAD = 60;
    localparam NALL = 61;
    localparam NFILL = 60;
    localparam NWRITE = 40;
    reg [39:0] read_addr [0:NALL-1];
    reg [7:0]  read_len [0:NALL-1];
    reg [33:0] fill_req_line [0:NFILL-1];
    reg [2:0]  fill_req_slot [0:NFILL-1];
    reg [39:0] write_addr [0:NWRITE-1];
    reg [7:0]  write_len [0:NWRITE-1];
    reg        write_bad [0:NWRITE-1];
    integer k;

    initial begin
        for (k = 0; k < NREAD; k = k + 1) begin
            read_addr[k] = {20'd0, $random(seed)} & 40'h0f_ffff_ffe0;
            read_len[k] = $random(seed) & 8'h7;
        end
        for (k = 0; k < NFILL; k = k + 1) begin
            fill_req_line[k] = $random(seed);
            fill_req_slot[k] = k % 8;
        end
        for (k = 0; k < NWRITE; k = k + 1) begin
            write_addr[k] = {20'd0, $random(seed)} & 40'h0f_ffff_ffe0;
            write_len[k] = $random(seed) & 8'hf;
            write_bad[k] = (k % 7) == 3;
        end
    end

    // set while the reset phase drives the requesters by hand
    reg manual = 1'b0;
    reg checking = 1'b1;

    // requests driven by hand in the reset phase
    reg        man_rd = 1'b0;
    reg        man_fill = 1'b0;
    reg        man_aw = 1'b0;
    reg [39:0] man_addr;
    reg [7:0]  man_len;
    always @(posedge clk) begin
        if (manual && rst_n) begin
            if (rd_valid & rd_ready)
                rd_valid <= 1'b0;
            else if (man_rd) begin
                rd_valid <= 1'b1;
                rd_addr <= man_addr;
                rd_len <= man_len;
                man_rd = 1'b0;
            end
            if (fill_valid & fill_ready)
                fill_valid <= 1'b0;
            else if (man_fill) begin
                fill_valid <= 1'b1;
                fill_line <= 34'h1234;
                fill_slot <= 3'd5;
                man_fill = 1'b0;
            end
            if (aw_valid & aw_ready)
                aw_valid <= 1'b0;
            else if (man_aw) begin
                aw_valid <= 1'b1;
                aw_addr <= 40'h40_0000_0000;
                aw_len <= 8'd7;
                w_valid <= 1'b1;
                w_last <= 1'b0;
                man_aw = 1'b0;
            end
        end
    end

    // dispatcher side
    integer rd_sent = 0;
    integer rd_seen = 0;
    always @(posedge clk) begin
        if (rd_valid & rd_ready)
            rd_sent = rd_sent + 1;
        if (!manual && (!rd_valid | rd_ready)) begin
            if (rd_sent < NREAD && rd_sent < rd_seen + 16 && ($random(seed) & 1) && rst_n) begin
                rd_valid <= 1'b1;
                rd_addr <= read_addr[rd_sent];
                rd_len <= read_len[rd_sent];
            end else begin
                rd_valid <= 1'b0;
            end
        end
    end

    // cache fill side, fill slot reused only after its beats came back
    integer fill_sent = 0;
    integer fills_back = 0;
    always @(posedge clk) begin
        if (fill_valid & fill_ready)
            fill_sent = fill_sent + 1;
        if (!manual && (!fill_valid | fill_ready)) begin
            if (fill_sent < NFILL && fill_sent < fills_back + 8 && ($random(seed) & 1) && rst_n) begin
                fill_valid <= 1'b1;
                fill_line <= fill_req_line[fill_sent];
                fill_slot <= fill_req_slot[fill_sent];
            end else begin
                fill_valid <= 1'b0;
            end
        end
    end

    // read subordinate: AR into per-id queues, bursts returned interleaved
    reg [39:0] pend_addr [0:15][0:31];
    reg [7:0]  pend_len  [0:15][0:31];
    integer    pend_head [0:15];
    integer    pend_tail [0:15];
    integer    pend_beat [0:15];
    integer    id;
    integer    ar_count = 0;
    initial begin
        for (id = 0; id < 16; id = id + 1) begin
            pend_head[id] = 0;
            pend_tail[id] = 0;
            pend_beat[id] = 0;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            if (arvalid | awvalid | wvalid | rready | bready)
                fail("valid or ready during reset");
        end
        if (rst_n & !rst_n_seen & rd_valid & !rd_ready & manual)
            fail("no read taken in the first cycle after reset");
        if (arvalid & arready) begin
            ar_count = ar_count + 1;
            if (arid != 4'd0 && (arid < 8 || arlen != 8'd1 || araddr[5:0] != 6'd0))
                fail("fill request fields");
            pend_addr[arid][pend_tail[arid] % 32] = araddr;
            pend_len[arid][pend_tail[arid] % 32] = arlen;
            pend_tail[arid] = pend_tail[arid] + 1;
        end
        arready <= $random(seed) & 1;
        if (rvalid & ~rready & rst_n)
            fail("rready low");
    end

    // R driver in its own block so that it picks one id a cycle
    integer rid_pick;
    integer n;
    always @(posedge clk) begin
        rid_pick = -1;
        rvalid <= 1'b0;
        if (!rst_n) begin
            for (n = 0; n < 16; n = n + 1) begin
                pend_head[n] = 0;
                pend_tail[n] = 0;
                pend_beat[n] = 0;
            end
        end
        if (rst_n && ($random(seed) % 4 != 0)) begin
            for (n = 0; n < 16; n = n + 1) begin
                id = ((cycle * 5) + n) % 16;
                if (rid_pick < 0 && pend_head[id] != pend_tail[id])
                    rid_pick = id;
            end
        end
        if (rid_pick >= 0 && rst_n) begin
            rvalid <= 1'b1;
            rid <= rid_pick[3:0];
            rdata <= beat_word(rid_pick[3:0], pend_addr[rid_pick][pend_head[rid_pick] % 32],
                               pend_beat[rid_pick][7:0]);
            rresp <= (pend_addr[rid_pick][pend_head[rid_pick] % 32][6:5] == 2'd3) ? 2'd2 : 2'd0;
            rlast <= (pend_beat[rid_pick] == pend_len[rid_pick][pend_head[rid_pick] % 32]);
            if (pend_beat[rid_pick] == pend_len[rid_pick][pend_head[rid_pick] % 32]) begin
                pend_beat[rid_pick] = 0;
                pend_head[rid_pick] = pend_head[rid_pick] + 1;
            end else begin
                pend_beat[rid_pick] = pend_beat[rid_pick] + 1;
            end
        end
    end

    // check read data as the requesters see it
    integer rd_beat_count = 0;
    integer fill_beat_count [0:7];
    integer fill_seen_per_slot [0:7];
    integer fill_index;
    reg [39:0] expect_addr;
    initial begin
        for (n = 0; n < 8; n = n + 1) begin
            fill_beat_count[n] = 0;
            fill_seen_per_slot[n] = 0;
        end
    end

    always @(posedge clk) begin
        if (rd_beat & checking) begin
            expect_addr = read_addr[rd_seen];
            if (rd_data !== beat_word(4'd0, expect_addr, rd_beat_count[7:0]))
                fail("dispatcher read data");
            if (rd_error !== (expect_addr[6:5] == 2'd3))
                fail("dispatcher read error");
            if (rd_last !== (rd_beat_count == read_len[rd_seen]))
                fail("dispatcher last");
            if (fill_beat)
                fail("beat routed twice");
            if (rd_last) begin
                rd_seen = rd_seen + 1;
                rd_beat_count = 0;
            end else begin
                rd_beat_count = rd_beat_count + 1;
            end
        end
        if (fill_beat & checking) begin
            // the nth fill of slot s is request 8 n + s
            fill_index = fill_seen_per_slot[fill_beat_slot] * 8 + fill_beat_slot;
            expect_addr = {fill_req_line[fill_index], 6'd0};
            if (fill_data !== beat_word({1'b1, fill_beat_slot}, expect_addr,
                                        fill_beat_count[fill_beat_slot][7:0]))
                fail("fill data");
            if (fill_error !== (expect_addr[6:5] == 2'd3))
                fail("fill error");
            if (fill_last !== (fill_beat_count[fill_beat_slot] == 1))
                fail("fill last");
            if (fill_last) begin
                fill_seen_per_slot[fill_beat_slot] = fill_seen_per_slot[fill_beat_slot] + 1;
                fill_beat_count[fill_beat_slot] = 0;
                fills_back = fills_back + 1;
            end else begin
                fill_beat_count[fill_beat_slot] = fill_beat_count[fill_beat_slot] + 1;
            end
        end
    end

    // collector side: AW then the burst's beats
    integer wr_aw = 0;
    integer wr_w = 0;
    integer wr_beat = 0;
    always @(posedge clk) begin
        if (aw_valid & aw_ready)
            wr_aw = wr_aw + 1;
        if (!manual && (!aw_valid | aw_ready)) begin
            if (wr_aw < NWRITE && wr_aw <= wr_w + 1 && ($random(seed) & 1) && rst_n) begin
                aw_valid <= 1'b1;
                aw_addr <= write_addr[wr_aw];
                aw_len <= write_len[wr_aw];
            end else begin
                aw_valid <= 1'b0;
            end
        end
        if (w_valid & w_ready) begin
            if (w_last) begin
                wr_w = wr_w + 1;
                wr_beat = 0;
            end else begin
                wr_beat = wr_beat + 1;
            end
        end
        if (!manual && (!w_valid | w_ready)) begin
            if (wr_w < NWRITE && ($random(seed) % 3 != 0) && rst_n) begin
                w_valid <= 1'b1;
                w_data <= beat_word(4'd0, write_addr[wr_w], wr_beat[7:0]);
                w_strb <= write_addr[wr_w][36:5];
                w_last <= (wr_beat == write_len[wr_w]);
            end else begin
                w_valid <= 1'b0;
            end
        end
    end

    // write subordinate
    integer aw_presented = 0;
    wire    m_axi_arvalid_seen = arvalid;
    reg     rst_n_seen = 1'b0;
    always @(posedge clk) rst_n_seen <= rst_n;
    integer aw_accepted = 0;
    integer w_bursts = 0;
    integer w_beat_index = 0;
    integer b_due = 0;
    integer b_sent = 0;
    integer b_seen = 0;
    reg     aw_was_valid = 1'b0;
    always @(posedge clk) begin
        if (awvalid & !aw_was_valid)
            aw_presented = aw_presented + 1;
        aw_was_valid <= awvalid & ~awready;
        if (awvalid & awready & checking) begin
            if (awaddr !== write_addr[aw_accepted] || awlen !== write_len[aw_accepted] || awid !== 4'd0)
                fail("write address");
            aw_accepted = aw_accepted + 1;
        end
        awready <= $random(seed) & 1;
        if (wvalid & wready & checking) begin
            if (w_beat_index == 0 && aw_presented < w_bursts + 1)
                fail("write data ahead of its address");
            if (wdata !== beat_word(4'd0, write_addr[w_bursts], w_beat_index[7:0]) ||
                wstrb !== write_addr[w_bursts][36:5] ||
                wlast !== (w_beat_index == write_len[w_bursts]))
                fail("write data");
            if (wlast) begin
                w_bursts = w_bursts + 1;
                w_beat_index = 0;
                b_due = b_due + 1;
            end else begin
                w_beat_index = w_beat_index + 1;
            end
        end
        wready <= ($random(seed) % 4) != 0;
        bvalid <= 1'b0;
        if (b_sent < b_due && ($random(seed) & 1) && b_sent < aw_accepted) begin
            bvalid <= 1'b1;
            bresp <= write_bad[b_sent] ? 2'd2 : 2'd0;
            b_sent = b_sent + 1;
        end
        if (b_valid) begin
            if (b_error !== write_bad[b_seen])
                fail("write response");
            b_seen = b_seen + 1;
        end
    end

    initial begin
        repeat (5) @(posedge clk);
        rst_n_in = 1'b1;
        repeat (6000) @(posedge clk);
        if (rd_seen != NREAD)
            fail("dispatcher reads missing");
        if (fills_back != NFILL)
            fail("fills missing");
        if (w_bursts != NWRITE || b_seen != NWRITE)
            fail("writes missing");
        $display("reads %0d fills %0d writes %0d responses %0d", rd_seen, fills_back, w_bursts, b_seen);

        // core reset in mid-traffic: a long read and a fill outstanding, a burst half written
        manual = 1'b1;
        checking = 1'b0;
        man_addr = 40'h12_3456_7800;
        man_len = 8'd15;
        man_rd = 1'b1;
        man_fill = 1'b1;
        man_aw = 1'b1;
        wait (!man_rd && !man_fill && !man_aw);
        wait (rvalid);
        repeat (3) @(posedge clk);
        #0.2;
        rst_n_in = 1'b0;
        #0.01;
        if (m_axi_arvalid_seen | awvalid | wvalid | rready | bready)
            fail("valid or ready not low at once in reset");
        w_valid <= 1'b0;
        repeat (4) @(posedge clk);
        rst_n_in = 1'b1;

        // a read offered in the first cycle after the reset ends
        rd_seen = NREAD;
        rd_beat_count = 0;
        read_addr[NREAD] = 40'h00_0000_1040;
        read_len[NREAD] = 8'd2;
        checking = 1'b1;
        man_addr = read_addr[NREAD];
        man_len = read_len[NREAD];
        man_rd = 1'b1;
        @(posedge rst_n);
        repeat (100) @(posedge clk);
        if (rd_seen != NREAD + 1)
            fail("read after reset");
        if (errors == 0)
            $display("PASS axi_master");
        else
            $display("FAIL axi_master: %0d errors", errors);
        $finish;
    end

endmodule
