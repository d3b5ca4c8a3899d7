# Owner's baseline straps on a routed block
#   make -f baseline/baseline.mk OUT/baseline.odb BASELINE_ODB=ROUTED.odb BASELINE_REGION=SOURCE
# SOURCE is a signoff ir folder (VDD.voltage.csv and VSS.voltage.csv), a file with a box
# "x0 y0 x1 y1" in um, or a file of instance names.

BASELINE_SCRIPT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/owner_straps.tcl
BASELINE_CORES ?= 3

ifneq ($(wildcard $(BASELINE_REGION)/VDD.voltage.csv),)
BASELINE_REGION_FILES = $(BASELINE_REGION)/VDD.voltage.csv $(BASELINE_REGION)/VSS.voltage.csv
else
BASELINE_REGION_FILES = $(BASELINE_REGION)
endif

%/baseline.odb %/baseline.def: $(BASELINE_ODB) $(BASELINE_REGION_FILES) $(BASELINE_SCRIPT)
	@test -n "$(BASELINE_ODB)" -a -n "$(BASELINE_REGION)" -a -n "$(BASELINE_BUDGET_MV)" || \
	  { echo "baseline: set BASELINE_ODB, BASELINE_REGION and BASELINE_BUDGET_MV"; exit 2; }
	mkdir -p $*
	BASELINE_ODB=$(BASELINE_ODB) BASELINE_REGION=$(BASELINE_REGION) BASELINE_OUT=$* \
	BASELINE_BUDGET_MV=$(BASELINE_BUDGET_MV) \
	openroad -exit -no_init -threads $(BASELINE_CORES) $(BASELINE_SCRIPT) > $*/baseline.log 2>&1 \
	  || { tail -20 $*/baseline.log; rm -f $*/baseline.odb $*/baseline.def; exit 1; }
	@grep -E "^(worst|hot region|added)" $*/baseline.log
