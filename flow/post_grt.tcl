# ==============================================================================
# post_grt.tcl  Electrical repair after the global route's antenna repair
# ==============================================================================

# The global route step repairs slew, capacitance and fanout before it mends
# antennas, and the diodes that it then adds load the nets again. On run D a
# slope broadcast buffer drove 20 pins, most of them diodes, against the
# Liberty's fanout of 8, and 19 pins on diode-loaded nets broke the slow
# corner's slew limit. Repair therefore runs once more with the diodes in
# place, the new buffers are legalized and routed, and the antennas are
# checked and mended again, jumpers first. Diodes that the repair left on
# another net than the input they serve join it again (antenna_diodes.tcl).
# Sourced inside the step's procedure, after its own antenna repair.
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
source flow/antenna_diodes.tcl
antenna_diodes_attach placed all all
detailed_placement
if {[llength [antenna_diodes_missing]]} {
    antenna_diodes_attach placed all all
    detailed_placement
}
global_route -end_incremental
repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT)
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_post_repair.log
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/grt_electrical.rpt
write_guides $::env(RESULTS_DIR)/route.guide
