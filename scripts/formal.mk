# ------------------------------------------------------------------------------
# formal.mk : formal proofs of surviving mutants
# ------------------------------------------------------------------------------
BUILD_DIR ?= build/fpc

.PHONY: formal-mutant108 formal-mutant108-bad

# ==============================================================================
# tools
# ==============================================================================
# Open tools, installed outside the package manager, so CI does not run these.
FORMAL_YOSYS ?= yosys
FORMAL_SBY   ?= sby
FORMAL_LIMIT ?= 600
FORMAL_DIR    = $(BUILD_DIR)/formal
FORMAL_RUN    = YOSYS=$(FORMAL_YOSYS) SBY=$(FORMAL_SBY) FORMAL_LIMIT=$(FORMAL_LIMIT) tests/formal/mutant108/run.sh

# ==============================================================================
# mutant 108 of the four-lane derivative (fpc_lane.sv line 517)
# ==============================================================================
formal-mutant108:
	@$(FORMAL_RUN) mutant $(FORMAL_DIR)/mutant108/mutant

# Each bad copy must fail the proof at its own step and change an output.
formal-mutant108-bad:
	@$(FORMAL_RUN) bad_hold $(FORMAL_DIR)/mutant108/bad_hold
	@$(FORMAL_RUN) bad_reload $(FORMAL_DIR)/mutant108/bad_reload
