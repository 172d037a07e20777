module xbar (
    input  wire          clk,
    input  wire          rst_n,
    output wire [3:0]    creq_slot,
    input  wire [3:0]    creq_valid,
    input  wire [7:0]    creq_op,
    input  wire [135:0]  creq_line,
    input  wire [11:0]   creq_code,
    output reg           lookup_valid,
    output reg  [1:0]    lookup_op,
    output reg  [33:0]   lookup_line,
    output reg  [2:0]    lookup_code,
    output reg  [1:0]    lookup_engine,
    input  wire [3:0]    answer_valid,
    input  wire [7:0]    answer_status,
    input  wire [11:0]   answer_bank,
    input  wire [1023:0] bank_rdata,
    output wire [3:0]    cret_valid,
    output wire [7:0]    cret_status,
    output wire [511:0]  cret_data
);

    reg  [3:0]   slot_ring;
    wire [3:0]   sample;
    reg  [1:0]   sample_op;
    reg  [33:0]  sample_line;
    reg  [2:0]   sample_code;
    reg  [3:0]   return_valid;
    reg  [7:0]   return_status;
    reg  [511:0] return_data;
    reg  [7:0]   bank_select [0:3];
    reg  [511:0] engine_data;
    integer      engine;
    integer      bank;

    // lookup slots
    always @(posedge clk) begin
        if (!rst_n)
            slot_ring <= 4'b0001;
        else
            slot_ring <= {slot_ring[2:0], slot_ring[3]};
    end

    assign creq_slot = slot_ring;

    // an engine's creq register is valid in the cycle after its slot
    assign sample = {slot_ring[0], slot_ring[3:1]};

    always @* begin
        sample_op = 2'd0;
        sample_line = 34'd0;
        sample_code = 3'd0;
        for (engine = 0; engine < 4; engine = engine + 1) begin
            sample_op = sample_op | ({2{sample[engine]}} & creq_op[2 * engine +: 2]);
            sample_line = sample_line | ({34{sample[engine]}} & creq_line[34 * engine +: 34]);
            sample_code = sample_code | ({3{sample[engine]}} & creq_code[3 * engine +: 3]);
        end
    end

    // input register, edge 1
    always @(posedge clk) begin
        if (!rst_n)
            lookup_valid <= 1'b0;
        else
            lookup_valid <= |(creq_valid & sample);
    end

    always @(posedge clk) begin
        lookup_op <= sample_op;
        lookup_line <= sample_line;
        lookup_code <= sample_code;
        lookup_engine <= {sample[3] | sample[2], sample[3] | sample[1]};
    end

    // one-hot bank select per engine
    always @* begin
        engine_data = 512'd0;
        for (engine = 0; engine < 4; engine = engine + 1) begin
            bank_select[engine] = 8'd1 << answer_bank[3 * engine +: 3];
            for (bank = 0; bank < 8; bank = bank + 1)
                engine_data[128 * engine +: 128] = engine_data[128 * engine +: 128] | ({128{bank_select[engine][bank]}} & bank_rdata[128 * bank +: 128]);
        end
    end

    // return registers beside the banks, edge 5
    always @(posedge clk) begin
        if (!rst_n)
            return_valid <= 4'd0;
        else
            return_valid <= answer_valid;
    end

    always @(posedge clk) begin
        return_status <= answer_status;
        return_data <= engine_data;
    end

    // edge 6, placed beside each engine
    cret_stage u_cret0 (
        .clk         (clk),
        .rst_n       (rst_n),
        .in_valid    (return_valid[0]),
        .in_status   (return_status[1:0]),
        .in_data     (return_data[127:0]),
        .cret_valid  (cret_valid[0]),
        .cret_status (cret_status[1:0]),
        .cret_data   (cret_data[127:0])
    );

    cret_stage u_cret1 (
        .clk         (clk),
        .rst_n       (rst_n),
        .in_valid    (return_valid[1]),
        .in_status   (return_status[3:2]),
        .in_data     (return_data[255:128]),
        .cret_valid  (cret_valid[1]),
        .cret_status (cret_status[3:2]),
        .cret_data   (cret_data[255:128])
    );

    cret_stage u_cret2 (
        .clk         (clk),
        .rst_n       (rst_n),
        .in_valid    (return_valid[2]),
        .in_status   (return_status[5:4]),
        .in_data     (return_data[383:256]),
        .cret_valid  (cret_valid[2]),
        .cret_status (cret_status[5:4]),
        .cret_data   (cret_data[383:256])
    );

    cret_stage u_cret3 (
        .clk         (clk),
        .rst_n       (rst_n),
        .in_valid    (return_valid[3]),
        .in_status   (return_status[7:6]),
        .in_data     (return_data[511:384]),
        .cret_valid  (cret_valid[3]),
        .cret_status (cret_status[7:6]),
        .cret_data   (cret_data[511:384])
    );

endmodule
