# ---------------------------------------------------------------------------
# power.mk : release 1.5, the grade's low-power layout
# ---------------------------------------------------------------------------
#
# Release 1.4's function with the macro clock gates, synthesized and laid
# out again with the grade's constraints and the spare-cell base's settings,
# through the Makefile's own stages in build/power. Nothing here changes how
# releases 1.0 to 1.4 are built.

include eco/power/source.mk

POWER_BUILD   = $(POWER_DIR)
POWER_PNR     = $(POWER_BUILD)/genk_ae
POWER_RESULTS = $(POWER_PNR)/results/asap7/genk_ae/base
POWER_REPORTS = $(POWER_PNR)/reports/asap7/genk_ae/base
POWER_CONFIG  = signoff/genk_ae_112g_power.toml
POWER_PLAN    = $(POWER_REPORTS)/spare_groups.txt

POWER_FINAL_DEF = $(POWER_RESULTS)/6_final.def
POWER_FINAL_V   = $(POWER_RESULTS)/6_final.v
POWER_FINAL_GDS = $(POWER_RESULTS)/6_final.gds
POWER_HANDOFF   = $(POWER_PNR)/handoff

# The Makefile's stages with the release's sources, the grade's constraints
# and the release's settings. As for the grade and the base, SLVT is loaded
# but barred from every repair except the swap step.
POWER_VARS = BUILD_DIR=$(POWER_BUILD) RTL_FILES="$(POWER_RTL)" \
             SDC_FUNC=$(GRADE_SDC_FUNC) SDC_SHIFT=constraints/genk_ae_112g_shift.sdc \
             LAYOUT_CONFIG=eco/power/config.mk LAYOUT_DONT_USE_MORE='*_ASAP7_75t_SL' \
             PLACE_INPUTS_MORE=flow/spare_groups.tcl SPARE_GROUPS=$(POWER_PLAN) \
             HANDOFF_VT='LVT SLVT' SIGNOFF_CONFIG=$(POWER_CONFIG)

power_make = $(MAKE) --no-print-directory $(POWER_VARS)

.PHONY: power-synth power-place power-cts power-grt power-final power-flow-ci power-equivalence power-early \
        power-handoff power-views power-own-checks power-spare-check

power-synth: $(POWER_SRC)/applied
	$(power_make) synth

power-place: $(POWER_SRC)/applied
	$(power_make) place

power-cts: $(POWER_SRC)/applied
	$(power_make) cts

power-grt: $(POWER_SRC)/applied
	$(power_make) $(POWER_RESULTS)/5_1_grt.odb

power-final: $(POWER_SRC)/applied
	$(power_make) final

# CI: the floorplan, scan, utilization and constraint checks through
# placement, the spare check on the placed layout, the proof of the placed
# netlist against the release's sources, and the early check
power-flow-ci: $(POWER_SRC)/applied
	$(power_make) flow-ci

power-equivalence: $(POWER_SRC)/applied
	$(power_make) equivalence

power-early: $(POWER_SRC)/applied
	$(power_make) early

# ---------------------------------------------------------------------------
# Hand-off views, with the LEF held to release 1.0's
# ---------------------------------------------------------------------------

power-handoff: $(POWER_SRC)/applied
	$(power_make) handoff

power-views: power-handoff $(HANDOFF_DIR)/genk_ae.lef
	python3 scripts/check_views.py --handoff $(POWER_HANDOFF) --rtl $(POWER_SRC)/rtl/genk_ae.sv --pins flow/pins.tcl \
	  --sdc-stem genk_ae_112g \
	  --def $(POWER_FINAL_DEF) --same-lef $(HANDOFF_DIR)/genk_ae.lef

# ---------------------------------------------------------------------------
# The project's own checks on the routed layout, the spares included
# ---------------------------------------------------------------------------

power-own-checks: power-final
	$(MAKE) --no-print-directory -f scripts/checks.mk own-checks CHECK_DEF=$(POWER_FINAL_DEF) \
	  CHECK_NETLIST=$(POWER_FINAL_V) PNR_DIR=$(POWER_PNR) SCAN_REPORT=$(POWER_REPORTS)/scan_chains.txt \
	  RTL_FILES="$(POWER_RTL)" TB_DIR=$(POWER_SRC)/tb OWN_DIR=build/own_checks_power SPARE_GROUPS=$(POWER_PLAN)

power-spare-check: power-final
	python3 scripts/check_spares.py --def $(POWER_FINAL_DEF) --groups $(POWER_PLAN) \
	  --sites $(POWER_PNR)/slice_sites.tsv --chains $(POWER_REPORTS)/scan_chains.txt \
	  --figures $(POWER_REPORTS)/spare_figures.txt
