# ===========================================================================
# sizing.mk : cell counts, write throughput and unit sizes
# ===========================================================================

SIZING_VALUES := 1 2 3
SIZING_DIR    := build/sizing
BENCH_FILES   := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"]["files"]))')

.PHONY: sizing sizing-place sizing-bench unit-sizes

sizing: sizing-place sizing-bench

# Each value is synthesized and placed in a build folder of its own.
sizing-place:
	@mkdir -p $(SIZING_DIR)
	@set -o pipefail; for tiles in $(SIZING_VALUES); do \
	  $(MAKE) --no-print-directory BUILD_DIR=build/flow_p$$tiles PACK_TILES=$$tiles place > $(SIZING_DIR)/place_$$tiles.log 2>&1 \
	    || { tail -20 $(SIZING_DIR)/place_$$tiles.log; exit 1; }; \
	  awk -v tiles=$$tiles -f scripts/placed_count.awk build/flow_p$$tiles/cmc_placed.def; \
	done | tee $(SIZING_DIR)/placed_counts.txt

# The workload run at each value, on a copy of the top whose PACK_TILES
# default is changed, because sign-off holds the bench to the design's own
# parameters. The bench fails a write rate under one sector a cycle, so the
# run's exit status is not the result here: the figure lines are.
sizing-bench:
	@mkdir -p $(SIZING_DIR)
	@set -o pipefail; for tiles in $(SIZING_VALUES); do \
	  sed "s/parameter int PACK_TILES = [0-9]*/parameter int PACK_TILES = $$tiles/" rtl/cmc.sv > $(SIZING_DIR)/cmc_$$tiles.sv; \
	  grep -q "parameter int PACK_TILES = $$tiles\b" $(SIZING_DIR)/cmc_$$tiles.sv \
	    || { echo "PACK_TILES $$tiles: the parameter of rtl/cmc.sv was not found"; exit 1; }; \
	  $(call run_simulation,cmc_tb,$(BENCH_FILES) $(filter-out rtl/cmc.sv,$(DESIGN_FILES)) $(SIZING_DIR)/cmc_$$tiles.sv $(MACRO_MODELS) $(RTL_CELL_MODELS),+test=workload,$(SIZING_DIR)/workload_$$tiles.log); \
	  grep -q '^FIGURE write_sectors_per_cycle' $(SIZING_DIR)/workload_$$tiles.log \
	    || { echo "PACK_TILES $$tiles: the workload run gave no figure"; tail -20 $(SIZING_DIR)/workload_$$tiles.log; exit 1; }; \
	  echo "PACK_TILES $$tiles: $$(grep '^FIGURE' $(SIZING_DIR)/workload_$$tiles.log | grep sectors | tr '\n' ' ')"; \
	done | tee $(SIZING_DIR)/workload.txt

# ---------------------------------------------------------------------------
# Unit sizes
# ---------------------------------------------------------------------------
UNIT_SIZES_DIR     := build/unit_sizes
UNIT_SIZES_THREADS := 4
UNIT_SIZES_SPEC    := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["spec"])')

# The design is synthesized twice in folders of its own, flat as for the
# layout and with every module kept, one run after the other. The table is
# compared with the one in the specification, so a stale table fails.
unit-sizes:
	@mkdir -p $(UNIT_SIZES_DIR)
	@$(MAKE) --no-print-directory BUILD_DIR=$(UNIT_SIZES_DIR)/flat THREADS=$(UNIT_SIZES_THREADS) \
	  synth > $(UNIT_SIZES_DIR)/flat.log 2>&1 \
	  || { tail -20 $(UNIT_SIZES_DIR)/flat.log; exit 1; }
	@SYNTH_KEEP_HIERARCHY=1 $(MAKE) --no-print-directory BUILD_DIR=$(UNIT_SIZES_DIR)/hierarchy THREADS=$(UNIT_SIZES_THREADS) \
	  synth > $(UNIT_SIZES_DIR)/hierarchy.log 2>&1 \
	  || { tail -20 $(UNIT_SIZES_DIR)/hierarchy.log; exit 1; }
	python3 scripts/unit_sizes.py --tiles $(PACK_TILES) \
	  --hierarchy $(UNIT_SIZES_DIR)/hierarchy/synth/cmc.v --flat $(UNIT_SIZES_DIR)/flat/synth/cmc.v \
	  --table $(UNIT_SIZES_DIR)/unit_sizes.rst --details $(UNIT_SIZES_DIR)/unit_sizes.txt \
	  --compare $(UNIT_SIZES_SPEC)
