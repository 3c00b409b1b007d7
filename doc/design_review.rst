.. ---------------------------------------------------------------------------
.. design_review.rst : findings of the plan reviews and their fixes
.. ---------------------------------------------------------------------------

=====================
Genk-AE Design Review
=====================

1. Findings
===========

The plan was reviewed twice against the requirements, by working concrete
cases through it: area and pins against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own
hazards. Each finding below held for the plan and was fixed in it. Testbench
runs are named as in tb/README.rst, and sign-off items as ``signoff`` reports
them.

The findings of the first review are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With h = (10, 2, 1), z[0] = 20 and d[0] = +3, out-of-burst decisions cleared to code 0 (level -3) gave e[0] = -1 instead of -10, and columns 0 and 23 added products at the burst edges
     - moderate
     - An inside-burst flag for each symbol and a zero leg in every error and column select
     - Run ``edges``, and every bit-exact run
   * - R2
     - One lane back to back: the next burst's state reads passed the previous update's writes, so index 0 lost one update
     - moderate
     - The update reads each state just before it writes it. Only h0 to h2 are read early, and for the same lane only after the update has written them
     - Run ``same_lane``
   * - R3
     - Lane 0 then lane 1 with no gap: the timing and metric sums finish two cycles after the columns, so one copy cycle mixed lanes
     - minor
     - A last-beat flag and the lane travel with every beat, and each accumulator copies on its own flag
     - Runs ``workload`` and ``backpressure``
   * - R4
     - An APB access waits behind an update, presetn pulses, and the old access's late acknowledge completes the first new access
     - serious
     - The core side copies the access on first sight, drops it without acknowledge on the synchronized APB reset, and takes requests only from idle
     - Run ``apb_reset``
   * - R5
     - rst_n falls 50 ps before an edge with a tap transfer pending, so tap_addr resets while tap_valid stays high
     - serious
     - Reset is asserted and released on a clock edge by two plain flops, so its distribution is a timed path
     - Run ``core_reset``, and sign-off timing of the reset distribution (runs/signoff_full.rst): setup +0.319 ns at SS and hold +0.016 ns at FF in func
   * - R6
     - tap_ready low for 2,000 cycles: the next snapshot overwrote an update in progress
     - serious
     - A copy waits for a free snapshot slot, the reader stops at the next burst's end, and requests go out only for a free half
     - Run ``backpressure``
   * - R7
     - One lane back to back with brief back-pressure, and an APB write to a state under update, which was lost
     - serious
     - As R2, and an APB access to a state of the lane under update waits for the update's last write
     - Run ``same_lane``
   * - R8
     - Lane 1 stalls after word 299 and times out, and the late words and the next burst were framed as one burst from then on
     - serious
     - ``cap_first`` marks word 0, and a burst opens only on it
     - Runs ``framing`` and ``core_reset``
   * - R9
     - A 100-cycle core reset stopped the neighbour's transmit data
     - moderate
     - The pass-through has no reset and no clock gate
     - Run ``core_reset``
   * - R10
     - rst_n low for 1 ns is missed by pclk about one time in three, and the pending access then runs on the default registers
     - moderate
     - The core reset is held 16 clk cycles after release, and the core side takes a request only after it has seen the request low
     - Run ``short_reset``
   * - R11
     - SRAM input hold at FF is short by 17 to 22 ps on up to 762 pins
     - moderate
     - SRAM clock pins on their own branch 40 to 50 ps early, and a repair budget of 7,000 cells
     - Sign-off hold at FF on the routed block (runs/signoff_full.rst): +0.013 ns over 754 SRAM pins with about 6,800 hold buffers, an estimate on the typical SRAM view
   * - R12
     - Pass-through port segments were stated as 380 ps, but 903 - 452 - 27 leaves 424 ps before clock-to-output and derates
     - minor
     - Restated as about 300 ps, with stage 2 within 150 um of the east edge
     - Sign-off setup at SS on the routed block (runs/signoff_full.rst): +0.205 ns at the inputs and +0.237 ns at the outputs

The second review found the cases listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Residual ISI of +2 d[n-5] gives a lag-5 sum of about +81,920. Adding it to the FFE tap increases the ISI, and bit-exact tests cannot see it
     - serious
     - The FFE and phase values at the tap port are defined as corrections that the lane subtracts. The cursors are used as they are
     - Closed-loop model test (tests/test_closed_loop.py)
   * - S2
     - A burst dropped after 200 words left 3,200 symbols of sums in the accumulators for the next lane
     - serious
     - An abort marker follows the dropped burst's last beat and clears every accumulator, pending copy and window without a snapshot
     - Run ``framing``
   * - S3
     - tap_ready held low during lane 5's update and an APB read of a lane 5 state: PREADY stays low and the bus locks
     - serious
     - The store access wait is bounded at 2,048 clk cycles, then ends with PSLVERR and no effect
     - Run ``stalled_tap``
   * - S4
     - The coefficient store holds random data after power-up, and nothing said so
     - moderate
     - The store is kept through core reset, and software writes every used state before it enables the engine
     - Every run, since the SRAM models start with random contents
   * - S5
     - cap_req had no defined end. A pulse missed by a busy lane side, or a lane reset, hung all eight lanes
     - serious
     - cap_req holds until the matching cap_first is accepted, and a request times out after TIMEOUT cycles and moves to the next lane
     - Run ``framing``
   * - S6
     - h0 to h2 were sampled at the request in one section and at the burst start in another, so an APB write between the two gave two results
     - moderate
     - One sampling point: h is read when the burst has opened, just before its analysis. A write before cap_first is used, one after the first tap is not, and in between the order is free
     - Run ``req_gap``

The plan of the release 1.1 ECO (plan, section 12) was reviewed before any
work on it, and the bench of the change found one more case (E6). The cases
are listed in the following table. Sign-off items are those of the ECO's
configuration, signoff/genk_ae_saturated.toml.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Taking the read-data and error registers' whole fan-in cones from the new synthesis and sweeping the old gates removes release 1.0 cells, and frozen placement fails
     - serious
     - The change sits in two modules that synthesis keeps apart. Their gates are put in front of the D pins of the changed registers, and every 1.0 cell stays
     - Frozen items placement and clock_tree, figures cells_removed 0 and cells_moved 0, and equiv of the ECO netlist with the patched synthesis (run eco_saturated)
   * - E2
     - Incremental detailed routing moves neighbouring wires and clock trunks whatever their wire type, so the clock wiring under the released hold margins changes
     - serious
     - The changed nets are routed in a scratch session with every other net held as special wiring, and spliced back; the splice compares every other net with the start DEF
     - Splice comparison at the route and final stages, frozen clock_tree with only the nine new sinks excepted, goal nets_rerouted, and sign-off slack in both modes at SS and FF
   * - E3
     - The scan shift check takes its chain lengths from the release 1.0 chain report, so chains that gained flops fail or go unflushed
     - minor
     - The ECO writes its own chain report and the check reads it; each new flop joins a chain next to a flop on its own leaf
     - Scan shift check on the ECO netlist (16 chains), and the fault chain_report_of_release_1_0, which runs it with the 1.0 report and fails
   * - E4
     - No clock gate of the register file opens for a set, a clear and a reset alike, so a set with no APB access, or a clear, would be lost
     - minor
     - The flags sit on an ungated clk leaf with a hold term in their next state, as an exception to the clock gating rule
     - Run ``saturated``: clamps with no APB traffic and then reads, and clears with no update running
   * - E5
     - The cycles of an APB write and a store write are not visible at the ports, so a port test cannot aim a set and a clear at one cycle
     - minor
     - The interface specification gives the window at the ports, and an assertion in ae_saturated checks that a set wins against a clear in the same cycle
     - Run ``saturated`` (62 window trials), the assertion in every run, and the fault saturated_clear_wins, which the assertion catches
   * - E6
     - With the tap port held, the bit was set at the store write, long before the word was offered, so a clear that completed before the offer erased the clamp
     - moderate
     - A flop on the update unit's write clock keeps the clamp of the waiting word, and the bit is set when the tap port takes that word
     - Run ``saturated``, back-to-back window trials; the RTL with the set at the store write fails it

The plan of the 112G speed grade (plan, section 13) and its limits were
reviewed before any work on it. The findings are listed in the following
table. Sign-off items are those of the grade's configuration,
signoff/genk_ae_112g.toml.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - Port budgets scaled with the period (capture 343, tap 386, pass-through 429 ps) ease the specification: data from the lane still arrives 361 ps after the clock, so the grade's port registers could miss by 18 to 23 ps at SS while sign-off passes
     - serious
     - The budgets are the specification's figures, unchanged, in the grade's limits and SDC: capture 361, tap 407, pass-through 452 ps, APB 2.25 ns; the pass-through segments are planned at about 255 ps
     - Sign-off's sdc (port budgets) and slack checks of the grade at SS, +34.5 ps (run grade_record); the views check of the grade's Liberty at SS, where ``tap_ready`` needs 745.6 of 830 ps
   * - G2
     - The shift SDC bounds crossings and raw resets at 903 ps, above the grade's one period, and the design file times the workload, power and static drop at 903 ps against an SDC of 857 ps
     - serious
     - The grade has its own design file with ``clk`` at 0.857 ns and its own SDC for each mode, with the period and every one-period bound written from one variable
     - Sign-off's sdc, constrained, exceptions and crossings checks of the grade in both modes (longest bound 0.857 ns), and its power and IR checks at 857 ps (run grade_record)
   * - G3
     - Release 1.0 fills its band of utilization (54.1% of 54% with 1% either way); a synthesis that closes 857 ps with SLVT and upsizing grows more than the 3.6% of cell area left
     - serious
     - The grade is synthesized with LVT only, and timing is closed after placement by swapping the cells of failing paths to SLVT, which has the same footprints, and only then by sizing
     - The project's utilization check on the grade's floorplan (54.3%) and its SLVT share check after routing (2.2%), run grade_first
   * - G4
     - The release 1.1 ECO starts from the rebuilt release 1.0 database, so a grade change to a shared script (threshold flavours, the hook after the tree, the scan order) moves that start and breaks the ECO
     - serious
     - Every grade setting in a shared script is a variable whose default is release 1.0's value, and ``make signoff`` compares the routed DEFs of releases 1.0 and 1.1 with the SHA-256 sums of the release 1.1 record
     - ``make def-sums`` in the release run, and both configurations' sign-off under the release bars (run release_1_2)
   * - G5
     - CI of release 1.1 took up to 17 minutes; the bench, mutants and coverage again on the grade, and its flow, proof and early check, would take it past 20
     - minor
     - While the grade's sources are release 1.1's, the bench, mutants and coverage run once, on release 1.1's configuration; the grade's design check, flow through placement, proof and early check run beside release 1.0's flow
     - The CI run's time from a fresh clone in a bare environment (runs/ci_grade.rst)

The plan of the spare-cell base (plan, section 14) was reviewed before any
work on it. The findings are listed in the following table. Sign-off items
are those of the base's configuration, signoff/genk_ae_112g_spare.toml;
the spare check is scripts/check_spares.py.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - One grid of groups cannot reach every memory channel: the channels' rows are 7.0, 7.0 and 4.1 um wide with centres 44.5 and 34.6 um apart, and the best lattice of 17 to 23 um pitch still leaves a channel cell 27.5 um from a group, against a reach of 15 um
     - serious
     - Groups are placed by region (flow/spare_groups.tcl): a column on each channel's centre line at most 20 um apart, a row along the capture and read strips, a grid only over the analysis region; the reach is checked after the exclusions, and a slice site is a slice register's place
     - The spare check's reach item on the routed base, farthest cell 12.2 um from a group (run spare_4); seen to fail with channel B's groups removed (fault spare_channel_groups_removed) and with two targets dropped in run spare_3 (17.2 um)
   * - S2
     - The example change (release 1.1's, 9 flops and 71 gates beside the register file at the north edge) does not fit there: 4 to 6 groups of 2 flops and 11 gates lie within 30 um of that edge
     - serious
     - The capacity is measured for every unit within 40 um of its placed cells, at least 9 flops and 71 gates, which the regional spread meets with the 1.85 um2 group
     - The spare check's capacity item for all 13 units, the least 13 groups (reset synchronizers) and 18 (APB bridge) on the routed base (run spare_4, runs/spare_base.rst); seen to fail with the analysis region's groups removed (fault spare_analysis_groups_removed)
   * - S3
     - Spare flops created after the stitching never join a chain, since the reordering by clock leaf only reorders flops already on one; about 100 flops would stay off every chain and the floorplan check's scan item would fail
     - serious
     - The groups are created in the step after global placement ahead of the stitching (``SPARE_GROUPS_TCL``, unset by default), so the stitching collects the spare flops; the chain reports count them
     - The scan shift simulation through all 16 chains on the base's chain report (own checks), the CI floorplan check's scan item (every scan flop on a chain), and the spare check's chain and chain-report items; fault spare_flop_off_chain
   * - S4
     - The utilization check reads the floorplan DEF, where no group exists yet, so it prints the grade's figure whatever the spares add
     - minor
     - The utilization check adds the spares' area from the placed or routed layout to the floorplan's figure; the group's cells are named in the plan (1.85 um2 with cells the flow allows)
     - The own utilization check on the base (54.73% with 116.7 um2 of spares) and CI's floorplan check; seen to fail with the spare cells four times as many (56.11%, fault spare_utilization_band)

The plan of the metal-only change on the spare-cell base (plan, section 15)
was reviewed before any work on it. The findings are listed in the following
table. Sign-off items are those of the change's configuration,
signoff/genk_ae_112g_pause.toml.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - Rerouting the reconnected spares moves neighbouring wires and clock trunks, whatever their status; a detour on an x1-driven flag net or a moved clock leaf uses up margin that no cell is left to recover, and a [frozen] table holding only V7 to M9 would not see it
     - serious
     - The touched nets are routed in a scratch session from the DEF with every other net held as special wiring, and their wiring is spliced back (flow/eco_route.tcl and flow/eco_splice.py, as in release 1.1); the configuration's goal on ``nets_rerouted`` is the table's count of touched nets, 67
     - The session's check that no held net's wiring changed, the splice's check that every other net, cell and statement equals the base's DEF, the sign-off figures ``nets_rerouted`` 67 of at most 67 and ``cells_added``, ``cells_removed``, ``cells_resized``, ``cells_moved`` 0, and the timing of the change beside the base's (runs/pause.rst)
   * - P2
     - The pause patch could be applied to other sources than the base's, such as the plain release 1.1 copy where the grade has its own patch, and both proofs compare register by register
     - serious
     - make copies the release 1.1 sources exactly as the base was built from them (every eco/\*.patch) and applies the pause patches to that copy in build/pause/src; the grade has no patch of its own, and release 1.1's build takes no pause patch since they lie in eco/pause/
     - The change's ``equiv`` (final netlist against the resynthesized patched RTL) and ``rtl`` items, and CI's proof of the resynthesized netlist against the patched RTL
   * - P3
     - A table of (spare pin, net) rows cannot describe a cut, and rows that name the base's synthesized nets join wrong signals without a word if the base's rebuild drifts
     - minor
     - The table eco/pause/pause_table.tsv has (instance pin, net) rows for any pin, with new nets named pause\_; the stage first checks the base's routed DEF against run spare_4's whole SHA-256 sum (runs/spare_base.rst) and stops on a difference
     - The fault base_def_not_as_recorded (one byte appended to the base's DEF stops ``make pause-base``), and the equivalence proofs
   * - P4
     - "A paused lane is not updated" is false: with lane 0 scheduled alone, burst k+1 is requested before burst k's clamped state sets the flag, so burst k+1 is still analysed and updated
     - minor
     - A paused lane gets at most one more update, from the burst requested or open when its bit was set, and the model and the bench follow that rule; the bound holds with ``REQ_LEAD`` at its reset value, and with a lead close to a whole burst a lane scheduled alone gets two (interface specification, section 5.2)
     - The bench's pause run with lanes 2, 5 and 6 scheduled alone, clamped at the high rail, the low rail and the phase state, each with exactly one more request, against the model; the lead of 1,023 and 2,047 cycles was tried only in a scratch run outside the bench
   * - P5
     - Two listed tests cannot be written as stated: with eight lanes eligible a freed lane waits for the round-robin pointer, and a set and a clear in one cycle cannot be aimed from the ports
     - minor
     - The come-back tests run with only the freed lane eligible and again with five lanes in round-robin order; the same-cycle case stays the register file's assertion that the set wins
     - The bench's pause run (lane 2 back after a W1C clear and after ``pause_clamped`` is cleared; five lanes in round robin), and the assertion in ae_saturated, which the fault pause_saturated_clear_wins breaks

The plan of release 1.5, the grade's low-power layout (plan, section 16),
was reviewed before any work on it, and read a second time at the same
time, which found L2, L3 and L4 again and L6 besides. The reviewer's
figures were checked against the kit's Liberty files: the macro clock pin
is 25 fF, its tables end at 227 ps of slew, and the kit has clock gates from
one-x to eight-x. The findings are listed in the following table. Sign-off
items are those of the release's configuration,
signoff/genk_ae_112g_power.toml.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - A one-x clock gate as the branch driver of a macro's 25 fF clock pin, with about 3 fF of wire, gives about 325 ps of slew at SS, past the macro's 227 ps tables, on all nine macros; the tree builder does not size a gate, and repair leaves clock nets alone
     - serious
     - With ``SRAM_CLOCK_GATE_CELL`` set to ICGx4_ASAP7_75t_L, flow/cts_post.tcl sizes each macro's gate to the four-x cell, places it at the macro's clock pin and hangs it on the tree net nearest the 70 ps lead, so that the lead and hold plan are derived with the gate's delay; the branch report gives each macro clock pin's slew at each corner
     - The branch report of run power_12 (61.2 to 62.0 ps of slew at SS and 28.9 to 29.6 ps at FF, 52.2 to 60.4 ps ahead of the earliest driving register at SS), and sign-off's slack and electrical checks at SS, TT and FF (macro input hold +10.9 ps at FF, run power_record)
   * - L2
     - The plan's CI named only the release's design check, flow, proof and early check, though its sources differ from release 1.4's; a gate enabled from the next-state chip enable loses the access edge and corrupts data, and the proof compares the netlist with that same RTL
     - serious
     - CI runs the release's bench, mutants and coverage on its RTL and ``make power-same`` in a shell of their own, beside its design check, flow through placement, proof and early check; each shell prints its time
     - CI's shells ``power`` and ``power_fn`` (scripts/run_ci.sh), and the fault power_gate_opens_late, which fails the bench on the models' flag and, with the plain models, on data ("tap: lane 0 burst 0 transfer 0 expected addr 00 value 3c5, seen addr 00 value 1db")
   * - L3
     - Power goals in the release's own configuration could be changed with no lock check seeing it
     - minor
     - The locked signoff/genk_ae_112g_power.limits.toml includes the grade's limits and holds both goals, the standard cells' as an absolute 18.07 mW (95% of release 1.4's 19.03 mW)
     - Sign-off's lock check and the goals of run power_record (``power_mw`` 39.46 of at most 48.0, ``cell_power_mw`` 17.83 of at most 18.07)
   * - L4
     - In shift every gate is open by its test enable while the chip-enable register carries chain data, so a model that flags an edge with the enable low fails the scan shift simulation; a gate that closes a cycle late adds an edge that the macro ignores, so the bench passes
     - minor
     - The release's macro models flag such an edge only with ``scan_en`` low, read from a package variable that a probe bound into ``genk_ae`` drives (eco/power/models/scan_mode.sv); faults for the gate stuck open and for the gate closing late
     - The faults power_gate_enable_high and power_gate_closes_late failing the bench on the models' flag, and the scan shift simulation through all 16 chains on the release's layout (own checks)
   * - L5
     - The timing targets read as 0.857 ns in both modes, and a shift constraint written from that line would hold the 2.0 ns scan port budgets to a 0.857 ns period
     - minor
     - ``clk`` is 0.857 ns in the functional mode and 5.0 ns in scan shift, with the grade's constraints files
     - Sign-off's timing of the release in both modes under the grade's locked clocks (run power_record: setup +503.8 ps at SS in shift, on ``rst_n`` into the core reset synchronizer)
   * - L6
     - On a final netlist ``scan_out`` carries the last flop of each chain, which depends on the stitching, and registers before the synchronized reset differ between netlist and RTL, so a comparison of every port from cycle 0 fails in the first cycles
     - minor
     - Each run on release 1.5's RTL is compared with the same run on release 1.4's RTL, at every output but ``scan_out``, from the first edge of each clock after both resets are first released (eco/power/port_trace.sv); the netlists are held to the bench itself
     - ``make power-same``: 12 runs equal over 1,005,300 cycles, seen to fail on a one-cycle shift of ``cap_req`` (12 of 12 runs differ) and on a missing trace; sign-off's gate-level bench on the final netlist

The plan of release 1.6, the grade's compact slot (plan, section 17), was
reviewed before any work on it, from the requirements, the plan, the kit's
macro LEFs and the released layout's scripts and records. The macro pin
positions were checked against the kit's LEF: the wide bank's ``rd_out``
runs from 0.05 to 36.6 um above its lower edge and its clock pin is at
83.6 um. The findings are listed in the following table. Sign-off items are
those of the release's configuration, signoff/genk_ae_112g_compact.toml.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - The plan put the read chain in the north strip, but the banks' read data leave the lower 37 um of their pin edges and no bank is flipped, so the reader and read chain sit south with the capture registers; on the compact core the decision stack and halos leave about 17.6 um of rows for both strips, not 22
     - serious
     - No bank is flipped or moved against release 1.5: the south strip keeps release 1.5's 14.2 um of rows for capture, the bank write path and the read chain, and the north strip takes the rest, 3.62 um (13 rows), for address and control logic and the macros' clock gates; the floorplan check holds the strips to at least 14 and 3.5 um (``STRIPS_LEAST``) beside the banks' orientations and channels
     - The floorplan check of the compact layout in ``make compact-flow-ci`` (CI shell ``compact``), seen to fail with a decision bank moved up 1.08 um (north strip 2.54 um); density by region and the global routes' congested cells of each layout run (runs/compact.rst)
   * - K2
     - The slice script fixes the reader and east strips at 14 um and the south and north margins at 20 and 14 um, so on the compact core the column pitch falls from 2.60 to 2.27 um and the columns reach about 65% density where the worst setup path and the grade's hot spot lie
     - minor
     - The slice script takes its strips and margins as options (``SLICE_ARGS``), and the release derives them from the cells that each held in release 1.5's routed layout at the analysis region's mean density on the new core, with the east strip the coefficient store's width, halo and 1 um: reader strip 14.75 um, east strip 11.4 um, south margin 12.7 um, north margin 9.9 um (column pitch 2.33 um, bit band 83.5 um against 78.6 um); ``make compact-density`` states the column band's density beside each region's
     - Density by region of the released layout (runs/compact.rst and plan, section 17.2) and its placed and routed timing; sign-off's slack check (run compact_record)
   * - K3
     - At the base's 20 um pitch the compact core gives 57 spare groups, not 63, and the step's absolute keep-clear boxes would cover the coefficient store and miss the congested column cells
     - minor
     - ``SPARE_PITCH`` 19.5 um keeps 63 groups; the keep-clear boxes (``SPARE_AVOID``) are drawn again from the compact layout's own global routes (run compact_1): the south strip under channel C's mouth and under the third sample bank, channel C beside the ends of the decision stack, the column lattice's east part and one cell at x 152 um
     - The spare check of the compact layout in CI (placed) and in ``make signoff`` (routed): 63 groups at their sites, reach and capacity by unit (``make compact-spare-check``), and release 1.5's spare faults in the release's sign-off configuration
   * - K4
     - The slice and spare scripts count a macro as memory if it begins west of the core's middle, and decision banks 2 and 3 begin 1.8 um west of the compact core's middle
     - minor
     - flow/slice_place.py, flow/spare_groups.tcl, scripts/region_density.py and the strip check find the memory region by the banks' instance names, and stop unless they find all eight
     - The slice placements of releases 1.0, 1.2, 1.3 and 1.5 written again from their floorplans equal the built ones file for file, and the releases' routed DEFs rebuild to their recorded sums (``make def-sums``, run release_1_6)
