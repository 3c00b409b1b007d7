.. ---------------------------------------------------------------------------
.. integration.rst : Genk-AE views and rules for chip integration
.. ---------------------------------------------------------------------------

=========================
Genk-AE Integration Notes
=========================

1. Design
=========

Genk-AE is delivered as one hardened ASAP7 block, ``genk_ae``, with nine SRAM
macros inside it. The chip holds one copy in each of its 64 octal receiver
macros. The ports and their behaviour
are given in the Genk-AE Interface Specification. This document gives what
the chip's floorplan, grid, clock tree and timing need from the block.

2. Views
========

``make handoff`` writes the views listed in the following table into
build/flow/genk_ae/handoff/, from the routed database of ``make final``.

==================  =======================================================
File                Content
==================  =======================================================
genk_ae.gds         Layout with the SRAMs as black boxes (no GDS in the kit)
genk_ae.lef         Abstract with pins, supply pins and obstructions
genk_ae_SS.lib      Timing model at SS, 0.63 V, 100 C
genk_ae_TT.lib      Timing model at TT
genk_ae_FF.lib      Timing model at FF
genk_ae.v           Routed netlist, scan stitched
genk_ae.spef        Extracted parasitics of the routed block
genk_ae_func.sdc    Functional constraints
genk_ae_shift.sdc   Scan-shift constraints
==================  =======================================================

Each timing model is written in a session of its own corner, from the
functional constraints without their driving cell, so no model holds another
corner's delays or the port driver in its arcs. The models leave out path
exceptions with ``-through`` or ``-to``, so they can be tighter than the block.
The SRAM models have typical timing only, so every figure through them is an
estimate. The slice-placement generator (flow/slice_place.py) is part of the
hand-off and runs again on every resynthesis.

3. Outline and pins
===================

The outline is given in the following table.

========  ==========  ===========  ===========
Outline   Width (um)  Height (um)  Area (um2)
========  ==========  ===========  ===========
Die       227.232     114.750      26,075
Core      225.072     112.590      25,341
========  ==========  ===========  ===========

The pins are placed by edge as listed in the following table. The
pass-through pins of bit ``i`` (data 0 to 383, then the four valids) sit at
the same height on both edges, one 0.27 um row apart from bit to bit, so the
neighbour's transmit bus can abut in bit order on both sides.

=======  ================================================  ======
Edge     Ports                                             Layer
=======  ================================================  ======
West     pt_in_data, pt_in_valid, in bit order             M6
East     pt_out_data, pt_out_valid, in bit order           M6
South    capture port (west half), tap port (east half)    M5
North    scan, clk, rst_n, then APB with pclk and presetn  M5
=======  ================================================  ======

Signals use M2 to M7 inside the block. M8 and M9 carry its power grid, so a
chip route over the block uses M8 or above only where the grid leaves room,
and never lands on the block's straps.

4. Power
========

The supply pins VDD and VSS are M9 straps 1.6 um wide, in pairs every
21.6 um from the west edge to within 4 um of the east edge. The chip grid
should connect to every pair. With the block fed at all its M9 straps,
sign-off reads a static drop of 1.44% on VDD and 1.51% on VSS at the
workload's power of 63.9 mW at TT, of which the SRAMs count 45.0 mW (run
grid_fix). The chip's own drop adds to these figures, so the chip grid
must stay within the rest of its budget at the block's pins. The SRAM power
rests on the specification's estimates (3 mW a wide bank, 1 mW a narrow one)
and their typical-only models.

5. Clocks and timing
====================

The mean clock arrival at the registers (run grid_fix) is given in the
following table. The port budgets of the Genk-AE Background Adaptation Engine
specification count from these arrivals, so the chip's tree should bring its
own port registers to the same arrival at each corner.

=====  ========  ========  ========
Clock  SS (ps)   TT (ps)   FF (ps)
=====  ========  ========  ========
clk    231       170       137
pclk   124       91        73
=====  ========  ========  ========

Inside the block, the SRAM clock pins are fed about 34 to 51 ps ahead of the
registers at SS, to give the macros their 50 ps of input hold. ``rst_n`` and
``presetn`` are asynchronous and bounded by one ``clk`` period from the pin.
``clk`` and ``pclk`` are asynchronous to each other. In scan shift both clocks
run at 5.0 ns with ``scan_en`` high. Chains 0 to 14 shift on ``clk`` and
chain 15 on ``pclk``, and each stage inverts, because the kit's scan flop has
only an inverted output.

6. Open points
==============

The DRC deck of the kit runs on a sample of 56 of the 276 windows of the
block. Current density is not judged, since the kit gives no limit. Both
remain for a chip-level check.
