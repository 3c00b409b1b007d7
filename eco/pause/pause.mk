# ---------------------------------------------------------------------------
# pause.mk : release 1.4, metal-only change on the spare-cell base
# ---------------------------------------------------------------------------

PAUSE_DIR = build/pause

include eco/pause/source.mk

PAUSE_PNR     = $(PAUSE_DIR)/genk_ae
PAUSE_RESULTS = $(PAUSE_PNR)/results/asap7/genk_ae/pause
PAUSE_REPORTS = $(PAUSE_PNR)/reports/asap7/genk_ae/pause
PAUSE_CONFIG  = signoff/genk_ae_112g_pause.toml
PAUSE_TABLE   = eco/pause/pause_table.tsv
PAUSE_USED    = $(PAUSE_DIR)/spares_used.txt

PAUSE_FINAL_DEF = $(PAUSE_RESULTS)/6_final.def
PAUSE_FINAL_V   = $(PAUSE_RESULTS)/6_final.v
PAUSE_FINAL_GDS = $(PAUSE_RESULTS)/6_final.gds
PAUSE_HANDOFF   = $(PAUSE_PNR)/handoff

.PHONY: pause-synth pause-proof pause-base pause-edits pause-route pause-final pause-check pause-net-diff \
        pause-own-checks pause-spare-check pause-handoff pause-views pause-paths

# ---------------------------------------------------------------------------
# Synthesis of the patched copy, the reference of the change's proofs
# ---------------------------------------------------------------------------

# The same synthesis, constraints and settings as the base's, on the
# release 1.1 sources with the pause patch, in a build folder of its own
PAUSE_SYNTH_BUILD = $(PAUSE_DIR)/resynth
PAUSE_SYNTH_V     = $(PAUSE_SYNTH_BUILD)/synth/genk_ae.v
PAUSE_SYNTH_VARS  = BUILD_DIR=$(PAUSE_SYNTH_BUILD) RTL_FILES="$(PAUSE_RTL)" SDC_FUNC=$(GRADE_SDC_FUNC)

pause-synth: $(PAUSE_SRC)/applied
	$(MAKE) --no-print-directory $(PAUSE_SYNTH_VARS) synth

# The synthesized netlist against the patched RTL, for CI. As in the proof
# of the placed netlist, both sides lose the scan outputs.
PAUSE_PROOF_DIR = $(abspath $(PAUSE_DIR))/proof

pause-proof: pause-synth
	rm -rf $(PAUSE_PROOF_DIR)
	mkdir -p $(PAUSE_PROOF_DIR)/in
	$(call reference,$(PAUSE_PROOF_DIR)/in/reference.v,$(abspath $(PAUSE_RTL)),$(PROOF_LIBS))
	sed -e 's/^\( *\)output \(\[15:0\] \)\?scan_out;/\1wire \2scan_out;/' -e 's/^\( *\)scan_out,$$//' \
	  -e 's/, scan_out);$$/);/' $(PAUSE_SYNTH_V) > $(PAUSE_PROOF_DIR)/in/placed.v
	cp -r $(PAUSE_SYNTH_BUILD)/synth/stages $(PAUSE_PROOF_DIR)/in/stages
	sed -e 's|@IN@|in|g' -e 's|@LIBS@|$(subst $(space),$(comma)$(space),$(strip $(PROOF_LIBS)))|' tools/proof.yaml \
	  > $(PAUSE_PROOF_DIR)/job.yaml
	$(call prove,$(PAUSE_PROOF_DIR))

# ---------------------------------------------------------------------------
# The base, as recorded
# ---------------------------------------------------------------------------

# The table names the base's synthesized nets, so the base's routed DEF must
# be the one of run spare_4, byte for byte.
PAUSE_START_DEF = $(SPARE_FINAL_DEF)
PAUSE_START_ODB = $(SPARE_RESULTS)/6_final.odb
PAUSE_BASE_OK   = $(PAUSE_DIR)/base.ok

pause-base: $(PAUSE_BASE_OK)

$(PAUSE_BASE_OK): $(PAUSE_START_DEF) runs/spare_base.rst
	@mkdir -p $(@D)
	python3 scripts/check_def_sums.py --record runs/spare_base.rst \
	  --file "base routed DEF (run spare_4)" $(PAUSE_START_DEF)
	sha256sum $(PAUSE_START_DEF) > $@

# ---------------------------------------------------------------------------
# Layout settings of the base, for the change's own sessions
# ---------------------------------------------------------------------------

PAUSE_ENV = $(PAUSE_DIR)/flow.env

$(PAUSE_ENV): LAYOUT_CONFIG = spare/config.mk
$(PAUSE_ENV): spare/config.mk grade/config.mk flow/config.mk tools/tools.mk
	@mkdir -p $(@D)
	$(call layout,$(PAUSE_PNR),$(addprefix print-,$(ECO_FLOW_VARS))) > $@.out
	sed -n 's/^\([A-Z_]*\): \(.*\)$$/export \1="\2"/p' $@.out > $@.new
	test $$(wc -l < $@.new) -eq $(words $(ECO_FLOW_VARS))
	rm $@.out
	mv $@.new $@

# ---------------------------------------------------------------------------
# Connection table on the routed base
# ---------------------------------------------------------------------------

PAUSE_EDITS_DIR  = $(PAUSE_DIR)/edits
PAUSE_EDITED_DEF = $(PAUSE_EDITS_DIR)/edited.def
PAUSE_NETS       = $(PAUSE_EDITS_DIR)/nets.txt

pause-edits: $(PAUSE_EDITED_DEF)

$(PAUSE_EDITS_DIR)/inputs.sha: $(PAUSE_BASE_OK) FORCE
	$(call content_stamp,$(PAUSE_BASE_OK) $(PAUSE_START_ODB) $(PAUSE_TABLE) flow/pause_edits.tcl,)

$(PAUSE_EDITED_DEF): $(PAUSE_EDITS_DIR)/inputs.sha $(PAUSE_ENV)
	rm -f $(PAUSE_EDITS_DIR)/edited.* $(PAUSE_NETS)
	. $(PAUSE_ENV) && PAUSE_START_DB=$(abspath $(PAUSE_START_ODB)) PAUSE_TABLE=$(abspath $(PAUSE_TABLE)) \
	  PAUSE_EDITED_DB=$(abspath $(PAUSE_EDITS_DIR))/edited.odb PAUSE_EDITED_DEF=$(abspath $@) \
	  PAUSE_NETS=$(abspath $(PAUSE_NETS)) \
	  $(call layout_script,flow/pause_edits.tcl,$(PAUSE_EDITS_DIR)/edits.log) || { tail -20 $(PAUSE_EDITS_DIR)/edits.log; exit 1; }
	grep -E 'FLW-09(46|49|50)' $(PAUSE_EDITS_DIR)/edits.log

# The spares that the table uses, for the spare check
$(PAUSE_USED): $(PAUSE_TABLE)
	@mkdir -p $(@D)
	awk -F'\t' '!/^#/ && $$1 ~ /^spare_/ { print $$1 }' $< | sort -u > $@

# ---------------------------------------------------------------------------
# Routing of the touched nets in a scratch session, spliced back
# ---------------------------------------------------------------------------

PAUSE_ROUTE_DIR   = $(PAUSE_DIR)/route
PAUSE_SPLICED_DEF = $(PAUSE_ROUTE_DIR)/spliced.def

pause-route: $(PAUSE_SPLICED_DEF)

$(PAUSE_ROUTE_DIR)/inputs.sha: $(PAUSE_EDITED_DEF) FORCE
	$(call content_stamp,$(PAUSE_EDITED_DEF) $(PAUSE_NETS) $(PAUSE_ENV) flow/eco_route.tcl flow/eco_splice.py,)

$(PAUSE_SPLICED_DEF): $(PAUSE_ROUTE_DIR)/inputs.sha
	rm -f $(PAUSE_ROUTE_DIR)/routed* $(PAUSE_ROUTE_DIR)/spliced*
	. $(PAUSE_ENV) && ECO_PLACED_DEF=$(abspath $(PAUSE_EDITED_DEF)) ECO_NETS=$(abspath $(PAUSE_NETS)) \
	  NUM_CORES=$(ROUTE_THREADS) ECO_ROUTE_DRC=$(abspath $(PAUSE_ROUTE_DIR))/route_drc.rpt \
	  ECO_ROUTED_DEF=$(abspath $(PAUSE_ROUTE_DIR))/routed.def \
	  ECO_ROUTED_NETS=$(abspath $(PAUSE_ROUTE_DIR))/routed_nets.txt \
	  $(call layout_script,flow/eco_route.tcl,$(PAUSE_ROUTE_DIR)/route.log) || { tail -20 $(PAUSE_ROUTE_DIR)/route.log; exit 1; }
	python3 flow/eco_splice.py --start $(PAUSE_START_DEF) --placed $(PAUSE_EDITED_DEF) \
	  --routed $(PAUSE_ROUTE_DIR)/routed.def --nets $(PAUSE_ROUTE_DIR)/routed_nets.txt \
	  --out $@.new > $(PAUSE_ROUTE_DIR)/splice.log 2>&1 || { cat $(PAUSE_ROUTE_DIR)/splice.log; exit 1; }
	cat $(PAUSE_ROUTE_DIR)/splice.log
	mv $@.new $@

# ---------------------------------------------------------------------------
# Final views: the flow's report and GDS stages in variant pause
# ---------------------------------------------------------------------------

pause-final: $(PAUSE_FINAL_GDS)

$(PAUSE_RESULTS)/inputs.sha: $(PAUSE_SPLICED_DEF) FORCE
	$(call content_stamp,$(PAUSE_SPLICED_DEF) $(SPARE_RESULTS)/6_1_fill.sdc flow/eco_db.tcl flow/layer_rc.tcl,)

# The report stage writes the final DEF, netlist and SPEF with the base's
# constraints, which the change does not alter.
$(PAUSE_FINAL_GDS): LAYOUT_CONFIG = spare/config.mk
$(PAUSE_FINAL_GDS): LAYOUT_DONT_USE_MORE = *_ASAP7_75t_SL
$(PAUSE_FINAL_GDS): $(PAUSE_RESULTS)/inputs.sha
	rm -f $(PAUSE_RESULTS)/6_* $(PAUSE_REPORTS)/6_*
	mkdir -p $(PAUSE_RESULTS)
	. $(PAUSE_ENV) && ECO_SPLICED_DEF=$(abspath $(PAUSE_SPLICED_DEF)) ECO_FINAL_DB=$(abspath $(PAUSE_RESULTS))/6_1_fill.odb \
	  $(call layout_script,flow/eco_db.tcl,$(PAUSE_DIR)/db.log) || { tail -20 $(PAUSE_DIR)/db.log; exit 1; }
	cp $(SPARE_RESULTS)/6_1_fill.sdc $(PAUSE_RESULTS)/6_1_fill.sdc
	cp $(SPARE_RESULTS)/6_1_fill.sdc $(PAUSE_RESULTS)/6_final.sdc
	$(call layout,$(PAUSE_PNR),FLOW_VARIANT=pause do-6_report do-gds)
	python3 flow/eco_splice.py --start $(PAUSE_START_DEF) --placed $(PAUSE_FINAL_DEF) \
	  --nets $(PAUSE_ROUTE_DIR)/routed_nets.txt
	test -s $@

$(PAUSE_FINAL_DEF) $(PAUSE_FINAL_V): $(PAUSE_FINAL_GDS)

# ---------------------------------------------------------------------------
# Timing, router DRC and antennas, one corner a session
# ---------------------------------------------------------------------------

PAUSE_CHECK_DIR = $(PAUSE_DIR)/check

pause-check: $(PAUSE_FINAL_GDS) $(PAUSE_USED)
	mkdir -p $(PAUSE_CHECK_DIR)
	for corner in slow fast; do \
	  . $(PAUSE_ENV) && env ECO_CORNER=$$corner ECO_CHECK_DB=$(abspath $(PAUSE_RESULTS))/6_final.odb \
	    ECO_CHECK_CELLS=$(abspath $(PAUSE_USED)) ECO_CHECK_PATHS=$(abspath $(PAUSE_CHECK_DIR))/$$corner \
	    ECO_CHECK_SDC=$(abspath $(GRADE_SDC_FUNC)) ECO_CHECK_SPEF=$(abspath $(PAUSE_RESULTS))/6_final.spef \
	    ECO_CHECK_REPORT=$(abspath $(PAUSE_CHECK_DIR))/$$corner.txt \
	    $$(test $$corner = slow && echo ECO_CHECK_DRC=$(abspath $(PAUSE_CHECK_DIR))/drc.rpt) \
	    $(call layout_script,flow/eco_check.tcl,$(PAUSE_CHECK_DIR)/$$corner.log) || exit 1; \
	  cat $(PAUSE_CHECK_DIR)/$$corner.txt; \
	done
	python3 scripts/timing_triage.py $(foreach c,slow fast,$(foreach k,setup hold,$(PAUSE_CHECK_DIR)/$(c).$(k).rpt)) \
	  > $(PAUSE_CHECK_DIR)/triage.txt
	head -40 $(PAUSE_CHECK_DIR)/triage.txt

# Nets that the change routed, sorted by what changed against the base
pause-net-diff: $(PAUSE_FINAL_GDS)
	python3 scripts/eco_net_diff.py --start $(PAUSE_START_DEF) --eco $(PAUSE_FINAL_DEF) \
	  --routed $(PAUSE_ROUTE_DIR)/routed_nets.txt

# ---------------------------------------------------------------------------
# The project's own checks on the change's layout
# ---------------------------------------------------------------------------

# The scan chains are the base's, so its chain report stands for the change.
pause-own-checks: $(PAUSE_FINAL_GDS) $(PAUSE_USED) $(PAUSE_SRC)/applied
	$(MAKE) --no-print-directory -f scripts/checks.mk own-checks CHECK_DEF=$(PAUSE_FINAL_DEF) \
	  CHECK_NETLIST=$(PAUSE_FINAL_V) PNR_DIR=$(SPARE_PNR) SCAN_REPORT=$(SPARE_REPORTS)/scan_chains.txt \
	  RTL_FILES="$(PAUSE_RTL)" TB_DIR=$(PAUSE_SRC)/tb OWN_DIR=build/own_checks_pause SPARE_GROUPS=$(SPARE_PLAN) \
	  SPARES_USED=$(PAUSE_USED)

pause-spare-check: $(PAUSE_FINAL_GDS) $(PAUSE_USED)
	python3 scripts/check_spares.py --def $(PAUSE_FINAL_DEF) --groups $(SPARE_PLAN) \
	  --sites $(SPARE_PNR)/slice_sites.tsv --chains $(SPARE_REPORTS)/scan_chains.txt --used $(PAUSE_USED) \
	  --figures $(PAUSE_DIR)/spare_figures.txt

# ---------------------------------------------------------------------------
# Hand-off views, with the LEF held to release 1.0's
# ---------------------------------------------------------------------------

pause-handoff: $(PAUSE_HANDOFF)/genk_ae.lef

$(PAUSE_HANDOFF)/genk_ae.lef: HANDOFF_VT = LVT SLVT
$(PAUSE_HANDOFF)/genk_ae.lef: SDC_FUNC = $(GRADE_SDC_FUNC)
$(PAUSE_HANDOFF)/genk_ae.lef: SDC_SHIFT = constraints/genk_ae_112g_shift.sdc
$(PAUSE_HANDOFF)/genk_ae.lef: $(PAUSE_FINAL_GDS) flow/handoff.tcl $(GRADE_SDC_FUNC) constraints/genk_ae_112g_shift.sdc
	$(call write_views,$(PAUSE_HANDOFF),$(PAUSE_RESULTS))

pause-views: $(PAUSE_HANDOFF)/genk_ae.lef $(HANDOFF_DIR)/genk_ae.lef
	python3 scripts/check_views.py --handoff $(PAUSE_HANDOFF) --rtl $(PAUSE_SRC)/rtl/genk_ae.sv --pins flow/pins.tcl \
	  --sdc-stem genk_ae_112g \
	  --def $(PAUSE_FINAL_DEF) --same-lef $(HANDOFF_DIR)/genk_ae.lef

# ---------------------------------------------------------------------------
# Worst paths through the pause logic's pins, on the base and the change
# ---------------------------------------------------------------------------

PAUSE_PATHS_DIR = $(PAUSE_DIR)/paths

pause-paths: $(PAUSE_FINAL_GDS) $(PAUSE_USED)
	mkdir -p $(PAUSE_PATHS_DIR)
	for layout in base:$(SPARE_RESULTS) pause:$(PAUSE_RESULTS); do \
	  for corner in slow fast; do \
	    . $(PAUSE_ENV) && env PATHS_CORNER=$$corner PATHS_DB=$(abspath $${layout#*:})/6_final.odb \
	      PATHS_SPEF=$(abspath $${layout#*:})/6_final.spef PATHS_SDC=$(abspath $(GRADE_SDC_FUNC)) \
	      PATHS_USED=$(abspath $(PAUSE_USED)) PATHS_REPORT=$(abspath $(PAUSE_PATHS_DIR))/$${layout%%:*}_$$corner.txt \
	      $(call layout_script,flow/pause_paths.tcl,$(PAUSE_PATHS_DIR)/$${layout%%:*}_$$corner.log) || exit 1; \
	  done; \
	done
	for layout in base pause; do \
	  echo "== $$layout"; cat $(PAUSE_PATHS_DIR)/$${layout}_slow.txt; tail -n +2 $(PAUSE_PATHS_DIR)/$${layout}_fast.txt; \
	done
