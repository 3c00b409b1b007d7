# ---------------------------------------------------------------------------
# synth_def.tcl : synthesised netlist as an unplaced final DEF
# ---------------------------------------------------------------------------

# The crossing search needs connectivity alone, so the synthesised netlist
# stands in for the routed database and the layout is not rebuilt.
set netlist   build/flow/synth/genk_ae.v
set def       build/flow/genk_ae/results/asap7/genk_ae/base/6_final.def
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set lef_dir   $flow_home/platforms/asap7/lef

# Views
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavour {R L SL SRAM} {
  read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $lef_dir/fakeram_256x128.lef
read_lef $lef_dir/fakeram7_256x32.lef

# Netlist
read_verilog $netlist
link_design genk_ae
file mkdir [file dirname $def]
write_def $def
