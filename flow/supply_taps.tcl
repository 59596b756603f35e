# ==============================================================================
# supply_taps.tcl  Supply taps brought out to the north edge
# ==============================================================================

read_db $::env(ODB_IN)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set tm1   [$tech findLayer TopMetal1]
set tm2   [$tech findLayer TopMetal2]
set north [[$block getDieArea] yMax]

proc um {value} {
    return [format %.2f [expr {$value / double($::dbu)}]]
}

proc fail {message} {
    error "supply_taps: $message"
}

# ------------------------------------------------------------------------------
# Starting state
# ------------------------------------------------------------------------------
# Each rail must still have its six 30 x 10 um taps on its north-most
# TopMetal2 strap, as the floorplan left them
set taps 6
set tap_width  [expr {round(30.0 * $dbu)}]
set pin_height [expr {round(10.0 * $dbu)}]
set clearance  [expr {round(5.0 * $dbu)}]

foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [llength [$net getSWires]] != 1} {
        fail "$net_name is missing or has other than one special wire"
    }
    set swire($net_name) [lindex [$net getSWires] 0]

    set strap($net_name) ""
    foreach box [$swire($net_name) getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $tm2 || [$box getDX] < [$box getDY]} continue
        if {$strap($net_name) eq "" || [$box yMin] > [$strap($net_name) yMin]} {
            set strap($net_name) $box
        }
    }
    if {$strap($net_name) eq ""} {
        fail "$net_name has no TopMetal2 strap"
    }

    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        fail "$net_name has no block pin"
    }
    set centers($net_name) {}
    foreach pin [$bterm getBPins] {
        set boxes [$pin getBoxes]
        if {[llength $boxes] != 1} {
            fail "a pin of $net_name has [llength $boxes] shapes"
        }
        set box [lindex $boxes 0]
        if {[$box getTechLayer] ne $tm2 || [$box getDX] != $tap_width
            || [$box yMin] != [$strap($net_name) yMin] || [$box yMax] != [$strap($net_name) yMax]} {
            fail [format "%s pin at %s %s is not a tap on the north strap (already moved?)" \
                $net_name [um [$box xMin]] [um [$box yMin]]]
        }
        lappend centers($net_name) [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    set centers($net_name) [lsort -integer $centers($net_name)]
    if {[llength $centers($net_name)] != $taps} {
        fail "$net_name has [llength $centers($net_name)] taps, not $taps"
    }
}
if {$centers(VDD) ne $centers(VSS)} {
    fail "VDD and VSS taps are not stacked"
}
if {[$strap(VSS) yMin] <= [$strap(VDD) yMax]} {
    fail "the VSS strap is not north of the VDD strap"
}

# Nothing else may sit on TopMetal2 in the stub region
set region_bottom [$strap(VDD) yMin]
foreach net [$block getNets] {
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $tm2 || [$box yMax] <= $region_bottom} continue
            if {$box ne $strap(VDD) && $box ne $strap(VSS)} {
                fail [format "unexpected TopMetal2 shape of %s at %s %s" [$net getName] [um [$box xMin]] [um [$box yMin]]]
            }
        }
    }
}
foreach fill [$block getFills] {
    if {[$fill getTechLayer] eq $tm2} {
        fail "the block has TopMetal2 fill"
    }
}

# ------------------------------------------------------------------------------
# Stub positions
# ------------------------------------------------------------------------------
# The VSS stubs stay over the old taps. Each VDD stub is centred on the first
# VDD TopMetal1 strap east of its VSS stub with 5 um between the two. The VDD
# and VSS TopMetal1 straps alternate at 25 um, so the opening cut for the stub
# in the VSS strap then falls between two VSS TopVia2 arrays.
set vdd_straps {}
foreach box [$swire(VDD) getWires] {
    if {[$box isVia] || [$box getTechLayer] ne $tm1 || [$box getDX] > [$box getDY]} continue
    if {[$box yMin] <= [$strap(VDD) yMin] && [$box yMax] >= [$strap(VDD) yMax]} {
        lappend vdd_straps [expr {([$box xMin] + [$box xMax]) / 2}]
    }
}
set vdd_straps [lsort -integer $vdd_straps]

set vss_stubs {}
set vdd_stubs {}
foreach center $centers(VSS) {
    lappend vss_stubs $center
    set chosen ""
    foreach candidate $vdd_straps {
        if {$candidate - $center >= $tap_width + $clearance} {
            set chosen $candidate
            break
        }
    }
    if {$chosen eq ""} {
        fail "no VDD TopMetal1 strap east of the VSS tap at [um $center]"
    }
    lappend vdd_stubs $chosen
}

# Openings in the VSS strap, checked against its TopVia2 arrays
set openings {}
foreach center $vdd_stubs {
    lappend openings [list [expr {$center - $tap_width / 2 - $clearance}] [expr {$center + $tap_width / 2 + $clearance}]]
}
set enclosure [expr {round(0.5 * $dbu)}]
foreach box [$swire(VSS) getWires] {
    if {![$box isVia]} continue
    set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
    if {[$via getTopLayer] ne $tm2 || [$box yMax] <= [$strap(VSS) yMin] || [$box yMin] >= [$strap(VSS) yMax]} continue
    foreach opening $openings {
        lassign $opening left right
        if {[$box xMax] + $enclosure > $left && [$box xMin] - $enclosure < $right} {
            fail "a VSS TopVia2 array at [um [$box xMin]] lies in the opening [um $left] to [um $right]"
        }
    }
}
if {[$strap(VSS) xMin] >= [lindex $openings 0 0] || [$strap(VSS) xMax] <= [lindex $openings end 1]} {
    fail "an opening reaches the end of the VSS strap"
}

# ------------------------------------------------------------------------------
# VSS strap opened
# ------------------------------------------------------------------------------
set strap_left   [$strap(VSS) xMin]
set strap_right  [$strap(VSS) xMax]
set strap_bottom [$strap(VSS) yMin]
set strap_top    [$strap(VSS) yMax]
set strap_shape  [$strap(VSS) getWireShapeType]
odb::dbSBox_destroy $strap(VSS)

set left $strap_left
foreach opening $openings {
    odb::dbSBox_create $swire(VSS) $tm2 $left $strap_bottom [lindex $opening 0] $strap_top $strap_shape
    set left [lindex $opening 1]
}
odb::dbSBox_create $swire(VSS) $tm2 $left $strap_bottom $strap_right $strap_top $strap_shape

# ------------------------------------------------------------------------------
# Stubs and pins
# ------------------------------------------------------------------------------
foreach net_name {VDD VSS} stubs [list $vdd_stubs $vss_stubs] bottom [list [$strap(VDD) yMin] $strap_bottom] {
    set bterm [$block findBTerm $net_name]
    foreach pin [$bterm getBPins] {
        odb::dbBPin_destroy $pin
    }

    foreach center $stubs {
        set left  [expr {$center - $tap_width / 2}]
        set right [expr {$left + $tap_width}]
        odb::dbSBox_create $swire($net_name) $tm2 $left $bottom $right $north STRIPE
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $tm2 $left [expr {$north - $pin_height}] $right $north
        $pin setPlacementStatus FIRM
        puts [format "supply_taps: %s pin %s %s to %s %s, centre %s %s" $net_name \
            [um $left] [um [expr {$north - $pin_height}]] [um $right] [um $north] \
            [um $center] [um [expr {$north - $pin_height / 2}]]]
    }
}

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------
# Every VDD shape on TopMetal2 above the old VDD strap keeps 5 um from every
# VSS shape, vias by their full extent, and each pin lies on a stub of its
# own net
proc tm2_boxes {net_name bottom with_vias} {
    set boxes {}
    foreach wire [[$::block findNet $net_name] getSWires] {
        foreach box [$wire getWires] {
            if {[$box yMax] <= $bottom} continue
            if {[$box isVia]} {
                set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                set keep [expr {$with_vias && [$via getTopLayer] eq $::tm2}]
            } else {
                set keep [expr {[$box getTechLayer] eq $::tm2}]
            }
            if {$keep} {
                lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $boxes
}
set vdd_boxes [tm2_boxes VDD $region_bottom 1]
set vss_boxes [tm2_boxes VSS $region_bottom 1]
foreach vdd $vdd_boxes {
    lassign $vdd x0 y0 x1 y1
    foreach vss $vss_boxes {
        lassign $vss ox0 oy0 ox1 oy1
        set gap [expr {max($ox0 - $x1, $x0 - $ox1, $oy0 - $y1, $y0 - $oy1)}]
        if {$gap < $clearance} {
            fail [format "VDD at %s %s comes within 5 um of VSS at %s %s (gap %s um)" [um $x0] [um $y0] [um $ox0] [um $oy0] [um $gap]]
        }
    }
}
foreach net_name {VDD VSS} {
    set boxes [tm2_boxes $net_name $region_bottom 0]
    set count 0
    foreach pin [[$block findBTerm $net_name] getBPins] {
        set box [lindex [$pin getBoxes] 0]
        set covered 0
        foreach wire $boxes {
            lassign $wire x0 y0 x1 y1
            if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
                set covered 1
            }
        }
        if {!$covered || [$box yMax] != $north} {
            fail "$net_name pin at [um [$box xMin]] is not on a stub at the north edge"
        }
        incr count
    }
    if {$count != $taps} {
        fail "$net_name has $count pins after the change"
    }
}

write_db $::env(ODB_OUT)
puts "supply_taps: [expr {2 * $taps}] stubs, [llength $openings] openings in the VSS strap, written to $::env(ODB_OUT)"
