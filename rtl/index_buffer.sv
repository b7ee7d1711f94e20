// ------------------------------------------------------------------
// index_buffer.sv    Ping-pong store of sorted row indices
// ------------------------------------------------------------------

module index_buffer
    import sort_slice_pkg::*;
(
    input  logic              clk,
    input  logic              reset,

    // Fill side
    output logic              fill_available,
    input  logic              fill_write,
    input  logic [6:0]        fill_address,
    input  logic [63:0]       fill_data,
    input  logic              fill_done,
    input  batch_descriptor_t fill_descriptor,

    // Drain side
    output logic              drain_valid,
    output batch_descriptor_t drain_descriptor,
    input  logic              drain_read,
    input  logic [6:0]        drain_address,
    output logic [63:0]       drain_data,
    input  logic              drain_done
);

    // ------------------------------------------------------------------
    // Half ownership
    // ------------------------------------------------------------------

    logic [1:0]        full;
    logic [1:0]        full_next;
    logic              fill_half;
    logic              fill_half_next;
    logic              drain_half;
    logic              read_half;
    logic              available;
    batch_descriptor_t descriptor [2];

    always_comb begin
        full_next      = full;
        fill_half_next = fill_half;
        if (fill_done) begin
            full_next[fill_half] = 1'b1;
            fill_half_next       = !fill_half;
        end
        if (drain_done) begin
            full_next[drain_half] = 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            full       <= 2'b00;
            fill_half  <= 1'b0;
            drain_half <= 1'b0;
            available  <= 1'b0;
        end else begin
            full      <= full_next;
            fill_half <= fill_half_next;
            if (drain_done) begin
                drain_half <= !drain_half;
            end
            available <= !fill_done && !full_next[fill_half_next];
        end
    end

    always_ff @(posedge clk) begin
        if (fill_done) begin
            descriptor[fill_half] <= fill_descriptor;
        end
    end

    assign fill_available   = available;
    assign drain_valid      = full[drain_half];
    assign drain_descriptor = descriptor[drain_half];

    // ------------------------------------------------------------------
    // Index SRAMs
    // ------------------------------------------------------------------

    logic [1:0]       sram_enable;
    logic [1:0]       sram_write;
    logic [1:0][6:0]  sram_address;
    logic [1:0][63:0] sram_read_data;

    always_comb begin
        for (int h = 0; h < 2; h++) begin
            sram_write[h]   = fill_write && (fill_half == 1'(h));
            sram_enable[h]  = sram_write[h] || (drain_read && (drain_half == 1'(h)));
            sram_address[h] = sram_write[h] ? fill_address : drain_address;
        end
    end

    sram_128x64 u_sram_0 (
        .clk        (clk),
        .enable     (sram_enable[0]),
        .write      (sram_write[0]),
        .address    (sram_address[0]),
        .write_data (fill_data),
        .read_data  (sram_read_data[0])
    );

    sram_128x64 u_sram_1 (
        .clk        (clk),
        .enable     (sram_enable[1]),
        .write      (sram_write[1]),
        .address    (sram_address[1]),
        .write_data (fill_data),
        .read_data  (sram_read_data[1])
    );

    // Read data follows the half that was read, which is not the drain
    // half any more on the cycle after drain_done.
    always_ff @(posedge clk) begin
        if (drain_read) begin
            read_half <= drain_half;
        end
    end

    assign drain_data = sram_read_data[read_half];

    // ------------------------------------------------------------------
    // Protocol
    // ------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!reset) begin
            assert (!fill_write || available);
            assert (!drain_read || drain_valid);
            assert (!drain_done || drain_valid);
            assert (!fill_done || !full[fill_half]);
        end
    end

endmodule
