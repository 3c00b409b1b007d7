# ---------------------------------------------------------------------------
# cts_post.tcl : SRAM clock branch, port budgets, repair after the tree
# ---------------------------------------------------------------------------

set block   [ord::get_db_block]
set reports $::env(REPORTS_DIR)
set corners [lmap scene [sta::scenes] { $scene name }]
set slow    [lindex $corners 0]

# Port budgets count from the mean arrival at the registers once the tree
# stands, so the constraints are read again.
set ::clock_tree_built 1
source $::env(FUNC_SDC_FILE)
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# SRAM clock branch
# ---------------------------------------------------------------------------

# Rise arrival at a pin, midway between early and late, at one corner
proc clock_arrival {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# Nets of the clk tree on its true polarity: the port's net and every net
# behind a buffer of the tree.
set tree_nets [list [[$block findBTerm clk] getNet]]
for {set i 0} {$i < [llength $tree_nets]} {incr i} {
  foreach iterm [[lindex $tree_nets $i] getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend tree_nets [$out getNet] }
    }
  }
}

# Arrival and place where each tree net starts
set starts {}
foreach net $tree_nets {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq ""} {
    set at 0.0
    set box [lindex [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBoxes] 0]
    set place [list [$box xMin] [$box yMin]]
  } else {
    set at [clock_arrival [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] $slow]
    set place [lrange [$driver getAvgXY] 1 2]
  }
  if {$at ne ""} { lappend starts [list $at $net {*}$place] }
}

# Earliest clock arrival at the registers that drive a macro's inputs. Some
# of them sit behind clock gates whose branches run ahead of the tree's
# mean, and the hold into the macro goes by the earliest of them.
proc fanin_arrival {name corner} {
  set inputs {}
  foreach pin [get_pins "$name/*"] {
    if {[get_property $pin direction] eq "input" && [get_property $pin lib_pin_name] ne "clk"} {
      lappend inputs $pin
    }
  }
  set earliest ""
  foreach start [get_fanin -to $inputs -startpoints_only] {
    if {[get_property $start direction] ne "input" || [get_property $start lib_pin_name] ne "CLK"} continue
    set at [clock_arrival $start $corner]
    if {$at ne "" && ($earliest eq "" || $at < $earliest)} { set earliest $at }
  }
  return $earliest
}

# The macros need 50 ps of input hold at every corner. Each hangs on its own
# buffer, fed from the tree net that brings its clock pin closest to 70 ps
# before the earliest register that drives its inputs, at the slow corner.
# The fast corner's tree is about 0.6 times as long, so about 40 ps remain
# there, which with a register's clock to output covers most of the hold
# without a delay cell. Read data leaves 218 ps after the macro's clock, so
# the capturing registers keep their hold. The nets tried
# are the six nearest the macro among those that start 15 to 80 ps before
# that aim, since a far net costs more wire delay than a buffer.
set offset   70.0
set buffer   [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set branches {}

# A macro behind its own clock gate keeps the gate as branch driver, sized
# for the clock pin's load and moved to the pin, in place of the buffer.
if {[dict size $::sram_clock_gates]} {
  set buffer [[ord::get_db] findMaster $::env(SRAM_CLOCK_GATE_CELL)]
  if {$buffer eq "NULL"} {
    utl::error FLW 933 "no cell $::env(SRAM_CLOCK_GATE_CELL)"
  }
}
set branch_input [expr {[dict size $::sram_clock_gates] ? "CLK" : "A"}]

foreach name $::sram_clock_pins {
  set inst  [$block findInst $name]
  set pin   [$inst findITerm clk]
  set plain [string map {\\ {} [ _ ] {} . _} $name]
  set drivers [fanin_arrival $name $slow]
  if {$drivers eq ""} {
    utl::error FLW 931 "no registers drive the inputs of $name"
  }
  set target [expr {$drivers - $offset}]

  if {[dict exists $::sram_clock_gates $name]} {
    set cell [$block findInst [dict get $::sram_clock_gates $name]]
    $cell swapMaster $buffer
  } else {
    set branch_net [odb::dbNet_create $block "sram_clock_$plain"]
    $branch_net setSigType CLOCK
    $pin connect $branch_net
    set cell [odb::dbInst_create $block $buffer "sram_clock_buffer_$plain"]
    [$cell findITerm Y] connect $branch_net
  }
  lassign [$pin getAvgXY] found pin_x pin_y
  set core [$block getCoreArea]
  set x [expr {min(max($pin_x, [$core xMin]), [$core xMax] - [$buffer getWidth])}]
  set y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - [$buffer getHeight])}]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED

  set near {}
  foreach start $starts {
    lassign $start at net net_x net_y
    if {$at < $target - 80.0 || $at > $target - 15.0} continue
    lappend near [list [expr {abs($net_x - $pin_x) + abs($net_y - $pin_y)}] $net]
  }
  if {![llength $near]} {
    set near [lmap start $starts { list [expr {abs([lindex $start 0] + 30.0 - $target)}] [lindex $start 1] }]
  }

  set best ""
  foreach candidate [lrange [lsort -real -index 0 $near] 0 5] {
    set net [lindex $candidate 1]
    [$cell findITerm $branch_input] connect $net
    estimate_parasitics -placement
    set at [clock_arrival [get_pins "$name/clk"] $slow]
    set miss [expr {abs($at - $target)}]
    if {$best eq "" || $miss < [lindex $best 0]} { set best [list $miss $net] }
    [$cell findITerm $branch_input] disconnect
  }
  [$cell findITerm $branch_input] connect [lindex $best 1]
  lappend branches [list $name [[lindex $best 1] getName] [$cell getName]]
}
global_connect
estimate_parasitics -placement

set report [open $reports/cts_sram_clock.txt w]
foreach corner $corners {
  puts $report [format "%-6s register mean arrival %7.1f ps" $corner [mean_clock_arrival clk $corner]]
}
puts $report "macro clock ahead of the register mean and of the earliest register that drives its inputs (ps)"
foreach branch $branches {
  lassign $branch name net
  set line [format "%-38s from %-22s" [string map {\\ {}} $name] $net]
  foreach corner $corners {
    set at [clock_arrival [get_pins "$name/clk"] $corner]
    append line [format "  %s %5.1f %5.1f" $corner [expr {[mean_clock_arrival clk $corner] - $at}] \
      [expr {[fanin_arrival $name $corner] - $at}]]
  }
  puts $report $line
}

# Slew at each macro clock pin, whose tables end at 227 ps
puts $report "macro clock pin slew, rise and fall, greatest (ps), and branch driver"
foreach branch $branches {
  lassign $branch name net driver
  set line [format "%-38s %-16s" [string map {\\ {}} $name] [[[$block findInst $driver] getMaster] getName]]
  foreach corner $corners {
    with_output_to_variable text { report_slews -scenes $corner -digits 1 [get_pins "$name/clk"] }
    set worst ""
    foreach value [regexp -all -inline {[0-9]+\.[0-9]} $text] {
      if {$worst eq "" || $value > $worst} { set worst $value }
    }
    append line [format "  %s %5s" $corner $worst]
  }
  puts $report $line
}
close $report

# ---------------------------------------------------------------------------
# Scan order by clock leaf
# ---------------------------------------------------------------------------

source $::env(LAYOUT_DIR)/scan_restitch.tcl

# ---------------------------------------------------------------------------
# Repair and legalisation
# ---------------------------------------------------------------------------

# With a swap margin set, failing paths get SLVT cells before any sizing.
if {[info exists ::env(SLVT_SWAP_MARGIN)] && $::env(SLVT_SWAP_MARGIN) ne ""} {
  source $::env(LAYOUT_DIR)/slvt_swap.tcl
  slvt_swap cts
}

# A build that sets a slew margin for the scan enable buffers its cone now,
# with the macros' clock gates at their pins, ahead of the repair
# (scan_enable.tcl gives the reasons).
if {[info exists ::env(SCAN_ENABLE_SLEW_MARGIN)] && $::env(SCAN_ENABLE_SLEW_MARGIN) ne ""} {
  source $::env(LAYOUT_DIR)/scan_enable.tcl
  scan_enable_build $::env(SCAN_ENABLE_SLEW_MARGIN) \
    [expr {[info exists ::env(SCAN_ENABLE_MAX_WIRE)] ? $::env(SCAN_ENABLE_MAX_WIRE) : ""}]
}

set before [llength [$block getInsts]]
repair_timing_helper

# With a recovery share set, cells on paths with setup slack beyond the
# margin are sized down or taken back to LVT for power, and hold is
# repaired again on the smaller cells.
if {[info exists ::env(POWER_RECOVER_PERCENT)] && $::env(POWER_RECOVER_PERCENT) ne ""} {
  estimate_parasitics -placement
  repair_timing -recover_power $::env(POWER_RECOVER_PERCENT) -setup_margin $::env(POWER_RECOVER_MARGIN)
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
}

# A build may give chosen input ports a hold aim of their own
# (hold_inputs.tcl gives the reasons).
if {[info exists ::env(HOLD_INPUT_MARGIN)] && $::env(HOLD_INPUT_MARGIN) ne ""} {
  source $::env(LAYOUT_DIR)/hold_inputs.tcl
  hold_inputs_size $::env(HOLD_INPUT_MARGIN) $::env(HOLD_INPUT_PORTS) $::env(SETUP_SLACK_MARGIN)
}

detailed_placement
check_placement -verbose
estimate_parasitics -placement

set report [open $reports/cts_timing.txt w]
foreach corner $corners {
  puts $report [format "%-6s setup_wns_ps %7.1f  setup_tns_ps %9.1f  hold_wns_ps %7.1f  hold_tns_ps %9.1f" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
puts $report "cells_added_by_repair [expr {[llength [$block getInsts]] - $before}]"
close $report

report_clock_skew -digits 1 > $reports/cts_skew.txt
report_clock_latency -digits 1 >> $reports/cts_skew.txt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/cts_worst_setup.txt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/cts_worst_hold.txt
