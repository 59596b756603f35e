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

The picture is the routed GDS of run E after its second ECO round (twelve
512 x 64 banks in four rows with the eight lanes in the two channels between
them, the map, references and command memory along the south edge, and the
TopMetal1 and TopMetal2 grid over all).

## Targets and results

The table gives each target of the specification against the latest measured
figure, with the run that gave it. Commits are those of this repository. Run
E is the 8-lane design (RTL of 583a99c) rebuilt from placement with the flow
of c1bb9c3 and taken through two ECO rounds (3086e34, then 9656a60) on the
routed database; its full sign-off is `build/signoff/fullE2`, and
`runs/closure_pass.rst` records it against run D (`runs/eight_lane_pass.rst`).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, slow corner with OCV | 8.333 ns, WNS >= 0 | +0.032 ns in `func` and `bist` (+0.201 ns in `shift` and `capture`) | run E, ECO round 2, 9656a60 |
| Hold, every mode and corner | WNS >= 0 | +0.010 ns at fast in `shift` and `capture` (+0.060 ns in `func` and `bist`) | run E, ECO round 2, 9656a60 |
| Recovery, removal, output setup and hold in every mode | WNS >= 0 | met | run E, ECO round 2, 9656a60 |
| Pixel clock, TCK | 20 ns, 50 ns | met | run E, ECO round 2, 9656a60 |
| Loop latency | <= 150 cycles | 114 cycles | bench `test=workload`, 583a99c |
| Commit period, back-to-back frames | <= 3,222 cycles at 8 lanes | 3,178 cycles | bench `test=workload`, 583a99c |
| Cells (specification's estimate) | about 31,000 | 38,284 without ABC buffers (47,674 with the 9,390 ABC buffers that the floorplan removes) | synthesis, 583a99c |
| Outline | 1.6:1 from 53%, die 5.00 to 5.15 mm2 | core 2,839.20 x 1,776.60 um, 52.9%, die 5.138 mm2 | run E, 583a99c |
| Macro clock pins | within 0.3 ns after the register mean | 0.36 ns before to 0.18 ns after (run D: up to 1.13 ns after) | run E, c1bb9c3 |
| Scan chains | 8, within one flop | 8 chains of 1,163 registers, 4 lockup latches; all shift as listed on the routed netlist | run E, ECO round 2, `tests/gatesim` |
| BIST of all macros | within 50,000 cycles | 5,406 cycles on the routed netlist, every macro passes | run E, ECO round 2, `tests/gatesim` |
| Bench, coverage, mutants | pass, 90%, 85% and 70% | 17 of 17 bench items; coverage and both mutant bars pass (survivors argued in `runs/bench_and_mutants.rst`) | run E, ECO round 2, 9656a60 |
| Clock-pin slew, port skew | 150 ps; 0.5, 0.6 and 1.5 ns | 42 ps; worst port skew 0.27 ns (`clk`) | run E, ECO round 2, 9656a60 |
| Slew, capacitance, fanout | Liberty's limits | met at every corner | run E, ECO round 2, 9656a60 |
| Port buffers | every signal port | met (six scan ports buffered by the ECO) | run E, ECO round 2, 9656a60 |
| Hold buffers | < 10% of cell area | 3.13% | run E, ECO round 2, `flow/check_layout.tcl` |
| TopMetal2 spacing | 5 um beside lines over 5 um wide | closest run 40 um | run E, ECO round 2, `flow/check_layout.tcl` |
| Routing, antennas, LVS, equivalence | clean | pass | run E, ECO round 2, 9656a60 |
| Static IR drop | <= 1.6% at the heavier workload | 0.43% (5.2 mV) at all-bank BIST, 96.8 mW | run E, ECO round 2, 9656a60 |
| Crossings | every crossing a listed scheme | met | run E, ECO round 2, 9656a60 |
| DRC | clean | no marker in any rule group of the kit's deck (density not checked) | run E, ECO round 2, 9656a60 |
| Goals | die area, bench figures | all four pass | run E, ECO round 2, 9656a60 |

## Status

The design is signed off: `signoff run` gave SIGNOFF PASS on run E after
its second ECO round, with every check that applies passing in `func`,
`shift`, `capture` and `bist` at every corner (29 passed; frozen, rebuilt,
levels, faults and record do not apply), and `signoff/pending` is empty.
The project's own checks passed on the same database: layout targets, scan
shift and BIST on the routed netlist, and the four-state reset simulation.

What closed it against run D: the tree builder's delay-buffer chains are
gathered at their heads, so no macro clock crosses a bank row (bank 3's
`A_CLK` went from 1.13 ns after the register mean to 0.36 ns before it);
clock buffers over the fanout limit are cloned; repair runs again after the
antenna diodes and with margins for the slow corner's capacitance scale;
the stitch keeps synchronizer first stages away from lockup latches; and
the scripted ECO stage buffers the scan ports, upsizes the drivers of slew
misses, adds a repeater at `tdo_en` and repairs hold on the extracted
layout (`runs/closure_pass.rst`).

Run E was built in steps (placement to GDS at c1bb9c3, ECO round 1 at
3086e34, round 2 at 9656a60), so one `make signoff NUM_CORES=6` was also run
on a fresh clone of 9656a60: it gave SIGNOFF PASS as well (28 passed, DRC
and LVS included; setup +0.117 ns, hold +0.033 ns), and the own checks
passed on its database. The lock check found no lock to compare the limits
against in that clone and did not apply (`runs/closure_pass.rst` section 7).

The RTL is frozen at commit 583a99c with `LANES` = 8, the count whose trial
synthesis lay nearest the estimate of 31,000 cells; it is set once in
`rtl/nyasa_aoc_pkg.sv`. The synthesized netlist has 38,284 cells and
733,725 um2 without the ABC buffers (9,304 registers), and the fifteen
macros 1,936,365 um2. At 53% starting utilization and 1.6:1 they give a core
of 2,839.20 x 1,776.60 um and a die of 2,859.36 x 1,796.76 um (5.138 mm2).
After routing and both ECO rounds the standard cells take 1,119,378 um2.

## Tools

The project needs the installed `signoff` command (the sign-off checks),
OpenROAD-flow-scripts with the IHP SG13G2 platform, Yosys with `read_slang`,
Verilator, Icarus Verilog and KLayout's Python module (for the picture).

## Use

| Command | What it does |
|---|---|
| `bash .ci/run` | the CI test: `make ci` |
| `make bench` | every bench run on the RTL, as sign-off builds it |
| `make ci` | bench, coverage and mutants, the four-state reset simulation, the flow through placement with its checks, and `signoff run --early` on the placed database |
| `make place`, `make report-place` | the flow through detailed placement, and its timing, channel density and picture |
| `make grt`, `make route`, `make finish` | the flow through global route, detailed route, and the final database and GDS |
| `make signoff` | the flow to GDS, ECO round 1 on the flow's extraction and round 2 on sign-off's, the full sign-off run with `--release --record`, the project's own checks, and the hand-off views |
| `make reset-sim`, `make check-layout`, `make gatesim-layout`, `make gatesim-faults` | the own checks: four-state reset simulation, layout targets, scan shift and BIST on the routed netlist, and BIST with a stuck cell in a macro of each type |
| `make eco` | the ECO round on the routed database, with the flow's extraction or `ECO_SPEF=DIR` |
| `make views`, `make picture` | the hand-off views in `build/views` (GDS, LEF, netlist, chain file, and SPEF and Liberty for each corner, SDC for each mode); the GDS picture |

## Documents

- `doc/specification.rst`: the design, its pipeline, clocking, floorplan and power.
- `doc/interface.rst`: ports, registers, protocols, the BIST test program, TAP instructions and scan protocol.
- `doc/integration.rst`: pins, supply points, budgets, modes, hand-off views and what was not checked.
- `doc/design_review.rst`: review findings and the runs that cover them.
- `runs/README.rst`: the run table and records.
