===================================
004: scan fix and whole sign-off
===================================

Scan shift
==========

The scan shift simulation on the final netlist of f1 passed the chain trace
(17,761 flops in 16 chains) but only chain 2 shifted. Of the 1,938 clock
gates, the 1,909 that synthesis inferred had their test enable tied low, so in
shift they followed their functional enables and held most flops' clocks off.
Chain 2 was the only chain with no flop behind such a gate.

.. code-block:: text

   scan shift: 1 of 16 chains shift correctly, 4250 cycles at 100 MHz

The scan swap now connects the test enable of every clock gate to
``scan_en``. In f2 all 16 chains shift all-zero, all-one and a pseudo-random
pattern.

.. code-block:: text

   scan: 1909 clock gates open with scan_en, 0 ties removed
   scan shift: 16 of 16 chains shift correctly, 4250 cycles at 100 MHz

Hold margin
===========

The first build with the scan fix left two data pins of the log SRAM at
-0.8 ps of hold at FF after extraction (``log_entry[45]`` to ``wd_in[101]``),
after repair with a 10 ps margin on global-route parasitics. With a 20 ps
margin, f2 (commit 3e84bb7) reads +12.3 ps in the flow's own report and
+13.2 ps at sign-off, and setup moved from +39.3 to +43.7 ps.

Whole sign-off run so4
======================

``signoff run signoff/rrc.toml -j 4 --record`` on f2 took 66 minutes and
ended SIGNOFF OPEN: 27 passed, mutants open, antenna, frozen, rebuilt, levels,
faults and record with nothing to judge.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       28 of 28 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  drc          3 of 3 items passed
   OPEN  mutants      1 of 2 items passed
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
   figures: ... power_mw=45.133 period_ns=1 setup_slack_ns=0.048423 hold_slack_ns=0.013177

.. list-table::
   :header-rows: 1

   * - Figure
     - f1 (so1 to so3)
     - f2 (so4)
   * - setup slack, func SS
     - +37.6 ps
     - +48.4 ps
   * - hold slack, worst corner
     - +7.3 ps
     - +13.2 ps
   * - power at TT, workload
     - 44.71 mW
     - 45.13 mW
   * - IR drop, worst rail
     - 0.59%
     - 0.80%
   * - standard-cell area
     - 13,573 um2
     - 14,333 um2
   * - mutants, all modules
     - 21 of 30 (run m1)
     - 24 of 30
   * - coverage, lines and branches
     - not run
     - 99.4%, 98.1%

The bench gained checks on the tracker between f1 and f2, which caught three
more mutants of the all-module draw. Six remain: the request table's age
update, group 9 of the loss record, the insert queue's lookup flag, the write
buffer's line chain at entry 14, its removal of an expired line and its loss
group on expiry. Hand-mutated copies of the RTL had also failed the new
checks for the request table's age and the loss record, but sign-off's
mutants of those places survived, so those checks do not reach them as drawn.

Idle power
==========

``make idle-power`` on f2 runs the idle and workload benches on the final
netlist, each over 2 us of its steady state, and reports power at TT with the
typical parasitics, as the sign-off power check does. It fails the target.

.. code-block:: text

   group           workload mW   idle mW idle share
   Sequential            4.340     0.817      27.0%
   Combinational         5.990     0.708      23.4%
   Clock                 6.210     1.500      49.5%
   standard cells       16.500     3.030
   standard-cell power: workload 16.50 mW, idle 3.03 mW, ratio 18.4% (bar 15%)

Not done: a change of the clock structure or the capture path to bring idle
power under 15%, which needs the RTL freeze's reason rule, and new tests for
the six surviving mutants.
