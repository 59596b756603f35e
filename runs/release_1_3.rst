Release 1.3
===========

Release 1.3 mends two faults of ``rst_n`` against the other clock domains
and is otherwise release 1.2. A BIST start sent just before a minimum-length
``rst_n`` ran after the reset, and a stream that ran on through ``rst_n``
was forgotten by the ``clk`` side, so that a BIST run or the first drain
after the reset could meet it. Both are new RTL, so the block was laid out
again from synthesis.

1. Causes and mends
-------------------

In ``cdc_handshake`` the sender decided on its synchronized copies of ready
and acknowledge, which only its own reset cleared. After a receiver reset
the sender still saw ready for two of its edges, or for as long as its clock
was stopped, and took a request that the receiver, two edges after its
release, delivered as a new event. For the BIST start the sender is the
``tck`` side. The ready synchronizer is now also cleared at once by the
receiver's reset, as the request synchronizer already was by the sender's.
The mend is in the shared module, so all four handshakes (BIST start,
line-sync request, grant, stream done) take it.

``output_unit`` cleared its record of the stream with ``rst_n`` while the
streamer, which ``rst_n`` does not reset, went on reading port B. The BIST
engine then started at once, and the first drain chose half 1 whatever the
stream read. The engine now also waits for the synchronized streamer busy
level, and the drain avoids the half of a stream that only that level
shows. The half is loaded from the streamer's address register into one new
``clk`` register while the busy level is high, during which the streamer
holds it (a qualified crossing in ``signoff/nyasa_aoc.design.toml``). In
normal operation the level lies within the output unit's own record, so the
cycles are those of 1.2, and the lockstep test against 1.1 with the same
mends applied to the reference still finds no difference.

2. Tests
--------

``make reset-crossing`` (``tests/reset/crossing_tb.sv``, Icarus, 168 s) runs
four directed cases from the interface datasheet, each a sweep:

==== ======================================================== ====== ========== ========
Case Input                                                    Points 1.2 RTL    c6bf759
==== ======================================================== ====== ========== ========
A    start at Update-DR, ``rst_n`` of 16.7 or 19 ns falling    14     14 fail    pass
     0 to 12 ns later, ``tck`` running
B    as A, ``tck`` stopped after Update-DR, ``rst_n`` of       6      6 fail     pass
     16.7 ns, 100 ns or 1 us
C    BIST start 8 to 11 ``tck`` periods after an ``rst_n``     3      3 fail     pass
     that falls about 1 us into a stream
D    frame drained right after an ``rst_n`` that falls within  2      2 fail     pass
     100 ns of the first word of half 1
==== ======================================================== ====== ========== ========

On the 1.2 RTL, A and B report STATUS.bist_active 1, a map write answered
with ERROR, ``cen_ready`` low and BIST_STATUS busy after the reset; C
reports BIST_EN rising with 80 words sent and the ``u_cmd`` enable assertion
firing; D reports the drain writing half 1 while its stream had sent 15
words, and 55 to 59 of 96 words wrong. With only the ``cdc_handshake`` mend,
A and B pass and C and D fail; with only the output unit's, the reverse.

3. First build (c6bf759)
------------------------

The database was built by ``make signoff NUM_CORES=10`` in a fresh clone of
c6bf759 with an empty ``build/``. The tree moved 5 and then 1 clock gates
up (register mean 2.889 ns at the tree). The ECO rounds:

=================== ========= ========= ========= ========= ===== ===========
Round               Setup WNS Setup TNS Hold WNS  Hold TNS  Slew  Router
=================== ========= ========= ========= ========= ===== ===========
Flow (round 1 in)   -0.076    -0.076    -0.006    -0.006    0     n/a
ECO round 1         +0.124    0.000     -0.008    -0.015    0     0, 0 ant.
ECO round 2         +0.126    0.000     +0.057    0.000     0     0, 0 ant.
=================== ========= ========= ========= ========= ===== ===========

Its release sign-off failed two checks:

.. code-block:: text

   FAIL  slack        70 of 72 items passed, 346 s
           fail hold/shift/fast_1p32V_m40C: -0.024203 ns (at least 0), line_sync to u_streamer.line_q$_DFF_PN0_/D; 1 of 18769 endpoints miss, by 0.0242 ns in all
           fail hold/capture/fast_1p32V_m40C: -0.024203 ns (at least 0), line_sync to u_streamer.line_q$_DFF_PN0_/D; 1 of 18769 endpoints miss, by 0.0242 ns in all
   FAIL  record       16 of 17 items passed, 0 s
           fail excepted_endpoints: 39016, recorded as 38940 (within 0.02)

In shift and capture every input is budgeted from the mean arrival of
``scan_clk`` (1.156 ns at fast), and the ``pix_clk`` register of
``line_sync`` is clocked 1.334 ns after the pin. The flow's SDC budgets
``line_sync`` against ``pix_clk`` only, so no repair saw the path.
``flow/eco_test_paths.tcl`` now puts a ``sg13g2_dlygate4sd1_1`` behind the
``line_sync`` input buffer in the first ECO round (1510b01); the input
budget against ``pix_clk`` is 8 ns of 20, and setup has over 10 ns to
spare there.

The same script was meant to put one delay cell ahead of each mirror output
buffer, but its check for a cell of an earlier round looked for the name
given to ``insert_buffer``, which appends a number to it, so round 2 added a
second cell to each of the 17 outputs (34 on this database; the 1.2
database was built by the same script and was not inspected). The check now
takes the name followed by digits, and a second pass on this database added
nothing. The record miss is the count of endpoints under
timing exceptions, which the new layout moved. The clean-checkout run was
stopped during its own checks.

4. Release build (1510b01)
--------------------------

With 1510b01 in the same clone, ``make signoff NUM_CORES=10`` took the
flow's final database as it stood (no stage input changed) and ran both
ECO rounds again. Round 1 placed 17 mirror delay cells and the one for
``line_sync``, and round 2 none:

=================== ========= ========= ========= ========= ===== ===========
Round               Setup WNS Setup TNS Hold WNS  Hold TNS  Slew  Router
=================== ========= ========= ========= ========= ===== ===========
Flow (round 1 in)   -0.076    -0.076    -0.006    -0.006    0     n/a
ECO round 1         +0.123    0.000     -0.007    -0.014    0     0, 0 ant.
ECO round 2         +0.124    0.000     +0.055    0.000     0     0, 0 ant.
=================== ========= ========= ========= ========= ===== ===========

Its release sign-off passed every check but the record, as in section 3:

.. code-block:: text

   PASS  slack        72 of 72 items passed, 359 s
   FAIL  record       16 of 17 items passed, 0 s
           fail excepted_endpoints: 39016, recorded as 38940 (within 0.02)
   SIGNOFF FAIL nyasa_aoc (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The figures were recorded on the same database with ``signoff run --record
--only bench,size,placement,routing,power,parasitics,slack,sdc,constrained,exceptions``
(committed in d6b6534), and ``signoff run --release`` on it in the same
clone, fast-forwarded to d6b6534, then gave:

.. code-block:: text

   PASS  slack        72 of 72 items passed
   PASS  crossings    19 of 19 items passed
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS nyasa_aoc: 30 passed; not applicable: frozen, rebuilt, levels, faults

Sign-off figures of the release database against release 1.2:

=============================================== ============ ============
Figure                                          1.2          1.3
=============================================== ============ ============
Setup WNS, ``func`` and ``bist`` (slow)         +0.161 ns    +0.124 ns
Setup WNS, ``shift`` and ``capture`` (slow)     +0.751 ns    +0.669 ns
Hold WNS, every mode (fast)                     +0.060 ns    +0.055 ns
BIST power (typical)                            88.588 mW    89.124 mW
Static IR drop                                  0.385%       0.391%
Routed cell area                                1,056,572    1,057,779
                                                um2          um2
Registers                                       9,306        9,308
Clock slew, worst                               64.7 ps      71.2 ps
Port skew, worst                                0.351 ns     0.386 ns
=============================================== ============ ============

Own checks of the make run of 1510b01, on the final database:

.. code-block:: text

   pass  clk mean insertion delay 2.774 ns, specification 6.4: <= 2.8 ns (slow corner)
   FAIL  clk skew, read capture registers aside (7863) 0.958 ns, specification 6.4: <= 0.75 ns (slow corner)
   pass  read capture registers (1152), mean after the register mean 0.540 ns, specification 6.4: 0.5 to 0.7 ns (slow corner)
   pass  earliest macro clock pin from the register mean -0.152 ns, specification 6.4: >= -0.3 ns (slow corner)
   pass  latest macro clock pin from the register mean 0.164 ns, specification 6.4: <= 0.3 ns (slow corner)
   pass  hold buffers 37574 um2, 3.55% of 1057779 um2 of standard cells (macros, fill and decap excluded)
   CROSSING PASS 4 of 4 cases
   PASS bist_sdf: clock port to u_bank_0 A_CLK takes 1755 to 1755 ps over 12543 edges, timing tool 1757 ps
   RESULT gatesim timing PASS
   PASS check_power: 5 targets met
   check_em: PASS
   check_bist_reads: PASS, every BIST read path is a clk path with propagated latency and positive slack
   PASS check_lef: nyasa_aoc size 2859.36 BY 1796.76, 174 pins (172 signal, 2 supply) with 184 shapes, OBS of 20 shapes on 7 layers, equal to the reference
   PASS compare_views slow: 840 figures within 0.001 ns and 0.0001 pF, clock-to-output min reported only (60 s)
   PASS lockstep rtl against tests/fixtures/release_1_1/rtl patched with tests/cases/reference_reset_mends.patch, seed 1: 345538 clk cycles compared, 100 frames, 4 BIST runs, 53 resets

The Liberty comparison passed the same way at typical and fast, and the BIST
read check's worst setup slack is +0.320 ns (bank 0). Every other own check
passed too (reset simulation, scan shift and BIST without delays, stuck-cell
and port B fault runs with and without delays, test-mode hold on the RTL and
the netlist, and each failing case), so the make run ended with an error for
``check-layout`` (skew) alone.

Power on the reconstruction workload (``make power-workload``, typical):

=========================== ========= ========= =========
Figure                      1.1       1.2       1.3
=========================== ========= ========= =========
Total                       82.379 mW 58.913 mW 59.523 mW
Clock network               33.133 mW 14.397 mW 14.981 mW
Change of total against 1.1 n/a       -28.5%    -27.7%
=========================== ========= ========= =========

Both stay within the release 1.2 targets (at most 65.903 and 23.193 mW).
The clock network rose by 0.58 mW against the 1.2 database, with the same
tree scripts on a new placement; no power estimate was made to find where.

5. Not checked
--------------

The new tests run on the RTL in Icarus at fixed clock phases and one seed.
They do not judge the unsynchronized read of the streamer's half for
metastability, nor reach the netlist. They read internal names of the
design and the arrays of the kit's functional macro models, and take the
expected words from the command memory as the streamer first reads it. The
kit's extra DRC rules, which a release run leaves out, were not run on this
database.
