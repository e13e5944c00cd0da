Edelény-TRIG interface
======================

Edelény-TRIG is the edge trigger of the four-channel acquisition ASIC. It
contains four channel partitions (``trig_channel``, instances ``u_ch0`` to
``u_ch3``) and the spine (``trig_spine``, instance ``u_spine``) in the top
level ``trig_top``. This note gives what is seen at the ports and registers of
both levels, and the outcome wherever two requests meet on one resource. Times
are in ``clk`` cycles unless a unit is given. Bit 0 is the least significant
bit of every field.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Level
     - Description
   * - ``clk``
     - both
     - Core clock, 1.0 GHz in ``func`` and 100 MHz in ``shift``. Every
       register outside the ring runs on it, rising edge.
   * - ``ring_clk``
     - both
     - Ring clock, 100 MHz, asynchronous to ``clk``.
   * - ``rst_n``
     - both
     - Core reset, active low, asynchronous at the pin. Each level passes it
       through a two-flop synchronizer into ``clk`` and through another into
       ``ring_clk``.
   * - ``ring_rst_n``
     - both
     - Ring reset, active low, asynchronous at the pin, synchronized into
       ``ring_clk``.
   * - ``scan_en``
     - both
     - Scan shift enable. It also drives the test enable of every clock gate.
       Held at 0 in ``func``.
   * - ``test_mode``
     - both
     - Held at 1 in ``shift`` and 0 in ``func``. While it is 1 the outputs of
       the reset synchronizers follow the reset pins directly, so the resets
       are controllable from the pins during test.

Every flop except the first stages of the synchronizers has a synchronous
reset or none. The reset synchronizers add two cycles of their own clock to
both edges of a reset, so a level leaves reset two or three ``clk`` edges
after ``rst_n`` rises (the two-flop synchronizer resolves in either cycle).

Reset lengths
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Reason
   * - ``rst_n``
     - 8 ``ring_clk`` periods (80 ns), and at least 16 ``clk`` cycles
     - The ring nodes must see the synchronized copy of ``rst_n`` (two
       ``ring_clk`` periods) and then drop a request that is waiting, which
       needs up to four more ``ring_clk`` periods for the handshake to settle.
       The core pipelines are fully reset by 16 cycles.
   * - ``ring_rst_n``
     - 4 ``ring_clk`` periods (40 ns)
     - Two periods for the synchronizer and two for the node and handshake
       registers to clear.

What each reset does:

- ``rst_n`` alone returns every core register to its default, clears both
  histogram banks (128 cycles, see below), empties the record queue and the
  spine's credit buffers, and resets the credit counters to 8. The ring keeps
  running. While the ring nodes see their copy of ``rst_n`` asserted, any
  frame addressed to a core register is answered with status ``10`` (error)
  and a request that was waiting is dropped. After the reset the core takes a
  ring request only on a new request edge, so no write is accepted or replayed
  across a core reset.
- ``ring_rst_n`` alone clears the ring nodes. Frames in flight, and one held in
  a node, are lost. Configuration and the core pipelines are not touched. A
  ring reset can cut a frame after its header at ``ring_out``; the master
  discards such a header.
- A channel sends no record between the end of a core reset and the first
  ``timebase_align`` that it sees.
- No port accepts a transfer while the logic behind it is in reset: sample
  words, ``rec_credit`` and ``timebase_align`` are ignored while the core is
  in reset, and ring words are ignored while the ring is in reset.

``trig_channel`` ports
----------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``ring_clk``, ``rst_n``, ``ring_rst_n``
     - in
     - 1
     - See above.
   * - ``smp_valid``
     - in
     - 1
     - The sample word on ``smp_data`` is valid.
   * - ``smp_data``
     - in
     - 192
     - Sixteen 12-bit unsigned samples. Lane ``i`` is
       ``smp_data[12*i+11:12*i]``; lane 0 is the earliest in time.
   * - ``timebase_align``
     - in
     - 1
     - One-cycle pulse from the spine. The word sampled at the same edge as
       the pulse gets stamp 0.
   * - ``rec_valid``
     - out
     - 1
     - A crossing record is on ``rec_data``. Driven by a flop. Asserted only
       while the channel holds at least one credit.
   * - ``rec_data``
     - out
     - 64
     - Crossing record (format below). Driven by flops.
   * - ``rec_credit``
     - in
     - 1
     - One-cycle pulse from the spine, one credit returned per pulse.
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 16
     - Ring words from the previous node, on ``ring_clk``.
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 16
     - Ring words to the next node, on ``ring_clk``. Driven by flops.
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - See above.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 5
     - Scan chains 0 to 3 on ``clk``, chain 4 on ``ring_clk``. The chains are
       stitched after placement; in the RTL ``scan_out`` is tied low.

Every input is registered inside the partition, except that ``rec_credit``
may pass one gate before its flop and the ring inputs pass the hop and status
decode (about five gate levels) on their way to the output flops, so that a
passing word takes one ``ring_clk`` cycle. The ring budget of 4 ns leaves ample
room for that. Every output is driven by a flop.

``trig_spine`` ports
--------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``ring_clk``, ``rst_n``, ``ring_rst_n``, ``scan_en``, ``test_mode``
     - in
     - 1
     - See above.
   * - ``rec_valid``
     - in
     - 4
     - Bit ``n`` from channel ``n``.
   * - ``rec_data``
     - in
     - 256
     - Channel ``n``'s record is ``rec_data[64*n+63:64*n]``.
   * - ``rec_credit``
     - out
     - 4
     - Credit pulse to channel ``n``, from a flop.
   * - ``timebase_sync``
     - in
     - 1
     - Sets the time base (see below).
   * - ``timebase_align``
     - out
     - 4
     - Align pulse to channel ``n``, one flop for each channel, all loaded in
       the same cycle.
   * - ``trg_valid``, ``trg_event``
     - out
     - 1, 64
     - Trigger event, from flops. At most one a cycle.
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 16
     - From the ring master (the top's ``ring_in_*``).
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 16
     - To ``u_ch0``.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 3
     - Chains 0 and 1 on ``clk``, chain 2 on ``ring_clk``.

``trig_top`` ports
------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``ring_clk``, ``rst_n``, ``ring_rst_n``, ``scan_en``, ``test_mode``
     - in
     - 1
     - See above.
   * - ``chN_smp_valid``, ``chN_smp_data`` (N = 0 to 3)
     - in
     - 1, 192
     - Sample words of channel N, straight to ``u_chN``.
   * - ``timebase_sync``
     - in
     - 1
     - To the spine.
   * - ``trg_valid``, ``trg_event``
     - out
     - 1, 64
     - From the spine.
   * - ``ring_in_valid``, ``ring_in_data``, ``ring_out_valid``, ``ring_out_data``
     - in, out
     - 1, 16
     - The ring runs ``ring_in`` to ``u_spine``, ``u_ch0``, ``u_ch1``,
       ``u_ch2``, ``u_ch3``, then ``ring_out``.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 23
     - Bits ``5*N`` to ``5*N+4`` are ``u_chN``'s chains 0 to 4, bits 20 to 22
       the spine's chains 0 to 2.

Time base and stamps
--------------------

The spine samples ``timebase_sync`` in its input flop. When the flop is loaded
with 1 at edge ``T``, the four ``timebase_align`` flops are loaded with 1 at
edge ``T+1`` and the channels sample the pulse at edge ``T+2``. Time-base cycle
0 is the sample word that the channels sample at edge ``T+2``, and cycle ``c``
the word sampled ``c`` edges later. After a core reset the spine behaves as if
its ``timebase_sync`` flop had been loaded with 1 at edge 16 (edge 0 being the
first edge at which the spine's reset synchronizer samples ``rst_n`` high), so
a time base exists without a sync and cycle 0 is the word sampled at edge 18.

Each channel stamps a word with the low 12 bits of its time-base cycle,
counted from the last ``timebase_align`` it sampled. Since the four
``timebase_align`` flops are loaded together, the four channels count alike
even when their reset synchronizers release one cycle apart. Stamps count
every cycle, valid or not.

Sample processing
-----------------

Lane compare and arming
~~~~~~~~~~~~~~~~~~~~~~~

Each valid word is compared lane by lane against the band in force (upper
threshold ``U`` and lower threshold ``L``, both 12 bits with ``L <= U``):

- flag ``H`` when ``s > U``, flag ``Lo`` when ``s < L``, neutral otherwise.

The arming state is the last non-neutral flag in time, over all valid words
since the core reset (none at first). Lane ``i`` of a word has a rising
crossing when its flag is ``H`` and the arming state before it is ``Lo``, and
a falling crossing when its flag is ``Lo`` and the state before it is ``H``.
The state before lane 0 is the carry from the previous valid word. Words with
``smp_valid`` low are skipped: they change neither the carry nor the previous
sample ``s[-1]``, and they give no crossing and no histogram update.

In the first valid word compared against a newly loaded band the carry is set
again from ``s[-1]`` (lane 15 of the previous valid word) against the new
band: to ``H`` or ``Lo`` when ``s[-1]`` is outside the new band, and unchanged
when it is inside. This keeps an edge that is in progress across a band load,
and guarantees that every crossing has ``s[i-1]`` on the arming side of its
threshold. Before the first valid word after reset there is no carry and
``s[-1]`` is taken as not existing, so lane 0 of that word cannot cross.

First K and interpolation
~~~~~~~~~~~~~~~~~~~~~~~~~

``K`` is 2. The first ``K`` rising crossings of a word, in lane order, and the
first ``K`` falling crossings are interpolated; later ones in the same word
are not reported (they still move the arming state). A rising crossing at lane
``i`` is interpolated at ``U`` and a falling one at ``L``, each with the
threshold its samples were compared against:

- rising: ``frac = floor(256 * (U - s[i-1]) / (s[i] - s[i-1]))``
- falling: ``frac = floor(256 * (s[i-1] - L) / (s[i-1] - s[i]))``

``s[i-1]`` for lane 0 is ``s[-1]``. The numerator is always below the
denominator, so ``frac`` is 0 to 255. The crossing lies ``frac``/256 of a
sample after sample ``i-1``.

Crossing record
~~~~~~~~~~~~~~~

A channel sends one record for each valid word with at least one crossing,
while ``CTRL.rec_enable`` is 1 and once it has seen a ``timebase_align`` since
its reset. The word sampled together with that first pulse (stamp 0) is the
first that can give a record.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[63:52]``
     - ``stamp``: low 12 bits of the word's time-base cycle
   * - ``[13*j+12]``
     - ``valid`` of crossing slot ``j``
   * - ``[13*j+11:13*j+8]``
     - ``lane`` of slot ``j``
   * - ``[13*j+7:13*j]``
     - ``frac`` of slot ``j``

Slots 0 and 1 are the first and second rising crossings, slots 2 and 3 the
first and second falling ones. An unused slot is all zeros.

Record port and credits
~~~~~~~~~~~~~~~~~~~~~~~

The channel starts with 8 credits after a core reset. It drives ``rec_valid``
for one cycle per record, only while it holds a credit, and spends one credit
per record. Each ``rec_credit`` pulse returns one. A credit returned in the
same cycle as one is spent leaves the count unchanged. Records wait in a
64-entry queue (``fakeregfile_64x64``) when no credit is held; when the queue
is empty a record passes in a register bypass at the fixed latency. When the
queue is full a new record is dropped and ``STATUS.queue_overflow`` is set.
Records leave in the order they were built.

Histogram and band
~~~~~~~~~~~~~~~~~~

Edge numbers below count from edge 0, the first ``clk`` edge at which the
level's reset synchronizer samples ``rst_n`` high. The synchronizer output
rises after edge 1, so the core logic leaves reset at edge 2. After every core
reset the channel clears both banks, one word a cycle on each bank's write
port, at edges 2 to 129. The first window starts with the word that the input
register samples at edge 130. The start of window 0 is a window boundary like
the others.
Windows then follow each other back to back, each ``WINDOW`` cycles long,
counted in cycles whether the words are valid or not.

Window ``k`` updates bank ``k mod 2``. Each valid word of the window gives one
update, from lane ``(n + offset) mod 16``, where ``n`` counts cycles from the
start of the first window and ``offset`` is the state of a 4-bit LFSR
(polynomial ``x^4 + x^3 + 1``, Fibonacci form, new bit ``q[3] ^ q[2]`` shifted
in at bit 0, seed ``0001`` at the start of the first window) that steps once
every 16 cycles, at each cycle with ``n mod 16 = 0`` except ``n = 0``. The
update adds one to bin ``sample[11:4]``, which is half ``bin[0]`` (bits
``[32*h+31:32*h]``) of word ``bin[7:1]``. Counts are 32 bits and never
overflow, since a window is at most 16,777,215 cycles. Back-to-back updates of
one bin count exactly, one a cycle, also across a window boundary.

During window ``k+1`` the bank of window ``k`` is searched, starting after its
last update has been written, in three passes over bins 0 to 255:

1. Range: ``lo`` and ``hi`` are the lowest and highest bins whose count is at
   least the minimum count (``MIN_COUNT``, or when ``MIN_COUNT`` is 0 the
   length of the searched window (at least 1,024) divided by 1,024, rounded
   down). If no bin reaches it, or ``lo = hi``, the search
   has no result.
2. Modes: with ``m = (lo + hi + 1) / 2`` rounded down, the base mode is the bin
   of largest count in ``lo`` to ``m-1`` and the top mode the bin of largest
   count in ``m`` to ``hi``; among equal counts the lowest bin wins.
3. Widths: a mode's width is the number of bins in the longest run of adjacent
   bins that contains the mode and in which each count ``C`` meets
   ``2*C >= Cmode``. The write port clears each word after it is read in this
   pass.

A window is at least 1,024 cycles and the search takes under 400, so it always
ends inside the window. ``TOP``, ``BASE`` and ``STATUS[1:0]`` change when the
search ends, inside window ``k+1``. From a result:

- ``top = 16*top_bin + 8``, ``base = 16*base_bin + 8``
- ``mid = (top + base) / 2``, rounded down
- ``width = 8 * (top_width + base_width)`` (the mean width in codes)
- ``cap = (top - base) / 4``, rounded down
- ``half = max(FLOOR, min(width, cap))``
- ``U = min(mid + half, 4095)``, ``L = max(mid - half, 0)``, computed in 13 bits

The cap keeps both band edges between the modes, so ramps and triangles, whose
runs span the whole range, still trigger. The new band is loaded into every
lane group's threshold registers at the start of window ``k+2``, so the first
word of that window is compared against it. A search with no result leaves the
band as it is and sets ``STATUS.no_result``. The search in window 0 reads a
cleared bank and has no result. ``FLOOR`` and the minimum count are taken
when the search runs; for ``MIN_COUNT`` 0 the minimum is the length of the
searched window (at least 1,024) divided by 1,024.
Until the first result after reset the band is ``mid = INIT_MID`` with
``half = FLOOR``.

Window length changes
~~~~~~~~~~~~~~~~~~~~~

``WINDOW_LO`` is staged. A write to ``WINDOW_HI`` commits both halves as one
24-bit value, which takes effect at the next window boundary. A committed
value below 1,024 is taken as 1,024.

Spine
-----

Slot merge
~~~~~~~~~~

Each channel's records enter an 8-entry buffer in the spine. The spine
processes one time-base cycle (a slot) a cycle, at a fixed delay after the
channels have sampled it, and takes from each buffer head the record whose
stamp equals the slot's low 12 bits. A head whose stamp is behind the slot
(``(stamp - slot) mod 4096 >= 2048``) is stale: it is discarded, its credit is
returned and ``STATUS.stale`` is set. A head stamped ahead of the slot waits.
One credit is returned for each record taken or discarded.

After a ``timebase_sync`` in traffic the records already stamped in the old
count are processed in the old count. The slot count and the event time base
switch to the new count together, at the first slot of the new count, so no
record is stranded.

Qualification
~~~~~~~~~~~~~

Each crossing has a time ``t = 4096*c + 256*lane + frac`` in 1/256 sample,
where ``c`` is the time-base cycle. A crossing is a candidate when:

- sequence mode is off, its channel is in ``CTRL.source``, and its slope is
  enabled (``CTRL.rise``, ``CTRL.fall``); or sequence mode is on and it is a
  B crossing (``SEQ.b_channel``, ``SEQ.b_slope``);
- coincidence is off, or some crossing of the same slope on another channel
  in ``CTRL.coinc`` has a time ``t'`` with ``t - 256*COINC_WINDOW <= t' <= t``;
- sequence mode is off, or an A crossing (``SEQ.a_channel``, ``SEQ.a_slope``)
  has a time ``tA`` with ``t - 256*SEQ_WINDOW <= tA < t`` and ``tA`` after the
  last trigger event's time (an event re-arms the sequence).

Crossings that a channel did not report (beyond K, or with
``CTRL.rec_enable`` at 0) take part in nothing. The candidate's own channel
need not be in ``CTRL.coinc``. In sequence mode ``CTRL.source``, ``CTRL.rise``
and ``CTRL.fall`` are not used.

Holdoff, coincidence and sequence windows are measured in continuous sample
time. A ``timebase_sync`` in traffic renumbers the cycles but does not shorten
or lengthen any of them.

Event and holdoff
~~~~~~~~~~~~~~~~~

Of the candidates of one slot whose time is at least ``t_last + 256*HOLDOFF``
(``t_last`` being the time of the last event; no bound before the first event
after reset), the earliest becomes the event; on equal times the lowest
channel wins. At most one event leaves per cycle.

.. list-table::
   :header-rows: 1

   * - Bits of ``trg_event``
     - Field
   * - ``[59:0]``
     - ``{c[47:0], lane[3:0], frac[7:0]}``: the crossing's time-base cycle,
       lane and fraction. The crossing lies ``frac``/256 of a sample after
       sample ``lane - 1``, so the field reads one sample later than the
       crossing.
   * - ``[61:60]``
     - channel
   * - ``[62]``
     - slope, 1 for falling
   * - ``[63]``
     - 1 when the event is the B crossing of a sequence

Single-shot arming
~~~~~~~~~~~~~~~~~~

With ``CTRL.single`` at 0 the spine is free-running and sends events as
described above. In single-shot mode it sends one event for each arming:

- A write of ``CTRL`` with ``single`` and ``arm`` both 1 arms the spine.
  ``single`` is stored and read back. ``arm`` is a command bit and reads 0.
- While armed, candidates are qualified and sent as in free-running mode. The
  event sent while armed disarms the spine, and the slot after that event
  already sends none, whatever the holdoff.
- While ``single`` is 1 and the spine is disarmed, no candidate becomes an
  event. ``trg_valid`` stays low and ``EVENTS`` does not count. The slot acts
  as if it had no candidate, so the holdoff and the sequence re-arm still
  refer to the last event sent. The merge, the credits and the stale check go
  on as before.
- ``STATUS[1]`` reads 1 while the spine is armed.
- A write with ``arm`` at 0 and ``single`` at 1 leaves ``armed`` as it is, so
  a read-modify-write of the other ``CTRL`` fields neither arms nor disarms.
  After a shot it sends no event.
- A write with ``single`` at 0 clears ``armed`` and returns to free-running
  mode, also when its ``arm`` bit is 1.
- ``rst_n`` clears ``single`` and ``armed``, so ``CTRL`` reads 0x0011 and the
  spine is free-running after the reset. ``ring_rst_n`` alone changes
  neither.

The rules that decide each slot are below. The cycle of slot ``s`` is the
cycle in which the qualification's first stage takes it. The event stage
decides the slot in cycle ``s+2``, and its event makes ``trg_valid`` high in
cycle ``s+3``. A write lands in cycle ``w`` when the register takes its value
at the end of ``w``, so the slot of cycle ``w+1`` is the first to see it, in
every field: the qualification takes ``source``, ``rise``, ``fall``,
``coinc_enable``, ``seq_enable`` and ``coinc`` in cycle ``w+1``, and the
arming takes ``single`` and ``arm`` when the event stage reaches the same slot
in cycle ``w+3``. A slot before it uses the old value of every field. For slot
``s`` the event stage uses flop outputs only: ``armed``, its value for slot
``s-1`` ``armed_before``, and the flop behind ``trg_valid``, which is high
when slot ``s-1`` sent an event.

- ``spent = trg_valid and armed_before``: the event of slot ``s-1`` was sent
  while armed.
- Slot ``s`` may send an event when the ``single`` that it sees is 0, or when
  ``armed`` is 1 and ``spent`` is 0.
- After slot ``s``, ``armed`` becomes 1 when an arm write lands in cycle
  ``s``, 0 when a write with ``single`` at 0 lands in it, and otherwise stays
  as it is unless ``spent`` is 1, which clears it.
- ``STATUS[1]`` is read from ``armed`` as the event stage holds it: a read in
  cycle ``c`` returns the arming of slot ``c-2``.

The places where a ``CTRL`` write and an event meet follow from these rules.
The bench phase named in the design review checks each of them against the
reference model, with the write landing in the cycle given here.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Armed, event in slot ``s``, arm write lands in ``s``
     - The event spends the arming and the arm write changes nothing.
       ``STATUS[1]`` reads 0 from cycle ``s+4``, and no further event leaves.
   * - Armed, event in slot ``s``, arm write lands in ``s+1``
     - Armed again. Slot ``s+1`` sends nothing, and the next event can come
       from slot ``s+2``.
   * - Free-running, event in slot ``s``, write of ``single`` and ``arm``
       lands in ``s``
     - The event does not spend the arming. Slot ``s+1`` is armed and can
       send the shot if the holdoff allows it.
   * - Free-running, event in slot ``s``, write of ``single`` and ``arm``
       lands in ``s+1``
     - Slot ``s+1`` is still free-running. Slot ``s+2`` is armed, and an
       event of slot ``s+1`` does not spend the arming.
   * - Free-running, write of ``single``, ``arm`` and a new ``source`` lands
       in ``s``
     - Slot ``s`` and those before it send on the old source. Slot ``s+1`` is
       armed, qualifies on the new source and can send the shot from it.
   * - Disarmed, write of ``single`` 0 and a new ``source`` lands in ``s``
     - Slot ``s`` and those before it send nothing. From slot ``s+1`` the spine
       is free-running on the new source.
   * - ``single`` cleared while armed, whatever ``arm`` is in the write
     - ``armed`` is 0 and the spine is free-running from the next slot.
   * - Arm write while armed
     - No change.
   * - Write with ``single`` 1 and ``arm`` 0, while armed or after the shot
     - ``armed`` is unchanged, so after the shot no event leaves.
   * - ``rst_n`` while armed
     - ``single`` and ``armed`` are cleared. After the reset the spine is
       free-running with the default ``CTRL``.
   * - ``ring_rst_n`` alone while armed
     - No change. The next candidate gives the shot.

Fixed latency
~~~~~~~~~~~~~

Without contention a crossing in the word sampled at a partition pin at edge
``n`` gives ``trg_valid`` high at edge ``n+24`` or earlier (the edge at which a
receiver first samples it). The exact figure is in the plan's latency table.

Register ring
-------------

The ring carries frames of two 16-bit words on consecutive ``ring_clk``
cycles, with ``ring_*_valid`` high for both. Only one frame may be outstanding:
the master sends a frame, waits for it at ``ring_out``, then sends the next. A
frame is lost only to a ring reset, and the master then sends it again. A
frame that reaches a node while the node holds another is discarded.

.. list-table::
   :header-rows: 1

   * - Header bits
     - Field
   * - ``[15]``
     - 1 for a write, 0 for a read
   * - ``[14:12]``
     - hop count: 0 for the spine, 1 to 4 for ``u_ch0`` to ``u_ch3``
   * - ``[11:10]``
     - status: ``00`` request, ``01`` done, ``10`` core in reset, ``11`` no
       such register or read-only
   * - ``[9:8]``
     - zero
   * - ``[7:0]``
     - register address

The second word is the write data, or the read data on return. A node passes a
frame on unchanged when its status is not ``00``. When the status is ``00`` and
the hop count is not zero, the node decrements the hop count and passes the
frame on. When both are zero the node acts on the frame: it holds it, crosses
the access into the core by a four-phase request and acknowledge handshake with
address and data held stable, and then sends the frame on with status ``01``
and, for a read, the register value in the data word. A write returns its data
word unchanged. A frame answered ``11`` returns its data word unchanged. The
data word of a read answered ``10`` is undefined. While the node's copy of
``rst_n`` is asserted it answers with status ``10`` at once. A passing word
leaves a node one ``ring_clk`` cycle after it arrives.

Channel registers
~~~~~~~~~~~~~~~~~

Bits without a field read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Addr
     - Name
     - Access
     - Default
     - Description
   * - 0x00
     - ``CTRL``
     - rw
     - 0x0001
     - ``[0] rec_enable``
   * - 0x01
     - ``WINDOW_LO``
     - rw
     - 0x1000
     - Window length bits ``[15:0]``, staged
   * - 0x02
     - ``WINDOW_HI``
     - rw
     - 0x0000
     - Window length bits ``[23:16]`` in ``[7:0]``; a write commits both
   * - 0x03
     - ``MIN_COUNT``
     - rw
     - 0x0000
     - Minimum count of the range pass; 0 selects the length of the searched window / 1024
   * - 0x04
     - ``FLOOR``
     - rw
     - 0x0010
     - Half-width floor ``[11:0]`` in codes
   * - 0x05
     - ``INIT_MID``
     - rw
     - 0x0800
     - Mid-level ``[11:0]`` until the first search result
   * - 0x08
     - ``TOP``
     - ro
     - 0x0000
     - Top level of the last result
   * - 0x09
     - ``BASE``
     - ro
     - 0x0000
     - Base level of the last result
   * - 0x0A
     - ``UPPER``
     - ro
     - from ``INIT_MID`` and ``FLOOR``
     - Upper threshold in force
   * - 0x0B
     - ``LOWER``
     - ro
     - from ``INIT_MID`` and ``FLOOR``
     - Lower threshold in force
   * - 0x0C
     - ``STATUS``
     - ro
     - 0x0000
     - ``[0] result`` (a search has had a result since reset),
       ``[1] no_result`` (the last search had none), ``[2] queue_overflow``
       (sticky until reset)

Reads of ``WINDOW_LO`` and ``WINDOW_HI`` return the committed value.
Writes take effect in the core cycle in which the handshake lands. A write to
``INIT_MID`` or ``FLOOR`` moves the band in force at the next window boundary
while no search result has been loaded yet.

Spine registers
~~~~~~~~~~~~~~~

Bits without a field read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Addr
     - Name
     - Access
     - Default
     - Description
   * - 0x00
     - ``CTRL``
     - rw
     - 0x0011
     - ``[0] rise``, ``[1] fall``, ``[2] coinc_enable``, ``[3] seq_enable``,
       ``[7:4] source`` (channel mask), ``[11:8] coinc`` (channel mask).
       ``[12] single``, ``[13] arm`` (a command that reads 0), see
       Single-shot arming
   * - 0x01
     - ``HOLDOFF_LO``
     - rw
     - 0x0000
     - Holdoff in samples, bits ``[15:0]``, staged
   * - 0x02
     - ``HOLDOFF_HI``
     - rw
     - 0x0000
     - Bits ``[19:16]`` in ``[3:0]``; a write commits both
   * - 0x03
     - ``COINC_WINDOW``
     - rw
     - 0x0010
     - Coincidence window ``[9:0]`` in samples
   * - 0x04
     - ``SEQ``
     - rw
     - 0x0010
     - ``[1:0] a_channel``, ``[2] a_slope``, ``[5:4] b_channel``,
       ``[6] b_slope`` (slope 1 is falling)
   * - 0x05
     - ``SEQ_WINDOW``
     - rw
     - 0x0100
     - Sequence window ``[15:0]`` in samples
   * - 0x08
     - ``STATUS``
     - ro
     - 0x0000
     - ``[0] stale`` (a stale record was discarded, sticky until reset),
       ``[1] armed``
   * - 0x09
     - ``EVENTS``
     - ro
     - 0x0000
     - Events sent since reset, low 16 bits

A register write changes the qualification from the next slot that the spine
processes after the handshake lands: a write landing in cycle ``w`` is first
seen, in every field of every register, by the slot of cycle ``w+1`` (see
Single-shot arming for the cycle of a slot). ``COINC_WINDOW``, ``SEQ``,
``SEQ_WINDOW`` and the qualification fields of ``CTRL`` act on that slot's
crossings, the arming bits of ``CTRL`` on its event, and a ``HOLDOFF_HI``
write commits both halves for the holdoff after that slot's event and every
later one; the holdoff of an event already sent stays as it was. Reads of
``HOLDOFF_LO`` and ``HOLDOFF_HI`` return the committed value.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Outcome
   * - Histogram word, update and update
     - Every in-flight update to the same bank and word is forwarded; two
       updates of one bin in adjacent cycles count two.
   * - Histogram bank at the boundary
     - Updates carry their bank; the last updates of window ``k`` land in
       bank ``k mod 2`` and the first of window ``k+1`` in the other. A bank
       is never updated and searched at once.
   * - Search clear and update
     - The clear writes the searched bank only, so it never meets an update.
   * - Record queue, push and pop
     - In one cycle the push and the pop both happen; with the queue empty
       and a credit held the record takes the bypass.
   * - Credit, spend and return in one cycle
     - The count is unchanged.
   * - Ring, two frames
     - Not allowed; the second frame reaching a busy node is discarded.
   * - Ring access and core reset
     - Answered with status ``10``; a waiting request is dropped; no replay.
   * - Ring write and band load
     - A write of ``FLOOR`` or ``INIT_MID`` takes part in a boundary's load
       when it lands at least two cycles before the window's first word is
       sampled; a later one waits for the next boundary.
   * - Slot merge, four channels
     - All four records of one slot are taken in the same cycle.
   * - Two candidates with equal time
     - The lowest channel wins.
   * - ``CTRL`` write and event
     - See the table in Single-shot arming. A disarmed slot in single-shot
       mode leaves the holdoff and the sequence re-arm as with no candidate.
   * - Holdoff and sequence re-arm
     - Both are closed in the event stage, one slot a cycle, so every event
       sees the previous one.
