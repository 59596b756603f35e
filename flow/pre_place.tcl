# ==============================================================================
# pre_place.tcl  SRAM input diodes, set down before global placement
# ==============================================================================

# Each SRAM input pin gets its diode on the free row sites nearest to it,
# fixed, so that the placer builds the lane logic around them
# (antenna_diodes.tcl). The diodes stay unconnected through placement
# repair, which would otherwise buffer them as loads (post_place.tcl joins
# them).
source flow/antenna_diodes.tcl
if {[antenna_diodes_attach fixed none sram] > 0} {
    error "pre_place: SRAM input pins without a diode within reach"
}
