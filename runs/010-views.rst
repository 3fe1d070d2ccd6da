======================================
010: hand-off views and their readback
======================================

Run v1 started from a build of commit 0d3f32f, whose flow inputs differ from
f2's only in the make include. Its final database gave f2's figures (setup
+43.7 ps and hold +12.3 ps in the flow's report, idle 3.03 of 16.50 mW in
``make idle-power``, all 25 items of ``make targets`` as in f2). On it,
``make views`` wrote the GDS link, the LEF, the three Liberty models, both
SDC files, both netlists and the three SPEF links in 31 s on 4 threads, and
``make views-check`` read them back in under a minute.

Readback
========

Each Liberty model was read with the LEF into a wrapper of the block's ports
and timed against the port budgets, one corner a session, beside the routed
database with the same driver-free constraints. The first comparison left the
clock-to-output arcs 5% apart (event stream 416.27 ps in the model against
436.76 ps in the block at SS), because the model's delay arcs are written
without the derates while its checks carry them. With the constraints' global
derates applied at the wrapper, as a chip would, every figure agrees:

.. list-table::
   :header-rows: 1

   * - Figure (v1)
     - SS
     - TT
     - FF
   * - largest model minus block difference, 12 figures a corner
     - +0.32 ps
     - +0.31 ps
     - +0.40 ps
   * - event stream, late clock to output (model)
     - 437.08 ps
     - 319.25 ps
     - 254.68 ps
   * - netlist, SPEF and SDC views minus routed database, worst setup
     - 0.00 ps
     - +5.05 ps
     - -5.30 ps
   * - the same, worst hold
     - 0.00 ps
     - 0.00 ps
     - 0.00 ps

The TT and FF setup difference is the SDC view's reference registers, which
are resolved at SS: with ``rrc_func.sdc`` read on the routed database too, the
TT figures are equal. The check allows 10 ps there and 3 ps elsewhere.

.. code-block:: text

   model: core_rst_n has checks against core_clk fclk_m2s fclk_s2m hclk
   model: m2s_rst_n has checks against core_clk fclk_m2s
   model: s2m_rst_n has checks against core_clk fclk_s2m
   lef and gds: 137.268 x 273.24 um, 213 child cells in the gds
   lef routed from a chip ring: 467 of 467 nets, 0 markers, block at (10.8, 10.8) um
   fill, decap and tap cells: {'rrc.v': 0, 'rrc_physical.v': 118721}
   views-check: passed

A test chip of the block alone, with a ring of 10.8 um, routed all 467 nets
to the LEF's pins with no marker. At a first try the block stood at (11.016,
11.340) um, off the 48 nm track grid, and the router found no access point
on any of the 467 pins. ``place_macro`` puts the block on the grid, and the
check uses it.

The reset inputs keep checks against the other clocks because the model leaves
out exceptions that name internal pins. The integration notes tell the chip
to cut them.

Bad input
=========

A copy of ``rrc_slow.lib`` with the late rising table of ``evt_valid`` raised
by 50 ps failed the check:

.. code-block:: text

   FAIL slow event clock to output, late: model 489.58, block 436.76 ps
   views-check: FAILED, 1 problems

A first try that raised only the zero-load entry moved the arc at 5 fF by
2.3 ps and passed. A copy of the LEF with VDD on M6 in place of M7 failed with
``lef: VDD is not a POWER pin on M7 alone``.

Other figures
=============

The clock insertion delays from the pin, with no driver at the clock pin,
are 205.7 ps mean for ``core_clk`` at SS and 97.0 to 110.5 ps for the other
clocks. ``make targets`` puts the constraints' ``BUFx2_ASAP7_75t_L`` on the
clock pins and reads 237.4 ps for the latest ``core_clk`` register midpoint
and 137.9 ps for ``fclk_s2m``. ``make exceptions`` counted 752 endpoints under
the path exceptions of ``func`` and 710 under those of ``shift``, 1,462 in
all, as sign-off's exceptions check did in so4.

Not done in v1: a sign-off run (the views are not among its inputs), the
shift mode as a Liberty model, and a chip-level run beyond the test chip.
