// ------------------------------------------------------------------
// gather_output.sv    Gathered output register with skid buffer
// ------------------------------------------------------------------

module gather_output (
    input  logic         clk,
    input  logic         reset,
    input  logic         test_enable,

    // Oldest complete beat of the reorder buffer
    input  logic         beat_valid,
    input  logic [255:0] beat_data,
    input  logic [3:0]   beat_keep,
    input  logic [3:0]   beat_tie,
    input  logic         beat_last,
    output logic         beat_pop,

    // Gathered output port
    output logic         gather_valid,
    input  logic         gather_ready,
    output logic [255:0] gather_data,
    output logic [3:0]   gather_keep,
    output logic [3:0]   gather_tie,
    output logic         gather_last
);

    logic         output_valid;
    logic         skid_valid;
    logic [264:0] skid_beat;
    logic [255:0] output_data;
    logic [8:0]   output_side;
    logic [264:0] next_beat;
    logic         output_load;
    logic         skid_clock;
    logic         output_clock;

    // A beat leaves the reorder buffer only while the skid register is
    // empty, which is decided from registers alone. The beat then fits
    // whether or not the port takes the one on the pins this cycle.
    assign beat_pop = beat_valid && !skid_valid;

    // gather_ready reaches only the two valid flags and the enable of the
    // output clock gate, never the data flip-flops.
    assign output_load = (!output_valid || gather_ready) && (skid_valid || beat_pop);

    always_ff @(posedge clk) begin
        if (reset) begin
            output_valid <= 1'b0;
            skid_valid   <= 1'b0;
        end else begin
            output_valid <= skid_valid || beat_pop || (output_valid && !gather_ready);
            skid_valid   <= output_valid && !gather_ready && (skid_valid || beat_pop);
        end
    end

    // Skid register
    clock_gate u_skid_gate (
        .clk         (clk),
        .enable      (beat_pop),
        .test_enable (test_enable),
        .gated_clk   (skid_clock)
    );

    always_ff @(posedge skid_clock) begin
        skid_beat <= {beat_last, beat_tie, beat_keep, beat_data};
    end

    // Output register beside the pins. The gate also opens in reset, which
    // clears the sideband.
    assign next_beat = skid_valid ? skid_beat : {beat_last, beat_tie, beat_keep, beat_data};

    clock_gate u_output_gate (
        .clk         (clk),
        .enable      (output_load || reset),
        .test_enable (test_enable),
        .gated_clk   (output_clock)
    );

    always_ff @(posedge output_clock) begin
        if (reset) begin
            output_side <= '0;
        end else begin
            output_side <= next_beat[264:256];
        end
    end

    always_ff @(posedge output_clock) begin
        output_data <= next_beat[255:0];
    end

    assign gather_valid = output_valid;
    assign gather_data  = output_data;
    assign gather_keep  = output_side[3:0];
    assign gather_tie   = output_side[7:4];
    assign gather_last  = output_side[8];

endmodule
