// Tag compare, descriptor pick and hold register of every lookup port, beside the descriptor crossbar.
module pfu_descriptor_compare
    import pfu_pkg::*;
(
    input  logic               clk,
    input  logic               reset,
    input  logic               scan_en,

    input  descriptor_query_t  query [PORTS],
    input  bank_read_t         port_read [PORTS],   // from the descriptor crossbar
    output descriptor_answer_t answer [PORTS]
);

    for (genvar p = 0; p < PORTS; p++) begin : gen_port

        // CONTEXT
        logic                     context_clock;
        logic [LINE_TAG_BITS-1:0] expected_tag;
        logic [3:0]               word_select;

        pfu_clock_gate u_context_gate (
            .clk        (clk),
            .enable     (query[p].load),
            .reset      (reset),
            .test_enable(scan_en),
            .gated_clk  (context_clock)
        );

        always_ff @(posedge context_clock) begin
            expected_tag <= query[p].line_tag;
            for (int w = 0; w < 4; w++)
                word_select[w] <= query[p].word == 2'(w);
        end

        // COMPARE AND PICK
        descriptor_answer_t live;

        assign live.match = port_read[p].valid & port_read[p].tag.line_tag == expected_tag;
        assign live.stream = port_read[p].tag.stream;
        assign live.generation = port_read[p].tag.generation;
        assign live.epoch = port_read[p].epoch;

        always_comb begin
            live.value = '0;
            for (int w = 0; w < 4; w++) begin
                if (word_select[w])
                    live.value = live.value | port_read[p].data[64*w +: 64];
            end
        end

        // HOLD REGISTER FOR THE EARLIER LINE
        logic               hold_clock;
        descriptor_answer_t held;

        pfu_clock_gate u_hold_gate (
            .clk        (clk),
            .enable     (query[p].arrived),
            .reset      (reset),
            .test_enable(scan_en),
            .gated_clk  (hold_clock)
        );

        always_ff @(posedge hold_clock) begin
            held.match <= !reset & live.match;
            held.value <= live.value;
            held.stream <= live.stream;
            held.generation <= live.generation;
            held.epoch <= live.epoch;
        end

        assign answer[p] = query[p].arrived ? live : held;
    end

endmodule
