# ---------------------------------------------------------------------------
# genk_ae_saturated.toml : sign-off of the release 1.1 ECO layout
# ---------------------------------------------------------------------------

include = "signoff/genk_ae.limits.toml"
design  = "eco/design.json"

# The patched sources and their synthesis come from eco/eco.mk; the layout
# is the release 1.0 database with the ECO's cells added and routed.
[files]
synth = "build/eco/synth/genk_ae.v"
def   = "build/flow/genk_ae/results/asap7/genk_ae/eco/6_final.def"
gds   = "build/flow/genk_ae/results/asap7/genk_ae/eco/6_final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/genk_ae_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/genk_ae_shift.sdc"]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# ---------------------------------------------------------------------------
# Ports that the specification ignores
# ---------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["paddr[0]", "paddr[1]", "pprot"]
reason = "accesses are word aligned, so paddr[1:0] is ignored, and every access is accepted whatever its pprot (interface specification, sections 5.1 and 5.2)"

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the scan swap after the floorplan and the stitching after global placement add the chains; the RTL ties scan_out low"

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------

# Raw resets
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset.stage1_q"]
modes  = ["func"]
reason = "rst_n is asynchronous and enters the core reset synchroniser, two plain flops on clk"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
to     = ["u_apb_reset.stage1_q"]
modes  = ["func"]
reason = "presetn is asynchronous and enters the APB reset synchroniser, two plain flops on pclk"

# Reset status of each domain as seen by the other
[[crossing]]
scheme = "reset"
from   = ["u_apb_reset.stage2_q"]
modes  = ["func"]
reason = "the synchronised APB reset reaches the core side only through u_apb_rst_sync, two flops on clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core_reset.g_stretch.reset_q"]
reason = "the stretched core reset reaches the APB side through u_core_rst_sync, two flops on pclk"

# Bridge handshake
[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_bridge.req_q"]
reason = "four-phase request from the APB side, caught by u_req_sync on clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_bridge.ack_q"]
reason = "four-phase acknowledge from the core side, caught by u_ack_sync on pclk"

# Data that the handshake qualifies
[[crossing]]
scheme = "qualified"
from   = ["u_apb_bridge.hold_addr_q", "u_apb_bridge.hold_write_q", "u_apb_bridge.hold_wdata_q", "u_apb_bridge.hold_strb_q"]
to     = ["u_apb_bridge.bus_addr_q", "u_apb_bridge.bus_write_q", "u_apb_bridge.bus_wdata_q", "u_apb_bridge.bus_strb_q"]
reason = "the APB side holds the access from setup until it completes; the core side copies it in the first cycle that the synchronised request is high"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_bridge.ack_rdata_q", "u_apb_bridge.ack_err_q"]
to     = ["u_apb_bridge.prdata_q", "u_apb_bridge.pslverr_q"]
reason = "the core side holds read data and error from bus_done until the next access; the APB side samples them through a clock gate enabled by the synchronised acknowledge"

# ---------------------------------------------------------------------------
# Frozen: the routed release 1.0 layout is the start
# ---------------------------------------------------------------------------

[frozen]
start = "build/flow/genk_ae/results/asap7/genk_ae/base/6_final.def"
keep  = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "u_regs.u_saturated.flags_q[0]$_SDFF_PP0_", "u_regs.u_saturated.flags_q[1]$_SDFF_PP0_",
  "u_regs.u_saturated.flags_q[2]$_SDFF_PP0_", "u_regs.u_saturated.flags_q[3]$_SDFF_PP0_",
  "u_regs.u_saturated.flags_q[4]$_SDFF_PP0_", "u_regs.u_saturated.flags_q[5]$_SDFF_PP0_",
  "u_regs.u_saturated.flags_q[6]$_SDFF_PP0_", "u_regs.u_saturated.flags_q[7]$_SDFF_PP0_",
  "u_update.u_clamp_event.clamped_q$_DFF_P_",
]
reason = "the nine flops of the change are new sinks of the clock tree: the eight SATURATED flags on the ungated clk leaf of u_regs.apb_req_q, and the clamp flop on the leaf of the update unit's write gate that clocks u_update.push_addr_q"

# ---------------------------------------------------------------------------
# Goals of the ECO, from its first run (ECO plan, section 12.3)
# ---------------------------------------------------------------------------

[[goal]]
figure = "cells_added"
max    = 80

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 166

# ---------------------------------------------------------------------------
# Faults
# ---------------------------------------------------------------------------

[[fault]]
patch = "tests/faults/saturated_clear_wins.patch"
fails = "bench"

# The scan shift check must read the ECO's own chain report: with the
# release 1.0 report in its place, chains 5 and 11 are eight and one flop
# short.
[[fault]]
name    = "chain_report_of_release_1_0"
build   = "cp build/flow/genk_ae/reports/asap7/genk_ae/base/scan_chains.txt build/eco/edits/scan_chains.txt"
command = "make -f scripts/checks.mk scan-shift CHECK_DEF=build/flow/genk_ae/results/asap7/genk_ae/eco/6_final.def CHECK_NETLIST=build/flow/genk_ae/results/asap7/genk_ae/eco/6_final.v SCAN_REPORT=build/eco/edits/scan_chains.txt TB_DIR=build/eco/src/tb OWN_DIR=build/own_checks_eco"
says    = "SCAN FAIL"
needs   = ["build/flow/genk_ae/results/asap7/genk_ae/eco/6_final.v", "build/eco/edits/scan_chains.txt",
           "build/flow/genk_ae/reports/asap7/genk_ae/base/scan_chains.txt"]
