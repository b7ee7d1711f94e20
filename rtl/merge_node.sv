// ------------------------------------------------------------------
// merge_node.sv    Compare-select node of the merge tree
// ------------------------------------------------------------------

// Entry bit 64 marks the end of a batch on its input and orders after
// every record. The node therefore waits until both inputs show a head,
// and passes a single end entry on when both heads carry one.
module merge_node (
    input  logic        clk,
    input  logic        reset,
    input  logic        test_enable,

    input  logic        left_valid,
    input  logic [64:0] left_entry,
    output logic        left_pop,

    input  logic        right_valid,
    input  logic [64:0] right_entry,
    output logic        right_pop,

    output logic        out_valid,
    output logic [64:0] out_entry,
    input  logic        out_pop
);

    // ------------------------------------------------------------------
    // Prefix compare
    // ------------------------------------------------------------------

    logic [47:0] left_prefix;
    logic [47:0] right_prefix;
    logic [2:0]  slice_less;
    logic [2:0]  slice_equal;
    logic        prefix_not_above;

    assign left_prefix  = left_entry[63:16];
    assign right_prefix = right_entry[63:16];

    for (genvar slice = 0; slice < 3; slice++) begin : g_slice
        assign slice_less[slice]  = left_prefix[16*slice +: 16] < right_prefix[16*slice +: 16];
        assign slice_equal[slice] = left_prefix[16*slice +: 16] == right_prefix[16*slice +: 16];
    end

    // Equal prefixes take the left input, which holds the lower runs.
    assign prefix_not_above = slice_less[2]
                            | slice_equal[2] & (slice_less[1] | slice_equal[1] & (slice_less[0] | slice_equal[0]));

    // ------------------------------------------------------------------
    // Select and pop
    // ------------------------------------------------------------------

    logic        left_end;
    logic        right_end;
    logic        take_left;
    logic        push;
    logic [64:0] push_entry;

    logic        head_valid;
    logic [64:0] head_entry;
    logic        tail_valid;
    logic [64:0] tail_entry;

    assign left_end  = left_entry[64];
    assign right_end = right_entry[64];

    always_comb begin
        if (left_end)
            take_left = 1'b0;
        else if (right_end)
            take_left = 1'b1;
        else
            take_left = prefix_not_above;
    end

    assign push       = left_valid & right_valid & !tail_valid;
    assign left_pop   = push & (take_left | left_end & right_end);
    assign right_pop  = push & !take_left;
    assign push_entry = take_left ? left_entry : right_entry;

    // ------------------------------------------------------------------
    // Output queue
    // ------------------------------------------------------------------

    logic head_load;
    logic tail_load;
    logic head_clock;
    logic tail_clock;

    assign head_load = push & (!head_valid | out_pop) | out_pop & tail_valid;
    assign tail_load = push & head_valid & !out_pop;

    always_ff @(posedge clk) begin
        if (reset) begin
            head_valid <= 1'b0;
            tail_valid <= 1'b0;
        end else begin
            head_valid <= head_valid & !out_pop | push | tail_valid;
            tail_valid <= tail_valid ? !out_pop : tail_load;
        end
    end

    clock_gate u_head_gate (
        .clk         (clk),
        .enable      (head_load),
        .test_enable (test_enable),
        .gated_clk   (head_clock)
    );

    clock_gate u_tail_gate (
        .clk         (clk),
        .enable      (tail_load),
        .test_enable (test_enable),
        .gated_clk   (tail_clock)
    );

    always_ff @(posedge head_clock) begin
        head_entry <= tail_valid ? tail_entry : push_entry;
    end

    always_ff @(posedge tail_clock) begin
        tail_entry <= push_entry;
    end

    assign out_valid = head_valid;
    assign out_entry = head_entry;

endmodule
