# ------------------------------------------------------------------
# config.mk    Synthesis settings for OpenROAD-flow-scripts
# ------------------------------------------------------------------
#
# PLATFORM_DIR points at the generated technology view (flow/flow.mk
# passes it). Stages after synthesis are the project's own Tcl.

ifndef PROJECT_ROOT
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
endif

export DESIGN_NAME      = sort_slice
export DESIGN_NICKNAME  = sort_slice
export PLATFORM         = asap7

# ------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------

# Packages first. The SRAM models under rtl/macros are for simulation
# and are never read here: the macros come from their Liberty.
FLOW_RTL ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*_pkg.sv)) \
            $(filter-out %_pkg.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)))

export VERILOG_FILES      = $(FLOW_RTL)
export SDC_FILE           = $(PROJECT_ROOT)/constraints/sort_slice_func.sdc
export SYNTH_HDL_FRONTEND = slang

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

# Map at the slow corner. LVT comes first, so it gives the flip-flops
# and the tie cells. RVT and SLVT are read for the cells that the RTL
# instantiates by name, and flow/flow.mk bars them from mapping.
export CORNER       = WC
export ASAP7_USE_VT = LVT RVT SLVT

# The SDC's period is set through a procedure, which the flow's own
# parser can't read.
export ABC_CLOCK_PERIOD_IN_PS = 1250

# The kit's adder map gives FAx1 and HAxp5 carry chains that are slow
# at SS. Yosys builds adders and comparators from plain gates instead.
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc

# Every module keeps its hierarchy, so instance names carry the unit
# for floorplan budgets and macro queries.
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Register files such as the leaf queues and the reorder buffer are
# flip-flops by design, and some exceed the flow's 4 kbit guard.
export SYNTH_MEMORY_MAX_BITS = 32768
