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
    reg         ready;
    reg [129:0] word;

    wire retry = checking & ~taken;
    assign in_ready = ready;
    wire load = in_valid & in_ready;
    wire held_next = load | (held & ~(checking & taken));

    // The ready is registered from the next state of the stage, so that it
    // equals ~held | (checking & taken) in every cycle and the dispatcher
    // reads it from a flop rather than across the channel from the engine.
    always @(posedge clk) begin
        if (!rst_n) begin
            held <= 1'b0;
            offered <= 1'b0;
            checking <= 1'b0;
            ready <= 1'b1;
        end else begin
            held <= held_next;
            offered <= load | retry;
            checking <= offered;
            ready <= ~held_next | (offered & task_ready);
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
