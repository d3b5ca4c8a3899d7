# Full-size results from committed files: the router's start, the owner's baseline, the tool's output, its proof
# states and the bars.
# Each judged run has its own --out folder and is a target of its own, so `make router-full` runs them side by side
# and redoes only what is missing or older than its inputs. A judged run that fails a check still counts as made once
# its report exists: the bars read the verdicts. A missed bar fails the bars target, and -k lets the replay's
# comparison and the landing checks run all the same.
FULL_RESULTS := build/router/results/asap7/router/base
FULL_START := $(FULL_RESULTS)/6_final.odb
FULL_START_GDS := $(FULL_RESULTS)/6_final.gds
FULL_RUN := tests/cases/router/full.run.toml
FULL_OUT := build/router/augment
FULL_BASE := build/router/baseline
FULL_JUDGE := build/signoff/full
FULL_VARIANTS := func-zero func-upper aux-zero aux-upper
FULL_BUDGET_MV = $(call run_budget_mv,$(FULL_RUN))
FULL_REPLAY := build/router/replay
FULL_JOBS ?= 8
FULL_TOOL := $(wildcard pdnaugment/*.py pdnaugment/*/*.py pdnaugment/tcl/*.tcl)
# The tool's inputs besides its run file and the kit. The VCDs are left out, because `router-vcd` writes them again
# on every `router-full`, so each call would run the tool again.
FULL_INPUTS := $(FULL_START) $(FULL_RESULTS)/6_final.spef tests/cases/router/memory_currents.csv \
	tests/cases/router/flow/func.sdc tests/cases/router/flow/aux.sdc
# signoff configuration with its includes
FULL_SIGNOFF := signoff/router.toml signoff/router.limits.toml signoff/router.zero.toml signoff/router.upper.toml

# block budget of a run file, [supply] budget_mv less level_above_mv
run_budget_mv = $(shell python3 -c 'import sys, tomllib; supply = tomllib.load(open(sys.argv[1], "rb"))["supply"]; \
	print("%g" % (supply["budget_mv"] - supply["level_above_mv"]))' $(1))

# $(1) out folder, $(2) signoff arguments, $(3) configuration (the router's if empty)
define full_signoff
	mkdir -p $(dir $(1))
	signoff run $(or $(3),signoff/router.toml) $(2) --out $(1) > $(1).log 2>&1; \
	  test -s $(1)/report.json || { tail -5 $(1).log; exit 1; }
endef

# $(1) odb, $(2) gds, $(3) variant
full_ir_arguments = --only ir -D odb=$(1) -D gds=$(2) -D mode=$(firstword $(subst -, ,$(3))) \
	-D memory=$(lastword $(subst -, ,$(3))) -D "workload=+test=$(firstword $(subst -, ,$(3))) +aux_ns=0.85 +host_ns=0.9"

FULL_REPORTS := $(foreach who,start baseline output,$(foreach variant,$(FULL_VARIANTS),$(FULL_JUDGE)/$(who)-$(variant)/report.json)) \
	$(foreach who,start baseline output,$(FULL_JUDGE)/$(who)-checks/report.json)
# A comma written inside $(call ...) parts its arguments, so the lists are passed as variables.
FULL_LAYOUT_CHECKS := timing,routing,grid,frozen,drc,lvs
FULL_START_CHECKS := timing,routing,grid,drc,lvs
FULL_LANDINGS := $(foreach who,start baseline output replay,$(FULL_JUDGE)/landings-$(who).log)

# $(1) database, $(2) its start (the router's if empty); the log is kept only when nothing lies on the landing layers
# over a feed pin
define full_landings
	mkdir -p $(dir $@)
	openroad -python -no_init -no_splash -exit tests/e2e/feed_landings.py $(1) $(or $(2),$(FULL_START)) > $@.part 2>&1; \
	  code=$$?; cat $@.part; test $$code -eq 0 && mv $@.part $@
endef

.PHONY: router-full full-results full-landings
router-full:
	$(MAKE) router-start router-vcd
	$(MAKE) -k -j$(FULL_JOBS) full-results

full-results: runs/router-bars.md full-landings $(FULL_JUDGE)/replay-same.log

full-landings: $(FULL_LANDINGS)

$(FULL_JUDGE)/landings-start.log: $(FULL_START) tests/e2e/feed_landings.py
	$(call full_landings,$(FULL_START))

$(FULL_JUDGE)/landings-baseline.log: $(FULL_BASE)/baseline.odb tests/e2e/feed_landings.py
	$(call full_landings,$(FULL_BASE)/baseline.odb)

$(FULL_JUDGE)/landings-output.log: $(FULL_OUT)/augmented.gds tests/e2e/feed_landings.py
	$(call full_landings,$(FULL_OUT)/augmented.odb)

$(FULL_JUDGE)/landings-replay.log: $(FULL_OUT)/augmented.gds tests/e2e/feed_landings.py
	$(call full_landings,$(FULL_REPLAY)/augmented.odb)

$(FULL_JUDGE)/start-%/report.json: $(FULL_START) $(FULL_SIGNOFF)
	$(call full_signoff,$(FULL_JUDGE)/start-$*,$(call full_ir_arguments,$(FULL_START),$(FULL_START_GDS),$*))

$(FULL_JUDGE)/start-checks/report.json: $(FULL_START) $(FULL_SIGNOFF)
	$(call full_signoff,$(FULL_JUDGE)/start-checks,--only $(FULL_START_CHECKS))

$(FULL_BASE)/baseline.odb: $(FULL_JUDGE)/start-func-upper/report.json baseline/owner_straps.tcl
	$(MAKE) -f baseline/baseline.mk $@ BASELINE_ODB=$(FULL_START) BASELINE_BUDGET_MV=$(FULL_BUDGET_MV) BASELINE_REGION=$(FULL_JUDGE)/start-func-upper/ir

$(FULL_BASE)/baseline.gds: $(FULL_BASE)/baseline.odb
	$(MAKE) router-stream ODB=$< GDS=$@

$(FULL_JUDGE)/baseline-checks/report.json: $(FULL_BASE)/baseline.gds $(FULL_SIGNOFF)
	$(call full_signoff,$(FULL_JUDGE)/baseline-checks,--only $(FULL_LAYOUT_CHECKS) -D odb=$(FULL_BASE)/baseline.odb -D gds=$<)

$(FULL_JUDGE)/baseline-%/report.json: $(FULL_BASE)/baseline.gds $(FULL_SIGNOFF)
	$(call full_signoff,$(FULL_JUDGE)/baseline-$*,$(call full_ir_arguments,$(FULL_BASE)/baseline.odb,$(FULL_BASE)/baseline.gds,$*))

# A run that fails or reaches its safety stop keeps its figures to be read, but dated back so that the next make
# runs the tool again instead of judging that output.
$(FULL_OUT)/figures.json: $(FULL_RUN) $(FULL_INPUTS) $(FULL_TOOL)
	bin/pdnaugment run $(FULL_RUN) || { status=$$?; touch -c -d @0 $@; exit $$status; }

$(FULL_OUT)/augmented.gds: $(FULL_OUT)/figures.json
	bin/pdnaugment replay $(FULL_RUN) --changes $(FULL_OUT)/changes.jsonl --out $(FULL_REPLAY)
	python3 tests/e2e/same_shapes.py $(FULL_OUT)/augmented.odb $(FULL_REPLAY)/augmented.odb --changes $(FULL_OUT)/changes.jsonl
	$(MAKE) router-stream ODB=$(FULL_OUT)/augmented.odb GDS=$@

$(FULL_JUDGE)/output-%/report.json: $(FULL_OUT)/augmented.gds $(FULL_SIGNOFF)
	$(call full_signoff,$(FULL_JUDGE)/output-$*,$(call full_ir_arguments,$(FULL_OUT)/augmented.odb,$(FULL_OUT)/augmented.gds,$*))

$(FULL_JUDGE)/output-checks/report.json: $(FULL_OUT)/augmented.gds $(FULL_SIGNOFF)
	$(call full_signoff,$(FULL_JUDGE)/output-checks,--only $(FULL_LAYOUT_CHECKS) -D odb=$(FULL_OUT)/augmented.odb -D gds=$(FULL_OUT)/augmented.gds)

# The replayed copy is judged as the output is, and must come to the same result.
$(FULL_REPLAY)/augmented.gds: $(FULL_OUT)/augmented.gds
	$(MAKE) router-stream ODB=$(FULL_REPLAY)/augmented.odb GDS=$@

$(FULL_JUDGE)/replay-%/report.json: $(FULL_REPLAY)/augmented.gds $(FULL_SIGNOFF)
	$(call full_signoff,$(FULL_JUDGE)/replay-$*,$(call full_ir_arguments,$(FULL_REPLAY)/augmented.odb,$<,$*))

$(FULL_JUDGE)/replay-checks/report.json: $(FULL_REPLAY)/augmented.gds $(FULL_SIGNOFF)
	$(call full_signoff,$(FULL_JUDGE)/replay-checks,--only $(FULL_LAYOUT_CHECKS) -D odb=$(FULL_REPLAY)/augmented.odb -D gds=$<)

FULL_SAME := $(foreach run,$(FULL_VARIANTS) checks,$(FULL_JUDGE)/output-$(run) $(FULL_JUDGE)/replay-$(run))
$(FULL_JUDGE)/replay-same.log: $(foreach folder,$(FULL_SAME),$(folder)/report.json) tests/e2e/same_result.py
	python3 tests/e2e/same_result.py $(FULL_SAME) > $@.part; code=$$?; cat $@.part; test $$code -eq 0 && mv $@.part $@

# Proof states. The tool writes the worst unfixable groups' states under proofs/ in its run folder and names them in
# proofs.json, so their names are known only once it has run: a second make call streams each one, a third judges it
# by ir in every variant. A run that fails still counts as made once its report exists.
FULL_PROOF_RUNS := $(FULL_JUDGE)/proofs
proof_name = $(firstword $(subst -, ,$(1)))
proof_variant = $(patsubst $(call proof_name,$(1))-%,%,$(1))

$(FULL_OUT)/proofs.json: $(FULL_OUT)/figures.json ;

$(FULL_OUT)/proofs/%/augmented.gds: $(FULL_OUT)/proofs.json
	$(MAKE) router-stream ODB=$(FULL_OUT)/proofs/$*/augmented.odb GDS=$@

$(FULL_PROOF_RUNS)/%/report.json: $(FULL_OUT)/proofs.json $(FULL_SIGNOFF)
	$(call full_signoff,$(FULL_PROOF_RUNS)/$*,$(call full_ir_arguments,$(FULL_OUT)/proofs/$(call proof_name,$*)/augmented.odb,$(FULL_OUT)/proofs/$(call proof_name,$*)/augmented.gds,$(call proof_variant,$*)))

# A trade-off state is also judged by timing, frozen and routing, and its timing is counted against the start's.
$(FULL_PROOF_RUNS)/%-checks/report.json: $(FULL_OUT)/proofs.json $(FULL_SIGNOFF)
	$(call full_signoff,$(FULL_PROOF_RUNS)/$*-checks,--only $(FULL_TRADE_CHECKS) -D odb=$(FULL_OUT)/proofs/$*/augmented.odb -D gds=$(FULL_OUT)/proofs/$*/augmented.gds)

$(FULL_PROOF_RUNS)/%-timing.md: $(FULL_PROOF_RUNS)/%-checks/report.json $(FULL_JUDGE)/start-checks/report.json
	python3 -m pdnaugment.bars --budget-mv $(FULL_BUDGET_MV) --timing $(FULL_JUDGE)/start-checks $(FULL_PROOF_RUNS)/$*-checks --out $@; \
	  code=$$?; cat $@; test $$code -le 1

FULL_TRADE_CHECKS := timing,frozen,routing
# the checks' report is read again by the bars, so make must not remove it as an intermediate file
.PRECIOUS: $(FULL_PROOF_RUNS)/%-checks/report.json
# The start's checks come first, because the timing counts of the second make call read them and would
# otherwise judge the start again beside this call.
$(FULL_PROOF_RUNS)/judged.stamp: $(FULL_OUT)/proofs.json $(FULL_JUDGE)/start-checks/report.json $(FULL_SIGNOFF)
	names=$$(python3 -m pdnaugment.proofs names $<) || exit 1; \
	trades=$$(python3 -m pdnaugment.proofs names $< --verdict timing) || exit 1; \
	if [ -n "$$names" ]; then \
	  $(MAKE) -j$(FULL_JOBS) $$(for proof in $$names; do echo $(FULL_OUT)/proofs/$$proof/augmented.gds; done) && \
	  $(MAKE) -j$(FULL_JOBS) $$(for proof in $$names; do for variant in $(FULL_VARIANTS); do \
	    echo $(FULL_PROOF_RUNS)/$$proof-$$variant/report.json; done; done) \
	    $$(for proof in $$trades; do echo $(FULL_PROOF_RUNS)/$$proof-timing.md; done) || exit 1; \
	fi
	mkdir -p $(dir $@) && touch $@

runs/router-bars.md: $(FULL_REPORTS) $(FULL_PROOF_RUNS)/judged.stamp
	python3 -m pdnaugment.bars --budget-mv $(FULL_BUDGET_MV) --out $@ \
		$(foreach variant,$(FULL_VARIANTS),--variant $(variant):$(FULL_JUDGE)/start-$(variant):$(FULL_JUDGE)/baseline-$(variant):$(FULL_JUDGE)/output-$(variant)) \
		--timing $(FULL_JUDGE)/start-checks $(FULL_JUDGE)/output-checks \
		--proofs $(FULL_OUT)/proofs.json --proof-runs $(FULL_PROOF_RUNS)

-include tests/e2e/die_drc.mk
-include tests/e2e/rev.mk
-include tests/e2e/scratchpad.mk
