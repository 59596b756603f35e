# ==============================================================================
# rotate_bank.tcl  Placed database with bank 4 turned to R0
# ==============================================================================

read_db $::env(ODB)
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *u_bank_4.* [$inst getName]] && [[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set x [$box xMin]
        set y [$box yMin]
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
    }
}
write_db $::env(OUTPUT)
