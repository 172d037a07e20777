module sorter #(
    parameter RUN_LEN = 16
) (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         drain_valid,
    output wire         drain_ready,
    input  wire         drain_summary,
    input  wire [31:0]  drain_col,
    input  wire [63:0]  drain_value,
    input  wire [2:0]   drain_status,
    input  wire [8:0]   drain_count,
    input  wire [31:0]  drain_lo,
    input  wire [31:0]  drain_hi,

    input  wire         slice_push,
    input  wire [31:0]  slice_row,
    input  wire [31:0]  slice_col_lo,
    input  wire [31:0]  slice_col_hi,
    input  wire [1:0]   slice_job,
    output reg          slice_drained,

    output wire         out_valid,
    input  wire         out_ready,
    output wire         out_header,
    output wire [127:0] out_data
);

    localparam D_IDLE  = 2'd0;
    localparam D_FILL  = 2'd1;
    localparam D_DONE  = 2'd2;

    localparam M_IDLE  = 3'd0;
    localparam M_SETUP = 3'd1;
    localparam M_PASS  = 3'd2;
    localparam M_WAIT  = 3'd3;
    localparam M_HEAD  = 3'd4;
    localparam M_FINAL = 3'd5;
    localparam M_REPORT = 3'd6;

    localparam [9:0] RUN = RUN_LEN[9:0];

    integer j;
    integer n;
    integer m;

    // input register

    reg         in_valid0;
    reg         in_summary0;
    reg [95:0]  in_data0;

    wire        in_pop;
    wire [95:0] in_word = drain_summary ? {drain_lo, drain_hi, 20'd0, drain_status, drain_count} : {drain_value, drain_col};

    assign drain_ready = ~in_valid0 | in_pop;

    always @(posedge clk) begin
        if (!rst_n)
            in_valid0 <= 1'b0;
        else if (drain_ready)
            in_valid0 <= drain_valid;
    end

    always @(posedge clk) begin
        if (drain_ready) begin
            in_summary0 <= drain_summary;
            in_data0 <= in_word;
        end
    end

    // slice headers from the task stream

    reg [97:0]  slice_fifo [0:3];
    reg [1:0]   slice_wr;
    reg [1:0]   slice_rd;
    wire        slice_pop;
    wire [97:0] slice_head = slice_fifo[slice_rd];

    always @(posedge clk) begin
        if (slice_push)
            slice_fifo[slice_wr] <= {slice_job, slice_col_hi, slice_col_lo, slice_row};
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            slice_wr <= 2'd0;
            slice_rd <= 2'd0;
        end else begin
            if (slice_push)
                slice_wr <= slice_wr + 2'd1;
            if (slice_pop)
                slice_rd <= slice_rd + 2'd1;
        end
    end

    // drain control

    reg [1:0]   d_state;
    reg [2:0]   m_state;
    reg         cur_src;
    reg [31:0]  nxt_row;
    reg [31:0]  nxt_lo;
    reg [31:0]  nxt_hi;
    reg [1:0]   nxt_job;
    reg [2:0]   cur_status;
    reg [31:0]  met_lo;
    reg [31:0]  met_hi;
    reg [2:0]   nxt_status;
    reg [8:0]   nxt_count;
    reg         nxt_buf;
    reg [8:0]   insert_left;
    reg [8:0]   extract_left;
    reg [7:0]   extract_addr;
    reg [4:0]   run_fill;
    reg [5:0]   array_level;

    wire [8:0]  sum_count = in_data0[8:0];
    wire [2:0]  sum_status = in_data0[11:9];
    wire [31:0] sum_hi = in_data0[63:32];
    wire [31:0] sum_lo = in_data0[95:64];

    // the columns met by an overflowed slice are held until its report beat leaves
    wire        merge_allows = (m_state == M_IDLE) | ((m_state == M_HEAD) & (cur_status != 3'd5))
                             | (m_state == M_FINAL);
    wire        take_summary = (d_state == D_IDLE) & in_valid0 & in_summary0 & merge_allows;
    wire        extract;
    wire        insert = (d_state == D_FILL) & (insert_left != 9'd0) & in_valid0 & ~in_summary0 & ((array_level != RUN[5:0]) | extract);
    reg [5:0]   old_level;
    wire        last_close = (d_state == D_FILL) & (insert_left == 9'd0) & ((old_level == 6'd0) | ((old_level == 6'd1) & extract));
    wire        close_run = (insert & (run_fill == RUN[4:0] - 5'd1)) | last_close;
    wire [5:0]  array_next = array_level + {5'd0, insert} - {5'd0, extract};
    wire        merge_take;

    assign in_pop = take_summary | insert;
    assign slice_pop = take_summary;

    always @(posedge clk) begin
        if (!rst_n) begin
            d_state <= D_IDLE;
            array_level <= 6'd0;
            old_level <= 6'd0;
            slice_drained <= 1'b0;
        end else begin
            slice_drained <= take_summary;
            if (take_summary) begin
                if ((sum_status == 3'd0) && (sum_count != 9'd0))
                    d_state <= D_FILL;
                else
                    d_state <= D_DONE;
            end
            if (close_run)
                old_level <= array_next;
            else
                old_level <= old_level - {5'd0, extract};
            if (extract & (extract_left == 9'd1))
                d_state <= D_DONE;
            array_level <= array_next;
            if (merge_take)
                d_state <= D_IDLE;
        end
    end

    always @(posedge clk) begin
        if (take_summary) begin
            nxt_row <= slice_head[31:0];
            nxt_job <= slice_head[97:96];
            nxt_status <= sum_status;
            nxt_buf <= (m_state == M_IDLE) ? 1'b0 : ~cur_src;
            insert_left <= sum_count;
            extract_left <= sum_count;
            extract_addr <= 8'd0;
            run_fill <= 5'd0;
            nxt_lo <= slice_head[63:32];
            nxt_hi <= slice_head[95:64];
            met_lo <= sum_lo;
            met_hi <= sum_hi;
            if (sum_status == 3'd0)
                nxt_count <= sum_count;
            else
                nxt_count <= 9'd0;
        end
        if (insert) begin
            insert_left <= insert_left - 9'd1;
            if (close_run)
                run_fill <= 5'd0;
            else
                run_fill <= run_fill + 5'd1;
        end
        if (extract) begin
            extract_left <= extract_left - 9'd1;
            extract_addr <= extract_addr + 8'd1;
        end
    end

    // run former
    // the insertion array is kept in column order, and the cells of a closed
    // run are old and sort ahead of the run being filled, so one cell leaves
    // while the next entry goes in. a short last run closes only after the run
    // before it has left. values stay put in a register file behind a tag.

    localparam TAG = (RUN_LEN > 16) ? 5 : ((RUN_LEN > 8) ? 4 : 3);

    reg [RUN_LEN-1:0]   cell_valid;
    reg [RUN_LEN-1:0]   cell_old;
    reg [31:0]          cell_col [0:RUN_LEN-1];
    reg [TAG-1:0]       cell_tag [0:RUN_LEN-1];
    reg [64*RUN_LEN-1:0] value_file;
    reg [RUN_LEN-1:0]   tag_used;

    wire [RUN_LEN+1:0]  less;
    wire [31:0]         new_col = in_data0[31:0];
    wire [63:0]         new_value = in_data0[95:32];
    reg [TAG-1:0]       free_tag;
    wire [TAG-1:0]      new_tag = extract ? cell_tag[0] : free_tag;

    assign less[0] = 1'b1;
    assign less[RUN_LEN+1] = 1'b0;
    assign extract = cell_valid[0] & cell_old[0];

    // lowest free tag; an entry going out hands its tag to the one coming in
    integer k;

    always @(*) begin
        free_tag = {TAG{1'b0}};
        for (k = RUN_LEN - 1; k >= 0; k = k - 1) begin
            if (~tag_used[k])
                free_tag = k[TAG-1:0];
        end
    end

    always @(posedge clk) begin
        for (j = 0; j < RUN_LEN; j = j + 1) begin
            if (insert & (new_tag == j[TAG-1:0]))
                value_file[64 * j +: 64] <= new_value;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            tag_used <= {RUN_LEN{1'b0}};
        end else begin
            if (insert & ~extract)
                tag_used[free_tag] <= 1'b1;
            if (extract & ~insert)
                tag_used[cell_tag[0]] <= 1'b0;
        end
    end

    genvar g;
    generate
        for (g = 0; g < RUN_LEN; g = g + 1) begin : place
            wire           right_valid;
            wire           right_old;
            wire [31:0]    right_col;
            wire [TAG-1:0] right_tag;
            wire           left_valid;
            wire           left_old;
            wire [31:0]    left_col;
            wire [TAG-1:0] left_tag;

            assign less[g + 1] = cell_valid[g] & (cell_old[g] | (cell_col[g] < new_col));

            if (g == RUN_LEN - 1) begin : right_edge
                assign right_valid = 1'b0;
                assign right_old = 1'b0;
                assign right_col = 32'd0;
                assign right_tag = {TAG{1'b0}};
            end else begin : right_cell
                assign right_valid = cell_valid[g + 1];
                assign right_old = cell_old[g + 1];
                assign right_col = cell_col[g + 1];
                assign right_tag = cell_tag[g + 1];
            end

            if (g == 0) begin : left_edge
                assign left_valid = 1'b1;
                assign left_old = 1'b0;
                assign left_col = new_col;
                assign left_tag = new_tag;
            end else begin : left_cell
                assign left_valid = cell_valid[g - 1];
                assign left_old = cell_old[g - 1];
                assign left_col = cell_col[g - 1];
                assign left_tag = cell_tag[g - 1];
            end

            always @(posedge clk) begin
                if (!rst_n) begin
                    cell_valid[g] <= 1'b0;
                    cell_old[g] <= 1'b0;
                end else begin
                    if (insert & extract) begin
                        if (less[g + 2]) begin
                            cell_valid[g] <= right_valid;
                            cell_old[g] <= right_old | close_run;
                        end else if (less[g + 1]) begin
                            cell_valid[g] <= 1'b1;
                            cell_old[g] <= close_run;
                        end else begin
                            cell_old[g] <= cell_old[g] | close_run;
                        end
                    end else if (insert) begin
                        if (less[g + 1]) begin
                            cell_old[g] <= cell_old[g] | close_run;
                        end else if (less[g]) begin
                            cell_valid[g] <= 1'b1;
                            cell_old[g] <= close_run;
                        end else begin
                            cell_valid[g] <= left_valid;
                            cell_old[g] <= left_old | close_run;
                        end
                    end else if (extract) begin
                        cell_valid[g] <= right_valid;
                        cell_old[g] <= right_old | close_run;
                    end else begin
                        cell_old[g] <= cell_old[g] | close_run;
                    end
                end
            end

            always @(posedge clk) begin
                if (insert & extract) begin
                    if (less[g + 2]) begin
                        cell_col[g] <= right_col;
                        cell_tag[g] <= right_tag;
                    end else if (less[g + 1]) begin
                        cell_col[g] <= new_col;
                        cell_tag[g] <= new_tag;
                    end
                end else if (insert) begin
                    if (~less[g + 1] & less[g]) begin
                        cell_col[g] <= new_col;
                        cell_tag[g] <= new_tag;
                    end else if (~less[g + 1]) begin
                        cell_col[g] <= left_col;
                        cell_tag[g] <= left_tag;
                    end
                end else if (extract) begin
                    cell_col[g] <= right_col;
                    cell_tag[g] <= right_tag;
                end
            end
        end
    endgenerate

    // merge control

    reg [31:0]  cur_row;
    reg [31:0]  cur_lo;
    reg [31:0]  cur_hi;
    reg [1:0]   cur_job;
    reg [8:0]   cur_count;
    reg [9:0]   cur_len;

    reg [8:0]   a_ptr;
    reg [8:0]   a_end;
    reg [8:0]   b_ptr;
    reg [8:0]   b_end;
    reg         a_done;
    reg         b_done;
    reg         reads_done;
    reg [2:0]   a_level;
    reg [2:0]   b_level;
    reg [7:0]   write_addr;

    reg         read_valid;
    reg         read_run;
    reg         read_sentinel;

    reg [287:0] a_fifo;
    reg [2:0]   a_sentinel;
    reg [1:0]   a_wr;
    reg [1:0]   a_rd;
    reg [2:0]   a_held;
    reg [287:0] b_fifo;
    reg [2:0]   b_sentinel;
    reg [1:0]   b_wr;
    reg [1:0]   b_rd;
    reg [2:0]   b_held;

    reg         mo_valid;
    reg         mo_port;
    reg         mo_header;
    reg [127:0] mo_data;

    wire        merging = (m_state == M_PASS) | (m_state == M_FINAL);
    wire        final_pass = {1'b0, cur_count} <= {cur_len[8:0], 1'b0};
    wire [9:0]  pair_a_end = {1'b0, b_end} + cur_len;
    wire [9:0]  pair_b_end = {1'b0, b_end} + {cur_len[8:0], 1'b0};
    wire [9:0]  first_a_end = cur_len;
    wire [9:0]  first_b_end = {cur_len[8:0], 1'b0};

    // read scheduler: feed the emptier run, sentinel when a run ends
    wire        a_want = merging & ~a_done & (a_level != 3'd3);
    wire        b_want = merging & ~b_done & (b_level != 3'd3);
    wire        pick_a = a_want & (~b_want | (a_level <= b_level));
    wire        pick_b = b_want & ~pick_a;
    wire        pick_sentinel = pick_a ? (a_ptr == a_end) : (b_ptr == b_end);
    wire        sram_read = (pick_a | pick_b) & ~pick_sentinel;
    wire [7:0]  read_addr = pick_a ? a_ptr[7:0] : b_ptr[7:0];
    wire        next_pair = merging & a_done & b_done & ~reads_done;

    wire [127:0] buf0_rdata;
    wire [127:0] buf1_rdata;
    wire [127:0] read_data = cur_src ? buf1_rdata : buf0_rdata;
    wire        a_write = read_valid & ~read_run;
    wire        b_write = read_valid & read_run;

    // merge compare
    wire [95:0] a_head = (a_rd == 2'd0) ? a_fifo[95:0] : ((a_rd == 2'd1) ? a_fifo[191:96] : a_fifo[287:192]);
    wire [95:0] b_head = (b_rd == 2'd0) ? b_fifo[95:0] : ((b_rd == 2'd1) ? b_fifo[191:96] : b_fifo[287:192]);
    wire        a_head_sentinel = (a_rd == 2'd0) ? a_sentinel[0] : ((a_rd == 2'd1) ? a_sentinel[1] : a_sentinel[2]);
    wire        b_head_sentinel = (b_rd == 2'd0) ? b_sentinel[0] : ((b_rd == 2'd1) ? b_sentinel[1] : b_sentinel[2]);
    wire        mo_free = ~mo_valid | ~mo_port | out_ready;
    wire        go = merging & (a_held != 3'd0) & (b_held != 3'd0) & mo_free;
    wire        pair_end = a_head_sentinel & b_head_sentinel;
    wire        a_first = b_head_sentinel | (~a_head_sentinel & (a_head[31:0] < b_head[31:0]));
    wire        take = go & ~pair_end;
    wire        pop_a = go & (pair_end | a_first);
    wire        pop_b = go & (pair_end | ~a_first);
    wire [95:0] take_word = a_first ? a_head : b_head;
    wire        pass_end = merging & reads_done & (a_level == 3'd0) & (b_level == 3'd0);
    wire        send_header = (m_state == M_HEAD) & mo_free;
    wire        send_report = (m_state == M_REPORT) & mo_free;

    assign merge_take = (m_state == M_IDLE) & (d_state == D_DONE);

    always @(posedge clk) begin
        if (!rst_n) begin
            m_state <= M_IDLE;
        end else begin
            case (m_state)
                M_IDLE: begin
                    if (merge_take)
                        m_state <= M_SETUP;
                end
                M_SETUP: begin
                    if (final_pass)
                        m_state <= M_HEAD;
                    else
                        m_state <= M_PASS;
                end
                M_PASS: begin
                    if (pass_end)
                        m_state <= M_WAIT;
                end
                M_WAIT: begin
                    if (~mo_valid)
                        m_state <= M_SETUP;
                end
                M_HEAD: begin
                    if (send_header) begin
                        if (cur_status == 3'd5)
                            m_state <= M_REPORT;
                        else if (cur_count == 9'd0)
                            m_state <= M_IDLE;
                        else
                            m_state <= M_FINAL;
                    end
                end
                M_REPORT: begin
                    if (send_report)
                        m_state <= M_IDLE;
                end
                default: begin
                    if (pass_end)
                        m_state <= M_IDLE;
                end
            endcase
        end
    end

    always @(posedge clk) begin
        if (merge_take) begin
            cur_row <= nxt_row;
            cur_lo <= nxt_lo;
            cur_hi <= nxt_hi;
            cur_job <= nxt_job;
            cur_status <= nxt_status;
            cur_count <= nxt_count;
            cur_src <= nxt_buf;
            cur_len <= RUN;
        end
        if ((m_state == M_WAIT) & ~mo_valid) begin
            cur_len <= {cur_len[8:0], 1'b0};
            cur_src <= ~cur_src;
        end

        if (m_state == M_SETUP) begin
            a_ptr <= 9'd0;
            b_ptr <= ({1'b0, cur_count} < first_a_end) ? cur_count : first_a_end[8:0];
            a_end <= ({1'b0, cur_count} < first_a_end) ? cur_count : first_a_end[8:0];
            b_end <= ({1'b0, cur_count} < first_b_end) ? cur_count : first_b_end[8:0];
            a_done <= 1'b0;
            b_done <= 1'b0;
            reads_done <= 1'b0;
            write_addr <= 8'd0;
        end

        if (pick_a) begin
            if (pick_sentinel)
                a_done <= 1'b1;
            else
                a_ptr <= a_ptr + 9'd1;
        end
        if (pick_b) begin
            if (pick_sentinel)
                b_done <= 1'b1;
            else
                b_ptr <= b_ptr + 9'd1;
        end
        if (next_pair) begin
            if (b_end == cur_count) begin
                reads_done <= 1'b1;
            end else begin
                a_done <= 1'b0;
                b_done <= 1'b0;
                a_ptr <= b_end;
                a_end <= ({1'b0, cur_count} < pair_a_end) ? cur_count : pair_a_end[8:0];
                b_ptr <= ({1'b0, cur_count} < pair_a_end) ? cur_count : pair_a_end[8:0];
                b_end <= ({1'b0, cur_count} < pair_b_end) ? cur_count : pair_b_end[8:0];
            end
        end
        if (mo_valid & ~mo_port)
            write_addr <= write_addr + 8'd1;
    end

    // run heads

    always @(posedge clk) begin
        if (!rst_n) begin
            read_valid <= 1'b0;
            a_wr <= 2'd0;
            a_rd <= 2'd0;
            a_held <= 3'd0;
            a_level <= 3'd0;
            b_wr <= 2'd0;
            b_rd <= 2'd0;
            b_held <= 3'd0;
            b_level <= 3'd0;
        end else begin
            read_valid <= pick_a | pick_b;
            if (a_write)
                a_wr <= (a_wr == 2'd2) ? 2'd0 : a_wr + 2'd1;
            if (b_write)
                b_wr <= (b_wr == 2'd2) ? 2'd0 : b_wr + 2'd1;
            if (pop_a)
                a_rd <= (a_rd == 2'd2) ? 2'd0 : a_rd + 2'd1;
            if (pop_b)
                b_rd <= (b_rd == 2'd2) ? 2'd0 : b_rd + 2'd1;
            a_held <= a_held + {2'd0, a_write} - {2'd0, pop_a};
            b_held <= b_held + {2'd0, b_write} - {2'd0, pop_b};
            a_level <= a_level + {2'd0, pick_a} - {2'd0, pop_a};
            b_level <= b_level + {2'd0, pick_b} - {2'd0, pop_b};
        end
    end

    always @(posedge clk) begin
        read_run <= pick_b;
        read_sentinel <= pick_sentinel;
        for (n = 0; n < 3; n = n + 1) begin
            if (a_write & (a_wr == n[1:0])) begin
                a_fifo[96 * n +: 96] <= {read_data[127:64], read_data[31:0]};
                a_sentinel[n] <= read_sentinel;
            end
            if (b_write & (b_wr == n[1:0])) begin
                b_fifo[96 * n +: 96] <= {read_data[127:64], read_data[31:0]};
                b_sentinel[n] <= read_sentinel;
            end
        end
    end

    // merge output: written back in a pass, sent out in the final pass

    always @(posedge clk) begin
        if (!rst_n)
            mo_valid <= 1'b0;
        else if (send_header | send_report | take)
            mo_valid <= 1'b1;
        else if (mo_free)
            mo_valid <= 1'b0;
    end

    always @(posedge clk) begin
        if (send_header) begin
            mo_port <= 1'b1;
            mo_header <= 1'b1;
            mo_data <= {18'd0, cur_status, cur_job, cur_count, cur_hi, cur_lo, cur_row};
        end else if (send_report) begin
            mo_port <= 1'b1;
            mo_header <= 1'b0;
            mo_data <= {64'd0, met_hi, met_lo};
        end else if (take) begin
            mo_port <= (m_state == M_FINAL);
            mo_header <= 1'b0;
            mo_data <= {take_word[95:32], 32'd0, take_word[31:0]};
        end
    end

    assign out_valid = mo_valid & mo_port;
    assign out_header = mo_header;
    assign out_data = mo_data;

    // run buffers: fill by the run former, read and write by the merge

    reg [63:0]  fill_value;

    always @(*) begin
        fill_value = 64'd0;
        for (m = 0; m < RUN_LEN; m = m + 1) begin
            if (cell_tag[0] == m[TAG-1:0])
                fill_value = value_file[64 * m +: 64];
        end
    end

    wire [127:0] fill_word = {fill_value, 32'd0, cell_col[0]};
    wire        merge_write = mo_valid & ~mo_port;

    wire        buf0_fill = extract & ~nxt_buf;
    wire        buf0_read = sram_read & ~cur_src;
    wire        buf0_write = merge_write & cur_src;
    wire        buf1_fill = extract & nxt_buf;
    wire        buf1_read = sram_read & cur_src;
    wire        buf1_write = merge_write & ~cur_src;

    sram_256x128 u_run0 (
        .clk   (clk),
        .ce    (buf0_fill | buf0_read | buf0_write),
        .we    (buf0_fill | buf0_write),
        .addr  (buf0_fill ? extract_addr : (buf0_write ? write_addr : read_addr)),
        .wdata (buf0_fill ? fill_word : mo_data),
        .rdata (buf0_rdata)
    );

    sram_256x128 u_run1 (
        .clk   (clk),
        .ce    (buf1_fill | buf1_read | buf1_write),
        .we    (buf1_fill | buf1_write),
        .addr  (buf1_fill ? extract_addr : (buf1_write ? write_addr : read_addr)),
        .wdata (buf1_fill ? fill_word : mo_data),
        .rdata (buf1_rdata)
    );

endmodule
