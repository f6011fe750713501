# ------------------------------------------------------------------------------
# reports.mk : path classes, threshold voltages, congestion, accumulate paths
# ------------------------------------------------------------------------------
ifeq ($(origin CHECK_LAYOUT),undefined)
include tools/checks.mk
endif

BUILD_DIR ?= build/fpc

.PHONY: path-report vt-report congestion-report accumulate-report accumulate-report-bad queue-peak view-sums \
        leakage-report power-units tree-power tree-levels tree-levels-bad tree-levels-bad-port tree-levels-bad-skew \
        hold-classes hold-classes-bad chain-report chain-report-bad memory-lead memory-lead-bad idle-tree-power \
        idle-tree-power-bad

# ==============================================================================
# inputs
# ==============================================================================
REPORT_DIR  = $(BUILD_DIR)/reports
REPORT_DB   = $(BUILD_DIR)/final.odb
REPORT_SPEF = $(BUILD_DIR)/final/$(DESIGN_NAME)_$(CORNER).spef

# ==============================================================================
# path classes
# ==============================================================================
# One corner a session, because with both loaded the fast view takes the slow
# clock-to-output times.
CORNER    ?= ss
MODE      ?= func
PATHS_DIR ?= $(REPORT_DIR)/paths
PATHS_OUT  = $(PATHS_DIR)/$(MODE)_$(CORNER)

path-report:
	@test "$(CORNER)" = ss -o "$(CORNER)" = ff || { echo "FAIL report_paths: CORNER is ss or ff, not $(CORNER)"; exit 1; }
	@mkdir -p $(PATHS_OUT)
	@ODB_IN=$(REPORT_DB) SPEF_IN=$(REPORT_SPEF) SDC_FILE=$(call mode_sdc,$(MODE)) \
	  CORNER=$(CORNER) MODE=$(MODE) CORNER_LIBS="$(if $(filter ff,$(CORNER)),$(FF_CORNER_LIBS),$(SS_CORNER_LIBS))" \
	  REPORT_OUT=$(PATHS_OUT) $(CHECK_LAYOUT) scripts/report_paths.tcl > $(PATHS_OUT)/report_paths.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL) |^  .* setup ' $(PATHS_OUT)/report_paths.log \
	  || { echo "FAIL report_paths: not run, see $(PATHS_OUT)/report_paths.log"; exit 1; }; exit $$status

# ==============================================================================
# hold buffer classes
# ==============================================================================
# Every hold buffer is counted with the worst hold path through its chain, at
# FF unless HOLD_CORNER=ss.
HOLD_CORNER ?= ff
HOLD_TABLE   = $(REPORT_DIR)/hold_classes_$(HOLD_CORNER).txt
HOLD_BAD_DIR = $(REPORT_DIR)/hold_classes_bad
BAD_HOLD     = tests/cases/checks_bad/hold_unassigned.tcl

define hold_classes
	@test "$(HOLD_CORNER)" = ss -o "$(HOLD_CORNER)" = ff \
	  || { echo "FAIL report_hold_classes: HOLD_CORNER is ss or ff, not $(HOLD_CORNER)"; exit 1; }
	@mkdir -p $(dir $(1))
	@ODB_IN=$(REPORT_DB) SPEF_IN=$(BUILD_DIR)/final/$(DESIGN_NAME)_$(HOLD_CORNER).spef SDC_FILE=$(FUNC_SDC) \
	  CORNER=$(HOLD_CORNER) CORNER_LIBS="$(if $(filter ff,$(HOLD_CORNER)),$(FF_CORNER_LIBS),$(SS_CORNER_LIBS))" \
	  REPORT_FILE=$(1) $(3) $(CHECK_LAYOUT) scripts/report_hold_classes.tcl > $(2) 2>&1
endef

hold-classes:
	$(call hold_classes,$(HOLD_TABLE),$(REPORT_DIR)/hold_classes_$(HOLD_CORNER).log); status=$$?; \
	  grep -E '^(PASS|FAIL) |^  [1-9][a-z]? |^      by unit: ' $(REPORT_DIR)/hold_classes_$(HOLD_CORNER).log \
	  || { echo "FAIL report_hold_classes: not run, see $(REPORT_DIR)/hold_classes_$(HOLD_CORNER).log"; exit 1; }; \
	  test $$status = 0

# The report must refuse a hold buffer that lies on no timed path.
hold-classes-bad:
	$(call hold_classes,$(HOLD_BAD_DIR)/hold_classes_$(HOLD_CORNER).txt,$(HOLD_BAD_DIR)/hold_classes.log,EXTRA_TCL=$(BAD_HOLD)) \
	  && { echo "FAIL hold-classes-bad: the report passed its bad input"; exit 1; }; \
	  if grep -q '^FAIL report_hold_classes: hold_unassigned: no timed hold path' $(HOLD_BAD_DIR)/hold_classes.log \
	    && test ! -e $(HOLD_BAD_DIR)/hold_classes_$(HOLD_CORNER).txt; then \
	    echo "ok   hold classes fail on their bad input: $$(grep -m1 '^FAIL' $(HOLD_BAD_DIR)/hold_classes.log | cut -c1-160)"; \
	  else \
	    echo "FAIL hold-classes-bad: failed for another reason, see $(HOLD_BAD_DIR)/hold_classes.log"; exit 1; \
	  fi

# ==============================================================================
# hold chains between gated banks
# ==============================================================================
# Class 4d of the hold class tables, by pair of gates, at the corner of a
# finished make hold-classes.
HOLD_CHAINS     ?= $(basename $(HOLD_TABLE)).tsv
HOLD_BANKS      ?= $(basename $(HOLD_TABLE))_banks.tsv
HOLD_CHAIN_FILE  = $(REPORT_DIR)/hold_chains_$(HOLD_CORNER).txt
BAD_CHAINS       = tests/cases/checks_bad/hold_chains_cut.tsv

define chain_report
	@python3 scripts/report_hold_chains.py --chains $(1) --banks $(HOLD_BANKS) --corner $(HOLD_CORNER) --out $(2)
endef

chain-report:
	$(call chain_report,$(HOLD_CHAINS),$(HOLD_CHAIN_FILE))

# The report must refuse a chain table whose last line lost two columns.
chain-report-bad:
	@mkdir -p $(REPORT_DIR)/bad
	@rm -f $(REPORT_DIR)/bad/hold_chains.txt
	@log=$(REPORT_DIR)/bad/hold_chains.log; \
	  if python3 scripts/report_hold_chains.py --chains $(BAD_CHAINS) --banks $(HOLD_BANKS) --corner $(HOLD_CORNER) \
	    --out $(REPORT_DIR)/bad/hold_chains.txt > $$log 2>&1; then \
	    echo "FAIL chain-report-bad: the report passed its bad input"; exit 1; \
	  elif grep -q '^FAIL report_hold_chains: unparsed line 3 of ' $$log && test ! -e $(REPORT_DIR)/bad/hold_chains.txt; then \
	    echo "ok   chain report fails on its bad input: $$(grep -m1 '^FAIL' $$log | cut -c1-160)"; \
	  else \
	    echo "FAIL chain-report-bad: failed for another reason, see $$log"; exit 1; \
	  fi

# ==============================================================================
# SRAM clock lead
# ==============================================================================
# The clock arrival of each SRAM against its writers', and the terms of hold
# at its input pins, at one corner.
MEMORY_LEAD = $(REPORT_DIR)/memory_lead_$(CORNER).txt
BAD_MEMORY  = tests/cases/checks_bad/memory_clock_open.tcl

define memory_lead
	@test "$(CORNER)" = ss -o "$(CORNER)" = ff || { echo "FAIL report_memory_lead: CORNER is ss or ff, not $(CORNER)"; exit 1; }
	@mkdir -p $(dir $(1))
	@rm -f $(1)
	@ODB_IN=$(REPORT_DB) SPEF_IN=$(REPORT_SPEF) SDC_FILE=$(FUNC_SDC) CORNER=$(CORNER) \
	  CORNER_LIBS="$(if $(filter ff,$(CORNER)),$(FF_CORNER_LIBS),$(SS_CORNER_LIBS))" \
	  REPORT_FILE=$(1) $(2) $(CHECK_LAYOUT) scripts/report_memory_lead.tcl > $(basename $(1)).log 2>&1
endef

memory-lead:
	$(call memory_lead,$(MEMORY_LEAD)); status=$$?; \
	  grep -E '^(PASS|FAIL) |^  ' $(basename $(MEMORY_LEAD)).log \
	  || { echo "FAIL report_memory_lead: not run, see $(basename $(MEMORY_LEAD)).log"; exit 1; }; exit $$status

# The report must refuse an SRAM whose clock pin is left open.
memory-lead-bad:
	$(call memory_lead,$(REPORT_DIR)/bad/memory_lead_$(CORNER).txt,EXTRA_TCL=$(BAD_MEMORY)) \
	  && { echo "FAIL memory-lead-bad: the report passed its bad input"; exit 1; }; \
	  log=$(REPORT_DIR)/bad/memory_lead_$(CORNER).log; \
	  if grep -q '^FAIL report_memory_lead: .*/clk: no clock arrival' $$log \
	    && test ! -e $(REPORT_DIR)/bad/memory_lead_$(CORNER).txt; then \
	    echo "ok   memory lead report fails on its bad input: $$(grep -m1 '^FAIL' $$log | cut -c1-160)"; \
	  else \
	    echo "FAIL memory-lead-bad: failed for another reason, see $$log"; exit 1; \
	  fi

# ==============================================================================
# threshold voltages
# ==============================================================================
# Each SLVT cell is counted against the cone of its worst late path at SS.
VT_OUT ?= $(REPORT_DIR)/vt

vt-report:
	@mkdir -p $(VT_OUT)
	@ODB_IN=$(REPORT_DB) SPEF_IN=$(BUILD_DIR)/final/$(DESIGN_NAME)_ss.spef SDC_FILE=$(FUNC_SDC) \
	  CORNER_LIBS="$(SS_CORNER_LIBS)" REPORT_OUT=$(VT_OUT) $(CHECK_LAYOUT) scripts/report_vt.tcl \
	  > $(VT_OUT)/report_vt.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL) |^  ' $(VT_OUT)/report_vt.log \
	  || { echo "FAIL report_vt: not run, see $(VT_OUT)/report_vt.log"; exit 1; }; exit $$status

# ==============================================================================
# leakage
# ==============================================================================
# Sign-off reads power at TT only. The typical libraries are read here alone,
# for the cells that the layout may use.
LEAKAGE_DIR     ?= $(REPORT_DIR)/leakage
LEAKAGE_VT_TAGS  = $(or $(LAYOUT_VT_TAGS),$(VT_TAGS))
TT_CORNER_LIBS   = $(call corner_libs,$(LEAKAGE_VT_TAGS),TT) $(MACRO_LIB_FILES)

define leakage_report
	@rm -f $(LEAKAGE_DIR)/leakage_$(1).txt
	@ODB_IN=$(REPORT_DB) CORNER=$(1) CORNER_LIBS="$(2)" REPORT_FILE=$(LEAKAGE_DIR)/leakage_$(1).txt \
	  $(CHECK_LAYOUT) scripts/report_leakage.tcl > $(LEAKAGE_DIR)/leakage_$(1).log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL) ' $(LEAKAGE_DIR)/leakage_$(1).log; \
	  grep -q '^total ' $(LEAKAGE_DIR)/leakage_$(1).txt 2>/dev/null \
	  || { echo "FAIL report_leakage: not run at $(1), see $(LEAKAGE_DIR)/leakage_$(1).log"; exit 1; }; exit $$status
endef

leakage-report:
	@mkdir -p $(LEAKAGE_DIR)
	$(call leakage_report,ss,$(SS_CORNER_LIBS))
	$(call leakage_report,ff,$(FF_CORNER_LIBS))
	$(call leakage_report,tt,$(TT_CORNER_LIBS))

# ==============================================================================
# power by unit
# ==============================================================================
# The instances of a sign-off power run, summed by unit and class. The final
# netlist gives the clock tree, and the sign-off limits the fixed SRAM figure.
POWER_RUN    ?= build/signoff/$(SIGNOFF_NAME)/power/instances.tsv
POWER_REPORT ?= $(patsubst %/power/instances.tsv,%/report.json,$(POWER_RUN))
NETLIST      ?= $(BUILD_DIR)/final/$(DESIGN_NAME).v
POWER_LIMITS ?= signoff/$(SIGNOFF_NAME).limits.toml
POWER_UNITS  ?= $(REPORT_DIR)/power_units.rst

power-units:
	@mkdir -p $(dir $(POWER_UNITS))
	@python3 scripts/power_units.py --power $(POWER_RUN) --report $(POWER_REPORT) --netlist $(NETLIST) \
	  --liberty $(TT_CORNER_LIBS) --limits $(POWER_LIMITS) --name $(SIGNOFF_NAME) $(POWER_UNITS)

# ==============================================================================
# clock tree power by level
# ==============================================================================
# The tree cells of a sign-off power run, by level from the clock port, apart
# for the free tree and the branches behind clock gates.
TREE_POWER ?= $(REPORT_DIR)/tree_power.txt

tree-power:
	@mkdir -p $(dir $(TREE_POWER))
	@python3 scripts/report_tree_power.py --netlist $(NETLIST) --power $(POWER_RUN) --out $(TREE_POWER)

# ==============================================================================
# idle clock tree power by kind
# ==============================================================================
# The idle check's simulation and power run, then each instance's power from
# its activity, summed over the kinds of tree cell of the clock tree report.
IDLE_TREE_DIR   ?= $(REPORT_DIR)/idle_tree_power
IDLE_INSTANCES   = $(IDLE_TREE_DIR)/instances.tsv
IDLE_TREE_POWER  = $(IDLE_TREE_DIR)/idle_tree_power.txt
BAD_INSTANCES    = tests/cases/checks_bad/idle_instances_cut.tsv

define idle_tree_power
	@python3 scripts/report_tree_power.py --kinds --netlist $(FINAL_NETLIST) --power $(1) $(2) --out $(3)
endef

idle-tree-power:
	@$(MAKE) --no-print-directory idle-power CHECKS_DIR=$(IDLE_TREE_DIR)
	@rm -f $(IDLE_INSTANCES)
	@LIB_FILES="$(TT_CORNER_LIBS)" CHECK_NETLIST=$(FINAL_NETLIST) DESIGN_NAME=$(DESIGN_NAME) CHECK_SDC=$(IDLE_SDC) \
	  CHECK_SPEF=$(FINAL_SPEF) CHECK_ACTIVITY=$(IDLE_TREE_DIR)/idle_power/idle.saif ACTIVITY_SCOPE=fpc_idle_tb/dut \
	  INSTANCES=$(IDLE_INSTANCES) $(CHECK_LAYOUT) scripts/report_idle_instances.tcl > $(IDLE_TREE_DIR)/instances.log 2>&1; \
	  status=$$?; grep -E '^(FAIL )?report_idle_instances' $(IDLE_TREE_DIR)/instances.log \
	  || { echo "FAIL report_idle_instances: not run, see $(IDLE_TREE_DIR)/instances.log"; exit 1; }; \
	  test $$status = 0 && test -s $(IDLE_INSTANCES)
	$(call idle_tree_power,$(IDLE_INSTANCES),--figures $(IDLE_TREE_DIR)/idle_power/figures.txt,$(IDLE_TREE_POWER))

# The report must refuse an instance table whose fourth line lost a column.
idle-tree-power-bad:
	@mkdir -p $(REPORT_DIR)/bad
	@rm -f $(REPORT_DIR)/bad/idle_tree_power.txt
	@log=$(REPORT_DIR)/bad/idle_tree_power.log; \
	  if python3 scripts/report_tree_power.py --kinds --netlist $(FINAL_NETLIST) --power $(BAD_INSTANCES) \
	    --out $(REPORT_DIR)/bad/idle_tree_power.txt > $$log 2>&1; then \
	    echo "FAIL idle-tree-power-bad: the report passed its bad input"; exit 1; \
	  elif grep -q '^FAIL report_tree_power: unparsed line 4 of ' $$log && test ! -e $(REPORT_DIR)/bad/idle_tree_power.txt; then \
	    echo "ok   idle tree power fails on its bad input: $$(grep -m1 '^FAIL' $$log | cut -c1-160)"; \
	  else \
	    echo "FAIL idle-tree-power-bad: failed for another reason, see $$log"; exit 1; \
	  fi

# ==============================================================================
# clock tree by level and mean clock arrival
# ==============================================================================
# The mean register clock arrival of clk at one corner, from the tree's levels,
# its clock gates and its units, set against the sign-off figure.
SIGNOFF_REPORT ?= build/signoff/$(SIGNOFF_NAME)/report.json
TREE_LEVELS     = $(REPORT_DIR)/tree_levels_$(CORNER).txt
BAD_TREE        = tests/cases/checks_bad/tree_unknown_driver.tcl
BAD_TREE_PORT   = tests/cases/checks_bad/port_register_unclocked.tcl
BAD_TREE_SKEW   = tests/cases/checks_bad/signoff_skew_stale.json

define tree_levels
	@test "$(CORNER)" = ss -o "$(CORNER)" = ff || { echo "FAIL report_tree_levels: CORNER is ss or ff, not $(CORNER)"; exit 1; }
	@mkdir -p $(dir $(1))
	@rm -f $(1) $(basename $(1)).tsv
	@ODB_IN=$(REPORT_DB) SPEF_IN=$(REPORT_SPEF) SDC_FILE=$(FUNC_SDC) CORNER=$(CORNER) \
	  CORNER_LIBS="$(if $(filter ff,$(CORNER)),$(FF_CORNER_LIBS),$(SS_CORNER_LIBS))" SIGNOFF_REPORT=$(SIGNOFF_REPORT) \
	  REPORT_FILE=$(1) $(2) $(CHECK_LAYOUT) scripts/report_tree_levels.tcl > $(basename $(1)).log 2>&1
endef

tree-levels:
	$(call tree_levels,$(TREE_LEVELS)); status=$$?; \
	  grep -E '^(PASS|FAIL) |^  ' $(basename $(TREE_LEVELS)).log \
	  || { echo "FAIL report_tree_levels: not run, see $(basename $(TREE_LEVELS)).log"; exit 1; }; exit $$status

# The report must refuse a leaf clock net that a NAND gate drives.
tree-levels-bad:
	$(call tree_levels,$(REPORT_DIR)/bad/tree_levels_$(CORNER).txt,EXTRA_TCL=$(BAD_TREE)) \
	  && { echo "FAIL tree-levels-bad: the report passed its bad input"; exit 1; }; \
	  log=$(REPORT_DIR)/bad/tree_levels_$(CORNER).log; \
	  if grep -q '^FAIL report_tree_levels: clock net .* is driven by .*NAND2' $$log; then \
	    echo "ok   tree report fails on its bad input: $$(grep -m1 '^FAIL' $$log | cut -c1-160)"; \
	  else \
	    echo "FAIL tree-levels-bad: failed for another reason, see $$log"; exit 1; \
	  fi

# The report must refuse a register behind an input port that clk never
# reaches, and write no table.
tree-levels-bad-port:
	$(call tree_levels,$(REPORT_DIR)/bad/tree_levels_port_$(CORNER).txt,EXTRA_TCL=$(BAD_TREE_PORT)) \
	  && { echo "FAIL tree-levels-bad-port: the report passed its bad input"; exit 1; }; \
	  log=$(REPORT_DIR)/bad/tree_levels_port_$(CORNER).log; \
	  if grep -q '^FAIL report_tree_levels: .*input port reaches port_bad_flop/D .*no register of clk' $$log \
	    && test ! -e $(REPORT_DIR)/bad/tree_levels_port_$(CORNER).tsv; then \
	    echo "ok   tree report fails on its port register input: $$(grep -m1 '^FAIL' $$log | cut -c1-160)"; \
	  else \
	    echo "FAIL tree-levels-bad-port: failed for another reason, see $$log"; exit 1; \
	  fi

# The report must refuse a sign-off clock skew that the register spread does
# not reproduce (release 1.5's 59.0 ps against the release build), and write
# no table.
tree-levels-bad-skew:
	$(call tree_levels,$(REPORT_DIR)/bad/tree_levels_skew_$(CORNER).txt,SIGNOFF_REPORT=$(BAD_TREE_SKEW)) \
	  && { echo "FAIL tree-levels-bad-skew: the report passed its bad input"; exit 1; }; \
	  log=$(REPORT_DIR)/bad/tree_levels_skew_$(CORNER).log; \
	  if grep -q "^FAIL report_tree_levels: spread of the clk registers .* differs from sign-off's clock_skew_ns 59.00 ps" $$log \
	    && test ! -e $(REPORT_DIR)/bad/tree_levels_skew_$(CORNER).tsv; then \
	    echo "ok   tree report fails on a stale sign-off skew: $$(grep -m1 '^FAIL' $$log | cut -c1-160)"; \
	  else \
	    echo "FAIL tree-levels-bad-skew: failed for another reason, see $$log"; exit 1; \
	  fi

# ==============================================================================
# routing congestion
# ==============================================================================
# The routed database keeps its guides but not the router's gcell usage, so
# a copy of the clock tree database is global routed again for the usage and
# the heat map. The picture session reads the DEF of the same stage.
CONGESTION_DIR ?= $(REPORT_DIR)/congestion
CORNER_WINDOW  ?= 10

congestion-report:
	@mkdir -p $(CONGESTION_DIR)
	@cp -f $(BUILD_DIR)/cts.odb $(CONGESTION_DIR)/cts.odb && chmod u+w $(CONGESTION_DIR)/cts.odb
	@ODB_IN=$(BUILD_DIR)/route.odb CONGESTION_OUT=$(CONGESTION_DIR) CONGESTION_TAG=route \
	  CORNER_WINDOW=$(CORNER_WINDOW) $(CHECK_LAYOUT) scripts/report_congestion.tcl \
	  > $(CONGESTION_DIR)/route.log 2>&1; status=$$?; grep -E '^(PASS|FAIL|corner|  M)' $(CONGESTION_DIR)/route.log; \
	  test $$status = 0
	@ODB_IN=$(CONGESTION_DIR)/cts.odb GLOBAL_ROUTE=1 CLOCK_TREE_BUILT=1 CONGESTION_OUT=$(CONGESTION_DIR) \
	  CONGESTION_TAG=global_route CORNER_WINDOW=$(CORNER_WINDOW) $(CHECK_LAYOUT) scripts/report_congestion.tcl \
	  > $(CONGESTION_DIR)/global_route.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|corner|  M)|GRT-' $(CONGESTION_DIR)/global_route.log; test $$status = 0
	@QT_QPA_PLATFORM=offscreen DEF_IN=$(BUILD_DIR)/cts.def GCELLS=$(CONGESTION_DIR)/global_route_gcells.tsv \
	  HEATMAP=$(CONGESTION_DIR)/heatmap.csv IMAGE=$(CONGESTION_DIR)/congestion.png \
	  WINDOW="$$(cat $(CONGESTION_DIR)/global_route_view.txt)" CORNER_IMAGE=$(CONGESTION_DIR)/congestion_corner.png \
	  $(PICTURE) -gui scripts/congestion_picture.tcl > $(CONGESTION_DIR)/picture.log 2>&1 \
	  && test -s $(CONGESTION_DIR)/congestion.png && test -s $(CONGESTION_DIR)/congestion_corner.png \
	  || { echo "FAIL congestion picture: see $(CONGESTION_DIR)/picture.log"; exit 1; }
	@echo "congestion pictures in $(CONGESTION_DIR)"

# ==============================================================================
# accumulate path document
# ==============================================================================
# RUN and COMMIT name the sign-off run whose database and SS parasitics the
# document is read from.
RUN            ?= $(notdir $(BUILD_DIR))
COMMIT         ?= $(shell git rev-parse --short HEAD)
ACCUMULATE_DOC ?= doc/accumulate_paths.rst
ACCUMULATE_DIR ?= $(REPORT_DIR)/accumulate
BAD_ACCUMULATE  = tests/cases/checks_bad/accumulate_multicycle.sdc

define accumulate_report
	@mkdir -p $(2)
	@ODB_IN=$(REPORT_DB) SPEF_IN=$(BUILD_DIR)/final/$(DESIGN_NAME)_ss.spef SDC_FILE=$(FUNC_SDC) \
	  CORNER_LIBS="$(SS_CORNER_LIBS)" REPORT_FILE=$(1) REPORT_WORK=$(2) RUN="$(RUN)" COMMIT="$(COMMIT)" $(3) \
	  $(CHECK_LAYOUT) scripts/report_accumulate.tcl > $(2)/report_accumulate.log 2>&1
endef

accumulate-report:
	$(call accumulate_report,$(ACCUMULATE_DOC),$(ACCUMULATE_DIR)); status=$$?; \
	  grep -E '^(PASS|FAIL) ' $(ACCUMULATE_DIR)/report_accumulate.log \
	  || { echo "FAIL report_accumulate: not run, see $(ACCUMULATE_DIR)/report_accumulate.log"; exit 1; }; \
	  test $$status = 0
	@python3 -m docutils --halt=warning --report=warning $(ACCUMULATE_DOC) /dev/null \
	  || { echo "FAIL report_accumulate: $(ACCUMULATE_DOC) does not build cleanly"; exit 1; }

# The document must refuse a two-cycle exception on lane 1's sum register.
accumulate-report-bad:
	@rm -f $(ACCUMULATE_DIR)/bad/accumulate_paths.rst
	$(call accumulate_report,$(ACCUMULATE_DIR)/bad/accumulate_paths.rst,$(ACCUMULATE_DIR)/bad,EXTRA_SDC=$(BAD_ACCUMULATE)) \
	  && { echo "FAIL accumulate-report-bad: the report passed its bad input"; exit 1; }; \
	  if grep -q "touches lane 1's accumulate path" $(ACCUMULATE_DIR)/bad/report_accumulate.log \
	    && test ! -e $(ACCUMULATE_DIR)/bad/accumulate_paths.rst; then \
	    echo "ok   accumulate report fails on its bad input: $$(grep -m1 '^FAIL' $(ACCUMULATE_DIR)/bad/report_accumulate.log | cut -c1-160)"; \
	  else \
	    echo "FAIL accumulate-report-bad: failed for another reason, see $(ACCUMULATE_DIR)/bad/report_accumulate.log"; exit 1; \
	  fi

# ==============================================================================
# queue peak
# ==============================================================================
# The queue peak sequence of the testbench, run on the RTL with a probe bound
# into ingest that prints each lane queue's peak occupancy.
QUEUE_PROBE := tb/probe/fpc_queue_probe.sv

queue-peak:
	@mkdir -p $(REPORT_DIR)
	@$(CHECK_SIMULATE) fpc_tb $(RTL_FILES) sim/fakeram_256x128.v sim/fakeregfile_128x64.v sim/ICGx1_ASAP7_75t_R.v \
	  $(QUEUE_PROBE) tb/fpc_tb_pkg.sv tb/fpc_tb.sv +test=queue_peak > $(REPORT_DIR)/queue_peak.log 2>&1; \
	  status=$$?; grep -E '^probe (queue peak|at)|BENCH (PASS|FAIL)' $(REPORT_DIR)/queue_peak.log \
	  || { echo "FAIL queue-peak: no figure, see $(REPORT_DIR)/queue_peak.log"; exit 1; }; exit $$status

# ==============================================================================
# release checksums
# ==============================================================================
# The table of the release note, from the views of the current build. It
# stops when a committed view differs from the one built.
view-sums:
	python3 scripts/view_sums.py $(BUILD_DIR)/final $(HANDOFF_DIR) "$(RUN)" $(VIEW_SUMS_DOC)
