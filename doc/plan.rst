Edelény-TRIG implementation plan
================================

Edelény-TRIG is the edge trigger of a four-channel 16 GS/s acquisition ASIC.
Each channel partition learns the top and base levels of its signal from a
256-bin histogram, sets a mid-level and a hysteresis band from them, finds up
to K crossings of each slope in every cycle of 16 samples and interpolates each
to 1/256 sample. The spine merges the four channels' crossing records in time
order, qualifies them and sends at most one trigger event per cycle to the
acquisition memory writer. We build it in ASAP7 for 1.0 GHz at the slow corner
(SS, 0.63 V, 100 C). Ports, registers and the exact behaviour are in the
Edelény-TRIG interface note; this note gives the structure, timing, floorplan
and clocking, and the sizes and margins behind them.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Contents
     - Cells (estimate)
     - Macros
   * - top
     - ``trig_top``
     - spine logic ``u_spine`` (module ``trig_spine``, flat in the top),
       partitions ``u_ch0`` to ``u_ch3``
     - 13,000 to 16,500 own
     - 4 partitions
   * - partition
     - ``trig_channel``
     - one database, placed four times
     - 21,000
     - 2 ``fakeregfile_128x64``, 1 ``fakeregfile_64x64``

``K``, the crossings interpolated per slope per cycle, is 2, the larger of the
two values the architects accept, because the first synthesis of both levels
came out under the size planned for them (see Sizes below). At ``K = 2`` the
record holds four crossing slots of 13 bits and a 12-bit stamp, which fills 64
bits exactly. The first synthesis of both levels and the choice of ``K`` are
recorded under ``runs/``.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - Domain
   * - ``clk``
     - 1.0 GHz
     - 100 MHz
     - every register outside the ring side of the ring nodes
   * - ``ring_clk``
     - 100 MHz
     - 100 MHz
     - ring nodes, asynchronous to ``clk``

In ``shift`` both ``scan_en`` and ``test_mode`` are 1. Setup uncertainty is
30 ps and hold uncertainty 8 ps in every mode. Cells and nets carry 5% early
and late derates, and the SRAMs, which have a typical view only, 10%.

Every crossing between the clocks goes through ``sync_bit``:

- ``rst_n`` into ``clk`` and into ``ring_clk``, ``ring_rst_n`` into
  ``ring_clk`` (reset synchronizers, one set at each level);
- the ring node's request into ``clk`` and the acknowledge back into
  ``ring_clk``. The address, data and read data that travel with them are held
  stable for the whole four-phase handshake, so they are sampled only after
  their qualifier has passed two flops.

Crossing paths are bounded by ``set_max_delay -ignore_clock_latency`` of one
destination period with ``set_false_path -hold``.

Channel pipeline
----------------

The crossing path is a straight pipeline with no stall. The histogram is a side
branch fed from the input register. The operand mux shares stage 5 with the
select, so that stage 6 can form three times the denominator and each divider
stage compares against ``2d`` and ``d`` or ``3d`` without a three-input add.

.. list-table::
   :header-rows: 1

   * - Stage
     - Register
     - Work in the cycle before it
   * - 1
     - input register
     - samples, ``smp_valid``, ``timebase_align`` at the pins; stamp counter
   * - 2
     - lane flags
     - each lane against ``U`` and ``L`` (one threshold copy per four lanes)
   * - 3, 4
     - arming scan
     - parallel prefix of the last non-neutral flag over 16 lanes, carry from
       the previous valid word
   * - 5
     - first-K select
     - the first two rising and the first two falling lanes, and the one-hot
       mux of ``s[i-1]``, ``s[i]`` and the threshold of each crossing
   * - 6
     - operands
     - numerator, denominator and three times the denominator of each divider
   * - 7 to 10
     - dividers
     - four restoring dividers, two fraction bits a stage
   * - 11
     - record
     - 64-bit record with the word's stamp
   * - 12, 13
     - record queue
     - ``fakeregfile_64x64`` as a FIFO, register bypass when empty
   * - 14
     - record port
     - ``rec_valid``, ``rec_data`` from flops while a credit is held

The histogram update is a read-modify-write pipeline on the bank of the
current window: bin register, read address, read data, increment, write with
the word's mask on one half. Every in-flight write to the same bank and word is
forwarded to the increment, so one bin can be updated every cycle. The search
of the other bank takes three passes of 128 reads plus the pipeline, under 400
cycles, well inside the shortest window of 1,024 cycles.

Spine
-----

Records enter an input register and an 8-entry buffer per channel. The merge
takes one time slot a cycle, at a fixed delay after the channels have sampled
the slot's words, so all four channels' records of a slot are in their buffers
when it is processed. Two qualification stages compute each crossing's slope,
source, coincidence and sequence terms, and the event stage closes holdoff and
sequence re-arming in one cycle before the output flops.

The credit loop (channel record flop, spine input register, buffer, slot take,
credit flop, channel credit register) is shorter than the 8 credits a channel
holds after reset, so a channel can send a record every cycle and its queue
stays in bypass.

The top bench's run ``test=workload``, in which all four channels send a record
every cycle for 3,000 cycles, gave these largest occupancies. We measured them
with ``tb/occupancy_probe.sv`` bound into the RTL of that run.

.. list-table::
   :header-rows: 1

   * - Buffer
     - Size
     - Largest occupancy
   * - spine record buffer, each channel
     - 8 entries
     - 1, the head register
   * - channel record queue
     - 64 entries
     - 2, the two bypass registers, with no read from the store

Fixed latency
-------------

The bound is 24 cycles from the edge at which a word is sampled at a partition
pin to the edge at which a receiver first samples ``trg_valid``.

.. list-table::
   :header-rows: 1

   * - Part
     - Cycles
   * - channel, pin to ``rec_valid`` (stages 1 to 14)
     - 14
   * - spine input register
     - 1
   * - buffer head register
     - 1
   * - merge register and ``rec_credit`` flop
     - 1
   * - first and second qualification stages
     - 2
   * - event stage into the ``trg_valid`` and ``trg_event`` flops
     - 1
   * - total, pin to a receiver's first sample of ``trg_valid``
     - 20

A word sampled at edge ``n`` is in the spine's input register after edge
``n+14`` and loads ``trg_valid`` at edge ``n+19``, so a receiver samples it at
``n+20``. The testbench run ``latency`` measures 20 cycles on every lane of
every channel, which leaves 4 cycles of the bound for later stages. The credit
loop is 5 cycles: the ``rec_credit`` flop loads 3 edges after the channel's
record flop, and the channel can spend the credit 2 edges later.

Resets
------

Each level synchronizes each reset into its domain with a two-flop
synchronizer, and every other flop has a synchronous reset or none, because no
ASAP7 scan flop has an asynchronous reset. In ``test_mode`` the synchronizers
are bypassed so the resets are controllable from the pins.

- ``rst_n`` must stay low for at least 8 ``ring_clk`` periods (80 ns) and 16
  ``clk`` cycles. The ring nodes need two periods to see their copy of it and
  up to four more to drop a waiting request, and the core pipelines are
  cleared by 16 cycles.
- ``ring_rst_n`` must stay low for at least 4 ``ring_clk`` periods (40 ns),
  two for the synchronizer and two to clear the node and handshake registers.

A core reset alone returns configuration to its defaults and clears both
histogram banks in 128 cycles. A ring reset alone loses only frames in flight.
The core side of a ring node takes a request only on a new request edge seen
after its own reset, so a write is never accepted or replayed across a core
reset.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Per channel
     - Total
     - Size (um)
     - Pins
   * - histogram banks
     - ``fakeregfile_128x64``
     - 2
     - 8
     - 8.36 x 33.60
     - west edge, M4
   * - record queue
     - ``fakeregfile_64x64``
     - 1
     - 4
     - 8.36 x 28.00
     - west edge, M4

Both are one-read, one-write register files with both clocks on ``clk``. Their
Liberty is typical only (218 ps clock to output, 50 ps setup and hold), so they
carry a 10% derate at every corner, and every figure that rests on them is an
estimate. They ship no usable model and no GDS. We use our own behavioural
models, and GDS and LVS treat them as black boxes. RTL reaches them only
through ``ram_hist`` and ``ram_queue``. A read and a write of one address in the
same cycle return the old word. The design never relies on it: the histogram
forwards and the queue bypasses.

Test and scan
-------------

Every flop except the first stages of the synchronizers is in a scan chain. A
partition has four chains on ``clk`` and one on ``ring_clk``, the spine two and
one, 23 in all, each reaching the top's ``scan_in`` and ``scan_out``. The scan
ports stand in the RTL of both levels, with ``scan_out`` tied low until the
chains are stitched after placement. ``scan_en`` drives the test enable of
every clock gate, so every flop shifts.

Partition floorplan
-------------------

The outline is computed by the floorplan script from the synthesized netlist, so it follows the RTL. The figures
below are those of the first synthesis of the full partition RTL (13,714 cells, 3,132 flops, 71 clock gates).

- Area: every flop is counted at the size of its scan twin (SDFHx1, 0.36 um2), which leaves the room that scan
  insertion needs after placement. This gives 2,199 um2 of cells, and the three register files add 796 um2. At the
  starting utilization of 54% the core is 5,546 um2.
- Outline: the height comes from the 4:1 aspect ratio, rounded up to whole rows. The banks stand against the north
  edge of the core, and their M4 pins repeat every 0.144 um from 0.048 um, so the row count is raised until each
  bank's origin lies on the 0.048 um M4 track grid (row counts of 4 modulo 8). This gives 140 rows (37.80 um), and
  the width then follows from the area (146.72 um). With a 1.08 um margin the partition is 148.88 x 39.96 um
  (3.7:1, long side horizontal). The frozen netlist (13,841 cells) gives 147.37 um of core and 149.526 x 39.96 um.
- Rows beside the banks: 4.2 um (15 rows) below the banks and the queue.

Macros and regions, west to east (x in um, from the partition's west edge):

.. list-table::
   :header-rows: 1

   * - Region
     - From
     - To
     - Contents
   * - Bank 0 (``fakeregfile_128x64``, MY)
     - 1.08
     - 9.44
     - against the west edge of the core, pins facing east
   * - Histogram column
     - 9.44
     - 36.45
     - update, forwarding, search, band, and the hold buffers at both banks' pins (27.0 um)
   * - Bank 1 (``fakeregfile_128x64``, R0)
     - 36.45
     - 44.81
     - pins facing west into the column
   * - Lane datapath and record builder
     - 44.81
     - 133.43
     - compare, arming scan, select, interpolators; the record builder takes the east 12 um
   * - Queue (``fakeregfile_64x64``, R0)
     - 133.43
     - 141.79
     - pins facing west; it stands 0.03 um below the core edge to keep its pins on the M4 tracks
   * - Port column
     - 141.79
     - 147.80
     - record, ring and scan port flops and buffers (6.0 um)

- Keep-outs: rows stop 2 um short of each register file on both sides, which keeps the M4 pin edge free for pin
  access, and 1 um above and below. The hold buffers at the pins go into the first rows outside that halo.
- Pins: ``smp_valid`` and the 192 sample bits are on M5 along the south edge, from ``smp_valid`` at the west end
  through lane 0 (``smp_data[11:0]``) to lane 15, at a 0.384 um pitch over 73.8 um of the lane datapath (46.8 to
  120.6 um). ``clk`` is on M5 at the middle of the north edge, under the top's clock trunk. The spine side is on M4
  along the east edge at a 0.288 um pitch, north to south: ``ring_clk``, ring input, ring output, the scan ports,
  ``scan_en``, ``test_mode``, the resets, ``timebase_align``, ``rec_credit``, ``rec_valid`` and ``rec_data[63:0]``.
- Taps: ``TAPCELL_ASAP7_75t_R`` every 25 um in each row piece, with end caps, which holds every cell within the
  30 um rule. The 4 um row pieces of the port column get their own taps.
- Layers: signals and supplies use M1 to M6.

Top floorplan
-------------

- Order, west to east: ``u_ch0``, ``u_ch1``, the spine region, ``u_ch2`` (MY) and ``u_ch3`` (MY), so that the east
  edge of every partition faces the spine.
- Height, south to north: 3.24 um (twelve rows) for the sample wires, their input buffers and the hold buffers on
  them, the partitions (39.96 um), and a corridor along the north edge. The partitions stand at 3.792 um, on the M4
  track grid, which leaves 10.79 um of corridor above them in a die 54.54 um tall. The margin was 2.16 um until
  a detailed route with it and 2,054 hold buffers on the sample inputs failed to converge.
- Channels between ``u_ch0`` and ``u_ch1``, and between ``u_ch2`` and ``u_ch3``, are 8.63 um wide. They take the 115
  east pins of the far partition up into the corridor and hold only routing and repeaters.
- Soft placement blockages cover the channels, the corridor above the partitions and the margin below them, so global
  placement keeps the spine's logic in its own region while repair buffers may still stand there. Without them the
  placer drew 416 of the spine's flops into the west channel, next to the record pins of ``u_ch0``.
- The spine region is sized like a partition, from the spine's cell area with every flop at 0.36 um2, at 54% over the
  full height. The first synthesis of the spine (19,022 cells, 2,972 um2 with scan room) gives 105.0 um, and the die
  is 723.17 x 54.54 um. Each partition origin is placed so that its M4 and M5 pins fall on the top's tracks,
  mirrored or not.
- Pins: every ``chN_smp_*`` pin lies on M5 on the south edge, at the x of the partition pin that it feeds. The trigger
  events, ``timebase_sync``, the ring and scan ports, the test controls, resets and both clocks lie on M5 along the
  spine's north edge, with ``clk`` and ``ring_clk`` near its middle.
- Layers: signals use M1 to M7. The partitions block M1 to M6 and M7 is vertical in ASAP7, so signals cross a
  partition from west to east only through the corridor.
- Buffers at the outer partitions: each of the 87 outputs of ``u_ch0`` and ``u_ch3`` gets a BUFx12 in the channel
  beside its pin, placed and fixed at the repair stage, so that the partition's output cell drives only that buffer
  and repair buffers the 160 to 200 um on to the spine. Placed by repair alone, the first repeater stood at the
  spine's end, and six record pins broke the 320 ps slew limit at SS in the closure run.
- ``test_mode`` is held in every mode, so port buffering and repair leave it alone. The repair stage builds its tree:
  a BUFx12 at the port, a BUFx12 beside each inner partition's pin, BUFx4 repeaters every 40 um along the corridor,
  6 um above the partitions and clear of the clock trunk, and a BUFx12 beside each outer partition's pin. Unbuffered,
  it read 446 ps at its loads; with one buffer at each partition pin but no repeaters, global route ran a 160 um
  branch on M2 and read 356 ps at its end.
- Repair at global route keeps 30 ps of setup margin and 50% on capacitance and slew at the top. The corridor's long
  nets run at minimum pitch beside their neighbours and extract at 0.21 to 0.27 fF/um, where the platform's M6
  value is 0.176, so their slew came out up to 1.6 times the estimate, and the event path lost 17 ps between global
  route and sign-off. With 10 ps and 15% the final run missed by 6.1 ps and on 4 slew pins, with 30 ps and 35% a
  trial kept one pin at 332 ps (``runs/margins.rst``).
- Hold repair at global route gives the partitions' clock pins (``u_ch*/clk``) 19 ps of hold uncertainty, 11 ps
  above the constraints' 8 ps, and keeps 5 ps of margin everywhere. The global-route estimate puts the spine's clock
  tree late at FF against the extracted wires, while the buffered trunks to the partitions agree: in the clean run
  the registers' mean FF arrival read 332.1 ps on the estimate and 321.5 ps extracted, and ``u_ch2/clk`` 195.3 and
  194.9 ps. A path into a partition, launched by a spine register or timed from a port whose delay counts from the
  registers' mean arrival, therefore lost about 10 ps of hold after routing, and ``ch2_smp_data[2]`` missed by
  0.05 ps at sign-off (``runs/clean_run.rst``). The 11 ps covers the 10.6 ps. The extra uncertainty is taken off
  again after the repair.

Partition port budget
---------------------

One set of port delays holds in all four placements. The spine is 15 um from a near partition's east edge. A far
partition's ports reach it through its channel, up into the corridor and along it over the near partition, about
200 um in all. Mirroring moves no port relative to the spine, so the far case sets every spine-side budget. Budgets
count from the mean clock arrival at the port registers and are given as a share of the port's clock period, so the
same figures serve ``func`` and ``shift``.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside
     - Inside
     - Reason
   * - ``smp_valid``, ``smp_data``
     - ``clk``
     - 45% (450 ps)
     - 55%
     - The top's budget is 400 ps at its pin, which lies straight below. The input buffer and 3 um of M5 add under
       50 ps. Inside, the pin feeds the input register through one buffer (27 ps at SS after placement).
   * - ``timebase_align``, ``rec_credit``
     - ``clk``
     - 60% (600 ps)
     - 40%
     - A spine flop drives each, up to 200 um through the corridor. With repeaters every 60 to 70 um this takes about
       150 ps, and skew and the spine's clock-to-output add 100 ps. Inside, at most one gate precedes the flop (about
       60 ps).
   * - ``rec_valid``, ``rec_data``
     - ``clk``
     - 60% (600 ps)
     - 40%
     - Driven by flops in the port column (126 ps to the pin at SS). Outside, 200 um of repeated wire and the spine's
       input register setup take about 200 ps, which leaves the far case 400 ps of margin.
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 40% (4 ns)
     - 60%
     - The ring runs at 100 MHz, so we use the split of the top's ring ports.
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - ``clk`` (``ring_clk`` for chain 4)
     - 60%
     - 40%
     - Scan ports run to the top's pins at the spine, as far as the records. ``scan_en`` and ``test_mode`` are held
       by case analysis in both modes.
   * - ``rst_n``, ``ring_rst_n``
     - both
     - bound of one period
     - n/a
     - Asynchronous. Each is bounded by one period of the receiving clock with ``set_max_delay -ignore_clock_latency``,
       and its hold check is removed.

Outputs are loaded with 10 fF, the wire to the first repeater at the top, and inputs are driven by
``BUFx4_ASAP7_75t_L``.

Rebudget from the flat arrivals
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first full pass was timed flat across both levels (``runs/boundary_before_rebudget.rst``). Every setup budget
held with at least 7 ps in every instance, and the shares above stay. Two hold budgets did not hold at FF in the near
instances, because the budget's zero minimum delay left the skew at the port registers to the other side:

- ``rec_data`` reached the spine's input registers 8 ps short of hold in ``u_ch1`` and 2 ps short in ``u_ch2``. The
  spine's input registers are clocked about 25 ps after the spine's mean at FF, and the partition's port registers
  about 17 ps before its own.
- ``smp_data`` kept 1 ps in ``u_ch2`` and 5 ps in ``u_ch1``, and the far instances held only with 1,680 hold buffers
  at the top, because their registers were clocked 18 to 21 ps after the spine at FF.

The budget after the rebudget is the same for all four placements, mirrored or not:

.. list-table::
   :header-rows: 1

   * - Ports
     - Before
     - After
     - Reason
   * - ``rec_valid``, ``rec_data``
     - minimum output delay 0
     - minimum output delay -15 ps (-1.5% in ``func``)
     - The partition holds its records 15 ps past the mean clock edge, the flat shortfall of 8 ps plus 5 ps for
       hold that reads worse flat than in the block alone, rounded up.
   * - ``smp_valid``, ``smp_data``
     - minimum input delay 0
     - minimum input delay -10 ps (-1% in ``func``)
     - The partition takes samples that change 10 ps before the mean clock edge, which covers the offset left between
       the levels at FF once the trunk is balanced on both corners (see the clock plan).

The minimum delays are fixed in picoseconds, so in ``shift`` they are -0.15% and -0.1% of the 10 ns period. The
other ports keep their budgets.

Power grid
----------

- Partition: VDD and VSS rails on M1 and M2 follow the rows. M5 straps (0.12 um wide, 5.4 um pitch) cross the
  core. Over each register file, whose M1 to M4 are blocked, a macro grid has its own M5 straps at 2.16 um, four of
  each net, joined to the macro's M4 supply rails below and the M6 straps above. Each register file draws about a
  third of the partition's power, and the core pitch left one strap of each net over the queue. M6 straps
  (0.288 um, 5.4 um pitch) run along the long side, seven of each net, and are the partition's supply pins.
- Top: the spine, channel and corridor rows get the same rails and M5 and M6 straps, cut around the partitions. On
  the south side the cut is 0.27 um from the partition, so that the straps reach the top rail of the margin below it.
  M7 straps (0.544 um, 2.7 um pitch) run over the whole die and drop onto the partitions' M6 pins. M8 (1.6 um,
  7.2 um pitch) and M9 (1.6 um, 10.8 um pitch) form the mesh, and the M9 straps are the supply pins. M8 and M9 carry
  no signals, so their pitch costs no routing.
- Cuts above M6 are pitched by hand (0.078 um from M6 to M7, 0.114 um from M8 to M9), because pdngen's default
  arrays there break the cut spacing rules. M8 and M9 get a resistance in the flow so that drop analysis can run.
- The static drop limit of 3% is shared as 1% inside a partition and 2% at the top.

The top's pitches follow from the partitions' current. Each partition draws 39 mA (27.6 mW at 0.7 V), and the drop
analysis takes it in at the middle of each of its seven M6 pins of a net, 5.6 mA a pin. From there the current runs
along the pin to the nearest M7 straps, up to M8 and along M8 to the M9 straps. The M6 pin (0.288 um wide,
1.3 ohm/um) alone drops about 2.8 mA x 1.3 ohm/um x p/2 with M7 straps at pitch p, which is 10 mV (1.4%) at
p = 5.4 um and 5 mV (0.7%) at 2.7 um. M8 at 10.8 um and M9 at 21.6 um add a similar share, since the M8 straps
(0.25 ohm/um) carry the current up to 11 um to an M9 strap. We halved all three pitches. Redrawn on the routed top
of the first pass and analyzed as sign-off does (``runs/top_power_grid.rst``), the drop went from 2.12% (VDD) and
8.43% (VSS) to 1.67% and 1.60%. The closure run's own layout drops 1.33% and 1.29% at sign-off.

Clock plan
----------

- ``clk`` enters at the middle of the spine's north edge. A balanced trunk in the corridor feeds the ``clk`` pin at
  the middle of each partition's north edge and the spine's own tree. The near partitions' pins lie about 125 um from
  the entry and the far ones about 285 um, so the near branches carry the delay that balances them.
- Each level builds its own tree under its pin. The register files are taken off the tree builder's macro tree.
  After the tree each gets a buffer of its own beside its clock pins, fed from the net that feeds the nearest leaf
  buffer, so that it is clocked at the leaves' level without loading a leaf net.
- The tree builder gives each clock gate a small tree of its own, and those registers arrived up to 45 ps ahead of
  the free register tree. Delay buffers ahead of each gate's clock pin bring every gate's registers within 8 ps of the
  free registers' mean.
- The far partitions' trunks are mostly wire, which shrinks less from SS to FF than the delay cells that balance the
  near partitions and the spine. Balanced at SS alone, the far partitions were clocked 18 to 21 ps after the spine
  at FF. The trunk now has a repeater every 40 um rather than 60, which shortens the wire between them, and the
  levels are balanced on the mean of their SS and FF arrivals, so the offset that remains is split between the two
  corners.
- ``ring_clk`` enters beside ``clk`` and runs the same way at 100 MHz. Its pin on each partition is at the north end
  of the east edge.
- The flops of every level should arrive within about 25 ps of their common mean. Port budgets count from that mean,
  so the insertion delay does not come out of the budgets, and the integration notes will give the insertion delay
  that each level presents.
- Until the trees are built, all timing is with ideal clocks.

Sizes
-----

The first synthesis of the complete RTL at ``K = 2`` (run ``placement_trial``
in ``runs/``) gave these counts against the plan.

.. list-table::
   :header-rows: 1

   * - Level
     - Planned cells
     - Synthesized
     - Placed
   * - ``trig_channel`` (each)
     - 21,000
     - 13,714
     - 14,210
   * - spine
     - 13,000 to 16,500
     - 19,022
     - 20,808
   * - all, four partitions and the spine
     - 97,000
     - 73,878
     - 77,648

The partition is smaller than planned mainly because the four dividers take
about 3,500 cells rather than 5,000, and the threshold copies, arming scan and
operand muxes map densely. The spine is larger because its four record inputs
hold 2,304 storage flops (four channels of an input register and eight
64-bit entries), which the plan's 3,500 cells for inputs and merge did not
allow for. ``K = 2`` is already the largest accepted value, and no logic is
added to reach a size, so the design stands at about 78,000 cells as placed.
Scan, hold repair and the clock trees will add to this.

Scan, the clock trees and hold repair then took the design to 96,594 cells
as placed in release 1.2's run of record (``runs/hold_run.rst``). Of those,
12,903 were hold buffers (13.4%): 851 in the top and 3,013 in each partition
instance. Release 1.3 removes most of the partition's hold buffers at their
cause (``runs/hold_causes_1_3.rst``). Its run of record (``runs/release_1_3.rst``,
commit ``c0953f9``) placed 89,284 cells, 92.0% of the 97,000 planned: 23,400
in the top and 16,471 in each partition instance, with 5,498 hold buffers
among them (6.2%): 470 in the top and 1,257 in each instance. The design so
falls about 7,700 cells short of the estimate. The shortfall comes from the
logic itself, which synthesizes to about 74,000 cells at ``K = 2``, and from
the 7,405 hold buffers that no longer stand in for the chain order, the skew
and the derates. Nothing is added to reach a size.

Release 1.4: single-shot arming
-------------------------------

Release 1.4 adds single-shot arming to the spine (``CTRL[12] single``,
``CTRL[13] arm``, ``STATUS[1] armed``, specified in the interface note). It is
made as a functional ECO on release 1.3's routed top. Its patch, stages and
sign-off configuration below (``eco/``, ``flow/openroad/eco1_*.tcl``,
``scripts/eco1_checks.mk``, ``signoff/trig_top_eco1.toml``) stay in the tree,
outside ``make`` and CI, and run at release 1.4's commit named in the README;
from release 1.5 on the change is in the RTL. At that commit release 1.3's
RTL, benches, constraints, flow scripts and databases stay as they are, and
``make`` builds and signs them off first. The partitions, their database and
their views are not touched.

RTL
~~~

The change is one patch, ``eco/eco1_single_shot.patch``, with the RTL, the
reference model, the vectors and the bench. ``make eco1-rtl`` applies it to a
copy of the checkout in ``build/eco1`` and fails when it does not apply. The
spine gains three flops:

- ``ctrl_q[12]`` (``single``) on the CTRL register's gated clock, written
  from bit 12, reset 0.
- ``armed_q`` on ``clk``. A CTRL write with bits 12 and 13 set sets it, a
  CTRL write with bit 12 at 0 clears it, and so does the event that it sent.
- ``armed_before_q`` on ``clk``, ``armed_q`` one cycle later. The event on
  ``trg_valid`` was sent while armed exactly when this flop is 1, so an arm
  write that lands beside a free-running event is not spent by that event.

The event stage is open when ``single`` is 0, or when ``armed_q`` is 1 and
the event on ``trg_valid`` was not sent while armed. Every term is a flop
output. The term joins the holdoff state's in-slot flag ahead of the 16
clear terms, so a closed slot acts like a holdoff that covers it: no
candidate passes, and the holdoff state, the last event and the sequence
re-arm step as in a slot without a candidate. No gate follows ``fire``, whose
paths to the event flops are the top's worst (review row E1).

Database ECO
~~~~~~~~~~~~

``flow/openroad/eco1_edit.tcl`` reads release 1.3's ``6_final.odb`` and
finds every object by register and net name:

- the CTRL write enable is the named net of the CTRL clock gate's enable, and
  the core reset is the one input that its driver shares with the next state
  of ``cfg_fall``;
- the written data, the address and the event flop are the outputs of their
  registers;
- the in-slot flag reaches the clear terms through one buffer and the holdoff
  state through others. The script takes the load of the flag whose fan-out
  reaches the event flop and stops when there is not exactly one such
  buffer.

The new flops are SDFHx1 scan flops named as synthesis names them from the
patched RTL. ``ctrl_q[12]`` hangs on the CTRL gate's leaf beside
``ctrl_q[11]`` and follows it in its chain. ``armed_q`` and
``armed_before_q`` hang on the event flop's ``clk`` leaf and go into the
spine's other chain on ``clk``, after its flop nearest the event flop, so
that the two chains stay within one flop of each other (1,987 and 1,986) and
every ``scan_out`` is unchanged. That chain has no flop on the event flop's
leaf, so the hop into ``armed_q`` comes from another leaf and carries one
HB4 delay cell, since a routed trial read its hold at FF at -18.2 ps. No
clock buffer is added. An OR2 goes between the in-slot flag and
its buffer to the clear terms, and an AO21 ahead of each of the two response
register bits that read back ``armed`` and ``single``. Every start cell is
locked while the detailed placer puts the new cells on free sites beside
their anchors, with the fill taken out and placed again at the final stage.

``flow/openroad/eco1_route.tcl`` destroys the wires of the changed nets
only, gives them the edit session's incremental global route and every
other net release 1.3's guides, takes the tree's non-default rules off as
the partition's ECO does (review row C33), and routes. A stop on DRT-1231
or a route with violations destroys the wires of the nets of the named cells
and of their neighbours within 1 um and routes again, at most three times.
The route must end with no violation. The top's final stage and GDS scripts
then run on ``build/flow/trig_top_eco1``.

``files.synth`` of the ECO is the patched RTL synthesized by the frozen
synthesis script, so sign-off's ``equiv`` proves the hand-made edit against
it, and ``rtl`` against the patched RTL.

Targets
~~~~~~~

The ECO has the top's locked limits and its own targets in
``signoff/trig_top_eco1.toml``:

- ``[frozen]`` on release 1.3's routed top: ports, pins, pin order, outline,
  placement (no start cell moved or removed) and the clock tree, with the
  three new flops as its only new sinks.
- At most 60 cells added and 30 removed. The edit needs 3 flops and about 20
  gates, so the bound leaves room for buffers and hold cells (it adds 24).
- Nets rerouted at most 2% of release 1.3's 23,380 signal nets, 467.
- Setup at SS at least +37.7 ps, release 1.3's +42.7 ps less 5 ps. The new
  gate ahead of the clear terms lies on the in-slot flag's path, which had
  154 ps of setup slack at SS in release 1.3, and no new gate lies after
  ``fire``.
- Hold not negative at every corner in both modes, flat timing across both
  levels with the ECO'd top, every boundary port positive, and the view check
  within 2 ps.

Release 1.5: a base for metal-only ECOs
---------------------------------------

Once the base layers are taped out a fix can change metal only. Release 1.5
is that base. It rolls release 1.4's single-shot arming into the RTL and
places spare cells in both levels, as one full rebuild. Ports, pin order,
the register map, latency and throughput are release 1.4's; the slot that
first sees a spine register write is the one the interface note gives. The partition's
outline, pins, obstructions and budget, and the top's die and pins, are
unchanged.

Single-shot arming in the RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The arming is in ``rtl/spine_regs.sv``, synthesized with the rest of the
spine. ``ctrl_q[12]`` (``single``) is stored with the other ``CTRL`` fields.
The qualification takes those fields in its first stage, two slots ahead of
the event stage, so the write's ``arm`` and single-off pulses and the stored
``single`` reach the arming through two flops each (``arm_write_q``,
``single_off_q``, ``single_q``). ``armed_q`` and ``armed_before_q`` then
work as in the database ECO section above, and the slot of the cycle after
the landing is the first to see every field of the write (review row E7).
For the same reason a ``HOLDOFF_HI`` write stages its four bits and commits
both halves two cycles after its landing (``holdoff_high_staged_q``,
``holdoff_commit_q``). The event stage's open term is formed from flop
outputs alone, and no gate follows ``fire``. The four-state reset check
writes ``single`` and ``arm``, lets the shot go, arms again and resets the
core while armed. Since ``armed_before_q`` reaches no port while
``trg_valid`` is low, the check compares the spine's control registers with
their reset values at the first edge after each release.

Spare cells
~~~~~~~~~~~

Release 1.4's edit is the sample of a control fix: 3 scan flops, 20 gates and
one HB4. A cluster carries about two thirds of it, so that most fixes of that
size find what they need in one or two clusters:

.. list-table::
   :header-rows: 1

   * - Cells
     - General cluster
     - Event cluster (top)
   * - Scan flops
     - 2 SDFHx1
     - 2 SDFHx1
   * - Inverters, buffer
     - 2 INVx1, 1 BUFx2
     - 2 INVx1, 1 BUFx4
   * - NAND2, NOR2
     - 2 NAND2x1, 2 NOR2x1
     - 2 NAND2x2, 2 NOR2x2
   * - Other gates
     - AND2x2, OR2x2, AO21x1, OA21x2, XOR2x1
     - the same
   * - Delay cell, tie
     - HB4xp67, TIELOx1
     - the same
   * - Cells, area
     - 16, 1.93 um2
     - 16, 2.19 um2

The sizes are the smallest that the flow itself uses (it never picks the
sub-x1 sizes), so a spare can take over a gate of the netlist one for one.
Every input is tied low through the cluster's own TIELO (net
``spare_<cluster>_low``), outputs are open, and the flops' clock, data, scan
input and scan enable are tied with the rest, so they hang on no clock net
and join no chain. Every instance is named ``spare_<cluster>_<cell>``
(``spare_g03_nand2_1``, ``spare_e07_dff_0``, ``spare_b12_hb4_0``). Clusters
``gNN`` are general, ``eNN`` lie over the top's event stage and ``bNN`` are
the top's small groups of buffers and delay cells.

The stage ``flow/openroad/spares.tcl`` runs after the power grid and before
global placement at both levels. Each cluster stands in a stack of four rows
centred on its point (about 2 um by 1 um), placed FIRM on free sites, so the
placer flows round it. The lowest row, kept for the sample pins' port
buffers, takes no spare, and the rows already stop at the register files'
and partitions' halos. The spares and their tie nets are set dont_touch once
the supplies are joined, so repair, buffering and the tree leave them alone.

The cover rule is that every register lies within 20 um (Manhattan) of every
cell of one whole cluster. In a stack the cell centres lie within about
1.0 um of the cluster's centre across and 0.4 um up and down, and the stage
keeps 0.3 um for the spacing of its sample points. A register on the core's
edge row is thus covered by a cluster on a line a quarter of the core height
away when it lies within 20 - 1.0 - 0.4 - 0.3 - h/4 um of it along the line.

- Partition: the core is 147.4 um by 37.8 um, so two lines at a quarter and
  three quarters of its height (10.53 um and 29.43 um) leave 8.9 um along a
  line, a pitch of 17.7 um at most. At 17 um each line takes 9 clusters. The
  rows below the three register files lie more than the reach from both
  lines, and the stage adds one cluster below each (it measures the cover
  over every row and places a cluster at each point left uncovered). That is
  21 clusters, 336 cells and 40.4 um2 (1.6% of the cell area).
- Top: its registers all lie in the spine, 102.4 um by 53.5 um, so its
  clusters lie there. The event stage and the holdoff registers lie along
  the spine's north edge, where the top's worst setup paths are (release
  1.3: 43.5 um to 53.5 um up; release 1.5's first placements: from 40.8 um,
  the holdoff registers at the spine's west edge). A fix there needs a whole
  cluster within 10 um (review row B3), which leaves 10 - 1.0 - 0.4 - 0.3 =
  8.3 um of Manhattan reach from a cluster's centre. One line would cover
  a band 13 um high only at a pitch of about 1 um, so two lines of event
  clusters at 43.0 um and 50.5 um cover the band from 39.0 um to the core's
  top edge at 54.0 um: a register at most 4.0 um from its nearer line
  leaves 4.3 um along it, half of a pitch of 8.5 um, and one midway between
  the lines (3.75 um from each) leaves 4.55 um. That is 12 clusters a line
  across the spine, 24 in all (release 1.5's first run had one line at
  48.5 um and a pitch of 6.5 um, 16 clusters, and left five holdoff
  registers 11.5 um from a whole cluster). The same lines cover the 20 um
  rule down to about 29 um, and two general lines at 9.5 um and 27.5 um
  cover the rest of the spine at a pitch of 17 um, 6 clusters each.
- The top's corridor carries the far channels' record wires and their
  repeaters every 40 um, and the rows below the partitions carry the sample
  pins' port buffers and hold cells. Neither holds a register, so they get
  small groups: a BUFx4 and an HB4 (with their TIELO) every 40 um along the
  corridor, 8.5 um above the partitions, clear of the trunk at 3 um and the
  repeaters at 6 um, and a BUFx2 and two HB4 every 20 um below each
  partition's sample pins, five rows up from the port buffers' row. That is
  16 groups of 3 cells and 16 of 4.
- The top then has 24 event and 12 general clusters and 32 groups, 688 cells
  (16 x 24 + 16 x 12 + 112).

We state each level's count against its own cells in its final database,
spares, partition instances, register files, taps and fill excluded. The
partition comes to about 2.1% and the top to about 2.9%, over the 1% to 2%
that a grid at the 20 um reach alone would need, because of the fills below
the register files and, at the top, the event lines' 10 um cover (384 cells).
The run record gives the measured figures.

Spare flops are the second exception to full scan, after the synchronizers'
first stages. The chain stitching leaves them out by name, and the chain
check and the scan shift simulation name them. A spare flop taken into use is
hung on a leaf of its clock, given ``scan_en`` and stitched into the chain
beside its leaf neighbours in the same metal edit, and its hold in shift mode
is checked at FF.

``scripts/spare_cells.py`` measures the spares on a database: the count by
cell and class, each cluster's cells and place, the ties, the open outputs,
dont_touch and fixed status, the keep-outs, and the largest distance from a
register to a whole cluster (and, at the top, from the event stage's and
holdoff registers to an event cluster). It fails on a miss, runs on the
partition's placed database in CI and on both final databases in
``make signoff``, and writes the integration notes' tables.

Scan chain ends
~~~~~~~~~~~~~~~

The chains are stitched again along the clock tree, in equal shares of a
walk down it. On release 1.5's first placement the walk's cut fell in the
histogram column, and 110 um of wire ran from ``scan_in[0]`` to its chain's
first flop behind a hold cell, 20 ps of setup at SS below release 1.3 on the
placement estimate. A share may therefore start at any of its flops and go on
round to the flop before it, whichever keeps its two ports nearest its ends.
The one long hop then lies between two flops, with a full cycle for setup.

Routed ECOs without help
~~~~~~~~~~~~~~~~~~~~~~~~

Every routed ECO of release 1.3's top stopped once on DRT-1231 ("does not
have access point") at the scan enable pin of
``u_spine.crossing_offset[147]``, a flop that no ECO changed, and a local
repair routed round it. The cause, read on release 1.3's routed top: a
detailed route started on a routed block splits the block into workers along
the gcell lines. Where a gcell line crosses an M2 pin within a few
nanometres of the pin's end (17 nm here) and the pin's net has a wire vertex
on that line inside the pin, the worker on the short side holds the pin and
the wire's end but none of the pin's access points, and the router stops.
The first detailed route of a placed block never meets it, because the pin
has no wire yet.

The fix is in every routed ECO's set-up (``release_edge_pins`` in
``flow/openroad/route_check.tcl``, called by the flow's routed ECO and by the
trial): the wires of every net with such a pin are destroyed, and the router
routes them again from their guides with the changed nets. On release 1.3's
routed top the search names six pins, ``crossing_offset[147]``'s SE among
them; release 1.4's ECO, routed again with that one net's wire destroyed,
routed with 0 violations and no local repair. The partition's final database
has 11 such pins and the top's first release 1.5 route 8; the search finds
them again on any base, so the fix does not hang on where a later fix falls.

A trial metal-only edit on each level's final database (``make spare-trial``,
outside ``make signoff``) shows that the base takes one: using spares alone,
it hangs a spare flop on a ``clk`` leaf and stitches it into a chain, puts
two spare gates into a live net without changing its function, and puts a
spare HB4 on a hold path. It must route with no violation and no local
repair, and sign-off's ``frozen`` check with ``base_layers`` kept and
``equiv`` against the base must pass on it.

Die and long wires at the top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The spine region is sized from its cells at 54%, in steps of 0.432 um.
Single-shot arming adds 8.7 um2 to the spine, which took the region from
102.384 um to 102.816 um and the die to 39,465 um2, above the locked limit's
39,442 um2, in the first run of this release. The die is frozen from this
release on: the top's settings fix the spine region at release 1.3's
102.384 um (die 723.168 um by 54.540 um), and the floorplan stops if the
spine's cells would take more than 56% of it (54.2% now).

The sample wires of ``u_ch0`` and ``u_ch3`` cross the neighbouring partition
on their way to the spine, and no repeater can stand over it. Release 1.3's
longest net ran 166 um from driver to load. Release 1.5's first run left
nets of up to 209 um, one of them 199 um behind a single BUFx12, 326 ps of
slew at SS after route against 320 ps, though the global route's estimate had
passed it with its 50% margin. Design repair at the top now bounds every net
at 150 um (``max_wire_length``), so such a wire gets a repeater in the rows
below the partition that it crosses: at global route the longest net is then
134 um.

Targets
~~~~~~~

- Every check of the locked limits at both levels.
- Setup at SS at least +105.4 ps in the partition and +37.7 ps at the top,
  release 1.3's less 5 ps, since the spares take placement room but no
  path. Hold not negative at every corner in both modes, flat timing across
  both levels with every boundary port positive, and the view check within
  2 ps.
- Hold buffers at most 1,383 in the partition and 517 at the top, release
  1.3's plus 10%.
- Spares as above, measured on both final databases.

Release 1.6: the top's final stage reads its routed ECO
-------------------------------------------------------

Release 1.5's run of record met every locked limit at the top but read
+36.2 ps of setup at SS against the +37.7 ps above, on release 1.3's worst
path from ``u_spine.u_event.remaining_low_q[1]`` to ``trg_event[2]``, and its
top's final stage read the routed database. Release 1.6 changes the top's
flow alone. The final stage reads the routed ECO (``5_3_eco.odb``), which
repairs every endpoint under ``eco_setup_margin`` at SS on the extracted
wires and hold at both corners, then routes the changed nets on the global
route stage's guides for the others (Routed ECOs without help, above). The
margin is 45 ps: the +37.7 ps, and 7 ps for the wires that the route then
gives the changed nets, which the repair timed on estimates. RTL,
constraints, the partition's flow and the targets are release 1.5's, and
every view of the partition stays as it was.
