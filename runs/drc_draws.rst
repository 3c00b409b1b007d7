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
hold_by_leaf, the whole sign-off run took the default draw, and four more
draws ran two at a time beside other work, each with three threads::

   signoff run signoff/genk_ae.toml --only drc --seed N -j 3 --out build/signoff/drc_seedN

Each draw passed, with no marker beyond the classes that stock blocks break
too. The windows that each draw cut were counted with scripts/drc_windows.py
from the window files that sign-off leaves in each run's drc folder, as
listed in the following table.

==================  =======  ===========  =======================  ============
Draw                Windows  New windows  Stock markers (classes)  Other markers
==================  =======  ===========  =======================  ============
Default (seed 0)    56       56           43,700 (15)              0
Seed 2              56       34           44,153 (15)              0
Seed 3              56       25           41,852 (14)              0
Seed 4              56       15           39,750 (13)              0
Seed 5              56       13           44,658 (14)              0
All five            143      143          n/a                      0
==================  =======  ===========  =======================  ============

The five draws saw 143 of the 276 windows (52%); each later draw found fewer
new ones. The other 133 windows are unchecked.

2. Stock classes
================

The markers that sign-off does not judge fall in these rules, with their
counts in the default draw: V5.M6.AUX.2 (9,005), V6.M7.AUX.2 (8,190),
V2.M3.AUX.2 (8,190), V4.M5.AUX.2 (6,217), M1.S.2 (3,427), LIG.S.4-5 (3,127),
V7.M8.AUX.2 (2,206), M4.S.5 (1,559), M5.W.2 (1,249), M5.S.5 (385), V0.S.1
(62), LIG.LISD.S.7 (52), M4.S.3 (11), GATE.S.1 (11) and M4.S.4 (9). The
other draws broke the same rules or fewer of them.
