# ------------------------------------------------------------------------------
# rtl_compare.mk : current RTL against a reference commit, cycle by cycle
# ------------------------------------------------------------------------------
.PHONY: rtl-compare rtl-compare-bad

# Release 1.4
REF ?= e351fa0

RTL_COMPARE_DIR     := build/rtl_compare
RTL_COMPARE_MODELS  := sim/fakeram_256x128.v sim/fakeregfile_128x64.v sim/ICGx1_ASAP7_75t_R.v
RTL_COMPARE_SEEDS   := 1,2,3,4,5,6
RTL_COMPARE_CYCLES  := 50000
RTL_COMPARE_TIMEOUT := 300
RTL_COMPARE_JOBS    := 2
RTL_COMPARE_BAD     := tests/cases/rtl_compare_bad.patch
COMPARE_TIMESCALE   := $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["timescale"])')

RTL_COMPARE = python3 scripts/rtl_compare.py run --ref $(REF) --simulate "$(COMPARE_SIMULATE)" \
  --models "$(RTL_COMPARE_MODELS)" --seeds $(RTL_COMPARE_SEEDS) --cycles $(RTL_COMPARE_CYCLES) \
  --timeout $(RTL_COMPARE_TIMEOUT) --jobs $(RTL_COMPARE_JOBS)

# ==============================================================================
# comparison
# ==============================================================================
# Every bench run and every random seed, at three and at four lanes
rtl-compare:
	@mkdir -p $(RTL_COMPARE_DIR)
	@$(RTL_COMPARE) --out $(RTL_COMPARE_DIR)

# ==============================================================================
# bad input
# ==============================================================================
# The patch delays the ULP distance of every verdict by one cycle in a copy of
# the current RTL. Every run that sees a difference must see it first on
# vrd_data, and no run may fail to compile or time out.
RTL_COMPARE_BAD_DIR := $(RTL_COMPARE_DIR)/bad

rtl-compare-bad:
	@rm -rf $(RTL_COMPARE_BAD_DIR) && mkdir -p $(RTL_COMPARE_BAD_DIR)/tree
	@cp -r rtl design.json design_4lane.json $(RTL_COMPARE_BAD_DIR)/tree/
	@patch -s -d $(RTL_COMPARE_BAD_DIR)/tree -p1 < $(RTL_COMPARE_BAD) \
	  || { echo "FAIL rtl-compare-bad: $(RTL_COMPARE_BAD) does not apply to the current RTL"; exit 1; }
	@log=$(RTL_COMPARE_BAD_DIR)/compare.log; \
	if $(RTL_COMPARE) --current $(RTL_COMPARE_BAD_DIR)/tree --out $(RTL_COMPARE_BAD_DIR) --builds 3lane \
	    --seeds 1 > $$log 2>&1; then \
	  echo "FAIL rtl-compare-bad: the comparison passed the delayed ULP distance, see $$log"; exit 1; \
	fi; \
	different=$$(grep -c '^rtl-compare: different' $$log); \
	elsewhere=$$(grep '^rtl-compare: different' $$log | grep -vc 'first at clk cycle [0-9]*: vrd_data '); \
	failed=$$(grep -c '^rtl-compare: failed' $$log); \
	if [ "$$different" -gt 0 ] && [ "$$elsewhere" -eq 0 ] && [ "$$failed" -eq 0 ]; then \
	  echo "ok   rtl-compare fails on its bad input in $$different runs: $$(grep -m1 '^rtl-compare: different' $$log | cut -c1-160)"; \
	else \
	  echo "FAIL rtl-compare-bad: $$different runs differ, $$elsewhere of them first elsewhere than vrd_data, $$failed failed, see $$log"; \
	  exit 1; \
	fi
