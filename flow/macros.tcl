# ---------------------------------------------------------------------------
# macros.tcl : SRAM placement by query
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]

set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]

# Finds the one macro whose instance name, without the escapes of the
# flattened netlist, matches the regular expression.
proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] isBlock] && [regexp "^$pattern\$" $name]} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 901 "macro pattern $pattern matches [llength $found] instances"
  }
  return [lindex $found 0]
}

proc macro_size {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  set dbu    [[ord::get_db_block] getDefUnits]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# ---------------------------------------------------------------------------
# Memory region, west half
# ---------------------------------------------------------------------------

# The kit's SRAMs have every pin on the west edge (R0). MY turns that edge
# east. Pairs face each other across a channel, backs abut, and nothing
# faces another macro's pins.
#
#   S0(MY) | A | S1(R0) S2(MY) | B | S3(R0) D0,D1(MY) | C | D2,D3(R0)
#
# The channels hold the address, write and read logic and the hold buffers
# of the banks whose pins face them. Sample channels serve 267 pins a side,
# the decision channel 75 pins on each of four macros.
set capture_strip  16.2
set channel_sample 11.016
set channel_decide 8.1

set sample   [lmap b {0 1 2 3} { find_macro "g_bank\\\[$b\\\]\\.u_sample_bank\\.u_macro" }]
set decision [lmap b {0 1 2 3} { find_macro "g_bank\\\[$b\\\]\\.u_decision_bank\\.u_macro" }]
lassign [macro_size [lindex $sample 0]]   sample_w sample_h
lassign [macro_size [lindex $decision 0]] decide_w decide_h

set y_bottom [expr {$core_y0 + $capture_strip}]
set x $core_x0

place_macro -macro_name [lindex $sample 0] -location [list $x $y_bottom] -orientation MY
set x [expr {$x + $sample_w + $channel_sample}]
place_macro -macro_name [lindex $sample 1] -location [list $x $y_bottom] -orientation R0
set x [expr {$x + $sample_w}]
place_macro -macro_name [lindex $sample 2] -location [list $x $y_bottom] -orientation MY
set x [expr {$x + $sample_w + $channel_sample}]
place_macro -macro_name [lindex $sample 3] -location [list $x $y_bottom] -orientation R0
set x [expr {$x + $sample_w}]

# Decision banks: a 2 x 2 group about as tall as one sample bank. The upper
# pair stands one row above the lower pair, because rd_out[0] lies 48 nm
# above the macro's lower edge and a wire into it at the abutment comes too
# near the lower bank's M4 obstruction.
set stack_gap 0.27
set y_top [expr {$y_bottom + $decide_h + $stack_gap}]
place_macro -macro_name [lindex $decision 0] -location [list $x $y_bottom] -orientation MY
place_macro -macro_name [lindex $decision 1] -location [list $x $y_top]    -orientation MY
set x [expr {$x + $decide_w + $channel_decide}]
place_macro -macro_name [lindex $decision 2] -location [list $x $y_bottom] -orientation R0
place_macro -macro_name [lindex $decision 3] -location [list $x $y_top]    -orientation R0

# ---------------------------------------------------------------------------
# Coefficient store, south-east
# ---------------------------------------------------------------------------

# Flush with the south and east core edges, pins west toward the update unit
set store [find_macro {u_coef_store\..*\.u_macro}]
lassign [macro_size $store] store_w store_h
place_macro -macro_name $store -location [list [expr {$core_x1 - $store_w}] $core_y0] -orientation R0

foreach name [concat $sample $decision [list $store]] {
  [$block findInst $name] setPlacementStatus FIRM
}
