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

**Status: release 1.4.** Release 1.4 adds single-shot arming to the spine
(`CTRL[12] single`, `CTRL[13] arm`, `STATUS[1] armed`) as a functional ECO,
`eco1`, on release 1.3's routed top (`runs/eco1.rst`). Release 1.3's RTL,
benches, constraints and flow are unchanged, `make signoff` builds and signs
them off first, and the partition's database and views are release 1.3's.
The RTL, model, vector and bench changes are one patch,
`eco/eco1_single_shot.patch`, which `make eco1-rtl` applies to a copy of the
checkout; a script edits the routed top by register and net name (24 cells
added, none removed or moved, 234 nets rerouted) and routes it clean. Its
sign-off, `signoff run signoff/trig_top_eco1.toml` from the patched copy,
passes every check but the mutant check, which keeps release 1.3's five
survivors (25 of 30, the `tool:` row) and stands open in
`signoff/pending`; equivalence proves the edited netlist against the patched
RTL as the frozen synthesis script maps it. Setup at SS stays +42.7 ps
(target at least +37.7 ps), hold +4.1 ps at FF. The ECO'd top is therefore
not signed off, for the same single reason as release 1.3's top.

A clean `make -j 2 signoff THREADS=8` from a new clone at `1543a0b` with an
empty build folder (197 minutes) rebuilt release 1.3's databases byte for
byte and gave `SIGNOFF PASS trig_channel: 29 passed` and `SIGNOFF OPEN
trig_top (not signed off): 29 passed; open: mutants`, with `record` passing
on release 1.3's figures, and the own checks passed on both frozen levels.
Its ECO was the first version, whose chains failed the chain check; the ECO
was fixed twice after it (`runs/eco1.rst`). `make signoff-eco1` at
`c1f71e4` on that clean build then made the final ECO again, byte for byte
the database of its development run, and gave `SIGNOFF OPEN trig_top_eco1
(not signed off): 29 passed; open: mutants`, `record` passing on the
figures of the ECO's `--record` run. The ECO's figures here are from that
development run at `8969b49` on release 1.3's run of record build. The
release runs: `SIGNOFF PASS trig_channel: 29 passed`, `SIGNOFF FAIL
trig_top (not signed off): 29 passed; failed: mutants` and `SIGNOFF FAIL
trig_top_eco1 (not signed off): 29 passed; failed: mutants`, the `tool:`
rows in each top.

**Release 1.3.** The run of record of release 1.3
(`runs/release_1_3.rst`) is `make -j 2 signoff THREADS=8` at commit
`c0953f9`, from a clean checkout with an empty build folder, with no change
to the checkout during the run. Both levels failed there on `record`, since
this release moves their figures (the partition's cell area and setup, the
top's setup), and the top also on `levels`, which reads the partition's
verdict. The `--record` runs on the same databases then gave `SIGNOFF PASS
trig_channel: 28 passed` and `SIGNOFF OPEN trig_top (not signed off): 28
passed; open: mutants`, and the release runs `SIGNOFF PASS trig_channel: 29
passed` and `SIGNOFF FAIL trig_top (not signed off): 29 passed; failed:
mutants`. So the partition is signed off, and the top passes every check but
the mutant check, which gave 25 of 30 in all three of its runs with survivor
#31 neither set aside nor proved; its `tool:` row stays in `signoff/pending`
(see the open items), as in releases 1.0 and 1.1. Flat timing across both
levels passes in both modes, with every boundary port positive in all four
instances. The project's view check finds the partition's timing model
within 2 ps of flat timing at every boundary path (at most +0.7 ps).

Release 1.3 removes the partition's hold buffers at their cause and wins the
top's setup back at its cause (`runs/hold_causes_1_3.rst`):

- 1,257 hold buffers in each partition instance, in place of 3,013, with 33
  of 3,127 scan hops carrying one (1.1%, release 1.2: 21.1%). The partition's
  chains now follow its clock tree and its hold repair uses the HB delay
  cells, as the top's has since release 1.2.
- 470 hold buffers in the top, in place of 851.
- Top setup at SS of +42.7 ps, in place of +17.9 ps (release 1.1: +26.7 ps):
  the top isolates the scan load of its near-critical flops and repairs setup
  with 50 ps of margin.
- The whole design places 89,284 cells, 92.0% of the plan's estimate of about
  97,000, with 5,498 hold buffers among them (6.2%, release 1.2: 13.4%).
- The partition's outline, pins, pin order, obstructions and budget are
  release 1.2's (`make pin-check`).

Three clean runs were made; the first two found the causes of review rows C32
(port buffers far from the sample pins, which made the view check fail) and
C33 (the routed ECO's hold cells among routed ones). Their records are in
`runs/release_1_3.rst`.

## Releases

| Release | Commit | What changed | Run of record | Verdicts |
|---|---|---|---|---|
| 1.0 | `f8b6564` | the first full sign-off run of both levels | `runs/grt_hold_run.rst` (design figures, at `09abac3`); `runs/release_1_0.rst` (release runs on a build of `f8b6564`) | `--release`: partition `SIGNOFF PASS trig_channel: 29 passed`; top `SIGNOFF FAIL trig_top (not signed off): 29 passed; failed: mutants` (the tool row); view check fails (+17.1 ps in `func`, +520.9 ps at the reset bounds in `shift`) |
| 1.1 | `e27503d` | the partition's timing model for both modes (arcs under a condition on `test_mode`), its check arcs calibrated per input edge over the input transition and the clock pins' drive, its output arcs from the routed netlist over the clock drive and the load, the top's early derate on it (0.89) from a measurement; the view check counts both readings from one reference register; the top rebuilt on the new model | `runs/model_run.rst` | `make signoff`: partition `SIGNOFF PASS trig_channel: 29 passed`, top `SIGNOFF OPEN trig_top (not signed off): 29 passed; open: mutants`, VIEW CHECK PASS (at most +0.7 ps), flat timing, reset and scan checks pass; `--release`: partition `SIGNOFF PASS trig_channel: 29 passed`, top `SIGNOFF FAIL trig_top (not signed off): 29 passed; failed: mutants` (the tool row) |
| 1.2 | `ebe1825` | the top's hold buffers removed at their cause: scan chains stitched again along the clock tree, HB delay cells for hold repair alone, the partitions' extra hold uncertainty at global route re-derived per partition, the tree stage ordering the partitions by name; the partition unchanged | `runs/hold_run.rst`, causes in `runs/hold_causes.rst` | `make signoff`: partition `SIGNOFF PASS trig_channel: 29 passed`, top `SIGNOFF FAIL trig_top (not signed off): 29 passed; failed: record` (the moved figures), then `--record`: `SIGNOFF PASS trig_top: 29 passed`; VIEW CHECK PASS (at most +0.8 ps), flat timing, reset and scan checks pass; `--release`: partition `SIGNOFF PASS trig_channel: 29 passed`, top `SIGNOFF PASS trig_top: 30 passed` |
| 1.3 | `c0953f9` | the partition's hold buffers removed at their cause: its chains stitched along its tree, HB delay cells in its tree stage, global route (10 ps margin) and ECO, the sample inputs' port buffers fixed beside their pins; the top's near-critical scan loads isolated and setup repaired with 50 ps of margin; the RTL, pins and budget unchanged | `runs/release_1_3.rst`, causes in `runs/hold_causes_1_3.rst`, trial in `runs/trial_1_3.rst` | `make signoff`: partition `SIGNOFF FAIL trig_channel (not signed off): 28 passed; failed: record`, top `SIGNOFF FAIL trig_top (not signed off): 27 passed; failed: levels, record; open: mutants`, then `--record`: partition `SIGNOFF PASS trig_channel: 28 passed`, top `SIGNOFF OPEN trig_top (not signed off): 28 passed; open: mutants`; VIEW CHECK PASS (at most +0.7 ps), flat timing, reset and scan checks pass; `--release`: partition `SIGNOFF PASS trig_channel: 29 passed`, top `SIGNOFF FAIL trig_top (not signed off): 29 passed; failed: mutants` (the tool row, open in the other runs) |
| 1.4 | `8969b49` | single-shot arming as the functional ECO `eco1` on release 1.3's routed top: the patch (RTL, model, vectors, the phase `single_shot` of `test=resets`), the edit by register and net name (3 scan flops, 21 gates), a route of the changed nets with a local repair, `signoff/trig_top_eco1.toml` with `[frozen]` and the ECO's goals; release 1.3's levels unchanged | `runs/eco1.rst` (the ECO at `8969b49` on release 1.3's run of record build); the clean run at `1543a0b` for the frozen levels | clean run: partition `SIGNOFF PASS trig_channel: 29 passed`, top `SIGNOFF OPEN trig_top (not signed off): 29 passed; open: mutants`, own checks pass; ECO: `SIGNOFF FAIL trig_top_eco1 (not signed off): 28 passed; failed: record; open: mutants`, then `--record`: `SIGNOFF OPEN trig_top_eco1 (not signed off): 28 passed; open: mutants`, own checks pass; `--release`: partition `SIGNOFF PASS trig_channel: 29 passed`, top and ECO `SIGNOFF FAIL ... 29 passed; failed: mutants` (the tool rows) |

Each release builds from its commit with `make signoff`. The commits after
`ebe1825` up to `fe79af8` change the documents, the run records, the pending
list, `runs/signoff.csv` (written by the `--record` run), the CI test of the
scan order and the project's hold-buffer report (`make hold-report`), which no
stage reads; those from `fe79af8` to `c0953f9` are release 1.3's and change
the flow. The commits after `c0953f9` up to `6a840bf` change the documents, the run records, the pending list,
`runs/signoff.csv`, the layout pictures and the table generator
`scripts/level_table.py`, which no stage reads. Those from `6a840bf` to
`8969b49` are release 1.4's: they add the ECO (`eco/`,
`flow/openroad/eco1_*.tcl`, `signoff/trig_top_eco1.toml`, its CI step), the
`--top` option of the own checks and their ECO targets
(`scripts/eco1_checks.mk`), and leave every file that release 1.3's build
reads as it was; with the default top the changed own-check scripts give
release 1.3's outputs byte for byte.

## Targets and results

Run names refer to records in `runs/`. All timing is with extracted
parasitics and 5% OCV. Paths through the SRAMs rest on their typical-only
views, so those figures are estimates.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 1.0 GHz, WNS >= 0 | partition +110.4 ps; top +42.7 ps; flat +43 ps | `release_1_3` (`c0953f9`) |
| Hold at FF (and SS, TT) | WNS >= 0 | partition +7.0 ps, +24.0 ps at SS, +15.6 ps at TT; top +4.2 ps, +20.5 ps at SS, +9.4 ps at TT; flat +4 ps (+20 ps at SS) | `release_1_3` (`c0953f9`) |
| Scan shift mode at 100 MHz | WNS >= 0 | partition +3,710.4 ps setup, +7.0 ps hold; top +5,471.6 ps, +4.2 ps; flat +5,471 ps, +4 ps | `release_1_3` (`c0953f9`) |
| Partition hold buffers (release 1.3) | at most half of release 1.2's 3,013 in each instance | 1,257 (954 after the tree's repair, 303 at global route, 0 in the ECO) | `release_1_3` (`c0953f9`), `make hold-report` |
| Partition scan hops with a hold buffer (release 1.3) | at most 10% | 33 of 3,127 (1.1%) | `release_1_3` (`c0953f9`), `make hold-report` |
| Top hold buffers | at most release 1.2's 851 (release 1.3); at most half of release 1.1's 4,264 (release 1.2) | 470 (238 after the tree's repair, 232 at global route) | `release_1_3` (`c0953f9`), `make hold-report` |
| Top scan hops with a hold buffer | at most 10% | 23 of 4,028 (0.6%) | `release_1_3` (`c0953f9`), `make hold-report` |
| Top setup at SS (release 1.3) | at least release 1.1's +26.7 ps | +42.7 ps | `release_1_3` (`c0953f9`) |
| Partition pins | outline, pins, pin order and obstructions as released | unchanged against release 1.2 (`make pin-check`) | `release_1_3` (`c0953f9`) |
| Throughput | 64 samples a cycle over four channels | 64 (top bench), 16 a channel (partition bench) | `release_1_3` (`c0953f9`) |
| Latency, pin to `trg_valid` | at most 24 cycles | 20 (14 to the record port) | `release_1_3` (`c0953f9`) |
| Partition outline | about 4:1, 54% start | 149.526 x 39.96 um (3.74:1), 60.4% routed | `release_1_3` (`c0953f9`) |
| Top die | about 720 to 740 x 55 um | 723.168 x 54.54 um | `release_1_3` (`c0953f9`) |
| Channels between partitions | at most 12 um | 8.63 um | `scripts/check_floorplan.py` |
| SLVT share | at most 25% of cells | top 0.5%, partition 0.7% after the tree's repair (`4_2_repair.log`) | `release_1_3` (`c0953f9`) |
| Cells | about 97,000 and 12 SRAMs | 89,284 placed (23,400 in the top, 16,471 in each partition; 92.0% of the estimate, 5,498 of them hold buffers, 6.2%), 12 SRAMs | `release_1_3` (`c0953f9`) |
| Static IR drop | 1% partition, 2% top | partition 0.53%; top 1.31% | `release_1_3` (`c0953f9`) |
| Clock slew at TT | 60 ps | partition 26.2 ps, top 29.8 ps | `release_1_3` (`c0953f9`) |
| Clock skew, insertion | about 25 ps of the common mean | top 557.8 ps at SS, 321.0 ps at FF, skew 33.3 ps, port skew 9.9 ps; level means at FF 321 to 342 ps (the spine 321), at SS 544 to 574 ps | `release_1_3` (`c0953f9`), flat timing |
| Signal slew, capacitance | Liberty limits | both levels clean, with the partition model's 320 ps limit on its input pins | `release_1_3` (`c0953f9`) |
| Power (TT, workload) | | top 122.1 mW, of which the partitions 113.2 mW | `release_1_3` (`c0953f9`) |
| Mutants | 85% of 30, 70% of 20 (control) | partition 28 of 30, 18 of 20; top 25 of 30 with survivor #31 neither set aside nor proved (open, the `tool:` row), 17 of 20 | `release_1_3` (`c0953f9`) |
| Coverage | 90% lines and branches | partition bench 100%, 100%; top bench 98.5%, 95.5% | `release_1_3` (`c0953f9`) |
| DRC, LVS, router | clean | both levels 0 beyond the stock markers, LVS pass, 0 router violations | `release_1_3` (`c0953f9`) |
| Partition model against flat timing | within 2 ps at every boundary path, both modes | at most +0.7 ps (`u_ch1/rec_credit` hold at FF) | `release_1_3` (`c0953f9`) |

Every figure is from the run of record of release 1.3 at commit `c0953f9`
(`runs/release_1_3.rst`): both levels' `signoff run`, the flow's logs, the
project's own checks in the same `make -j 2 signoff`, and `make hold-report`
and `make pin-check` on its build.

### Release 1.3 against release 1.2

Both levels' runs of record side by side (`runs/hold_table_1_3.rst`,
generated by `scripts/level_table.py` from both runs' sign-off reports and
`make hold-report` on both builds; release 1.2's counts by release 1.3's
script). Release 1.2 against release 1.1, for the top, is in
`runs/hold_table_1_2.rst`.

| Partition (each instance) | Release 1.2 (`ebe1825`) | Release 1.3 (`c0953f9`) |
|---|---|---|
| hold buffers | 3,013 | 1,257 |
| hold buffers by stage | tree 2804, grt 209, eco 0 | tree 954, grt 303, eco 0 |
| hold buffers at scan inputs | 987 | 33 |
| hold buffers at sample inputs | 931 | 374 |
| hold buffers at other input ports | 6 | 3 |
| hold buffers at SRAM pins | 300 | 95 |
| hold buffers at clock-gate enables | 0 | 0 |
| hold buffers from SRAM outputs | 0 | 0 |
| hold buffers at other logic, flop to flop | 789 | 752 |
| scan hops with a hold buffer | 659 of 3,127 (21.1%) | 33 of 3,127 (1.1%) |
| cells | 18,216 | 16,471 |
| cell area (um2) | 2,629.1 | 2,538.9 |
| utilization (%) | 62.0 | 60.4 |
| wire length (um) | 83,052 | 84,185 |
| power at TT (mW) | 28.6 | 28.3 |
| clock skew (ps) | 33.7 | 29.9 |
| clock insertion delay at SS (ps) | 259.7 | 262.5 |
| setup, func, SS (ps) | +165.7 | +110.4 |
| hold, func, SS (ps) | +8.2 | +24.0 |
| setup, func, TT (ps) | +252.8 | +190.9 |
| hold, func, TT (ps) | +6.3 | +15.6 |
| setup, func, FF (ps) | +279.5 | +234.7 |
| hold, func, FF (ps) | +0.5 | +7.0 |
| setup, shift, SS (ps) | +3796.8 | +3710.4 |
| hold, shift, SS (ps) | +8.2 | +24.0 |
| setup, shift, TT (ps) | +3852.8 | +3790.9 |
| hold, shift, TT (ps) | +6.3 | +15.6 |
| setup, shift, FF (ps) | +3879.5 | +3834.7 |
| hold, shift, FF (ps) | +0.5 | +7.0 |

| Top | Release 1.2 (`ebe1825`) | Release 1.3 (`c0953f9`) |
|---|---|---|
| hold buffers | 851 | 470 |
| hold buffers by stage | tree 288, grt 563, eco 0 | tree 238, grt 232, eco 0 |
| hold buffers at scan inputs | 13 | 24 |
| hold buffers at partition sample pins | 601 | 226 |
| hold buffers at partition scan pins | 1 | 1 |
| hold buffers from partition outputs | 128 | 128 |
| hold buffers at input ports | 20 | 20 |
| hold buffers at other logic, flop to flop | 88 | 71 |
| scan hops with a hold buffer | 13 of 4,028 (0.3%) | 23 of 4,028 (0.6%) |
| cells | 23,730 | 23,400 |
| cell area (um2) | 3,618.0 | 3,580.5 |
| utilization (%) | 71.5 | 71.4 |
| wire length (um) | 203,251 | 202,560 |
| power at TT (mW) | 123.2 | 122.1 |
| clock skew (ps) | 28.8 | 33.3 |
| clock insertion delay at SS (ps) | 551.3 | 557.8 |
| setup, func, SS (ps) | +17.9 | +42.7 |
| hold, func, SS (ps) | +18.4 | +20.5 |
| setup, func, TT (ps) | +274.7 | +212.6 |
| hold, func, TT (ps) | +9.2 | +9.4 |
| setup, func, FF (ps) | +326.4 | +280.2 |
| hold, func, FF (ps) | +4.5 | +4.2 |
| setup, shift, SS (ps) | +5510.5 | +5471.6 |
| hold, shift, SS (ps) | +18.4 | +20.5 |
| setup, shift, TT (ps) | +5642.5 | +5598.7 |
| hold, shift, TT (ps) | +9.2 | +9.4 |
| setup, shift, FF (ps) | +5700.8 | +5663.4 |
| hold, shift, FF (ps) | +4.5 | +4.2 |

| Whole design | Release 1.2 (`ebe1825`) | Release 1.3 (`c0953f9`) |
|---|---|---|
| cells placed (plan's estimate about 97,000) | 96,594 (99.6% of it) | 89,284 (92.0% of it) |
| hold buffers among them | 12,903 (13.4%) | 5,498 (6.2%) |

The partition's chains now follow its clock tree, so 33 of its 3,127 scan
hops carry a hold cell where 659 did, and its hold cells are HB delay cells,
one to a path: 374 at the sample inputs (931), 95 at SRAM pins (300). Its
global route repairs hold with 10 ps of margin, so that the routed ECO has no
cell to place among routed ones (review row C33); that puts 303 cells at
global route, most of them at other logic. The partition's setup at SS falls
from +165.7 to +110.4 ps and stays well above the top's. The top's setup at SS
rises from +17.9 to +42.7 ps; its clock skew rises from 28.8 to 33.3 ps. The
fall in cells comes from the hold buffers removed (7,405 over the whole
design); nothing was added to reach a size.

### Release 1.4: the ECO's targets

`eco1`'s own targets stand in `signoff/trig_top_eco1.toml` beside the top's
locked limits, which it includes; every limit of the table above holds for
it as for `trig_top` (IR, slew, DRC, LVS, cells ceiling, die area,
throughput, latency). Its figures are from its run at `8969b49` on release
1.3's run of record build (`runs/eco1.rst`).

| Target | Required | Measured |
|---|---|---|
| Frozen on release 1.3's routed top | ports, pins, pin order, outline, placement, clock tree (the three new flops excepted) | `frozen` passes: no start cell moved or removed, the tree's only change its 3 new sinks |
| Cells added, removed | at most 60, at most 30 | 24 added (3 flops, 21 gates and one delay cell), 0 removed, 0 resized, 0 moved |
| Nets rerouted | at most 2% of 23,380 signal nets (467) | 234 (1.0%) |
| Setup at SS | at least +37.7 ps (release 1.3's +42.7 ps less 5) | +42.7 ps, the same path as release 1.3's |
| Hold, every corner and mode | not negative | +4.1 ps at FF, +9.4 ps at TT, +20.2 ps at SS |
| Bench on the patched RTL, synthesized and final netlists | pass, twelve runs, latency 20 cycles | bench 16 of 16, gatesim 24 of 24, latency 20, 64 samples a cycle |
| Coverage, mutants | as `trig_top` | 98.5% of lines, 95.5% of branches; mutants 25 of 30 (83.3%), 17 of 20 (open, the `tool:` row) |
| Equivalence | final netlist against the patched RTL's synthesis | `equiv` and `rtl` pass |
| Flat timing, view check | every boundary port positive, within 2 ps | FLAT TIMING PASS in both modes at both corners, smallest port +17 ps (`u_ch1/smp_data` hold at FF); VIEW CHECK PASS, at most +0.7 ps |
| Scan | every chain shifts, chains on `clk` within one flop | SCAN SHIFT PASS, 23 chains; the spine's on `clk` 1,987 and 1,986 flops; the chain check passes; reset check passes on the patched RTL |
| Top LEF pins | release 1.3's | the abstract byte-identical, pin order unchanged (`make eco1-pin-check`) |
| Hold buffers | | 470, release 1.3's (one HB4 delay cell on a new scan hop besides) (`make eco1-hold-report`) |

## Open items

Every row of `signoff/pending`:

| Key | Figure | Cause |
|---|---|---|
| `trig_top:mutants:all` | 26 of 30 (86.7%) with survivor #31 set aside in both sign-off runs of release 1.2; 25 of 30 (83.3%) against 85% in runs that leave it, among them release 1.3's first clean run at `f15b389`, its run of record at `c0953f9` and the `--record` and `--release` runs on it | tool: the check sets survivor #31, which changes no output, aside in some runs and not in others on the same design and draw; #1, #16, #25 and #28 lie in logic that no sequence at the top's ports reaches (`runs/mutants.rst`) |
| `trig_top_eco1:mutants:all` | 25 of 30 (83.3%) against 85%, 17 of 20 in control logic, in the ECO's sign-off, `--record` run and CI at `8969b49` | tool: the same five survivors as release 1.3's top, none in the new logic, #31 neither set aside nor proved; the draw hit the new logic once (#102, caught), and eight faults planted in the arming by hand are each caught by the phase `single_shot` (`runs/eco1.rst`) |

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
  are balanced on the first, so in release 1.3 `u_ch2` and `u_ch3` are
  clocked 14 and 21 ps after the spine at FF (flat timing's level means).
  Global route repairs on the second, and the top places 187 delay cells at
  `u_ch3`'s sample pins and 25 at `u_ch0`'s, all at global route, where flat
  timing then reads hold at FF +28 and +31 ps; how many of them the routed
  wires need has not been read (review row C21).
- The partitions' outputs and the spine share no clock buffer below the
  `clk` port, so the derates leave about 30 ps on those hold checks; the 128
  hold cells behind `rec_data` of `u_ch1` and `u_ch2` serve them (review row
  C22).
- In the partition, 752 hold cells remain at flop-to-flop paths (475 at the
  tree's repair, 277 at global route). The trial traced those of the tree's
  repair to paths between the lane datapath's clock gates, whose flops share
  only the gate tree's root or one of its leaves and miss the 5 ps margin by
  2 to 4 ps (review row C27). 95 more remain at SRAM inputs, whose clock
  shares no buffer with the registers that write them (C26). Neither cause
  is removed yet.
- The partition's global route repairs hold with 10 ps of margin, because it
  read hold 3.8 to 5.0 ps better than the routed wires. That puts 303 hold
  cells at global route (44 in the first clean run, whose ECO added 37); the
  routed ECO removes none that the routed wires do not need.
- The partition's routed ECO did not route clean in release 1.3's second
  clean run: 16 violations on M2 and M3 around its HB4 cells among the
  sample registers stayed through a local repair and a route of every net
  again (review row C33, `runs/release_1_3.rst`). The ECO now removes a
  DRT-1231 stop locally, and in the run of record it read hold +7.0 ps at FF
  and placed no cell. Why the router found no way round the 16 has not been
  read, so an ECO that must place hold cells among routed ones may still
  fail there.
- The top's routed ECO (`make top-eco`) is not part of `make signoff`, since
  release 1.3's top meets setup and hold without it. In the clean run of
  release 1.0 (`runs/clean_run.rst`) it routed with 470 violations between
  the spine's gated clock nets and the rails, which came from the tree's
  non-default rules (review row C33). With those rules taken off and the
  local repair of a stopped route, it routes clean on release 1.3's database
  (5 hold cells, hold at FF +4.2 to +5.1 ps, 870 s; `runs/eco1.rst`). The
  ECO stages of both levels stop when the router leaves a violation
  (`flow/openroad/route_check.tcl`, tested in CI).
- The routed ECOs of the top (`make top-eco` and eco1's route) stop once on
  DRT-1231 at `u_spine.crossing_offset[147]`'s SE pin, a flop that neither
  changes, whenever its scan enable net is routed again; the local repair
  then routes clean. Why the router finds no access point there has not been
  read.

## Hand-off views

`make views` writes them into `build/views/LEVEL` (none is committed); the
integration notes describe each, and how the chip reads the partition's model.
In the run of record they come from the routed top database
(`build/flow/trig_top/6_final.odb`, final stage read from `5_2_route`) and the
partition:

| View | `trig_channel` | `trig_top` |
|---|---|---|
| GDS | 26.1 MB | 86.9 MB |
| LEF abstract | 49 kB | 154 kB |
| Liberty SS, TT, FF | 2.37 to 2.40 MB: arcs for `func` and `shift` under a condition on `test_mode`, check arcs and output arcs from the routed netlist, input transition limit | 584 to 585 kB |
| Netlist | 4.9 MB | 17.3 MB |
| SPEF (one extraction corner in ASAP7) | 25.6 MB | 52.5 MB |
| SDC `func`, `shift` | 150 kB, 140 kB | 440 kB, 430 kB |
| Pin order | `doc/pin_order_trig_channel.csv` | `doc/pin_order_trig_top.csv` |

Release 1.4's ECO'd top has the same views in `build/views/trig_top_eco1`
(GDS 86.9 MB, LEF byte-identical to release 1.3's, Liberty 584 to 585 kB,
netlist 17.3 MB, SPEF 52.5 MB, SDC 441 kB and 433 kB); the integration notes
("What release 1.4 delivers") give what changes for the chip.

Against release 1.2 the partition's abstract and pin order are unchanged;
its models change in area, pin capacitance and arc values, and carry no power
tables in either release (the integration notes, "What release 1.3 changes in
the partition's views"). The top's release run (`--release`) passes only
where the mutant check sets survivor #31 aside, as it did in release 1.2's
runs; the release runs of both levels are in the release table above.

## Flat timing and the boundary table

`scripts/flat_timing.py` links both levels' sign-off netlists with all four
instances and each level's extracted parasitics. Before the rebudget
(`runs/boundary_before_rebudget.rst`) `rec_data` missed hold by 8 ps at FF in
`u_ch1`; after it, in the run of record of release 1.3
(`runs/release_1_3.rst`, the whole table in `runs/boundary_release_1_3.rst`),
the worst port slacks over the four instances in `func` are:

| Port | Budget outside / inside | SS setup | FF hold |
|---|---|---|---|
| `smp_data`, `smp_valid` | 450 / 550 ps, minimum -10 ps | +171 (u_ch3) | +17 (u_ch1) |
| `timebase_align` | 600 / 400 ps | +349 (u_ch3) | +99 (u_ch1) |
| `rec_credit` | 600 / 400 ps | +477 (u_ch0) | +36 (u_ch2) |
| `rec_data`, `rec_valid` | 600 / 400 ps, minimum -15 ps | +529 (u_ch3) | +20 (u_ch1) |
| `ring_in_*`, `ring_out_*` | 4 / 6 ns | +5,568 (u_ch3) | +117 (u_ch1, u_ch2) |
| `scan_in`, `scan_out` | 600 / 400 ps (bit 4: 6 / 4 ns) | +71 (u_ch3) | +35 (u_ch1) |
| `rst_n`, `ring_rst_n` | one period | +100 (u_ch0) | not timed |

Against release 1.2 (+213 and +146 ps) the sample inputs lose 42 ps of setup
at SS and `scan_in` 75 ps. Inside the partition those inputs now need more of
the period: the largest setup entries of the model's check arcs at FF rose by
29 ps at `smp_data` and 45 ps at `scan_in` (the integration notes' view
changes). Every port stays positive against the unchanged budget.

## RTL freeze

The RTL is frozen at commit `be4d6ad`. Later RTL changes need a reason from a
report, a review or a failing test. The one change since is release 1.5's
single-shot arming, release 1.4's functional ECO rolled into `rtl/`, `model/`,
`tb/` and `tests/cases/` as its patch gave it, so that the base for metal-only
ECOs carries it (`git diff c0953f9 -- rtl` is that patch's RTL part). With the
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
too high an early derate), in about 12 minutes on 15 cores with the ECO's step (734 s at `c1f71e4`, beside one other flow). The mutant check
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
  from the reference model. The run of record of release 1.3 (`make -j 2 signoff
  THREADS=8`) took 188 minutes on 15 cores from an empty build folder, with
  no other job on the machine; the top's detailed route took 73 of them.
  `make top-eco` adds the top's routed ECO.
- `make eco1-rtl` applies `eco/eco1_single_shot.patch` to a copy of the
  checkout in `build/eco1` and fails when it does not apply; `make eco1`
  synthesizes the patched RTL with the frozen script and makes the ECO on
  the top's routed database (`make eco1-edit`, `eco1-route`, `eco1-final`,
  in `build/flow/trig_top_eco1`); `make signoff` then signs it off from the
  copy (`signoff/trig_top_eco1.toml`) and runs `make eco1-own-checks` (the
  reset check on the patched RTL, flat timing, the view check, scan shift and
  the chain check on the ECO'd top); `make eco1-hold-report` and
  `make eco1-pin-check` count its hold buffers and compare its abstract and
  pin order with release 1.3's. CI runs the patched copy's `lock`, `design`,
  `bench`, `coverage` and `mutants`.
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
| `eco/` | the single-shot ECO's patch (RTL, model, vectors, bench) and its make rules |
| `signoff/` | sign-off configurations (`trig_top_eco1.toml` for the ECO), locked limits, pending list |
| `scripts/` | the project's own checks, the hold-buffer count by class and stage (`hold_buffers.tcl`) and the hold path probe of `runs/hold_causes.rst` and `runs/hold_causes_1_3.rst` (`hold_paths.tcl`, `hold_causes.py`, which also writes `runs/hold_chain_20.csv` and `runs/hold_chain_1_partition.csv`), the view check's path probe (`pin_paths.tcl`, `pin_paths.py`), the abstract's pin comparison (`lef_pins.py`), the timing model comparison (`liberty_diff.py`), and the generators of `runs/view_table_1_1.rst` (`view_table.py`), `runs/hold_table_1_2.rst` (`release_table.py`) and the before-and-after tables of both levels (`level_table.py`) |
| `runs/` | run records and layout pictures |
