// Picks ready streams for the lanes and keeps each stream's pointers, lines ahead and distance.
module pfu_stream_scheduler
    import pfu_pkg::*;
(
    input  logic                                            clk,
    input  logic                                            reset,                // synchronous, from the core reset synchronizer
    input  logic                                            scan_en,

    // CONFIGURATION
    input  logic                                            enable,
    input  logic [2:0]                                      distance_max,
    input  logic                                            flush,
    input  logic                                            credit_available,     // either request port has a credit

    // STREAM SLOTS
    input  logic [STREAMS-1:0]                              stream_open,
    input  logic [STREAMS-1:0][STREAM_GENERATION_BITS-1:0]  stream_generation,
    input  logic                                            open_valid,
    input  logic [STREAM_BITS-1:0]                          open_stream,
    input  logic [STREAMS-1:0]                              open_slots,           // open_stream as one bit per slot
    input  logic [5:0]                                      open_descriptor_lines,
    input  logic [1:0]                                      open_format,
    input  logic [4:0]                                      open_offset,          // signed, offset of t0 in its index line less that of d0
    output logic [STREAMS-1:0]                              stream_close,
    output logic [STREAMS-1:0]                              stream_activity,
    output logic [STREAMS-1:0][2:0]                         stream_distance,      // capped by distance_max
    output logic [STREAMS-1:0]                              stream_held,

    // STREAM STATE FILE READ
    output logic                                            state_read_enable,
    output logic [STREAM_BITS-1:0]                          state_read_address,
    input  logic [63:0]                                     state_read_data,

    // LANE LOAD
    input  logic [LANES-1:0]                                lane_want_load,
    output logic [LANES-1:0]                                lane_load_valid,
    output logic [STREAM_BITS-1:0]                          load_stream,
    output logic [STREAM_GENERATION_BITS-1:0]               load_generation,
    output logic [1:0]                                      load_format,
    output logic [LINE_BITS-1:0]                            load_index_line,
    output logic [6:0]                                      load_index_done,
    output logic [6:0]                                      load_index_left,
    output logic [26:0]                                     load_descriptor_line,
    output logic [5:0]                                      load_descriptor_done,
    output logic [5:0]                                      load_descriptor_left,
    output logic                                            load_descriptor_turn,
    output logic [5:0]                                      load_lead,

    // LANE DISTANCE CHECK
    input  logic [LANES-1:0][STREAM_BITS-1:0]               lane_current_stream,
    input  logic [LANES-1:0][STREAM_BITS-1:0]               lane_next_stream,
    output logic [LANES-1:0][2:0]                           lane_current_below,   // bit k: lines ahead + k below the distance at the next edge
    output logic [LANES-1:0][2:0]                           lane_next_below,
    output logic [2:0]                                      load_below,

    // LANE RELEASE AND CLOSE
    input  logic [LANES-1:0]                                lane_release_valid,
    input  logic [LANES-1:0][STREAM_BITS-1:0]               lane_release_stream,
    input  logic [LANES-1:0][6:0]                           lane_release_index_done,
    input  logic [LANES-1:0][5:0]                           lane_release_descriptor_done,
    input  logic [LANES-1:0]                                lane_close_valid,
    input  logic [LANES-1:0][STREAM_BITS-1:0]               lane_close_stream,
    input  logic [LANES-1:0]                                lane_closing,         // a close needs it, early in the cycle

    // FILTER
    input  candidate_t                                      candidate [LANES],
    input  candidate_outcome_t                              outcome [LANES],

    // STREAM EVENTS
    input  stream_event_t                                   first_use_event [8],
    input  stream_event_t                                   eviction_event [2],

    // COUNTER INCREMENT
    output logic [3:0]                                      event_overflow_increment
);

    localparam int EVENTS = 10;            // eight first uses, then two evictions
    localparam int FIRST_USES = 8;
    localparam int QUEUE = 8;
    localparam int USE_BITS = 11;
    localparam int COUNT_BITS = 10;        // R saturates at 1023; a window holds at most 1,024 allocations of a stream, and both give the same level

    // LOWEST SET BIT
    // Two levels of eight keep the 64-bit search shallow.
    function automatic logic [2:0] first_of_eight(input logic [7:0] bits);
        logic [2:0] number;
        number = '0;
        for (int b = 7; b >= 0; b--)
            if (bits[b])
                number = 3'(b);
        first_of_eight = number;
    endfunction

    function automatic logic [STREAM_BITS-1:0] lowest(input logic [STREAMS-1:0] bits);
        logic [7:0] group_any;
        logic [2:0] group;
        logic [7:0] members;
        for (int g = 0; g < 8; g++)
            group_any[g] = |bits[8*g +: 8];
        group = first_of_eight(group_any);
        members = bits[8*group +: 8];
        lowest = {group, first_of_eight(members)};
    endfunction

    // Distance from the share of allocated lines that lookups used.
    function automatic logic [2:0] level(input logic [15:0] used, input logic [15:0] allocated);
        logic [18:0] u;
        logic [18:0] r;
        u = 19'(used);
        r = 19'(allocated);
        if ((u << 2) >= r + (r << 1))
            level = 3'd7;
        else if ((u << 1) >= r)
            level = 3'd5;
        else if ((u << 2) >= r)
            level = 3'd3;
        else if ((u << 3) >= r)
            level = 3'd2;
        else if ((u << 4) >= r)
            level = 3'd1;
        else
            level = 3'd0;
    endfunction

    // PER-STREAM STATE
    logic [STREAMS-1:0]                  held;              // in a lane or on its way to one
    logic [STREAMS-1:0][6:0]             index_emitted;
    logic [STREAMS-1:0][5:0]             descriptor_emitted;
    logic [STREAMS-1:0][5:0]             descriptor_lines;
    logic [STREAMS-1:0][1:0]             format;
    logic [STREAMS-1:0][4:0]             offset;            // signed, see open_offset
    logic [STREAMS-1:0][3:0]             lines_ahead;       // up to 8, the distance and a partner line
    logic [STREAMS-1:0][2:0]             distance;
    logic [STREAMS-1:0]                  whole_window;      // open since the window began
    logic [STREAMS-1:0]                  eligible;          // open for the whole window that just ended
    logic [STREAMS-1:0]                  ahead_clear;       // no first use in the window that just ended
    logic                                stale_valid;       // the sweep's stream had no first use
    logic [STREAMS-1:0][COUNT_BITS-1:0]  allocated;         // R of the current window
    logic [STREAMS-1:0][COUNT_BITS-1:0]  allocated_last;    // R of the window that just ended

    logic [STREAMS-1:0]                opened;
    logic [STREAMS-1:0]                allocation;          // registered filter outcome, per stream
    logic [LANES-1:0]                  outcome_allocated;
    logic [LANES-1:0]                  outcome_taken;
    logic [LANES-1:0][STREAM_BITS-1:0] outcome_stream;

    assign stream_held = held;

    assign opened = open_slots;

    // DISTANCE CHECK FOR READY
    logic [STREAMS-1:0] allowed;

    always_comb begin
        for (int s = 0; s < STREAMS; s++) begin
            stream_distance[s] = distance[s] < distance_max ? distance[s] : distance_max;
            allowed[s] = 5'(lines_ahead[s]) + 5'(allocation[s]) < 5'(stream_distance[s]);
        end
    end

    // PICK
    // Round-robin over ready streams, one load a cycle, to the lowest lane that wants one.
    logic [STREAMS-1:0]     ready;
    logic [STREAMS-1:0]     ready_above;
    logic [STREAM_BITS-1:0] pointer;
    logic [STREAM_BITS-1:0] pick;
    logic [LANES-1:0]       load_pending;
    logic [LANES-1:0]       lane_free;
    logic [LANES-1:0]       lane_pick;
    logic                   pick_valid;

    // The distance part of ready is registered to keep the distance check out of the pick. A stream
    // that no lane holds gains no lines ahead, so the register is stale only after a window sweep,
    // and the lane checks the distance again before it emits.
    logic [STREAMS-1:0] allowed_open;

    always_ff @(posedge clk) begin
        if (reset)
            allowed_open <= '0;
        else
            allowed_open <= stream_open & allowed;
    end

    always_comb begin
        ready = stream_open & allowed_open & ~held & ~opened;
        for (int s = 0; s < STREAMS; s++)
            ready_above[s] = ready[s] && STREAM_BITS'(s) >= pointer;
        pick = |ready_above ? lowest(ready_above) : lowest(ready);
        lane_free = lane_want_load & ~load_pending;
        lane_pick = lane_free & (~lane_free + 1'b1);
        pick_valid = enable && !flush && |ready && |lane_free;
    end

    // LOAD PIPELINE
    // Stage 1 addresses the state file, stage 2 takes its data and the pointers, stage 3
    // presents the load to the lane. A stream replaced or flushed on the way is dropped.
    logic                   read_valid;
    logic [STREAM_BITS-1:0] read_stream;
    logic [LANES-1:0]       read_lane;
    logic                   data_valid;
    logic [STREAM_BITS-1:0] data_stream;
    logic [LANES-1:0]       data_lane;
    logic                   read_kill;
    logic                   data_kill;

    assign read_kill = flush || (open_valid && open_stream == read_stream);
    assign data_kill = flush || (open_valid && open_stream == data_stream);
    assign state_read_enable = read_valid;
    assign state_read_address = read_stream;

    always_ff @(posedge clk) begin
        if (reset) begin
            read_valid <= 1'b0;
            data_valid <= 1'b0;
            lane_load_valid <= '0;
            pointer <= '0;
        end else begin
            read_valid <= pick_valid;
            data_valid <= read_valid && !read_kill;
            lane_load_valid <= data_valid && !data_kill ? data_lane : '0;
            if (pick_valid)
                pointer <= pick + 1'b1;
        end
    end

    // A picked stream is held, so its pointers cannot change before its load and are taken a
    // stage early, away from the state file's data.
    logic [STREAM_GENERATION_BITS-1:0] data_generation;
    logic [1:0]                        data_format;
    logic [6:0]                        data_index_done;
    logic [5:0]                        data_descriptor_done;
    logic [5:0]                        data_descriptor_lines;
    logic [4:0]                        data_offset;

    always_ff @(posedge clk) begin
        if (pick_valid) begin
            read_stream <= pick;
            read_lane <= lane_pick;
        end
        if (read_valid) begin
            data_stream <= read_stream;
            data_lane <= read_lane;
            data_generation <= stream_generation[read_stream];
            data_format <= format[read_stream];
            data_index_done <= index_emitted[read_stream];
            data_descriptor_done <= descriptor_emitted[read_stream];
            data_descriptor_lines <= descriptor_lines[read_stream];
            data_offset <= offset[read_stream];
        end
    end

    // A lane stays pending until its want_load shows the delivered load.
    always_ff @(posedge clk) begin
        if (reset || flush) begin
            load_pending <= '0;
        end else begin
            load_pending <= (load_pending & ~lane_load_valid & ~(read_valid && read_kill ? read_lane : '0)
                             & ~(data_valid && data_kill ? data_lane : '0))
                            | (pick_valid ? lane_pick : '0);
        end
    end

    // LOAD FIELDS
    // A stream keeps the counts i and d of its emitted index and descriptor lines. A new stream
    // starts with index line 0. After that the lane takes the lead 8d - Pi + o_I - o_D in
    // triangles, with P triangles an index line, and a negative lead puts the descriptor line
    // first. Of the state file's data only the index line count reaches the kind.
    logic [LINE_BITS-1:0] first_index_line;
    logic [6:0]           index_lines;
    logic [26:0]          first_descriptor_line;
    logic [LINE_BITS-1:0] index_line;
    logic [6:0]           index_left;
    logic [5:0]           descriptor_left;
    logic [10:0]          lead;
    logic                 descriptor_turn;

    assign first_index_line = state_read_data[63:34];
    assign index_lines = state_read_data[33:27];
    assign first_descriptor_line = state_read_data[26:0];

    always_comb begin
        logic [10:0] index_triangles;
        case (data_format)
            FORMAT_8: index_triangles = {data_index_done, 4'b0};
            FORMAT_16: index_triangles = {1'b0, data_index_done, 3'b0};
            default: index_triangles = {2'b0, data_index_done, 2'b0};
        endcase
        lead = {2'b0, data_descriptor_done, 3'b0} - index_triangles + {{6{data_offset[4]}}, data_offset};
        index_left = index_lines - data_index_done;
        descriptor_left = data_descriptor_lines - data_descriptor_done;
        descriptor_turn = data_index_done != '0
                          && (index_left == '0 || (descriptor_left != '0 && lead[10]));
        index_line = first_index_line + LINE_BITS'(data_index_done);
        case (data_format)
            FORMAT_8: index_line[29:28] = 2'b00;
            FORMAT_16: index_line[29] = 1'b0;
            default: ;
        endcase
    end

    always_ff @(posedge clk) begin
        if (data_valid) begin
            load_stream <= data_stream;
            load_generation <= data_generation;
            load_format <= data_format;
            load_index_line <= index_line;
            load_index_done <= data_index_done;
            load_index_left <= index_left;
            load_descriptor_line <= first_descriptor_line + 27'(data_descriptor_done);
            load_descriptor_done <= data_descriptor_done;
            load_descriptor_left <= descriptor_left;
            load_descriptor_turn <= descriptor_turn;
            load_lead <= lead[5:0];
        end
    end

    // ALLOCATIONS
    // The filter's outcome comes late in the cycle, so it is registered here and counted a cycle
    // later. The distance check adds the registered allocations to lines ahead meanwhile. A
    // candidate of a stream that is being replaced still reaches the filter and must not count
    // for the new stream in the same slot.
    logic [STREAMS-1:0]                emission;
    logic [2:0]                        allocations;

    always_ff @(posedge clk) begin
        if (reset) begin
            outcome_allocated <= '0;
            outcome_taken <= '0;
        end else begin
            for (int l = 0; l < LANES; l++) begin
                outcome_allocated[l] <= candidate[l].valid && outcome[l].allocated && !flush
                                        && !(open_valid && open_stream == candidate[l].stream);
                outcome_taken[l] <= candidate[l].valid && outcome[l].taken;
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int l = 0; l < LANES; l++)
            outcome_stream[l] <= candidate[l].stream;
    end

    // A flush or a replacement in this cycle clears the lines ahead of the stream anyway, so the
    // per-stream allocation leaves them out and only the window's sum takes them into account.
    always_comb begin
        allocation = '0;
        emission = '0;
        allocations = '0;
        for (int l = 0; l < LANES; l++) begin
            if (outcome_allocated[l])
                allocation[outcome_stream[l]] = 1'b1;
            if (outcome_allocated[l] && !flush && !(open_valid && open_stream == outcome_stream[l]))
                allocations = allocations + 1'b1;
            if (outcome_taken[l])
                emission[outcome_stream[l]] = 1'b1;
        end
    end

    // RELEASES AND CLOSES
    // A lane decides its release late in the cycle, so the release is registered and returns the
    // stream a cycle later. A release in the cycle of the stream's open event is dropped, as the
    // open wins.
    logic [LANES-1:0]                  returned;
    logic [LANES-1:0][STREAM_BITS-1:0] returned_stream;
    logic [LANES-1:0][6:0]             returned_index_done;
    logic [LANES-1:0][5:0]             returned_descriptor_done;

    always_ff @(posedge clk) begin
        if (reset || flush) begin
            returned <= '0;
        end else begin
            for (int l = 0; l < LANES; l++)
                returned[l] <= lane_release_valid[l] && !(open_valid && open_stream == lane_release_stream[l]);
        end
    end

    always_ff @(posedge clk) begin
        for (int l = 0; l < LANES; l++) begin
            returned_stream[l] <= lane_release_stream[l];
            returned_index_done[l] <= lane_release_index_done[l];
            returned_descriptor_done[l] <= lane_release_descriptor_done[l];
        end
    end

    logic [STREAMS-1:0] released;
    logic [STREAMS-1:0] picked;

    always_comb begin
        released = '0;
        stream_close = '0;
        picked = '0;
        for (int l = 0; l < LANES; l++) begin
            if (returned[l])
                released[returned_stream[l]] = 1'b1;
            if (lane_close_valid[l])
                stream_close[lane_close_stream[l]] = 1'b1;
        end
        picked[pick] = pick_valid;
    end

    always_ff @(posedge clk) begin
        if (reset || flush) begin
            held <= '0;
        end else begin
            held <= (held & ~released & ~stream_close & ~opened) | picked;
        end
    end

    always_ff @(posedge clk) begin
        for (int s = 0; s < STREAMS; s++) begin
            if (opened[s]) begin
                index_emitted[s] <= '0;
                descriptor_emitted[s] <= '0;
                descriptor_lines[s] <= open_descriptor_lines;
                format[s] <= open_format;
                offset[s] <= open_offset;
            end else begin
                for (int l = 0; l < LANES; l++) begin
                    if (returned[l] && returned_stream[l] == STREAM_BITS'(s)) begin
                        index_emitted[s] <= returned_index_done[l];
                        descriptor_emitted[s] <= returned_descriptor_done[l];
                    end
                end
            end
        end
    end

    // EVENT REGISTERS
    stream_event_t event_in [EVENTS];

    always_ff @(posedge clk) begin
        if (reset) begin
            for (int e = 0; e < EVENTS; e++)
                event_in[e] <= '0;
        end else begin
            for (int e = 0; e < FIRST_USES; e++)
                event_in[e] <= first_use_event[e];
            event_in[FIRST_USES] <= eviction_event[0];
            event_in[FIRST_USES+1] <= eviction_event[1];
        end
    end

    // EVENT MATCH
    // An event counts only for the open stream of its generation. The matched events are
    // registered before they are counted per stream, and the count is registered again, so the
    // decrement is applied two cycles later, which errs on the side of fewer candidates. A stream
    // opened meanwhile has no lines ahead yet, so a late decrement cannot reach one of its lines.
    logic [EVENTS-1:0]                       event_match;
    logic [STREAMS-1:0][3:0]                 event_count;
    logic [STREAMS-1:0][3:0]                 decrement;
    logic [FIRST_USES-1:0]                   credited;
    logic [FIRST_USES-1:0][STREAM_BITS-1:0]  credited_stream;
    logic [EVENTS-FIRST_USES-1:0]            evicted;
    logic [EVENTS-FIRST_USES-1:0][STREAM_BITS-1:0] evicted_stream;
    logic [FIRST_USES-1:0][2:0]              credited_rank;     // credited uses of lower number
    logic [3:0]                              credited_count;
    logic [STREAMS-1:0]                      use_activity;

    always_comb begin
        for (int e = 0; e < EVENTS; e++)
            event_match[e] = event_in[e].valid && stream_open[event_in[e].stream]
                             && stream_generation[event_in[e].stream] == event_in[e].generation;
    end

    // Each credited use learns its place in the use queue a cycle ahead.
    logic [FIRST_USES:0][3:0] match_rank;

    always_comb begin
        logic [3:0] count;
        count = '0;
        for (int e = 0; e < FIRST_USES; e++) begin
            match_rank[e] = count;
            count = count + 4'(event_match[e]);
        end
        match_rank[FIRST_USES] = count;
    end

    always_ff @(posedge clk) begin
        if (reset || flush) begin
            credited <= '0;
            evicted <= '0;
            credited_count <= '0;
        end else begin
            for (int e = 0; e < FIRST_USES; e++)
                credited[e] <= event_match[e];
            for (int e = FIRST_USES; e < EVENTS; e++)
                evicted[e-FIRST_USES] <= event_match[e];
            credited_count <= match_rank[FIRST_USES];
        end
    end

    always_ff @(posedge clk) begin
        for (int e = 0; e < FIRST_USES; e++) begin
            credited_stream[e] <= event_in[e].stream;
            credited_rank[e] <= match_rank[e][2:0];
        end
        for (int e = FIRST_USES; e < EVENTS; e++)
            evicted_stream[e-FIRST_USES] <= event_in[e].stream;
    end

    // PER-STREAM DECREMENT
    always_comb begin
        event_count = '0;
        for (int s = 0; s < STREAMS; s++) begin
            for (int e = 0; e < FIRST_USES; e++)
                if (credited[e] && credited_stream[e] == STREAM_BITS'(s))
                    event_count[s] = event_count[s] + 1'b1;
            for (int e = 0; e < EVENTS - FIRST_USES; e++)
                if (evicted[e] && evicted_stream[e] == STREAM_BITS'(s))
                    event_count[s] = event_count[s] + 1'b1;
        end
    end

    // LINES AHEAD GATE
    // Opens for an allocation, a use or eviction, a decrement still to clear, a flush, or an open
    // of a stream with lines ahead. Allocations are taken from the registered outcomes.
    logic [STREAMS-1:0] ahead_set;
    logic               ahead_change;
    logic               ahead_clock;

    always_comb begin
        for (int s = 0; s < STREAMS; s++)
            ahead_set[s] = lines_ahead[s] != '0;
        ahead_change = flush || |outcome_allocated || |credited || |evicted || |decrement
                       || |(opened & ahead_set) || stale_valid;
    end

    pfu_clock_gate u_ahead_gate (
        .clk        (clk),
        .enable     (ahead_change),
        .reset      (reset),
        .test_enable(scan_en),
        .gated_clk  (ahead_clock)
    );

    always_ff @(posedge ahead_clock) begin
        if (reset || flush) begin
            decrement <= '0;
        end else begin
            for (int s = 0; s < STREAMS; s++)
                decrement[s] <= event_count[s];
        end
    end

    always_comb begin
        use_activity = '0;
        for (int e = 0; e < FIRST_USES; e++)
            if (credited[e])
                use_activity[credited_stream[e]] = 1'b1;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            stream_activity <= '0;
        end else begin
            stream_activity <= emission | use_activity;
        end
    end

    // LINES AHEAD
    // A stream whose lines had no first use in a whole window starts counting again from its
    // allocation of that cycle, since lines that no lookup can use any more (a line whose partner
    // was evicted unused) would otherwise hold it for good. Decrements for the lines counted
    // before stop at 0.
    logic [STREAMS-1:0][3:0] ahead_next;

    always_comb begin
        for (int s = 0; s < STREAMS; s++) begin
            logic [4:0] total;
            total = 5'(lines_ahead[s]) + 5'(allocation[s]);
            if (ahead_clear[s])
                ahead_next[s] = 4'(allocation[s]);
            else if (total <= 5'(decrement[s]))
                ahead_next[s] = '0;
            else if (total - 5'(decrement[s]) > 5'd15)
                ahead_next[s] = 4'd15;
            else
                ahead_next[s] = 4'(total - 5'(decrement[s]));
        end
    end

    always_ff @(posedge ahead_clock) begin
        if (reset || flush) begin
            lines_ahead <= '0;
        end else begin
            for (int s = 0; s < STREAMS; s++) begin
                if (opened[s])
                    lines_ahead[s] <= '0;
                else
                    lines_ahead[s] <= ahead_next[s];
            end
        end
    end

    // WINDOW
    logic [9:0]  window_cycles;
    logic        window_end;
    logic        window_parity;
    logic [13:0] window_used;
    logic [12:0] window_allocated;
    logic [2:0]  start_level;
    logic [3:0]  used_now;
    logic        window_closed;
    logic [13:0] closed_used;
    logic [12:0] closed_allocated;

    assign window_end = &window_cycles;

    assign used_now = credited_count;

    always_ff @(posedge clk) begin
        if (reset) begin
            window_cycles <= '0;
            window_parity <= 1'b0;
            window_used <= '0;
            window_allocated <= '0;
            window_closed <= 1'b0;
            start_level <= 3'd4;
        end else begin
            window_cycles <= window_cycles + 1'b1;
            window_closed <= window_end;
            // The start level follows a cycle after the window end, to keep the level out of
            // the cycle that adds the last counts.
            if (window_closed) begin
                if (closed_allocated != '0 || closed_used != '0)
                    start_level <= level(16'(closed_used), 16'(closed_allocated));
                else
                    start_level <= 3'd4;
            end
            if (window_end) begin
                window_parity <= !window_parity;
                window_used <= '0;
                window_allocated <= '0;
            end else begin
                window_used <= window_used + 14'(used_now);
                window_allocated <= window_allocated + 13'(allocations);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (window_end) begin
            closed_used <= window_used + 14'(used_now);
            closed_allocated <= window_allocated + 13'(allocations);
        end
    end

    // PER-STREAM ALLOCATION COUNTS
    logic count_clock;

    pfu_clock_gate u_count_gate (
        .clk        (clk),
        .enable     (window_end || |outcome_allocated),
        .reset      (reset),
        .test_enable(scan_en),
        .gated_clk  (count_clock)
    );

    always_ff @(posedge count_clock) begin
        if (reset) begin
            allocated <= '0;
            allocated_last <= '0;
        end else begin
            for (int s = 0; s < STREAMS; s++) begin
                if (window_end) begin
                    allocated[s] <= '0;
                    allocated_last[s] <= &allocated[s] ? allocated[s] : allocated[s] + COUNT_BITS'(allocation[s]);
                end else if (allocation[s] && !(&allocated[s])) begin
                    allocated[s] <= allocated[s] + 1'b1;
                end
            end
        end
    end

    // An open or a close clears only the flags of its own stream. The close is taken from the
    // lanes' registered last candidates, since the close itself waits for the filter.
    logic [STREAMS-1:0] window_flagged;
    logic               window_change;
    logic               window_clock;

    always_comb begin
        window_flagged = whole_window | eligible;
        window_change = flush || window_end || |(opened & window_flagged);
        for (int l = 0; l < LANES; l++)
            window_change = window_change || (lane_closing[l] && window_flagged[lane_close_stream[l]]);
    end

    pfu_clock_gate u_window_gate (
        .clk        (clk),
        .enable     (window_change),
        .reset      (reset),
        .test_enable(scan_en),
        .gated_clk  (window_clock)
    );

    always_ff @(posedge window_clock) begin
        if (reset || flush) begin
            whole_window <= '0;
            eligible <= '0;
        end else if (window_end) begin
            whole_window <= stream_open & ~opened & ~stream_close;
            eligible <= stream_open & whole_window & ~opened & ~stream_close;
        end else begin
            whole_window <= whole_window & ~opened & ~stream_close;
            eligible <= eligible & ~opened & ~stream_close;
        end
    end

    // USE QUEUE
    // Credited first uses wait here for their turn at the usefulness file. Those that find
    // the queue full are lost and counted; lines ahead never depend on this queue.
    logic [QUEUE-1:0][STREAM_BITS-1:0] queue;
    logic [2:0]                        queue_head;
    logic [2:0]                        queue_tail;
    logic [3:0]                        queue_count;
    logic                              queue_pop;
    logic [3:0]                        queue_room;
    logic [3:0]                        queue_push;
    logic [4:0]                        queue_total;         // before uses are lost

    // The count is formed without the clipped push, which waits for the room.
    always_comb begin
        queue_room = 4'(QUEUE) - queue_count + 4'(queue_pop);
        queue_push = used_now > queue_room ? queue_room : used_now;
        queue_total = 5'(queue_count) + 5'(used_now) - 5'(queue_pop);
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            queue_head <= '0;
            queue_tail <= '0;
            queue_count <= '0;
            event_overflow_increment <= '0;
        end else begin
            queue_head <= queue_head + 3'(queue_pop);
            queue_tail <= queue_tail + 3'(queue_push);
            queue_count <= queue_total > 5'(QUEUE) ? 4'(QUEUE) : 4'(queue_total);
            event_overflow_increment <= used_now - queue_push;
        end
    end

    logic [FIRST_USES-1:0]       queue_accept;
    logic [FIRST_USES-1:0][2:0]  queue_slot;

    always_comb begin
        for (int e = 0; e < FIRST_USES; e++) begin
            queue_accept[e] = credited[e] && 4'(credited_rank[e]) < queue_room;
            queue_slot[e] = queue_tail + credited_rank[e];
        end
    end

    always_ff @(posedge clk) begin
        for (int e = 0; e < FIRST_USES; e++)
            if (queue_accept[e])
                queue[queue_slot[e]] <= credited_stream[e];
    end

    // USEFULNESS FILE
    // Entry: {parity of its window, U of that window, U of the window before}. One read-modify-write
    // a cycle, for a queued use or for the sweep that follows each window end.
    localparam int ENTRY_USED = USE_BITS;
    localparam int USEFULNESS_BITS = 2 * ENTRY_USED + 1;

    logic                   sweep_pending;
    logic [STREAM_BITS-1:0] sweep_stream;
    logic                   sweep_turn;
    logic                   operation_valid;
    logic                   operation_sweep;
    logic [STREAM_BITS-1:0] operation_stream;

    always_comb begin
        queue_pop = queue_count != '0 && (!sweep_pending || sweep_turn);
        operation_valid = queue_pop || sweep_pending;
        operation_sweep = !queue_pop;
        operation_stream = queue_pop ? queue[queue_head] : sweep_stream;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            sweep_pending <= 1'b0;
            sweep_stream <= '0;
            sweep_turn <= 1'b0;
        end else begin
            if (window_end) begin
                sweep_pending <= 1'b1;
                sweep_stream <= '0;
            end else if (sweep_pending && operation_sweep) begin
                sweep_pending <= sweep_stream != STREAM_BITS'(STREAMS - 1);
                sweep_stream <= sweep_stream + 1'b1;
            end
            if (sweep_pending && queue_count != '0)
                sweep_turn <= !sweep_turn;
        end
    end

    logic                   update_valid;
    logic                   update_sweep;
    logic [STREAM_BITS-1:0] update_stream;
    logic                   written_valid;
    logic [STREAM_BITS-1:0] written_stream;
    logic [USEFULNESS_BITS-1:0] written_data;
    logic [STREAMS-1:0]     entry_valid;
    logic [63:0]            usefulness_read;
    logic [63:0]            usefulness_entry;
    logic [63:0]            usefulness_write;
    logic                   entry_parity;
    logic [ENTRY_USED-1:0]  entry_used;
    logic [ENTRY_USED-1:0]  entry_used_before;
    logic [ENTRY_USED-1:0]  window_use;

    pfu_regfile_64x64 u_usefulness (
        .clk          (clk),
        .read_enable  (operation_valid),
        .read_address (operation_stream),
        .read_data    (usefulness_read),
        .write_enable (update_valid),
        .write_address(update_stream),
        .write_data   (usefulness_write),
        .write_mask   ({64{1'b1}})
    );

    always_ff @(posedge clk) begin
        if (reset) begin
            update_valid <= 1'b0;
            written_valid <= 1'b0;
        end else begin
            update_valid <= operation_valid;
            written_valid <= update_valid;
        end
    end

    // An entry is set once after reset, so the gate opens only for its first write.
    logic entry_clock;

    pfu_clock_gate u_entry_gate (
        .clk        (clk),
        .enable     (update_valid && !entry_valid[update_stream]),
        .reset      (reset),
        .test_enable(scan_en),
        .gated_clk  (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
        if (reset)
            entry_valid <= '0;
        else if (update_valid)
            entry_valid[update_stream] <= 1'b1;
    end

    always_ff @(posedge clk) begin
        if (operation_valid) begin
            update_sweep <= operation_sweep;
            update_stream <= operation_stream;
        end
        if (update_valid) begin
            written_stream <= update_stream;
            written_data <= usefulness_write[USEFULNESS_BITS-1:0];
        end
    end

    // The file has not yet stored the previous cycle's write when it is read again, so that
    // entry is taken from the write register.
    always_comb begin
        if (written_valid && written_stream == update_stream)
            usefulness_entry = 64'(written_data);
        else if (entry_valid[update_stream])
            usefulness_entry = usefulness_read;
        else
            usefulness_entry = '0;
        entry_parity = usefulness_entry[2*ENTRY_USED];
        entry_used = usefulness_entry[2*ENTRY_USED-1:ENTRY_USED];
        entry_used_before = usefulness_entry[ENTRY_USED-1:0];
        window_use = entry_parity == window_parity ? entry_used_before : entry_used;
        usefulness_write = '0;
        usefulness_write[2*ENTRY_USED] = window_parity;
        if (update_sweep) begin
            usefulness_write[2*ENTRY_USED-1:ENTRY_USED] = entry_parity == window_parity ? entry_used : '0;
            usefulness_write[ENTRY_USED-1:0] = window_use;
        end else if (entry_parity == window_parity && usefulness_entry != '0) begin
            usefulness_write[2*ENTRY_USED-1:ENTRY_USED] = &entry_used ? entry_used : entry_used + 1'b1;
            usefulness_write[ENTRY_USED-1:0] = entry_used_before;
        end else begin
            usefulness_write[2*ENTRY_USED-1:ENTRY_USED] = ENTRY_USED'(1);
            usefulness_write[ENTRY_USED-1:0] = entry_used;
        end
    end

    // SWEEP LEVEL
    logic                   level_valid;
    logic [STREAM_BITS-1:0] level_stream;
    logic [ENTRY_USED-1:0]  level_used;
    logic [COUNT_BITS-1:0]  level_allocated;
    logic [2:0]             sweep_level;

    always_ff @(posedge clk) begin
        if (reset) begin
            level_valid <= 1'b0;
        end else begin
            level_valid <= update_valid && update_sweep && eligible[update_stream];
        end
    end

    always_ff @(posedge clk) begin
        if (update_valid) begin
            level_stream <= update_stream;
            level_used <= window_use;
            level_allocated <= allocated_last[update_stream];
        end
    end

    assign sweep_level = level(16'(level_used), 16'(level_allocated));

    // The level is registered once more before it is stored, to keep the level compares out of
    // the lanes' distance check, which reads the distance of the next edge. A stream with neither
    // uses nor allocations in the window keeps its distance. A use with no allocation gives 7, so
    // a stream at distance 0 starts again once one of its lines is used.
    logic                   new_level_valid;
    logic [STREAM_BITS-1:0] new_level_stream;
    logic [2:0]             new_level;

    always_ff @(posedge clk) begin
        if (reset) begin
            new_level_valid <= 1'b0;
            stale_valid <= 1'b0;
        end else begin
            new_level_valid <= level_valid && (level_used != '0 || level_allocated != '0);
            stale_valid <= level_valid && level_used == '0;
        end
    end

    // A stream with no first use in the window clears its lines ahead in the cycle in which a
    // new level would be stored.
    always_comb begin
        for (int s = 0; s < STREAMS; s++)
            ahead_clear[s] = stale_valid && new_level_stream == STREAM_BITS'(s) && eligible[s];
    end

    always_ff @(posedge clk) begin
        if (level_valid) begin
            new_level_stream <= level_stream;
            new_level <= sweep_level;
        end
    end

    // DISTANCE
    logic [2:0] open_level;

    assign open_level = credit_available && start_level == 3'd0 ? 3'd1 : start_level;

    logic [STREAMS-1:0][2:0] distance_next;

    always_comb begin
        for (int s = 0; s < STREAMS; s++) begin
            if (opened[s])
                distance_next[s] = open_level;
            else if (new_level_valid && new_level_stream == STREAM_BITS'(s) && eligible[s])
                distance_next[s] = new_level;
            else
                distance_next[s] = distance[s];
        end
    end

    logic distance_clock;

    pfu_clock_gate u_distance_gate (
        .clk        (clk),
        .enable     (|opened || (new_level_valid && eligible[new_level_stream])),
        .reset      (reset),
        .test_enable(scan_en),
        .gated_clk  (distance_clock)
    );

    always_ff @(posedge distance_clock) begin
        if (reset)
            distance <= '0;
        else
            distance <= distance_next;
    end

    // DISTANCE CHECK FOR THE LANES
    // The lanes register the check of each stream they may hold at the next edge, made from the
    // next lines ahead and distance, so no per-stream lookup is left in their cycle. The lane adds
    // its own allocation of that edge. The cap therefore takes effect a cycle after DISTANCE_MAX
    // is written, and a flushed or replaced stream is dropped by its lane anyway.
    // The distance of a stream opened in this cycle is left out for the same reason.
    logic [STREAMS-1:0][2:0] below_next;

    always_comb begin
        for (int s = 0; s < STREAMS; s++) begin
            logic [2:0] stored;
            logic [2:0] cap;
            stored = new_level_valid && new_level_stream == STREAM_BITS'(s) && eligible[s] ? new_level : distance[s];
            cap = stored < distance_max ? stored : distance_max;
            for (int k = 0; k < 3; k++)
                below_next[s][k] = 5'(ahead_next[s]) + 5'(k) < 5'(cap);
        end
        for (int l = 0; l < LANES; l++) begin
            lane_current_below[l] = below_next[lane_current_stream[l]];
            lane_next_below[l] = below_next[lane_next_stream[l]];
        end
        load_below = below_next[load_stream];
    end

endmodule
