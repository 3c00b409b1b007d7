=====================================
Clock tree, routing and the GDS
=====================================

1. Clock tree
=============

The placed block of ``lags_31.rst`` was taken on through the clock tree,
global and detailed routing, fillers, the final views and the GDS. The tree
of ``clk`` is built from BUFx12f with a skew bound of 25 ps and clock wires
estimated on M5, and ``pclk`` has its own tree. The nine SRAM clock pins are
taken off ``clk`` before the tree and hung afterwards on a branch of their
own, one BUFx4f for each macro, fed from the tree net that brings the macro
about 45 ps ahead of the registers' mean arrival at SS. The constraints are
then read again, so that the port budgets count from the mean arrival, and
setup and hold are repaired at both corners with margins of 5 and 10 ps.

The tree of ``clk`` has 8,678 sinks and 653 buffers, with a latency of
257.6 to 272.0 ps at SS on estimated wires (14.4 ps of skew) and 37.3 ps of
slew at the registers. The tree of ``pclk`` has 90 sinks, 18 buffers and
6.6 ps of skew. The log lines are in ``tools/logs/clock_tree_route.txt``.

2. SRAM clock branch
====================

In the first run the branch was fed from the leaf net whose own arrival came
nearest the aim plus a fixed 20 ps for the buffer. The leaf nets that came
nearest lay far from the macros, so their wire made every macro late
instead of early:

::

   slow   register mean arrival   258.2 ps
   g_bank[0].u_decision_bank.u_macro   from clknet_leaf_9_clk    slow -20.7 ps ahead  fast -11.0 ps ahead
   g_bank[0].u_sample_bank.u_macro     from clknet_leaf_17_clk   slow -38.4 ps ahead  fast -29.3 ps ahead
   u_coef_store.u_ram.u_macro          from clknet_leaf_24_clk   slow   1.5 ps ahead  fast   4.4 ps ahead

Hold repair then met the late macros and the scan paths with 8,645 buffers,
where it stopped at its own cap, and left the fast corner at +7.9 ps
against its 10 ps margin. The fix takes only tree nets that start 15 to
80 ps before the aim, tries the six that start nearest the macro, and keeps
the one whose arrival at the macro's clock pin comes nearest the aim. The
second run gave the following offsets from the registers' mean arrival
(258.9 ps at SS, 152.1 ps at FF):

=====================================  ======================  =======  =======
Macro                                  Fed from                SS ps    FF ps
=====================================  ======================  =======  =======
``g_bank[0].u_decision_bank.u_macro``  ``clknet_4_0_0_clk``    34.0     22.5
``g_bank[0].u_sample_bank.u_macro``    ``clknet_3_2_0_clk``    46.7     26.7
``g_bank[1].u_decision_bank.u_macro``  ``clknet_leaf_4_clk``   43.4     25.3
``g_bank[1].u_sample_bank.u_macro``    ``clknet_3_2_0_clk``    47.0     27.0
``g_bank[2].u_decision_bank.u_macro``  ``clknet_4_1__f_clk``   44.1     29.0
``g_bank[2].u_sample_bank.u_macro``    ``clknet_leaf_4_clk``   45.3     27.2
``g_bank[3].u_decision_bank.u_macro``  ``clknet_4_4__f_clk``   37.0     22.8
``g_bank[3].u_sample_bank.u_macro``    ``clknet_leaf_4_clk``   44.5     26.4
``u_coef_store.u_ram.u_macro``         ``clknet_4_7__f_clk``   51.3     34.0
=====================================  ======================  =======  =======

Two decision banks stay under the planned 40 ps at SS. The macros' hold at
FF is met with these offsets (``signoff_full.rst``, section 3).

The figures of the tree step in the two runs are listed in the following
table. Slacks are the flow's own, on estimated wires.

==============================  ==============  ==============
Figure                          First run       Second run
==============================  ==============  ==============
Setup WNS at SS (ps)            +31.9           +42.3
Hold WNS at FF (ps)             +7.9            +10.0
Hold buffers                    8,645 (cap)     5,343
Setup buffers                   627             696
Utilization after repair        59.4%           58.5%
==============================  ==============  ==============

Most hold buffers sit between a scan flop's QN and the next stage's SI.
The chains are stitched by place, so stage and next stage are neighbours on
different leaves, and 31 ps of clock to output at FF does not cover the
8 ps of uncertainty, the 10 ps margin and the leaves' skew after derates.

3. Routing
==========

Global routing of the second run's tree converged from 5,226 gcell edges
over capacity in its first routes to 9 over the adjusted capacity, all of
them with free tracks, so no edge was over its raw capacity. The tightest
area, at (59.3, 23.9) um, was 89% full.

Repair on the global routes added 1,435 hold buffers, mostly at the first
pass-through stage (-7.0 ps before), and left setup at +32.8 ps (SS), hold
at +10.1 ps (FF) and 10 edges over the adjusted capacity. Detailed routing on 8 threads ended clean after five
iterations (2,530, 514, 230, 68, 34, then 0 violations) in about a minute,
so no later run was needed. Fillers, the final report with extraction, the
DEF, the netlist and the GDS followed, the SRAMs as black boxes.

4. Figures
==========

The routed block is given beside the placed one in the following table.
Slacks of the routed block are sign-off's (extracted parasitics, 5% OCV,
uncertainty), in the functional mode.

=========================  ============  ============
Figure                     Placed        Routed
=========================  ============  ============
Setup WNS, SS (ps)         +4.6 (a)      +55.0
Setup TNS (ps)             0             0
Hold WNS, FF (ps)          -14.6 (a)     +5.3
Router edges over          14            10 (b)
Router violations          n/a           0 (c)
Logic cells                37,796        46,347
Design area (um2)          14,038        14,881
Utilization                55.4%         58.7%
=========================  ============  ============

(a) Ideal clocks, SS only. (b) Over the adjusted capacity, with free tracks.
(c) The router's own count; sign-off's check found 2 (``signoff_full.rst``).

The routed block holds 8,768 registers, 671 clock buffers, 9 SRAM branch
buffers, about 6,800 hold buffers and 3,792 taps.

5. Not checked here
===================

The static drop, the layout rules and the shift mode's reset paths are
judged by sign-off and recorded in ``signoff_full.rst``. No ECO round was
run, since the two routing markers that sign-off found come from the macro
placement.
