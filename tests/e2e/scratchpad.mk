# Full-size scratchpad from committed files: its start, the owner's baseline, the tool's output and its replay, each
# judged in a fresh signoff run of its own, with the proof states and the bars, as the router's are.
SCRATCHPAD_START := $(SCRATCHPAD_RESULTS)/6_final.odb
SCRATCHPAD_START_GDS := $(SCRATCHPAD_RESULTS)/6_final.gds
SCRATCHPAD_CONFIG := signoff/scratchpad.toml
SCRATCHPAD_SIGNOFF := $(SCRATCHPAD_CONFIG) signoff/scratchpad.limits.toml signoff/scratchpad.zero.toml \
	signoff/scratchpad.upper.toml
SCRATCHPAD_RUN := tests/cases/scratchpad/full.run.toml
# the tool's inputs, the VCDs left out as the router's are
SCRATCHPAD_INPUTS := $(SCRATCHPAD_START) $(SCRATCHPAD_RESULTS)/6_final.spef tests/cases/scratchpad/memory_currents.csv \
	tests/cases/scratchpad/flow/func.sdc tests/cases/scratchpad/flow/aux.sdc
SCRATCHPAD_OUT := build/scratchpad/augment
SCRATCHPAD_REPLAY := build/scratchpad/replay
SCRATCHPAD_BASE := build/scratchpad/baseline
SCRATCHPAD_JUDGE := build/signoff/scratchpad
SCRATCHPAD_PROOF_RUNS := $(SCRATCHPAD_JUDGE)/proofs
SCRATCHPAD_VARIANTS := func-zero func-upper aux-zero aux-upper
SCRATCHPAD_BUDGET_MV = $(call run_budget_mv,$(SCRATCHPAD_RUN))
SCRATCHPAD_REGION_VARIANT := func-upper
SCRATCHPAD_JOBS ?= 3

# $(1) odb, $(2) gds, $(3) variant
scratchpad_ir_arguments = --only ir -D odb=$(1) -D gds=$(2) -D mode=$(firstword $(subst -, ,$(3))) \
	-D memory=$(lastword $(subst -, ,$(3)))

# $(1) judged databases by name
scratchpad_reports = $(foreach who,$(1),$(foreach run,$(SCRATCHPAD_VARIANTS) checks,$(SCRATCHPAD_JUDGE)/$(who)-$(run)/report.json))
SCRATCHPAD_LANDINGS := $(foreach who,start baseline output replay,$(SCRATCHPAD_JUDGE)/landings-$(who).log)

.PHONY: scratchpad-full scratchpad-results scratchpad-judged scratchpad-baseline
scratchpad-full:
	$(MAKE) scratchpad-start scratchpad-vcd
	$(MAKE) -k -j$(SCRATCHPAD_JOBS) scratchpad-results

scratchpad-results: runs/scratchpad-bars.md $(SCRATCHPAD_LANDINGS) $(SCRATCHPAD_JUDGE)/replay-same.log

scratchpad-judged: $(call scratchpad_reports,start baseline) $(SCRATCHPAD_JUDGE)/landings-start.log \
	$(SCRATCHPAD_JUDGE)/landings-baseline.log

scratchpad-baseline: $(SCRATCHPAD_BASE)/baseline.gds

# start
$(SCRATCHPAD_JUDGE)/start-%/report.json: $(SCRATCHPAD_START) $(SCRATCHPAD_SIGNOFF)
	$(call full_signoff,$(SCRATCHPAD_JUDGE)/start-$*,$(call scratchpad_ir_arguments,$(SCRATCHPAD_START),$(SCRATCHPAD_START_GDS),$*),$(SCRATCHPAD_CONFIG))

$(SCRATCHPAD_JUDGE)/start-checks/report.json: $(SCRATCHPAD_START) $(SCRATCHPAD_SIGNOFF)
	$(call full_signoff,$(SCRATCHPAD_JUDGE)/start-checks,--only $(FULL_START_CHECKS),$(SCRATCHPAD_CONFIG))

$(SCRATCHPAD_JUDGE)/landings-start.log: $(SCRATCHPAD_START) tests/e2e/feed_landings.py
	$(call full_landings,$(SCRATCHPAD_START),$(SCRATCHPAD_START))

# the owner's script, unchanged, on the region of the start's cells over the block budget
$(SCRATCHPAD_BASE)/baseline.odb: $(SCRATCHPAD_JUDGE)/start-$(SCRATCHPAD_REGION_VARIANT)/report.json baseline/owner_straps.tcl
	$(MAKE) -f baseline/baseline.mk $@ BASELINE_ODB=$(SCRATCHPAD_START) BASELINE_BUDGET_MV=$(SCRATCHPAD_BUDGET_MV) \
		BASELINE_REGION=$(SCRATCHPAD_JUDGE)/start-$(SCRATCHPAD_REGION_VARIANT)/ir

$(SCRATCHPAD_BASE)/baseline.gds: $(SCRATCHPAD_BASE)/baseline.odb
	$(MAKE) router-stream ODB=$< GDS=$@

$(SCRATCHPAD_JUDGE)/baseline-%/report.json: $(SCRATCHPAD_BASE)/baseline.gds $(SCRATCHPAD_SIGNOFF)
	$(call full_signoff,$(SCRATCHPAD_JUDGE)/baseline-$*,$(call scratchpad_ir_arguments,$(SCRATCHPAD_BASE)/baseline.odb,$<,$*),$(SCRATCHPAD_CONFIG))

$(SCRATCHPAD_JUDGE)/baseline-checks/report.json: $(SCRATCHPAD_BASE)/baseline.gds $(SCRATCHPAD_SIGNOFF)
	$(call full_signoff,$(SCRATCHPAD_JUDGE)/baseline-checks,--only $(FULL_LAYOUT_CHECKS) -D odb=$(SCRATCHPAD_BASE)/baseline.odb -D gds=$<,$(SCRATCHPAD_CONFIG))

$(SCRATCHPAD_JUDGE)/landings-baseline.log: $(SCRATCHPAD_BASE)/baseline.odb tests/e2e/feed_landings.py
	$(call full_landings,$(SCRATCHPAD_BASE)/baseline.odb,$(SCRATCHPAD_START))

# tool output, and its replay onto a fresh copy of the start
# A run that fails or reaches its safety stop is dated back, as the router's is, so that the next make runs the tool
# again instead of judging that output.
$(SCRATCHPAD_OUT)/figures.json: $(SCRATCHPAD_RUN) $(SCRATCHPAD_INPUTS) $(FULL_TOOL)
	bin/pdnaugment run $(SCRATCHPAD_RUN) || { status=$$?; touch -c -d @0 $@; exit $$status; }

$(SCRATCHPAD_OUT)/augmented.gds: $(SCRATCHPAD_OUT)/figures.json
	bin/pdnaugment replay $(SCRATCHPAD_RUN) --changes $(SCRATCHPAD_OUT)/changes.jsonl --out $(SCRATCHPAD_REPLAY)
	python3 tests/e2e/same_shapes.py $(SCRATCHPAD_OUT)/augmented.odb $(SCRATCHPAD_REPLAY)/augmented.odb \
		--changes $(SCRATCHPAD_OUT)/changes.jsonl
	$(MAKE) router-stream ODB=$(SCRATCHPAD_OUT)/augmented.odb GDS=$@

$(SCRATCHPAD_REPLAY)/augmented.gds: $(SCRATCHPAD_OUT)/augmented.gds
	$(MAKE) router-stream ODB=$(SCRATCHPAD_REPLAY)/augmented.odb GDS=$@

$(SCRATCHPAD_JUDGE)/output-%/report.json: $(SCRATCHPAD_OUT)/augmented.gds $(SCRATCHPAD_SIGNOFF)
	$(call full_signoff,$(SCRATCHPAD_JUDGE)/output-$*,$(call scratchpad_ir_arguments,$(SCRATCHPAD_OUT)/augmented.odb,$<,$*),$(SCRATCHPAD_CONFIG))

$(SCRATCHPAD_JUDGE)/output-checks/report.json: $(SCRATCHPAD_OUT)/augmented.gds $(SCRATCHPAD_SIGNOFF)
	$(call full_signoff,$(SCRATCHPAD_JUDGE)/output-checks,--only $(FULL_LAYOUT_CHECKS) -D odb=$(SCRATCHPAD_OUT)/augmented.odb -D gds=$<,$(SCRATCHPAD_CONFIG))

$(SCRATCHPAD_JUDGE)/landings-output.log: $(SCRATCHPAD_OUT)/augmented.gds tests/e2e/feed_landings.py
	$(call full_landings,$(SCRATCHPAD_OUT)/augmented.odb,$(SCRATCHPAD_START))

$(SCRATCHPAD_JUDGE)/replay-%/report.json: $(SCRATCHPAD_REPLAY)/augmented.gds $(SCRATCHPAD_SIGNOFF)
	$(call full_signoff,$(SCRATCHPAD_JUDGE)/replay-$*,$(call scratchpad_ir_arguments,$(SCRATCHPAD_REPLAY)/augmented.odb,$<,$*),$(SCRATCHPAD_CONFIG))

$(SCRATCHPAD_JUDGE)/replay-checks/report.json: $(SCRATCHPAD_REPLAY)/augmented.gds $(SCRATCHPAD_SIGNOFF)
	$(call full_signoff,$(SCRATCHPAD_JUDGE)/replay-checks,--only $(FULL_LAYOUT_CHECKS) -D odb=$(SCRATCHPAD_REPLAY)/augmented.odb -D gds=$<,$(SCRATCHPAD_CONFIG))

$(SCRATCHPAD_JUDGE)/landings-replay.log: $(SCRATCHPAD_OUT)/augmented.gds tests/e2e/feed_landings.py
	$(call full_landings,$(SCRATCHPAD_REPLAY)/augmented.odb,$(SCRATCHPAD_START))

SCRATCHPAD_SAME := $(foreach run,$(SCRATCHPAD_VARIANTS) checks,$(SCRATCHPAD_JUDGE)/output-$(run) $(SCRATCHPAD_JUDGE)/replay-$(run))
$(SCRATCHPAD_JUDGE)/replay-same.log: $(foreach folder,$(SCRATCHPAD_SAME),$(folder)/report.json) tests/e2e/same_result.py
	python3 tests/e2e/same_result.py $(SCRATCHPAD_SAME) > $@.part; code=$$?; cat $@.part; test $$code -eq 0 && mv $@.part $@

# Proof states, named only once the tool has run, so streamed and judged by further make calls as the router's are
$(SCRATCHPAD_OUT)/proofs.json: $(SCRATCHPAD_OUT)/figures.json ;

$(SCRATCHPAD_OUT)/proofs/%/augmented.gds: $(SCRATCHPAD_OUT)/proofs.json
	$(MAKE) router-stream ODB=$(SCRATCHPAD_OUT)/proofs/$*/augmented.odb GDS=$@

$(SCRATCHPAD_PROOF_RUNS)/%/report.json: $(SCRATCHPAD_OUT)/proofs.json $(SCRATCHPAD_SIGNOFF)
	$(call full_signoff,$(SCRATCHPAD_PROOF_RUNS)/$*,$(call scratchpad_ir_arguments,$(SCRATCHPAD_OUT)/proofs/$(call proof_name,$*)/augmented.odb,$(SCRATCHPAD_OUT)/proofs/$(call proof_name,$*)/augmented.gds,$(call proof_variant,$*)),$(SCRATCHPAD_CONFIG))

$(SCRATCHPAD_PROOF_RUNS)/%-checks/report.json: $(SCRATCHPAD_OUT)/proofs.json $(SCRATCHPAD_SIGNOFF)
	$(call full_signoff,$(SCRATCHPAD_PROOF_RUNS)/$*-checks,--only $(FULL_TRADE_CHECKS) -D odb=$(SCRATCHPAD_OUT)/proofs/$*/augmented.odb -D gds=$(SCRATCHPAD_OUT)/proofs/$*/augmented.gds,$(SCRATCHPAD_CONFIG))

$(SCRATCHPAD_PROOF_RUNS)/%-timing.md: $(SCRATCHPAD_PROOF_RUNS)/%-checks/report.json $(SCRATCHPAD_JUDGE)/start-checks/report.json
	python3 -m pdnaugment.bars --budget-mv $(SCRATCHPAD_BUDGET_MV) --timing $(SCRATCHPAD_JUDGE)/start-checks $(SCRATCHPAD_PROOF_RUNS)/$*-checks --out $@; \
	  code=$$?; cat $@; test $$code -le 1

.PRECIOUS: $(SCRATCHPAD_PROOF_RUNS)/%-checks/report.json
# The start's checks come first, because the timing counts of the second make call read them and would
# otherwise judge the start again beside this call.
$(SCRATCHPAD_PROOF_RUNS)/judged.stamp: $(SCRATCHPAD_OUT)/proofs.json $(SCRATCHPAD_JUDGE)/start-checks/report.json \
	$(SCRATCHPAD_SIGNOFF)
	names=$$(python3 -m pdnaugment.proofs names $<) || exit 1; \
	trades=$$(python3 -m pdnaugment.proofs names $< --verdict timing) || exit 1; \
	if [ -n "$$names" ]; then \
	  $(MAKE) -j$(SCRATCHPAD_JOBS) $$(for proof in $$names; do echo $(SCRATCHPAD_OUT)/proofs/$$proof/augmented.gds; done) && \
	  $(MAKE) -j$(SCRATCHPAD_JOBS) $$(for proof in $$names; do for variant in $(SCRATCHPAD_VARIANTS); do \
	    echo $(SCRATCHPAD_PROOF_RUNS)/$$proof-$$variant/report.json; done; done) \
	    $$(for proof in $$trades; do echo $(SCRATCHPAD_PROOF_RUNS)/$$proof-timing.md; done) || exit 1; \
	fi
	mkdir -p $(dir $@) && touch $@

# bars
runs/scratchpad-bars.md: $(call scratchpad_reports,start baseline output) $(SCRATCHPAD_PROOF_RUNS)/judged.stamp
	python3 -m pdnaugment.bars --budget-mv $(SCRATCHPAD_BUDGET_MV) --out $@ \
		$(foreach variant,$(SCRATCHPAD_VARIANTS),--variant $(variant):$(SCRATCHPAD_JUDGE)/start-$(variant):$(SCRATCHPAD_JUDGE)/baseline-$(variant):$(SCRATCHPAD_JUDGE)/output-$(variant)) \
		--timing $(SCRATCHPAD_JUDGE)/start-checks $(SCRATCHPAD_JUDGE)/output-checks \
		--proofs $(SCRATCHPAD_OUT)/proofs.json --proof-runs $(SCRATCHPAD_PROOF_RUNS)
