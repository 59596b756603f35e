# ==============================================================================
# bist.sdc  Memory BIST mode under TAP control
# ==============================================================================

set sdc_mode bist
source constraints/common.tcl
