# Protocol models, checked with rumur

RUMUR   := rumur
CC      := cc
CFLAGS  := -O2 -mcx16
THREADS := 4
LIMIT   := 300
BUILD   := ../build/model
SHELL   := /bin/bash

MODELS  := channels pipeline

# model, constants to change, and the message (a regular expression) that the
# changed copy must fail with
COUNTEREXAMPLES := \
  channels:EVICT_AFTER_ACK=false:dirty.copy.not.snooped \
  channels:HIT_AFTER_FILL=false:not.snooped \
  pipeline:OLD_WINDOW=true:holder.not.snooped \
  pipeline:OLD_ONE_WAY=true:holder.not.snooped \
  pipeline:OLD_FREE_CYCLES=true:event.credit.held.past.the.bound \
  pipeline:OLD_AGING=true:event.credit.held.past.the.bound \
  pipeline:OLD_WRITE_KEPT=true,SLICES=2,SNOOP_X_ONLY=true,EVENT_BOUND=40,BANK_WAIT_BOUND=4:snoops?.(held.by.updates|stalled).past.the.bound

.PHONY: all counterexamples clean $(MODELS)
.SECONDARY:

all: $(MODELS)

$(BUILD)/%.c: %.m
	@mkdir -p $(BUILD)
	$(RUMUR) --quiet --colour off --threads $(THREADS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# A run passes only when it finishes inside the limit and reports no error.
$(MODELS): %: $(BUILD)/%
	@echo "checking $@"
	@start=$$(date +%s); \
	timeout $(LIMIT) $< > $(BUILD)/$@.log 2>&1; status=$$?; \
	echo "$@: $$(grep -A2 "State Space Explored" $(BUILD)/$@.log | tail -1 | xargs) ($$(( $$(date +%s) - start )) s wall)"; \
	if [ $$status -eq 124 ]; then echo "$@: did not finish in $(LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(BUILD)/$@.log; then \
	  grep -m3 -E 'failed|violated|deadlock|error' $(BUILD)/$@.log; exit 1; fi

# Each earlier rule is put back in a copy of its model, which must then fail
# with the expected message. The traces are left in $(BUILD).
counterexamples:
	@mkdir -p $(BUILD)
	@for case in $(foreach case,$(COUNTEREXAMPLES),'$(case)'); do \
	  IFS=: read model settings message <<< "$$case"; \
	  name=$$model-$${settings//[=,]/-}; \
	  cp $$model.m $(BUILD)/$$name.m; \
	  for setting in $${settings//,/ }; do \
	    constant=$${setting%=*}; value=$${setting#*=}; \
	    sed -i "s/^  $$constant: [a-z0-9]*;/  $$constant: $$value;/" $(BUILD)/$$name.m; \
	    grep -q "^  $$constant: $$value;" $(BUILD)/$$name.m || { echo "$$name: no constant $$constant"; exit 1; }; \
	  done; \
	  $(RUMUR) --quiet --colour off --threads $(THREADS) --output $(BUILD)/$$name.c $(BUILD)/$$name.m || exit 1; \
	  $(CC) $(CFLAGS) -o $(BUILD)/$$name $(BUILD)/$$name.c -lpthread || exit 1; \
	  timeout $(LIMIT) $(BUILD)/$$name > $(BUILD)/$$name.trace 2>&1; \
	  if grep -qE "$$message" $(BUILD)/$$name.trace; then \
	    echo "$$name: $$(grep -A2 'error trace for' $(BUILD)/$$name.trace | sed -n '/[a-z]/p' | sed -n 2p | xargs)"; \
	  else \
	    echo "$$name: expected counterexample not found"; exit 1; \
	  fi; \
	done

clean:
	rm -rf $(BUILD)
