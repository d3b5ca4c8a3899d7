# the tool end to end on the reduced router, as CI runs it
E2E_RUN := tests/cases/router/ci.run.toml
E2E_OUT := build/router_ci/augment
E2E_REPLAY := build/router_ci/replay
E2E_JUDGE := build/signoff/ci_augment
E2E_START := build/router_ci/results/asap7/router/base/6_final.odb
E2E_REAPPLY := build/router_ci/reapply

E2E_PROOF_RUNS := build/signoff/ci_proofs
E2E_VARIANTS := func-zero func-upper aux-zero aux-upper

.PHONY: ci-e2e e2e-tool e2e-judge e2e-landings e2e-proofs e2e-reapply
ci-e2e: e2e-tool e2e-judge e2e-landings e2e-proofs e2e-reapply

e2e-tool: router-ci-start router-ci-vcd
	bin/pdnaugment run $(E2E_RUN)
	bin/pdnaugment replay $(E2E_RUN) --changes $(E2E_OUT)/changes.jsonl --out $(E2E_REPLAY)
	python3 tests/e2e/same_shapes.py $(E2E_OUT)/augmented.odb $(E2E_REPLAY)/augmented.odb --changes $(E2E_OUT)/changes.jsonl

# The output's own change list, reapplied onto the start that it was made on, must keep every record. The run file's
# copy differs only in its output folder.
e2e-reapply: e2e-tool
	python3 tests/e2e/moved_run.py $(E2E_RUN) $(E2E_REAPPLY) build/router_ci/reapply.toml
	bin/pdnaugment reapply build/router_ci/reapply.toml --changes $(E2E_OUT)/changes.jsonl
	python3 tests/e2e/reapply_check.py $(E2E_REAPPLY) $(E2E_OUT)/changes.jsonl

# routing, grid and frozen bear on added metal; timing and ir are judged at full size
e2e-judge:
	signoff run signoff/router_ci.toml --only routing,grid,frozen -D odb=$(E2E_OUT)/augmented.odb --out $(E2E_JUDGE)

# nothing added and no signal wire on the landing layers over a feed pin, on the start, the output and its replay
e2e-landings: e2e-tool
	openroad -python -no_init -no_splash -exit tests/e2e/feed_landings.py $(E2E_START) $(E2E_START)
	openroad -python -no_init -no_splash -exit tests/e2e/feed_landings.py $(E2E_OUT)/augmented.odb $(E2E_START)
	openroad -python -no_init -no_splash -exit tests/e2e/feed_landings.py $(E2E_REPLAY)/augmented.odb $(E2E_START)

# each proof state that the tool wrote, judged by ir in every variant; the block's own budget leaves none
e2e-proofs:
	names=$$(python3 -m pdnaugment.proofs names $(E2E_OUT)) || exit 1; \
	for proof in $$names; do \
	  $(MAKE) router-stream ODB=$(E2E_OUT)/proofs/$$proof/augmented.odb GDS=$(E2E_OUT)/proofs/$$proof/augmented.gds || exit 1; \
	done; \
	if [ -n "$$names" ]; then \
	  $(MAKE) -j4 $$(for proof in $$names; do for variant in $(E2E_VARIANTS); do \
	    echo $(E2E_PROOF_RUNS)/$$proof-$$variant/report.json; done; done) || exit 1; \
	fi

$(E2E_PROOF_RUNS)/%/report.json: $(E2E_OUT)/proofs.json
	mkdir -p $(dir $(E2E_PROOF_RUNS)/$*)
	signoff run signoff/router_ci.toml $(call full_ir_arguments,$(E2E_OUT)/proofs/$(call proof_name,$*)/augmented.odb,$(E2E_OUT)/proofs/$(call proof_name,$*)/augmented.gds,$(call proof_variant,$*)) \
	  --out $(E2E_PROOF_RUNS)/$* > $(E2E_PROOF_RUNS)/$*.log 2>&1; test -s $@ || { tail -5 $(E2E_PROOF_RUNS)/$*.log; exit 1; }
