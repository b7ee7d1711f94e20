// ------------------------------------------------------------------
// scan_shift_tb.sv    Shift through every scan chain of a netlist
// ------------------------------------------------------------------

`timescale 1ns/1ps
`include "bench.vh"

module scan_shift_tb;

    logic                    clk  = 1'b0;
    logic                    pclk = 1'b0;
    logic [`SCAN_CHAINS-1:0] scan_in;
    wire  [`SCAN_CHAINS-1:0] scan_out;
    logic [`SCAN_CHAINS-1:0] pattern [0:`SCAN_CYCLES-1];
    integer                  handle;

    `include "dut.svh"
    `include "probes.svh"

    // Both clocks at the 10 ns shift period. They are asynchronous in
    // silicon, but no chain mixes them, so one phase serves.
    always #5 begin
        clk  = ~clk;
        pclk = ~pclk;
    end

    initial begin
        $readmemb("pattern.mem", pattern);
        handle = $fopen("shift.log", "w");
        for (integer cycle = 0; cycle < `SCAN_CYCLES; cycle++) begin
            scan_in = pattern[cycle];
            @(posedge clk);
            #1;
            $fdisplay(handle, "out %0d %b", cycle, scan_out);
            if (cycle >= `SCAN_CYCLES - `SCAN_SNAPSHOTS)
                write_state(handle, cycle);
        end
        $fclose(handle);
        $finish;
    end

endmodule
