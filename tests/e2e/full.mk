# Full-size results from committed files: the router's start, the owner's baseline, the tool's output and the bars.
# Each variant of the ir check is judged in its own folder; every signoff run gets its own --out.
FULL_RESULTS := build/router/results/asap7/router/base
FULL_START := $(FULL_RESULTS)/6_final.odb
FULL_RUN := tests/cases/router/full.run.toml
FULL_OUT := build/router/augment
FULL_JUDGE := build/signoff/full
FULL_VARIANTS := func-zero func-upper aux-zero aux-upper
FULL_BUDGET_MV := 33.9

# $(1) name, $(2) odb, $(3) gds, $(4) variant
define full_ir
	signoff run signoff/router.toml --only ir -D odb=$(2) -D gds=$(3) -D mode=$(firstword $(subst -, ,$(4))) \
		-D memory=$(lastword $(subst -, ,$(4))) -D "workload=+test=$(firstword $(subst -, ,$(4))) +aux_ns=0.85 +host_ns=0.9" \
		--out $(FULL_JUDGE)/$(1)-$(4)
endef

.PHONY: full full-start-judge full-baseline full-tool full-judge full-bars
full: full-bars

full-start-judge: router-start router-vcd
	$(foreach variant,$(FULL_VARIANTS),$(call full_ir,start,$(FULL_START),$(FULL_RESULTS)/6_final.gds,$(variant)) &&) true
	signoff run signoff/router.toml --only timing,routing,grid,drc,lvs --out $(FULL_JUDGE)/start-checks

full-baseline: full-start-judge
	$(MAKE) build/router/baseline/baseline.odb BASELINE_ODB=$(FULL_START) BASELINE_REGION=$(FULL_JUDGE)/start-func-upper/ir
	$(MAKE) router-stream ODB=build/router/baseline/baseline.odb GDS=build/router/baseline/baseline.gds
	$(foreach variant,$(FULL_VARIANTS),$(call full_ir,baseline,build/router/baseline/baseline.odb,build/router/baseline/baseline.gds,$(variant)) &&) true

full-tool: full-start-judge
	bin/pdnaugment run $(FULL_RUN)
	bin/pdnaugment replay $(FULL_RUN) --changes $(FULL_OUT)/changes.jsonl --out build/router/replay
	python3 tests/e2e/same_shapes.py $(FULL_OUT)/augmented.odb build/router/replay/augmented.odb
	$(MAKE) router-stream ODB=$(FULL_OUT)/augmented.odb GDS=$(FULL_OUT)/augmented.gds

full-judge: full-tool
	$(foreach variant,$(FULL_VARIANTS),$(call full_ir,output,$(FULL_OUT)/augmented.odb,$(FULL_OUT)/augmented.gds,$(variant)) &&) true
	signoff run signoff/router.toml --only timing,routing,grid,frozen,drc,lvs -D odb=$(FULL_OUT)/augmented.odb \
		-D gds=$(FULL_OUT)/augmented.gds --out $(FULL_JUDGE)/output-checks

full-bars: full-baseline full-judge
	python3 -m pdnaugment.bars --budget-mv $(FULL_BUDGET_MV) --out runs/router-bars.md \
		$(foreach variant,$(FULL_VARIANTS),--variant $(variant):$(FULL_JUDGE)/start-$(variant):$(FULL_JUDGE)/baseline-$(variant):$(FULL_JUDGE)/output-$(variant)) \
		--timing $(FULL_JUDGE)/start-checks $(FULL_JUDGE)/output-checks
