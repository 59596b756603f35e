# ==============================================================================
# clock_balance.tcl  Late and early register branches hung on another net
# ==============================================================================
# Sourced by eco.tcl after clock_fixes.tcl, whose procedures it uses, on the extracted routed database
# with the constraints loaded. Specification 6.4 bounds the skew of the clk
# registers other than the read capture registers. In release 1.3 it was
# 0.958 ns against 0.75 ns. On sign-off's slow extraction of that database,
# eleven branches lay outside the best 0.70 ns window: eight lane entry gates
# of lane 3, whose clock input hung on leaf nets fed from a tap across a bank
# row (their gate clock arrived 0.59 ns after that of the other entry gates
# of the lane), and three leaves of free-running registers. No branch spread
# its own registers over more than 0.13 ns, so the skew is set by where the
# branches hang, not by their inside.
#
# A unit is a clock gate on the ungated clk tree, or a leaf buffer of that
# tree that drives registers only. A window of 0.65 ns is laid over the
# register arrivals where it leaves the fewest units outside, and each unit
# outside is moved to the ungated net within 150 um whose estimated arrival
# brings its registers into the window, nearest its middle. The estimate is
# the arrival at the net's pin nearest the unit plus 0.6 ps for each um
# between them. A net takes no more than the Liberty fanout limit of 8 loads,
# and nets that clock a macro are left as they are. The nets whose pins
# change are listed in ::clock_fix_nets, so that the round routes them again;
# no cell is added or moved. It runs in the first ECO round only
# (ECO_CLOCK_BALANCE): that round's repair sees the moved pins without their
# new wires, and the second round repairs on sign-off's extraction of the
# moved tree.

set balance_block  [ord::get_db_block]
set balance_unit   [expr {double([$balance_block getDbUnitsPerMicron])}]
# The window leaves 0.1 ns of the 0.75 ns target for the difference between
# this round's estimate and the routed result. The wire figure is that of the
# leaf wire of the latest lane 3 entries in release 1.3: 330 um behind a
# sg13g2_buf_16 took about 0.2 ns at the slow corner.
set balance_window 0.65
set balance_wire   0.0006
set balance_reach  150
set balance_limit  8
report_wns > /dev/null

proc balance_kind {inst} {
    set name [[$inst getMaster] getName]
    if {[$inst getMaster] ne "NULL" && [[$inst getMaster] isBlock]} { return macro }
    if {[regexp {slgcp|lgcp} $name]} { return gate }
    if {[regexp {_buf_} $name]} { return buffer }
    if {[regexp {_mux2_} $name]} { return mux }
    if {[string match sg13g2_*df* $name]} { return register }
    return other
}

proc balance_clock_input {inst} {
    foreach pin {CLK A} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { return $iterm }
    }
    return NULL
}

proc balance_pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc balance_arrival {iterm} {
    set value [get_property [get_pins [balance_pin_name $iterm]] arrival_max_rise]
    if {$value eq ""} {
        error "clock_balance: no arrival at [balance_pin_name $iterm]"
    }
    return $value
}

proc balance_xy {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A leaf buffer drives registers only, so that moving it moves nothing else
proc balance_leaf {inst} {
    set output [clock_fix_iterm output $inst]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} { return 0 }
    foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isInputSignal] && [balance_kind [$iterm getInst]] ne "register"} { return 0 }
    }
    return 1
}

proc balance_loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr count }
    }
    return $count
}

# ------------------------------------------------------------------------------
# Ungated tree of clk
# ------------------------------------------------------------------------------
# Every net reached from the clk mux through buffers alone
set mux [$balance_block findInst u_clk_mux.u_mux]
if {$mux eq "NULL"} {
    error "clock_balance: no instance u_clk_mux.u_mux"
}
set ungated [dict create]
set pending [list [[clock_fix_iterm output $mux] getNet]]
while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $ungated [$net getName]]} continue
    dict set ungated [$net getName] $net
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[balance_kind $inst] ne "buffer"} continue
        set output [clock_fix_iterm output $inst]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
        }
    }
}

# ------------------------------------------------------------------------------
# Nets changed in this round
# ------------------------------------------------------------------------------
# A net that clock_fixes.tcl made or changed earlier in the round has no
# extracted parasitics (a clone or a lift buffer's net) or loads that its
# parasitics leave out, so an arrival behind it is not a measured one: in a
# trial on the release 1.3 input, the clones of the fanout split showed their
# registers 0.1 ns early. Such registers are left to the next round, and such
# nets are not taken as candidates.
set ::balance_changed [dict create]
foreach name $::clock_fix_nets {
    dict set ::balance_changed $name 1
}
proc balance_behind_change {net} {
    global balance_memo
    set path {}
    set result 0
    while {$net ne "NULL"} {
        set name [$net getName]
        if {[info exists balance_memo($name)]} {
            set result $balance_memo($name)
            break
        }
        lappend path $name
        if {[dict exists $::balance_changed $name]} {
            set result 1
            break
        }
        set cell [clock_fix_driver $net]
        if {$cell eq "NULL" || [balance_kind $cell] ni {gate buffer}} break
        set input [balance_clock_input $cell]
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    foreach name $path {
        set balance_memo($name) $result
    }
    return $result
}

# ------------------------------------------------------------------------------
# Units and their registers
# ------------------------------------------------------------------------------
# The read capture registers are late on purpose (read_skew.tcl) and set
# aside, as specification 6.4 sets them aside; so is any unit that clocks one.
set units [dict create]
set capture_units [dict create]
set other_arrivals {}
set behind_change 0
foreach pin [all_registers -edge_triggered -clock_pins -clock [get_clocks clk]] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[balance_kind $inst] ne "register"} continue
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    if {[balance_behind_change [$iterm getNet]]} {
        incr behind_change
        continue
    }
    set arrival [balance_arrival $iterm]
    set capture [regexp {\.(host|engine)_dout_q\\?\[} [$inst getName]]
    if {!$capture} {
        lappend other_arrivals $arrival
    }
    # Up from the register to the first cell whose clock input is ungated
    set unit NULL
    set net [$iterm getNet]
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        set cell [clock_fix_driver $net]
        if {$cell eq "NULL"} break
        set kind [balance_kind $cell]
        if {$kind ni {gate buffer}} break
        set input [balance_clock_input $cell]
        if {$input eq "NULL"} break
        if {[dict exists $ungated [[$input getNet] getName]]} {
            if {$kind eq "gate" || ($depth == 0 && [balance_leaf $cell])} {
                set unit $cell
            }
            break
        }
        set net [$input getNet]
    }
    if {$unit eq "NULL"} continue
    set key [$unit getName]
    if {$capture} {
        dict set capture_units $key 1
    }
    dict lappend units $key $arrival
}
if {![llength $other_arrivals]} {
    error "clock_balance: no clk register outside the read capture registers"
}
set low  [tcl::mathfunc::min {*}$other_arrivals]
set high [tcl::mathfunc::max {*}$other_arrivals]
set mean [expr {[tcl::mathop::+ {*}$other_arrivals] / [llength $other_arrivals]}]
puts [format "clock_balance: %d registers outside the read capture registers, %.3f to %.3f ns (skew %.3f), mean %.3f; %d units; %d registers behind nets changed in this round set aside" \
    [llength $other_arrivals] $low $high [expr {$high - $low}] $mean [dict size $units] $behind_change]

set spans [dict create]
dict for {key values} $units {
    if {[dict exists $capture_units $key]} continue
    dict set spans $key [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $values]]
}

# ------------------------------------------------------------------------------
# Window
# ------------------------------------------------------------------------------
# The window start is tried in 5 ps steps; of equal counts, the start that
# centres the window nearest the register mean is taken.
proc balance_outside {spans start width} {
    set outside {}
    dict for {key span} $spans {
        lassign $span first last
        if {$first < $start - 1e-6 || $last > $start + $width + 1e-6} {
            lappend outside $key
        }
    }
    return $outside
}

set best_start $low
set best_count -1
for {set start $low} {$start <= max($low, $high - $balance_window) + 1e-6} {set start [expr {$start + 0.005}]} {
    set count [llength [balance_outside $spans $start $balance_window]]
    set off_centre [expr {abs($start + $balance_window / 2 - $mean)}]
    if {$best_count < 0 || $count < $best_count
            || ($count == $best_count && $off_centre < abs($best_start + $balance_window / 2 - $mean))} {
        set best_start $start
        set best_count $count
    }
}
set window_low  $best_start
set window_high [expr {$best_start + $balance_window}]
puts [format "clock_balance: window %.3f to %.3f ns, %d units outside" $window_low $window_high $best_count]

# ------------------------------------------------------------------------------
# Moves
# ------------------------------------------------------------------------------
# Candidate nets: ungated, not driven by the unit, with room for one more
# load, and clocking no macro
set candidates {}
set added [dict create]
dict for {name net} $ungated {
    set macro 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [balance_kind [$iterm getInst]] eq "macro"} { set macro 1 }
    }
    if {$macro || [clock_fix_driver $net] eq "NULL" || [balance_behind_change $net]} continue
    lappend candidates $net
}

# Arrivals are read once, before any move, so that every estimate rests on the
# extracted tree as it stood. A net takes at most three moved units in a
# round, so that the load that they add, which the estimate leaves out, stays
# small.
set pin_arrival [dict create]
foreach net $candidates {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
            dict set pin_arrival [balance_pin_name $iterm] [balance_arrival $iterm]
        }
    }
}

set outside [balance_outside $spans $window_low $balance_window]
set unit_arrival [dict create]
foreach key $outside {
    dict set unit_arrival $key [balance_arrival [balance_clock_input [$balance_block findInst $key]]]
}

set moved 0
set left {}
foreach key $outside {
    lassign [dict get $spans $key] first last count
    set unit  [$balance_block findInst $key]
    set input [balance_clock_input $unit]
    set here_net [$input getNet]
    set here [dict get $unit_arrival $key]
    set unit_xy [balance_xy $input]
    set own_output [[clock_fix_iterm output $unit] getNet]

    # Shifts that bring the unit inside, and the one that centres it
    set shift_low  [expr {$window_low - $first}]
    set shift_high [expr {$window_high - $last}]
    set shift_mid  [expr {($window_low + $window_high) / 2 - ($first + $last) / 2}]

    set choice ""
    foreach net $candidates {
        if {$net eq $here_net || $net eq $own_output} continue
        if {[balance_loads $net] >= $balance_limit} continue
        if {[dict exists $added [$net getName]] && [dict get $added [$net getName]] >= 3} continue
        set nearest ""
        foreach iterm [$net getITerms] {
            if {![dict exists $pin_arrival [balance_pin_name $iterm]]} continue
            lassign [balance_xy $iterm] x y
            set distance [expr {(abs($x - [lindex $unit_xy 0]) + abs($y - [lindex $unit_xy 1])) / $balance_unit}]
            if {$nearest eq "" || $distance < [lindex $nearest 1]} {
                set nearest [list $iterm $distance]
            }
        }
        lassign $nearest iterm distance
        if {$distance > $balance_reach} continue
        set estimate [expr {[dict get $pin_arrival [balance_pin_name $iterm]] + $balance_wire * $distance}]
        set shift [expr {$estimate - $here}]
        if {$shift < $shift_low || $shift > $shift_high} continue
        set score [expr {abs($shift - $shift_mid)}]
        if {$choice eq "" || $score < [lindex $choice 1]} {
            set choice [list $net $score $shift $distance]
        }
    }
    if {$choice eq ""} {
        lappend left $key
        puts [format "clock_balance: %-50s %3d registers %.3f to %.3f ns, no net within %d um brings it inside" \
            $key $count $first $last $balance_reach]
        continue
    }
    lassign $choice net score shift distance
    clock_fix_note_net $here_net
    $input disconnect
    $input connect $net
    clock_fix_note_net $net
    dict incr added [$net getName]
    incr moved
    puts [format "clock_balance: %-50s %3d registers %.3f to %.3f ns, %s -> %s (%.0f um), estimated shift %+.3f ns" \
        $key $count $first $last [$here_net getName] [$net getName] $distance $shift]
}
set ::clock_balance_moved $moved
puts "clock_balance: $moved units moved, [llength $left] left outside the window"
