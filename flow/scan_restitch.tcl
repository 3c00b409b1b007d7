# ---------------------------------------------------------------------------
# scan_restitch.tcl : scan chains reordered by clock leaf
# ---------------------------------------------------------------------------

# Stitching by place after global placement puts stage and next stage on
# different leaves of the tree, whose skew and derates need a hold buffer on
# most links. Once the tree stands, each domain's flops are ordered leaf by
# leaf in the tree's own depth-first order, so that consecutive stages share
# a leaf, and a leaf change mostly goes to a sibling leaf with little of the
# tree apart. Chains keep their ports, count and length, and the bus clock's
# flops keep their own chain.

set block   [ord::get_db_block]
set reports $::env(REPORTS_DIR)
set chains  $::env(SCAN_CHAINS)
set margin  [expr {$::env(HOLD_SLACK_MARGIN) + 0.0}]

source $::env(LAYOUT_DIR)/scan_clock.tcl

# Driver instance of a net, or "" for a port
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

proc is_scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

# ---------------------------------------------------------------------------
# Chains as stitched after placement
# ---------------------------------------------------------------------------

# Each chain is followed from its input port buffer, through SI and QN,
# to its output port buffer. Placement's repair may have put buffers or
# delay cells on a link, and those are followed too.
proc next_stage {net out_buffer} {
  set nets [list $net]
  for {set i 0} {$i < [llength $nets] && $i < 64} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI" && [is_scan_flop $inst]} { return $inst }
      if {$inst eq $out_buffer} { return done }
      if {[$iterm isInputSignal] && [string match {[BH][UB]*} [[$inst getMaster] getName]]} {
        lappend ::link_buffers $inst
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return ""
}

set ::link_buffers {}
set stitched {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set in_buffer  [$block findInst "scan_port_buffer_scan_in_$chain"]
  set out_buffer [$block findInst "scan_port_buffer_scan_out_$chain"]
  if {$in_buffer eq "NULL" || $out_buffer eq "NULL"} {
    utl::error FLW 940 "scan chain $chain has no port buffers"
  }
  set net   [[$in_buffer findITerm Y] getNet]
  set flops {}
  while {1} {
    set next [next_stage $net $out_buffer]
    if {$next eq "done"} break
    if {$next eq "" || [llength $flops] > 100000} {
      utl::error FLW 941 "scan chain $chain breaks after [llength $flops] stages"
    }
    lappend flops $next
    set net [[$next findITerm QN] getNet]
  }
  lappend stitched [list $chain $flops]
}

# ---------------------------------------------------------------------------
# Link slack
# ---------------------------------------------------------------------------

# Hold slack at every SI, worst over the corners, by whether the stage that
# drives it sits on the same clock leaf net
proc link_report {block title margin file} {
  set same  {}
  set cross {}
  foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} continue
    set driver [net_driver [[$inst findITerm SI] getNet]]
    if {$driver eq "" || ![is_scan_flop $driver]} continue
    set slack [get_property [get_pins "[$inst getName]/SI"] slack_min]
    if {[[$driver findITerm CLK] getNet] eq [[$inst findITerm CLK] getNet]} {
      lappend same $slack
    } else {
      lappend cross $slack
    }
  }
  puts $file $title
  puts $file [format "  %-12s %6s %9s %9s %9s %9s %11s" links count worst "10%" median best "under $margin"]
  foreach {name values} [list "same leaf" $same "cross leaf" $cross] {
    set count [llength $values]
    if {!$count} {
      puts $file [format "  %-12s %6d" $name 0]
      continue
    }
    set sorted [lsort -real $values]
    set under 0
    foreach value $sorted { if {$value < $margin} { incr under } }
    puts $file [format "  %-12s %6d %9.1f %9.1f %9.1f %9.1f %11d" $name $count [lindex $sorted 0] \
      [lindex $sorted [expr {$count / 10}]] [lindex $sorted [expr {$count / 2}]] [lindex $sorted end] $under]
  }
}

set report [open $reports/cts_scan_links.txt w]
link_report $block "links as stitched after placement (ps, hold, before repair)" $margin $report

# ---------------------------------------------------------------------------
# Order by leaf
# ---------------------------------------------------------------------------

# Flops by domain: chains that share a clock with their neighbours are
# pooled, and the bus clock's chain stays alone.
proc chain_clock {flops} {
  return [[[lindex $flops 0] findITerm CLK] getNet]
}

# Nearest-neighbour tour of one leaf's flops from a start point
proc leaf_tour {flops x y} {
  set tour {}
  while {[llength $flops]} {
    set best 0
    set best_distance ""
    for {set i 0} {$i < [llength $flops]} {incr i} {
      lassign [lindex $flops $i] fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $i
        set best_distance $distance
      }
    }
    lassign [lindex $flops $best] x y inst
    lappend tour $inst
    set flops [lreplace $flops $best $best]
  }
  return $tour
}

# Leaf nets of a clock tree in depth-first order, through its buffers and
# clock gates, so that consecutive leaves share as much of the tree as they
# can. Branches are taken from west to east.
proc tree_leaves {net} {
  set children {}
  set sinks    0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[is_scan_flop $inst]} {
      incr sinks
    } elseif {[string match ICG* $master]} {
      lappend children [list {*}[$inst getLocation] [[$inst findITerm GCLK] getNet]]
    } elseif {[string match BUF* $master] || [string match INV* $master] || [string match CKINV* $master]} {
      lappend children [list {*}[$inst getLocation] [[$inst findITerm Y] getNet]]
    }
  }
  set leaves [expr {$sinks ? [list $net] : {}}]
  foreach child [lsort -integer -index 0 [lsort -integer -index 1 $children]] {
    if {[lindex $child 2] ne "NULL"} {
      lappend leaves {*}[tree_leaves [lindex $child 2]]
    }
  }
  return $leaves
}

# A domain's flops, leaf by leaf in the tree's order
proc order_by_leaf {flops root} {
  set leaves [dict create]
  foreach inst $flops {
    lassign [$inst getLocation] x y
    dict lappend leaves [[$inst findITerm CLK] getNet] [list $x $y $inst]
  }
  set order {}
  set x     0.0
  set y     1.0e9
  foreach net [tree_leaves [[[ord::get_db_block] findBTerm $root] getNet]] {
    if {![dict exists $leaves $net]} continue
    set tour [leaf_tour [dict get $leaves $net] $x $y]
    lassign [[lindex $tour end] getLocation] x y
    lappend order {*}$tour
    dict unset leaves $net
  }
  if {[dict size $leaves]} {
    utl::error FLW 944 "[dict size $leaves] leaves of $root not reached through the tree"
  }
  return $order
}

set groups [dict create]
foreach entry $stitched {
  lassign $entry chain flops
  dict lappend groups [clock_root [chain_clock $flops]] $chain
}

set restitched {}
dict for {root members} $groups {
  set flops {}
  foreach chain $members {
    lappend flops {*}[lindex [lindex $stitched $chain] 1]
  }
  set order [order_by_leaf $flops $root]
  set size  [expr {int(ceil([llength $order] / double([llength $members])))}]
  set k 0
  foreach chain $members {
    set part [lrange $order [expr {$k * $size}] [expr {($k + 1) * $size - 1}]]

    # keep the chain's last stage off a synchroniser's first flop
    set last [lindex $part end]
    if {[string match *stage1_q* [$last getName]] && ![string match u_passthru.* [$last getName]]} {
      set part [lreplace $part end-1 end $last [lindex $part end-1]]
    }
    lappend restitched [list $chain $root $part]
    incr k
  }
}

# ---------------------------------------------------------------------------
# Stitch
# ---------------------------------------------------------------------------

set chain_report [open $reports/scan_chains.txt w]
set spare_chains {}
foreach entry [lsort -integer -index 0 $restitched] {
  lassign $entry chain root order
  foreach inst $order {
    if {[string match spare_* [$inst getName]]} { lappend spare_chains $chain }
  }
  set previous [[[$block findInst "scan_port_buffer_scan_in_$chain"] findITerm Y] getNet]
  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  # the output port buffer keeps its size, so it is freed only to reconnect
  set out_buffer [$block findInst "scan_port_buffer_scan_out_$chain"]
  set tail [$out_buffer findITerm A]
  $out_buffer setDoNotTouch 0
  $tail disconnect
  $tail connect $previous
  $out_buffer setDoNotTouch 1

  puts $chain_report [format "chain %2d  %-5s %5d flops  %s .. %s" $chain $root [llength $order] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
}
# the spare flops of a build with spare groups, counted in the chains above
if {[llength $spare_chains]} {
  puts $chain_report [format "spare flops %d on chains %s" [llength $spare_chains] [join [lsort -integer -unique $spare_chains] ,]]
}
close $chain_report

# Buffers that only served the old links now drive nothing
set removed 0
foreach inst [lsort -unique $::link_buffers] {
  set net [[$inst findITerm Y] getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }
}
utl::info FLW 943 "scan: [llength [lsort -unique $::link_buffers]] buffers on the old links, $removed removed"

estimate_parasitics -placement
link_report $block "links ordered by leaf (ps, hold, before repair)" $margin $report
close $report

utl::info FLW 942 "scan: [llength $restitched] chains ordered by clock leaf"
