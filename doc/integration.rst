=========================
rrc: integration notes
=========================

``rrc`` is handed to chip integration as one hard ASAP7 block of 137.268 by
273.240 um, with signal pins on M4 and M5 at its edges and its supplies on the
M7 straps. It runs on four asynchronous clocks (``core_clk``, ``fclk_m2s`` and
``fclk_s2m`` at 1.0 GHz, ``hclk`` at 250 MHz) and has two modes, functional
(``func``) and scan shift (``shift``). The design is not signed off: the open
items are listed under What was not checked.

Figures name the run that made them. Run f2 is the routed block of commit
3e84bb7 and so4 the whole sign-off run on it (both in the table of runs). Run
v1 is ``make views``, ``make views-check``, ``make exceptions``,
``make targets`` and ``make idle-power`` on a build of commit 0d3f32f, whose
flow inputs differ from f2's only in the make include, and which reproduces
f2's figures (setup +43.7 ps in the flow's own report, idle 3.03 of 16.50 mW).
The release run will refresh the f2, so4 and v1 figures.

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

- The model's delay arcs (clock to output) are written without the on-chip
  variation derates, and its setup and hold checks with them. The chip applies
  its own derates of 0.95 early and 1.05 late on cell delays, as the block's
  constraints do, and then times the model as the block times itself (see
  Readback).
- The model leaves out exceptions that name internal pins. ``core_rst_n``
  therefore carries setup and hold checks against ``fclk_m2s``, ``fclk_s2m``
  and ``hclk``, and ``m2s_rst_n`` and ``s2m_rst_n`` against ``core_clk``.
  These checks end at the first stage of a reset synchronizer, and the chip
  must cut them (``set_false_path`` from the reset port to the other clock).
  Each reset is timed against its own clock only.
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
(v1, from ``rrc.lef``). Each clock sits in the middle of its bus.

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
     - ``fclk_m2s``, ``m2s_*`` (north half); ``fclk_s2m``, ``s2m_*`` (south
       half)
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

   * - Clock pin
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

VDD and VSS are 13 vertical M7 straps each, 0.544 um wide, from y = 1.071 to
272.169 um, on a 10.8 um pitch. The abstract obstructs M1 to M7 over the whole
block, so the chip routes over it on M8 and M9 only and joins the supplies from
M8.

The block's origin must lie on the 0.048 um grid of the kit's M4 and M5
tracks, so that every pin sits on a track. ``place_macro`` snaps it there. In
a test chip of the block alone with a ring of 10.8 um (v1), the router reached
all 467 pins with an empty check report with the block at (10.8,
10.8) um, and found no access point on any pin with the block at (11.016,
11.340) um.

Clocks
======

The insertion delay below runs from the clock pin to the clock pins of the
block's registers, without the SRAMs and the clock gates, with the extracted
parasitics and the block's derates, and with no driver at the clock pin (v1,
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
     - 205.7, 172.5, 242.5
     - 158.8, 134.8, 184.1
     - 134.4, 114.1, 156.1
   * - ``fclk_m2s``
     - 1,000 / 10,000
     - 1,273
     - 97.0, 86.2, 108.3
     - 75.6, 67.2, 84.6
     - 64.2, 56.9, 72.2
   * - ``fclk_s2m``
     - 1,000 / 10,000
     - 1,273
     - 107.1, 94.9, 119.4
     - 83.5, 73.1, 93.2
     - 70.8, 61.2, 79.1
   * - ``hclk``
     - 4,000 / 10,000
     - 110
     - 110.5, 96.6, 120.6
     - 85.9, 77.0, 93.8
     - 72.6, 66.2, 79.2

The project's own target check (``make targets``, f2 and v1) times the clocks
with the constraints' ``BUFx2_ASAP7_75t_L`` on every input, the clock pins
included. Its figures are therefore later than those above: at SS the latest
register midpoint is 237.4 ps for ``core_clk``, 124.8 ps for ``fclk_m2s``,
137.9 ps for ``fclk_s2m`` and 124.7 ps for ``hclk``. The driver adds about
7 ps on ``core_clk`` and 25 to 28 ps on the forwarded clocks, whose pins
carry 6.8 fF against 3.3 fF.

.. list-table:: Skew (f2, v1, SS)
   :header-rows: 1

   * - Figure
     - Limit
     - Measured
   * - ``core_clk`` skew over 15,105 registers
     - 80 ps
     - 36.2 ps
   * - capture skew within a lane, worst lane
     - 40 ps
     - 3.9 ps (M2S lane 0)
   * - capture skew across a direction
     - 80 ps
     - 4.0 ps (M2S), 3.4 ps (S2M)
   * - Gray pointer bit skew, worst pointer
     - 500 ps
     - 61.0 ps (``u_fifo_m2s.u_sync_read_pointer``)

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

In v1 the model and the routed database agree within 0.40 ps on every figure
at every corner. The largest difference is on the late clock to output of the
event stream at FF (254.68 against 254.28 ps). The budget slack below takes
the port delays
from their own reference (the clock pin for the forwarded buses, the mean
arrival above for the others).

.. list-table:: Worst budget slack by port group, Liberty models (v1, ps)
   :header-rows: 1

   * - Ports
     - Check
     - SS
     - TT
     - FF
   * - M2S bus and reset
     - input setup
     - 372.4
     - 427.0
     - 454.5
   * - M2S bus and reset
     - input hold
     - 105.7
     - 108.7
     - 107.8
   * - S2M bus and reset
     - input setup
     - 369.0
     - 425.8
     - 455.2
   * - S2M bus and reset
     - input hold
     - 103.5
     - 104.0
     - 103.6
   * - AHB-Lite inputs
     - input setup
     - 1,432.7
     - 1,648.0
     - 1,769.1
   * - AHB-Lite inputs
     - input hold
     - 50.4
     - 32.9
     - 20.8
   * - AHB-Lite outputs
     - output setup
     - 2,011.1
     - 2,061.3
     - 2,090.0
   * - AHB-Lite outputs
     - output hold
     - 76.8
     - 50.9
     - 35.2
   * - ``evt_ready``, ``core_rst_n``
     - input setup
     - 200.1
     - 289.3
     - 334.2
   * - ``evt_ready``, ``core_rst_n``
     - input hold
     - 74.4
     - 52.8
     - 36.2
   * - ``evt_valid``, ``evt_data``
     - output setup
     - 338.6
     - 409.6
     - 449.7
   * - ``evt_valid``, ``evt_data``
     - output hold
     - 75.9
     - 49.5
     - 33.1

.. list-table:: Clock to output from the clock pin, late and early (v1, ps)
   :header-rows: 1

   * - Ports
     - SS
     - TT
     - FF
   * - ``hreadyout``, ``hrdata``, ``hresp``
     - 269.4, 195.4
     - 194.6, 144.8
     - 152.6, 115.8
   * - ``evt_valid``, ``evt_data``
     - 437.1, 289.5
     - 319.3, 216.3
     - 254.7, 175.5

The netlist, SPEF and SDC views give the routed database's worst setup and
hold of every clock exactly at SS (for example ``core_clk`` setup +43.67 ps
and hold +32.04 ps, v1). At TT and FF the worst setup of every clock differs
by the same amount (+5.05 ps at TT, -5.30 ps at FF), and hold not at all.
``rrc_func.sdc`` carries the budgets' reference registers as resolved at SS,
and at the other corners the constraints pick the register nearest that
corner's mean. With ``rrc_func.sdc`` read on the routed database as well, the
TT figures are equal. A chip that times the block flat at TT or FF with this
SDC therefore sees the mean-referenced port budgets about 5 ps off, and the
check allows 10 ps there against 3 ps at SS.

The check was seen to fail on a bad input: with the late rising table of
``evt_valid`` in a copy of ``rrc_slow.lib`` raised by 50 ps, it read 489.58
against 436.76 ps and ended with ``views-check: FAILED, 1 problems``. A change
of the first table entry alone (zero load) moved the arc at 5 fF by 2.3 ps and
passed, so the check covers arcs as the chip uses them, not every entry of a
table. A copy of the LEF with VDD moved to M6 failed it too
(``lef: VDD is not a POWER pin on M7 alone``).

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

Scan
====

Sixteen chains shift from ``scan_in[i]`` to ``scan_out[i]`` on the rising edge
of their clock while ``scan_en`` is high, with the four resets held high. The
chains invert in places, because the kit's scan flops have an inverted output
only. Chain lengths are those of the routed netlist (v1, the placement stage's
chain report).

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

The 17,761 flops of the 16 chains shifted all-zero, all-one and a
pseudo-random pattern in the scan shift simulation of the final netlist (f2,
``make scan-shift``). In ``func`` ``scan_en`` must be low, and ``scan_in`` and
``scan_out`` carry nothing.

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
     - the AHB slave, SCRATCH and the request side of the register bridge.
       Core registers and counters keep their values.
     - An access in the first ``hclk`` cycle after the release is accepted.

A beat that reaches the pins in the three forwarded-clock cycles after
``core_rst_n`` rises may be dropped, which costs at most the flit it belongs to.

Power
=====

Power is reported at TT with the typical parasitics, from gate-level activity
of the final netlist over 2 us of each bench run's steady state (f2 and v1,
``make idle-power``; the two runs gave the same figures). Full load is the
sustained workload run (both directions at full rate), idle is idle flits
only with AHB quiet.

.. list-table::
   :header-rows: 1

   * - Group
     - Full load (mW)
     - Idle (mW)
   * - sequential cells
     - 4.34
     - 0.82
   * - combinational cells
     - 5.99
     - 0.71
   * - clock network
     - 6.21
     - 1.50
   * - standard cells
     - 16.50
     - 3.03
   * - SRAMs (Liberty, typical view, an estimate)
     - 19.40
     - 1.16
   * - standard-cell leakage, included above
     - 0.24
     - 0.27
   * - SRAM leakage (Liberty), included above
     - 1.16
     - 1.16

Idle standard-cell power is 18.4% of full load, against the requirements'
15%, which is an open item. Of the 17,761 flops, 17,352 (97.7%) are behind
clock gates (f2, v1, ``make targets``). Sign-off's own power check on the
workload run gives 45.13 mW in all at TT (so4), with the requirements' 1.5 mW
per SRAM added to the SRAM views. Its method and window differ from the
table's, so its total is not the sum of the table.

IR drop
=======

Sign-off's static IR drop, with 1.5 mW per SRAM and the supplies fed at the 13
M7 pins of each rail, is 0.78% on VDD and 0.80% on VSS (so4). The drops of the
block and the chip's grid add, and the requirements' limit is 2% per rail, so
1.22% on VDD and 1.20% on VSS are left for the chip's grid down to the block's
M7 pins. The figure rests on the SRAM estimate and is static only.

Timing exceptions
=================

Every exception of both modes is below, with its reason as written above it in
the constraints. The endpoints were counted on the routed database by ``make
exceptions`` (v1): for a path exception, the endpoints of the paths that it
covers, and for case analysis, the cell inputs that the port drives through its
buffers. Each ``set_max_delay -ignore_clock_latency`` of a crossing has a
``set_false_path -hold`` over the same paths. The path exceptions cover 752
endpoints in ``func`` and 710 in ``shift``, 1,462 in all, which equals the
count of sign-off's exceptions check (so4).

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
     - 19,699
     -
     - the block only shifts with ``scan_en`` high
   * - ``set_case_analysis 1``
     - ``scan_en``
     -
     -
     - 19,699
     - the mode times only the shift through the chains
   * - ``set_case_analysis 1``
     - ``core_rst_n``, ``m2s_rst_n``, ``s2m_rst_n``, ``hresetn``
     -
     -
     - 89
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
  cells' pins and extracted no devices (so4).
- Sign-off's DRC deck ran on 79 of its 392 windows and left 45,268 markers in
  14 rules that stock blocks also break (so4). The rest of the block was not
  checked by the deck.
- The SRAMs have typical views only. Every timing figure through an SRAM, the
  SRAM power and the IR drop are estimates.
- The kit has no antenna rules, so sign-off's antenna check had nothing to
  judge.
- The timing models cover ``func`` only and were checked against the routed
  database, not by sign-off. Beyond the test chip of the readback, no
  chip-level design has read the views. Capture cycles of a scan test are
  timed in neither mode.
- Two items stay open: the all-module mutant draw of sign-off caught 24 of 30
  (bar 85%, so4), and idle power is 18.4% of full load (bar 15%, f2 and v1).

ECO
===

Changes made to the routed block as an ECO after this hand-off, with their
own sign-off configuration and figures, are described in ECOs (the ECO page
of these documents), together with the ECO stage that every build passes
through and the spare groups that a metal-only change can use. ``make views`` and ``make views-check`` read the final stage's
database, so they serve a block changed by an ECO alike.
