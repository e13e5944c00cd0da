Release 1.3: the routed trial
=============================

The trial of release 1.3's flow before its clean run: ``make -j 2 signoff THREADS=8`` in a clone of the flow as
committed in ``b5a7d83`` (the trial's clone was ``e4f7fab``, the same flow and scripts before the part 1 record was
split off into ``9b4ac29``), with an empty build folder, started at 19:44. It built the partition to its routed
database. Then:

- **Partition ECO, first try** (resumed at ``2094509``): the ECO buffered one net near its limit and stopped on
  DRT-1231 at ``band_upper[4]$_SDFF_PP1_/SI``, a scan input that it had not touched. Routing every net again from this
  session's guides then ended with 307 violations after 64 iterations (305 metal spacing between the tree's nets and
  the rails on M1 and M2, 2 cut spacing), and the stage stopped on its route check (3,433 s).
- **The rest of the trial** read the partition's final stage from its routed database, by an edit to the trial clone's
  Makefile alone (so that the top could be built while the ECO was worked on), and ran on to both sign-offs and the
  own checks. The partition's ECO adds one buffer there, so the partition's views differ from what a full run gives
  by that net at most.

Partition
---------

Hold buffers, by ``scripts/hold_buffers.tcl`` on the trial's databases (against release 1.2's run of record):

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.2
     - Trial
   * - scan inputs
     - 987
     - 19
   * - sample inputs
     - 931
     - 361
   * - other input ports
     - 6
     - 3
   * - SRAM pins
     - 300
     - 99
   * - clock-gate enables
     - 0
     - 0
   * - other logic, flop to flop
     - 789
     - 606
   * - all (tree's repair, global route)
     - 3,013 (2,804, 209)
     - 1,088 (1,034, 54)

Sign-off of the trial's partition (``signoff run signoff/trig_channel.toml``, in the trial's make): ``SIGNOFF FAIL
trig_channel (not signed off): 27 passed; failed: slack, record``.

- **slack:** hold at FF -0.7 ps in both modes, at ``u_hist.u_bank0.u_macro/wmask_in[6]`` from
  ``u_hist.u_update.write_half``. The SRAM's write clock runs through ``clkbuf_macro_u_hist_u_bank0_u_macro``, a BUFx8
  on 50 fF of wire, and the repair before routing had read it earlier. Release 1.2's partition kept +0.5 ps there.
- **record:** the figures moved as this release moves them: cell area 2,520.3 against 2,629.1 um2, setup at SS
  +57.1 against +165.7 ps.
- Other figures: 16,289 cells (18,216), 60.1% (62.0%), 83,944 um of wire (83,052), 28.27 mW at TT (28.57), clock skew
  31.4 ps, port skew 13.1 ps, TT clock slew 28.4 ps, IR 0.53%, DRC, LVS and router clean, mutants 28 of 30.

What changed after it:

- **The partition's ECO repairs setup and hold on the extracted wires** (``eco_setup_margin`` in
  ``flow/settings/trig_channel.tcl``), as the top's ECO does. On the trial's routed database the ECO's own extraction
  read the same -0.7 ps at FF; its repair put 35 HB cells at the 35 endpoints under the 5 ps margin, for +5.0 ps.
- **The ECO takes the tree's non-default rules off before its detailed route.** With them, the router flagged 390 of
  the tree's clean wires against the rails after its first iteration and kept 307 through every later one, whether
  the unchanged nets kept the stage's guides or took this session's, and in a session of its own. With the rules
  taken off, the same edit (the 36 ECO cells) routed clean in four iterations: 85, 2, 2, 0 violations.
- **The ECO keeps the stage's guides for every unchanged net**, since the session's incremental global route routes
  the whole block again with other guides.

The partition's ECO as now committed was run on the trial's routed database (``flow/openroad/eco.tcl`` at
``7ab6d34``'s content, four threads, SS and FF), then its final stage and GDS, and ``signoff run
signoff/trig_channel.toml`` on the result, in a scratch build: the ECO routed clean (2 violations after its second
and third iterations, 0 after its fourth), and sign-off gave ``SIGNOFF FAIL trig_channel (not signed off): 28
passed; failed: record``, only since the figures moved: hold at FF +4.9 ps, setup at SS +57.8 ps, 16,325 cells,
2,523.9 um2, 60.1%, 83,978 um of wire, 28.27 mW, 1,123 hold buffers (1,034 at the tree's repair, 54 at global route,
35 at the ECO).

Top
---

Built on the trial's partition views (final stage from the routed partition, as above), from the floorplan on.

- **Hold buffers**: 556 (305 at the tree's repair, 251 at global route), against release 1.2's 851: partition sample
  pins 245 (``u_ch3`` 199, ``u_ch0`` 26, ``u_ch2`` 16, ``u_ch1`` 4), partition outputs 128 (``u_ch1`` and ``u_ch2``
  ``rec_data``), other logic 138, ports 26, scan inputs 19. Before its repair, global route read hold at FF at
  -32.9 ps and -1,253.4 ps in all, where release 1.2's trial on release 1.2's partition views read -29.7 and -6,513.7:
  the partition's new repair leaves its sample pins more hold slack, since one HB cell is coarser than a BUFx2.
- **Scan loads**: 42 flops drive their next scan input through a buffer of their own.
- **Setup at SS** at global route after repair +50.6 ps; the final stage's own extraction +40.9 ps.
- **Sign-off** (``signoff run signoff/trig_top.toml``): ``SIGNOFF FAIL trig_top (not signed off): 25 passed; failed:
  equiv, rtl, levels, record; open: mutants``.

  - **equiv, rtl**: one register's next state differs from the synthesized netlist and from the RTL,
    ``u_spine.u_event.armed_quiet_q``. The tree stage's new chain order had given chain 21 a new last flop
    (``u_spine.g_input[3].u_input.entry_data[80]``) and moved to it the buffer on the way to ``scan_out[21]``, which
    the repair before the tree had shared with a functional load of the old last flop
    (``u_spine.u_event.last_cycles_q[0]``, into ``_28935_/A1``). Fixed in ``7ab6d34``: the new last flop takes over
    only the buffers that serve the way to the port alone, and the tree stage now checks every flop's functional
    loads before and after it stitches the chains, and stops on a change. On the trial's placement the check stops
    with the old code (2 flops) and passes with the new (4,028 flops).
  - **levels**: the partition's sign-off had failed (above).
  - **record**: setup moved from +17.9 to +40.9 ps.
  - **mutants**: 25 of 30, #31 neither set aside nor proved (the tool row).
  - Figures: setup +40.9 ps at SS, +235.2 at TT, +309.9 at FF; hold +2.8 ps at FF, +16.7 at SS, +8.5 at TT; shift
    setup +5,497.7 ps; 23,490 cells, 3,589.3 um2, 71.4%, 203,594 um of wire, 121.9 mW at TT, clock skew 34.6 ps,
    port skew 13.5 ps, TT clock slew 26.2 ps, IR 1.31%; DRC and router clean.

Own checks of the trial (``make own-checks`` in its make):

- RESET XCHECK PASS at both levels.
- FLAT TIMING PASS in both modes. Every boundary port is positive in all four instances; the least hold at FF is
  +12 ps (``u_ch2/smp_data``).
- **VIEW CHECK FAIL**: the top on the partition's views read hold at FF at ``u_ch3/smp_data[2]`` 2.1 ps better than
  flat timing (+59.2 against +57.1 ps, in both modes), over the 2 ps margin; the other instances' sample inputs read
  +1.2 ps, and every other group at most +1.4 ps. Release 1.2's model read at most +0.8 ps.

  Cause, read from the path through the pin in both of the check's sessions at FF (its own ``TIMING_PROBE`` hook):
  the partition's hold repair had put an HB4 cell (``u_ch3/hold1440``) between the pin and its port buffer, so the
  pin drove a delay cell in place of the port buffer that the model's pin capacitance and arcs stand for. The top's
  own HB4 driver (``hold5765``) saw 2.52 fF on the views and 2.23 fF flat, and arrived 1.3 ps later on the views
  (36.7 against 35.4 ps, slew 27.9 against 25.8 ps). The partition kept 199 input nets with a hold cell on them at its
  tree's repair. Fixed in ``f0f0c3d``: the partition's hold repair keeps its input ports' nets as they are, so that
  the hold cells come after the port buffer. On the trial's tree that left no input net with a hold cell, for 1,054
  hold buffers at the tree's repair in place of 1,034.
- SCAN SHIFT PASS for the partition's five chains and the top's 23; the chain check passes on both final databases.

The whole design as the trial placed it: 23,490 + 4 x 16,289 = 88,646 cells (91.4% of the plan's 97,000), of which
4,908 hold buffers (5.5%), against release 1.2's 96,594 and 12,903 (13.4%).

What the trial leaves for the clean run
---------------------------------------

The view check's miss at ``u_ch3/smp_data`` is traced and its fix committed (``f0f0c3d``), but no view check has
read a build with the fix yet.

The flow at ``f0f0c3d`` differs from the trial's in the partition's ECO (repair on the extracted wires, the tree's
non-default rules off, the stage's guides kept), in the partition's hold repair at its input nets, and in the top's
chain end. Both levels are therefore built again in
the clean run. The partition then carries the ECO's hold cells (1,123 in the scratch run above), and the top its
chains as the fixed code stitches them.
