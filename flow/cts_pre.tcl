# ---------------------------------------------------------------------------
# cts_pre.tcl : SRAM clock pins off the tree, clock wire values
# ---------------------------------------------------------------------------

set block [ord::get_db_block]

# The tree builder would give the macros a tree of their own, clocked well
# before the registers. Their clock pins leave the net here and return on an
# early branch of the register tree after it is built (cts_post.tcl).
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  if {[$pin getNet] eq "NULL"} continue
  lappend ::sram_clock_pins [$inst getName]
  $pin disconnect
}
utl::info FLW 930 "[llength $::sram_clock_pins] SRAM clock pins held off the tree"

# Clock nets route on M4 to M7, which have far less resistance than the
# platform's clock wire estimate, so the tree is built with M5's values.
set_wire_rc -clock -layer M5
