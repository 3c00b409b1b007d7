.. ---------------------------------------------------------------------------
.. ci_grade.rst : CI with the 112G grade's checks, fresh clone, bare environment
.. ---------------------------------------------------------------------------

==============================================
CI with the grade's checks
==============================================

1. What was run
===============

Run ci_grade is ``.ci/run`` on a fresh clone of commit a7c94c6, with an
empty build folder, an empty home folder and a PATH of /usr/local/bin,
/usr/bin and /bin only, on a machine of 15 cores with nothing else running.
CI runs sign-off's lock, design, bench, mutant and coverage checks on the
configurations of releases 1.0 and 1.1, the closed-loop model test, release
1.0's flow through placement with its floorplan and constraint checks, the
proof of its placed netlist, its early check and the own checks on the
placed layout. The grade adds its design check (with the lock), its flow
through placement with the same checks, the proof of its placed netlist
against the release 1.1 sources and its early check, in a second shell
beside release 1.0's flow (review finding G5). Each side runs on four
threads.

2. Result
=========

It ended with "12 passed, 0 failed" and status 0 in 615 s (10 min 15 s),
within the 20 minutes that CI is given. The checks printed these lines:

::

   signoff_fn   pass    170 s
   eco_src      pass      7 s
   eco_fn       pass    210 s
   model        pass      2 s
   flow         pass     74 s
   equivalence  pass     18 s
   early        pass    100 s
   own          pass      4 s
   grade_design pass      8 s
   grade_flow   pass     90 s
   grade_equiv  pass     18 s
   grade_early  pass    110 s
   12 passed, 0 failed

The grade's four checks took 226 s together, beside release 1.0's 196 s of
flow, proof, early and own checks, so they add about half a minute to the
run. Release 1.1's CI on the previous machine took 10 min 37 s
(runs/ci_bare.rst).
