# Murphi models of the ring and of one bank's pipeline (run outside CI)

FORMAL_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
MODEL_BUILD ?= $(FORMAL_DIR)/../build/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300

SHELL := bash
.SHELLFLAGS := -o pipefail -c

.PHONY: model model-ring model-bank
.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.verifier

model: model-ring model-bank

$(MODEL_BUILD):
	mkdir -p $@

$(MODEL_BUILD)/%.c: $(FORMAL_DIR)/%.m | $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --pack-state off --deadlock-detection off --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -pthread -o $@ $<

# A run passes only on "No error found": a failed property, a cover that was
# never reached or a run cut off by the time limit all fail.
define run_model
	@start=$$(date +%s); \
	timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$(1).log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(grep -o '[0-9]* states, [0-9]* rules fired' $(MODEL_BUILD)/$(1).log | tail -1); \
	echo "$(1): exit $$status, $$seconds s, $$states"; \
	grep -q 'No error found' $(MODEL_BUILD)/$(1).log || { \
	  grep -A3 'error trace for\|not hit' $(MODEL_BUILD)/$(1).log | head -20; \
	  echo "$(1): FAILED, see $(MODEL_BUILD)/$(1).log"; exit 1; }
endef

model-ring: $(MODEL_BUILD)/ring.verifier
	$(call run_model,ring)

model-bank: $(MODEL_BUILD)/bank.verifier
	$(call run_model,bank)
