==========================================
014: full-load power on a new layout (1.3)
==========================================

Release 1.2 spent 16.40 mW of standard-cell power at full load (TT, typical
parasitics, ``make idle-power``), 37% of it in the clock network. Release 1.3
keeps the function of 1.2 and every target of the requirements, and brings
that figure down by at least 10%, to 14.76 mW or less.

Baseline
========

Run pw0 is the RTL of 1.2 with its ``hreadyout`` fix folded in and no other
change (commit 78772cf), built by ``make gds`` and measured by ``make
idle-power`` and ``make power-breakdown`` with the method of 1.2: the same
bench runs and 2 us windows, TT, typical parasitics. It gave 16.50 mW at full
load, 0.10 mW above 1.2, from a new placement of nearly the same netlist.

.. code-block:: text

   group           workload mW   idle mW idle share
   Sequential            4.380     0.464      26.2%
   Combinational         6.170     0.546      30.8%
   Clock                 5.980     0.756      42.7%
   standard cells       16.500     1.770

By level of the clock trees, at full load (the levels of record 008; a cell's
switching power counts where it drives, so the clock pins of a level lie in
the level above it):

.. list-table::
   :header-rows: 1

   * - Level
     - pw0 (mW)
     - r6's layout (mW)
   * - root to unit gates
     - 0.574
     - 0.617
   * - unit gates to leaf gates
     - 3.495
     - 2.137
   * - leaf gates to sinks
     - 1.908
     - 1.284
   * - flops
     - 4.377
     - 4.337
   * - data logic
     - 6.167
     - 5.908

Where the power goes
====================

At full load the unit gates of the request table, the write buffer, the
shadow table and the tracker are open on 68 to 100% of the edges, while the
1,910 leaf gates that synthesis had inferred below them pass 0.4 to 5% of
the edges on average. The tree from the unit gates to the leaf gates took
3.50 mW, more than any other level but the flops and data logic: 1.02 mW in
the request table (400 leaf gates), 1.02 mW in the write buffer (405), 0.49 mW
in the shadow table (278) and 0.35 mW in the tracker (165). A leaf gate's
clock pin is 2.4 fF, as much as five flops, and it switches on every open
edge of its unit gate. Synthesis had split every set of registers with one
enable at eight bits, which is what the gate cell drives alone: the request
table's valid and age bits, 32 groups of 64 bits with one enable each, had
256 gates.

The parts looked at and left:

.. list-table::
   :header-rows: 1

   * - Part (pw0, full load)
     - mW
     - Why it was left
   * - flops, by unit: the parsers' beat data (two times 136 flops, no leaf
       gate, on every edge of the parser gate)
     - 0.68
     - Synthesis keeps these registers single and gives them no gate, since
       they sample the FIFO read data, a crossing. An explicit gate in the RTL
       would change a crossing's structure after freeze.
   * - flops of the FIFO entries and the capture lanes
     - 1.70
     - They take each beat at full load, behind gates of their own.
   * - data logic of the parsers (CRC of every beat)
     - 2.81
     - It works on every non-idle beat, which is the full load.
   * - data logic of the request table
     - 1.15
     - Set decode and compare, which every insert and lookup needs.
   * - root trees up to the unit gates
     - 0.57
     - Needed for the insertion and skew bounds, and the same in idle.
   * - leakage
     - 0.24
     - Clock cells are SLVT for the insertion bound (clocking page).

Changes
=======

Each change was judged from ``make idle-power`` and ``make power-breakdown``
on its own full build, with the same method as pw0, at six threads. The
figures of this table are those of 1.2's method, the report's total less its
SRAM row at three digits (see Method below).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Full load (mW)
     - Idle (mW, ratio)
     - Setup at SS (ps)
     - Result
   * - pw0
     - baseline
     - 16.50
     - 1.77, 10.7%
     - +41.6
     -
   * - pw1
     - synthesis: one gate for up to 64 bits of one enable
     - 14.70
     - 1.85, 12.6%
     - +79.2
     - kept: 651 inferred gates in place of 1,910
   * - pw2
     - pw1 and the shadow table's valid bits loaded by groups of eight sets
       (RTL)
     - 14.40
     - 1.88, 13.1%
     - +126.6
     - dropped: still 256 gates on the valid bits (design review P1), so its
       0.30 mW is a placement's spread, not the change's
   * - pw3
     - pw1 and no DC clock gate cells in the layout
     - 14.20
     - 1.78, 12.5%
     - +49.3
     - kept

Synthesis gives one clock gate to up to 64 bits of one enable, and the tree
builder buffers behind the gate. At pw1 the clock network fell from 5.98 to
4.35 mW. Of the 690 clock-gate cells, repair then sized 188 up to the DC gate cells,
whose clock pin is 6.4 fF against 2.4 fF for ICGx1 to ICGx5, so that a gate
that drives 64 flops loads the tree above it as much as 13 flops would. The
layout now leaves the DC cells out, and repair takes ICGx2 to ICGx5 or a
buffer behind the gate, whose clock pin is that of ICGx1. The clock network
fell to 4.04 mW at pw3.

The shadow table's change was proved equal to the old RTL and found to save
nothing (design review P1): a set that the compare does not name reloads its
own bits, so synthesis recovers the old enable of each set. An explicit gate
for each group of eight sets, with the valid bits kept out of inferred gating,
gave 37 gates in place of 261 in a synthesis of the module alone. It would
take an estimated 0.3 to 0.4 mW more, and was not built, since pw3 meets the
bar with the RTL of 1.2.

Method
======

The standard-cell figure of ``make idle-power`` was the power report's total
less its SRAM and pad rows, each printed to three significant digits. With a
total near 34 mW that figure moves in steps of 0.1 mW and can be off by as
much: on pw3 the groups of the same report add up to 14.28 mW where the
figure read 14.20, and on pw0 to 16.52 where it read 16.50. The report now
prints six digits (commit 646a64f), with the same runs, windows, corner and
parasitics, and the figure is the sum of the groups. Release 1.2's runs kept
only the three-digit report, whose groups add up to 16.45 mW against its
16.40.

.. list-table::
   :header-rows: 1

   * - Standard cells, full load (mW)
     - 1.2 (r3 to r5)
     - pw0
     - 1.3
   * - total less SRAMs, three digits (1.2's figure)
     - 16.40
     - 16.50
     - 14.20
   * - sum of the groups, six digits
     - 16.45 (three-digit groups)
     - 16.521
     - 14.282
   * - below 1.2
     -
     -
     - 13.4% by the first figure, 13.2% by the second

The bar of 14.76 mW is met by either figure.

Result
======

Run r6 is ``make signoff`` from a clean clone of commit 4ef18bf with an
empty build folder, at 8 threads with the sign-off command at ``-j 4``,
alone on the host. The flow rebuilt the layout of pw3 (the same figures in
every flow report). The sign-off command, under the release bars, passed
every check:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 6650 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS rrc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2 (r5)
     - 1.3 (r6)
   * - full-load standard-cell power, TT (``make idle-power``)
     - 16.40 mW (16.45 by its groups)
     - 14.282 mW (14.20 by 1.2's figure)
   * - idle standard-cell power, ratio
     - 1.82 mW, 11.1%
     - 1.782 mW, 12.5%
   * - sign-off's power at TT, SRAMs included
     - 44.893 mW
     - 43.002 mW (31.027 mW in the SRAMs)
   * - setup at SS, func and shift
     - +38.8 ps, +279.7 ps
     - +51.8 ps, +275.9 ps
   * - hold at SS and FF
     - +28.6 ps, +14.5 ps
     - +29.1 ps, +11.1 ps
   * - core_clk insertion and skew (SS, ``make targets``)
     - 277.9 ps, 36.1 ps
     - 296.9 ps, 37.3 ps
   * - clock-pin slew at TT (sign-off)
     -
     - 36.7 ps (at most 60)
   * - static IR drop, worse rail
     - 0.73%
     - 0.44%
   * - clock-gate cells, inferred and in the RTL
     - 1,949 (1,910 inferred, 39 in the RTL)
     - 690 (651 inferred, 39 in the RTL), none of them DC cells
   * - cells after routing, SLVT share
     - 95,211, 4.9%
     - 94,755, 4.3%
   * - synthesized cells (sign-off size)
     - 68,624
     - 65,785
   * - mutants, coverage
     - 29 of 30, 18 of 20; 99.4%, 98.0%
     - 29 of 30, 18 of 20; 99.4%, 98.0%

Every project script passed on r6's database: targets 26 of 26, views-check, exceptions (752 and 710 endpoints),
scan shift 16 of 16, the four-state checks of RTL and netlist, gatesim 22 of
22, idle power 12.5%, and port-arcs of ``hresetn`` to ``hreadyout`` (func
setup +260.0 ps at SS, hold +24.4 ps at FF). The final DEF and netlist are
byte-identical to those of the build that the breakdown above and rc6 were
run on, and so are the views readback and the power reports' figures.

The sign-off took about 111 minutes, with the equivalence check done 47
minutes and the mutants check 111 minutes after its start, and the whole run
173 minutes. The host's
used memory peaked at 35.7 (30.4 GB in one process) GB. The longest gate-level run of ``make
gatesim`` (two-state ``races``) took 1,020 s against its limit of 1,500 s,
and the constraint audit ran inside the sign-off's 240-minute time-out of a
mode. The gate-level limit was then raised to 3,100 s (commit d5ca844), three
times r6's time, by the rule of release 1.2. The audit of r6 is not timed on
its own in the log; in the recording run rc6, with both modes side by side on
a loaded host, it took about 30 minutes a mode, an eighth of the time-out.

Not checked
===========

The SRAMs are not in the standard-cell figure, and their view is typical
only. The breakdown reads one idle and one full-load window at TT, as the
ratio does. The spread between two placements of the same netlist was seen
once, 0.30 mW between pw1 and pw2, so the 0.56 mW margin of pw3 rests on one
layout. The explicit group gates of the shadow table were not built or
proved. The bench gap of design review P2 stays open.
