// Crossbar of read words from the four banks of one kind to the four lookup ports. Each
// bank's half-line is cut down, at the bank, to the fields that the owner of the read asked
// for, so only those fields travel to the ports.
module pfu_bank_crossbar
    import pfu_pkg::*;
#(
    parameter logic KIND = KIND_INDEX,
    parameter logic [BANKS-1:0] EAST_BANKS = 4'b1100,  // banks east of the middle, as the floorplan places them
    parameter int   SELECT_BITS = KIND == KIND_INDEX ? INDEX_SELECT_BITS : DESCRIPTOR_SELECT_BITS
) (
    input  logic                   clk,
    input  logic                   reset,

    // BANKS
    input  logic [PORTS-1:0]       bank_owner [BANKS],  // owner of the current slot, one-hot
    input  bank_read_t             bank_read [BANKS],   // data of the previous cycle's read

    // LOOKUP PORTS
    input  logic [SELECT_BITS-1:0] select_next [PORTS], // each port's field select for the next cycle
    output port_word_t             port_read [PORTS]
);

    // Ports 0 and 1 are west of the middle, ports 2 and 3 east. The slot map
    // sends one word across the middle each way in a slot with either half of
    // the banks on the west.
    function automatic int side(input int number);
        side = number / 2;
    endfunction

    function automatic int bank_side(input int number);
        bank_side = int'(EAST_BANKS[number]);
    endfunction

    // FIELD SELECT OF THE READ
    // A port's select for the data of its read in this cycle is the value that
    // its context register holds in the next cycle, so the bank registers the
    // owner's copy at the end of the read cycle. The data cycle then needs no
    // wire from the port ahead of the extraction.
    logic [SELECT_BITS-1:0] read_select [BANKS];

    always_ff @(posedge clk) begin
        for (int b = 0; b < BANKS; b++) begin
            read_select[b] <= '0;
            for (int p = 0; p < PORTS; p++) begin
                if (bank_owner[b][p])
                    read_select[b] <= select_next[p];
            end
        end
    end

    // Only the fields that the owner asked for leave the bank.
    function automatic port_word_t needed(input bank_read_t word, input logic [SELECT_BITS-1:0] select);
        port_word_t kept;
        if (KIND == KIND_INDEX)
            kept.data = extract_vertices(word.data, INDEX_SELECT_BITS'(select));
        else
            kept.data = WORD_DATA_BITS'(extract_descriptor(word.data, DESCRIPTOR_SELECT_BITS'(select)));
        kept.generation = word.tag.generation;
        kept.stream = word.tag.stream;
        kept.line_tag = word.tag.line_tag;
        kept.valid = word.valid;
        kept.epoch = word.epoch;
        needed = kept;
    endfunction

    // SELECTS
    // A bank's data appear one cycle after its read, so every select is taken
    // from the slot owners a cycle late. Each group of 64 bits has its own
    // copy of the selects, to keep the fan-out of a select flop near 64.
    localparam int READ_BITS = $bits(port_word_t);
    localparam int GROUP_BITS = 64;
    localparam int GROUPS = (READ_BITS + GROUP_BITS - 1) / GROUP_BITS;

    logic [BANKS-1:0] crosses_next;
    logic [1:0]       near_next [PORTS];
    logic [PORTS-1:0] far_next;

    // Packed, so that synthesis reads the copies as plain flops and not as a memory
    logic [GROUPS-1:0][BANKS-1:0]      crosses;   // the bank's word crosses the middle
    logic [GROUPS-1:0][PORTS-1:0][1:0] near;      // the port takes a bank of its own side
    logic [GROUPS-1:0][PORTS-1:0]      far;       // the port takes the word crossing toward it

    always_comb begin
        crosses_next = '0;
        far_next = '0;
        for (int p = 0; p < PORTS; p++) begin
            near_next[p] = '0;
            for (int b = 0; b < BANKS; b++) begin
                if (bank_side(b) == side(p)) begin
                    near_next[p][b % 2] = bank_owner[b][p];
                end else begin
                    far_next[p] = far_next[p] | bank_owner[b][p];
                    crosses_next[b] = crosses_next[b] | bank_owner[b][p];
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int g = 0; g < GROUPS; g++) begin
            if (reset) begin
                crosses[g] <= '0;
                far[g] <= '0;
                for (int p = 0; p < PORTS; p++)
                    near[g][p] <= '0;
            end else begin
                crosses[g] <= crosses_next;
                far[g] <= far_next;
                for (int p = 0; p < PORTS; p++)
                    near[g][p] <= near_next[p];
            end
        end
    end

    // CROSSING WORDS
    // The slot map lets at most one word cross the middle each way in a slot,
    // so each side picks it before it leaves. Only these two words cross.
    logic [READ_BITS-1:0] bank_bits [BANKS];
    logic [READ_BITS-1:0] crossing [2];           // toward the west, toward the east

    always_comb begin
        for (int b = 0; b < BANKS; b++)
            bank_bits[b] = needed(bank_read[b], read_select[b]);
    end

    always_comb begin
        crossing[0] = '0;
        crossing[1] = '0;
        for (int i = 0; i < READ_BITS; i++) begin
            for (int b = 0; b < BANKS; b++) begin
                if (crosses[i / GROUP_BITS][b])
                    crossing[1 - bank_side(b)][i] = crossing[1 - bank_side(b)][i] | bank_bits[b][i];
            end
        end
    end

    // PORT MULTIPLEXERS
    logic [READ_BITS-1:0] port_bits [PORTS];

    always_comb begin
        for (int p = 0; p < PORTS; p++) begin
            port_bits[p] = '0;
            for (int i = 0; i < READ_BITS; i++) begin
                port_bits[p][i] = far[i / GROUP_BITS][p] & crossing[side(p)][i];
                for (int b = 0; b < BANKS; b++) begin
                    if (bank_side(b) == side(p) && near[i / GROUP_BITS][p][b % 2])
                        port_bits[p][i] = port_bits[p][i] | bank_bits[b][i];
                end
            end
            port_read[p] = port_bits[p];
        end
    end

endmodule
