.. ---------------------------------------------------------------------------
.. eco_saturated.rst : the saturation-flag ECO on the release 1.0 layout
.. ---------------------------------------------------------------------------

=========================================
Saturation flags by ECO on release 1.0
=========================================

1. Change and method
====================

Release 1.1 adds ``SATURATED`` (interface specification, section 5.1) as a
functional ECO on the routed release 1.0 database, by the stages of plan
section 12.2. The synthesis of the patched copy keeps ``ae_saturated`` and
``ae_clamp_event`` apart, and their cells are added in front of the D pins of
the read-data bits 7 to 0 and the error register. Every release 1.0 cell
stays where it is. The changed nets were routed in a scratch session with
every other net held as special wiring, and their routes were spliced into
the placed DEF. Run eco_saturated is the ECO stages of ``make`` on commit
b60779d followed by a whole sign-off of signoff/genk_ae_saturated.toml with
``--record``, which wrote the configuration's rows of runs/signoff.csv.

The sign-off command printed these lines among others:

::

   PASS  frozen       7 of 7 items passed, 267 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       2 of 2 items passed, 105 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS genk_ae_saturated: 30 passed; not applicable: antenna, rebuilt, levels, record

The own checks on the ECO's final DEF and netlist (``make eco-own-checks``)
passed 5 of 5, the scan shift check flushing all 16 chains with the ECO's
chain report, and the views check of the ECO's hand-off views (``make
eco-views``) passed 114 items.

After this run, a clean-checkout build of commit cc291d6 placed a few new
cells one site apart from this run, because the location hints were
computed over a Python set, whose order follows the interpreter's hash seed.
Commit 9abb401 computes them over lists in the edits' order. Its placed DEF
is byte for byte that of this run, so the figures below hold for it.

2. Cells and nets
=================

The edits and the layout steps gave the figures in the following table.
The sign-off figures come from its frozen item, which compares the final DEF
with the routed release 1.0 DEF.

=======================================  =======  ===========================================
Figure                                   Value    Source
=======================================  =======  ===========================================
Cells of the two kept modules            65       build/eco/edits/summary.tsv
Of them scan flops (SDFHx1)              9        eight flags, one clamp flop
Inverters for a register's true output   15       where the QN of a register drives no inverter
Cells added                              80       sign-off frozen figure cells_added
Cells moved, removed, resized            0, 0, 0  sign-off frozen figures
Fillers displaced by new cells           104      placement log (59,819 of 59,923 put back)
Largest move from a location hint        5.5 um   ``u_regs.u_saturated.flags_q[5]``
Nets with changed pins                   132      80 new and 52 existing
Nets held special, then released         9        they covered a new cell's pin
Nets routed by the scratch session       171      the 141 above and 30 beside routing faults
Nets rerouted                            166      sign-off frozen figure nets_rerouted
Router DRC, antennas after the splice    0, 0     flow/eco_check.tcl on the final database
=======================================  =======  ===========================================

Sign-off counts 166 rerouted nets against the router's 171. ``make
eco-net-diff`` (scripts/eco_net_diff.py), run on the DEFs of run
release_1_1, which equal this run's figures, compared each of the 171 nets
with the start DEF: 80 are new, 52 have changed pins, 34 held nets came back
with new wiring, and 5 of the 30 nets released in the second round
(``_10712_``, ``_13724_``, ``_13972_``, ``_13973_``, ``_13975_``) came back
with their wiring as before, which sign-off does not count as rerouted. No
net outside the list has other wiring or pins. The script was seen to fail
on a copy of the final DEF with one point of one held net moved. The splice
check found every other net, both
supply nets and every start cell byte-identical to the release 1.0 DEF, at
the route stage and again on the final DEF:

::

   eco_splice: 46125 nets, 2 special nets and the other statements as in
   build/flow/genk_ae/results/asap7/genk_ae/base/6_final.def; 171 nets rerouted

The eight flags joined chain 5 after ``u_apb_bridge.ack_q`` on clock leaf
``clknet_leaf_60_clk`` (17 sinks before, 25 after), and the clamp flop
joined chain 11 after ``u_update.push_addr_q[1]`` on the write gate's leaf
``clknet_leaf_0__09442_``. Every other clock net kept its wiring.

3. Timing before and after
==========================

Sign-off's slack of release 1.0 (run release_1_0) and of the ECO layout (run
eco_saturated) are given in the following table, with extracted parasitics,
5% OCV, 10% on the SRAMs and the uncertainty. Only the functional setup at
TT and FF moved to a new worst path, which runs from ``tap_ready`` to the
flags through the clamp pulse. Every other worst path is the same path as in
release 1.0.

======================  ===========  ===========  ================================
Item                    Release 1.0  ECO          Worst path of the ECO layout
======================  ===========  ===========  ================================
Setup, func, SS         +42.5 ps     +42.6 ps     same as 1.0 (u_metric)
Setup, func, TT         +235.1 ps    +178.5 ps    ``tap_ready`` to ``flags_q[2]``
Setup, func, FF         +285.1 ps    +250.7 ps    ``tap_ready`` to ``flags_q[2]``
Setup, shift, SS        +574.3 ps    +573.5 ps    same as 1.0
Hold, func, SS          +22.4 ps     +21.7 ps     same as 1.0
Hold, func, FF          +8.5 ps      +8.4 ps      same as 1.0
Hold, shift, FF         +8.5 ps      +8.4 ps      same as 1.0
======================  ===========  ===========  ================================

The paths through the outputs of the ECO's cells were timed by the layout
tool at both corners without derates (flow/eco_check.tcl, 20 worst paths a
check) and grouped by ``scripts/timing_triage.py``, as given in the
following table.

==========  ======  =============  ============  =====  ===========
Corner      Check   Start unit     End unit      Paths  Worst slack
==========  ======  =============  ============  =====  ===========
slow        setup   port           u_regs        8      +37.0 ps
slow        setup   u_core_reset   u_regs        7      +117.2 ps
slow        setup   u_apb_bridge   u_regs        2      +323.1 ps
fast        hold    u_regs         u_regs        17     +19.8 ps
fast        hold    u_update       u_update      1      +21.2 ps
==========  ======  =============  ============  =====  ===========

The port paths run from ``tap_ready`` through the tap port's take, the clamp
pulse and the set logic to the eight flags, and take 347 ps from the port to
the D pin at the slow corner. The hold paths are the scan links between the new flops.

4. Other sign-off figures
=========================

The ECO moved the block's other figures as given in the following table.

======================  ===========  ===========
Figure                  Release 1.0  ECO
======================  ===========  ===========
Placed cells            40,812       40,892
Registers               8,768        8,777
Cell area               6,940.6 um2  6,949.5 um2
Wire length             412,970 um   413,497 um
Power at TT, workload   63.10 mW     63.11 mW
Static drop, VDD, VSS   1.47%, 1.49% 1.47%, 1.49%
Clock skew              24.6 ps      24.6 ps
======================  ===========  ===========

The final netlist was proved equal to the patched synthesis at every point
(8,777 registers, 445 outputs, 771 macro inputs). Against the patched RTL,
7,999 registers' next states were proved and 778 (775 in release 1.0) rest
on 64 random runs of 20,000 cycles, which found no difference. The DRC deck
ran on 56 of the 276 windows and found nothing beyond the stock classes.

5. Not run or open
==================

The ECO's timing through ``tap_ready`` rests on the 407 ps input budget of
the tap port, as every release 1.0 path from that port does. Current density
is not judged, since the kit gives no limit. The deck has seen 56 windows of
the ECO layout. The figures through the SRAMs are estimates, as in release
1.0.
