// ------------------------------------------------------------------
// ICGx8DC_ASAP7_75t_L.v    Clock gate model for four-state simulation
// (the macro clock gates of release 1.2; same function as ICGx1)
// ------------------------------------------------------------------

module ICGx8DC_ASAP7_75t_L (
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
