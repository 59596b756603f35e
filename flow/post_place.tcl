# ==============================================================================
# post_place.tcl  Supply connections of cells added during placement
# ==============================================================================

# Port buffers, repair buffers and lockup latches are created after the grid,
# so their supply pins are joined to VDD and VSS here.
global_connect

# The SRAM input diodes join their pins' nets now that placement repair is
# done, the clock pins' diodes once the tree stands (antenna_diodes.tcl)
source flow/antenna_diodes.tcl
if {[antenna_diodes_attach fixed signals sram] > 0} {
    error "post_place: SRAM input pins without a diode within reach"
}
