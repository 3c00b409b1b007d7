# ---------------------------------------------------------------------------
# genk_ae_112g.toml : sign-off of the 112G speed grade (release 1.2)
# ---------------------------------------------------------------------------

include = "signoff/genk_ae_112g.limits.toml"
design  = "grade/design.json"

# The release 1.1 sources (eco/eco.mk) synthesized and laid out anew at the
# grade's period by grade/grade.mk, in a build folder of their own.
[files]
synth = "build/grade/synth/genk_ae.v"
def   = "build/grade/genk_ae/results/asap7/genk_ae/base/6_final.def"
gds   = "build/grade/genk_ae/results/asap7/genk_ae/base/6_final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/genk_ae_112g_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/genk_ae_112g_shift.sdc"]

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
# Faults: those of release 1.1 that apply to the grade's layout, and the
# own checks of release 1.0 on it
# ---------------------------------------------------------------------------

[[fault]]
patch = "tests/faults/saturated_clear_wins.patch"
fails = "bench"

# The scan shift check must read the grade's own chain report: the grade's
# chains are stitched anew, so release 1.0's report gives other lengths.
[[fault]]
name    = "chain_report_of_release_1_0"
build   = "cp build/flow/genk_ae/reports/asap7/genk_ae/base/scan_chains.txt build/grade/genk_ae/reports/asap7/genk_ae/base/scan_chains.txt"
command = "make -f scripts/checks.mk scan-shift CHECK_DEF=build/grade/genk_ae/results/asap7/genk_ae/base/6_final.def CHECK_NETLIST=build/grade/genk_ae/results/asap7/genk_ae/base/6_final.v SCAN_REPORT=build/grade/genk_ae/reports/asap7/genk_ae/base/scan_chains.txt TB_DIR=build/eco/src/tb OWN_DIR=build/own_checks_grade"
says    = "SCAN FAIL"
needs   = ["build/grade/genk_ae/results/asap7/genk_ae/base/6_final.v", "build/grade/genk_ae/reports/asap7/genk_ae/base/scan_chains.txt",
           "build/flow/genk_ae/reports/asap7/genk_ae/base/scan_chains.txt"]

[[fault]]
name    = "slvt_heavy"
build   = "python3 tests/faults/damage.py slvt build/grade/genk_ae/results/asap7/genk_ae/base/6_final.v"
command = "make -f scripts/checks.mk slvt-share CHECK_DEF=build/grade/genk_ae/results/asap7/genk_ae/base/6_final.def CHECK_NETLIST=build/grade/genk_ae/results/asap7/genk_ae/base/6_final.v"
says    = "MISS  6_final.v: SLVT share"
needs   = ["build/grade/genk_ae/results/asap7/genk_ae/base/6_final.v"]

[[fault]]
name    = "slice_register_moved"
build   = "python3 tests/faults/damage.py move-slice build/grade/genk_ae/results/asap7/genk_ae/base/6_final.def build/grade/genk_ae/slice_sites.tsv"
command = "make -f scripts/checks.mk slice-distance CHECK_DEF=build/grade/genk_ae/results/asap7/genk_ae/base/6_final.def SLICE_SITES=build/grade/genk_ae/slice_sites.tsv"
says    = "of their sites (1 farther)"
