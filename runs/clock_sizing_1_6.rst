The clk skew of release 1.5: cause and mend
===========================================

Release 1.5 missed the ``clk`` skew target of specification 6.4: its
registers other than the read capture registers spread over 1.129 ns
against 0.75 ns (release 1.4: 0.573 ns). This record gives the cause, the
mend (6c74c0d) and what has been measured of it so far. The new layout is
not signed off.

1. What spread the branches
---------------------------

Per clock gate, the latest clock arrival at each register it clocks was
read at the slow corner in ``func`` on the final databases of release 1.4
(rebuilt from 4c1e504) and 1.5 (9ab4c33), each with the flow's own
extraction (a scratch script outside the repository):

- Lane 5's entry registers stood over 630 to 710 um of the channel in both
  releases (1.4, entry 6: 711 um), so the placement was not what changed.
- In 1.4 no gate spread its registers over more than 0.118 ns. In 1.5,
  22 gates spread over more than 0.1 ns, and lane 5's entries 1, 7 and 6
  over 0.493, 0.350 and 0.340 ns.
- Each of those entry gates drives the tree builder's root buffer of its
  branch and, after the clock fanout split (``clock_fixes.tcl``), a clone
  of that root on the same net, which takes the east leaves. In 1.4 the
  clones of entries 1, 6 and 7 were ``sg13g2_buf_16``, ``sg13g2_buf_8``
  and ``sg13g2_buf_16``; in 1.5 all three were ``sg13g2_buf_2``, from the
  clock tree stage on. For entry 6, the clone's input to its leaves'
  inputs took 0.45 ns (2.514 to 2.967 ns) against 0.24 ns through the
  root (2.512 to 2.751 ns); its 20 registers arrived at 3.222 to 3.235 ns,
  the root's at 2.894 to 2.956 ns.

On the 1.5 clock tree database (placement estimate), the same clone gives
a worst slew at its loads of 0.298, 0.172, 0.100 and 0.071 ns as a
``sg13g2_buf_2``, ``_4``, ``_8`` and ``_16``: the sizing's 90 ps target
asks for the ``sg13g2_buf_16``.

2. Cause
--------

The clock tree stage was run again from the 1.5 placement with a print of
each slew that ``clock_sizing.tcl`` reads for that root and clone. The
root read 0.1268 ns at every size in the first pass and 0.0944 ns in the
second; the clone read 0.0716 ns as a ``sg13g2_buf_2``, which is its slew
as a ``sg13g2_buf_16``. The sizing reads slews from the timing graph right
after the master swaps and a new wire estimate, and neither updates the
graph, so the level above the leaves read the slews of the sizes it had
before: a buffer whose old size met 90 ps kept the smallest size, and one
whose old size did not went to the largest. The leaf level's counts in the
first pass are the same with and without the mend, so it read fresh slews. The fault was there
in 1.4 too (14 of 251 buffers took ``sg13g2_buf_2`` in its first pass
against 134 of 253 in 1.5); the placement that the diodes changed gave more
old sizes under 90 ps, and so more ``sg13g2_buf_2`` clones.

3. Mend
-------

``clock_sizing.tcl`` calls ``sta::find_delays`` after each estimate and
before it reads the slews (6c74c0d). Nothing else in the flow changed.
The level above the leaves now sizes as 17, 3, 58 and 87 buffers of
``sg13g2_buf_2``, ``_4``, ``_8`` and ``_16`` in the first pass (was 134,
0, 7, 23) and 21, 7, 134, 117 after the fanout split (was 66, 2, 41, 64).

Measured so far, all with ``flow/check_layout.tcl``, slow corner:

================================  ==============  ==============
Figure                            1.5 (9ab4c33)   6c74c0d
================================  ==============  ==============
Clock tree database, estimate:
skew, read capture aside          1.042 ns        0.804 ns
mean insertion delay              2.974 ns        2.971 ns
Routed flow database, flow's own extraction, before the ECO rounds:
skew, read capture aside          n/a             0.824 ns
mean insertion delay              n/a             2.762 ns
read capture after the mean       n/a             0.528 ns
macro clock pins from the mean    n/a             -0.257/+0.167 ns
================================  ==============  ==============

The 6c74c0d clock tree figures come from a clock tree stage run with 4
threads in a separate work tree; the routed figures from ``make signoff
NUM_CORES=10`` in this checkout, from the 1.5 placement. On the routed
database the widest lane 5 entry branch spreads over 0.08 ns (was up to
0.534 ns on 1.5's round-1 extraction). The first ECO round's clock balance
read 2.517 to 3.386 ns (0.869 ns) and found a net for each of the 9
branches outside its 0.65 ns window; that round was stopped by hand at
about 30 minutes and started again, and neither ECO round nor sign-off
has finished on this layout. The 6 input diodes out of reach on the
routed database (west-edge ports) are the ones the ECO round places, as
in 1.5.

4. Not done
-----------

The ECO rounds, the sign-off, the hand-off views and the own checks of the
new layout; the skew target is not yet shown met. One ``make signoff``
from a clean checkout, which the requirements ask for, has not been run
on 6c74c0d or later.
