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

The picture is the GDS of the release 1.1 layout (twelve 512 x 64 banks in
four rows with the eight lanes in the two channels between them, the map,
references and command memory along the south edge, the TopMetal1 and
TopMetal2 grid over all, and the twelve supply pins on the north edge).

## Release 1.1

Release 1.1 is release 1.0's layout with one production-test ECO, built from
commit 2425aec by one `make signoff NUM_CORES=10` in a fresh clone with an
empty `build/`. The run rebuilt the release 1.0 database from the unchanged
1.0 RTL and flow (the same DEF and netlist as release 1.0's build) and signed
it off as `nyasa_aoc`, applied the ECO and signed the result off as
`nyasa_aoc_test_hold`, both with SIGNOFF PASS, then ran the project's own
checks on it and wrote its hand-off views (`runs/release_1_1.rst`). Later
commits change the CI check `ci-place`, records and documents, and tidy
four scripts without changing what they do (the ECO rerun from them gave the
same DEF). What changed since
1.0:

- While `test_mode` is 1, a gate beside each macro holds every memory enable
  and BIST_EN at 0, so scan shift and capture no longer read and write the
  fifteen macros at random (47 gates, 7 buffers).
- The BIST runs March C- a second time, reading the command memory through
  port B and writing it through port A, so port B's decoder and outputs are
  tested with both backgrounds in both address orders. A run takes 10,542
  `clk` cycles at the TAP (5,406 in 1.0), and a port B failure reports bit 8
  of `u_cmd`'s result at 1. Two registers are added, both in the scan chains.
- The port B read of the BIST is timed from `clk` at B_BIST_CLK, through a
  copy of the kit's macro view that has that arc (`make macro-libs`), and
  `scan_en` is timed in shift and capture, bounded by the idle `scan_clk`
  cycle in which the scan protocol now changes it.
- The supply pins are TopMetal2 stubs at the north edge, reachable from the
  chip's north-edge straps; release 1.0's pins lay inside the abstract's
  blockage.
- `eco/release_1_1.patch` holds the RTL and model change,
  `flow/eco_test_hold.tcl` and `flow/eco_supply_taps.tcl` the layout change,
  and `signoff/nyasa_aoc_test_hold.toml` its sign-off, with a `[frozen]`
  table against the release 1.0 database and equivalence with the patched
  RTL's own synthesis.

## Targets and results

The table gives each target of the specification against the figure that
release 1.1's run measured on its database, unless another run is named. The
development run r11f of the same commit's scripts gave the same DEF, netlist
and chain file, and a GDS that KLayout finds identical, so its figures stand
for the release database where they are used. Commits are those of this
repository.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, slow corner with OCV | 8.333 ns, WNS >= 0 | +0.114 ns in `func` and `bist`; +0.565 ns in `shift` and `capture` (`scan_en` to a lane clock gate) | release 1.1, 2425aec |
| Hold, every mode and corner | WNS >= 0 | +0.030 ns at fast in `shift` and `capture` (`mir_data[10]`); +0.057 ns in `func` and `bist` | release 1.1, 2425aec |
| Recovery, removal, output setup and hold in every mode | WNS >= 0 | met | release 1.1, 2425aec |
| Pixel clock, TCK | 20 ns, 50 ns | met | release 1.1, 2425aec |
| BIST read of every macro, timed from `clk` in `bist` | clk path, slack >= 0 | met, worst +0.114 ns (bank 8 into its host capture); port B of `u_cmd` +1.893 ns setup, +4.914 ns hold | release 1.1, `make check-bist-reads` |
| Loop latency | <= 150 cycles | 114 cycles | bench `test=workload`, patched RTL |
| Commit period, back-to-back frames | <= 3,222 cycles at 8 lanes | 3,178 cycles | bench `test=workload`, patched RTL |
| Cells (specification's estimate) | about 31,000 | 38,263 without ABC buffers in the patched RTL's synthesis (47,739 with); 83 cells added to the layout | release 1.1, 2425aec |
| Outline | 1.6:1 from 53%, die 5.00 to 5.15 mm2 | core 2,839.20 x 1,776.60 um, die 5.138 mm2, unchanged | release 1.1, 2425aec |
| Macros in test mode | held | every word of the fifteen macros kept through four loads and three captures of random scan data, no BIST_EN change with an enable high; release 1.0 fails both | release 1.1, `tests/gatesim --only hold`; RTL `tests/test_hold` |
| Scan chains | 8, within one flop | 8 chains of 1,163 and 1,164 registers, 4 lockup latches; every chain shifts as listed on the routed netlist | release 1.1, `tests/gatesim` |
| BIST of all macros | within 50,000 cycles | 10,542 cycles on the routed netlist, every macro passes; a stuck cell in a macro of each type, and four port B faults, each reported at the address that the March order gives | release 1.1, `tests/gatesim` |
| Bench, coverage, mutants | pass, 90%, 85% and 70% | 17 of 17 bench items on the patched RTL; coverage and both mutant bars pass | release 1.1, 2425aec |
| Clock-pin slew, port skew | 150 ps; 0.5, 0.6 and 1.5 ns | met (sign-off's clock checks, 32 of 32) | release 1.1, 2425aec |
| Slew, capacitance, fanout | Liberty's limits | met at every corner | release 1.1, 2425aec |
| Hold buffers | < 10% of cell area | 2.87% | release 1.1, `flow/check_layout.tcl` |
| TopMetal2 spacing | 5 um beside lines over 5 um wide | closest run 40 um | release 1.1, `flow/check_layout.tcl` |
| Routing, antennas, LVS, equivalence, frozen | clean; no start cell moved | pass; 0 cells moved, removed or resized, 83 added, 369 nets rerouted | release 1.1, 2425aec |
| Static IR drop | <= 1.6% at the heavier workload | 0.54% (6.5 mV, VSS; VDD 0.49%) at all-bank BIST, 115.8 mW, fed at the twelve north-edge pins; the BIST workload spends longer on the macros with the second pass (97.3 mW in 1.0) | release 1.1, 2425aec |
| Crossings | every crossing a listed scheme | met | release 1.1, 2425aec |
| DRC | clean | no marker in the kit's main rules (release run) or its extra rules (full sign-off of the identical layout r11f); density not checked | release 1.1, 2425aec |
| Goals, record | die area, bench figures, ECO size; within 2% of `runs/signoff.csv` | all seven goals pass; all 17 record items within 2% | release 1.1, 2425aec |

## Status

Release 1.1 is signed off. In the clean-checkout run of 2425aec,
`signoff run --release` gave SIGNOFF PASS for `nyasa_aoc_test_hold` on the
ECO database (31 passed; rebuilt, levels and faults do not apply), with
every check that applies passing in `func`, `shift`, `capture` and `bist` at
every corner, and SIGNOFF PASS for `nyasa_aoc` on the rebuilt release 1.0
database (30 passed). `signoff/pending` is empty, and the bench has no
pending list. The own checks passed on the same database: the reset simulation, the layout targets, scan
shift and BIST on the routed netlist without delays and with typical routed
delays, the stuck-cell and port B fault runs, the test-mode hold test on the
RTL and the netlist, and the BIST read check. The run took 2 hours 34
minutes.
The release run's sign-off leaves out the kit's extra DRC rules, as
sign-off does for a release of this size, so the full non-release sign-off
of the identical layout r11f ran them, and passed every check (SIGNOFF
PASS, 31 passed). Both levels' figures are recorded in `runs/signoff.csv` by
sign-off's own `--record` runs, and the release run's figures lie within 2%
of them.

Open, and written down in `doc/integration.rst` section 8:

- No scan patterns were generated and no fault coverage was measured. The
  gates that hold the macros, and the port B pass logic, feed only macro
  pins, which no scan register observes.
- The hand-off views were not checked against the layout or against flat
  timing by any tool, electromigration was not checked, and the gate-level
  runs with delays leave out timing checks and some wire delays.
- The kit's density rules were not run; the block is delivered without
  fill.

The RTL of release 1.0 is frozen at commit 583a99c with `LANES` = 8; release
1.1 changes it only through `eco/release_1_1.patch`. The synthesized netlist
of release 1.0 has 38,284 cells and 733,725 um2 without the ABC buffers
(9,304 registers), and the fifteen macros 1,936,365 um2. At 53% starting
utilization and 1.6:1 they give a core of 2,839.20 x 1,776.60 um and a die of
2,859.36 x 1,796.76 um (5.138 mm2).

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
