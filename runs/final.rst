Final run: one ``make -j 2 signoff`` from a clean checkout
==========================================================

``make -j 2 signoff THREADS=8`` from a fresh clone at commit ``344726a`` with an empty build folder, left to run
to its end in 162 minutes; nothing joined it while it ran. ``make -j 2`` runs the partition's sign-off
while the top is built. Before it, a trial top (``trial`` below) ran from the closure run's partition, which the
final run rebuilt byte for byte (its global-route database has the same checksum), through placement, global route,
detailed route at six threads and a sign-off of ``electrical``, ``slack`` and ``clocks``.

What changed since the closure run
----------------------------------

.. list-table::
   :header-rows: 1

   * - Miss of the closure run
     - Cause
     - Fix
   * - Slew on 15 pins at SS, worst 446 ps
     - ``test_mode`` is held in every mode, so port buffering and repair leave its 700 um unbuffered; the outer
       partitions' record outputs drove 160 um to a repeater at the spine's end with the partition's own output
       cell.
     - At the repair stage (``flow/openroad/top_buffers.tcl``): a BUFx12 fixed beside each of the 87 outputs of
       ``u_ch0`` and ``u_ch3`` in the channel, and the ``test_mode`` tree with repeaters every 40 um along the
       corridor. The trial's global route first ran a 160 um branch of the tree on M2 (356 ps at its end behind a
       BUFx12), which the repeaters cured.
   * - Every make ran the detailed placement of both levels again
     - The report stage shared its log and stamp with the detail stage.
     - The report stage has a log of its own.
   * - ``make -j 2`` found no rule for the route guides
     - The guide is written by the global-route stage but had no rule.
     - The guide is made by the global-route rule.

Partition
---------

``signoff run signoff/trig_channel.toml`` (the ``signoff-channel`` step): ``SIGNOFF PASS trig_channel: 29 passed;
not applicable: frozen, antenna, rebuilt, levels, faults``, with the figures of the closure run (its database is
the same): setup +165.7 ps SS, hold +0.5 ps FF, shift +3,796.8 ps, IR 0.53%, clock latency 259.7 ps SS and 151.9
ps FF, skew 33.7 ps, clock slew at TT 30.8 ps, 18,216 cells at 62.0%, power 28.6 mW, mutants 28 of 30 and 18 of 20,
coverage 100% and 100%.

Top
---

Flow figures:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS / FF (ps)
     - Hold SS / FF (ps)
   * - global route, before repair
     - -18.2 / +278.1
     - +10.3 / -16.2
   * - global route, repaired
     - +10.8 / +277.5
     - +11.6 / +5.0
   * - final, flow extraction
     - -6.1 / +291.2
     - +11.7 / +0.9

The repair stage placed 174 channel buffers and 13 ``test_mode`` buffers beside the 772 fixed sample-input
buffers. The detailed route converged to 0 violations (10,189 in its first pass, 1,805 in the second).

Sign-off (``signoff run signoff/trig_top.toml``, the ``signoff-top`` step): ``SIGNOFF FAIL trig_top (not signed
off): 26 passed; failed: slack, record; open: mutants, electrical; not applicable: frozen, antenna, rebuilt,
faults``.

- ``slack``: setup -6.1 ps at SS in ``func`` on 1 of 8,993 endpoints, ``u_spine.u_event.remaining_low_q[0]`` to
  ``trg_event[2]``: 17 gates of the holdoff and event logic that end on an OR5x1 driving 7.9 fF to the event
  register. Global-route repair left +10.8 ps with its 10 ps margin, and the routed wires took 17 ps of it. Every
  other item passes: outputs +213.1 ps at SS, hold +2.3 ps at FF and +11.7 ps at SS, shift +5,525.6 ps.
- ``electrical``: slew over 320 ps on 4 pins at SS (``_18743_/Y`` 363 ps on ``ring_data[6]`` into ``u_ch0``,
  ``input804/Y`` 357 ps on ``scan_in[1]`` into ``u_ch0``, ``wire3636/A`` 346 ps on ``rec_data[17]`` of ``u_ch3``
  behind its channel buffer, ``place4757/Y`` 343 ps on the ``rst_n`` repeater to ``u_ch0``), and on
  ``wire3636/A`` at TT (337 ps) and FF (333 ps). All are 105 to 170 um nets between the spine and the outer
  partitions' channel pins. The closure run had 15 pins at SS and 5 at TT, worst 446 ps. No capacitance is over.
- ``mutants``: 25 of 30 (83.3%) against 85%, 17 of 20 in control logic; survivor #31 was neither set aside nor
  proved, as in CI and the closure run's first sign-off (``signoff/pending``).
- ``record``: cell area 3,669.2 um2 against 3,550.8 recorded, and wire length 196,432 um against 202,400: the
  figures of the closure run. The ``--record`` run below writes this run's.
- IR 1.33% VDD, 1.29% VSS; clock latency 554.7 ps SS, 319.0 ps FF, skew 33.6 ps, clock slew at TT 28.1 ps;
  25,533 cells at 71.6% (98,397 with the four partitions); power 123.3 mW at TT; DRC 0 beyond the stock markers,
  LVS pass, 0 router violations; coverage 98.5% lines, 95.5% branches.

Hold buffers at the top, each counted by the first cell or partition pin behind its chain of buffers, in the
global-route database:

.. list-table::
   :header-rows: 1

   * - Run
     - All
     - Scan inputs
     - Sample inputs of the partitions
     - Spine data
   * - closure
     - 2,598
     - 1,931
     - 332 (``u_ch0`` 278, ``u_ch3`` 54)
     - 335
   * - final
     - 3,216
     - 2,218
     - 631 (``u_ch3`` 384, ``u_ch0`` 247)
     - 367

The sample-input count doubled because the outer partitions were clocked later at FF: this run's global route
ran 79 um of the ``clk`` port net on M2, where the closure run's ran 42 um. A probe session that routed both
databases globally again read that net's delay to ``u_ch3``'s first trunk buffer at FF as 33.7 ps on the trial's
first global route, against 19.9 ps on the closure run's. Flat timing reads the level means at FF at 319 ps (spine), 334 (``u_ch0``), 324, 326
and 333 ps (``u_ch3``): the outer partitions 15 ps after the spine, where the closure run had them within 10 ps.

Own checks (``make own-checks``)
--------------------------------

- ``scripts/reset_xcheck.py``: RESET XCHECK PASS at both levels (9,000 cycles after release, no unknown value).
- ``scripts/flat_timing.py``: FLAT TIMING FAIL, setup -6 ps in ``func`` at SS on the same spine path as
  sign-off's; ``func`` FF +226 ps, ``shift`` +5,458 and +5,626 ps; hold +10 ps at SS and 0 ps at FF in both
  modes. No boundary port is negative (table below).
- ``scripts/view_check.py``: VIEW CHECK FAIL, the views optimistic at the inputs as in the closure run (table
  below).
- ``scripts/scan_shift.py``: SCAN SHIFT PASS at both levels, 5 chains in the partition and 23 in the top (16,536
  scan flops, all in chains), with the ``scan_en`` hold asserted.

The run ended after 162 minutes (``make`` exit 2, since the top's sign-off and two own checks failed). Then
``signoff run signoff/trig_top.toml --record`` wrote the top's figures to ``runs/signoff.csv``: ``SIGNOFF FAIL
trig_top (not signed off): 26 passed; failed: slack; open: mutants, electrical``.

Boundary table after the rebudget
---------------------------------

Generated by ``scripts/flat_timing.py`` in this run (``build/own/flat_timing/boundary_table.rst``).

Mode ``func`` (``clk`` 1 ns, ``ring_clk`` 10 ns). Worst slack over the bits of each group, in ps.

+---------------------------------+---------------+-------+-----------------------+-----------+-----------+-----------+-----------+-----------+-----------+-----------+-----------+
| Ports                           | Clock         | Share | Outside / inside (ps) | ``u_ch0``             | ``u_ch1``             | ``u_ch2``             | ``u_ch3``             |
|                                 |               |       |                       +-----------+-----------+-----------+-----------+-----------+-----------+-----------+-----------+
|                                 |               |       |                       | SS setup  | FF hold   | SS setup  | FF hold   | SS setup  | FF hold   | SS setup  | FF hold   |
+=================================+===============+=======+=======================+===========+===========+===========+===========+===========+===========+===========+===========+
| ``smp_data``, ``smp_valid``     | clk           | 45%   | 450 / 550             | +276      | +14       | +311      | +10       | +315      | +8        | +260      | +21       |
+---------------------------------+---------------+-------+-----------------------+-----------+-----------+-----------+-----------+-----------+-----------+-----------+-----------+
| ``timebase_align``              | clk           | 60%   | 600 / 400             | +411      | +206      | +490      | +114      | +490      | +122      | +314      | +284      |
+---------------------------------+---------------+-------+-----------------------+-----------+-----------+-----------+-----------+-----------+-----------+-----------+-----------+
| ``rec_credit``                  | clk           | 60%   | 600 / 400             | +519      | +93       | +716      | +43       | +727      | +38       | +476      | +187      |
+---------------------------------+---------------+-------+-----------------------+-----------+-----------+-----------+-----------+-----------+-----------+-----------+-----------+
| ``rec_data``, ``rec_valid``     | clk           | 60%   | 600 / 400             | +554      | +71       | +690      | +14       | +706      | +11       | +517      | +91       |
+---------------------------------+---------------+-------+-----------------------+-----------+-----------+-----------+-----------+-----------+-----------+-----------+-----------+
| ``ring_in_*``                   | ring_clk      | 40%   | 4,000 / 6,000         | +9,252    | +132      | +9,186    | +189      | +9,261    | +114      | +9,186    | +147      |
+---------------------------------+---------------+-------+-----------------------+-----------+-----------+-----------+-----------+-----------+-----------+-----------+-----------+
| ``ring_out_*``                  | ring_clk      | 40%   | 4,000 / 6,000         | +9,186    | +189      | +9,261    | +114      | +9,186    | +147      | +5,637    | +131      |
+---------------------------------+---------------+-------+-----------------------+-----------+-----------+-----------+-----------+-----------+-----------+-----------+-----------+
| ``scan_in[3:0]``                | clk           | 60%   | 600 / 400             | +134      | +65       | +329      | +12       | +274      | +43       | +58       | +123      |
+---------------------------------+---------------+-------+-----------------------+-----------+-----------+-----------+-----------+-----------+-----------+-----------+-----------+
| ``scan_out[3:0]``               | clk           | 60%   | 600 / 400             | +207      | +154      | +330      | +78       | +373      | +62       | +226      | +146      |
+---------------------------------+---------------+-------+-----------------------+-----------+-----------+-----------+-----------+-----------+-----------+-----------+-----------+
| ``scan_in[4]``, ``scan_out[4]`` | ring_clk      | 60%   | 6,000 / 4,000         | +5,662    | +43       | +5,773    | +14       | +5,764    | +36       | +5,667    | +89       |
+---------------------------------+---------------+-------+-----------------------+-----------+-----------+-----------+-----------+-----------+-----------+-----------+-----------+
| ``scan_en``, ``test_mode``      | clk           | 60%   | 600 / 400             | not timed | not timed | not timed | not timed | not timed | not timed | not timed | not timed |
+---------------------------------+---------------+-------+-----------------------+-----------+-----------+-----------+-----------+-----------+-----------+-----------+-----------+
| ``ring_rst_n``                  | ring_clk      | bound | 10,000                | +9,309    | not timed | +9,424    | not timed | +9,430    | not timed | +9,306    | not timed |
+---------------------------------+---------------+-------+-----------------------+-----------+-----------+-----------+-----------+-----------+-----------+-----------+-----------+
| ``rst_n``                       | clk, ring_clk | bound | 1,000 and 10,000      | +26       | not timed | +256      | not timed | +134      | not timed | +78       | not timed |
+---------------------------------+---------------+-------+-----------------------+-----------+-----------+-----------+-----------+-----------+-----------+-----------+-----------+

Mode ``shift`` (``clk`` 10 ns, ``ring_clk`` 10 ns). Worst slack over the bits of each group, in ps.

+---------------------------------+---------------+-------+-----------------------+-----------+-----------+-----------+-----------+-----------+-----------+-----------+-----------+
| Ports                           | Clock         | Share | Outside / inside (ps) | ``u_ch0``             | ``u_ch1``             | ``u_ch2``             | ``u_ch3``             |
|                                 |               |       |                       +-----------+-----------+-----------+-----------+-----------+-----------+-----------+-----------+
|                                 |               |       |                       | SS setup  | FF hold   | SS setup  | FF hold   | SS setup  | FF hold   | SS setup  | FF hold   |
+=================================+===============+=======+=======================+===========+===========+===========+===========+===========+===========+===========+===========+
| ``smp_data``, ``smp_valid``     | clk           | 45%   | 4,500 / 5,500         | +5,676    | +14       | +5,711    | +10       | +5,715    | +8        | +5,660    | +21       |
+---------------------------------+---------------+-------+-----------------------+-----------+-----------+-----------+-----------+-----------+-----------+-----------+-----------+
| ``timebase_align``              | clk           | 60%   | 6,000 / 4,000         | +9,411    | +168      | +9,490    | +114      | +9,490    | +122      | +9,314    | +246      |
+---------------------------------+---------------+-------+-----------------------+-----------+-----------+-----------+-----------+-----------+-----------+-----------+-----------+
| ``rec_credit``                  | clk           | 60%   | 6,000 / 4,000         | +9,519    | +93       | +9,655    | +43       | +9,665    | +38       | +9,476    | +150      |
+---------------------------------+---------------+-------+-----------------------+-----------+-----------+-----------+-----------+-----------+-----------+-----------+-----------+
| ``rec_data``, ``rec_valid``     | clk           | 60%   | 6,000 / 4,000         | +9,554    | +71       | +9,690    | +14       | +9,706    | +11       | +9,517    | +91       |
+---------------------------------+---------------+-------+-----------------------+-----------+-----------+-----------+-----------+-----------+-----------+-----------+-----------+
| ``ring_in_*``                   | ring_clk      | 40%   | 4,000 / 6,000         | +9,252    | +132      | +9,186    | +189      | +9,261    | +114      | +9,186    | +147      |
+---------------------------------+---------------+-------+-----------------------+-----------+-----------+-----------+-----------+-----------+-----------+-----------+-----------+
| ``ring_out_*``                  | ring_clk      | 40%   | 4,000 / 6,000         | +9,186    | +189      | +9,261    | +114      | +9,186    | +147      | +5,637    | +131      |
+---------------------------------+---------------+-------+-----------------------+-----------+-----------+-----------+-----------+-----------+-----------+-----------+-----------+
| ``scan_in[3:0]``                | clk           | 60%   | 6,000 / 4,000         | +5,534    | +65       | +5,729    | +12       | +5,674    | +43       | +5,458    | +123      |
+---------------------------------+---------------+-------+-----------------------+-----------+-----------+-----------+-----------+-----------+-----------+-----------+-----------+
| ``scan_out[3:0]``               | clk           | 60%   | 6,000 / 4,000         | +5,607    | +154      | +5,730    | +78       | +5,773    | +62       | +5,626    | +146      |
+---------------------------------+---------------+-------+-----------------------+-----------+-----------+-----------+-----------+-----------+-----------+-----------+-----------+
| ``scan_in[4]``, ``scan_out[4]`` | ring_clk      | 60%   | 6,000 / 4,000         | +5,662    | +43       | +5,773    | +14       | +5,764    | +36       | +5,667    | +89       |
+---------------------------------+---------------+-------+-----------------------+-----------+-----------+-----------+-----------+-----------+-----------+-----------+-----------+
| ``scan_en``, ``test_mode``      | clk           | 60%   | 6,000 / 4,000         | not timed | not timed | not timed | not timed | not timed | not timed | not timed | not timed |
+---------------------------------+---------------+-------+-----------------------+-----------+-----------+-----------+-----------+-----------+-----------+-----------+-----------+
| ``ring_rst_n``                  | ring_clk      | bound | 10,000                | +9,043    | not timed | +9,158    | not timed | +9,164    | not timed | +9,040    | not timed |
+---------------------------------+---------------+-------+-----------------------+-----------+-----------+-----------+-----------+-----------+-----------+-----------+-----------+
| ``rst_n``                       | clk, ring_clk | bound | 10,000 and 10,000     | +8,526    | not timed | +8,744    | not timed | +8,633    | not timed | +8,571    | not timed |
+---------------------------------+---------------+-------+-----------------------+-----------+-----------+-----------+-----------+-----------+-----------+-----------+-----------+

Views against flat timing
-------------------------

Generated by ``scripts/view_check.py`` in this run. Top on the views minus flat slack, largest over each group's
bits, in ps; positive is optimistic.

Mode ``func``.

+---------------------------------+--------------+------------+-----------+------------+-----------+------------+-----------+------------+-----------+
| Ports                           | Clock        | ``u_ch0``              | ``u_ch1``              | ``u_ch2``              | ``u_ch3``              |
|                                 |              +------------+-----------+------------+-----------+------------+-----------+------------+-----------+
|                                 |              | SS setup   | FF hold   | SS setup   | FF hold   | SS setup   | FF hold   | SS setup   | FF hold   |
+=================================+==============+============+===========+============+===========+============+===========+============+===========+
| ``smp_data``, ``smp_valid``     | clk          | **+13.0**  | **+6.8**  | **+12.8**  | **+7.1**  | **+13.7**  | **+6.7**  | **+13.6**  | **+6.8**  |
+---------------------------------+--------------+------------+-----------+------------+-----------+------------+-----------+------------+-----------+
| ``timebase_align``              | clk          | **+49.0**  | -47.2     | **+43.9**  | -3.2      | **+45.8**  | -2.9      | **+61.8**  | -50.7     |
+---------------------------------+--------------+------------+-----------+------------+-----------+------------+-----------+------------+-----------+
| ``rec_credit``                  | clk          | **+21.0**  | **+10.5** | -42.3      | **+11.0** | -42.1      | **+11.1** | **+51.0**  | -47.5     |
+---------------------------------+--------------+------------+-----------+------------+-----------+------------+-----------+------------+-----------+
| ``rec_data``, ``rec_valid``     | clk          | **+4.7**   | -2.6      | **+4.8**   | -2.7      | **+4.7**   | -2.7      | **+4.7**   | -2.5      |
+---------------------------------+--------------+------------+-----------+------------+-----------+------------+-----------+------------+-----------+
| ``ring_in_*``                   | ring_clk     | **+61.0**  | -29.7     | **+23.0**  | -18.4     | **+45.0**  | -24.7     | **+75.6**  | -32.9     |
+---------------------------------+--------------+------------+-----------+------------+-----------+------------+-----------+------------+-----------+
| ``ring_out_*``                  | ring_clk     | **+23.0**  | -18.4     | **+45.0**  | -24.7     | **+75.6**  | -32.9     | -0.0       | **+4.5**  |
+---------------------------------+--------------+------------+-----------+------------+-----------+------------+-----------+------------+-----------+
| ``scan_in[3:0]``                | clk          | **+52.1**  | -12.5     | **+19.5**  | **+3.9**  | **+32.3**  | -5.1      | **+67.6**  | -13.5     |
+---------------------------------+--------------+------------+-----------+------------+-----------+------------+-----------+------------+-----------+
| ``scan_out[3:0]``               | clk          | **+6.1**   | **+4.1**  | **+10.5**  | **+3.3**  | **+7.3**   | **+4.3**  | **+6.2**   | **+4.4**  |
+---------------------------------+--------------+------------+-----------+------------+-----------+------------+-----------+------------+-----------+
| ``scan_in[4]``, ``scan_out[4]`` | ring_clk     | **+28.9**  | **+4.0**  | **+11.9**  | **+2.6**  | **+16.5**  | **+3.7**  | **+34.1**  | **+3.7**  |
+---------------------------------+--------------+------------+-----------+------------+-----------+------------+-----------+------------+-----------+
| ``scan_en``, ``test_mode``      | clk          | not timed  | not timed | not timed  | not timed | not timed  | not timed | not timed  | not timed |
+---------------------------------+--------------+------------+-----------+------------+-----------+------------+-----------+------------+-----------+
| ``ring_rst_n``                  | ring_clk     | **+139.2** | not timed | **+130.8** | not timed | **+128.5** | not timed | **+138.0** | not timed |
+---------------------------------+--------------+------------+-----------+------------+-----------+------------+-----------+------------+-----------+
| ``rst_n``                       | clk+ring_clk | **+269.5** | not timed | **+248.1** | not timed | **+253.7** | not timed | **+258.3** | not timed |
+---------------------------------+--------------+------------+-----------+------------+-----------+------------+-----------+------------+-----------+

The routed ECO
--------------

``make top-eco`` on this run's routed database, at the four threads that the stage pins, started beside the
sign-off: it listed the five nets over or within 5% of the slew limit, buffered them at their drivers, repaired
setup on the extracted wires to +14.4 ps at SS (hold +11.7 ps SS, +5.0 ps FF, 84 cells added), and then routed
again 4,244 nets, those of the changed cells and of every cell beside them. Its detailed route went from 7,534
violations after the first pass (24 minutes) to 1,089 after the second (25 minutes), and in the third it stopped
on DRT-1231 (``u_spine.event_cycle[24]``'s scan enable pin without an access point). The stage's retry then routed
again the nets of that flop's neighbours and started over; it was still routing when this record was written, 90
minutes after the stage began. As in the closure run, the pin that lost its access point is a scan flop's ``SE``
pin. A probe session that replays the stage up to its legalisation finds no new or resized cell (the only ones it
lets move) within 3 um and two rows of that flop, so the lost access point does not come from the ECO's placement;
the flop stands at the north edge beside the clock port. Whether its ``SE`` net was among the nets routed again
was not read.
