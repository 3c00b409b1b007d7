// ---------------------------------------------------------------------------
// genk_ae_tb.f : simulator file list of the testbench
// ---------------------------------------------------------------------------
tb/models/ICGx1_ASAP7_75t_L.sv
tb/models/fakeram_256x128.sv
tb/models/fakeram7_256x32.sv
rtl/ae_clock_gate.sv
rtl/ae_sync.sv
rtl/ae_reset_sync.sv
rtl/ae_sram_wide.sv
rtl/ae_sram_narrow.sv
rtl/ae_capture.sv
rtl/ae_reader.sv
rtl/ae_errgen.sv
rtl/ae_corr_column.sv
rtl/ae_corr_array.sv
rtl/ae_timing_corr.sv
rtl/ae_metric.sv
rtl/ae_update.sv
rtl/ae_coef_store.sv
rtl/ae_tap_port.sv
rtl/ae_regs.sv
rtl/ae_apb_bridge.sv
rtl/ae_passthru.sv
rtl/genk_ae.sv
tb/genk_ae_tb.sv
