===============================================
Run interface_bounds: REQ_LEAD band, lone lane
===============================================

1. What was run
===============

The testbench ran workload-like cases whose ``REQ_LEAD``, lane-side answer
time and schedule were varied, in four builds:

- release 1.0's RTL and bench (``rtl/``, ``tb/``), with ``LAGS`` = 31;
- release 1.5's sources and bench as ``make power-src`` makes them (release
  1.6 has the same RTL), with ``LAGS`` = 31;
- each of the two with the default of the ``LAGS`` parameter set to 16 in
  its six RTL files, in a scratch copy.

The cases come from ``runs/interface_bounds.py`` (``--release 1.4`` for
release 1.5's bench, ``--lags 16`` for the copies), written into the bench's
case folder of a scratch clone and not kept. In every case the lane side
sends one word a cycle and answers each request D cycles late, so that its
``cap_first`` is sampled D + 1 ``clk`` edges after ``cap_req`` rises;
``tap_ready`` stays high, every mask bit is set and ``STEP`` is 0x000C0806.
Each case runs three rounds over its lanes (six bursts for one lane, four
rounds for two) and checks every tap transfer, the final states and the
metrics against the reference model. The bench was built and run in
Verilator by ``tb/run_bench.sh`` (release 1.5's copy for its sources) at
0.903 ns; the figures are in ``clk`` cycles and do not depend on the period.
Interval is the bench's ``analysis_cycles`` (longest interval between the
last tap transfers of two consecutive bursts, after the first burst), round
is ``round_cycles`` and latency ``latency_cycles`` (longest time from a
burst's last capture word to its last tap transfer), as defined in plan
section 10.

For example, for release 1.0 with ``LAGS`` = 31::

   python3 runs/interface_bounds.py --out tests/cases lead_64:64:0:01234567:3 alone_3:64:0:3:6
   BENCH_DIR=build/bounds tb/run_bench.sh test=lead_64 test=alone_3

2. Results
==========

Every run passed its checks. Release 1.0 and release 1.5 gave the same
figures in every case, which the following tables list.

``LAGS`` = 31, eight lanes scheduled:

==========  ========  ==  ========  =====  =======
Case        REQ_LEAD  D   Interval  Round  Latency
==========  ========  ==  ========  =====  =======
lead_0      0         0   1,036     8,288  725
lead_11     11        0   1,025     8,200  725
lead_12     12        0   1,024     8,192  725
lead_64     64        0   1,024     8,192  777
lead_300    300       0   1,024     8,192  1,013
lead_387    387       0   1,024     8,192  1,100
lead_388    388       0   1,024     8,192  1,101
lead_600    600       0   1,024     8,192  1,313
lead_1023   1,023     0   1,024     8,192  1,736
lead_2047   2,047     0   1,024     8,192  1,736
late_61     61        50  1,025     8,200  725
late_62     62        50  1,024     8,192  725
late_437    437       50  1,024     8,192  1,100
late_438    438       50  1,024     8,192  1,101
==========  ========  ==  ========  =====  =======

``LAGS`` = 31, one or two lanes scheduled (``REQ_LEAD`` 64, D = 0):

==========  =====  ========  =====  =======
Case        Lanes  Interval  Round  Latency
==========  =====  ========  =====  =======
alone_3     3      1,083     1,083  836
alone_0     0      1,083     1,083  836
pair_25     2, 5   1,024     2,048  777
==========  =====  ========  =====  =======

``LAGS`` = 16 (D = 0):

==========  ========  =====  ========  =====  =======
Case        REQ_LEAD  Lanes  Interval  Round  Latency
==========  ========  =====  ========  =====  =======
lead_64     64        all    1,024     8,192  687
lead_477    477       all    1,024     8,192  1,100
lead_478    478       all    1,024     8,192  1,101
alone_3     64        3      1,083     1,083  746
pair_25     64        2, 5   1,024     2,048  687
==========  ========  =====  ========  =====  =======

3. What the figures give
========================

- Bursts follow back to back (interval 1,024) from ``REQ_LEAD`` = D + 12 on,
  and the latency is 725 cycles up to that lead and 713 + ``REQ_LEAD`` - D
  above it. It reaches the limit of 1,100 cycles at ``REQ_LEAD`` = D + 387
  with ``LAGS`` = 31 and at D + 477 with ``LAGS`` = 16, whose update is 90
  cycles shorter. The latency is 1,736 cycles at both 1,023 and 2,047. These
  are the band of interface specification section 3.1 and the estimate of
  plan section 7.3.
- A lane scheduled alone waits 59 cycles before each analysis for its own
  update's cursors (plan section 4.3), so its bursts follow every 1,083
  cycles at both ``LAGS``; with two lanes scheduled, consecutive bursts are
  of different lanes and the interval is 1,024.

The other statements on reset edges, access lengths and capture edges that
the interface specification gives with these figures were not measured in
this run.
