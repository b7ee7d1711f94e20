// ------------------------------------------------------------------
// apb_registers.sv    APB register file and its clock crossings
// ------------------------------------------------------------------

module apb_registers
    import sort_slice_pkg::*;
#(
    parameter int FAN_IN = 8
) (
    // APB side
    input  logic        pclk,
    input  logic        apb_reset,
    input  logic        apb_released,
    input  logic        core_reset_pclk,
    // paddr[1:0] and the reserved pwdata bits are ignored
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [11:0] paddr,
    input  logic        psel,
    input  logic        penable,
    input  logic        pwrite,
    input  logic [31:0] pwdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [31:0] prdata,
    output logic        pready,
    output logic        pslverr,

    // Core side
    input  logic        clk,
    input  logic        core_reset,
    input  logic        apb_reset_clk,
    output logic        config_valid,
    output logic [9:0]  config_size,
    output logic [2:0]  config_columns,
    output logic        config_hold,

    // Batch reports
    input  logic        report_valid,
    input  logic [15:0] report_batch,
    input  logic [7:0]  report_long_groups,
    input  logic [9:0]  report_row_errors,
    input  logic [9:0]  report_unmatched,
    input  logic        run_framing_error,
    input  logic        load_framing_error
);

    // ------------------------------------------------------------------
    // Register map
    // ------------------------------------------------------------------

    localparam logic [9:0] CONFIG_INDEX        = 10'd0;
    localparam logic [9:0] STATUS_INDEX        = 10'd1;
    localparam logic [9:0] REPORT_BATCH_INDEX  = 10'd2;
    localparam logic [9:0] REPORT_TIES_INDEX   = 10'd3;
    localparam logic [9:0] REPORT_ERRORS_INDEX = 10'd4;
    localparam logic [9:0] FRAMING_INDEX       = 10'd5;
    localparam logic [9:0] PARAMETERS_INDEX    = 10'd6;

    localparam logic [9:0] RESET_SIZE          = 10'(MAX_ROWS);
    localparam logic [2:0] RESET_COLUMNS       = 3'(MAX_COLUMNS);

    logic [9:0]    register_index;
    logic [9:0]    write_size;
    logic [2:0]    write_columns;
    logic          write_error;
    logic          read_error;
    logic [31:0]   read_data;
    logic          config_write;

    logic [9:0]    config_register_size;
    logic [2:0]    config_register_columns;
    logic          config_busy;
    logic          report_received;
    batch_report_t report_held;

    logic [7:0]    framing_count;
    logic [8:0]    framing_sum;
    batch_report_t report;

    // ------------------------------------------------------------------
    // Access decode
    // ------------------------------------------------------------------

    assign register_index = paddr[11:2];
    assign write_size     = pwdata[9:0];
    assign write_columns  = pwdata[18:16];

    assign write_error = (register_index != CONFIG_INDEX)
                      || (write_size == 10'd0) || (write_size > RESET_SIZE)
                      || (write_columns == 3'd0) || (write_columns > RESET_COLUMNS);
    assign read_error  = register_index > PARAMETERS_INDEX;

    always_comb begin
        read_data = '0;
        case (register_index)
            CONFIG_INDEX: begin
                read_data[9:0]   = config_register_size;
                read_data[18:16] = config_register_columns;
            end
            STATUS_INDEX: begin
                read_data[0] = config_busy;
                read_data[1] = report_received;
            end
            REPORT_BATCH_INDEX:  read_data[15:0]  = report_held.batch;
            REPORT_TIES_INDEX:   read_data[7:0]   = report_held.long_groups;
            REPORT_ERRORS_INDEX: begin
                read_data[9:0]   = report_held.row_errors;
                read_data[25:16] = report_held.unmatched;
            end
            FRAMING_INDEX:       read_data[7:0]   = report_held.framing_errors;
            PARAMETERS_INDEX:    read_data[3:0]   = 4'(FAN_IN);
            default: ;
        endcase
    end

    // ------------------------------------------------------------------
    // Response registers
    // ------------------------------------------------------------------

    // The response is registered in every cycle, from the setup phase on,
    // because the 5 ns input and output budgets leave no time for a path
    // from pin to pin. Without a reset these registers also serve a
    // transfer that waits on pready through the end of an APB reset.
    always_ff @(posedge pclk) begin
        pslverr <= psel && (pwrite ? write_error : read_error);
        prdata  <= read_data;
    end

    // pready is the APB reset synchronizer's second stage, which equals
    // !apb_reset outside test mode. In test mode apb_reset follows presetn
    // through the bypass, and pready from it would be a path from pin to
    // pin that the shift budgets of 5 ns in and 5 ns out cannot carry.
    assign pready = apb_released;

    // ------------------------------------------------------------------
    // CONFIG register
    // ------------------------------------------------------------------

    assign config_write = psel && penable && pready && pwrite && !write_error;

    always_ff @(posedge pclk) begin
        if (apb_reset) begin
            config_register_size    <= RESET_SIZE;
            config_register_columns <= RESET_COLUMNS;
        end else if (config_write) begin
            config_register_size    <= write_size;
            config_register_columns <= write_columns;
        end
    end

    // ------------------------------------------------------------------
    // Configuration crossing
    // ------------------------------------------------------------------

    config_crossing #(
        .RESET_SIZE    (RESET_SIZE),
        .RESET_COLUMNS (RESET_COLUMNS)
    ) u_config_crossing (
        .pclk            (pclk),
        .apb_reset       (apb_reset),
        .core_reset_pclk (core_reset_pclk),
        .source_write    (config_write),
        .source_size     (config_register_size),
        .source_columns  (config_register_columns),
        .busy            (config_busy),
        .clk             (clk),
        .core_reset      (core_reset),
        .apb_reset_clk   (apb_reset_clk),
        .config_valid    (config_valid),
        .config_size     (config_size),
        .config_columns  (config_columns),
        .config_hold     (config_hold)
    );

    // ------------------------------------------------------------------
    // Framing error count
    // ------------------------------------------------------------------

    assign framing_sum = {1'b0, framing_count}
                       + {8'd0, run_framing_error}
                       + {8'd0, load_framing_error};

    always_ff @(posedge clk) begin
        if (core_reset)
            framing_count <= 8'd0;
        else
            framing_count <= framing_sum[8] ? 8'hff : framing_sum[7:0];
    end

    // ------------------------------------------------------------------
    // Report crossing
    // ------------------------------------------------------------------

    assign report.batch          = report_batch;
    assign report.long_groups    = report_long_groups;
    assign report.row_errors     = report_row_errors;
    assign report.unmatched      = report_unmatched;
    assign report.framing_errors = framing_count;

    report_crossing u_report_crossing (
        .clk             (clk),
        .core_reset      (core_reset),
        .apb_reset_clk   (apb_reset_clk),
        .report_valid    (report_valid),
        .report          (report),
        .pclk            (pclk),
        .apb_reset       (apb_reset),
        .core_reset_pclk (core_reset_pclk),
        .report_received (report_received),
        .report_held     (report_held)
    );

endmodule
