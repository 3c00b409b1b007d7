# ---------------------------------------------------------------------------
# pdn.tcl : power grid, M1/M2 rails to M9 supply pins
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Supplies
# ---------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Macro edges
# ---------------------------------------------------------------------------

set block    [ord::get_db_block]
set dbu      [$block getDefUnits]
set core_x0  [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set keep_out 2.0

set memory_east 0.0
set store_west  1e9
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set box  [$inst getBBox]
  set name [string map {\\ {}} [$inst getName]]
  if {[string match u_coef_store.* $name]} {
    set store_west [expr {min($store_west, [$box xMin] / double($dbu))}]
  } else {
    set memory_east [expr {max($memory_east, [$box xMax] / double($dbu))}]
  }
}

# ---------------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------------

# Rails on M1 and M2, sparse M7 straps to collect them, and an M8/M9 mesh.
# The M9 straps stand in VDD/VSS pairs 21.6 um apart from the west edge to
# the east edge and carry the block's supply pins. A layout may set the
# straps' pitch (um) in PDN_STRAP_PITCH, for M7, M8 and M9 alike.
set strap_pitch [expr {[info exists ::env(PDN_STRAP_PITCH)] && $::env(PDN_STRAP_PITCH) ne "" ?
                       $::env(PDN_STRAP_PITCH) : 21.6}]

define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch $strap_pitch -offset 5.4 -extend_to_core_ring
add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch $strap_pitch -offset 8.1 -extend_to_core_ring
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch $strap_pitch -offset 1.0 -extend_to_core_ring

# Rows that start at a macro keep-out get no via from an M7 strap over the
# keep-out, so one M7 pair stands just east of the memory region and one just
# west of the coefficient store.
set edge_width 0.544
set edge_gap   0.5
set pair_width [expr {3 * $edge_width}]

add_pdn_stripe -grid core -layer M7 -width $edge_width -spacing $edge_width -pitch 21.6 -number_of_straps 1 \
  -offset [expr {$memory_east + $keep_out + $edge_gap - $core_x0}]
add_pdn_stripe -grid core -layer M7 -width $edge_width -spacing $edge_width -pitch 21.6 -number_of_straps 1 \
  -offset [expr {$store_west - $keep_out - $edge_gap - $pair_width - $core_x0}]

# Cut pitches that the kit's deck accepts. The default one leaves V6 cuts
# 34 nm apart, where the deck asks for 45 nm.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.114
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ---------------------------------------------------------------------------
# SRAM grid
# ---------------------------------------------------------------------------

# The SRAM supply pins are M4 bars across each macro. M5 straps over the
# macro pick them up and stack up to the core grid's M8 straps, which cross
# every macro with both nets. At a 2.16 um pitch even the narrow banks get
# three or four straps of each net.
define_pdn_grid -name sram -macro -cells {fakeram.*} -voltage_domains CORE \
  -halo [list $keep_out $keep_out $keep_out $keep_out]

add_pdn_stripe -grid sram -layer M5 -width 0.12 -pitch 2.16 -offset 1.08

add_pdn_connect -grid sram -layers {M4 M5}

# Seven rows of cuts keep each stack's M6 landing under the 640 nm that the
# deck allows across M6.
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch 0.078 -max_rows 7
