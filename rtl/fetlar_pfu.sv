// Index and micromap prefetch unit of one ray-tracing core.
module fetlar_pfu
    import pfu_pkg::*;
(
    // CLOCKS AND RESETS
    input  logic         clk,
    input  logic         rst_n,
    input  logic         pclk,
    input  logic         presetn,

    // TEST
    input  logic         scan_en,
    input  logic [15:0]  scan_in,
    output logic [15:0]  scan_out,

    // LEAF PORT
    input  logic         leaf_valid,
    output logic         leaf_ready,
    input  logic [127:0] leaf_record,

    // LOOKUP PORTS
    input  logic         lookup0_valid,
    output logic         lookup0_ready,
    input  logic [63:0]  lookup0_query,
    output logic         lookup0_result_valid,
    output logic [160:0] lookup0_result,
    input  logic         lookup1_valid,
    output logic         lookup1_ready,
    input  logic [63:0]  lookup1_query,
    output logic         lookup1_result_valid,
    output logic [160:0] lookup1_result,
    input  logic         lookup2_valid,
    output logic         lookup2_ready,
    input  logic [63:0]  lookup2_query,
    output logic         lookup2_result_valid,
    output logic [160:0] lookup2_result,
    input  logic         lookup3_valid,
    output logic         lookup3_ready,
    input  logic [63:0]  lookup3_query,
    output logic         lookup3_result_valid,
    output logic [160:0] lookup3_result,

    // L1 REQUEST PORTS
    output logic         l1_request0_valid,
    output logic [47:0]  l1_request0_line,
    output logic [7:0]   l1_request0_tag,
    input  logic         l1_request0_credit,
    output logic         l1_request1_valid,
    output logic [47:0]  l1_request1_line,
    output logic [7:0]   l1_request1_tag,
    input  logic         l1_request1_credit,

    // L1 FILL PORT
    input  logic         l1_fill_valid,
    output logic         l1_fill_ready,
    input  logic [7:0]   l1_fill_tag,
    input  logic [511:0] l1_fill_data,

    // NODE-RETURN BUS
    input  logic         node_return_in_valid,
    input  logic [575:0] node_return_in_data,
    output logic         node_return_out_valid,
    output logic [575:0] node_return_out_data,

    // APB
    input  logic         apb_psel,
    input  logic         apb_penable,
    input  logic         apb_pwrite,
    input  logic [11:0]  apb_paddr,
    input  logic [31:0]  apb_pwdata,
    output logic [31:0]  apb_prdata,
    output logic         apb_pready,
    output logic         apb_pslverr
);

    // RESETS
    logic reset;
    logic apb_reset;

    pfu_reset_synchronizer u_core_reset_sync (
        .clk    (clk),
        .reset_n(rst_n),
        .reset  (reset)
    );

    pfu_reset_synchronizer u_apb_reset_sync (
        .clk    (pclk),
        .reset_n(presetn),
        .reset  (apb_reset)
    );

    // Scan insertion replaces this tie with the chains.
    assign scan_out = '0;

    // CONFIGURATION
    logic                    enable;
    logic [2:0]              distance_max;
    logic [ADDRESS_BITS-1:0] index_pool_base;
    logic [ADDRESS_BITS-1:0] descriptor_pool_base;
    logic                    flush;

    // STREAM ALLOCATOR
    logic                                          state_write_enable;
    logic [STREAM_BITS-1:0]                        state_write_address;
    logic [63:0]                                   state_write_data;
    logic [STREAMS-1:0]                            stream_open;
    logic [STREAMS-1:0][STREAM_GENERATION_BITS-1:0] stream_generation;
    logic [STREAMS-1:0]                            stream_close;
    logic [STREAMS-1:0]                            stream_activity;
    logic [STREAMS-1:0]                            stream_held;
    logic [STREAMS-1:0][2:0]                       stream_distance;
    logic                                          open_valid;
    logic [STREAM_BITS-1:0]                        open_stream;
    logic [STREAMS-1:0]                            open_slots;
    logic [5:0]                                    open_descriptor_lines;
    logic [1:0]                                    open_format;
    logic [4:0]                                    open_offset;
    logic                                          leaf_increment;
    logic                                          bad_leaf_increment;

    pfu_stream_allocator u_stream_allocator (
        .clk                  (clk),
        .reset                (reset),
        .leaf_valid           (leaf_valid),
        .leaf_ready           (leaf_ready),
        .leaf_record          (leaf_record),
        .enable               (enable),
        .flush                (flush),
        .state_write_enable   (state_write_enable),
        .state_write_address  (state_write_address),
        .state_write_data     (state_write_data),
        .stream_open          (stream_open),
        .stream_generation    (stream_generation),
        .stream_close         (stream_close),
        .stream_activity      (stream_activity),
        .stream_held          (stream_held),
        .open_valid           (open_valid),
        .open_stream          (open_stream),
        .open_slots           (open_slots),
        .open_descriptor_lines(open_descriptor_lines),
        .open_format          (open_format),
        .open_offset          (open_offset),
        .leaf_increment       (leaf_increment),
        .bad_leaf_increment   (bad_leaf_increment)
    );

    // STREAM STATE FILE
    logic                   state_read_enable;
    logic [STREAM_BITS-1:0] state_read_address;
    logic [63:0]            state_read_data;

    pfu_regfile_64x64 u_stream_state (
        .clk          (clk),
        .read_enable  (state_read_enable),
        .read_address (state_read_address),
        .read_data    (state_read_data),
        .write_enable (state_write_enable),
        .write_address(state_write_address),
        .write_data   (state_write_data),
        .write_mask   ({64{1'b1}})
    );

    // STREAM SCHEDULER
    logic                                     credit_available;
    logic [LANES-1:0]                         lane_want_load;
    logic [LANES-1:0]                         lane_load_valid;
    logic [STREAM_BITS-1:0]                   load_stream;
    logic [STREAM_GENERATION_BITS-1:0]        load_generation;
    logic [1:0]                               load_format;
    logic [LINE_BITS-1:0]                     load_index_line;
    logic [6:0]                               load_index_done;
    logic [6:0]                               load_index_left;
    logic [26:0]                              load_descriptor_line;
    logic [5:0]                               load_descriptor_done;
    logic [5:0]                               load_descriptor_left;
    logic                                     load_descriptor_turn;
    logic [5:0]                               load_lead;
    logic [LANES-1:0][STREAM_BITS-1:0]        lane_current_stream;
    logic [LANES-1:0][STREAM_BITS-1:0]        lane_next_stream;
    logic [LANES-1:0][2:0]                    lane_current_below;
    logic [LANES-1:0][2:0]                    lane_next_below;
    logic [2:0]                               load_below;
    logic [LANES-1:0]                         lane_release_valid;
    logic [LANES-1:0][STREAM_BITS-1:0]        lane_release_stream;
    logic [LANES-1:0][6:0]                    lane_release_index_done;
    logic [LANES-1:0][5:0]                    lane_release_descriptor_done;
    logic [LANES-1:0]                         lane_close_valid;
    logic [LANES-1:0][STREAM_BITS-1:0]        lane_close_stream;
    logic [LANES-1:0]                         lane_closing;
    candidate_t                               candidate [LANES];
    candidate_t                               following [LANES];
    candidate_outcome_t                       outcome [LANES];
    stream_event_t                            first_use_event [2*PORTS];
    stream_event_t                            eviction_event [2];
    logic [3:0]                               event_overflow_increment;

    pfu_stream_scheduler u_stream_scheduler (
        .clk                         (clk),
        .reset                       (reset),
        .scan_en                     (scan_en),
        .enable                      (enable),
        .distance_max                (distance_max),
        .flush                       (flush),
        .credit_available            (credit_available),
        .stream_open                 (stream_open),
        .stream_generation           (stream_generation),
        .open_valid                  (open_valid),
        .open_stream                 (open_stream),
        .open_slots                  (open_slots),
        .open_descriptor_lines       (open_descriptor_lines),
        .open_format                 (open_format),
        .open_offset                 (open_offset),
        .stream_close                (stream_close),
        .stream_activity             (stream_activity),
        .stream_distance             (stream_distance),
        .stream_held                 (stream_held),
        .state_read_enable           (state_read_enable),
        .state_read_address          (state_read_address),
        .state_read_data             (state_read_data),
        .lane_want_load              (lane_want_load),
        .lane_load_valid             (lane_load_valid),
        .load_stream                 (load_stream),
        .load_generation             (load_generation),
        .load_format                 (load_format),
        .load_index_line             (load_index_line),
        .load_index_done             (load_index_done),
        .load_index_left             (load_index_left),
        .load_descriptor_line        (load_descriptor_line),
        .load_descriptor_done        (load_descriptor_done),
        .load_descriptor_left        (load_descriptor_left),
        .load_descriptor_turn        (load_descriptor_turn),
        .load_lead                   (load_lead),
        .lane_current_stream         (lane_current_stream),
        .lane_next_stream            (lane_next_stream),
        .lane_current_below          (lane_current_below),
        .lane_next_below             (lane_next_below),
        .load_below                  (load_below),
        .lane_release_valid          (lane_release_valid),
        .lane_release_stream         (lane_release_stream),
        .lane_release_index_done     (lane_release_index_done),
        .lane_release_descriptor_done(lane_release_descriptor_done),
        .lane_close_valid            (lane_close_valid),
        .lane_close_stream           (lane_close_stream),
        .lane_closing                (lane_closing),
        .candidate                   (candidate),
        .outcome                     (outcome),
        .first_use_event             (first_use_event),
        .eviction_event              (eviction_event),
        .event_overflow_increment    (event_overflow_increment)
    );

    // PREFETCH LANES
    for (genvar l = 0; l < LANES; l++) begin : gen_lane
        pfu_prefetch_lane u_lane (
            .clk                    (clk),
            .reset                  (reset),
            .scan_en                (scan_en),
            .enable                 (enable),
            .flush                  (flush),
            .want_load              (lane_want_load[l]),
            .load_valid             (lane_load_valid[l]),
            .load_stream            (load_stream),
            .load_generation        (load_generation),
            .load_format            (load_format),
            .load_index_line        (load_index_line),
            .load_index_done        (load_index_done),
            .load_index_left        (load_index_left),
            .load_descriptor_line   (load_descriptor_line),
            .load_descriptor_done   (load_descriptor_done),
            .load_descriptor_left   (load_descriptor_left),
            .load_descriptor_turn   (load_descriptor_turn),
            .load_lead              (load_lead),
            .current_stream         (lane_current_stream[l]),
            .next_stream            (lane_next_stream[l]),
            .current_below          (lane_current_below[l]),
            .next_below             (lane_next_below[l]),
            .load_below             (load_below),
            .drop_valid             (open_valid),
            .drop_stream            (open_stream),
            .release_valid          (lane_release_valid[l]),
            .release_stream         (lane_release_stream[l]),
            .release_index_done     (lane_release_index_done[l]),
            .release_descriptor_done(lane_release_descriptor_done[l]),
            .close_valid            (lane_close_valid[l]),
            .close_stream           (lane_close_stream[l]),
            .closing                (lane_closing[l]),
            .candidate              (candidate[l]),
            .following              (following[l]),
            .outcome                (outcome[l])
        );
    end

    // IN-FLIGHT TABLE
    logic [ENTRY_BITS-1:0]             fill_lookup_entry;
    entry_state_t                      fill_lookup_state;
    logic [ENTRY_GENERATION_BITS-1:0]  fill_lookup_generation;
    logic                              fill_lookup_kind;
    logic [LINE_BITS-1:0]              fill_lookup_line;
    logic [STREAM_BITS-1:0]            fill_lookup_stream;
    logic [STREAM_GENERATION_BITS-1:0] fill_lookup_stream_generation;
    logic [1:0]                        first_write_valid;
    logic [1:0]                        first_write_kind;
    logic [1:0][1:0]                   first_write_bank;
    logic [1:0][SET_BITS-1:0]          first_write_set;
    logic [1:0]                        fill_done_valid;
    logic [1:0][ENTRY_BITS-1:0]        fill_done_entry;
    logic                              inflight_busy;
    logic [ENTRY_BITS:0]               occupied_entries;
    logic [2:0]                        candidate_increment;
    logic [1:0]                        request_increment;

    pfu_inflight_table u_inflight_table (
        .clk                          (clk),
        .reset                        (reset),
        .scan_en                      (scan_en),
        .index_pool_base              (index_pool_base),
        .descriptor_pool_base         (descriptor_pool_base),
        .enable                       (enable),
        .flush                        (flush),
        .candidate                    (candidate),
        .following                    (following),
        .outcome                      (outcome),
        .l1_request0_valid            (l1_request0_valid),
        .l1_request0_line             (l1_request0_line),
        .l1_request0_tag              (l1_request0_tag),
        .l1_request0_credit           (l1_request0_credit),
        .l1_request1_valid            (l1_request1_valid),
        .l1_request1_line             (l1_request1_line),
        .l1_request1_tag              (l1_request1_tag),
        .l1_request1_credit           (l1_request1_credit),
        .fill_lookup_entry            (fill_lookup_entry),
        .fill_lookup_state            (fill_lookup_state),
        .fill_lookup_generation       (fill_lookup_generation),
        .fill_lookup_kind             (fill_lookup_kind),
        .fill_lookup_line             (fill_lookup_line),
        .fill_lookup_stream           (fill_lookup_stream),
        .fill_lookup_stream_generation(fill_lookup_stream_generation),
        .fill_first_write_valid       (first_write_valid),
        .fill_first_write_kind        (first_write_kind),
        .fill_first_write_bank        (first_write_bank),
        .fill_first_write_set         (first_write_set),
        .fill_done_valid              (fill_done_valid),
        .fill_done_entry              (fill_done_entry),
        .credit_available             (credit_available),
        .busy                         (inflight_busy),
        .occupied_entries             (occupied_entries),
        .candidate_increment          (candidate_increment),
        .request_increment            (request_increment)
    );

    // FILL UNIT
    logic [BANKS-1:0] index_write_free;
    logic [BANKS-1:0] descriptor_write_free;
    bank_write_t      index_write [BANKS];
    bank_write_t      descriptor_write [BANKS];
    stream_event_t    index_eviction [BANKS];
    stream_event_t    descriptor_eviction [BANKS];
    logic             fill_busy;
    logic             fill_increment;
    logic             fill_drop_increment;

    pfu_fill_unit u_fill_unit (
        .clk                          (clk),
        .reset                        (reset),
        .scan_en                      (scan_en),
        .l1_fill_valid                (l1_fill_valid),
        .l1_fill_ready                (l1_fill_ready),
        .l1_fill_tag                  (l1_fill_tag),
        .l1_fill_data                 (l1_fill_data),
        .fill_lookup_entry            (fill_lookup_entry),
        .fill_lookup_state            (fill_lookup_state),
        .fill_lookup_generation       (fill_lookup_generation),
        .fill_lookup_kind             (fill_lookup_kind),
        .fill_lookup_line             (fill_lookup_line),
        .fill_lookup_stream           (fill_lookup_stream),
        .fill_lookup_stream_generation(fill_lookup_stream_generation),
        .fill_first_write_valid       (first_write_valid),
        .fill_first_write_kind        (first_write_kind),
        .fill_first_write_bank        (first_write_bank),
        .fill_first_write_set         (first_write_set),
        .fill_done_valid              (fill_done_valid),
        .fill_done_entry              (fill_done_entry),
        .index_write_free             (index_write_free),
        .descriptor_write_free        (descriptor_write_free),
        .index_write                  (index_write),
        .descriptor_write             (descriptor_write),
        .index_eviction               (index_eviction),
        .descriptor_eviction          (descriptor_eviction),
        .eviction_event               (eviction_event),
        .busy                         (fill_busy),
        .count_fill                   (fill_increment),
        .count_drop                   (fill_drop_increment)
    );

    // LOOKUP SIDE WIRING
    // Each lookup port drives both kinds of bank, and each bank answers every port.
    logic [BANKS-1:0]        index_read_enable [PORTS];
    logic [SET_BITS:0]       index_read_address [PORTS];
    logic [BANKS-1:0]        descriptor_read_enable [PORTS];
    logic [SET_BITS:0]       descriptor_read_address [PORTS];
    logic [BANKS-1:0]        index_reserve [PORTS];
    logic [BANKS-1:0]        descriptor_reserve [PORTS];
    port_word_t              index_port_read [PORTS];
    port_word_t              descriptor_port_read [PORTS];
    logic [INDEX_SELECT_BITS-1:0]      index_select_next [PORTS];
    logic [DESCRIPTOR_SELECT_BITS-1:0] descriptor_select_next [PORTS];
    use_claim_t              index_use_claim [PORTS];
    use_claim_t              descriptor_use_claim [PORTS];
    logic [BANKS-1:0]        index_use_first [PORTS];
    logic [BANKS-1:0]        descriptor_use_first [PORTS];
    logic [PORTS-1:0]        lookup_accepted;
    logic [PORTS-1:0]        lookup_hit;

    logic [PORTS-1:0]        index_bank_read_enable [BANKS];
    logic [PORTS-1:0]        descriptor_bank_read_enable [BANKS];
    logic [PORTS-1:0]        index_bank_reserve [BANKS];
    logic [PORTS-1:0]        descriptor_bank_reserve [BANKS];
    logic [PORTS-1:0]        index_bank_use_first [BANKS];
    logic [PORTS-1:0]        descriptor_bank_use_first [BANKS];
    logic [PORTS-1:0]        index_bank_owner [BANKS];
    logic [PORTS-1:0]        descriptor_bank_owner [BANKS];
    bank_read_t              index_bank_read [BANKS];
    bank_read_t              descriptor_bank_read [BANKS];

    always_comb begin
        for (int b = 0; b < BANKS; b++) begin
            for (int p = 0; p < PORTS; p++) begin
                index_bank_read_enable[b][p] = index_read_enable[p][b];
                descriptor_bank_read_enable[b][p] = descriptor_read_enable[p][b];
                index_bank_reserve[b][p] = index_reserve[p][b];
                descriptor_bank_reserve[b][p] = descriptor_reserve[p][b];
                index_use_first[p][b] = index_bank_use_first[b][p];
                descriptor_use_first[p][b] = descriptor_bank_use_first[b][p];
            end
        end
    end

    // INDEX BANKS
    pfu_buffer_bank #(
        .BANK(2'd0)
    ) u_bank_i0 (
        .clk           (clk),
        .reset         (reset),
        .scan_en       (scan_en),
        .flush         (flush),
        .read_enable   (index_bank_read_enable[0]),
        .read_address  (index_read_address),
        .slot_owner_now(index_bank_owner[0]),
        .read_result   (index_bank_read[0]),
        .reserve       (index_bank_reserve[0]),
        .write_free    (index_write_free[0]),
        .write         (index_write[0]),
        .eviction      (index_eviction[0]),
        .use_claim     (index_use_claim),
        .use_first     (index_bank_use_first[0])
    );

    pfu_buffer_bank #(
        .BANK(2'd1)
    ) u_bank_i1 (
        .clk           (clk),
        .reset         (reset),
        .scan_en       (scan_en),
        .flush         (flush),
        .read_enable   (index_bank_read_enable[1]),
        .read_address  (index_read_address),
        .slot_owner_now(index_bank_owner[1]),
        .read_result   (index_bank_read[1]),
        .reserve       (index_bank_reserve[1]),
        .write_free    (index_write_free[1]),
        .write         (index_write[1]),
        .eviction      (index_eviction[1]),
        .use_claim     (index_use_claim),
        .use_first     (index_bank_use_first[1])
    );

    pfu_buffer_bank #(
        .BANK(2'd2)
    ) u_bank_i2 (
        .clk           (clk),
        .reset         (reset),
        .scan_en       (scan_en),
        .flush         (flush),
        .read_enable   (index_bank_read_enable[2]),
        .read_address  (index_read_address),
        .slot_owner_now(index_bank_owner[2]),
        .read_result   (index_bank_read[2]),
        .reserve       (index_bank_reserve[2]),
        .write_free    (index_write_free[2]),
        .write         (index_write[2]),
        .eviction      (index_eviction[2]),
        .use_claim     (index_use_claim),
        .use_first     (index_bank_use_first[2])
    );

    pfu_buffer_bank #(
        .BANK(2'd3)
    ) u_bank_i3 (
        .clk           (clk),
        .reset         (reset),
        .scan_en       (scan_en),
        .flush         (flush),
        .read_enable   (index_bank_read_enable[3]),
        .read_address  (index_read_address),
        .slot_owner_now(index_bank_owner[3]),
        .read_result   (index_bank_read[3]),
        .reserve       (index_bank_reserve[3]),
        .write_free    (index_write_free[3]),
        .write         (index_write[3]),
        .eviction      (index_eviction[3]),
        .use_claim     (index_use_claim),
        .use_first     (index_bank_use_first[3])
    );

    pfu_bank_crossbar #(
        .KIND(KIND_INDEX)
    ) u_index_crossbar (
        .clk        (clk),
        .reset      (reset),
        .bank_owner (index_bank_owner),
        .bank_read  (index_bank_read),
        .select_next(index_select_next),
        .port_read  (index_port_read)
    );

    // DESCRIPTOR BANKS
    pfu_buffer_bank #(
        .BANK(2'd0)
    ) u_bank_d0 (
        .clk           (clk),
        .reset         (reset),
        .scan_en       (scan_en),
        .flush         (flush),
        .read_enable   (descriptor_bank_read_enable[0]),
        .read_address  (descriptor_read_address),
        .slot_owner_now(descriptor_bank_owner[0]),
        .read_result   (descriptor_bank_read[0]),
        .reserve       (descriptor_bank_reserve[0]),
        .write_free    (descriptor_write_free[0]),
        .write         (descriptor_write[0]),
        .eviction      (descriptor_eviction[0]),
        .use_claim     (descriptor_use_claim),
        .use_first     (descriptor_bank_use_first[0])
    );

    pfu_buffer_bank #(
        .BANK(2'd1)
    ) u_bank_d1 (
        .clk           (clk),
        .reset         (reset),
        .scan_en       (scan_en),
        .flush         (flush),
        .read_enable   (descriptor_bank_read_enable[1]),
        .read_address  (descriptor_read_address),
        .slot_owner_now(descriptor_bank_owner[1]),
        .read_result   (descriptor_bank_read[1]),
        .reserve       (descriptor_bank_reserve[1]),
        .write_free    (descriptor_write_free[1]),
        .write         (descriptor_write[1]),
        .eviction      (descriptor_eviction[1]),
        .use_claim     (descriptor_use_claim),
        .use_first     (descriptor_bank_use_first[1])
    );

    pfu_buffer_bank #(
        .BANK(2'd2)
    ) u_bank_d2 (
        .clk           (clk),
        .reset         (reset),
        .scan_en       (scan_en),
        .flush         (flush),
        .read_enable   (descriptor_bank_read_enable[2]),
        .read_address  (descriptor_read_address),
        .slot_owner_now(descriptor_bank_owner[2]),
        .read_result   (descriptor_bank_read[2]),
        .reserve       (descriptor_bank_reserve[2]),
        .write_free    (descriptor_write_free[2]),
        .write         (descriptor_write[2]),
        .eviction      (descriptor_eviction[2]),
        .use_claim     (descriptor_use_claim),
        .use_first     (descriptor_bank_use_first[2])
    );

    pfu_buffer_bank #(
        .BANK(2'd3)
    ) u_bank_d3 (
        .clk           (clk),
        .reset         (reset),
        .scan_en       (scan_en),
        .flush         (flush),
        .read_enable   (descriptor_bank_read_enable[3]),
        .read_address  (descriptor_read_address),
        .slot_owner_now(descriptor_bank_owner[3]),
        .read_result   (descriptor_bank_read[3]),
        .reserve       (descriptor_bank_reserve[3]),
        .write_free    (descriptor_write_free[3]),
        .write         (descriptor_write[3]),
        .eviction      (descriptor_eviction[3]),
        .use_claim     (descriptor_use_claim),
        .use_first     (descriptor_bank_use_first[3])
    );

    // Descriptor banks 2 and 3 stand under index banks 0 and 1 (floorplan).
    pfu_bank_crossbar #(
        .KIND      (KIND_DESCRIPTOR),
        .EAST_BANKS(4'b0011)
    ) u_descriptor_crossbar (
        .clk        (clk),
        .reset      (reset),
        .bank_owner (descriptor_bank_owner),
        .bank_read  (descriptor_bank_read),
        .select_next(descriptor_select_next),
        .port_read  (descriptor_port_read)
    );

    // LOOKUP PORTS
    pfu_lookup_port #(
        .PORT(2'd0)
    ) u_lookup0 (
        .clk                    (clk),
        .reset                  (reset),
        .scan_en                (scan_en),
        .lookup_valid           (lookup0_valid),
        .lookup_ready           (lookup0_ready),
        .lookup_query           (lookup0_query),
        .lookup_result_valid    (lookup0_result_valid),
        .lookup_result          (lookup0_result),
        .index_read_enable      (index_read_enable[0]),
        .index_read_address     (index_read_address[0]),
        .descriptor_read_enable (descriptor_read_enable[0]),
        .descriptor_read_address(descriptor_read_address[0]),
        .index_reserve          (index_reserve[0]),
        .descriptor_reserve     (descriptor_reserve[0]),
        .index_select_next      (index_select_next[0]),
        .descriptor_select_next (descriptor_select_next[0]),
        .index_read             (index_port_read[0]),
        .descriptor_read        (descriptor_port_read[0]),
        .index_use_claim        (index_use_claim[0]),
        .descriptor_use_claim   (descriptor_use_claim[0]),
        .index_use_first        (index_use_first[0]),
        .descriptor_use_first   (descriptor_use_first[0]),
        .first_use_event        (first_use_event[0:1]),
        .count_lookup           (lookup_accepted[0]),
        .count_hit              (lookup_hit[0])
    );

    pfu_lookup_port #(
        .PORT(2'd1)
    ) u_lookup1 (
        .clk                    (clk),
        .reset                  (reset),
        .scan_en                (scan_en),
        .lookup_valid           (lookup1_valid),
        .lookup_ready           (lookup1_ready),
        .lookup_query           (lookup1_query),
        .lookup_result_valid    (lookup1_result_valid),
        .lookup_result          (lookup1_result),
        .index_read_enable      (index_read_enable[1]),
        .index_read_address     (index_read_address[1]),
        .descriptor_read_enable (descriptor_read_enable[1]),
        .descriptor_read_address(descriptor_read_address[1]),
        .index_reserve          (index_reserve[1]),
        .descriptor_reserve     (descriptor_reserve[1]),
        .index_select_next      (index_select_next[1]),
        .descriptor_select_next (descriptor_select_next[1]),
        .index_read             (index_port_read[1]),
        .descriptor_read        (descriptor_port_read[1]),
        .index_use_claim        (index_use_claim[1]),
        .descriptor_use_claim   (descriptor_use_claim[1]),
        .index_use_first        (index_use_first[1]),
        .descriptor_use_first   (descriptor_use_first[1]),
        .first_use_event        (first_use_event[2:3]),
        .count_lookup           (lookup_accepted[1]),
        .count_hit              (lookup_hit[1])
    );

    pfu_lookup_port #(
        .PORT(2'd2)
    ) u_lookup2 (
        .clk                    (clk),
        .reset                  (reset),
        .scan_en                (scan_en),
        .lookup_valid           (lookup2_valid),
        .lookup_ready           (lookup2_ready),
        .lookup_query           (lookup2_query),
        .lookup_result_valid    (lookup2_result_valid),
        .lookup_result          (lookup2_result),
        .index_read_enable      (index_read_enable[2]),
        .index_read_address     (index_read_address[2]),
        .descriptor_read_enable (descriptor_read_enable[2]),
        .descriptor_read_address(descriptor_read_address[2]),
        .index_reserve          (index_reserve[2]),
        .descriptor_reserve     (descriptor_reserve[2]),
        .index_select_next      (index_select_next[2]),
        .descriptor_select_next (descriptor_select_next[2]),
        .index_read             (index_port_read[2]),
        .descriptor_read        (descriptor_port_read[2]),
        .index_use_claim        (index_use_claim[2]),
        .descriptor_use_claim   (descriptor_use_claim[2]),
        .index_use_first        (index_use_first[2]),
        .descriptor_use_first   (descriptor_use_first[2]),
        .first_use_event        (first_use_event[4:5]),
        .count_lookup           (lookup_accepted[2]),
        .count_hit              (lookup_hit[2])
    );

    pfu_lookup_port #(
        .PORT(2'd3)
    ) u_lookup3 (
        .clk                    (clk),
        .reset                  (reset),
        .scan_en                (scan_en),
        .lookup_valid           (lookup3_valid),
        .lookup_ready           (lookup3_ready),
        .lookup_query           (lookup3_query),
        .lookup_result_valid    (lookup3_result_valid),
        .lookup_result          (lookup3_result),
        .index_read_enable      (index_read_enable[3]),
        .index_read_address     (index_read_address[3]),
        .descriptor_read_enable (descriptor_read_enable[3]),
        .descriptor_read_address(descriptor_read_address[3]),
        .index_reserve          (index_reserve[3]),
        .descriptor_reserve     (descriptor_reserve[3]),
        .index_select_next      (index_select_next[3]),
        .descriptor_select_next (descriptor_select_next[3]),
        .index_read             (index_port_read[3]),
        .descriptor_read        (descriptor_port_read[3]),
        .index_use_claim        (index_use_claim[3]),
        .descriptor_use_claim   (descriptor_use_claim[3]),
        .index_use_first        (index_use_first[3]),
        .descriptor_use_first   (descriptor_use_first[3]),
        .first_use_event        (first_use_event[6:7]),
        .count_lookup           (lookup_accepted[3]),
        .count_hit              (lookup_hit[3])
    );

    // NODE-RETURN BUS
    pfu_node_return_pipe u_node_return_pipe (
        .clk      (clk),
        .reset    (reset),
        .scan_en  (scan_en),
        .in_valid (node_return_in_valid),
        .in_data  (node_return_in_data),
        .out_valid(node_return_out_valid),
        .out_data (node_return_out_data)
    );

    // APB AND CONFIGURATION
    logic        request;
    logic        request_write;
    logic        request_error;
    logic [6:0]  request_word;
    logic [31:0] request_write_data;
    logic        acknowledge;
    logic [31:0] response_read_data;
    logic        response_error;

    pfu_apb_interface u_apb_interface (
        .pclk              (pclk),
        .reset             (apb_reset),
        .core_reset        (reset),
        .apb_psel          (apb_psel),
        .apb_penable       (apb_penable),
        .apb_pwrite        (apb_pwrite),
        .apb_paddr         (apb_paddr),
        .apb_pwdata        (apb_pwdata),
        .apb_prdata        (apb_prdata),
        .apb_pready        (apb_pready),
        .apb_pslverr       (apb_pslverr),
        .request           (request),
        .request_write     (request_write),
        .request_error     (request_error),
        .request_word      (request_word),
        .request_write_data(request_write_data),
        .acknowledge       (acknowledge),
        .response_read_data(response_read_data),
        .response_error    (response_error)
    );

    pfu_config_crossing u_config_crossing (
        .clk                     (clk),
        .reset                   (reset),
        .scan_en                 (scan_en),
        .request                 (request),
        .request_write           (request_write),
        .request_error           (request_error),
        .request_word            (request_word),
        .request_write_data      (request_write_data),
        .acknowledge             (acknowledge),
        .response_read_data      (response_read_data),
        .response_error          (response_error),
        .enable                  (enable),
        .distance_max            (distance_max),
        .index_pool_base         (index_pool_base),
        .descriptor_pool_base    (descriptor_pool_base),
        .flush                   (flush),
        .inflight_busy           (inflight_busy),
        .fill_busy               (fill_busy),
        .occupied_entries        (occupied_entries),
        .stream_open             (stream_open),
        .stream_distance         (stream_distance),
        .leaf_increment          (leaf_increment),
        .bad_leaf_increment      (bad_leaf_increment),
        .candidate_increment     (candidate_increment),
        .request_increment       (request_increment),
        .fill_increment          (fill_increment),
        .fill_drop_increment     (fill_drop_increment),
        .lookup_accepted         (lookup_accepted),
        .lookup_hit              (lookup_hit),
        .event_overflow_increment(event_overflow_increment)
    );

    // CHECKS
    // Every candidate belongs to an open stream of its own generation. Only in the cycle in which
    // a replaced stream's open event reaches the lanes may its old candidate still be offered.
    for (genvar l = 0; l < LANES; l++) begin : gen_candidate_check
        assert property (@(posedge clk) disable iff (reset)
                         candidate[l].valid
                         |-> stream_open[candidate[l].stream]
                             && (stream_generation[candidate[l].stream] == candidate[l].generation
                                 || (open_valid && open_stream == candidate[l].stream)));
    end

endmodule
