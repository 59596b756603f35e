# ==============================================================================
# post_place.tcl  Supply connections of cells added during placement
# ==============================================================================

# Port buffers, repair buffers and lockup latches are created after the grid,
# so their supply pins are joined to VDD and VSS here.
global_connect
