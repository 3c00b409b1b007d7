.. ---------------------------------------------------------------------------
.. drc_draws.rst : further draws of the layout deck's windows
.. ---------------------------------------------------------------------------

==========================================
Layout deck: further draws of its windows
==========================================

1. Runs
=======

The kit's layout deck runs in windows of about 10 um, and on a die of 276
windows sign-off checks a draw of 56 of them. On the closure layout of run
hold_by_leaf, the release run took the default draw, and further draws ran
beside other work, each with two or three threads::

   signoff run signoff/genk_ae.toml --only drc --seed N -j 3 --out build/signoff/drc_seedN

Each draw passed, with no marker beyond the classes that stock blocks break
too. The windows that each draw cut were counted with scripts/drc_windows.py
from the window files that sign-off leaves in each run's drc folder, as
listed in the following table.

==================  =======  ===========  =======================  ============
Draw                Windows  New windows  Stock markers (classes)  Other markers
==================  =======  ===========  =======================  ============
Default (seed 0)    56       56           44,484 (14)              0
Seed 2              56       33           45,082 (14)              0
Seed 3              56       26           42,000 (14)              0
Seed 4              56       14           40,271 (14)              0
Seed 5              56       14           45,013 (14)              0
All five            143      143          n/a                      0
==================  =======  ===========  =======================  ============

The five draws saw 143 of the 276 windows (52%); each later draw found fewer
new ones. The other 133 windows are unchecked.

Five draws on the layout of run 9 of hold_by_leaf.rst, which differs from
the closure layout in its port buffers and the cells around them, also saw
143 windows with no marker beyond the stock classes.

2. Stock classes
================

The markers that sign-off does not judge fall in these rules, with their
counts in the default draw: V5.M6.AUX.2 (9,411), V6.M7.AUX.2 (8,190),
V2.M3.AUX.2 (8,190), V4.M5.AUX.2 (6,217), M1.S.2 (3,618), LIG.S.4-5 (3,111),
V7.M8.AUX.2 (2,206), M4.S.5 (1,745), M5.W.2 (1,249), M5.S.5 (400), V0.S.1
(63), LIG.LISD.S.7 (52), M4.S.3 (19) and M4.S.4 (13). The other draws broke
the same rules.

3. The 112G grade
=================

On the grade's layout (runs grade_first and release_1_2, one routed DEF),
the release run took the default draw, and four further draws ran with
three threads each::

   signoff run signoff/genk_ae_112g.toml --only drc --seed N -j 3 --out build/signoff/grade_drc_seedN

Each draw passed, with no marker beyond the classes that stock blocks break
too, as listed in the following table (windows counted with
scripts/drc_windows.py as above).

==================  =======  ===========  =======================  ============
Draw                Windows  New windows  Stock markers (classes)  Other markers
==================  =======  ===========  =======================  ============
Default (seed 0)    56       56           42,270 (14)              0
Seed 2              56       31           44,012 (14)              0
Seed 3              56       28           42,436 (13)              0
Seed 4              56       17           39,199 (14)              0
Seed 5              56       14           42,735 (14)              0
All five            146      146          n/a                      0
==================  =======  ===========  =======================  ============

The five draws saw 146 of the grade's 276 windows (53%). The other 130
windows are unchecked.

4. The spare-cell base
======================

On the base's layout (runs spare_4 and spare_record, one routed DEF), run
spare_record took the default draw, and four further draws ran with three
threads each::

   signoff run signoff/genk_ae_112g_spare.toml --only drc --seed N -j 3 --out build/signoff/spare_drc_seedN

Each draw passed, with no marker beyond the classes that stock blocks break
too, as listed in the following table (windows counted with
scripts/drc_windows.py as above).

==================  =======  ===========  =======================  ============
Draw                Windows  New windows  Stock markers (classes)  Other markers
==================  =======  ===========  =======================  ============
Default (seed 0)    56       56           43,256 (14)              0
Seed 2              56       32           45,021 (15)              0
Seed 3              56       27           43,178 (14)              0
Seed 4              56       16           40,091 (14)              0
Seed 5              56       14           44,884 (14)              0
All five            145      145          n/a                      0
==================  =======  ===========  =======================  ============

The five draws saw 145 of the base's 276 windows (53%). The other 131
windows are unchecked. Seed 2's fifteenth class is GATE.S.1 (11 markers),
which sign-off counts among the rules that stock blocks break too; all 11
lie at x 78.0 um, y 103.4 to 103.7 um, among filler, decap and input delay
cells just north of sample bank 3's halo, 8.9 um from the nearest spare group.

5. Release 1.5
==============

On release 1.5's layout (runs power_12 and power_record, one routed DEF),
run power_record took the default draw, and four further draws ran with two
threads each, beside the release run::

   signoff run signoff/genk_ae_112g_power.toml --only drc --seed N -j 2 --out build/signoff/power_drc_seedN

Each draw passed, with no marker beyond the classes that stock blocks break
too, as listed in the following table (windows counted with
scripts/drc_windows.py as above).

==================  =======  ===========  =======================  ============
Draw                Windows  New windows  Stock markers (classes)  Other markers
==================  =======  ===========  =======================  ============
Default (seed 0)    56       56           42,770 (15)              0
Seed 2              56       33           42,879 (15)              0
Seed 3              56       28           41,326 (16)              0
Seed 4              56       15           38,806 (16)              0
Seed 5              56       13           45,233 (15)              0
All five            145      145          n/a                      0
==================  =======  ===========  =======================  ============

The five draws saw 145 of the layout's 276 windows (53%). The other 131
windows are unchecked. The sixteenth class of seeds 3 and 4 is GATE.S.1,
which sign-off counts among the rules that stock blocks break too: 33
markers at x 178.1 um, y 113.4 um, at the north edge of the core, and 11 at
x 84.5 um, y 103.4 um, north of sample bank 3's halo.

6. Release 1.6
==============

On release 1.6's layout (runs compact_14 and compact_record, one routed
DEF), run compact_record took the default draw, and four further draws ran
with four threads each::

   signoff run signoff/genk_ae_112g_compact.toml --only drc --seed N -j 4 --out build/signoff/compact_drc_seedN

The compact die has 242 windows (22 across and 11 up), and each draw cuts
49. Each draw passed, with no marker beyond the classes that stock blocks
break too, as listed in the following table (windows counted with
scripts/drc_windows.py ``--die 216.54 108.27 --grid 22 11``).

==================  =======  ===========  =======================  ============
Draw                Windows  New windows  Stock markers (classes)  Other markers
==================  =======  ===========  =======================  ============
Default (seed 0)    49       49           41,501 (14)              0
Seed 2              49       33           37,568 (15)              0
Seed 3              49       27           39,553 (15)              0
Seed 4              49       12           40,158 (15)              0
Seed 5              49       11           39,415 (14)              0
All five            132      132          n/a                      0
==================  =======  ===========  =======================  ============

The five draws saw 132 of the layout's 242 windows (55%). The other 110
windows are unchecked. The fifteenth class is GATE.S.1 in seeds 2 and 4 (seed 2:
99 markers at x 49 to 55 um, y 103 to 104 um, north of the sample banks'
halos, and at x 149 to 157 um, y 107 um, at the north edge of the core;
seed 4: 11 at x 84.5 um, y 103.5 um) and GATE.ACTIVE.S.4
in seed 3 (one marker at x 104.6 um, y 14.1 um); sign-off counts both among
the rules that stock blocks break too.

A window of seed 2 at the die's west edge over sample bank 0 had no cut
layer between 8 and 16 um, which the window count took for the window's
own: each layer was clipped by the edge below 8 um or kept whole.
scripts/drc_windows.py now falls back to the layers between 4 and 16 um
for such a window; the counts of the earlier sections are unchanged by it
(run power_drc_seed2 still reads 56 windows).
