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

**Status: not signed off.** The partition `trig_channel` passes its full
sign-off run (`SIGNOFF PASS`). The top `trig_top` is placed, clocked, routed
without violations and streamed to GDS with all four partitions, and its full
sign-off run passes 24 checks; it fails `slack` (by 0.9 ps and 7.4 ps),
`ir` (8.43% on one rail under the partitions), `mutants` (25 of 30) and
`crossings` (two reset entries for the partitions' pins,
added since and passing in a `--only crossings` run), and `electrical`
(signal slew on the far partitions' outputs) stands open. Flat timing across
both levels misses hold by 8 ps at FF on the near partitions' record outputs.
Every miss is in `signoff/pending` with its figure and cause.

## Targets and results

Partition figures are from its sign-off run (`SIGNOFF PASS`,
`runs/channel_eco.rst`, `runs/signoff.csv`); top figures from the top's
sign-off run (`runs/top_second_pass.rst`); flat figures from
`scripts/flat_timing.py` on both levels' sign-off netlists and parasitics. All
timing is with extracted parasitics and 5% OCV. Paths through the SRAMs rest on
their typical-only views, so those figures are estimates.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 1.0 GHz, WNS >= 0 | partition +163.5 ps; top -7.4 ps (one scan output port) and -0.9 ps (one spine path), 2 of 18,196 endpoints; flat -1 ps | sign-off, flat timing |
| Hold at FF (and SS, TT) | WNS >= 0 | partition +0.7 ps; top +1.6 ps; flat -8 ps (TNS -268 ps) on near partitions' `rec_data` | sign-off, flat timing |
| Scan shift mode at 100 MHz | WNS >= 0 | partition +3,801.8 ps setup, +0.7 ps hold; top +5,226 ps, +1.6 ps; flat +5,264 ps, -8 ps | sign-off, flat timing |
| Throughput | 64 samples a cycle over four channels | 64 | bench `test=workload` |
| Latency, pin to `trg_valid` | at most 24 cycles | 20 | bench `test=latency` |
| Partition outline | about 4:1, 54% start | 149.526 x 39.96 um (3.74:1), 61.7% routed | partition sign-off |
| Top die | about 720 to 740 x 55 um | 723.168 x 54.54 um | top sign-off |
| Channels between partitions | at most 12 um | 8.63 um | `scripts/check_floorplan.py` |
| SLVT share | at most 25% of cells | 0.0% | `runs/placement_trial.rst` |
| Cells | about 97,000 and 12 SRAMs | 97,812 placed (25,964 in the top, 17,962 in each partition), 12 SRAMs | sign-off of both levels |
| Static IR drop | 1% partition, 2% top | partition 0.53%; top VDD 2.12%, VSS 8.43% (misses) | sign-off |
| Clock slew at TT | 60 ps | partition 31.6 ps, top 35.6 ps | sign-off |
| Clock skew, insertion (SS) | about 25 ps of the common mean | flat: all registers 471 to 539 ps around 490 ps, level means 484 to 493 ps; partition skew 33.3 ps and latency 259.2 ps alone; top skew 38.6 ps | flat timing, sign-off |
| Signal slew, capacitance | Liberty limits | partition clean; top 45 pins over 320 ps at SS (far partitions' outputs) | sign-off |
| Power (TT, workload) | | top 119.9 mW, of which each partition 27.6 mW (19.7 mW its SRAMs) | sign-off |
| Mutants | 85% of 30, 85% of 20 | partition 26 of 30, 17 of 20; top 25 of 30 (miss, one equivalent survivor not set aside in time), 17 of 20 | sign-off, CI |
| Coverage | 90% lines and branches | top bench 98.5% lines, 95.5% branches; partition 99.3%, 98.8% | sign-off |
| DRC, LVS, router | clean | both levels 0 beyond the stock markers, LVS pass, 0 router violations | sign-off |

## Flat timing and the boundary table

`scripts/flat_timing.py` links the top's and the partition's sign-off
netlists with all four instances and reads each level's extracted
parasitics (`runs/top_second_pass.rst`). Worst flat slack of each partition
port in `func` over the four instances, in ps, before the rebudget; the
budget is the partition constraints' delay outside the partition and the
rest of the period inside:

| Port | Outside / inside (ns) | SS setup | SS hold | FF setup | FF hold |
|---|---|---|---|---|---|
| `smp_data` | 0.450 / 0.550 | +250 (u_ch3) | +27 (u_ch2) | +416 (u_ch3) | +1 (u_ch2) |
| `smp_valid` | 0.450 / 0.550 | +259 (u_ch0) | +30 (u_ch2) | +419 (u_ch0) | +1 (u_ch2) |
| `timebase_align` | 0.600 / 0.400 | +456 (u_ch3) | +221 (u_ch1) | +672 (u_ch3) | +102 (u_ch1) |
| `rec_credit` | 0.600 / 0.400 | +470 (u_ch0) | +115 (u_ch1) | +699 (u_ch0) | +41 (u_ch1) |
| `rec_data` | 0.600 / 0.400 | +268 (u_ch3) | +4 (u_ch1) | +453 (u_ch3) | **-8 (u_ch1)** |
| `rec_valid` | 0.600 / 0.400 | +223 (u_ch0) | +60 (u_ch2) | +452 (u_ch0) | +29 (u_ch2) |
| `ring_in_*` | 4 / 6 | +9,056 (u_ch0) | +186 (u_ch2) | +9,416 (u_ch1) | +96 (u_ch2) |
| `ring_out_*` | 4 / 6 | +5,264 (u_ch3) | +186 (u_ch1) | +5,418 (u_ch3) | +96 (u_ch1) |
| `scan_in` | 0.6 / 0.4 (bit 4: 6 / 4) | +74 (u_ch3) | +51 (u_ch1) | +242 (u_ch3) | +24 (u_ch1) |
| `scan_out` | 0.6 / 0.4 (bit 4: 6 / 4) | +7 (u_ch3) | +128 (u_ch2) | +119 (u_ch3) | +61 (u_ch2) |
| `rst_n`, `ring_rst_n` | bounded by one period | +86 (u_ch3) | not timed | +405 (u_ch3) | not timed |

`scan_en` and `test_mode` are held by case analysis in each mode. Flat
totals: setup -1 ps at SS (the spine's holdoff loop), hold -8 ps at FF
(TNS -268 ps, `rec_data` of `u_ch1` and `u_ch2`), the same in `shift`.
The register clock means of the five levels lie within 9 ps of each other
at SS (484 to 493 ps); at FF the far partitions run 18 to 21 ps after the
spine.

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
of 85%, and stands in `signoff/pending`: one survivor changes no output and is
set aside only when the check's analysis of it finishes within its CPU limit,
which it did in earlier runs and did not in any run of this session.

- `make` builds both levels through placement; `make signoff` rebuilds every
  level to GDS, with the partition's abstract and timing views, and runs the
  sign-off command on the partition, then the top, then the project's own
  checks (`make own-checks`: four-state reset simulation, flat timing across
  the levels, scan shift through every chain); `make vectors` regenerates the
  bench vectors from the reference model.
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
| `tb/` | top-level self-checking testbench and the SRAM models |
| `constraints/` | SDC for `func` and `shift` at both levels |
| `flow/` | Yosys and OpenROAD stage scripts |
| `signoff/` | sign-off configurations, locked limits, pending list |
| `scripts/` | the project's own checks |
| `runs/` | run records and layout pictures |
