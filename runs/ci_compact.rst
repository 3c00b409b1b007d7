.. ---------------------------------------------------------------------------
.. ci_compact.rst : CI with release 1.6's checks, fresh clone, bare environment
.. ---------------------------------------------------------------------------

============================
CI with release 1.6's checks
============================

1. What was run
===============

Run ci_compact is ``.ci/run`` on a fresh clone of commit ad0e64f (release
1.6's commit effa93e with its documents and release record), with an empty
build folder, an empty home folder and a PATH of /usr/local/bin, /usr/bin
and /bin only, on a machine of 15 cores with nothing else running. Besides
what run ci_power ran (runs/ci_power.rst), release 1.6 adds a side shell
like release 1.5's: its design check, its flow through placement with the
floorplan, scan, constraint and spare checks (with its own utilization
band, 2:1 die and strip heights), the proof of its placed netlist against
its sources and its early check. Once the sides are done, the main shell
compares its synthesized netlist with release 1.5's (``make
compact-same-netlist``). Its RTL is release 1.5's, whose bench, mutants and
coverage the ``power_fn`` shell runs. Each shell runs on four threads and
prints its time.

2. Result
=========

Run ci_compact ended with "32 passed, 0 failed" and status 0 in 468 s
(7 min 48 s), within the 20 minutes that CI is given. The shells printed
these times, counted from the start of the run:

===========  ==========================================  ========  ===========
Shell        Checks                                      Time s    Ends at s
===========  ==========================================  ========  ===========
main         function of 1.0 and 1.1, model, copies,     415       415
             1.0 flow, proof, early, own checks
grade        design, flow, proof, early                  201       431
spare        design, flow, proof, early                  209       439
power        design, flow, proof, early                  206       436
compact      design, flow, proof, early                  208       438
pause        1.4 function, comparison, proof             238       468
power_fn     1.5 function, comparison                    216       446
===========  ==========================================  ========  ===========

The side shells start at 230 s, once the main shell has run the function
checks of releases 1.0 and 1.1 and made the copies. Release 1.4's shell
ends the run, as in runs ci_pause and ci_power. Release 1.6's checks
printed these lines::

   compact_design pass      5 s
   compact_flow pass     99 s
   compact_equiv pass     22 s
   compact_early pass     82 s
   compact_same pass      0 s

The netlist comparison takes no time of its own, since both netlists were
synthesized by the sides before it.

3. Again on the CI record
=========================

Run ci_compact_2 repeated ``.ci/run`` in the same way on a fresh clone of
commit 1c435b3, which holds the record of run ci_compact. It ended with
"32 passed, 0 failed" and status 0 in 445 s (7 min 25 s), with release
1.4's shell again the last to finish (main 395 s; from 238 s, grade 174 s,
spare 179 s, power 175 s, compact 178 s, pause 207 s and power_fn 182 s).
