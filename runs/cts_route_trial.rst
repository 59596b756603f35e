Placed timing by mode and global route after the clock tree
===========================================================

The flow was rerun from synthesis on the RTL of commit 2676547 with the flow
SDC of commit 11447fb (``make cts``, eight threads), and global routing
(``do-5_1_grt``) was started on the tree. The placed database was also timed
in each sign-off mode.

1. Placed timing in every mode
------------------------------

Each mode's SDC was read on ``3_place.odb`` with placement parasitics, both
corners loaded and ideal clocks, before any hold repair.

=========  ===================  ==================  ===================
Mode       Setup WNS (ns)       Setup TNS (ns)      Hold WNS (ns)
=========  ===================  ==================  ===================
func       -0.25                -0.25               -0.33
bist       -0.25                -0.25               -0.33
shift      +0.50                0.00                -0.33
capture    +0.17                0.00                -0.33
=========  ===================  ==================  ===================

The one setup miss in ``func`` and ``bist`` is the AHB read mux:

.. code-block:: text

   hrdata[14] (output)                     4.33    4.58   -0.25 (VIOLATED)

Hold is not repaired before the tree, so the hold figures only show the
work left for repair.

2. Clock tree
-------------

The tree step repaired hold at both corners with 2,165 buffers (+1.1% of
area) and left setup at -1.546 ns under the flow SDC, on the recovery check
of the TAP's falling-edge registers:

.. code-block:: text

   final |  0 | 302 | 5 | 0 | 16 | +0.0% | -1.546 | -2.0 | -8.1 | 36 | u_tap.tdo_en$_DFF_NN0_/RESET_B
   [INFO RSZ-0032] Inserted 2165 hold buffers.

3. Global route
---------------

Global routing did not converge and was stopped after about 60 minutes. The
congestion reports show the overflowing gcells falling from 9,718 (mostly
vertical, spread over the channels) at the fifth extra iteration to 136 at
the last report, all horizontal and grouped at x = 600 to 1,000 um and
y = 600 to 900 um, the west end of the lower lane channel:

.. code-block:: text

   [INFO GRT-0019] Found 3131 clock nets.
   Metal2     Vertical       756342        248808          67.10%
   Metal3     Horizontal    1083777        519871          52.03%
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_lane\[4\].u_mac.g_entry\[1\].entry_clk
   comment: capacity:20 usage:21 overflow:1

The nets in those gcells are lane operands, the drain chain
(``drain_word``), bank read data and gated clock leaves. The placement-stage
global route of ``first_place.rst`` had no overflow, so the tree's 3,131
clock nets with their non-default rules, the hold buffers and the Metal3
adjustment of 0.50 take the last horizontal tracks where the slope
broadcast, the drain chain and the lane inputs meet at the channel's west
end.

4. Next run
-----------

The fixes for the next run, all to be judged at global route:

- ``hrdata`` straight from a register (RTL), as the plan requires.
- Non-default rules only on the clock trunks, not on the leaves behind the
  132 clock gates.
- A lower Metal3 adjustment and a placement density limit at the west ends
  of the channels, where the queue, the sequencer and the first lanes meet.
- The TAP's falling-edge registers reset from the synchronized tck reset
  with a recovery check against the falling edge, to be read in sign-off
  timing rather than the flow SDC.

Not run: detailed routing, sign-off timing after the tree, IR drop, DRC.
