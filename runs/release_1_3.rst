Release 1.3: clean runs
=======================

The clean runs of release 1.3, each ``make -j 2 signoff THREADS=8`` from a new clone with an empty build folder and
no change to the checkout during the run. The causes and the flow changes are in ``runs/hold_causes_1_3.rst``, the
routed trial in ``runs/trial_1_3.rst``. No run of record has passed yet, so release 1.2 stays the signed-off release.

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

The same command at ``c84d282``, started at 03:08. The partition's tree repair inserted 954 hold cells (809 in the
first run; the cause of the difference has not been read), global route 63, with no overflow; setup +100.1 ps at SS at global route. Its detailed route took 1,721 s (1,259 s in the first run, beside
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

The top, the views and the sign-off of that partition have not been run. The next clean run carries this change.
