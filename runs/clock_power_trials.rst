.. ===========================================================================
.. clock_power_trials.rst : clock tree settings judged by clock power
.. ===========================================================================

Clock tree power trials
=======================

The clock network drew 33.1 of the 82.4 mW of release 1.1 in reconstruction
(``runs/power_baseline.rst``), nearly all of it in ``sg13g2_buf_16`` leaf
buffers. Six tree settings were tried on the placed database of release 1.0
(``3_place.odb`` of the release 1.1 run, whose RTL differs from 1.1's only
in the test-mode hold gates), each from placement through the tree, its
fixes and repair, with ``NUM_CORES=4``. Each was judged by the register mean
arrival that ``flow/clock_fixes.tcl`` prints (slow corner, placement
estimate), the hold buffers that repair inserted, and the clock group of an
OpenSTA ``report_power`` at the typical corner with placement parasitics and
OpenSTA's default activity. The clock group depends on the clock rate and
the tree alone, but the figures are estimates and are compared only with
each other.

1. Settings and results
-----------------------

The trials are listed below. The first row is the tree of the release run.

======== ============================================= ================================ ======== ====== =======
Trial    Settings                                      Clock buffers                    Mean     Hold   Clock
                                                                                        arrival  buffers power
                                                                                        (ns)            (mW)
======== ============================================= ================================ ======== ====== =======
1.1      ``_4 _8 _16``, root ``_16``, 40 um clusters,  2,349 ``_16``, 581 dummy loads   2.713    1,185  20.3
         dummy loads
A        ``_2 _4 _8``, root ``_8``, sink ``_4``, no    1,553 ``_8``, 795 ``_4``         3.088    920    9.2
         dummy loads
B        ``_4 _8``, root ``_16``, sink ``_4``, 60 um   1,471 ``_16``, 84 ``_8``,        2.993    962    11.5
                                                       647 ``_4``
C        ``_4``, root ``_8``, 400 um spacing, 60 um    1,462 ``_8``, 714 ``_4``         3.510    1,096  8.6
D        1.1's list, no dummy loads, leaves sized      378 ``_16``, 86 ``_8``,          2.729    1,139  10.0
                                                       1,069 ``_4``, 818 ``_2``
E        D with 60 um clusters                         378 ``_16``, 86 ``_8``,          2.729    1,153  10.1
                                                       1,192 ``_4``, 546 ``_2``
F        E with the level above the leaves sized       243 ``_16``, 150 ``_8``,         2.747    1,119  9.2
                                                       1,255 ``_4``, 554 ``_2``
======== ============================================= ================================ ======== ====== =======

2. Reading
----------

A smaller characterization buffer (A to C) lowers the clock power as much as
sizing does, but every level then drives its wire with a weaker cell, and
the mean arrival rises by 0.28 to 0.80 ns, past the 2.8 ns of specification
6.4. In A to C the tree builder also uses the characterization buffer for the
leaves under the clock gates, 790 of them with five clock pins each, so the
sink buffer setting reaches only part of the leaves.

Sizing after the tree (``flow/clock_sizing.tcl``, D to F) keeps the trunk of
``sg13g2_buf_16`` and takes the leaves and then their parents down to the
smallest buffer within 110 ps of output slew at the slow corner. The mean
arrival moves by 16 to 34 ps, because each parent drives smaller inputs as
its leaf slows. Without dummy loads and with 60 um clusters (E), 149 fewer
leaves are needed for the same power. F, the setting taken for release 1.2,
halves the clock group against the release tree with 66 fewer hold buffers.
In the placed database of release 1.2 (``runs/release_1_2.rst``) the same
setting sized 2,042 leaves and took 93 of their 242 parents below
``sg13g2_buf_16``.
