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

![Placed top level: u_ch0, u_ch1, spine, u_ch2 and u_ch3 (mirrored) from west to east](runs/trig_top_placed.png)

**Status: not signed off.** Every unit and all 12 SRAMs are in at full size.
The partition is scanned, clocked, routed and streamed to GDS, and its full
sign-off run is `SIGNOFF OPEN`: 25 checks pass and `ir` and `clocks` stay open
(`gatesim`, open in that run, passes in a later `--only gatesim` run after the
bench and assertion fix in `runs/gatesim_fix.rst`). The top is scanned,
clocked and globally routed without overflow; its detailed route had not
finished in this pass, so it has no GDS and no full sign-off run yet. The open
items are in `signoff/pending`.

## Targets and results

Partition figures are from its full sign-off run (`runs/channel_route.rst`,
`runs/signoff.csv`), with extracted parasitics and 5% OCV; top figures are the
flow's own after global route (`runs/top_route.rst`). Paths through the SRAMs
rest on their typical-only views, so those figures are estimates.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 1.0 GHz, WNS >= 0 | partition +119.8 ps (sign-off); top -10.4 ps, TNS -20 ps (flow, global route) | `runs/channel_route.rst`, `runs/top_route.rst` |
| Hold at FF (and SS, TT) | WNS >= 0 | partition +1.5 ps at FF, +14.8 at SS (sign-off); top +5.0 ps at FF (flow) | same |
| Scan shift mode at 100 MHz | WNS >= 0 | partition +3,802 ps setup, +1.5 ps hold | `runs/channel_route.rst` |
| Throughput | 64 samples a cycle over four channels | 64 | bench `test=workload` |
| Latency, pin to `trg_valid` | at most 24 cycles | 20 | bench `test=latency` |
| Partition outline | about 4:1, 54% start | 148.88 x 39.96 um (3.7:1), 55.2% with scan room at start, 62.1% routed | `runs/placement_trial.rst`, sign-off |
| Top die | about 720 to 740 x 55 um | 723.17 x 53.46 um | `runs/placement_trial.rst` |
| Channels between partitions | at most 12 um | 8.66 um | `scripts/check_floorplan.py` |
| SLVT share | at most 25% of cells | 0.0% | `runs/placement_trial.rst` |
| Cells | about 97,000 and 12 SRAMs | 77,648 placed before scan and clock tree; partition 18,163 routed | `runs/placement_trial.rst`, sign-off |
| Static IR drop | 1% partition, 2% top | partition 1.46% (miss); top not run | sign-off |
| Clock-pin slew at TT | 60 ps | partition 88.6 ps on 25 of 3,132 pins (miss) | sign-off |
| Clock skew, insertion | about 25 ps across levels | partition skew 82 ps, latency 241 ps at SS, port skew 20.5 ps | sign-off |
| Power (TT, workload) | | partition 27.6 mW, of which 19.7 mW the SRAMs | sign-off |
| Mutants | 26 of 30, 14 of 20 | top 26 of 30, 17 of 20 (25 of 30 when run under load, see below); partition 26 of 30, 17 of 20 | CI, sign-off |
| Coverage | 90% lines and branches | 98.4% lines, 95.3% branches | `signoff run --only coverage` |
| DRC, LVS, router | clean | partition clean (0 beyond the stock markers), LVS pass, 0 router violations | sign-off |

The six mutant survivors left need a spine buffer entry beyond the head or a
channel without credit, which the top never reaches: stamps and slots run from
one align pulse through fixed delays. One more is equivalent and is set aside
only when the check's analysis finishes in time, so CI runs the check alone.

## Running it

The test command is `bash .ci/run` (also `make ci`). It runs the sign-off
checks `lock`, `design`, `bench` and `mutants` on the top, the partition flow
through global placement, `signoff run --early` on both levels and the
floorplan and scan-chain check, in about 10 minutes on 15 cores.

- `make` builds both levels through placement, with the partition's abstract
  and timing views; `make signoff` rebuilds every level to GDS and runs the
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
| `doc/design_review.rst` | review findings and the tests that cover them |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | Python reference model and the generator of `tests/cases/` |
| `tb/` | top-level self-checking testbench and the SRAM models |
| `constraints/` | SDC for `func` and `shift` at both levels |
| `flow/` | Yosys and OpenROAD stage scripts |
| `signoff/` | sign-off configurations, locked limits, pending list |
| `scripts/` | the project's own checks |
| `runs/` | run records and layout pictures |
