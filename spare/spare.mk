# ---------------------------------------------------------------------------
# spare.mk : the spare-cell base (release 1.3), the grade with spare groups
# ---------------------------------------------------------------------------
#
# The base is the 112G grade (grade/grade.mk) laid out again with groups of
# spare cells: the same release 1.1 sources, constraints and design file,
# the Makefile's own stages in a build folder of its own, and layout
# settings (spare/config.mk) that add the spare groups to the grade's.
# Nothing here changes how releases 1.0, 1.1 and 1.2 are built.

SPARE_BUILD    = build/spare
SPARE_PNR      = $(SPARE_BUILD)/genk_ae
SPARE_RESULTS  = $(SPARE_PNR)/results/asap7/genk_ae/base
SPARE_REPORTS  = $(SPARE_PNR)/reports/asap7/genk_ae/base
SPARE_CONFIG   = signoff/genk_ae_112g_spare.toml
SPARE_PLAN     = $(SPARE_REPORTS)/spare_groups.txt

SPARE_FINAL_DEF = $(SPARE_RESULTS)/6_final.def
SPARE_FINAL_V   = $(SPARE_RESULTS)/6_final.v
SPARE_FINAL_GDS = $(SPARE_RESULTS)/6_final.gds
SPARE_HANDOFF   = $(SPARE_PNR)/handoff

# The Makefile's stages with the grade's sources and constraints and the
# base's settings. As for the grade, SLVT is loaded but barred from every
# repair except the swap step.
SPARE_VARS = BUILD_DIR=$(SPARE_BUILD) RTL_FILES="$(ECO_RTL)" \
             SDC_FUNC=$(GRADE_SDC_FUNC) SDC_SHIFT=constraints/genk_ae_112g_shift.sdc \
             LAYOUT_CONFIG=spare/config.mk LAYOUT_DONT_USE_MORE='*_ASAP7_75t_SL' \
             PLACE_INPUTS_MORE=flow/spare_groups.tcl SPARE_GROUPS=$(SPARE_PLAN) \
             HANDOFF_VT='LVT SLVT' SIGNOFF_CONFIG=$(SPARE_CONFIG)

spare_make = $(MAKE) --no-print-directory $(SPARE_VARS)

.PHONY: spare-synth spare-place spare-cts spare-grt spare-final spare-flow-ci spare-equivalence spare-early \
        spare-handoff spare-views spare-own-checks spare-check spare-cells

spare-synth: $(ECO_SRC)/applied
	$(spare_make) synth

spare-place: $(ECO_SRC)/applied
	$(spare_make) place

spare-cts: $(ECO_SRC)/applied
	$(spare_make) cts

spare-grt: $(ECO_SRC)/applied
	$(spare_make) $(SPARE_RESULTS)/5_1_grt.odb

spare-final: $(ECO_SRC)/applied
	$(spare_make) final

# CI: the floorplan, scan, utilization and constraint checks through
# placement, the spare check on the placed layout, the proof of the placed
# netlist against the release 1.1 sources, and the early check
spare-flow-ci: $(ECO_SRC)/applied
	$(spare_make) flow-ci

spare-equivalence: $(ECO_SRC)/applied
	$(spare_make) equivalence

spare-early: $(ECO_SRC)/applied
	$(spare_make) early

# ---------------------------------------------------------------------------
# Hand-off views, with the LEF held to release 1.0's
# ---------------------------------------------------------------------------

spare-handoff: $(ECO_SRC)/applied
	$(spare_make) handoff

spare-views: spare-handoff $(HANDOFF_DIR)/genk_ae.lef
	python3 scripts/check_views.py --handoff $(SPARE_HANDOFF) --rtl $(ECO_SRC)/rtl/genk_ae.sv --pins flow/pins.tcl \
	  --sdc-stem genk_ae_112g \
	  --def $(SPARE_FINAL_DEF) --same-lef $(HANDOFF_DIR)/genk_ae.lef

# ---------------------------------------------------------------------------
# The project's own checks on the base's routed layout, the spares included
# ---------------------------------------------------------------------------

spare-own-checks: spare-final
	$(MAKE) --no-print-directory -f scripts/checks.mk own-checks CHECK_DEF=$(SPARE_FINAL_DEF) \
	  CHECK_NETLIST=$(SPARE_FINAL_V) PNR_DIR=$(SPARE_PNR) SCAN_REPORT=$(SPARE_REPORTS)/scan_chains.txt \
	  RTL_FILES="$(ECO_RTL)" TB_DIR=$(ECO_SRC)/tb OWN_DIR=build/own_checks_spare SPARE_GROUPS=$(SPARE_PLAN)

# The spare check alone on the routed layout, with its figures by unit
spare-check: spare-final
	python3 scripts/check_spares.py --def $(SPARE_FINAL_DEF) --groups $(SPARE_PLAN) \
	  --sites $(SPARE_PNR)/slice_sites.tsv --chains $(SPARE_REPORTS)/scan_chains.txt \
	  --figures $(SPARE_REPORTS)/spare_figures.txt

# ---------------------------------------------------------------------------
# Picture of the base's layout with the spare groups marked
# ---------------------------------------------------------------------------

spare-cells: $(SPARE_BUILD)/spare_cells.txt

$(SPARE_BUILD)/spare_cells.txt: $(SPARE_FINAL_DEF)
	awk '/^COMPONENTS/ { on = 1 } /^END COMPONENTS/ { on = 0 } on && $$1 == "-" && $$2 ~ /^spare_/ { print $$2 }' $< > $@
	wc -l < $@

doc/spare.png: $(SPARE_BUILD)/spare_cells.txt flow/floorplan_picture.py spare/spare.mk
	$(PYTHON_EXE) flow/floorplan_picture.py --def $(SPARE_FINAL_DEF) --sites $(SPARE_PNR)/slice_sites.tsv \
	  --lef-dir $(FLOW_HOME)/platforms/asap7/lef --mark $< \
	  --title "genk_ae release 1.3, spare-cell base: spare groups marked" $@
