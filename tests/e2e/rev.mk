# Full-size results of the revised router: its start and the owner's baseline, `reapply` of the first router's change
# list, its replay, and `run` from scratch on the same start for comparison. Each judged run has its own folder.
REV_RESULTS := build/router_rev/results/asap7/router/base
REV_START := $(REV_RESULTS)/6_final.odb
REV_START_GDS := $(REV_RESULTS)/6_final.gds
REV_CONFIG := signoff/router_rev.toml
REV_SIGNOFF := $(REV_CONFIG) signoff/router.limits.toml signoff/router.zero.toml signoff/router.upper.toml
REV_RUN := tests/cases/router/rev.run.toml
REV_SCRATCH_RUN := tests/cases/router/rev_scratch.run.toml
# the tool's inputs, the VCDs left out as the first router's are
REV_INPUTS := $(REV_START) $(REV_RESULTS)/6_final.spef tests/cases/router/memory_currents.csv \
	tests/cases/router/flow/func.sdc tests/cases/router/flow/aux.sdc
REV_OUT := build/router_rev/reapply
REV_SCRATCH := build/router_rev/augment
REV_REPLAY := build/router_rev/replay
REV_BASE := build/router_rev/baseline
REV_JUDGE := build/signoff/rev
REV_BUDGET_MV = $(call run_budget_mv,$(REV_RUN))
REV_JOBS ?= 4

REV_REPORTS := $(foreach who,start baseline output replay scratch,$(foreach variant,$(FULL_VARIANTS),$(REV_JUDGE)/$(who)-$(variant)/report.json) \
	$(REV_JUDGE)/$(who)-checks/report.json)
REV_LANDINGS := $(foreach who,start baseline output replay scratch,$(REV_JUDGE)/landings-$(who).log)

.PHONY: rev-full rev-results rev-start-judged
rev-full:
	$(MAKE) router-rev-start router-rev-vcd
	$(MAKE) -k -j$(REV_JOBS) rev-results

rev-results: runs/router-rev-bars.md runs/router-rev-scratch-bars.md $(REV_LANDINGS) $(REV_JUDGE)/replay-same.log

rev-start-judged: $(foreach variant,$(FULL_VARIANTS),$(REV_JUDGE)/start-$(variant)/report.json) $(REV_JUDGE)/start-checks/report.json

# start
$(REV_JUDGE)/start-%/report.json: $(REV_START) $(REV_SIGNOFF)
	$(call full_signoff,$(REV_JUDGE)/start-$*,$(call full_ir_arguments,$(REV_START),$(REV_START_GDS),$*),$(REV_CONFIG))

$(REV_JUDGE)/start-checks/report.json: $(REV_START) $(REV_SIGNOFF)
	$(call full_signoff,$(REV_JUDGE)/start-checks,--only $(FULL_START_CHECKS),$(REV_CONFIG))

$(REV_JUDGE)/landings-start.log: $(REV_START) tests/e2e/feed_landings.py
	$(call full_landings,$(REV_START),$(REV_START))

# the owner's script, unchanged, on the region of the revised start's cells over its own block budget
$(REV_BASE)/baseline.odb: $(REV_JUDGE)/start-func-upper/report.json baseline/owner_straps.tcl
	$(MAKE) -f baseline/baseline.mk $@ BASELINE_ODB=$(REV_START) BASELINE_BUDGET_MV=$(REV_BUDGET_MV) \
		BASELINE_REGION=$(REV_JUDGE)/start-func-upper/ir

$(REV_BASE)/baseline.gds: $(REV_BASE)/baseline.odb
	$(MAKE) router-stream ODB=$< GDS=$@

$(REV_JUDGE)/baseline-%/report.json: $(REV_BASE)/baseline.gds $(REV_SIGNOFF)
	$(call full_signoff,$(REV_JUDGE)/baseline-$*,$(call full_ir_arguments,$(REV_BASE)/baseline.odb,$<,$*),$(REV_CONFIG))

$(REV_JUDGE)/baseline-checks/report.json: $(REV_BASE)/baseline.gds $(REV_SIGNOFF)
	$(call full_signoff,$(REV_JUDGE)/baseline-checks,--only $(FULL_LAYOUT_CHECKS) -D odb=$(REV_BASE)/baseline.odb -D gds=$<,$(REV_CONFIG))

$(REV_JUDGE)/landings-baseline.log: $(REV_BASE)/baseline.odb tests/e2e/feed_landings.py
	$(call full_landings,$(REV_BASE)/baseline.odb,$(REV_START))

# reapply of the first router's change list, and its replay onto a fresh copy of the revised start
# A run that fails or reaches its safety stop is dated back, as the first router's is, so that the next make runs the
# tool again instead of judging that output.
$(REV_OUT)/figures.json: $(REV_RUN) $(REV_INPUTS) $(FULL_OUT)/figures.json $(FULL_TOOL)
	bin/pdnaugment reapply $(REV_RUN) --changes $(FULL_OUT)/changes.jsonl || { status=$$?; touch -c -d @0 $@; exit $$status; }

$(REV_OUT)/augmented.gds: $(REV_OUT)/figures.json
	bin/pdnaugment replay $(REV_RUN) --changes $(REV_OUT)/changes.jsonl --out $(REV_REPLAY)
	python3 tests/e2e/same_shapes.py $(REV_OUT)/augmented.odb $(REV_REPLAY)/augmented.odb --changes $(REV_OUT)/changes.jsonl
	$(MAKE) router-stream ODB=$(REV_OUT)/augmented.odb GDS=$@

$(REV_REPLAY)/augmented.gds: $(REV_OUT)/augmented.gds
	$(MAKE) router-stream ODB=$(REV_REPLAY)/augmented.odb GDS=$@

$(REV_JUDGE)/output-%/report.json: $(REV_OUT)/augmented.gds $(REV_SIGNOFF)
	$(call full_signoff,$(REV_JUDGE)/output-$*,$(call full_ir_arguments,$(REV_OUT)/augmented.odb,$<,$*),$(REV_CONFIG))

$(REV_JUDGE)/output-checks/report.json: $(REV_OUT)/augmented.gds $(REV_SIGNOFF)
	$(call full_signoff,$(REV_JUDGE)/output-checks,--only $(FULL_LAYOUT_CHECKS) -D odb=$(REV_OUT)/augmented.odb -D gds=$<,$(REV_CONFIG))

$(REV_JUDGE)/landings-output.log: $(REV_OUT)/augmented.gds tests/e2e/feed_landings.py
	$(call full_landings,$(REV_OUT)/augmented.odb,$(REV_START))

$(REV_JUDGE)/replay-%/report.json: $(REV_REPLAY)/augmented.gds $(REV_SIGNOFF)
	$(call full_signoff,$(REV_JUDGE)/replay-$*,$(call full_ir_arguments,$(REV_REPLAY)/augmented.odb,$<,$*),$(REV_CONFIG))

$(REV_JUDGE)/replay-checks/report.json: $(REV_REPLAY)/augmented.gds $(REV_SIGNOFF)
	$(call full_signoff,$(REV_JUDGE)/replay-checks,--only $(FULL_LAYOUT_CHECKS) -D odb=$(REV_REPLAY)/augmented.odb -D gds=$<,$(REV_CONFIG))

$(REV_JUDGE)/landings-replay.log: $(REV_OUT)/augmented.gds tests/e2e/feed_landings.py
	$(call full_landings,$(REV_REPLAY)/augmented.odb,$(REV_START))

REV_SAME := $(foreach run,$(FULL_VARIANTS) checks,$(REV_JUDGE)/output-$(run) $(REV_JUDGE)/replay-$(run))
$(REV_JUDGE)/replay-same.log: $(foreach folder,$(REV_SAME),$(folder)/report.json) tests/e2e/same_result.py
	python3 tests/e2e/same_result.py $(REV_SAME) > $@.part; code=$$?; cat $@.part; test $$code -eq 0 && mv $@.part $@

# the same start from scratch, for what reapply saves
$(REV_SCRATCH)/figures.json: $(REV_SCRATCH_RUN) $(REV_INPUTS) $(FULL_TOOL)
	bin/pdnaugment run $(REV_SCRATCH_RUN) || { status=$$?; touch -c -d @0 $@; exit $$status; }

$(REV_SCRATCH)/augmented.gds: $(REV_SCRATCH)/figures.json
	$(MAKE) router-stream ODB=$(REV_SCRATCH)/augmented.odb GDS=$@

$(REV_JUDGE)/scratch-%/report.json: $(REV_SCRATCH)/augmented.gds $(REV_SIGNOFF)
	$(call full_signoff,$(REV_JUDGE)/scratch-$*,$(call full_ir_arguments,$(REV_SCRATCH)/augmented.odb,$<,$*),$(REV_CONFIG))

$(REV_JUDGE)/scratch-checks/report.json: $(REV_SCRATCH)/augmented.gds $(REV_SIGNOFF)
	$(call full_signoff,$(REV_JUDGE)/scratch-checks,--only $(FULL_LAYOUT_CHECKS) -D odb=$(REV_SCRATCH)/augmented.odb -D gds=$<,$(REV_CONFIG))

$(REV_JUDGE)/landings-scratch.log: $(REV_SCRATCH)/augmented.gds tests/e2e/feed_landings.py
	$(call full_landings,$(REV_SCRATCH)/augmented.odb,$(REV_START))

# $(1) the judged output's name
define rev_bars
	python3 -m pdnaugment.bars --budget-mv $(REV_BUDGET_MV) --out $@ \
		$(foreach variant,$(FULL_VARIANTS),--variant $(variant):$(REV_JUDGE)/start-$(variant):$(REV_JUDGE)/baseline-$(variant):$(REV_JUDGE)/$(1)-$(variant)) \
		--timing $(REV_JUDGE)/start-checks $(REV_JUDGE)/$(1)-checks
endef

runs/router-rev-bars.md: $(filter-out $(REV_JUDGE)/scratch-%,$(REV_REPORTS))
	$(call rev_bars,output)

runs/router-rev-scratch-bars.md: $(filter-out $(REV_JUDGE)/output-% $(REV_JUDGE)/replay-%,$(REV_REPORTS))
	$(call rev_bars,scratch)
