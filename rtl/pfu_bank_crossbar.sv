// Crossbar of half-lines and tag words from the four banks of one kind to the four lookup ports.
module pfu_bank_crossbar
    import pfu_pkg::*;
(
    input  logic             clk,
    input  logic             reset,

    // BANKS
    input  logic [PORTS-1:0] bank_owner [BANKS],  // owner of the current slot, one-hot
    input  bank_read_t       bank_read [BANKS],   // data of the previous cycle's read

    // LOOKUP PORTS
    output bank_read_t       port_read [PORTS]
);

    // SELECT
    // A bank's data appears one cycle after its read, so each select is the slot owner a cycle late.
    logic [PORTS-1:0] select [BANKS];

    always_ff @(posedge clk) begin
        for (int b = 0; b < BANKS; b++) begin
            if (reset)
                select[b] <= '0;
            else
                select[b] <= bank_owner[b];
        end
    end

    // AND-OR MULTIPLEXER
    always_comb begin
        for (int p = 0; p < PORTS; p++) begin
            port_read[p] = '0;
            for (int b = 0; b < BANKS; b++) begin
                if (select[b][p])
                    port_read[p] = port_read[p] | bank_read[b];
            end
        end
    end

endmodule
