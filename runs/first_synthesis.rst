==================================
First synthesis and the outline
==================================

1. Synthesis
============

The RTL with 24 lag columns was synthesized flat against the SS LVT
libraries, with every register kept under its RTL name and polarity, the
RTL's clock gates kept, and DFFHQx4 barred so that every flop has a scan
twin. Synthesis gave 30,795 cells, 7,778 of them registers, and an area of
12,146.6 um2, and its estimate of the layout met the 903 ps clock with 1 ps
to spare (the log line is in tools/logs).

The area holds the nine macros (7,373.5 um2), so the standard cells take
4,773 um2 before the scan swap. Swapping 7,778 flops to SDFHx1 adds 567 um2.
No SLVT cell was needed.

2. Cells by unit
================

The netlist is flat, so the cells by unit come from a second build of the
same RTL and settings that keeps the module borders (31,647 cells, 3% more
than flat). The plan's estimates are listed beside them in the following
table.

==========================================  =======  ==========
Unit                                        Cells    Planned
==========================================  =======  ==========
Correlator array, 24 columns (``u_corr``)   14,603   24,000
Timing correlator and metric                4,185    6,500
Reader, window and error generator          6,026    5,000
Capture writer and bank logic               1,468    1,500
Update, coefficient store and tap port      1,476    4,000
Register file, bridge and synchronizers     1,961    3,000
Pass-through                                1,164    800
Top level (port buffers, ties)              764      
Total                                       31,647   45,000
==========================================  =======  ==========

A column costs about 600 cells, so the placed block comes to about
33,000 cells before the clock tree and hold repair, against the 50,000 that
the plan aims at. The column count is the design's to decide.

3. Outline
==========

The core holds the standard cells with scan flops and the macros at 54%,
as a 2:1 rectangle of whole sites (0.054 um) and rows (0.27 um). With
4,773 + 567 + 7,374 um2 that first gave a core of 217.242 x 108.54 um, which
``outline_54.rst`` corrected to 218.376 x 109.08 um (404 rows), and 31
columns later to 225.072 x 112.59 um (``lags_31.rst``). The die adds 1.08 um
on each side for the pins. The 388 pass-through rows take 104.8 um of the
height, centred.

4. Not run
==========

No timing of the shift mode was run in the flow, and the clock tree, hold
repair and routing are not part of these runs.
