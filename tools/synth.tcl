# ---------------------------------------------------------------------------
# synth.tcl : gatesyn synthesis of genk_ae
# ---------------------------------------------------------------------------
#
# Run as: gatesyn tools/synth.tcl OUT_DIR SDC RTL_FILES..

lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
set platform  $::env(FLOW_HOME)/platforms/asap7
set lib_dir   $platform/lib/NLDM

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------

# LVT is the main flavour. SLVT joins only when SYNTH_VT names it, and its
# share is checked against the 28% cap after synthesis.
set flavours [expr {[info exists ::env(SYNTH_VT)] ? $::env(SYNTH_VT) : "LVT"}]
foreach vt $flavours {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_256x32.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_256x32.lef

flow_source $platform/setRC.tcl

# ---------------------------------------------------------------------------
# Cells
# ---------------------------------------------------------------------------

# The platform's bars, plus every flop that has no scan twin (DFFHQx4 and
# the set/reset flop), so the scan swap after the floorplan finds one for all.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFASRHQN*}

set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port

# ---------------------------------------------------------------------------
# Design rules
# ---------------------------------------------------------------------------

# Registers keep their names, bits and polarity so that the sign-off RTL
# check, eqcheck and the slice placement find every one of them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set_thread_count 4

read_rtl -top genk_ae {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# ---------------------------------------------------------------------------
# Build
# ---------------------------------------------------------------------------

synthesize -effort high -stages $out_dir/stages

report_results              > $out_dir/results.txt
report_estimate             > $out_dir/estimate.txt
report_cell_usage -flat     > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_register_record -flat $out_dir/registers.tsv
write_netlist -flat $out_dir/genk_ae.v

# ---------------------------------------------------------------------------
# Cells by unit
# ---------------------------------------------------------------------------

set units {
  u_capture u_reader u_errgen u_corr u_timing u_metric u_update
  u_coef_store u_tap_port u_regs u_apb_bridge u_passthru
  u_core_reset u_apb_reset g_bank
}
set report [open $out_dir/units.txt w]
set counted 0
foreach unit $units {
  set count [llength [get_cells -quiet $unit.*]]
  incr counted $count
  puts $report [format "%-14s %7d" $unit $count]
}
set total [llength [get_cells *]]
puts $report [format "%-14s %7d" other [expr {$total - $counted}]]
puts $report [format "%-14s %7d" total $total]
close $report
