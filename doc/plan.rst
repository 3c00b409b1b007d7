.. ---------------------------------------------------------------------------
.. plan.rst : Genk-AE specification, floorplan and clocking
.. ---------------------------------------------------------------------------

=====================================
Genk-AE Background Adaptation Engine
=====================================

1. Design
=========

Genk-AE (``genk_ae``) is the background adaptation engine of a 106.25 Gb/s
PAM4 octal receiver macro. One engine serves the eight lanes of its macro. It
asks the lane side for a snapshot of one lane at a time, replays it as bursts
of 8,192 symbols, measures the error of the lane's Viterbi detector against
the lane's current channel estimate, correlates that error with the decisions
and with the slope of the samples, and returns updated FFE taps, MLSE cursors
and a sampling-phase correction to the lane. Adaptation drives down the mean
squared branch-metric error of each lane.

Beside this, 384 bits of transmit data and 4 valids for four lanes of the
adjacent macro cross the block from west to east through exactly two register
stages.

The block is hardened flat on ASAP7 at 1.107 GHz (the 53.125 GBd symbol rate
divided by 48), with about 50,000 placed cells and nine SRAM macros. It is
closed at SS, 0.63 V, 100 C.

1.1 Sizing parameter
--------------------

The number of correlator columns is the parameter ``LAGS``. Column ``j``
covers lag ``j - 4``, so the planned 24 columns cover lags -4 to +19. The tap
address is ``{lane, index}`` with a 5-bit index, which gives 32 entries a
lane. Index 31 holds the sampling phase, so ``LAGS`` can be set from 16 to 31.
The requirements accept 32 columns after trial synthesis, but 32 columns and
the phase would need 33 entries a lane. This specification therefore stops the
parameter at 31. Throughput does not depend on ``LAGS``.

2. Data flow and units
======================

A burst moves through the block as follows. The capture writer stores the 512
words of a burst, 16 symbols a word, in one half of the sample and decision
banks. The reader streams that half back at 8 symbols a cycle, one beat a
cycle, starting as soon as the words it needs are written and never passing
the write pointer. The error generator computes 8 errors a beat. The errors,
three times the errors and the decision window are broadcast to every
correlator column and to the timing and metric accumulators. Flags for the
first and last beat of a burst, an abort marker and the lane number travel
with every beat, so that each accumulator copies its sum to its snapshot and
clears when the last beat reaches it. The update unit turns the snapshot into
new states, writes them to the coefficient store and sends them to the lane
over the tap port.

The units are listed in the following table. Each is one module in one file.

=====================  =====================================================  ==========
Module                 Function                                               Clock
=====================  =====================================================  ==========
genk_ae                Top level, instances and wiring                        both
ae_capture             Capture registers, requests, burst framing, halves     clk
ae_reader              Bank arbitration, streaming reads, symbol window       clk
ae_errgen              Error for 8 symbols a beat, 3e and sample slope        clk
ae_corr_array          Broadcast registers, snapshot control                  clk
ae_corr_column         One lag: 8 products into a 24-bit accumulator          clk
ae_timing_corr         Sum of e(z[n+1] - z[n-1]) into 32 bits                 clk
ae_metric              Sum of e squared into 32 bits, kept per lane           clk
ae_update              Read-modify-write of each state, rounding, taps        clk
ae_coef_store          Coefficient store and its port arbiter                 clk
ae_tap_port            Valid/ready output register for tap transfers          clk
ae_regs                Register file, counters, store access                  clk
ae_apb_bridge          APB4 slave and handshake into the core domain          pclk, clk
ae_passthru            Two register stages for 388 bits                       clk
ae_sram_wide           Wrapper of fakeram_256x128                             clk
ae_sram_narrow         Wrapper of fakeram7_256x32                             clk
ae_clock_gate          Wrapper of the ICG cell                                any
ae_sync                Two-flop synchronizer                                  any
ae_reset_sync          Reset synchronizer                                     any
=====================  =====================================================  ==========

2.1 Beat window
---------------

Beat ``b`` of a burst (0 to 1,023) holds symbols ``8b`` to ``8b+7``. The reader
issues with each beat the decisions of symbols ``8b-(LAGS-5)`` to ``8b+11``
and the samples of symbols ``8b-1`` to ``8b+8``. Each decision carries an
inside-burst flag. Samples outside the burst are zero. The look-ahead comes
from the reader's two-word prefetch, and the history from its own registers of
earlier beats, which clear when a burst starts. No flush beat is needed, so a
burst's first beat may follow the previous burst's last beat in the next cycle.

2.2 Snapshot hand-off
---------------------

The columns share one snapshot slot and the timing correlator has another. A
slot is free when it is not loaded and the update unit is idle. When the last
beat of a burst reaches an accumulator whose slot is busy, the accumulator
keeps its final sum and copies it when the slot frees. The reader issues the
first beat of a new burst only when the previous burst's column sums have been
copied, or when the slot is free. With tap back-pressure the reader therefore
stops at the end of the following burst until the update is done, and no
burst is lost. The metric has no slot, because it writes its result into the
lane's metric register at once.

A burst that is dropped after its analysis has started (section 3.3 of the
interface specification) is followed by an abort marker. The marker clears
every accumulator, pending copy and window without a snapshot, so a dropped
burst leaves no trace.

3. Arithmetic
=============

The symbol format and the arithmetic are fixed here, so that the reference
model, the RTL and the testbench agree.

3.1 Symbols
-----------

Symbol ``i`` of a capture word (``i = 0`` is the oldest) occupies
``cap_data[10i+9:10i]``. Bits 7:0 hold the sample ``z`` (two's complement) and
bits 9:8 the decision code ``c``. The code gives the PAM4 level ``2c - 3``, so
code 0 is -3 and code 3 is +3. A decision or sample outside the 8,192 symbols of
the burst counts as zero, so every sum runs over all 8,192 symbols of the burst
and nothing else.

3.2 Error
---------

The taps ``h0``, ``h1`` and ``h2`` are the rounded top 10 bits of the lane's
states at lags 0, 1 and 2 (indices 4, 5 and 6), with two fraction bits. They are
read from the store when the burst's analysis starts (section 4.3). With ``H``
the signed 10-bit integers and ``L`` the levels, the error is computed exactly
in quarter units and then floored and saturated::

   q    = 4 z[n] - (H0 L(d[n]) + H1 L(d[n-1]) + H2 L(d[n-2]))
   e[n] = min(255, max(-256, floor(q / 4)))

The error generator precomputes plus and minus ``H`` and ``3H`` for the burst,
so each product is a select with a zero leg.

3.3 Correlators
---------------

Column ``j`` adds ``e[n] L(d[n-j+4])`` over all ``n`` of the burst into a 24-bit
signed accumulator. It cannot overflow in one burst, because
8,192 x 256 x 3 = 6,291,456 < 2^23. The timing correlator adds
``e[n] (z[n+1] - z[n-1])`` and the metric adds ``e[n]^2``, both in 32 bits. The
largest sums are 8,192 x 256 x 255 and 8,192 x 65,536, both below 2^31.

3.4 Update and tap values
-------------------------

For each index whose lag-mask bit is set, in index order, the update computes::

   state = sat24(state + (acc >>> step))

with ``acc`` the column's sum and ``step`` the cursor step for indices 4 to 6
(lags 0 to 2) or the FFE step for the other columns. Index 31, the sampling
phase, takes the timing sum and the phase step, and its sum is formed at full
width before saturation to 24 bits. The tap value is ``state[23:14]`` rounded
half up from ``state[13]`` and saturated at +511.

The lane applies the values as follows, so that the update drives the squared
error down. The cursors (indices 4 to 6) are the channel estimate itself, since
``h`` enters the error with a minus sign and the correlation is the negative
gradient. For the FFE taps and the phase, the error grows with the tap, so the
lane subtracts the value from its FFE tap and from its sampling phase. The
values at the tap port are therefore corrections to be subtracted for every
index other than 4 to 6.

4. Memories
===========

The nine macros are the kit's SRAM models. They are listed in the following
table.

============================  ================  =============  ==================================
Instance                      Macro             Size (um)      Content
============================  ================  =============  ==================================
g_bank[0:3].u_sample_bank     fakeram_256x128   16.72 x 84.00  16 samples a word
g_bank[0:3].u_decision_bank   fakeram7_256x32   8.36 x 42.00   16 decisions a word, same address
u_coef_store.u_ram            fakeram7_256x32   8.36 x 42.00   24-bit states at {lane, index}
============================  ================  =============  ==================================

4.1 Banking
-----------

Capture word ``w`` of a burst in half ``h`` goes to bank ``w[1:0]`` at row
``{h, w[8:2]}``. When the lane side sends back to back, each bank is written
once every 4 cycles and read once every 8. The macros are single-port, so a
write and a read can meet on one bank in one cycle. The write wins and the read
is issued in the next cycle, because the capture port cannot stall. The
reader's two-word prefetch covers that cycle, so it still delivers one beat a
cycle.

4.2 Read path
-------------

The reader registers each bank's enable and address. The macro samples them at
the next edge and drives its output 218 ps later (typical). One AND-OR stage
per bank pair selects the word into the read data register at the edge after.

4.3 Coefficient store
---------------------

The store is shared by three requesters in fixed priority order.

1. The update unit. It reads each state and writes the new value before it
   moves to the next index, so its read-modify-write is never split.
2. The reads of the next burst's ``h0`` to ``h2``. They are made when the
   burst has opened and the reader is about to start it. A read for lane ``L``
   waits while a burst of lane ``L`` has not yet been copied to the snapshot,
   or while the update of lane ``L`` has not yet passed index 6. A burst of the
   lane just analyzed therefore uses its updated cursors, at the cost of a
   short wait before its analysis. The wait is 59 cycles with every mask bit
   set and ``tap_ready`` high, so a lane scheduled alone is analyzed every
   1,083 cycles (run interface_bounds).
3. APB accesses through the register file. An access to a state of the lane
   under update waits until that update's last write, so no APB write is lost.
   The wait is bounded at 2,048 ``clk`` cycles, after which the access ends
   with PSLVERR and no effect, so that a lane whose tap port is stalled cannot
   lock the APB bus.

Core reset keeps the store's contents. The macro powers up with unknown
contents, so software must write every state that it enables before it sets
the enable bit.

4.4 Simulation models
---------------------

The macro models have typical timing only, so sign-off derates them by 10%
and every figure that rests on them is an estimate. They have no GDS and are
black boxes to DRC and LVS. The kit's simulation models OR each write into the
old word and read X while the macro is not enabled, so the project's own
simulations use models of their own (tb/models), which replace the word on a
write, hold the output while not enabled and start with random contents.

5. Clocks, resets and modes
===========================

The clocks are listed in the following table.

=====  ========  ========  ================================================
Clock  func      shift     Domain
=====  ========  ========  ================================================
clk    0.903 ns  5.0 ns    Everything but the APB side of the bridge
pclk   5.0 ns    5.0 ns    APB side of ae_apb_bridge
=====  ========  ========  ================================================

Setup uncertainty is 27 ps and hold uncertainty 8 ps on both clocks in both
modes. The two clocks are asynchronous. The only crossings are the bridge's
four-phase request and acknowledge, the data that they qualify, the raw reset
inputs and the reset status of each domain as seen by the other. Every
crossing passes a two-flop synchronizer (``ae_sync``) or is data held stable
by a synchronized qualifier, and each crossing path is bounded by one ``clk``
period.

5.1 Resets
----------

``rst_n`` resets the core domain and ``presetn`` the APB domain. Each goes
through ``ae_reset_sync``, two plain flip-flops in its own domain, so reset is
both asserted and released on a clock edge and its distribution is a timed
path. No register has an asynchronous reset, because no ASAP7 scan flop has
one. The core reset is held for at least 16 ``clk`` cycles after the
synchronizer releases, so the APB side always sees it. What a reset of one
domain alone does is specified in section 7 of the interface specification.

5.2 Modes
---------

The modes are ``func`` and ``shift``. In ``shift`` (``scan_en`` = 1) both clocks
run at 5.0 ns, every clock gate is open, and sixteen scan chains run from
``scan_in`` to ``scan_out``. Every register is scanned, the synchronizers'
included. The ``pclk`` registers form a chain of their own, and no chain ends
on the first stage of a synchronizer.

5.3 Clock gating
----------------

Register groups of eight bits or more with a common enable are clocked through
``ae_clock_gate``, with the synchronous reset folded into the enable. The
pass-through has no clock gate and no reset, so it never stops.

6. Register map
===============

The register map, with every field and default, is given in section 5 of the
interface specification.

7. Timing plan
==============

7.1 Margins
-----------

The period is 903 ps. After 27 ps of setup uncertainty and 5% derating of
cells and nets, a register-to-register path has about 800 ps. The main paths
are planned as follows.

=====================  =========================================================
Path                   Plan
=====================  =========================================================
SRAM read              218 ps + 10% from the macro, one AND-OR stage a bank
                       pair, into a register
Error generator        selects of precomputed +-H and +-3H, sum and subtraction
                       in one stage, floor and saturation in a second
Broadcast              e, 3e and the window registered again for each group of
                       about six columns
Column                 8 selects of 0, +-e or +-3e and an adder tree in one
                       stage; the accumulator loop is one 24-bit adder
Timing and metric      9 x 9 products in two stages, then a tree and a 32-bit
                       accumulator
Update                 shift, saturating add and rounding in two stages
Pass-through           pin to stage 1 and stage 2 to pin have about 300 ps each
SRAM inputs            50 ps of hold at every corner, met by clocking the
                       macros about 70 ps (SS) ahead of their drivers
                       (section 8.5)
=====================  =========================================================

7.2 Port budgets
----------------

The external delays below count from the mean clock arrival at the registers.
In ``shift`` every port has 2.0 ns each way.

=================  ==============================================  =========
Interface          Ports                                           Budget
=================  ==============================================  =========
Capture            cap_*                                           361 ps
Tap                tap_*                                           407 ps
Pass-through       pt_in_*, pt_out_*                               452 ps
APB                paddr ... pslverr, on pclk                      2.25 ns
=================  ==============================================  =========

For the pass-through, 903 - 452 - 27 leaves 424 ps for each port segment, of
which clock-to-output, derates and the allowed port-register offset leave
about 300 ps for wire and buffers.

Every output is driven by a BUFx2 beside its pin, kept at that size through
repair, so that the chip sees the same drive on every output. Every input
feeds a buffer beside its pin, mostly the delay cell HB1xp67, whose delay
the zero minimum input delay needs for hold.

7.3 Throughput
--------------

One burst of 8,192 symbols is analyzed in 1,024 beats. The request for the
next burst goes out when the current analysis has ``REQ_LEAD`` beats left, so
the next burst's words arrive while the current one ends and its first beat
follows the current one's last. Eight lanes then take 8 x 1,024 = 8,192
cycles a round, against the limit of 8,800. The update of one lane takes about
six cycles a state, 32 states with ``LAGS`` = 31, so a burst's last tap leaves
about 713 + ``REQ_LEAD`` - D cycles after its last capture word (run
interface_bounds), with the lane side's ``cap_first`` sampled D + 1 edges after
``cap_req`` rises, against the limit of 1,100; section 3.1 of the interface
specification gives the band of ``REQ_LEAD`` in which both limits hold. The
workload run, at the reset value of 64 with D = 0, measures 777 cycles.

8. Floorplan
============

The outline is a 2:1 rectangle lying west to east. At 54% utilization,
counted as synthesized standard cells and macros over the core, the planned
14,000 um2 (7,374 um2 of macros and about 6,700 um2 of cells with scan flops)
give a core of about 26,000 um2, about 228 um wide and 114 um tall. The
short west and east edges give about one pass-through bit a row (0.27 um
rows), so each bit runs straight across in its own row, and the lag columns
stand side by side along the crossing.

The RTL is frozen at ``LAGS`` = 31 (commit e6a413e). Its synthesis with scan
flops comes to 13,690 um2 with the macros, and 54% utilization then gives the
frozen outline in the following table. Later RTL changes need a reason from a
report, a review or a failing test.

==========  ==========  ===========  ===========
Outline     Width (um)  Height (um)  Area (um2)
==========  ==========  ===========  ===========
Die         227.232     114.750      26,075
Core        225.072     112.590      25,341
==========  ==========  ===========  ===========

The core holds 417 rows, so every pass-through bit has a row of its own.

The requirements estimate about 50,000 placed cells. ``LAGS`` = 31 is the most
that the 5-bit tap index allows beside the phase (section 1.1), and each column
costs about 670 synthesized cells, so the size follows from the function and
is not padded. The routed block of run hold_by_leaf holds 40,812 placed
cells without taps and fillers, made up as given in the following table.

=========================================  ======
Cells                                      Count
=========================================  ======
Synthesized with scan flops, kept          35,032
Port buffers                               1,024
Clock trees and the SRAM branch            665
Setup, slew and load repair                1,875
Hold repair                                2,188
Scan port buffers                          28
Placed cells                               40,812
=========================================  ======

Synthesis gives 35,488 cells, of which repair resizes or replaces 456. The
hold cells were 6,619 before the scan chains were ordered by clock leaf and
the SRAM clocks aimed from their own drivers (section 8.5), which put
the earlier layouts at about 45,300 cells.

8.1 Memory region
-----------------

The west half holds the macros. The four sample banks stand in two facing
pairs on channels A and B, and the four decision banks in a 2 x 2 group facing
channel C, so that every pin edge faces a channel and no macro faces another
macro's pins. The macros sit between a capture strip of at least 15 um along
the south edge, under the capture pins, and a read strip along their north
side. The channels hold each bank's address, write and read logic and its hold
buffers. The read chain runs from channel to channel in the read strip and
ends at the reader at the east edge of the region.

8.2 Analysis region
-------------------

The east half holds the analysis. The reader and error generator sit at its
west side. The correlator columns stand side by side from west to east in lag
order, each a vertical slice with its register bits in order, and the
broadcast runs along the array. The timing correlator and the metric sit
beside the array. The update unit, the coefficient store (pins facing the
update unit) and the tap port sit at the south-east under the tap pins. The
register file and the bridge sit at the north edge under the APB pins.

8.3 Pass-through
----------------

The pass-through pins sit in bit order over the height of the west and east
edges, in the same order on both. Each stage is a slice column of 388
registers, one a row, so that bit ``i`` shares a row with its pins. Stage 1
stands at the east edge of the memory region and stage 2 inside the array,
between two lag columns and within about 150 um of the east edge, so that each
of the three segments has slack. Over the macros the pass-through wires use
M6, because the macros block M1 to M4.

8.4 Layers and power
--------------------

Signals use M1 to M7. The power grid uses M1 and M2 rails and M8 and M9
straps, with any middle straps kept sparse, and the block's supply pins are on
M9. The M9 straps are at most about 45 um apart for a static drop within 2% on
each rail. The macros' supply pins are reached by a macro grid. For IR
analysis a wide bank counts 3 mW and a narrow one 1 mW.

8.5 Clock
---------

One tree for ``clk`` serves the flops and the port registers. ``pclk`` has
its own small tree.

The SRAM clock pins hang on a branch of their own, one buffer a macro. The
macros need 50 ps of input hold at every corner, and their write data comes
partly from registers behind clock gates whose branches run ahead of the
tree's mean. Each macro's buffer is therefore fed from the tree net that brings
its clock pin closest to 70 ps before the earliest register of its input cone
at SS. The fast corner's tree is about 0.6 times as long, which left 28 to
54 ps there in run hold_by_leaf, so that a register's clock to output covers
most of the hold without a delay cell. The input paths give the lead up from their setup,
which they have to spare, and read data leaves 218 ps after the macro's clock,
so its capture keeps its hold.

The scan chains are stitched by place after global placement and ordered
again once the tree stands. Each domain's flops are then taken leaf by leaf in
the tree's depth-first order and cut into the same sixteen chains, so that
consecutive stages share a leaf, and a leaf change mostly goes to a sibling
leaf with little of the tree apart. A shift link then needs no hold delay
except at a few leaf changes.

9. Slice placement
==================

A Python script reads the synthesized netlist after scan insertion and writes
the placement of two register sets: the correlator columns (lag order west to
east, bit order south to north) and the two pass-through stages (one register
a row). The rest is placed around them. The script runs again on every
resynthesis. After routing, every scripted register must lie within 2 um of
its site.

10. Verification
================

The Python reference model (model/) is bit-exact with this specification and
writes the stimulus and expected results of every testbench run into
tests/cases/. The self-checking testbench (tb/) is written from this
specification and the interface specification. It compares every tap transfer
of all eight lanes, the final states and the per-lane metrics bit for bit with
the model. Its workload runs all eight lanes back to back with ``tap_ready``
high and prints three figures, which the sign-off limits bound.

=====================  =====================================================  =======
Figure                 Definition                                             Limit
=====================  =====================================================  =======
analysis_cycles        longest interval between the last tap transfers of     1,024
                       two consecutive bursts, after the first burst
round_cycles           longest interval between the last tap transfers of     8,800
                       two consecutive bursts of one lane
latency_cycles         longest time from a burst's last capture word to its   1,100
                       last tap transfer
=====================  =====================================================  =======

11. Release figures
===================

The figures of release 1.0, commit 7de5d6a (run release_1_0, a
clean-checkout ``make signoff`` under the release bars), are given beside the
planned ones in the following table. Slacks are sign-off's, with extracted
parasitics, 5% OCV and the uncertainty, and figures through the SRAMs are
estimates.

===============================  ======================  ====================
Figure                           Plan                    Release 1.0
===============================  ======================  ====================
Placed cells without taps        about 50,000            40,812 (section 8)
Cells and macros at floorplan    about 14,000 um2        13,690 um2
Utilization at the floorplan     54%                     54.1%
Die                              2:1, about 26,000 um2   227.232 x 114.750 um
Setup slack, func, SS            0 or more               +42.5 ps
Hold slack, FF                   0 or more               +8.5 ps
Setup slack, shift, SS           0 or more               +574 ps
SRAM clock lead at SS            70 ps (section 8.5)     51 to 87 ps
Static drop, VDD and VSS         2% each                 1.47% and 1.49%
Power at TT, workload            no figure planned       63.1 mW
Burst analysis                   1,024 cycles            1,024
Round over eight lanes           8,800 cycles            8,192
Capture to last tap              1,100 cycles            777
===============================  ======================  ====================

The power leaves out glitch power, because sign-off takes the switching
activity from a simulation of the final netlist on the workload without cell
delays (run release_1_0). The glitch share was not estimated.

12. Release 1.1: saturation flags
=================================

Release 1.1 adds ``SATURATED`` (interface specification, section 5.1), a
sticky flag for each lane that is set when the update unit writes a state
that its sum had to clamp. It is built as a functional ECO on the routed
release 1.0 database, the way a block that has been handed over is changed.
The release 1.0 RTL, testbench and layout scripts stay as they are, and
``make`` still rebuilds the release 1.0 database from them.

12.1 Logic
----------

The change is a patch (eco/) that make applies to a copy of rtl/ and tb/.
Two new modules hold all of its logic.

================  ===========  ===================================================
Module            Instance     Function
================  ===========  ===================================================
ae_clamp_event    u_update     a flop on the write clock that holds whether the
                               state loaded for a store write was clamped (the
                               sum's bits 32 to 23 are not a sign extension), and
                               a one-cycle pulse when the tap port takes that
                               state's word
ae_saturated      u_regs       eight flags on ``clk``, the write-one-to-clear
                               decode, and the read of 0x030 in front of the D
                               pins of the read-data bits 7 to 0 and the error
                               register
================  ===========  ===================================================

The flags are set by the pulse with ``lane_q`` of the update unit and
cleared by a write to 0x030 under ``pstrb[0]``. The pulse comes when the
clamped state's word enters the tap port, not at its store write, because a
held tap port can keep the word back for many cycles after the store write.
A clear that completes before the word is offered at the tap port then never
hides the clamp, as the window rule of the interface specification (section
10) requires. This costs a ninth flop beside the eight flags. A set wins against a clear
of the same bit, and an assertion in ``ae_saturated`` checks this in every
simulation. The flags sit on the free-running ``clk`` with a hold term in
their next state, which is an exception to the clock gating rule of section
5.3, since no gate of the register file opens for a set, a clear and a reset
alike. The read and error terms are gated off while a store access is
pending, so a finishing store access keeps its data and error.

Synthesis keeps both modules apart from the rest (and only those), so their
gates can be added to the layout as they stand. The read-data and error
registers keep their release 1.0 fan-in, and the new gates are put between
that fan-in and their D pins. No 1.0 cell is removed or moved.

12.2 ECO stages
---------------

The ECO is a chain of make stages (eco/eco.mk) that starts from the routed
and filled release 1.0 database and ends in the final views of flow variant
``eco``. Each stage reruns only when the content of its inputs changes.

=============  ===========================================================
Stage          Work
=============  ===========================================================
Patched copy   rtl/ and tb/ copied to build/eco/src, ``eco/*.patch`` applied,
               the release 1.1 cases generated by the reference model
Synthesis      the release 1.0 synthesis script on the copy, with the two
               modules of the change kept, written flat and by module
Edits          flow/eco_edits.py takes the kept modules' cells and hooks
               their ports to the release 1.0 nets that eco/
               saturated_hookup.tsv names: register outputs, clock gate
               enables, the D nets of the read-data and error registers,
               and a clock leaf for each new flop
Placement      fillers out, every start cell locked, the new cells
               legalised near their hints, the fillers that no new cell
               overlaps put back under their own names, the gaps filled
Routing        a scratch session read from the placed DEF holds every net
               but the changed ones as special wiring, routes those, and
               releases a held net only where it blocks a new pin
Splice         the routes of the rerouted nets copied into the placed DEF;
               every other net, the special nets and every start cell are
               compared with the start DEF and must be unchanged
Final          database from the spliced DEF, then the flow's report and
               GDS stages in variant ``eco``; the splice comparison again
               on the final DEF
=============  ===========================================================

The new flops are scan flops. The eight flags join chain 5 after
``u_apb_bridge.ack_q``, a flop on their own clock leaf whose follower is on
the same leaf, and the clamp flop joins chain 11 after
``u_update.push_addr_q[1]`` on the write gate's leaf. The ECO writes its own
chain report (build/eco/edits/scan_chains.txt), which the scan shift check
reads, since chains 5 and 11 are eight and one flop longer than in release
1.0.

12.3 ECO goals
--------------

The ECO's sign-off configuration (signoff/genk_ae_saturated.toml) includes
the same locked limits as release 1.0 and adds a frozen table whose start is
the routed release 1.0 DEF. It keeps the ports, pin shapes and order, the
outline, the placement of every start cell and the clock tree, with the nine
new flops listed as the clock tree's only new sinks. Its own goals were set
from the first ECO run (run eco_saturated) and are given in the following
table.

=============  =====  ==============================================================
Figure         Goal   Reason
=============  =====  ==============================================================
cells_added    80     the 65 cells of the kept modules, 9 of them flops, and 15
                      inverters that give the true value of a register output
                      where the start layout has no inverter on its QN
cells_moved    0      every start cell stays where it is
cells_removed  0      every start cell stays; displaced fillers are not counted
nets_rerouted  166    the 80 new nets, the existing nets whose pins changed, and
                      the held nets that blocked a new pin or lay beside a
                      routing fault
=============  =====  ==============================================================

12.4 Release figures
--------------------

The figures of release 1.1 (run release_1_1, a clean-checkout ``make
signoff`` of commit f787b24 under the release bars) are given beside those
of release 1.0 in the following table; release 1.0's are those of the same
run, which equal run release_1_0's. Every figure of the ECO equals run
eco_saturated's to the last digit printed.

===============================  ======================  ====================
Figure                           Release 1.0             Release 1.1
===============================  ======================  ====================
Placed cells without taps        40,812                  40,892
Registers                        8,768                   8,777
Setup slack, func, SS            +42.5 ps                +42.6 ps
Setup slack, func, TT and FF     +235.1 and +285.1 ps    +178.5 and +250.7 ps
Hold slack, FF                   +8.5 ps                 +8.4 ps
Setup slack, shift, SS           +574.3 ps               +573.5 ps
Static drop, VDD and VSS         1.47% and 1.49%         1.47% and 1.49%
Power at TT, workload            63.1 mW                 63.1 mW
Burst analysis                   1,024 cycles            1,024 cycles
Round over eight lanes           8,192 cycles            8,192 cycles
Capture to last tap              777 cycles              777 cycles
Cells added, moved, removed      n/a                     80, 0, 0
Nets rerouted                    n/a                     166
===============================  ======================  ====================

As in release 1.0, the power leaves out glitch power, the final netlist was
compared with the RTL by proof at every point but the next states of 778
registers in the correlator columns, the error generator, the metric and the
timing correlator, which rest on 64 random runs of 20,000 cycles, and one
mutant (an SRAM bank's enable held at 1) was set aside by sign-off's rule
without a proof and redrawn. Every register of the change was proved.

13. Release 1.2: the 112G speed grade
=====================================

Release 1.2 is the same block for 112 Gb/s lanes (56 GBd PAM4). The core
clock is the symbol rate over 48, 1.1667 GHz, a period of 857 ps, 46 ps
less than that of release 1.1. The function is release 1.1's, bit for bit
and cycle for cycle: the grade is built from the release 1.1 copy (the
release 1.0 RTL with the release 1.1 patch) and runs the release 1.1 bench.
It is laid out anew, not by ECO, in the outline, pins, macro places, grid and
layers of release 1.0, so that its LEF is equal to release 1.0's in size and
pins and the block drops into the same slot of the octal macro. Releases
1.0 and 1.1 are built as before and still sign off.

13.1 Targets
------------

The targets of section 1 hold, with these changes (signoff/
genk_ae_112g.limits.toml):

- ``clk`` is 0.857 ns in the functional mode, with the same uncertainty
  (27 ps setup, 8 ps hold), closed at SS, TT and FF with 5% OCV and 10% on
  the SRAMs.
- The port budgets are those of section 7.2, unchanged, because they are
  flight times from the lane and transmit logic that a faster clock does not
  shorten: capture 361 ps, tap 407 ps, pass-through 452 ps each way, APB
  2.25 ns on ``pclk``, and 2.0 ns in scan shift at 200 MHz. Each
  pass-through segment keeps 857 - 452 - 27 = 378 ps, about 255 ps of it
  for wire and buffers, and ``tap_ready`` to the flags about 830 ps
  from the mean clock arrival.
- Every one-period bound (the crossings and the raw resets) is 0.857 ns in
  both modes.
- The static drop is judged with the macros at the same energy a cycle:
  3.162 mW a wide bank and 1.054 mW a narrow one.

13.2 Differences from release 1.1
---------------------------------

Each difference of the grade from release 1.1 is listed below. Everything
not listed is release 1.1's, or release 1.0's where release 1.1 changed
nothing.

==  ====================  =====================================================
#   Item                  The grade
==  ====================  =====================================================
1   Design file           grade/design.json: the release 1.1 sources and
                          bench, ``clk`` at 0.857 ns, so that the bench's
                          workload, the power and the static drop run at the
                          grade's clock
2   Constraints           constraints/genk_ae_112g_func.sdc and
                          constraints/genk_ae_112g_shift.sdc: release 1.0's
                          with the variable ``core_period`` (857), from which
                          the ``clk`` period and the three one-period bounds
                          of each mode are written; budgets unchanged
3   Synthesis             the release 1.0 script on the release 1.1 copy at
                          the grade's constraints, LVT only
4   Build folder          build/grade, run by grade/grade.mk with the
                          Makefile's own stages
5   Layout settings       grade/config.mk: the grade's constraints; SLVT
                          loaded beside LVT; the SLVT swap at a margin of
                          10 ps. The grade's make include bars SLVT from every
                          repair but the swap. Everything else is
                          flow/config.mk, read after these
6   Floorplan             the same outline, pin, macro, grid and scan swap
                          scripts on the grade's netlist
7   Slice placement       regenerated from the grade's netlist by the same
                          script: 2,698 registers, 31 columns, stages at x
                          117.3 and 177.0 um
8   Threshold swap        after the tree, before the first sizing, cells on
                          paths with less than 10 ps of setup slack at SS
                          are swapped to SLVT, which has the same footprints,
                          and again on the global routes after the flow's
                          repair (flow/slvt_swap.tcl)
9   Hold plan             derived again on the grade's tree by the same
                          scripts: scan order by clock leaf and the SRAM clock
                          aim 70 ps before the earliest driving register at
                          SS (section 13.4)
10  Sign-off              signoff/genk_ae_112g.toml with the grade's limits,
                          files and modes, the faults of release 1.1 that
                          apply to the grade's layout, and release 1.0's own
                          check faults on SLVT share and slice distance
11  Hand-off views        build/grade/genk_ae/handoff: Liberty at 857 ps
                          with LVT and SLVT read, the grade's SDC files, the
                          LEF checked equal to release 1.0's
12  Leakage               reported at TT by flavour (make grade-leakage)
==  ====================  =====================================================

The shared scripts read each grade setting as a variable whose default is
release 1.0's value: the constraints file (``FUNC_SDC``), the repair margins,
the swap margin (unset, no swap), the layout settings file and extra barred
cells of the tool layer, and the threshold flavours of the timing views.
``make signoff`` compares the routed DEFs of releases 1.0 and 1.1 with the
SHA-256 sums of the release 1.1 record (``make def-sums``).

13.3 Closure
------------

Synthesis at 857 ps gave 35,927 cells and 12,962 um2 by its own report
(release 1.1's copy at 903 ps: 35,601 and 12,927 um2; sign-off counts
35,918 and 35,592), with the latest path in the correlator
columns and 2 ps to spare by its own layout estimate. The floorplan's
utilization is 54.3%, in the band of 54% with 1% either way. Run
grade_first (runs/grade_first.rst) closed the grade at its first layout;
its figures are the flow's own up to global routing and sign-off's after.

=======================  =========  ==========  ===========================
Stage                    WNS, SS    TNS, SS     Worst paths
=======================  =========  ==========  ===========================
Placement                +18.5 ps   0           correlator groups to columns
After the tree           -113.7 ps  -3,672 ps   a port into a correlator
                                                group, the error generator's
                                                and columns' scan outputs,
                                                column sums
After the SLVT swap      -67.4 ps   -294 ps     the same ports, group to
                                                column
After sizing             +21.6 ps   0           group to column
Global route, swapped    +24.1 ps   0           correlator to column,
                                                reader to capture
Sign-off, routed         +34.5 ps   0           error generator to metric
                                                and timing correlator
=======================  =========  ==========  ===========================

The swap after the tree put 3,556 cells on SLVT. The sizing that followed,
with SLVT barred, took 1,885 of them back to LVT cells, so 1,671 remained
after the tree; the flow's repair on the global routes took 661 more, and
the swap there, which changed the flavour of 173 cells, left 939 SLVT cells
in the routed block, 2.2% of its 42,336 logic cells, under the planned 10%.
doc/grade.png shows them: most sit in the correlator columns' sum logic
and in the error generator.

13.4 Hold plan of the grade
---------------------------

The hold plan of release 1.0 was derived again on the grade's own tree. The
scan chains were ordered by clock leaf after the tree: 8,300 links stay on
one leaf and 461 cross leaves (release 1.0: 8,295 and 457), and 51 links
had less than 12 ps of hold before repair (release 1.0: 37). Each SRAM
clock hangs on its own buffer from the tree net that brings it closest to
70 ps before the earliest register that drives the macro, at SS. The macros'
clocks come 37 to 87 ps ahead of the register mean at SS and 24 to 55 ps at
FF (release 1.0: 52 to 94 and 30 to 59). Hold repair added 1,156 cells after
the tree and 1,455 on the global routes (release 1.0: 1,020 and 1,168). In
sign-off the worst hold at FF is +8.2 ps, on a pass-through input, and the
next is +9.9 ps, into a sample bank's inputs.

13.5 Release figures
--------------------

The grade's figures (run grade_record, whose record is in runs/signoff.csv,
repeated to the last digit by run release_1_2, a clean-checkout ``make
signoff`` of commit aeab3b3 under the release bars) are given beside
release 1.1's in the following table.

=================================  ======================  ======================
Figure                             Release 1.1             Release 1.2 (grade)
=================================  ======================  ======================
Core clock                         903 ps (1.107 GHz)      857 ps (1.1667 GHz)
Synthesized cells                  35,592                  35,918
Placed cells without taps          40,892                  42,336
SLVT cells                         0                       939 (2.2%)
Utilization at the floorplan       54.1%                   54.3%
Setup slack, func, SS              +42.6 ps                +34.5 ps
Setup slack, func, TT and FF       +178.5 and +250.7 ps    +162.1 and +222.6 ps
Hold slack, FF                     +8.4 ps                 +8.2 ps
Setup slack, shift, SS             +573.5 ps               +537.7 ps
Static drop, VDD and VSS           1.47% and 1.49%         1.54% and 1.57%
Power at TT, workload              63.1 mW                 66.2 mW
Leakage at TT, logic cells         53.1 uW                 58.5 uW (SLVT 6.3)
Burst analysis                     1,024 cycles            1,024 cycles
Round over eight lanes             8,192 cycles            8,192 cycles
Capture to last tap                777 cycles              777 cycles
=================================  ======================  ======================

The power leaves out glitch power, as in releases 1.0 and 1.1. Of the
27,547 compare points of the final netlist against the RTL, 447 rest on 64
random runs of 20,000 cycles, in the same four arithmetic units as before
(778 in release 1.1); the others were proved.

14. Release 1.3: spare cells for metal-only changes
===================================================

Release 1.3 is the 112G grade (section 13) laid out again with groups of
spare cells spread over its standard-cell area, so that a later change of
control or read-path logic can be made in the metal layers alone. Its
function, targets, outline, pins and macro places are the grade's, and its
LEF equals release 1.0's. It is called the base here, since the metal-only
change itself is a later release. Releases 1.0, 1.1 and 1.2 are built as
before, and ``make signoff`` checks that their routed DEFs equal the
recorded ones.

14.1 Targets
------------

The grade's targets hold under its locked limits (section 13.1, signoff/
genk_ae_112g.limits.toml): release 1.1's function, ``clk`` at 0.857 ns closed
at SS, TT and FF, the specification's port budgets, static drop within 2%,
SLVT at most 28% of cells, the 2,698 slice registers within 2 um of their
sites, 16 chains that flush, the throughput figures, and the die, pins and
macro places of release 1.0. The base adds these:

- Spares as planned below: about 50 to 60 groups placed by region, none
  under a macro or its halo, on a slice register's site or in a keep-out.
- Reach: every standard cell within about 15 um of a group.
- Capacity: for every unit, the groups within 40 um of its placed cells hold
  at least 9 flops and 71 gates, the size of release 1.1's change, taken as
  the example of a small change.
- Utilization at the floorplan, the spares included, inside the band of 54%
  with 1% either way.

14.2 The group
--------------

Each group holds what a small change of control logic takes, all LVT and
none of them a cell that the flow bars. Combinational spares have every
input on the group's own tie cells (the NAND and AOI inputs on the tie-high
cell, all others on the tie-low cell), their output open, and are
dont_touch, as are the tie cells and their nets, so that no repair sizes,
removes or reuses them. The spare flops are SDFHx1, the design's scan flop
type, which has no reset. They take the core clock port's net as ordinary
sinks of the tree, which stops at a dont_touch flop, so they are left free
of dont_touch. Their data input is on the tie-low cell and their scan
enable on ``scan_en``.

==========  =====  =========  ==========
Cell        Count  Width, um  Area, um2
==========  =====  =========  ==========
INVx1       2      0.162      0.087
BUFx2       2      0.270      0.146
NAND2x1     2      0.324      0.175
NOR2x1      2      0.324      0.175
XOR2x2      1      0.594      0.160
AOI22x1     1      0.540      0.146
OAI22x1     1      0.540      0.146
SDFHx1      2      1.350      0.729
TIEHIx1     1      0.162      0.044
TIELOx1     1      0.162      0.044
Group       15     6.858      1.852
==========  =====  =========  ==========

The group stands in two rows of 0.27 um, 3.456 um wide: the two flops with
the tie-low cell and the XOR in the upper row, the other cells in the lower.
That fits the narrowest channel's rows (4.1 um).

14.3 Spread by region
---------------------

One lattice cannot reach all three memory channels (review finding S1), so
the groups are placed by region. flow/spare_groups.tcl finds the rows, the
macros and their halos (the gap between each macro and the rows cut around
it, 2.0 to 2.3 um), the slice registers (the fixed sequential cells that the
slice placement put on their sites) and the placement blockages in the
database, and derives the regions: the memory region is the macros that
begin in the core's west half, its channels are the gaps between their
merged x spans, the capture strip lies under them and the read strip over
them, and the analysis region is the rest of the core east of them. In each
region the targets are spread evenly, at most ``SPARE_PITCH`` (20 um) apart,
and each group takes the free place on two adjacent rows nearest its target,
no farther than half a pitch in x and in y.

==========  ======================  ======  ==================  ===========
Region      Extent (um)             Groups  Spacing             Layout
==========  ======================  ======  ==================  ===========
Channel A   x 19.8 to 26.8          5       17.7 um in y        column on
                                                                its centre
Channel B   x 64.3 to 71.2          5       17.7 um in y        column on
                                                                its centre
Channel C   x 100.4 to 104.4        5       17.7 um in y        column on
                                                                its centre
Capture     y 1.1 to 15.1,          6       19.3 um in x        row at y 7.8
strip       x 1.1 to 116.8
Read strip  y 103.7 to 113.7,       6       19.3 um in x        row at y 108.3
            x 1.1 to 116.8
Analysis    x 116.8 to 226.2        36      18.2 um in x,       grid
region                                      18.8 um in y
All                                 63                          116.7 um2
==========  ======================  ======  ==================  ===========

The settings add keep-clear boxes (``SPARE_AVOID``) around the congested
spots of the grade's placement and global routes, so that a later change
finds routing room near each group: the pass-through inputs crossing
channel B's south end near x 61 um and y 23 um, the mouth of channel B, the
column lattice near x 200 um, and the strip between the last column and the
coefficient store (x 209.5 to 216 um). Channel B's lowest group therefore
stands 1.9 um north of its target, still inside the channel. The two grid
targets over the coefficient store take the nearest free place west of the
strip (x 206.0 um), 9.3 um from their targets, and the grid target beside
the lattice's congested part moves 2.6 um west. Every other group lies
within 1.8 um of its target. The floorplan's utilization rises from the
grade's 54.27% to 54.73% with the spares counted (review finding S4).

14.4 Insertion
--------------

The groups are created by flow/spare_groups.tcl in the step after global
placement, which the layout settings name in ``SPARE_GROUPS_TCL`` (unset in
flow/config.mk, so releases 1.0 to 1.2 have none). The stitching step
sources it ahead of collecting the scan flops, so the spare flops join the
chains by place like any other scan flop, and the reordering by clock leaf
after the tree keeps them there (review finding S3). The groups are placed
FIRM (FIXED in the DEF), so that legalization and every repair place
around them. The script writes the group report, spare_groups.txt, with
each group's region and site, which the spare check holds the layout to, and
both chain reports count the spare flops.

The base's build (spare/spare.mk, spare/config.mk) differs from the grade's
only in these items:

==  ====================  =====================================================
#   Item                  The base
==  ====================  =====================================================
1   Build folder          build/spare, run by spare/spare.mk with the
                          Makefile's own stages on the grade's sources, design
                          file and constraints
2   Layout settings       spare/config.mk: the spare script, its pitch and
                          keep-clear boxes, and a hold margin of 15 ps (the
                          grade's 12); everything else is grade/config.mk and
                          flow/config.mk
3   Spare groups          63 groups after global placement, ahead of the
                          stitching (section 14.3)
4   Checks                the spare check (scripts/check_spares.py) in the own
                          checks and, on the placed layout, in CI; the
                          utilization check counting the spares
5   Sign-off              signoff/genk_ae_112g_spare.toml: the grade's limits,
                          design file and modes, the base's files, the grade's
                          faults on the base, and eleven faults of the spare
                          and utilization checks
==  ====================  =====================================================

14.5 Closure, clock tree and hold
---------------------------------

Closure is the grade's: synthesis with LVT only (35,927 cells, the grade's
netlist), the SLVT swap of failing paths after the tree and on the global
routes, then sizing. Four layouts were run (runs/spare_base.rst); the
fourth, run spare_4, is the base, and run spare_record is its whole
sign-off that wrote its record. Its figures beside the grade's are given
in the following table (the flow's own up to global routing, sign-off's
after; the grade's from runs grade_first and grade_record).

=======================================  ===================  ===================
Figure                                   Grade (grade_first)  Base (spare_4)
=======================================  ===================  ===================
Setup WNS at placement, SS               +18.5 ps             +17.7 ps
After the tree, before and after swap    -113.7, -67.4 ps     -128.2, -49.2 ps
Cells swapped after the tree             3,556                2,940
After the tree, sizing and hold, SS      +21.6 ps             +15.2 ps
SLVT cells after the tree                1,671                944
Global routes, after the swap            +24.1 ps             +20.7 ps
SLVT cells in the routed block           939 (2.2%)           329 (0.8%)
Scan links on one leaf, across leaves    8,300, 461           8,423, 464
SRAM clocks ahead of the register        37 to 87 ps,         32 to 70 ps,
mean, SS and FF                          24 to 55 ps          21 to 43 ps
Hold cells after the tree, on the        1,156, 1,455         1,495, 862
global routes
Register mean clock arrival, SS          250.1 ps             227.6 ps
Sign-off setup, func, SS, TT, FF         +34.5, +162.1,       +36.7, +178.4,
                                         +222.6 ps            +237.5 ps
Sign-off hold, FF                        +8.2 ps              +6.6 ps
Sign-off setup, shift, SS                +537.7 ps            +557.8 ps
Static drop, VDD and VSS                 1.54% and 1.57%      1.51% and 1.57%
Power at TT, workload at 857 ps          66.16 mW             66.40 mW
Logic cells, routed                      42,336               42,674
Utilization at the floorplan             54.27%               54.73%, spares
                                                              included
=======================================  ===================  ===================

The spare flops add 126 sinks to the core clock tree, beside 8,777 scan
flops and the other sinks; each spare flop is 6 to 8 cells from the
``clk`` port, through buffers only. The hold plan was derived again on the
base's tree by the same scripts: scan order by clock leaf, and each SRAM
clock on its own buffer from the tree net that brings it closest to 70 ps
before its earliest driving register at SS. Hold repair aims at 15 ps, 3 ps
above the grade's, because on the base's first layout (run spare_1) sign-off
read the pass-through inputs' hold at FF 7.1 ps below the flow's aim of
12 ps.

14.6 Reach and capacity on the routed layout
--------------------------------------------

The spare check (``make spare-check``, scripts/check_spares.py) measured on
the routed base (run spare_4): every one of the 41,729 standard cells other
than taps, fill and the spares lies within 12.2 um of a group. For every
unit, the groups within 40 um of its placed cells are given in the following
table, against the 9 flops and 71 gates of the example change (7 groups).

=====================  ======  ======  =====  =====
Unit                   Cells   Groups  Flops  Gates
=====================  ======  ======  =====  =====
Reset synchronizers    30      13      26     143
APB bridge             470     21      42     231
Register file          1,885   29      58     319
Tap port               45      26      52     286
Coefficient store      349     40      80     440
Update                 796     33      66     363
Metric                 1,715   31      62     341
Timing correlator      1,297   31      62     341
Capture                922     44      88     484
Correlator array       18,259  45      90     495
Pass-through           1,552   45      90     495
Error generator        4,111   53      106    583
Reader                 3,535   62      124    682
=====================  ======  ======  =====  =====

The least served are the reset synchronizers and the APB bridge at the north
edge, with 13 and 21 groups, so a change the size of release 1.1's fits there
with room to spare (review finding S2).

14.7 A later metal-only change
------------------------------

A metal-only change keeps every cell, filler and decap cell where it is and
changes only wires and vias on M1 to M7. It may move a spare's inputs from its
tie cells to signal nets and join its output to its loads, take a spare flop's
data input from its tie-low cell and its output to the new logic (the flop is
already clocked by the tree and on a chain, so the chain report and the scan
shift check stay valid), and cut and rejoin signal nets of the design. It may
not add, remove, move or resize any cell, and the supply straps on M8 and M9
and their vias from M7 up stay as they are. A change that needs more than the
groups within reach of its logic, or a new clock gate, needs new base layers.

The change's sign-off configuration will carry a [frozen] table that holds
the base layers to the base's routed DEF:

::

   [frozen]
   start  = "build/spare/genk_ae/results/asap7/genk_ae/base/6_final.def"
   keep   = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
   layers = ["V7", "M8", "V8", "M9"]
   reason = "a metal-only change of the spare-cell base: every cell, filler
             and decap cell stays in place, and the supply straps stay as
             they are; only signal wires and vias on M1 to M7 change"

The spare check takes the list of the spares that the change uses, since
those have left their ties and open outputs (section 15.6).

14.8 Release
------------

Release 1.3 is commit 4fc85d0. A clean-checkout ``make signoff`` of that
commit under the release bars (run release_1_3, runs/release_1_3.rst, 56
minutes) built all four layouts, found the routed DEFs of releases 1.0, 1.1
and 1.2 equal to their recorded sums and the base's equal to run spare_4's,
and signed off all four configurations with empty pending lists; the own
checks, the spare check and the views checks passed on every layout.


15. Release 1.4: pausing clamped lanes by a metal-only change
=============================================================

Release 1.4 lets the engine take a lane whose state an update clamped out of
the request schedule by itself, instead of adapting it until software reacts
to its ``SATURATED`` bit. It is made on the routed spare-cell base (section
14) by a change of the metal layers alone, the first use of its spares.
Releases 1.0 to 1.3 are built as before, and ``make signoff`` checks that
their routed DEFs equal the recorded ones.

15.1 Function
-------------

``CTRL`` bit 1 is ``pause_clamped``, read and write, reset 0, written with
``pstrb[0]`` like ``CTRL.enable``, cleared by a core reset and kept by an APB
reset alone. The capture unit's request raise and round-robin choice read
the effective schedule ``SCHEDULE & ~(SATURATED & {8{pause_clamped}})`` in
place of ``SCHEDULE``, at each request decision only, and ``SCHEDULE`` reads
back as written. A paused lane gets at most one more update, from the burst
requested or open when its bit was set, with ``REQ_LEAD`` at its reset
value. The Genk-AE Interface Specification, section 5.2, gives the rules in
full. With ``pause_clamped`` at 0 the engine behaves as release 1.1 in every
cycle, so every target in cycles holds for that setting.

The RTL change (eco/pause/pause_rtl.patch) adds one register,
``pause_clamped_q``, a plain ``clk`` flop with a synchronous reset like
``enable_q``, its read path on bit 1 of ``CTRL``, and the gate term of each
lane's schedule bit at the source in the register file. make applies it,
with the bench patches, to a copy of exactly the sources that the base was
built from (release 1.1's, build/pause/src). The resynthesized patched RTL is
the reference of the change's equivalence proof.

15.2 Mapping onto the spares
----------------------------

The change is mapped by hand onto four spare groups beside the register
file, as the table eco/pause/pause_table.tsv of 115 (instance pin, net) rows
with 29 new nets. A row may name any pin, so that a cut is a row like any
other: the capture unit's loads of each ``SCHEDULE`` flop move to the gated
net of the same polarity, and the read-data register's bit 1 input moves
from its inverter to an OAI22 that adds the ``CTRL`` read term. The
``SCHEDULE`` flops keep their read path and scan links, so ``SCHEDULE`` reads
back as written. The register is built four times, once in each group, as
copies that load the same next state, so that the pause term of each lane
stays inside its group (section 15.4). Each spare flop has no reset pin, so
its reset is in its data logic, ``!rst & (select ? pwdata[1] :
pause_clamped)``, which the RTL writes the same way.

The spares that the table uses are listed by group in the following table.

============  ======================================  ====================================
Group         Spares used                             Function
============  ======================================  ====================================
analysis_32   flop0, AOI22, 2 NOR2, NAND2, OAI22,     pause_clamped with its next-state
              inverter, 2 buffers                     logic, buffers to the other copies,
                                                      the CTRL read term
analysis_31   flop1, OAI22, AOI22, 2 NOR2, 2 NAND2,   copy; lanes 0, 1 and 2
              2 inverters
analysis_25   flop0, OAI22, AOI22, 2 NOR2, 2 NAND2,   copy; lanes 3, 4 and 5
              2 inverters
analysis_26   flop0, OAI22, 2 NOR2, NAND2, inverter   copy; lanes 6 and 7
Total         4 flops and 29 gates of 945 spares
============  ======================================  ====================================

A lane's gate takes one of three forms, as the group's cells allow. Lanes
0, 4 and 7 take an OAI22 of the inverted flag, the copy's output (the
inverted register) and the schedule bit, which an inverter makes from the
flop's output where the base has no such net. Lanes 1 and 3 take an AOI22
of the flag, the register (an inverter of the copy's output) and the
inverted schedule bit, and an inverter after it. Lanes 2, 5 and 6 take two
NOR2 and a NAND2 used as an inverter. The table touches 67 nets: the 29 new
ones, the eight ``SCHEDULE`` flop outputs and the base's inverter of bit 0,
eight nets of the ``SATURATED`` flags (six flop outputs and two inverter
outputs), the four copies' outputs, seven nets of the base that the new
logic reads (the ``CTRL`` write select and its inverse, write data bit 1,
the core reset, two nets of the word decode and the register read), the
read-data register's old input pair, and the tie nets of the four groups.
Their new wiring runs on M2 to M7 (section 15.5).

15.3 Stage
----------

eco/pause/pause.mk runs these steps on the routed base's database:

1. The base's routed DEF is compared with run spare_4's whole SHA-256 sum
   (runs/spare_base.rst), since the rows name the base's synthesized nets;
   the stage stops on a difference.
2. A session of the router applies the table (flow/pause_edits.tcl), checks
   that every cell stays with its master, place and status and that every
   touched net has one driver, and unroutes the touched nets.
3. A scratch session from that DEF holds every other net as special wiring
   and routes the touched nets (flow/eco_route.tcl, as in release 1.1); the
   splice (flow/eco_splice.py) takes their wiring back into the DEF and
   checks that every other net, cell and statement equals the base's.
4. The flow's report and GDS stages write the final database, netlist, DEF,
   SPEF and GDS in variant pause, and the splice check runs again on the
   final DEF.

No cell is added, removed, moved or resized, no diode is inserted, and the
fillers and decap cells stay. Slew, hold and antennas were left to the
router's layer choice and the choice of spares; none needed more.

15.4 Timing before and after
----------------------------

The first layout (run pause_1) used one copy of ``pause_clamped``, whose QN
drove all eight lanes and the read term across the four groups. Timing at
SS with the flow's parasitics read -126.2 ps on the path from that copy
through its inverter, an AOI22 and an inverter into the capture unit's
request timer: the flop's QN drove 18.2 fF at a slew of 232 ps (159 ps), the
inverter 14.2 fF (120 ps). The capture unit's logic from the schedule to
the timer takes about 530 ps of the 857 ps period, and the base's paths
through the schedule bits had 158.7 ps of slack. The second layout (run
pause_2) gives each group its own copy, buffers the next state to them, and
puts each lane's pause term at most three light gates from its copy. The
worst slack through the spares used is then +54.0 ps at SS, from a
``SATURATED`` flop, and the block's worst slack at each corner equals the
base's. runs/pause.rst gives the paths before and after.

15.5 Frozen figures
-------------------

The change's configuration, signoff/genk_ae_112g_pause.toml, includes the
grade's locked limits and holds the layout to the base's routed DEF with
the [frozen] table of section 14.7. Its goals and figures are given in the
following table.

==================  ==========  ========
Figure              Goal        Change
==================  ==========  ========
cells_added         0           0
cells_removed       0           0
cells_resized       0           0
cells_moved         0           0
nets_rerouted       67 at most  67
==================  ==========  ========

The touched nets' new wiring is 105.2 um on M2, 198.1 on M3, 280.5 on M4,
186.9 on M5, 63.3 on M6 and 14.9 on M7, with 806 vias (doc/pause.png).
The layers V7 to M9 and every other net's wiring are the base's.

15.6 Spares left
----------------

The spare check takes the used list (``SPARES_USED``, written from the
table) and holds the 33 used spares to their planned sites, masters and
fixed status, and the 912 others to their ties and open outputs as before.
Its reach and capacity are those of the spares left: every standard cell
lies within 12.2 um of a group's unused flops and gates, and every unit
keeps at least 13 groups within 40 um, the least being the reset
synchronizers' 22 flops and 114 gates (run pause_2).

15.7 Release
------------

Release 1.4 is commit 0a810e3. A clean-checkout ``make signoff`` of that
commit under the release bars (run release_1_4, runs/release_1_4.rst, 85
minutes) built all five layouts, found the routed DEFs of releases 1.0 to
1.3 equal to their recorded sums and the change's equal to run pause_2's,
and signed off all five configurations with empty pending lists; the own
checks, the spare checks and the views checks passed on every layout.


16. Release 1.5: power recovery of the 112G grade
=================================================

Release 1.4 draws 66.4 mW at TT on the workload, the most of any release,
and the 64 engines of a chip make that 4.2 W. Release 1.5 is release 1.4's
function, ``pause_clamped`` included, synthesized and laid out again for
less power. It keeps the grade's constraints (``clk`` at 0.857 ns in the
functional mode and 5.0 ns in scan shift), floorplan, pins, macro places,
grid and slice scripts, and the base's spare step with its 63 groups, so it
drops into the same slot and takes later metal-only changes like the base.
It is not a metal-only change. Releases 1.0 to 1.4 are built as before, and
``make signoff`` checks that their routed DEFs equal the recorded ones.

16.1 Where the power went
-------------------------

Sign-off's power is the Liberty power of every instance at TT with the
workload's activity, plus the specification's macro estimates (3.162 mW a
wide bank and 1.054 mW a narrow one), which are constant.
scripts/power_triage.py splits a sign-off run's figure by kind, unit,
register group and tree level and fails unless the parts add up to the
total. Release 1.4's figure is split in the following table
(runs/power_triage_1_4.txt).

=========================  ======  ======
Part                       mW      Share
=========================  ======  ======
Macro clock energy         28.25   42.5%
Macro, other Liberty       1.21    1.8%
Macro estimates            17.92   27.0%
Clock tree                 3.66    5.5%
Registers                  7.76    11.7%
Clock gates                0.18    0.3%
Combinational              7.43    11.2%
Total                      66.40   100%
Of which standard cells    19.03   28.7%
=========================  ======  ======

The macro models charge 1.345 pJ on every edge of the clock pin, whatever
``ce_in`` is, and every macro was clocked on every cycle. On the workload
the bank pairs' chip enables are high on 9.6% of the cycles and the
coefficient store's on 3.3%, against the 25% and about 5% that the plan
assumed. Of the standard cells, the 776 pass-through flops (2.13 mW) and the
160 data flops of the capture port (0.40 mW) are the only large register
groups clocked on every cycle. The tree's 645 BUFx12f draw 3.66 mW, 2.11 mW
of it in the 429 leaf buffers, which drive about 19 registers each.

16.2 Gated clocks
-----------------

The RTL change (eco/power/power_rtl.patch) adds two kinds of clock gate.
make applies it after exactly the patches that release 1.4 was built from
(release 1.1's, then the pause patches) in a copy of its own,
build/power/src, which no earlier build reads.

- Each SRAM wrapper (``ae_sram_wide``, ``ae_sram_narrow``) puts
  ``ae_clock_gate`` ``u_clock_gate`` in front of its macro's clock pin. The
  enable is the macro's registered chip enable (``bank_ce_q`` in the
  reader, ``ram_ce_q`` in the coefficient store), and the test enable is
  ``scan_en``, so shift clocks the macros as before. ``ce_in`` stays
  connected. A macro sees an edge only in a cycle that accesses it.
- The capture unit's 160 data flops ``port_data_q`` load behind a clock
  gate ``u_port_gate`` enabled by ``cap_valid``. Their value is read only
  behind ``port_valid_q``, and ``cap_valid`` is high on 19% of the
  workload's cycles.

The gate's enable is a register output, so it has a whole cycle less the
branch lead and the gate's own delay. Sign-off reads +408.9 ps of setup on
the macro gates' enables at SS and +101.1 ps of hold at FF, and +233.1 ps
of setup at SS on the capture gate's enable from the ``cap_valid`` port
(run power_12).

16.3 Macro clock branch
-----------------------

The flow's SRAM branch of section 8.5 takes the gate in place of the
BUFx4f. With ``SRAM_CLOCK_GATE_CELL`` set (ICGx4_ASAP7_75t_L for this
release, unset by default so that earlier builds keep the buffer),
flow/cts_pre.tcl holds the gate's clock pin off the tree instead of the
macro's, and flow/cts_post.tcl sizes the gate to that cell, places it at
the macro's clock pin and hangs its clock pin on the tree net that brings
the macro's pin closest to 70 ps ahead of the earliest register driving its
inputs at SS. The lead and the hold plan are thereby derived again with the
gate's delay in the branch.

The macro's clock pin is 25 fF and its tables end at 227 ps of slew. A
one-x gate gives about 325 ps of slew into it at SS (review finding L1).
The four-x gate gives the figures of the following table (run power_12,
cts_sram_clock.txt, flow parasitics), against the base's buffer branch.

==============================================  ==============  ================
Figure                                          Base (BUFx4f)   Release 1.5
==============================================  ==============  ================
Slew at the macro clock pin, SS                 n/a             61.2 to 62.0 ps
Slew at the macro clock pin, FF                 n/a             28.9 to 29.6 ps
Ahead of the register mean, SS                  32 to 70 ps     56.5 to 65.4 ps
Ahead of the register mean, FF                  21 to 43 ps     30.5 to 38.6 ps
Ahead of the earliest driving register, SS      n/a             52.2 to 60.4 ps
==============================================  ==============  ================

In sign-off the macros' input hold is +71.1 ps at SS, +34.3 ps at TT and
+10.9 ps at FF, the last on a sample bank's write data and the block's
worst hold. The read capture keeps at least +116.2 ps of hold.

16.4 Clock tree
---------------

The leaf buffers of the grade's tree drive about 19 registers each, so a
BUFx12f is larger than its load needs. Its internal energy is about twice a
BUFx6f's (1.09 against 0.56 fJ a rise at 23 fF, TT) and its input pin
2.44 against 1.25 fF. The release builds the tree of BUFx6f under a BUFx12f
root, and aims the leaves at 55 ps of slew at SS, where the tree builder's
own aim is the library's 32.6 ps. The tree then has 642 buffers, 563 of
them leaves, and the largest group of buffers (294) drives 17 to 32 pins
each (runs/power_triage_1_5.txt). It draws 2.98 mW against release 1.4's
3.66 mW in 645 BUFx12f. Sign-off holds the clock pins' slew to 60 ps at TT
and reads 34.3 ps (run power_record).

The settings are variables of flow/config.mk whose defaults give the earlier
behaviour: ``CTS_BUF_LIST``, ``CTS_ROOT_BUF``, ``CTS_LEAF_SLEW`` and
``POWER_RECOVER_PERCENT`` (power recovery after the tree's repair, tried
and not kept). The base was rebuilt to its recorded DEF sum after each of
them was added.

16.5 Measures
-------------

Each measure was run as a whole layout with sign-off's power, slack and
electrical checks on it (runs/power.rst). The macro part is 21.63 mW in
every run (2.51 mW clock energy, 1.21 mW other Liberty power, 17.92 mW
estimates). The runs are listed in the following table; slacks are
sign-off's worst at any corner.

=========  =====================================  ======  ======  ======  ======
Run        Change                                 Total   Cells   Setup   Hold
                                                  mW      mW      ps      ps
=========  =====================================  ======  ======  ======  ======
(1.4)      release 1.4, the start                 66.40   19.03   +36.7   +7.5
power_1    macro clock gates, four-x, as branch   40.44   18.81   +40.9   +3.3
           drivers
power_2    tree of BUFx4f, BUFx6f and BUFx12f     40.54   18.91   +31.2   +0.9
power_3    power recovery after the tree's        40.38   18.75   +35.9   +5.8
           repair
power_4    flops barred from sizes x2 to x4       40.55   18.92   +29.7   +1.2
power_5    as power_4, clusters of 32             40.54   18.90   +34.2   +5.2
power_6    tree of BUFx6f, BUFx12f root           39.99   18.36   +28.2   +4.9
power_7    as power_6, flops barred as power_4    40.20   18.56   +26.4   +1.0
power_8    BUFx12f tree, leaf slew aim 55 ps      40.72   19.09   +29.5   +4.9
power_9    BUFx6f tree, leaf slew aim 55 ps       40.23   18.60   +37.9   +6.4
power_10   as power_6, capture data gated         40.07   18.44   +28.6   +4.6
power_11   as power_10, leaf slew aim 45 ps       39.70   18.07   +38.3   +7.0
power_12   as power_10, leaf slew aim 55 ps       39.46   17.83   +40.7   +10.9
=========  =====================================  ======  ======  ======  ======

The savings of the measures kept are the following.

- Macro clock gates (power_1): the macros' clock energy falls from 28.25 to
  2.51 mW, and the standard cells lose 0.22 mW, mostly the switching of the
  nine 25 fF clock pins.
- Tree of BUFx6f under a BUFx12f root (power_6): 0.33 mW of the tree with
  the library's slew aim, at the cost of about 800 leaves of five to eight
  registers.
- Capture data gate (power_10): 0.38 mW of registers.
- Leaf slew aim of 55 ps (power_12): the tree falls to 2.98 mW with 563
  leaves, and setup and hold both gain on run power_10.

Power recovery after the tree's repair (power_3) sized 1,100 cells down,
but the repair on the global routes took most of it back (0.07 mW). Barring
the flop sizes x2 to x4 (power_4, power_5, power_7) saved 0.3 mW of
registers, but the repairs then sized logic up and the tree grew. A list of
three buffer sizes (power_2) built more levels and 835 buffers, and BUFx12f
with the slower aim (power_8) drew more than the grade's tree. Layouts
differ by about 0.2 mW in the tree and the logic from any change upstream
(power_6 against power_10), so each saving is read from the part that the
measure acts on.

16.6 Timing before and after
----------------------------

Release 1.5's slacks (run power_record, the layout of run power_12) are
given beside release 1.4's (its layout signed off again from commit 61be0c2
for the triage) in the following table.

=================================  =============  =============
Figure                             Release 1.4    Release 1.5
=================================  =============  =============
Setup slack, func, SS              +36.7 ps       +40.7 ps
Setup slack, func, TT              +178.2 ps      +190.8 ps
Setup slack, func, FF              +238.2 ps      +235.7 ps
Hold slack, FF                     +7.5 ps        +10.9 ps
Setup slack, shift, SS             +557.1 ps      +503.8 ps
SLVT cells                         329 (0.8%)     606 (1.4%)
Placed cells without taps          42,674         43,058
=================================  =============  =============

The worst functional setup path at SS runs from a correlator group into a
column sum (release 1.4: a column sum into its snapshot register). The
worst hold at FF moves from a pass-through input to a sample bank's write
data (section 16.3).

16.7 Verification
-----------------

Release 1.4's whole bench, unchanged (12 runs), passes on release 1.5's RTL
and final netlist. ``make power-same`` runs each of those runs on release
1.5's RTL and on release 1.4's, with a port monitor bound into the top
(eco/power/port_trace.sv), and compares every output but ``scan_out`` cycle
for cycle from the first ``clk`` or ``pclk`` edge after both resets are
first released. All 12 runs were equal over 1,005,300 cycles (858,203 on
``clk`` and 147,097 on ``pclk``). The comparison was seen to fail on a
one-cycle shift of ``cap_req`` (12 of 12 runs differ) and on a missing
trace.

A gate that stays open, or closes a cycle late, is invisible to the
function, because the extra edge comes with the chip enable low. The
release's macro models (eco/power/models/) therefore flag a rising edge at
the macro clock pin with ``ce_in`` low in a functional cycle. They read
``scan_en`` from eco/power/models/scan_mode.sv, a package variable driven by
a probe bound into ``genk_ae``, so the models also compile alone. Shift
opens every gate and is not flagged. The sign-off configuration holds three
gate faults: the enable tied high, the gate closing a cycle late and the
gate opening a cycle late. All three fail the bench on the models' flag, and
the last also fails on data with the plain models ("tap: lane 0 burst 0
transfer 0 expected addr 00 value 3c5, seen addr 00 value 1db").

Mutants were caught 30 of 30 and 20 of 20 (3 and 1 proved equivalent, 1 set
aside by sign-off's rule), and coverage is 98.8% of lines (924 of 935) and
97.5% of branches (358 of 367).

16.8 Targets and figures
------------------------

The targets are the grade's under its locked limits (section 13.1) and two
power goals of the release's own locked limits,
signoff/genk_ae_112g_power.limits.toml, which includes the grade's. The
standard cells' goal is 95% of release 1.4's 19.03 mW. The targets and the
figures of run power_record, the sign-off of run power_12's layout that
``make power-final`` rebuilds (routed DEF SHA-256 beginning
ce737ab6df030224), are given in the following table.

=================================  ======================  =========================
Target                             Limit                   Release 1.5
=================================  ======================  =========================
Core clock, func and shift         0.857 ns and 5.0 ns     0.857 ns and 5.0 ns
Release 1.4's bench                every run passes        12 of 12 runs, RTL,
                                                           synthesized and final
                                                           netlists
Outputs against release 1.4        equal cycle for cycle   12 of 12 runs, 1,005,300
                                                           cycles
Burst analysis                     1,024 cycles            1,024
Round over eight lanes             8,800 cycles            8,192
Capture to last tap                1,100 cycles            777
Mutants caught                     26/30 and 14/20         30/30 and 20/20
Line and branch coverage           90% each                98.8% and 97.5%
Setup slack, func, SS, TT, FF      0 or more               +40.7, +190.8, +235.7 ps
Setup slack, shift, SS             0 or more               +503.8 ps
Hold slack, func and shift         0 or more               +10.9 ps (FF)
Clock pin slew at TT               60 ps                   34.3 ps
Static drop, VDD and VSS           2% each                 1.52% and 1.48%
DRC beyond a stock block           none                    none in 145 of 276
                                                           windows, five draws
LVS and routing                    clean                   clean
Final netlist against RTL          proved equal            27,156 of 27,603 proved,
                                                           447 by random simulation
Die area                           26,075 um2 at most      26,075 um2
LEF of the slot                    release 1.0's           equal, 1,092 pins
Slice registers after routing      within 2 um             all 2,698 on site
Scan shift, 16 chains              every chain flushes     16 of 16
Utilization at the floorplan       54%, 1% either way      54.8%, spares included
SLVT share                         at most 28%             1.4% (606 cells)
Spare groups                       63                      63, at their sites
Reach of a group                   about 15 um             12.2 um at most
Capacity of each unit              9 flops and 71 gates    14 groups at least (28
                                   within 40 um            flops, 154 gates)
Power at TT, workload              48.0 mW at most         39.46 mW
Standard cells' power              18.07 mW at most        17.83 mW
=================================  ======================  =========================

Of the 39.46 mW, the macros' 21.63 mW are the models' estimate, 17.92 mW
of it the specification's constant estimates. The models charge the clock
energy on every edge, so most of the saving on the macros rests on them. A
compiled SRAM whose enable gates its own internal clock would already save
much of it, so the standard cells' figure is given beside the total. The
power leaves out glitch power, as in every release.

16.9 Release
------------

Release 1.5 is commit 7448f14. A clean-checkout ``make signoff`` of that
commit under the release bars (run release_1_5, runs/release_1_5.rst, 95
minutes) built all six layouts, found the routed DEFs of releases 1.0 to
1.4 equal to their recorded sums and release 1.5's equal to run power_12's,
and signed off all six configurations with empty pending lists; the own
checks, the spare checks and the views checks passed on every layout.

17. Release 1.6: the compact slot
=================================

Release 1.5 fills release 1.0's slot of 227.232 x 114.750 um (26,075 um2)
at 54.8%, with the standard cells on about 35% of the core beside the
macros. Release 1.6 is release 1.5, unchanged in function and power design,
in a slot at least 10% smaller: a die of at most 23,467 um2, which gives
back about 2,600 um2 an engine, 0.17 mm2 over the 64 engines of the switch.
It is built from release 1.5's sources (release 1.1's, the pause and the
power patches, in that order), and its synthesized netlist equals release
1.5's file for file (``make compact-same-netlist``, SHA-256 beginning
0997084f50e4d907). Releases 1.0 to 1.5 are built as before, and ``make
signoff`` checks that their routed DEFs equal the recorded ones. Every
figure of this section is from run compact_record, the whole sign-off of
run compact_14's layout (runs/compact.rst), unless another run is named.

17.1 Outline
------------

Release 1.5's synthesized cells after the scan swap (6,395.1 um2), its 945
spare cells (116.7 um2) and its nine macros (7,373.5 um2) make 13,885.3 um2,
which at 61% take a core of about 22,763 um2. A 2:1 die with release 1.0's
1.08 um margin has a core of (2H + 2.16) x H. H = 106.11 um is 393 rows of
0.27 um and the width 214.38 um is 3,970 sites of 0.054 um, so the die is
216.54 x 108.27 um (23,445 um2), exactly 2:1, with the core 2.02:1 inside
it. The utilization at the floorplan is 61.04% with the spares, and 61.05%,
1% either way, is the release's band in the project's check, in place of
the 54% band. The 393 rows keep one row for each of the 388 pass-through
bits (rows 2 to 389), so section 8's rule holds with five rows to spare.

The pins keep release 1.0's script (flow/pins.tcl), which places them from
the core's edges and middle: every pin on the same side, in the same order
and on the same layer as in release 1.0. The release's views check holds
the new LEF to release 1.0's sides, order and layers pin by pin (section
17.6).

17.2 Floorplan
--------------

The memory region keeps release 1.5's arrangement and width (113.7 um):
sample banks S0 to S3 with channels A and B of 11.0 um, the decision stack
with channel C of 8.1 um, no bank flipped, every pin edge on a channel and
no macro facing another's pins. The channels are sized by the banks' pins
(267 a side in the sample channels), which the narrower core does not
change, so the cut falls on the analysis region (10.7 um narrower and
6.5 um lower). The wide banks' read data leave the lower 37 um of their pin
edges and their address, enables and clock the top, so the south strip
holds capture, the bank write path and the read chain, and keeps release
1.5's 14.2 um of rows; the north strip takes the rest, 3.62 um (13 rows),
for address and control logic and the macros' clock gates. In release
1.5's layout the north strip held 92 um2 of cells on 7.6% of its rows; in
the compact layout it holds 108 um2 on 23.3%. The floorplan check holds the
strips to at least 14 and 3.5 um of rows (``STRIPS_LEAST``) beside the
banks' orientations and channels (review finding K1).

The slice and spare scripts find the memory region by the banks' instance
names and stop unless they find all eight, because decision banks 2 and 3
begin 1.8 um west of the compact core's middle, which the scripts had used
(K4). Written again from their floorplans, the slice placements of
releases 1.0, 1.2, 1.3 and 1.5 equal the built ones file for file.

The slice script's strips and margins are options (``SLICE_ARGS``). Each is
sized so that the cells that it held in release 1.5's routed layout fill it
at the analysis region's mean density on the new core (59%), and the east
strip is the coefficient store's width, its halo and 1 um (K2), as given in
the following table.

======================  ============  ============  ============================
Part                    Release 1.5   Release 1.6   Derivation
======================  ============  ============  ============================
Reader strip            14.0 um       14.75 um      801 um2 at 59% over 106.1 um,
                                                    and the 2 um halo
East strip              14.0 um       11.4 um       store 8.36 um, halo 2 um, 1 um
South margin            20.0 um       12.7 um       562 um2 at 59% over 74.5 um
North margin            14.0 um       9.9 um        438 um2 at 59% over 74.5 um
Column pitch            2.61 um       2.33 um       74.5 um over 32 slots
Bit band                78.6 um       83.5 um       core less the margins
Slot of a column        205 um2       194 um2       fixed margins: 164 um2
======================  ============  ============  ============================

The density by region of the release's layout (``scripts/region_density.py``
on the routed DEF, cells by their centres over the free rows) is given in
the following table beside release 1.5's.

=====================  ===========  ===========
Region                 Release 1.5  Release 1.6
=====================  ===========  ===========
South strip            32.9%        46.7%
North strip            7.6%         23.3%
Channel A              21.2%        22.1%
Channel B              37.6%        41.5%
Channel C              44.7%        58.8%
Reader strip           59.5%        59.9%
Analysis south margin  33.7%        34.3%
Column band            61.1%        65.0%
Analysis north margin  37.4%        44.7%
East strip             11.5%        12.1%
Analysis region        50.0%        55.9%
All standard cells     43.5%        51.7%
=====================  ===========  ===========

The column band holds 65.0% of its rows against the analysis region's
55.9%: the placer keeps the margins at 34% to 45% whatever their size, so
the band stays the densest part. It meets timing with +33.0 ps at SS on its
worst path, and the global router's last congested gcells lie in the
lattice's east part (x 193.2 to 194.4 um) and at x 162.5 um, none short of
tracks.

17.3 Power grid
---------------

The M7, M8 and M9 straps stand 20.85 um apart (``PDN_STRAP_PITCH``), so
that the eleventh M9 pair ends at the core's east edge and the east 15 um
of the core is fed from both sides; at release 1.5's 21.6 um pitch the last
pair ended 14 um short of the edge. The macro grid and the edge straps
beside the memory region and the store are release 1.5's. With the
specification's macro estimates the static drop is 1.36% on VDD and 1.47%
on VSS (release 1.5: 1.52% and 1.48%; run compact_1 with the same grid:
1.66% and 1.43%).

17.4 Clock, scan and spares
---------------------------

The tree keeps release 1.5's settings (BUFx6f leaves under a BUFx12f root,
55 ps leaf aim) and the gated macro branch with its 70 ps lead, derived
again on the new placement: the tree has 562 buffers in seven levels
(2.81 mW against 2.98 mW), the macro clock pins see 61.2 to 61.9 ps of slew at
SS, and sign-off reads the clock pins' slew at 32.8 ps at TT (at most
60 ps). The chains are ordered by clock leaf as before. The tree varies
from layout to layout: run compact_2's had 707 buffers and a level more
(3.37 mW).

``scan_en`` reaches 9,054 pins. Three of release 1.5's twelve layouts
missed the 0.32 ns slew bound on a few of them, and the compact layouts
read 294 to 298 ps with the flow's own buffering (runs compact_1 and
compact_2): the estimates read the cone's nets 1.6 to 2.3 times faster than
the routed layout's extraction, and the timing repairs after the tree
remove, downsize and rebuffer its cells, since a constant net has no
timing. The release builds the cone's buffering on its own after the tree
(flow/scan_enable.tcl): every other net held, ``scan_en``'s case analysis
lifted, a repair to half the library's slew on estimates (160 ps) with no
wire longer than 40 um, and then the cone's nets and buffers held
``dont_touch``. Every layout run reports the cone's worst slew at SS at
placement and on the routed layout (``make compact-final``): 142.0 ps and
185.0 ps in the release's layout, and sign-off's electrical check reads no
pin over its bound at any corner.

The pass-through inputs bind hold at FF: the stage-1 registers take their
clock about 25 ps after the registers' mean arrival, from which the port
budgets count, and the estimates read the long wire from the pin, and the
port buffer with it, slower than the extraction (a one-x delay cell 50 ps
after the tree, 33 ps routed), so sign-off read these paths 4 to 18 ps
below the flow's 15 ps aim, once at -2.6 ps (runs compact_1 to compact_5).
A higher aim for every path cost 7,022 cells after the tree against 2,088
(run compact_6). The release gives the pass-through and scan inputs an aim
of their own (flow/hold_inputs.tcl, ``HOLD_INPUT_PORTS`` and
``HOLD_INPUT_MARGIN``): after global placement each port buffer moves
beside the register that it feeds, so that the long wire is the port's own;
after the tree each takes slower cells (from BUFx8 down to HB4xp67, no cell
added) until its registers' hold reaches 42 ps on estimates, and is then
held ``dont_touch``. Sign-off's worst hold at FF is +12.3 ps (release 1.5:
+10.9 ps).

The spare step keeps the base's 63 groups and their capacity by unit: its
pitch is 19.5 um, since 20 um cuts the compact core's 98.65 um analysis
region into five columns of groups (57 groups), and its keep-clear boxes are
drawn again from run compact_1's global routes (K3): the south strip under
channel C's mouth and under the third sample bank, channel C beside the
ends of the decision stack, the column lattice's east part and one cell at
x 152 um. Every standard cell lies within 11.3 um of a group, and every unit
has at least 9 flops and 71 gates within 40 um; the spare check passes 15
of 15.

17.5 Timing, drop and power before and after
--------------------------------------------

Release 1.6's figures (run compact_record) are given beside release 1.5's
(run power_record) in the following table.

=================================  =============  =============
Figure                             Release 1.5    Release 1.6
=================================  =============  =============
Die                                26,075 um2     23,445 um2
Utilization at the floorplan       54.8%          61.0%
Setup slack, func, SS              +40.7 ps       +33.0 ps
Setup slack, func, TT              +190.8 ps      +197.1 ps
Setup slack, func, FF              +235.7 ps      +244.1 ps
Setup slack, shift, SS             +503.8 ps      +546.5 ps
Hold slack, FF                     +10.9 ps       +12.3 ps
Static drop, VDD and VSS           1.52%, 1.48%   1.36%, 1.47%
Clock pin slew at TT               34.3 ps        32.8 ps
Power at TT, workload              39.46 mW       39.26 mW
Standard cells                     17.83 mW       17.63 mW
Placed cells without taps          43,058         43,498
SLVT cells                         606 (1.4%)     905 (2.1%)
=================================  =============  =============

Of the standard cells' 0.20 mW less, most is in the pass-through and scan
inputs' port buffers (0.158 mW against 0.405 mW): beside their registers
they drive only the short wire to the register, and the long wire from the
pin is charged by the driver outside the block, whose load the Liberty view
gives as the pin's capacitance (``pt_in_data`` 3.9 to 21.9 fF, mean
11.6 fF; release 1.5: 5.1 to 23.9 fF, mean 13.5 fF). The standard cells'
power varies from layout to layout by up to 0.6 mW with the tree (runs
compact_1 to compact_14: 17.63 to 18.27 mW); the released layout is 0.44 mW
under its goal.

17.6 Targets and figures
------------------------

The targets are release 1.5's under its locked limits (section 16.8) and
the die's goal of the release's own locked limits,
signoff/genk_ae_112g_compact.limits.toml, which includes release 1.5's. The
targets and the figures of run compact_record, the sign-off of run
compact_14's layout that ``make compact-final`` rebuilds, are given in the
following table.

=================================  ======================  =========================
Target                             Limit                   Release 1.6
=================================  ======================  =========================
Core clock, func and shift         0.857 ns and 5.0 ns     0.857 ns and 5.0 ns
Release 1.4's bench                every run passes        12 of 12 runs, RTL,
                                                           synthesized and final
                                                           netlists
Synthesized netlist                release 1.5's           equal, file for file
Burst analysis                     1,024 cycles            1,024
Round over eight lanes             8,800 cycles            8,192
Capture to last tap                1,100 cycles            777
Mutants caught                     26/30 and 14/20         30/30 and 20/20
Line and branch coverage           90% each                98.8% and 97.5%
Setup slack, func, SS, TT, FF      0 or more               +33.0, +197.1, +244.1 ps
Setup slack, shift, SS             0 or more               +546.5 ps
Hold slack, func and shift         0 or more               +12.3 ps (FF)
Clock pin slew at TT               60 ps                   32.8 ps
``scan_en`` slew at SS             0.32 ns                 185.0 ps (routed)
Static drop, VDD and VSS           2% each                 1.36% and 1.47%
DRC beyond a stock block           none                    none in 132 of 242
                                                           windows, five draws
LVS and routing                    clean                   clean
Final netlist against RTL          proved equal            27,157 of 27,604 proved,
                                                           447 by random simulation
Die area                           23,467 um2 at most      23,445 um2
LEF of the slot                    release 1.0's pins      216.54 x 108.27 um, all
                                                           1,090 signal pins on
                                                           release 1.0's sides, order
                                                           and layers
Slice registers after routing      within 2 um             all 2,698 on site
Scan shift, 16 chains              every chain flushes     16 of 16
Utilization at the floorplan       61.05%, 1% either way   61.04%, spares included
SLVT share                         at most 28%             2.1% (905 cells)
Spare groups                       63                      63, at their sites
Reach of a group                   about 15 um             11.3 um at most
Capacity of each unit              9 flops and 71 gates    19 groups at least (38
                                   within 40 um            flops, 209 gates)
Power at TT, workload              48.0 mW at most         39.26 mW
Standard cells' power              18.07 mW at most        17.63 mW
=================================  ======================  =========================

The power and the drop rest on the SRAM models and the specification's
macro estimates, as in release 1.5, and leave out glitch power.

17.7 Release
------------

Release 1.6 is commit effa93e. A clean-checkout ``make signoff`` of that
commit under the release bars (run release_1_6, runs/release_1_6.rst, 107
minutes) built all seven layouts, found the routed DEFs of releases 1.0 to
1.5 equal to their recorded sums and release 1.6's equal to run
compact_14's (SHA-256 beginning 53d469abd94ee19c), found release 1.6's
synthesized netlist equal to release 1.5's, and signed off all seven
configurations with empty pending lists; the own checks, the spare checks
and the views checks passed on every layout.
