// ------------------------------------------------------------------
// sort_slice.sv    Key-prefix merge sort and payload gather slice
// ------------------------------------------------------------------

module sort_slice #(
    parameter int FAN_IN = 8
) (
    // Core clock and reset
    input  logic         clk,
    input  logic         rst_n,

    // Run stream
    input  logic         run_valid,
    output logic         run_ready,
    input  logic [63:0]  run_data,
    input  logic         run_last,

    // Payload load
    input  logic         load_valid,
    output logic         load_ready,
    input  logic [255:0] load_data,
    input  logic         load_last,

    // Key-suffix request
    output logic         suffix_req_valid,
    input  logic         suffix_req_ready,
    output logic [15:0]  suffix_req_row,

    // Key-suffix response
    input  logic         suffix_rsp_valid,
    output logic         suffix_rsp_ready,
    input  logic [63:0]  suffix_rsp_data,
    input  logic [15:0]  suffix_rsp_row,

    // Gathered output
    output logic         gather_valid,
    input  logic         gather_ready,
    output logic [255:0] gather_data,
    output logic [3:0]   gather_keep,
    output logic [3:0]   gather_tie,
    output logic         gather_last,

    // APB
    input  logic         pclk,
    input  logic         presetn,
    input  logic [11:0]  paddr,
    input  logic         psel,
    input  logic         penable,
    input  logic         pwrite,
    input  logic [31:0]  pwdata,
    output logic [31:0]  prdata,
    output logic         pready,
    output logic         pslverr,

    // Scan
    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [7:0]   scan_in,
    output logic [7:0]   scan_out
);

endmodule
