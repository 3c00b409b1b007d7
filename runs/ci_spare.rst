.. ---------------------------------------------------------------------------
.. ci_spare.rst : CI with the spare-cell base's checks, fresh clone, bare environment
.. ---------------------------------------------------------------------------

==============================================
CI with the spare-cell base's checks
==============================================

1. What was run
===============

Run ci_spare is ``.ci/run`` on a fresh clone of commit e3ddfdc, with an
empty build folder, an empty home folder and a PATH of /usr/local/bin,
/usr/bin and /bin only, on a machine of 15 cores with nothing else running.
Besides what run ci_grade ran (runs/ci_grade.rst), the spare-cell base adds
its design check (with the lock), its flow through placement with the
floorplan, scan and constraint checks (the utilization counting the spares
from the placed layout), the spare check on the placed layout with its
chain report, the proof of its placed netlist against the release 1.1
sources and its early check, in a third shell beside release 1.0's flow and
the grade's. Each side runs on four threads.

Every item of the spare check applies to the placed layout and was run
there: on the placed base the spare flops' clock is the ``clk`` port's net
itself, before the tree, and the chains are those of the stitching.

2. Result
=========

It ended with "16 passed, 0 failed" and status 0 in 423 s (7 min 3 s),
within the 20 minutes that CI is given. The checks printed these lines:

::

   signoff_fn   pass    125 s
   eco_src      pass      4 s
   eco_fn       pass    139 s
   model        pass      1 s
   flow         pass     57 s
   equivalence  pass     14 s
   early        pass     62 s
   own          pass      3 s
   grade_design pass      5 s
   grade_flow   pass     67 s
   grade_equiv  pass     14 s
   grade_early  pass     64 s
   spare_design pass      5 s
   spare_flow   pass     71 s
   spare_equiv  pass     14 s
   spare_early  pass     64 s
   16 passed, 0 failed

The base's four checks took 154 s together, beside release 1.0's 136 s of
flow, proof, early and own checks and the grade's 150 s; the three sides
run at the same time, so the third shell lengthens the run by no more than
its own time over the longest other side's, a few seconds here. The spare check on the placed base passed 15 of
15 items (every one of 38,227 standard cells within 12.1 um of a group).
The machine was faster than that of run ci_grade, whose 12 checks took
615 s.

3. Again after the release
==========================

Run ci_spare_2 is the same on a fresh clone of commit 3050c5b, after the
release run and its records (documents only since commit e3ddfdc): "16
passed, 0 failed" and status 0 in 375 s (6 min 15 s); no check took
longer than in run ci_spare (the sign-off function checks took 105 and
117 s, against 125 and 139 s there).
