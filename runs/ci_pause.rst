.. ---------------------------------------------------------------------------
.. ci_pause.rst : CI with release 1.4's checks, fresh clone, bare environment
.. ---------------------------------------------------------------------------

====================================
CI with release 1.4's checks
====================================

1. What was run
===============

Run ci_pause is ``.ci/run`` on a fresh clone of commit 362a5e9, with an
empty build folder, an empty home folder and a PATH of /usr/local/bin,
/usr/bin and /bin only, on a machine of 15 cores with nothing else running
apart from a window count of about a minute at its start. Besides what run
ci_spare ran (runs/ci_spare.rst), release 1.4 adds a fourth shell beside
release 1.0's flow, the grade's and the base's: its cases, its design check
(lock, design, bench with the pause case, mutants and coverage on the
patched RTL), the release 1.1 runs on the release 1.1 and 1.4 sources
compared cycle for cycle by their output digests, and the proof of the
resynthesized patched netlist against the patched RTL. Each side runs on
four threads.

2. Result
=========

It ended with "20 passed, 0 failed" and status 0 in 590 s (9 min 50 s),
within the 20 minutes that CI is given. The checks printed these lines:

::

   signoff_fn   pass    159 s
   eco_src      pass      5 s
   eco_fn       pass    164 s
   model        pass      1 s
   flow         pass     67 s
   equivalence  pass     17 s
   early        pass     81 s
   own          pass      3 s
   grade_design pass      6 s
   grade_flow   pass     79 s
   grade_equiv  pass     15 s
   grade_early  pass     82 s
   spare_design pass      6 s
   spare_flow   pass     83 s
   spare_equiv  pass     16 s
   spare_early  pass     83 s
   pause_src    pass      6 s
   pause_fn     pass    174 s
   pause_same   pass     42 s
   pause_proof  pass     39 s
   20 passed, 0 failed

Release 1.4's four checks took 261 s together, against 168 to 182 s for
each of the other sides, so its shell sets the end of the run: about 90 s
more than run ci_spare's layout, on top of the function checks, which also
took longer here (323 s against 264 s) with four shells sharing the cores.
The design check caught 30 of 30 and 20 of 20 mutants on the patched RTL,
and the comparison found the outputs of all 12 release 1.1 runs equal in
every cycle.

3. Again on the release record
==============================

Run ci_pause_2 repeated ``.ci/run`` in the same way on a fresh clone of
commit f6257f3, which holds release 1.4's commit 0a810e3 and its record. It
ended with "20 passed, 0 failed" and status 0 in 550 s (9 min 10 s), with
release 1.4's shell again the last to finish (pause_fn 164 s, pause_same
44 s, pause_proof 43 s).
