# ---------------------------------------------------------------------------
# pause_edits.tcl : connection table applied to the routed base
# ---------------------------------------------------------------------------

read_db $::env(PAUSE_START_DB)
set block [ord::get_db_block]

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

set start_nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set start_nets [$net getName] [net_pins $net]
}

# ---------------------------------------------------------------------------
# Table
# ---------------------------------------------------------------------------

# Each row names a pin and the net that it joins; a pin may appear once.
set rows {}
set seen [dict create]
set table [open $::env(PAUSE_TABLE)]
set number 0
foreach line [split [read $table] "\n"] {
  incr number
  if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
  set fields [split $line "\t"]
  if {[llength $fields] != 3} {
    utl::error FLW 940 "Table line $number has [llength $fields] fields, not 3."
  }
  lassign $fields inst_name pin_name net_name
  if {[dict exists $seen $inst_name/$pin_name]} {
    utl::error FLW 941 "Table line $number repeats the pin $inst_name/$pin_name."
  }
  dict set seen $inst_name/$pin_name 1
  lappend rows [list $number $inst_name $pin_name $net_name]
}
close $table

set new_nets {}
foreach row $rows {
  lassign $row number inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    utl::error FLW 942 "Table line $number: no instance $inst_name."
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    utl::error FLW 943 "Table line $number: $inst_name has no pin $pin_name."
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    if {![string match pause_* $net_name]} {
      utl::error FLW 944 "Table line $number: $net_name is neither a net of the base nor a new pause_ net."
    }
    set net [odb::dbNet_create $block $net_name]
    lappend new_nets $net_name
  } elseif {[$net getSigType] in {POWER GROUND CLOCK} || [$net isSpecial]} {
    utl::error FLW 945 "Table line $number: $net_name is a supply, clock or special net."
  }
  # Spares and their tie nets are dont_touch, and stay so once rewired
  set old [$iterm getNet]
  set touch [list $inst [$inst isDoNotTouch] $net [$net isDoNotTouch]]
  if {$old ne "NULL"} {
    lappend touch $old [$old isDoNotTouch]
  }
  foreach {object keep} $touch {
    $object setDoNotTouch 0
  }
  $iterm disconnect
  $iterm connect $net
  foreach {object keep} $touch {
    $object setDoNotTouch $keep
  }
}
utl::info FLW 946 "Applied [llength $rows] rows, [llength $new_nets] new nets."

# ---------------------------------------------------------------------------
# Cells untouched
# ---------------------------------------------------------------------------

set changed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name] || [dict get $start_cells $name] ne [cell_place $inst]} {
    lappend changed_cells $name
  }
}
if {[llength $changed_cells] || [llength [$block getInsts]] != [dict size $start_cells]} {
  utl::error FLW 947 "Cells added, moved or changed: [lrange $changed_cells 0 9]"
}

# ---------------------------------------------------------------------------
# Touched nets
# ---------------------------------------------------------------------------

# Every net whose pins differ from the base's, new nets included. Each must
# keep exactly one driver; a net left with none fails.
set touched {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {[dict exists $start_nets $name] && [dict get $start_nets $name] eq [net_pins $net]} continue
  lappend touched $name
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { incr drivers } else { incr loads }
  }
  incr drivers [llength [$net getBTerms]]
  if {$drivers != 1} {
    utl::error FLW 948 "Net $name has $drivers drivers."
  }
  if {$loads == 0} {
    utl::warn FLW 949 "Net $name drives no pin."
  }
}
set touched [lsort $touched]

foreach name $touched {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

write_db $::env(PAUSE_EDITED_DB)
write_def $::env(PAUSE_EDITED_DEF)

set list [open $::env(PAUSE_NETS) w]
puts $list [join $touched "\n"]
close $list
utl::info FLW 950 "[llength $touched] touched nets left unrouted."
