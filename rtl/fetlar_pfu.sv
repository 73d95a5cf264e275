// Index and micromap prefetch unit of one ray-tracing core.
module fetlar_pfu (
    // CLOCKS AND RESETS
    input  logic         clk,
    input  logic         rst_n,
    input  logic         pclk,
    input  logic         presetn,

    // TEST
    input  logic         scan_en,
    input  logic [15:0]  scan_in,
    output logic [15:0]  scan_out,

    // LEAF PORT
    input  logic         leaf_valid,
    output logic         leaf_ready,
    input  logic [127:0] leaf_record,

    // LOOKUP PORTS
    input  logic         lookup0_valid,
    output logic         lookup0_ready,
    input  logic [63:0]  lookup0_query,
    output logic         lookup0_result_valid,
    output logic [160:0] lookup0_result,
    input  logic         lookup1_valid,
    output logic         lookup1_ready,
    input  logic [63:0]  lookup1_query,
    output logic         lookup1_result_valid,
    output logic [160:0] lookup1_result,
    input  logic         lookup2_valid,
    output logic         lookup2_ready,
    input  logic [63:0]  lookup2_query,
    output logic         lookup2_result_valid,
    output logic [160:0] lookup2_result,
    input  logic         lookup3_valid,
    output logic         lookup3_ready,
    input  logic [63:0]  lookup3_query,
    output logic         lookup3_result_valid,
    output logic [160:0] lookup3_result,

    // L1 REQUEST PORTS
    output logic         l1_request0_valid,
    output logic [47:0]  l1_request0_line,
    output logic [7:0]   l1_request0_tag,
    input  logic         l1_request0_credit,
    output logic         l1_request1_valid,
    output logic [47:0]  l1_request1_line,
    output logic [7:0]   l1_request1_tag,
    input  logic         l1_request1_credit,

    // L1 FILL PORT
    input  logic         l1_fill_valid,
    output logic         l1_fill_ready,
    input  logic [7:0]   l1_fill_tag,
    input  logic [511:0] l1_fill_data,

    // NODE-RETURN BUS
    input  logic         node_return_in_valid,
    input  logic [575:0] node_return_in_data,
    output logic         node_return_out_valid,
    output logic [575:0] node_return_out_data,

    // APB
    input  logic         apb_psel,
    input  logic         apb_penable,
    input  logic         apb_pwrite,
    input  logic [11:0]  apb_paddr,
    input  logic [31:0]  apb_pwdata,
    output logic [31:0]  apb_prdata,
    output logic         apb_pready,
    output logic         apb_pslverr
);

endmodule
