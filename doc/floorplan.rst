=============
rrc floorplan
=============

The block is one flat rectangle, twice as tall as it is wide, with the long
edge to the west where both forwarded buses enter. The nine SRAMs stand in the
middle in one column block, the request table above the shadow table, and the
log SRAM sits in the north-east corner. Logic fills the bands around them in
the order of the data flow: capture, FIFOs and parsers in the west band,
tracker compare logic in the channels between the SRAM columns, write buffer
and event unit in the east, the AHB slave along the north edge and the scan
ports along the south edge.

The floorplan is built by ``flow/floorplan.tcl`` with the settings in
``flow/settings.tcl``. The outline is fixed with the RTL: the die and core
sizes stand in the floorplan settings, and an RTL change moves the
utilization, not the outline.

Outline
=======

The outline was derived once, from the synthesized netlist of the frozen RTL
(67,771 cells, of which 9 are SRAMs and 17,761 are flops). Areas are those of
the cells' LEF outlines. Every ``DFFHQNx1``, ``x2`` and ``x3`` counts as its
``SDFHx1``, ``x2`` or ``x3`` twin, which is 0.0729 um2 larger, since the scan
swap follows the floorplan. Taps and end caps are estimated at two end caps
and two taps a row, 4 cells of 0.0292 um2 on each of 998 rows. The core area is
the sum divided by the starting utilization of 53%.

The width is the square root of half the core area, rounded to the site width
(0.054 um), and the height is twice the width, rounded to a row count of 4
modulo 8. That row count puts the top edge of the core, and so the pins of the
log SRAM flush with it, on the M4 tracks. The die adds 1.08 um on every side
for the pins.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - standard cells as synthesized (67,762)
     - 10,767.9 um2
   * - scan twins in place of the 17,761 flops
     - 1,294.8 um2
   * - standard cells with scan flops
     - 12,062.7 um2
   * - SRAMs (8 x 16.72 x 42.0 plus 33.25 x 46.8)
     - 7,174.0 um2
   * - taps and end caps, estimated (3,992)
     - 116.4 um2
   * - core area at 53%
     - 36,515 um2
   * - core width, sqrt(36,515 / 2) = 135.12 um
     - 2,502 sites, 135.108 um
   * - core height, 2 x 135.108 um = 1,000.8 rows
     - 1,004 rows, 271.080 um
   * - core
     - 135.108 x 271.080 um (36,625 um2)
   * - die
     - 137.268 x 273.240 um (37,507 um2)

The floorplan stage prints the utilization that the netlist gives on this
outline, with the scan flops swapped in and the 6,051 taps and end caps that
are actually placed (176.4 um2). For the frozen RTL it is
(12,062.7 + 7,174.0 + 176.4) / 36,625 = 53.0%, as in run f2, whose floorplan
the fixed outline reproduces exactly. The die area is within the
specification's limit of 37,508 um2.

Macros
======

Every SRAM of the kit has all its pins on its left edge, on M4, so each one
must face a channel. The two tables are built alike. Ways 0 and 1 form the
left column and are mirrored about the vertical axis (MY), so that their pins
face east. Ways 2 and 3 form the right column, unmirrored, with their pins
facing west. The 12 um channel between the columns takes all four ways' pins,
the tag compare and the way select. The way order follows the instance names,
way 0 at the top of the left column.

The log SRAM is placed flush with the north and east edges of the core,
unmirrored, so its pins face west into the north band. The table block stands
one channel (12 um) west of the log SRAM, which leaves a west band of 43.3 um
and an east band of 44.2 um beside the tables.

The free height is shared equally between the north band, the middle channel
between the tables and the south band. SRAM positions are snapped to 2.16 um
in y, which is a multiple of both the row height (0.27 um) and the M4 pitch
(0.048 um), so that every SRAM pin lies on an M4 track.

.. list-table::
   :header-rows: 1

   * - Region
     - x (um)
     - y (um)
   * - west band (capture, FIFO, parsers)
     - 1.08 to 44.388
     - full height
   * - request table, left column (MY)
     - 45.468 to 62.188
     - 153.36 to 237.84
   * - request table, right column (R0)
     - 74.196 to 90.916
     - 153.36 to 237.84
   * - shadow table, left column (MY)
     - 45.468 to 62.188
     - 34.56 to 119.04
   * - shadow table, right column (R0)
     - 74.196 to 90.916
     - 34.56 to 119.04
   * - log SRAM (R0)
     - 102.924 to 136.174
     - 225.36 to 272.16
   * - north band, middle channel, south band
     - 
     - 34.32, 34.32 and 33.48 high

Halos and channels
==================

Rows are cut 1.08 um (4 rows, 20 sites) around every SRAM, so no cell is
placed against an SRAM edge. The channel between the columns is 12.008 um wide
after snapping, which leaves rows of 9.828 um between the halos.

Each SRAM of the tables has 74 inputs (address, enable, write and 64 data
bits). Hold repair may need about five buffers on each, which is 370
``BUFx2`` cells of 0.0729 um2, or 27 um2 an SRAM. Two SRAMs share each 42 um
stretch of channel, whose rows hold 413 um2, so the hold buffers take 13% of
it and the rest is left to the compare logic. The 138 signal pins on each
side of such a stretch use 138 of its 875 M4 tracks. The log SRAM's 264 inputs
would need 96 um2 of hold buffers, which the open north band provides.

Pins
====

Signal pins are placed one by one, evenly spaced along their stretch of edge,
with each clock in the middle of its bus. West and east pins are on M4, north
and south pins on M5, both layers whose preferred direction crosses the edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Count
     - Stretch
     - Pitch
   * - west, north half
     - M4
     - ``fclk_m2s`` (middle), ``m2s_rst_n``, ``m2s_valid``, ``m2s_lane0`` to ``m2s_lane3``
     - 139
     - 4 um from the middle to 4 um from the top
     - 0.93 um
   * - west, south half
     - M4
     - ``fclk_s2m`` (middle), ``s2m_rst_n``, ``s2m_valid``, ``s2m_lane0`` to ``s2m_lane3``
     - 139
     - 4 um from the bottom to 4 um from the middle
     - 0.93 um
   * - east
     - M4
     - ``core_clk`` (middle), ``core_rst_n``, ``evt_ready``, ``evt_valid``, ``evt_data``
     - 68
     - 120 um about the middle, below the log SRAM
     - 1.79 um
   * - north
     - M5
     - ``hclk`` (middle) and the AHB-Lite ports
     - 88
     - from 4 um to 4 um west of the log SRAM
     - 1.09 um
   * - south
     - M5
     - ``scan_en`` (middle), ``scan_in[i]`` beside ``scan_out[i]``, chain 0 in the west
     - 33
     - 4 um from each corner
     - 4.04 um

The supply pins are the M7 straps of the power grid.

Power grid
==========

.. list-table::
   :header-rows: 1

   * - Layer
     - Shape
     - Width (um)
     - Pitch (um)
   * - M1, M2
     - rails along the rows
     - 0.018
     - 0.27 (VDD and VSS alternate)
   * - M5
     - vertical straps, VDD and VSS pairs 0.072 um apart
     - 0.12
     - 5.4
   * - M6
     - horizontal straps, pairs 0.096 um apart
     - 0.288
     - 5.4
   * - M7
     - vertical straps, the block's supply pins
     - 0.544
     - 10.8
   * - M5 over each SRAM
     - vertical straps down to the SRAM's M4 supply pins
     - 0.12
     - 2.7

The rails reach M5 through stacked vias, and M5, M6 and M7 are joined where
they cross. The V6 cuts between M6 and M7 are placed on a 0.078 um pitch,
because the default arrays break the cut spacing rule. The SRAM grid stops
0.54 um outside each SRAM, half the row halo, so the rails next to an SRAM
still reach a strap. Tap cells are placed every 25 um along the rows, with end
caps at the ends of every row piece.

Scan
====

After the floorplan, every ``DFFHQN`` flop is replaced by its ``SDFH`` twin
under the same name, with ``SE`` on ``scan_en``. After global placement the
flops are stitched into 16 chains by location, each within one clock domain
as found by tracing its clock pin back through clock gates to a clock port.

.. list-table:: Chains of the 17,761 flops (r6, chain report of the placement stage)
   :header-rows: 1

   * - Chains
     - Clock
     - Flops per chain
   * - 0, 1
     - ``fclk_m2s``
     - 637, 636
   * - 2, 3
     - ``fclk_s2m``
     - 637, 636
   * - 4
     - ``hclk``
     - 110
   * - 5 to 14
     - ``core_clk``
     - 1,374 each
   * - 15
     - ``core_clk``
     - 1,365

A domain is cut into vertical strips of equal flop count, from west to east in
chain order. Each chain runs up the west half of its strip and down the east
half, row band by row band, so both its ends are near the south edge. A chain
that would end on the first stage of a synchronizer takes another flop last,
so that ``scan_out`` never shows a metastable stage. The scan enable is
buffered as a tree by the placement repair.

Spare cells
===========

Spare groups are placed for metal-only changes after release. They are made
after global placement and its repairs, before legalization, by
``flow/spares.tcl`` with the settings in ``flow/settings.tcl``, and are found
by their name prefix ``spare_``. A group is one row of abutted cells, named
``spare_<column>_<row>_<kind>``:

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Width (um)
   * - ``tie``
     - ``TIELOx1``
     - 0.162
   * - ``inv_a``, ``inv_b``
     - ``INVx2``
     - 0.216 each
   * - ``nand``
     - ``NAND2x1``
     - 0.324
   * - ``nor``
     - ``NOR2x1``
     - 0.324
   * - ``mux``
     - ``AO22x1``
     - 0.486
   * - ``buffer``
     - ``BUFx2``
     - 0.270
   * - ``flop``
     - ``SDFHx1``
     - 1.350

The kit has no multiplexer cell, so the and-or gate with one of the group's
inverters on its select serves as one. Every input, the flop's ``D``, ``SI``,
``SE`` and ``CLK`` included, is on the group's own tie net
(``spare_<column>_<row>_low``), and every output is left open. The flop has no
clock and is in no scan chain, and the chain stitcher skips the prefix. The
cells and the tie net are fixed and marked do-not-touch, so repair,
legalization and filling in later stages leave them alone. An ECO that takes
a cell clears the mark on it and on its tie net first.

A group is 3.348 um (62 sites) wide and covers 0.904 um2. The groups stand on
a grid of 6 columns and 12 rows over the core, one at the middle of each grid
cell, with a pitch of 22.52 by 22.59 um. Six columns put two in the west band,
two over the table columns and two in the east band, and twelve rows keep the
pitch square on the 2:1 outline. Every cell then lies within half a pitch in
each direction of a grid point, about 23 um of wire. A group goes to the
nearest free stretch of a row, within four rows of its point and half a pitch
to either side. The 14 points over the table columns therefore move into the
channel between them, where the compare logic is. The two points over the log
SRAM have no free row within half a pitch and get no group, so the logic
beside the log SRAM takes spares from the groups west and south of it.

.. list-table:: Spare groups of the frozen RTL (``make place``)
   :header-rows: 1

   * - Quantity
     - Value
   * - grid points
     - 72 (6 x 12)
   * - groups
     - 70 (14 moved into the table channel, 2 dropped)
   * - cells
     - 560 (70 ties, 140 inverters, 70 each of NAND2, NOR2, AO22, buffer and flop)
   * - area
     - 63.3 um2
   * - share of the cells with scan flops
     - 0.52%
   * - share of the core
     - 0.17%

The spares add 0.17 points to the utilization. Sign-off needs no entry for
them: its structure, equivalence, RTL, crossing, gate-level simulation,
placement and constraint checks pass on the routed block that holds them.

Release 1.1 took the NAND2 of group ``spare_2_11``, beside the AHB pins on
the north edge, for ``hreadyout`` in reset. The rest of that group stays on
its tie, and 69 groups are whole.

Routing layers
==============

Signals and clocks are routed on M2 to M7. M1 carries the rails and the cell
pins, and nothing is routed or placed above M7.

Checks
======

``make check-floorplan`` runs ``scripts/check_floorplan.py`` on the floorplan
and placed DEF files. It fails unless the utilization with scan flops is
within 1% of the target, the die and core of both files are exactly those of
the settings, the outline is 2:1 with the long edge west, every
SRAM is fixed, inside the core, overlapping nothing, turned as above and fed
by M4 to M5 vias of both supplies, no row or cell lies within the halo, every
pin is on its edge, half and layer with each clock in the middle of its bus,
the 16 chains trace from ``scan_in`` to ``scan_out`` in one domain each, as
many in each domain as above, with every scan flop in one chain and no
synchronizer first stage last, nothing lies above
M7, and every spare group is whole, fixed, tied and off the chains, within half
a pitch of its grid point, with a group at every grid point clear of the
SRAMs. ``make targets`` also fails unless every spare cell that placement made
is in the final database, with its cell, place and fixed status, and on its
tie unless an ECO names it as taken.
