Top second pass
===============

``trig_top`` on the partition that passes sign-off (``make top-final``, 8 threads), with four changes from the
first pass.

Level balance
-------------

The partition's mean ``clk`` latency is now read from its SS view's own session (245.3 ps from the pin, against
193.6 ps from the flow's final report with both corners loaded). The first balance on it moved the spine and the
branches in turn at a fixed 10 ps tolerance. A ``BUFx4`` ahead of the spine's tree adds about 26 ps, more than twice
the tolerance, so the two sides chased each other: 15 spine buffers and 6 on each far branch, and a latency of
648 ps where 490 would do::

    LEVELS clk spine registers 648.0 ps
    LEVELS clk u_ch0 registers 642.3 ps
    LEVELS clk balanced in 25 rounds

A second version stopped each side once the gap fell below half of the last step. The first spine buffer drives the
whole spine tree and made a step of about 78 ps, so the spine stopped 39 ps early against the far partitions::

    LEVELS clk spine registers 474.4 ps
    LEVELS clk u_ch0 registers 513.6 ps

``balance_levels`` now delays the spine until it is within the 10 ps tolerance of the latest partition, then each
early branch while the gap exceeds half of the last step, and never goes back::

    LEVELS clk spine registers 497.1 ps
    LEVELS clk u_ch2 registers 503.3 ps
    LEVELS clk u_ch0 registers 504.6 ps
    LEVELS clk u_ch3 registers 501.7 ps
    LEVELS clk u_ch1 registers 505.5 ps
    LEVELS clk 13 delay buffers

The spine's own clock gates are balanced the same way as the partition's (24 delay buffers, gated means 260.5 to
284.8 ps against 268.5 ps for the free registers). At SS after the tree the top's registers lie from 486.7 to
521.6 ps (mean 502.0 ps), and the partitions' means within 8.4 ps of the spine's. ``ring_clk`` came out worse
balanced (spine 314.9 ps, partitions 303.5 to 344.5 ps), because the first branch buffer of a far partition
overshot by more than the estimate of its step; at 100 MHz this is left as it is.

Margin under the partitions
---------------------------

The detailed route of the second version did not converge::

    [INFO DRT-0199]   Number of violations = 27640.     (iteration 0; the first pass had 15,729)
    Short                0  10621    599   2222 ...
    [INFO DRT-0199]   Number of violations = 18658.     (iteration 1; the first pass had 2,985)

Most were M2 shorts. Hold repair at global route had put 2,054 buffers in the 2.16 um margin under the partitions
(eight rows), all on the sample inputs, against 1,167 in a trial on the earlier partition views, beside the 772
fixed input buffers. By cell area the margin is only about 19% full, but every sample net runs from its port up
through its buffers to the partition pin above, 193 nets under each partition, and their jogs share the margin's
M2 and M3 tracks. With the partitions clocked 39 ps late, each sample input also needed more hold delay.

The next run had both the balance fix and a margin of 3.24 um (twelve rows, die height 54.54 um). It put 1,905
hold buffers in the margin, and the router's first iteration left 10,259 violations. These two runs do not tell the
share of each change.

The partition's FF latency relative to its SS latency is larger than the spine's, since the trunk and the spine's
delay chain scale differently between corners, and the balance is made at SS only. So at FF the partitions' flops
are clocked up to 21 ps after the spine's mean (flat timing below), and each sample input needs a few ps of hold
delay at the top.

Routing settings
----------------

- Global-route adjustment 0.5 on M2, 0.35 on M3, 0.25 on M4 and 0.15 on M5 to M7 (was 0.25 on all). The first
  pass's router markers were mostly end-of-line keep-outs and shorts on M2 while M5 to M7 stayed nearly empty.
  In a trial on the earlier views, 60% of the router's first iteration left 4,961 violations against 8,030 before.
- ``electrical_margin`` 15: ``repair_design`` at global route keeps 15% off the capacitance and slew limits, since
  the partition showed extracted wires above the global-route estimate.

Timing in the flow
------------------

.. list-table::
   :header-rows: 1

   * - Step
     - SS setup WNS / TNS (ps)
     - SS hold WNS (ps)
     - FF setup WNS (ps)
     - FF hold WNS / TNS (ps)
   * - after the tree
     - -229.3 / -758.5
     - -60.6
     - -54.6
     - -42.1 / -3,641
   * - after repair (1,744 hold buffers)
     - -49.5 / -86.5
     - +9.7
     - +56.5
     - +4.4 / 0
   * - global route
     - -34.1 / -125.0
     - +6.6
     - +64.5
     - -38.9 / -11,903
   * - global route, repaired (1,836 hold buffers)
     - -8.9 / -9.3
     - +10.0
     - +100.2
     - +5.0 / 0

The setup misses after the tree are the scan outputs of the far partitions, which the flow's mode times at the
functional period against the 40% output budget of a top port about 300 um away.

Global route: no overflow (M2 39.5%, M3 23.2%, M4 36.1%, M5 5.5%, M6 20.3%, M7 0.2%).

Routing and final stage
-----------------------

Detailed route: 10,259, 1,924, 1,761, 114, 20 and 0 violations in six iterations, 48 minutes on 8 threads
(``top-route: done in 2867 s``), 253,641 um of wire and 300,227 vias. The ``eco-nets`` stage listed 52 pins within
5% of a slew limit and none near a capacitance limit. 43 of them are the inputs of the first buffer on a far
partition's ``rec_data`` or ``ring_out`` bit, for example::

    Driver pins
     u_ch3/rec_data[6] output (trig_channel) 0.1 (571, 25)
    Load pins
     place4758/A input (BUFx3_ASAP7_75t_L) 0.4-0.6 (721, 20)

The channels and the corridor carry soft blockages, but the 2.16 um strips at the die's west and east ends do not,
so placement drew those buffers out to the die's edge, 150 um the wrong way, and the wire back to the spine passes
over the partition. A buffer beside the driver does not mend that, so the top has no ECO stage in this pass; the
strips need the same blockage in the next placement. The final stage then gave (flow mode, both repair corners)::

    TIMING final SS setup WNS -5.5 TNS -6.4 ps, hold WNS 9.7 TNS 0.0 ps
    TIMING final FF setup WNS 101.9 TNS 0.0 ps, hold WNS -0.1 TNS -0.1 ps
    LIMITS max_slew: worst slack -136.69, 45 pins within 0% of the limit

Sign-off
--------

``signoff run signoff/trig_top.toml --record`` (8 jobs, while the partition was being rebuilt beside it)::

    SIGNOFF FAIL trig_top (not signed off): 24 passed; failed: mutants, crossings, ir, slack; open: electrical

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup -0.9 ps (``trg_event[10]`` to ``u_spine.u_event.remaining_carry_q``) and output setup -7.4 ps
       (``u_ch3/scan_out[3]`` to ``scan_out[18]``), func SS; hold +1.6 ps at FF; shift setup +5,226 ps
   * - ir
     - VDD 2.12% (14.8 mV) at ``u_ch1``'s supply; VSS 8.43% (59 mV) on the rail at y = 3.24 um under ``u_ch3``,
       where the VSS M5 straps of the margin stop at y = 2.72 um and leave that rail without a via
   * - electrical
     - 45 pins over the 320 ps slew limit at SS, 14 at TT and 7 at FF, worst 456.7 ps (pending)
   * - mutants
     - 25 of 30 (83.3%, bar 85%) and 17 of 20. Survivor #31 changes no output, but neither the equivalence
       proof nor the set-aside analysis finished within its CPU limit, here nor in four further runs of the check
       alone on an idle machine (one with ``patience = 8``, which does not raise that limit); now pending
   * - crossings
     - ``rst_n`` and ``ring_rst_n`` into the partitions' pins had no entry; with two ``other`` entries a
       ``--only crossings`` run passes
   * - clocks
     - latency 491.0 ps (SS mean), skew 38.6 ps, port skew 10.1 ps, TT clock slew 35.6 ps
   * - power
     - 119.9 mW at TT, of which 110.5 mW the four partitions
   * - placement, routing, drc, lvs
     - 25,964 cells in the top (97,812 with the partitions), 0 router violations, 0 DRC beyond the stock markers,
       LVS pass
   * - levels, gatesim, bench, coverage
     - pass; coverage 98.5% lines, 95.5% branches

Flat timing
-----------

``scripts/flat_timing.py`` on both levels' sign-off netlists and parasitics, all four instances:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS / TNS (ps)
     - Hold WNS / TNS (ps)
   * - func SS
     - -1 / -1
     - +4 / 0
   * - func FF
     - +119 / 0
     - -8 / -268
   * - shift SS
     - +5,264 / 0
     - +4 / 0
   * - shift FF
     - +5,418 / 0
     - -8 / -268

The hold misses are on ``rec_data`` from ``u_ch1`` and ``u_ch2``, 52 bits in each mode, where the top's sign-off on
the partition's views read +1.6 ps. Register clock arrival by level (ns):

.. list-table::
   :header-rows: 1

   * - Corner
     - spine
     - ``u_ch0``
     - ``u_ch1``
     - ``u_ch2``
     - ``u_ch3``
   * - SS, min / mean / max
     - 0.473 / 0.491 / 0.512
     - 0.476 / 0.489 / 0.536
     - 0.471 / 0.484 / 0.531
     - 0.480 / 0.493 / 0.539
     - 0.478 / 0.492 / 0.538
   * - FF, min / mean / max
     - 0.267 / 0.279 / 0.293
     - 0.288 / 0.297 / 0.332
     - 0.272 / 0.281 / 0.316
     - 0.277 / 0.286 / 0.321
     - 0.292 / 0.300 / 0.335

At SS the level means lie within 9 ps of each other, and every register within 19 ps before and 49 ps after the
common mean of 490 ps; the late ones are a few gated groups inside the partitions. At FF the far partitions run
18 to 21 ps after the spine. The boundary table before the rebudget is ``build/own/flat_timing/boundary.txt``;
its summary is in the README.

After these stages ran, the comment on ``south_margin`` in the top's settings was corrected (it said three rows,
not twelve). The stage hashes cover the settings file, so ``make`` would build the top again from the floorplan;
the values are the same.
