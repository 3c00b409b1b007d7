# ---------------------------------------------------------------------------
# scan_enable.tcl : the scan enable's buffer tree, with a slew aim of its own
# ---------------------------------------------------------------------------
#
# scan_en reaches about 9,000 pins: the scan enable of every scan flop and
# spare flop and the test enable of every clock gate. The flow's repair
# buffers it like any net, to the library's 320 ps at the slow corner on
# placement estimates, and the routed layout then read up to 355 ps on a
# few of its pins in three of twelve layouts of release 1.5.
#
# The clock tree's closing hook (cts_post.tcl) sources this when the layout
# settings set SCAN_ENABLE_SLEW_MARGIN (percent), and SCAN_ENABLE_MAX_WIRE
# (um) where set: after the macros' clock gates have moved to their macros'
# pins, whose test enables the cone also reaches, and ahead of the repair
# after the tree. Every net but those of the scan enable's cone is held
# dont_touch, the repair runs with that slew margin and wire bound, so that
# it buffers the cone alone to the aim, and the nets are released again.
# The cone's nets and buffers are then held dont_touch for the rest of the
# flow: the timing repairs after the tree otherwise remove, downsize and
# rebuffer its cells (in the first compact layout, the worst slew on the
# cone rose from 142 ps at placement to 220 ps after the tree and 298 ps on
# the routed layout). Built after global placement instead, the cone held a
# macro gate's test enable on a long wire once the gate had moved (run
# compact_3: 564 ps). With scan_en held at 0 by the functional constraints
# the repair reads no slew on the cone, so the case analysis is lifted for
# it: without that, the cone kept inverters of one unit driving 33 pins and
# delay cells (run compact_4: 522 ps).

# scan_enable_report writes the worst slew on the cone's pins at the loaded
# corner, with the scan enable's case analysis lifted (a constant pin
# otherwise reads no slew); flow/scan_enable_report.tcl calls it in a
# session of its own, which ends after it.

# Nets from the scan_en port through buffers, inverters and delay cells,
# and the pins that they end on
proc scan_enable_cone {} {
  set block [ord::get_db_block]
  set port [$block findBTerm scan_en]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    utl::error FLW 970 "scan enable: no net on the port scan_en"
  }
  set nets {}
  set loads {}
  set waiting [list [$port getNet]]
  while {[llength $waiting]} {
    set net [lindex $waiting 0]
    set waiting [lrange $waiting 1 end]
    if {[dict exists $nets [$net getName]]} continue
    dict set nets [$net getName] $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|HB)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend waiting [$out getNet] }
        }
      } else {
        lappend loads "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return [list $nets $loads]
}

proc scan_enable_build {margin {max_wire ""}} {
  set block [ord::get_db_block]
  lassign [scan_enable_cone] nets loads
  set held {}
  foreach net [$block getNets] {
    if {[dict exists $nets [$net getName]] || [$net isDoNotTouch] || [$net isSpecial]} continue
    $net setDoNotTouch 1
    lappend held $net
  }
  set before [llength [$block getInsts]]
  # The functional constraints hold scan_en at 0, and a constant net reads
  # no slew, so the repair would see nothing to do: the case analysis is
  # lifted for the repair and put back after it.
  unset_case_analysis [get_ports scan_en]
  estimate_parasitics -placement
  if {$max_wire ne ""} {
    repair_design -slew_margin $margin -max_wire_length $max_wire
  } else {
    repair_design -slew_margin $margin
  }
  set_case_analysis 0 [get_ports scan_en]
  foreach net $held { $net setDoNotTouch 0 }
  lassign [scan_enable_cone] nets loads
  set buffers 0
  dict for {name net} $nets {
    $net setDoNotTouch 1
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} {
      [$driver getInst] setDoNotTouch 1
      incr buffers
    }
  }
  utl::info FLW 972 "scan enable: $buffers buffers and [dict size $nets] nets of the cone held dont_touch"
  utl::info FLW 971 [format "scan enable: %d cells added at a slew margin of %s%%, wires of at most %s um; %d nets, %d load pins" \
    [expr {[llength [$block getInsts]] - $before}] $margin [expr {$max_wire ne "" ? $max_wire : "any"}] \
    [dict size $nets] [llength $loads]]
}

# Worst slew (ps) on the cone's pins, loads and buffer inputs alike, to a
# report
proc scan_enable_report {path stage corner} {
  lassign [scan_enable_cone] nets loads
  unset_case_analysis [get_ports scan_en]
  set worst 0.0
  set where ""
  set count 0
  dict for {name net} $nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set slew [get_property $pin slew_max]
      incr count
      if {$slew > $worst} { set worst $slew; set where [get_full_name $pin] }
    }
  }
  set report [open $path w]
  puts $report "scan enable at $stage: [dict size $nets] nets, [llength $loads] load pins, $count input pins read"
  puts $report [format "%-6s worst_slew_ps %7.1f  at %s  (limit 320.0)" $corner $worst $where]
  close $report
}
