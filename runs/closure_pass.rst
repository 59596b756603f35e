Closure pass (run E)
====================

Run D's remaining misses came from three causes: the tree builder's delay
buffer chains on the macro clocks, which legalization scattered across the
bank rows; repair that ran before the antenna diodes loaded the nets; and a
repair margin too small for the slow corner's capacitance scale. Run E
rebuilds run D's netlist and floorplan (RTL of 583a99c, unchanged) from
placement with the fixes of commit c1bb9c3, with ``make finish
FLOW_VARIANT=v4 NUM_CORES=8``, and then takes an ECO round on the routed
database. This is run E in ``README.rst``.

1. Changes against run D
------------------------

- Scan stitch: no chain passes from a synchronizer's first stage into a
  lockup latch (``flow/scan_stitch.tcl``, written after run D, first run
  through placement here).
- Clock tree (``flow/clock_fixes.tcl``, sourced by ``flow/post_cts.tcl``):
  every delay buffer is placed at the head of its chain; macro clock paths
  still more than 0.3 ns after the register mean lose delay buffers; clock
  buffers with more than 8 loads are cloned from their own input in groups
  of at most 8.
- Repair margins: ``CAP_MARGIN`` 30 and ``SLEW_MARGIN`` 25, since sign-off's
  slow corner takes 1.12 times the nominal extracted capacitance and run D's
  macro read data nets extracted up to 1.36 times the estimate.
- Repair after the antenna diodes (``flow/post_grt.tcl``): slew,
  capacitance and fanout repair once more after the global route's antenna
  repair, then an incremental route and a second antenna repair.

On run D the chain to bank 3 had seven delay buffers, placed by the tree
builder along its route and legalized alternately north and south of the
bank row (y = 858 and 1,300 um), so the path crossed the bank five times.
Its wire delays were 0.054 ns a crossing on the placement estimate and 0.13
to 0.17 ns after routing, which put ``A_CLK`` at 3.88 ns against a mean of
2.75 ns at sign-off, although the estimate had it 0.36 ns after the mean.

2. Implementation
-----------------

=============================  ============================================
Stage                          Result
=============================  ============================================
Placement                      stitch: 8 chains of 1,163 registers, 4
                               lockup latches
Clock tree                     65 register groups moved off branch nets, 64
                               leaf nets split, 738 leaf buffers moved; 95
                               delay buffers gathered at the heads of their
                               chains, none trimmed (every macro already
                               within 0.3 ns on the estimate), 49 buffers
                               cloned for fanout; scan branches 2 delay
                               cells each on ``u_pix_clk_mux`` and
                               ``u_tck_mux`` (spread 0.31 ns slow, 0.09 ns
                               fast); 1,168 hold buffers
Global route and repair        slew and capacitance repair: 288 buffers in
                               276 nets; setup +0.039 ns and hold +0.060 ns
                               after repair (flow SDC, global-route
                               parasitics); 435 hold buffers
Antennas and second repair     164 jumpers and 165 diodes in the global
                               route's rounds; the second repair then found
                               10 slew, 6 fanout and 6 capacitance misses
                               and added 23 buffers; 1 diode after it
Detailed route                 0 violations, 30 minutes; 37 diodes in the
                               router's antenna rounds
=============================  ============================================

Macro clock arrival at the slow corner on sign-off's extraction
(``build/signoff/timeE/parasitics``), against the register mean of 2.825 ns:

==========================  ============  ============
Macro                       Run D         Run E
==========================  ============  ============
Register mean               2.748         2.825
Earliest macro ``A_CLK``    2.531         2.468
Latest macro ``A_CLK``      3.883         3.005
Bank 3, bank 6              3.883, 3.761  2.468, 2.792
==========================  ============  ============

Every macro clock pin of run E lies between 0.36 ns before and 0.18 ns
after the mean, inside the specification's 0.3 ns after it (6.4).

3. Sign-off on the routed database
----------------------------------

``signoff run --only parasitics,slack,clocks,electrical,crossings`` with its
own ``--out`` (``build/signoff/timeE``, about 15 minutes):

=================================  ===========================  ===========================
Figure                             Run D                        Run E
=================================  ===========================  ===========================
Setup, ``func`` and ``bist`` slow  -0.348 ns, 76 endpoints      +0.119 ns
Output setup, ``shift``, slow      met                          -0.136 ns at ``tdo_en``
Hold, fast                         -0.102 ns, 3 endpoints       -0.020 ns, 8 endpoints
Removal, fast                      met                          -0.022 ns, 7 endpoints
Slew (slow)                        19 pins                      1 pin (bank 10 ``A_WEN``)
Capacitance                        33 pins slow, 8 typical      met
Fanout                             48 pins                      met
Port buffers                       10 scan ports                6 scan ports
Crossings                          chain 7 into a lockup        met
Clocks                             met                          met
=================================  ===========================  ===========================

The output setup miss is new: the ``tck`` scan branch took two delay cells
here (one on run D), so the TAP's falling-edge registers are clocked 0.6 ns
later in the scan modes, and ``tdo_en`` drives a 650 um wire to its port
buffer. The flow SDC had not budgeted the TAP ports against ``scan_clk``,
so no repair had seen that half-period path; it does now
(``constraints/common.tcl``). The scan ports were joined straight to the
chains' end flip-flops by the stitch, after the floorplan had buffered the
ports. Run D failed the same ``port_buffers`` item on 10 scan ports; its
pending row left it out, which is corrected here.

4. ECO rounds
-------------

Round 1: ``make eco FLOW_VARIANT=v4`` ran on run E's routed database with
the flow's own extraction, scaled to sign-off's corners (``flow/eco.tcl``,
23 minutes, 8 threads). The build's placement and routing were kept with
``make -o`` on ``6_final.odb`` and ``6_final.gds``, since the SDC change of
commit 3086e34 would otherwise have restarted the build from synthesis. The
SDC is read by every stage, so the round repairs against the new TAP
budget.

- Clock fixes: nothing to trim or split (the tree step had done both).
- Port buffers (``flow/eco_ports.tcl``): ``scan_in[0]`` and
  ``scan_out[1,3,4,5,6]``, the six ports that sign-off listed.
- Driver upsizing (``flow/eco_drivers.tcl``): the ``sg13g2_nor2_1`` that
  drives bank 10's ``A_WEN`` over 650 um became a ``sg13g2_nor2_2``.
- ``repair_timing``: 6 cells upsized for setup, 161 hold buffers on 149
  endpoints; ``tdo_en`` stayed short (RSZ-0062, makeBufferedNet failed), so
  a ``sg13g2_buf_8`` repeater went next to its flip-flop, for the port
  buffer alone.
- Route: 340 nets routed again, 0 violations; two antenna rounds (layer
  jumpers mended none of 4 nets, then 5 diodes), 0 antenna nets left.

A first attempt at round 1 used ``repair_design`` with no margin and failed
its own check: ``repair_design`` mended a fanout of diodes, which sign-off
does not count, with a ``sg13g2_buf_1`` driving six ``A_BM`` pins of banks 2
and 5, 490 um apart, and left them 0.07 ns over the slew limit (slew 7 pins
against 1). That is why the round now upsizes drivers instead.

Round 1 passed its own check, and its full sign-off (section 5) failed on
one endpoint: ``htrans[1]`` to ``u_ahb.state_q[9]`` in ``func`` and ``bist``
at the slow corner, 1.4 ps short, which the round had seen 0.1 ns clear.
The round had read its SDC before its SPEF, so the register that the port
budgets count from, the one nearest the mean clock arrival, was picked on
arrivals without wires. With the SPEF read first, as sign-off reads it, the
same database shows -0.007 ns there.

Round 2: ``make -o ... eco FLOW_VARIANT=v4_eco
ECO_SPEF=build/signoff/fullE/parasitics``, on round 1's database with
sign-off's own extraction of it (commit 9656a60). It upsized one cell for
that path and added 17 hold buffers; 37 nets were routed again with no
violation and no antenna left.

.. code-block:: text

   round 1
   eco input  setup WNS   -0.236 TNS     -0.317  hold WNS   -0.022 TNS     -0.209  slew     1  cap     0  fanout     0
   eco result setup WNS    0.101 TNS      0.000  hold WNS    0.045 TNS      0.000  slew     0  cap     0  fanout     0
   round 2
   eco input  setup WNS   -0.007 TNS     -0.007  hold WNS    0.045 TNS      0.000  slew     0  cap     0  fanout     0
   eco result setup WNS    0.025 TNS      0.000  hold WNS    0.059 TNS      0.000  slew     0  cap     0  fanout     0

A round's figures are its own STA with the flow SDC, which holds the
functional and scan budgets in one session; they are not sign-off's.
Standard-cell area (fillers and macros aside): run D 1,101,691 um2, run E
1,116,326 um2, after round 1 1,119,097 um2, after round 2 1,119,378 um2.
``make signoff`` now runs both rounds: the first on the flow's extraction,
the second on sign-off's extraction of the first round's result.

5. Full sign-off
----------------

Round 1 (``build/signoff/fullE``, ``--record`` on ``-D variant=v4_eco``):
lock, design, size, structure, bench, equiv, crossings, placement,
coverage, antenna, parasitics, electrical, grid, corners, gatesim, power,
constrained, clocks, exceptions, sdc, rtl and lvs passed; slack failed on
the one AHB input endpoint of section 4 (-0.0014 ns in ``func`` and
``bist``, slow). The run was stopped during DRC once round 2 had passed its
own check, so round 1 has no DRC, mutant or goal result.

Round 2 (``build/signoff/fullE2``, ``--record`` on ``-D variant=v4_eco_eco``,
commit 9656a60): SIGNOFF PASS, 29 checks passed, among them
slack (72 of 72 items), electrical (37 of 37), clocks, crossings, antenna,
routing, lvs, equiv, rtl, gatesim, mutants, ir, goals and drc (3 of 3
items, 7,163 s; no marker, density not checked); frozen, rebuilt, levels,
faults and record do not apply, and the record was written to
``runs/signoff.csv``.

==========================  ======================  ======================
Figure (sign-off)           ``func`` and ``bist``   ``shift``, ``capture``
==========================  ======================  ======================
Setup slack, slow           +0.032 ns               +0.201 ns
Hold slack, fast            +0.060 ns               +0.010 ns
Hold slack, slow            +0.156 ns               +0.156 ns
==========================  ======================  ======================

Clock-pin slew 42 ps (typical), worst port skew 0.27 ns, ``clk`` mean
arrival 2.68 ns (slow); static drop 0.43% (5.2 mV) at the all-bank BIST
workload of 96.8 mW; wire length 4.53 m; die 5.138 mm2.

6. Own checks
-------------

``make own-checks`` on round 2's database passed: outline, pins, routing
layers, 8 chains of 1,163 registers with 4 lockup latches as listed, hold
buffers 35,043 um2 (3.13% of the standard cells), TopMetal2 closest run
40 um; scan shift of every chain and BIST of all fifteen macros in 5,406
cycles through the TAP on the routed netlist (Icarus and Verilator); the
four-state reset simulation. On the flow's extraction the ``clk`` latency
at the slow corner is 2.308 to 3.589 ns (mean 2.666 ns), and the fifteen
macro clock pins lie between 2.328 and 2.843 ns.

7. What this run does not show
------------------------------

Run E was built in steps: placement to GDS with the flow of c1bb9c3, round
1 with the ECO of 3086e34 (on the same database, held by ``make -o`` against
the SDC change), round 2 with that of 9656a60, which also reorders the
constraint read after the tree. A clean checkout of 9656a60 therefore does
not rebuild run E's layout exactly: its tree step reads the wire estimate
before the SDC and its global route sees the TAP budgets. To see how far
one ``make signoff`` goes from a clean checkout, a fresh clone of 9656a60,
outside this working copy, ran it with ``NUM_CORES=6``. Its flow reached
GDS with no router violation (global route after repair: setup +0.014 ns,
hold +0.060 ns on the flow SDC); ECO round 1 went from setup -0.045 ns,
hold -0.011 ns and 4 slew pins to +0.117 ns, +0.060 ns and 3 slew pins (its
driver upsizing takes one drive step, and the ``A_DIN`` pins of bank 10 on
two ``fanout`` buffers of ``post_grt.tcl`` needed two); round 2, on
sign-off's extraction, left setup +0.117 ns, hold +0.059 ns and no slew,
capacitance or fanout miss. Its full sign-off then gave SIGNOFF PASS: 28
checks passed, DRC (7,292 s, no marker, density not checked) and LVS
included, setup +0.117 ns and hold +0.033 ns; the lock check found no lock
to compare the limits against in that clone and did not apply. ``make
own-checks`` passed on its database (reset simulation, layout targets, scan
and BIST on the routed netlist).
