# ORFS settings for synthesis of the top; lanes are hardened apart and stand here as black boxes

TOP_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME     = lakeshore_mdp
export DESIGN_NICKNAME = lakeshore_mdp
export PLATFORM        = asap7

# sources from flow/top.mk, SRAM views from the kit
export VERILOG_FILES   = $(TOP_RTL_FILES)
export SDC_FILE        = $(TOP_PROJECT)/flow/top/func.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = mdp_lane

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# slow corner, LVT first so flops and clock buffers are LVT
export CORNER          = WC
export ASAP7_USE_VT    = LVT RVT SLVT

# The stock full-adder map and ABC inside synth gave slow carry chains at 800 ps on ASAP7,
# so adders are left to the timing-driven ABC run that follows.
export ADDER_MAP_FILE  =
export SYNTH_ARGS      = -noabc
export ABC_AREA        = 0
export ABC_CLOCK_PERIOD_IN_PS = 800
export SYNTH_CANONICALIZE_TCL = $(TOP_PROJECT)/flow/top/synth_canonicalize.tcl
