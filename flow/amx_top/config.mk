export DESIGN_NAME = amx_top
export DESIGN_NICKNAME = amx_top
export PLATFORM = asap7

export VERILOG_FILES ?= rtl/amx_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/slice/*.sv)) $(sort $(wildcard rtl/top/*.sv))
export SDC_FILE ?= constraints/amx_top.sdc

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export SYNTH_BLACKBOXES = amx_slice
export ADDER_MAP_FILE =
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 1000
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef
# The slice's SRAM is listed too, so that its wrapper elaborates inside the black box.
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fake.*

# the slice as placed, read after synthesis
export SLICE_LEF ?= build/flow/amx_slice/results/asap7/amx_slice/base/amx_slice.lef
export SLICE_LIB ?= build/flow/amx_slice/results/asap7/amx_slice/base/amx_slice.lib

# the routed slice, one timing view for each corner, read from the tree on
export SLICE_VIEWS ?= build/flow/amx_slice/results/asap7/amx_slice/base/amx_slice
export SLICE_LIB_SLOW ?= $(SLICE_VIEWS)_slow.lib
export SLICE_LIB_TYPICAL ?= $(SLICE_VIEWS)_typical.lib
export SLICE_LIB_FAST ?= $(SLICE_VIEWS)_fast.lib
export SLICE_ROUTED_VIEWS = $(SLICE_LIB_SLOW) $(SLICE_LIB_TYPICAL) $(SLICE_LIB_FAST)

# floorplan
export SLICE_CHANNEL = 10.8
export SOUTH_STRIP = 8.1
export NORTH_STRIP = 59.4
export MACRO_PIN_CLEARANCE = 5.4
# Over an upright port FIFO the hub's nets lacked about 47 horizontal tracks
# (521 overflows over 11 box columns in top-cts-6), and a channel of twelve rows
# gives about 110 on M2 and M4.
export FIFO_CHANNEL = 3.24
export TAP_DISTANCE = 25
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export SUPPLY_PIN_LAYER = M9

# placement
export PLACE_DENSITY = 0.55
export SCAN_CHAINS = 8
export ASYNC_INPUTS = fab_rst_n cfg_rst_n pc_rst_n[*]

# clock tree
# The H-tree runs 50 um above the slices' north edge, just under the port FIFOs,
# and a clock gate gets a copy for each group of its registers within 40 um (half
# perimeter).
export CLOCK_TREE_LIFT = 50.0
export CLOCK_GATE_SPAN = 40.0
export CLOCK_CLUSTER_DIAMETER = 30
export CLOCK_CLUSTER_SIZE = 16
