# ---------------------------------------------------------------------------
# config.mk : layout settings of the grade's compact slot (release 1.6)
# ---------------------------------------------------------------------------
#
# Release 1.6 is release 1.5 in a slot at least 10% smaller. It takes
# release 1.5's settings as they stand (eco/power/config.mk, which takes the
# spare-cell base's, the grade's and release 1.0's) and changes only what is
# set here. The outline comes first, so that release 1.0's settings derive
# the die and core from it; the rest comes after the include, where it
# overrides the base's values. The plan's section on the compact slot gives
# the derivation of every figure.

COMPACT_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))

# Outline: release 1.5's synthesized cells, spares and macros (13,885 um2)
# at 61.05%, as a 2:1 rectangle of whole sites (0.054 um) and rows
# (0.27 um): 3,970 sites by 393 rows, a die of 216.54 x 108.27 um
# (23,445 um2) with the 1.08 um margin. 393 rows keep one row for each of
# the 388 pass-through bits.
CORE_WIDTH  = 214.38
CORE_HEIGHT = 106.11

include $(patsubst %/,%,$(dir $(COMPACT_DIR)))/eco/power/config.mk

# Straps of M7, M8 and M9 at 20.85 um, so that the eleventh M9 pair stands
# at the east edge of the core (1.0 + 10 x 20.85 + 4.8 = 214.3 um) and the
# east part of the core is fed from both sides; at the earlier 21.6 um the
# last pair ended 14 um short of the edge.
export PDN_STRAP_PITCH = 20.85

# Spare groups: 63 as in the base. The compact core's analysis region is
# 98.65 um wide, which 20 um cuts in five columns of groups (57 groups);
# 19.5 um cuts it in six.
export SPARE_PITCH = 19.5

# Keep-clear boxes of the spare step (x0 y0 x1 y1, um), drawn from this
# layout's own global routes (run compact_1), 2 um wider than each reported
# cell: the south strip under channel C's mouth (x 99.2 to 100.3, y 6.3 to
# 13.1) and under the third sample bank (x 78.7 to 79.8, y 11.4 to 13.1),
# channel C beside the ends of the decision stack (y 46.2 and 100.9), the
# column lattice's east part (x 193.2 to 194.4, y 20.5 to 59.9) and one
# cell at x 152.2, y 53.0. The base's boxes are coordinates of the grade's
# layout; one of them would now cover the coefficient store.
export SPARE_AVOID = 97.2 4.3 102.3 15.1  76.7 9.4 81.8 15.1  100.0 44.2 104.6 48.7  100.0 98.9 104.6 103.5 \
                     191.2 18.5 196.4 61.9  150.2 51.0 154.8 55.6

# The scan enable's cone is buffered on its own after the clock tree, to a
# slew half the library's 320 ps on placement estimates (160 ps), with no
# wire longer than 40 um, and held so for the rest of the flow
# (flow/scan_enable.tcl). Three of twelve layouts of release 1.5 missed
# 320 ps on a few of its pins. Estimates read the cone's nets 1.6 to 2.3
# times faster than the routed layout's extraction, most of all long nets
# from weak inverters (run compact_2: 128 ps estimated, 294 ps extracted on
# a 101 um net of 19 loads).
export SCAN_ENABLE_SLEW_MARGIN = 50
export SCAN_ENABLE_MAX_WIRE    = 40

# The pass-through and scan inputs' paths get a hold aim of 42 ps of their
# own: their port buffers stand beside their registers after global
# placement and take slower cells after the tree (flow/hold_inputs.tcl
# gives the reasons); every other path keeps the base's 15 ps. Sign-off
# read the pass-through inputs' hold at FF 4 to 18 ps below the flow's
# 15 ps (runs compact_1 to compact_5: +10.8, +6.0, -2.6 and +3.0 ps); with
# their buffers moved and an aim of 35 ps the worst was +12.7 ps (run
# compact_11), and with 42 ps the worst hold moved to a scan input
# (scan_in[12], +9.5 ps, run compact_13), which joins them here.
export HOLD_INPUT_MARGIN = 42
export HOLD_INPUT_PORTS  = pt_in_* scan_in*
