# ==============================================================================
# post_cts.tcl  Tree fixes, skews and port budgets on the tree, then repair
# ==============================================================================

source flow/clock_leaves.tcl
source flow/clock_sizing.tcl
source flow/read_skew.tcl

# The port delays count from the register nearest the mean clock arrival,
# which exists only once the tree is built, so the constraints are read
# again before repair, each time after the wires are estimated, as sign-off
# reads its parasitics before its constraints.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# The tree builder's delay buffer chains are gathered at their heads, macro
# clocks that they take past the register mean are trimmed back, and clock
# buffers over the fanout limit are cloned (specification 6.4); repair and
# legalization below take the new cells.
set ::clock_fix_chains 1
source flow/clock_fixes.tcl
estimate_parasitics -placement

# The fanout split clones the roots of gated branches at full size, so that a
# clock gate, the kit's only size, drove three sg13g2_buf_16 inputs and took
# 0.41 ns at the slow corner in release 1.2. The leaves and their parents are
# therefore sized once more on the split tree.
source flow/clock_sizing.tcl
estimate_parasitics -placement

# The scan branches are balanced against the built trees, and the port
# budgets are then read once more from the new mean arrival.
source flow/scan_clock_balance.tcl
estimate_parasitics -placement
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

repair_timing_helper
# The SRAM clock pin diodes join the built tree, and diodes that repair left
# on another net join their pins again (antenna_diodes.tcl)
source flow/antenna_diodes.tcl
antenna_diodes_attach placed all all
detailed_placement
if {[llength [antenna_diodes_missing]]} {
    antenna_diodes_attach placed all all
    detailed_placement
}
check_placement -verbose
