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

**Status: not signed off.** The partition `trig_channel` signs off (`SIGNOFF
PASS`, 29 passed). The top `trig_top` passes every check but one: the mutant
check gives 25 of 30 against 85%, because it does not set aside one survivor
that changes no output (a `tool:` row in `signoff/pending`), so it ends
`SIGNOFF OPEN trig_top (not signed off): 29 passed; open: mutants`. Flat timing
across both levels passes in both modes at SS and FF, with every boundary port
positive in all four instances. The project's view check still finds the
partition's timing model up to 17.1 ps optimistic at one output path in `func`
and the reset bounds optimistic in `shift` (`signoff/pending`). The figures are
from the run of record (`runs/grt_hold_run.rst`): `make -j 2 signoff
THREADS=8` at commit `09abac3`, from a clean checkout with an empty build
folder, 211 minutes; the checkout was brought to commit `98b39c6` (pending list
and plan only, which no stage reads) before the top's sign-off ran. A later
commit (`21b44c7`) adds a route check to the ECO stages, so `make` runs the
partition's ECO again there; on a copy of that build folder it wrote the same
database, byte for byte.

## Targets and results

Run names refer to records in `runs/`. All timing is with extracted
parasitics and 5% OCV. Paths through the SRAMs rest on their typical-only
views, so those figures are estimates.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 1.0 GHz, WNS >= 0 | partition +165.7 ps; top +26.0 ps; flat +26 ps | `grt_hold_run` (`09abac3`) |
| Hold at FF (and SS, TT) | WNS >= 0 | partition +0.5 ps; top +2.0 ps, +11.7 ps at SS, +7.0 ps at TT; flat 0 ps | `grt_hold_run` (`09abac3`) |
| Scan shift mode at 100 MHz | WNS >= 0 | partition +3,796.8 ps setup, +0.5 ps hold; top +5,532.1 ps, +2.0 ps; flat +5,543 ps, 0 ps | `grt_hold_run` (`09abac3`) |
| Throughput | 64 samples a cycle over four channels | 64 (top bench), 16 a channel (partition bench) | `grt_hold_run` (`09abac3`) |
| Latency, pin to `trg_valid` | at most 24 cycles | 20 (14 to the record port) | `grt_hold_run` (`09abac3`) |
| Partition outline | about 4:1, 54% start | 149.526 x 39.96 um (3.74:1), 62.0% routed | `grt_hold_run` (`09abac3`) |
| Top die | about 720 to 740 x 55 um | 723.168 x 54.54 um | `grt_hold_run` (`09abac3`) |
| Channels between partitions | at most 12 um | 8.63 um | `scripts/check_floorplan.py` |
| SLVT share | at most 25% of cells | top 0.5%, partition 0.6% after the tree's repair | `grt_hold_run` (`09abac3`) |
| Cells | about 97,000 and 12 SRAMs | 99,713 placed (26,849 in the top, 18,216 in each partition), 12 SRAMs | `grt_hold_run` (`09abac3`) |
| Static IR drop | 1% partition, 2% top | partition 0.53%; top 1.33% | `grt_hold_run` (`09abac3`) |
| Clock slew at TT | 60 ps | partition 30.8 ps, top 26.1 ps | `grt_hold_run` (`09abac3`) |
| Clock skew, insertion | about 25 ps of the common mean | top 557.2 ps at SS, 320.9 ps at FF, skew 30.9 ps, port skew 15.7 ps; level means at FF 317 to 340 ps (the spine 321), at SS 537 to 567 ps | `grt_hold_run` (`09abac3`), flat timing |
| Signal slew, capacitance | Liberty limits | both levels clean, with the partition model's 320 ps limit on its input pins | `grt_hold_run` (`09abac3`) |
| Power (TT, workload) | | top 123.5 mW, of which the partitions 114.3 mW | `grt_hold_run` (`09abac3`) |
| Mutants | 85% of 30, 70% of 20 (control) | partition 28 of 30, 18 of 20; top 25 of 30 (open), 17 of 20 | `grt_hold_run` (`09abac3`) |
| Coverage | 90% lines and branches | partition bench 100%, 100%; top bench 98.5%, 95.5% | `grt_hold_run` (`09abac3`) |
| DRC, LVS, router | clean | both levels 0 beyond the stock markers, LVS pass, 0 router violations | `grt_hold_run` (`09abac3`) |

Every figure is from the run of record at commit `09abac3`
(`runs/grt_hold_run.rst`): both levels' `signoff run` and the project's own
checks in the same `make -j 2 signoff`. The channels' width comes from the
floorplan check.

## Open items

Every row of `signoff/pending`:

| Key | Figure | Cause |
|---|---|---|
| `trig_top:mutants:all` | 25 of 30 (83.3%) against 85% | tool: the check sets survivor #31, which changes no output, aside in some runs and not in others on the same design and draw; #1, #16, #25 and #28 lie in logic that no sequence at the top's ports reaches (argued in the row) |
| `view_check` | the top on the partition's views reads up to 17.1 ps more slack than flat timing at `scan_out` setup (364 ps of flat slack), 5.1 ps at `rec_data`, 2.7 ps for hold at `rec_credit` and 2.4 ps at `ring_out_*` in `func`, and the reset bounds up to 520.9 ps more in `shift` | at `scan_out` in the clean run (`runs/clean_run.rst`), 14.1 ps in the top's wire behind the model's output table and 7.2 ps in the output delay's reference register, against 5.7 ps of pessimism at the pin; the outputs keep one table for the late and early arrival, and the input arcs are calibrated with `test_mode` at 0; flat timing, which judges every boundary path, passes |

The routed ECO (`make top-eco`) is not part of `make signoff`. In the clean
run (`runs/clean_run.rst`) it repaired that run's 0.05 ps hold miss on the
extracted wires, but routed with 470 violations on nets that it did not
change, and the stage then exited 0. The ECO stages of both levels now stop
when the router leaves a violation (`flow/openroad/route_check.tcl`, tested
in CI on a report with violations, an empty one and a missing one). The run
of record closes hold at global route instead.

## Hand-off views

`make views` writes them into `build/views/LEVEL` (none is committed); the
integration notes describe each. In the run of record they come from the
routed top database (`build/flow/trig_top/6_final.odb`, final stage read from
`5_2_route`) and the partition:

| View | `trig_channel` | `trig_top` |
|---|---|---|
| GDS | 26.7 MB | 88.0 MB |
| LEF abstract | 49 kB | 154 kB |
| Liberty SS, TT, FF | 343 to 346 kB, input check arcs calibrated, input transition limit | 584 to 585 kB |
| Netlist | 4.9 MB | 17.3 MB |
| SPEF (one extraction corner in ASAP7) | 26.4 MB | 53.1 MB |
| SDC `func`, `shift` | 143 kB, 140 kB | 498 kB, 462 kB |
| Pin order | `doc/pin_order_trig_channel.csv` | `doc/pin_order_trig_top.csv` |

The top's release run (`--release`) cannot pass while its pending rows are open.
The partition's release run on the closure run's database, which later runs
rebuilt unchanged, ended `SIGNOFF PASS trig_channel: 29 passed`.

## Flat timing and the boundary table

`scripts/flat_timing.py` links both levels' sign-off netlists with all four
instances and each level's extracted parasitics. Before the rebudget
(`runs/boundary_before_rebudget.rst`) `rec_data` missed hold by 8 ps at FF in
`u_ch1`; after it, in the run of record (`runs/grt_hold_run.rst`, the whole
table in `runs/boundary_grt_hold_run.rst`), the worst port slacks over the four
instances in `func` are:

| Port | Budget outside / inside | SS setup | FF hold |
|---|---|---|---|
| `smp_data`, `smp_valid` | 450 / 550 ps, minimum -10 ps | +230 (u_ch3) | +6 (u_ch2) |
| `timebase_align` | 600 / 400 ps | +395 (u_ch3) | +80 (u_ch1) |
| `rec_credit` | 600 / 400 ps | +488 (u_ch0) | +30 (u_ch2) |
| `rec_data`, `rec_valid` | 600 / 400 ps, minimum -15 ps | +513 (u_ch3) | +10 (u_ch1) |
| `ring_in_*`, `ring_out_*` | 4 / 6 ns | +5,595 (u_ch3) | +107 (u_ch1, u_ch2) |
| `scan_in`, `scan_out` | 600 / 400 ps (bit 4: 6 / 4 ns) | +143 (u_ch3) | +21 (u_ch1) |
| `rst_n`, `ring_rst_n` | one period | +85 (u_ch3) | not timed |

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
the floorplan and scan-chain check, and the test of the ECO stages' route
check, in about 8 minutes on 15 cores. The mutant check runs first and alone. On the top it gives 25 of 30 against a bar
of 85%, and stands in `signoff/pending`.

- `make` builds both levels through placement; `make signoff` rebuilds every
  level to GDS and the hand-off views (`make views`, into `build/views`), and
  runs the sign-off command on each level (under `make -j 2` the
  partition's while the top is built), then the project's own checks
  (`make own-checks`: four-state reset simulation, flat timing across the
  levels, the top on the partition's views against flat timing, scan shift
  through every chain with the `scan_en` hold asserted); `make pin-order`
  renews `doc/pin_order_*.csv`; `make vectors` regenerates the bench vectors
  from the reference model. The run of record (`make -j 2 signoff THREADS=8`)
  took 211 minutes on 15 cores from an empty build folder, with a trial's
  detailed route beside it for its first hour, 63 of them in the top's
  detailed route and 63 in the partition's route and ECO; `make` exits 2 on
  the view check.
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
| `tests/` | the bench cases that `model/` generates, and the tests of the ECO stages' route check and of the view check's fixed reference register |
| `constraints/` | SDC for `func` and `shift` at both levels |
| `flow/` | Yosys and OpenROAD stage scripts |
| `signoff/` | sign-off configurations, locked limits, pending list |
| `scripts/` | the project's own checks, and the hold-buffer count of `runs/clean_run.rst` and `runs/grt_hold_run.rst` (`hold_buffers.tcl`) |
| `runs/` | run records and layout pictures |
