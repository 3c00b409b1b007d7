.. ---------------------------------------------------------------------------
.. releases.rst : Genk-AE release notes
.. ---------------------------------------------------------------------------

=====================
Genk-AE Release Notes
=====================

1. Releases
===========

Genk-AE is delivered as one hardened ASAP7 block, ``genk_ae``. No tag marks
any release, so each one is named by its commit. Every release was signed off
by ``make signoff`` under the release bars from a clean checkout of its
commit, with an empty build folder and home folder. The releases are listed
in the following table, newest first.

=======  ========  ===============================================  ============  =======
Release  Commit    Content                                          Release run   Time
=======  ========  ===============================================  ============  =======
1.4      0a810e3   ``CTRL.pause_clamped``, metal-only on the base   release_1_4   85 min
1.3      4fc85d0   The 112G grade laid out again with spare cells   release_1_3   56 min
1.2      aeab3b3   The 112G speed grade at 857 ps                   release_1_2   60 min
1.1      f787b24   ``SATURATED`` flags, by ECO on the 1.0 layout    release_1_1   40 min
1.0      7de5d6a   The block at 1.107 GHz                           release_1_0   45 min
=======  ========  ===============================================  ============  =======

The figures of all five releases against the specification's targets are
tabulated, with their notes, in the repository's README, section 1.

2. Release 1.4, pausing clamped lanes
=====================================

2.1 Content
-----------

Release 1.4 lets the engine take a lane whose state an update clamped out of
the request schedule by itself, instead of adapting it until software reacts
(plan, section 15). It is made on the routed spare-cell base of release 1.3
by a change of the metal layers alone, the first use of the base's spares:
every cell, filler and decap cell stays with its master, name and place, and
only signal wires and vias on M2 to M7 change, on 67 nets. Its targets are
the grade's, and its LEF equals release 1.0's. Releases 1.0 to 1.3 are built
as before, and ``make signoff`` checks that their routed DEFs equal the
recorded ones (the base's that of runs spare_4 and spare_record).

Release 1.4 is commit 0a810e3.

2.2 Changes
-----------

``CTRL`` bit 1 is ``pause_clamped``. While it is 1, a lane whose
``SATURATED`` bit is set is left out of the request schedule as if its
``SCHEDULE`` bit were 0, and it comes back when software clears its
``SATURATED`` bit or ``pause_clamped``. A request or burst already raised or
open completes, so a paused lane gets at most one more update with
``REQ_LEAD`` at its reset value. ``SCHEDULE`` reads back as written. A core
reset clears the bit and an APB reset alone keeps it. With the bit at 0 the
engine behaves as release 1.3 in every cycle. The Genk-AE Interface
Specification, section 5.2, and the Genk-AE Integration Notes, section 13,
give the details for software and for the chip.

The change maps one register (built as four copies), its next-state logic,
the ``CTRL`` read term and the gate of each lane's schedule bit onto 33
spares of the four groups beside the register file (4 flops and 29 gates).
The capture unit's loads of each ``SCHEDULE`` flop move to the gated net,
and the read-data register's bit 1 input moves behind a new OAI22. The
release brings the files listed in the following table.

==================================  ============================================
File                                Content
==================================  ============================================
eco/pause/pause_rtl.patch           RTL change, on the release 1.1 copy
eco/pause/pause_bench.patch,        Bench with the pause case, and the CTRL
eco/pause/pause_reset_x.patch       read-back of the four-state reset check
eco/pause/pause_table.tsv           Connection table: 115 (instance pin, net)
                                    rows, 29 new nets
eco/pause/source.mk,                Make stages, building in build/pause
eco/pause/pause.mk,
eco/pause/picture.mk
eco/pause/design.json               Design file of the patched RTL and bench
flow/pause_edits.tcl,               Table session, and the worst paths through
flow/pause_paths.tcl                the change
model/genk_ae_pause.py,             Reference model and cases of release 1.4
model/gen_cases_1_4.py
signoff/genk_ae_112g_pause.toml     Sign-off configuration, with the grade's
                                    locked limits and a [frozen] table from
                                    the base's routed DEF
==================================  ============================================

The stage checks the base's routed DEF against run spare_4's SHA-256 sum,
applies the table, routes the touched nets in a scratch session with every
other net held as special wiring, splices their wiring back, and writes the
final database, netlist, DEF, SPEF and GDS. The spare check takes the list
of the spares used (``SPARES_USED``), holds those to their sites, masters
and fixed status and the rest to their ties and open outputs, and gives the
reach and capacity of the spares left.

The change is built and checked by ``make pause-src``, ``pause-cases``,
``pause-bench``, ``pause-same``, ``pause-synth``, ``pause-proof``,
``pause-base``, ``pause-edits``, ``pause-route``, ``pause-final``,
``pause-check``, ``pause-paths``, ``pause-own-checks``,
``pause-spare-check``, ``pause-views`` and ``doc/pause.png``. ``make
pause-handoff`` writes its hand-off views into build/pause/genk_ae/handoff/.

2.3 Figures
-----------

The change closed at its second layout (run pause_2, runs/pause.rst): the
first, with one copy of ``pause_clamped`` driving all eight lanes, missed
setup at SS by 126.2 ps through that copy. Its record in runs/signoff.csv
was written by run pause_record. Its key figures are listed in the
following table.

===================================  ================================  ============
Figure                               Value                             Run
===================================  ================================  ============
Functional setup at SS               +36.7 ps, as the base             pause_record
Worst setup through the spares       +54.0 ps at SS, flow parasitics   pause_2
Hold at FF                           +7.5 ps (base +6.6 ps)            pause_record
Cells added, removed, resized,       0, 0, 0, 0                        pause_record
moved
Nets rerouted                        67, as the table touches          pause_record
New wiring                           849 um on M2 to M7, 806 vias      pause_2
Spares used and left                 33 used, 912 left; every cell     pause_2
                                     within 12.2 um of a group's
                                     unused cells
Power at TT, workload                66.4 mW, as the base              pause_record
===================================  ================================  ============

The following picture shows the change's area with the spares used and the
wiring of the rerouted nets.

.. image:: pause.png
   :width: 600

2.4 Checks
----------

``make signoff`` with ``SIGNOFF_ARGS="--release -j 8"`` from a clean checkout
of commit 0a810e3, with an empty build folder and home folder and a PATH of
the system folders only, built releases 1.0 to 1.3 and the change to GDS,
found the routed DEFs of 1.0 to 1.3 equal to their records and the
change's equal to run pause_2's, and ended SIGNOFF PASS for all five
configurations with empty pending lists, the own checks, the spare checks
and the views checks passing on every layout, in 85 minutes (run
release_1_4, runs/release_1_4.rst). The run before it, of commit eed5b9d,
found 11 of the change's faults unable to run, since ``make signoff`` had
not yet written the list of used spares that they read.

Run pause_record signed off the change with every check and ``--record``:
SIGNOFF PASS genk_ae_112g_pause, 30 checks, with 19 of 19 faults caught.
Among them: the base's DEF with one byte more stops the stage; the
four-state reset check fails on the base's netlist, which reads ``CTRL`` bit
1 as 0 after an APB reset; a used spare moved, resized or left PLACED, a
used list that leaves one out or names a spare that does not exist, and
analysis groups used up each fail the spare check; ``SCHEDULE`` reading the
gated schedule and a clear winning against a set each fail the bench. The
frozen items held every cell, filler and decap cell, the ports, pins, pin
order, outline, clock tree and the layers V7 to M9 to the base's routed
DEF, and the equivalence check proved the final netlist against the
resynthesized patched RTL.

The change's own checks passed 6 of 6 (scan shift through all 16 chains,
four-state reset with ``CTRL`` read after each reset, utilization, SLVT
share, slice distance, and the spare check with the used list, 17 of 17),
and the views check 114 of 114, with the LEF equal to release 1.0's. CI from
a fresh clone passed 20 of 20 checks in 590 s (run ci_pause).

2.5 Open items
--------------

- The bound of one more update for a paused lane holds with ``REQ_LEAD`` at
  its reset value. In a scratch run outside the bench, a lane scheduled
  alone got two more requests with a lead of 1,023 and of 2,047 cycles; the
  interface specification states the bound with that condition, and the
  bench covers the reset value only.
- The signoff mutant draw put no mutant in the new logic; 22 hand edits of
  it were run through the pause case and all were caught, outside sign-off.
- The spare check does not check that a used spare's inputs are driven or
  its output loaded, nor a used spare's orientation.
- The read-data register's old inverter (``_42746_``) stays in place without
  a load.
- As for the base: hold at FF is below the grade's, the SRAM views are
  typical-only, current density is not judged, the analysis takes exactly
  its 1,024-cycle limit, 447 compare points rest on random simulation, and
  the power leaves out glitches.

3. Release 1.3, the spare-cell base
===================================

3.1 Content
-----------

Release 1.3 is the 112G grade laid out again with groups of spare cells
spread over its standard-cell area, so that a later change of control or
read-path logic can be made by metal alone (plan, section 14). Its function,
targets, outline, pins and macro places are the grade's, and its LEF equals
release 1.0's. It is the base for such a change, which is a later release.
Releases 1.0, 1.1 and 1.2 are built as before, and ``make signoff`` checks
that their routed DEFs equal, byte for byte, the recorded ones (1.0 and 1.1
from the release 1.1 record, the grade's that of runs grade_first and
grade_record).

Release 1.3 is commit 4fc85d0.

3.2 Changes
-----------

Each group holds the cells listed in the following table, 1.85 um2 in two
rows.

=====================  =====
Cell                   Count
=====================  =====
INVx1                  2
BUFx2                  2
NAND2x1                2
NOR2x1                 2
XOR2x2                 1
AOI22x1                1
OAI22x1                1
SDFHx1 scan flop       2
Tie cell of each kind  1
=====================  =====

flow/spare_groups.tcl finds the rows, macros, halos, slice registers and
blockages in the database and places 63 groups by region, at most 20 um
apart and clear of the congested spots of the grade's global routes:

- a column on each memory channel's centre line,
- a row along the capture and read strips,
- a grid over the analysis region.

It runs after global placement ahead of the scan stitching, named by the
flow variable ``SPARE_GROUPS_TCL``, which is unset for the earlier releases.
Combinational spares have their inputs on the group's tie cells, their
outputs open and dont_touch. The 126 spare flops are ordinary sinks of the
core clock tree with their data tied low, and are on the scan chains, whose
reports count them.

The base brings the files listed in the following table.

===============================  ==============================================
File                             Content
===============================  ==============================================
spare/config.mk                  Layout settings, with a hold margin of 15 ps
spare/spare.mk                   Make stages, building in build/spare
signoff/genk_ae_112g_spare.toml  Sign-off configuration, with the grade's
                                 locked limits
flow/spare_groups.tcl            Placement of the spare groups
scripts/check_spares.py          Spare check (``make spare-check``)
===============================  ==============================================

The spare check holds the routed layout to the plan: each group at its site
with its cells, ties and open outputs, the spare flops on the tree and the
chains, the reach, and the capacity of every unit. The utilization check
adds the spares' area to the floorplan's figure.

The base is built and checked by ``make spare-synth``, ``spare-place``,
``spare-cts``, ``spare-grt``, ``spare-final``, ``spare-flow-ci``,
``spare-equivalence``, ``spare-early``, ``spare-own-checks``,
``spare-check``, ``spare-views`` and ``doc/spare.png``. ``make
spare-handoff`` writes its hand-off views into
build/spare/genk_ae/handoff/. The views and their timing for the chip are
given in the Genk-AE Integration Notes, section 12.

3.3 Figures
-----------

The base closed at its fourth layout (run spare_4, runs/spare_base.rst). Its
record in runs/signoff.csv was written by run spare_record. Its key figures
are listed in the following table.

===================================  ================================  ============
Figure                               Value                             Run
===================================  ================================  ============
Functional setup at SS               +36.7 ps                          spare_4
Hold at FF                           +6.6 ps                           spare_4
SLVT cells                           329 (0.8%)                        spare_4
Utilization with the spares          54.73%                            spare_4
Distance of a cell to a group        every standard cell within        spare_4
                                     12.2 um
Groups within 40 um of a unit        at least 13 for every unit        spare_4
Power at TT, workload                66.4 mW, against the grade's      spare_4 and
                                     66.2 mW                           grade_record
===================================  ================================  ============

The following picture shows the layout by unit with the spare groups marked.

.. image:: spare.png
   :width: 600

3.4 Checks
----------

``make signoff`` with ``SIGNOFF_ARGS="--release -j 8"`` from a clean checkout
of commit 4fc85d0, with an empty build folder and home folder and a PATH of
the system folders only, built releases 1.0, 1.1 and 1.2 and the base to
GDS and found the routed DEFs of releases 1.0, 1.1 and 1.2 equal to their
recorded sums. It took 56 minutes (run release_1_3, runs/release_1_3.rst) on
15 cores, with 8 threads for sign-off and routing, against 60 minutes for
releases 1.0 to 1.2 alone in run release_1_2 on a slower machine.
Every figure equals those of runs release_1_1, grade_record and
spare_record, and the base's DEF equals that of run spare_4. The results of
the four configurations are listed in the following table. Each ended
SIGNOFF PASS under the release bars with an empty pending list.

==================  ===========================  ======================  =============
Configuration       Sign-off                     Own checks              Views check
==================  ===========================  ======================  =============
Release 1.0         30 checks                    5 of 5                  111 items
Release 1.1         31 checks                    5 of 5                  114 items
Release 1.2         30 checks                    5 of 5                  114 items
Release 1.3, base   30 checks, its record of 18  6 of 6 with the spare   114 items
                    figures compared, its 13     check (15 of 15 items)
                    faults caught
==================  ===========================  ======================  =============

The LEFs of 1.1, 1.2 and the base are equal to release 1.0's.

The following were closed in this release:

- review findings S1 to S4 (doc/design_review.rst),
- the base signed off at 857 ps under the grade's limits,
- its own checks (scan shift through all 16 chains with the spare flops,
  four-state reset, utilization with the spares, SLVT share, slice distance,
  spares) and its hand-off views with the LEF equal to release 1.0's,
- CI with the base's design check, flow through placement with the spare
  check, proof and early check beside the other flows,
- the DRC rows of the table of targets given as the windows seen over each
  release's draws.

3.5 Open items
--------------

The open items of release 1.2 (section 4.5) hold for the base as well. The
base adds these:

- The base's hold at FF is +6.6 ps on a pass-through input, less than the
  grade's +8.2 ps.
- The groups' capacity is counted as whole groups within 40 um of a unit's
  cells, not as a routed change.
- A metal-only change is not yet tried on the base, and the spare check has
  no list yet of spares that such a change takes.
- Five draws of the layout deck saw 145 of the base's 276 windows, with no
  marker beyond a stock block's classes (runs/drc_draws.rst).

4. Release 1.2, the 112G speed grade
====================================

4.1 Content
-----------

Release 1.2 is a faster speed grade of the same block, for 112 Gb/s lanes
(56 GBd over 48). It has the function of release 1.1, bit for bit and cycle
for cycle, laid out again for a core clock of 857 ps in the outline, pins,
macro places, grid and layers of release 1.0, so that its LEF equals release
1.0's in size and pins (plan, section 13). The port budgets are the
specification's, unchanged, and every one-period bound is 857 ps. Releases
1.0 and 1.1 are built as before, and ``make signoff`` checks that their
routed DEFs equal, byte for byte, those of the release 1.1 record.

Release 1.2 is commit aeab3b3.

4.2 Changes
-----------

The changes follow plan section 13.2 item by item. The grade brings the
files listed in the following table, and builds in build/grade.

===============================  ==============================================
File                             Content
===============================  ==============================================
grade/design.json                Design file of the grade
constraints/genk_ae_112g_*.sdc   One SDC a mode, written from one period
                                 variable
grade/config.mk                  Layout settings
grade/grade.mk                   Make stages
signoff/genk_ae_112g.toml        Sign-off configuration, with the locked
                                 limits of the grade
===============================  ==============================================

The grade is synthesized with LVT only. After the clock tree and again on
the global routes, the cells of paths that miss by the swap margin are
swapped to SLVT, which has the same footprints, before any sizing. Every
other repair of the grade is barred from SLVT. The hold plan of release 1.0
(scan order by clock leaf, the SRAM clock aim) was derived again on the
grade's tree. The shared scripts take each grade setting as a variable whose
default is release 1.0's value.

The grade is built and checked by ``make grade-synth``, ``grade-place``,
``grade-cts``, ``grade-grt``, ``grade-final``, ``grade-flow-ci``,
``grade-equivalence``, ``grade-early``, ``grade-own-checks``,
``grade-views``, ``grade-leakage`` and ``doc/grade.png``. ``make
grade-handoff`` writes its hand-off views into build/grade/genk_ae/handoff/,
with Liberty at 857 ps. The views and their timing for the chip are given in
the Genk-AE Integration Notes, section 11.

4.3 Figures
-----------

The grade closed at its first layout (run grade_first,
runs/grade_first.rst). Its record in runs/signoff.csv was written by run
grade_record, a whole sign-off of the same layout that ended SIGNOFF PASS
(29 checks). Its key figures are listed in the following table.

===================================  ================================  ============
Figure                               Value                             Run
===================================  ================================  ============
Functional setup at SS               +34.5 ps                          grade_first
Hold at FF                           +8.2 ps                           grade_first
SLVT cells                           939 (2.2%)                        grade_first
Utilization                          54.3%                             grade_first
Power at TT, workload at 857 ps      66.2 mW, against release 1.1's    grade_record
                                     63.1 mW                           and
                                                                       release_1_1
Leakage at TT, logic                 58.5 uW, of which the 939 SLVT    grade_first
                                     cells 6.3 uW (release 1.1:
                                     53.1 uW, all LVT)
===================================  ================================  ============

The leakage by flavour is reported by ``make grade-leakage``. The following
picture shows the layout by unit with the SLVT cells marked.

.. image:: grade.png
   :width: 600

4.4 Checks
----------

``make signoff`` with ``SIGNOFF_ARGS="--release -j 8"`` from a clean checkout
of commit aeab3b3, with an empty build folder and home folder and a PATH of
the system folders only, built release 1.0, the release 1.1 ECO and the
grade to GDS and found the routed DEFs of releases 1.0 and 1.1 equal to the
sums of the release 1.1 record. It took 60 minutes (run release_1_2,
runs/release_1_2.rst), and every figure equals those of runs release_1_1
and grade_record. The results of the three configurations are listed in the
following table. Each ended SIGNOFF PASS under the release bars with an
empty pending list.

==================  ===========================  ======================  =============
Configuration       Sign-off                     Own checks              Views check
==================  ===========================  ======================  =============
Release 1.0         30 checks                    5 of 5                  111 items
Release 1.1         31 checks                    5 of 5                  114 items
Release 1.2, grade  30 checks, its record of 18  5 of 5                  114 items
                    figures compared
==================  ===========================  ======================  =============

The grade's LEF is equal to release 1.0's in size and all 1,092 pins. Run
grade_record drew the mutant that release 1.0 set aside (section 6.3) as
number 16 and set it aside the same way. Three more of its draw over all
modules and one of its control draw were proved equivalent.

The following were closed in this release:

- review findings G1 to G5 (doc/design_review.rst),
- the grade signed off at 857 ps with the unchanged port budgets,
- its own checks (scan shift on its chain report, four-state reset with
  ``SATURATED`` known, utilization, SLVT share, slice distance) and its
  hand-off views with Liberty at 857 ps and the LEF equal to release 1.0's,
- CI with the grade's design check, flow through placement, proof and early
  check beside release 1.0's flow,
- the leakage report by threshold flavour.

4.5 Open items
--------------

The open items of releases 1.0 and 1.1 (sections 5.4 and 4.5) hold for the
grade as well. The grade adds these:

- Five draws of the layout deck saw 146 of the grade's 276 windows, with no
  marker beyond a stock block's classes (runs/drc_draws.rst).
- ``tap_ready`` to the flags is the worst functional setup path at TT
  (+162.1 ps) and the tightest input of the timing model at SS (745.6 of
  830 ps). The error generator to the metric is the worst at SS.
- Of the final netlist's compare points against the RTL, 447 of 27,547 rest
  on random runs only (778 in release 1.1), in the same arithmetic units as
  before (run grade_record).
- The SLVT swap and the sizing after it change flavours in both directions
  (3,556 cells swapped after the tree, 939 left after routing), so the share
  is the outcome of the repairs and not a planned list of cells.

5. Release 1.1, saturation flags
================================

5.1 Content
-----------

Release 1.1 adds ``SATURATED`` at 0x030 (interface specification, section
5.1). Bit L is set when the update unit writes a state of lane L that its
sum had to clamp, the phase state included, and is cleared by writing a one.
It was built the way a block that has been handed over is changed. The
release 1.0 RTL, testbench and layout scripts are unchanged and still
rebuild and sign off release 1.0.

Release 1.1 is commit f787b24.

5.2 Changes
-----------

The change is a patch in eco/ that make applies to a copy, and a scripted
ECO on the routed release 1.0 database adds 80 cells, moves no cell, and
routes the changed nets around the held wiring of every other net (plan,
section 12, and runs/eco_saturated.rst). The LEF is equal to release 1.0's
in size and all 1,092 pins, so a chip floorplan made for release 1.0 takes
release 1.1 unchanged. The ECO's own goals were set from its first run
(plan, section 12.3). The frozen clock tree lists the nine new flops as its
only new sinks.

The ECO is signed off with signoff/genk_ae_saturated.toml. It is built and
checked by ``make eco-src``, ``eco-cases``, ``eco-synth``, ``eco-edits``,
``eco-place``, ``eco-route``, ``eco-final``, ``eco-check``,
``eco-own-checks``, ``eco-views`` and ``doc/eco.png``. ``make eco-handoff``
writes its hand-off views into build/flow/genk_ae/handoff_eco/, and the
Genk-AE Integration Notes, section 2, list them.

5.3 Figures
-----------

The key figures of release 1.1 are listed in the following table. The
sign-off figures are those of run release_1_1 and equal run eco_saturated's.

===================================  ================================  ============
Figure                               Value                             Run
===================================  ================================  ============
Core clock                           903 ps                            release_1_1
Setup, func and shift                +0.043 ns (func, SS)              release_1_1
Hold, func and shift                 +0.008 ns (FF)                    release_1_1
Static IR drop                       VDD 1.47%, VSS 1.49%              release_1_1
Placed cells                         40,892                            release_1_1
ECO cells added                      80                                release_1_1
ECO cells moved or removed           0 and 0                           release_1_1
ECO nets rerouted                    166                               release_1_1
Power at TT, workload                63.1 mW (SRAMs 45.0)              release_1_1
===================================  ================================  ============

The following picture shows the new cells on the layout.

.. image:: eco.png
   :width: 600

5.4 Checks
----------

``make signoff`` with ``SIGNOFF_ARGS="--release -j 8"`` from a clean checkout
of commit f787b24, with an empty build folder and home folder and a PATH of
the system folders only, built the release 1.0 layout and the ECO to GDS
and ended SIGNOFF PASS under the release bars for both configurations with
empty pending lists. It took 40 minutes (run release_1_1,
runs/release_1_1.rst), and every figure equals those of runs release_1_0 and
eco_saturated. The results are listed in the following table.

==================  ===========================  ======================  =============
Configuration       Sign-off                     Own checks              Views check
==================  ===========================  ======================  =============
Release 1.0         30 checks                    5 of 5                  111 of 111
Release 1.1, ECO    31 checks (frozen start and  5 of 5                  114 of 114
                    ECO goals included)
==================  ===========================  ======================  =============

The release bars do not take ``--record``, so the ECO's record in
runs/signoff.csv was written by run eco_saturated (runs/eco_saturated.rst),
against which the release run checked 18 of 18 figures.

The release 1.1 run drew the mutant that release 1.0 set aside (section
5.3) as number 16 and set it aside the same way. Three more of its draw over
all modules and one of its control draw were proved equivalent. Against the
RTL, the same held as in release 1.0 for 778 of 27,547 compare points, all
in the same four units (434 correlator column sums, 85 in the error
generator, 97 in the metric, 162 in the timing correlator). Every register
of the change was proved.

The following were closed in this release:

- the flags in the specification, the reference model, the RTL and the bench
  (a run of its own, and checks in every other run and in the four-state
  reset run),
- the ECO stages with the placement of every start cell, the clock tree, the
  pins and the outline frozen (review findings E1 to E5),
- the flag set when the tap port takes the clamped state's word, so that the
  window at the ports holds under back-pressure (E6),
- the ECO's own chain report for the scan shift check,
- both configurations signed off by ``make signoff``,
- the release 1.0 notes that section 6 gives.

5.5 Open items
--------------

The open items of release 1.0 (section 6.4) hold for release 1.1 as well.
The ECO makes ``tap_ready`` to the flags the worst functional setup path at
TT and FF (+178.5 and +250.7 ps) and the tightest input of the timing model
at SS (797 of 876 ps), and the deck has seen 56 windows of the ECO layout.

6. Release 1.0
==============

6.1 Content
-----------

Release 1.0 is the block hardened flat on ASAP7 at 1.107 GHz with 31
correlator columns and nine SRAM macros. Its layout is that of run
hold_by_leaf (runs/hold_by_leaf.rst). ``make handoff`` writes its hand-off
views into build/flow/genk_ae/handoff/, and the Genk-AE Integration Notes
give the rules for placing it in the chip. The following picture shows the
routed block.

.. image:: layout.png
   :width: 600

Release 1.0 is commit 7de5d6a.

6.2 Figures
-----------

The key figures of release 1.0 are listed in the following table.

===================================  ================================  ============
Figure                               Value                             Run
===================================  ================================  ============
Core clock                           903 ps                            release_1_0
Setup, func and shift                +0.043 ns (func, SS)              release_1_0
Hold, func and shift                 +0.008 ns (FF)                    release_1_0
Static IR drop                       VDD 1.47%, VSS 1.49%              release_1_0
Placed cells                         40,812                            release_1_0
Utilization at the floorplan         54.1%                             release_1_0
Power at TT, workload                63.1 mW (SRAMs 45.0)              release_1_0
===================================  ================================  ============

6.3 Checks
----------

``make signoff`` with ``SIGNOFF_ARGS="--release -j 8"`` from a clean checkout
of commit 7de5d6a, with an empty build folder and home folder, rebuilt the
block to GDS and the hand-off views and ended SIGNOFF PASS under the
release bars with an empty pending list, and the project's own checks and
the checks of the hand-off views passed (run release_1_0,
runs/release_1_0.rst, 45 minutes). The release run repeated the layout of
run hold_by_leaf to the digit.

In run release_1_0, one mutant of the draw over all modules (number 14, the
enable ``ce`` of a wide SRAM bank held at 1) was set aside by sign-off's
rule and replaced by a new draw without a proof that it is equivalent. The
rule covers mutants that change only an SRAM's idle pins, unused reads or
word order, or the scan mode. Three more of that draw and one of the control
draw were proved equivalent and also replaced.

Both comparisons of the final netlist held ``scan_en`` at 0 and left out the
16 ``scan_out`` bits, which the scan shift check covers. The final netlist
was proved equal to the synthesized one at every other point. Against the
RTL, 26,745 of the 27,520 compare points were proved. The other 775 are next
states of registers loaded from wide adder trees and multipliers (434 bits
of correlator column sums, the rest in the error generator, the metric and
the timing correlator). The prover left them undecided, and they were
checked only by 64 random runs of 20,000 cycles, which found no difference.

The following were closed in this release:

- the outline fixed at RTL freeze as a locked goal,
- hold repair at its cause, with the scan chains ordered by clock leaf after
  the tree, the kit's delay cells freed and the SRAM clocks aimed from their
  own drivers (hold cells from 6,619 to 2,188), with the output ports driven
  by BUFx2,
- the faults special to the block in the sign-off configuration,
- further draws of the layout deck,
- the pass-through valids judged in the four-state reset run,
- CI that installs what it uses,
- the timing triage script,
- the floorplan picture,
- the checked hand-off views and the integration notes.

6.4 Open items
--------------

The following items are open:

- The SRAM views are typical-only, so every figure through the SRAMs is an
  estimate.
- The deck has seen 143 of the die's 276 windows (runs/drc_draws.rst).
- Current density is not judged, since the kit gives no limit.
- The burst analysis takes exactly its limit of 1,024 cycles.
- Part of the arithmetic was compared with the RTL by random simulation
  only, and the power leaves out glitches (notes (b) and (c) of the table of
  targets).
