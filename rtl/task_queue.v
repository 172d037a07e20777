module task_queue (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         task_valid,
    output reg          task_ready,
    input  wire [129:0] task_data,

    output wire         out_valid,
    input  wire         out_ready,
    output wire [129:0] out_data
);

    // the places themselves are the port register. bit 127 is zero in both kinds of word and is
    // not kept.
    reg [128:0] place [0:5];
    reg [2:0]   write_ptr;
    reg [2:0]   read_ptr;
    reg [2:0]   level;

    wire        push = task_valid & task_ready;
    wire        pop = out_valid & out_ready;
    wire [2:0]  level_next = level + {2'd0, push} - {2'd0, pop};

    always @(posedge clk) begin
        if (!rst_n) begin
            write_ptr <= 3'd0;
            read_ptr <= 3'd0;
            level <= 3'd0;
            task_ready <= 1'b0;
        end else begin
            if (push)
                write_ptr <= (write_ptr == 3'd5) ? 3'd0 : write_ptr + 3'd1;
            if (pop)
                read_ptr <= (read_ptr == 3'd5) ? 3'd0 : read_ptr + 3'd1;
            level <= level_next;
            task_ready <= level_next != 3'd6;
        end
    end

    always @(posedge clk) begin
        if (push)
            place[write_ptr] <= {task_data[129:128], task_data[126:0]};
    end

    wire [128:0] head = place[read_ptr];

    assign out_valid = level != 3'd0;
    assign out_data = {head[128:127], 1'b0, head[126:0]};

endmodule
