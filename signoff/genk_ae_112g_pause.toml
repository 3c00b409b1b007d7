# ---------------------------------------------------------------------------
# genk_ae_112g_pause.toml : sign-off of the pause change (release 1.4)
# ---------------------------------------------------------------------------

include = "signoff/genk_ae_112g.limits.toml"
design  = "eco/pause/design.json"

# The change is the routed spare-cell base with spares rewired on M1 to M7:
# the grade's limits and constraints, the release 1.1 sources with the pause
# patch, and the layout that eco/pause/pause.mk writes from the base.
[files]
synth = "build/pause/resynth/synth/genk_ae.v"
def   = "build/pause/genk_ae/results/asap7/genk_ae/pause/6_final.def"
gds   = "build/pause/genk_ae/results/asap7/genk_ae/pause/6_final.gds"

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
# Frozen: the routed spare-cell base is the start
# ---------------------------------------------------------------------------

# Only wires and vias on M1 to M7 may change. Every cell, filler and decap
# cell stays with its master, name and place, and the supply straps on M8
# and M9 with their vias from M7 up stay as they are.
[frozen]
start  = "build/spare/genk_ae/results/asap7/genk_ae/base/6_final.def"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
reason = "a metal-only change: the pause logic uses spare cells of the base, rewired on M1 to M7"

# ---------------------------------------------------------------------------
# Goals of the change
# ---------------------------------------------------------------------------

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# The connection table touches 67 nets: those whose pins it moves and the
# new ones.
[[goal]]
figure = "nets_rerouted"
max    = 67

# ---------------------------------------------------------------------------
# Faults: the new function, the stage's check of the base, and the base's
# own checks and spare check on the change's layout
# ---------------------------------------------------------------------------

[[fault]]
patch = "tests/faults/pause_schedule_reads_gated.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/pause_saturated_clear_wins.patch"
fails = "bench"

# The table names the base's synthesized nets, so the stage stops on a base
# whose routed DEF is not run spare_4's.
[[fault]]
name    = "base_def_not_as_recorded"
build   = "echo >> build/spare/genk_ae/results/asap7/genk_ae/base/6_final.def"
command = "make --no-print-directory pause-base"
says    = "MISS  base routed DEF (run spare_4)"
needs   = ["build/spare/genk_ae/results/asap7/genk_ae/base/6_final.def"]

# The four-state reset check reads CTRL after each reset: on the base's
# netlist, which has no pause_clamped, it must fail.
[[fault]]
name    = "reset_x_on_the_base"
build   = "cp build/spare/genk_ae/results/asap7/genk_ae/base/6_final.v build/pause/genk_ae/results/asap7/genk_ae/pause/6_final.v"
command = "make -f scripts/checks.mk reset-x CHECK_NETLIST=build/pause/genk_ae/results/asap7/genk_ae/pause/6_final.v RTL_FILES='build/pause/src/rtl/ae_apb_bridge.sv build/pause/src/rtl/ae_capture.sv build/pause/src/rtl/ae_clamp_event.sv build/pause/src/rtl/ae_clock_gate.sv build/pause/src/rtl/ae_coef_store.sv build/pause/src/rtl/ae_corr_array.sv build/pause/src/rtl/ae_corr_column.sv build/pause/src/rtl/ae_errgen.sv build/pause/src/rtl/ae_metric.sv build/pause/src/rtl/ae_passthru.sv build/pause/src/rtl/ae_reader.sv build/pause/src/rtl/ae_regs.sv build/pause/src/rtl/ae_reset_sync.sv build/pause/src/rtl/ae_saturated.sv build/pause/src/rtl/ae_sram_narrow.sv build/pause/src/rtl/ae_sram_wide.sv build/pause/src/rtl/ae_sync.sv build/pause/src/rtl/ae_tap_port.sv build/pause/src/rtl/ae_timing_corr.sv build/pause/src/rtl/ae_update.sv build/pause/src/rtl/genk_ae.sv' TB_DIR=build/pause/src/tb OWN_DIR=build/own_checks_pause"
says    = "RESET_X FAIL CTRL reads 01 after presetn alone"
needs   = ["build/spare/genk_ae/results/asap7/genk_ae/base/6_final.v", "build/pause/genk_ae/results/asap7/genk_ae/pause/6_final.v"]

# The scan chains are the base's: the scan shift check must read its report
[[fault]]
name    = "chain_report_of_the_grade"
build   = "cp build/grade/genk_ae/reports/asap7/genk_ae/base/scan_chains.txt build/spare/genk_ae/reports/asap7/genk_ae/base/scan_chains.txt"
command = "make -f scripts/checks.mk scan-shift CHECK_DEF=build/pause/genk_ae/results/asap7/genk_ae/pause/6_final.def CHECK_NETLIST=build/pause/genk_ae/results/asap7/genk_ae/pause/6_final.v SCAN_REPORT=build/spare/genk_ae/reports/asap7/genk_ae/base/scan_chains.txt TB_DIR=build/pause/src/tb OWN_DIR=build/own_checks_pause"
says    = "SCAN FAIL"
needs   = ["build/pause/genk_ae/results/asap7/genk_ae/pause/6_final.v", "build/spare/genk_ae/reports/asap7/genk_ae/base/scan_chains.txt",
           "build/grade/genk_ae/reports/asap7/genk_ae/base/scan_chains.txt"]

[[fault]]
name    = "slvt_heavy"
build   = "python3 tests/faults/damage.py slvt build/pause/genk_ae/results/asap7/genk_ae/pause/6_final.v"
command = "make -f scripts/checks.mk slvt-share CHECK_DEF=build/pause/genk_ae/results/asap7/genk_ae/pause/6_final.def CHECK_NETLIST=build/pause/genk_ae/results/asap7/genk_ae/pause/6_final.v"
says    = "MISS  6_final.v: SLVT share"
needs   = ["build/pause/genk_ae/results/asap7/genk_ae/pause/6_final.v"]

[[fault]]
name    = "slice_register_moved"
build   = "python3 tests/faults/damage.py move-slice build/pause/genk_ae/results/asap7/genk_ae/pause/6_final.def build/spare/genk_ae/slice_sites.tsv"
command = "make -f scripts/checks.mk slice-distance CHECK_DEF=build/pause/genk_ae/results/asap7/genk_ae/pause/6_final.def SLICE_SITES=build/spare/genk_ae/slice_sites.tsv SCAN_REPORT=build/spare/genk_ae/reports/asap7/genk_ae/base/scan_chains.txt"
says    = "of their sites (1 farther)"

[[fault]]
name    = "used_spare_moved"
build   = "python3 tests/faults/damage.py spares used-moved build/pause/genk_ae/results/asap7/genk_ae/pause/6_final.def --list build/pause/spares_used.txt"
command = "make -f scripts/checks.mk spares CHECK_DEF=build/pause/genk_ae/results/asap7/genk_ae/pause/6_final.def SPARE_GROUPS=build/spare/genk_ae/reports/asap7/genk_ae/base/spare_groups.txt SLICE_SITES=build/spare/genk_ae/slice_sites.tsv SCAN_REPORT=build/spare/genk_ae/reports/asap7/genk_ae/base/scan_chains.txt SPARES_USED=build/pause/spares_used.txt"
says    = "MISS  every used spare at its planned site"
needs   = ["build/pause/genk_ae/results/asap7/genk_ae/pause/6_final.def", "build/spare/genk_ae/reports/asap7/genk_ae/base/spare_groups.txt", "build/spare/genk_ae/slice_sites.tsv",
           "build/spare/genk_ae/reports/asap7/genk_ae/base/scan_chains.txt", "build/pause/spares_used.txt"]

[[fault]]
name    = "used_spare_resized"
build   = "python3 tests/faults/damage.py spares used-resized build/pause/genk_ae/results/asap7/genk_ae/pause/6_final.def --list build/pause/spares_used.txt"
command = "make -f scripts/checks.mk spares CHECK_DEF=build/pause/genk_ae/results/asap7/genk_ae/pause/6_final.def SPARE_GROUPS=build/spare/genk_ae/reports/asap7/genk_ae/base/spare_groups.txt SLICE_SITES=build/spare/genk_ae/slice_sites.tsv SCAN_REPORT=build/spare/genk_ae/reports/asap7/genk_ae/base/scan_chains.txt SPARES_USED=build/pause/spares_used.txt"
says    = "MISS  every spare of its planned master"
needs   = ["build/pause/genk_ae/results/asap7/genk_ae/pause/6_final.def", "build/spare/genk_ae/reports/asap7/genk_ae/base/spare_groups.txt", "build/spare/genk_ae/slice_sites.tsv",
           "build/spare/genk_ae/reports/asap7/genk_ae/base/scan_chains.txt", "build/pause/spares_used.txt"]

[[fault]]
name    = "used_spare_not_fixed"
build   = "python3 tests/faults/damage.py spares used-unfixed build/pause/genk_ae/results/asap7/genk_ae/pause/6_final.def --list build/pause/spares_used.txt"
command = "make -f scripts/checks.mk spares CHECK_DEF=build/pause/genk_ae/results/asap7/genk_ae/pause/6_final.def SPARE_GROUPS=build/spare/genk_ae/reports/asap7/genk_ae/base/spare_groups.txt SLICE_SITES=build/spare/genk_ae/slice_sites.tsv SCAN_REPORT=build/spare/genk_ae/reports/asap7/genk_ae/base/scan_chains.txt SPARES_USED=build/pause/spares_used.txt"
says    = "MISS  every spare fixed"
needs   = ["build/pause/genk_ae/results/asap7/genk_ae/pause/6_final.def", "build/spare/genk_ae/reports/asap7/genk_ae/base/spare_groups.txt", "build/spare/genk_ae/slice_sites.tsv",
           "build/spare/genk_ae/reports/asap7/genk_ae/base/scan_chains.txt", "build/pause/spares_used.txt"]

[[fault]]
name    = "used_spare_left_off_the_list"
build   = "python3 tests/faults/damage.py spares used-forgotten build/pause/genk_ae/results/asap7/genk_ae/pause/6_final.def --list build/pause/spares_used.txt"
command = "make -f scripts/checks.mk spares CHECK_DEF=build/pause/genk_ae/results/asap7/genk_ae/pause/6_final.def SPARE_GROUPS=build/spare/genk_ae/reports/asap7/genk_ae/base/spare_groups.txt SLICE_SITES=build/spare/genk_ae/slice_sites.tsv SCAN_REPORT=build/spare/genk_ae/reports/asap7/genk_ae/base/scan_chains.txt SPARES_USED=build/pause/spares_used.txt"
says    = "MISS  every unused spare input tied"
needs   = ["build/pause/genk_ae/results/asap7/genk_ae/pause/6_final.def", "build/spare/genk_ae/reports/asap7/genk_ae/base/spare_groups.txt", "build/spare/genk_ae/slice_sites.tsv",
           "build/spare/genk_ae/reports/asap7/genk_ae/base/scan_chains.txt", "build/pause/spares_used.txt"]

[[fault]]
name    = "used_list_names_no_spare"
build   = "python3 tests/faults/damage.py spares used-unplanned build/pause/genk_ae/results/asap7/genk_ae/pause/6_final.def --list build/pause/spares_used.txt"
command = "make -f scripts/checks.mk spares CHECK_DEF=build/pause/genk_ae/results/asap7/genk_ae/pause/6_final.def SPARE_GROUPS=build/spare/genk_ae/reports/asap7/genk_ae/base/spare_groups.txt SLICE_SITES=build/spare/genk_ae/slice_sites.tsv SCAN_REPORT=build/spare/genk_ae/reports/asap7/genk_ae/base/scan_chains.txt SPARES_USED=build/pause/spares_used.txt"
says    = "MISS  used list names"
needs   = ["build/pause/genk_ae/results/asap7/genk_ae/pause/6_final.def", "build/spare/genk_ae/reports/asap7/genk_ae/base/spare_groups.txt", "build/spare/genk_ae/slice_sites.tsv",
           "build/spare/genk_ae/reports/asap7/genk_ae/base/scan_chains.txt", "build/pause/spares_used.txt"]

[[fault]]
name    = "unused_spare_input_on_signal"
build   = "python3 tests/faults/damage.py spares input-on-signal build/pause/genk_ae/results/asap7/genk_ae/pause/6_final.def"
command = "make -f scripts/checks.mk spares CHECK_DEF=build/pause/genk_ae/results/asap7/genk_ae/pause/6_final.def SPARE_GROUPS=build/spare/genk_ae/reports/asap7/genk_ae/base/spare_groups.txt SLICE_SITES=build/spare/genk_ae/slice_sites.tsv SCAN_REPORT=build/spare/genk_ae/reports/asap7/genk_ae/base/scan_chains.txt SPARES_USED=build/pause/spares_used.txt"
says    = "MISS  every unused spare input tied"
needs   = ["build/pause/genk_ae/results/asap7/genk_ae/pause/6_final.def", "build/spare/genk_ae/reports/asap7/genk_ae/base/spare_groups.txt", "build/spare/genk_ae/slice_sites.tsv",
           "build/spare/genk_ae/reports/asap7/genk_ae/base/scan_chains.txt", "build/pause/spares_used.txt"]

[[fault]]
name    = "unused_spare_output_on_signal"
build   = "python3 tests/faults/damage.py spares output-on-signal build/pause/genk_ae/results/asap7/genk_ae/pause/6_final.def"
command = "make -f scripts/checks.mk spares CHECK_DEF=build/pause/genk_ae/results/asap7/genk_ae/pause/6_final.def SPARE_GROUPS=build/spare/genk_ae/reports/asap7/genk_ae/base/spare_groups.txt SLICE_SITES=build/spare/genk_ae/slice_sites.tsv SCAN_REPORT=build/spare/genk_ae/reports/asap7/genk_ae/base/scan_chains.txt SPARES_USED=build/pause/spares_used.txt"
says    = "MISS  every unused combinational spare's output open"
needs   = ["build/pause/genk_ae/results/asap7/genk_ae/pause/6_final.def", "build/spare/genk_ae/reports/asap7/genk_ae/base/spare_groups.txt", "build/spare/genk_ae/slice_sites.tsv",
           "build/spare/genk_ae/reports/asap7/genk_ae/base/scan_chains.txt", "build/pause/spares_used.txt"]

[[fault]]
name    = "spare_flop_behind_clock_gate"
build   = "python3 tests/faults/damage.py spares gated-clock build/pause/genk_ae/results/asap7/genk_ae/pause/6_final.def"
command = "make -f scripts/checks.mk spares CHECK_DEF=build/pause/genk_ae/results/asap7/genk_ae/pause/6_final.def SPARE_GROUPS=build/spare/genk_ae/reports/asap7/genk_ae/base/spare_groups.txt SLICE_SITES=build/spare/genk_ae/slice_sites.tsv SCAN_REPORT=build/spare/genk_ae/reports/asap7/genk_ae/base/scan_chains.txt SPARES_USED=build/pause/spares_used.txt"
says    = "MISS  every spare flop clocked from clk"
needs   = ["build/pause/genk_ae/results/asap7/genk_ae/pause/6_final.def", "build/spare/genk_ae/reports/asap7/genk_ae/base/spare_groups.txt", "build/spare/genk_ae/slice_sites.tsv",
           "build/spare/genk_ae/reports/asap7/genk_ae/base/scan_chains.txt", "build/pause/spares_used.txt"]

[[fault]]
name    = "spare_flop_off_chain"
build   = "python3 tests/faults/damage.py spares off-chain build/pause/genk_ae/results/asap7/genk_ae/pause/6_final.def"
command = "make -f scripts/checks.mk spares CHECK_DEF=build/pause/genk_ae/results/asap7/genk_ae/pause/6_final.def SPARE_GROUPS=build/spare/genk_ae/reports/asap7/genk_ae/base/spare_groups.txt SLICE_SITES=build/spare/genk_ae/slice_sites.tsv SCAN_REPORT=build/spare/genk_ae/reports/asap7/genk_ae/base/scan_chains.txt SPARES_USED=build/pause/spares_used.txt"
says    = "MISS  every spare flop on a scan chain"
needs   = ["build/pause/genk_ae/results/asap7/genk_ae/pause/6_final.def", "build/spare/genk_ae/reports/asap7/genk_ae/base/spare_groups.txt", "build/spare/genk_ae/slice_sites.tsv",
           "build/spare/genk_ae/reports/asap7/genk_ae/base/scan_chains.txt", "build/pause/spares_used.txt"]

# Groups used whole leave the analysis region without spares for a later
# change: the reach and capacity of the spares left must fail.
[[fault]]
name    = "analysis_groups_used_up"
build   = "python3 tests/faults/damage.py spares used-whole-groups build/pause/genk_ae/results/asap7/genk_ae/pause/6_final.def --region analysis --list build/pause/spares_used.txt"
command = "make -f scripts/checks.mk spares CHECK_DEF=build/pause/genk_ae/results/asap7/genk_ae/pause/6_final.def SPARE_GROUPS=build/spare/genk_ae/reports/asap7/genk_ae/base/spare_groups.txt SLICE_SITES=build/spare/genk_ae/slice_sites.tsv SCAN_REPORT=build/spare/genk_ae/reports/asap7/genk_ae/base/scan_chains.txt SPARES_USED=build/pause/spares_used.txt"
says    = "MISS  for all"
needs   = ["build/pause/genk_ae/results/asap7/genk_ae/pause/6_final.def", "build/spare/genk_ae/reports/asap7/genk_ae/base/spare_groups.txt", "build/spare/genk_ae/slice_sites.tsv",
           "build/spare/genk_ae/reports/asap7/genk_ae/base/scan_chains.txt", "build/pause/spares_used.txt"]

[[fault]]
name    = "channel_groups_removed"
build   = "python3 tests/faults/damage.py spares drop-region build/pause/genk_ae/results/asap7/genk_ae/pause/6_final.def --region chB"
command = "make -f scripts/checks.mk spares CHECK_DEF=build/pause/genk_ae/results/asap7/genk_ae/pause/6_final.def SPARE_GROUPS=build/spare/genk_ae/reports/asap7/genk_ae/base/spare_groups.txt SLICE_SITES=build/spare/genk_ae/slice_sites.tsv SCAN_REPORT=build/spare/genk_ae/reports/asap7/genk_ae/base/scan_chains.txt SPARES_USED=build/pause/spares_used.txt"
says    = "MISS  every standard cell within 15 um of a group"
needs   = ["build/pause/genk_ae/results/asap7/genk_ae/pause/6_final.def", "build/spare/genk_ae/reports/asap7/genk_ae/base/spare_groups.txt", "build/spare/genk_ae/slice_sites.tsv",
           "build/spare/genk_ae/reports/asap7/genk_ae/base/scan_chains.txt", "build/pause/spares_used.txt"]

[[fault]]
name    = "spare_utilization_band"
build   = "python3 tests/faults/damage.py spares inflate build/pause/genk_ae/results/asap7/genk_ae/pause/6_final.def --copies 3"
command = "make -f scripts/checks.mk utilization CHECK_DEF=build/pause/genk_ae/results/asap7/genk_ae/pause/6_final.def FLOORPLAN_DEF=build/spare/genk_ae/floorplan.def SPARE_GROUPS=build/spare/genk_ae/reports/asap7/genk_ae/base/spare_groups.txt"
says    = "MISS  utilization at the floorplan"
needs   = ["build/pause/genk_ae/results/asap7/genk_ae/pause/6_final.def", "build/spare/genk_ae/floorplan.def", "build/spare/genk_ae/reports/asap7/genk_ae/base/spare_groups.txt"]
