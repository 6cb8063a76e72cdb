# ============================================================================
# backend.mk  Clock tree, routing and finishing targets of agc_quad
# ============================================================================

QUAD_BUILD   := build/agc_quad
QUAD_SCRIPTS := flow/agc_quad
QUAD_FUNC    := constraints/agc_quad_func.sdc $(sort $(wildcard constraints/agc_quad_common.sdc constraints/agc_quad_budgets.sdc))
QUAD_ARCS    := $(QUAD_SCRIPTS)/view_arcs.tcl $(QUAD_SCRIPTS)/view_arcs.py
QUAD_RUN     := $(OPENROAD) -no_init -threads $(NUM_THREADS) -exit

# Each stage logs to its own file and prints its summary lines, which begin
# with the stage name. Stamps hold the hashes of a stage's inputs, so a stage
# reruns on a change of content, never on a date alone.
define quad_stage
	BUILD_DIR=$(QUAD_BUILD) $(4) $(QUAD_RUN) $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }
	@grep '^$(3):' $(2)
endef

.PHONY: cts-quad route-quad eco-quad final-quad views-quad signoff-quad

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

cts-quad: $(QUAD_BUILD)/4_cts.odb

$(QUAD_BUILD)/4_cts.stamp: $(QUAD_BUILD)/3_place.odb FORCE
	$(call stamp,$(QUAD_BUILD)/3_place.odb $(QUAD_SCRIPTS)/4_cts.tcl flow/stage_checks.tcl flow/spares.tcl $(QUAD_FUNC),$(FLOW_SETTINGS))

$(QUAD_BUILD)/4_cts.odb: $(QUAD_BUILD)/4_cts.stamp
	$(call quad_stage,$(QUAD_SCRIPTS)/4_cts.tcl,$(QUAD_BUILD)/4_cts.log,cts)

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

route-quad: $(QUAD_BUILD)/5_route.odb

$(QUAD_BUILD)/5_route.stamp: $(QUAD_BUILD)/4_cts.odb FORCE
	$(call stamp,$(QUAD_BUILD)/4_cts.odb $(QUAD_SCRIPTS)/5_route.tcl flow/diodes.tcl flow/eco_procs.tcl flow/stage_checks.tcl flow/spares.tcl $(QUAD_FUNC),$(FLOW_SETTINGS))

$(QUAD_BUILD)/5_route.odb: $(QUAD_BUILD)/5_route.stamp
	$(call quad_stage,$(QUAD_SCRIPTS)/5_route.tcl,$(QUAD_BUILD)/5_route.log,route)

# ----------------------------------------------------------------------------
# Repair on the extracted routing
# ----------------------------------------------------------------------------

eco-quad: $(QUAD_BUILD)/5_eco.odb

$(QUAD_BUILD)/5_eco.stamp: $(QUAD_BUILD)/5_route.odb FORCE
	$(call stamp,$(QUAD_BUILD)/5_route.odb $(QUAD_SCRIPTS)/5_eco.tcl flow/diodes.tcl $(QUAD_SCRIPTS)/extract.tcl $(QUAD_SCRIPTS)/tm1_straps.txt flow/stage_checks.tcl $(QUAD_FUNC),$(FLOW_SETTINGS))

# Three rounds. Cells that a round adds have no extracted wires while it
# repairs, and a fanout buffer sized there for a bare net missed setup by
# 0.227 ns once routed, so each later round repairs on the one before's
# SPEF, and the last only sizes cells for setup and design rules.
# The routed database is first extracted bare and under the top's straps
# (extract.tcl); each round does so with its own result.
$(QUAD_BUILD)/5_eco.odb: $(QUAD_BUILD)/5_eco.stamp
	$(call quad_stage,$(QUAD_SCRIPTS)/extract.tcl,$(QUAD_BUILD)/5_extract.log,extract,EXTRACT_FROM=5_route)
	$(call quad_stage,$(QUAD_SCRIPTS)/5_eco.tcl,$(QUAD_BUILD)/5_eco_1.log,eco,ECO_FROM=5_route ECO_TO=5_eco_1)
	$(call quad_stage,$(QUAD_SCRIPTS)/5_eco.tcl,$(QUAD_BUILD)/5_eco_2.log,eco,ECO_FROM=5_eco_1 ECO_TO=5_eco_2)
	$(call quad_stage,$(QUAD_SCRIPTS)/5_eco.tcl,$(QUAD_BUILD)/5_eco.log,eco,ECO_FROM=5_eco_2 ECO_TO=5_eco ECO_SIZING=1)

# The check that stops a stage on a new timing miss must stop on the
# repaired partition once the net of its worst setup endpoint carries 1 pF.
.PHONY: check-stage-selftest
check-stage-selftest: $(QUAD_BUILD)/5_eco.odb
	$(call quad_stage,flow/stage_checks.tcl,$(QUAD_BUILD)/stage_selftest.log,selftest,STAGE_SELFTEST_ODB=$(QUAD_BUILD)/5_eco.odb STAGE_SELFTEST_SPEF=$(QUAD_BUILD)/5_eco.spef STAGE_SELFTEST_SDC=constraints/agc_quad_func.sdc)

# ----------------------------------------------------------------------------
# Fill, GDS, netlist and views
# ----------------------------------------------------------------------------

final-quad: $(QUAD_BUILD)/final.gds views-quad

$(QUAD_BUILD)/final.stamp: $(QUAD_BUILD)/5_eco.odb FORCE
	$(call stamp,$(QUAD_BUILD)/5_eco.odb $(QUAD_SCRIPTS)/6_finish.tcl,$(FLOW_SETTINGS))

$(QUAD_BUILD)/final.gds: $(QUAD_BUILD)/final.stamp
	QT_QPA_PLATFORM=offscreen $(call quad_stage,$(QUAD_SCRIPTS)/6_finish.tcl,$(QUAD_BUILD)/6_finish.log,finish)

# Each corner's view is written in a session that has only that corner
# loaded, because with both loaded the fast view takes the slow clock-to-output.
views-quad: $(QUAD_BUILD)/views/agc_quad_slow.lib $(QUAD_BUILD)/views/agc_quad_typ.lib \
            $(QUAD_BUILD)/views/agc_quad_fast.lib

$(QUAD_BUILD)/views/agc_quad.lef: $(QUAD_BUILD)/views/agc_quad_slow.lib

TYP_LIBS := $(KIT_CELLS)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
            $(foreach m,$(SRAMS),$(KIT_SRAM)/lib/$(m)_typ_1p20V_25C.lib)
export TYP_LIBS

.PRECIOUS: $(QUAD_BUILD)/views/agc_quad_%.stamp

$(QUAD_BUILD)/views/agc_quad_%.stamp: $(QUAD_BUILD)/final.gds FORCE
	$(call stamp,$(QUAD_BUILD)/final.gds $(QUAD_BUILD)/6_final.odb $(QUAD_SCRIPTS)/6_finish.tcl $(QUAD_ARCS) $(QUAD_FUNC),$(FLOW_SETTINGS) $(QUAD_CLOCK_SLEW))

# The model from write_timing_model carries no derate and assumes an ideal
# edge at clk_core, so a second session per corner times every input's setup
# and hold again and writes them into it. The view appears only once both
# sessions have passed.
$(QUAD_BUILD)/views/agc_quad_%.lib: $(QUAD_BUILD)/views/agc_quad_%.stamp
	@rm -f $@ $(QUAD_BUILD)/views/agc_quad_$*_model.lib
	VIEW_CORNER=$* $(call quad_stage,$(QUAD_SCRIPTS)/6_finish.tcl,$(QUAD_BUILD)/6_views_$*.log,views)
	@mv $@ $(QUAD_BUILD)/views/agc_quad_$*_model.lib
	VIEW_CORNER=$* $(call quad_stage,$(QUAD_SCRIPTS)/view_arcs.tcl,$(QUAD_BUILD)/6_arcs_$*.log,arcs)
	python3 $(QUAD_SCRIPTS)/view_arcs.py $(QUAD_BUILD)/views/agc_quad_$*_model.lib \
	    $(QUAD_BUILD)/views/agc_quad_$*_arcs.txt $@

signoff-quad: $(QUAD_BUILD)/final.gds
	$(SIGNOFF) run signoff/agc_quad.toml -j $(NUM_THREADS) --only layout,timing --out $(QUAD_BUILD)/signoff_lt
