module task_stage (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         in_valid,
    output wire         in_ready,
    input  wire [129:0] in_data,

    output wire         task_valid,
    output wire [129:0] task_data,
    input  wire         task_ready
);

    // Both sides of the engine port are registered, so the engine's ready
    // is seen one cycle late. Each word is offered for one cycle and offered
    // again when the captured ready shows that it was not taken.
    reg         held;
    reg         offered;
    reg         checking;
    reg         taken;
    reg [129:0] word;

    wire retry = checking & ~taken;
    assign in_ready = ~held | (checking & taken);
    wire load = in_valid & in_ready;

    always @(posedge clk) begin
        if (!rst_n) begin
            held <= 1'b0;
            offered <= 1'b0;
            checking <= 1'b0;
        end else begin
            if (load)
                held <= 1'b1;
            else if (checking & taken)
                held <= 1'b0;
            offered <= load | retry;
            checking <= offered;
        end
    end

    // ready capture and the word itself need no reset
    always @(posedge clk) begin
        taken <= task_ready;
        if (load)
            word <= in_data;
    end

    assign task_valid = offered;
    assign task_data = word;

endmodule
