Top routing
===========

First pass of ``trig_top`` on the routed partition's views (``make top-final``, 7 threads), after the fixes in the
congestion and clock records.

Placement and tree
------------------

- Scan: 4,028 spine flops swapped, the five synchronizer first stages kept; chains 20 and 21 (``clk``, 1,985 flops
  each) and 22 (``ring_clk``, 58 flops). ``scripts/check_floorplan.py`` passes on ``3_place.odb`` (2,014 checks).
- 772 sample input buffers fixed in the row above their ports.
- Tree: trunk and balance as in the clock record. Register latency at SS 432.0 to 477.5 ps (mean 460.8), at FF
  242.5 to 275.6 ps (mean 260.2).

Timing (flow mode, placement parasitics, then global-route parasitics):

.. list-table::
   :header-rows: 1

   * - Step
     - SS setup WNS / TNS (ps)
     - SS hold WNS (ps)
     - FF setup WNS (ps)
     - FF hold WNS / TNS (ps)
   * - after the tree
     - -92.2 / -270.5
     - -67.2
     - +102.8
     - -46.6 / -5,477
   * - after repair (2,080 hold buffers)
     - +1.2 / 0
     - +10.0
     - +113.7
     - +4.8 / 0
   * - global route
     - -33.6 / -46.6
     - +8.4
     - +89.4
     - -32.2 / -10,096
   * - global route, repaired (1,743 hold buffers)
     - -10.4 / -20.0
     - +8.4
     - +119.9
     - +5.0 / 0

Global route: no overflow (M2 38.1%, M3 20.5%, M4 30.8%, M6 16.6%, M7 0.1% used), 287,822 um. We started detailed
routing at -10.4 ps, which we took as nearly met.

``signoff run signoff/trig_top.toml --early build/flow/trig_top/4_2_repair.odb`` passes what it judges (lock, taps,
constrained, exceptions, sdc: ``SIGNOFF PARTIAL``, 18,196 timed endpoints).

Detailed routing
----------------

The detailed route converges, but slowly: iteration 0 took 14 minutes and left 15,729 violations, and iterations 1 to 3
took about 8 minutes each::

    [INFO DRT-0199]   Number of violations = 15729.
    [INFO DRT-0267] cpu time = 01:33:38, elapsed time = 00:14:02, memory = 12045.94 (MB), peak = 13172.57 (MB)
        Completing 100% with 2241 violations.      (iteration 2)
        Completing 60% with 21 violations.         (iteration 6, 60 minutes in)

Iterations 1 to 6 left 2,985, 2,241, 222, 65, 23 and 19 violations. The run was stopped during iteration 7, about
75 minutes in, with the end of this pass, so the top has no routed database, GDS or sign-off run yet. The next pass
starts from ``5_1_grt.odb``; at about 8 minutes an iteration the router needs two or three more iterations.

Not run on the top: the whole ``signoff run``, the routed picture, power, IR drop, DRC and LVS.
