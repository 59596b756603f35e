.. ===========================================================================
.. power_baseline.rst : release 1.1 power by part and by unit
.. ===========================================================================

Release 1.1 power baseline
==========================

The release 1.1 final database (``release_1_1`` of the clean-checkout
release run of 2425aec) was measured with sign-off's power check alone, once
for each workload. The typical corner, extracted parasitics and the
workload's activity from the testbench run on the final netlist are
sign-off's own. The command lines, from a checkout of the release commit:

.. code-block:: text

   signoff run signoff/nyasa_aoc_test_hold.toml -D workload=workload -D power_mode=func \
     --only power -j 4 --out build/signoff/base11_func_power
   signoff run signoff/nyasa_aoc_test_hold.toml --only power,ir -j 4 --out build/signoff/base11_bist_power

.. code-block:: text

   PASS  power        5 of 5 items passed, 186 s
           note: activity comes from a run without cell delays, so glitch power is left out
   figures: power_mw=82.379

   PASS  power        5 of 5 items passed, 168 s
   PASS  ir           2 of 2 items passed, 362 s
   figures: power_mw=115.82

1. Power by part
----------------

The figures of the two runs are listed below in mW.

================  ==============  ==========
Figure            Reconstruction  BIST
================  ==============  ==========
Total                     82.379     115.815
Internal                  65.893     104.313
Switching                 16.465      11.481
Leakage                    0.022       0.021
Clock network             33.133      34.068
Sequential                25.210      20.284
Combinational              6.925       0.543
Macros                    17.111      60.920
Workload (us)            388.334     319.874
Energy (uJ)               31.991      37.046
================  ==============  ==========

2. Power by unit
----------------

``flow/power_units.py`` sums ``power/instances.tsv`` of each run by unit. A
cell on a clock net counts to the clock network, a named cell to its unit,
and an anonymous or repair cell to the units whose registers, macros or
output ports its output cone reaches, shared by endpoint count where there
are several. The rows add up to each run's total. Logic that feeds a macro
pin counts as the bank's logic, and the BIST row holds the engine, the south
and channel request stages and the fifteen collars. The slope unit has no
registers of its own, so its logic is in the queue's row.

.. code-block:: text

   python3 flow/power_units.py build/signoff/base11_func_power
   python3 flow/power_units.py build/signoff/base11_bist_power

The table gives instances, internal and switching power of the
reconstruction run and the total of both runs, in mW.

================================  =========  ========  =========  ==============  =======
Unit                              Instances  Internal  Switching  Reconstruction  BIST
================================  =========  ========  =========  ==============  =======
Clock network                         3,234    22.389     10.740          33.133   34.068
``u_lane[0]``                         3,654     2.042      0.461           2.503    1.267
``u_lane[1]``                         3,717     2.078      0.518           2.597    1.267
``u_lane[2]``                         3,662     2.058      0.458           2.517    1.267
``u_lane[3]``                         3,746     2.045      0.715           2.761    1.268
``u_lane[4]``                         3,804     2.084      0.494           2.578    1.271
``u_lane[5]``                         3,895     2.120      0.487           2.607    1.273
``u_lane[6]``                         3,703     2.068      0.435           2.504    1.272
``u_lane[7]``                         3,710     2.073      0.452           2.526    1.283
Lanes, total                         29,891    16.566      4.020          20.593   10.167
Bank macros                              12    16.661      0.047          16.712   58.771
Bank logic and capture registers      6,385     2.042      1.184           3.228    2.613
Channels                                959     0.861      0.236           1.097    0.838
Index unit                            1,015     0.997      0.013           1.010    1.074
Slope queue and slope unit              810     0.077      0.006           0.083    0.053
Sequencer                               900     0.727      0.038           0.765    0.789
Output unit                           4,896     1.249      0.014           1.263    1.311
Streamer                                154     0.071      0.001           0.072    0.074
AHB slave                             1,079     0.703      0.096           0.800    0.619
BIST engine, requests, collars        2,109     1.757      0.030           1.787    1.847
TAP                                   1,004     0.174      0.000           0.174    0.177
Map, reference, command macros            3     0.397      0.001           0.399    2.150
Map, reference, command logic           632     0.343      0.033           0.376    0.394
Centroid link                           185     0.180      0.005           0.185    0.202
Hop registers                            45     0.210      0.000           0.210    0.208
Crossings and resets                    407     0.489      0.001           0.490    0.459
Total                               455,800    65.893     16.465          82.379  115.815
================================  =========  ========  =========  ==============  =======

The instance count includes 402,080 fill cells, which draw nothing. Every
instance was placed by a rule: 3,233 on clock nets (33.133 mW), 10,329 by
name (42.309 mW), 38,388 by a single unit's output cone (6.751 mW), 1,762
shared between units (0.186 mW) and 8 by their input cone.

3. Reading
----------

The clock network is 40% of the reconstruction power. It holds 2,349
buffers, 97 delay buffers and 41 clones, all ``sg13g2_buf_16``, and 581 dummy
loads of the tree builder (2.4 mW), and 1,832 of the buffers drive clock
pins only, five or six each. Their internal power is 22.4 mW. The 17 fF input of each
``sg13g2_buf_16`` is as large as the load that it drives, so the nets above
the leaves switch as much again.

Of the 8,495 flip-flops without a load enable, 1,571 draw between 4.4 and
5.6 uW while their data stay constant, which is the clock-pin power of an
ungated ``sg13g2_sdfrbpq_1`` at 120 MHz (7.96 mW in all). In the lanes the
multiplier operands, partial products and product (1,024 flip-flops) draw
7.7 mW, and ``bcast_valid_q`` is 1 for 40% of the workload. The 811
flip-flops with an enable draw 3.2 mW, 2.6 mW of it in 505 that idle. The
enables of the bank macros are high only on the cycles that access them
(A_MEN 8.8% of the time, the map and reference memories 3.8%, the command
memory 1.2% on port A and 3.0% on port B).

The BIST run draws more, as the specification expects, and remains the IR
workload. Its clock network draws 34.1 mW, as much as in reconstruction,
because nearly every register stays clocked while the lanes are held.
