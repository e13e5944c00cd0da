ECO1: single-shot arming on release 1.3's routed top
====================================================

The ECO adds single-shot arming to the spine (``CTRL[12] single``, ``CTRL[13] arm``, ``STATUS[1] armed``) by a
script on release 1.3's routed top. The plan's section "Release 1.4: single-shot arming" gives the structure and the
targets, the interface note the behaviour. This record covers the development run on a copy of release 1.3's run of
record build (``c0953f9``) with the ECO at ``1543a0b``, and the run of record that follows.

The edit
--------

``make eco1-edit`` (``flow/openroad/eco1_edit.tcl``, 20 s) reads ``build/flow/trig_top/6_final.odb`` and finds its
objects by name. At ``8969b49``:

::

   ECO1 start: 26016 cells without fill, 23380 signal nets
   ECO1 core reset: net4028
   ECO1 in-slot buffer to the clear terms: place4690
   ECO1 chain 20 on clk: 1985 flops
   ECO1 chain 21 on clk: 1985 flops
   ECO1 chain: u_spine.cfg_coinc_mask\[3\]$_SDFF_PP0_ -> ctrl_q[12] -> u_spine.cfg_coinc_mask\[1\]$_SDFF_PP0_
   ECO1 chain 20: u_spine.arm_cycles\[1\]$_DFF_P_ -> armed_q -> armed_before_q -> u_spine.arm_cycles\[5\]$_DFF_P_
   ECO1 chains on clk after the edit: 20 1987 21 1986
   ECO1 24 cells added, 46 nets changed of 23380 signal nets

It adds 3 SDFHx1 scan flops and 21 cells: one OR2 ahead of the in-slot flag's buffer ``place4690``, which feeds the
three AO31 gates of the clear terms, two AO21 in the read-back, the next-state, disarm and address decode gates, and
one HB4 delay cell on a scan hop. It removes, resizes and moves no cell and adds no clock buffer. ``ctrl_q[12]``
hangs on ``clknet_1_1__leaf_u_spine.u_regs.ctrl_clk`` and ``armed_q`` and ``armed_before_q`` on
``clknet_leaf_24_clk_regs``, the event flop's leaf.

The in-slot flag's other loads (``place4689``, ``_23516_``, ``_23517_``) reach only the holdoff state registers,
and ``place4690`` alone reaches the event flop, so the script's query found one buffer. Sign-off's ``equiv`` proved
the edited netlist equal to the patched RTL as the frozen synthesis script maps it, register by register.

Three versions of the edit were routed and signed off on the same start database:

- At ``1543a0b`` the armed pair followed the event flop in its chain. Every check that ran passed (setup +42.7 ps at
  SS, hold +4.1 ps at FF), but the project's chain check failed: ``FAIL chains on clk balanced ([1985, 1988])``,
  since ``ctrl_q[11]`` and the event flop are both on chain 21, whose flops hold every ``clk_regs`` leaf and both
  CTRL leaves.
- At ``0de56c1`` the pair went into the shorter chain, 20, after its flop nearest the event flop. That hop comes
  from another leaf, and sign-off's ``slack`` failed on it alone: ``hold/func/FF -0.018199 ns,
  u_spine.arm_cycles[1]$_DFF_P_/QN to u_spine.u_regs.armed_q$_SDFF_PP0_/SI; 1 of 8985 endpoints miss`` (-6.3 ps at
  SS, -14.7 ps at TT).
- At ``8969b49`` an HB4 cell (28 ps at FF) stands on that hop, and every check passes but the mutant row and
  ``record``.

The new logic's own timing at ``8969b49`` (sign-off's parasitics, worst corner): the in-slot buffer's path now
starts at ``armed_q`` (clock to QN 111.9 ps at SS, then the OA21 and the OR2) with +73.6 ps of setup slack, where
release 1.3's worst path through ``place4690`` had +177.1 ps; the new registers' inputs have at least +471 ps of
setup and +34.6 ps of hold. The top's worst path is unchanged, ``remaining_low_q[0]`` to ``trg_event[2]``, +42.7 ps
at SS.

The route
---------

``make eco1-route`` (``flow/openroad/eco1_route.tcl``) gives the changed nets the edit session's guides and the
other 24,157 release 1.3's, and takes the tree's non-default rules off 123 nets, as the partition's ECO does. In
every version its first attempt stopped on a pin that the edit had not changed:

::

   [ERROR DRT-1231] Pin u_spine.crossing_offset\[147\]$_DFF_P_/SE does not have access point
   ECO1 attempt 1 stopped on DRT-1231 at 1 cells
   ECO1 1 cells named, wires of 59 nets around them destroyed
   ROUTE CHECK clean: build/flow/trig_top_eco1/eco1_2_route_drc.rpt

The flop lies 45 um east of the nearest new cell. The second attempt, with the wires of the 59 nets of that flop and
its neighbours within 1 um destroyed, routed clean. Why the pin has no access point after an ECO has not been read.
The route stage took 12 to 15 minutes on eight threads, the final stage 2 minutes and the GDS 10 s.

The top's closure ECO (``make top-eco``), run again on the same database with release 1.3's scripts, stopped on the
same pin, repaired it in the same way and routed clean (108, 2 and 0 violations in its last three iterations), with
5 hold cells that took hold at FF from +4.2 to +5.1 ps, in 870 s. Its 470 violations in ``runs/clean_run.rst`` came
from the tree's non-default rules, which review row C33 takes off. It stays outside ``make signoff``, since release
1.3's top meets setup and hold without it.

Sign-off
--------

``signoff run signoff/trig_top_eco1.toml`` from the patched copy, every check but the bench, coverage, mutants and
record (those ran in a sign-off of the patched copy, below), gave 25 checks passed. ``goals`` failed only for the two
bench figures that the run did not measure:

::

   PASS  equiv        6 of 6 items passed, 108 s
   PASS  frozen       7 of 7 items passed, 179 s
           note: clock_tree: frozen.except allows 3 changes
   PASS  rtl          6 of 6 items passed, 565 s
   PASS  gatesim      24 of 24 items passed, 603 s
   PASS  drc          3 of 3 items passed, 964 s
   figures: cells_added=23 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=234

The router rewired 234 nets (1.0% of 23,380, against the goal of 2%), the 45 changed nets, the 59 around the
stopped pin and neighbours that it moved.

The patched copy's function (``--only lock,design,bench,coverage,mutants``): bench 16 of 16 with 64 samples a cycle
and latency 20 cycles, coverage 98.47% of lines and 95.50% of branches, mutants 25 of 30 (83.3%) and 17 of 20 in
control logic, the same five survivors as release 1.3 (``signoff/pending``, ``trig_top_eco1:mutants:all``). The draw
hit the new logic once (#102, ``slot_open`` inverted in a clear term, caught by ``test=timebase``), so eight faults
were planted in the arming by hand, each caught by the phase ``single_shot`` of ``test=resets``: ``spent`` from
``armed_q`` in place of ``armed_before_q``, ``event_open`` without ``~spent``, ``arm_write`` without bit 13 and
without bit 12, the write of ``single`` 0 not clearing, the holdoff state and the last event stepping in closed
slots, and ``STATUS[1]`` not read back.
