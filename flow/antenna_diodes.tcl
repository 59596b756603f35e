# ==============================================================================
# antenna_diodes.tcl  A diode beside each input of a hardened block
# ==============================================================================
# The router's antenna check sees neither the metal and gates inside the
# SRAM macros nor the metal that a chip routes to this block's input pins:
# an SRAM input already carries up to 41% of the kit's cumulative ratio of
# 200 in its own wire. Every such input therefore gets a diode of its own on
# its net, beside it:
#   - each SRAM input pin (within 40 um: the nearest rows lie beyond the
#     20 um halo),
#   - each input pin of the block (within 30 um: the core margin is 10 um),
#   - each cell input that an input pin of the block drives (within 25 um).
# Diodes are named after the pin they serve, so that a later call finds a
# diode that repair has left on another net (a hold buffer takes the SRAM
# pin and leaves the diode on the driver's net) and joins it to the pin's
# net again. pre_place.tcl sets the SRAM diodes down before global
# placement, fixed and unconnected, and post_place.tcl joins them once
# placement repair is done, so that repair buffers no diode on its own;
# post_cts.tcl joins the clock pins' diodes to the built tree, and
# post_cts.tcl, post_grt.tcl and eco.tcl join and add what repair changed.
# Nets whose pins change are listed in ::antenna_diode_nets for the ECO
# round's reroute. A diode whose cell no longer hangs on an input pin (the
# ECO round puts a buffer between a port and the scan chain's first
# register) is removed, and so is a buffer left driving nothing.

set ::antenna_diode_master_name sg13g2_antennanp
set ::antenna_diode_nets {}

proc antenna_diode_is_diode {inst} {
    return [string match sg13g2_antenna* [[$inst getMaster] getName]]
}

proc antenna_diode_name {key} {
    return "pindiode_[regsub -all {[^A-Za-z0-9_]} $key _]"
}

# Every pin that needs a diode: {name net x y reach_um clock}, in database
# units; kinds "sram" lists the SRAM pins only. Clock pins are listed with
# clock 1: their diodes are joined only once the clock tree stands, so that
# the tree builder never sees them.
proc antenna_diode_targets {{kinds all}} {
    set block [ord::get_db_block]
    set targets {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            set box [$iterm getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set clock [string match *CLK [$mterm getName]]
            lappend targets [list "[$inst getName]/[$mterm getName]" $net $x $y 40.0 $clock]
        }
    }
    if {$kinds eq "sram"} {
        return $targets
    }
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} continue
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        set clock [expr {[$net getSigType] eq "CLOCK"}]
        set box [$bterm getBBox]
        if {[$bterm getFirstPinPlacementStatus] ne "NONE"} {
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            lappend targets [list "port_[$bterm getName]" $net $x $y 30.0 $clock]
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[antenna_diode_is_diode $inst] || [[$inst getMaster] isBlock]} continue
            if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
            set box [$iterm getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            lappend targets [list "gate_[$inst getName]/[[$iterm getMTerm] getName]" $net $x $y 25.0 $clock]
        }
    }
    return $targets
}

# Whether a diode sits on the net within reach of the point
proc antenna_diode_serves {diode net x y reach} {
    if {$diode eq "NULL" || [[$diode findITerm A] getNet] ne $net} {
        return 0
    }
    set box [$diode getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    return [expr {abs($cx - $x) + abs($cy - $y) <= $reach * [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Marks the sites of a row that a box covers
proc antenna_diode_take {taken_name row box} {
    upvar 1 $taken_name taken
    set origin [lindex [$row getOrigin] 0]
    set width [[$row getSite] getWidth]
    set first [expr {max(0, ([$box xMin] - $origin) / $width)}]
    set last [expr {min([$row getSiteCount], ([$box xMax] - $origin + $width - 1) / $width) - 1}]
    for {set site $first} {$site <= $last} {incr site} {
        dict set taken [$row getName] $site 1
    }
}

# Row sites taken by placed cells and placement blockages, by row
proc antenna_diode_occupancy {fixed_only} {
    set block [ord::get_db_block]
    set rows_at [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend rows_at [$box yMin] $row
    }
    set taken [dict create]
    # The legalizer keeps every cell out of a placement blockage, partial
    # ones included
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        set box [$blockage getBBox]
        foreach row [$block getRows] {
            set row_box [$row getBBox]
            if {[$row_box yMax] > [$box yMin] && [$row_box yMin] < [$box yMax]} {
                antenna_diode_take taken $row $box
            }
        }
    }
    foreach inst [$block getInsts] {
        set status [$inst getPlacementStatus]
        if {$status in {NONE UNPLACED}} continue
        if {$fixed_only && $status ni {FIRM LOCKED COVER} && ![antenna_diode_is_diode $inst]} continue
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {![dict exists $rows_at [$box yMin]]} continue
        foreach row [dict get $rows_at [$box yMin]] {
            antenna_diode_take taken $row $box
        }
    }
    return $taken
}

# The free row position nearest to a point, within reach: {row site}, or
# {} when every position within reach is taken
proc antenna_diode_site {taken x y reach sites_needed} {
    set block [ord::get_db_block]
    set limit [expr {$reach * [$block getDbUnitsPerMicron]}]
    set best {}
    set best_distance {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set row_y [expr {([$box yMin] + [$box yMax]) / 2}]
        set dy [expr {abs($row_y - $y)}]
        if {$dy > $limit} continue
        if {$x < [$box xMin] - $limit || $x > [$box xMax] + $limit} continue
        set origin [lindex [$row getOrigin] 0]
        set width [[$row getSite] getWidth]
        set count [$row getSiteCount]
        set centre [expr {round(double($x - $origin) / $width - $sites_needed / 2.0)}]
        set span [expr {$limit / $width + 1}]
        for {set step 0} {$step <= $span} {incr step} {
            foreach site [list [expr {$centre - $step}] [expr {$centre + $step}]] {
                if {$site < 0 || $site + $sites_needed > $count} continue
                set free 1
                for {set k 0} {$k < $sites_needed} {incr k} {
                    if {[dict exists $taken [$row getName] [expr {$site + $k}]]} { set free 0; break }
                }
                if {!$free} continue
                set cx [expr {$origin + $site * $width + $sites_needed * $width / 2}]
                set distance [expr {abs($cx - $x) + $dy}]
                if {$distance <= $limit && ($best_distance eq "" || $distance < $best_distance)} {
                    set best [list $row $site]
                    set best_distance $distance
                }
            }
            if {$best_distance ne "" && $step * $width + $dy > $best_distance} break
        }
    }
    return $best
}

proc antenna_diode_note {net} {
    if {$net ne "NULL"} {
        lappend ::antenna_diode_nets [$net getName]
    }
}

# A buffer, delay cell or inverter whose output net has lost its last load
# is removed, and so on up its input net
proc antenna_diode_prune {net} {
    set removed 0
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
        set driver [lindex [$net getITerms] 0]
        set inst [$driver getInst]
        if {![$driver isOutputSignal] || ![regexp {^sg13g2_(buf|dlygate|inv)} [[$inst getMaster] getName]]} {
            break
        }
        set input NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set input [$iterm getNet]
            }
        }
        puts "antenna_diodes: [$inst getName] drove only a diode, removed"
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        antenna_diode_note $input
        incr removed
        set net $input
    }
    return $removed
}

# Joins or adds the diode of every target. mode: "fixed" sets new diodes on
# free sites only, fixed, before placement; "placed" sets them at the free
# site nearest to the pin or, with none within reach, at the pin, for the
# caller's detailed placement. joins: "none" leaves the diodes unconnected,
# "signals" joins all but the clock pins' diodes, "all" joins every one.
# kinds: "sram" or "all" targets. Returns the number of targets left
# without a diode.
proc antenna_diodes_attach {mode joins kinds} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::antenna_diode_master_name]
    if {$master eq "NULL"} {
        error "antenna_diodes: no master $::antenna_diode_master_name"
    }
    set sites_needed [expr {[$master getWidth] / [[$master getSite] getWidth]}]
    set taken [antenna_diode_occupancy [expr {$mode eq "fixed"}]]
    set added 0
    set joined 0
    set unjoined 0
    set removed 0
    set missing {}
    set pruned 0
    set targets [antenna_diode_targets $kinds]
    if {$mode eq "placed" && $kinds eq "all"} {
        set names [dict create]
        foreach target $targets {
            dict set names [antenna_diode_name [lindex $target 0]] 1
        }
        foreach inst [$block getInsts] {
            if {[string match pindiode_* [$inst getName]] && ![dict exists $names [$inst getName]]} {
                set old [[$inst findITerm A] getNet]
                antenna_diode_note $old
                odb::dbInst_destroy $inst
                incr removed
                incr pruned [antenna_diode_prune $old]
            }
        }
    }
    foreach target $targets {
        lassign $target key net x y reach clock
        set name [antenna_diode_name $key]
        set diode [$block findInst $name]
        if {[antenna_diode_serves $diode $net $x $y $reach]} continue
        set move 0
        if {$diode eq "NULL"} {
            set move 1
        } elseif {$mode eq "placed" && [$diode getPlacementStatus] eq "PLACED"} {
            # A diode of a cell that repair moved or resized follows it
            set box [$diode getBBox]
            set cx [expr {([$box xMin] + [$box xMax]) / 2}]
            set cy [expr {([$box yMin] + [$box yMax]) / 2}]
            set move [expr {abs($cx - $x) + abs($cy - $y) > $reach * [$block getDbUnitsPerMicron]}]
        }
        if {$move} {
            set place [antenna_diode_site $taken $x $y $reach $sites_needed]
            if {$place eq {} && $mode eq "fixed"} {
                lappend missing $key
                continue
            }
            if {$diode eq "NULL"} {
                set diode [odb::dbInst_create $block $master $name]
                incr added
            }
            if {$place ne {}} {
                lassign $place row site
                set origin [$row getOrigin]
                set width [[$row getSite] getWidth]
                $diode setOrient [$row getOrient]
                $diode setLocation [expr {[lindex $origin 0] + $site * $width}] [lindex $origin 1]
                for {set k 0} {$k < $sites_needed} {incr k} {
                    dict set taken [$row getName] [expr {$site + $k}] 1
                }
            } else {
                $diode setLocation [expr {$x - [$master getWidth] / 2}] $y
            }
            $diode setPlacementStatus [expr {$mode eq "fixed" ? "FIRM" : "PLACED"}]
        }
        set iterm [$diode findITerm A]
        if {$joins eq "none" || ($clock && $joins eq "signals")} {
            if {[$iterm getNet] ne "NULL"} {
                $iterm disconnect
            }
            incr unjoined
            continue
        }
        set old [$iterm getNet]
        if {$old ne $net} {
            if {$old ne "NULL"} {
                $iterm disconnect
                antenna_diode_note $old
            }
            $iterm connect $net
            antenna_diode_note $net
            incr joined
            incr pruned [antenna_diode_prune $old]
        }
        if {$mode eq "fixed" && ![antenna_diode_serves $diode $net $x $y $reach]} {
            lappend missing $key
        }
    }
    global_connect
    puts "antenna_diodes: $added added, $joined joined, $removed removed, $unjoined left unconnected, $pruned buffers driving nothing removed, [llength $missing] without a diode"
    foreach key [lrange $missing 0 19] {
        puts "antenna_diodes: no diode within reach of $key"
    }
    return [llength $missing]
}

# Targets without their own diode on their net within reach, after
# legalization
proc antenna_diodes_missing {} {
    set block [ord::get_db_block]
    set missing {}
    foreach target [antenna_diode_targets] {
        lassign $target key net x y reach clock
        if {![antenna_diode_serves [$block findInst [antenna_diode_name $key]] $net $x $y $reach]} {
            lappend missing $key
        }
    }
    return $missing
}
