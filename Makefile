# ---------------------------------------------------------------------------
# Makefile : build, layout and checks of genk_ae
# ---------------------------------------------------------------------------

include tools/tools.mk

BUILD_DIR ?= build/flow
comma     := ,
space     := $(subst ,, )
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
SDC_FUNC  ?= constraints/genk_ae_func.sdc
SDC_SHIFT ?= constraints/genk_ae_shift.sdc

SYNTH_DIR  = $(BUILD_DIR)/synth
NETLIST    = $(SYNTH_DIR)/genk_ae.v
PNR_DIR    = $(BUILD_DIR)/genk_ae
RESULTS    = $(PNR_DIR)/results/asap7/genk_ae/base
REPORTS    = $(PNR_DIR)/reports/asap7/genk_ae/base
LOGS       = $(PNR_DIR)/logs/asap7/genk_ae/base
PROOF_DIR  = $(abspath $(BUILD_DIR))/proof

# The layout settings that a stage reads: release 1.0's, and a build's own
# file where it names one
LAYOUT_CONFIGS = $(sort flow/config.mk $(LAYOUT_CONFIG))

FLOORPLAN_DEF = $(PNR_DIR)/floorplan.def
SLICE_TCL     = $(PNR_DIR)/slice_placement.tcl
SLICE_SITES   = $(PNR_DIR)/slice_sites.tsv
PLACED_DEF    = $(PNR_DIR)/placed.def
PLACED_V      = $(PNR_DIR)/placed.v

LAYOUT_VARS = SYNTH_NETLIST_FILES=$(abspath $(NETLIST)) \
              SLICE_PLACEMENT_TCL=$(abspath $(SLICE_TCL)) \
              VIEWS_DIR=$(abspath $(PNR_DIR)) \
              $(foreach v,CORE_WIDTH CORE_HEIGHT PLACE_DENSITY,$(if $($(v)),$(v)=$($(v))))

.DELETE_ON_ERROR:

.PHONY: all synth floorplan place cts route final handoff views signoff def-sums early equivalence flow-ci ci check-floorplan \
        versions clean FORCE
all: final

# A stage reruns only when the content of its inputs changes: each stamp
# is rewritten only when the hash of those files differs from the last one.
# The new hash goes to a file named by the shell's process, so that two
# makes that share a stamp (CI's parallel shells) never take each other's.
define content_stamp
	@mkdir -p $(@D)
	@new=$@.$$$$.new; { sha256sum $(1); echo '$(2)'; } | sha256sum > $$new && \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

synth: $(NETLIST)

$(SYNTH_DIR)/inputs.sha: FORCE
	@test -n "$(RTL_FILES)" || { echo "no RTL in rtl/"; exit 1; }
	$(call content_stamp,$(RTL_FILES) $(SDC_FUNC) tools/synth.tcl,$(SYNTH_VT))

$(NETLIST): $(SYNTH_DIR)/inputs.sha
	rm -rf $(NETLIST) $(SYNTH_DIR)/stages $(SYNTH_DIR)/*.txt $(SYNTH_DIR)/registers.tsv
	$(call synthesize,$(SYNTH_DIR),$(SDC_FUNC),$(RTL_FILES))

# ---------------------------------------------------------------------------
# Floorplan: outline, pins, macros, scan swap, taps and grid
# ---------------------------------------------------------------------------

floorplan: $(FLOORPLAN_DEF)

FLOORPLAN_INPUTS = $(NETLIST) $(SDC_FUNC) $(LAYOUT_CONFIGS) flow/pins.tcl flow/macros.tcl \
                   flow/scan_swap.tcl flow/pdn.tcl flow/views.tcl tools/tools.mk

$(PNR_DIR)/floorplan.sha: $(NETLIST) FORCE
	$(call content_stamp,$(FLOORPLAN_INPUTS),$(CORE_WIDTH) $(CORE_HEIGHT))

$(RESULTS)/2_floorplan.odb: $(PNR_DIR)/floorplan.sha
	rm -f $(RESULTS)/1_* $(RESULTS)/2_* $(LOGS)/1_* $(LOGS)/2_* $(REPORTS)/2_*
	mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(SDC_FUNC) $(RESULTS)/1_2_yosys.sdc
	$(call layout,$(PNR_DIR),do-1_synth do-floorplan)

$(FLOORPLAN_DEF): $(RESULTS)/2_floorplan.odb
	VIEWS_DB=$(abspath $<) VIEWS_DEF=$(abspath $@) $(call layout_script,flow/views.tcl,$(PNR_DIR)/floorplan_views.log)

# ---------------------------------------------------------------------------
# Slice placement, from the floorplan and the swapped netlist
# ---------------------------------------------------------------------------

# A layout sets the slice geometry (strips and margins) in SLICE_ARGS; the
# script's own by default.
SLICE_ARGS ?=

$(PNR_DIR)/slice.sha: FORCE
	$(call content_stamp,flow/slice_place.py,$(SLICE_ARGS))

$(SLICE_TCL): $(FLOORPLAN_DEF) $(PNR_DIR)/slice.sha
	python3 flow/slice_place.py --def $(FLOORPLAN_DEF) --tcl $@ --sites $(SLICE_SITES) $(SLICE_ARGS)

# ---------------------------------------------------------------------------
# Placement: global, repair, detailed
# ---------------------------------------------------------------------------

place: $(PLACED_DEF)

# A build adds the files that only its own placement reads, such as the
# script of its spare groups, in PLACE_INPUTS_MORE; none by default.
PLACE_INPUTS = $(RESULTS)/2_floorplan.odb $(SLICE_TCL) $(LAYOUT_CONFIGS) flow/scan_stitch.tcl flow/scan_clock.tcl flow/hold_inputs.tcl \
               flow/place_reports.tcl flow/congestion.tcl flow/picture.tcl tools/tools.mk $(PLACE_INPUTS_MORE)

$(PNR_DIR)/place.sha: $(RESULTS)/2_floorplan.odb $(SLICE_TCL) FORCE
	$(call content_stamp,$(PLACE_INPUTS),$(PLACE_DENSITY))

$(PLACED_DEF): $(PNR_DIR)/place.sha
	rm -f $(RESULTS)/3_* $(LOGS)/3_* $(REPORTS)/3_* $(REPORTS)/place_* $(REPORTS)/placed* \
	  $(REPORTS)/ci_checks.txt $(REPORTS)/scan_chains.txt
	$(call layout,$(PNR_DIR),do-place POST_DETAIL_PLACE_TCL=$(abspath flow/place_reports.tcl))
	CONGESTION_DB=$(abspath $(RESULTS)/3_place.odb) CONGESTION_REPORT=$(abspath $(REPORTS)/place_congestion.rpt) \
	  $(call layout_script,flow/congestion.tcl,$(REPORTS)/place_congestion.log)
	PICTURE_DEF=$(abspath $@) PICTURE_PNG=$(abspath $(REPORTS)/placed.png) \
	  $(call picture_script,flow/picture.tcl,$(REPORTS)/placed_picture.log)

# ---------------------------------------------------------------------------
# Clock tree, SRAM clock branch and repair
# ---------------------------------------------------------------------------

CTS_ODB    = $(RESULTS)/4_cts.odb
CTS_INPUTS = $(PLACED_DEF) $(LAYOUT_CONFIGS) flow/cts_pre.tcl flow/cts_post.tcl flow/scan_restitch.tcl \
             flow/scan_clock.tcl $(SDC_FUNC) tools/tools.mk flow/slvt_swap.tcl flow/scan_enable.tcl \
             flow/hold_inputs.tcl

cts: $(CTS_ODB)

$(PNR_DIR)/cts.sha: $(PLACED_DEF) FORCE
	$(call content_stamp,$(CTS_INPUTS),)

$(CTS_ODB): $(PNR_DIR)/cts.sha
	rm -f $(RESULTS)/4_* $(LOGS)/4_* $(REPORTS)/4_* $(REPORTS)/cts_*
	$(call layout,$(PNR_DIR),do-cts)

# ---------------------------------------------------------------------------
# Routing: global, detailed, fillers
# ---------------------------------------------------------------------------

GRT_ODB      = $(RESULTS)/5_1_grt.odb
ROUTE_ODB    = $(RESULTS)/5_route.odb
GRT_INPUTS   = $(CTS_ODB) $(LAYOUT_CONFIGS) flow/route_reports.tcl tools/tools.mk flow/slvt_swap.tcl
ROUTE_INPUTS = $(GRT_ODB) $(LAYOUT_CONFIGS) tools/tools.mk

route: $(ROUTE_ODB)

$(PNR_DIR)/grt.sha: $(CTS_ODB) FORCE
	$(call content_stamp,$(GRT_INPUTS),)

# The routing stage's files go with those of global routing, and so does its
# stamp, so that routing runs again even where the new global routes equal
# the old ones.
$(GRT_ODB): $(PNR_DIR)/grt.sha
	rm -f $(RESULTS)/5_* $(RESULTS)/route.guide $(LOGS)/5_* $(REPORTS)/5_* $(REPORTS)/grt_* \
	  $(REPORTS)/congestion*.rpt $(PNR_DIR)/route.sha
	$(call layout,$(PNR_DIR),do-5_1_grt,$(ROUTE_THREADS))

$(PNR_DIR)/route.sha: $(GRT_ODB) FORCE
	$(call content_stamp,$(ROUTE_INPUTS),)

$(ROUTE_ODB): $(PNR_DIR)/route.sha
	rm -f $(RESULTS)/5_2_* $(RESULTS)/5_3_* $(RESULTS)/5_route.* $(LOGS)/5_2_* $(LOGS)/5_3_* $(REPORTS)/5_route*
	$(call layout,$(PNR_DIR),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,$(ROUTE_THREADS))

# ---------------------------------------------------------------------------
# Final views: DEF, netlist, GDS and picture
# ---------------------------------------------------------------------------

FINAL_DEF = $(RESULTS)/6_final.def
FINAL_V   = $(RESULTS)/6_final.v
FINAL_GDS = $(RESULTS)/6_final.gds

final: $(FINAL_GDS) $(REPORTS)/routed.png

$(FINAL_DEF): $(ROUTE_ODB) flow/layer_rc.tcl
	rm -f $(RESULTS)/6_* $(LOGS)/6_* $(REPORTS)/6_*
	$(call layout,$(PNR_DIR),do-finish)

$(FINAL_V): $(FINAL_DEF)

$(FINAL_GDS): $(FINAL_DEF)
	$(call layout,$(PNR_DIR),do-gds)

$(REPORTS)/routed.png: $(FINAL_DEF) flow/picture.tcl
	PICTURE_DEF=$(abspath $<) PICTURE_PNG=$(abspath $@) \
	  $(call picture_script,flow/picture.tcl,$(REPORTS)/routed_picture.log)

# Floorplan and placement by unit, drawn from the placed DEF; the generator
# needs the klayout Python module for its lettering
PYTHON_EXE ?= python3
doc/floorplan.png: $(PLACED_DEF) $(SLICE_TCL) flow/floorplan_picture.py
	$(PYTHON_EXE) flow/floorplan_picture.py --def $(PLACED_DEF) --sites $(SLICE_SITES) \
	  --lef-dir $(FLOW_HOME)/platforms/asap7/lef $@

# The committed picture, cut to 64 colours to stay small
doc/layout.png: $(REPORTS)/routed.png
	convert $< -resize 800x -colors 64 -set comment "Generated by make doc/layout.png from the routed DEF" PNG8:$@

# ---------------------------------------------------------------------------
# Hand-off views: GDS, LEF, Liberty by corner, netlist, SPEF and SDC
# ---------------------------------------------------------------------------

HANDOFF_DIR     = $(PNR_DIR)/handoff
HANDOFF_CORNERS = SS TT FF
HANDOFF_VT     ?= LVT

handoff: $(HANDOFF_DIR)/genk_ae.lef

# The timing views are written from constraints without the driving cell,
# which the model would otherwise count into every arc.
# $(call write_views,HANDOFF_DIR,RESULTS_DIR)
define write_views
	rm -rf $(1)
	mkdir -p $(1)
	grep -v '^set_driving_cell' $(SDC_FUNC) > $(1)/view.sdc
	for corner in $(HANDOFF_CORNERS); do \
	  HANDOFF_CORNER=$$corner HANDOFF_VT='$(HANDOFF_VT)' HANDOFF_DIR=$(abspath $(1)) HANDOFF_DB=$(abspath $(2)/6_final.odb) \
	  HANDOFF_SDC=$(abspath $(1)/view.sdc) HANDOFF_SPEF=$(abspath $(2)/6_final.spef) \
	  $(call layout_script,flow/handoff.tcl,$(1)/view_$$corner.log) || exit 1; \
	done
	cp $(2)/6_final.gds $(1)/genk_ae.gds
	cp $(2)/6_final.v $(1)/genk_ae.v
	cp $(2)/6_final.spef $(1)/genk_ae.spef
	cp $(SDC_FUNC) $(SDC_SHIFT) $(1)/
	rm $(1)/view.sdc
	test -s $(1)/genk_ae.lef
endef

$(HANDOFF_DIR)/genk_ae.lef: $(FINAL_GDS) flow/handoff.tcl $(SDC_FUNC) $(SDC_SHIFT)
	$(call write_views,$(HANDOFF_DIR),$(RESULTS))

# ---------------------------------------------------------------------------
# Sign-off: the whole build from a clean checkout, then every check
# ---------------------------------------------------------------------------

include eco/eco.mk
include grade/grade.mk
include spare/spare.mk
include eco/pause/pause.mk
include eco/pause/picture.mk
include eco/power/power.mk
include compact/compact.mk

-include scripts/checks.mk

SIGNOFF_ARGS ?=

# Release 1.0, the release 1.1 ECO on its routed database, the 112G grade
# (release 1.2), the spare-cell base (release 1.3), the metal-only change
# on the base (release 1.4), the grade's low-power layout (release 1.5) and
# its compact slot (release 1.6), each signed off with its own
# configuration. The routed DEFs of releases 1.0 to 1.5 are first compared
# with their recorded sums. The project's own checks and the checks of the
# hand-off views run even when a command fails, and any failure fails the
# target. The change's faults read its list of used spares, so the list is
# made first.
signoff: final handoff eco-cases eco-final eco-handoff grade-final grade-handoff spare-final spare-handoff \
         pause-cases pause-synth pause-final pause-handoff $(PAUSE_USED) power-final power-handoff \
         compact-final compact-handoff
	status=0; \
	$(MAKE) --no-print-directory def-sums || status=1; \
	signoff run signoff/genk_ae.toml $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory own-checks CHECK_DEF=$(FINAL_DEF) CHECK_NETLIST=$(FINAL_V) || status=1; \
	$(MAKE) --no-print-directory views || status=1; \
	signoff run signoff/genk_ae_saturated.toml $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory eco-own-checks || status=1; \
	$(MAKE) --no-print-directory eco-views || status=1; \
	signoff run signoff/genk_ae_112g.toml $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory grade-own-checks || status=1; \
	$(MAKE) --no-print-directory grade-views || status=1; \
	signoff run signoff/genk_ae_112g_spare.toml $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory spare-own-checks || status=1; \
	$(MAKE) --no-print-directory spare-check || status=1; \
	$(MAKE) --no-print-directory spare-views || status=1; \
	signoff run signoff/genk_ae_112g_pause.toml $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory pause-own-checks || status=1; \
	$(MAKE) --no-print-directory pause-spare-check || status=1; \
	$(MAKE) --no-print-directory pause-views || status=1; \
	signoff run signoff/genk_ae_112g_power.toml $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory power-own-checks || status=1; \
	$(MAKE) --no-print-directory power-spare-check || status=1; \
	$(MAKE) --no-print-directory power-views || status=1; \
	signoff run signoff/genk_ae_112g_compact.toml $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory compact-same-netlist || status=1; \
	$(MAKE) --no-print-directory compact-own-checks || status=1; \
	$(MAKE) --no-print-directory compact-spare-check || status=1; \
	$(MAKE) --no-print-directory compact-views || status=1; \
	exit $$status

# Releases 1.0 to 1.5 rebuild byte for byte: their routed DEFs against the
# SHA-256 sums of the release records, 1.0 and 1.1 from release 1.1's, the
# grade from release 1.2's (runs grade_first and grade_record), the base
# from release 1.3's (runs spare_4 and spare_record), the change from
# release 1.4's (runs pause_2 and pause_record) and the low-power layout
# from release 1.5's (runs power_12 and power_record)
def-sums: $(FINAL_DEF) $(ECO_FINAL_DEF) $(GRADE_FINAL_DEF) spare-final pause-final power-final
	python3 scripts/check_def_sums.py --record runs/release_1_1.rst --record runs/release_1_2.rst \
	  --record runs/release_1_3.rst --record runs/release_1_4.rst --record runs/release_1_5.rst \
	  --file "release 1.0 routed DEF (base/6_final.def)" $(FINAL_DEF) \
	  --file "ECO final DEF (eco/6_final.def)" $(ECO_FINAL_DEF) \
	  --file "grade routed DEF (grade base/6_final.def)" $(GRADE_FINAL_DEF) \
	  --file "base routed DEF (spare base/6_final.def)" $(SPARE_FINAL_DEF) \
	  --file "change routed DEF (pause/6_final.def)" $(PAUSE_FINAL_DEF) \
	  --file "power routed DEF (power base/6_final.def)" $(POWER_FINAL_DEF)

# The hand-off views against the RTL, the pin script and the final layout
views: $(HANDOFF_DIR)/genk_ae.lef
	python3 scripts/check_views.py --handoff $(HANDOFF_DIR) --rtl rtl/genk_ae.sv --pins flow/pins.tcl \
	  --def $(FINAL_DEF)

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

SIGNOFF_CORES ?=

SIGNOFF_CONFIG ?= signoff/genk_ae.toml

early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) $(if $(SIGNOFF_CORES),-j $(SIGNOFF_CORES)) --early $(PLACED_DEF)

# A build with spare cells names the group report of its insertion step in
# SPARE_GROUPS: the floorplan's utilization then counts the spares from the
# placed layout, and CI checks the groups on it. None by default.
SPARE_GROUPS ?=

# A layout with its own utilization band names its centre (a fraction);
# the specification's 54% by default. A layout may also hold the strips
# south and north of the banks to least heights (um), "SOUTH NORTH".
UTILIZATION_TARGET ?=
STRIPS_LEAST ?=

# The rectangle whose sides stand 2:1, "core" or "die"; the core's by default
RATIO_OF ?=

check-floorplan: $(PLACED_DEF)
	python3 scripts/check_floorplan.py --floorplan $(FLOORPLAN_DEF) --placed $(PLACED_DEF) \
	  --config flow/config.mk --sites $(SLICE_SITES) $(if $(SPARE_GROUPS),--spares $(PLACED_DEF)) \
	  $(if $(UTILIZATION_TARGET),--utilization $(UTILIZATION_TARGET)) $(if $(STRIPS_LEAST),--strips $(STRIPS_LEAST)) \
	  $(if $(RATIO_OF),--ratio-of $(RATIO_OF))

flow-ci: $(PLACED_DEF) check-floorplan
	python3 scripts/check_floorplan.py --ci-report $(REPORTS)/ci_checks.txt \
	  --unmatched "$$($(call unmatched_constraints,$(SYNTH_DIR)/synth.log $(LOGS)/*.log))"
	$(if $(SPARE_GROUPS),python3 scripts/check_spares.py --def $(PLACED_DEF) --groups $(SPARE_GROUPS) --sites $(SLICE_SITES) \
	  --chains $(REPORTS)/scan_chains.txt)

# The placed netlist loses its scan outputs, as the reference does, and
# scan_en is held low in the job.
PROOF_LIBS = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*)) \
             $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib \
             $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x32.lib

equivalence: $(PLACED_V) $(NETLIST)
	rm -rf $(PROOF_DIR)
	mkdir -p $(PROOF_DIR)/in
	$(call reference,$(PROOF_DIR)/in/reference.v,$(abspath $(RTL_FILES)),$(PROOF_LIBS))
	sed -e 's/^\( *\)output \(\[15:0\] \)\?scan_out;/\1wire \2scan_out;/' -e 's/^\( *\)scan_out,$$//' \
	  $(PLACED_V) > $(PROOF_DIR)/in/placed.v
	cp -r $(SYNTH_DIR)/stages $(PROOF_DIR)/in/stages
	sed -e 's|@IN@|in|g' -e 's|@LIBS@|$(subst $(space),$(comma)$(space),$(strip $(PROOF_LIBS)))|' tools/proof.yaml > $(PROOF_DIR)/job.yaml
	$(call prove,$(PROOF_DIR))

$(PLACED_V): $(PLACED_DEF)


# What CI runs on every landing
ci:
	bash scripts/run_ci.sh

versions:
	$(tool_versions)

clean:
	rm -rf $(SYNTH_DIR) $(PNR_DIR) $(PROOF_DIR)

FORCE:
