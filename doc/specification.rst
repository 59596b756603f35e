.. ===========================================================================
.. specification.rst : design specification, floorplan and clocking
.. ===========================================================================

===============================
Nyasa-AOC design specification
===============================

1 Design
========

Nyasa-AOC is the correction engine of a retinal imaging scanner's adaptive
optics loop. It takes the centroids of a 16 x 16 Shack-Hartmann lenslet grid,
moves them into pupil coordinates, forms x and y slopes against reference
centroids, multiplies the slopes by a 96 x 256 reconstruction matrix and
streams the 96 resulting mirror commands to the mirror driver. It is built in
IHP SG13G2 as one flat level, ``nyasa_aoc``, with fifteen SRAM macros, and
runs at 120 MHz at the slow corner (1.08 V, 125 C).

The ports, registers and protocols are specified in ``interface.rst``. This
document gives the structure, the pipeline, the clocking, the floorplan and
the power grid, and derives their sizes and margins.

2 Units
=======

The units are listed below in data-flow order. All run on ``clk`` except the
streamer and the TAP.

.. table:: Units

   ================== ====================================================== ==========
   Unit               Function                                               Clock
   ================== ====================================================== ==========
   ``cen_input``      link registers at the west pins, throttled ready       clk
   ``index_unit``     pupil shift, bounds, map lookup, frame closing         clk
   ``slope_unit``     reference lookup, subtraction, saturation              clk
   ``slope_queue``    queue of subaperture, slopes and last-of-frame bit     clk
   ``mac_sequencer``  step issue, bank addresses, drain and commit control   clk
   ``mac_lane`` x 8   coefficient select, multiplier, 12 accumulators, drain clk
   ``coef_bank`` x 12 512 x 64 matrix bank with host port arbitration        clk
   ``output_unit``    scale, round, clamp, command writes, buffer handover   clk
   ``pix_streamer``   line-sync requests, streams the granted half           pix_clk
   ``ahb_slave``      AHB-Lite decode, registers, macro access               clk
   ``mbist_ctrl``     March C- engine for all macros                         clk
   ``jtag_tap``       IEEE 1149.1 controller and BIST data registers         tck
   ================== ====================================================== ==========

The size parameter is ``LANES``, the number of MAC lanes. It must divide the
96 actuators, and the accepted range is 8 to 12, so 8 and 12 are its legal
values. The block is built with 8, the count whose trial synthesis came
nearest the planned size. The value is set once, in ``nyasa_aoc_pkg``, which
the RTL, the testbench and the reference model all read.

3 Reconstruction schedule
=========================

A lane owns ``E = 96 / LANES`` actuators, 12 at 8 lanes, in ``E / 4`` quads of
four. Quad ``q`` of the matrix lies in bank ``q / 2``, and word ``4s + 2a +
q[0]`` of that bank holds the four coefficients of quad ``q`` for
subaperture ``s`` and axis ``a``. A valid subaperture costs ``2E`` steps, 24
at 8 lanes. Step ``t`` belongs to group ``t[4:2]``, whose quad within the lane
is the group modulo ``E / 4`` and whose axis is the group divided by ``E /
4``. In step ``t`` every lane adds coefficient ``t[1:0]`` of its quad, times
the slope of the group's axis, into accumulator ``4 (group mod E/4) +
t[1:0]``.

Each bank is read once in every group that uses one of its quads, and the
word then serves the four steps of the group. At 8 lanes lane ``2r`` reads
banks ``3r`` and ``3r + 1``, and lane ``2r + 1`` banks ``3r + 1`` and ``3r +
2``, so a bank is read four times in the 24 steps of a subaperture and has 20
free cycles for host accesses. The 128 subapertures fill the 512 words of
every bank exactly, at either lane count.

A frame of 128 valid subapertures costs ``128 x 2E = 24,576 / LANES`` cycles
of lane work, 3,072 at 8 lanes and 2,048 at 12.

4 Pipeline and latency
======================

4.1 Arithmetic widths
---------------------

The widths below set the cell count and are fixed.

.. table:: Arithmetic widths

   ================== ======= ================================
   Quantity           Width   Format
   ================== ======= ================================
   centroid x, y      12      unsigned
   reference x, y     16      two's complement
   slope              16      two's complement, saturated
   coefficient        16      two's complement
   product            32      two's complement
   accumulator        40      8 guard bits over 256 terms
   gain, shift        16, 5   unsigned
   command            16      two's complement, clamped
   ================== ======= ================================

A product of two 16-bit values needs at most 31 bits plus sign, and 256 such
terms need 8 more bits, so 40 bits cannot overflow.

4.2 Latency budget
------------------

The loop budget allows 150 cycles from the acceptance of lenslet 255 to the
commit. The budget at 8 lanes is given below.

.. table:: Latency budget at 8 lanes

   ========================================================= ========
   Stage                                                     Cycles
   ========================================================= ========
   input register                                            1
   shift, bounds, map and reference read, capture            3
   slope and validity                                        1
   slope queue and issue                                     1
   broadcast to the lanes                                    2
   bank request register, read and capture                   3
   select, multiply, accumulate                              4
   steps of the last subaperture                             24
   drain, 96 words and the channel skew                      97
   output pipeline and write                                 4
   commit                                                    1
   total                                                     141
   ========================================================= ========

At 8 lanes no other subaperture may be owed at the acceptance of lenslet 255
(``interface.rst`` section 4.4). The drain is bound by the single write port
of the command memory, so it cannot be shortened, and the margin is nine
cycles. At 12 lanes one more subaperture of 16 steps may be owed and a
subaperture costs 16 steps, which gives 149 cycles.

4.3 Drain chain
---------------

The lanes of each channel form one segment of a shift chain with one 40-bit
register per lane, and a hop register joins the east end of the channel A
segment to the west end of the channel B segment. At the start of each of the
``E`` drain rounds every lane loads one accumulator into its chain register,
and the chain then shifts once per cycle towards the output unit, so the last
lane's word arrives first. The channel B lanes load one cycle after the
channel A lanes, and the sequencer repeats each drained entry for that cycle,
so the late load takes the same accumulator. The hop register then holds the
last channel A word exactly when the last channel B word has left, and a
round still takes ``LANES`` cycles with no empty slot. The drain clears no
entry, because the first step of every frame loads its product into the
entry instead of adding it, so both loads of a round read the same value. The skew costs one
cycle of latency once per drain instead of one cycle per round, and the
drain keeps the lanes one cycle longer before the next frame's steps.

4.4 Throughput
--------------

With back-to-back frames the next frame's steps wait for the drain, so the
commit period is about 3,072 + 110 cycles at 8 lanes. The limit is the lane
work of a frame plus the 150-cycle loop budget, 3,222 cycles at 8 lanes and
2,198 at 12.

The throttle keeps the lanes busy across the runs of dropped lenslets at the
row ends. Up to eight subapertures (192 steps at 8 lanes) may be owed in mid-frame. The
longest run of dropped lenslets in a circular pupil of 128 subapertures is
about 36 lenslets, which the lookup pipeline passes at one a cycle, so the
lanes do not run dry.

5 Memories
==========

The fifteen macros are listed below. Every macro type has one wrapper that
holds the macro, the capture register at its data output, the BIST port
hookup and the BIST collar. ``A_DLY`` and ``B_DLY`` are tied to 1.

.. table:: Macros

   ================ ===================================== ================ =====================
   Instance         Macro                                 Size (um)        Use
   ================ ===================================== ================ =====================
   u_bank 0 to 11   RM_IHPSG13_1P_512x64_c2_bm_bist       784.48 x 191.34  matrix, 2,048 each
   u_map            RM_IHPSG13_1P_256x16_c2_bm_bist       236.8 x 118.78   pupil map
   u_ref            RM_IHPSG13_1P_256x32_c2_bm_bist       416.64 x 118.78  references
   u_cmd            RM_IHPSG13_2P_256x16_c2_bm_bist       419.95 x 136.97  command buffers
   ================ ===================================== ================ =====================

The macros take 1.94 mm2 in total. The 512 x 64 read takes about 6.5 ns at the
slow corner, so its output goes straight into a register at the pins with no
logic, which leaves about 1 ns for the wire. A bank wrapper has two capture
registers: the lane's, which loads only after an engine read and so keeps the
coefficients for the four steps that use them, and a 32-bit host register,
which loads only after a host read.

The lanes have priority on a bank, and a host access waits at most 3 cycles.
The host has priority on the map and the references, and holds the lookup for
one cycle. Both cases count as contention.

5.1 Access paths across the bank array
--------------------------------------

The AHB slave and the BIST engine sit in the south strip and the sequencer
in the west zone, up to about 2.5 mm of routing from the farthest bank pin.
No path crosses the array and reaches a macro pin, or returns from one, in
the same cycle as logic at either end. The stages are listed below.

.. table:: Register stages of the bank array

   ====================== ========================================== ==========================
   Stage                  Registers                                  Placed
   ====================== ========================================== ==========================
   engine request         second stage of the read broadcast         west zone, at the
                          (valid, subaperture, group)                channel mouths
   host request           six bank enables, write, half, address     mid-channel, one set
                          and 32-bit write data, per lane channel    per channel
   BIST request           enables, address, data and expected bit,   mid-channel, and one set
                          per lane channel and for the south macros  in the south strip
   host read stage        32-bit word of the bank read in the        mid-channel
                          channel, per lane channel
   ====================== ========================================== ==========================

Each stage is held once per lane channel rather than once per bank. The two
bank rows of a channel face it with their pin edges, so a register in the
middle of the channel is at most about 1.3 mm from any pin that it drives or
reads, and one set per channel serves six banks with a sixth of the
registers. The outline budget of section 8.1 leaves no room for a set per
bank (about 1,000 more registers).

The engine and host requests of a bank each take one more register than in
the first layout and reach the bank's port mux in the same cycle. The
sequencer registers ``bank_busy_next`` at the same edge as the first stage of
the read broadcast, so the flag is high in exactly the cycle in which the AHB
slave decides a request that would meet that engine read at the bank, and
the slave then waits. The port mux asserts that the engine and host
enables are never high together. The channel host request is a plain
pipeline stage behind the AHB slave's own request registers, which hold
their last value, so each bank enable is a one-cycle pulse and the write data
and address reach the six banks of a channel over a full cycle. A bank read
reaches ``hrdata`` through the bank's host capture register, the channel
read stage and the read data register, which gives a matrix bank read two
wait states more than a map or reference read (``interface.rst`` section
7.1). The BIST request stage delays every operation and its expected bit
alike, so each collar still compares the read with the value of its own
operation. The read pipeline from an operation to its compare is held with the
request, once per channel and once for the south macros, and each collar
keeps only its compare and result registers. The diagnostic inversion of the
expected bit is applied in each collar at the compare, from its own mask bit
and the address of the read, so it never reaches another macro. BIST_EN itself is not registered, so the case analysis of the
``bist`` mode on ``u_mbist.bist_en_q`` reaches every macro. The engine ends a
run one cycle later and keeps two quiet cycles instead of one, counted at
the macro pins, around each change of BIST_EN.

6 Clocks and resets
===================

6.1 Clock structure
-------------------

The clocks are asynchronous to each other. Each domain clock passes a
``clock_mux`` wrapper that selects ``scan_clk`` when ``test_mode`` is 1.
Clock gates are ``clock_gate`` wrappers around ``sg13g2_slgcp_1`` with the
test enable on ``scan_en``. They gate the accumulator entries of each lane
and its multiplier path (operands, partial products and product), the
slope-queue entries, the skid queue and read stage of the index unit, the
host read data of each channel, the control, shift and gain registers and
the write and read data registers of the AHB slave, the engine and host
read-capture registers of each bank, the port B capture register of the
command memory, and the result registers of every BIST collar. Each gate
also opens while its domain's reset is asserted, so that reset values load
even where a simulator sees no falling edge on the reset.

.. table:: Clock domains

   ========== ========= ======================================================
   Clock      Period    Loads
   ========== ========= ======================================================
   clk        8.333 ns  every unit but the two below; every macro's A_CLK,
                        A_BIST_CLK and B_BIST_CLK
   pix_clk    20 ns     ``pix_streamer`` and ``u_cmd`` B_CLK
   tck        50 ns     ``jtag_tap``
   scan_clk   20 ns     all of the above in the shift and capture modes
   ========== ========= ======================================================

6.2 Crossings
-------------

Every event between domains uses ``cdc_handshake``, a four-phase handshake
through ``sync_bit`` two-flop synchronizers with a receiver ready level
(``interface.rst`` section 3.3). Levels cross through ``sync_bit``. The BIST
results are held while the done flag is set and are read by the TAP only
while its synchronized copy is high.

6.3 Resets
----------

Each domain's reset is asserted asynchronously and released through a
``reset_sync`` wrapper at the second rising edge of the domain's clock. Each
handshake captures the peer's reset asynchronously: in every
``cdc_handshake`` the sender's reset clears the receiver's request
synchronizer and the receiver's reset clears the sender's ready
synchronizer, so that neither side acts on a level that the peer's reset has
withdrawn, even while its own clock is stopped. Each clear is released while
the level behind it is low. The ``clk`` domain also captures ``pix_rst_n``
in a ``peer_reset`` wrapper, whose output passes a synchronizer and ends the
hold on the streamed half synchronously. In ``test_mode`` every domain takes
its reset from ``rst_n`` directly.

The streamer is not reset by ``rst_n``, so a stream can outlive the
handover state of the output unit. Such a stream is seen in the ``clk``
domain through the synchronized busy level of the streamer. The BIST engine
waits for that level to fall, and the drain takes the stream's half, which
the streamer holds while busy, on that level and writes the other half. In
normal operation the level lies within the output unit's own record of the
stream, so neither changes a cycle.

The ``clk`` reset clears about 9,000 registers across the whole core. It is
distributed through ``reset_stage`` wrappers: one per lane, which also serves
the hop register in front of that lane, one per bank, where the stage of bank
0 also serves the request and read stages of channel A and that of bank 6
those of channel B, one for the west zone and the south-west corner (link,
index, map, references, queue and sequencer), one for the AHB slave, and one
for the BIST engine, the output unit, the command memory and the south BIST
request stage. Each stage is one register, cleared asynchronously by the
synchronized reset and set one cycle after its release, and clears only the
registers of its own region. Every ``clk`` register outside the crossing
wrappers therefore leaves reset at the third rising edge after ``rst_n``
rises, in the same cycle, and the recovery and removal paths stay inside a
region. The ``cdc_handshake``, ``sync_bit`` and ``peer_reset`` wrappers of the
``clk`` side take the synchronized reset directly, one cycle earlier, which is
safe because the units that drive them hold their requests low until their own
release. Assertion stays asynchronous all the way. In ``test_mode`` each stage
passes ``rst_n`` directly, like the ``reset_sync`` wrappers.

In the scan modes the tester holds ``rst_n``, ``pix_rst_n`` and ``trst_n``
high through shift and capture (``interface.rst`` section 10), so the
asynchronous clears are not timed or exercised by scan patterns. A clear pin
stuck inactive is therefore not detected by scan, and this loss of stuck-at
coverage is accepted. The reset paths are covered by the functional reset
tests and the reset simulation.

6.4 Clock tree
--------------

The ``clk`` tree starts at ``u_clk_mux`` near the south pin and is built by
the flow's tree builder with ``sg13g2_buf_16`` at every level, a buffer
spacing of 600 um, clusters of at most 8 sinks within 60 um and no dummy
loads. Once it is built, every buffer that drives only clock pins, and then
every buffer that drives only those, is sized down to the smallest of
``sg13g2_buf_2``, ``_4``, ``_8`` and ``_16`` whose output slew stays within
90 ps at the slow corner on the placement estimate. The macro pins and the
clock gates form their own tree, clustered four at a time within 250 um, and
are brought level with the register tree by the builder. After the tree is
built, every leaf net whose registers lie on both sides of a gap over 80 um
is split, and each leaf buffer is placed at the centroid of its registers,
so that no leaf wire crosses a bank row. Every gated net is buffered behind
its clock gate by the tree builder. The builder levels the macro pins with
chains of delay buffers, which legalization scatters to both sides of a bank
row, so, once the tree is built, every delay buffer is placed at the head of
its chain. A clock gate whose registers arrive later than the register mean
by more than 60% of the delay of the buffer that drives it is moved to that
buffer's input, up to two levels; the read capture gates keep their place.
Delay buffers that drive a single load are then taken out of each macro
clock path that arrives more than 0.2 ns after the mean, slowest first, and
each macro clock pin that arrives more than 0.2 ns before the mean gets
``sg13g2_buf_2`` buffers in front of it until it is within 0.2 ns; the other
0.1 ns of the target below is left for routing. The macro trim and lift run
again in each ECO round on the extracted routed tree. Every clock buffer with
more than 8 loads, the Liberty's fanout limit, is then cloned from its own
input, each clone taking at most 8 of the loads, so that no path gains a
level, and the leaves and their parents are sized once more, so that no
clock gate drives full-size clones. In the scan modes the ``pix_clk`` and
``tck`` trees are shallower than the ``clk`` tree, so
``sg13g2_dlygate4sd3_1`` cells are placed in front of the scan input of
``u_pix_clk_mux`` and ``u_tck_mux``, their count set from the measured tree
depths at both corners. In the first ECO round, on the extracted routed
tree, the clock gates and the leaf buffers of free-running registers on the
ungated ``clk`` tree are taken as branches. A 0.65 ns window is laid over the
arrivals of the registers other than the read capture registers where it
leaves the fewest branches outside, and each branch outside is moved to the
ungated net within 150 um whose estimated arrival brings it nearest the
middle of the window, at most three branches to a net in a round and none to a
net that clocks a macro. That round's repair sees the moved pins without
their new wires, so its hold may end at -0.05 ns, and the second round
repairs on sign-off's extraction of the moved tree. The targets at the slow
corner are listed below.

.. table:: Clock tree targets (slow corner)

   ======================================================== ===============
   Item                                                     Target
   ======================================================== ===============
   ``clk`` mean insertion delay                             2.8 ns at most
   ``clk`` skew, read capture registers aside               0.75 ns at most
   read capture registers after the mean                    0.5 to 0.7 ns
   macro pins from the register mean                        0.3 ns at most
   clock-pin slew                                           150 ps at most
   ``scan_clk`` branch depths, also at the fast corner      0.35 ns apart
   ======================================================== ===============

7 Test
======

7.1 Modes
---------

The sign-off modes are listed below.

.. table:: Modes

   ========== ====================== =======================================================
   Mode       Clocks                 Held by case analysis
   ========== ====================== =======================================================
   func       clk, pix_clk, tck      ``test_mode`` 0, ``scan_en`` 0
   shift      scan_clk               ``test_mode`` 1, resets 1
   capture    scan_clk               ``test_mode`` 1, resets 1
   bist       clk, pix_clk, tck      ``test_mode`` 0, ``scan_en`` 0, ``u_mbist.bist_en_q`` 1,
                                     ``u_streamer.data_valid_q`` 0
   ========== ====================== =======================================================

In shift and capture ``scan_en`` is bounded by 12 ns from the pin, because
the scan protocol changes it only in an idle ``scan_clk`` cycle
(``interface.rst`` section 10.5), so both modes time both of its values.
Sign-off reads the two-port macro from a copy of the kit's view that also
launches B_DOUT from B_BIST_CLK. The ``bist`` mode cuts the B_CLK arc and
``func`` the B_BIST_CLK arc, so that the port B read of the BIST is timed
from ``clk``.

7.2 Scan
--------

Eight mux-D chains are stitched after global placement, balanced to within
one flip-flop and ordered by placement. A ``sg13g2_dllrq_1`` lockup latch
sits at every change of clock domain. Chains start and end in the ``clk``
domain near the south edge, and none ends on the first stage of a
synchronizer. The macros stay outside the chains.

7.3 Memory BIST
---------------

The engine runs March C- (10N) on all fifteen macros in parallel, with the
address running to 512, and then runs it a second time, in which the command
memory is read through port B and written through port A. The longest macro
needs 5,120 operations a pass, and one restart cycle and a last port B read
of the command memory (256) follow, so a run takes about 10,500 cycles,
against 50,000 allowed. The sequence around the change of BIST_EN is given in
``interface.rst`` section 8.2. While ``test_mode`` is 1, a gate beside each
macro holds every memory enable low and BIST_EN at 0, so that shift and
capture never reach a macro (``interface.rst`` section 10).

8 Floorplan
===========

8.1 Outline
-----------

The core is a rectangle of aspect ratio 1.6:1, sized at the first synthesis
from a starting utilization of 53%. The plan's estimate is 1.94 mm2 of macros
and 0.7 to 0.85 mm2 of standard cells, which gives a core of about 5 mm2, or
2,820 x 1,760 um. The outline is fixed at RTL freeze from the synthesized
netlist and recorded in ``runs/``. The die must lie between 5.00 and 5.15
mm2, within about 2% below and 1% above the outline of the 8-lane netlist
before the register stages of section 5.1 (711,000 um2 of cells, a die of
5.09 mm2). At 53% and 1.6:1 one um2 of cells costs about 1.9 um2 of die, so
the upper bound is reached at about 743,000 um2 of cells, and everything
added since that netlist must stay under about 32,000 um2, or roughly 450
registers with their selects.

8.2 Macro placement
-------------------

The banks form three columns and four rows in the north part of the core,
near the supply taps. The rows face each other in pairs across two horizontal
lane channels, so that the pin edge of every bank meets its own lane.

.. code-block:: text

    north: VDD and VSS taps on TopMetal2
   +--------+---------------------------------------------------------+
   |        | bank 0 R0   pins v | bank 1 R0          | bank 2 R0     |
   |  west  |          lane 0    channel A   lane 1                  |
   |  zone  |          lane 2                lane 3                  |
   |        | bank 3 MX   pins ^ | bank 4 MX          | bank 5 MX     |
   |        | bank 6 R0          | bank 7 R0          | bank 8 R0     |
   | queue  |          lane 4    channel B   lane 5                  |
   | seq.   |          lane 6                lane 7                  |
   |        | bank 9 MX          | bank 10 MX         | bank 11 MX    |
   |--------+---------------------------------------------------------|
   | cen_*  index, slope | AHB, registers | BIST, TAP | output, u_cmd  |
   | u_map MX, u_ref MX  |                |           | streamer mir_* |
   +------------------------------------------------------------------+
    south: h*, irq, TAP, scan, clk, rst_n

Each lane sits under the column gap between its two banks, next to the
row whose pins it reads, so that no coefficient word runs further than the
width of one bank (784 um) to its select. The channel height follows from
the lanes. Four lanes of about 60,000 um2 and the bank request registers
fill a channel of 2,400 x 300 um to about 40% before the clock tree and
repair, with 20 um halos along the banks. Four bank rows of 191.34 um and two
channels of 300 um make the bank array about 1,390 um tall, which leaves a
south strip of about 370 um. The backs of the bank rows abut with a small gap
for the grid.

The link pins sit low on the west edge. ``u_map`` and ``u_ref`` stand in the
south-west corner, mirrored so that their pins face north (MX), with the link
registers, the index unit and the slope unit above them. In that orientation
their Metal4 supply bars run north-south and are crossed by the east-west
Metal5 stripes. The queue and the sequencer sit in the west zone at the west
ends of the channels. Slopes enter both channels from the west. The drain
chain runs through lanes 0 to 3 in channel A, takes the hop register down to
lane 4 in channel B, and leaves lane 7 for the output unit. ``u_cmd``, the
output unit and the streamer sit in the south-east beside the mirror pins.

8.3 Routing
-----------

Signals use Metal1 to Metal5, and TopMetal1 and TopMetal2 carry the grid.
Over the banks only Metal5 is free for signals, so north-south signal
routing uses the gaps between bank columns and the west zone. Each 40 um gap
holds about 80 tracks on each of Metal2 and Metal4. The channel stages, the
read broadcast and the BIST results need about 150 to 250 north-south wires
in all, shared between the two gaps and the west zone.

8.4 Input diodes
----------------

The router's antenna check sees neither the metal and gates inside the SRAM
macros nor the metal that a chip routes to the block's input pins, and an
SRAM input's own wire already takes up to 41% of the kit's cumulative ratio
of 200 (the macros' LEF gives each input a cumulative ratio of its own of up
to 82.4 on the two-port macro and 70.2 on the others). Every such input therefore has a diode of its own
(``sg13g2_antennanp``) on its net, beside it:

* each SRAM input pin, 3,832 on the fifteen macros, on the first whole row
  past the macro's halo, 22 to 31 um from the pin. These diodes are set down
  and fixed before global placement, so that the lane logic is placed
  around them, and join their pins' nets after detailed placement, so that
  placement repair never buffers them as loads. The 32 clock pins' diodes
  join their nets once the tree is built.
* each input pin of the block, within 30 um, and each cell input that an
  input pin drives, within 25 um, placed after the clock tree.

A hold or repair buffer that takes an SRAM pin leaves that pin's diode on
the driver's net, so the clock tree stage, the global route stage and each
ECO round join every diode to its pin's net again, remove a buffer that is
then left driving nothing and a diode whose cell no longer hangs on an
input pin, and an ECO round that leaves an input without its diode within
reach fails (``flow/antenna_diodes.tcl``). The channel mouths' blockages
stop two row heights past the halo, so that the first whole row beside each
bank row stays open for the diodes there. ``make check-antenna`` checks the
GDS against the kit's antenna rules with each diode and driver counted only
from the metal that joins it, and ``make check-layout`` checks that each of
these inputs has its diode within reach.

9 Power
=======

9.1 Grid
--------

The supply enters at six VDD and six VSS pins on TopMetal2 along the north
edge. The grid has Metal1 followpins, TopMetal1 vertical straps and TopMetal2
horizontal straps. Metal5 stripes over the macros join their Metal4 ``VDD!``,
``VDDARRAY!`` and ``VSS!`` pins. TopMetal2 lines wider than 5 um keep 5 um
from any parallel neighbour over 50 um long.

9.2 Drop budget
---------------

All-bank BIST is expected to be the heavier load. A 512 x 64 access takes 69
pJ to 80 pJ at the typical corner, so twelve banks at 120 MHz draw about 110
mW, against about 50 to 60 mW for full-rate reconstruction. These are
estimates from the macro datasheet at the typical corner. Static drop is
linear in current, so the limit of 2% at 1.25 times the heavier load is
1.6% at that load's own power. The sign-off power workload is therefore the
heavier of the two bench runs as measured, and the power of both is
reported.

9.3 Power by workload
---------------------

The table below gives the power of release 1.1 on its final database, from
the sign-off power check at the typical corner with extracted parasitics, for
the reconstruction workload in ``func`` and the all-bank BIST in ``bist``
(``runs/power_baseline.rst``).

.. table:: Release 1.1 power by part (mW)

   ============== ============== ===========
   Part           Reconstruction BIST
   ============== ============== ===========
   Clock network  33.13          34.07
   Sequential     25.21          20.28
   Combinational  6.93           0.54
   Macros         17.11          60.92
   Total          82.38          115.82
   ============== ============== ===========

Reconstruction runs without pause in the scanner, so its power is the one
that the chip's budget sees. Of its 82.4 mW, 22.4 mW is internal power of the
clock buffers and 10.7 mW the switching of the clock nets. The tree has 2,349
buffers, all ``sg13g2_buf_16``, and 581 dummy loads, and 1,832 of those
buffers drive clock pins only, five or six each. A ``sg13g2_buf_16`` input
is 17 fF, as large as the six clock pins that it drives, so most of the
clock power is spent at the leaves. An ungated flip-flop whose data do not
change still draws about 5.2 uW at 120 MHz, and 1,571 of the 8,495 flip-flops
without an enable are in that state for the whole workload. The bank macros
draw 16.7 mW, and their enables are already high only on the cycles that
read or write (A_MEN high 8.8% of the time).

9.4 Power measures
------------------

Release 1.2 lowers the reconstruction power with the function, the ports,
the abstract and every other target of this specification unchanged. The
measures are listed below in the order of their expected saving, each
estimated from the figures of section 9.3. They are judged by a power
estimate of the database after clock-tree synthesis with the workload's
activity, before routing.

.. table:: Power measures of release 1.2

   ===== ================================================ ============ =====================================
   Item  Measure                                          Estimate     Cost
   ===== ================================================ ============ =====================================
   1     Leaf clock buffers and the level above them      -15 to -20   Leaf delay up to 0.1 ns, balanced by
         sized to their loads, from ``sg13g2_buf_2`` up,  mW           the smaller load upstream. About
         within 110 ps of output slew at the slow                      60,000 um2 less cell area.
         corner; no dummy loads
   2     Clock gates on each lane's multiplier operands,  -3 mW        24 gates. In capture the gated
         partial products and product (128 registers per               registers load only where the scan
         lane, 1,024 in all), one per stage, each enabled              data set a valid bit.
         by the valid at its stage's input
   3     Clock gates on register groups that already      -1.5 mW      Five gates per channel, index and
         load only on an enable: the index skid queue                  AHB group; one per collar.
         and read stage, the channel read data, the AHB
         write and read data, the collar failure
         registers
   4     Downsizing of cells with setup slack after       under 0.5    Hold and slew of every mode must be
         routing, in the ECO round                        mW           kept; judged by sign-off timing
   ===== ================================================ ============ =====================================

Items 1 to 3 are in release 1.2. Item 4 was tried on the first routed layout
and not taken: it sized 2,472 cells down, and the extracted result missed
setup by 0.206 ns with 580 slew and 141 capacitance misses
(``runs/release_1_2.rst``).

The lanes hold a valid step 40% of the workload (``bcast_valid_q``), so item
2 stops their multiplier registers for the other 60%. The operand,
partial-product and product registers each have a gate, opened by
``bcast_valid_q``, ``select_valid_q`` and ``mul_valid_q``, the valid bits at
their inputs, so the first step after a gap is loaded at its own edge. A
single gate for all 128 registers of a lane was tried first, and its branch
arrived 0.5 ns after the other registers (``runs/release_1_2.rst``). These registers feed
only the multiplier, the product adder and the accumulator adder, whose sum
is written to an entry only when ``prod_valid_q`` is 1, so their contents on
other cycles are never used. The macro enables need no change. The BIST
request stages and the engine (about 190 flip-flops, 1 mW) are not gated,
because their pipeline must keep running after the last request until every
compare has left it, and no existing level marks that.

10 Timing budgets
=================

The paths that shape the design are listed below at the slow corner with 5%
OCV and 3% setup uncertainty.

.. table:: Timing budgets

   =============================== ============================== ============================
   Path                            Budget                         Plan
   =============================== ============================== ============================
   bank ``A_DOUT`` to capture      about 1.0 ns after a 6.6 ns    register at the pins
                                   read                           with no logic
   ``cen_*`` inputs to first flop  2.7 ns after 5.4 ns input      registers at the west pins
   flop to ``cen_ready``           2.7 ns before 5.4 ns output    ready straight from a flop
   accumulate loop                 7.5 ns                         entry select and 40-bit add
   AHB inputs and outputs          4.3 ns after 3.75 ns           registered at the south pins
   mirror outputs                  10.4 ns of ``pix_clk``         registered
                                   after 9 ns
   south request to channel stage  one cycle, up to 2.0 mm        register mid-channel
   channel stage to bank pins      one cycle, up to 1.3 mm        request at the port mux
   read broadcast to bank pins     one cycle, up to 2.5 mm        second broadcast stage
                                                                  at the channel mouths
   south BIST stage to macro pins  one cycle, up to 1.6 mm        u_map, u_ref and u_cmd
   bank capture to channel stage   one cycle, up to 1.3 mm        6:1 select at the register
   channel stage to read data      one cycle, up to 2.0 mm        2:1 select at the register
   bank word to lane select        one cycle, up to 0.8 mm        lane under its column gap
   drain chain hop                 one cycle each way, 1.2 mm     hop register in the
                                                                  column gap
   =============================== ============================== ============================

The 2.7 ns figures are the period of 8.333 ns less the 5.4 ns external delay
and 0.25 ns of uncertainty, which leaves room only for the input buffer and a
wire from a pin register.

The bank read leaves the least margin. Each bank's host and engine capture
registers sit behind their own clock gates, and a delay cell
(``sg13g2_dlygate4sd3_1``, about 0.6 ns at the slow corner) is placed after
each of these 24 gates once the tree is built, so the capture edge comes
later than the macro's. The hold margin of these registers at the fast corner
falls from about 0.47 ns to 0.21 ns, and the paths that they launch keep at
least 0.57 ns of setup slack with placement parasitics before repair
(``runs/first_full_pass.rst``).
