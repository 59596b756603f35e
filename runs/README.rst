Runs
====

Each run below was made with ``NUM_CORES=8`` from the project root, except
the release 1.0 rows, which come from one ``make signoff NUM_CORES=10`` in a
fresh clone of 63696dd, the ECO 1.1 rows, made with ``NUM_CORES=10``, and the
release 1.1 rows, from one ``make signoff NUM_CORES=10`` in a fresh clone of
2425aec, and the release 1.2 rows, from one ``make signoff NUM_CORES=10
SIGNOFF_MODE=--record`` in a fresh clone of 872a158 whose sign-off was then
run by hand (``release_1_2.rst`` section 4), and from one ``make signoff
NUM_CORES=10`` in a fresh clone of 8f91db4 (section 6), confirmed by one in
a fresh clone of 400da0c with the same figures (section 7), and the release
1.3 rows, from two ``make signoff NUM_CORES=10`` runs in one fresh clone,
of c6bf759 and then of 1510b01 (``release_1_3.rst``), and the release 1.4
rows, from one ``make signoff NUM_CORES=10`` in a fresh clone of 291a949
whose flow build was a copy of release 1.3's, confirmed by one in a fresh
clone of 291a949 with an empty ``build/`` and the same figures (section 6),
and from the first round of the same command at 69a2616
(``release_1_4.rst``), and the release 1.5 rows, from ``make signoff
NUM_CORES=10`` runs in this checkout from an empty ``build/``
(``release_1_5.rst``), and the 6c74c0d trial, from ``make signoff
NUM_CORES=10`` in this checkout from the 1.5 placement, stopped in its
first ECO round (``clock_sizing_1_6.rst``); the tree trials of
``clock_tree_1_2.rst`` used 3 or 4 threads. Records of the runs that decided something are
listed beside them.

1. Run table
------------

The table gives one row for each run.

===================  =============  ========  ========  =========  ========  ===  =============  =========================
Run                  Stage          WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC  Cell area um2  Record
===================  =============  ========  ========  =========  ========  ===  =============  =========================
Development netlist  placement      n/a       n/a       n/a        0         n/a  939,498        ``floorplan_bringup.rst``
Full RTL, first      synthesis      n/a       n/a       n/a        n/a       n/a  823,930        ``first_synthesis.rst``
Full RTL, first      placement      -0.270    -1.056    -0.38      0         n/a  1,043,010      ``first_place.rst``
Full RTL, trial 1    CTS, flow SDC  -9.016    -20.4     -0.224     n/a       n/a  n/a            ``cts_trial.rst``
Full RTL, trial 2    CTS, flow SDC  -1.799    -3.4      +0.060     n/a       n/a  n/a            ``cts_trial.rst``
Full RTL, 2676547    placement      -0.25     -0.25     -0.33      n/a       n/a  n/a            ``cts_route_trial.rst``
Full RTL, 2676547    CTS, GRT       -1.546    -2.0      +0.060     136       n/a  n/a            ``cts_route_trial.rst``
Full RTL, 379ab93    placement      +0.22     0.00      -0.39      0         n/a  1,036,997      ``hrdata_register.rst``
Run B, 434d105       placement      +0.229    0.00      -0.39      0         n/a  n/a            ``first_full_pass.rst``
Run B, 434d105       GRT, flow SDC  -0.474    -9.1      -0.067     0         n/a  n/a            ``first_full_pass.rst``
Run B, 434d105       GDS, sign-off  -3.909    -533.8    -0.835     0         0    1,276,920      ``first_full_pass.rst``
Run C, 72ec760       GRT, flow SDC  -0.629    -10.4     -0.262     0         n/a  n/a            ``first_full_pass.rst``
Run C, 72ec760       GDS, sign-off  -4.567    -336.9    -0.723     0         0    1,262,739      ``first_full_pass.rst``
8 lanes, bank sets   GRT, flow SDC  -0.090    -0.2      +0.060     0         n/a  n/a            ``eight_lane_pass.rst``
Run D, 583a99c       GRT, flow SDC  -0.281    -8.6      +0.060     0         n/a  n/a            ``eight_lane_pass.rst``
Run D, 583a99c       GDS, sign-off  -0.348    -11.71    -0.102     0         0    1,101,691      ``eight_lane_pass.rst``
Run D, ECO round 1   ECO, own STA   +0.169    0.00      -0.006     n/a       0    n/a            ``eight_lane_pass.rst``
Run D, ECO round 3   ECO, own STA   +0.209    0.00      -0.001     n/a       0    n/a            ``eight_lane_pass.rst``
Run E, c1bb9c3       GRT, flow SDC  +0.039    0.0       +0.060     0         n/a  n/a            ``closure_pass.rst``
Run E, c1bb9c3       GDS, sign-off  -0.136    -0.14     -0.022     0         0    1,116,326      ``closure_pass.rst``
Run E, ECO round 1   ECO, own STA   +0.101    0.00      +0.045     n/a       0    1,119,097      ``closure_pass.rst``
Run E, ECO round 1   GDS, sign-off  -0.001    -0.001    met        0         0    1,119,097      ``closure_pass.rst``
Run E, ECO round 2   ECO, own STA   +0.025    0.00      +0.059     n/a       0    1,119,378      ``closure_pass.rst``
Run E, ECO round 2   GDS, sign-off  +0.032    0.00      +0.010     0         0    1,119,378      ``closure_pass.rst``
Release 1.0          GDS, flow      -0.045    -0.309    -0.011     0         0    n/a            ``release_1_0.rst``
Release 1.0          ECO 1, own     +0.117    0.00      +0.060     n/a       0    n/a            ``release_1_0.rst``
Release 1.0          ECO 2, own     +0.117    0.00      +0.059     n/a       0    n/a            ``release_1_0.rst``
Release 1.0          GDS, sign-off  +0.117    0.00      +0.033     0         0    1,118,634      ``release_1_0.rst``
ECO 1.1, r11a        ECO, own STA   +0.114    0.00      -0.213     n/a       0    n/a            ``release_1_1.rst``
ECO 1.1, r11d        ECO, own STA   +0.114    0.00      +0.018     n/a       0    n/a            ``release_1_1.rst``
ECO 1.1, r11e        ECO, own STA   +0.114    0.00      +0.050     n/a       0    n/a            ``release_1_1.rst``
ECO 1.1, r11e        GDS, sign-off  -2.430    -4.86     +0.030     0         0    1,119,700      ``release_1_1.rst``
ECO 1.1, r11f        ECO, own STA   +0.114    0.00      +0.050     n/a       0    n/a            ``release_1_1.rst``
Release 1.1          ECO, own STA   +0.114    0.00      +0.050     n/a       0    n/a            ``release_1_1.rst``
Release 1.1          GDS, sign-off  +0.114    0.00      +0.030     0         0    1,119,679      ``release_1_1.rst``
1.2, dev2, 976fa69   ECO 3, own     +0.149    0.00      +0.060     n/a       0    n/a            ``release_1_2.rst``
1.2, dev2, 976fa69   GDS, sign-off  -0.938    -17.75    -0.013     0         n/a  1,056,757      ``release_1_2.rst``
Release 1.2          ECO 1, own     +0.145    0.00      -0.029     n/a       0    n/a            ``release_1_2.rst``
Release 1.2          ECO 2, own     +0.147    0.00      +0.059     n/a       0    n/a            ``release_1_2.rst``
Release 1.2          GDS, sign-off  +0.144    0.00      +0.059     0         0    1,057,383      ``release_1_2.rst``
1.2 tree, x6         CTS, estimate  n/a       n/a       n/a        n/a       n/a  1,029,948      ``clock_tree_1_2.rst``
Release 1.2b         GDS, flow      -0.415    -30.233   -0.147     0         0    n/a            ``release_1_2.rst``
Release 1.2b         ECO 1, own     +0.056    0.00      +0.045     n/a       0    n/a            ``release_1_2.rst``
Release 1.2b         ECO 2, own     +0.156    0.00      +0.060     n/a       0    n/a            ``release_1_2.rst``
Release 1.2b         GDS, sign-off  +0.161    0.00      +0.060     0         0    1,056,572      ``release_1_2.rst``
1.3, c6bf759         GDS, flow      -0.076    -0.076    -0.006     0         0    n/a            ``release_1_3.rst``
1.3, c6bf759         ECO 2, own     +0.126    0.00      +0.057     n/a       0    n/a            ``release_1_3.rst``
1.3, c6bf759         GDS, sign-off  +0.126    0.00      -0.024     0         0    1,058,027      ``release_1_3.rst``
Release 1.3          ECO 1, own     +0.123    0.00      -0.007     n/a       0    n/a            ``release_1_3.rst``
Release 1.3          ECO 2, own     +0.124    0.00      +0.055     n/a       0    n/a            ``release_1_3.rst``
Release 1.3          GDS, sign-off  +0.124    0.00      +0.055     0         0    1,057,779      ``release_1_3.rst``
1.4 trial, 69a2616   ECO 1, own     +0.113    0.00      -0.017     n/a       0    n/a            ``release_1_4.rst``
Release 1.4          ECO 1, own     +0.113    0.00      -0.027     n/a       0    n/a            ``release_1_4.rst``
Release 1.4          ECO 2, own     +0.114    0.00      +0.050     n/a       0    n/a            ``release_1_4.rst``
Release 1.4          GDS, sign-off  +0.114    0.00      +0.050     0         0    1,060,109      ``release_1_4.rst``
1.5 trial, first     placement      n/a       n/a       n/a        n/a       n/a  n/a            ``release_1_5.rst``
1.5 trial, 5d4b7ab   GRT, flow SDC  n/a       n/a       n/a        0         n/a  n/a            ``release_1_5.rst``
1.5 trial, 8e889cf   ECO 1, own     n/a       n/a       n/a        n/a       n/a  n/a            ``release_1_5.rst``
Release 1.5          GRT, flow SDC  +0.007    0.00      +0.060     0         n/a  n/a            ``release_1_5.rst``
Release 1.5          ECO 1, own     +0.025    0.00      +0.027     n/a       0    n/a            ``release_1_5.rst``
Release 1.5          ECO 2, own     +0.090    0.00      +0.048     n/a       0    n/a            ``release_1_5.rst``
Release 1.5          GDS, sign-off  +0.090    0.00      +0.048     0         0    1,087,007      ``release_1_5.rst``
1.6 trial, 6c74c0d   GDS, flow      n/a       n/a       n/a        0         n/a  n/a            ``clock_sizing_1_6.rst``
===================  =============  ========  ========  =========  ========  ===  =============  =========================

Placement timing is the ``func`` mode with ideal clocks, before hold repair.
The CTS and GRT rows are the flow SDC's figures after repair, not sign-off's.
The sign-off row gives the worst setup and hold over every mode and corner,
with the extracted layout; its DRC column is the router's count, and the
kit's deck is reported in the record.

The row "8 lanes, bank sets" is a trial of the first version of the
bank-array stages, one set per bank, which was taken through global route
only, because its area put the die outside its goal. The ECO row is the
round's own timing after its extraction (slow and fast corners scaled as
sign-off scales them); round 1 failed its no-worse check on slew and round
3 on two capacitance pins, so neither database is used. Run E's sign-off
rows give the worst over every mode and corner; its first row is the timing
check alone (``--only``), whose worst setup is ``tdo_en`` in the scan modes,
the round 1 row the full run, whose one miss is the AHB input path of
``closure_pass.rst`` section 4, and the round 2 row the full run that gave
SIGNOFF PASS (``build/signoff/fullE2``).

The release 1.0 rows are the flow's final database as the first ECO round
reads it (its own extraction, slow and fast scaled), the two ECO rounds'
own timing, and the release sign-off run, which compared its figures with
run E's record.

The ECO 1.1 rows are runs of ``flow/eco_test_hold.tcl`` on the release 1.0
database (``release_1_1.rst`` section 3), each with the flow's SDC and its
own extraction; r11e's sign-off row is the timing check with ``scan_en``
then timed at the 40% budget, whose misses are the falling-edge TAP
registers. The per-mode figures of the release 1.0 run are in
``release_1_0_modes.rst``.

The release 1.2 rows start with dev2, the first complete layout of the 1.2
RTL and flow, whose third ECO round was run by hand and whose full sign-off
failed only on ``scan_en`` setup and mirror output hold in the scan modes
(``release_1_2.rst`` section 2). The release rows are the clean-checkout run
of 872a158 and its release sign-off; the 1.2b rows (8f91db4) are the second
clean-checkout run, with the clock tree and gate-level simulation fixes
(``release_1_2.rst`` section 6, ``clock_tree_1_2.rst``,
``sdf_annotation.rst``), whose release sign-off passed once the record was
renewed on its database. The release 1.3 rows are the first build of the
reset-crossing mends (c6bf759), whose sign-off missed hold at
``line_sync`` in the scan modes, and the ECO rounds and sign-off of the
same flow database with the ECO script of 1510b01 (``release_1_3.rst``).
The release 1.4 rows are the first trial of the clock branch moves
(69a2616), whose first round failed its hold check, and the release build
of 291a949 on release 1.3's flow database (``release_1_4.rst``). The
release 1.5 rows are three trials of the input diodes, stopped at
detailed placement (diodes in the channel mouth blockages), at global
route (buffers left driving nothing) and in the first ECO round (six port
diodes out of reach), and the release build, whose flow stages ran at
8e889cf and its ECO rounds at 9ab4c33 (``release_1_5.rst``).
The power baseline of release 1.1 is in
``power_baseline.rst``, and the clock tree settings tried for 1.2 in
``clock_power_trials.rst``.

The wire estimate against extraction is recorded in ``rc_calibration.rst``
(run C, fit) and ``eight_lane_pass.rst`` (run D, check), and the clock plan
in ``clock_plan.rst``.

The bench, coverage and mutant results on the RTL, with the checks seen to
fail on bad inputs, are in ``bench_and_mutants.rst``.
