FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
SLICE_CORES ?= 8
TOP_CORES ?= 4

# The platform overwrites DONT_USE_CELLS, so the list is given on make's command line.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
FLOW_STAGES = python3 flow/run_stages.py
SLICE_FLOW = $(FLOW_STAGES) amx_slice
TOP_FLOW = $(FLOW_STAGES) amx_top

SLICE_RUN = build/flow/amx_slice
SLICE_RESULTS = $(SLICE_RUN)/results/asap7/amx_slice/base
SLICE_LOGS = $(SLICE_RUN)/logs/asap7/amx_slice/base
SLICE_REPORTS = $(SLICE_RUN)/reports/asap7/amx_slice/base
TOP_RESULTS = build/flow/amx_top/results/asap7/amx_top/base

KIT_LEF = $(FLOW_HOME)/platforms/asap7/lef
SLICE_IMAGE_LEFS = $(addprefix --lef $(KIT_LEF)/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_64x64.lef)
TOP_IMAGE_LEFS = $(SLICE_IMAGE_LEFS) --lef $(KIT_LEF)/fakeregfile_32x46.lef --lef $(SLICE_RESULTS)/amx_slice.lef

FP_CHECK = openroad -python -exit flow/check_floorplan.py --settings flow/amx_slice/config.mk
FP_CHECK_DB ?= $(SLICE_RESULTS)/3_place.odb

.PHONY: synth-slice place-slice cts-slice route-slice views-slice synth-top place-top cts-top route-top fp-check \
  fp-check-reject flow-ci

synth-slice:
	$(SLICE_FLOW) synth "DONT_USE_CELLS=$(FLOW_DONT_USE)" NUM_CORES=$(SLICE_CORES)

place-slice:
	$(SLICE_FLOW) abstract "DONT_USE_CELLS=$(FLOW_DONT_USE)" NUM_CORES=$(SLICE_CORES)
	$(PYTHON_EXE) flow/layout_image.py $(SLICE_RESULTS)/3_place.def build/flow/amx_slice.png $(SLICE_IMAGE_LEFS)

# The tree stage follows the slice's placed views, which the top reads, so
# place-slice stops short of it.
cts-slice:
	$(SLICE_FLOW) cts "DONT_USE_CELLS=$(FLOW_DONT_USE)" NUM_CORES=$(SLICE_CORES)

# ORFS streams the GDS from the DEF in the results folder, where its .lyt finds
# the LEFs. It runs only when the DEF is newer than the GDS.
ORFS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile
SLICE_ORFS = $(ORFS_MAKE) DESIGN_CONFIG=flow/amx_slice/config.mk WORK_HOME=$(SLICE_RUN)

# routing and the final database on eight threads, whatever SLICE_CORES says
route-slice:
	$(SLICE_FLOW) final "DONT_USE_CELLS=$(FLOW_DONT_USE)" NUM_CORES=8
	test $(SLICE_RESULTS)/6_final.gds -nt $(SLICE_RESULTS)/6_final.def || $(SLICE_ORFS) do-gds
	$(PYTHON_EXE) flow/layout_image.py $(SLICE_RESULTS)/6_final.def build/flow/amx_slice_route.png $(SLICE_IMAGE_LEFS)

# timing views of the routed slice, one corner per stage
views-slice: route-slice
	$(SLICE_FLOW) view_fast "DONT_USE_CELLS=$(FLOW_DONT_USE)" NUM_CORES=8

synth-top:
	$(TOP_FLOW) synth "DONT_USE_CELLS=$(FLOW_DONT_USE)" NUM_CORES=$(TOP_CORES)

place-top: place-slice
	$(TOP_FLOW) detail_place "DONT_USE_CELLS=$(FLOW_DONT_USE)" NUM_CORES=$(TOP_CORES)
	$(PYTHON_EXE) flow/layout_image.py $(TOP_RESULTS)/3_place.def build/flow/amx_top.png $(TOP_IMAGE_LEFS)

# the top's tree is balanced against the routed slice's own views
cts-top: views-slice
	$(TOP_FLOW) cts "DONT_USE_CELLS=$(FLOW_DONT_USE)" NUM_CORES=$(TOP_CORES)

# The top's GDS takes the slice's in as a cell. The platform adds its other LEFs to
# ADDITIONAL_LEFS, which a command-line value replaces, so the list is written out.
TOP_GDS_LEFS = $(KIT_LEF)/fakeregfile_32x46.lef $(KIT_LEF)/asap7sc7p5t_28_R_1x_220121a.lef \
  $(KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef $(SLICE_RESULTS)/amx_slice.lef
TOP_ORFS = $(ORFS_MAKE) DESIGN_CONFIG=flow/amx_top/config.mk WORK_HOME=build/flow/amx_top \
  "ADDITIONAL_LEFS=$(TOP_GDS_LEFS)" ADDITIONAL_GDS=$(SLICE_RESULTS)/6_final.gds

route-top: views-slice
	$(TOP_FLOW) final "DONT_USE_CELLS=$(FLOW_DONT_USE)" NUM_CORES=$(TOP_CORES)
	test $(TOP_RESULTS)/6_final.gds -nt $(TOP_RESULTS)/6_final.def || $(TOP_ORFS) do-gds
	$(PYTHON_EXE) flow/layout_image.py $(TOP_RESULTS)/6_final.def build/flow/amx_top_route.png $(TOP_IMAGE_LEFS) --layers M2,M3,M4,M5,M6,M7 --no-outline --width 2400

# The top's final stage and GDS on its routed database before the ECO, in a work
# folder of its own, so that a whole sign-off run can judge the routed top while the
# ECO is still running: signoff run signoff/amx_top.toml -D top_run=amx_top_preeco
TOP_PREECO = build/flow/amx_top_preeco
TOP_PREECO_RESULTS = $(TOP_PREECO)/results/asap7/amx_top/base
TOP_PREECO_REPORTS = $(TOP_PREECO)/reports/asap7/amx_top/base
final-top-preeco:
	mkdir -p $(TOP_PREECO_RESULTS) $(TOP_PREECO_REPORTS)
	cp $(TOP_RESULTS)/5_2_route.odb $(TOP_RESULTS)/1_2_yosys_linked.v $(TOP_PREECO_RESULTS)/
	cp build/flow/amx_top/reports/asap7/amx_top/base/5_2_route_drc.rpt $(TOP_PREECO_REPORTS)/
	rm -f $(TOP_PREECO_RESULTS)/5_3_eco.odb $(TOP_PREECO_REPORTS)/5_3_eco_drc.rpt
	$(ORFS_MAKE) DESIGN_CONFIG=flow/amx_top/config.mk WORK_HOME=$(TOP_PREECO) "DONT_USE_CELLS=$(FLOW_DONT_USE)" \
	  NUM_CORES=$(TOP_CORES) REROUTE_LIST=flow/amx_top/reroute.txt run RUN_SCRIPT=flow/scripts/top_route_fix.tcl \
	  RUN_LOG_NAME_STEM=route_fix
	$(ORFS_MAKE) DESIGN_CONFIG=flow/amx_top/config.mk WORK_HOME=$(TOP_PREECO) "DONT_USE_CELLS=$(FLOW_DONT_USE)" \
	  NUM_CORES=$(TOP_CORES) run RUN_SCRIPT=flow/scripts/final.tcl RUN_LOG_NAME_STEM=final
	$(ORFS_MAKE) DESIGN_CONFIG=flow/amx_top/config.mk WORK_HOME=$(TOP_PREECO) \
	  "ADDITIONAL_LEFS=$(TOP_GDS_LEFS)" ADDITIONAL_GDS=$(SLICE_RESULTS)/6_final.gds do-gds

# The top's routed database before its ECO, routed and finished in its own work
# folder, with the nets of flow/amx_top/reroute.txt routed again. The reroute,
# final stage and GDS run again only when the content of their inputs changes:
# the routed database, the netlist, the list, the reroute's and final stage's
# scripts, the settings, the SDC and the slice's GDS.
PREECO_INPUTS = $(TOP_RESULTS)/5_2_route.odb $(TOP_RESULTS)/1_2_yosys_linked.v flow/amx_top/config.mk \
  $(sort $(wildcard constraints/amx_top*.sdc)) $(addprefix flow/scripts/,final.tcl open.tcl reports.tcl route_timing.tcl) \
  $(addprefix flow/scripts/,top_route_fix.tcl top_route_limit.tcl) flow/amx_top/reroute.txt $(SLICE_RESULTS)/6_final.gds
.PHONY: route-top-preeco route-top-eco
route-top-preeco: views-slice
	$(TOP_FLOW) detail_route "DONT_USE_CELLS=$(FLOW_DONT_USE)" NUM_CORES=$(TOP_CORES)
	@digest=$$(cat $(PREECO_INPUTS) | sha256sum | cut -d' ' -f1) || exit 1; \
	if [ -f $(TOP_PREECO_RESULTS)/6_final.gds ] && [ "$$(cat $(TOP_PREECO)/final.sha256 2>/dev/null)" = "$$digest" ]; then \
	  echo "amx_top_preeco final: inputs unchanged, kept $(TOP_PREECO_RESULTS)/6_final.odb"; \
	else \
	  rm -f $(TOP_PREECO)/final.sha256 && $(MAKE) --no-print-directory final-top-preeco && echo $$digest > $(TOP_PREECO)/final.sha256; \
	fi

route-top-eco: route-top

fp-check: place-slice
	$(FP_CHECK) --db $(FP_CHECK_DB)

# The case asks for signal routing up to M6, which the slice must not use. The
# check must fail on exactly that rule, not merely fail to run.
fp-check-reject:
	test -f $(FP_CHECK_DB)
	$(FP_CHECK) --db $(FP_CHECK_DB) --settings tests/cases/fp_check_signal_m6.mk > build/flow/fp_check_reject.txt; test $$? -eq 1
	grep "^FAIL  signal layer setting" build/flow/fp_check_reject.txt

# CI places the slice on eight threads and then reads the tools' own messages.
# A missing log or report fails like a bad one. The chains are not stitched at
# global placement, so the flops' scan inputs may stay unconstrained there, and
# so may the reset synchronizers' first stages, which the SDC bounds only by
# set_max_delay from the raw reset inputs.
flow-ci:
	$(SLICE_FLOW) detail_place "DONT_USE_CELLS=$(FLOW_DONT_USE)" NUM_CORES=8
	for file in $(addprefix $(SLICE_LOGS)/,floorplan.log pdn.log scan_swap.log global_place.log) \
	  $(SLICE_REPORTS)/3_gpl_check.rpt; do test -s $$file || { echo "missing $$file"; exit 1; }; done
	grep -q "FLW-0045" $(SLICE_LOGS)/floorplan.log
	! grep -E "FLW-004[0-4]" $(SLICE_LOGS)/floorplan.log
	grep -q "FLW-0012" $(SLICE_LOGS)/pdn.log
	grep -q "FLW-0012" $(SLICE_LOGS)/scan_swap.log
	grep -q "PSM-0040.*VDD" $(SLICE_LOGS)/pdn.log
	grep -q "PSM-0040.*VSS" $(SLICE_LOGS)/pdn.log
	! grep -E "STA-[0-9]+\].*(not found|no valid objects)" $(SLICE_LOGS)/global_place.log
	test -s $(SLICE_REPORTS)/3_gpl_bounded.rpt
	awk 'FNR == NR { bounded[$$1] = 1; next } /unconstrained endpoints/ { listed = 1; next } \
	  listed && /^  / { if ($$1 !~ /\/SI$$/ && !($$1 in bounded)) { print; found++ } next } \
	  { listed = 0 } END { exit found > 0 }' $(SLICE_REPORTS)/3_gpl_bounded.rpt $(SLICE_REPORTS)/3_gpl_check.rpt
	$(FP_CHECK) --db $(SLICE_RESULTS)/3_place.odb
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) fp-check-reject FP_CHECK_DB=$(SLICE_RESULTS)/3_place.odb
