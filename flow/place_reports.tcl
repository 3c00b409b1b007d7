# ---------------------------------------------------------------------------
# place_reports.tcl : views, timing and checks after placement
# ---------------------------------------------------------------------------

set views   $::env(VIEWS_DIR)
set reports $::env(REPORTS_DIR)
set block   [ord::get_db_block]

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------

write_def $views/placed.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_*} $views/placed.v

# ---------------------------------------------------------------------------
# Timing at the slow corner
# ---------------------------------------------------------------------------

estimate_parasitics -placement

set timing [open $reports/place_timing.txt w]
puts $timing "setup_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $timing "setup_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
puts $timing "hold_wns_ps  [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
close $timing

report_checks -path_delay max -group_path_count 40 -fields {slew cap fanout} \
  -digits 1 > $reports/place_worst_setup.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/place_worst_hold.txt
report_checks -path_delay max -group_path_count 5000 -format end -digits 1 > $reports/place_setup_ends.txt
report_design_area > $reports/place_area.txt

# ---------------------------------------------------------------------------
# CI checks
# ---------------------------------------------------------------------------

set checks [open $reports/ci_checks.txt w]

# unconstrained endpoints: the verbose report states their count ("There is
# 1 unconstrained endpoint." or "There are N unconstrained endpoints.") and
# lists each, indented, below it; with none it is empty. The count is the
# endpoints listed, and only when it equals the stated count and no other
# line stands in the report; any other text is written as "unread", which
# fails the check.
proc count_unconstrained {text} {
  set stated ""
  set listed 0
  set unread 0
  foreach line [split $text "\n"] {
    if {[string trim $line] eq ""} continue
    if {$stated eq "" && $listed == 0 &&
        [regexp {^Warning: There (?:is|are) (\d+) unconstrained endpoints?\.$} $line -> stated]} {
      continue
    }
    if {$stated ne "" && [regexp {^\s+\S+$} $line]} {
      incr listed
      continue
    }
    puts "unconstrained endpoints: unread line: $line"
    incr unread
  }
  if {$unread || ($stated eq "" ? $listed != 0 : $listed != $stated)} {
    puts "unconstrained endpoints: stated [expr {$stated eq "" ? "none" : $stated}], listed $listed, unread lines $unread"
    return unread
  }
  return $listed
}

with_output_to_variable setup_text { check_setup -verbose -unconstrained_endpoints }
set report [open $reports/place_unconstrained.txt w]
puts $report $setup_text
close $report
puts $checks "unconstrained_endpoints [count_unconstrained $setup_text]"

# illegal macros: unplaced, outside the core, overlapping, or off the grid
set core    [$block getCoreArea]
set grid    [[ord::get_db_tech] getManufacturingGrid]
set macros  {}
set illegal 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set bad [expr {[$inst getPlacementStatus] ni {FIXED FIRM LOCKED PLACED}}]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} { set bad 1 }
  if {[$box xMin] % $grid || [$box yMin] % $grid} { set bad 1 }
  foreach other $macros {
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] &&
        [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} { set bad 1 }
  }
  lappend macros $box
  if {$bad} {
    puts "illegal macro [$inst getName]"
    incr illegal
  }
}
puts $checks "illegal_macros $illegal"

# unconnected supplies: every supply pin on its net, and the grid reaching it
set open_supply 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supply
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} result]} {
    puts "check_power_grid $net: $result"
    incr open_supply
  }
}
puts $checks "unconnected_supply $open_supply"
close $checks
