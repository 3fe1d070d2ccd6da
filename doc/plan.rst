==================================
rrc: design specification
==================================

``rrc`` is the CXL.mem read-return correlator of the x4 link analyzer. One
copy watches one link. It is a flat ASAP7 block of about 50,000 placed
instances with nine SRAM macros, closed at 1.0 GHz at SS (0.63 V, 100 C). What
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
forwarded clock. The beat is then compared against the three idle beat forms:
all zero (code 1), zero with the idle flit's CRC low byte in framing byte 2
(code 2), and zero with its high byte in framing byte 3 (code 3). A non-idle
beat has code 0. The class needs no beat position, so framing stays in the
core.

A FIFO entry holds the 136 data bits, the two-bit code and the lost-beat mark.
The data flops of an entry are behind a clock gate that opens only for a
non-idle beat, so an idle stream clocks only the capture flops, the code and
mark bits and the pointers. The write side drops a beat at a full FIFO and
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
request-table word. A drained entry stores the value of D at its drain. For a
DRS, the allowed signatures are the shadow signature read at the header, the
signatures of the undrained write-buffer entries of the line, and the own and
displaced signatures of the entries of the line drained at or after the insert
(drain stamp minus insert stamp, modulo 2^16, below 2^15). The old value is
unknown when the header read missed, when the loss record of the line's group
(``line[4:0]``) or the global loss record is at or after the insert stamp, or
when an entry of the line drained after the insert displaced nothing.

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
acknowledge is high. After its own reset the core side waits for the request
to be low before it serves one, so a request that spanned a core reset is
never performed. The ``hclk`` side sees the core reset through a synchronizer
and ends a waiting access with ERROR.

Resets
======

Every functional flop has a synchronous reset from its own domain's reset
input, which keeps it scan-replaceable. Every clock-gate enable includes the
reset, so gated flops see it. The synchronizers of the other domains' resets
are listed under Crossings in the clocking page.
