# ------------------------------------------------------------------------------
# handoff.mk : pin table, parent and abstract checks of the views
# ------------------------------------------------------------------------------
include tools/checks.mk

BUILD_DIR   ?= build/fpc
FINAL_DIR    = $(BUILD_DIR)/final
HANDOFF_OUT ?= $(BUILD_DIR)/handoff

.PHONY: pin-table pin-table-bad parent-check parent-check-bad lef-compare lef-compare-bad port-margins port-margins-bad

# ==============================================================================
# pin table
# ==============================================================================
DEF       ?= $(FINAL_DIR)/$(DESIGN_NAME).def
PIN_TABLE ?= doc/pin_table.rst

pin-table:
	python3 scripts/pin_table.py $(DEF) $(PIN_TABLE) --lef $(FINAL_DIR)/$(DESIGN_NAME).lef

# A DEF without a PINS section must stop the script before it writes a table.
pin-table-bad:
	@mkdir -p $(HANDOFF_OUT)/bad
	@rm -f $(HANDOFF_OUT)/bad/pin_table.rst
	@if python3 scripts/pin_table.py tests/cases/pin_table_bad.def $(HANDOFF_OUT)/bad/pin_table.rst \
	    > $(HANDOFF_OUT)/bad/pin_table.log 2>&1; then \
	  echo "FAIL pin-table-bad: the table was written from a DEF without pins"; exit 1; \
	elif [ -e $(HANDOFF_OUT)/bad/pin_table.rst ]; then \
	  echo "FAIL pin-table-bad: the script failed but left a table"; exit 1; \
	elif grep -q 'no PINS section' $(HANDOFF_OUT)/bad/pin_table.log; then \
	  echo "ok   pin-table fails on its bad input: $$(cat $(HANDOFF_OUT)/bad/pin_table.log)"; \
	else \
	  echo "FAIL pin-table-bad: failed without 'no PINS section', see $(HANDOFF_OUT)/bad/pin_table.log"; exit 1; \
	fi

# ==============================================================================
# parent checks
# ==============================================================================
# The timing view of each corner is read in a session of its own, and the
# abstract is compared with the routed DEF in a third. The functional
# constraints carry the mode in their name where the views are written per
# mode.
BLOCK_SDC    = $(firstword $(wildcard $(FINAL_DIR)/$(DESIGN_NAME)_func.sdc) $(FINAL_DIR)/$(DESIGN_NAME).sdc)
# The block's mean register arrival by clock and corner, in ps, from the
# sign-off of each build (doc/integration.rst, section 17).
PARENT_INSERTION_fpc_ss       := clk 297.9 cfg_clk 311.8
PARENT_INSERTION_fpc_ff       := clk 163.9 cfg_clk 157.9
PARENT_INSERTION_fpc_1ghz_ss  := clk 288.8 cfg_clk 311.3
PARENT_INSERTION_fpc_1ghz_ff  := clk 158.0 cfg_clk 157.7
PARENT_INSERTION_fpc_4lane_ss := clk 333.3 cfg_clk 353.0
PARENT_INSERTION_fpc_4lane_ff := clk 181.8 cfg_clk 178.1

PARENT_VIEWS = DESIGN_NAME=$(DESIGN_NAME) PARENT_OUT=$(HANDOFF_OUT) \
               BLOCK_LEF=$(FINAL_DIR)/$(DESIGN_NAME).lef BLOCK_DEF=$(FINAL_DIR)/$(DESIGN_NAME).def \
               BLOCK_SDC=$(BLOCK_SDC)

define parent_session
	$(1) $(CHECK_LAYOUT) scripts/parent_check.tcl > $(2) 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|NOTE|clock|ports|  )' $(2) \
	  || echo "FAIL parent_check: not run, see $(2)"; exit $$status
endef

parent-check:
	@mkdir -p $(HANDOFF_OUT)
	@failed=""; \
	for corner in $(CORNERS); do \
	  ( $(call parent_session,PARENT_PART=ports CORNER=$$corner BLOCK_LIB=$(FINAL_DIR)/$(DESIGN_NAME)_$$corner.lib \
	      PARENT_INSERTION="$$(if [ $$corner = ss ]; then echo '$(PARENT_INSERTION_$(SIGNOFF_NAME)_ss)'; \
	        else echo '$(PARENT_INSERTION_$(SIGNOFF_NAME)_ff)'; fi)" \
	      $(PARENT_VIEWS),$(HANDOFF_OUT)/parent_check_$$corner.log) ) || failed="$$failed $$corner"; \
	done; \
	( $(call parent_session,PARENT_PART=abstract $(PARENT_VIEWS),$(HANDOFF_OUT)/parent_check_abstract.log) ) \
	  || failed="$$failed abstract"; \
	if [ -n "$$failed" ]; then echo "parent-check: failed:$$failed"; exit 1; fi; \
	echo "parent-check: $(words $(CORNERS)) corners and the abstract passed"

# A given insertion outside the view's clock tree paths must stop the ports
# session of that corner.
parent-check-bad-insertion:
	@mkdir -p $(HANDOFF_OUT)/bad
	@if $(MAKE) --no-print-directory parent-check HANDOFF_OUT=$(HANDOFF_OUT)/bad \
	    PARENT_INSERTION_$(SIGNOFF_NAME)_ss="clk 900.0 cfg_clk 72.6" > $(HANDOFF_OUT)/bad/insertion.log 2>&1; then \
	  echo "FAIL parent-check-bad-insertion: the check passed"; exit 1; \
	elif grep -q 'lies outside the view' $(HANDOFF_OUT)/bad/parent_check_ss.log; then \
	  echo "ok   parent-check fails on its bad input: $$(grep -m1 'lies outside' $(HANDOFF_OUT)/bad/parent_check_ss.log)"; \
	else \
	  echo "FAIL parent-check-bad-insertion: failed for another reason, see $(HANDOFF_OUT)/bad"; exit 1; \
	fi

# A copy of the abstract with one pin moved along its edge must fail the
# comparison with that pin named.
BAD_PIN := vrd_valid

parent-check-bad:
	@mkdir -p $(HANDOFF_OUT)/bad
	@LEF_IN=$(FINAL_DIR)/$(DESIGN_NAME).lef LEF_OUT=$(HANDOFF_OUT)/bad/$(DESIGN_NAME).lef \
	  MOVE_PIN=$(BAD_PIN) MOVE_BY=0.192 tclsh tests/cases/move_lef_pin.tcl
	@if PARENT_PART=abstract $(PARENT_VIEWS) BLOCK_LEF=$(HANDOFF_OUT)/bad/$(DESIGN_NAME).lef \
	    PARENT_OUT=$(HANDOFF_OUT)/bad $(CHECK_LAYOUT) scripts/parent_check.tcl \
	    > $(HANDOFF_OUT)/bad/parent_check.log 2>&1; then \
	  echo "FAIL parent-check-bad: the moved pin passed"; exit 1; \
	elif grep -q '^FAIL pin $(BAD_PIN): LEF only' $(HANDOFF_OUT)/bad/parent_check.log; then \
	  echo "ok   parent-check fails on its bad input: $$(grep -m1 '^FAIL pin $(BAD_PIN)' $(HANDOFF_OUT)/bad/parent_check.log)"; \
	else \
	  echo "FAIL parent-check-bad: failed without naming $(BAD_PIN), see $(HANDOFF_OUT)/bad/parent_check.log"; exit 1; \
	fi

# ==============================================================================
# port margin tables
# ==============================================================================
# The tables of doc/integration.rst, sections 7.1, 11.3 and 12.4, are written
# from the parent check logs of all three builds.
INTEGRATION_DOC      ?= doc/integration.rst
MARGINS_RELEASE      ?= build/fpc/handoff
MARGINS_GRADE        ?= build/fpc_1ghz/handoff
MARGINS_DERIVATIVE   ?= build/fpc_4lane/handoff
MARGINS_BAD_CASE     := tests/cases/port_margins_bad

port-margins:
	@python3 scripts/port_margins.py $(INTEGRATION_DOC) $(MARGINS_RELEASE) $(MARGINS_GRADE) $(MARGINS_DERIVATIVE)

# A log with a port row cut short must stop the script before it writes the
# copy of the document.
port-margins-bad:
	@mkdir -p $(HANDOFF_OUT)/bad
	@cp $(INTEGRATION_DOC) $(HANDOFF_OUT)/bad/integration.rst
	@if python3 scripts/port_margins.py $(HANDOFF_OUT)/bad/integration.rst $(MARGINS_BAD_CASE) \
	    $(MARGINS_BAD_CASE) $(MARGINS_BAD_CASE) > $(HANDOFF_OUT)/bad/port_margins.log 2>&1; then \
	  echo "FAIL port-margins-bad: the tables were written from a cut row"; exit 1; \
	elif ! cmp -s $(INTEGRATION_DOC) $(HANDOFF_OUT)/bad/integration.rst; then \
	  echo "FAIL port-margins-bad: the script failed but changed the document"; exit 1; \
	elif grep -q 'unparsed line in the port table' $(HANDOFF_OUT)/bad/port_margins.log; then \
	  echo "ok   port-margins fails on its bad input: $$(cat $(HANDOFF_OUT)/bad/port_margins.log)"; \
	else \
	  echo "FAIL port-margins-bad: failed without 'unparsed line', see $(HANDOFF_OUT)/bad/port_margins.log"; exit 1; \
	fi

# ==============================================================================
# abstract comparison
# ==============================================================================
# A speed grade must fit the release's place in the parent, so its abstract is
# compared with the release's committed one, never with its own handoff/1ghz.
LEF_REFERENCE ?= handoff/$(DESIGN_NAME).lef
LEF_BAD_DIR    = $(HANDOFF_OUT)/bad

lef-compare:
	@mkdir -p $(HANDOFF_OUT)
	@python3 scripts/compare_lef.py $(LEF_REFERENCE) $(FINAL_DIR)/$(DESIGN_NAME).lef | tee $(HANDOFF_OUT)/lef_compare.log

# Each bad copy of the reference must fail with the fault named: one pin
# moved, the outline widened by one site and the file cut off inside a pin.
define lef_compare_case
	@if python3 scripts/compare_lef.py $(LEF_REFERENCE) $(LEF_BAD_DIR)/$(DESIGN_NAME)_$(1).lef \
	    > $(LEF_BAD_DIR)/lef_compare_$(1).log 2>&1; then \
	  echo "FAIL lef-compare-bad: the $(1) copy passed"; exit 1; \
	elif grep -q '$(2)' $(LEF_BAD_DIR)/lef_compare_$(1).log; then \
	  echo "ok   lef-compare fails on its bad input: $$(grep -m1 '$(2)' $(LEF_BAD_DIR)/lef_compare_$(1).log)"; \
	else \
	  echo "FAIL lef-compare-bad: the $(1) copy failed without '$(2)', see $(LEF_BAD_DIR)/lef_compare_$(1).log"; exit 1; \
	fi
endef

lef-compare-bad:
	@mkdir -p $(LEF_BAD_DIR)
	@LEF_IN=$(LEF_REFERENCE) LEF_OUT=$(LEF_BAD_DIR)/$(DESIGN_NAME)_moved.lef \
	  MOVE_PIN=$(BAD_PIN) MOVE_BY=0.192 tclsh tests/cases/move_lef_pin.tcl > /dev/null
	@LEF_IN=$(LEF_REFERENCE) LEF_OUT=$(LEF_BAD_DIR)/$(DESIGN_NAME)_resized.lef \
	  GROW_BY=0.054 tclsh tests/cases/resize_lef.tcl > /dev/null
	@sed '/^  END $(BAD_PIN)$$/,$$d' $(LEF_REFERENCE) > $(LEF_BAD_DIR)/$(DESIGN_NAME)_truncated.lef
	$(call lef_compare_case,moved,^FAIL pin $(BAD_PIN): .* only in candidate)
	$(call lef_compare_case,resized,^FAIL size: )
	$(call lef_compare_case,truncated,cut short)

# ==============================================================================
# signal pin comparison
# ==============================================================================
# A derivative of another width keeps the reference's height and signal pins,
# while its width, supply straps and obstructions may differ and are noted.
.PHONY: lef-compare-pins lef-compare-pins-bad

lef-compare-pins:
	@mkdir -p $(HANDOFF_OUT)
	@python3 scripts/compare_lef.py --signal-pins $(LEF_REFERENCE) $(FINAL_DIR)/$(DESIGN_NAME).lef \
	  | tee $(HANDOFF_OUT)/lef_compare_pins.log

define lef_compare_pins_case
	@if python3 scripts/compare_lef.py --signal-pins $(LEF_REFERENCE) $(LEF_BAD_DIR)/$(DESIGN_NAME)_pins_$(1).lef \
	    > $(LEF_BAD_DIR)/lef_compare_pins_$(1).log 2>&1; then \
	  echo "FAIL lef-compare-pins-bad: the $(1) copy passed"; exit 1; \
	elif grep -q '$(2)' $(LEF_BAD_DIR)/lef_compare_pins_$(1).log; then \
	  echo "ok   lef-compare-pins fails on its bad input: $$(grep -m1 '$(2)' $(LEF_BAD_DIR)/lef_compare_pins_$(1).log)"; \
	else \
	  echo "FAIL lef-compare-pins-bad: the $(1) copy failed without '$(2)', see $(LEF_BAD_DIR)/lef_compare_pins_$(1).log"; exit 1; \
	fi
endef

define lef_compare_pins_pass
	@if ! python3 scripts/compare_lef.py --signal-pins $(LEF_REFERENCE) $(LEF_BAD_DIR)/$(DESIGN_NAME)_pins_$(1).lef \
	    > $(LEF_BAD_DIR)/lef_compare_pins_$(1).log 2>&1; then \
	  echo "FAIL lef-compare-pins-bad: the $(1) copy failed, see $(LEF_BAD_DIR)/lef_compare_pins_$(1).log"; exit 1; \
	elif grep -q '$(2)' $(LEF_BAD_DIR)/lef_compare_pins_$(1).log; then \
	  echo "ok   lef-compare-pins passes its $(1) copy: $$(grep -m1 '$(2)' $(LEF_BAD_DIR)/lef_compare_pins_$(1).log)"; \
	else \
	  echo "FAIL lef-compare-pins-bad: the $(1) copy passed without '$(2)', see $(LEF_BAD_DIR)/lef_compare_pins_$(1).log"; exit 1; \
	fi
endef

# The copy widened by one site must pass with the width noted. One pin moved,
# the outline raised by one row (0.27 um) and the file cut off inside a pin
# must fail with the fault named.
lef-compare-pins-bad:
	@mkdir -p $(LEF_BAD_DIR)
	@LEF_IN=$(LEF_REFERENCE) LEF_OUT=$(LEF_BAD_DIR)/$(DESIGN_NAME)_pins_moved.lef \
	  MOVE_PIN=$(BAD_PIN) MOVE_BY=0.192 tclsh tests/cases/move_lef_pin.tcl > /dev/null
	@LEF_IN=$(LEF_REFERENCE) LEF_OUT=$(LEF_BAD_DIR)/$(DESIGN_NAME)_pins_resized.lef \
	  GROW_BY=0.054 tclsh tests/cases/resize_lef.tcl > /dev/null
	@awk '$$1 == "SIZE" { $$4 += 0.27; $$0 = "  " $$0 } { print }' $(LEF_REFERENCE) \
	  > $(LEF_BAD_DIR)/$(DESIGN_NAME)_pins_taller.lef
	@sed '/^  END $(BAD_PIN)$$/,$$d' $(LEF_REFERENCE) > $(LEF_BAD_DIR)/$(DESIGN_NAME)_pins_truncated.lef
	$(call lef_compare_pins_pass,resized,^NOTE lef-compare-pins: differs as expected: width )
	$(call lef_compare_pins_case,moved,^FAIL pin $(BAD_PIN): .* only in candidate)
	$(call lef_compare_pins_case,taller,^FAIL height: )
	$(call lef_compare_pins_case,truncated,cut short)
