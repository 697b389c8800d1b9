# ===========================================================================
# sizing.mk : cell counts and write throughput against PACK_TILES
# ===========================================================================

SIZING_VALUES := 1 2 3
SIZING_DIR    := build/sizing
BENCH_FILES   := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"]["files"]))')

.PHONY: sizing sizing-place sizing-bench

sizing: sizing-place sizing-bench

# Each value is synthesized and placed in a build folder of its own.
sizing-place:
	@mkdir -p $(SIZING_DIR)
	@for tiles in $(SIZING_VALUES); do \
	  $(MAKE) --no-print-directory BUILD_DIR=build/flow_p$$tiles PACK_TILES=$$tiles place > $(SIZING_DIR)/place_$$tiles.log 2>&1 \
	    || { tail -20 $(SIZING_DIR)/place_$$tiles.log; exit 1; }; \
	  awk -v tiles=$$tiles -f scripts/placed_count.awk build/flow_p$$tiles/cmc_placed.def; \
	done | tee $(SIZING_DIR)/placed_counts.txt

# The workload run at each value. The bench fails a write rate under one
# sector a cycle, so the run's exit status is not the result here: the
# figure lines are.
sizing-bench:
	@mkdir -p $(SIZING_DIR)
	@for tiles in $(SIZING_VALUES); do \
	  $(call run_simulation,cmc_tb,$(BENCH_FILES) $(DESIGN_FILES) $(MACRO_MODELS) $(RTL_CELL_MODELS),-G PACK_TILES=$$tiles +test=workload,$(SIZING_DIR)/workload_$$tiles.log); \
	  grep -q '^FIGURE write_sectors_per_cycle' $(SIZING_DIR)/workload_$$tiles.log \
	    || { echo "PACK_TILES $$tiles: the workload run gave no figure"; tail -20 $(SIZING_DIR)/workload_$$tiles.log; exit 1; }; \
	  echo "PACK_TILES $$tiles: $$(grep '^FIGURE' $(SIZING_DIR)/workload_$$tiles.log | grep sectors | tr '\n' ' ')"; \
	done | tee $(SIZING_DIR)/workload.txt
