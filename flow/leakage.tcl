# ---------------------------------------------------------------------------
# leakage.tcl : leakage of a routed layout by threshold flavour, one corner
# ---------------------------------------------------------------------------
#
# Reads the Liberty of LEAKAGE_CORNER (TT unless set) for the flavours in
# LEAKAGE_VT (LVT unless set) and the macros, then the database
# LEAKAGE_DB, and writes to LEAKAGE_REPORT the count and the leakage power
# of the cells of each group: logic cells by flavour, fill, decap and tap
# cells, and macros. A cell that no Liberty times stops the script.

set lib_dir  $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corner   [expr {[info exists ::env(LEAKAGE_CORNER)] ? $::env(LEAKAGE_CORNER) : "TT"}]
set flavours [expr {[info exists ::env(LEAKAGE_VT)] ? $::env(LEAKAGE_VT) : "LVT"}]

foreach vt $flavours {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz]
  }
  read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_2*.lib]
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_256x32.lib
read_db $::env(LEAKAGE_DB)

set scene [sta::cmd_scene]
foreach group {logic_LVT logic_SLVT fill_decap_tap macro} {
  set count($group) 0
  set leakage($group) 0.0
}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    set group macro
  } elseif {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
    set group fill_decap_tap
  } elseif {[string match *_ASAP7_75t_SL $master]} {
    set group logic_SLVT
  } elseif {[string match *_ASAP7_75t_L $master]} {
    set group logic_LVT
  } else {
    utl::error FLW 950 "no flavour for $master of [$inst getName]"
  }
  set sta_inst [sta::find_instance [$inst getName]]
  if {$sta_inst eq "NULL" || $sta_inst eq ""} {
    utl::error FLW 951 "[$inst getName] is not in the timing graph"
  }
  if {[$sta_inst liberty_cell] eq "NULL" && $group ne "fill_decap_tap"} {
    utl::error FLW 952 "no Liberty for $master at $corner"
  }
  incr count($group)
  set leakage($group) [expr {$leakage($group) + [lindex [sta::instance_power $sta_inst $scene] 2]}]
}

set report [open $::env(LEAKAGE_REPORT) w]
puts $report "Leakage power at $corner, flavours $flavours, of [file tail $::env(LEAKAGE_DB)]"
puts $report [format "%-16s %8s %14s" group cells leakage_uW]
set total 0.0
foreach group {logic_LVT logic_SLVT fill_decap_tap macro} {
  puts $report [format "%-16s %8d %14.3f" $group $count($group) [expr {$leakage($group) * 1e6}]]
  set total [expr {$total + $leakage($group)}]
}
puts $report [format "%-16s %8s %14.3f" total "" [expr {$total * 1e6}]]
close $report
