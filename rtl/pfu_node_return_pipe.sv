// Two-stage pipe that carries the node-return bus across the block.
module pfu_node_return_pipe #(
    parameter int WIDTH = 576
) (
    input  logic             clk,
    input  logic             reset,          // synchronous, from the core reset synchronizer
    input  logic             scan_en,

    input  logic             in_valid,
    input  logic [WIDTH-1:0] in_data,
    output logic             out_valid,
    output logic [WIDTH-1:0] out_data
);

    // VALID STAGES
    // Clocked every cycle so that an idle cycle clears the stage.
    logic first_valid;

    always_ff @(posedge clk) begin
        if (reset) begin
            first_valid <= 1'b0;
            out_valid <= 1'b0;
        end else begin
            first_valid <= in_valid;
            out_valid <= first_valid;
        end
    end

    // DATA STAGES
    logic             first_clock;
    logic             second_clock;
    logic [WIDTH-1:0] first_data;

    pfu_clock_gate u_first_gate (
        .clk        (clk),
        .enable     (in_valid),
        .reset      (reset),
        .test_enable(scan_en),
        .gated_clk  (first_clock)
    );

    pfu_clock_gate u_second_gate (
        .clk        (clk),
        .enable     (first_valid),
        .reset      (reset),
        .test_enable(scan_en),
        .gated_clk  (second_clock)
    );

    always_ff @(posedge first_clock) begin
        first_data <= in_data;
    end

    always_ff @(posedge second_clock) begin
        out_data <= first_data;
    end

endmodule
