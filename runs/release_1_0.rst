Release 1.0
===========

Release 1.0 is the design of run E (RTL of 583a99c, flow of 9656a60 and
later) rebuilt from a clean checkout in one run, with the production test
simulations and the hand-off views added. Commit 63696dd was cloned into a
fresh folder with an empty ``build/``, and ``make signoff NUM_CORES=10`` was
run there on a 15-core machine. It built every result from the committed
files, ran the sign-off command against the release bars, the project's own
checks and ``make views``, and exited 0 after 124 minutes.

1. Stages
---------

The stages and their wall times are listed below. Two other runs shared the
machine for part of the time, so the times are upper bounds.

.. table:: Stages of the release run

   ========================================== ======== ==========
   Stage                                      Ends at  Wall time
   ========================================== ======== ==========
   synthesis, outline and floorplan           0:01     1 min
   placement, scan stitch                     0:07     6 min
   clock tree and repair                      0:11     4 min
   global route, repair and antennas          0:20     9 min
   detailed route                             0:42     22 min
   final database, report and GDS             0:45     3 min
   ECO round 1 and its GDS                    1:04     19 min
   sign-off's extraction of round 1           1:06     2 min
   ECO round 2 and its GDS                    1:17     11 min
   sign-off, ``--release``                    1:30     14 min
   own checks                                 2:01     31 min
   hand-off views                             2:04     3 min
   ========================================== ======== ==========

The flow and both ECO rounds gave the same figures as the clean run of
fe920d1 described in section 5, line for line in the ECO logs:

.. code-block:: text

   eco input  setup WNS   -0.045 TNS     -0.309  hold WNS   -0.011 TNS     -0.020  slew     4  cap     0  fanout     0
   eco result setup WNS    0.117 TNS      0.000  hold WNS    0.060 TNS      0.000  slew     3  cap     0  fanout     0
   eco input  setup WNS    0.117 TNS      0.000  hold WNS    0.060 TNS      0.000  slew     3  cap     0  fanout     0
   eco result setup WNS    0.117 TNS      0.000  hold WNS    0.059 TNS      0.000  slew     0  cap     0  fanout     0

Round 1 left three slew pins, because driver upsizing takes one drive step a
round, and round 2, on sign-off's own extraction of round 1, cleared them.

2. Sign-off
-----------

``signoff run signoff/nyasa_aoc.toml -D variant=base_eco_eco -j 10
--release`` printed the lines below, an excerpt of its check lines and its
verdict.

.. code-block:: text

   signoff 1.6d: nyasa_aoc (block, ihp-sg13g2)
   PASS  lock         2 of 2 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 49 s
   PASS  bench        17 of 17 items passed, 50 s
   PASS  crossings    15 of 15 items passed, 118 s
   PASS  electrical   37 of 37 items passed, 172 s
   PASS  slack        72 of 72 items passed, 176 s
   PASS  gatesim      22 of 22 items passed, 382 s
   PASS  clocks       32 of 32 items passed, 428 s
   PASS  ir           2 of 2 items passed, 580 s
   PASS  mutants      2 of 2 items passed, 651 s
   PASS  lvs          13 of 13 items passed, 776 s
   PASS  drc          3 of 3 items passed, 811 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS nyasa_aoc: 30 passed; not applicable: frozen, rebuilt, levels, faults

The main figures are given below, with run E's record beside them.

.. table:: Release 1.0 against run E

   ================================ ============== ==============
   Figure                           Release 1.0    Run E record
   ================================ ============== ==============
   setup slack, worst mode          +0.117 ns      +0.032 ns
   hold slack, worst mode           +0.033 ns      +0.010 ns
   standard-cell area               1,118,634 um2  1,119,378 um2
   wire length                      4,497,594 um   4,525,195 um
   power, all-bank BIST             97.3 mW        96.8 mW
   static IR drop                   0.44%          0.43%
   clock-pin slew                   40 ps          42 ps
   port skew                        0.32 ns        0.27 ns
   synthesized cells                47,674         47,674
   ================================ ============== ==============

The release bars leave out the kit's extra DRC rules for a block of over
10,000 cells, and density is not checked. The extra rules were therefore run
on their own with ``signoff run ... --only drc`` on the database of the
fe920d1 clean run, whose netlist and DEF are identical to this one's. The
run took 92 minutes at ``-j 4`` and found no marker in the main or the extra
rules:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 5512 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x16_c2_bm_bist, ... (the kit's)
           note: density was not checked

3. Own checks
-------------

``make own-checks`` ran on the signed-off database as part of the run, and
every check passed. The results are listed below.

.. table:: Own checks of release 1.0

   ==================== ==================================================================
   Check                Result
   ==================== ==================================================================
   reset simulation     pass, no control output unknown after reset (Icarus, four-state)
   layout               pass: outline, 172 pins on their edges, 8 chains of 1,163 with 4
                        lockup latches, hold buffers 2.88%, TopMetal2 runs 40 um apart
   scan and BIST        pass without delays (Icarus and Verilator): every chain shifts
                        in its listed count, BIST done in 5,406 ``clk`` cycles, all pass
   stuck cells          pass without delays (Icarus): macros 6, 12, 13 and 14 fail at
                        0x15B, 0x03C, 0x0E2 and 0x081, the other eleven pass
   with delays          pass (Icarus, SDF, typical corner): BIST, scan and stuck cells
                        as above, run side by side in 27 minutes
   ==================== ==================================================================

The runs with delays read an SDF of the typical corner written by OpenSTA
from the routed database and its extraction. Icarus applied 102,873 IOPATH
and 130,047 INTERCONNECT entries to the 52,393 cells and no timing check.
It left out the 65,475 conditional arcs (each has a plain arc between the
same pins, which is applied), 5,064 wires at the macro pins and 9 wires on
bus port bits, which the script lists. Two probes in the bench fail a run
whose clock tree or macro access shows no delay: the clock reached bank 0's
``A_CLK`` 1,138 ps after the ``clk`` port (1,250 ps after ``scan_clk``),
and its read data followed ``A_CLK`` after 3,817 to 3,890 ps, the range
that the SDF gives. Reading the SDF took 18 to 20 minutes of each run.

The stuck-cell check was seen to fail once on a bad input: with bit 70 of a
64-bit word named, which the model ignores, the engine reported the macro
as passing and the bench failed it.

4. Hand-off views
-----------------

``make views`` wrote the GDS, LEF, netlist, chain file, the SPEF and a
Liberty model for each corner, and the SDC of each mode into ``build/views``.
The LEF has 172 signal pins on the west (Metal3), east (Metal3) and south
(Metal2) edges and the twelve supply pins on TopMetal2. Each Liberty model
was written in a session of its own corner. As read from the files, the
clock-to-output arc of ``hrdata[0]`` at the smallest load is 3.03 ns at the
slow corner, 2.06 ns at the typical and 1.49 ns at the fast, so the fast
model does not carry the slow clock-to-output.

5. Earlier attempt
------------------

The first clean run, of fe920d1, built every result, passed both ECO
rounds, the own checks and the views, and then stopped at the sign-off
command with ``SIGNOFF ERROR: CI and releases compare figures with the
record; write it in a run of your own``, because its Makefile passed
``--release`` and ``--record`` together. Commit 8c4031c made ``--release``
the default of ``make signoff`` and ``SIGNOFF_MODE=--record`` the way to
write a record. ``signoff run ... --release`` on that run's database then
gave SIGNOFF PASS (30 passed) in 22 minutes at ``-j 5``. A second clean run
of 8c4031c was stopped after its first ECO round, once 63696dd had added
the runs with delays, and is not used.

6. Record and extra DRC on the released database
------------------------------------------------

After release 1.0, ``signoff run signoff/nyasa_aoc.toml -D
variant=base_eco_eco --record -j 6`` ran on the released database itself, in
a clone of 63696dd. It is the full non-release run, so it takes the kit's
extra DRC rules as well, and it wrote the figures into ``runs/signoff.csv``
in place of run E's.

.. code-block:: text

   PASS  lvs          13 of 13 items passed, 1262 s
   PASS  mutants      2 of 2 items passed, 1824 s
   PASS  drc          3 of 3 items passed, 7524 s
           note: density was not checked
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=97.322 period_ns=8.333 setup_slack_ns=0.1168 hold_slack_ns=0.033353 ...
   SIGNOFF PASS nyasa_aoc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The constraints of release 1.1 time ``scan_en`` in the scan modes and the
port B read of the BIST from ``clk``, which changes the timing figures of
the same database (timed endpoints 104,941 to 123,807, exceptions 25 to 28,
excepted endpoints 920 to 38,656). A ``--record --only timing`` run renewed
those rows; its setup and hold figures (+0.117 and +0.033 ns) are those of
the release run. The per-mode figures of the release run are in
``release_1_0_modes.rst``.

7. Not run
----------

No scan patterns were generated. The views were not compared with the
layout, and no chip-level timing was run with them. Electromigration was
not checked. The gate-level runs with delays cover the typical corner only.
