# ---------------------------------------------------------------------------
# handoff.tcl : LEF abstract and one corner's timing view
# ---------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
set corner   $::env(HANDOFF_CORNER)
set out_dir  $::env(HANDOFF_DIR)

# ---------------------------------------------------------------------------
# Libraries of one corner
# ---------------------------------------------------------------------------

# One corner a session, so that no view takes another corner's delays. The
# threshold flavours are those of the layout, LVT unless HANDOFF_VT names more.
set flavours [expr {[info exists ::env(HANDOFF_VT)] ? $::env(HANDOFF_VT) : "LVT"}]
foreach vt $flavours {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_256x32.lib

read_db $::env(HANDOFF_DB)

# ---------------------------------------------------------------------------
# Constraints and parasitics
# ---------------------------------------------------------------------------

# The view's constraints carry no driving cell, which would otherwise count
# into every arc of the model.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------

write_timing_model -library_name genk_ae_$corner $out_dir/genk_ae_$corner.lib

# The port budgets count from the registers' mean clock arrival, which the
# model does not carry, so it is written beside it
set arrivals [open $out_dir/genk_ae_$corner.arrival w]
foreach clock {clk pclk} {
  puts $arrivals [format "%-5s %8.2f" $clock [mean_clock_arrival $clock]]
}
close $arrivals

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/genk_ae.lef
}
