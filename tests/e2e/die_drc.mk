# Whole-die DRC of the full router's start, owner's baseline and tool output, by the kit's deck in tiles.
# signoff's drc checks a sample of windows on a die this size; this run covers the whole die and lists every
# marker that the start does not have. The start runs the whole deck. The baseline and the output run its rules
# from M2 up, once their cells and front-end layers are shown to be the start's. Each layout can be named on the
# command line, for instance
#   make die-drc DIE_DRC_OUTPUT_ODB=build/x/augmented.odb DIE_DRC_OUTPUT_GDS=build/x/augmented.gds
DIE_DRC := build/die_drc
DIE_DRC_TOP := router_tile
DIE_DRC_TILE_UM ?= 20
DIE_DRC_THREADS ?= 5
DIE_DRC_START_ODB ?= $(FULL_START)
DIE_DRC_START_GDS ?= $(FULL_START_GDS)
DIE_DRC_BASELINE_ODB ?= $(FULL_BASE)/baseline.odb
DIE_DRC_BASELINE_GDS ?= $(FULL_BASE)/baseline.gds
DIE_DRC_OUTPUT_ODB ?= $(FULL_OUT)/augmented.odb
DIE_DRC_OUTPUT_GDS ?= $(FULL_OUT)/augmented.gds
DIE_DRC_SCRIPTS := tests/e2e/die_drc.py tests/e2e/macro_pins.py

# $(1) folder, $(2) odb, $(3) gds
define die_drc_layout
	mkdir -p $(1)
	openroad -python -no_init -no_splash -exit tests/e2e/macro_pins.py $(2) $(1)/pins.txt > $(1)/pins.log 2>&1 \
	  || { tail -5 $(1)/pins.log; exit 1; }
	$(PYTHON) tests/e2e/die_drc.py layout $(3) $(1)/pins.txt $(DIE_DRC_TOP) $(1)/die.gds
endef

# $(1) folder, $(2) part of the deck
define die_drc_deck
	rm -f $(1)/markers.tsv $(1)/die.lyrdb
	$(if $(filter back,$(2)),$(PYTHON) tests/e2e/die_drc.py same-front $(DIE_DRC)/start/die.gds $(1)/die.gds $(DIE_DRC_TOP))
	$(PYTHON) tests/e2e/die_drc.py deck $(1)/deck.drc $(DIE_DRC_TILE_UM) $(DIE_DRC_THREADS) $(2)
	cd $(1) && nice klayout -b -r deck.drc -rd in_gds=die.gds -rd report_file=die.lyrdb \
	  -rd top_cell=$(DIE_DRC_TOP) -rd topcell=$(DIE_DRC_TOP) > deck.log 2>&1 || { tail -5 deck.log; exit 1; }
	grep -q "DECK FINISHED" $(1)/deck.log || { echo "die_drc: the deck stopped early, see $(1)/deck.log"; exit 1; }
	$(PYTHON) tests/e2e/die_drc.py markers $(1)/die.lyrdb $(1)/pins.txt $(DIE_DRC_TOP) $(1)/markers.tsv
endef

# $(1) folder, $(2) odb, $(3) gds, $(4) part of the deck
define die_drc_run
	$(call die_drc_layout,$(1),$(2),$(3))
	$(call die_drc_deck,$(1),$(4))
endef

# The start's layout with the memories' pins drawn, which the others' front ends are compared with
$(DIE_DRC)/start/die.gds: $(DIE_DRC_START_GDS) $(DIE_DRC_START_ODB) $(DIE_DRC_SCRIPTS)
	$(call die_drc_layout,$(DIE_DRC)/start,$(DIE_DRC_START_ODB),$(DIE_DRC_START_GDS))

$(DIE_DRC)/start/markers.tsv: $(DIE_DRC)/start/die.gds
	$(call die_drc_deck,$(DIE_DRC)/start,all)

$(DIE_DRC)/baseline/markers.tsv: $(DIE_DRC_BASELINE_GDS) $(DIE_DRC_BASELINE_ODB) $(DIE_DRC)/start/die.gds
	$(call die_drc_run,$(DIE_DRC)/baseline,$(DIE_DRC_BASELINE_ODB),$(DIE_DRC_BASELINE_GDS),back)

$(DIE_DRC)/output/markers.tsv: $(DIE_DRC_OUTPUT_GDS) $(DIE_DRC_OUTPUT_ODB) $(DIE_DRC)/start/die.gds
	$(call die_drc_run,$(DIE_DRC)/output,$(DIE_DRC_OUTPUT_ODB),$(DIE_DRC_OUTPUT_GDS),back)

# The comparisons are cheap and run every time, so a defect found once keeps failing the target.
.PHONY: die-drc
die-drc: $(DIE_DRC)/start/markers.tsv $(DIE_DRC)/baseline/markers.tsv $(DIE_DRC)/output/markers.tsv
	status=0; for who in baseline output; do \
	  $(PYTHON) tests/e2e/drc_compare.py $(DIE_DRC)/start/markers.tsv $(DIE_DRC)/$$who/markers.tsv \
	    $(DIE_DRC)/$$who-vs-start.md --layout $(DIE_DRC)/$$who/die.gds --top $(DIE_DRC_TOP) || status=1; \
	done; exit $$status
