// ------------------------------------------------------------------
// reorder_buffer.sv    Read data reordered into output beats
// ------------------------------------------------------------------

module reorder_buffer (
    input  logic             clk,
    input  logic             reset,
    input  logic             test_enable,

    // Beat entering the window
    input  logic             insert_valid,
    input  logic [3:0]       insert_beat,
    input  logic [3:0]       insert_keep,
    input  logic [3:0]       insert_tie,
    input  logic             insert_last,

    // Read data by lane
    input  logic [3:0]       write_valid,
    input  logic [3:0][2:0]  write_beat,
    input  logic [3:0][63:0] write_data,

    // Oldest beat
    output logic [3:0]       head_beat,
    output logic             beat_valid,
    output logic [255:0]     beat_data,
    output logic [3:0]       beat_keep,
    output logic [3:0]       beat_tie,
    output logic             beat_last,
    input  logic             beat_pop
);

    localparam int ENTRIES = 32;
    localparam int LANES   = 4;

    // ------------------------------------------------------------------
    // Beat records
    // ------------------------------------------------------------------

    // Up to eight beats hold data slots and four more wait in the window,
    // so records are kept for sixteen beat numbers.
    logic [15:0] record_valid;
    logic [3:0]  record_keep [16];
    logic [3:0]  record_tie [16];
    logic        record_last [16];
    logic [3:0]  head;

    always_ff @(posedge clk) begin
        if (reset) begin
            record_valid <= '0;
            head         <= 4'd0;
        end else begin
            if (insert_valid) begin
                record_valid[insert_beat] <= 1'b1;
            end
            if (beat_pop) begin
                record_valid[head] <= 1'b0;
                head               <= head + 4'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (insert_valid) begin
            record_keep[insert_beat] <= insert_keep;
            record_tie[insert_beat]  <= insert_tie;
            record_last[insert_beat] <= insert_last;
        end
    end

    assign head_beat = head;

    // ------------------------------------------------------------------
    // Data slots
    // ------------------------------------------------------------------

    // Slot {beat[2:0], lane} is written from its own lane alone.
    logic [ENTRIES-1:0] present;
    logic [ENTRIES-1:0] slot_write;
    logic [ENTRIES-1:0] slot_free;
    logic [63:0]        slot_data [ENTRIES];

    for (genvar e = 0; e < ENTRIES; e++) begin : gen_slot
        localparam int LANE = e % LANES;
        localparam int BEAT = e / LANES;

        logic [63:0] stored;
        logic        slot_clock;

        assign slot_write[e] = write_valid[LANE] && (write_beat[LANE] == 3'(BEAT));

        clock_gate u_slot_gate (
            .clk         (clk),
            .enable      (slot_write[e]),
            .test_enable (test_enable),
            .gated_clk   (slot_clock)
        );

        always_ff @(posedge slot_clock) begin
            stored <= write_data[LANE];
        end

        assign slot_data[e] = stored;
    end

    assign slot_free = beat_pop ? (32'hF << {head[2:0], 2'b00}) : 32'd0;

    always_ff @(posedge clk) begin
        if (reset) begin
            present <= '0;
        end else begin
            present <= (present | slot_write) & ~slot_free;
        end
    end

    // ------------------------------------------------------------------
    // Oldest beat
    // ------------------------------------------------------------------

    // Lanes without keep take no request and leave as zero.
    logic [3:0] head_present;

    assign beat_keep    = record_keep[head];
    assign beat_tie     = record_tie[head];
    assign beat_last    = record_last[head];
    assign head_present = present[{head[2:0], 2'b00} +: 4];
    assign beat_valid   = record_valid[head] && ((head_present | ~beat_keep) == 4'b1111);

    always_comb begin
        for (int l = 0; l < 4; l++) begin
            beat_data[64*l +: 64] = slot_data[{head[2:0], 2'(l)}] & {64{beat_keep[l]}};
        end
    end

    // ------------------------------------------------------------------
    // Protocol
    // ------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!reset) begin
            assert (!beat_pop || beat_valid);
            assert (!insert_valid || !record_valid[insert_beat]);
            assert ((slot_write & present) == '0);
        end
    end

endmodule
