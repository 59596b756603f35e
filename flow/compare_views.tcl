# ==============================================================================
# compare_views.tcl  Liberty timing model against flat timing
# ==============================================================================

set start_time [clock seconds]
set corner     $::env(CORNER)
set model_file $::env(VIEWS)/nyasa_aoc_$corner.lib
set spef_file  $::env(VIEWS)/nyasa_aoc_$corner.spef
set table_file $::env(OUTPUT)
set tolerance     [expr {[info exists ::env(TOLERANCE)] ? $::env(TOLERANCE) : 0.001}]
set cap_tolerance 0.0001

foreach file [list $model_file $spef_file $::env(ODB) {*}$::env(LIBS)] {
    if {![file readable $file]} {
        error "compare_views: cannot read $file"
    }
}

# ------------------------------------------------------------------------------
# Liberty model
# ------------------------------------------------------------------------------
# The model is read as text, line by line, and any line outside the forms
# that write_timing_model produces stops the check. Each figure is keyed by
# port and arc, for example "hold_rising clk fall" (the data edge) or
# "rising_edge clk max rise" (the output edge).
proc read_model {file} {
    set handle [open $file]
    set lines [split [read $handle] \n]
    close $handle

    set figures {}
    set tables {}
    set stack {}
    set number 0
    foreach line $lines {
        incr number
        set line [string trim $line]
        if {$line eq ""} continue

        if {$line eq "\}"} {
            if {![llength $stack]} {
                error "compare_views: $file line $number closes no group"
            }
            lassign [lindex $stack end] group name
            if {$group eq "timing"} {
                set timing [dict merge {related_pin "" timing_type combinational timing_sense ""} $timing]
                foreach {table data} $timing_tables {
                    dict set tables [list $pin $timing $table] $data
                }
            }
            set stack [lrange $stack 0 end-1]
            continue
        }

        if {[regexp {^(\w+) *\(([^)]*)\) *\{$} $line -> group argument]} {
            set name [string trim $argument {" }]
            lappend stack [list $group $name]
            switch $group {
                pin {
                    set pin $name
                }
                timing {
                    set timing {}
                    set timing_tables {}
                }
                cell_rise - cell_fall - rise_constraint - fall_constraint - rise_transition - fall_transition {
                    set table $group
                }
            }
            continue
        }

        if {[regexp {^(\w+) *: *(.*?) *;?$} $line -> attribute value]} {
            set value [string trim $value {"}]
            set group [lindex $stack end 0]
            if {$group eq "timing"} {
                if {$attribute ni {related_pin timing_type timing_sense}} {
                    error "compare_views: $file line $number: timing attribute $attribute is not read"
                }
                dict set timing $attribute $value
            } elseif {$group eq "pin" && $attribute eq "capacitance"} {
                dict set figures [list $pin capacitance] $value
            } elseif {$group eq "lu_table_template" && $attribute eq "variable_1"
                      && $value ne "total_output_net_capacitance"} {
                error "compare_views: $file line $number: table template on $value"
            }
            continue
        }

        if {[regexp {^(\w+) *\((.*)\) *;$} $line -> attribute value]} {
            if {$attribute in {index_1 values} && [lindex $stack end 0] ne "lu_table_template"} {
                if {[regexp {", *"} $value]} {
                    error "compare_views: $file line $number: two-dimensional table"
                }
                dict set timing_tables $table $attribute [split [string map {" " "" \" ""} $value] ,]
            }
            continue
        }

        error "compare_views: $file line $number is not read: $line"
    }
    if {[llength $stack]} {
        error "compare_views: $file ends inside [lindex $stack end 0]"
    }
    return [list $figures $tables]
}

# Linear in the load and straight on past either end, as OpenSTA reads a table
proc table_value {data load} {
    set values [dict get $data values]
    if {![dict exists $data index_1]} {
        return [lindex $values 0]
    }
    set index [dict get $data index_1]
    set last [expr {[llength $index] - 2}]
    set segment 0
    while {$segment < $last && $load > [lindex $index [expr {$segment + 1}]]} {
        incr segment
    }
    lassign [lrange $index $segment [expr {$segment + 1}]] x0 x1
    lassign [lrange $values $segment [expr {$segment + 1}]] y0 y1
    return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

lassign [read_model $model_file] model_figures model_tables
if {![dict size $model_tables]} {
    error "compare_views: $model_file states no timing arc"
}

# ------------------------------------------------------------------------------
# Flat timing under the model's conditions
# ------------------------------------------------------------------------------
# As write_views.tcl writes the model: constraints/func.sdc without the
# driving cell, the built clock tree and this corner's SPEF. Like
# write_timing_model, the check sets the port budgets aside and clears the
# port loads and derates. Every input then arrives at 0 against OpenSTA's
# default arrival clock, the reference of the model's input arcs.
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(ODB)
set ::clock_tree_built 1
set ::timing_model     1

# The budgets are skipped while the SDC is read, not removed after it,
# because OpenSTA fails later in the session once an input delay with a
# reference pin is removed. With the budgets in place, the search from
# scan_clk ran for over half an hour.
rename set_input_delay  budget_set_input_delay
rename set_output_delay budget_set_output_delay
proc set_input_delay {args} {}
proc set_output_delay {args} {}
read_sdc constraints/func.sdc
rename set_input_delay  {}
rename set_output_delay {}
rename budget_set_input_delay  set_input_delay
rename budget_set_output_delay set_output_delay

set_propagated_clock [all_clocks]
read_spef $spef_file

unset_timing_derate
set_load 0 [all_outputs]
set_load 0 [all_inputs]

proc port_pin {port} {
    return [sta::get_port_pin_error port [get_full_name $port]]
}

set sta_input_port_default_clock 1
set data_inputs {}
foreach port [all_inputs] {
    if {![sta::is_clock_src [port_pin $port]]} {
        lappend data_inputs $port
    }
}
set_input_delay 0 $data_inputs

set scene [sta::cmd_scene]
set clock_ports {}
foreach clock [all_clocks] {
    dict set clock_ports [get_name $clock] [lmap pin [$clock sources] {get_full_name $pin}]
}

# Tags read "<index> <scene> <edge><min|max> <clock> <clock edge> ..."
proc tag_clock {path} {
    if {![regexp {^\d+ \S+ ([v^])(min|max) (\S+) ([v^]) } [$path tag] -> edge side clock clock_edge]} {
        return {}
    }
    if {[sta::find_clock $clock] eq "NULL"} {
        return {}
    }
    set names {^ rise v fall}
    return [list [dict get $names $edge] $side $clock [dict get $names $clock_edge]]
}

proc keep {figures_name key side value} {
    upvar $figures_name figures
    if {![dict exists $figures $key]
        || ($side eq "max" && $value > [dict get $figures $key])
        || ($side eq "min" && $value < [dict get $figures $key])} {
        dict set figures $key $value
    }
}

# Figures of every port in the model's terms, in ns and pF
proc flat_figures {} {
    global scene clock_ports data_inputs
    set figures {}

    # Arrivals of the whole block, for the outputs and the clock tree
    sta::worst_slack_cmd max

    # Port loads
    foreach port [concat [all_inputs] [all_outputs]] {
        set pin [port_pin $port]
        if {[$pin is_pwr_gnd]} continue
        set net [[$pin term] net]
        if {$net eq "NULL"} continue
        dict set figures [list [get_full_name $port] capacitance] \
            [expr {[$net capacitance $scene max] * 1e12}]
    }

    # Clock to output, from register launches only
    foreach port [all_outputs] {
        set name [get_full_name $port]
        set vertex [lindex [[port_pin $port] vertices] 0]
        foreach edge {rise fall} {
            foreach side {min max} {
                set paths [$vertex path_iterator $edge $side]
                while {[$paths has_next]} {
                    set path [$paths next]
                    set tag [tag_clock $path]
                    if {![llength $tag]} continue
                    if {[[[$path start_path] pin] is_top_level_port]} continue
                    lassign $tag edge side clock clock_edge
                    set time [expr {([$path arrival] - [[sta::find_clock $clock] time $clock_edge]) * 1e9}]
                    set type [expr {$clock_edge eq "rise" ? "rising_edge" : "falling_edge"}]
                    foreach clock_port [dict get $clock_ports $clock] {
                        keep figures [list $name "$type $clock_port $side $edge"] $side $time
                    }
                }
                $paths finish
            }
        }
    }

    # Clock tree latency of every register clock pin, macros included
    set clock_pins [all_registers -clock_pins]
    foreach pin $clock_pins {
        foreach edge {rise fall} {
            foreach side {min max} {
                set paths [[lindex [$pin vertices] 0] path_iterator $edge $side]
                while {[$paths has_next]} {
                    set path [$paths next]
                    set tag [tag_clock $path]
                    if {![llength $tag]} continue
                    lassign $tag edge side clock clock_edge
                    set time [expr {([$path arrival] - [[sta::find_clock $clock] time $clock_edge]) * 1e9}]
                    set sense [expr {$edge eq $clock_edge ? "positive_unate" : "negative_unate"}]
                    foreach clock_port [dict get $clock_ports $clock] {
                        keep figures [list $clock_port "${side}_clock_tree_path $sense $edge"] $side $time
                    }
                }
                $paths finish
            }
        }
    }

    # Setup and hold of each input, and any path on to an output. The model
    # keeps the largest margin of each edge whatever the check, so recovery
    # counts as setup and removal as hold.
    foreach port $data_inputs {
        set name [get_full_name $port]
        if {[[port_pin $port] is_pwr_gnd]} continue
        foreach data_edge {rise fall} {
            set ends [find_timing_paths -${data_edge}_from $port -path_delay min_max -unconstrained \
                          -group_path_count 100000 -endpoint_path_count 1]
            foreach end $ends {
                set path [$end path]
                set data [expr {[$end data_arrival_time] - [[$path start_path] arrival]}]
                if {[$end is_unconstrained]} {
                    if {[$end min_max] eq "max" && [[$end pin] is_top_level_port]} {
                        set output [get_full_name [$end pin]]
                        set edge [string map {^ rise v fall} [$end end_transition]]
                        keep figures [list $output "combinational $name $edge"] max [expr {$data * 1e9}]
                    }
                    continue
                }
                set clock_edge [$end target_clk_edge]
                if {$clock_edge eq "NULL"} continue
                set latency [$end target_clk_delay]
                set margin [$end margin]
                if {[$end min_max] eq "max"} {
                    set type setup
                    set value [expr {($data - $latency + $margin) * 1e9}]
                } else {
                    set type hold
                    set value [expr {($latency - $data + $margin) * 1e9}]
                }
                append type [expr {[$clock_edge transition] in {rise ^} ? "_rising" : "_falling"}]
                foreach clock_port [dict get $clock_ports [get_name [$clock_edge clock]]] {
                    keep figures [list $name "$type $clock_port $data_edge"] max $value
                }
            }
        }
    }
    return $figures
}

set flat [flat_figures]
if {![dict size $flat]} {
    error "compare_views: no path found in the flat timing"
}

# The SDC's driving cell, which the model leaves out
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set driven [flat_figures]

# ------------------------------------------------------------------------------
# Model figures
# ------------------------------------------------------------------------------
# The model lists the supply pins as inputs without load, which the flat
# netlist has as no signal port.
set signal_ports [lmap port [concat [all_inputs] [all_outputs]] {get_full_name $port}]
set supply_pins {}
set model {}
dict for {key value} $model_figures {
    if {[lindex $key 0] ni $signal_ports && $value == 0} {
        lappend supply_pins [lindex $key 0]
        continue
    }
    dict set model $key $value
}

# Output tables are read at the load that the port's driver sees in the flat
# timing. The model has one clock-to-output table, which serves for both
# the earliest and the latest output change.
dict for {key data} $model_tables {
    lassign $key pin timing table
    set type [dict get $timing timing_type]
    set related [dict get $timing related_pin]
    set edge [expr {[string match *rise* $table] ? "rise" : "fall"}]
    switch -glob $type {
        setup_* - hold_* {
            dict set model [list $pin "$type $related $edge"] [table_value $data 0]
        }
        rising_edge - falling_edge {
            if {![string match cell_* $table]} continue
            if {![dict exists $flat [list $pin capacitance]]} {
                error "compare_views: no load found for $pin"
            }
            set value [table_value $data [dict get $flat [list $pin capacitance]]]
            dict set model [list $pin "$type $related max $edge"] $value
            dict set model [list $pin "$type $related min $edge"] $value
        }
        min_clock_tree_path - max_clock_tree_path {
            dict set model [list $pin "$type [dict get $timing timing_sense] $edge"] [table_value $data 0]
        }
        combinational {
            if {![string match cell_* $table]} continue
            dict set model [list $pin "combinational $related $edge"] \
                [table_value $data [dict get $flat [list $pin capacitance]]]
        }
        default {
            error "compare_views: $model_file has timing_type $type on $pin, which is not compared"
        }
    }
}

# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------
# Clock-to-output min rows are reported and not judged, since the model
# states no earliest figure.
proc arc_type {arc} {
    switch -glob $arc {
        setup_*                 { return setup }
        hold_*                  { return hold }
        "*_edge * max *"        { return clk_to_out_max }
        "*_edge * min *"        { return clk_to_out_min }
        min_clock_tree_path*    { return clock_tree_min }
        max_clock_tree_path*    { return clock_tree_max }
        combinational*          { return combinational }
        capacitance             { return capacitance }
    }
    error "compare_views: no type for arc $arc"
}

set failures {}
set rows {}
foreach key [lsort -unique [concat [dict keys $model] [dict keys $flat]]] {
    lassign $key port arc
    set type [arc_type $arc]
    if {![dict exists $model $key]} {
        lappend failures "$port $arc: [format %.5f [dict get $flat $key]] in the flat timing, not in the model"
        continue
    }
    if {![dict exists $flat $key]} {
        lappend failures "$port $arc: [format %.5f [dict get $model $key]] in the model, not found in the flat timing"
        continue
    }
    set model_value [dict get $model $key]
    set flat_value  [dict get $flat $key]
    set difference  [expr {$model_value - $flat_value}]
    set effect      [expr {[dict exists $driven $key] ? [dict get $driven $key] - $flat_value : 0.0}]
    lappend rows [list $port $arc $type $model_value $flat_value $difference $effect [expr {abs($difference)}]]

    set limit [expr {$type eq "capacitance" ? $cap_tolerance : $tolerance}]
    if {$type ne "clk_to_out_min" && abs($difference) > $limit} {
        lappend failures [format "%s %s: model %.5f, flat %.5f, difference %+.5f over %g" \
                              $port $arc $model_value $flat_value $difference $limit]
    }
}
if {![llength $rows]} {
    error "compare_views: no figure is both in the model and in the flat timing"
}

set format "%-16s %-42s %10s %10s %11s %11s %11s"
set header [format $format port arc model flat difference flat_driven drive_effect]
proc row_text {row} {
    lassign $row port arc type model_value flat_value difference effect
    return [format "%-16s %-42s %10.5f %10.5f %+11.5f %11.5f %+11.5f" \
                $port $arc $model_value $flat_value $difference [expr {$flat_value + $effect}] $effect]
}

file mkdir [file dirname $table_file]
set handle [open $table_file w]
puts $handle "# [file tail $model_file] against flat timing of [file tail $::env(ODB)] with [file tail $spef_file]"
puts $handle "# ns, capacitance in pF; difference is model minus flat; flat_driven adds the SDC's driving cell"
puts $handle $header
foreach row $rows {
    puts $handle [row_text $row]
}
close $handle

# Largest difference of each arc type
puts "compare_views $corner: [llength $rows] figures, table in $table_file"
if {[llength $supply_pins]} {
    puts "compare_views $corner: model pins without a signal port, not compared: $supply_pins"
}
puts [format "%-16s %6s %11s  %-58s %11s" "arc type" figures difference "largest at" drive_effect]
foreach type {setup hold clk_to_out_max clk_to_out_min clock_tree_max clock_tree_min combinational capacitance} {
    set typed [lsearch -all -inline -index 2 $rows $type]
    if {![llength $typed]} {
        puts [format "%-16s %6d" $type 0]
        continue
    }
    set worst [lindex [lsort -real -decreasing -index 7 $typed] 0]
    set effect [tcl::mathfunc::max {*}[lmap row $typed {expr {abs([lindex $row 6])}}]]
    puts [format "%-16s %6d %+11.5f  %-58s %11.5f" $type [llength $typed] [lindex $worst 5] \
              "[lindex $worst 0] [lindex $worst 1]" $effect]
}

puts "Largest differences"
puts $header
foreach row [lrange [lsort -real -decreasing -index 7 $rows] 0 9] {
    puts [row_text $row]
}

set seconds [expr {[clock seconds] - $start_time}]
foreach failure $failures {
    puts "FAIL $failure"
}
if {[llength $failures]} {
    puts "FAIL compare_views $corner: [llength $failures] figures differ or are missing,\
          [llength $rows] compared ($seconds s)"
    exit 1
}
puts "PASS compare_views $corner: [llength $rows] figures within $tolerance ns and $cap_tolerance pF,\
      clock-to-output min reported only ($seconds s)"
