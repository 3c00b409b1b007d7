.. ---------------------------------------------------------------------------
.. ci_gate.rst : CI with the placement gate's counts, fresh clone, bare environment
.. ---------------------------------------------------------------------------

=====================================
CI with the placement gate's counts
=====================================

1. What was run
===============

Run ci_gate is ``.ci/run`` on a fresh clone of commit 9fa055f, with an
empty build folder, an empty home folder and a PATH of /usr/local/bin,
/usr/bin and /bin only, on a machine of 15 cores with nothing else running.
Its checks are those of run ci_compact (runs/ci_compact.rst); the placement
step of each of the five flows through placement now counts the
unconstrained endpoints that the timer lists (runs/placement_gate.rst), and
the CI count check requires each count, as a number, and the count of
constraint lines that named nothing.

2. Result
=========

Run ci_gate ended with "32 passed, 0 failed" and status 0 in 459 s
(7 min 39 s). The shells printed these times, counted from the start of the
run:

===========  ==========================================  ========  ===========
Shell        Checks                                      Time s    Ends at s
===========  ==========================================  ========  ===========
main         function of 1.0 and 1.1, model, copies,     389       389
             1.0 flow, proof, early, own checks
grade        design, flow, proof, early                  180       414
spare        design, flow, proof, early                  182       416
power        design, flow, proof, early                  172       406
compact      design, flow, proof, early                  182       416
pause        1.4 function, comparison, proof             223       457
power_fn     1.5 function, comparison                    198       432
===========  ==========================================  ========  ===========

In each of the five flows (release 1.0, the grade, the base, release 1.5
and release 1.6) the timer's report of unconstrained endpoints was empty
and the CI count check printed::

   pass  unconstrained endpoints: 0
   pass  illegal macros: 0
   pass  unconnected supply: 0
   pass  constraints that match nothing: 0
   4 passed, 0 failed
