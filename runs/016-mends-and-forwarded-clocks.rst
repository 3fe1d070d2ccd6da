=================================================================
016: three mends and the forwarded clocks at 980 ps (release 1.5)
=================================================================

Release 1.4 was read at its ports against the interface page, and three
faults of the RTL were found that lose or falsify data. The forwarded clocks
were also timed at 1,000 ps, while the interface page lets them run faster
than ``core_clk``. Release 1.5 mends the three faults, times the forwarded
clocks at 980 ps (2% fast, the rate that the interface page now allows) and
lays the block out again.

Faults and mends
================

Register read overtaken by a core reset. The core reset cleared the register
bridge's acknowledge and its read data on the same edge. When the
acknowledge had already reached the first stage of the ``hclk``
synchronizer, the host side finished the read one ``hclk`` edge before
CORE_READY fell and returned OKAY with data 0. The read data register now has
no reset and is loaded only by a read, like the request bundle, so the read
ends OKAY with the value read, or ERROR. The other crossings were read for
data that a reset clears while its qualifier is in flight: the FIFO entries
are cleared only after the read side has stopped, and the request bundle has
no reset.

Old drain stamps. A drained write-buffer entry kept its 16-bit drain stamp
until a write freed it. Once the stamp had moved 2^15 steps past the drain (a
link with many S2M losses and few writes), the drain looked newer than a
fresh read, its displaced value was accepted, and the old value was judged
unknown. Each entry now has a retired flag, set when the stamp reaches its
drain stamp plus 2^15 and cleared at its next drain. A retired entry counts
as drained before every insert.

Lost M2S content of a forwarded reset. The M2S parser raised lost content
only in the cycle after its reset ended, so while ``m2s_rst_n`` was low the
tracker kept its shadow table, recorded no loss and raised ORPHAN for every
absent tag. The M2S parser now also raises lost content once, in the first
cycle of its reset, so the stamp steps once there and once at the release.
The tracker takes the parser's reset: no ORPHAN event while it is high, and
the quiet time held at its start until the release. The S2M parser keeps its
loss at the release.

Directed runs
=============

``tests/bench/rrc_cases_tb.sv`` is an extra bench of the sign-off
configuration with one run per fault (two for the forwarded reset). It was
written from the interface page. On the RTL of 1.4 each run fails, and on the
mended RTL each passes, in the simulator and in Verilator (about 3 s for the
four runs in Verilator). First errors on 1.4:

.. code-block:: text

   reg_read_reset      BENCH FAIL (254 errors)
   ERROR at 1791.2 ns: READ_TIMEOUT read, core reset 4.05 ns after its address phase:
                       OKAY with 0x00000000, expected 0x00000040 or ERROR
   drained_stamp_age   BENCH FAIL (5 errors)
   ERROR at 157124.6 ns: reads after the storm: missing event MISMATCH tag 0x6002 line 0x3a1e47
   m2s_reset_orphan    BENCH FAIL (7 errors)
   ERROR at 34533.6 ns: orphans while m2s_rst_n is low: unexpected event ORPHAN tag 0xc002
   m2s_reset_unchecked BENCH FAIL (3 errors)
   ERROR at 1376.6 ns: w1 data while m2s_rst_n is low: unexpected event MISMATCH tag 0x6001

The register run sweeps the fall of ``core_rst_n`` from 3.00 to 11.95 ns
after the address phase in 50 ps steps, twice. On 1.4, 127 of the 159 OKAY
reads of each sweep returned a wrong value; on the mended RTL none does. The
stamp run sends 36,000 format errors between the drains and the reads. Each
run was also seen to fail on a copy of the mended RTL with its part of the
mend taken out or retiring late (0xbfff steps); one copy, with the quiet
count not loaded during the reset, passed every run, and shows the same at
the ports.

Layouts
=======

The first layout of the mended RTL (l8a) had its five worst ``func`` setup
paths at SS from the loss record's stamp through the 16-bit subtract and
compare into the new retired flags:

.. code-block:: text

   | 1 | +34.3 | u_tracker.u_loss_record.stamp[0] | u_tracker.u_write_buffer.entry_retired[7] | 24 cells | 886.3 ps |
   | 2 | +34.4 | u_tracker.u_loss_record.stamp[0] | u_tracker.u_write_buffer.entry_retired[5] | 23 cells | 888.0 ps |

The stamp steps by one, so the flag is now set when the stamp equals the
drain stamp with bit 15 inverted, an equality compare. Setting it while the
stamp still sits at that value is harmless, since only a read that lives
2^15 steps could see the difference. In the second layout (l8b) no retire
path is among the 20 worst, and the worst is a counter increment, as in 1.4:

.. code-block:: text

   | 1 | +35.7 | u_tracker.unchecked_q[0] | u_event_unit.u_counters.counters[543] | 21 cells | 876.1 ps |
   | 2 | +45.5 | u_tracker.u_req_table.expired_q[0] | u_event_unit.u_counters.counters[671] | 25 cells | 859.3 ps |
   | 4 | +52.0 | u_tracker.u_req_table.pair_set_q[5] | u_tracker.u_req_table.valid_q[287] | 35 cells | 859.0 ps |

The forwarded clocks at 980 ps kept 275.9 ps (fclk_m2s) of setup slack after
the clock tree and 288.2 and 289.5 ps at the end of the flow, since their
paths are short: capture flops, FIFO write side and Gray pointers.

Synthesis and power
===================

Both layouts came from a netlist of 72,601 cells, against 65,794 in 1.4.
The project's checks on l8b showed why it mattered:

.. code-block:: text

   standard-cell power: workload 19.63 mW, idle 1.75 mW, ratio 8.9% (bar 15%)
   SLVT share of cells: 4.4 %, at most 32 (4432 of 101721, without taps, fill and decap)

Full load was 19.63 mW against the 14.76 mW bar (14.27 mW in 1.4). Three
syntheses of the block, each alone, isolate the cause:

.. list-table::
   :header-rows: 1

   * - RTL
     - Forwarded clocks in synthesis
     - Inferred clock gates (bits)
     - ICG cells
     - Cells
     - Area (um2)
   * - 1.4
     - 1,000 ps
     - 651 (14,529)
     - 690
     - 65,794
     - 17,427.7
   * - mended
     - 1,000 ps
     - 651 (14,529)
     - 691
     - 66,844
     - 17,507.5
   * - mended
     - 980 ps
     - 292 (9,853)
     - 332
     - 72,601
     - 17,983.8

With the forwarded clocks at 980 ps the synthesis tool gated 292 register
groups in place of 651, and the ungated registers took enable multiplexers.
A ``set_clock_groups`` between the four clocks in synthesis changed nothing
(292 gates, 71,403 cells). The synthesis script now redefines the forwarded
clocks at 1,000 ps after reading the constraints, which gives the 651 gates
back. The layout stages and sign-off still time the forwarded clocks at
980 ps, where their paths had over 250 ps of slack. The mends themselves add
1,050 cells (the retired flags and their compares).

Release layout
==============

The release layout (r8, and the working build of the same commit, whose
final DEF is byte-identical) comes from the netlist of 66,844 cells. Its
flow report gives +76.2 ps of setup slack at SS, against +49.5 ps for 1.4,
and sign-off's timing +82.1 ps. Its worst paths are the request table's set
pointer into the valid bits again, with one slip counter:

.. code-block:: text

   | 1 | +76.2 | u_tracker.u_req_table.pair_set_q[7] | u_tracker.u_req_table.valid_q[932] | 26 cells | 852.3 ps |
   | 2 | +78.0 | u_tracker.u_req_table.pair_set_q[6] | u_tracker.u_req_table.valid_q[567] | 28 cells | 853.6 ps |
   | 3 | +78.0 | u_parser_m2s.count_slip             | u_event_unit.u_counters.counters[287] | 21 cells | 830.6 ps |

The forwarded clocks keep 281.1 ps (``fclk_m2s``) and 328.4 ps
(``fclk_s2m``) at 980 ps in the flow. Full-load standard-cell power is
14.243 mW at TT and idle 1.815 mW (12.7%), against 14.274 mW and 12.5% in
1.4 (``make idle-power`` on the working build). Placement seeds 2 and 3 of
the same netlist give +59.8 and +104.3 ps in the flow's report (t8-2,
t8-3), so seed 2 misses the +60 ps of release 1.4 by 0.2 ps.

Sign-off
========

r8 is ``make signoff`` with ``--record`` from a clean clone of c623f2c, on
8 threads with the sign-off command at ``-j 4``, while the project scripts
and the two seeds ran on the working build beside it. The sign-off command
took 9,676 s. It ran without the release bars, because the 80 ps setup goal
of 1.4 was still pending when it started:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1064 s
   PASS  rtl          7 of 7 items passed, 6314 s
   PASS  gatesim      22 of 22 items passed, 9010 s
   PASS  drc          3 of 3 items passed, 9430 s
   PASS  mutants      2 of 2 items passed, 9676 s
   FAIL  goals        3 of 4 items passed, 0 s
           fail pending/setup_slack_ns: nothing fails under the pending row rrc:goals:setup_slack_ns: remove the row
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL rrc (not signed off): 26 passed; failed: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every check passed but goals, which failed because the goal that the pending
row named was met: setup +82.1 ps at SS in ``func`` (+57.2 ps in 1.4), hold
+32.9 ps at SS and +12.9 ps at FF, the forwarded clocks +283.3 and +331.3 ps
at 980 ps. The row was removed and ``runs/signoff.csv`` taken from r8.
With the row removed, ``signoff run --only slack,goals`` on the working build
(byte-identical final DEF) measured setup_slack_ns = 0.082086 and passed the
setup goal; its other two goals erred because that run measured no bench or
size figures, so it ended SIGNOFF FAIL as a partial run. No run under the
release bars was made on 1.5. Mutants: 30 of 30 and 18 of 20 with the extra benches, 29 of 30
and 18 of 20 by the design's own bench (survivors 93 and 95 as before).
Coverage 99.4% of lines and 98.0% of branches. DRC: 42,876 markers in 12
rules that stock blocks break too, on 79 of 392 windows. IR drop 0.43% on
VDD and 0.48% on VSS. Power 42.96 mW in all at TT.

Every project script passed in r8 (which took 11,789 s in all), and on the
working build, with a final DEF byte-identical to r8's, with the same
figures: ``make targets`` (26 of 26), ``make views-check``,
``make exceptions`` (752 and 710 endpoints), ``make scan-shift`` (16 of 16),
``make fourstate``, ``make fourstate-netlist``, ``make gatesim`` (22 of 22
runs, 2,202 s, the longest 783.5 s against the 3,100 s limit), ``make idle-power`` (12.7%), ``make
purge-check`` and ``make port-arcs`` (+256.4 ps setup at SS, +23.0 ps hold
at FF).

Drain time
==========

The interface page now bounds the time from a write's completion to its
drain. On an otherwise idle block each drain of a line takes request,
accept, read and compare, 3 cycles, and each older undrained write of the
line adds 4 (seen exactly in simulation for 1, 3, 4 and 15 older writes).
Under load the shadow table's request register is blocked by the two cycles
of header hold and the check of each DRS, by each drain's write slot and by
a same-set wait. A cycle model of those signals, with the load chosen to
minimise accepts, gives at worst 5 accepts in 23 cycles, against at most 4
MemWr in 20 cycles. With up to 15 entries, a purge and the new writes ahead,
this bounds the wait at 806 + 55k cycles for k older undrained writes of the
line. The bound is conservative: the worst seen in about 660 simulated loads,
nominal and with the forwarded clocks 2% fast, was 112 cycles. A write that
expires first never drains, which the expiry rules cover.

Not checked
===========

- The drain bound comes from a model of the blocking signals and the
  simulated loads, not from a formal proof.
- The wait-state bound of the register page (eight) comes from counting
  synchronizer and state-machine cycles, with each synchronizer taking its
  longest resolution. No simulation was run for it.
