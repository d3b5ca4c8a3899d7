# Full-size results from committed files: the router's start, the owner's baseline, the tool's output and the bars.
# Each judged run has its own --out folder and is a target of its own, so `make full` runs them side by side and
# redoes only what is missing or older than its inputs. A judged run that fails a check still counts as made once
# its report exists: the bars read the verdicts.
FULL_RESULTS := build/router/results/asap7/router/base
FULL_START := $(FULL_RESULTS)/6_final.odb
FULL_START_GDS := $(FULL_RESULTS)/6_final.gds
FULL_RUN := tests/cases/router/full.run.toml
FULL_OUT := build/router/augment
FULL_BASE := build/router/baseline
FULL_JUDGE := build/signoff/full
FULL_VARIANTS := func-zero func-upper aux-zero aux-upper
FULL_BUDGET_MV := 33.9
FULL_JOBS ?= 6

# $(1) out folder, $(2) signoff arguments
define full_signoff
	mkdir -p $(dir $(1))
	signoff run signoff/router.toml $(2) --out $(1) > $(1).log 2>&1; \
	  test -s $(1)/report.json || { tail -5 $(1).log; exit 1; }
endef

# $(1) odb, $(2) gds, $(3) variant
full_ir_arguments = --only ir -D odb=$(1) -D gds=$(2) -D mode=$(firstword $(subst -, ,$(3))) \
	-D memory=$(lastword $(subst -, ,$(3))) -D "workload=+test=$(firstword $(subst -, ,$(3))) +aux_ns=0.85 +host_ns=0.9"

FULL_REPORTS := $(foreach who,start baseline output,$(foreach variant,$(FULL_VARIANTS),$(FULL_JUDGE)/$(who)-$(variant)/report.json)) \
	$(FULL_JUDGE)/start-checks/report.json $(FULL_JUDGE)/output-checks/report.json

.PHONY: full full-results
full:
	$(MAKE) router-start router-vcd
	$(MAKE) -j$(FULL_JOBS) full-results

full-results: runs/router-bars.md

$(FULL_JUDGE)/start-%/report.json: $(FULL_START)
	$(call full_signoff,$(FULL_JUDGE)/start-$*,$(call full_ir_arguments,$(FULL_START),$(FULL_START_GDS),$*))

$(FULL_JUDGE)/start-checks/report.json: $(FULL_START)
	$(call full_signoff,$(FULL_JUDGE)/start-checks,--only timing,routing,grid,drc,lvs)

$(FULL_BASE)/baseline.odb: $(FULL_JUDGE)/start-func-upper/report.json baseline/owner_straps.tcl
	$(MAKE) -f baseline/baseline.mk $@ BASELINE_ODB=$(FULL_START) BASELINE_REGION=$(FULL_JUDGE)/start-func-upper/ir

$(FULL_BASE)/baseline.gds: $(FULL_BASE)/baseline.odb
	$(MAKE) router-stream ODB=$< GDS=$@

$(FULL_JUDGE)/baseline-%/report.json: $(FULL_BASE)/baseline.gds
	$(call full_signoff,$(FULL_JUDGE)/baseline-$*,$(call full_ir_arguments,$(FULL_BASE)/baseline.odb,$(FULL_BASE)/baseline.gds,$*))

$(FULL_OUT)/figures.json: $(FULL_START) $(FULL_RUN) $(wildcard pdnaugment/*.py pdnaugment/*/*.py pdnaugment/tcl/*.tcl)
	bin/pdnaugment run $(FULL_RUN)

$(FULL_OUT)/augmented.gds: $(FULL_OUT)/figures.json
	bin/pdnaugment replay $(FULL_RUN) --changes $(FULL_OUT)/changes.jsonl --out build/router/replay
	python3 tests/e2e/same_shapes.py $(FULL_OUT)/augmented.odb build/router/replay/augmented.odb
	$(MAKE) router-stream ODB=$(FULL_OUT)/augmented.odb GDS=$@

$(FULL_JUDGE)/output-%/report.json: $(FULL_OUT)/augmented.gds
	$(call full_signoff,$(FULL_JUDGE)/output-$*,$(call full_ir_arguments,$(FULL_OUT)/augmented.odb,$(FULL_OUT)/augmented.gds,$*))

$(FULL_JUDGE)/output-checks/report.json: $(FULL_OUT)/augmented.gds
	$(call full_signoff,$(FULL_JUDGE)/output-checks,--only timing,routing,grid,frozen,drc,lvs -D odb=$(FULL_OUT)/augmented.odb -D gds=$(FULL_OUT)/augmented.gds)

runs/router-bars.md: $(FULL_REPORTS)
	python3 -m pdnaugment.bars --budget-mv $(FULL_BUDGET_MV) --out $@ \
		$(foreach variant,$(FULL_VARIANTS),--variant $(variant):$(FULL_JUDGE)/start-$(variant):$(FULL_JUDGE)/baseline-$(variant):$(FULL_JUDGE)/output-$(variant)) \
		--timing $(FULL_JUDGE)/start-checks $(FULL_JUDGE)/output-checks

-include tests/e2e/die_drc.mk
