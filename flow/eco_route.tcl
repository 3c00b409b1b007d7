# ---------------------------------------------------------------------------
# eco_route.tcl : changed nets routed around held wiring
# ---------------------------------------------------------------------------

# The session reads the placed DEF rather than its database, so that it
# works on exactly the text that the splice compares.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_PLACED_DEF)

set block [ord::get_db_block]
set_thread_count $::env(NUM_CORES)

set changed [dict create]
set list [open $::env(ECO_NETS)]
foreach name [split [string trim [read $list]] "\n"] {
  if {[$block findNet $name] eq "NULL"} {
    utl::error FLW 980 "Changed net $name is not in the placed DEF."
  }
  dict set changed $name 1
}
close $list

# ---------------------------------------------------------------------------
# Held nets
# ---------------------------------------------------------------------------

# The router moves ordinary wires aside to make way, clock trunks included,
# whatever their status. It leaves special wiring alone, so every net that
# keeps its wiring becomes special, its segments, patches and vias copied
# into special wires. Shapes up to M3 are also filed by 2 um tile, to find
# the held nets beside a fault.
set tile 2000
set low_shapes [dict create]
set shape_iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
set held  0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
  set name [$net getName]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    $shape_iterator begin $wire
    while {[$shape_iterator next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $special $via $x $y NONE
        set level [[$via getBottomLayer] getRoutingLevel]
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        set level [[$shape getTechLayer] getRoutingLevel]
      }
      if {$level > 3} continue
      set box [list $name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      for {set i [expr {[$shape xMin] / $tile}]} {$i <= [$shape xMax] / $tile} {incr i} {
        for {set j [expr {[$shape yMin] / $tile}]} {$j <= [$shape yMax] / $tile} {incr j} {
          dict lappend low_shapes $i,$j $box
        }
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  foreach iterm [$net getITerms] {
    $iterm setSpecial
  }
  incr held
}
utl::info FLW 981 "Held $held nets as special, routing [dict size $changed]."

# Shapes of each held net, for the check that routing left them alone
proc held_wiring {net} {
  set shapes {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lappend shapes [list [$via getName] {*}[$box getViaXY]]
      } else {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $shapes
}

set held_shapes [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
    dict set held_shapes [$net getName] [held_wiring $net]
  }
}
set cells [llength [$block getInsts]]

# ---------------------------------------------------------------------------
# Held nets in the way
# ---------------------------------------------------------------------------

# Violations of a router report, each as {type nets box}, the box in DBU; the
# report is empty when there is none, and a line of no known form stops the
# step, since the count could not be read
proc read_violations {file} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set violations {}
  set report [open $file]
  foreach line [split [read $report] "\n"] {
    if {[regexp {^violation type: (.*)$} $line -> type]} {
      lappend violations [list $type {} {}]
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      set nets {}
      foreach source $sources {
        if {[string match net:* $source]} {
          lappend nets [string range $source 4 end]
        }
      }
      lset violations end 1 $nets
    } elseif {[regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} $line -> x1 y1 x2 y2]} {
      lset violations end 2 [lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * $dbu)} }]
    } elseif {[string trim $line] ne ""} {
      close $report
      utl::error FLW 989 "Unread line in $file: $line"
    }
  }
  close $report
  return $violations
}

proc held {net} {
  expr {$net ne "NULL" && [$net isSpecial] && [$net getSigType] ni {POWER GROUND}}
}

# Held nets that a fault names
proc named_nets {block violations} {
  set names {}
  foreach violation $violations {
    foreach name [lindex $violation 1] {
      if {[held [$block findNet $name]]} {
        lappend names $name
      }
    }
  }
  return [lsort -unique $names]
}

# Held signal nets with low shapes within a margin (DBU) of a fault. Clock
# nets stay, since they are only released where a fault names them.
proc nearby_nets {block violations margin} {
  upvar #0 low_shapes low_shapes tile tile
  set names {}
  foreach violation $violations {
    lassign [lindex $violation 2] x1 y1 x2 y2
    if {$x1 eq ""} continue
    set x1 [expr {$x1 - $margin}]
    set y1 [expr {$y1 - $margin}]
    set x2 [expr {$x2 + $margin}]
    set y2 [expr {$y2 + $margin}]
    for {set i [expr {$x1 / $tile}]} {$i <= $x2 / $tile} {incr i} {
      for {set j [expr {$y1 / $tile}]} {$j <= $y2 / $tile} {incr j} {
        if {![dict exists $low_shapes $i,$j]} continue
        foreach box [dict get $low_shapes $i,$j] {
          lassign $box name xmin ymin xmax ymax
          if {$xmin > $x2 || $xmax < $x1 || $ymin > $y2 || $ymax < $y1} continue
          set net [$block findNet $name]
          if {[held $net] && [$net getSigType] ne "CLOCK"} {
            lappend names $name
          }
        }
      }
    }
  }
  return [lsort -unique $names]
}

# A released net loses its special wiring and is routed with the changed ones.
proc release {block names} {
  upvar #0 held_shapes held_shapes changed changed
  foreach name $names {
    set net [$block findNet $name]
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
    $net clearSpecial
    foreach iterm [$net getITerms] {
      $iterm clearSpecial
    }
    dict unset held_shapes $name
    dict set changed $name 1
  }
}

# A new cell can land under held wires on its own pin layers.
set drc $::env(ECO_ROUTE_DRC)
detailed_route -check_only -output_drc $drc.placed
set names [named_nets $block [read_violations $drc.placed]]
release $block $names
utl::info FLW 982 "Released [llength $names] held nets in the way of new cells: $names"

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

# Layers and capacity adjustments as in the flow's global route
source $::env(FASTROUTE_TCL)

global_route
detailed_route -output_drc $drc.route -verbose 1

# Faults that the router leaves release the held nets that they name or,
# where they name none, those beside them, for another round. The margin
# starts at 0.5 um and doubles each round.
set margin [expr {[$block getDbUnitsPerMicron] / 2}]
for {set round 2} {$round <= 4} {incr round} {
  set violations [read_violations $drc.route]
  if {![llength $violations]} break
  set names [named_nets $block $violations]
  if {![llength $names]} {
    set names [nearby_nets $block $violations $margin]
    set margin [expr {2 * $margin}]
  }
  if {![llength $names]} break
  global_route -start_incremental
  release $block $names
  global_route -end_incremental
  utl::info FLW 983 "Round $round: released [llength $names] held nets: $names"
  detailed_route -output_drc $drc.route -verbose 1
}

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

detailed_route -check_only -output_drc $drc
set violations [llength [read_violations $drc]]
utl::info FLW 984 "Routing violations: $violations"
if {$violations} {
  utl::error FLW 985 "$violations routing violations left."
}

if {[llength [$block getInsts]] != $cells} {
  utl::error FLW 986 "The router added [expr {[llength [$block getInsts]] - $cells}] cells."
}

set disturbed 0
dict for {name shapes} $held_shapes {
  if {[held_wiring [$block findNet $name]] ne $shapes} {
    incr disturbed
  }
}
if {$disturbed} {
  utl::error FLW 987 "The router changed the wiring of $disturbed held nets."
}

utl::info FLW 988 "Routed [dict size $changed] nets."
set list [open $::env(ECO_ROUTED_NETS) w]
puts $list [join [lsort [dict keys $changed]] "\n"]
close $list

write_def $::env(ECO_ROUTED_DEF)
