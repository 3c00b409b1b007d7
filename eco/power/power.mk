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
             LAYOUT_CONFIG=eco/power/config.mk LAYOUT_DONT_USE_MORE='*_ASAP7_75t_SL $(POWER_DONT_USE)' \
             PLACE_INPUTS_MORE=flow/spare_groups.tcl SPARE_GROUPS=$(POWER_PLAN) \
             HANDOFF_VT='LVT SLVT' SIGNOFF_CONFIG=$(POWER_CONFIG)

# Cells that repair may not pick, beyond SLVT
POWER_DONT_USE ?=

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

# ---------------------------------------------------------------------------
# Picture of the layout with the clock gates of the release marked
# ---------------------------------------------------------------------------

POWER_GATE_CELLS  = $(POWER_BUILD)/gate_cells.txt
POWER_GATE_NETS   = $(POWER_BUILD)/gate_nets.txt
POWER_GATE_NAMES  = u_clock_gate.u_icg|u_port_gate.u_icg

$(POWER_GATE_CELLS): $(POWER_FINAL_DEF)
	awk '/^COMPONENTS/ { on = 1 } /^END COMPONENTS/ { on = 0 } on && $$1 == "-" && $$2 ~ /$(POWER_GATE_NAMES)/ { print $$2 }' \
	  $< > $@
	test $$(wc -l < $@) -eq 10

# The nets on the gates' clock pins: each macro's branch and the tree nets
# that feed the gates
$(POWER_GATE_NETS): $(POWER_FINAL_DEF)
	awk '/^NETS/ { on = 1 } /^END NETS/ { on = 0 } on && $$1 == "-" { net = $$2 } \
	  on && /($(POWER_GATE_NAMES)) G?CLK / { print net }' $< | sort -u > $@
	test -s $@

doc/power.png: $(POWER_GATE_CELLS) $(POWER_GATE_NETS) flow/floorplan_picture.py eco/power/power.mk
	$(PYTHON_EXE) flow/floorplan_picture.py --def $(POWER_FINAL_DEF) --sites $(POWER_PNR)/slice_sites.tsv \
	  --lef-dir $(FLOW_HOME)/platforms/asap7/lef --mark $(POWER_GATE_CELLS) --mark-label "clock gates of release 1.5" \
	  --wires $(POWER_GATE_NETS) \
	  --title "genk_ae release 1.5: macro and capture-port clock gates with their clock nets" $@
