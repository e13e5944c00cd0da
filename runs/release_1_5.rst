Release 1.5: a base for metal-only ECOs
=======================================

Release 1.5 rolls release 1.4's single-shot arming into the RTL (``7f52d6b``), designs spare cells into both
levels (``af69ed6``, ``738496a``) and mends the slot at which a spine register write first acts (``5ed3b6d``), as
one full rebuild. The plan's section "Release 1.5: a base for metal-only ECOs" derives the spare grid; this record
gives the runs. Every clean run is ``make -j 2 signoff THREADS=8`` from a new clone with an empty build folder and
no change to the checkout during the run. The third, at ``5ed3b6d``, is the run of record; the first two are kept
for what they found.

The first run, at ``738496a``
-----------------------------

Started at 22:42 and stopped by the end of the session during the top's scan shift simulation, after both levels'
sign-off, the four-state reset check, flat timing and the view check.

- Partition: ``SIGNOFF PASS trig_channel: 29 passed``, setup +112.0 ps at SS, hold +4.9 ps at FF, 2,574.9 um2,
  84,139 um of wire. 21 clusters, 336 spares, 2.05% of its 16,424 own cells.
- Top: ``SIGNOFF FAIL trig_top (not signed off): 26 passed; failed: electrical, goals, record; open: mutants``.
  Setup +42.8 ps at SS, hold +3.6 ps at FF.

  - ``goals``: ``die_area_um2: 39465 (at most 39442)``. The floorplan sizes the spine region from its cells at 54%
    in steps of 0.432 um; single-shot arming added 8.7 um2 (2,956.3 to 2,965.0 um2) and the region one step, 102.384
    to 102.816 um, so the die grew from 723.168 um to 723.600 um. Its LEF pins on the north edge moved with it
    (``LEF PINS FAIL: 539 differences`` against release 1.3's abstract).
  - ``electrical``: ``slew/func/SS: 1 pins over; worst wire3859/A 0.3263 ns (at most 0.32)``. The net is
    ``u_spine.g_input[0].u_input.rec_data[41]``, 199 um from ``u_ch0``'s port buffer at the west edge of the channel
    between ``u_ch0`` and ``u_ch1`` across ``u_ch1`` to one BUFx12 in the spine. In release 1.3 the same wire had a
    repeater in the rows below ``u_ch1``. A fresh global route of the global route stage's database estimates 272 ps
    there, above the target of that stage's repair with its 50% margin, which had left the net as it was; why is not
    read. The first run's longest net ran 209 um from driver to load (release 1.3's 166 um).
  - ``record``: cell area 3,736.6 um2 against 3,580.5, wire 227,160 um against 202,560, excepted endpoints 2,174
    against 2,158 (the spare flops).
  - The spare script, run afterwards on its final database: ``FAIL event cover: 3 event stage and holdoff registers
    farther than 10 um from an event-capable cluster, worst u_spine.u_regs.holdoff_staged_q[12] at 13.04 um``. The
    register map's holdoff registers lay at the spine's west edge from 40.8 um up, below the one event line's reach.
- ``XCHECK PASS`` and ``RESET XCHECK PASS`` at both levels, ``FLAT TIMING PASS``, ``VIEW CHECK PASS``, ``SCAN SHIFT
  PASS trig_channel: 5 chains``.

The fixes, each judged on a scratch top on the same partition views through global route before the next clean run:

- ``8976d33``: the top's settings fix the spine region at release 1.3's 102.384 um (die 723.168 um by 54.540 um),
  with a stop above 56% (54.2% now). Design repair bounds the top's nets at 150 um: at global route the longest net
  came to 134 um, with no overflow (17.3% of the tracks, 19.2% before), setup +50.4 ps at SS and 417 hold buffers
  (483 before). DRT-1231's cause is released in every routed ECO's set-up (below).
- ``571e755``: two event lines at 43.0 um and 50.5 um, 8.5 um apart along them, over a band from 39.0 um to the
  core's top edge: 24 event clusters, 688 spares. On the scratch top's placement the spare script read ``SPARES PASS
  trig_top``, the farthest event stage or holdoff register 8.59 um from an event cluster.

DRT-1231: cause and fix
-----------------------

Every routed ECO of release 1.3's top stopped once with ``[ERROR DRT-1231] Pin u_spine.crossing_offset\[147\]$_DFF_P_/SE
does not have access point``, a flop that no ECO changed. Read on release 1.3's run of record (``c0953f9``, its
routed top and release 1.4's edit database on it):

- The flop is an SDFHx1 in orientation MX at (386.802, 18.090) um. Its SE pin is an M2 bar from x = 387.013 to
  388.031 um. The gcell grid has a line at x = 387.030 um, 17 nm inside the pin's west end, and the net's routed wire
  (``net4863``) has a vertex on that line inside the pin.
- A detailed route started on a routed block splits the block into workers along the gcell lines. The worker west
  of the line then holds the pin's 17 nm and the wire's end, but none of the pin's access points, and the router
  stops. The first detailed route of a placed block never meets it, since no pin has a wire yet.
- Release 1.4's ECO set-up (its edit database and guides), routed at three threads: with nothing changed it stopped
  on DRT-1231 at that pin after 1 min 25 s; with ``net4863``'s wire destroyed first it routed in 21 minutes with
  0 violations (20 after the first pass, 4, then 0), and no local repair.

The fix is in every routed ECO's set-up: ``release_edge_pins`` in ``flow/openroad/route_check.tcl`` finds each pin
that a gcell line crosses within 40 nm of an end on a wire vertex of its net, and destroys those nets' wires, which
the router then routes again from their guides. The flow's routed ECO (``flow/openroad/eco.tcl``) and the trial
(``flow/openroad/spare_trial_route.tcl``) call it before they route. On release 1.3's routed top it names six pins,
``crossing_offset[147]``'s SE among them; on the partition's final database of this release 11, and the partition's
routed ECO in the flow routed clean with them released, on the first attempt. The search is run on whatever base
an ECO starts from, so it does not hang on where a later fix falls.

The second run, at ``571e755``
------------------------------

Started at 04:22 and stopped during the top's detailed route, at 103 violations in its later passes, when the
machine that ran it was replaced; its build folder went with it.

- Partition: ``SIGNOFF PASS trig_channel: 29 passed``. Setup +112.0 ps at SS, hold +4.9 ps at FF, +20.7 ps at SS
  and +12.4 ps at TT, shift setup +3,740 ps at SS; 16,760 placed cells, 2,574.9 um2 (61.0%), 84,136 um of wire,
  28.26 mW, IR drop 0.53%, clock skew 36.1 ps, clock slew 25.5 ps; mutants 93.3% (control 90%), coverage 100%.
- Top, through global route: 463 hold buffers (229 at the tree, 234 at global route), setup +58.0 ps at SS and hold
  +5.0 ps at FF at global route.
- The trial metal-only ECO on its partition (``make spare-trial-check-channel THREADS=8`` at ``cff1b05`` on a copy
  of its build): ``spare_g02_dff_0`` stitched beside ``u_xpath.u_arming.scan_data[2]`` (0.27 um away, on its gated
  leaf, chain 3), the inverter pair ``spare_g10_inv_0/1`` after ``_18784_/Y`` on ``_06971_`` and the HB4
  ``spare_g02_hb4_0`` ahead of ``u_xpath.compare_data[36]/D``; 11 nets changed. The route set-up released 2 pins;
  route violations 48, 6, 8, then 0, and the route check clean (330 s). ``frozen`` and ``equiv`` passed (cells
  added, removed, resized and moved 0, nets rerouted 11), setup +112.0 ps at SS, hold +5.5 ps at FF; the trial's
  own hold check read +16.4 and +18.8 ps at FF in shift; scan shift passed through 5 chains, and the chain check
  passed with 41 spares outside the chains and one stitched.

The slot of a spine register write, ``5ed3b6d``
-----------------------------------------------

A driver written from the interface note lost the shot of an arm write that also changed the source: with channel 0
crossing at lane 5 and channel 1 at lane 9 in every slot and the spine free-running on channel 0, a write of
``CTRL`` = 0x3021 (single, arm, source channel 1) landing in cycle ``w`` armed the slot of cycle ``w+1`` while it
still qualified on channel 0, so that slot sent channel 0's crossing and spent the arming, and no channel 1 event
followed. The first qualify stage takes a ``CTRL`` write two slots ahead of the event stage, and the arming took
the same write's ``single`` and ``arm`` bits in the cycle after the landing (design review row E7). A ``HOLDOFF_HI``
commit reached the event stage two slots early in the same way.

The mend delays the write's arm and single-off pulses and the stored ``single`` by two flops each on their way to
the arming, and commits ``HOLDOFF_HI`` two cycles after its landing (twelve flops in the spine). The phase
``single_shot`` of ``test=resets`` gained an arm write with a new source at five landings from one slot before to
five slots after the first slot of crossings, with each event's channel checked; ``single`` 0 with a new source from
a disarmed spine at two landings; ``single`` without ``arm`` with a new source; and a holdoff commit beside
free-running events. The generator's guard that kept exact writes 24 slots from any record, which only the split
needed, is gone. ``signoff run signoff/trig_top.toml --only lock,design,bench``:

- the mended RTL with the vectors before and after the change: ``bench 16 of 16 items passed`` both times;
- the previous ``spine_regs.sv`` with the new vectors: ``fail run/test=resets``, ``expected 1000000003d90988 (c
  15760 lane 9 frac 136 ch 1 rise) got 0000000003d90582 (c 15760 lane 5 frac 130 ch 0 rise)``, at the first arm
  write with a new source;
- the mended arming with the previous holdoff commit: ``fail run/test=resets``, the event after the commit two slots
  late (``c 23036`` expected, ``c 23038`` sent).

The four-state reset check reads the twelve new flops at each release: ``RESET XCHECK PASS`` at both levels.

The run of record, at ``5ed3b6d``
---------------------------------

``make -j 2 signoff THREADS=8`` from a new clone at ``5ed3b6d`` with an empty build folder, 01:19 to 03:53 (153
minutes) on 15 cores. Beside it ran, each in a build folder of its own, the partition's trial (02:13 to 02:25,
below) and release 1.3's partition (02:26 to 03:04) and top through its power grid (03:22 to 03:31) for the pin
comparison. The make run exits 2, since the top's
sign-off failed on ``record``. The partition's trial ran on a copy of its final database once the partition was
signed off; the top's trial, ``make hold-report``, ``make pin-check``, ``make pictures`` and the ``--record`` and
``--release`` runs followed on the run's build. ``make hold-report`` ran with ``scripts/hold_paths.tcl`` as fixed in
``e50931d``: as committed it stopped on ``no min rise arrival at spare_e00_dff_0/CLK``, since a spare flop's
clock pin is on its cluster's tie net.

Partition
~~~~~~~~~

- ``SIGNOFF PASS trig_channel: 29 passed``; the flow's inputs are those of the run at ``571e755``, and every figure
  came out the same: setup +112.0 ps at SS, hold +4.9 ps at FF (+20.7 ps at SS, +12.4 ps at TT), shift setup
  +3,740.1 ps at SS; 16,760 placed cells, 2,574.9 um2 (61.0%), 84,136 um of wire, 28.26 mW at TT, IR drop 0.53%,
  clock skew 36.1 ps, clock slew 25.5 ps; mutants 28 of 30 (93.3%) and 18 of 20 in control logic, coverage 100% of
  lines and branches; DRC, LVS and router clean. Detailed route 1,401 s, routed ECO 423 s.
- Hold buffers 1,215 in each instance: 954 at the tree, 259 at global route, 2 in the routed ECO; 28 of 3,127 scan
  hops carry one (0.9%).
- Spares: 336 in 21 clusters, 2.05% of its 16,424 own cells; the farthest register
  (``u_xpath.arming_stamp[5]``) 18.25 um from a whole cluster. ``SPARES PASS trig_channel``.

Top
~~~

- ``SIGNOFF FAIL trig_top (not signed off): 28 passed; failed: record; open: mutants``. ``record``: cell area
  3,662.6 um2 against the recorded 3,580.5 (release 1.3), excepted endpoints 2,230 against 2,158 (the spare flops);
  every other figure within its band. ``goals``: die 39,442 um2 (at most 39,442), throughput 64, latency 20 cycles.
  ``electrical`` passes.
- Setup +36.2 ps at SS, hold +2.1 ps at FF (+18.4 ps at SS, +8.5 ps at TT), shift setup +5,426.6 ps; 23,947 placed
  cells, 3,662.6 um2 (71.6% of the free rows), 200,933 um of wire, 122.0 mW at TT with the partitions, IR drop
  1.31%, clock skew 31.3 ps, insertion 553.1 ps at SS, clock slew 25.3 ps; mutants 25 of 30 with #31 neither set
  aside nor proved (the ``tool:`` row) and 17 of 20 in control logic; coverage 98.5% of lines and 95.5% of branches;
  DRC, LVS and router clean.
- Global route: setup +45.1 ps at SS and hold +5.0 ps at FF after its repair (the run at ``571e755`` read +58.0 ps);
  detailed route 66 minutes, 10,573 violations after the first pass, 0 at the end.
- The worst setup path is release 1.3's, from ``u_spine.u_event.remaining_low_q[1]`` through the event stage's
  holdoff compare and earliest-candidate select to ``trg_event[2]``, 36.2 ps; two placement repeaters (BUFx2) sit on
  its fan-out nets. Release 1.3's run of record read +42.7 ps on the same path, and the project's bound for this
  release, +37.7 ps, is missed by 1.5 ps (``make hold-report``: ``SETUP FAIL trig_top: under +37.7 ps``).
- Hold buffers 422: 197 at the tree, 225 at global route, none in an ECO; 14 of 4,043 scan hops carry one (0.3%).
- Scan: chains of 1,993, 1,992 and 58 flops in the spine, 16,551 scan flops in all, 240 spare flops outside them,
  25 synchronizer first stages.
- Spares: 688 in 68 clusters, 2.96% of its 23,259 own cells (the reason for more than 2.5% is in its settings); the
  farthest register 18.52 um from a whole cluster, the farthest event stage or holdoff register (``trg_event[13]``)
  8.37 um from an event cluster. ``SPARES PASS trig_top``.

Own checks and the rest
~~~~~~~~~~~~~~~~~~~~~~~

- ``RESET XCHECK PASS`` at both levels; ``FLAT TIMING PASS`` (func: setup +36 ps at SS, hold +2 ps at FF; shift:
  +5,436 ps and +2 ps; every boundary port positive, the smallest ``u_ch1``'s ``rec_data`` hold at FF, +16 ps;
  ``runs/boundary_release_1_5.rst``); ``VIEW CHECK PASS``, at most +1.1 ps (``runs/view_check_1_5.rst``); ``SCAN
  SHIFT PASS`` through 5 and 23 chains; the chain checks pass (27 and 19 items); ``SPARES PASS`` at both levels.
- ``make hold-report``: exit 2, on the top's setup bound alone; the hold-buffer and scan-hop bounds pass.
- ``make pin-check`` against release 1.3's abstracts, rebuilt at ``c0953f9`` in a build folder of their own: the
  partition's from its final database, byte-identical to this run's; the top's written from its power grid stage
  with the top's abstract command, since its routed database was not rebuilt. ``LEF PINS UNCHANGED: trig_channel,
  312 pins, 324 shapes, outline 149.526 BY 39.96``, ``LEF PINS UNCHANGED: trig_top, 926 pins, 1058 shapes, outline
  723.168 BY 54.54``, obstructions unchanged on every layer at both, and ``PIN ORDER UNCHANGED`` at both.
- Spare and sign-off figures of both levels side by side: ``runs/spare_table_1_5.rst`` (generated by
  ``scripts/spare_table.py``). Release 1.3's and 1.4's columns are not in it: their build folders went with the
  replaced machine; their figures are in ``runs/release_1_3.rst`` and ``runs/eco1.rst``.

The trial metal-only ECO
~~~~~~~~~~~~~~~~~~~~~~~~

``make spare-trial-check-channel`` and ``make spare-trial-check-top`` (eight threads) at ``b5698f5`` (flow as
``5ed3b6d``) on copies of the run's build:

- Partition: the same edit as at ``571e755`` (``spare_g02_dff_0`` stitched after ``u_xpath.u_arming.scan_data[2]``
  on its gated leaf, chain 3; ``spare_g10_inv_0/1`` after ``_18784_/Y``; ``spare_g02_hb4_0`` ahead of
  ``u_xpath.compare_data[36]/D``), 11 nets changed, 2 pins released, route 48, 6, 8 and 0 violations (356 s), route
  check clean; ``frozen`` (cells added, removed, resized and moved 0) and ``equiv`` pass, setup +112.0 ps, hold
  +5.5 ps; stitched flop's shift hold +16.4 and +18.8 ps at FF; scan shift 5 chains; chain check 27 items.
- Top: ``spare_g05_dff_0`` stitched after ``u_spine.g_input[2].u_input.entry_data[363]`` on its entry leaf (0.65
  um, chain 21); ``spare_e11_inv_0/1`` after ``_29713_/Y`` on ``_13117_``; ``spare_g06_hb4_0`` ahead of
  ``u_spine.g_input[0].u_input.entry_data[407]/D``; 12 nets changed, 9 pins released, 141 nets routed again; route
  56, 23 and 0 violations (655 s), route check clean, no local repair; ``frozen`` (cells added, removed, resized and
  moved 0, ``base_layers``, ports, pins, pin order and outline unchanged) and ``equiv`` pass, setup +36.2 ps, hold
  +2.1 ps; the stitched flop's shift hold +15.6 and +15.0 ps at FF; scan shift 23 chains; chain check 19 items, 71
  spare flops outside the chains and one stitched.

Record and release runs
~~~~~~~~~~~~~~~~~~~~~~~

On the run's build, each in its own ``--out`` folder:

- ``signoff run signoff/trig_top.toml --record -j 8``: ``SIGNOFF OPEN trig_top (not signed off): 28 passed; open:
  mutants``; it wrote ``runs/signoff.csv`` (the partition's record passed in the run and was not written again).
  Mutants 25 of 30, #31 neither set aside nor proved (950 s for the check).
- ``signoff run signoff/trig_channel.toml --release -j 6``: ``SIGNOFF PASS trig_channel: 29 passed``.
- ``signoff run signoff/trig_top.toml --release -j 8``: ``SIGNOFF FAIL trig_top (not signed off): 29 passed; failed:
  mutants``, the ``tool:`` row, which a release run does not accept.
