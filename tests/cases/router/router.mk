# Router test block: protocol model and testbench

ROUTER_DIR := tests/cases/router
ROUTER_BUILD := build/router_rtl
ROUTER_CFLAGS := -O2 -mcx16

.PHONY: model router-model router-sim router-sim-full router-sim-ci router-sim-rev router-sim-rev-full router-sim-rev-ci

model: router-model

# The design variant must pass. Variants 1 and 2 are rejected alternatives and
# must fail, which shows that the checks can catch them.
router-model: $(ROUTER_DIR)/model/ni.m
	mkdir -p $(ROUTER_BUILD)/model
	rumur --threads 6 $< -o $(ROUTER_BUILD)/model/ni.c
	cc $(ROUTER_CFLAGS) $(ROUTER_BUILD)/model/ni.c -o $(ROUTER_BUILD)/model/ni -lpthread
	$(ROUTER_BUILD)/model/ni > $(ROUTER_BUILD)/model/ni.log 2>&1 || (tail -40 $(ROUTER_BUILD)/model/ni.log; false)
	grep -q "No error found" $(ROUTER_BUILD)/model/ni.log
	for variant in 1 2; do \
	  sed "s/VARIANT: 0;/VARIANT: $$variant;/" $< > $(ROUTER_BUILD)/model/variant$$variant.m && \
	  rumur --threads 6 $(ROUTER_BUILD)/model/variant$$variant.m -o $(ROUTER_BUILD)/model/variant$$variant.c && \
	  cc $(ROUTER_CFLAGS) $(ROUTER_BUILD)/model/variant$$variant.c -o $(ROUTER_BUILD)/model/variant$$variant -lpthread || exit 1; \
	  if $(ROUTER_BUILD)/model/variant$$variant > $(ROUTER_BUILD)/model/variant$$variant.log 2>&1; then \
	    echo "variant $$variant passed but must fail"; exit 1; fi; \
	  grep -q "error(s) found" $(ROUTER_BUILD)/model/variant$$variant.log || exit 1; \
	  echo "variant $$variant fails as expected:"; \
	  grep -E "failed|deadlock|error trace" $(ROUTER_BUILD)/model/variant$$variant.log | head -3; \
	done
	@echo "router model: design passes, rejected variants fail"

# Both configurations, every run of their design file, as the bench rules run them
ROUTER_RTL := $(sort $(wildcard $(ROUTER_DIR)/rtl/*.sv))
ROUTER_TB := $(ROUTER_DIR)/tb/router_tb.sv $(ROUTER_DIR)/tb/fakeram7_256x32.sv $(ROUTER_DIR)/tb/fakeram7_256x34.sv
ROUTER_RUNS = python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
  [print(p + " +period_ns=" + str(d["clocks"][0]["period_ns"])) for p in d["bench"]["plusargs"]]' $(1)

ROUTER_SIM_JOBS ?= 6

router-sim: router-sim-full router-sim-ci

router-sim-full: ROUTER_DESIGN = designs/router.json
router-sim-ci: ROUTER_DESIGN = designs/router_ci.json

# The revised router's own modules stand in for the first router's of the same name.
ROUTER_REV_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/router_rev_ci.json"))["files"]))')

router-sim-rev: router-sim-rev-full router-sim-rev-ci

router-sim-rev-full: ROUTER_DESIGN = designs/router_rev.json
router-sim-rev-ci: ROUTER_DESIGN = designs/router_rev_ci.json
router-sim-rev-full router-sim-rev-ci: ROUTER_RTL = $(ROUTER_REV_RTL)

router-sim-full router-sim-ci router-sim-rev-full router-sim-rev-ci: router-sim-%: $(ROUTER_RTL) $(ROUTER_REV_RTL) $(ROUTER_TB)
	mkdir -p $(ROUTER_BUILD)/sim
	verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j $(ROUTER_SIM_JOBS) --top-module router_tb \
	  $(if $(filter %ci,$*),-DROUTER_CI) -Mdir $(ROUTER_BUILD)/sim/$* -o router_tb \
	  $(ROUTER_RTL) $(ROUTER_TB) > $(ROUTER_BUILD)/sim/$*.build.log 2>&1 \
	  || (tail -20 $(ROUTER_BUILD)/sim/$*.build.log; false)
	@status=0; $(call ROUTER_RUNS,$(ROUTER_DESIGN)) > $(ROUTER_BUILD)/sim/$*.runs; \
	while read -r args; do \
	  name=$$(echo $$args | cut -d' ' -f1 | sed 's/^+test=//'); \
	  $(ROUTER_BUILD)/sim/$*/router_tb $$args > $(ROUTER_BUILD)/sim/$*.$$name.log 2>&1; \
	  if grep -v '^- ' $(ROUTER_BUILD)/sim/$*.$$name.log | tail -n 1 | grep -qx "BENCH PASS" \
	     && ! grep -q "BENCH FAIL" $(ROUTER_BUILD)/sim/$*.$$name.log; then \
	    echo "$* $$args: pass, $$(grep '^FIGURE' $(ROUTER_BUILD)/sim/$*.$$name.log)"; \
	  else echo "$* $$args: FAIL"; grep "BENCH FAIL" $(ROUTER_BUILD)/sim/$*.$$name.log | head -5; status=1; fi; \
	done < $(ROUTER_BUILD)/sim/$*.runs; \
	test $$(wc -l < $(ROUTER_BUILD)/sim/$*.runs) -gt 0 || status=1; exit $$status
