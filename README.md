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

**Status: not signed off.** Release 1.1 (below): the partition `trig_channel`
signs off (`SIGNOFF PASS`, 29 passed). The top `trig_top` passes every check
but one: the mutant check gives 25 of 30 against 85%, because it does not set
aside one survivor that changes no output (a `tool:` row in
`signoff/pending`), so it ends `SIGNOFF OPEN trig_top (not signed off): 29
passed; open: mutants`. Flat timing across both levels passes in both modes at
SS and FF, with every boundary port positive in all four instances, and the
project's view check finds the partition's timing model within 2 ps of flat
timing at every boundary path, in both modes (at most +0.7 ps). The figures are
from the run of record (`runs/model_run.rst`): `make -j 2 signoff THREADS=8`
at commit `e27503d`, from a clean checkout with an empty build folder, with no
change to the checkout during the run.

## Releases

| Release | Commit | What changed | Run of record | Verdicts |
|---|---|---|---|---|
| 1.0 | `f8b6564` | the first full sign-off run of both levels | `runs/grt_hold_run.rst` (design figures, at `09abac3`); `runs/release_1_0.rst` (release runs on a build of `f8b6564`) | `--release`: partition `SIGNOFF PASS trig_channel: 29 passed`; top `SIGNOFF FAIL trig_top (not signed off): 29 passed; failed: mutants` (the tool row); view check fails (+17.1 ps in `func`, +520.9 ps at the reset bounds in `shift`) |
| 1.1 | `e27503d` | the partition's timing model for both modes (arcs under a condition on `test_mode`), its check arcs calibrated per input edge over the input transition and the clock pins' drive, its output arcs from the routed netlist over the clock drive and the load, the top's early derate on it (0.89) from a measurement; the view check counts both readings from one reference register; the top rebuilt on the new model | `runs/model_run.rst` | `make signoff`: partition `SIGNOFF PASS trig_channel: 29 passed`, top `SIGNOFF OPEN trig_top (not signed off): 29 passed; open: mutants`, VIEW CHECK PASS (at most +0.7 ps), flat timing, reset and scan checks pass; `--release`: partition `SIGNOFF PASS trig_channel: 29 passed`, top `SIGNOFF FAIL trig_top (not signed off): 29 passed; failed: mutants` (the tool row) |

Each release builds from its commit with `make signoff`. The commits after
`e27503d` change the documents, the run records, the pending list and the
view check's optional path probe (`TIMING_PROBE`, inactive unless set), which
no stage reads.

## Targets and results

Run names refer to records in `runs/`. All timing is with extracted
parasitics and 5% OCV. Paths through the SRAMs rest on their typical-only
views, so those figures are estimates.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 1.0 GHz, WNS >= 0 | partition +165.7 ps; top +26.7 ps; flat +27 ps | `model_run` (`e27503d`) |
| Hold at FF (and SS, TT) | WNS >= 0 | partition +0.5 ps; top +2.5 ps, +12.0 ps at SS, +7.4 ps at TT; flat 0 ps (+10 ps at SS) | `model_run` (`e27503d`) |
| Scan shift mode at 100 MHz | WNS >= 0 | partition +3,796.8 ps setup, +0.5 ps hold; top +5,529.8 ps, +2.5 ps; flat +5,531 ps, 0 ps | `model_run` (`e27503d`) |
| Throughput | 64 samples a cycle over four channels | 64 (top bench), 16 a channel (partition bench) | `model_run` (`e27503d`) |
| Latency, pin to `trg_valid` | at most 24 cycles | 20 (14 to the record port) | `model_run` (`e27503d`) |
| Partition outline | about 4:1, 54% start | 149.526 x 39.96 um (3.74:1), 62.0% routed | `model_run` (`e27503d`) |
| Top die | about 720 to 740 x 55 um | 723.168 x 54.54 um | `model_run` (`e27503d`) |
| Channels between partitions | at most 12 um | 8.63 um | `scripts/check_floorplan.py` |
| SLVT share | at most 25% of cells | top 0.5%, partition 0.6% after the tree's repair (`4_2_repair.log`) | `model_run` (`e27503d`) |
| Cells | about 97,000 and 12 SRAMs | 100,001 placed (27,137 in the top, 18,216 in each partition), 12 SRAMs | `model_run` (`e27503d`) |
| Static IR drop | 1% partition, 2% top | partition 0.53%; top 1.33% | `model_run` (`e27503d`) |
| Clock slew at TT | 60 ps | partition 30.8 ps, top 25.8 ps | `model_run` (`e27503d`) |
| Clock skew, insertion | about 25 ps of the common mean | top 549.7 ps at SS, 316.0 ps at FF, skew 29.0 ps, port skew 12.6 ps; level means at FF 316 to 339 ps (the spine 316), at SS 535 to 561 ps | `model_run` (`e27503d`), flat timing |
| Signal slew, capacitance | Liberty limits | both levels clean, with the partition model's 320 ps limit on its input pins | `model_run` (`e27503d`) |
| Power (TT, workload) | | top 123.5 mW, of which the partitions 114.3 mW | `model_run` (`e27503d`) |
| Mutants | 85% of 30, 70% of 20 (control) | partition 28 of 30, 18 of 20; top 25 of 30 (open), 17 of 20 | `model_run` (`e27503d`) |
| Coverage | 90% lines and branches | partition bench 100%, 100%; top bench 98.5%, 95.5% | `model_run` (`e27503d`) |
| DRC, LVS, router | clean | both levels 0 beyond the stock markers, LVS pass, 0 router violations | `model_run` (`e27503d`) |
| Partition model against flat timing | within 2 ps at every boundary path, both modes | at most +0.7 ps (`u_ch0/rec_credit` hold at FF; 0 of 2,440 readings a mode over the 2 ps margin) | `model_run` (`e27503d`) |

Every figure is from the run of record of release 1.1 at commit `e27503d`
(`runs/model_run.rst`): both levels' `signoff run`, the flow's logs and the
project's own checks in the same `make -j 2 signoff`. The channels' width comes
from the floorplan check.

## Open items

Every row of `signoff/pending`:

| Key | Figure | Cause |
|---|---|---|
| `trig_top:mutants:all` | 25 of 30 (83.3%) against 85% | tool: the check sets survivor #31, which changes no output, aside in some runs and not in others on the same design and draw; #1, #16, #25 and #28 lie in logic that no sequence at the top's ports reaches (`runs/mutants.rst`) |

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
- The top's tree stage orders the partitions by their database handles, so
  two builds of one commit can differ from the tree on: a trial of release
  1.1's top read setup +28.8 ps and hold +2.9 ps where the run of record read
  +26.7 and +2.5 ps (review row C18).
- The top's routed ECO (`make top-eco`) is not part of `make signoff`. In the
  clean run (`runs/clean_run.rst`) it routed with 470 violations on nets that
  it did not change, and the stage then exited 0. The ECO stages of both
  levels now stop when the router leaves a violation
  (`flow/openroad/route_check.tcl`, tested in CI on a report with violations,
  an empty one and a missing one). The run of record closes hold at global
  route instead.

## Hand-off views

`make views` writes them into `build/views/LEVEL` (none is committed); the
integration notes describe each, and how the chip reads the partition's model.
In the run of record they come from the routed top database
(`build/flow/trig_top/6_final.odb`, final stage read from `5_2_route`) and the
partition:

| View | `trig_channel` | `trig_top` |
|---|---|---|
| GDS | 26.7 MB | 88.0 MB |
| LEF abstract | 49 kB | 154 kB |
| Liberty SS, TT, FF | 2.38 to 2.43 MB: arcs for `func` and `shift` under a condition on `test_mode`, check arcs and output arcs from the routed netlist, input transition limit | 584 to 585 kB |
| Netlist | 4.9 MB | 17.3 MB |
| SPEF (one extraction corner in ASAP7) | 26.4 MB | 53.2 MB |
| SDC `func`, `shift` | 143 kB, 140 kB | 436 kB, 461 kB |
| Pin order | `doc/pin_order_trig_channel.csv` | `doc/pin_order_trig_top.csv` |

The top's release run (`--release`) cannot pass while its pending row is open;
the release runs of both levels are in the release table above.

## Flat timing and the boundary table

`scripts/flat_timing.py` links both levels' sign-off netlists with all four
instances and each level's extracted parasitics. Before the rebudget
(`runs/boundary_before_rebudget.rst`) `rec_data` missed hold by 8 ps at FF in
`u_ch1`; after it, in the run of record of release 1.1 (`runs/model_run.rst`,
the whole table in `runs/boundary_model_run.rst`), the worst port slacks over
the four instances in `func` are:

| Port | Budget outside / inside | SS setup | FF hold |
|---|---|---|---|
| `smp_data`, `smp_valid` | 450 / 550 ps, minimum -10 ps | +222 (u_ch3) | +15 (u_ch2) |
| `timebase_align` | 600 / 400 ps | +400 (u_ch3) | +80 (u_ch1) |
| `rec_credit` | 600 / 400 ps | +486 (u_ch0) | +30 (u_ch2) |
| `rec_data`, `rec_valid` | 600 / 400 ps, minimum -15 ps | +540 (u_ch3) | +10 (u_ch1) |
| `ring_in_*`, `ring_out_*` | 4 / 6 ns | +5,531 (u_ch3) | +111 (u_ch2) |
| `scan_in`, `scan_out` | 600 / 400 ps (bit 4: 6 / 4 ns) | +143 (u_ch3) | +21 (u_ch2) |
| `rst_n`, `ring_rst_n` | one period | +111 (u_ch3) | not timed |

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
the floorplan and scan-chain check, the test of the ECO stages' route check,
the test of the view check's fixed reference register and the tests of the
partition model's writing (`tests/model_views/run.py`: conditional arcs under
case analysis, the shift Liberty copy, the calibration's tables and its stop on
too high an early derate), in about 9 minutes on 15 cores. The mutant check
runs first and alone. On the top it gives 25 of 30 against a bar of 85%, and
stands in `signoff/pending`.

- `make` builds both levels through placement; `make signoff` rebuilds every
  level to GDS and the hand-off views (`make views`, into `build/views`), and
  runs the sign-off command on each level (under `make -j 2` the
  partition's while the top is built), then the project's own checks
  (`make own-checks`: four-state reset simulation, flat timing across the
  levels, the top on the partition's views against flat timing, scan shift
  through every chain with the `scan_en` hold asserted); `make pin-order`
  renews `doc/pin_order_*.csv`; `make vectors` regenerates the bench vectors
  from the reference model. The run of record (`make -j 2 signoff THREADS=8`)
  took 216 minutes on 15 cores from an empty build folder, beside the
  release runs of release 1.0 for its first half hour and a trial of the top
  for its first two hours; 61 minutes of it in the top's detailed route and 67
  in the partition's route and ECO.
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
| `tests/` | the bench cases that `model/` generates, and the tests of the ECO stages' route check, of the view check's fixed reference register and of the partition model's writing |
| `constraints/` | SDC for `func` and `shift` at both levels |
| `flow/` | Yosys and OpenROAD stage scripts |
| `signoff/` | sign-off configurations, locked limits, pending list |
| `scripts/` | the project's own checks, the hold-buffer count of `runs/clean_run.rst` and `runs/grt_hold_run.rst` (`hold_buffers.tcl`), the view check's path probe (`pin_paths.tcl`, `pin_paths.py`) and the generator of `runs/view_table_1_1.rst` (`view_table.py`) |
| `runs/` | run records and layout pictures |
