# ---------------------------------------------------------------------------
# eco_place.tcl : ECO cells placed on the routed layout
# ---------------------------------------------------------------------------

read_db $::env(ECO_START_DB)
set block [ord::get_db_block]
set db    [ord::get_db]

# ---------------------------------------------------------------------------
# Start state
# ---------------------------------------------------------------------------

proc cell_place {inst} {
  list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus] [[$inst getMaster] getName]
}

proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
  foreach bterm [$net getBTerms] { lappend pins [list PIN [$bterm getName]] }
  return [lsort $pins]
}

set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [cell_place $inst]
}

# Supply nets lose the fillers' pins, so only signal nets are compared.
set start_nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set start_nets [$net getName] [net_pins $net]
}

# ---------------------------------------------------------------------------
# Fillers out, start cells locked
# ---------------------------------------------------------------------------

set fill_masters [dict create]
foreach name $::env(FILL_CELLS) { dict set fill_masters $name 1 }

set fillers {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $fill_masters $master]} continue
  lappend fillers [list [$inst getName] $master {*}[$inst getLocation] [$inst getOrient] \
    [$inst getPlacementStatus] [$inst getSourceType]]
  odb::dbInst_destroy $inst
}
utl::info FLW 960 "Removed [llength $fillers] fillers."

foreach inst [$block getInsts] {
  $inst setPlacementStatus LOCKED
}

# ---------------------------------------------------------------------------
# Netlist edits
# ---------------------------------------------------------------------------

source $::env(ECO_EDITS)

foreach name {::eco_new_insts ::eco_changed_nets} {
  if {![info exists $name]} {
    utl::error FLW 961 "The edits do not set $name."
  }
}

set new_cells {}
set hints [dict create]
foreach name $::eco_new_insts {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [dict exists $start_cells $name]} {
    utl::error FLW 962 "$name is not a new instance."
  }
  lappend new_cells $inst
  dict set hints $name [$inst getLocation]
}

set changed [lsort -unique $::eco_changed_nets]
set listed  [dict create]
foreach name $changed {
  if {[$block findNet $name] eq "NULL"} {
    utl::error FLW 963 "Changed net $name does not exist."
  }
  dict set listed $name 1
}

# Every net whose pins differ from the start must be on the list, or it
# would keep its old wires and leave a pin unrouted.
set missing {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $listed $name] || [$net getSigType] in {POWER GROUND}} continue
  if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne [net_pins $net]} {
    lappend missing $name
  }
}
dict for {name pins} $start_nets {
  if {![dict exists $listed $name] && [$block findNet $name] eq "NULL"} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  utl::error FLW 964 "[llength $missing] nets changed without being listed: [lrange $missing 0 9]"
}

# ---------------------------------------------------------------------------
# Legalisation of the new cells
# ---------------------------------------------------------------------------

detailed_placement
check_placement -verbose

set report [open $::env(ECO_PLACE_REPORT) w]
puts $report [format "%-40s %-24s %10s %10s %10s %10s %8s" instance master hint_x hint_y x y moved_um]
set dbu     [$block getDbUnitsPerMicron]
set largest 0.0
foreach inst $new_cells {
  lassign [dict get $hints [$inst getName]] hint_x hint_y
  lassign [$inst getLocation] x y
  set moved [expr {double(abs($x - $hint_x) + abs($y - $hint_y)) / $dbu}]
  set largest [expr {max($largest, $moved)}]
  puts $report [format "%-40s %-24s %10.3f %10.3f %10.3f %10.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($hint_x) / $dbu}] [expr {double($hint_y) / $dbu}] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $moved]
}
close $report
utl::info FLW 965 [format "Legalised %d new cells, largest move %.3f um." [llength $new_cells] $largest]

# ---------------------------------------------------------------------------
# Start statuses and fillers back
# ---------------------------------------------------------------------------

dict for {name place} $start_cells {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus [lindex $place 3]
  }
}

# New cells by row, for the overlap test of the old fillers
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set taken [dict create]
foreach inst $new_cells {
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend taken $y [list [$box xMin] [$box xMax]]
  }
}

set restored 0
foreach filler $fillers {
  lassign $filler name master_name x y orient status source
  set master [$db findMaster $master_name]
  set right  [expr {$x + [$master getWidth]}]
  set clear  1
  if {[dict exists $taken $y]} {
    foreach span [dict get $taken $y] {
      if {$x < [lindex $span 1] && $right > [lindex $span 0]} { set clear 0 }
    }
  }
  if {!$clear} continue
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
  $inst setSourceType $source
  incr restored
}
utl::info FLW 966 "Restored $restored of [llength $fillers] fillers."

filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
check_placement -verbose
global_connect

foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      utl::error FLW 967 "[$inst getName]/[[$iterm getMTerm] getName] has no supply."
    }
  }
}

# ---------------------------------------------------------------------------
# Start cells unmoved
# ---------------------------------------------------------------------------

# Fillers that a new cell displaced are the only start cells allowed to go.
set removed [dict create]
foreach filler $fillers { dict set removed [lindex $filler 0] 1 }
set moved {}
dict for {name place} $start_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    if {![dict exists $removed $name]} { lappend moved $name }
  } elseif {[cell_place $inst] ne $place} {
    lappend moved $name
  }
}
if {[llength $moved]} {
  utl::error FLW 968 "[llength $moved] start cells moved or went missing: [lrange $moved 0 9]"
}
utl::info FLW 969 "All [dict size $start_cells] start cells in place."

# ---------------------------------------------------------------------------
# Wires of the changed nets
# ---------------------------------------------------------------------------

foreach name $changed {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

write_db $::env(ECO_PLACED_DB)
write_def $::env(ECO_PLACED_DEF)

set list [open $::env(ECO_NETS) w]
puts $list [join $changed "\n"]
close $list
utl::info FLW 970 "[llength $changed] changed nets left unrouted."
