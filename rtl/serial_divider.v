module serial_divider (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        start,
    input  wire [31:0] dividend,
    input  wire [31:0] divisor,
    output reg         done,
    output wire [31:0] quotient
);

    reg        busy;
    reg [4:0]  step;
    reg [31:0] remainder;
    reg [31:0] shifted;
    reg [31:0] denominator;

    // one quotient bit per cycle, restoring
    wire [32:0] partial    = {remainder, shifted[31]};
    wire [32:0] difference = partial - {1'b0, denominator};
    wire        fits       = !difference[32];

    always @(posedge clk) begin
        if (!rst_n) begin
            busy        <= 1'b0;
            step        <= 5'd0;
            remainder   <= 32'd0;
            shifted     <= 32'd0;
            denominator <= 32'd0;
            done        <= 1'b0;
        end else begin
            done <= 1'b0;
            if (start) begin
                busy        <= 1'b1;
                step        <= 5'd0;
                remainder   <= 32'd0;
                shifted     <= dividend;
                denominator <= divisor;
            end else if (busy) begin
                remainder <= fits ? difference[31:0] : partial[31:0];
                shifted   <= {shifted[30:0], fits};
                step      <= step + 5'd1;
                if (step == 5'd31) begin
                    busy <= 1'b0;
                    done <= 1'b1;
                end
            end
        end
    end

    assign quotient = shifted;

endmodule
