// Sizes, encodings and the records passed between the units of the prefetch unit.
package pfu_pkg;

    // SIZES
    localparam int LANES = 4;                 // prefetch lanes, accepted range 1 to 5
    localparam int STREAMS = 64;
    localparam int STREAM_BITS = 6;
    localparam int STREAM_GENERATION_BITS = 4;
    localparam int ENTRIES = 32;              // in-flight table
    localparam int ENTRY_BITS = 5;
    localparam int ENTRY_GENERATION_BITS = 3;
    localparam int PORTS = 4;                 // lookup ports
    localparam int BANKS = 4;                 // banks of each kind
    localparam int SETS = 32;                 // lines per bank
    localparam int SET_BITS = 5;
    localparam int LINE_BITS = 30;            // pool line number
    localparam int LINE_TAG_BITS = 23;
    localparam int ADDRESS_BITS = 48;         // L1 line address
    localparam int HALF_LINE_BITS = 256;
    localparam int FRAME = 5;                 // bank frame: slots 0 to 3 lookup ports, 4 fill
    localparam int FILL_SLOT = 4;
    localparam int L1_CREDITS = 8;            // credits of each request port after reset
    localparam int WINDOW_CYCLES = 1024;
    localparam int FLUSH_TIMEOUT_CYCLES = 1024;
    localparam int MAX_DISTANCE = 7;

    // LINE KINDS
    localparam logic KIND_INDEX = 1'b0;
    localparam logic KIND_DESCRIPTOR = 1'b1;

    // INDEX FORMATS
    localparam logic [1:0] FORMAT_8 = 2'd0;
    localparam logic [1:0] FORMAT_16 = 2'd1;
    localparam logic [1:0] FORMAT_32 = 2'd2;
    localparam logic [1:0] FORMAT_RESERVED = 2'd3;

    // IN-FLIGHT ENTRY STATES
    typedef enum logic [1:0] {
        ENTRY_FREE = 2'd0,
        ENTRY_PENDING = 2'd1,
        ENTRY_REQUESTED = 2'd2,
        ENTRY_FILLED = 2'd3
    } entry_state_t;

    // CANDIDATE LINE FROM A LANE
    typedef struct packed {
        logic                              valid;
        logic                              kind;
        logic [LINE_BITS-1:0]              line;
        logic [STREAM_BITS-1:0]            stream;
        logic [STREAM_GENERATION_BITS-1:0] generation;
    } candidate_t;

    // OUTCOME OF A CANDIDATE IN THE FILTER
    typedef struct packed {
        logic taken;      // checked by the filter this cycle; the lane may move on
        logic allocated;  // a new entry was allocated (counts against the distance)
    } candidate_outcome_t;

    // STREAM EVENT: A LINE USED BY A LOOKUP OR EVICTED UNUSED
    typedef struct packed {
        logic                              valid;
        logic [STREAM_BITS-1:0]            stream;
        logic [STREAM_GENERATION_BITS-1:0] generation;
    } stream_event_t;

    // TAG STORE WORD
    typedef struct packed {
        logic [12:0]                       unused;
        logic [STREAM_GENERATION_BITS-1:0] generation;
        logic [STREAM_BITS-1:0]            stream;
        logic [LINE_TAG_BITS-1:0]          line_tag;
    } tag_word_t;

    // BANK READ AS DELIVERED TO A LOOKUP PORT
    localparam int EPOCH_BITS = 2;            // first writes of a set, modulo 4

    typedef struct packed {
        logic [HALF_LINE_BITS-1:0] data;
        tag_word_t                 tag;
        logic                      valid;     // set flag at the read
        logic [EPOCH_BITS-1:0]     epoch;
    } bank_read_t;

    // BANK READ AS IT CROSSES TO A LOOKUP PORT
    // The crossbar extracts, at the bank, the fields that the owner of the
    // read asked for: the three vertex indices of an index line, or the
    // 64-bit descriptor (in bits 63:0) of a descriptor line.
    localparam int WORD_DATA_BITS = 96;
    localparam int INDEX_SELECT_BITS = 14;    // one-hot record of 8, 16 or 32-bit indices
    localparam int DESCRIPTOR_SELECT_BITS = 4; // one-hot descriptor of the half-line

    typedef struct packed {
        logic [WORD_DATA_BITS-1:0]         data;
        logic [STREAM_GENERATION_BITS-1:0] generation;
        logic [STREAM_BITS-1:0]            stream;
        logic [LINE_TAG_BITS-1:0]          line_tag;
        logic                              valid;
        logic [EPOCH_BITS-1:0]             epoch;
    } port_word_t;

    // FILL WRITE, REGISTERED AT THE BANK
    typedef struct packed {
        logic                      valid;
        logic                      first;     // clears the set flag
        logic                      second;    // writes the tag word and sets the flag
        logic [SET_BITS-1:0]       set;
        logic                      half;
        logic [HALF_LINE_BITS-1:0] data;
        tag_word_t                 tag;
    } bank_write_t;

    // FIRST-USE CLAIM OF A LOOKUP HIT
    typedef struct packed {
        logic                      valid;
        logic [1:0]                bank;
        logic [SET_BITS-1:0]       set;
        logic [EPOCH_BITS-1:0]     epoch;     // as seen by the read
    } use_claim_t;

    // LINE PLACEMENT: XOR HASH OF THE POOL LINE NUMBER
    function automatic logic [6:0] line_hash(input logic [LINE_BITS-1:0] line);
        line_hash = line[6:0] ^ line[13:7];
    endfunction

    function automatic logic [1:0] line_bank(input logic [LINE_BITS-1:0] line);
        logic [6:0] hash;
        hash = line_hash(line);
        line_bank = hash[1:0];
    endfunction

    function automatic logic [SET_BITS-1:0] line_set(input logic [LINE_BITS-1:0] line);
        logic [6:0] hash;
        hash = line_hash(line);
        line_set = hash[6:2];
    endfunction

    function automatic logic [LINE_TAG_BITS-1:0] line_tag(input logic [LINE_BITS-1:0] line);
        line_tag = line[29:7];
    endfunction

    // SLOT MAP: OWNER PORT OF EACH BANK IN FRAME SLOTS 0 TO 3
    // At most one half-line crosses the middle of a crossbar in each direction in any slot
    // (banks 0 and 1 and ports 0 and 1 are west of the middle).
    function automatic logic [1:0] slot_owner(input logic [1:0] bank, input logic [1:0] slot);
        logic [1:0] owner;
        case ({bank, slot})
            4'b00_00: owner = 2'd0;
            4'b00_01: owner = 2'd1;
            4'b00_10: owner = 2'd2;
            4'b00_11: owner = 2'd3;
            4'b01_00: owner = 2'd2;
            4'b01_01: owner = 2'd3;
            4'b01_10: owner = 2'd0;
            4'b01_11: owner = 2'd1;
            4'b10_00: owner = 2'd1;
            4'b10_01: owner = 2'd2;
            4'b10_10: owner = 2'd3;
            4'b10_11: owner = 2'd0;
            4'b11_00: owner = 2'd3;
            4'b11_01: owner = 2'd0;
            4'b11_10: owner = 2'd1;
            default: owner = 2'd2;
        endcase
        slot_owner = owner;
    endfunction

    // FIELD EXTRACTION
    // Records of 8-bit, 16-bit and 32-bit indices, picked by one-hot selects
    // that the lookup port decodes in cycle 1. The fourth slot of a record is padding.
    function automatic logic [95:0] extract_vertices(input logic [HALF_LINE_BITS-1:0] half,
                                                     input logic [INDEX_SELECT_BITS-1:0] select);
        logic [95:0] vertices;
        vertices = '0;
        for (int i = 0; i < 8; i++) begin
            if (select[i])
                vertices = vertices | {24'b0, half[32*i+16 +: 8], 24'b0, half[32*i+8 +: 8], 24'b0, half[32*i +: 8]};
        end
        for (int i = 0; i < 4; i++) begin
            if (select[8+i])
                vertices = vertices | {16'b0, half[64*i+32 +: 16], 16'b0, half[64*i+16 +: 16], 16'b0, half[64*i +: 16]};
        end
        for (int i = 0; i < 2; i++) begin
            if (select[12+i])
                vertices = vertices | half[128*i +: 96];
        end
        extract_vertices = vertices;
    endfunction

    function automatic logic [63:0] extract_descriptor(input logic [HALF_LINE_BITS-1:0] half,
                                                       input logic [DESCRIPTOR_SELECT_BITS-1:0] select);
        logic [63:0] value;
        value = '0;
        for (int i = 0; i < 4; i++) begin
            if (select[i])
                value = value | half[64*i +: 64];
        end
        extract_descriptor = value;
    endfunction

endpackage
