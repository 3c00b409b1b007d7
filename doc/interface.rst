.. ---------------------------------------------------------------------------
.. interface.rst : Genk-AE ports, registers and ordering rules
.. ---------------------------------------------------------------------------

===============================
Genk-AE Interface Specification
===============================

1. Design
=========

Genk-AE connects to the eight lanes of its receiver macro through a capture
port, which brings replayed snapshots in, and a tap port, which returns
updated coefficients. Software reaches it over a 32-bit APB4 port on its own
clock. A 388-bit pass-through for the adjacent macro crosses the block with
two cycles of latency. This document gives everything that is seen at the
ports and registers. The arithmetic is in section 3 of the Genk-AE Background
Adaptation Engine specification.

2. Ports
========

The ports are listed in the following table. Every output is driven by a
register, except ``scan_out``, which the RTL ties low until the scan chains are
stitched.

===============  =====  =====  ======  ===============================================
Port             Dir    Width  Clock   Function
===============  =====  =====  ======  ===============================================
clk              in     1              core clock, 1.107 GHz
rst_n            in     1      async   core reset, active low
pclk             in     1              APB clock, 200 MHz
presetn          in     1      async   APB reset, active low
cap_valid        in     1      clk     capture word present
cap_first        in     1      clk     first word of a burst
cap_lane         in     3      clk     lane of the word
cap_data         in     160    clk     16 symbols, section 3.1 of the specification
cap_req          out    1      clk     burst request
cap_req_lane     out    3      clk     lane requested
tap_valid        out    1      clk     tap transfer present
tap_addr         out    8      clk     {lane, index}
tap_value        out    10     clk     signed tap value
tap_ready        in     1      clk     lane side takes the transfer
pt_in_valid      in     4      clk     pass-through valids
pt_in_data       in     384    clk     pass-through data
pt_out_valid     out    4      clk     pt_in_valid two cycles later
pt_out_data      out    384    clk     pt_in_data two cycles later
paddr            in     12     pclk    APB4
psel             in     1      pclk    APB4
penable          in     1      pclk    APB4
pwrite           in     1      pclk    APB4
pwdata           in     32     pclk    APB4
pstrb            in     4      pclk    APB4
pprot            in     3      pclk    APB4, ignored
prdata           out    32     pclk    APB4
pready           out    1      pclk    APB4
pslverr          out    1      pclk    APB4
scan_en          in     1              scan shift enable
scan_in          in     16             scan chain inputs
scan_out         out    16             scan chain outputs
===============  =====  =====  ======  ===============================================

Every input is sampled on the rising edge of its clock. The capture inputs are
registered before they are used, so a word takes effect in the engine two
cycles after the edge that samples it. The acceptance rules below are stated
in terms of the values at the sampling edge, which is all that the lane side
can see.

3. Capture port
===============

3.1 Requests
------------

The engine asks for bursts. It raises ``cap_req`` with ``cap_req_lane`` when
it is enabled, a half of the capture buffer is free, no request is outstanding,
no burst is open, and the reader either is idle or has at most ``REQ_LEAD``
beats left of its current burst. The lane requested is the next lane set in
``SCHEDULE`` after the last lane requested, in increasing order with
wrap-around. Lane 0 is requested first after a core reset, if it is enabled.
In release 1.4 and later, a lane that ``CTRL.pause_clamped`` pauses counts as
not set (section 5.2).

``cap_req`` and ``cap_req_lane`` stay unchanged until a matching ``cap_first``
is accepted or the request times out. ``cap_req`` is 0 from the second edge
after the one that samples the accepted ``cap_first``. At the first it is
still 1, unless the request times out or is withdrawn at that sampling edge
(section 10). The lane side answers each request with exactly one burst. It may
take any time to answer, and it may leave gaps between the words of a burst.

With the lane side's ``cap_first`` sampled D + 1 edges after ``cap_req``
rises, bursts are analysed back to back when ``REQ_LEAD`` is at least D + 12,
and the last tap transfer follows the last capture word within 1,100 cycles
when ``REQ_LEAD`` is at most D + 387 (``LAGS`` = 31; D + 477 with ``LAGS`` =
16).

A request times out when no matching ``cap_first`` has been accepted
``TIMEOUT`` cycles after ``cap_req`` rose. ``cap_req`` then falls for at least
one cycle, ``REQ_TIMEOUTS`` counts one, and the next request goes to the next
lane of the schedule. Clearing ``CTRL.enable`` withdraws an outstanding
request in the same way, without counting it.

3.2 Bursts
----------

A burst is 512 words of one lane. A word is sampled when ``cap_valid`` is 1. It
is accepted in exactly two cases.

1. No burst is open, ``cap_first`` is 1, ``cap_req`` was 1 at the same edge and
   ``cap_lane`` equals ``cap_req_lane``. The word is word 0 of a new burst, and
   the request is taken.
2. A burst is open, ``cap_first`` is 0 and ``cap_lane`` equals the burst's
   lane. The word is the next word of the burst.

The burst closes after word 511. Analysis of a burst begins while it is still
being written.

3.3 Dropped words and bursts
----------------------------

Every other sampled word is dropped and counted in ``DROP_WORDS``. This covers
words of another lane, words outside a burst and a ``cap_first`` that answers
no request.

An open burst is dropped, and ``DROP_BURSTS`` counts one, in two cases:

- a ``cap_first`` is sampled while it is open (the ``cap_first`` word is itself
  dropped and counted in ``DROP_WORDS``);
- no word of it has been accepted for ``TIMEOUT`` cycles (a word sampled at
  the ``TIMEOUT``-th edge after the last accepted one is still accepted).

A dropped burst leaves no trace. Its half is freed, any partial sums are
cleared, and no state, tap transfer or metric comes from it. Words of it that
arrive later are dropped and counted. The next request follows the schedule.

4. Tap port
===========

The update unit sends one transfer for each state it updates, with
``tap_addr = {lane, index}`` and ``tap_value`` the rounded top 10 bits of the
new state (section 3.4 of the specification). Within a burst the transfers go
out in increasing index order, indices 0 to ``LAGS-1`` and then 31, each only
if its bit in the lane's ``LAG_MASK`` is set. Index ``j < LAGS`` is lag
``j - 4``. Indices 4 to 6 are the MLSE cursors, which the lane uses as they
are. Every other index is an FFE tap correction and index 31 a sampling-phase
correction, which the lane subtracts.

``tap_valid``, ``tap_addr`` and ``tap_value`` hold until ``tap_ready`` is 1 at a
rising edge of ``clk``, which completes the transfer. The lane side may hold
``tap_ready`` low for any time. The engine then waits. When the tap port has
been held for longer than a burst, the next burst's analysis completes and its
results wait, and, with ``REQ_LEAD`` below 1,024, the engine requests no
further burst until the results can move on. No burst is lost.

5. Register map
===============

5.1 Registers
-------------

The registers are listed in the following table. Addresses are byte
addresses, ``paddr[1:0]`` is ignored, and undefined bits read 0. ``SATURATED``
exists from release 1.1 on. In release 1.0 its address is not listed, so an
access to it ends with PSLVERR. ``CTRL`` bit 1 exists from release 1.4 on, and
before that it is an undefined bit.

=======  ============  ============  ===================================================  ==========
Address  Name          Access        Fields                                               Reset
=======  ============  ============  ===================================================  ==========
0x000    CTRL          RW            [0] enable, [1] pause_clamped (release 1.4 and       0x00000000
                                     later)
0x004    STATUS        RO            [0] request outstanding, [1] burst open,             0x00000000
                                     [2] reader busy, [3] update busy,
                                     [6:4] lane of the last request
0x008    STEP          RW            [4:0] cursor step, [12:8] FFE step,                  0x000A0A0A
                                     [20:16] phase step
0x00C    SCHEDULE      RW            [7:0] lane enables                                   0x000000FF
0x010    REQ_LEAD      RW            [10:0] beats left at which a request may go out      0x00000040
0x014    TIMEOUT       RW            [15:0] time-out in clk cycles, 0 means 65,536        0x00000800
0x018    DROP_WORDS    RO, W clears  [15:0] dropped words, saturating                     0x00000000
0x01C    DROP_BURSTS   RO, W clears  [15:0] dropped bursts, saturating                    0x00000000
0x020    REQ_TIMEOUTS  RO, W clears  [15:0] timed-out requests, saturating                0x00000000
0x024    BURSTS_DONE   RO, W clears  [31:0] bursts whose update finished, an empty        0x00000000
                                     mask included, wrapping
0x028    COEF_ADDR     RW            [7:0] store address {lane, index}                    0x00000000
0x02C    COEF_DATA     RW            state at COEF_ADDR, section 5.3                      none
0x030    SATURATED     RO, W1C       [7:0] bit L: a state of lane L was clamped           0x00000000
                                     (release 1.1 and later)
0x040    LAG_MASK0     RW            bit j < LAGS: update index j; bit 31: phase          implemented
  ...    ...                                                                              bits set
0x05C    LAG_MASK7     RW            as LAG_MASK0, for lane 7
0x080    METRIC0       RO            [31:0] metric of lane 0's last completed burst       0x00000000
  ...    ...
0x09C    METRIC7       RO            as METRIC0, for lane 7                               0x00000000
=======  ============  ============  ===================================================  ==========

5.2 Access rules
----------------

Writes to RW registers take effect on the bytes whose ``pstrb`` bit is set. A
write of any value to a counter clears it. A write to a read-only register
other than a counter or ``SATURATED`` has no effect and ends OKAY. An access to
an address that the table does not list ends with PSLVERR, read data 0 and no
effect. ``pprot`` is ignored. Configuration changes take effect for requests
and updates that start after the write completes. A ``TIMEOUT`` written while a
burst is open applies from its next accepted word. A lane's mask is sampled
when its update starts, and the steps as each state is processed, so a step
written while an update is running may or may not apply to that update. A write
that clears a counter wins against an event in the same cycle. ``STATUS.3``
falls at the update's last store write, before its last tap transfer is
accepted.

The metric register of a lane is written when a burst of that lane completes
its analysis, before the burst's tap transfers.

In release 1.1 and later, bit L of ``SATURATED`` records that the update unit
has written a state of lane L, the phase state (index 31) included, whose sum
was outside the 24-bit range and was therefore clamped to 0x7FFFFF or
0x800000 (section 3.4 of the specification). A sum that is exactly 0x7FFFFF
or 0x800000 does not set it. The bit is set at the ``clk`` edge that launches
the clamped state's tap transfer (section 10), which is later than its store
write when the tap port is held. ``STATUS.3`` can then fall before the bit of
the update's last state is set, but the bit is set before ``BURSTS_DONE``
counts the burst.

A write with ``pstrb[0]`` at 1 clears the bits for which ``pwdata[7:0]`` holds
a 1 and leaves the others (W1C). A write with ``pstrb[0]`` at 0 has no effect.
A set and a clear of the same bit in one ``clk`` cycle leave the bit set,
which is the reverse of the counter rule above, so that no clamp is lost.
Section 10 gives the outcome as seen at the ports.

In release 1.4 and later, ``CTRL.pause_clamped`` takes clamped lanes out of
the request schedule. It is written with ``pstrb[0]``, as ``CTRL.enable`` is.
While it is 1, a lane whose ``SATURATED`` bit is 1 is left out of the
schedule exactly as if its ``SCHEDULE`` bit were 0, and requests follow the
effective schedule ``SCHEDULE & ~(SATURATED & {8{pause_clamped}})``.
``SCHEDULE`` still reads back as written. The effective schedule is read at
each request decision only, so a request already raised and a burst already
open carry on, and that burst's analysis, update and tap transfers complete.
With every scheduled lane paused, no request goes out, as with ``SCHEDULE`` at
0. With ``pause_clamped`` at 0 the engine behaves as release 1.1 in every
cycle.

The request for the next burst goes out while the current burst is still
analysed (``REQ_LEAD``), which can be before the update of the current burst
sets a lane's bit. A paused lane therefore gets at most one more update, from
the burst that was requested or open when its bit was set. A lane scheduled
alone, for example, has its next burst requested when the reader has
``REQ_LEAD`` beats of the current burst left, before that burst's update
begins, so the next burst is still analysed and updated after the clamp.
This bound holds with ``REQ_LEAD`` at its reset value. With a ``REQ_LEAD``
close to a whole burst, the request after next can also go out before the
bit is set, and a lane scheduled alone then gets two more updates.

A paused lane comes back as soon as software clears its ``SATURATED`` bit or
``pause_clamped``. When the other conditions of section 3.1 hold at that
time, the freed lane is requested before the clearing write completes, and
otherwise at its turn in round-robin order. A clamp that meets a clear of the
same bit in one ``clk`` cycle leaves the bit set, so the lane stays paused.

5.3 Coefficient store access
----------------------------

``COEF_DATA`` reaches the 256-word store at ``COEF_ADDR``. A read returns the
24-bit state sign-extended to 32 bits. A write sets the state to
``pwdata[23:0]`` whatever ``pstrb`` holds. Either access takes several
``clk`` cycles and keeps PREADY low meanwhile. An access to a state of a lane
whose update is running waits until that update has written its last state. If
it has waited 2,048 ``clk`` cycles, it ends with PSLVERR, read data 0 and no
effect. This happens only when the lane side holds ``tap_ready`` low.

The store is not reset. Software must write every state that a lane's mask
enables, the cursors (indices 4 to 6) included, before it sets
``CTRL.enable``.

6. APB port
===========

The port is an APB4 slave with 12 address bits. Every access is forwarded to
the register file in the core domain and takes, besides any store wait, four to
five ``pclk`` cycles in its access phase, one to five when a core reset refuses
it (section 7.1), and up to six when its setup phase is in the first ``pclk``
cycle after ``presetn`` rises (section 7.3). PREADY is high in the last cycle
of the access phase only. ``pclk`` may stop between accesses. PRDATA is 0 on
writes and on errors. An access whose setup phase fell in the last cycles of an
APB reset, so that only its access phase is seen, is served as if it had
started then.

7. Resets
=========

Each domain can be reset alone. A reset acts on a clock edge: the APB
outputs are 0 after the third ``pclk`` edge after ``presetn`` falls, and the
core domain is in reset after the fourth ``clk`` edge after ``rst_n`` falls.
Until then each domain works on. Each reset pin must stay low for at least
two rising edges of its own clock, with that clock running. The outcome is as
follows.

7.1 Core reset
--------------

While the core domain is in reset, and for at least 16 ``clk`` cycles after
``rst_n`` rises plus two cycles of synchronization:

- capture words are ignored and not counted, and ``cap_req`` is low;
- ``tap_valid`` is low, and a transfer that was pending is withdrawn, never
  completed later;
- every register returns to its reset value, so the engine is disabled,
  ``SATURATED`` reads 0 (release 1.1 and later) and ``pause_clamped`` is 0
  (release 1.4 and later);
- the halves, the accumulators and the update unit are emptied, and the
  metric registers read 0 afterwards;
- the coefficient store keeps its contents, except that a state whose
  read-modify-write was interrupted keeps either its old or its new value;
- an APB access that starts during the reset, or that is pending when it
  begins, ends with PSLVERR and read data 0;
- the pass-through keeps running with its two-cycle latency, because it has
  no reset.

An access that the core side finished before its reset acted may end OKAY, and
a store write that ends with PSLVERR at a core reset may have taken effect.
After the reset, the core side takes an APB request only after it has seen the
request low, so no access from before the reset is completed twice.

7.2 APB reset
-------------

From then until ``presetn`` rises, the APB outputs are PREADY 0, PSLVERR 0 and
PRDATA 0. An access that the core side is serving when it sees the synchronized
APB reset is dropped without acknowledgement. A write may or may not have taken
effect, and a store access that was waiting behind an update is dropped. After
the reset the core side takes requests only from idle, so the first access
after ``presetn`` rises completes normally and is never answered by an
acknowledge of an older access. The core domain and the pass-through keep
running, and ``SATURATED`` keeps its bits (release 1.1 and later), as ``CTRL``
keeps ``pause_clamped`` (release 1.4 and later).

7.3 First access after a reset
------------------------------

An APB access whose setup phase is in the first ``pclk`` cycle after
``presetn`` rises completes normally. An access in the first ``pclk`` cycle
after the core reset has been released and seen by the APB side completes
normally too. An access that the APB side makes before it sees the core reset
released ends with PSLVERR, so up to three accesses after ``rst_n`` rises can
end with PSLVERR while the release crosses into the APB domain.

8. Pass-through
===============

``pt_out_data`` and ``pt_out_valid`` are ``pt_in_data`` and ``pt_in_valid``
sampled two rising ``clk`` edges earlier, bit for bit. The two stages have no
reset and no clock gate. Neither ``rst_n`` nor ``presetn`` reaches them, and an
unknown input bit comes out unknown two edges later.

The outputs after power-up and around each reset are given in the following
table, for a neighbour that drives known values from power-up on.

============  ==============================================================
Event         ``pt_out_valid`` and ``pt_out_data``
============  ==============================================================
Power-up      unknown until the second rising ``clk`` edge, then the inputs
              sampled two edges before
Core reset    the inputs sampled two edges before, while ``rst_n`` is low and
              after it rises
APB reset     the inputs sampled two edges before, while ``presetn`` is low
              and after it rises
Both resets   as for a core reset
============  ==============================================================

9. Test ports
=============

``scan_en`` is 0 in functional operation. With ``scan_en`` at 1, every clock
gate is open and the sixteen chains shift one bit a ``clk`` edge from
``scan_in[k]`` to ``scan_out[k]``. Chain 15 holds the ``pclk`` registers and
shifts on ``pclk``.

10. Requests that meet
======================

The following table gives the outcome wherever two requests can meet on one
address or resource.

==================================================  ==============================================================
Case                                                Outcome
==================================================  ==============================================================
Capture write and reader read on one bank, one      the write goes first; the read follows in the next cycle and
cycle                                               throughput is unchanged
Update and APB access to a state of the lane        the APB access waits for the update's last write (bounded,
under update                                        section 5.3)
Update and APB access to another lane's state       free order; both complete and neither is lost
APB write to a cursor of lane L and the h read for  a write that completes before the burst's ``cap_first`` is
a burst of lane L                                   sampled is used by that burst; a write that completes after
                                                    the burst's first tap transfer is not; between these, free
Update of burst k and h read for burst k+1 of the   the h read waits until the update has written index 6, so
same lane                                           burst k+1 uses the updated cursors
Update and h read or APB read of other lanes        update first, then the h read, then APB; each waits its turn
Two APB accesses                                    in APB order; the bridge serves one at a time
cap_first sampled in the cycle a request times      the word is accepted if ``cap_req`` was 1 at its sampling
out                                                 edge; REQ_TIMEOUTS may or may not count the request
APB write to STEP or LAG_MASK during an update      free: the update may use the old or the new value
APB access pending when either reset begins         sections 7.1 and 7.2
Clamped state of lane L and APB write that clears   the bit stays set if the write completes before the edge that
``SATURATED`` bit L (release 1.1 and later)         launches the state's tap transfer; it is cleared if the write
                                                    starts after the edge that accepts that transfer; between
                                                    these, either
Clamped state of lane L and APB read of             a read that completes before the launch edge returns bit L as
``SATURATED`` (release 1.1 and later)               it was; one that starts after the accepting edge returns it
                                                    set; between these, either
Clamped state of lane L and the next request, with  a request whose ``cap_req`` rises at the launch edge or
``pause_clamped`` at 1 (release 1.4 and later)      earlier may still go to lane L; one that rises later does
                                                    not, until its bit or ``pause_clamped`` is cleared
APB write that clears bit L of ``SATURATED`` or     a request decided after the write takes effect in the core
``pause_clamped``, and the next request (release    domain may go to lane L; one raised before the write starts
1.4 and later)                                      does not
==================================================  ==============================================================

In the rows on ``SATURATED``, an APB access starts at the rising ``pclk``
edge that samples its setup phase (``psel`` 1, ``penable`` 0) and completes at
the rising ``pclk`` edge that samples PREADY at 1. A tap transfer is launched
at the rising ``clk`` edge after which ``tap_valid`` is 1 with its word. When
it follows the transfer ahead of it back to back, with ``tap_valid`` staying
at 1, that is the edge that accepts the transfer ahead. A transfer is
accepted at the rising ``clk`` edge that samples ``tap_valid`` and
``tap_ready`` at 1. The bit is set at the launch edge, however long the word
waited behind a held tap port, and a later clamped state of the same lane
sets it again.
