# ============================================================================
# Makefile  Build, flow and check targets of Ajka-AGC
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := all

include flow/settings.mk
-include scripts/release.mk
-include tb/tb.mk
-include flow/ajka_agc/ajka_agc.mk
-include flow/agc_quad/backend.mk
-include scripts/checks.mk
-include scripts/flat.mk
-include scripts/tm1_cover.mk
-include scripts/floorplan.mk
-include scripts/views.mk
-include scripts/handoff.mk
-include scripts/view_diff.mk
-include scripts/density.mk
-include scripts/antenna.mk
include scripts/spares.mk
-include scripts/strip_guides.mk
-include scripts/tree_budget.mk

SYNTH_DIR := build/synth
QUAD_DIR  := build/agc_quad
QUAD_SDC  := $(sort $(wildcard constraints/agc_quad_*.sdc))

# ----------------------------------------------------------------------------
# RTL file lists
# ----------------------------------------------------------------------------

# A design description names the files of its level. Without one, every
# module file in rtl/ is read.
json_files = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(d["files"]))' $(1))
json_defines = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(d.get("defines") or []))' $(1))

QUAD_JSON := $(wildcard designs/agc_quad.json)
TOP_JSON  := $(firstword $(wildcard designs/ajka_agc.json design.json))
QUAD_RTL  := $(if $(QUAD_JSON),$(call json_files,$(QUAD_JSON)),$(sort $(wildcard rtl/*.sv)))
TOP_RTL   := $(if $(TOP_JSON),$(call json_files,$(TOP_JSON)),$(sort $(wildcard rtl/*.sv)))
QUAD_DEFINES := $(if $(QUAD_JSON),$(call json_defines,$(QUAD_JSON)))
TOP_DEFINES  := $(if $(TOP_JSON),$(call json_defines,$(TOP_JSON)))

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stage reruns when the content of its inputs changes, never on a date
# alone: each stamp holds the hashes of the inputs and the settings, and is
# rewritten only when they differ from the last run.
define stamp
	@mkdir -p $(@D)
	@test -n "$(strip $(1))" || { echo "stamp: no inputs for $@" >&2; exit 1; }
	@{ sha256sum $(1); echo "$(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FLOW_SETTINGS = $(YOSYS) $(OPENROAD) $(NUM_THREADS) $(PLACE_DENSITY) $(QUAD_PLACE_DENSITY) $(TARGET_UTIL) $(SCAN_CHAINS) \
                $(CLOCK_PERIOD_PS) $(DONT_USE_CELLS) $(PDK_ROOT) $(FLOW_HOME)

OPENROAD_RUN = $(OPENROAD) -no_init -threads $(NUM_THREADS) -exit

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

.PHONY: synth-quad synth-top
synth-quad: $(SYNTH_DIR)/agc_quad.v
synth-top: $(SYNTH_DIR)/ajka_agc.v

$(SYNTH_DIR)/agc_quad.stamp: FORCE
	$(call stamp,$(QUAD_RTL) flow/synth/synth.tcl flow/settings.mk,$(FLOW_SETTINGS) $(QUAD_DEFINES))

$(SYNTH_DIR)/agc_quad.v: $(SYNTH_DIR)/agc_quad.stamp
	TOP=agc_quad OUT_DIR=$(SYNTH_DIR) RTL_FILES="$(QUAD_RTL)" RTL_DEFINES="$(QUAD_DEFINES)" \
	    $(YOSYS) -c flow/synth/synth.tcl -l $(SYNTH_DIR)/agc_quad.log > /dev/null
	@sed -n '/design hierarchy/,/^$$/p' $(SYNTH_DIR)/agc_quad.cells.rpt | head -8

$(SYNTH_DIR)/ajka_agc.stamp: FORCE
	$(call stamp,$(TOP_RTL) flow/synth/synth.tcl flow/settings.mk,$(FLOW_SETTINGS) $(TOP_DEFINES))

$(SYNTH_DIR)/ajka_agc.v: $(SYNTH_DIR)/ajka_agc.stamp
	TOP=ajka_agc BLACKBOX=agc_quad OUT_DIR=$(SYNTH_DIR) RTL_FILES="$(TOP_RTL)" RTL_DEFINES="$(TOP_DEFINES)" \
	    $(YOSYS) -c flow/synth/synth.tcl -l $(SYNTH_DIR)/ajka_agc.log > /dev/null
	@sed -n '/design hierarchy/,/^$$/p' $(SYNTH_DIR)/ajka_agc.cells.rpt | head -8

# ----------------------------------------------------------------------------
# agc_quad physical flow
# ----------------------------------------------------------------------------

.PHONY: floorplan-quad place-quad picture-quad
floorplan-quad: $(QUAD_DIR)/2_grid.odb
place-quad: $(QUAD_DIR)/3_place.odb
picture-quad: $(QUAD_DIR)/agc_quad_place.png

# Small copies of the layout pictures and the placement density map for runs/
.PHONY: pictures
pictures: build/ajka_agc/ajka_agc_final.png build/agc_quad/final.gds $(QUAD_DIR)/agc_quad_place.png
	python3 scripts/small_png.py build/ajka_agc/ajka_agc_final.png runs/ajka_agc_route.png 1200
	python3 scripts/small_png.py build/agc_quad/agc_quad_final.png runs/agc_quad_route.png 500
	python3 scripts/small_png.py $(QUAD_DIR)/agc_quad_place.png runs/agc_quad_place.png 500
	python3 scripts/density_map.py $(QUAD_DIR)/reports/3_density.rpt runs/agc_quad_density.png \
	    "agc_quad placement density, release 2.2"

$(QUAD_DIR)/1_synth.v: $(SYNTH_DIR)/agc_quad.v
	@mkdir -p $(@D)
	cp $< $@

$(QUAD_DIR)/2_floorplan.stamp: $(QUAD_DIR)/1_synth.v FORCE
	$(call stamp,$(QUAD_DIR)/1_synth.v flow/agc_quad/2_floorplan.tcl $(QUAD_SDC) flow/settings.mk,$(FLOW_SETTINGS))

$(QUAD_DIR)/2_floorplan.odb: $(QUAD_DIR)/2_floorplan.stamp
	BUILD_DIR=$(QUAD_DIR) $(OPENROAD_RUN) flow/agc_quad/2_floorplan.tcl > $(QUAD_DIR)/2_floorplan.log 2>&1 \
	    || { tail -20 $(QUAD_DIR)/2_floorplan.log; exit 1; }
	@grep '^floorplan:' $(QUAD_DIR)/2_floorplan.log

$(QUAD_DIR)/2_grid.stamp: $(QUAD_DIR)/2_floorplan.odb FORCE
	$(call stamp,$(QUAD_DIR)/2_floorplan.odb flow/agc_quad/2_grid.tcl,$(FLOW_SETTINGS))

$(QUAD_DIR)/2_grid.odb: $(QUAD_DIR)/2_grid.stamp
	BUILD_DIR=$(QUAD_DIR) $(OPENROAD_RUN) flow/agc_quad/2_grid.tcl > $(QUAD_DIR)/2_grid.log 2>&1 \
	    || { tail -20 $(QUAD_DIR)/2_grid.log; exit 1; }
	@grep '^floorplan:\|PSM-0040' $(QUAD_DIR)/2_grid.log
	@scripts/pdn_warnings.sh $(QUAD_DIR)/2_grid.log || { rm -f $@; exit 1; }

$(QUAD_DIR)/3_place.stamp: $(QUAD_DIR)/2_grid.odb FORCE
	$(call stamp,$(QUAD_DIR)/2_grid.odb flow/agc_quad/3_place.tcl flow/agc_quad/3_check.tcl flow/spares.tcl flow/stage_checks.tcl $(QUAD_SDC),$(FLOW_SETTINGS))

# The repair is timed at both corners before and after, in sessions of
# their own, and a new miss deletes the placed database.
$(QUAD_DIR)/3_place.odb: $(QUAD_DIR)/3_place.stamp
	BUILD_DIR=$(QUAD_DIR) $(OPENROAD_RUN) flow/agc_quad/3_place.tcl > $(QUAD_DIR)/3_place.log 2>&1 \
	    || { tail -20 $(QUAD_DIR)/3_place.log; rm -f $@; exit 1; }
	@grep '^place:' $(QUAD_DIR)/3_place.log
	BUILD_DIR=$(QUAD_DIR) CHECK_DB=3_2_spares.odb CHECK_OUT=3_misses_before.txt \
	    $(OPENROAD_RUN) flow/agc_quad/3_check.tcl > $(QUAD_DIR)/3_check_before.log 2>&1 \
	    || { tail -20 $(QUAD_DIR)/3_check_before.log; rm -f $@; exit 1; }
	BUILD_DIR=$(QUAD_DIR) CHECK_DB=3_place.odb CHECK_BEFORE=3_misses_before.txt \
	    $(OPENROAD_RUN) flow/agc_quad/3_check.tcl > $(QUAD_DIR)/3_check.log 2>&1 \
	    || { tail -20 $(QUAD_DIR)/3_check.log; rm -f $@; exit 1; }
	@grep '^check:' $(QUAD_DIR)/3_check_before.log $(QUAD_DIR)/3_check.log

$(QUAD_DIR)/agc_quad_place.png: $(QUAD_DIR)/3_place.odb flow/agc_quad/picture.tcl
	@rm -f $@
	QT_QPA_PLATFORM=offscreen BUILD_DIR=$(QUAD_DIR) $(OPENROAD_RUN) flow/agc_quad/picture.tcl \
	    > $(QUAD_DIR)/picture.log 2>&1 || { tail -20 $(QUAD_DIR)/picture.log; exit 1; }
	@test -s $@

# ----------------------------------------------------------------------------
# Checks of the placed partition
# ----------------------------------------------------------------------------

# check-floorplan holds every 40 um bin of the placement to 60 % and only
# warns on utilization. Told that the database is final (CHECK_STAGE=final),
# it holds utilization to its target and reports the peak bin without a limit.
CHECK_DB    ?= $(QUAD_DIR)/3_place.odb
CHECK_STAGE ?= placement

.PHONY: check-floorplan check-constraints-quad early-quad
check-floorplan: $(CHECK_DB)
	CHECK_DB=$(CHECK_DB) CHECK_STAGE=$(CHECK_STAGE) $(OPENROAD_RUN) scripts/check_floorplan.tcl

# Each mode is read in a session of its own. Any STA warning (a name that
# matches nothing, an unknown command) fails the check, as do unconstrained
# endpoints and supply pins left unconnected.
check-constraints-quad: $(QUAD_DIR)/3_place.odb
	@for mode in func shift bist; do \
	    log=$(QUAD_DIR)/check_$$mode.log; \
	    MODE=$$mode BUILD_DIR=$(QUAD_DIR) $(OPENROAD_RUN) flow/agc_quad/check_constraints.tcl > $$log 2>&1 \
	        || { tail -20 $$log; exit 1; }; \
	    if grep -E '^\[(WARNING|ERROR) (STA|ODB|PSM|ORD)' $$log; then echo "check: $$mode: warnings above" >&2; exit 1; fi; \
	    grep '^check:' $$log; \
	done

early-quad: $(QUAD_DIR)/3_place.odb
	$(SIGNOFF) run signoff/agc_quad.toml --early $(QUAD_DIR)/3_place.odb --out $(QUAD_DIR)/early

# ----------------------------------------------------------------------------
# Aggregates
# ----------------------------------------------------------------------------

.PHONY: all ci ci-quad signoff
all: synth-quad synth-top place-quad picture-quad

ci-quad: place-quad check-constraints-quad check-floorplan early-quad

# Landing checks: both levels' bench and mutants, the two-engine bench, the
# partition through placement and both levels' early constraint runs
ci:
	scripts/ci.sh

# Both levels to GDS, both sign-off runs and the project's own checks. It
# takes hours and runs outside CI.
signoff:
	scripts/signoff.sh
