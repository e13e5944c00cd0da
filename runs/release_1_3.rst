Release 1.3: clean runs
=======================

The clean runs of release 1.3, each ``make -j 2 signoff THREADS=8`` from a new clone with an empty build folder and
no change to the checkout during the run. The causes and the flow changes are in ``runs/hold_causes_1_3.rst``, the
routed trial in ``runs/trial_1_3.rst``. The third run, at ``c0953f9``, is release 1.3's run of record (its section
closes this record); the first two are kept for what they found.

The first run, at ``f15b389``
-----------------------------

``make -j 2 signoff THREADS=8`` at commit ``f15b389``, from a new clone with an empty build folder, started at 00:37
and ended at 03:15 (own checks included). It is not the run of record: its view check failed, and the fix changes the
partition's placement.

- Partition: 1,135 hold buffers (1,054 at the tree's repair, 44 at global route, 37 in the ECO), 20 of 3,127 scan hops
  with one (0.6%), 16,337 cells, 2,525.2 um2. The ECO repaired hold on the extracted wires from +1.4 to +5.1 ps at FF
  with 37 cells and routed clean. Sign-off: ``SIGNOFF FAIL trig_channel (not signed off): 28 passed; failed:
  record`` (cell area 2,525.2 against 2,629.1 recorded, setup +54.5 ps against +165.7 ps), hold +4.9 ps at FF.
- Top: 488 hold buffers (287 at the tree's repair, 201 at global route), 14 of 4,028 scan hops with one, 41 flops with
  their scan load behind a buffer, 23,432 cells. Setup +41.8 ps at SS, hold +1.7 ps at FF. Sign-off: ``SIGNOFF FAIL
  trig_top (not signed off): 27 passed; failed: levels, record; open: mutants``. ``levels`` failed because the
  partition's report said FAIL, ``record`` on setup (+41.8 ps against +17.9 ps recorded), and the mutant check gave 25
  of 30, with #31 neither set aside nor proved. Equivalence passed, with the fixed chain end.
- ``FLAT TIMING PASS``, ``RESET XCHECK PASS`` and ``SCAN SHIFT PASS`` at both levels; the chain checks passed on both
  final databases; ``make hold-report`` passed on both levels and on the top's setup.
- ``VIEW CHECK FAIL``: 16 boundary paths more than 2 ps optimistic, all at ``smp_data`` hold at FF, +2.5 ps in
  ``u_ch0``, ``u_ch2`` and ``u_ch3`` and +2.8 ps in ``u_ch1`` (``smp_data[39]``: views +15.8 ps, flat +13.0 ps), the
  same in both modes. At setup at SS the same pins read 2.8 to 3.0 ps pessimistic.

The cause: the model's check arcs matched the partition's own netlist at every sample pin (0.0 ps in the calibration
table), so the difference lay in front of the pin. With hold repair kept off the input nets (review row C30), each
sample pin's net was the wire to its port buffer, and the placer had moved those buffers towards the sample registers:
up to 29.6 um away (mean 5.1 um). ``smp_data[39]``'s net had 29.1 um of wire (10.4 um in release 1.2, where a hold cell came first), and its model pin
then carried 6.6 fF in place of 2.0 fF. On the views the top's driver sees that wire as one lumped capacitance at the
pin; flat, it sees the wire's resistance in front of it, and drives it faster. So the views read the pin's arrival
later: hold better, setup worse.

The fix (``c84d282``, review row C32): the sample inputs' port buffers are fixed in the first row beside their pins
(``fixed_port_buffers smp_*`` in ``flow/settings/trig_channel.tcl``, the top's mechanism for its own sample ports). On
that placement every buffer lies within 2.6 um of its pin (mean 1.8 um), and global route has no overflow.

``make hold-report`` on the first run's build (its output, cut)::

    trig_channel 6_final HOLD BUFFERS 1135 (tree 1054, grt 44, eco 37)
    trig_channel 6_final HOLD port smp_data: 381 (tree 379, grt 1, eco 1)
    trig_channel 6_final HOLD other logic: 631 (tree 557, grt 39, eco 35)
    trig_channel 6_final HOLD SRAM wdata_in: 69 (tree 69, grt 0, eco 0)
    trig_channel 6_final HOLD scan input: 20 (tree 15, grt 4, eco 1)
    (SRAM raddr_in 10, waddr_in 13, ren_in 3, wen_in 2, wmask_in 2; one each at rec_credit, scan_en, smp_valid,
    timebase_align)
    trig_channel SCAN HOPS 3127, 20 with a hold buffer (0.6%)
    trig_top 6_final HOLD BUFFERS 488 (tree 287, grt 201, eco 0)
    trig_top 6_final HOLD u_ch3 smp_data: 183 (tree 0, grt 183, eco 0)
    trig_top 6_final HOLD other logic: 135 (tree 128, grt 7, eco 0)
    trig_top 6_final HOLD from u_ch1 rec_data: 64 (tree 64, grt 0, eco 0)
    trig_top 6_final HOLD from u_ch2 rec_data: 64 (tree 64, grt 0, eco 0)
    trig_top 6_final HOLD scan input: 14 (tree 11, grt 3, eco 0)
    (ring_in_data 16, u_ch0 smp_data 4, u_ch2 smp_data 3, timebase_sync 2, one each at ring_in_valid, scan_in and
    u_ch3 smp_valid)
    trig_top SCAN HOPS 4028, 14 with a hold buffer (0.3%)
    SETUP trig_top SS +41.8 ps

The partition's view changes against release 1.2, read by ``scripts/liberty_diff.py`` on both builds' models at FF
(SS and TT move alike):

- The cell's area in the models: 3,409.2 to 3,305.0 um2. The models carry no power tables, in either release.
- Pin capacitance changed on 223 of the 312 pins; ``smp_data`` mean 1.14 to 1.41 fF, up to 6.7 fF (the port
  buffers' placement above).
- Largest check values (ps): ``smp_data`` hold 116.8 to 118.6, setup -20.9 to +5.6; ``scan_in`` hold 121.6 to
  105.5, setup -32.2 to +22.0; ``rec_credit`` hold 124.1 to 116.1; ``timebase_align`` hold 115.7 to 99.2.
  Largest clock to output: ``rec_valid`` 330.7 to 349.6, ``scan_out`` 361.6 to 372.1. Clock tree paths within 2.2 ps.

``make pin-check LEF_BEFORE=`` release 1.2's abstract: ``LEF OBSTRUCTIONS unchanged on 12 layers``, ``LEF PINS
UNCHANGED: trig_channel, 312 pins, 324 shapes, outline 149.526 BY 39.96``, ``PIN ORDER UNCHANGED:
doc/pin_order_trig_channel.csv``.

The second run, at ``c84d282``
------------------------------

The same command at ``c84d282``, started at 03:08. The partition's tree repair inserted 954 hold cells (1,054 in the
first run, counted in its database as above; that run's repair log read ``Inserted 809 hold buffers``, which is not
the number of cells it left), global route 63, with no overflow; setup +100.1 ps at SS at global route. Its detailed route took 1,721 s (1,259 s in the first run, beside
fewer other jobs) and ended with 0 violations.

The routed ECO then repaired hold at FF from 0.0 to +5.0 ps with 77 cells, and its route failed:

- The first attempt stopped on DRT-1231 at ``u_xpath.compare_data[150]$_DFF_P_/SE``, a flop that the ECO had not
  changed, 40 um from the nearest violation below.
- The second attempt, every net routed again from the guides, kept 16 violations from its ninth iteration to its
  64th: 8 shorts, one spacing and 7 end-of-line rules on M2 and M3. Fourteen lie at x 50 to 60 um, y 1 to 18 um, among
  the sample registers, and 8 of the 16 are on nets of cells that the ECO added.
- The ECO stage stopped on its route check, as it should, and ``make`` stopped there. The run is not a run of record.

The ECO stage was then run again, in a scratch copy of this build, with a local repair of the route (review row C33,
``flow/openroad/eco.tcl``): after a stop or a miss, the cells that it names are collected, the ECO's new cells within
2 um of them are moved apart (two sites clear on each side, every other cell locked), the wires of all their nets and
of their neighbours' nets within 1 um are destroyed, those nets take the ECO session's guides, and the route runs
again; only after a second miss is every net routed again. It measured:

- The first attempt stopped on DRT-1231 at the same pin. The local repair moved 2 new cells apart and destroyed 78
  nets' wires, and the second attempt then passed pin access: the stop is removed.
- The second attempt kept the same 16 violations, identical in type, nets and place, from its ninth iteration on. The
  local repair named 83 cells, moved 32 new cells apart and gave 1,285 nets the ECO session's guides; the third attempt,
  every net routed again, kept 16 again.

So the 16 do not come from the ECO's new cells crowding their neighbours, nor from the stage's guides. Read against
the routed database, a violation can fall under two of these:

- 8 have on one side a net that the ECO added (``net1941``, ``net1976``, ``net1985``, ``net1994``).
- 5 have a scan hop, a flop's ``QN`` to the next flop's ``SI``. At x = 130.572 um, four flops stand in one column
  (``u_xpath.u_queue.early_address[4]`` and ``[5]``, ``u_store.wr_addr[5]`` and ``credit_q``), and their two hops
  short with each other; the hop from ``compare_data[21]`` to ``compare_data[70]`` shorts with its own load.
- 5 have a scan-enable buffer's net (``net868``, ``net869``).

The third attempt's database (``5_3_eco_unrouted.odb``, which the stage now writes when violations are left) shows
where they stand. All 77 new cells are HB4xp67 hold cells. 67 of them (4 more behind them) stand between a flop's
``QN`` net, which also carries that flop's scan hop, and the inverter that the ``QN`` drives (SDFHx1 has no ``Q``), so
each turns one short net beside the flop into two. Fifteen of the 16 violations lie within 2 um of a new cell, and
10 around four that stand within 3 um of each other at x 57 to 60 um, y 7.8 to 8.7 um (``hold1965``, ``hold1966``,
``hold1976``, ``hold1994``). Why the router finds no way round them there, when it did in the first run's ECO (37
cells), has not been read.

The fix (review row C33): the partition's global route repairs hold with 10 ps of margin in place of 5
(``grt_hold_margin`` in ``flow/settings/trig_channel.tcl``). Global route read hold at FF 3.8 and 5.0 ps better than
the routed wires in the two runs (+5.2 and +5.0 ps after its repair, +1.4 and 0.0 ps at the ECO), so the ECO had to
place those cells among routed ones. The flow's hold margin stays 5 ps everywhere else.

Measured in a scratch build of the partition at ``c84d282`` with both ECO changes, from the tree's repair on (the
same placement as the second run, 954 hold cells at the tree's repair):

- Global route inserted 303 hold cells (63 in the second run), 1,257 with the tree's, against the release's limit of
  1,506. Setup +86.7 ps at SS, hold +10.0 ps at FF after the repair.
- Detailed route: 0 violations, 1,542 s beside other jobs.
- ECO: hold at FF on the routed wires +7.0 ps, setup +110.6 ps at SS; the ECO placed no cell and its route check
  passed (356 s).

The top, the views and the sign-off of that partition were not run in the scratch build. The third clean run below
carries this change.

The run of record, at ``c0953f9``
---------------------------------

``make -j 2 signoff THREADS=8`` at commit ``c0953f9`` (``0004a96``'s flow; the commit after it changes a run record
only), from a new clone with an empty build folder and no change to the checkout during the run, started at 06:12 and
ended at 09:20 (188 minutes, own checks included, with no other job on the machine). The longest stages: the top's
detailed route 4,400 s, the partition's 1,666 s, the top's tree 467 s and the partition's ECO 428 s.

Partition (``trig_channel``):

- The tree's repair inserted 954 hold cells and global route 303, with no overflow; global route read hold +10.0 ps at
  FF and setup +86.7 ps at SS after its repair. Both counts equal the scratch build's.
- Detailed route: 0 violations. The ECO read hold +7.0 ps at FF and setup +110.6 ps at SS on the extracted wires,
  placed no cell, and its route check passed.
- Sign-off of the run: ``SIGNOFF FAIL trig_channel (not signed off): 28 passed; failed: record``. ``record`` failed on
  two of 18 figures, both moved by this release: ``cell_area_um2`` 2,538.9 against 2,629.1 recorded (within 52.6),
  and ``setup_slack_ns`` 0.11045 against 0.16566 (within 0.02).
- ``signoff run signoff/trig_channel.toml --record --out build/signoff/trig_channel -j 6`` on the same databases:
  ``SIGNOFF PASS trig_channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``. It
  wrote the partition's 16 figures to ``runs/signoff.csv``, five of which changed (cell area, hold, power, setup,
  wire length).
- ``signoff run signoff/trig_channel.toml --release --out build/signoff_release/trig_channel -j 6``: ``SIGNOFF PASS
  trig_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``.
- Figures: 16,471 cells, 2,538.9 um2 (60.4%), 84,185 um of wire, 28.3 mW at TT, IR drop 0.53%, clock skew 29.9 ps,
  clock slew 26.2 ps, SLVT 0.7% of cells after the tree's repair; setup +110.4 ps at SS, hold +7.0 ps at FF, +24.0 ps
  at SS, +15.6 ps at TT; in ``shift`` +3,710.4 ps setup at SS. Mutants 28 of 30 (93.3%), control 18 of 20 (90%);
  coverage 100% of lines and branches; DRC 0 beyond the stock markers, LVS pass, router 0.

Top (``trig_top``):

- The tree's repair inserted 238 hold cells and global route 232. Setup at SS after global route's repair +50.5 ps.
- Detailed route: 0 violations after seven passes (10,256 after the first, 7 before the last).
- Sign-off of the run: ``SIGNOFF FAIL trig_top (not signed off): 27 passed; failed: levels, record; open: mutants``.
  ``levels`` failed because the partition's report in ``build/signoff/trig_channel`` then said FAIL (on its
  ``record``), ``record`` on ``setup_slack_ns`` (0.042715 against 0.017892, within 0.02), and the mutant check gave
  25 of 30 (83.3%), with #31 neither set aside nor proved (the ``tool:`` row).
- ``signoff run signoff/trig_top.toml --record --out build/signoff_record/trig_top -j 8`` on the same databases, with
  the partition's passing report in ``build/signoff/trig_channel``: ``SIGNOFF OPEN trig_top (not signed off): 28
  passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record``. ``levels`` passed. It wrote the
  top's figures to ``runs/signoff.csv``, five of which changed (cell area, hold, power, setup, wire length). The
  mutant check gave 25 of 30 again (1,214 s), with #31 neither set aside nor proved.
- ``signoff run signoff/trig_top.toml --release --out build/signoff_release/trig_top -j 8``: ``SIGNOFF FAIL trig_top
  (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, faults``. Every check but
  the mutant check passed; it gave 25 of 30 (1,058 s), #31 neither set aside nor proved, and the release run reads
  the row that the other runs left open as failed, as in releases 1.0 and 1.1.
- Figures: 23,400 cells, 3,580.5 um2 (71.4%), 202,560 um of wire, 122.1 mW at TT (the partitions included), IR drop
  1.31%, clock skew 33.3 ps, port skew 9.9 ps, clock slew 29.8 ps, SLVT 0.5% of cells after the tree's repair; setup
  +42.7 ps at SS, hold +4.2 ps at FF, +20.5 ps at SS, +9.4 ps at TT; in ``shift`` +5,471.6 ps setup at SS. Control
  mutants 17 of 20 (85%); coverage 98.5% of lines, 95.5% of branches; DRC 0 beyond the stock markers, LVS pass,
  router 0.

The project's checks, in the same ``make``:

- ``FLAT TIMING PASS``: setup +43 ps at SS and hold +4 ps at FF in ``func``, +5,471 ps and +4 ps in ``shift``, every
  boundary port positive in all four instances (``runs/boundary_release_1_3.rst``, generated in this run).
- ``VIEW CHECK PASS``: the largest optimism of the views is +0.7 ps, at ``u_ch1/rec_credit`` hold at FF (views +54.9
  ps, flat +54.2 ps); ``smp_data`` reads +0.4 ps at FF hold in all four instances, where the first run read +2.5 to
  +2.8 ps (``runs/view_check_1_3.rst``, generated in this run). The port-buffer fix (C32) is so measured on the
  routed views.
- ``RESET XCHECK PASS`` on both levels; ``SCAN SHIFT PASS trig_channel: 5 chains`` and ``SCAN SHIFT PASS trig_top:
  23 chains``; the chain check passed on both final databases (25 and 17 checks).

On the run's build, after it:

- ``make hold-report`` passed (output below, cut). Log kept beside the build as ``records/hold_report_rec13c.log``.
- ``make pin-check LEF_BEFORE=`` release 1.2's abstract: ``LEF OBSTRUCTIONS unchanged on 12 layers``, ``LEF PINS
  UNCHANGED: trig_channel, 312 pins, 324 shapes, outline 149.526 BY 39.96``, ``PIN ORDER UNCHANGED:
  doc/pin_order_trig_channel.csv``.
- ``scripts/level_table.py`` wrote ``runs/hold_table_1_3.rst`` from both runs of record's sign-off reports and
  hold-report outputs, and ``make pictures`` the four layout pictures.

::

    trig_channel 6_final HOLD BUFFERS 1257 (tree 954, grt 303, eco 0)
    trig_channel 6_final HOLD other logic: 752 (tree 475, grt 277, eco 0)
    trig_channel 6_final HOLD port smp_data: 373 (tree 367, grt 6, eco 0)
    trig_channel 6_final HOLD SRAM wdata_in: 67 (tree 67, grt 0, eco 0)
    trig_channel 6_final HOLD scan input: 33 (tree 13, grt 20, eco 0)
    (SRAM waddr_in 14, raddr_in 8, ren_in 3, wmask_in 3; one each at rec_credit, scan_en, smp_valid,
    timebase_align)
    trig_channel SCAN HOPS 3127, 33 with a hold buffer (1.1%)
    trig_top 6_final HOLD BUFFERS 470 (tree 238, grt 232, eco 0)
    trig_top 6_final HOLD u_ch3 smp_data: 187 (tree 0, grt 187, eco 0)
    trig_top 6_final HOLD other logic: 71 (tree 69, grt 2, eco 0)
    trig_top 6_final HOLD from u_ch1 rec_data: 64 (tree 64, grt 0, eco 0)
    trig_top 6_final HOLD from u_ch2 rec_data: 64 (tree 64, grt 0, eco 0)
    trig_top 6_final HOLD u_ch0 smp_data: 25 (tree 1, grt 24, eco 0)
    trig_top 6_final HOLD scan input: 24 (tree 19, grt 5, eco 0)
    (ring_in_data 16, u_ch2 smp_data 11, timebase_sync 2; one each at ring_in_valid, scan_in, u_ch2 scan_en and the
    smp_valid of u_ch0, u_ch2 and u_ch3)
    trig_top SCAN HOPS 4028, 23 with a hold buffer (0.6%)
    SETUP trig_top SS +42.7 ps

Against the release's targets:

.. list-table::
   :header-rows: 1

   * - Target
     - Required
     - Run of record
   * - Hold buffers in each partition instance
     - at most 1,506 (half of release 1.2's 3,013)
     - 1,257 (tree 954, global route 303, ECO 0)
   * - Partition scan hops with a hold buffer
     - at most 10%
     - 33 of 3,127 (1.1%)
   * - Top hold buffers
     - at most 851
     - 470 (tree 238, global route 232)
   * - Top setup at SS
     - at least +26.7 ps
     - +42.7 ps
   * - Partition's pins, pin order, outline, obstructions
     - unchanged
     - unchanged (``make pin-check``)
   * - View check
     - within 2 ps at every boundary path, both modes
     - at most +0.7 ps
   * - Flat timing
     - both modes, every boundary port positive in all four instances
     - pass; smallest port slack +17 ps (``u_ch1/smp_data`` hold at FF)

The whole design: 89,284 cells placed (23,400 in the top and 16,471 in each partition), 92.0% of the plan's estimate
of about 97,000, with 5,498 hold buffers among them (6.2%; release 1.2: 96,594 with 12,903, 13.4%). The fall comes
from the 7,405 hold buffers that this release removed; nothing was added to reach a size (see the plan's Sizes).

Against the first run, the partition keeps 122 more hold cells (1,257 against 1,135): global route's larger margin
places 303 where 44 stood, most of them at other logic (277), and the ECO none where 37 stood. Its setup at SS
rose from +54.5 to +110.4 ps, and the top's from +41.8 to +42.7 ps.
