# ===========================================================================
# source.mk : patched copy of the RTL, bench and model for the ECO
# ===========================================================================

ECO_SOURCE_DIR := build/eco/src
ECO_PATCHES    := $(sort $(wildcard eco/*.patch))
# The base files are named by folder, since DESIGN_FILES names the patched
# copy in a run on eco/design.json, which would otherwise remake the copy.
ECO_BASE_FILES := $(wildcard rtl/*.sv) $(wildcard tb/*.sv) $(wildcard model/*.py)

# The copy is remade when the content of a patch or a base file changes.
$(ECO_SOURCE_DIR)/stamp.sum: FORCE
	@mkdir -p $(ECO_SOURCE_DIR)
	@sha256sum $(sort $(ECO_PATCHES) $(ECO_BASE_FILES)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_SOURCE_DIR)/applied: $(ECO_SOURCE_DIR)/stamp.sum
	rm -rf $(ECO_SOURCE_DIR)/rtl $(ECO_SOURCE_DIR)/tb $(ECO_SOURCE_DIR)/model $@
	mkdir -p $(ECO_SOURCE_DIR)/model
	cp -r rtl tb $(ECO_SOURCE_DIR)/
	cp model/*.py $(ECO_SOURCE_DIR)/model/
	@for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 --forward --batch --no-backup-if-mismatch -d $(ECO_SOURCE_DIR) < $$patch || exit 1; \
	done
	touch $@

.PHONY: eco-source eco-bench eco-test-model
eco-source: $(ECO_SOURCE_DIR)/applied

# The patched reference model's own tests
eco-test-model: eco-source
	cd $(ECO_SOURCE_DIR) && python3 -m pytest -q -p no:cacheprovider model

# The bench on the patched RTL, with coverage and mutants
eco-bench: eco-source
	signoff run signoff/cmc_eco_bench.toml --only lock,design,bench,coverage,mutants --out build/signoff/eco-bench
