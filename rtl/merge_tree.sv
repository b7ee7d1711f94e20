// ------------------------------------------------------------------
// merge_tree.sv    Merge of the run-buffer runs by key prefix
// ------------------------------------------------------------------

module merge_tree
    import sort_slice_pkg::*;
#(
    parameter int FAN_IN = 8
) (
    input  logic                         clk,
    input  logic                         reset,
    input  logic                         test_enable,

    // Run-buffer halves
    input  logic [1:0]                   half_full,
    input  batch_descriptor_t [1:0]      half_descriptor,
    input  logic [1:0][FAN_IN-1:0][9:0]  half_run_end,
    output logic [1:0]                   half_release,

    // Refill reads
    output logic [3:0]                   refill_enable,
    output logic [3:0][7:0]              refill_address,
    input  logic [3:0][63:0]             refill_data,

    // Merged records
    output logic                         record_valid,
    input  logic                         record_ready,
    output logic [15:0]                  record_row,
    output logic                         record_equal,
    output logic                         record_first,
    output logic                         record_last,
    output batch_descriptor_t            record_descriptor
);

    // Leaves sit at heap positions FAN_IN to 2*FAN_IN-1 under nodes 1 to
    // FAN_IN-1. The deepest level fills from the left, so the runs are
    // placed there first to keep them in run order from left to right.
    localparam int LEAF_SPAN   = 2 ** $clog2(FAN_IN);
    localparam int DEEP_LEAVES = 2 * FAN_IN - LEAF_SPAN;

    // ------------------------------------------------------------------
    // Half ownership
    // ------------------------------------------------------------------

    logic [1:0]              owned;
    logic                    accept_half;
    logic                    accept;
    logic [1:0]              releasing;
    logic [FAN_IN-1:0][1:0]  leaf_done;
    logic [1:0]              queue_count;

    assign accept = half_full[accept_half]
                  & !owned[accept_half]
                  & !half_release[accept_half]
                  & queue_count != 2'd2;

    // A half is released once every leaf has read its run there.
    logic [1:0][FAN_IN-1:0]  done_by_half;

    for (genvar half = 0; half < 2; half++) begin : g_release
        for (genvar leaf = 0; leaf < FAN_IN; leaf++) begin : g_leaf
            assign done_by_half[half][leaf] = leaf_done[leaf][half];
        end
        assign releasing[half] = owned[half] & (&done_by_half[half]);
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            owned        <= 2'b00;
            accept_half  <= 1'b0;
            half_release <= 2'b00;
        end else begin
            for (int half = 0; half < 2; half++) begin
                if (releasing[half])
                    owned[half] <= 1'b0;
                else if (accept && accept_half == 1'(half))
                    owned[half] <= 1'b1;
            end
            if (accept)
                accept_half <= !accept_half;
            half_release <= releasing;
        end
    end

    // ------------------------------------------------------------------
    // Descriptor queue
    // ------------------------------------------------------------------

    batch_descriptor_t [1:0] queue_entry;
    logic                    queue_write;
    logic                    queue_read;
    logic                    queue_pop;

    always_ff @(posedge clk) begin
        if (reset) begin
            queue_count <= 2'd0;
            queue_write <= 1'b0;
            queue_read  <= 1'b0;
        end else begin
            queue_count <= queue_count + 2'(accept) - 2'(queue_pop);
            if (accept)
                queue_write <= !queue_write;
            if (queue_pop)
                queue_read <= !queue_read;
        end
    end

    always_ff @(posedge clk) begin
        if (accept)
            queue_entry[queue_write] <= half_descriptor[accept_half];
    end

    // ------------------------------------------------------------------
    // Leaves
    // ------------------------------------------------------------------

    wire  [2*FAN_IN-1:1]        stream_valid;
    wire  [2*FAN_IN-1:1][64:0]  stream_entry;
    wire  [2*FAN_IN-1:1]        stream_pop;

    logic [FAN_IN-1:0][3:0]     leaf_request;
    logic [FAN_IN-1:0][7:0]     leaf_address;
    logic [FAN_IN-1:0][3:0]     leaf_level;
    logic [FAN_IN-1:0]          leaf_grant;

    for (genvar leaf = 0; leaf < FAN_IN; leaf++) begin : g_leaf
        localparam int POSITION = leaf < DEEP_LEAVES ? LEAF_SPAN + leaf : FAN_IN + leaf - DEEP_LEAVES;

        logic [1:0][9:0] run_start;
        logic [1:0][9:0] run_end;

        for (genvar half = 0; half < 2; half++) begin : g_half
            if (leaf == 0) begin : g_first
                assign run_start[half] = 10'd0;
            end else begin : g_next
                assign run_start[half] = half_run_end[half][leaf-1];
            end
            assign run_end[half] = half_run_end[half][leaf];
        end

        merge_leaf u_leaf (
            .clk            (clk),
            .reset          (reset),
            .test_enable    (test_enable),
            .half_owned     (owned),
            .half_releasing (releasing),
            .run_start      (run_start),
            .run_end        (run_end),
            .half_done      (leaf_done[leaf]),
            .read_request   (leaf_request[leaf]),
            .read_address   (leaf_address[leaf]),
            .read_level     (leaf_level[leaf]),
            .read_grant     (leaf_grant[leaf]),
            .read_data      (refill_data),
            .out_valid      (stream_valid[POSITION]),
            .out_entry      (stream_entry[POSITION]),
            .out_pop        (stream_pop[POSITION])
        );
    end

    // ------------------------------------------------------------------
    // Refill arbitration
    // ------------------------------------------------------------------

    logic [3:0][FAN_IN-1:0] sram_request;
    logic [3:0][FAN_IN-1:0] sram_grant;

    for (genvar sram = 0; sram < 4; sram++) begin : g_sram
        for (genvar leaf = 0; leaf < FAN_IN; leaf++) begin : g_request
            assign sram_request[sram][leaf] = leaf_request[leaf][sram];
        end

        refill_arbiter #(
            .FAN_IN (FAN_IN)
        ) u_arbiter (
            .request (sram_request[sram]),
            .level   (leaf_level),
            .grant   (sram_grant[sram])
        );

        always_comb begin
            refill_address[sram] = 8'd0;
            for (int leaf = 0; leaf < FAN_IN; leaf++)
                refill_address[sram] = refill_address[sram] | {8{sram_grant[sram][leaf]}} & leaf_address[leaf];
        end

        assign refill_enable[sram] = |sram_grant[sram];
    end

    always_comb begin
        for (int leaf = 0; leaf < FAN_IN; leaf++)
            leaf_grant[leaf] = sram_grant[0][leaf] | sram_grant[1][leaf] | sram_grant[2][leaf] | sram_grant[3][leaf];
    end

    // ------------------------------------------------------------------
    // Nodes
    // ------------------------------------------------------------------

    for (genvar node = 1; node < FAN_IN; node++) begin : g_node
        merge_node u_node (
            .clk         (clk),
            .reset       (reset),
            .test_enable (test_enable),
            .left_valid  (stream_valid[2*node]),
            .left_entry  (stream_entry[2*node]),
            .left_pop    (stream_pop[2*node]),
            .right_valid (stream_valid[2*node+1]),
            .right_entry (stream_entry[2*node+1]),
            .right_pop   (stream_pop[2*node+1]),
            .out_valid   (stream_valid[node]),
            .out_entry   (stream_entry[node]),
            .out_pop     (stream_pop[node])
        );
    end

    // ------------------------------------------------------------------
    // Root output
    // ------------------------------------------------------------------

    logic [64:0]       root_entry;
    logic              root_end;
    logic              output_free;
    logic              emit;
    logic [9:0]        emitted;
    logic [47:0]       previous_prefix;
    batch_descriptor_t root_descriptor;

    assign root_entry      = stream_entry[1];
    assign root_end        = root_entry[64];
    assign output_free     = !record_valid | record_ready;
    assign emit            = stream_valid[1] & !root_end & output_free;
    assign queue_pop       = stream_valid[1] & root_end;
    assign stream_pop[1]   = emit | queue_pop;
    assign root_descriptor = queue_entry[queue_read];

    always_ff @(posedge clk) begin
        if (reset) begin
            record_valid <= 1'b0;
            emitted      <= 10'd0;
        end else begin
            if (emit)
                record_valid <= 1'b1;
            else if (record_ready)
                record_valid <= 1'b0;

            if (queue_pop)
                emitted <= 10'd0;
            else if (emit)
                emitted <= emitted + 10'd1;
        end
    end

    // The previous prefix is compared only after the first record of a
    // batch, so no tie group spans two batches.
    always_ff @(posedge clk) begin
        if (emit) begin
            record_row        <= root_entry[15:0];
            record_first      <= emitted == 10'd0;
            record_last       <= emitted == root_descriptor.size - 10'd1;
            record_equal      <= emitted != 10'd0 && root_entry[63:16] == previous_prefix;
            record_descriptor <= root_descriptor;
            previous_prefix   <= root_entry[63:16];
        end
    end

endmodule
