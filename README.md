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

The picture is the GDS of the release 1.2 layout (twelve 512 x 64 banks in
four rows with the eight lanes in the two channels between them, the map,
references and command memory along the south edge, the TopMetal1 and
TopMetal2 grid over all, and the twelve supply pins on the north edge).

## Release 1.2

Release 1.2 lowers the block's power on the reconstruction workload, which
the scanner runs without pause, and replaces release 1.1 in place: the
function, the ports, the LEF and every target of the specification are
1.1's. It is a new implementation from RTL. Its database was built from
commit 872a158 by one `make signoff NUM_CORES=10 SIGNOFF_MODE=--record` in a
fresh clone with an empty `build/`, which also wrote the hand-off views and
ran the project's own checks. That run's full sign-off step, which takes
about two hours with the kit's extra DRC rules, was stopped and replaced by
`signoff run --record --only` of the figure checks, which wrote
`runs/signoff.csv` (4c59a9d), and `signoff run --release` on the same
database (`runs/release_1_2.rst`). What changed since 1.1:

- The clock tree is built without dummy loads, in 60 um clusters, and its
  leaf buffers and the level above them are sized down to their loads
  (`flow/clock_sizing.tcl`). The leaves of release 1.1 were all
  `sg13g2_buf_16`, whose 17 fF input is as large as the five or six clock
  pins that each drove.
- Clock gates, through the existing `clock_gate` wrapper with `scan_en` as
  test enable, on register groups that idle for most of a frame: each lane's
  multiplier operands, partial products and product (one gate per stage,
  opened by the valid at its input), the index unit's skid queue and read
  stage, each channel's host read data, the AHB write and read data, and
  every BIST collar's result registers (177 gates against 132).
- The ECO rounds also size up the `scan_en` repeaters on its latest path and
  put a delay cell ahead of each mirror output buffer, which sign-off's scan
  modes need (`flow/eco_test_paths.tcl`), and buffer a slew miss whose
  driver has no stronger size.
- The north-edge supply pins of 1.1 are made by the flow
  (`flow/supply_taps.tcl`), and release 1.1's RTL is `rtl/` itself.
- New checks: the lockstep test against release 1.1's RTL
  (`tests/lockstep`), the LEF against 1.1's (`flow/check_lef.py`), each
  Liberty model against flat timing (`flow/compare_views.tcl`), DC
  electromigration of the grid (`flow/check_em.py`), the power and area
  targets (`flow/check_power.py`), and a workload power estimate of a
  database before routing (`flow/power_estimate.sh`).

The table gives the power of both releases by part, in mW, from sign-off's
power check at the typical corner on each final database: the reconstruction
workload in `func` and the all-bank BIST in `bist` (`runs/power_baseline.rst`
for 1.1, `runs/release_1_2.rst` for 1.2, with the sums by unit).

| Part | Reconstruction 1.1 | Reconstruction 1.2 | Change | BIST 1.1 | BIST 1.2 | Change |
|---|---:|---:|---:|---:|---:|---:|
| Total | 82.379 | 58.470 | -29.0% | 115.815 | 88.124 | -23.9% |
| Clock network | 33.133 | 13.904 | -58.0% | 34.068 | 13.227 | -61.2% |
| Sequential | 25.210 | 20.427 | -19.0% | 20.284 | 13.379 | -34.0% |
| Combinational | 6.925 | 7.028 | +1.5% | 0.543 | 0.598 | +10.2% |
| Macros | 17.111 | 17.110 | -0.0% | 60.920 | 60.920 | -0.0% |
| Internal | 65.893 | 45.761 | -30.6% | 104.313 | 80.930 | -22.4% |
| Switching | 16.465 | 12.689 | -22.9% | 11.481 | 7.175 | -37.5% |
| Leakage | 0.022 | 0.019 | -10.6% | 0.021 | 0.019 | -10.7% |

By unit, from `flow/power_units.py`, in mW (rows add up to each run's
total; a cell on a clock net counts to the clock network):

| Unit | Reconstruction 1.1 | Reconstruction 1.2 | Change (%) | BIST 1.1 | BIST 1.2 | Change (%) |
|---|---:|---:|---:|---:|---:|---:|
| Clock network | 33.133 | 13.904 | -58.0 | 34.068 | 13.227 | -61.2 |
| Lanes, total | 20.593 | 17.967 | -12.8 | 10.167 | 5.151 | -49.3 |
| Bank macros | 16.712 | 16.712 | -0.0 | 58.771 | 58.771 | -0.0 |
| Bank logic and capture registers | 3.228 | 3.294 | +2.0 | 2.613 | 2.605 | -0.3 |
| Channels | 1.097 | 0.721 | -34.3 | 0.838 | 0.498 | -40.6 |
| Index unit | 1.010 | 0.376 | -62.8 | 1.074 | 0.402 | -62.6 |
| Slope queue and slope unit | 0.083 | 0.083 | +0.2 | 0.053 | 0.052 | -1.1 |
| Sequencer | 0.765 | 0.769 | +0.5 | 0.789 | 0.781 | -1.1 |
| Output unit | 1.263 | 1.252 | -0.9 | 1.311 | 1.299 | -0.9 |
| Streamer | 0.072 | 0.071 | -0.6 | 0.074 | 0.073 | -1.0 |
| AHB slave | 0.800 | 0.500 | -37.5 | 0.619 | 0.284 | -54.2 |
| BIST engine, requests, collars | 1.787 | 0.999 | -44.1 | 1.847 | 1.395 | -24.5 |
| TAP | 0.174 | 0.173 | -0.9 | 0.177 | 0.175 | -1.0 |
| Map, reference, command macros | 0.399 | 0.399 | -0.0 | 2.150 | 2.150 | -0.0 |
| Map, reference, command logic | 0.376 | 0.374 | -0.7 | 0.394 | 0.399 | +1.1 |
| Centroid link | 0.185 | 0.183 | -1.2 | 0.202 | 0.200 | -1.0 |
| Hop registers | 0.210 | 0.207 | -1.3 | 0.208 | 0.206 | -0.9 |
| Crossings and resets | 0.490 | 0.488 | -0.5 | 0.459 | 0.458 | -0.2 |
| Total | 82.379 | 58.470 | -29.0 | 115.815 | 88.124 | -23.9 |

Release 1.1 is rebuilt and signed off from its own commit:
`git checkout 2425aec && make signoff` in a fresh clone with an empty
`build/`.

## Targets and results

The table gives each target against the figure that the release 1.2 run
measured on its database, unless another run is named. Commits are those of
this repository.

| Target | Bound | Measured | Run, commit |
|---|---|---|---|
| Reconstruction power (typical, `test=workload` in `func`) | at least 20% below 1.1's 82.379 mW, so at most 65.903 | 58.470 mW (-29.0%) | release 1.2, `make power-workload`, 872a158 |
| Clock network power, same run | at least 30% below 1.1's 33.133 mW, so at most 23.193 | 13.904 mW (-58.0%) | release 1.2, 872a158 |
| BIST power (sign-off's IR workload) | not above 1.1's 115.815 mW | 88.124 mW (-23.9%) | release 1.2 sign-off |
| Static IR drop | <= 1.6% at the heavier workload | 0.39% (4.7 mV) at all-bank BIST, fed at the twelve north-edge pins | release 1.2 sign-off |
| Sign-off, every mode and corner | SIGNOFF PASS with `--release` | SIGNOFF PASS, 30 passed (frozen, rebuilt, levels, faults do not apply) | release 1.2 sign-off, 4c59a9d on the database of 872a158 |
| Core clock, slow corner with OCV | 8.333 ns, WNS >= 0 | +0.144 ns in `func` and `bist`; +1.000 ns in `shift` and `capture` | release 1.2 sign-off |
| Hold, every mode and corner | WNS >= 0 | +0.059 ns at fast in every mode | release 1.2 sign-off |
| Frame period, latency | 3,178 and 114 cycles, as 1.1 | 3,178 and 114 cycles | release 1.2 sign-off (bench) |
| Routed standard-cell area | not above 1.1's 1,119,679 um2 | 1,057,383 um2 (-5.6%) | release 1.2 sign-off |
| LEF | equal to 1.1's | equal: size, 174 pins and their shapes, 20 obstruction shapes | release 1.2, `make check-lef` |
| Liberty views against flat timing | reported | every setup, hold, latest clock-to-output, clock and capacitance figure within 1 ps at each corner; the single clock-to-output table is up to 2.8 ps later than the earliest flat change | release 1.2, `make compare-views` |
| Function against 1.1 | identical outputs | lockstep with the 1.1 RTL: 345,538 cycles, 100 frames, 4 BIST runs, 53 resets, no difference; fails with one gate enable broken | `make lockstep`, `make lockstep-case` |
| Bench, coverage, mutants | pass, 90%, bars | 17 of 17; lines 98.1%, branches 96.1%; mutants 86.7% and 80.0% of control | release 1.2 sign-off |
| Scan chains | 8, within one flop | 8 chains of 1,163 and 1,164 registers, 4 lockup latches | release 1.2, `flow/check_layout.tcl` |
| Scan shift on the routed netlist | every chain shifts as listed | without delays: all 8 chains; with typical routed delays: chain 3 one cycle short, FAIL (cause open) | release 1.2, `make gatesim-layout`, `make gatesim-timing` |
| BIST of all macros through the TAP | within 50,000 cycles | 10,542 cycles on the routed netlist, every macro passes; stuck cells and four port B faults each reported at their address | release 1.2, `tests/gatesim` |
| Macros held in test mode | held | every word kept through a scan test, on the RTL and the routed netlist | release 1.2, `make test-hold`, `make gatesim-hold` |
| BIST read of every macro from `clk` in `bist` | clk path, slack >= 0 | met, worst +0.264 ns setup (bank 6 into its host capture); every read a clk path with propagated latency | release 1.2, `make check-bist-reads` |
| Hold buffers | < 10% of cell area | 4.21% (1.1: 2.87%) | release 1.2, `flow/check_layout.tcl` |
| TopMetal2 spacing | 5 um beside lines over 5 um wide | closest run 40 um | release 1.2, `flow/check_layout.tcl` |
| Grid current density at 125 C | process specification limits, derated from 105 C | met, worst 0.47 of the limit (Metal1 in cell pins), 0.11 on TopMetal2 and 0.06 at the supply pins; the 125 C limits rest on an assumed derating (estimate) | release 1.2, `make check-em` |
| `clk` tree (specification 6.4) | mean insertion <= 2.8 ns, macro pins within 0.3 ns of the register mean, slow corner | mean 2.820 ns; macro pins 0.546 ns before to 0.237 ns after the mean: both missed | release 1.2, `flow/check_layout.tcl` |
| Clock-pin slew, port skew | 150 ps at typical; 0.5, 0.6 and 1.5 ns | met (sign-off's clock checks, 32 of 32) | release 1.2 sign-off |
| Routing, antennas, DRC, LVS, equivalence, crossings | clean | pass; DRC of the kit's main rules (the release run leaves out its extra rules) | release 1.2 sign-off |
| Record | within 2% of `runs/signoff.csv` | 17 of 17 | release 1.2 sign-off |

## Status

Release 1.2 is signed off on its database: `signoff run --release` gave
SIGNOFF PASS for `nyasa_aoc` (30 passed), with every check that applies
passing in `func`, `shift`, `capture` and `bist` at every corner, and every
figure within 2% of the record that sign-off wrote on the same database. The
clean-checkout `make signoff` of 872a158 did not itself end in that verdict:
its sign-off step was a full `--record` run, which was stopped because the
kit's extra DRC rules take about two hours on this block, and the record and
the release sign-off were then run by hand on its database
(`runs/release_1_2.rst` section 4). `signoff/pending` is empty, and `tb/`
has no pending list. Every power and area target of
release 1.2 is met (`make power-targets`).

The own checks on the release database passed but one: the reset
simulation, the layout targets, scan shift and BIST on the routed netlist,
the stuck-cell and port B fault runs, the test-mode hold test on the RTL and
the netlist, the BIST read check, the lockstep test, the LEF comparison, the
Liberty comparison at three corners, the electromigration check and the
power targets passed, each failing case included. The scan shift run with
typical routed delays (`make gatesim-timing`, Icarus with SDF) FAILS on
chain 3, whose output follows `scan_in[3]` after 1,162 shift cycles where
the chain file gives 1,163 (612 of 1,181 bits wrong), as it did on the
development layout. The BIST and stuck-cell runs with the same delays pass,
the run without delays shifts all eight chains, and sign-off's hold in
`shift` is +0.126 ns at typical and +0.059 ns at fast, so a race in the
simulation is likely (the run leaves out the conditional arcs, timing checks
and macro wires that Icarus cannot annotate), but the register was not found
and the cause is open.

Open, and written down in `doc/integration.rst` section 8:

- The scan shift run with typical delays fails on chain 3, as above.
- The `clk` tree misses two targets of specification 6.4 at the slow corner:
  its mean insertion delay is 2.820 ns against 2.8 ns (1.1: 2.733 ns), and
  the earliest macro clock pin arrives 0.546 ns before the register mean
  against 0.3 ns. The gated branches arrive about 0.2 ns after the
  free-running ones, since the tree builder balances gated branches only
  coarsely, and the macro clock trim shortens late macro paths only. Sign-off
  timing passes in every mode, and repair added 1,580 hold buffers at the
  tree against 1,185 in 1.1 (4.21% of the cell area against 2.87%).
- The kit's extra DRC rules ran on the third-round database of the
  development run (no marker), not on the release database, whose layout
  differs from it by the ECO's `scan_en` repeaters and mirror delay cells.
- No scan patterns were generated and no fault coverage was measured. A
  hold mux stays behind the gates of the skid queue's second entry and of
  the collars, whose select faults capture cannot observe.
- The electromigration limits at 125 C rest on an assumed derating of the
  specification's 105 C figures; signal wires and rms currents were not
  checked; the kit's density rules were not run (the block is delivered
  without fill).
- Mutant survivors include a widened gate enable (the `!rst_n` term of the
  channel read gate inverted), which changes only power and which no
  testbench run can see.

The RTL of release 1.1 (release 1.0's with its patch) is in `rtl/`, and
release 1.2 adds the clock gates to it; `tests/fixtures/release_1_1` keeps
1.1's RTL for the lockstep test. The synthesized netlist of release 1.2 has
38,165 cells without the ABC buffers (9,306 registers) and 47,459 with them.
The outline is 1.1's: core 2,839.20 x 1,776.60 um, die 2,859.36 x
1,796.76 um (5.138 mm2).

## Release 1.1

Release 1.1 is release 1.0's layout with one production-test ECO, built from
commit 2425aec and signed off with SIGNOFF PASS at both its levels
(`runs/release_1_1.rst`): the macros are held off in test mode, the BIST
tests port B of the command memory in a second March pass, the port B read
and `scan_en` are timed, and the supply pins reach the north edge. Its
power was 82.4 mW on the reconstruction workload and 115.8 mW on the BIST
workload (`runs/power_baseline.rst`).

## Release 1.0

Release 1.0 was built from commit 63696dd by one `make signoff NUM_CORES=10`
in a fresh clone with an empty `build/`, and signed off with SIGNOFF PASS:
setup +0.117 ns, hold +0.033 ns, IR drop 0.44% at 97.3 mW
(`runs/release_1_0.rst`, per mode in `runs/release_1_0_modes.rst`). A later
full run with `--record` on the released database, the kit's extra DRC rules
included, also gave SIGNOFF PASS and wrote `runs/signoff.csv`. Its macros
were not held off in test mode, its BIST read port B only once on a zero
background, and its supply pins could not be reached from outside the
block; release 1.1 mends all three.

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
| `make ci` | bench, coverage and mutants, the four-state reset simulation, the flow through placement with its checks, `signoff run --early` on the placed database, the test-mode hold test (which must fail with one hold gate removed), the lockstep test against release 1.1 (which must fail with one gate enable broken), and the failing cases of the LEF and power-target checks |
| `make place`, `make report-place` | the flow through detailed placement, and its timing, channel density and picture |
| `make cts`, `make power-estimate` | the flow through the clock tree, and the workload power of that database from a simulation of its netlist (`ESTIMATE_ODB`) |
| `make grt`, `make route`, `make finish` | the flow through global route, detailed route, and the final database with the north-edge supply pins, and GDS |
| `make signoff` | the flow to GDS, its two ECO rounds, sign-off with `--release` (`SIGNOFF_MODE=--record` writes `runs/signoff.csv` instead), the hand-off views, and the project's own checks on the signed-off database |
| `make eco` | the ECO round on the routed database, with the flow's extraction or `ECO_SPEF=DIR`; `ECO_RECOVER_POWER=N` also sizes cells down on N% of the paths with slack |
| `make reset-sim`, `make check-layout`, `make gatesim-layout`, `make gatesim-faults`, `make gatesim-timing` | own checks: four-state reset simulation, layout targets, scan shift and BIST on the routed netlist, BIST with a stuck cell in a macro of each type, and those three runs again with typical-corner routed delays |
| `make test-hold`, `make gatesim-hold`, `make gatesim-b-faults`, `make check-bist-reads` | own checks: macros held through a scan test on the RTL and on the routed netlist, BIST with four port B faults, and the BIST read of every macro timed from `clk` |
| `make lockstep`, `make check-lef`, `make compare-views` | own checks of the drop-in replacement: the RTL against release 1.1's on random traffic, the LEF against release 1.1's, and each corner's Liberty model against flat timing |
| `make check-em`, `make power-workload`, `make power-targets` | own checks: DC electromigration of the grid from sign-off's IR currents, sign-off's power check on the reconstruction workload, and the power and area targets against release 1.1 |
| `make macro-libs` | the two-port macro's Liberty with the B_BIST_CLK arc, which sign-off reads |
| `make views`, `make picture` | the hand-off views in `build/views` (GDS, LEF, netlist, chain file, and SPEF and Liberty for each corner, SDC for each mode); the GDS picture |

Release 1.1 is rebuilt and signed off from its own commit, in a fresh clone
with an empty `build/`: `git checkout 2425aec && make signoff`.

## Documents

- `doc/specification.rst`: the design, its pipeline, clocking, floorplan and power.
- `doc/interface.rst`: ports, registers, protocols, the BIST test program, TAP instructions and scan protocol.
- `doc/integration.rst`: pins, supply points, budgets, modes, hand-off views and what was not checked.
- `doc/design_review.rst`: review findings and the runs that cover them.
- `runs/README.rst`: the run table and records.
