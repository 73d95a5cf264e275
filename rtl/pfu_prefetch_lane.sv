// Prefetch lane that walks one stream's lines and offers one candidate line a cycle to the filter.
module pfu_prefetch_lane
    import pfu_pkg::*;
(
    input  logic                              clk,
    input  logic                              reset,                   // synchronous, from the core reset synchronizer
    input  logic                              scan_en,

    // CONFIGURATION
    input  logic                              enable,
    input  logic                              flush,

    // STREAM LOAD
    output logic                              want_load,
    input  logic                              load_valid,
    input  logic [STREAM_BITS-1:0]            load_stream,
    input  logic [STREAM_GENERATION_BITS-1:0] load_generation,
    input  logic [1:0]                        load_format,
    input  logic [LINE_BITS-1:0]              load_index_line,
    input  logic [6:0]                        load_index_done,
    input  logic [6:0]                        load_index_left,
    input  logic [26:0]                       load_descriptor_line,
    input  logic [5:0]                        load_descriptor_done,
    input  logic [5:0]                        load_descriptor_left,
    input  logic                              load_descriptor_turn,    // the first line to emit is a descriptor line
    input  logic [5:0]                        load_lead,               // see walk_t

    // DISTANCE CHECK
    output logic [STREAM_BITS-1:0]            current_stream,
    output logic [STREAM_BITS-1:0]            next_stream,
    input  logic [2:0]                        current_below,           // bit k: lines ahead + k below the distance at the next edge
    input  logic [2:0]                        next_below,
    input  logic [2:0]                        load_below,

    // REPLACED STREAM
    input  logic                              drop_valid,
    input  logic [STREAM_BITS-1:0]            drop_stream,

    // RELEASE AND CLOSE
    output logic                              release_valid,
    output logic [STREAM_BITS-1:0]            release_stream,
    output logic [6:0]                        release_index_done,
    output logic [5:0]                        release_descriptor_done,
    output logic                              close_valid,
    output logic [STREAM_BITS-1:0]            close_stream,
    output logic                              closing,                 // the candidate is its stream's last line

    // FILTER
    output candidate_t                        candidate,
    output candidate_t                        following,               // next candidate if this one leaves now
    input  candidate_outcome_t                outcome
);

    typedef struct packed {
        logic [STREAM_BITS-1:0]            stream;
        logic [STREAM_GENERATION_BITS-1:0] generation;
        logic [1:0]                        format;
        logic [LINE_BITS-1:0]              index_line;
        logic [6:0]                        index_done;
        logic [6:0]                        index_left;
        logic [26:0]                       descriptor_line;
        logic [5:0]                        descriptor_done;
        logic [5:0]                        descriptor_left;
        logic                              descriptor_turn;  // the next line is a descriptor line
        logic [5:0]                        lead;             // signed, first triangle of the next descriptor line less that of the next index line
    } walk_t;

    typedef struct packed {
        walk_t      walk;                  // pointers after the line
        candidate_t line;
        logic       last;
        logic       partner;               // the line after it is its descriptor partner
    } step_t;

    // NEXT LINE OF A STREAM
    // Lines go in the order of the first triangle of the leaf that each holds, index first on a
    // tie, and the rest of one kind follows once the other has none left. The kind of the next
    // line is decided a step ahead and registered with the walk, so the line multiplexer selects
    // on a flop. The lead takes line 0 of each kind to start at -o_I or -o_D instead of 0. Only
    // index line 0 would need the clamp, and it is always first and always has a partner, which
    // the load and the index_done term give. Index lines wrap in the line space of the format,
    // descriptor lines in 27 bits.
    function automatic step_t step(input walk_t walk);
        step_t result;
        logic [LINE_BITS-1:0] index_next;
        logic [5:0]           triangles_per_line;
        index_next = walk.index_line + 1'b1;
        case (walk.format)
            FORMAT_8: begin
                index_next[29:28] = 2'b00;
                triangles_per_line = 6'd16;
            end
            FORMAT_16: begin
                index_next[29] = 1'b0;
                triangles_per_line = 6'd8;
            end
            default: triangles_per_line = 6'd4;
        endcase
        result.walk = walk;
        result.line.valid = 1'b1;
        result.line.kind = walk.descriptor_turn ? KIND_DESCRIPTOR : KIND_INDEX;
        result.line.line = walk.descriptor_turn ? LINE_BITS'(walk.descriptor_line) : walk.index_line;
        result.line.stream = walk.stream;
        result.line.generation = walk.generation;
        if (walk.descriptor_turn) begin
            result.walk.descriptor_line = walk.descriptor_line + 1'b1;
            result.walk.descriptor_done = walk.descriptor_done + 1'b1;
            result.walk.descriptor_left = walk.descriptor_left - 1'b1;
            result.walk.lead = walk.lead + 6'd8;
            result.last = walk.descriptor_left == 6'd1 && walk.index_left == '0;
            result.partner = 1'b0;
        end else begin
            result.walk.index_line = index_next;
            result.walk.index_done = walk.index_done + 1'b1;
            result.walk.index_left = walk.index_left - 1'b1;
            result.walk.lead = walk.lead - triangles_per_line;
            result.last = walk.index_left == 7'd1 && walk.descriptor_left == '0;
            result.partner = walk.descriptor_left != '0 && (walk.index_done == '0 || walk.lead == '0);
        end
        result.walk.descriptor_turn = result.walk.index_left == '0
                                      || (result.walk.descriptor_left != '0 && result.walk.lead[5]);
        step = result;
    endfunction

    // LANE STATE
    logic  current_valid;
    logic  next_valid;
    logic  candidate_valid;
    logic  candidate_last;
    logic  candidate_current;              // the candidate belongs to the current stream
    walk_t current;
    walk_t next;
    candidate_t candidate_line;

    assign current_stream = current.stream;
    assign next_stream = next.stream;

    // DROPS
    logic current_dead;
    logic next_dead;
    logic candidate_dead;

    assign current_dead = flush || (drop_valid && drop_stream == current.stream);
    assign next_dead = flush || (drop_valid && drop_stream == next.stream);
    assign candidate_dead = flush || (drop_valid && drop_stream == candidate_line.stream);

    // DISTANCE CHECK
    // The checks of the streams held at the next edge are registered here. Only this lane can
    // allocate lines of its current stream, so its own allocation of the last cycle is the only
    // one that the registered lines ahead do not hold yet.
    logic [2:0] current_room;
    logic       next_room;
    logic       current_allocated;             // this lane allocated a line of the current stream last cycle
    logic       current_allowed;
    logic       current_allowed_after;
    logic       next_allowed;
    logic       current_room_ok;                // room for the line after a pending candidate of the stream

    assign current_allowed = current_allocated ? current_room[1] : current_room[0];
    assign current_allowed_after = current_allocated ? current_room[2] : current_room[1];
    assign current_room_ok = candidate_valid && candidate_current ? current_allowed_after : current_allowed;
    assign next_allowed = next_room;

    // EMISSION AND SWAP
    // Every decision is formed twice, for a candidate that leaves in this cycle and for one that
    // stays, and the filter's taken bit only picks one at the registers. A candidate of the
    // current stream counts as allocated even when it proves a duplicate, so the following line
    // is known before the outcome and the filter compares it a cycle ahead. A duplicate at the
    // distance then costs its stream a cycle or a return to the scheduler. The following line is
    // chosen from the valid bit and the room alone, without the drop compare, so a dropped
    // current stream hands over to the next one without a line in that cycle.
    logic  candidate_free;
    logic  current_live;
    logic  next_live;
    logic  current_go;
    logic  next_go;
    logic  swap_free;
    logic  swap_held;
    logic  emit_next_free;
    logic  swap;
    step_t current_step;
    step_t next_step;
    logic  following_last;

    assign candidate_free = !candidate_valid || outcome.taken;
    assign current_live = current_valid && !current_dead;
    assign next_live = next_valid && !next_dead;
    assign current_go = current_live && enable && current_room_ok;
    assign next_go = next_live && enable && next_allowed;

    // A stalled stream is handed back only when its candidate has left the lane, so a stream
    // never has lines in two lanes at once.
    assign swap_free = next_live && (!current_live || (!current_go && next_go));
    assign swap_held = next_live && !current_live;
    assign emit_next_free = swap_free && next_go && !(current_valid && current_room_ok);

    assign swap = candidate_free ? swap_free : swap_held;

    assign current_step = step(current);
    assign next_step = step(next);

    always_comb begin
        following = current_valid && current_room_ok ? current_step.line : next_step.line;
        following.valid = current_go || emit_next_free;
        following_last = current_valid && current_room_ok ? current_step.last : next_step.last;
    end

    assign release_valid = candidate_free && swap_free && current_live;
    assign release_stream = current.stream;
    assign release_index_done = current.index_done;
    assign release_descriptor_done = current.descriptor_done;

    assign close_valid = candidate_valid && outcome.taken && candidate_last && !candidate_dead;
    assign close_stream = candidate_line.stream;
    assign closing = candidate_valid && candidate_last;

    // LOAD
    logic load_live;
    logic load_to_current;

    assign want_load = !next_valid;
    assign load_live = load_valid && !(flush || (drop_valid && drop_stream == load_stream));
    assign load_to_current = !current_valid && !next_valid;

    // DISTANCE CHECK OF THE NEXT EDGE
    // Both rooms are kept as wires, so that the taken bit chooses after the stream lookups and not
    // inside them. A descriptor line that starts at the triangle of the index line just emitted
    // goes whatever the lines ahead, so its room bits are registered set. A stream is loaded
    // without a pending partner, since one with a partner can always go and is never released.
    logic [2:0]            room_loaded;
    (* keep *) logic [2:0] room_free;
    (* keep *) logic [2:0] room_held;
    logic                  current_partner;        // the current stream's next line is a partner
    logic                  partner_free;
    logic                  partner_held;

    assign room_loaded = load_valid && load_to_current ? load_below : current_below;
    assign room_free = swap_free ? next_below : room_loaded;
    assign room_held = swap_held ? next_below : room_loaded;

    always_comb begin
        if (following.valid)
            partner_free = current_valid && current_room_ok ? current_step.partner : next_step.partner;
        else
            partner_free = current_partner && !swap_free && !current_dead;
        partner_held = current_partner && !swap_held && !current_dead;
    end

    always_ff @(posedge clk) begin
        current_room <= candidate_free ? room_free | {3{partner_free}} : room_held | {3{partner_held}};
        if (load_valid && !load_to_current)
            next_room <= load_below[0];
        else
            next_room <= next_below[0];
    end

    always_ff @(posedge clk) begin
        if (reset)
            current_partner <= 1'b0;
        else
            current_partner <= candidate_free ? partner_free : partner_held;
    end

    always_ff @(posedge clk) begin
        if (reset)
            current_allocated <= 1'b0;
        else
            current_allocated <= candidate_valid && candidate_current && outcome.allocated && !swap_free;
    end

    // VALID BITS
    logic current_valid_free;
    logic current_valid_held;
    logic candidate_current_held;

    always_comb begin
        if (swap_held || (load_live && load_to_current))
            current_valid_held = 1'b1;
        else if (current_dead)
            current_valid_held = 1'b0;
        else
            current_valid_held = current_valid;

        if (current_go)
            current_valid_free = !current_step.last;
        else if (emit_next_free)
            current_valid_free = !next_step.last;
        else if (swap_free)
            current_valid_free = 1'b1;
        else
            current_valid_free = current_valid_held;

        candidate_current_held = candidate_current && !candidate_dead && !swap_held;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            current_valid <= 1'b0;
            next_valid <= 1'b0;
            candidate_valid <= 1'b0;
            candidate_last <= 1'b0;
            candidate_current <= 1'b0;
        end else begin
            current_valid <= candidate_free ? current_valid_free : current_valid_held;

            if (swap)
                next_valid <= 1'b0;
            else if (load_live && !load_to_current)
                next_valid <= 1'b1;
            else if (next_dead)
                next_valid <= 1'b0;

            if (candidate_free) begin
                candidate_valid <= following.valid;
                candidate_current <= following.valid && !following_last;
                if (following.valid)
                    candidate_last <= following_last;
            end else begin
                candidate_valid <= !candidate_dead;
                candidate_current <= candidate_current_held;
            end
        end
    end

    // LANE REGISTERS
    logic lane_clock;

    pfu_clock_gate u_lane_gate (
        .clk        (clk),
        .enable     (load_valid | current_valid | next_valid | candidate_valid),
        .reset      (reset),
        .test_enable(scan_en),
        .gated_clk  (lane_clock)
    );

    walk_t loaded;

    always_comb begin
        loaded.stream = load_stream;
        loaded.generation = load_generation;
        loaded.format = load_format;
        loaded.index_line = load_index_line;
        loaded.index_done = load_index_done;
        loaded.index_left = load_index_left;
        loaded.descriptor_line = load_descriptor_line;
        loaded.descriptor_done = load_descriptor_done;
        loaded.descriptor_left = load_descriptor_left;
        loaded.descriptor_turn = load_descriptor_turn;
        loaded.lead = load_lead;
    end

    walk_t stepped;
    walk_t unstepped;

    assign stepped = current_valid && current_room_ok ? current_step.walk : next_step.walk;
    assign unstepped = load_valid && load_to_current ? loaded : current;

    always_ff @(posedge lane_clock) begin
        if (candidate_free && following.valid)
            current <= stepped;
        else if (swap)
            current <= next;
        else
            current <= unstepped;

        if (load_valid && !load_to_current)
            next <= loaded;

        if (candidate_free && following.valid)
            candidate_line <= following;
    end

    always_comb begin
        candidate = candidate_line;
        candidate.valid = candidate_valid;
    end

    // CHECKS
    // A stream goes back to the scheduler without a pending partner.
    assert property (@(posedge clk) disable iff (reset) !(release_valid && current_partner));

endmodule
