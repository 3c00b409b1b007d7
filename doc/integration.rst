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
macros. The ports and their behaviour are given in the Genk-AE Interface
Specification. This document gives what the chip's floorplan, grid, clock
tree and timing need from the block. Release 1.1 is the release 1.0 layout
with the ``SATURATED`` register added by a functional ECO (plan, section 12),
which changes no port, pin, macro or crossing. Figures come from run
eco_saturated (runs/eco_saturated.rst) for release 1.1, and from run
hold_by_leaf (runs/hold_by_leaf.rst), whose layout both releases rebuild,
where release 1.0 is named.

2. Views
========

``make eco-handoff`` writes the release 1.1 views listed in the following
table into build/flow/genk_ae/handoff_eco/, from the ECO's final database.
``make handoff`` writes those of release 1.0 into build/flow/genk_ae/handoff/,
from the routed database of ``make final``. ``make signoff`` builds both and
checks them with scripts/check_views.py (section 9). The release 1.1 LEF has
the size and the pins of release 1.0's, shape for shape, so a chip floorplan
made for release 1.0 takes release 1.1 unchanged.

========================  =======================================================
File                      Content
========================  =======================================================
genk_ae.gds               Layout with the SRAMs as black boxes (no GDS in the kit)
genk_ae.lef               Abstract with pins, supply pins and obstructions
genk_ae_SS.lib            Timing model at SS, 0.63 V, 100 C
genk_ae_TT.lib            Timing model at TT
genk_ae_FF.lib            Timing model at FF
genk_ae_CORNER.arrival    Mean clock arrival at the registers, by clock, at
                          each corner (section 6)
genk_ae.v                 Routed netlist with the scan chains stitched
genk_ae.spef              Extracted parasitics of the routed block
genk_ae_func.sdc          Functional constraints
genk_ae_shift.sdc         Scan-shift constraints
========================  =======================================================

Each timing model is written in a session of its own corner, from the
functional constraints without their driving cell, so no model holds another
corner's delays or the port driver in its arcs. The kit gives one set of
extraction rules, so one SPEF serves SS, TT and FF. The models leave out path
exceptions with ``-through`` or ``-to``, so they can be tighter than the block.
The SRAM models have typical timing only, so every figure through them is an
estimate. No port reaches an SRAM without a register between, so no port arc
of the models rests on them.

3. Outline and pins
===================

The outline is a 2:1 rectangle, fixed at RTL freeze by 54% utilization. It
is given in the following table.

========  ==========  ===========  ===========
Outline   Width (um)  Height (um)  Area (um2)
========  ==========  ===========  ===========
Die       227.232     114.750      26,075
Core      225.072     112.590      25,341
========  ==========  ===========  ===========

The pins are placed by edge as listed in the following table. The
pass-through pins of bit ``i`` (data 0 to 383, then the four valids) sit at
the same height on both edges, one 0.27 um row apart from bit to bit, so the
neighbour's transmit bus can abut in bit order on both sides. flow/pins.tcl
places them and gives the order along each edge.

=======  ================================================  ======  =====
Edge     Ports                                             Layer   Pins
=======  ================================================  ======  =====
West     pt_in_data, pt_in_valid, in bit order             M6      388
East     pt_out_data, pt_out_valid, in bit order           M6      388
South    capture port (west half), tap port (east half)    M5      189
North    scan, clk, rst_n, then APB with pclk and presetn  M5      125
=======  ================================================  ======  =====

Every output is driven by a BUFx2 beside its pin, kept at that size. Every
input feeds one buffer beside its pin, mostly the delay cell HB1xp67 (529 of
the 579 input buffers), whose delay the zero minimum input delay needs for
hold. The clock inputs feed the trees' first buffers, and ``scan_en`` its own
tree of buffers and inverters.

Signals use M2 to M7 inside the block. The abstract covers M1 to M9 with
obstructions over the whole die, the supply straps included, so a chip route
does not cross the block. The chip grid reaches the block only at its M9
supply pins.

4. Power
========

The supply pins VDD and VSS are 11 M9 straps each, 1.6 um wide, in pairs
every 21.6 um from the west edge to within 4 um of the east edge. The chip
grid should connect to every pair. With the block fed at all its M9 straps,
sign-off reads the static drop given in the following table at the
workload's power at TT. The chip's own drop adds to these figures, so the
chip grid must stay within the rest of the 2% budget at the block's pins.

=====================  ===========
Figure                 Value
=====================  ===========
Power at TT, workload  63.1 mW
Of which SRAMs         45.0 mW
Static drop, VDD       1.47%
Static drop, VSS       1.49%
=====================  ===========

The SRAM power rests on the specification's estimates (3 mW a wide bank,
1 mW a narrow one) and their typical-only models. The switching activity
comes from a simulation without cell delays, so glitch power is not counted
(run release_1_0).

5. Clocks and resets
====================

``clk`` (903 ps) and ``pclk`` (5.0 ns) are asynchronous to each other. Each
has its own tree inside the block. The SRAM clock pins hang on a branch of
their own, fed about 70 ps at SS before the earliest register that drives
each macro's inputs, for the macros' 50 ps of input hold.

``rst_n`` resets the core domain and ``presetn`` the APB domain. Both are
asynchronous at the pins, bounded by one ``clk`` period from the pin, and
synchronized inside. The behaviour of each domain's reset alone is given in
the following table, from section 7 of the Genk-AE Interface Specification.

==================  ==========================================================
Reset               Behaviour
==================  ==========================================================
``rst_n`` alone     The core domain returns every register to its reset
                    value, so the engine is disabled, empties its halves,
                    accumulators and update unit, ignores capture words with
                    ``cap_req`` low and withdraws a pending tap transfer, for
                    at least 16 ``clk`` cycles after ``rst_n`` rises plus two
                    of synchronization. The coefficient store keeps its
                    contents. APB accesses meanwhile end with PSLVERR and
                    read data 0.
``presetn`` alone   The APB outputs are PREADY 0, PSLVERR 0 and PRDATA 0, and
                    an access that the core side is serving is dropped without
                    acknowledgement. The core domain keeps running.
Pass-through        Takes neither reset. It is unknown for two ``clk`` edges
                    after power-up and then follows its inputs two edges late.
==================  ==========================================================

In scan shift both clocks run at 5.0 ns with ``scan_en`` high. Chains 0 to 14
shift on ``clk`` and chain 15 on ``pclk``, and each stage inverts, because the
kit's scan flop has only an inverted output. After the clock tree the chains
are ordered leaf by leaf in the tree's order, so the chip's pattern generator
must read the chain order from the routed netlist. Release 1.1 adds eight
flops to chain 5 (587 stages) and one to chain 11 (580 stages), and the chain
report that its scan shift check reads (build/eco/edits/scan_chains.txt)
gives every chain's length.

6. Port timing
==============

The port budgets of the specification are given in the following table. Each
counts from the mean clock arrival at the block's registers, with a minimum
delay of zero from that arrival.

=================  ==========  ===========  ===========
Ports              Clock       Input (ps)   Output (ps)
=================  ==========  ===========  ===========
Capture port       clk         361          361
Tap port           clk         407          407
Pass-through       clk         452          452
APB                pclk        2,250        2,250
=================  ==========  ===========  ===========

The timing models hold the arcs from the clock pins, with the tree's latency
inside them, and not the mean arrival, so that is written beside each model
(genk_ae_CORNER.arrival). The values of release 1.1 are given in the
following table. Those of release 1.0 differ by less than 0.1 ps. The chip's tree should bring its own port registers to the
same arrival at each corner, or the budgets shift by the difference.

=====  ========  ========  ========
Clock  SS (ps)   TT (ps)   FF (ps)
=====  ========  ========  ========
clk    222.1     167.1     136.1
pclk   92.4      68.8      55.6
=====  ========  ========  ========

With these arrivals the models meet every budget in the release's check of
the views. The tightest input setup at SS is ``tap_ready`` on the 407 ps
budget (797 of 876 ps), since release 1.1 adds its path to the flags through
the clamp pulse. In release 1.0 it was ``scan_in[8]`` on the 452 ps budget
(692 of 876 ps). The tightest input hold at FF is
``pt_in_data[353]`` (112.8 ps of hold against 128.1 ps, the arrival less the
8 ps uncertainty).

7. SRAMs
========

The nine macros are the kit's ``fakeram_256x128`` (four sample banks) and
``fakeram7_256x32`` (four decision banks and the coefficient store). The kit
gives them no GDS, so the block's GDS holds them as empty cells of those
names, placed at their LEF positions. The chip's GDS merge must supply their
layout. Their timing and power models are typical-only.

8. Slice-placement generator
============================

flow/slice_place.py places the correlator columns' registers and both
pass-through stages as bit-ordered slice columns. It reads the floorplan DEF
(which holds the swapped netlist's register names and the pin places) and
the kit's LEFs, and writes a Tcl script of ``place_cell`` commands that the
global placement step sources, and a table of every scripted register with
its site (slice_sites.tsv). It must run again on every resynthesis, since
register names come from the netlist; ``make`` does that whenever the
floorplan changes::

   python3 flow/slice_place.py --def build/flow/genk_ae/floorplan.def \
     --tcl build/flow/genk_ae/slice_placement.tcl --sites build/flow/genk_ae/slice_sites.tsv

After routing every scripted register must sit within 2 um of its site
(scripts/check_slice.py).

9. Checks of the views
======================

scripts/check_views.py holds the views to the RTL's ports, the pin script,
the port budgets and the final layout, and ``make signoff`` runs it on both
releases. For release 1.1 it also compares the LEF's size and every pin's
direction, use and shapes with release 1.0's LEF (``--same-lef``). It
checks that the LEF's size equals the die, every pin is on its edge and
layer in the pin script's order, obstructions cover M1 to M7 and the supply
pins are on M9; that each Liberty view parses with every port, its
direction and width, and meets the budgets as in section 6; that the netlist
has the scan ports and the DEF's cells; that the SPEF names every port; that
both SDC files are there; and that the GDS's top cell has the die's size and
the nine SRAMs as black boxes.

10. Known limits
================

- The SRAM views are typical-only, so the SRAM timing, hold margins and power
  are estimates.
- The kit's DRC deck runs on a sample of 56 of the die's 276 windows of about
  10 um. Five draws on the layout of run hold_by_leaf saw 143 different
  windows and found nothing beyond a stock block's classes
  (runs/drc_draws.rst). The other windows are unchecked.
- Current density is not judged, since the kit gives no limit.
- The chip-level check of the block's drop with the chip grid is open.

11. Release 1.2, the 112G grade
===============================

The grade is the same block for 112 Gb/s lanes, with ``clk`` at 857 ps
(plan, section 13). Its LEF has the size and pins of release 1.0's, shape
for shape, and its ports, macros, supply pins, grid and crossings are
release 1.1's, so a chip floorplan made for release 1.0 takes it unchanged.
What the chip must change for it is its clock (857 ps on ``clk``, the
bounds on crossings and raw resets at 857 ps) and its timing views. Figures
come from run grade_first (runs/grade_first.rst).

``make grade-handoff`` writes its views into build/grade/genk_ae/handoff/,
with the files of section 2 but for the constraints, which are
genk_ae_112g_func.sdc and genk_ae_112g_shift.sdc. The timing models are
written at 857 ps with LVT and SLVT read, since 939 of the grade's cells
are SLVT. The scan chains are stitched anew, so their order and lengths
come from the grade's routed netlist. The static drop was judged with the
macros at 3.162 mW a wide bank and 1.054 mW a narrow one.

The grade's mean clock arrivals are given in the following table.

=====  ========  ========  ========
Clock  SS (ps)   TT (ps)   FF (ps)
=====  ========  ========  ========
clk    212.4     159.3     129.6
pclk   108.8     81.6      66.1
=====  ========  ========  ========

With these arrivals the models meet every budget in the grade's check of
the views, against 830 ps on ``clk`` (857 less 27 ps of uncertainty). The
tightest input setup at SS is ``tap_ready`` on the 407 ps budget (745.6 of
830 ps), then the pass-through and scan inputs on the 452 ps budget (722.1);
the tightest input hold at FF is ``pt_in_data[83]`` (110.9 ps of hold
against 121.6 ps, the arrival less the 8 ps uncertainty).

12. Release 1.3, the spare-cell base
====================================

The base is the grade laid out again with 63 groups of spare cells (plan,
section 14). For the chip it is the grade: the same clock, constraints,
ports, pins, macros, supply pins and grid, and a LEF equal to release 1.0's
shape for shape, so it drops into the same slot. A later change of the base
is meant to be made in its metal layers alone (M1 to M7 signal wires and
vias), which leaves the LEF, the supply pins and the base layers as they
are. Figures come from run spare_4 (runs/spare_base.rst).

``make spare-handoff`` writes its views into build/spare/genk_ae/handoff/,
with the files of section 2 and the grade's constraints
(genk_ae_112g_func.sdc and genk_ae_112g_shift.sdc). The timing models are
written at 857 ps with LVT and SLVT read (329 of the base's cells are SLVT).
The scan chains are stitched anew and hold the 126 spare flops, so their
order and lengths (588 stages on the longest core chain) come from the
base's routed netlist; the spare flops shift like any other stage and
capture a constant zero. The spare cells are idle: their inputs are on tie
cells and their outputs open.

The base's mean clock arrivals are given in the following table.

=====  ========  ========  ========
Clock  SS (ps)   TT (ps)   FF (ps)
=====  ========  ========  ========
clk    197.4     147.1     119.4
pclk   92.6      69.0      55.8
=====  ========  ========  ========

With these arrivals the models meet every budget in the base's check of the
views, against 830 ps on ``clk``. The tightest input setup at SS is
``tap_ready`` on the 407 ps budget (726.2 of 830 ps), then the pass-through
and scan inputs on the 452 ps budget (682.3); the tightest input hold at FF
is ``pt_in_data[225]`` (100.0 ps of hold against 111.4 ps, the arrival less
the 8 ps uncertainty).

13. Release 1.4, pausing clamped lanes
======================================

Release 1.4 is the base of section 12 with a change of its metal layers
alone (plan, section 15). For the chip it is the base: the same clock,
constraints, ports, pins, macros, supply pins, grid and LEF (equal to
release 1.0's shape for shape), and the same cells in the same places. Only
signal wires and vias on M2 to M7 differ, on 67 nets beside the register
file. ``make pause-handoff`` writes its views into
build/pause/genk_ae/handoff/, with the grade's constraints. The mean clock
arrivals equal the base's (197.4 ps at SS and 119.4 ps at FF on ``clk``),
and the models meet every budget in the change's check of the views (the
tightest input setup at SS is ``tap_ready``, 726.4 of 830 ps). The scan
chains and their lengths are the base's; four of the spare flops on them now
hold copies of ``pause_clamped``, so they capture that register's next
state in place of a constant zero.

For software, ``CTRL`` bit 1 is ``pause_clamped`` (Genk-AE Interface
Specification, section 5.2). Software written for release 1.3 that writes
``CTRL`` with bit 1 at 0 sees no change in any cycle. With the bit at 1:

- A lane whose ``SATURATED`` bit is set is no longer requested, while
  ``SCHEDULE`` still reads as written. The lane's request or burst that was
  already raised or open completes, so it can take one more update after
  its flag sets (two with a ``REQ_LEAD`` close to a whole burst).
- A cleared ``SATURATED`` bit, or ``pause_clamped`` written to 0, brings
  the lane back, at once when the engine is idle and otherwise at its turn.
- With every scheduled lane paused the engine sends no request, as with
  ``SCHEDULE`` at 0; ``STATUS`` then shows no request outstanding.
- A core reset clears the bit; an APB reset alone keeps it.
- Both bits are written together with ``pstrb[0]``, so a write that sets
  ``enable`` writes ``pause_clamped`` too; a read-modify-write keeps it.

14. Release 1.5, power recovery
===============================

Release 1.5 is release 1.4's function, ``pause_clamped`` included,
synthesized and laid out again for less power (plan, section 16). For the
chip it has release 1.4's clock, constraints, ports, pins, macros, supply
pins, grid and spare groups, and a LEF equal to release 1.0's shape for
shape, so it drops into the same slot. Its cells, wiring, scan chains and
timing are its own. Figures come from run power_record, the sign-off of the
layout of run power_12 (runs/power.rst).

The block's power at TT on the workload is given in the following table,
beside release 1.4's.

=================================  ===========  ===========
Figure                             Release 1.4  Release 1.5
=================================  ===========  ===========
Power at TT, workload              66.40 mW     39.46 mW
Macro estimates (constant)         17.92 mW     17.92 mW
Macro Liberty power                29.46 mW     3.72 mW
Standard cells                     19.03 mW     17.83 mW
Static drop, VDD                   1.51%        1.52%
Static drop, VSS                   1.57%        1.48%
=================================  ===========  ===========

The macro figures rest on the specification's estimates and the kit's
typical-only models, which charge the clock pin's energy on every edge. A
compiled SRAM that gates its own internal clock with its enable would
already save much of the macros' share, so the standard cells' figure is
given beside the total. The static drop was judged with the macros at the
same estimates as before.

Each macro's clock now comes through a clock gate placed at its clock pin
and enabled by the macro's registered chip enable, so a macro sees an edge
only in a cycle that accesses it. ``scan_en`` opens every gate, so in scan
shift the macros are clocked on every cycle as before. The capture unit's
160 data registers load only in cycles with ``cap_valid`` at 1. The block
never reads a word sampled with ``cap_valid`` at 0 (Genk-AE Interface
Specification, section 3.2), so nothing changes at the capture port. No
port, pin, crossing or reset changes.

``make power-handoff`` writes the release's views into
build/power/genk_ae/handoff/, with the files of section 2 and the grade's
constraints (genk_ae_112g_func.sdc and genk_ae_112g_shift.sdc). The timing
models are written at 857 ps with LVT and SLVT read (606 of the release's
cells are SLVT). The scan chains are stitched anew and hold the
126 spare flops, so their order and lengths (588 stages on the longest core
chain) come from the release's routed netlist.

The release's mean clock arrivals are given in the following table.

=====  ========  ========  ========
Clock  SS (ps)   TT (ps)   FF (ps)
=====  ========  ========  ========
clk    239.2     174.3     137.9
pclk   95.8      70.8      56.8
=====  ========  ========  ========

With these arrivals the models meet every budget in the release's check of
the views, against 830 ps on ``clk``. The tightest input setup at SS is
``scan_in[2]`` on the 452 ps budget (702.0 of 830 ps), then ``tap_ready`` on
the 407 ps budget (680.7 ps). The tightest input hold at FF is
``pt_in_data[294]`` (113.6 ps of hold against 129.9 ps, the arrival less the
8 ps uncertainty). The arrival on ``clk`` at SS is 41.8 ps later than
release 1.4's (197.4 ps), so the chip's tree must bring its own port
registers to the new figures (section 6).

15. Release 1.6, the compact slot
=================================

Release 1.6 is release 1.5, its function, clocks, constraints, ports and
power design, laid out again in a slot 10% smaller (plan, section 17). For
the chip it has release 1.5's clock, constraints, ports, macros and spare
groups, and a new LEF. Figures come from run compact_record, the sign-off
of run compact_14's layout (runs/compact.rst).

The slot is 216.54 x 108.27 um (23,445 um2, against 227.232 x 114.750 um
and 26,075 um2), with the core 1.08 um inside the die's edges as before.
Every one of the 1,090 signal pins stands on the same side, in the same
order along it and on the same layer as in release 1.0; the release's
views check holds the LEF to release 1.0's pin by pin. The supply pins are
the M9 straps, now eleven VDD/VSS pairs 20.85 um apart. The pins stand as
given in the following table (positions along the edge, from the die's
south-west corner).

=====  ============================  =====  =================  ==================
Edge   Pins                          Layer  Release 1.6 (um)   Release 1.0 (um)
=====  ============================  =====  =================  ==================
West   ``pt_in_data``, then          M6     1.744 to 106.256   5.008 to 109.456
       ``pt_in_valid``, bit i in
       row i + 2, one row apart
East   ``pt_out_data``, then         M6     1.744 to 106.256   5.008 to 109.456
       ``pt_out_valid``, as west
South  capture ports (169)           M5     5.340 to 99.996    5.388 to 105.324
South  tap ports (20)                M5     146.796 to         157.500 to
                                            198.108            208.812
North  ``scan_en``, ``scan_in``,     M5     12.252 to 87.084   12.348 to 92.364
       ``scan_out`` (33)
North  ``rst_n`` and ``clk``         M5     106.284 and        111.612 and
                                            110.268            115.596
North  APB ports (90)                M5     124.716 to         130.092 to
                                            205.020            215.676
=====  ============================  =====  =================  ==================

The pass-through bits keep one row each and bit i on the same row at both
edges, so the neighbouring macros' wires cross the block straight, 0.27 um
apart, as before. Their first bit moves from row 14 to row 2 of the lower
core.

The port buffers of the pass-through and scan inputs stand beside the
registers that they feed, so the wire from each of these pins across the
block is the port's own load: the Liberty views give ``pt_in_data`` 3.9 to
21.9 fF (mean 11.6 fF; release 1.5: 5.1 to 23.9 fF, mean 13.5 fF) and
``scan_in`` a mean of 11.1 fF (release 1.5: 3.1 fF). The driver outside the
block drives that wire, within the specification's port budgets.

``make compact-handoff`` writes the release's views into
build/compact/genk_ae/handoff/, with the files of section 2 and the grade's
constraints (genk_ae_112g_func.sdc and genk_ae_112g_shift.sdc). The timing
models are written at 857 ps with LVT and SLVT read (905 of the release's
cells are SLVT). The scan chains are stitched anew and hold the 126 spare
flops. The release's mean clock arrivals, which the views give in
genk_ae_SS.arrival, genk_ae_TT.arrival and genk_ae_FF.arrival, are given in
the following table.

=====  ========  ========  ========
Clock  SS (ps)   TT (ps)   FF (ps)
=====  ========  ========  ========
clk    209.4     152.5     120.7
pclk   95.4      70.6      56.7
=====  ========  ========  ========

With these arrivals the models meet every budget in the release's check of
the views, against 830 ps on ``clk``. The tightest input setup at SS is
``pt_in_data[41]`` on the 452 ps budget (679.0 of 830 ps), then
``tap_ready`` on the 407 ps budget (663.8 ps); the tightest output is
``scan_out[12]`` (695.1 ps). The tightest input hold at FF on ``clk`` is
``tap_ready`` (85.8 ps of hold against 112.7 ps). The arrival on ``clk`` at
SS is 29.8 ps earlier than release 1.5's (239.2 ps), so the chip's tree
must bring its own port registers to the new figures (section 6).

What stays as in release 1.0: the sides, order and layers of every pin,
the clocks and their ports, the reset ports and their synchronizers, the
port budgets, the supply pins' layer, the signal layers (M2 to M7) and the
hand-off files. What changes: the size, the pins' positions along their
edges, the number and places of the M9 supply straps, and the timing and
load figures of the views.
