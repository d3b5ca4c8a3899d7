# Scratchpad test block: protocol models and testbench

SCRATCHPAD_DIR := tests/cases/scratchpad
SCRATCHPAD_BUILD := build/scratchpad_rtl
SCRATCHPAD_CFLAGS := -O2 -mcx16

.PHONY: scratchpad-model scratchpad-sim

model: scratchpad-model

# Each model's design variant must pass and its rejected variants must fail,
# which shows that the checks can catch them.
SCRATCHPAD_MODELS := arbiter:1 arbiter:2 dma:1 dma:2 dma:3 dma:4 dma:5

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

# Every run of the design file's bench, as the bench rules run them
SCRATCHPAD_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/scratchpad.json"))["files"]))')
SCRATCHPAD_TB := $(SCRATCHPAD_DIR)/tb/scratchpad_tb.sv $(SCRATCHPAD_DIR)/tb/fakeram7_256x32.sv
SCRATCHPAD_RUNS = python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
  [print(p + " +period_ns=" + str(d["clocks"][0]["period_ns"])) for p in d["bench"]["plusargs"]]' designs/scratchpad.json
SCRATCHPAD_SIM_JOBS ?= 4

# The SRAM model's unknown output after an idle edge becomes a random value,
# and so do registers without a reset, so that neither can pass by luck.
scratchpad-sim: $(SCRATCHPAD_RTL) $(SCRATCHPAD_TB)
	mkdir -p $(SCRATCHPAD_BUILD)/sim
	verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j $(SCRATCHPAD_SIM_JOBS) --top-module scratchpad_tb \
	  --x-assign unique --x-initial unique -Mdir $(SCRATCHPAD_BUILD)/sim/obj -o scratchpad_tb \
	  $(SCRATCHPAD_RTL) $(SCRATCHPAD_TB) > $(SCRATCHPAD_BUILD)/sim/build.log 2>&1 \
	  || (tail -20 $(SCRATCHPAD_BUILD)/sim/build.log; false)
	@status=0; $(SCRATCHPAD_RUNS) > $(SCRATCHPAD_BUILD)/sim/runs; \
	while read -r args; do \
	  name=$$(echo $$args | cut -d' ' -f1 | sed 's/^+test=//'); \
	  $(SCRATCHPAD_BUILD)/sim/obj/scratchpad_tb +verilator+rand+reset+2 $$args > $(SCRATCHPAD_BUILD)/sim/$$name.log 2>&1; \
	  if grep -v '^- ' $(SCRATCHPAD_BUILD)/sim/$$name.log | tail -n 1 | grep -qx "BENCH PASS" \
	     && ! grep -q "BENCH FAIL" $(SCRATCHPAD_BUILD)/sim/$$name.log; then \
	    echo "$$args: pass, $$(grep '^FIGURE' $(SCRATCHPAD_BUILD)/sim/$$name.log), $$(grep '^checked' $(SCRATCHPAD_BUILD)/sim/$$name.log)"; \
	  else echo "$$args: FAIL"; grep "BENCH FAIL" $(SCRATCHPAD_BUILD)/sim/$$name.log | head -5; status=1; fi; \
	done < $(SCRATCHPAD_BUILD)/sim/runs; \
	test $$(wc -l < $(SCRATCHPAD_BUILD)/sim/runs) -gt 0 || status=1; exit $$status
