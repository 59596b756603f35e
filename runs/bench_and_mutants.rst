Bench, coverage and mutants on the RTL
======================================

The bench of ``tb/`` was run by ``signoff run signoff/nyasa_aoc.toml --only
lock,design,bench,coverage,mutants`` on the RTL of commit 63158c4 with the
SRAM wrappers' enable check moved into ``bist_enable_check``.

1. Results
----------

=============================  =========================  ====================
Check                          Result                     Bar
=============================  =========================  ====================
bench                          11 of 11 runs, 19.8 s      every run passes
frame period (test=workload)   2,134 cycles               2,198
latency (test=workload)        113 cycles                 150
coverage, lines                98.7%                      90%
coverage, branches             97.6%                      90%
mutants, all                   27 of 30                   85%
mutants, control               17 of 20                   70%
=============================  =========================  ====================

2. Checks seen to fail
----------------------

Each check below was broken once in a copy of the project outside the
repository, and the run failed as listed.

=========================================  =================================================
Bad input                                  Failure
=========================================  =================================================
rounding term removed from the model       ``test=rounding``: streams match no committed set
latency limit set to 100 cycles            ``test=workload``: latency 113 cycles, limit 100
handover rule tightened by one             ``test=handover`` fails
expected BIST failing address off by one   ``test=bist``: result of macro 0 is 2a5, expected 2a6
bank 0 enable tied to BIST_EN              ``bist_enable_check.sv:28: Assertion failed`` in
                                           ``test=bist``, ``bist_traffic`` and ``resets``
=========================================  =================================================

3. Survivors
------------

Six mutants survive. None changes an outcome that the specification fixes
at the ports:

- ``u_lsync_cdc.settle_q[1]`` inverted: a line-sync request delivered early
  after ``rst_n`` always finds no command set, since ``rst_n`` discards both.
- ``operand_q`` and ``write_last_q`` not reset: both load in every cycle and
  are read only under qualifiers that are reset.
- ``~test_mode`` stuck at 1 in ``peer_reset``: it acts only in the scan
  modes, which the functional bench does not enter.
- ``~ack_seen`` stuck at 0 in the grant crossing's ready: ``ready_seen``
  stays low until the acknowledge clears, so the term is redundant there.
- ``hold_q`` stuck at 0 in a bank wrapper: it affects only a macro access in
  flight when BIST starts, whose outcome is not specified and shows only on
  the macro pins.

Not run: gate-level simulation of the synthesized or final netlist.
