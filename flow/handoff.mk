# A later routed top is named by its work folder under build/flow, e.g.
# make views TOP_RUN=amx_top_r4
TOP_RUN ?= amx_top
HANDOFF_SLICE ?= $(SLICE_RESULTS)
HANDOFF_TOP ?= build/flow/$(TOP_RUN)/results/asap7/amx_top/base
VIEWS ?= build/views
VIEW_CORES ?= 4
# the run name that the manifest's title carries
VIEWS_RUN ?= views
HANDOFF_LABEL_SLICE ?= $(notdir $(patsubst %/results/asap7/amx_slice/base,%,$(HANDOFF_SLICE)))
HANDOFF_LABEL_TOP ?= $(TOP_RUN)

VIEW_MODES = func shift
VIEW_CORNERS = ss tt ff
VIEW_SETS = $(foreach mode,$(VIEW_MODES),$(addprefix $(mode)_,$(VIEW_CORNERS)))
view_corner_ss = slow
view_corner_tt = typical
view_corner_ff = fast
KIT_TECH_LEF = $(KIT_LEF)/asap7_tech_1x_201209.lef

# one openroad session per stage, with the level's ORFS settings
orfs_session = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/$(1)/config.mk \
  WORK_HOME=$(4) NUM_CORES=$(VIEW_CORES) run RUN_SCRIPT=$(2) RUN_LOG_NAME_STEM=$(3)
view_session = $(call orfs_session,$(1),$(2),$(3),$(VIEWS)/work/$(1))
view_timed = start=$$(date +%s); $(1) && echo "$(2) $$(( $$(date +%s) - start )) s" >> $(VIEWS)/times.txt

level_results = $(if $(filter amx_top,$(1)),$(HANDOFF_TOP),$(HANDOFF_SLICE))
level_files = $(addprefix $(VIEWS)/$(1)/$(1),.gds .lef .v _pg.v .odb $(VIEW_CORNERS:%=_%.spef) \
  $(foreach set,$(VIEW_SETS),_$(set).lib _$(set).sdc))
VIEW_FILES = $(call level_files,amx_slice) $(call level_files,amx_top) $(VIEWS)/amx_top/slice_abstract.txt

.PHONY: views views-reject hold-report hold-report-reject FORCE

views: $(VIEW_FILES)
	$(PYTHON_EXE) flow/views_manifest.py --views $(VIEWS) --label amx_slice=$(HANDOFF_LABEL_SLICE) \
	  --label amx_top=$(HANDOFF_LABEL_TOP) --run $(VIEWS_RUN) \
	  --command "$(strip make views $(filter TOP_RUN=% HANDOFF_% VIEWS_RUN=%,$(MAKEOVERRIDES)))" \
	  --out $(VIEWS)/manifest.rst
	@echo "views: $(VIEWS)/manifest.rst"

# Each view follows the database and parasitics that it was written from, which
# the inputs file names, so that a run pointed at another database writes again.
$(VIEWS)/%/inputs.txt: FORCE
	@mkdir -p $(@D)
	@ls -l --time-style=+%Y-%m-%dT%H:%M:%S $(call level_results,$*)/6_final.odb $(call level_results,$*)/6_final.gds \
	  $(call level_results,$*)/6_final_*.spef > $@.new || { rm -f $@.new; exit 1; }
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

# timing model and integrator constraints of one mode and corner
# The top reads the slice's model of the same mode and corner.
$(VIEWS)/amx_slice/amx_slice_%.lib $(VIEWS)/amx_slice/amx_slice_%.sdc: $(VIEWS)/amx_slice/inputs.txt \
    flow/scripts/view_timing.tcl flow/views/amx_slice.sdc
	$(call view_timed,$(call view_session,amx_slice,flow/scripts/view_timing.tcl,view_$*) \
	  VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(view_corner_$(word 2,$(subst _, ,$*))) \
	  VIEW_NAME=amx_slice_$* VIEW_DIR=$(VIEWS)/amx_slice VIEW_DB=$(HANDOFF_SLICE)/6_final.odb \
	  VIEW_SPEF=$(HANDOFF_SLICE)/6_final_$(view_corner_$(word 2,$(subst _, ,$*))).spef VIEW_SDC=flow/views/amx_slice.sdc,amx_slice_$*)

$(VIEWS)/amx_top/amx_top_%.lib $(VIEWS)/amx_top/amx_top_%.sdc: $(VIEWS)/amx_top/inputs.txt \
    flow/scripts/view_timing.tcl flow/views/amx_top.sdc $(VIEWS)/amx_slice/amx_slice_%.lib
	$(call view_timed,$(call view_session,amx_top,flow/scripts/view_timing.tcl,view_$*) \
	  VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(view_corner_$(word 2,$(subst _, ,$*))) \
	  VIEW_NAME=amx_top_$* VIEW_DIR=$(VIEWS)/amx_top VIEW_DB=$(HANDOFF_TOP)/6_final.odb \
	  VIEW_SPEF=$(HANDOFF_TOP)/6_final_$(view_corner_$(word 2,$(subst _, ,$*))).spef VIEW_SDC=flow/views/amx_top.sdc \
	  VIEW_SLICE_LIB=$(VIEWS)/amx_slice/amx_slice_$*.lib,amx_top_$*)

# abstract, netlists and the database as the final stage wrote it
define level_views
$(VIEWS)/$(1)/$(1).lef $(VIEWS)/$(1)/$(1).v $(VIEWS)/$(1)/$(1)_pg.v &: $(VIEWS)/$(1)/inputs.txt flow/scripts/view_physical.tcl
	$$(call view_timed,$$(call view_session,$(1),flow/scripts/view_physical.tcl,view_physical) \
	  VIEW_DIR=$(VIEWS)/$(1) VIEW_DB=$(call level_results,$(1))/6_final.odb,$(1) physical)

$(VIEWS)/$(1)/$(1).odb: $(VIEWS)/$(1)/inputs.txt
	cp $(call level_results,$(1))/6_final.odb $$@

$(VIEWS)/$(1)/$(1)_%.spef: $(VIEWS)/$(1)/inputs.txt
	cp $(call level_results,$(1))/6_final_$$(view_corner_$$*).spef $$@
endef
$(foreach level,amx_slice amx_top,$(eval $(call level_views,$(level))))

# The flow streamed each level with the kit's cells and, at the top, the slice as
# it was then. The top's view takes the slice's handed-off layout in its place,
# once its abstract is shown to be the one the top was built with.
$(VIEWS)/amx_top/slice_abstract.txt: $(VIEWS)/amx_top/inputs.txt $(VIEWS)/amx_slice/inputs.txt flow/view_block_check.py
	openroad -python -exit -threads 1 flow/view_block_check.py --db $(HANDOFF_TOP)/6_final.odb \
	  --tech-lef $(KIT_TECH_LEF) --block-lef $(HANDOFF_SLICE)/amx_slice.lef --block amx_slice > $@.log 2>&1 \
	  || { tail -3 $@.log; exit 1; }
	grep "^PASS" $@.log > $@

$(VIEWS)/amx_slice/amx_slice.gds: $(VIEWS)/amx_slice/inputs.txt flow/view_gds.py
	$(PYTHON_EXE) flow/view_gds.py $(HANDOFF_SLICE)/6_final.gds --top amx_slice --out $@ > $@.log
	cat $@.log

$(VIEWS)/amx_top/amx_top.gds: $(VIEWS)/amx_top/inputs.txt $(VIEWS)/amx_slice/inputs.txt flow/view_gds.py \
    $(VIEWS)/amx_top/slice_abstract.txt
	$(PYTHON_EXE) flow/view_gds.py $(HANDOFF_TOP)/6_final.gds --top amx_top --block $(HANDOFF_SLICE)/6_final.gds \
	  --out $@ > $@.log
	cat $@.log

# A slice abstract with its fab_clk pin on M4 must be refused by the top's check.
views-reject:
	@mkdir -p $(VIEWS)/reject
	sed -f tests/cases/views_slice_pin_layer.sed $(HANDOFF_SLICE)/amx_slice.lef > $(VIEWS)/reject/amx_slice.lef
	! openroad -python -exit -threads 1 flow/view_block_check.py --db $(HANDOFF_TOP)/6_final.odb \
	  --tech-lef $(KIT_TECH_LEF) --block-lef $(VIEWS)/reject/amx_slice.lef --block amx_slice > $(VIEWS)/reject/check.log 2>&1
	grep "^FAIL  amx_slice: pin fab_clk differs" $(VIEWS)/reject/check.log

HOLD_OUT ?= build/hold-report
HOLD_LEVELS = amx_slice amx_top
HOLD_REPORT = python3 checks/hold_report.py report --command "$(strip make hold-report $(filter TOP_RUN=% HANDOFF_%,$(MAKEOVERRIDES)))" \
  --label amx_slice=$(HANDOFF_LABEL_SLICE) --label amx_top=$(HANDOFF_LABEL_TOP) \
  $(foreach level,$(HOLD_LEVELS),--level $(level) $(HOLD_OUT)/$(level).trace $(HOLD_OUT)/$(level).clocks)

# Each level is traced and timed whatever the other gives, and the report
# judges both: a missing or partial file fails like a missed limit.
hold-report:
	@mkdir -p $(HOLD_OUT)
	-for level in $(HOLD_LEVELS); do \
	  results=$$( [ $$level = amx_top ] && echo $(HANDOFF_TOP) || echo $(HANDOFF_SLICE) ); \
	  rm -f $(HOLD_OUT)/$$level.trace $(HOLD_OUT)/$$level.clocks; \
	  openroad -python -exit -threads 1 checks/hold_report.py trace $$level $$results/6_final.odb \
	    --out $(HOLD_OUT)/$$level.trace --endpoints $(HOLD_OUT)/$$level.endpoints > $(HOLD_OUT)/$$level.trace.log 2>&1 \
	  && $(call orfs_session,$$level,checks/hold_clocks.tcl,hold_clocks,$(HOLD_OUT)/work/$$level) \
	    HOLD_DB=$$results/6_final.odb HOLD_SPEF=$$results/6_final_fast.spef HOLD_ENDPOINTS=$(HOLD_OUT)/$$level.endpoints \
	    HOLD_CLOCKS=$(HOLD_OUT)/$$level.clocks \
	    HOLD_BLOCK_LIBS="$$( [ $$level = amx_top ] && echo $(HANDOFF_SLICE)/amx_slice_fast.lib )" \
	    > $(HOLD_OUT)/$$level.clocks.log 2>&1; \
	done
	$(HOLD_REPORT) --out $(HOLD_OUT)/hold-buffers.rst

# The slice passes at 8% and must be missed at the case's 0.5%, and a trace cut
# off before its end must stop the report.
hold-report-reject:
	test -f $(HOLD_OUT)/amx_slice.trace && test -f $(HOLD_OUT)/amx_slice.clocks
	! python3 checks/hold_report.py report --level amx_slice $(HOLD_OUT)/amx_slice.trace $(HOLD_OUT)/amx_slice.clocks \
	  --limits tests/cases/hold_report_tight_limit.toml > $(HOLD_OUT)/reject_limit.txt
	grep "^MISS  amx_slice: .* at most 0.5%" $(HOLD_OUT)/reject_limit.txt
	! python3 checks/hold_report.py report --level amx_slice tests/cases/hold_report_cut.trace $(HOLD_OUT)/amx_slice.clocks \
	  > $(HOLD_OUT)/reject_cut.txt
	grep "^FAIL  amx_slice: .*incomplete, no end line" $(HOLD_OUT)/reject_cut.txt
