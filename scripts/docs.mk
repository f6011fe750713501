# ------------------------------------------------------------------------------
# docs.mk : document check and layout pictures
# ------------------------------------------------------------------------------
ifeq ($(origin CHECK_LAYOUT),undefined)
include tools/checks.mk
endif

DOCS_DIR      = $(BUILD_DIR)/docs
DOCS_BAD_CASE := tests/cases/docs_bad/malformed.rst

.PHONY: docs-check docs-check-bad pictures clock-tree-picture

# ==============================================================================
# document check
# ==============================================================================
docs-check:
	@python3 scripts/check_docs.py

# The bad case must fail on its table, not because docutils is missing.
docs-check-bad:
	@mkdir -p $(DOCS_DIR)
	@if python3 scripts/check_docs.py $(DOCS_BAD_CASE) > $(DOCS_DIR)/docs_bad.log 2>&1; then \
	  echo "FAIL docs-check-bad: $(DOCS_BAD_CASE) passed"; exit 1; \
	elif grep -q 'Malformed table' $(DOCS_DIR)/docs_bad.log; then \
	  echo "ok   docs_bad fails on its bad input: $$(grep -m1 'Malformed table' $(DOCS_DIR)/docs_bad.log)"; \
	else \
	  echo "FAIL docs-check-bad: failed without 'Malformed table', see $(DOCS_DIR)/docs_bad.log"; exit 1; \
	fi

# ==============================================================================
# pictures
# ==============================================================================
# Both pictures are drawn from a placed and routed DEF, by default the final
# one of the current build, and are committed with this target as their
# generator.
DEF              ?= $(BUILD_DIR)/final/$(DESIGN_NAME).def
PICTURE_DIR      ?= doc
PICTURE_NAME     ?= $(DESIGN_NAME)
PLACEMENT_IMAGE   = $(PICTURE_DIR)/$(PICTURE_NAME)_placement.png
ROUTED_IMAGE      = $(PICTURE_DIR)/$(PICTURE_NAME)_routed.png

pictures:
	@test -f "$(DEF)" || { echo "pictures: no DEF at '$(DEF)', give DEF=<routed DEF>"; exit 1; }
	@mkdir -p $(PICTURE_DIR)
	klayout -zz -r scripts/draw_layout.py -rd def_file=$(DEF) \
	  -rd lef_files="$(TECH_LEF) $(SC_LEF) $(MACRO_LEF)" \
	  -rd placement_out=$(PLACEMENT_IMAGE) -rd routed_out=$(ROUTED_IMAGE)

# ==============================================================================
# clock tree picture
# ==============================================================================
# The tree is dumped from the routed database and drawn over the outline and
# macros of the routed DEF. The picture is committed with this target as its
# generator.
CLOCK_TREE_DB    ?= $(BUILD_DIR)/final.odb
CLOCK_TREE_TABLE ?= $(DOCS_DIR)/clock_tree.tsv
CLOCK_TREE_IMAGE  = $(PICTURE_DIR)/$(PICTURE_NAME)_clock_tree.png

clock-tree-picture:
	@test -f "$(CLOCK_TREE_DB)" || { echo "clock-tree-picture: no database at '$(CLOCK_TREE_DB)'"; exit 1; }
	@test -f "$(DEF)" || { echo "clock-tree-picture: no DEF at '$(DEF)', give DEF=<routed DEF>"; exit 1; }
	@mkdir -p $(dir $(CLOCK_TREE_TABLE)) $(PICTURE_DIR)
	@ODB_IN=$(CLOCK_TREE_DB) TREE_FILE=$(CLOCK_TREE_TABLE) $(CHECK_LAYOUT) scripts/dump_clock_tree.tcl \
	  > $(basename $(CLOCK_TREE_TABLE)).log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL) |^  ' $(basename $(CLOCK_TREE_TABLE)).log \
	  || { echo "FAIL dump_clock_tree: not run, see $(basename $(CLOCK_TREE_TABLE)).log"; exit 1; }; exit $$status
	klayout -zz -r scripts/draw_clock_tree.py -rd tree_file=$(CLOCK_TREE_TABLE) -rd def_file=$(DEF) \
	  -rd lef_files="$(TECH_LEF) $(SC_LEF) $(MACRO_LEF)" -rd title=$(PICTURE_NAME) -rd image_out=$(CLOCK_TREE_IMAGE)
