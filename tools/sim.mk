# ---------------------------------------------------------------------------
# sim.mk : how the simulator runs the own checks
# ---------------------------------------------------------------------------

POPPY   ?= poppy
THREADS ?= 4

tool_commands += $(POPPY)

# Four states and zero delay. The timescale applies only to sources that set
# none (the SRAM and clock-gate models).
SIM_OPTIONS = --threads $(THREADS) --seed 1 --timescale 1ps/1ps

# $(call simulate,TOP,LOG,ARGUMENTS): RTL and behavioural models
simulate = $(POPPY) sim $(SIM_OPTIONS) --top $(1) $(3) > $(2) 2>&1

# $(call simulate_gates,TOP,LOG,ARGUMENTS): a netlist on the kit's cell
# models, whose specify blocks are left out
simulate_gates = $(POPPY) sim $(SIM_OPTIONS) -nospecify --top $(1) $(3) > $(2) 2>&1
