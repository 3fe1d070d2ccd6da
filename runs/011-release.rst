======================================
011: release runs r1 and r2
======================================

Run r1 is ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of
commit 3bc884d with an empty build folder, on 8 threads with the sign-off
command at ``-j 4``: the flow to GDS and views, the whole sign-off run in
both modes at every corner, then the project's own scripts on the same
database. The flow took about 5 minutes and the sign-off command about 70.

Sign-off
========

.. code-block:: text

   PASS  slack        36 of 36 items passed, 656 s
   PASS  ir           2 of 2 items passed, 2445 s
   PASS  gatesim      20 of 20 items passed, 3564 s
   PASS  drc          3 of 3 items passed, 3848 s
           note: the deck ran on 79 of the die's 392 windows; --seed draws others
           note: 46478 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 4134 s
           note: survivor 17 (all): rtl/rrc_counters.sv:57: bit 19 of the value after 'counters[n] <= '0;' stuck at 0, ...
   SIGNOFF PASS rrc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The pending list was empty, so the sign-off command passed with nothing open.
The all-module mutant draw moved with the gating change (rrc_counters has a
second gate), and one new mutant survives: bit 19 of a counter stuck at 0,
which no bench run reaches because no counter passes 524,288 counts in a
short run. 29 of 30 are caught (bar 26).

Project scripts
===============

.. list-table::
   :header-rows: 1

   * - Script
     - Result (r1)
   * - ``make targets``
     - 26 passed, 0 failed
   * - ``make views-check``, ``make exceptions``
     - passed; 752 endpoints in func, 710 in shift
   * - ``make scan-shift``
     - 16 of 16 chains
   * - ``make fourstate``, ``make fourstate-netlist``
     - passed
   * - ``make gatesim``
     - two-state runs pass; every four-state run fails with ``event port
       unknown``
   * - ``make idle-power``
     - 10.9% (idle 1.78 mW, workload 16.30 mW)

The four-state gate-level runs failed because the capture lane gates of the
gating change had no reset term (design review C4). From power-up every
capture slot flop is unknown in a four-state simulation, its lane gate's
enable is the OR of the pins and those flops and so stays unknown, and the
flops never take a known value. The event port then carries unknown data
from the first flit on. Two-state simulation, the RTL and silicon recover,
since any nonzero flop opens the gate. The fix gives the lane gates the
forwarded reset as their first enable term (commit d182ae0), as the rule
that a reset opens every gate asks. On its routed netlist the four-state
workload run passes:

.. code-block:: text

   gatesim: fourstate test=workload          2.9 s  pass
   gatesim: twostate  test=workload        112.5 s  pass

The change moved synthesis (68,633 cells against 67,940), and the flow's own
report of the fixed layout reads +32.3 ps of setup where r1's read +40.3 ps
(sign-off read +46.5 ps for r1). The worst path is set by clock skew between
a free-running timestamp flop (292 ps) and a gated parser flop (242 ps).

Before and after
================

.. list-table::
   :header-rows: 1

   * - Figure
     - f2 (so4)
     - r1
   * - verdict
     - SIGNOFF OPEN
     - SIGNOFF PASS
   * - setup slack, func SS
     - +48.4 ps
     - +46.5 ps
   * - hold slack, FF and SS
     - +13.2 ps, +33.2 ps
     - +13.8 ps, +33.7 ps
   * - mutants, all modules and control
     - 24 of 30, 15 of 20
     - 29 of 30, 15 of 20
   * - coverage, lines and branches
     - 99.4%, 98.1%
     - 99.4%, 98.0%
   * - idle power ratio
     - 18.4%
     - 10.9%
   * - power at TT, workload (sign-off)
     - 45.13 mW
     - 44.75 mW
   * - IR drop, worst rail
     - 0.80%
     - 0.52%
   * - core_clk insertion, skew (SS)
     - 237.4 ps, 36.2 ps
     - 261.0 ps, 38.6 ps
   * - synthesized cells, placed cells after routing
     - 67,762, 92,955
     - 67,931, 95,013
   * - standard-cell area, utilization after routing
     - 14,333 um2, 59.2%
     - 14,497 um2, 59.7%
   * - die area
     - 37,507 um2
     - 37,507 um2

Not run or not judged: the kit has no LVS deck and no antenna rules; the DRC
deck ran on 79 of 392 windows; SRAM figures rest on typical-only views.

Run r2
======

Run r2 is the same command from a clean clone of commit d182ae0, the fix
above, with an empty build folder. The project's own scripts were run beside
the sign-off command, with the same make targets, on a byte-identical copy of
r2's final database at the same commit, so that their results were in before
the release.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 569 s
   PASS  gatesim      20 of 20 items passed, 3502 s
   PASS  drc          3 of 3 items passed, 3733 s
   PASS  mutants      2 of 2 items passed, 4057 s
           note: survivor 17 (all): rtl/rrc_counters.sv:57: bit 19 of the value after 'counters[n] <= '0;' stuck at 0, ...
           note: survivors 90, 92, 93, 95 and 109 (control): write buffer, parser, tracker and shadow table
   SIGNOFF PASS rrc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Script
     - Result (r2)
   * - ``make targets``
     - 26 passed, 0 failed
   * - ``make views-check``, ``make exceptions``
     - passed; 752 endpoints in func, 710 in shift
   * - ``make scan-shift``
     - 16 of 16 chains
   * - ``make fourstate``, ``make fourstate-netlist``
     - passed
   * - ``make gatesim``
     - 20 of 20 runs pass (four-state and two-state), 1,095 s
   * - ``make idle-power``
     - 11.1% (idle 1.82 mW, workload 16.40 mW)

.. list-table::
   :header-rows: 1

   * - Figure
     - r1 (3bc884d)
     - r2 (d182ae0)
   * - setup slack, func SS
     - +46.5 ps
     - +38.8 ps
   * - hold slack, FF and SS
     - +13.8 ps, +33.7 ps
     - +14.5 ps, +28.6 ps
   * - four-state gate-level bench runs
     - every finished run fails
     - 10 of 10 pass
   * - idle power ratio
     - 10.9%
     - 11.1%
   * - synthesized cells, placed cells after routing
     - 67,940, 95,013
     - 68,633, 95,211
   * - core_clk insertion, skew (SS)
     - 261.0 ps, 38.6 ps
     - 277.9 ps, 36.1 ps
   * - IR drop, worst rail
     - 0.52%
     - 0.73%
   * - power at TT, workload (sign-off)
     - 44.75 mW
     - 44.89 mW
   * - mutants, all modules and control
     - 29 of 30, 15 of 20
     - 29 of 30, 15 of 20

Setup at SS lost 7.7 ps against r1 and 9.6 ps against f2. The worst path
runs from ``u_event_unit.timestamp_low[1]`` on the free-running part of the
tree to ``u_parser_m2s.report_timestamp[31]`` behind the parser's gates, with
the capture clock 51 ps earlier than the launch clock in the flow's report.
Balancing the free-running flops against the gated branches is the next work
on the clock tree; no run was made for it.
