# ==============================================================================
# check_layout.tcl  Layout targets of the final database
# ==============================================================================

# ------------------------------------------------------------------------------
# Floorplan, pins and scan chains
# ------------------------------------------------------------------------------
# The placed-design checks run first, on this database
if {![info exists ::env(ODB)]} {
    set ::env(ODB) build/flow/results/ihp-sg13g2/nyasa_aoc/base/6_final.odb
}
set ::check_layout 1
source flow/check_floorplan.tcl
set tech [ord::get_db_tech]

# ------------------------------------------------------------------------------
# Hold buffers
# ------------------------------------------------------------------------------
# Repair names every hold buffer hold<N>, and the count is taken from the
# database. The RSZ-0032 lines of the repair logs can report far fewer, so
# they only guard the name match.
set hold_count 0
set hold_area 0.0
foreach inst $cells {
    if {![string match hold* [$inst getName]]} continue
    set master [$inst getMaster]
    incr hold_count
    set hold_area [expr {$hold_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}

set log_dir [expr {[info exists ::env(LOGS)] ? $::env(LOGS)
                   : [string map {/results/ /logs/} [file dirname $odb_file]]}]
set last_stage [expr {[regexp {^(\d)_} [file tail $odb_file] -> stage] ? $stage : 9}]
set inserted 0
set hold_logs {}
foreach log [lsort [glob -nocomplain -directory $log_dir {[0-9]_*.log}]] {
    if {[string index [file tail $log] 0] > $last_stage} continue
    set handle [open $log]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {RSZ-0032\] Inserted (\d+) hold buffers} $line -> count]} {
            incr inserted $count
            lappend hold_logs [file tail $log]
        }
    }
    close $handle
}

set hold_share [expr {100.0 * $hold_area / $cell_area}]
puts [format "      hold buffers %d in the database, repair logs report %d (%s)" $hold_count $inserted \
    [expr {[llength $hold_logs] ? [join [lsort -unique $hold_logs] ", "] : "no repair log"}]]
if {$inserted > 0 && $hold_count == 0} {
    fail "repair logs report $inserted hold buffers but none is named hold* in the database"
}
set hold_line [format "hold buffers %.0f um2, %.2f%% of %.0f um2 of standard cells (macros, fill and decap excluded)" \
    $hold_area $hold_share $cell_area]
if {$hold_share >= 10.0} {
    fail "$hold_line, limit 10%"
} else {
    pass $hold_line
}

# ------------------------------------------------------------------------------
# TopMetal2 spacing
# ------------------------------------------------------------------------------
# The kit's rule TM2.bR asks for 5 um between TopMetal2 lines where one is
# wider than 5 um and they run side by side for more than 50 um. The
# technology LEF does not carry it, so every supply shape on the layer is
# measured: wires, vias, pins, fill and obstructions. Signal wires never reach
# the layer, which the routing-layer check holds.
set tm2 [$tech findLayer TopMetal2]
set wide_width [expr {round(5.0 * $dbu)}]
set wide_space [expr {round(5.0 * $dbu)}]
set long_run   [expr {round(50.0 * $dbu)}]

set pieces {}
set vias {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                if {[$via getTopLayer] eq $tm2} {
                    lappend vias [list [$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            } elseif {[$box getTechLayer] eq $tm2} {
                lappend pieces [list [$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[$box getTechLayer] eq $tm2} {
                lappend pieces [list [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}
foreach fill [$block getFills] {
    if {[$fill getTechLayer] eq $tm2} {
        set rect [$fill getRect]
        lappend pieces [list fill [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $tm2} {
        lappend pieces [list obstruction [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# No master in the kit or the SRAM set draws on TopMetal2; one that did would
# need its shapes moved into place before they could be measured here.
set masters_seen {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $masters_seen [$master getName]]} continue
    dict set masters_seen [$master getName] 1
    set drawn 0
    foreach box [$master getObstructions] {
        if {[$box getTechLayer] eq $tm2} { set drawn 1 }
    }
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] eq $tm2} { set drawn 1 }
            }
        }
    }
    if {$drawn} {
        fail "master [$master getName] has TopMetal2 shapes that this check does not measure"
    }
}

# Join pieces of one line that abut along it, first in x and then in y
proc join_pieces {pieces axis} {
    set groups [dict create]
    foreach piece $pieces {
        lassign $piece owner x0 y0 x1 y1
        if {$axis eq "x"} {
            dict lappend groups [list $owner $y0 $y1] [list $x0 $x1]
        } else {
            dict lappend groups [list $owner $x0 $x1] [list $y0 $y1]
        }
    }
    set joined {}
    dict for {key spans} $groups {
        lassign $key owner low high
        set spans [lsort -integer -index 0 $spans]
        lassign [lindex $spans 0] start end
        foreach span [lrange $spans 1 end] {
            lassign $span next_start next_end
            if {$next_start <= $end} {
                set end [expr {max($end, $next_end)}]
                continue
            }
            lappend joined [expr {$axis eq "x" ? [list $owner $start $low $end $high] : [list $owner $low $start $high $end]}]
            lassign $span start end
        }
        lappend joined [expr {$axis eq "x" ? [list $owner $start $low $end $high] : [list $owner $low $start $high $end]}]
    }
    return $joined
}
set shapes [join_pieces [join_pieces $pieces x] y]

# A via whose extent lies inside a line of its own net adds nothing
set loose_vias 0
foreach via $vias {
    lassign $via owner x0 y0 x1 y1
    set inside 0
    foreach shape $shapes {
        lassign $shape shape_owner sx0 sy0 sx1 sy1
        if {$shape_owner eq $owner && $x0 >= $sx0 && $y0 >= $sy0 && $x1 <= $sx1 && $y1 <= $sy1} {
            set inside 1
            break
        }
    }
    if {!$inside} {
        lappend shapes $via
        incr loose_vias
    }
}

set wide {}
for {set index 0} {$index < [llength $shapes]} {incr index} {
    lassign [lindex $shapes $index] owner x0 y0 x1 y1
    if {min($x1 - $x0, $y1 - $y0) > $wide_width} {
        lappend wide $index
    }
}

# Facing pairs with one wide line and a parallel run over 50 um
set closest ""
set violations 0
foreach index $wide {
    lassign [lindex $shapes $index] owner x0 y0 x1 y1
    for {set other 0} {$other < [llength $shapes]} {incr other} {
        if {$other == $index || ($other < $index && $other in $wide)} continue
        lassign [lindex $shapes $other] other_owner ox0 oy0 ox1 oy1
        set gap_x [expr {max($ox0 - $x1, $x0 - $ox1)}]
        set gap_y [expr {max($oy0 - $y1, $y0 - $oy1)}]
        if {$gap_x < 0 && $gap_y > 0} {
            set space $gap_y
            set run [expr {min($x1, $ox1) - max($x0, $ox0)}]
        } elseif {$gap_y < 0 && $gap_x > 0} {
            set space $gap_x
            set run [expr {min($y1, $oy1) - max($y0, $oy0)}]
        } else {
            continue
        }
        if {$run <= $long_run} continue
        if {$closest eq "" || $space < $closest} {
            set closest $space
        }
        if {$space < $wide_space} {
            if {$violations < 10} {
                puts [format "      %s (%.2f %.2f %.2f %.2f) and %s (%.2f %.2f %.2f %.2f): %.2f um apart over %.2f um" \
                    $owner [um $x0] [um $y0] [um $x1] [um $y1] $other_owner [um $ox0] [um $oy0] [um $ox1] [um $oy1] \
                    [um $space] [um $run]]
            }
            incr violations
        }
    }
}

set tm2_line [format "TopMetal2: %d shapes, %d wider than 5 um, %d vias outside their lines" \
    [llength $shapes] [llength $wide] $loose_vias]
if {$closest ne ""} {
    append tm2_line [format ", closest run over 50 um beside a wide line %.2f um" [um $closest]]
}
if {[llength $shapes] == 0} {
    fail "no TopMetal2 shape in the database"
} elseif {$violations} {
    fail "$tm2_line, $violations closer than 5 um"
} else {
    pass $tm2_line
}

# ------------------------------------------------------------------------------
# Timing setup
# ------------------------------------------------------------------------------
# Clock latency is read in func for clk, pix_clk and tck and in shift for
# scan_clk. The other two modes are read only where an SDC limits clock slew.
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
foreach lib [concat $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)] {
    read_liberty $lib
}

# A routed database is extracted before the scenes exist, so that one SPEF
# serves them all
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
set extracted ""
if {$routed && ![info exists ::env(SPEF)]} {
    set scratch [expr {[info exists ::env(SCRATCH)] ? $::env(SCRATCH) : "build/tests/layout"}]
    file mkdir $scratch
    set extracted [file join $scratch [file rootname [file tail $odb_file]].spef]
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $extracted
    file delete [$block getName].totCap
}

proc sdc_of {mode} {
    set variable SDC_[string toupper $mode]
    return [expr {[info exists ::env($variable)] ? $::env($variable) : "constraints/$mode.sdc"}]
}

# An SDC and the files it sources, as read from the project root
proc sdc_files {file} {
    set files [list $file]
    set handle [open $file]
    set text [read $handle]
    close $handle
    foreach {match sourced} [regexp -all -inline -line {^\s*source\s+(\S+)} $text] {
        if {[file pathtype $sourced] eq "relative" && [file exists $sourced]} {
            lappend files {*}[sdc_files $sourced]
        }
    }
    return [lsort -unique $files]
}

set clock_path_limit 0
foreach mode {func shift capture bist} {
    foreach file [sdc_files [sdc_of $mode]] {
        set handle [open $file]
        set text [read $handle]
        close $handle
        if {[regexp -line {^\s*set_max_transition\s.*-clock_path} $text]} {
            set clock_path_limit 1
        }
    }
}
set modes [expr {$clock_path_limit ? {func shift capture bist} : {func shift}}]

# set_max_transition -clock_path is recorded as the SDC is read
rename ::set_max_transition ::sdc_set_max_transition
proc ::set_max_transition {args} {
    if {"-clock_path" in $args} {
        set objects [lindex $args end]
        set limit [lindex [lsearch -inline -all -not -regexp [lrange $args 0 end-1] {^-}] 0]
        foreach clock $objects {
            dict lappend ::slew_limits $::reading_mode [list [get_name $clock] $limit]
        }
    }
    return [::sdc_set_max_transition {*}$args]
}

set ::slew_limits [dict create]
set ::latency_of [dict create]
set ::clock_tree_built 1
foreach mode $modes {
    set ::reading_mode $mode
    read_sdc -mode $mode [sdc_of $mode]
}
rename ::set_max_transition {}
rename ::sdc_set_max_transition ::set_max_transition

# Scenes are defined once every mode is read; the timer loses them otherwise
foreach mode $modes {
    define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIB_FILES)
    define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIB_FILES)
}

# Parasitics: a SPEF when given, extraction of a routed database, otherwise an
# estimate from placement. Global routing is only run when asked for, because
# it takes most of an hour on this design.
source flow/layer_rc.tcl
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
    set parasitics "SPEF [file tail $::env(SPEF)]"
} elseif {$extracted ne ""} {
    read_spef $extracted
    set parasitics "extracted from the routed wires"
} elseif {[info exists ::env(PARASITICS)] && $::env(PARASITICS) eq "global"} {
    global_route -allow_congestion
    estimate_parasitics -global_routing
    set parasitics "estimated from global routing"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
puts "      parasitics $parasitics"
worst_slack -max

# ------------------------------------------------------------------------------
# Clock insertion delay and skew
# ------------------------------------------------------------------------------
# Every flip-flop of the kit takes the rising edge at its clock pin, and
# falling-edge registers have an inverter ahead of it. The latency of a pin is
# its arrival less the time of the source edge that the path starts from.
# Late arrivals give the figures, with the 5% derate of the SDC.
proc clock_latencies {scene clock_name} {
    sta::set_cmd_scene [sta::find_scene $scene]
    set clock [get_clocks $clock_name]
    set edge_time(^) [$clock time rise]
    set edge_time(v) [$clock time fall]
    set flops {}
    set macros {}
    set unclocked {}
    foreach pin [all_registers -edge_triggered -clock_pins -clock $clock] {
        set latest ""
        set paths [[lindex [$pin vertices] 0] path_iterator rise max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock prop} [$path tag] -> path_scene path_clock edge]} continue
            if {$path_scene ne $scene || $path_clock ne $clock_name} continue
            set latency [expr {[$path arrival] - $edge_time($edge)}]
            if {$latest eq "" || $latency > $latest} {
                set latest $latency
            }
        }
        $paths finish

        # A macro clock pin of another clock, such as the pixel port of
        # u_cmd, is listed for every clock of the macro
        if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
            if {$latest ne ""} {
                lappend macros $latest
            }
        } elseif {$latest eq ""} {
            lappend unclocked [get_full_name $pin]
        } else {
            lappend flops $latest
            dict set ::latency_of $scene $clock_name [get_full_name $pin] $latest
        }
    }
    return [list $flops $macros $unclocked [get_property $clock period]]
}

proc statistics {values} {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [list [expr {$low * 1e9}] [expr {$high * 1e9}] [expr {$mean * 1e9}]]
}

puts [format "      %-9s %-6s %6s %8s %8s %8s %8s   %s" clock corner flops min mean max skew "macro clock pins"]
foreach {mode clock_name} {func clk func pix_clk func tck shift scan_clk} {
    foreach corner {slow fast} {
        lassign [clock_latencies ${mode}_$corner $clock_name] flops macros unclocked period
        if {![llength $flops]} {
            fail "$clock_name reaches no flip-flop at $corner"
            continue
        }
        lassign [statistics $flops] low high mean
        set macro_text ""
        if {[llength $macros]} {
            lassign [statistics $macros] macro_low macro_high
            set macro_text [format "%d, %.3f to %.3f ns" [llength $macros] $macro_low $macro_high]
        }
        puts [format "      %-9s %-6s %6d %8.3f %8.3f %8.3f %8.3f   %s" $clock_name $corner [llength $flops] \
            $low $mean $high [expr {$high - $low}] $macro_text]
        if {[llength $unclocked]} {
            fail [format "%d registers of %s have no propagated clock arrival at %s (%s)" [llength $unclocked] \
                $clock_name $corner [join [lrange $unclocked 0 2] ", "]]
        }
        if {$high >= $period} {
            fail [format "%s insertion delay %.3f ns at %s exceeds its %.3f ns period" $clock_name $high $corner $period]
        }
    }
}
pass "clock insertion delay and skew reported (late arrival at flip-flop clock pins)"

# ------------------------------------------------------------------------------
# Clock tree targets of specification 6.4
# ------------------------------------------------------------------------------
# At the slow corner in func: the clk mean insertion delay, the skew of the
# registers other than the bank read capture registers (host_dout_q and
# engine_dout_q), the mean of the capture registers after the register mean,
# and every macro clock pin against the register mean.
set targets_met 1
set latencies [dict get $::latency_of func_slow clk]
set all_values {}
set capture_values {}
set other_values {}
dict for {name latency} $latencies {
    lappend all_values $latency
    if {[regexp {\.(host|engine)_dout_q\[} $name]} {
        lappend capture_values $latency
    } else {
        lappend other_values $latency
    }
}
lassign [statistics $all_values] low high mean
lassign [statistics $other_values] other_low other_high
set capture_mean [lindex [statistics $capture_values] 2]
lassign [clock_latencies func_slow clk] flops macros
set macro_low  [expr {[tcl::mathfunc::min {*}$macros] * 1e9 - $mean}]
set macro_high [expr {[tcl::mathfunc::max {*}$macros] * 1e9 - $mean}]
foreach {label value low_bound high_bound} [list \
        "clk mean insertion delay" $mean "" 2.8 \
        "clk skew, read capture registers aside ([llength $other_values])" [expr {$other_high - $other_low}] "" 0.75 \
        "read capture registers ([llength $capture_values]), mean after the register mean" \
            [expr {$capture_mean - $mean}] 0.5 0.7 \
        "earliest macro clock pin from the register mean" $macro_low -0.3 "" \
        "latest macro clock pin from the register mean" $macro_high "" 0.3] {
    set bounds [expr {$low_bound eq "" ? "<= $high_bound" : ($high_bound eq "" ? ">= $low_bound" : "$low_bound to $high_bound")}]
    if {($low_bound ne "" && $value < $low_bound) || ($high_bound ne "" && $value > $high_bound)} {
        fail [format "%s %.3f ns, specification 6.4: %s ns (slow corner)" $label $value $bounds]
        set targets_met 0
    } else {
        pass [format "%s %.3f ns, specification 6.4: %s ns (slow corner)" $label $value $bounds]
    }
}

# ------------------------------------------------------------------------------
# Clock-path slew
# ------------------------------------------------------------------------------
# Every pin of a limited clock's tree is read: sink clock pins and the inputs
# and outputs of the buffers, inverters, gates and muxes that carry it.
proc clock_tree_pins {port_name} {
    set net [[$::block findBTerm $port_name] getNet]
    set pins {}
    set queue [list $net]
    set seen [dict create $net 1]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
            if {[$iterm isOutputSignal]} continue
            set pin_name [[$iterm getMTerm] getName]
            switch -glob -- [[$inst getMaster] getName] {
                sg13g2_buf_* - sg13g2_inv_* - sg13g2_dlygate* { set carries [expr {$pin_name eq "A"}] }
                sg13g2_mux2_*                                 { set carries [expr {$pin_name in {A0 A1}}] }
                sg13g2_slgcp_* - sg13g2_lgcp_*                { set carries [expr {$pin_name eq "CLK"}] }
                default                                       { set carries 0 }
            }
            if {!$carries} continue
            foreach output [$inst getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                lappend pins "[$inst getName]/[[$output getMTerm] getName]"
                if {![dict exists $seen [$output getNet]]} {
                    dict set seen [$output getNet] 1
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return [lsort -unique $pins]
}

if {!$clock_path_limit} {
    puts "pass  clock-path slew does not apply: no SDC sets set_max_transition -clock_path"
} else {
    dict for {mode limits} $::slew_limits {
        foreach entry $limits {
            lassign $entry clock_name limit
            sta::set_cmd_scene [sta::find_scene ${mode}_slow]
            set port [get_full_name [lindex [get_property [get_clocks $clock_name] sources] 0]]
            set pins [clock_tree_pins $port]
            foreach corner {slow fast} {
                set scene [sta::find_scene ${mode}_$corner]
                set worst 0.0
                set worst_pin ""
                set over 0
                foreach name $pins {
                    set vertex [lindex [[get_pins $name] vertices] 0]
                    foreach edge {rise fall} {
                        set slew [$vertex slew_scenes_string $edge [list $scene] max 0 4]
                        if {$slew > $worst} {
                            set worst $slew
                            set worst_pin $name
                        }
                        if {$slew > $limit} {
                            if {$over < 5} {
                                puts [format "      %s %s %s slew %.4f ns over %.4f ns" $mode $corner $name $slew $limit]
                            }
                            incr over
                        }
                    }
                }
                set slew_line [format "%s %s clock-path slew of %s: worst %.4f ns at %s over %d pins, limit %.4f ns" \
                    $mode $corner $clock_name $worst $worst_pin [llength $pins] $limit]
                if {$over} {
                    fail "$slew_line, $over over"
                } else {
                    pass $slew_line
                }
            }
        }
    }
}

# ------------------------------------------------------------------------------
# Input diodes
# ------------------------------------------------------------------------------
# Each SRAM input, each input pin of the block and each cell input that such
# a pin drives has its own diode on its net within reach (antenna_diodes.tcl)
source flow/antenna_diodes.tcl
set diode_targets [llength [antenna_diode_targets]]
set diode_missing [antenna_diodes_missing]
set diode_line "input diodes: [expr {$diode_targets - [llength $diode_missing]}] of $diode_targets inputs have their own diode within reach"
if {[llength $diode_missing] || $diode_targets == 0} {
    fail "$diode_line; without: [join [lrange $diode_missing 0 9] {, }]"
} else {
    pass $diode_line
}

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------
if {$::failures} {
    puts "check_layout: $::failures failures"
    exit 1
}
puts "check_layout: all targets met"
