# ============================================================================
# settings.mk  Tool, kit and run settings of the flow
# ============================================================================

# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------

YOSYS       ?= yosys
OPENROAD    ?= openroad
STA         ?= sta
KLAYOUT     ?= klayout
SIGNOFF     ?= signoff

# Every OpenROAD run uses the same thread count, so that placement repeats
# exactly from run to run.
NUM_THREADS ?= 8

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------

KIT_DIR      := $(PDK_ROOT)/ihp-sg13g2
KIT_CELLS    := $(KIT_DIR)/libs.ref/sg13g2_stdcell
KIT_SRAM     := $(KIT_DIR)/libs.ref/sg13g2_sram
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2

TECH_LEF     := $(KIT_CELLS)/lef/sg13g2_tech.lef
CELL_LEF     := $(KIT_CELLS)/lef/sg13g2_stdcell.lef

WINDOW_SRAM  := RM_IHPSG13_2P_256x16_c2_bm_bist
CAPTURE_SRAM := RM_IHPSG13_1P_256x64_c2_bm_bist
SRAMS        := $(WINDOW_SRAM) $(CAPTURE_SRAM)
SRAM_LEFS    := $(foreach m,$(SRAMS),$(KIT_SRAM)/lef/$(m).lef)

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# Synthesis and placement time the slow corner. The fast corner serves hold
# from the clock tree onwards.
SLOW_CORNER      := slow_1p08V_125C
FAST_CORNER      := fast_1p32V_m40C
FAST_SRAM_CORNER := fast_1p32V_m55C
SLOW_LIBS        := $(KIT_CELLS)/lib/sg13g2_stdcell_$(SLOW_CORNER).lib \
                    $(foreach m,$(SRAMS),$(KIT_SRAM)/lib/$(m)_$(SLOW_CORNER).lib)
FAST_LIBS        := $(KIT_CELLS)/lib/sg13g2_stdcell_$(FAST_CORNER).lib \
                    $(foreach m,$(SRAMS),$(KIT_SRAM)/lib/$(m)_$(FAST_SRAM_CORNER).lib)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# Clock gates and synchronizer flops are instantiated in the RTL, so the
# mapper must never pick them, and input pads must never serve as buffers.
DONT_USE_CELLS := sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold \
                  sg13g2_dfrbp_2 sg13g2_sdfrbp* sg13g2_sdfbbp*
CLOCK_PERIOD_PS := 7270

# ----------------------------------------------------------------------------
# Physical design
# ----------------------------------------------------------------------------

SCAN_FLOP    := sg13g2_sdfrbpq_1
SCAN_CHAINS  := 8
TARGET_UTIL  := 0.52
PLACE_DENSITY ?= 0.60
# The partition's bands hold 49% of cells on the frozen outline. A lower
# target spreads the 72% peaks of R10 near the middle channel and the
# north pins.
QUAD_PLACE_DENSITY ?= 0.55

# The slowest clock edge, in ns at each corner, that the top may deliver at
# each partition's clk_core pin. The partition's timing views are written
# for it, and check-quad-clock-slew holds the top's tree to it.
QUAD_CLOCK_SLEW := fast 0.25 typ 0.35 slow 0.45

export PDK_ROOT FLOW_HOME KIT_DIR KIT_CELLS KIT_SRAM PLATFORM_DIR TECH_LEF CELL_LEF
export WINDOW_SRAM CAPTURE_SRAM SRAM_LEFS SLOW_LIBS FAST_LIBS DONT_USE_CELLS
export CLOCK_PERIOD_PS NUM_THREADS SCAN_FLOP SCAN_CHAINS TARGET_UTIL PLACE_DENSITY
export QUAD_PLACE_DENSITY QUAD_CLOCK_SLEW
