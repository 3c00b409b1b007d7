# ---------------------------------------------------------------------------
# route_reports.tcl : timing on the global routes
# ---------------------------------------------------------------------------

set reports $::env(REPORTS_DIR)
set block   [ord::get_db_block]

estimate_parasitics -global_routing

# With a swap margin set, paths that still miss after the flow's repair on
# the global routes get SLVT cells; their footprints and wires stay.
if {[info exists ::env(SLVT_SWAP_MARGIN)] && $::env(SLVT_SWAP_MARGIN) ne ""} {
  source $::env(LAYOUT_DIR)/slvt_swap.tcl
  slvt_swap grt
}

set report [open $reports/grt_timing.txt w]
foreach corner [lmap scene [sta::scenes] { $scene name }] {
  puts $report [format "%-6s setup_wns_ps %7.1f  setup_tns_ps %9.1f  hold_wns_ps %7.1f  hold_tns_ps %9.1f" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
puts $report "instances [llength [$block getInsts]]"
close $report

report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/grt_worst_setup.txt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/grt_worst_hold.txt
report_checks -path_delay max -group_path_count 3000 -format end -digits 1 > $reports/grt_setup_ends.txt
report_clock_skew -digits 1 > $reports/grt_skew.txt
