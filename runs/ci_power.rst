.. ---------------------------------------------------------------------------
.. ci_power.rst : CI with release 1.5's checks, fresh clone, bare environment
.. ---------------------------------------------------------------------------

============================
CI with release 1.5's checks
============================

1. What was run
===============

Runs ci_power_1 and ci_power are ``.ci/run`` on fresh clones, with an empty
build folder, an empty home folder and a PATH of /usr/local/bin, /usr/bin
and /bin only, on a machine of 15 cores with nothing else running. Besides
what run ci_pause ran (runs/ci_pause.rst), release 1.5 adds two shells: a
side like the base's (its design check, flow through placement with the
floorplan, scan, constraint and spare checks, the proof of its placed
netlist against its sources and its early check), and a shell with its
bench, mutants and coverage on its RTL and its twelve runs compared with
release 1.4's cycle for cycle at every output but ``scan_out``
(``make power-same``). Each shell runs on four threads and prints its time.

2. First run
============

Run ci_power_1 on commit 405451e ended with "25 passed, 2 failed" in 584 s.
Two checks failed, both on the order of the shells. Release 1.5's design
check started before any shell had made its sources, so design.json named
files that did not exist yet. Its source step then raced release 1.4's
shell, which made release 1.4's copy at the same moment, and the patches
met an already patched copy::

   power_design FAIL      1 s  (build/ci/power_design.log)
   power_src    FAIL      0 s  (build/ci/power_src.log)
       Reversed (or previously applied) patch detected!  Skipping patch.

Commit 55ab751 makes both copies in the main shell before the other shells
start.

3. Result
=========

Run ci_power on commit 55ab751 ended with "27 passed, 0 failed" and status 0
in 592 s (9 min 52 s), within the 20 minutes that CI is given. The shells
printed these times, counted from the start of the run:

===========  ==========================================  ========  ===========
Shell        Checks                                      Time s    Ends at s
===========  ==========================================  ========  ===========
main         function of 1.0 and 1.1, model, copies,     503       503
             1.0 flow, proof, early, own checks
grade        design, flow, proof, early                  219       526
spare        design, flow, proof, early                  224       531
power        design, flow, proof, early                  223       530
pause        1.4 function, comparison, proof             285       592
power_fn     1.5 function, comparison                    262       569
===========  ==========================================  ========  ===========

The side shells start at 307 s, once the main shell has run the function
checks of releases 1.0 and 1.1 and made the copies. Release 1.4's shell
ends the run, as in run ci_pause. Release 1.5's checks printed these lines::

   power_src    pass      0 s
   power_design pass      8 s
   power_flow   pass    104 s
   power_equiv  pass     21 s
   power_early  pass     90 s
   power_fn     pass    203 s
   power_same   pass     59 s

The function check caught 30 of 30 and 20 of 20 mutants on release 1.5's
RTL, with coverage of 98.8% of lines and 97.5% of branches, and the
comparison found every output of the twelve runs equal to release 1.4's in
every cycle.

4. Again on the release record
==============================

Run ci_power_2 repeated ``.ci/run`` in the same way on a fresh clone of
commit 75c7562, which holds release 1.5's commit 7448f14 and its record. It
ended with "27 passed, 0 failed" and status 0 in 474 s (7 min 54 s), with
release 1.4's shell again the last to finish (main 416 s; from 266 s,
grade 169 s, spare 176 s, power 171 s, pause 207 s and power_fn 186 s). The
machine ran nothing else, so every check took less than in run ci_power.
