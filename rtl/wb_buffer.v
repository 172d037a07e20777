module wb_buffer (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         wb_valid,
    input  wire         wb_header,
    input  wire [127:0] wb_data,
    output wire         wb_ready,

    output wire         head_valid,
    output wire         head_header,
    output wire [127:0] head_data,
    input  wire         head_pop
);

    reg [1:0]   full;
    reg [128:0] entry0;
    reg [128:0] entry1;
    reg         write_select;
    reg [1:0]   read_hot;
    reg         ready;

    // ready is registered, so it is raised only while a beat that arrives
    // in the next cycle still finds a free entry
    wire push = wb_valid & ready;
    wire pop = head_pop & head_valid;

    wire [1:0] set = push ? (write_select ? 2'b10 : 2'b01) : 2'b00;
    wire [1:0] clear = pop ? read_hot : 2'b00;
    wire [1:0] full_next = (full & ~clear) | set;

    always @(posedge clk) begin
        if (!rst_n) begin
            full <= 2'b00;
            write_select <= 1'b0;
            read_hot <= 2'b01;
            ready <= 1'b0;
        end else begin
            full <= full_next;
            if (push)
                write_select <= ~write_select;
            if (pop)
                read_hot <= {read_hot[0], read_hot[1]};
            ready <= ~(full_next[0] & full_next[1]);
        end
    end

    // free entries follow the pins, so only the valid bit needs the handshake
    always @(posedge clk) begin
        if (!full[0])
            entry0 <= {wb_header, wb_data};
        if (!full[1])
            entry1 <= {wb_header, wb_data};
    end

    // one-hot read select, so the head costs one gate a bit
    wire [128:0] head = ({129{read_hot[0]}} & entry0) | ({129{read_hot[1]}} & entry1);

    assign wb_ready = ready;
    assign head_valid = |(full & read_hot);
    assign head_header = head[128];
    assign head_data = head[127:0];

endmodule
