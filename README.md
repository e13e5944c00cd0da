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

**Status: not signed off.** The partition `trig_channel` signs off
(`SIGNOFF PASS`, 29 passed). The top `trig_top` is routed without violations
and streamed to GDS with all four partitions, and its sign-off ends
`SIGNOFF FAIL trig_top (not signed off): 26 passed; failed: slack, record;
open: mutants, electrical`: setup misses by 6.1 ps at SS on one spine path,
signal slew is over 320 ps on 4 pins at SS (worst 363 ps, against 15 pins and
446 ps before the buffers at the outer partitions' pins), and mutants reach 25
of 30 against 85% because the check does not set aside one survivor that
changes no output. `record` failed only because the figures changed since the
last recorded run; `signoff run signoff/trig_top.toml --record` then wrote
this run's figures to `runs/signoff.csv` and ended the same way without it. Flat timing across both levels misses the same 6 ps and
has no negative boundary port in either mode at SS or FF in any instance.
The figures are from the final run (`runs/final.rst`): one `make -j 2
signoff` from a clean checkout at commit `344726a` with an empty build
folder. The commits after it change only documents and run records.

## Targets and results

Run names refer to records in `runs/`. All timing is with extracted
parasitics and 5% OCV. Paths through the SRAMs rest on their typical-only
views, so those figures are estimates.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 1.0 GHz, WNS >= 0 | partition +165.7 ps; top -6.1 ps on one spine path (open), outputs +213.1 ps; flat -6 ps | `final` sign-off, flat timing |
| Hold at FF (and SS, TT) | WNS >= 0 | partition +0.5 ps; top +2.3 ps; flat 0 ps | `final` |
| Scan shift mode at 100 MHz | WNS >= 0 | partition +3,796.8 ps setup, +0.5 ps hold; top +5,525.6 ps, +2.3 ps; flat +5,458 ps, 0 ps | `final` |
| Throughput | 64 samples a cycle over four channels | 64 (top bench), 16 a channel (partition bench) | `final` sign-off bench |
| Latency, pin to `trg_valid` | at most 24 cycles | 20 (14 to the record port) | `final` sign-off bench |
| Partition outline | about 4:1, 54% start | 149.526 x 39.96 um (3.74:1), 62.0% routed | `final` |
| Top die | about 720 to 740 x 55 um | 723.168 x 54.54 um | `final` |
| Channels between partitions | at most 12 um | 8.63 um | `scripts/check_floorplan.py` |
| SLVT share | at most 25% of cells | 0.0% | `placement_trial` |
| Cells | about 97,000 and 12 SRAMs | 98,397 placed (25,533 in the top, 18,216 in each partition), 12 SRAMs | `final` |
| Static IR drop | 1% partition, 2% top | partition 0.53%; top 1.33% VDD, 1.29% VSS | `final` |
| Clock slew at TT | 60 ps | partition 30.8 ps, top 28.1 ps | `final` |
| Clock skew, insertion | about 25 ps of the common mean | top 554.7 ps at SS, 319.0 ps at FF, skew 33.6 ps; level means at FF 319 to 334 ps (outer partitions 15 ps after the spine), at SS 547 to 560 ps | `final`, flat timing |
| Signal slew, capacitance | Liberty limits | partition clean; top 4 pins over 320 ps at SS, worst 363 ps, 1 at TT and FF (open); capacitance clean | `final` |
| Power (TT, workload) | | top 123.3 mW, of which the partitions 114.3 mW | `final` |
| Mutants | 85% of 30, 70% of 20 (control) | partition 28 of 30, 18 of 20; top 25 of 30 (open), 17 of 20 | `final` |
| Coverage | 90% lines and branches | partition bench 100%, 100%; top bench 98.5%, 95.5% | `final` |
| DRC, LVS, router | clean | both levels 0 beyond the stock markers, LVS pass, 0 router violations | `final` |

Every figure is from the final run at commit `344726a` (`runs/final.rst`):
the partition's from its stages and `signoff run signoff/trig_channel.toml`,
the top's from `signoff run signoff/trig_top.toml` and the project's own
checks in the same `make -j 2 signoff`. The channels' width and the SLVT
share come from the runs named.

## Open items

Every row of `signoff/pending`:

| Key | Figure | Cause |
|---|---|---|
| `trig_top:electrical:slew/*` | 4 pins over 320 ps at SS, worst 363 ps; 1 at TT (337 ps) and FF (333 ps) | nets of 105 to 170 um between the spine and the outer partitions' channel pins, whose extracted slew came out above the global-route estimate that repair met within its 15% margin; the routed ECO that buffers them stopped on DRT-1231 |
| `trig_top:slack:setup/func/SS` | -6.1 ps on 1 of 8,993 endpoints | 17 gates of the holdoff and event logic to `trg_event[2]`; repair at global route left +10.8 ps and the routed wires took 17 ps; the routed ECO repairs it to +14.4 ps, but its route stopped on DRT-1231 |
| `trig_top:mutants:all` | 25 of 30 (83.3%) against 85% | tool: the check sets survivor #31, which changes no output, aside in some runs and not in others on the same design and draw; #1, #16, #25 and #28 lie in logic that no sequence at the top's ports reaches (argued in the row) |
| `view_check` | the views are optimistic at the partition's inputs against flat timing (`smp_*` +13.7 ps setup at SS, +7.1 ps hold at FF) | the timing model's check arcs carry no on-chip variation of the partition's own clock path; flat timing has every boundary port positive |
| `flat_timing` | setup -6 ps in `func` at SS | the spine path of the slack row; every boundary port is positive |

The routed ECO stage (`make top-eco`) routes again every net of the cells
beside each one that it changes, 4,244 nets in the final run; on the final
run's database its detailed route stopped on DRT-1231 at a scan flop's `SE`
pin after 73 minutes at four threads, as it did in the closure run, so the
final database is the routed one. Not done: the release run of the top (its sign-off does not pass).

## Hand-off views

`make views` writes them into `build/views/LEVEL` (none is committed); the
integration notes describe each. From the final run, whose top is not signed
off, the views come from the routed top database (`build/flow/trig_top/6_final.odb`,
final stage read from `5_2_route`) and the partition that signs off:

| View | `trig_channel` | `trig_top` |
|---|---|---|
| GDS | 26.7 MB | 87.6 MB |
| LEF abstract | 49 kB | 154 kB |
| Liberty SS, TT, FF | 223 kB each | 585 kB each |
| Netlist | 4.9 MB | 17.4 MB |
| SPEF (one extraction corner in ASAP7) | 26.4 MB | 52.5 MB |
| SDC `func`, `shift` | 143 kB, 140 kB | 449 kB, 456 kB |
| Pin order | `doc/pin_order_trig_channel.csv` | `doc/pin_order_trig_top.csv` |

The final run made no release run. The partition's release run on the closure
run's database, which the final run rebuilt unchanged, ended `SIGNOFF PASS
trig_channel: 29 passed`; the top cannot pass a release while its open items
stand.

## Flat timing and the boundary table

`scripts/flat_timing.py` links both levels' sign-off netlists with all four
instances and each level's extracted parasitics. Before the rebudget
(`runs/boundary_before_rebudget.rst`) `rec_data` missed hold by 8 ps at FF in
`u_ch1`; after it, in the final run (`runs/final.rst`), the worst port slacks
over the four instances in `func` are:

| Port | Budget outside / inside | SS setup | FF hold |
|---|---|---|---|
| `smp_data`, `smp_valid` | 450 / 550 ps, minimum -10 ps | +260 (u_ch3) | +8 (u_ch2) |
| `timebase_align` | 600 / 400 ps | +314 (u_ch3) | +114 (u_ch1) |
| `rec_credit` | 600 / 400 ps | +476 (u_ch3) | +38 (u_ch2) |
| `rec_data`, `rec_valid` | 600 / 400 ps, minimum -15 ps | +517 (u_ch3) | +11 (u_ch2) |
| `ring_in_*`, `ring_out_*` | 4 / 6 ns | +5,637 (u_ch3) | +114 (u_ch1, u_ch2) |
| `scan_in`, `scan_out` | 600 / 400 ps (bit 4: 6 / 4 ns) | +58 (u_ch3) | +12 (u_ch1) |
| `rst_n`, `ring_rst_n` | one period | +26 (u_ch0) | not timed |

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
  took 162 minutes on 15 cores; `make top-eco` adds the top's routed ECO.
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
