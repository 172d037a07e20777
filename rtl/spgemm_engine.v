module spgemm_engine #(
    parameter RUN_LEN = 8
) (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [1:0]   scan_in,
    output wire [1:0]   scan_out,

    input  wire         task_valid,
    output wire         task_ready,
    input  wire [129:0] task_data,

    input  wire         creq_slot,
    output wire         creq_valid,
    output wire [1:0]   creq_op,
    output wire [33:0]  creq_line,
    output wire [2:0]   creq_code,

    input  wire         cret_valid,
    input  wire [1:0]   cret_status,
    input  wire [127:0] cret_data,

    output reg          wb_valid,
    output reg          wb_header,
    output reg  [127:0] wb_data,
    input  wire         wb_ready
);

    // chains are stitched by the flow
    assign scan_out = 2'b00;

    // port registers
    // creq_slot repeats every four cycles, so its registered copy delayed to
    // the next period stands in for the pin

    reg [3:0]   slot_delay;
    reg         answer_valid;
    reg [1:0]   answer_status;
    reg [127:0] answer_data;

    always @(posedge clk) begin
        if (!rst_n) begin
            slot_delay <= 4'd0;
            answer_valid <= 1'b0;
        end else begin
            slot_delay <= {slot_delay[2:0], creq_slot};
            answer_valid <= cret_valid;
        end
    end

    always @(posedge clk) begin
        answer_status <= cret_status;
        answer_data <= cret_data;
    end

    // task queue and fetch

    wire         queue_valid;
    wire         queue_ready;
    wire [129:0] queue_data;

    task_queue u_task_queue (
        .clk        (clk),
        .rst_n      (rst_n),
        .task_valid (task_valid),
        .task_ready (task_ready),
        .task_data  (task_data),
        .out_valid  (queue_valid),
        .out_ready  (queue_ready),
        .out_data   (queue_data)
    );

    wire         mul_valid;
    wire         mul_ready;
    wire         mark_valid;
    wire [63:0]  mul_a;
    wire [63:0]  mul_b;
    wire [33:0]  mul_tag;
    wire         prod_ready;
    wire         ovf_flag;
    wire         ovf_parity;
    wire         slice_push;
    wire [31:0]  slice_row;
    wire [31:0]  slice_col_lo;
    wire [31:0]  slice_col_hi;
    wire [1:0]   slice_job;
    wire [8:0]   slice_limit;
    wire         slice_drained;

    bfetch u_bfetch (
        .clk           (clk),
        .rst_n         (rst_n),
        .task_valid    (queue_valid),
        .task_ready    (queue_ready),
        .task_data     (queue_data),
        .slot          (slot_delay[3]),
        .creq_valid    (creq_valid),
        .creq_op       (creq_op),
        .creq_line     (creq_line),
        .creq_code     (creq_code),
        .cret_valid    (answer_valid),
        .cret_status   (answer_status),
        .cret_data     (answer_data),
        .mul_valid     (mul_valid),
        .mul_ready     (mul_ready),
        .mark_valid    (mark_valid),
        .mul_a         (mul_a),
        .mul_b         (mul_b),
        .mul_tag       (mul_tag),
        .prod_ready    (prod_ready),
        .ovf_flag      (ovf_flag),
        .ovf_parity    (ovf_parity),
        .slice_push    (slice_push),
        .slice_row     (slice_row),
        .slice_col_lo  (slice_col_lo),
        .slice_col_hi  (slice_col_hi),
        .slice_job     (slice_job),
        .slice_limit   (slice_limit),
        .slice_drained (slice_drained)
    );

    // multiplier

    wire         product_valid;
    wire [63:0]  product_value;
    wire [33:0]  product_tag;

    fp64_mul u_fp64_mul (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (mul_valid),
        .in_ready  (mul_ready),
        .in_a      (mul_a),
        .in_b      (mul_b),
        .in_tag    (mul_tag),
        .out_valid (product_valid),
        .out_p     (product_value),
        .out_tag   (product_tag)
    );

    // slice marks pass the multiplier in a line of its latency, so they take none of its starts.
    // the fetch sends one item a cycle, so a mark never meets a product at the end.
    reg  [1:0]   mark_line [0:4];

    always @(posedge clk) begin
        if (!rst_n) begin
            mark_line[0] <= 2'd0;
            mark_line[1] <= 2'd0;
            mark_line[2] <= 2'd0;
            mark_line[3] <= 2'd0;
            mark_line[4] <= 2'd0;
        end else begin
            mark_line[0] <= mark_valid ? mul_tag[33:32] : 2'd0;
            mark_line[1] <= mark_line[0];
            mark_line[2] <= mark_line[1];
            mark_line[3] <= mark_line[2];
            mark_line[4] <= mark_line[3];
        end
    end

    always @(posedge clk) begin
        if (rst_n && product_valid)
            assert (mark_line[4] == 2'd0);
    end

    wire         mark_arrives = (mark_line[4] != 2'd0);
    wire         prod_valid = product_valid | mark_arrives;
    wire [63:0]  prod_value = product_value;
    wire [33:0]  prod_tag = mark_arrives ? {mark_line[4], 32'd0} : product_tag;

    // slice limit and parity, stepped by the marks arriving at the accumulator
    reg [8:0]   limit_fifo [0:3];
    reg [1:0]   limit_wr;
    reg [1:0]   limit_rd;
    reg         prod_parity;

    always @(posedge clk) begin
        if (!rst_n) begin
            limit_wr <= 2'd0;
            limit_rd <= 2'd0;
            prod_parity <= 1'b0;
        end else begin
            if (slice_push)
                limit_wr <= limit_wr + 2'd1;
            if (mark_arrives) begin
                limit_rd <= limit_rd + 2'd1;
                prod_parity <= ~prod_parity;
            end
        end
    end

    always @(posedge clk) begin
        if (slice_push)
            limit_fifo[limit_wr] <= slice_limit;
    end

    // accumulator

    wire         drain_valid;
    wire         drain_ready;
    wire         drain_summary;
    wire         drain_last;
    wire [31:0]  drain_col;
    wire [63:0]  drain_value;
    wire [2:0]   drain_status;
    wire [8:0]   drain_count;
    wire [31:0]  drain_lo;
    wire [31:0]  drain_hi;

    hash_accum u_hash_accum (
        .clk           (clk),
        .rst_n         (rst_n),
        .prod_valid    (prod_valid),
        .prod_ready    (prod_ready),
        .prod_col      (prod_tag[31:0]),
        .prod_value    (prod_value),
        .prod_mark     (prod_tag[33:32]),
        .prod_limit    (limit_fifo[limit_rd]),
        .prod_parity   (prod_parity),
        .ovf_flag      (ovf_flag),
        .ovf_parity    (ovf_parity),
        .drain_valid   (drain_valid),
        .drain_ready   (drain_ready),
        .drain_summary (drain_summary),
        .drain_last    (drain_last),
        .drain_col     (drain_col),
        .drain_value   (drain_value),
        .drain_status  (drain_status),
        .drain_count   (drain_count),
        .drain_lo      (drain_lo),
        .drain_hi      (drain_hi)
    );

    // sorter

    wire         sort_valid;
    reg          sort_ready;
    wire         sort_header;
    wire [127:0] sort_data;

    sorter #(
        .RUN_LEN (RUN_LEN)
    ) u_sorter (
        .clk           (clk),
        .rst_n         (rst_n),
        .drain_valid   (drain_valid),
        .drain_ready   (drain_ready),
        .drain_summary (drain_summary),
        .drain_col     (drain_col),
        .drain_value   (drain_value),
        .drain_status  (drain_status),
        .drain_count   (drain_count),
        .drain_lo      (drain_lo),
        .drain_hi      (drain_hi),
        .slice_push    (slice_push),
        .slice_row     (slice_row),
        .slice_col_lo  (slice_col_lo),
        .slice_col_hi  (slice_col_hi),
        .slice_job     (slice_job),
        .slice_drained (slice_drained),
        .out_valid     (sort_valid),
        .out_ready     (sort_ready),
        .out_header    (sort_header),
        .out_data      (sort_data)
    );

    // write-back port register and skid place, for a registered ready to the sorter
    reg          skid_valid;
    reg          skid_header;
    reg [127:0]  skid_data;

    wire         sort_take = sort_valid & sort_ready;
    wire         wb_free = ~wb_valid | wb_ready;

    always @(posedge clk) begin
        if (!rst_n) begin
            wb_valid <= 1'b0;
            skid_valid <= 1'b0;
            sort_ready <= 1'b0;
        end else begin
            if (wb_free)
                wb_valid <= skid_valid | sort_take;
            if (wb_free)
                skid_valid <= 1'b0;
            else if (sort_take)
                skid_valid <= 1'b1;
            sort_ready <= wb_free | ~(skid_valid | sort_take);
        end
    end

    always @(posedge clk) begin
        if (wb_free) begin
            if (skid_valid) begin
                wb_header <= skid_header;
                wb_data <= skid_data;
            end else begin
                wb_header <= sort_header;
                wb_data <= sort_data;
            end
        end
        if (~wb_free & sort_take) begin
            skid_header <= sort_header;
            skid_data <= sort_data;
        end
    end

endmodule
