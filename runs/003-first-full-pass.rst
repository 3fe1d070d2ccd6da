==============================
003: first full pass to GDS
==============================

Run f1 rebuilt the block from a clean build folder at commit bd42b79
(``make gds``, 2 min 50 s on 8 threads): synthesis, floorplan, scan swap,
placement and stitching, clock tree, repair with both modes loaded, global
and detailed routing, fill, extraction and the GDS merge. Sign-off then ran on
its final database in three parts (so1 timing, so2 logic and layout, so3
netlist simulation), with the project's layout targets beside them.

Flow
====

.. list-table::
   :header-rows: 1

   * - Stage
     - core_clk setup WNS (ps)
     - Worst hold (ps)
     - Note
   * - placement
     - +62.6
     - ideal clocks
     - 81,090 instances, 6,051 of them taps
   * - clock tree
     - +17.0
     - +10.0
     - estimated wires, hold margin 10 ps
   * - routed, extracted
     - +32.7
     - +7.5
     - 0 gcell edges over capacity, 0 router violations

The flow times the shift mode beside the functional one once the tree is
built, so that hold repair also sees the scan ports' budgets, which the
functional constraints leave out. An earlier pass on the same scripts, whose
database was not kept, had read -31 ps of shift-mode hold from ``scan_in[15]``
at sign-off. In f1 the worst shift-mode hold at SS is +17.6 ps, on a forwarded
lane input, and every scan input meets hold at all three corners.

Sign-off on f1
==============

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure
   * - slack
     - pass, 36 items
     - setup +37.6 ps (core_clk, func, SS); hold +7.3 ps (func, FF, hwdata
       to hrdata); shift hold +17.6 ps at SS and +7.7 ps at FF
   * - clocks
     - pass, 28 items
     - port-register skew at most 9.1 ps; clock slew at most 38 ps
   * - electrical, parasitics, corners
     - pass
     - worst slew 219 ps of 320
   * - placement, macros, grid, routing
     - pass
     - 0 opens, 0 shorts, 0 router violations
   * - drc, lvs
     - pass
     - deck on 79 of 392 windows; 47,230 markers in 13 rules that stock
       blocks also break, not judged; no LVS deck for the kit, so metal was
       traced to cell pins
   * - antenna
     - not applicable
     - the kit has no antenna rules
   * - power
     - pass
     - 44.71 mW at TT on ``test=workload``, of which 31.03 mW is the
       macros' (Liberty plus 1.5 mW each), 100% of pins annotated
   * - ir
     - pass
     - 0.57% on VDD and 0.59% on VSS (limit 2%), fed at the M7 block pins
   * - equiv, rtl
     - pass
     - rtl: 463 of 54,250 compare points rest on 20,000 random cycles
       (the parsers' CRC state)
   * - structure
     - failed, then passed
     - four constant event bits and htrans[0] were listed under
       ``[[allow]]`` with their reasons
   * - crossings, sdc, constrained, exceptions, size
     - pass
     - 35 exceptions over 1,462 endpoints, 67,392 cells of 100,000 planned
   * - gatesim
     - pass
     - every run on the synthesized and final netlists, three random starts
       and all ones
   * - mutants
     - failed (run m1, same RTL)
     - 21 of 30 over all modules (bar 26), 14 of 20 in control logic
       (bar 14)

Project targets on f1
=====================

``make targets`` (slow and fast corners, final parasitics) passed all 25 of
its items.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - f1
   * - core_clk insertion, skew
     - 350, 80 ps
     - 237.2 ps, 30.7 ps over 15,105 registers
   * - fclk_m2s, fclk_s2m insertion
     - 350 ps
     - 125.2 ps, 132.2 ps
   * - capture skew in a lane
     - 40 ps
     - at most 1.7 ps
   * - capture skew across a direction
     - 80 ps
     - 3.0 ps (M2S), 3.1 ps (S2M)
   * - Gray pointer bit skew
     - 500 ps
     - at most 63.5 ps
   * - flops behind a clock gate
     - at least 90%
     - 97.7% (17,352 of 17,761)
   * - SLVT share
     - at most 32%
     - 5.5%
   * - utilization after routing
     - none
     - 57.1%

Not measured in f1: idle power against full load (its script was tried by
hand only, see the README's target table), and the scan shift simulation.
