=========================
002: placement at SS
=========================

Run s4 (commit 0358bfd) took the design through synthesis, floorplan, scan
swap, global placement, scan stitching, repair and detailed placement, at SS
in func mode with scan flops, clock gates, 5% OCV and 30 ps setup uncertainty,
with ideal clocks. The target at this stage is a worst slack no worse than
-50 ps on the 1.0 ns clocks.

.. list-table::
   :header-rows: 1

   * - Clock
     - Setup WNS (ps)
     - TNS
     - Hold WNS (ps)
     - Endpoints
   * - core_clk
     - +55.9
     - 0
     - +30.6
     - 32,874
   * - fclk_m2s
     - +405.2
     - 0
     - +40.0
     - 2,548
   * - fclk_s2m
     - +377.8
     - 0
     - +40.0
     - 2,548
   * - hclk
     - +1,458.1
     - 0
     - +40.8
     - 262

The die is 136.9 by 271.1 um (2:1, long edge west) and the floorplan starts
at 53% utilization with the scan flops counted, 54.8% after placement. The
placed design has 80,688 instances with 6,044 tap and end cells. The floorplan
check passed all 50 of its items: utilization, halos, pin sides and layers,
macro orientations, 16 chains each within one clock domain (110 to 1,374
flops), and routing layers.

From the placed netlist of s4, 17,351 of 17,760 flops (97.7%) are clocked
through a clock gate, and 5.4% of the cells are SLVT. These two figures were
counted from the netlist's instances; the project scripts that measure them
on the routed design come with the clock tree.

The earlier run s3 (commit c80a9ac) gave +50.3 ps, the difference being the
event unit's drop counting and placement noise.

Not checked here: hold with a real clock tree, and the forwarded-clock
capture paths against their pins, which need the tree.
