=========================================================
015: setup margin, budget order and IR drop (release 1.4)
=========================================================

Release 1.3 met setup at SS with +51.8 ps in sign-off (r6). Layouts of
nearly the same netlist had given +49.3 to +126.6 ps in the flow's routed
report (record 014), so the margin rests on one placement. Release 1.4 was
to raise it to +80 ps in sign-off on the release layout and +60 ps in the
flow's routed report on two more seeds, with the cause of the worst paths
fixed in the clock tree or the RTL. It also makes every stage that times the
routed database read its parasitics before its constraints, explains the IR
drop figure, and corrects figures that disagreed between documents.

Worst paths of r6
=================

The table holds r6's 20 worst ``func`` setup paths at SS. The sign-off
report gives the five worst of each path group, so the list comes from
``scripts/worst_paths.tcl`` run in openroad on sign-off's own database and
SS extraction of r6, with the SPEF read before the constraints. Its worst
path is sign-off's, at +51.786 ps. Latencies are the clock arrival at the
register with the derates, launch late and capture early, less the capture
edge. Gates counts the clock gates on each clock path (unit gate and leaf
gate), cells the data path's cells.

.. list-table::
   :header-rows: 1

   * - Rank
     - Slack (ps)
     - Start
     - End
     - Launch (ps)
     - Capture (ps)
     - Skew (ps)
     - Gates
     - Cells
     - Data (ps)
   * - 1
     - +51.8
     - ``u_tracker.count_q[3]$_SDFF_PP0_``
     - ``u_event_unit.u_counters.counters[767]$_SDFFE_PP0P_``
     - 294.4
     - 250.4
     - -44.0
     - 1/2
     - 24
     - 861.3
   * - 2
     - +73.8
     - ``u_tracker.u_req_table.reads_q[0]$_SDFF_PP0_``
     - ``u_event_unit.u_counters.counters[351]$_SDFFE_PP0P_``
     - 291.3
     - 259.9
     - -31.4
     - 1/2
     - 26
     - 852.1
   * - 3
     - +75.2
     - ``u_tracker.unchecked_q[0]$_SDFF_PP0_``
     - ``u_event_unit.u_counters.counters[543]$_SDFFE_PP0P_``
     - 293.8
     - 258.3
     - -35.5
     - 1/2
     - 23
     - 844.7
   * - 4
     - +79.0
     - ``u_tracker.u_req_table.pair_set_q[6]$_SDFFE_PP0P_``
     - ``u_tracker.u_req_table.valid_q[720]$_SDFFE_PP0P_``
     - 320.1
     - 260.0
     - -60.1
     - 2/2
     - 25
     - 839.1
   * - 5
     - +79.2
     - ``u_tracker.u_loss_record.retire_index[5]$_SDFFE_PP0P_``
     - ``u_tracker.u_loss_record.retire_flag$_SDFFE_PP0P_``
     - 293.3
     - 251.0
     - -42.3
     - 2/2
     - 23
     - 859.1
   * - 6
     - +81.9
     - ``u_tracker.count_q[2]$_SDFF_PP0_``
     - ``u_event_unit.u_counters.counters[575]$_SDFFE_PP0P_``
     - 294.4
     - 255.5
     - -39.0
     - 1/2
     - 22
     - 837.2
   * - 7
     - +83.9
     - ``u_tracker.u_req_table.pair_set_q[6]$_SDFFE_PP0P_``
     - ``u_tracker.u_req_table.valid_q[48]$_SDFFE_PP0P_``
     - 320.1
     - 264.7
     - -55.4
     - 2/2
     - 25
     - 838.9
   * - 8
     - +84.0
     - ``u_tracker.u_req_table.pair_set_q[6]$_SDFFE_PP0P_``
     - ``u_tracker.u_req_table.valid_q[299]$_SDFFE_PP0P_``
     - 320.1
     - 263.2
     - -56.9
     - 2/2
     - 26
     - 831.1
   * - 9
     - +84.7
     - ``u_tracker.unchecked_q[0]$_SDFF_PP0_``
     - ``u_event_unit.u_counters.counters[542]$_SDFFE_PP0P_``
     - 293.8
     - 258.3
     - -35.4
     - 1/2
     - 22
     - 837.3
   * - 10
     - +85.6
     - ``u_tracker.u_req_table.pair_set_q[6]$_SDFFE_PP0P_``
     - ``u_tracker.u_req_table.valid_q[43]$_SDFFE_PP0P_``
     - 320.1
     - 264.3
     - -55.8
     - 2/2
     - 26
     - 829.2
   * - 11
     - +86.4
     - ``u_tracker.u_req_table.pair_set_q[7]$_SDFFE_PP0P_``
     - ``u_tracker.u_req_table.valid_q[468]$_SDFFE_PP0P_``
     - 320.1
     - 260.0
     - -60.2
     - 2/2
     - 23
     - 825.6
   * - 12
     - +86.9
     - ``u_tracker.u_req_table.pair_set_q[6]$_SDFFE_PP0P_``
     - ``u_tracker.u_req_table.valid_q[395]$_SDFFE_PP0P_``
     - 320.1
     - 266.9
     - -53.2
     - 2/2
     - 24
     - 832.1
   * - 13
     - +87.7
     - ``u_tracker.count_q[3]$_SDFF_PP0_``
     - ``u_event_unit.u_counters.counters[766]$_SDFFE_PP0P_``
     - 294.4
     - 250.4
     - -44.0
     - 1/2
     - 23
     - 830.1
   * - 14
     - +88.4
     - ``u_tracker.u_req_table.pair_set_q[6]$_SDFFE_PP0P_``
     - ``u_tracker.u_req_table.valid_q[536]$_SDFFE_PP0P_``
     - 320.1
     - 259.8
     - -60.3
     - 2/2
     - 23
     - 830.8
   * - 15
     - +88.5
     - ``u_tracker.u_req_table.pair_set_q[6]$_SDFFE_PP0P_``
     - ``u_tracker.u_req_table.valid_q[490]$_SDFFE_PP0P_``
     - 320.1
     - 265.9
     - -54.2
     - 2/2
     - 27
     - 836.5
   * - 16
     - +90.4
     - ``u_tracker.u_req_table.pair_set_q[7]$_SDFFE_PP0P_``
     - ``u_tracker.u_req_table.valid_q[705]$_SDFFE_PP0P_``
     - 320.1
     - 259.7
     - -60.4
     - 2/2
     - 23
     - 827.3
   * - 17
     - +90.5
     - ``u_tracker.u_req_table.pair_set_q[6]$_SDFFE_PP0P_``
     - ``u_tracker.u_req_table.valid_q[459]$_SDFFE_PP0P_``
     - 320.1
     - 260.2
     - -59.9
     - 2/2
     - 24
     - 821.4
   * - 18
     - +90.9
     - ``u_tracker.u_req_table.pair_set_q[6]$_SDFFE_PP0P_``
     - ``u_tracker.u_req_table.valid_q[568]$_SDFFE_PP0P_``
     - 320.1
     - 261.8
     - -58.3
     - 2/2
     - 23
     - 829.1
   * - 19
     - +91.2
     - ``u_tracker.u_req_table.pair_set_q[7]$_SDFFE_PP0P_``
     - ``u_tracker.u_req_table.valid_q[737]$_SDFFE_PP0P_``
     - 320.1
     - 260.2
     - -59.9
     - 2/2
     - 23
     - 827.3
   * - 20
     - +91.3
     - ``u_tracker.u_req_table.pair_set_q[7]$_SDFFE_PP0P_``
     - ``u_tracker.u_req_table.valid_q[276]$_SDFFE_PP0P_``
     - 320.1
     - 264.7
     - -55.5
     - 2/2
     - 23
     - 825.0

The 20 paths fall into three groups, and in every one the capture clock is
31 to 60 ps ahead of the launch clock.

.. list-table::
   :header-rows: 1

   * - Group
     - Paths (rank)
     - Launch
     - Capture
     - Skew (ps)
     - Data (ps)
   * - Event counters: a count source into a counter's 32-bit increment
     - 6 (1, 2, 3, 6, 9, 13)
     - tracker's branch, one gate, 291 to 294 ps
     - counters' branch, two gates, 250 to 260 ps
     - -31 to -44
     - 837 to 861, 22 to 26 cells
   * - Request table: the set pointer into the valid bits of its set
     - 13 (4, 7, 8, 10 to 12, 14 to 20)
     - ``pair_set_q``, two gates, 320 ps
     - ``valid_q``, two gates, 260 to 267 ps
     - -53 to -60
     - 821 to 839, 23 to 27 cells
   * - Loss record: retire index into the retire flag
     - 1 (5)
     - two gates, 293 ps
     - two gates, 251 ps
     - -42
     - 859, 23 cells

The launch registers sit deep in the tracker's branch, five buffer levels
below their unit gate, and the captures in shallower branches of the event
unit and the request table. A third of the skew is the 5% derate on the
180 to 250 ps of each clock path that the two do not share. The data paths
are long in themselves. A counter adds a three-bit count to 32 bits, and
synthesis built the carry as a chain of OR gates, because its own estimate
met the clock by 6 ps with the functional 30 ps of uncertainty. The request
table reads the busy ways of the pointed set through a 256-way multiplexer
and writes the chosen way back through a decoder, the one-cycle insert
bypass of the requirements.

Attempts at the margin
======================

Five changes were tried, each judged after the clock tree (the flow's
report of the ``cts`` stage, ``core_clk`` setup at SS), against 47.8 ps for
the release netlist and seed 1 (l1). None reached the aim, and none was
kept. The tools' own lines are in ``tools/logs/setup-margin-attempts.txt``.

.. list-table::
   :header-rows: 1

   * - Run
     - Change and its reason
     - Setup after the tree (ps)
     - Outcome
   * - sm1
     - synthesis sees 60 ps more setup uncertainty on ``core_clk`` (90 ps),
       so that it builds the long paths for the skew it does not see
     - +24.4
     - synthesis missed its own estimate by 19 ps, added 1,651 cells, and
       still built the counters' carry as a chain (27 cells from
       ``u_tracker.u_write_buffer.count_q[1]`` to ``counters[447]``)
   * - sm2
     - the tree builder's own useful skew, up to 40 ps, with the skew
       bound raised from 40 to 60 ps
     - +47.8
     - no skew was built: the tree builder makes none where hold at a clock
       gate is not checked, and the tree came out unchanged
   * - sm3
     - skew bound of 20 ps in place of 40, to balance the branches closer
     - +52.2
     - ``core_clk`` latency rose to 368 to 389 ps, over the 350 ps
       insertion target
   * - sm4
     - the 30 launch registers of the three groups take their clock two
       buffer levels nearer their gate (25 of them; 5 one level), after the
       tree and before repair
     - +24.1
     - other count sources, such as ``u_parser_s2m.count_crc_error``, took
       their place, 55 ps later than the counters, and repair lost margin
       to the changed branches
   * - sm5
     - the counters clocked later through two buffers behind their unit
       gates, with the request table's pointer and the retire index early
       (22 registers)
     - +20.7 (seed 1), +39.5 (seed 2), +26.0 (seed 3)
     - a count source also drives the counters' low bits over a short path.
       With the counters later those paths missed hold, and hold repair
       put its buffers on the part that the long carry path shares
       (``reads_q[0]`` to ``counters[351]``)

Moving the clock cannot help the counter group, since the same source reaches
a counter's low bits over a short path and its carry over a long one. What
is left is the RTL: an increment whose carry into the upper bits comes from
a precomputed all-ones prefix of the counter, and a request-table busy read
that does not pass the full multiplexer and decoder in the insert cycle. Both
change the design's structure, need a review and the locked bench, and were
not made in this release. The target is a goal of the sign-off
configuration (``setup_slack_ns`` at least 0.080 ns), so that the sign-off
measures it, and stands in ``signoff/pending`` with the figures below. The
sign-off command refused a pending row under a key of the project's own,
which its help allows, so the goal carries the row.

Three layouts of the release netlist
====================================

The release netlist is that of 1.3. The three layouts differ only in the
placer's seed (``place_seed`` in the flow settings, 1 for the release). l1 is
the release layout, built by ``make gds views`` with the committed settings.
Figures are the flow's routed report after the ECO stage (``final``,
parasitics read first).

.. list-table::
   :header-rows: 1

   * - Layout
     - Seed
     - Setup, ``func`` at SS (ps)
     - Hold at SS, FF (ps)
     - Worst path (launch, capture latency)
   * - l1, release
     - 1
     - +49.5 (flow); +57.2 in sign-off (rc7)
     - +25.8, +10.1
     - ``u_tracker.u_req_table.pair_set_q[6]`` to ``valid_q[840]`` (314.9,
       256.8 ps), 23 cells, 871.9 ps of data
   * - l2
     - 2
     - +115.0
     - +24.7, +13.3
     - ``u_event_unit.timestamp_low[2]`` to
       ``u_parser_s2m.report_timestamp[31]`` (271.1, 244.9 ps), 25 cells
   * - l3
     - 3
     - +62.3
     - +31.7, +15.6
     - ``u_tracker.u_req_table.pair_set_q[6]`` to ``valid_q[236]`` (310.1,
       259.4 ps), 24 cells

Sign-off's worst path on l1 (rc7) is the flow's, from ``pair_set_q[6]`` to
``valid_q[840]``, at +57.2 ps. The two other seeds meet the +60 ps aim in the flow's report. The release
layout misses +80 ps in sign-off. On it the request table's group holds 19 of
the 20 worst paths and no counter path is among them, and on l2 the free-running
timestamp into the S2M parser, with no gate on the launch side, as in record
011. The spread of 66 ps between seeds of one netlist is the placement's.
The ECO stage passed all three through unchanged. The layouts were made at 4
threads (l2, l3) and 8 (l1); up to routing the database of seed 1 was
identical at both counts.

Release run
===========

r7 is ``make signoff`` from a clean clone of 4d226b6 with an empty build
folder, 8 threads, the sign-off command at ``-j 4`` and alone on the host.
With the setup goal pending it runs without the release bars. The sign-off
gave SIGNOFF OPEN: 27 checks passed, the goal ``setup_slack_ns`` is open at
0.057203 ns against 0.080, and lock, frozen, antenna, rebuilt, levels and
faults had nothing to judge. Its figures equal rc7's (record 22 of 22):
setup +57.2 ps, hold +27.2 ps at SS and +13.5 ps at FF, 42.996 mW. IR drop is
3.12 mV (0.45%) on VDD at ``clkbuf_3_0__f_fclk_m2s``, the spot of r6, and
3.10 mV on VSS. DRC left 42,857 markers in the 13 rules that stock blocks
break. Of the project scripts, r7 passed targets, views-check,
exceptions, scan-shift, fourstate and fourstate-netlist, and its gate-level
runs were still going (every run done had passed) when the release was
committed. Idle power, the purge check and the port arcs were run on the
working build, whose final DEF is byte-identical to r7's, and passed: full
load 14.274 mW and idle 1.781 mW at TT (12.5%), the purge check as above,
and ``hresetn`` to ``hreadyout`` +260.0 ps setup and +45.1 ps hold at SS,
+26.9 ps hold at FF. The gate-level run limit was not renewed from r7's
times, since its longest run had not ended.

Budget references and the order of parasitics and constraints
=============================================================

The port budgets of the AHB and event interfaces count from the mean clock
arrival at their registers, which the constraints take from the timer as they
are read. Read before the parasitics, they take it from unloaded arrivals.
Release 1.3 moved the hand-off views and their readback to the parasitics
first. Now the finish and ECO stages read the routed parasitics first as
well, the route stage reads its constraints again after each change of
parasitics (global route, repair, extraction), and so do the port-arc,
exception and target scripts.

``scripts/budget_slacks.tcl`` gives the worst slack of the paths from and
to each group of budgeted ports, with the constraints read before or after
the parasitics, on one database: the final database of 1.3, which is r6's
layout, with its own extraction. The AHB setup figure is the one port-to-port
arc, ``hresetn`` to ``hreadyout``. Only the event interface moves, by up to
6.5 ps, because its reference is ``core_clk``, whose registers' mean arrival
moves most with wire load.

.. list-table::
   :header-rows: 1

   * - Ports
     - Check
     - SS, constraints first
     - SS, parasitics first
     - FF, constraints first
     - FF, parasitics first
   * - AHB inputs
     - setup
     - +260.00
     - +259.96
     - +305.28
     - +307.73
   * - AHB inputs
     - hold
     - +39.26
     - +38.94
     - +16.84
     - +16.73
   * - AHB outputs
     - setup
     - +260.00
     - +259.96
     - +305.28
     - +307.73
   * - AHB outputs
     - hold
     - +45.02
     - +44.98
     - +24.37
     - +26.82
   * - event and reset inputs
     - setup
     - +118.01
     - +124.56
     - +291.96
     - +288.44
   * - event and reset inputs
     - hold
     - +64.67
     - +59.00
     - +22.18
     - +25.96
   * - event outputs
     - setup
     - +332.04
     - +326.37
     - +442.75
     - +446.53
   * - event outputs
     - hold
     - +64.10
     - +70.64
     - +34.24
     - +30.72

A fresh session that reads the parasitics first and one that reads the
constraints again after them give the same figures (checked at SS on the
same database). The first flow run after the change showed a trap. A session
with the shift mode defines the shift scenes as it reads the constraints, so
parasitics read before that reach the functional scenes only. The ECO
stage's first session then saw hold misses of up to -52 ps at the log SRAM's
data pins in shift mode at FF and added 718 cells for them, where the same
database with parasitics on every scene has +10.1 ps. ``flow/common.tcl``
now reads the parasitics and constraints a second time when the constraints
add scenes (``read_routed_timing``), and the layouts below were built with it.

IR drop from r5 to r6
=====================

Sign-off's static IR drop was 0.73% from r2 to r5 and 0.44% in r6, with no
change to the grid, pin or macro scripts since release 1.0 and 1.5 mW per
SRAM in every run. r5's report was not kept, so its IR analysis was run
again (ir5): ``make eco-change`` at commit ddae83a, which rebuilds release
1.0's layout and the ECO's database exactly, then the sign-off command's
``ir`` check alone on the ECO's database. It gave r5's figures, 4.81 mV
(0.69%) on VDD and 5.11 mV (0.73%) on VSS.

In both runs the worst node lies at the east end of a row that stops at the
halo of the request table's way-1 SRAM (``u_tracker.u_req_table.u_way1.u_ram``,
which starts at x = 45.47 um), at x = 43.8 um and y = 184 um, and in both a
``BUFx12f`` clock buffer sits there. The grid near that row end was not
analysed further.

.. list-table::
   :header-rows: 1

   * - Run
     - Cell at the worst node
     - Its power at full load (uW)
     - VDD drop (mV)
     - VSS drop (mV)
   * - r5 (ir5)
     - ``clkbuf_leaf_0_core_clk``, a trunk buffer of ``core_clk``
     - 24.9
     - 4.81
     - 5.11
   * - r6
     - ``clkbuf_3_0__f_fclk_m2s``, a buffer of the forwarded clock
     - 16.4
     - 3.07
     - 2.83 here; the worst, 3.08, at ``clkbuf_leaf_12__018537_`` beside
       the shadow table's way-0 SRAM (15.9 uW)

The drop follows the current of the one buffer at that spot (0.66 of r5's
power, 0.60 to 0.64 of its drop), not the block's total power, which fell by
4%. Which buffer lands there is a matter of placement, so the figure moves
with every layout (0.52% to 0.80% on earlier layouts). The integration notes
now give the block 1.0% of the 2% per rail, which covers the worst figure
seen on this grid (0.80%, f2) with a margin of a fifth, in place of r6's
0.44%.

Other corrections
=================

The purge gap of design review P2 has a bench of its own,
``tests/bench/rrc_purge_group_tb.sv``, run by ``make purge-check`` in ``make
signoff`` and in CI. It drains lines into whole valid-bit groups, purges one
by expiry or by an untracked write, and checks from the events, the log and
all 24 counters that every neighbour in the group still hits and the purged
line no longer does. It passes on the RTL in 1 s and fails on a copy of the
RTL with ``tests/faults/purge_group.patch`` applied (38 errors, MISMATCHES 24
in place of 31). The patch is applied to a copy in the build folder and never
to ``rtl/``. The locked bench's eleven runs all pass on that copy, which
confirms the gap. The bench is not an extra bench of the sign-off command:
its mutant check builds one mutant bench for each bench top, of about 30 GB
each, and a third top would add a third build beside the two that already
take most of CI's time and memory.

The documents were corrected on 1.3's figures (commit 1c44885) and then take
this release's where the layout changed them:

- Capture hold: the capture flops' insertion bound is 116 ps + 0.9 d, not
  125 ps. The forwarded clocks arrive after 116 ps, so capture hold rests on
  the input paths. The integration notes give the driver and edge it was
  timed with and the hold slack of the forwarded-bus budgets.
- Scan chains: the floorplan page had 1,608 to 1,612 flops for each core
  chain. The chain report gives ten chains of 1,374 and one of 1,365.
- Clock gates: the final netlist holds 690 clock-gate cells, 39 in the RTL
  and 651 inferred, against 1,949 (1,910 inferred) before 1.3. Record 014
  gave 1,909 and mixed the counts, and now uses these.
- Slack: the integration notes set sign-off's figures and the view check's
  side by side, with the database and parasitics of each.
- The integration notes compare full-load power by one method.
- SRAM paths: setup slack at SS from and to the SRAMs, and an estimate with
  their arcs scaled by the standard cells' SS/TT delay ratio of 1.34.
- The README's status list quotes the DRC markers of the latest run.

Not done or not checked
=======================

- The setup target of +80 ps in sign-off on the release layout is not met
  (+57.2 ps, rc7) and stands in ``signoff/pending``. The RTL changes that
  would shorten the two groups were not made or reviewed.
- sm4 and sm5 were judged after the clock tree only. Why sm4 made other
  count paths worse than on l1 was not analysed.
- The seeds were compared in the flow's report, not in sign-off. Sign-off
  read 7.7 ps more than the flow on l1.
- The IR analysis of r5 was run again on a rebuilt database, not read from
  r5's own report, which was not kept. Its figures equal r5's.
- The SRAM estimate covers setup at SS only.
