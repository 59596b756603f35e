# ==============================================================================
# config.mk  OpenROAD-flow-scripts settings for nyasa_aoc
# ==============================================================================

export DESIGN_NAME     = nyasa_aoc
export DESIGN_NICKNAME = nyasa_aoc
export PLATFORM        = ihp-sg13g2

# ------------------------------------------------------------------------------
# Sources and constraints
# ------------------------------------------------------------------------------
RTL_FILES ?= rtl/nyasa_aoc_pkg.sv $(filter-out rtl/nyasa_aoc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
export VERILOG_FILES = $(RTL_FILES)
export SDC_FILE      = constraints/flow.sdc
export FLOW_SDC      = constraints/flow.sdc

# ------------------------------------------------------------------------------
# SRAM macros
# ------------------------------------------------------------------------------
SRAM_DIR    = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_CELLS  = RM_IHPSG13_1P_512x64_c2_bm_bist \
              RM_IHPSG13_1P_256x16_c2_bm_bist \
              RM_IHPSG13_1P_256x32_c2_bm_bist \
              RM_IHPSG13_2P_256x16_c2_bm_bist

export ADDITIONAL_LEFS      = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lef/$(cell).lef)
export ADDITIONAL_SLOW_LIBS = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS  = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_typ_1p20V_25C.lib)
export ADDITIONAL_GDS       = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/gds/$(cell).gds)

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------
# Setup closes at the slow corner and hold at the fast one, so every stage after
# synthesis loads both, macros included.
PLATFORM_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
export SLOW_LIB_FILES = $(PLATFORM_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(PLATFORM_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)
export TYP_LIB_FILES  = $(PLATFORM_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_TYP_LIBS)
export CORNERS        = slow fast

# Synthesis maps against the slow corner, where setup is signed off
export LIB_FILES      = $(SLOW_LIB_FILES)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_HIERARCHICAL     = 0
export ABC_AREA               = 1
export ABC_CLOCK_PERIOD_IN_PS = 8333
export SYNTH_MEMORY_MAX_BITS  = 8192

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
# Core at 53% starting utilization and 1.6:1. flow/outline.tcl computes it
# from the synthesized netlist when CORE_SIZE is empty; CORE_SIZE holds the
# figure of the 8-lane RTL at its freeze (38,284 cells, 733,725 um2).
CORE_SIZE      ?= 2839.20 1776.60
CORE_MARGIN_UM ?= 10.08
-include $(OUTLINE_FILE)
export DIE_AREA
export CORE_AREA

export MAKE_TRACKS         = flow/tracks.tcl
# Wire RC fitted to sign-off extraction, read by every stage after synthesis
export LAYER_PARASITICS_FILE = flow/layer_rc.tcl
export FASTROUTE_TCL       = flow/fastroute.tcl
export REMOVE_ABC_BUFFERS  = 1
export POST_FLOORPLAN_TCL  = flow/scan_replace.tcl
export IO_CONSTRAINTS      = flow/pins.tcl
export PLACE_PINS_ARGS     = -exclude top:*
export MACRO_PLACEMENT_TCL = flow/floorplan.tcl
export MACRO_PLACE_HALO    = 20 20
export PDN_TCL             = flow/pdn.tcl
export POST_PDN_TCL        = flow/supply_pins.tcl

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = flow/pre_place.tcl
export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = flow/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL  = flow/post_place.tcl
export SCAN_CHAIN_COUNT       = 8
export SCAN_CHAIN_FILE        = $(RESULTS_DIR)/scan_chains.txt

# ------------------------------------------------------------------------------
# Clock tree and repair
# ------------------------------------------------------------------------------
# CTS_ARGS replaces CTS_CLUSTER_SIZE and CTS_BUF_DISTANCE (specification 6.4)
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers 600 \
                  -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
                  -macro_clustering_size 4 -macro_clustering_max_diameter 250 \
                  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
                  -dont_use_dummy_load -obstruction_aware
# Leaf buffers and the level above them are sized down to their loads once
# the tree is built (flow/clock_sizing.tcl), within this output slew at the
# slow corner on the placement estimate
export CLOCK_SIZING_LEVELS = 2
export CLOCK_LEAF_SLEW     = 0.090
export PRE_CTS_TCL            = flow/clock_tree.tcl
export CLOCK_WIRE_LAYER       = Metal4
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = flow/post_cts.tcl
export READ_SKEW_CELL         = sg13g2_dlygate4sd3_1
export HOLD_SLACK_MARGIN      = 0.06
# Slew and capacitance repair aims below the limits: sign-off's slow corner
# takes 1.12 times the nominal extracted capacitance, and on run D macro
# read data nets extracted up to 1.36 times the global route's estimate
# (78 to 87 fF against the macro pin's 64 fF)
export CAP_MARGIN             = 30
export SLEW_MARGIN            = 25
export SETUP_SLACK_MARGIN     = 0.0
export SKIP_REPORT_METRICS    = 1

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
export POST_GLOBAL_ROUTE_TCL = flow/post_grt.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Decap cells placed as filler after routing can break spacing to the
# routed wires, so only plain filler goes in
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
