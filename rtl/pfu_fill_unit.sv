// Fill unit: two-entry fill skid, entry check and the two half-line writes of each taken fill.
module pfu_fill_unit
    import pfu_pkg::*;
(
    input  logic                              clk,
    input  logic                              reset,
    input  logic                              scan_en,

    // L1 FILL PORT
    input  logic                              l1_fill_valid,
    output logic                              l1_fill_ready,
    input  logic [7:0]                        l1_fill_tag,
    input  logic [511:0]                      l1_fill_data,

    // IN-FLIGHT TABLE
    output logic [ENTRY_BITS-1:0]             fill_lookup_entry,
    input  entry_state_t                      fill_lookup_state,
    input  logic [ENTRY_GENERATION_BITS-1:0]  fill_lookup_generation,
    input  logic                              fill_lookup_kind,
    input  logic [LINE_BITS-1:0]              fill_lookup_line,
    input  logic [STREAM_BITS-1:0]            fill_lookup_stream,
    input  logic [STREAM_GENERATION_BITS-1:0] fill_lookup_stream_generation,
    output logic [1:0]                        fill_first_write_valid,   // one per skid entry
    output logic [1:0]                        fill_first_write_kind,
    output logic [1:0][1:0]                   fill_first_write_bank,
    output logic [1:0][SET_BITS-1:0]          fill_first_write_set,
    output logic [1:0]                        fill_done_valid,
    output logic [1:0][ENTRY_BITS-1:0]        fill_done_entry,

    // BANKS
    input  logic [BANKS-1:0]                  index_write_free,
    input  logic [BANKS-1:0]                  descriptor_write_free,
    output bank_write_t                       index_write [BANKS],
    output bank_write_t                       descriptor_write [BANKS],
    input  stream_event_t                     index_eviction [BANKS],
    input  stream_event_t                     descriptor_eviction [BANKS],
    output stream_event_t                     eviction_event [2],       // one per skid entry

    // STATUS
    output logic                              busy,                     // the skid holds a fill
    output logic                              count_fill,
    output logic                              count_drop
);

    typedef enum logic [1:0] {
        SKID_EMPTY = 2'd0,
        SKID_CHECK = 2'd1,                                              // entry lookup in the table
        SKID_FIRST = 2'd2,                                              // half 0 to write
        SKID_SECOND = 2'd3                                              // half 1 and the tag to write
    } skid_state_t;

    // One write data bus for each half of the band: bus 0 feeds index banks 0
    // and 1 and descriptor banks 2 and 3, which stand under them, bus 1 the
    // rest. The index and descriptor lines of one bank number, which a leaf's
    // lines often share, then never wait for each other.
    function automatic logic write_bus(input logic line_kind, input logic [1:0] bank_number);
        write_bus = line_kind ^ bank_number[1];
    endfunction

    // The tag word's unused bits are constant, so they are not stored.
    typedef struct packed {
        logic [STREAM_GENERATION_BITS-1:0] generation;
        logic [STREAM_BITS-1:0]            stream;
        logic [LINE_TAG_BITS-1:0]          line_tag;
    } stored_tag_t;

    // SKID ENTRIES
    skid_state_t         state [2];
    skid_state_t         state_next [2];
    logic [1:0]          load;
    logic [1:0]          skid_clock;
    logic [7:0]          tag [2];
    logic [511:0]        data [2];
    logic                kind [2];
    logic [1:0]          bank [2];
    logic [SET_BITS-1:0] set [2];
    stored_tag_t         tag_word [2];
    logic                oldest;                                        // the entry that arrived first

    assign load[0] = l1_fill_valid & l1_fill_ready & state[0] == SKID_EMPTY;
    assign load[1] = l1_fill_valid & l1_fill_ready & state[0] != SKID_EMPTY;

    for (genvar e = 0; e < 2; e++) begin : gen_skid
        logic [7:0]   entry_tag;
        logic [511:0] entry_data;

        pfu_clock_gate u_skid_gate (
            .clk        (clk),
            .enable     (load[e]),
            .reset      (reset),
            .test_enable(scan_en),
            .gated_clk  (skid_clock[e])
        );

        always_ff @(posedge skid_clock[e]) begin
            entry_tag <= l1_fill_tag;
            entry_data <= l1_fill_data;
        end

        assign tag[e] = entry_tag;
        assign data[e] = entry_data;
    end

    // ENTRY CHECK
    // Only the fill accepted in the last cycle is in the check, so a copy of the port's tag taken
    // at every edge selects the table lookup without a skid mux ahead of it.
    logic [7:0]           check_tag;
    logic [1:0]           checking;
    logic [1:0]           unfilled;                                 // the entry's line is not yet FILLED in the table
    logic                 duplicate;
    logic                 taken;
    logic [LINE_BITS-1:0] checked_line;

    always_ff @(posedge clk)
        check_tag <= l1_fill_tag;

    assign checking[0] = state[0] == SKID_CHECK;
    assign checking[1] = state[1] == SKID_CHECK;
    assign fill_lookup_entry = check_tag[ENTRY_BITS-1:0];

    // A second fill of an entry is dropped until the first has made the entry FILLED. The table
    // takes FILLED from fill_done_valid, a cycle after the second write's grant has emptied the skid
    // entry, so that cycle counts too. The empty entry still holds its tag then, because the edge
    // that emptied it could not load it.
    assign unfilled[0] = state[0] inside {SKID_FIRST, SKID_SECOND} || fill_done_valid[0];
    assign unfilled[1] = state[1] inside {SKID_FIRST, SKID_SECOND} || fill_done_valid[1];
    assign duplicate = (unfilled[0] && tag[0][ENTRY_BITS-1:0] == check_tag[ENTRY_BITS-1:0])
                     | (unfilled[1] && tag[1][ENTRY_BITS-1:0] == check_tag[ENTRY_BITS-1:0]);
    assign taken = fill_lookup_state == ENTRY_REQUESTED
                 & fill_lookup_generation == check_tag[7:ENTRY_BITS]
                 & !duplicate;
    assign checked_line = fill_lookup_line;

    always_ff @(posedge clk) begin
        for (int e = 0; e < 2; e++) begin
            if (checking[e]) begin
                kind[e] <= fill_lookup_kind;
                bank[e] <= line_bank(checked_line);
                set[e] <= line_set(checked_line);
                tag_word[e] <= '{generation: fill_lookup_stream_generation,
                                 stream: fill_lookup_stream,
                                 line_tag: line_tag(checked_line)};
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            count_fill <= 1'b0;
            count_drop <= 1'b0;
        end else begin
            count_fill <= |checking & taken;
            count_drop <= |checking & !taken;
        end
    end

    // WRITE GRANT
    // A bank reports one cycle ahead whether it can take a write. Two entries
    // for the same bank go strictly one after the other, oldest first, so the
    // halves of two lines never mix in one set. Four banks share each write
    // data bus, so in a cycle where both entries could write over one bus the
    // older one goes first.
    logic [1:0] writing;
    logic [1:0] bank_free;
    logic [1:0] blocked;
    logic [1:0] ready;
    logic [1:0] grant;

    always_comb begin
        for (int e = 0; e < 2; e++) begin
            writing[e] = state[e] inside {SKID_FIRST, SKID_SECOND};
            bank_free[e] = kind[e] ? descriptor_write_free[bank[e]] : index_write_free[bank[e]];
        end

        for (int e = 0; e < 2; e++) begin
            blocked[e] = writing[1-e]
                       & kind[1-e] == kind[e]
                       & bank[1-e] == bank[e]
                       & oldest == 1'(1-e);
            ready[e] = writing[e] & bank_free[e] & !blocked[e];
        end

        for (int e = 0; e < 2; e++)
            grant[e] = ready[e] & !(ready[1-e] & write_bus(kind[1-e], bank[1-e]) == write_bus(kind[e], bank[e])
                                    & oldest == 1'(1-e));
    end

    // SKID STATE
    always_comb begin
        for (int e = 0; e < 2; e++) begin
            state_next[e] = state[e];
            case (state[e])
                SKID_EMPTY: begin
                    if (load[e])
                        state_next[e] = SKID_CHECK;
                end
                SKID_CHECK: begin
                    state_next[e] = taken ? SKID_FIRST : SKID_EMPTY;
                end
                SKID_FIRST: begin
                    if (grant[e])
                        state_next[e] = SKID_SECOND;
                end
                default: begin
                    if (grant[e])
                        state_next[e] = SKID_EMPTY;
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            state[0] <= SKID_EMPTY;
            state[1] <= SKID_EMPTY;
            oldest <= 1'b0;
            l1_fill_ready <= 1'b0;
        end else begin
            state[0] <= state_next[0];
            state[1] <= state_next[1];
            if (load[0])
                oldest <= state[1] != SKID_EMPTY;
            else if (load[1])
                oldest <= 1'b0;
            l1_fill_ready <= state_next[0] == SKID_EMPTY || state_next[1] == SKID_EMPTY;
        end
    end

    // WRITE DATA BUSES
    logic [HALF_LINE_BITS-1:0] next_half [2];
    logic [HALF_LINE_BITS-1:0] bus_data [2];

    assign next_half[0] = state[0] == SKID_SECOND ? data[0][511:256] : data[0][255:0];
    assign next_half[1] = state[1] == SKID_SECOND ? data[1][511:256] : data[1][255:0];

    always_comb begin
        for (int c = 0; c < 2; c++)
            bus_data[c] = grant[1] && write_bus(kind[1], bank[1]) == 1'(c) ? next_half[1] : next_half[0];
    end

    // BANK WRITE REGISTERS

    for (genvar k = 0; k < 2; k++) begin : gen_kind
        for (genvar b = 0; b < BANKS; b++) begin : gen_bank
            logic        [1:0] select;
            logic              source;
            logic              write_clock;
            logic              write_valid;
            logic              write_first;
            logic              write_second;
            logic [SET_BITS-1:0] write_set;
            logic [HALF_LINE_BITS-1:0] write_data;
            stored_tag_t       write_tag;
            bank_write_t       write;

            assign select[0] = grant[0] & kind[0] == 1'(k) & bank[0] == 2'(b);
            assign select[1] = grant[1] & kind[1] == 1'(k) & bank[1] == 2'(b);
            assign source = select[1];

            pfu_clock_gate u_write_gate (
                .clk        (clk),
                .enable     (|select),
                .reset      (reset),
                .test_enable(scan_en),
                .gated_clk  (write_clock)
            );

            always_ff @(posedge clk) begin
                if (reset)
                    write_valid <= 1'b0;
                else
                    write_valid <= |select;
            end

            always_ff @(posedge write_clock) begin
                write_first <= state[source] == SKID_FIRST;
                write_second <= state[source] == SKID_SECOND;
                write_set <= set[source];
                write_data <= bus_data[k ^ (b / 2)];
                write_tag <= tag_word[source];
            end

            // The second write always carries half 1.
            assign write = '{valid: write_valid,
                             first: write_first,
                             second: write_second,
                             set: write_set,
                             half: write_second,
                             data: write_data,
                             tag: '{unused: '0,
                                    generation: write_tag.generation,
                                    stream: write_tag.stream,
                                    line_tag: write_tag.line_tag}};

            if (k == 0) begin : gen_index
                assign index_write[b] = write;
            end else begin : gen_descriptor
                assign descriptor_write[b] = write;
            end
        end
    end

    // TABLE UPDATES
    // Both pulses come in the cycle of the macro write. The skid entry still
    // holds its entry, kind, bank and set in that cycle.
    always_ff @(posedge clk) begin
        for (int e = 0; e < 2; e++) begin
            if (reset) begin
                fill_first_write_valid[e] <= 1'b0;
                fill_done_valid[e] <= 1'b0;
            end else begin
                fill_first_write_valid[e] <= grant[e] & state[e] == SKID_FIRST;
                fill_done_valid[e] <= grant[e] & state[e] == SKID_SECOND;
            end
        end
    end

    assign fill_done_entry[0] = tag[0][ENTRY_BITS-1:0];
    assign fill_done_entry[1] = tag[1][ENTRY_BITS-1:0];
    assign fill_first_write_kind[0] = kind[0];
    assign fill_first_write_kind[1] = kind[1];
    assign fill_first_write_bank[0] = bank[0];
    assign fill_first_write_bank[1] = bank[1];
    assign fill_first_write_set[0] = set[0];
    assign fill_first_write_set[1] = set[1];

    // EVICTION EVENTS
    // The bank reads the old tag word with the first write and shows it the cycle after.
    logic [1:0] eviction_due;

    always_ff @(posedge clk) begin
        for (int e = 0; e < 2; e++) begin
            if (reset)
                eviction_due[e] <= 1'b0;
            else
                eviction_due[e] <= fill_first_write_valid[e];
        end
    end

    always_ff @(posedge clk) begin
        for (int e = 0; e < 2; e++) begin
            stream_event_t source_event;
            source_event = kind[e] ? descriptor_eviction[bank[e]] : index_eviction[bank[e]];
            if (reset)
                eviction_event[e].valid <= 1'b0;
            else
                eviction_event[e].valid <= eviction_due[e] & source_event.valid;
            eviction_event[e].stream <= source_event.stream;
            eviction_event[e].generation <= source_event.generation;
        end
    end

    // STATUS
    always_comb begin
        busy = state[0] != SKID_EMPTY || state[1] != SKID_EMPTY;
        for (int b = 0; b < BANKS; b++)
            busy = busy | index_write[b].valid | descriptor_write[b].valid;
    end

    // CHECKS
    // No fill writes a bank between the two writes of another fill to that bank.
    for (genvar e = 0; e < 2; e++) begin : gen_check
        assert property (@(posedge clk) disable iff (reset)
                         grant[1-e] && kind[1-e] == kind[e] && bank[1-e] == bank[e]
                         |-> !(grant[e] || state[e] == SKID_SECOND));
    end

    // A write data bus carries one half-line a cycle.
    assert property (@(posedge clk) disable iff (reset)
                     !(grant[0] && grant[1] && write_bus(kind[0], bank[0]) == write_bus(kind[1], bank[1])));

endmodule
