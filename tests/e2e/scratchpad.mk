# Full-size scratchpad from committed files: its start and the owner's baseline, each judged in a fresh signoff run of
# its own, as the router's are.
SCRATCHPAD_START := $(SCRATCHPAD_RESULTS)/6_final.odb
SCRATCHPAD_START_GDS := $(SCRATCHPAD_RESULTS)/6_final.gds
SCRATCHPAD_CONFIG := signoff/scratchpad.toml
SCRATCHPAD_BASE := build/scratchpad/baseline
SCRATCHPAD_JUDGE := build/signoff/scratchpad
SCRATCHPAD_VARIANTS := func-zero func-upper aux-zero aux-upper
SCRATCHPAD_BUDGET_MV := 35.0
SCRATCHPAD_REGION_VARIANT := func-upper
SCRATCHPAD_JOBS ?= 3

# $(1) odb, $(2) gds, $(3) variant
scratchpad_ir_arguments = --only ir -D odb=$(1) -D gds=$(2) -D mode=$(firstword $(subst -, ,$(3))) \
	-D memory=$(lastword $(subst -, ,$(3)))

SCRATCHPAD_REPORTS := $(foreach who,start baseline,$(foreach variant,$(SCRATCHPAD_VARIANTS),$(SCRATCHPAD_JUDGE)/$(who)-$(variant)/report.json) \
	$(SCRATCHPAD_JUDGE)/$(who)-checks/report.json $(SCRATCHPAD_JUDGE)/landings-$(who).log)

.PHONY: scratchpad-full scratchpad-judged scratchpad-baseline
scratchpad-full:
	$(MAKE) scratchpad-start scratchpad-vcd
	$(MAKE) -k -j$(SCRATCHPAD_JOBS) scratchpad-judged

scratchpad-judged: $(SCRATCHPAD_REPORTS)

scratchpad-baseline: $(SCRATCHPAD_BASE)/baseline.gds

$(SCRATCHPAD_JUDGE)/start-%/report.json: $(SCRATCHPAD_START)
	$(call full_signoff,$(SCRATCHPAD_JUDGE)/start-$*,$(call scratchpad_ir_arguments,$(SCRATCHPAD_START),$(SCRATCHPAD_START_GDS),$*),$(SCRATCHPAD_CONFIG))

$(SCRATCHPAD_JUDGE)/start-checks/report.json: $(SCRATCHPAD_START)
	$(call full_signoff,$(SCRATCHPAD_JUDGE)/start-checks,--only $(FULL_START_CHECKS),$(SCRATCHPAD_CONFIG))

$(SCRATCHPAD_JUDGE)/landings-start.log: $(SCRATCHPAD_START) tests/e2e/feed_landings.py
	$(call full_landings,$(SCRATCHPAD_START),$(SCRATCHPAD_START))

# the owner's script, unchanged, on the region of the start's cells over the block budget
$(SCRATCHPAD_BASE)/baseline.odb: $(SCRATCHPAD_JUDGE)/start-$(SCRATCHPAD_REGION_VARIANT)/report.json baseline/owner_straps.tcl
	$(MAKE) -f baseline/baseline.mk $@ BASELINE_ODB=$(SCRATCHPAD_START) BASELINE_BUDGET_MV=$(SCRATCHPAD_BUDGET_MV) \
		BASELINE_REGION=$(SCRATCHPAD_JUDGE)/start-$(SCRATCHPAD_REGION_VARIANT)/ir

$(SCRATCHPAD_BASE)/baseline.gds: $(SCRATCHPAD_BASE)/baseline.odb
	$(MAKE) router-stream ODB=$< GDS=$@

$(SCRATCHPAD_JUDGE)/baseline-%/report.json: $(SCRATCHPAD_BASE)/baseline.gds
	$(call full_signoff,$(SCRATCHPAD_JUDGE)/baseline-$*,$(call scratchpad_ir_arguments,$(SCRATCHPAD_BASE)/baseline.odb,$<,$*),$(SCRATCHPAD_CONFIG))

$(SCRATCHPAD_JUDGE)/baseline-checks/report.json: $(SCRATCHPAD_BASE)/baseline.gds
	$(call full_signoff,$(SCRATCHPAD_JUDGE)/baseline-checks,--only $(FULL_LAYOUT_CHECKS) -D odb=$(SCRATCHPAD_BASE)/baseline.odb -D gds=$<,$(SCRATCHPAD_CONFIG))

$(SCRATCHPAD_JUDGE)/landings-baseline.log: $(SCRATCHPAD_BASE)/baseline.odb tests/e2e/feed_landings.py
	$(call full_landings,$(SCRATCHPAD_BASE)/baseline.odb,$(SCRATCHPAD_START))
