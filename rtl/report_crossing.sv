// ------------------------------------------------------------------
// report_crossing.sv    Batch report handshake from clk to pclk
// ------------------------------------------------------------------

module report_crossing
    import sort_slice_pkg::*;
(
    // Core side
    input  logic          clk,
    input  logic          core_reset,
    input  logic          apb_reset_clk,
    input  logic          report_valid,
    input  batch_report_t report,

    // APB side
    input  logic          pclk,
    input  logic          apb_reset,
    input  logic          core_reset_pclk,
    output logic          report_received,
    output batch_report_t report_held
);

    logic          send_reset;
    logic          request_toggle;
    logic          acknowledge_sync;
    logic          latest_full;
    logic          in_flight;
    logic          launch;
    batch_report_t latest;
    batch_report_t transfer;

    logic          receive_reset;
    logic          request_sync;
    logic          acknowledge_toggle;
    logic          capture;

    // ------------------------------------------------------------------
    // Core side
    // ------------------------------------------------------------------

    assign send_reset = core_reset || apb_reset_clk;
    assign in_flight  = request_toggle != acknowledge_sync;
    assign launch     = latest_full && !in_flight && !send_reset;

    // Latest report, replaced by a newer one before it is sent
    always_ff @(posedge clk) begin
        if (report_valid)
            latest <= report;
    end

    // A report made during an APB reset waits here and is sent after it. A
    // core reset drops a waiting report with the rest of the core state.
    always_ff @(posedge clk) begin
        if (core_reset)
            latest_full <= 1'b0;
        else
            latest_full <= report_valid || (latest_full && !launch);
    end

    always_ff @(posedge clk) begin
        if (send_reset)
            request_toggle <= 1'b0;
        else if (launch)
            request_toggle <= !request_toggle;
    end

    // Transfer register, stable until the acknowledge returns
    always_ff @(posedge clk) begin
        if (launch)
            transfer <= latest;
    end

    sync_cell u_acknowledge_sync (
        .clk      (clk),
        .data_in  (acknowledge_toggle),
        .data_out (acknowledge_sync)
    );

    // ------------------------------------------------------------------
    // APB side
    // ------------------------------------------------------------------

    assign receive_reset = apb_reset || core_reset_pclk;

    sync_cell u_request_sync (
        .clk      (pclk),
        .data_in  (request_toggle),
        .data_out (request_sync)
    );

    assign capture = !receive_reset && (request_sync != acknowledge_toggle);

    always_ff @(posedge pclk) begin
        if (receive_reset)
            acknowledge_toggle <= 1'b0;
        else
            acknowledge_toggle <= request_sync;
    end

    // REPORT registers, qualified by the synchronized request
    always_ff @(posedge pclk) begin
        if (apb_reset) begin
            report_received <= 1'b0;
            report_held     <= '0;
        end else if (capture) begin
            report_received <= 1'b1;
            report_held     <= transfer;
        end
    end

endmodule
