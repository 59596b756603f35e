# ==============================================================================
# pdn.tcl  Supply grid for the core and the SRAM macros
# ==============================================================================

# ------------------------------------------------------------------------------
# Global connections
# ------------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------
# TopMetal2 straps are 10 um wide, so neighbours keep at least 5 um apart over
# their whole run (TM2.bR). The pattern is laid from the north edge down, so
# the last VDD and VSS straps carry the supply pins there.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core_height [expr {[[$block getCoreArea] dy] / double($dbu)}]

set tm2_width   10.0
set tm2_pitch   100.0
set tm2_spacing [expr {$tm2_pitch / 2 - $tm2_width}]
set tm2_top     20.0
set tm2_offset  [expr {fmod($core_height - $tm2_top - $tm2_width - $tm2_pitch / 2, $tm2_pitch)}]

define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 6.0  -pitch 50.0 -spacing 19.0 -offset 12.0
add_pdn_stripe -grid core -layer TopMetal2 -width $tm2_width -pitch $tm2_pitch \
    -spacing $tm2_spacing -offset $tm2_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ------------------------------------------------------------------------------
# SRAM grid
# ------------------------------------------------------------------------------
# The macros' VDD!, VDDARRAY! and VSS! bars run upright on Metal4, so Metal5
# stripes cross them and TopMetal1 picks the stripes up. The pitch leaves a
# VDD stripe over every bar segment and most of Metal5 to signals.
define_pdn_grid -name sram -macro -grid_over_boundary -voltage_domains CORE \
    -cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
            RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist}
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 30.0 -spacing 13.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
