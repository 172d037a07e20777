module hash_accum (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        prod_valid,
    output wire        prod_ready,
    input  wire [31:0] prod_col,
    input  wire [63:0] prod_value,
    input  wire [1:0]  prod_mark,
    input  wire [8:0]  prod_limit,
    input  wire        prod_parity,

    output wire        ovf_flag,
    output wire        ovf_parity,

    output wire        drain_valid,
    input  wire        drain_ready,
    output wire        drain_summary,
    output wire        drain_last,
    output wire [31:0] drain_col,
    output wire [63:0] drain_value,
    output wire [2:0]  drain_status,
    output wire [8:0]  drain_count,
    output wire [31:0] drain_lo,
    output wire [31:0] drain_hi
);

    localparam [1:0] MARK_PRODUCT = 2'd0;
    localparam [1:0] MARK_END = 2'd1;
    localparam [2:0] STATUS_OK = 3'd0;
    localparam [2:0] STATUS_READ_ERROR = 3'd1;
    localparam [2:0] STATUS_OVERFLOW = 3'd5;

    integer queue_index;
    integer out_index;
    integer probe_index;
    integer bit_index;
    integer row_index;
    integer group_index;

    // home slot: fold the column to 16 bits and take the top of a Fibonacci hash (65536 / golden ratio)
    // the slice parity in fold bit 15 inverts only the top slot bit, since the factor is odd, so
    // consecutive slices over the same columns start in opposite halves and do not wait on the drain
    wire [15:0]  fold = prod_col[15:0] ^ prod_col[31:16] ^ {prod_parity, 15'd0};
    wire [15:0]  scrambled = fold * 16'd40503;
    wire [9:0]   home = scrambled[15:6];

    // product queue of nine entries and a head register, each holding parity, mark, home, column
    // and value. the head register lets the issue decision start from flops.
    reg  [108:0] queue_entry [0:8];
    reg  [3:0]   queue_read;
    reg  [3:0]   queue_write;
    reg  [3:0]   queue_count;
    reg  [108:0] head;
    reg          head_valid;
    reg          queue_ready;
    reg  [3:0]   marks0;
    reg  [3:0]   marks1;

    wire         queue_pop;
    wire         head_parity = head[108];
    wire [1:0]   head_mark = head[107:106];
    wire [9:0]   head_home = head[105:96];
    wire [31:0]  head_col = head[95:64];
    wire [63:0]  head_value = head[63:0];

    wire [108:0] incoming = {prod_parity, prod_mark, home, prod_col, prod_value};
    wire         head_free = queue_pop | ~head_valid;
    wire         refill = head_free & (queue_count != 4'd0);
    wire [3:0]   queue_count_next = queue_count + {3'd0, prod_valid} - {3'd0, refill};
    wire         head_valid_next = ~head_free | refill;
    wire [3:0]   total_next = queue_count_next + {3'd0, head_valid_next};

    // slice marks from their arrival to their slice's close, counted for each parity
    wire         mark_in0 = prod_valid & (prod_mark != MARK_PRODUCT) & ~prod_parity;
    wire         mark_in1 = prod_valid & (prod_mark != MARK_PRODUCT) & prod_parity;
    wire         close0;
    wire         close1;

    always @(posedge clk) begin
        if (!rst_n) begin
            queue_read <= 4'd0;
            queue_write <= 4'd0;
            queue_count <= 4'd0;
            head_valid <= 1'b0;
            queue_ready <= 1'b0;
            marks0 <= 4'd0;
            marks1 <= 4'd0;
        end else begin
            if (prod_valid)
                queue_write <= (queue_write == 4'd8) ? 4'd0 : queue_write + 4'd1;
            if (refill)
                queue_read <= (queue_read == 4'd8) ? 4'd0 : queue_read + 4'd1;
            head_valid <= head_valid_next;
            queue_count <= queue_count_next;
            queue_ready <= (total_next <= 4'd4);
            marks0 <= marks0 + {3'd0, mark_in0} - {3'd0, close0};
            marks1 <= marks1 + {3'd0, mark_in1} - {3'd0, close1};
        end
    end

    // ready reaches the feeder two edges late and an item takes five more to arrive, so the sends
    // of seven cycles can follow the last look at the queue. they hold at most four products and
    // belong to at most three slices, so at most six items come (seven would alternate product and
    // mark and end in a fourth slice), and ready is given with six places free.
    always @(posedge clk) begin
        if (rst_n && prod_valid)
            assert (queue_count_next <= 4'd9);
    end

    always @(posedge clk) begin
        for (queue_index = 0; queue_index < 9; queue_index = queue_index + 1) begin
            if (prod_valid && queue_write == queue_index[3:0])
                queue_entry[queue_index] <= incoming;
        end
        if (refill)
            head <= queue_entry[queue_read];
    end

    // the limit of each parity is taken from the stream. the next slice of a parity can arrive
    // while the previous one's mark is still here, so its limit waits until that slice closes.
    reg  [8:0]    limit0;
    reg  [8:0]    limit1;
    reg  [8:0]    limit_next0;
    reg  [8:0]    limit_next1;

    wire          limit_wait0 = (marks0 != 4'd0) & ~close0;
    wire          limit_wait1 = (marks1 != 4'd0) & ~close1;

    always @(posedge clk) begin
        if (prod_valid & ~prod_parity)
            limit_next0 <= prod_limit;
        if (prod_valid & prod_parity)
            limit_next1 <= prod_limit;
        if (prod_valid & ~prod_parity & ~limit_wait0)
            limit0 <= prod_limit;
        else if (close0)
            limit0 <= limit_next0;
        if (prod_valid & prod_parity & ~limit_wait1)
            limit1 <= prod_limit;
        else if (close1)
            limit1 <= limit_next1;
    end

    assign prod_ready = queue_ready;

    // slice state, one set for each parity
    reg  [1023:0] held0;
    reg  [1023:0] held1;
    reg  [8:0]    keys0;
    reg  [8:0]    keys1;
    reg  [31:0]   lo0;
    reg  [31:0]   lo1;
    reg  [31:0]   hi0;
    reg  [31:0]   hi1;
    reg  [2:0]    status0;
    reg  [2:0]    status1;
    reg           closed0;
    reg           closed1;
    reg           overflow0;
    reg           overflow1;

    // the issue register drives the banks, which read at the end of its cycle. stage 0 holds the
    // read data, stage 1 compares the key and starts the add, and stage 4 writes the sum. a later
    // insert to the same slot can issue three cycles after this one, and the sum is forwarded to
    // it at stage 1 (three cycles) or stage 0 (four); five are kept off by the bank check.
    reg          issue_lookup;
    reg          issue_claim;
    reg          issue_parity;
    reg  [9:0]   issue_slot;
    reg  [31:0]  issue_col;
    reg  [63:0]  issue_value;
    reg          s0_valid;
    reg          s0_parity;
    reg  [9:0]   s0_slot;
    reg  [31:0]  s0_col;
    reg  [63:0]  s0_value;
    reg          s1_valid;
    reg          s1_parity;
    reg  [9:0]   s1_slot;
    reg  [31:0]  s1_col;
    reg  [63:0]  s1_value;
    reg  [31:0]  s1_key;
    reg  [63:0]  s1_stored;
    reg          s0_forward;
    reg  [63:0]  forward_sum;
    reg          s2_hit;
    reg  [9:0]   s2_slot;
    reg          s3_hit;
    reg  [9:0]   s3_slot;
    reg          s4_hit;
    reg  [9:0]   s4_slot;

    wire         s1_match = (s1_key == s1_col);
    wire         s1_hit = s1_valid & s1_match;
    wire         s1_miss = s1_valid & ~s1_match;

    // re-probes of the next slot, oldest first
    reg  [106:0] probe_entry [0:2];
    reg  [1:0]   probe_read;
    reg  [1:0]   probe_write;
    reg  [1:0]   probe_count;

    reg  [2:0]   probe_live;
    wire [2:0]   probe_parities = {probe_entry[2][106], probe_entry[1][106], probe_entry[0][106]};

    // the oldest re-probe goes ahead of the head of the queue
    wire         from_probe = (probe_count != 2'd0);
    wire         head_product = head_valid & (head_mark == MARK_PRODUCT);
    wire         head_closed = head_parity ? closed1 : closed0;

    // a slice's end mark leaves the queue at once and waits here until its parity's products
    // have left the probe stages. Products of either parity behind it wait until that slice
    // has closed, because a re-probe of the closing slice that met a slot claimed by the next
    // slice would wait for a drain that serves the closing slice first.
    reg          closing0;
    reg          closing1;
    reg  [1:0]   closing_mark0;
    reg  [1:0]   closing_mark1;

    wire         head_closing = head_parity ? closing1 : closing0;

    // a new product waits while two lookups are in the first stages, so at most three products probe
    wire         head_allowed = head_product & ~head_closed & ~closing0 & ~closing1 & ~(issue_lookup & s0_valid);
    wire         candidate_valid = from_probe | head_allowed;
    wire [106:0] probe_head = probe_entry[probe_read];
    wire         candidate_parity = from_probe ? probe_head[106] : head_parity;
    wire [9:0]   candidate_slot = from_probe ? probe_head[105:96] : head_home;
    wire [31:0]  candidate_col = from_probe ? probe_head[95:64] : head_col;
    wire [63:0]  candidate_value = from_probe ? probe_head[63:0] : head_value;
    wire [8:0]   candidate_limit = candidate_parity ? limit1 : limit0;
    wire [1:0]   candidate_bank = candidate_slot[1:0];

    // occupancy changes land a cycle after the decision, so the last claim and drain read are bypassed
    reg          claim_pending;
    reg          claim_parity;
    reg  [9:0]   claim_slot;
    reg          clear_pending;
    reg          clear_parity;
    reg  [9:0]   clear_slot;

    wire         claim_here = claim_pending & (claim_slot == candidate_slot);
    wire         clear_here = clear_pending & (clear_slot == candidate_slot);
    wire         held_by_0 = (held0[candidate_slot] | (claim_here & ~claim_parity)) & ~(clear_here & ~clear_parity);
    wire         held_by_1 = (held1[candidate_slot] | (claim_here & claim_parity)) & ~(clear_here & clear_parity);
    wire         held_own = candidate_parity ? held_by_1 : held_by_0;
    wire         held_other = candidate_parity ? held_by_0 : held_by_1;
    wire [8:0]   candidate_keys = candidate_parity ? keys1 : keys0;
    wire         table_full = (candidate_keys == candidate_limit);

    // slot hazard. a candidate behind stage 3 reaches the banks with the write of stage 4, and the
    // bank check below keeps it off that write.
    wire         hazard = (issue_lookup & (issue_slot == candidate_slot))
                        | (s0_valid & (s0_slot == candidate_slot));

    reg          drain_request;
    reg  [9:0]   drain_request_slot;

    // banks taken at the candidate's edge by the write of stage 3 or by a drain request
    wire         bank_taken = (s3_hit & (s3_slot[1:0] == candidate_bank))
                            | (drain_request & (drain_request_slot[1:0] == candidate_bank));

    wire         discard = candidate_valid & (candidate_parity ? overflow1 : overflow0);
    wire         candidate_open = candidate_valid & ~discard & ~hazard & ~held_other;
    wire         start_lookup = candidate_open & held_own & ~bank_taken;
    wire         start_claim = candidate_open & ~held_own & ~table_full & ~bank_taken;
    wire         overflow_now = candidate_open & ~held_own & table_full;
    wire         wait_for_drain = candidate_valid & ~discard & ~hazard & held_other;
    wire         candidate_done = start_lookup | start_claim | overflow_now | discard;

    wire         mark_take = head_valid & (head_mark != MARK_PRODUCT) & ~head_closed & ~head_closing;
    wire         busy0 = (issue_lookup & ~issue_parity) | (s0_valid & ~s0_parity) | (s1_valid & ~s1_parity)
                       | (|(probe_live & ~probe_parities));
    wire         busy1 = (issue_lookup & issue_parity) | (s0_valid & s0_parity) | (s1_valid & s1_parity)
                       | (|(probe_live & probe_parities));
    assign close0 = closing0 & ~busy0;
    assign close1 = closing1 & ~busy1;

    wire         probe_pop = from_probe & candidate_done;
    wire         head_taken = ~from_probe & candidate_done;
    assign queue_pop = head_taken | mark_take;

    // each slice drains as one summary and then its entries, found group by group in the occupancy bits
    reg          drain_parity;
    reg          drain_active;
    reg  [8:0]   drain_remaining;
    reg  [3:0]   drain_group;
    reg  [63:0]  drain_word;
    reg          fetch_valid;
    reg          fetch_last;
    reg  [9:0]   fetch_slot;
    reg          read_valid;
    reg          read_last;
    reg  [1:0]   read_bank;

    reg  [97:0]  out_entry [0:3];
    reg  [1:0]   out_read;
    reg  [1:0]   out_write;
    reg  [2:0]   out_count;

    wire         drain_closed = drain_parity ? closed1 : closed0;
    wire [2:0]   drain_slice_status = drain_parity ? status1 : status0;
    wire [8:0]   drain_slice_keys = drain_parity ? keys1 : keys0;
    wire [31:0]  drain_slice_lo = drain_parity ? lo1 : lo0;
    wire [31:0]  drain_slice_hi = drain_parity ? hi1 : hi0;
    wire         out_pop = (out_count != 3'd0) & drain_ready;
    wire         out_space = ({1'b0, out_count} + {3'd0, fetch_valid} + {3'd0, read_valid}) < 4'd4;

    // a slice closes with its last add in stage 2 at the latest, which writes before the first
    // drain read of the slice can reach the banks
    wire         summary_push = ~drain_active & drain_closed & ~fetch_valid & ~read_valid & out_space;
    wire [8:0]   summary_keys = (drain_slice_status == STATUS_OK) ? drain_slice_keys : 9'd0;
    wire         summary_last = (summary_keys == 9'd0);

    // next occupied slot of the loaded group
    reg  [5:0]   first_index;

    always @(*) begin
        first_index = 6'd0;
        for (bit_index = 63; bit_index >= 0; bit_index = bit_index - 1) begin
            if (drain_word[bit_index])
                first_index = bit_index[5:0];
        end
    end

    wire [9:0]   scan_slot = {drain_group, first_index};
    wire         write_bank_busy_request = s3_hit & (s3_slot[1:0] == drain_request_slot[1:0]);
    wire         write_bank_busy_scan = s3_hit & (s3_slot[1:0] == scan_slot[1:0]);
    // the scan gives way on its bank to a candidate that no hazard, bank or discard keeps back. the
    // occupancy and limit checks are left out, as they lie too deep in the cycle.
    wire         insert_may_start = candidate_valid & ~discard & ~hazard & ~bank_taken;
    wire         insert_bank_busy_scan = insert_may_start & (candidate_bank == scan_slot[1:0]);
    wire         serve_request = drain_active & drain_request & out_space & ~write_bank_busy_request;
    wire         serve_scan = drain_active & ~drain_request & (drain_word != 64'd0) & out_space
                            & ~write_bank_busy_scan & ~insert_bank_busy_scan;
    wire         drain_read = serve_request | serve_scan;
    wire [9:0]   drain_slot = serve_request ? drain_request_slot : scan_slot;
    wire         drain_finish = drain_read & (drain_remaining == 9'd1);
    wire         summary_finish = summary_push & summary_last;

    // groups of 64 slots are scanned in order, skipping those without a claim. the draining slice
    // only loses slots, so one pass finds them all. a group's flag is set by a claim and stays up
    // until its slice finishes, because the drain visits each group once.
    reg  [15:0]  groups0;
    reg  [15:0]  groups1;
    reg  [3:0]   next_group;

    wire [15:0]  drain_groups = drain_parity ? groups1 : groups0;
    wire [15:0]  groups_left = (drain_group == 4'd15) ? drain_groups
                             : drain_groups & ~((16'd2 << drain_group) - 16'd1);

    always @(*) begin
        next_group = drain_group + 4'd1;
        for (group_index = 15; group_index >= 0; group_index = group_index - 1) begin
            if (groups_left[group_index])
                next_group = group_index[3:0];
        end
    end

    wire [63:0]  next_word0 = held0[64 * next_group +: 64];
    wire [63:0]  next_word1 = held1[64 * next_group +: 64];
    wire [63:0]  next_word_raw = drain_parity ? next_word1 : next_word0;
    wire [63:0]  request_bit = {63'd0, 1'b1} << drain_request_slot[5:0];
    wire [63:0]  cleared_bit = {63'd0, 1'b1} << clear_slot[5:0];
    wire         request_in_next = serve_request & (drain_request_slot[9:6] == next_group);
    wire         cleared_in_next = clear_pending & (clear_slot[9:6] == next_group);
    wire [63:0]  next_word = next_word_raw & ~(request_in_next ? request_bit : 64'd0)
                                           & ~(cleared_in_next ? cleared_bit : 64'd0);
    wire [63:0]  scan_bit = {63'd0, 1'b1} << first_index;
    wire         request_in_word = serve_request & (drain_request_slot[9:6] == drain_group);

    // banks, interleaved on the low slot bits so a probe moves to the next bank
    wire [31:0]  key_rdata [0:3];
    wire [63:0]  value_rdata [0:3];
    wire [63:0]  sum;
    wire [63:0]  sum_next;

    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : bank
            wire insert_here = (issue_lookup | issue_claim) & (issue_slot[1:0] == b);
            wire write_here = s4_hit & (s4_slot[1:0] == b);
            wire fetch_here = fetch_valid & (fetch_slot[1:0] == b);

            wire [7:0] key_addr = insert_here ? issue_slot[9:2] : fetch_slot[9:2];
            wire [7:0] value_addr = write_here ? s4_slot[9:2] : key_addr;
            wire [63:0] value_wdata = write_here ? sum : issue_value;

            sram_256x32 u_key (
                .clk   (clk),
                .ce    (insert_here | fetch_here),
                .we    (issue_claim & insert_here),
                .addr  (key_addr),
                .wdata (issue_col),
                .rdata (key_rdata[b])
            );

            sram_256x64 u_value (
                .clk   (clk),
                .ce    (insert_here | fetch_here | write_here),
                .we    ((issue_claim & insert_here) | write_here),
                .addr  (value_addr),
                .wdata (value_wdata),
                .rdata (value_rdata[b])
            );
        end
    endgenerate

    // a sum forwarded three cycles on is taken into a register of its own while the stored value
    // is cleared, so the adder's input gains only an or of two flops
    fp64_add u_add (
        .clk      (clk),
        .a        (s1_stored | forward_sum),
        .b        (s1_value),
        .sum      (sum),
        .sum_next (sum_next)
    );

    // insert pipeline
    wire         forward_three = s3_hit & (s3_slot == s0_slot);

    always @(posedge clk) begin
        if (!rst_n) begin
            issue_lookup <= 1'b0;
            issue_claim <= 1'b0;
            s0_valid <= 1'b0;
            s1_valid <= 1'b0;
            s2_hit <= 1'b0;
            s3_hit <= 1'b0;
            s4_hit <= 1'b0;
        end else begin
            issue_lookup <= start_lookup;
            issue_claim <= start_claim;
            s0_valid <= issue_lookup;
            s1_valid <= s0_valid;
            s2_hit <= s1_hit;
            s3_hit <= s2_hit;
            s4_hit <= s3_hit;
        end
    end

    always @(posedge clk) begin
        issue_parity <= candidate_parity;
        issue_slot <= candidate_slot;
        issue_col <= candidate_col;
        issue_value <= candidate_value;
        s0_parity <= issue_parity;
        s0_slot <= issue_slot;
        s0_col <= issue_col;
        s0_value <= issue_value;
        s1_parity <= s0_parity;
        s1_slot <= s0_slot;
        s1_col <= s0_col;
        s1_value <= s0_value;
        s1_key <= key_rdata[s0_slot[1:0]];
        s1_stored <= forward_three ? 64'd0 : (s0_forward ? sum : value_rdata[s0_slot[1:0]]);
        forward_sum <= forward_three ? sum_next : 64'd0;
        s0_forward <= s3_hit & (s3_slot == issue_slot);
        s2_slot <= s1_slot;
        s3_slot <= s2_slot;
        s4_slot <= s3_slot;
    end

    // re-probe queue
    wire [106:0] probe_next = {s1_parity, s1_slot + 10'd1, s1_col, s1_value};

    always @(posedge clk) begin
        for (probe_index = 0; probe_index < 3; probe_index = probe_index + 1) begin
            if (s1_miss && probe_write == probe_index[1:0])
                probe_entry[probe_index] <= probe_next;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            probe_read <= 2'd0;
            probe_write <= 2'd0;
            probe_count <= 2'd0;
            probe_live <= 3'd0;
        end else begin
            if (s1_miss)
                probe_write <= (probe_write == 2'd2) ? 2'd0 : probe_write + 2'd1;
            if (probe_pop)
                probe_read <= (probe_read == 2'd2) ? 2'd0 : probe_read + 2'd1;
            probe_count <= probe_count + {1'b0, s1_miss} - {1'b0, probe_pop};
            probe_live <= (probe_live | (s1_miss ? 3'd1 << probe_write : 3'd0))
                        & ~(probe_pop ? 3'd1 << probe_read : 3'd0);
        end
    end

    // occupancy, key counts and slice status
    wire          set0 = claim_pending & ~claim_parity;
    wire          set1 = claim_pending & claim_parity;
    wire          reset0 = clear_pending & ~clear_parity;
    wire          reset1 = clear_pending & clear_parity;
    wire          claim0 = start_claim & ~candidate_parity;
    wire          claim1 = start_claim & candidate_parity;
    wire          drop0 = close0 & ((closing_mark0 != MARK_END) | overflow0);
    wire          drop1 = close1 & ((closing_mark1 != MARK_END) | overflow1);
    wire          finish0 = (drain_finish | summary_finish) & ~drain_parity;
    wire          finish1 = (drain_finish | summary_finish) & drain_parity;
    wire [2:0]    close_status0 = (closing_mark0 != MARK_END) ? STATUS_READ_ERROR
                                : (overflow0 ? STATUS_OVERFLOW : STATUS_OK);
    wire [2:0]    close_status1 = (closing_mark1 != MARK_END) ? STATUS_READ_ERROR
                                : (overflow1 ? STATUS_OVERFLOW : STATUS_OK);

    // the column range follows a cycle later, well before any summary can read it
    reg           met_valid;
    reg           met_parity;
    reg  [31:0]   met_col;
    wire          met0 = met_valid & ~met_parity;
    wire          met1 = met_valid & met_parity;

    // set and clear decoded as row and column of 32, and a row is clocked only when one of its
    // bits changes. a parity never sets and clears in one cycle, because it either fills or
    // drains. a reset or a dropped slice clears the whole parity through the decoders, which
    // spares a reset gate on every bit.
    wire [31:0]   claim_row = {31'd0, 1'b1} << claim_slot[9:5];
    wire [31:0]   claim_column = {31'd0, 1'b1} << claim_slot[4:0];
    wire [31:0]   clear_row = {31'd0, 1'b1} << clear_slot[9:5];
    wire [31:0]   clear_column = {31'd0, 1'b1} << clear_slot[4:0];
    wire          kill0 = ~rst_n | drop0;
    wire          kill1 = ~rst_n | drop1;
    wire          setting0 = set0 & ~kill0;
    wire          setting1 = set1 & ~kill1;
    wire [31:0]   row_enable0 = kill0 ? 32'hffffffff : ((setting0 ? claim_row : 32'd0) | (reset0 ? clear_row : 32'd0));
    wire [31:0]   row_enable1 = kill1 ? 32'hffffffff : ((setting1 ? claim_row : 32'd0) | (reset1 ? clear_row : 32'd0));
    wire [31:0]   column_hit0 = kill0 ? 32'hffffffff : (setting0 ? claim_column : clear_column);
    wire [31:0]   column_hit1 = kill1 ? 32'hffffffff : (setting1 ? claim_column : clear_column);

    always @(posedge clk) begin
        for (row_index = 0; row_index < 32; row_index = row_index + 1) begin
            if (row_enable0[row_index]) begin
                for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1)
                    held0[32 * row_index + bit_index] <= (column_hit0[bit_index] & setting0)
                                                       | (~column_hit0[bit_index] & held0[32 * row_index + bit_index]);
            end
            if (row_enable1[row_index]) begin
                for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1)
                    held1[32 * row_index + bit_index] <= (column_hit1[bit_index] & setting1)
                                                       | (~column_hit1[bit_index] & held1[32 * row_index + bit_index]);
            end
        end
    end

    always @(posedge clk) begin
        if (kill0 | finish0)
            groups0 <= 16'd0;
        else if (set0)
            groups0 <= groups0 | (16'd1 << claim_slot[9:6]);
        if (kill1 | finish1)
            groups1 <= 16'd0;
        else if (set1)
            groups1 <= groups1 | (16'd1 << claim_slot[9:6]);
    end

    reg           met_any0;
    reg           met_any1;

    wire          met_below = met_col < (met_parity ? lo1 : lo0);
    wire          met_above = met_col > (met_parity ? hi1 : hi0);

    always @(posedge clk) begin
        if (!rst_n) begin
            claim_pending <= 1'b0;
            clear_pending <= 1'b0;
            keys0 <= 9'd0;
            keys1 <= 9'd0;
            closed0 <= 1'b0;
            closed1 <= 1'b0;
            overflow0 <= 1'b0;
            overflow1 <= 1'b0;
            closing0 <= 1'b0;
            closing1 <= 1'b0;
            met_valid <= 1'b0;
            met_any0 <= 1'b0;
            met_any1 <= 1'b0;
        end else begin
            claim_pending <= start_claim;
            clear_pending <= drain_read;

            if (finish0)
                keys0 <= 9'd0;
            else if (claim0)
                keys0 <= keys0 + 9'd1;
            if (finish1)
                keys1 <= 9'd0;
            else if (claim1)
                keys1 <= keys1 + 9'd1;

            met_valid <= start_lookup | start_claim | overflow_now;
            if (finish0)
                met_any0 <= 1'b0;
            else if (met0)
                met_any0 <= 1'b1;
            if (finish1)
                met_any1 <= 1'b0;
            else if (met1)
                met_any1 <= 1'b1;

            if (mark_take & ~head_parity)
                closing0 <= 1'b1;
            else if (close0)
                closing0 <= 1'b0;
            if (mark_take & head_parity)
                closing1 <= 1'b1;
            else if (close1)
                closing1 <= 1'b0;

            if (close0)
                closed0 <= 1'b1;
            else if (finish0)
                closed0 <= 1'b0;
            if (close1)
                closed1 <= 1'b1;
            else if (finish1)
                closed1 <= 1'b0;

            // the next slice of the other parity can overflow before this one has closed
            if (overflow_now & ~candidate_parity)
                overflow0 <= 1'b1;
            else if (close0)
                overflow0 <= 1'b0;
            if (overflow_now & candidate_parity)
                overflow1 <= 1'b1;
            else if (close1)
                overflow1 <= 1'b0;
        end
    end

    // columns met, for the overflow report: every column that reaches the table (a lookup, a
    // claim or the overflow), so one that waits to re-probe when the slice overflows counts too
    always @(posedge clk) begin
        claim_parity <= candidate_parity;
        claim_slot <= candidate_slot;
        clear_parity <= drain_parity;
        clear_slot <= drain_slot;
        met_parity <= candidate_parity;
        met_col <= candidate_col;
        if (met0 & (~met_any0 | met_below))
            lo0 <= met_col;
        if (met0 & (~met_any0 | met_above))
            hi0 <= met_col;
        if (met1 & (~met_any1 | met_below))
            lo1 <= met_col;
        if (met1 & (~met_any1 | met_above))
            hi1 <= met_col;
        if (mark_take & ~head_parity)
            closing_mark0 <= head_mark;
        if (mark_take & head_parity)
            closing_mark1 <= head_mark;
        if (close0)
            status0 <= close_status0;
        if (close1)
            status1 <= close_status1;
    end

    // drain sequencing and the output queue
    wire [97:0]  summary_entry = {1'b1, summary_last, drain_slice_hi, 20'd0, drain_slice_status, summary_keys,
                                  drain_slice_lo};
    wire [97:0]  read_entry = {1'b0, read_last, value_rdata[read_bank], key_rdata[read_bank]};

    always @(posedge clk) begin
        if (!rst_n) begin
            drain_parity <= 1'b0;
            drain_active <= 1'b0;
            drain_request <= 1'b0;
            fetch_valid <= 1'b0;
            read_valid <= 1'b0;
            out_read <= 2'd0;
            out_write <= 2'd0;
            out_count <= 3'd0;
        end else begin
            if (summary_push & ~summary_last)
                drain_active <= 1'b1;
            else if (drain_finish)
                drain_active <= 1'b0;
            if (drain_finish | summary_finish)
                drain_parity <= ~drain_parity;

            // a request is not repeated for the slot being read now
            drain_request <= wait_for_drain & ~(drain_read & (drain_slot == candidate_slot));

            fetch_valid <= drain_read;
            read_valid <= fetch_valid;

            if (summary_push | read_valid)
                out_write <= out_write + 2'd1;
            if (out_pop)
                out_read <= out_read + 2'd1;
            out_count <= out_count + {2'd0, summary_push | read_valid} - {2'd0, out_pop};
        end
    end

    always @(posedge clk) begin
        if (summary_push)
            drain_remaining <= summary_keys;
        else if (drain_read)
            drain_remaining <= drain_remaining - 9'd1;

        if (drain_finish | ~drain_active) begin
            drain_group <= 4'd15;
            drain_word <= 64'd0;
        end else if (drain_word == 64'd0) begin
            drain_group <= next_group;
            drain_word <= next_word;
        end else begin
            drain_word <= drain_word & ~(serve_scan ? scan_bit : 64'd0)
                                     & ~(request_in_word ? request_bit : 64'd0);
        end

        drain_request_slot <= candidate_slot;
        fetch_last <= drain_finish;
        fetch_slot <= drain_slot;
        read_last <= fetch_last;
        read_bank <= fetch_slot[1:0];

        for (out_index = 0; out_index < 4; out_index = out_index + 1) begin
            if (summary_push && out_write == out_index[1:0])
                out_entry[out_index] <= summary_entry;
            else if (read_valid && out_write == out_index[1:0])
                out_entry[out_index] <= read_entry;
        end
    end

    wire [97:0]  out_head = out_entry[out_read];

    assign drain_valid = (out_count != 3'd0);
    assign drain_summary = out_head[97];
    assign drain_last = out_head[96];
    assign drain_col = out_head[31:0];
    assign drain_value = out_head[95:32];
    assign drain_lo = out_head[31:0];
    assign drain_hi = out_head[95:64];
    assign drain_status = out_head[43:41];
    assign drain_count = out_head[40:32];

    // the flag falls once the slice's own mark has arrived, so the feeder never reads it for a
    // later slice of the same parity. a slice's products all arrive before the next slice's, so
    // at most one parity shows a flag.
    wire         ovf_flag0 = overflow0 & (marks0 == 4'd0);
    wire         ovf_flag1 = overflow1 & (marks1 == 4'd0);

    assign ovf_flag = ovf_flag0 | ovf_flag1;
    assign ovf_parity = ovf_flag1;

endmodule
