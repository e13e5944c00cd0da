Release 1.3: the partition's hold buffers and the top's setup, counted and traced to their causes
=================================================================================================

What was read: the databases of release 1.2's run of record (commit ``ebe1825``, ``runs/hold_run.rst``), in its build
folder. Its partition databases are byte-identical to release 1.1's. Four stages of the partition were read: the tree
before its repair (``4_1_cts.odb``), the tree's repair (``4_2_repair.odb``), global route (``5_1_grt.odb``) and the
final database (``6_final.odb``, with the parasitics that its sign-off extracted). The trial of release 1.2's fixes on
the partition (its placement, tree, repair and global route at two threads, ``runs/hold_causes.rst``) was read the
same way. Everything here was read before the flow was changed for this release.

The scripts, extended for the partition:

- ``scripts/hold_buffers.tcl`` classes each chain of ``holdN`` cells by where it ends, through plain buffers: a scan
  input, an SRAM pin (by pin group), a clock gate's enable or a partition pin. A chain that ends at other logic is
  classed by where it starts, back through buffers: an input port (by port group), an SRAM output, a partition output
  or a register (flop to flop). With the lists of earlier stages it gives each buffer the stage that inserted it.
- ``scripts/hold_paths.tcl`` and ``scripts/hold_causes.py`` now read the SRAMs' ``rclk`` and ``wclk`` pins and class
  the partition's endpoints the same way.
- ``make hold-report`` runs them on both levels. On release 1.2's build it fails, as it should: 3,013 partition
  buffers against at most 1,506, 21.1% of the partition's scan hops against at most 10%, and the top's setup at SS
  +17.9 ps against at least +26.7 ps (log kept beside the build, ``records/hold_report_1_2_by_1_3.log``).

Count
-----

Hold buffers in each partition instance, by class and by the stage that inserted them (release 1.2; the routed ECO
inserts none, since the partition's ECO only buffers drivers near their limits):

.. list-table::
   :header-rows: 1

   * - Class
     - Tree repair
     - Global route
     - Final
   * - scan inputs
     - 881
     - 106
     - 987
   * - sample inputs (``smp_data`` 928, ``smp_valid`` 3)
     - 931
     - 0
     - 931
   * - other input ports (``rec_credit`` 2, ``timebase_align`` 2, ``scan_en`` 2)
     - 5
     - 1
     - 6
   * - SRAM pins (``wdata_in`` 212, ``waddr_in`` 41, ``raddr_in`` 34, ``ren_in`` 7, ``wen_in`` 3, ``wmask_in`` 3)
     - 300
     - 0
     - 300
   * - clock-gate enables
     - 0
     - 0
     - 0
   * - other logic, flop to flop (none starts at an SRAM output)
     - 687
     - 102
     - 789
   * - all
     - 2,804
     - 209
     - 3,013

That is 16.5% of the partition's 18,216 cells, and 12,052 cells over the four instances. Of the 3,127 hops of its five
chains, 659 (21.1%) carry a hold buffer on the final database.

The partition's clock leaves its ``clk`` pin on three branches, which share nothing but the pin: a chain of five delay
buffers ahead of the free-running register tree (``clk_regs``), the gate tree (``clkbuf_0_clk``), whose leaves feed
71 clock gates, each with its own three-level subtree, and the SRAMs' clock buffers.

Scan hops
---------

Every hop of the five chains was read at FF on the tree before its repair. Chain 1 is listed in full in
``runs/hold_chain_1_partition.csv``; chains 0, 2 and 3 give the same picture. By the number of buffers from the
capture leaf up to the common buffer (0: both flops on one leaf; 9: the pin is the only common point):

::

    chain 1   levels  hops  |skew|  derate  below common  data  hold time  uncertainty  slack median  min    under 5 ps
              0        266    0.0     0.1        0.4      29.9     4.5        8.0         +17.0     +15.1      0
              1        100    0.2     3.1       21.3      30.2     4.9        8.0         +14.9     +10.9      0
              2          1    1.1     5.8       43.7      44.7     4.6        8.1         +25.1     +25.1      0
              3         22    0.6     7.5       50.3      29.9     4.6        8.0         +10.7      +4.7      1
              4         63    1.7     9.3       62.7      31.6     4.4        8.0         +12.8      -1.0      6
              5         50    5.8    13.7       92.3      37.4     4.2        8.0         +13.7      -5.7     12
              6        122    3.6    14.6      101.3      29.2     5.0        8.0          +1.4      -5.8     95
              7         71    3.3    18.4      132.9      29.4     5.0        8.0          +0.8      -8.1     53
              8         26    8.7    20.1      141.1      30.3     5.0        8.0          +1.6     -13.9     16
              9         45    6.4    20.8          -      31.8     5.0        8.0          -3.3     -17.2     35

(times in ps, medians unless marked; the first hop, from the ``scan_in`` port at a zero input delay from the
registers' mean arrival, is left out: -27.3 ps.)

- Over the five chains, 610 hops are under the margin before repair: the five first hops and 605 from flop to flop.
  None of the 605 fails from the hop itself. The data
  delay of 28 to 48 ps covers the SI hold time (3.5 to 7.0 ps), the 8 ps uncertainty and the 5 ps margin.
- Every hop under the margin crosses leaves whose common buffer lies three or more levels up, most of them six to nine
  (the gate tree's root, or only the pin). The tree below the common point is 55 to 143 ps at FF, and its derates
  leave 8.1 to 22.1 ps on the check after pessimism removal. The skew between launch and capture is -8.2 to +19.6 ps
  (median +3.1 ps).
- 1,359 of the 3,122 flop-to-flop hops (43.5%) stay on one leaf, and the least slack among them is +14.5 ps. The
  chains are stitched by location before the tree, as the top's were until release 1.2.

Cause: as at the top in release 1.2, consecutive flops of a chain sit on unrelated leaves, mostly in different clock
gates' subtrees, and the derates on the unshared tree below their common point break the hold check.

Sample inputs and the other input ports
---------------------------------------

192 sample inputs are under the margin before repair (``smp_data`` into ``u_hist.u_update``: 128 ``lane_bin`` and 64
``word_data`` registers), at a median of -34.1 ps. Each counts from the budget's minimum input delay, 10 ps before the
registers' mean arrival, and is captured on the free-running register tree at +3.4 ps from that mean (midpoints).
The 5% late derate on the 172 ps capture clock path, the hold time (about 6.8 ps), the 8 ps uncertainty and the 5 ps
margin add up to 43.5 ps that the input buffer's 11 ps does not cover. The repair closes that with BUFx2 cells, 11 ps
each at FF: 928 of them, 4.8 an input. ``smp_valid``, ``rec_credit``, ``timebase_align`` and ``scan_en`` pass more
logic before their first flop and need one or two.

Cause: the budget's minimum input delay, met with the smallest buffer, one 11 ps step at a time.

SRAM pins
---------

246 SRAM inputs are under the margin before repair, at a median of -38.6 ps. 233 of them share only the ``clk`` pin
with their launch flop, since the SRAMs' clock buffers and the register trees leave the pin separately. The SRAM is
clocked 32.5 ps after the launch flop (median), the derates leave 21.8 ps, and the typical-only view asks 50 ps of hold
time. 73 of the 246 fail from the path itself (data under 63 ps); the rest fail from the clocks. That is 300 buffers.

Cause: the view's 50 ps of hold time, and an SRAM clock that shares no buffer with the registers that write it.

Other logic
-----------

412 endpoints outside the chains, the ports and the SRAMs are under the margin before repair. All run from flop to
flop; none starts at a port or an SRAM output, and no clock gate's enable is among them. All pass at zero margin and
miss only the flow's 5 ps hold margin: their slack is +1.4 to +2.8 ps (medians by branch point). Where launch and
capture branch:

::

    common point            endpoints  skew at FF  derate  below common  data  hold time  slack
    clkbuf_0_clk (gate root)      189        +3.1    18.4        134.9    35.4       4.9   +1.4
    clkbuf_leaf_15_clk            190        +6.5    14.1        100.8    35.4       4.9   +2.4
    delaybuf_6_clk                 28        +7.2    13.8        102.3    35.3       4.3   +1.7
    the clk pin only                5       +10.7    21.3            -    48.8       5.0   +2.9

(ps, medians.) Launch and capture sit under different clock gates, the pipeline stages' gates of the lane datapath
(``u_xpath.u_compare``, ``u_xpath.u_arming``, ``u_xpath.u_select`` and the rest). Each gate's subtree spans the
datapath, and the gates hang from different leaves of the gate tree, or from one leaf (``clkbuf_leaf_15_clk``) through
the delay buffers that balance the gated branches. So 100 to 135 ps of clock path lies below the common point, and
its derates leave 14 to 18 ps on a check whose data delay is 35 ps.

Cause: flops that exchange data under different clock gates share only the gate tree's root or one of its leaves.

The trial's 1,037
-----------------

Release 1.2's chain order and delay cells, tried on the partition's placement, left 1,037 buffers at global route:

- 19 at scan inputs (16 at the tree's repair). Before repair, 16 hops were under the margin (4 of them first hops),
  against 610.
- 357 at the sample inputs (``smp_data`` 355, ``smp_valid`` 2) in place of 931: 1.85 cells an input, since one HB4
  cell gives 28 ps at FF in place of a BUFx2's 11 ps.
- 91 at SRAM pins in place of 300.
- 567 at other logic, flop to flop, in place of 789. Before repair, 366 endpoints were under the margin, with the same
  branch points (gate root 175, ``clkbuf_leaf_15_clk`` 153).
- 3 at the other input ports.

So the trial's 1,018 outside the chains are the sample inputs' budget (357), the clock-gate groups' derates (567),
the SRAMs' hold time (91) and three port inputs.

The top's setup at SS
---------------------

Release 1.2's two worst setup paths at SS are +17.9 ps (``u_spine.u_event.remaining_low_q[0]`` to ``trg_event[0]``)
and +21.1 ps (``trg_event[10]`` to ``u_spine.u_event.remaining_carry_q``); the next is +29.9 ps. Their launch flops'
QN carry 4.06 and 4.02 fF, where release 1.1 had 1.58 and 3.62 fF: release 1.2's chain order gave the first a farther
scan input (``runs/hold_run.rst``).

The same paths read on release 1.2's global-route database, with the flow's estimate after its repair: +36.1 and
+42.1 ps. Stage by stage, the extraction is slower on nearly every one of the 18 stages, by 0.1 to 6.1 ps (+20 ps in
all on the first path, +2.7 ps of it at the QN). The clock paths differ by 4 ps. So the repair left both paths near its
30 ps margin on the estimate, and the extraction took 18 and 21 ps of that.

Cause: the wire estimate before routing reads long logic paths about 1 ps a stage too fast, against a repair margin of
30 ps; and the scan load on a near-critical flop's QN, which the repair has to win back elsewhere.

Fixes chosen
------------

Each was judged at the tree and global route on release 1.2's placements (partition at four threads, top at eight,
the top on release 1.2's partition views):

- **Partition: chains stitched again along the tree, and HB delay cells for hold repair** (``flow/settings/trig_channel.tcl``,
  as the top has since release 1.2). For the scan hops and the sample inputs. Global route: 1,088 buffers (1,034 at
  the tree's repair, 54 at global route): 19 at scan inputs, 359 at ``smp_data``, 606 at other logic, 99 at SRAM pins,
  5 at other ports. Setup at SS before the tree's repair fell from +165.7 to +120.6 ps with the new chain order, and
  to +57.0 ps after it, since the delay cells are slow at SS; +32.8 ps at global route, against the repair's 10 ps
  margin.
- **The delay-cell switch in every hold repair**: the routed ECO (``flow/openroad/eco.tcl``) now calls the same
  ``repair_hold`` as the tree's repair and global route.
- **Top: the scan load of near-critical flops behind a buffer** (``isolate_scan_loads`` in
  ``flow/openroad/scan_order.tcl``, at the tree stage after the chain order). A flop whose QN setup slack at SS is under
  80 ps there drives its next scan input through a BUFx2 beside it. 44 flops on release 1.2's placement; every hop
  stays where it is.
- **Top: 50 ps of setup margin in the repairs before routing** (``flow/settings/trig_top.tcl``), release 1.2's 30 ps and
  the 21 ps that the extraction took from its worst paths. Global route after repair: setup +51.5 ps at SS in place of
  +30.7, 844 hold buffers (288 and 556); with the 30 ps margin the same trial took 852.

Not chosen in this release:

- A partition tree that hangs the datapath's clock gates from one net. The 567 flop-to-flop buffers miss the 5 ps
  margin by 2.2 to 3.6 ps (medians), and a common gate net would still leave each gate's own subtree (60 to 100 ps)
  below the common point. It was not tried, since the first fix alone meets the target.
- One delay cell at each sample input's first flop in place of the repair's choice: the repair with HB cells already
  gives 1.85 cells an input against the 43.5 ps it needs, and one HB4 gives 28 ps.

The routed trial of these fixes, the three faults that it found (the partition's ECO route, an SRAM input's hold at
sign-off, and a functional load that the top's chain order moved) and their fixes are in ``runs/trial_1_3.rst``.
