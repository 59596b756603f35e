# ==============================================================================
# save_layout.tcl  Placement picture of the die
# ==============================================================================

read_db $::env(ODB)

# An offscreen session fails its first save_image unless another GUI command
# has run, and help is a harmless one.
catch {help save_image}

gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Layers/TopMetal2" visible true

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set area  [list [expr {[$die xMin] / double($dbu) - 20}] [expr {[$die yMin] / double($dbu) - 20}] \
                [expr {[$die xMax] / double($dbu) + 20}] [expr {[$die yMax] / double($dbu) + 20}]]
save_image -area $area -width 800 $::env(IMAGE)
