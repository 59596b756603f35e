Release 1.4
===========

Release 1.4 meets the ``clk`` skew target of specification 6.4, which
releases 1.2 and 1.3 missed, and is otherwise release 1.3: the RTL, the
flow's database up to the final routed layout, the ports and the LEF are
1.3's. Only the first ECO round changed (``flow/clock_balance.tcl``).

1. Cause
--------

``flow/check_layout.tcl`` read 0.958 ns of skew on the 1.3 database, between
the earliest and the latest ``clk`` register other than the read capture
registers, against 0.75 ns. In an OpenROAD session on sign-off's slow
extraction of that database (``func`` constraints), the registers were
grouped by the branch that they hang on: the clock gate above them, or for
free-running registers their leaf buffer. No branch spread its own
registers over more than 0.13 ns, and with a 0.70 ns window laid where it
left the fewest branches outside, eleven were outside, all late: eight
entry gates of lane 3 and three leaves of free-running registers. The
latest entry register of lane 3 had this clock path (arrival at each cell's
output, slow corner):

.. code-block:: text

   clkbuf_1_0_0_clk_core        sg13g2_buf_16   1.279 ns   at  892, 839 um
   delaybuf_125_clk             sg13g2_buf_16   1.441
   clkbuf_3_1_0_clk_core        sg13g2_buf_16   1.627      at 1039, 609
   clkbuf_4_3__f_clk_core       sg13g2_buf_16   2.045      at  858, 370
   delaybuf_95_clk              sg13g2_buf_16   2.261      at  858, 367
   clkbuf_leaf_6_clk_core       sg13g2_buf_4    2.647      at  853, 699
   g_entry[10].u_gate.u_gate    sg13g2_slgcp_1  3.048
   clone1_clkbuf_0_..._entry    sg13g2_buf_8    3.330
   clkbuf_3_7__f_..._entry      sg13g2_buf_4    3.522

The tree's tap for that leaf stands at y = 370 um, in the other lane
channel, and the leaf wire crosses the bank row back to the lane at
y = 699 um. Entry gate 7 of the same lane hung on a leaf fed from the
lane's own channel, whose clock reached the gate at 2.053 ns against
2.647 ns.

2. Mend
-------

``flow/clock_balance.tcl`` runs in the first ECO round, after the macro
trim and the fanout split of ``flow/clock_fixes.tcl``, on the extracted
routed tree. Its branches are the clock gates and the leaf buffers of
free-running registers on the ungated ``clk`` tree. It lays a 0.65 ns
window over the arrivals of the registers other than the read capture
registers where the window leaves the fewest branches outside, and moves
each branch outside to the ungated net within 150 um whose estimated
arrival brings the branch nearest the window's middle: the arrival at that
net's pin nearest the branch plus 0.6 ps for each um between them. A net
takes at most three moved branches in a round and no more than the fanout
limit of 8 loads, and nets that clock a macro are not used. Registers
behind nets that the same round made or changed (the fanout clones and the
macro lift buffers) are set aside, since their arrivals are not extracted
ones. No cell is added or moved; the changed nets are routed again.

That round's repair reads the moved pins without their new wires, so its
hold may end at -0.05 ns, and the second round repairs on sign-off's
extraction of the moved tree (``flow/eco.tcl``).

3. First trial (69a2616)
------------------------

The first version ran the moves in both rounds with at most two branches to
a net, and the round check of ``flow/eco.tcl`` as before. On the 1.3 flow
database its first round moved 12 of the 13 branches outside its window
(lane 3 entry 9 found no net), and the round's own extraction gave setup
+0.113 ns against -0.076 ns before it, no router or antenna violation, but
hold -0.017 ns against -0.006 ns, on a scan path into a moved lane 3 entry.
The round check counted that as worse, so ``make signoff`` kept the flow's
database and ran the second round on it; the run was stopped there. These
figures were read again from the round's database and extraction, since
the second round had overwritten the round's log in the same folder; a
failed first round's log is now kept as ``6_eco_round1.log``. 291a949 runs
the moves in the first round only, lets its hold fall to -0.05 ns, and
lets a net take three moved branches.

4. Release build (291a949)
--------------------------

The database was built by ``make signoff NUM_CORES=10`` in a fresh clone of
291a949 whose ``build/flow`` was a copy of the release 1.3 build. No flow
stage input had changed since c6bf759, so the stages up to routing stood;
the final flow database was written again, since
``flow/supply_taps.tcl`` is a prerequisite by file time and the clone's
checkout was newer, and the first round's input figures equal 1.3's. The
first round moved all 13 branches outside its window (two of the thirteen
move lines shown):

.. code-block:: text

   clock_balance: 6755 registers outside the read capture registers, 2.548 to 3.571 ns (skew 1.023), mean 2.914; 355 units; 1108 registers behind nets changed in this round set aside
   clock_balance: window 2.588 to 3.238 ns, 13 units outside
   clock_balance: u_lane\[3\].u_mac.g_entry\[10\].u_gate.u_gate       40 registers 3.517 to 3.571 ns, clknet_leaf_6_clk_core -> clknet_leaf_5_clk_core (34 um), estimated shift -0.573 ns
   clock_balance: u_lane\[2\].u_mac.u_product_gate.u_gate             32 registers 2.548 to 2.568 ns, clknet_leaf_19_clk_core -> delaynet_69_clk (71 um), estimated shift +0.333 ns
   clock_balance: 13 units moved, 0 left outside the window

(The arrivals are the round's, with the flow's constraints and all three
corners loaded, so they read later than ``check_layout.tcl``'s.) Eleven
branches moved earlier (the eight lane 3 entry gates and three leaves of
free-running registers, estimated -0.26 to -0.70 ns) and two later (lane
2's product gate and the AHB control gate, +0.33 and +0.35 ns).

=================== ========= ========= ========= ========= ===== ===========
Round               Setup WNS Setup TNS Hold WNS  Hold TNS  Slew  Router
=================== ========= ========= ========= ========= ===== ===========
Flow (round 1 in)   -0.076    -0.076    -0.006    -0.006    0     n/a
ECO round 1         +0.113    0.000     -0.027    -0.146    0     0, 0 ant.
ECO round 2         +0.114    0.000     +0.050    0.000     0     0, 0 ant.
=================== ========= ========= ========= ========= ===== ===========

Round 1 inserted 246 hold buffers and 23 antenna diodes, round 2 69 hold
buffers. The make run's release sign-off passed every check, the record
included (the record is release 1.3's, ``runs/signoff.csv`` of d6b6534):

.. code-block:: text

   PASS  slack        72 of 72 items passed, 575 s
   PASS  clocks       32 of 32 items passed, 726 s
   PASS  drc          3 of 3 items passed, 1340 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS nyasa_aoc: 30 passed; not applicable: frozen, rebuilt, levels, faults

Sign-off figures against release 1.3:

=============================================== ============ ============
Figure                                          1.3          1.4
=============================================== ============ ============
Setup WNS, ``func`` and ``bist`` (slow)         +0.124 ns    +0.114 ns
Setup WNS, ``shift`` and ``capture`` (slow)     +0.669 ns    +0.649 ns
Hold WNS, every mode (fast)                     +0.055 ns    +0.050 ns
BIST power (typical)                            89.124 mW    89.002 mW
Static IR drop                                  0.391%       0.390%
Routed cell area                                1,057,779    1,060,109
                                                um2          um2
Clock slew, worst                               71.2 ps      70.1 ps
Port skew, worst                                0.386 ns     0.227 ns
Excepted endpoints                              39,016       39,016
=============================================== ============ ============

Own checks of the make run, on the final database:

.. code-block:: text

   pass  clk mean insertion delay 2.733 ns, specification 6.4: <= 2.8 ns (slow corner)
   pass  clk skew, read capture registers aside (7863) 0.573 ns, specification 6.4: <= 0.75 ns (slow corner)
   pass  read capture registers (1152), mean after the register mean 0.553 ns, specification 6.4: 0.5 to 0.7 ns (slow corner)
   pass  earliest macro clock pin from the register mean -0.132 ns, specification 6.4: >= -0.3 ns (slow corner)
   pass  latest macro clock pin from the register mean 0.120 ns, specification 6.4: <= 0.3 ns (slow corner)
   pass  hold buffers 39861 um2, 3.76% of 1060109 um2 of standard cells (macros, fill and decap excluded)
   pass  8 chains of 1163 to 1164 registers, 4 lockup latches, as listed in scan_chains.txt
   RESET PASS 8 control outputs known and idle over 1286 checks, 64 tck cycles after reset
   CROSSING PASS 4 of 4 cases
   PASS bist_sdf: clock port to u_bank_0 A_CLK takes 1733 to 1733 ps over 12543 edges, timing tool 1735 ps
   RESULT gatesim timing PASS
   check_bist_reads: PASS, every BIST read path is a clk path with propagated latency and positive slack
   check_em: PASS
   PASS check_power: 5 targets met
   PASS check_lef: nyasa_aoc size 2859.36 BY 1796.76, 174 pins (172 signal, 2 supply) with 184 shapes, OBS of 20 shapes on 7 layers, equal to the reference
   PASS compare_views slow: 840 figures within 0.001 ns and 0.0001 pF, clock-to-output min reported only (47 s)
   PASS lockstep rtl against tests/fixtures/release_1_1/rtl patched with tests/cases/reference_reset_mends.patch, seed 1: 345538 clk cycles compared, 100 frames, 4 BIST runs, 53 resets

The Liberty comparison passed the same way at typical and fast, the BIST
read check's worst setup slack is +0.320 ns (bank 0), and the grid's worst
current density is 0.51 of its limit (Metal1 at a cell's supply pin, with
the assumed derating to 125 C). Every other own check passed too (scan
shift and BIST without delays, stuck-cell and port B fault runs with and
without delays, test-mode hold on the RTL and the netlist, and each failing
case), and the make run ended without an error.

Power on the reconstruction workload (``make power-workload``, typical):

=========================== ========= ========= =========
Figure                      1.1       1.3       1.4
=========================== ========= ========= =========
Total                       82.379 mW 59.523 mW 59.420 mW
Clock network               33.133 mW 14.981 mW 14.861 mW
Change of total against 1.1 n/a       -27.7%    -27.9%
=========================== ========= ========= =========

Both stay within the release 1.2 targets (at most 65.903 and 23.193 mW).

5. The kit's extra DRC rules
----------------------------

A release run of over 10,000 cells leaves out the kit's extra DRC rules
(590 KLayout rules ran in the make run's sign-off). They were run on the
release database on their own, with ``signoff run signoff/nyasa_aoc.toml
-D variant=base_eco_eco -j 3 --only drc`` and an ``--out`` of its own, in
parallel with the make run's sign-off and own checks. It ran 862 rules in
9,230 s and found no marker; the latch-up rules (``LU.c``, ``LU.c1``) took
about 2.4 hours of that on one thread:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 9230 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x16_c2_bm_bist, RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_256x16_c2_bm_bist (the kit's)
           note: density was not checked

6. Clean-checkout run (291a949)
-------------------------------

One ``make signoff NUM_CORES=10`` of 291a949 in a fresh clone with an empty
``build/`` rebuilt the layout from synthesis. Its flow databases carried the
same hashes as release 1.3's up to the tree (the flow's log of each stage),
the global route database's hash differed, and its detailed route and fill
databases again carried the hashes of the ones that the section 4 build
took as its input; its ECO rounds printed the same figures as in section 4, and
its final DEF, netlist and extraction equal that build's, apart from their
date lines. Its release sign-off:

.. code-block:: text

   PASS  slack        72 of 72 items passed, 441 s
   PASS  drc          3 of 3 items passed, 1007 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS nyasa_aoc: 30 passed; not applicable: frozen, rebuilt, levels, faults

All 116 figures of its report equal those of the section 4 build. Its own
checks all passed with the figures of section 4 (skew 0.573 ns, mean
2.733 ns, simulated clock latency 1,733 ps against the timing tool's
1,735 ps, power targets met), each failing case included, and the make run
ended without an error.

7. Not checked
--------------

The moves rest
on an estimate of the new wires and are judged on the routed result only
(``check_layout.tcl``); the tap that fed lane 3's entry gates from across a
bank row stands. Hold buffers rose from 3.55% to 3.76% of the cell area.
The kit's density rules were not run (the block is delivered without
fill).
