# ------------------------------------------------------------------------------
# checks.mk : the project's own sign-off checks and their bad inputs
# ------------------------------------------------------------------------------
include tools/checks.mk

CHECKS     := scan-shift xcheck slvt-share utilization accumulate-paths verdict-latency spares idle-power \
              clock-structure
CHECKS_DIR  = $(BUILD_DIR)/checks
BAD_DIR     = $(CHECKS_DIR)/bad
BAD_CASES  := tests/cases/checks_bad

.PHONY: checks checks-bad $(addprefix check-,$(CHECKS)) $(addprefix check-bad-,$(CHECKS)) idle-power

# ==============================================================================
# inputs
# ==============================================================================
# The scan check takes the placed netlist until a final one exists.
FINAL_DIR       = $(BUILD_DIR)/final
FINAL_NETLIST   = $(FINAL_DIR)/$(DESIGN_NAME).v
FINAL_DEF       = $(FINAL_DIR)/$(DESIGN_NAME).def
FINAL_SPEF      = $(FINAL_DIR)/$(DESIGN_NAME)_ss.spef
FINAL_DB        = $(BUILD_DIR)/final.odb
SCAN_NETLIST    = $(firstword $(wildcard $(FINAL_NETLIST)) $(BUILD_DIR)/place.v)
SCAN_CHAIN_LIST = $(BUILD_DIR)/scan_chains.txt

SIM_MODELS      = sim/fakeram_256x128.v sim/fakeregfile_128x64.v sim/ICGx1_ASAP7_75t_R.v
MACRO_MODELS    = sim/fakeram_256x128.v sim/fakeregfile_128x64.v
BENCH_FILES    ?= $(wildcard tb/fpc_tb_pkg.sv) tb/fpc_tb.sv
XCHECK_BENCH    = tb/xcheck/fpc_xcheck_tb.sv
CELL_MODEL_DIR  = $(FLOW_HOME)/platforms/asap7/verilog/stdcell

UTILIZATION_MIN := 50
UTILIZATION_MAX := 60
SIM_TIMEOUT     := 300

# ==============================================================================
# checks
# ==============================================================================
checks:
	@failed=""; \
	for check in $(CHECKS); do \
	  $(MAKE) --no-print-directory check-$$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks: failed:$$failed"; exit 1; fi; \
	echo "checks: all $(words $(CHECKS)) passed"

check-scan-shift:
	@CHECK_NETLIST=$(SCAN_NETLIST) CHECK_CHAINS=$(SCAN_CHAIN_LIST) CHECK_OUT=$(CHECKS_DIR)/scan_shift \
	  CHECK_VERILATOR="verilator -j 4" CELL_MODEL_DIR=$(CELL_MODEL_DIR) MACRO_MODELS="$(MACRO_MODELS)" \
	  LIB_FILES="$(SS_CORNER_LIBS)" \
	  CHECK_TIMEOUT=$(SIM_TIMEOUT) tclsh scripts/checks/scan_shift.tcl

check-xcheck:
	@CHECK_SIMULATE="$(CHECK_SIMULATE)" CHECK_FILES="$(RTL_FILES) $(SIM_MODELS) $(XCHECK_BENCH)" \
	  CHECK_LOG=$(CHECKS_DIR)/xcheck.log CHECK_TIMEOUT=$(SIM_TIMEOUT) tclsh scripts/checks/xcheck.tcl

check-slvt-share:
	@CHECK_NETLIST=$(FINAL_NETLIST) tclsh scripts/checks/slvt_share.tcl

check-utilization:
	@CHECK_DB=$(FINAL_DEF) CHECK_FLOORPLAN="$(CHECK_LAYOUT) scripts/check_floorplan.tcl" \
	  CHECK_LOG=$(CHECKS_DIR)/utilization.log UTILIZATION_MIN=$(UTILIZATION_MIN) UTILIZATION_MAX=$(UTILIZATION_MAX) \
	  tclsh scripts/checks/utilization.tcl

# Every spare that placement inserted is in the final netlist with its cell.
SPARE_SHARE_MAX := 1

check-spares:
	@CHECK_INSERTED=$(BUILD_DIR)/spares_inserted.txt CHECK_NETLIST=$(FINAL_NETLIST) \
	  CHECK_FIGURES=$(BUILD_DIR)/reports/final.figures SPARE_SHARE_MAX=$(SPARE_SHARE_MAX) tclsh scripts/checks/spares.tcl

check-accumulate-paths:
	@mkdir -p $(CHECKS_DIR)
	@ODB_IN=$(FINAL_DB) SPEF_IN=$(FINAL_SPEF) SDC_FILE=$(FUNC_SDC) CHECK_OUT=$(CHECKS_DIR)/accumulate_paths \
	  LIB_FILES="$(SS_CORNER_LIBS)" \
	  $(CHECK_LAYOUT) scripts/checks/accumulate_paths.tcl > $(CHECKS_DIR)/accumulate_paths.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|  lane)' $(CHECKS_DIR)/accumulate_paths.log \
	  || { echo "FAIL accumulate_paths: not run, see $(CHECKS_DIR)/accumulate_paths.log"; exit 1; }; exit $$status

check-verdict-latency:
	@CHECK_SIMULATE="$(CHECK_SIMULATE)" CHECK_FILES="$(RTL_FILES) $(SIM_MODELS) $(BENCH_FILES)" \
	  CHECK_LOG=$(CHECKS_DIR)/verdict_latency.log CHECK_TIMEOUT=$(SIM_TIMEOUT) tclsh scripts/checks/verdict_latency.tcl

# Power of the final netlist at TT while idle, over 2,000 cycles of clk after
# both resets with one CTRL write and no traffic. Cell power is bounded as
# given below, and make idle-power reports it without a bound.
IDLE_BENCH           := scripts/checks/idle_power_tb.sv
IDLE_CYCLES          := 2000
IDLE_UNANNOTATED_MAX := 5
IDLE_SDC              = $(FINAL_DIR)/$(DESIGN_NAME)_func.sdc
IDLE_ACTIVITY        ?=

# The lower of releases 1.5's and 1.6's idle cell power at TT, in mW
IDLE_POWER_MAX_MW_fpc        := 1.74
IDLE_POWER_MAX_MW_fpc_1ghz   := 2.201
IDLE_POWER_MAX_MW_fpc_4lane  := 1.99
IDLE_POWER_MAX_MW            ?= $(strip $(IDLE_POWER_MAX_MW_$(SIGNOFF_NAME)))

define idle_power
	@CHECK_NETLIST=$(FINAL_NETLIST) CHECK_SPEF=$(FINAL_SPEF) CHECK_SDC=$(IDLE_SDC) LIB_FILES="$(TT_CORNER_LIBS)" \
	  CELL_MODEL_DIR=$(CELL_MODEL_DIR) SIM_MODELS="$(SIM_MODELS)" CHECK_BENCH=$(IDLE_BENCH) \
	  CHECK_BUILD="$(call CHECK_GATE_BUILD,fpc_idle_tb)" CHECK_BINARY=$(call CHECK_GATE_BINARY,fpc_idle_tb) \
	  CHECK_RUN_ARGS="$(CHECK_GATE_RUN_ARGS)" CHECK_SESSION="$(CHECK_LAYOUT)" CHECK_OUT=$(CHECKS_DIR)/idle_power \
	  CHECK_TIMEOUT=$(SIM_TIMEOUT) IDLE_CYCLES=$(IDLE_CYCLES) IDLE_UNANNOTATED_MAX=$(IDLE_UNANNOTATED_MAX) \
	  IDLE_POWER_MAX_MW=$(1) IDLE_REPORT_ONLY=$(2) CHECK_ACTIVITY=$(IDLE_ACTIVITY) python3 scripts/checks/idle_power.py
endef

check-idle-power:
	$(call idle_power,$(IDLE_POWER_MAX_MW))

idle-power:
	$(call idle_power,,1)

# The clock stage's database against its structure: gates drive their
# subtrees at the listed sizes, register depth by class, and the clock
# arrival of the port registers at SS against the mean, and the root buffer
# fixed within CLOCK_ROOT_DISTANCE um of the clk pin. Gated banks that hold
# paths join within CLOCK_CHAIN_WINDOW ps of slack at FF must not have the
# capture bank arrive more than CLOCK_CHAIN_SKEW ps after the launch bank at
# FF. The window is the hold margin plus 10 ps (25 ps), so that it takes in
# the paths that hold repair has brought up to the margin.
# A later database of the same build can be given as CLOCK_STRUCTURE_DB.
CLOCK_ROOT_DISTANCE   ?= 5
CLOCK_CHAIN_WINDOW    ?= $(shell expr $(HOLD_SLACK_MARGIN) + 10)
CLOCK_CHAIN_SKEW      ?= 15
CLOCK_STRUCTURE_DB     = $(BUILD_DIR)/cts.odb
CLOCK_STRUCTURE_DIR    = $(BUILD_DIR)/reports/clock_structure
CLOCK_STRUCTURE_EXTRA ?=

.PHONY: check-clock-structure-bad
check-clock-structure:
	@mkdir -p $(CLOCK_STRUCTURE_DIR)
	@ODB_IN=$(CLOCK_STRUCTURE_DB) SDC_FILE=$(SDC_FILE) CORNER_LIBS="$(SS_CORNER_LIBS)" FF_CORNER_LIBS="$(FF_CORNER_LIBS)" \
	  CLOCK_GATE_CELL=$(CLOCK_GATE_CELL) CLOCK_GATE_SIZES="$(CLOCK_GATE_SIZES)" CLOCK_GATE_STEPS="$(CLOCK_GATE_STEPS)" \
	  CLOCK_DEPTH_LIMITS="$(CLOCK_DEPTH_LIMITS)" CLOCK_PORT_SPREAD=$(CLOCK_PORT_SPREAD) \
	  CLOCK_ROOT_DISTANCE=$(CLOCK_ROOT_DISTANCE) CLOCK_CHAIN_WINDOW=$(CLOCK_CHAIN_WINDOW) CLOCK_CHAIN_SKEW=$(CLOCK_CHAIN_SKEW) \
	  EXTRA_TCL="$(CLOCK_STRUCTURE_EXTRA)" $(CHECK_LAYOUT) scripts/check_clock_structure.tcl \
	  > $(CLOCK_STRUCTURE_DIR)/check_clock_structure.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL) |^  ' $(CLOCK_STRUCTURE_DIR)/check_clock_structure.log; \
	  grep -qE '^(PASS|FAIL) check_clock_structure' $(CLOCK_STRUCTURE_DIR)/check_clock_structure.log \
	  || { echo "FAIL check_clock_structure: not run, see $(CLOCK_STRUCTURE_DIR)/check_clock_structure.log"; exit 1; }; \
	  exit $$status

# ==============================================================================
# bad inputs
# ==============================================================================
# Each check runs on its bad input and must fail for the reason given, not
# because it could not run.
define expect_failure
	@mkdir -p $(BAD_DIR)
	@if $(MAKE) --no-print-directory $(1) > $(BAD_DIR)/$(2).log 2>&1; then \
	  echo "FAIL checks-bad: $(2) passed on its bad input"; exit 1; \
	elif grep -q '$(3)' $(BAD_DIR)/$(2).log; then \
	  echo "ok   $(2) fails on its bad input: $$(grep -m1 '^FAIL' $(BAD_DIR)/$(2).log | cut -c1-160)"; \
	else \
	  echo "FAIL checks-bad: $(2) failed without '$(3)', see $(BAD_DIR)/$(2).log"; exit 1; \
	fi
endef

checks-bad:
	@failed=""; \
	for check in $(CHECKS); do \
	  $(MAKE) --no-print-directory check-bad-$$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks-bad: not failed as planned:$$failed"; exit 1; fi; \
	echo "checks-bad: all $(words $(CHECKS)) checks fail on their bad inputs"

check-bad-scan-shift:
	@mkdir -p $(BAD_DIR)
	@NETLIST_IN=$(SCAN_NETLIST) CHAIN_LIST=$(SCAN_CHAIN_LIST) NETLIST_OUT=$(BAD_DIR)/broken_chain.v \
	  tclsh $(BAD_CASES)/break_chain.tcl
	$(call expect_failure,check-scan-shift SCAN_NETLIST=$(BAD_DIR)/broken_chain.v CHECKS_DIR=$(BAD_DIR)/run,scan_shift,chains fail)

check-bad-xcheck:
	@rm -rf $(BAD_DIR)/xcheck && mkdir -p $(BAD_DIR)/xcheck && cp -r rtl $(BAD_DIR)/xcheck/
	@patch -s -d $(BAD_DIR)/xcheck -p1 < $(BAD_CASES)/lane_gate_reset.patch
	$(call expect_failure,check-xcheck RTL_FILES="$(addprefix $(BAD_DIR)/xcheck/,$(RTL_FILES))" CHECKS_DIR=$(BAD_DIR)/run,xcheck,clock gate is not enabled in reset)

# The four-lane derivative, with one extra file that forces the accumulator of
# lane 3 unknown after reset
XCHECK_4LANE_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design_4lane.json"))["files"]))')

.PHONY: check-bad-xcheck-4lane
check-bad-xcheck-4lane:
	$(call expect_failure,check-xcheck RTL_FILES="$(XCHECK_4LANE_FILES)" XCHECK_BENCH="$(XCHECK_BENCH) $(BAD_CASES)/lane3_sum_unknown.sv" CHECKS_DIR=$(BAD_DIR)/run,xcheck_4lane,lane 3: .* unknown after reset)

check-bad-slvt-share:
	$(call expect_failure,check-slvt-share FINAL_NETLIST=$(BAD_CASES)/slvt_heavy.v,slvt_share,are SLVT)

check-bad-utilization:
	@mkdir -p $(BAD_DIR)
	@CHECK_GOOD_DB=$(FINAL_DB) CHECK_BAD_DEF=$(BAD_DIR)/sparse.def \
	  $(CHECK_LAYOUT) $(BAD_CASES)/sparse_layout.tcl > $(BAD_DIR)/sparse_layout.log 2>&1
	@LEF_IN=$(FROZEN_LEF) LEF_OUT=$(BAD_DIR)/frozen_wider.lef GROW_BY=0.054 tclsh tests/cases/resize_lef.tcl > /dev/null
	$(call expect_failure,check-utilization FINAL_DEF=$(BAD_DIR)/sparse.def FROZEN_LEF=$(BAD_DIR)/frozen_wider.lef CHECKS_DIR=$(BAD_DIR)/run,utilization,not the frozen one)

check-bad-accumulate-paths:
	$(call expect_failure,check-accumulate-paths CHECK_EXTRA_SDC=$(BAD_CASES)/accumulate_multicycle.sdc CHECKS_DIR=$(BAD_DIR)/run,accumulate_paths,more than one cycle)

check-bad-verdict-latency:
	@rm -rf $(BAD_DIR)/verdict && mkdir -p $(BAD_DIR)/verdict && cp -r rtl $(BAD_DIR)/verdict/
	@patch -s -d $(BAD_DIR)/verdict -p1 < $(BAD_CASES)/verdict_delay.patch
	$(call expect_failure,check-verdict-latency RTL_FILES="$(addprefix $(BAD_DIR)/verdict/,$(RTL_FILES))" CHECKS_DIR=$(BAD_DIR)/run,verdict_latency,assertion fired)

check-bad-spares:
	@mkdir -p $(BAD_DIR)
	@NETLIST_IN=$(FINAL_NETLIST) INSERTED=$(BUILD_DIR)/spares_inserted.txt NETLIST_OUT=$(BAD_DIR)/spare_removed.v \
	  tclsh $(BAD_CASES)/remove_spare.tcl
	$(call expect_failure,check-spares FINAL_NETLIST=$(BAD_DIR)/spare_removed.v,spares,missing: spare_)

# The clock structure check with a bad input sourced into its session. Other
# gates of the database may fail the lone buffer rule as well, so the log must
# name the buffer that the bad input puts back.
define clock_structure_bad
	@mkdir -p $(CLOCK_STRUCTURE_DIR)/bad
	@if $(MAKE) --no-print-directory check-clock-structure CLOCK_STRUCTURE_EXTRA=$(BAD_CASES)/$(1).tcl \
	    CLOCK_STRUCTURE_DIR=$(CLOCK_STRUCTURE_DIR)/bad/$(1) > $(CLOCK_STRUCTURE_DIR)/bad/$(1).log 2>&1; then \
	  echo "FAIL check-clock-structure-bad: $(1) passed"; exit 1; \
	elif grep '^FAIL check_clock_structure: ' $(CLOCK_STRUCTURE_DIR)/bad/$(1)/check_clock_structure.log | grep -qv ': not run' \
	    && grep -qE '$(2)' $(CLOCK_STRUCTURE_DIR)/bad/$(1)/check_clock_structure.log; then \
	  echo "ok   $(1) fails the clock structure check: $$(grep -m1 -oE '$(2)' $(CLOCK_STRUCTURE_DIR)/bad/$(1)/check_clock_structure.log | cut -c1-160)"; \
	else \
	  echo "FAIL check-clock-structure-bad: $(1) failed without '$(2)', see $(CLOCK_STRUCTURE_DIR)/bad/$(1)/check_clock_structure.log"; exit 1; \
	fi
endef

CLOCK_GATE_BAD_MESSAGE  := ^lone buffer: .* into clock_bad_buffer \(BUFx4_ASAP7_75t_R\)
CLOCK_PORT_BAD_MESSAGE  := port registers beyond [^:]* of the mean: [0-9]+ \([^)]*\)
CLOCK_DELAY_BAD_MESSAGE := ^lone buffer: .* through clkdelay_bad_0 into clock_bad_buffer \(BUFx4_ASAP7_75t_R\)
CLOCK_ROOT_BAD_MESSAGE  := root [^ ]+ is PLACED, not FIRM; root [^ ]+ lies [0-9.]+ um from the clk pin, over [0-9.]+ um
CLOCK_CHAIN_BAD_MESSAGE := bank pairs with the capture bank over [^:]* after the launch bank: [0-9]+ of [0-9]+ \(.* into clock_bad_gate at [0-9.]+ ps

check-clock-structure-bad:
	$(call clock_structure_bad,clock_gate_buffered,$(CLOCK_GATE_BAD_MESSAGE))
	$(call clock_structure_bad,port_register_short_leaf,$(CLOCK_PORT_BAD_MESSAGE))
	$(call clock_structure_bad,clock_delay_hides_buffer,$(CLOCK_DELAY_BAD_MESSAGE))
	$(call clock_structure_bad,clock_root_moved,$(CLOCK_ROOT_BAD_MESSAGE))
	$(call clock_structure_bad,clock_chain_late_capture,$(CLOCK_CHAIN_BAD_MESSAGE))

check-bad-clock-structure: check-clock-structure-bad

# An activity file dumped from the ports, the lane clock gates and the SRAMs
# alone leaves nearly every cell pin without activity.
check-bad-idle-power:
	$(call expect_failure,check-idle-power IDLE_ACTIVITY=$(BAD_CASES)/idle_narrow_dump.saif CHECKS_DIR=$(BAD_DIR)/run,idle_power,cell pins have no activity)
