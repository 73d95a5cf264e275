// Integrated clock gate that opens for reset and for scan shift.
module pfu_clock_gate (
    input  logic clk,
    input  logic enable,
    input  logic reset,        // synchronous core reset, so gated flops see it
    input  logic test_enable,  // scan_en
    output logic gated_clk
);

    logic open;

    assign open = enable | reset;

    ICGx2_ASAP7_75t_R u_cell (
        .CLK(clk),
        .ENA(open),
        .SE(test_enable),
        .GCLK(gated_clk)
    );

endmodule
