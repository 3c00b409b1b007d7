# ---------------------------------------------------------------------------
# compact.mk : release 1.6, the grade's compact slot
# ---------------------------------------------------------------------------
#
# Release 1.5's sources (release 1.1's, the pause and the power patches, in
# that order, from eco/power/source.mk), synthesized and laid out again with
# the grade's constraints in a slot at least 10% smaller, through the
# Makefile's own stages in build/compact. Nothing here changes how releases
# 1.0 to 1.5 are built.

COMPACT_BUILD  ?= build/compact
COMPACT_PNR     = $(COMPACT_BUILD)/genk_ae
COMPACT_RESULTS = $(COMPACT_PNR)/results/asap7/genk_ae/base
COMPACT_REPORTS = $(COMPACT_PNR)/reports/asap7/genk_ae/base
COMPACT_CONFIG  = signoff/genk_ae_112g_compact.toml
COMPACT_PLAN    = $(COMPACT_REPORTS)/spare_groups.txt

COMPACT_FINAL_DEF = $(COMPACT_RESULTS)/6_final.def
COMPACT_FINAL_V   = $(COMPACT_RESULTS)/6_final.v
COMPACT_FINAL_GDS = $(COMPACT_RESULTS)/6_final.gds
COMPACT_HANDOFF   = $(COMPACT_PNR)/handoff

# Slice geometry on the compact core (um): the reader strip east of the
# memory region, the east strip over the coefficient store, and the south
# and north margins of the column band. Each strip and margin is sized so
# that the cells it held in release 1.5's layout fill it at the analysis
# region's mean density on the new core (59%); the east strip is the store,
# its halo and 1 um. The plan's section on the compact slot gives the table.
COMPACT_SLICE = --reader-strip 14.75 --east-strip 11.4 --south-margin 12.7 --north-margin 9.9

# Utilization band of the compact slot: release 1.5's cells, spares and
# macros over the compact core, 61.05%, 1% either way. The outline is a
# 2:1 die (the core 2.02:1 inside its 1.08 um margin), and the strips south
# and north of the banks hold at least 14 and 3.5 um of rows.
COMPACT_UTILIZATION = 0.6105

# The Makefile's stages with release 1.5's sources, the grade's constraints
# and the release's settings. As for the grade, SLVT is loaded but barred
# from every repair except the swap step.
COMPACT_VARS = BUILD_DIR=$(COMPACT_BUILD) RTL_FILES="$(POWER_RTL)" \
               SDC_FUNC=$(GRADE_SDC_FUNC) SDC_SHIFT=constraints/genk_ae_112g_shift.sdc \
               LAYOUT_CONFIG=compact/config.mk LAYOUT_DONT_USE_MORE='*_ASAP7_75t_SL $(POWER_DONT_USE)' \
               PLACE_INPUTS_MORE=flow/spare_groups.tcl SPARE_GROUPS=$(COMPACT_PLAN) \
               SLICE_ARGS='$(COMPACT_SLICE)' UTILIZATION_TARGET=$(COMPACT_UTILIZATION) RATIO_OF=die \
               STRIPS_LEAST='14.0 3.5' \
               HANDOFF_VT='LVT SLVT' SIGNOFF_CONFIG=$(COMPACT_CONFIG)

compact_make = $(MAKE) --no-print-directory $(COMPACT_VARS)

.PHONY: compact-synth compact-same-netlist compact-floorplan compact-place compact-cts compact-grt compact-final \
        compact-flow-ci compact-equivalence compact-early compact-handoff compact-views compact-own-checks \
        compact-spare-check compact-density

compact-synth: $(POWER_SRC)/applied
	$(compact_make) synth

# No RTL change: the release's synthesized netlist equals release 1.5's,
# file for file
compact-same-netlist: compact-synth power-synth
	@a=$$(sha256sum < $(COMPACT_BUILD)/synth/genk_ae.v | cut -c1-16); \
	 b=$$(sha256sum < $(POWER_BUILD)/synth/genk_ae.v | cut -c1-16); \
	 echo "synthesized netlist: release 1.6 $$a, release 1.5 $$b"; \
	 test "$$a" = "$$b" || { echo "MISS  release 1.6's synthesized netlist differs from release 1.5's"; exit 1; }
	@echo "pass  release 1.6's synthesized netlist equals release 1.5's"

compact-floorplan: $(POWER_SRC)/applied
	$(compact_make) floorplan

compact-place: $(POWER_SRC)/applied
	$(compact_make) place

compact-cts: $(POWER_SRC)/applied
	$(compact_make) cts

compact-grt: $(POWER_SRC)/applied
	$(compact_make) $(COMPACT_RESULTS)/5_1_grt.odb

compact-final: $(POWER_SRC)/applied
	$(compact_make) final
	$(MAKE) --no-print-directory $(COMPACT_REPORTS)/scan_enable_place.txt $(COMPACT_REPORTS)/scan_enable_final.txt

# The scan enable's worst slew at SS: on the placed layout with placement
# estimates, and on the routed layout with its extracted parasitics
$(COMPACT_REPORTS)/scan_enable_place.txt: $(COMPACT_RESULTS)/3_place.odb flow/scan_enable.tcl flow/scan_enable_report.tcl
	LAYOUT_DIR=$(abspath flow) SCAN_ENABLE_DB=$(abspath $<) SCAN_ENABLE_SDC=$(abspath $(GRADE_SDC_FUNC)) \
	  SCAN_ENABLE_REPORT=$(abspath $@) SCAN_ENABLE_STAGE=placement \
	  $(call layout_script,flow/scan_enable_report.tcl,$(COMPACT_REPORTS)/scan_enable_place.log)
	cat $@

$(COMPACT_REPORTS)/scan_enable_final.txt: $(COMPACT_FINAL_DEF) flow/scan_enable.tcl flow/scan_enable_report.tcl
	LAYOUT_DIR=$(abspath flow) SCAN_ENABLE_DB=$(abspath $(COMPACT_RESULTS)/6_final.odb) \
	  SCAN_ENABLE_SDC=$(abspath $(GRADE_SDC_FUNC)) SCAN_ENABLE_SPEF=$(abspath $(COMPACT_RESULTS)/6_final.spef) \
	  SCAN_ENABLE_REPORT=$(abspath $@) SCAN_ENABLE_STAGE="routed layout" \
	  $(call layout_script,flow/scan_enable_report.tcl,$(COMPACT_REPORTS)/scan_enable_final.log)
	cat $@

# CI: the floorplan, scan, utilization and constraint checks through
# placement, the spare check on the placed layout, the proof of the placed
# netlist against the release's sources, and the early check
compact-flow-ci: $(POWER_SRC)/applied
	$(compact_make) flow-ci

compact-equivalence: $(POWER_SRC)/applied
	$(compact_make) equivalence

compact-early: $(POWER_SRC)/applied
	$(compact_make) early

# Density by region of the placed layout, with the release's slice geometry
compact-density: compact-place
	python3 scripts/region_density.py --def $(COMPACT_PNR)/placed.def --units $(COMPACT_SLICE)

# ---------------------------------------------------------------------------
# Hand-off views: a new LEF, its pins on release 1.0's sides, in its order
# and on its layers
# ---------------------------------------------------------------------------

compact-handoff: $(POWER_SRC)/applied
	$(compact_make) handoff

compact-views: compact-handoff $(HANDOFF_DIR)/genk_ae.lef
	python3 scripts/check_views.py --handoff $(COMPACT_HANDOFF) --rtl $(POWER_SRC)/rtl/genk_ae.sv --pins flow/pins.tcl \
	  --config flow/config.mk --config compact/config.mk --sdc-stem genk_ae_112g \
	  --def $(COMPACT_FINAL_DEF) --pins-as-lef $(HANDOFF_DIR)/genk_ae.lef

# ---------------------------------------------------------------------------
# The project's own checks on the routed layout, the spares included
# ---------------------------------------------------------------------------

compact-own-checks: compact-final
	$(MAKE) --no-print-directory -f scripts/checks.mk own-checks CHECK_DEF=$(COMPACT_FINAL_DEF) \
	  CHECK_NETLIST=$(COMPACT_FINAL_V) PNR_DIR=$(COMPACT_PNR) SCAN_REPORT=$(COMPACT_REPORTS)/scan_chains.txt \
	  RTL_FILES="$(POWER_RTL)" TB_DIR=$(POWER_SRC)/tb OWN_DIR=build/own_checks_compact SPARE_GROUPS=$(COMPACT_PLAN) \
	  UTILIZATION_TARGET=$(COMPACT_UTILIZATION) RATIO_OF=die

compact-spare-check: compact-final
	python3 scripts/check_spares.py --def $(COMPACT_FINAL_DEF) --groups $(COMPACT_PLAN) \
	  --sites $(COMPACT_PNR)/slice_sites.tsv --chains $(COMPACT_REPORTS)/scan_chains.txt \
	  --figures $(COMPACT_REPORTS)/spare_figures.txt

# ---------------------------------------------------------------------------
# Pictures: the placement by unit (floorplan) and the routed layout
# ---------------------------------------------------------------------------

doc/compact_floorplan.png: $(COMPACT_PNR)/placed.def $(COMPACT_BUILD)/spare_cells.txt flow/floorplan_picture.py compact/compact.mk
	$(PYTHON_EXE) flow/floorplan_picture.py --def $(COMPACT_PNR)/placed.def --sites $(COMPACT_PNR)/slice_sites.tsv \
	  --lef-dir $(FLOW_HOME)/platforms/asap7/lef --spares $(COMPACT_BUILD)/spare_cells.txt \
	  --title "genk_ae release 1.6, the compact slot (216.54 x 108.27 um): placement by unit" $@

$(COMPACT_BUILD)/spare_cells.txt: $(COMPACT_PNR)/placed.def
	awk '/^COMPONENTS/ { on = 1 } /^END COMPONENTS/ { on = 0 } on && $$1 == "-" && $$2 ~ /^spare_/ { print $$2 }' $< > $@
	test -s $@

# The committed picture of the routed layout, cut to 64 colours to stay small
doc/compact_layout.png: $(COMPACT_REPORTS)/routed.png
	convert $< -resize 800x -colors 64 -set comment "Generated by make doc/compact_layout.png from the routed DEF" PNG8:$@
