SHELL := /bin/bash
export TMPDIR ?= /tmp

SIGNOFF ?= signoff
BUILD ?= build

.PHONY: bench mutants model early-slice early-top ci signoff

# bench on the RTL, with the lock and design checks
bench:
	$(SIGNOFF) run signoff/amx_top.toml --only lock,design,bench --out $(BUILD)/signoff/bench

# the bench again under mutants drawn from the RTL
mutants:
	$(SIGNOFF) run signoff/amx_top.toml --only lock,design,bench,mutants --out $(BUILD)/signoff/mutants

# protocol models, outside CI
model:
	$(MAKE) -C model

include flow/flow.mk

# constraints and taps before routing
early-slice: flow-ci
	$(SIGNOFF) run signoff/amx_slice.toml --early $(SLICE_RESULTS)/3_place.odb --out $(BUILD)/signoff/early-slice

early-top: synth-top
	$(SIGNOFF) run signoff/amx_top.toml --early $(TOP_RESULTS)/1_2_yosys.v --out $(BUILD)/signoff/early-top

# the test command: bench with mutants, the slice placed and checked, and both levels' constraints
ci: mutants flow-ci early-slice early-top

signoff:
	$(SIGNOFF) run signoff/amx_slice.toml
	$(SIGNOFF) run signoff/amx_top.toml
