=====================================
31 lag columns: outline and placement
=====================================

1. Synthesis
============

The sizing parameter is fixed after the first synthesis to come nearest
50,000 placed cells. With 24 columns the first synthesis gave 30,795 cells
and placement about 33,000 logic cells (first_synthesis.rst), against the
plan's 24,000 cells for the array alone the array took 14,600, about 550 a
column. The clock tree, hold repair at the SRAM inputs and timing repair
are planned at 7,000 cells, so 24 columns would end near 40,000 placed cells.
31 columns, the most that the 5-bit tap index allows beside the sampling
phase, come nearest, and throughput does not depend on the count. The
testbench cases were generated again for 31 columns, and all eleven runs
pass with the same throughput figures and a latency of 777 cycles.

With 31 lag columns, synthesis gave 35,497 cells, 8,768 of them registers,
and an area of 12,915.7 um2 with the macros, and its estimate of the layout
met the 903 ps clock with 3 ps to spare (the log line is in tools/logs).

The cells by unit come from a build of the same RTL that keeps the module
borders (36,675 cells, 3% over the flat netlist). They are listed in the
following table.

==========================================  =======
Unit                                        Cells
==========================================  =======
Correlator array, 31 columns (``u_corr``)   19,097
Timing correlator and metric                4,182
Reader, window and error generator          6,138
Capture writer and bank logic               1,475
Update, coefficient store and tap port      1,644
Register file, bridge and synchronizers     2,188
Pass-through                                1,164
Top level (port buffers, ties)              787
Total                                       36,675
==========================================  =======

2. Outline
==========

The cells after the scan swap come to about 13,690 um2 with the macros, so
the core grew to 225.072 x 112.59 um (417 rows) for 54%:

::

   pass  utilization at the floorplan 54.1% (target 54%)
   pass  core 225.07 x 112.59 um, ratio 1.999

The memory region keeps its 113.7 um, so the analysis region gained the
width. The slice placement put stage 1 at x = 117.3 um and stage 2 at
x = 177.0 um, 48 um from the east edge, after the 18th of the 31 columns.

3. Placement
============

The following table gives the placed figures beside those of 24 columns on
the previous outline.

=========================  ============  ============
Figure                     24 columns    31 columns
=========================  ============  ============
Setup WNS (ps)             +40.8         +4.6
Setup TNS (ps)             0             0
Hold, ideal clocks (ps)    -14.8         -14.6
Placement overflow         0.100         0.100
Router edges over          7             14
Placed cells               32,926        37,796
Design area (um2)          13,177        14,038
=========================  ============  ============

The worst endpoint of each unit is listed in the following table, with the
number of its endpoints under 100 ps of slack.

==================================  =========  =======  ==========================================
Unit                                Slack ps   < 100    Worst endpoint
==================================  =========  =======  ==========================================
``u_corr`` columns                  4.6        542      ``g_col[30].u_col.sum_q[11]``
``u_metric``                        29.2       17       ``sum_q[16]``
``u_timing``                        42.1       37       ``high_q[6][12]``
``u_errgen``                        58.5       18       ``s2_quarter_q[2][12]``
``u_update``                        78.3       5        ``sum_q[32]``
``u_regs``                          83.3       1        ``bursts_done_q[31]``
``u_capture``                       99.2       1        ``timer_q[15]``
``u_reader``                        149.6      0        ``g_slot[0].word_q[7]``
``u_passthru``                      200.9      0        ``stage1_q[146]`` from its pin
==================================  =========  =======  ==========================================

The worst path runs from the broadcast register
``u_corr.g_group[5].level_q[4]`` through a buffer to ten loads, the
decision select, and a chain of eight FAx1 full adders in the sum's
carry-save tree to ``sum_q``. The seven extra columns made the broadcast
groups and the array denser, so 542 column endpoints now lie within 100 ps.
Every check of ``scripts/check_floorplan.py`` passed (48), as did the
placement counts of CI, the proof of the placed netlist against the RTL,
and the early sign-off run.

4. Not checked
==============

The clock tree, hold repair, routing and the shift mode's timing are not
part of this run.
