// ------------------------------------------------------------------
// ICGx3_ASAP7_75t_R.v    Clock gate model for four-state simulation
// (the drive that the clock stage gives every gate; same function as ICGx1)
// ------------------------------------------------------------------

module ICGx3_ASAP7_75t_R (
    input  CLK,
    input  ENA,
    input  SE,
    output GCLK
);

    reg enable_latch;

    // Latch open while the clock is low
    /* verilator lint_off LATCH */
    always @(*)
        if (!CLK)
            enable_latch = ENA | SE;
    /* verilator lint_on LATCH */

    assign GCLK = CLK & enable_latch;

endmodule
