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
