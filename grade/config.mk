# ---------------------------------------------------------------------------
# config.mk : layout settings of the 112G speed grade (release 1.2)
# ---------------------------------------------------------------------------
#
# The grade takes release 1.0's settings as they stand (flow/config.mk) and
# changes only what is set here, ahead of them. Every change is listed in
# the plan, section 13.

GRADE_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))

# Constraints at the grade's core period of 857 ps
FUNC_SDC = $(patsubst %/,%,$(dir $(GRADE_DIR)))/constraints/genk_ae_112g_func.sdc

# SLVT is loaded beside LVT, so that failing paths can be swapped to it; the
# grade's make include bars it from every other repair.
export ASAP7_USE_VT = LVT SLVT

# Cells on paths with less than this setup slack (ps) are swapped to SLVT
# after the tree and after global routing, ahead of sizing.
export SLVT_SWAP_MARGIN = 10

include $(patsubst %/,%,$(dir $(GRADE_DIR)))/flow/config.mk
