=========================
rrc: integration notes
=========================

``rrc`` is handed to chip integration as one hard ASAP7 block of 137.268 by
273.240 um, with signal pins on M4 and M5 at its edges and its supplies on the
M7 straps. It runs on four asynchronous clocks (``core_clk``, ``fclk_m2s`` and
``fclk_s2m`` at 1.0 GHz, ``hclk`` at 250 MHz) and has two modes, functional
(``func``) and scan shift (``shift``).

These notes describe release 1.1. Every figure in them comes from run r3,
the release run of 1.1, and from its ECO part, which built and checked the
database that 1.1 hands off. Run r3 is ``make signoff`` from a clean clone of
commit 523fd04 with an empty build folder, on 8 threads with the sign-off
command at ``-j 4``. It rebuilds release 1.0's routed database and signs it
off, then applies the ECO ``hreadyout_reset`` to a copy of that database,
signs the copy off with the ECO's own configuration under the release bars,
and runs every project script on the copy (``make targets``, ``make
views-check``, ``make exceptions``, ``make scan-shift``, ``make fourstate``,
``make fourstate-netlist``, ``make gatesim``, ``make idle-power`` and ``make
port-arcs``). The record of the run is 012, ECO hreadyout_reset and release
run r3 (1.1).

The ECO's sign-off ended SIGNOFF PASS under the release bars, with 29
checks passed and lock, antenna, rebuilt, levels and faults with nothing to
judge. Its worst
setup slack is +38.8 ps (``func``, SS) and its worst hold slack +14.5 ps (FF,
both modes). What sign-off and the project's checks left out is listed under
What was not checked.

Release 1.1
===========

Release 1.0 (commit d182ae0) drove ``hreadyout`` high in reset only from the
first rising edge of ``hclk`` with ``hresetn`` low. Release 1.1 makes the
port the ready register ORed with the inverse of ``hresetn``, so that it is
high from the fall of ``hresetn`` itself. The change is metal only and was
made on release 1.0's routed database. The spare NAND2 ``spare_2_11_nand``,
the spare nearest the ready register and the pin, takes the register's QN
and the buffered ``hresetn`` and drives the output buffer of ``hreadyout``.
No cell was added, removed, moved or resized, and five nets were routed
again (r3, ``changes.rpt`` of the ECO's route stage and sign-off's frozen
check):

.. list-table::
   :header-rows: 1

   * - Net
     - Change
   * - ``_004445_``
     - the ready register's QN, gains the NAND2's first input
   * - ``net6857``
     - ``hresetn`` after its input buffer, gains the NAND2's second input
   * - ``net7281``
     - the register value from the inverter, loses the output buffer
   * - ``hreadyout_in_reset``
     - new, from the NAND2 to the output buffer
   * - ``spare_2_11_low``
     - the spare group's tie net, loses the NAND2's inputs

The wiring of every other net is as released. Sign-off's frozen check found
no change to the ports, pins, pin order, outline, placement, base layers or
clock tree (r3), so the floorplan of the top and its clock balancing stay as
they were for 1.0. The Liberty models, the netlists, the SPEF and the GDS are
written again from the ECO's database and must be taken again.

For the integrator, 1.1 changes the following:

- ``hreadyout`` is no longer driven from a flop alone. Every other output
  still is. The port has a combinational, negative-unate arc from
  ``hresetn``, which the Liberty models of 1.1 carry and those of 1.0 do not.
- The arc is timed by the AHB budgets, 1,800 ps in and 1,800 ps out of the
  4,000 ps period. ``hresetn`` has no timing exception, and the chip must not
  give it one. At the top the arc continues through the interconnect's
  HREADY multiplexer into the ``hready`` input of every slave, and that path
  must be timed in ``hclk``.
- ``hresetn`` must come free of glitches from a flop of the chip's reset
  synchronizer. It must also reset the bus master and the interconnect, or
  be asserted synchronously to ``hclk``, and ``hclk`` must run while it is
  low. A low pulse that no ``hclk`` edge samples resets nothing but raises
  ``hreadyout`` for its length. Ports, registers and observed behaviour
  (section Outputs in reset) gives these rules and their reasons.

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
       reference registers resolved at SS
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
  (r3, ``make views-check``). These checks end at the first stage of a reset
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
(r3, ``rrc.lef``). Each clock sits in the middle of its bus.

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
467 signal pins with no check marker, with the block at (10.8, 10.8) um (r3,
``make views-check``). Record 010, hand-off views and their readback, shows
the router finding no access point when the origin is off that grid.

Clocks
======

Each unit of the block has a clock gate at the root of its branch. The
clock-tree stage places every unit gate at the median of its sinks and fixes
it before the tree is built, so the root tree reaches only the unit gates and
the flops that run on every edge. Of the 17,761 flops, 17,608 (99.1%) are
behind a clock gate (r3, ``make targets``). Each lane of the two capture paths
has a gate of its own, whose enable comes from the pins through an OR of the
lane's slot bits. The PHY's hold window therefore bounds the insertion delay
of that gate as it bounds the capture flops', to 116 ps plus 0.9 times the
delay of the enable path. At SS the clock pins of the lane gates are reached
at 67.4 to 90.0 ps on ``fclk_m2s`` and 73.8 to 94.9 ps on ``fclk_s2m``,
earliest early to latest late arrival (r3, ``make targets``). The tree, its
budgets and the bound are described in Clocks, resets and constraints
(section Clock trees). The ECO left the clock tree as released.

The insertion delay below runs from the clock pin to the clock pins of the
block's registers, without the SRAMs and the clock gates, with the extracted
parasitics and the block's derates, and with no driver at the clock pin (r3,
``make views-check``). The mean is taken over each register's midpoint between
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
     - 15,105
     - 250.5, 213.5, 289.6
     - 192.1, 165.4, 219.9
     - 161.5, 139.6, 187.2
   * - ``fclk_m2s``
     - 1,000 / 10,000
     - 1,273
     - 112.6, 101.7, 125.9
     - 87.5, 78.5, 97.2
     - 74.2, 65.6, 83.1
   * - ``fclk_s2m``
     - 1,000 / 10,000
     - 1,273
     - 109.3, 97.7, 124.2
     - 85.3, 74.7, 97.3
     - 72.4, 62.0, 83.1
   * - ``hclk``
     - 4,000 / 10,000
     - 110
     - 89.7, 76.9, 101.8
     - 68.5, 58.3, 78.3
     - 57.3, 48.1, 65.9

The project's own target check (``make targets``, r3) times the clocks with
the constraints' ``BUFx2_ASAP7_75t_L`` on every input, the clock pins
included. At SS its latest register midpoint is 277.9 ps for ``core_clk``,
127.5 ps for ``fclk_m2s``, 137.8 ps for ``fclk_s2m`` and 110.5 ps for
``hclk``. Against the driver-free means above, the driver moves the mean
register midpoint at SS by 10.9 ps on ``core_clk``, 17.7 ps on ``hclk`` and
11.9 and 23.2 ps on ``fclk_m2s`` and ``fclk_s2m``. Those pins carry 2.8 fF
(``fclk_m2s``), 6.1 fF (``fclk_s2m``), 2.6 fF (``core_clk``) and 4.4 fF
(``hclk``) in ``rrc_slow.lib``.

.. list-table:: Skew (r3, ``make targets``, SS)
   :header-rows: 1

   * - Figure
     - Limit
     - Measured
   * - ``core_clk`` skew over 15,105 registers
     - 80 ps
     - 36.1 ps
   * - capture skew within a lane, worst lane
     - 40 ps
     - 4.3 ps (M2S lane 3)
   * - capture skew across a direction
     - 80 ps
     - 4.3 ps (M2S), 5.7 ps (S2M)
   * - Gray pointer bit skew, worst pointer
     - 500 ps
     - 57.8 ps (``u_fifo_m2s.u_sync_read_pointer``)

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
``make port-arcs`` times it on the ECO's database with the block's own
constraints, in each mode at SS and FF. In ``shift`` ``hresetn`` is held high
by case analysis, so the arc is not timed there and ``hreadyout`` follows the
ready register. The last row gives every path to ``hreadyout`` in ``shift``.

.. list-table:: Worst slack to ``hreadyout`` (r3, ``make port-arcs``, ps)
   :header-rows: 1

   * - Mode, paths
     - Setup SS
     - Setup FF
     - Hold SS
     - Hold FF
   * - ``func``, from ``hresetn``
     - +224.3
     - +292.9
     - +69.6
     - +31.1
   * - ``shift``, from ``hresetn``
     - not timed
     - not timed
     - not timed
     - not timed
   * - ``shift``, every path (from the ready register)
     - +5,785.9
     - +5,876.2
     - +128.4
     - +61.4

In ``func`` the worst path to ``hreadyout`` at both corners is the one from
``hresetn``. At SS it runs from the pin through the input buffer
``input6857`` (37.6 ps), the NAND2 (39.8 ps) and the output buffer
``output7281`` (42.9 ps), 123.2 ps from pin to pin with the constraints'
driver on ``hresetn`` (r3, the port-arc setup report at SS).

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
on the reference register. A difference over 3 ps, a port without a LEF pin,
supplies off M7, a missing obstruction layer, a model whose voltage and
temperature are not its corner's, or corners whose clock-to-output does not
fall from SS to FF fails the check. It also routes the test chip above to
every LEF pin, reads the GDS (one top cell of the LEF's size, no cell without
layout but the SRAMs) and both netlists, and times the netlist view with the
SPEF and ``rrc_func.sdc`` views against the routed database with the block's
own constraints, worst setup and hold of each clock.

In r3 the model and the routed database agree within 0.39 ps on every figure
at every corner. The largest difference is on the late clock to output of the
event stream at FF (273.23 against 272.84 ps). The budget slack below takes
the port delays from their own reference (the clock pin for the forwarded
buses, the mean arrival above for the others).

.. list-table:: Worst budget slack by port group, Liberty models (r3, ps)
   :header-rows: 1

   * - Ports
     - Check
     - SS
     - TT
     - FF
   * - M2S bus and reset
     - input setup
     - 291.1
     - 371.0
     - 412.1
   * - M2S bus and reset
     - input hold
     - 92.1
     - 98.2
     - 99.2
   * - S2M bus and reset
     - input setup
     - 316.0
     - 387.3
     - 424.5
   * - S2M bus and reset
     - input hold
     - 95.0
     - 99.0
     - 100.2
   * - AHB-Lite inputs (``hresetn`` to ``hreadyout``)
     - input setup
     - 162.0
     - 219.0
     - 251.1
   * - AHB-Lite inputs
     - input hold
     - 43.4
     - 27.5
     - 16.3
   * - AHB-Lite outputs (``hresetn`` to ``hreadyout``)
     - output setup
     - 341.4
     - 356.1
     - 365.6
   * - AHB-Lite outputs (``hresetn`` to ``hreadyout``)
     - output hold
     - -2.3
     - -9.8
     - -15.3
   * - ``evt_ready``, ``core_rst_n``
     - input setup
     - 121.6
     - 241.4
     - 305.5
   * - ``evt_ready``, ``core_rst_n``
     - input hold
     - 105.1
     - 72.7
     - 50.4
   * - ``evt_valid``, ``evt_data``
     - output setup
     - 349.5
     - 419.6
     - 458.3
   * - ``evt_valid``, ``evt_data``
     - output hold
     - 75.4
     - 50.0
     - 33.8

In 1.1 the worst AHB input setup and the worst AHB output figures are those
of the path from ``hresetn`` to ``hreadyout``. The check moves a budget by
the mean insertion delay of ``hclk`` once, which holds for a path that starts
or ends at a register but not for this path, whose input and output delays
both count from the mean arrival and cancel. The three rows marked with the
arc are therefore not its slack against the budgets, and the negative output
hold figures are not a violation. The arc's slack against the budgets is the
``func`` row of ``make port-arcs`` above (setup +224.3 ps and hold +69.6 ps at
SS). Read from the pin, the model gives it 251.69 ps of setup and 87.41 ps
of hold slack at SS. The check reports only the worst path of each group, so
r3 gives no separate figure for the register paths of the AHB ports. The
readback was changed after r3 to give such a path rows of its own (record
012).

.. list-table:: Clock to output from the clock pin, late and early (r3, ps)
   :header-rows: 1

   * - Ports
     - SS
     - TT
     - FF
   * - AHB-Lite outputs, set by ``hresetn`` to ``hreadyout``
     - 1,918.31, 95.41
     - 1,882.45, 66.73
     - 1,861.63, 49.94
   * - ``evt_valid``, ``evt_data``
     - 470.99, 333.85
     - 342.55, 250.07
     - 273.23, 203.32

The AHB row holds the input delay of ``hresetn`` (1,800 ps late and 0 early,
counted from the ``hclk`` pin) and the arc's delay through the model.

The netlist, SPEF and SDC views give the routed database's worst setup and
hold of every clock exactly at SS (for example ``core_clk`` setup +32.28 ps
and hold +28.98 ps, r3). At TT the worst setup of ``core_clk``,
``fclk_m2s`` and ``fclk_s2m`` is 0.79 to 0.80 ps higher from the views than
on the routed database, and at FF 3.79 to 3.80 ps higher. The worst setup of
``hclk`` and every hold figure are equal at both corners. ``rrc_func.sdc``
carries the budgets' reference registers as resolved at SS, while at the
other corners the block's constraints pick the register nearest that
corner's mean, so the two sessions can differ there. The check allows 10 ps
at TT and FF against 3 ps at SS.

The check was seen to fail on a bad input in record 010, hand-off views and
their readback: a raised table in a copy of ``rrc_slow.lib`` and a copy of
the LEF with VDD off M7 each failed it. A change of the zero-load entry of a
table alone passed there, so the check covers arcs at the loads that the chip
uses, not every entry of a table. ``make port-arcs`` fails on release 1.0's
database, where ``func`` has no path from ``hresetn`` to ``hreadyout``
(record 012, ECO hreadyout_reset and release run r3 (1.1)).

Interfaces
==========

The interface specification (ports, registers and observed behaviour) defines
the protocols. In short:

- Forwarded buses. The PHY launches a 136-bit beat (four 34-bit lanes) with its
  valid on the rising edge of the forwarded clock. Four beats make a flit, and
  the block finds the flit boundary from the flit CRC. Each direction crosses
  into ``core_clk`` through an eight-entry FIFO, and the PHY keeps the valid
  high for at most 32 cycles in any 34.
- Event stream. ``evt_data`` carries a 64-bit event with ``evt_valid``, held
  until ``evt_ready`` is high at a rising edge of ``core_clk``. With the queue
  empty and ``evt_ready`` high, an event is on the port at most nine core
  cycles after its timestamp.
- AHB-Lite. A 32-bit slave on ``hclk``. ID, STATUS and SCRATCH answer without
  wait states. Registers from 0x100 up are in the core clock domain, answer
  after a few wait states, and get ERROR while the core is in reset.
  ``hreadyout`` is high while ``hresetn`` is low.

Scan
====

Sixteen chains shift from ``scan_in[i]`` to ``scan_out[i]`` on the rising edge
of their clock while ``scan_en`` is high, with the four resets held high. The
chains invert in places, because the kit's scan flops have an inverted output
only. The ECO left the order and length of every chain as they were. Chain
lengths are those of the final netlist (r3, ``make scan-shift``).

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
     - 1,374 each
   * - 15
     - ``core_clk``
     - 1,365

The 17,761 flops of the 16 chains shifted all-zero, a pattern and all-one in
the scan shift simulation of the final netlist (r3, ``make scan-shift``, 16 of
16 chains, 4,250 cycles at 100 MHz). In ``func`` ``scan_en`` must be low, and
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
     - The core leaves reset one ``core_clk`` cycle after ``core_rst_n`` is
       first sampled high, with timestamp 0 in that cycle, and ``evt_valid``
       stays low until the first event. Beats are dropped until three
       forwarded-clock cycles after the release. Core registers answer ERROR
       until STATUS.CORE_READY is 1, within three ``hclk`` cycles.
   * - ``m2s_rst_n``
     - the M2S capture path and FIFO write side. The M2S parser is reset within
       three core cycles and hunts for the flit boundary, and M2S content
       counts as lost.
     - The beat taken at the first ``fclk_m2s`` edge that samples the reset
       high is accepted.
   * - ``s2m_rst_n``
     - the same for S2M. Reads and writes whose responses were missed expire
       by the timeouts.
     - The beat taken at the first ``fclk_s2m`` edge that samples the reset
       high is accepted.
   * - ``hresetn``
     - ``hreadyout`` is high from the fall of ``hresetn``, after the arc's
       delay. The AHB slave, SCRATCH and the request side of the register
       bridge are reset at the first rising edge of ``hclk`` that samples
       ``hresetn`` low. Core registers and counters keep their values.
     - An access in the first ``hclk`` cycle after the release is accepted.

A beat that reaches the pins in the three forwarded-clock cycles after
``core_rst_n`` rises may be dropped, which costs at most the flit it belongs to.

Until the first ``hclk`` edge in reset, ``hresp`` and ``hrdata`` keep their
last values beside a high ``hreadyout``, and the port follows the ready
register again from the release. The rules of use for ``hresetn`` are those
under Release 1.1, and Ports, registers and observed behaviour (section
Outputs in reset) states them in full.

In r3 the four-state reset check found no control output unknown after reset
on the RTL and on the final netlist (``make fourstate``, ``make
fourstate-netlist``, 917 core cycles with known controls), and both now check
``hreadyout`` before the first ``hclk`` edge. The sign-off gate-level check
passed all 22 of its items, the 11 bench runs (the new ``hresetn`` run
included) on the synthesized and on the final netlist, each from three random
starts and from all ones. ``make gatesim`` passed all 22 of its runs, the 11
bench runs on the final netlist in the simulator, four-state and two-state.

Power
=====

Power is reported at TT with the typical parasitics, from gate-level activity
of the final netlist over 2 us of each bench run's steady state (r3, ``make
idle-power``). Full load is the sustained workload run (both directions at
full rate), idle is idle flits only with AHB quiet.

.. list-table::
   :header-rows: 1

   * - Group
     - Full load (mW)
     - Idle (mW)
   * - sequential cells
     - 4.330
     - 0.459
   * - combinational cells
     - 6.050
     - 0.528
   * - clock network
     - 6.070
     - 0.830
   * - standard cells
     - 16.400
     - 1.820
   * - SRAMs (Liberty, typical view, an estimate)
     - 19.400
     - 1.160
   * - standard-cell leakage, included above
     - 0.24
     - 0.27
   * - SRAM leakage (Liberty), included above
     - 1.16
     - 1.16

Idle standard-cell power is 11.1% of full load, within the requirements' 15%.
The clock gating that brings it there is described in record 009, clock
gating for idle power. Sign-off's own power check on the workload run gives
44.89 mW in all at TT (r3), with the specified 1.5 mW per SRAM added to the
SRAM views, of which 31.03 mW is in the SRAMs. Its method and window differ
from the table's, so its total is not the sum of the table.

IR drop
=======

Sign-off's static IR drop at the workload's power, with 1.5 mW per SRAM and
the supplies fed at the 13 M7 pins of each rail, is 0.73% on VDD and 0.69% on
VSS (r3). The drops of the block and the chip's grid add, and the
requirements' limit is 2% per rail, so 1.27% on VDD and 1.31% on VSS are left
for the chip's grid down to the block's M7 pins. The figure rests on the SRAM
estimate and is static only.

Timing exceptions
=================

Every exception of both modes is below, with its reason as written above it in
the constraints. The endpoints were counted on the ECO's database by ``make
exceptions`` (r3): for a path exception, the endpoints of the paths that it
covers, and for case analysis, the cell inputs that the port drives through its
buffers. Each ``set_max_delay -ignore_clock_latency`` of a crossing has a
``set_false_path -hold`` over the same paths. The path exceptions cover 752
endpoints in ``func`` and 710 in ``shift``, 1,462 in all, which equals the
count of sign-off's exceptions check (r3). The ECO added no exception, and
``hresetn`` has none in ``func``.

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
     - 19,710
     -
     - the block only shifts with ``scan_en`` high
   * - ``set_case_analysis 1``
     - ``scan_en``
     -
     -
     - 19,710
     - the mode times only the shift through the chains
   * - ``set_case_analysis 1``
     - ``core_rst_n``, ``m2s_rst_n``, ``s2m_rst_n``, ``hresetn``
     -
     -
     - 87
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
  cells' pins and extracted no devices (r3).
- Sign-off's DRC deck ran on 79 of the die's 392 windows and found no
  violation. It left 46,450 markers in 13 rules that stock blocks also break,
  which it does not judge (r3). The rest of the block was not checked by the
  deck.
- The SRAMs have typical views only. Every timing figure through an SRAM, the
  SRAM power and the IR drop are estimates.
- The kit has no antenna rules, so sign-off's antenna check had nothing to
  judge (r3).
- Sign-off's comparison of the final netlist with the patched RTL proves the
  next state of 17,308 of the 17,764 registers. The other 456 rest on 64
  random runs of 20,000 cycles, which found no difference (r3). Equivalence
  with the patched RTL synthesized again proves all 17,764. Both hold
  ``scan_en`` at 0 and leave ``scan_out`` out. Release 1.0's netlist was not
  compared with the patched RTL, so no run showed that the comparison sees
  the change.
- The timing models cover ``func`` only and were checked against the routed
  database, not by sign-off. Beyond the test chip of the readback, no
  chip-level design has read the views. Capture cycles of a scan test are
  timed in neither mode.
- In the readback the path from ``hresetn`` to ``hreadyout`` sets the worst
  AHB input setup and every AHB output figure, so r3 gives no separate
  budget slack or clock to output for the register paths of the AHB ports.
  The Liberty models carry those arcs, and sign-off timed them with the
  block's own constraints.
- No simulation with cell delays was run. The bench checks ``hreadyout``
  50 ps after every change of ``hresetn`` or ``hreadyout``, so a shorter
  glitch on the port would not be seen. A low pulse on ``hresetn`` that no
  ``hclk`` edge samples is outside the rules of use and was not simulated.
- In the netlist ``scan_out[i]`` follows the last flop of chain i, which may
  hold data without a reset, so it has no defined value in functional
  operation, and it is not checked there.
- Sign-off's mutants check of release 1.0's configuration catches 30 of the
  30 mutants of the all-module draw (bar 85%) and 18 of the 20 of the
  control draw (bar 70%), and proved one more of the all-module draw and two
  more of the control draw equivalent (r4). The counter mutant is caught by
  the ``ndr_count`` run of the extra bench, which the release bars leave
  out. The two survivors of the control draw change nothing that a test
  from the interface page can see (design review V1 and V2).
- The two-state gate-level runs of ``make gatesim`` use one random start.
  Sign-off's own gate-level runs use three and all ones.
- The IR drop is static, fed at the 13 M7 block pins of each rail.

ECO
===

Changes made to the routed block as an ECO after a hand-off, with their own
sign-off configuration and figures, are described in ECOs (the ECO page of
these documents), together with the ECO stage that every build passes
through and the spare groups that a metal-only change can use. The block
carries 70 spare groups of eight cells. All 560 cells are fixed and in place
in the final database of 1.1, and every one but ``spare_2_11_nand``, which
the ECO took, is on its tie (r3, ``make targets``). ``make views`` and ``make
views-check`` read the final stage's database, so they serve a block changed
by an ECO alike.
