===================================
009: clock gating for idle power
===================================

Run 008 found the idle-power ratio at 18.4% with two of the thirteen unit
gates passing edges in idle. The tracker's gate was held open on every edge
by the orphan quiet count, which every forwarded reset starts for
READ_TIMEOUT x 256 cycles. The capture flops took every beat, the FIFO read
multiplexers toggled with the read count, and the two flit counters opened
the counter gate on every counted flit.

The change, reviewed before its RTL was written (design review, clock
gating for idle power), gives the quiet count, the flit counters and each
capture lane's slot bits gates of their own, passes only non-idle entries
through the FIFO read multiplexer, and has the clock-tree stage place every
unit gate at the median of its sinks before the tree is built.

Placement of the unit gates
===========================

The clock-tree stage of the frozen netlist was run three ways, with the RTL
unchanged:

.. list-table::
   :header-rows: 1

   * - Unit gates
     - core_clk setup after the tree (ps)
     - Latest core_clk register (ps)
   * - where the placer left them (f2)
     - +45.3
     - 275.7
   * - point of the sinks' box nearest the clock pin
     - +12.8
     - 306.0
   * - median of the sinks
     - +58.7
     - 311.2

With the clock pin at the middle of the east edge, the nearest point of most
boxes is beside the pin, and each branch then runs the length of its unit.
The worst path went from a parser flop at 297.9 ps to a counter flop at
249.3 ps. The median was kept.

Result
======

Run cg1 is ``make gds`` of the change, then ``make targets`` and ``make
idle-power`` on its final database, with the same corner (TT), parasitics
and method as run 008. The gate-level and RTL bench runs behind both figures
passed their checks but for the known check of the AHB outputs before the
first edge of hresetn, which the simulator reports in every run and which is
fixed separately.

.. code-block:: text

   standard-cell power: workload 16.40 mW, idle 1.72 mW, ratio 10.5% (bar 15%)
   idle power: passed

.. list-table::
   :header-rows: 1

   * - Figure
     - f2 (runs 004 and 008)
     - cg1
   * - idle standard-cell power
     - 3.03 mW
     - 1.72 mW
   * - workload standard-cell power
     - 16.50 mW
     - 16.40 mW
   * - idle ratio
     - 18.4%
     - 10.5%
   * - idle, root to unit gates
     - 0.700 mW
     - 0.534 mW
   * - idle, unit gates to leaf gates
     - 0.535 mW
     - 0.025 mW
   * - idle, leaf gates to sinks
     - 0.266 mW
     - 0.159 mW
   * - idle, flops
     - 0.818 mW
     - 0.468 mW
   * - idle, data logic
     - 0.708 mW
     - 0.537 mW
   * - core_clk setup, flow report after finish
     - +43.7 ps
     - +48.2 ps
   * - hold, flow report after finish
     - +12.3 ps
     - +15.4 ps
   * - core_clk insertion, skew (SS)
     - 237.4 ps, 36.2 ps
     - 276.7 ps, 47.9 ps
   * - fclk_m2s, fclk_s2m insertion (SS)
     - 124.8 ps, 137.9 ps
     - 129.8 ps, 123.7 ps
   * - capture skew across a direction (SS)
     - 3.9 ps, 4.0 ps
     - 6.7 ps, 2.2 ps
   * - capture lane gates, clock pin (SS)
     -
     - 65 to 85 ps (bound 116 ps + 0.9 d)
   * - flops behind a gate
     - 97.7%
     - 99.1%
   * - SLVT share
     - 5.3%
     - 5.7%
   * - utilization after routing
     - 59.2%
     - 59.5%

All 25 layout targets pass. Of the remaining idle power, 0.53 mW is the
root trees up to the unit gates (the free-running flops and the gates' clock
pins), 0.47 mW the flops that still run (FIFO pointers and code bits, the
capture valid and framing flops, parser beat tracking, timestamp), and
0.54 mW data logic. The FIFO write sides are now the largest units in idle
(0.31 and 0.27 mW with their trees).

Not run on cg1 here: the sign-off command. Equivalence, scan shift and the
four-state check were run on it and are recorded with the closure run.
