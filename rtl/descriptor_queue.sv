// ------------------------------------------------------------------
// descriptor_queue.sv    Three-entry queue of payload batch descriptors
// ------------------------------------------------------------------

module descriptor_queue
    import sort_slice_pkg::*;
(
    input  logic              clk,
    input  logic              reset,

    // Push at a batch's first record
    input  logic              push_valid,
    output logic              push_ready,
    input  batch_descriptor_t push_descriptor,

    // Batch being loaded
    output logic              head_valid,
    output batch_descriptor_t head_descriptor,
    input  logic              pop
);

    batch_descriptor_t entry [3];
    logic [1:0]        write_pointer;
    logic [1:0]        read_pointer;
    logic [1:0]        count;
    logic              push;

    assign push_ready      = (count != 2'd3);
    assign head_valid      = (count != 2'd0);
    assign head_descriptor = entry[read_pointer];
    assign push            = push_valid && push_ready;

    // Pointers and count
    always_ff @(posedge clk) begin
        if (reset) begin
            write_pointer <= 2'd0;
            read_pointer  <= 2'd0;
            count         <= 2'd0;
        end else begin
            if (push) begin
                write_pointer <= (write_pointer == 2'd2) ? 2'd0 : write_pointer + 2'd1;
            end
            if (pop) begin
                read_pointer <= (read_pointer == 2'd2) ? 2'd0 : read_pointer + 2'd1;
            end
            if (push && !pop) begin
                count <= count + 2'd1;
            end else if (pop && !push) begin
                count <= count - 2'd1;
            end
        end
    end

    // Entries
    always_ff @(posedge clk) begin
        if (push) begin
            entry[write_pointer] <= push_descriptor;
        end
    end

    // Protocol
    always_ff @(posedge clk) begin
        if (!reset) begin
            assert (!pop || head_valid);
        end
    end

endmodule
