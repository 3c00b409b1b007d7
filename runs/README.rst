=====================
Genk-AE layout runs
=====================

1. Runs
=======

Each run below went from the RTL through synthesis, floorplan, scan swap,
slice placement, global placement with scan stitching, repair and detailed
placement, and the last three on through the clock tree, routing and the GDS.
Timing is at the slow corner (SS, 0.63 V, 100 C) in the functional mode,
with scan flops, clock gates, 5% derates (10% on the SRAMs) and the setup
and hold uncertainty. Up to placement the clocks are ideal. Figures that
rest on the SRAM models' typical-only timing are estimates.

The runs are listed in the following table. Overflow is that of global
placement (target 0.10) and, after the slash, the global router's count of
gcell edges over their adjusted capacity; no edge was over its raw
capacity. Area is the placed design area with the macros; cells are the
placed logic cells without taps.

=========================  ==========  =======  =======  =======  ===========  =====  ========  ======
Run                        Stage       WNS ps   TNS ps   Hold ps  Overflow     DRC    Area um2  Cells
=========================  ==========  =======  =======  =======  ===========  =====  ========  ======
first_synthesis            synthesis   +1 (a)   0        n/a      n/a          n/a    12,147    30,795
outline_54, before (b)     placement   +11.1    0        -14.8    0.100 / 16   n/a    13,158    32,979
outline_54, after          placement   -1.5     -1.5     -14.8    0.100 / 9    n/a    13,173    33,014
scan_flop_sizing           placement   +40.8    0        -14.8    0.100 / 7    n/a    13,177    32,926
lags_31                    placement   +4.6     0        -14.6    0.100 / 14   n/a    14,038    37,796
clock_tree_route, first    clock tree  +31.9    0        +7.9     n/a          n/a    n/a       n/a
clock_tree_route           GDS         +55.0    0 (c)    +5.3     0.100 / 10   2 (d)  14,881    46,347
grid_fix                   GDS         +36.0    0        +5.5     0.099 / 15   0 (e)  14,805    45,264
clean_signoff              GDS         +36.0    0        +5.5     0.099 / 15   0 (e)  14,805    45,264
hold_by_leaf, run 8 (f)    GDS         +45.9    0        +4.9     n/a          0 (e)  n/a       n/a
hold_by_leaf, run 9 (g)    GDS         +45.4    0        +6.9     0.099 / 15   0 (e)  14,361    40,509
hold_by_leaf               GDS         +42.5    0        +8.5     0.099 / 10   0 (e)  14,425    40,812
release_1_0                GDS         +42.5    0        +8.5     0.099 / 10   0 (e)  14,425    40,812
eco_saturated (h)          ECO, GDS    +42.6    0        +8.4     n/a          0 (e)  14,434    40,892
grade_first (i)            placement   +18.5    0        n/a      0.100 / 4    n/a    n/a       n/a
grade_first (i)            GDS         +34.5    0        +8.2     0.100 / 2    0 (e)  14,505    42,336
grade_record (i)           GDS         +34.5    0        +8.2     0.100 / 2    0 (e)  14,505    42,336
release_1_2 (i)            GDS         +34.5    0        +8.2     0.100 / 2    0 (e)  14,505    42,336
spare_1 (j)                GDS         +34.8    0        +4.9     0.100        0 (e)  n/a       42,093
spare_2 (j)                global      +21.4    0        +15.0    0.100 / 2    n/a    n/a       n/a
                           route
spare_3 (j)                global      +21.5    0        +15.0    0.100 / 4    n/a    n/a       n/a
                           route
spare_4 (j)                GDS         +36.7    0        +6.6     0.100 / 4    0 (e)  14,604    42,674
spare_record (j)           GDS         +36.7    0        +6.6     0.100 / 4    0 (e)  14,604    42,674
release_1_3 (j)            GDS         +36.7    0        +6.6     0.100 / 4    0 (e)  14,604    42,674
pause_1 (k)                ECO, GDS    -126.2   -882.8   +9.6     n/a          0 (l)  14,604    42,674
pause_2 (k)                ECO, GDS    +36.7    0        +7.5     n/a          0 (e)  14,604    42,674
pause_record (k)           ECO, GDS    +36.7    0        +7.5     n/a          0 (e)  14,604    42,674
release_1_4 (k)            ECO, GDS    +36.7    0        +7.5     n/a          0 (e)  14,604    42,674
power_1 (m)                GDS         +40.9    0        +3.3     n/a          n/a    n/a       n/a
power_2 (m)                GDS         +31.2    0        +0.9     0.100 / 5    0 (n)  14,635    43,591
power_3 (m)                GDS         +35.9    0        +5.8     0.100 / 9    0 (n)  14,639    43,505
power_4 (m)                GDS         +29.7    0        +1.2     0.100 / 5    0 (n)  14,621    43,482
power_5 (m)                GDS         +34.2    0        +5.2     0.100 / 6    0 (n)  14,679    43,989
power_6 (m)                GDS         +28.2    0        +4.9     0.100 / 3    0 (n)  14,612    43,389
power_7 (m)                GDS         +26.4    0        +1.0     0.100 / 4    0 (n)  14,642    44,355
power_8 (m)                GDS         +29.5    0        +4.9     0.100 / 13   0 (n)  14,702    43,579
power_9 (m)                GDS         +37.9    0        +6.4     0.100 / 3    0 (n)  14,623    43,456
power_10 (m)               GDS         +28.6    0        +4.6     0.099 / 7    0 (n)  14,663    44,223
power_11 (m)               GDS         +38.3    0        +7.0     0.099 / 4    0 (n)  14,607    43,189
power_12 (m)               GDS         +40.7    0        +10.9    0.099 / 7    0 (n)  14,549    43,058
power_record (m)           GDS         +40.7    0        +10.9    0.099 / 7    0 (e)  14,549    43,058
release_1_5 (m)            GDS         +40.7    0        +10.9    0.099 / 7    0 (e)  14,549    43,058
compact_1 (o)              GDS         +34.2    0        +10.8    0.100 / 7    0 (n)  n/a       43,922
compact_2 (o)              GDS         +33.8    0        +6.0     0.100 / 12   0 (n)  14,548    43,158
compact_3 (o)              GDS (f)     +21.9    0        +15.0    0.100 / 6    0 (n)  n/a       n/a
compact_4 (o)              GDS         +28.6    0        -2.6     0.100 / 5    0 (n)  14,535    43,032
compact_5 (o)              GDS         +30.5    0        +3.0     0.100 / 8    0 (n)  14,547    42,977
compact_6 (o)              GDS (f)     +19.9    0        +22.0    0.100 / 8    0 (n)  n/a       n/a
compact_7 (o)              GDS (f)     +20.1    0        +15.0    0.100 / 9    0 (n)  n/a       n/a
compact_8 (o)              GDS (f)     +20.4    0        +15.0    0.100 / 8    0 (n)  n/a       n/a
compact_9 (o)              GDS (f)     +21.1    0        +15.0    0.100 / 11   0 (n)  n/a       n/a
compact_10 (o)             GDS (f)     +21.1    0        +15.0    0.100 / 10   0 (n)  n/a       n/a
compact_11 (o)             GDS         +37.2    0        +12.7    0.100 / 5    0 (n)  14,589    43,534
compact_12 (o)             GDS (f)     +22.4    0        +15.0    0.100 / 5    0 (n)  n/a       n/a
compact_13 (o)             GDS         +31.6    0        +9.5     0.100 / 4    0 (n)  14,624    43,641
compact_14 (o)             GDS         +33.0    0        +12.3    0.100 / 3    0 (n)  14,532    43,498
compact_record (o)         GDS         +33.0    0        +12.3    0.100 / 3    0 (e)  14,532    43,498
release_1_6 (o)            GDS         +33.0    0        +12.3    0.100 / 3    0 (e)  14,532    43,498
=========================  ==========  =======  =======  =======  ===========  =====  ========  ======

(a) The synthesis estimate of the layout, not a timing of placed cells.
(b) An earlier state of the RTL (30,747 cells synthesized).
(c) Functional mode. The shift mode misses by 2.69 ns in all on the two raw
    reset inputs, a fault of its constraints (``signoff_full.rst``).
(d) Sign-off's router check; the router itself ended with none. The DRC
    deck's markers, all in the power grid, are listed in ``signoff_full.rst``.
(e) Sign-off's router check, and no deck marker beyond those of stock
    blocks (``grid_fix.rst``).
(f) Hold repaired to 10 ps; the closure layout below repairs to 12 ps. The
    experiments before run 8 were taken to the GDS with the flow's own
    figures only, which ``hold_by_leaf.rst`` lists with their hold cells.
(g) Its port buffers had been sized down to delay cells; it passed a whole
    sign-off and a release run of commit fb41851 before that was seen, and
    the closure layout below replaces it.
(h) Release 1.1: the saturation-flag ECO on the routed layout of
    release_1_0, signed off with its own configuration.
(i) Release 1.2, the 112G grade: release 1.1's sources laid out anew at
    857 ps (the WNS and hold columns are at that period), signed off with
    its own configuration; grade_record is the sign-off of the same layout
    that wrote its record, and release_1_2 the clean-checkout release run
    that repeated it. The placement row's overflow after the slash is that
    of the global routes of the placed block.
(j) Release 1.3, the spare-cell base: the grade with 63 groups of spare
    cells, signed off with its own configuration (runs/spare_base.rst);
    spare_record is the sign-off of run spare_4's layout that wrote its
    record, and release_1_3 the clean-checkout release run that repeated
    it. The global-route rows are the flow's own figures, with hold at FF.
(k) Release 1.4, the metal-only change on the routed base of run spare_4
    (runs/pause.rst): no cell added, removed, resized or moved, so area and
    cells are the base's. pause_1 is the flow's own timing (flow
    parasitics, not signed off), pause_2's figures are those of its sign-off
    run pause_record, which wrote its record, and release_1_4 the
    clean-checkout release run that repeated it.
(l) The router's own check of the rerouted nets; the layout was not
    signed off.
(m) Release 1.5, release 1.4's function laid out again for less power
    (runs/power.rst): each run a whole layout in a folder of its own
    (power_2 to power_10 in build/power_e2 to build/power_e10, power_11 in
    build/power_s45, power_12 in build/power_s55), signed off for power,
    slack and electrical rules only (power_1 also for the static drop and
    the clocks). Slacks are sign-off's worst at any corner. power_1's folder, build/power, now holds the release's layout,
    so only its figures in runs/power.rst are left. The electrical check
    failed in runs power_1, power_6 and power_9 on the slew of ``scan_en``
    pins in the reader. power_record is the whole sign-off of run
    power_12's layout, which ``make power-final`` rebuilds, and wrote its
    record.
(n) The detailed router's own count; sign-off's router and deck checks did
    not run on these layouts.
(o) Release 1.6, release 1.5 in the compact slot (runs/compact.rst): each
    run a whole layout in a folder of its own, signed off for power, slack
    and electrical rules only where WNS and hold are given as sign-off's
    (GDS); the runs marked (f) were not signed off, and their WNS and hold
    are the flow's own after global routing, with hold at the flow's aim.
    After the slash is the count of congested gcells in the global
    router's report after its repair, none short of tracks (as in
    runs/compact.rst). The folders of runs compact_3, compact_6 to
    compact_10 and compact_12 were removed once their figures had been
    read, so their area and cells are not given; compact_1's folder now holds compact_14, and its cells
    are sign-off's count. compact_record is the whole sign-off of run
    compact_14's layout, which ``make compact-final`` rebuilds, and wrote
    its record, and release_1_6 the clean-checkout release run that
    repeated it.

The first three runs have 24 lag columns and the others 31, the RTL's
present value.

Hold is repaired after the clock tree, so the placement figures show the
shortest paths under ideal clocks only. From the clock tree on, the clocks
are propagated and hold is that of the fast corner (FF, 0.77 V, 25 C). The
tree step's slacks are the flow's own on estimated wires, and the routed
block's are sign-off's on extracted parasitics.

2. Records
==========

- ``first_synthesis.rst``: the first synthesis of the RTL, cells by unit,
  and the outline that it fixes.
- ``outline_54.rst``: utilization at the floorplan brought from 54.6% to
  54.0%.
- ``scan_flop_sizing.rst``: repairs may size the scan flops.
- ``lags_31.rst``: 31 lag columns, the outline that they need, and the
  placed timing by unit.
- ``clock_tree_route.rst``: the clock tree with the SRAM clock branch, its
  first run's late macros, global and detailed routing and the GDS.
- ``signoff_full.rst``: the first whole sign-off run, its failing items and
  their causes, and the figures for the design review's findings.
- ``grid_fix.rst``: the power grid's static drop and via rules and the gap
  between the stacked decision banks, and the whole sign-off run that
  passed after them.
- ``clean_signoff.rst``: ``make signoff`` from a clean checkout, which
  rebuilt the same layout and passed every check.
- ``hold_by_leaf.rst``: hold repair at its cause, with the scan chains
  ordered by clock leaf, the delay cells freed and the SRAM clocks aimed
  from their own drivers; the closure layout and its sign-off run.
- ``drc_draws.rst``: further draws of the layout deck's windows on the
  closure layout and on the grade's layout.
- ``ci_bare.rst``: CI from a fresh clone in a bare environment, with the
  packages that it installs.
- ``release_1_0.rst``: ``make signoff`` under the release bars from a clean
  checkout of commit 7de5d6a, with each check's figure, what sign-off left
  unproved, and the checks of the hand-off views.
- ``eco_saturated.rst``: the release 1.1 ECO on the routed release 1.0
  database, with cells and nets added, moved and rerouted, timing before and
  after, and the paths through the new logic.
- ``release_1_1.rst``: ``make signoff`` under the release bars from a clean
  checkout of commit f787b24, which built release 1.0 and the ECO and signed
  off both, with each check's figure, what sign-off left unproved, the views
  checks and the earlier attempts.
- ``release_1_2.rst``: ``make signoff`` under the release bars from a clean
  checkout of commit aeab3b3, which built releases 1.0 and 1.1 and the grade,
  compared the 1.0 and 1.1 DEFs with the release 1.1 record and signed off
  all three, with the checks of this release seen to fail.
- ``ci_grade.rst``: CI with the grade's checks beside release 1.0's flow,
  from a fresh clone in a bare environment.
- ``grade_first.rst``: the 112G grade's first layout at 857 ps, its flow
  figures by stage, the paths before and after each SLVT swap, its sign-off
  and record (run grade_record), own checks, views and leakage.
- ``release_1_3.rst``: ``make signoff`` under the release bars from a clean
  checkout of commit 4fc85d0, which built releases 1.0, 1.1 and 1.2 and the
  spare-cell base, compared the DEFs of 1.0, 1.1 and 1.2 with their records
  and signed off all four, with the checks of this release seen to fail.
- ``ci_spare.rst``: CI with the spare-cell base's checks in a third shell,
  from a fresh clone in a bare environment.
- ``spare_base.rst``: the four layouts of the spare-cell base and what each
  decided, its flow figures beside the grade's, its clock tree and hold
  plan, its sign-off and record (run spare_record), own checks, spare check
  and views.
- ``pause.rst``: the two layouts of release 1.4's metal-only change, the
  cause and fix of the first one's setup miss, the paths through the change
  beside the base's, its sign-off and record (run pause_record), own
  checks, and the deck's windows over the change.
- ``ci_pause.rst``: CI with release 1.4's checks in a fourth shell, from a
  fresh clone in a bare environment.
- ``release_1_4.rst``: ``make signoff`` under the release bars from a clean
  checkout of commit 0a810e3, which built releases 1.0 to 1.3 and the
  change, compared the DEFs of 1.0 to 1.3 with their records and signed off
  all five, with the run before it and the checks of this release seen to
  fail.
- ``power.rst``: release 1.4's power split by kind, unit, register group
  and tree level (``power_triage_1_4.txt``), the twelve layouts of release
  1.5 with what each measure saved and did to timing, the measures tried and
  not kept, and the settings that the release takes; the same split of run
  power_record is ``power_triage_1_5.txt``.
- ``ci_power.rst``: CI with release 1.5's checks in two more shells, from a
  fresh clone in a bare environment, with each shell's time and the run
  before it whose shells raced on the copies of the sources.
- ``release_1_5.rst``: ``make signoff`` under the release bars from a clean
  checkout of commit 7448f14, which built releases 1.0 to 1.5, compared the
  DEFs of 1.0 to 1.4 with their records and signed off all six, with the
  checks of this release seen to fail.
- ``release_1_6.rst``: ``make signoff`` under the release bars from a clean
  checkout of commit effa93e, which built releases 1.0 to 1.6, compared the
  DEFs of 1.0 to 1.5 with their records and signed off all seven.
- ``ci_compact.rst``: CI with release 1.6's checks in one more shell, from
  a fresh clone in a bare environment, with each shell's time.
- ``placement_gate.rst``: the flow through placement with one endpoint left
  unconstrained (runs gate_pt_out and gate_cap_req), before and after the
  placement step's count read both of the timer's forms, the counts on bad
  inputs, and the layouts rebuilt to their sums after the change.
- ``ci_gate.rst``: CI with the placement gate's counts, from a fresh clone
  in a bare environment, with each shell's time.
- ``interface_bounds.rst``: the testbench's throughput and latency figures
  over ``REQ_LEAD``, the lane side's answer time and ``LAGS``, and with one
  or two lanes scheduled, on releases 1.0 and 1.5 (cases from
  ``interface_bounds.py``).
- ``compact.rst``: release 1.5's layout by region, the fourteen layouts of
  release 1.6 with what each decided (the scan enable's tree, the
  pass-through and scan inputs' hold), the release's layout beside release
  1.5's with its density by region, and the checks written for it seen to
  fail; the split of run compact_record's power is ``power_triage_1_6.txt``.
