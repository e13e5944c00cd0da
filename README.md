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
(`SIGNOFF PASS`, and `--release` passes). The top `trig_top` is routed without
violations and streamed to GDS with all four partitions, and its sign-off passes
every check but two, which stand in `signoff/pending`: signal slew on 15 pins
at SS (the loads of `test_mode` and some far-partition record repeaters), and
mutants at 25 of 30 against 85%, which the check reached in one of the two
sign-off runs (26 of 30) because it set aside one equivalent survivor there and
not in the other. Flat timing across both levels passes in
both modes at both corners with all four instances, and the boundary table
after the rebudget has no negative port. The figures are from the closure run
(`runs/closure.rst`), built from an empty build folder by `make signoff` at
commit `1943fba` with the later commits named there. From the last commit,
`make signoff` runs the same stages; the partition's ECO stage runs once more,
because its script changed for block and port drivers, which the partition's
ECO does not meet.

## Targets and results

Run names refer to records in `runs/`. All timing is with extracted
parasitics and 5% OCV. Paths through the SRAMs rest on their typical-only
views, so those figures are estimates.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 1.0 GHz, WNS >= 0 | partition +165.7 ps; top +6.1 ps (holdoff loop), outputs +228.7 ps; flat +6 ps | `closure` sign-off, flat timing |
| Hold at FF (and SS, TT) | WNS >= 0 | partition +0.5 ps; top +2.0 ps; flat 0 ps (to 1 ps) | `closure` |
| Scan shift mode at 100 MHz | WNS >= 0 | partition +3,796.8 ps setup, +0.5 ps hold; top +5,530 ps, +2.0 ps; flat +5,468 ps, 0 ps | `closure` |
| Throughput | 64 samples a cycle over four channels | 64 (top bench), 16 a channel (partition bench) | `closure` sign-off bench |
| Latency, pin to `trg_valid` | at most 24 cycles | 20 (14 to the record port) | `closure` sign-off bench |
| Partition outline | about 4:1, 54% start | 149.526 x 39.96 um (3.74:1), 62.0% routed | `closure` |
| Top die | about 720 to 740 x 55 um | 723.168 x 54.54 um | `closure` |
| Channels between partitions | at most 12 um | 8.63 um | `scripts/check_floorplan.py` |
| SLVT share | at most 25% of cells | 0.0% | `placement_trial` |
| Cells | about 97,000 and 12 SRAMs | 97,567 placed (24,703 in the top, 18,216 in each partition), 12 SRAMs | `closure` |
| Static IR drop | 1% partition, 2% top | partition 0.53%; top 1.33% VDD, 1.29% VSS | `closure` |
| Clock slew at TT | 60 ps | partition 30.8 ps, top 23.0 ps | `closure` |
| Clock skew, insertion | about 25 ps of the common mean | top 556.0 ps at SS, 319.7 ps at FF, skew 32.0 ps; level means at FF within 10 ps (320 to 330 ps), at SS 532 to 556 ps | `closure`, flat timing |
| Signal slew, capacitance | Liberty limits | partition clean; top 15 pins over 320 ps at SS, worst 446 ps (open) | `closure` |
| Power (TT, workload) | | top 123.1 mW, of which the partitions 114.3 mW | `closure` |
| Mutants | 85% of 30, 70% of 20 (control) | partition 28 of 30, 18 of 20; top 25 of 30 (open) or 26 of 30 (recorded run), 17 of 20 | `closure` |
| Coverage | 90% lines and branches | partition bench 100%, 100%; top bench 98.5%, 95.5% | `closure` |
| DRC, LVS, router | clean | both levels 0 beyond the stock markers, LVS pass, 0 router violations | `closure` |

The partition's figures come from `make signoff`'s partition stages and
`signoff run signoff/trig_channel.toml` on them; the top's from the same run
(`runs/closure.rst`, `runs/signoff.csv`).

## Open items

Every row of `signoff/pending`:

| Key | Figure | Cause |
|---|---|---|
| `trig_top:electrical:slew/*` | 15 pins over 320 ps at SS, 5 at TT, worst 446 ps | `test_mode` is constant in every mode, so the flow's port buffering and repair leave its 700 um net unbuffered, and some far-partition record repeaters sit far from the partition pin; the routed ECO that buffers both at their pins stopped on DRT-1231 and did not finish |
| `trig_top:mutants:all` | 25 of 30 (83.3%) against 85% in the first sign-off and in CI, 26 of 30 in the recorded sign-off | tool: the check sets survivor #31, which changes no output, aside in some runs and not in others on the same design and draw; #1, #16, #25 and #28 lie in logic that no sequence at the top's ports reaches (argued in the row) |
| `view_check` | the views are optimistic at the partition's inputs against flat timing (`smp_*` hold +12.4 ps at FF) | the timing model's check arcs carry no on-chip variation of the partition's own clock path; flat timing, which judges every boundary path, passes |

Not done: the release run of the top (its sign-off does not pass), and a
routed ECO on the top that finishes.

## Hand-off views

`make views` writes them into `build/views/LEVEL` (none is committed); the
integration notes describe each. From the closure run, whose top is not signed
off, the views come from the routed top database (`build/flow/trig_top/6_final.odb`,
final stage read from `5_2_route`) and the partition that signs off:

| View | `trig_channel` | `trig_top` |
|---|---|---|
| GDS | 26.7 MB | 88.0 MB |
| LEF abstract | 49 kB | 154 kB |
| Liberty SS, TT, FF | 223 kB each | 585 kB each |
| Netlist | 4.9 MB | 17.5 MB |
| SPEF (one extraction corner in ASAP7) | 26.4 MB | 53.2 MB |
| SDC `func`, `shift` | 143 kB, 140 kB | 463 kB, 460 kB |
| Pin order | `doc/pin_order_trig_channel.csv` | `doc/pin_order_trig_top.csv` |

The partition's release run (`signoff run signoff/trig_channel.toml
--release`) ends `SIGNOFF PASS trig_channel: 29 passed`. The top's ends
`SIGNOFF FAIL trig_top (not signed off): 27 passed; failed: mutants,
electrical, record`: the two open items fail at a release, and `record` failed
because that run read the record from before the closure run's figures were
written.

## Flat timing and the boundary table

`scripts/flat_timing.py` links both levels' sign-off netlists with all four
instances and each level's extracted parasitics. Before the rebudget
(`runs/boundary_before_rebudget.rst`) `rec_data` missed hold by 8 ps at FF in
`u_ch1`; after it (`runs/closure.rst`) the worst port slacks over the four
instances in `func` are:

| Port | Budget outside / inside | SS setup | FF hold |
|---|---|---|---|
| `smp_data`, `smp_valid` | 450 / 550 ps, minimum -10 ps | +274 (u_ch0) | +7 (u_ch1) |
| `timebase_align` | 600 / 400 ps | +326 (u_ch3) | +113 (u_ch1) |
| `rec_credit` | 600 / 400 ps | +500 (u_ch3) | +41 (u_ch1) |
| `rec_data`, `rec_valid` | 600 / 400 ps, minimum -15 ps | +479 (u_ch3) | +10 (u_ch1, u_ch2) |
| `ring_in_*`, `ring_out_*` | 4 / 6 ns | +5,653 (u_ch3) | +111 (u_ch3) |
| `scan_in`, `scan_out` | 600 / 400 ps (bit 4: 6 / 4 ns) | +68 (u_ch3) | +11 (u_ch1) |
| `rst_n`, `ring_rst_n` | one period | +31 (u_ch3) | not timed |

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
  runs the sign-off command on the partition, then the top, then the
  project's own checks (`make own-checks`: four-state reset simulation, flat
  timing across the levels, the top on the partition's views against flat
  timing, scan shift through every chain with the `scan_en` hold asserted);
  `make pin-order` renews `doc/pin_order_*.csv`; `make vectors` regenerates
  the bench vectors from the reference model. The whole run takes about three
  hours on 15 cores.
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
