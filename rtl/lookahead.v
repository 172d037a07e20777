module lookahead (
    input  wire        clk,
    input  wire        rst_n,

    // window memory, one access a cycle
    input  wire        mem_ce,
    input  wire        mem_we,
    input  wire [7:0]  mem_addr,
    input  wire [63:0] mem_wdata,
    output wire [63:0] mem_rdata,

    // every slot has left the window
    input  wire        flush,

    // a column word reaches the count reader, so its two slots start over
    input  wire        clear_valid,
    input  wire [5:0]  clear_word,

    // one column of the count reader, in slot order
    input  wire        probe_valid,
    input  wire [6:0]  probe_slot,
    input  wire [31:0] probe_col,

    // next-use code at issue
    input  wire [6:0]  code_slot,
    output wire [2:0]  code
);

    integer i;
    integer s;

    sram_256x64 u_window (
        .clk   (clk),
        .ce    (mem_ce),
        .we    (mem_we),
        .addr  (mem_addr),
        .wdata (mem_wdata),
        .rdata (mem_rdata)
    );

    // recent columns
    reg [31:0] recent_col  [0:7];
    reg [6:0]  recent_slot [0:7];
    reg [7:0]  recent_valid;
    reg [2:0]  recent_next;

    // an entry whose slot is being reused no longer counts
    reg [7:0] stale;
    reg [7:0] hit;
    reg [6:0] hit_slot;
    reg [2:0] hit_index;

    always @(*) begin
        hit_slot  = 7'd0;
        hit_index = 3'd0;
        for (i = 0; i < 8; i = i + 1) begin
            stale[i] = clear_valid & (recent_slot[i][6:1] == clear_word);
            hit[i]   = recent_valid[i] & !stale[i] & (recent_col[i] == probe_col);
            if (hit[i]) begin
                hit_slot  = hit_slot | recent_slot[i];
                hit_index = hit_index | i[2:0];
            end
        end
    end

    wire       found  = |hit;
    wire [2:0] target = found ? hit_index : recent_next;

    always @(posedge clk) begin
        if (!rst_n || flush) begin
            recent_valid <= 8'd0;
            recent_next  <= 3'd0;
        end else begin
            recent_valid <= recent_valid & ~stale;
            if (probe_valid) begin
                recent_valid[target] <= 1'b1;
                if (!found)
                    recent_next <= recent_next + 3'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (probe_valid) begin
            recent_col[target]  <= probe_col;
            recent_slot[target] <= probe_slot;
        end
    end

    // the distance and its bucket are one cycle behind the probe
    reg       mark_valid;
    reg [6:0] mark_slot;
    reg [6:0] mark_from;

    always @(posedge clk) begin
        if (!rst_n)
            mark_valid <= 1'b0;
        else
            mark_valid <= probe_valid & found;
    end

    always @(posedge clk) begin
        mark_slot <= hit_slot;
        mark_from <= probe_slot;
    end

    // a distance in the window is 1 to 127, so bit 0 never decides the bucket
    /* verilator lint_off UNUSEDSIGNAL */
    wire [6:0] distance = mark_from - mark_slot;
    /* verilator lint_on UNUSEDSIGNAL */

    reg [2:0] bucket;

    always @(*) begin
        if (distance[6])
            bucket = 3'd6;
        else if (distance[5])
            bucket = 3'd5;
        else if (distance[4])
            bucket = 3'd4;
        else if (distance[3])
            bucket = 3'd3;
        else if (distance[2])
            bucket = 3'd2;
        else if (distance[1])
            bucket = 3'd1;
        else
            bucket = 3'd0;
    end

    // codes: a clear wins over a mark, which can only be a late one for the reused slot
    wire [15:0] clear_select = 16'd1 << clear_word[5:2];
    wire [3:0]  clear_pair   = 4'd1 << clear_word[1:0];
    wire [15:0] mark_high    = 16'd1 << mark_slot[6:3];
    wire [7:0]  mark_low     = 8'd1 << mark_slot[2:0];

    reg [383:0] codes;

    always @(posedge clk) begin
        for (s = 0; s < 128; s = s + 1) begin
            if (clear_valid & clear_select[s / 8] & clear_pair[(s % 8) / 2])
                codes[3 * s +: 3] <= 3'd7;
            else if (mark_valid & mark_high[s / 8] & mark_low[s % 8])
                codes[3 * s +: 3] <= bucket;
        end
    end

    assign code = codes[3 * code_slot +: 3];

endmodule
