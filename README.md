# Edelény-TRIG

Edelény-TRIG is the adaptive-threshold edge trigger of a four-channel 16 GS/s
oscilloscope acquisition ASIC, in ASAP7 at 1.0 GHz. Each of four channel
partitions (`trig_channel`) takes 16 12-bit samples a cycle, sets a hysteresis
band from the top and base levels of a 256-bin histogram in two SRAM banks,
and interpolates the first two crossings of each slope in every cycle to 1/256
sample. The spine in the top level (`trig_top`) merges the four channels'
records in time order, qualifies them by slope, coincidence, A-then-B sequence
and holdoff, and sends at most one 64-bit trigger event a cycle. A 16-bit
register ring on its own 100 MHz clock carries configuration and readback.

![Routed top level: u_ch0, u_ch1, spine, u_ch2 and u_ch3 (mirrored) from west to east](runs/trig_top_routed.png)

## Status

**Release 1.6** (`217d933`, [runs/release_1_6.rst](runs/release_1_6.rst))
is release 1.5 with one change to the top's flow: its final stage reads the
routed ECO, which repairs setup at SS on the extracted wires to 45 ps (the
project's +37.7 ps and 7 ps for the changed nets' new wires) and hold at both
corners. RTL, constraints and the partition's flow are release 1.5's: a base
for metal-only ECOs, with single-shot arming in the RTL, every field of a
spine register write first acting on the slot after its landing (the
interface note, Single-shot arming and Spine registers), and spare cells in
both levels in clusters of instances named `spare_<cluster>_<cell>` that
`flow/openroad/spares.tcl` places and `scripts/spare_cells.py` measures. A
trial metal-only ECO (`make spare-trial`) uses spares alone. The run
of record, `make -j 2 signoff THREADS=8` from a clean checkout at `217d933`,
gave `SIGNOFF PASS trig_channel: 29 passed` and
`SIGNOFF OPEN trig_top (not signed off): 29 passed; open: mutants`; the top's
setup at SS is +45.1 ps (release 1.5: +36.2 ps) and its hold at FF +5.3 ps.
The own checks pass (four-state reset, flat timing, view check, scan shift,
chain and spare checks), and `make hold-report` passes
every bound, the top's setup at +45.1 ps against its +37.7 ps. The design is not signed off
while the top's mutant check keeps its `tool:` row open in `signoff/pending`,
as in every release (only release 1.2's sign-off runs set its survivor aside
and passed).

## Releases

| Release | Commit | Change | Verdicts | Run record |
|---|---|---|---|---|
| 1.0 | `f8b6564` | first full sign-off of both levels | partition PASS 29, top FAIL on mutants (tool row), view check FAIL | [runs/release_1_0.rst](runs/release_1_0.rst) |
| 1.1 | `e27503d` | partition timing model for both modes | partition PASS 29, top OPEN on mutants (tool row), view check PASS | [runs/model_run.rst](runs/model_run.rst) |
| 1.2 | `ebe1825` | top's hold buffers removed at their cause | partition PASS 29, top PASS 30 with survivor #31 set aside | [runs/hold_run.rst](runs/hold_run.rst) |
| 1.3 | `c0953f9` | partition's hold buffers removed at their cause, top setup won back | partition PASS 29, top OPEN on mutants (tool row) | [runs/release_1_3.rst](runs/release_1_3.rst) |
| 1.4 | `8969b49` | single-shot arming as the functional ECO `eco1` on release 1.3's top | partition PASS 29, top and `trig_top_eco1` OPEN on mutants (tool row) | [runs/eco1.rst](runs/eco1.rst) |
| 1.5 | `5ed3b6d` | arming in the RTL, a write's fields on one slot, spare cells in both levels | partition PASS 29, top OPEN on mutants (tool row) after `--record`; `--release`: partition PASS 29, top FAIL on mutants (tool row); top setup 1.5 ps under its own bound | [runs/release_1_5.rst](runs/release_1_5.rst) |
| 1.6 | `217d933` | the top's final stage reads its routed ECO, setup repaired to 45 ps at SS | partition PASS 29, top OPEN on mutants (tool row); `--release`: partition PASS 29, top FAIL on mutants (tool row); top setup +45.1 ps, its own bound met | [runs/release_1_6.rst](runs/release_1_6.rst) |

Each release builds from its commit with `make signoff`. Release 1.4's ECO
files (its patch, edit, route and check scripts, and
`signoff/trig_top_eco1.toml`) stay in the tree outside `make` and CI, and
run at `bd80f5b`, where `make signoff` builds release 1.3's levels and the
ECO on them ([eco/README.rst](eco/README.rst)). The RTL was frozen at
`be4d6ad`; its changes since are release 1.5's roll-in of the single-shot
arming and the mend of the slot at which a spine write acts (`5ed3b6d`).
Release 1.6 changes the top's flow alone.

## Targets and results

Every figure is from release 1.6's run of record (`release_1_6`). Timing is
with extracted parasitics and 5% OCV. Paths through the SRAMs rest on
typical-only views, so their figures are estimates.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 1.0 GHz, WNS >= 0, partition at least +105.4 ps, top at least +37.7 ps (release 1.3's less 5 ps) | partition +112.0 ps; top +45.1 ps; flat +45 ps | `release_1_6` |
| Hold at FF (and SS, TT) | WNS >= 0 | partition +4.9 ps, +20.7 ps at SS, +12.4 ps at TT; top +5.3 ps, +18.2 ps at SS, +10.6 ps at TT; flat +5 ps (+18 ps at SS) | `release_1_6` |
| Scan shift mode at 100 MHz | WNS >= 0 | partition +3,740.1 ps setup, +4.9 ps hold; top +5,426.6 ps, +5.3 ps; flat +5,436 ps, +5 ps | `release_1_6` |
| Hold buffers | partition at most 1,383 an instance, top at most 517 (release 1.3's plus 10%), at most 10% of scan hops with one | partition 1,215 (954 at the tree, 259 at global route, 2 in the ECO), 28 of 3,127 hops (0.9%); top 430 (197, 225, 8), 16 of 4,043 hops (0.4%) | `release_1_6` |
| Spare cells | every register within 20 um of a whole cluster (the top's event stage and holdoff registers within 10 um), about 1% to 2% of the level's own cells | partition 336 in 21 clusters, 2.05% of 16,424, farthest register 18.25 um; top 688 in 68 clusters, 2.96% of 23,267 (above 2.5% for the event lines' cover, the reason in its settings), farthest register 18.52 um, farthest event stage or holdoff register 8.37 um; `SPARES PASS` at both levels | `release_1_6` |
| Pins | partition's outline, pins, pin order, obstructions and budget, and the top's pins, unchanged | `make pin-check` against release 1.3's abstracts rebuilt at `c0953f9` (the partition's final one, byte-identical; the top's at its power grid stage): pins, outlines and obstructions unchanged, pin order unchanged at both levels; the top's abstract byte-identical to release 1.5's | `release_1_6` |
| Trial metal-only ECO | routes with 0 violations and no local repair, `frozen` with `base_layers` kept and `equiv` pass | partition: 11 nets changed, route 48, 6, 8, 0 violations, `frozen` and `equiv` pass, setup +112.0 ps, hold +5.5 ps; top, on the routed ECO's database: 12 nets changed, route 35, 22, 0, `frozen` and `equiv` pass, setup +45.1 ps, hold +5.3 ps; no local repair at either, stitched spare flop's shift hold +15.1 ps or more | `release_1_6` |
| Throughput | 64 samples a cycle over four channels | 64 (top bench), 16 a channel (partition bench) | `release_1_6` |
| Latency, pin to `trg_valid` | at most 24 cycles | 20 cycles (14 to the record port) | `release_1_6` |
| Outline | partition about 4:1 at 54% start, top die about 720 to 740 x 55 um | partition 149.526 x 39.96 um, 61.0% routed; top 723.168 x 54.54 um (39,441.6 um2, at the locked 39,442) | `release_1_6` |
| Channels between partitions | at most 12 um | 8.63 um (`scripts/check_floorplan.py` on the final top) | `release_1_6` |
| SLVT share | at most 25% of cells | partition 0.6%, top 0.5% after the tree's repair (`4_2_repair.log`), 0.74% in its final netlist (177 of 23,955 cells) | `release_1_6` |
| Cells | about 97,000 and 12 SRAMs, spares apart | 88,963 placed without spares (23,267 in the top, 16,424 in each partition; 91.7% of the estimate), 2,032 spares, 12 SRAMs | `release_1_6` |
| Static IR drop | 1% partition, 2% top | partition 0.53%; top 1.31% | `release_1_6` |
| Clock slew at TT | 60 ps | partition 25.5 ps, top 25.3 ps | `release_1_6` |
| Clock skew, insertion | about 25 ps of the common mean | top 554.0 ps at SS, skew 31.3 ps, port skew 14.3 ps; level means at SS 533 to 554 ps (the spine 554), at FF 319 to 326 ps | `release_1_6` |
| Signal slew, capacitance | Liberty limits | both levels clean (`electrical`) | `release_1_6` |
| Power (TT, workload) | | top 122.0 mW, each partition 28.3 mW | `release_1_6` |
| Mutants | 85% of 30, 70% of 20 (control) | partition 28 of 30, 18 of 20; top 25 of 30 with survivor #31 neither set aside nor proved (open, the `tool:` row), 17 of 20 | `release_1_6` |
| Coverage | 90% lines and branches | partition bench 100%, 100%; top bench 98.5%, 95.5% | `release_1_6` |
| DRC, LVS, router | clean | both levels 0 beyond the stock markers, LVS pass, 0 router violations | `release_1_6` |
| Boundary ports, flat timing | positive in all four instances, both modes | every port positive; smallest `rec_data` hold at FF +16 ps (`u_ch1`), `smp_data` +26 ps; `rst_n` setup +111 ps ([runs/boundary_release_1_6.rst](runs/boundary_release_1_6.rst)) | `release_1_6` |
| Partition model against flat timing | within 2 ps at every boundary path, both modes | `VIEW CHECK PASS`, at most +1.0 ps ([runs/view_check_1_6.rst](runs/view_check_1_6.rst)) | `release_1_6` |

## Open items

Every row of `signoff/pending`:

| Key | Figure | Cause |
|---|---|---|
| `trig_top:mutants:all` | 25 of 30 (83.3%) against 85%, #31 neither set aside nor proved, in release 1.6's run of record's sign-off and its `--record` and `--release` runs, and alone at `d7123b8` | tool: the check sets #31, which changes no output, aside in some runs and not in others on the same design and draw (26 of 30 only in release 1.2's runs). #1, #16, #25 and #28 lie in logic that no sequence at the top's ports reaches, also with the five `clk` reset synchronizers released an edge apart, which rests on reading the RTL ([runs/mutants.rst](runs/mutants.rst)) |

Weaknesses found and not yet removed (with their design review rows):

- The view check reads pin slack, which differs from the worst path behind
  some pins and overstates the model's pessimism there by up to 60 ps (C17).
- The partitions' trunks read 10% fast at the tree stage and 12% slow at global
  route, whose delay cells at the sample pins may not all be needed (C21).
- The partitions' outputs and the spine share no clock buffer below `clk`, so
  the derates leave about 30 ps on those hold checks, met by hold cells (C22).
- In the partition, hold cells remain between the lane datapath's clock gates
  (C27) and at SRAM inputs, whose clock shares no buffer with the writers (C26).
- The partition's global route repairs hold with 10 ps of margin, because it
  reads hold 3.8 to 5.0 ps better than the routed wires.
- In release 1.3's second clean run the partition's routed ECO left 16
  violations around its HB4 cells for a reason not yet read (C33).
- That survivors #1, #16, #25 and #28 of the top's mutant check stay
  unreachable when the five `clk` reset synchronizers release an edge apart
  rests on reading the RTL; no simulation with skewed releases was run, and
  the random drive of 1.8 million cycles that found no waiting head was a
  scratch run whose script is not in the tree
  ([runs/mutants.rst](runs/mutants.rst)).
- The own reset check sees the reset of `armed_before_q` only by reading the
  flop, since no port shows it.
- The top's global route read setup 13 ps worse in release 1.5's run of
  record than in the run at `571e755` on the same partition views (+45.1
  against +58.0 ps), whose spine lacked the twelve new flops, and its routed
  database +36.2 ps at SS, 6.5 ps below release 1.3 on the same event stage
  path. The whole placement differs, and the loss has not been read beyond
  that path's two repeaters; since release 1.6 the routed ECO makes up for it
  with five resized cells, not at its cause.

## Hand-off views

`make views` writes each level's views from its routed database into
`build/views/LEVEL` (none is committed); [doc/integration.rst](doc/integration.rst)
describes them. Sizes in the run of record:

| View | `trig_channel` | `trig_top` |
|---|---|---|
| GDS | `trig_channel.gds`, 26.2 MB | `trig_top.gds`, 87.2 MB |
| LEF abstract | `trig_channel.lef`, 49 kB | `trig_top.lef`, 154 kB |
| Liberty SS, TT, FF | `trig_channel_{SS,TT,FF}.lib`, 2.37 to 2.40 MB, both modes | `trig_top_{SS,TT,FF}.lib`, 584 to 585 kB |
| Netlist, SPEF (one corner in ASAP7) | 4.9 MB, 25.8 MB | 17.2 MB, 52.7 MB |
| SDC `func`, `shift` | 147 kB, 140 kB | 438 kB, 460 kB |
| Pin order | `doc/pin_order_trig_channel.csv` | `doc/pin_order_trig_top.csv` |

## How to run

Tools: the `signoff` command (the project's sign-off), Yosys with `read_slang`,
OpenROAD and OpenSTA, Verilator 5, Icarus Verilog 13, KLayout, Python 3.11,
Xvfb (`xvfb-run`, for `make pictures`) and ASAP7 from OpenROAD-flow-scripts in
`$FLOW_HOME` (none of it copied here).
Only SIGNOFF PASS at every level, with the own checks passing, signs the
design off. A pending row marked `tool:` is a fault of the command itself.

The test command is `bash .ci/run` (also `make ci`), about 7 minutes (388 s at `1ecbb69` on 15 cores, alone).
It runs `lock`, `design`, `bench`, `coverage` and `mutants` on the top, the
partition's flow through global placement, `signoff run --early` on both
levels, the floorplan, scan and spare checks and the tests in `tests/`.

- `make signoff` rebuilds every level to GDS and the hand-off views, runs
  `signoff` on each level, then `make own-checks` (four-state reset, flat
  timing, view check, scan shift, chain and spare checks). The top's final
  stage reads its routed ECO (`make top-eco` stops there). The run of record
  took 140 minutes on 15 cores (`make -j 2 signoff THREADS=8`).
- `make spare-trial` makes and checks the trial metal-only ECO in build
  folders of its own (not a hand-off view).
- `make hold-report` counts hold buffers by stage, and scan hops with one,
  against the targets, and checks both levels' setup bounds.
- `make pin-check LEF_BEFORE=path TOP_LEF_BEFORE=path` compares both levels'
  abstracts and pin order with released ones.
- `make views` writes the hand-off views, `make vectors` the bench vectors
  from the reference model, `make pictures` the layout pictures in `runs/`.
- Release 1.4's ECO `eco1` runs at `bd80f5b` ([eco/README.rst](eco/README.rst));
  its files stay here outside `make` and CI.

Sources are in `rtl/`, `model/`, `tb/`, `constraints/`, `flow/`, `signoff/`
and `scripts/` (own checks); `eco/` holds release 1.4's ECO, outside `make`.
`build/` holds every result and is not committed.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, floorplans, budgets, clocks
- [doc/interface.rst](doc/interface.rst): ports, formats and registers
- [doc/integration.rst](doc/integration.rst): what the chip's top level needs
- [doc/design_review.rst](doc/design_review.rst): review findings and tests
- [runs/README.rst](runs/README.rst): the table of runs and their records
