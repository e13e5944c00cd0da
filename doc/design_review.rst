Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it. Each row gives the failing case, its severity, the fix or the
reason for none, and the test or run that covers it. Bench runs are named by
their plusargs (``test=NAME``), and their vectors are in ``tests/cases/NAME``.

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
