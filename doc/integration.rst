Edelény-TRIG integration notes
==============================

Edelény-TRIG is delivered as one hardened top level, ``trig_top``, which holds four placements of one hardened
partition, ``trig_channel``. These notes give what the acquisition ASIC's top level needs to place, supply, clock
and time it. Ports, formats and behaviour are in the Edelény-TRIG interface note, and floorplan and clocking in the
Edelény-TRIG plan. Figures name the run that made them; ``runs/closure.rst`` is the closure run.

Views
-----

``make views`` (also run by ``make signoff``) writes every view from the routed databases into
``build/views/LEVEL``. None of them is committed.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Written by
   * - GDS, register files as black boxes
     - ``LEVEL.gds``
     - the flow's stream stage
   * - Abstract with pins, obstructions by layer and supply pins
     - ``LEVEL.lef``
     - ``abstract.tcl`` (partition), ``top_abstract.tcl`` (top)
   * - Timing model at SS, TT and FF
     - ``LEVEL_{SS,TT,FF}.lib``, with the mean register latency in ``LEVEL_clock_{SS,TT,FF}.txt``
     - ``timing_model.tcl``, ``top_timing_model.tcl``, one session a corner. ``flow/model_calibrate.py`` then writes
       the partition's arcs for both modes from the routed netlist's own port timing, as described below.
   * - Netlist
     - ``LEVEL.v``
     - the flow's final stage
   * - Parasitics
     - ``LEVEL.spef``
     - the flow's final stage. The ASAP7 extraction rules hold one model, so one SPEF serves all three corners.
   * - Constraints by mode
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - ``view_sdc.tcl``: the level's constraints as the timer reads them, each port delay resolved to the
       register nearest the mean clock arrival. The reasons for the exceptions are in ``constraints/LEVEL.sdc``.
   * - Pin order
     - ``pin_order_LEVEL.csv``, also committed as ``doc/pin_order_LEVEL.csv``
     - ``scripts/pin_order.py`` (``make pin-order``)

The register files (``fakeregfile_128x64``, ``fakeregfile_64x64``) have typical-only Liberty and carry a 10%
derate at every corner. Every figure that rests on them, inside the partition, is an estimate.

Each timing model is written without a driving cell on the clock ports, since the level that reads it adds its
own, and its arcs include the level's own clock tree. The top's model keeps ``write_timing_model``'s arcs.

The partition's model
~~~~~~~~~~~~~~~~~~~~~

The chip times the four partitions through ``trig_channel_{SS,TT,FF}.lib``, as ``trig_top``'s own sign-off does, so
the model is built to read what the routed partition reads at every pin, in both modes, with the partition's
derates. It is written in two steps:

1. ``write_timing_model`` writes the arcs twice, each corner in a session of its own: with the flow's constraints
   (``test_mode`` at 0, ``scan_en`` free) and with the shift constraints (both at 1), on Liberty whose clock gate
   passes the clock with its test enable at 1, as sign-off reads it (``flow/shift_liberty.py``). In ``shift`` the
   reset reaches every flop; written for ``func`` alone, the ``rst_n`` arcs were up to 521 ps short there.
2. ``flow/model_calibrate.py`` times the routed netlist with its parasitics and the written model alone in one
   context: the partition's derates and reset bounds, every port at 0 ps from one clock at a time, and each clock pin
   driven by a ``BUFx12_ASAP7_75t_L`` at input transitions of 20 to 320 ps, as the top's trunk drives it. The driver
   matters: the top's trunk buffer sees the model's pin as one lumped capacitance, where flat timing sees the
   partition's own clock wire behind it (8.9 ps of wire from the trunk buffer to ``u_ch1``'s first ``ring_clk``
   buffer, 1.3 ps of it in the top). Calibrated with an ideal ramp at the pin, the ``ring_clk`` inputs from the top's
   ports read 2.5 ps optimistic for setup at the top.

What the chip reads:

- **Modes.** Each arc of the functional model carries ``when : "!test_mode"`` and each arc of the shift model
  ``when : "test_mode"``. The timer drops an arc whose condition is false under the mode's case analysis, so the
  chip's timing must hold ``test_mode`` at its mode's value (0 in ``func``, 1 in ``shift``); with it free, both
  arcs apply and the shift reset arc counts in ``func`` too. ``tests/model_views/run.py`` shows the timer's
  choice on a small cell (slack 390 ps with ``test_mode`` at 0, 100 ps at 1 and 100 ps free), and the view check
  shows it on the top: the shift bounds of ``rst_n`` read within 0.5 ps of flat timing.
- **Input checks.** A table over the input transition (11 points from 5 to 320 ps) and the transition at the clock
  pin, for a rising and a falling input apart, moved at each point by the difference between the model alone and
  the netlist, so the model reads the netlist's own slack there. The written model's rise and fall values of the
  reset arcs lie 11 ps apart where the netlist's lie 5 ps apart, which left ``u_ch3/rst_n`` 4.9 ps optimistic with
  one correction for both; raised only, never lowered, the written hold value stayed up to 30 ps pessimistic at
  large transitions. Each input pin carries ``max_transition`` 320 ps, the kit's limit at the input of the port
  buffer beside every input pin inside the partition; ``write_timing_model`` writes none, and the top's repair then
  left 481 ps at ``u_ch3/rst_n`` in one run.
- **Outputs.** Each clock-to-output arc is the netlist's arrival at the port over the clock pin's transition and
  the load (12 points from 1 to 96 fF), counted from the model's clock pin and divided by the top's late derate of
  1.05; its transition is the netlist's. The output pins carry no capacitance of their own, since the partition's
  wire behind each pin is inside the tables. The written model's output tables were unloaded ones that the top's
  wire then loaded: the clean run's ``scan_out`` path took 14.1 ps less behind them than behind the partition's own
  output buffer.
- **Early arrival.** Liberty gives an arc one table, and the timer keeps only the first of two arcs between the same
  pins that no condition sets apart (tried on a small cell), so the early arrival is the table times the top's early
  derate on the model, ``partition_early_derate`` in ``constraints/trig_top.sdc``. That figure is the least ratio of
  the netlist's earliest to its latest arrival over every output, edge, clock drive, load and corner, times 1.05,
  rounded down: on the run of record's partition the least ratio is 0.8543 (``rec_data[14]`` rising, at SS), so at
  most 0.897, and the constraints give 0.89. The calibration measures the ratio again on every build and stops the
  flow where a model needs a lower figure. **The chip must derate the model's cell delays to 0.89 early and 1.05
  late** (``set_timing_derate -early 0.89 -cell_delay [get_lib_cells */trig_channel]`` after its global derates),
  as ``constraints/trig_top.sdc`` does; with the global 0.95 early the model's hold arrivals at its outputs are up to
  about 6% too late.

``scripts/view_check.py`` compares the top on the partition's views with flat timing at every partition pin of the
four instances, in both modes, setup at SS and hold at FF, with a 2 ps margin, both readings counting each port's
delay from the same reference register. The figures by port group are under Budgets below.

Outline and pins
----------------

The strip lies between the ADC capture block to the south and the acquisition memory writer to the north. The south
edge of ``trig_top`` faces the ADC capture block and carries every ``chN_smp_*`` pin, each straight below the
partition pin that it feeds. The north edge faces the acquisition memory writer and carries, on the spine, the
trigger events, ``timebase_sync``, the ring and scan ports, the test controls, the resets and both clocks. The east
and west edges have no pins.

.. list-table::
   :header-rows: 1

   * - Level
     - Outline (um)
     - Pins
   * - ``trig_channel``
     - 149.526 x 39.96
     - ``smp_*`` on M5 along the south edge, lane 0 at the west end; ``clk`` on M5 at the middle of the north edge;
       records, ring, scan, resets, ``timebase_align`` and ``ring_clk`` on M4 on the east edge
   * - ``trig_top``
     - 723.168 x 54.54
     - every ``chN_smp_*`` on M5 on the south edge; events, ``timebase_sync``, ring, scan, test controls, resets and
       both clocks on M5 on the spine's north edge

Inside ``trig_top``, from west to east: ``u_ch0`` and ``u_ch1`` (R0), the spine, ``u_ch2`` and ``u_ch3`` (MY), so in
the mirrored copies the spine side is the west edge and offsets along the north and south edges run from the east
end. The channels between ``u_ch0`` and ``u_ch1`` and between ``u_ch2`` and ``u_ch3`` are 8.63 um wide, and a corridor
10.79 um tall runs along the north edge above the partitions. Both, the 3.24 um margin under the partitions and the
strips at the die's ends hold only routing and repeaters. Each level's pin order, with edge, layer and offset, is
in ``doc/pin_order_trig_top.csv`` and ``doc/pin_order_trig_channel.csv``.

Layers: a partition uses M1 to M6 and the top M1 to M7 for signals. M8 and M9 carry only the supplies. M7 is
vertical in ASAP7, so no signal crosses a partition from west to east except through the corridor.

Supplies
--------

One supply pair, ``VDD`` and ``VSS``, at 0.7 V. The top's supply pins are the M9 straps (1.6 um wide, 10.8 um
pitch), over an M8 mesh at 7.2 um and M7 straps at 2.7 um that drop onto each partition's M6 supply pins (0.288 um,
5.4 um pitch). The chip's grid must reach every M9 strap of both nets. The static drop limit of 3% is shared as 1%
inside a partition and 2% at the top, with the register files taken at 1.2 mW (128x64) and 0.8 mW (64x64). In the
closure run the partition drops 0.53% and the top 1.33% (VDD) and 1.29% (VSS), at 123.1 mW for the whole trigger
on the bench's workload at TT.

Clocks
------

- ``clk`` and ``ring_clk`` enter at the middle of the spine's north edge. A trunk in the corridor with a repeater
  every 40 um feeds each partition's clock pins, and delay buffers at the start of the spine's tree and of the
  nearer branches bring the spine's registers and each partition's registers to one mean, balanced on the mean of
  their SS and FF arrivals.
- Port budgets count from the mean clock arrival, so the insertion delay does not come out of them. Closure run:

  .. list-table::
     :header-rows: 1

     * - Clock, level
       - SS
       - TT
       - FF
     * - ``clk``, ``trig_top`` from its port, with the sign-off's ``BUFx4`` driver
       - 556.0 ps, skew 32.0 ps
       - 406.6 ps
       - 319.7 ps
     * - ``clk``, ``trig_top`` from its port, no driver (``trig_top_clock_*.txt``)
       - 518.6 ps
       - 384.4 ps
       - 305.5 ps
     * - ``clk``, ``trig_channel`` from its pin, with the sign-off's driver
       - 259.7 ps, skew 33.7 ps
       - 191.3 ps
       - 151.9 ps
     * - ``ring_clk``, ``trig_top`` from its port, no driver
       - 315.1 ps
       - 237.3 ps
       - 190.5 ps

  In flat timing the level means lie within 10 ps at FF (320 to 330 ps) and from 532 to 556 ps at SS.
- ``ring_clk`` is asynchronous to ``clk``. Every crossing goes through a synchronizer or a held handshake.

Resets
------

Both resets are active low and asynchronous at the pins, and each level synchronizes them. ``rst_n`` must stay low
for at least 8 ``ring_clk`` periods (80 ns) and 16 ``clk`` cycles. ``ring_rst_n`` must stay low for at least 4
``ring_clk`` periods (40 ns). In ``test_mode`` the synchronizers are bypassed.

Scan
----

23 chains: in each partition four on ``clk`` (``scan_in[3:0]`` to ``scan_out[3:0]``) and one on ``ring_clk`` (bit 4),
and in the spine two on ``clk`` (bits 20 and 21) and one on ``ring_clk`` (bit 22). Partition ``u_chN`` uses bits
5N to 5N+4 of the top's ``scan_in`` and ``scan_out``. ``scan_en`` and ``test_mode`` are high in shift, at 100 MHz on
both clocks. ``scan_en`` must hold each value for at least ten ``clk`` cycles, which the constraints' multicycle on
it assumes and the scan shift simulation asserts. Chain lengths: 767, 768, 767 and 767 flops on ``clk`` and 58 on
``ring_clk`` in each partition, and 1,993, 1,992 and 58 in the spine, 16,551 scan flops in all. Full
scan has two named exceptions: the synchronizers' first stages, and the spare flops, which hang on no clock and
join no chain until a metal fix takes one into use.

Both levels' chains are stitched by location after placement, and stitched again once the level's clock tree is
built, in the order of a walk down the tree: each leaf's flops in a row, then the nearest leaf under the same
buffer. So nearly every hop stays on one leaf or moves to a sibling, where the derates leave little on its hold
check. The spine's chains follow its tree since release 1.2, the partition's since release 1.3. The order is thus
the tree's, not the RTL's or the floorplan's: each chain keeps its ports, its clock and its length, and test
programs take the order from the final netlist, as the scan shift simulation does.

Budgets
-------

The top's ports carry the specification's delays: samples 400 ps in, ``timebase_sync`` 500 ps in, trigger events
450 ps out, ring ports 4 ns, and the rest 40% of their clock's period. The partition's budget holds in all four
placements. It is in ``signoff/trig_channel.toml`` and ``constraints/trig_channel.sdc`` and derived in the plan,
with the rebudget from the flat arrivals. The boundary tables before and after the rebudget are in
``runs/boundary_before_rebudget.rst`` and ``runs/closure.rst``.

The top timed on the partition's views against flat timing, by ``scripts/view_check.py``, the largest difference
over the four instances and both modes (positive: the views read more slack):

.. list-table::
   :header-rows: 1

   * - Ports
     - Release 1.0, setup at SS
     - Release 1.0, hold at FF
     - Release 1.1, setup at SS
     - Release 1.1, hold at FF
   * - ``smp_*``
     - -3.3 ps
     - +2.2 ps
     - +0.0 ps
     - +0.5 ps
   * - ``timebase_align``
     - -7.9 ps
     - +1.7 ps
     - +0.0 ps
     - +0.6 ps
   * - ``rec_credit``
     - -3.2 ps
     - +2.3 ps
     - +0.0 ps
     - +0.7 ps
   * - ``rec_data``, ``rec_valid``
     - +4.6 ps
     - -2.9 ps
     - +0.5 ps
     - -3.4 ps
   * - ``ring_in_*``, ``ring_out_*``
     - +3.6 ps
     - -2.3 ps
     - +0.6 ps
     - -3.0 ps
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - +8.5 ps
     - +2.8 ps
     - +0.5 ps
     - +0.5 ps
   * - ``scan_in[4]``, ``scan_out[4]``
     - +4.2 ps
     - -0.3 ps
     - +0.6 ps
     - +0.6 ps
   * - ``rst_n``, ``ring_rst_n`` (bounds), ``func``
     - +4.9 ps
     - not timed
     - +0.0 ps
     - not timed
   * - ``rst_n``, ``ring_rst_n`` (bounds), ``shift``
     - +529.2 ps
     - not timed
     - +0.1 ps
     - not timed

Release 1.0 is its run of record's databases and model, read by the view check with one reference register for
both readings (commit ``734a0b0``); release 1.1 is its run of record (``runs/model_run.rst``, the table by instance and
the largest pessimism in ``runs/view_table_1_1.rst``). Read by the worst path through each pin, the release 1.1 model
is at most 0.7 ps optimistic and 7.4 ps pessimistic (``u_ch0/scan_out[0]`` hold at FF) against flat timing
(``runs/view_paths_1_1.rst``); the timer's pin slack, which the check reads, shows more pessimism behind some pins
(up to 62 ps at ``rec_credit`` setup), which is the reading's and not the model's. The chip can time the boundary
paths on the model alone, with ``test_mode`` held in each mode and the model's derates above.


What release 1.3 changes in the partition's views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 rebuilt the partition with its scan chains along its clock tree and with fewer hold buffers (1,257 in
place of 3,013 an instance). The RTL, the outline, the pins, the pin order and the budget are release 1.2's. Read on
the views of both runs of record (release 1.2 at ``ebe1825``, release 1.3 at ``c0953f9``, ``runs/release_1_3.rst``):

- **LEF.** ``make pin-check`` against release 1.2's abstract: the outline (149.526 by 39.96 um), all 312 pins and
  their 324 shapes, and the obstructions on all 12 layers are unchanged, and the pin order equals
  ``doc/pin_order_trig_channel.csv``.
- **Liberty area.** The cell's area in the models falls from 3,409.2 to 3,318.7 um2.
- **Liberty power.** The models carry no power tables, in either release; the chip takes the partition's power
  from its sign-off (28.3 mW at TT in release 1.3, 28.6 mW in release 1.2).
- **Pin capacitance.** It changed on 223 of the 312 pins. The sample inputs' port buffers now stand beside their
  pins, so ``smp_data`` reads 0.79 fF on average and at most 1.01 fF (1.14 and 2.35 fF in release 1.2).
  ``ring_in_data`` reads 1.66 fF on average and up to 7.02 fF at bit 10 (1.04 and 1.34 fF); those inputs are timed
  on ``ring_clk`` with 4 ns outside.
- **Check arcs** (the largest table entry at FF, release 1.2 to 1.3; SS and TT move alike): ``smp_data`` hold 116.8
  to 114.6 ps and setup -20.9 to +7.8 ps; ``scan_in`` hold 121.6 to 108.6 ps and setup -32.2 to +13.1 ps;
  ``rec_credit`` hold 124.1 to 119.4 ps; ``timebase_align`` hold 115.7 to 97.0 ps and setup -35.7 to -12.7 ps.
- **Output arcs** (clock to output, the largest entry at FF): ``scan_out`` 361.6 to 386.2 ps (669.3 to 738.5 ps at
  SS), since each chain now ends where the tree puts its last flop; ``rec_data`` 326.4 to 329.0 ps, ``rec_valid``
  330.7 to 333.3 ps.
- **Clock tree arcs** move by at most 4.7 ps (``clk`` longest path 187.4 to 183.5 ps at FF).

The figures are from ``scripts/liberty_diff.py`` on both runs' models. In flat timing of release 1.3's run of record
every boundary port is positive in all four instances against the unchanged budget (``runs/boundary_release_1_3.rst``;
the smallest, ``u_ch1/smp_data`` hold at FF, +17 ps), and the view check reads the model at most 0.7 ps optimistic
(``u_ch1/rec_credit`` hold at FF) and ``smp_*`` 0.4 ps optimistic at FF hold (``runs/view_check_1_3.rst``).
What release 1.4 delivers
-------------------------

Release 1.4 is the single-shot ECO ``eco1`` on release 1.3's routed top. ``make views`` writes the ECO'd top's views
into ``build/views/trig_top_eco1`` beside release 1.3's in ``build/views/trig_top``, with the same file names. The
chip receives:

- **Changed:** the top's GDS, netlist and SPEF (24 cells added on release 1.3's placement, 234 nets rewired), its
  constraints by mode as the timer reads them on the new netlist, and its timing models. In the models the cell's
  area grows from 16,854.2 to 16,857.1 um2, the capacitance changes on 18 of the 926 pins by at most 0.08 fF
  (``scan_in[4]``) and 0.06 fF (``ring_clk``), and no arc entry moves by more than 0.1 ps at SS or FF
  (``scripts/liberty_diff.py`` on both releases' models).
- **Unchanged:** the top's abstract (byte for byte) and pin order (``make eco1-pin-check``), the outline, the ports,
  the clock tree but for three new sinks, and every view of the partition, whose database, GDS, abstract and models
  are release 1.3's files (the same checksums in the ECO's build as in release 1.3's run of record).
- **Scan:** the spine's chains on ``clk`` hold 1,987 (bit 20) and 1,986 (bit 21) flops in place of 1,985 each,
  16,539 scan flops in all. The ports of each chain are unchanged. Test programs take the order from the ECO's final
  netlist.
- **Registers:** ``CTRL[12] single``, ``CTRL[13] arm`` and ``STATUS[1] armed``, as the interface note gives them for
  the ``eco1`` design. With ``single`` at 0 the top behaves as release 1.3's.

What release 1.5 delivers
-------------------------

Release 1.5 is the base for metal-only ECOs: release 1.4's single-shot arming in the RTL and spare cells in both
levels, as one full rebuild. Every view of both levels changes, since every cell is placed again. What the chip sees
(the run of record at ``5ed3b6d``, ``runs/release_1_5.rst``):

- **Unchanged:** the ports, the pin order and the register map (``CTRL[12] single``, ``CTRL[13] arm`` and
  ``STATUS[1] armed`` are now the design's own), the latency (20 cycles to ``trg_valid``) and the throughput. The
  partition's outline, pins, obstructions and budget, and the top's die and pins: unchanged (``make pin-check`` against release 1.3's abstracts: pins, outlines, obstructions and pin order).
- **Register writes:** every field of a spine register write first acts on the slot after its landing, as the
  interface note gives under Single-shot arming and Spine registers. In release 1.4 the arming bits of ``CTRL`` and
  a ``HOLDOFF_HI`` commit acted two slots before the qualification fields of the same write; a driver that armed
  and changed the source in one write lost the shot there.
- **Changed:** both levels' GDS, netlists, SPEF, constraints as the timer reads them, and timing models. Their values follow the new placement and routing (inside the partition setup +112.0 ps at SS and hold +4.9 ps at FF); the partition's Liberty was not compared with release 1.4's.
- **Scan:** the chains keep their ports and clocks. The spine's two chains on ``clk`` hold 1,993 and 1,992 flops (release 1.4: 1,987 and 1,986), since the mend of the write slot adds twelve flops; each partition's four hold 767, 768, 767 and 767 (release 1.4: 768, 767, 767 and 767), as the chains' cut now starts each share where its ports lie nearest. Spare flops are in no chain. Test programs take the order from the final netlists.
- **Spares:** 336 in each partition (21 clusters, 2.05% of its own cells) and 688 in the top (68 clusters, 2.96%). They add area and leakage only, and every spare input is tied low through its cluster's own
  TIELO, so no spare switches.

Spare cells
~~~~~~~~~~~

Every spare is named ``spare_<cluster>_<cell>``: the cluster (``gNN`` general, ``eNN`` the top's event clusters with
x2 NAND2, NOR2 and BUF, ``bNN`` the top's small groups of a buffer and delay cells) and the cell with its index
(``spare_g03_nand2_1``, ``spare_e07_dff_0``). Each cluster's TIELO drives the net ``spare_<cluster>_low``, which
ties every input of its cells, the flops' clock, data, scan input and scan enable included; outputs are open. The
spares are placed FIRM and marked dont_touch, as are their tie nets. Every register of a level lies within 20 um
(Manhattan) of every cell of one whole cluster, and every register of the top's event stage and holdoff within 10 um
of a whole event cluster.

A metal-only ECO uses them as follows:

- Find the spare by query: the nearest cluster to the cells that the fix touches, ``spare_*_<cell>_*`` for the cell
  type, in the tables below or by name in the final database.
- Take each pin that the fix needs off the cluster's tie net and connect it to its net; leave the TIELO and the other
  spares as they are. A spare output goes to the loads that the fix moves onto it.
- A spare flop taken into use goes onto a leaf of its clock, takes ``scan_en`` on its SE and joins the chain
  between a flop on the same leaf and that flop's successor, in the same edit; its hold in shift mode is checked at
  FF.
- Route the changed nets on the base's guides for the unchanged ones. The route set-up destroys the wires of nets
  that end inside a pin that a gcell line cuts near its end, which otherwise stops the router with DRT-1231
  (``release_edge_pins`` in ``flow/openroad/route_check.tcl``).
- Sign off with a configuration whose ``[frozen]`` keeps ``base_layers``, ``ports``, ``pins``, ``pin_order`` and
  ``outline``, and ``equiv`` against the base's final netlist, as ``signoff/trig_channel_trial.toml`` and
  ``signoff/trig_top_trial.toml`` do for the trial edit (``make spare-trial``).

The tables are generated by ``scripts/spare_cells.py`` from each level's final database in the run of record
(``make spares``).

.. include:: spares_trig_channel.rst

.. include:: spares_trig_top.rst

What release 1.6 delivers
-------------------------

Release 1.6 changes the top's layout alone: its final stage reads the routed ECO, which on release 1.5's placement
and routing resized five cells on the event stage's paths and added eight hold buffers, and routed their nets and
nine others again (the run of record at ``217d933``, ``runs/release_1_6.rst``). For the chip:

- **Unchanged:** every view of the partition (the same netlist, abstract, models and constraints byte for byte, the
  same GDS geometry, the SPEF but for its date line), the top's abstract (byte for byte), pin order, outline and
  ports, the register map, the latency and the throughput, the scan chains (the ECO stitches nothing) and the
  spares and their tables, and the top's constraints as the timer reads them (the same files).
- **Changed:** the top's GDS, netlist, SPEF and timing models, and its mean register latency
  (``trig_top_clock_*.txt``) by at most 0.2 ps (``clk`` 304.1 to 304.3 ps at FF). In the models the cell's area grows from 17,079.3 to 17,080.2 um2 and the
  capacitance changes on 10 of the 926 pins at SS, the most on ``clk`` (17.75 to 18.15 fF); ``trg_event``'s
  clock-to-output entries move by up to 3.1 ps (largest entry 919.5 to 919.9 ps at SS) and every other arc entry by
  at most 0.4 ps (``scripts/liberty_diff.py`` on both releases' models). Inside the top, setup at SS is +45.1 ps
  (release 1.5: +36.2 ps) and hold at FF +5.3 ps (+2.1 ps).
