// ------------------------------------------------------------------
// run_buffer.sv    Ping-pong run store with batch framing
// ------------------------------------------------------------------

module run_buffer
    import sort_slice_pkg::*;
#(
    parameter int FAN_IN = 8
) (
    input  logic                         clk,
    input  logic                         reset,
    input  logic                         test_enable,

    // Configuration
    input  logic                         config_valid,
    input  logic [9:0]                   config_size,
    input  logic [2:0]                   config_columns,
    input  logic                         config_hold,

    // Run stream
    input  logic                         run_valid,
    output logic                         run_ready,
    input  logic [63:0]                  run_data,
    input  logic                         run_last,

    // Descriptor queue of the payload loader
    output logic                         load_descriptor_valid,
    input  logic                         load_descriptor_ready,
    output batch_descriptor_t            load_descriptor,

    output logic                         framing_error,

    // Halves towards the merge tree
    output logic [1:0]                   half_full,
    output batch_descriptor_t [1:0]      half_descriptor,
    output logic [1:0][FAN_IN-1:0][9:0]  half_run_end,
    input  logic [1:0]                   half_release,

    // Refill reads
    input  logic [3:0]                   refill_enable,
    input  logic [3:0][7:0]              refill_address,
    output logic [3:0][63:0]             refill_data
);

    // ------------------------------------------------------------------
    // Port stage
    // ------------------------------------------------------------------

    logic        transfer;
    logic        at_first;
    logic [9:0]  batch_left;
    logic        claim_half;
    logic [1:0]  half_claimed;
    logic        first_ok;
    logic        ready_next;

    logic        capture_valid;
    logic        capture_first;
    logic        capture_end;
    logic        capture_last;
    logic [63:0] capture_data;
    logic [9:0]  sample_size;
    logic [2:0]  sample_columns;
    logic        capture_clock;

    assign transfer = run_valid & run_ready;

    // A first record needs a free half and room for its descriptor, with
    // no descriptor push still on its way. After an APB reset alone it
    // also waits for a configuration that software has written again.
    assign first_ok = !config_hold
                    & !half_claimed[claim_half]
                    & load_descriptor_ready
                    & !load_descriptor_valid
                    & !(capture_valid & capture_first);

    // run_ready is a register, so it is set a cycle ahead. When the record
    // in flight may open a batch, ready waits a cycle and looks again.
    always_comb begin
        if (!transfer)
            ready_next = at_first ? first_ok : 1'b1;
        else if (at_first)
            ready_next = config_size != 10'd1;
        else
            ready_next = batch_left != 10'd1 | first_ok;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            run_ready     <= 1'b0;
            at_first      <= 1'b1;
            claim_half    <= 1'b0;
            half_claimed  <= 2'b00;
            capture_valid <= 1'b0;
        end else begin
            run_ready     <= config_valid & ready_next;
            capture_valid <= transfer;

            if (transfer && at_first)
                at_first <= config_size == 10'd1;
            else if (transfer)
                at_first <= batch_left == 10'd1;

            if (transfer && at_first)
                claim_half <= !claim_half;

            for (int half = 0; half < 2; half++) begin
                if (half_release[half])
                    half_claimed[half] <= 1'b0;
                else if (transfer && at_first && claim_half == 1'(half))
                    half_claimed[half] <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (transfer && at_first)
            batch_left <= config_size - 10'd1;
        else if (transfer)
            batch_left <= batch_left - 10'd1;
    end

    // The configuration is sampled in every cycle, so the capture stage
    // sees the value held at the edge that accepted the record.
    always_ff @(posedge clk) begin
        capture_first  <= at_first;
        capture_end    <= at_first ? config_size == 10'd1 : batch_left == 10'd1;
        capture_last   <= run_last;
        sample_size    <= config_size;
        sample_columns <= config_columns;
    end

    clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (transfer),
        .test_enable (test_enable),
        .gated_clk   (capture_clock)
    );

    always_ff @(posedge capture_clock) begin
        capture_data <= run_data;
    end

    // ------------------------------------------------------------------
    // Batch framing
    // ------------------------------------------------------------------

    logic        fill_half;
    logic [8:0]  write_address;
    logic [3:0]  run_index;
    logic        last_run;
    logic        close_run;
    logic [9:0]  write_end;
    logic [15:0] batch_number;

    assign last_run  = run_index == 4'(FAN_IN - 1);
    assign close_run = capture_valid & !capture_end & capture_last & !last_run;
    assign write_end = 10'(write_address) + 10'd1;

    always_ff @(posedge clk) begin
        if (reset) begin
            fill_half             <= 1'b0;
            write_address         <= 9'd0;
            run_index             <= 4'd0;
            half_full             <= 2'b00;
            batch_number          <= 16'd0;
            load_descriptor_valid <= 1'b0;
            framing_error         <= 1'b0;
        end else begin
            if (capture_valid && capture_end) begin
                fill_half     <= !fill_half;
                write_address <= 9'd0;
                run_index     <= 4'd0;
            end else if (capture_valid) begin
                write_address <= write_address + 9'd1;
                if (close_run)
                    run_index <= run_index + 4'd1;
            end

            for (int half = 0; half < 2; half++) begin
                if (half_release[half])
                    half_full[half] <= 1'b0;
                else if (capture_valid && capture_end && fill_half == 1'(half))
                    half_full[half] <= 1'b1;
            end

            if (capture_valid && capture_first)
                batch_number <= batch_number + 16'd1;

            if (capture_valid && capture_first)
                load_descriptor_valid <= 1'b1;
            else if (load_descriptor_ready)
                load_descriptor_valid <= 1'b0;

            framing_error <= capture_valid & capture_last & !capture_end & last_run
                           | capture_valid & !capture_last & capture_end;
        end
    end

    // Runs after the one holding the batch's last record are empty, so
    // they all end where the batch ends.
    logic [FAN_IN-1:0] run_closing;

    always_comb begin
        for (int run = 0; run < FAN_IN; run++)
            run_closing[run] = close_run & run_index == 4'(run)
                             | capture_valid & capture_end & run_index <= 4'(run);
    end

    always_ff @(posedge clk) begin
        if (capture_valid && capture_first)
            load_descriptor <= {batch_number, sample_size, sample_columns};
    end

    for (genvar half = 0; half < 2; half++) begin : g_half
        batch_descriptor_t descriptor;

        always_ff @(posedge clk) begin
            if (capture_valid && capture_first && fill_half == 1'(half))
                descriptor <= {batch_number, sample_size, sample_columns};
        end

        assign half_descriptor[half] = descriptor;

        for (genvar run = 0; run < FAN_IN; run++) begin : g_run
            logic [9:0] run_end;

            always_ff @(posedge clk) begin
                if (run_closing[run] && fill_half == 1'(half))
                    run_end <= write_end;
            end

            assign half_run_end[half][run] = run_end;
        end
    end

    // ------------------------------------------------------------------
    // SRAMs
    // ------------------------------------------------------------------

    // Word a of a half is in SRAM a mod 2 of the half at address a / 2.
    // The filling half is never owned by the merge tree, so writes and
    // refill reads never meet on one SRAM.
    logic [3:0]      sram_write;
    logic [3:0]      sram_enable;
    logic [3:0][7:0] sram_address;

    always_comb begin
        for (int sram = 0; sram < 4; sram++) begin
            sram_write[sram]   = capture_valid & fill_half == 1'(sram / 2) & write_address[0] == 1'(sram % 2);
            sram_enable[sram]  = sram_write[sram] | refill_enable[sram];
            sram_address[sram] = sram_write[sram] ? write_address[8:1] : refill_address[sram];
        end
    end

    sram_256x64 u_sram_0 (
        .clk        (clk),
        .enable     (sram_enable[0]),
        .write      (sram_write[0]),
        .address    (sram_address[0]),
        .write_data (capture_data),
        .read_data  (refill_data[0])
    );

    sram_256x64 u_sram_1 (
        .clk        (clk),
        .enable     (sram_enable[1]),
        .write      (sram_write[1]),
        .address    (sram_address[1]),
        .write_data (capture_data),
        .read_data  (refill_data[1])
    );

    sram_256x64 u_sram_2 (
        .clk        (clk),
        .enable     (sram_enable[2]),
        .write      (sram_write[2]),
        .address    (sram_address[2]),
        .write_data (capture_data),
        .read_data  (refill_data[2])
    );

    sram_256x64 u_sram_3 (
        .clk        (clk),
        .enable     (sram_enable[3]),
        .write      (sram_write[3]),
        .address    (sram_address[3]),
        .write_data (capture_data),
        .read_data  (refill_data[3])
    );

endmodule
