=====================================
rrc: clocks, resets and constraints
=====================================

The block runs on four clocks that are asynchronous to each other. Each enters
on its own port, has its own reset, and reaches its registers through its own
tree. Signals pass between the clocks only in the two FIFOs, the register
bridge and the AHB status register. Each crossing is a two-flop synchronizer
(``rrc_sync``) or held data that one of them qualifies. The
constraints are ``constraints/func.sdc`` and ``constraints/shift.sdc``, which
both read ``constraints/common.sdc``. They are written in ps and fF, the units
of the ASAP7 libraries.

Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period, func (ps)
     - Period, shift (ps)
     - Reset
     - Registers
   * - ``core_clk``
     - east edge, middle
     - 1,000
     - 10,000
     - ``core_rst_n``
     - parsers, tracker, event unit, log, read side of both FIFOs, core side
       of the register bridge
   * - ``fclk_m2s``
     - west edge, M2S bus
     - 980
     - 10,000
     - ``m2s_rst_n``
     - M2S capture flops, write side of the M2S FIFO
   * - ``fclk_s2m``
     - west edge, S2M bus
     - 980
     - 10,000
     - ``s2m_rst_n``
     - S2M capture flops, write side of the S2M FIFO
   * - ``hclk``
     - north edge
     - 4,000
     - 10,000
     - ``hresetn``
     - AHB slave, request side of the register bridge

Every clock is created on its own port. Gated clocks are not declared, since
the timer follows the clock through each ICG cell. The clocks are not grouped,
so every path between two of them is either bounded by an exception (see
Crossings) or would be reported as an ordinary cross-clock path.

Uncertainty is 30 ps for setup and 8 ps for hold on every clock in both modes.
On-chip variation is modelled by derates of 0.95 early and 1.05 late on every
cell and net. The SRAM macros (``fakeram_256x64`` and ``fakeram7_64x256``) have
a typical timing view only, which is used at every corner, so their cells are
derated by 0.90 and 1.10 instead. Every input is driven by
``BUFx2_ASAP7_75t_L`` and every output drives 5 fF.

Modes
=====

.. list-table::
   :header-rows: 1

   * - Mode
     - Case analysis
     - Use
   * - ``func``
     - ``scan_en`` = 0
     - functional operation, the main mode
   * - ``shift``
     - ``scan_en`` = 1, ``core_rst_n`` = ``m2s_rst_n`` = ``s2m_rst_n`` =
       ``hresetn`` = 1
     - shifting the sixteen scan chains at 100 MHz

With ``scan_en`` low every scan flop takes its functional input and every
clock gate follows its enable. With ``scan_en`` high the clock gates are open
and the resets must be inactive, as the interface specification requires
while shifting. Capture cycles of a scan test are not timed as a mode of their
own. ``scan_en`` is held constant in both modes, so its path to the clock
gates is never timed. It must therefore change only while the clocks are
stopped or the resets are asserted, or a gate could pass a short pulse.

Port budgets
============

Port delays in ``func`` follow the interface budgets of the specification.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Counted from
     - Input min / max (ps)
     - Output min / max (ps)
   * - ``m2s_valid``, ``m2s_lane0`` .. ``m2s_lane3``, ``m2s_rst_n``
     - ``fclk_m2s``
     - clock pin
     - 150 / 450
     -
   * - ``s2m_valid``, ``s2m_lane0`` .. ``s2m_lane3``, ``s2m_rst_n``
     - ``fclk_s2m``
     - clock pin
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

The PHY launches each beat on the rising edge of the forwarded clock, so the
forwarded buses are timed against the edge at that clock's own pin, and their
capture flops see the whole insertion delay of the tree. The other ports are
timed against the mean arrival of their clock at its registers. The SDC takes
that reference from the sign-off command's ``at_mean_arrival``, which gives
the plain clock before the tree is built and a reference pin at the mean
after it. The flow therefore reads the SDC again once the tree is built.

In ``shift`` every port that is not held by case analysis is timed with 4,000
ps in and out against the mean arrival of its clock. The scan ports take the
clock of their chain: chains 0 and 1 ``fclk_m2s``, 2 and 3 ``fclk_s2m``, 4
``hclk``, and 5 to 15 ``core_clk``.

In ``func`` the scan ports carry nothing. ``scan_in`` reaches only the scan
inputs of the flops, which are deselected, and nothing outside reads
``scan_out``. Once the chains are stitched both are bounded to 1,000 ps as
asynchronous ports. Before stitching ``scan_in`` reads nothing and
``scan_out`` is tied low, so ``func.sdc`` sets these two bounds only when
``scan_in`` reaches an endpoint. The one file therefore serves the
synthesized, the placed and the routed netlist.

Clock trees
===========

Clock buffers and clock gates are SLVT. Each clock has at most two levels of
ICG cells: a unit gate that is the root driver of each branch, and
register-group gates (a FIFO entry, a write-buffer entry, a valid-bit group,
a pipeline stage) placed among their flops. Clock wires are estimated on M5.
SRAM clock pins hang on the register tree.

A register-group gate serves up to 64 bits of one enable, and the tree
builder puts buffers behind it where its flops need them. The tree above the
group gates switches on every edge while most of them are shut at full load,
so fewer and larger groups cost less than a gate for every eight bits, which
is all that the gate cell drives alone. For the same reason the group gates
are never the DC gate cells, whose clock pin is 6.4 fF against 2.4 fF
(record 014).

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion delay at SS
     - Skew
   * - ``core_clk``
     - at most 350 ps
     - at most 80 ps over all registers
   * - ``fclk_m2s``, ``fclk_s2m``
     - at most 350 ps
     - capture flops: at most 40 ps within a lane, 80 ps across a direction
   * - ``hclk``
     - at most 350 ps
     -

Each unit gate is placed by the clock-tree stage at the median of its sinks
and fixed there before the tree is built, so its branch is built outward from
the gate. The root tree then reaches only the unit gates and the flops that
run on every edge. With idle flits only and AHB quiet, these gates pass
edges:

.. list-table::
   :header-rows: 1

   * - Gate
     - Open in idle
   * - ``u_tracker.u_quiet_gate``
     - for READ_TIMEOUT x 256 cycles after lost M2S content, which every
       forwarded reset causes
   * - ``u_event_unit.u_counters.u_flit_gate``
     - on every edge that counts a flit (M2S_FLITS and S2M_FLITS count idle
       flits)
   * - every other unit gate, the capture lane gates and the leaf gates
     - never

The flops without a gate are the capture valid and framing flops, the FIFO
pointers, code and mark bits and synchronizers, the parsers' beat position
and stage codes, the timestamp, the register bridge's synchronizers and the
core reset flop.

The ``core_clk`` budget at SS is 150 ps from the pin to the unit gates, 100 ps
from the unit gates to the leaf gates and 100 ps from the leaf gates to the
flops. With LVT buffers and two gate levels the tree lands near 380 ps, over
the 350 ps target, which is why the clock cells are SLVT (about 2% of the
cells).

Sign-off also holds every register on a port path within 5% of the period of
its clock's mean arrival, which is 50 ps for ``core_clk``, 49 ps for the
forwarded clocks and 200 ps for ``hclk``. For a forwarded clock the mean is taken over all its registers, so
the capture flops and the FIFO entries of each forwarded clock are balanced
together, as one group of sinks.

Hold at the capture flops sets a bound on their insertion delay ``L``. The PHY
changes data no earlier than 150 ps after its edge at the pins. With the
derates, a hold time of up to 20 ps and the 8 ps uncertainty, a capture flop
whose input path from the pin has delay ``d`` holds when
150 + 0.95 ``d`` >= 1.05 ``L`` + 20 + 8, that is when ``L`` is at most
(122 + 0.95 ``d``) / 1.05, or 116 ps + 0.9 ``d``. Where the tree is longer
than 116 ps, hold is met by delay on the input path, not by a shorter tree at
the capture flops alone, which would break the balance above. In r6 the
forwarded clocks reach their registers later than 116 ps at SS, so capture
hold rests on the input paths. The integration notes give the pin drivers
under which it holds and its hold slack (section Clocks).

The enable of a capture lane gate comes from the pins through an OR of the
lane's slot bits and the forwarded reset, so the same PHY hold window bounds
the gate's insertion delay ``L``. With the gate's enable hold of up to 20 ps
and ``d`` the delay of the enable path, the same inequality and the same
bound hold.

Resets
======

Each reset is released synchronously to its own clock outside the block and
is timed as an input of its own domain, with the budgets above. Functional
flops take their domain's reset as a synchronous reset, and every clock-gate
enable includes the reset, so gated flops see it. A structure that spans two
domains takes the other domain's reset through a synchronizer and resets as a
unit.

.. list-table::
   :header-rows: 1

   * - Synchronizer
     - Reset
     - Into
     - Resets
   * - ``u_fifo_m2s.u_sync_core_reset``
     - ``core_rst_n``
     - ``fclk_m2s``
     - write side of the M2S FIFO
   * - ``u_fifo_s2m.u_sync_core_reset``
     - ``core_rst_n``
     - ``fclk_s2m``
     - write side of the S2M FIFO
   * - ``u_fifo_m2s.u_sync_write_reset``
     - ``m2s_rst_n``
     - ``core_clk``
     - read side of the M2S FIFO and the M2S parser
   * - ``u_fifo_s2m.u_sync_write_reset``
     - ``s2m_rst_n``
     - ``core_clk``
     - read side of the S2M FIFO and the S2M parser
   * - ``u_ahb_regs.u_sync_core_ready``
     - ``core_rst_n``
     - ``hclk``
     - STATUS.CORE_READY, which ends a waiting core access with ERROR

The raw reset reaches no register of another domain except through these
synchronizers. In ``shift`` all four resets are held high by case analysis.

Crossings
=========

Every crossing is bounded with ``set_max_delay -ignore_clock_latency``, which
measures from the launching register's clock pin to the first synchronizer
stage and leaves both trees out, and is excluded from hold with
``set_false_path -hold`` on the same paths. No bound exceeds 1,000 ps, the
specification's limit. The exceptions name the first stages by pattern on the
synchronizer instances (``u_sync_*``, stage ``stage1``), and the launching side
by its clock, its port or its registers. Instance names are kept from the RTL
through synthesis, scan insertion and placement.

.. list-table::
   :header-rows: 1

   * - Crossing
     - From
     - To
     - Scheme
     - Bound (ps)
   * - M2S write pointer (4 bits)
     - ``u_fifo_m2s.write_pointer`` (``fclk_m2s``)
     - ``u_fifo_m2s.u_sync_write_pointer`` (``core_clk``)
     - Gray code, synchronizer
     - 400
   * - M2S read pointer (4 bits)
     - ``u_fifo_m2s.read_pointer`` (``core_clk``)
     - ``u_fifo_m2s.u_sync_read_pointer`` (``fclk_m2s``)
     - Gray code, synchronizer
     - 400
   * - S2M write and read pointers
     - as M2S, in ``u_fifo_s2m``
     - as M2S
     - Gray code, synchronizer
     - 400
   * - FIFO entries (136 data bits, idle code, lost mark)
     - ``u_fifo_m2s.g_entry``, ``u_fifo_s2m.g_entry`` (forwarded clock)
     - parser input registers and their clock gate (``core_clk``)
     - qualified by the synchronized write pointer
     - 1,000
   * - Core reset
     - ``core_rst_n`` (``core_clk``)
     - ``u_sync_core_reset`` of both FIFOs, ``u_ahb_regs.u_sync_core_ready``
     - reset synchronizer
     - 1,000
   * - Forwarded resets
     - ``m2s_rst_n``, ``s2m_rst_n`` (forwarded clock)
     - ``u_sync_write_reset`` of their FIFO (``core_clk``)
     - reset synchronizer
     - 1,000
   * - Bridge request
     - ``u_reg_bridge.request`` (``hclk``)
     - ``u_reg_bridge.u_sync_request`` (``core_clk``)
     - synchronizer, four-phase handshake
     - 1,000
   * - Bridge acknowledge
     - ``u_reg_bridge.acknowledge`` (``core_clk``)
     - ``u_reg_bridge.u_sync_acknowledge`` (``hclk``)
     - synchronizer, four-phase handshake
     - 1,000
   * - Bridge request bundle (address, write flag, write data)
     - ``u_reg_bridge.request_*`` (``hclk``)
     - ``u_reg_bridge.access_*`` (``core_clk``)
     - qualified by the synchronized request
     - 1,000
   * - Bridge read data
     - ``u_reg_bridge.acknowledge_data`` (``core_clk``)
     - ``u_ahb_regs.hrdata`` (``hclk``)
     - qualified by the synchronized acknowledge
     - 1,000

A FIFO entry is written on the same edge that advances the write pointer. The
core side reads it two core edges after the first stage has taken the new
pointer at the earliest, so a bound of one core period on the entry leaves a
full period of margin. The bridge works alike. The request bundle is loaded on
the edge that raises the request and is taken after the synchronized request
rises, and the read data is loaded on the edge that raises the acknowledge and
is taken after the synchronized acknowledge rises. The reset bounds count from
the port, so they include the 450 ps input delay and leave 550 ps inside the
block.

Gray pointer skew
-----------------

The bits of a Gray pointer must reach the first synchronizer stage within 500
ps of each other, so that a sample never sees two increments in flight. The
pointer paths are bounded to 400 ps from the launching clock pin. Because
``-ignore_clock_latency`` leaves the launching tree out, the spread of the bit
arrivals is at most this bound plus the skew between the four pointer flops,
which the skew targets keep within 80 ps, 480 ps in all.

The skew is measured on the routed design, with extracted parasitics and one
corner at a time (slow, then fast). For each of the four pointers the arrival
of the launching edge at the D pin of every ``stage1`` flop of its
synchronizer is read with propagated clocks, that is the launch clock latency
plus the data path delay. The spread is the latest minus the earliest arrival
over the four bits, and each pointer's spread must be at most 500 ps.

Exceptions
==========

Every exception stands in the SDC with its reason in a comment right above it.
There are no clock groups, no multicycle paths, no disabled timing arcs and no
false path that removes a setup check between clocks.

.. list-table::
   :header-rows: 1

   * - Exception
     - Mode
     - Reason
   * - ``set_case_analysis 0`` on ``scan_en``
     - ``func``
     - the block shifts only with ``scan_en`` high
   * - ``set_case_analysis 1`` on ``scan_en``
     - ``shift``
     - the mode times only the shift through the chains
   * - ``set_case_analysis 1`` on the four resets
     - ``shift``
     - the resets must be high while the chains shift
   * - ``set_max_delay -ignore_clock_latency`` and ``set_false_path -hold`` on
       each crossing
     - both
     - the crossing is resolved by its synchronizer or qualified by one, so
       only its delay is bounded (see Crossings)
   * - ``set_max_delay -ignore_clock_latency 1000`` from ``scan_in`` and to
       ``scan_out``
     - ``func``, once the chains are stitched
     - the scan ports carry nothing in functional operation, so they are
       bounded as asynchronous ports instead of given a budget
