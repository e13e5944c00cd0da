Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it. Each row gives the failing case, its severity, the fix or the
reason for none, and the test or run that covers it. Bench runs are named by
their plusargs (``test=NAME``), and their vectors are in ``tests/cases/NAME``.
Rows C1 to C7 are faults that the sign-off and flat timing of the first full
pass showed, and that the closure run was built to cover. Rows C8 and C9 are
faults that the closure run showed, covered by the final run. Rows C10 and C11
are faults that the final run showed (``runs/margins.rst``). Rows C19 to C23
are the causes that the count and trace of release 1.1's hold buffers found
(``runs/hold_causes.rst``), and rows C24 to C28 those that the count and trace of
release 1.2's partition hold buffers and of its top's setup found
(``runs/hold_causes_1_3.rst``). Rows C29 to C31 are faults that release 1.3's
routed trial showed (``runs/trial_1_3.rst``), and rows C32 and C33 those that its
first two clean runs showed (``runs/release_1_3.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A 1 GHz input gives a record every cycle, but a registered pop that
       crosses two boundaries moves one record every 3 to 5 cycles, so the
       queue fills in about 80 cycles and records miss their slots.
     - high
     - Credit port: the channel pushes while it holds a credit (8 after
       reset), the spine buffers 8 records per channel and returns a credit
       for each record it takes into a slot.
     - ``test=workload``: four channels crossing every cycle for over 2,000
       cycles, events equal to the model, ``samples_per_cycle`` 64, no
       overflow or stale record
   * - R2
     - With a 1 GHz square wave and a holdoff of 1,000 samples, slots
       ``s+1`` and ``s+2`` check the holdoff against an old trigger and fire
       16 samples apart.
     - high
     - Holdoff and sequence re-arming are closed in the one event stage,
       which keeps the holdoff remaining from the start of each slot.
     - ``test=holdoff``: several holdoffs with a crossing every cycle,
       events equal to the model
   * - R3
     - DC input on one bin: writes of bank A in flight at the boundary are
       forwarded into bank B, so both counts grow every window and wrap.
     - high
     - Each update carries its bank to the write; forwarding matches bank and
       word; the search starts after the old bank's last write.
     - ``test=bank_boundary``; assertion in ``chan_update`` that a searched
       bank is never written by an update
   * - R4
     - Old upper threshold 2112, new 2264, crossing 2080 to 2150 compared one
       cycle before the load: the divider gets 2.6 and returns 0xFF.
     - medium
     - Each flag carries its threshold down the pipeline.
     - ``test=band_load``; assertion at every divider that the numerator is
       below the denominator
   * - R5
     - A 937.5 MHz square wave locked to the sample clock puts every update
       of lane ``cycle mod 16`` on one level, the base mode vanishes and
       triggering stops.
     - medium
     - The update lane is offset by a 4-bit LFSR for each block of 16 cycles,
       every lane once a block.
     - ``test=lane_lock``
   * - R6
     - Signal held at 1200 while the band moves from [2016, 2080] to
       [776, 840]: lane 0 completes a rising crossing against the old carry
       with ``s[-1] = s[0]``.
     - high
     - At a band load the carry is set again from ``s[-1]`` against the new
       band (see S2 for the case inside the band).
     - ``test=band_load``; the divider assertion of R4
   * - R7
     - After reset the first searches read power-up or pre-reset counts, and
       in four-state simulation the thresholds go X at the first boundary.
     - high
     - Both banks are cleared in one 128-cycle pass after every core reset;
       the first window's search is discarded; a search with no result keeps
       the band.
     - ``test=core_reset``; four-state reset simulation
   * - R8
     - A floor write reaches a node while ``rst_n`` is low; the request waits
       and is written when the reset ends, or a toggle handshake replays the
       last write.
     - high
     - ``rst_n`` synchronized into ``ring_clk`` in every node; the node drops
       requests and answers with status ``10`` while it is asserted; the core
       takes only a new request edge after its reset; minimum ``rst_n`` length
       8 ``ring_clk`` periods.
     - ``test=resets``: a core reset at minimum length in each ``ring_clk``
       cycle of a write transfer
   * - R9
     - Levels 800 and 1600 and one sample at 4095: the top mode is bin 255
       with a count of 1, the width is 256 bins and the band edge wraps.
     - high
     - Minimum occupancy count in the range pass (default window / 1024); no
       result keeps the band; band computed in 13 bits and saturated.
     - ``test=glitch_triangle``
   * - R10
     - 4,500 cells and about 290 hold buffers in a 15 x 40 um histogram
       column are about 99% full against 54%.
     - medium
     - Column about 27 um, lane datapath about 88 um.
     - floorplan check ``scripts/check_floorplan.py`` on the placed
       partition: the column is 27.01 um and 34% full after placement, the lane
       datapath 56% (``make check``)
   * - R11
     - 16 crossings at K = 2 need about 10,000 cells of qualification, taking
       the spine to about 16,500.
     - medium
     - Spine budget 13,000 to 16,500; K chosen from the first synthesis of
       both levels; spine region sized from it.
     - first synthesis cell counts in ``runs/placement_trial.rst``: spine
       19,022 cells, over the budget because its record buffers hold 2,304
       flops; region sized to 105 um
   * - R12
     - A 400 ps clock latency at the ``trg_*`` flops leaves -17 to -70 ps
       against a 450 ps output delay.
     - rejected
     - None: port budgets count from the mean clock arrival at the port's
       registers, so the insertion delay cancels; the integration notes give
       the insertion delay.
     - top sign-off run: its worst output paths in both modes at both
       corners are scan outputs, not ``trg_*``; on the top's final database
       with its extraction, ``trg_*`` output slack is +344 ps setup and +74 ps
       hold at SS, +431 ps and +34 ps at FF in ``func``, and over +5.8 ns and
       +55 ps in ``shift``
   * - S1
     - A triangle over codes 1,024 to 3,071 fills bins 64 to 191 evenly, both
       mode widths are 128 bins and the half-width is 2,048 codes, so both
       band edges lie outside the signal and triggering stops at the first
       band load.
     - high
     - The measured half-width is capped at a quarter of ``top - base``
       before the floor is applied.
     - ``test=glitch_triangle`` (triangle part)
   * - S2
     - A slow edge armed below the band is inside the band when the window
       boundary falls; setting the carry from the neutral ``s[-1]`` forgets
       the low state and the rising crossing is lost, although the band did
       not change.
     - high
     - At a band load the carry is replaced only when ``s[-1]`` is outside
       the new band, and kept when it is inside.
     - ``test=band_load`` (slow edge across a boundary)
   * - S3
     - A read of ``u_ch0`` followed at once by a frame for ``u_ch1``: the
       reply and the passing frame need the same output cycle, and a second
       write can change data that is crossing.
     - high
     - One outstanding frame on the ring; every addressed frame returns at
       ``ring_out`` with its status (also when a core reset drops it); a
       frame reaching a busy node is discarded.
     - ``test=resets`` and every run's ring master, which checks each
       returned header
   * - S4
     - Changing the window from 4,096 to 65,536 in two 16-bit writes gives a
       zero length between them, the banks swap every cycle and a band is
       computed from mixed windows.
     - high
     - ``WINDOW_LO`` is staged and a write of ``WINDOW_HI`` commits both; the
       new length applies from the next boundary; lengths below 1,024 are
       taken as 1,024.
     - ``test=window_change``
   * - S5
     - A ``timebase_sync`` in traffic restarts the stamps while records with
       old stamps are still buffered; they wait almost 4,096 cycles at the
       buffer heads, credits run out and triggers are lost.
     - high
     - Old records are processed in the old count, and the slot count and
       event base switch together at the first slot of the new count; stale
       heads are discarded with their credit returned; a channel sends no
       record between a core reset and its first align.
     - ``test=timebase``
   * - L1
     - A stale head is discarded one a cycle, so after one stale record a
       channel that sends every cycle stays one record behind and every later
       record is stale too, until a cycle without a record.
     - medium
     - None yet. In this integration no record is ever stale, because stamps
       and slots run from one align pulse through fixed delays; a merge that
       discards a stale head and takes the next in the same cycle would end
       it.
     - open; no run reaches a stale record (see the mutant survivors in
       ``signoff/pending``)
   * - L2
     - Gate simulation from random or all-ones state fires the RTL
       assertions before the reset synchronizer has flushed, and a ring node
       sends one word from its power-up state.
     - low
     - Assertions wait for the first reset; the bench counts ring frames from
       four cycles after the ring reset.
     - ``runs/gatesim_fix.rst``: partition ``gatesim`` passes 24 of 24
   * - L3
     - An ``rst_n`` pulse shorter than the minimum can reach the core but not
       the ring node's synchronizer, which then waits for an acknowledge that
       never comes and discards frames until a ring reset.
     - low
     - None: the minimum ``rst_n`` length of 8 ``ring_clk`` periods rules it
       out, and the interface note states it.
     - ``test=resets`` applies every reset at its minimum length
   * - C1
     - The top signed off on the partition's timing view read +1.6 ps of hold at FF on ``rec_data`` of ``u_ch1``, where flat timing on the same netlists read -8 ps.
     - high
     - The model counted the constraints' 10 fF output load on top of the top's own load, and its one table an arc holds the late arrival, about 5% above the early one. The views are written with the outputs unloaded, and the top derates the model's arcs to 0.90 early.
     - ``scripts/view_check.py`` on the views against flat timing (``runs/closure.rst``)
   * - C2
     - Balanced at SS only, the far partitions were clocked 18 to 21 ps after the spine at FF, because their trunks are mostly wire, and the sample inputs took 1,683 hold buffers at the top.
     - medium
     - The levels are balanced on the mean of their SS and FF arrivals, with a trunk repeater every 40 um.
     - hold buffers on the sample inputs at the top: 1,683 before, 332 in the closure run; flat timing at FF, level means within 10 ps (``runs/closure.rst``). In the final run 631, with the outer partitions 15 ps after the spine at FF, where global route ran 79 um of the ``clk`` port net on M2 (``runs/final.rst``)
   * - C3
     - The rail at the top of the margin under the partitions had no via to the M5 straps, which the partitions' halo cut one rail short, and VSS dropped 8.43%.
     - high
     - The partitions' grid halo is 0.27 um on the south side, so the straps reach that rail.
     - ``runs/top_power_grid.rst``; sign-off ``ir`` of the closure run
   * - C4
     - Each partition's 39 mA enters at the middle of its M6 pins, and with M7 at 5.4 um and M9 at 21.6 um the top dropped 2.12% on VDD against its 2% share.
     - medium
     - M7 at 2.7 um, M8 at 7.2 um and M9 at 10.8 um, derived in the plan.
     - ``runs/top_power_grid.rst``; sign-off ``ir`` of the closure run
   * - C5
     - The open strips at the die's west and east ends drew the far partitions' first output buffers 150 um away from the spine, and 45 pins broke the 320 ps slew limit.
     - medium
     - Soft blockages over the end strips, as over the channels.
     - sign-off ``electrical`` of the closure run
   * - C6
     - With a zero minimum delay in the port budget, ``rec_data`` missed hold by 8 ps at FF in flat timing in the near instances, and ``smp_data`` kept 1 ps.
     - high
     - Rebudget from the flat arrivals: ``rec_*`` minimum output delay -15 ps, ``smp_*`` minimum input delay -10 ps.
     - ``runs/boundary_before_rebudget.rst`` and the table after the rebudget in ``runs/closure.rst``
   * - C7
     - The record queue, its overflow flag and the credit rules were never driven, since the queue stays in bypass in every top-level run.
     - medium
     - A partition bench on the channel's own ports fills the queue to 64, overflows it, drains it in order and returns a credit in the cycle one is spent.
     - partition sign-off bench ``record_queue`` and ``credit_return``; mutants 28 of 30
   * - C8
     - In the closure run's routed top, 15 pins broke the 320 ps slew limit at SS: the loads of ``test_mode``, held in every mode and so left unbuffered by port buffering and repair over 700 um, and six record pins of the outer partitions, whose first repeater stood at the spine's end of a 160 um wire driven by the partition's output cell.
     - medium
     - The repair stage fixes a BUFx12 beside each of the 87 outputs of ``u_ch0`` and ``u_ch3``, in the channel, and builds the ``test_mode`` tree: BUFx12 at the port and beside each inner partition's pin, BUFx4 repeaters every 40 um along the corridor, BUFx12 beside each outer partition's pin.
     - sign-off ``electrical`` of the final run (``runs/final.rst``): 4 pins over at SS, worst 363 ps, on spine-to-channel nets of 105 to 190 um, which row C10 covers; none in the run of record (``runs/margins.rst``)
   * - C9
     - The top's routed ECO stage, which buffers the nets within 5% of a limit and repairs setup on the extracted wires, routes again every net of the cells beside each changed one (4,244 nets in the final run), and its detailed route stopped on DRT-1231 at a scan flop's ``SE`` pin in the closure run and again in the final run, after 73 minutes at four threads.
     - medium
     - The ECO routes again only the nets that it changes. A DRT-1231 stop routes again the nets of the pin's cell and of its neighbours, up to three times, and each attempt's router log stays in a file of its own, so that a stop routed round leaves no error in the stage's log.
     - on the final run's database: 173 nets routed again, 0 violations after five passes, no DRT-1231, setup +21.0 ps and no slew over the limit at sign-off (``runs/margins.rst``)
   * - C10
     - The outer partitions' long nets from the spine (105 to 190 um, mostly on M6 in the corridor) extracted at 1.25 to 1.6 times the slew that global route estimated, and the event path lost 17 ps of setup between global route and sign-off, because the corridor's wires run at minimum pitch between neighbours (0.21 to 0.27 fF/um against the platform's 0.176 on M6).
     - medium
     - The top keeps a 30 ps setup margin and a 50% margin on capacitance and slew in its repair at global route.
     - trial at 30 ps and 35%: setup +19.1 ps, 1 pin at 332 ps; run of record at 30 ps and 50%: sign-off setup +12.5 ps, no slew or capacitance over a limit, flat timing +12 ps (``runs/margins.rst``)
   * - C11
     - The partition model's setup and hold arcs at its inputs are single values without the on-chip variation of the partition's paths or the transition at the pin, so the top on the views read up to 75.6 ps more slack than flat timing at ``ring_in_*`` and 269.5 ps at ``rst_n``.
     - medium
     - ``flow/model_calibrate.py`` makes each input check arc a table over the pin's transition, raised to the routed netlist's derated port timing with ``test_mode`` at 0. The outputs keep their one table for the late and early arrival.
     - ``scripts/view_check.py`` in the run of record: worst optimism in ``func`` +6.5 ps, at an output; in ``shift`` ``rst_n`` +525.8 ps against 8.5 ns of flat slack; still open in ``signoff/pending`` (``runs/margins.rst``)
   * - C12
     - The partition model's input pins carry no transition limit, since ``write_timing_model`` writes none, so the top's repair left the reset nets into the outer partitions unbuffered and sign-off checked no limit there: in the run of record ``u_ch3/rst_n`` read 426 ps and ``u_ch0/rst_n`` 396 ps at SS, where the port buffer behind each pin is built for 320 ps.
     - medium
     - ``flow/model_calibrate.py`` writes ``max_transition`` 320 ps on every input pin of the model.
     - trial to global route and the clean run (``runs/clean_run.rst``): worst reset pin 142 ps at SS, setup and hold at global route unchanged
   * - C13
     - The top's final stage read the routed database, and the routed ECO stood outside ``make signoff``. The clean run's routed top missed hold at FF by 0.05 ps at ``u_ch2/smp_data[2]``, which the repair at global route had left at its 5 ps margin on estimates.
     - medium
     - The routed ECO's hold repair on the extracted wires mended it (133 hold buffers, hold +5.0 ps at FF), but its detailed route left 470 spacing violations on M1 and M2 between the spine's gated clock nets and the rails, so the final stage went on reading the routed database until release 1.6, whose final stage reads the routed ECO once C31's fix had made it route clean. The cause of the loss is the global-route estimate of the spine's tree, 10.6 ps late at FF against its extracted wires while the trunks to the partitions agree, so the hold repair at global route gives the partitions' clock pins 11 ps more hold uncertainty.
     - ``runs/clean_run.rst``, the routed ECO; run of record (``runs/grt_hold_run.rst``): sign-off hold +2.0 ps at FF, setup +26.0 ps, 543 more hold buffers at global route, and the pending row removed
   * - C14
     - The flow's final stage read its extracted SPEF without a corner, which annotates the first corner only, so the FF corner of that session was timed without wires: the top's mean FF clock arrival read 315.5 ps there and 321.5 ps in a session of FF alone, and the clean run's final stage reported hold -4.5 ps at FF where sign-off read -0.05 ps.
     - low
     - ``flow/openroad/limits.tcl`` reads the extracted SPEF once for each corner of the session.
     - run of record (``runs/grt_hold_run.rst``): the partition's final stage reads hold +0.5 ps at FF (was -2.5 ps), as its sign-off does, and the top's +2.0 ps, as its sign-off does
   * - C15
     - The partition model was written with ``test_mode`` at 0 and kept ``write_timing_model``'s output arcs, unloaded tables that carried the late arrival alone, so the top on the views read up to 17.1 ps more slack than flat timing at ``scan_out`` in ``func`` and 520.9 ps at the reset bounds in ``shift``; its input arcs were raised with one correction for both input edges and with an ideal ramp at the clock pins.
     - high
     - Arcs for both modes under conditions on ``test_mode``; input checks calibrated for each input edge over the input transition and the clock pins' drive by the top's trunk cell; output arcs from the routed netlist over the clock drive and the load; the top's early derate on the model (0.89) from the measured least early-over-late ratio, which the calibration checks on every build (``doc/integration.rst``).
     - ``tests/model_views/run.py`` (CI); ``scripts/view_check.py`` on the run of record's databases with the new model: at most +1.0 ps, from +8.5 ps with the release 1.0 model read the same way; the run of record of release 1.1 (``runs/model_run.rst``): VIEW CHECK PASS, at most +0.7 ps, no reading of 2,440 a mode over the 2 ps margin, and the top signed off on the model at setup +26.7 ps and hold +2.5 ps
   * - C16
     - The view check's output delays counted from the register nearest the mean clock arrival, which is the top's own on the views and either level's in flat timing, 8.3 ps apart for ``clk`` at SS, so the check read the constraints' reference as model error.
     - medium
     - The check times both readings from the register that the views chose, in its own flat sessions, and prints those registers.
     - ``tests/view_reference/run.py`` (CI); on release 1.0's model the largest ``func`` figure read +8.5 ps in place of +17.1 ps, and the check still failed (``runs/model_run.rst``)
   * - C17
     - The view check reads a partition pin's slack from the timer's pin slack, at the loads behind the pin in flat timing, which propagates required times back through the pin's fanout; at ``u_ch1/ring_in_data[0]`` for hold at FF that reads 202.1 ps in flat timing, where the worst path through the pin (to ``u_ch1/acc_addr[0]``) has 178.7 ps, so the check read -26.3 ps of pessimism there where the paths read -2.9 ps.
     - low
     - The check's verdict stands on its largest difference, which both readings give alike; ``scripts/pin_paths.tcl``, run in the check's sessions, reads the worst path through every pin of both readings (about 15 minutes more a flat session), and ``scripts/pin_paths.py`` and ``scripts/view_table.py`` set the two readings side by side.
     - on the run of record's databases with the new model, ``func``: largest difference +1.0 ps in both readings; the pin-slack reading's -26 to -31 ps at ``ring_in_*`` and ``ring_out_*`` hold, -60 to -62 ps at ``rec_credit`` setup and -37.7 ps at ``timebase_align`` hold read -3.0 to +0.7 ps by path (``runs/model_run.rst``)
   * - C18
     - The top's tree stage orders the partitions by their database handles, which hold memory addresses, so two builds of one commit balance the partitions' branches in another order and differ from the tree on: the trial and the run of record of release 1.1 printed the levels in another order, and their final stages read setup +28.8 and +26.7 ps, hold +2.9 and +2.5 ps at FF.
     - low
     - The tree stage orders the partitions by instance name (``flow/openroad/cts.tcl``).
     - ``runs/hold_causes.rst``: two runs of the tree stage from one placement wrote the same database, byte for byte; release 1.2's run of record and a second build of its top at the same commit (``runs/hold_run.rst``)
   * - C19
     - The top's scan chains were stitched by location before the tree, in 2 um serpentine columns, while the tree builder's leaves hold 8 flops on average, so only 19% of hops stayed on one leaf. A hop between leaves whose common buffer lies three or more levels up carries 8.6 to 19.8 ps of the 5% derates on its hold check at FF, and 1,455 of the top's 4,028 hops took 1,938 hold buffers; no hop failed from the hop itself.
     - medium
     - The tree stage stitches each clock's chains again along its tree (``flow/openroad/scan_order.tcl``): one leaf's flops in a row, then the nearest subtree under the same buffer, with equal shares, the same clocks and the same ports; the chain check runs on the final database too.
     - ``runs/hold_causes.rst`` (every hop of chain 20 before and after, ``runs/hold_chain_20.csv``); run of record of release 1.2 (``runs/hold_run.rst``, ``make hold-report``); scan shift simulation and ``check_floorplan.py --chains`` on its final database
   * - C20
     - The repair at global route gave all four partitions' clock pins 11 ps more hold uncertainty, set when the estimate read the spine's tree late and ``u_ch2``'s trunk right. Against release 1.1's extraction the estimate reads the outer partitions' trunks 25 to 31 ps late, so only ``u_ch2`` (7.4 ps) and ``u_ch1`` (0.5 ps) needed any of it; the 11 ps cost 829 hold buffers at the sample inputs, and ``u_ch0``'s inputs kept +35 ps or more of hold slack.
     - medium
     - Re-derived per partition from that extraction with 2 ps to spare: ``u_ch1`` 11 ps, ``u_ch2`` 18 ps, the outer partitions the constraints' 8 ps (``flow/settings/trig_top.tcl``).
     - ``runs/hold_causes.rst`` (release 1.1's global route with 8 ps: 1,285 hold buffers in place of 2,117); run of record of release 1.2 (``runs/hold_run.rst``): hold at every sample input at sign-off
   * - C21
     - The trunks to the partitions are estimated about 10% fast at the tree stage and about 12% slow at global route against their extracted wires (``trunk_clk_u_ch3_*``). The levels are balanced on the first, so ``u_ch2`` and ``u_ch3`` are clocked 8.3 and 17.9 ps later at sign-off than balanced, and their sample inputs need up to 12 and 23 ps of hold delay; global route repairs on the second, which reads the outer partitions' inputs 12.5 and 19.1 ps worse than they are.
     - low
     - None in this release: the inputs are repaired with delay cells (C23). A non-default rule on the trunk nets, whose neighbours in the corridor run at minimum pitch, is the candidate at the cause.
     - ``runs/hold_causes.rst``; listed as a weakness
   * - C22
     - The trunks and the spine's delay chain leave the ``clk`` port separately, so paths from the partitions' outputs into the spine share no clock buffer, no pessimism is removed, and the derates leave 29.6 ps (median) on their hold checks; flop-to-flop paths in the spine whose common buffer is the tree's root (142 ps above the flops at FF) keep 17.9 ps. Together 225 endpoints under the margin before the tree's repair.
     - low
     - None in this release beyond delay cells (C23): a common buffer chain ahead of the split between trunks and spine is the candidate, and its gain is 5% of that chain on each side of every such check.
     - ``runs/hold_causes.rst``; listed as a weakness
   * - C23
     - Hold repair chained BUFx2 cells (11 ps at FF) where the sample inputs need 5 to 30 ps and the other logic 5 to 20 ps, since the platform's dont-use list bars the HB delay cells.
     - low
     - HB1xp67 to HB4xp67 (10 to 28 ps at FF) are free while ``repair_timing -hold`` runs and barred again after it (``flow/openroad/hold_cells.tcl``): the tree's repair took 288 cells for the endpoints that took 435 buffers.
     - ``runs/hold_causes.rst``; run of record of release 1.2 (``runs/hold_run.rst``): DRC, LVS and router clean with the delay cells
   * - C24
     - The partition's scan chains were stitched by location before its tree, so 43.5% of its hops stayed on one leaf. 605 flop-to-flop hops crossed leaves whose common point lies six to nine levels up (the gate tree's root, or only the ``clk`` pin), where the derates leave 8.1 to 22.1 ps on the hold check at FF; 987 hold buffers served them, and 659 of the 3,127 hops carried one at sign-off. No hop failed from the hop itself.
     - medium
     - The partition's tree stage stitches its chains again along its tree, as the top's has since release 1.2 (C19; ``flow/settings/trig_channel.tcl``), and the chain check reads the partition's final database too.
     - ``runs/hold_causes_1_3.rst`` (every hop of chain 1 before repair, ``runs/hold_chain_1_partition.csv``); trial of release 1.3 (``runs/trial_1_3.rst``, ``make hold-report``); release 1.3's run of record (``runs/release_1_3.rst``: 33 of 3,127 hops with a hold cell); scan shift simulation and ``check_floorplan.py --chains`` on both final databases
   * - C25
     - The budget's minimum input delay at the sample inputs, 10 ps before the registers' mean arrival, needs 43.5 ps of delay inside the partition at FF with the capture clock's late derate, the hold time, the uncertainty and the flow's margin; the partition's repair met it in BUFx2 steps of 11 ps, 928 cells over 192 inputs.
     - low
     - The partition's hold repair takes the HB delay cells (C23): about 1.9 cells an input. The budget stays as the chip's floorplan and budgets rest on it.
     - ``runs/hold_causes_1_3.rst``; trial of release 1.3 (``runs/trial_1_3.rst``, ``make hold-report``) and its run of record (``runs/release_1_3.rst``: 374 hold cells at the sample inputs, 931 in release 1.2), with flat timing positive at every sample input in all four instances
   * - C26
     - The SRAMs' clock buffers share only the ``clk`` pin with the registers that write them. The SRAM is clocked 32.5 ps after its launch flop (median), the derates leave 21.8 ps, and its typical-only view asks 50 ps of hold time, so 246 SRAM inputs were under the margin before repair and took 300 hold buffers.
     - low
     - None at the cause in this release: the HB delay cells take about a third as many. Clock pins of the SRAMs on the register tree, where they would share its buffers with the flops that write them, are the candidate.
     - ``runs/hold_causes_1_3.rst``; listed as a weakness
   * - C27
     - Each pipeline stage of the lane datapath has a clock gate whose subtree spans the datapath, and the gates hang from different leaves of the gate tree. Flops that exchange data share only the gate tree's root or one of its leaves, 100 to 135 ps above them, and the derates leave 14 to 18 ps; so 412 flop-to-flop endpoints that pass at zero margin missed the flow's 5 ps hold margin by 2 to 4 ps and took 789 hold buffers.
     - low
     - None at the cause in this release: the HB delay cells give one to an endpoint. A common clock net for the datapath's gates is the candidate; it would still leave each gate's own subtree below the common point.
     - ``runs/hold_causes_1_3.rst``; listed as a weakness
   * - C28
     - The top's repair before routing kept 30 ps of setup margin on the global-route estimate, which reads long logic paths about 1 ps a stage fast against the extraction: release 1.2's two worst paths read +36.1 and +42.1 ps there and +17.9 and +21.1 ps at sign-off. Release 1.2's chain order also gave the first path's launch flop a farther scan input (4.1 fF on its QN in place of 1.6 fF).
     - medium
     - 50 ps of setup margin in the top's repairs before routing, and the scan input after a flop within 80 ps of a setup miss at the tree stage behind a buffer of its own (``flow/settings/trig_top.tcl``, ``flow/openroad/scan_order.tcl``).
     - ``runs/hold_causes_1_3.rst``; trial of release 1.3 (``runs/trial_1_3.rst``) and its run of record (``runs/release_1_3.rst``): setup at SS +42.7 ps; ``make hold-report`` fails under +26.7 ps
   * - C29
     - Stitching the chains again along the tree gave a chain a new last flop and moved to it the buffer on the way to ``scan_out``, which the repair before the tree had shared with a functional load of the old last flop: in release 1.3's trial ``_28935_/A1`` read ``u_spine.g_input[3].u_input.entry_data[80]`` in place of ``u_spine.u_event.last_cycles_q[0]``, and sign-off's equivalence found ``u_spine.u_event.armed_quiet_q`` changed.
     - high
     - The new last flop takes over only the buffers that serve the way to the port alone (``scan_out_load`` in ``flow/openroad/scan_order.tcl``), and the tree stage compares every flop's functional loads before and after and stops on a change.
     - ``runs/trial_1_3.rst``; ``tests/scan_order/run.tcl`` (CI) with a shared buffer at a chain's end, which fails with release 1.2's chain end; the tree stage's own comparison, which stops on the trial's placement with the old code
   * - C30
     - The partition's hold repair put delay cells between input pins and their port buffers (199 input nets at its tree's repair), so a pin drove an HB4 cell where the model stands for a port buffer, and the view check read ``u_ch3/smp_data[2]`` hold 2.1 ps better on the views than flat.
     - low
     - The partition's hold repair keeps its input ports' nets as they are (``hold_keep_input_nets``, ``flow/openroad/hold_cells.tcl``).
     - ``runs/trial_1_3.rst`` (the path through the pin in both of the check's sessions); on the trial's tree no input net keeps a hold cell
   * - C31
     - The routed ECO's detailed route flagged hundreds of the tree's clean wires against the rails while the tree's nets carried the tree builder's non-default rules, and kept 307 of them through 64 iterations, so the partition's ECO stopped on its route check.
     - medium
     - The ECO takes the non-default rules off before it routes, and keeps the global route stage's guides for every unchanged net (``flow/openroad/eco.tcl``).
     - ``runs/trial_1_3.rst``: the same edit then routed clean in four iterations, and the partition signed off but for its moved record figures
   * - C32
     - With hold repair kept off the input nets (C30), each sample pin's net was the wire to its port buffer, and the placer had moved those buffers up to 29.6 um towards the sample registers. ``smp_data[39]``'s model pin carried 6.6 fF (2.0 fF in release 1.2). The top's driver sees that wire as one lumped capacitance on the views and behind its resistance flat, so in the first clean run of release 1.3 the view check read ``smp_data`` hold at FF 2.5 to 2.8 ps better on the views than flat, in all four instances.
     - medium
     - The sample inputs' port buffers are fixed in the first row beside their pins (``fixed_port_buffers smp_*`` in ``flow/settings/trig_channel.tcl``), as the top's own sample ports' buffers are.
     - ``runs/release_1_3.rst``: the first run at ``f15b389`` (the miss and its trace); the run of record at ``c0953f9``, whose view check reads ``smp_data`` hold at FF +0.4 ps in all four instances (``runs/view_check_1_3.rst``)
   * - C33
     - In release 1.3's second clean run the partition's routed ECO (77 hold cells among routed ones) stopped on DRT-1231 at a flop that it had not changed, and a route of every net again kept 16 violations on M2 and M3 through 64 iterations. Fifteen lie within 2 um of the ECO's HB4xp67 cells, most of which stand between a flop's ``QN`` net and the inverter that it drives, and 10 around four such cells within 3 um of each other among the sample registers. The ECO stage stopped on its route check, and ``make`` with it.
     - high
     - After a stop or a miss the ECO repairs the route locally (new cells near the named ones moved apart, their nets' wires destroyed, those nets on the ECO session's guides) before it routes every net again; that removed the DRT-1231 stop in a scratch run of the same edit, and the 16 violations stayed. The partition's global route now repairs hold with 10 ps of margin (``grt_hold_margin``), since it read hold 3.8 to 5.0 ps better than the routed wires; on the same placement the routed wires then read +7.0 ps, and the ECO placed no cell.
     - ``runs/release_1_3.rst`` (the second run and the scratch runs of its ECO and of the partition with the new margin); the run of record at ``c0953f9``, whose ECO read hold +7.0 ps at FF, placed no cell and routed clean. The 16 violations' cause in the router is not removed: an ECO that places cells among routed ones there is not covered

Release 1.4: single-shot arming
-------------------------------

Single-shot arming is a functional ECO (``eco1``) on release 1.3's routed top,
and its change was reviewed in the same way. Its RTL, model, vectors and bench
changes are one patch that ``make eco1-rtl`` applies to a copy of the
checkout, so every test below runs on that patched copy. The single-shot cases
are the phase ``single_shot`` of ``test=resets``, played after that run's own
checks, with its vectors in ``tests/cases/single_shot``. Its writes land in
the cycle that each case names, calibrated from the event of the phase's first
arm write. Row E6 is a fault that working E1 through showed, and row E7 one
that a driver written from the interface note met.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - ``single`` 1, armed, holdoff below one slot and a crossing in every slot. With ``armed`` cleared from the registered event alone it is still 1 in the next cycle, so slot ``s+1`` fires too (two events, ``EVENTS`` 2). With ``armed`` cleared from ``fire`` in the same cycle a gate follows the top's worst endpoint, and setup at SS falls below +37.7 ps.
     - high
     - The event stage is open when ``single`` is 0, or when ``armed`` is 1 and the event flop does not hold an event sent while armed. The term is formed from flop outputs alone and joins the stage with the holdoff state's in-slot flag, so no gate follows ``fire``. ``armed`` is cleared from the event flop.
     - ``test=resets``, phase ``single_shot``: the calibration shot with a crossing in every slot and holdoff 0 gives exactly one event and ``EVENTS`` advances by 1; one shot with a holdoff of 8 samples. The ECO sign-off's setup at SS, at least +37.7 ps: +42.7 ps at ``8969b49`` (``runs/eco1.rst``), the same path as release 1.3's, with the new term's path at +73.6 ps
   * - E2
     - Any ``CTRL`` write with bit 12 set re-arms. After a shot the driver changes the slope by a read-modify-write of ``CTRL`` with bit 12 still 1, the spine arms again and a second capture overwrites the held one.
     - medium
     - Arming is a command bit ``CTRL[13] arm`` that reads 0. ``single`` only selects the mode, and a write with ``arm`` at 0 leaves ``armed`` as it is.
     - ``test=resets``, phase ``single_shot``: a read-modify-write of ``CTRL`` after the shot (both slopes, ``arm`` 0) with a crossing in every slot sends no event and ``STATUS[1]`` reads 0; one while armed leaves the spine armed for one shot
   * - E3
     - The change keeps the latency at 20 cycles, while the channel's 14 cycles and the spine's allowance of 10 add to 24.
     - rejected
     - None. 24 cycles is the bound, and the pipeline gives 20, 14 of them to the record port, because the slot wait is shorter than its allowance. The plan's Fixed latency section names both.
     - ``test=latency`` on the patched copy: ``latency_cycles`` 20, as in release 1.3, and the throughput run's ``samples_per_cycle`` 64
   * - E4
     - Five new runs would make seventeen against the bench check's twelve, and an extra bench does not count at a release.
     - medium
     - The new cases are a phase of ``test=resets`` after all its own checks, which stay. A ring reset alone while armed is among them.
     - The patched bench's twelve runs, in the ECO's sign-off and in a sign-off of the patched copy (``--only lock,design,bench``)
   * - E5
     - ``single`` cleared while armed left ``STATUS.armed`` at 1. Arm, then write ``single`` 0 before any crossing: ``armed`` stays 1 in free-running mode and drops at a later event.
     - low
     - A write with ``single`` at 0 clears ``armed``.
     - ``test=resets``, phase ``single_shot``: ``single`` cleared while armed, by a write with ``arm`` at 0 and by one with ``arm`` at 1, then ``STATUS[1]`` reads 0 and every slot with a crossing sends an event
   * - E6
     - An arm write that lands beside an event of the free-running mode is spent by it when any event on ``trg_valid`` clears ``armed``. A write of ``single`` and ``arm`` that lands in the slot of a free-running event arms the spine, the event flop clears it in the next cycle, and no shot follows.
     - medium
     - ``armed`` is cleared only for an event sent while armed, which a third flop (``armed`` one cycle earlier) tells. The outcome of each meeting cycle is given in the interface note, under Single-shot arming.
     - ``test=resets``, phase ``single_shot``: arm writes landing in the slot of a free-running event and in the slot after it give the shot in the next slot after the landing and no later event; the same in single mode beside the shot. With the third flop left out (``armed`` in place of ``armed`` one cycle earlier) the run fails
   * - E7
     - A ``CTRL`` write that arms and also changes a qualification field reaches the first qualify stage and the event stage at different slots, since the first qualify stage works two slots ahead of the event stage. Free-running on channel 0 with a crossing of channel 0 at lane 5 and of channel 1 at lane 9 in every slot, an arm write that names channel 1 alone lands in cycle ``w``: slot ``w+1`` is armed but qualifies on channel 0 and spends the shot on it, and no event of channel 1 ever leaves. A write of ``single`` 0 with a new source opened the event stage two slots early, on candidates of the old source, and a ``HOLDOFF_HI`` commit bounded the events of the two slots qualified before its landing.
     - high
     - The write's ``arm`` and single-off pulses and its ``single`` bit reach the arming through two flops each, and ``HOLDOFF_HI`` commits both halves two cycles after its landing, so the slot of cycle ``w+1`` is the first to see every field of every spine register write. ``event_open`` is still formed from flop outputs alone. The interface note gives the cycle of a slot and the first slot of each field, under Single-shot arming and Spine registers.
     - ``test=resets``, phase ``single_shot``: an arm write that names channel 1 landing one slot before to five slots after the first slot with crossings of both channels, each event's channel checked; ``single`` 0 with a new source from a disarmed spine at two landings; ``single`` without ``arm`` and a new source; a holdoff commit beside free-running events. The previous ``spine_regs`` fails the phase at the first arm write with a new source (channel 0 lane 5 in place of channel 1 lane 9), and the mended arming with the previous holdoff commit fails at the holdoff case (``signoff run --only lock,design,bench`` on each variant, commit ``5ed3b6d``)

Release 1.5: a base for metal-only ECOs
---------------------------------------

Release 1.5 rolls single-shot arming into the RTL and designs spare cells into both levels. Rows B1 to B5 are the
review of its plan; rows S1 to S8 are faults and weaknesses that its runs showed (``runs/release_1_5.rst``). The
run of record is ``make -j 2 signoff THREADS=8`` at ``5ed3b6d``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - No run shows that the base can take a metal-only ECO: the rebuild places every cell again and no ECO is routed on it, so tie cuts, spare flop clocking, chain stitching and routing would first be tried on a real fix after tape-out, and every routed ECO of release 1.3's top had stopped once on DRT-1231 at ``u_spine.crossing_offset[147]``'s SE pin.
     - high
     - DRT-1231's cause, read on release 1.3's routed top: a gcell line, which is a worker's edge in the router's passes, crossed that M2 pin 17 nm from its end, and the pin's net had a wire vertex on the line inside the pin, so the worker on the short side held the pin and the wire's end but none of the pin's access points. Every routed ECO's set-up now destroys the wires of every net with such a pin (``release_edge_pins`` in ``flow/openroad/route_check.tcl``) and routes them again from their guides. A trial metal-only edit on each level's final database (``make spare-trial``) uses spares alone and changes no function.
     - Release 1.4's ECO routed again with that one net's wire destroyed: 0 violations, no local repair. The trial on the run of record's final databases (``make spare-trial``): the partition routed 48, 6, 8, 0 violations with 2 pins released, the top 56, 23, 0 with 9, neither with a local repair; ``frozen`` and ``equiv`` pass at both.
   * - B2
     - The spare count window does not follow the cover: a count stated against the whole design or a spine estimate says nothing about the cover, and the top's corridor groups answer no register.
     - medium
     - Each level's count follows from its cover (the plan's section on spare cells) and is stated against its own cells in its final database, spares, partitions, register files, taps and fill excluded. Above 2.5% the level's settings give the reason, which the spare script prints.
     - ``scripts/spare_cells.py`` on the partition's placed database in CI and on both final databases in ``make signoff``. In the run of record: partition 336 spares, 2.05% of 16,424 own cells; top 688, 2.96% of 23,259, with its reason printed; ``SPARES PASS`` at both levels.
   * - B3
     - A cluster 20 um away cannot serve a fix on the top's worst paths, in the event stage and the holdoff registers, where a minimum-size spare driving 40 um of wire loses tens of picoseconds at SS.
     - medium
     - Event clusters with x2 NAND2, NOR2 and BUF on two lines over the event stage and the holdoff registers, every such register within 10 um of a whole one (row S3).
     - The spare script's 10 um cover of those registers. In the run of record the farthest event stage or holdoff register, ``trg_event[13]``, lies 8.37 um from an event cluster.
   * - B4
     - Unclocked, unchained spare flops break the full-scan rule, and the chain check and scan shift simulation, which expect every flop but the synchronizers' first stages in a chain, go red; a spare flop taken into use would stay outside full scan.
     - medium
     - Spare flops are full scan's second named exception in the stitching, the chain check and the scan shift simulation. A spare flop taken into use is hung on a ``clk`` leaf, given ``scan_en`` and stitched into the chain beside its leaf neighbour in the same metal edit, with its hold in shift checked at FF.
     - The chain check and the scan shift simulation with the spares in, at both levels; the trial's stitched flop. In the run of record: ``SCAN SHIFT PASS`` through 5 and 23 chains with 42 and 240 spare flops outside them; on the trials the stitched flop's shift hold at FF is +16.4 ps (partition) and +15.0 ps (top) or more, and the chain checks pass with one spare flop stitched.
   * - B5
     - The rolled-in bench collides with the locked testbench: writing the patch's bench change into ``tb/`` fails ``signoff run --only lock``.
     - medium
     - The locked testbench is release 1.3's with the patch applied; ``rtl/``, ``model/``, ``tb/`` and ``tests/cases/`` landed in one commit (``7f52d6b``).
     - ``signoff lock`` and the bench on the rolled-in checkout: LOCK PASS, bench 16 of 16, latency 20 cycles; the run of record's ``bench`` at both levels. The run of record at ``5ed3b6d``, which also carries the mend of row E7: ``bench`` 16 of 16 at the top and the partition's runs, latency 20 cycles.
   * - S1
     - Single-shot arming added 8.7 um2 to the spine, and the floorplan, which sizes the spine region from its cells in steps of 0.432 um, widened the die to 723.600 um: 39,465 um2 against the locked 39,442 um2, and every north and south pin of the top moved.
     - high
     - The top's settings fix the spine region at release 1.3's 102.384 um, and the floorplan stops if the spine's cells would take more than 56% of it (54.2%).
     - The first clean run at ``738496a`` (the miss); ``goals`` and ``make pin-check`` on the run of record. In the run of record the die is 39,442 um2 (``goals`` pass), and ``make pin-check`` reads pins, outline, obstructions and pin order unchanged against release 1.3's abstracts.
   * - S2
     - A sample wire from ``u_ch0`` crosses ``u_ch1`` to the spine, where no repeater can stand. The first run left it 199 um behind one BUFx12, 326 ps of slew at SS against 320 ps after route, though the global route stage's repair with its 50% margin had passed it.
     - medium
     - Design repair at the top bounds every net at 150 um (``max_wire_length``), so such a wire gets a repeater in the rows below the partition that it crosses. Why the global route stage's repair passed the net is not read.
     - A scratch top through global route (longest net 134 um, no overflow); ``electrical`` on the run of record. In the run of record ``electrical`` passes at the top.
   * - S3
     - The register map's holdoff registers (``cfg_holdoff``, ``holdoff_staged_q``) lay at the spine's west edge from 40.8 um up, below the band of release 1.3's placement from which the one event line was derived; the first run left three of them up to 13.0 um from a whole event cluster.
     - medium
     - Two event lines at 43.0 um and 50.5 um, 8.5 um apart along them, cover the band from 39.0 um to the core's top edge, whatever the placer does inside it. 24 event clusters in place of 16.
     - The spare script on a scratch top's placement (8.59 um) and on the run of record's final database. In the run of record 8.37 um (``trg_event[13]``).
   * - S4
     - The chains were cut from a walk down the clock tree into equal shares, and on release 1.5's first placement the cut put 110 um of wire from ``scan_in[0]`` to its chain's first flop, behind a hold cell, 20 ps of setup at SS below release 1.3 on the placement estimate.
     - medium
     - A share may start at any of its flops and go on round to the flop before it, whichever keeps its two ports nearest its ends.
     - ``tests/scan_order``; the partition's global route at SS back to +87.4 ps on the same placement
   * - S5
     - The top's spare count is above 2.5% of its own cells, because the event lines' 10 um cover takes 384 cells.
     - low
     - None; the count's reason is in the top's settings and the spare script prints it.
     - The spare script on the run of record's final database. 2.96% in the run of record.
   * - S6
     - The four-state reset check sees the reset of ``armed_before_q`` only by reading the flop at the first edge after each release, since no port shows it while ``trg_valid`` is low.
     - low
     - None; the check reads the spine's 22 control registers by name, and it failed once with that reset removed.
     - ``scripts/reset_xcheck.py`` in ``make own-checks``
   * - S7
     - ``make hold-report`` stopped on the run of record's build with ``no min rise arrival at spare_e00_dff_0/CLK``: its clock pin list took every flop, and a spare flop's clock pin is on its cluster's tie net.
     - low
     - The clock pin list leaves out the spares by name (``spare_*``), as the scan shift and chain checks do.
     - ``make hold-report`` on the run of record's build, which then counted both levels and read the setup bounds
   * - S8
     - The top's setup at SS came out at +36.2 ps in the run of record, 1.5 ps below release 1.5's bound of +37.7 ps (release 1.3's +42.7 ps less 5 ps), on release 1.3's worst path, from ``u_spine.u_event.remaining_low_q[1]`` to ``trg_event[2]``, with two placement repeaters on its fan-out nets. The global route stage had read +45.1 ps, against +58.0 ps in the run at ``571e755``.
     - medium
     - Release 1.6: the top's final stage reads the routed ECO, which repairs every endpoint under 45 ps at SS on the extracted wires (``eco_setup_margin``, the bound and 7 ps for the changed nets' new wires); the pending row is removed.
     - ``make hold-report`` on release 1.5's run of record (``SETUP FAIL trig_top: under +37.7 ps``); release 1.6's run of record at ``217d933`` (``runs/release_1_6.rst``): five cells resized and eight hold buffers in the ECO, sign-off setup +45.1 ps at SS and hold +5.3 ps at FF, ``make hold-report`` passing the bound
