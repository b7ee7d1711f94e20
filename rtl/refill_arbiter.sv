// ------------------------------------------------------------------
// refill_arbiter.sv    Picks the emptiest leaf for one SRAM read
// ------------------------------------------------------------------

module refill_arbiter #(
    parameter int FAN_IN = 8
) (
    input  logic [FAN_IN-1:0]      request,
    input  logic [FAN_IN-1:0][3:0] level,
    output logic [FAN_IN-1:0]      grant
);

    // ------------------------------------------------------------------
    // Lowest occupancy level
    // ------------------------------------------------------------------

    logic [3:0][FAN_IN-1:0] at_level;
    logic [2:0]             level_used;
    logic [FAN_IN-1:0]      candidate;

    for (genvar step = 0; step < 4; step++) begin : g_level
        for (genvar leaf = 0; leaf < FAN_IN; leaf++) begin : g_leaf
            assign at_level[step][leaf] = request[leaf] & level[leaf][step];
        end
    end

    for (genvar step = 0; step < 3; step++) begin : g_used
        assign level_used[step] = |at_level[step];
    end

    always_comb begin
        if (level_used[0])
            candidate = at_level[0];
        else if (level_used[1])
            candidate = at_level[1];
        else if (level_used[2])
            candidate = at_level[2];
        else
            candidate = at_level[3];
    end

    // ------------------------------------------------------------------
    // Lowest run first among equals
    // ------------------------------------------------------------------

    always_comb begin
        logic taken;
        taken = 1'b0;
        for (int leaf = 0; leaf < FAN_IN; leaf++) begin
            grant[leaf] = candidate[leaf] & !taken;
            taken       = taken | candidate[leaf];
        end
    end

endmodule
