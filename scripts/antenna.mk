# ============================================================================
# antenna.mk  Strict kit antenna rules on a merged GDS
# ============================================================================

# The self-test runs this file on its own, so it reads the flow settings
# when no Makefile has. The release folders are read in either case,
# because the settings' exports skip the block below in a nested make.
ifndef KIT_DIR
include flow/settings.mk
endif
include scripts/release.mk

.PHONY: check-antenna check-antenna-quad check-antenna-selftest

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

ANTENNA_GDS      ?= $(RELEASE_TOP)/final.gds
ANTENNA_TOP      ?= ajka_agc
ANTENNA_DIR      ?= build/antenna
ANTENNA_QUAD_GDS ?= $(RELEASE_QUAD)/final.gds
ANTENNA_QUAD_TOP ?= agc_quad
ANTENNA_QUAD_DIR ?= build/antenna_quad
ANTENNA_DECK     ?= $(KIT_DIR)/libs.tech/klayout/tech/drc/rule_decks/antenna.drc
ANTENNA_CELLS    ?= $(KIT_CELLS)/gds/sg13g2_stdcell.gds

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# The deck extracts the nets anew for each of its 13 metal and via levels,
# so the limit is generous.
ANTENNA_THREADS ?= 4
ANTENNA_TIMEOUT ?= 7200
ANTENNA_PYTHON  ?= python3

antenna_run = KLAYOUT="$(KLAYOUT)" PYTHON="$(ANTENNA_PYTHON)" ANTENNA_CHECK="$(1)" ANTENNA_GDS="$(2)" \
              ANTENNA_TOP="$(3)" ANTENNA_DIR="$(4)" ANTENNA_DECK="$(ANTENNA_DECK)" \
              ANTENNA_THREADS="$(ANTENNA_THREADS)" ANTENNA_TIMEOUT="$(ANTENNA_TIMEOUT)" \
              scripts/antenna/run.sh

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

# The copy of the kit's deck counts a diffusion only at the levels that
# already join it. Any marker of a gate, contact, via or diode rule fails
# the check, and a cumulative metal ratio fails above 220. Metal markers of
# 200 to 220 are listed as standing.
check-antenna:
	@$(call antenna_run,check-antenna,$(ANTENNA_GDS),$(ANTENNA_TOP),$(ANTENNA_DIR))

check-antenna-quad:
	@$(call antenna_run,check-antenna-quad,$(ANTENNA_QUAD_GDS),$(ANTENNA_QUAD_TOP),$(ANTENNA_QUAD_DIR))

# ----------------------------------------------------------------------------
# Checks of the check
# ----------------------------------------------------------------------------

# Test layouts hold the kit's inverter with a Metal3 wire on its input,
# sized for a cumulative ratio. A ratio of 20 and one of 400 with a diode
# joined on Metal2 must pass, 210 must pass with its markers listed, and
# 400 must fail on Ant.b_Metal3, alone or with a diode joined only on
# Metal4. The kit's own deck passes the last one. A missing GDS, a missing
# top cell, a kit deck that no longer takes the edits, a time limit of 5 s
# on 14,400 inverters (28 s in full), a log without the run of Ant.b_Metal3,
# a marker without its ratio and a cut report must fail as well.
ANTENNA_SELFTEST := $(ANTENNA_DIR)/selftest
ANTENNA_TEST_TOP := antenna_test

antenna_again  = $(MAKE) --no-print-directory -f scripts/antenna.mk ANTENNA_DIR=$(ANTENNA_SELFTEST)/$(1)
antenna_layout = $(KLAYOUT) -b -r scripts/antenna/test_layout.py -rd out=$(ANTENNA_SELFTEST)/$(1).gds \
                 -rd top=$(ANTENNA_TEST_TOP) -rd cells=$(ANTENNA_CELLS) -rd ratio=$(2) -rd diode=$(3) \
                 -rd copies=$(4)
antenna_parse  = $(ANTENNA_PYTHON) scripts/antenna/summary.py --check check-antenna --top $(ANTENNA_TEST_TOP) \
                 --gds $(ANTENNA_SELFTEST)/$(2).gds --summary $(ANTENNA_SELFTEST)/$(1).txt \
                 --markers $(ANTENNA_SELFTEST)/$(1)_markers.txt

check-antenna-selftest:
	rm -rf $(ANTENNA_SELFTEST)
	mkdir -p $(ANTENNA_SELFTEST)/changed_kit
	$(call antenna_layout,short,20,none,1)
	$(call antenna_layout,long,400,none,1)
	$(call antenna_layout,standing,210,none,1)
	$(call antenna_layout,diode_below,400,below,1)
	$(call antenna_layout,diode_above,400,above,1)
	$(call antenna_layout,many,20,none,120)

	$(call antenna_again,short) check-antenna ANTENNA_GDS=$(ANTENNA_SELFTEST)/short.gds \
	    ANTENNA_TOP=$(ANTENNA_TEST_TOP) > $(ANTENNA_SELFTEST)/short.log 2>&1
	grep -q '^check-antenna: PASS, 31 rules ran without markers$$' $(ANTENNA_SELFTEST)/short.log

	! $(call antenna_again,long) check-antenna ANTENNA_GDS=$(ANTENNA_SELFTEST)/long.gds \
	    ANTENNA_TOP=$(ANTENNA_TEST_TOP) > $(ANTENNA_SELFTEST)/long.log 2>&1
	grep -q '^check-antenna: FAIL: metal markers over ratio 220: Ant\.b_Metal3 (2), ' $(ANTENNA_SELFTEST)/long.log
	grep -q '^Ant\.b_Metal3  *400\.00 ' $(ANTENNA_SELFTEST)/long.log

	$(call antenna_again,standing) check-antenna ANTENNA_GDS=$(ANTENNA_SELFTEST)/standing.gds \
	    ANTENNA_TOP=$(ANTENNA_TEST_TOP) > $(ANTENNA_SELFTEST)/standing.log 2>&1
	grep -q '^check-antenna: PASS, 31 rules ran, 10 metal markers of ratio 200 to 220 listed$$' \
	    $(ANTENNA_SELFTEST)/standing.log
	grep -q '^Ant\.b_Metal3  *210\.00  *200  *standing ' $(ANTENNA_SELFTEST)/standing.log

	$(call antenna_again,diode_below) check-antenna ANTENNA_GDS=$(ANTENNA_SELFTEST)/diode_below.gds \
	    ANTENNA_TOP=$(ANTENNA_TEST_TOP) > $(ANTENNA_SELFTEST)/diode_below.log 2>&1
	grep -q '^check-antenna: PASS, 31 rules ran without markers$$' $(ANTENNA_SELFTEST)/diode_below.log

	! $(call antenna_again,diode_above) check-antenna ANTENNA_GDS=$(ANTENNA_SELFTEST)/diode_above.gds \
	    ANTENNA_TOP=$(ANTENNA_TEST_TOP) > $(ANTENNA_SELFTEST)/diode_above.log 2>&1
	grep -q '^check-antenna: FAIL: metal markers over ratio 220: Ant\.b_Metal3 (2), ' \
	    $(ANTENNA_SELFTEST)/diode_above.log

	$(KLAYOUT) -b -r $(ANTENNA_DECK) -rd input=$(ANTENNA_SELFTEST)/diode_above.gds -rd topcell=$(ANTENNA_TEST_TOP) \
	    -rd report=$(abspath $(ANTENNA_SELFTEST))/kit_deck.lyrdb -rd log=$(ANTENNA_SELFTEST)/kit_deck.log \
	    -rd threads=$(ANTENNA_THREADS) -rd run_mode=deep > $(ANTENNA_SELFTEST)/kit_deck_klayout.log 2>&1
	$(call antenna_parse,kit_deck,diode_above) --report $(ANTENNA_SELFTEST)/kit_deck.lyrdb \
	    --log $(ANTENNA_SELFTEST)/kit_deck.log > $(ANTENNA_SELFTEST)/kit_deck.out 2>&1
	grep -q '^check-antenna: PASS, 31 rules ran without markers$$' $(ANTENNA_SELFTEST)/kit_deck.out
	@echo "check-antenna-selftest: the kit's own deck passes the diode joined only on Metal4, the strict copy fails it"

	! $(call antenna_again,missing) check-antenna ANTENNA_GDS=$(ANTENNA_SELFTEST)/absent.gds \
	    > $(ANTENNA_SELFTEST)/missing.log 2>&1
	grep -q '^check-antenna: FAIL: missing $(ANTENNA_SELFTEST)/absent.gds$$' $(ANTENNA_SELFTEST)/missing.log

	! $(call antenna_again,no_top) check-antenna ANTENNA_GDS=$(ANTENNA_SELFTEST)/short.gds \
	    ANTENNA_TOP=absent > $(ANTENNA_SELFTEST)/no_top.log 2>&1
	grep -q '^check-antenna: FAIL: KLayout exit 1: ERROR: .*Cell name absent not found' $(ANTENNA_SELFTEST)/no_top.log

	sed 's/area(d) > 0\.16 ? 1 : 0/area(d) > 0.2 ? 1 : 0/' $(ANTENNA_DECK) > $(ANTENNA_SELFTEST)/changed_kit/antenna.drc
	! $(call antenna_again,changed_kit) check-antenna ANTENNA_GDS=$(ANTENNA_SELFTEST)/short.gds \
	    ANTENNA_TOP=$(ANTENNA_TEST_TOP) ANTENNA_DECK=$(ANTENNA_SELFTEST)/changed_kit/antenna.drc \
	    > $(ANTENNA_SELFTEST)/changed_kit.log 2>&1
	grep -q "^check-antenna: FAIL: kit deck .*/changed_kit/antenna\.drc no longer takes the strict edits: " \
	    $(ANTENNA_SELFTEST)/changed_kit.log

	! $(call antenna_again,time_limit) check-antenna ANTENNA_GDS=$(ANTENNA_SELFTEST)/many.gds \
	    ANTENNA_TOP=$(ANTENNA_TEST_TOP) ANTENNA_TIMEOUT=5 > $(ANTENNA_SELFTEST)/time_limit.log 2>&1
	grep -q '^check-antenna: FAIL: KLayout timed out after 5 s$$' $(ANTENNA_SELFTEST)/time_limit.log

	grep -v 'Executing Ant\.b_Metal3$$' $(ANTENNA_SELFTEST)/standing/antenna.log > $(ANTENNA_SELFTEST)/no_metal3.log
	! cmp -s $(ANTENNA_SELFTEST)/standing/antenna.log $(ANTENNA_SELFTEST)/no_metal3.log
	! $(call antenna_parse,no_metal3,standing) --report $(ANTENNA_SELFTEST)/standing/antenna.lyrdb \
	    --log $(ANTENNA_SELFTEST)/no_metal3.log > $(ANTENNA_SELFTEST)/no_metal3.out 2>&1
	grep -q '^check-antenna: FAIL: rule Ant\.b_Metal3 did not run$$' $(ANTENNA_SELFTEST)/no_metal3.out

	sed '/\[#sum_m1_m3\]/d' $(ANTENNA_SELFTEST)/standing/antenna.lyrdb > $(ANTENNA_SELFTEST)/no_ratio.lyrdb
	! $(call antenna_parse,no_ratio,standing) --report $(ANTENNA_SELFTEST)/no_ratio.lyrdb \
	    --log $(ANTENNA_SELFTEST)/standing/antenna.log > $(ANTENNA_SELFTEST)/no_ratio.out 2>&1
	grep -q '^check-antenna: FAIL: marker of Ant\.b_Metal3 at .* has no readable sum_m1_m3 value$$' \
	    $(ANTENNA_SELFTEST)/no_ratio.out

	head -c 12000 $(ANTENNA_SELFTEST)/standing/antenna.lyrdb > $(ANTENNA_SELFTEST)/cut.lyrdb
	! $(call antenna_parse,cut,standing) --report $(ANTENNA_SELFTEST)/cut.lyrdb \
	    --log $(ANTENNA_SELFTEST)/standing/antenna.log > $(ANTENNA_SELFTEST)/cut.out 2>&1
	grep -q '^check-antenna: FAIL: report .*cut\.lyrdb: ' $(ANTENNA_SELFTEST)/cut.out

	@echo "check-antenna-selftest: PASS, every bad input failed its check"
