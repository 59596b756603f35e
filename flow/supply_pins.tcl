# ==============================================================================
# supply_pins.tcl  Six VDD and six VSS taps on the north straps
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set tech  [ord::get_db_tech]
set layer [$tech findLayer TopMetal2]
set core  [$block getCoreArea]
set taps  6
set tap_length [expr {round(30.0 * $dbu)}]

foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]

    # North-most TopMetal2 strap of the net
    set strap {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne $layer || [$box isVia]} continue
            if {[$box getDX] < [$box getDY]} continue
            if {$strap eq "" || [$box yMin] > [lindex $strap 1]} {
                set strap [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    if {$strap eq ""} {
        error "supply_pins: $net_name has no TopMetal2 strap"
    }
    lassign $strap x0 y0 x1 y1

    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $net_name]
    }
    $bterm setSigType [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]
    $bterm setIoType INOUT
    $bterm setSpecial

    for {set tap 0} {$tap < $taps} {incr tap} {
        set center [expr {[$core xMin] + (2 * $tap + 1) * [$core dx] / (2 * $taps)}]
        set left   [expr {max($x0, $center - $tap_length / 2)}]
        set right  [expr {min($x1, $left + $tap_length)}]
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $layer $left $y0 $right $y1
        $pin setPlacementStatus FIRM
        puts [format "supply_pins: %s tap %d at %.2f %.2f" $net_name $tap \
            [expr {($left + $right) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]]
    }
}
