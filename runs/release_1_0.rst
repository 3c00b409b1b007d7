.. ---------------------------------------------------------------------------
.. release_1_0.rst : release run of genk_ae 1.0 from a clean checkout
.. ---------------------------------------------------------------------------

=====================================
Release 1.0: clean-checkout sign-off
=====================================

1. Run
======

Commit 7de5d6a was cloned into a new folder, with an empty build folder and
an empty home folder, and the release was built and judged with::

   make signoff SIGNOFF_ARGS="--release -j 8"

It synthesized the RTL, built the floorplan, placement, clock tree with the
scan chains ordered by leaf, routing, GDS and the hand-off views, ran the
whole sign-off under the release bars, then the project's own checks on the
routed DEF and netlist and the checks of the hand-off views. It took 2,703 s
(45 minutes), on 8 threads for sign-off and the router and 4 for the
other layout steps, beside CI and two draws of the layout deck. The routed
DEF is byte for byte that of run hold_by_leaf.

The sign-off command printed these lines among others, with the notes that
section 4 takes up:

::

   PASS  rtl          7 of 7 items passed, 703 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
           note: not a full proof: 775 of 27520 compare points rest on 20000 random cycles (u_corr.g_col[0].u_col.sum_q[0], u_corr.g_col[0].u_col.sum_q[10], u_corr.g_col[0].u_col.sum_q[11] and 772 more)
   PASS  power        4 of 4 items passed, 818 s
           note: activity comes from a run without cell delays, so glitch power is left out
   PASS  mutants      2 of 2 items passed, 1665 s
           note: all: set aside by rule, without proof, and redrawn: 14. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
   PASS  faults       7 of 7 items passed, 184 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS genk_ae: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The project's own checks and the checks of the views ended as follows:

::

   own checks on build/flow/genk_ae/results/asap7/genk_ae/base/6_final.def: 5 passed, 0 failed
   111 passed, 0 failed

The not-applicable checks are those with nothing to judge: nothing is
frozen, the kit has no antenna rules, no committed view is compared with a
rebuilt one, and the block has no hardened partitions. The pending list is
empty.

2. Figures
==========

The figures of each check are given in the following table. The record
check compared the run's main figures with runs/signoff.csv and found all
18 within 2%.

===========  ===========================================================================
Check        Figure
===========  ===========================================================================
lock         the limits equal the locked copy, with the outline goal
design       design.json true of the sources, 14 items
bench        11 runs bit-exact; analysis 1,024, round 8,192, latency 777 cycles
coverage     98.8% of lines, 97.2% of branches
mutants      30 of 30 and 20 of 20 caught, with mutant 14 set aside unproved and
             redrawn
gatesim      the bench passes on the synthesized and final netlists, 22 items
size         35,470 mapped logic cells of 35,488, within 1.5 times the plan
equiv        final netlist proved equal to the synthesized one, scan_en at 0
rtl          final netlist against the RTL with scan_en at 0, 26,745 of 27,520
             points proved and 775 only simulated (64 random runs of 20,000
             cycles, no difference)
structure    no latch, loop or undriven net beyond those listed
crossings    86 crossings, each with its listed scheme and structure
placement    40,812 placed cells, legal, with taps
macros       9 macros inside the die, on the grid, views agree
grid         every supply pin on its net, each net in one piece
routing      no open, short or rule break; 412,970 um of wire
power        63.10 mW at TT on the workload, 45.02 mW of it in the SRAMs, glitch
             power left out
ir           VDD 1.47%, VSS 1.49% (limit 2%)
drc          none beyond the stock classes (44,484 markers in 14 rules) in
             56 of 276 windows; the GDS equals the database
lvs          every pin and port on its net
slack        setup +42.5 ps (func, SS), hold +8.5 ps (FF), shift setup +574 ps
clocks       propagated trees, 24.6 ps of skew, 28.6 ps of slew at the registers
electrical   slew, capacitance and fanout within their limits
sdc          periods, uncertainty, derates and budgets as specified
constrained  no unconstrained endpoint, 19 items
exceptions   14 exceptions over 344 endpoints, each with its reason
goals        die 26,075 um2 (at most 26,075) and the other goals
faults       7 of 7 planted faults caught, the synchroniser one at release only
record       18 of 18 figures within 2% of runs/signoff.csv
===========  ===========================================================================

3. Hand-off views
=================

``make signoff`` wrote the views from the released layout into
build/flow/genk_ae/handoff/ and scripts/check_views.py checked them. The
items that it checked are the following.

- Files: GDS, LEF, Liberty and mean clock arrival at SS, TT and FF, netlist
  and both SDC files present and not empty.
- LEF: size 227.232 x 114.750 um equal to the die; all 1,090 port bits as pins
  with the RTL's direction, 33 scan pins among them; every pin on the edge and
  layer of the pin script and in its order (388 west and 388 east on M6, 189
  south and 125 north on M5); obstructions over the whole die on M1 to M7 (and
  on M8 and M9, noted); VDD and VSS as 11 M9 straps each, 1.6 um wide.
- Netlist: flat top ``genk_ae`` with the RTL's 31 ports and the scan ports,
  only kit cells and the nine SRAMs (4 fakeram_256x128, 5 fakeram7_256x32),
  and its 40,821 instances all in the DEF with the same cells.
- Liberty at SS, TT and FF: each parses, with every port bit, its direction
  and bus width; arcs relate to the constraints' clocks; every input and
  output meets its budget from the mean arrival at SS (setup) and FF (hold),
  the tightest being ``scan_in[8]`` (692 of 876 ps) and ``pt_in_data[353]``
  (112.7 ps of hold against 128.1 ps); clock to output at FF below SS on all
  461 outputs; each view's log read only its own corner's libraries.
- SPEF: design ``genk_ae``, its nets against the netlist's, every port in
  its port list; one file serves all corners, since the kit has one set of
  extraction rules.
- SDC: both modes present and equal to the constraints.
- GDS: top cell ``genk_ae`` with the die's size and the two SRAM cells as
  empty black boxes, placed 4 and 5 times.

4. Not run or not proved
========================

The deck's other 220 windows were not checked in this run; five draws on
the same layout saw 143 of the 276 (drc_draws.rst). Current density is not
judged, since the kit gives no limit. Every SRAM figure rests on
typical-only views.

The rtl check is not a full proof of the final netlist against the RTL. It
held ``scan_en`` at 0, left out the 16 ``scan_out`` bits, and proved 26,745
of the 27,520 compare points: the other 445 outputs, all 771 SRAM inputs,
the clocks and resets of all 8,768 registers, and the next states of 7,993
of them. The prover left the next states of the other 775 registers
undecided. These are loaded from wide adder trees and multipliers, and the
check's points file lists them.

The undecided registers are given by unit in the following table.

=========================================  =====
Registers                                  Bits
=========================================  =====
Correlator column sums (31 x 14)             434
Error generator, quarter terms                84
Metric, products and beat sum                 95
Timing correlator, products and beat sum     162
Total                                        775
=========================================  =====

Those 775 were compared only by simulation, in 64 random runs of 20,000
cycles from reset, which showed no difference. The note names the first
three correlator column bits, but the set is wider than the columns. The
equiv check, on the same terms, proved the final netlist equal to the
synthesized one at every point.

The mutants check set aside mutant 14 of the draw over all modules, which
its list gives as ``rtl/ae_sram_wide.sv:14: g_bank[1].u_decision_bank.ce
stuck at 1 at pin ce_in of g_bank[1].u_sample_bank.u_macro``. Its change was
shown to reach no output only under sign-off's assumptions that each SRAM
behaves as a kit RAM and that scan stays off. It was not proved without
them, so the rule set it aside and drew another. The draw then counted 30
mutants, all caught, beside 3 proved equivalent. The control draw counted
20, all caught, beside 1 proved equivalent. The note's "14" is the mutant's
number, not a count.

The power check took its switching activity from a simulation of the final
netlist on the workload without cell delays, so the 63.10 mW holds no glitch
power. The glitch share was not estimated.

5. Earlier release run
======================

Commit fb41851 had been released the same way before: SIGNOFF PASS with 30
checks, own checks 5 of 5 and the views check 111 items, in 40 minutes.
Its port buffers were then found to be delay cells, 953 of the 1,025 sized
down to HB1xp67 by placement and repair, so its outputs would have driven
the chip's wires from a weak cell. That release was withdrawn, and commit
7de5d6a keeps the output port buffers at BUFx2 (hold_by_leaf.rst, runs 10
and 11).

