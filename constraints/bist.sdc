# ==============================================================================
# bist.sdc  Memory BIST mode under TAP control
# ==============================================================================

set sdc_mode bist
source constraints/common.tcl

# ------------------------------------------------------------------------------
# Port B of the command memory
# ------------------------------------------------------------------------------
# With BIST_EN high the macro clocks port B by B_BIST_CLK (clk), not B_CLK
# (pix_clk). Sign-off reads the macro from a copy of the kit's view that also
# launches B_DOUT from B_BIST_CLK (flow/macro_bist_liberty.py), so the B_CLK
# arc is cut here and every read is timed from clk at B_BIST_CLK.
for {set bit 0} {$bit < 16} {incr bit} {
    # B_CLK does not clock port B in this mode
    set_disable_timing -from B_CLK -to "B_DOUT\[$bit\]" [get_cells u_cmd.u_sram]
}

# B_DOUT also reaches the streamer's mir_data registers through an AND with
# data_valid_q. The engine raises BIST_EN only when no stream is outstanding
# and withholds grants until it has lowered it (doc/interface.rst, 8.2), so
# data_valid_q is 0 through a BIST run and is held so here.
set stream_valid [get_cells -quiet u_streamer.data_valid_q*]
if {[llength $stream_valid] != 1} {
    error "bist.sdc: expected one u_streamer.data_valid_q register, found [llength $stream_valid]"
}
set_case_analysis 0 [get_pins -of_objects $stream_valid -filter "direction == output"]
