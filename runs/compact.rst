.. ---------------------------------------------------------------------------
.. compact.rst : runs of release 1.6, the grade's compact slot
.. ---------------------------------------------------------------------------

=================================================
Runs compact_1 to compact_14: the compact slot
=================================================

1. Start
========

Release 1.5's layout (run power_record) fills release 1.0's slot of
227.232 x 114.750 um at 54.8%. Its synthesized cells after the scan swap
(6,395.1 um2), its spare groups (116.7 um2) and its nine macros
(7,373.5 um2) make 13,885.3 um2, which at the plan's 61% takes a core of
about 22,763 um2. A die of 2:1 with the 1.08 um margin has a core of
(2H + 2.16) x H; H = 106.11 um is 393 rows and the width 214.38 um is 3,970
sites, so the die is 216.54 x 108.27 um (23,445 um2, the goal 23,467 um2)
and the utilization at the floorplan 61.04% with the spares. The 393 rows
keep one row for each of the 388 pass-through bits (rows 2 to 389).

Release 1.5's routed layout was split by region with
``scripts/region_density.py`` before any change (cells counted by their
centres, over the free rows of each region):

=====================  ==========  ==========  =======
Region                 Cells um2   Rows um2    Density
=====================  ==========  ==========  =======
south strip            547.5       1,663.7     32.9%
north strip            92.0        1,214.7     7.6%
channel A              124.5       586.8       21.2%
channel B              220.9       586.8       37.6%
channel C              152.5       341.2       44.7%
reader strip           801.0       1,347.2     59.5%
analysis south margin  561.6       1,665.1     33.7%
column band            3,998.6     6,548.0     61.1%
analysis north margin  437.8       1,170.1     37.4%
east strip             127.9       1,117.2     11.5%
all standard cells     7,064.3     16,240.8    43.5%
=====================  ==========  ==========  =======

The memory region keeps its width on the compact core (its channels serve
the banks' pins), so the cut falls on the analysis region, which narrows by
10.7 um and loses 6.5 um of height: its 5,926 um2 of cells then fill about
59% of its rows on average.

2. Settings of the release
==========================

compact/config.mk and compact/compact.mk hold the release's settings; the
plan's section 17 gives the reasons. In short:

- Outline 214.38 x 106.11 um core; pins by release 1.0's script (same
  sides, order and layers).
- Banks as in release 1.5: the south strip 14.2 um of rows, the north strip
  the rest, 3.62 um; the floorplan check holds them to 14 and 3.5 um.
- Slice geometry: reader strip 14.75 um, east strip 11.4 um, south margin
  12.7 um, north margin 9.9 um (column pitch 2.33 um, bit band 83.5 um).
- Strap pitch 20.85 um for M7, M8 and M9 (eleven M9 pairs, the last at the
  east edge).
- Spare pitch 19.5 um (63 groups) and keep-clear boxes from run compact_1's
  global routes.
- Tree as release 1.5's (BUFx6f under a BUFx12f root, 55 ps leaf aim).
- ``scan_en``: its own buffer tree after the clock tree, at half the
  library's slew on estimates, wires of at most 40 um, held dont_touch
  (flow/scan_enable.tcl).
- Pass-through and scan inputs: their port buffers beside their registers
  after global placement, slower cells after the tree to a 42 ps hold aim,
  held dont_touch (flow/hold_inputs.tcl).

3. Runs
=======

Each run is a whole layout of release 1.5's sources with the release's
settings as they stood, in a folder of its own (build/compact_2 to
build/compact_13; compact_1 and compact_14 in build/compact, which now holds
compact_14). Setup and hold are sign-off's worst at any corner where the run
was signed off for power, slack and electrical rules (``--only``), else the
flow's own after global routing (marked f). Power and standard-cell power
are sign-off's at TT on the workload. The scan enable's slew is the worst on
its cone's pins at SS on the routed layout with its extracted parasitics
(flow/scan_enable_report.tcl). The runs are listed in the following table.

==========  ==========================================  ======  ======  ======  ======  ======
Run         Change                                      Setup   Hold    Power   Cells   scan_en
                                                        ps      ps      mW      mW      ps
==========  ==========================================  ======  ======  ======  ======  ======
(1.5)       release 1.5, run power_record               +40.7   +10.9   39.46   17.83   n/a
compact_1   compact outline, slice geometry, grid,      +34.2   +10.8   39.53   17.90   298.4
            spare pitch; no keep-clear boxes
compact_2   keep-clear boxes; scan enable cone          +33.8   +6.0    39.90   18.27   293.9
            buffered at 35% and held from global
            placement
compact_3   scan enable at 50%, wires of 40 um, still   +21.9f  n/a     n/a     n/a     563.8
            from global placement
compact_4   scan enable step after the tree             +28.6   -2.6    39.41   17.78   521.8
compact_5   as compact_4, case analysis lifted for      +30.5   +3.0    39.46   17.82   190.9
            the step
compact_6   hold aim 22 ps for every path               +19.9f  n/a     n/a     n/a     188.1
compact_7   hold repair held to the pass-through nets   +20.1f  n/a     n/a     n/a     213.0
            at 30 ps
compact_8   pass-through delay cells stepped slower     +20.4f  n/a     n/a     n/a     186.8
            to 35 ps
compact_9   as compact_8, two-x buffers too             +21.1f  n/a     n/a     n/a     189.7
compact_10  as compact_9, port buffers held             +21.1f  n/a     n/a     n/a     192.2
            dont_touch
compact_11  larger buffers in the steps; port buffers   +37.2   +12.7   39.43   17.80   201.5
            moved beside their registers
compact_12  repeat of compact_11                        +22.4f  n/a     n/a     n/a     201.5
compact_13  hold aim 42 ps                              +31.6   +9.5    39.48   17.85   189.6
compact_14  scan inputs join the aim (the release)      +33.0   +12.3   39.26   17.63   185.0
==========  ==========================================  ======  ======  ======  ======  ======

The flow's figures by stage and the router's are the following (setup at SS
with the tree, OCV and uncertainty from the tree on; hold at FF from the
tree on; cells are the instances after global routing, taps included;
congested gcells are those of the global router's report after its repair,
none of which was short of tracks; the detailed router ended with 0
violations in every run).

==========  ======  ======  ======  ======  ======  =========  ========
Run         Place   Tree    Tree    GRT     GRT     Instances  Congested
            setup   setup   hold    setup   hold               gcells
==========  ======  ======  ======  ======  ======  =========  ========
compact_1   +21.5   +6.7    +15.0   +20.1   +15.0   47,455     7
compact_2   +24.7   +23.7   +14.9   +21.3   +15.0   46,691     12
compact_3   +25.0   +20.5   +15.0   +21.9   +15.0   47,129     6
compact_4   +23.6   +26.6   +15.0   +19.5   +14.9   46,565     5
compact_5   +23.6   +21.9   +15.0   +20.7   +15.0   46,510     8
compact_6   +23.6   +12.6   +22.0   +19.9   +22.0   51,351     8
compact_7   +23.6   +21.9   +15.0   +20.1   +15.0   46,523     9
compact_8   +23.6   +21.9   +15.0   +20.4   +15.0   46,489     8
compact_9   +23.6   +21.9   +15.0   +21.1   +15.0   46,552     11
compact_10  +23.6   +21.9   +15.0   +21.1   +15.0   46,595     10
compact_11  +24.3   +13.2   +13.9   +22.4   +15.0   47,067     5
compact_13  +24.3   +13.2   +13.9   +22.9   +15.0   47,174     4
compact_14  +23.6   +8.4    +15.0   +19.5   +15.0   47,031     3
==========  ======  ======  ======  ======  ======  =========  ========

What each run decided:

- compact_1: the first floorplan met every goal that it was signed off for
  (die 23,445 um2, drop 1.66% VDD and 1.43% VSS, 17.90 mW), with the column
  band at 63.1% placed. Its global routes gave the spare step's keep-clear
  boxes: the south strip under channel C's mouth (x 99.2 to 100.3, y 6.3 to
  13.1) and under the third sample bank (x 78.7 to 79.8, y 11.4 to 13.1),
  channel C beside the ends of the decision stack (y 46.2 and 100.9), the
  column lattice's east part (x 193.2 to 194.4, y 20.5 to 59.9) and one
  cell at x 152.2, y 53.0. Its ``scan_en`` reached 298.4 ps on the routed
  layout: after the tree the timing repairs removed, downsized and
  rebuffered the cone's cells (142 ps estimated at placement, 220 ps after
  the tree).
- compact_2: the cone held from global placement kept 294 ps; the
  estimates read its nets 1.6 to 2.3 times faster than the extraction (a
  101 um net of 19 loads from a two-x inverter: 128 ps estimated, 294 ps
  extracted). The tree came out with 707 buffers and a level more
  (3.37 mW against 2.82 mW), and the standard cells missed their goal at
  18.27 mW; nothing in the run acted on the tree, which differs from run to
  run by as much.
- compact_3: built at global placement, the cone held the macros' clock
  gates' test enables on the wires that they had before the tree step moved
  the gates to their macros' pins (564 ps at the coefficient store's gate).
- compact_4: after the tree, the repair saw no slew on the cone, which the
  functional constraints hold at 0; one-x inverters drove 33 pins
  (522 ps). Hold at FF missed by 2.6 ps on ``pt_in_data[377]``.
- compact_5: with the case analysis lifted for the step, the cone met
  190.9 ps. Hold at FF was +3.0 ps on the pass-through inputs.
- compact_6: a 22 ps hold aim for every path added 7,022 cells after the
  tree, against 2,088, most on the scan chains' short links; not kept.
- compact_7: on the routed layout the pass-through inputs' hold reads about
  20 ps below the estimate after the tree (median 36 ps then, 25 ps
  routed); the one-x delay cell in front of the stage-1 register is 50 ps
  after the tree, 41 ps on the global routes and 33 ps routed, on the
  estimated slew of the 117 um wire from the pin. A hold repair held to
  those nets added 2 cells at 30 ps.
- compact_8 to compact_10: stepping the port buffers to slower cells
  reached the aim after the tree, but the repairs on the global routes took
  166 of 197 steps back (compact_9) until the buffers were held
  (compact_10); the worst paths then had three-x buffers beside channel B,
  50 um short of their registers (``pt_in_data[119]`` at x 66, y 4), on long
  estimated wires.
- compact_11: with the buffers beside their registers and the larger
  buffers in the steps, hold at FF was +12.7 ps. compact_12 repeated it
  with the same figures (compact_11's placement had already read the new
  hook).
- compact_13: at 42 ps the pass-through inputs were 12.6 ps at least on
  the routed layout by the flow's own timing, and the worst hold moved to
  ``scan_in[12]`` (+9.5 ps), a port of the same kind, whose buffer the
  stitching had put beside the pin.
- compact_14: with the scan inputs in the aim, every goal is met; the
  release's layout (section 4).

4. The release's layout: run compact_14 and its sign-off
========================================================

The layout of run compact_14 is the one that ``make compact-final``
rebuilds (build/compact). Its whole sign-off, run compact_record (``signoff
run signoff/genk_ae_112g_compact.toml --record -j 8``, 13 minutes), wrote
the release's 17 rows of runs/signoff.csv and passed every check but the
faults: the project's spare check failed on the layout itself, because two
boxes that only touch (a group's lower edge at y 62.91 um on a slice
register's upper edge, 62.64 + 0.27 um) read as overlapping by a rounding
error. scripts/check_spares.py now takes edges less than a millionth of a
micron apart as one; the faults alone then ran again (run compact_faults,
``--only faults``): 18 of 18 caught, the spare group moved onto a slice
site among them. The figures of run compact_record are the following.

=================================  =============  =============
Figure                             Release 1.5    Release 1.6
=================================  =============  =============
Die                                26,075 um2     23,445 um2
Core                               25,341 um2     22,748 um2
Utilization at the floorplan       54.8%          61.0%
Setup slack, func, SS              +40.7 ps       +33.0 ps
Setup slack, func, TT              +190.8 ps      +197.1 ps
Setup slack, func, FF              +235.7 ps      +244.1 ps
Setup slack, shift, SS             +503.8 ps      +546.5 ps
Hold slack, FF                     +10.9 ps       +12.3 ps
Static drop, VDD and VSS           1.52%, 1.48%   1.36%, 1.47%
Clock pin slew at TT               34.3 ps        32.8 ps
``scan_en`` slew at SS             n/a            185.0 ps
Power at TT, workload              39.46 mW       39.26 mW
Standard cells                     17.83 mW       17.63 mW
Clock tree                         2.98 mW        2.81 mW
Registers                          7.52 mW        7.46 mW
Combinational                      7.13 mW        7.16 mW
Placed cells without taps          43,058         43,498
SLVT cells                         606 (1.4%)     905 (2.1%)
Wire                               n/a            403,888 um
=================================  =============  =============

The port buffers of the pass-through inputs draw 0.158 mW (520 input
buffers) against 0.405 mW in release 1.5: beside their registers they drive
only the short wire to the register, and the long wire from the pin is the
port's, charged by the driver outside the block and given in the Liberty
view as pin capacitance (``pt_in_data`` 3.9 to 21.9 fF, mean 11.6 fF;
release 1.5: 5.1 to 23.9 fF, mean 13.5 fF). The scan inputs' wires moved to
the port side the same way (mean 11.1 fF against 3.1 fF). The split of the
power by kind, unit and tree level is runs/power_triage_1_6.txt.

Density by region of the release's layout (``make compact-density`` gives
the placed figures):

=====================  ========  ========
Region                 Placed    Routed
=====================  ========  ========
south strip            42.1%     46.7%
north strip            20.8%     23.3%
channel A              18.6%     22.1%
channel B              37.3%     41.5%
channel C              50.3%     58.8%
reader strip           59.2%     59.9%
analysis south margin  32.5%     34.3%
column band            63.1%     65.0%
analysis north margin  41.7%     44.7%
east strip             12.0%     12.1%
all standard cells     49.3%     51.7%
=====================  ========  ========

The column band holds 65.0% of its rows routed against the analysis
region's 55.9%; in release 1.5, 61.1% against 50.0%. Each column's slot is
2.33 x 83.5 um (194 um2) against release 1.5's 2.61 x 78.6 um (205 um2); the fixed
margins would have given 2.27 x 72.1 um (164 um2). The band's worst setup
path at SS is +33.0 ps, and the global router's last congested gcells lie
at x 193.2 to 194.4 um, y 20.5 to 56.4 um, in the lattice's east part and
inside the spare step's keep-clear box, and at x 162.5 um, y 53.0 um, none
short of tracks.

The scan enable's cone has 522 nets and 9,054 load pins; its worst slew at
SS is 142.0 ps at placement (estimate) and 185.0 ps on the routed layout
(extracted), against the 320 ps bound. Sign-off's electrical check read the
worst slew of any pin at SS as 217.6 ps (``input304/A``).

The release's own checks on the routed layout passed 6 of 6 (scan shift
through 16 chains with the flagging models, four-state reset, utilization
61.04% in its band of 61.05% +/- 1%, SLVT share, slice distance, spares
15 of 15), and its views check 119 of 119 (``make compact-views``), with
the LEF's size equal to the die and all 1,090 signal pins on release 1.0's
sides, in its order along each side and on its layers.

5. Checks written for the release, seen to fail
===============================================

- The floorplan check's strips (``--strips 14 3.5``), on a copy of the
  placed DEF with decision bank 1 moved up 1.08 um: "north strip 2.54 um of
  rows (at least 3.50)".
- The 2:1 die (``--ratio-of die``) on release 1.5's floorplan DEF: "die
  227.23 x 114.75 um, ratio 1.980", and its utilization out of the band
  (54.33% against 61.05%).
- The LEF's pin order (``--pins-as-lef``) on a copy of release 1.5's LEF
  with the shapes of ``pt_in_data[10]`` and ``pt_in_data[11]`` swapped:
  "west side: 388 pins in the earlier order, first difference at
  pt_in_data[11]"; and with ``pt_in_data[20]`` moved to M5: "every pin on
  the earlier layers: 1 differ".
- ``make compact-same-netlist`` with one line appended to a copy of the
  release's synthesized netlist: "release 1.6's synthesized netlist differs
  from release 1.5's".
