First placement of the full RTL
===============================

``make place`` and ``make report-place`` were run on the first full RTL with
eight threads. The run covers finding 8 of the design review (lane channel
density and congestion) and the placed timing target.

1. Lane channels and congestion
-------------------------------

The channels lie between bank rows 0 and 1 (A) and rows 2 and 3 (B), over
the 2,433 um of the bank array. Global routing used the final layer
adjustments (Metal2 0.65, Metal3 0.50, Metal4 and Metal5 0.15).

.. code-block:: text

   channel A: 2433 x 300 um, 13448 cells, density 36.8%
   channel B: 2433 x 300 um, 15781 cells, density 44.5%
   Total          2262238        671891           29.70%             0 /  0 /  0
   congested gcells, channel A: 0

Both channels stay under the 45% that the plan allowed before the tree and
repair, and no gcell overflows. The picture (``first_place.png``) shows the
lanes in the channels, the queue and sequencer spilling into the west zone
at the channel ends, and the south strip filled between ``u_ref`` and
``u_cmd``.

2. Placed timing
----------------

Timing was read in the ``func`` mode at the slow corner with ideal clocks,
placement parasitics, 5% derates and 3% setup uncertainty.

.. code-block:: text

   clk      WNS   -0.270 ns  TNS     -1.056 ns  failing endpoints 6
   pix_clk  WNS    0.000 ns  TNS      0.000 ns  failing endpoints 0
   tck      WNS    0.000 ns  TNS      0.000 ns  failing endpoints 0

The target was -0.42 ns. All six failing endpoints are ``hrdata`` outputs.
The worst path starts at ``u_ahb.bank_q[1]`` and passes nine gates of the
read multiplexer before the port, against 4.33 ns after the 3.75 ns output
delay. The plan registers the AHB outputs at the pins; ``hrdata`` should
come straight from a register. The next groups are met: recovery from the
reset synchronizers by 2.76 ns, and the ``u_cmd`` port B capture
(``u_cmd.b_dout_q``) by 2.34 ns under the crossing bound.

3. Figures
----------

The table compares the run with the development netlist used for bring-up.

=================================  ==============  ==============
Item                               Development     Full RTL
=================================  ==============  ==============
Core (um)                          2,817 x 1,758   2,887 x 1,803
Placed utilization                 58.1%           57.2%
Channel A, B density               33.8%, 46.0%    36.8%, 44.5%
Overflow                           0               0
Scan chains                        704 to 705      1,227 to 1,228
Lockup latches                     4               4
``make ci-place``                  5.6 min         11.8 min
=================================  ==============  ==============

``make ci-place`` was timed from synthesis to the last check. Not checked at
this stage: hold (ideal clocks), routing, IR drop.
