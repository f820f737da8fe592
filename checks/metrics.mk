FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
STA ?= sta

CHECKS_OUT ?= build/checks
FLAT_OUT = $(CHECKS_OUT)/flat
METRICS_OUT = $(CHECKS_OUT)/metrics

# flat timing inputs, as sign-off writes them for each level
# CORNER in a SPEF path stands for SS, TT or FF.
SIGNOFF_SLICE_OUT ?= build/signoff/amx_slice
SIGNOFF_TOP_OUT ?= build/signoff/amx_top
FLAT_SLICE_NETLIST ?= $(SIGNOFF_SLICE_OUT)/layout/final.v
FLAT_TOP_NETLIST ?= $(SIGNOFF_TOP_OUT)/layout/final.v
FLAT_SLICE_SPEF ?= $(SIGNOFF_SLICE_OUT)/parasitics/CORNER.spef
FLAT_TOP_SPEF ?= $(SIGNOFF_TOP_OUT)/parasitics/CORNER.spef
FLAT_SDC_func = constraints/amx_top.sdc
FLAT_SDC_shift = constraints/amx_top.sdc constraints/amx_top_scan.sdc

# Each session holds the whole hierarchy, about 7 GB, so three run at a time.
FLAT_JOBS ?= 3
FLAT_RUNS = $(foreach mode,func shift,$(foreach corner,SS TT FF,$(mode)_$(corner)))
FLAT_LOGS = $(FLAT_RUNS:%=$(FLAT_OUT)/%.log)

# the platform's Liberty for a corner (WC, TC or BC), with the SRAMs
FLAT_LIBERTY_SS = WC
FLAT_LIBERTY_TT = TC
FLAT_LIBERTY_FF = BC
flat_libs = $(shell make --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/amx_top/config.mk \
  WORK_HOME=$(FLAT_OUT)/orfs print-$(1)_NLDM_LIB_FILES print-ADDITIONAL_LIBS | sed -n 's/^[A-Z_]*: //p')

# $(call flat_run,MODE,CORNER,SLICE_SPEF,TOP_SPEF,LOG)
# OpenSTA reads its script as it goes, so each run works from a copy of its own.
flat_run = cp checks/flat_timing.tcl $(5:.log=.tcl) && FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_LIBS="$(call flat_libs,$(FLAT_LIBERTY_$(2)))" FLAT_WORK=$(5:.log=.liberty) \
  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) \
  FLAT_SLICE_SPEF=$(subst CORNER,$(2),$(3)) FLAT_TOP_SPEF=$(subst CORNER,$(2),$(4)) FLAT_SDC="$(FLAT_SDC_$(1))" \
  $(STA) -no_splash -exit $(5:.log=.tcl) > $(5) 2>&1

METRICS_SLICE_DB ?= build/flow/amx_slice/results/asap7/amx_slice/base/6_final.odb
METRICS_TOP_DB ?= build/flow/amx_top/results/asap7/amx_top/base/6_final.odb
METRICS = $(OPENROAD) -python -exit checks/metrics.py
METRICS_LINES = grep -h -E "^(PASS|MISS|FAIL|metrics|      )"

.PHONY: flat-timing flat-timing-runs flat-timing-reject metrics metrics-reject FORCE

# Every run writes its log, pass or fail, and the summary judges them all, so
# that one failing corner does not hide the others.
flat-timing:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) -j $(FLAT_JOBS) flat-timing-runs
	@for log in $(FLAT_LOGS); do \
	  echo "$$log"; \
	  grep -E "^(PASS|FAIL|note)  " $$log || echo "FAIL  $$log: no result"; \
	  grep -q -E "^flat-timing [a-z]+ [A-Z]+: [0-9]+ failed" $$log || echo "FAIL  $$log: the run did not finish"; \
	done > $(FLAT_OUT)/summary.txt
	@cat $(FLAT_OUT)/summary.txt
	@! grep -q "^FAIL" $(FLAT_OUT)/summary.txt

flat-timing-runs: $(FLAT_LOGS)

$(FLAT_OUT)/%.log: FORCE
	@mkdir -p $(@D)
	@echo "flat timing $*: $(FLAT_TOP_NETLIST) with $(FLAT_SLICE_NETLIST), log $@"
	-@$(call flat_run,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(FLAT_SLICE_SPEF),$(FLAT_TOP_SPEF),$@)

# The top's SPEF read onto the slice copies must stop the run before timing,
# and so must a slice SPEF that annotates a single net.
flat-timing-reject:
	@mkdir -p $(FLAT_OUT)
	$(call flat_run,func,SS,$(FLAT_TOP_SPEF),$(FLAT_TOP_SPEF),$(FLAT_OUT)/reject_design.log); test $$? -eq 1
	grep "^FAIL  parasitics u_slice0: .* is of design 'amx_top', not amx_slice" $(FLAT_OUT)/reject_design.log
	$(call flat_run,func,SS,tests/cases/flat_timing_one_net.spef,$(FLAT_TOP_SPEF),$(FLAT_OUT)/reject_annotation.log); test $$? -eq 1
	grep "^FAIL  parasitics annotated: [0-9]* loaded drivers" $(FLAT_OUT)/reject_annotation.log

metrics:
	@mkdir -p $(METRICS_OUT)
	-$(METRICS) amx_slice $(METRICS_SLICE_DB) > $(METRICS_OUT)/amx_slice.txt 2>&1
	-$(METRICS) amx_top $(METRICS_TOP_DB) > $(METRICS_OUT)/amx_top.txt 2>&1
	@$(METRICS_LINES) $(METRICS_OUT)/amx_slice.txt $(METRICS_OUT)/amx_top.txt
	@grep -q "^metrics amx_slice: 0 missed, 0 could not" $(METRICS_OUT)/amx_slice.txt
	@grep -q "^metrics amx_top: 0 missed, 0 could not" $(METRICS_OUT)/amx_top.txt

# A tightened SLVT limit must be missed, and the slice's database read as the
# top must fail for want of slice macros.
metrics-reject:
	@mkdir -p $(METRICS_OUT)
	$(METRICS) amx_slice $(METRICS_SLICE_DB) --limits tests/cases/metrics_tight_limits.toml \
	  > $(METRICS_OUT)/reject_limits.txt 2>&1; test $$? -eq 1
	grep "^MISS  SLVT share" $(METRICS_OUT)/reject_limits.txt
	$(METRICS) amx_top $(METRICS_SLICE_DB) > $(METRICS_OUT)/reject_level.txt 2>&1; test $$? -eq 1
	grep "^FAIL  channels: 0 amx_slice macros placed" $(METRICS_OUT)/reject_level.txt
