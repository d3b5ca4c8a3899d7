# test blocks through the stock flow, from the project's root
STOCK_FLOW_DIR := tests/cases/router/flow
STOCK_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile
# The platform sets DONT_USE_CELLS itself, so the flow only takes it from the command line. DFFHQx4 has no scan twin.
STOCK_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# $(1) build folder, $(2) design file, $(3) configs (the last is the flow's), $(4) cores, $(5) hooks, $(6) constraint
# files, $(7) the flow's design nickname, $(8) the variable of design.mk that lists the memories, $(9) the flow's last
# stage (finish when empty; the memory views are made only after finish)
define stock_start
	python3 $(STOCK_FLOW_DIR)/inputs.py --design $(2) $(foreach config,$(3),--config $(config)) \
		--work $(1) --results $(1)/results/asap7/$(7)/base --settings '$(STOCK_DONT_USE)' \
		$(foreach hook,$(5),--stage $(hook)) $(foreach sdc,$(6),--sdc $(sdc)) --macro-variable $(8)
	$(STOCK_ORFS) DESIGN_CONFIG=$(abspath $(lastword $(3))) WORK_HOME=$(abspath $(1)) NUM_CORES=$(4) \
		DONT_USE_CELLS='$(STOCK_DONT_USE)' $(if $(9),$(9),finish)
	$(if $(9),,python3 $(STOCK_FLOW_DIR)/memory.py --out $(1)/memory \
		$$(sed -n 's/^export $(8) = //p' $(1)/inputs/design.mk))
endef

# router
ROUTER_FLOW_DIR := tests/cases/router/flow
# CI has the machine to itself
ROUTER_CI_CORES ?= $(shell nproc)
ROUTER_HOOKS = floorplan=$(ROUTER_FLOW_DIR)/macros.tcl floorplan=$(ROUTER_FLOW_DIR)/feed.tcl \
	floorplan=$(ROUTER_FLOW_DIR)/parasitics.tcl cts=$(ROUTER_FLOW_DIR)/cts_pre.tcl \
	cts=$(ROUTER_FLOW_DIR)/cts_post.tcl final=$(ROUTER_FLOW_DIR)/final.tcl

# $(1) build folder, $(2) design file, $(3) configs (the last is the flow's), $(4) cores, $(5) more hooks, $(6) the
# flow's last stage (finish when empty)
router_start = $(call stock_start,$(1),$(2),$(3),$(4),$(ROUTER_HOOKS) $(5),$(ROUTER_FLOW_DIR)/func.sdc \
	$(ROUTER_FLOW_DIR)/aux.sdc,router,ROUTER_MACROS,$(6))

.PHONY: router-ci-start router-start router-place router-stream router-vcd router-ci-vcd
.PHONY: router-rev-start router-rev-ci-start router-rev-vcd router-rev-ci-vcd
router-ci-start:
	$(call router_start,build/router_ci,designs/router_ci.json,$(ROUTER_FLOW_DIR)/config.mk $(ROUTER_FLOW_DIR)/config_ci.mk,$(ROUTER_CI_CORES))

router-start:
	$(call router_start,build/router,designs/router.json,$(ROUTER_FLOW_DIR)/config.mk,10)

# The same flow up to placement, whose floorplan (die, core, pins, macros, grid) the revised router keeps: on the
# router's start kept.py compare finds 3_place.odb and 6_final.odb the same floorplan, so `make full` starts the
# revised router from it while the router's flow goes on.
router-place:
	$(call router_start,build/router,designs/router.json,$(ROUTER_FLOW_DIR)/config.mk,10,,place)

# The revised router keeps the first router's floorplan: die, core and signal pins are read from its final database,
# and the rest follows from the same settings and hooks. The new build's floorplan is then compared with the kept one.
ROUTER_KEPT ?= build/router/results/asap7/router/base/6_final.odb
ROUTER_CI_KEPT ?= build/router_ci/results/asap7/router/base/6_final.odb
ROUTER_KEPT_RUN = openroad -python -no_init -no_splash -exit $(ROUTER_FLOW_DIR)/kept.py

# $(1) build folder, $(2) kept database, $(3) design file, $(4) configs (the last is the flow's), $(5) cores
define router_rev_start
	mkdir -p $(1)/inputs
	$(ROUTER_KEPT_RUN) export $(2) $(1)/inputs
	$(call router_start,$(1),$(3),$(4),$(5),floorplan=$(ROUTER_FLOW_DIR)/pins.tcl floorplan=$(1)/inputs/kept_pins.txt)
	$(ROUTER_KEPT_RUN) compare $(2) $(1)/results/asap7/router/base/6_final.odb
endef

router-rev-ci-start:
	$(call router_rev_start,build/router_rev_ci,$(ROUTER_CI_KEPT),designs/router_rev_ci.json,$(ROUTER_FLOW_DIR)/config.mk \
		$(ROUTER_FLOW_DIR)/config_ci.mk build/router_rev_ci/inputs/kept_floorplan.mk $(ROUTER_FLOW_DIR)/config_rev_ci.mk,$(ROUTER_CI_CORES))

router-rev-start:
	$(call router_rev_start,build/router_rev,$(ROUTER_KEPT),designs/router_rev.json,$(ROUTER_FLOW_DIR)/config.mk \
		build/router_rev/inputs/kept_floorplan.mk $(ROUTER_FLOW_DIR)/config_rev.mk,10)

# make router-stream ODB=build/x.odb GDS=build/x.gds
router-stream:
	$(ROUTER_FLOW_DIR)/stream.sh $(ODB) $(GDS)

ROUTER_MODELS = $(foreach model,$(wildcard tests/cases/router/tb/fakeram7_*.sv),--model $(model))

router-vcd:
	python3 $(ROUTER_FLOW_DIR)/vcd.py --design designs/router.json --work build/router $(ROUTER_MODELS)

router-ci-vcd:
	python3 $(ROUTER_FLOW_DIR)/vcd.py --design designs/router_ci.json --work build/router_ci $(ROUTER_MODELS)

router-rev-vcd:
	python3 $(ROUTER_FLOW_DIR)/vcd.py --design designs/router_rev.json --work build/router_rev $(ROUTER_MODELS)

router-rev-ci-vcd:
	python3 $(ROUTER_FLOW_DIR)/vcd.py --design designs/router_rev_ci.json --work build/router_rev_ci $(ROUTER_MODELS)
