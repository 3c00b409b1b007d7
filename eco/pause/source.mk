# ---------------------------------------------------------------------------
# source.mk : release 1.4 sources, cases and bench
# ---------------------------------------------------------------------------

PAUSE_SRC     = $(PAUSE_DIR)/src
PAUSE_PATCHES = $(sort $(wildcard eco/pause/*.patch))
PAUSE_RTL     = $(sort $(addprefix $(PAUSE_SRC)/,$(patsubst $(ECO_SRC)/%,%,$(ECO_RTL)) \
                  $(shell sed -n 's|^+++ b/\(rtl/.*\.sv\)$$|\1|p' $(PAUSE_PATCHES))))

.PHONY: pause-src pause-cases pause-bench pause-same

# ---------------------------------------------------------------------------
# Release 1.1 copy with the pause patches on top
# ---------------------------------------------------------------------------

pause-src: $(PAUSE_SRC)/applied

$(PAUSE_DIR)/src.sha: $(ECO_SRC)/applied FORCE
	$(call content_stamp,$(RTL_FILES) $(shell find tb -type f | sort) $(ECO_PATCHES) $(PAUSE_PATCHES),)

$(PAUSE_SRC)/applied: $(PAUSE_DIR)/src.sha
	rm -rf $(PAUSE_SRC)
	mkdir -p $(PAUSE_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(PAUSE_SRC)/
	for patch in $(PAUSE_PATCHES); do \
	  patch -d $(PAUSE_SRC) -p1 --no-backup-if-mismatch --forward --quiet < $$patch || exit 1; \
	done
	touch $@

# The release 1.4 cases of the bench, from the reference model
pause-cases: $(PAUSE_SRC)/tests/cases/generated

PAUSE_MODEL = model/genk_ae_model.py model/gen_cases.py model/genk_ae_pause.py model/gen_cases_1_4.py

$(PAUSE_SRC)/tests/cases/generated: $(PAUSE_SRC)/applied $(PAUSE_MODEL)
	python3 model/gen_cases_1_4.py --out $(PAUSE_SRC)/tests/cases > $(PAUSE_DIR)/cases.log
	touch $@

# ---------------------------------------------------------------------------
# Bench runs of the patched copy
# ---------------------------------------------------------------------------

pause-bench: $(PAUSE_SRC)/tests/cases/generated
	BENCH_DIR=$(PAUSE_DIR)/bench $(PAUSE_SRC)/tb/run_bench.sh

# The runs of release 1.1 on the release 1.4 sources must give the outputs
# of the release 1.1 sources in every cycle. Both builds take the release
# 1.4 bench, and each run ends with a digest of the outputs it saw.
SAME_RUNS    = workload edges same_lane backpressure apb_reset core_reset short_reset framing stalled_tap \
               req_gap random,seed=1 saturated
SAME_DIR     = $(PAUSE_DIR)/same
SAME_REF_RTL ?= $(ECO_SRC)/rtl

pause-same: $(PAUSE_SRC)/tests/cases/generated
	rm -rf $(SAME_DIR)
	mkdir -p $(SAME_DIR)
	sed 's|^$(PAUSE_SRC)/rtl/|$(SAME_REF_RTL)/|' $(PAUSE_SRC)/tb/genk_ae_tb.f > $(SAME_DIR)/reference.f
	for side in reference:$(SAME_DIR)/reference.f release_1_4:$(PAUSE_SRC)/tb/genk_ae_tb.f; do \
	  BENCH_DIR=$(SAME_DIR)/$${side%%:*} FILE_LIST=$${side#*:} \
	    $(PAUSE_SRC)/tb/run_bench.sh $(foreach run,$(SAME_RUNS),"test=$(subst $(comma),$(space),$(run))") || exit 1; \
	done
	for side in reference release_1_4; do \
	  for log in $(SAME_DIR)/$$side/logs/verilator/test=*.log; do \
	    grep -H '^trace ' $$log | sed "s|^$(SAME_DIR)/$$side/logs/verilator/||"; \
	  done > $(SAME_DIR)/$$side.txt; \
	done
	test $$(wc -l < $(SAME_DIR)/reference.txt) -eq $(words $(SAME_RUNS))
	diff $(SAME_DIR)/reference.txt $(SAME_DIR)/release_1_4.txt
	@echo "SAME PASS: $(words $(SAME_RUNS)) runs, equal outputs in every cycle"
