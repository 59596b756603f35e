# ==============================================================================
# Makefile  Build flow for nyasa_aoc
# ==============================================================================

FLOW_HOME    ?= /opt/orfs/flow
NUM_CORES    ?= 8
# A Python with KLayout's module (the picture and the antenna check's case)
PYTHON_EXE   ?= python3
FLOW_VARIANT ?= base
WORK_HOME    := build/flow

include flow/config.mk

RESULTS = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/$(FLOW_VARIANT)
LOGS    = $(WORK_HOME)/logs/$(PLATFORM)/$(DESIGN_NICKNAME)/$(FLOW_VARIANT)
REPORTS = $(WORK_HOME)/reports/$(PLATFORM)/$(DESIGN_NICKNAME)/$(FLOW_VARIANT)
STAMPS  = $(WORK_HOME)/stamps/$(FLOW_VARIANT)
OUTLINE = $(WORK_HOME)/outline.mk

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=flow/config.mk WORK_HOME=$(WORK_HOME) \
       FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES) RTL_FILES="$(RTL_FILES)" \
       OUTLINE_FILE=$(OUTLINE)

OPENROAD = openroad -no_init -threads $(NUM_CORES) -exit
MODES    = func bist shift capture

.PHONY: all synth floorplan place cts grt route finish views ci-place check-floorplan \
        report-place eco macro-libs picture clean-flow bench ci-bench ci-early ci signoff ci-test-hold reset-sim reset-crossing check-layout \
        gatesim-layout gatesim-faults gatesim-timing test-hold gatesim-hold gatesim-b-faults check-bist-reads own-checks \
        check-em check-em-case power-workload power-targets power-targets-case lockstep lockstep-case power-estimate \
        check-lef check-lef-case compare-views check-antenna check-antenna-case FORCE

all: place

# ------------------------------------------------------------------------------
# Stage inputs
# ------------------------------------------------------------------------------
# Each stamp holds the hash of a stage's files and settings and is rewritten
# only when that text changes, so a stage reruns on content, not on file times.
SYNTH_FILES     = $(RTL_FILES) constraints/common.tcl constraints/flow.sdc
SYNTH_VARS      = DESIGN_NAME PLATFORM SYNTH_HDL_FRONTEND SYNTH_HIERARCHICAL ABC_AREA \
                  ABC_CLOCK_PERIOD_IN_PS SYNTH_MEMORY_MAX_BITS LIB_FILES ADDITIONAL_LEFS
FLOORPLAN_FILES = flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl flow/supply_pins.tcl \
                  flow/scan_replace.tcl flow/tracks.tcl flow/fastroute.tcl flow/layer_rc.tcl
FLOORPLAN_VARS  = CORNERS SLOW_LIB_FILES FAST_LIB_FILES REMOVE_ABC_BUFFERS \
                  MACRO_PLACE_HALO PLACE_PINS_ARGS MIN_ROUTING_LAYER MAX_ROUTING_LAYER
PLACE_FILES     = flow/pre_place.tcl flow/antenna_diodes.tcl flow/scan_stitch.tcl flow/post_place.tcl
PLACE_VARS      = PRE_GLOBAL_PLACE_SKIP_IO_TCL PLACE_DENSITY GPL_TIMING_DRIVEN GPL_ROUTABILITY_DRIVEN SCAN_CHAIN_COUNT CAP_MARGIN SLEW_MARGIN
CTS_FILES       = flow/post_cts.tcl flow/read_skew.tcl flow/clock_tree.tcl flow/clock_leaves.tcl flow/clock_sizing.tcl flow/clock_fixes.tcl \
                  flow/scan_clock_balance.tcl flow/antenna_diodes.tcl
CTS_VARS        = CTS_ARGS PRE_CTS_TCL CLOCK_WIRE_LAYER SKIP_CTS_REPAIR_TIMING HOLD_SLACK_MARGIN READ_SKEW_CELL \
                  SETUP_SLACK_MARGIN TNS_END_PERCENT CLOCK_SIZING_LEVELS CLOCK_LEAF_SLEW
GRT_FILES       = $(wildcard flow/pre_grt.tcl flow/post_grt.tcl) flow/antenna_diodes.tcl
GRT_VARS        = PRE_GLOBAL_ROUTE_TCL POST_GLOBAL_ROUTE_TCL CAP_MARGIN SLEW_MARGIN
ROUTE_FILES     =
ROUTE_VARS      = DETAILED_ROUTE_END_ITERATION FILL_CELLS

define stamp
	@mkdir -p $(dir $@)
	@{ $(foreach var,$(2),echo '$(var)=$($(var))';) sha256sum $(1) /dev/null; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@) changed"; fi
endef

$(STAMPS)/synth.sum: FORCE
	$(call stamp,$(SYNTH_FILES),$(SYNTH_VARS))

$(STAMPS)/floorplan.sum: FORCE
	$(call stamp,$(FLOORPLAN_FILES),$(FLOORPLAN_VARS))

$(STAMPS)/place.sum: FORCE
	$(call stamp,$(PLACE_FILES),$(PLACE_VARS))

$(STAMPS)/cts.sum: FORCE
	$(call stamp,$(CTS_FILES),$(CTS_VARS))

$(STAMPS)/grt.sum: FORCE
	$(call stamp,$(GRT_FILES),$(GRT_VARS))

$(STAMPS)/route.sum: FORCE
	$(call stamp,$(ROUTE_FILES),$(ROUTE_VARS))

# ------------------------------------------------------------------------------
# Synthesis and outline
# ------------------------------------------------------------------------------
synth: $(RESULTS)/1_synth.odb

$(RESULTS)/1_synth.odb: $(STAMPS)/synth.sum
	@test -n "$(RTL_FILES)" || { echo "no RTL in rtl/"; exit 1; }
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth

# The outline follows the synthesized area until CORE_SIZE freezes it
$(OUTLINE): $(RESULTS)/1_synth.odb flow/outline.tcl FORCE
	@mkdir -p $(dir $@)
	CORE_SIZE="$(CORE_SIZE)" CORE_MARGIN_UM=$(CORE_MARGIN_UM) SYNTH_ODB=$< \
	  OUTPUT=$@.new $(OPENROAD) flow/outline.tcl
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "outline changed"; fi

# ------------------------------------------------------------------------------
# Floorplan, grid and placement
# ------------------------------------------------------------------------------
floorplan: $(RESULTS)/2_floorplan.odb

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(OUTLINE) $(STAMPS)/floorplan.sum
	$(ORFS) do-floorplan

place: $(RESULTS)/3_place.odb

$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb $(STAMPS)/place.sum
	$(ORFS) do-place

# Placed timing by clock, lane-channel density and congestion, and a picture
report-place: $(RESULTS)/3_place.odb
	RESULTS=$(RESULTS) REPORTS=$(REPORTS) PLATFORM_DIR=$(FLOW_HOME)/platforms/$(PLATFORM) \
	  $(OPENROAD) flow/report_place.tcl > $(LOGS)/3_report_place.log
	ODB=$< IMAGE=$(REPORTS)/3_place.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -gui -exit flow/save_layout.tcl > $(LOGS)/3_save_layout.log

# ------------------------------------------------------------------------------
# Later stages
# ------------------------------------------------------------------------------
cts: $(RESULTS)/4_cts.odb

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(STAMPS)/cts.sum
	$(ORFS) do-cts

grt: $(RESULTS)/5_1_grt.odb

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(STAMPS)/grt.sum
	$(ORFS) do-grt

route: $(RESULTS)/5_route.odb

$(RESULTS)/5_route.odb: $(RESULTS)/5_1_grt.odb $(STAMPS)/route.sum
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Final database, netlist, parasitics and GDS; the GDS is streamed again
# whenever the final database changes. The supply taps are brought out to the
# north edge on the filled database, a change of TopMetal2 alone.
finish: $(RESULTS)/6_final.gds

$(RESULTS)/6_final.odb: $(RESULTS)/5_route.odb flow/supply_taps.tcl
	$(ORFS) do-6_1_fill do-6_1_fill.sdc
	ODB_IN=$(RESULTS)/6_1_fill.odb ODB_OUT=$(RESULTS)/6_1_fill.odb \
	  $(OPENROAD) flow/supply_taps.tcl > $(LOGS)/6_1_supply_taps.log
	$(ORFS) do-6_final.sdc do-6_report

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb
	$(ORFS) do-gds

# ------------------------------------------------------------------------------
# ECO round on the routed database
# ------------------------------------------------------------------------------
# Repair with extracted parasitics, then the final views and GDS of the ECO
# variant, which is the one signed off. ECO_FROM names the database repaired,
# ECO_SPEF a folder of slow, fast and typical SPEF files, by default the
# flow's own extraction at sign-off's corners. The synthesized netlist and
# the chain file are copied along, since sign-off reads both from the
# variant it signs off.
ECO_VARIANT = $(FLOW_VARIANT)_eco
ECO_RESULTS = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/$(ECO_VARIANT)
ECO_REPORTS = $(WORK_HOME)/reports/$(PLATFORM)/$(DESIGN_NICKNAME)/$(ECO_VARIANT)
ECO_LOGS    = $(WORK_HOME)/logs/$(PLATFORM)/$(DESIGN_NICKNAME)/$(ECO_VARIANT)
ECO_FROM   ?= $(RESULTS)/6_final.odb
ECO_SPEF   ?= $(RESULTS)/spef
ECO_FILES   = flow/eco.tcl flow/clock_fixes.tcl flow/clock_balance.tcl flow/eco_scan.tcl flow/eco_ports.tcl flow/eco_test_paths.tcl \
              flow/eco_drivers.tcl flow/layer_rc.tcl flow/antenna_diodes.tcl
ECO_VARS    = ECO_FROM ECO_SPEF HOLD_SLACK_MARGIN ECO_REPAIR_DESIGN ECO_PORT_BUFFER ECO_RECOVER_POWER ECO_RECOVER_MARGIN \
              ECO_CLOCK_BALANCE
ECO_REPAIR_DESIGN ?= 0
# The clock branch moves of clock_balance.tcl, in the first round of make signoff
ECO_CLOCK_BALANCE ?= 0
ECO_RECOVER_POWER  ?= 0
ECO_RECOVER_MARGIN ?= 0.2
ECO_PORT_BUFFER   ?= sg13g2_buf_2
# The platform's list of cells kept out of repair
ECO_DONT_USE = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2

$(STAMPS)/eco.sum: FORCE
	$(call stamp,$(ECO_FILES),$(ECO_VARS))

# The kit's extraction rules are nominal, and sign-off takes its slow and
# fast corners as the nominal capacitance times 1.12 and 0.88, so those files
# differ from the typical one only in the C_UNIT line.
$(RESULTS)/spef/typ_1p20V_25C.spef: $(RESULTS)/6_final.odb
	mkdir -p $(dir $@)
	cp $(RESULTS)/6_final.spef $@
	sed 's/^\*C_UNIT 1 PF$$/*C_UNIT 1.12 PF/' $@ > $(dir $@)slow_1p08V_125C.spef
	sed 's/^\*C_UNIT 1 PF$$/*C_UNIT 0.88 PF/' $@ > $(dir $@)fast_1p32V_m40C.spef

eco: $(ECO_RESULTS)/6_final.gds

$(ECO_RESULTS)/6_final.gds: $(ECO_FROM) $(ECO_SPEF)/typ_1p20V_25C.spef $(STAMPS)/eco.sum
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	cp $(dir $(ECO_FROM))scan_chains.txt $(dir $(ECO_FROM))1_2_yosys.v $(ECO_RESULTS)/
	ECO_INPUT=$(ECO_FROM) SPEF_SLOW=$(ECO_SPEF)/slow_1p08V_125C.spef SPEF_FAST=$(ECO_SPEF)/fast_1p32V_m40C.spef \
	  SPEF_TYP=$(ECO_SPEF)/typ_1p20V_25C.spef \
	  RESULTS_DIR=$(ECO_RESULTS) REPORTS_DIR=$(ECO_REPORTS) PLATFORM_DIR=$(FLOW_HOME)/platforms/$(PLATFORM) \
	  RCX_RULES=$(FLOW_HOME)/platforms/$(PLATFORM)/rcx_patterns.rules \
	  ECO_REPAIR_DESIGN=$(ECO_REPAIR_DESIGN) ECO_PORT_BUFFER=$(ECO_PORT_BUFFER) DONT_USE_CELLS="$(ECO_DONT_USE)" \
	  ECO_RECOVER_POWER=$(ECO_RECOVER_POWER) ECO_RECOVER_MARGIN=$(ECO_RECOVER_MARGIN) ECO_CLOCK_BALANCE=$(ECO_CLOCK_BALANCE) \
	  $(OPENROAD) flow/eco.tcl > $(ECO_LOGS)/6_eco.log
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds

# Picture of the final GDS for the README (runs/layout.png)
picture: $(RESULTS)/6_final.gds
	$(PYTHON_EXE) flow/save_gds_image.py $< $(FLOW_HOME)/platforms/$(PLATFORM)/sg13g2.lyp runs/layout.png

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
# GDS, LEF, netlist, chain file, and for each corner the SPEF and a Liberty
# timing model of the functional mode, with the SDC of every mode. Built for
# FLOW_VARIANT, which make signoff sets to the variant it signed off.
VIEWS = build/views

views: $(RESULTS)/6_final.gds $(RESULTS)/spef/typ_1p20V_25C.spef
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)
	cp $(RESULTS)/spef/slow_1p08V_125C.spef $(VIEWS)/nyasa_aoc_slow.spef
	cp $(RESULTS)/spef/typ_1p20V_25C.spef $(VIEWS)/nyasa_aoc_typ.spef
	cp $(RESULTS)/spef/fast_1p32V_m40C.spef $(VIEWS)/nyasa_aoc_fast.spef
	for corner in slow typ fast; do \
	  case $$corner in slow) libs="$(SLOW_LIB_FILES)";; fast) libs="$(FAST_LIB_FILES)";; typ) libs="$(TYP_LIB_FILES)";; esac; \
	  CORNER=$$corner LIBS="$$libs" ODB=$(RESULTS)/6_final.odb VIEWS=$(VIEWS) \
	    $(OPENROAD) flow/write_views.tcl > $(LOGS)/7_views_$$corner.log || exit 1; \
	done
	for mode in $(MODES); do \
	  MODE=$$mode LIBS="$(SLOW_LIB_FILES)" ODB=$(RESULTS)/6_final.odb VIEWS=$(VIEWS) \
	    $(OPENROAD) flow/write_views.tcl > $(LOGS)/7_views_$$mode.log || exit 1; \
	done
	cp $(RESULTS)/6_final.v $(VIEWS)/nyasa_aoc.v
	cp $(RESULTS)/6_final.gds $(VIEWS)/nyasa_aoc.gds
	cp $(RESULTS)/scan_chains.txt $(VIEWS)/nyasa_aoc_scan_chains.txt
	ls -l $(VIEWS)

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
check-floorplan: $(RESULTS)/3_place.odb
	RESULTS=$(RESULTS) $(OPENROAD) flow/check_floorplan.tcl

# Flow through placement, failing on unconstrained endpoints, unmatched
# constraints, illegal macros and open supplies, then the floorplan targets
ci-place: check-floorplan macro-libs
	for mode in $(MODES); do \
	  MODE=$$mode RESULTS=$(RESULTS) SLOW_LIB_FILES="$(SIGNOFF_SLOW_LIBS)" FAST_LIB_FILES="$(SIGNOFF_FAST_LIBS)" \
	    $(OPENROAD) flow/check_place.tcl || exit 1; \
	done

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------
SIGNOFF = signoff run signoff/nyasa_aoc.toml -D variant=$(FLOW_VARIANT)

# Sign-off reads the two-port macro from a copy of the kit's view that also
# launches B_DOUT from B_BIST_CLK, which clocks port B in BIST
MACRO_LIB_DIR = build/lib
MACRO_2P      = RM_IHPSG13_2P_256x16_c2_bm_bist
MACRO_LIBS    = $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C,$(MACRO_LIB_DIR)/$(MACRO_2P)_$(corner).lib)

# The corner lists with that view in place of the kit's, for the checks that
# read the mode SDCs as sign-off does
SIGNOFF_SLOW_LIBS = $(subst $(SRAM_DIR)/lib/$(MACRO_2P)_slow_1p08V_125C.lib,$(MACRO_LIB_DIR)/$(MACRO_2P)_slow_1p08V_125C.lib,$(SLOW_LIB_FILES))
SIGNOFF_FAST_LIBS = $(subst $(SRAM_DIR)/lib/$(MACRO_2P)_fast_1p32V_m55C.lib,$(MACRO_LIB_DIR)/$(MACRO_2P)_fast_1p32V_m55C.lib,$(FAST_LIB_FILES))

macro-libs: $(MACRO_LIBS)

$(MACRO_LIB_DIR)/$(MACRO_2P)_%.lib: flow/macro_bist_liberty.py
	mkdir -p $(MACRO_LIB_DIR)
	python3 flow/macro_bist_liberty.py $(SRAM_DIR)/lib/$(MACRO_2P)_$*.lib $@

# Bench runs on the RTL, as sign-off builds them
bench: macro-libs
	$(SIGNOFF) --only lock,design,bench

# Bench, coverage and mutants; each signoff run empties its folder, so they share one run
ci-bench: macro-libs
	$(SIGNOFF) --only lock,design,bench,coverage,mutants

# Constraints and taps of every mode on the placed database
ci-early: $(RESULTS)/3_place.odb macro-libs
	$(SIGNOFF) --early $(RESULTS)/3_place.odb

# The test-mode hold test passes on the RTL and fails with one hold gate removed
ci-test-hold: test-hold
	rm -rf build/tests/test_hold_case
	mkdir -p build/tests/test_hold_case
	cp -r rtl build/tests/test_hold_case/
	patch -d build/tests/test_hold_case -p1 < tests/cases/hold_gate_removed.patch
	if tests/test_hold/run.sh build/tests/test_hold_case/rtl --work build/tests/test_hold_case/work \
	     > build/tests/test_hold_case.log 2>&1; then \
	  echo "FAIL ci-test-hold: the test passes with a hold gate removed"; exit 1; fi
	tail -3 build/tests/test_hold_case.log

# Lockstep comparison with the release 1.1 RTL on random traffic, and the
# same with one clock gate enable broken, which must fail
lockstep:
	tests/lockstep/run.sh

lockstep-case:
	mkdir -p build/tests
	if tests/lockstep/run.sh --patch tests/cases/lockstep_gate_enable.patch --work build/tests/lockstep_case \
	     > build/tests/lockstep_case.log 2>&1; then \
	  echo "FAIL lockstep-case: the test passes with a gate enable broken"; exit 1; fi
	grep -m1 -i "mismatch\|FAIL" build/tests/lockstep_case.log

ci: ci-bench reset-sim reset-crossing ci-place ci-early ci-test-hold lockstep lockstep-case check-lef-case power-targets-case check-antenna-case

# ------------------------------------------------------------------------------
# The project's own checks of the final layout
# ------------------------------------------------------------------------------
# Four-state reset simulation of the RTL (Icarus)
RESET_DESIGN ?= design.json

reset-sim:
	tests/reset/run.sh --design $(RESET_DESIGN)

# rst_n against the pix_clk and tck domains: BIST starts, a stream that runs
# on, and a frame right after the reset (Icarus)
CROSSING_RTL ?= rtl

reset-crossing:
	tests/reset/crossing.sh --rtl $(CROSSING_RTL)

# Outline, pins, chains, clock latency, hold-buffer area and TopMetal2 spacing
OWN_ODB  ?= $(RESULTS)/6_final.odb
OWN_LOGS ?= $(LOGS)

check-layout: $(OWN_ODB)
	ODB=$< LOGS=$(OWN_LOGS) $(OPENROAD) flow/check_layout.tcl

# Scan shift through every chain and BIST over the fifteen macros through the
# TAP, on the netlist of the final database
gatesim-layout: $(OWN_ODB)
	tests/gatesim/run.sh --odb $<

# BIST with one stuck cell in a macro of each type (512x64, 256x16, 256x32
# and the two-port 256x16), each of which must be reported failing at its word
GATESIM_FAULTS = 6:0x15b:50:0 12:0x3c:9:1 13:0xe2:30:0 14:0x81:3:1

gatesim-faults: $(OWN_ODB)
	tests/gatesim/run.sh --odb $< --work build/tests/gatesim_faults --only bist --simulator icarus \
	  $(foreach fault,$(GATESIM_FAULTS),--fault $(fault))

# BIST, scan shift and the stuck-cell BIST again with the routed delays of
# the typical corner (Icarus, SDF)
gatesim-timing: $(OWN_ODB)
	tests/gatesim/timing.sh --odb $< $(foreach fault,$(GATESIM_FAULTS),--fault $(fault))

# Macros held through a scan test: the RTL with every wrapper input random in
# test mode, and the netlist with random data through every chain
test-hold:
	tests/test_hold/run.sh rtl

gatesim-hold: $(OWN_ODB)
	tests/gatesim/run.sh --odb $< --work build/tests/gatesim_hold --only hold --simulator icarus

# BIST with a port B fault of the command memory, one run each: an output bit
# stuck at 0 and at 1, and an address bit stuck at 1 and at 0
GATESIM_B_FAULTS = dout:5:0 dout:5:1 addr:3:1 addr:2:0

gatesim-b-faults: $(OWN_ODB)
	status=0; for fault in $(GATESIM_B_FAULTS); do \
	  tests/gatesim/run.sh --odb $< --work build/tests/gatesim_b_$$(echo $$fault | tr : _) --only bist \
	    --simulator icarus --b-fault $$fault || status=1; \
	done; exit $$status

# The BIST read of every macro timed in bist as a clk path, at the slow corner
# with sign-off's extraction of the database
CHECK_SPEF ?= build/signoff/nyasa_aoc/parasitics

check-bist-reads: $(OWN_ODB) macro-libs
	ODB=$< SPEF_DIR=$(CHECK_SPEF) MODE=bist LIBS="$(SIGNOFF_SLOW_LIBS)" \
	  openroad -no_splash -no_init -exit flow/check_bist_reads.tcl

# DC electromigration of the supply grid, on the currents of sign-off's IR
# check, and the same check on those currents scaled by 1000, which must fail.
# Both read one shape dump of the database; make signoff runs them side by
# side, so check_em.py names the dump only once it is complete (the release
# run of 8f91db4 read a half-written one).
EM_RUN   ?= build/signoff/nyasa_aoc
TECH_LEF  = $(FLOW_HOME)/platforms/$(PLATFORM)/lef/sg13g2_tech.lef

check-em:
	python3 flow/check_em.py $(EM_RUN) --tech-lef $(TECH_LEF)

check-em-case:
	rm -rf build/tests/em_x1000
	python3 tests/cases/em_currents_x1000.py $(EM_RUN) build/tests/em_x1000
	if python3 flow/check_em.py build/tests/em_x1000 --tech-lef $(TECH_LEF) --work build/em/$(notdir $(EM_RUN)) \
	    > build/tests/em_x1000.log 2>&1; then \
	  echo "FAIL check-em-case: the check passes on currents scaled by 1000"; exit 1; fi
	grep "^TopMetal2 .* FAIL$$" build/tests/em_x1000.log

# Workload power of a clock-tree database, from a simulation of its netlist
# and wires estimated from placement, to judge a measure before routing
ESTIMATE_ODB ?= $(RESULTS)/4_cts.odb
WORKLOAD     ?= workload

power-estimate: macro-libs
	flow/power_estimate.sh --odb $(ESTIMATE_ODB) --workload $(WORKLOAD) --threads 4

# Reconstruction power of the final database (sign-off's power check with the
# workload run in func), and the power and area targets against release 1.1,
# which release 1.1's own figures must fail
OWN_VARIANT ?= $(FLOW_VARIANT)
WORKLOAD_POWER = build/signoff/nyasa_aoc_workload

power-workload:
	signoff run signoff/nyasa_aoc.toml -D variant=$(OWN_VARIANT) -D workload=workload -D power_mode=func \
	  --only power -j 4 --out $(WORKLOAD_POWER)

power-targets: power-workload
	python3 flow/check_power.py $(WORKLOAD_POWER)/report.json build/signoff/nyasa_aoc/report.json

power-targets-case:
	if python3 flow/check_power.py tests/cases/power_workload_1_1.json tests/cases/power_release_1_1.json; then \
	  echo "FAIL power-targets-case: release 1.1's figures meet the 1.2 targets"; exit 1; fi

# The abstract must equal release 1.1's, obstructions included, and the check
# fails on a pin moved by one track
LEF_REFERENCE = tests/fixtures/release_1_1/nyasa_aoc.lef

# Antenna rules on the GDS of the final database, each diode and driver
# counted only from the metal that joins it (flow/check_antenna.sh), and the
# check on a case that it must fail: two gates with long Metal1, one of them
# with a diode that only Metal2 joins
ANTENNA_WORK ?= build/antenna/$(OWN_VARIANT)
check-antenna: $(OWN_ODB)
	flow/check_antenna.sh $(dir $(OWN_ODB))6_final.gds $(DESIGN_NAME) $(ANTENNA_WORK) 4

check-antenna-case:
	rm -rf build/tests/antenna_case
	mkdir -p build/tests/antenna_case
	$(PYTHON_EXE) tests/cases/antenna_case.py write build/tests/antenna_case/case.gds
	if flow/check_antenna.sh build/tests/antenna_case/case.gds case build/tests/antenna_case 1; then \
	  echo "check-antenna-case: the check passed gates without a joined diode"; exit 1; fi
	python3 tests/cases/antenna_case.py judge build/tests/antenna_case/antenna.lyrdb

check-lef:
	python3 flow/check_lef.py $(LEF_REFERENCE) $(VIEWS)/nyasa_aoc.lef

check-lef-case:
	python3 tests/cases/lef_moved_pin.py

# Each corner's Liberty model against flat timing of the database it was
# written from, one corner a session
compare-views:
	mkdir -p $(OWN_LOGS)
	status=0; for corner in slow typ fast; do \
	  case $$corner in slow) libs="$(SLOW_LIB_FILES)";; fast) libs="$(FAST_LIB_FILES)";; typ) libs="$(TYP_LIB_FILES)";; esac; \
	  CORNER=$$corner LIBS="$$libs" ODB=$(OWN_ODB) VIEWS=$(VIEWS) OUTPUT=$(OWN_LOGS)/7_compare_views_$$corner.txt \
	    openroad -no_init -threads 4 -exit flow/compare_views.tcl > $(OWN_LOGS)/7_compare_views_$$corner.log 2>&1 || status=1; \
	  sed -n '/^compare_views\|^FAIL\|^Error/,$$p' $(OWN_LOGS)/7_compare_views_$$corner.log; \
	done; exit $$status

own-checks: reset-sim reset-crossing check-layout gatesim-layout gatesim-faults gatesim-timing test-hold gatesim-hold gatesim-b-faults \
            check-bist-reads check-em check-em-case power-targets power-targets-case lockstep lockstep-case \
            check-lef check-lef-case compare-views check-antenna check-antenna-case

# Two ECO rounds follow the flow: the first on the flow's own extraction, the
# second on sign-off's extraction of the first round's result (run E: the
# first round met setup by 0.101 ns on its own extraction, and sign-off's
# read one input path 1.4 ps short). The first round also moves late and
# early clock branches (flow/clock_balance.tcl). A round that fails its own check leaves
# the variant before it. The variant left is signed off as nyasa_aoc, its
# hand-off views are written, and the project's own checks run on it, four
# at a time. A release run compares its figures with runs/signoff.csv, and
# sign-off writes that record only in a run of its own: SIGNOFF_MODE=--record.
VARIANT_RESULTS = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)
SIGNOFF_MODE   ?= --release

signoff: finish macro-libs
	variant=$(FLOW_VARIANT); \
	if $(MAKE) eco ECO_CLOCK_BALANCE=1; then variant=$(ECO_VARIANT); else \
	  cp $(ECO_LOGS)/6_eco.log $(ECO_LOGS)/6_eco_round1.log; \
	  echo "signoff: ECO round 1 failed, keeping $$variant (log 6_eco_round1.log)"; fi; \
	extraction=build/signoff/$$variant.extraction; \
	signoff run signoff/nyasa_aoc.toml -D variant=$$variant -j $(NUM_CORES) --only parasitics --out $$extraction; \
	test -s $$extraction/parasitics/typ_1p20V_25C.spef || { echo "signoff: no extraction of $$variant"; exit 1; }; \
	if $(MAKE) -o $(VARIANT_RESULTS)/$$variant/6_final.odb -o $(VARIANT_RESULTS)/$$variant/6_final.gds eco \
	     FLOW_VARIANT=$$variant ECO_SPEF=$$extraction/parasitics; then variant=$${variant}_eco; else \
	  echo "signoff: ECO round 2 failed, keeping $$variant"; fi; \
	status=0; \
	signoff run signoff/nyasa_aoc.toml -D variant=$$variant -j $(NUM_CORES) $(SIGNOFF_MODE) || status=1; \
	final=$(VARIANT_RESULTS)/$$variant; \
	$(MAKE) -o $$final/6_final.odb -o $$final/6_final.gds views FLOW_VARIANT=$$variant || status=1; \
	$(MAKE) -j 4 -k own-checks OWN_ODB=$$final/6_final.odb OWN_LOGS=$(WORK_HOME)/logs/$(PLATFORM)/$(DESIGN_NICKNAME)/$$variant \
	  OWN_VARIANT=$$variant || status=1; \
	exit $$status

clean-flow:
	rm -rf $(RESULTS) $(LOGS) $(REPORTS) $(STAMPS) $(OUTLINE) \
	  $(WORK_HOME)/objects/$(PLATFORM)/$(DESIGN_NICKNAME)/$(FLOW_VARIANT)

FORCE:
