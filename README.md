# Nyasa-AOC wavefront reconstructor

Nyasa-AOC is the correction engine of a Shack-Hartmann adaptive optics loop for
a retinal imaging scanner. It takes the centroids of a 16 x 16 lenslet grid,
applies the pupil registration shift and map, forms slopes against reference
centroids, multiplies them by a 96 x 256 reconstruction matrix in twelve MAC
lanes, and streams 96 scaled and clamped mirror commands on the pixel clock.
An AHB-Lite slave loads the matrix, references, map and registers, a March C-
engine tests the fifteen SRAM macros, and an IEEE 1149.1 TAP runs the test and
reads the results. It is built flat in IHP SG13G2 at 120 MHz with
OpenROAD-flow-scripts.

![Placed layout](runs/first_place.png)

The picture is the first placement of the full RTL (twelve 512 x 64 banks in
the north with the lanes in the two channels between them, the map, references
and command memory along the south edge).

## Targets and results

The table gives each target of the specification against the latest measured
figure, with the run that gave it. Commits are those of this repository.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, slow corner with OCV | 8.333 ns, WNS >= 0 | +0.22 ns after placement, ideal clocks (`func` and `bist`) | `runs/hrdata_register.rst`, 379ab93 |
| Pixel clock, TCK | 20 ns, 50 ns | met after placement | `runs/hrdata_register.rst`, 379ab93 |
| Loop latency | <= 150 cycles | 113 cycles | bench `test=workload`, 2676547 |
| Commit period, back-to-back frames | <= 2,198 cycles | 2,134 cycles | bench `test=workload`, 2676547 |
| Cells (specification's ceiling) | about 31,000 (62,000) | 44,551 without ABC buffers | `runs/first_synthesis.rst`, 11447fb |
| Outline | 1.6:1 from 53% | core 2,886.72 x 1,803.06 um | `runs/first_synthesis.rst`, 11447fb |
| Scan chains | 8, within one flop | 1,227 to 1,228 flops, 4 lockup latches | `runs/first_place.rst`, 11447fb |
| BIST of all macros | within 50,000 cycles | three runs and readouts in 20,428 cycles (RTL) | bench `test=bist`, 2676547 |
| Bench, coverage, mutants | pass, 90%, 85% and 70% | 11 of 11 runs; 98.7% lines, 97.6% branches; 27 of 30 and 17 of 20 | `make ci-bench`, 2676547 |
| Timing in `shift`, `capture` | WNS >= 0 | +0.57 ns, +0.10 ns after placement, ideal clocks | `runs/hrdata_register.rst`, 379ab93 |
| Routing | no overflow | 136 gcells over after the clock tree, stopped | `runs/cts_route_trial.rst`, 2676547 |
| Static IR drop | <= 1.6% at the workload | not run | |
| Hold buffers | < 10% of cell area | +1.1% of area under the flow SDC after the tree | `runs/cts_route_trial.rst`, 2676547 |
| DRC, LVS, antennas | clean | not run | |

## Status

The design is not signed off. The RTL, its specification and the bench are
complete, and the design is placed on the planned floorplan with setup met in
all four modes at the slow corner (ideal clocks, before the tree). Closed so far: the latency and throughput goals on the RTL, the
bench, coverage and mutant bars, and the floorplan, pin and scan-chain targets
at placement. Open: global routing after the clock tree, which does not yet
converge (`runs/cts_route_trial.rst`), detailed routing, every sign-off timing mode, power and IR drop, DRC and LVS, the
gate-level and scan simulations, and the items in `signoff/pending` and
`tb/pending`.

`LANES` is 12. A trial synthesis at 8 lanes gave 31,853 cells against 38,811
at 12 with the same script, so 8 lies nearer the estimate of 31,000. At 8
lanes a frame needs 3,072 cycles of lane work, which cannot meet the
specification's commit period of 2,198 cycles, so 12 is built.

## Tools

The project needs the installed `signoff` command (the sign-off checks),
OpenROAD-flow-scripts with the IHP SG13G2 platform, Yosys with `read_slang`,
Verilator and Icarus Verilog.

## Use

| Command | What it does |
|---|---|
| `bash .ci/run` | the CI test: `make ci` |
| `make bench` | every bench run on the RTL, as sign-off builds it |
| `make ci` | bench, coverage and mutants, the flow through placement with its checks, and `signoff run --early` on the placed database |
| `make place`, `make report-place` | the flow through detailed placement, and its timing, channel density and picture |
| `make signoff` | the flow to GDS and the full sign-off run |

## Documents

- `doc/specification.rst`: the design, its pipeline, clocking, floorplan and power.
- `doc/interface.rst`: ports, registers, protocols, TAP instructions and scan protocol.
- `doc/design_review.rst`: review findings and the runs that cover them.
- `runs/README.rst`: the run table and records.
