# ---------------------------------------------------------------------------
# scan_swap.tcl : plain flops to scan flops
# ---------------------------------------------------------------------------

# Every DFFHQNxN becomes the SDFHxN of its threshold flavour, with the same
# name, clock, data and QN net. SE goes to scan_en. SI is tied low until the
# chains are stitched after global placement. SDFH stores D as QN = !D with
# SE low, like DFFHQN, so function and polarity stay as synthesized.

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 910 "no net scan_en to drive the scan enables"
}

set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
set tie        [odb::dbInst_create $block $tie_master scan_tie_low]
set tie_net    [odb::dbNet_create $block scan_tie_low_net]
[$tie findITerm L] connect $tie_net

set swapped 0
set skipped {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
    if {[string match DFF* $master_name] || [string match DHL* $master_name] || [string match DLL* $master_name]} {
      lappend skipped "[$inst getName] ($master_name)"
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]

  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set name     [$inst getName]
  set location [$inst getLocation]
  set status   [$inst getPlacementStatus]
  set orient   [$inst getOrient]

  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
  }
  [$scan findITerm SE] connect $scan_enable
  [$scan findITerm SI] connect $tie_net
  if {$status ne "NONE"} {
    $scan setOrient $orient
    $scan setLocation {*}$location
    $scan setPlacementStatus $status
  }
  incr swapped
}

utl::info FLW 911 "scan swap: $swapped flops now scan flops"
if {[llength $skipped]} {
  utl::error FLW 912 "flops without a scan twin: [join [lrange $skipped 0 9] {, }]"
}
