# ---------------------------------------------------------------------------
# eco.mk : release 1.1 sources and ECO on the release 1.0 layout
# ---------------------------------------------------------------------------

ECO_DIR     = build/eco
ECO_SRC     = $(ECO_DIR)/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_RTL     = $(sort $(addprefix $(ECO_SRC)/,$(RTL_FILES) $(shell sed -n 's|^+++ b/\(rtl/.*\.sv\)$$|\1|p' $(ECO_PATCHES))))

.PHONY: eco-src eco-cases eco-synth eco-edits eco-place eco-route eco-final eco-check eco-net-diff eco-own-checks eco-handoff eco-views

# ---------------------------------------------------------------------------
# Patched copy of the RTL and testbench
# ---------------------------------------------------------------------------

eco-src: $(ECO_SRC)/applied

$(ECO_DIR)/src.sha: FORCE
	$(call content_stamp,$(RTL_FILES) $(shell find tb -type f | sort) $(ECO_PATCHES),)

$(ECO_SRC)/applied: $(ECO_DIR)/src.sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch --forward --quiet < $$patch || exit 1; \
	done
	touch $@

# The release 1.1 cases of the bench, from the reference model
eco-cases: $(ECO_SRC)/tests/cases/generated

$(ECO_SRC)/tests/cases/generated: $(ECO_SRC)/applied model/genk_ae_model.py model/gen_cases.py
	python3 model/gen_cases.py --release 1.1 --out $(ECO_SRC)/tests/cases > $(ECO_DIR)/cases.log
	touch $@

# ---------------------------------------------------------------------------
# Synthesis of the patched copy
# ---------------------------------------------------------------------------

include tools/eco.mk

ECO_SYNTH_DIR = $(ECO_DIR)/synth
ECO_NETLIST   = $(ECO_SYNTH_DIR)/genk_ae.v
ECO_MODULES_V = $(ECO_SYNTH_DIR)/genk_ae_modules.v

eco-synth: $(ECO_NETLIST)

$(ECO_SYNTH_DIR)/inputs.sha: $(ECO_SRC)/applied FORCE
	$(call content_stamp,$(ECO_RTL) $(SDC_FUNC) tools/synth.tcl tools/synth_eco.tcl,$(SYNTH_VT))

$(ECO_NETLIST): $(ECO_SYNTH_DIR)/inputs.sha
	rm -rf $(ECO_SYNTH_DIR)/stages $(ECO_SYNTH_DIR)/*.v $(ECO_SYNTH_DIR)/*.txt
	$(call synthesize_eco,$(ECO_SYNTH_DIR),$(SDC_FUNC),$(ECO_RTL))

$(ECO_MODULES_V): $(ECO_NETLIST)

# ---------------------------------------------------------------------------
# Netlist edits on the routed release 1.0 database
# ---------------------------------------------------------------------------

ECO_START_DEF  = $(RESULTS)/6_final.def
ECO_START_ODB  = $(RESULTS)/6_final.odb
ECO_EDITS_DIR  = $(ECO_DIR)/edits
ECO_EDITS      = $(ECO_EDITS_DIR)/edits.tcl
ECO_CHAINS     = $(ECO_EDITS_DIR)/scan_chains.txt
ECO_HOOKUP     = eco/saturated_hookup.tsv

eco-edits: $(ECO_EDITS)

$(ECO_EDITS_DIR)/inputs.sha: $(ECO_MODULES_V) $(ECO_START_DEF) FORCE
	$(call content_stamp,$(ECO_MODULES_V) $(ECO_START_DEF) $(REPORTS)/scan_chains.txt $(ECO_HOOKUP) flow/eco_edits.py,)

$(ECO_EDITS): $(ECO_EDITS_DIR)/inputs.sha
	python3 flow/eco_edits.py --modules $(ECO_MODULES_V) --hookup $(ECO_HOOKUP) --def $(ECO_START_DEF) \
	  --chains $(REPORTS)/scan_chains.txt --tcl $@.new --chains-out $(ECO_CHAINS) \
	  --summary $(ECO_EDITS_DIR)/summary.tsv > $(ECO_EDITS_DIR)/edits.log
	cat $(ECO_EDITS_DIR)/edits.log
	mv $@.new $@

# ---------------------------------------------------------------------------
# Layout settings of the flow, for the ECO's own sessions
# ---------------------------------------------------------------------------

ECO_FLOW_VARS = TECH_LEF SC_LEF ADDITIONAL_LEFS FASTROUTE_TCL MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
                MIN_CLK_ROUTING_LAYER FILL_CELLS SLOW_LIB_FILES FAST_LIB_FILES
ECO_ENV       = $(ECO_DIR)/flow.env

$(ECO_ENV): flow/config.mk tools/tools.mk
	@mkdir -p $(@D)
	$(call layout,$(PNR_DIR),$(addprefix print-,$(ECO_FLOW_VARS))) > $@.out
	sed -n 's/^\([A-Z_]*\): \(.*\)$$/export \1="\2"/p' $@.out > $@.new
	test $$(wc -l < $@.new) -eq $(words $(ECO_FLOW_VARS))
	rm $@.out
	mv $@.new $@

# ---------------------------------------------------------------------------
# Placement of the new cells, every start cell locked
# ---------------------------------------------------------------------------

ECO_PLACE_DIR  = $(ECO_DIR)/place
ECO_PLACED_DEF = $(ECO_PLACE_DIR)/eco_placed.def

eco-place: $(ECO_PLACED_DEF)

$(ECO_PLACE_DIR)/inputs.sha: $(ECO_EDITS) $(ECO_ENV) FORCE
	$(call content_stamp,$(ECO_EDITS) $(ECO_START_ODB) $(ECO_ENV) flow/eco_place.tcl,)

$(ECO_PLACED_DEF): $(ECO_PLACE_DIR)/inputs.sha
	rm -f $(ECO_PLACE_DIR)/eco_*
	. $(ECO_ENV) && ECO_START_DB=$(abspath $(ECO_START_ODB)) ECO_EDITS=$(abspath $(ECO_EDITS)) \
	  ECO_PLACED_DB=$(abspath $(ECO_PLACE_DIR))/eco_placed.odb ECO_PLACED_DEF=$(abspath $@) \
	  ECO_NETS=$(abspath $(ECO_PLACE_DIR))/eco_nets.txt ECO_PLACE_REPORT=$(abspath $(ECO_PLACE_DIR))/eco_place.rpt \
	  $(call layout_script,flow/eco_place.tcl,$(ECO_PLACE_DIR)/place.log) || { tail -20 $(ECO_PLACE_DIR)/place.log; exit 1; }
	grep -E 'FLW-09(60|65|66|69|70)' $(ECO_PLACE_DIR)/place.log

# ---------------------------------------------------------------------------
# Routing of the changed nets in a scratch session, spliced back
# ---------------------------------------------------------------------------

ECO_ROUTE_DIR   = $(ECO_DIR)/route
ECO_SPLICED_DEF = $(ECO_ROUTE_DIR)/eco_spliced.def

eco-route: $(ECO_SPLICED_DEF)

$(ECO_ROUTE_DIR)/inputs.sha: $(ECO_PLACED_DEF) FORCE
	$(call content_stamp,$(ECO_PLACED_DEF) $(ECO_PLACE_DIR)/eco_nets.txt $(ECO_ENV) flow/eco_route.tcl \
	  flow/eco_splice.py,)

$(ECO_SPLICED_DEF): $(ECO_ROUTE_DIR)/inputs.sha
	rm -f $(ECO_ROUTE_DIR)/eco_*
	. $(ECO_ENV) && ECO_PLACED_DEF=$(abspath $(ECO_PLACED_DEF)) ECO_NETS=$(abspath $(ECO_PLACE_DIR))/eco_nets.txt \
	  NUM_CORES=$(ROUTE_THREADS) ECO_ROUTE_DRC=$(abspath $(ECO_ROUTE_DIR))/eco_route_drc.rpt \
	  ECO_ROUTED_DEF=$(abspath $(ECO_ROUTE_DIR))/eco_routed.def \
	  ECO_ROUTED_NETS=$(abspath $(ECO_ROUTE_DIR))/eco_routed_nets.txt \
	  $(call layout_script,flow/eco_route.tcl,$(ECO_ROUTE_DIR)/route.log) || { tail -20 $(ECO_ROUTE_DIR)/route.log; exit 1; }
	. $(ECO_ENV) && python3 flow/eco_splice.py --start $(ECO_START_DEF) --placed $(ECO_PLACED_DEF) \
	  --routed $(ECO_ROUTE_DIR)/eco_routed.def --nets $(ECO_ROUTE_DIR)/eco_routed_nets.txt \
	  --removable "$$FILL_CELLS" --out $@.new > $(ECO_ROUTE_DIR)/splice.log 2>&1 || { cat $(ECO_ROUTE_DIR)/splice.log; exit 1; }
	cat $(ECO_ROUTE_DIR)/splice.log
	mv $@.new $@

# ---------------------------------------------------------------------------
# Final views of the ECO layout: the flow's last stages in variant eco
# ---------------------------------------------------------------------------

ECO_RESULTS   = $(PNR_DIR)/results/asap7/genk_ae/eco
ECO_REPORTS   = $(PNR_DIR)/reports/asap7/genk_ae/eco
ECO_FINAL_DEF = $(ECO_RESULTS)/6_final.def
ECO_FINAL_V   = $(ECO_RESULTS)/6_final.v
ECO_FINAL_GDS = $(ECO_RESULTS)/6_final.gds

eco-final: $(ECO_FINAL_GDS)

$(ECO_RESULTS)/inputs.sha: $(ECO_SPLICED_DEF) FORCE
	$(call content_stamp,$(ECO_SPLICED_DEF) $(RESULTS)/6_1_fill.sdc flow/eco_db.tcl flow/layer_rc.tcl,)

# The flow's report stage writes the final DEF, netlist and SPEF; it takes
# the constraints of the release 1.0 layout, which the ECO does not change.
$(ECO_FINAL_GDS): $(ECO_RESULTS)/inputs.sha
	rm -f $(ECO_RESULTS)/6_* $(ECO_REPORTS)/6_*
	mkdir -p $(ECO_RESULTS)
	. $(ECO_ENV) && ECO_SPLICED_DEF=$(abspath $(ECO_SPLICED_DEF)) ECO_FINAL_DB=$(abspath $(ECO_RESULTS))/6_1_fill.odb \
	  $(call layout_script,flow/eco_db.tcl,$(ECO_DIR)/db.log) || { tail -20 $(ECO_DIR)/db.log; exit 1; }
	cp $(RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(call layout,$(PNR_DIR),FLOW_VARIANT=eco do-6_report do-gds)
	. $(ECO_ENV) && python3 flow/eco_splice.py --start $(ECO_START_DEF) --placed $(ECO_FINAL_DEF) \
	  --nets $(ECO_ROUTE_DIR)/eco_routed_nets.txt --removable "$$FILL_CELLS"
	test -s $@

$(ECO_FINAL_DEF) $(ECO_FINAL_V): $(ECO_FINAL_GDS)

# ---------------------------------------------------------------------------
# Timing, router DRC and antennas of the ECO layout, one corner a session
# ---------------------------------------------------------------------------

ECO_CHECK_DIR = $(ECO_DIR)/check

eco-check: $(ECO_FINAL_GDS)
	mkdir -p $(ECO_CHECK_DIR)
	awk -F'\t' '$$1 == "cell" { print $$2 }' $(ECO_EDITS_DIR)/summary.tsv > $(ECO_CHECK_DIR)/cells.txt
	for corner in slow fast; do \
	  . $(ECO_ENV) && env ECO_CORNER=$$corner ECO_CHECK_DB=$(abspath $(ECO_RESULTS))/6_final.odb \
	    ECO_CHECK_CELLS=$(abspath $(ECO_CHECK_DIR))/cells.txt ECO_CHECK_PATHS=$(abspath $(ECO_CHECK_DIR))/$$corner \
	    ECO_CHECK_SDC=$(abspath $(SDC_FUNC)) ECO_CHECK_SPEF=$(abspath $(ECO_RESULTS))/6_final.spef \
	    ECO_CHECK_REPORT=$(abspath $(ECO_CHECK_DIR))/$$corner.txt \
	    $$(test $$corner = slow && echo ECO_CHECK_DRC=$(abspath $(ECO_CHECK_DIR))/drc.rpt) \
	    $(call layout_script,flow/eco_check.tcl,$(ECO_CHECK_DIR)/$$corner.log) || exit 1; \
	  cat $(ECO_CHECK_DIR)/$$corner.txt; \
	done
	python3 scripts/timing_triage.py $(foreach c,slow fast,$(foreach k,setup hold,$(ECO_CHECK_DIR)/$(c).$(k).rpt)) \
	  > $(ECO_CHECK_DIR)/triage.txt
	head -40 $(ECO_CHECK_DIR)/triage.txt

# ---------------------------------------------------------------------------
# Nets that the ECO routed, sorted by what changed against the start DEF
# ---------------------------------------------------------------------------

eco-net-diff: $(ECO_FINAL_GDS)
	python3 scripts/eco_net_diff.py --start $(ECO_START_DEF) --eco $(ECO_FINAL_DEF) \
	  --routed $(ECO_ROUTE_DIR)/eco_routed_nets.txt

# ---------------------------------------------------------------------------
# The project's own checks on the ECO layout
# ---------------------------------------------------------------------------

# The scan shift check reads the ECO's chain report, and the reset check
# runs the patched RTL and bench.
eco-own-checks: $(ECO_FINAL_GDS)
	$(MAKE) --no-print-directory -f scripts/checks.mk own-checks CHECK_DEF=$(ECO_FINAL_DEF) \
	  CHECK_NETLIST=$(ECO_FINAL_V) SCAN_REPORT=$(ECO_CHAINS) RTL_FILES="$(ECO_RTL)" TB_DIR=$(ECO_SRC)/tb \
	  OWN_DIR=build/own_checks_eco

# ---------------------------------------------------------------------------
# Hand-off views of the ECO layout
# ---------------------------------------------------------------------------

ECO_HANDOFF_DIR = $(PNR_DIR)/handoff_eco

eco-handoff: $(ECO_HANDOFF_DIR)/genk_ae.lef

$(ECO_HANDOFF_DIR)/genk_ae.lef: $(ECO_FINAL_GDS) flow/handoff.tcl $(SDC_FUNC) $(SDC_SHIFT)
	$(call write_views,$(ECO_HANDOFF_DIR),$(ECO_RESULTS))

# The views against the patched RTL and the ECO layout; the LEF must keep
# the size and pins of release 1.0.
eco-views: $(ECO_HANDOFF_DIR)/genk_ae.lef $(HANDOFF_DIR)/genk_ae.lef
	python3 scripts/check_views.py --handoff $(ECO_HANDOFF_DIR) --rtl $(ECO_SRC)/rtl/genk_ae.sv --pins flow/pins.tcl \
	  --def $(ECO_FINAL_DEF) --same-lef $(HANDOFF_DIR)/genk_ae.lef

# ---------------------------------------------------------------------------
# Picture of the ECO's cells on the layout
# ---------------------------------------------------------------------------

doc/eco.png: $(ECO_FINAL_DEF) $(SLICE_TCL) flow/floorplan_picture.py
	awk -F'\t' '$$1 == "cell" { print $$2 }' $(ECO_EDITS_DIR)/summary.tsv > $(ECO_DIR)/cells.txt
	$(PYTHON_EXE) flow/floorplan_picture.py --def $(ECO_FINAL_DEF) --sites $(SLICE_SITES) \
	  --lef-dir $(FLOW_HOME)/platforms/asap7/lef --mark $(ECO_DIR)/cells.txt \
	  --title "genk_ae release 1.1: the ECO's cells on the release 1.0 layout" $@
