# ---------------------------------------------------------------------------
# checks.mk : the project's own sign-off checks
# ---------------------------------------------------------------------------

CHECKS_MK := $(lastword $(MAKEFILE_LIST))

include tools/sim.mk

PYTHON    ?= python3
FLOW_HOME ?= /opt/orfs/flow
OWN_DIR   ?= build/own_checks
PNR_DIR   ?= build/flow/genk_ae
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))

# ---------------------------------------------------------------------------
# Database under check
# ---------------------------------------------------------------------------

# The placed design by default. After routing, give the final stage's DEF and
# netlist, for example
#   CHECK_DEF=$(PNR_DIR)/results/asap7/genk_ae/base/6_final.def
#   CHECK_NETLIST=$(PNR_DIR)/results/asap7/genk_ae/base/6_final.v
CHECK_DEF     ?= $(PNR_DIR)/placed.def
CHECK_NETLIST ?= $(PNR_DIR)/placed.v
FLOORPLAN_DEF ?= $(PNR_DIR)/floorplan.def
SLICE_SITES   ?= $(PNR_DIR)/slice_sites.tsv
SCAN_REPORT   ?= $(PNR_DIR)/reports/asap7/genk_ae/base/scan_chains.txt
TB_DIR        ?= tb

# A layout with spare cells names its group report; the spares then count
# into the utilization and have a check of their own.
SPARE_GROUPS  ?=

CHECK_VARS = CHECK_DEF=$(CHECK_DEF) CHECK_NETLIST=$(CHECK_NETLIST) FLOORPLAN_DEF=$(FLOORPLAN_DEF) \
             SLICE_SITES=$(SLICE_SITES) SCAN_REPORT=$(SCAN_REPORT) OWN_DIR=$(OWN_DIR) \
             RTL_FILES="$(RTL_FILES)" TB_DIR=$(TB_DIR) SPARE_GROUPS=$(SPARE_GROUPS)

OWN_CHECKS = scan-shift reset-x utilization slvt-share slice-distance $(if $(SPARE_GROUPS),spares)

.PHONY: own-checks $(OWN_CHECKS) spares

# Every check runs, also after one has failed
own-checks:
	@failed=""; passed=0; \
	for check in $(OWN_CHECKS); do \
	  echo "=== $$check"; \
	  if $(MAKE) --no-print-directory -f $(CHECKS_MK) $(CHECK_VARS) $$check; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed="$$failed $$check"; \
	  fi; \
	done; \
	echo "own checks on $(CHECK_DEF): $$passed passed, $$(echo $$failed | wc -w) failed$${failed:+ ($$failed )}"; \
	test -z "$$failed"

# ---------------------------------------------------------------------------
# Cell models
# ---------------------------------------------------------------------------

# The kit ships Verilog models for RVT only. Run-time copies carry the names
# of the other flavours, since the function is the same.
KIT_VERILOG = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v \
                $(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v))
CELL_MODELS = $(foreach flavour,L SL R,$(OWN_DIR)/cells/asap7_$(flavour).v)

$(OWN_DIR)/cells/asap7_%.v: $(KIT_VERILOG)
	@test -n "$(KIT_VERILOG)" || { echo "no cell models under $(FLOW_HOME)/platforms/asap7/verilog"; exit 1; }
	@mkdir -p $(@D)
	@echo "cell models $@"
	@cat $(KIT_VERILOG) | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' > $@

# ---------------------------------------------------------------------------
# Scan shift
# ---------------------------------------------------------------------------

# Chain lengths and clocks come from the stitching report; the bench takes
# them as plusargs and expects every stage to invert.
scan-shift: $(CELL_MODELS)
	@test -f $(CHECK_NETLIST) || { echo "scan-shift: no netlist $(CHECK_NETLIST)"; exit 1; }
	@test -f $(SCAN_REPORT) || { echo "scan-shift: no stitching report $(SCAN_REPORT)"; exit 1; }
	@mkdir -p $(OWN_DIR)/scan
	awk '/^chain / { printf "+length_%d=%d\n+clock_%d=%s\n", $$2, $$4, $$2, $$3 }' $(SCAN_REPORT) \
	  > $(OWN_DIR)/scan/chains.f
	@echo "netlist $(CHECK_NETLIST), chains from $(SCAN_REPORT)"
	@$(call simulate_gates,scan_shift_tb,$(OWN_DIR)/scan/scan_shift.log, \
	  -f $(TB_DIR)/scan/scan_shift.f -f $(OWN_DIR)/scan/chains.f $(CHECK_NETLIST) $(CELL_MODELS)); \
	status=$$?; \
	sed -n '/^chain  clock/,$$p' $(OWN_DIR)/scan/scan_shift.log; \
	test $$status -eq 0 && grep -q '^SCAN PASS' $(OWN_DIR)/scan/scan_shift.log

# ---------------------------------------------------------------------------
# Four-state reset
# ---------------------------------------------------------------------------

# The same bench runs on the RTL and on the netlist under check
reset-x: $(CELL_MODELS)
	@test -n "$(RTL_FILES)" || { echo "reset-x: no RTL"; exit 1; }
	@test -f $(CHECK_NETLIST) || { echo "reset-x: no netlist $(CHECK_NETLIST)"; exit 1; }
	@mkdir -p $(OWN_DIR)/reset_x
	@echo "RTL: $(words $(RTL_FILES)) files"
	@$(call simulate,reset_x_tb,$(OWN_DIR)/reset_x/rtl.log,-f $(TB_DIR)/reset_x/reset_x_rtl.f $(RTL_FILES)); \
	status=$$?; \
	grep -v "warning:" $(OWN_DIR)/reset_x/rtl.log; \
	test $$status -eq 0 && grep -q '^RESET_X PASS' $(OWN_DIR)/reset_x/rtl.log
	@echo "netlist $(CHECK_NETLIST)"
	@$(call simulate_gates,reset_x_tb,$(OWN_DIR)/reset_x/netlist.log, \
	  -f $(TB_DIR)/reset_x/reset_x_netlist.f $(CHECK_NETLIST) $(CELL_MODELS)); \
	status=$$?; \
	grep -v "warning:" $(OWN_DIR)/reset_x/netlist.log; \
	test $$status -eq 0 && grep -q '^RESET_X PASS' $(OWN_DIR)/reset_x/netlist.log

# ---------------------------------------------------------------------------
# Floorplan and placement targets
# ---------------------------------------------------------------------------

utilization:
	$(PYTHON) scripts/check_utilization.py --def $(FLOORPLAN_DEF) $(if $(SPARE_GROUPS),--spares $(CHECK_DEF)) \
	  $(if $(UTILIZATION_TARGET),--utilization $(UTILIZATION_TARGET)) $(if $(RATIO_OF),--ratio-of $(RATIO_OF))

# A metal-only change names the spares it uses in SPARES_USED, one a line
SPARES_USED ?=

spares:
	@test -n "$(SPARE_GROUPS)" || { echo "spares: no group report named"; exit 1; }
	$(PYTHON) scripts/check_spares.py --def $(CHECK_DEF) --groups $(SPARE_GROUPS) --sites $(SLICE_SITES) \
	  --chains $(SCAN_REPORT)$(if $(SPARES_USED), --used $(SPARES_USED))

slvt-share:
	$(PYTHON) scripts/check_slvt.py $(CHECK_DEF) $(CHECK_NETLIST)

slice-distance:
	$(PYTHON) scripts/check_slice.py --def $(CHECK_DEF) --sites $(SLICE_SITES)
