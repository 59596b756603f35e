.. ===========================================================================
.. integration.rst : notes for chip integration of nyasa_aoc
.. ===========================================================================

=============================
Nyasa-AOC integration notes
=============================

1 Block
=======

``nyasa_aoc`` is a hard block for the IHP SG13G2 process with fifteen SRAM
macros inside. It runs from one 1.2 V supply (``VDD``, ``VSS``) and is placed
as a macro in the chip's floorplan. The block's outline is given below.

.. table:: Outline

   ================== =============================================
   Item               Value
   ================== =============================================
   Die                2,859.36 x 1,796.76 um (5.138 mm2)
   Core               2,839.20 x 1,776.60 um, inset 10.08 um
   Signal layers      Metal1 to Metal5
   Grid layers        Metal1 rails, Metal5 over the macros, TopMetal1
                      and TopMetal2
   Blocked layers     every layer from Metal1 to TopMetal2
   ================== =============================================

The abstract blocks every layer over the whole block, TopMetal1 and
TopMetal2 included, because the block's own grid uses both. On TopMetal2 the
top 10 um of the block are left open around the supply pins (section 2). The
chip must route no wire over the block and reaches it only at its pins.

The block is delivered without density fill. Its rows hold only the filler
cells ``sg13g2_fill_1`` and ``sg13g2_fill_2``, and no metal or active fill was
drawn, so the chip's fill step must fill the block's area from the block's
GDS, keeping the kit's fill spacing to the block's own shapes. The kit's
density rules were not run on the block and must be checked on the chip's
GDS.

2 Pins
======

The signal pins lie on three edges, grouped by interface as below. Each pin is
0.2 um wide. The chip should place the logic that talks to each interface on
the side that carries its pins, because the budgets in section 4 leave little
time for wire across the block.

.. table:: Signal pin edges

   ======= ========== ===================================================================
   Edge    Layer      Pins
   ======= ========== ===================================================================
   west    Metal3     ``cen_valid``, ``cen_index``, ``cen_x``, ``cen_y``, ``cen_ready``
   east    Metal3     ``pix_clk``, ``pix_rst_n``, ``line_sync``, ``mir_data``,
                      ``mir_valid``
   south   Metal2     ``clk``, ``rst_n``, AHB-Lite (``h*``), ``irq``, TAP (``tck``,
                      ``trst_n``, ``tms``, ``tdi``, ``tdo``, ``tdo_en``), scan
                      (``scan_clk``, ``test_mode``, ``scan_en``, ``scan_in``,
                      ``scan_out``)
   ======= ========== ===================================================================

The supply pins are twelve TopMetal2 rectangles of 30 x 10 um on the north
edge, from y = 1,786.76 um to the edge at 1,796.76 um, listed below by their
centres in block coordinates. Each pin is the top of a 30 um wide TopMetal2
stub that runs down to the block's north-most strap of its rail. The VSS strap
is opened with 5 um of clearance where a VDD stub crosses it. The pins are the
points at which the block's static drop was computed, so the chip's
north-edge straps must land a TopMetal2 line on every one of them from
outside the block.

.. table:: Supply pins

   ====== ============ ==========================================================
   Net    y (um)       x of the six centres (um)
   ====== ============ ==========================================================
   VDD    1,791.76     322.08, 772.08, 1,272.08, 1,722.08, 2,222.08, 2,672.08
   VSS    1,791.76     246.68, 719.88, 1,193.08, 1,666.28, 2,139.48, 2,612.68
   ====== ============ ==========================================================

A chip line that lands on a pin must be no wider than the pin's 30 um, the
widest TopMetal2 line allowed without slits, and must keep 5 um from TopMetal2
of the other rail wherever the two run side by side for more than 50 um (the
kit's TM2.bR). A VDD line that crosses the chip's VSS strap needs an opening
in that strap or a change of layer outside the block, because the abstract
blocks every other layer over the block. Release 1.0 had its supply pins on
the straps at y = 1,704.16 um (VDD) and 1,754.16 um (VSS), inside the
blockage, where the chip could not reach them.

3 Clocks and resets
===================

The block has three functional clocks and one test clock, each asynchronous to
the others and to the chip's other clocks. The chip need not balance them
against each other or against its own clocks.

.. table:: Clocks

   ========== ========== =========================================================
   Clock      Period     Use
   ========== ========== =========================================================
   clk        8.333 ns   core, AHB-Lite slave, centroid link and BIST engine
   pix_clk    20 ns      mirror stream
   tck        50 ns      TAP
   scan_clk   20 ns      every register while ``test_mode`` is 1, else unused
   ========== ========== =========================================================

Every reset is active low, asserted asynchronously and released inside the
block through its own synchronizer, so the chip may drive each one from any
clock or from none. The minimum lengths are 16.7 ns for ``rst_n``, 40 ns for
``pix_rst_n`` and 100 ns for ``trst_n``, and they hold whether the clocks run
or not (interface datasheet, section 3.2). After ``rst_n`` the host must
reload the matrix, references and map, because the macro contents are
undefined. In functional use ``test_mode`` and ``scan_en`` must be tied or
held at 0, and ``scan_clk`` may be tied low.

4 Timing budgets
================

The block is timed with the port budgets below. Each budget is the share of
the period that the chip takes outside the block, counted from the mean clock
arrival at the block's port registers, and the minimum external delay is 0 ns
everywhere. Every port is timed with an ``sg13g2_buf_4`` driver and a 20 fF
load, so a chip driver that is weaker, or a longer wire, must be absorbed on
the chip side.

.. table:: Port budgets

   =================================== ========== =============== ===============
   Ports                               Clock      Input budget    Output budget
   =================================== ========== =============== ===============
   ``cen_*``                           clk        5.4 ns          5.4 ns
   ``h*``, ``irq``                     clk        3.75 ns         3.75 ns
   ``line_sync``                       pix_clk    8 ns            .
   ``mir_*``                           pix_clk    .               9 ns
   ``tms``, ``tdi``, ``tdo``,          tck        40% (20 ns)     40% (20 ns)
   ``tdo_en``
   every port in shift and capture     scan_clk   40% (8 ns)      40% (8 ns)
   ``scan_*``, ``test_mode`` in        clk        40% (3.33 ns)   40% (3.33 ns)
   functional and BIST modes
   =================================== ========== =============== ===============

The timing models of section 7 carry the block's own clock insertion delay,
so chip-level timing with them needs no further latency for the block. The
models were written without the port driving cell, which the chip's own
netlist supplies.

Each mode has its own SDC, listed below. The chip uses the functional SDC for
mission timing and the others for its test modes.

.. table:: Modes

   ============================ =============== ===============================================
   File                         Mode            Case analysis
   ============================ =============== ===============================================
   ``nyasa_aoc_func.sdc``       func            ``test_mode`` 0, ``scan_en`` 0
   ``nyasa_aoc_bist.sdc``       bist            as func, with the BIST enable register held at 1
   ``nyasa_aoc_shift.sdc``      shift           ``test_mode`` 1, resets at 1
   ``nyasa_aoc_capture.sdc``    capture         ``test_mode`` 1, resets at 1
   ============================ =============== ===============================================

Each file is the block's constraint set as read on the routed database, with
propagated clocks, a 5% on-chip-variation derate, and the uncertainties of
3% of the period for setup and 50 ps for hold. In shift and capture
``scan_en`` is not held: it is bounded by 12 ns from its pin, because the
scan protocol changes it only in an idle ``scan_clk`` cycle (interface
datasheet, section 10.5). The BIST SDC times the port B read of the command
memory from ``clk`` at B_BIST_CLK, which needs the B_DOUT arc from B_BIST_CLK
that the kit's Liberty of RM_IHPSG13_2P_256x16_c2_bm_bist lacks, so the chip
must read that macro inside the block from a view with the arc
(``flow/macro_bist_liberty.py``) when it times the BIST mode with the
netlist.

5 Power
=======

The block was signed off for static drop with its current entering only at the
twelve supply pins of section 2. Its drop budget is 1.6% of VDD at its heavier
workload (the BIST run over all fifteen macros), which equals 2% at 1.25 times
that load. Drops add across a hierarchy, so the chip's grid takes its own share
of the chip's limit on top of the block's. The measured power and drop of the
released layout are in the README's results table.

6 Test
======

Scan and BIST are reached from chip pins or a chip test controller as follows.

* The TAP is a standalone IEEE 1149.1 controller with a 4-bit instruction
  register and no boundary-scan register. It may be placed in the chip's
  JTAG chain, or driven from its own pins. ``tdo_en`` is the enable of the
  chip's ``tdo`` driver.
* BIST of all fifteen macros is started and read through the TAP alone. It
  needs ``clk`` running and ``rst_n`` released, and it takes 10,542 ``clk``
  cycles from the start to done at the TAP (interface datasheet, section 8). A run must end, or be aborted by ``rst_n``, before
  ``test_mode`` rises.
* Scan needs the eight ``scan_in`` and ``scan_out`` pins, ``scan_en``,
  ``test_mode`` and ``scan_clk`` at the chip's test pins or test controller.
  The protocol is in the interface datasheet, section 10.

The chain order file (``nyasa_aoc_scan_chains.txt``) is written by the flow
for each layout and is part of the hand-off views, because the pattern
generator needs the register order of the final netlist.

7 Hand-off views
================

``make views`` writes the views of the final layout into ``build/views``.
``make signoff`` runs it for the variant that it signs off. The files are
listed below.

.. table:: Hand-off views

   ================================== ===========================================================
   File                               Contents
   ================================== ===========================================================
   ``nyasa_aoc.gds``                  layout, with the SRAM macros merged
   ``nyasa_aoc.lef``                  abstract: outline, pins, and blockages of every layer
   ``nyasa_aoc.v``                    netlist of the final database, without fill and diode cells
   ``nyasa_aoc_slow.lib``             timing model at 1.08 V, 125 C
   ``nyasa_aoc_typ.lib``              timing model at 1.2 V, 25 C
   ``nyasa_aoc_fast.lib``             timing model at 1.32 V, -40 C
   ``nyasa_aoc_slow.spef``            parasitics for the slow corner
   ``nyasa_aoc_typ.spef``             parasitics extracted by the flow
   ``nyasa_aoc_fast.spef``            parasitics for the fast corner
   ``nyasa_aoc_MODE.sdc``             constraints of each mode, as in section 4
   ``nyasa_aoc_scan_chains.txt``      chain order, from ``scan_in`` to ``scan_out``
   ================================== ===========================================================

Each timing model is written in a session with only its own corner loaded,
because a session with several corners gives the fast model the slow
clock-to-output, which would hide hold misses at the chip level. The models
are of the functional mode, from the functional SDC, the corner's Liberty and
the corner's SPEF. The kit's extraction rules are nominal, so the slow and
fast SPEF files are the typical extraction with its capacitance scaled by
1.12 and 0.88, as sign-off scales it.

8 Limits of the hand-off
========================

The following were not checked, and the chip team should know them.

* The LEF is compared with release 1.1's by ``make check-lef`` and must
  equal it, pins, shapes and blockages included. Each corner's Liberty model
  is compared arc by arc with flat timing of the final database in that
  corner by ``make compare-views``. Setup, hold, the latest clock-to-output,
  the clock arcs and the pin capacitances agree within 1 ps. The models state
  one clock-to-output table, which stands as the earliest change too, and it
  is up to 4 ps later than the earliest change in flat timing, so chip-level
  hold on the block's outputs is optimistic by that much. The models are
  written without the SDC's driving cell on the inputs, which flat timing
  with that driver puts at up to 0.40 ns at the slow corner, nearly all of
  it on the clock ports, where the chip's own driver stands in. The models
  were not compared with flat timing of the block inside a chip, and no
  chip-level run was made with them.
* The models cover the functional mode only. Chip-level timing of BIST, shift
  and capture must use the netlist, the SPEF and the mode's SDC.
* Each input pin of the block has a diode of its own beside it, and so
  does each cell input that an input pin drives (specification 8.4). The
  abstract still carries no antenna figures for its pins, so the chip's
  router sees neither these diodes nor the gates behind the pins, and the
  block's own antenna check (``make check-antenna``) saw none of the chip's
  metal: the chip should check the antenna rule on its own GDS.
* The grid's DC current density is checked from sign-off's IR currents by
  ``make check-em``, against the limits of the SG13G2 process specification
  (section 2.15, given for 105 C), derated to 125 C by Black's equation with
  a current exponent of 2 and an activation energy of 0.9 eV. Those two
  values are assumed, since the specification gives no temperature
  dependence, so the 125 C margins are estimates. Signal wires, rms and peak
  currents, contacts and the macros' own grids were not checked. The static
  drop was checked with the supply points of section 2 only.
* The ``clk`` tree of release 1.5 has a mean insertion delay of 2.753 ns at
  the slow corner (1.1: 2.733 ns), its macro clock pins arrive 0.140 ns
  before to 0.113 ns after the register mean, and its registers other than
  the read capture registers spread over 1.129 ns, beyond the 0.75 ns of
  specification 6.4 (1.4: 0.573 ns; 1.1: 0.596 ns). The port budgets count
  from the mean, so the chip sees the same budgets, but a chip that
  balanced its own tree to 1.1's Liberty clock arcs should read them again
  from 1.5's views. The skew miss comes from the clock sizing, mended after
  1.5 (6c74c0d); no layout with that mend is signed off yet.
* The macros are held off in test mode, so their outputs keep the word of
  the last read before ``test_mode`` rose. The gates that hold them and the
  port B pass logic of the BIST feed only macro pins, which no scan register
  observes. The pattern generator must take the macro outputs as unknown.
* No scan test patterns were generated, and no stuck-at fault coverage was
  measured. The chains were shifted in a gate-level simulation of the final
  netlist, and BIST was run there over all fifteen macros, including a run
  with a stuck cell in a macro of each type (README, results table).
* The gate-level runs with routed delays use the typical corner only. Icarus
  applies no timing check, so each input's negative hold limit is added to
  its wire (``runs/sdf_annotation.rst``); it ignores the SDF's time unit, so
  the wire values are written in the unit it applies on this bench, and the
  BIST runs check the simulated clock latency against the timing tool's. It
  applies no conditional arc, and the runs leave out the wire delays at the
  macro pins (5,067 wires on the first release 1.2 database) and on bus
  port bits (11 wires, the scan ports among them). The macro models take their
  slowest output bit for the whole bus, and the BIST clock pins are given
  the functional clock's access time, for which the macro Liberty has no
  arc. Setup and hold are judged by the static timing sign-off alone.
