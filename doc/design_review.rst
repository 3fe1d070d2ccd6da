=============
Design review
=============

The plan was reviewed before design work from the requirements and the plan
alone, in three passes that each looked for one kind of failure: ordinary
operation, limits and mode changes, and budgets. A second reading of the plan
against the requirements added six cases (S1 to S6). Each finding below names
the fix that the specification took and the test or run that covers it. Bench
runs are named by their ``+test`` plusarg, and the message and pipeline models
are the Murphi models run by ``make model``.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - MemRd R(L), then MemWr W(L). The device serves R with the old data,
       NDR W overtakes DRS R, W drains, and the correct old data is flagged.
     - serious
     - The allowed values are fixed at the MemRd insert. A drained entry keeps
       the signature it displaced, and the check accepts it for reads
       inserted before the drain.
     - races, message model
   * - R2
     - A racing read of a line that the shadow table does not hold returns old
       memory data and is always flagged.
     - serious
     - With no shadow entry at the DRS header, or a new shadow entry since the
       insert, the old value is unknown and an unmatched DRS is counted as
       unchecked without an event.
     - races, message model
   * - R3
     - W1(L) completed, W2(L) in flight, then a read. One rule accepts the
       stale value before W1, the other rejects W2.
     - serious
     - Writes to a line complete and drain in MemWr order. A read may match the
       newest write drained before it, or any younger write.
     - races, message model
   * - R4
     - Idle flits clock about 1,100 flops a cycle against 1,800 at full load,
       so idle power is near two thirds of full load.
     - serious
     - Idle beats pass the FIFO as a two-bit code with the entry's data flops
       unclocked, and an all-idle flit passes the parser without clocking the
       CRC or beat registers.
     - idle, idle-power script
   * - R5
     - An insert and a lookup of one set at the same SRAM edge: the compare
       sees neither the SRAM word nor the queue entry, and reports an orphan.
     - serious
     - No insert is written in a cycle in which a lookup reads. The lookup
       compares its tag against the insert queue in its address cycle.
     - pipeline model, races
   * - R6
     - A full set blocks the insert queue and the table fills under the planned
       workload.
     - serious
     - A full-set insert is dropped at once and raises UNTRACKED_READ, queue
       entries leave out of order, the set index is ``tag[7:0] xor tag[15:8]``,
       slot k prefers way k, and the workload balances reads with returns.
     - saturation, workload
   * - R7
     - A reset of one domain is not seen by the others: stale FIFO entries
       after a core reset, a partial flit after a forwarded-clock reset, an
       AHB read waiting through a core reset.
     - serious
     - Each two-domain structure takes the other side's reset through a
       synchronizer and resets as a unit. Core registers answer ERROR during
       core reset.
     - resets
   * - R8
     - The FIFO had no rate margin, and a faster forwarded clock loses a beat
       within 40 us.
     - serious
     - Valid is high at most 32 cycles in 34 while the forwarded clock is faster
       than the core clock, which it may be by up to 2%. A dropped beat is
       marked, counted and raises BEATS_LOST.
     - offset, errors
   * - R9
     - A synchronous reset does not reach flops behind a closed clock gate.
     - serious
     - Every clock-gate enable includes the reset.
     - four-state reset simulation
   * - R10
     - A reset released through an internal synchronizer drops the first
       transfer.
     - serious
     - Resets are released synchronously outside the block and timed as
       inputs. The first beat after a forwarded-clock reset and the first AHB
       access after ``hresetn`` are accepted. See S6 for the core reset.
     - resets
   * - R11
     - The core clock's insertion delay exceeds 350 ps with LVT buffers and
       two gate levels.
     - serious
     - SLVT clock buffers and gates, unit gates as branch roots, a budget of
       150, 100 and 100 ps by stage.
     - clock insertion and skew script
   * - R12
     - Latency measured at the pins can hide a miss of the nine-cycle bound.
     - minor
     - Each event carries the timestamp of its flit's last beat leaving the
       FIFO, and the bench checks the bound at the port.
     - every bench run
   * - R13
     - The capture hold bound was about 17 ps optimistic.
     - minor
     - The clock at the capture flops must arrive within 125 ps plus 0.9 times
       the input path delay at SS.
     - hold at the capture flops, SS and FF
   * - R14
     - The outline was sized before the scan swap.
     - minor
     - The outline is fixed from the area with scan flops.
     - floorplan check (utilization)
   * - R15
     - A shadow sweep after reset starves the write buffer.
     - minor
     - Shadow valid bits are flops, with no sweep.
     - resets (traffic right after core reset)
   * - R16
     - The workload figure had no end point.
     - minor
     - The workload ends with a planted mismatch, whose event closes the
       window.
     - workload
   * - S1
     - Drained entries kept for a whole read lifetime fill the write buffer in
       normal traffic with many outstanding reads.
     - serious
     - A write that finds the buffer full frees the entry that drained first.
       Reads that could have needed a freed signature are found through the
       drain stamps and the loss record and are counted as unchecked when
       nothing matches.
     - saturation, message model
   * - S2
     - Nothing marks beat 0, so a reset ending in mid-flit misframes the
       stream for good.
     - serious
     - Framing is found from the CRC: a direction hunts after reset and after
       a lost beat, slipping one beat per failing group, and returns to
       hunting after four failures in a row.
     - resets, errors
   * - S3
     - An untracked write leaves a stale shadow signature, and correct reads
       are flagged.
     - serious
     - An untracked or expired write removes its line's shadow entry, and lost
       M2S content removes all shadow entries, with a loss recorded.
     - saturation, errors
   * - S4
     - Missed responses leave reads and writes in the tables for good, and a
       reused tag matches twice.
     - serious
     - Reads and writes expire after programmable times. A lookup that matches
       two entries removes both and counts an unchecked duplicate.
     - resets, races
   * - S5
     - The insert queue overflows when the free ways are all in one SRAM.
     - serious
     - An insert that finds the queue full is dropped like one that finds its
       set full.
     - saturation, pipeline model
   * - S6
     - The first transfer after a core reset cannot be accepted across the
       reset synchronizer.
     - minor
     - For ports in another domain, the end of reset is the synchronized
       release: beats in the first three forwarded-clock cycles may be
       dropped, and core registers answer ERROR until STATUS.CORE_READY.
     - resets

Clock gating for idle power
===========================

The idle-power ratio missed its target at 18.4% (run 008), so the clock
gating was changed after the RTL freeze. The proposed change was reviewed
from the requirements, the specification and the change alone before its
RTL was written, working cases on paper. It gives the tracker's quiet count,
the two flit counters and each capture lane's slot bits gates of their own,
qualifies the FIFO read multiplexer with the entry code, and has the
clock-tree stage place the unit gates. No fault in function at the ports
was found. Run 009 measures the result.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Unit gates placed at the corner of their sinks' box nearest the clock
       pin. A unit whose sinks straddle the pin's height gets about 150 um
       more clock wire on its longest branch.
     - medium
     - Tried at the point of the box nearest the pin (core_clk setup
       +12.8 ps after the tree, 306 ps insertion). The gates are placed at
       the median of their sinks instead (+58.7 ps, against +45.3 ps with the
       gates where the placer left them).
     - run 009, ``make targets``
   * - C2
     - The flow's core_clk skew report stood at 79.1 ps rise and 81.3 ps
       fall with the gate clock pins counted, and new small branches need
       delay to match.
     - medium
     - Skew over all registers is measured at both corners, and the change
       is kept only if it stays within 80 ps. Padding buffers are counted in
       the measured idle power, not estimated.
     - ``make targets``, ``make idle-power``
   * - C3
     - A new enable held high changes nothing at the ports, so no bench run
       catches it.
     - medium
     - Sign-off's mutant check proves such mutants equivalent and replaces
       them. The idle-power check catches an enable held high as a rise in
       idle power. Bench assertions on the gate outputs were not added,
       because the same bench runs on the netlists, which have no internal
       names.
     - mutants, ``make idle-power``
   * - C4
     - A reset term in the lane-gate enable is redundant, since the capture
       flops have no reset. It would be an equivalent mutant and a new timed
       path from the forwarded resets.
     - low
     - The term was left out at first. The four-state gate-level workload
       run of r1 then kept the capture flops unknown after power-up, because
       an unknown flop keeps its own gate's enable unknown. The term is back,
       as the rule that a reset opens every gate asks, and the flops take
       known pins in reset.
     - ``make gatesim`` (four-state), equivalence
   * - C5
     - ``scan_en`` is constant in both modes, so a change of it while the
       clocks run is never timed at the gates.
     - low
     - The clocking page states that ``scan_en`` changes only with the
       clocks stopped or the resets asserted.
     - none (a rule of use)
   * - C6
     - The capture-gate saving was overstated (0.47 mW gross, not 0.50).
     - low
     - Savings are taken from the measured idle power only.
     - run 009
   * - C7
     - The specification still said that the capture flops take every edge
       and gave no hold bound for an enable from the pins.
     - low
     - The capture, reset and clock-tree sections were updated, with the
       lane gate's hold bound of 116 ps + 0.9 d.
     - ``make targets`` (lane gates at 65 to 85 ps at SS)

HREADYOUT in reset
==================

Release 1.0 drove ``hreadyout`` high in reset only from the first rising edge
of ``hclk`` with ``hresetn`` low. Release 1.1 makes the port
``hreadyout_q | !hresetn`` as a metal-only change: a spare NAND2 takes the
ready register's QN and the buffered ``hresetn`` and drives the output
buffer, while the slave's accept term keeps the register. The change was
reviewed from the requirements, the interface page and the proposed change
alone before its patches and script were written. No fault in the function
was found. The findings are about the timing of the new arc, the documents
and timing model that must describe it, and the checks that cover it. The
ECO's record (run 012) measures the result.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - A low pulse on ``hreadyout`` at the release or the assertion of
       ``hresetn``. The register is 1 after any edge in reset, so QN holds
       the NAND output high while ``hresetn`` rises. At the assertion the
       output rises once.
     - none
     - None needed.
     - ``hresetn`` and ``resets`` runs, four-state and two-state, RTL and
       netlist
   * - H2
     - A low pulse on ``hresetn`` that no ``hclk`` edge samples resets
       nothing, but now raises ``hreadyout`` for its length, which a running
       master takes as the end of a wait state.
     - medium
     - The interface page requires ``hresetn`` from a flop of the chip's
       reset synchronizer, free of glitches, asserted with the master's
       reset or synchronously to ``hclk``.
     - none (a rule of use)
   * - H3
     - ``hresetn`` falls during a core register wait state. The port rises
       between edges while ``hresp`` and ``hrdata`` still hold their old
       values.
     - medium
     - The interface page states when ``hresp`` and ``hrdata`` take the
       reset, and the same rule of use as H2 applies.
     - ``hresetn`` run (wait-state case), ``resets`` run
   * - H4
     - ``hresetn`` falls in the first cycle of an ERROR response. The bus
       sees ``hresp`` high beside a high ``hreadyout`` until the first edge
       in reset, as 1.0 also broke the two-cycle response in reset.
     - low
     - The interface page names the case. The bench's transfer check skips
       the two-cycle ERROR rule for a transfer that a reset cut.
     - ``hresetn`` run (first and second ERROR cycle)
   * - H5
     - Scan shift and capture. ``hresetn`` is held high by case analysis,
       so the port follows the register, and no chain is touched.
     - none
     - None needed.
     - ``make scan-shift`` (16 of 16 chains on the ECO netlist)
   * - H6
     - Hold on the new arc, with minimum input and output delays of 0.
     - low
     - None needed, the arc is two buffers and a NAND2.
     - ``make port-arcs`` (hold at SS and FF in both modes)
   * - H7
     - Setup on the new arc, which the AHB budgets leave 0.4 ns. A spare far
       from the input and output buffers would give long wires on it.
     - high
     - The script takes the spare nearest the register and the pin, about
       12 um from the output buffer. The arc's setup slack is measured in
       both modes at SS.
     - ``make port-arcs``, sign-off timing
   * - H8
     - A false path or an ideal network on ``hresetn`` would leave the arc
       untimed, with nothing reported.
     - high
     - ``hresetn`` keeps its AHB input delay, with no exception. The
       project's arc check fails when the functional mode has no path from
       ``hresetn`` to ``hreadyout``, as it does on release 1.0.
     - ``make port-arcs``
   * - H9
     - An equivalence set-up that holds ``hresetn`` high would not see the
       change.
     - medium
     - Sign-off's equivalence holds only ``scan_en``, and compares the ECO
       netlist with the patched RTL synthesized again. The equivalence
       checker, from reset with ``hresetn`` free after it, found release
       1.0's netlist different from the patched RTL at ``hreadyout`` alone
       and the ECO's netlist equivalent.
     - sign-off equivalence and RTL checks, record 012
   * - H10
     - In four-state simulation the port hides the register's X while
       ``hresetn`` is low, and a check at the time step of the assertion
       sees the gate's delay.
     - medium
     - The bench checks the port before any ``hclk`` edge at power-up and
       50 ps after each change of ``hresetn`` or ``hreadyout``, and the
       four-state reset bench checks every output from its defining point.
       The kit's NAND2 model is a continuous assignment, so a 0 on one input
       gives a known 1.
     - ``make fourstate``, ``make fourstate-netlist``, ``make gatesim``
   * - H11
     - The spare's inputs float if the script stops between disconnection
       and connection, the other spares of the group lose their tie, or a
       stub of the old tie wiring stays on the NAND2's pins.
     - medium
     - One script session disconnects and connects, the tie net is routed
       again whole, and the other cells of the group stay on it. The spare
       check lists the spare that an ECO took and fails on any other spare
       off its tie.
     - ``make targets``, sign-off structure, antenna and DRC
   * - H12
     - The interface page stated that every output is driven from a flop,
       and that ``hreadyout`` is defined from the first edge.
     - high
     - The page states the path from ``hresetn`` and the rules of H2 to H4.
     - none (a document)
   * - H13
     - The hand-off timing model of 1.0 has no arc from ``hresetn`` to
       ``hreadyout``, so chip timing would miss the path through the
       ``hready`` multiplexer back into every slave.
     - high
     - The views of 1.1 are written from the ECO's database. Their Liberty
       models carry a combinational, negative-unate arc from ``hresetn``,
       and the integration notes give its delay and the rules of use.
     - ``make views-check`` on the ECO's views
   * - H14
     - AHB-Lite asks the slave to hold HREADYOUT high during reset without
       naming the instant. With a reset shared by the whole bus, 1.0 was
       safe in function.
     - none
     - None needed.
     - none
   * - H15
     - The proposal said that the accept term keeps the register so that no
       transfer is accepted in reset. In reset the register is 1, and
       transfers are refused because the synchronous reset of the phase,
       SCRATCH and the bridge request comes first. The register is still the
       right term, since the port is asynchronous to ``hclk``.
     - low
     - The reasoning was corrected. The bench ends each reset with a
       SCRATCH and a LOG_SELECT write at the last edge with ``hresetn`` low,
       which must not take effect.
     - ``hresetn`` run
   * - H16
     - The crossings check might take ``hresetn`` to a port as a reset used
       as data, and a port budget check might miss the new arc.
     - medium
     - Both were run on the ECO's database before its release run.
     - sign-off crossings and timing

Mutant survivors of release 1.1
===============================

Release 1.1 met the mutant bars with one survivor of the all-module draw and
five of the control draw, and the message model had two survivors of its own.
Each was traced through the RTL or the model before a test was written. Four
of the RTL survivors and both of the model's now fail a test (run record 013).
For the other two RTL survivors no test written from the interface page can
tell the mutant from the design, and two findings concern the specification
and the bench's reach.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - ``message_open`` of the S2M parser never set (``flit_good`` stuck at
       0). An aborted DRS body then leaves ``check_armed`` set until the next
       DRS header clears it, and no body can arrive first. When a beat is
       lost in the two cycles of the lookup, the check is armed, issues one
       shadow read and never starts. The only effect at the ports is a drain
       or purge that slips by a cycle or two, which the interface page leaves
       free (a drain within a bound, not at a set cycle).
     - low
     - None in this release. The abort of an open message changes only
       timing that the specification leaves free, so no test from the
       interface page can require it. A later RTL change can simplify it.
     - none (miss, record 013); the ``errors`` run checks that an aborted
       matched DRS is dropped without a count
   * - V2
     - ``lookup_wait`` loaded from the DRS header alone (``lookup_valid``
       stuck at 1 in ``!lookup_valid``). ``lookup_valid`` follows the header
       by exactly two cycles, so the two differ only in the cycle after an
       abort during the lookup, where the flop's own update, the abort term
       and the body release all ignore it (the S2M parser releases at most
       once in four beats).
     - low
     - None in this release. The term is redundant and a candidate for
       removal in a later RTL change. The equivalence checker did not decide
       the mutant against the RTL (no relation found for 1,950 registers), so
       the argument rests on the trace.
     - none (miss, record 013)
   * - V3
     - A write tag used again while a write of that tag is outstanding. An
       NDR completes the oldest tracked write of its tag, so when NDRs of one
       tag come out of MemWr order, or the older write was not tracked or has
       expired, a younger write drains before it reaches memory and a later
       read that returns the memory value is raised as a MISMATCH. Found by
       the message model's tag-reuse mode.
     - medium
     - The interface page states the limit under the write buffer.
     - message model, reuse mode
   * - V4
     - The counter survivor shows only after 524,288 NDR orphans, over half
       a million core cycles. In the bench it would add over 15 minutes to
       each gate-level run.
     - low
     - The test is a run of its own (``ndr_count``) in an extra bench that
       the coverage and mutant checks run. Gate-level runs do not run it, and
       the release bars count only the design's own bench.
     - ``ndr_count`` run (RTL only)

Power recovery of release 1.3
=============================

Release 1.3 lowers full-load power with the function of 1.2. The first RTL
change proposed for it loaded the shadow table's valid bits in groups of
eight sets, as the request table's are, so that one clock gate would serve 32
bits where one a set served four. It was reviewed from the requirements, the
plan, the clocking page and the change alone, before any layout of it was
judged. The review proved the new module equal to the old (register for
register, and the synthesized netlist against the old RTL) and found that the
change saved nothing. It was dropped, and release 1.3 changes no RTL beyond
the ``hreadyout`` fix of release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The grouped valid bits still get 256 clock gates of four bits. With
       ``compare_line`` at 0x13, set 0x10 reloads its own bits, so synthesis
       finds its real enable (the group's enable and ``compare_line[2:0]``
       equal to 0), which is the old one a set. The request table differs,
       because the sweep and the insert pairs change sets that the compare
       does not name.
     - medium
     - The change was dropped. One explicit gate a group, with the valid
       bits left out of inferred gating, gave 37 gates in place of 261 in a
       synthesis of the module alone, and stays open (record 014).
     - gate count of the synthesized netlist; record 014
   * - P2
     - A fault that also clears the purged way in the other seven sets of a
       group of eight passes every bench run: drain lines 0x1110 and 0x2211
       (sets 0x10 and 0x11, way 0), purge 0x2211, then check 0x1110, which
       must hit. No run purges next to a valid entry of the same way in the
       same group and then checks that entry.
     - low
     - None in the RTL, which has no such fault. The locked bench stays as
       it is, and a bench of its own covers the case (release 1.4).
     - ``tests/bench/rrc_purge_group_tb.sv`` by ``make purge-check``: it
       drains whole groups of eight sets, purges one line by expiry or an
       untracked write and checks that every neighbour still hits. It passes
       on the RTL and fails with 38 errors on a copy with
       ``tests/faults/purge_group.patch``, the fault of this row (first:
       purge 0x2211 next to 0x1110, missing MISMATCH event). The sign-off
       command does not run it, since a third bench top would add a third
       build of the mutant bench (record 015).
