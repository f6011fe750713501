# ------------------------------------------------------------------------------
# grade_1ghz.mk : the 1 GHz speed grade of the fpc block
# ------------------------------------------------------------------------------
# The grade is the release's RTL, outline, pins and power grid with clk at
# 1 GHz. Only the settings below differ from flow/config.mk.

# ==============================================================================
# configuration, constraints, build folder and views
# ==============================================================================
SIGNOFF_CONFIG   := signoff/fpc_1ghz.toml
export BUILD_DIR := build/fpc_1ghz
export SDC_FILE  := constraints/fpc_1ghz_flow.sdc
FUNC_SDC         := constraints/fpc_1ghz_func.sdc
HANDOFF_DIR      := handoff/1ghz
VIEW_SUMS_DOC    := doc/release_views_1ghz.rst
ACCUMULATE_DOC   := doc/accumulate_paths_1ghz.rst
PICTURE_NAME     := fpc_1ghz

# Pins are those of the release's committed abstract.
export PIN_PLACEMENT_LEF := handoff/fpc.lef

# ==============================================================================
# threshold voltages
# ==============================================================================
# Synthesis maps to RVT and LVT, as in the release. The layout also reads the
# SLVT cells, which only setup repair may use (flow/setup.tcl), so that they
# go to the cones that miss without them.
LAYOUT_VT_TAGS        := RVT LVT SLVT
export SLVT_CELLS     := *_ASAP7_75t_SL
export SC_LEF         := $(SC_LEF) $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef
export SS_CORNER_LIBS := $(call corner_libs,$(LAYOUT_VT_TAGS),SS) $(MACRO_LIB_FILES)
export FF_CORNER_LIBS := $(call corner_libs,$(LAYOUT_VT_TAGS),FF) $(MACRO_LIB_FILES)
CELL_GDS              := $(foreach vt,$(LAYOUT_VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(subst VT,,$(vt))_220121a.gds)
export FILL_CELLS     := $(foreach vt,R L SL,$(addsuffix _ASAP7_75t_$(vt),$(FILL_MASTERS)))

# Repaired with RVT and LVT cells alone, the lane multipliers' partial
# products kept 38 ps and the retirement table's read into the compare sums
# 62 ps, and every other class more. After the last RVT and LVT round at
# global route, cells on functional paths under 60 ps may be swapped to SLVT,
# and nothing else is changed.
export SLVT_STAGES       := route
export SLVT_SLACK_MARGIN := 60
export SLVT_REPAIR_ARGS  := -sequence vt_swap

# ==============================================================================
# ECO round
# ==============================================================================
# The final stage starts from the ECO round on the routed database
# (flow/eco.tcl), whose hold repair reads the port budgets against the routed
# parasitics. Without it, the 1.8 layout's scan_in[9] missed hold at the first
# scan flop of its chain by 16.7 ps at SS in sign-off.
ECO := 1
