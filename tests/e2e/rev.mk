# Full-size results of the revised router: its start and the owner's baseline, `reapply` of the first router's change
# list, its replay, and `run` from scratch on the same start for comparison. Each judged run has its own folder.
REV_RESULTS := build/router_rev/results/asap7/router/base
REV_START := $(REV_RESULTS)/6_final.odb
REV_START_GDS := $(REV_RESULTS)/6_final.gds
REV_CONFIG := signoff/router_rev.toml
REV_RUN := tests/cases/router/rev.run.toml
REV_SCRATCH_RUN := tests/cases/router/rev_scratch.run.toml
REV_OUT := build/router_rev/reapply
REV_SCRATCH := build/router_rev/augment
REV_REPLAY := build/router_rev/replay
REV_BASE := build/router_rev/baseline
REV_JUDGE := build/signoff/rev
REV_BUDGET_MV := $(shell sed -n 's/^level_above_mv = //p' $(REV_RUN) 2>/dev/null | awk '{printf "%.1f", 35.0 - $$1}')
REV_JOBS ?= 4
REV_TOOL := $(wildcard pdnaugment/*.py pdnaugment/*/*.py pdnaugment/tcl/*.tcl)

REV_REPORTS := $(foreach who,start baseline output replay scratch,$(foreach variant,$(FULL_VARIANTS),$(REV_JUDGE)/$(who)-$(variant)/report.json) \
	$(REV_JUDGE)/$(who)-checks/report.json)
REV_LANDINGS := $(foreach who,start baseline output replay scratch,$(REV_JUDGE)/landings-$(who).log)

.PHONY: rev-full rev-results rev-start-judged
rev-full:
	$(MAKE) router-rev-start router-rev-vcd
	$(MAKE) -k -j$(REV_JOBS) rev-results

rev-results: runs/router-rev-bars.md runs/router-rev-scratch-bars.md $(REV_LANDINGS) $(REV_JUDGE)/replay-same.log

rev-start-judged: $(foreach variant,$(FULL_VARIANTS),$(REV_JUDGE)/start-$(variant)/report.json) $(REV_JUDGE)/start-checks/report.json

# databases judged, by name
rev_odb = $(if $(filter start,$(1)),$(REV_START),$(if $(filter baseline,$(1)),$(REV_BASE)/baseline.odb,$(if $(filter output,$(1)),$(REV_OUT)/augmented.odb,$(if $(filter replay,$(1)),$(REV_REPLAY)/augmented.odb,$(REV_SCRATCH)/augmented.odb))))
rev_gds = $(if $(filter start,$(1)),$(REV_START_GDS),$(basename $(call rev_odb,$(1))).gds)
rev_who = $(firstword $(subst -, ,$(1)))
rev_variant = $(patsubst $(call rev_who,$(1))-%,%,$(1))

$(REV_JUDGE)/start-checks/report.json: $(REV_START)
	$(call full_signoff,$(REV_JUDGE)/start-checks,--only $(FULL_START_CHECKS),$(REV_CONFIG))

$(REV_JUDGE)/%-checks/report.json: $(REV_START_GDS)
	$(MAKE) $(call rev_gds,$*)
	$(call full_signoff,$(REV_JUDGE)/$*-checks,--only $(FULL_LAYOUT_CHECKS) -D odb=$(call rev_odb,$*) -D gds=$(call rev_gds,$*),$(REV_CONFIG))

$(REV_JUDGE)/%/report.json: $(REV_START_GDS)
	$(MAKE) $(call rev_gds,$(call rev_who,$*))
	$(call full_signoff,$(REV_JUDGE)/$*,$(call full_ir_arguments,$(call rev_odb,$(call rev_who,$*)),$(call rev_gds,$(call rev_who,$*)),$(call rev_variant,$*)),$(REV_CONFIG))

$(REV_JUDGE)/landings-%.log: $(REV_START_GDS) tests/e2e/feed_landings.py
	$(MAKE) $(call rev_gds,$*)
	$(call full_landings,$(call rev_odb,$*),$(REV_START))

# the owner's script, unchanged, on the region of the revised start's cells over its own block budget
$(REV_BASE)/baseline.odb: $(REV_JUDGE)/start-func-upper/report.json baseline/owner_straps.tcl
	$(MAKE) -f baseline/baseline.mk $@ BASELINE_ODB=$(REV_START) BASELINE_BUDGET_MV=$(REV_BUDGET_MV) \
		BASELINE_REGION=$(REV_JUDGE)/start-func-upper/ir

$(REV_BASE)/baseline.gds: $(REV_BASE)/baseline.odb
	$(MAKE) router-stream ODB=$< GDS=$@

# reapply of the first router's change list, and its replay onto a fresh copy of the revised start
$(REV_OUT)/figures.json: $(REV_START) $(REV_RUN) $(FULL_OUT)/figures.json $(REV_TOOL)
	bin/pdnaugment reapply $(REV_RUN) --changes $(FULL_OUT)/changes.jsonl

$(REV_OUT)/augmented.gds: $(REV_OUT)/figures.json
	bin/pdnaugment replay $(REV_RUN) --changes $(REV_OUT)/changes.jsonl --out $(REV_REPLAY)
	python3 tests/e2e/same_shapes.py $(REV_OUT)/augmented.odb $(REV_REPLAY)/augmented.odb --changes $(REV_OUT)/changes.jsonl
	$(MAKE) router-stream ODB=$(REV_OUT)/augmented.odb GDS=$@

$(REV_REPLAY)/augmented.gds: $(REV_OUT)/augmented.gds
	$(MAKE) router-stream ODB=$(REV_REPLAY)/augmented.odb GDS=$@

# the same start from scratch, for what reapply saves
$(REV_SCRATCH)/figures.json: $(REV_START) $(REV_SCRATCH_RUN) $(REV_TOOL)
	bin/pdnaugment run $(REV_SCRATCH_RUN)

$(REV_SCRATCH)/augmented.gds: $(REV_SCRATCH)/figures.json
	$(MAKE) router-stream ODB=$(REV_SCRATCH)/augmented.odb GDS=$@

REV_SAME := $(foreach run,$(FULL_VARIANTS) checks,$(REV_JUDGE)/output-$(run) $(REV_JUDGE)/replay-$(run))
$(REV_JUDGE)/replay-same.log: $(foreach folder,$(REV_SAME),$(folder)/report.json) tests/e2e/same_result.py
	python3 tests/e2e/same_result.py $(REV_SAME) > $@.part; code=$$?; cat $@.part; test $$code -eq 0 && mv $@.part $@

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
