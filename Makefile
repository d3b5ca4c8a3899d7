# wildspitze-pdn
PYTHON ?= python3
OPENROAD_PYTHON ?= /usr/bin/python3
export PYTHONPATH := $(CURDIR)

.PHONY: test test-slow ci full
# the routed gcd block that the database tests read
UNIT_BLOCK := build/tests/gcd/foreign.odb
$(UNIT_BLOCK):
	sh tests/unit/routed_gcd.sh

test: $(UNIT_BLOCK)
	$(PYTHON) -m pytest -q -m "not slow" tests/unit

# the unit tests that run for minutes
test-slow: $(UNIT_BLOCK)
	$(PYTHON) -m pytest -q -s -m slow tests/unit

-include tests/cases/router/router.mk
-include tests/cases/scratchpad/scratchpad.mk
-include tests/cases/router/flow/flow.mk
-include tests/cases/scratchpad/flow/flow.mk
-include baseline/baseline.mk
-include tests/e2e/e2e.mk
-include tests/e2e/full.mk
-include tests/faults/faults.mk

# The unit tests and planted faults run beside the reduced router's flow, which takes most of CI's time; their log
# is shown once both are done.
ci:
	mkdir -p build && rm -f build/ci-unit.status
	{ $(MAKE) test faults > build/ci-unit.log 2>&1; echo $$? > build/ci-unit.status; } & \
	$(MAKE) ci-e2e; e2e=$$?; wait; cat build/ci-unit.log; \
	unit=$$(cat build/ci-unit.status 2>/dev/null || echo 1); \
	echo "ci: unit tests and planted faults exit $$unit, end to end $$e2e"; test $$e2e -eq 0 -a $$unit -eq 0

# Every full-size result. The scratchpad runs beside the two routers. The revised router keeps the full router's
# floorplan, which is fixed once the router is placed, so its stock flow starts from the router's 3_place.odb beside
# the rest of the router's flow and its judged runs and tool run, and its reapply takes the full router's change list
# once that list is up to date. A block that fails or misses a bar does not stop the others; each background part's
# log is in build/full.
FULL_PARALLEL_JOBS ?= 4
ROUTER_PLACED := build/router/results/asap7/router/base/3_place.odb
full:
	mkdir -p build/full
	{ $(MAKE) scratchpad-full > build/full/scratchpad.log 2>&1; echo $$? > build/full/scratchpad.status; } & \
	scratchpad_pid=$$!; router=0; rev=0; \
	$(MAKE) router-place || router=$$?; \
	echo 1 > build/full/rev-start.status; rev_pid=; \
	if test $$router -eq 0; then \
	  { $(MAKE) router-rev-start router-rev-vcd ROUTER_KEPT=$(ROUTER_PLACED) > build/full/rev-start.log 2>&1; \
	    echo $$? > build/full/rev-start.status; } & \
	  rev_pid=$$!; \
	fi; \
	test $$router -ne 0 || $(MAKE) router-start router-vcd || router=$$?; \
	test $$router -ne 0 || $(MAKE) -k -j$(FULL_PARALLEL_JOBS) full-results || router=$$?; \
	test -z "$$rev_pid" || wait $$rev_pid; rev=$$(cat build/full/rev-start.status); \
	if test $$rev -ne 0; then echo "full: the revised router's start failed (build/full/rev-start.log)"; \
	elif $(MAKE) -q $(FULL_OUT)/figures.json; then $(MAKE) -k -j$(FULL_PARALLEL_JOBS) rev-results || rev=$$?; \
	else echo "full: the full router's change list is not up to date, so the revised router is not run"; rev=1; fi; \
	wait $$scratchpad_pid; scratchpad=$$(cat build/full/scratchpad.status); \
	echo "full: router exit $$router, revised router $$rev, scratchpad $$scratchpad"; \
	test $$router -eq 0 -a $$rev -eq 0 -a $$scratchpad -eq 0
