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

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/nyasa_aoc.lef
}
