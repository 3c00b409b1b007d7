# ---------------------------------------------------------------------------
# grade.mk : the 112G speed grade (release 1.2), laid out anew
# ---------------------------------------------------------------------------
#
# The grade is release 1.1's function (the release 1.0 RTL with the release
# 1.1 patch, from eco/eco.mk) synthesized and laid out again at a core period
# of 857 ps, with the stages of the Makefile run in a build folder of its own
# and with its own constraints and layout settings. Nothing here changes how
# releases 1.0 and 1.1 are built.

GRADE_BUILD    = build/grade
GRADE_PNR      = $(GRADE_BUILD)/genk_ae
GRADE_RESULTS  = $(GRADE_PNR)/results/asap7/genk_ae/base
GRADE_REPORTS  = $(GRADE_PNR)/reports/asap7/genk_ae/base
GRADE_SDC_FUNC = constraints/genk_ae_112g_func.sdc
GRADE_CONFIG   = signoff/genk_ae_112g.toml

GRADE_FINAL_DEF = $(GRADE_RESULTS)/6_final.def
GRADE_FINAL_V   = $(GRADE_RESULTS)/6_final.v
GRADE_FINAL_GDS = $(GRADE_RESULTS)/6_final.gds
GRADE_HANDOFF   = $(GRADE_PNR)/handoff

# The Makefile's stages with the grade's sources, constraints and settings.
# SLVT is loaded for the grade but barred from every repair; only the swap
# step of the layout settings lifts the bar.
GRADE_VARS = BUILD_DIR=$(GRADE_BUILD) RTL_FILES="$(ECO_RTL)" \
             SDC_FUNC=$(GRADE_SDC_FUNC) SDC_SHIFT=constraints/genk_ae_112g_shift.sdc \
             LAYOUT_CONFIG=grade/config.mk LAYOUT_DONT_USE_MORE='*_ASAP7_75t_SL' \
             HANDOFF_VT='LVT SLVT' SIGNOFF_CONFIG=$(GRADE_CONFIG)

grade_make = $(MAKE) --no-print-directory $(GRADE_VARS)

.PHONY: grade-synth grade-place grade-cts grade-grt grade-final grade-flow-ci grade-equivalence grade-early \
        grade-handoff grade-views grade-own-checks grade-slvt-cells grade-leakage

grade-synth: $(ECO_SRC)/applied
	$(grade_make) synth

grade-place: $(ECO_SRC)/applied
	$(grade_make) place

grade-cts: $(ECO_SRC)/applied
	$(grade_make) cts

grade-grt: $(ECO_SRC)/applied
	$(grade_make) $(GRADE_RESULTS)/5_1_grt.odb

grade-final: $(ECO_SRC)/applied
	$(grade_make) final

# CI: the floorplan and constraint checks through placement, the proof of
# the placed netlist against the release 1.1 sources, and the early check
grade-flow-ci: $(ECO_SRC)/applied
	$(grade_make) flow-ci

grade-equivalence: $(ECO_SRC)/applied
	$(grade_make) equivalence

grade-early: $(ECO_SRC)/applied
	$(grade_make) early

# ---------------------------------------------------------------------------
# Hand-off views, with the LEF held to release 1.0's
# ---------------------------------------------------------------------------

grade-handoff: $(ECO_SRC)/applied
	$(grade_make) handoff

grade-views: grade-handoff $(HANDOFF_DIR)/genk_ae.lef
	python3 scripts/check_views.py --handoff $(GRADE_HANDOFF) --rtl $(ECO_SRC)/rtl/genk_ae.sv --pins flow/pins.tcl \
	  --sdc-stem genk_ae_112g \
	  --def $(GRADE_FINAL_DEF) --same-lef $(HANDOFF_DIR)/genk_ae.lef

# ---------------------------------------------------------------------------
# The project's own checks on the grade's layout
# ---------------------------------------------------------------------------

grade-own-checks: grade-final
	$(MAKE) --no-print-directory -f scripts/checks.mk own-checks CHECK_DEF=$(GRADE_FINAL_DEF) \
	  CHECK_NETLIST=$(GRADE_FINAL_V) PNR_DIR=$(GRADE_PNR) SCAN_REPORT=$(GRADE_REPORTS)/scan_chains.txt \
	  RTL_FILES="$(ECO_RTL)" TB_DIR=$(ECO_SRC)/tb OWN_DIR=build/own_checks_grade

# ---------------------------------------------------------------------------
# Picture of the grade's layout with its SLVT cells marked
# ---------------------------------------------------------------------------

# The logic cells in SLVT, as the SLVT share check counts them; fill and
# decap cells of either flavour are left out.
grade-slvt-cells: $(GRADE_BUILD)/slvt_cells.txt

$(GRADE_BUILD)/slvt_cells.txt: $(GRADE_FINAL_DEF)
	awk '/^COMPONENTS/ { on = 1 } /^END COMPONENTS/ { on = 0 } \
	  on && $$1 == "-" && $$3 ~ /_ASAP7_75t_SL$$/ && $$3 !~ /^(FILLER|DECAP|TAPCELL)/ { print $$2 }' $< > $@
	wc -l < $@

doc/grade.png: $(GRADE_BUILD)/slvt_cells.txt flow/floorplan_picture.py
	$(PYTHON_EXE) flow/floorplan_picture.py --def $(GRADE_FINAL_DEF) --sites $(GRADE_PNR)/slice_sites.tsv \
	  --lef-dir $(FLOW_HOME)/platforms/asap7/lef --mark $< \
	  --title "genk_ae release 1.2 (112G grade, 857 ps): SLVT cells marked" $@

# ---------------------------------------------------------------------------
# Leakage at TT by threshold flavour, the grade beside release 1.1
# ---------------------------------------------------------------------------

grade-leakage: $(GRADE_REPORTS)/leakage_TT.txt $(ECO_REPORTS)/leakage_TT.txt
	cat $^

$(GRADE_REPORTS)/leakage_TT.txt: $(GRADE_FINAL_DEF) flow/leakage.tcl
	LEAKAGE_VT='LVT SLVT' LEAKAGE_DB=$(abspath $(GRADE_RESULTS))/6_final.odb LEAKAGE_REPORT=$(abspath $@) \
	  $(call layout_script,flow/leakage.tcl,$(GRADE_REPORTS)/leakage.log) || { tail -5 $(GRADE_REPORTS)/leakage.log; exit 1; }

$(ECO_REPORTS)/leakage_TT.txt: $(ECO_FINAL_DEF) flow/leakage.tcl
	LEAKAGE_DB=$(abspath $(ECO_RESULTS))/6_final.odb LEAKAGE_REPORT=$(abspath $@) \
	  $(call layout_script,flow/leakage.tcl,$(ECO_REPORTS)/leakage.log) || { tail -5 $(ECO_REPORTS)/leakage.log; exit 1; }
