# ------------------------------------------------------------------------------
# Makefile : fpc block from RTL to placed, routed and handed-off layout
# ------------------------------------------------------------------------------

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

include tools/tools.mk
include flow/config.mk

# A speed grade (make GRADE=1ghz) keeps the release's settings except those
# that its own file sets, and builds in a folder of its own.
GRADE ?=
ifneq ($(GRADE),)
include flow/grade_$(GRADE).mk
endif

# A derivative (make DERIVATIVE=4lane) is the same RTL built at another size,
# with the settings of its own file, in a folder of its own.
DERIVATIVE ?=
ifneq ($(DERIVATIVE),)
include flow/derivative_$(DERIVATIVE).mk
endif

# A metal-only revision (make REVISION=NAME) patches copies of the release's
# RTL and bench, and rewires the spare cells of the release's routed layout.
REVISION ?=
ifneq ($(REVISION),)
include flow/revision.mk
endif
SIGNOFF_NAME = $(basename $(notdir $(SIGNOFF_CONFIG)))

export BUILD_DIR ?= build/fpc
STAMPS := $(BUILD_DIR)/stamps
LOGS   := $(BUILD_DIR)/logs

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["files"]))')

.PHONY: all synth floorplan global_place place cts route eco final gds views handoff handoff-update model-test \
        check-floorplan check-floorplan-bad check-floorplan-bad-outline early equivalence bench ci-flow ci-flow-1ghz ci-flow-4lane ci ci-release signoff \
        signoff-run signoff-1ghz signoff-4lane quick-signoff clean FORCE
.DELETE_ON_ERROR:

all: place

# ==============================================================================
# content stamps
# ==============================================================================
# A stamp holds the sha256 of every input of a stage and the values of its
# settings. It is rewritten only when these change, so a stage runs again
# when the content of an input changes, never for a date alone.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); printf '%s\n' $(foreach v,$(1),'$(v)=$($(v))'); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$(@F): inputs changed"; fi
endef

# Runs one layout stage, whose inputs the second argument sets, and then
# reports its saved database in a session of its own.
define layout_stage
	@mkdir -p $(LOGS)
	$(2) $(LAYOUT) flow/$(1).tcl 2>&1 | tee $(LOGS)/$(1).log > /dev/null
	@grep -E '^\[ERROR' $(LOGS)/$(1).log || true
	$(if $(3),@STAGE=$(1) ODB_IN=$(BUILD_DIR)/$(1).odb $(3) $(LAYOUT) flow/report_stage.tcl 2>&1 \
	  | tee $(LOGS)/$(1)_report.log | grep -E '^$(1):')
endef

# ==============================================================================
# synthesis
# ==============================================================================
SYNTH_NETLIST  := $(BUILD_DIR)/synth/$(DESIGN_NAME).v
SYNTH_SETTINGS := SYNTH_TOP LIB_FILES DONT_USE_CELLS CLOCK_GATE_CELL GATE_MIN_BITS GATE_MAX_BITS GATE_EXCEPT

$(STAMPS)/synth: $(RTL_FILES) $(SYNTH_SCRIPT) $(SDC_FILES) tools/tools.mk FORCE
	$(call stamp,$(SYNTH_SETTINGS))

$(SYNTH_NETLIST): $(STAMPS)/synth
	@mkdir -p $(LOGS)
	SYNTH_FILES="$(RTL_FILES)" SYNTH_LIBS="$(SLOW_LIB_FILES)" SYNTH_MACRO_LIBS="$(MACRO_LIB_FILES)" \
	SYNTH_SDC=$(SDC_FILE) SYNTH_DONT_USE="$(DONT_USE_CELLS)" SYNTH_OUT=$(BUILD_DIR)/synth \
	SYNTH_CLOCK_GATE=$(CLOCK_GATE_CELL) SYNTH_GATE_MIN_BITS=$(GATE_MIN_BITS) SYNTH_GATE_MAX_BITS=$(GATE_MAX_BITS) SYNTH_GATE_EXCEPT="$(GATE_EXCEPT)" \
	SYNTH_THREADS=$(THREADS) $(SYNTHESIZE) 2>&1 | tee $(LOGS)/synth.log > /dev/null
	@grep -E 'FLOW-04[0-2]|Error' $(LOGS)/synth.log || true
	@mkdir -p $(BUILD_DIR)/reports
	@python3 scripts/report_gates.py $@ --stage synthesis --out $(BUILD_DIR)/reports/gates_synthesis.txt | tail -1

synth: $(SYNTH_NETLIST)

# ==============================================================================
# floorplan: outline, macros, pins, scan flops, taps and power grid
# ==============================================================================
FLOORPLAN_SCRIPTS  := flow/setup.tcl flow/floorplan.tcl flow/scan.tcl flow/pdn.tcl tools/tools.mk
FLOORPLAN_SETTINGS := TECH_LEF SC_LEF MACRO_LEF LIB_FILES CORNERS SS_CORNER_LIBS FF_CORNER_LIBS DONT_USE_CELLS \
                      DIE_WIDTH DIE_HEIGHT SOUTH_LEG_HEIGHT WEST_LEG_WIDTH \
                      MACRO_HALO MACRO_CHANNEL MIN_ROW_WIDTH TAP_CELL_NAME TAP_DISTANCE \
                      IO_PLACER_H IO_PLACER_V PDN_STRAP_PITCH PDN_M9_WIDTH PDN_M9_OFFSET \
                      PDN_M8_PITCH PDN_M8_WIDTH PDN_M8_OFFSET PDN_M8_ROWS \
                      MIN_ROUTING_LAYER MAX_ROUTING_LAYER PIN_PLACEMENT_LEF NORTH_QUEUES

$(STAMPS)/floorplan: $(SYNTH_NETLIST) $(FLOORPLAN_SCRIPTS) $(SDC_FILES) $(PIN_PLACEMENT_LEF) FORCE
	$(call stamp,$(FLOORPLAN_SETTINGS))

$(BUILD_DIR)/floorplan.odb: $(STAMPS)/floorplan
	$(call layout_stage,floorplan,NETLIST=$(SYNTH_NETLIST))

floorplan: $(BUILD_DIR)/floorplan.odb

# ==============================================================================
# placement
# ==============================================================================
GLOBAL_PLACE_SETTINGS := PLACE_DENSITY SCAN_CHAINS SCAN_LOCKUP_CELL SCAN_END_INVERTER

$(STAMPS)/global_place: $(BUILD_DIR)/floorplan.odb flow/setup.tcl tools/tools.mk flow/scan.tcl flow/global_place.tcl $(SDC_FILES) FORCE
	$(call stamp,$(GLOBAL_PLACE_SETTINGS))

$(BUILD_DIR)/global_place.odb: $(STAMPS)/global_place
	$(call layout_stage,global_place,ODB_IN=$(BUILD_DIR)/floorplan.odb)

global_place: $(BUILD_DIR)/global_place.odb

$(STAMPS)/place: $(BUILD_DIR)/global_place.odb flow/setup.tcl tools/tools.mk flow/place.tcl flow/report.tcl flow/report_stage.tcl flow/spares.tcl $(SDC_FILES) FORCE
	$(call stamp,ACCUMULATOR_REGISTER SPARE_GROUP SPARE_TIE_CELL SPARE_PITCH SPARE_UNITS)

$(BUILD_DIR)/place.odb: $(STAMPS)/place
	$(call layout_stage,place,ODB_IN=$(BUILD_DIR)/global_place.odb,REPORT=1)
	@python3 scripts/report_gates.py $(BUILD_DIR)/place.v --stage placement --def $(BUILD_DIR)/place.def \
	  --out $(BUILD_DIR)/reports/gates_placement.txt | grep '^total'

place: $(BUILD_DIR)/place.odb

# ==============================================================================
# clock tree, routing and final database
# ==============================================================================
CTS_SETTINGS   := CTS_BUFFERS CTS_ROOT_BUFFER CTS_TOP_BUFFERS CTS_TOP_ROOT_BUFFER CLOCK_GATE_SIZES CLOCK_LEAF_CELLS CLOCK_LEAF_SLEW CLOCK_BRANCH_CELLS CLOCK_GATE_STEPS \
                  CLOCK_BALANCE_TOLERANCE CLOCK_FREE_TOLERANCE CLOCK_LAUNCH_LIMIT CLOCK_PORT_LEAD CLOCK_PORT_INPUTS CLOCK_DELAY_CELLS CLOCK_BALANCE_LEAF_CELLS CLOCK_PAIR_WINDOW CLOCK_BALANCE_ROUNDS CTS_MAX_SKEW CTS_MAX_SINK_SLEW CTS_TREE_ARGS CLOCK_WIRE_LAYER HOLD_SLACK_MARGIN \
                  SETUP_SLACK_MARGIN MEMORY_CLOCK_LEVEL CFG_CLOCK_DELAY_CELL CFG_CLOCK_BALANCE SLVT_CELLS SLVT_STAGES SLVT_SLACK_MARGIN SLVT_REPAIR_ARGS
ROUTE_SETTINGS := MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER ROUTE_ADJUSTMENT HOLD_SLACK_MARGIN SETUP_SLACK_MARGIN \
                  SLVT_CELLS SLVT_STAGES SLVT_SLACK_MARGIN SLVT_REPAIR_ARGS

$(STAMPS)/cts: $(BUILD_DIR)/place.odb flow/setup.tcl tools/tools.mk flow/cts.tcl flow/clock_structure.tcl flow/scan.tcl flow/report.tcl flow/report_stage.tcl flow/spares.tcl $(SDC_FILES) FORCE
	$(call stamp,$(CTS_SETTINGS))

$(BUILD_DIR)/cts.odb: $(STAMPS)/cts
	$(call layout_stage,cts,ODB_IN=$(BUILD_DIR)/place.odb,CLOCK_TREE_BUILT=1)

cts: $(BUILD_DIR)/cts.odb

$(STAMPS)/route: $(BUILD_DIR)/cts.odb flow/setup.tcl tools/tools.mk flow/route.tcl flow/report.tcl flow/report_stage.tcl flow/spares.tcl $(SDC_FILES) FORCE
	$(call stamp,$(ROUTE_SETTINGS))

$(BUILD_DIR)/route.odb: $(STAMPS)/route
	$(call layout_stage,route,CLOCK_TREE_BUILT=1 ODB_IN=$(BUILD_DIR)/cts.odb,CLOCK_TREE_BUILT=1 SPEF_IN=$(BUILD_DIR)/route_%s.spef)

route: $(BUILD_DIR)/route.odb

# The ECO stage mends the hold of input port paths on the routed database
# (flow/eco.tcl). It runs only when asked for (make ECO=1, or a build's own
# file), and the final stage then starts from its database.
ECO ?= 0
ROUTED := $(if $(filter 1,$(ECO)),eco,route)

$(STAMPS)/eco: $(BUILD_DIR)/route.odb flow/setup.tcl tools/tools.mk flow/eco.tcl flow/clock_structure.tcl flow/report.tcl flow/report_stage.tcl flow/spares.tcl $(SDC_FILES) FORCE
	$(call stamp,$(ROUTE_SETTINGS) ECO_HOLD_CELL ECO_HOLD_STEPS ECO_PORT_SPREAD_MARGIN CLOCK_PORT_SPREAD CLOCK_LEAF_CELLS)

$(BUILD_DIR)/eco.odb: $(STAMPS)/eco
	$(call layout_stage,eco,CLOCK_TREE_BUILT=1 ODB_IN=$(BUILD_DIR)/route.odb SPEF_IN=$(BUILD_DIR)/route_%s.spef,CLOCK_TREE_BUILT=1 SPEF_IN=$(BUILD_DIR)/eco_%s.spef)

eco: $(BUILD_DIR)/eco.odb

$(STAMPS)/final: $(BUILD_DIR)/$(ROUTED).odb flow/setup.tcl tools/tools.mk flow/final.tcl flow/report.tcl flow/report_stage.tcl flow/spares.tcl FORCE
	$(call stamp,FILL_CELLS ROUTED LEAKAGE_SLACK)

# A functional ECO revision makes its final database from the base's instead.
ifeq ($(FUNCTIONAL_ECO),)
$(BUILD_DIR)/final.odb: $(STAMPS)/final
	$(call layout_stage,final,CLOCK_TREE_BUILT=1 ODB_IN=$(BUILD_DIR)/$(ROUTED).odb,CLOCK_TREE_BUILT=1 SPEF_IN=$(FINAL_DIR)/$(DESIGN_NAME)_%s.spef)
endif

final: $(BUILD_DIR)/final.odb

# ==============================================================================
# hand-off views
# ==============================================================================
# GDS, abstract, a timing view for each corner, netlist, SPEF and the
# constraints of each mode all lie in the final folder, where
# the sign-off configuration finds them. The text views are committed under
# handoff/ (a speed grade's under a folder of its own there).
FINAL_DIR  := $(BUILD_DIR)/final
GDS_FILE   := $(FINAL_DIR)/$(DESIGN_NAME).gds
VIEW_MODES := func shift
TEXT_VIEWS := $(DESIGN_NAME).lef $(foreach corner,$(CORNERS),$(DESIGN_NAME)_$(corner).lib) \
              $(foreach mode,$(VIEW_MODES),$(DESIGN_NAME)_$(mode).sdc)
VIEWS      := $(addprefix $(FINAL_DIR)/,$(TEXT_VIEWS))

$(STAMPS)/gds: $(BUILD_DIR)/final.odb flow/stream_gds.py FORCE
	$(call stamp,KLAYOUT_TECH CELL_GDS GDS_ALLOW_EMPTY)

$(GDS_FILE): $(STAMPS)/gds
	$(STREAM) -rd def_file=$(FINAL_DIR)/$(DESIGN_NAME).def -rd gds_out=$@ -rd tech_file=$(KLAYOUT_TECH) \
	  -rd lef_files="$(TECH_LEF) $(SC_LEF) $(MACRO_LEF)" -rd gds_files="$(CELL_GDS)" \
	  -rd allow_empty='$(GDS_ALLOW_EMPTY)' 2>&1 | tee $(LOGS)/gds.log | tail -1

gds: $(GDS_FILE)

# Each timing view is written in a session with its corner alone, because
# with both loaded the fast view would take the slow clock-to-output times.
# The constraints of each mode are written out in full, so that the parent
# needs none of the procedures that the source constraints load. The tool's
# banner line gives way to the project's, so that a view depends on the
# design alone.
$(STAMPS)/views: $(BUILD_DIR)/final.odb flow/setup.tcl flow/views.tcl $(VIEW_SDC_FILES) \
                 $(foreach mode,$(VIEW_MODES),$(call mode_sdc,$(mode))) FORCE
	$(call stamp,CORNERS VIEW_MODES)

$(VIEWS) &: $(STAMPS)/views
	$(foreach corner,$(CORNERS),CORNERS=$(corner) SDC_FILE=$(VIEW_SDC) CLOCK_TREE_BUILT=1 ODB_IN=$(BUILD_DIR)/final.odb \
	  $(if $(filter $(firstword $(CORNERS)),$(corner)),WRITE_ABSTRACT=1) \
	  $(LAYOUT) flow/views.tcl > $(LOGS)/views_$(corner).log 2>&1 &&) true
	$(foreach mode,$(VIEW_MODES),CORNERS=$(firstword $(CORNERS)) SDC_FILE=$(call mode_sdc,$(mode)) \
	  CLOCK_TREE_BUILT=1 ODB_IN=$(BUILD_DIR)/final.odb WRITE_SDC=$(FINAL_DIR)/$(DESIGN_NAME)_$(mode).sdc \
	  $(LAYOUT) flow/views.tcl > $(LOGS)/views_$(mode).log 2>&1 &&) true
	@grep -hE '^\[ERROR|^Error' $(LOGS)/views_*.log || true
	@for view in $(VIEWS); do \
	  case $$view in *.lib) banner='/* generated by make views from the routed database */' ;; \
	                 *) banner='# generated by make views from the routed database' ;; esac; \
	  sed -i "1s|^.*generated-by.*$$|$$banner|" $$view; \
	done

views: $(VIEWS)

handoff: $(GDS_FILE) $(VIEWS)

# The committed text views and the scan chain list are refreshed from the
# last build, and sign-off compares them with those that each run builds.
handoff-update: $(VIEWS)
	mkdir -p $(HANDOFF_DIR)
	cp $(VIEWS) $(HANDOFF_DIR)/
	cp $(BUILD_DIR)/scan_chains.txt $(HANDOFF_DIR)/$(DESIGN_NAME)_scan_chains.txt
	cp $(FINAL_DIR)/$(DESIGN_NAME)_spares.txt $(HANDOFF_DIR)/$(DESIGN_NAME)_spares.txt

# ==============================================================================
# checks
# ==============================================================================
# The floorplan check reads the placed database and the flow's settings, and
# the bad case in tests/cases must fail it.
CHECK_FLOORPLAN = $(LAYOUT) scripts/check_floorplan.tcl

check-floorplan: $(BUILD_DIR)/place.odb
	CHECK_DB=$< $(CHECK_FLOORPLAN) | tee $(LOGS)/check_floorplan.log | grep -E '^(ok|FAIL|check)'

# Each planted fault of the bad case must show as a failure of its own.
BAD_DB := $(BUILD_DIR)/floorplan_bad.odb

check-floorplan-bad: $(BUILD_DIR)/place.odb
	CHECK_GOOD_DB=$< CHECK_CHAINS=$(BUILD_DIR)/scan_chains_placed.txt CHECK_DB=$(BAD_DB) \
	  $(LAYOUT) tests/cases/floorplan_bad.tcl > $(LOGS)/floorplan_bad.log 2>&1
	! CHECK_DB=$(BAD_DB) $(CHECK_FLOORPLAN) > $(LOGS)/check_floorplan_bad.log 2>&1
	@grep -E '^FAIL' $(LOGS)/check_floorplan_bad.log
	@grep -q 'queue.*pin edge faces away' $(LOGS)/check_floorplan_bad.log
	@grep -q 'pin vrd_valid .* wanted south' $(LOGS)/check_floorplan_bad.log
	@grep -q 'row pieces shorter' $(LOGS)/check_floorplan_bad.log
	@grep -q 'spread 12, over' $(LOGS)/check_floorplan_bad.log

# The placed design against an abstract one site wider than the frozen one.
check-floorplan-bad-outline: $(BUILD_DIR)/place.odb
	LEF_IN=$(FROZEN_LEF) LEF_OUT=$(BUILD_DIR)/frozen_wider.lef GROW_BY=0.054 tclsh tests/cases/resize_lef.tcl > /dev/null
	! CHECK_DB=$< FROZEN_LEF=$(BUILD_DIR)/frozen_wider.lef $(CHECK_FLOORPLAN) > $(LOGS)/check_floorplan_outline.log 2>&1
	@grep -m1 'differs from the frozen abstract' $(LOGS)/check_floorplan_outline.log | cut -c1-160

early: $(BUILD_DIR)/place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/place.def \
	  --out build/signoff/$(SIGNOFF_NAME).early

EQUIV_DIR := $(BUILD_DIR)/equivalence

equivalence: $(BUILD_DIR)/place.odb
	EQUIV_DIR=$(EQUIV_DIR) EQUIV_DB=$< EQUIV_STAGES=$(BUILD_DIR)/synth/hints LIB_FILES="$(SS_CORNER_LIBS)" \
	  RTL_FILES="$(RTL_FILES)" THREADS=$(THREADS) \
	  $(EQUIV_RUN) 2>&1 | tee $(LOGS)/equivalence.log | tail -3

ci-flow: place check-floorplan check-floorplan-bad check-floorplan-bad-outline early equivalence

# The 1 GHz grade through placement, its early sign-off and equivalence
ci-flow-1ghz:
	$(MAKE) GRADE=1ghz place check-floorplan early equivalence

# The four-lane derivative through placement, its early sign-off and equivalence
ci-flow-4lane:
	$(MAKE) DERIVATIVE=4lane BENCH_CHECKS=lock,design,bench bench
	$(MAKE) DERIVATIVE=4lane place check-floorplan early equivalence

model-test:
	python3 model/test_model.py

BENCH_CHECKS ?= lock,design,bench,coverage,mutants

bench:
	signoff run $(SIGNOFF_CONFIG) --only $(BENCH_CHECKS) -j 6 \
	  --out build/signoff/$(SIGNOFF_NAME).bench

# The release, the 1 GHz grade and the four-lane derivative run side by side,
# each layout on a third of the cores. The release also runs coverage and
# mutants, and the derivative the bench at four lanes.
CI_THREADS := 5

ci: model-test docs-check docs-check-bad pin-table-bad lef-compare-bad lef-compare-pins-bad port-margins-bad check-bad-xcheck-4lane
	$(MAKE) -j 4 --output-sync=recurse THREADS=$(CI_THREADS) ci-release ci-flow-1ghz ci-flow-4lane

ci-release:
	$(MAKE) bench
	$(MAKE) ci-flow

# ==============================================================================
# sign-off
# ==============================================================================
# The whole sign-off rebuilds from an empty build folder and then runs the
# project's own checks. Their make include is required, so that a missing
# file stops make instead of skipping the checks.
SIGNOFF_JOBS  := 8
SIGNOFF_FLAGS ?=
CHECKS_MK     ?= scripts/checks.mk

include $(CHECKS_MK)
include scripts/docs.mk
include scripts/formal.mk
include scripts/handoff.mk
include scripts/reports.mk
include scripts/rtl_compare.mk

signoff-run:
	rm -rf $(BUILD_DIR)
	$(MAKE) handoff
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff: signoff-run checks

# The 1 GHz grade's whole sign-off, in its own build folder
signoff-1ghz:
	$(MAKE) GRADE=1ghz signoff

# The four-lane derivative's whole sign-off, in its own build folder
signoff-4lane:
	$(MAKE) DERIVATIVE=4lane signoff

quick-signoff: $(BUILD_DIR)/final.odb
	signoff run $(SIGNOFF_CONFIG) --only slack,electrical,clocks -j $(SIGNOFF_JOBS) \
	  --out build/signoff/$(SIGNOFF_NAME).quick

clean:
	rm -rf $(BUILD_DIR)
