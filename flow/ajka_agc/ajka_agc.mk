# ============================================================================
# ajka_agc.mk  Partition views and top-level flow through placement
# ============================================================================

TOP_BUILD      := build/ajka_agc
QUAD_ABSTRACT  := build/agc_quad/abstract
QUAD_PLACED    ?= build/agc_quad/3_place.odb
TOP_NETLIST    ?= build/synth/ajka_agc.v
TOP_SDC        := constraints/ajka_agc_func.sdc
TOP_SCRIPTS    := flow/ajka_agc
TYP_CORNER     := typ_1p20V_25C

.PHONY: abstract-quad floorplan-top place-top top-force

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stage reruns when the content of its inputs changes. Each stamp holds the
# checksum of those inputs and is rewritten only when the sum differs.
define top_stamp
	@mkdir -p $(@D)
	@sha256sum $(1) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

top-force:

# Runs one OpenROAD script with its log; $(1) is the script, $(2) the log.
define top_openroad
	@mkdir -p $(TOP_BUILD)/logs
	$(OPENROAD) -no_init -exit $(TOP_SCRIPTS)/$(1) > $(TOP_BUILD)/logs/$(2).log 2>&1 \
	    || { tail -20 $(TOP_BUILD)/logs/$(2).log; exit 1; }
endef

# ----------------------------------------------------------------------------
# Partition views
# ----------------------------------------------------------------------------

QUAD_LIBS_slow := $(KIT_CELLS)/lib/sg13g2_stdcell_$(SLOW_CORNER).lib \
                  $(KIT_SRAM)/lib/$(WINDOW_SRAM)_$(SLOW_CORNER).lib
QUAD_LIBS_typ  := $(KIT_CELLS)/lib/sg13g2_stdcell_$(TYP_CORNER).lib \
                  $(KIT_SRAM)/lib/$(WINDOW_SRAM)_$(TYP_CORNER).lib
QUAD_LIBS_fast := $(KIT_CELLS)/lib/sg13g2_stdcell_$(FAST_CORNER).lib \
                  $(KIT_SRAM)/lib/$(WINDOW_SRAM)_$(FAST_SRAM_CORNER).lib

TOP_INPUTS_abstract := $(QUAD_PLACED) $(TOP_SCRIPTS)/abstract.tcl

$(TOP_BUILD)/stamps/abstract.sum: $(TOP_INPUTS_abstract) top-force
	$(call top_stamp,$(TOP_INPUTS_abstract))

# One session per corner: with several corners loaded, every view gets the
# slow corner's clock-to-output.
$(QUAD_ABSTRACT)/agc_quad_%.lib: $(TOP_BUILD)/stamps/abstract.sum
	@mkdir -p $(TOP_BUILD)/logs
	CORNER=$* CORNER_LIBS="$(QUAD_LIBS_$*)" QUAD_ODB=$(QUAD_PLACED) ABSTRACT_DIR=$(QUAD_ABSTRACT) QUAD_CLOCK=ideal \
	$(OPENROAD) -no_init -exit -threads $(NUM_THREADS) $(TOP_SCRIPTS)/abstract.tcl \
	    > $(TOP_BUILD)/logs/abstract_$*.log 2>&1 \
	    || { tail -20 $(TOP_BUILD)/logs/abstract_$*.log; exit 1; }

$(QUAD_ABSTRACT)/agc_quad.lef: $(QUAD_ABSTRACT)/agc_quad_slow.lib

abstract-quad: $(QUAD_ABSTRACT)/agc_quad.lef $(QUAD_ABSTRACT)/agc_quad_typ.lib \
               $(QUAD_ABSTRACT)/agc_quad_fast.lib

# ----------------------------------------------------------------------------
# Top level
# ----------------------------------------------------------------------------

export BUILD_DIR     = $(TOP_BUILD)
export TOP_NETLIST
export TOP_SDC
# The top is laid out on the routed partition's LEF, whose obstructions cover
# the partition's own wires. The placement abstract left gaps beside the
# north pins, and the top's wires there touched the partition's Metal2 and
# Metal3 in the merged layout (shorts in the first sign-off run).
QUAD_ROUTED_LEF := build/agc_quad/views/agc_quad.lef
export QUAD_LEF      = $(QUAD_ROUTED_LEF)
export QUAD_SLOW_LIB = $(QUAD_ABSTRACT)/agc_quad_slow.lib
export QUAD_FAST_LIB = $(QUAD_ABSTRACT)/agc_quad_fast.lib

TOP_LOAD := $(TOP_SCRIPTS)/load.tcl flow/settings.mk

TOP_INPUTS_floorplan := $(TOP_LOAD) $(TOP_SCRIPTS)/floorplan.tcl $(TOP_NETLIST) \
                        $(QUAD_ROUTED_LEF) $(QUAD_ABSTRACT)/agc_quad_slow.lib
TOP_INPUTS_macros    := $(TOP_LOAD) $(TOP_SCRIPTS)/macros.tcl $(TOP_BUILD)/2_1_floorplan.odb
TOP_INPUTS_grid      := $(TOP_LOAD) $(TOP_SCRIPTS)/grid.tcl $(TOP_BUILD)/2_2_macros.odb
TOP_INPUTS_pins      := $(TOP_LOAD) $(TOP_SCRIPTS)/pins.tcl $(TOP_BUILD)/2_3_grid.odb
TOP_INPUTS_place     := $(TOP_LOAD) $(TOP_SCRIPTS)/place.tcl $(TOP_BUILD)/2_4_pins.odb \
                        constraints/ajka_agc_func.sdc constraints/ajka_agc_common.sdc \
                        constraints/ajka_agc_budgets.sdc $(QUAD_ABSTRACT)/agc_quad_fast.lib \
                        flow/eco_procs.tcl flow/stage_checks.tcl flow/spares.tcl

$(foreach stage,floorplan macros grid pins place,$(eval \
$(TOP_BUILD)/stamps/$(stage).sum: $(TOP_INPUTS_$(stage)) top-force ; $$(call top_stamp,$(TOP_INPUTS_$(stage)))))

$(TOP_BUILD)/2_1_floorplan.odb: $(TOP_BUILD)/stamps/floorplan.sum
	$(call top_openroad,floorplan.tcl,2_1_floorplan)

$(TOP_BUILD)/2_2_macros.odb: $(TOP_BUILD)/stamps/macros.sum
	$(call top_openroad,macros.tcl,2_2_macros)

$(TOP_BUILD)/2_3_grid.odb: $(TOP_BUILD)/stamps/grid.sum
	$(call top_openroad,grid.tcl,2_3_grid)
	@scripts/pdn_warnings.sh $(TOP_BUILD)/logs/2_3_grid.log || { rm -f $@; exit 1; }

$(TOP_BUILD)/2_4_pins.odb: $(TOP_BUILD)/stamps/pins.sum
	$(call top_openroad,pins.tcl,2_4_pins)

$(TOP_BUILD)/3_place.odb: $(TOP_BUILD)/stamps/place.sum
	$(call top_openroad,place.tcl,3_place)

# A small picture of the placement, drawn from its DEF. KLayout takes LEF
# paths from the DEF's folder, so they are passed whole.
$(TOP_BUILD)/ajka_agc_place.png: $(TOP_BUILD)/3_place.odb $(TOP_SCRIPTS)/picture.py
	PICTURE_DEF=$(TOP_BUILD)/3_place.def PICTURE_PNG=$@ \
	PICTURE_LEFS="$(abspath $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) $(QUAD_ROUTED_LEF))" \
	$(KLAYOUT) -zz -r $(TOP_SCRIPTS)/picture.py

floorplan-top: $(TOP_BUILD)/2_4_pins.odb

place-top: $(TOP_BUILD)/3_place.odb $(TOP_BUILD)/ajka_agc_place.png

# ----------------------------------------------------------------------------
# Partition views from the clock tree on
# ----------------------------------------------------------------------------

# The top's tree is balanced against the partition's own insertion delay,
# which the placement view (ideal clock) does not carry. From the tree stage
# on, the top times the partitions by their routed and extracted views, the
# same views that sign-off and the ECO rounds read. Views taken from the
# partition's post-tree database, used up to run R13, read input setup up to
# 0.96 ns more lenient (adc_data, ls_sel, cfg_*) and input pins up to
# 0.08 pF lighter, so the tree and routing stages met timing that the
# extracted top then missed by 0.64 ns.
QUAD_ROUTED_VIEWS := build/agc_quad/views/agc_quad_slow.lib build/agc_quad/views/agc_quad_fast.lib

export QUAD_TREE_SLOW_LIB = $(word 1,$(QUAD_ROUTED_VIEWS))
export QUAD_TREE_FAST_LIB = $(word 2,$(QUAD_ROUTED_VIEWS))

TOP_TREE_VIEWS := $(QUAD_ROUTED_VIEWS)

# ----------------------------------------------------------------------------
# Clock tree and routing
# ----------------------------------------------------------------------------

TOP_CONSTRAINTS := constraints/ajka_agc_func.sdc constraints/ajka_agc_common.sdc \
                   constraints/ajka_agc_budgets.sdc

TOP_INPUTS_congestion := $(TOP_LOAD) $(TOP_SCRIPTS)/5_route.tcl $(TOP_BUILD)/3_place.odb \
                         $(TOP_TREE_VIEWS) $(TOP_CONSTRAINTS)
TOP_INPUTS_cts        := $(TOP_LOAD) $(TOP_SCRIPTS)/4_cts.tcl flow/stage_checks.tcl $(TOP_BUILD)/3_place.odb \
                         $(TOP_TREE_VIEWS) $(TOP_CONSTRAINTS)
TOP_INPUTS_route      := $(TOP_LOAD) $(TOP_SCRIPTS)/5_route.tcl flow/diodes.tcl $(TOP_SCRIPTS)/pin_diodes.tcl flow/stage_checks.tcl $(TOP_BUILD)/4_cts.odb \
                         $(TOP_TREE_VIEWS) $(TOP_CONSTRAINTS)

$(foreach stage,congestion cts route,$(eval \
$(TOP_BUILD)/stamps/$(stage).sum: $(TOP_INPUTS_$(stage)) top-force ; $$(call top_stamp,$(TOP_INPUTS_$(stage)))))

# Global route of the placement alone, for its congestion report
$(TOP_BUILD)/3_congestion.odb: export ROUTE_FROM = 3_place.odb
$(TOP_BUILD)/3_congestion.odb: $(TOP_BUILD)/stamps/congestion.sum
	$(call top_openroad,5_route.tcl,3_congestion)

$(TOP_BUILD)/4_cts.odb: $(TOP_BUILD)/stamps/cts.sum
	$(call top_openroad,4_cts.tcl,4_cts)

$(TOP_BUILD)/5_1_grt.odb: export ROUTE_FROM = 4_cts.odb
$(TOP_BUILD)/5_1_grt.odb: $(TOP_BUILD)/stamps/route.sum
	$(call top_openroad,5_route.tcl,5_route)

# The placement with the gcells that overflow in its global route
$(TOP_BUILD)/ajka_agc_congestion.png: $(TOP_BUILD)/3_congestion.odb $(TOP_SCRIPTS)/picture.py
	PICTURE_DEF=$(TOP_BUILD)/3_place.def PICTURE_PNG=$@ \
	PICTURE_CONGESTION=$(TOP_BUILD)/reports/3_congestion.rpt \
	PICTURE_LEFS="$(abspath $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) $(QUAD_ROUTED_LEF))" \
	$(KLAYOUT) -zz -r $(TOP_SCRIPTS)/picture.py

# The flow's own static IR estimate of the placed top's grid, with fixed
# powers near the virus load: 77.6 mW a partition (R10 virus run), 8 mW a
# capture SRAM and 30 mW over the top's cells.
.PHONY: ir-estimate-top
ir-estimate-top: $(TOP_BUILD)/3_place.odb
	@mkdir -p $(TOP_BUILD)/ir_estimate
	IR_ODB=$(TOP_BUILD)/3_place.odb IR_OUT=$(TOP_BUILD)/ir_estimate/ir \
	QUAD_WATTS=0.07758 SRAM_WATTS=0.0080 CELL_WATTS=0.030 \
	$(OPENROAD) -no_init -exit $(TOP_SCRIPTS)/ir_estimate.tcl > $(TOP_BUILD)/ir_estimate/ir.log 2>&1 \
	    || { tail -20 $(TOP_BUILD)/ir_estimate/ir.log; exit 1; }
	python3 $(TOP_SCRIPTS)/ir_regions.py $(TOP_BUILD)/ir_estimate/ir

.PHONY: congestion-top cts-top route-top
congestion-top: $(TOP_BUILD)/3_congestion.odb $(TOP_BUILD)/ajka_agc_congestion.png
cts-top: $(TOP_BUILD)/4_cts.odb
route-top: $(TOP_BUILD)/5_1_grt.odb

# Detailed routing, tried only once global routing has no overflow
TOP_INPUTS_detail := $(TOP_LOAD) $(TOP_SCRIPTS)/6_detail.tcl flow/stage_checks.tcl $(TOP_BUILD)/5_1_grt.odb \
                     $(TOP_TREE_VIEWS) $(TOP_CONSTRAINTS)

$(TOP_BUILD)/stamps/detail.sum: $(TOP_INPUTS_detail) top-force
	$(call top_stamp,$(TOP_INPUTS_detail))

$(TOP_BUILD)/6_route.odb: $(TOP_BUILD)/stamps/detail.sum
	$(call top_openroad,6_detail.tcl,6_detail)

.PHONY: detail-top
detail-top: $(TOP_BUILD)/6_route.odb

# ----------------------------------------------------------------------------
# Repair on the extracted routing
# ----------------------------------------------------------------------------

# Each round reads the extraction of the database before it. Shift goes
# first, so that the functional rounds repair setup over its hold buffers.
# The first functional round only buffers long wires (6_eco.tcl), so that
# the second repairs on an extraction that holds those buffers' wires.
# A second functional round on the extraction of the first mended the slew
# and capacitance that the first round's new wires left (6 slew and 13
# capacitance pins on a trial top), but costs another detailed route.
# The rounds time the partitions by their routed views, as sign-off does.

TOP_ROUTED_SPEF := $(addprefix $(TOP_BUILD)/,6_route.spef 6_1_eco.spef 6_2_eco.spef 6_3_eco.spef 6_eco.spef)

$(TOP_ROUTED_SPEF): $(TOP_BUILD)/%.spef: $(TOP_BUILD)/%.odb $(TOP_SCRIPTS)/extract.tcl
	EXTRACT_FROM=$* \
	$(OPENROAD) -no_init -exit $(TOP_SCRIPTS)/extract.tcl > $(TOP_BUILD)/logs/extract_$*.log 2>&1 \
	    || { tail -20 $(TOP_BUILD)/logs/extract_$*.log; exit 1; }
	@grep '^extract:' $(TOP_BUILD)/logs/extract_$*.log
	@test -s $@

TOP_SHIFT := constraints/ajka_agc_shift.sdc constraints/ajka_agc_common.sdc
TOP_ECO   := $(TOP_LOAD) $(TOP_SCRIPTS)/6_eco.tcl flow/diodes.tcl $(TOP_SCRIPTS)/pin_diodes.tcl flow/stage_checks.tcl $(QUAD_ROUTED_VIEWS)

TOP_INPUTS_eco_1 := $(TOP_ECO) $(TOP_SHIFT) $(TOP_BUILD)/6_route.odb $(TOP_BUILD)/6_route.spef
TOP_INPUTS_eco_2 := $(TOP_ECO) $(TOP_CONSTRAINTS) $(TOP_BUILD)/6_1_eco.odb $(TOP_BUILD)/6_1_eco.spef \
                    $(TOP_BUILD)/reports/6_route_misses.txt
TOP_INPUTS_eco_3 := $(TOP_ECO) $(TOP_CONSTRAINTS) $(TOP_BUILD)/6_2_eco.odb $(TOP_BUILD)/6_2_eco.spef \
                    $(TOP_BUILD)/reports/6_2_eco_misses_before.txt
TOP_INPUTS_eco_4 := $(TOP_ECO) $(TOP_CONSTRAINTS) $(TOP_BUILD)/6_3_eco.odb $(TOP_BUILD)/6_3_eco.spef \
                    $(TOP_BUILD)/reports/6_3_eco_misses_before.txt

$(foreach stage,eco_1 eco_2 eco_3 eco_4,$(eval \
$(TOP_BUILD)/stamps/$(stage).sum: $(TOP_INPUTS_$(stage)) top-force ; $$(call top_stamp,$(TOP_INPUTS_$(stage)))))

$(TOP_BUILD)/6_1_eco.odb: export ECO_MODE = shift
$(TOP_BUILD)/6_1_eco.odb: export ECO_STEP = hold
$(TOP_BUILD)/6_1_eco.odb: export ECO_FROM = 6_route
$(TOP_BUILD)/6_1_eco.odb: export ECO_TO   = 6_1_eco
$(TOP_BUILD)/6_1_eco.odb: $(TOP_BUILD)/stamps/eco_1.sum
	$(call top_openroad,6_eco.tcl,6_1_eco)

$(TOP_BUILD)/6_2_eco.odb: export ECO_MODE = func
$(TOP_BUILD)/6_2_eco.odb: export ECO_STEP = buffers
$(TOP_BUILD)/6_2_eco.odb: export ECO_FROM = 6_1_eco
$(TOP_BUILD)/6_2_eco.odb: export ECO_TO   = 6_2_eco
$(TOP_BUILD)/6_2_eco.odb: export ECO_FUNC_BEFORE = 6_route
$(TOP_BUILD)/6_2_eco.odb: $(TOP_BUILD)/stamps/eco_2.sum
	$(call top_openroad,6_eco.tcl,6_2_eco)

$(TOP_BUILD)/6_3_eco.odb: export ECO_MODE = func
$(TOP_BUILD)/6_3_eco.odb: export ECO_STEP = repair
$(TOP_BUILD)/6_3_eco.odb: export ECO_FROM = 6_2_eco
$(TOP_BUILD)/6_3_eco.odb: export ECO_TO   = 6_3_eco
$(TOP_BUILD)/6_3_eco.odb: $(TOP_BUILD)/stamps/eco_3.sum
	$(call top_openroad,6_eco.tcl,6_3_eco)

# The repair round's new buffers are timed on bare nets, so a round that
# only sizes cells follows on its extraction, and the three functional
# rounds are judged together at its end.
$(TOP_BUILD)/6_eco.odb: export ECO_MODE = func
$(TOP_BUILD)/6_eco.odb: export ECO_STEP = sizing
$(TOP_BUILD)/6_eco.odb: export ECO_FROM = 6_3_eco
$(TOP_BUILD)/6_eco.odb: export ECO_TO   = 6_eco
$(TOP_BUILD)/6_eco.odb: $(TOP_BUILD)/stamps/eco_4.sum
	$(call top_openroad,6_eco.tcl,6_4_eco)

# What the repair round cannot mend on extracted wires (weak drivers of
# long wires, lockup latches on a clock trunk, the last router shorts) is
# mended on its routed database (6_fix.tcl).
TOP_INPUTS_fix := $(TOP_LOAD) $(TOP_SCRIPTS)/6_fix.tcl flow/diodes.tcl $(TOP_SCRIPTS)/pin_diodes.tcl flow/stage_checks.tcl flow/eco_procs.tcl $(TOP_SDC) \
                  $(TOP_BUILD)/6_eco.odb $(TOP_BUILD)/6_eco.spef

$(TOP_BUILD)/stamps/fix.sum: $(TOP_INPUTS_fix) top-force
	$(call top_stamp,$(TOP_INPUTS_fix))

# Two sessions: the buffers, then delay cells for the hold that their
# routed nets moved, judged together after the second.
$(TOP_BUILD)/6_fix.odb: $(TOP_BUILD)/stamps/fix.sum
	@rm -f $@
	@mkdir -p $(TOP_BUILD)/logs
	FIX_STEP=buffers FIX_FROM=6_eco FIX_TO=6_fix_1 $(OPENROAD) -no_init -exit $(TOP_SCRIPTS)/6_fix.tcl \
	    > $(TOP_BUILD)/logs/6_fix_1.log 2>&1 || { tail -20 $(TOP_BUILD)/logs/6_fix_1.log; exit 1; }
	FIX_STEP=hold FIX_FROM=6_fix_1 FIX_TO=6_fix $(OPENROAD) -no_init -exit $(TOP_SCRIPTS)/6_fix.tcl \
	    > $(TOP_BUILD)/logs/6_fix.log 2>&1 || { tail -20 $(TOP_BUILD)/logs/6_fix.log; exit 1; }

.PHONY: eco-top
eco-top: $(TOP_BUILD)/6_fix.odb

# ----------------------------------------------------------------------------
# Fill, netlist, parasitics and GDS
# ----------------------------------------------------------------------------

QUAD_GDS ?= build/agc_quad/final.gds

empty :=
space := $(empty) $(empty)
comma := ,
TOP_STREAM_LEFS := $(subst $(space),$(comma),$(strip $(abspath $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) $(QUAD_ROUTED_LEF))))

TOP_INPUTS_finish := $(TOP_LOAD) $(TOP_SCRIPTS)/6_finish.tcl $(TOP_BUILD)/6_fix.odb

$(TOP_BUILD)/stamps/finish.sum: $(TOP_INPUTS_finish) top-force
	$(call top_stamp,$(TOP_INPUTS_finish))

$(TOP_BUILD)/6_final.odb: $(TOP_BUILD)/stamps/finish.sum
	$(call top_openroad,6_finish.tcl,6_finish)

# The DEF is streamed with the platform's layer map. Cells, SRAMs and the
# partition take their layouts from their own GDS through the LEF names, and
# the partition's comes from its routed run, so a new partition GDS only
# restreams the top.
TOP_INPUTS_gds := $(TOP_BUILD)/6_final.odb $(QUAD_GDS) $(QUAD_ROUTED_LEF)

$(TOP_BUILD)/stamps/gds.sum: $(TOP_INPUTS_gds) top-force
	$(call top_stamp,$(TOP_INPUTS_gds))

$(TOP_BUILD)/final.gds: $(TOP_BUILD)/stamps/gds.sum
	strm2gds $(TOP_BUILD)/6_final.def $(TOP_BUILD)/6_final.gds \
	    --lefdef-map $(PLATFORM_DIR)/sg13g2.map \
	    --lefdef-no-implicit-lef \
	    --lefdef-lefs $(TOP_STREAM_LEFS) \
	    --lefdef-lef-layouts $(KIT_CELLS)/gds/sg13g2_stdcell.gds,$(KIT_SRAM)/gds/$(WINDOW_SRAM).gds,$(KIT_SRAM)/gds/$(CAPTURE_SRAM).gds,$(abspath $(QUAD_GDS)) \
	    > $(TOP_BUILD)/logs/6_stream.log 2>&1 || { tail -20 $(TOP_BUILD)/logs/6_stream.log; exit 1; }
	cp $(TOP_BUILD)/6_final.gds $@

# A small picture of the routed top
$(TOP_BUILD)/ajka_agc_final.png: $(TOP_BUILD)/6_final.odb $(TOP_SCRIPTS)/picture_final.tcl
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit $(TOP_SCRIPTS)/picture_final.tcl \
	    > $(TOP_BUILD)/logs/picture_final.log 2>&1 || { tail -20 $(TOP_BUILD)/logs/picture_final.log; exit 1; }
	@test -s $@

.PHONY: finish-top
finish-top: $(TOP_BUILD)/final.gds $(TOP_BUILD)/ajka_agc_final.png
