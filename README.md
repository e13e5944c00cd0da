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

**Status: not signed off.** Both levels are synthesized and placed at full size
with every unit and all 12 SRAMs. Scan stitching, clock trees, routing, GDS and
the full sign-off runs are the next pass. The open items are in
`signoff/pending`.

## Targets and results

Figures are from the runs named; placed timing is at SS with the SDC's
derates and uncertainty, ideal clocks and placement parasitics, and rests on
the typical-only SRAM views, so it is an estimate.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock at SS, setup | 1.0 GHz, WNS >= 0 | partition +140.2 ps, top +90.2 ps (placed, ideal clocks) | `runs/placement_trial.rst` |
| Hold at FF | WNS >= 0 | not run (no clock tree yet) | |
| Throughput | 64 samples a cycle over four channels | 64 | bench `test=workload` |
| Latency, pin to `trg_valid` | at most 24 cycles | 20 | bench `test=latency` |
| Partition outline | about 4:1, 54% start | 148.88 x 39.96 um (3.7:1), 55.2% with scan room | `runs/placement_trial.rst` |
| Top die | about 720 to 740 x 55 um | 723.17 x 53.46 um | `runs/placement_trial.rst` |
| Channels between partitions | at most 12 um | 8.66 um | `scripts/check_floorplan.py` |
| SLVT share | at most 25% of cells | 0.0% | `runs/placement_trial.rst` |
| Cells as placed | about 97,000 and 12 SRAMs | 77,648 and 12 SRAMs | `runs/placement_trial.rst` |
| Static IR drop | 1% partition, 2% top | not run | |
| Mutants | 26 of 30, 14 of 20 | 17 of 30, 14 of 20 | `signoff run --only mutants` |

## Running it

The test command is `bash .ci/run` (also `make ci`). It runs the sign-off
checks `lock`, `design`, `bench` and `mutants` on the top, the partition flow
through global placement, `signoff run --early` on both levels and the
floorplan check, in about 10 minutes on 15 cores.

- `make` builds both levels through placement, with the partition's abstract
  and timing views; `make vectors` regenerates the bench vectors from the
  reference model.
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
