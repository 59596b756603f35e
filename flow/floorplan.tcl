# ==============================================================================
# floorplan.tcl  Macro placement, halos and channel blockages
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# ------------------------------------------------------------------------------
# Macros by master and instance name
# ------------------------------------------------------------------------------
set banks {}
set singles {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    switch -glob -- $master {
        RM_IHPSG13_1P_512x64_* {
            if {![regexp {u_bank_(\d+)} $name -> number] && ![regexp {u_bank\[(\d+)\]} $name -> number]} {
                error "floorplan: bank $name carries no bank number"
            }
            dict lappend banks $number $inst
        }
        RM_IHPSG13_1P_256x16_* { if {[string match *u_map* $name]} { dict lappend singles map $inst } }
        RM_IHPSG13_1P_256x32_* { if {[string match *u_ref* $name]} { dict lappend singles ref $inst } }
        RM_IHPSG13_2P_256x16_* { if {[string match *u_cmd* $name]} { dict lappend singles cmd $inst } }
    }
}
for {set number 0} {$number < 12} {incr number} {
    if {![dict exists $banks $number] || [llength [dict get $banks $number]] != 1} {
        error "floorplan: expected one macro for bank $number"
    }
}
foreach role {map ref cmd} {
    if {![dict exists $singles $role] || [llength [dict get $singles $role]] != 1} {
        error "floorplan: expected one macro for u_$role"
    }
}

# ------------------------------------------------------------------------------
# Bank array
# ------------------------------------------------------------------------------
# Three columns and four rows against the north edge. Rows 0 and 2 face down
# (R0) and rows 1 and 3 face up (MX), so each pair of rows looks into one lane
# channel, and rows 1 and 2 stand back to back.
lassign $::env(MACRO_PLACE_HALO) halo
set bank_width  784.48
set bank_height 191.34
set channel     300.0
set column_gap  [expr {2 * $halo}]
set east_gap    [expr {2 * $halo}]
set north_gap   10.0
set back_gap    10.0

proc snap {value pitch origin} {
    return [expr {$origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch}]
}

set row_y(0) [expr {$core_y1 - $north_gap - $bank_height}]
set row_y(1) [expr {$row_y(0) - $channel - $bank_height}]
set row_y(2) [expr {$row_y(1) - $back_gap - $bank_height}]
set row_y(3) [expr {$row_y(2) - $channel - $bank_height}]
set row_orient {R0 MX R0 MX}
for {set column 0} {$column < 3} {incr column} {
    set column_x($column) [expr {$core_x1 - $east_gap - (3 - $column) * $bank_width - (2 - $column) * $column_gap}]
}

for {set number 0} {$number < 12} {incr number} {
    set row [expr {$number / 3}]
    set column [expr {$number % 3}]
    set inst [dict get $banks $number]
    set x [snap $column_x($column) 0.48 $core_x0]
    set y [snap $row_y($row) 3.78 $core_y0]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [lindex $row_orient $row]
}

# ------------------------------------------------------------------------------
# South strip
# ------------------------------------------------------------------------------
# The map and the reference stand in the south-west with their pins to the
# north (MX), so the Metal5 grid crosses their Metal4 supply bars. u_cmd stands
# in the south-east under the output unit and the streamer.
set south_gap 10.0
set map_x [snap [expr {$core_x0 + $column_gap}] 0.48 $core_x0]
set ref_x [snap [expr {$map_x + 236.8 + $column_gap}] 0.48 $core_x0]
set cmd_x [snap [expr {$core_x1 - $east_gap - 419.95}] 0.48 $core_x0]
set south_y [snap [expr {$core_y0 + $south_gap}] 3.78 $core_y0]
place_macro -macro_name [[dict get $singles map] getName] -location [list $map_x $south_y] -orientation MX
place_macro -macro_name [[dict get $singles ref] getName] -location [list $ref_x $south_y] -orientation MX
place_macro -macro_name [[dict get $singles cmd] getName] -location [list $cmd_x $south_y] -orientation MX

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# ------------------------------------------------------------------------------
# Halos
# ------------------------------------------------------------------------------
cut_rows -halo_width_x $halo -halo_width_y $halo

# ------------------------------------------------------------------------------
# Channel mouths
# ------------------------------------------------------------------------------
# The placer packs the ends of the lane channels, where the slope broadcast
# enters and the drain chain leaves, and global routing then overflows there.
# Partial blockages hold the first and last 60 um of each channel to half
# density in global placement; the legalizer keeps every cell out of them.
# They stop two row heights past the halo of the placed bank rows, so that
# the first whole row beside a bank row stays open for the diodes of the SRAM input
# pins above the mouth (antenna_diodes.tcl).
set mouth 60.0
set diode_rows [expr {2 * 3.78}]
for {set row 0} {$row < 4} {incr row} {
    set placed_y($row) [snap $row_y($row) 3.78 $core_y0]
}
set channels [list \
    [list [expr {$placed_y(1) + $bank_height}] $placed_y(0)] \
    [list [expr {$placed_y(3) + $bank_height}] $placed_y(2)]]
foreach span $channels {
    lassign $span bottom top
    foreach {left right} [list $column_x(0) [expr {$column_x(0) + $mouth}] \
                              [expr {$core_x1 - $east_gap - $mouth}] $core_x1] {
        set blockage [odb::dbBlockage_create $block \
            [expr {round($left * $dbu)}] [expr {round(($bottom + $halo + $diode_rows) * $dbu)}] \
            [expr {round($right * $dbu)}] [expr {round(($top - $halo - $diode_rows) * $dbu)}]]
        $blockage setMaxDensity 50.0
    }
}
