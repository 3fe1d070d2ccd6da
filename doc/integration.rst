=========================
rrc: integration notes
=========================

``rrc`` is handed to chip integration as one hard ASAP7 block of 137.268 by
273.240 um, with signal pins on M4 and M5 at its edges and its supplies on the
M7 straps. It runs on four asynchronous clocks (``core_clk``, ``fclk_m2s`` and
``fclk_s2m`` at 1.0 GHz, ``hclk`` at 250 MHz) and has two modes, functional
(``func``) and scan shift (``shift``). The whole sign-off of the release
runs r1 and r2 ended SIGNOFF PASS, with 28 checks passed and six with
nothing to judge. What they and the project's own checks left out, and the
check that failed in r1 and passes in r2, are listed under What was not
checked.

Figures name the run that made them. Run r1 is the release run, ``make
signoff`` from a clean clone of commit 3bc884d with an empty build folder. It
builds the block to GDS and writes the views, runs the whole sign-off, and then
runs ``make targets``, ``make views-check``, ``make exceptions``, ``make
scan-shift`` and the four-state reset checks on the final database. It was
stopped during the gate-level bench runs (``make gatesim``), before ``make
idle-power``. The idle-power figures therefore come from ``make idle-power``
on a byte-identical copy of r1's final database at the same commit. Run f2
(commit 3e84bb7) is the block before the clock gating for idle power, and v1
the readback of its views. Both are quoted only for comparison and for checks
seen to fail on a bad input.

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
(r1, from ``rrc.lef``). Each clock sits in the middle of its bus.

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
a test chip of the block alone with a ring of 10.8 um, the router reached all
467 pins with an empty check report with the block at (10.8, 10.8) um (r1,
``make views-check``). With the block at (11.016, 11.340) um it found no
access point on any pin (v1).

Clocks
======

Each unit of the block has a clock gate at the root of its branch. The
clock-tree stage places every unit gate at the median of its sinks and fixes
it before the tree is built, so the root tree reaches only the unit gates and
the flops that run on every edge. Of the 17,761 flops, 17,608 (99.1%) are
behind a clock gate (r1, ``make targets``). Each lane of the two capture paths
has a gate of its own, whose enable comes from the pins through an OR of the
lane's slot bits. The PHY's hold window therefore bounds the insertion delay
of that gate as it bounds the capture flops', to 116 ps plus 0.9 times the
delay of the enable path. At SS the clock pins of the lane gates are reached
at 68.3 to 83.0 ps on ``fclk_m2s`` and 74.5 to 89.8 ps on ``fclk_s2m``,
earliest early to latest late arrival (r1, ``make targets``). The tree, its
budgets and the bound are described in Clocks, resets and constraints
(section Clock trees).

The insertion delay below runs from the clock pin to the clock pins of the
block's registers, without the SRAMs and the clock gates, with the extracted
parasitics and the block's derates, and with no driver at the clock pin (r1,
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
     - 232.5, 192.7, 270.6
     - 179.3, 152.9, 207.9
     - 151.6, 129.0, 176.8
   * - ``fclk_m2s``
     - 1,000 / 10,000
     - 1,273
     - 99.7, 88.3, 112.6
     - 77.7, 68.6, 87.2
     - 66.4, 57.4, 75.5
   * - ``fclk_s2m``
     - 1,000 / 10,000
     - 1,273
     - 107.5, 96.9, 119.3
     - 83.5, 75.4, 92.9
     - 70.7, 62.9, 78.7
   * - ``hclk``
     - 4,000 / 10,000
     - 110
     - 107.2, 86.5, 119.5
     - 82.8, 70.8, 92.4
     - 69.6, 62.2, 77.9

With the unit gates at the median of their sinks the ``core_clk`` tree is
longer than before the gating change. Its mean at SS was 205.7 ps in v1.

The project's own target check (``make targets``, r1) times the clocks with
the constraints' ``BUFx2_ASAP7_75t_L`` on every input, the clock pins
included. At SS its latest register midpoint is 261.0 ps for ``core_clk``,
126.1 ps for ``fclk_m2s``, 131.7 ps for ``fclk_s2m`` and 125.2 ps for
``hclk``. The driver moves the mean register midpoint at SS by 11.6 ps on
``core_clk``, 16.2 ps on ``hclk`` and 23.5 and 21.6 ps on ``fclk_m2s`` and
``fclk_s2m``, whose pins carry 6.2 and 5.7 fF against 2.8 fF on ``core_clk``
and 4.0 fF on ``hclk`` (``rrc_slow.lib``).

.. list-table:: Skew (r1, ``make targets``, SS)
   :header-rows: 1

   * - Figure
     - Limit
     - Measured
   * - ``core_clk`` skew over 15,105 registers
     - 80 ps
     - 38.6 ps
   * - capture skew within a lane, worst lane
     - 40 ps
     - 2.5 ps (S2M lane 3)
   * - capture skew across a direction
     - 80 ps
     - 5.9 ps (M2S), 2.6 ps (S2M)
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

In r1 the model and the routed database agree within 0.46 ps on every figure
at every corner. The largest difference is on the late clock to output of the
event stream at SS (507.56 against 507.10 ps). The budget slack below takes
the port delays from their own reference (the clock pin for the forwarded
buses, the mean arrival above for the others).

.. list-table:: Worst budget slack by port group, Liberty models (r1, ps)
   :header-rows: 1

   * - Ports
     - Check
     - SS
     - TT
     - FF
   * - M2S bus and reset
     - input setup
     - 337.1
     - 400.4
     - 433.3
   * - M2S bus and reset
     - input hold
     - 101.4
     - 105.4
     - 106.9
   * - S2M bus and reset
     - input setup
     - 334.7
     - 398.6
     - 432.5
   * - S2M bus and reset
     - input hold
     - 97.4
     - 101.4
     - 99.9
   * - AHB-Lite inputs
     - input setup
     - 1,476.1
     - 1,683.4
     - 1,795.2
   * - AHB-Lite inputs
     - input hold
     - 41.8
     - 28.2
     - 17.6
   * - AHB-Lite outputs
     - output setup
     - 1,995.9
     - 2,049.5
     - 2,080.4
   * - AHB-Lite outputs
     - output hold
     - 78.7
     - 52.5
     - 36.5
   * - ``evt_ready``, ``core_rst_n``
     - input setup
     - 191.7
     - 281.4
     - 329.3
   * - ``evt_ready``, ``core_rst_n``
     - input hold
     - 64.0
     - 46.9
     - 33.7
   * - ``evt_valid``, ``evt_data``
     - output setup
     - 294.9
     - 381.3
     - 431.5
   * - ``evt_valid``, ``evt_data``
     - output hold
     - 79.8
     - 51.6
     - 34.8

.. list-table:: Clock to output from the clock pin, late and early (r1, ps)
   :header-rows: 1

   * - Ports
     - SS
     - TT
     - FF
   * - ``hreadyout``, ``hrdata``, ``hresp``
     - 281.3, 193.8
     - 203.3, 143.3
     - 159.2, 114.1
   * - ``evt_valid``, ``evt_data``
     - 507.6, 320.3
     - 368.0, 239.0
     - 290.1, 194.4

The netlist, SPEF and SDC views give the routed database's worst setup and
hold of every clock exactly at SS (for example ``core_clk`` setup +40.31 ps
and hold +33.32 ps, r1). At TT the worst setup of every clock is 2.5 ps
higher from the views than on the routed database, and at FF 0.4 ps lower.
Hold is equal at both corners but for ``hclk`` (+0.13 ps at TT, -0.40 ps at
FF). ``rrc_func.sdc`` carries the budgets' reference registers as resolved at
SS, and at the other corners the constraints pick the register nearest that
corner's mean. With ``rrc_func.sdc`` read on the routed database as well, the
TT figures were equal (v1). A chip that times the block flat at TT or FF with
this SDC therefore sees the mean-referenced port budgets up to 2.5 ps off
(r1), and the check allows 10 ps there against 3 ps at SS.

The check was seen to fail on a bad input in v1: with the late rising table of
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
only. Chain lengths are those of the routed netlist (r1, the placement stage's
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
pseudo-random pattern in the scan shift simulation of the final netlist (r1,
``make scan-shift``, 16 of 16 chains, 4,250 cycles at 100 MHz). In ``func``
``scan_en`` must be low, and ``scan_in`` and ``scan_out`` carry nothing.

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
of the final netlist over 2 us of each bench run's steady state (r1, ``make
idle-power``). Full load is the sustained workload run (both directions at
full rate), idle is idle flits only with AHB quiet.

.. list-table::
   :header-rows: 1

   * - Group
     - Full load (mW)
     - Idle (mW)
   * - sequential cells
     - 4.400
     - 0.465
   * - combinational cells
     - 5.920
     - 0.523
   * - clock network
     - 5.980
     - 0.793
   * - standard cells
     - 16.300
     - 1.780
   * - SRAMs (Liberty, typical view, an estimate)
     - 19.400
     - 1.160
   * - standard-cell leakage, included above
     - 0.240
     - 0.268
   * - SRAM leakage (Liberty), included above
     - 1.160
     - 1.160

Idle standard-cell power is 10.9% of full load, within the requirements' 15%.
Before the clock gating for idle power it was 18.4% (3.03 of 16.50 mW, f2),
with 1.50 mW in the clock network. Sign-off's own power check on the workload
run gives 44.75 mW in all at TT (r1), with the requirements' 1.5 mW per SRAM
added to the SRAM views. Its method and window differ from the table's, so its
total is not the sum of the table.

IR drop
=======

Sign-off's static IR drop at the workload's power, with 1.5 mW per SRAM and
the supplies fed at the 13 M7 pins of each rail, is 0.52% on VDD and 0.50% on
VSS (r1). The drops of the block and the chip's grid add, and the
requirements' limit is 2% per rail, so 1.48% on VDD and 1.50% on VSS are left
for the chip's grid down to the block's M7 pins. The figure rests on the SRAM
estimate and is static only.

Timing exceptions
=================

Every exception of both modes is below, with its reason as written above it in
the constraints. The endpoints were counted on the routed database by ``make
exceptions`` (r1): for a path exception, the endpoints of the paths that it
covers, and for case analysis, the cell inputs that the port drives through its
buffers. Each ``set_max_delay -ignore_clock_latency`` of a crossing has a
``set_false_path -hold`` over the same paths. The path exceptions cover 752
endpoints in ``func`` and 710 in ``shift``, 1,462 in all, which equals the
count of sign-off's exceptions check (r1).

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
     - 19,711
     -
     - the block only shifts with ``scan_en`` high
   * - ``set_case_analysis 1``
     - ``scan_en``
     -
     -
     - 19,711
     - the mode times only the shift through the chains
   * - ``set_case_analysis 1``
     - ``core_rst_n``, ``m2s_rst_n``, ``s2m_rst_n``, ``hresetn``
     -
     -
     - 77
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

- Sign-off ran with its ordinary bars (``--record``), not with its release
  option.
- The kit has no LVS deck. Sign-off traced the GDS's metal and vias to the
  cells' pins and extracted no devices (r1).
- Sign-off's DRC deck ran on 79 of the die's 392 windows and found no
  violation. It left 46,478 markers in 13 rules that stock blocks also break,
  which it does not judge (r1). The rest of the block was not checked by the
  deck.
- The SRAMs have typical views only. Every timing figure through an SRAM, the
  SRAM power and the IR drop are estimates.
- The kit has no antenna rules, so sign-off's antenna check had nothing to
  judge (r1).
- Sign-off's comparison of the final netlist with the RTL proves the next
  state of 17,313 of the 17,764 registers. The other 451 rest on 64 random
  runs of 20,000 cycles, which found no difference (r1). Equivalence and this
  comparison hold ``scan_en`` at 0 and leave ``scan_out`` out.
- The timing models cover ``func`` only and were checked against the routed
  database, not by sign-off. Beyond the test chip of the readback, no
  chip-level design has read the views. Capture cycles of a scan test are
  timed in neither mode.
- ``hreadyout`` is high in reset only from the first rising edge of ``hclk``
  with ``hresetn`` low. Before that edge it is unknown after power-up, and it
  stays low for up to one ``hclk`` cycle when ``hresetn`` falls in a wait
  state, although AHB-Lite asks for it high during all of reset. ``hclk``
  must therefore run while ``hresetn`` is low.
- In the netlist ``scan_out[i]`` follows the last flop of chain i, which may
  hold data without a reset, so it has no defined value in functional
  operation, and it is not checked there.
- In r1 every four-state bench run of the final netlist that ended
  (``make gatesim``) failed with the event port unknown. The capture lane
  gates had no reset term, so in a four-state simulation the capture flops
  kept their own enables unknown from power-up. Commit d182ae0 gives the lane
  gates the forwarded reset as an enable term, and in r2 all 20 gate-level
  runs pass, four-state and two-state. The other figures of these notes come
  from r1. r2 differs from it only by that term, which moved synthesis: its
  sign-off reads setup +38.8 ps and hold +14.5 ps at FF (r1: +46.5 and
  +13.8 ps), idle power 11.1%, and core_clk insertion 277.9 ps at SS. The
  README gives r2's figures.
- Idle power and the mutant draws, the two items open before the release,
  now pass. Idle standard-cell power is 10.9% of full load in r1 and 11.1%
  in r2 (bar 15%).
  Sign-off's mutants check catches 29 of the 30 mutants of the all-module
  draw (bar 85%) and 15 of the 20 of the control draw (bar 70%), and proved
  one more of each draw equivalent (r1). The six survivors are listed in its
  report.

ECO
===

Changes made to the routed block as an ECO after this hand-off, with their
own sign-off configuration and figures, are described in ECOs (the ECO page
of these documents), together with the ECO stage that every build passes
through and the spare groups that a metal-only change can use. The block
carries 70 spare groups of eight cells, and all 560 cells are fixed, tied and
in place in the final database (r1, ``make targets``). ``make views`` and
``make views-check`` read the final stage's database, so they serve a block
changed by an ECO alike.
