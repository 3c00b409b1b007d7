# ---------------------------------------------------------------------------
# slvt_swap.tcl : threshold swap on the paths that miss, ahead of sizing
# ---------------------------------------------------------------------------
#
# Sourced from the hooks after the tree and after global routing when
# SLVT_SWAP_MARGIN (ps) is set. SLVT cells have the footprints of their LVT
# twins, so a swap moves no cell and no wire. The layout's settings bar SLVT
# from every other repair; the bar is lifted for this one step, in which the
# repair may only change a cell's threshold flavour, and set again after it.
# Writes slvt_swap_STAGE.txt to the reports folder, and the worst setup
# paths before and after the swap as slvt_swap_STAGE_before.rpt and
# slvt_swap_STAGE_after.rpt.

proc slvt_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} { incr count }
  }
  return $count
}

proc slvt_swap {stage} {
  set margin  $::env(SLVT_SWAP_MARGIN)
  set corners [lmap scene [sta::scenes] { $scene name }]
  set slvt    [get_lib_cells -quiet */*_ASAP7_75t_SL]
  if {![llength $slvt]} {
    utl::error FLW 940 "SLVT swap asked for, but no SLVT cells are loaded"
  }
  set report [open $::env(REPORTS_DIR)/slvt_swap_$stage.txt w]
  puts $report "SLVT swap at $stage, aim $margin ps of setup slack"
  foreach corner $corners {
    puts $report [format "before %-6s setup_wns_ps %7.1f  setup_tns_ps %9.1f" $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner]]
  }
  set before [slvt_count]
  report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 \
    > $::env(REPORTS_DIR)/slvt_swap_${stage}_before.rpt

  unset_dont_use $slvt
  repair_timing -setup -sequence vt_swap -setup_margin $margin
  set_dont_use $slvt

  foreach corner $corners {
    puts $report [format "after  %-6s setup_wns_ps %7.1f  setup_tns_ps %9.1f" $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner]]
  }
  set after [slvt_count]
  report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 \
    > $::env(REPORTS_DIR)/slvt_swap_${stage}_after.rpt
  puts $report "slvt_cells_before $before"
  puts $report "slvt_cells_after  $after"
  puts $report "instances [llength [[ord::get_db_block] getInsts]]"
  close $report
}
