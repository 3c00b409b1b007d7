# ---------------------------------------------------------------------------
# eco.mk : release 1.1 sources and ECO on the release 1.0 layout
# ---------------------------------------------------------------------------

ECO_DIR     = build/eco
ECO_SRC     = $(ECO_DIR)/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_RTL     = $(sort $(addprefix $(ECO_SRC)/,$(RTL_FILES) $(shell sed -n 's|^+++ b/\(rtl/.*\.sv\)$$|\1|p' $(ECO_PATCHES))))

.PHONY: eco-src eco-cases eco-synth eco-edits

# ---------------------------------------------------------------------------
# Patched copy of the RTL and testbench
# ---------------------------------------------------------------------------

eco-src: $(ECO_SRC)/applied

$(ECO_DIR)/src.sha: FORCE
	$(call content_stamp,$(RTL_FILES) $(shell find tb -type f | sort) $(ECO_PATCHES) eco/eco.mk,)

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
