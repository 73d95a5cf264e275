// Opens a stream for each good leaf and writes its line ranges into the stream-state file.
module pfu_stream_allocator
    import pfu_pkg::*;
(
    input  logic                                          clk,
    input  logic                                          reset,                // synchronous, from the core reset synchronizer

    // LEAF PORT
    input  logic                                          leaf_valid,
    output logic                                          leaf_ready,
    input  logic [127:0]                                  leaf_record,

    // CONFIGURATION
    input  logic                                          enable,
    input  logic                                          flush,

    // STREAM STATE FILE WRITE
    output logic                                          state_write_enable,
    output logic [STREAM_BITS-1:0]                        state_write_address,
    output logic [63:0]                                   state_write_data,     // {first index line, index lines, first descriptor line}

    // STREAM SLOTS
    output logic [STREAMS-1:0]                            stream_open,
    output logic [STREAMS-1:0][STREAM_GENERATION_BITS-1:0] stream_generation,
    input  logic [STREAMS-1:0]                            stream_close,         // last line taken by the filter
    input  logic [STREAMS-1:0]                            stream_activity,      // line emitted or use credited
    input  logic [STREAMS-1:0]                            stream_held,          // in a lane or on its way to one

    // OPENED STREAM
    output logic                                          open_valid,
    output logic [STREAM_BITS-1:0]                        open_stream,
    output logic [STREAMS-1:0]                            open_slots,           // open_stream as one bit per slot
    output logic [5:0]                                    open_descriptor_lines,
    output logic [1:0]                                    open_format,
    output logic [4:0]                                    open_offset,          // signed, offset of t0 in its index line less that of d0

    // COUNTER INCREMENTS
    output logic                                          leaf_increment,
    output logic                                          bad_leaf_increment
);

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

    // LEAF REGISTER
    logic        leaf_taken;
    logic        leaf_loaded;
    logic [31:0] first_triangle;
    logic [29:0] first_descriptor;
    logic [7:0]  triangles;
    logic [1:0]  format;

    assign leaf_taken = leaf_valid & leaf_ready;

    always_ff @(posedge clk) begin
        if (reset) begin
            leaf_ready <= 1'b0;
            leaf_loaded <= 1'b0;
        end else begin
            leaf_ready <= 1'b1;
            leaf_loaded <= leaf_taken;
        end
    end

    always_ff @(posedge clk) begin
        if (leaf_taken) begin
            first_triangle <= leaf_record[31:0];
            first_descriptor <= leaf_record[61:32];
            triangles <= leaf_record[69:62];
            format <= leaf_record[71:70];
        end
    end

    // LINE RANGES
    // The counts come from the offset inside the first line, so no 32-bit add is needed.
    logic                  bad_leaf;
    logic                  good_leaf;
    logic [LINE_BITS-1:0]  first_index_line;
    logic [3:0]            index_offset;
    logic [8:0]            index_span;
    logic [6:0]            index_lines;
    logic [8:0]            descriptor_span;
    logic [5:0]            descriptor_lines;

    assign bad_leaf = triangles == 8'd0 || format == FORMAT_RESERVED;
    assign good_leaf = leaf_loaded & !bad_leaf & enable & !flush;

    always_comb begin
        case (format)
            FORMAT_8: begin
                first_index_line = LINE_BITS'(first_triangle[31:4]);
                index_offset = first_triangle[3:0];
            end
            FORMAT_16: begin
                first_index_line = LINE_BITS'(first_triangle[31:3]);
                index_offset = {1'b0, first_triangle[2:0]};
            end
            default: begin
                first_index_line = first_triangle[31:2];
                index_offset = {2'b0, first_triangle[1:0]};
            end
        endcase
        index_span = 9'(index_offset) + 9'(triangles) - 9'd1;
        case (format)
            FORMAT_8: index_lines = 7'(index_span >> 4) + 7'd1;
            FORMAT_16: index_lines = 7'(index_span >> 3) + 7'd1;
            default: index_lines = 7'(index_span >> 2) + 7'd1;
        endcase
        descriptor_span = 9'(first_descriptor[2:0]) + 9'(triangles) - 9'd1;
        descriptor_lines = 6'(descriptor_span >> 3) + 6'd1;
    end

    // SLOT CHOICE
    // With every slot open, the victim is an open stream whose recent bit is clear. The recent
    // bits are cleared together once every open stream has one, so they approximate LRU.
    // Streams that no lane holds go first, because dropping a loaded stream wastes its lane.
    // The victim is chosen a cycle ahead from the slot state of that cycle, leaving out the
    // victim offered to a loaded leaf, so only the search for a free slot is in the leaf's cycle.
    logic [STREAMS-1:0]     recent;
    logic [STREAMS-1:0]     free_slots;
    logic [STREAMS-1:0]     offered;
    logic [STREAMS-1:0]     stale_slots;
    logic [STREAMS-1:0]     idle_slots;
    logic [STREAMS-1:0]     stale_idle_slots;
    logic [STREAM_BITS-1:0] victim;
    logic [STREAM_BITS-1:0] slot;
    logic [STREAMS-1:0]     slot_mask;

    always_comb begin
        offered = '0;
        offered[victim] = leaf_loaded;
    end

    assign free_slots = ~stream_open;
    assign stale_slots = stream_open & ~recent & ~offered;
    assign idle_slots = stream_open & ~stream_held & ~offered;
    assign stale_idle_slots = stale_slots & ~stream_held;

    always_ff @(posedge clk) begin
        if (reset)
            victim <= '0;
        else if (|stale_idle_slots)
            victim <= lowest(stale_idle_slots);
        else if (|idle_slots)
            victim <= lowest(idle_slots);
        else
            victim <= lowest(stale_slots);
    end

    always_comb begin
        slot = |free_slots ? lowest(free_slots) : victim;
        slot_mask = '0;
        slot_mask[slot] = good_leaf;
    end

    // SLOT STATE
    logic [STREAMS-1:0] recent_next;
    logic               all_recent;

    assign recent_next = recent | stream_activity | slot_mask;
    assign all_recent = ((recent | stream_activity) & stream_open) == stream_open;

    always_ff @(posedge clk) begin
        if (reset) begin
            stream_open <= '0;
            stream_generation <= '0;
            recent <= '0;
        end else begin
            if (flush)
                stream_open <= '0;
            else
                stream_open <= (stream_open & ~stream_close) | slot_mask;
            if (good_leaf)
                stream_generation[slot] <= stream_generation[slot] + 1'b1;
            if (all_recent)
                recent <= slot_mask;
            else
                recent <= recent_next;
        end
    end

    // STATE WRITE AND OPEN EVENT
    always_ff @(posedge clk) begin
        if (reset) begin
            state_write_enable <= 1'b0;
            open_valid <= 1'b0;
            open_slots <= '0;
            leaf_increment <= 1'b0;
            bad_leaf_increment <= 1'b0;
        end else begin
            state_write_enable <= good_leaf;
            open_valid <= good_leaf;
            open_slots <= slot_mask;
            leaf_increment <= good_leaf;
            bad_leaf_increment <= leaf_loaded & bad_leaf;
        end
    end

    always_ff @(posedge clk) begin
        if (good_leaf) begin
            state_write_address <= slot;
            state_write_data <= {first_index_line, index_lines, first_descriptor[29:3]};
            open_stream <= slot;
            open_descriptor_lines <= descriptor_lines;
            open_format <= format;
            open_offset <= 5'(index_offset) - 5'(first_descriptor[2:0]);
        end
    end

endmodule
