Release 1.3: the routed trial
=============================

The trial of release 1.3's flow before its clean run: ``make -j 2 signoff THREADS=8`` in a clone of the flow as
committed in ``b5a7d83`` (the trial's clone was ``e4f7fab``, the same flow and scripts before the part 1 record was
split off into ``9b4ac29``), with an empty build folder, started at 19:44. It built the partition to its routed
database. Then:

- **Partition ECO, first try** (resumed at ``2094509``): the ECO buffered one net near its limit and stopped on
  DRT-1231 at ``band_upper[4]$_SDFF_PP1_/SI``, a scan input that it had not touched. Routing every net again from this
  session's guides then ended with 307 violations after 64 iterations (305 metal spacing between the tree's nets and
  the rails on M1 and M2, 2 cut spacing), and the stage stopped on its route check (3,433 s).
- **The rest of the trial** read the partition's final stage from its routed database, by an edit to the trial clone's
  Makefile alone (so that the top could be built while the ECO was worked on), and ran on to both sign-offs and the
  own checks. The partition's ECO adds one buffer there, so the partition's views differ from what a full run gives
  by that net at most.

Partition
---------

Hold buffers, by ``scripts/hold_buffers.tcl`` on the trial's databases (against release 1.2's run of record):

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.2
     - Trial
   * - scan inputs
     - 987
     - 19
   * - sample inputs
     - 931
     - 361
   * - other input ports
     - 6
     - 3
   * - SRAM pins
     - 300
     - 99
   * - clock-gate enables
     - 0
     - 0
   * - other logic, flop to flop
     - 789
     - 606
   * - all (tree's repair, global route)
     - 3,013 (2,804, 209)
     - 1,088 (1,034, 54)

Sign-off of the trial's partition (``signoff run signoff/trig_channel.toml``, in the trial's make): ``SIGNOFF FAIL
trig_channel (not signed off): 27 passed; failed: slack, record``.

- **slack:** hold at FF -0.7 ps in both modes, at ``u_hist.u_bank0.u_macro/wmask_in[6]`` from
  ``u_hist.u_update.write_half``. The SRAM's write clock runs through ``clkbuf_macro_u_hist_u_bank0_u_macro``, a BUFx8
  on 50 fF of wire, and the repair before routing had read it earlier. Release 1.2's partition kept +0.5 ps there.
- **record:** the figures moved as this release moves them: cell area 2,520.3 against 2,629.1 um2, setup at SS
  +57.1 against +165.7 ps.
- Other figures: 16,289 cells (18,216), 60.1% (62.0%), 83,944 um of wire (83,052), 28.27 mW at TT (28.57), clock skew
  31.4 ps, port skew 13.1 ps, TT clock slew 28.4 ps, IR 0.53%, DRC, LVS and router clean, mutants 28 of 30.

What changed after it:

- **The partition's ECO repairs setup and hold on the extracted wires** (``eco_setup_margin`` in
  ``flow/settings/trig_channel.tcl``), as the top's ECO does. On the trial's routed database the ECO's own extraction
  read the same -0.7 ps at FF; its repair put 35 HB cells at the 35 endpoints under the 5 ps margin, for +5.0 ps.
- **The ECO takes the tree's non-default rules off before its detailed route.** With them, the router flagged 390 of
  the tree's clean wires against the rails after its first iteration and kept 307 through every later one, whether
  the unchanged nets kept the stage's guides or took this session's, and in a session of its own. With the rules
  taken off, the same edit (the 36 ECO cells) routed clean in four iterations: 85, 2, 2, 0 violations.
- **The ECO keeps the stage's guides for every unchanged net**, since the session's incremental global route routes
  the whole block again with other guides.
