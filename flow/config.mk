# ============================================================================
# config.mk : ORFS settings for synthesizing lzs_decomp
# ============================================================================

FLOW_DIR     := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(FLOW_DIR)/..)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

export PLATFORM        = asap7
export DESIGN_NAME     = lzs_decomp
export DESIGN_NICKNAME = lzs_decomp

# The SRAM models are for simulation only; the macros come from Liberty.
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.v))
export SDC_FILE       = $(PROJECT_ROOT)/constraints/func.sdc

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

export CORNER       = WC
export ASAP7_USE_VT = LVT SLVT

# The RTL's clock gate wrapper instantiates the RVT gate, so the RVT
# sequential view comes in beside the macros; DONT_USE_CELLS keeps every
# other RVT cell out.
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                         $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

# The fake macros have no layout. The clock gates are the only RVT cells, so
# the RVT layouts are merged as well.
export GDS_ALLOW_EMPTY = fake.*
export ADDITIONAL_GDS  = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds

# The platform bars every *xp* cell; the hold cells are freed again for hold
# repair only (DONT_USE_CELLS itself is given on make's command line, because
# the platform overwrites it).
export HOLD_CELLS = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L \
                    HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export SYNTH_SCRIPT            = $(FLOW_DIR)/synth.tcl
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS              = -noabc
export ADDER_MAP_FILE          =
export CLOCK_GATE_CELL         = ICGx1_ASAP7_75t_R
export DFF_LIB_FILE            = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
