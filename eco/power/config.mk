# ---------------------------------------------------------------------------
# config.mk : layout settings of the grade's low-power layout
# ---------------------------------------------------------------------------
#
# Release 1.5 takes the spare-cell base's settings as they stand
# (spare/config.mk, which takes the grade's and release 1.0's) and changes
# only what is set here, ahead of them.

POWER_LAYOUT_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))

# Each macro's clock comes through the clock gate of its wrapper, which
# takes the place of the branch buffer. A one-x gate gives about 325 ps of
# slew into the 25 fF clock pin at SS, past the macro's 227 ps tables; the
# four-x gate gives about 90 ps.
export SRAM_CLOCK_GATE_CELL = ICGx4_ASAP7_75t_L

include $(patsubst %/,%,$(dir $(patsubst %/,%,$(dir $(POWER_LAYOUT_DIR)))))/spare/config.mk
