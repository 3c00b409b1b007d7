# ---------------------------------------------------------------------------
# synth_eco.tcl : gatesyn synthesis of the release 1.1 copy
# ---------------------------------------------------------------------------
#
# Run as: gatesyn tools/synth_eco.tcl OUT_DIR SDC RTL_FILES..
#
# The release script with the modules of the change kept apart, so that the
# ECO can add their gates to the released layout as they stand.

set_keep_hierarchy ae_saturated ae_clamp_event

source [file join [file dirname [info script]] synth.tcl]

write_netlist $out_dir/genk_ae_modules.v
