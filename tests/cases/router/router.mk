# Router test block: protocol model and testbench

ROUTER_DIR := tests/cases/router
ROUTER_BUILD := build/router_rtl
ROUTER_CFLAGS := -O2 -mcx16

.PHONY: model router-model router-sim router-sim-full router-sim-ci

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
