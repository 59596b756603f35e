# ==============================================================================
# common.tcl  Clocks, ports and crossings shared by every mode
# ==============================================================================
# The including file sets sdc_mode to func, bist, shift, capture or flow and
# is read from the project root.

if {![info exists sdc_mode]} {
    error "common.tcl: set sdc_mode before sourcing"
}
set functional [expr {$sdc_mode in {func bist flow}}]
set scan       [expr {$sdc_mode in {shift capture flow}}]

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
set clk_period      8.333
set pix_clk_period  20.0
set tck_period      50.0
set scan_clk_period 20.0

if {$functional} {
    create_clock -name clk     -period $clk_period     [get_ports clk]
    create_clock -name pix_clk -period $pix_clk_period [get_ports pix_clk]
    create_clock -name tck     -period $tck_period     [get_ports tck]
}
if {$scan} {
    create_clock -name scan_clk -period $scan_clk_period [get_ports scan_clk]
}

# Setup uncertainty is 3% of each period
foreach {name period} [list clk $clk_period pix_clk $pix_clk_period tck $tck_period scan_clk $scan_clk_period] {
    set clock [get_clocks -quiet $name]
    if {[llength $clock]} {
        set_clock_uncertainty -setup [expr {0.03 * $period}] $clock
        set_clock_uncertainty -hold  0.05 $clock
    }
}

# The flow times shift and functional paths in one session. Each domain clock
# and scan_clk meet only behind the clock_mux wrappers, so they never clock a
# register together.
if {$sdc_mode eq "flow"} {
    set_clock_groups -logically_exclusive \
        -group [get_clocks scan_clk] \
        -group [get_clocks {clk pix_clk tck}]
}

# Lockup latches pass data only in shift, where scan_clk drives every domain.
# Under the functional clocks a latch path starts in one domain and ends in
# another through time borrowing, which no mode exercises, so those clocks are
# cut through the latches. The latches exist only after stitching.
if {$sdc_mode eq "flow"} {
    set lockups [get_cells -quiet scan_lockup_*]
    if {[llength $lockups]} {
        set_false_path -from [get_clocks {clk pix_clk tck}] \
            -through [get_pins -of_objects $lockups -filter "direction == output"] \
            -to [get_clocks {clk pix_clk tck}]
    }
}

# ------------------------------------------------------------------------------
# Case analysis
# ------------------------------------------------------------------------------
switch $sdc_mode {
    func {
        # Functional mode: clock muxes pass the port clocks, scan is off
        set_case_analysis 0 [get_ports test_mode]
        set_case_analysis 0 [get_ports scan_en]
    }
    bist {
        # Memory test under TAP control: the BIST enable register is held set
        set_case_analysis 0 [get_ports test_mode]
        set_case_analysis 0 [get_ports scan_en]
        # Synthesis may name the register after the output port it drives
        # (bist_en), so both names are tried and exactly one must match.
        set bist_enable [get_cells -quiet {u_mbist.bist_en_q* u_mbist.bist_en$*}]
        if {[llength $bist_enable] != 1} {
            error "bist.sdc: expected one BIST enable register in u_mbist, found [llength $bist_enable]"
        }
        set_case_analysis 1 [get_pins -of_objects $bist_enable -filter "direction == output"]
    }
    shift {
        # Scan shift: scan_clk drives every domain, resets are held off, and
        # scan_en is timed as it changes (below)
        set_case_analysis 1 [get_ports test_mode]
        set_case_analysis 1 [get_ports rst_n]
        set_case_analysis 1 [get_ports pix_rst_n]
        set_case_analysis 1 [get_ports trst_n]
    }
    capture {
        # Scan capture: scan_clk drives every domain, functional data paths.
        # The scan protocol holds the resets high through capture as well, so
        # the asynchronous clears are not part of any pattern.
        set_case_analysis 1 [get_ports test_mode]
        set_case_analysis 1 [get_ports rst_n]
        set_case_analysis 1 [get_ports pix_rst_n]
        set_case_analysis 1 [get_ports trst_n]
    }
}

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------
# A timing model for the chip level is written without the driving cell,
# which the model would otherwise add to every arc of the clock ports
if {![info exists ::timing_model] || !$::timing_model} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]
set_load 0.020 [all_inputs]

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------
# Every SRAM macro has slow, typical and fast views, so it takes the cell derate
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ------------------------------------------------------------------------------
# Port groups
# ------------------------------------------------------------------------------
set link_inputs    [get_ports {cen_valid cen_index[*] cen_x[*] cen_y[*]}]
set link_outputs   [get_ports cen_ready]
set ahb_inputs     [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_outputs    [get_ports {hrdata[*] hreadyout hresp irq}]
set mirror_inputs  [get_ports line_sync]
set mirror_outputs [get_ports {mir_data[*] mir_valid}]
set tap_inputs     [get_ports {tms tdi}]
set tap_outputs    [get_ports {tdo tdo_en}]
set scan_inputs    [get_ports {scan_en test_mode scan_in[*]}]
set scan_outputs   [get_ports {scan_out[*]}]
set reset_inputs   [get_ports {rst_n pix_rst_n trst_n}]

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Functional and BIST port budgets
# ------------------------------------------------------------------------------
if {$functional} {
    set at_clk     [at_mean_arrival clk]
    set at_pix_clk [at_mean_arrival pix_clk]
    set at_tck     [at_mean_arrival tck]

    # Centroid link
    set_input_delay  {*}$at_clk -max 5.4 $link_inputs
    set_input_delay  {*}$at_clk -min 0.0 $link_inputs
    set_output_delay {*}$at_clk -max 5.4 $link_outputs
    set_output_delay {*}$at_clk -min 0.0 $link_outputs

    # AHB-Lite
    set_input_delay  {*}$at_clk -max 3.75 $ahb_inputs
    set_input_delay  {*}$at_clk -min 0.0  $ahb_inputs
    set_output_delay {*}$at_clk -max 3.75 $ahb_outputs
    set_output_delay {*}$at_clk -min 0.0  $ahb_outputs

    # Mirror driver
    set_input_delay  {*}$at_pix_clk -max 8.0 $mirror_inputs
    set_input_delay  {*}$at_pix_clk -min 0.0 $mirror_inputs
    set_output_delay {*}$at_pix_clk -max 9.0 $mirror_outputs
    set_output_delay {*}$at_pix_clk -min 0.0 $mirror_outputs

    # TAP at 40% of tck
    set_input_delay  {*}$at_tck -max [expr {0.4 * $tck_period}] $tap_inputs
    set_input_delay  {*}$at_tck -min 0.0 $tap_inputs
    set_output_delay {*}$at_tck -max [expr {0.4 * $tck_period}] $tap_outputs
    set_output_delay {*}$at_tck -min 0.0 $tap_outputs
}

if {$sdc_mode in {func bist}} {
    # Scan ports at 40% of clk, whose registers begin and end every chain
    set_input_delay  {*}$at_clk -max [expr {0.4 * $clk_period}] [get_ports {scan_in[*] scan_clk}]
    set_input_delay  {*}$at_clk -min 0.0 [get_ports {scan_in[*] scan_clk}]
    set_input_delay  {*}$at_clk -max [expr {0.4 * $clk_period}] [get_ports {scan_en test_mode}]
    set_input_delay  {*}$at_clk -min 0.0 [get_ports {scan_en test_mode}]
    set_output_delay {*}$at_clk -max [expr {0.4 * $clk_period}] $scan_outputs
    set_output_delay {*}$at_clk -min 0.0 $scan_outputs
}

# ------------------------------------------------------------------------------
# Scan port budgets
# ------------------------------------------------------------------------------
if {$sdc_mode in {shift capture}} {
    # Every port at 40% of scan_clk
    set at_scan_clk [at_mean_arrival scan_clk]
    set scan_mode_inputs {}
    foreach port [all_inputs] {
        if {[get_full_name $port] ni {scan_clk scan_en}} {
            lappend scan_mode_inputs $port
        }
    }
    set_input_delay  {*}$at_scan_clk -max [expr {0.4 * $scan_clk_period}] $scan_mode_inputs
    set_input_delay  {*}$at_scan_clk -min 0.0 $scan_mode_inputs
    set_output_delay {*}$at_scan_clk -max [expr {0.4 * $scan_clk_period}] [all_outputs]
    set_output_delay {*}$at_scan_clk -min 0.0 [all_outputs]

    # scan_en changes only in an idle scan_clk cycle, one without a pulse, at
    # most 40% into it (doc/interface.rst, 10.5). It must settle at every scan
    # select and clock-gate test enable, falling-edge registers included,
    # before the next rising edge, and the last pulse lies a whole period
    # before the change, so hold is not checked.
    set_input_delay {*}$at_scan_clk 0.0 [get_ports scan_en]
    set_max_delay [expr {0.6 * $scan_clk_period}] -from [get_ports scan_en]
    set_false_path -hold -from [get_ports scan_en]
}

if {$sdc_mode eq "flow"} {
    # scan_en changes only with idle scan_clk cycles around each capture.
    # Sign-off holds it by case analysis in func and bist, and bounds it by
    # 12 ns in shift and capture (above). Its setup to the falling-edge TAP
    # registers (2 ns after the 40% budget) is not repaired.
    set_false_path -setup -from [get_ports scan_en]

    # test_mode is set before any test and held through it, and sign-off holds
    # it by case analysis in every mode. Through the reset bypass it reaches
    # the recovery check of the falling-edge TAP registers 2 ns after its 40%
    # budget, which no mode exercises, so that setup is not repaired either.
    set_false_path -setup -from [get_ports test_mode]

    # Scan ports against scan_clk, with scan_en and test_mode left free
    set at_scan_clk [at_mean_arrival scan_clk]
    set_input_delay  {*}$at_scan_clk -max [expr {0.4 * $scan_clk_period}] $scan_inputs
    set_input_delay  {*}$at_scan_clk -min 0.0 $scan_inputs
    set_output_delay {*}$at_scan_clk -max [expr {0.4 * $scan_clk_period}] $scan_outputs
    set_output_delay {*}$at_scan_clk -min 0.0 $scan_outputs

    # In shift and capture every port is budgeted against scan_clk, and the
    # TAP's ports meet its falling-edge registers there, which leaves them
    # half a period. The flow budgets them against scan_clk as well, beside
    # their tck budgets, so that repair sees that half period (run E missed
    # it at tdo_en by 0.136 ns in shift, with no repair having seen it).
    set_input_delay  {*}$at_scan_clk -max [expr {0.4 * $scan_clk_period}] -add_delay $tap_inputs
    set_input_delay  {*}$at_scan_clk -min 0.0 -add_delay $tap_inputs
    set_output_delay {*}$at_scan_clk -max [expr {0.4 * $scan_clk_period}] -add_delay $tap_outputs
    set_output_delay {*}$at_scan_clk -min 0.0 -add_delay $tap_outputs
}

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------
if {$functional} {
    set_input_delay {*}$at_clk     0.0 [get_ports rst_n]
    set_input_delay {*}$at_pix_clk 0.0 [get_ports pix_rst_n]
    set_input_delay {*}$at_tck     0.0 [get_ports trst_n]

    # The domain resets assert asynchronously and are released through
    # reset_sync wrappers, so their paths are bounded by one clk period
    # instead of a recovery check, and removal is not checked.
    set_max_delay $clk_period -ignore_clock_latency -from $reset_inputs
    set_false_path -hold -from $reset_inputs
}

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------
if {$functional} {
    # clk and pix_clk are asynchronous. Every crossing ends on a sync_bit or on
    # data held stable by a synchronized handshake, so each path is bounded by
    # the faster period and hold is not checked.
    set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pix_clk]
    set_false_path -hold -from [get_clocks clk] -to [get_clocks pix_clk]
    set_max_delay $clk_period -ignore_clock_latency -from [get_clocks pix_clk] -to [get_clocks clk]
    set_false_path -hold -from [get_clocks pix_clk] -to [get_clocks clk]

    # clk and tck are asynchronous: BIST start and done through sync_bit, and
    # BIST results read by the TAP only after done is seen
    set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
    set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
    set_max_delay $clk_period -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
    set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
}
