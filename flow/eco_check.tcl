# ---------------------------------------------------------------------------
# eco_check.tcl : timing, antennas and routing faults of a layout
# ---------------------------------------------------------------------------

# One corner a session, so that no clock latency mixes the corners
set corner $::env(ECO_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ECO_CHECK_DB)

# The project's constraints, not the flow's written copy, whose driving
# cells name the slow library. Port budgets follow the built tree.
set ::clock_tree_built 1
read_sdc $::env(ECO_CHECK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(ECO_CHECK_SPEF)

# ---------------------------------------------------------------------------
# Timing
# ---------------------------------------------------------------------------

puts "Corner $corner"
report_wns -digits 1
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set report [open $::env(ECO_CHECK_REPORT) w]
puts $report [format "%-6s setup_worst_ps %7.1f  setup_tns_ps %9.1f  hold_worst_ps %7.1f  hold_tns_ps %9.1f" \
  $corner [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]

# Paths through the outputs of the ECO's cells, for the timing triage
if {[info exists ::env(ECO_CHECK_CELLS)]} {
  set list [open $::env(ECO_CHECK_CELLS)]
  set pins {}
  foreach name [split [string trim [read $list]] "\n"] {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 991 "ECO cell $name is not in the layout."
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend pins [get_pins -of_objects [get_cells [$inst getName]] -filter "name == [[$iterm getMTerm] getName]"]
      }
    }
  }
  close $list
  foreach {check delay} {setup max hold min} {
    report_checks -through $pins -path_delay $delay -group_path_count 20 -endpoint_path_count 1 \
      -fields {slew cap input_pins nets} -digits 1 > $::env(ECO_CHECK_PATHS).$check.rpt
  }
}

# ---------------------------------------------------------------------------
# Antennas and routing faults
# ---------------------------------------------------------------------------

# The router's fault report is empty when there is none; each fault is a
# "violation type:" line with its "srcs:" and "bbox =" lines below it. Any
# other line stops the step, since the count could not be read.
proc count_faults {file} {
  set report [open $file]
  set faults 0
  foreach line [split [read $report] "\n"] {
    if {[regexp {^violation type: } $line]} {
      incr faults
    } elseif {[string trim $line] ne "" && ![regexp {^\s+(srcs:|bbox = )} $line]} {
      close $report
      utl::error FLW 989 "Unread line in $file: $line"
    }
  }
  close $report
  return $faults
}

# Needed once, so only where a report is named
if {[info exists ::env(ECO_CHECK_DRC)]} {
  set antennas [check_antennas -report_file $::env(ECO_CHECK_DRC).antennas]
  detailed_route -check_only -output_drc $::env(ECO_CHECK_DRC)
  set faults [count_faults $::env(ECO_CHECK_DRC)]
  puts $report "antenna_violations $antennas"
  puts $report "routing_violations $faults"
}
close $report

if {[info exists faults] && ($antennas || $faults)} {
  utl::error FLW 990 "$faults routing and $antennas antenna violations."
}
