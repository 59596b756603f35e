.. ===========================================================================
.. design_review.rst : review findings against the plan and their cover
.. ===========================================================================

=====================
Design review record
=====================

1 Findings
==========

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second set of cases was worked through the
plan later. Every finding is listed below with the fix that the
specification now carries and the bench run or flow run that covers it.
Bench runs are named by their plusargs (``test=NAME``) in ``tb/nyasa_aoc_tb.sv``.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With ``cen_valid`` always high and a pupil whose last valid lenslet is
       early, the queues fill and lenslet 255 is accepted with up to eight
       subapertures owed, giving a latency of about 269 cycles.
     - high
     - ``cen_ready`` is throttled on the work accepted but not done, an
       unresolved lenslet counting as one subaperture. Map and reference are
       read in one cycle. From index 251 on, at most one other subaperture
       may be owed (interface 4.4).
     - ``test=workload`` prints ``FIGURE latency_cycles``; ``test=paced``
       checks the same bound at one lenslet every 4 cycles.
   * - R2
     - The frame end is lost when lenslet 255 is dropped or missing, so the
       sequencer never drains or sums the next frame into this one.
     - high
     - Every queue entry carries a last-of-frame bit, a dropped closing
       lenslet pushes a marker entry, and an index not above the previous
       one closes the frame and sets STATUS.seq_error.
     - ``test=frames``: 255 invalid in the map, shifted off the grid, and
       missing, back to back, against the model.
   * - R3
     - A drain that waits for ``line_sync`` ties latency and frame rate to
       the line rate, and the block stops without line syncs.
     - high
     - The half is chosen and granted in the ``clk`` domain. A newer set
       replaces an untaken one, and a line sync during a stream or with no
       new set starts nothing (interface 5.3).
     - ``test=handover``: slow, absent and mid-stream line syncs, two
       commits between line syncs.
   * - R4
     - A toggle crossing makes a phantom event when one side resets, for
       example a BIST start after a pulse on ``rst_n`` with ``tck`` stopped.
     - high
     - Every crossing is a four-phase handshake with a receiver ready level.
       The receiver arms only after it has seen the request low, and a
       receiver that leaves reset with the request high acknowledges it
       without delivering it, so the request is never withdrawn. The
       receiver's reset clears the sender's ready synchronizer at once, so
       no sender takes an event on a ready level that the reset has
       withdrawn (interface 3.3).
     - ``make reset-crossing`` cases A and B: a BIST start at the Update-DR
       edge with ``rst_n`` of 16.7 to 19 ns falling 0 to 12 ns later and
       ``tck`` running, and of 16.7 ns to 1 us with ``tck`` stopped; no run
       may follow. ``test=resets`` with two seeds: each reset alone at its
       minimum length at cycle offsets of each transfer, peer clock running
       and stopped, with at most one run after a start.
   * - R5
     - An AHB access to the map or the references during a frame makes a
       held lookup load the AHB word.
     - medium
     - Every macro read is captured at ``A_DOUT`` in the next cycle and
       tagged, and only the issuing stage is held.
     - ``test=contention``: AHB reads and rewrites of map and references
       at every cycle offset during frames, against the model.
   * - R6
     - A BIST start can land while the streamer reads port B or the lanes
       read a bank, which the macro forbids around a change of BIST_EN.
     - medium
     - The engine parks the datapath, withholds grants, waits for the
       stream to end and holds every enable low for one cycle on each side
       of the change.
     - ``test=bist_traffic``; an assertion in each SRAM wrapper fails any
       enable in the cycle before or after a change of BIST_EN.
   * - R7
     - Rounding after the shift truncates: acc x gain = 3, shift 1 gives 1.
     - low
     - ``clamp16((acc * gain + 2^(shift-1)) >>> shift)``, no rounding term
       at shift 0.
     - ``test=rounding``: ties of both signs, shift 0 and 31, both clamps.
   * - R8
     - Lane channels of 160 um cannot hold six lanes of about 54,000 um2.
     - high
     - Channels of about 300 um. The bank array is about 1,390 um tall and
       the south strip about 370 um.
     - The first placed run reports the cell density of each channel and
       the congestion over them, with the layout picture (``runs/``).
   * - R9
     - An IR limit derived from the lighter load lets a grid that drops
       4.7% at 1.25 times all-bank BIST pass.
     - medium
     - The power workload for IR is the heavier run as measured. The BIST
       run is expected to be heavier, and both runs' power is reported.
     - ``signoff`` ir on ``test=bist`` (106.2 mW and 0.46% on the first
       full pass, 97.0 mW and 0.44% on run D); the power of
       ``test=workload``, 95.7 mW and 82.0 mW, is measured beside it
       (``runs/first_full_pass.rst``, ``runs/eight_lane_pass.rst``).
   * - R10
     - ``u_map`` and ``u_ref`` turned to face east leave their Metal4 supply
       bars parallel to the Metal5 stripes.
     - low
     - Both stand unrotated with their pins to the north (MX) in the
       south-west corner.
     - ``signoff`` grid and macros checks; the floorplan check in CI holds
       the orientation.
   * - C1
     - An AHB read of a bank in the cycle after an engine read replaces the
       coefficients that the lane uses for three more steps.
     - high
     - The bank wrapper has an engine capture register that loads only
       after engine reads, and a separate 32-bit host capture register.
     - ``test=contention`` sweeps bank reads over 16 cycle offsets.
   * - C2
     - A line sync during a drain can grant the half being written and
       stream a torn set, or stream nothing after a commit.
     - high
     - The half is chosen at drain start. A request that finds no
       unstreamed set while a drain writes waits for the commit.
     - ``test=handover`` with line syncs inside drains.
   * - C3
     - With only two unresolved lenslets allowed, runs of dropped lenslets
       starve the lanes and the period exceeds 2,198 cycles.
     - high
     - Up to eight subapertures owed in mid-frame, the tight bound only
       from index 251 on.
     - ``test=workload`` prints ``FIGURE frame_cycles``.
   * - C4
     - An asynchronous ``rst_n`` during an AHB write can overwrite another
       word, so the memories cannot be assumed to survive a reset.
     - medium
     - ``rst_n`` leaves the macro contents undefined and the host reloads
       them. Port B only reads, so ``pix_rst_n`` keeps both command sets.
     - ``test=resets`` checks that no set is streamed after ``rst_n`` and
       that a set committed before ``pix_rst_n`` is streamed after it.
   * - C5
     - A reset of one domain clears the other side's crossing state
       asynchronously under running logic, so two flops can disagree.
     - medium
     - The request synchronizer of each handshake is cleared directly by
       the sender's reset and the ready synchronizer by the receiver's, so
       that no event cut off by a reset is delivered or taken later. The
       flops behind them can see that clear between two edges, which
       affects only the event that the reset discards. ``pix_rst_n`` is
       also captured in the ``clk`` domain and applied through a
       synchronizer. A stream that outlives ``rst_n`` is followed through
       the streamer's synchronized busy level, for which the BIST engine
       waits and whose half the drain leaves alone (specification 6.3).
     - ``make reset-crossing`` cases A to D: starts cut off by ``rst_n``
       with ``tck`` running and stopped, and ``rst_n`` during a stream
       followed by a BIST start or by a drain, with the stream's words
       checked. ``test=resets``, peer clock running and stopped.

2 Bank array, lane count and resets
===================================

The first routed layout missed setup, hold, recovery and clock limits on
paths that cross the bank array in one cycle. Findings S1 to S4 come from a
reading of that layout's sign-off report. The change that answers them, with
the move to 8 lanes, was then reviewed from the requirements and the
specification alone (V1 to V12), and the move of its register stages from
one set per bank to one set per lane channel was reviewed in the same way
(W findings). The table below lists every finding with its fix and cover.

.. list-table:: Findings on the bank array, the lane count and the resets
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The ``hrdata`` read path runs from the host capture of all twelve
       banks through one 12:1 select to the read data register, about
       1.6 mm in one cycle (-4.57 ns on the first layout).
     - high
     - A registered read stage per lane channel selects among its six
       banks, and the read data register selects between the two channels.
       A bank read takes five wait states (interface 7.1).
     - ``test=ahb`` checks five wait states exactly; sign-off slack on the
       next layout (``runs/``).
   * - S2
     - Host address, write data and enables, and the BIST bus, fan out from
       single south registers to all banks (768 data pins) in one cycle, and
       carry the worst hold misses into the macros.
     - high
     - A host and a BIST request stage per lane channel, and one BIST stage
       for the south macros. The engine read takes a second broadcast stage
       in the sequencer, so the look-ahead still names the engine's cycle.
     - ``test=contention`` sweeps bank accesses over the lane reads and
       checks the wait bounds; ``test=bist`` runs; sign-off hold.
   * - S3
     - At 8 lanes a lane reads two banks, and the second bank's 64-bit word
       crosses a column to the lane's select.
     - medium
     - Each lane stands under the column gap between its two banks, so no
       word runs further than one bank width (specification 8.2).
     - Sign-off slack of the coefficient paths on the next layout.
   * - S4
     - The delay cells behind the 24 bank read-capture gates win the macro
       read at the cost of the paths that the captures launch.
     - low
     - Kept while the read capture is the tighter path; the clock plan
       places the captures 0.5 to 0.7 ns after the mean (specification 6.4).
     - Sign-off slack of both paths on the next layout.
   * - V1
     - With lenslets 254 and 255 both valid and one owed at the acceptance
       of 255, the 8-lane latency is 165 cycles.
     - high
     - At 8 lanes nothing may be owed besides the lenslet being accepted
       once the index is 251 or higher (interface 4.4).
     - ``test=workload`` prints ``FIGURE latency_cycles`` (limit 150).
   * - V2
     - The ID register's value in the register table is the 12-lane one.
     - medium
     - 0x0A0C_0008 at 8 lanes.
     - ``test=ahb`` reads ID against the package's ``LANES``.
   * - V3
     - A held host enable would rewrite the last word in every free cycle
       and keep an enable high across a change of BIST_EN.
     - medium
     - Bank enables are one-cycle pulses, and only address, half and data
       hold.
     - ``bist_enable_check`` assertions at every macro in all bench runs.
   * - V4
     - A registered BIST_EN would keep the ``bist`` mode's case value from
       the macros.
     - medium
     - BIST_EN is not registered.
     - ``signoff`` sdc and slack in the ``bist`` mode.
   * - V5
     - Holding the resets high through capture leaves a stuck-inactive
       clear undetected by scan.
     - medium
     - Accepted and stated (specification 6.3), capture row of the modes
       table holds the resets.
     - ``test=resets`` and the reset simulation cover the clears.
   * - V6
     - Several distances of the timing table do not fit the floorplan.
     - low
     - Recomputed per stage (specification 10).
     - Sign-off slack on the next layout.
   * - V7
     - The BIST run length is given twice with different figures.
     - low
     - One figure, about 5,400 cycles (specification 7.3).
     - ``test=bist`` bounds each run between 5,376 and 50,000 cycles.
   * - V8
     - The count of steps owed in mid-frame is the 12-lane one.
     - low
     - 192 steps at 8 lanes.
     - ``test=workload`` commit period.
   * - V9
     - One reset stage for the whole south strip and west zone spans over
       4 mm.
     - low
     - Three stages for the west zone, the AHB slave and the south-east
       units, and named stages for the channel, hop and read registers.
     - ``test=resets``; sign-off recovery and removal.
   * - V10
     - The first edge that takes a transfer after ``rst_n`` is not given.
     - low
     - The fourth rising edge of ``clk`` (interface 3.2).
     - ``test=resets`` writes SHIFT at the release edge (ignored) and CTRL
       one edge later (taken).
   * - V11
     - Posted bank writes: a read of the same word right after a write is
       not specified.
     - medium
     - A read after a write always returns the written word, and the
       contention wait is taken before the request is issued (interface
       7.1).
     - ``test=contention`` writes a bank word and reads it back at every
       offset of the lane read.
   * - V12
     - The point at which the BIST_EN quiet cycles are counted is not named.
     - low
     - At the macro pins (interface 8.2).
     - ``bist_enable_check`` in each wrapper.
   * - W1
     - Read literally, the look-ahead flag of the sequencer rises one cycle
       too late, so a host request and an engine read meet at a bank.
     - medium
     - The cycle of the flag is stated (specification 5.1), and the port
       mux asserts that both enables are never high together.
     - The port mux assertion in every bench run; ``test=contention``.
   * - W2
     - The area bound of the outline does not follow from its own figures.
     - medium
     - Derived once from the 53% outline (specification 8.1).
     - ``signoff`` goal ``die_area_um2`` on the next layout.
   * - W3
     - A diagnostic inversion held in a shared BIST stage would make every
       macro of the channel fail.
     - medium
     - Each collar applies the inversion from its own mask and address.
     - ``test=bist`` diagnostic runs whose masks name only some macros of
       each channel.
   * - W4
     - The timing table still places the engine request at the bank.
     - low
     - Corrected, with the south BIST stage added (specification 10).
     - Sign-off slack on the next layout.
   * - W5
     - How an accumulator entry is cleared for the next frame is not given,
       and a clear behind the first load would zero the late channel.
     - medium
     - The drain clears nothing; the first step of a frame loads its
       product (specification 4.3).
     - ``test=workload`` checks all 96 commands of every frame.
   * - W6
     - The track demand through the column gaps is not given.
     - low
     - About 80 tracks per layer in each gap against 150 to 250 wires
       (specification 8.3).
     - Global-route overflow on the next layout.

3 Release 1.1 production-test ECO
=================================

A read of release 1.0 found the faults T1 to T7. The planned change was then
reviewed from the requirements and the specification alone, before the patch
was written, and findings P1 to P15 come from that review. The table below
lists each finding with its fix and the test or run that covers it. Tests
named by path are in ``tests/``, and ``gatesim`` runs are on the netlist of
the ECO's routed database.

.. list-table:: Findings on release 1.0 and on the ECO planned for 1.1
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - With ``test_mode`` at 1 the enables, addresses and BIST_EN of all
       fifteen macros come from scan registers, so shift and capture read
       and write them at random, and BIST_EN switches with an enable high.
     - high
     - A gate beside each macro holds every enable and BIST_EN at 0 while
       ``test_mode`` is 1 (interface 10.4).
     - ``test_hold/run.sh`` on the RTL and ``gatesim --only hold`` on the
       netlist, each failing on release 1.0 and passing on 1.1;
       ``cases/hold_gate_bypass.tcl`` removes one gate and fails the
       gate-level run.
   * - T2
     - Port B of the command memory is read only as up(r0) on the zero
       background, so a port B output bit stuck at 0 or two port B
       addresses reading one word pass BIST.
     - high
     - A second March C- pass reads the command memory through port B and
       writes it through port A (interface 8.1).
     - ``gatesim --b-fault`` with an output bit stuck at 0 and at 1 and an
       address bit stuck at 1 and at 0. On release 1.0 three pass unseen
       and the stuck-at-1 bit is caught by element 7; on 1.1 each is
       reported at the address that the March order gives.
   * - T3
     - The port B BIST read is timed in ``bist`` as a ``pix_clk`` to
       ``clk`` crossing under a maximum delay that ignores clock latency,
       because the kit's Liberty launches B_DOUT from B_CLK only.
     - medium
     - Sign-off reads the macro from a copy of the kit's view with the
       B_DOUT arc from B_BIST_CLK as well (``flow/macro_bist_liberty.py``).
       ``bist.sdc`` cuts the B_CLK arc and ``func.sdc`` the B_BIST_CLK one.
     - ``flow/check_bist_reads.tcl`` on the BIST read of every macro, which
       fails with the kit's view and passes with the copy; sign-off timing
       in ``bist``.
   * - T4
     - ``scan_en`` is held by case analysis in every sign-off mode, so its
       path to about 9,300 scan multiplexers and the clock gates is timed
       nowhere, and the idle ``scan_clk`` cycles around a capture were not
       derived.
     - medium
     - ``scan_en`` changes only in an idle ``scan_clk`` cycle, and is
       bounded by the 12 ns left of that cycle in ``shift`` and ``capture``
       (interface 10.5). Timed against ``scan_clk`` with the 40% budget
       instead, it missed by 2.4 ns at the falling-edge TAP registers and
       broke the port skew limit of ``scan_clk``.
     - Sign-off timing in ``shift`` and ``capture`` (0.57 ns to spare at a
       lane 0 clock gate); ``gatesim --only hold`` makes every change in an
       idle cycle and asserts the rule.
   * - T5
     - The supply pins lie inside the abstract's TopMetal2 blockage, and a
       VDD line from the north edge would cross the VSS strap.
     - high
     - TopMetal2 stubs from each tap to the north edge, the VSS strap
       opened where a VDD stub crosses it, pins at the edge, and the
       abstract open around them (integration 2).
     - Sign-off grid, routing and static drop with the supply points at the
       new pins; ``flow/check_layout.tcl`` TopMetal2 spacing; the kit's
       TopMetal2 rules on the changed region.
   * - T6
     - The per-mode figures of the README stand in no committed record, and
       ``runs/signoff.csv`` carries run E's figures.
     - low
     - ``runs/release_1_0_modes.rst`` from the release run's report, and a
       record written with ``--record`` on the released database.
     - ``runs/release_1_0.rst``.
   * - T7
     - Nothing says whether the block is delivered with fill.
     - low
     - It is not, and the chip's fill must cover it (integration 1).
     - None, a statement.
   * - P1
     - A generated clock on B_CLK gets no latency, because the macro has no
       arc from B_BIST_CLK to B_CLK, so setup is optimistic by the ``clk``
       insertion delay.
     - high
     - No generated clock. Sign-off refuses a latency set on one, and an
       input delay at B_DOUT, so the arc is added to a copy of the view (T3).
     - ``flow/check_bist_reads.tcl``.
   * - P2
     - The new clock is in no clock group, so B_DOUT paths into ``pix_clk``
       registers are timed as synchronous in ``bist``.
     - high
     - No new clock. In ``bist`` the streamer's ``data_valid_q`` is held at
       0, since no stream runs during BIST, so B_DOUT meets no ``pix_clk``
       register there.
     - Sign-off timing and crossings in ``bist``.
   * - P3
     - The planned second pass read each command memory word through both
       ports in one cycle, which the macro's datasheet does not cover.
     - medium
     - Port A only writes in the second pass, and every read goes through
       port B.
     - ``gatesim --b-fault`` runs, and the bench's BIST runs.
   * - P4
     - As planned, a port B fault found in the second pass reported bit 8
       at 0, the same as a port A cell fault.
     - medium
     - The command memory's collar marks the second pass as port B, so bit
       8 is 1 (interface 8.3).
     - ``gatesim --b-fault`` checks the whole 10-bit result.
   * - P5
     - The BIST length doubles, so the documented cycle counts and the
       program that waits 1,000 ``tck`` cycles instead of polling are stale.
     - medium
     - Figures corrected, and the wait is 2,000 ``tck`` cycles
       (interface 8.4).
     - ``gatesim`` BIST run measures start to done.
   * - P6
     - A multiplexer from B_DOUT into the port A capture would add a
       ``pix_clk`` to ``clk`` crossing in ``func``.
     - low
     - Dropped. Port B words are captured in the existing port B register.
     - Sign-off crossings.
   * - P7
     - When ``test_mode`` falls, the gates open and the scan data in the
       BIST and functional registers reaches the macro pins.
     - medium
     - The protocol clears every register with ``rst_n`` before
       ``test_mode`` falls (interface 10.5, step 6).
     - ``test_hold/run.sh`` and ``gatesim --only hold`` leave test mode
       that way and check every word afterwards.
   * - P8
     - Entering test mode during a BIST run breaks the quiet cycles around
       BIST_EN.
     - low
     - The protocol forbids it (interface 10.5, step 1; integration 6).
     - None, a rule of use.
   * - P9
     - A 40% input delay on ``scan_en`` is not the protocol's timing, and
       its hold against ``scan_clk`` at 9,300 pins may fail without repair.
     - medium
     - See T4.
     - Sign-off timing in ``shift`` and ``capture``.
   * - P10
     - The plan did not say how the new registers are reset and scanned,
       or where the new cells go.
     - medium
     - Both registers have an asynchronous clear, are mux-D scan cells and
       are stitched into the chains, and the chain file is rewritten. The
       cells are placed by the legalizer next to the pins they drive, and
       no cell of release 1.0 moves.
     - Sign-off frozen, equivalence and placement; ``gatesim`` scan shift
       with the rewritten chain file.
   * - P11
     - The gates add a stage on the macro enable paths, and no slack was
       given for them.
     - low
     - None needed if timing closes.
     - Sign-off timing before and after (``runs/release_1_1.rst``).
   * - P12
     - A port A write and a port B read of one word in consecutive cycles
       is not covered by the datasheet.
     - low
     - None. The cycles are 8.33 ns apart.
     - Not checkable with the kit's data.
   * - P13
     - The restart and the clear of the pass register need direct tests.
     - low
     - The restart is qualified by BIST_EN and the pass register, and the
       register is cleared by the start and by ``rst_n``.
     - The bench's ``test=bist`` runs three BIST runs back to back, two of
       them diagnostic. A reset in the second pass and a start during it
       are not tested.
   * - P14
     - The second pass covers 512 addresses for one 256-word macro.
     - low
     - Kept, at 10,497 operations against 50,000 allowed.
     - None.
   * - P15
     - Untested: the functional port B pins, logic that feeds only macro
       pins, and the ``test_mode`` changes themselves.
     - low
     - Listed as open in the integration notes.
     - None.

4 Release 1.2 power measures
============================

The measures of specification section 9.4 were reviewed from the
requirements and the specification alone, before the RTL was changed, and
findings R1 to R9 come from that review. The table lists each with its fix
and the test or run that covers it.

.. list-table:: Findings on the power measures planned for 1.2
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A lane gate enabled only by the valid bits that the three stages
       already hold is closed at the edge that loads the first step after
       a gap, so that step multiplies the previous operands. One frame with
       a single lenslet then gives command 0 instead of 100.
     - high
     - Each gated stage has its own gate, opened by the valid at its
       input: ``bcast_valid_q`` for the operands, ``select_valid_q`` for
       the partial products and ``mul_valid_q`` for the product. Section
       9.4 names them.
     - The lockstep test against 1.1 (``tests/lockstep``) with gaps in the
       step stream, and the testbench's ``frames`` and ``paced`` runs on
       RTL and netlists.
   * - R2
     - ``sg13g2_slgcp_1`` and ``sg13g2_dlygate4sd3_1`` driving a
       ``sg13g2_buf_16`` input and some wire reach 150 ps of slew at the
       slow corner.
     - medium
     - The buffers that a gate or delay cell drives are leaves or the level
       above them in most branches, and are sized down with them. The slew
       at every clock-tree pin is measured on the final layout.
     - Sign-off's clock checks (clock-pin slew at typical within 150 ps,
       32 of 32 on the release database). The slow-corner slew at every
       clock-tree pin is not measured, since no SDC sets a clock-path
       limit.
   * - R3
     - A gate whose enable is narrower than the register's load condition
       loses loads, for example a collar clear after a diagnostic run.
     - medium
     - Each gate's enable is the register's 1.1 load condition or wider:
       the collar takes ``clear`` or ``compare.check``, the skid queue a
       push or a pop, the read stage its load, the channel read data any
       loaded flag, the AHB data registers their two states.
     - The lockstep test with diagnostic and normal BIST runs back to back,
       and the testbench's ``bist`` run.
   * - R4
     - A placement estimate with activity from the 1.1 run cannot see the
       new gated nets or the wire capacitance that routing adds.
     - medium
     - The estimate after clock-tree synthesis simulates the workload on
       that stage's own netlist (``flow/power_estimate.sh``). The targets
       are judged by sign-off's power check on the final routed database,
       in both workloads, as the baseline was.
     - ``runs/release_1_2.rst``: 57.4 mW estimated after the tree, 58.5 mW
       by sign-off on the routed release database.
   * - R5
     - Smaller clock buffers shrink the cell area against which the hold
       buffers are limited to 10%.
     - low
     - The hold-buffer share is measured on the 1.2 layout.
     - ``flow/check_layout.tcl`` in ``make signoff``: 4.21% of the cell
       area on the release database (1.1: 2.87%).
   * - R6
     - The hand-off Liberty arcs include the clock insertion delay, which
       the resized leaves and a gated ``hrdata`` register change.
     - low
     - Pins and LEF stay as 1.1's. The Liberty view is written again and
       compared with flat timing, and the port budgets are sign-off's.
     - ``flow/check_lef.py`` against 1.1's LEF, ``flow/compare_views.tcl``,
       and sign-off's port checks.
   * - R7
     - The new test enables load ``scan_en``, whose bound in shift and
       capture left 0.57 ns in 1.1.
     - low
     - Timed again with every new gate as an endpoint. The first 1.2
       layout missed the bound by 0.94 ns, so every ECO round now sizes up
       the repeaters on the latest ``scan_en`` path
       (``flow/eco_test_paths.tcl``). The interface's gate count follows
       the netlist.
     - Sign-off timing in shift and capture (+1.000 ns on the release
       database), and the scan shift simulation through every chain.
   * - R8
     - A hold condition kept behind a gate leaves a hold mux whose select
       fault is not observable in capture.
     - low
     - Gated registers take D without a condition where the load
       condition is the enable. The skid queue's second entry and the
       collar keep a condition, so those muxes remain.
     - None. There is no fault simulation of the netlist.
   * - R9
     - The register count of the lane measure is ambiguous.
     - low
     - 128 registers per lane, 1,024 in all.
     - Section 9.4.
