.. ---------------------------------------------------------------------------
.. own_checks.rst : own sign-off checks on the placed design
.. ---------------------------------------------------------------------------

========================================
Own sign-off checks on the placed design
========================================

1. Checks
=========

The sign-off command does not trace scan chains, simulate resets in four
states, or measure the utilization at the floorplan, the SLVT share and the
slice-placement distance. The project's own checks cover these. They are
make targets of ``scripts/checks.mk``, which takes the database under check as
make variables. ``CHECK_DEF`` and ``CHECK_NETLIST`` default to the placed
design (``placed.def``, ``placed.v``) and are set to ``6_final.def`` and
``6_final.v`` for the routed one. ``own-checks`` runs all five and fails when
any of them fails::

   make -f scripts/checks.mk own-checks
   make -f scripts/checks.mk slice-distance CHECK_DEF=build/flow/genk_ae/results/asap7/genk_ae/base/6_final.def

The checks are listed in the following table.

==============  =============================  ===========================================================
Target          Script or testbench            Rule
==============  =============================  ===========================================================
scan-shift      tb/scan/scan_shift_tb.sv       every chain shifts a pattern from scan_in to scan_out with
                                               the length and clock of the stitching report, inverted
                                               once for each stage
reset-x         tb/reset_x/reset_x_tb.sv       RTL and netlist from unknown state: once a reset has acted,
                                               cap_req, cap_req_lane, tap_valid, pready and pslverr are
                                               never unknown, nor tap_addr and tap_value while tap_valid;
                                               from the second clk edge, pt_out_valid is never unknown
                                               and equals pt_in_valid of two edges before (added later,
                                               see section 6)
utilization     scripts/check_utilization.py   standard cells and macros over the core of the floorplan
                                               DEF, 54% within one point
slvt-share      scripts/check_slvt.py          SLVT cells at most 28% of the standard cells, in the DEF and
                                               in the netlist
slice-distance  scripts/check_slice.py         every register of slice_sites.tsv in the DEF and within
                                               2 um of its site
==============  =============================  ===========================================================

The scan testbench runs the netlist in shift mode (``scan_en`` at 1) on the
kit's cell models and the project's SRAM models. Each chain gets its own
pseudo-random stream, so that two crossed chains show. The ``clk`` chains
shift first with ``pclk`` stopped, then chain 15 with ``clk`` stopped, and a
chain whose output moves on the other clock fails. Every chain is checked for
600 bits or more after its first bit has come through. On a miss the
testbench searches for the scan input, stage count and polarity that the
output does follow and prints them.

The reset testbench starts with both resets low from time zero, enables the
engine, answers every request with a burst of 512 words and takes tap
transfers with ``tap_ready`` high three cycles in four. It then resets the
core alone while a tap transfer is pending, a burst is half written and an
APB read is in its setup phase, resets the APB side alone in the middle of a
coefficient-store read, and finally resets both. A reset counts as acted four
edges of its clock after its input falls (two synchronizer stages, the
stretch register and the output register). Checking from the third edge
fails on the RTL, so the bound is the tightest that the reset path allows.

The utilization, SLVT and slice scripts use the DEF reader, the cell sizes
and the limits of ``scripts/check_floorplan.py``, and its utilization and
Vt rules, so the CI check and these scripts cannot disagree. The slice
distance is measured between the lower-left corners as the straight-line
distance. The CI check adds the x and y offsets, which is stricter.

2. Results on the placed design
===============================

The checks ran on the placed design of 31 lag columns (``placed.def`` and
``placed.v`` of 17:09, 37,796 placed cells) in 10 s together. Every one
passed, as the following table shows.

==============  ============================================================  =======
Target          Figure                                                        Result
==============  ============================================================  =======
scan-shift      14 chains of 579 stages and one of 572 on clk, one of 90      pass
                on pclk; 601 to 608 bits checked a chain
reset-x, RTL    3,431 clk and 616 pclk edges checked, 4 bursts, 25            pass
                transfers, 7 APB accesses (one ended with PSLVERR)
reset-x, gates  the same figures on placed.v                                  pass
utilization     54.1% (6,332.4 um2 of cells and 7,373.5 um2 of macros         pass
                over 25,340.9 um2)
slvt-share      0.0% of 37,796 cells, in the DEF and in the netlist           pass
slice-distance  2,698 registers (1,922 in the columns, 388 in each stage),    pass
                largest distance 0.000 um
==============  ============================================================  =======

The reset runs print the state of the outputs before any reset has acted,
which shows that the design starts unknown::

   rst_n falls at 1117914 ps: tap_valid 1, lane side at word 102, APB psel 1
   presetn falls at 2481300 ps: psel 1, penable 1, paddr 02c
   outputs at start    cap_req x, tap_valid x, pready x, pslverr x
   RESET_X PASS

The slice registers are placed FIXED, so placement leaves them on their
sites. The check that counts is the one on the routed database.

3. Deliberate failures
======================

Each check was run once on a damaged copy of its input under
build/own_checks/faults/, to see it fail. The copies and the outcome are
listed in the following table.

==============  ==============================================================  ====================================
Target          Damaged input                                                   Outcome
==============  ==============================================================  ====================================
scan-shift      placed.v with the inputs of the scan_in[3] and scan_in[4]       chains 3 and 4 fail, exit 1
                port buffers exchanged
scan-shift      placed.v with the SI of ``u_reader.win_dec_q[21][2]`` on the    chain 7 fails, exit 1
                SI net of the stage before it, which drops that stage
reset-x         ae_capture.sv without the reset of ``req_q``                    cap_req unknown, exit 1
utilization     floorplan.def without the nine macros                           25.0%, exit 1
slvt-share      placed.v with every SDFHx1 and XOR2x2 renamed to SLVT           28.6%, exit 1
slice-distance  placed.def with one column register 2.16 um and another         one missing, one far, exit 1
                1.89 um off its site, and stage-2 bit 100 deleted
==============  ==============================================================  ====================================

The scan testbench named the fault in both cases::

   chain  clock  stages  inverted  bits checked  result
       3  clk       579  yes                601  FAIL: 309 bits wrong from edge 581; output follows scan_in[4] after 579 stages, inverted
       4  clk       579  yes                601  FAIL: 309 bits wrong from edge 581; output follows scan_in[3] after 579 stages, inverted
   SCAN FAIL 2 of 16 chains

   chain  clock  stages  inverted  bits checked  result
       7  clk       579  yes                601  FAIL: 288 bits wrong from edge 584; output follows scan_in[7] after 578 stages
   SCAN FAIL 1 of 16 chains

The reset run on the damaged RTL stopped at the fourth ``clk`` edge of the
power-up reset, where the good RTL has ``cap_req`` at 0::

   RESET_X FAIL cap_req is x at 3612 ps, last reset: both at power-up

The scripts printed::

   MISS  utilization at the floorplan 25.0% (target 54%)
   MISS  placed_slvt.v: SLVT share 28.6% of 37796 cells (at most 28%)
     far      u_corr.g_col[7].u_col.sum_q[5]$_DFF_P_ at (148.338, 40.230), site (148.338, 38.070), 2.160 um
     missing  u_passthru.stage2_q[100]$_DFF_P_
   MISS  every slice register placed in the DEF (1 missing)
   MISS  2696 slice registers within 2.0 um of their sites (1 farther)

The register 1.89 um off its site was counted within the limit. The RTL
fault was made with ``perl -0pe`` on a copy of ``rtl/ae_capture.sv`` and run as
``make -f scripts/checks.mk reset-x RTL_FILES="..."`` with the copy in place
of the original; the other copies were made with ``sed`` and ``grep -v`` and
run with ``CHECK_NETLIST``, ``CHECK_DEF`` or ``FLOORPLAN_DEF`` pointing at them.

4. First routed database
========================

A first routed database (``6_final.def`` and ``6_final.v`` of 17:24, 46,347
logic cells with the clock tree and repairs) was checked with the same
commands and ``CHECK_DEF`` and ``CHECK_NETLIST`` set to it. It came from a
layout run whose clock-tree and routing scripts were still being worked on
and not yet committed, so its results are a first reading, not sign-off. The
following table compares it with the placed design.

==============  ==========================  ==========================
Target          Placed                      First routed
==============  ==========================  ==========================
scan-shift      16 chains pass              16 chains pass
reset-x         RTL and netlist pass        RTL and netlist pass
utilization     54.1%                       54.1% (same floorplan)
slvt-share      0.0% of 37,796 cells        0.0% of 46,347 cells
slice-distance  2,698 within, most 0.000    2,698 within, most 0.000
==============  ==========================  ==========================

5. Not checked
==============

The slice distance, scan shift and reset runs must be repeated on the
routed database of the run that is signed off. The scan test covers shift
only. Capture, the clock gates' functional enables and the chain order
within a chain are not tested, and the chain lengths are taken from the
stitching report. The reset runs are zero-delay, and the netlist run uses
the kit's RVT models under LVT names, since the kit has no others. The
pass-through data and ``prdata`` are not judged, because the first has
no reset and the second is not a control output.

6. Pass-through valids
======================

The reset bench was extended to drive ``pt_in_valid`` with a known sequence
from time zero and to judge ``pt_out_valid`` from the second ``clk`` edge on,
through power-up and every later reset. On the RTL and on the routed
netlist of the grid_fix layout it passed with 3,433 pass-through edges
checked and the other figures unchanged. Three damaged copies of
``ae_passthru.sv`` (a third stage, a second stage that never loads, and the
valid bits rotated) each failed the RTL run; starting the check one edge
earlier fails on the correct RTL, so the second edge is the tightest bound.
The bench prints the outputs that it leaves unjudged with their reason:
``pt_out_data``, ``prdata``, ``scan_out``, and ``tap_addr`` and
``tap_value`` while ``tap_valid`` is low.
