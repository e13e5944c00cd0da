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
PASS`, 29 passed). The top `trig_top` passes every check but one: `signoff run
signoff/trig_top.toml --record` ends `SIGNOFF OPEN trig_top (not signed off):
28 passed; open: mutants`, 25 of 30 against 85%, because the check does not
set aside one survivor that changes no output (`signoff/pending`, a `tool:`
row). In the `make signoff` run itself the top's sign-off ended `SIGNOFF FAIL`
only on the two pending rows for setup and slew, which had nothing left under
them and were then removed, and on the recorded figures. Flat timing across
both levels passes in both modes at SS and FF, with every boundary port
positive in all four instances. The project's view check still finds the
partition's timing model up to 6.5 ps optimistic at some boundary paths in
`func` and the reset bounds optimistic in `shift` (`signoff/pending`). The
figures are from the run of record (`runs/margins.rst`): `make -j 2 signoff
THREADS=8` at commit `caea77a`, on a build folder that held the partition's
routed stages from earlier runs of the same scripts, which it reused
unchanged, since each stage is keyed by the content of its inputs. It built
the partition's timing models and the whole top, and ran both sign-offs and
the own checks. No `make signoff` from an empty build folder has been run at
this commit.

## Targets and results

Run names refer to records in `runs/`. All timing is with extracted
parasitics and 5% OCV. Paths through the SRAMs rest on their typical-only
views, so those figures are estimates.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 1.0 GHz, WNS >= 0 | partition +165.7 ps; top +12.5 ps; flat +12 ps | `margins` sign-off, flat timing |
| Hold at FF (and SS, TT) | WNS >= 0 | partition +0.5 ps; top +2.2 ps; flat 0 ps | `margins` |
| Scan shift mode at 100 MHz | WNS >= 0 | partition +3,796.8 ps setup, +0.5 ps hold; top +5,501.6 ps, +2.2 ps; flat +5,507 ps, 0 ps | `margins` |
| Throughput | 64 samples a cycle over four channels | 64 (top bench), 16 a channel (partition bench) | `margins` sign-off bench |
| Latency, pin to `trg_valid` | at most 24 cycles | 20 (14 to the record port) | `margins` sign-off bench |
| Partition outline | about 4:1, 54% start | 149.526 x 39.96 um (3.74:1), 62.0% routed | `margins` |
| Top die | about 720 to 740 x 55 um | 723.168 x 54.54 um | `margins` |
| Channels between partitions | at most 12 um | 8.63 um | `scripts/check_floorplan.py` |
| SLVT share | at most 25% of cells | 0.0% | `placement_trial` |
| Cells | about 97,000 and 12 SRAMs | 99,098 placed (26,234 in the top, 18,216 in each partition), 12 SRAMs | `margins` |
| Static IR drop | 1% partition, 2% top | partition 0.53%; top 1.33% | `margins` |
| Clock slew at TT | 60 ps | partition 30.8 ps, top 25.7 ps | `margins` |
| Clock skew, insertion | about 25 ps of the common mean | top 547.9 ps at SS, 314.8 ps at FF, skew 31.5 ps; level means at FF 315 to 334 ps (outer partitions 14 and 19 ps after the spine), at SS 543 to 554 ps | `margins`, flat timing |
| Signal slew, capacitance | Liberty limits | both levels clean | `margins` |
| Power (TT, workload) | | top 123.3 mW, of which the partitions 114.3 mW | `margins` |
| Mutants | 85% of 30, 70% of 20 (control) | partition 28 of 30, 18 of 20; top 25 of 30 (open), 17 of 20 | `margins` |
| Coverage | 90% lines and branches | partition bench 100%, 100%; top bench 98.5%, 95.5% | `margins` |
| DRC, LVS, router | clean | both levels 0 beyond the stock markers, LVS pass, 0 router violations | `margins` |

Every figure is from the run of record at commit `caea77a`
(`runs/margins.rst`): the partition's from `signoff run
signoff/trig_channel.toml`, whose database is the final run's
(`runs/final.rst`), the top's from `signoff run signoff/trig_top.toml` and the
project's own checks in the same `make -j 2 signoff`. The channels' width and
the SLVT share come from the runs named.

## Open items

Every row of `signoff/pending`:

| Key | Figure | Cause |
|---|---|---|
| `trig_top:mutants:all` | 25 of 30 (83.3%) against 85% | tool: the check sets survivor #31, which changes no output, aside in some runs and not in others on the same design and draw; #1, #16, #25 and #28 lie in logic that no sequence at the top's ports reaches (argued in the row) |
| `view_check` | the top on the partition's views reads up to 6.5 ps more slack than flat timing at some boundary paths in `func` (`scan_out`, `ring_in_*`, `rec_data`, `rst_n`, `rec_credit` hold), and the reset bounds up to 525.8 ps more in `shift` | the model's input check arcs are calibrated with `test_mode` at 0, and its outputs keep one table for the late and early arrival; flat timing, which judges every boundary path, passes |

The routed ECO (`make top-eco`) is not part of `make signoff`, since the
routed top needed none: on the final run's database it buffered the five slew
nets, repaired setup to +21.0 ps at sign-off and routed clean, and on the run
of record it would only add hold buffers.

A weakness that no check shows: the partition model's inputs carry no
transition limit, so the top leaves 481 ps at `u_ch3/rst_n`. The calibrated
setup arc counts the delay, but the input buffer inside the partition sees a
slower edge than the partition was built for.

## Hand-off views

`make views` writes them into `build/views/LEVEL` (none is committed); the
integration notes describe each. In the run of record they come from the
routed top database (`build/flow/trig_top/6_final.odb`, final stage read from
`5_2_route`) and the partition:

| View | `trig_channel` | `trig_top` |
|---|---|---|
| GDS | 26.7 MB | 87.9 MB |
| LEF abstract | 49 kB | 154 kB |
| Liberty SS, TT, FF | 337 to 339 kB, input check arcs calibrated | 584 kB each |
| Netlist | 4.9 MB | 17.3 MB |
| SPEF (one extraction corner in ASAP7) | 26.4 MB | 53.0 MB |
| SDC `func`, `shift` | 143 kB, 140 kB | 439 kB, 454 kB |
| Pin order | `doc/pin_order_trig_channel.csv` | `doc/pin_order_trig_top.csv` |

The top's release run (`--release`) cannot pass while its mutant row is open.
The partition's release run on the closure run's database, which later runs
rebuilt unchanged, ended `SIGNOFF PASS trig_channel: 29 passed`.

## Flat timing and the boundary table

`scripts/flat_timing.py` links both levels' sign-off netlists with all four
instances and each level's extracted parasitics. Before the rebudget
(`runs/boundary_before_rebudget.rst`) `rec_data` missed hold by 8 ps at FF in
`u_ch1`; after it, in the run of record (`runs/margins.rst`), the worst port
slacks over the four instances in `func` are:

| Port | Budget outside / inside | SS setup | FF hold |
|---|---|---|---|
| `smp_data`, `smp_valid` | 450 / 550 ps, minimum -10 ps | +246 (u_ch0) | +11 (u_ch1, u_ch2) |
| `timebase_align` | 600 / 400 ps | +352 (u_ch3) | +100 (u_ch1) |
| `rec_credit` | 600 / 400 ps | +499 (u_ch0) | +32 (u_ch2) |
| `rec_data`, `rec_valid` | 600 / 400 ps, minimum -15 ps | +536 (u_ch3) | +7 (u_ch1) |
| `ring_in_*`, `ring_out_*` | 4 / 6 ns | +5,604 (u_ch3) | +120 (u_ch2) |
| `scan_in`, `scan_out` | 600 / 400 ps (bit 4: 6 / 4 ns) | +107 (u_ch3) | +16 (u_ch1) |
| `rst_n`, `ring_rst_n` | one period | +70 (u_ch3) | not timed |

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
partition flow through global placement, `signoff run --early` on both levels
and the floorplan and scan-chain check, in about 8 minutes on 15 cores. The
mutant check runs first and alone. On the top it gives 25 of 30 against a bar
of 85%, and stands in `signoff/pending`.

- `make` builds both levels through placement; `make signoff` rebuilds every
  level to GDS and the hand-off views (`make views`, into `build/views`), and
  runs the sign-off command on each level (under `make -j 2` the
  partition's while the top is built), then the project's own checks
  (`make own-checks`: four-state reset simulation, flat timing across the
  levels, the top on the partition's views against flat timing, scan shift
  through every chain with the `scan_en` hold asserted); `make pin-order`
  renews `doc/pin_order_*.csv`; `make vectors` regenerates the bench vectors
  from the reference model. The final run (`make -j 2 signoff THREADS=8`)
  took 162 minutes on 15 cores from an empty build folder; the run of record
  took 166 minutes with the partition's routed stages at hand, 91 of them in
  the top's detailed route.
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
| `constraints/` | SDC for `func` and `shift` at both levels |
| `flow/` | Yosys and OpenROAD stage scripts |
| `signoff/` | sign-off configurations, locked limits, pending list |
| `scripts/` | the project's own checks |
| `runs/` | run records and layout pictures |
