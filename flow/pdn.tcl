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
# Core grid
# ---------------------------------------------------------------------------

# Rails on M1 and M2, sparse M7 straps to collect them, and an M8/M9 mesh
# whose M9 straps (43.2 um apart) carry the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 21.6 -offset 5.4  -extend_to_core_ring
add_pdn_stripe -grid core -layer M8 -width 1.6   -pitch 21.6 -offset 8.1  -extend_to_core_ring
add_pdn_stripe -grid core -layer M9 -width 1.6   -pitch 43.2 -offset 10.8 -extend_to_core_ring

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7}

# V7 and V8 arrays at the pitches that the kit's deck accepts
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.114
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ---------------------------------------------------------------------------
# SRAM grid
# ---------------------------------------------------------------------------

# The SRAM supply pins are M4 bars across each macro. M5 straps over the
# macro pick them up and stack down from the core grid's M8 straps, which
# cross every macro (the narrow ones are 42 um tall) with both nets.
define_pdn_grid -name sram -macro -cells {fakeram.*} -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}

add_pdn_stripe -grid sram -layer M5 -width 0.12 -pitch 4.32 -offset 1.08

add_pdn_connect -grid sram -layers {M4 M5}

# V6 arrays 34 nm apart break the deck's 45 nm spacing.
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch 0.078
