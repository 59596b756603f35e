Clock tree trial with the flow constraints
==========================================

``make cts`` was run on the first placement of the full RTL to try
``flow/post_cts.tcl``, which reads ``constraints/flow.sdc`` again once the
tree is built and repairs setup and hold in one session at both corners.
The flow SDC leaves ``scan_en`` and ``test_mode`` free, so the functional
clocks and ``scan_clk`` are timed together behind the clock muxes.

1. Lockup latches under the functional clocks
---------------------------------------------

The first trial stopped setup repair on a path that no mode has:

.. code-block:: text

   Startpoint: scan_lockup_6_1 (negative level-sensitive latch clocked by tck)
   Endpoint: u_output.total_q[9]$_DFF_PN0_ (rising edge-triggered flip-flop clocked by clk)
     16.267   42.269   time given to startpoint
               -9.007   slack (VIOLATED)

With ``test_mode`` free, ``tck`` also clocks the lockup latch, which then
lends time to a ``clk`` register under the ``tck`` to ``clk`` crossing bound.
Hold repair gave up on the ``pix_clk`` to ``clk`` synchronizer under
``scan_clk`` (RSZ-0064, -0.224 ns), where the two domain trees differ by
about 0.8 ns. The flow SDC now cuts the functional clocks through the
lockup latches once they exist; ``scan_clk`` still times them.

2. Second trial
---------------

With the cut, hold closed and setup was left with one group:

.. code-block:: text

   final |  1 | 109 | 10 | 0 | 6 | +0.0% | -1.799 | -3.4 | -6.7 | 5 | u_tap.tdo$_DFF_NN0_/SCE
   final |  0 | 1850 | 0 | +1.0% | 0.060 | 0.000 | u_bank_11.u_mem.host_dout_q[10]$_DFF_PN0_/SCD
   [INFO RSZ-0032] Inserted 1850 hold buffers.

The five endpoints are the scan enables of the falling-edge TAP registers,
which have half a ``scan_clk`` period after the 8 ns input budget. Sign-off
holds ``scan_en`` by case analysis in every mode, so the flow SDC now drops
setup from ``scan_en``. That change was made after this trial and has not
been run.

3. Figures
----------

The table compares the two trials after repair.

=========================  ===========  ===========
Item                       First        Second
=========================  ===========  ===========
Worst setup (flow SDC)     -9.016 ns    -1.799 ns
Worst hold (flow SDC)      -0.224 ns    +0.060 ns
Hold buffers               102          1,850
=========================  ===========  ===========

Not checked: sign-off timing of the tree in the four modes, clock slew and
skew, and whether the ``func`` mode sees the latch paths (a
``report_checks -through`` on the latch outputs did not finish in 30
minutes and was stopped).
