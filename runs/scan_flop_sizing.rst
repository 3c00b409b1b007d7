==========================
Sizing the scan flops
==========================

1. Cause
========

With the outline at 54%, placement ended 1.5 ps short of the clock on one
path, from the registered lane of the capture port to the burst time-out
counter:

::

   u_capture.port_lane_q[1]/QN (SDFHx1)   16.6 fF  slew 213.9  delay 142.1
   ...
   u_capture.timer_q[15]/D                data arrival 849.3
                                          required     847.7
                                          slack         -1.5

The flop drives 16.6 fF across the capture strip from an SDFHx1. The
platform's list of barred cells, which the flow passes to every repair,
holds ``SDF*``, so no repair could size any scan flop that the swap had put
in, and the slowest drivers of the block stayed at x1.

2. Fix
======

``SDF*`` was taken off the layout's barred cells; synthesis bars it still,
so scan flops enter only through the swap. Repairs then sized 235 scan flops
to SDFHx2 to x4. The following table gives the figures before and after.

=========================  ==========  ==========
Figure                     Before      After
=========================  ==========  ==========
Setup WNS (ps)             -1.5        +40.8
Setup TNS (ps)             -1.5        0
Hold, ideal clocks (ps)    -14.8       -14.8
Placement overflow         0.100       0.100
Router edges over          9           7
Placed cells               33,014      32,926
Design area (um2)          13,173      13,177
=========================  ==========  ==========

3. Worst paths after the fix
============================

The worst endpoint of each unit is listed in the following table, with the
number of its endpoints under 100 ps of slack.

==================================  =========  =======  ==========================================
Unit                                Slack ps   < 100    Worst endpoint
==================================  =========  =======  ==========================================
``u_metric``                        40.8       34       ``sum_q[15]`` from ``low_q[3][1]``
``u_corr`` columns                  43.8       327      ``g_col[11].u_col.sum_q[13]``
``u_update``                        47.5       5        ``sum_q[31]`` from the store's read data
``u_timing``                        51.8       32       ``sum_q[18]``
``u_capture``                       62.9       4        ``timer_q[15]``
``u_regs``                          68.9       2        ``bursts_done_q[31]``
``u_errgen``                        80.0       14       ``s2_quarter_q[6][13]``
``u_reader``                        168.0      0        ``cur_half_q``
``u_passthru``                      178.1      0        ``stage1_q[203]`` from its pin
==================================  =========  =======  ==========================================

The metric and timing accumulators close through chains of FAx1 full
adders, and the columns through the select and carry-save tree of the sum
stage fed from the broadcast registers. Output ports keep 174 ps or more.

4. Not checked
==============

These figures use ideal clocks. The SRAM clock branch, the skew at the port
registers, hold repair and the shift mode come with the clock tree.
