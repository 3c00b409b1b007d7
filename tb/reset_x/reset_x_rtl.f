// ---------------------------------------------------------------------------
// reset_x_rtl.f : models and bench of the RTL reset run
// ---------------------------------------------------------------------------
tb/models/ICGx1_ASAP7_75t_L.sv
tb/models/fakeram_256x128.sv
tb/models/fakeram7_256x32.sv
tb/reset_x/reset_x_tb.sv
