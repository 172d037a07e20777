module lookahead (
    input  wire        clk,
    input  wire        rst_n,

    // column pair entering the window
    input  wire        enter_valid,
    input  wire [7:0]  enter_word,
    input  wire [31:0] enter_col0,
    input  wire [31:0] enter_col1,

    // column word for the count reader
    input  wire        fetch_valid,
    input  wire [7:0]  fetch_word,
    output wire        fetch_ready,
    output wire [63:0] fetch_data,

    // codes of a fetched word start at 7
    input  wire        clear_valid,
    input  wire [6:0]  clear_word,

    // one column of the count reader, in slot order
    input  wire        probe_valid,
    input  wire [7:0]  probe_slot,
    input  wire [31:0] probe_col,

    // slots leaving the window
    input  wire        release_valid,
    input  wire [7:0]  release_head,
    input  wire [8:0]  release_count,

    // next-use code at issue
    input  wire [7:0]  code_slot,
    output wire [2:0]  code
);

    integer i;
    integer j;
    integer k;
    integer c;

    // window store, two columns a word
    sram_256x64 u_window (
        .clk   (clk),
        .ce    (enter_valid | fetch_valid),
        .we    (enter_valid),
        .addr  (enter_valid ? enter_word : fetch_word),
        .wdata ({enter_col1, enter_col0}),
        .rdata (fetch_data)
    );

    assign fetch_ready = !enter_valid;

    // recent columns
    reg [31:0] recent_col  [0:7];
    reg [7:0]  recent_slot [0:7];
    reg [7:0]  recent_valid;
    reg [2:0]  recent_next;

    reg [7:0] leaving;
    reg [7:0] hit;
    reg [7:0] age;
    reg [7:0] hit_slot;

    always @(*) begin
        hit_slot = 8'd0;
        for (i = 0; i < 8; i = i + 1) begin
            age        = recent_slot[i] - release_head;
            leaving[i] = release_valid & ({1'b0, age} < release_count);
            hit[i]     = recent_valid[i] & !leaving[i] & (recent_col[i] == probe_col);
            if (hit[i])
                hit_slot = hit_slot | recent_slot[i];
        end
    end

    reg [2:0] hit_index;

    always @(*) begin
        hit_index = 3'd0;
        for (j = 0; j < 8; j = j + 1) begin
            if (hit[j])
                hit_index = hit_index | j[2:0];
        end
    end

    wire       found  = |hit;
    wire [2:0] target = found ? hit_index : recent_next;

    always @(posedge clk) begin
        if (!rst_n) begin
            for (k = 0; k < 8; k = k + 1) begin
                recent_col[k]  <= 32'd0;
                recent_slot[k] <= 8'd0;
            end
            recent_valid <= 8'd0;
            recent_next  <= 3'd0;
        end else begin
            recent_valid <= recent_valid & ~leaving;
            if (probe_valid) begin
                recent_col[target]   <= probe_col;
                recent_slot[target]  <= probe_slot;
                recent_valid[target] <= 1'b1;
                if (!found)
                    recent_next <= recent_next + 3'd1;
            end
        end
    end

    // the distance and its bucket are one cycle behind the probe
    reg       mark_valid;
    reg [7:0] mark_slot;
    reg [7:0] mark_from;

    always @(posedge clk) begin
        if (!rst_n) begin
            mark_valid <= 1'b0;
            mark_slot  <= 8'd0;
            mark_from  <= 8'd0;
        end else begin
            mark_valid <= probe_valid & found;
            mark_slot  <= hit_slot;
            mark_from  <= probe_slot;
        end
    end

    // a distance is never 0, so bit 0 never decides the bucket
    /* verilator lint_off UNUSEDSIGNAL */
    wire [7:0] distance = mark_from - mark_slot;
    /* verilator lint_on UNUSEDSIGNAL */

    reg [2:0] bucket;

    always @(*) begin
        if (distance[7])
            bucket = 3'd7;
        else if (distance[6])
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

    // one write port: a mark, or a clear of a fetched word; the count reader never asks both at once
    wire [7:0] write_slot = mark_valid ? mark_slot : {clear_word, 1'b0};
    wire       write_pair = !mark_valid;
    wire       write_any  = mark_valid | clear_valid;
    wire [2:0] write_code = mark_valid ? bucket : 3'd7;

    wire [15:0] select_low  = 16'd1 << write_slot[3:0];
    wire [15:0] select_high = 16'd1 << write_slot[7:4];

    reg [767:0] codes;

    always @(posedge clk) begin
        if (!rst_n) begin
            codes <= {768{1'b1}};
        end else if (write_any) begin
            for (c = 0; c < 256; c = c + 1) begin
                if (select_high[c / 16] & (select_low[c % 16] | (write_pair & select_low[(c % 16) ^ 1])))
                    codes[3 * c +: 3] <= write_code;
            end
        end
    end

    assign code = codes[3 * code_slot +: 3];

endmodule
