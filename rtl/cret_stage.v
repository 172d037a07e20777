module cret_stage (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         in_valid,
    input  wire [1:0]   in_status,
    input  wire [127:0] in_data,
    output reg          cret_valid,
    output reg  [1:0]   cret_status,
    output reg  [127:0] cret_data
);

    always @(posedge clk) begin
        if (!rst_n)
            cret_valid <= 1'b0;
        else
            cret_valid <= in_valid;
    end

    always @(posedge clk) begin
        cret_status <= in_status;
        cret_data <= in_data;
    end

endmodule
