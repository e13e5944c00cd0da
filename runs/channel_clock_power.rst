Partition clock tree and supply straps
======================================

Second pass of ``trig_channel`` (``make channel-final channel-views``, 8 threads), aimed at the three items that the
first sign-off run left open or measured badly: static drop at the queue, clock-pin slew at TT, and the spread of
register clock arrivals.

Causes
------

- Drop: the queue register file (8.36 um wide) sat under one VDD and one VSS strap of the 5.4 um M5 pitch, while the
  histogram banks had two of each. Each register file draws about a third of the partition's power, and the
  queue's 10.2 mV was the worst point (1.46%).
- Slew: each register file's ``rclk`` and ``wclk`` had been hung on an existing leaf net, up to 24.6 um from its
  driver. The extra wire slowed those leaves' flops to 88.6 ps at TT.
- Spread: the tree builder gives each of the 71 clock gates a small tree of its own, and those registers arrived
  up to 45 ps ahead of the free register tree. The SS mean also read 193.6 ps in the flow's final report, with both
  repair corners loaded, against 241.3 ps at sign-off; the top had balanced its trunk on the lower figure.

Fixes
-----

- ``flow/openroad/channel_pdn.tcl``: the register files' macro grid has its own M5 straps at 2.16 um (four of each
  net over each macro), joined to M4 below and M6 above.
- ``flow/openroad/cts.tcl``: each register file gets a buffer of its own beside its clock pins, fed from the net
  that feeds the nearest leaf buffer::

      CTS u_xpath.u_queue.u_store.u_macro clock pins on their own BUFx8_ASAP7_75t_L at 132.1 36.5, fed from clknet_2_3_0_clk_regs

- ``flow/openroad/levels.tcl``: delay buffers ahead of each clock gate's clock pin bring its registers' mean within
  8 ps of the free registers' mean::

      GATES clk 71 gates, 56 delay buffers, free registers 263.1 ps, gated means 255.3 to 275.6 ps

- ``flow/openroad/timing_model.tcl``: each view's session also writes that corner's mean register latency
  (``trig_channel_clock_SS.txt``, 245.3 ps for ``clk`` from the pin without a driver), and the top balances on it.

Synthesis gave 13,841 cells in this pass against 13,714 before, with the same 3,132 flops. The only RTL change
between the two was the assertions' arming register, which synthesis removes, so ABC's result moved with the
elaborated netlist's order. The floorplan follows the synthesized area, and the outline grew from 148.878 to
149.526 um.

Results
-------

Tree estimate after CTS, SS, placement parasitics:

.. list-table::
   :header-rows: 1

   * - Tree
     - ``clk`` min / mean / max (ps)
     - Spread (ps)
   * - first pass
     - 215.9 / 245.9 / 278.8
     - 62.9
   * - register files on their own buffers
     - 215.9 / 245.9 / 278.8
     - 62.9
   * - and gated branches balanced
     - 252.7 / 264.9 / 293.0
     - 40.2

``-balance_levels`` on ``clock_tree_synthesis`` gave exactly the same tree as without it, so it is not used.

Sign-off (``signoff run signoff/trig_channel.toml``, first sign-off run against this pass):

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass
     - This pass
   * - static drop (VDD / VSS)
     - 1.46% / 1.46%
     - 0.53% / 0.49%, at the queue
   * - clock-pin slew at TT
     - 88.6 ps, 25 pins over 60 ps
     - 31.6 ps
   * - register clock skew (``clock_skew_ns``)
     - 82 ps
     - 33.3 ps
   * - port register skew, SS
     - 20.5 ps
     - 8.4 ps
   * - mean ``clk`` latency, SS / TT / FF
     - 241.3 / 178.1 / 141.7 ps
     - 259.0 / 190.7 / 151.5 ps
   * - setup WNS, func SS
     - +119.8 ps
     - +163.7 ps
   * - hold WNS, func FF
     - +1.5 ps
     - +0.7 ps
   * - utilization
     - 62.1%
     - 61.7%
   * - power at TT
     - 27.6 mW
     - 27.6 mW

That run failed ``electrical`` on one pin: ``_15016_/Y 23.73 fF (at most 23.04)``, an ``AOI21x1`` that drives a
91 um net to one buffer. The flow's placement and global-route estimates had kept it under the limit. It also
failed ``record`` for the changed setup slack and wire length, and the pending rows for drop and slew had nothing
left under them. The capacitance miss is taken up by the routed-database ECO in the next record.
