// ------------------------------------------------------------------
// payload_loader.sv    Payload port, column regions and bank writes
// ------------------------------------------------------------------

module payload_loader
    import sort_slice_pkg::*;
(
    input  logic              clk,
    input  logic              reset,
    input  logic              test_enable,

    // Batch being loaded
    input  logic              descriptor_valid,
    // The batch number is not used here
    /* verilator lint_off UNUSEDSIGNAL */
    input  batch_descriptor_t descriptor,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic              descriptor_pop,

    // Payload port
    input  logic              load_valid,
    output logic              load_ready,
    input  logic [255:0]      load_data,
    input  logic              load_last,
    output logic              framing_error,

    // Column regions
    output logic [3:0]        region_loaded,
    input  logic [3:0]        region_release,

    // Bank writes
    output logic [7:0]        write_busy,
    output logic [7:0]        write_enable,
    output logic [7:0]        write_address,
    output logic [255:0]      write_data
);

    // ------------------------------------------------------------------
    // Beat and column count
    // ------------------------------------------------------------------

    logic       ready;
    logic [1:0] column;
    logic [6:0] beat;
    logic [3:0] loaded;
    logic       framing_pulse;
    logic       pause;

    logic       accept;
    logic       column_end;
    logic [8:0] size_minus_one;
    logic [1:0] last_column;
    logic       beat_is_last;
    logic       column_is_last;
    logic [3:0] last_lanes;
    logic [3:0] loaded_next;
    logic [1:0] column_next;

    assign accept         = load_valid && ready;
    assign size_minus_one = 9'(descriptor.size - 10'd1);
    assign last_column    = 2'(descriptor.columns - 3'd1);
    assign beat_is_last   = (beat == size_minus_one[8:2]);
    assign column_is_last = (column == last_column);
    assign last_lanes     = {size_minus_one[1:0] == 2'd3, size_minus_one[1], size_minus_one[1:0] != 2'd0, 1'b1};
    assign column_end     = accept && beat_is_last;
    assign descriptor_pop = column_end && column_is_last;

    always_comb begin
        loaded_next = loaded & ~region_release;
        column_next = column;
        if (column_end) begin
            loaded_next[column] = 1'b1;
            column_next         = column_is_last ? 2'd0 : column + 2'd1;
        end
    end

    // Ready is computed for the state after this edge, so no beat enters a
    // region that has just filled. It also stays low for two cycles after
    // each column. The column's first reads then meet a write to their bank
    // at most every other cycle, which keeps its first beat within 12 cycles.
    always_ff @(posedge clk) begin
        if (reset) begin
            ready         <= 1'b0;
            column        <= 2'd0;
            beat          <= 7'd0;
            loaded        <= 4'b0000;
            framing_pulse <= 1'b0;
            pause         <= 1'b0;
        end else begin
            ready         <= descriptor_valid && !column_end && !pause && !loaded_next[column_next];
            pause         <= column_end;
            column        <= column_next;
            loaded        <= loaded_next;
            framing_pulse <= accept && (load_last != beat_is_last);
            if (accept) begin
                beat <= beat_is_last ? 7'd0 : beat + 7'd1;
            end
        end
    end

    assign load_ready    = ready;
    assign framing_error = framing_pulse;
    assign region_loaded = loaded;

    // ------------------------------------------------------------------
    // Input register beside the pins
    // ------------------------------------------------------------------

    logic         input_valid;
    logic         input_upper;
    logic [3:0]   input_lanes;
    logic [7:0]   input_address;
    logic [255:0] input_data;
    logic         input_clock;

    clock_gate u_input_gate (
        .clk         (clk),
        .enable      (accept),
        .test_enable (test_enable),
        .gated_clk   (input_clock)
    );

    always_ff @(posedge clk) begin
        if (reset) begin
            input_valid <= 1'b0;
        end else begin
            input_valid <= accept;
        end
    end

    // Beat j of column c covers rows 4j to 4j+3, which sit in banks 0-3
    // for even j and 4-7 for odd j, at address c*64 + j/2.
    always_ff @(posedge input_clock) begin
        input_upper   <= beat[0];
        input_lanes   <= beat_is_last ? last_lanes : 4'b1111;
        input_address <= {column, beat[6:1]};
        input_data    <= load_data;
    end

    // The scheduler sees the banks of this beat two cycles before the
    // write reaches them, and keeps its reads off them.
    always_comb begin
        for (int b = 0; b < 8; b++) begin
            write_busy[b] = input_valid && (input_upper == (b >= 4)) && input_lanes[b % 4];
        end
    end

    // ------------------------------------------------------------------
    // Write stage towards the banks
    // ------------------------------------------------------------------

    logic         stage_valid;
    logic         stage_upper;
    logic [3:0]   stage_lanes;
    logic [7:0]   stage_address;
    logic [255:0] stage_data;
    logic         stage_clock;

    clock_gate u_stage_gate (
        .clk         (clk),
        .enable      (input_valid),
        .test_enable (test_enable),
        .gated_clk   (stage_clock)
    );

    always_ff @(posedge clk) begin
        if (reset) begin
            stage_valid <= 1'b0;
        end else begin
            stage_valid <= input_valid;
        end
    end

    always_ff @(posedge stage_clock) begin
        stage_upper   <= input_upper;
        stage_lanes   <= input_lanes;
        stage_address <= input_address;
        stage_data    <= input_data;
    end

    always_comb begin
        for (int b = 0; b < 8; b++) begin
            write_enable[b] = stage_valid && (stage_upper == (b >= 4)) && stage_lanes[b % 4];
        end
    end

    assign write_address = stage_address;
    assign write_data    = stage_data;

    // ------------------------------------------------------------------
    // Protocol
    // ------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!reset) begin
            assert (!ready || descriptor_valid);
            assert ((region_release & ~loaded) == 4'b0000);
        end
    end

endmodule
