# ------------------------------------------------------------------------------
# revision.mk : a metal-only revision of the 800 MHz block (make REVISION=NAME)
# ------------------------------------------------------------------------------
# A revision changes only the wiring of the release's spare cells (eco/README.rst).
# The frozen RTL, bench and scripts stay as they are: make copies rtl/ and tb/
# into the build folder and applies the revision's patches, eco/NAME/rtl.patch
# and eco/NAME/tb.patch, to the copies. The base is the release's routed layout,
# rebuilt by make in a folder of its own, and the functional ECO stage runs the
# change script eco/NAME/change.tcl on its spare cells; nothing else of the
# release's flow runs for the revision. A revision also names its design files
# design_NAME.json and design_NAME_locked.json and its sign-off configuration
# signoff/fpc_NAME.toml.

# ==============================================================================
# design, configuration, build folder and views
# ==============================================================================
DESIGN_FILE      := design_$(REVISION).json
SIGNOFF_CONFIG   := signoff/fpc_$(REVISION).toml
export BUILD_DIR := build/fpc_$(REVISION)
HANDOFF_DIR      := handoff/$(REVISION)
VIEW_SUMS_DOC    := doc/release_views_$(REVISION).rst
ACCUMULATE_DOC   := doc/accumulate_paths_$(REVISION).rst
PICTURE_NAME     := fpc_$(REVISION)
FUNCTIONAL_ECO   := $(REVISION)

# ==============================================================================
# patched copies
# ==============================================================================
ECO_SRC      := $(BUILD_DIR)/src
ECO_PATCHES  := eco/$(REVISION)/rtl.patch eco/$(REVISION)/tb.patch
ECO_COPIED   := $(sort $(wildcard rtl/*.sv tb/*.sv))
ECO_SOURCES  := $(addprefix $(ECO_SRC)/,$(ECO_COPIED))
BENCH_FILES   = $(ECO_SRC)/tb/fpc_tb_pkg.sv $(ECO_SRC)/tb/fpc_tb.sv

$(BUILD_DIR)/stamps/eco_sources: $(ECO_PATCHES) $(ECO_COPIED) FORCE
	$(call stamp,ECO_SRC)

$(ECO_SOURCES) &: $(BUILD_DIR)/stamps/eco_sources
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	$(foreach patch,$(ECO_PATCHES),patch -s -p1 -d $(ECO_SRC) < $(patch) &&) true

.PHONY: eco-sources
eco-sources: $(ECO_SOURCES)

bench: $(ECO_SOURCES)

# The locked bench, unpatched, on the patched RTL and on the revision's
# netlists: with the revision's new controls left at reset it must see the base.
locked-bench: $(ECO_SOURCES)
	signoff run $(SIGNOFF_CONFIG) -D design=design_$(REVISION)_locked.json --only bench,gatesim -j 6 \
	  --out build/signoff/$(SIGNOFF_NAME).locked

# ==============================================================================
# base
# ==============================================================================
# The rules below name paths in full, because the main Makefile defines its
# own path variables after this file is read.
# The release's layout, built from the frozen RTL and scripts with the
# release's settings, in a folder of its own.
ECO_BASE_DIR := $(BUILD_DIR)/base
ECO_BASE     := $(addprefix $(ECO_BASE_DIR)/,final.odb final/$(DESIGN_NAME).def final/$(DESIGN_NAME).gds \
                  synth/$(DESIGN_NAME).v scan_chains.txt spares_inserted.txt)

.PHONY: eco-base
eco-base:
	$(MAKE) REVISION= BUILD_DIR=$(ECO_BASE_DIR) final gds

$(ECO_BASE): eco-base ;

# ==============================================================================
# functional ECO
# ==============================================================================
# The registers whose next state the patched synthesis changes, against the
# base's synthesis.
ECO_CONES := $(BUILD_DIR)/reports/cones.txt

$(ECO_CONES): $(ECO_BASE_DIR)/synth/$(DESIGN_NAME).v $(BUILD_DIR)/synth/$(DESIGN_NAME).v scripts/compare_cones.py
	@mkdir -p $(@D) $(BUILD_DIR)/logs
	python3 scripts/compare_cones.py --lib $(SS_CORNER_LIBS) --base $(ECO_BASE_DIR)/synth/$(DESIGN_NAME).v \
	  --new $(BUILD_DIR)/synth/$(DESIGN_NAME).v --out $@ > $(LOGS)/cones.log || { cat $(LOGS)/cones.log; rm -f $@; exit 1; }
	@tail -1 $@

$(BUILD_DIR)/stamps/functional_eco: $(ECO_BASE) $(ECO_CONES) flow/setup.tcl flow/spares.tcl flow/functional_eco.tcl \
                                    eco/$(FUNCTIONAL_ECO)/change.tcl $(SDC_FILES) tools/tools.mk FORCE
	$(call stamp,FUNCTIONAL_ECO)

$(BUILD_DIR)/final.odb: $(BUILD_DIR)/stamps/functional_eco
	@mkdir -p $(LOGS)
	cp $(ECO_BASE_DIR)/spares_inserted.txt $(BUILD_DIR)/spares_inserted.txt
	ECO_CHAINS_IN=$(ECO_BASE_DIR)/scan_chains.txt ECO_CONES=$(ECO_CONES) FUNCTIONAL_ECO=$(FUNCTIONAL_ECO) \
	  FUNCTIONAL_ECO_SCRIPT=eco/$(FUNCTIONAL_ECO)/change.tcl CLOCK_TREE_BUILT=1 ODB_IN=$(ECO_BASE_DIR)/final.odb \
	  $(LAYOUT) flow/functional_eco.tcl 2>&1 | tee $(LOGS)/functional_eco.log > /dev/null
	@grep -E '^\[ERROR|^Error|^eco:' $(LOGS)/functional_eco.log || true
	@test -f $(FINAL_DIR)/$(DESIGN_NAME)_ss.spef
	@STAGE=final ODB_IN=$@ CLOCK_TREE_BUILT=1 SPEF_IN=$(FINAL_DIR)/$(DESIGN_NAME)_%s.spef $(LAYOUT) flow/report_stage.tcl 2>&1 \
	  | tee $(LOGS)/final_report.log | grep -E '^final:'

# The layers that the revision changes, from the base's and the revision's GDS.
ECO_LAYERS := $(BUILD_DIR)/reports/$(FUNCTIONAL_ECO)_layers.txt

$(ECO_LAYERS): $(ECO_BASE_DIR)/final/$(DESIGN_NAME).gds $(BUILD_DIR)/final/$(DESIGN_NAME).gds scripts/compare_gds_layers.py
	klayout -zz -r scripts/compare_gds_layers.py -rd base=$(ECO_BASE_DIR)/final/$(DESIGN_NAME).gds -rd revised=$(BUILD_DIR)/final/$(DESIGN_NAME).gds \
	  -rd layer_file=$(PLATFORM_DIR)/KLayout/asap7.lyp -rd out=$@ | tail -1

.PHONY: eco-layers
eco-layers: $(ECO_LAYERS)
handoff: $(ECO_LAYERS)
