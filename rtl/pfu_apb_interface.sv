// APB slave on pclk that passes each access to the core domain through a four-phase handshake.
module pfu_apb_interface (
    input  logic        pclk,
    input  logic        reset,               // synchronous, from the APB reset synchronizer
    input  logic        core_reset,          // core domain reset, synchronized here

    // APB
    input  logic        apb_psel,
    input  logic        apb_penable,
    input  logic        apb_pwrite,
    input  logic [11:0] apb_paddr,
    input  logic [31:0] apb_pwdata,
    output logic [31:0] apb_prdata,
    output logic        apb_pready,
    output logic        apb_pslverr,

    // HANDSHAKE TO THE CORE DOMAIN
    output logic        request,
    output logic        request_write,
    output logic        request_error,       // unmapped, misaligned or a write to a read-only register
    output logic [6:0]  request_word,        // paddr[8:2]
    output logic [31:0] request_write_data,
    input  logic        acknowledge,
    input  logic [31:0] response_read_data,
    input  logic        response_error
);

    // PORT REGISTERS
    logic        select;
    logic        enable;
    logic        write;
    logic [11:0] address;
    logic [31:0] write_data;

    always_ff @(posedge pclk) begin
        if (reset) begin
            select <= 1'b0;
            enable <= 1'b0;
        end else begin
            select <= apb_psel;
            enable <= apb_penable;
        end
    end

    always_ff @(posedge pclk) begin
        write <= apb_pwrite;
        address <= apb_paddr;
        write_data <= apb_pwdata;
    end

    // SYNCHRONIZERS
    logic acknowledge_seen;
    logic core_in_reset;

    pfu_synchronizer u_acknowledge_sync (
        .clk(pclk),
        .d(acknowledge),
        .q(acknowledge_seen)
    );

    pfu_synchronizer u_core_reset_flag (
        .clk(pclk),
        .d(core_reset),
        .q(core_in_reset)
    );

    // DECODE
    logic mapped;
    logic read_only;

    always_comb begin
        mapped = 1'b0;
        read_only = 1'b1;
        case (address[11:2])
            10'h000: mapped = 1'b1;
            10'h001: begin
                mapped = 1'b1;
                read_only = 1'b0;
            end
            10'h002: mapped = 1'b1;
            10'h004,
            10'h005,
            10'h006,
            10'h007: begin
                mapped = 1'b1;
                read_only = 1'b0;
            end
            10'h010,
            10'h011,
            10'h012,
            10'h013,
            10'h014,
            10'h015,
            10'h016,
            10'h017,
            10'h018: mapped = 1'b1;
            10'h040,
            10'h041,
            10'h042,
            10'h043,
            10'h044,
            10'h045,
            10'h046,
            10'h047: mapped = 1'b1;
            default: mapped = 1'b0;
        endcase
    end

    logic access_error;

    assign access_error = !mapped || address[1:0] != 2'b00 || (write && read_only);

    // ACCESS SEQUENCE
    // An access starts on its setup phase, which the master shows exactly once per transfer,
    // so the access phase that is still registered after pready cannot start a second one.
    typedef enum logic [1:0] {
        ACCESS_IDLE,
        ACCESS_START,
        ACCESS_WAIT,
        ACCESS_RESPOND
    } access_state_t;

    access_state_t state;
    logic          responded;   // the registered phase is still the access just answered
    logic          start;

    // An access phase with no setup phase seen starts an access too: its setup phase can fall in
    // the last cycle of the APB reset, and the master would otherwise wait for pready forever.
    assign start = state == ACCESS_IDLE && select && (!enable || !responded);

    always_ff @(posedge pclk) begin
        if (reset)
            responded <= 1'b0;
        else
            responded <= state == ACCESS_RESPOND;
    end

    always_ff @(posedge pclk) begin
        if (reset) begin
            state <= ACCESS_IDLE;
            request <= 1'b0;
            apb_pready <= 1'b0;
            apb_pslverr <= 1'b0;
            apb_prdata <= '0;
        end else begin
            apb_pready <= 1'b0;
            apb_pslverr <= 1'b0;
            apb_prdata <= '0;
            case (state)
                ACCESS_IDLE: begin
                    if (start)
                        state <= ACCESS_START;
                end
                ACCESS_START: begin
                    if (core_in_reset) begin
                        state <= ACCESS_RESPOND;
                        apb_pready <= 1'b1;
                        apb_pslverr <= 1'b1;
                    end else if (!acknowledge_seen) begin
                        state <= ACCESS_WAIT;
                        request <= 1'b1;
                    end
                end
                ACCESS_WAIT: begin
                    if (core_in_reset) begin
                        state <= ACCESS_RESPOND;
                        request <= 1'b0;
                        apb_pready <= 1'b1;
                        apb_pslverr <= 1'b1;
                    end else if (acknowledge_seen) begin
                        state <= ACCESS_RESPOND;
                        request <= 1'b0;
                        apb_pready <= 1'b1;
                        apb_pslverr <= response_error;
                        apb_prdata <= response_error ? 32'h0 : response_read_data;
                    end
                end
                default: begin
                    state <= ACCESS_IDLE;
                end
            endcase
        end
    end

    // HELD REQUEST
    // Loaded at the setup phase and held while the request is up.
    always_ff @(posedge pclk) begin
        if (start) begin
            request_write <= write;
            request_error <= access_error;
            request_word <= address[8:2];
            request_write_data <= write_data;
        end
    end

endmodule
