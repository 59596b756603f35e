# ==============================================================================
# clock_sizing.tcl  Leaf clock buffers sized to their loads
# ==============================================================================

# The tree builder uses its characterization buffer, sg13g2_buf_16, at every
# level. Below the trunk that buffer drives five or six clock pins, and its
# own 17 fF input is as large as that load, so most of the clock power goes
# into leaf buffers. Each buffer that drives only clock pins therefore takes
# the smallest size whose output slew stays within the target at the slow
# corner, and then each buffer that drives only those leaves, for
# CLOCK_SIZING_LEVELS levels. The parents then see a smaller load, so the
# insertion delay moves little.

# ------------------------------------------------------------------------------
# Buffers by level
# ------------------------------------------------------------------------------
# A leaf drives clock pins only. The level above drives leaves only. Delay
# buffers that level the macro branches keep their size, since their delay
# is what they are for.
proc clock_sizing_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc clock_sizing_level {sized} {
    set level {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [clock_sizing_driver $net]
        if {$driver eq "NULL" || [string match delaybuf_* [$driver getName]]} continue
        if {[lsearch -exact $::sizing_masters [[$driver getMaster] getName]] < 0} continue
        set matches 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set buffer [regexp {_(buf|inv|dlygate)} [[[$iterm getInst] getMaster] getName]]
            if {$sized eq ""} {
                set matches [expr {$matches && !$buffer}]
            } else {
                set matches [expr {$matches && $buffer && [dict exists $sized [[$iterm getInst] getName]]}]
            }
        }
        if {$matches} {
            lappend level [list $driver $net]
        }
    }
    return $level
}

proc clock_sizing_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set vertex [lindex [$pin vertices] 0]
        foreach edge {rise fall} {
            set worst [expr {max($worst, [$vertex slew_scenes_string $edge [list $::sizing_scene] max 0 4])}]
        }
    }
    return $worst
}

# ------------------------------------------------------------------------------
# Smallest size within the target
# ------------------------------------------------------------------------------
# Every buffer of a level starts at the smallest size and each pass moves
# those still over the target one size up, so one timing update serves the
# whole level. The slews are read from the timing graph, which neither a
# master swap nor a new wire estimate brings up to date, so the delays are
# found again before each reading.
proc clock_sizing_size {buffers} {
    set pending $buffers
    set counts {}
    foreach master $::sizing_masters {
        if {![llength $pending]} break
        foreach entry $pending {
            set inst [lindex $entry 0]
            if {[[$inst getMaster] getName] ne $master} {
                $inst swapMaster [[ord::get_db] findMaster $master]
            }
        }
        estimate_parasitics -placement
        sta::find_delays
        set over {}
        foreach entry $pending {
            if {[clock_sizing_slew [lindex $entry 1]] > $::sizing_target} {
                lappend over $entry
            }
        }
        lappend counts "$master [expr {[llength $pending] - [llength $over]}]"
        set pending $over
    }
    return [list [join $counts {, }] [llength $pending]]
}

set ::sizing_masters {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set ::sizing_target [expr {[info exists ::env(CLOCK_LEAF_SLEW)] ? $::env(CLOCK_LEAF_SLEW) : 0.110}]
set ::sizing_scene  [sta::find_scene slow]
set levels [expr {[info exists ::env(CLOCK_SIZING_LEVELS)] ? $::env(CLOCK_SIZING_LEVELS) : 1}]

set sized {}
for {set level 1} {$level <= $levels} {incr level} {
    set buffers [clock_sizing_level $sized]
    lassign [clock_sizing_size $buffers] counts left
    puts "clock_sizing: level $level, [llength $buffers] buffers within $::sizing_target ns at the slow corner: $counts"
    if {$left} {
        puts "clock_sizing: level $level, $left buffers over the target at the largest size"
    }
    set sized [dict create]
    foreach entry $buffers {
        dict set sized [[lindex $entry 0] getName] 1
    }
}
