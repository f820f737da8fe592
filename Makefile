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
early-slice: place-slice
	$(SIGNOFF) run signoff/amx_slice.toml --early $(SLICE_PLACED_ODB) --out $(BUILD)/signoff/early-slice

early-top: synth-top
	$(SIGNOFF) run signoff/amx_top.toml --early $(TOP_SYNTH_V) --out $(BUILD)/signoff/early-top

ci: mutants flow-ci fp-check fp-check-bad early-slice early-top

signoff:
	$(SIGNOFF) run signoff/amx_slice.toml
	$(SIGNOFF) run signoff/amx_top.toml
