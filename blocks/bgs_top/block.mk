# Block bgs_top

TOP ?= bgs_top
RTL_LIST ?= rtl/bgs_top.f
FUNC_SDC ?= constraints/bgs_top_func.sdc
SHIFT_SDC ?= constraints/bgs_top_shift.sdc
CONFIG ?= signoff/bgs_top.toml

# Clock gating at the register enables: the fewest register bits that share an enable to get an
# inserted gate (8 from release 1.1 on), or 0 for none, as in release 1.0
CLOCK_GATE_BITS ?= 8

# memory macros, as the kit names them
MACROS ?= fakeram_256x128 fakeram_256x64 fakeram7_64x21

# Equivalence proves the functional mode only, with the test controls held at 0. The scan outputs
# are taken off both sides, because the RTL ties them and the stitch drives them from the chains.
EQUIV_CLOCKS ?= clk pclk
EQUIV_HELD ?= scan_en scan_mode
EQUIV_REMOVED ?= scan_out

# window of the congestion picture, around the inside corner (um)
CONGESTION_WINDOW ?= 130 60 300 229.23
