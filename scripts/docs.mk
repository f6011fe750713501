# ------------------------------------------------------------------------------
# docs.mk : document check and layout pictures
# ------------------------------------------------------------------------------

DOCS_DIR      = $(BUILD_DIR)/docs
DOCS_BAD_CASE := tests/cases/docs_bad/malformed.rst

.PHONY: docs-check docs-check-bad pictures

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
