# wildspitze-pdn
PYTHON ?= python3
OPENROAD_PYTHON ?= /usr/bin/python3
export PYTHONPATH := $(CURDIR)

.PHONY: test ci full
# the routed gcd block that the database tests read
UNIT_BLOCK := build/tests/gcd/foreign.odb
$(UNIT_BLOCK):
	sh tests/unit/routed_gcd.sh

test: $(UNIT_BLOCK)
	$(PYTHON) -m pytest -q tests/unit

-include tests/cases/router/router.mk
-include tests/cases/router/flow/flow.mk
-include baseline/baseline.mk
-include tests/e2e/e2e.mk
-include tests/e2e/full.mk
-include tests/faults/faults.mk

ci: test faults ci-e2e
