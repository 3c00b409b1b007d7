.. ---------------------------------------------------------------------------
.. power.rst : runs of release 1.5, the grade's low-power layout
.. ---------------------------------------------------------------------------

==========================================
Runs power_1 to power_12: power recovery
==========================================

1. Start
========

Release 1.4's sign-off (run pause_record, rebuilt from commit 61be0c2) reads
66.40 mW at TT on the workload at 857 ps. scripts/power_triage.py split it
before any change (runs/power_triage_1_4.txt):

==========================  ========
Part                        mW
==========================  ========
Macro clock energy          28.250
Macro other Liberty power   1.211
Macro estimates (added)     17.918
Clock tree                  3.659
Registers                   7.758
Clock gates                 0.178
Combinational               7.430
Standard cells              19.031
==========================  ========

Every macro clock pin toggles every cycle, and the models charge 1.345 pJ on
each edge whatever ``ce_in`` is. On the workload the bank pairs' chip
enables are high on 9.6% of the cycles and the coefficient store's on 3.3%,
against the plan's 25% and about 5%. Of the standard cells, 776
pass-through flops (2.13 mW) and the 160 capture-port data flops (0.40 mW)
are the only large register groups clocked on every cycle. The correlator's
registers run behind their clock gates on 38% of the cycles. The 370 bits
that are clocked every cycle and change on fewer than 10% of them draw
0.55 mW in 254 groups of one to 15 bits. The tree's 645 BUFx12f draw
3.66 mW, 2.11 mW of it in the 429 leaf buffers.

2. Runs
=======

Each run is a whole layout of the release's sources (eco/power/power.mk) with
sign-off's power, slack and electrical checks on it (``--only``). The macro
part is the same in every run, 21.633 mW (2.505 clock energy, 1.210 other
Liberty power, 17.918 estimates). Slacks are sign-off's worst at any corner.
The runs are listed in the following table.

=========  =======================================  =======  =======  ======  =========  =====  ======  ======  ======
Run        Change                                   Power    Cells    Tree    Registers  Gates  Logic   Setup   Hold
                                                    mW       mW       mW      mW         mW     mW      ps      ps
=========  =======================================  =======  =======  ======  =========  =====  ======  ======  ======
pause      release 1.4 (start)                      66.404   19.031   3.659   7.758      0.178  7.430   +36.7   +7.5
power_1    macro clock gates, four-x, as branch     40.444   18.811   3.490   7.935      0.192  7.193   +40.9   +3.3
           drivers
power_2    tree of BUFx4f, BUFx6f and BUFx12f       40.540   18.907   3.577   7.888      0.187  7.255   +31.2   +0.9
power_3    power recovery after the tree's repair   40.378   18.745   3.489   7.884      0.192  7.180   +35.9   +5.8
power_4    flops barred from sizes x2 to x4         40.550   18.917   3.734   7.639      0.190  7.353   +29.7   +1.2
power_5    as power_4, clusters of 32               40.538   18.904   3.587   7.625      0.195  7.498   +34.2   +5.2
power_6    tree of BUFx6f, BUFx12f root             39.990   18.357   3.164   7.918      0.196  7.079   +28.2   +4.9
power_7    as power_6, flops barred as power_4      40.197   18.564   3.363   7.626      0.198  7.376   +26.4   +1.0
power_8    BUFx12f tree, leaf slew aim 55 ps        40.721   19.087   3.671   7.909      0.197  7.312   +29.5   +4.9
power_9    BUFx6f tree, leaf slew aim 55 ps         40.228   18.595   3.088   7.961      0.192  7.354   +37.9   +6.4
power_10   as power_6, capture data gated           40.073   18.438   3.562   7.543      0.194  7.139   +28.6   +4.6
power_11   as power_10, leaf slew aim 45 ps         39.702   18.067   3.126   7.656      0.196  7.090   +38.3   +7.0
power_12   as power_10, leaf slew aim 55 ps         39.460   17.825   2.984   7.524      0.192  7.126   +40.7   +10.9
=========  =======================================  =======  =======  ======  =========  =====  ======  ======  ======

3. Measures
===========

Macro clock gates (power_1). Each wrapper's ``ae_clock_gate`` takes the
registered chip enable and ``scan_en``, and the flow swaps it to ICGx4 and
hangs it on the tree as the macro's branch driver in place of the BUFx4f.
The macros' clock energy falls from 28.25 to 2.51 mW, and the standard cells
lose 0.22 mW, mostly the switching of the nine 25 fF clock pins. Sign-off
read the macro clock pins' slew at 61 ps at SS (limit 227 ps). This run's
electrical check failed on the slew of 15 ``scan_en`` pins in the reader
(0.3287 ns against 0.32 at SS), and so did power_6 (15 pins, 0.3549 ns) and
power_9 (2 pins, 0.3232 ns). The other runs, power_12 among them, passed
it. The flow's repair sees that net's slew on estimated wires and leaves it
just under the limit, so the margin depends on where the layout puts the
reader's scan flops.

Clock tree. The leaf buffers drive about 19 registers each, so a BUFx12f is
larger than its load needs: its internal energy is about twice a BUFx6f's
(1.09 against 0.56 fJ a rise at 23 fF, TT) and its input 2.44 against
1.25 fF. A list of three sizes (power_2) let the builder size by load, but
it built more levels and buffers (835) and the tree drew more. BUFx6f alone
(power_6) saved 0.33 mW of the tree, with about 800 leaves of five to eight
registers, since the builder aims the leaves at the library's 32.6 ps of
slew. An aim of 55 ps (power_12) gives 563 leaves and 642 buffers, of which
464 drive 9 to 32 pins, and 2.98 mW. The same aim with BUFx12f (power_8) built
816 buffers and drew more than the grade's tree. Sign-off's limit on clock
pin slew is 60 ps at TT.

Capture data gate (power_10). The capture unit's 160 data flops load
``cap_data`` on every cycle, though their value is read only behind
``port_valid_q``, and ``cap_valid`` is high on 19% of the workload's
cycles. A clock gate enabled by ``cap_valid`` saves 0.38 mW of registers.
The bench, mutants (30 of 30, 20 of 20), coverage and the cycle-for-cycle
comparison with release 1.4 (1,005,300 cycles) passed with it.

Tried and not kept. Power recovery after the tree's repair (power_3,
``POWER_RECOVER_PERCENT=100``, margin 20 ps) sized 1,100 cells down, but
the repair on the global routes took most of it back (0.07 mW). Barring
the flop sizes x2 to x4 (power_4, power_5, power_7) saved 0.3 mW of
registers, since repair had grown about 900 correlator flops, but the
repairs then sized logic up and the tree grew, so the total rose. Larger
sink clusters (power_5) changed nothing, because the slew aim, not the
cluster size, sets a leaf's load. The 950 SLVT cells draw 0.10 mW, 2.1 uW
of it leakage, so taking them back to LVT was not tried. The seldom-changing
groups of one to 15 bits would each need a gate of about 1 uW, for at most
0.1 to 0.15 mW together, and were left.

Layouts differ by about 0.2 mW in the tree and the logic from any change
upstream (power_6 against power_10), so a measure's saving is read from the
part it acts on. Each configuration repeats exactly at the flow's fixed
thread counts.

4. Result
=========

Release 1.5 takes power_12's settings (eco/power/config.mk), and
``make power-final`` rebuilds power_12's routed DEF byte for byte (SHA-256
ce737ab6df030224). Its sign-off, run power_record, passed with 39.46 mW and
17.83 mW of standard cells, setup +40.7 ps at SS and hold +10.9 ps at FF
(plan, section 16).
