# ---------------------------------------------------------------------------
# eco.mk : how the ECO's own steps are run
# ---------------------------------------------------------------------------

# $(call synthesize_eco,OUT_DIR,SDC,RTL_FILES)
synthesize_eco = $(GATESYN) --run-record $(1)/run.json $(TOOLS_DIR)/synth_eco.tcl $(1) $(2) $(3) > $(1)/synth.log 2>&1
