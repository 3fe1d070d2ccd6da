=================================
007: ECO stage on a failing block
=================================

The ECO stage runs between routing and finish. To see it repair something,
run e1 built the block from the floorplan on with a hold margin of 0 in place
of 20 ps, at commit d340246 with 4 threads. The margin came from a settings
file of the run's own, named in ``SETTINGS_OVERRIDE`` (one line,
``set hold_margin 0``), and ``flow/settings.tcl`` was not changed:

.. code-block:: text

   SETTINGS_OVERRIDE=hold_margin_0.tcl make BUILD=... THREADS=4 finish

Cause
=====

With no margin, the last hold repair at global route left two data pins of
the log SRAM short of hold at FF once the routed block was extracted. These
are the same pins that set the 20 ps margin of run f2. Setup and the
electrical limits were met.

.. code-block:: text

   Endpoint: u_log.u_sram.u_ram   Corner: fast
     26.7  203.0 v u_log.u_sram.u_ram/wd_in[87] (fakeram7_64x256)
    -10.3   slack (VIOLATED)
     31.0  211.8 v u_log.u_sram.u_ram/wd_in[187] (fakeram7_64x256)
     -1.5   slack (VIOLATED)

The route stage's own report, with both corners and both modes in one
session, counts each pin once per mode (4 failing, -23.6 ps). The ECO stage
times each corner in a session of its own and counts each pin once.

Fix
===

The stage repaired hold with a 5 ps margin and padded only the ends below
it. Eight buffers went in, no cell was resized or moved, and 14 nets were
routed again. The detailed router ended with no violation, and no antenna
violation was found.

.. code-block:: text

   eco: violations before repair: setup_failing 0 hold_failing 2 max_slew 0 max_capacitance 0 max_fanout 0
   eco: 8 cells added, 0 removed, 0 resized, 0 moved, 14 nets routed again

Six ends were below the margin, the two that failed and four that met hold
by less than 5 ps. Without the router's option for this (``ECO_HOLD_ARGS`` in
``tools/tools.mk``), the same repair also padded every end that met hold
narrowly. It added 1,393 buffers at a
0 ps margin and 1,575 at 5 ps, and routed 2,017 and 3,634 nets again.

.. list-table::
   :header-rows: 1

   * - Figure, ps
     - before ECO
     - after ECO
     - sign-off after finish
   * - setup WNS, slow
     - +21.2
     - +21.2
     - +25.6 (SS)
   * - hold WNS, slow
     - +18.4
     - +18.4
     - +19.7 (SS)
   * - hold WNS, fast
     - -10.3
     - +5.1
     - +2.1 (FF)
   * - hold TNS, fast
     - -11.8
     - 0
     - 0
   * - failing hold endpoints
     - 2
     - 0
     - 0
   * - slew, capacitance, fanout violations
     - 0
     - 0
     - 0
   * - standard-cell area, um2
     - 20,471
     - 20,472
     -

Sign-off (``signoff run signoff/rrc.toml --only slack,electrical -j 4``, on
the final layout after ``make finish``) passed both checks in 7.4 minutes.
It read the worst hold at FF on ``wd_in[103]`` of the log SRAM at 2.1 ps,
which the stage had timed at 5.6 ps, so the 5 ps margin was needed.

The stage took 63 s with the repair and 35 s when the database passed
through. Each corner's figures take about 8 s, of which 5 s is reading the
design. In the repair session, hold repair took 7.0 s, detailed routing
3.5 s and extraction 3.4 s. On the block at its own margins (f2's
settings), the stage found nothing to repair and passed the database
through. Its files were identical to the routed ones, and so were the final
DEF and timing report.

Requested ECOs
==============

The procedure for a requested ECO was tried once with a throwaway ECO that
was not kept: one patch that adds a file, and a script that puts one buffer
on an hclk net of the frozen f2 database. ``make eco-change`` took 3.2 minutes
to GDS and views, and ``signoff run signoff/rrc_eco.toml --only frozen,goals``
in the copy passed ``frozen`` (6 of 6 items) with one cell added and two nets
routed again. The goals of the locked limits had no figures under
``--only``. The same run with ``except = ["FILLER_*"]`` failed, because an
exception that matches no change is refused, and one with a script that
changed nothing failed because its start equalled the final layout.

Not checked
===========

Setup, slew, capacitance and fanout repair did not run, because nothing in
e1 failed them. The stage times the slow and fast corners only, while
sign-off also times TT (hold +11.8 ps in e1). Sign-off ran only the slack
and electrical checks on e1. Routing, antennas, DRC, LVS, the frozen
database and the rest were not run on it, and ``make eco-signoff`` was not run
whole.
