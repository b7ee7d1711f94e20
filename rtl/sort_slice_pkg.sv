// ------------------------------------------------------------------
// sort_slice_pkg.sv    Shared types of the sort slice
// ------------------------------------------------------------------

package sort_slice_pkg;

    localparam int MAX_ROWS      = 512;
    localparam int MAX_COLUMNS   = 4;

    // Configuration bound to one batch
    typedef struct packed {
        logic [15:0] number;
        logic [9:0]  size;
        logic [2:0]  columns;
    } batch_descriptor_t;

    // Per-batch report, made when the batch's sorted indices are written
    typedef struct packed {
        logic [15:0] batch;
        logic [7:0]  long_groups;
        logic [9:0]  row_errors;
        logic [9:0]  unmatched;
        logic [7:0]  framing_errors;
    } batch_report_t;

endpackage
