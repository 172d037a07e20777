module victim_select (
    input  wire [255:0] word,
    input  wire [7:0]   excluded,
    output reg  [7:0]   victim
);

    reg [7:0] invalid;
    reg [7:0] eligible;
    reg [7:0] first_invalid;
    reg [7:0] farthest;
    reg       taken;
    integer   way;
    integer   other;

    always @* begin
        for (way = 0; way < 8; way = way + 1) begin
            invalid[way] = !word[32 * way + 31];
            eligible[way] = !excluded[way];
        end
    end

    // lowest invalid way
    always @* begin
        taken = 1'b0;
        for (way = 0; way < 8; way = way + 1) begin
            first_invalid[way] = invalid[way] && !taken;
            taken = taken || invalid[way];
        end
    end

    // largest next-use code, ties to the lowest way
    always @* begin
        for (way = 0; way < 8; way = way + 1) begin
            farthest[way] = eligible[way];
            for (other = 0; other < 8; other = other + 1) begin
                if (other < way && eligible[other] && word[32 * way +: 3] <= word[32 * other +: 3])
                    farthest[way] = 1'b0;
                if (other > way && eligible[other] && word[32 * way +: 3] < word[32 * other +: 3])
                    farthest[way] = 1'b0;
            end
        end
    end

    always @* begin
        if (|invalid)
            victim = first_invalid;
        else
            victim = farthest;
    end

endmodule
