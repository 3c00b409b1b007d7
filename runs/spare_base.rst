.. ---------------------------------------------------------------------------
.. spare_base.rst : the layouts of the spare-cell base, and its record
.. ---------------------------------------------------------------------------

==================================================
The spare-cell base (release 1.3): four layouts
==================================================

1. What was run
===============

Each run is ``make spare-final``: synthesis of the release 1.1 copy at the
grade's constraints, floorplan, spare groups and scan stitching after global
placement, tree, global and detailed routing and GDS in build/spare, with
the settings of spare/config.mk (plan, section 14). Runs spare_1 and
spare_4 were then signed off whole with signoff/genk_ae_112g_spare.toml
without ``--record`` (``signoff run ... -j 8``), followed by
``make spare-own-checks``, ``make spare-check`` and ``make spare-views``.
Run spare_record is a whole sign-off of the layout of run spare_4 with
``--record``, which wrote the base's rows of runs/signoff.csv.

Each run after the first changed what the one before it showed to be
wrong, as listed in the following table.

=========  =====================================  ==============================
Run        Settings                               Outcome
=========  =====================================  ==============================
spare_1    hold margin 12 ps (the grade's), four  signed off except its record:
           keep-clear boxes                       hold at FF +4.9 ps, 7.1 ps
                                                  under the flow's aim of 12
spare_2    hold margin 15 ps                      global routes: hold at FF
                                                  +15.0 ps; two edges over
                                                  capacity beside two groups
                                                  that targets over the
                                                  coefficient store had moved
                                                  next to it; stopped before
                                                  sign-off
spare_3    keep-clear box over the strip between  two targets found no site
           the columns and the store              (the snapping fault below),
                                                  61 groups, 59 cells beyond
                                                  the reach (17.2 um); not
                                                  signed off
spare_4    site nearest the target within its     every check passed (section
           span, on the grid (commit 7ed1b5a)     4); the base
=========  =====================================  ==============================

In run spare_3 a group's lower-left corner was rounded up to the site grid
after being held inside its free span, so that a group held at the span's
east end ran 20 nm past it and was refused; the two grid targets over the
coefficient store, whose nearest free spans end at the keep-clear strip,
found no site and were dropped. The spare check's reach item failed on
that layout (59 cells, farthest 17.2 um, at the east edge beside the store),
as it should. The script now takes the site nearest the target among the
sites that fit inside the span.

2. Flow figures
===============

The flow's own figures at SS (clocks ideal up to placement, propagated from
the tree on, estimated wires up to global routing) and sign-off's on the
routed blocks are given in the following table. Cells are the logic cells
without fill, decap and tap cells.

=============================  ==============  ==============  ==============
Stage                          spare_1         spare_4         grade_first
=============================  ==============  ==============  ==============
Spare groups                   63              63              none
Placement, WNS                 +18.6 ps        +17.7 ps        +18.5 ps
Tree, before and after swap    -115.9, -58.5   -128.2, -49.2   -113.7, -67.4
Cells swapped after the tree   3,135           2,940           3,556
Tree, after sizing and hold    +18.1 ps        +15.2 ps        +21.6 ps
SLVT cells after the tree      1,546           944             1,671
Global routes, after the swap  +21.2 ps        +20.7 ps        +24.1 ps
Hold cells, tree and routes    735, 1,121      1,495, 862      1,156, 1,455
SLVT cells, routed             1,033 (2.5%)    329 (0.8%)      939 (2.2%)
Sign-off, setup SS             +34.8 ps        +36.7 ps        +34.5 ps
Sign-off, hold FF              +4.9 ps         +6.6 ps         +8.2 ps
Logic cells, routed            42,093          42,674          42,336
=============================  ==============  ==============  ==============

Run spare_2 had run spare_1's placement and tree; on its global routes the
flow read hold at FF +15.0 ps and setup +21.4 ps at SS, with 1,138 and
1,029 hold cells and 1,457 SLVT cells. Run spare_3 read +21.5 ps and
+15.0 ps on its global routes with 1,366 and 1,493 hold cells.

Global placement of every run ended at an overflow of 0.100 (its target).
The global routes of run spare_2, which had run spare_1's placement, tree and
groups, put two gcell edges at x 211.5 um, y 29 to 32 um, over their vertical
capacity of 2 by one track, beside group spare_analysis_11, which its target
over the coefficient store had moved into the 3.6 um strip between the last
column and the store (spare_analysis_5 stood in the same strip at y 10 um; the
global routes of run spare_1 were not kept). With that strip kept clear (run
spare_4), the global routes of the base put four gcell edges over their
adjusted capacity by one track each (at x 67 um in the mouth of channel B, x
168 and x 201 um inside the column lattice, and x 211.5 um, y 33 um in the
strip, where the grade has one too), none next to a group, and the detailed
router ended with no violation.

3. Paths of run spare_4
=======================

The worst setup paths at SS of run spare_4, before and after each SLVT swap
(flow/slvt_swap.tcl, slvt_swap_cts_before.rpt to slvt_swap_grt_after.rpt),
are given in the following table.

=================  =======  =====================================================
Step               WNS ps   Worst path
=================  =======  =====================================================
Tree, before swap  -128.2   correlator group 4's ``e_q[57]`` to column 26's
                            ``sum_q[13]`` (the column adder tree)
Tree, after swap   -49.2    the error generator's ``s3_dec_q[13]`` to
                            ``scan_out[6]``; then group 4 to column 24 (-33.1)
Routes, before     +17.5    group 3's ``level_q[3]`` to column 22's ``sum_q[13]``
swap
Routes, after      +20.7    ``u_corr.sum_first_q[3]`` to column 21's
swap                        ``snap_q[23]``
Sign-off, SS       +36.7    column 29's ``sum_q[0]`` to its ``snap_q[23]``
=================  =======  =====================================================

These are the grade's kinds of path (runs/grade_first.rst, section 3): the
column adder trees, the scan outputs and the column snapshots. No spare cell
is on any path of these reports: the combinational spares have constant
inputs and open outputs, and a spare flop's data input is tied. The spare
flops' shift links are timed like any other: in the flow's final report the
worst register-to-register hold path at FF is a spare flop's link,
``spare_analysis_12_flop1`` to column 0's ``sum_q[8]`` scan input, at
+13.2 ps; sign-off's worst hold is on a pass-through input (+6.6 ps).

4. Clock tree and hold plan of the base
=======================================

The reports of the tree step (cts_scan_links.txt, cts_sram_clock.txt) of
run spare_4 give these figures, beside the grade's (plan, section 13.4):

======================================  ===================  ===================
Figure                                  spare_4              grade_first
======================================  ===================  ===================
Scan links on one leaf, across leaves   8,423, 464           8,300, 461
Links under the hold aim before repair  335 and 99 (15 ps)   2 and 49 (12 ps)
Register mean clock arrival, SS and FF  227.6, 133.7 ps      250.1, 147.4 ps
SRAM clocks ahead of the register       32.2 to 70.4 ps,     37.0 to 87.2 ps,
mean, SS and FF                         21.4 to 43.4 ps      23.5 to 54.7 ps
Spare flops on the tree                 126, 6 to 8 cells    none
                                        from ``clk``
======================================  ===================  ===================

The spare flops take 126 of the tree's sinks and are on 10 of the 15 core
chains. Decision bank 3's clock is 32.2 ps ahead of the register mean at SS,
5 ps less than the grade's least; in sign-off its inputs keep their hold
(the worst hold is on a pass-through input, section 5).

5. Sign-off of the base
=======================

Run spare_4's whole sign-off printed these lines among others:

::

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  faults       13 of 13 items passed
   figures: bench_analysis_cycles=1024 bench_round_cycles=8192 bench_latency_cycles=777 synth_cells=35918
     die_area_um2=26075 core_area_um2=25341 cell_area_um2=7119.7 wire_length_um=4.2065e+05 power_mw=66.401
     period_ns=0.857 setup_slack_ns=0.036669 hold_slack_ns=0.006615 timed_endpoints=38092 exceptions=14
     excepted_endpoints=344 max_delays_ns=0.857
   SIGNOFF FAIL genk_ae_112g_spare (not signed off): 29 passed; failed: record; not applicable: frozen,
     antenna, rebuilt, levels

It failed only ``record``, since runs/signoff.csv had no row for the
configuration yet; run spare_record wrote the rows (section 6). Figures of
run spare_4 by item:

=================================  ==========================================
Item                               Figure
=================================  ==========================================
Setup, func, SS / TT / FF          +36.7 / +178.4 / +237.5 ps
Worst setup path, SS               column 29's ``sum_q[0]`` to its
                                   ``snap_q[23]``
Worst setup path, TT and FF        ``tap_ready`` to ``u_regs.u_saturated``
                                   ``.flags_q[2]``
Hold, func, SS / TT / FF           +18.6 / +12.4 / +6.6 ps; at TT and FF on
                                   ``pt_in_data[225]`` to stage 1
Setup, shift, SS                   +557.8 ps (``rst_n`` bound)
Clock slew at TT, port skew        28.3 ps; 7.7 ps at SS for ``clk``
Static drop, VDD / VSS             1.51% / 1.57%
Power at TT, workload at 857 ps    66.40 mW
RTL proof                          27,149 of 27,596 compare points proved,
                                   the other 447 with no difference in 64
                                   random runs of 20,000 cycles
Mutants                            30 of 30 and 20 of 20 caught; the same
                                   mutant (number 16) set aside by rule
Faults                             13 of 13 caught: the grade's four and the
                                   nine of the spare and utilization checks
Coverage                           98.8% lines, 97.5% branches
DRC                                56 of 276 windows, no marker beyond the
                                   14 stock classes
=================================  ==========================================

The spare cells need no entry in the configuration: structure, crossings,
equivalence and the RTL proof passed with them in place. The RTL proof has
49 more compare points than the grade's (27,596 against 27,547), the spare
flops' and tie nets' among them; the 447 that rest on random runs are the
grade's, in the same arithmetic units.

Run spare_1's sign-off, on its own layout, gave setup +34.8 / +196.6 /
+244.8 ps, hold at FF +4.9 ps on ``pt_in_data[21]``, shift +543.9 ps, drop
1.79% / 1.61%, 66.79 mW, 12 of 12 faults (the chain-report fault came
later), and failed only ``record``.

6. Record, own checks and views
===============================

Run spare_record, a whole sign-off of run spare_4's layout with
``--record`` (``signoff run signoff/genk_ae_112g_spare.toml --record -j 8``),
ended ``SIGNOFF PASS genk_ae_112g_spare: 29 passed; not applicable: frozen,
antenna, rebuilt, levels, record`` and wrote the configuration's 16 rows of
runs/signoff.csv. Its figures equal run spare_4's to the last digit.

``make spare-own-checks`` passed 6 of 6 on the routed base of run spare_4:
the scan shift check flushed all 16 chains with the base's chain report
(8,903 flops, 126 of them spares), the four-state reset check, utilization
(54.73% with the spares' 116.7 um2), SLVT share (0.8% of 42,674 cells),
slice distance (2,698 registers on their sites) and the spare check.
``make spare-check`` passed 15 of 15 items: 63 groups at their planned
sites with their planned cells, none on a macro, halo, slice site or
keep-out, every spare input tied, every combinational output open, every
spare flop clocked from ``clk`` through buffers only and on a chain, the
chain report counting every scan flop and every spare flop, every one of
41,729 standard cells within 12.2 um of a group, and every unit's capacity
(the least 13 groups, 26 flops and 143 gates, for the reset synchronizers).
``make spare-views`` passed 114 of 114 on the base's hand-off views, the LEF
equal to release 1.0's in size and all 1,092 pins.

The spare check was seen to fail on damaged copies of the routed DEF, one
fault a damage, by the sign-off faults of the configuration: channel B's
groups removed (reach), the analysis region's groups removed (capacity), a
NAND spare's input on a signal net (ties), an inverter spare's output on a
signal net (open outputs), a spare flop's clock from behind a clock gate
(clock), a spare flop's scan input left open (chain), a group moved onto a
column register's site (sites), the grade's chain report (chain report), and
the spare cells four times as many (utilization, 56.11%).

After the release run, two faults were added for the items that no damage
had failed yet: a NAND spare resized to NAND2x2 (planned masters) and an
XOR spare left PLACED (fixed). ``signoff run
signoff/genk_ae_112g_spare.toml --only faults -j 8 --out
build/signoff/spare_faults`` on run spare_4's layout (run spare_faults)
caught 15 of 15.

The first spare check on run spare_1's routed layout failed its chain item:
the chain trace stopped at inverter pairs that repair had put on flop
outputs, in 9 of 16 chains; the grade's routed layout showed the same. The
trace now passes inverters too (commit c1b7f6b); the scan shift simulation
judges the polarity.

The routed DEF of run spare_4 begins with the SHA-256 sum bae825f3dab704fe.
Its whole sum, which the metal-only change of release 1.4 checks before it
applies its connection table, is given in this table:

=============================  ================================================================
File                           SHA-256
=============================  ================================================================
base routed DEF (run spare_4)  bae825f3dab704fe0719b58e001ee0eaf4cf875afdb1bb9b33339a02e3a3c87e
=============================  ================================================================
