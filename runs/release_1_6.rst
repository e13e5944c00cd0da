Release 1.6: the top's final stage reads its routed ECO
=======================================================

Release 1.5's run of record met every locked limit at the top but read +36.2 ps of setup at SS, 1.5 ps below the
project's own bound of +37.7 ps (release 1.3's +42.7 ps less 5 ps; the plan's release 1.5 targets), on release
1.3's worst path from ``u_spine.u_event.remaining_low_q[1]`` to ``trg_event[2]``. That run's top final stage read
the routed database; its routed ECO, which repairs setup and hold on the extracted wires, stood outside ``make
signoff`` with a setup margin of 10 ps. Release 1.6 changes the top's flow alone (``3617c34``): the final stage
reads the routed ECO (``5_3_eco.odb``), the ECO repairs every endpoint under 45 ps at SS
(``eco_setup_margin`` in ``flow/settings/trig_top.tcl``: the +37.7 ps bound and 7 ps for the new wires of the
changed nets), and the top's trial metal-only ECO takes the routed ECO's merged guides. RTL, constraints, the
partition's flow and every locked limit are release 1.5's. ``7dadedd`` rewrites two comments of that change.

The trial on release 1.5's routed top
-------------------------------------

The ECO and the final stage run by hand at ``d7123b8`` on a copy of the build of release 1.5's run of record
(``5ed3b6d``), with ``eco_setup_margin`` 45 and ``THREADS=8``:

- Before the ECO its extraction read setup +36.2 ps at SS and hold +2.1 ps at FF, as sign-off had.
- Setup repair: five endpoints under 45 ps, five cells resized (one sized up, four to a faster threshold voltage).
  Hold repair: eight endpoints under the margin at FF, eight hold buffers. After: setup +45.3 ps at SS, hold
  +5.4 ps at FF on the ECO's extraction.
- Route: 8 cells added, 36 nets routed again, 9 pins released by the route set-up (``release_edge_pins``), the
  tree's non-default rules taken off 125 nets; violations 145, 15, 12, 1, 1 and 0, route check clean, no local
  repair, about 12 minutes.
- ``signoff run signoff/trig_top.toml --only timing,slack,clocks,electrical -j 8`` on the final database: setup
  +45.1 ps at SS, hold +5.3 ps at FF; ``parasitics``, ``electrical``, ``slack``, ``corners``, ``constrained``,
  ``clocks``, ``exceptions`` and ``sdc`` pass.
- ``signoff run`` with the layout groups (``size``, ``structure``, ``equiv``, ``placement``, ``crossings``,
  ``grid``, ``lvs``, ``macros``, ``power``, ``routing``, ``ir``, ``gatesim``, ``drc``, ``levels``) in a folder of
  its own: all pass; ``goals`` read ``ERROR`` since the bench's figures were not in that run (throughput and
  latency come from ``bench``). Cell area 3,663.5 um2, die 39,442 um2, 121.96 mW, 200,940 um of wire.

That trial decided the flow change. Since it ran on a build made before the change, the run of record below is a
clean run of the changed tree.

The clean runs
--------------

Each is ``make -j 2 signoff THREADS=8`` from a new clone with an empty build folder and no change to the checkout
during the run, on 15 cores.

- At ``3617c34``, 09:29 to 12:17 (168 minutes): ``SIGNOFF PASS trig_channel: 29 passed`` and ``SIGNOFF OPEN
  trig_top (not signed off): 29 passed; open: mutants``, the own checks passing, ``make`` exit 0. ``7dadedd`` then
  changed comments in the top's settings, which every top stage reads, so the flow would build the top again from
  that commit; the run of record is therefore the next one.
- At ``217d933`` (flow as ``7dadedd``), the run of record, below. Every figure of both levels' sign-off came out as
  in the run at ``3617c34``.

The run of record, at ``217d933``
---------------------------------

``make -j 2 signoff THREADS=8`` from a new clone at ``217d933`` with an empty build folder, 14:25 to 16:45 (140
minutes) on 15 cores; ``make`` exit 0. From 15:26 the partition's trial ran beside it on a copy of the partition's
build, and from 16:13 the top's trial on a copy of the top's final database (below). ``make hold-report``, ``make
pin-check``, ``make pictures`` and the ``--record`` and ``--release`` runs followed on the run's build, in a checkout
at ``df755a4``, whose changes since ``217d933`` are documents, ``signoff/pending`` and a comment in the ``Makefile``,
none of them read by a flow stage.

Partition
~~~~~~~~~

- ``SIGNOFF PASS trig_channel: 29 passed``. Its flow is release 1.5's, and every sign-off figure is release 1.5's
  run of record's: setup +112.0 ps at SS, hold +4.9 ps at FF (+20.7 ps at SS, +12.4 ps at TT), shift setup
  +3,740.1 ps; 2,574.9 um2 (61.0%), 84,136 um of wire, 28.26 mW at TT; mutants 28 of 30 and 18 of 20 in control
  logic, coverage 100%. Its netlist, abstract, models and constraints are byte-identical to release 1.5's, its GDS
  has the same geometry (KLayout's layout comparison) and its SPEF differs in the date line alone.
- Hold buffers 1,215 (954 at the tree, 259 at global route, 2 in the routed ECO); 28 of 3,127 scan hops carry one.
  ``SPARES PASS trig_channel``, the same table as release 1.5's.

Top
~~~

- ``SIGNOFF OPEN trig_top (not signed off): 29 passed; open: mutants``. ``record`` passes against release 1.5's
  ``runs/signoff.csv`` (cell area 3,663.5 um2 against 3,662.6). ``goals``: die 39,442 um2, throughput 64, latency 20
  cycles. Mutants 25 of 30, #31 neither set aside nor proved (the ``tool:`` row, 900 s for the check), 17 of 20 in
  control logic.
- The routed ECO on the routed database: before it, setup +36.2 ps at SS and hold +2.1 ps at FF on its extraction,
  as release 1.5's sign-off read; five endpoints under 45 ps, five cells resized (one sized up, four to a faster
  threshold voltage), eight hold buffers at FF; 36 nets routed again and 9 pins released, the tree's non-default
  rules taken off 125 nets; violations 145, 15, 12, 1, 1 and 0, route check clean, no local repair, 618 s. Every
  line of its log that gives a count or a slack is the same as in the run at ``3617c34``.
- Sign-off: setup +45.1 ps at SS, hold +5.3 ps at FF (+18.2 ps at SS, +10.6 ps at TT), shift setup +5,426.6 ps;
  23,955 placed cells (8 more than release 1.5), 3,663.5 um2 (71.6%), 200,943 um of wire, 121.96 mW at TT with the
  partitions, IR drop 1.31%, clock skew 31.3 ps, insertion 554.0 ps at SS; DRC, LVS and router clean.
- The worst setup path at SS now runs from ``u_spine.u_event.remaining_low_q[8]`` to ``trg_event[7]``, +45.1 ps;
  release 1.5's worst endpoint, ``trg_event[2]``, is not among the paths that sign-off's setup report lists. The
  worst hold path at FF runs from ``u_spine.g_input[3].u_input.head_crossings[48]`` to
  ``u_spine.crossing_offset[189]``, +5.3 ps.
- ``make hold-report``: exit 0. Hold buffers 430: 197 at the tree, 225 at global route, 8 in the routed ECO (6 in
  the spine's other logic, 2 on scan inputs); 16 of 4,043 scan hops carry one (0.4%, release 1.5: 14). ``SETUP
  trig_channel SS +112.0 ps``, ``SETUP trig_top SS +45.1 ps``, both at or above their bounds.
- SLVT: 177 of the 23,955 cells in the final netlist (0.74%; release 1.5: 174, 0.73%), counted from
  ``6_final.v``.
- Spares: ``SPARES PASS trig_top``, the same table as release 1.5's: 688 in 68 clusters, 2.96% of its 23,267 own
  cells, farthest register 18.52 um, farthest event stage or holdoff register (``trg_event[13]``) 8.37 um.

Own checks and the rest
~~~~~~~~~~~~~~~~~~~~~~~

- ``RESET XCHECK PASS`` at both levels; ``FLAT TIMING PASS`` (func: setup +45 ps at SS, hold +5 ps at FF; shift:
  +5,436 ps and +5 ps; every boundary port positive, the smallest ``u_ch1``'s ``rec_data`` hold at FF, +16 ps, and
  ``smp_data`` +26 ps; ``runs/boundary_release_1_6.rst``); ``VIEW CHECK PASS``, at most +1.0 ps (``u_ch3/rec_credit``
  shift hold at FF; ``runs/view_check_1_6.rst``); ``SCAN SHIFT PASS`` through 5 and 23 chains; the chain checks pass
  (27 and 19 items); ``SPARES PASS`` at both levels. The own checks' output is line for line that of the run at
  ``3617c34`` but for run times and paths.
- ``make pin-check LEF_BEFORE=... TOP_LEF_BEFORE=...`` against release 1.3's abstracts as release 1.5 ran it (the
  partition's final one, byte-identical to this run's; the top's written from release 1.3's power grid stage):
  ``LEF PINS UNCHANGED: trig_channel, 312 pins, 324 shapes, outline 149.526 BY 39.96``, ``LEF PINS UNCHANGED:
  trig_top, 926 pins, 1058 shapes, outline 723.168 BY 54.54``, obstructions unchanged on every layer at both, and
  ``PIN ORDER UNCHANGED`` at both. The top's abstract is byte-identical to release 1.5's.
- The top's views against release 1.5's (``scripts/liberty_diff.py`` at SS, TT and FF): area 17,079.3 to
  17,080.2 um2; capacitance changed on 10 or 11 of 926 pins, the most on ``clk``, 17.75 to 18.15 fF at SS; the
  largest move of any arc entry 3.1 ps (``trg_event`` clock to output), all others 0.4 ps or less; constraints as
  the timer reads them unchanged; mean register latency ``clk`` 516.1 to 516.2 ps at SS, 304.1 to 304.3 ps at FF.
- ``make pictures``: ``runs/trig_top_routed.png`` is new; the other three pictures came out the same.

The trial metal-only ECO
~~~~~~~~~~~~~~~~~~~~~~~~

``make spare-trial-check-channel`` and ``make spare-trial-check-top`` (eight threads) in a clone at ``217d933`` on
copies of the run's build:

- Partition: the same edit and figures as release 1.5's (``spare_g02_dff_0`` stitched after
  ``u_xpath.u_arming.scan_data[2]``, chain 3; ``spare_g10_inv_0/1`` after ``_18784_/Y``; ``spare_g02_hb4_0`` ahead of
  ``u_xpath.compare_data[36]/D``): 11 nets changed, 2 pins released, route 48, 6, 8 and 0 violations (245 s), route
  check clean; ``frozen`` and ``equiv`` pass, setup +112.0 ps, hold +5.5 ps; stitched flop's shift hold +16.4 and
  +18.8 ps at FF; scan shift 5 chains; chain check 27 items.
- Top, on the routed ECO's final database and merged guides: ``spare_g05_dff_0`` stitched after
  ``u_spine.g_input[2].u_input.entry_data[363]`` (0.65 um, chain 21); ``spare_e11_inv_0/1`` after ``_29713_/Y`` on
  ``_13117_``; ``spare_g06_hb4_0`` ahead of ``u_spine.g_input[0].u_input.entry_data[407]/D``; 12 nets changed and
  no pin released (the routed ECO had routed the nets of release 1.5's nine again); route 35, 22 and 0 violations
  (670 s), route check clean, no local repair; ``frozen`` (cells added, removed, resized and moved 0, 12 nets
  rerouted, ``base_layers``, ports, pins, pin order and outline unchanged) and ``equiv`` pass, setup +45.1 ps, hold
  +5.3 ps; the stitched flop's shift hold +15.9 and +15.1 ps at FF; scan shift 23 chains; chain check 19 items, 71
  spare flops outside the chains and one stitched.

Record and release runs
~~~~~~~~~~~~~~~~~~~~~~~

On the run's build, each in its own ``--out`` folder:

- ``signoff run signoff/trig_top.toml --record -j 8``: ``SIGNOFF OPEN trig_top (not signed off): 28 passed; open: mutants``;
  it wrote ``runs/signoff.csv`` (the top's cell area, slacks, power and wire length; the partition's record passed
  in the run and was not written again). Mutants 25 of 30, #31 neither set aside nor proved (843 s for the check).
- ``signoff run signoff/trig_channel.toml --release -j 6``: ``SIGNOFF PASS trig_channel: 29 passed``.
- ``signoff run signoff/trig_top.toml --release -j 8``: ``SIGNOFF FAIL trig_top (not signed off): 29 passed; failed:
  mutants``, the ``tool:`` row, which a release run does not accept (25 of 30, #31 neither set aside nor proved,
  747 s for the check).
