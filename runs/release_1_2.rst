.. ===========================================================================
.. release_1_2.rst : release 1.2, reconstruction power recovery
.. ===========================================================================

Release 1.2
===========

Release 1.2 is a new implementation of the block from RTL, with the function,
the ports, the abstract and the targets of release 1.1, and with the power
measures of specification section 9.4. It starts from release 1.1's RTL
(release 1.0's with ``eco/release_1_1.patch`` applied) and adds clock gates
on idle register groups. The flow is 1.1's, with the clock tree built without
dummy loads in 60 um clusters and its leaf buffers and the level above them
sized to their loads (``flow/clock_sizing.tcl``), and the north-edge supply
pins made by the flow itself (``flow/supply_taps.tcl``).

1. Estimates after clock-tree synthesis
---------------------------------------

Each measure was judged by ``flow/power_estimate.sh`` on the database after
clock-tree synthesis: the reconstruction workload of the locked testbench
simulated on that database's netlist, and OpenROAD's power report at the
typical corner with placement parasitics and that activity. On the release
1.1 final database the same tool gives 81.95 mW against sign-off's 82.38 mW,
so its figures are estimates that run about 0.5% low. The figures are in mW.

========================================== ======= ===== ========== ============= ======
Database after clock-tree synthesis        Total   Clock Sequential Combinational Macros
========================================== ======= ===== ========== ============= ======
Release 1.0 flow (1.1 without the ECO)      81.59  33.03      25.11          6.39  17.06
Tree sizing alone, trial F                  63.43  15.09      24.93          6.34  17.06
Tree and gates, one gate per lane           57.85  13.94      20.36          6.50  17.06
Tree and gates, one gate per stage (1.2)    57.37  13.46      20.35          6.50  17.06
========================================== ======= ===== ========== ============= ======

The tree sizing takes 17.9 mW off the clock network, and the gates a
further 4.6 mW off the registers and 1.6 mW off the clock network (the last
two rows have a placement of their own, so that split is approximate). Both
measures were taken into the routed run. Downsizing after routing (item 4)
can only be judged on the routed database, and is reported in section 4.

With one gate for all 128 multiplier registers of a lane, the gated branch
arrived 0.53 ns after the lane's other registers at clock-tree synthesis,
and the register mean rose to 2.908 ns against 2.713 ns in release 1.0. With
one gate per stage the multiplier registers arrive with the accumulator
entries, 0.2 ns after the lane's free-running registers, and the mean is
2.827 ns. Repair inserted 1,580 hold buffers against 1,185 in release 1.0,
because the gated branches arrive later than the free ones.

2. First routed layout
----------------------

The first complete layout of the 1.2 RTL and flow was built with
``make signoff NUM_CORES=8`` in a clone of 976fa69 (run dev2). The flow and
its two ECO rounds gave the figures below, from each round's own extraction
at the slow and fast corners.

=================== ========= ========= ========= ========= ===== ===========
Stage               Setup WNS Setup TNS Hold WNS  Hold TNS  Slew  Nets routed
                    (ns)      (ns)      (ns)      (ns)      misses again
=================== ========= ========= ========= ========= ===== ===========
Flow, final         -0.171    -0.656    -0.055    -0.161    1     n/a
ECO round 1         +0.145    0.000     -0.029    -0.052    1     151
ECO round 2         +0.147    0.000     +0.060    0.000     1     51
ECO round 3 (hand)  +0.149    0.000     +0.060    0.000     0     4
=================== ========= ========= ========= ========= ===== ===========

The slew miss was an ``sg13g2_o21ai_1``, which has no larger size, driving
the A_ADDR[5] pin of bank 9 at 0.66 ns against the macro's 0.60 ns. The
third round, run by hand with ``flow/eco_drivers.tcl`` changed to put a
buffer beside such a driver, mended it. A full sign-off of that database
passed every check but two items of ``slack``:

.. code-block:: text

   FAIL  slack        68 of 72 items passed, 478 s
     fail setup/shift/slow_1p08V_125C: -0.93798 ns (at least 0), scan_en to
       u_lane[0].u_mac.g_entry[8].u_gate.u_gate/SCE; 36 of 28262 endpoints miss
     fail output_hold/shift/fast_1p32V_m40C: -0.013435 ns (at least 0),
       u_streamer.mir_data[14]$_DFF_PN0_/Q to mir_data[14]; 4 of 63 endpoints miss

The same two items failed in ``capture``. The flow's SDC keeps ``scan_en``
out of setup repair and gives the mirror port no scan-mode budget, so
neither had been repaired. The ``scan_en`` tree, chains of
``sg13g2_buf_1`` built by placement repair as in release 1.1, reached the
lane 0 gate 10.0 ns after the pin (1.1: about 8.7 ns), and the 12 ns bound
counts from the mean clock arrival of 2.93 ns. In the scan modes the
``pix_clk`` tree is balanced within the port skew limit at both corners,
which leaves the mirror registers 0.19 ns early at the fast corner.
``flow/eco_test_paths.tcl`` now sizes up the repeaters on the latest
``scan_en`` path until every pin is reached within 8 ns (on this database
17 repeaters, and the latest pin at 7.1 ns), and puts a delay cell ahead of
each mirror output buffer. Both run in every ECO round of the release
build.

The project's checks of this layout (``flow/check_layout.tcl``) gave 1,056,757
um2 of standard cells against 1,119,679 in release 1.1, hold buffers at
4.21% of it (1.1: 2.87%), and a ``clk`` mean insertion delay of 2.821 ns at
the slow corner (1.1: 2.733 ns) with 1.351 ns between the earliest and latest
flip-flop.

3. Downsizing after routing
---------------------------

Item 4 of the plan was tried on the database of the third round:
``make eco ECO_RECOVER_POWER=100 ECO_RECOVER_MARGIN=0.2``, which runs
``repair_timing -recover_power`` and then hold repair. It sized 2,472 cells
down (0.4% of the area) and took the worst setup slack of its own estimate
from 0.149 to 0.078 ns. After the incremental route and extraction the
round's own check rejected it:

.. code-block:: text

   eco result setup WNS   -0.206 TNS     -0.889  hold WNS    0.034 TNS      0.000  slew   580  cap   141
   Error: eco.tcl, 259 eco: result worse than its input in: setup_wns hold_wns slew cap antenna

The smaller cells meet the slew and capacitance limits on the placement
estimate but not on the extracted wires, and the combinational logic that
they drive is 6.9 mW of the baseline, so the measure was not taken into the
release. ``ECO_RECOVER_POWER`` stays at 0.
