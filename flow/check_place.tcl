# ==============================================================================
# check_place.tcl  Constraints, macros and supplies on the placed design
# ==============================================================================

set odb_file [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$::env(RESULTS)/3_place.odb"}]
set mode $::env(MODE)
set ::failures 0
set ::mode_name $mode
proc fail {message} {
    puts "FAIL  $::mode_name: $message"
    incr ::failures
}

read_db $odb_file
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
# Every object query of the SDC must match something, so each query command is
# wrapped while the file is read.
set ::unmatched 0
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command ::unchecked_$command
    proc ::$command {args} [string map [list COMMAND $command] {
        set found [::unchecked_COMMAND {*}$args]
        if {![llength $found] && "-quiet" ni $args} {
            puts "FAIL  $::mode_name: COMMAND $args matches nothing"
            incr ::unmatched
        }
        return $found
    }]
}
source constraints/$mode.sdc
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command {}
    rename ::unchecked_$command ::$command
}
if {$::unmatched} {
    incr ::failures $::unmatched
}

sta::redirect_string_begin
check_setup -verbose
set setup_report [sta::redirect_string_end]
foreach line [split $setup_report "\n"] {
    if {[regexp {^Warning: (.*)} $line -> issue]} {
        fail $issue
    }
}
if {[regexp {There are (\d+) unconstrained endpoints} $setup_report -> count]} {
    puts [join [lrange [split $setup_report "\n"] 0 20] "\n"]
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
set grid [expr {round(0.005 * [$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        fail "[$inst getName] is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "[$inst getName] lies outside the core"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        fail "[$inst getName] is [$inst getPlacementStatus]"
    }
}
if {[catch {check_placement} message]} {
    fail "check_placement: $message"
}

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} {
            if {$open_pins < 5} {
                puts "      [$inst getName]/[[$iterm getMTerm] getName] is not connected"
            }
            incr open_pins
        }
    }
}
if {$open_pins} {
    fail "$open_pins supply pins not connected"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message] || $message == 0} {
        fail "$net grid does not reach every instance"
    }
}

if {$::failures} {
    puts "check_place: $mode has $::failures failures"
    exit 1
}
puts "check_place: $mode clean"
