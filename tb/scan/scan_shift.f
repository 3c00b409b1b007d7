// ---------------------------------------------------------------------------
// scan_shift.f : simulator file list of the scan shift test
// ---------------------------------------------------------------------------
tb/models/fakeram_256x128.sv
tb/models/fakeram7_256x32.sv
tb/scan/scan_shift_tb.sv
