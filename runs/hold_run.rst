Release 1.2: hold buffers removed at their cause
================================================

The run of record of release 1.2: ``make -j 2 signoff THREADS=8`` at commit ``ebe1825``, from a new clone with an
empty build folder and the lock beside it, with no change to the checkout during the run. It started at 16:07 and
ended at 18:20 (133 minutes). Beside it ran, for its first hour, trial a2's detailed route (``runs/hold_causes.rst``)
and, from the top's floorplan on, a second build of the top at the same commit (below). ``make`` exited 2: the top's
sign-off failed on ``record`` alone, because this release moves the top's cell area and wire length beyond the 2% that
``runs/signoff.csv`` allows. Sign-off asks for ``--record`` after such a change, and its run on the same databases
(below) passed, as did both release runs.

The causes, the trials at the tree and global route, and the choices are in ``runs/hold_causes.rst``.

What changed since release 1.1
------------------------------

- The top's tree stage stitches the scan chains again along the clock tree (``flow/openroad/scan_order.tcl``) and
  orders the partitions by name (review rows C19, C18).
- Hold repair may use the HB1xp67 to HB4xp67 delay cells, and only hold repair (``flow/openroad/hold_cells.tcl``,
  review row C23).
- The extra hold uncertainty at global route is re-derived per partition: ``u_ch1`` 11 ps, ``u_ch2`` 18 ps, the
  outer partitions the constraints' 8 ps, in place of 19 ps on all four (review row C20).

The RTL, the testbenches, the constraints and the partition are unchanged.

Partition
---------

Every database and view equals release 1.1's, byte for byte: ``6_final.odb`` (``6db88a98fd37144720764d151627eb11``),
the LEF, and the Liberty models at SS, TT and FF. Its GDS has the same size and the same records except the library
and structure headers (1 and 86 records), which carry the write time.

Sign-off: ``SIGNOFF PASS trig_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``.

Top
---

- Tree stage: chains 20, 21 and 22 stitched again with 1,985, 1,985 and 58 flops, 6,129, 7,882 and 90 um between
  flops.
- The tree's repair inserted 288 hold cells (2,147 in release 1.1). Global route inserted 563 (2,117), 107 s.
- Detailed route: 0 violations. Final stage: setup +17.9 ps at SS, hold +4.5 ps at FF.

Sign-off of the run: ``SIGNOFF FAIL trig_top (not signed off): 29 passed; failed: record; not applicable: frozen,
antenna, rebuilt, faults``. ``record`` failed on two of its 18 figures: ``cell_area_um2`` 3,618 against 3,816.6
recorded, and ``wire_length_um`` 203,250 against 197,200. The mutant check passed in this run. It set survivors 15
and 31 aside by its rule, which leaves nothing under the pending row ``trig_top:mutants:all``.

- Timing: setup +17.9 ps at SS; hold +4.5 ps at FF, +18.4 ps at SS, +9.2 ps at TT; shift setup +5,510.5 ps.
- Physical and power: IR 1.33%, 23,730 top cells at 71.5% (96,594 in all), 3,618.0 um2 of cells, 203,251 um of
  wire, 123.2 mW, DRC and LVS clean, 0 router violations.
- Clock: latency 551.3 ps at SS and 317.7 ps at FF, skew 28.8 ps, port skew 11.8 ps, TT clock slew 34.0 ps (25.8 ps
  in release 1.1, at ``u_spine.event_cycle[24]``; the limit is 60 ps).
- Mutants 26 of 30 (86.7%) and 17 of 20 (85.0%); coverage 98.5% and 95.5%.

Record and release runs
-----------------------

On the run's databases, in the run's checkout, after ``make`` ended:

- ``signoff run signoff/trig_top.toml --record``: ``SIGNOFF PASS trig_top: 29 passed; not applicable: frozen,
  antenna, rebuilt, faults, record``. It wrote the top's figures to ``runs/signoff.csv``, and five of them moved:
  cell area, wire length, power, setup and hold.
- ``signoff run signoff/trig_channel.toml --release``: ``SIGNOFF PASS trig_channel: 29 passed; not applicable:
  frozen, antenna, rebuilt, levels, faults``.
- ``signoff run signoff/trig_top.toml --release``: ``SIGNOFF PASS trig_top: 30 passed; not applicable: frozen,
  antenna, rebuilt, faults``, with ``record`` passing against the renewed file.

In all three of the top's runs the mutant check set survivors 15 and 31 aside (26 of 30). In the runs of releases
1.0 and 1.1 that ``runs/mutants.rst`` lists, and in CI at ``5208fe3`` (25 of 30), it left #31 neither set aside nor
proved. So the ``tool:`` row
``trig_top:mutants:all`` stays in ``signoff/pending``, though nothing fails under it in these runs and sign-off asks
for its removal.

Hold buffers
------------

``make hold-report`` on the run's build (its output, cut):

::

    4_2_repair HOLD BUFFERS 288
    5_1_grt HOLD BUFFERS 851
    6_final HOLD BUFFERS 851
    6_final HOLD other logic: 236
    6_final HOLD scan input: 13
    6_final HOLD u_ch0 smp_data: 192
    6_final HOLD u_ch1 smp_data: 24
    6_final HOLD u_ch2 smp_data: 189
    6_final HOLD u_ch3 smp_data: 192
    (and one at each partition's smp_valid, one at u_ch1 scan_en)
    chain 20: 1985 hops, 0 under the margin, 5 with a hold buffer
    chain 21: 1985 hops, 0 under the margin, 7 with a hold buffer
    chain 22: 58 hops, 0 under the margin, 1 with a hold buffer
    SCAN HOPS 4028, 13 with a hold buffer (0.3%)

Of chain 20's hops, 1,754 stay on one leaf (372 in release 1.1). Each of the 13 hops with a hold cell moves across
a branch point three or more levels up, or starts at a ``scan_in`` port.

The sample inputs on the final database, with the sign-off's parasitics, at FF (ps; "without" subtracts the hold
cells' own delay):

::

             inputs  hold cells  slack median  least   without: median  least
    u_ch0     193       193         +45.7      +38.3            +12.2     +4.9
    u_ch1     193        25         +13.6       +9.1            +12.9     +7.3
    u_ch2     193       190         +37.2       +7.1             +3.8     -3.6
    u_ch3     193       193         +27.7      +20.3             -5.8    -13.1

One HB4xp67 gives 33.5 ps on these inputs. ``u_ch0``'s inputs would pass without one, but global route reads them
about 19 ps worse than extracted (review row C21), so each got one cell. In release 1.1 they got 3.4 buffers each.

Before and after (``runs/hold_table_1_2.rst``, generated by ``scripts/release_table.py``):

.. include:: hold_table_1_2.rst

Setup at SS fell by 8.8 ps. The worst path is ``u_spine.u_event.remaining_low_q[0]`` to ``trg_event[0]``, whose
launch flop's QN now drives the next flop's scan input further away: 4.1 fF in place of 1.6 fF, and 83.9 ps in place
of 67.9 ps through the SDFHx1 at SS (read in the flow's final-stage sessions of trial a2 and of release 1.1). This is
listed as a weakness. Wire length grew by 5,471 um (2.8%). The chains' distance between flops grew by 7,492 um, from
6,609 to 14,101 um, and the hold cells' own wires shrank with their number.

Own checks
----------

- ``RESET XCHECK PASS`` at both levels.
- ``FLAT TIMING PASS``: ``func`` setup +18 ps at SS, hold +10 ps at SS and 0 ps at FF; ``shift`` +5,510 ps at SS,
  +5,706 ps at FF. Every boundary port is positive in every instance; the least is +14 ps (``u_ch2/smp_data`` hold
  at FF, both modes). Level means at FF 318 (spine) to 338 ps, at SS 534 to 565 ps.
- ``VIEW CHECK PASS`` in both modes: at most +0.8 ps (``u_ch0/rec_credit`` hold at FF in ``func``).
- ``SCAN SHIFT PASS`` (5 and 23 chains). The chain check on the top's final database passed: chains 20 and 21 with
  1,985 flops each, chain 22 with 58, 17 checks.

Repeatability
-------------

A second build of the top at ``ebe1825`` (``make build/flow/trig_top/6_final.odb THREADS=8`` in another clone, on a
copy of this run's partition build) wrote the same databases from synthesis on:

::

    3_place.odb     af2c6821ed9aac5f3dd58a52d064745b   (release 1.1's too)
    4_1_cts.odb     57cf80eb7149e473ac2210b1e11f4efe   (trials a1 and a1b at four threads too)
    4_2_repair.odb  391e273b571815d860073a5877bda44f
    5_1_grt.odb     771cf69bb738ed14e0d71102492e2f5b
    5_2_route.odb   003bec5b6ed242dc9f48500db30c64bc   (trial a2, routed at six threads, too)
    6_final.odb     84f8ff969b03aeb809d925bdd0456765
