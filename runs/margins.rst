Margins at global route, calibrated partition models and a lighter ECO
=====================================================================

The final run (``runs/final.rst``) left the top with 6.1 ps of setup and 4 slew pins, and the views optimistic at
the partition's inputs. We read the misses on that run's databases, made three changes, and tried each before the
run of record below: a trial top with the new margins, the new ECO on the final run's routed database, and the view
check on the final run's sign-off with the calibrated models.

Causes
------

The slew pins are long nets between the spine and the outer partitions. A session that routes the final run's
``5_1_grt.odb`` globally again and reads the estimate, against sign-off's extraction of the routed database:

.. list-table::
   :header-rows: 1

   * - Net (driver)
     - Length
     - Estimate, cap / slew
     - Extracted, cap / slew
   * - ``scan_in[1]`` into ``u_ch0`` (``input804``, BUFx2)
     - 190 um, 163 of them on M6
     - 36.6 fF / 239 ps
     - 52.6 fF, 2,640 ohm / 357 ps
   * - ``ring_data[6]`` into ``u_ch0`` (``_18743_``, INVx1)
     - 110 um, 105 of them on M4
     - 22.1 fF / 291 ps
     - 25.5 fF / 363 ps
   * - ``rst_n`` repeater to ``u_ch0`` (``place4757``, BUFx2)
     - 191 um, 151 of them on M6
     - 41.5 fF / 273 ps
     - 45.4 fF / 343 ps

The detailed route follows the global route's layers on these nets (``scan_in[1]`` runs its 163 um on M6 in both).
What differs is the wire itself: in the corridor the nets run at minimum pitch between neighbours, and the
extraction reads 0.21 to 0.27 fF/um on these nets, where the platform's layer values are 0.176 (M6) and 0.189
(M4) and a fit over the top's nets gives 0.20 for M6. Repair at global route, with its 15% margin, left these nets
at estimates of 239 to 291 ps, and extraction read their slew 1.25 to 1.5 times higher. The same underestimate
took 17 ps from the setup path between global route and sign-off.

The partition's timing model has single-valued setup and hold arcs at its inputs, with no on-chip variation of the
partition's own paths and no dependence on the transition at the pin. The input buffers slow down by about 50 ps
between a 5 ps and a 320 ps transition, and the top's nets to the outer partitions arrive near the limit, so the
views read up to 75.6 ps more slack than flat timing at ``ring_in_*``. The reset bounds ignore clock latency, and an
arc counted from the ``clk`` pin subtracts it, which made ``rst_n`` 269.5 ps optimistic.

The routed ECO routed again every net of every cell beside a changed one (4,244 nets) and stopped on DRT-1231
twice. Its log also kept the router's error line, so a retry that routed round the stop would still have failed
the stage.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Where
     - Change
   * - ``flow/settings/trig_top.tcl``
     - Setup margin 30 ps (was 10) at the tree's and global route's repair, electrical margin 50% (was 15%) on
       capacitance and slew at global route. A trial at 35% left one pin (below).
   * - ``flow/model_calibrate.py``, ``flow/openroad/model_ports.tcl``
     - Each input check arc of the partition model becomes a table over the pin's transition (5 to 320 ps), raised
       to the routed netlist's derated port timing with ``test_mode`` at 0 (Edelény-TRIG integration notes,
       Views).
   * - ``flow/openroad/eco.tcl``
     - Only the changed nets are routed again. A DRT-1231 stop routes again the nets of the pin's cell and its
       neighbours, and each attempt's router log is kept in a file of its own.

Trial top, margins of 30 ps and 35%
-----------------------------------

The top from its synthesis on the final run's partition and views, at eight threads beside other runs, to GDS and
``signoff run --only electrical,slack``:

.. list-table::
   :header-rows: 1

   * - Stage
     - Final run
     - Trial
   * - After the tree's repair, setup SS
     - +21.4 ps
     - +35.9 ps
   * - Global route, repaired: setup SS / hold FF
     - +10.8 / +5.0 ps
     - +33.3 / +5.0 ps
   * - Global route: slew violations repaired
     - 2
     - 28 (11 buffers, 13 resized)
   * - Sign-off setup SS / hold FF
     - -6.1 / +2.3 ps
     - +19.1 / +2.4 ps
   * - Sign-off slew over 320 ps at SS
     - 4 pins, worst 363 ps
     - 1 pin, ``_17428_/Y`` 332 ps
   * - Detailed route
     - 51 minutes
     - 59 minutes, on a loaded machine

The last pin drives ``ring_data[13]`` into ``u_ch0``, 175 um (152 on M6) from an INVx2. Global route estimated
32.1 fF and 209 ps, at the 35% margin (208 ps at the limit); sign-off extracted 48.7 fF and 332 ps, 1.6 times the
estimated slew. At 50% the limit at global route is 160 ps.

The ECO on the final run's database
-----------------------------------

The new ``eco.tcl`` on the final run's ``5_2_route.odb``, at the stage's four threads beside other runs: 5 nets
buffered, setup repaired to +14.4 ps on the extracted wires, 84 cells added and 173 nets routed again. The detailed
route went 591, 405, 402 and 3 violations in its first four passes and 0 after the guide pass, without a DRT-1231
stop, and the stage took 68 minutes. The final stage on it read setup +21.0 ps and the worst slew 25.8 ps under the
limit, and ``signoff run --only electrical,slack`` passed both, with setup +21.0 ps SS and hold +2.6 ps FF (it
asked for the removal of the pending slew and setup rows). That database is not the design of record, since the
margins above change the top.

Calibrated models on the final run's databases
----------------------------------------------

``scripts/view_check.py --views`` with the calibrated models of the final run's partition, against that run's
sign-off and flat timing. In ``func`` the largest optimism fell from +269.5 ps (``rst_n``) to +10.5 ps
(``scan_out[3]`` of ``u_ch1`` at SS). The sample inputs went from +13.7 ps setup and +7.1 ps hold to 4 and 5 ps
pessimistic, ``ring_in_*`` from +75.6 ps to +4.8 ps at most, ``scan_in`` from +67.6 ps to +1.3 ps, and ``rst_n`` to
1.0 ps pessimistic. What remains optimistic is at the outputs (``rec_data`` +4.7 ps, ``scan_out`` up to +10.5 ps at
SS, up to +4.5 ps for hold at FF), whose arcs the calibration leaves alone, since the model holds one table for the
late and the early arrival. In ``shift`` the reset bounds stay optimistic (below).

A first calibration took the worse of ``test_mode`` 0 and 1. Its ``rst_n`` arc took the ``shift`` paths, on
which the reset reaches every flop, and rose by 792 ps at SS, where the model is written for ``func``. A run of the
top on it (commit ``5864b8b``) read, after the tree's repair, ``u_ch3/rst_n`` at -367.2 ps against the 1 ns bound
(required 407.6 ps, arrival 774.7 ps), and repair could not mend it; we stopped it at global route. The
calibration now holds ``test_mode`` at 0, as the model does. In ``shift`` the views then read ``rst_n`` up to
511 ps more slack than flat timing, against 8.5 ns of flat slack there.

Run of record
-------------

``make -j 2 signoff THREADS=8`` at commit ``caea77a``, on a build folder that held the partition's stages from
earlier runs of the same scripts (its ECO rebuilt byte for byte at commit ``751943f``, where ``eco.tcl`` changed).
The run built the partition's calibrated models, signed off the partition, built the whole top from its synthesis,
signed it off and ran the own checks, in 166 minutes (``make`` exit 2, since the top's sign-off and the view check
failed). The top's detailed route took 91 minutes (7,629 violations after the first
pass, 1,757 after the second, 0 after 16 passes).

Flow figures of the top:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS / FF (ps)
     - Hold SS / FF (ps)
   * - after the tree's repair
     - +33.4 / +267.1
     - +10.1 / +4.8
   * - global route, before repair
     - -48.8 / +280.3
     - +9.4 / -21.4
   * - global route, repaired (310 slew violations, 465 buffers; 1,224 hold buffers)
     - +12.9 / +279.2
     - +9.6 / +5.0
   * - final, flow extraction
     - +12.5 / +295.0
     - +10.2 / +0.4

Repair at global route could not reach its 30 ps setup margin (RSZ-0062). The worst path there was ``rst_n`` to
``u_ch3`` against the 1 ns bound (+13.8 ps): the calibrated arc reads the 481 ps transition at the partition pin,
behind 45 fF of wire from a BUFx4f. The partition's input pins carry no transition limit, so repair does not buffer
that wire (see Open below).

Sign-off of the partition: ``SIGNOFF PASS trig_channel: 29 passed; not applicable: frozen, antenna, rebuilt,
levels, faults``, with the final run's figures (setup +165.7 ps, hold +0.5 ps).

Sign-off of the top, the ``signoff-top`` step: ``SIGNOFF FAIL trig_top (not signed off): 26 passed; failed:
slack, electrical, record; open: mutants``. ``slack`` and ``electrical`` failed only on their pending rows, which
had nothing left under them (``nothing fails under the pending row ...: remove the row``), and ``record`` on the
changed figures (cell area 3,769.5 um2 against 3,669.2 recorded). Every other check passed: setup +12.5 ps at SS
and hold +2.2 ps at FF in ``func``, shift +5,501.6 ps, no slew or capacitance over a limit, IR 1.33%, clock latency
547.9 ps SS and 314.8 ps FF, skew 31.5 ps, clock slew at TT 25.7 ps, port skew 8.3 ps, 26,234 cells at 71.9%
(99,098 with the four partitions), power 123.3 mW at TT, DRC 0 beyond the stock markers, LVS pass, 0 router
violations, coverage 98.5% and 95.5%, mutants 25 of 30 (open) and 17 of 20.

Own checks in the same run:

- ``scripts/reset_xcheck.py``: RESET XCHECK PASS at both levels.
- ``scripts/flat_timing.py``: FLAT TIMING PASS. Setup +12 ps in ``func`` at SS, +282 ps at FF, ``shift`` +5,507 and
  +5,682 ps; hold +10 ps at SS and 0 ps at FF in both modes. Level means at FF: spine 315 ps, ``u_ch0`` 329, ``u_ch1``
  320, ``u_ch2`` 324, ``u_ch3`` 334 ps.
- ``scripts/view_check.py``: VIEW CHECK FAIL. In ``func`` at most +6.5 ps (``scan_out`` of ``u_ch1`` at SS),
  ``ring_in_*`` +5.7 ps, ``rec_data`` +5.1 ps, ``rst_n`` +3.2 ps, ``rec_credit`` hold +2.9 ps at FF; the sample
  inputs 0.1 to 0.2 ps pessimistic in setup and 5.8 ps in hold. In ``shift`` ``rst_n`` reads up to +525.8 ps
  (``u_ch3``, 8,545 ps of flat slack).
- ``scripts/scan_shift.py``: SCAN SHIFT PASS at both levels, 5 chains in the partition and 23 in the top (16,536 scan
  flops, all in chains).

After the two pending rows were removed, ``signoff run signoff/trig_top.toml --record`` on the same build wrote the
figures to ``runs/signoff.csv``: ``SIGNOFF OPEN trig_top (not signed off): 28 passed; open: mutants; not
applicable: frozen, antenna, rebuilt, faults, record``. Its mutant check gave 25 of 30 again, with #31 neither set
aside nor proved.

Open
----

- ``trig_top:mutants:all`` (``tool:``), unchanged.
- ``view_check``, with the figures above.
- Weakness: the partition's input pins carry no transition limit in the model, so the top leaves 481 ps at
  ``u_ch3/rst_n``; the pin's input buffer inside then sees more than the 320 ps that the partition was built for.
  Flat timing counts the delay, and sign-off checks no limit there. A ``max_transition`` on the model's inputs
  would let the top's repair buffer those wires; it was not tried.
- The ECO at eight threads on this run's database was stopped after its repair (81 hold buffers at FF, no net to
  buffer), since the routed database needed none.
