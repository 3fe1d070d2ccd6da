==================================
rrc: design specification
==================================

``rrc`` is the CXL.mem read-return correlator of the x4 link analyzer. One
copy watches one link. It is a flat ASAP7 block of 67,771 synthesized
cells and 72,363 placed instances (78,414 with taps) with nine SRAM macros, closed at 1.0 GHz at SS (0.63 V, 100 C). What
is seen at its ports is specified in the interface specification (ports,
registers and observed behaviour). This page describes how the block is built.
The floorplan and the clocks have their own pages.

.. contents::
   :local:

Data flow
=========

Each direction enters on its forwarded clock. ``rrc_capture`` registers the
137 pin bits in flops at the west pins and classifies the beat as idle or
not. ``rrc_async_fifo`` moves beats into ``core_clk``. ``rrc_flit_parser``
reassembles flits, checks the CRC, finds the flit boundary, decodes slots and
computes the data signatures. The messages of a flit that passed go to
``rrc_tracker``, which holds the request table, the write buffer and the
shadow table, and checks every read return. Events from the parsers and the
tracker are queued in ``rrc_event_unit``, sent on the event port and written
to the log in ``rrc_log``. ``rrc_ahb_regs`` serves AHB-Lite in ``hclk`` and
reaches the core registers, counters and log through ``rrc_reg_bridge``.

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Function
   * - ``rrc_capture`` (x2)
     - fclk
     - pin flops, idle-beat classification
   * - ``rrc_async_fifo`` (x2)
     - fclk, core
     - 8 entries, Gray pointers, entry data flops clocked only for non-idle beats
   * - ``rrc_flit_parser`` (x2)
     - core
     - beat position and framing, CRC-16, slot decode, CRC-32, message release
   * - ``rrc_tracker``
     - core
     - request table (``rrc_req_table``), write buffer (``rrc_write_buffer``),
       shadow table and check (``rrc_shadow_table``), loss record
   * - ``rrc_event_unit``
     - core
     - event queue, stream output with skid buffer, counters, timestamp
   * - ``rrc_log``
     - core
     - 64x256 SRAM ring, read port for the registers
   * - ``rrc_ahb_regs``
     - hclk
     - AHB-Lite slave, ID, STATUS and SCRATCH
   * - ``rrc_reg_bridge``
     - hclk, core
     - four-phase request and acknowledge, core registers

SRAMs, clock gates and synchronizers are reached only through
``rrc_sram_256x64``, ``rrc_sram_64x256``, ``rrc_clock_gate`` and ``rrc_sync``.

Capture and FIFO
================

The capture flops take the lanes and the valid on every rising edge of the
forwarded clock. The valid and the framing byte are clocked on every edge.
The slot bits of each lane (34 bits, 26 in lane 3) are behind a lane gate
that is open while the lane's slot bits at the pins or in the flops are not
all zero, so the flops always hold the pins of the previous edge and a zero
slot leaves them unclocked. The forwarded reset opens the lane gates like
every other gate, so the capture flops take the pins in reset and start from
a known value. The beat is then compared against the three idle beat forms:
all zero (code 1), zero with the idle flit's CRC low byte in framing byte 2
(code 2), and zero with its high byte in framing byte 3 (code 3). A non-idle
beat has code 0. The class needs no beat position, so framing stays in the
core.

A FIFO entry holds the 136 data bits, the two-bit code and the lost-beat mark.
The data flops of an entry are behind a clock gate that opens only for a
non-idle beat, so an idle stream clocks only the valid and framing capture
flops, the code and mark bits and the pointers. The read multiplexer passes
the data of a non-idle entry only, since the parser loads data for non-idle
beats alone. The write side drops a beat at a full FIFO and
sets the mark on the next beat that it writes.

Pointers are four-bit Gray counts, synchronized by two flops on the other
side. The read data is qualified by the synchronized write pointer. The write
side is reset by its own reset or by ``core_rst_n`` through a synchronizer,
and the read side by ``core_rst_n`` or by the forwarded reset through a
synchronizer, so a reset of either domain empties the FIFO as a unit.

Parser
======

The parser reads one entry a cycle, rebuilds idle beats from their code and
keeps the beat position. The CRC-16 is updated one beat a cycle. The state
after a run of idle beats from position 0 is a constant, so a flit made only
of idle beats at their own positions passes without clocking the CRC or the
beat registers. The CRC-32 of the open MemWr or DRS is updated one data slot
at a time.

Core edges are counted from the edge that registers a flit's last beat out of
its FIFO (edge 0, whose cycle count is the flit's timestamp). The CRC result
and the decoded slots are registered at edge 1, and the messages are released
at edge 2.

Tracker
=======

Request table
-------------

Four ``rrc_sram_256x64`` hold the ways. Word: ``{tag[15:8], line[39:0],
drain_stamp[15:0]}``. The 1,024 valid bits and 1,024 age bits are flops. Inserts
are allocated two a cycle, slots 0 and 1 in the cycle after the release and
slots 2 and 3 in the next, each from the valid bits of its set (way k
preferred for slot k). The valid bit is set at allocation and the insert waits
in an eight-entry queue, which has two SRAM write ports and lets entries leave
out of order. A lookup reads the four ways of its set at edge 3, compares the
tag against the queue in the same cycle, registers both, and reports at edge
4. No insert is written in a cycle in which a lookup reads. A DRS may
therefore miss a MemRd released up to three cycles before it, which the
interface allows. The age bits are swept one set a cycle, in rounds of 256
cycles that start every READ_TIMEOUT x 256 cycles. An entry found valid and
old is expired, and every valid entry becomes old. An insert clears the age
bit, and the sweep timer stops while the table is empty.

Write buffer
------------

WB_DEPTH entries of flops (16, the low end of the accepted 16 to 48, which
brings the block nearest its planned size). An entry holds tag, line, signature, state
(pending, completed, drained), the index of the previous entry of its line
still undrained, the drain stamp and the displaced signature. A new MemWr
links to the youngest undrained entry of its line. An NDR completes the oldest
pending entry of its tag. A completed entry with no undrained predecessor
requests a drain. Drained entries are kept in a queue in drain order, and an
allocation that finds no free entry frees the head of that queue.

Shadow table and check
----------------------

Four ``rrc_sram_256x64`` hold ``{line[39:8], signature}``, with the set given by
``line[7:0]``. Valid bits are flops. One operation starts per cycle: a check
read for a DRS header, a drain (read, then write the matching or a victim way),
or a purge (read, then clear the valid bit). Operations on one set are kept in
order with a bypass from a pending write.

The stamp counter D (16 bits) advances once in every cycle with a drain or a
loss, and everything in that cycle takes the value from before the step. Every insert stores D in its
request-table word. A drained entry stores the value of D at its drain, and is
retired when D reaches that stamp plus 2^15. For a
DRS, the allowed signatures are the shadow signature read at the header, the
signatures of the undrained write-buffer entries of the line, and the own and
displaced signatures of the unretired entries of the line drained at or after
the insert (drain stamp minus insert stamp, modulo 2^16, below 2^15). The old value is
unknown when the header read missed, when the loss record of the line's group
(``line[4:0]``) or the global loss record is at or after the insert stamp, or
when an entry of the line drained after the insert displaced nothing.

Protocol models
===============

The ordering rules of the tracker are checked by two Murphi models.
``make model`` runs them through ``model/run_models.sh``, which generates each
verifier with rumur, compiles it and runs it with four threads and a limit of
300 s. A violated property, a time-out or a missing tool fails the run. The
run is not part of CI.

The message model (``model/rrc_messages.m``) has a host and a device as
agents. The host issues MemRd and MemWr on two tags. The device applies the
writes of a line in MemWr order, answers in any order, returns any value that
memory held between a MemRd and its DRS, and in one rule returns a wrong
value. The block has a request table of one set of two ways, a write buffer of
two entries and a shadow table of one set of one way. Drain and loss stamps
are kept as ranks against the insert stamps of live reads, so the counter
never wraps. Four modes start from reset: M2S losses without expiry, expiry
alone, expiry with one lost DRS or NDR, and reuse of write tags without expiry
or losses. The model checks that no MISMATCH is raised for a value that memory
could return, that with a known old value the verdict follows the check rules
exactly, that request and buffer entries belong to one request, that writes to
a line drain in MemWr order, and that in every busy state a device or block
step is enabled that lowers the work left. The host marks the reads whose old
value is lost at each eviction, freed entry, purge and lost content, apart from
the loss records of the block, so that a loss that the block fails to record
shows as a MISMATCH that the host does not accept.

In the reuse mode a MemWr may take the tag of an outstanding write while every
write of that tag is tracked, and the device returns the NDRs of one tag in
MemWr order. Outside these limits an NDR can complete a younger write of its
tag before that write reaches memory. The write then drains early, and a read
inserted after the drain that returns the memory value is flagged as a
MISMATCH. The model found this false MISMATCH in each of three cases: the
device answers the younger write first, the older write was not tracked, or
the older write expired. These cases are a limit of the design as specified,
not of the model.

The pipeline model (``model/rrc_pipeline.m``) steps the request table and the
shadow table one core cycle at a time. It has one set of two ways, a
four-entry insert queue shared with other sets, lookups that read the ways in
their address cycle and compare in the next, and sweeps of the age bits. A
burst mode lets inserts arrive every cycle. It checks that a lookup finds
every entry inserted four or more cycles earlier, never returns a removed or
unwritten entry and leaves no stale entry, and that no way is allocated twice.
The shadow part checks drains, checks and purges in consecutive cycles
against an in-order table.

One run of ``make model`` gave these results:

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Time (4 threads)
     - Result
   * - rrc_messages
     - 6,370,595
     - 105 s
     - pass
   * - rrc_pipeline
     - 684,274
     - 54 s
     - pass

Each rule below was added after a model found a failing case for it:

.. list-table::
   :header-rows: 1

   * - Id
     - Failing case
     - Rule
   * - M1
     - A loss recorded at the same stamp as a later insert turned a mismatch
       into an unchecked read.
     - The stamp advances once in every cycle with a drain or a loss, and
       each takes the value from before the step.
   * - M2
     - After an untracked or expired write, an older write drained and
       re-created a stale shadow entry, and a correct read was flagged.
     - Older undrained writes of the line are poisoned, and lost M2S content
       poisons every undrained write.
   * - M3
     - A DRS lost on S2M left its entry, and a later read of that tag that
       could not be inserted was checked against the stale line.
     - Lost S2M content is a loss on every line.
   * - M4
     - With WRITE_TIMEOUT = 0 and a lost NDR, the write stays pending and
       blocks its line for good.
     - WRITE_TIMEOUT = 0 is only for a link without S2M losses.
   * - P1
     - A MemRd and its DRS released in the same cycle: the queue compare
       missed the insert.
     - The order is free within three cycles, and a missed DRS is an orphan.
   * - P2
     - A way whose insert was still queued matched an old SRAM word.
     - The compare takes a way with a queued or just allocated insert from
       the queue, never from the SRAM.
   * - P3
     - A drain set a shadow valid bit at the same edge as lost M2S content
       cleared it.
     - The clear wins.
   * - P4
     - A removed insert was still queued and was found again by a later
       lookup.
     - A lookup that removes an entry drops its queued write.

The models leave out the three-cycle window between directions, reuse of an
outstanding read tag other than the duplicate that a lost DRS leaves, reads of
more than one line, loss groups of more than one line, the 16-bit wrap of the
stamp, events and counters.

Two mutants of the message model that earlier runs did not catch are now
caught. A drain that records no loss when it evicts changes the verdict of a
read whose DRS header hit the shadow table before the eviction and whose body
arrives after it. The block then raises a MISMATCH where the check rules give
UNCHECKED, and the model stops on "mismatch with an unknown old value" after
eleven steps. An NDR that completes the youngest entry of its tag fails in the
reuse mode on "NDR completes another live write" after four steps. With that
assertion and the ownership invariants removed, the same mutant gives a false
MISMATCH after eight steps. In the reference model the first mutant is caught
by the test of an eviction in another shadow set of the read's loss group, and
the second by the test of two writes of one tag.

Events and registers
====================

The event unit takes up to four events a cycle into a 16-entry queue and
sends one a cycle through a two-entry skid buffer to the port. The event
leaving the queue is written to the log. Counters are 32 bits and take up to
four increments a cycle.

The register bridge uses a four-phase handshake. The ``hclk`` side raises a
request with address, write flag and data, waits for the acknowledge, and
drops the request. The core side performs the access when it sees the request
rise and raises the acknowledge with the read data, which is stable while the
acknowledge is high. The read data has no reset, so a core reset that clears
the acknowledge as it crosses leaves the value that the ``hclk`` side takes.
After its own reset the core side waits for the request
to be low before it serves one, so a request that spanned a core reset is
never performed. The ``hclk`` side sees the core reset through a synchronizer
and ends a waiting access with ERROR.

Resets
======

Every functional flop has a synchronous reset from its own domain's reset
input, which keeps it scan-replaceable. Every clock-gate enable includes the
reset, so gated flops see it. The capture flops have no reset, but their
lane gates open in reset as well. The register bridge's request bundle and
read data have no reset either, and are read only while their request or
acknowledge is high. The synchronizers of the other domains' resets
are listed under Crossings in the clocking page.

RTL freeze
==========

The RTL is frozen as of commit 518b34e. Synthesis gives 67,771 cells and
17,789 um2 with the SRAMs (Liberty areas), and the cell outlines cover
19,237 um2 once the scan flops are swapped in.
At the starting utilization of 53% on a 2:1 outline this gives a core of
135.108 by 271.080 um and a die of 137.268 by 273.240 um (37,507 um2), as the
floorplan page derives. After the freeze an RTL change needs a reason from a
sign-off report, a review finding or a failing test, named in its commit.

Size
----

The requirements estimate about 50,000 placed instances. The block exceeds
that at the smallest accepted write-buffer depth, without padding and
without cutting a function. The figures below are those of run f2 (the
frozen RTL, ``make gds``). Placed instances are counted after placement and
its repairs, routed ones after the clock tree, hold repair and routing.

.. list-table::
   :header-rows: 1

   * - Figure
     - Count
   * - Synthesized cells (16 write-buffer entries, run 001 s3 and f2)
     - 67,771
   * - Synthesized cells with 32 write-buffer entries (run 001 s2)
     - 79,722
   * - Placed instances without taps
     - 72,363
   * - Placed instances with taps
     - 78,414
   * - Routed instances without taps, fill and decap
     - 92,955
   * - Flops
     - 17,761

.. list-table:: Flops by unit (f2)
   :header-rows: 1

   * - Unit
     - Flops
   * - Request table (valid and age bits, insert queue, pipeline)
     - 3,297
   * - Write buffer (16 entries)
     - 3,242
   * - Event unit (event queue) and its counters
     - 2,886 and 768
   * - Shadow table (valid bits, operation pipeline)
     - 1,222
   * - FIFOs, m2s and s2m
     - 1,155 each
   * - Parsers, m2s and s2m
     - 757 and 451
   * - Loss record
     - 623
   * - Event merges, m2s and s2m
     - 474 each
   * - Tracker pipeline
     - 487
   * - Log
     - 281
   * - Capture, m2s and s2m
     - 137 each
   * - Register bridge and AHB registers
     - 133 and 81

Flops are most of the area. The request table's valid and age bits
(4 ways by 256 sets, 2,048 flops) are fixed by the table's organization, and
the event queue and the FIFOs by the stated depths. Every flop of the kit's
scan family has an inverted output only, which costs about 8,000 inverters.
The write-buffer depth moves the size most, and 16 entries is the low end of
the accepted range. The estimate of 50,000 instances therefore cannot be
reached with the stated function, and the outline was sized from the
measured area instead.
