// ---------------------------------------------------------------------------
// scan_mode.sv : the top's scan_en as the SRAM models see it
// ---------------------------------------------------------------------------

// Each SRAM model's file list names this file, so it is guarded against a
// second inclusion. Outside a genk_ae the value stays unknown, and the
// models flag nothing.
`ifndef GENK_AE_SCAN_MODE_SV
`define GENK_AE_SCAN_MODE_SV

package genk_ae_scan_mode;
  logic scan_en = 1'bx;
endpackage

module genk_ae_scan_probe (
  input logic scan_en
);

  always @(scan_en) genk_ae_scan_mode::scan_en = scan_en;

endmodule

bind genk_ae genk_ae_scan_probe u_scan_probe (.scan_en(scan_en));

`endif
