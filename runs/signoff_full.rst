=====================================
First whole sign-off run
=====================================

1. Run
======

The routed block of ``clock_tree_route.rst`` was judged by one whole run of
the sign-off command on its final DEF, GDS and the synthesized netlist,
with 8 cores, in 30 minutes. It was then repeated on the same
layout with ``--record``, after the unread APB inputs were listed, which
wrote 16 figures to ``runs/signoff.csv``. The second run ended as follows:

::

   SIGNOFF FAIL genk_ae (not signed off): 24 passed; failed: routing, ir, drc, slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

The verdicts of the failing checks in the two runs are listed in the
following table. Every item that still fails stands in ``signoff/pending``.

=============  ==========  ==========  ================================================
Check          First run   Second run  Item or figure
=============  ==========  ==========  ================================================
structure      FAIL        PASS        ``paddr[1:0]``, ``pprot`` unread, now listed
slack          FAIL        FAIL        setup/shift: -1.421 ns at SS
routing        FAIL        FAIL        2 M4 spacing markers at two decision banks
ir             FAIL        FAIL        VDD 2.58%, VSS 4.59% (limit 2%)
drc            FAIL        FAIL        V6.S.1-2-3, M6.W.2, V7.M7.EN.1
record         ERROR       N/A         no row in ``runs/signoff.csv``, now written
=============  ==========  ==========  ================================================

Every other check passed: lock, design, bench, coverage, mutants, gatesim,
size, equiv, rtl, crossings, placement, macros, grid, power, lvs, corners,
parasitics, clocks, electrical, sdc, constrained, exceptions and goals.
Antenna (the kit has no rules), frozen, rebuilt, levels and faults had
nothing to judge.

2. Timing
=========

The functional mode meets setup and hold at every corner. The worst
endpoints are listed in the following table (sign-off's slacks, extracted
parasitics, 5% OCV and 10% on the SRAMs, uncertainty).

=====================  ==========  ==================================================
Item                   Slack ns    Path
=====================  ==========  ==================================================
setup/func/SS          +0.0550     ``u_errgen.s3_e_q[12]`` to ``u_metric.high_q[1][11]``
hold/func/FF           +0.0053     ``pt_in_data[247]`` to ``u_passthru.stage1_q[247]``
output_setup/func/SS   +0.2155     ``u_apb_bridge.bus_wdata_q[22]`` to ``scan_out[11]``
output_hold/func/FF    +0.0425     ``u_apb_bridge.prdata_q[7]`` to ``prdata[7]``
setup/shift/SS         -1.4206     ``rst_n`` to ``u_core_reset.stage1_q``
hold/shift/FF          +0.0053     ``pt_in_data[247]`` to ``u_passthru.stage1_q[247]``
=====================  ==========  ==================================================

The shift mode fails on two endpoints only, the first flops of the two
reset synchronizers:

::

   fail setup/shift/SS: -1.4206 ns (at least 0), rst_n to u_core_reset.stage1_q$_DFF_P_/D; 2 of 18441 endpoints miss, by 2.69 ns in all

The shift constraints give ``rst_n`` and ``presetn`` an input delay of
2.0 ns and bound the same paths by 0.903 ns from the port, which no layout
can meet. In the functional mode the same paths have 0.127 ns (``rst_n``)
and 0.279 ns (``presetn``) with an input delay of 0.452 ns. The fix is in
the shift constraints, not in the layout.

The clock checks passed with the figures below.

=============================  ==================================
Figure                         Value
=============================  ==================================
Mean latency of clk, SS        245 ps
Skew at port registers, SS     14.1 ps (limit 45.2 ps), 993 registers
Clock slew at registers, TT    26.1 ps (limit 60 ps)
Mean latency of pclk, SS       108 ps
=============================  ==================================

3. Review findings
==================

The sign-off items that show the findings of the design review are listed
in the following table.

========  =============================================  ==================================================
Finding   Item                                           Figure
========  =============================================  ==================================================
R5        setup/func/SS, hold/func/FF on the reset       +0.319 ns from ``u_core_reset.g_stretch.reset_q``
          distribution                                   (481 endpoints), hold +0.0157 ns (FF)
R5        setup/shift/* on the raw resets                -1.421 ns (SS), constraint fault above
R11       hold/func/FF at the SRAM inputs                +0.0131 ns at ``g_bank[2].u_decision_bank``
                                                         ``wd_in[18]``, 754 pins, none failing
R12       setup/func/SS at the pass-through ports        +0.2046 ns in (``pt_in_data[134]``),
                                                         +0.2370 ns out (``pt_out_data[135]``)
========  =============================================  ==================================================

The SRAM input hold rests on the early clock branch and about 6,800 hold
buffers (5,343 after the tree and 1,435 on the global routes), most of them
on scan paths. The SRAM figures are estimates, since the macros have a
typical timing view only.

4. Layout
=========

The router's checker, run afresh, found two markers that the router had not
reported:

::

   Metal Spacing/M4: _08929_ and inst:g_bank[2].u_decision_bank.u_macro at 106.464 59.304 um
   Metal Spacing/M4: _09409_ and inst:g_bank[0].u_decision_bank.u_macro at 98.340 59.304 um

Both are the ``rd_out[0]`` wires of the upper decision banks. That pin
lies 48 nm above the macro's lower edge, and the lower bank abuts there, so
no route into it keeps the M4 spacing to the lower bank. The stacked banks
need a small gap or a mirrored upper bank.

The static drop is 2.58% on VDD and 4.59% on VSS, both worst at the
coefficient store in the south-east corner. The last VSS strap on M9 stands
41 um from the east edge of the core. The second worst place (29 mV on VSS)
is the first pass-through stage, whose rows start just east of the memory
region and reach their M7 strap only 19 um away over M1/M2 rails, since the
nearer strap lies over the macros' keep-out.

The layout rules deck, on 56 of the 276 windows, found 7,315 V6 spacing
markers in the core grid's stacked vias from M2 to M7 (default cut pitch),
6 M6 patches 1.54 um tall in the SRAM grid's stacks from M5 to M8, and one
V7 enclosure marker over the memory region. All three come from the power
grid.

5. Own checks
=============

The project's own checks ran on the final DEF and netlist, and all five
passed: the scan shift through all 16 chains, the four-state reset run on
the RTL and the netlist, utilization at the floorplan (54.1%), the SLVT
share (0% of 46,347 cells) and the slice placement (all 2,698 registers on
their sites, against the 2 um allowed).

6. Not run
==========

No ECO round was run, because every open item lies in the constraints, the
macro placement or the power grid, whose scripts rebuild the layout from
the floorplan. The DRC deck ran on a sample of windows, so the marker
counts are those of the sample.
