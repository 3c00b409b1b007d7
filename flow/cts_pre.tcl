# ---------------------------------------------------------------------------
# cts_pre.tcl : SRAM clock pins off the tree, clock wire values
# ---------------------------------------------------------------------------

set block [ord::get_db_block]

# The tree builder would give the macros a tree of their own, clocked well
# before the registers. Their clock pins leave the net here and return on an
# early branch of the register tree after it is built (cts_post.tcl).
# Where the RTL gates each macro's clock, the gate's clock pin leaves the
# net instead, and the gate becomes the macro's branch driver.
set gated [expr {[info exists ::env(SRAM_CLOCK_GATE_CELL)] && $::env(SRAM_CLOCK_GATE_CELL) ne ""}]
set ::sram_clock_pins {}
set ::sram_clock_gates [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} continue
  lappend ::sram_clock_pins [$inst getName]
  if {!$gated} {
    $pin disconnect
    continue
  }
  set gate ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq "" || [llength [$net getITerms]] != 2} {
    utl::error FLW 932 "[$inst getName]: clock pin not driven by a clock gate alone"
  }
  dict set ::sram_clock_gates [$inst getName] [$gate getName]
  [$gate findITerm CLK] disconnect
}
utl::info FLW 930 "[llength $::sram_clock_pins] SRAM clock pins held off the tree, [dict size $::sram_clock_gates] through their clock gates"

# Clock nets route on M4 to M7, which have far less resistance than the
# platform's clock wire estimate, so the tree is built with M5's values.
set_wire_rc -clock -layer M5
