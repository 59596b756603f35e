# ==============================================================================
# outline.tcl  Core outline from the synthesized netlist
# ==============================================================================

set utilization 0.53
set aspect      1.6
set site_width  0.48
set row_height  3.78
set margin      [expr {$::env(CORE_MARGIN_UM) * 1.0}]

# Synthesized area
# ABC's buffers are removed at the floorplan, so they count neither as cells
# nor as area here.
read_db $::env(SYNTH_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set cell_count  0
set cell_area   0.0
set macro_count 0
set macro_area  0.0
set buffer_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        incr macro_count
        set macro_area [expr {$macro_area + $area}]
    } elseif {[regexp {^sg13g2_(buf|dlygate)} [$master getName]]} {
        incr buffer_count
    } else {
        incr cell_count
        set cell_area [expr {$cell_area + $area}]
    }
}

# Outline
if {[info exists ::env(CORE_SIZE)] && [llength $::env(CORE_SIZE)] == 2} {
    lassign $::env(CORE_SIZE) width height
    set source "frozen"
} else {
    set core_area [expr {($cell_area + $macro_area) / $utilization}]
    set width  [expr {ceil(sqrt($core_area * $aspect) / $site_width) * $site_width}]
    set height [expr {ceil($width / $aspect / $row_height) * $row_height}]
    set source "computed"
}
set start_utilization [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]

set out [open $::env(OUTPUT) w]
puts $out "# Outline $source from the synthesized netlist"
puts $out [format "# cells %d (ABC buffers %d left out), cell area %.0f um2" $cell_count $buffer_count $cell_area]
puts $out [format "# macros %d, macro area %.0f um2" $macro_count $macro_area]
puts $out [format "# core %.2f x %.2f um, aspect %.3f, starting utilization %.1f%%" \
    $width $height [expr {$width / $height}] $start_utilization]
puts $out [format "DIE_AREA  = 0 0 %.2f %.2f" [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]]
puts $out [format "CORE_AREA = %.2f %.2f %.2f %.2f" $margin $margin [expr {$width + $margin}] [expr {$height + $margin}]]
close $out
puts [format "outline: %s core %.2f x %.2f um, %d cells, %.0f um2 cells, %.0f um2 macros, %.1f%%" \
    $source $width $height $cell_count $cell_area $macro_area $start_utilization]
