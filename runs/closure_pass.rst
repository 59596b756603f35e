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

==========================  ==========  ==========
Macro                       Run D       Run E
==========================  ==========  ==========
Register mean               2.748       2.825
Earliest macro ``A_CLK``    2.531       2.468
Latest macro ``A_CLK``      3.883       3.005
Bank 3, bank 6              3.883, 3.761  2.468, 2.792
==========================  ==========  ==========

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
