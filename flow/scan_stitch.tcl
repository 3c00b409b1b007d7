# ---------------------------------------------------------------------------
# scan_stitch.tcl : scan chains stitched by location
# ---------------------------------------------------------------------------

# Chains never mix clocks, so the flops of the bus clock get chains of their
# own, in proportion to their count, on the last scan ports (one chain,
# scan_in[15] to scan_out[15], at the present size). Each chain covers a
# vertical strip of the die: down its west half from the north edge, where
# the scan ports are, and back up its east half. SDFHx1 has QN only, so every stage inverts the
# shifted data; the patterns allow for that. No chain ends on the first
# stage of a synchroniser.

set block  [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
set bus_clock_port $::env(SCAN_BUS_CLOCK)

source $::env(LAYOUT_DIR)/scan_clock.tcl

# A build with spare cells creates their groups first, so that the spare
# flops are among the scan flops collected below.
if {[info exists ::env(SPARE_GROUPS_TCL)] && $::env(SPARE_GROUPS_TCL) ne ""} {
  source $::env(SPARE_GROUPS_TCL)
}

# A buffer between a scan port and the chain, next to the port, as every
# other port has one from the flow's port buffering.
proc buffer_port {block name} {
  set bterm  [$block findBTerm $name]
  set outer  [$bterm getNet]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set plain  [string map {[ _ ] {}} $name]
  set buffer [odb::dbInst_create $block $master "scan_port_buffer_$plain"]
  set inner  [odb::dbNet_create $block "scan_port_net_$plain"]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$outer getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $outer
    [$buffer findITerm Y] connect $inner
  } else {
    $bterm disconnect
    $bterm connect $inner
    [$buffer findITerm A] connect $outer
    [$buffer findITerm Y] connect $inner
  }

  set core [$block getCoreArea]
  set pin  [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

# ---------------------------------------------------------------------------
# Scan flops by clock
# ---------------------------------------------------------------------------

set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {$root eq ""} {
    utl::error FLW 920 "scan flop [$inst getName] has no traceable clock"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $root [list $x $y $inst]
}

set total 0
dict for {root flops} $domains { incr total [llength $flops] }
set bus_count [expr {[dict exists $domains $bus_clock_port] ? [llength [dict get $domains $bus_clock_port]] : 0}]
set bus_chains [expr {$bus_count ? max(1, int(round($chains * $bus_count / double($total)))) : 0}]

# core chains first, so the bus clock's chains take the last scan ports
set plan {}
dict for {root flops} $domains {
  if {$root ne $bus_clock_port} {
    if {[dict size $domains] != 1 + ($bus_count > 0)} {
      utl::error FLW 921 "scan flops on unexpected clock $root"
    }
    lappend plan $root [expr {$chains - $bus_chains}]
  }
}
if {$bus_chains} {
  lappend plan $bus_clock_port $bus_chains
}

# ---------------------------------------------------------------------------
# Order and stitch
# ---------------------------------------------------------------------------

set chain 0
set spare_chains {}
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
foreach {root count} $plan {
  set flops [lsort -integer -index 0 [dict get $domains $root]]
  set size  [expr {int(ceil([llength $flops] / double($count)))}]
  for {set k 0} {$k < $count} {incr k} {
    set strip [lrange $flops [expr {$k * $size}] [expr {($k + 1) * $size - 1}]]
    set half  [expr {[llength $strip] / 2}]
    set down  [lsort -integer -decreasing -index 1 [lrange $strip 0 [expr {$half - 1}]]]
    set up    [lsort -integer -increasing -index 1 [lrange $strip $half end]]
    set order [lmap flop [concat $down $up] { lindex $flop 2 }]

    # keep the chain's last stage off a synchroniser's first flop
    set last [lindex $order end]
    if {[string match *stage1_q* [$last getName]] && ![string match u_passthru.* [$last getName]] && [llength $order] > 1} {
      set order [lreplace $order end-1 end $last [lindex $order end-1]]
    }

    set previous [port_net $block "scan_in\[$chain\]"]
    foreach inst $order {
      if {[string match spare_* [$inst getName]]} { lappend spare_chains $chain }
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
        [$inst findITerm QN] connect $previous
      }
    }

    # the RTL ties each scan output low; the chain's last QN takes over
    set out [$block findBTerm "scan_out\[$chain\]"]
    set old [$out getNet]
    $out disconnect
    $out connect $previous
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
      foreach iterm [$old getITerms] {
        set driver [$iterm getInst]
        if {[string match TIE* [[$driver getMaster] getName]]} { odb::dbInst_destroy $driver }
      }
      if {[llength [$old getITerms]] == 0} { odb::dbNet_destroy $old }
    }

    buffer_port $block "scan_in\[$chain\]"
    buffer_port $block "scan_out\[$chain\]"

    puts $report [format "chain %2d  %-5s %5d flops  %s .. %s" $chain $root [llength $order] \
      [[lindex $order 0] getName] [[lindex $order end] getName]]
    incr chain
  }
}
# the spare flops of a build with spare groups, counted in the chains above
if {[llength $spare_chains]} {
  puts $report [format "spare flops %d on chains %s" [llength $spare_chains] [join [lsort -integer -unique $spare_chains] ,]]
}
close $report

# the tie that held SI low until now drives nothing
set tie [$block findInst scan_tie_low]
if {$tie ne "NULL"} {
  set tie_net [$block findNet scan_tie_low_net]
  if {[llength [$tie_net getITerms]] <= 1} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
}

# supply pins of the new port buffers
global_connect

# ---------------------------------------------------------------------------
# Port buffers
# ---------------------------------------------------------------------------

# Every buffer that drives an output port is a BUFx2 and keeps that size.
# Timing-driven placement and repair would otherwise size it down to the
# delay cell HB1xp67, whose weak output would drive the chip's wires. Input
# ports keep the delay cell that port buffering gives them: their budgets
# allow a minimum delay of zero, so they need that delay for hold anyway.
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set kept 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
  foreach iterm [[$bterm getNet] getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] && ![string match HB* $master]} continue
    if {$master ne [$port_buffer getName]} { $inst swapMaster $port_buffer }
    $inst setDoNotTouch 1
    incr kept
  }
}
utl::info FLW 923 "$kept output port buffers kept at BUFx2"

utl::info FLW 922 "scan: $total flops in $chain chains"

# A build that gives chosen input ports a hold aim of their own places
# their buffers beside their registers now (hold_inputs.tcl).
if {[info exists ::env(HOLD_INPUT_PORTS)] && $::env(HOLD_INPUT_PORTS) ne ""} {
  source $::env(LAYOUT_DIR)/hold_inputs.tcl
  hold_inputs_place $::env(HOLD_INPUT_PORTS)
}
