# ============================================================================
# model.mk
# Model checking of the weight-set protocol
# ============================================================================

MODEL_SOURCE  := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_GOAL    := $(.DEFAULT_GOAL)
MODEL_BUILD   ?= build/model
MODEL_NAMES   := messages pipeline
MODEL_LIMIT   ?= 300
MODEL_THREADS ?= 4

RUMUR         ?= rumur
MODEL_CC      ?= cc
MODEL_CFLAGS  := -O2 -mcx16

.PHONY: model
.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.bin

model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.log)

$(MODEL_BUILD)/%.c: $(MODEL_SOURCE)/%.m
	mkdir -p $(MODEL_BUILD)
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# A run that is cut by the time limit, or that ends without the verifier's
# closing line, fails like a run that finds an error.
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.bin
	rm -f $@
	timeout $(MODEL_LIMIT) $(abspath $<) > $@.part 2>&1 || { tail -n 40 $@.part; exit 1; }
	grep -q 'No error found' $@.part || { tail -n 40 $@.part; exit 1; }
	grep -E 'states, .* rules fired' $@.part
	mv $@.part $@

# The fragment is included ahead of the main targets, so it hands the
# default goal back to the including makefile.
.DEFAULT_GOAL := $(MODEL_GOAL)
