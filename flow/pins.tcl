# ==============================================================================
# pins.tcl  Signal pins by edge and interface
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach bterm [[ord::get_db_block] getBTerms] {
            set name [$bterm getName]
            if {[$bterm getSigType] in {POWER GROUND}} continue
            if {[string match $pattern $name] && $name ni $names} {
                lappend names $name
            }
        }
    }
    if {![llength $names]} {
        error "pins: no port matches $patterns"
    }
    return [lsort -dictionary $names]
}

# West edge: centroid link, low beside the map and the reference
set_io_pin_constraint -region left:150-520 -group -order \
    -pin_names [port_names {cen_valid cen_index* cen_x* cen_y* cen_ready}]

# East edge: mirror port and pixel clock, beside u_cmd and the streamer
set_io_pin_constraint -region right:60-360 -group -order \
    -pin_names [port_names {pix_clk pix_rst_n line_sync mir_valid mir_data*}]

# South edge, west to east: AHB-Lite, core clock, TAP, scan
set south_start [expr {0.28 * $die_width}]
set south_end   [expr {0.80 * $die_width}]
set south_step  [expr {($south_end - $south_start) / 20.0}]
set ahb_end     [expr {$south_start + 12 * $south_step}]
set clock_end   [expr {$ahb_end + 1 * $south_step}]
set tap_end     [expr {$clock_end + 2 * $south_step}]

set_io_pin_constraint -region [format "bottom:%.0f-%.0f" $south_start $ahb_end] -group -order \
    -pin_names [port_names {hsel htrans* hwrite hsize* hready haddr* hwdata* hrdata* hreadyout hresp irq}]
set_io_pin_constraint -region [format "bottom:%.0f-%.0f" $ahb_end $clock_end] -group -order \
    -pin_names [port_names {clk rst_n}]
set_io_pin_constraint -region [format "bottom:%.0f-%.0f" $clock_end $tap_end] -group -order \
    -pin_names [port_names {tck trst_n tms tdi tdo tdo_en}]
set_io_pin_constraint -region [format "bottom:%.0f-%.0f" $tap_end $south_end] -group -order \
    -pin_names [port_names {scan_clk test_mode scan_en scan_in* scan_out*}]
