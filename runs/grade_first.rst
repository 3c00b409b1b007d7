.. ---------------------------------------------------------------------------
.. grade_first.rst : the first layout of the 112G grade, and its record
.. ---------------------------------------------------------------------------

==============================================
The 112G grade at 857 ps: first layout
==============================================

1. What was run
===============

Run grade_first is ``make grade-final`` with the grade's settings of commit
a6b29e9 (plan, section 13.2), from synthesis of the release 1.1 copy to the
GDS in build/grade, followed by a whole sign-off of
signoff/genk_ae_112g.toml without ``--record``, ``make grade-own-checks``
and ``make grade-views``. It was the grade's first layout, and it closed
every target. Nothing was tried before it, and no setting was changed after
it.

The flow was then run again at commit 3245779, which adds the reports of the
worst paths before and after each SLVT swap (section 3). The tree and the
global routes were rebuilt, the global-route database came out byte-equal to
the first one, and the routed DEF is the same (SHA-256 25ac68949a203b81).
Routing was not redone then, because its stamp had not changed, and a later
``make grade-final`` at commit a7c94c6, whose global-route stage also drops
the routing stamp, routed again to the same DEF.

Run grade_record is a whole sign-off of that same layout with
``--record``, with the sign-off configuration, constraints and design file
of commit a6b29e9 (unchanged since), which wrote the grade's rows of
runs/signoff.csv (commit f58c53b). Its figures equal grade_first's.

2. Flow figures by stage
========================

The flow's own figures at SS (clocks ideal up to placement, propagated from
the tree on, estimated wires up to global routing) and sign-off's on the
routed block are given in the following table. Cells are the logic cells
without fill, decap and tap cells.

=============================  =========  ==========  ========  ===========
Stage                          WNS ps     TNS ps      Hold FF   SLVT cells
=============================  =========  ==========  ========  ===========
Synthesis estimate             +2         n/a         n/a       0
Placement                      +18.5      0           n/a       0
Tree, before the swap          -113.7     -3,671.7    n/a       0
Tree, after the swap           -67.4      -294.0      n/a       3,556
Tree, after sizing and hold    +21.6      0           +12.0     1,671
Global routes, flow's repair   +21.3      0           n/a       1,010
Global routes, after the swap  +24.1      0           +12.0     939
Sign-off, routed (SS, FF)      +34.5      0           +8.2      939
=============================  =========  ==========  ========  ===========

Global placement ended at an overflow of 0.100 (its target). The global
routes of the placed block (flow/congestion.tcl) put 4 gcell edges over
their adjusted capacity by 4 tracks, on the pass-through inputs near x 61 um
and near x 200 um east of the columns, all with free tracks; the global
router ended with 2 gcell edges over their adjusted capacity by 2 tracks,
both with free tracks, and the detailed router with no violation.
doc/grade.png shows the placed units and the SLVT cells.

3. Paths before and after the swaps
===================================

After the tree, with the constraints read again at the mean clock
arrival, the worst setup paths at SS were (flow/slvt_swap.tcl,
slvt_swap_cts_before.rpt and slvt_swap_cts_after.rpt):

=========  ========  ==========================================================
Before     After     Path
=========  ========  ==========================================================
-113.7     -44.1     ``scan_in[11]`` to a correlator group's ``e3_q[47]``
                     (a scan port, 452 ps in the functional mode)
-103.9     -52.1     the error generator's ``s3_dec_q[26]`` to ``scan_out[6]``
-85.2      n/a       column 28's ``sum_q[1]`` to its ``acc_q[23]`` (the
                     accumulator's carry)
-67.3      -67.4     column 28's ``sum_q[1]`` to ``scan_out[13]``
-58.8      n/a       the timing correlator's ``sum_q[0]`` to ``snap_q[31]``
n/a        -25.7     a correlator group's ``level_q[9]`` to column 8's
                     ``sum_q[13]`` (the column adder tree)
=========  ========  ==========================================================

The swap cured the accumulator and timing correlator loops and left the
scan port segments, where the delay is wire from the pin and not logic, and
the column adder trees. Sizing and buffering then closed all of them
(+21.6 ps, worst path group to column). On the global routes the flow's
repair left +21.3 ps; the swap there changed the flavour of 173 cells and
ended at +24.1 ps, worst paths a correlator group to a column and the reader
to the capture unit. In sign-off the worst setup paths at SS are the error
generator to the metric (+34.5 ps) and to the timing correlator (+39.6 ps).

4. Sign-off of the routed grade
===============================

The sign-off command printed these lines among others in run
grade_record:

::

   PASS  slack        36 of 36 items passed, 151 s
   PASS  ir           2 of 2 items passed, 678 s
   PASS  faults       4 of 4 items passed, 62 s
   figures: bench_analysis_cycles=1024 bench_round_cycles=8192 bench_latency_cycles=777 synth_cells=35918
     die_area_um2=26075 core_area_um2=25341 cell_area_um2=7020.4 wire_length_um=4.1593e+05 power_mw=66.161
     period_ns=0.857 setup_slack_ns=0.034523 hold_slack_ns=0.008159 timed_endpoints=37840 exceptions=14
     excepted_endpoints=344 max_delays_ns=0.857
   SIGNOFF PASS genk_ae_112g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Run grade_first gave the same 29 passes and failed only ``record`` (no row
for the configuration yet). Figures of run grade_record by item:

=================================  ==========================================
Item                               Figure
=================================  ==========================================
Setup, func, SS / TT / FF          +34.5 / +162.1 / +222.6 ps
Worst setup path, TT               ``tap_ready`` to ``u_regs.u_saturated``
                                   ``.flags_q[3]``
Hold, func, SS / TT / FF           +22.6 / +13.9 / +8.2 ps, all on
                                   ``pt_in_data[83]`` to stage 1
Setup, shift, SS                   +537.7 ps (``rst_n`` bound)
Static drop, VDD / VSS             1.54% / 1.57%
Power at TT, workload at 857 ps    66.16 mW
Clock slew at TT, port skew        26.8 ps; 10.4 ps at SS for ``clk``
RTL proof                          8,330 of 8,777 next states proved, the
                                   other 447 with no difference in 64
                                   random runs of 20,000 cycles
Mutants                            30 of 30 and 20 of 20 caught
Coverage                           98.8% lines, 97.5% branches
Faults                             4 of 4 caught
=================================  ==========================================

The 447 compare points that rest on random runs are next states of
registers loaded from wide adder trees (correlator column sums and the
arithmetic units), as in releases 1.0 and 1.1 (778 there).

5. Own checks, views and leakage
================================

``make grade-own-checks`` passed 5 of 5 on the routed grade: the scan shift
check flushed all 16 chains with the grade's chain report, the four-state
reset check left no control output unknown with ``SATURATED`` known, the
utilization at the floorplan is 54.3%, the SLVT share 2.2% of 42,336 cells,
and all 2,698 slice registers lie within 2 um of their sites.

``make grade-views`` passed 114 of 114 on the hand-off views, with the LEF
equal to release 1.0's in size (227.232 x 114.750 um) and all 1,092 pins.
At SS ``tap_ready`` needs 745.6 of its 830 ps, the capture inputs 626.5,
the pass-through and scan inputs 722.1 and the tap outputs 583.0.

``make grade-leakage`` read the routed databases at TT:

==============  =========  ==========  =================
Group           Cells      Grade uW    Release 1.1 uW
==============  =========  ==========  =================
LVT logic       41,397     52.144      53.074 (40,892)
SLVT logic      939        6.325       0
SRAM macros     9          1,160.1     1,160.1
==============  =========  ==========  =================

Fill, decap and tap cells have no leakage in their Liberty.
