module event_sender (
    input  wire clk,
    input  wire rst_n,
    input  wire event_pulse,
    output wire req,
    input  wire ack
);

    reg  pending;
    reg  request;
    wire ack_sync;

    sync_2ff u_sync_ack (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (ack),
        .q     (ack_sync)
    );

    // events that meet a handshake in flight are merged into the next one
    wire start = pending & ~request & ~ack_sync;

    always @(posedge clk) begin
        if (!rst_n) begin
            pending <= 1'b0;
            request <= 1'b0;
        end else begin
            pending <= event_pulse | (pending & ~start);
            if (start)
                request <= 1'b1;
            else if (ack_sync)
                request <= 1'b0;
        end
    end

    assign req = request;

endmodule
