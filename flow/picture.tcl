# ---------------------------------------------------------------------------
# picture.tcl : layout picture of a DEF
# ---------------------------------------------------------------------------

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach lef [lsort [glob $lef_dir/asap7sc7p5t_28_*_1x_220121a.lef]] {
  read_lef $lef
}
read_lef $lef_dir/fakeram_256x128.lef
read_lef $lef_dir/fakeram7_256x32.lef
read_def $::env(PICTURE_DEF)

# The supply grid would hide the cells, and display controls need a window,
# so this scratch session drops its wires before drawing.
foreach name {VDD VSS} {
  set net [[ord::get_db_block] findNet $name]
  if {$net ne "NULL"} {
    foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
  }
}

# The headless renderer draws without a window; under -gui it fails.
save_image -resolution 0.2 $::env(PICTURE_PNG)
