SHELL := /bin/bash
export TMPDIR ?= /tmp

SIGNOFF ?= signoff
BUILD ?= build

.PHONY: bench mutants model early-slice early-slice-views early-top ci signoff

# bench on the RTL, with the lock and design checks
bench:
	$(SIGNOFF) run signoff/amx_top.toml --only lock,design,bench -j 4 --out $(BUILD)/signoff/bench

# the bench with coverage and under mutants drawn from the RTL
mutants:
	$(SIGNOFF) run signoff/amx_top.toml --only lock,design,bench,coverage,mutants -j 6 --out $(BUILD)/signoff/mutants

# Long workload runs, outside CI and sign-off, whose lowest figure is the stated
# throughput: 32 draws of 3,000 pc_clk cycles at each run seed, on the bench
# that make bench builds. Every run fails below the goal of 6.4, so the target
# fails until the goal is met.
WORKLOAD_SEEDS ?= $(shell seq 1 32)
WORKLOAD_WRITES ?= 30
WORKLOAD_OUT = $(BUILD)/workload/writes$(WORKLOAD_WRITES)
WORKLOAD_LOGS = $(foreach seed,$(WORKLOAD_SEEDS),$(WORKLOAD_OUT)/seed$(seed).log)
.PHONY: workload
workload: $(WORKLOAD_LOGS)
	@awk '/^note: workload seed [0-9]+ links/ { draws++; if (draws == 1 || $$NF < low) { low = $$NF; seed = $$4 } } \
	  /^FIGURE commands_per_cycle/ { runs++ } \
	  END { if (runs != $(words $(WORKLOAD_SEEDS))) { print "workload: figures from " runs " of $(words $(WORKLOAD_SEEDS)) runs"; exit 1 } \
	  printf "workload: lowest %.4f commands per cycle at draw seed %d, over %d draws in %d runs, %d%% writes\n", \
	  low, seed, draws, runs, $(WORKLOAD_WRITES) }' $^
	@failed=$$(grep -L "^BENCH PASS" $^ | wc -l); echo "workload: $$failed of $(words $^) runs failed"; test $$failed -eq 0

$(WORKLOAD_OUT)/seed%.log: bench
	mkdir -p $(@D)
	prlimit --stack=1000000000 --core=0 $(BUILD)/signoff/bench/bench/obj/bench +verilator+seed+$* +test=workload \
	  +workload_draws=32 +workload_window=3000 +workload_writes=$(WORKLOAD_WRITES) +workload_goal=6.4 +watchdog_us=400 \
	  +period_ns=1 > $@ 2>&1 || true

# protocol models, outside CI
model:
	$(MAKE) -C model

include flow/flow.mk
include checks/checks.mk
include flow/handoff.mk

# constraints and taps before routing
early-slice: flow-ci
	$(SIGNOFF) run signoff/amx_slice.toml --early $(SLICE_RESULTS)/3_place.odb -j 4 --out $(BUILD)/signoff/early-slice

# The top's netlist as openroad reads it, with the slice's parameters stripped at
# the floorplan. The slice is placed here, not routed, so the top reads timing
# views of the placed slice, one for each corner: without views the slice has no
# arcs, and the shift mode cannot tell the scan clock of a chain that ends in it.
EARLY_VIEWS = $(BUILD)/checks/early-views
EARLY_SLICE_LIB = $(foreach corner,slow typical fast,-D slice_lib_$(corner)=$(EARLY_VIEWS)/amx_slice_$(corner).lib)
early-slice-views: place-slice
	for corner in slow typical fast; do \
	  $(ORFS_MAKE) DESIGN_CONFIG=flow/amx_slice/config.mk WORK_HOME=$(SLICE_RUN) VIEW_CORNER=$$corner \
	    EARLY_VIEWS=$(abspath $(EARLY_VIEWS)) NUM_CORES=4 run RUN_SCRIPT=flow/scripts/slice_placed_view.tcl \
	    RUN_LOG_NAME_STEM=placed_view_$$corner || exit 1; \
	done
early-top: early-slice-views
	$(TOP_FLOW) floorplan "DONT_USE_CELLS=$(FLOW_DONT_USE)" NUM_CORES=$(TOP_CORES)
	$(SIGNOFF) run signoff/amx_top.toml --early $(TOP_RESULTS)/1_2_yosys_linked.v $(EARLY_SLICE_LIB) -j 4 \
	  --out $(BUILD)/signoff/early-top

# the test command: bench with mutants, the slice placed and checked, both levels' constraints,
# and the four-state simulation of both synthesized netlists
ci: mutants flow-ci early-slice early-top fourstate fourstate-reject

# both levels built from the committed files, then judged, the top after the
# slice; with make -j2 the two levels' builds go side by side
# e.g. make -j2 signoff SIGNOFF_FLAGS="--release --record -j 6" for a release
# The top is judged on its routed database before the ECO (TOP_SIGNOFF=preeco),
# since the ECO's detailed routing does not converge (top-route-6);
# TOP_SIGNOFF=eco judges the database after the ECO.
SIGNOFF_FLAGS ?=
TOP_SIGNOFF ?= preeco
.PHONY: signoff-amx_slice signoff-amx_top
signoff: signoff-amx_slice signoff-amx_top
signoff-amx_slice: views-slice
	$(SIGNOFF) run signoff/amx_slice.toml $(SIGNOFF_FLAGS)
# The top's levels item reads the slice's own run, so the top starts once that
# run has finished: in the release run the two started together, and the top's
# levels item found no slice run for the slice's GDS (runs/release-1.0.rst).
signoff-amx_top: route-top-$(TOP_SIGNOFF) | signoff-amx_slice
	$(SIGNOFF) run signoff/amx_top.toml $(if $(filter preeco,$(TOP_SIGNOFF)),-D top_run=amx_top_preeco) $(SIGNOFF_FLAGS)

# feed points of the top's supply, under the bump pads on its M9 straps
signoff/amx_top.bumps.toml: flow/bump_sources.py
	$(MAKE) place-top
	openroad -python -exit flow/bump_sources.py --db $(TOP_RESULTS)/2_pdn.odb --out $@
