.. ---------------------------------------------------------------------------
.. release_1_3.rst : release run of genk_ae 1.3 (the spare-cell base)
.. ---------------------------------------------------------------------------

==============================================
Release 1.3: clean-checkout sign-off
==============================================

1. Run
======

Commit 4fc85d0 was cloned into a new folder on the machine, with an empty
build folder, an empty home folder and a PATH of the system folders only,
and the release was built and judged with::

   make signoff SIGNOFF_ARGS="--release -j 8"

It synthesized the release 1.0 RTL and built the release 1.0 layout to GDS,
made the release 1.1 copy and ran the ECO stages on the routed release 1.0
database, synthesized the copy at 857 ps and laid out the 112G grade in
build/grade and the spare-cell base in build/spare, and wrote the hand-off
views of the four layouts. It compared the routed DEFs of releases 1.0, 1.1
and 1.2 with their recorded sums, ran the whole sign-off of each
configuration (signoff/genk_ae.toml, signoff/genk_ae_saturated.toml,
signoff/genk_ae_112g.toml and signoff/genk_ae_112g_spare.toml) under the
release bars, the project's own checks on each routed layout, the spare
check on the base, and the checks of the four sets of views. It took
3,351 s (56 minutes) on a machine of 15 cores, with 8 threads for sign-off
and routing and 4 for the other layout steps, and ended with status 0
(run release_1_3). Release 1.2's run of three layouts took 60 minutes.

2. Results
==========

The run's results are listed in the following table.

=============================  ================  ================  ================  ================
Item                           Release 1.0       Release 1.1       Release 1.2       Release 1.3
                                                 (ECO)             (grade)           (base)
=============================  ================  ================  ================  ================
DEF against its record         equal             equal             equal             equal to run
                                                                                     spare_4's
Sign-off                       SIGNOFF PASS,     SIGNOFF PASS,     SIGNOFF PASS,     SIGNOFF PASS,
                               30 checks         31 checks         30 checks         30 checks
Record compared                18 of 18          18 of 18          18 of 18          18 of 18
Faults caught                  7 of 7            2 of 2            4 of 4            13 of 13
Own checks                     5 of 5            5 of 5            5 of 5            6 of 6 (spares
                                                                                     included)
Spare check                    n/a               n/a               n/a               15 of 15
Views check                    111 of 111        114 of 114        114 of 114        114 of 114
LEF equal to release 1.0's     n/a               yes, 1,092 pins   yes, 1,092 pins   yes, 1,092 pins
Setup, func, SS                +42.5 ps          +42.6 ps          +34.5 ps          +36.7 ps
Hold, FF                       +8.5 ps           +8.4 ps           +8.2 ps           +6.6 ps
Power at TT, workload          63.10 mW          63.11 mW          66.16 mW          66.40 mW
SLVT share                     0.0% of 40,812    0.0% of 40,892    2.2% of 42,336    0.8% of 42,674
Utilization at the floorplan   54.09%            54.09%            54.27%            54.73%, spares
                                                                                     included
``tap_ready`` at SS            666.1 of 876 ps   797.1 of 876 ps   745.6 of 830 ps   726.2 of 830 ps
=============================  ================  ================  ================  ================

The pending list was empty for all four. Every figure that sign-off
printed equals that of runs release_1_1 (releases 1.0 and 1.1),
grade_record (the grade) and spare_record (the base) to the last digit
printed. The run printed these lines among others:

::

   DEF sums: 3 of 3 equal the record
   SIGNOFF PASS genk_ae: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS genk_ae_saturated: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS genk_ae_112g: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   PASS  faults       13 of 13 items passed, 86 s
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_analysis_cycles=1024 bench_round_cycles=8192 bench_latency_cycles=777 synth_cells=35918
     die_area_um2=26075 core_area_um2=25341 cell_area_um2=7119.7 wire_length_um=4.2065e+05 power_mw=66.401
     period_ns=0.857 setup_slack_ns=0.036669 hold_slack_ns=0.006615 timed_endpoints=38092 exceptions=14
     excepted_endpoints=344 max_delays_ns=0.857
   SIGNOFF PASS genk_ae_112g_spare: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   pass  every standard cell within 15 um of a group (41729 cells, farthest 12.2 um: _54330_; 0 beyond)
   pass  for all 13 units, at least 9 flops and 71 gates within 40 um (0 short: none)
   own checks on build/spare/genk_ae/results/asap7/genk_ae/base/6_final.def: 6 passed, 0 failed

Each fault check noted that the project copies for the faults lack 192 or
193 built files of over 1 MB, as the project is over 3 GB; each fault's
listed needs were copied, and every fault was caught.

The files of this run begin with these SHA-256 sums:

==========================================  ================
File                                        SHA-256, first 16
==========================================  ================
release 1.0 routed DEF (base/6_final.def)   0c541171bebb31b0
ECO final DEF (eco/6_final.def)             7178e63946318b3e
grade routed DEF (grade base/6_final.def)   25ac68949a203b81
base routed DEF (spare base/6_final.def)    bae825f3dab704fe
release 1.0 GDS (base/6_final.gds)          df0338b34bc43da2
ECO GDS (eco/6_final.gds)                   a6e29478194d7f7a
grade GDS (grade base/6_final.gds)          5dfe838eabfc9cbe
base GDS (spare base/6_final.gds)           cc3da576bd1b8e1e
==========================================  ================

The base's DEF equals that of runs spare_4 and spare_record, and that of a
rebuild of the base from its floorplan at commit e3ddfdc. The GDS files
carry their writing time, so only the DEFs repeat byte for byte.

3. What sign-off left unproved
==============================

As in release 1.2: the power leaves out glitch power; the SRAM views are
typical-only, so the figures through them are estimates; the deck ran on 56
of the die's 276 windows of each layout in this run (five draws saw 145 of
the base's, runs/drc_draws.rst); current density is not judged. In the
base, 447 of the 27,596 compare points of the final netlist against the RTL
rest on 64 random runs of 20,000 cycles, as in the grade, and one mutant
(number 16, an SRAM bank's enable held at 1) was set aside by sign-off's
rule without a proof and redrawn, as in the other releases.

4. Checks of the project seen to fail
=====================================

Each check that this release adds or changes was seen to fail once on a bad
input:

- The spare check (scripts/check_spares.py), item by item, on copies of the
  base's routed DEF damaged by tests/faults/damage.py, as sign-off faults
  of the base's configuration, all caught in this run: reach (channel B's
  groups removed), capacity (the analysis region's groups removed), ties (a
  NAND spare's input on a signal net), open outputs (an inverter spare's
  output on a signal net), clock (a spare flop behind a clock gate), chain
  (a spare flop's scan input left open), sites (a group on a column
  register's site) and chain report (the grade's report). The groups item
  failed on each layout with groups removed or moved. On the layout of run
  spare_3 the reach item failed as well (59 cells, 17.2 um).
- The utilization check with the spares counted: fault
  spare_utilization_band, the spare cells four times as many (56.11%).
- ``make def-sums`` (scripts/check_def_sums.py with two records) on release
  1.0's DEF under the grade's label: "0 of 1 equal the record", status 1.
- scripts/run_ci.sh with the base's flow check replaced by a failing
  command (stand-in commands for the others): "15 passed, 1 failed",
  status 1.
- The chain trace of the floorplan check (scripts/check_floorplan.py):
  the spare check's chain item, which uses it, failed on the spare flop
  left off its chain.
