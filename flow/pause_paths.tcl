# ---------------------------------------------------------------------------
# pause_paths.tcl : worst paths through the pause logic's pins
# ---------------------------------------------------------------------------

# One corner a session, as in the other timing sessions
set corner $::env(PATHS_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(PATHS_DB)
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(PATHS_SPEF)

# Groups of pins: the schedule and flag flops' outputs, which feed the
# capture unit through the change, the read-data register's bit 1 input, and
# the outputs of the spares that the change uses (absent on the base)
set groups [dict create]
dict set groups schedule [get_pins {u_regs.schedule_q*/QN}]
dict set groups flags    [get_pins {u_regs.u_saturated.flags_q*/QN}]
dict set groups rdata_1  [get_pins {u_regs.rdata_q[1]$_DFF_P_/D}]
set used {}
set list [open $::env(PATHS_USED)]
foreach name [split [string trim [read $list]] "\n"] {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 995 "Used spare $name is not in the layout."
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      if {[llength [$net getITerms]] > 1} {
        lappend used [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
}
close $list
if {[llength $used]} {
  dict set groups spares $used
}

set report [open $::env(PATHS_REPORT) w]
puts $report [format "%-6s %-9s %-5s %9s  %-40s %s" corner through check slack_ps startpoint endpoint]
dict for {name pins} $groups {
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -through $pins -path_delay $delay -group_path_count 1]
    if {![llength $paths]} {
      utl::error FLW 996 "No $check path through the $name pins."
    }
    set path [lindex $paths 0]
    puts $report [format "%-6s %-9s %-5s %9.1f  %-40s %s" $corner $name $check \
      [get_property $path slack] [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }
}
close $report
