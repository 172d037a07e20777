module desc_port (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         desc_valid,
    output wire         desc_ready,
    input  wire [127:0] desc_data,
    output wire         cpl_valid,
    input  wire         cpl_ready,
    output wire [31:0]  cpl_data,

    input  wire         accept_enable,
    output wire         job_valid,
    input  wire         job_ready,
    output wire [72:0]  job_data,

    input  wire         cpl_push,
    input  wire [31:0]  cpl_word,
    output wire         cpl_space,

    output wire         evt_done_req,
    input  wire         evt_done_ack,
    output wire         evt_error_req,
    input  wire         evt_error_ack
);

    integer i;

    // pin capture
    reg        pin_valid;
    reg        pin_ready;
    reg [72:0] pin_data;
    reg        ready;

    always @(posedge clk) begin
        if (!rst_n) begin
            pin_valid <= 1'b0;
            pin_ready <= 1'b0;
        end else begin
            pin_valid <= desc_valid;
            pin_ready <= ready;
        end
    end

    always @(posedge clk)
        pin_data <= desc_data[72:0];

    wire take = pin_valid & pin_ready;

    // descriptor queue
    reg [72:0] desc_queue [0:3];
    reg [1:0]  desc_write;
    reg [1:0]  desc_read;
    reg [2:0]  desc_count;

    wire pop = job_ready & (desc_count != 3'd0);
    wire [2:0] count_next = desc_count + {2'b00, take} - {2'b00, pop};

    always @(posedge clk) begin
        if (take)
            desc_queue[desc_write] <= pin_data;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            desc_write <= 2'd0;
            desc_read <= 2'd0;
            desc_count <= 3'd0;
        end else begin
            if (take)
                desc_write <= desc_write + 2'd1;
            if (pop)
                desc_read <= desc_read + 2'd1;
            desc_count <= count_next;
        end
    end

    // ready is set a cycle ahead, so it leaves room for the descriptor
    // that may be taken at the edge where it is computed
    always @(posedge clk) begin
        if (!rst_n)
            ready <= 1'b0;
        else
            ready <= accept_enable & ((count_next + {2'b00, ready}) <= 3'd3);
    end

    assign job_valid = (desc_count != 3'd0);
    assign job_data = desc_queue[desc_read];

    // completion queue, entry 0 at the pins
    reg [3:0]  cpl_full;
    reg [31:0] cpl_queue [0:3];

    wire cpl_pop = cpl_full[0] & cpl_ready;

    reg [3:0] shifted;

    always @(*) begin
        for (i = 0; i < 4; i = i + 1) begin
            if (cpl_pop)
                shifted[i] = (i < 3) ? cpl_full[i + 1] : 1'b0;
            else
                shifted[i] = cpl_full[i];
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            cpl_full <= 4'd0;
        end else begin
            for (i = 0; i < 4; i = i + 1) begin
                if (cpl_push & ~shifted[i] & ((i == 0) | shifted[(i + 3) % 4]))
                    cpl_full[i] <= 1'b1;
                else
                    cpl_full[i] <= shifted[i];
            end
        end
    end

    always @(posedge clk) begin
        for (i = 0; i < 4; i = i + 1) begin
            if (cpl_push & ~shifted[i] & ((i == 0) | shifted[(i + 3) % 4]))
                cpl_queue[i] <= cpl_word;
            else if (cpl_pop & (i < 3))
                cpl_queue[i] <= cpl_queue[(i + 1) % 4];
        end
    end

    assign cpl_space = ~cpl_full[3];
    assign cpl_valid = rst_n & cpl_full[0];
    assign cpl_data = cpl_queue[0];
    assign desc_ready = rst_n & ready;

    // interrupt events, when a completion reaches the pins
    wire       offer_push = cpl_push & ~shifted[0];
    wire       offer_shift = cpl_pop & cpl_full[1];
    wire [2:0] offer_status = offer_shift ? cpl_queue[1][10:8] : cpl_word[10:8];
    wire       offer = offer_push | offer_shift;

    event_sender u_done (
        .clk         (clk),
        .rst_n       (rst_n),
        .event_pulse (offer),
        .req         (evt_done_req),
        .ack         (evt_done_ack)
    );

    event_sender u_error (
        .clk         (clk),
        .rst_n       (rst_n),
        .event_pulse (offer & (offer_status != 3'd0)),
        .req         (evt_error_req),
        .ack         (evt_error_ack)
    );

endmodule
