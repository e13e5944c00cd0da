Clean run, the partition's input transition limit, and the routed ECO
=====================================================================

One ``make -j 2 signoff THREADS=8`` from a clean checkout with an empty build folder, at the flow of the margins
run (``runs/margins.rst``, the earlier run of record) with one change made before it. It was the run of
record until the run of ``runs/grt_hold_run.rst``, which mends its one hold miss at global route. A routed ECO for
that miss did not route clean.

The partition's input transition limit
--------------------------------------

``write_timing_model`` gives the partition model's input pins no transition limit. The top's repair therefore left
the reset nets into the outer partitions unbuffered, and sign-off checked no limit at those pins. Read in each run's sign-off timing
session at SS (rise, ps):

.. list-table::
   :header-rows: 1

   * - Pin
     - Margins run
     - Clean run
   * - ``u_ch0/rst_n``
     - 395.7
     - 140.3
   * - ``u_ch0/ring_rst_n``
     - 318.4
     - 142.5
   * - ``u_ch3/rst_n``
     - 426.2
     - 86.6
   * - ``u_ch3/ring_rst_n``
     - 324.4
     - 124.4

``flow/model_calibrate.py`` now writes ``max_transition`` 320 ps on each of the model's 225 input pins, the kit's
limit at the input of the port buffer that stands beside every input pin inside the partition (commit
``f4953a6``). A trial top on the margins run's partition, from its floorplan to global route at six threads,
took 30 minutes: the repair stage found 447 slew violations where the margins run found 437, and put 1,174
buffers on 447 nets (1,126 on 420); at global route setup was +12.6 ps at SS and hold +5.0 ps at FF (+12.9 and
+5.0 before), with no overflow, and ``u_ch3/rst_n`` read 127 ps on the global-route estimate (485 ps before). The
clean run's global-route database is the same file, byte for byte, as the trial's.

The clean run
-------------

``make -j 2 signoff THREADS=8`` at commit ``f4953a6`` in a new clone, with ``build/`` an empty folder: 177.5
minutes, ``make`` exit 2. The partition rebuilt from synthesis byte for byte as in the margins run (the routed,
ECO and final databases and netlist have the same checksums); its route took 25 minutes and its ECO 30. The top's
detailed route took 50 minutes (10,055 violations after the first pass, 1,841 after the second, 0 after the seventh).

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
   * - global route, repaired (296 slew violations, 474 buffers; 1,223 hold buffers)
     - +12.6 / +296.5
     - +9.9 / +5.0
   * - final, flow extraction
     - +31.8 / +342.6
     - +10.9 / -4.5 (10 endpoints, all sample inputs of ``u_ch2``)

Sign-off of the partition: ``SIGNOFF PASS trig_channel: 29 passed; not applicable: frozen, antenna, rebuilt,
levels, faults``; setup +165.7 ps, hold +0.5 ps, IR 0.53%, 18,216 cells at 62.0%, mutants 28 of 30 and 18 of 20.

Sign-off of the top: ``SIGNOFF FAIL trig_top (not signed off): 28 passed; failed: slack; open: mutants; not
applicable: frozen, antenna, rebuilt, faults``. ``slack`` failed on one endpoint: hold at FF -0.05 ps, from
``ch2_smp_data[2]`` to ``u_ch2/smp_data[2]``, in ``func`` and ``shift``. The path is the port, its BUFx2 input
buffer and the partition pin (12 ps of data delay), captured at ``u_ch2/clk`` 194.9 ps after the clock port behind
the trunk to ``u_ch2``, against the model's 111.7 ps hold arc; the repair at global route, on estimates, had left
it at +5.0 ps, its margin. Every other check passed: setup +31.8 ps at SS, shift +5,532.6 ps, no slew or capacitance
over a limit, IR 1.33%, clock latency 558.4 ps at SS, skew 31.3 ps, clock slew at TT 26.1 ps, port skew 15.1 ps,
26,306 cells at 71.9%, power 123.4 mW at TT, DRC 0 beyond the stock markers, LVS pass, 0 router violations, coverage
98.5% and 95.5%. Mutants: 25 of 30 (open, #31 neither set aside nor proved) and 17 of 20.

Own checks in the same run:

- ``scripts/reset_xcheck.py``: RESET XCHECK PASS at both levels.
- ``scripts/flat_timing.py``: FLAT TIMING PASS. Setup +32 ps in ``func`` at SS, +337 ps at FF, ``shift`` +5,543
  and +5,737 ps; hold +9 ps at SS and 0 ps at FF in both modes. The sample inputs of ``u_ch2`` read +2 ps of hold at
  FF flat, 2 ps more than the top on the views.
- ``scripts/view_check.py``: VIEW CHECK FAIL. In ``func`` the views read up to +16.2 ps more slack than flat timing
  at ``scan_out`` for setup at SS (``u_ch1``, 367 ps of flat slack), +4.9 ps at ``rec_data``, +2.7 ps for hold at FF at
  ``ring_out_*`` and +2.5 ps at ``rec_credit``; the sample inputs and ``rst_n`` read pessimistic (10 ps and 7.4 ps).
  In ``shift`` ``rst_n`` reads up to +521.8 ps (``u_ch3``, 8,560 ps of flat slack).
- ``scripts/scan_shift.py``: SCAN SHIFT PASS at both levels, 5 chains in the partition and 23 in the top.

The routed ECO
--------------

The top's final stage reads the routed database, and the routed ECO (``make top-eco``) stands outside ``make
signoff``, since the margins run's routed top met sign-off. For the clean run's one hold miss, the final stage was
set to read the ECO's database (commit ``2543818``) and ``make -j 2 signoff THREADS=8`` ran on a copy of the clean
run's build folder, with every stage through the route up to date. The ECO, at its eight threads:

- On the extracted wires, before repair: setup +31.8 ps at SS, hold -0.9 ps at FF (TNS -3.2 ps). Hold repair to its
  5 ps margin put in 133 hold buffers: hold +5.0 ps at FF, setup unchanged. 133 cells added, 266 nets to route again.
- Detailed route, first attempt: 565 and 470 violations in its first two passes, then a stop on DRT-1231 at
  ``u_spine.crossing_offset[21]$_DFF_P_/SI`` after 30 minutes. Second attempt, with the nets of that cell and its
  neighbours routed again: 1,265, 953, then 470 violations, unchanged over the remaining passes to the 64th; the
  stage ended after 79 minutes with exit 0 and the violations in ``5_3_eco_drc.rpt``.
- The 470 violations are 445 metal spacing and 25 shorts on M1 and M2, between the rails and the spine's gated clock
  nets (``clknet_0_*entry_clk``, ``head_clk``, ``record_clk``, ``seq_clk``) and the ``ring_clk`` delay buffers.
  None of those nets is among the 266 that the ECO routed again, and the routed database had none of these
  violations, so the ECO's router sees the existing clock wires otherwise than the route that drew them. The cause
  is not found.

That run was stopped before its sign-off, and the final stage reads the routed database again (commit
``3ddc6fb``). The stage also exits 0 with violations left, which the flow does not yet check. The hold miss stands
in ``signoff/pending``.

With the hold row in ``signoff/pending``, ``signoff run signoff/trig_top.toml --record`` on the clean run's build
folder (commit ``3ddc6fb``, whose ``make`` finds every stage of that folder up to date) wrote the figures to
``runs/signoff.csv`` in 21 minutes: ``SIGNOFF OPEN trig_top (not signed off): 27 passed; open: mutants, slack; not
applicable: frozen, antenna, rebuilt, faults, record``. Its mutant check gave 25 of 30 again, #31 neither set aside
nor proved.

The views against flat timing
-----------------------------

Two readings on the databases, to find what the view check's remaining difference is made of.

The largest ``func`` figure of the clean run, ``u_ch1/scan_out[3]`` to the port ``scan_out[8]`` for setup at SS
(views +383.2 ps, flat +367.5 ps), path by path in the sign-off timing session and in a flat session of
``scripts/flat_timing.tcl``:

.. list-table::
   :header-rows: 1

   * - Part of the path
     - Views
     - Flat
   * - Arrival at the partition pin (``u_ch1/scan_out[3]``; flat: the partition's ``output306/Y``)
     - 716.9 ps, 117.0 ps slew
     - 711.2 ps, 122.0 ps slew
   * - The top's 17.9 fF wire from the pin and the port buffer ``output855``
     - 64.0 ps
     - 78.1 ps
   * - Capture clock of the output delay's reference register
     - 596.1 ps
     - 588.9 ps

The model is 5.7 ps pessimistic at its own pin. The wire and the next cell take 14.1 ps more in flat timing, where
the partition's BUFx2 drives the top's wire, than behind the model's output table. The output delay counts from the
register nearest the mean clock arrival, and that register differs: flat timing takes the mean over both levels'
registers, the top on the views over the top's own, 7.2 ps apart here. The last part is the constraints' reference,
not the model.

The clock pin's transition. The top's tree delivers 14.7 to 15.3 ps at SS and 8.7 to 9.0 ps at FF at the
partitions' ``clk`` pins (18.3 to 19.2 and 10.8 to 11.5 ps at ``ring_clk``), read in the margins run's sign-off
sessions, and the model is written with none. A trial model written and calibrated with those transitions on the
clock pins (SS 15 and 18.5 ps, FF 9 and 11 ps), timed by ``scripts/view_check.py --views`` on the margins run:
the partition's latency at SS rose 4.4 ps (``clk``) and 5.5 ps (``ring_clk``); ``rec_data`` setup at SS went from
+5.1 to +0.5 ps and ``scan_out`` from +6.5 to +1.9 ps, but the sample inputs went from -0.1 to +4.0 ps, ``scan_in``
to +4.1 ps and ``scan_out`` hold at FF from +4.9 to +6.8 ps. The largest ``func`` figure rose from +6.5 to +6.8 ps,
so the trial was not taken into the flow.

Hold buffers and slew
---------------------

Hold buffers at the top, counted by ``scripts/hold_buffers.tcl`` in the global-route database by what each chain of
them ends at (the final run's record counted the sample inputs another way, so its 631 is not comparable):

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
   * - clean run
     - 3,454
     - 2,133
     - 347 (``u_ch0`` 154, ``u_ch3`` 193)
     - 974


The first full pass inserted 1,836 hold buffers at global route (``runs/top_second_pass.rst``), 2.4 per sample bit
on the far partitions; the global-route repair of the margins run inserted 1,224 and that of the clean run 1,223.
Signal slew over the 320 ps limit at sign-off: 45 pins in the first pass, 15 in the closure run, 4 in the final
run, none in the margins run (where four partition pins, which the model did not limit, stood over it as above)
and none in the clean run.
