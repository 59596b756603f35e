# ==============================================================================
# power_estimate.tcl  Workload power before routing, typical corner
# ==============================================================================

set out $::env(OUT)
file mkdir $out

# ------------------------------------------------------------------------------
# Libraries and design
# ------------------------------------------------------------------------------
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_db $::env(ODB)
set block [ord::get_db_block]

# The project's own two-port view adds the B_BIST_CLK arc and takes
# precedence over the kit's
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [[$inst getMaster] getName]
    }
}
foreach macro [lsort -unique $macros] {
    set view build/lib/${macro}_typ_1p20V_25C.lib
    if {![file exists $view]} {
        set view $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
    }
    puts "power_estimate: macro view $view"
    read_liberty $view
}

# ------------------------------------------------------------------------------
# Parasitics and constraints
# ------------------------------------------------------------------------------
# Wires are estimated from placement even on a routed database, so that every
# stage is judged the same way. The port budgets of func.sdc count from the
# built tree, so the wires come first.
source flow/layer_rc.tcl
estimate_parasitics -placement

set clock_buffers [llength [get_cells -quiet clkbuf_*]]
if {$clock_buffers} {
    set ::clock_tree_built 1
}
read_sdc constraints/func.sdc
if {$clock_buffers} {
    set_propagated_clock [all_clocks]
    puts "power_estimate: $clock_buffers clock buffers, propagated clocks"
} else {
    # Ideal clocks reach the registers and macros with zero transition, where
    # their clock pin tables are lowest
    puts "power_estimate: no clock tree, ideal clocks, register and macro clock power understated"
}

# ------------------------------------------------------------------------------
# Activity
# ------------------------------------------------------------------------------
read_saif -scope $::env(SAIF_SCOPE) $::env(SAIF)

report_power -digits 4 > $out/power.rpt

# ------------------------------------------------------------------------------
# Instances and annotation
# ------------------------------------------------------------------------------
# OpenSTA carries no activity through the clock-to-output arcs of a cell
# without a sequential model, so the SRAM outputs and the buffers behind them
# lose their annotation (about 2% of the pins) and count as zero.
set scene [sta::cmd_scene]
set table [open $out/instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set pins 0
set annotated 0
set missing [open $out/unannotated.txt w]
foreach inst [sta::network_leaf_instances] {
    set cell [get_property $inst ref_name]
    set name [string map {\\ {}} [get_full_name $inst]]
    puts $table [join [list $name $cell {*}[sta::instance_power $inst $scene]] \t]
    if {[$inst liberty_cell] eq "NULL"} continue
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        incr pins
        if {[lindex [get_property $pin activity] 2] in {user saif vcd}} {
            incr annotated
        } else {
            puts $missing [get_full_name $pin]
        }
    }
}
close $table
close $missing

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------
set groups {total sequential combinational clock macro pad}
set result [sta::design_power $scene]
set figures [open $out/figures.tsv w]
puts $figures "group\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw"
foreach group $groups {
    set index [expr {4 * [lsearch $groups $group]}]
    set values [lmap watts [lrange $result $index [expr {$index + 3}]] {format %.4f [expr {1e3 * $watts}]}]
    puts $figures [join [list $group {*}$values] \t]
    puts [format "power_estimate: %-14s internal %9s  switching %9s  leakage %9s  total %9s mW" \
        $group {*}$values]
}
close $figures

# Under 90% the figures are mostly propagated defaults, not the workload's
set minimum_share 90.0
set share [expr {$pins ? 100.0 * $annotated / $pins : 0.0}]
puts [format "power_estimate: %d of %d pins annotated (%.1f%%)" $annotated $pins $share]
if {$share < $minimum_share} {
    puts [format "power_estimate: FAIL annotation under %.0f%%, see %s" $minimum_share $out/unannotated.txt]
    exit 1
}
