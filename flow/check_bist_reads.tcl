# ==============================================================================
# check_bist_reads.tcl  BIST read paths of the fifteen macros, in bist mode
# ==============================================================================
# For each read port of each macro, the paths from its clock pin through its
# DOUT pins to the clk registers that they reach (the capture registers) are
# timed in the mode's constraints at one corner, setup and hold, and the check
# fails unless every such path
#   - is a timing check against a register (no set_max_delay, so no
#     -ignore_clock_latency bound),
#   - is launched by clk, and its launch section (as the timer reports the
#     path) passes the port's CLK or BIST_CLK pin at clk's propagated arrival
#     at the port's BIST clock pin, early for hold and late for setup (so no
#     pix_clk launch, and no ideal, ignored or zero latency),
#   - and has positive slack.
# Paths from DOUT to registers of other clocks (the streamer's pix_clk
# registers behind port B) are counted and left to the crossing constraints.
#
# Run from the project root:
#   ODB=.../6_final.odb SPEF_DIR=.../parasitics LIBS="slow .lib files" MODE=bist \
#       openroad -no_splash -no_init -exit flow/check_bist_reads.tcl
# ODB      the routed database
# SPEF     the slow corner's SPEF, or SPEF_DIR holding slow_1p08V_125C.spef
#          (sign-off's parasitics folder)
# LIBS     the slow Liberty files (standard cells and the four SRAM views), as
#          sign-off reads them (make check-bist-reads passes SIGNOFF_SLOW_LIBS)
# MODE     bist (the default); SDC defaults to constraints/$MODE.sdc
# ROOT     the project root the SDC is read from (default: the current folder)
# REPORT   optional file for a copy of the table
# Exit status 1 if any port fails or a macro is missing.

proc env_or {name default} { expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default} }

set mode      [env_or MODE bist]
set root      [file normalize [env_or ROOT [pwd]]]
set sdc       [env_or SDC constraints/$mode.sdc]
set tolerance [expr {[env_or TOLERANCE_PS 2] * 1e-12}]
set report    [env_or REPORT ""]
set expected_macros 15

if {![info exists ::env(ODB)]} { puts "check_bist_reads: set ODB"; exit 2 }
set spef [env_or SPEF ""]
if {$spef eq ""} {
    if {![info exists ::env(SPEF_DIR)]} { puts "check_bist_reads: set SPEF or SPEF_DIR"; exit 2 }
    set spef [file join $::env(SPEF_DIR) slow_1p08V_125C.spef]
}
set libs [env_or LIBS ""]
if {$libs eq ""} { puts "check_bist_reads: set LIBS"; exit 2 }

set lines {}
proc say {text} { lappend ::lines $text; puts $text }

if {[catch {

# ------------------------------------------------------------------------------
# Session as sign-off's: one corner, SPEF before and after the SDC
# ------------------------------------------------------------------------------
suppress_message STA 1212
foreach lib $libs { read_liberty $lib }
read_db $::env(ODB)
proc load_spef {} {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::spef] 1]
    read_spef $::spef
    sta::set_path_divider /
}
load_spef
set ::clock_tree_built 1
set here [pwd]
cd $root
set sdc_mode_file $sdc
uplevel #0 [list source $sdc_mode_file]
cd $here
foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
load_spef
if {[info commands ::clock_arrival::edges] eq ""} { source /opt/signoff/sdc.tcl }
sta::worst_slack_cmd max

set clk [sta::find_clock clk]
if {$clk eq "NULL"} { error "no clock clk in mode $mode" }

# ------------------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------------------
proc fmt_ns {seconds} { format %.3f [expr {$seconds * 1e9}] }
proc clock_name {clock} { expr {$clock in {NULL {}} ? "none" : [sta::get_name $clock]} }

# A clock's rising arrival at a pin, early (min) or late (max); "" if it has none
proc arrival {pin clock side} {
    set found ""
    dict for {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] rise $side] {
        lassign $key name corner edge
        if {$name ne $clock || $edge ne "rise"} continue
        set found [expr {$found eq "" ? $time : [tcl::mathfunc::$side $found $time]}]
    }
    return $found
}

# The launch clock's latency at the macro, from the path as the timer reports
# it: the time at the port's CLK or BIST_CLK pin in the launch section, less
# the launch edge. "" if the launch section does not pass the macro's clock pins.
sta::set_report_path_format full_clock_expanded
sta::set_report_path_digits 6
proc launch_latency {end macro port} {
    sta::redirect_string_begin
    sta::report_path_end $end
    set text [sta::redirect_string_end]
    set edge ""
    set found ""
    foreach line [split $text \n] {
        if {[string match "*data arrival time*" $line]} break
        if {$edge eq "" && [regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock \S+ \((rise|fall) edge\)} $line -> delay time]} {
            set edge $time
        }
        if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[v^]\s+(\S+)\s} $line -> delay time pin]
            && $pin in [list $macro/${port}_CLK $macro/${port}_BIST_CLK]} {
            set found $time
        }
    }
    if {$edge eq "" || $found eq ""} { return "" }
    return [expr {([sta::time_ui_sta $found] - [sta::time_ui_sta $edge])}]
}

# ------------------------------------------------------------------------------
# Macros and their read ports
# ------------------------------------------------------------------------------
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] && [string match RM_IHPSG13_* $master]} { lappend macros [list [$inst getName] $master] }
}
set macros [lsort -dictionary -index 0 $macros]
set failures 0
if {[llength $macros] != $expected_macros} {
    say "FAIL  found [llength $macros] SRAM macros, expected $expected_macros"
    incr failures
}

say "check_bist_reads: mode $mode, SDC $sdc, [file tail $spef]"
say [format "%-24s %-4s %-15s %7s %7s %7s  %-34s %7s %7s  %s" \
    macro port launch lat_late clk_late clk_early "worst setup endpoint" setup hold verdict]

foreach entry $macros {
    lassign $entry name master
    foreach port {A B} {
        set douts [get_pins -quiet $name/${port}_DOUT*]
        if {![llength $douts]} continue
        set clock_pin [get_pins $name/${port}_CLK]
        set bist_pin  [get_pins $name/${port}_BIST_CLK]
        set ref(max) [arrival $bist_pin clk max]
        set ref(min) [arrival $bist_pin clk min]
        set problems {}
        if {$ref(max) eq "" || $ref(min) eq ""} { lappend problems "clk does not reach ${port}_BIST_CLK" }

        set dout_names {}
        foreach pin $douts { dict set dout_names [get_full_name $pin] 1 }
        set endpoints {}
        foreach pin [get_fanout -from $douts -endpoints_only -flat] {
            if {[$pin is_top_level_port]} continue
            if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
            lappend endpoints $pin
        }
        if {![llength $endpoints]} { lappend problems "DOUT reaches no register" }

        set worst(max) ""; set worst(min) ""; set worst_end ""; set launch ""; set latency ""
        set other {}
        foreach side {max min} {
            if {![llength $endpoints]} break
            set captured 0
            set seen {}
            foreach end [sta::find_timing_paths -to $endpoints -path_delay $side \
                             -group_path_count 1000000 -endpoint_path_count 10] {
                # only the paths that leave this port's DOUT
                set from [get_full_name [get_property $end startpoint]]
                if {![dict exists $dout_names $from]} continue
                set target [clock_name [$end target_clk]]
                set end_pin [get_full_name [$end pin]]
                if {$target ne "clk"} { dict set other "$target $end_pin" 1; continue }
                incr captured
                set source [get_property $end startpoint_clock]
                set label [clock_name $source]
                # the launch latency, as the path reports it at the macro's clock pin
                set at [launch_latency $end $name $port]
                if {[$end is_path_delay]} {
                    dict set seen "max-delay path ($label to $target)" 1
                } elseif {![$end is_check]} {
                    dict set seen "not a register check at $end_pin" 1
                }
                if {$label ne "clk"} { dict set seen "launched by $label, not clk" 1 }
                if {$at eq "" || $ref($side) eq "" || $at <= 0 || abs($at - $ref($side)) > $::tolerance} {
                    dict set seen "launch latency [expr {$at eq "" ? "none" : [fmt_ns $at]}] is not clk's propagated [expr {$ref($side) eq "" ? "none" : [fmt_ns $ref($side)]}] at ${port}_BIST_CLK" 1
                }
                set slack [$end slack]
                if {$worst($side) eq "" || $slack < $worst($side)} {
                    set worst($side) $slack
                    if {$side eq "max"} { set worst_end $end_pin; set launch $label; set latency $at }
                }
            }
            if {!$captured} { lappend problems "no [expr {$side eq "max" ? "setup" : "hold"}] check from DOUT to a clk register" }
            lappend problems {*}[dict keys $seen]
            if {$worst($side) ne "" && $worst($side) <= 0} {
                lappend problems "[expr {$side eq "max" ? "setup" : "hold"}] slack [fmt_ns $worst($side)] ns"
            }
        }
        set problems [lsort -unique $problems]
        set verdict [expr {[llength $problems] ? "FAIL" : "ok"}]
        if {[llength $problems]} { incr failures }
        say [format "%-24s %-4s %-15s %7s %7s %7s  %-34s %7s %7s  %s" $name $port \
            [expr {$launch eq "" ? "-" : $launch}] \
            [expr {$latency eq "" ? "-" : [fmt_ns $latency]}] \
            [expr {$ref(max) eq "" ? "-" : [fmt_ns $ref(max)]}] [expr {$ref(min) eq "" ? "-" : [fmt_ns $ref(min)]}] \
            [expr {$worst_end eq "" ? "-" : $worst_end}] \
            [expr {$worst(max) eq "" ? "-" : [fmt_ns $worst(max)]}] [expr {$worst(min) eq "" ? "-" : [fmt_ns $worst(min)]}] $verdict]
        foreach problem $problems { say "      $problem" }
        if {[dict size $other]} {
            set clocks {}
            foreach key [dict keys $other] { dict incr clocks [lindex $key 0] }
            say "      not BIST captures, left to the crossing constraints: [join [lmap {c n} $clocks { string cat "$n endpoints of $c" }] {, }]"
        }
    }
}

if {$failures} {
    say "check_bist_reads: FAIL, $failures of the read ports or checks failed"
} else {
    say "check_bist_reads: PASS, every BIST read path is a clk path with propagated latency and positive slack"
}
if {$report ne ""} { set f [open $report w]; puts $f [join $lines \n]; close $f }

} message]} {
    puts "check_bist_reads: ERROR $message"
    puts $::errorInfo
    exit 2
}
exit [expr {$failures ? 1 : 0}]
