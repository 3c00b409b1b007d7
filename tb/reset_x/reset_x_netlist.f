// ---------------------------------------------------------------------------
// reset_x_netlist.f : models and bench of the netlist reset run
// ---------------------------------------------------------------------------
tb/models/fakeram_256x128.sv
tb/models/fakeram7_256x32.sv
tb/reset_x/reset_x_tb.sv
