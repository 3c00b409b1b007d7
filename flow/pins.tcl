# ---------------------------------------------------------------------------
# pins.tcl : port placement by edge and bit order
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set die_x1  [expr {[$die xMax] / double($dbu)}]
set die_y1  [expr {[$die yMax] / double($dbu)}]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set middle  [expr {($core_x0 + $core_x1) / 2}]

set row_height 0.27

# Spreads ports evenly between two points of a north or south edge.
proc spread_pins {names layer y x_start x_end} {
  set count [llength $names]
  set step  [expr {($x_end - $x_start) / max($count, 1)}]
  set x     [expr {$x_start + $step / 2}]
  foreach name $names {
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    set x [expr {$x + $step}]
  }
}

proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} { lappend bits "$name\[$i\]" }
  return $bits
}

# ---------------------------------------------------------------------------
# Pass-through, west and east
# ---------------------------------------------------------------------------

# Bit i of the crossing (data 0..383, then the four valids) sits at the
# centre of row first_row + i on both edges, on M6, which runs over the
# macros. The slice placement puts both stages of bit i in the same row.
set pass_bits  388
set rows       [expr {int(round(($core_y1 - $core_y0) / $row_height))}]
set first_row  [expr {($rows - $pass_bits) / 2}]

set west [concat [bus pt_in_data 384] [bus pt_in_valid 4]]
set east [concat [bus pt_out_data 384] [bus pt_out_valid 4]]
for {set i 0} {$i < $pass_bits} {incr i} {
  set y [expr {$core_y0 + ($first_row + $i + 0.5) * $row_height}]
  place_pin -pin_name [lindex $west $i] -layer M6 -location [list 0 $y] -force_to_die_boundary
  place_pin -pin_name [lindex $east $i] -layer M6 -location [list $die_x1 $y] -force_to_die_boundary
}

# ---------------------------------------------------------------------------
# Capture and tap, south
# ---------------------------------------------------------------------------

# Capture ports span the memory region, under the capture strip.
set capture [concat cap_valid cap_first [bus cap_lane 3] [bus cap_data 160] cap_req [bus cap_req_lane 3]]
spread_pins $capture M5 0 [expr {$core_x0 + 4}] [expr {$middle - 8}]

# Tap ports sit under the update unit, west of the coefficient store.
set tap [concat tap_ready tap_valid [bus tap_addr 8] [bus tap_value 10]]
spread_pins $tap M5 0 [expr {$core_x1 - 70}] [expr {$core_x1 - 16}]

# ---------------------------------------------------------------------------
# Test, clocks, resets and APB, north
# ---------------------------------------------------------------------------

set test [concat scan_en [bus scan_in 16] [bus scan_out 16]]
spread_pins $test M5 $die_y1 [expr {$core_x0 + 10}] [expr {$middle - 20}]

spread_pins {rst_n clk} M5 $die_y1 [expr {$middle - 4}] [expr {$middle + 4}]

set apb [concat presetn pclk psel penable pwrite [bus paddr 12] [bus pstrb 4] [bus pprot 3] \
           [bus pwdata 32] [bus prdata 32] pready pslverr]
spread_pins $apb M5 $die_y1 [expr {$middle + 16}] [expr {$core_x1 - 10}]
