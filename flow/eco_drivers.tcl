# ==============================================================================
# eco_drivers.tcl  Driver upsizing and port repeaters on the extracted design
# ==============================================================================
# Sourced by eco.tcl, which calls the two procedures. repair_design is not
# used here: on run E it took a fanout that sign-off does not count (antenna
# diodes) and mended it with a sg13g2_buf_1 that drove six bank pins 490 um
# apart, over the slew limit. Instead each driver of a net that breaks the
# slew or capacitance limit on the extracted parasitics takes the next drive
# strength of its own function, or a buffer beside it where there is none,
# and nets are left as they are routed.

# The next larger master of the same function (sg13g2_nor2_1 -> sg13g2_nor2_2)
proc eco_drivers_larger {master} {
    if {![regexp {^(.*_)(\d+)$} $master -> stem strength]} {
        return ""
    }
    set best ""
    set best_strength 0
    foreach candidate [get_lib_cells -quiet ${stem}*] {
        set name [get_name $candidate]
        if {![regexp {^(.*_)(\d+)$} $name -> candidate_stem candidate_strength]} continue
        if {$candidate_stem ne $stem || $candidate_strength <= $strength} continue
        if {[get_property $candidate dont_use]} continue
        if {$best eq "" || $candidate_strength < $best_strength} {
            set best $name
            set best_strength $candidate_strength
        }
    }
    return $best
}

proc eco_drivers_upsize {report} {
    set block [ord::get_db_block]
    report_check_types -max_slew -max_capacitance -violators > $report
    set handle [open $report]
    set text [read $handle]
    close $handle
    set drivers [dict create]
    foreach {line pin} [regexp -all -inline -line {^([^ \t\n]+)[ \t][^\n]*\(VIOLATED\)$} $text] {
        if {[string first / $pin] < 0} continue
        set slash [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} continue
        set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        foreach candidate [[$iterm getNet] getITerms] {
            if {[$candidate isOutputSignal]} {
                dict set drivers [[$candidate getInst] getName] [$candidate getInst]
            }
        }
    }
    set resized 0
    set buffered 0
    set unit [$block getDbUnitsPerMicron]
    dict for {name inst} $drivers {
        if {[[$inst getMaster] isBlock] || [$inst isDoNotTouch]} continue
        set larger [eco_drivers_larger [[$inst getMaster] getName]]
        if {$larger ne ""} {
            puts "eco_drivers: $name [[$inst getMaster] getName] -> $larger"
            replace_cell $name $larger
            incr resized
            continue
        }

        # A driver that has no stronger size (sg13g2_o21ai_1 into a bank
        # address pin on the first 1.2 layout) gets a buffer beside it for
        # all of its loads, so that it drives only the buffer's input
        set output NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set output $iterm }
        }
        if {$output eq "NULL"} continue
        set net [$output getNet]
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            }
        }
        if {![llength $loads]} continue
        lassign [$inst getLocation] x y
        set buffer_name "eco_slew_[regsub -all {[^A-Za-z0-9_]} $name _]"
        insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] -load_pins $loads \
            -location [list [expr {double($x) / $unit}] [expr {double($y) / $unit}]] \
            -buffer_name $buffer_name -net_name "${buffer_name}_net"
        puts "eco_drivers: $name ([[$inst getMaster] getName]) has no larger master, $buffer_name drives its [llength $loads] loads"
        incr buffered
    }
    puts "eco_drivers: $resized drivers of slew or capacitance misses upsized, $buffered buffered"
}

# repair_timing could not buffer some port paths (RSZ-0075, makeBufferedNet
# failed for tdo_en's flip-flop on run E, whose output wire runs 650 um to
# the port buffer). An output port that still misses setup gets a repeater
# next to the cell that drives its buffer, for that buffer alone.
proc eco_drivers_port_repeaters {master distance_um} {
    set block [ord::get_db_block]
    set unit [$block getDbUnitsPerMicron]
    set added 0
    foreach port [get_ports -filter "direction == output"] {
        set ends [find_timing_paths -to $port -path_delay max]
        if {![llength $ends] || [get_property [lindex $ends 0] slack] >= 0} continue
        set bterm [$block findBTerm [get_full_name $port]]
        set port_buffer NULL
        foreach iterm [[$bterm getNet] getITerms] {
            if {[$iterm isOutputSignal]} { set port_buffer [$iterm getInst] }
        }
        if {$port_buffer eq "NULL"} continue
        set input [$port_buffer findITerm A]
        if {$input eq "NULL"} continue
        set driver NULL
        foreach iterm [[$input getNet] getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL"} continue
        lassign [$driver getLocation] x y
        lassign [$port_buffer getLocation] bx by
        if {(abs($x - $bx) + abs($y - $by)) < $distance_um * $unit} continue
        set name "eco_repeater_[regsub -all {[^A-Za-z0-9_]} [get_full_name $port] _]"
        insert_buffer -buffer_cell $master -net [[$input getNet] getName] \
            -load_pins [list "[$port_buffer getName]/A"] \
            -location [list [expr {double($x) / $unit}] [expr {double($y) / $unit}]] \
            -buffer_name $name -net_name "${name}_net"
        puts "eco_drivers: [get_full_name $port] misses setup, $name placed by [$driver getName]"
        incr added
    }
    puts "eco_drivers: $added port repeaters"
}
