# ---------------------------------------------------------------------------
# config.mk : layout settings of the spare-cell base (release 1.3)
# ---------------------------------------------------------------------------
#
# The base is the 112G grade laid out again with groups of spare cells. It
# takes the grade's settings as they stand (grade/config.mk, which takes
# release 1.0's) and adds only the spare groups, set here ahead of them.
# The plan's section on the spare-cell base gives the reasons.

SPARE_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))

# Groups created after global placement, ahead of the scan stitching
export SPARE_GROUPS_TCL = $(patsubst %/,%,$(dir $(SPARE_DIR)))/flow/spare_groups.tcl

# Most distance (um) between neighbouring groups along a channel or strip
# and in the analysis region's grid
export SPARE_PITCH = 20

# Keep-clear boxes (x0 y0 x1 y1, um) around the congested spots of the
# grade's placement and global routes, 2 um wider than each reported cell:
# the pass-through inputs crossing channel B's south end at about y 23, the
# mouth of channel B at y 16, and the column lattice's east part at x 200
# to 201 and x 211.5. The fourth box runs down the whole strip between the
# columns and the coefficient store (x 209.5 to 216): two groups that the
# targets over the store had moved into it stood beside two global-route
# edges at y 29 to 32 over their vertical capacity of 2 (run spare_2).
export SPARE_AVOID = 59.0 20.8 72.0 25.4  64.7 14.0 69.3 18.5  198.0 29.3 203.2 66.4  209.5 1.0 216.0 46.0 \
                     209.5 46.5 214.0 51.0

# Hold repair aims at 15 ps, 3 ps above the grade's. On the base's first
# layout (run spare_1) sign-off read the pass-through inputs' hold at FF
# 7.1 ps below the flow's aim of 12 ps (+4.9 ps), where the grade lost 3.8.
export HOLD_SLACK_MARGIN = 15

include $(patsubst %/,%,$(dir $(SPARE_DIR)))/grade/config.mk
