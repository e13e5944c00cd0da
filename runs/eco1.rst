ECO1: single-shot arming on release 1.3's routed top
====================================================

The ECO adds single-shot arming to the spine (``CTRL[12] single``, ``CTRL[13] arm``, ``STATUS[1] armed``) by a
script on release 1.3's routed top. The plan's section "Release 1.4: single-shot arming" gives the structure and the
targets, the interface note the behaviour.

The ECO's runs start from release 1.3's routed top. A clean ``make -j 2 signoff THREADS=8`` from a new clone at
``1543a0b`` with an empty build folder (started 16:27) rebuilt both levels to databases byte-identical to release
1.3's run of record (the same MD5 sums of the partition's ``6_final.odb``, abstract and models and of the top's
``6_final.odb`` and ``6_final.def``; the GDS files differ in their time stamps). The ECO itself changed twice after
that commit (below), so its figures here come from ``make signoff-eco1`` and the ECO's own checks at ``8969b49`` on a
copy of release 1.3's run of record build, whose start databases have the same sums.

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

.. image:: trig_top_eco1_cells.png
   :alt: The ECO's 24 cells (highlighted) among the spine's routed cells, x 312 to 360 um, y 40 to 54 um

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

``make signoff-eco1`` at ``8969b49`` (edit, route, final stage, GDS, then ``signoff run signoff/trig_top_eco1.toml``
from the patched copy, 41 minutes) gave every check but two a pass:

::

   PASS  equiv        6 of 6 items passed, 142 s
   PASS  slack        30 of 30 items passed, 150 s
   PASS  frozen       7 of 7 items passed, 185 s
           note: clock_tree: frozen.except allows 3 changes
   PASS  bench        16 of 16 items passed, 663 s
   PASS  gatesim      24 of 24 items passed, 733 s
   PASS  drc          3 of 3 items passed, 1204 s
   PASS  goals        8 of 8 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL trig_top_eco1 (not signed off): 28 passed; failed: record; open: mutants; not applicable: lock,
   antenna, rebuilt, faults

``record`` had no rows for the ECO yet. The ``--record`` run on the same database wrote them to
``runs/signoff.csv`` and gave ``SIGNOFF OPEN trig_top_eco1 (not signed off): 28 passed; open: mutants``. ``lock``
reads N/A in the patched copy, which has its own bench; the sign-off of ``trig_top`` checks the checkout's bench
against the lock. The frozen figures: ``cells_added=24 cells_removed=0 cells_resized=0 cells_moved=0
nets_rerouted=234``. The router rewired 234 nets (1.0% of 23,380, against the goal of 2%): the 46 changed nets, the
59 around the stopped pin, and neighbours that it moved.

The mutant check gave 25 of 30 (83.3%) and 17 of 20 in control logic, the same five survivors as release 1.3
(``signoff/pending``, ``trig_top_eco1:mutants:all``). The draw hit the new logic once (#102, ``slot_open`` inverted in
a clear term, caught by ``test=timebase``), so eight faults were planted in the arming by hand in local Verilator
builds of the bench, each caught by the phase ``single_shot`` of ``test=resets``: ``spent`` from ``armed_q`` in
place of ``armed_before_q``, ``event_open`` without ``~spent``, ``arm_write`` without bit 13 and without bit 12, the
write of ``single`` 0 not clearing, the holdoff state and the last event stepping in closed slots, and ``STATUS[1]``
not read back. Coverage: 98.47% of lines, 95.50% of branches.

CI at ``8969b49`` on a new clone: ``CI PASS (after 1052 s)``, with ``PASS eco1_patch`` and ``PASS eco1_function
(480 s)``; the machine ran two other flows meanwhile.

The clean run and the release runs
----------------------------------

``make -j 2 signoff THREADS=8`` from a new clone at ``1543a0b`` with an empty build folder ran from 16:27 to 19:44
(197 minutes, beside the ECO's development runs). It rebuilt release 1.3's databases byte for byte, and:

::

   SIGNOFF PASS trig_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN trig_top (not signed off): 29 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF FAIL trig_top_eco1 (not signed off): 28 passed; failed: record; open: mutants; not applicable: lock,
   antenna, rebuilt, faults
   make[1]: *** No rule to make target 'eco1-own-checks'.  Stop.

``record`` passed on both frozen levels against release 1.3's rows, and their own checks passed (reset, flat timing,
the view check at most +0.7 ps, scan shift, both chain checks). The ECO's own checks did not exist at that commit.

The release runs, each with its own ``--out``: ``SIGNOFF PASS trig_channel: 29 passed`` and ``SIGNOFF FAIL trig_top
(not signed off): 29 passed; failed: mutants`` on the clean run's build, and ``SIGNOFF FAIL trig_top_eco1 (not
signed off): 29 passed; failed: mutants`` on the ECO at ``8969b49``. The tops fail on the mutant check alone, whose
``tool:`` rows a release run does not accept.

Own checks
----------

``make eco1-own-checks``, ``make eco1-hold-report`` and ``make eco1-pin-check`` at ``8969b49`` on that build, all
three with exit 0:

- ``RESET XCHECK PASS`` on the patched RTL at both levels, and again with the top's bench reading ``STATUS`` (0
  unknown values; ``single`` masks ``armed`` in a read of ``CTRL``).
- ``FLAT TIMING PASS`` with the ECO'd top: setup +43 ps at SS and hold +4 ps at FF in ``func``, every boundary port
  positive in all four instances, the smallest ``u_ch1/smp_data`` hold at FF, +17 ps, as in release 1.3.
- ``VIEW CHECK PASS``: at most +0.7 ps (``u_ch1/rec_credit`` hold at FF), as in release 1.3.
- ``SCAN SHIFT PASS trig_top_eco1: 23 chains``, the spine's on ``clk`` 1,987 and 1,986 flops, 16,539 scan flops in
  all; the chain check passes on the ECO's final database.
- Hold buffers 470 (tree 238, global route 232), release 1.3's; the ECO's HB4 cell is named apart and not among
  them. 23 of 4,031 scan hops carry a hold buffer (0.6%). ``SETUP trig_top_eco1 SS +42.7 ps``.
- The ECO'd top's abstract is byte-identical to release 1.3's, and ``PIN ORDER UNCHANGED:
  doc/pin_order_trig_top.csv``.

Before and after
----------------

Generated by ``scripts/eco_table.py`` from both runs' ``report.json``, the hold-buffer reports and
``scripts/event_paths.tcl`` on both databases with sign-off's parasitics:

.. list-table::
   :header-rows: 1

   * - Top
     - release 1.3 (``c0953f9``)
     - eco1 (``8969b49``)
   * - cells
     - 23,400
     - 23,424
   * - cell area (um2)
     - 3,580.5
     - 3,583.3
   * - utilization (%)
     - 71.4
     - 71.4
   * - wire length (um)
     - 202,560
     - 202,805
   * - power at TT (mW)
     - 122.1
     - 122.1
   * - clock skew (ps)
     - 33.3
     - 33.3
   * - clock insertion delay at SS (ps)
     - 557.8
     - 557.9
   * - setup, func, SS (ps)
     - +42.7
     - +42.7
   * - hold, func, SS (ps)
     - +20.5
     - +20.2
   * - setup, func, TT (ps)
     - +212.6
     - +213.4
   * - hold, func, TT (ps)
     - +9.4
     - +9.4
   * - setup, func, FF (ps)
     - +280.2
     - +280.3
   * - hold, func, FF (ps)
     - +4.2
     - +4.1
   * - setup, shift, SS (ps)
     - +5471.6
     - +5471.5
   * - hold, shift, SS (ps)
     - +20.5
     - +20.2
   * - setup, shift, TT (ps)
     - +5598.7
     - +5599.3
   * - hold, shift, TT (ps)
     - +9.4
     - +9.4
   * - setup, shift, FF (ps)
     - +5663.4
     - +5663.8
   * - hold, shift, FF (ps)
     - +4.2
     - +4.1
   * - hold buffers
     - 470 (tree 238, grt 232, eco 0)
     - 470 (tree 238, grt 232, eco 0)
   * - event stage, worst setup path (ps)
     - +42.7 (SS, ``u_spine.u_event.remaining_low_q[0]$_SDFFE_PP0P_`` to ``trg_event[2]$_DFF_P_/D``)
     - +42.7 (SS, ``u_spine.u_event.remaining_low_q[0]$_SDFFE_PP0P_`` to ``trg_event[2]$_DFF_P_/D``)
   * - event stage, worst hold path (ps)
     - +6.9 (FF, ``u_spine.event_cycle[6]$_SDFF_PP0_`` to ``trg_event[18]$_DFF_P_/D``)
     - +7.2 (FF, ``u_spine.event_cycle[6]$_SDFF_PP0_`` to ``trg_event[18]$_DFF_P_/D``)
   * - cells added
     - 
     - 24
   * - cells removed
     - 
     - 0
   * - cells resized
     - 
     - 0
   * - cells moved
     - 
     - 0
   * - nets rerouted
     - 
     - 234

What failed or went unchecked
-----------------------------

- The mutant check, 25 of 30 against 85%, with release 1.3's five survivors; the ``tool:`` row stands.
- The clean run's own ECO, at ``1543a0b``, carried the unbalanced chains. The final ECO was made again on that
  build by ``make signoff-eco1`` at ``c1f71e4`` (flow files as at ``8969b49``): its edit and final databases are
  byte-identical to the development run's (MD5 of ``eco1_1_edit.odb``, ``6_final.odb`` and ``6_final.def``), and its
  sign-off gave ``SIGNOFF OPEN trig_top_eco1 (not signed off): 29 passed; open: mutants``, with ``record`` passing.
  The ECO's own checks on that build were still running when this record was written.
- The pin without an access point (``crossing_offset[147]``'s SE) is routed round, not understood.
- The reset check does not set ``single`` to 1, so a missing reset of ``armed_before_q`` alone would pass it, since
  ``armed_q`` reloads it one cycle after the reset.
- E7 (an arm write that also changes a qualification field) is specified, not tested to the slot.
