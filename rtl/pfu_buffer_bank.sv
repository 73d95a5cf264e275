// Buffer bank: data memory, tag store, set flags and the slot multiplexer of its frame.
module pfu_buffer_bank
    import pfu_pkg::*;
#(
    parameter logic [1:0] BANK = 2'd0
) (
    input  logic                clk,
    input  logic                reset,
    input  logic                scan_en,
    input  logic                flush,

    // LOOKUP READS
    input  logic [PORTS-1:0]    read_enable,           // per port, a read of this bank is pending
    input  logic [SET_BITS:0]   read_address [PORTS],  // {set, half}
    output logic [PORTS-1:0]    slot_owner_now,        // to the crossbar
    output bank_read_t          read_result,

    // FILL WRITES
    input  logic [PORTS-1:0]    reserve,               // per port, it may read here in its next slot
    output logic                write_free,            // the next cycle can take a write
    input  bank_write_t         write,
    output stream_event_t       eviction,

    // FIRST USE
    input  use_claim_t          use_claim [PORTS],
    output logic [PORTS-1:0]    use_first              // registered, a cycle after the claim
);

    function automatic logic [PORTS-1:0] slot_decode(input logic [2:0] phase);
        logic [PORTS-1:0] owner;
        owner = '0;
        if (phase != 3'(FILL_SLOT))
            owner[slot_owner(BANK, phase[1:0])] = 1'b1;
        slot_decode = owner;
    endfunction

    // FRAME PHASE
    // Every bank and lookup port counts the same phase from the core reset, so
    // no phase net has to cross the core.
    logic [2:0]       phase;
    logic [2:0]       phase_next;
    logic [PORTS-1:0] owner_next;

    assign phase_next = phase == 3'(FRAME - 1) ? 3'd0 : phase + 3'd1;
    assign owner_next = slot_decode(phase_next);

    always_ff @(posedge clk) begin
        if (reset) begin
            phase <= '0;
            slot_owner_now <= slot_decode(3'd0);
        end else begin
            phase <= phase_next;
            slot_owner_now <= owner_next;
        end
    end

    assign write_free = !(|(owner_next & reserve));

    // SLOT MULTIPLEXER
    logic                read_now;
    logic [SET_BITS:0]   read_word;

    always_comb begin
        read_word = '0;
        for (int p = 0; p < PORTS; p++) begin
            if (slot_owner_now[p])
                read_word = read_word | read_address[p];
        end
    end

    assign read_now = |(slot_owner_now & read_enable);

    // DATA MEMORY
    logic [HALF_LINE_BITS-1:0] read_data;

    pfu_sram_64x256 u_data (
        .clk         (clk),
        .chip_enable (read_now | write.valid),
        .write_enable(write.valid),
        .address     (write.valid ? {write.set, write.half} : read_word),
        .write_data  (write.data),
        .read_data   (read_data)
    );

    // TAG STORE
    // The first write reads the old tag word for the eviction event.
    tag_word_t tag_read;

    pfu_regfile_32x46 u_tag (
        .clk          (clk),
        .read_enable  (read_now | (write.valid & write.first)),
        .read_address (write.valid ? write.set : read_word[SET_BITS:1]),
        .read_data    (tag_read),
        .write_enable (write.valid & write.second),
        .write_address(write.set),
        .write_data   (write.tag),
        .write_mask   ('1)
    );

    // SET FLAGS
    logic [SETS-1:0]       valid;
    logic [SETS-1:0]       used;
    logic [EPOCH_BITS-1:0] epoch [SETS];
    logic [SET_BITS-1:0]   read_set;

    always_ff @(posedge clk) begin
        read_set <= read_word[SET_BITS:1];
    end

    assign read_result.data = read_data;
    assign read_result.tag = tag_read;
    assign read_result.valid = valid[read_set];
    assign read_result.epoch = epoch[read_set];

    // FIRST-USE CLAIMS
    // A claim counts only if the set still holds the line that the port read:
    // valid, unused, no first write since the read (same epoch) and none now.
    // Each set checks every claim against its own flags, so the flag update
    // needs no multiplexer on the claim's set.
    logic [PORTS-1:0] claim_hit [SETS];
    logic [PORTS-1:0] claim_first;
    logic [SETS-1:0]  claimed;

    always_comb begin
        claim_first = '0;
        for (int s = 0; s < SETS; s++) begin
            for (int p = 0; p < PORTS; p++) begin
                claim_hit[s][p] = use_claim[p].valid
                                & use_claim[p].bank == BANK
                                & use_claim[p].set == SET_BITS'(s)
                                & valid[s]
                                & !used[s]
                                & epoch[s] == use_claim[p].epoch
                                & !(write.valid & write.first & write.set == SET_BITS'(s));
            end

            claimed[s] = |claim_hit[s];

            // lowest port first when two claim one set
            for (int p = 0; p < PORTS; p++) begin
                if (claim_hit[s][p] && (claim_hit[s] & PORTS'((1 << p) - 1)) == '0)
                    claim_first[p] = 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reset)
            use_first <= '0;
        else
            use_first <= claim_first;
    end

    // FLAG UPDATE
    logic flag_clock;

    pfu_clock_gate u_flag_gate (
        .clk        (clk),
        .enable     (flush | write.valid | (|claimed)),
        .reset      (reset),
        .test_enable(scan_en),
        .gated_clk  (flag_clock)
    );

    always_ff @(posedge flag_clock) begin
        for (int s = 0; s < SETS; s++) begin
            if (reset || flush) begin
                valid[s] <= 1'b0;
                used[s] <= 1'b0;
            end else if (write.valid && write.set == SET_BITS'(s)) begin
                valid[s] <= write.second;
                used[s] <= 1'b0;
            end else if (claimed[s]) begin
                used[s] <= 1'b1;
            end

            if (reset)
                epoch[s] <= '0;
            else if (write.valid && write.first && write.set == SET_BITS'(s))
                epoch[s] <= epoch[s] + 1'b1;
        end
    end

    // EVICTION OF AN UNUSED LINE
    logic evict;

    always_ff @(posedge clk) begin
        if (reset)
            evict <= 1'b0;
        else
            evict <= write.valid & write.first & valid[write.set] & !used[write.set];
    end

    assign eviction.valid = evict;
    assign eviction.stream = tag_read.stream;
    assign eviction.generation = tag_read.generation;

    // CHECKS
    // A fill write and a lookup read never meet, since a port reserves every slot it may read in.
    assert property (@(posedge clk) disable iff (reset) !(write.valid && read_now));

endmodule
