module apb_regs (
    input  wire        pclk,
    input  wire        apb_rst_n,

    input  wire [11:0] paddr,
    input  wire        psel,
    input  wire        penable,
    input  wire        pwrite,
    input  wire [31:0] pwdata,
    output wire [31:0] prdata,
    output wire        pready,
    output wire        pslverr,
    output wire        irq,

    output wire        cfg_req,
    input  wire        cfg_ack,
    input  wire        cfg_pull,
    output wire [39:0] cfg_a_ptr,
    output wire [39:0] cfg_a_ent,
    output wire [39:0] cfg_b_ptr,
    output wire [39:0] cfg_b_ent,
    output wire [39:0] cfg_c_base,
    output wire [39:0] cfg_c_end,
    output wire [31:0] cfg_b_rows,
    output wire [31:0] cfg_ncols,
    output wire [8:0]  cfg_slice_limit,

    input  wire        evt_done_req,
    output wire        evt_done_ack,
    input  wire        evt_error_req,
    output wire        evt_error_ack
);

    localparam [9:0] REG_CTRL        = 10'h000;
    localparam [9:0] REG_STATUS      = 10'h001;
    localparam [9:0] REG_IRQ_STATUS  = 10'h002;
    localparam [9:0] REG_IRQ_ENABLE  = 10'h003;
    localparam [9:0] REG_A_PTR_LO    = 10'h004;
    localparam [9:0] REG_A_PTR_HI    = 10'h005;
    localparam [9:0] REG_A_ENT_LO    = 10'h006;
    localparam [9:0] REG_A_ENT_HI    = 10'h007;
    localparam [9:0] REG_B_PTR_LO    = 10'h008;
    localparam [9:0] REG_B_PTR_HI    = 10'h009;
    localparam [9:0] REG_B_ENT_LO    = 10'h00A;
    localparam [9:0] REG_B_ENT_HI    = 10'h00B;
    localparam [9:0] REG_C_BASE_LO   = 10'h00C;
    localparam [9:0] REG_C_BASE_HI   = 10'h00D;
    localparam [9:0] REG_C_END_LO    = 10'h00E;
    localparam [9:0] REG_C_END_HI    = 10'h00F;
    localparam [9:0] REG_B_ROWS      = 10'h010;
    localparam [9:0] REG_NCOLS       = 10'h011;
    localparam [9:0] REG_SLICE_LIMIT = 10'h012;

    reg [31:0] a_ptr_lo;
    reg [7:0]  a_ptr_hi;
    reg [31:0] a_ent_lo;
    reg [7:0]  a_ent_hi;
    reg [31:0] b_ptr_lo;
    reg [7:0]  b_ptr_hi;
    reg [31:0] b_ent_lo;
    reg [7:0]  b_ent_hi;
    reg [31:0] c_base_lo;
    reg [7:0]  c_base_hi;
    reg [31:0] c_end_lo;
    reg [7:0]  c_end_hi;
    reg [31:0] b_rows;
    reg [31:0] ncols;
    reg [8:0]  slice_limit;
    reg [39:2] image_a_ptr;
    reg [39:4] image_a_ent;
    reg [39:2] image_b_ptr;
    reg [39:4] image_b_ent;
    reg [39:5] image_c_base;
    reg [39:5] image_c_end;
    reg [31:0] image_b_rows;
    reg [31:0] image_ncols;
    reg [8:0]  image_slice_limit;
    reg [2:0]  irq_status;
    reg [2:0]  irq_enable;
    reg        irq_line;

    reg        request;
    reg        commit_pending;
    reg        commit_active;
    reg        image_reset_pending;
    reg        done_seen;
    reg        error_seen;

    wire       ack_sync;
    wire       pull_sync;
    wire       done_sync;
    wire       error_sync;

    // crossings from the core
    sync_2ff u_sync_ack (
        .clk   (pclk),
        .rst_n (apb_rst_n),
        .d     (cfg_ack),
        .q     (ack_sync)
    );

    sync_2ff u_sync_pull (
        .clk   (pclk),
        .rst_n (apb_rst_n),
        .d     (cfg_pull),
        .q     (pull_sync)
    );

    sync_2ff u_sync_done (
        .clk   (pclk),
        .rst_n (apb_rst_n),
        .d     (evt_done_req),
        .q     (done_sync)
    );

    sync_2ff u_sync_error (
        .clk   (pclk),
        .rst_n (apb_rst_n),
        .d     (evt_error_req),
        .q     (error_sync)
    );

    // access decode
    wire [9:0] index = paddr[11:2];
    wire       access = psel & penable;
    wire       write = access & pwrite;
    wire       locked = request | commit_pending;
    wire       mapped = (index <= REG_SLICE_LIMIT);
    wire       config_reg = (index >= REG_A_PTR_LO) & mapped;
    wire       limit_bad = (pwdata == 32'd0) | (pwdata > 32'd256);

    wire       error = ~mapped
                     | (pwrite & locked & (config_reg | (index == REG_CTRL)))
                     | (pwrite & (index == REG_SLICE_LIMIT) & limit_bad);

    wire       write_ok = write & ~error;

    // commit handshake
    wire       start = ~request & ~ack_sync & (commit_pending | pull_sync);
    wire       finish = request & ack_sync;

    always @(posedge pclk) begin
        if (!apb_rst_n) begin
            request <= 1'b0;
            commit_pending <= 1'b0;
            commit_active <= 1'b0;
            image_reset_pending <= 1'b1;
        end else begin
            if (start) begin
                request <= 1'b1;
                commit_active <= commit_pending;
                image_reset_pending <= 1'b0;
            end else if (finish) begin
                request <= 1'b0;
                commit_active <= 1'b0;
            end

            if (write_ok & (index == REG_CTRL) & pwdata[0])
                commit_pending <= 1'b1;
            else if (start)
                commit_pending <= 1'b0;
        end
    end

    // events from the core
    wire done_event = done_sync & ~done_seen;
    wire error_event = error_sync & ~error_seen;

    always @(posedge pclk) begin
        if (!apb_rst_n) begin
            done_seen <= 1'b0;
            error_seen <= 1'b0;
        end else begin
            done_seen <= done_sync;
            error_seen <= error_sync;
        end
    end

    // interrupt state
    wire [2:0] irq_set = {error_event, done_event, finish & commit_active};
    wire [2:0] irq_clear = (write_ok & (index == REG_IRQ_STATUS)) ? pwdata[2:0] : 3'b000;

    always @(posedge pclk) begin
        if (!apb_rst_n) begin
            irq_status <= 3'b000;
            irq_enable <= 3'b000;
            irq_line <= 1'b0;
        end else begin
            irq_status <= (irq_status & ~irq_clear) | irq_set;
            if (write_ok & (index == REG_IRQ_ENABLE))
                irq_enable <= pwdata[2:0];
            irq_line <= |(irq_status & irq_enable);
        end
    end

    // Configuration registers. The reset is folded into the write so that
    // each register keeps one shared load enable and can be clock gated.
    wire [31:0] load_value = apb_rst_n ? pwdata : 32'd0;
    wire        load_all = ~apb_rst_n;

    always @(posedge pclk) begin
        if (load_all | (write_ok & (index == REG_A_PTR_LO)))
            a_ptr_lo <= load_value;
        if (load_all | (write_ok & (index == REG_A_PTR_HI)))
            a_ptr_hi <= load_value[7:0];
        if (load_all | (write_ok & (index == REG_A_ENT_LO)))
            a_ent_lo <= load_value;
        if (load_all | (write_ok & (index == REG_A_ENT_HI)))
            a_ent_hi <= load_value[7:0];
        if (load_all | (write_ok & (index == REG_B_PTR_LO)))
            b_ptr_lo <= load_value;
        if (load_all | (write_ok & (index == REG_B_PTR_HI)))
            b_ptr_hi <= load_value[7:0];
        if (load_all | (write_ok & (index == REG_B_ENT_LO)))
            b_ent_lo <= load_value;
        if (load_all | (write_ok & (index == REG_B_ENT_HI)))
            b_ent_hi <= load_value[7:0];
        if (load_all | (write_ok & (index == REG_C_BASE_LO)))
            c_base_lo <= load_value;
        if (load_all | (write_ok & (index == REG_C_BASE_HI)))
            c_base_hi <= load_value[7:0];
        if (load_all | (write_ok & (index == REG_C_END_LO)))
            c_end_lo <= load_value;
        if (load_all | (write_ok & (index == REG_C_END_HI)))
            c_end_hi <= load_value[7:0];
        if (load_all | (write_ok & (index == REG_B_ROWS)))
            b_rows <= load_value;
        if (load_all | (write_ok & (index == REG_NCOLS)))
            ncols <= load_value;
        if (load_all | (write_ok & (index == REG_SLICE_LIMIT)))
            slice_limit <= apb_rst_n ? pwdata[8:0] : 9'd256;
    end

    // Committed image. The core copies only this image, at a commit and after
    // rst_n, so registers written since the last commit never reach it. It
    // changes only on the edge where cfg_req rises, and the lock holds it while
    // a copy runs. presetn leaves it as it is, because the core can still be
    // copying it when cfg_req falls. Its reset values are loaded with the next
    // request instead, unless that request is a commit.
    wire image_load = apb_rst_n & start & (commit_pending | image_reset_pending);

    always @(posedge pclk) begin
        if (image_load) begin
            image_a_ptr <= commit_pending ? {a_ptr_hi, a_ptr_lo[31:2]} : 38'd0;
            image_a_ent <= commit_pending ? {a_ent_hi, a_ent_lo[31:4]} : 36'd0;
            image_b_ptr <= commit_pending ? {b_ptr_hi, b_ptr_lo[31:2]} : 38'd0;
            image_b_ent <= commit_pending ? {b_ent_hi, b_ent_lo[31:4]} : 36'd0;
            image_c_base <= commit_pending ? {c_base_hi, c_base_lo[31:5]} : 35'd0;
            image_c_end <= commit_pending ? {c_end_hi, c_end_lo[31:5]} : 35'd0;
            image_b_rows <= commit_pending ? b_rows : 32'd0;
            image_ncols <= commit_pending ? ncols : 32'd0;
            image_slice_limit <= commit_pending ? slice_limit : 9'd256;
        end
    end

    // read data
    reg [31:0] read_data;

    always @(*) begin
        case (index)
            REG_STATUS:      read_data = {31'd0, locked};
            REG_IRQ_STATUS:  read_data = {29'd0, irq_status};
            REG_IRQ_ENABLE:  read_data = {29'd0, irq_enable};
            REG_A_PTR_LO:    read_data = a_ptr_lo;
            REG_A_PTR_HI:    read_data = {24'd0, a_ptr_hi};
            REG_A_ENT_LO:    read_data = a_ent_lo;
            REG_A_ENT_HI:    read_data = {24'd0, a_ent_hi};
            REG_B_PTR_LO:    read_data = b_ptr_lo;
            REG_B_PTR_HI:    read_data = {24'd0, b_ptr_hi};
            REG_B_ENT_LO:    read_data = b_ent_lo;
            REG_B_ENT_HI:    read_data = {24'd0, b_ent_hi};
            REG_C_BASE_LO:   read_data = c_base_lo;
            REG_C_BASE_HI:   read_data = {24'd0, c_base_hi};
            REG_C_END_LO:    read_data = c_end_lo;
            REG_C_END_HI:    read_data = {24'd0, c_end_hi};
            REG_B_ROWS:      read_data = b_rows;
            REG_NCOLS:       read_data = ncols;
            REG_SLICE_LIMIT: read_data = {23'd0, slice_limit};
            default:         read_data = 32'd0;
        endcase
    end

    // outputs, held low while presetn is in reset
    assign prdata = read_data;
    assign pready = apb_rst_n;
    assign pslverr = apb_rst_n & access & error;
    assign irq = apb_rst_n & irq_line;

    assign cfg_req = request;
    assign evt_done_ack = done_sync;
    assign evt_error_ack = error_sync;

    assign cfg_a_ptr = {image_a_ptr, 2'b00};
    assign cfg_a_ent = {image_a_ent, 4'b0000};
    assign cfg_b_ptr = {image_b_ptr, 2'b00};
    assign cfg_b_ent = {image_b_ent, 4'b0000};
    assign cfg_c_base = {image_c_base, 5'b00000};
    assign cfg_c_end = {image_c_end, 5'b00000};
    assign cfg_b_rows = image_b_rows;
    assign cfg_ncols = image_ncols;
    assign cfg_slice_limit = image_slice_limit;

endmodule
