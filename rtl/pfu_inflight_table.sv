// In-flight line table with the duplicate filter, entry allocation and the two L1 request ports.
module pfu_inflight_table
    import pfu_pkg::*;
(
    input  logic                                  clk,
    input  logic                                  reset,                   // synchronous, from the core reset synchronizer
    input  logic                                  scan_en,

    // CONFIGURATION
    input  logic [ADDRESS_BITS-1:0]               index_pool_base,
    input  logic [ADDRESS_BITS-1:0]               descriptor_pool_base,
    input  logic                                  enable,
    input  logic                                  flush,

    // LANES
    input  candidate_t                            candidate [LANES],
    input  candidate_t                            following [LANES],       // each lane's next candidate if this one leaves
    output candidate_outcome_t                    outcome [LANES],

    // L1 REQUEST PORTS
    output logic                                  l1_request0_valid,
    output logic [ADDRESS_BITS-1:0]               l1_request0_line,
    output logic [7:0]                            l1_request0_tag,
    input  logic                                  l1_request0_credit,
    output logic                                  l1_request1_valid,
    output logic [ADDRESS_BITS-1:0]               l1_request1_line,
    output logic [7:0]                            l1_request1_tag,
    input  logic                                  l1_request1_credit,
    output logic                                  credit_available,        // either request port has a credit

    // FILL UNIT
    input  logic [ENTRY_BITS-1:0]                 fill_lookup_entry,
    output entry_state_t                          fill_lookup_state,
    output logic [ENTRY_GENERATION_BITS-1:0]      fill_lookup_generation,
    output logic                                  fill_lookup_kind,
    output logic [LINE_BITS-1:0]                  fill_lookup_line,
    output logic [STREAM_BITS-1:0]                fill_lookup_stream,
    output logic [STREAM_GENERATION_BITS-1:0]     fill_lookup_stream_generation,
    input  logic [1:0]                            fill_first_write_valid,  // one per skid entry
    input  logic [1:0]                            fill_first_write_kind,
    input  logic [1:0][1:0]                       fill_first_write_bank,
    input  logic [1:0][SET_BITS-1:0]              fill_first_write_set,
    input  logic [1:0]                            fill_done_valid,
    input  logic [1:0][ENTRY_BITS-1:0]            fill_done_entry,

    // STATUS
    output logic                                  busy,
    output logic [ENTRY_BITS:0]                   occupied_entries,
    output logic [2:0]                            candidate_increment,     // LANES is at most 5
    output logic [1:0]                            request_increment
);

    localparam int PAIRS = ENTRIES * (ENTRIES - 1) / 2;
    localparam int CREDIT_BITS = 4;
    localparam logic [CREDIT_BITS-1:0] CREDIT_LIMIT = 4'd15;

    // PAIR INDEX
    function automatic int pair_index(input int first, input int second);
        pair_index = first * (2 * ENTRIES - first - 1) / 2 + second - first - 1;
    endfunction

    localparam int LANE_PAIRS = LANES * (LANES - 1) / 2;

    function automatic int lane_pair(input int lower, input int upper);
        lane_pair = upper * (upper - 1) / 2 + lower;
    endfunction

    // SATURATING COUNT AS A THERMOMETER
    // Bit k is set when at least k + 1 inputs are set.
    function automatic logic [LANES-1:0] count_merge(input logic [LANES-1:0] left, input logic [LANES-1:0] right);
        logic [LANES-1:0] total;
        for (int k = 0; k < LANES; k++) begin
            total[k] = left[k] | right[k];
            for (int p = 0; p < k; p++)
                total[k] = total[k] | (left[p] & right[k-1-p]);
        end
        count_merge = total;
    endfunction

    function automatic logic [LANES-1:0] count_at_least(input logic [ENTRIES-1:0] bits);
        logic [LANES-1:0] node [1:2*ENTRIES-1];
        for (int n = 0; n < ENTRIES; n++)
            node[ENTRIES+n] = LANES'(bits[n]);
        for (int n = ENTRIES - 1; n >= 1; n--)
            node[n] = count_merge(node[2*n], node[2*n+1]);
        count_at_least = node[1];
    endfunction

    // NONE, ONE OR MORE
    // Bit 0 is set when any input is set and bit 1 when two or more are.
    function automatic logic [1:0] count_to_two(input logic [ENTRIES-1:0] bits);
        logic [1:0] node [1:2*ENTRIES-1];
        for (int n = 0; n < ENTRIES; n++)
            node[ENTRIES+n] = {1'b0, bits[n]};
        for (int n = ENTRIES - 1; n >= 1; n--)
            node[n] = {node[2*n][1] | node[2*n+1][1] | (node[2*n][0] & node[2*n+1][0]), node[2*n][0] | node[2*n+1][0]};
        count_to_two = node[1];
    endfunction

    function automatic logic [ENTRY_BITS-1:0] encode(input logic [ENTRIES-1:0] one_hot);
        logic [ENTRY_BITS-1:0] number;
        number = '0;
        for (int e = 0; e < ENTRIES; e++)
            number = number | (one_hot[e] ? ENTRY_BITS'(e) : '0);
        encode = number;
    endfunction

    // PREFIX ADDER
    // Written out as a Kogge-Stone tree, because synthesis made the low address add of the request
    // stage a ripple chain that missed the cycle.
    function automatic logic [LINE_BITS:0] add_lines(input logic [LINE_BITS-1:0] left, input logic [LINE_BITS-1:0] right);
        logic [LINE_BITS-1:0] generate_bits;
        logic [LINE_BITS-1:0] propagate_bits;
        logic [LINE_BITS-1:0] generate_next;
        logic [LINE_BITS-1:0] propagate_next;
        logic [LINE_BITS:0]   sum;
        generate_bits = left & right;
        propagate_bits = left ^ right;
        for (int span = 1; span < LINE_BITS; span = span * 2) begin
            generate_next = generate_bits;
            propagate_next = propagate_bits;
            for (int b = span; b < LINE_BITS; b++) begin
                generate_next[b] = generate_bits[b] | (propagate_bits[b] & generate_bits[b-span]);
                propagate_next[b] = propagate_bits[b] & propagate_bits[b-span];
            end
            generate_bits = generate_next;
            propagate_bits = propagate_next;
        end
        sum[0] = left[0] ^ right[0];
        for (int b = 1; b < LINE_BITS; b++)
            sum[b] = left[b] ^ right[b] ^ generate_bits[b-1];
        sum[LINE_BITS] = generate_bits[LINE_BITS-1];
        add_lines = sum;
    endfunction

    typedef struct packed {
        logic                              kind;
        logic [LINE_BITS-1:0]              line;
        logic [STREAM_BITS-1:0]            stream;
        logic [STREAM_GENERATION_BITS-1:0] generation;
    } entry_data_t;

    // ENTRY STORE
    logic [ENTRY_GENERATION_BITS-1:0]  generation [ENTRIES];
    logic                              kind [ENTRIES];
    logic [LINE_BITS-1:0]              line [ENTRIES];
    logic [STREAM_BITS-1:0]            owner [ENTRIES];
    logic [STREAM_GENERATION_BITS-1:0] owner_generation [ENTRIES];
    logic [PAIRS-1:0]                  age;                                // pair (i, j), i < j: i allocated first

    // The entry state is held one-hot, which takes the state decode out of the allocation loop.
    logic [ENTRIES-1:0] is_free;
    logic [ENTRIES-1:0] is_pending;
    logic [ENTRIES-1:0] is_requested;
    logic [ENTRIES-1:0] is_filled;
    logic [ENTRIES-1:0] match_enable;                                       // not FREE, line written

    // Copies of the PENDING bits for the pick, one for each group of eight entries, because a
    // single bit would drive all 32 pick trees.
    localparam int PICK_GROUPS = 4;
    localparam int PICK_GROUP_SIZE = ENTRIES / PICK_GROUPS;
    logic [ENTRIES-1:0] pick_pending [PICK_GROUPS];

    logic [ENTRIES-1:0] older [ENTRIES];                                    // older[i][j]: i allocated before j

    always_comb begin
        for (int i = 0; i < ENTRIES; i++) begin
            older[i][i] = 1'b0;
            for (int j = i + 1; j < ENTRIES; j++) begin
                older[i][j] = age[pair_index(i, j)];
                older[j][i] = !age[pair_index(i, j)];
            end
        end
    end

    // CANDIDATE MATCH
    // The line compares are registered (see LINE COMPARES), so the match takes only the entry
    // enables. A new entry takes its line one cycle after its allocation, so in that cycle the
    // candidates match against the write registers instead of the entry.
    logic [LANES-1:0]   write_valid;
    entry_data_t        write_data [LANES];
    logic [LANES-1:0]   write_lane [LANES];                                 // one-hot lane of each write register
    logic [LANES-1:0]   lane_written;                                       // the lane's last candidate is in a write register

    logic [ENTRIES-1:0] line_equal [LANES];                                 // candidate against each entry's line
    logic [LANE_PAIRS-1:0] lane_equal;                                      // pair (m, l), m < l: equal candidates
    logic [LANES-1:0]   written_equal [LANES];                              // against each lane's candidate of the last cycle

    logic               accepting;                                          // ENABLE set and no flush
    logic [LANES-1:0]   candidate_valid;
    logic [ENTRIES-1:0] entry_match [LANES];
    logic [LANES-1:0]   write_match;
    logic [LANES-1:0]   lane_match;
    logic [LANES-1:0]   duplicate;
    logic [LANES-1:0]   fresh;

    // A lane keeps its candidate while ENABLE is clear, and the table takes none then. Enable and
    // flush are both registers, so this term sits beside the entry compares and adds no level.
    assign accepting = enable & !flush;

    always_comb begin
        for (int m = 0; m < LANES; m++) begin
            lane_written[m] = 1'b0;
            for (int k = 0; k < LANES; k++)
                lane_written[m] = lane_written[m] | (write_valid[k] & write_lane[k][m]);
        end
        for (int l = 0; l < LANES; l++) begin
            candidate_valid[l] = candidate[l].valid & accepting;
            entry_match[l] = match_enable & line_equal[l];
            write_match[l] = |(lane_written & written_equal[l]);
        end
    end

    // A lane whose line equals that of a lower lane is a duplicate even when the lower lane stalls,
    // because the lower lane keeps its candidate and requests the line later. This keeps the pair
    // compare off the allocation result.
    always_comb begin
        for (int l = 0; l < LANES; l++) begin
            lane_match[l] = 1'b0;
            for (int m = 0; m < l; m++)
                lane_match[l] = lane_match[l] | (candidate_valid[m] & lane_equal[lane_pair(m, l)]);
            duplicate[l] = candidate_valid[l] & (|entry_match[l] | write_match[l] | lane_match[l]);
            fresh[l] = candidate_valid[l] & !(|entry_match[l]) & !write_match[l] & !lane_match[l];
        end
    end

    // ALLOCATION ORDER
    // Every allocatable entry is ranked in the same cycle, FREE entries by number ahead of FILLED
    // entries by age. Ranks are saturating counts of the entries ahead, so the depth is that of one
    // count tree rather than LANES chained priority picks.
    logic [ENTRIES-1:0] allocatable;
    logic [ENTRIES-1:0] ahead [ENTRIES];
    logic [LANES-1:0]   rank [ENTRIES];
    logic [ENTRIES-1:0] slot [LANES];                                       // one-hot entry of each allocation slot
    logic [LANES-1:0]   slot_valid;

    assign allocatable = is_free | is_filled;

    always_comb begin
        for (int i = 0; i < ENTRIES; i++) begin
            for (int j = 0; j < ENTRIES; j++) begin
                if (j == i)
                    ahead[i][j] = 1'b0;
                else if (j < i)
                    ahead[i][j] = is_free[j] | (is_filled[i] & is_filled[j] & older[j][i]);
                else
                    ahead[i][j] = is_filled[i] & (is_free[j] | (is_filled[j] & older[j][i]));
            end
            rank[i] = count_at_least(ahead[i]);
        end
    end

    always_comb begin
        slot_valid = count_at_least(allocatable);
        for (int k = 0; k < LANES; k++) begin
            for (int e = 0; e < ENTRIES; e++) begin
                if (k == 0)
                    slot[k][e] = allocatable[e] & !rank[e][0];
                else
                    slot[k][e] = allocatable[e] & rank[e][k-1] & !rank[e][k];
            end
        end
    end

    // LANE GRANTS
    // Slot k goes to the k-th fresh lane.
    logic [LANES-1:0]   slot_lane [LANES];                                  // slot_lane[k][l]: lane l takes slot k
    logic [LANES-1:0]   slot_used;
    candidate_t         slot_candidate [LANES];
    logic [LANES-1:0]   granted;
    logic [LANES-1:0]   taken;
    logic [ENTRIES-1:0] allocated_entry;

    always_comb begin
        for (int k = 0; k < LANES; k++)
            slot_lane[k] = '0;
        for (int l = 0; l < LANES; l++) begin
            int fresh_below;
            fresh_below = 0;
            for (int m = 0; m < l; m++)
                fresh_below = fresh_below + int'(fresh[m]);
            for (int k = 0; k <= l; k++)
                slot_lane[k][l] = fresh[l] && fresh_below == k;
        end
    end

    always_comb begin
        for (int k = 0; k < LANES; k++) begin
            slot_used[k] = |slot_lane[k];
            slot_candidate[k] = '0;
            for (int l = 0; l < LANES; l++)
                slot_candidate[k] = slot_candidate[k] | (slot_lane[k][l] ? candidate[l] : '0);
        end
        for (int l = 0; l < LANES; l++) begin
            granted[l] = 1'b0;
            for (int k = 0; k < LANES; k++)
                granted[l] = granted[l] | (slot_lane[k][l] & slot_valid[k]);
            taken[l] = duplicate[l] | granted[l];
            outcome[l].taken = taken[l];
            outcome[l].allocated = granted[l];
        end
        for (int e = 0; e < ENTRIES; e++) begin
            allocated_entry[e] = 1'b0;
            for (int k = 0; k < LANES; k++)
                allocated_entry[e] = allocated_entry[e] | (slot[k][e] & slot_used[k]);
        end
    end

    // ISSUE PICK
    // The two oldest PENDING entries are picked from the registered state and marked REQUESTED at
    // once. Every entry counts its older PENDING entries to two in one tree, so the second pick
    // does not wait for the first. The address add and the output registers follow in the next
    // cycle.
    logic [CREDIT_BITS-1:0] credit [2];
    logic [1:0]             port_credit;
    logic [1:0]             older_pending [ENTRIES];
    logic [ENTRIES-1:0]     first_pick;
    logic [ENTRIES-1:0]     second_pick;
    logic [1:0]             pending_count;
    logic [1:0]             issue;
    logic [ENTRIES-1:0]     issue_entry [2];
    logic [ENTRIES-1:0]     picked_entry;

    always_comb begin
        for (int i = 0; i < ENTRIES; i++) begin
            logic [ENTRIES-1:0] older_bits;
            for (int j = 0; j < ENTRIES; j++)
                older_bits[j] = pick_pending[i / PICK_GROUP_SIZE][j] & older[j][i];
            older_pending[i] = count_to_two(older_bits);
            first_pick[i] = is_pending[i] & !older_pending[i][0];
            second_pick[i] = is_pending[i] & older_pending[i][0] & !older_pending[i][1];
        end
        pending_count = count_to_two(is_pending);
    end

    always_comb begin
        for (int p = 0; p < 2; p++)
            port_credit[p] = credit[p] != '0 && !flush;
        issue[0] = port_credit[0] & pending_count[0];
        issue_entry[0] = first_pick;
        issue[1] = port_credit[1] & (port_credit[0] ? pending_count[1] : pending_count[0]);
        issue_entry[1] = port_credit[0] ? second_pick : first_pick;
        picked_entry = (issue[0] ? issue_entry[0] : '0) | (issue[1] ? issue_entry[1] : '0);
    end

    // FILL EVENTS
    // The first write names its kind, bank and set rather than its entry, because a lookup of the
    // entry ahead of the compare against every entry would not fit the cycle.
    logic [ENTRIES-1:0] evicted;
    logic [ENTRIES-1:0] filled;

    always_comb begin
        evicted = '0;
        filled = '0;
        for (int w = 0; w < 2; w++) begin
            for (int e = 0; e < ENTRIES; e++) begin
                if (fill_first_write_valid[w] && is_filled[e] && kind[e] == fill_first_write_kind[w] && line_hash(line[e]) == {fill_first_write_set[w], fill_first_write_bank[w]})
                    evicted[e] = 1'b1;
                if (fill_done_valid[w] && is_requested[e] && fill_done_entry[w] == ENTRY_BITS'(e))
                    filled[e] = 1'b1;
            end
        end
    end

    // ENTRY UPDATE
    logic [ENTRIES-1:0] advance;                                            // allocated in the last cycle
    logic               any_fresh;
    logic               entry_change;
    logic               entry_clock;

    // The gate takes the early causes of each event in place of the late allocation, pick, fill
    // and eviction: a fresh lane, an issue and the fill unit's registered valids. match_enable
    // follows the state a cycle after an allocation, which the compare term covers.
    assign any_fresh = |fresh;

    always_comb begin
        entry_change = flush || any_fresh || |issue || |fill_done_valid || |fill_first_write_valid || |advance
                       || |(match_enable ^ (is_pending | is_requested | is_filled));
    end

    pfu_clock_gate u_entry_gate (
        .clk        (clk),
        .enable     (entry_change),
        .reset      (reset),
        .test_enable(scan_en),
        .gated_clk  (entry_clock)
    );

    // Each state bit is set from its own events only, which relies on the state being one-hot: an
    // allocation hits only FREE or FILLED entries, a pick only PENDING, a fill only REQUESTED and an
    // eviction only FILLED ones. The priority chain of all four events is then off the pick path.
    always_ff @(posedge entry_clock) begin
        for (int e = 0; e < ENTRIES; e++) begin
            if (reset || flush) begin
                is_free[e] <= 1'b1;
                is_pending[e] <= 1'b0;
                is_requested[e] <= 1'b0;
                is_filled[e] <= 1'b0;
                match_enable[e] <= 1'b0;
                for (int g = 0; g < PICK_GROUPS; g++)
                    pick_pending[g][e] <= 1'b0;
            end else begin
                is_free[e] <= (is_free[e] | evicted[e]) & !allocated_entry[e];
                is_pending[e] <= allocated_entry[e] | (is_pending[e] & !picked_entry[e]);
                is_requested[e] <= picked_entry[e] | (is_requested[e] & !filled[e]);
                is_filled[e] <= filled[e] | (is_filled[e] & !evicted[e] & !allocated_entry[e]);
                match_enable[e] <= !allocated_entry[e] & (is_pending[e] | is_requested[e] | (is_filled[e] & !evicted[e]));
                for (int g = 0; g < PICK_GROUPS; g++)
                    pick_pending[g][e] <= allocated_entry[e] | (pick_pending[g][e] & !picked_entry[e]);
            end

            if (reset)
                generation[e] <= '0;
            else if (advance[e])
                generation[e] <= generation[e] + 1'b1;
        end
    end

    // The generation advances a cycle after the allocation, to keep the increment off the
    // allocation path. The entry is PENDING in that cycle, so a fill is dropped on its state,
    // and a request takes its tag two cycles after the allocation at the earliest.
    always_ff @(posedge entry_clock) begin
        if (reset)
            advance <= '0;
        else
            advance <= allocated_entry;
    end

    // ENTRY WRITE
    logic [ENTRY_BITS-1:0] write_entry [LANES];

    always_ff @(posedge clk) begin
        if (reset)
            write_valid <= '0;
        else
            for (int k = 0; k < LANES; k++)
                write_valid[k] <= slot_used[k] & slot_valid[k] & !flush;
    end

    always_ff @(posedge clk) begin
        for (int k = 0; k < LANES; k++)
            write_entry[k] <= encode(slot[k]);
    end

    // An unused slot loads zeros, so the lane and data registers change only when a lane is fresh
    // or while they still hold a write.
    logic slot_held;
    logic slot_clock;

    always_comb begin
        slot_held = 1'b0;
        for (int k = 0; k < LANES; k++)
            slot_held = slot_held || write_lane[k] != '0 || write_data[k] != '0;
    end

    pfu_clock_gate u_slot_gate (
        .clk        (clk),
        .enable     (any_fresh || slot_held),
        .reset      (reset),
        .test_enable(scan_en),
        .gated_clk  (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
        for (int k = 0; k < LANES; k++) begin
            write_lane[k] <= slot_lane[k];
            write_data[k] <= '{kind: slot_candidate[k].kind,
                               line: slot_candidate[k].line,
                               stream: slot_candidate[k].stream,
                               generation: slot_candidate[k].generation};
        end
    end

    logic [LANES-1:0]   write_hit [ENTRIES];                                // write register k goes to the entry
    logic [ENTRIES-1:0] entry_write;
    entry_data_t        entry_data [ENTRIES];

    always_comb begin
        for (int e = 0; e < ENTRIES; e++) begin
            entry_data[e] = '0;
            for (int k = 0; k < LANES; k++) begin
                write_hit[e][k] = write_valid[k] && write_entry[k] == ENTRY_BITS'(e);
                entry_data[e] = entry_data[e] | (write_hit[e][k] ? write_data[k] : '0);
            end
            entry_write[e] = |write_hit[e];
        end
    end

    always_ff @(posedge clk) begin
        for (int e = 0; e < ENTRIES; e++) begin
            if (entry_write[e]) begin
                kind[e] <= entry_data[e].kind;
                line[e] <= entry_data[e].line;
                owner[e] <= entry_data[e].stream;
                owner_generation[e] <= entry_data[e].generation;
            end
        end
    end

    // LINE COMPARES
    // Each lane names the line it presents next if its candidate leaves in this cycle. That line
    // is compared here with every entry as it stands after this edge, with the other lanes' next
    // lines and with this cycle's candidates, which the write registers take. An entry written
    // at this edge takes the compare with its write register, so the write select acts on one
    // bit and not on the line. A candidate that stays keeps its compares in the same way. Only
    // the taken bit picks between the two, so no line compare is left in the cycle of the match.
    // The compare bits are kept as wires, so that synthesis does not fold the late taken bit into
    // the compare trees.
    logic [LANES-1:0]                 leaving;
    (* keep *) logic [ENTRIES-1:0]    following_entry [LANES];
    logic [LANES-1:0]                 following_written [LANES];        // against each write register
    (* keep *) logic [LANES-1:0]      following_candidate [LANES];      // against this cycle's candidates
    (* keep *) logic [LANES-1:0]      following_lane [LANES];           // against the other lanes' next lines
    logic [LANES-1:0]                 staying_written [LANES];          // a staying candidate against each write register
    (* keep *) logic [ENTRIES-1:0]    staying_entry [LANES];

    // The lane's own valid bit is used here and not candidate_valid, so that a candidate held while
    // ENABLE is clear keeps its compare bits for the cycle ENABLE returns.
    always_comb begin
        for (int l = 0; l < LANES; l++) begin
            leaving[l] = !candidate[l].valid || taken[l];
            for (int k = 0; k < LANES; k++)
                following_written[l][k] = following[l].kind == write_data[k].kind && following[l].line == write_data[k].line;
            for (int e = 0; e < ENTRIES; e++) begin
                if (entry_write[e])
                    following_entry[l][e] = |(write_hit[e] & following_written[l]);
                else
                    following_entry[l][e] = following[l].kind == kind[e] && following[l].line == line[e];
            end
            for (int m = 0; m < LANES; m++) begin
                following_candidate[l][m] = following[l].kind == candidate[m].kind && following[l].line == candidate[m].line;
                following_lane[l][m] = following[l].kind == following[m].kind && following[l].line == following[m].line;
            end
            for (int k = 0; k < LANES; k++)
                staying_written[l][k] = |(write_lane[k] & written_equal[l]);
            for (int e = 0; e < ENTRIES; e++)
                staying_entry[l][e] = entry_write[e] ? |(write_hit[e] & staying_written[l]) : line_equal[l][e];
        end
    end

    always_ff @(posedge clk) begin
        for (int l = 0; l < LANES; l++) begin
            line_equal[l] <= leaving[l] ? following_entry[l] : staying_entry[l];
            for (int m = 0; m < l; m++) begin
                if (leaving[l])
                    lane_equal[lane_pair(m, l)] <= leaving[m] ? following_lane[l][m] : following_candidate[l][m];
                else if (leaving[m])
                    lane_equal[lane_pair(m, l)] <= following_candidate[m][l];
            end
            for (int m = 0; m < LANES; m++) begin
                if (leaving[l])
                    written_equal[l][m] <= following_candidate[l][m];
                else if (m == l)
                    written_equal[l][m] <= 1'b1;
                else
                    written_equal[l][m] <= lane_equal[m < l ? lane_pair(m, l) : lane_pair(l, m)];
            end
        end
    end

    // Entries allocated in the same cycle are ordered by number, lowest first.
    logic age_clock;

    pfu_clock_gate u_age_gate (
        .clk        (clk),
        .enable     (any_fresh),
        .reset      (reset),
        .test_enable(scan_en),
        .gated_clk  (age_clock)
    );

    always_ff @(posedge age_clock) begin
        for (int i = 0; i < ENTRIES; i++) begin
            for (int j = i + 1; j < ENTRIES; j++) begin
                if (allocated_entry[j])
                    age[pair_index(i, j)] <= 1'b1;
                else if (allocated_entry[i])
                    age[pair_index(i, j)] <= 1'b0;
            end
        end
    end

    // CREDITS
    logic [1:0] credit_return;

    always_ff @(posedge clk) begin
        if (reset)
            credit_return <= '0;
        else
            credit_return <= {l1_request1_credit, l1_request0_credit};
    end

    logic [CREDIT_BITS-1:0] credit_next [2];

    always_comb begin
        for (int p = 0; p < 2; p++) begin
            credit_next[p] = credit[p];
            if (credit_return[p] && !issue[p] && credit[p] != CREDIT_LIMIT)
                credit_next[p] = credit[p] + 1'b1;
            else if (!credit_return[p] && issue[p])
                credit_next[p] = credit[p] - 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            credit[0] <= CREDIT_BITS'(L1_CREDITS);
            credit[1] <= CREDIT_BITS'(L1_CREDITS);
            credit_available <= 1'b1;
        end else begin
            credit[0] <= credit_next[0];
            credit[1] <= credit_next[1];
            credit_available <= credit_next[0] != '0 || credit_next[1] != '0;
        end
    end

    // REQUEST STAGE
    // The pick is held one-hot, so the entry read ahead of the base add is a plain AND-OR.
    logic [1:0]         request_pending;
    logic [ENTRIES-1:0] request_entry [2];

    always_ff @(posedge clk) begin
        if (reset)
            request_pending <= '0;
        else
            request_pending <= issue;
    end

    always_ff @(posedge clk) begin
        for (int p = 0; p < 2; p++) begin
            if (issue[p])
                request_entry[p] <= issue_entry[p];
        end
    end

    // POOL BASES
    // Only the low LINE_BITS of the address are added after the entry read. The upper base bits
    // and their increment do not depend on the entry, so the carry of the low sum picks one.
    localparam int HIGH_BITS = ADDRESS_BITS - LINE_BITS;

    logic [HIGH_BITS-1:0] base_high [2];
    logic [HIGH_BITS-1:0] base_high_carry [2];

    assign base_high[KIND_INDEX] = index_pool_base[ADDRESS_BITS-1:LINE_BITS];
    assign base_high[KIND_DESCRIPTOR] = descriptor_pool_base[ADDRESS_BITS-1:LINE_BITS];
    assign base_high_carry[KIND_INDEX] = base_high[KIND_INDEX] + 1'b1;
    assign base_high_carry[KIND_DESCRIPTOR] = base_high[KIND_DESCRIPTOR] + 1'b1;

    logic [ADDRESS_BITS-1:0] request_address [2];
    logic [7:0]              request_tag [2];

    always_comb begin
        for (int p = 0; p < 2; p++) begin
            logic                             request_kind;
            logic [LINE_BITS-1:0]             request_line;
            logic [ENTRY_GENERATION_BITS-1:0] request_generation;
            logic [LINE_BITS-1:0]             base_low;
            logic [LINE_BITS:0]               low_sum;
            request_kind = 1'b0;
            request_line = '0;
            request_generation = '0;
            for (int e = 0; e < ENTRIES; e++) begin
                request_kind = request_kind | (request_entry[p][e] & kind[e]);
                request_line = request_line | (request_entry[p][e] ? line[e] : '0);
                request_generation = request_generation | (request_entry[p][e] ? generation[e] : '0);
            end
            base_low = request_kind == KIND_DESCRIPTOR ? descriptor_pool_base[LINE_BITS-1:0] : index_pool_base[LINE_BITS-1:0];
            low_sum = add_lines(base_low, request_line);
            request_address[p][LINE_BITS-1:0] = low_sum[LINE_BITS-1:0];
            request_address[p][ADDRESS_BITS-1:LINE_BITS] = low_sum[LINE_BITS] ? base_high_carry[request_kind] : base_high[request_kind];
            request_tag[p] = {request_generation, encode(request_entry[p])};
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            l1_request0_valid <= 1'b0;
            l1_request1_valid <= 1'b0;
            request_increment <= '0;
        end else begin
            l1_request0_valid <= request_pending[0];
            l1_request1_valid <= request_pending[1];
            request_increment <= 2'(request_pending[0]) + 2'(request_pending[1]);
        end
    end

    // Line and tag have no reset, which keeps the reset term off the end of the address add.
    // They mean nothing while the valid is low.
    always_ff @(posedge clk) begin
        if (request_pending[0]) begin
            l1_request0_line <= request_address[0];
            l1_request0_tag <= request_tag[0];
        end
        if (request_pending[1]) begin
            l1_request1_line <= request_address[1];
            l1_request1_tag <= request_tag[1];
        end
    end

    // FILL LOOKUP
    entry_state_t state [ENTRIES];

    always_comb begin
        for (int e = 0; e < ENTRIES; e++)
            state[e] = entry_state_t'({is_requested[e] | is_filled[e], is_pending[e] | is_filled[e]});
    end

    assign fill_lookup_state = state[fill_lookup_entry];
    assign fill_lookup_generation = generation[fill_lookup_entry];
    assign fill_lookup_kind = kind[fill_lookup_entry];
    assign fill_lookup_line = line[fill_lookup_entry];
    assign fill_lookup_stream = owner[fill_lookup_entry];
    assign fill_lookup_stream_generation = owner_generation[fill_lookup_entry];

    // STATUS
    logic [ENTRY_BITS:0] occupied;
    logic [2:0]          taken_count;

    assign busy = |(is_pending | is_requested);

    always_comb begin
        occupied = '0;
        for (int e = 0; e < ENTRIES; e++)
            occupied = occupied + (ENTRY_BITS+1)'(!is_free[e]);
        taken_count = '0;
        for (int l = 0; l < LANES; l++)
            taken_count = taken_count + 3'(taken[l]);
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            occupied_entries <= '0;
            candidate_increment <= '0;
        end else begin
            occupied_entries <= occupied;
            candidate_increment <= taken_count;
        end
    end

    // CHECKS
    assert property (@(posedge clk) disable iff (reset) !enable |-> taken == '0);

endmodule
