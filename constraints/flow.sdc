# ==============================================================================
# flow.sdc  Flow constraints with scan control left free
# ==============================================================================

set sdc_mode flow
source constraints/common.tcl
