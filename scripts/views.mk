# ===========================================================================
# views.mk : hand-off views of the block and their checks
# ===========================================================================

# ---------------------------------------------------------------------------
# Settings
# ---------------------------------------------------------------------------
# The views are written from the signed-off layout. VIEWS_SOURCE_DIR names a
# folder with copies of cmc.def, cmc.gds and 6_final.odb to write them from
# instead, which leaves the flow's own results alone.
VIEWS_SOURCE_DIR ?=
VIEWS_DIR        ?= build/views
VIEWS_WORK       ?= $(VIEWS_DIR)_work
VIEWS_THREADS    ?= 4

# Committed views that a rebuild must equal: those in views/base/ for the
# base layout that the ECO starts from, the hand-off views in views/ for the
# ECO layout
VIEWS_COMMITTED  ?= views/base

ifeq ($(VIEWS_SOURCE_DIR),)
VIEWS_DEF := $(FINAL_DEF)
VIEWS_GDS := $(FINAL_GDS)
VIEWS_ODB := $(TOUCHUP_RESULTS)/6_final.odb
else
VIEWS_DEF := $(VIEWS_SOURCE_DIR)/cmc.def
VIEWS_GDS := $(VIEWS_SOURCE_DIR)/cmc.gds
VIEWS_ODB := $(VIEWS_SOURCE_DIR)/6_final.odb
endif

VIEWS_CORNERS       := ss tt ff
VIEWS_CHECK_CORNERS := ss ff
VIEWS_FAULTS        := $(VIEWS_WORK)/faults
VIEWS_WRAPPER       := tests/views_wrapper.v

VIEW_FILES := cmc.gds cmc.lef $(foreach corner,$(VIEWS_CORNERS),cmc_$(corner).lib) \
              cmc.v $(foreach corner,$(VIEWS_CORNERS),cmc_$(corner).spef) \
              cmc_func.sdc cmc_shift.sdc cmc_pins.txt bus_plan.rst

views_upper = $(subst ss,SS,$(subst tt,TT,$(subst ff,FF,$(1))))

# Parasitics, the reference arrival and the netlist come from OpenROAD,
# whose extraction and timer sign-off uses. The layout tool's own extraction
# puts the clock arrivals about half as late again, and its timer passed hold
# paths that OpenSTA failed (Tools of the cmc build, section 3).
VIEWS_OPENROAD = openroad -exit -no_init -threads $(VIEWS_THREADS)
VIEWS_STA      = sta -exit -no_init -no_splash -threads $(VIEWS_THREADS)
VIEWS_LAYOUT   = LAYOUT_DEF=$(VIEWS_DEF) LAYOUT_LEF_FILES="$(LAYOUT_LEF_FILES)" PLATFORM_DIR=$(PLATFORM_DIR) \
                 RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules

# $(call views_log,LOG,LINES) passes a session's status on, with the lines
# that start with LINES, or the end of the log when the session failed.
views_log = status=$$?; \
	if [ $$status -ne 0 ]; then grep -v '^\[INFO\|^\[WARNING STA-1212\]\|^Warning 1212' $(1) | tail -20; exit $$status; fi; \
	grep -h '$(2)' $(1)

.PHONY: views views-check views-check-fault views-check-repeat views-check-repeat-fault views-check-pins views-check-pins-fault \
        views-check-timing views-check-timing-fault views-check-latency views-check-latency-fault

views: $(VIEWS_DIR)/checksums.txt

# ---------------------------------------------------------------------------
# Layout views
# ---------------------------------------------------------------------------
$(VIEWS_DIR)/cmc.gds: $(VIEWS_GDS)
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/cmc.lef: private THREADS = $(VIEWS_THREADS)
$(VIEWS_DIR)/cmc.lef: $(VIEWS_DEF) $(VIEWS_ODB) scripts/views_lef.tcl
	@mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)
	@VIEWS_ODB=$(VIEWS_ODB) VIEWS_LEF=$@ $(PNR_RUN) scripts/views_lef.tcl > $(VIEWS_WORK)/lef.log 2>&1; \
	  $(call views_log,$(VIEWS_WORK)/lef.log,^lef\|^FAIL)

$(VIEWS_DIR)/cmc_pins.txt: $(VIEWS_DEF) scripts/views_pins.py scripts/views_def.py
	@mkdir -p $(VIEWS_DIR)
	python3 scripts/views_pins.py $(VIEWS_DEF) $@

$(VIEWS_DIR)/cmc.v: $(VIEWS_DEF) scripts/write_netlist.tcl
	@mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)
	@echo "netlist of $(VIEWS_DEF) in $@"
	@NETLIST=$@.written LAYOUT_DEF=$(VIEWS_DEF) LAYOUT_LEF_FILES="$(LAYOUT_LEF_FILES)" \
	  $(VIEWS_OPENROAD) scripts/write_netlist.tcl > $(VIEWS_WORK)/netlist.log 2>&1 \
	  || { grep -v '^\[INFO' $(VIEWS_WORK)/netlist.log | tail -20; exit 1; }
	@grep -q '^module cmc ' $@.written || { echo "$@.written holds no module cmc"; exit 1; }
	@mv $@.written $@

$(VIEWS_DIR)/bus_plan.rst: doc/bus_plan.rst
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

# ---------------------------------------------------------------------------
# Parasitics and the clock arrival of the port budgets
# ---------------------------------------------------------------------------
# $(call views_reference,MODE,CORNER,SDC,EXTRACT) measures the register that
# the mode's port budgets count from, in a session of its own. With EXTRACT
# at 1 the session extracts the corner's SPEF first, else it reads it.
views_reference = @mkdir -p $(VIEWS_DIR) $(VIEWS_WORK); \
	$(VIEWS_LAYOUT) VIEWS_LIB_FILES="$(call corner_libs,$(call views_upper,$(2)))" \
	VIEWS_MODE=$(1) VIEWS_CORNER=$(call views_upper,$(2)) VIEWS_SDC=$(3) VIEWS_EXTRACT=$(4) \
	VIEWS_SPEF=$(VIEWS_DIR)/cmc_$(2).spef VIEWS_REFERENCE=$(VIEWS_WORK)/$(1)_$(2).reference \
	$(VIEWS_OPENROAD) scripts/views_reference.tcl > $(VIEWS_WORK)/$(1)_$(2).log 2>&1; \
	$(call views_log,$(VIEWS_WORK)/$(1)_$(2).log,^reference\|^FAIL)

# The writer stamps each SPEF with its time of writing, which a fixed date
# line replaces, so that a rebuild gives the same file.
VIEWS_SPEF_DATE = *DATE "00:00:00 Thursday January 1, 1970"

$(VIEWS_WORK)/func_%.reference $(VIEWS_DIR)/cmc_%.spef: $(VIEWS_DEF) $(FUNC_SDC) scripts/views_reference.tcl
	$(call views_reference,func,$*,$(FUNC_SDC),1)
	@test "$$(grep -c '^\*DATE ' $(VIEWS_DIR)/cmc_$*.spef)" = 1 || { echo "cmc_$*.spef has no single date line"; exit 1; }
	sed -i 's/^\*DATE .*/$(VIEWS_SPEF_DATE)/' $(VIEWS_DIR)/cmc_$*.spef

$(VIEWS_WORK)/shift_%.reference: $(VIEWS_DIR)/cmc_%.spef $(SHIFT_SDC) scripts/views_reference.tcl
	$(call views_reference,shift,$*,$(SHIFT_SDC),0)

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------
$(VIEWS_DIR)/cmc_func.sdc: $(FUNC_SDC) scripts/views_sdc.py $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_WORK)/func_$(corner).reference)
	python3 scripts/views_sdc.py func $(FUNC_SDC) $(filter %.reference,$^) $@

$(VIEWS_DIR)/cmc_shift.sdc: $(SHIFT_SDC) scripts/views_sdc.py $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_WORK)/shift_$(corner).reference)
	python3 scripts/views_sdc.py shift $(SHIFT_SDC) $(filter %.reference,$^) $@

# The models are written without the driving cells, whose delay at the clock
# port would otherwise enter every arc.
$(VIEWS_WORK)/model.sdc: $(VIEWS_DIR)/cmc_func.sdc
	@mkdir -p $(VIEWS_WORK)
	@grep -q '^set_driving_cell' $< || { echo "$< sets no driving cell to leave out"; exit 1; }
	grep -v '^set_driving_cell' $< > $@

# ---------------------------------------------------------------------------
# Timing models
# ---------------------------------------------------------------------------
# The models are written by the layout tool from the final database and
# OpenROAD's parasitics. Its models hold the derates in their setup and hold
# arcs and give an early clock-to-output beside the late one. OpenSTA's
# write_timing_model left the derates out of every arc (30 ps at SS) and
# gave the late clock-to-output alone, 24 ps above the early one at SS.
$(VIEWS_DIR)/cmc_%.lib: private THREADS = $(VIEWS_THREADS)
$(VIEWS_DIR)/cmc_%.lib: $(VIEWS_ODB) $(VIEWS_DIR)/cmc_%.spef $(VIEWS_WORK)/model.sdc scripts/views_liberty.tcl
	@VIEWS_ODB=$(VIEWS_ODB) VIEWS_LIB_FILES="$(call corner_libs,$(call views_upper,$*))" VIEWS_CORNER=$(call views_upper,$*) \
	  VIEWS_SDC=$(VIEWS_WORK)/model.sdc VIEWS_SPEF=$(VIEWS_DIR)/cmc_$*.spef VIEWS_LIBERTY=$@ \
	  $(PNR_RUN) scripts/views_liberty.tcl > $(VIEWS_WORK)/liberty_$*.log 2>&1; \
	  $(call views_log,$(VIEWS_WORK)/liberty_$*.log,^liberty\|^FAIL)

# ---------------------------------------------------------------------------
# Checksums
# ---------------------------------------------------------------------------
# The platform has one set of extraction rules, so the three SPEF files can
# differ only in their date line. That is checked and said here.
$(VIEWS_DIR)/checksums.txt: $(addprefix $(VIEWS_DIR)/,$(VIEW_FILES))
	@for corner in tt ff; do \
	  cmp -s <(grep -v '^\*DATE' $(VIEWS_DIR)/cmc_ss.spef) <(grep -v '^\*DATE' $(VIEWS_DIR)/cmc_$$corner.spef) \
	    || { echo "cmc_$$corner.spef differs from cmc_ss.spef beyond its date"; exit 1; }; \
	done
	@echo "spef: cmc_ss.spef, cmc_tt.spef and cmc_ff.spef are equal but for their date line"
	cd $(VIEWS_DIR) && sha256sum $(VIEW_FILES) > checksums.txt.new
	mv $@.new $@

# ---------------------------------------------------------------------------
# Checks of the views
# ---------------------------------------------------------------------------
views-check: views-check-pins views-check-timing views-check-latency views-check-repeat
views-check-fault: views-check-pins-fault views-check-timing-fault views-check-latency-fault views-check-repeat-fault

VIEWS_CHECK_PINS = python3 scripts/views_check_pins.py $(VIEWS_DEF) $(1) $(2)

views-check-pins: $(VIEWS_DEF) $(VIEWS_DIR)/cmc.lef $(VIEWS_DIR)/cmc_pins.txt scripts/views_check_pins.py scripts/views_def.py
	@$(call VIEWS_CHECK_PINS,$(VIEWS_DIR)/cmc.lef,$(VIEWS_DIR)/cmc_pins.txt)

# A LEF with pin dram_cmd[0] one track off its place in the DEF must fail.
views-check-pins-fault: $(VIEWS_DEF) $(VIEWS_DIR)/cmc.lef $(VIEWS_DIR)/cmc_pins.txt scripts/views_check_pins.py
	@mkdir -p $(VIEWS_FAULTS)
	awk -f tests/cases/views_lef_moved_pin.awk $(VIEWS_DIR)/cmc.lef > $(VIEWS_FAULTS)/cmc.lef
	@if cmp -s $(VIEWS_DIR)/cmc.lef $(VIEWS_FAULTS)/cmc.lef; then echo "pin dram_cmd[0] was not found in the LEF"; exit 1; fi
	@if $(call VIEWS_CHECK_PINS,$(VIEWS_FAULTS)/cmc.lef,$(VIEWS_DIR)/cmc_pins.txt) > $(VIEWS_FAULTS)/pins.log 2>&1; then \
	  echo "views_check_pins passed a moved pin"; exit 1; \
	fi
	@grep '^FAIL' $(VIEWS_FAULTS)/pins.log
	@grep -q '^FAIL lef pin dram_cmd\[0\]: shapes' $(VIEWS_FAULTS)/pins.log
	@echo "views_check_pins caught the moved pin"

# The wrapper is timed in OpenSTA by the model and by the netlist with its
# SPEF, at the slow and the fast corner. The netlist is timed twice, with
# and without the derates of the constraints, and the model without them.
# Every port's setup and hold slack must agree with the derated netlist, and
# its late and early clock-to-output slack with the nominal one, within the
# tolerances below, in ps. The other pairs are printed, not judged.
#
# The model's arcs are tables over the slews at the clock and data pins and
# the load, and the wrapper is timed between their points. Setup and hold
# agreed within 0.3 ps and clock-to-output within 1.5 ps at SS. A 20 ps
# shift of one arc stands well clear of both limits.
VIEWS_CHECK_TOLERANCE  ?= 1
VIEWS_OUTPUT_TOLERANCE ?= 3

$(VIEWS_WORK)/nominal.sdc: $(VIEWS_WORK)/model.sdc
	@grep -q '^set_timing_derate' $< || { echo "$< sets no derate to leave out"; exit 1; }
	grep -v '^set_timing_derate' $< > $@

# $(call views_figures,SOURCE,CORNER,LIBERTY_FILES,SDC,FIGURES) times the
# wrapper one way at one corner and writes each port's slacks.
views_figures = @mkdir -p $(dir $(5)); \
	VIEWS_TIMING_SOURCE=$(1) VIEWS_LIB_FILES="$(3)" VIEWS_NETLIST=$(VIEWS_DIR)/cmc.v VIEWS_SPEF=$(VIEWS_WORK)/check/wrapper_$(2).spef \
	VIEWS_WRAPPER=$(VIEWS_WRAPPER) VIEWS_CORNER=$(call views_upper,$(2)) VIEWS_SDC=$(4) VIEWS_FIGURES=$(5).new \
	$(VIEWS_STA) scripts/views_check_timing.tcl > $(basename $(5)).log 2>&1; \
	$(call views_log,$(basename $(5)).log,^figures\|^FAIL) && mv $(5).new $(5)

$(VIEWS_WORK)/check/wrapper_%.spef: $(VIEWS_DIR)/cmc_%.spef scripts/views_wrap_spef.py
	@mkdir -p $(dir $@)
	python3 scripts/views_wrap_spef.py $< u_cmc cmc_wrapper $@

VIEWS_NETLIST_INPUTS = $(VIEWS_DIR)/cmc.v $(VIEWS_WORK)/check/wrapper_%.spef $(VIEWS_WRAPPER) scripts/views_check_timing.tcl

$(VIEWS_WORK)/check/netlist_%.txt: $(VIEWS_NETLIST_INPUTS) $(VIEWS_WORK)/nominal.sdc
	$(call views_figures,netlist,$*,$(call corner_libs,$(call views_upper,$*)),$(VIEWS_WORK)/nominal.sdc,$@)

$(VIEWS_WORK)/check/derated_%.txt: $(VIEWS_NETLIST_INPUTS) $(VIEWS_WORK)/model.sdc
	$(call views_figures,netlist,$*,$(call corner_libs,$(call views_upper,$*)),$(VIEWS_WORK)/model.sdc,$@)

$(VIEWS_WORK)/check/liberty_%.txt: $(VIEWS_DIR)/cmc_%.lib $(VIEWS_WORK)/nominal.sdc $(VIEWS_WRAPPER) scripts/views_check_timing.tcl
	$(call views_figures,liberty,$*,$<,$(VIEWS_WORK)/nominal.sdc,$@)

.SECONDARY: $(foreach corner,$(VIEWS_CHECK_CORNERS),$(VIEWS_WORK)/check/wrapper_$(corner).spef)

VIEWS_FIGURES = $(foreach corner,$(VIEWS_CHECK_CORNERS),$(foreach run,netlist liberty derated,$(VIEWS_WORK)/check/$(run)_$(corner).txt))

# $(call views_check_timing,SUMMARY,LIBERTY_FIGURES_FOLDER)
views_check_timing = python3 scripts/views_check_timing.py --check-tolerance $(VIEWS_CHECK_TOLERANCE) \
	--output-tolerance $(VIEWS_OUTPUT_TOLERANCE) --summary $(1) \
	$(foreach corner,$(VIEWS_CHECK_CORNERS),$(call views_upper,$(corner)) $(VIEWS_WORK)/check/netlist_$(corner).txt \
	  $(VIEWS_WORK)/check/derated_$(corner).txt $(2)/liberty_$(corner).txt)

views-check-timing: $(VIEWS_FIGURES) scripts/views_check_timing.py
	@$(call views_check_timing,$(VIEWS_WORK)/check/arcs.txt,$(VIEWS_WORK)/check)

# The slow model with the rising setup arc of l2_req[0] 20 ps longer must
# fail.
views-check-timing-fault: $(VIEWS_FIGURES) scripts/views_check_timing.py
	@mkdir -p $(VIEWS_FAULTS)
	awk -f tests/cases/views_liberty_arc.awk $(VIEWS_DIR)/cmc_ss.lib > $(VIEWS_FAULTS)/cmc_ss.lib
	@if cmp -s $(VIEWS_DIR)/cmc_ss.lib $(VIEWS_FAULTS)/cmc_ss.lib; then echo "the arc to change was not found"; exit 1; fi
	$(call views_figures,liberty,ss,$(VIEWS_FAULTS)/cmc_ss.lib,$(VIEWS_WORK)/nominal.sdc,$(VIEWS_FAULTS)/liberty_ss.txt)
	cp $(foreach corner,$(filter-out ss,$(VIEWS_CHECK_CORNERS)),$(VIEWS_WORK)/check/liberty_$(corner).txt) $(VIEWS_FAULTS)/
	@if $(call views_check_timing,$(VIEWS_FAULTS)/arcs.txt,$(VIEWS_FAULTS)) > $(VIEWS_FAULTS)/timing.log 2>&1; then \
	  echo "views_check_timing passed a model with a changed arc"; exit 1; \
	fi
	@grep '^FAIL' $(VIEWS_FAULTS)/timing.log
	@grep -q '^FAIL SS setup l2_req\[0\] rise: ' $(VIEWS_FAULTS)/timing.log
	@echo "views_check_timing caught the changed arc"

# The latency check of checks.mk runs on the released netlist by overriding
# CHECK_NETLIST. Its simulation models are RVT only, so it gets a copy with
# every flavour named as RVT, as checks.mk makes for its own netlist.
VIEWS_LATENCY_WORK = $(VIEWS_WORK)/latency
VIEWS_LATENCY_ARGS = CHECK_DEF=$(VIEWS_DEF) CHECK_NETLIST=$(VIEWS_LATENCY_WORK)/cmc.v CHECK_WORK=$(VIEWS_LATENCY_WORK)

$(VIEWS_LATENCY_WORK)/cmc.v: $(VIEWS_DIR)/cmc.v
	@mkdir -p $(VIEWS_LATENCY_WORK)
	$(fold_flavours) $< > $@

views-check-latency: $(VIEWS_LATENCY_WORK)/cmc.v
	$(MAKE) --no-print-directory latency $(VIEWS_LATENCY_ARGS)

views-check-latency-fault: $(VIEWS_LATENCY_WORK)/cmc.v
	$(MAKE) --no-print-directory latency-fault $(VIEWS_LATENCY_ARGS)

# ---------------------------------------------------------------------------
# Repeatable views
# ---------------------------------------------------------------------------
# Every view, GDS and SPEF included, has the checksum that the release
# committed in its checksums.txt.
views_compare = python3 scripts/views_compare.py $(1) $(2)

views-check-repeat: $(VIEWS_DIR)/checksums.txt
	$(call views_compare,$(VIEWS_COMMITTED)/checksums.txt,$<)

# A checksum with one digit changed must fail the comparison.
views-check-repeat-fault: $(VIEWS_DIR)/checksums.txt
	@mkdir -p $(VIEWS_FAULTS)
	sed '1s/^./x/' $< > $(VIEWS_FAULTS)/checksums.txt
	@if $(call views_compare,$(VIEWS_COMMITTED)/checksums.txt,$(VIEWS_FAULTS)/checksums.txt) > $(VIEWS_FAULTS)/repeat.log 2>&1; then \
	  echo "the comparison passed a changed checksum"; exit 1; \
	fi
	@grep '^FAIL' $(VIEWS_FAULTS)/repeat.log
	@echo "the comparison caught the changed checksum"
