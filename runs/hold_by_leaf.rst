.. ---------------------------------------------------------------------------
.. hold_by_leaf.rst : hold repair at its cause, scan order and SRAM clocks
.. ---------------------------------------------------------------------------

==========================================
Hold repair at its cause: scan and SRAMs
==========================================

1. Measurement
==============

The routed block of run grid_fix held 6,619 hold cells among its 45,264
placed cells. Each was followed through later hold cells, buffers and
inverters to the pins that it delays (``scripts/hold_cells.py`` on the final
netlist of a rebuild of commit d6672ec, which repeats grid_fix). The largest
groups are listed in the following table.

=================================  =====
Pins delayed                       Cells
=================================  =====
Scan inputs (SI)                   4,196
SRAM write data (wd_in)            701
Capture registers                  669
Pass-through registers             383
Error generator registers          303
Other                              367
=================================  =====

The hold slack of every shift link was measured in the clock-tree step,
after the tree and the SRAM branch and before any repair, at the worse of
the two corners (FF in every case), with the 8 ps hold uncertainty, 5%
derates and the common-path credit, on placement parasitics
(cts_scan_links.txt). The flow repaired to a margin of 10 ps, and repairs
to 12 ps since the last step of section 2. A link counts as on one leaf
when both stages are clocked from the same leaf net.

=============  ======  =====  =====  ======  ===========  ===========
Links          Count   Worst  10%    Median  Under 10 ps  Under 12 ps
=============  ======  =====  =====  ======  ===========  ===========
Same leaf      3,208   +12.7  +15.4  +20.9   0            0
Across leaves  5,543   -11.1  -0.4   +8.2    3,427        3,912
=============  ======  =====  =====  ======  ===========  ===========

A link on one leaf meets the margin without a delay cell, since the 31 ps of
clock to output at FF covers the uncertainty and the flop's hold with only
the leaf net's wire apart. A link across leaves carries the derates of every
tree stage below the common point, about 8 to 10 ps, and the leaves' skew.
Stitching by place after global placement left most links across leaves,
which gave the 4,196 cells on scan inputs.

The SRAM group had a cause of its own. The macros need 50 ps of input hold
at every corner, and the branch aimed their clocks 45 ps before the
registers' mean arrival at SS. The write data of the banks comes partly from
registers behind clock gates whose branches run up to 17 ps ahead of that
mean, so at FF a macro led its own drivers by as little as 13 ps, and about
700 write-data bits got a delay cell.

2. Fixes
========

The changes were tried in turn on a copy of the build, each taken through
routing. The hold cells of each routed block are given in the following
table, with the flow's own slacks after global routing (SS setup and FF
hold, estimated parasitics).

====  ===============================================  ==========  ======  =====
Run   Change                                           Hold cells  WNS ps  Hold
====  ===============================================  ==========  ======  =====
0     none (grid_fix)                                  6,619       n/a     n/a
1     scan order by leaf, in vertical strips           3,080       +24.2   +10.0
2     1 and the delay cells HB1xp67 to HB4xp67 freed   2,693       +25.7   +10.2
3     2 and the SRAM aim from the macro's input cone   2,657       +21.6   +10.2
      (mean of its drivers, 45 ps)
4     2 and the aim 60 ps before the earliest driver   2,247       +26.9   +10.6
5     2 and the aim 70 ps before the earliest driver   2,245       +21.6   +11.1
6     5 with a BUFx12f branch buffer                   stopped     n/a     n/a
7     5 with leaf changes ordered by arrival           2,165       +23.1   +10.1
8     5 with the scan order in the tree's depth-first  1,891       +24.9   +10.6
      order
9     8 with hold repaired to 12 ps                    1,905       +23.7   +12.0
10    9 with every port buffer kept a BUFx2            2,120       +19.3   +12.1
11    9 with the output port buffers kept a BUFx2      2,188       +23.4   +12.3
      (the closure layout, run hold_by_leaf)
====  ===============================================  ==========  ======  =====

Run 1 reordered each domain's flops leaf by leaf after the tree, in the
vertical strips of the first stitching, and cut them into the same sixteen
chains. Only 454 links then crossed leaves, but 206 of them stayed under the
margin (worst -10.5 ps), because neighbouring leaves in a strip often hang on
different branches of the tree.

Run 2 freed the kit's four delay cells for hold repair. The platform bars
every weak cell, so repair had strung BUFx2 and BUFx4 cells; the weak cells
stay barred by name prefix.

Runs 3 to 5 set each macro's aim from the registers of its own input cone.
The earliest of them binds, and 60 and 70 ps gave the same count; 70 ps is
kept, since it leaves 33 to 46 ps of lead at FF against 25 to 39 at 60 ps.
Run 6, with a stronger branch buffer, brought the macros' clocks no earlier
(the clock-tree repair added 1,464 cells against 1,010) and was stopped
before routing.

Run 7 weighed each leaf change by the rise of clock arrival at FF, so that
a link goes from a later leaf to an earlier one. It cut the links under the
margin only from 202 to 195: the derates below the common point, not the
mean arrivals, set their slack.

Run 8 walks the clock tree depth first, through its buffers and clock gates,
and takes the leaves in that order, so that a leaf change mostly goes to a
sibling leaf with little of the tree apart. The links then measure as
follows.

=============  ======  =====  =====  ======  ===========  ===========
Links          Count   Worst  10%    Median  Under 10 ps  Under 12 ps
=============  ======  =====  =====  ======  ===========  ===========
Same leaf      8,306   +12.7  +15.6  +19.2   0            0
Across leaves  446     +6.2   +12.2  +23.7   25           43
=============  ======  =====  =====  ======  ===========  ===========

The links under the margin need one delay cell each at most, which is the
floor of this tree: 38 cells were left on scan inputs at 10 ps, and 55 at
12 ps.

The whole sign-off run on run 8 passed, but read +4.85 ps of hold at FF on
the pass-through inputs, under the 5 ps that the closure asks for, where
the flow had repaired to its 10 ps margin. The budget's reference, the
registers' mean clock arrival, comes out earlier in sign-off's extraction
than in the flow's estimate, and the stage-1 registers hang on late leaves.
Run 9 repairs hold to 12 ps. It added 14 hold cells, and sign-off read
+6.9 ps of hold and +45.4 ps of setup on it.

Run 9 was released once (commit fb41851) before its port buffers were read:
timing-driven placement and repair had sized 953 of the 1,025 port buffers
down to HB1xp67, since the freed delay cell is the smallest buffer, and its
weak output would drive the chip's wires. Run 10 made every buffer on a port
net a BUFx2 after global placement and kept it at that size. Sign-off's
slack check then read +0.7 ps of hold at FF on the pass-through inputs: their
stage-1 registers hang on leaves 26 ps after the mean arrival that the zero
minimum input delay counts from, and the BUFx2 is 4 ps faster than the delay
cell. Run 11 keeps only the buffers that drive output ports at BUFx2 (461 of
them) and leaves the inputs the delay cell that port buffering gives them,
which is delay that their hold needs anyway. Sign-off's slack check read
+8.5 ps of hold and +42.5 ps of setup on it. Its scan links measure 457
across leaves, 37 of them under the 12 ps margin (worst +7.0 ps), and 8,295
on one leaf, none under the margin.

The counts move by a few hundred cells from one layout to the next, with
the tree and the placement: the SRAM write data took 190 cells in run 9 and
404 in run 11, the error generator 313 and 729.

3. Hold cells left
==================

The closure layout holds 2,188 hold cells (1,812 HB1xp67, 177 HB2xp67, 148
HB3xp67 and 51 HB4xp67), 67% fewer than the 6,619 BUFx2 and BUFx4 cells of
grid_fix. The groups are given in the following table.

=================================  ========  =======
Pins delayed                       grid_fix  Closure
=================================  ========  =======
Scan inputs (SI)                   4,196     61
SRAM write data (wd_in)            701       404
Capture registers                  669       471
Pass-through registers             383       162
Error generator registers          303       729
Reader registers                   88        148
Correlator registers               28        26
Other                              251       187
Total                              6,619     2,188
=================================  ========  =======

The capture and pass-through groups are mostly the port inputs. Their
budgets give a minimum input delay of zero from the registers' mean
arrival, so a bit whose register is clocked after the mean needs a delay
cell, one a bit at most. The 160 capture data bits and 388 pass-through bits
set a floor of that order. The error generator, reader and correlator groups
are functional register-to-register paths with no logic between, such as the
symbol windows, whose two ends sit on different leaves. The tree builder
clusters by place, not by these pairs, and no change of the scan order
reaches them. The SRAM write data keep 404 cells where the macros' lead over
their earliest driver at FF came out at 28 to 33 ps on the sample banks,
under the 40 ps that the aim expects.

4. Figures
==========

The figures of the whole sign-off runs before and after are given in the
following table: grid_fix's own, and for the closure layout the release run
of commit 7de5d6a (release_1_0.rst), which rebuilt it to the digit. Both
ended SIGNOFF PASS. Slacks are in the functional mode, with extracted
parasitics, 5% OCV and the uncertainty.

===========================  =============  ==============
Figure                       grid_fix       hold_by_leaf
===========================  =============  ==============
Placed cells                 45,264         40,812
Hold cells                   6,619          2,188
Cell area (um2)              7,320.8        6,940.6
Power at TT, workload (mW)   63.92          63.10
Wire length (um)             409,764        412,970
Setup slack, SS (ps)         +36.0          +42.5
Hold slack, FF (ps)          +5.5           +8.5
Setup slack, shift, SS (ps)  +594           +574
Static drop, VDD / VSS       1.44% / 1.51%  1.47% / 1.49%
===========================  =============  ==============

The power leaves out glitch power, because sign-off's power check takes its
activity from a simulation without cell delays, as run release_1_0 notes.

The worst paths of the release run's timing reports, grouped by unit with
scripts/timing_triage.py, show the port inputs binding hold and the
arithmetic units binding setup. Sign-off's reports list no net lines, so the
wire share is not given::

   func SS setup: 15 paths from build/signoff/genk_ae/timing/func/SS/setup.rpt
     start unit         end unit         path group  paths  worst slack  depth
     u_metric           u_metric         clk             1       0.0425     15
     u_timing           u_timing         clk             2       0.0454     17
     u_errgen           u_timing         clk             1       0.0472     17
   func FF hold: 10 paths from build/signoff/genk_ae/timing/func/FF/hold.rpt
     start unit       end unit         path group  paths  worst slack  depth
     port             u_passthru       clk             4       0.0085      1
     u_corr.g_col[*]  u_corr.g_col[*]  clk             1       0.0108      0
     port             u_apb_bridge     pclk            4       0.0135      2

A sign-off run of the placement, routing, power, slack, constraint and bench
checks wrote the closure layout's figures to runs/signoff.csv with
``--record``. The own checks and the view checks passed on it in the release
run: 16 chains shift (the chain lengths are unchanged, the order is new), the
reset runs pass on the RTL and the routed netlist, utilization 54.1%, SLVT
0.0% of 40,812 cells, all 2,698 slice registers on their sites, and 111
items of the hand-off views.

5. Not done
===========

The functional register-to-register pairs were not clustered onto shared
leaves. The tree builder of the layout tool offers no such grouping, and a
tree of our own was not tried.
