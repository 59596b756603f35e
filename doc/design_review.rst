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
       without delivering it, so the request is never withdrawn
       (interface 3.3).
     - ``test=resets`` with two seeds: each reset alone, at its minimum
       length, at every cycle offset of each transfer, peer clock running
       and stopped.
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
     - The peer reset is captured asynchronously in the local clock's
       flops and applied through a synchronizer as a synchronous clear. The
       request synchronizer of each handshake is still cleared directly by
       the sender's reset, so that a request cut off by that reset cannot
       arrive later. The flops behind it can see that clear between two
       edges, which affects only the request that the reset cut off.
     - ``test=resets``, peer clock running and stopped.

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
