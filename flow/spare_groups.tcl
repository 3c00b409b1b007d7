# ---------------------------------------------------------------------------
# spare_groups.tcl : groups of spare cells for metal-only changes
# ---------------------------------------------------------------------------
#
# The stitching step sources this after global placement when the layout
# settings name it in SPARE_GROUPS_TCL, ahead of collecting the scan flops,
# so that the spare flops join the chains there. Each group holds what a
# small change of control logic takes, in two rows of the core:
#
#   upper row  SDFHx1 TIELOx1 XOR2x2 SDFHx1
#   lower row  INVx1 INVx1 BUFx2 BUFx2 TIEHIx1 NAND2x1 NAND2x1 NOR2x1 NOR2x1
#              AOI22x1 OAI22x1
#
# The groups are spread by region: a column on the centre line of each
# channel between the memory macros, a row along the capture strip under
# them and along the read strip over them, and a grid over the analysis
# region east of them, at most SPARE_PITCH (um) apart. Rows, macros, their
# halos, the slice registers and placement blockages come from the database;
# SPARE_AVOID adds keep-clear boxes (x0 y0 x1 y1 in um, four numbers each).
#
# Combinational spares have every input on their group's tie cells, their
# output open, and are dont_touch, as are the tie cells. The spare flops take
# the core clock port's net, which the tree builder buffers, as ordinary
# sinks; their data input is tied low and their scan enable is scan_en. They
# stay free of dont_touch, since the tree builder stops at a dont_touch flop.
# Every group is placed FIRM (FIXED in the DEF), so legalization and repair place around it.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]

set pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]
set avoid [expr {[info exists ::env(SPARE_AVOID)] ? $::env(SPARE_AVOID) : ""}]
if {[llength $avoid] % 4} {
  utl::error FLW 950 "SPARE_AVOID needs four numbers a box, not [llength $avoid]"
}
set clock_port  clk
set scan_enable scan_en
set flavour     _ASAP7_75t_L

# Cells of a group, row by row from the lower row, west to east: role and
# master. Inputs of the roles listed in tied_high go to the tie-high cell,
# every other input to the tie-low cell.
set group_rows {
  {{inv0 INVx1} {inv1 INVx1} {buf0 BUFx2} {buf1 BUFx2} {tie_hi TIEHIx1} {nand0 NAND2x1} {nand1 NAND2x1}
   {nor0 NOR2x1} {nor1 NOR2x1} {aoi AOI22x1} {oai OAI22x1}}
  {{flop0 SDFHx1} {tie_lo TIELOx1} {xor XOR2x2} {flop1 SDFHx1}}
}
set tied_high {nand0 nand1 aoi}

# ---------------------------------------------------------------------------
# Rows and what stands on them
# ---------------------------------------------------------------------------

set row_height 0
set site_width 0
set row_segments [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  set row_height [[$row getSite] getHeight]
  set site_width [[$row getSite] getWidth]
}
if {$row_height == 0} {
  utl::error FLW 951 "spare groups: the block has no rows"
}
set row_ys [lsort -integer [dict keys $row_segments]]

set group_width 0
foreach cells $group_rows {
  set width 0
  foreach cell $cells {
    set master [$db findMaster [lindex $cell 1]$flavour]
    if {$master eq "NULL"} {
      utl::error FLW 952 "spare groups: no master [lindex $cell 1]$flavour"
    }
    incr width [$master getWidth]
  }
  set group_width [expr {max($group_width, $width)}]
}
set group_height [expr {[llength $group_rows] * $row_height}]

# Blocked x spans of every row, from boxes in database units
set blocked [dict create]
proc spare_block_box {x0 y0 x1 y1} {
  upvar 1 blocked blocked row_ys row_ys row_height row_height
  foreach y $row_ys {
    if {$y < $y1 && $y + $row_height > $y0} {
      dict lappend blocked $y [list $x0 $x1]
    }
  }
}

# Macros with their halos. The floorplan cuts the rows around every macro,
# so a macro's halo is the gap between its edges and the nearest row ends
# beside it, and the nearest rows under and over it; an instance halo, where
# one is set, counts if larger.
proc spare_halo {x0 y0 x1 y1} {
  upvar 1 row_segments row_segments row_height row_height
  set hx {}
  set hy {}
  dict for {y segments} $row_segments {
    foreach segment $segments {
      lassign $segment s0 s1
      if {$y < $y1 && $y + $row_height > $y0} {
        if {$s1 <= $x0} { lappend hx [expr {$x0 - $s1}] }
        if {$s0 >= $x1} { lappend hx [expr {$s0 - $x1}] }
      } elseif {$s0 < $x1 && $s1 > $x0} {
        if {$y + $row_height <= $y0} { lappend hy [expr {$y0 - $y - $row_height}] }
        if {$y >= $y1} { lappend hy [expr {$y - $y1}] }
      }
    }
  }
  list [expr {[llength $hx] ? [tcl::mathfunc::min {*}$hx] : 0}] [expr {[llength $hy] ? [tcl::mathfunc::min {*}$hy] : 0}]
}

set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lassign [spare_halo [$box xMin] [$box yMin] [$box xMax] [$box yMax]] hx hy
  set halo [$inst getHalo]
  if {$halo ne "NULL"} {
    set hx [expr {max($hx, [$halo xMin], [$halo xMax])}]
    set hy [expr {max($hy, [$halo yMin], [$halo yMax])}]
  }
  set bank [regexp {^g_bank\[\d\]\.u_(sample|decision)_bank\.u_macro$} [string map {\\ {}} [$inst getName]]]
  lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $hx $hy $bank]
  spare_block_box [expr {[$box xMin] - $hx}] [expr {[$box yMin] - $hy}] \
    [expr {[$box xMax] + $hx}] [expr {[$box yMax] + $hy}]
}
if {![llength $macros]} {
  utl::error FLW 953 "spare groups: no macros to find the memory region by"
}

# Fixed cells: taps and the slice registers, which the slice placement puts
# on their sites before global placement
set fixed_cells 0
set slice_registers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isFixed]} continue
  set box [$inst getBBox]
  spare_block_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  incr fixed_cells
  if {[[$inst getMaster] isSequential]} { incr slice_registers }
}

# Placement blockages and the settings' keep-clear boxes
set keep_outs 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  spare_block_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  incr keep_outs
}
foreach {x0 y0 x1 y1} $avoid {
  spare_block_box [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
}

# Free spans of one row within [lo, hi]: its segments less its blocked spans
proc spare_free_spans {y lo hi} {
  upvar 1 row_segments row_segments blocked blocked
  set spans {}
  set cuts [expr {[dict exists $blocked $y] ? [lsort -integer -index 0 [dict get $blocked $y]] : {}}]
  foreach segment [dict get $row_segments $y] {
    set start [expr {max([lindex $segment 0], $lo)}]
    set end   [expr {min([lindex $segment 1], $hi)}]
    foreach cut $cuts {
      lassign $cut c0 c1
      if {$c1 <= $start || $c0 >= $end} continue
      if {$c0 > $start} { lappend spans [list $start $c0] }
      set start [expr {max($start, $c1)}]
    }
    if {$end > $start} { lappend spans [list $start $end] }
  }
  return $spans
}

proc spare_intersect {a b} {
  set spans {}
  foreach s $a {
    foreach t $b {
      set lo [expr {max([lindex $s 0], [lindex $t 0])}]
      set hi [expr {min([lindex $s 1], [lindex $t 1])}]
      if {$hi > $lo} { lappend spans [list $lo $hi] }
    }
  }
  return $spans
}

# ---------------------------------------------------------------------------
# Regions
# ---------------------------------------------------------------------------

# The memory region holds the eight banks, found by their instance names;
# the coefficient store stands in the analysis region. (The core's middle
# would not do: on a narrower core the decision banks begin west of it.)
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set memory {}
foreach macro $macros {
  if {[lindex $macro 6]} { lappend memory $macro }
}
if {[llength $memory] != 8} {
  utl::error FLW 957 "spare groups: [llength $memory] banks found by name, 8 expected"
}
set memory_x1 [tcl::mathfunc::max {*}[lmap m $memory { expr {[lindex $m 2] + [lindex $m 4]} }]]
set memory_y0 [tcl::mathfunc::min {*}[lmap m $memory { expr {[lindex $m 1] - [lindex $m 5]} }]]
set memory_y1 [tcl::mathfunc::max {*}[lmap m $memory { expr {[lindex $m 3] + [lindex $m 5]} }]]

# Channels: the gaps between the memory macros' merged x spans
set spans [lsort -integer -index 0 [lmap m $memory { list [lindex $m 0] [lindex $m 2] [lindex $m 4] }]]
set merged {}
foreach span $spans {
  if {[llength $merged] && [lindex $span 0] <= [lindex $merged end 1]} {
    lset merged end 1 [expr {max([lindex $merged end 1], [lindex $span 1])}]
  } else {
    lappend merged $span
  }
}
set regions {}
set names {A B C D E F}
for {set k 1} {$k < [llength $merged]} {incr k} {
  set west [lindex $merged [expr {$k - 1}]]
  set east [lindex $merged $k]
  set x0 [expr {[lindex $west 1] + [lindex $west 2]}]
  set x1 [expr {[lindex $east 0] - [lindex $east 2]}]
  lappend regions [list ch[lindex $names [expr {$k - 1}]] column $x0 $memory_y0 $x1 $memory_y1]
}
lappend regions [list capture row $core_x0 $core_y0 $memory_x1 $memory_y0]
lappend regions [list read row $core_x0 $memory_y1 $memory_x1 $core_y1]
lappend regions [list analysis grid $memory_x1 $core_y0 $core_x1 $core_y1]

# Targets: group centres spread evenly, at most one pitch apart
proc spare_steps {lo hi pitch} {
  set count [expr {max(1, int(ceil(($hi - $lo) / double($pitch))))}]
  set step  [expr {($hi - $lo) / double($count)}]
  set points {}
  for {set k 0} {$k < $count} {incr k} { lappend points [expr {round($lo + ($k + 0.5) * $step)}] }
  return $points
}

proc spare_inside_macro {x y} {
  upvar 1 macros macros
  foreach m $macros {
    lassign $m x0 y0 x1 y1 hx hy
    if {$x > $x0 - $hx && $x < $x1 + $hx && $y > $y0 - $hy && $y < $y1 + $hy} { return 1 }
  }
  return 0
}

# ---------------------------------------------------------------------------
# Sites: the free place nearest each target within its region
# ---------------------------------------------------------------------------

# The group's lower-left corner on two adjacent rows, on the site grid,
# nearest the target centre and no farther than half a pitch in x and in y.
# A target under a macro so takes the free place beside it, if one is near.
proc spare_site {region cx cy} {
  upvar 1 row_ys row_ys row_segments row_segments blocked blocked row_height row_height \
    site_width site_width group_width group_width group_height group_height pitch pitch core_x0 core_x0
  lassign $region name kind rx0 ry0 rx1 ry1
  set best {}
  foreach y $row_ys {
    set upper [expr {$y + $row_height}]
    if {$y < $ry0 || $y + $group_height > $ry1 || ![dict exists $row_segments $upper]} continue
    set dy [expr {$y + $group_height / 2.0 - $cy}]
    if {abs($dy) > $pitch / 2.0} continue
    set spans [spare_intersect [spare_free_spans $y $rx0 $rx1] [spare_free_spans $upper $rx0 $rx1]]
    foreach span $spans {
      lassign $span lo hi
      # the site nearest the target within the span, on the site grid
      set first [expr {$core_x0 + int(ceil(($lo - $core_x0) / double($site_width))) * $site_width}]
      set last  [expr {$core_x0 + int(floor(($hi - $group_width - $core_x0) / double($site_width))) * $site_width}]
      if {$last < $first} continue
      set x [expr {$core_x0 + round(($cx - $group_width / 2.0 - $core_x0) / double($site_width)) * $site_width}]
      set x [expr {min(max($x, $first), $last)}]
      if {abs($x + $group_width / 2.0 - $cx) > $pitch / 2.0} continue
      set cost [expr {hypot($x + $group_width / 2.0 - $cx, $dy)}]
      if {![llength $best] || $cost < [lindex $best 2]} { set best [list $x $y $cost] }
    }
  }
  return $best
}

set sites {}
set dropped {}
foreach region $regions {
  lassign $region name kind x0 y0 x1 y1
  switch $kind {
    column { set targets [lmap y [spare_steps $y0 $y1 $pitch] { list [expr {($x0 + $x1) / 2}] $y }] }
    row    { set targets [lmap x [spare_steps $x0 $x1 $pitch] { list $x [expr {($y0 + $y1) / 2}] }] }
    grid {
      set targets {}
      foreach y [spare_steps $y0 $y1 $pitch] {
        foreach x [spare_steps $x0 $x1 $pitch] { lappend targets [list $x $y] }
      }
    }
  }
  set k 0
  foreach target $targets {
    lassign $target cx cy
    set site [spare_site $region $cx $cy]
    if {![llength $site]} {
      set where [expr {[spare_inside_macro $cx $cy] ? "under a macro" : "among fixed cells"}]
      lappend dropped [format "%s target (%.3f, %.3f) %s, no free site within half a pitch" \
        $name [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}] $where]
      continue
    }
    lassign $site x y cost
    lappend sites [list "spare_${name}_$k" $name $x $y $cx $cy $cost]
    spare_block_box $x $y [expr {$x + $group_width}] [expr {$y + $group_height}]
    incr k
  }
}

# ---------------------------------------------------------------------------
# Cells and connections
# ---------------------------------------------------------------------------

set clock_net [[$block findBTerm $clock_port] getNet]
set enable_net [$block findNet $scan_enable]
if {$clock_net eq "NULL" || $enable_net eq "NULL"} {
  utl::error FLW 954 "spare groups: no net on $clock_port or no net $scan_enable"
}

proc spare_row_orient {y x} {
  upvar 1 row_segments row_segments
  foreach segment [dict get $row_segments $y] {
    if {$x >= [lindex $segment 0] && $x < [lindex $segment 1]} { return [lindex $segment 2] }
  }
  utl::error FLW 955 "spare groups: no row at ($x, $y)"
}

set cells 0
set area 0
foreach site $sites {
  lassign $site group name x y
  set insts [dict create]
  set row_y $y
  foreach row_cells $group_rows {
    set cell_x $x
    set orient [spare_row_orient $row_y $x]
    foreach cell $row_cells {
      lassign $cell role master_name
      set master [$db findMaster $master_name$flavour]
      set inst [odb::dbInst_create $block $master "${group}_$role"]
      $inst setOrient $orient
      $inst setLocation $cell_x $row_y
      $inst setPlacementStatus FIRM
      dict set insts $role $inst
      incr cell_x [$master getWidth]
      incr cells
      set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
    incr row_y $row_height
  }

  set low  [odb::dbNet_create $block "${group}_tie_lo_net"]
  set high [odb::dbNet_create $block "${group}_tie_hi_net"]
  [[dict get $insts tie_lo] findITerm L] connect $low
  [[dict get $insts tie_hi] findITerm H] connect $high

  dict for {role inst} $insts {
    if {[string match tie_* $role]} continue
    if {[string match flop* $role]} {
      [$inst findITerm CLK] connect $clock_net
      [$inst findITerm SE] connect $enable_net
      [$inst findITerm D] connect $low
      continue
    }
    set tie [expr {$role in $tied_high ? $high : $low}]
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
        [$inst findITerm [$mterm getName]] connect $tie
      }
    }
  }

  # no repair sizes, removes or reuses a combinational spare or a tie
  dict for {role inst} $insts {
    if {![string match flop* $role]} { $inst setDoNotTouch 1 }
  }
  $low setDoNotTouch 1
  $high setDoNotTouch 1
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

set um [expr {double($dbu)}]
set report [open $::env(REPORTS_DIR)/spare_groups.txt w]
puts $report "# Spare groups written by flow/spare_groups.tcl: group, region, lower-left x and y of the"
puts $report "# group (um), its target centre (um) and the distance from target to group centre (um)"
foreach site $sites {
  lassign $site group name x y cx cy cost
  puts $report [format "group %-18s %-9s %9.3f %9.3f  target %9.3f %9.3f  off %5.2f" \
    $group $name [expr {$x / $um}] [expr {$y / $um}] [expr {$cx / $um}] [expr {$cy / $um}] [expr {$cost / $um}]]
}
foreach text $dropped { puts $report "dropped $text" }
puts $report [format "total %d groups, %d cells, %.3f um2; group %.3f x %.3f um; pitch %.1f um" \
  [llength $sites] $cells [expr {$area / $um / $um}] [expr {$group_width / $um}] [expr {$group_height / $um}] \
  [expr {$pitch / $um}]]
puts $report [format "found %d regions, %d macros, %d fixed cells (%d slice registers), %d placement blockages, %d keep-clear boxes" \
  [llength $regions] [llength $macros] $fixed_cells $slice_registers $keep_outs [expr {[llength $avoid] / 4}]]
foreach macro $macros {
  lassign $macro x0 y0 x1 y1 hx hy
  puts $report [format "macro %9.3f %9.3f %9.3f %9.3f  halo %5.3f %5.3f" [expr {$x0 / $um}] [expr {$y0 / $um}] \
    [expr {$x1 / $um}] [expr {$y1 / $um}] [expr {$hx / $um}] [expr {$hy / $um}]]
}
foreach region $regions {
  lassign $region name kind x0 y0 x1 y1
  puts $report [format "region %-9s %-6s %9.3f %9.3f %9.3f %9.3f" $name $kind \
    [expr {$x0 / $um}] [expr {$y0 / $um}] [expr {$x1 / $um}] [expr {$y1 / $um}]]
}
close $report

utl::info FLW 956 "spare groups: [llength $sites] groups, $cells cells, [format %.1f [expr {$area / $um / $um}]] um2, [llength $dropped] targets dropped"
