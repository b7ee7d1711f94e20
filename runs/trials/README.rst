..
   ------------------------------------------------------------------
   README.rst    Scripts of the correlation and ECO trials
   ------------------------------------------------------------------

======================================
Correlation Trials N1 to N8, B1 and B2
======================================

These scripts made the figures of trials N1 and N2 in the correlation
record of run R9 (correlation_r9.rst, sections 4 and 5). They are trial
scripts: neither the flow, the checks nor the tests use them. They read a
build folder of the flow (``5_grt.odb``, ``final.odb`` and the extraction
that the project's checks wrote under ``checks/rcx``) and write into a
folder of their own. Steps, from the repository's top folder, with ``B``
the build folder (for example ``build/sort_slice``) and ``T`` an empty
work folder::

    env FLOW_BUILD=$T PLATFORM_DIR=$B/platform/asap7 TRIAL_DB=$B/5_grt.odb TRIAL_OUT=$T \
        openroad -no_init -exit -threads 4 runs/trials/grt_spef.tcl
    env FLOW_BUILD=$T PLATFORM_DIR=$B/platform/asap7 TRIAL_DB=$B/5_grt.odb TRIAL_OUT=$T/occupancy.txt \
        openroad -no_init -exit -threads 2 runs/trials/occupancy.tcl
    python3 runs/trials/fit_occupancy.py $T/grt.spef $B/checks/rcx/extracted.spef \
        $T/occupancy.txt $T/factors.txt                      # trial N2's lines
    python3 runs/trials/scale_nets.py $T/grt.spef $T/factors.txt $T/scaled.spef
    # endpoint slacks with scripts/correlate_slacks.tcl, CHECK_STAGE=routed,
    # CHECK_DB=$B/5_grt.odb and CHECK_SPEF set to grt.spef, then to scaled.spef
    python3 runs/trials/apply_delta.py $B/checks/slacks_grt.txt \
        $T/slacks_grt_spef.txt $T/slacks_scaled.txt $T/slacks_trial.txt
    python3 scripts/slack_check.py --estimate $T/slacks_trial.txt \
        --extracted $B/checks/slacks_routed.txt --endpoints 500 --limit 40

Trial N1 used the same steps with one factor for the nets of
``ndr_nets.txt`` that carry a rule (0.691) in place of ``factors.txt``.

- ``grt_spef.tcl`` writes the global route's estimate as SPEF
  (``estimate_parasitics -global_routing -spef_file``) and lists the
  clock nets and the nets with a non-default rule.
- ``occupancy.tcl`` counts, for every gcell and layer, the nets whose
  global-route guides cover it, and gives each net its mean occupancy:
  the other nets there over the layer's tracks in a gcell.
- ``fit_occupancy.py`` fits the extraction's capacitance over the
  estimate's against occupancy, for each class of net, and writes each
  net's factor.
- ``scale_nets.py`` scales each net's capacitance in a SPEF by its factor.
- ``apply_delta.py`` moves each endpoint's estimated slack by the change
  between two read-back SPEFs, since a SPEF read back does not give the
  in-memory estimate's slacks.
- ``spef_caps.py`` reads each net's total capacitance from a SPEF.
- ``route_again.tcl`` is trial N4 (correlation_r10.rst, section 2): the
  global route done again on a copy of a build folder, with no rule
  changed (``N4_MODE=control``, written as ``5_grt_fresh.odb``) or with the
  trunk and critical-net rules (``N4_MODE=apply``, written over
  ``5_grt.odb``). The slack check's own scripts then compare it.

Trials N5 to N8, H1, B1 and B2
==============================

These made the figures of Run R11: Trunk and Scheduler Rules, and
Read-Backs, sections 1 to 3, on run R9's build folder ``B``, with ``T`` a
work folder. The flow, the checks and the tests do not use them either.

- ``rule_slacks.tcl`` (N6, N7): the estimate's setup slack at SS of every
  endpoint, with the trunk's rule replaced (``TRIAL_WIDTH`` and
  ``TRIAL_SPACING``, create_ndr lists) on ``5_grt.odb``'s guides, in the
  slack check's table format. N7, for example::

      env FLOW_BUILD=$T PLATFORM_DIR=$B/platform/asap7 TRIAL_DB=$B/5_grt.odb \
          TRIAL_OUT=$T/slacks_grt_2w.txt TRIAL_WIDTH="M1:M3 *1 M4:M7 *2 M8:M9 *1" \
          TRIAL_SPACING="M1:M9 *1" openroad -no_init -exit -threads 2 runs/trials/rule_slacks.tcl

- ``scale_rc.py``: scales the capacitance and resistance of listed nets in
  an extracted SPEF (``NAME CFACTOR RFACTOR`` a line); the scaled SPEF is
  then timed by ``scripts/correlate_slacks.tcl`` (``CHECK_STAGE=routed``)
  and ``scripts/clock_check.tcl`` (``CHECK_SPEF``), and compared by
  ``scripts/slack_check.py`` with the estimate's table.
- ``select_nets.tcl`` and ``spaced_factors.py`` (N8): the nets that the
  global-route stage's spacing rule takes, with their guide length by
  layer, and a capacitance factor for each.
- ``path.tcl``: one endpoint's worst path at SS, on the estimate or on an
  extraction (section 2).
- ``unit_ratio.py``: extracted over estimated capacitance by unit and size
  of net, from the estimate's SPEF (``grt_spef.tcl``) and the extraction;
  with the stage's ``grt_rules.txt``, the scheduler's spaced nets apart.
- ``hold_rules.tcl`` (H1): the hold repair's pace without rules, with the
  trunk's rule, and with both rules.
- ``fix_pins.py`` and ``spef_readback.tcl`` (B1): the estimate's SPEF
  with the pin nodes' capacitance put back, and WNS read back.
- ``readback_route.tcl``, ``readback_read.tcl`` and ``clock_caps.tcl``
  (B2): a global route written and read back; ``reference_first.tcl`` and
  ``reference_readback.tcl`` (B2): the registers that the constraints
  count the port delays from, and the slacks with given ones.

Trial V1 of Run E4
==================

``corner_visibility.tcl`` made the table of run E4's record
(eco_e4.rst, section 2). It reads an ECO block's final database and the
ECO route's wire file, gives the nets that the ECO did not route one of
four forms (``TRIAL_MODE``: ``as_read``, ``special``, ``special_but``
with the nets of ``TRIAL_KEEP`` left regular, ``obstruction``), and runs
``drt::check_drc`` once over ``TRIAL_BOX``. Run E3's ECO block is built
by ``make eco-final THREADS=8`` at commit 62be8ac. With ``E`` that build's
ECO folder and ``T`` an empty folder::

    env FLOW_BUILD=$T PLATFORM_DIR=$E/platform/asap7 TRIAL_DB=$E/final.odb \
        TRIAL_WIRES=$E/reports/eco_route_wires.txt TRIAL_BOX="60000 88000 96000 130000" \
        TRIAL_MODE=special TRIAL_OUT=$T/special.rpt \
        openroad -no_init -exit -threads 2 runs/trials/corner_visibility.tcl

The seven neighbours of ``special_but`` were
``TRIAL_KEEP="u_merge_tree/stream_entry[183] u_apb_registers/u_config_crossing/request_toggle
u_apb_registers/u_config_crossing/_097_ u_apb_registers/u_report_crossing/u_request_sync/_1_
u_apb_registers/u_report_crossing/_382_ u_apb_registers/u_report_crossing/_320_ config_hold"``.
The script takes its procedures from ``eco/route_changed.tcl`` as it
stands, so with a later version the ``obstruction`` form follows that one.

``chain_trace.tcl`` (run E4, eco_e4.rst, section 5) writes the chain
order of a database in the form of the flow's order file, traced back
from each chain's scan_out buffer through flip-flops and buffers::

    env TRIAL_DB=$B/final.odb TRIAL_OUT=$T/order.txt TRIAL_CHAINS=8 \
        openroad -no_init -exit runs/trials/chain_trace.tcl
    cmp $T/order.txt $B/reports/scan_chains.order

It stops on a net that has no single driver and on a driver that is
neither a flip-flop's QN nor a buffer.

``reference_register.tcl`` (trial V2, run E4, eco_e4.rst, section 7)
loads a block as one timing run of the sign-off command does (the run's
``sta.tcl`` names the Liberty files, the database and the extraction),
reads the functional constraints with the sign-off helper for port
budgets, and prints the ``clk`` registers' count and mean mid arrival, the
register that ``at_mean_arrival`` chooses, and the early, late and mid
arrivals of the registers named in ``TRIAL_PINS``; the steps are in the
record. It stops when a named register has no rising ``clk`` arrival.

Release 1.2 Trials
==================

These scripts made the figures of runs W1 to W4 (power_w4.rst) and of the
Sort Slice Release 1.2 Change Plan. Neither the flow, the checks nor the
tests use them.

``macro_duty.py`` builds release 1.1's patched RTL and bench
(eco/design.json, which ``make eco-source`` prepares) in a folder of its
own with a monitor of the 14 macros, runs ``+test=workload`` and prints
each macro's edges, enabled edges, writes, reads and unused reads::

    python3 runs/trials/macro_duty.py $T/duty

``macro_clock_arrival.tcl`` prints each macro clock pin's early and late
arrival, and those of every buffer input above it up to the ``clk`` port,
at one corner, on the routed block and the extraction that the clock
check wrote::

    env CORNER=fast CHECK_DB=$B/final.odb CHECK_SPEF=$B/checks/rcx/extracted.spef \
        FLOW_BUILD=$T PLATFORM_DIR=$B/platform/asap7 \
        openroad -no_init -exit runs/trials/macro_clock_arrival.tcl

``leaf_swap.tcl`` gives the ``clk`` window and the worst slacks of both
modes at one corner before and after a cell takes another flavour
(``SWAP_INSTANCE``, ``SWAP_MASTER``), with the same environment. It was
read on run W1 only, whose gates' nets the extraction had left without
parasitics (power_w4.rst, section 2), so its figures were not used.

``gate_m2_conflicts.tcl`` lists, for each clock gate of an ECO database,
the released nets whose M2 shapes come near the gate's own (run W2)::

    env CHECK_DB=$B/5_eco.odb FLOW_BUILD=$T PLATFORM_DIR=$B/platform/asap7 \
        openroad -no_init -exit runs/trials/gate_m2_conflicts.tcl

``reference_register.tcl`` above gave the port budgets' reference
register of run W3 at FF, with ``sort_slice_power`` in place of
``sort_slice_eco``.
