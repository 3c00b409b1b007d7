.. ---------------------------------------------------------------------------
.. release_1_5.rst : release run of genk_ae 1.5 (power recovery)
.. ---------------------------------------------------------------------------

=====================================
Release 1.5: clean-checkout sign-off
=====================================

1. Run
======

Commit 7448f14 was cloned into a new folder beside the lock, with an empty
build folder, an empty home folder and a PATH of the system folders only,
and the release was built and judged with::

   make signoff SIGNOFF_ARGS="--release -j 8"

It built the release 1.0 layout to GDS, the release 1.1 ECO on it, the
112G grade in build/grade, the spare-cell base in build/spare, the release
1.4 change on the base in build/pause, and release 1.5 from its own copy of
the sources in build/power, and wrote the hand-off views of the six
layouts. It compared the routed DEFs of releases 1.0 to 1.4 with their
recorded sums, ran the whole sign-off of each configuration under the
release bars, the project's own checks on each routed layout, the spare
checks on the base, the change and release 1.5, and the checks of the six
sets of views. It took 5,712 s (95 minutes) on a machine of 15 cores, with
8 threads for sign-off and routing and 4 for the other layout steps, while
four further deck draws of release 1.5 ran beside it on two threads each,
and ended with status 0 (run release_1_5).

2. Results
==========

The run's results are listed in the following table.

=============================  ==============  ==============  ==============  ==============  ==============  ==============
Item                           Release 1.0     Release 1.1     Release 1.2     Release 1.3     Release 1.4     Release 1.5
                                               (ECO)           (grade)         (base)          (change)        (power)
=============================  ==============  ==============  ==============  ==============  ==============  ==============
DEF against its record         equal           equal           equal           equal           equal           equal to run
                                                                                                               power_12's
Sign-off                       PASS, 30        PASS, 31        PASS, 30        PASS, 30        PASS, 31        PASS, 30
                               checks          checks          checks          checks          checks          checks
Record compared                18 of 18        18 of 18        18 of 18        18 of 18        18 of 18        19 of 19
Goals                          4 of 4          8 of 8          4 of 4          4 of 4          9 of 9          6 of 6
Faults caught                  7 of 7          2 of 2          4 of 4          15 of 15        19 of 19        18 of 18
Own checks                     5 of 5          5 of 5          5 of 5          6 of 6          6 of 6          6 of 6
Spare check                    n/a             n/a             n/a             15 of 15        17 of 17        15 of 15
Views check                    111 of 111      114 of 114      114 of 114      114 of 114      114 of 114      114 of 114
Setup, func, SS                +42.5 ps        +42.6 ps        +34.5 ps        +36.7 ps        +36.7 ps        +40.7 ps
Hold, FF                       +8.5 ps         +8.4 ps         +8.2 ps         +6.6 ps         +7.5 ps         +10.9 ps
Power at TT, workload          63.10 mW        63.11 mW        66.16 mW        66.40 mW        66.40 mW        39.46 mW
Standard cells' power          n/a             n/a             n/a             n/a             n/a             17.83 mW
=============================  ==============  ==============  ==============  ==============  ==============  ==============

The pending list was empty for all six. Every figure that sign-off printed
equals that of runs release_1_4 (releases 1.0 to 1.4) and power_record
(release 1.5) to the last digit printed. Release 1.5's goals read
``power_mw`` 39.46 of at most 48.0 and ``cell_power_mw`` 17.83 of at most
18.07. The run printed these lines among others:

::

   DEF sums: 1 of 1 equal the record
   DEF sums: 5 of 5 equal the record
   SIGNOFF PASS genk_ae: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS genk_ae_saturated: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS genk_ae_112g: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS genk_ae_112g_spare: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS genk_ae_112g_pause: 31 passed; not applicable: antenna, rebuilt, levels
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       18 of 18 items passed, 113 s
   PASS  record       19 of 19 items passed, 0 s
   figures: bench_analysis_cycles=1024 bench_round_cycles=8192 bench_latency_cycles=777
     synth_cells=36121 die_area_um2=26075 core_area_um2=25341 cell_area_um2=7064.3
     wire_length_um=4.0825e+05 power_mw=39.46 period_ns=0.857 setup_slack_ns=0.040721
     hold_slack_ns=0.010883 timed_endpoints=38116 exceptions=14 excepted_endpoints=344
     max_delays_ns=0.857 cell_power_mw=17.826
   SIGNOFF PASS genk_ae_112g_power: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   own checks on build/power/genk_ae/results/asap7/genk_ae/base/6_final.def: 6 passed, 0 failed
   114 passed, 0 failed
   status 0 in 5712 s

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
==========================================  =================

Release 1.5's DEF equals that of runs power_12 and power_record. The GDS
files carry their writing time, so only the DEFs repeat byte for byte.

3. What sign-off left unproved
==============================

As in release 1.4: the power leaves out glitch power; the SRAM views are
typical-only, so the figures through them are estimates, and the macros'
power, 21.63 mW of release 1.5's 39.46 mW, is the models' estimate; the deck
ran on 56 of the die's 276 windows of each layout in this run (five draws
saw 145 of release 1.5's, runs/drc_draws.rst); current density is not
judged. In release 1.5, 447 of the 27,603 compare points of the final
netlist against the RTL rest on 64 random runs of 20,000 cycles, and one
mutant (an SRAM bank's enable held at 1) was set aside by sign-off's rule
without a proof and redrawn, as in the other releases.

4. Checks of the project seen to fail
=====================================

Each check that this release adds or changes was seen to fail once on a bad
input:

- scripts/power_triage.py with one instance left out of the power table:
  "parts add up to 66.400 mW, the report's power_mw is 66.404".
- The release's SRAM models: the gate's enable tied high, the gate closing a
  cycle late and the gate opening a cycle late each fail the bench on the
  models' flag (faults power_gate_enable_high, power_gate_closes_late,
  power_gate_opens_late); a scratch bench with the ``scan_en`` term taken
  out flagged 900 edges in 100 shift cycles.
- The cycle-for-cycle comparison (``make power-same``): ``cap_req`` delayed
  one cycle on the release side left the bench passing and made all 12 runs
  differ; an empty trace module made all 12 fail as missing.
- The source step's check of the file lists, on a model name that does not
  exist.
- scripts/run_ci.sh, whose first run with release 1.5's shells (run
  ci_power_1) failed two checks on their order (runs/ci_power.rst).
