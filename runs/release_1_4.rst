.. ---------------------------------------------------------------------------
.. release_1_4.rst : release run of genk_ae 1.4 (the pause change)
.. ---------------------------------------------------------------------------

==============================================
Release 1.4: clean-checkout sign-off
==============================================

1. Run
======

Commit 0a810e3 was cloned into a new folder on the machine, with an empty
build folder, an empty home folder and a PATH of the system folders only,
and the release was built and judged with::

   make signoff SIGNOFF_ARGS="--release -j 8"

It built the release 1.0 layout to GDS, the release 1.1 ECO on it, the
112G grade in build/grade and the spare-cell base in build/spare, made the
release 1.4 copy of the sources, resynthesized it, and ran the change's
stages on the base's routed database in build/pause, and wrote the hand-off
views of the five layouts. It compared the routed DEFs of releases 1.0 to
1.3 with their recorded sums, ran the whole sign-off of each configuration
(signoff/genk_ae.toml, signoff/genk_ae_saturated.toml,
signoff/genk_ae_112g.toml, signoff/genk_ae_112g_spare.toml and
signoff/genk_ae_112g_pause.toml) under the release bars, the project's own
checks on each routed layout, the spare checks on the base and the change,
and the checks of the five sets of views. It took 5,119 s (85
minutes) on a machine of 15 cores, with 8 threads for sign-off and routing
and 4 for the other layout steps, and ended with status 0 (run release_1_4).

The first release run, of commit eed5b9d in the same way (run
release_1_4_first, 5,729 s), passed everything but the change's fault
check: 11 of its 19 faults could not run, since their commands read the
change's list of used spares, which ``make signoff`` wrote only for the own
checks after the sign-off runs. Commit 0a810e3 makes the list a
prerequisite of ``make signoff``; ``signoff run ... --only faults`` in that
first run's folder, with the list written, then caught 19 of 19. Every
other figure of run release_1_4_first equals those below.

2. Results
==========

The run's results are listed in the following table.

=============================  ================  ================  ================  ================  ================
Item                           Release 1.0       Release 1.1       Release 1.2       Release 1.3       Release 1.4
                                                 (ECO)             (grade)           (base)            (change)
=============================  ================  ================  ================  ================  ================
DEF against its record         equal             equal             equal             equal             equal to run
                                                                                                       pause_2's
Sign-off                       SIGNOFF PASS,     SIGNOFF PASS,     SIGNOFF PASS,     SIGNOFF PASS,     SIGNOFF PASS,
                               30 checks         31 checks         30 checks         30 checks         31 checks
Record compared                18 of 18          18 of 18          18 of 18          18 of 18          18 of 18
Faults caught                  7 of 7            2 of 2            4 of 4            15 of 15          19 of 19
Own checks                     5 of 5            5 of 5            5 of 5            6 of 6            6 of 6
Spare check                    n/a               n/a               n/a               15 of 15          17 of 17, with
                                                                                                       the used list
Views check                    111 of 111        114 of 114        114 of 114        114 of 114        114 of 114
LEF equal to release 1.0's     n/a               yes, 1,092 pins   yes, 1,092 pins   yes, 1,092 pins   yes, 1,092 pins
Setup, func, SS                +42.5 ps          +42.6 ps          +34.5 ps          +36.7 ps          +36.7 ps
Hold, FF                       +8.5 ps           +8.4 ps           +8.2 ps           +6.6 ps           +7.5 ps
Power at TT, workload          63.10 mW          63.11 mW          66.16 mW          66.40 mW          66.40 mW
Frozen: cells added,           n/a               80 added, 0       n/a               n/a               0, 0, 0, 0
removed, resized, moved                          moved or removed
Frozen: nets rerouted          n/a               166               n/a               n/a               67
=============================  ================  ================  ================  ================  ================

The pending list was empty for all five. Every figure that sign-off
printed equals that of runs release_1_1 (releases 1.0 and 1.1),
grade_record (the grade), spare_record (the base) and pause_record (the
change) to the last digit printed. The run printed these lines among
others:

::

   DEF sums: 1 of 1 equal the record
   DEF sums: 4 of 4 equal the record
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       7 of 7 items passed, 129 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS genk_ae: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   own checks on build/flow/genk_ae/results/asap7/genk_ae/base/6_final.def: 5 passed, 0 failed
   PASS  frozen       7 of 7 items passed, 156 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       2 of 2 items passed, 56 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS genk_ae_saturated: 31 passed; not applicable: antenna, rebuilt, levels
   own checks on build/flow/genk_ae/results/asap7/genk_ae/eco/6_final.def: 5 passed, 0 failed
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       4 of 4 items passed, 71 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS genk_ae_112g: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   own checks on build/grade/genk_ae/results/asap7/genk_ae/base/6_final.def: 5 passed, 0 failed
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       15 of 15 items passed, 106 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS genk_ae_112g_spare: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   own checks on build/spare/genk_ae/results/asap7/genk_ae/base/6_final.def: 6 passed, 0 failed
   PASS  frozen       10 of 10 items passed, 139 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       19 of 19 items passed, 110 s
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_analysis_cycles=1024 bench_round_cycles=8192 bench_latency_cycles=777
     synth_cells=35628 die_area_um2=26075 core_area_um2=25341 cell_area_um2=7119.7
     wire_length_um=4.2123e+05 power_mw=66.404 period_ns=0.857 setup_slack_ns=0.036669
     hold_slack_ns=0.007511 timed_endpoints=38100 exceptions=14 excepted_endpoints=344
     max_delays_ns=0.857
   SIGNOFF PASS genk_ae_112g_pause: 31 passed; not applicable: antenna, rebuilt, levels
   own checks on build/pause/genk_ae/results/asap7/genk_ae/pause/6_final.def: 6 passed, 0 failed

The files of this run begin with these SHA-256 sums:

==========================================  ================
File                                        SHA-256, first 16
==========================================  ================
release 1.0 routed DEF (base/6_final.def)   0c541171bebb31b0
ECO final DEF (eco/6_final.def)             7178e63946318b3e
grade routed DEF (grade base/6_final.def)   25ac68949a203b81
base routed DEF (spare base/6_final.def)    bae825f3dab704fe
change routed DEF (pause/6_final.def)       715995576476179c
change netlist (pause resynth/genk_ae.v)    4aa68594e2698230
release 1.0 GDS (base/6_final.gds)          97f94090b7c83883
ECO GDS (eco/6_final.gds)                   dbef46c915e3e7be
grade GDS (grade base/6_final.gds)          e2b21f738076e1b9
base GDS (spare base/6_final.gds)           3b9c7e8defbbc7af
change GDS (pause/6_final.gds)              b6aa8b77f631231f
==========================================  ================

The change's DEF equals that of runs pause_2 and pause_record, and its
resynthesized netlist that of the working build. The GDS files carry their
writing time, so only the DEFs repeat byte for byte.

3. What sign-off left unproved
==============================

As in release 1.3: the power leaves out glitch power; the SRAM views are
typical-only, so the figures through them are estimates; the deck ran on 56
of the die's 276 windows of each layout in this run (seven draws saw 160
of the change's, 19 of the 20 over its wiring, runs/pause.rst); current
density is not judged. In the change, 447 of the 27,607 compare points of
the final netlist against the RTL rest on 64 random runs of 20,000 cycles,
as in the base, and one mutant (number 16, an SRAM bank's enable held at 1)
was set aside by sign-off's rule without a proof and redrawn, as in the
other releases.

4. Checks of the project seen to fail
=====================================

Each check that this release adds or changes was seen to fail once on a bad
input:

- The stage's check of the base: one byte appended to the base's routed
  DEF stops ``make pause-base`` (fault base_def_not_as_recorded).
- The four-state reset check with ``CTRL`` read after each reset, on the
  base's netlist: "CTRL reads 01 after presetn alone" (fault
  reset_x_on_the_base).
- The spare check with the used list, item by item, as faults of the
  change's configuration: a used spare moved, resized or left PLACED, a used
  list that leaves all but one out or names a spare of no group, an unused
  spare's input or output on a signal net, a spare flop behind a clock gate
  or off its chain, the analysis groups used up (capacity and reach) and
  channel B's groups removed (reach).
- The bench's pause case: ``SCHEDULE`` reading back the gated schedule, and
  a clear winning against a set on the release 1.4 copy.
- The cycle-for-cycle comparison (``make pause-same``): the request
  decision moved one beat later in the reference left every run passing
  but changed all 12 digests.
- scripts/run_ci.sh with the change's proof replaced by a failing command
  and stand-in commands for the others: "19 passed, 1 failed", status 1.
- scripts/drc_windows.py with a region: status 1 and the windows not seen,
  on the record run's draw alone (8 of 20 over the change).
