// ------------------------------------------------------------------
// sort_slice.sv    Key-prefix merge sort and payload gather slice
// ------------------------------------------------------------------

module sort_slice #(
    parameter int FAN_IN = 7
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
    output logic [15:0]  suffix_req_batch,

    // Key-suffix response
    input  logic         suffix_rsp_valid,
    output logic         suffix_rsp_ready,
    input  logic [63:0]  suffix_rsp_data,
    input  logic [15:0]  suffix_rsp_row,
    input  logic [15:0]  suffix_rsp_batch,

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
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [7:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [7:0]   scan_out
);

    import sort_slice_pkg::*;

    // ------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------

    logic core_reset;
    logic apb_reset;
    logic apb_released;
    logic core_reset_pclk;
    logic apb_reset_clk;

    reset_sync u_core_reset_sync (
        .clk        (clk),
        .reset_n_in (rst_n),
        .test_mode  (test_mode),
        .reset      (core_reset),
        .released   ()
    );

    reset_sync u_apb_reset_sync (
        .clk        (pclk),
        .reset_n_in (presetn),
        .test_mode  (test_mode),
        .reset      (apb_reset),
        .released   (apb_released)
    );

    reset_sync u_core_reset_to_apb (
        .clk        (pclk),
        .reset_n_in (rst_n),
        .test_mode  (test_mode),
        .reset      (core_reset_pclk),
        .released   ()
    );

    reset_sync u_apb_reset_to_core (
        .clk        (clk),
        .reset_n_in (presetn),
        .test_mode  (test_mode),
        .reset      (apb_reset_clk),
        .released   ()
    );

    // ------------------------------------------------------------------
    // Internal nets
    // ------------------------------------------------------------------

    // Configuration
    logic                        config_valid;
    logic [9:0]                  config_size;
    logic [2:0]                  config_columns;
    logic                        config_hold;

    // Descriptor queue
    logic                        load_descriptor_valid;
    logic                        load_descriptor_ready;
    batch_descriptor_t           load_descriptor;

    // Run-buffer halves and refill reads
    logic [1:0]                  half_full;
    batch_descriptor_t [1:0]     half_descriptor;
    logic [1:0][FAN_IN-1:0][9:0] half_run_end;
    logic [1:0]                  half_release;
    logic [3:0]                  refill_enable;
    logic [3:0][7:0]             refill_address;
    logic [3:0][63:0]            refill_data;

    // Merged records
    logic                        record_valid;
    logic                        record_ready;
    logic [15:0]                 record_row;
    logic                        record_equal;
    logic                        record_first;
    logic                        record_last;
    batch_descriptor_t           record_descriptor;

    // Index buffer fill
    logic                        fill_available;
    logic                        fill_write;
    logic [6:0]                  fill_address;
    logic [63:0]                 fill_data;
    logic                        fill_done;
    batch_descriptor_t           fill_descriptor;

    // Index buffer drain
    logic                        drain_valid;
    batch_descriptor_t           drain_descriptor;
    logic                        drain_read;
    logic [6:0]                  drain_address;
    logic [63:0]                 drain_data;
    logic                        drain_done;

    // Batch reports and framing errors
    logic                        report_valid;
    logic [15:0]                 report_batch;
    logic [7:0]                  report_long_groups;
    logic [9:0]                  report_row_errors;
    logic [9:0]                  report_unmatched;
    logic                        run_framing_error;
    logic                        load_framing_error;

    // ------------------------------------------------------------------
    // Front end
    // ------------------------------------------------------------------

    run_buffer #(
        .FAN_IN (FAN_IN)
    ) u_run_buffer (
        .clk                   (clk),
        .reset                 (core_reset),
        .test_enable           (scan_en),
        .config_valid          (config_valid),
        .config_size           (config_size),
        .config_columns        (config_columns),
        .config_hold           (config_hold),
        .run_valid             (run_valid),
        .run_ready             (run_ready),
        .run_data              (run_data),
        .run_last              (run_last),
        .load_descriptor_valid (load_descriptor_valid),
        .load_descriptor_ready (load_descriptor_ready),
        .load_descriptor       (load_descriptor),
        .framing_error         (run_framing_error),
        .half_full             (half_full),
        .half_descriptor       (half_descriptor),
        .half_run_end          (half_run_end),
        .half_release          (half_release),
        .refill_enable         (refill_enable),
        .refill_address        (refill_address),
        .refill_data           (refill_data)
    );

    merge_tree #(
        .FAN_IN (FAN_IN)
    ) u_merge_tree (
        .clk               (clk),
        .reset             (core_reset),
        .test_enable       (scan_en),
        .half_full         (half_full),
        .half_descriptor   (half_descriptor),
        .half_run_end      (half_run_end),
        .half_release      (half_release),
        .refill_enable     (refill_enable),
        .refill_address    (refill_address),
        .refill_data       (refill_data),
        .record_valid      (record_valid),
        .record_ready      (record_ready),
        .record_row        (record_row),
        .record_equal      (record_equal),
        .record_first      (record_first),
        .record_last       (record_last),
        .record_descriptor (record_descriptor)
    );

    tie_resolver u_tie_resolver (
        .clk                (clk),
        .reset              (core_reset),
        .test_enable        (scan_en),
        .record_valid       (record_valid),
        .record_ready       (record_ready),
        .record_row         (record_row),
        .record_equal       (record_equal),
        .record_first       (record_first),
        .record_last        (record_last),
        .record_descriptor  (record_descriptor),
        .suffix_req_valid   (suffix_req_valid),
        .suffix_req_ready   (suffix_req_ready),
        .suffix_req_row     (suffix_req_row),
        .suffix_req_batch   (suffix_req_batch),
        .suffix_rsp_valid   (suffix_rsp_valid),
        .suffix_rsp_ready   (suffix_rsp_ready),
        .suffix_rsp_data    (suffix_rsp_data),
        .suffix_rsp_row     (suffix_rsp_row),
        .suffix_rsp_batch   (suffix_rsp_batch),
        .fill_available     (fill_available),
        .fill_write         (fill_write),
        .fill_address       (fill_address),
        .fill_data          (fill_data),
        .fill_done          (fill_done),
        .fill_descriptor    (fill_descriptor),
        .report_valid       (report_valid),
        .report_batch       (report_batch),
        .report_long_groups (report_long_groups),
        .report_row_errors  (report_row_errors),
        .report_unmatched   (report_unmatched)
    );

    // ------------------------------------------------------------------
    // Back end
    // ------------------------------------------------------------------

    index_buffer u_index_buffer (
        .clk              (clk),
        .reset            (core_reset),
        .fill_available   (fill_available),
        .fill_write       (fill_write),
        .fill_address     (fill_address),
        .fill_data        (fill_data),
        .fill_done        (fill_done),
        .fill_descriptor  (fill_descriptor),
        .drain_valid      (drain_valid),
        .drain_descriptor (drain_descriptor),
        .drain_read       (drain_read),
        .drain_address    (drain_address),
        .drain_data       (drain_data),
        .drain_done       (drain_done)
    );

    gather u_gather (
        .clk                   (clk),
        .reset                 (core_reset),
        .test_enable           (scan_en),
        .drain_valid           (drain_valid),
        .drain_descriptor      (drain_descriptor),
        .drain_read            (drain_read),
        .drain_address         (drain_address),
        .drain_data            (drain_data),
        .drain_done            (drain_done),
        .load_descriptor_valid (load_descriptor_valid),
        .load_descriptor_ready (load_descriptor_ready),
        .load_descriptor       (load_descriptor),
        .load_valid            (load_valid),
        .load_ready            (load_ready),
        .load_data             (load_data),
        .load_last             (load_last),
        .gather_valid          (gather_valid),
        .gather_ready          (gather_ready),
        .gather_data           (gather_data),
        .gather_keep           (gather_keep),
        .gather_tie            (gather_tie),
        .gather_last           (gather_last),
        .framing_error         (load_framing_error)
    );

    // ------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------

    apb_registers #(
        .FAN_IN (FAN_IN)
    ) u_apb_registers (
        .pclk               (pclk),
        .apb_reset          (apb_reset),
        .apb_released       (apb_released),
        .core_reset_pclk    (core_reset_pclk),
        .paddr              (paddr),
        .psel               (psel),
        .penable            (penable),
        .pwrite             (pwrite),
        .pwdata             (pwdata),
        .prdata             (prdata),
        .pready             (pready),
        .pslverr            (pslverr),
        .clk                (clk),
        .core_reset         (core_reset),
        .apb_reset_clk      (apb_reset_clk),
        .config_valid       (config_valid),
        .config_size        (config_size),
        .config_columns     (config_columns),
        .config_hold        (config_hold),
        .report_valid       (report_valid),
        .report_batch       (report_batch),
        .report_long_groups (report_long_groups),
        .report_row_errors  (report_row_errors),
        .report_unmatched   (report_unmatched),
        .run_framing_error  (run_framing_error),
        .load_framing_error (load_framing_error)
    );

    // ------------------------------------------------------------------
    // Scan
    // ------------------------------------------------------------------

    // Chains are stitched after placement, so scan_in is left unread here.
    assign scan_out = 8'h00;

endmodule
