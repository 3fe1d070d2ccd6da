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
     - Valid is high at most 32 cycles in 34. The forwarded clock may be up to
       5% faster than the core clock. A dropped beat is marked, counted and
       raises BEATS_LOST.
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
