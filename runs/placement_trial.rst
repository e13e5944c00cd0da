Placement trial
===============

First placement of both levels from the complete RTL, with the flow's own scripts. From an empty ``build/flow``,
``make -j2 place views pictures check`` took 5 min 13 s. The partition went through synthesis, floorplan, power grid,
global placement, ``repair_design``, timing-driven placement, legalization and detailed placement, and its abstract
and its SS, TT and FF timing models were written. The top was then placed with those views. Timing is at SS with the
SDC's derates and uncertainty, ideal clocks and placement parasitics. The register files have a typical view only,
so paths through them are estimates. The spine RTL was still changing during the trial, so the top's figures are
those of the last run.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells, synthesized
     - Cells, placed
     - Outline (um)
     - Utilization
     - WNS (ps)
     - TNS (ps)
     - SLVT
     - Run time (s)
   * - ``trig_channel``
     - 13,714
     - 14,210
     - 148.88 x 39.96
     - 51.4% (55.2% with scan room)
     - +140.2
     - 0
     - 0.0%
     - 11 synthesis, 16 floorplan and grid, 51 placement, 22 views
   * - ``trig_top``
     - 19,022 (spine)
     - 20,808
     - 723.17 x 53.46
     - spine region 51%
     - +90.2
     - 0
     - 0.0%
     - 15 synthesis, 34 floorplan and grid, 151 placement

Placed cells exclude taps (994 in the partition, 2,548 at the top) and include the buffers that repair and placement
added (505 and 1,789). The partition has 3,132 flops and 71 clock gates, the spine 4,033 flops and 56 gates.

Size against the plan
---------------------

The partition places at 14,210 cells against the plan's 21,000, and the spine at 20,808 against 13,000 to 16,500.
As placed, the four partitions and the spine make 77,648 cells against the 97,000 of the requirements. The partition
outline follows from its area and is 148.88 x 39.96 um, close to the planned 159 x 40 um, because scan room and the
track alignment of the banks take the height to 140 rows. The spine region is 105.0 um wide against the planned 60 to
80 um, which puts the die at 723.17 um, inside the planned 720 to 740 um.

Spine logic in the channels
---------------------------

The first top placement filled the west channel to 51%, with 416 of the spine's flops beside the record pins of
``u_ch0``, although the channels are meant for routing and repeaters only. Global placement pulls registers toward
the partition pins that feed them, and nothing kept them in the spine region. We added soft placement blockages over
both channels, the corridor above the partitions and the margin below them. Repair buffers can still stand there.
Both runs below placed the same netlist, from the spine RTL of an hour before the final run.

.. list-table::
   :header-rows: 1

   * - Top placement
     - West channel
     - East channel
     - Corridor
     - Spine region
     - WNS (ps)
   * - without blockages
     - 51%
     - 5%
     - 9%
     - 44%
     - +50.2
   * - with soft blockages
     - 3%
     - 4%
     - 7%
     - 51%
     - +80.0

Timing
------

Both levels meet setup at SS before the clock tree. The worst paths are::

    trig_channel  u_xpath.interp[0].u_interp.remainder[12] -> remainder[33]              16 cells             slack 140.2
    trig_top      u_spine.u_event.remaining_low_q[2] -> remaining_low_q[8]                 14 cells             slack 90.2

The top's worst stage is the event stage of the spine, which closes holdoff and the earliest select in one cycle
(arrival 872 ps). Its 90 ps are what the clock tree, routing and the scan multiplexers (about 18 ps in ASAP7) may
take. The records leave the partition 126 ps after the clock against an inside budget of 370 ps, and ``rec_credit``
reaches its flop 56 ps after the pin.

Checks
------

``signoff run --early`` passes (PARTIAL) on both placed levels, and ``--only lock,design,bench`` passes on the top
(``bench_samples_per_cycle=64``). ``scripts/check_floorplan.py`` passes on both levels (879 and 1,997 items). With
``clk`` moved to the south edge of a copy of the placed partition it fails::

    FAIL clk at the middle of the north edge
    trig_channel: 878 checks passed, 1 failed

Not run yet: scan insertion, clock trees, hold repair, routing, IR drop and the full sign-off runs. The scan outputs
of the partitions are tied low in the RTL, so the top's ``scan_out`` has no path yet.
