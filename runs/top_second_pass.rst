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

``balance_levels`` now delays the spine until it reaches the latest partition, then each early branch while the gap
exceeds half of the last step, and never goes back::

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

The first detailed route of this pass did not converge::

    [INFO DRT-0199]   Number of violations = 27640.     (iteration 0; the first pass had 15,729)
    Short                0  10621    599   2222 ...
    [INFO DRT-0199]   Number of violations = 18658.     (iteration 1; the first pass had 2,985)

Most were M2 shorts. Hold repair at global route had put 2,054 buffers in the two-row margin under the partitions,
on the sample inputs (against 1,167 in a trial on the earlier partition views), beside the 772 fixed input buffers.
With about 3,600 cells the two rows were about 87% full. The margin is now three rows (``south_margin`` 3.24 um, die
height 54.54 um), which puts it at about 64%, and the router's first iteration left 10,259 violations.

The partition's FF latency relative to its SS latency is larger than the spine's, since the trunk and the spine's
delay chain scale differently between corners, and the balance is made at SS only. So at FF the partitions' flops
are clocked a little after the spine's mean, and each sample input needs a few ps of hold delay at the top.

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
