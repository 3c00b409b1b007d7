=====================================
Utilization at the floorplan
=====================================

1. Cause
========

The first outline was sized from the synthesized area, but the floorplan
check counts the cells by their LEF sizes after the scan swap, tie cells
included, and read 54.6% against the specification's 54%:

::

   pass  utilization at the floorplan 54.6% (target 54%)

The check allows one point either way, so it passed, but the outline was
meant to land on the target.

2. Fix
======

The core was grown to the area of the swapped netlist over 0.54, rounded to
whole sites and rows, keeping the 2:1 ratio. The following table gives the
outline before and after.

=================  ===================  ===================
Figure             Before               After
=================  ===================  ===================
Core (um)          217.242 x 108.54     218.376 x 109.08
Rows               402                  404
Core area (um2)    23,580               23,821
Utilization        54.6%                54.0%
=================  ===================  ===================

The RTL changed between the two runs, so their timing does not compare;
``scan_flop_sizing.rst`` follows the second one.
