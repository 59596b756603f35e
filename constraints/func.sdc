# ==============================================================================
# func.sdc  Functional mode
# ==============================================================================

set sdc_mode func
source constraints/common.tcl

# ------------------------------------------------------------------------------
# Port B of the command memory
# ------------------------------------------------------------------------------
# Outside a BIST run BIST_EN is 0 and B_CLK (pix_clk) clocks port B, so the
# B_BIST_CLK arc of the sign-off view of the macro is cut
for {set bit 0} {$bit < 16} {incr bit} {
    # B_BIST_CLK does not clock port B in this mode
    set_disable_timing -from B_BIST_CLK -to "B_DOUT\[$bit\]" [get_cells u_cmd.u_sram]
}
