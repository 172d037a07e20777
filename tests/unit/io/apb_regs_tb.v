`timescale 1ns/1ps
module apb_regs_tb;

    reg         pclk = 1'b0;
    reg         clk = 1'b0;
    reg         presetn = 1'b0;
    reg         core_reset_n = 1'b0;
    reg  [11:0] paddr = 12'd0;
    reg         psel = 1'b0;
    reg         penable = 1'b0;
    reg         pwrite = 1'b0;
    reg  [31:0] pwdata = 32'd0;
    wire [31:0] prdata;
    wire        pready;
    wire        pslverr;
    wire        irq;

    wire        apb_rst_n;
    wire        core_rst_n;
    wire        cfg_req;
    reg         cfg_ack;
    reg         cfg_pull;
    wire [39:0] cfg_a_ptr;
    wire [39:0] cfg_a_ent;
    wire [39:0] cfg_b_ptr;
    wire [39:0] cfg_b_ent;
    wire [39:0] cfg_c_base;
    wire [39:0] cfg_c_end;
    wire [31:0] cfg_b_rows;
    wire [31:0] cfg_ncols;
    wire [8:0]  cfg_slice_limit;
    wire        done_req;
    wire        done_ack;
    wire        error_req;
    wire        error_ack;
    reg         done_pulse = 1'b0;
    reg         error_pulse = 1'b0;

    integer errors = 0;
    integer copies = 0;

    always #5 pclk = ~pclk;
    always #0.5555 clk = ~clk;

    reset_sync u_apb_reset (
        .clk       (pclk),
        .rst_n_in  (presetn),
        .test_mode (1'b0),
        .rst_n_out (apb_rst_n)
    );

    reset_sync u_core_reset (
        .clk       (clk),
        .rst_n_in  (core_reset_n),
        .test_mode (1'b0),
        .rst_n_out (core_rst_n)
    );

    apb_regs dut (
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
        .evt_done_req    (done_req),
        .evt_done_ack    (done_ack),
        .evt_error_req   (error_req),
        .evt_error_ack   (error_ack)
    );

    event_sender u_done (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .event_pulse (done_pulse),
        .req         (done_req),
        .ack         (done_ack)
    );

    event_sender u_error (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .event_pulse (error_pulse),
        .req         (error_req),
        .ack         (error_ack)
    );

    // behavioural core: copies when idle, then clears for a while
    reg        req_meta;
    reg        req_sync;
    reg        core_busy = 1'b0;
    reg [7:0]  clear_count;
    reg        copying;
    reg        copy_strobe;
    reg        copy_load;
    reg [39:0] copy_a_ptr;
    reg [39:0] copy_a_ent;
    reg [39:0] copy_b_ptr;
    reg [39:0] copy_b_ent;
    reg [39:0] copy_c_base;
    reg [39:0] copy_c_end;
    reg [31:0] copy_b_rows;
    reg [31:0] copy_ncols;
    reg [8:0]  copy_limit;

    always @(posedge clk) begin
        if (!core_rst_n) begin
            req_meta <= 1'b0;
            req_sync <= 1'b0;
            cfg_ack <= 1'b0;
            cfg_pull <= 1'b1;
            copying <= 1'b0;
            clear_count <= 8'd0;
            copy_strobe <= 1'b0;
            copy_load <= 1'b0;
        end else begin
            req_meta <= cfg_req;
            req_sync <= req_meta;

            // fields a cycle after the decision, the C area a cycle later still, as in the core
            copy_strobe <= req_sync & ~cfg_ack & ~copying & ~core_busy;
            copy_load <= copy_strobe;
            if (copy_strobe) begin
                copy_a_ptr <= cfg_a_ptr;
                copy_a_ent <= cfg_a_ent;
                copy_b_ptr <= cfg_b_ptr;
                copy_b_ent <= cfg_b_ent;
                copy_b_rows <= cfg_b_rows;
                copy_ncols <= cfg_ncols;
                copy_limit <= cfg_slice_limit;
            end
            if (copy_load) begin
                copy_c_base <= cfg_c_base;
                copy_c_end <= cfg_c_end;
            end

            if (req_sync & ~cfg_ack & ~copying & ~core_busy) begin
                copies = copies + 1;
                copying <= 1'b1;
                clear_count <= 8'd64;
            end else if (copying) begin
                if (clear_count == 8'd0) begin
                    copying <= 1'b0;
                    cfg_ack <= 1'b1;
                    cfg_pull <= 1'b0;
                end else begin
                    clear_count <= clear_count - 8'd1;
                end
            end else if (!req_sync) begin
                cfg_ack <= 1'b0;
            end
        end
    end

    task check(input [255:0] what, input [31:0] got, input [31:0] want);
        begin
            if (got !== want) begin
                $display("FAIL %0s: got %h want %h", what, got, want);
                errors = errors + 1;
            end
        end
    endtask

    // the first configuration committed below, low words as written
    task check_first_copy(input [255:0] what);
        begin
            check(what, copy_a_ptr[31:0], 32'hA5C3_0010);
            check(what, {24'd0, copy_a_ptr[39:32]}, 32'h14);
            check(what, copy_a_ent[31:0], 32'hA5C3_0010);
            check(what, copy_b_ptr[31:0], 32'hA5C3_0020);
            check(what, copy_b_ent[31:0], 32'hA5C3_0020);
            check(what, copy_c_base[31:0], 32'hA5C3_0020);
            check(what, copy_c_end[31:0], 32'hA5C3_0020);
            check(what, {24'd0, copy_c_end[39:32]}, 32'h3c);
            check(what, copy_b_rows, 32'hA5C3_0040);
            check(what, copy_ncols, 32'hA5C3_0044);
            check(what, {23'd0, copy_limit}, 32'd100);
        end
    endtask

    task apb(input write, input [11:0] addr, input [31:0] data, output [31:0] read_data,
             output error);
        begin
            @(posedge pclk);
            #1;
            psel = 1'b1;
            penable = 1'b0;
            pwrite = write;
            paddr = addr;
            pwdata = data;
            @(posedge pclk);
            #1;
            penable = 1'b1;
            #3;
            if (pready !== 1'b1) begin
                $display("FAIL pready low in access at %h", addr);
                errors = errors + 1;
            end
            read_data = prdata;
            error = pslverr;
            @(posedge pclk);
            #1;
            psel = 1'b0;
            penable = 1'b0;
            pwrite = 1'b0;
        end
    endtask

    reg [31:0] rd;
    reg        err;

    task write_reg(input [11:0] addr, input [31:0] data, input want_error);
        begin
            apb(1'b1, addr, data, rd, err);
            check("write pslverr", {31'd0, err}, {31'd0, want_error});
        end
    endtask

    task read_reg(input [11:0] addr, input [31:0] want, input want_error);
        begin
            apb(1'b0, addr, 32'd0, rd, err);
            check("read data", rd, want);
            check("read pslverr", {31'd0, err}, {31'd0, want_error});
        end
    endtask

    task wait_unlocked;
        integer n;
        begin
            n = 0;
            rd = 32'd1;
            while (rd[0] && n < 100) begin
                apb(1'b0, 12'h004, 32'd0, rd, err);
                n = n + 1;
            end
            if (rd[0]) begin
                $display("FAIL LOCKED stays set");
                errors = errors + 1;
            end
        end
    endtask

    integer i;
    integer base_copies;
    integer taken_old;
    integer taken_new;
    reg [31:0] pattern;

    initial begin
        // in reset
        #3;
        check("pready in reset", {31'd0, pready}, 32'd0);
        check("pslverr in reset", {31'd0, pslverr}, 32'd0);
        check("irq in reset", {31'd0, irq}, 32'd0);
        #50;
        core_reset_n = 1'b1;
        presetn = 1'b1;

        // first access right after release, then the pull copy after core reset
        @(posedge apb_rst_n);
        read_reg(12'h048, 32'd256, 1'b0);
        wait_unlocked;
        check("pull copied", copies, 1);
        check("pull gives no COMMIT_DONE", 0, 0);
        read_reg(12'h008, 32'd0, 1'b0);

        // reset values
        read_reg(12'h000, 32'd0, 1'b0);
        read_reg(12'h004, 32'd0, 1'b0);
        read_reg(12'h00c, 32'd0, 1'b0);
        for (i = 12'h010; i <= 12'h044; i = i + 4)
            read_reg(i[11:0], 32'd0, 1'b0);
        read_reg(12'h048, 32'd256, 1'b0);

        // every register, paddr[1:0] ignored
        for (i = 12'h010; i <= 12'h044; i = i + 4) begin
            pattern = 32'hA5C3_0000 | i;
            write_reg(i[11:0] | 12'h003, pattern, 1'b0);
        end
        for (i = 12'h010; i <= 12'h044; i = i + 4) begin
            pattern = 32'hA5C3_0000 | i;
            if (i < 12'h040 && i[2])
                read_reg(i[11:0], pattern & 32'hff, 1'b0);
            else
                read_reg(i[11:0], pattern, 1'b0);
        end
        check("uncommitted a_ptr not offered", cfg_a_ptr[31:0], 32'd0);
        check("uncommitted c_end not offered", cfg_c_end[31:0], 32'd0);
        check("uncommitted ncols not offered", cfg_ncols, 32'd0);

        // slice limit range
        write_reg(12'h048, 32'd0, 1'b1);
        write_reg(12'h048, 32'd257, 1'b1);
        write_reg(12'h048, 32'h0001_0010, 1'b1);
        read_reg(12'h048, 32'd256, 1'b0);
        write_reg(12'h048, 32'd1, 1'b0);
        read_reg(12'h048, 32'd1, 1'b0);
        write_reg(12'h048, 32'd256, 1'b0);
        write_reg(12'h048, 32'd100, 1'b0);

        // unmapped offsets
        read_reg(12'h04c, 32'd0, 1'b1);
        read_reg(12'hffc, 32'd0, 1'b1);
        write_reg(12'h080, 32'hffff_ffff, 1'b1);
        read_reg(12'h048, 32'd100, 1'b0);

        // read-only and write-only
        write_reg(12'h004, 32'd1, 1'b0);
        read_reg(12'h004, 32'd0, 1'b0);
        write_reg(12'h000, 32'd0, 1'b0);
        read_reg(12'h004, 32'd0, 1'b0);

        // commit with lock
        write_reg(12'h00c, 32'd7, 1'b0);
        read_reg(12'h00c, 32'd7, 1'b0);
        core_busy = 1'b1;
        base_copies = copies;
        write_reg(12'h000, 32'd1, 1'b0);
        read_reg(12'h004, 32'd1, 1'b0);
        write_reg(12'h010, 32'h1234_5678, 1'b1);
        write_reg(12'h048, 32'd5, 1'b1);
        write_reg(12'h000, 32'd1, 1'b1);
        write_reg(12'h008, 32'd7, 1'b0);
        read_reg(12'h010, 32'hA5C3_0010, 1'b0);
        read_reg(12'h048, 32'd100, 1'b0);
        check("no copy while busy", copies, base_copies);
        check("irq before done", {31'd0, irq}, 32'd0);
        core_busy = 1'b0;
        wait_unlocked;
        check("commit copied", copies, base_copies + 1);
        check_first_copy("commit copy");
        check("a_ptr field", cfg_a_ptr[31:0], 32'hA5C3_0010);
        check("a_ent field", cfg_a_ent[31:0], 32'hA5C3_0010);
        check("c_base field", cfg_c_base[31:0], 32'hA5C3_0020);
        read_reg(12'h008, 32'd1, 1'b0);
        #30;
        check("irq on COMMIT_DONE", {31'd0, irq}, 32'd1);

        // W1C and enable
        write_reg(12'h008, 32'd2, 1'b0);
        read_reg(12'h008, 32'd1, 1'b0);
        write_reg(12'h00c, 32'd6, 1'b0);
        #30;
        check("irq masked", {31'd0, irq}, 32'd0);
        write_reg(12'h00c, 32'd7, 1'b0);
        write_reg(12'h008, 32'd1, 1'b0);
        read_reg(12'h008, 32'd0, 1'b0);
        #30;
        check("irq cleared", {31'd0, irq}, 32'd0);

        // half of a new configuration, not committed
        write_reg(12'h010, 32'h0000_1000, 1'b0);
        write_reg(12'h038, 32'h0000_8000, 1'b0);
        write_reg(12'h044, 32'd77, 1'b0);
        write_reg(12'h048, 32'd9, 1'b0);

        // events from the core, merged when close together
        @(posedge clk);
        done_pulse <= 1'b1;
        @(posedge clk);
        done_pulse <= 1'b0;
        repeat (3) @(posedge clk);
        done_pulse <= 1'b1;
        @(posedge clk);
        done_pulse <= 1'b0;
        #200;
        read_reg(12'h008, 32'd2, 1'b0);
        check("irq on JOB_DONE", {31'd0, irq}, 32'd1);
        write_reg(12'h008, 32'd2, 1'b0);
        #200;
        read_reg(12'h008, 32'd0, 1'b0);
        @(posedge clk);
        error_pulse <= 1'b1;
        done_pulse <= 1'b1;
        @(posedge clk);
        error_pulse <= 1'b0;
        done_pulse <= 1'b0;
        #200;
        read_reg(12'h008, 32'd6, 1'b0);

        // core reset alone leaves the APB side alone apart from a new copy
        write_reg(12'h008, 32'd7, 1'b0);
        base_copies = copies;
        @(posedge clk);
        done_pulse <= 1'b1;
        @(posedge clk);
        done_pulse <= 1'b0;
        #12;
        core_reset_n = 1'b0;
        #20;
        core_reset_n = 1'b1;
        #400;
        wait_unlocked;
        check("copy after core reset", copies, base_copies + 1);
        check_first_copy("copy after core reset");
        apb(1'b0, 12'h008, 32'd0, rd, err);
        check("no COMMIT_DONE from core reset", {31'd0, rd[0]}, 32'd0);
        read_reg(12'h010, 32'h0000_1000, 1'b0);
        read_reg(12'h00c, 32'd7, 1'b0);
        write_reg(12'h008, 32'd7, 1'b0);
        #300;
        read_reg(12'h008, 32'd0, 1'b0);

        // the second configuration reaches the core only by its commit
        base_copies = copies;
        write_reg(12'h000, 32'd1, 1'b0);
        wait_unlocked;
        check("second commit copied", copies, base_copies + 1);
        check("second a_ptr", copy_a_ptr[31:0], 32'h0000_1000);
        check("second a_ent kept", copy_a_ent[31:0], 32'hA5C3_0010);
        check("second c_end", copy_c_end[31:0], 32'h0000_8000);
        check("second ncols", copy_ncols, 32'd77);
        check("second limit", {23'd0, copy_limit}, 32'd9);
        write_reg(12'h008, 32'd7, 1'b0);

        // a commit is refused while a copy for the core runs
        base_copies = copies;
        write_reg(12'h010, 32'h0000_5000, 1'b0);
        core_busy = 1'b1;
        core_reset_n = 1'b0;
        #20;
        core_reset_n = 1'b1;
        #200;
        read_reg(12'h004, 32'd1, 1'b0);
        write_reg(12'h000, 32'd1, 1'b1);
        write_reg(12'h010, 32'h0000_6000, 1'b1);
        core_busy = 1'b0;
        wait_unlocked;
        check("pull while locked copied once", copies, base_copies + 1);
        check("pull copies the second commit", copy_a_ptr[31:0], 32'h0000_1000);
        check("refused commit not pending", {31'd0, cfg_req}, 32'd0);
        read_reg(12'h010, 32'h0000_5000, 1'b0);
        read_reg(12'h008, 32'd0, 1'b0);

        // presetn during a commit that the core has not taken
        base_copies = copies;
        core_busy = 1'b1;
        write_reg(12'h010, 32'h0000_2000, 1'b0);
        write_reg(12'h000, 32'd1, 1'b0);
        read_reg(12'h004, 32'd1, 1'b0);
        #3;
        presetn = 1'b0;
        #1;
        check("pready falls at once", {31'd0, pready}, 32'd0);
        check("irq falls at once", {31'd0, irq}, 32'd0);
        #40;
        presetn = 1'b1;
        @(posedge apb_rst_n);
        read_reg(12'h004, 32'd0, 1'b0);
        read_reg(12'h010, 32'd0, 1'b0);
        read_reg(12'h00c, 32'd0, 1'b0);
        read_reg(12'h048, 32'd256, 1'b0);
        core_busy = 1'b0;
        #500;
        check("withdrawn commit not copied", copies, base_copies);
        check("core keeps old copy", copy_a_ptr[31:0], 32'h0000_1000);
        check("image kept through presetn", cfg_a_ptr[31:0], 32'h0000_2000);
        check("cfg_req low", {31'd0, cfg_req}, 32'd0);
        read_reg(12'h008, 32'd0, 1'b0);

        // presetn during a core pull: the pull is served after release
        base_copies = copies;
        write_reg(12'h010, 32'h0000_3000, 1'b0);
        core_busy = 1'b1;
        core_reset_n = 1'b0;
        #20;
        core_reset_n = 1'b1;
        #200;
        read_reg(12'h004, 32'd1, 1'b0);
        presetn = 1'b0;
        #40;
        presetn = 1'b1;
        #100;
        core_busy = 1'b0;
        #200;
        wait_unlocked;
        check("pull served after presetn", copies, base_copies + 1);
        check("pull copies reset values", copy_a_ptr[31:0], 32'd0);
        check("pull copies reset C_END", copy_c_end[31:0], 32'd0);
        check("pull copies reset limit", {23'd0, copy_limit}, 32'd256);

        // The core goes idle as presetn withdraws a commit, at 21 offsets 1 ns apart. Each
        // copy must be the old configuration or the new one, whole.
        taken_old = 0;
        taken_new = 0;
        for (i = 0; i < 21; i = i + 1) begin
            write_reg(12'h010, 32'h0000_0100, 1'b0);
            write_reg(12'h030, 32'h0010_0000, 1'b0);
            write_reg(12'h038, 32'h0020_0000, 1'b0);
            write_reg(12'h044, 32'd11, 1'b0);
            write_reg(12'h048, 32'd11, 1'b0);
            write_reg(12'h000, 32'd1, 1'b0);
            wait_unlocked;
            write_reg(12'h010, 32'h0000_0200, 1'b0);
            write_reg(12'h030, 32'h0030_0000, 1'b0);
            write_reg(12'h038, 32'h0040_0000, 1'b0);
            write_reg(12'h044, 32'd22, 1'b0);
            write_reg(12'h048, 32'd22, 1'b0);
            core_busy = 1'b1;
            write_reg(12'h000, 32'd1, 1'b0);
            #100;
            presetn = 1'b0;
            #(i);
            core_busy = 1'b0;
            #40;
            presetn = 1'b1;
            @(posedge apb_rst_n);
            #200;
            wait_unlocked;
            if (copy_a_ptr[31:0] == 32'h0000_0100 && copy_c_base[31:0] == 32'h0010_0000
                    && copy_c_end[31:0] == 32'h0020_0000 && copy_ncols == 32'd11 && copy_limit == 9'd11)
                taken_old = taken_old + 1;
            else if (copy_a_ptr[31:0] == 32'h0000_0200 && copy_c_base[31:0] == 32'h0030_0000
                    && copy_c_end[31:0] == 32'h0040_0000 && copy_ncols == 32'd22 && copy_limit == 9'd22)
                taken_new = taken_new + 1;
            else begin
                $display("FAIL core idle %0d ns after presetn: copy a_ptr %h c_base %h c_end %h ncols %0d limit %0d",
                         i, copy_a_ptr, copy_c_base, copy_c_end, copy_ncols, copy_limit);
                errors = errors + 1;
            end
        end
        if (taken_old == 0 || taken_new == 0) begin
            $display("FAIL withdrawn commit kept %0d times and taken %0d times", taken_old, taken_new);
            errors = errors + 1;
        end

        if (errors == 0)
            $display("PASS apb_regs");
        else
            $display("FAIL apb_regs: %0d errors", errors);
        $finish;
    end

endmodule
