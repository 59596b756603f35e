# ==============================================================================
# eco.tcl  Timing and electrical repair on the routed database
# ==============================================================================

# One round: sign-off's extracted parasitics, repair of slew, capacitance,
# setup and hold, legalization of the new and moved cells, and an incremental
# route of the nets they touch. The result is the 6_1_fill database of the
# ECO variant, from which the flow writes the final views and GDS.
define_corners slow fast typ
foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }
foreach lib $::env(TYP_LIB_FILES)  { read_liberty -corner typ $lib }
read_db $::env(ECO_INPUT)
source flow/layer_rc.tcl

# The parasitics go in before the constraints, as sign-off reads them: the
# port budgets count from the register nearest the mean clock arrival, which
# the SDC picks when it is read. Read first, it was picked on arrivals
# without wires, and on run E an AHB input path that the round saw 0.1 ns
# clear missed by 1.4 ps at sign-off.
read_spef -corner slow $::env(SPEF_SLOW)
read_spef -corner fast $::env(SPEF_FAST)
read_spef -corner typ  $::env(SPEF_TYP)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Figures compared before and after the round
# ------------------------------------------------------------------------------
# Fanout misses are counted as sign-off counts them, without antenna diodes
# (the report of this build counts the diodes, and its
# sta::max_fanout_violation_count crashes in CheckFanouts)
proc eco_fanout_violations {} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]
                && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
                incr loads
            }
        }
        if {$loads > 8} {
            incr count
        }
    }
    return $count
}

proc eco_figures {} {
    set figures [dict create]
    dict set figures setup_wns [sta::worst_slack -max]
    dict set figures setup_tns [sta::total_negative_slack -max]
    dict set figures hold_wns  [sta::worst_slack -min]
    dict set figures hold_tns  [sta::total_negative_slack -min]
    dict set figures slew      [sta::max_slew_violation_count]
    dict set figures cap       [sta::max_capacitance_violation_count]
    dict set figures fanout    [eco_fanout_violations]
    return $figures
}

proc eco_print {label figures} {
    puts [format "eco %-6s setup WNS %8.3f TNS %10.3f  hold WNS %8.3f TNS %10.3f  slew %5d  cap %5d  fanout %5d" \
        $label [dict get $figures setup_wns] [dict get $figures setup_tns] \
        [dict get $figures hold_wns] [dict get $figures hold_tns] \
        [dict get $figures slew] [dict get $figures cap] [dict get $figures fanout]]
}

set input_figures [eco_figures]
eco_print input $input_figures

# Cells as they stand, to find what the repair adds, resizes or moves
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental
source flow/clock_fixes.tcl
set ::clock_balance_moved 0
if {$::env(ECO_CLOCK_BALANCE)} {
    source flow/clock_balance.tcl
}
source flow/eco_scan.tcl
source flow/eco_ports.tcl
source flow/eco_test_paths.tcl

set_dont_use $::env(DONT_USE_CELLS)

# Slew and capacitance misses on the extracted nets take larger drivers, and
# repair_design runs only when ECO_REPAIR_DESIGN is set: with a margin of 20%
# on run D it buffered 281 nets, whose reroute broke antenna rules, and the
# diodes that mended them took 116 pins over the slew limit against 19; with
# no margin on run E it mended a diode fanout that sign-off does not count
# and left six bank pins over the slew limit (eco_drivers.tcl).
source flow/eco_drivers.tcl
eco_drivers_upsize [file join $::env(REPORTS_DIR) 6_eco_electrical.rpt]
if {$::env(ECO_REPAIR_DESIGN)} {
    repair_design
}
repair_timing -setup -setup_margin 0.05 -repair_tns 100
eco_drivers_port_repeaters sg13g2_buf_8 200
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# Power recovery, in a round of its own: cells on paths with setup slack are
# sized down, keeping ECO_RECOVER_MARGIN of slack, and hold is repaired again
# where the smaller cells changed it
if {[info exists ::env(ECO_RECOVER_POWER)] && $::env(ECO_RECOVER_POWER) > 0} {
    repair_timing -recover_power $::env(ECO_RECOVER_POWER) -setup_margin $::env(ECO_RECOVER_MARGIN)
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
}

# A hold buffer takes an SRAM pin and leaves its diode on the driver's net:
# every input diode joins its pin's net again, and a diode of a port's cell
# that repair changed or moved follows it (antenna_diodes.tcl)
source flow/antenna_diodes.tcl
antenna_diodes_attach placed all all

# Only new, resized and moved cells may move: with every cell free,
# legalization moved cells on 9,519 nets, whose incremental global route had
# not finished after 70 minutes
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED" \
            && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        $inst setPlacementStatus LOCKED
        lappend held $name
    }
}
set_placement_padding -global -left 0 -right 0
detailed_placement
check_placement
# Diodes that legalization took out of reach are placed once more
set diode_missing [antenna_diodes_missing]
if {[llength $diode_missing]} {
    antenna_diodes_attach placed all all
    detailed_placement
    check_placement
    set diode_missing [antenna_diodes_missing]
}

# Where the rows near a pin are full, legalization can leave its diode out
# of reach. Such a diode takes the row site nearest the pin, fixed, and the
# cells within 20 um of it may move aside.
proc eco_nearest_site {x y master taken_name} {
    upvar 1 $taken_name taken
    set best {}
    set best_distance {}
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        set origin [$row getOrigin]
        set width [[$row getSite] getWidth]
        set sites [expr {[$master getWidth] / $width}]
        set row_distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {$best_distance ne "" && $row_distance >= $best_distance} continue
        set centre [expr {round(double($x - [lindex $origin 0]) / $width - $sites / 2.0)}]
        set centre [expr {max(0, min([$row getSiteCount] - $sites, $centre))}]
        for {set step 0} {$step < 200} {incr step} {
            set found 0
            foreach site [list [expr {$centre - $step}] [expr {$centre + $step}]] {
                if {$site < 0 || $site + $sites > [$row getSiteCount]} continue
                set free 1
                for {set k 0} {$k < $sites} {incr k} {
                    if {[dict exists $taken [$row getName] [expr {$site + $k}]]} { set free 0 }
                }
                if {!$free} continue
                set site_x [expr {[lindex $origin 0] + $site * $width}]
                set distance [expr {abs($site_x + [$master getWidth] / 2 - $x) + $row_distance}]
                if {$best_distance eq "" || $distance < $best_distance} {
                    set best [list $row $site $site_x [lindex $origin 1] [$row getOrient] $sites]
                    set best_distance $distance
                }
                set found 1
            }
            if {$found} break
        }
    }
    lassign $best row site
    for {set k 0} {$k < [lindex $best 5]} {incr k} {
        dict set taken [$row getName] [expr {$site + $k}] 1
    }
    return [lrange $best 2 4]
}

# Diodes and the cells that input pins drive keep their place.
set diode_pass 0
set diode_fixed {}
while {[llength $diode_missing] && $diode_pass < 3} {
    incr diode_pass
    set keep [dict create]
    foreach target [antenna_diode_targets] {
        lassign $target key
        dict set keep [antenna_diode_name $key] 1
        if {[regexp {^gate_(.*)/[^/]+$} $key -> cell]} {
            dict set keep $cell 1
        }
    }
    # Sites of fixed cells (the SRAM diodes among them) and of kept cells
    # stay taken
    set taken [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        if {[$inst getPlacementStatus] ne "FIRM" && ![dict exists $keep [$inst getName]]} continue
        set box [$inst getBBox]
        foreach row [$block getRows] {
            if {[[$row getBBox] yMin] == [$box yMin]} {
                antenna_diode_take taken $row $box
            }
        }
    }
    set fixed {}
    set freed 0
    set margin [expr {20 * [$block getDbUnitsPerMicron]}]
    foreach target [antenna_diode_targets] {
        lassign $target key net x y reach clock
        set diode [$block findInst [antenna_diode_name $key]]
        if {$key ni $diode_missing || $diode eq "NULL" || [$diode getPlacementStatus] eq "FIRM"} continue
        lassign [eco_nearest_site $x $y [$diode getMaster] taken] site_x site_y orient
        $diode setPlacementStatus PLACED
        $diode setOrient $orient
        $diode setLocation $site_x $site_y
        $diode setPlacementStatus FIRM
        lappend fixed [$diode getName]
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] ne "LOCKED" || [dict exists $keep [$inst getName]]} continue
            lassign [$inst getLocation] cell_x cell_y
            if {abs($cell_x - $site_x) <= $margin && abs($cell_y - $site_y) <= $margin} {
                $inst setPlacementStatus PLACED
                incr freed
            }
        }
    }
    puts "eco: pass $diode_pass, [llength $fixed] diodes set beside their pins, $freed cells free to move aside"
    detailed_placement
    check_placement
    foreach name $fixed {
        [$block findInst $name] setPlacementStatus LOCKED
    }
    lappend diode_fixed {*}$fixed
    set diode_missing [antenna_diodes_missing]
}
foreach name $diode_fixed {
    [$block findInst $name] setPlacementStatus PLACED
}
# A second join can remove a buffer left driving nothing, so the held cells
# are found again by name
foreach name $held {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        $inst setPlacementStatus PLACED
    }
}
puts "eco: [llength $diode_missing] inputs without their diode within reach"
foreach key [lrange $diode_missing 0 19] {
    puts "eco: no diode within reach of $key"
}

# Every net on a new, resized or moved cell is routed again
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] \
            && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
foreach name [concat $::clock_fix_nets $::eco_scan_nets $::eco_port_nets $::antenna_diode_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        dict set touched $name $net
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [dict size $touched] nets to route again"

global_route -end_incremental
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1

# Rerouted long nets can break the antenna rules again. The first round
# mends them by layer jumpers only, because diodes load the net: a first
# version of this round put 14 diodes on one write data net and took the
# slew at two bank inputs to 2.5 ns. Diodes follow only for what is left,
# three rounds at most.
for {set round 1} {$round <= 3} {incr round} {
    set antenna_violations [check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log]
    if {$antenna_violations == 0} {
        break
    }
    puts "eco: antenna round $round, $antenna_violations nets"
    if {$round == 1} {
        repair_antennas -jumper_only
    } else {
        repair_antennas -iterations 1
    }
    global_connect
    detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1
}
set antenna_violations [check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log]

filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

# ------------------------------------------------------------------------------
# Extraction of the result and comparison with the input
# ------------------------------------------------------------------------------
# The rules are the flow's own. Sign-off's slow and fast files differ from its
# typical one only in the C_UNIT line, so the same scale is taken from the
# input files and applied to this extraction.
proc spef_cap_unit {file} {
    set handle [open $file]
    while {[gets $handle line] >= 0} {
        if {[regexp {^\*C_UNIT\s+(\S+)\s+PF} $line -> unit]} {
            close $handle
            return $unit
        }
    }
    close $handle
    error "eco: no C_UNIT line in $file"
}

set handle [open $::env(REPORTS_DIR)/6_eco_drc.rpt]
set router_violations [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set typical_spef $::env(RESULTS_DIR)/6_eco_extracted.spef
write_spef $typical_spef
file delete [$block getName].totCap
foreach {corner source} [list slow $::env(SPEF_SLOW) fast $::env(SPEF_FAST) typ $::env(SPEF_TYP)] {
    set unit [spef_cap_unit $source]
    set input [open $typical_spef]
    set output [open $::env(RESULTS_DIR)/6_eco_$corner.spef w]
    while {[gets $input line] >= 0} {
        if {[string match {\*C_UNIT *} $line]} {
            set line "*C_UNIT $unit PF"
        }
        puts $output $line
    }
    close $input
    close $output
    read_spef -corner $corner $::env(RESULTS_DIR)/6_eco_$corner.spef
}

set result_figures [eco_figures]
eco_print input $input_figures
eco_print result $result_figures
puts "eco: $router_violations router violations, $antenna_violations antenna nets"

# A round that leaves any figure worse than its input, or any router
# violation, fails, so that its database is never taken as an improvement.
# A round that moved clock branches (clock_balance.tcl) repaired hold without
# the moved pins' new wires, so its hold may fall to -0.05 ns for the next
# round, which repairs on their extraction, to mend: on the release 1.3 input
# the first such round ended at -0.017 ns against -0.006 ns before it.
set worse {}
foreach key {setup_wns hold_wns} {
    set floor [expr {[dict get $input_figures $key] - 0.005}]
    if {$key eq "hold_wns" && $::clock_balance_moved > 0} {
        set floor [expr {min($floor, -0.05)}]
    }
    if {[dict get $result_figures $key] < $floor} {
        lappend worse $key
    }
}
foreach key {slew cap fanout} {
    if {[dict get $result_figures $key] > [dict get $input_figures $key]} {
        lappend worse $key
    }
}
if {$router_violations > 0} {
    lappend worse router
}
if {$antenna_violations > 0} {
    lappend worse antenna
}
if {[llength $diode_missing] > 0} {
    lappend worse diodes
}
if {[llength $worse]} {
    error "eco: result worse than its input in: $worse"
}
puts "eco: result no worse than its input"
