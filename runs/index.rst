====
Runs
====

One row per run that decided something. Slack is the worst setup slack of
core_clk at SS in func mode (the 1.0 ns clocks' target is no worse than
-50 ps at placement), hold is the worst hold slack, area is the standard-cell
area reported by the stage. Records of the runs are beside this file.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
     - Record
   * - p1
     - RTL of 05:07, before commit
     - placement
     - -414.4
     - -826,151
     - 
     - 
     - 
     - 93,020 synthesized
     - 21,228 with macros
     - 001
   * - s1
     - 211c120
     - synthesis
     - -471.3 (estimate)
     - 
     - 
     - 
     - 
     - 92,573
     - 20,974 with macros
     - 001
   * - s2
     - c80a9ac (write buffer 32)
     - synthesis
     - -351.2 (estimate)
     - 
     - 
     - 
     - 
     - 79,722
     - 19,638 with macros
     - 001
   * - s3
     - c80a9ac
     - placement
     - +50.3
     - 0
     - +27.0 (ideal clocks)
     - 
     - 
     - 67,903 synthesized, 80,688 placed with taps
     - 17,771 with macros
     - 002
   * - s4
     - 0358bfd
     - placement
     - +55.9
     - 0
     - +30.6 (ideal clocks)
     - 
     - 
     - 66,438 synthesized
     - 17,700 with macros
     - 002
   * - f1
     - bd42b79
     - GDS, sign-off in parts (so1 to so3)
     - +37.6 (sign-off, SS)
     - 0
     - +7.3 (FF), +17.6 (shift, SS)
     - 0
     - 0 router violations
     - 67,762 synthesized, 81,090 placed with taps
     - 13,573 cells, die 37,507
     - 003
   * - f2
     - 3e84bb7
     - GDS, whole sign-off so4 (OPEN)
     - +48.4 (sign-off, SS)
     - 0
     - +13.2 (FF), +33.2 (SS)
     - 0
     - 0 router violations
     - 67,762 synthesized
     - 14,333 cells, die 37,507
     - 004
   * - pw1
     - c8dfe62 (layout of f2)
     - idle power breakdown of the final database, no change
     -
     -
     -
     -
     -
     -
     -
     - 008
   * - cg1
     - 269ce90 (RTL), f2a1487 (clock tree)
     - GDS, layout targets, idle power
     - +48.2 (flow)
     - 0
     - +15.4 (flow)
     - 
     - 0 router violations
     - 67,940 synthesized
     - die 37,507
     - 009
   * - v1
     - 0d3f32f (flow of f2)
     - views and their readback
     - +43.7 (flow)
     - 0
     - +12.3 (FF, flow)
     - 
     - 
     - as f2
     - as f2
     - 010
   * - e1
     - d340246, hold margin 0 by override
     - ECO stage and finish, sign-off of slack and electrical only
     - +25.6 (sign-off, SS)
     - 0
     - -10.3 (FF) before the ECO stage, +2.1 (sign-off, FF) after
     - 0
     - 0 router violations
     - 8 hold buffers added by the ECO stage
     - 20,472 standard-cell area with macros
     - 007
   * - m3
     - a61dbee and the pending list after it
     - sign-off of bench, coverage and mutants
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 005
   * - r1
     - 3bc884d
     - release run, whole sign-off PASS; four-state gate-level runs fail
     - +46.5 (sign-off, SS)
     - 0
     - +13.8 (FF), +33.7 (SS)
     - 0
     - 0 router violations, 0 DRC
     - 67,940 synthesized, 95,013 after routing
     - 14,497 cells, die 37,507
     - 011
   * - r2
     - d182ae0
     - release run, whole sign-off PASS, every project script passes
     - +38.8 (sign-off, SS)
     - 0
     - +14.5 (FF), +28.6 (SS)
     - 0
     - 0 router violations, 0 DRC
     - 68,633 synthesized, 95,211 after routing
     - 14,463 cells, die 37,507
     - 011
   * - e2
     - working tree before 4d888b7, ECO copy completed by hand
     - sign-off of the ECO hreadyout_reset (recording run), PASS
     - +38.8 (sign-off, SS)
     - 0
     - +14.5 (FF), +28.6 (SS)
     - 0
     - 0 router violations, 0 DRC
     - 0 cells changed, 5 nets rerouted
     - 14,463 cells, die 37,507
     - 012
   * - r3
     - 523fd04
     - release run of 1.1: release 1.0 and the ECO, each whole sign-off PASS
       (the ECO's under the release bars), every project script passes on
       both
     - +38.8 (sign-off of the ECO, SS)
     - 0
     - +14.5 (FF), +28.6 (SS)
     - 0
     - 0 router violations, 0 DRC
     - 95,211 after routing, 0 cells changed, 5 nets rerouted
     - 14,463 cells, die 37,507
     - 012
   * - r4
     - 6bcd445
     - release run of 1.2: release 1.0 whole sign-off PASS (mutants 30 of
       30, 18 of 20), every project script passes on both databases; the
       ECO's sign-off FAIL on mutants only, compiler killed for lack of
       memory while r4e ran beside it
     - +38.8 (sign-off, SS)
     - 0
     - +14.5 (FF), +28.6 (SS)
     - 0
     - 0 router violations, 0 DRC
     - 95,211 after routing, layout byte-identical to r3
     - 14,463 cells, die 37,507
     - 013
   * - r4e
     - 6bcd445
     - sign-off of the ECO beside r4, on a copy of r4's release 1.0
       database: FAIL on mutants only (same memory kill), 28 checks passed
     - +38.8 (sign-off, SS)
     - 0
     - +14.5 (FF), +28.6 (SS)
     - 0
     - 0 router violations, 0 DRC
     - 0 cells changed, 5 nets rerouted
     - 14,463 cells, die 37,507
     - 013
   * - r5
     - ddae83a
     - release run of 1.2, the ECO alone: flow to GDS and views, the ECO,
       its whole sign-off under the release bars PASS (mutants 29 of 30, 18
       of 20), every project script passes on its database
     - +38.8 (sign-off, SS)
     - 0
     - +14.5 (FF), +28.6 (SS)
     - 0
     - 0 router violations, 0 DRC
     - 0 cells changed, 5 nets rerouted
     - 14,463 cells, die 37,507
     - 013
   * - pw0
     - 78772cf
     - 1.3 baseline: the ``hreadyout`` fix in the RTL, settings of 1.2;
       full-load standard-cell power 16.52 mW at TT (16.50 by 1.2's figure)
     - +41.6 (flow, SS)
     - 0
     - +2.8 (flow, FF)
     - 0
     - 
     - 68,296 synthesized
     - 21,884 with macros
     - 014
   * - pw1
     - f92ba26
     - one clock gate for up to 64 bits of one enable: 690 leaf gates for
       1,949; 14.70 mW by 1.2's figure
     - +79.2 (flow, SS)
     - 0
     - +10.5 (flow, FF)
     - 0
     - 
     - 65,794 synthesized
     - 21,827 with macros
     - 014
   * - pw2
     - f92ba26 and the shadow table's grouped valid bits, not committed
     - dropped: 256 gates on the valid bits as before; 14.40 mW by 1.2's
       figure, a placement's spread
     - +126.6 (flow, SS)
     - 0
     - +12.8 (flow, FF)
     - 0
     - 
     - 65,815 synthesized
     - 21,764 with macros
     - 014
   * - pw3
     - fc7d3c9
     - pw1 and no DC clock-gate cells: 14.20 mW by 1.2's figure, 14.28 mW
       by the groups of a six-digit report (646a64f)
     - +49.3 (flow, SS)
     - 0
     - +9.6 (flow, FF)
     - 0
     - 
     - 65,794 synthesized
     - 21,651 with macros
     - 014
   * - rc6
     - 030c43d, whose layout sources are those of 4ef18bf
     - recording run of the sign-off checks that give the main figures
       (``--record``, committed as runs/signoff.csv in 4ef18bf): bench,
       size, placement, routing, power, slack, exceptions, constrained and
       sdc pass
     - +51.8 (sign-off, SS)
     - 0
     - +11.1 (FF), +29.1 (SS)
     - 0
     - 
     - 65,785 synthesized
     - 14,300 cells, die 37,507
     - 014
   * - r6
     - 4ef18bf
     - release run of 1.3: flow to GDS and views, whole sign-off under the release bars
       PASS (28 passed; mutants 29 of 30, 18 of 20), every project script
       passes; full-load standard-cell power 14.282 mW at TT
     - +51.8 (sign-off, SS)
     - 0
     - +11.1 (FF), +29.1 (SS)
     - 0
     - 0 router violations, 0 DRC
     - 94,755 after routing, 65,785 synthesized
     - 14,300 cells, die 37,507
     - 014
   * - sm1
     - 568d303 (the flow of 1.3) and a synthesis constraint file with 90 ps of setup uncertainty on core_clk (not committed)
     - clock tree: synthesis reserve of 60 ps, dropped
     - +24.4 (flow, after the tree)
     - 0
     -
     -
     -
     - 67,445 synthesized
     -
     - 015
   * - sm2
     - 568d303 with the tree builder's useful skew of up to 40 ps and a skew bound of 60 ps (not committed)
     - clock tree: the tree builder's useful skew, dropped (no skew built)
     - +47.8 (flow, after the tree)
     - 0
     -
     -
     -
     - 65,794 synthesized
     -
     - 015
   * - sm3
     - 568d303 with a skew bound of 20 ps (not committed)
     - clock tree: skew bound 20 ps, dropped (latency 368 to 389 ps)
     - +52.2 (flow, after the tree)
     - 0
     -
     -
     -
     - 65,794 synthesized
     -
     - 015
   * - sm4
     - 568d303 with 30 launch registers two buffer levels nearer their gates (not committed)
     - clock tree, dropped
     - +24.1 (flow, after the tree)
     - 0
     -
     -
     -
     - 65,794 synthesized
     -
     - 015
   * - sm5
     - sm4's step for 22 registers and two buffers behind the counters' unit gates (not committed)
     - clock tree, seeds 1 to 3, dropped
     - +20.7, +39.5, +26.0 (flow, after the tree)
     - 0
     -
     -
     -
     - 65,794 synthesized
     -
     - 015
   * - l1
     - bce7b16 (seed 1, the release settings)
     - GDS and views; ECO passes it through
     - +49.5 (flow, SS)
     - 0
     - +10.1 (flow, FF), +25.8 (SS)
     - 0
     -
     - 65,794 synthesized
     -
     - 015
   * - l2
     - bce7b16, place_seed 2
     - final; ECO passes it through
     - +115.0 (flow, SS)
     - 0
     - +13.3 (flow, FF), +24.7 (SS)
     - 0
     -
     - 65,794 synthesized
     -
     - 015
   * - l3
     - bce7b16, place_seed 3
     - final; ECO passes it through
     - +62.3 (flow, SS)
     - 0
     - +15.6 (flow, FF), +31.7 (SS)
     - 0
     -
     - 65,794 synthesized
     -
     - 015
   * - ir5
     - ddae83a, make eco-change (release 1.2's database rebuilt)
     - sign-off's ir check alone: 4.81 mV on VDD, 5.11 mV (0.73%) on VSS, r5's figures
     -
     -
     -
     -
     -
     -
     -
     - 015
   * - rc7
     - 2721e78 (layout of l1)
     - recording run of the sign-off checks that give the main figures (--record): bench, size, placement, routing, power, slack, exceptions, constrained and sdc pass; 42.996 mW
     - +57.2 (sign-off, SS)
     - 0
     - +13.5 (FF), +27.2 (SS)
     - 0
     -
     - 65,785 synthesized
     - 14,289 cells, die 37,507
     - 015
   * - r7
     - 4d226b6
     - release run of 1.4: flow to GDS and views, whole sign-off without the
       release bars OPEN (27 passed, the 80 ps setup goal pending; mutants 30
       of 30, 18 of 20), targets, views-check, exceptions, scan-shift, fourstate and fourstate-netlist pass; gatesim, idle-power, purge-check and port-arcs still running at commit
     - +57.2 (sign-off, SS)
     - 0
     - +13.5 (FF), +27.2 (SS)
     - 0
     - 0 router violations, 0 DRC
     - 94,736 after routing, 65,785 synthesized
     - 14,289 cells, die 37,507
     - 015
   * - l8a
     - 9700db5 to 0f2f209 (mended RTL, forwarded clocks at 980 ps)
     - GDS; ECO passes it through
     - +34.3 (flow, SS)
     - 0
     - +11.8 (flow, FF), +27.4 (SS)
     - 0
     -
     - 72,601 synthesized
     - 17,983.8 synthesized
     - 016
   * - l8b
     - b7c2be3 (retire flags by an equality compare)
     - GDS and views; ECO passes it through; 19.63 mW at full load
     - +35.7 (flow, SS)
     - 0
     - +12.6 (flow, FF), +31.5 (SS)
     - 0
     -
     - 72,601 synthesized
     - 17,983.8 synthesized
     - 016
   * - s8-2, s8-3
     - b7c2be3, place_seed 2 and 3
     - seed 2: global route with 1 overflowed gcell edge (stopped); seed 3: final
     - +38.6 (seed 3, flow, SS)
     - 0
     - +15.7 (seed 3, flow, FF)
     - 1 edge (seed 2), 0 (seed 3)
     -
     - 72,601 synthesized
     -
     - 016
   * - y14, y8, y8c
     - 17c44cd (1.4 RTL), HEAD with the forwarded clocks at 1,000 ps, HEAD with clock groups
     - synthesis alone: 651, 651 and 292 inferred clock gates
     -
     -
     -
     -
     -
     - 65,794, 66,844, 71,403
     - 17,427.7, 17,507.5, 17,923.4
     - 016
   * - t8-2, t8-3
     - c623f2c, place_seed 2 and 3
     - final; ECO passes both through
     - +59.8 (seed 2), +104.3 (seed 3) (flow, SS)
     - 0
     - +6.9 and +14.6 (flow, FF)
     - 0
     -
     - 66,844 synthesized
     - 17,507.5 synthesized
     - 016
   * - r8
     - c623f2c
     - release run of 1.5 with --record: flow to GDS and views, whole sign-off without the release bars, FAIL only on the stale pending row of the met setup goal (26 passed; mutants 30 of 30, 18 of 20); every project script passed (also on the byte-identical working build); 11,789 s in all
     - +82.1 (sign-off, SS); +76.2 (flow)
     - 0
     - +12.9 (FF), +32.9 (SS)
     - 0
     - 0 router violations, 0 DRC
     - 95,340 after routing, 66,835 synthesized
     - 14,365 cells, die 37,507
     - 016
   * - r9
     - cd28f19
     - release run of 1.5 under the release bars: flow to GDS and views (final DEF byte-identical to r8's), SIGNOFF PASS with 28 checks passed and figures equal to the record (mutants 29 of 30, 18 of 20 and coverage 99.3%, 97.9% by the design's own bench); every project script passed; 5,758 s in all
     - +82.1 (sign-off, SS); +76.2 (flow)
     - 0
     - +12.9 (FF), +32.9 (SS)
     - 0
     - 0 router violations, 0 DRC
     - 95,340 after routing, 66,835 synthesized
     - 14,365 cells, die 37,507
     - 017
