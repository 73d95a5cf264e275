// Reset synchronizer with asynchronous assertion and release after two clock edges.
module pfu_reset_synchronizer (
    input  logic clk,
    input  logic reset_n,  // asynchronous, active low
    output logic reset     // active high, released on clk
);

    logic first_n;

    // The cells drive only QN, the complement of the loaded bit. In reset the
    // first stage shows 0 and the second 1. After release the first shows 1 at
    // the next edge and the second falls one edge later.
    DFFASRHQNx1_ASAP7_75t_R u_first (
        .CLK(clk),
        .D(1'b0),
        .SETN(reset_n),
        .RESETN(1'b1),
        .QN(first_n)
    );

    DFFASRHQNx1_ASAP7_75t_R u_second (
        .CLK(clk),
        .D(first_n),
        .SETN(1'b1),
        .RESETN(reset_n),
        .QN(reset)
    );

endmodule
