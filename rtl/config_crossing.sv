// ------------------------------------------------------------------
// config_crossing.sv    Configuration handshake from pclk to clk
// ------------------------------------------------------------------

module config_crossing #(
    parameter logic [9:0] RESET_SIZE    = 10'd512,
    parameter logic [2:0] RESET_COLUMNS = 3'd4
) (
    // APB side
    input  logic       pclk,
    input  logic       apb_reset,
    input  logic       core_reset_pclk,
    input  logic       source_write,
    input  logic [9:0] source_size,
    input  logic [2:0] source_columns,
    output logic       busy,

    // Core side
    input  logic       clk,
    input  logic       core_reset,
    input  logic       apb_reset_clk,
    output logic       config_valid,
    output logic [9:0] config_size,
    output logic [2:0] config_columns,
    output logic       config_hold
);

    logic       send_reset;
    logic       request_toggle;
    logic       acknowledge_sync;
    logic       pending;
    logic       in_flight;
    logic       launch;
    logic       written;
    logic [9:0] transfer_size;
    logic [2:0] transfer_columns;
    logic       transfer_written;

    logic       receive_reset;
    logic       request_sync;
    logic       acknowledge_toggle;
    logic       capture;

    // ------------------------------------------------------------------
    // APB side
    // ------------------------------------------------------------------

    assign send_reset = apb_reset || core_reset_pclk;
    assign in_flight  = request_toggle != acknowledge_sync;
    assign launch     = pending && !in_flight && !send_reset;

    // A handshake reset leaves a send pending, so the whole register is
    // delivered again after either domain's reset.
    always_ff @(posedge pclk) begin
        if (send_reset) begin
            request_toggle <= 1'b0;
            pending        <= 1'b1;
        end else begin
            if (launch)
                request_toggle <= !request_toggle;
            pending <= source_write || (pending && !launch);
        end
    end

    // Marks a register value that software wrote after the APB reset.
    // A core reset leaves it alone.
    always_ff @(posedge pclk) begin
        if (apb_reset)
            written <= 1'b0;
        else if (source_write)
            written <= 1'b1;
    end

    // Transfer register, stable until the acknowledge returns
    always_ff @(posedge pclk) begin
        if (launch) begin
            transfer_size    <= source_size;
            transfer_columns <= source_columns;
            transfer_written <= written;
        end
    end

    assign busy = pending || in_flight;

    sync_cell u_acknowledge_sync (
        .clk      (pclk),
        .data_in  (acknowledge_toggle),
        .data_out (acknowledge_sync)
    );

    // ------------------------------------------------------------------
    // Core side
    // ------------------------------------------------------------------

    assign receive_reset = core_reset || apb_reset_clk;

    sync_cell u_request_sync (
        .clk      (clk),
        .data_in  (request_toggle),
        .data_out (request_sync)
    );

    // This side relies on the pin reset rule of four pclk cycles low. The
    // request toggle is then cleared and has passed u_request_sync before
    // receive_reset falls, so no toggle from before the reset is taken as
    // a request.
    assign capture = !receive_reset && (request_sync != acknowledge_toggle);

    always_ff @(posedge clk) begin
        if (receive_reset)
            acknowledge_toggle <= 1'b0;
        else
            acknowledge_toggle <= request_sync;
    end

    // Held configuration, qualified by the synchronized request
    always_ff @(posedge clk) begin
        if (core_reset) begin
            config_valid   <= 1'b0;
            config_size    <= RESET_SIZE;
            config_columns <= RESET_COLUMNS;
        end else if (capture) begin
            config_valid   <= 1'b1;
            config_size    <= transfer_size;
            config_columns <= transfer_columns;
        end
    end

    // Hold after an APB reset alone. Capture is blocked while
    // apb_reset_clk is high, and a toggle from before the APB reset is
    // cleared within it, so only a CONFIG write made after the reset can
    // release the hold.
    always_ff @(posedge clk) begin
        if (core_reset)
            config_hold <= 1'b0;
        else if (apb_reset_clk && config_valid)
            config_hold <= 1'b1;
        else if (capture && transfer_written)
            config_hold <= 1'b0;
    end

endmodule
