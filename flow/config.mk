# ---------------------------------------------------------------------------
# config.mk : layout settings for genk_ae on asap7
# ---------------------------------------------------------------------------

LAYOUT_DIR  := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(patsubst %/,%,$(dir $(LAYOUT_DIR)))
export LAYOUT_DIR PROJECT_DIR

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

export PLATFORM        = asap7
export DESIGN_NAME     = genk_ae
export DESIGN_NICKNAME = genk_ae

export VERILOG_FILES   = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
# A build with its own constraints names them in FUNC_SDC.
FUNC_SDC              ?= $(PROJECT_DIR)/constraints/genk_ae_func.sdc
export SDC_FILE        = $(FUNC_SDC)

# ---------------------------------------------------------------------------
# Libraries and corners
# ---------------------------------------------------------------------------

export ASAP7_USE_VT   ?= LVT

MACRO_NAMES            = fakeram_256x128 fakeram7_256x32
export ADDITIONAL_LEFS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

# The core holds standard cells with scan flops plus the nine macros at 54%,
# as a 2:1 rectangle of whole sites (0.054 um) and rows (0.27 um): about
# 13,690 um2 of cells after the scan swap at 31 lag columns, over 0.54.
CORE_WIDTH            ?= 225.072
CORE_HEIGHT           ?= 112.59
CORE_MARGIN           ?= 1.08
export DIE_AREA        = 0 0 $(shell echo "$(CORE_WIDTH) + 2 * $(CORE_MARGIN)" | bc) $(shell echo "$(CORE_HEIGHT) + 2 * $(CORE_MARGIN)" | bc)
export CORE_AREA       = $(CORE_MARGIN) $(CORE_MARGIN) $(shell echo "$(CORE_WIDTH) + $(CORE_MARGIN)" | bc) $(shell echo "$(CORE_HEIGHT) + $(CORE_MARGIN)" | bc)

export FOOTPRINT_TCL        = $(LAYOUT_DIR)/pins.tcl
export POST_FLOORPLAN_TCL   = $(LAYOUT_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL  = $(LAYOUT_DIR)/macros.tcl
export PDN_TCL              = $(LAYOUT_DIR)/pdn.tcl

# Pitch (um) of the M7, M8 and M9 straps; the grid script's 21.6 um unless
# a layout sets it
export PDN_STRAP_PITCH     ?=

# Macro keep-out: rows are cut 2 um around every macro
export MACRO_PLACE_HALO     = 2 2
export MACRO_ROWS_HALO_X    = 2
export MACRO_ROWS_HALO_Y    = 2

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

export PLACE_DENSITY          ?= 0.64

export GPL_TIMING_DRIVEN       = 1
export GPL_ROUTABILITY_DRIVEN  = 1

# The slice placement comes from the netlist, so it lives in the build.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(SLICE_PLACEMENT_TCL)
export POST_GLOBAL_PLACE_TCL        = $(LAYOUT_DIR)/scan_stitch.tcl

export SCAN_CHAINS    = 16
export SCAN_BUS_CLOCK = pclk

# Slew margin (percent) and longest wire (um) of the scan enable's own
# buffer tree, built after the clock tree with every other net held
# (flow/scan_enable.tcl). Unset here, so the flow's repair buffers scan_en
# like any net.
export SCAN_ENABLE_SLEW_MARGIN ?=
export SCAN_ENABLE_MAX_WIRE    ?=

# Spare cells: a build that has them names the script that creates their
# groups. It runs after global placement, ahead of the stitching above, so
# that the spare flops join the chains. Unset here, so no spares.
export SPARE_GROUPS_TCL ?=

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

# The SRAM clock pins leave the net before the tree and return on an early
# branch after it, then the constraints are read again and timing repaired.
export PRE_CTS_TCL            = $(LAYOUT_DIR)/cts_pre.tcl
export POST_CTS_TCL           = $(LAYOUT_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export FUNC_SDC_FILE          = $(FUNC_SDC)

# Where the RTL puts a clock gate in front of each macro, a build names the
# gate's cell here: the gate then serves as the macro's branch driver in
# place of the buffer. Unset here, so a buffer drives each branch.
export SRAM_CLOCK_GATE_CELL  ?=

# Tree cells, the root's, and skew bound (ps)
export CTS_BUF_LIST          ?= BUFx12f_ASAP7_75t_L
export CTS_ROOT_BUF          ?= $(CTS_BUF_LIST)
export CTS_MAX_SKEW           = 25

# Slew (ps) that the tree's leaves aim at on the register clock pins; the
# library's pace by default
export CTS_LEAF_SLEW         ?=

# Repairs aim past zero, because sign-off's extracted timing can read a few
# ps worse than the flow's estimates, hold at the fast corner most of all.
# The pass-through inputs bind hold at FF, and sign-off reads them about
# 6 ps below the flow, so hold aims at 12 ps to keep 5 ps in sign-off.
export HOLD_SLACK_MARGIN      ?= 12
export SETUP_SLACK_MARGIN     ?= 5

# A hold aim (ps) of their own for the paths from chosen input ports (glob
# patterns), met after the tree by slower delay cells as the ports' buffers
# (flow/hold_inputs.tcl). Unset here, so those paths take the aim above.
export HOLD_INPUT_MARGIN      ?=
export HOLD_INPUT_PORTS       ?=

# Threshold swap ahead of repair: with a margin set (ps), cells on the paths
# that miss it after the tree and after global routing are swapped to SLVT,
# which has the same footprints, before sizing. Unset here, so no swap.
export SLVT_SWAP_MARGIN       ?=

# Power recovery after the repair: the share of paths with slack that give
# it up for power, and the setup slack (ps) that they keep. Unset here, so
# no recovery.
export POWER_RECOVER_PERCENT  ?=
export POWER_RECOVER_MARGIN   ?= 20

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

export POST_GLOBAL_ROUTE_TCL = $(LAYOUT_DIR)/route_reports.tcl

# ---------------------------------------------------------------------------
# Finish
# ---------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL = $(LAYOUT_DIR)/layer_rc.tcl
