`timescale 1ns/1ps
module desc_port_tb;

    reg clk = 0;
    reg pclk = 0;
    reg rst_n_in = 0;
    wire rst_n;
    always #0.5 clk = ~clk;
    always #5 pclk = ~pclk;

    reset_sync u_reset (
        .clk       (clk),
        .rst_n_in  (rst_n_in),
        .test_mode (1'b0),
        .rst_n_out (rst_n)
    );

    reg          desc_valid = 0;
    wire         desc_ready;
    reg  [127:0] desc_data = 0;
    wire         cpl_valid;
    reg          cpl_ready = 0;
    wire [31:0]  cpl_data;
    reg          accept_enable = 0;
    wire         job_valid;
    reg          job_ready = 0;
    wire [72:0]  job_data;
    reg          cpl_push = 0;
    reg  [31:0]  cpl_word = 0;
    wire         cpl_space;
    wire         done_req;
    wire         error_req;
    reg          done_ack = 0;
    reg          error_ack = 0;

    desc_port dut (
        .clk (clk), .rst_n (rst_n),
        .desc_valid (desc_valid), .desc_ready (desc_ready), .desc_data (desc_data),
        .cpl_valid (cpl_valid), .cpl_ready (cpl_ready), .cpl_data (cpl_data),
        .accept_enable (accept_enable), .job_valid (job_valid), .job_ready (job_ready),
        .job_data (job_data), .cpl_push (cpl_push), .cpl_word (cpl_word), .cpl_space (cpl_space),
        .evt_done_req (done_req), .evt_done_ack (done_ack),
        .evt_error_req (error_req), .evt_error_ack (error_ack)
    );

    int errors = 0;
    int seed = 5;
    longint cycle = 0;
    always @(posedge clk) cycle <= cycle + 1;

    task automatic fail(string what);
        $display("FAIL %s at cycle %0d", what, cycle);
        errors++;
    endtask

    function automatic int rnd(int n);
        return $unsigned($random(seed)) % n;
    endfunction

    // host side of the job port
    int     desc_sent = 0;
    int     desc_limit = 0;
    int     desc_got = 0;
    int     host_rate = 2;
    reg [72:0] sent_q[$];
    always @(posedge clk) begin
        if (desc_valid & desc_ready) begin
            sent_q.push_back(desc_data[72:0]);
            desc_sent++;
        end
        if (!desc_valid | desc_ready) begin
            if (desc_sent + (desc_valid & desc_ready) < desc_limit && rnd(host_rate) == 0) begin
                desc_valid <= 1;
                desc_data <= {$random(seed), $random(seed), $random(seed), $random(seed)};
            end else begin
                desc_valid <= 0;
            end
        end
    end

    // dispatcher side
    int job_rate = 2;
    int in_flight;
    always @(posedge clk) begin
        if (job_valid & job_ready) begin
            if (sent_q.size() == 0) begin
                fail("descriptor from nowhere");
            end else begin
                if (job_data !== sent_q[0])
                    fail("descriptor data or order");
                void'(sent_q.pop_front());
                desc_got++;
            end
        end
        job_ready <= rnd(job_rate) == 0;
        // the queue never holds more than four plus the capture stage
        in_flight = sent_q.size();
        if (in_flight > 5)
            fail("descriptor queue overfilled");
    end

    // collector side and host completions
    int     cpl_sent = 0;
    int     cpl_limit = 0;
    int     cpl_got = 0;
    int     errors_sent = 0;
    int     cpl_rate = 2;
    reg [31:0] cpl_q[$];
    always @(posedge clk) begin
        if (cpl_valid & cpl_ready) begin
            if (cpl_q.size() == 0 || cpl_data !== cpl_q[0])
                fail("completion data or order");
            else
                void'(cpl_q.pop_front());
            cpl_got++;
        end
        cpl_ready <= rnd(cpl_rate) == 0;
        if (cpl_push) begin
            cpl_q.push_back(cpl_word);
            cpl_sent++;
            if (cpl_word[10:8] != 0)
                errors_sent++;
        end
        cpl_push <= 0;
        if (cpl_push & !cpl_space)
            fail("push without space");
        if (cpl_sent < cpl_limit && cpl_space && !(cpl_push && cpl_q.size() >= 3) && rnd(2) == 0) begin
            cpl_push <= 1;
            cpl_word <= $random(seed);
        end
    end

    // APB side of the event handshakes
    reg [1:0] done_sync = 0;
    reg [1:0] error_sync = 0;
    int done_events = 0;
    int error_events = 0;
    always @(posedge pclk) begin
        done_sync <= {done_sync[0], done_req};
        error_sync <= {error_sync[0], error_req};
        if (done_sync[1] & !done_ack)
            done_events++;
        if (error_sync[1] & !error_ack)
            error_events++;
        done_ack <= done_sync[1];
        error_ack <= error_sync[1];
    end

    // outputs follow the reset at once
    always @(rst_n) begin
        #0.01;
        if (!rst_n && (desc_ready || cpl_valid))
            fail("valid or ready in reset");
    end

    int first_cycle;
    initial begin
        #3.2;
        if (desc_ready !== 0 || cpl_valid !== 0)
            fail("outputs in reset");
        rst_n_in = 1;
        repeat (5) @(posedge clk);
        if (desc_ready)
            fail("ready without accept_enable");

        // sustained rate with a fast dispatcher
        accept_enable <= 1;
        host_rate = 1;
        job_rate = 1;
        desc_limit = 200;
        first_cycle = cycle;
        wait (desc_got == 200);
        $display("200 descriptors in %0d cycles", cycle - first_cycle);
        if (cycle - first_cycle > 210)
            fail("descriptor rate");

        // random traffic both ways
        host_rate = 2;
        job_rate = 3;
        cpl_rate = 3;
        desc_limit = 600;
        cpl_limit = 300;
        wait (desc_got == 600 && cpl_got == 300);
        repeat (10) @(posedge clk);
        if (cpl_got != 300)
            fail("extra completions");

        // accept_enable withdrawn: at most one descriptor after it falls
        host_rate = 1;
        job_rate = 50;
        desc_limit = 2000;
        repeat (3) @(posedge clk);
        accept_enable <= 0;
        @(posedge clk);
        first_cycle = desc_sent;
        repeat (20) @(posedge clk);
        if (desc_sent > first_cycle + 1)
            fail("descriptor taken after accept_enable fell");
        if (desc_ready)
            fail("ready without accept_enable");
        desc_limit = desc_sent + (desc_valid & desc_ready);
        job_rate = 1;
        wait (sent_q.size() == 0);
        repeat (200) @(posedge pclk);
        if (done_events == 0 || done_events > cpl_sent || error_events == 0 || error_events > errors_sent)
            fail($sformatf("events: done %0d of %0d, error %0d of %0d",
                           done_events, cpl_sent, error_events, errors_sent));

        // reset in mid-traffic, then a descriptor waiting in the first cycle after it
        accept_enable <= 1;
        host_rate = 1;
        job_rate = 1;
        cpl_rate = 4;
        cpl_limit = cpl_sent + 40;
        desc_limit = desc_sent + 50;
        repeat (30) @(posedge clk);
        wait (desc_ready && cpl_valid);
        #0.3;
        rst_n_in = 0;
        #0.05;
        if (desc_ready || cpl_valid)
            fail("outputs not low at reset");
        repeat (4) @(posedge clk);
        sent_q.delete();
        cpl_q.delete();
        desc_limit = desc_sent;
        cpl_limit = cpl_sent;
        @(posedge clk);
        rst_n_in = 1;
        desc_limit = desc_sent + 10;
        job_rate = 1;
        wait (desc_got >= 0 && sent_q.size() == 0 && desc_sent == desc_limit);
        repeat (10) @(posedge clk);
        if (sent_q.size() != 0)
            fail("descriptors lost after reset");

        if (errors == 0)
            $display("PASS desc_port");
        else
            $display("FAIL desc_port: %0d errors", errors);
        $finish;
    end

    initial begin
        #100000;
        $display("FAIL desc_port: timeout, %0d/%0d descriptors, %0d/%0d completions",
                 desc_got, desc_limit, cpl_got, cpl_limit);
        $finish;
    end

endmodule
