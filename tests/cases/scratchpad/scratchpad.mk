# Scratchpad test block: protocol models and testbench

SCRATCHPAD_DIR := tests/cases/scratchpad
SCRATCHPAD_BUILD := build/scratchpad_rtl
SCRATCHPAD_CFLAGS := -O2 -mcx16

.PHONY: scratchpad-model scratchpad-sim

model: scratchpad-model

# Each model's design variant must pass and its rejected variants must fail,
# which shows that the checks can catch them.
SCRATCHPAD_MODELS := arbiter:1 arbiter:2 dma:1 dma:2 dma:3 dma:4

scratchpad-model: $(SCRATCHPAD_DIR)/model/arbiter.m $(SCRATCHPAD_DIR)/model/dma.m
	mkdir -p $(SCRATCHPAD_BUILD)/model
	for name in arbiter dma; do \
	  rumur --threads 4 $(SCRATCHPAD_DIR)/model/$$name.m -o $(SCRATCHPAD_BUILD)/model/$$name.c && \
	  cc $(SCRATCHPAD_CFLAGS) $(SCRATCHPAD_BUILD)/model/$$name.c -o $(SCRATCHPAD_BUILD)/model/$$name -lpthread || exit 1; \
	  timeout 300 $(SCRATCHPAD_BUILD)/model/$$name > $(SCRATCHPAD_BUILD)/model/$$name.log 2>&1 \
	    || { tail -40 $(SCRATCHPAD_BUILD)/model/$$name.log; exit 1; }; \
	  grep -q "No error found" $(SCRATCHPAD_BUILD)/model/$$name.log || exit 1; \
	  echo "$$name: $$(grep -E '^\s+[0-9]+ states' $(SCRATCHPAD_BUILD)/model/$$name.log | sed 's/^\s*//')"; \
	done
	for pair in $(SCRATCHPAD_MODELS); do \
	  name=$${pair%%:*}; variant=$${pair##*:}; base=$(SCRATCHPAD_BUILD)/model/$$name-variant$$variant; \
	  sed "s/VARIANT: 0;/VARIANT: $$variant;/" $(SCRATCHPAD_DIR)/model/$$name.m > $$base.m && \
	  rumur --threads 4 $$base.m -o $$base.c && cc $(SCRATCHPAD_CFLAGS) $$base.c -o $$base -lpthread || exit 1; \
	  if timeout 300 $$base > $$base.log 2>&1; then echo "$$name variant $$variant passed but must fail"; exit 1; fi; \
	  grep -q "error(s) found" $$base.log || { echo "$$name variant $$variant did not finish"; exit 1; }; \
	  echo "$$name variant $$variant fails as expected: $$(grep -E 'failed|deadlock' $$base.log | head -1 | sed 's/^\s*//')"; \
	done
	@echo "scratchpad models: designs pass, rejected variants fail"
