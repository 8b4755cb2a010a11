# ------------------------------------------------------------------
# config.mk
# OpenROAD-flow-scripts synthesis settings
# ------------------------------------------------------------------

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME     = dollarbird_vct
export PLATFORM        = asap7

# ------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------

export VERILOG_FILES      ?= $(sort $(wildcard $(FLOW_ROOT)/rtl/*.sv))
export SDC_FILE           ?= $(FLOW_ROOT)/constraints/func.sdc
export SYNTH_HDL_FRONTEND  = slang

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

MACRO_MASTERS = fakeram7_256x256 fakeram7_64x256 fakeregfile_128x64 fakeregfile_64x64

export ADDITIONAL_LEFS  = $(foreach m,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS  = $(foreach m,$(MACRO_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export GDS_ALLOW_EMPTY  = fake.*

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

export ASAP7_USE_VT           = LVT SLVT
export CORNER                 = WC
export ABC_CLOCK_PERIOD_IN_PS = 1176
export ADDER_MAP_FILE         =
export SYNTH_SCRIPT           = $(FLOW_ROOT)/flow/synth.tcl
