.. ---------------------------------------------------------------------------
.. release_1_6.rst : release run of genk_ae 1.6 (the compact slot)
.. ---------------------------------------------------------------------------

=====================================
Release 1.6: clean-checkout sign-off
=====================================

1. Run
======

Commit effa93e was cloned into a new folder beside the lock, with an empty
build folder, an empty home folder and a PATH of the system folders only,
and the release was built and judged with::

   make signoff SIGNOFF_ARGS="--release -j 8"

It built the release 1.0 layout to GDS, the release 1.1 ECO on it, the
112G grade in build/grade, the spare-cell base in build/spare, the release
1.4 change on the base in build/pause, release 1.5 in build/power and
release 1.6 in build/compact, and wrote the hand-off views of the seven
layouts. It compared the routed DEFs of releases 1.0 to 1.5 with their
recorded sums, ran the whole sign-off of each configuration under the
release bars, release 1.6's synthesized netlist against release 1.5's, the
project's own checks on each routed layout, the spare checks on the base,
the change and releases 1.5 and 1.6, and the checks of the seven sets of
views. It took 6,430 s (107 minutes) on a machine of 15 cores, with 8
threads for sign-off and routing and 4 for the other layout steps, while
four further deck draws of release 1.6 ran beside it for its first
22 minutes on four threads each, and ended with status 0 (run
release_1_6).

2. Results
==========

The run's results are listed in the following table.

=====================  ==========  ==========  ==========  ==========  ==========  ==========  ==========
Item                   Release     Release     Release     Release     Release     Release     Release
                       1.0         1.1 (ECO)   1.2         1.3 (base)  1.4         1.5         1.6
                                               (grade)                 (change)    (power)     (compact)
=====================  ==========  ==========  ==========  ==========  ==========  ==========  ==========
DEF against its        equal       equal       equal       equal       equal       equal       equal to
record                                                                                         run
                                                                                               compact_14's
Sign-off               PASS, 30    PASS, 31    PASS, 30    PASS, 30    PASS, 31    PASS, 30    PASS, 30
                       checks      checks      checks      checks      checks      checks      checks
Record compared        18 of 18    18 of 18    18 of 18    18 of 18    18 of 18    19 of 19    19 of 19
Goals                  4 of 4      8 of 8      4 of 4      4 of 4      9 of 9      6 of 6      7 of 7
Faults caught          7 of 7      2 of 2      4 of 4      15 of 15    19 of 19    18 of 18    18 of 18
Own checks             5 of 5      5 of 5      5 of 5      6 of 6      6 of 6      6 of 6      6 of 6
Spare check            n/a         n/a         n/a         15 of 15    17 of 17    15 of 15    15 of 15
Views check            111 of 111  114 of 114  114 of 114  114 of 114  114 of 114  114 of 114  119 of 119
Setup, func, SS        +42.5 ps    +42.6 ps    +34.5 ps    +36.7 ps    +36.7 ps    +40.7 ps    +33.0 ps
Hold, FF               +8.5 ps     +8.4 ps     +8.2 ps     +6.6 ps     +7.5 ps     +10.9 ps    +12.3 ps
Power at TT, workload  63.10 mW    63.11 mW    66.16 mW    66.40 mW    66.40 mW    39.46 mW    39.26 mW
Standard cells' power  n/a         n/a         n/a         n/a         n/a         17.83 mW    17.63 mW
Die                    26,075 um2  26,075 um2  26,075 um2  26,075 um2  26,075 um2  26,075 um2  23,445 um2
=====================  ==========  ==========  ==========  ==========  ==========  ==========  ==========

The pending list was empty for all seven. Every figure that sign-off
printed equals that of runs release_1_5 (releases 1.0 to 1.5) and
compact_record (release 1.6) to the last digit printed. Release 1.6's goals
read ``die_area_um2`` 23,445 of at most 23,467 (and of at most 26,075 by
the grade's limits), ``power_mw`` 39.264 of at most 48.0 and
``cell_power_mw`` 17.632 of at most 18.07. Its synthesized netlist equals
release 1.5's (SHA-256 beginning 0997084f50e4d907 for both). The run
printed these lines among others:

::

   DEF sums: 1 of 1 equal the record
   DEF sums: 6 of 6 equal the record
   SIGNOFF PASS genk_ae: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS genk_ae_saturated: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS genk_ae_112g: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS genk_ae_112g_spare: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS genk_ae_112g_pause: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS genk_ae_112g_power: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       18 of 18 items passed, 102 s
   PASS  record       19 of 19 items passed, 0 s
   figures: bench_analysis_cycles=1024 bench_round_cycles=8192 bench_latency_cycles=777
     synth_cells=36121 die_area_um2=23445 core_area_um2=22748 cell_area_um2=7056.1
     wire_length_um=4.0389e+05 power_mw=39.264 period_ns=0.857 setup_slack_ns=0.033039
     hold_slack_ns=0.012279 timed_endpoints=38116 exceptions=14 excepted_endpoints=344
     max_delays_ns=0.857 cell_power_mw=17.632
   SIGNOFF PASS genk_ae_112g_compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   synthesized netlist: release 1.6 0997084f50e4d907, release 1.5 0997084f50e4d907
   pass  release 1.6's synthesized netlist equals release 1.5's
   own checks on build/compact/genk_ae/results/asap7/genk_ae/base/6_final.def: 6 passed, 0 failed
   15 passed, 0 failed
   119 passed, 0 failed
   status 0

The files of this run begin with these SHA-256 sums:

==========================================  =================
File                                        SHA-256, first 16
==========================================  =================
release 1.0 routed DEF (base/6_final.def)   0c541171bebb31b0
ECO final DEF (eco/6_final.def)             7178e63946318b3e
grade routed DEF (grade base/6_final.def)   25ac68949a203b81
base routed DEF (spare base/6_final.def)    bae825f3dab704fe
change routed DEF (pause/6_final.def)       715995576476179c
power routed DEF (power base/6_final.def)   ce737ab6df030224
compact routed DEF (compact/6_final.def)    53d469abd94ee19c
==========================================  =================

Release 1.6's DEF equals that of runs compact_14 and compact_record. The
GDS files carry their writing time, so only the DEFs repeat byte for byte.

3. What sign-off left unproved
==============================

As in release 1.5: the power leaves out glitch power; the SRAM views are
typical-only, so the figures through them are estimates, and the macros'
power, 21.63 mW of release 1.6's 39.26 mW, is the models' estimate; the deck
ran on 49 of the compact die's 242 windows in this run (five draws saw 132
of them, runs/drc_draws.rst, section 6) and on 56 of the 276 windows of
each other layout; current density is not judged. In release 1.6, 447 of
the 27,604 compare points of the final netlist against the RTL rest on
random simulation, and one mutant (an SRAM bank's enable held at 1) was set
aside by sign-off's rule without a proof and redrawn, as in the other
releases.

4. Checks of the project seen to fail
=====================================

Each check that this release adds or changes was seen to fail once on a bad
input (runs/compact.rst, section 5): the strips south and north of the
banks, the 2:1 die and the utilization band, the LEF's pin order and
layers in a slot of another size, and the netlist against release 1.5's.
The spare check's change (touching boxes taken as apart) still fails on a
group moved onto a slice site (fault spare_group_on_slice_site, 18 of 18
faults caught in this run).
