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

# Every full-size result, one block after another. The revised router reapplies the full router's change list, so it
# runs only once that list is up to date. A block that fails or misses a bar does not stop the next one.
full:
	router=0; rev=0; scratchpad=0; \
	$(MAKE) router-full || router=$$?; \
	if $(MAKE) -q $(FULL_OUT)/figures.json; then $(MAKE) rev-full || rev=$$?; \
	else echo "full: the full router's change list is not up to date, so the revised router is not run"; rev=1; fi; \
	$(MAKE) scratchpad-full || scratchpad=$$?; \
	echo "full: router exit $$router, revised router $$rev, scratchpad $$scratchpad"; \
	test $$router -eq 0 -a $$rev -eq 0 -a $$scratchpad -eq 0
