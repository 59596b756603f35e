# Nyasa-AOC wavefront reconstructor

Nyasa-AOC is the correction engine of a Shack-Hartmann adaptive optics loop for
a retinal imaging scanner. It takes the centroids of a 16 x 16 lenslet grid,
applies the pupil registration shift and map, forms slopes against reference
centroids, multiplies them by a 96 x 256 reconstruction matrix in eight MAC
lanes, and streams 96 scaled and clamped mirror commands on the pixel clock.
An AHB-Lite slave loads the matrix, references, map and registers, a March C-
engine tests the fifteen SRAM macros, and an IEEE 1149.1 TAP runs the test and
reads the results. It is built flat in IHP SG13G2 at 120 MHz with
OpenROAD-flow-scripts.

![Routed layout](runs/layout.png)

The picture is the GDS of release 1.0 (twelve 512 x 64 banks in four rows
with the eight lanes in the two channels between them, the map, references
and command memory along the south edge, and the TopMetal1 and TopMetal2
grid over all).

## Release 1.0

Release 1.0 is built from commit 63696dd. Its figures come from one `make
signoff NUM_CORES=10` in a fresh clone of that commit with an empty `build/`: the
flow to GDS, two ECO rounds, the sign-off command against the release bars,
the project's own checks and the hand-off views, in one run that ended with
SIGNOFF PASS and every own check passing (`runs/release_1_0.rst`). Later
commits change records and documents, and df3bd27 moves the steps that the
two gate-level scripts share into `tests/gatesim/common.sh` without changing
what they check (rerun on run E's database, all passing).

## Targets and results

The table gives each target of the specification against the figure that
release 1.0's run measured, unless another run is named. Commits are those
of this repository.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, slow corner with OCV | 8.333 ns, WNS >= 0 | +0.117 ns in `func` and `bist` (+1.047 ns in `shift` and `capture`) | release 1.0, 63696dd |
| Hold, every mode and corner | WNS >= 0 | +0.033 ns at fast in `shift` and `capture` (+0.059 ns in `func` and `bist`) | release 1.0, 63696dd |
| Recovery, removal, output setup and hold in every mode | WNS >= 0 | met | release 1.0, 63696dd |
| Pixel clock, TCK | 20 ns, 50 ns | met | release 1.0, 63696dd |
| Loop latency | <= 150 cycles | 114 cycles | bench `test=workload`, release 1.0 |
| Commit period, back-to-back frames | <= 3,222 cycles at 8 lanes | 3,178 cycles | bench `test=workload`, release 1.0 |
| Cells (specification's estimate) | about 31,000 | 38,284 without ABC buffers (47,674 with the 9,390 ABC buffers that the floorplan removes) | synthesis, release 1.0 |
| Outline | 1.6:1 from 53%, die 5.00 to 5.15 mm2 | core 2,839.20 x 1,776.60 um, 52.9%, die 5.138 mm2 | release 1.0, 63696dd |
| Macro clock pins | within 0.3 ns after the register mean | 0.23 ns before to 0.20 ns after, slow corner | release 1.0, `flow/check_layout.tcl` |
| Scan chains | 8, within one flop | 8 chains of 1,163 registers, 4 lockup latches; every chain shifts as listed on the routed netlist, without delays and with typical routed delays | release 1.0, `tests/gatesim` |
| BIST of all macros | within 50,000 cycles | 5,406 cycles on the routed netlist, every macro passes; a stuck cell in a macro of each type is reported at its word; without delays and with typical routed delays | release 1.0, `tests/gatesim` |
| Bench, coverage, mutants | pass, 90%, 85% and 70% | 17 of 17 bench items; coverage and both mutant bars pass (survivors argued in `runs/bench_and_mutants.rst`) | release 1.0, 63696dd |
| Clock-pin slew, port skew | 150 ps; 0.5, 0.6 and 1.5 ns | 40 ps; worst port skew 0.32 ns | release 1.0, 63696dd |
| Slew, capacitance, fanout | Liberty's limits | met at every corner | release 1.0, 63696dd |
| Port buffers | every signal port | met | release 1.0, 63696dd |
| Hold buffers | < 10% of cell area | 2.88% | release 1.0, `flow/check_layout.tcl` |
| TopMetal2 spacing | 5 um beside lines over 5 um wide | closest run 40 um | release 1.0, `flow/check_layout.tcl` |
| Routing, antennas, LVS, equivalence | clean | pass | release 1.0, 63696dd |
| Static IR drop | <= 1.6% at the heavier workload | 0.44% (5.2 mV) at all-bank BIST, 97.3 mW | release 1.0, 63696dd |
| Crossings | every crossing a listed scheme | met | release 1.0, 63696dd |
| DRC | clean | no marker in the kit's main rules (release run) or its extra rules (`--only drc` on the identical layout of the fe920d1 clean run); density not checked | release 1.0, 63696dd |
| Goals, record | die area, bench figures; within 2% of `runs/signoff.csv` | all four goals pass; every recorded figure within 2% of run E's record | release 1.0, 63696dd |

## Status

Release 1.0 is signed off. `signoff run --release` gave SIGNOFF PASS on
the database that `make signoff` built from a clean checkout of 63696dd,
with every check that applies passing in `func`, `shift`, `capture` and
`bist` at every corner (30 passed; frozen, rebuilt, levels and faults do
not apply), and `signoff/pending` is empty. The project's own checks
passed on the same database: the four-state reset simulation, the layout
targets, scan shift and BIST on the routed netlist without delays (Icarus
and Verilator) and with typical-corner routed delays (Icarus with SDF), and
BIST with one stuck cell in a macro of each type, each reported through
the TAP at its own word. The release run's sign-off leaves out the kit's
extra DRC rules, as sign-off does for a release of this size, so they were
run on their own on the identical layout of the first clean run (fe920d1), and found
no marker (`runs/release_1_0.rst`).

The record in `runs/signoff.csv` is run E's (`runs/closure_pass.rst`),
which was signed off with the extra rules included; the release run's
figures lie within 2% of it, as its record check requires. The flow is
repeatable at a fixed thread count: two clean runs at `NUM_CORES=10`
gave the same routed netlist and DEF.

Open, and written down in `doc/integration.rst` section 8:

- The macros are not held off in test mode, so scan shift and capture read
  and write them at random, and the pattern generator must take their
  outputs as unknown. The RTL has no gate for it; fixing it is an RTL
  change after release 1.0.
- No scan patterns were generated and no fault coverage was measured.
- The hand-off views were not checked against the layout or against flat
  timing by any tool, electromigration was not checked, and the gate-level
  runs with delays leave out timing checks and some wire delays.

The RTL is frozen at commit 583a99c with `LANES` = 8, the count whose trial
synthesis lay nearest the estimate of 31,000 cells; it is set once in
`rtl/nyasa_aoc_pkg.sv`. The synthesized netlist has 38,284 cells and
733,725 um2 without the ABC buffers (9,304 registers), and the fifteen
macros 1,936,365 um2. At 53% starting utilization and 1.6:1 they give a core
of 2,839.20 x 1,776.60 um and a die of 2,859.36 x 1,796.76 um (5.138 mm2).
After routing and both ECO rounds the standard cells take 1,118,634 um2.

## Tools

The project needs the installed `signoff` command (the sign-off checks),
OpenROAD-flow-scripts with the IHP SG13G2 platform, Yosys with `read_slang`,
Verilator, Icarus Verilog, Perl (for the SDF of the runs with delays) and
KLayout's Python module (for the picture).

## Use

| Command | What it does |
|---|---|
| `bash .ci/run` | the CI test: `make ci` |
| `make bench` | every bench run on the RTL, as sign-off builds it |
| `make ci` | bench, coverage and mutants, the four-state reset simulation, the flow through placement with its checks, and `signoff run --early` on the placed database |
| `make place`, `make report-place` | the flow through detailed placement, and its timing, channel density and picture |
| `make grt`, `make route`, `make finish` | the flow through global route, detailed route, and the final database and GDS |
| `make signoff` | the flow to GDS, ECO round 1 on the flow's extraction and round 2 on sign-off's, the full sign-off run with `--release` (`SIGNOFF_MODE=--record` writes `runs/signoff.csv` instead), the project's own checks, and the hand-off views |
| `make reset-sim`, `make check-layout`, `make gatesim-layout`, `make gatesim-faults`, `make gatesim-timing` | the own checks: four-state reset simulation, layout targets, scan shift and BIST on the routed netlist, BIST with a stuck cell in a macro of each type, and those three runs again with typical-corner routed delays |
| `make eco` | the ECO round on the routed database, with the flow's extraction or `ECO_SPEF=DIR` |
| `make views`, `make picture` | the hand-off views in `build/views` (GDS, LEF, netlist, chain file, and SPEF and Liberty for each corner, SDC for each mode); the GDS picture |

## Documents

- `doc/specification.rst`: the design, its pipeline, clocking, floorplan and power.
- `doc/interface.rst`: ports, registers, protocols, the BIST test program, TAP instructions and scan protocol.
- `doc/integration.rst`: pins, supply points, budgets, modes, hand-off views and what was not checked.
- `doc/design_review.rst`: review findings and the runs that cover them.
- `runs/README.rst`: the run table and records.
