// Lookup port: query register, bank reads in the port's own slots, tag compare, extraction and result.
module pfu_lookup_port
    import pfu_pkg::*;
#(
    parameter logic [1:0] PORT = 2'd0
) (
    input  logic                clk,
    input  logic                reset,
    input  logic                scan_en,

    // QUERY AND RESULT
    input  logic                lookup_valid,
    output logic                lookup_ready,
    input  logic [63:0]         lookup_query,
    output logic                lookup_result_valid,
    output logic [160:0]        lookup_result,

    // BANK READS
    output logic [BANKS-1:0]    index_read_enable,        // straight to the slot multiplexers
    output logic [SET_BITS:0]   index_read_address,
    output logic [BANKS-1:0]    descriptor_read_enable,
    output logic [SET_BITS:0]   descriptor_read_address,
    output logic [BANKS-1:0]    index_reserve,            // this port may read the bank in its next slot
    output logic [BANKS-1:0]    descriptor_reserve,
    output logic [INDEX_SELECT_BITS-1:0]      index_select_next,      // field selects of the next cycle's data
    output logic [DESCRIPTOR_SELECT_BITS-1:0] descriptor_select_next, // to the crossbars
    input  port_word_t          index_read,               // from the index crossbar
    input  port_word_t          descriptor_read,          // from the descriptor crossbar

    // FIRST USE
    output use_claim_t          index_use_claim,
    output use_claim_t          descriptor_use_claim,
    input  logic [BANKS-1:0]    index_use_first,          // each index bank's registered answer to this port
    input  logic [BANKS-1:0]    descriptor_use_first,
    output stream_event_t       first_use_event [2],      // index line, descriptor line

    // COUNTS
    output logic                count_lookup,
    output logic                count_hit
);

    function automatic logic [2:0] own_slot(input logic [1:0] bank);
        logic [2:0] slot;
        slot = '0;
        for (int s = 0; s < FILL_SLOT; s++) begin
            if (slot_owner(bank, 2'(s)) == PORT)
                slot = 3'(s);
        end
        own_slot = slot;
    endfunction

    function automatic logic [BANKS-1:0] bank_decode(input logic [1:0] bank);
        logic [BANKS-1:0] one_hot;
        one_hot = '0;
        one_hot[bank] = 1'b1;
        bank_decode = one_hot;
    endfunction

    // Record select of a triangle's indices (see extract_vertices in the package).
    function automatic logic [13:0] record_select(input logic [1:0] format, input logic [2:0] position);
        logic [13:0] select;
        select = '0;
        case (format)
            FORMAT_8: select[4'(position)] = 1'b1;
            FORMAT_16: select[4'd8 + 4'(position[1:0])] = 1'b1;
            FORMAT_32: select[4'd12 + 4'(position[0])] = 1'b1;
            default: select = '0;
        endcase
        record_select = select;
    endfunction

    // FRAME PHASE
    logic [2:0] phase;
    logic [2:0] phase_next;

    assign phase_next = phase == 3'(FRAME - 1) ? 3'd0 : phase + 3'd1;

    always_ff @(posedge clk) begin
        if (reset)
            phase <= '0;
        else
            phase <= phase_next;
    end

    // QUERY REGISTER
    logic        accept;
    logic [63:0] query;
    logic        first_cycle;                             // cycle 1 of the lookup in the query register

    assign accept = lookup_valid & lookup_ready;

    // The register loads in every ready cycle, so that lookup_valid does not
    // fan out to its enables. A query that is not accepted starts no read.
    always_ff @(posedge clk) begin
        if (lookup_ready)
            query <= lookup_query;
    end

    always_ff @(posedge clk) begin
        if (reset)
            first_cycle <= 1'b0;
        else
            first_cycle <= accept;
    end

    // LINE NUMBERS AND HASH
    logic [31:0]          triangle;
    logic [29:0]          descriptor;
    logic [1:0]           format;
    logic                 bad;
    logic [LINE_BITS-1:0] index_line;
    logic                 index_half;
    logic [LINE_BITS-1:0] descriptor_line;
    logic [1:0]           index_bank;
    logic [1:0]           descriptor_bank;

    assign triangle = query[31:0];
    assign descriptor = query[61:32];
    assign format = query[63:62];
    assign bad = format == FORMAT_RESERVED;

    always_comb begin
        case (format)
            FORMAT_8: begin
                index_line = LINE_BITS'(triangle[31:4]);
                index_half = triangle[3];
            end
            FORMAT_16: begin
                index_line = LINE_BITS'(triangle[31:3]);
                index_half = triangle[2];
            end
            default: begin
                index_line = triangle[31:2];
                index_half = triangle[1];
            end
        endcase
    end

    assign descriptor_line = LINE_BITS'(descriptor[29:3]);
    assign index_bank = line_bank(index_line);
    assign descriptor_bank = line_bank(descriptor_line);

    // READ REQUESTS
    // Address and enable stay combinational from the query register up to the
    // macro pins, so that a read in cycle 1 keeps the 7-cycle bound.
    logic index_pending;
    logic descriptor_pending;
    logic index_wanted;
    logic descriptor_wanted;
    logic index_fire;
    logic descriptor_fire;

    assign index_wanted = index_pending & !bad;
    assign descriptor_wanted = descriptor_pending & !bad;
    assign index_read_enable = index_wanted ? bank_decode(index_bank) : '0;
    assign descriptor_read_enable = descriptor_wanted ? bank_decode(descriptor_bank) : '0;
    assign index_read_address = {line_set(index_line), index_half};
    assign descriptor_read_address = {line_set(descriptor_line), descriptor[2]};
    assign index_fire = index_wanted & phase == own_slot(index_bank);
    assign descriptor_fire = descriptor_wanted & phase == own_slot(descriptor_bank);

    always_ff @(posedge clk) begin
        if (reset) begin
            index_pending <= 1'b0;
            descriptor_pending <= 1'b0;
        end else if (accept) begin
            index_pending <= 1'b1;
            descriptor_pending <= 1'b1;
        end else begin
            index_pending <= index_wanted & !index_fire;
            descriptor_pending <= descriptor_wanted & !descriptor_fire;
        end
    end

    // READY
    // High in a cycle only when every read still pending falls in that cycle,
    // so the next lookup's reads never meet this one's slots.
    logic index_left;
    logic descriptor_left;
    logic ready_next;

    assign index_left = index_wanted & !index_fire;
    assign descriptor_left = descriptor_wanted & !descriptor_fire;
    assign ready_next = !accept
                      & (!index_left | phase_next == own_slot(index_bank))
                      & (!descriptor_left | phase_next == own_slot(descriptor_bank));

    always_ff @(posedge clk) begin
        if (reset)
            lookup_ready <= 1'b0;
        else
            lookup_ready <= ready_next;
    end

    // CONTEXT OF THE DATA STAGE
    // Loaded at the end of cycle 1, when the previous lookup has taken its last data.
    logic                     context_clock;
    logic [LINE_TAG_BITS-1:0] index_tag;
    logic [LINE_TAG_BITS-1:0] descriptor_tag;
    logic [INDEX_SELECT_BITS-1:0]      triangle_select;
    logic [DESCRIPTOR_SELECT_BITS-1:0] descriptor_select;
    logic                     context_bad;
    logic [1:0]               context_index_bank;
    logic [SET_BITS-1:0]      context_index_set;
    logic [1:0]               context_descriptor_bank;
    logic [SET_BITS-1:0]      context_descriptor_set;

    pfu_clock_gate u_context_gate (
        .clk        (clk),
        .enable     (first_cycle),
        .reset      (reset),
        .test_enable(scan_en),
        .gated_clk  (context_clock)
    );

    always_ff @(posedge context_clock) begin
        index_tag <= line_tag(index_line);
        descriptor_tag <= line_tag(descriptor_line);
        triangle_select <= record_select(format, triangle[2:0]);
        descriptor_select <= bank_decode(descriptor[1:0]);
        context_bad <= bad;
        context_index_bank <= index_bank;
        context_index_set <= line_set(index_line);
        context_descriptor_bank <= descriptor_bank;
        context_descriptor_set <= line_set(descriptor_line);
    end

    // The crossbars extract the fields at the banks, with the selects that
    // these registers hold in the cycle after each read.
    assign index_select_next = first_cycle ? record_select(format, triangle[2:0]) : triangle_select;
    assign descriptor_select_next = first_cycle ? bank_decode(descriptor[1:0]) : descriptor_select;

    // RESERVATIONS FOR FILL WRITES
    // In cycle 1 the banks are known only after the hash, so every bank is reserved.
    always_comb begin
        if (lookup_ready || first_cycle) begin
            index_reserve = '1;
            descriptor_reserve = '1;
        end else begin
            index_reserve = index_pending ? bank_decode(context_index_bank) : '0;
            descriptor_reserve = descriptor_pending ? bank_decode(context_descriptor_bank) : '0;
        end
    end

    // DATA STAGE CONTROL
    logic index_arrived;                                   // crossbar holds this port's index read
    logic descriptor_arrived;
    logic active;
    logic index_waiting;
    logic descriptor_waiting;
    logic finish;

    assign finish = active
                  & (index_arrived | !index_waiting)
                  & (descriptor_arrived | !descriptor_waiting);

    always_ff @(posedge clk) begin
        if (reset) begin
            index_arrived <= 1'b0;
            descriptor_arrived <= 1'b0;
            active <= 1'b0;
            index_waiting <= 1'b0;
            descriptor_waiting <= 1'b0;
        end else begin
            index_arrived <= index_fire;
            descriptor_arrived <= descriptor_fire;
            active <= first_cycle | (active & !finish);
            if (first_cycle) begin
                index_waiting <= !bad;
                descriptor_waiting <= !bad;
            end else begin
                index_waiting <= index_waiting & !index_arrived;
                descriptor_waiting <= descriptor_waiting & !descriptor_arrived;
            end
        end
    end

    // TAG COMPARE (THE CROSSBAR HAS EXTRACTED THE FIELDS)
    logic        index_match_live;
    logic [95:0] vertices_live;
    logic        descriptor_match_live;
    logic [63:0] descriptor_value_live;

    assign index_match_live = index_read.valid & index_read.line_tag == index_tag;
    assign vertices_live = index_read.data;
    assign descriptor_match_live = descriptor_read.valid & descriptor_read.line_tag == descriptor_tag;
    assign descriptor_value_live = descriptor_read.data[63:0];

    // HOLD REGISTERS FOR THE EARLIER LINE
    logic                              index_hold_clock;
    logic                              descriptor_hold_clock;
    logic                              index_match_held;
    logic [95:0]                       vertices_held;
    logic [STREAM_BITS-1:0]            index_stream_held;
    logic [STREAM_GENERATION_BITS-1:0] index_generation_held;
    logic [EPOCH_BITS-1:0]             index_epoch_held;
    logic                              descriptor_match_held;
    logic [63:0]                       descriptor_value_held;
    logic [STREAM_BITS-1:0]            descriptor_stream_held;
    logic [STREAM_GENERATION_BITS-1:0] descriptor_generation_held;
    logic [EPOCH_BITS-1:0]             descriptor_epoch_held;

    pfu_clock_gate u_index_hold_gate (
        .clk        (clk),
        .enable     (index_arrived),
        .reset      (reset),
        .test_enable(scan_en),
        .gated_clk  (index_hold_clock)
    );

    pfu_clock_gate u_descriptor_hold_gate (
        .clk        (clk),
        .enable     (descriptor_arrived),
        .reset      (reset),
        .test_enable(scan_en),
        .gated_clk  (descriptor_hold_clock)
    );

    always_ff @(posedge index_hold_clock) begin
        index_match_held <= !reset & index_match_live;
        vertices_held <= vertices_live;
        index_stream_held <= index_read.stream;
        index_generation_held <= index_read.generation;
        index_epoch_held <= index_read.epoch;
    end

    always_ff @(posedge descriptor_hold_clock) begin
        descriptor_match_held <= !reset & descriptor_match_live;
        descriptor_value_held <= descriptor_value_live;
        descriptor_stream_held <= descriptor_read.stream;
        descriptor_generation_held <= descriptor_read.generation;
        descriptor_epoch_held <= descriptor_read.epoch;
    end

    // HIT
    logic                              index_match;
    logic [95:0]                       vertices;
    logic [STREAM_BITS-1:0]            index_stream;
    logic [STREAM_GENERATION_BITS-1:0] index_generation;
    logic [EPOCH_BITS-1:0]             index_epoch;
    logic                              descriptor_match;
    logic [63:0]                       descriptor_value;
    logic [STREAM_BITS-1:0]            descriptor_stream;
    logic [STREAM_GENERATION_BITS-1:0] descriptor_generation;
    logic [EPOCH_BITS-1:0]             descriptor_epoch;
    logic                              hit;

    assign index_match = index_arrived ? index_match_live : index_match_held;
    assign vertices = index_arrived ? vertices_live : vertices_held;
    assign index_stream = index_arrived ? index_read.stream : index_stream_held;
    assign index_generation = index_arrived ? index_read.generation : index_generation_held;
    assign index_epoch = index_arrived ? index_read.epoch : index_epoch_held;
    assign descriptor_match = descriptor_arrived ? descriptor_match_live : descriptor_match_held;
    assign descriptor_value = descriptor_arrived ? descriptor_value_live : descriptor_value_held;
    assign descriptor_stream = descriptor_arrived ? descriptor_read.stream : descriptor_stream_held;
    assign descriptor_generation = descriptor_arrived ? descriptor_read.generation : descriptor_generation_held;
    assign descriptor_epoch = descriptor_arrived ? descriptor_read.epoch : descriptor_epoch_held;
    assign hit = index_match & descriptor_match & !context_bad;

    // RESULT REGISTER
    logic                              result_clock;
    logic [STREAM_BITS-1:0]            index_claim_stream;
    logic [STREAM_GENERATION_BITS-1:0] index_claim_generation;
    logic [STREAM_BITS-1:0]            descriptor_claim_stream;
    logic [STREAM_GENERATION_BITS-1:0] descriptor_claim_generation;
    logic                              claim_valid;
    use_claim_t                        index_claim;
    use_claim_t                        descriptor_claim;

    pfu_clock_gate u_result_gate (
        .clk        (clk),
        .enable     (finish),
        .reset      (reset),
        .test_enable(scan_en),
        .gated_clk  (result_clock)
    );

    always_ff @(posedge result_clock) begin
        if (reset || !hit)
            lookup_result <= '0;
        else
            lookup_result <= {1'b1, descriptor_value, vertices};
    end

    always_ff @(posedge result_clock) begin
        index_claim.bank <= context_index_bank;
        index_claim.set <= context_index_set;
        index_claim.epoch <= index_epoch;
        index_claim_stream <= index_stream;
        index_claim_generation <= index_generation;
        descriptor_claim.bank <= context_descriptor_bank;
        descriptor_claim.set <= context_descriptor_set;
        descriptor_claim.epoch <= descriptor_epoch;
        descriptor_claim_stream <= descriptor_stream;
        descriptor_claim_generation <= descriptor_generation;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            lookup_result_valid <= 1'b0;
            claim_valid <= 1'b0;
            count_lookup <= 1'b0;
            count_hit <= 1'b0;
        end else begin
            lookup_result_valid <= finish;
            claim_valid <= finish & hit;
            count_lookup <= accept;
            count_hit <= finish & hit;
        end
    end

    assign index_claim.valid = claim_valid;
    assign descriptor_claim.valid = claim_valid;
    assign index_use_claim = index_claim;
    assign descriptor_use_claim = descriptor_claim;

    // FIRST-USE EVENTS
    // The bank of each line decides on the claim in the cycle after the result
    // and registers its answer, so the event follows one cycle later.
    logic                              event_due;
    logic [STREAM_BITS-1:0]            index_event_stream;
    logic [STREAM_GENERATION_BITS-1:0] index_event_generation;
    logic [STREAM_BITS-1:0]            descriptor_event_stream;
    logic [STREAM_GENERATION_BITS-1:0] descriptor_event_generation;

    always_ff @(posedge clk) begin
        if (reset)
            event_due <= 1'b0;
        else
            event_due <= claim_valid;
    end

    always_ff @(posedge clk) begin
        index_event_stream <= index_claim_stream;
        index_event_generation <= index_claim_generation;
        descriptor_event_stream <= descriptor_claim_stream;
        descriptor_event_generation <= descriptor_claim_generation;
    end

    assign first_use_event[0].valid = event_due & |index_use_first;
    assign first_use_event[0].stream = index_event_stream;
    assign first_use_event[0].generation = index_event_generation;
    assign first_use_event[1].valid = event_due & |descriptor_use_first;
    assign first_use_event[1].stream = descriptor_event_stream;
    assign first_use_event[1].generation = descriptor_event_generation;

    // CHECKS
    // A new lookup enters the data stage only after the previous one has finished.
    assert property (@(posedge clk) disable iff (reset) first_cycle |-> !active || finish);

endmodule
