.. ---------------------------------------------------------------------------
.. release_1_2.rst : release run of genk_ae 1.2 (the 112G grade)
.. ---------------------------------------------------------------------------

==============================================
Release 1.2: clean-checkout sign-off
==============================================

1. Run
======

Commit aeab3b3 was cloned into a new folder on the machine, with an empty
build folder, an empty home folder and a PATH of the system folders only,
and the release was built and judged with::

   make signoff SIGNOFF_ARGS="--release -j 8"

It synthesized the release 1.0 RTL and built the release 1.0 layout to GDS,
made the release 1.1 copy and ran the ECO stages on the routed release 1.0
database, then synthesized the copy again at 857 ps and laid out the 112G
grade in build/grade, and wrote the hand-off views of the three layouts. It
compared the routed DEFs of releases 1.0 and 1.1 with the sums of the
release 1.1 record, ran the whole sign-off of each configuration
(signoff/genk_ae.toml, signoff/genk_ae_saturated.toml and
signoff/genk_ae_112g.toml) under the release bars, the project's own checks
on each routed layout and the checks of the three sets of views. It took
3,582 s (60 minutes) on a machine of 15 cores, with 8 threads for sign-off
and routing and 4 for the other layout steps, and ended with status 0
(run release_1_2). Release 1.1's run took 40 minutes on another machine.

2. Results
==========

The run's results are listed in the following table.

=============================  ===================  ===================  ===================
Item                           Release 1.0          Release 1.1 (ECO)    Release 1.2 (grade)
=============================  ===================  ===================  ===================
DEF against the 1.1 record     equal                equal                n/a
Sign-off                       SIGNOFF PASS, 30     SIGNOFF PASS, 31     SIGNOFF PASS, 30
                               checks               checks               checks
Record compared                18 of 18             18 of 18             18 of 18
Faults caught                  7 of 7               2 of 2               4 of 4
Own checks                     5 of 5               5 of 5               5 of 5
Views check                    111 of 111           114 of 114           114 of 114
LEF equal to release 1.0's     n/a                  yes, 1,092 pins      yes, 1,092 pins
Setup, func, SS                +42.5 ps             +42.6 ps             +34.5 ps
Hold, FF                       +8.5 ps              +8.4 ps              +8.2 ps
Power at TT, workload          63.10 mW             63.11 mW             66.16 mW
SLVT share                     0.0% of 40,812       0.0% of 40,892       2.2% of 42,336
Utilization at the floorplan   54.1%                54.1%                54.3%
``tap_ready`` at SS            666.1 of 876 ps      797.1 of 876 ps      745.6 of 830 ps
=============================  ===================  ===================  ===================

The pending list was empty for all three. Every figure that sign-off
printed equals that of runs release_1_1 (releases 1.0 and 1.1) and
grade_record (the grade) to the last digit printed. The sign-off command
printed these lines among others:

::

   DEF sums: 2 of 2 equal the record
   SIGNOFF PASS genk_ae: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS genk_ae_saturated: 31 passed; not applicable: antenna, rebuilt, levels
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_analysis_cycles=1024 bench_round_cycles=8192 bench_latency_cycles=777 synth_cells=35918
     die_area_um2=26075 core_area_um2=25341 cell_area_um2=7020.4 wire_length_um=4.1593e+05 power_mw=66.161
     period_ns=0.857 setup_slack_ns=0.034523 hold_slack_ns=0.008159 timed_endpoints=37840 exceptions=14
     excepted_endpoints=344 max_delays_ns=0.857
   SIGNOFF PASS genk_ae_112g: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The grade's fault check noted that the project copies for the faults lack
139 built files of over 1 MB, as the project is over 3 GB; each fault's
listed needs were copied, and all four were caught.

The files of this run begin with these SHA-256 sums:

==========================================  ================
File                                        SHA-256, first 16
==========================================  ================
release 1.0 routed DEF (base/6_final.def)   0c541171bebb31b0
ECO final DEF (eco/6_final.def)             7178e63946318b3e
grade routed DEF (grade base/6_final.def)   25ac68949a203b81
release 1.0 GDS (base/6_final.gds)          eed5aec4b51d94db
ECO GDS (eco/6_final.gds)                   1126347c757c5b23
grade GDS (grade base/6_final.gds)          8380838eebddea5f
==========================================  ================

The grade's DEF equals that of runs grade_first and grade_record. The GDS
files carry their writing time, so only the DEFs repeat byte for byte.

3. What sign-off left unproved
==============================

As in release 1.1: the power leaves out glitch power; the SRAM views are
typical-only, so the figures through them are estimates; the deck ran on 56
of the die's 276 windows of each layout; current density is not judged. In
the grade, 447 of the 27,547 compare points of the final netlist against
the RTL rest on 64 random runs of 20,000 cycles (778 in release 1.1), and
one mutant (number 16, an SRAM bank's enable held at 1) was set aside by
sign-off's rule without a proof and redrawn, as in the other releases.

4. Checks of the project seen to fail
=====================================

Each check that this release adds was seen to fail once on a bad input:

- ``make def-sums`` (scripts/check_def_sums.py) on an ECO DEF with one
  moved cell, and on a label with no row in the record: "0 of 2 equal the
  record", status 1.
- flow/leakage.tcl with LVT Liberty alone on the grade's database: it
  stopped with "no Liberty for INVxp33_ASAP7_75t_SL at TT" and wrote no
  report.
- scripts/check_views.py on a copy of the grade's views whose functional
  SDC sets the core period to 700 ps: the period was read as 700 ps, and
  ``tap_ready`` (745.6 of 673 ps), the scan and pass-through inputs and the
  scan outputs failed.
- scripts/run_ci.sh with the grade's flow check replaced by a failing
  command: "11 passed, 1 failed", status 1.
- The grade's sign-off faults: the bench with a clear that beats a set, the
  scan shift check with release 1.0's chain report, the SLVT share check on
  a netlist turned to SLVT, and the slice check with a moved register; all
  four were caught in this run.
