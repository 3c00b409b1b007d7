# ---------------------------------------------------------------------------
# scan_enable_report.tcl : worst slew of the scan enable's tree at SS
# ---------------------------------------------------------------------------
#
# One session on a layout's database at the slow corner: with SCAN_ENABLE_SPEF
# the extracted parasitics of the routed layout, else placement estimates.
# The report names the stage given in SCAN_ENABLE_STAGE.

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_256x32.lib

read_db $::env(SCAN_ENABLE_DB)
read_sdc $::env(SCAN_ENABLE_SDC)
if {[info exists ::env(SCAN_ENABLE_SPEF)] && $::env(SCAN_ENABLE_SPEF) ne ""} {
  set_propagated_clock [all_clocks]
  read_spef $::env(SCAN_ENABLE_SPEF)
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

source $::env(LAYOUT_DIR)/scan_enable.tcl
scan_enable_report $::env(SCAN_ENABLE_REPORT) $::env(SCAN_ENABLE_STAGE) SS
