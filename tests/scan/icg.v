// clock gate: the enable is latched while the clock is low
module ICGx1_ASAP7_75t_R (
    input  wire CLK,
    input  wire ENA,
    input  wire SE,
    output wire GCLK
);

    reg enabled;

    always @(CLK or ENA or SE) begin
        if (!CLK)
            enabled = ENA | SE;
    end

    assign GCLK = CLK & enabled;

endmodule
