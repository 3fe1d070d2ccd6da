=========================
rrc: integration notes
=========================

``rrc`` is handed to chip integration as one hard ASAP7 block of 137.268 by
273.240 um, with signal pins on M4 and M5 at its edges and its supplies on the
M7 straps. It runs on four asynchronous clocks (``core_clk``, ``fclk_m2s`` and
``fclk_s2m`` at 1.0 GHz, the forwarded clocks timed 2% faster, ``hclk`` at
250 MHz) and has two modes, functional
(``func``) and scan shift (``shift``).

These notes describe release 1.5, commit cd28f19. Every figure in them
comes from run r9, the release run of 1.5, unless another run is named with
it. Run r9 is ``make signoff`` from a clean clone of the release commit with
an empty build folder, on 8 threads with the sign-off command at ``-j 4``
under the release bars. It builds the layout from the RTL, signs the final
database off, and runs every project script on that database (``make
targets``, ``make views-check``, ``make exceptions``, ``make scan-shift``,
``make fourstate``, ``make fourstate-netlist``, ``make gatesim``, ``make
idle-power``, ``make purge-check`` and ``make port-arcs``). Figures marked
r8 come from the run of commit c623f2c that renewed the sign-off record;
its final DEF and netlist are byte-identical to r9's, and its sign-off
figures equal r9's but for coverage, mutants and the RTL proof, which
record 017 lists. Figures marked 1.5 build come from the project's
scripts run on the working build of c623f2c, whose final DEF is also
byte-identical. Figures marked r7 come from the release run of 1.4, a
layout of nearly the same netlist, and were not taken again.

In r9 the sign-off command gave SIGNOFF PASS under the release bars, with
28 checks passed and an empty pending list; lock, frozen, antenna, rebuilt,
levels and faults had nothing to judge there, and the lock check passed
alone beside the locked copy (record 017). On the 1.5 layout sign-off's
timing gives a worst setup slack of +82.1 ps (``func``, SS) and a worst
hold slack of +32.9 ps at SS and +12.9 ps at FF in both modes.
What sign-off and the project's checks left out is listed under What was not
checked.

The outline, the pins, the supplies and the port budgets are those of
release 1.0. The forwarded clocks are timed at 980 ps in ``func``, 2% faster
than ``core_clk``, which the interface allows. The layout, the clock tree,
the port timing and every view are new and must be taken again.

Views
=====

``make views`` writes every view from the final database into the build
folder's ``views`` folder. None of them is kept in the repository.

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Written
   * - ``rrc.gds``
     - layout, merged with the kit's cell layouts
     - the GDS merge of ``make gds``
   * - ``rrc.lef``
     - abstract: signal pins, VDD and VSS on M7, obstructions on M1 to M7
     - one session
   * - ``rrc_slow.lib``, ``rrc_typical.lib``, ``rrc_fast.lib``
     - timing model of ``func`` at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and
       FF (0.77 V, 0 C)
     - one session a corner, with only that corner's libraries loaded
   * - ``rrc.v``
     - netlist without fill, decap and tap cells
     - one session
   * - ``rrc_physical.v``
     - netlist with every placed instance
     - one session
   * - ``rrc_slow.spef``, ``rrc_typical.spef``, ``rrc_fast.spef``
     - parasitics of the routed block
     - the finish stage, one extraction for every corner
   * - ``rrc_func.sdc``, ``rrc_shift.sdc``
     - the block's own constraints of each mode, with the port budgets'
       reference registers resolved at SS once the parasitics are read
     - one session a mode

The timing models are written from a copy of the constraints without
``set_driving_cell``, so that no arc carries a driver the block never sees.
The chip's own drivers are timed at the top. The kit has one set of extraction
rules, so the three SPEF files are the same extraction.

Notes on the timing model:

- The model's delay arcs (clock to output, and ``hresetn`` to ``hreadyout``)
  are written without the on-chip variation derates, and its setup and hold
  checks with them. The chip applies its own derates of 0.95 early and 1.05
  late on cell and net delays, as the block's constraints do, and then times the
  model as the block times itself (see Readback).
- ``hreadyout`` has two kinds of arc in every model: a rising-edge arc from
  ``hclk`` through the ready register, and a combinational, negative-unate
  arc from ``hresetn``. No other output has an arc from an input.
- The model leaves out exceptions that name internal pins. ``core_rst_n``
  therefore carries setup and hold checks against ``fclk_m2s``, ``fclk_s2m``
  and ``hclk``, and ``m2s_rst_n`` and ``s2m_rst_n`` against ``core_clk``
  (1.5 build, ``make views-check``). These checks end at the first stage of a reset
  synchronizer, and the chip must cut them (``set_false_path`` from the reset
  port to the other clock). Each reset is timed against its own clock only.
  ``hresetn`` is checked against ``hclk`` alone and needs no such cut.
- The model covers ``func`` alone, with ``scan_en`` held low. Shift timing at
  the top uses the netlist, the SPEF and ``rrc_shift.sdc``.
- The SRAMs have a typical timing view only, which the block uses at every
  corner with derates of 0.90 and 1.10. Every arc through an SRAM in the
  models is therefore an estimate.
- The SRAMs have no layout in the kit, so ``rrc.gds`` keeps their LEF
  abstracts, and the chip's GDS merge must allow them as well.

Pins
====

Every signal pin is a shape 0.024 um wide and 0.084 um deep on the die edge
(1.5 build, ``rrc.lef``). Each clock sits in the middle of its bus.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Inputs
     - Outputs
     - Span along the edge (um)
   * - west
     - M4
     - ``fclk_m2s`` and ``m2s_*`` in the north half, ``fclk_s2m`` and
       ``s2m_*`` in the south half
     - 278
     - 0
     - 4.0 to 269.2 (y)
   * - east
     - M4
     - ``core_clk``, ``core_rst_n``, ``evt_ready``, ``evt_valid``,
       ``evt_data``
     - 3
     - 65
     - 76.6 to 196.6 (y)
   * - north
     - M5
     - ``hclk``, ``hresetn`` and the AHB-Lite ports
     - 54
     - 34
     - 4.0 to 98.9 (x)
   * - south
     - M5
     - ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - 17
     - 16
     - 4.0 to 133.3 (x)

.. list-table::
   :header-rows: 1

   * - Pin
     - Edge, layer
     - Position (um)
   * - ``core_clk``
     - east, M4
     - y = 135.708
   * - ``fclk_m2s``
     - west, M4
     - y = 204.924
   * - ``fclk_s2m``
     - west, M4
     - y = 68.316
   * - ``hclk``
     - north, M5
     - x = 50.940
   * - ``hresetn``
     - north, M5
     - x = 3.996
   * - ``hreadyout``
     - north, M5
     - x = 62.940

VDD and VSS are 13 vertical M7 straps each, 0.544 um wide, from y = 1.071 to
272.169 um, on a 10.8 um pitch. The abstract obstructs M1 to M7 over the whole
block, so the chip routes over it on M8 and M9 only and joins the supplies from
M8.

The block's origin must lie on the 0.048 um grid of the kit's M4 and M5
tracks, so that every pin sits on a track. ``place_macro`` snaps it there. In
a test chip of the block alone with a ring of 10.8 um, the router reached all
467 signal pins with no check marker, with the block at (10.8, 10.8) um (1.5 build,
``make views-check``). Record 010, hand-off views and their readback, shows
the router finding no access point when the origin is off that grid.

Clocks
======

Each unit of the block has a clock gate at the root of its branch. The
clock-tree stage places every unit gate at the median of its sinks and fixes
it before the tree is built, so the root tree reaches only the unit gates and
the flops that run on every edge. Of the 17,777 flops, 17,624 (99.1%) are
behind a clock gate (1.5 build, ``make targets``). Each lane of the two capture paths
has a gate of its own, whose enable comes from the pins through an OR of the
lane's slot bits. The PHY's hold window therefore bounds the insertion delay
of that gate as it bounds the capture flops', to 116 ps plus 0.9 times the
delay of the enable path. At SS the clock pins of the lane gates are reached
at 72.1 to 88.9 ps on ``fclk_m2s`` and 64.5 to 79.1 ps on ``fclk_s2m``,
earliest early to latest late arrival (r7, ``make targets``, not taken again
for 1.5). The tree, its
budgets and the bound are described in Clocks, resets and constraints
(section Clock trees).

The final netlist holds 691 clock-gate (ICG) cells, none of them a DC gate
cell (1.5 build, final netlist and ``make targets``). Of these, 40 are instantiated
in the RTL through the clock-gate wrapper (``u_icg``): the 15 unit gates, the
gate of the write buffer's retired flags, the eight capture lane gates and
the 16 FIFO entry gates. The other 651 are register-group gates that
synthesis inferred.

The forwarded clocks reach their registers later than the 116 ps that the
bound allows with no input-path delay. At SS the latest ``fclk_s2m`` register
is reached at 120.0 ps without a driver at the clock pin (see the insertion
delay below), and at 135.8 ps with the constraints' driver (1.5 build).
Capture hold therefore rests on the delay of the input paths. Sign-off verified it with ``BUFx2_ASAP7_75t_L`` driving every
forwarded clock pin and bus pin, as the block's constraints set, and the
readback with no driver at all (see Readback). At SS that driver gives a
rising edge of 35 ps at ``fclk_m2s`` and 43 ps at ``fclk_s2m`` (OpenSTA in
openroad on the sign-off database of rc7, release 1.4, not taken again). A
weaker driver or a slower edge
at a forwarded clock pin delays the capture clock and spends the slack
below, so the chip must time it at the top.

.. list-table:: Hold slack of the forwarded-bus input budgets (1.5 build, readback without a driver, ps)
   :header-rows: 1

   * - Ports
     - SS
     - FF
   * - M2S bus and reset
     - +105.3
     - +109.6
   * - S2M bus and reset
     - +98.3
     - +101.9

The insertion delay below runs from the clock pin to the clock pins of the
block's registers, without the SRAMs and the clock gates, with the extracted
parasitics and the block's derates, and with no driver at the clock pin (1.5
build, ``make views-check``). The mean is taken over each register's midpoint between
early and late arrival, and it is the reference from which the AHB and event
budgets count. The chip balances its launching and capturing registers to it.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period, func / shift (ps)
     - Registers
     - SS mean, earliest, latest (ps)
     - TT mean, earliest, latest (ps)
     - FF mean, earliest, latest (ps)
   * - ``core_clk``
     - 1,000 / 10,000
     - 15,121
     - 270.9, 227.7, 309.8
     - 208.7, 177.8, 238.7
     - 175.6, 150.2, 202.4
   * - ``fclk_m2s``
     - 980 / 10,000
     - 1,273
     - 95.1, 84.2, 106.2
     - 74.0, 64.5, 83.4
     - 63.0, 53.6, 71.9
   * - ``fclk_s2m``
     - 980 / 10,000
     - 1,273
     - 109.1, 97.9, 120.0
     - 84.8, 74.9, 93.4
     - 71.7, 62.6, 79.2
   * - ``hclk``
     - 4,000 / 10,000
     - 110
     - 102.7, 90.1, 114.7
     - 78.7, 69.9, 88.2
     - 65.8, 58.0, 74.1

The project's own target check (``make targets``, 1.5 build) times the
clocks with the constraints' ``BUFx2_ASAP7_75t_L`` on every input, the clock
pins included. At SS its latest register is reached at 298.8 ps on
``core_clk``, 117.5 ps on ``fclk_m2s``, 135.8 ps on ``fclk_s2m`` and 129.6 ps
on ``hclk``. The clock pins carry 5.2 fF (``fclk_m2s``), 6.5 fF
(``fclk_s2m``), 2.6 fF (``core_clk``) and 6.5 fF (``hclk``) in
``rrc_slow.lib``.

.. list-table:: Skew (1.5 build, ``make targets``, SS)
   :header-rows: 1

   * - Figure
     - Limit
     - Measured
   * - ``core_clk`` skew over 15,121 registers
     - 80 ps
     - 41.7 ps
   * - capture skew within a lane, worst lane
     - 40 ps
     - 3.2 ps (S2M lane 3)
   * - capture skew across a direction
     - 80 ps
     - 3.4 ps (M2S), 4.5 ps (S2M)
   * - Gray pointer bit skew, worst pointer
     - 500 ps
     - 62.6 ps (``u_fifo_s2m.u_sync_read_pointer``)

Port budgets
============

The budgets of ``func`` follow the requirements. Every input is driven by
``BUFx2_ASAP7_75t_L`` and every output drives 5 fF in the block's own
constraints. Uncertainty is 30 ps for setup and 8 ps for hold on every clock.

.. list-table:: func
   :header-rows: 1

   * - Ports
     - Clock
     - Counted from
     - Input min / max (ps)
     - Output min / max (ps)
   * - ``m2s_valid``, ``m2s_lane0`` to ``m2s_lane3``, ``m2s_rst_n``
     - ``fclk_m2s``
     - the clock pin
     - 150 / 450
     -
   * - ``s2m_valid``, ``s2m_lane0`` to ``s2m_lane3``, ``s2m_rst_n``
     - ``fclk_s2m``
     - the clock pin
     - 150 / 450
     -
   * - ``hresetn``, ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``,
       ``hwdata``, ``hready``
     - ``hclk``
     - mean arrival
     - 0 / 1,800
     -
   * - ``hreadyout``, ``hrdata``, ``hresp``
     - ``hclk``
     - mean arrival
     -
     - 0 / 1,800
   * - ``evt_ready``, ``core_rst_n``
     - ``core_clk``
     - mean arrival
     - 0 / 450
     -
   * - ``evt_valid``, ``evt_data``
     - ``core_clk``
     - mean arrival
     -
     - 0 / 400
   * - ``scan_in``, ``scan_out``
     - none
     -
     - at most 1,000 inside the block
     - at most 1,000 inside the block

.. list-table:: shift (100 MHz, ``scan_en`` and the four resets held high)
   :header-rows: 1

   * - Ports
     - Clock
     - Input and output min / max (ps)
   * - ``scan_in[0:1]``, ``scan_out[0:1]``, ``m2s_valid``, ``m2s_lane*``
     - ``fclk_m2s``, mean arrival
     - 0 / 4,000
   * - ``scan_in[2:3]``, ``scan_out[2:3]``, ``s2m_valid``, ``s2m_lane*``
     - ``fclk_s2m``, mean arrival
     - 0 / 4,000
   * - ``scan_in[4]``, ``scan_out[4]`` and the AHB-Lite ports
     - ``hclk``, mean arrival
     - 0 / 4,000
   * - ``scan_in[5:15]``, ``scan_out[5:15]``, ``evt_ready``, ``evt_valid``,
       ``evt_data``
     - ``core_clk``, mean arrival
     - 0 / 4,000

From ``hresetn`` to ``hreadyout``
---------------------------------

The path from ``hresetn`` to ``hreadyout`` takes both AHB budgets, so it has
the 400 ps that they leave of the 4,000 ps period, less the uncertainty.
``make port-arcs`` times it on the final database with the block's own
constraints, in each mode at SS and FF. In ``shift`` ``hresetn`` is held high
by case analysis, so the arc is not timed there and ``hreadyout`` follows the
ready register. The last row gives every path to ``hreadyout`` in ``shift``.

.. list-table:: Worst slack to ``hreadyout`` (1.5 build, ``make port-arcs``, ps)
   :header-rows: 1

   * - Mode, paths
     - Setup SS
     - Setup FF
     - Hold SS
     - Hold FF
   * - ``func``, from ``hresetn``
     - +256.4
     - +304.2
     - +46.1
     - +23.0
   * - ``shift``, from ``hresetn``
     - not timed
     - not timed
     - not timed
     - not timed
   * - ``shift``, every path (from the ready register)
     - +5,828.1
     - +5,901.2
     - +80.5
     - +49.5

In ``func`` the worst path to ``hreadyout`` at both corners is the one from
``hresetn``. At SS it runs from the pin through the input buffer
``input5291`` (18.3 ps), an inverter (9.8 ps), the OR2 that takes the ready
register's value (32.3 ps) and the output buffer ``output5715`` (22.9 ps),
87.7 ps from pin to pin with the constraints' driver on ``hresetn`` (r6, the
port-arc setup report at SS, not taken again).

Readback
========

``make views-check`` reads the views back as the chip would and compares them
with the block. For each corner, one session reads the LEF and that corner's
Liberty model, instantiates the block in a wrapper with its ports, reads
the clocks and port delays of the functional constraints with the port terms of
the common constraints (uncertainty, loads and derates), and times every port
group against its own clock. A second session times the routed database with
its extraction and the same driver-free constraints. In both, port delays
count from the clock edge at the block's pin, so the comparison does not rest
on the reference register. The AHB group has rows of its own for the path
from ``hresetn`` to ``hreadyout`` (input to output), and its input and output
rows cover the paths that start or end at a register. A difference over
3 ps, a port without a LEF pin, supplies off M7, a missing obstruction layer,
a model whose voltage and temperature are not its corner's, or corners whose
clock-to-output does not fall from SS to FF fails the check. It also routes
the test chip above to every LEF pin, reads the GDS (one top cell of the
LEF's size, no cell without layout but the SRAMs) and both netlists, and
times the netlist view with the SPEF and ``rrc_func.sdc`` views against the
routed database with the block's own constraints, worst setup and hold of
each clock.

The budgets' reference register is picked when the constraints are read, so
the constraint views and the routed side of the readback read the parasitics
first and pick it from the loaded clock arrivals. Before 1.3 they read the
constraints first and picked it from arrivals without parasitics.

In the 1.5 build the model and the routed database agree within 0.25 ps on
every figure at every corner. The largest difference is on the AHB input
setup slack at SS (1,592.82 against 1,593.07 ps). The budget slack below takes
the port delays from their own reference (the clock pin for the forwarded
buses, the mean arrival above for the others). The input and output delays
of the path from ``hresetn`` to ``hreadyout`` both count from the mean
arrival of ``hclk``, which cancels, so its slack is the one read from the pin.

.. list-table:: Worst budget slack by port group, Liberty models (1.5 build, ps)
   :header-rows: 1

   * - Ports
     - Check
     - SS
     - TT
     - FF
   * - M2S bus and reset
     - input setup
     - 267.4
     - 346.1
     - 386.8
   * - M2S bus and reset
     - input hold
     - 105.3
     - 108.4
     - 109.6
   * - S2M bus and reset
     - input setup
     - 310.2
     - 376.5
     - 411.4
   * - S2M bus and reset
     - input hold
     - 98.3
     - 102.0
     - 101.9
   * - AHB-Lite inputs
     - input setup
     - 1,490.2
     - 1,692.7
     - 1,803.8
   * - AHB-Lite inputs
     - input hold
     - 44.2
     - 28.4
     - 19.2
   * - AHB-Lite outputs
     - output setup
     - 1,994.5
     - 2,049.3
     - 2,081.1
   * - AHB-Lite outputs
     - output hold
     - 77.0
     - 51.6
     - 36.2
   * - ``hresetn`` to ``hreadyout``
     - input to output setup
     - 284.1
     - 307.4
     - 320.1
   * - ``hresetn`` to ``hreadyout``
     - input to output hold
     - 62.0
     - 42.9
     - 32.3
   * - ``evt_ready``, ``core_rst_n``
     - input setup
     - 172.2
     - 270.5
     - 322.9
   * - ``evt_ready``, ``core_rst_n``
     - input hold
     - 76.5
     - 52.1
     - 35.0
   * - ``evt_valid``, ``evt_data``
     - output setup
     - 349.0
     - 418.9
     - 458.1
   * - ``evt_valid``, ``evt_data``
     - output hold
     - 66.3
     - 42.3
     - 27.4

For the path from ``hresetn`` to ``hreadyout`` the readback and ``make
port-arcs`` take different references. The readback counts both budgets from
the clock edge at the pin. ``make port-arcs`` counts them from the reference
register of the block's own constraints, which the launch reaches at its late
arrival and the capture at its early arrival for setup (134.0 and 111.7 ps at
SS in r6), and the other way round for hold. The figures of ``make
port-arcs`` in r6 are lower than those of the readback at both corners.

.. list-table:: Clock to output from the clock pin, late and early (1.5 build, ps)
   :header-rows: 1

   * - Ports
     - SS
     - TT
     - FF
   * - AHB-Lite outputs, from their registers
     - 278.16, 187.63
     - 199.42, 138.24
     - 154.74, 110.00
   * - ``evt_valid``, ``evt_data``
     - 491.85, 345.22
     - 359.85, 258.98
     - 287.49, 210.95

The path from ``hresetn`` to ``hreadyout`` has no clock to output. Its delay
is the models' combinational arc.

The netlist, SPEF and SDC views give the routed database's worst setup and
hold of every clock exactly at SS (1.5 build). Both sides of that comparison use the
finish stage's own extraction, which is also the SPEF view. Sign-off extracts
the same layout again in openroad, with the kit's rules and via resistances
of its own, and times its own import of the final DEF. Sign-off and the
routed side both read the functional constraints after the parasitics, with
the SS libraries and propagated clocks, so their figures at SS differ by the
extraction.

On the 1.5 layout sign-off's worst ``func`` setup path at SS runs from
``u_parser_m2s.count_slip`` to ``u_event_unit.u_counters.counters[287]``,
and the next from ``u_tracker.u_req_table.pair_set_q[7]`` to
``u_tracker.u_req_table.valid_q[932]`` (r9). With the finish stage's
extraction the order is the other way round (see record 016). The worst
hold path at SS runs from ``u_parser_m2s.stage1_data[16]`` to
``u_parser_m2s.stage2_line[29]``, and at FF from
``u_tracker.u_write_buffer.event_out[63]`` to
``u_tracker.u_m2s_merge.event_out[63]``.

.. list-table:: Worst slack of ``func`` on ``core_clk`` at SS by source (ps)
   :header-rows: 1

   * - Source
     - Parasitics
     - Setup
     - Hold
   * - sign-off's timing check (r9)
     - sign-off's own extraction
     - +82.1
     - +32.9
   * - ``make views-check``, routed database (1.5 build)
     - the finish stage's extraction (``rrc_slow.spef``)
     - +76.25
     - +28.35

The targets are judged by the sign-off figures. The forwarded clocks, timed
at 980 ps, keep +283.3 ps (``fclk_m2s``) and +331.3 ps (``fclk_s2m``) of
setup slack at SS in sign-off (r9).

In the 1.5 build the worst setup of every clock is 3.01 to 3.02 ps lower from
the views than on the routed database at TT, and 4.20 ps lower at FF, except
on ``hclk`` at FF, where the views give 0.55 ps more. Hold is equal at both
corners except on ``hclk``, where the views give 0.46 ps less at TT and
1.80 ps less at FF. ``rrc_func.sdc`` carries the budgets' reference registers
as resolved at SS, while at the other corners the block's constraints pick
the register nearest that corner's mean, so the two sessions can differ
there. The check allows 10 ps at TT and FF against 3 ps at SS.

The check was seen to fail on a bad input in record 010, hand-off views and
their readback: a raised table in a copy of ``rrc_slow.lib`` and a copy of
the LEF with VDD off M7 each failed it. A change of the zero-load entry of a
table alone passed there, so the check covers arcs at the loads that the chip
uses, not every entry of a table. ``make port-arcs`` fails on release 1.0's
database, where ``func`` has no path from ``hresetn`` to ``hreadyout``
(record 012, ECO hreadyout_reset and release run r3 (1.1)).

SRAM paths
==========

The SRAMs have a typical timing view only. The block's constraints use it at
every corner and derate the SRAM cells by 0.90 early and 1.10 late, so every
SRAM figure below is an estimate for integration, not a sign-off figure. The
standard cells' own delays grow by a factor of 1.34 from TT to SS. That is
the mean over the rise and fall delays of ``INVx2``, ``BUFx4f`` and
``NAND2x1`` in LVT and SLVT, at the middle point of each delay table (40 ps
input slew, 11.52, 23.04 and 5.76 fF), and the single arcs range from 1.29
to 1.42.

The table gives the worst setup slack at SS of the paths from and to the
nine SRAMs, once with the constraints as they are and once with the late
cell derate of the two SRAM cells set to 1.34. The late cell derate scales
the SRAM's clock-to-output delay (239.8 ps on the worst path at 1.10, rc7)
but not its setup time of 50 ps, so the last row scales the setup time by
the same factor. The figures come from OpenSTA in openroad on the sign-off
database of rc7 and its SS extraction, read before the functional
constraints, with propagated clocks. At 1.10 the same run gives sign-off's
worst setup and hold slack of +57.2 and +27.2 ps.

.. list-table:: Worst setup slack of SRAM paths at SS, estimate (rc7 sign-off database, ps)
   :header-rows: 1

   * - SRAM late derate
     - From an SRAM
     - To an SRAM
   * - 1.10 on delays (the constraints)
     - +140.3
     - +82.3
   * - 1.34 on delays
     - +88.0
     - +82.3
   * - 1.34 on delays and setup time
     - +88.0
     - +65.3

The worst path from an SRAM runs from the read data of
``u_tracker.u_req_table.u_way1.u_ram`` to the valid bit of a request-queue
entry (``u_tracker.u_req_table.u_queue.live_q[1]``), and the worst path to
an SRAM from the request queue (``live_q[2]``) to the write data of
``u_tracker.u_req_table.u_way3.u_ram`` (rc7). Hold through the SRAMs and the
TT and FF corners were not estimated this way. These estimates were made on
release 1.4's layout and were not taken again for 1.5.

Interfaces
==========

The interface specification (ports, registers and observed behaviour) defines
the protocols. In short:

- Forwarded buses. The PHY launches a 136-bit beat (four 34-bit lanes) with its
  valid on the rising edge of the forwarded clock. Four beats make a flit, and
  the block finds the flit boundary from the flit CRC. Each direction crosses
  into ``core_clk`` through an eight-entry FIFO. The valid may stay high while
  the forwarded clock is no faster than ``core_clk``. With it faster, by up to
  2%, the PHY keeps the valid high for at most 32 cycles in any 34.
- Event stream. ``evt_data`` carries a 64-bit event with ``evt_valid``, held
  until ``evt_ready`` is high at a rising edge of ``core_clk``. With the queue
  empty and ``evt_ready`` high, an event is on the port at most nine core
  cycles after its timestamp.
- AHB-Lite. A 32-bit slave on ``hclk``. ID, STATUS and SCRATCH answer without
  wait states. Registers from 0x100 up are in the core clock domain, answer
  after at most eight wait states, and get ERROR while the core is in reset.
  ``hreadyout`` is high while ``hresetn`` is low.

Scan
====

Sixteen chains shift from ``scan_in[i]`` to ``scan_out[i]`` on the rising edge
of their clock while ``scan_en`` is high, with the four resets held high. The
chains invert in places, because the kit's scan flops have an inverted output
only. Chain lengths are those of the final netlist (1.5 build, ``make
scan-shift``).

.. list-table::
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
     - 1,375 each
   * - 15
     - ``core_clk``
     - 1,371

The 17,777 flops of the 16 chains shifted all-zero, a pattern and all-one in
the scan shift simulation of the final netlist (1.5 build, ``make scan-shift``, 16 of
16 chains, 4,253 cycles at 100 MHz). In ``func`` ``scan_en`` must be low, and
``scan_in`` and ``scan_out`` carry nothing. With ``hresetn`` held high in
shift, ``hreadyout`` follows the ready register.

Resets
======

Each reset is active low, released synchronously to its own clock outside the
block, and timed as an input of its own clock with the budgets above. Each must
be held low for at least 16 cycles of its own clock and at least 16 ns. A reset
of one domain reaches another domain only through a two-flop synchronizer.

.. list-table::
   :header-rows: 1

   * - Reset
     - Resets on its own
     - First transfer after the release
   * - ``core_rst_n``
     - the core logic: table valid bits, counters, log pointer, event queue
       and both parsers, with ``evt_valid`` low. Both FIFOs are emptied.
     - The timestamp is 0 in the cycle that begins at the first rising edge of
       ``core_clk`` that samples ``core_rst_n`` high, and ``evt_valid``
       stays low until the first event. Beats are dropped until three
       forwarded-clock cycles after the release. Core registers answer ERROR
       until STATUS.CORE_READY is 1, within three ``hclk`` cycles.
   * - ``m2s_rst_n``
     - the M2S capture path and FIFO write side. The M2S parser is reset within
       three core cycles and hunts for the flit boundary. M2S content counts as
       lost from the parser's reset until the release, so no ORPHAN event is
       raised while ``m2s_rst_n`` is low or for T after it rises.
     - The beat taken at the first ``fclk_m2s`` edge that samples the reset
       high is accepted.
   * - ``s2m_rst_n``
     - the same for S2M, and S2M content counts as lost at the release. Reads
       and writes whose responses were missed expire by the timeouts.
     - The beat taken at the first ``fclk_s2m`` edge that samples the reset
       high is accepted.
   * - ``hresetn``
     - ``hreadyout`` is high from the fall of ``hresetn``, after the arc's
       delay. The AHB slave, SCRATCH and the request side of the register
       bridge are reset at the first rising edge of ``hclk`` that samples
       ``hresetn`` low. Core registers and counters keep their values.
     - An access in the first ``hclk`` cycle after the release is accepted.

A beat that reaches the pins in the three forwarded-clock cycles after
``core_rst_n`` rises may be dropped. This costs the flits that those beats
belong to and up to three more while the direction hunts.

Until the first ``hclk`` edge in reset, ``hresp`` and ``hrdata`` keep their
last values beside a high ``hreadyout``, and the port follows the ready
register again from the release. The rules of use for ``hresetn`` are given
below, and Ports, registers and observed behaviour (section Outputs in reset)
states them in full.

In r7 the four-state reset check found no control output unknown after reset
on the RTL and on the final netlist (``make fourstate``, ``make
fourstate-netlist``, 917 core cycles with known controls), and both check
``hreadyout`` before the first ``hclk`` edge. The sign-off gate-level check
has 22 items, the 11 bench runs (the ``hresetn`` run included) on the
synthesized and on the final netlist, each from three random starts and from
all ones, and all 22 passed in r7. ``make gatesim`` passed all 22 of
its runs, the 11 bench runs on the final netlist in the simulator, four-state
and two-state (r6).

``hresetn`` and ``hreadyout``
-----------------------------

``hreadyout`` is the one output that is not driven from a flop alone. Beside
its arc from ``hclk`` through the ready register, it has a combinational,
negative-unate arc from ``hresetn``, which the Liberty models carry. The arc
is timed by the AHB budgets, 1,800 ps in and 1,800 ps out of the 4,000 ps
period. ``hresetn`` has no timing exception, and the chip must not give it
one. At the top the arc continues through the interconnect's HREADY
multiplexer into the ``hready`` input of every slave, and that path must be
timed in ``hclk``.

``hresetn`` must come free of glitches from a flop of the chip's reset
synchronizer. It must also reset the bus master and the interconnect, or be
asserted synchronously to ``hclk``, and ``hclk`` must run while it is low. A
low pulse that no ``hclk`` edge samples resets nothing but raises
``hreadyout`` for its length.

Power
=====

Power is reported at TT with the typical parasitics, from gate-level activity
of the final netlist over 2 us of each bench run's steady state (1.5 build,
``make idle-power``). Full load is the sustained workload run (both directions at
full rate), idle is idle flits only with AHB quiet.

.. list-table::
   :header-rows: 1

   * - Group
     - Full load (mW)
     - Idle (mW)
   * - sequential cells
     - 4.336
     - 0.465
   * - combinational cells
     - 5.915
     - 0.513
   * - clock network
     - 3.992
     - 0.837
   * - standard cells
     - 14.243
     - 1.815
   * - SRAMs (Liberty, typical view, an estimate)
     - 19.353
     - 1.160
   * - standard-cell leakage, included above
     - 0.23
     - 0.25
   * - SRAM leakage (Liberty), included above
     - 1.16
     - 1.16

Idle standard-cell power is 12.7% of full load, within the requirements' 15%.
The clock gating that brings it there is described in record 009, clock
gating for idle power, and the changes that lower the full-load figure of
1.3 in record 014, full-load power on a new layout. Sign-off's own power
check on the workload run passed in r9, with the specified 1.5 mW per SRAM
added to the SRAM views. Its method and window differ from the table's. Both
run the forwarded clocks at 1,000 ps, while ``func`` times them at 980 ps.

IR drop
=======

Sign-off's static IR analysis feeds each rail at its 13 M7 block pins, and
every pin is a source over its whole length, from y = 1.071 to 272.169 um.
The cells draw the workload's power at TT, with 1.5 mW per SRAM added,
In r9 the worst drop is 0.43% on VDD (2.98 mV) and 0.48% on VSS
(3.35 mV).

The drops of the block and of the chip's grid add, so the requirements' 2%
per rail is shared out between them. The block takes 1.0% of each rail
(7 mV at 0.7 V) and leaves 1.0% to the chip's grid down to the block's M7
pins. The block's share covers the worst figure seen on this grid with a
margin of a fifth. That figure was 0.80% on the earlier layout f2, 0.73% in
releases 1.1 and 1.2, 0.44% in r6 (1.3), 0.45% in r7 (1.4) and 0.48% in r9
(1.5).

The figure moves with the layout, because the worst node is a single busy
cell at a row end beside a macro. In r9 both rails' worst nodes are at
clock buffer ``clkbuf_leaf_1_core_clk`` (BUFx12f, placed at x = 43.31 um,
y = 227.88 um), at the east end of a row of the west band beside the SRAM
``u_tracker.u_req_table.u_way0.u_ram``: 2.98 mV on VDD at (43.794,
228.15) um and 3.35 mV on VSS at (43.794, 227.88) um. The figures rest on the SRAM estimate and are static only.

Timing exceptions
=================

Every exception of both modes is below, with its reason as written above it in
the constraints. The endpoints were counted on the final database by ``make
exceptions`` (1.5 build): for a path exception, the endpoints of the paths that it
covers, and for case analysis, the cell inputs that the port drives through its
buffers. Each ``set_max_delay -ignore_clock_latency`` of a crossing has a
``set_false_path -hold`` over the same paths. The path exceptions cover 752
endpoints in ``func`` and 710 in ``shift``, 1,462 in all. Sign-off's
exceptions check passed its three items in r9.
``hresetn`` has no exception in ``func``.

.. list-table::
   :header-rows: 1
   :widths: 22 26 24 8 8 32

   * - Constraint
     - From
     - To
     - func
     - shift
     - Reason
   * - ``set_case_analysis 0``
     - ``scan_en``
     -
     - 18,451
     -
     - the block only shifts with ``scan_en`` high
   * - ``set_case_analysis 1``
     - ``scan_en``
     -
     -
     - 18,451
     - the mode times only the shift through the chains
   * - ``set_case_analysis 1``
     - ``core_rst_n``, ``m2s_rst_n``, ``s2m_rst_n``, ``hresetn``
     -
     -
     - 80
     - the resets must be high while the chains shift
   * - max delay 400, hold false
     - clock ``fclk_m2s``
     - ``u_fifo_m2s.u_sync_write_pointer.stage1*/D``
     - 4
     - 4
     - the write pointer is Gray coded and synchronized into ``core_clk``,
       and 400 ps plus the launch skew keeps its bits within 500 ps
   * - max delay 400, hold false
     - clock ``core_clk``
     - ``u_fifo_m2s.u_sync_read_pointer.stage1*/D``
     - 4
     - 4
     - the read pointer is Gray coded and synchronized into ``fclk_m2s``,
       with the same 400 ps as the write pointer
   * - max delay 1,000, hold false
     - ``u_fifo_m2s.g_entry*`` data, code and lost flops
     - clock ``core_clk``
     - 140
     - 140
     - an entry is read two core cycles after the first stage takes the new
       write pointer at the earliest, and one period bounds it
   * - max delay 1,000, hold false
     - ``core_rst_n``
     - ``u_fifo_m2s.u_sync_core_reset.stage1*/D``
     - 1
     - 0
     - ``core_rst_n`` resets the write side through a two-flop synchronizer
       in ``fclk_m2s``
   * - max delay 1,000, hold false
     - ``m2s_rst_n``
     - ``u_fifo_m2s.u_sync_write_reset.stage1*/D``
     - 1
     - 0
     - ``m2s_rst_n`` resets the read side and the parser through a two-flop
       synchronizer in ``core_clk``
   * - max delay 400, hold false
     - clock ``fclk_s2m``
     - ``u_fifo_s2m.u_sync_write_pointer.stage1*/D``
     - 4
     - 4
     - as the M2S write pointer
   * - max delay 400, hold false
     - clock ``core_clk``
     - ``u_fifo_s2m.u_sync_read_pointer.stage1*/D``
     - 4
     - 4
     - as the M2S read pointer, into ``fclk_s2m``
   * - max delay 1,000, hold false
     - ``u_fifo_s2m.g_entry*`` data, code and lost flops
     - clock ``core_clk``
     - 140
     - 140
     - as the M2S entries
   * - max delay 1,000, hold false
     - ``core_rst_n``
     - ``u_fifo_s2m.u_sync_core_reset.stage1*/D``
     - 1
     - 0
     - ``core_rst_n`` resets the write side through a two-flop synchronizer
       in ``fclk_s2m``
   * - max delay 1,000, hold false
     - ``s2m_rst_n``
     - ``u_fifo_s2m.u_sync_write_reset.stage1*/D``
     - 1
     - 0
     - ``s2m_rst_n`` resets the read side and the parser through a two-flop
       synchronizer in ``core_clk``
   * - max delay 1,000, hold false
     - clock ``hclk``
     - ``u_reg_bridge.u_sync_request.stage1*/D``
     - 1
     - 1
     - the request rises and falls in ``hclk`` and is synchronized into
       ``core_clk``
   * - max delay 1,000, hold false
     - clock ``core_clk``
     - ``u_reg_bridge.u_sync_acknowledge.stage1*/D``
     - 1
     - 1
     - the acknowledge rises and falls in ``core_clk`` and is synchronized
       into ``hclk``
   * - max delay 1,000, hold false
     - ``u_reg_bridge.request_address*``, ``request_write*``,
       ``request_data*``
     - clock ``core_clk``
     - 25
     - 25
     - the request bundle is held while the request is high and taken only
       after the synchronized request rises
   * - max delay 1,000, hold false
     - ``u_reg_bridge.acknowledge_data*``
     - clock ``hclk``
     - 32
     - 32
     - the read data is held while the acknowledge is high and taken only
       after the synchronized acknowledge rises
   * - max delay 1,000, hold false
     - ``core_rst_n``
     - ``u_ahb_regs.u_sync_core_ready.stage1*/D``
     - 1
     - 0
     - ``core_rst_n`` reaches STATUS.CORE_READY through a two-flop
       synchronizer in ``hclk``
   * - max delay 1,000
     - ``scan_in[*]``
     -
     - 16
     -
     - ``scan_in`` reaches only scan inputs, which are deselected while
       ``scan_en`` is low, so it is bounded as an asynchronous input
   * - max delay 1,000
     -
     - ``scan_out[*]``
     - 16
     -
     - ``scan_out`` shows the last flop of each chain, which nothing outside
       reads in this mode, so it is only bounded

Every max delay of a crossing is ``-ignore_clock_latency``. In ``shift`` the
resets are held high, so the reset crossings cover no endpoint there. The
Gray pointers and the register bridge's handshake are covered by their
synchronizers. No exception lies within one clock, and there are no clock
groups, multicycle paths or disabled arcs.

What was not checked
====================

- The kit has no LVS deck. Sign-off traced the GDS's metal and vias to the
  cells' pins and extracted no devices (r9).
- Sign-off's DRC deck ran on 79 of the die's 392 windows and found no
  violation. It left 42,876 markers in 12 rules that stock blocks also break,
  which it does not judge (r9, against 42,857 in r7). The rest of the block
  was not checked by the deck.
- The SRAMs have typical views only. Every timing figure through an SRAM, the
  SRAM power and the IR drop are estimates.
- The kit has no antenna rules, so sign-off's antenna check had nothing to
  judge (r9).
- Sign-off's comparison of the final netlist with the RTL proves 54,042 of
  its 54,298 compare points (r9). The other 256 rest on 20,000 random cycles,
  which found no difference, starting with the parsers' CRC registers. The
  comparison holds ``scan_en`` at 0 and leaves ``scan_out`` out.
- The timing models cover ``func`` only and were checked against the routed
  database, not by sign-off. Beyond the test chip of the readback, no
  chip-level design has read the views. Capture cycles of a scan test are
  timed in neither mode.
- No simulation with cell delays was run. The bench checks ``hreadyout``
  50 ps after every change of ``hresetn`` or ``hreadyout``, so a shorter
  glitch on the port would not be seen. A low pulse on ``hresetn`` that no
  ``hclk`` edge samples is outside the rules of use and was not simulated.
- In the netlist ``scan_out[i]`` follows the last flop of chain i, which may
  hold data without a reset, so it has no defined value in functional
  operation, and it is not checked there.
- With the design's own bench, sign-off's mutants check catches 29 of the 30
  mutants of the all-module draw (96.7%, release bar 85%) and 18 of the 20 of
  the control draw (90.0%, release bar 70%), and it proved one more of the
  all-module draw and two more of the control draw equivalent (r9). The one
  mutant of the all-module draw that this bench misses is the counter
  mutant, which the ``ndr_count`` run of the extra bench catches (100% with
  the extra bench), but the release bars count the design's own bench only.
  The two survivors of the control draw change nothing that a test from the
  interface page can see (design review V1 and V2). The locked bench misses
  a purge that would clear the same way in the other sets of a shadow
  valid-bit group (design review P2). ``make purge-check`` runs a bench of
  its own for that case, which fails on a copy of the RTL with the fault and
  passes on the RTL. The sign-off command's mutant and coverage checks do
  not count it.
- The two-state gate-level runs of ``make gatesim`` use one random start.
  Sign-off's own gate-level runs use three and all ones.
- The IR drop is static, fed at the 13 M7 block pins of each rail.
- Power comes from runs with the forwarded clocks at 1,000 ps, while ``func``
  times them at 980 ps, so it leaves out the 2% that the faster clocks would
  add to their own domains.
- The directed runs of the three mends (``tests/bench/rrc_cases_tb.sv``) are
  an extra bench: the coverage and mutant checks count them, the bench
  check, the gate-level runs and the release bars do not.

ECO
===

Changes made to the routed block as an ECO after a hand-off, with their own
sign-off configuration and figures, are described in ECOs (the ECO page of
these documents), together with the ECO stage that every build passes
through and the spare groups that a metal-only change can use. Release 1.5
applies no ECO. The block carries 70 spare groups of eight cells, and all 560
cells are fixed, in place and on their ties in the final database (1.5
build, ``make targets``). ``make views`` and ``make views-check`` read the final
stage's database, so they serve a block changed by an ECO alike.
