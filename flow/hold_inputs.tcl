# ---------------------------------------------------------------------------
# hold_inputs.tcl : a hold aim of their own for chosen input ports
# ---------------------------------------------------------------------------
#
# The pass-through inputs run from the west edge over the memory region on
# M6 to one port buffer and on to the stage-1 registers, which take their
# clock about 25 ps after the registers' mean arrival, from which the port
# budgets count; the scan inputs run from the north edge to the chains'
# first flops. These paths bind hold at FF. The estimates read the long
# wires slower than the routed layout's extraction does, and the buffers
# with them (a one-x delay cell: 50 ps after the tree, 41 ps on the global
# routes, 33 ps on the routed layout, run compact_7), so the routed layout
# reads these paths about 20 ps below the estimate after the tree. The
# flow's aim of 15 ps for every path left them at 3 to 11 ps in sign-off,
# and once at -2.6 ps (runs compact_1 to compact_5). An aim of 22 ps for
# every path cost 7,022 cells after the tree, against 2,088, most on the
# scan chains' short links (run compact_6); a hold repair held to these
# nets alone added 2 cells at 30 ps (run compact_7); and the later repairs,
# sizing for area on their own estimates, took 166 of 197 slower steps back
# (run compact_9).
#
# The layout settings name the ports in HOLD_INPUT_PORTS (glob patterns)
# and their aim in HOLD_INPUT_MARGIN (ps). Two hooks use this file:
#
# - After global placement (scan_stitch.tcl), hold_inputs_place moves each
#   chosen port's buffer beside the first register that it feeds, so that
#   the long wire from the pin is the port's own and the buffer drives only
#   the short one to the register; legalization moves it to the nearest
#   free site. Global placement had left some on the way, beside a channel
#   50 um short of the register (pt_in_data[119]'s at x 66, y 4 in run
#   compact_10), where the estimates read the buffer's long wire 33 ps
#   slower than the routed layout.
# - After the tree's repair (cts_post.tcl), ahead of legalization,
#   hold_inputs_size gives each chosen port's buffer the next slower cell
#   of BUFx8, BUFx6f, BUFx5, BUFx4f, BUFx4, BUFx3, BUFx2, HB1xp67, HB2xp67,
#   HB3xp67 and HB4xp67 (same pins) until the hold slack of every register
#   that it feeds reaches the aim at the loaded corners, while their setup
#   slack stays above the flow's setup margin, and then holds the buffers
#   dont_touch. No cell is added, so the wires and their power stay.

proc hold_inputs_buffers {patterns} {
  set block [ord::get_db_block]
  set found {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
    set name [$bterm getName]
    set match 0
    foreach pattern $patterns { if {[string match $pattern $name]} { set match 1 } }
    if {!$match} continue
    foreach iterm [[$bterm getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^(BUFx(8|6f|5|4f|4|3|2)|HB[1-4]xp67)_} [[$inst getMaster] getName]]} continue
      set loads {}
      foreach out [$inst getITerms] {
        if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
        foreach load [[$out getNet] getITerms] {
          if {[$load isInputSignal]} {
            lappend loads "[[$load getInst] getName]/[[$load getMTerm] getName]"
          }
        }
      }
      lappend found [list $name $inst $loads]
    }
  }
  return $found
}

# Each chosen port's buffer one site west of the first register that it
# feeds, in the same row
proc hold_inputs_place {patterns} {
  set block [ord::get_db_block]
  set moved 0
  set alone 0
  foreach entry [hold_inputs_buffers $patterns] {
    lassign $entry port inst loads
    set register ""
    foreach load $loads {
      set cell [$block findInst [lindex [split $load /] 0]]
      if {$cell ne "NULL" && [[$cell getMaster] isSequential]} { set register $cell; break }
    }
    if {$register eq ""} { incr alone; continue }
    lassign [$register getLocation] x y
    set x [expr {$x - [[$inst getMaster] getWidth] - [[lindex [$block getRows] 0] getSpacing]}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr moved
  }
  utl::info FLW 977 "hold inputs: $moved port buffers moved beside their registers, $alone without a register load"
}

proc hold_inputs_slack {loads kind} {
  set worst 1e9
  foreach load $loads {
    set slack [get_property [get_pins $load] $kind]
    if {$slack ne "" && $slack < $worst} { set worst $slack }
  }
  return $worst
}

proc hold_inputs_size {margin patterns setup_margin} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set ports 0
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[$bterm getIoType] eq "INPUT" && [string match $pattern [$bterm getName]]} { incr ports; break }
    }
  }
  set steps {BUFx8 BUFx6f BUFx5 BUFx4f BUFx4 BUFx3 BUFx2 HB1xp67 HB2xp67 HB3xp67 HB4xp67}
  set buffers [hold_inputs_buffers $patterns]
  if {![llength $buffers]} {
    utl::error FLW 975 "hold inputs: no buffer or delay cell behind an input port matching $patterns"
  }
  estimate_parasitics -placement
  set swapped 0
  set short 0
  foreach entry $buffers {
    lassign $entry port inst loads
    while {[hold_inputs_slack $loads slack_min] < $margin} {
      set master [[$inst getMaster] getName]
      regexp {^([A-Za-z0-9]+)(_.*)$} $master -> kind flavour
      set step [lsearch -exact $steps $kind]
      set slower [expr {$step + 1 < [llength $steps] ? [$db findMaster "[lindex $steps [expr {$step + 1}]]$flavour"] : "NULL"}]
      if {$slower eq "NULL"} { incr short; break }
      $inst swapMaster $slower
      if {[hold_inputs_slack $loads slack_max] < $setup_margin} {
        $inst swapMaster [$db findMaster $master]
        incr short
        break
      }
      incr swapped
    }
  }
  # held from the later repairs, which size for area on their estimates
  foreach entry $buffers { [lindex $entry 1] setDoNotTouch 1 }
  estimate_parasitics -placement
  set worst 1e9
  foreach entry $buffers {
    set worst [expr {min($worst, [hold_inputs_slack [lindex $entry 2] slack_min])}]
  }
  utl::info FLW 976 [format "hold inputs: %d ports, %d port buffers, %d steps slower, %d short of the %s ps aim; worst hold %.1f ps" \
    $ports [llength $buffers] $swapped $short $margin $worst]
}
