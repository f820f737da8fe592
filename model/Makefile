BUILD ?= ../build/model
RUMUR ?= rumur
CC = gcc
THREADS ?= 4
LIMIT ?= 300

PIPE_VARIANTS := BYPASS_L2 BYPASS_L3 GENERATION_AT_L1 WRITE_CLEARS_MERGEABLE OUTSTANDING_LIMIT RETIRE_IN_ENTRY_ORDER
PIPE_ONE_WAY_VARIANTS := RAW_NEEDS_ENTRY
LINK_VARIANTS := SLOT_CREDIT DISCARD_OUTSTANDING CREDITS_AFTER_HUB ENTRY_ORDER

# the clock rule of pipe.m can always idle, so there only a state without any enabled rule counts as a deadlock
# and draining is checked by its liveness property
DEADLOCK_pipe := stuck
DEADLOCK_pipe_one_way := stuck
DEADLOCK_link := stuttering

.PHONY: all model pipe pipe_one_way link variants clean

all model: pipe pipe_one_way link

pipe pipe_one_way link: %: $(BUILD)/%.verdict
	@cat $<
	@grep -q ': pass' $<

# pipe.m with a read table of one way, so that two addresses can fill a read bucket
$(BUILD)/pipe_one_way.m: pipe.m
	@mkdir -p $(BUILD)
	sed 's/^  READ_WAYS: 2;/  READ_WAYS: 1;/' $< > $@
	@grep -q '^  READ_WAYS: 1;' $@

$(BUILD)/pipe.verdict: pipe.m
$(BUILD)/pipe_one_way.verdict: $(BUILD)/pipe_one_way.m
$(BUILD)/link.verdict: link.m

$(BUILD)/%.verdict:
	@mkdir -p $(BUILD)
	$(RUMUR) --threads $(THREADS) --deadlock-detection $(DEADLOCK_$*) --output $(BUILD)/$*.c $<
	$(CC) -std=c11 -O2 -mcx16 -o $(BUILD)/$* $(BUILD)/$*.c -lpthread
	@status=0; timeout $(LIMIT) $(BUILD)/$* > $(BUILD)/$*.log 2>&1 || status=$$?; \
	states=$$(grep -Eo '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired in [0-9]+s' $(BUILD)/$*.log | tr -s ' \t' ' '); \
	if [ $$status -eq 0 ] && grep -q 'No error found' $(BUILD)/$*.log; then \
	  echo "$*: pass,$$states" > $@; \
	elif [ $$status -eq 124 ]; then \
	  echo "$*: fail, no verdict within $(LIMIT) s" > $@; \
	else \
	  echo "$*: fail, $$(grep -m1 -E 'failed|deadlock|liveness' $(BUILD)/$*.log | tr -s ' \t' ' ' | sed 's/^ //')" > $@; \
	fi

%.m:
	@echo "$*: fail, $@ is missing"
	@false

# each variant removes one fix and must reach a failure
variants: $(BUILD)/pipe_one_way.m
	@mkdir -p $(BUILD)/variants
	@failed=0; \
	for entry in $(addprefix pipe:,$(PIPE_VARIANTS)) $(addprefix pipe_one_way:,$(PIPE_ONE_WAY_VARIANTS)) \
	             $(addprefix link:,$(LINK_VARIANTS)); do \
	  model=$${entry%%:*}; name=$${entry#*:}; base=$(BUILD)/variants/$$model-no-$$name; \
	  source=$$model.m; [ -f $$source ] || source=$(BUILD)/$$model.m; \
	  sed "s/^  $$name: true;/  $$name: false;/" $$source > $$base.m; \
	  if ! grep -q "^  $$name: false;" $$base.m; then echo "$$model without $$name: fail, constant not found"; failed=1; continue; fi; \
	  case $$model in pipe*) deadlock=$(DEADLOCK_pipe);; *) deadlock=$(DEADLOCK_link);; esac; \
	  $(RUMUR) --threads $(THREADS) --deadlock-detection $$deadlock --quiet --output $$base.c $$base.m && \
	  $(CC) -std=c11 -O2 -mcx16 -o $$base $$base.c -lpthread || { echo "$$model without $$name: fail, build error"; failed=1; continue; }; \
	  status=0; timeout $(LIMIT) $$base > $$base.log 2>&1 || status=$$?; \
	  if [ $$status -ne 0 ] && [ $$status -ne 124 ] && grep -q 'error(s) found' $$base.log; then \
	    echo "$$model without $$name: counterexample, $$(grep -m1 -E 'failed|deadlock|liveness' $$base.log | tr -s ' \t' ' ' | sed 's/^ //')"; \
	  else \
	    echo "$$model without $$name: fail, no counterexample"; failed=1; \
	  fi; \
	done; \
	exit $$failed

clean:
	rm -rf $(BUILD)
