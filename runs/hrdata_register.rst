Registered AHB read data
========================

The placed ``func`` and ``bist`` modes missed by 0.25 ns on ``hrdata``, where
the read multiplexer of registers and macro capture registers drove the
ports against the 3.75 ns output budget (``cts_route_trial.rst``). Commit
379ab93 loads the read data into a register in an extra wait state, so that
``hrdata`` comes straight from a flop, as the plan requires for the AHB
outputs. Register reads now take one wait state and macro reads three; the
bench checks both counts, and all eleven runs, coverage (98.7% of lines,
97.6% of branches) and both mutant bars pass.

1. Placed timing
----------------

``make place report-place`` was rerun from synthesis with eight threads, and
each mode's SDC was read on the placed database with placement parasitics,
both corners and ideal clocks, before hold repair.

=========  ================  ================  =================
Mode       Setup WNS before  Setup WNS after   Hold WNS after
=========  ================  ================  =================
func       -0.25             +0.22             -0.39
bist       -0.25             +0.22             -0.39
shift      +0.50             +0.57             -0.39
capture    +0.17             +0.10             -0.39
=========  ================  ================  =================

.. code-block:: text

   clk      WNS    0.000 ns  TNS      0.000 ns  failing endpoints 0
   channel A: 2433 x 300 um, 13396 cells, density 36.1%
   channel B: 2433 x 300 um, 15698 cells, density 44.3%
   Total          2262238        683012           30.19%             0 /  0 /  0

The lane channels stay under 45% and the placement-stage global route has no
overflow. ``make ci`` was run in a fresh clone with an empty HOME on the
commit before this change (a5db475, six threads) and on commit 63158c4,
which records this run (eight threads). Both passed in about 14 to 16
minutes: bench, coverage, mutants, the flow through placement with its
floorplan and constraint checks (8 chains of 1,231 to 1,232 registers on
63158c4), and ``signoff run --early`` in all four modes.

Not run: the clock tree and global route on this netlist.
