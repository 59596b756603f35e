First synthesis of the full RTL
===============================

The RTL was synthesized with ``make synth`` (Yosys ``read_slang``, ABC area
script against the slow corner, 8.333 ns). ABC leaves about one buffer per
logic cell, which the floorplan step removes (``REMOVE_ABC_BUFFERS``), so
cells and area are counted without them by ``flow/outline.tcl``.

1. Netlist
----------

The table gives the synthesized netlist of the RTL as handed over for layout.

====================================  ==============
Item                                  Value
====================================  ==============
Cells, ABC buffers left out           44,551
ABC buffers                           49,386
Cell area, ABC buffers left out       823,930 um2
Registers                             9,834
Clock gates (``sg13g2_slgcp_1``)      132
Macros                                15, 1,936,365 um2
====================================  ==============

The plan estimated 31,000 cells and 0.70 to 0.85 mm2 of cells. The count is
44% above the estimate and below the specification's ceiling of 62,000; the
area lies at the top of the estimate.

2. Outline
----------

At 53% starting utilization and 1.6:1 the core is 2,886.72 x 1,806.84 um
(5.22 mm2). Rows snap the height to 1,803.06 um (aspect 1.601). The figure
is frozen in ``flow/config.mk`` as ``CORE_SIZE``. The check in
``flow/check_floorplan.tcl`` fails once the netlist moves the starting
utilization outside 52% to 54%.

3. Names
--------

The BIST enable register of ``u_mbist`` comes out of synthesis as
``u_mbist.bist_en$_DFFE_PN0P_``, named after the output port it drives, and
not ``bist_en_q``. ``constraints/bist.sdc`` accepts either name and stops
unless exactly one register matches.
