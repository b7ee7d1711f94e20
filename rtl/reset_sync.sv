// ------------------------------------------------------------------
// reset_sync.sv    Reset synchronizer with test bypass
// ------------------------------------------------------------------

// No ASAP7 scan flip-flop has an asynchronous reset, so the raw reset is
// sampled by two stages and released as a synchronous reset. Assertion
// therefore takes effect two clock edges after the pin falls. In test
// mode the pin drives the reset directly, so scan shift controls it.
// The second stage is also given out as it is, in every mode, for an
// output port that must come from a register: the bypass would make a
// path from pin to pin in test mode.
module reset_sync (
    input  logic clk,
    input  logic reset_n_in,
    input  logic test_mode,
    output logic reset,
    output logic released
);

    logic stage1;
    logic stage2;

    always_ff @(posedge clk) begin
        stage1 <= reset_n_in;
        stage2 <= stage1;
    end

    assign reset    = test_mode ? !reset_n_in : !stage2;
    assign released = stage2;

endmodule
