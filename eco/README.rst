====
ECOs
====

Once the design is frozen, its RTL, constraints and layout scripts stay as
they are, so that ``make`` keeps rebuilding the frozen routed database. A
change asked for after that point is an ECO: a script that edits that
database, with any change to the RTL, the testbench or the constraints kept
as a patch beside it. Each ECO has a folder of its own under ``eco/``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``eco/NAME/NNN-*.patch``
     - changes to the RTL, testbench, constraints or sign-off configuration,
       for ``patch -p1`` from the repository root, applied in name order
   * - ``eco/NAME/eco.tcl``
     - the layout change, run by the router on the frozen database

Building an ECO
===============

``make eco-change ECO=NAME`` builds the frozen block up to ``final`` if it
is not built yet, and then works in a copy of the checkout under
``$(BUILD)-eco/NAME``:

#. The patches are applied to the copy.
#. The copy's RTL is synthesized again. This netlist is the reference for
   equivalence after a functional change.
#. ``eco/NAME/eco.tcl`` runs on the frozen database, which the copy holds in
   ``build/rrc/frozen`` (``rrc.odb``, ``rrc.def``, ``rrc.v``, ``rrc.spef``).
#. A script that leaves only ``rrc.def`` gets its database, netlist and
   parasitics from ``flow/load_def.tcl``, in a session of its own.
#. The copy's own ``eco`` stage repairs what the change left failing, then
   ``finish``, ``gds`` and ``views`` run as in the main flow. With nothing
   failing, the ``eco`` stage passes the database through unchanged.

The script is run from the copy's root with these variables set:

.. list-table::
   :header-rows: 1

   * - Variable
     - Value
   * - ``IN_DIR``
     - ``build/rrc/frozen``
   * - ``OUT_DIR``
     - ``build/rrc/route``, where the script must leave ``rrc.odb``,
       ``rrc.def`` and ``rrc.v`` (``save_stage``) and ``rrc.spef`` extracted
       from the changed layout
   * - ``NETLIST``
     - ``build/rrc/synth/rrc.v``, the patched RTL synthesized
   * - ``SDC_FILES``, ``SHIFT_SDC_FILES``
     - the copy's functional and shift constraints

A script sources ``flow/common.tcl`` and follows the order of ``flow/eco.tcl``:
read the libraries of every timing corner, the database, the constraints with
``::clock_tree_built`` set and the frozen parasitics; ``remove_fillers`` and
``global_route -start_incremental``; the edits; ``detailed_placement`` with
every unchanged cell locked; ``odb::dbWire_destroy`` on each net whose pins
changed or moved; ``global_route -end_incremental``, ``filler_placement`` and
``detailed_route``; then ``save_stage``, extraction and ``write_spef``. The
router computes no functional patch. For a change of logic, the fan-in cones
of the changed registers are copied from the new netlist into the database
(register names match between the two, gate and net names do not), and the
gates left without loads are removed.

Metal-only changes
==================

A change made of spare cells alone keeps every cell, filler and tap where it
is, so its script never removes or places fill. The detailed router can move
neighbouring wires and clock trunks when it repairs spacing around new
wiring, so the script holds every other net. In a session started from the
frozen ``rrc.def``, it rewires the spare cells, turns the wiring of every
unchanged net into special wiring, which the routers route around and never
change, and routes the changed nets. Their entries in that session's def
then replace theirs in a copy of the frozen def, so every other line of the
def stays as released. The spare cells that a change takes are
named in ``build/rrc/route/changes.rpt`` (``spare NAME``), with the rerouted
nets, and ``make targets`` accepts exactly those off their tie.

ECOs
====

No ECO is open: the current layout is built from the RTL, and ``eco/`` holds
no folder. ECOs that an earlier release needed and the current layout does
not are kept in ``retired/``, whose page names the commit at which each one
runs.

Sign-off
========

``make eco-signoff ECO=NAME`` runs ``signoff/rrc_eco.toml`` in the copy, and
the project's own checks on the copy's build. That configuration includes the
locked limits and the block's own configuration, and adds a ``[frozen]``
table with ``build/rrc/frozen/rrc.def`` as the start. Ports, pins and their
order, the outline, the placement of every frozen cell and the clock tree
must be unchanged. An ECO that must break one of these (a new register joins
the clock tree, for example) lists the names under ``except`` in a patch of
``signoff/rrc_eco.toml``, with its reason. Fill is taken out and placed again
around the new cells. Where a filler lands elsewhere than before, it counts as
a moved cell and is listed too. Sign-off refuses a start that equals the final
layout, so an ECO that changes nothing fails ``frozen``. The figures ``eco_cells_changed``
and ``eco_nets_rerouted`` are recorded with every run.

``make signoff`` runs ``eco-signoff`` for every folder under ``eco/``. With
no row in ``signoff/pending``, that sign-off applies the release bars
(``--release``). The project's own checks follow it on the copy's build,
``make port-arcs`` too where ``eco/NAME/port_arcs`` names the ports of an arc
that the change adds. A miss is listed in ``signoff/pending`` under the key
``rrc_eco:CHECK``.
