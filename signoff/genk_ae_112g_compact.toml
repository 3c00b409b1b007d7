# ---------------------------------------------------------------------------
# genk_ae_112g_compact.toml : sign-off of the grade's compact slot
# ---------------------------------------------------------------------------

include = "signoff/genk_ae_112g_compact.limits.toml"
design  = "compact/design.json"

# Release 1.6 is release 1.5, its sources and settings, laid out again in a
# slot at least 10% smaller by compact/compact.mk. The limits are release
# 1.5's with the die's goal. The spare cells need no entry of their own, as
# in the base.
[files]
synth = "build/compact/synth/genk_ae.v"
def   = "build/compact/genk_ae/results/asap7/genk_ae/base/6_final.def"
gds   = "build/compact/genk_ae/results/asap7/genk_ae/base/6_final.gds"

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
model = ["eco/power/models/scan_mode.sv", "eco/power/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["eco/power/models/scan_mode.sv", "eco/power/models/fakeram7_256x32.sv"]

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
# Faults: release 1.5's, on this layout
# ---------------------------------------------------------------------------

[[fault]]
patch = "tests/faults/power_saturated_clear_wins.patch"
fails = "bench"

# The macro clock gates. A gate that stays open, or closes a cycle late,
# gives the macro an edge with its chip enable low, which the release's
# macro models flag; one that opens a cycle late loses the access.
[[fault]]
patch = "tests/faults/power_gate_enable_high.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/power_gate_closes_late.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/power_gate_opens_late.patch"
fails = "bench"

# The scan shift check must read the base's own chain report, which counts
# the spare flops: the grade's report, without them, gives other lengths.
[[fault]]
name    = "chain_report_of_the_grade"
build   = "cp build/grade/genk_ae/reports/asap7/genk_ae/base/scan_chains.txt build/compact/genk_ae/reports/asap7/genk_ae/base/scan_chains.txt"
command = "make -f scripts/checks.mk scan-shift CHECK_DEF=build/compact/genk_ae/results/asap7/genk_ae/base/6_final.def CHECK_NETLIST=build/compact/genk_ae/results/asap7/genk_ae/base/6_final.v SCAN_REPORT=build/compact/genk_ae/reports/asap7/genk_ae/base/scan_chains.txt TB_DIR=build/power/src/tb OWN_DIR=build/own_checks_compact"
says    = "SCAN FAIL"
needs   = ["build/compact/genk_ae/results/asap7/genk_ae/base/6_final.v", "build/compact/genk_ae/reports/asap7/genk_ae/base/scan_chains.txt",
           "build/grade/genk_ae/reports/asap7/genk_ae/base/scan_chains.txt"]

[[fault]]
name    = "slvt_heavy"
build   = "python3 tests/faults/damage.py slvt build/compact/genk_ae/results/asap7/genk_ae/base/6_final.v"
command = "make -f scripts/checks.mk slvt-share CHECK_DEF=build/compact/genk_ae/results/asap7/genk_ae/base/6_final.def CHECK_NETLIST=build/compact/genk_ae/results/asap7/genk_ae/base/6_final.v"
says    = "MISS  6_final.v: SLVT share"
needs   = ["build/compact/genk_ae/results/asap7/genk_ae/base/6_final.v"]

[[fault]]
name    = "slice_register_moved"
build   = "python3 tests/faults/damage.py move-slice build/compact/genk_ae/results/asap7/genk_ae/base/6_final.def build/compact/genk_ae/slice_sites.tsv"
command = "make -f scripts/checks.mk slice-distance CHECK_DEF=build/compact/genk_ae/results/asap7/genk_ae/base/6_final.def SLICE_SITES=build/compact/genk_ae/slice_sites.tsv SCAN_REPORT=build/compact/genk_ae/reports/asap7/genk_ae/base/scan_chains.txt"
says    = "of their sites (1 farther)"

# The spare check, each item on a copy of the routed DEF damaged in one way

# channel B's groups removed: its cells lose their reach
[[fault]]
name    = "spare_channel_groups_removed"
build   = "python3 tests/faults/damage.py spares drop-region build/compact/genk_ae/results/asap7/genk_ae/base/6_final.def --region chB"
command = "make -f scripts/checks.mk spares CHECK_DEF=build/compact/genk_ae/results/asap7/genk_ae/base/6_final.def SPARE_GROUPS=build/compact/genk_ae/reports/asap7/genk_ae/base/spare_groups.txt SLICE_SITES=build/compact/genk_ae/slice_sites.tsv SCAN_REPORT=build/compact/genk_ae/reports/asap7/genk_ae/base/scan_chains.txt"
says    = "MISS  every standard cell within 15 um of a group"
needs   = ["build/compact/genk_ae/results/asap7/genk_ae/base/6_final.def", "build/compact/genk_ae/reports/asap7/genk_ae/base/spare_groups.txt", "build/compact/genk_ae/slice_sites.tsv",
           "build/compact/genk_ae/reports/asap7/genk_ae/base/scan_chains.txt"]

# the analysis region's groups removed: its units lose their capacity
[[fault]]
name    = "spare_analysis_groups_removed"
build   = "python3 tests/faults/damage.py spares drop-region build/compact/genk_ae/results/asap7/genk_ae/base/6_final.def --region analysis"
command = "make -f scripts/checks.mk spares CHECK_DEF=build/compact/genk_ae/results/asap7/genk_ae/base/6_final.def SPARE_GROUPS=build/compact/genk_ae/reports/asap7/genk_ae/base/spare_groups.txt SLICE_SITES=build/compact/genk_ae/slice_sites.tsv SCAN_REPORT=build/compact/genk_ae/reports/asap7/genk_ae/base/scan_chains.txt"
says    = "MISS  for all"
needs   = ["build/compact/genk_ae/results/asap7/genk_ae/base/6_final.def", "build/compact/genk_ae/reports/asap7/genk_ae/base/spare_groups.txt", "build/compact/genk_ae/slice_sites.tsv",
           "build/compact/genk_ae/reports/asap7/genk_ae/base/scan_chains.txt"]

# one NAND spare's input taken off its tie cell onto a signal net
[[fault]]
name    = "spare_input_on_signal"
build   = "python3 tests/faults/damage.py spares input-on-signal build/compact/genk_ae/results/asap7/genk_ae/base/6_final.def"
command = "make -f scripts/checks.mk spares CHECK_DEF=build/compact/genk_ae/results/asap7/genk_ae/base/6_final.def SPARE_GROUPS=build/compact/genk_ae/reports/asap7/genk_ae/base/spare_groups.txt SLICE_SITES=build/compact/genk_ae/slice_sites.tsv SCAN_REPORT=build/compact/genk_ae/reports/asap7/genk_ae/base/scan_chains.txt"
says    = "MISS  every spare input tied"
needs   = ["build/compact/genk_ae/results/asap7/genk_ae/base/6_final.def", "build/compact/genk_ae/reports/asap7/genk_ae/base/spare_groups.txt", "build/compact/genk_ae/slice_sites.tsv",
           "build/compact/genk_ae/reports/asap7/genk_ae/base/scan_chains.txt"]

# one inverter spare's output joined to a signal net
[[fault]]
name    = "spare_output_on_signal"
build   = "python3 tests/faults/damage.py spares output-on-signal build/compact/genk_ae/results/asap7/genk_ae/base/6_final.def"
command = "make -f scripts/checks.mk spares CHECK_DEF=build/compact/genk_ae/results/asap7/genk_ae/base/6_final.def SPARE_GROUPS=build/compact/genk_ae/reports/asap7/genk_ae/base/spare_groups.txt SLICE_SITES=build/compact/genk_ae/slice_sites.tsv SCAN_REPORT=build/compact/genk_ae/reports/asap7/genk_ae/base/scan_chains.txt"
says    = "MISS  every combinational spare's output open"
needs   = ["build/compact/genk_ae/results/asap7/genk_ae/base/6_final.def", "build/compact/genk_ae/reports/asap7/genk_ae/base/spare_groups.txt", "build/compact/genk_ae/slice_sites.tsv",
           "build/compact/genk_ae/reports/asap7/genk_ae/base/scan_chains.txt"]

# one spare flop's clock taken from behind a clock gate
[[fault]]
name    = "spare_flop_behind_clock_gate"
build   = "python3 tests/faults/damage.py spares gated-clock build/compact/genk_ae/results/asap7/genk_ae/base/6_final.def"
command = "make -f scripts/checks.mk spares CHECK_DEF=build/compact/genk_ae/results/asap7/genk_ae/base/6_final.def SPARE_GROUPS=build/compact/genk_ae/reports/asap7/genk_ae/base/spare_groups.txt SLICE_SITES=build/compact/genk_ae/slice_sites.tsv SCAN_REPORT=build/compact/genk_ae/reports/asap7/genk_ae/base/scan_chains.txt"
says    = "MISS  every spare flop clocked from clk"
needs   = ["build/compact/genk_ae/results/asap7/genk_ae/base/6_final.def", "build/compact/genk_ae/reports/asap7/genk_ae/base/spare_groups.txt", "build/compact/genk_ae/slice_sites.tsv",
           "build/compact/genk_ae/reports/asap7/genk_ae/base/scan_chains.txt"]

# one spare flop's scan input left open, which breaks its chain
[[fault]]
name    = "spare_flop_off_chain"
build   = "python3 tests/faults/damage.py spares off-chain build/compact/genk_ae/results/asap7/genk_ae/base/6_final.def"
command = "make -f scripts/checks.mk spares CHECK_DEF=build/compact/genk_ae/results/asap7/genk_ae/base/6_final.def SPARE_GROUPS=build/compact/genk_ae/reports/asap7/genk_ae/base/spare_groups.txt SLICE_SITES=build/compact/genk_ae/slice_sites.tsv SCAN_REPORT=build/compact/genk_ae/reports/asap7/genk_ae/base/scan_chains.txt"
says    = "MISS  every spare flop on a scan chain"
needs   = ["build/compact/genk_ae/results/asap7/genk_ae/base/6_final.def", "build/compact/genk_ae/reports/asap7/genk_ae/base/spare_groups.txt", "build/compact/genk_ae/slice_sites.tsv",
           "build/compact/genk_ae/reports/asap7/genk_ae/base/scan_chains.txt"]

# one group moved onto a column register's site
[[fault]]
name    = "spare_group_on_slice_site"
build   = "python3 tests/faults/damage.py spares onto-slice-site build/compact/genk_ae/results/asap7/genk_ae/base/6_final.def --sites build/compact/genk_ae/slice_sites.tsv"
command = "make -f scripts/checks.mk spares CHECK_DEF=build/compact/genk_ae/results/asap7/genk_ae/base/6_final.def SPARE_GROUPS=build/compact/genk_ae/reports/asap7/genk_ae/base/spare_groups.txt SLICE_SITES=build/compact/genk_ae/slice_sites.tsv SCAN_REPORT=build/compact/genk_ae/reports/asap7/genk_ae/base/scan_chains.txt"
says    = "MISS  no group under a macro"
needs   = ["build/compact/genk_ae/results/asap7/genk_ae/base/6_final.def", "build/compact/genk_ae/reports/asap7/genk_ae/base/spare_groups.txt", "build/compact/genk_ae/slice_sites.tsv",
           "build/compact/genk_ae/reports/asap7/genk_ae/base/scan_chains.txt"]

# one NAND spare resized to NAND2x2
[[fault]]
name    = "spare_resized"
build   = "python3 tests/faults/damage.py spares resize build/compact/genk_ae/results/asap7/genk_ae/base/6_final.def"
command = "make -f scripts/checks.mk spares CHECK_DEF=build/compact/genk_ae/results/asap7/genk_ae/base/6_final.def SPARE_GROUPS=build/compact/genk_ae/reports/asap7/genk_ae/base/spare_groups.txt SLICE_SITES=build/compact/genk_ae/slice_sites.tsv SCAN_REPORT=build/compact/genk_ae/reports/asap7/genk_ae/base/scan_chains.txt"
says    = "MISS  every spare of its planned master"
needs   = ["build/compact/genk_ae/results/asap7/genk_ae/base/6_final.def", "build/compact/genk_ae/reports/asap7/genk_ae/base/spare_groups.txt", "build/compact/genk_ae/slice_sites.tsv",
           "build/compact/genk_ae/reports/asap7/genk_ae/base/scan_chains.txt"]

# one XOR spare left PLACED instead of FIXED
[[fault]]
name    = "spare_not_fixed"
build   = "python3 tests/faults/damage.py spares unfix build/compact/genk_ae/results/asap7/genk_ae/base/6_final.def"
command = "make -f scripts/checks.mk spares CHECK_DEF=build/compact/genk_ae/results/asap7/genk_ae/base/6_final.def SPARE_GROUPS=build/compact/genk_ae/reports/asap7/genk_ae/base/spare_groups.txt SLICE_SITES=build/compact/genk_ae/slice_sites.tsv SCAN_REPORT=build/compact/genk_ae/reports/asap7/genk_ae/base/scan_chains.txt"
says    = "MISS  every spare fixed"
needs   = ["build/compact/genk_ae/results/asap7/genk_ae/base/6_final.def", "build/compact/genk_ae/reports/asap7/genk_ae/base/spare_groups.txt", "build/compact/genk_ae/slice_sites.tsv",
           "build/compact/genk_ae/reports/asap7/genk_ae/base/scan_chains.txt"]

# The spare check must read the base's own chain report, which counts every
# scan flop and the spare flops: the grade's report counts neither
[[fault]]
name    = "spare_chain_report_of_the_grade"
build   = "cp build/grade/genk_ae/reports/asap7/genk_ae/base/scan_chains.txt build/compact/genk_ae/reports/asap7/genk_ae/base/scan_chains.txt"
command = "make -f scripts/checks.mk spares CHECK_DEF=build/compact/genk_ae/results/asap7/genk_ae/base/6_final.def SPARE_GROUPS=build/compact/genk_ae/reports/asap7/genk_ae/base/spare_groups.txt SLICE_SITES=build/compact/genk_ae/slice_sites.tsv SCAN_REPORT=build/compact/genk_ae/reports/asap7/genk_ae/base/scan_chains.txt"
says    = "MISS  chain report counts"
needs   = ["build/compact/genk_ae/results/asap7/genk_ae/base/6_final.def", "build/compact/genk_ae/reports/asap7/genk_ae/base/spare_groups.txt", "build/compact/genk_ae/slice_sites.tsv", "build/compact/genk_ae/reports/asap7/genk_ae/base/scan_chains.txt", "build/grade/genk_ae/reports/asap7/genk_ae/base/scan_chains.txt"]

# The utilization with the spares counted, seen to leave its band when the
# spare cells are four times as many
[[fault]]
name    = "spare_utilization_band"
build   = "python3 tests/faults/damage.py spares inflate build/compact/genk_ae/results/asap7/genk_ae/base/6_final.def --copies 3"
command = "make -f scripts/checks.mk utilization UTILIZATION_TARGET=0.6105 RATIO_OF=die CHECK_DEF=build/compact/genk_ae/results/asap7/genk_ae/base/6_final.def FLOORPLAN_DEF=build/compact/genk_ae/floorplan.def SPARE_GROUPS=build/compact/genk_ae/reports/asap7/genk_ae/base/spare_groups.txt"
says    = "MISS  utilization at the floorplan"
needs   = ["build/compact/genk_ae/results/asap7/genk_ae/base/6_final.def", "build/compact/genk_ae/floorplan.def", "build/compact/genk_ae/reports/asap7/genk_ae/base/spare_groups.txt"]
