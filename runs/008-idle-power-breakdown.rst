==============================================
008: idle power broken down, before any change
==============================================

Build and method
================

The routed final database of main at c8dfe62 (layout inputs unchanged since
f2, 3e84bb7) was measured with ``make idle-power`` as it stands: gate-level
idle and workload runs of 2,000 ns each, power at TT with the typical
parasitics, threads pinned at 4. It gives the same figure as the whole
sign-off run.

.. code-block:: text

   annotated pins: 362336 idle, 362336 workload, none unannotated
   standard-cell power: workload 16.50 mW, idle 3.03 mW, ratio 18.4% (bar 15%)
   idle power: FAILED

Both RTL runs that give the steady-state windows printed ``BENCH FAIL (1
errors)``, from ``AHB outputs unknown during hresetn`` at 3.2 ns, before the
first edge. The gate-level runs printed no error. The windows lie well after
that point, so the figures stand, but the bench failure is open until the
testbench is fixed.

``make power-breakdown`` then traces the four clock trees in the database
from each clock port through buffers and clock gates to the flops and SRAM
clock pins, and adds up the per-instance rows of the same two power reports.
The instance rows add up to 3.027 mW idle and 16.547 mW workload against the
group totals of 3.030 and 16.500 mW, since each row is printed to three
digits. The SRAM macros are left out, as in the ratio.

The rules of the breakdown are these:

* A clock buffer or gate belongs to the clock whose port reaches it. A flop
  belongs to the clock at its clock pin.
* Levels: buffers with no gate above them (root to unit gates), a unit gate
  and the buffers below it down to the leaf gates (unit gates to leaf gates),
  a leaf gate and the buffers below it (leaf gates to sinks), the flops
  themselves, and the data logic. A unit gate is an ``rrc_clock_gate``
  instance named ``u_clock_gate``. The FIFO entry gates are
  ``rrc_clock_gate`` instances too, but gate one register group, so they count
  as leaf gates, like the 1,909 that synthesis inferred.
* Switching power is booked to the cell that drives the net, so the clock
  pin load of the flops lies in the level above them, and a flop's row holds
  its clock pin's internal power and its output net.
* A data cell takes the clock of the registers and output ports that it
  feeds. Where those have several clocks, it takes the clock of the
  registers that feed it. Its unit is that of the nearest register it feeds,
  else of the nearest register that feeds it.
* A clock buffer below a unit gate and above any leaf gate belongs to that
  gate's unit. Any other clock buffer and every inferred gate belongs to the
  unit that holds most of the flops below it.

By clock
========

.. list-table::
   :header-rows: 1

   * - Clock
     - Workload (mW)
     - Idle (mW)
     - Share of idle
   * - core_clk
     - 13.102
     - 1.943
     - 64.1%
   * - fclk_m2s
     - 1.569
     - 0.517
     - 17.1%
   * - fclk_s2m
     - 1.851
     - 0.542
     - 17.9%
   * - hclk
     - 0.025
     - 0.025
     - 0.8%

By level
========

.. list-table::
   :header-rows: 1

   * - Level
     - Workload (mW)
     - Idle (mW)
     - Share of idle
     - Idle core_clk
     - Idle fclk_m2s
     - Idle fclk_s2m
     - Idle hclk
   * - root to unit gates
     - 0.700
     - 0.700
     - 23.1%
     - 0.298
     - 0.180
     - 0.200
     - 0.022
   * - unit gates to leaf gates
     - 3.804
     - 0.535
     - 17.6%
     - 0.534
     - 0
     - 0
     - 0.001
   * - leaf gates to sinks
     - 1.711
     - 0.266
     - 8.8%
     - 0.238
     - 0.014
     - 0.014
     - 0
   * - flops
     - 4.339
     - 0.818
     - 27.0%
     - 0.273
     - 0.272
     - 0.272
     - 0.002
   * - data logic
     - 5.994
     - 0.708
     - 23.4%
     - 0.600
     - 0.051
     - 0.056
     - 0.001

Of the 17,761 flops, 95 of core_clk, 177 of each forwarded clock and 4 of
hclk have no gate above them. The 177 of a forwarded clock are the 137
capture flops and the write side of the FIFO (pointers, synchronizers, entry
codes and lost marks). They take 0.237 mW of idle power per direction,
against 0.035 mW for the 1,096 gated entry flops.

By unit
=======

.. list-table::
   :header-rows: 1

   * - Unit
     - Workload (mW)
     - Idle (mW)
     - Share of idle
     - Idle clock tree
     - Idle flops
     - Idle logic
   * - u_tracker (own gate)
     - 0.981
     - 0.677
     - 22.3%
     - 0.601
     - 0.066
     - 0.010
   * - u_capture_s2m
     - 0.743
     - 0.319
     - 10.5%
     - 0.111
     - 0.184
     - 0.024
   * - u_capture_m2s
     - 0.626
     - 0.310
     - 10.2%
     - 0.110
     - 0.184
     - 0.016
   * - u_fifo_s2m
     - 1.185
     - 0.298
     - 9.8%
     - 0.135
     - 0.121
     - 0.042
   * - u_fifo_m2s
     - 1.024
     - 0.288
     - 9.5%
     - 0.118
     - 0.123
     - 0.047
   * - u_parser_m2s
     - 2.513
     - 0.287
     - 9.5%
     - 0.053
     - 0.033
     - 0.201
   * - u_parser_s2m
     - 2.678
     - 0.280
     - 9.2%
     - 0.027
     - 0.033
     - 0.220
   * - u_tracker.u_req_table
     - 3.073
     - 0.127
     - 4.2%
     - 0.064
     - 0.010
     - 0.053
   * - u_event_unit.u_counters
     - 0.257
     - 0.123
     - 4.1%
     - 0.088
     - 0.024
     - 0.010
   * - u_event_unit (own gate)
     - 0.110
     - 0.109
     - 3.6%
     - 0.075
     - 0.019
     - 0.015
   * - u_tracker.u_write_buffer
     - 2.021
     - 0.052
     - 1.7%
     - 0.020
     - 0.010
     - 0.022
   * - u_tracker.u_shadow_table
     - 0.983
     - 0.040
     - 1.3%
     - 0.030
     - 0.004
     - 0.007
   * - top level (core reset)
     - 0.209
     - 0.036
     - 1.2%
     - 0.003
     - 0.002
     - 0.031
   * - u_reg_bridge
     - 0.035
     - 0.035
     - 1.2%
     - 0.030
     - 0.004
     - 0.001
   * - u_ahb_regs
     - 0.018
     - 0.018
     - 0.6%
     - 0.017
     - 0.001
     - 0.001
   * - u_tracker.u_loss_record
     - 0.076
     - 0.016
     - 0.5%
     - 0.013
     - 0.002
     - 0.002
   * - u_log
     - 0.010
     - 0.010
     - 0.3%
     - 0.007
     - 0.001
     - 0.002

By side, the capture flops take 0.629 mW of idle power (20.8%, of which
0.368 mW in the flops themselves), the FIFO write sides 0.429 mW (14.2%) and
the FIFO read sides 0.157 mW (5.2%).

Gates open in idle
==================

The share of clock edges that each gate passes was counted in the two
gate-level dumps. Of the thirteen unit gates, two pass edges in idle.

.. list-table::
   :header-rows: 1

   * - Unit gate
     - Workload
     - Idle
     - Cause in idle
   * - ``u_tracker.u_clock_gate``
     - 100%
     - 100%
     - ``quiet_count`` is nonzero. The M2S parser reports lost content at
       105.6 ns as its reset ends, which loads READ_TIMEOUT x 256 (16,384
       cycles at the reset value) and holds the gate open until about
       16.5 us, past the end of the idle run.
   * - ``u_event_unit.u_counters.u_clock_gate``
     - 59.9%
     - 25.0%
     - ``count_add`` of M2S_FLITS and S2M_FLITS, which count idle flits, one
       flit every four beats in each direction
   * - the other eleven
     - 0 to 100%
     - 0%
     - their enables are low with idle flits only and hsel low

The leaf gates that pass edges in idle are the three of ``quiet_count``
(every edge), eight of the flit counters (one edge in four), four of
``timestamp_high`` (one in sixteen) and one on each FIFO's write and read
pointers (every edge). The branch of the tracker gate alone costs 0.461 mW in
its 48 buffers, 0.135 mW in the clock pins of its 165 leaf gates and 0.065 mW
in its flops, 0.66 mW or 22% of idle power.

Not checked
===========

The breakdown reads one idle and one workload window at TT with typical
parasitics, as the ratio does. No RTL or layout was changed. The SRAM model
is typical only and its power is not in these figures. The failure paths of
the breakdown were seen once: a cell table without its sink rows and a
missing database each end in ``power breakdown: FAILED``.
