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

``K``, the crossings interpolated per slope per cycle, is 2. At ``K = 2`` the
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
branch fed from the input register.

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
     - the first two rising and the first two falling lanes
   * - 6
     - operands
     - ``s[i-1]``, ``s[i]`` and the threshold of each of the four crossings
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
   * - spine, ``rec_valid`` to ``trg_valid``
     - see the spine table below
   * - total (measured by the testbench run ``latency``)
     - at most 24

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
