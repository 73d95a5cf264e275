// Configuration, status and counters in the core domain, answering the APB side's handshake.
module pfu_config_crossing
    import pfu_pkg::*;
(
    input  logic                            clk,
    input  logic                            reset,                 // synchronous, from the core reset synchronizer
    input  logic                            scan_en,

    // HANDSHAKE FROM THE APB SIDE
    input  logic                            request,
    input  logic                            request_write,
    input  logic                            request_error,
    input  logic [6:0]                      request_word,
    input  logic [31:0]                     request_write_data,
    output logic                            acknowledge,
    output logic [31:0]                     response_read_data,
    output logic                            response_error,

    // CONFIGURATION
    output logic                            enable,
    output logic [2:0]                      distance_max,
    output logic [ADDRESS_BITS-1:0]         index_pool_base,
    output logic [ADDRESS_BITS-1:0]         descriptor_pool_base,
    output logic                            flush,

    // STATUS
    input  logic                            inflight_busy,
    input  logic                            fill_busy,
    input  logic [ENTRY_BITS:0]             occupied_entries,
    input  logic [STREAMS-1:0]              stream_open,
    input  logic [STREAMS-1:0][2:0]         stream_distance,

    // COUNTER INCREMENTS
    input  logic                            leaf_increment,
    input  logic                            bad_leaf_increment,
    input  logic [2:0]                      candidate_increment,
    input  logic [1:0]                      request_increment,
    input  logic                            fill_increment,
    input  logic                            fill_drop_increment,
    input  logic [PORTS-1:0]                lookup_accepted,
    input  logic [PORTS-1:0]                lookup_hit,
    input  logic [3:0]                      event_overflow_increment
);

    localparam logic [31:0] IDENTITY = 32'h5046_0001;

    // REQUEST SYNCHRONIZER
    logic request_seen;

    pfu_synchronizer u_request_sync (
        .clk(clk),
        .d(request),
        .q(request_seen)
    );

    // COUNTERS
    localparam int COUNTERS = 9;

    logic [COUNTERS-1:0][3:0]  increment;
    logic [COUNTERS-1:0][31:0] counter;
    logic [3:0]                lookups;
    logic [3:0]                hits;

    always_comb begin
        lookups = '0;
        hits = '0;
        for (int p = 0; p < PORTS; p++) begin
            lookups = lookups + 4'(lookup_accepted[p]);
            hits = hits + 4'(lookup_hit[p]);
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            increment <= '0;
        end else begin
            increment[0] <= 4'(leaf_increment);
            increment[1] <= 4'(bad_leaf_increment);
            increment[2] <= 4'(candidate_increment);
            increment[3] <= 4'(request_increment);
            increment[4] <= 4'(fill_increment);
            increment[5] <= 4'(fill_drop_increment);
            increment[6] <= lookups;
            increment[7] <= hits;
            increment[8] <= event_overflow_increment;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            counter <= '0;
        end else begin
            for (int c = 0; c < COUNTERS; c++)
                counter[c] <= counter[c] + 32'(increment[c]);
        end
    end

    // READ MULTIPLEXER
    logic        busy;
    logic [2:0]  status_group;
    logic [31:0] stream_status;
    logic [31:0] read_data;

    assign status_group = request_word[2:0];
    assign busy = inflight_busy | fill_busy;

    always_comb begin
        for (int j = 0; j < 8; j++)
            stream_status[4*j +: 4] = {stream_open[8*status_group + j], stream_distance[8*status_group + j]};
    end

    // The word address comes from the APB side over the crossing, so the choice is a shallow tree
    // on its bits rather than one wide case.
    logic [31:0] config_word;
    logic [31:0] counter_word;

    always_comb begin
        case (request_word[2:0])
            3'd0: config_word = IDENTITY;
            3'd1: config_word = {25'h0, distance_max, 3'h0, enable};
            3'd2: config_word = {18'h0, occupied_entries, 7'h0, busy};
            3'd4: config_word = index_pool_base[31:0];
            3'd5: config_word = {16'h0, index_pool_base[47:32]};
            3'd6: config_word = descriptor_pool_base[31:0];
            3'd7: config_word = {16'h0, descriptor_pool_base[47:32]};
            default: config_word = '0;
        endcase
        if (!request_word[3])
            counter_word = counter[request_word[2:0]];
        else if (request_word[2:0] == 3'd0)
            counter_word = counter[8];
        else
            counter_word = '0;
        if (request_word[6:3] == 4'b0000)
            read_data = config_word;
        else if (request_word[6:4] == 3'b001)
            read_data = counter_word;
        else if (request_word[6:3] == 4'b1000)
            read_data = stream_status;
        else
            read_data = '0;
    end

    // ACCESS SEQUENCE
    typedef enum logic [1:0] {
        CORE_IDLE,
        CORE_BASE_WAIT,
        CORE_ANSWERED
    } core_state_t;

    core_state_t state;
    logic [9:0] wait_cycles;             // FLUSH_TIMEOUT_CYCLES
    logic base_write;

    assign base_write = request_write && request_word[6:2] == 5'h01;

    // Idle with no request, only the flush pulse and the wait count can change, and only back to
    // zero.
    logic access_clock;

    pfu_clock_gate u_access_gate (
        .clk        (clk),
        .enable     (request_seen || state != CORE_IDLE || flush || wait_cycles != '0),
        .reset      (reset),
        .test_enable(scan_en),
        .gated_clk  (access_clock)
    );

    // The response registers have no reset and change only with an answer. The APB side may
    // already have taken an acknowledge that the core reset clears, and it still reads them then.
    always_ff @(posedge access_clock) begin
        if (reset) begin
            state <= CORE_IDLE;
            acknowledge <= 1'b0;
            enable <= 1'b0;
            distance_max <= 3'd7;
            index_pool_base <= '0;
            descriptor_pool_base <= '0;
            flush <= 1'b0;
            wait_cycles <= '0;
        end else begin
            flush <= 1'b0;
            case (state)
                CORE_IDLE: begin
                    wait_cycles <= '0;
                    if (request_seen) begin
                        if (request_error) begin
                            state <= CORE_ANSWERED;
                            acknowledge <= 1'b1;
                            response_error <= 1'b1;
                            response_read_data <= '0;
                        end else if (!request_write) begin
                            state <= CORE_ANSWERED;
                            acknowledge <= 1'b1;
                            response_error <= 1'b0;
                            response_read_data <= read_data;
                        end else if (base_write) begin
                            if (enable) begin
                                state <= CORE_ANSWERED;
                                acknowledge <= 1'b1;
                                response_error <= 1'b1;
                                response_read_data <= '0;
                            end else begin
                                state <= CORE_BASE_WAIT;
                            end
                        end else begin
                            state <= CORE_ANSWERED;
                            acknowledge <= 1'b1;
                            response_error <= 1'b0;
                            response_read_data <= '0;
                            enable <= request_write_data[0];
                            distance_max <= request_write_data[6:4];
                        end
                    end
                end

                // The APB side drops its request only when its own reset aborts the access,
                // and the write is then given up without effect.
                CORE_BASE_WAIT: begin
                    wait_cycles <= wait_cycles + 1'b1;
                    if (!request_seen) begin
                        state <= CORE_IDLE;
                    end else if (!busy) begin
                        state <= CORE_ANSWERED;
                        acknowledge <= 1'b1;
                        response_error <= 1'b0;
                        response_read_data <= '0;
                        flush <= 1'b1;
                        case (request_word[1:0])
                            2'd0: index_pool_base[31:0] <= request_write_data;
                            2'd1: index_pool_base[47:32] <= request_write_data[15:0];
                            2'd2: descriptor_pool_base[31:0] <= request_write_data;
                            default: descriptor_pool_base[47:32] <= request_write_data[15:0];
                        endcase
                    end else if (&wait_cycles) begin
                        state <= CORE_ANSWERED;
                        acknowledge <= 1'b1;
                        response_error <= 1'b1;
                        response_read_data <= '0;
                    end
                end

                default: begin
                    if (!request_seen) begin
                        state <= CORE_IDLE;
                        acknowledge <= 1'b0;
                    end
                end
            endcase
        end
    end

    // CHECKS
    // The APB side holds the request fields while the request can still be seen here, also
    // when presetn cuts the request.
    assert property (@(posedge clk) disable iff (reset)
                     request_seen && $past(request_seen)
                     |-> $stable({request_write, request_error, request_word, request_write_data}));

endmodule
