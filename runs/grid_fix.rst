.. ---------------------------------------------------------------------------
.. grid_fix.rst : power grid, grid via rules and the decision-bank gap
.. ---------------------------------------------------------------------------

===============================================
Power grid, grid via rules and decision banks
===============================================

1. Causes
=========

The first whole sign-off run (``signoff_full.rst``) failed the static drop,
three rules of the layout deck and the router's M4 spacing. Sign-off feeds
each supply net only at its block pins on M9, so the drop is the sum of the
M8 run to the nearest M9 strap of the net, the M7 run to the nearest M8
strap, the via stack down to the rails and the M1/M2 rail run to the cell.
To find the share of each, sign-off's drop analysis was repeated outside
sign-off on the first run's routed database, with that run's power per
instance, first with M8, M9 and their vias set near zero ohms and then
with M7 as well.

=============================  ========  ========  ==================================
Resistance set near zero       VDD %     VSS %     Worst place
=============================  ========  ========  ==================================
none (the first run)           2.58      4.59      coefficient store
M8, M9                         1.91      3.72      first pass-through stage
M7, M8, M9                     1.52      3.30      first pass-through stage
=============================  ========  ========  ==================================

Three causes follow from the table and the grid's geometry.

- The coefficient store (4.1 mW with its estimate) lies in the south-east
  corner. Its current ran about 37 um west along two M8 straps to the last
  VSS strap on M9 at x = 184.7 um, and 16 um to the last VDD strap. Its drop
  fell from 32.1 to 5.9 mV (VSS) once M8 cost nothing.
- The rows east of the memory region start at the keep-out, at x = 116.8 um,
  where the first pass-through stage stands. The M7 VSS strap at
  x = 114.5 um lies over the keep-out and has no vias to the rails, so these
  rows reached VSS only at x = 136.1 um, over 19 um of M1/M2 rail fed from
  one end. The rows west of the coefficient store had the same fault over
  15 um.
- The narrow banks (8.36 um) got two M5 straps of a net from the SRAM grid's
  4.32 um pitch, and ``g_bank[0]`` and ``g_bank[1]`` of the decision banks
  only one VSS strap, so their current went through two via stacks.

The deck's markers all came from the grid's vias. The stacks from M2 to M7
used the default V6 cut pitch (cuts 34 nm apart, against the 45 nm of
V6.S.1-2-3). The SRAM grid's stacks from M5 to M8 had one column of cuts as
tall as the M8 strap, which left M6 landings 1.536 um tall across M6
(M6.W.2 allows 640 nm). The single V7.M7.EN.1 marker lay in one of the same
stacks over ``g_bank[2].u_sample_bank``.

The router's two M4 markers were the wires into ``rd_out[0]`` of the upper
decision banks. That pin lies 48 nm above the macro's lower edge, and the
lower bank abutted there.

2. Fix
======

The changes to the grid and the macro placement are listed in the
following table. The edge straps and the macros' edges are found from the
placed macros, so they follow the floorplan.

==========================  ================================  ==========================================
Item                        Before                            After
==========================  ================================  ==========================================
M9 straps                   one net every 21.6 um, each net   VDD/VSS pairs every 21.6 um, from 0.2 um
                            43.2 um apart, last VSS 41 um     inside the west edge to 4 um from the east
                            from the east edge                edge (11 pairs)
M7 straps                   21.6 um pitch                     the same, and one pair just outside the
                                                              memory region's keep-out on the east and
                                                              one just outside the coefficient store's
                                                              on the west
Stacks M2 to M7             default cut pitch                 cut pitch 0.078 um
SRAM grid M5 straps         4.32 um pitch                     2.16 um pitch (three or four straps of a
                                                              net on each narrow bank)
SRAM grid stacks M5 to M8   one column of cuts, 1.536 um      at most seven rows of cuts (M6 landing
                                                              0.522 um)
Upper decision banks        abut the lower banks              one row height (0.27 um) above them, 0.288
                                                              um once the pins are on the M4 tracks
==========================  ================================  ==========================================

The M8/M9 straps of each net now stand at most 21.6 um apart, within the
specification's 45 um, and the block's supply pins stay on M9. M7 keeps its
sparse pitch apart from the two edge pairs.

Before the rebuild, candidate grids were built on the first run's routed
database and judged by the same repeated drop analysis. The steps are
listed in the following table.

==========================================  ========  ========  ======================================
Grid                                        VDD %     VSS %     Worst place
==========================================  ========  ========  ======================================
edge M7 pairs, new vias, M9 pairs 43.2 um   3.01      3.97      decision banks
as above, M9 pairs 21.6 um apart            1.84      3.52      ``g_bank[0]``, ``g_bank[1]`` decisions
as above, SRAM M5 at 2.16 um (the fix)      1.36      1.52      clock buffers in the array
==========================================  ========  ========  ======================================

The pairs 43.2 um apart left the decision banks (5.9 mA each) up to 20 um
of M8 from their nearest strap of a net. The layout deck was run on windows
of a GDS that holds the grid alone: seven windows of the new grid showed no
V6.S.1-2-3 or M6.W.2 marker, where five windows of the old grid showed 70
and 6. The V7 enclosure marker needs the signal wires around it and was left
to sign-off.

3. Results
==========

The block was rebuilt from synthesis (the functional constraints had
changed since the first run) to the GDS, and judged by one whole run of the
sign-off command with 8 cores. The command ended as follows:

::

   PASS  ir           2 of 2 items passed, 1136 s
           note: static, with ideal supplies: VDD over its 11 pin shapes on M9; VSS over its 11 pin shapes on M9
   PASS  drc          3 of 3 items passed, 1317 s
           note: the deck ran on 56 of the die's 276 windows; --seed draws others
           note: 43214 markers lie in 15 rules that stock blocks break too, and are not judged
   SIGNOFF PASS genk_ae: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its drop items were these:

::

   pass drop/VDD 1.4443 % (at most 2), 10.1 mV at clkbuf_leaf_72_clk (176.526, 29.97)
   pass drop/VSS 1.513 % (at most 2), 10.6 mV at u_corr.g_group[1].e_q[41]$_DFF_P_ (144.828, 42.66)

The figures of both runs are listed in the following table. Slacks are
sign-off's (extracted parasitics, 5% OCV, uncertainty).

=================================  ==============================  ==============================
Figure                             First run                       This run
=================================  ==============================  ==============================
Static drop, VDD                   2.58% (18.1 mV)                 1.44% (10.1 mV)
Static drop, VSS                   4.59% (32.1 mV)                 1.51% (10.6 mV)
Worst place of the drop            coefficient store               clock buffers and registers
                                                                   of the correlator array
Deck markers beyond stock blocks   7,322 (V6.S.1-2-3 7,315,        0
                                   M6.W.2 6, V7.M7.EN.1 1)
Deck markers of stock rules        49,962                          43,214
Router check markers               2 (M4 spacing)                  0
Setup WNS, functional, SS (ps)     +55.0                           +36.0
Setup WNS, shift, SS (ps)          -1,420.6 (a)                    +593.7
Hold WNS, FF (ps)                  +5.3                            +5.5
Placed cells                       46,347                          45,264
Cell area (um2)                    7,397                           7,321
Utilization (sign-off)             58.7%                           58.4%
Signal wire length (um)            410,634                         409,764
Power (mW)                         64.0                            63.9
=================================  ==============================  ==============================

(a) A fault of the shift constraints, mended between the runs.

The functional setup slack fell by 19 ps but is still met. The new worst
path runs from ``u_timing.low_q[5][3]`` to ``u_timing.sum_q[19]`` through
nine full adders with loads under 4 fF, so its delay lies in the cells
and not in the wires. Synthesis ran again for the changed constraints, and
placement, tree and repairs differ from the first run. Hold at the fast
corner is unchanged. Of the signal layers the new grid takes more only on
M5 over the macros and under the two M7 pairs. Global routing ended with
15 gcell edges over the adjusted capacity (10 before), all with free
tracks, and detailed routing ended clean.

The project's own checks passed on the final DEF and netlist: scan shift
through all 16 chains, the four-state reset run on the RTL and the
netlist, utilization at the floorplan (54.1%), the SLVT share (0% of
45,264 cells) and the slice placement (all 2,698 registers on their
sites).

4. Not checked
==============

Nothing fails, so ``signoff/pending`` holds no row. The deck ran on 56 of
the die's 276 windows, so a marker elsewhere is not ruled out. The drop
rests on the macros' typical Liberty power and the specification's
estimates (3 mW for a wide bank and 1 mW for a narrow one), and is an
estimate in the same way. Sign-off does not judge current density, and the
kit gives no limit for it. The trial figures of section 2 come from the
drop analysis repeated outside sign-off on the first run's database and
are a guide only.
