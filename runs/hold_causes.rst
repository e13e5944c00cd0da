Release 1.2: the top's hold buffers, counted and traced to their causes
======================================================================

What was read: the databases of release 1.1's run of record (commit ``e27503d``, ``runs/model_run.rst``), in its
build folder, at three stages of the top: the tree before its repair (``4_1_cts.odb``), the tree's repair
(``4_2_repair.odb``) and the final database (``6_final.odb``, with the parasitics that its sign-off extracted). The
global-route estimate before that stage's repair was rebuilt from ``4_2_repair.odb`` by the flow's own global route.
The scripts:

- ``scripts/hold_buffers.tcl`` counts the cells named ``holdN`` (as ``repair_timing`` names them) by what each chain
  of them feeds. It now follows a chain through plain buffers, such as a sample port's input buffer, to the logic
  beyond. The totals are as before, but 1,439 buffers that the earlier count gave to other logic were ahead of the
  sample ports' input buffers and now count as sample inputs.
- ``scripts/hold_paths.tcl`` writes every endpoint whose hold slack at FF is under the flow's 5 ps margin, with both
  clock paths (OpenSTA's JSON report). It also writes every register clock pin's early and late arrival, the clock
  tree's buffers, and every hop of the chains named, whatever its slack. It loads SS and FF, as the flow's repair
  stages do.
- ``scripts/hold_causes.py`` splits each check into its parts: the launch and capture leaves, their skew (between
  the midpoints of each pin's early and late arrival), the derates' share left after pessimism removal, the delay
  below the common buffer, the data delay, the library hold time, the uncertainty and the slack. A check whose data
  delay covers its hold time, uncertainty and margin would pass with no skew and no derate: it fails from its
  clocks, not from the hop itself.
- ``make hold-report`` runs all three on a build and fails where the release's targets are missed. On release 1.1's
  build it fails, as it should: 4,264 buffers against at most 2,132, and 36.1% of scan hops against at most 10%.

Count
-----

Hold buffers in the top, by class and by the stage that inserted them (``hold_buffers.tcl`` on ``4_2_repair.odb``
and ``6_final.odb``; global route is the difference, since the final stage adds none):

.. list-table::
   :header-rows: 1

   * - Class
     - Tree repair
     - Global route
     - Final
   * - scan inputs of the spine's flops
     - 1,762
     - 176
     - 1,938
   * - sample inputs of the partitions (``u_ch0`` 663, ``u_ch1`` 179, ``u_ch2`` 218, ``u_ch3`` 870)
     - 41
     - 1,889
     - 1,930
   * - other logic
     - 344
     - 48
     - 392
   * - partition scan pins (``u_ch1/scan_en``, ``u_ch1/scan_in``)
     - 0
     - 4
     - 4
   * - all
     - 2,147
     - 2,117
     - 4,264

That is 15.7% of the top's 27,137 cells. Of the 4,028 hops of the top's three chains, 1,455 (36.1%) carry a hold
buffer on the final database.

Scan hops
---------

Every hop of chain 20 (clk, 1,985 flops) was read at FF on the tree before its repair. The full list is in
``runs/hold_chain_20.csv``. Chain 21 gives the same picture, and chain 22 (ring_clk, 58 flops) is the sample of a
small tree. By the number of buffers from the capture leaf up to the common buffer (0: both flops on one leaf):

::

    chain 20   levels  hops  |skew|  derate  below common  data  hold time  uncertainty  slack median  min    under 5 ps
               0        372    0.0     0.1        0.4      35.3     4.9        8.0         +22.2     +14.6      0
               1        227    0.4     3.4       23.6      38.5     4.8        8.0         +22.1      +7.9      0
               2         47    1.5     6.2       44.7      41.8     4.7        8.0         +23.4     +10.7      0
               3        274    0.8     8.6       57.4      28.5     4.8        8.0          +7.1      +3.7     17
               4        272    1.1    12.0       80.1      28.7     4.8        8.0          +4.2      -1.1    173
               5        156    9.6    14.2       97.9      29.3     4.9        8.0         +12.0      -9.9     11
               6        216    9.0    14.3      108.9      29.0     4.9        8.0          -6.4     -11.6    158
               7         66    3.9    18.4      134.8      31.8     4.9        8.0          +7.7      -5.8     23
               8        169    8.2    19.6      152.3      36.7     4.7        8.0         +11.8     -16.6     31
               9        185    6.1    19.8      161.9      31.5     4.9        8.0          -2.3     -17.4    149
    chain 21   0        342                                                                  +24.2     +14.7      0
               1 to 2   137                                                                            +12.0      0
               3 to 9  1505                                                                                     770
    chain 22   0         30    0.0     0.1        0.6      34.8     4.3        8.0         +22.6     +15.2      0
               1         27    0.1     2.9       20.1      36.0     4.2        8.0         +21.2     +15.8      0

(times in ps, medians unless marked; the first hop of each chain, from its ``scan_in`` port, is left out above:
-30.2, -49.8 and -22.8 ps, against a zero input delay from the registers' mean arrival and no common clock path.)

- No hop fails from the hop itself. The data delay, 28 to 46 ps (the clock-to-QN of an SDFHx1 and its wire), covers
  the SI hold time of about 5 ps, the 8 ps uncertainty and the 5 ps margin by 10 to 28 ps.
- Every hop under the margin crosses leaves whose common buffer lies three or more levels up. The tree below that
  buffer is 57 to 164 ps at FF, and its 5% early and late derates leave 8.6 to 19.8 ps on the check after pessimism
  removal. A gated branch against the free register tree adds up to 13 ps of skew. The worst hops run from an input
  unit's gated entry registers to a leaf of the free tree: skew +12.8 ps, derate share 19.9 ps, slack -17.4 ps.
- Only 19% of hops stay on one leaf (372 of 1,984 in chain 20, 342 in chain 21). The chains are stitched by location
  before the tree, in 2 um serpentine columns, while the tree builder's 491 leaves hold 8 flops on average. So a
  chain crosses to another leaf at four of five hops, and most crossings land in another branch of the tree.

Cause: the chains were ordered before the tree existed, so consecutive flops sit on unrelated leaves, and the
derates on the unshared tree below their common buffer break the hold check.

Other logic
-----------

Before the tree's repair, 268 endpoints outside the chains and the sample inputs were under the margin:

- 97 from flop to flop, nearly all from the input units' registers (``u_spine.g_input``) to ``crossing_offset`` and
  the merge. The common buffer is ``clkbuf_0_clk`` or ``clkbuf_1_0__f_clk``, about 142 ps above the flops at FF.
  Median skew +9.9 ps, derate share 17.9 ps, data 37.2 ps, slack -1.1 ps (least -7.8 ps). These paths fail from
  their clocks: 5% of a 142 ps branch on each side is 14 ps, and the gated entry registers add the skew.
- 128 from the inner partitions' outputs (``u_ch1/rec_data``, ``u_ch2/rec_data``) into the input units. The trunks
  and the spine's delay chain leave the ``clk`` port separately, so the port is the only common point and no
  pessimism is removed. The derate share is 29.6 ps (median), 5% of both the partition's path (trunk and the
  model's arc) and the spine's 316 ps tree. Slack -9.2 ps (least -14.4 ps).
- 43 from ports: ``ring_in_*`` into the ring node, at a zero input delay from the registers' mean arrival, least
  -37.9 ps.

Cause: launch and capture share little or none of the clock tree, so the derates below the branch point stay on the
check. For the partition outputs, the top's clock structure gives them no common path at all.

Sample inputs
-------------

A sample input runs from its port (zero input delay from the spine registers' mean arrival) through the port's
input buffer to a partition pin. The model's hold check counts from the partition's clk pin. Before the global-route
repair, at FF: 400 endpoints are under the margin with the constraints' 8 ps (median -16.0 ps), and 750 with the
19 ps that the stage gave the partitions' clock pins (median -18.5 ps).

The clock arrivals at FF that each estimate gives (ps, midpoint of early and late arrival):

::

                           tree stage      global route    extracted (sign-off)   global route minus extracted
    spine registers, mean     314.3            326.6              314.2                    +12.4
    u_ch0/clk                 175.9            207.0              175.5                    +31.5
    u_ch1/clk                 173.5            183.6              171.7                    +11.9
    u_ch2/clk                 172.8            186.1              181.1                     +5.0
    u_ch3/clk                 173.6            216.4              191.5                    +24.9

The port's launch follows the spine's mean, and the capture follows the partition's pin. So global route reads a
sample input's hold 19.1 ps (``u_ch0``) and 12.5 ps (``u_ch3``) worse than the extraction, and 0.5 ps (``u_ch1``)
and 7.4 ps (``u_ch2``) better. The trunk segments read about 12% slower at global route and about 10% faster at the
tree stage than extracted (``trunk_clk_u_ch3_*``: 18.7 ps a buffer and 6.4 ps a wire at global route, 16.4 to 18 and
3.5 to 5.8 ps extracted).

On the final database, by partition (ps; "without" subtracts the hold buffers' own delay on the path):

::

             inputs  hold buffers  slack median  least   without buffers: median  least
    u_ch0     193        663          +39.2      +35.3                   +6.4     -1.7
    u_ch1     193        179          +21.7      +15.4                  +12.1     +4.3
    u_ch2     193        218          +12.6       +8.2                   +2.1     -7.0
    u_ch3     193        870          +32.9      +28.1                  -10.4    -18.3

The same global route and repair of release 1.1's tree database, with the extra 11 ps left out and nothing else
changed, inserted 1,285 hold buffers in place of 2,117. Its sample inputs took 1,101 in place of 1,930 (``u_ch0``
439, ``u_ch1`` 7, ``u_ch2`` 14, ``u_ch3`` 641).

Causes, in order of size:

1. The 11 ps of extra uncertainty on all four partitions' pins: 829 buffers. It was set when the estimate read the
   spine late and ``u_ch2``'s trunk right. Against this extraction, only ``u_ch2`` (7.4 ps) and ``u_ch1`` (0.5 ps)
   need any of it.
2. Global route reads the outer partitions' hold 12.5 and 19.1 ps too poor, so their inputs are repaired for delay
   that the extracted wires already give. ``u_ch0`` ends with +35 ps or more behind 663 buffers, where it needed
   about 7 ps.
3. What the extraction still needs. ``u_ch2``'s and ``u_ch3``'s trunks read 8.3 and 17.9 ps early at the tree stage,
   where the levels are balanced, so at sign-off those partitions are clocked after the spine. Their inputs need up
   to 12 and 23 ps with the margin.

Each of these holds at FF; SS and TT keep 12.0 and 7.4 ps of hold on the final database (``runs/model_run.rst``).

Fixes tried at the tree and global route
----------------------------------------

Each trial started from release 1.1's placement (``3_place.odb``) or tree database, with the partition's release 1.1
views, four threads, both corners loaded as in the flow. Hold buffers by ``hold_buffers.tcl``:

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - After the tree's repair
     - After global route
   * - release 1.1
     - (run of record)
     - 2,147 (scan 1,762)
     - 4,264 (scan 1,938, sample 1,930, other 392)
   * - a1
     - chains stitched again along the tree after it is built
     - 435 (scan 22)
     - 2,510 (the global route added 2,075, nearly all at the sample inputs)
   * - a1 with delay cells
     - and HB1 to HB4 delay cells for hold repair alone
     - 288
     - (not routed)
   * - a2
     - a1, delay cells, and the partitions' extra uncertainty re-derived per partition
     - 288
     - 851 (scan 13, sample 601, other 236, partition scan pin 1)

Trial a2 was then routed (six threads): 0 router violations after the fifth pass, against 10,063 after the first
(10,120 in release 1.1's run). Its final stage read setup +17.9 ps at SS and hold +4.5 ps at FF, with 851 hold
buffers, and 13 of 4,028 scan hops (0.3%) carried one. Setup fell from release 1.1's +26.7 ps on the same path
group: ``trg_event[0]``, +31.1 ps there, now arrives 15.7 ps later.

- **Chains along the tree** (``flow/openroad/scan_order.tcl``, sourced by the tree stage of a level whose settings
  ask for it). Once the tree and the levels are built, each clock's chains are stitched again in the order of a walk
  down its tree from the clock port: the flops of one leaf nearest first, then the nearest subtree under the same
  buffer. The walk's flops are cut into the chains' equal shares, each given to the chain and direction that keep
  its ports nearest its ends, and the chains keep their clocks and ports. On a1's tree, 1,754 of chain 20's hops
  (88%) stay on one leaf and 203 move to a sibling leaf; 4 of 1,985 hops are under the margin against 563. The
  chains' wire grows from 2,808 and 2,895 um to 6,129 and 7,882 um (chain 22: 906 to 90 um).
- **Delay cells** (``flow/openroad/hold_cells.tcl``): the sample inputs need 5 to 30 ps and the other logic 5 to
  20 ps, which a BUFx2 (11 ps at FF) gives only in a chain. HB1xp67 to HB4xp67 (10 to 28 ps at FF) are freed while
  ``repair_timing -hold`` runs and barred again after it, so setup repair and sizing never pick them. The tree's
  repair took 288 cells for the endpoints that needed 435 buffers.
- **Uncertainty re-derived** (``flow/settings/trig_top.tcl``): each partition's pins get the shortfall that the
  table above shows, with 2 ps to spare: ``u_ch1`` 11 ps, ``u_ch2`` 18 ps, the outer partitions the constraints' 8 ps.

Not tried in this release, with what the reading above gives for them:

- A clock structure with a common path between the partitions and the spine. The partition outputs' 128 endpoints
  carry 29.6 ps of derate share with no common point, and a common buffer chain ahead of the split would remove
  5% of its length from each side. Their repair took most of the 236 buffers left in the other logic at a2.
- Trunks whose extraction matches the estimates (a non-default rule on the trunk nets, whose neighbours in the
  corridor run at minimum pitch). That would take the over-repair of the outer partitions' inputs, and the late
  clocking of ``u_ch2`` and ``u_ch3`` at sign-off, at their cause.
- The partition: its final database holds 3,013 hold buffers (987 at scan inputs, 2,026 at other logic) in each of
  four instances. A trial of the same chain order and delay cells on its release 1.1 placement (tree, its repair
  and global route, two threads) took 1,037 in place of 3,013: 19 at scan inputs and 1,018 at other logic. Over
  four instances that would be about 7,900 cells fewer. The partition stays as released in 1.2, so this waits for
  a later release. ``tests/scan_order/run.tcl`` reads the partition's chains at 46.8% of hops on one leaf as
  stitched by location, and 89.0% along the tree.

Repeatability (review row C18)
------------------------------

The tree stage now orders the partitions by name. Two runs of it from the same placement at four threads wrote the
same database: ``57cf80eb7149e473ac2210b1e11f4efe`` for ``4_1_cts.odb`` in trials a1 and a1b.

The chain check on a database after the tree
--------------------------------------------

The tree stage moves the chains, so the floorplan check's chain part now also runs on the final database
(``check_floorplan.py trig_top DATABASE --chains``, in ``make own-checks``). On a2's global-route database it
passed: chains 20 and 21 with 1,985 flops each, chain 22 with 58, 17 checks. On a copy with one flop's scan input
left open it failed: ``FAIL chain 21 ends at scan_out[21]``, ``FAIL every scan flop on exactly one chain (1259 are
not)``, ``FAIL chains on clk balanced ([1985, 726])``.
