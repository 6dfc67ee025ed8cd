# OpenROAD-flow-scripts settings for the lane's synthesis (make synth only)

export DESIGN_NAME = mdp_lane
export DESIGN_NICKNAME = mdp_lane
export PLATFORM = asap7

export VERILOG_FILES = $(LANE_RTL)
export SDC_FILE = $(LANE_SDC)
export SYNTH_HDL_FRONTEND = slang

# Slow corner, LVT first so that flops come out in LVT
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# Adders and compares go to ABC's mapping for delay at 800 ps, with no
# FAx1/HAxp5 adder map and no ABC pass inside synth.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 800
