.. ---------------------------------------------------------------------------
.. releases.rst : Genk-AE release notes
.. ---------------------------------------------------------------------------

=====================
Genk-AE Release Notes
=====================

1. Releases
===========

Genk-AE is delivered as one hardened ASAP7 block, ``genk_ae``. No tag marks
any release, so each one is named by its commit. Every release was signed off
by ``make signoff`` under the release bars from a clean checkout of its
commit, with an empty build folder and home folder. The releases are listed
in the following table, newest first.

=======  ========  ===============================================  ============  =======
Release  Commit    Content                                          Release run   Time
=======  ========  ===============================================  ============  =======
1.6      effa93e   Release 1.5 in a slot 10% smaller                release_1_6   107 min
1.5      7448f14   The grade laid out again for less power          release_1_5   95 min
1.4      0a810e3   ``CTRL.pause_clamped``, metal-only on the base   release_1_4   85 min
1.3      4fc85d0   The 112G grade laid out again with spare cells   release_1_3   56 min
1.2      aeab3b3   The 112G speed grade at 857 ps                   release_1_2   60 min
1.1      f787b24   ``SATURATED`` flags, by ECO on the 1.0 layout    release_1_1   40 min
1.0      7de5d6a   The block at 1.107 GHz                           release_1_0   45 min
=======  ========  ===============================================  ============  =======

The figures of all seven releases against the specification's targets are
tabulated, with their notes, in the repository's README, section 1.

2. Release 1.6, the compact slot
================================

2.1 Content
-----------

Release 1.6 is release 1.5, unchanged in function and power design, laid
out again in a slot 10% smaller: a die of 216.54 x 108.27 um (23,445 um2,
against 26,075 um2), at most 23,467 um2 by its own locked goal (plan,
section 17). It is built from release 1.5's sources, and its synthesized
netlist equals release 1.5's file for file. Every pin stands on the same
side, in the same order and on the same layer as in release 1.0, in a new
LEF (Genk-AE Integration Notes, section 15). Releases 1.0 to 1.5 are built
as before, and ``make signoff`` checks that their routed DEFs equal the
recorded ones.

Release 1.6 is commit effa93e.

2.2 Changes
-----------

The release changes no RTL. Its layout settings (compact/config.mk) set the
outline, a strap pitch of 20.85 um, the spare step's pitch of 19.5 um with
keep-clear boxes from its own global routes, the scan enable's own buffer
tree, and a hold aim of 42 ps for the pass-through and scan inputs; its make
stages (compact/compact.mk) set the slice geometry and the release's
utilization band, 2:1 die and strip heights for the checks. The shared
scripts take each setting from a variable whose default keeps the earlier
builds, and the releases' routed DEFs were rebuilt to their recorded sums
after the changes. The release brings or changes the files listed in the
following table.

==============================================  ======================================
File                                            Content
==============================================  ======================================
compact/config.mk, compact/compact.mk,          Layout settings, make stages building
compact/design.json                             in build/compact, design file
flow/slice_place.py, flow/spare_groups.tcl      The memory region by the banks'
                                                names; the slice geometry as options
flow/pdn.tcl                                    ``PDN_STRAP_PITCH``
flow/scan_enable.tcl,                           The scan enable's buffer tree after
flow/scan_enable_report.tcl                     the clock tree, and its slew report
flow/hold_inputs.tcl, flow/scan_stitch.tcl,     Port buffers of chosen inputs beside
flow/cts_post.tcl                               their registers, slower cells to a
                                                hold aim of their own
flow/config.mk                                  ``PDN_STRAP_PITCH``,
                                                ``SCAN_ENABLE_SLEW_MARGIN``,
                                                ``SCAN_ENABLE_MAX_WIRE``,
                                                ``HOLD_INPUT_MARGIN``,
                                                ``HOLD_INPUT_PORTS``
scripts/check_floorplan.py,                     Utilization band, 2:1 die, strips
scripts/check_utilization.py                    south and north of the banks
scripts/check_views.py                          A new LEF's pins against release
                                                1.0's sides, order and layers
scripts/check_spares.py                         Touching boxes taken as apart
scripts/region_density.py                       Density by region
signoff/genk_ae_112g_compact.toml               Sign-off configuration, release 1.5's
                                                faults
signoff/genk_ae_112g_compact.limits.toml        Locked limits: release 1.5's and the
                                                die's goal
==============================================  ======================================

The release is built and checked by ``make compact-synth``,
``compact-same-netlist``, ``compact-floorplan``, ``compact-place``,
``compact-density``, ``compact-cts``, ``compact-grt``, ``compact-final``
(with the scan enable's slew reports), ``compact-equivalence``,
``compact-early``, ``compact-own-checks``, ``compact-spare-check``,
``compact-views``, ``doc/compact_floorplan.png`` and
``doc/compact_layout.png``. ``make compact-handoff`` writes its hand-off
views into build/compact/genk_ae/handoff/. CI runs the release's design
check, flow through placement with its floorplan and spare checks, proof
and early check in a shell of its own, and compares its synthesized netlist
with release 1.5's; its RTL is release 1.5's, whose bench, mutants and
coverage CI already runs.

2.3 Figures
-----------

Fourteen layouts were run (runs/compact.rst). Release 1.6 takes the
settings of the last, run compact_14, and run compact_record signed off that
layout and wrote its record. Its key figures are listed in the following
table.

===================================  ================================  ==============
Figure                               Value                             Run
===================================  ================================  ==============
Die                                  23,445 um2, 216.54 x 108.27 um    compact_record
                                     (release 1.5 26,075 um2)
Utilization at the floorplan         61.04%, spares included           compact_record
Power at TT, workload                39.26 mW (release 1.5 39.46)      compact_record
Standard cells                       17.63 mW (release 1.5 17.83)      compact_record
Setup at SS, TT and FF, func         +33.0, +197.1, +244.1 ps          compact_record
                                     (release 1.5 +40.7 at SS)
Hold at FF                           +12.3 ps (release 1.5 +10.9)      compact_record
Setup at SS, shift                   +546.5 ps (release 1.5 +503.8)    compact_record
Static drop, VDD and VSS             1.36% and 1.47% (release 1.5      compact_record
                                     1.52% and 1.48%)
``scan_en`` slew at SS               185.0 ps routed, 142.0 ps         compact_14
                                     placed (bound 320 ps)
Column band density                  63.1% placed, 65.0% routed        compact_14
                                     (release 1.5 61.1% routed)
SLVT cells                           905 (2.1%) of 43,498 (release     compact_record
                                     1.5 606 of 43,058)
Spare groups                         63 at their sites; every cell     compact_record
                                     within 11.3 um of a group; 19
                                     groups at least for each unit
Wire length                          403,888 um (release 1.5           compact_record
                                     408,249 um)
===================================  ================================  ==============

The standard cells' 0.20 mW less is mostly the pass-through and scan
inputs' port buffers, which now stand beside their registers, so that the
long wire from each pin is charged by the driver outside the block (plan,
section 17.5). From layout to layout the standard cells' power varied by up
to 0.6 mW with the clock tree (runs compact_1 to compact_14).

The following picture shows the placed block by unit.

.. image:: compact_floorplan.png
   :width: 600

2.4 Checks
----------

A clean-checkout ``make signoff`` of commit effa93e under the release bars
(run release_1_6, runs/release_1_6.rst, 107 minutes) built all seven
layouts, found the routed DEFs of releases 1.0 to 1.5 equal to their
recorded sums and release 1.6's equal to run compact_14's (SHA-256
beginning 53d469abd94ee19c), and ended SIGNOFF PASS for all seven
configurations with empty pending lists: release 1.6 passed 30 checks, with
7 of 7 goals, 18 of 18 faults and 19 of 19 record figures.

Before it, run compact_record signed off the release's layout with every
check and ``--record``; only the faults failed, because the project's spare check
read two touching boxes on the layout as overlapping by a rounding error.
With the check corrected, the faults alone ran again (run compact_faults)
and caught 18 of 18. The goals read ``die_area_um2`` 23,445 of at most
23,467, ``power_mw`` 39.26 of at most 48.0 and ``cell_power_mw`` 17.63 of
at most 18.07. The equivalence check proved the final netlist against the
synthesized one, and 27,157 of the 27,604 compare points against the RTL;
the prover left the other 447 next states undecided, as in releases 1.2 to
1.5. Five draws of the deck saw 132 of the compact die's 242 windows and
found nothing beyond a stock block's markers (run compact_record and
runs/drc_draws.rst, section 6).

The project's own checks on the routed layout passed 6 of 6: scan shift
through all 16 chains with the flagging models, the four-state reset check,
utilization (61.04% in the band of 61.05%, 1% either way), SLVT share
(2.1%), slice distance (all 2,698 registers on their sites) and the spare
check (15 of 15 items). The views check passed 119 of 119, with the LEF's
size equal to the die and every one of the 1,090 signal pins on release
1.0's side, in its order and on its layer. The checks written for the
release were each seen to fail on a bad input (runs/compact.rst, section
5). CI from a fresh clone in a bare environment passed 32 of 32 checks in
468 s with the release's shell (run ci_compact, runs/ci_compact.rst).

2.5 Open items
--------------

- The column band stays the densest part of the core (65.0% routed against
  the analysis region's 55.9%): the placer keeps the margins at 34% to 45%
  whatever their size.
- The standard cells' power varies by up to 0.6 mW from layout to layout
  with the clock tree (run compact_2: 18.27 mW, over the goal), so a later
  layout of the release's settings can miss its goal; the released layout
  is 0.44 mW under it.
- The pass-through and scan inputs' hold rests on an aim of 42 ps on
  estimates, which the routed layout reads about 20 to 30 ps lower; the
  worst hold at FF is +12.3 ps.
- The scan enable's step holds its cone's cells ``dont_touch`` from the
  tree on, and no later repair sizes them.
- The SLVT cells rose to 905 (release 1.5: 606).
- Five draws of the deck saw 132 of the layout's 242 windows; the other 110
  are unchecked.
- As for release 1.5: the power leaves out glitches, the SRAM views are
  typical-only, current density is not judged, and the saving on the
  macros rests on the models.

3. Release 1.5, power recovery
==============================

3.1 Content
-----------

Release 1.5 is release 1.4's function, ``pause_clamped`` included,
synthesized and laid out again for less power (plan, section 16). Each SRAM
macro's clock comes through a clock gate enabled by the macro's registered
chip enable, the capture port's data register loads only with
``cap_valid``, and the clock tree is built of smaller buffers with a slower
slew aim at its leaves. Its constraints, floorplan, pins, macro places,
grid and slice scripts are the grade's, its spare groups are the base's 63,
and its LEF equals release 1.0's. It is a new layout, not a metal-only
change. Power at TT on the workload falls from 66.40 to 39.46 mW,
and the standard cells' share from 19.03 to 17.83 mW. Releases 1.0 to 1.4
are built as before, and ``make signoff`` checks that their routed DEFs
equal the recorded ones.

Release 1.5 is commit 7448f14.

3.2 Changes
-----------

The RTL change, applied by make after exactly release 1.4's patches
(release 1.1's, then the pause patches), puts ``ae_clock_gate``
``u_clock_gate`` in front of each SRAM macro's clock pin in
``ae_sram_wide`` and ``ae_sram_narrow``, with the registered chip enable
(``bank_ce_q``, ``ram_ce_q``) as enable and ``scan_en`` as test enable, and
puts the capture unit's 160 data flops ``port_data_q`` behind a clock gate
``u_port_gate`` enabled by ``cap_valid``. ``ce_in`` stays connected, and
``scan_en`` opens every gate in shift.

The flow takes each macro's gate as its branch driver when
``SRAM_CLOCK_GATE_CELL`` is set (ICGx4_ASAP7_75t_L here), sizes it to that
cell, places it at the macro's clock pin and hangs it on the tree net that
brings the macro's pin closest to 70 ps ahead of its earliest driving
register at SS. A one-x gate would give about 325 ps of slew into the
25 fF pin, past the macro's 227 ps tables (review finding L1). The tree is
BUFx6f under a BUFx12f root with the leaves aimed at 55 ps of slew at SS.
Every new setting is a variable whose default is the earlier behaviour, and
the base was rebuilt to its recorded DEF sum after each was added. The
release brings the files listed in the following table.

==============================================  ======================================
File                                            Content
==============================================  ======================================
eco/power/power_rtl.patch                       RTL change on release 1.4's copy
eco/power/models/fakeram_256x128.sv,            SRAM models that flag a clock edge
eco/power/models/fakeram7_256x32.sv,            with ``ce_in`` low in a functional
eco/power/models/scan_mode.sv                   cycle, and the probe that gives them
                                                ``scan_en``
eco/power/port_trace.sv                         Port monitor of the comparison with
                                                release 1.4
eco/power/source.mk, eco/power/power.mk         Make stages, building in build/power
eco/power/config.mk                             Layout settings: the four-x gate, the
                                                tree's cells and its leaf slew aim
eco/power/design.json                           Design file of the release's RTL and
                                                bench
flow/cts_pre.tcl, flow/cts_post.tcl             The gate as each macro's branch
                                                driver, and each macro clock pin's
                                                slew in the branch report
flow/config.mk                                  ``CTS_BUF_LIST``, ``CTS_ROOT_BUF``,
                                                ``CTS_LEAF_SLEW`` and
                                                ``POWER_RECOVER_PERCENT``
scripts/power_triage.py                         Sign-off power by kind, unit,
                                                register group and tree level
tests/faults/power_gate_enable_high.patch,      Gate stuck open, closing late and
tests/faults/power_gate_closes_late.patch,      opening late, and release 1.4's
tests/faults/power_gate_opens_late.patch,       clear-wins fault on this copy
tests/faults/power_saturated_clear_wins.patch
signoff/genk_ae_112g_power.toml                 Sign-off configuration
signoff/genk_ae_112g_power.limits.toml          Locked limits: the grade's, and the
                                                two power goals
==============================================  ======================================

The release is built and checked by ``make power-src``, ``power-bench``,
``power-same``, ``power-synth``, ``power-place``, ``power-cts``,
``power-grt``, ``power-final``, ``power-equivalence``, ``power-early``,
``power-own-checks``, ``power-spare-check``, ``power-views`` and
``doc/power.png``. ``make power-handoff`` writes its hand-off views into
build/power/genk_ae/handoff/. CI runs the release's design check, flow
through placement with the spare check, proof and early check in one shell,
and its bench, mutants, coverage and ``make power-same`` in another.

3.3 Figures
-----------

Twelve layouts were run (runs/power.rst). Release 1.5 takes the settings of
the last, run power_12, and ``make power-final`` rebuilds exactly its
routed DEF (SHA-256 beginning ce737ab6df030224). Run power_record signed
off that layout and wrote its record. Its key figures are listed in the
following table.

===================================  ================================  ============
Figure                               Value                             Run
===================================  ================================  ============
Power at TT, workload                39.46 mW (release 1.4 66.40)      power_record
Standard cells                       17.83 mW (release 1.4 19.03)      power_record
Macros                               21.63 mW, of it 17.92 mW          power_record
                                     constant estimates
Clock tree                           2.98 mW, 642 buffers, 563         power_12
                                     leaves (release 1.4 3.66 mW)
Setup at SS, TT and FF, func         +40.7, +190.8, +235.7 ps          power_record
                                     (release 1.4 +36.7 at SS)
Hold at FF                           +10.9 ps (release 1.4 +7.5)       power_record
Macro clock pin slew                 61.2 to 62.0 ps at SS, 28.9 to    power_12
                                     29.6 ps at FF
Setup at SS, shift                   +503.8 ps (release 1.4 +557.1)    power_record
Static drop, VDD and VSS             1.52% and 1.48% (release 1.4      power_record
                                     1.51% and 1.57%)
SLVT cells                           606 (1.4%) of 43,058 (release     power_record
                                     1.4 329 of 42,674)
Utilization at the floorplan         54.8%, spares included            power_record
Spare groups                         63 at the base's sites; every     power_record
                                     cell within 12.2 um of a group;
                                     14 groups at least for each unit
Wire length                          408,249 um (release 1.4           power_record
                                     421,229 um)
===================================  ================================  ============

The macro figure is the models' estimate. They charge the clock energy on
every edge, so most of the saving on the macros rests on them, and a
compiled SRAM that gates its own internal clock would already save much of
it. The standard cells' figure is therefore given beside the total.

The following picture shows the ten clock gates of the release with the
nets on their clock pins.

.. image:: power.png
   :width: 600

3.4 Checks
----------

Run power_record signed off the release's layout with every check and
``--record``: SIGNOFF PASS genk_ae_112g_power, 29 checks, with 18 of 18
faults caught. The gate stuck open, the gate closing late and the gate
opening late each fail the bench on the models' flag of a clock edge with
``ce_in`` low, and a clear winning against a set fails it on the register
file's assertion. The grade's chain report, a slice register moved, an
SLVT-heavy netlist and the eleven faults of the spare and utilization checks
each fail the project's checks. The goals read ``power_mw`` 39.46 of at most 48.0 and
``cell_power_mw`` 17.83 of at most 18.07. The equivalence check proved the
final netlist against the synthesized one, and 27,156 of the 27,603
compare points against the RTL. The prover left the other 447 next states
undecided, as in releases 1.2 to 1.4, and 64 random runs of 20,000 cycles
found no difference in them. Five draws of the deck saw 145 of the 276
windows and found nothing beyond a stock block's markers (run power_record
and runs/drc_draws.rst, section 5).

The project's own checks on the routed layout passed: scan shift through
all 16 chains, the four-state reset check on the RTL and the netlist,
utilization (54.79% with the spares' 116.7 um2), SLVT share (1.4%), slice
distance (all 2,698 registers on their sites) and the spare check (15 of 15
items). The views check found the LEF equal to release 1.0's (1,092 pins)
and every port budget met.

Release 1.4's bench, unchanged (12 runs), passed on the release's RTL.
``make power-same`` ran each of those runs on release 1.5's RTL and on
release 1.4's and found every output but ``scan_out`` equal cycle for
cycle in all 12 runs, over 1,005,300 cycles (858,203 on ``clk`` and 147,097
on ``pclk``), from the first edge after both resets are first released. It
was seen to fail on a one-cycle shift of ``cap_req`` (12 of 12 runs differ)
and on a missing trace. Mutants were caught 30 of 30 and 20 of 20 (3 and 1
proved equivalent, 1 set aside by sign-off's rule), and coverage is 98.8%
of lines and 97.5% of branches.

3.5 Open items
--------------

- The saving on the macros rests on the models (section 3.3). The bank
  pairs' chip enables are high on 9.6% of the workload's cycles, against
  the plan's 25%, so the saving is larger than planned.
- Layouts differ by about 0.2 mW in the tree and the logic from any change
  upstream (runs power_6 and power_10), so a measure's saving is read from
  the part it acts on.
- Measures tried and not kept: power recovery after the tree's repair, flops
  barred from sizes x2 to x4, a tree of three buffer sizes, and BUFx12f
  with the slower slew aim.
- The seldom-changing register groups of 1 to 15 bits are not gated; each
  would need a gate of about 1 uW, for at most 0.1 to 0.15 mW together.
- The SLVT cells were not taken back to LVT, since the 950 of an earlier
  layout drew only 0.10 mW, 2.1 uW of it leakage. The release has 606.
- The 126 spare flops stay on the ungated ``clk`` (0.18 mW), since the
  spare plan needs them there. The pass-through's 776 flops change with the
  data on every cycle and stay as they are.
- The first layout (run power_1) failed sign-off's electrical check on the
  slew of 15 pins on ``scan_en``'s net in the reader (0.3287 ns against
  0.32 ns at SS). The same miss came back in runs power_6 (15 pins,
  0.3549 ns) and power_9 (2 pins, 0.3232 ns), but not in runs power_10 to
  power_12 or the record. No setting of the release aims at it, so a later
  layout can miss it again.
- As for release 1.4: the power leaves out glitches, the SRAM views are
  typical-only, and current density is not judged.

4. Release 1.4, pausing clamped lanes
=====================================

4.1 Content
-----------

Release 1.4 lets the engine take a lane whose state an update clamped out of
the request schedule by itself, instead of adapting it until software reacts
(plan, section 15). It is made on the routed spare-cell base of release 1.3
by a change of the metal layers alone, the first use of the base's spares:
every cell, filler and decap cell stays with its master, name and place, and
only signal wires and vias on M2 to M7 change, on 67 nets. Its targets are
the grade's, and its LEF equals release 1.0's. Releases 1.0 to 1.3 are built
as before, and ``make signoff`` checks that their routed DEFs equal the
recorded ones (the base's that of runs spare_4 and spare_record).

Release 1.4 is commit 0a810e3.

4.2 Changes
-----------

``CTRL`` bit 1 is ``pause_clamped``. While it is 1, a lane whose
``SATURATED`` bit is set is left out of the request schedule as if its
``SCHEDULE`` bit were 0, and it comes back when software clears its
``SATURATED`` bit or ``pause_clamped``. A request or burst already raised or
open completes, so a paused lane gets at most one more update with
``REQ_LEAD`` at its reset value. ``SCHEDULE`` reads back as written. A core
reset clears the bit and an APB reset alone keeps it. With the bit at 0 the
engine behaves as release 1.3 in every cycle. The Genk-AE Interface
Specification, section 5.2, and the Genk-AE Integration Notes, section 13,
give the details for software and for the chip.

The change maps one register (built as four copies), its next-state logic,
the ``CTRL`` read term and the gate of each lane's schedule bit onto 33
spares of the four groups beside the register file (4 flops and 29 gates).
The capture unit's loads of each ``SCHEDULE`` flop move to the gated net,
and the read-data register's bit 1 input moves behind a new OAI22. The
release brings the files listed in the following table.

==================================  ============================================
File                                Content
==================================  ============================================
eco/pause/pause_rtl.patch           RTL change, on the release 1.1 copy
eco/pause/pause_bench.patch,        Bench with the pause case, and the CTRL
eco/pause/pause_reset_x.patch       read-back of the four-state reset check
eco/pause/pause_table.tsv           Connection table: 115 (instance pin, net)
                                    rows, 29 new nets
eco/pause/source.mk,                Make stages, building in build/pause
eco/pause/pause.mk,
eco/pause/picture.mk
eco/pause/design.json               Design file of the patched RTL and bench
flow/pause_edits.tcl,               Table session, and the worst paths through
flow/pause_paths.tcl                the change
model/genk_ae_pause.py,             Reference model and cases of release 1.4
model/gen_cases_1_4.py
signoff/genk_ae_112g_pause.toml     Sign-off configuration, with the grade's
                                    locked limits and a [frozen] table from
                                    the base's routed DEF
==================================  ============================================

The stage checks the base's routed DEF against run spare_4's SHA-256 sum,
applies the table, routes the touched nets in a scratch session with every
other net held as special wiring, splices their wiring back, and writes the
final database, netlist, DEF, SPEF and GDS. The spare check takes the list
of the spares used (``SPARES_USED``), holds those to their sites, masters
and fixed status and the rest to their ties and open outputs, and gives the
reach and capacity of the spares left.

The change is built and checked by ``make pause-src``, ``pause-cases``,
``pause-bench``, ``pause-same``, ``pause-synth``, ``pause-proof``,
``pause-base``, ``pause-edits``, ``pause-route``, ``pause-final``,
``pause-check``, ``pause-paths``, ``pause-own-checks``,
``pause-spare-check``, ``pause-views`` and ``doc/pause.png``. ``make
pause-handoff`` writes its hand-off views into build/pause/genk_ae/handoff/.

4.3 Figures
-----------

The change closed at its second layout (run pause_2, runs/pause.rst): the
first, with one copy of ``pause_clamped`` driving all eight lanes, missed
setup at SS by 126.2 ps through that copy. Its record in runs/signoff.csv
was written by run pause_record. Its key figures are listed in the
following table.

===================================  ================================  ============
Figure                               Value                             Run
===================================  ================================  ============
Functional setup at SS               +36.7 ps, as the base             pause_record
Worst setup through the spares       +54.0 ps at SS, flow parasitics   pause_2
Hold at FF                           +7.5 ps (base +6.6 ps)            pause_record
Cells added, removed, resized,       0, 0, 0, 0                        pause_record
moved
Nets rerouted                        67, as the table touches          pause_record
New wiring                           849 um on M2 to M7, 806 vias      pause_2
Spares used and left                 33 used, 912 left; every cell     pause_2
                                     within 12.2 um of a group's
                                     unused cells
Power at TT, workload                66.4 mW, as the base              pause_record
===================================  ================================  ============

The following picture shows the change's area with the spares used and the
wiring of the rerouted nets.

.. image:: pause.png
   :width: 600

4.4 Checks
----------

``make signoff`` with ``SIGNOFF_ARGS="--release -j 8"`` from a clean checkout
of commit 0a810e3, with an empty build folder and home folder and a PATH of
the system folders only, built releases 1.0 to 1.3 and the change to GDS,
found the routed DEFs of 1.0 to 1.3 equal to their records and the
change's equal to run pause_2's, and ended SIGNOFF PASS for all five
configurations with empty pending lists, the own checks, the spare checks
and the views checks passing on every layout, in 85 minutes (run
release_1_4, runs/release_1_4.rst). The run before it, of commit eed5b9d,
found 11 of the change's faults unable to run, since ``make signoff`` had
not yet written the list of used spares that they read.

Run pause_record signed off the change with every check and ``--record``:
SIGNOFF PASS genk_ae_112g_pause, 30 checks, with 19 of 19 faults caught.
Among them: the base's DEF with one byte more stops the stage; the
four-state reset check fails on the base's netlist, which reads ``CTRL`` bit
1 as 0 after an APB reset; a used spare moved, resized or left PLACED, a
used list that leaves one out or names a spare that does not exist, and
analysis groups used up each fail the spare check; ``SCHEDULE`` reading the
gated schedule and a clear winning against a set each fail the bench. The
frozen items held every cell, filler and decap cell, the ports, pins, pin
order, outline, clock tree and the layers V7 to M9 to the base's routed
DEF, and the equivalence check proved the final netlist against the
resynthesized patched RTL.

The change's own checks passed 6 of 6 (scan shift through all 16 chains,
four-state reset with ``CTRL`` read after each reset, utilization, SLVT
share, slice distance, and the spare check with the used list, 17 of 17),
and the views check 114 of 114, with the LEF equal to release 1.0's. CI from
a fresh clone passed 20 of 20 checks in 590 s (run ci_pause).

4.5 Open items
--------------

- The bound of one more update for a paused lane holds with ``REQ_LEAD`` at
  its reset value. In a scratch run outside the bench, a lane scheduled
  alone got two more requests with a lead of 1,023 and of 2,047 cycles; the
  interface specification states the bound with that condition, and the
  bench covers the reset value only.
- The signoff mutant draw put no mutant in the new logic; 22 hand edits of
  it were run through the pause case and all were caught, outside sign-off.
- The spare check does not check that a used spare's inputs are driven or
  its output loaded, nor a used spare's orientation.
- The read-data register's old inverter (``_42746_``) stays in place without
  a load.
- As for the base: hold at FF is below the grade's, the SRAM views are
  typical-only, current density is not judged, the analysis takes exactly
  its 1,024-cycle limit, 447 compare points rest on random simulation, and
  the power leaves out glitches.

5. Release 1.3, the spare-cell base
===================================

5.1 Content
-----------

Release 1.3 is the 112G grade laid out again with groups of spare cells
spread over its standard-cell area, so that a later change of control or
read-path logic can be made by metal alone (plan, section 14). Its function,
targets, outline, pins and macro places are the grade's, and its LEF equals
release 1.0's. It is the base for such a change, which is a later release.
Releases 1.0, 1.1 and 1.2 are built as before, and ``make signoff`` checks
that their routed DEFs equal, byte for byte, the recorded ones (1.0 and 1.1
from the release 1.1 record, the grade's that of runs grade_first and
grade_record).

Release 1.3 is commit 4fc85d0.

5.2 Changes
-----------

Each group holds the cells listed in the following table, 1.85 um2 in two
rows.

=====================  =====
Cell                   Count
=====================  =====
INVx1                  2
BUFx2                  2
NAND2x1                2
NOR2x1                 2
XOR2x2                 1
AOI22x1                1
OAI22x1                1
SDFHx1 scan flop       2
Tie cell of each kind  1
=====================  =====

flow/spare_groups.tcl finds the rows, macros, halos, slice registers and
blockages in the database and places 63 groups by region, at most 20 um
apart and clear of the congested spots of the grade's global routes:

- a column on each memory channel's centre line,
- a row along the capture and read strips,
- a grid over the analysis region.

It runs after global placement ahead of the scan stitching, named by the
flow variable ``SPARE_GROUPS_TCL``, which is unset for the earlier releases.
Combinational spares have their inputs on the group's tie cells, their
outputs open and dont_touch. The 126 spare flops are ordinary sinks of the
core clock tree with their data tied low, and are on the scan chains, whose
reports count them.

The base brings the files listed in the following table.

===============================  ==============================================
File                             Content
===============================  ==============================================
spare/config.mk                  Layout settings, with a hold margin of 15 ps
spare/spare.mk                   Make stages, building in build/spare
signoff/genk_ae_112g_spare.toml  Sign-off configuration, with the grade's
                                 locked limits
flow/spare_groups.tcl            Placement of the spare groups
scripts/check_spares.py          Spare check (``make spare-check``)
===============================  ==============================================

The spare check holds the routed layout to the plan: each group at its site
with its cells, ties and open outputs, the spare flops on the tree and the
chains, the reach, and the capacity of every unit. The utilization check
adds the spares' area to the floorplan's figure.

The base is built and checked by ``make spare-synth``, ``spare-place``,
``spare-cts``, ``spare-grt``, ``spare-final``, ``spare-flow-ci``,
``spare-equivalence``, ``spare-early``, ``spare-own-checks``,
``spare-check``, ``spare-views`` and ``doc/spare.png``. ``make
spare-handoff`` writes its hand-off views into
build/spare/genk_ae/handoff/. The views and their timing for the chip are
given in the Genk-AE Integration Notes, section 12.

5.3 Figures
-----------

The base closed at its fourth layout (run spare_4, runs/spare_base.rst). Its
record in runs/signoff.csv was written by run spare_record. Its key figures
are listed in the following table.

===================================  ================================  ============
Figure                               Value                             Run
===================================  ================================  ============
Functional setup at SS               +36.7 ps                          spare_4
Hold at FF                           +6.6 ps                           spare_4
SLVT cells                           329 (0.8%)                        spare_4
Utilization with the spares          54.73%                            spare_4
Distance of a cell to a group        every standard cell within        spare_4
                                     12.2 um
Groups within 40 um of a unit        at least 13 for every unit        spare_4
Power at TT, workload                66.4 mW, against the grade's      spare_4 and
                                     66.2 mW                           grade_record
===================================  ================================  ============

The following picture shows the layout by unit with the spare groups marked.

.. image:: spare.png
   :width: 600

5.4 Checks
----------

``make signoff`` with ``SIGNOFF_ARGS="--release -j 8"`` from a clean checkout
of commit 4fc85d0, with an empty build folder and home folder and a PATH of
the system folders only, built releases 1.0, 1.1 and 1.2 and the base to
GDS and found the routed DEFs of releases 1.0, 1.1 and 1.2 equal to their
recorded sums. It took 56 minutes (run release_1_3, runs/release_1_3.rst) on
15 cores, with 8 threads for sign-off and routing, against 60 minutes for
releases 1.0 to 1.2 alone in run release_1_2 on a slower machine.
Every figure equals those of runs release_1_1, grade_record and
spare_record, and the base's DEF equals that of run spare_4. The results of
the four configurations are listed in the following table. Each ended
SIGNOFF PASS under the release bars with an empty pending list.

==================  ===========================  ======================  =============
Configuration       Sign-off                     Own checks              Views check
==================  ===========================  ======================  =============
Release 1.0         30 checks                    5 of 5                  111 items
Release 1.1         31 checks                    5 of 5                  114 items
Release 1.2         30 checks                    5 of 5                  114 items
Release 1.3, base   30 checks, its record of 18  6 of 6 with the spare   114 items
                    figures compared, its 13     check (15 of 15 items)
                    faults caught
==================  ===========================  ======================  =============

The LEFs of 1.1, 1.2 and the base are equal to release 1.0's.

The following were closed in this release:

- review findings S1 to S4 (doc/design_review.rst),
- the base signed off at 857 ps under the grade's limits,
- its own checks (scan shift through all 16 chains with the spare flops,
  four-state reset, utilization with the spares, SLVT share, slice distance,
  spares) and its hand-off views with the LEF equal to release 1.0's,
- CI with the base's design check, flow through placement with the spare
  check, proof and early check beside the other flows,
- the DRC rows of the table of targets given as the windows seen over each
  release's draws.

5.5 Open items
--------------

The open items of release 1.2 (section 6.5) hold for the base as well. The
base adds these:

- The base's hold at FF is +6.6 ps on a pass-through input, less than the
  grade's +8.2 ps.
- The groups' capacity is counted as whole groups within 40 um of a unit's
  cells, not as a routed change.
- A metal-only change is not yet tried on the base, and the spare check has
  no list yet of spares that such a change takes.
- Five draws of the layout deck saw 145 of the base's 276 windows, with no
  marker beyond a stock block's classes (runs/drc_draws.rst).

6. Release 1.2, the 112G speed grade
====================================

6.1 Content
-----------

Release 1.2 is a faster speed grade of the same block, for 112 Gb/s lanes
(56 GBd over 48). It has the function of release 1.1, bit for bit and cycle
for cycle, laid out again for a core clock of 857 ps in the outline, pins,
macro places, grid and layers of release 1.0, so that its LEF equals release
1.0's in size and pins (plan, section 13). The port budgets are the
specification's, unchanged, and every one-period bound is 857 ps. Releases
1.0 and 1.1 are built as before, and ``make signoff`` checks that their
routed DEFs equal, byte for byte, those of the release 1.1 record.

Release 1.2 is commit aeab3b3.

6.2 Changes
-----------

The changes follow plan section 13.2 item by item. The grade brings the
files listed in the following table, and builds in build/grade.

===============================  ==============================================
File                             Content
===============================  ==============================================
grade/design.json                Design file of the grade
constraints/genk_ae_112g_*.sdc   One SDC a mode, written from one period
                                 variable
grade/config.mk                  Layout settings
grade/grade.mk                   Make stages
signoff/genk_ae_112g.toml        Sign-off configuration, with the locked
                                 limits of the grade
===============================  ==============================================

The grade is synthesized with LVT only. After the clock tree and again on
the global routes, the cells of paths that miss by the swap margin are
swapped to SLVT, which has the same footprints, before any sizing. Every
other repair of the grade is barred from SLVT. The hold plan of release 1.0
(scan order by clock leaf, the SRAM clock aim) was derived again on the
grade's tree. The shared scripts take each grade setting as a variable whose
default is release 1.0's value.

The grade is built and checked by ``make grade-synth``, ``grade-place``,
``grade-cts``, ``grade-grt``, ``grade-final``, ``grade-flow-ci``,
``grade-equivalence``, ``grade-early``, ``grade-own-checks``,
``grade-views``, ``grade-leakage`` and ``doc/grade.png``. ``make
grade-handoff`` writes its hand-off views into build/grade/genk_ae/handoff/,
with Liberty at 857 ps. The views and their timing for the chip are given in
the Genk-AE Integration Notes, section 11.

6.3 Figures
-----------

The grade closed at its first layout (run grade_first,
runs/grade_first.rst). Its record in runs/signoff.csv was written by run
grade_record, a whole sign-off of the same layout that ended SIGNOFF PASS
(29 checks). Its key figures are listed in the following table.

===================================  ================================  ============
Figure                               Value                             Run
===================================  ================================  ============
Functional setup at SS               +34.5 ps                          grade_first
Hold at FF                           +8.2 ps                           grade_first
SLVT cells                           939 (2.2%)                        grade_first
Utilization                          54.3%                             grade_first
Power at TT, workload at 857 ps      66.2 mW, against release 1.1's    grade_record
                                     63.1 mW                           and
                                                                       release_1_1
Leakage at TT, logic                 58.5 uW, of which the 939 SLVT    grade_first
                                     cells 6.3 uW (release 1.1:
                                     53.1 uW, all LVT)
===================================  ================================  ============

The leakage by flavour is reported by ``make grade-leakage``. The following
picture shows the layout by unit with the SLVT cells marked.

.. image:: grade.png
   :width: 600

6.4 Checks
----------

``make signoff`` with ``SIGNOFF_ARGS="--release -j 8"`` from a clean checkout
of commit aeab3b3, with an empty build folder and home folder and a PATH of
the system folders only, built release 1.0, the release 1.1 ECO and the
grade to GDS and found the routed DEFs of releases 1.0 and 1.1 equal to the
sums of the release 1.1 record. It took 60 minutes (run release_1_2,
runs/release_1_2.rst), and every figure equals those of runs release_1_1
and grade_record. The results of the three configurations are listed in the
following table. Each ended SIGNOFF PASS under the release bars with an
empty pending list.

==================  ===========================  ======================  =============
Configuration       Sign-off                     Own checks              Views check
==================  ===========================  ======================  =============
Release 1.0         30 checks                    5 of 5                  111 items
Release 1.1         31 checks                    5 of 5                  114 items
Release 1.2, grade  30 checks, its record of 18  5 of 5                  114 items
                    figures compared
==================  ===========================  ======================  =============

The grade's LEF is equal to release 1.0's in size and all 1,092 pins. Run
grade_record drew the mutant that release 1.0 set aside (section 8.3) as
number 16 and set it aside the same way. Three more of its draw over all
modules and one of its control draw were proved equivalent.

The following were closed in this release:

- review findings G1 to G5 (doc/design_review.rst),
- the grade signed off at 857 ps with the unchanged port budgets,
- its own checks (scan shift on its chain report, four-state reset with
  ``SATURATED`` known, utilization, SLVT share, slice distance) and its
  hand-off views with Liberty at 857 ps and the LEF equal to release 1.0's,
- CI with the grade's design check, flow through placement, proof and early
  check beside release 1.0's flow,
- the leakage report by threshold flavour.

6.5 Open items
--------------

The open items of releases 1.0 and 1.1 (sections 8.4 and 7.5) hold for the
grade as well. The grade adds these:

- Five draws of the layout deck saw 146 of the grade's 276 windows, with no
  marker beyond a stock block's classes (runs/drc_draws.rst).
- ``tap_ready`` to the flags is the worst functional setup path at TT
  (+162.1 ps) and the tightest input of the timing model at SS (745.6 of
  830 ps). The error generator to the metric is the worst at SS.
- Of the final netlist's compare points against the RTL, 447 of 27,547 rest
  on random runs only (778 in release 1.1), in the same arithmetic units as
  before (run grade_record).
- The SLVT swap and the sizing after it change flavours in both directions
  (3,556 cells swapped after the tree, 939 left after routing), so the share
  is the outcome of the repairs and not a planned list of cells.

7. Release 1.1, saturation flags
================================

7.1 Content
-----------

Release 1.1 adds ``SATURATED`` at 0x030 (interface specification, section
5.1). Bit L is set when the update unit writes a state of lane L that its
sum had to clamp, the phase state included, and is cleared by writing a one.
It was built the way a block that has been handed over is changed. The
release 1.0 RTL, testbench and layout scripts are unchanged and still
rebuild and sign off release 1.0.

Release 1.1 is commit f787b24.

7.2 Changes
-----------

The change is a patch in eco/ that make applies to a copy, and a scripted
ECO on the routed release 1.0 database adds 80 cells, moves no cell, and
routes the changed nets around the held wiring of every other net (plan,
section 12, and runs/eco_saturated.rst). The LEF is equal to release 1.0's
in size and all 1,092 pins, so a chip floorplan made for release 1.0 takes
release 1.1 unchanged. The ECO's own goals were set from its first run
(plan, section 12.3). The frozen clock tree lists the nine new flops as its
only new sinks.

The ECO is signed off with signoff/genk_ae_saturated.toml. It is built and
checked by ``make eco-src``, ``eco-cases``, ``eco-synth``, ``eco-edits``,
``eco-place``, ``eco-route``, ``eco-final``, ``eco-check``,
``eco-own-checks``, ``eco-views`` and ``doc/eco.png``. ``make eco-handoff``
writes its hand-off views into build/flow/genk_ae/handoff_eco/, and the
Genk-AE Integration Notes, section 2, list them.

7.3 Figures
-----------

The key figures of release 1.1 are listed in the following table. The
sign-off figures are those of run release_1_1 and equal run eco_saturated's.

===================================  ================================  ============
Figure                               Value                             Run
===================================  ================================  ============
Core clock                           903 ps                            release_1_1
Setup, func and shift                +0.043 ns (func, SS)              release_1_1
Hold, func and shift                 +0.008 ns (FF)                    release_1_1
Static IR drop                       VDD 1.47%, VSS 1.49%              release_1_1
Placed cells                         40,892                            release_1_1
ECO cells added                      80                                release_1_1
ECO cells moved or removed           0 and 0                           release_1_1
ECO nets rerouted                    166                               release_1_1
Power at TT, workload                63.1 mW (SRAMs 45.0)              release_1_1
===================================  ================================  ============

The following picture shows the new cells on the layout.

.. image:: eco.png
   :width: 600

7.4 Checks
----------

``make signoff`` with ``SIGNOFF_ARGS="--release -j 8"`` from a clean checkout
of commit f787b24, with an empty build folder and home folder and a PATH of
the system folders only, built the release 1.0 layout and the ECO to GDS
and ended SIGNOFF PASS under the release bars for both configurations with
empty pending lists. It took 40 minutes (run release_1_1,
runs/release_1_1.rst), and every figure equals those of runs release_1_0 and
eco_saturated. The results are listed in the following table.

==================  ===========================  ======================  =============
Configuration       Sign-off                     Own checks              Views check
==================  ===========================  ======================  =============
Release 1.0         30 checks                    5 of 5                  111 of 111
Release 1.1, ECO    31 checks (frozen start and  5 of 5                  114 of 114
                    ECO goals included)
==================  ===========================  ======================  =============

The release bars do not take ``--record``, so the ECO's record in
runs/signoff.csv was written by run eco_saturated (runs/eco_saturated.rst),
against which the release run checked 18 of 18 figures.

The release 1.1 run drew the mutant that release 1.0 set aside (section
7.3) as number 16 and set it aside the same way. Three more of its draw over
all modules and one of its control draw were proved equivalent. Against the
RTL, the same held as in release 1.0 for 778 of 27,547 compare points, all
in the same four units (434 correlator column sums, 85 in the error
generator, 97 in the metric, 162 in the timing correlator). Every register
of the change was proved.

The following were closed in this release:

- the flags in the specification, the reference model, the RTL and the bench
  (a run of its own, and checks in every other run and in the four-state
  reset run),
- the ECO stages with the placement of every start cell, the clock tree, the
  pins and the outline frozen (review findings E1 to E5),
- the flag set when the tap port takes the clamped state's word, so that the
  window at the ports holds under back-pressure (E6),
- the ECO's own chain report for the scan shift check,
- both configurations signed off by ``make signoff``,
- the release 1.0 notes that section 8 gives.

7.5 Open items
--------------

The open items of release 1.0 (section 8.4) hold for release 1.1 as well.
The ECO makes ``tap_ready`` to the flags the worst functional setup path at
TT and FF (+178.5 and +250.7 ps) and the tightest input of the timing model
at SS (797 of 876 ps), and the deck has seen 56 windows of the ECO layout.

8. Release 1.0
==============

8.1 Content
-----------

Release 1.0 is the block hardened flat on ASAP7 at 1.107 GHz with 31
correlator columns and nine SRAM macros. Its layout is that of run
hold_by_leaf (runs/hold_by_leaf.rst). ``make handoff`` writes its hand-off
views into build/flow/genk_ae/handoff/, and the Genk-AE Integration Notes
give the rules for placing it in the chip. The following picture shows the
routed block.

.. image:: layout.png
   :width: 600

Release 1.0 is commit 7de5d6a.

8.2 Figures
-----------

The key figures of release 1.0 are listed in the following table.

===================================  ================================  ============
Figure                               Value                             Run
===================================  ================================  ============
Core clock                           903 ps                            release_1_0
Setup, func and shift                +0.043 ns (func, SS)              release_1_0
Hold, func and shift                 +0.008 ns (FF)                    release_1_0
Static IR drop                       VDD 1.47%, VSS 1.49%              release_1_0
Placed cells                         40,812                            release_1_0
Utilization at the floorplan         54.1%                             release_1_0
Power at TT, workload                63.1 mW (SRAMs 45.0)              release_1_0
===================================  ================================  ============

8.3 Checks
----------

``make signoff`` with ``SIGNOFF_ARGS="--release -j 8"`` from a clean checkout
of commit 7de5d6a, with an empty build folder and home folder, rebuilt the
block to GDS and the hand-off views and ended SIGNOFF PASS under the
release bars with an empty pending list, and the project's own checks and
the checks of the hand-off views passed (run release_1_0,
runs/release_1_0.rst, 45 minutes). The release run repeated the layout of
run hold_by_leaf to the digit.

In run release_1_0, one mutant of the draw over all modules (number 14, the
enable ``ce`` of a wide SRAM bank held at 1) was set aside by sign-off's
rule and replaced by a new draw without a proof that it is equivalent. The
rule covers mutants that change only an SRAM's idle pins, unused reads or
word order, or the scan mode. Three more of that draw and one of the control
draw were proved equivalent and also replaced.

Both comparisons of the final netlist held ``scan_en`` at 0 and left out the
16 ``scan_out`` bits, which the scan shift check covers. The final netlist
was proved equal to the synthesized one at every other point. Against the
RTL, 26,745 of the 27,520 compare points were proved. The other 775 are next
states of registers loaded from wide adder trees and multipliers (434 bits
of correlator column sums, the rest in the error generator, the metric and
the timing correlator). The prover left them undecided, and they were
checked only by 64 random runs of 20,000 cycles, which found no difference.

The following were closed in this release:

- the outline fixed at RTL freeze as a locked goal,
- hold repair at its cause, with the scan chains ordered by clock leaf after
  the tree, the kit's delay cells freed and the SRAM clocks aimed from their
  own drivers (hold cells from 6,619 to 2,188), with the output ports driven
  by BUFx2,
- the faults special to the block in the sign-off configuration,
- further draws of the layout deck,
- the pass-through valids judged in the four-state reset run,
- CI that installs what it uses,
- the timing triage script,
- the floorplan picture,
- the checked hand-off views and the integration notes.

8.4 Open items
--------------

The following items are open:

- The SRAM views are typical-only, so every figure through the SRAMs is an
  estimate.
- The deck has seen 143 of the die's 276 windows (runs/drc_draws.rst).
- Current density is not judged, since the kit gives no limit.
- The burst analysis takes exactly its limit of 1,024 cycles.
- Part of the arithmetic was compared with the RTL by random simulation
  only, and the power leaves out glitches (notes (b) and (c) of the table of
  targets).
