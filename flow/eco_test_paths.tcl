# ==============================================================================
# eco_test_paths.tcl  scan_en tree and mirror port hold in the scan modes
# ==============================================================================
# Sourced by eco.tcl. The flow's SDC leaves scan_en and the scan-mode
# budgets of the mirror port out of repair, and sign-off times both in shift
# and capture. On the first 1.2 layout the scan_en tree, chains of
# sg13g2_buf_1 that placement repair built, reached a lane clock gate 10.0 ns
# after the pin against the 12 ns bound less the 2.9 ns mean clock arrival
# (-0.94 ns), and mir_data[14] left the block 13 ps too early for its hold
# at the fast corner. Every edit is idempotent, so that a second round
# changes nothing that the first has mended, and eco.tcl routes the nets of
# the new and resized cells again. clock_fix_driver comes from
# clock_fixes.tcl, which eco.tcl sources first.

set test_block [ord::get_db_block]

proc eco_test_is_repeater {inst} {
    return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

# insert_buffer appends a number to the name that it is given, so a cell of
# an earlier round is found by its name followed by digits
set ::eco_test_earlier {}
foreach inst [$test_block getInsts] {
    if {[string match eco_hold_* [$inst getName]]} {
        lappend ::eco_test_earlier [$inst getName]
    }
}

proc eco_test_inserted {name} {
    foreach earlier $::eco_test_earlier {
        if {[string first $name $earlier] == 0 && [string is digit [string range $earlier [string length $name] end]]} {
            return 1
        }
    }
    return 0
}

# ------------------------------------------------------------------------------
# scan_en tree
# ------------------------------------------------------------------------------
# Every pin that the scan_en net reaches through repeaters, and the repeaters
set scan_port [$test_block findBTerm scan_en]
if {$scan_port eq "NULL"} {
    error "eco_test_paths: no scan_en port"
}
set scan_endpoints {}
set pending [list [$scan_port getNet]]
while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match sg13g2_antenna* [[$inst getMaster] getName]]} continue
        if {[eco_test_is_repeater $inst]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        } else {
            lappend scan_endpoints "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}

# The flow's SDC cuts setup from scan_en, which leaves its pins without an
# arrival, so the cut is lifted for the walk below and set again after it,
# before any repair sees the paths
unset_path_exceptions -setup -from [get_ports scan_en]
report_wns > /dev/null

proc eco_test_arrival {pin} {
    set pin [get_pins $pin]
    return [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
}

# The latest endpoint's path is walked back to the port, and each repeater on
# it goes one size up, until the latest arrival after the pin (taken at the
# port net's loads) is within the target at the slow corner
set scan_target [expr {[info exists ::env(ECO_SCAN_EN_NS)] ? $::env(ECO_SCAN_EN_NS) : 8.0}]
set upsizes {sg13g2_buf_1 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8}
set port_arrival ""
foreach iterm [[$scan_port getNet] getITerms] {
    if {![$iterm isInputSignal] || [string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} continue
    set arrival [eco_test_arrival "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$port_arrival eq "" || $arrival < $port_arrival} {
        set port_arrival $arrival
    }
}
set resized [dict create]
for {set round 0} {$round < 200} {incr round} {
    set worst ""
    set worst_arrival -1.0
    foreach pin $scan_endpoints {
        set arrival [eco_test_arrival $pin]
        if {$arrival > $worst_arrival} {
            set worst $pin
            set worst_arrival $arrival
        }
    }
    if {$worst_arrival - $port_arrival <= $scan_target} break

    set changed 0
    set inst [$test_block findInst [file dirname $worst]]
    set net [[$inst findITerm [file tail $worst]] getNet]
    while {1} {
        set driver [clock_fix_driver $net]
        if {$driver eq "NULL" || ![eco_test_is_repeater $driver]} break
        set master [[$driver getMaster] getName]
        if {[dict exists $upsizes $master]} {
            $driver swapMaster [[ord::get_db] findMaster [dict get $upsizes $master]]
            dict set resized [$driver getName] 1
            incr changed
        }
        set net [[$driver findITerm A] getNet]
    }
    if {!$changed} break
}
if {$worst eq ""} {
    error "eco_test_paths: no arrival at any scan_en endpoint"
}
set worst_after [expr {$worst_arrival - $port_arrival}]
set_false_path -setup -from [get_ports scan_en]
puts [format "eco_test_paths: scan_en reaches %d pins, latest %.3f ns after the pin, %d repeaters sized up" \
    [llength $scan_endpoints] $worst_after [dict size $resized]]

# ------------------------------------------------------------------------------
# Mirror output hold
# ------------------------------------------------------------------------------
# In shift and capture the pix_clk tree is balanced against the clk tree at
# both corners within the port skew limit, which leaves its registers about
# 0.19 ns early at the fast corner. A delay cell between each mirror register
# and its output buffer covers that, and the 9 ns output budget of pix_clk
# leaves room for it.
set unit  [$test_block getDbUnitsPerMicron]
set added 0
foreach bterm [$test_block getBTerms] {
    if {![string match mir_* [$bterm getName]] || [$bterm getIoType] ne "OUTPUT"} continue
    set name "eco_hold_[regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]"
    if {[eco_test_inserted $name]} continue
    set port_buffer [clock_fix_driver [$bterm getNet]]
    if {$port_buffer eq "NULL" || ![eco_test_is_repeater $port_buffer]} {
        error "eco_test_paths: [$bterm getName] is not driven by a buffer"
    }
    set input [$port_buffer findITerm A]
    lassign [$port_buffer getLocation] x y
    insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -net [[$input getNet] getName] \
        -load_pins [list "[$port_buffer getName]/A"] \
        -location [list [expr {double($x) / $unit}] [expr {double($y) / $unit}]] \
        -buffer_name $name -net_name "${name}_net"
    incr added
}
puts "eco_test_paths: $added delay cells ahead of the mirror output buffers"

# ------------------------------------------------------------------------------
# Line sync input hold
# ------------------------------------------------------------------------------
# The same early scan_clk reference leaves line_sync, budgeted from 0 ns
# after it, short of hold at its pix_clk register, which sits about 0.18 ns
# after the mean at the fast corner (-0.024 ns on the first layout of
# c6bf759). A delay cell behind the input buffer covers that, and the 8 ns
# input budget of pix_clk leaves room for it.
set name eco_hold_line_sync
if {![eco_test_inserted $name]} {
    set input_buffer ""
    foreach iterm [[[$test_block findBTerm line_sync] getNet] getITerms] {
        if {[$iterm isInputSignal] && [eco_test_is_repeater [$iterm getInst]]} {
            set input_buffer [$iterm getInst]
        }
    }
    if {$input_buffer eq ""} {
        error "eco_test_paths: line_sync has no input buffer"
    }

    set buffer_net [[$input_buffer findITerm X] getNet]
    set loads {}
    set location {}
    foreach iterm [$buffer_net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [string match sg13g2_antenna* [[$inst getMaster] getName]]} continue
        lappend loads "[$inst getName]/[[$iterm getMTerm] getName]"
        lassign [$inst getLocation] x y
        set location [list [expr {double($x) / $unit}] [expr {double($y) / $unit}]]
    }
    if {![llength $loads]} {
        error "eco_test_paths: the line_sync input buffer drives no register"
    }
    insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -net [$buffer_net getName] -load_pins $loads \
        -location $location -buffer_name $name -net_name "${name}_net"
    puts "eco_test_paths: delay cell behind the line_sync input buffer, ahead of [join $loads {, }]"
}
