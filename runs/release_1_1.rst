.. ---------------------------------------------------------------------------
.. release_1_1.rst : release run of genk_ae 1.1 from a clean checkout
.. ---------------------------------------------------------------------------

=====================================
Release 1.1: clean-checkout sign-off
=====================================

1. Run
======

Commit f787b24 was cloned into a new folder on the machine, with an empty
build folder, an empty home folder and a PATH of the
system folders only, and the release was built and judged with::

   make signoff SIGNOFF_ARGS="--release -j 8"

It synthesized the release 1.0 RTL and built the release 1.0 layout to GDS,
then made the patched copy, synthesized it, ran the ECO stages on the routed
release 1.0 database and wrote the hand-off views of both layouts. It then
ran the whole sign-off of release 1.0 (signoff/genk_ae.toml) and of the ECO
(signoff/genk_ae_saturated.toml) under the release bars, the project's own
checks on each routed layout and the checks of both sets of views. It took
2,412 s (40 minutes), on 8 threads for sign-off, global and detailed routing
and 4 for the other layout steps, and ended with status 0. Every figure that
sign-off printed for release 1.0 equals that of run release_1_0, and every
figure for the ECO equals run eco_saturated's record in runs/signoff.csv, to
the last digit printed (setup slack 0.042602 ns, hold slack 0.008436 ns,
power 63.109 mW, 35,592 synthesized cells, 37,840 timed endpoints). The
files of this run begin with these SHA-256 sums, so that a later run can be
compared byte for byte:

==========================================  ================
File                                        SHA-256, first 16
==========================================  ================
release 1.0 routed DEF (base/6_final.def)   0c541171bebb31b0
release 1.0 GDS (base/6_final.gds)          c9b366bde5e10bf1
ECO final DEF (eco/6_final.def)             7178e63946318b3e
ECO GDS (eco/6_final.gds)                   cc003b589d312a71
==========================================  ================

The GDS files carry their writing time, so only the DEFs are expected to
repeat byte for byte.

The release bars do not take ``--record`` ("CI and releases compare figures
with the record; write it in a run of your own"), so the ECO's record was
written by run eco_saturated, and this run compared its figures with it.

The sign-off command printed these lines among others:

::

   signoff 1.6d: genk_ae (block, asap7); logs in build/signoff/genk_ae
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  rtl          7 of 7 items passed, 912 s
           note: not a full proof: 775 of 27520 compare points rest on 20000 random cycles (u_corr.g_col[0].u_col.sum_q[0], ...)
   PASS  mutants      2 of 2 items passed, 906 s
           note: all: set aside by rule, without proof, and redrawn: 14. ...
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       7 of 7 items passed, 106 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS genk_ae: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   own checks on build/flow/genk_ae/results/asap7/genk_ae/base/6_final.def: 5 passed, 0 failed
   111 passed, 0 failed

   signoff 1.6d: genk_ae_saturated (block, asap7); logs in build/signoff/genk_ae_saturated
   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 148 s
           note: clock_tree: frozen.except allows 9 changes
   PASS  bench        16 of 16 items passed, 242 s
   PASS  rtl          7 of 7 items passed, 485 s
           note: not a full proof: 778 of 27547 compare points rest on 20000 random cycles (u_corr.g_col[0].u_col.sum_q[0], ...)
   PASS  power        4 of 4 items passed, 743 s
           note: activity comes from a run without cell delays, so glitch power is left out
   PASS  gatesim      24 of 24 items passed, 825 s
   PASS  mutants      2 of 2 items passed, 950 s
           note: all: set aside by rule, without proof, and redrawn: 16. ...
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       2 of 2 items passed, 41 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS genk_ae_saturated: 31 passed; not applicable: antenna, rebuilt, levels
   own checks on build/flow/genk_ae/results/asap7/genk_ae/eco/6_final.def: 5 passed, 0 failed
   pass  SIZE (227.232, 114.75), earlier (227.232, 114.75)
   pass  1092 pins, earlier 1092, 0 names in one only
   pass  pin direction, use and shapes equal: all 1092
   114 passed, 0 failed

Lines cut short end with "...". The pending lists are empty, and the lock
check found the project's limits, RTL and testbench equal to the locked
copies (3 items for release 1.0, 2 for the ECO, whose sources are the patched
copy).

2. Figures
==========

The figures of the ECO configuration are given in the following table. Those
of the release 1.0 configuration equal the ones of run release_1_0
(release_1_0.rst), with the record check within 2% on 18 of 18 figures
(30 checks passed, frozen not applicable).

===========  ===========================================================================
Check        Figure
===========  ===========================================================================
lock         the limits, RTL and testbench equal the locked copy
design       eco/design.json true of the patched sources, 14 items
bench        12 runs bit-exact; analysis 1,024, round 8,192, latency 777 cycles
coverage     98.8% of lines, 97.5% of branches
mutants      30 of 30 and 20 of 20 caught, with mutant 16 set aside unproved and
             redrawn
gatesim      the bench passes on the synthesized and final netlists, 24 items
equiv        final netlist proved equal to the patched synthesis, scan_en at 0
rtl          final netlist against the patched RTL with scan_en at 0, 26,769 of
             27,547 points proved and 778 only simulated (64 random runs of
             20,000 cycles, no difference)
frozen       ports, pins, pin order, outline, placement and clock tree of the
             routed release 1.0 DEF kept, with the nine new flops as the tree's
             only new sinks; 80 cells added, 0 moved, removed or resized, 166
             nets rerouted
placement    40,892 placed cells, legal, with taps
routing      no open, short or rule break; 413,497 um of wire
power        63.11 mW at TT on the workload, 45.02 mW of it in the SRAMs, glitch
             power left out
ir           VDD 1.47%, VSS 1.49% (limit 2%)
drc          none beyond the stock classes in 56 of 276 windows; the GDS equals
             the database
lvs          every pin and port on its net
slack        setup +42.6 ps (func, SS), hold +8.4 ps (FF), shift setup +573.5 ps
goals        die 26,075 um2; cells_added 80, cells_removed 0, cells_moved 0,
             nets_rerouted 166, each at its bound
faults       2 of 2 planted faults caught (a clear that wins, the 1.0 chain report)
record       18 of 18 figures within 2% of runs/signoff.csv, each equal
             to the last digit printed
===========  ===========================================================================

3. Hand-off views
=================

``make signoff`` wrote the views of the ECO layout into
build/flow/genk_ae/handoff_eco/ and scripts/check_views.py checked them
against the patched RTL, the pin script, the port budgets and the ECO's
final layout, as for release 1.0 (release_1_0.rst, section 3), and compared
the LEF with release 1.0's: the same size, the same 1,092 pins, and every
pin's direction, use and shapes equal. The tightest input setup at SS is
now ``tap_ready`` (797 of 876 ps), which release 1.1 connects to the flags.

4. Not run or not proved
========================

As for release 1.0: the deck checked 56 of the 276 windows of each layout,
current density is not judged, and every SRAM figure rests on typical-only
views. The rtl check proved all but 778 next states of the ECO's final
netlist against the patched RTL, all of them in the correlator columns (434),
the error generator (85), the metric (97) and the timing correlator (162);
every register of the change was proved. The mutants check set aside
mutant 16 (``ae_sram_wide.sv:14``, an SRAM bank's ``ce`` held at 1) by
sign-off's rule without a proof and drew another. The power check counts no
glitch power.

5. Earlier attempts
===================

Three clean-checkout runs came before this one and were stopped, failed
or cut off.
That of commit cc291d6 showed a few new cells one site apart from run
eco_saturated, since the ECO's location hints followed Python's hash seed;
it was stopped, and commit 9abb401 fixed the order. That of commit 9abb401,
in the same bare environment, ended SIGNOFF PASS for release 1.0 with its
own checks 5 of 5, but its views check failed 3 items, because the system's
Python has no tkinter to run the pin script. It was stopped, and commit
f787b24 runs the pin script in tclsh.
The first run of commit f787b24 had passed the release 1.0 configuration,
its own checks and views check, and every ECO check it had reached, when its
machine was shut down. This run repeated it from the start on a new machine.
