# the tool end to end on the reduced router, as CI runs it
E2E_RUN := tests/cases/router/ci.run.toml
E2E_OUT := build/router_ci/augment
E2E_REPLAY := build/router_ci/replay
E2E_JUDGE := build/signoff/ci_augment

.PHONY: ci-e2e e2e-tool e2e-judge
ci-e2e: e2e-tool e2e-judge

e2e-tool: router-ci-start router-ci-vcd
	bin/pdnaugment run $(E2E_RUN)
	bin/pdnaugment replay $(E2E_RUN) --changes $(E2E_OUT)/changes.jsonl --out $(E2E_REPLAY)
	python3 tests/e2e/same_shapes.py $(E2E_OUT)/augmented.odb $(E2E_REPLAY)/augmented.odb --changes $(E2E_OUT)/changes.jsonl

# routing, grid and frozen bear on added metal; timing and ir are judged at full size
e2e-judge:
	signoff run signoff/router_ci.toml --only routing,grid,frozen -D odb=$(E2E_OUT)/augmented.odb --out $(E2E_JUDGE)
