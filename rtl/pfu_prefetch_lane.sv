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

    // FILTER
    output candidate_t                        candidate,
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
    } walk_t;

    typedef struct packed {
        walk_t      walk;                  // pointers after the line
        candidate_t line;
        logic       last;
    } step_t;

    // NEXT LINE OF A STREAM
    // Index and descriptor lines alternate, index first, while both remain. Index lines wrap
    // in the line space of the format, descriptor lines in 27 bits.
    function automatic step_t step(input walk_t walk);
        step_t result;
        logic  descriptor_turn;
        logic [LINE_BITS-1:0] index_next;
        descriptor_turn = walk.index_left == '0
                          || (walk.descriptor_left != '0 && walk.index_done != 7'(walk.descriptor_done));
        index_next = walk.index_line + 1'b1;
        case (walk.format)
            FORMAT_8: index_next[29:28] = 2'b00;
            FORMAT_16: index_next[29] = 1'b0;
            default: ;
        endcase
        result.walk = walk;
        result.line.valid = 1'b1;
        result.line.kind = descriptor_turn ? KIND_DESCRIPTOR : KIND_INDEX;
        result.line.line = descriptor_turn ? LINE_BITS'(walk.descriptor_line) : walk.index_line;
        result.line.stream = walk.stream;
        result.line.generation = walk.generation;
        if (descriptor_turn) begin
            result.walk.descriptor_line = walk.descriptor_line + 1'b1;
            result.walk.descriptor_done = walk.descriptor_done + 1'b1;
            result.walk.descriptor_left = walk.descriptor_left - 1'b1;
            result.last = walk.descriptor_left == 6'd1 && walk.index_left == '0;
        end else begin
            result.walk.index_line = index_next;
            result.walk.index_done = walk.index_done + 1'b1;
            result.walk.index_left = walk.index_left - 1'b1;
            result.last = walk.index_left == 7'd1 && walk.descriptor_left == '0;
        end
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

    assign current_allowed = current_allocated ? current_room[1] : current_room[0];
    assign current_allowed_after = current_allocated ? current_room[2] : current_room[1];
    assign next_allowed = next_room;

    // EMISSION AND SWAP
    logic  candidate_free;
    logic  current_live;
    logic  next_live;
    logic  current_go;
    logic  next_go;
    logic  emit_current;
    logic  swap;
    logic  emit_next;
    step_t current_step;
    step_t next_step;

    assign candidate_free = !candidate_valid || outcome.taken;
    assign current_live = current_valid && !current_dead;
    assign next_live = next_valid && !next_dead;
    // A candidate of the current stream that allocates now counts one more line ahead from the
    // next edge on, so the following line must still fit below the distance.
    assign current_go = current_live && enable
                        && (candidate_valid && candidate_current && outcome.allocated ? current_allowed_after : current_allowed);
    assign next_go = next_live && enable && next_allowed;
    assign emit_current = candidate_free && current_go;

    // A stalled stream is handed back only when its candidate has left the lane, so a stream
    // never has lines in two lanes at once.
    assign swap = next_live && (!current_live || (candidate_free && !current_go && next_go));
    assign emit_next = swap && candidate_free && next_go;

    assign current_step = step(current);
    assign next_step = step(next);

    assign release_valid = swap && current_live;
    assign release_stream = current.stream;
    assign release_index_done = current.index_done;
    assign release_descriptor_done = current.descriptor_done;

    assign close_valid = candidate_valid && outcome.taken && candidate_last && !candidate_dead;
    assign close_stream = candidate_line.stream;

    // LOAD
    logic load_live;
    logic load_to_current;

    assign want_load = !next_valid;
    assign load_live = load_valid && !(flush || (drop_valid && drop_stream == load_stream));
    assign load_to_current = !current_valid && !next_valid;

    // DISTANCE CHECK OF THE NEXT EDGE
    always_ff @(posedge clk) begin
        if (swap)
            current_room <= next_below;
        else if (load_valid && load_to_current)
            current_room <= load_below;
        else
            current_room <= current_below;
        if (load_valid && !load_to_current)
            next_room <= load_below[0];
        else
            next_room <= next_below[0];
    end

    always_ff @(posedge clk) begin
        if (reset)
            current_allocated <= 1'b0;
        else
            current_allocated <= candidate_valid && candidate_current && outcome.allocated && !swap;
    end

    // VALID BITS
    always_ff @(posedge clk) begin
        if (reset) begin
            current_valid <= 1'b0;
            next_valid <= 1'b0;
            candidate_valid <= 1'b0;
            candidate_last <= 1'b0;
            candidate_current <= 1'b0;
        end else begin
            if (emit_current)
                current_valid <= !current_step.last;
            else if (emit_next)
                current_valid <= !next_step.last;
            else if (swap)
                current_valid <= 1'b1;
            else if (load_live && load_to_current)
                current_valid <= 1'b1;
            else if (current_dead)
                current_valid <= 1'b0;

            if (swap)
                next_valid <= 1'b0;
            else if (load_live && !load_to_current)
                next_valid <= 1'b1;
            else if (next_dead)
                next_valid <= 1'b0;

            if (emit_current || emit_next) begin
                candidate_valid <= 1'b1;
                candidate_last <= emit_current ? current_step.last : next_step.last;
                candidate_current <= emit_current ? !current_step.last : !next_step.last;
            end else if (candidate_free || candidate_dead) begin
                candidate_valid <= 1'b0;
                candidate_current <= 1'b0;
            end else if (swap) begin
                candidate_current <= 1'b0;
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
    end

    always_ff @(posedge lane_clock) begin
        if (emit_current)
            current <= current_step.walk;
        else if (emit_next)
            current <= next_step.walk;
        else if (swap)
            current <= next;
        else if (load_valid && load_to_current)
            current <= loaded;

        if (load_valid && !load_to_current)
            next <= loaded;

        if (emit_current)
            candidate_line <= current_step.line;
        else if (emit_next)
            candidate_line <= next_step.line;
    end

    always_comb begin
        candidate = candidate_line;
        candidate.valid = candidate_valid;
    end

endmodule
