// ------------------------------------------------------------------
// merge_leaf.sv    Leaf prefetch queue for one run
// ------------------------------------------------------------------

module merge_leaf (
    input  logic             clk,
    input  logic             reset,
    input  logic             test_enable,

    // Run bounds in each run-buffer half
    input  logic [1:0]       half_owned,
    input  logic [1:0]       half_releasing,
    input  logic [1:0][9:0]  run_start,
    input  logic [1:0][9:0]  run_end,
    output logic [1:0]       half_done,

    // Refill read
    output logic [3:0]       read_request,
    output logic [7:0]       read_address,
    output logic [3:0]       read_level,
    input  logic             read_grant,
    input  logic [3:0][63:0] read_data,

    // Head towards the tree
    output logic             out_valid,
    output logic [64:0]      out_entry,
    input  logic             out_pop
);

    // ------------------------------------------------------------------
    // Run walk
    // ------------------------------------------------------------------

    logic       leaf_half;
    logic       active;
    logic       more;
    logic [8:0] read_pointer;
    logic [9:0] read_left;
    logic       start;
    logic       marker_issue;
    logic       issue;
    logic [4:0] occupancy;
    logic [1:0] read_sram;
    logic [9:0] start_pointer;
    logic [9:0] end_pointer;

    logic       half_next;
    logic       active_next;
    logic       more_next;
    logic       bank_next;
    logic [4:0] occupancy_next;

    logic [3:0] filled;
    logic       pending;
    logic       pending_marker;
    logic [1:0] pending_sram;

    assign start_pointer = run_start[leaf_half];
    assign end_pointer   = run_end[leaf_half];

    assign start         = !active & half_owned[leaf_half] & !half_done[leaf_half];
    assign marker_issue  = active & !more & !occupancy[4];
    assign issue         = read_grant | marker_issue;
    assign read_sram     = {leaf_half, read_pointer[0]};
    assign read_address  = read_pointer[8:1];
    assign read_level    = occupancy[3:0];

    // Credits in use are kept one-hot (entries held plus the read on its
    // way). The request to each SRAM is a register too, so the refill
    // arbiter starts from flops and the grant only selects next values.
    always_comb begin
        half_next   = leaf_half ^ marker_issue;
        active_next = start | active & !marker_issue;

        if (start)
            more_next = end_pointer != start_pointer;
        else if (read_grant)
            more_next = read_left != 10'd1;
        else
            more_next = more;

        if (start)
            bank_next = start_pointer[0];
        else
            bank_next = read_pointer[0] ^ read_grant;

        if (issue && !out_pop)
            occupancy_next = {occupancy[3:0], 1'b0};
        else if (out_pop && !issue)
            occupancy_next = {1'b0, occupancy[4:1]};
        else
            occupancy_next = occupancy;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            leaf_half    <= 1'b0;
            active       <= 1'b0;
            half_done    <= 2'b00;
            occupancy    <= 5'b00001;
            read_request <= 4'b0000;
        end else begin
            leaf_half <= half_next;
            active    <= active_next;
            occupancy <= occupancy_next;

            for (int half = 0; half < 2; half++) begin
                if (half_releasing[half])
                    half_done[half] <= 1'b0;
                else if (marker_issue && leaf_half == 1'(half))
                    half_done[half] <= 1'b1;
            end

            for (int sram = 0; sram < 4; sram++)
                read_request[sram] <= active_next & more_next & !occupancy_next[4] & {half_next, bank_next} == 2'(sram);
        end
    end

    always_ff @(posedge clk) begin
        more <= more_next;
        if (start) begin
            read_pointer <= start_pointer[8:0];
            read_left    <= end_pointer - start_pointer;
        end else if (read_grant) begin
            read_pointer <= read_pointer + 9'd1;
            read_left    <= read_left - 10'd1;
        end
    end

    // ------------------------------------------------------------------
    // Read return
    // ------------------------------------------------------------------

    // Read data arrives the cycle after the grant. An end entry takes the
    // same return slot, so the queue has one write port.
    always_ff @(posedge clk) begin
        if (reset)
            pending <= 1'b0;
        else
            pending <= issue;
    end

    always_ff @(posedge clk) begin
        pending_marker <= marker_issue;
        pending_sram   <= read_sram;
    end

    logic [64:0] in_entry;

    assign in_entry = {pending_marker, read_data[pending_sram]};

    // ------------------------------------------------------------------
    // Queue
    // ------------------------------------------------------------------

    logic [3:0][64:0] entry;
    logic [4:0]       filled_above;
    logic [3:0]       write_here;
    logic [3:0]       shift_here;

    assign filled_above = {1'b0, filled};

    always_comb begin
        for (int slot = 0; slot < 4; slot++) begin
            if (out_pop)
                write_here[slot] = pending & filled[slot] & !filled_above[slot+1];
            else if (slot == 0)
                write_here[slot] = pending & !filled[0];
            else
                write_here[slot] = pending & !filled[slot] & filled[slot-1];
            shift_here[slot] = out_pop & filled_above[slot+1];
        end
    end

    always_ff @(posedge clk) begin
        if (reset)
            filled <= 4'b0000;
        else if (out_pop && !pending)
            filled <= {1'b0, filled[3:1]};
        else if (pending && !out_pop)
            filled <= {filled[2:0], 1'b1};
    end

    for (genvar slot = 0; slot < 4; slot++) begin : g_slot
        logic        slot_clock;
        logic [64:0] slot_next;
        logic [64:0] slot_entry;

        clock_gate u_gate (
            .clk         (clk),
            .enable      (write_here[slot] | shift_here[slot]),
            .test_enable (test_enable),
            .gated_clk   (slot_clock)
        );

        // The data select comes from the fill state alone, so the pop from
        // the node above drives only the clock gate enable.
        if (slot == 3) begin : g_last
            assign slot_next = in_entry;
        end else begin : g_inner
            assign slot_next = filled[slot+1] ? entry[slot+1] : in_entry;
        end

        always_ff @(posedge slot_clock) begin
            slot_entry <= slot_next;
        end

        assign entry[slot] = slot_entry;
    end

    assign out_valid = filled[0];
    assign out_entry = entry[0];

endmodule
