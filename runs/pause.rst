.. ---------------------------------------------------------------------------
.. pause.rst : the metal-only change of release 1.4, and its record
.. ---------------------------------------------------------------------------

======================================================
The pause change (release 1.4): two layouts and record
======================================================

1. What was run
===============

Each layout run is ``make pause-final``: the check of the base's routed DEF
against run spare_4's sum, the connection table eco/pause/pause_table.tsv
applied to the routed base, the touched nets routed in a scratch session
around the held wiring and spliced back, and the flow's report and GDS
stages in build/pause (plan, section 15.3). ``make pause-check`` then timed
the layout at the slow and fast corners with the flow's parasitics, with the
paths through the used spares' outputs, and ``make pause-paths`` the worst
paths through the pins that the change touches, on the base and on the
change. Run pause_2 was then signed off with
signoff/genk_ae_112g_pause.toml and ``--record`` (run pause_record, ``signoff
run signoff/genk_ae_112g_pause.toml --record -j 8``), which wrote the
change's rows of runs/signoff.csv, and ``make pause-own-checks``,
``make pause-spare-check`` and ``make pause-views`` ran on it.

The two layouts are listed in the following table.

========  ========================================  ======================================
Run       Table                                     Outcome
========  ========================================  ======================================
pause_1   one copy of pause_clamped (group          routed clean, 59 nets; setup at SS
          analysis_32), 25 spares                   -126.2 ps through the copy
pause_2   a copy in each of the four groups, the    routed clean, 67 nets; setup at SS
          next state buffered to them, 33 spares    +54.0 ps through the spares, the
                                                    block's worst slack the base's
========  ========================================  ======================================

2. Cause and fix
================

In run pause_1 the copy's QN drove the read term, four lane gates and an
inverter, and the inverter drove four AOI22 inputs, across groups 18 to 20
um apart. The worst path ran from the copy into the capture unit's request
timer:

::

   spare_analysis_32_flop0/QN (SDFHx1)   18.2 fF  slew 232.1  159.2 ps
   spare_analysis_32_inv0/Y (INVx1)      14.2 fF  slew 176.4  120.2 ps
   spare_analysis_26_aoi/Y (AOI22x1)                           42.5 ps
   spare_analysis_26_inv0/Y (INVx1)                            43.4 ps
   ... 14 cells of the capture unit to u_capture.timer_q[15]
   slack (VIOLATED)                                         -126.2 ps

The capture unit's logic from a schedule bit to that timer takes about 530
ps of the 857 ps period, and on the base the paths through the schedule bits
had 158.7 ps of slack, so the pause term had about 150 ps to spend, of which
the copy's own load took more than twice. The RTL's register is one flop,
but the equivalence proof pairs registers with free pairing, so the
register can be built as copies that load the same next state. Run pause_2
gives each of the four groups its own copy, on the ungated clock's leaves
64, 65 and 75, and feeds the copies of groups analysis_31 and analysis_25
and of analysis_26 through the two buffers of group analysis_32. Each copy
then drives only its own group's gates, and each lane's pause term is one to
three light gates from its copy. The worst path through the spares is now
from a ``SATURATED`` flop through lane 2's two NOR2 and NAND2, +54.0 ps.

3. Paths through the change
===========================

``make pause-paths`` reports the worst path at each corner through four
groups of pins: the outputs of the ``SCHEDULE`` flops and of the
``SATURATED`` flops, the read-data register's bit 1 input, and the outputs
of the spares that the change uses. On the base the last group holds only
the scan links of the spare flops. Its figures for the base and for run
pause_2 are given in the following table, in ps.

=========  =====  ================  ================  ================  ================
Through    Check  Base, SS          Change, SS        Base, FF          Change, FF
=========  =====  ================  ================  ================  ================
schedule   setup  +158.7            +103.2            +473.4            +445.8
schedule   hold   +56.4             +48.9             +22.4             +18.7
flags      setup  +587.1 (read)     +54.0 (capture)   +702.0 (read)     +418.1 (capture)
flags      hold   +45.6             +47.2             +17.8             +18.8
rdata_1    setup  +133.5            +103.4            +458.7            +443.9
rdata_1    hold   +116.0            +63.8             +50.4             +29.9
spares     setup  +717.1 (scan)     +54.0             +772.1 (scan)     +418.1
spares     hold   +57.9 (scan)      +63.8             +22.7 (scan)      +28.0 (scan)
=========  =====  ================  ================  ================  ================

Before the change the flags reached only the read path; after it they feed
the capture unit's request logic, which is the change's worst path. Every
hold path through the change has a flop, a scan link or the new read term
at its start and stays above the base's worst hold path. The block's worst
slacks with the flow's parasitics are the base's at both corners (setup
+27.7 ps at SS and +233.2 ps at FF, hold +16.4 ps at SS and +9.6 ps at FF),
and no antenna or routing fault was found.

4. Sign-off
===========

Run pause_record signed off run pause_2's layout with every check: SIGNOFF
PASS genk_ae_112g_pause, 30 checks passed, antenna (no rules in the kit),
rebuilt, levels and record (written, not compared) not applicable, in about
14 minutes on 8 threads. Its figures beside the base's (runs spare_4 and
spare_record) are given in the following table.

============================  =================  =================
Figure                        Base               Change
============================  =================  =================
Setup, func, SS/TT/FF         +36.7/+178.4/      +36.7/+178.2/
                              +237.5 ps          +238.2 ps
Hold, FF                      +6.6 ps            +7.5 ps
Static IR drop, VDD/VSS       1.51%/1.57%        1.51%/1.57%
Power at TT                   66.40 mW           66.40 mW
Wire length                   420,653 um         421,229 um
frozen: cells added,          n/a                0, 0, 0, 0
removed, resized, moved
frozen: nets rerouted         n/a                67 (at most 67)
Bench runs                    12 of 12           12 of 12 (the last
                                                 with the pause case)
Mutants, all and control      30/30, 20/20       30/30, 20/20
Line and branch coverage      98.8%, 97.5%       98.8%, 97.5%
RTL proof                     27,149 of 27,596   27,160 of 27,607
                              points, 447        points, 447
                              random-only        random-only
Faults caught                 15 of 15           19 of 19
============================  =================  =================

The frozen items held the base's cells, fillers and decap cells in place
with their masters (``base_layers``), the ports, pins, pin order, outline
and clock tree, and the layers V7, M8, V8 and M9, each with 0 changes. The
equivalence check proved the final netlist against the resynthesized
patched RTL (6 of 6 items), with the four copies of ``pause_clamped`` paired
to the RTL's one register. The DRC deck ran on 56 of the die's 276 windows,
as in the other runs, with no marker beyond the stock classes; section 5
gives the windows over the change.

The change's own checks (``make pause-own-checks``) passed 6 of 6: scan
shift through all 16 chains on the base's chain report, the four-state
reset on the patched RTL and on the change's netlist with ``CTRL`` read
after each reset (00 after both resets and after a core reset with
``pause_clamped`` set, 11 after an APB reset alone), utilization, SLVT
share, slice distance and the spare check with the used list (17 of 17).
The reset check failed on the base's netlist, which has no
``pause_clamped`` (fault reset_x_on_the_base). ``make pause-views`` passed
114 of 114, with the LEF equal to release 1.0's.

5. Layout deck over the change
==============================

Sign-off runs the flow's KLayout deck on a draw of 56 of the die's 276
windows of about 10 um. Six more draws of run pause_2's layout (runs
pause_drc_1 to pause_drc_6, ``signoff run signoff/genk_ae_112g_pause.toml
--only drc --seed N`` for N of 1 to 6, about 9 minutes each on 5 threads)
passed too, with no marker beyond the rule classes that stock blocks
break. ``scripts/drc_windows.py`` counts the windows that the seven draws
saw: 160 of 276, and 19 of the 20 windows that overlap the change's pins
and wiring (x 142 to 181 um, y 78 to 107 um). The window at column 16, row
11 (x 158 to 168 um, y 105 to 115 um), which holds part of the wiring to the
read-data register, was not drawn and is unchecked.
