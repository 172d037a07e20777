module tag_match (
    input  wire [255:0] word,
    input  wire [27:0]  tag,
    output reg  [7:0]   hit
);

    integer way;

    always @* begin
        for (way = 0; way < 8; way = way + 1)
            hit[way] = word[32 * way + 31] && word[32 * way + 3 +: 28] == tag;
    end

endmodule
