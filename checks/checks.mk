CHECKS_PYTHON ?= python3
CHECKS_FLOW = build/flow
CHECKS_SLICE_RESULTS = $(CHECKS_FLOW)/amx_slice/results/asap7/amx_slice/base
CHECKS_TOP_RESULTS = $(CHECKS_FLOW)/amx_top/results/asap7/amx_top/base

# Scan shift runs on the placed databases until the routed ones exist, e.g.
# make scan-shift SCAN_STAGE=6_final
SCAN_STAGE ?= 3_place
SCAN_SLICE_DB ?= $(CHECKS_SLICE_RESULTS)/$(SCAN_STAGE).odb
SCAN_TOP_DB ?= $(CHECKS_TOP_RESULTS)/$(SCAN_STAGE).odb
SCAN_BUILD = build/checks/scan
SCAN_TOP_SIMULATOR ?= verilator
FOURSTATE_BUILD = build/checks/fourstate

# functional cell models of every threshold flavour the flow maps to
CELL_LIB_DIR = $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/lib/NLDM
CELL_LIBS = $(foreach vt,LVT RVT SLVT,$(addprefix $(CELL_LIB_DIR)/asap7sc7p5t_,SIMPLE_$(vt)_TT_nldm_211120.lib.gz \
  INVBUF_$(vt)_TT_nldm_220122.lib.gz AO_$(vt)_TT_nldm_211120.lib.gz OA_$(vt)_TT_nldm_211120.lib.gz \
  SEQ_$(vt)_TT_nldm_220123.lib))
CELL_MODELS = $(SCAN_BUILD)/cells.v
SRAM_MODELS = rtl/models/fakeregfile_64x64.sv rtl/models/fakeregfile_32x46.sv

SCAN_SHIFT = $(CHECKS_PYTHON) checks/scan_shift.py --cells $(CELL_MODELS) $(addprefix --models ,$(SRAM_MODELS))
SCAN_SLICE = $(SCAN_SHIFT) --netlist $(SCAN_BUILD)/amx_slice.v --top amx_slice --clock fab_clk --clock pc_clk --hold test_se=1
SCAN_TOP = $(SCAN_SHIFT) --netlist $(SCAN_BUILD)/amx_top.v --netlist $(SCAN_BUILD)/amx_slice.v --top amx_top \
  --clock scan_clk --hold test_mode=1 --hold test_se=1
WRITE_NETLIST = openroad -no_init -no_splash -exit -threads 1 checks/write_netlist.tcl

.PHONY: scan-netlists scan-shift scan-shift-reject fourstate fourstate-reject

$(CELL_MODELS): checks/cell_models.py
	mkdir -p $(SCAN_BUILD)
	$(CHECKS_PYTHON) checks/cell_models.py --out $@ --log $(SCAN_BUILD)/cells.log $(CELL_LIBS)

scan-netlists:
	mkdir -p $(SCAN_BUILD)
	test -f $(SCAN_SLICE_DB) && test -f $(SCAN_TOP_DB)
	NETLIST_DB=$(SCAN_SLICE_DB) NETLIST_OUT=$(SCAN_BUILD)/amx_slice.v $(WRITE_NETLIST) > $(SCAN_BUILD)/netlist_slice.log
	NETLIST_DB=$(SCAN_TOP_DB) NETLIST_OUT=$(SCAN_BUILD)/amx_top.v $(WRITE_NETLIST) > $(SCAN_BUILD)/netlist_top.log

# The slice runs in Icarus, so an unknown on a chain is seen as such. The top
# with its eight slices took 18 minutes there, so it runs two-state in Verilator
# unless SCAN_TOP_SIMULATOR=icarus is given.
scan-shift: $(CELL_MODELS) scan-netlists
	status=0; \
	$(SCAN_SLICE) --work $(SCAN_BUILD)/slice --report $(SCAN_BUILD)/amx_slice.rpt || status=1; \
	$(SCAN_TOP) --simulator $(SCAN_TOP_SIMULATOR) --work $(SCAN_BUILD)/top --report $(SCAN_BUILD)/amx_top.rpt || status=1; \
	exit $$status

# Each case must fail on exactly the chains that it damages.
scan-shift-reject: $(CELL_MODELS) scan-netlists
	! $(SCAN_SLICE) --case tests/cases/scan_shift_cut_enable.args --work $(SCAN_BUILD)/reject_cut \
	  --report $(SCAN_BUILD)/reject_cut.rpt > /dev/null
	grep -E '^test_si\[2\] .* FAIL$$' $(SCAN_BUILD)/reject_cut.rpt
	grep -q 'SCAN SHIFT FAIL amx_slice: 7 of 8 chains pass' $(SCAN_BUILD)/reject_cut.rpt
	! $(SCAN_SLICE) --case tests/cases/scan_shift_swap.args --work $(SCAN_BUILD)/reject_swap \
	  --report $(SCAN_BUILD)/reject_swap.rpt > /dev/null
	grep -E '^test_si\[0\] .* FAIL$$' $(SCAN_BUILD)/reject_swap.rpt
	grep -E '^test_si\[1\] .* FAIL$$' $(SCAN_BUILD)/reject_swap.rpt
	grep -q 'SCAN SHIFT FAIL amx_slice: 6 of 8 chains pass' $(SCAN_BUILD)/reject_swap.rpt

# four-state simulation of the synthesized netlists
FOURSTATE_TOP_NETLIST ?= $(CHECKS_TOP_RESULTS)/1_2_yosys_linked.v
FOURSTATE_SLICE_NETLIST ?= $(CHECKS_SLICE_RESULTS)/1_2_yosys.v
FOURSTATE_SIM = $(FOURSTATE_BUILD)/fourstate.vvp

$(FOURSTATE_SIM): checks/fourstate_tb.sv $(FOURSTATE_TOP_NETLIST) $(FOURSTATE_SLICE_NETLIST) $(CELL_MODELS) $(SRAM_MODELS)
	mkdir -p $(FOURSTATE_BUILD)
	iverilog -g2012 -s fourstate_tb -o $@ $^

fourstate: $(FOURSTATE_SIM)
	{ echo "netlists $(FOURSTATE_TOP_NETLIST) $(FOURSTATE_SLICE_NETLIST)"; vvp -n $(FOURSTATE_SIM); } \
	  | tee $(FOURSTATE_BUILD)/fourstate.rpt
	grep -q '^FOURSTATE PASS' $(FOURSTATE_BUILD)/fourstate.rpt

# cfg_rst_n is never asserted, so the register port stays unknown
fourstate-reject: $(FOURSTATE_SIM)
	vvp -n $(FOURSTATE_SIM) $$(cat tests/cases/fourstate_cfg_reset_held.args) > $(FOURSTATE_BUILD)/reject.rpt
	grep -E '^reg_ack +never +FAIL' $(FOURSTATE_BUILD)/reject.rpt
	grep -q '^FOURSTATE FAIL' $(FOURSTATE_BUILD)/reject.rpt

include checks/metrics.mk
