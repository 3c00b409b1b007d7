# ---------------------------------------------------------------------------
# source.mk : release 1.5 sources, bench and comparison with release 1.4
# ---------------------------------------------------------------------------

POWER_DIR     ?= build/power
POWER_SRC      = $(POWER_DIR)/src
POWER_PATCHES  = $(sort $(wildcard eco/power/*.patch))
POWER_MODELS   = $(sort $(wildcard eco/power/models/*.sv))
POWER_RTL      = $(sort $(addprefix $(POWER_SRC)/,$(patsubst $(PAUSE_SRC)/%,%,$(PAUSE_RTL)) \
                   $(if $(POWER_PATCHES),$(shell sed -n 's|^+++ b/\(rtl/.*\.sv\)$$|\1|p' $(POWER_PATCHES)))))

# Release 1.4's runs, as its design file lists them, one word each
# ("test=random,seed=1")
POWER_RUNS = $(shell python3 -c 'import json, sys; \
               print(" ".join(",".join(word.lstrip("+") for word in run.split()) \
               for run in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' eco/pause/design.json)

.PHONY: power-src power-bench power-same

# ---------------------------------------------------------------------------
# Release 1.4 copy with the power patches on top
# ---------------------------------------------------------------------------

power-src: $(POWER_SRC)/applied

$(POWER_DIR)/src.sha: $(PAUSE_SRC)/applied FORCE
	$(call content_stamp,$(RTL_FILES) $(shell find tb -type f | sort) $(ECO_PATCHES) $(PAUSE_PATCHES) \
	  $(POWER_PATCHES) $(POWER_MODELS),)

# The bench sources stay release 1.4's. Its file lists are rewritten to name
# the release's RTL and its SRAM models, which flag a clock edge at a macro
# whose chip enable is low.
$(POWER_SRC)/applied: $(POWER_DIR)/src.sha
	rm -rf $(POWER_SRC)
	mkdir -p $(POWER_SRC)
	cp -r $(PAUSE_SRC)/rtl $(PAUSE_SRC)/tb $(POWER_SRC)/
	for patch in $(POWER_PATCHES); do \
	  patch -d $(POWER_SRC) -p1 --no-backup-if-mismatch --forward --quiet < $$patch || exit 1; \
	done
	find $(POWER_SRC)/tb -name '*.f' | sort | xargs sed -i \
	  -e 's|^\($(PAUSE_SRC)/\)\?tb/models/\(fakeram[0-9a-z_]*\.sv\)$$|eco/power/models/\2|' \
	  -e 's|^$(PAUSE_SRC)/|$(POWER_SRC)/|'
	find $(POWER_SRC)/tb -name '*.f' | sort | xargs sed -i \
	  -e '0,/^eco\/power\/models\/fakeram/s//eco\/power\/models\/scan_mode.sv\n&/'
	for list in $$(find $(POWER_SRC)/tb -name '*.f' | sort); do \
	  if grep -n -e '^$(PAUSE_SRC)/' -e '^tb/models/' $$list; then echo "$$list: names release 1.4's files"; exit 1; fi; \
	  for model in $(POWER_MODELS); do \
	    grep -qx $$model $$list || { echo "$$list: no $$model"; exit 1; }; \
	  done; \
	done
	touch $@

# ---------------------------------------------------------------------------
# Bench runs of the release copy
# ---------------------------------------------------------------------------

# The bench reads release 1.4's cases
power-bench: $(POWER_SRC)/applied $(PAUSE_SRC)/tests/cases/generated
	@test -n "$(POWER_RUNS)" || { echo "power-bench: no runs in eco/pause/design.json"; exit 1; }
	BENCH_DIR=$(POWER_DIR)/bench FILE_LIST=$(POWER_SRC)/tb/genk_ae_tb.f \
	  $(POWER_SRC)/tb/run_bench.sh $(foreach run,$(POWER_RUNS),"$(subst $(comma),$(space),$(run))")

# ---------------------------------------------------------------------------
# Every output but scan_out, cycle for cycle against release 1.4
# ---------------------------------------------------------------------------

# Both sides take release 1.4's bench with the port trace bound into the
# top. Release 1.4 runs on its own RTL and the plain SRAM models, release
# 1.5 on its RTL (POWER_SAME_RTL names another copy) and its own models.
# Each bench is built with an empty run list, and its runs are started here
# with the trace file as a plusarg. Every run goes on both sides and every
# pair of traces is compared before the verdict.
POWER_SAME_DIR   = $(POWER_DIR)/same
POWER_SAME_RTL  ?= $(POWER_SRC)/rtl
POWER_TRACE      = eco/power/port_trace.sv
POWER_PERIOD_NS  = 0.857

power-same: $(POWER_SRC)/applied $(PAUSE_SRC)/tests/cases/generated
	@test -n "$(POWER_RUNS)" || { echo "power-same: no runs in eco/pause/design.json"; exit 1; }
	rm -rf $(POWER_SAME_DIR)
	mkdir -p $(POWER_SAME_DIR)
	{ cat $(PAUSE_SRC)/tb/genk_ae_tb.f; echo $(POWER_TRACE); } > $(POWER_SAME_DIR)/release_1_4.f
	{ sed 's|^$(POWER_SRC)/rtl/|$(POWER_SAME_RTL)/|' $(POWER_SRC)/tb/genk_ae_tb.f; echo $(POWER_TRACE); } \
	  > $(POWER_SAME_DIR)/release_1_5.f
	for side in release_1_4 release_1_5; do \
	  BENCH_DIR=$(POWER_SAME_DIR)/$$side FILE_LIST=$(POWER_SAME_DIR)/$$side.f $(POWER_SRC)/tb/run_bench.sh "" \
	    > $(POWER_SAME_DIR)/$$side.build.log || { cat $(POWER_SAME_DIR)/$$side.build.log; exit 1; }; \
	done
	@failed=0; cycles=0; \
	printf '%-26s %-12s %-12s %10s  %s\n' run release_1_4 release_1_5 lines traces; \
	for run in $(POWER_RUNS); do \
	  verdicts=""; \
	  for side in release_1_4 release_1_5; do \
	    log=$(POWER_SAME_DIR)/$$side/$$run.log; \
	    $(POWER_SAME_DIR)/$$side/verilator/Vgenk_ae_tb $$(echo $$run | tr ',' '\n' | sed 's/^/+/') \
	      +period_ns=$(POWER_PERIOD_NS) +trace=$(POWER_SAME_DIR)/$$side/$$run.trace > $$log 2>&1; \
	    status=$$?; \
	    last=$$(grep -v -e '^- ' -e '^FIGURE ' -e '^ *$$' $$log | tail -n 1); \
	    if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then \
	      verdicts="$$verdicts pass"; \
	    else \
	      verdicts="$$verdicts FAIL"; failed=1; \
	    fi; \
	  done; \
	  reference=$(POWER_SAME_DIR)/release_1_4/$$run.trace; \
	  release=$(POWER_SAME_DIR)/release_1_5/$$run.trace; \
	  lines=$$(cat $$reference 2>/dev/null | wc -l); \
	  if [ ! -s $$reference ] || [ ! -s $$release ]; then \
	    result="MISSING or empty"; failed=1; \
	  elif cmp -s $$reference $$release; then \
	    result=same; cycles=$$((cycles + lines)); \
	  else \
	    result="DIFFER from line $$(cmp $$reference $$release | sed -n 's/.* line \([0-9]*\).*/\1/p')"; failed=1; \
	  fi; \
	  printf '%-26s %-12s %-12s %10d  %s\n' $$run $$verdicts $$lines "$$result"; \
	  if [ "$${result%% *}" = DIFFER ]; then diff $$reference $$release | head -n 4 | cut -c 1-160; fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "SAME FAIL"; exit 1; fi; \
	echo "SAME PASS: $(words $(POWER_RUNS)) runs, $$cycles cycles compared"
