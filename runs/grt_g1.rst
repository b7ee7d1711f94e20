..
   ------------------------------------------------------------------
   grt_g1.rst    Clock gates, scan port buffers and hold at global route, trial G1
   ------------------------------------------------------------------

====================================================
Trial G1: Clock Gates and Hold at Global Route
====================================================

Trial G1 took run R6's placed database (``3_place.odb``) through the
stitch, clock tree and global route stages with the scripts of commit
9684278, each stage on 4 threads (8 for the second global route), outside
``make``. It was the test of the changes that run R7 carries. Nothing of it
was routed in detail.

1. Causes in Run R6
===================

Run R6 missed hold after extraction by 44.7 ps at FF on 356 endpoints. By
pairs of start and end register, 114 of them lie between the payload
loader's ``write_data`` and the banks' ``write_word``, 83 between
``load_data`` and the payload loader's ``input_data``, and 128 between the
merge nodes' ``out_entry`` and ``tail_entry`` registers: all are registers
of gated branches, and the data paths are one inverter long.

The mean register arrival of each of the 106 gated branches was read
against the free registers' median, once on run R6's clock tree database
with the placement estimate and once on its final database with the
extracted SPEF. The branches that arrived latest after extraction (merge
node 1's head and tail gates, bank 0 and bank 1 write gates) moved by +25
ps at FF and +35 ps at SS relative to the free registers, and 17 to 18 ps
of that lay before their gates' clock pins. All four hang on one leaf
buffer, ``clkbuf_leaf_2_clk``, whose 75.5 um net reaches gates up to 40.8
um apart; that buffer is fed by a net of 262 um of routed wire over M4 to
M7 (``delaynet_5_clk``, seven pins up to 92.7 um from its driver). The
payload loader's input gate, an ``ICGx1``, drove its branch's first buffer
with 119.5 ps of slew at TT.

Run R6's flow repaired hold at the clock tree only, on the placement
estimate. Its global route then showed -29.6 ps at SS and -27.3 ps at FF.

2. Changes
==========

- Every clock gate is resized to ``ICGx3_ASAP7_75t_R`` (same flavour)
  before the tree is built.
- Each ``scan_in`` port gets a buffer beside its pin in the stitch, where
  the scan ports first gain loads; the clock stage's chain reorder starts
  behind it.
- The global route stage repairs hold on the global route's parasitics
  after its setup pass, with a margin of its own, and then routes again
  only the nets that legalization moved (``global_route
  -start_incremental`` and ``-end_incremental``).

3. Results
==========

Clock tree stage, against run R6's (same placement)::

                                    R6              G1
    clock gates resized             -               106 to ICGx3
    clk mean register arrival SS    363.9 ps        345.8 ps
    gate branch lag before balance  -42.4 to 53.5   -38.0 to 47.9 ps
    hold buffers                    5,194           4,917
    after repair, slow              wns 52.1 whs 10.8   wns 58.3 whs 11.0
    after repair, fast              wns 283.5 whs 6.1   wns 287.8 whs 9.4

Global route stage, hold repair with a 10 ps margin::

    Routed, before repair
      slow  wns      30.8  tns         0.0  whs     -20.0  ths      -789.9 ps
      fast  wns     312.1  tns         0.0  whs     -16.0  ths      -611.1 ps
    Hold repair
      before slow  wns      50.1  tns         0.0  whs     -20.3  ths      -633.3 ps
      before fast  wns     313.8  tns         0.0  whs     -19.6  ths      -578.3 ps
      BUFx2_ASAP7_75t_R              +545
      [INFO RSZ-0046] Found 451 endpoints with hold violations.
      repair 178 s

With the whole block routed again after the repair (the way the setup pass
does it), the final figures were ``whs -12.0`` at SS and ``-8.0`` at FF,
with 4 slew misses: routed anew, the clock nets took other paths, and hold
moved by up to 22 ps. With only the moved nets routed again, they were::

    Final
      cells 62302  design area 17530.0 um2  utilization 44.0%
      slow  wns      50.1  tns         0.0  whs      10.2  ths         0.0 ps
      fast  wns     301.5  tns         0.0  whs      10.0  ths         0.0 ps
      limits missed: slew 0  capacitance 0

On run R6's own clock tree, the same repair found 598 endpoints at a 10 ps
margin and 8,724 at 20 ps; at 20 ps it added about two buffers an
iteration and had placed 1,052 after seven minutes, when it was stopped.
On G1's tree a 15 ps margin found 1,319 endpoints and took 480 s::

    Hold repair
      BUFx2_ASAP7_75t_R             +1430
      [INFO RSZ-0046] Found 1319 endpoints with hold violations.
      repair 480 s
    Final
      cells 63187  design area 17595.0 um2  utilization 45.0%
      slow  wns      50.1  tns         0.0  whs      15.7  ths         0.0 ps
      fast  wns     301.5  tns         0.0  whs      14.4  ths         0.0 ps
      limits missed: slew 0  capacitance 0

4. Margin
=========

Run R6 lost 17 ps of hold at FF between global route and extraction, part
of it from a global route done anew after repair. Run R7 keeps 15 ps at
global route (``grt_hold_margin``), with a limit of 5% of the instances
for hold buffers (``grt_hold_buffer_limit``).
