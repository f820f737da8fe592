export DESIGN_NAME = amx_slice
export DESIGN_NICKNAME = amx_slice
export PLATFORM = asap7

export VERILOG_FILES ?= rtl/amx_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/slice/*.sv))
export SDC_FILE ?= constraints/amx_slice.sdc

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 1000
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fake.*

# floorplan
# The width is the slice pitch of the top less a channel. The height followed
# from the synthesized area at the target utilization until the RTL freeze, and
# is kept since. Taps, port buffers and
# the repairs of placement add 2 to 4% to that area, more when timing is missed,
# so the core allows 3%.
export SLICE_WIDTH = 60.048
export SLICE_HEIGHT = 140.94
export CORE_MARGIN = 0.54
export TARGET_UTILIZATION = 53
export AREA_GROWTH = 3
export MACRO_PIN_CLEARANCE = 5.4
export MACRO_STACK_GAP = 2.7
export TAP_DISTANCE = 25
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export SUPPLY_PIN_LAYER = M6

# placement
export PLACE_DENSITY = 0.62
export SCAN_CHAINS = 8
export ASYNC_INPUTS = fab_rst_n pc_rst_n
