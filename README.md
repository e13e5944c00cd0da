# Edelény-TRIG

Edelény-TRIG is the adaptive-threshold edge trigger of a four-channel 16 GS/s
oscilloscope acquisition ASIC. Each of four channel partitions (`trig_channel`,
placed four times) takes 16 12-bit samples a cycle, learns the signal's top and
base levels from a 256-bin histogram in two SRAM banks, sets a hysteresis band
from them, finds the first two crossings of each slope in every cycle and
interpolates each to 1/256 sample. The spine in the top level (`trig_top`)
merges the four channels' crossing records in time order, qualifies them by
slope, coincidence, A-then-B sequence and holdoff, and sends at most one 64-bit
trigger event a cycle. Configuration and readback use a 16-bit register ring on
its own 100 MHz clock. The target is ASAP7 at 1.0 GHz.

![Routed top level: u_ch0, u_ch1, spine, u_ch2 and u_ch3 (mirrored) from west to east](runs/trig_top_routed.png)

**Status: release 1.2.** Both levels are signed off on the databases of the
run of record of release 1.2 (`runs/hold_run.rst`): `make -j 2 signoff THREADS=8` at commit `ebe1825`,
from a clean checkout with an empty build folder, with no change to the
checkout during the run. The partition `trig_channel` gives `SIGNOFF PASS` (29
passed), and its databases equal release 1.1's, byte for byte. The top
`trig_top` failed there on `record` alone, since this release moves its cell
area and wire length. The `--record` run on the same databases then gave
`SIGNOFF PASS trig_top: 29 passed`, and its release run `SIGNOFF PASS
trig_top: 30 passed`. In these runs the mutant check set aside the survivor
that changes no output. In most earlier runs it did not, so its `tool:` row
stays in `signoff/pending` (see the open items). Flat timing across both
levels passes in both modes, with every boundary port positive in all four
instances. The project's view check finds the partition's timing model within
2 ps of flat timing at every boundary path (at most +0.8 ps). Release 1.2
removes the top's hold buffers at their cause: 851 in place of release 1.1's
4,264, and 13 of 4,028 scan hops with one in place of 1,455
(`runs/hold_causes.rst`).

**Release 1.3, in progress.** It removes the partition's hold buffers at
their cause and wins the top's setup back at its cause. The count and trace
on release 1.2's build are in `runs/hold_causes_1_3.rst`: 3,013 hold buffers
in each partition instance, 987 of them at scan inputs. The flow now
stitches the partition's chains along its tree and repairs hold with the HB
delay cells, as the top's flow has done since release 1.2. The top isolates
the scan load of its near-critical flops and repairs setup with 50 ps of
margin. The partition's routed ECO now also repairs setup and hold on the
extracted wires. The routed trial is in `runs/trial_1_3.rst`, and the clean
runs in `runs/release_1_3.rst`.

The first clean run (at `f15b389`) met the release's count targets:

- 1,135 hold buffers in each partition instance, in place of 3,013, with
  20 of 3,127 scan hops carrying one (0.6%).
- 488 hold buffers in the top, in place of 851.
- Top setup at SS of +41.8 ps (release 1.1: +26.7 ps).
- The partition's pins, pin order and obstructions unchanged.

Flat timing, the reset and scan checks, and both levels' sign-off passed,
except for `record` (the moved figures) and the mutant tool row. But the
view check failed: it read `smp_data` hold at FF 2.5 to 2.8 ps better on
the views than flat, in all four instances. The cause was the sample
inputs' port buffers, which the placer had moved up to 29.6 um from their
pins. Those buffers are now fixed beside their pins (`c84d282`).

The second clean run (at `c84d282`) stopped in the partition's routed ECO:
its route stopped on a pin without an access point, and its reroute kept 16
violations around the 77 hold cells that it had placed among routed ones.
The partition's global route now repairs hold with 5 ps more margin, and on
the same placement the ECO then had nothing to place. So release 1.3 has no
run of record yet. Until one lands,
release 1.2 (below) is the signed-off release.

## Releases

| Release | Commit | What changed | Run of record | Verdicts |
|---|---|---|---|---|
| 1.0 | `f8b6564` | the first full sign-off run of both levels | `runs/grt_hold_run.rst` (design figures, at `09abac3`); `runs/release_1_0.rst` (release runs on a build of `f8b6564`) | `--release`: partition `SIGNOFF PASS trig_channel: 29 passed`; top `SIGNOFF FAIL trig_top (not signed off): 29 passed; failed: mutants` (the tool row); view check fails (+17.1 ps in `func`, +520.9 ps at the reset bounds in `shift`) |
| 1.1 | `e27503d` | the partition's timing model for both modes (arcs under a condition on `test_mode`), its check arcs calibrated per input edge over the input transition and the clock pins' drive, its output arcs from the routed netlist over the clock drive and the load, the top's early derate on it (0.89) from a measurement; the view check counts both readings from one reference register; the top rebuilt on the new model | `runs/model_run.rst` | `make signoff`: partition `SIGNOFF PASS trig_channel: 29 passed`, top `SIGNOFF OPEN trig_top (not signed off): 29 passed; open: mutants`, VIEW CHECK PASS (at most +0.7 ps), flat timing, reset and scan checks pass; `--release`: partition `SIGNOFF PASS trig_channel: 29 passed`, top `SIGNOFF FAIL trig_top (not signed off): 29 passed; failed: mutants` (the tool row) |
| 1.2 | `ebe1825` | the top's hold buffers removed at their cause: scan chains stitched again along the clock tree, HB delay cells for hold repair alone, the partitions' extra hold uncertainty at global route re-derived per partition, the tree stage ordering the partitions by name; the partition unchanged | `runs/hold_run.rst`, causes in `runs/hold_causes.rst` | `make signoff`: partition `SIGNOFF PASS trig_channel: 29 passed`, top `SIGNOFF FAIL trig_top (not signed off): 29 passed; failed: record` (the moved figures), then `--record`: `SIGNOFF PASS trig_top: 29 passed`; VIEW CHECK PASS (at most +0.8 ps), flat timing, reset and scan checks pass; `--release`: partition `SIGNOFF PASS trig_channel: 29 passed`, top `SIGNOFF PASS trig_top: 30 passed` |

Each release builds from its commit with `make signoff`. The commits after
`ebe1825` up to `fe79af8` change the documents, the run records, the pending
list, `runs/signoff.csv` (written by the `--record` run), the CI test of the
scan order and the project's hold-buffer report (`make hold-report`), which no
stage reads. The commits after `fe79af8` are release 1.3's work and change
the flow.

## Targets and results

Run names refer to records in `runs/`. All timing is with extracted
parasitics and 5% OCV. Paths through the SRAMs rest on their typical-only
views, so those figures are estimates.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 1.0 GHz, WNS >= 0 | partition +165.7 ps; top +17.9 ps; flat +18 ps | `hold_run` (`ebe1825`) |
| Hold at FF (and SS, TT) | WNS >= 0 | partition +0.5 ps; top +4.5 ps, +18.4 ps at SS, +9.2 ps at TT; flat 0 ps (+10 ps at SS) | `hold_run` (`ebe1825`) |
| Scan shift mode at 100 MHz | WNS >= 0 | partition +3,796.8 ps setup, +0.5 ps hold; top +5,510.5 ps, +4.5 ps; flat +5,510 ps, 0 ps | `hold_run` (`ebe1825`) |
| Top hold buffers (release 1.2) | at most half of release 1.1's 4,264 | 851 (288 after the tree's repair, 563 at global route) | `hold_run` (`ebe1825`), `make hold-report` |
| Scan hops with a hold buffer (release 1.2) | at most 10% of the top's | 13 of 4,028 (0.3%) | `hold_run` (`ebe1825`), `make hold-report` |
| Throughput | 64 samples a cycle over four channels | 64 (top bench), 16 a channel (partition bench) | `hold_run` (`ebe1825`) |
| Latency, pin to `trg_valid` | at most 24 cycles | 20 (14 to the record port) | `hold_run` (`ebe1825`) |
| Partition outline | about 4:1, 54% start | 149.526 x 39.96 um (3.74:1), 62.0% routed | `hold_run` (`ebe1825`) |
| Top die | about 720 to 740 x 55 um | 723.168 x 54.54 um | `hold_run` (`ebe1825`) |
| Channels between partitions | at most 12 um | 8.63 um | `scripts/check_floorplan.py` |
| SLVT share | at most 25% of cells | top 0.6%, partition 0.6% after the tree's repair (`4_2_repair.log`) | `hold_run` (`ebe1825`) |
| Cells | about 97,000 and 12 SRAMs | 96,594 placed (23,730 in the top, 18,216 in each partition), 12 SRAMs | `hold_run` (`ebe1825`) |
| Static IR drop | 1% partition, 2% top | partition 0.53%; top 1.33% | `hold_run` (`ebe1825`) |
| Clock slew at TT | 60 ps | partition 30.8 ps, top 34.0 ps | `hold_run` (`ebe1825`) |
| Clock skew, insertion | about 25 ps of the common mean | top 551.3 ps at SS, 317.7 ps at FF, skew 28.8 ps, port skew 11.8 ps; level means at FF 318 to 338 ps (the spine 318), at SS 534 to 565 ps | `hold_run` (`ebe1825`), flat timing |
| Signal slew, capacitance | Liberty limits | both levels clean, with the partition model's 320 ps limit on its input pins | `hold_run` (`ebe1825`) |
| Power (TT, workload) | | top 123.2 mW, of which the partitions 114.3 mW | `hold_run` (`ebe1825`) |
| Mutants | 85% of 30, 70% of 20 (control) | partition 28 of 30, 18 of 20; top 26 of 30 with survivor 31 set aside (in other runs 25 of 30, open), 17 of 20 | `hold_run` (`ebe1825`) |
| Coverage | 90% lines and branches | partition bench 100%, 100%; top bench 98.5%, 95.5% | `hold_run` (`ebe1825`) |
| DRC, LVS, router | clean | both levels 0 beyond the stock markers, LVS pass, 0 router violations | `hold_run` (`ebe1825`) |
| Partition model against flat timing | within 2 ps at every boundary path, both modes | at most +0.8 ps (`u_ch0/rec_credit` hold at FF) | `hold_run` (`ebe1825`) |

Every figure is from the run of record of release 1.2 at commit `ebe1825`
(`runs/hold_run.rst`): both levels' `signoff run`, the flow's logs, the
project's own checks in the same `make -j 2 signoff`, and `make hold-report`
on its build. The partition's figures equal release 1.1's, since its databases
do.

### Release 1.2 against release 1.1

The top's runs of record side by side (`runs/hold_table_1_2.rst`, generated by
`scripts/release_table.py` from both runs' sign-off reports and
`make hold-report`):

| Top | Release 1.1 (`e27503d`) | Release 1.2 (`ebe1825`) |
|---|---|---|
| hold buffers | 4,264 | 851 |
| at scan inputs | 1,938 | 13 |
| at sample inputs | 1,930 | 601 |
| at partition scan pins | 4 | 1 |
| at other logic | 392 | 236 |
| scan hops with a hold buffer | 1,455 of 4,028 (36.1%) | 13 of 4,028 (0.3%) |
| top cells | 27,137 | 23,730 |
| cell area | 3,844.5 um2 | 3,618.0 um2 |
| utilization | 72.1% | 71.5% |
| wire length | 197,780 um | 203,251 um |
| power at TT | 123.5 mW | 123.2 mW |
| clock skew | 29.0 ps | 28.8 ps |
| setup at SS, TT, FF | +26.7, +270.6, +332.7 ps | +17.9, +274.7, +326.4 ps |
| hold at SS, TT, FF | +12.0, +7.4, +2.5 ps | +18.4, +9.2, +4.5 ps |

The scan chains now follow the clock tree, so 88% of hops stay on one clock
leaf; the hold cells are HB delay cells, one to a path; the sample inputs of
the outer partitions are no longer repaired for 11 ps of extra uncertainty.
Setup at SS fell by 8.8 ps, on a launch flop whose output now also drives a
farther scan input (see the weaknesses), and the chains' longer wires add 2.8%
of wire. The channels' width comes
from the floorplan check.

## Open items

Every row of `signoff/pending`:

| Key | Figure | Cause |
|---|---|---|
| `trig_top:mutants:all` | 26 of 30 (86.7%) with survivor #31 set aside in both sign-off runs of release 1.2; 25 of 30 (83.3%) against 85% in runs that leave it, among them release 1.3's first clean run at `f15b389` | tool: the check sets survivor #31, which changes no output, aside in some runs and not in others on the same design and draw; #1, #16, #25 and #28 lie in logic that no sequence at the top's ports reaches (`runs/mutants.rst`) |

The view check's pending row of release 1.0 is gone: in the run of record the
top on the partition's views reads at most 0.7 ps more slack than flat timing
at any boundary path (`runs/model_run.rst`, `runs/view_table_1_1.rst`).

Weaknesses found and not yet removed:

- The view check reads each pin's slack as the timer's pin slack. Behind some
  pins that reading differs from the worst path through the pin (at
  `u_ch1/ring_in_data[0]` for hold at FF, flat 202.1 ps by pin slack and
  178.7 ps by path), so the check's pessimism figures at `ring_in_*`,
  `ring_out_*`, `rec_credit` and `timebase_align` overstate the model's
  pessimism by up to about 60 ps; the path reading (`scripts/pin_paths.tcl`,
  review row C17) gives the same largest optimism.
- The trunks to the partitions read about 10% fast at the tree stage and
  about 12% slow at global route against their extracted wires. The levels
  are balanced on the first, so `u_ch2` and `u_ch3` are clocked 8 and 18 ps
  late at sign-off. Global route repairs on the second, so each outer
  partition's sample input still gets one delay cell that it does not need
  (`u_ch0` keeps +38 ps or more of hold slack; review row C21).
- The partitions' outputs and the spine share no clock buffer below the
  `clk` port, so the derates leave about 30 ps on those hold checks, and most
  of the 236 hold cells left at other logic serve them (review row C22).
- The chains along the tree give some launch flops a farther scan load. On
  the worst setup path (`u_spine.u_event.remaining_low_q[0]` to
  `trg_event[0]`) the launch flop's output carries 4.1 fF in place of 1.6 fF
  and is 16 ps slower at SS, which takes setup from +26.7 to +17.9 ps.
  Release 1.3 traced most of the loss to the global-route estimate, which
  read both worst paths about 20 ps too good. Its flow repairs with 50 ps of
  margin and isolates such scan loads, and the trial read +40.9 ps
  (`runs/hold_causes_1_3.rst`, `runs/trial_1_3.rst`).
- The partition keeps release 1.1's chain order and hold repair: 3,013 hold
  buffers in each instance. A trial of this release's fixes on its placement
  took 1,037 (`runs/hold_causes.rst`). Release 1.3's flow applies them, and
  its trial took 1,088 (1,123 with the ECO's repair).
- In the partition, 606 hold cells remain at flop-to-flop paths between the
  lane datapath's clock gates. Those flops share only the gate tree's root or
  one of its leaves, and they miss the 5 ps margin by 2 to 4 ps (review row
  C27). 99 more remain at SRAM inputs, whose clock shares no buffer with the
  registers that write them (C26). Neither cause is removed yet.
- The partition's routed ECO did not route clean in release 1.3's second
  clean run: 16 violations on M2 and M3 around its HB4 cells among the
  sample registers stayed through a local repair and a route of every net
  again (review row C33, `runs/release_1_3.rst`). The ECO now removes a
  DRT-1231 stop locally, and the partition's global route repairs hold with
  10 ps of margin, where it read hold 3.8 to 5.0 ps better than the routed
  wires. On the same placement the ECO then had no cell to place. Why the
  router found no way round the 16 has not been read.
- The top's routed ECO (`make top-eco`) is not part of `make signoff`. In the
  clean run (`runs/clean_run.rst`) it routed with 470 violations on nets that
  it did not change, and the stage then exited 0. The ECO stages of both
  levels now stop when the router leaves a violation
  (`flow/openroad/route_check.tcl`, tested in CI on a report with violations,
  an empty one and a missing one). The run of record closes hold at global
  route instead. Release 1.3 found what made the partition's ECO route
  unclean: the tree's non-default rules. With them the router flagged the
  tree's clean wires against the rails. The ECO now takes those rules off
  before it routes. The top's ECO has not been run with that change.

## Hand-off views

`make views` writes them into `build/views/LEVEL` (none is committed); the
integration notes describe each, and how the chip reads the partition's model.
In the run of record they come from the routed top database
(`build/flow/trig_top/6_final.odb`, final stage read from `5_2_route`) and the
partition:

| View | `trig_channel` | `trig_top` |
|---|---|---|
| GDS | 26.7 MB | 87.6 MB |
| LEF abstract | 49 kB | 154 kB |
| Liberty SS, TT, FF | 2.38 to 2.43 MB: arcs for `func` and `shift` under a condition on `test_mode`, check arcs and output arcs from the routed netlist, input transition limit | 584 to 585 kB |
| Netlist | 4.9 MB | 17.3 MB |
| SPEF (one extraction corner in ASAP7) | 26.4 MB | 52.9 MB |
| SDC `func`, `shift` | 143 kB, 140 kB | 458 kB, 461 kB |
| Pin order | `doc/pin_order_trig_channel.csv` | `doc/pin_order_trig_top.csv` |

The top's release run (`--release`) passes only where the mutant check sets
survivor #31 aside, as it did in release 1.2's runs; the release runs of both
levels are in the release table above.

## Flat timing and the boundary table

`scripts/flat_timing.py` links both levels' sign-off netlists with all four
instances and each level's extracted parasitics. Before the rebudget
(`runs/boundary_before_rebudget.rst`) `rec_data` missed hold by 8 ps at FF in
`u_ch1`; after it, in the run of record of release 1.2 (`runs/hold_run.rst`),
the worst port slacks over the four instances in `func` are:

| Port | Budget outside / inside | SS setup | FF hold |
|---|---|---|---|
| `smp_data`, `smp_valid` | 450 / 550 ps, minimum -10 ps | +213 (u_ch0) | +14 (u_ch2) |
| `timebase_align` | 600 / 400 ps | +406 (u_ch3) | +91 (u_ch1) |
| `rec_credit` | 600 / 400 ps | +491 (u_ch3) | +35 (u_ch2) |
| `rec_data`, `rec_valid` | 600 / 400 ps, minimum -15 ps | +528 (u_ch3) | +18 (u_ch1) |
| `ring_in_*`, `ring_out_*` | 4 / 6 ns | +5,542 (u_ch3) | +114 (u_ch2) |
| `scan_in`, `scan_out` | 600 / 400 ps (bit 4: 6 / 4 ns) | +146 (u_ch3) | +17 (u_ch1) |
| `rst_n`, `ring_rst_n` | one period | +107 (u_ch3) | not timed |

## RTL freeze

The RTL is frozen at commit `be4d6ad` (the last change to `rtl/`). Later RTL
changes need a reason from a report, a review or a failing test. With the
frozen netlist at 54% starting utilization the outlines are:

| Level | Die width x height (um) | Die area (um2) | Run |
|---|---|---|---|
| `trig_channel` | 149.526 x 39.960 | 5,975.1 | partition sign-off (`die_area_um2`) |
| `trig_top` | 723.168 x 54.540 | 39,441.6 | top floorplan (`OUTLINE` line of `2_floorplan.log`) |

The top's spine region is sized at 54% from the spine's synthesis; the partitions
and the channels, corridor and margins around them follow the plan.

## Running it

The test command is `bash .ci/run` (also `make ci`). It runs the sign-off
checks `lock`, `design`, `bench`, `coverage` and `mutants` on the top, the
partition flow through global placement, `signoff run --early` on both levels,
the floorplan and scan-chain check, the test of the scan order along the
clock tree (`tests/scan_order/run.tcl`), the test of the ECO stages' route check,
the test of the view check's fixed reference register and the tests of the
partition model's writing (`tests/model_views/run.py`: conditional arcs under
case analysis, the shift Liberty copy, the calibration's tables and its stop on
too high an early derate), in about 9 minutes on 15 cores. The mutant check
runs first and alone. On the top it gives 25 or 26 of 30 against a bar of
85%, as it sets survivor #31 aside or not, and stands in `signoff/pending`.

- `make` builds both levels through placement; `make signoff` rebuilds every
  level to GDS and the hand-off views (`make views`, into `build/views`), and
  runs the sign-off command on each level (under `make -j 2` the
  partition's while the top is built), then the project's own checks
  (`make own-checks`: four-state reset simulation, flat timing across the
  levels, the top on the partition's views against flat timing, scan shift
  through every chain with the `scan_en` hold asserted, and the chain check
  on both levels' final databases); `make hold-report` counts both levels'
  hold buffers by class and by stage and the scan hops that carry one, and
  fails above release 1.3's targets (partition at most 1,506 an instance, top
  at most 851, at most 10% of hops, top setup at SS at least +26.7 ps);
  `make pin-check LEF_BEFORE=...` compares the partition's abstract and pin
  order with a released one; `make pin-order`
  renews `doc/pin_order_*.csv`; `make vectors` regenerates the bench vectors
  from the reference model. The run of record (`make -j 2 signoff THREADS=8`)
  took 133 minutes on 15 cores from an empty build folder, beside a trial's
  detailed route for its first hour and a second build of the top from its
  floorplan on.
  `make top-eco` adds the top's routed ECO.
- `build/` holds every result and is not part of the repository.

Tools: the machine's `signoff` command (the project's sign-off), Yosys with
`read_slang`, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog 13, KLayout,
Python 3.11, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`
(read at run time, nothing of it is copied here).

## Contents

| Path | What it holds |
|---|---|
| `doc/plan.rst` | the specification's structure: pipeline, latency, resets, floorplans, budgets, grid, clocks, sizes |
| `doc/interface.rst` | ports, record and event formats, registers, ring frames, and the outcome where requests meet |
| `doc/integration.rst` | views, outline, pins, clocks, budgets and supplies for the chip's top level |
| `doc/design_review.rst` | review findings and the tests that cover them |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | Python reference model and the generator of `tests/cases/` |
| `tb/` | self-checking testbenches of the top and the partition, and the SRAM models |
| `tests/` | the bench cases that `model/` generates, and the tests of the scan order along the clock tree, of the ECO stages' route check, of the view check's fixed reference register and of the partition model's writing |
| `constraints/` | SDC for `func` and `shift` at both levels |
| `flow/` | Yosys and OpenROAD stage scripts |
| `signoff/` | sign-off configurations, locked limits, pending list |
| `scripts/` | the project's own checks, the hold-buffer count by class and stage (`hold_buffers.tcl`) and the hold path probe of `runs/hold_causes.rst` and `runs/hold_causes_1_3.rst` (`hold_paths.tcl`, `hold_causes.py`, which also writes `runs/hold_chain_20.csv` and `runs/hold_chain_1_partition.csv`), the view check's path probe (`pin_paths.tcl`, `pin_paths.py`), the abstract's pin comparison (`lef_pins.py`), the timing model comparison (`liberty_diff.py`), and the generators of `runs/view_table_1_1.rst` (`view_table.py`), `runs/hold_table_1_2.rst` (`release_table.py`) and the before-and-after tables of both levels (`level_table.py`) |
| `runs/` | run records and layout pictures |
