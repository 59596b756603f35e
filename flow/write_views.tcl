# ==============================================================================
# write_views.tcl  Abstract, timing model and mode constraints
# ==============================================================================

set views $::env(VIEWS)
file mkdir $views

foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(ODB)

# ------------------------------------------------------------------------------
# Constraints of one mode
# ------------------------------------------------------------------------------
# Port budgets are taken on the built tree, as sign-off takes them
if {[info exists ::env(MODE)]} {
    set ::clock_tree_built 1
    read_sdc constraints/$::env(MODE).sdc
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp $views/nyasa_aoc_$::env(MODE).sdc
    exit
}

# ------------------------------------------------------------------------------
# Timing model and abstract of one corner
# ------------------------------------------------------------------------------
# One corner a session: with several corners loaded, the model of the fast
# corner takes the slow clock-to-output and hides hold at the chip level. The
# model is written without the driving cell, which would otherwise be added
# to every arc of the clock ports.
set corner $::env(CORNER)
set ::clock_tree_built 1
set ::timing_model     1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $views/nyasa_aoc_$corner.spef

write_timing_model -library_name nyasa_aoc_$corner $views/nyasa_aoc_$corner.lib

if {$corner ne "slow"} {
    exit
}

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------
# Every occupied layer is blocked over the block's extent, which takes in the
# supply pins on TopMetal2. That layer's obstruction is written again with
# the pins left open. It stays whole below the pins and keeps 5 um off each
# side of a pin, so the chip's wire can overhang a pin while no wire fits
# between a pin and the obstruction (2 um spacing on both sides and 2 um
# width).
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set tm2   [[ord::get_db_tech] findLayer TopMetal2]
set north [[$block getDieArea] yMax]
set side_clearance [expr {round(5.0 * $dbu)}]

set windows {}
set pin_bottom ""
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[$box getTechLayer] ne $tm2} continue
            if {[$box yMax] != $north || ($pin_bottom ne "" && [$box yMin] != $pin_bottom)} {
                error [format "write_views: %s pin at %.2f %.2f is not on the north edge in line with the others" \
                    [$bterm getName] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
            }
            set pin_bottom [$box yMin]
            lappend windows [list [expr {[$box xMin] - $side_clearance}] [expr {[$box xMax] + $side_clearance}]]
        }
    }
}
if {![llength $windows]} {
    error "write_views: no supply pin on TopMetal2"
}

proc lef_um {value} {
    return [format %.10g [expr {$value / double($::dbu)}]]
}

set lef_file $views/nyasa_aoc.lef
write_abstract_lef -bloat_occupied_layers $lef_file
set handle [open $lef_file]
set text [read $handle]
close $handle
set pattern {\n    LAYER TopMetal2 ;\n +RECT +(\S+) (\S+) (\S+) (\S+) ;\n}
if {[regexp -all $pattern $text] != 1} {
    error "write_views: the abstract has no single TopMetal2 obstruction to open"
}
regexp -indices $pattern $text span
regexp $pattern $text -> left bottom right top
lassign [lmap value [list $left $bottom $right $top] {expr {round($value * $dbu)}}] left bottom right top
if {$top != $north} {
    error "write_views: the TopMetal2 obstruction ends at [lef_um $top], not on the north edge"
}

set rects [list [list $left $bottom $right $pin_bottom]]
set edge $left
foreach window [lsort -integer -index 0 $windows] {
    lassign $window window_left window_right
    if {$window_left < $edge} {
        error "write_views: supply pins at [lef_um $window_left] stand closer than twice the clearance"
    }
    if {$window_left > $edge} {
        lappend rects [list $edge $pin_bottom $window_left $top]
    }
    set edge $window_right
}
if {$edge < $right} {
    lappend rects [list $edge $pin_bottom $right $top]
}

set obstruction "\n    LAYER TopMetal2 ;\n"
foreach rect $rects {
    append obstruction "     RECT  [join [lmap value $rect {lef_um $value}]] ;\n"
}
set handle [open $lef_file w]
puts -nonewline $handle [string replace $text {*}$span $obstruction]
close $handle
puts "write_views: TopMetal2 obstruction opened over [llength $windows] supply pins, [llength $rects] rectangles"
