ECOs
====

Every build of the block passes through an ECO stage between routing and
finishing. It times the routed database at the slow and the fast corner, each
in a session of its own, and repairs any setup, hold, slew, capacitance or
fanout miss that routing left by sizing cells and inserting buffers. Only the
nets whose pins changed are routed again, and the layout is then extracted
anew. Where nothing fails, the database is handed on unchanged. The figures
before and after stand in ``eco/figures.rpt`` of the build.

After the design is frozen, a change asked for by integration is made as an
ECO on the frozen routed database, never by editing the frozen RTL or
scripts. Each ECO is a folder under ``eco/`` that holds a router script and,
for a change of function, patches of the RTL and the testbench.
``make eco-change ECO=NAME`` builds it in a copy of the checkout, and
``make eco-signoff ECO=NAME`` signs it off against the same limits as the
block. The procedure is described in ``eco/README.rst``.

An ECO keeps the following unchanged, and sign-off checks each of them
against the frozen database:

.. list-table::
   :header-rows: 1

   * - Kept
     - Consequence for integration
   * - ports, pin shapes, pin order and outline
     - the LEF abstract is unchanged, and the top needs no new floorplan
   * - placement of every frozen cell
     - only wires near the new and resized cells change
   * - clock tree
     - the clock latencies that the top was balanced to stay as they were

The Liberty views, the netlist, the SPEF and the GDS are rebuilt by every
ECO and must be taken again. Timing at the block's ports can move by the
delay of the cells that the ECO adds, so the top is timed again with the new
views.

A metal-only ECO keeps the base layers as well: every cell, filler and tap
stays in place, and only the wiring of the nets that the change needs is
routed again, with every other net's wiring held as released. No ECO is open. The
one such ECO that a release used, ``hreadyout_reset``, is kept in
``retired/`` with the commit at which it runs; its arc from ``hresetn`` to
``hreadyout`` is now built from the RTL.
