Runs
====

One row for each run that decided something. Timing is in ps at SS (setup) and the worst of SS and FF (hold),
from the flow's own reports unless the row says sign-off. Area is the placed standard cell area without fill and
taps, from sign-off where it ran.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area (um2)
   * - ``placement_trial``
     - ``trig_channel``
     - placed, ideal clocks
     - +140.2
     - 0
     - not timed
     - not routed
     - not run
     - 2,052 (51.4%)
   * - ``placement_trial``
     - ``trig_top``
     - placed, ideal clocks
     - +90.2
     - 0
     - not timed
     - not routed
     - not run
     - spine region 51%
   * - ``channel_route`` (flow, extracted)
     - ``trig_channel``
     - GDS and views
     - +200.9
     - 0
     - -23.4 (flow mode, ``scan_en`` paths)
     - 0
     - 0 router markers
     - 2,622 (62%)
   * - ``channel_route``, first sign-off
     - ``trig_channel``
     - sign-off
     - +119.8
     - 0
     - +1.5
     - 0
     - 11,642 deck markers, 11,045 router rules (patches dropped)
     - 2,622
   * - ``channel_route``, second sign-off
     - ``trig_channel``
     - sign-off
     - +119.8
     - 0
     - +1.5
     - 0
     - 0 (``drc`` and ``routing`` pass)
     - 2,622
   * - ``top_clock`` trial, stock tree
     - ``trig_top``
     - clock tree
     - -106.1 before repair
     - -850.7
     - -107.8 before repair
     - 83,553 (trial placement)
     - not routed
     - not measured
   * - ``top_congestion`` trial
     - ``trig_top``
     - global route
     - not timed
     - not timed
     - not timed
     - 6,752, then 100
     - not routed
     - not measured
   * - ``top_route``
     - ``trig_top``
     - detailed route, unfinished
     - -10.4 (global route)
     - -20.0
     - +5.0 (FF)
     - 0
     - router: 15,729 after iteration 0, 222 after 3, 23 after 5, still running
     - not measured
   * - ``channel_clock_power``, sign-off
     - ``trig_channel``
     - sign-off
     - +163.7
     - 0
     - +0.7
     - 0
     - 0; ``electrical`` failed on one pin (23.73 fF against 23.04)
     - 2,610
   * - ``channel_eco``, sign-off (``SIGNOFF PASS``)
     - ``trig_channel``
     - sign-off
     - +163.5
     - 0
     - +0.7
     - 0
     - 0 (``drc``, ``routing`` and ``electrical`` pass)
     - 2,611
   * - ``top_second_pass``, first placement
     - ``trig_top``
     - detailed route, stopped
     - -28.1 (global route)
     - -43.5
     - +5.0 (FF)
     - 0
     - router: 27,640 after iteration 0 and 18,658 after 1, so stopped
     - not measured
   * - ``top_second_pass``, sign-off
     - ``trig_top``
     - sign-off (``SIGNOFF FAIL``)
     - -7.4
     - -8.4
     - +1.6
     - 0
     - 0 (``drc`` and ``routing`` pass)
     - 3,694 (top cells only)
   * - ``top_second_pass``, flat timing
     - both
     - flat, routed
     - -1
     - -1
     - -8 (FF)
     - 0
     - not applicable
     - not applicable

   * - ``closure``
     - ``trig_channel``
     - sign-off, release
     - +165.7
     - 0
     - +0.5
     - 0
     - 0 beyond the stock markers
     - 2,629 (62.0%)
   * - ``closure``
     - ``trig_top``
     - sign-off, ECO not finished
     - +6.1
     - 0
     - +2.0
     - 0
     - 0 beyond the stock markers
     - 3,551 (71.3%)
   * - ``closure``, flat timing
     - both
     - flat, routed
     - +6
     - 0
     - 0 (FF)
     - 0
     - not applicable
     - not applicable
   * - ``final``
     - ``trig_channel``
     - sign-off
     - +165.7
     - 0
     - +0.5
     - 0
     - 0 beyond the stock markers
     - 2,629 (62.0%)
   * - ``final``
     - ``trig_top``
     - sign-off, ECO not finished
     - -6.1
     - -6.1
     - +2.3
     - 0
     - 0 beyond the stock markers
     - 3,669 (71.6%)
   * - ``final``, flat timing
     - both
     - flat, routed
     - -6
     - -6
     - 0 (FF)
     - 0
     - not applicable
     - not applicable
   * - ``margins`` trial, 30 ps and 35%
     - ``trig_top``
     - sign-off ``electrical``, ``slack``
     - +19.1
     - 0
     - +2.4
     - 0
     - 0 router violations
     - not measured
   * - ``margins``, ECO on the final run's database
     - ``trig_top``
     - sign-off ``electrical``, ``slack``
     - +21.0
     - 0
     - +2.6
     - 0
     - 0 router violations
     - not measured
   * - ``margins``, run of record
     - ``trig_top``
     - sign-off, open only on mutants
     - +12.5
     - 0
     - +2.2
     - 0
     - 0 beyond the stock markers
     - 3,769 (71.9%)
   * - ``margins``, flat timing
     - both
     - flat, routed
     - +12
     - 0
     - 0 (FF)
     - 0
     - not applicable
     - not applicable
   * - ``clean_run`` trial, input transition limit
     - ``trig_top``
     - global route
     - +12.6
     - 0
     - +5.0
     - 0
     - not routed
     - not measured
   * - ``clean_run``, then the run of record
     - ``trig_channel``
     - sign-off
     - +165.7
     - 0
     - +0.5
     - 0
     - 0 beyond the stock markers
     - 2,629 (62.0%)
   * - ``clean_run``, then the run of record
     - ``trig_top``
     - sign-off, failed on hold by 0.05 ps at one endpoint (pending), open on mutants
     - +31.8
     - 0
     - -0.05
     - 0
     - 0 beyond the stock markers
     - 3,777 (71.9%)
   * - ``clean_run``, flat timing
     - both
     - flat, routed
     - +32
     - 0
     - 0 (FF)
     - 0
     - not applicable
     - not applicable
   * - ``clean_run``, routed ECO
     - ``trig_top``
     - ECO, stopped before sign-off
     - +31.8 (flow)
     - 0
     - +5.0 (flow)
     - 0
     - 470 router violations
     - not measured

   * - ``grt_hold_run`` trial, from global route on the clean run's partition
     - ``trig_top``
     - sign-off, failed only on the pending row of the mended hold miss
     - +26.0
     - 0
     - +2.0
     - 0
     - 0 router violations
     - 3,817 (72.0%)
   * - ``grt_hold_run``, run of record
     - ``trig_channel``
     - sign-off, passed
     - +165.7
     - 0
     - +0.5
     - 0
     - 0 beyond the stock markers
     - 2,629 (62.0%)
   * - ``grt_hold_run``, run of record
     - ``trig_top``
     - sign-off, open on mutants (pending)
     - +26.0
     - 0
     - +2.0
     - 0
     - 0 beyond the stock markers
     - 3,817 (72.0%)
   * - ``grt_hold_run``, flat timing
     - both
     - flat, routed
     - +26
     - 0
     - 0 (FF)
     - 0
     - not applicable
     - not applicable
   * - ``release_1_3``, run of record
     - ``trig_channel``
     - sign-off, passed after ``--record``
     - +110.4
     - 0
     - +7.0
     - 0
     - 0 beyond the stock markers
     - 2,539 (60.4%)
   * - ``release_1_3``, run of record
     - ``trig_top``
     - sign-off, open on mutants (pending) after ``--record``
     - +42.7
     - 0
     - +4.2
     - 0
     - 0 beyond the stock markers
     - 3,580 (71.4%)
   * - ``release_1_3``, flat timing
     - both
     - flat, routed
     - +43
     - 0
     - +4 (FF)
     - 0
     - not applicable
     - not applicable
   * - ``eco1`` at ``1543a0b`` (chains unbalanced)
     - ``trig_top_eco1``
     - sign-off, failed on ``record`` (no rows yet); chain check failed
     - +42.7
     - 0
     - +4.1
     - 0
     - 0 beyond the stock markers
     - 3,583 (71.4%)
   * - ``eco1`` at ``0de56c1`` (cross-leaf scan hop)
     - ``trig_top_eco1``
     - sign-off, failed on hold and ``record``
     - +42.7
     - 0
     - -18.2
     - 0
     - 0 beyond the stock markers
     - 3,583 (71.4%)
   * - ``eco1`` at ``8969b49``
     - ``trig_top_eco1``
     - sign-off, open on mutants (pending) after ``--record``
     - +42.7
     - 0
     - +4.1
     - 0
     - 0 beyond the stock markers
     - 3,583 (71.4%)
   * - ``eco1`` at ``8969b49``, flat timing
     - both
     - flat, routed
     - +43
     - 0
     - +4 (FF)
     - 0
     - not applicable
     - not applicable
   * - ``release_1_5`` first run at ``738496a``
     - ``trig_top``
     - sign-off, failed on ``electrical``, ``goals`` and ``record``
     - +42.8
     - 0
     - +3.6
     - 0
     - 0 beyond the stock markers
     - 3,736.6
   * - ``release_1_5`` run of record at ``5ed3b6d``
     - ``trig_channel``
     - sign-off, passed
     - +112.0
     - 0
     - +4.9
     - 0
     - 0 beyond the stock markers
     - 2,574.9 (61.0%)
   * - ``release_1_5`` run of record at ``5ed3b6d``
     - ``trig_top``
     - sign-off, failed on ``record``, open on mutants (pending)
     - +36.2
     - 0
     - +2.1
     - 0
     - 0 beyond the stock markers
     - 3,662.6 (71.6%)
   * - ``release_1_5`` run of record at ``5ed3b6d``, flat timing
     - both
     - flat, routed
     - +36
     - 0
     - +2 (FF)
     - 0
     - not applicable
     - not applicable
   * - ``release_1_5`` trial metal-only ECO
     - ``trig_top``
     - ``frozen``, ``equiv``, timing
     - +36.2
     - 0
     - +2.1
     - 0
     - route check clean
     - not changed
   * - ``release_1_6`` routed ECO trial on release 1.5's routed top
     - ``trig_top``
     - sign-off's timing and layout groups (``goals`` without the bench)
     - +45.1
     - 0
     - +5.3
     - 0
     - 0 beyond the stock markers
     - 3,663.5
   * - ``release_1_6`` first run at ``3617c34``
     - ``trig_top``
     - sign-off, open on mutants (pending)
     - +45.1
     - 0
     - +5.3
     - 0
     - 0 beyond the stock markers
     - 3,663.5 (71.6%)
   * - ``release_1_6`` run of record at ``217d933``
     - ``trig_channel``
     - sign-off, passed
     - +112.0
     - 0
     - +4.9
     - 0
     - 0 beyond the stock markers
     - 2,574.9 (61.0%)
   * - ``release_1_6`` run of record at ``217d933``
     - ``trig_top``
     - sign-off, open on mutants (pending)
     - +45.1
     - 0
     - +5.3
     - 0
     - 0 beyond the stock markers
     - 3,663.5 (71.6%)
   * - ``release_1_6`` run of record at ``217d933``, flat timing
     - both
     - flat, routed
     - +45
     - 0
     - +5 (FF)
     - 0
     - not applicable
     - not applicable
   * - ``release_1_6`` trial metal-only ECO
     - ``trig_top``
     - ``frozen``, ``equiv``, timing
     - +45.1
     - 0
     - +5.3
     - 0
     - route check clean
     - not changed

Records
-------

- ``placement_trial.rst``: first placement of both levels.
- ``scan_insertion.rst``: scan flops, chains and their check.
- ``channel_route.rst``: the partition's tree, repair, routing, the post-route hold round that was dropped.
- ``top_clock.rst``: the top's trunk and the balance of the levels' clock arrivals.
- ``top_congestion.rst``: the top's global route and the sample input buffers.
- ``top_route.rst``: the top's first routing, stopped before it finished.
- ``channel_clock_power.rst``: the partition's register-file straps and clock buffers, and the gated-branch balance.
- ``channel_eco.rst``: the routed-database ECO and the partition's passing sign-off.
- ``top_second_pass.rst``: the top on the passing partition, its level balance, margin and routing, and sign-off.
- ``boundary_before_rebudget.rst``: the flat boundary table of the first full pass, before the rebudget.
- ``top_power_grid.rst``: the top's grid redrawn on the first pass's routed layout, and its drop.
- ``closure.rst``: the closure run from an empty build folder, its fixes, both levels' sign-off, flat timing, the
  boundary table after the rebudget and the views against flat timing.
- ``final.rst``: one ``make -j 2 signoff`` from a clean checkout, with the buffers at the outer partitions' pins
  and the ``test_mode`` tree; both levels' sign-off, the own checks, the hold buffers, the boundary table and the
  views against flat timing.
- ``margins.rst``: the corridor nets' estimate against extraction, the top's margins at global route, the calibrated
  partition model, the lighter routed ECO, and the then run of record with both levels' sign-off and the own checks.
- ``clean_run.rst``: the partition model's input transition limit, the run from an empty build folder (then the run
  of record), its one hold miss and the routed ECO that did not route clean, the views against flat timing path by
  path, and the hold-buffer and slew counts across runs.
- ``boundary_clean_run.rst``: the flat boundary table of the clean run, generated by ``scripts/flat_timing.py``.
- ``grt_hold_run.rst``: the spine tree's FF estimate against its extracted wires, the partitions' hold uncertainty
  at global route, the flow's final timing with each corner annotated, the trial from global route and the run from
  an empty build folder (the run of record), with both levels' sign-off, the own checks and the hold-buffer counts.
- ``boundary_grt_hold_run.rst``: the flat boundary table of the run of record, generated by ``scripts/flat_timing.py``.
- ``gatesim_fix.rst``: the gate simulation's failure from random starts and its fix.
- ``flat_timing_early.rst``: the first flat timing of both levels, before the top was routed.
- ``mutants.rst``: the top's mutant check across runs, behind its pending row.
- ``release_1_0.rst``: release 1.0's commit and its release runs.
- ``model_run.rst``: release 1.1, the partition model for both modes, and its run of record.
- ``boundary_model_run.rst``: the flat boundary table of release 1.1's run of record, generated by
  ``scripts/flat_timing.py``.
- ``view_table_1_1.rst``, ``view_paths_1_1.rst``: the views against flat timing in releases 1.0 and 1.1, by pin
  slack and by path, generated by ``scripts/view_table.py``.
- ``hold_causes.rst``: release 1.2's count and trace of the top's hold buffers; ``hold_chain_20.csv`` (generated by
  ``scripts/hold_causes.py``) holds every hop of chain 20 before repair.
- ``hold_run.rst``: release 1.2's run of record; ``hold_table_1_2.rst`` its top against release 1.1's, generated by
  ``scripts/release_table.py``.
- ``hold_causes_1_3.rst``: release 1.3's count and trace of the partition's hold buffers and of the top's setup;
  ``hold_chain_1_partition.csv`` (generated by ``scripts/hold_causes.py``) holds every hop of the partition's chain 1.
- ``trial_1_3.rst``: release 1.3's routed trial.
- ``release_1_3.rst``: release 1.3's three clean runs, the last its run of record, with both levels' sign-off, the
  own checks, the hold-buffer counts and the pin comparison.
- ``hold_table_1_3.rst``: both levels of release 1.3 against release 1.2, generated by ``scripts/level_table.py``.
- ``boundary_release_1_3.rst``, ``view_check_1_3.rst``: the flat boundary table and the view check of release 1.3's
  run of record, generated by ``scripts/flat_timing.py`` and ``scripts/view_check.py``.
- ``eco1.rst``: release 1.4's single-shot ECO on release 1.3's routed top: the edit, its three routed versions,
  the route, sign-off, own checks and the before-and-after table (generated by ``scripts/eco_table.py``), with
  ``trig_top_eco1_cells.png`` (``make pictures``) showing its new cells.
- ``release_1_5.rst``: release 1.5's clean runs, the slot of a spine register write, the run of record at
  ``5ed3b6d`` with both levels' sign-off, the own checks, the hold-buffer counts, the pin comparison and the trial
  metal-only ECO of both levels; ``spare_table_1_5.rst`` (generated by ``scripts/spare_table.py``) its figures and
  spares; ``boundary_release_1_5.rst`` and ``view_check_1_5.rst`` its flat boundary table and view check.
- ``release_1_6.rst``: release 1.6, the top's final stage on its routed ECO: the trial on release 1.5's routed top,
  the clean runs, the run of record at ``217d933`` with both levels' sign-off, the own checks, the hold-buffer
  counts, the pin comparison and the trial metal-only ECO of both levels; ``boundary_release_1_6.rst`` and
  ``view_check_1_6.rst`` its flat boundary table and view check.
- ``signoff.csv``: the figures of both levels and of the ECO'd top, written by ``signoff run --record``.

Pictures: all four (``trig_top_routed.png``, ``trig_top_placed.png``, ``trig_channel_routed.png``,
``trig_channel_placed.png``) are of release 1.6's run of record at ``217d933``, written by ``make pictures``; the
three other than ``trig_top_routed.png`` came out the same as in release 1.5's.
