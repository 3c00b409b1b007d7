# ---------------------------------------------------------------------------
# tools.mk : how each step's tool is run
# ---------------------------------------------------------------------------

GATESYN   ?= gatesyn
LAYPNR    ?= /usr/local/bin/laypnr
EQCHECK   ?= eqcheck
OPENROAD  ?= openroad
export FLOW_HOME ?= /opt/orfs/flow
THREADS   ?= 4

TOOLS_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

# $(call synthesize,OUT_DIR,SDC,RTL_FILES)
synthesize = $(GATESYN) --run-record $(1)/run.json $(TOOLS_DIR)/synth.tcl $(1) $(2) $(3) > $(1)/synth.log 2>&1

# $(call reference,OUT_FILE,RTL_FILES,LIBS): RTL as the proof's golden side,
# without the scan outputs, which the RTL ties low
reference = $(GATESYN) ref --top genk_ae --remove-port scan_out $(foreach l,$(3),--lib $(l)) -o $(1) $(2) > $(1).log 2>&1

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------

# The stock flow on the layout tool. The platform overwrites DONT_USE_CELLS,
# so the flops without a scan twin are barred here, on the command line.
# The platform also bars SDF*, which would stop repairs from sizing the
# scan flops that the swap puts in. Clock gates stay barred, since the RTL
# places its own. Of the weak cells that the platform bars, the delay cells
# HB1xp67 to HB4xp67 are freed for hold repair, where one of them replaces a
# string of buffers.
LAYOUT_WEAK_CELLS = A*xp*_ASAP7* HAxp*_ASAP7* INVxp*_ASAP7* MAJ*xp*_ASAP7* N*xp*_ASAP7* O*xp*_ASAP7* X*xp*_ASAP7*
LAYOUT_DONT_USE   = $(strip *x1p*_ASAP7* $(LAYOUT_WEAK_CELLS) ICG* DFFHQx4* DFFLQx4* DFFASRHQN* $(LAYOUT_DONT_USE_MORE))

# A build may bar more cells, such as a threshold flavour that only its own
# hook may use; none by default.

# The tree builder's own options replace the stock ones. It spends skew on
# timing unless -max_skew bounds it, and aims the leaves at the library's
# slew unless -max_slew gives another. The buffer lists, the bound and the
# leaves' aim come from the layout settings, so they are left for the
# flow's make to expand.
LAYOUT_CTS_ARGS = -buf_list {$$(CTS_BUF_LIST)} -root_buf $$(CTS_ROOT_BUF) -max_skew $$(CTS_MAX_SKEW) \
                  $$(if $$(CTS_LEAF_SLEW),-max_slew $$(CTS_LEAF_SLEW))

# The router runs on more threads than the other steps.
ROUTE_THREADS ?= 8

# The layout settings; a build with settings of its own names its file.
LAYOUT_CONFIG ?= flow/config.mk

# $(call layout,WORK_HOME,STEPS..[,THREADS])
layout = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
           DESIGN_CONFIG=$(abspath $(LAYOUT_CONFIG)) WORK_HOME=$(abspath $(1)) \
           OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(if $(3),$(3),$(THREADS)) \
           DONT_USE_CELLS='$(LAYOUT_DONT_USE)' CTS_ARGS='$(LAYOUT_CTS_ARGS)' $(LAYOUT_VARS) $(2)

# $(call layout_script,SCRIPT,LOG): one session of the layout tool
layout_script = $(LAYPNR) -exit -no_init -threads $(THREADS) $(1) > $(2) 2>&1

# Pictures come from OpenROAD itself, since the layout tool draws none.
picture_script = QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init $(1) > $(2) 2>&1

# $(call unmatched_constraints,LOGS..): count of constraint lines that named
# nothing, from synthesis (SDC-002) and from the layout steps (STA-0366 port,
# STA-0349 instance, STA-0363 pin, STA-0361 net, STA-0351 clock, STA-0471 and
# STA-0473 exceptions left empty); "unread" in place of a count when a log
# can't be read
unmatched_constraints = if cat $(1) > /dev/null; then cat $(1) | grep -c -E 'SDC-002|STA-0(349|351|361|363|366|471|473)' || true; \
  else echo unread; fi

# ---------------------------------------------------------------------------
# Equivalence
# ---------------------------------------------------------------------------

# $(call prove,JOB_DIR): the job lies in JOB_DIR, its inputs one folder below
prove = cd -P $(1) && $(EQCHECK) --config job.yaml

# ---------------------------------------------------------------------------
# Versions
# ---------------------------------------------------------------------------

# Commands that CI must find before it starts
tool_commands += $(GATESYN) $(LAYPNR) $(EQCHECK) $(OPENROAD)

tool_versions = $(GATESYN) --version; $(LAYPNR) --version; $(EQCHECK) --version
