=============================================================
Runs gate_pt_out and gate_cap_req: one unconstrained endpoint
=============================================================

1. What was run
===============

Release 1.0's flow through placement, ``make flow-ci THREADS=4``, ran with a
copy of the functional constraints (``SDC_FUNC``) that leaves exactly one
endpoint without a constraint, each in a build folder of its own
(``BUILD_DIR``), on commit e423348 (the placement step's count of
unconstrained endpoints, the CI count check and the count of constraint
lines that named nothing, as they now stand) and, for comparison, on commit
7b99a8d (before them).

- Run gate_pt_out: ``pt_out_data[0]`` left out of the pass-through outputs'
  output delays, the other 383 data bits and the valid bits kept
  (``set pass_out`` built from ``pt_out_valid[*]`` and ``pt_out_data[1]`` to
  ``pt_out_data[383]``).
- Run gate_cap_req: ``cap_req`` left out of the capture outputs' output
  delays (``set capture_out [get_ports {cap_req_lane[*]}]``).

In both, the timer's verbose report (``place_unconstrained.txt``) reads, on
either commit::

   Warning: There is 1 unconstrained endpoint.
     pt_out_data[0]

(``cap_req`` in run gate_cap_req). With two or more the timer words it
"There are N unconstrained endpoints.", and with none it prints nothing.

2. Results
==========

Run gate_pt_out, commit e423348: the floorplan and placement check passed
(48 of 48), the placement step wrote ``unconstrained_endpoints 1``, and the
gate failed, ``make`` status 2::

   pass  illegal macros: 0
   pass  unconnected supply: 0
   pass  constraints that match nothing: 0
   MISS  unconstrained endpoints: 1
   3 passed, 1 failed

The same run on commit 7b99a8d wrote ``unconstrained_endpoints 0`` from the
same report and passed, status 0 (``pass  unconstrained endpoints: 0``, 4
passed, 0 failed).

Run gate_cap_req (44 s through placement) stopped on both commits at the
floorplan and placement check, before the gate: 47 passed, 1 failed, on
``scan chains 0..15 run from scan_in to scan_out (broken: [7])``. Its
synthesized netlist differs from the release's, and the scan stitch by
location put two synchronizer first stages last on chain 7
(``u_apb_bridge.u_apb_rst_sync.stage1_q`` and
``u_apb_bridge.u_req_sync.stage1_q``). The stitch moves a first stage off
the chain's end by one place only, so the chain still ended on one, which
the check refuses. This is a weakness of the stitch, seen only with this
changed netlist; no release's stitch meets it. The gate alone, run on the
same placement with ``make -o check-floorplan flow-ci``, failed on commit
e423348 (``MISS  unconstrained endpoints: 1``, 3 passed, 1 failed, status 2)
and passed on commit 7b99a8d (``unconstrained_endpoints 0``, 4 passed, 0
failed, status 0).

3. Bad inputs to the counts
===========================

Each of the following was run once on commit e423348, outside the build.

- The placement step's count (``count_unconstrained``, loaded from
  ``flow/place_reports.tcl`` into the layout tool) on texts of the timer's
  form: empty gives 0, one endpoint 1, two endpoints 2; a stated count of 2
  with one endpoint listed, a line of another wording and a listed name
  without the count line each give ``unread``, with the unread line logged.
- The CI count check (``scripts/check_floorplan.py --ci-report``) on a
  report with ``unconstrained_endpoints unread`` and no
  ``unconnected_supply`` line, and ``--unmatched unread``: 1 passed, 3
  failed (``unconstrained endpoints: unread``, ``unconnected supply:
  missing``, ``constraints that match nothing: unread``), status 1; without
  ``--unmatched``: ``constraints that match nothing: missing``, status 1; a
  report of three zeros with ``--unmatched 0``: 4 passed, status 0.
- The count of constraint lines that named nothing (``tools/tools.mk``) on
  a log that does not exist beside one that does: ``unread``; on one log
  with one such line: 1; on an empty file: 0.
- The router fault counts of the ECO steps (``count_faults`` of
  ``flow/eco_check.tcl``, ``read_violations`` of ``flow/eco_route.tcl``) on
  fault reports that the router wrote for the flow's example design gcd on
  asap7 (routed with the flow for this): the clean report (empty) gives 0,
  one with a placed cell moved gives 56 faults, and that report with a line
  of another form added stops the step (``FLW-0989``).

4. Layouts unchanged
====================

The change touches reports only. After it, on commit e423348, ``make
grade-final`` and ``make def-sums`` rebuilt releases 1.0 to 1.5 from an empty
build folder, with their ECO steps reading the router's reports under the new
count (``Routing violations: 0`` in the ECO and the change's routing logs): DEF
sums 6 of 6 equal the record (1.0 0c541171bebb31b0, ECO 7178e63946318b3e, grade
25ac68949a203b81, base bae825f3dab704fe, change 715995576476179c, power
ce737ab6df030224), and ``make compact-final`` rebuilt release 1.6's DEF to
53d469abd94ee19c, its recorded sum. ``make eco-check`` on the ECO layout:
routing violations 0 (empty report), antenna violations 0, setup +32.6 ps and
hold +14.7 ps at the slow corner in the flow's own timing.
