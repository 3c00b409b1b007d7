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

# The tree is built of BUFx6f below a BUFx12f root, and its leaves aim at a
# slew of 55 ps at SS, where the builder's own aim is the library's 32.6 ps.
# The grade's tree of BUFx12f alone drew 3.49 mW at TT, 1.9 mW of it in 343
# leaf buffers driving about 19 registers each (run power_1). With BUFx6f
# alone and the library's aim the builder needs about 800 leaves, most of
# 5 to 8 registers; with the slower aim 563 leaves do (run power_12).
# Sign-off holds the clock pins' slew to 60 ps at TT.
export CTS_BUF_LIST  = BUFx6f_ASAP7_75t_L
export CTS_ROOT_BUF  = BUFx12f_ASAP7_75t_L
export CTS_LEAF_SLEW = 55

include $(patsubst %/,%,$(dir $(patsubst %/,%,$(dir $(POWER_LAYOUT_DIR)))))/spare/config.mk
