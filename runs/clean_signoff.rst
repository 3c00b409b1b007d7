.. ---------------------------------------------------------------------------
.. clean_signoff.rst : make signoff from a clean checkout
.. ---------------------------------------------------------------------------

==============================
Sign-off from a clean checkout
==============================

1. Run
======

``make signoff`` was run in a fresh clone of commit d6672ec, with an empty
build folder and an empty home folder. It synthesized the RTL, built the
floorplan, placement, clock tree, routing, GDS and final views, ran the whole
sign-off command on them, and then the project's own checks on the routed
DEF and netlist. The whole run took 26 minutes and 40 seconds.

The sign-off command ended as follows:

::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS genk_ae: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's own checks ended as follows:

::

   own checks on build/flow/genk_ae/results/asap7/genk_ae/base/6_final.def: 5 passed, 0 failed

2. Figures
==========

The rebuilt layout gave the figures of run grid_fix to the digit, so the
flow repeats at its fixed thread counts. The record check compared them
with runs/signoff.csv and passed. The main figures are given in the
following table.

===========================  ===========
Figure                       Value
===========================  ===========
Setup slack, func, SS        +0.036 ns
Hold slack, FF               +0.005 ns
Setup slack, shift, SS       +0.594 ns
Static drop, VSS             1.51%
Placed cells                 45,264
Power at TT                  63.9 mW
===========================  ===========

3. Not run
==========

The hand-off views (``make handoff``) were added to the ``signoff`` target
after this commit, so this run did not write them. ``make handoff`` run
afterwards in the same tree at commit c6c83e6 wrote all nine views in 21
seconds without rebuilding the layout. The DRC deck ran on its
sample of the windows, as in every run.
