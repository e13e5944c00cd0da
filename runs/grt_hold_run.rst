Hold uncertainty at global route, and the clean run of record
=============================================================

The clean run (``runs/clean_run.rst``) missed hold at FF by 0.05 ps at one endpoint of the top,
``ch2_smp_data[2]`` to ``u_ch2/smp_data[2]``, after the repair at global route had left it at its 5 ps margin.
We read the path on that run's databases, made one change to the repair and one to the flow's own timing reports,
tried the top from global route on a copy of that run's build folder, and then ran ``make signoff`` from an empty
build folder. That run is now the run of record.

Cause
-----

The same path in three OpenROAD sessions on the clean run's databases, FF only, the flow's constraints
(``SIGNOFF_MODE=flow``):

.. list-table::
   :header-rows: 1

   * - Reading
     - Global-route estimate (``5_1_grt.odb``)
     - Extracted (``6_final.odb``, ``6_final.spef``)
   * - Mean clock arrival of the top's 3,972 registers
     - 332.1 ps
     - 321.5 ps
   * - Clock arrival at ``u_ch2/clk``, behind the trunk
     - 195.3 ps
     - 194.9 ps
   * - The input delay's reference register, and its arrival on the path
     - ``u_spine.u_qualify.g_coincidence[10].offset[3]``, 311.0 ps
     - ``u_spine.u_event.last_cycles_q[1]``, 302.2 ps
   * - Hold slack at ``u_ch2/smp_data[2]``
     - +9.0 ps
     - -0.1 ps

The global-route estimate puts the spine's clock tree 10.6 ps late at FF against its extracted wires (21.2 ps at
SS: 579.6 against 558.4 ps), while the buffered trunks to the partitions agree within 0.4 ps. The sample inputs'
delay counts from the register nearest the registers' mean arrival, so the data reaches the partition pin about
9 ps earlier after routing while the partition's clock stays, and every path into a partition from the spine's
tree loses the same. The clean run's sign-off read 116 endpoints below 5 ps of hold at FF: 43 sample inputs of
``u_ch2``, the lowest, and 73 in the spine.

The flow's own final stage read the same path at -4.5 ps and ten endpoints negative, against -0.05 ps at sign-off.
``read_spef`` without ``-corner`` annotates only the first corner, so in the final stage's SS and FF session the FF
corner was timed without wires: its mean FF arrival read 315.5 ps where a session of FF alone reads 321.5 ps on
the same SPEF. The estimate sessions (``estimate_parasitics``) read the same in both.

Changes (commit ``09abac3``)
----------------------------

- ``flow/openroad/global_route.tcl`` and ``flow/settings/trig_top.tcl``: during the hold repair at global route the
  partitions' clock pins ``u_ch*/clk`` carry 19 ps of hold uncertainty, 11 ps over the constraints' 8 ps, to cover
  the 10.6 ps; it is taken off again after the repair. The margin of 5 ps stays for every endpoint. The reason is
  written in ``doc/plan.rst`` (Top floorplan).
- ``flow/openroad/limits.tcl``: extracted parasitics are read once for each corner. The partition's final stage now
  reads hold +0.5 ps at FF, as sign-off does, where it read -2.5 ps.

Trial from global route
-----------------------

On a copy of the clean run's build folder, the top's global-route stage at eight threads (10 minutes) and then the
route, final, views and the top's sign-off, each by the command that ``make`` gives it:

- Global route: 814 endpoints to repair for hold where there were 720, and 1,766 hold buffers where there were 1,223;
  setup +12.6 ps at SS and hold +5.0 ps at FF after repair, as before, and no overflow. ``u_ch2/smp_data[2]`` read
  +18.5 ps at FF on the estimate (+9.0 ps before).
- Detailed route: 10,108, 1,923, 1,494, 83, 3, 3 and 0 violations in seven passes, 64 minutes.
- Final stage, extracted, each corner annotated: setup +26.0 ps at SS, hold +2.0 ps at FF, at the spine's scan
  inputs.
- Sign-off: hold +2.0 ps at FF; ``slack`` failed only on the pending row for the old miss, which had nothing left
  under it, so the row was removed (commit ``21723bb``).

The clean run's global-route, routed and final databases are the same files, byte for byte, as the trial's.

The clean run
-------------

``make -j 2 signoff THREADS=8`` at commit ``09abac3`` in a new clone, with ``build/`` an empty folder: 211.3 minutes,
``make`` exit 2 (the view check below), with the trial's detailed route at eight threads beside it for the first 65
minutes. While the top was at global route, after the partition's sign-off, the clone was brought to commit
``98b39c6``, which changes only ``signoff/pending`` (the hold row above) and ``doc/plan.rst``; no stage reads
either, and the top's sign-off ran after it. The partition rebuilt as in the clean run before (the routed, ECO and final databases have the same
checksums; its SPEF differs in the date line only). Route 29 minutes and ECO 34 for the partition, global route 8
and detailed route 63 for the top.

Flow figures of the top:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS / FF (ps)
     - Hold SS / FF (ps)
   * - after the tree's repair (2,231 hold buffers)
     - +34.4 / +301.9
     - +11.1 / +4.9
   * - global route, before repair
     - -40.6 / +288.9
     - +8.6 / -24.5
   * - global route, repaired (296 slew violations, 474 buffers; 1,766 hold buffers)
     - +12.6 / +296.5
     - +9.9 / +5.0
   * - final, flow extraction, each corner annotated
     - +26.0 / +340.5
     - +11.7 / +2.0

Sign-off of the partition: ``SIGNOFF PASS trig_channel: 29 passed; not applicable: frozen, antenna, rebuilt,
levels, faults``; setup +165.7 ps, hold +0.5 ps, shift +3,796.8 ps, IR 0.53%, 18,216 cells at 62.0%, 28.6 mW,
mutants 28 of 30 and 18 of 20, coverage 100% and 100%.

Sign-off of the top: ``SIGNOFF OPEN trig_top (not signed off): 29 passed; open: mutants; not applicable: frozen,
antenna, rebuilt, faults``. Setup +26.0 ps at SS, shift +5,532.1 ps; hold +2.0 ps at FF, +11.7 ps at SS, +7.0 ps at
TT; no slew or capacitance over a limit; IR 1.33%; clock latency 557.2 ps at SS and 320.9 ps at FF, skew 30.9 ps,
port skew 15.7 ps, clock slew at TT 26.1 ps; 26,849 cells at 72.0% (99,713 with the four partitions); power 123.5
mW at TT; DRC 0 beyond the stock markers, LVS pass, 0 router violations; coverage 98.5% and 95.5%. Mutants 25 of 30
(open: #31 neither set aside nor proved, the ``tool:`` row) and 17 of 20.

``signoff run signoff/trig_top.toml --record`` on the run's build folder at commit ``98b39c6`` wrote the figures to
``runs/signoff.csv`` in 20 minutes: ``SIGNOFF OPEN trig_top (not signed off): 28 passed; open: mutants; not
applicable: frozen, antenna, rebuilt, faults, record``, mutants 25 of 30 again.

Own checks in the same run:

- ``scripts/reset_xcheck.py``: RESET XCHECK PASS at both levels.
- ``scripts/flat_timing.py``: FLAT TIMING PASS. Setup +26 ps in ``func`` at SS, +335 ps at FF, ``shift`` +5,543
  and +5,735 ps; hold +10 ps at SS and 0 ps at FF in both modes. The sample inputs of ``u_ch2`` read +6 ps of hold at
  FF flat (+2 ps before). The whole table is in ``runs/boundary_grt_hold_run.rst``.
- ``scripts/view_check.py``: VIEW CHECK FAIL. In ``func`` the views read up to +17.1 ps more slack than flat timing
  at ``scan_out`` for setup at SS (``u_ch1``), +5.1 ps at ``rec_data``, +4.1 ps at ``scan_in[4]`` and ``scan_out[4]``, +3.6 ps at
  ``ring_out_*`` (``u_ch3``), and for hold at FF +2.7 ps at ``rec_credit`` and +2.4 ps at ``ring_out_*``; the sample
  inputs read 11 ps pessimistic in setup and 1.6 ps in hold. In ``shift`` ``rst_n`` reads up to +520.9 ps
  (``u_ch3``, 8,561 ps of flat slack). The causes are those of ``runs/clean_run.rst`` (The views against flat
  timing); nothing in this run changed the partition's views.
- ``scripts/scan_shift.py``: SCAN SHIFT PASS at both levels, 5 chains in the partition and 23 in the top; ``scan_en``
  held 10 ``clk`` cycles, the multicycle's 10.

Hold buffers and slew
---------------------

Hold buffers at the top in the global-route database, by ``scripts/hold_buffers.tcl`` (the rows before are those of
``runs/clean_run.rst``):

.. list-table::
   :header-rows: 1

   * - Run
     - All
     - Scan inputs
     - Partition sample inputs
     - Other logic
   * - final (``runs/final.rst``)
     - 3,216
     - 2,173
     - 231 (``u_ch0`` 54, ``u_ch3`` 177)
     - 812
   * - margins (``runs/margins.rst``)
     - 3,484
     - 2,057
     - 375 (``u_ch0`` 182, ``u_ch3`` 193)
     - 1,052
   * - clean run (``runs/clean_run.rst``)
     - 3,454
     - 2,133
     - 347 (``u_ch0`` 154, ``u_ch3`` 193)
     - 974
   * - this run
     - 3,997
     - 2,133
     - 398 (``u_ch0`` 193, ``u_ch3`` 205)
     - 1,466

The 543 buffers that the hold uncertainty adds at global route sit on paths into the partitions. The count files a
chain under a partition only when it ends at the partition's pin, so the inner partitions' sample inputs, whose
chains end at the fixed input buffers below their ports, fall under other logic. The top's cells grew from 26,306
to 26,849, and its utilisation from 71.9% to 72.0%. Signal slew over 320 ps at sign-off: none, as in the clean run.

The ECO stages' route check
---------------------------

The clean run's routed ECO of the top ended its detailed route with 470 violations and exit 0. The ECO stages of
both levels now stop when the router's report lists a violation, or when the report is missing
(``flow/openroad/route_check.tcl``). ``tests/route_check/run.tcl``, a step of CI, fails the check on a report with
four violations (the first four of that ECO's report) and on a missing report, and passes an empty one; with the
count forced to 0 it printed ``ROUTE CHECK TEST FAIL`` and exited 1. The change makes ``make`` run the partition's
ECO stage again: on a copy of this run's build folder it took 34.6 minutes at its four threads, logged ``ROUTE
CHECK clean``, and wrote the same database, byte for byte, as this run.
