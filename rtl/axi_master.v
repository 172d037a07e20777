module axi_master (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         rd_valid,
    output wire         rd_ready,
    input  wire [39:0]  rd_addr,
    input  wire [7:0]   rd_len,
    output wire         rd_beat,
    output wire [255:0] rd_data,
    output wire         rd_last,
    output wire         rd_error,

    input  wire         fill_valid,
    output wire         fill_ready,
    input  wire [33:0]  fill_line,
    input  wire [2:0]   fill_slot,
    output wire         fill_beat,
    output wire [2:0]   fill_beat_slot,
    output wire [255:0] fill_data,
    output wire         fill_last,
    output wire         fill_error,

    input  wire         aw_valid,
    output wire         aw_ready,
    input  wire [39:0]  aw_addr,
    input  wire [7:0]   aw_len,
    input  wire         w_valid,
    output wire         w_ready,
    input  wire [255:0] w_data,
    input  wire [31:0]  w_strb,
    input  wire         w_last,
    output wire         b_valid,
    output wire         b_error,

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
    output wire         m_axi_rready
);

    // read arbitration, alternating when both ask
    reg         prefer_fill;
    reg         ar_skid_valid;
    reg [51:0]  ar_skid;
    reg         ar_out_valid;
    reg [51:0]  ar_out;

    wire        ar_in_ready = ~ar_skid_valid;
    wire        grant_fill = fill_valid & (~rd_valid | prefer_fill);
    wire        grant_rd = rd_valid & ~grant_fill;
    wire        ar_take = ar_in_ready & (rd_valid | fill_valid);
    wire [51:0] ar_in = grant_fill ? {1'b1, fill_slot, fill_line, 6'd0, 8'd1}
                                   : {4'd0, rd_addr, rd_len};
    wire        ar_out_free = ~ar_out_valid | m_axi_arready;

    always @(posedge clk) begin
        if (!rst_n) begin
            prefer_fill <= 1'b0;
            ar_skid_valid <= 1'b0;
            ar_out_valid <= 1'b0;
        end else begin
            if (ar_take)
                prefer_fill <= grant_rd;
            if (ar_out_free) begin
                ar_out_valid <= ar_skid_valid | ar_take;
                ar_skid_valid <= 1'b0;
            end else if (ar_take) begin
                ar_skid_valid <= 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (ar_out_free)
            ar_out <= ar_skid_valid ? ar_skid : ar_in;
        else if (ar_take)
            ar_skid <= ar_in;
    end

    assign rd_ready = ar_in_ready & grant_rd;
    assign fill_ready = ar_in_ready & grant_fill;

    assign m_axi_arid = ar_out[51:48];
    assign m_axi_araddr = ar_out[47:8];
    assign m_axi_arlen = ar_out[7:0];
    assign m_axi_arvalid = rst_n & ar_out_valid;

    // read data, captured at the pins and routed by id
    reg         r_valid;
    reg [3:0]   r_id;
    reg [255:0] r_data;
    reg         r_error;
    reg         r_last;

    always @(posedge clk) begin
        if (!rst_n)
            r_valid <= 1'b0;
        else
            r_valid <= m_axi_rvalid;
    end

    always @(posedge clk) begin
        r_id <= m_axi_rid;
        r_data <= m_axi_rdata;
        r_error <= m_axi_rresp[1];
        r_last <= m_axi_rlast;
    end

    assign rd_beat = r_valid & (r_id == 4'd0);
    assign rd_data = r_data;
    assign rd_last = r_last;
    assign rd_error = r_error;
    assign fill_beat = r_valid & r_id[3];
    assign fill_beat_slot = r_id[2:0];
    assign fill_data = r_data;
    assign fill_last = r_last;
    assign fill_error = r_error;
    // response channels are never stalled once out of reset
    assign m_axi_rready = rst_n;

    // Write address and data each pass a skid place and the register at the
    // pins. The ready to the collector is the skid place being empty, so it
    // is registered, and a stream that the subordinate takes every cycle
    // goes straight to the pins at one transfer a cycle.
    reg         aw_out_valid;
    reg [47:0]  aw_out;
    reg         aw_skid_valid;
    reg [47:0]  aw_skid;

    wire        aw_take = aw_valid & ~aw_skid_valid;
    wire        aw_out_free = ~aw_out_valid | m_axi_awready;
    wire        aw_load = aw_out_free & (aw_skid_valid | aw_take);

    always @(posedge clk) begin
        if (!rst_n) begin
            aw_out_valid <= 1'b0;
            aw_skid_valid <= 1'b0;
        end else begin
            if (aw_out_free)
                aw_out_valid <= aw_skid_valid | aw_take;
            aw_skid_valid <= aw_take ? (aw_skid_valid | ~aw_out_free) : (aw_skid_valid & ~aw_out_free);
        end
    end

    always @(posedge clk) begin
        if (aw_load)
            aw_out <= aw_skid_valid ? aw_skid : {aw_addr, aw_len};
        if (aw_take & (aw_skid_valid | ~aw_out_free))
            aw_skid <= {aw_addr, aw_len};
    end

    assign aw_ready = ~aw_skid_valid;
    assign m_axi_awid = 4'd0;
    assign m_axi_awaddr = aw_out[47:8];
    assign m_axi_awlen = aw_out[7:0];
    assign m_axi_awvalid = rst_n & aw_out_valid;

    // A burst's first beat enters the pin register only after its address,
    // so data never leads its address. Addresses and first beats loaded are
    // counted apart, so that each ready input only steps a counter.
    reg         w_out_valid;
    reg [288:0] w_out;
    reg         w_skid_valid;
    reg [288:0] w_skid;
    reg         w_first;
    reg [4:0]   aw_loaded;
    reg [4:0]   w_started;

    wire        w_take = w_valid & ~w_skid_valid;
    wire        w_out_free = ~w_out_valid | m_axi_wready;
    wire        w_allowed = ~w_first | (aw_loaded != w_started);
    wire        w_load = w_out_free & w_allowed & (w_skid_valid | w_take);
    wire [288:0] w_head = w_skid_valid ? w_skid : {w_last, w_strb, w_data};

    always @(posedge clk) begin
        if (!rst_n) begin
            w_out_valid <= 1'b0;
            w_skid_valid <= 1'b0;
            w_first <= 1'b1;
            aw_loaded <= 5'd0;
            w_started <= 5'd0;
        end else begin
            if (w_out_free)
                w_out_valid <= w_load;
            w_skid_valid <= w_take ? (w_skid_valid | ~w_load) : (w_skid_valid & ~w_load);
            if (w_load)
                w_first <= w_head[288];
            if (aw_load)
                aw_loaded <= aw_loaded + 5'd1;
            if (w_load & w_first)
                w_started <= w_started + 5'd1;
        end
    end

    always @(posedge clk) begin
        if (w_load)
            w_out <= w_head;
        if (w_take & (w_skid_valid | ~w_load))
            w_skid <= {w_last, w_strb, w_data};
    end

    assign w_ready = ~w_skid_valid;
    assign m_axi_wdata = w_out[255:0];
    assign m_axi_wstrb = w_out[287:256];
    assign m_axi_wlast = w_out[288];
    assign m_axi_wvalid = rst_n & w_out_valid;

    // write responses, all with id 0 and in order
    reg b_seen;
    reg b_bad;

    always @(posedge clk) begin
        if (!rst_n)
            b_seen <= 1'b0;
        else
            b_seen <= m_axi_bvalid;
    end

    always @(posedge clk)
        b_bad <= m_axi_bresp[1];

    assign b_valid = b_seen;
    assign b_error = b_bad;
    assign m_axi_bready = rst_n;

endmodule
