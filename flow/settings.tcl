# ------------------------------------------------------------------
# settings.tcl    Settings of every implementation stage
# ------------------------------------------------------------------
#
# Lengths in um, times in ps. Read by every stage and by the floorplan
# check.

# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------

set flow(utilization)      0.53    ;# cells and macros over the core L
set flow(notch_share)      0.25    ;# notch area over the bounding box
set flow(arm_limit)        0.60    ;# starting utilization of either arm
set flow(core_margin)      2.16    ;# die edge to core, eight rows
set flow(grid)             1.08    ;# outline snap, four rows and twenty sites
set flow(site)             asap7sc7p5t

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

# Expected macros: master, instance pattern, count
set flow(macros) {
    fakeram_256x64  {^u_run_buffer/.*u_macro$}    4
    fakeram_256x64  {^u_gather/.*u_macro$}        8
    fakeram7_128x64 {^u_index_buffer/.*u_macro$}  2
}
set flow(orientations)     {R0 MY}

set flow(halo)             1.08    ;# hard keep-out round each macro
set flow(hold_buffers)     5       ;# per macro input, room beside the pins
set flow(hold_buffer)      BUFx2_ASAP7_75t_L
set flow(hold_fill)        0.5     ;# share of the pin-side strip they may use
set flow(input_strip)      8.64    ;# west edge to the first macro column, port registers
set flow(apb_band)         10.8    ;# north edge to the run buffers, APB registers
set flow(run_channel)      21.6    ;# between the run buffer columns, leaf queues
set flow(bank_gap)         2.16    ;# between back-to-back bank pairs
set flow(index_channel)    10.8    ;# between the two index buffers
set flow(index_inset)      4.32    ;# south and east core edges to the index buffers
set flow(tie_band)         21.6    ;# inner corner to the bank row, tie resolver

# Units counted in each arm for the starting budget
set flow(arm_units) {
    north_west {u_run_buffer u_merge_tree u_apb_registers}
    south      {u_tie_resolver u_index_buffer u_gather}
}

# ------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------

# M5 and M6 straps. Rows between macros must be at least this wide,
# so that both supplies' M5 straps cross them.
set flow(strap_pitch)      5.4
set flow(mesh_pitch)       21.6    ;# M8 and M9

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

set flow(pin_pitch)        0.432   ;# nine M5 or M4 tracks
set flow(suffix_reach)     40.0    ;# suffix pins within this of the inner corner

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

set flow(scan_chains)      8       ;# chains 0 to 6 on clk, the last on pclk
set flow(scan_balance)     0.05    ;# largest spread of the clk chains' lengths

# ------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------

set flow(min_signal_layer) M2
set flow(max_signal_layer) M7
set flow(min_clock_layer)  M4
set flow(pin_layer_h)      M4      ;# pins on west, east and notch west edges
set flow(pin_layer_v)      M5      ;# pins on north, south and notch south edges

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

set flow(place_density)    0.62
set flow(port_buffer)      BUFx4_ASAP7_75t_L
set flow(place_setup_margin) -50     ;# placed WNS at SS, ideal clocks (run K1)
set flow(estimate_fanout)  200     ;# nets left out of the congestion estimate
set flow(estimate_rounds)  1       ;# rip-up rounds of the estimate
set flow(slvt_limit)       0.28

# ------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------

# Liberty corner of each analysis corner, slow first
set flow(corners) {
    slow SS
    fast FF
}

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------

set flow(clock_wire_layer)   M5      ;# clock wire estimate, 19 ohm/um against 51 stock
set flow(clock_buffers)      {BUFx12f_ASAP7_75t_L}
set flow(clock_root_buffer)  BUFx16f_ASAP7_75t_L
set flow(clock_gate_cell)    ICGx3_ASAP7_75t_R  ;# every clock gate, before the tree
set flow(cluster_size)       20      ;# sinks per leaf buffer
set flow(cluster_diameter)   50      ;# um
set flow(leaf_split_sinks)   10      ;# registers at least on a leaf that is split when wider than the diameter
set flow(tree_delay_derate)  1.0     ;# share of the builder's own balancing buffers
set flow(clock_delay_buffer) BUFx2_ASAP7_75t_L
set flow(clock_delay_step)   20      ;# ps per delay buffer at SS, first guess
set flow(clock_branch_tolerance) 25  ;# ps, latest gated branch over the target

# Repair after the tree, at SS for setup and at SS and FF for hold.
# Hold at FF falls by 33 ps from the tree to the extracted block (run
# R4), but a hold margin of 35 ps ran out of buffers (run R5), so the
# margin stays at 10 ps until the tree's skew comes down.
set flow(cts_setup_margin)   50      ;# run K1
set flow(cts_hold_margin)    10
set flow(buffer_limit)       30      ;# percent of instances that repair may add

# Electrical repair keeps this share of each pin's slew and load limit
# in hand, because routed wires on the gathered output's wide nets came
# out up to 37% slower than their estimate (run R4).
set flow(slew_margin)        20      ;# percent
set flow(cap_margin)         10      ;# percent

# ------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------

set flow(route_adjustment)   0.25    ;# M2 to M7 capacity held back
# Electrical repair on the global route keeps a wider share of the slew
# limit in hand: the bank write data nets, each an INVx1 driving two
# banks' write registers, came out up to 1.43 times slower extracted
# than on the global route (run R7), so a net over 70% of its limit
# there may miss the limit routed.
set flow(grt_slew_margin)    30      ;# percent
set flow(grt_setup_margin)   50      ;# run K1
# Hold is repaired again on the global route's parasitics. Hold at FF
# fell by 17 ps from global route to extraction in run R6, part of it
# the noise of routing the clock anew (trial G1), so 15 ps are kept.
set flow(grt_hold_margin)    15
set flow(grt_hold_buffer_limit) 5    ;# percent of instances
set flow(antenna_rounds)     3

# ------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------

set flow(route_threads)      10
set flow(route_iterations)   64
set flow(route_drc_limit)    0

# ------------------------------------------------------------------
# Engineering change on the routed block
# ------------------------------------------------------------------

# Hold repair on the extracted block, at SS and FF, keeping setup
set flow(eco_hold_margin)    5       ;# ps
set flow(eco_setup_margin)   0       ;# ps
set flow(eco_buffer_limit)   2       ;# percent of instances

# ------------------------------------------------------------------
# Finishing
# ------------------------------------------------------------------

# Filler only: decap added after routing can break spacing to wires.
# Each flavour has its own, since the implant layer differs.
set flow(fillers) {
    FILLER_ASAP7_75t_L  FILLERxp5_ASAP7_75t_L
    FILLER_ASAP7_75t_R  FILLERxp5_ASAP7_75t_R
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}
set flow(empty_gds_cells)    {fakeram.*}
