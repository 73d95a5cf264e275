// Two-flop synchronizer for level signals from another clock domain.
module pfu_synchronizer #(
    parameter int WIDTH = 1
) (
    input  logic             clk,
    input  logic [WIDTH-1:0] d,
    output logic [WIDTH-1:0] q
);

    // Each stage stores the complement, so two stages restore the polarity
    // without a gate between them.
    for (genvar i = 0; i < WIDTH; i++) begin : gen_bit
        logic first_n;

        DFFHQNx1_ASAP7_75t_R u_first (
            .CLK(clk),
            .D(d[i]),
            .QN(first_n)
        );

        DFFHQNx1_ASAP7_75t_R u_second (
            .CLK(clk),
            .D(first_n),
            .QN(q[i])
        );
    end

endmodule
