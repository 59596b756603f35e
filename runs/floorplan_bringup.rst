Floorplan bring-up on a development netlist
===========================================

The floorplan, pin, grid and scan scripts were first run before the RTL
existed, on a development netlist kept in the build folder. It had the
block's exact ports, the fifteen macros under their final instance names
(``u_bank_0`` to ``u_bank_11``, ``u_map``, ``u_ref``, ``u_cmd``), the three
``clock_mux`` wrappers, clock gates, synchronizers and about 5,600 flops of
filler logic. Its timing says nothing about the design and is not recorded
here. The run decided three things in the flow.

1. Supply pins of cells added after the grid
--------------------------------------------

The first ``check_place.tcl`` run failed in every mode:

.. code-block:: text

   fanout47249/VDD is not connected
   wire46389/VSS is not connected
   FAIL  func: 36116 supply pins not connected

Port buffers, repair buffers and the lockup latches are created after
``pdngen`` and ``global_connect``, and the stock placement steps do not join
their supply pins. ``flow/post_place.tcl`` now runs ``global_connect`` after
detailed placement. The rerun was clean in all four modes.

2. Floorplan check and its failing cases
----------------------------------------

``flow/check_floorplan.tcl`` passed on the placed database and failed, with
a non-zero exit, on the two bad inputs kept in ``tests/cases``:

.. code-block:: text

   FAIL  tests/cases/max_layer_topmetal1.mk sets MAX_ROUTING_LAYER to TopMetal1, expected Metal5
   FAIL  bank 4 is R0, expected MX

The second database is written by ``tests/cases/rotate_bank.tcl`` from the
placed one. ``flow/check_place.tcl`` failed in the same way on a probe SDC
with a port that does not exist, a pin that does not exist, and a disabled
register bank (36 unconstrained endpoints).

3. Layout picture
-----------------

``save_image`` in an offscreen session wrote nothing ("Failed to write
image") unless another GUI command had run first. ``flow/save_layout.tcl``
calls ``help save_image`` before it.

4. Figures
----------

The table gives the figures that the floorplan scripts are judged on.

=====================================  ==============
Item                                   Value
=====================================  ==============
Core                                   2,817.12 x 1,757.70 um (1.603:1)
Starting utilization                   53.0%
Placed utilization                     58.1%
Lane channel A, B density              33.8%, 46.0%
Global-route overflow                  0 (27.4% of capacity used)
Scan chains                            8 of 704 to 705 flops
Lockup latches                         4
=====================================  ==============

Not checked: clock tree, routing and IR drop.
