============================================
rrc: ports, registers and observed behaviour
============================================

The read-return correlator (``rrc``) watches both directions of one x4 CXL.mem
link. It checks every read return (DRS) against the data last written to the
same line and reports mismatches, orphan tags and link errors as 64-bit events
on a valid/ready stream and as 256-bit records in a 64-entry log. Registers and
counters are reached over 32-bit AHB-Lite. This page gives everything that can
be seen at the ports, and is the reference for the testbench and the Python
reference model.

Ports
=====

All signals are active high except the resets.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``fclk_m2s``
     - in
     - 1
     - 
     - forwarded clock of the M2S direction, 1.0 GHz, up to 2% faster than
       ``core_clk``
   * - ``m2s_rst_n``
     - in
     - 1
     - fclk_m2s
     - M2S capture and FIFO write-side reset
   * - ``m2s_valid``
     - in
     - 1
     - fclk_m2s
     - a beat is on the lanes
   * - ``m2s_lane0`` .. ``m2s_lane3``
     - in
     - 34 each
     - fclk_m2s
     - beat bits, lane j carries beat bits [34j+33:34j]
   * - ``fclk_s2m``, ``s2m_rst_n``, ``s2m_valid``, ``s2m_lane0`` .. ``s2m_lane3``
     - in
     - as M2S
     - fclk_s2m
     - the S2M direction, alike
   * - ``core_clk``
     - in
     - 1
     - 
     - core clock, 1.0 GHz
   * - ``core_rst_n``
     - in
     - 1
     - core_clk
     - core reset
   * - ``hclk``
     - in
     - 1
     - 
     - AHB clock, 250 MHz
   * - ``hresetn``
     - in
     - 1
     - hclk
     - AHB reset
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     - in
     - 
     - hclk
     - AHB-Lite slave inputs
   * - ``hreadyout``, ``hrdata[31:0]``, ``hresp``
     - out
     - 
     - hclk
     - AHB-Lite slave outputs
   * - ``evt_valid``, ``evt_data[63:0]``
     - out
     - 1, 64
     - core_clk
     - event stream
   * - ``evt_ready``
     - in
     - 1
     - core_clk
     - event stream back-pressure
   * - ``scan_en``
     - in
     - 1
     - 
     - scan shift enable, 0 in functional operation
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - 16
     - 
     - scan chains, ``scan_out`` is 0 in the RTL

Every output but ``hreadyout`` is driven from a flip-flop. ``hreadyout`` is
the AHB slave's ready register ORed with the inverse of ``hresetn``, so it
also follows ``hresetn`` through a combinational path. ``evt_valid``,
``evt_data``, ``hreadyout``, ``hrdata`` and ``hresp`` have defined values
from the point given under Outputs in reset on, while their reset is low and
after it.

Flits on the forwarded buses
============================

The PHY launches a beat on the rising edge of the forwarded clock. A beat is
136 bits, ``{lane3, lane2, lane1, lane0}``. A flit is four beats, numbered 0 to
3 in arrival order. Beat k carries slot k in bits [127:0] and framing byte k in
bits [135:128]. Beats of a flit may be separated by cycles with the valid low.
Nothing at the pins marks beat 0. The block finds the flit boundary from the
CRC (see Framing).

Framing bytes 0 and 1 hold the four slot types, four bits each: slot 0 in byte
0 bits [3:0], slot 1 in byte 0 bits [7:4], slot 2 in byte 1 bits [3:0] and
slot 3 in byte 1 bits [7:4]. Framing bytes 2 and 3 hold the flit CRC, low byte
in byte 2.

Slot types
----------

.. list-table::
   :header-rows: 1

   * - Code
     - Type
     - Direction
     - Slot bits
   * - 0
     - empty
     - both
     - ignored
   * - 1
     - MemRd
     - M2S
     - [15:0] tag, [67:16] address[51:0]
   * - 2
     - MemWr
     - M2S
     - [15:0] tag, [67:16] address[51:0]
   * - 3
     - DRS
     - S2M
     - [15:0] tag
   * - 4
     - NDR
     - S2M
     - [15:0] tag
   * - 5
     - data
     - both
     - 16 bytes of the open MemWr or DRS

Bits of a header slot above those listed are ignored. The line address is
address[51:6]. The block identifies a line by ``line[39:0]``, which is
address[45:6]. Lines that differ only in address bits 51 to 46 are treated as
one line.

A MemWr or DRS header opens a message whose 64 data bytes are carried by the
next four slots, in slot order and across the flit boundary where needed. The
first data slot carries data bytes 0 to 15, with byte 0 in slot bits [7:0].

A flit is well formed when all of these hold:

* every slot type is one of the codes above and belongs to the flit's
  direction,
* every slot that the open message needs is a data slot, and no other slot is
  a data slot,
* no header of a MemWr or DRS appears while a message is open.

A flit with a correct CRC that is not well formed is a format error. All its
messages are discarded, and an open message is aborted.

CRCs
----

The flit CRC is CRC-16 with polynomial 0x1021, initial value 0xFFFF, no
reflection and no final XOR. It is computed over 544 bits, beat 0 first, each
beat from bit 135 down to bit 0, with framing bytes 2 and 3 taken as zero. The
result's bits [7:0] go in framing byte 2 and bits [15:8] in framing byte 3.

The data signature is CRC-32 with polynomial 0x04C11DB7, initial value
0xFFFFFFFF, no reflection and no final XOR, computed over the 512 data bits of a
message, first data slot first, each slot from bit 127 down to bit 0.

The idle flit has every slot empty and every slot bit zero, with its CRC. Beats
0 and 1 of the idle flit are all zero, and beats 2 and 3 are zero except for
the CRC byte. Any flit whose slots are all empty passes as a flit without
messages.

Framing
-------

Each direction is either hunting or locked. It hunts after any reset that
reaches its parser and after a lost beat. While hunting, each group of four
beats is checked. A group whose CRC fails is discarded without an event, the
next beat is discarded as well (a slip, counted), and a new group starts after
it. The first group whose CRC passes locks the direction and is processed as a
flit. While locked, a flit whose CRC fails raises a CRC error and is discarded,
and four failures in a row return the direction to hunting. A slip is counted
when its group fails. The locking group counts as a flit. A flit that is a
format error counts as a flit and ends a run of CRC failures.

A beat that carries the lost-beat mark starts a new group as its beat 0, and
the partial group before it is discarded without a CRC error. In the first
flit that passes after a discard, a format error or a reset of the parser,
data slots from slot 0 onward that no open
message claims are taken as the rest of a lost message and skipped, not
reported as a format error. A locked direction
that receives an idle stream stays locked.

Discarding a flit discards its messages and aborts the open message of its
direction. Messages are acted upon only once the flit that completes them has
passed CRC: a MemRd, NDR or DRS header with its own flit, a MemWr or DRS body
with the flit of its last data slot.

Rate and FIFO
-------------

Each direction crosses into ``core_clk`` through an eight-entry FIFO. The block
sustains one flit every four core cycles in each direction. The valid may stay
high while the forwarded clock is no faster than ``core_clk``. With it faster,
the PHY keeps the valid high for at most 32 cycles in any 34. With that duty,
the forwarded clock may run up to 2% faster than ``core_clk`` without loss. A
beat that finds the
FIFO full is dropped. The next beat that enters the FIFO carries a mark, and
when it reaches the parser the block raises BEATS_LOST, counts it, and the
direction starts hunting.

Core behaviour
==============

Order of messages
-----------------

Messages take effect in the order in which their flits pass CRC in the core
clock domain, and within a flit in slot order. For two flits of different
directions that pass CRC within three core cycles of each other, the order
between them is free. Within that window a DRS may miss a MemRd and be an
orphan, and an NDR may miss a MemWr and be an NDR orphan. A MemWr and an NDR
released in the same cycle are taken in that order. Apart from that window, a DRS finds every MemRd whose
flit passed CRC before it, and an NDR every MemWr whose last data flit passed
before it.

Request table
-------------

A MemRd inserts its tag into the request table. The table has four ways of 256
sets, and the set of tag T is ``T[7:0] xor T[15:8]``. The MemRd in slot k
takes way k if it is free, else the next free way in the order k+1, k+2, k+3
(modulo 4). A way is free when no entry of the set holds it. An insert that
finds no free way, or that finds the insert queue full (eight inserts waiting
for their write), is dropped, counted in READS_UNTRACKED and raises
UNTRACKED_READ. The table does not check whether a new tag is already present.

A DRS header looks up its tag. With one matching entry the entry is removed and
the DRS body is later checked. With no matching entry the DRS is an orphan:
ORPHANS counts it and an ORPHAN event is raised. With two or more matching
entries (a tag reused while the block still held it) every matching entry is
removed, DUPLICATE_TAGS and UNCHECKED count it, and no event is raised.
Orphans and duplicates are counted at the lookup, and an abort of the DRS
body does not undo the count. A matched DRS whose body is aborted is dropped
without a count.

A read that gets no DRS expires between T and 2T core cycles after its insert,
where T is READ_TIMEOUT times 256. It is removed and counted in READS_EXPIRED.
READ_TIMEOUT = 0 disables expiry.

Write buffer
------------

A MemWr whose body passes is tracked in the write buffer (16 entries) with its
tag, line and signature. An NDR completes the oldest tracked write of its tag
that has had no NDR, and is counted in NDR_MATCHED. An NDR that finds none is counted in
NDR_ORPHANS and raises no event. A write is completed when its NDR has arrived
and every older tracked write to its line is completed. Writes to one line
drain in MemWr order. A completed write that does not expire first drains to
the shadow table within 3 + 4k core cycles when the block is otherwise idle,
and within 806 + 55k core cycles under any legal load, where k is the number
of older tracked writes to its line that have not drained. A drained entry keeps the
signature that it displaced from the shadow table.

A write tag that is used again while a write of that tag is outstanding is
matched by order alone. The device must then return the NDRs of that tag in
MemWr order, and every write of the tag must be tracked. Otherwise an NDR can
complete a younger write before that write reaches memory, the younger write
drains early, and a read inserted after the drain that returns the memory
value is raised as a MISMATCH. The same happens when the older write of the
tag was not tracked or has expired.

When a MemWr finds every entry in use, the entry that drained first is freed.
When no drained entry exists, the write is not tracked: WRITES_UNTRACKED counts
it, UNTRACKED_WRITE is raised, and the line's shadow entry is removed. A write
that has not drained WRITE_TIMEOUT times 256 to twice that many core cycles
after it was tracked (the sweep may add up to 40 cycles) is removed, counted
in WRITES_EXPIRED, and the line's shadow entry is removed. The next write of
its line then waits for the expired write's predecessor. WRITE_TIMEOUT = 0
disables expiry, which suits only a link that loses no S2M content, because a
write whose NDR is lost then blocks its line.

A change of READ_TIMEOUT or WRITE_TIMEOUT applies at once to outstanding reads
and writes: each expires between the least T and twice the greatest T in force
since it was tracked, and 0 stops its expiry.

When a write is lost (not tracked or expired), the older undrained writes of
its line are poisoned, and when M2S content is lost every undrained write is: each removes the line's
shadow entry when it drains, instead of writing it, so that no value older
than the lost write is left in the shadow table.

Shadow table
------------

The shadow table holds the signature of the last drained write of up to 1,024
lines, four ways by 256 sets, with the set given by ``line[7:0]``. A drain to a
line that it does not hold takes a free way, else evicts the way named by a
pointer shared by all sets, which is way 0 after core reset and advances by one
at each eviction. A poisoned drain records a loss on its line's group whether
or not the line had a shadow entry. Lost S2M content (a flit failing CRC while locked, a lost beat, a format
error, or a reset of the S2M parser) records a loss on every line, because a
lost DRS can leave an entry that a later read of its tag meets. All shadow
entries are removed when M2S content is lost:
when an M2S flit fails CRC while locked, when an M2S beat is lost, when an M2S
flit is a format error, and when the M2S parser is reset, by a core reset
too.

Checking a read return
----------------------

The values that a DRS may return are fixed when its MemRd is inserted. They
are:

* the old value: the signature of the newest write to the line that had drained
  before the insert, and
* the signature of every tracked write to the line that had neither drained
  nor expired at the insert, or that arrived after it.

A MemRd inserted before a completed write to its line has drained may take that
write or the value before it as its old value.

When the DRS body's signature equals an allowed value that the block still
holds, the read is counted in RETURNS_MATCHED. Otherwise the block decides
whether it still knows the old value. The old value is judged when the DRS body
passes, so a loss up to then counts. The old value is unknown when the shadow table held no entry for the
line at the DRS header, or when the block has since lost a signature that the
read could need (an evicted shadow entry, a freed drained entry, a removed
shadow entry, or lost M2S content, each after the insert), or when the line got
a new shadow entry after the insert. A read with an unknown old value that
matches nothing is counted in UNCHECKED and raises no event. Every other
non-matching read is a MISMATCH, counted and raised.

Losses are recorded for 32 groups of lines, by ``line[4:0]``. A loss on one
line therefore also makes the old value unknown for reads of the other lines
of its group that were inserted before the loss. This can only turn a mismatch
into an unchecked read, never the other way. Lost M2S content counts as a loss
on every line.

For the ORPHAN event, a DRS whose tag is absent during the time T after M2S
content was lost is counted in ORPHANS but raises no event, because its MemRd
may have been lost. T is taken from READ_TIMEOUT at each loss. Each loss
starts that time again, and READ_TIMEOUT = 0 gives no such time.

The order of drains and losses is kept by a 16-bit stamp that advances in
each cycle with a drain or a loss. A read that lives longer than 32,768 such
steps may be judged against the wrong stamps, which the default READ_TIMEOUT
keeps out of reach.

Outcome of two messages on one resource
---------------------------------------

.. list-table::
   :header-rows: 1

   * - Sequence
     - Outcome
   * - MemRd T, DRS T
     - matched, mismatch or unchecked by the rules above
   * - DRS T with no MemRd T
     - orphan
   * - MemRd T twice, then DRS T
     - duplicate: both removed, unchecked
   * - MemRd and DRS of one tag less than four cycles apart
     - order free: matched or orphan
   * - MemRd R(L), MemWr W(L), NDR W, DRS R
     - R may return the old value or W
   * - MemWr W(L) in flight, MemRd R(L), line not in shadow, DRS R returns old memory data
     - unchecked
   * - W1(L) drained, W2(L) in flight, MemRd R(L)
     - R may return W1 or W2, the value before W1 is a mismatch
   * - W1(L), W2(L), W3(L) all drained before MemRd R(L)
     - only W3 is allowed
   * - NDR W2 before NDR W1 for two writes to L
     - W2 completes after W1, drains after it
   * - NDR T with no tracked MemWr T
     - NDR orphan, counted, no event
   * - five MemRd of one set outstanding
     - the fifth is dropped, untracked read
   * - two MemWr with one tag before either NDR
     - the first NDR completes the older one
   * - MemWr to a line whose shadow set is full
     - a way is evicted, reads of the evicted line become unchecked on mismatch

Events
======

An event is a 64-bit record, sent on ``evt_data`` with ``evt_valid`` and held
until ``evt_ready`` is high at a rising edge of ``core_clk``. Events wait in a
16-entry queue. Besides the 16 in the queue, three events that have left it
wait in the skid buffer and on the port. An event that finds the queue full is dropped and counted in
EVENTS_DROPPED, and is not logged. The order of events is free within any nine
core cycles.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [63:60]
     - kind
   * - [59]
     - direction, 0 for M2S, 1 for S2M
   * - [58:56]
     - zero
   * - [55:40]
     - timestamp bits [15:0]
   * - [39:24]
     - tag, or zero
   * - [23:0]
     - line[23:0], or zero

.. list-table::
   :header-rows: 1

   * - Kind
     - Name
     - Raised by
     - Tag and line
   * - 1
     - MISMATCH
     - a DRS body matching no allowed value, with a known old value
     - DRS tag, line of its MemRd
   * - 2
     - ORPHAN
     - a DRS header whose tag is absent
     - DRS tag, zero
   * - 3
     - CRC_ERROR
     - a flit failing CRC while locked
     - zero
   * - 4
     - FORMAT_ERROR
     - a flit with a correct CRC that is not well formed
     - zero
   * - 5
     - UNTRACKED_READ
     - a MemRd that could not be inserted
     - MemRd tag and line
   * - 6
     - UNTRACKED_WRITE
     - a MemWr that could not be tracked
     - MemWr tag and line
   * - 7
     - BEATS_LOST
     - a beat dropped at a full FIFO
     - zero

The timestamp of an event is that of the flit that caused it: the number of
core cycles from the end of core reset to the cycle in which the flit's last
beat left its FIFO. For BEATS_LOST it is the marked beat's. With the queue
empty and ``evt_ready`` high, the event is on the port at most nine core cycles
after its timestamp. Each cycle in which ``evt_ready`` is low or another event
leaves the port adds one cycle to that bound. With CONTROL.EVENT_ENABLE = 0 new events are counted but
neither sent nor logged, and not counted in EVENTS_DROPPED. Events already
queued are still sent. Fields
that an event kind does not carry are zero.

Log
===

Each event is written to the log when it leaves the queue for the port, if
CONTROL.LOG_ENABLE = 1. The log is a ring of 64 records of 256 bits, written
at LOG_STATUS.NEXT, which then advances modulo 64. The first record after core
reset has sequence number 0, and WRAPPED is set when the 64th record is
written.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [255:192]
     - the event record
   * - [191:160]
     - timestamp, 32 bits
   * - [159:120]
     - line[39:0], or zero
   * - [119:88]
     - received signature (MISMATCH), else zero
   * - [87:56]
     - shadow signature read at the DRS header (MISMATCH with a shadow entry), else zero
   * - [55:48]
     - zero
   * - [47:32]
     - log sequence number: records written since core reset, modulo 65536
   * - [31:0]
     - zero

Registers
=========

The slave accepts 32-bit aligned accesses (``hsize`` = 2, ``haddr[1:0]`` = 0).
Other sizes, unaligned addresses and unmapped addresses get an ERROR response.
IDLE and BUSY transfers get OKAY with no wait state. ID, STATUS and SCRATCH
answer without wait states, and 0x00C is unmapped. Registers from 0x100 up are in the core
clock domain and answer after at most eight wait states with the clocks at
their rated frequencies. They get ERROR while the core
is in reset, writes to their read-only registers included. Writes to
read-only registers are otherwise ignored, and reserved bits read as zero.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ID
     - RO
     - 0x52524331
     - block identifier
   * - 0x004
     - STATUS
     - RO
     - 
     - [0] CORE_READY: the core is out of reset as seen from ``hclk``
   * - 0x008
     - SCRATCH
     - RW
     - 0
     - 32 bits for software
   * - 0x100
     - CONTROL
     - RW
     - 0x3
     - [0] EVENT_ENABLE, [1] LOG_ENABLE
   * - 0x104
     - READ_TIMEOUT
     - RW
     - 0x0040
     - [15:0] read expiry time in units of 256 core cycles
   * - 0x108
     - WRITE_TIMEOUT
     - RW
     - 0x0040
     - [15:0] write expiry time in units of 256 core cycles
   * - 0x10C
     - COUNTER_CLEAR
     - WO
     - 
     - writing 1 to bit 0 clears every counter, reads 0
   * - 0x110
     - LOG_STATUS
     - RO
     - 0
     - [5:0] NEXT, [6] WRAPPED (the ring has been filled)
   * - 0x114
     - LOG_SELECT
     - RW
     - 0
     - [5:0] index, a write loads that record into LOG_DATA
   * - 0x120 + 4k
     - LOG_DATA0 .. LOG_DATA7
     - RO
     - 0
     - record bits [32k+31:32k] of the loaded record
   * - 0x200 + 4n
     - counter n
     - RO
     - 0
     - 32-bit counters below, wrapping

.. list-table::
   :header-rows: 1

   * - n
     - Counter
     - n
     - Counter
   * - 0
     - M2S_FLITS
     - 12
     - WRITES
   * - 1
     - S2M_FLITS
     - 13
     - WRITES_UNTRACKED
   * - 2
     - M2S_CRC_ERRORS
     - 14
     - RETURNS_MATCHED
   * - 3
     - S2M_CRC_ERRORS
     - 15
     - MISMATCHES
   * - 4
     - M2S_FORMAT_ERRORS
     - 16
     - UNCHECKED
   * - 5
     - S2M_FORMAT_ERRORS
     - 17
     - ORPHANS
   * - 6
     - M2S_BEATS_LOST
     - 18
     - NDR_MATCHED
   * - 7
     - S2M_BEATS_LOST
     - 19
     - NDR_ORPHANS
   * - 8
     - M2S_SLIPS
     - 20
     - READS_EXPIRED
   * - 9
     - S2M_SLIPS
     - 21
     - WRITES_EXPIRED
   * - 10
     - READS
     - 22
     - EVENTS_DROPPED
   * - 11
     - READS_UNTRACKED
     - 23
     - DUPLICATE_TAGS

The FLITS counters count flits that passed CRC while locked, idle flits
included. CRC_ERRORS count failures while locked. SLIPS count slips while
hunting. READS counts inserted MemRd and WRITES tracked MemWr. A counter that
is cleared in the same cycle as it counts is cleared. LOG_SELECT is written
through to the core, and LOG_DATA reads return the record loaded by the last
completed LOG_SELECT write.

Resets
======

Each reset is released synchronously to its own clock outside the block. Each
must be held low for at least 16 cycles of its own clock and at least 16 ns.
A forwarded clock runs for at least 16 of its cycles while ``core_rst_n`` is
low, or its own reset is held low from before ``core_rst_n`` falls until 16
cycles after the clock runs again.

.. list-table::
   :header-rows: 1

   * - Reset low
     - Effect
   * - ``core_rst_n``
     - The timestamp is 0 in the cycle that begins at the first rising edge of
       ``core_clk`` that samples ``core_rst_n`` high. Every core register, table valid bit, counter, the log pointer, the
       event queue and both parsers are reset, and ``evt_valid`` is low. Both
       FIFOs are emptied and drop every beat until three forwarded-clock cycles
       after ``core_rst_n`` rises. Core registers answer ERROR until
       STATUS.CORE_READY is 1, which is within three ``hclk`` cycles after
       ``core_rst_n`` rises. COUNTER_CLEAR clears a count made in the same
       cycle.
   * - ``m2s_rst_n``
     - The M2S capture registers and FIFO are reset and drop every beat while
       the reset is low. The M2S parser is reset within three core cycles and
       hunts afterwards. M2S content counts as lost from the parser's reset
       until the release, so no ORPHAN event is raised while ``m2s_rst_n`` is
       low or for T after it rises. The first beat in the first ``fclk_m2s``
       cycle after the release is accepted.
   * - ``s2m_rst_n``
     - The same for S2M. S2M content counts as lost at the release. Reads and
       writes whose responses were missed expire by the timeouts.
   * - ``hresetn``
     - ``hreadyout`` is high from the fall of ``hresetn``. The AHB slave,
       SCRATCH and the request side of the register bridge are reset at the
       first rising edge of ``hclk`` that samples ``hresetn`` low. A core
       register access that was in progress may or may not take effect. An
       access in the first ``hclk`` cycle after the release is accepted.
       Core registers and counters keep their values.

A beat that reaches the pins in the three forwarded-clock cycles after
``core_rst_n`` rises may be dropped. This costs the flits that those beats
belong to and up to three more while the direction hunts.

Outputs in reset
----------------

Every reset is sampled at rising edges of its own clock, and every output
but ``scan_out`` and ``hreadyout`` comes from a flop behind its unit's clock
gate, whose enable includes the reset. An output takes its reset value at the edge below, counted
from the first rising edge that samples the reset low, and holds it until the
first rising edge of its clock that samples the reset high. Before that edge
it keeps its last value, which is unknown after power-up. ``core_rst_n`` is
registered once before it reaches the core, so the event port takes a second
edge.

.. list-table::
   :header-rows: 1

   * - Output
     - Reset
     - Value
     - Defined from
   * - ``hreadyout``
     - ``hresetn``
     - 1
     - the fall of ``hresetn``, with no clock edge
   * - ``hresp``
     - ``hresetn``
     - 0
     - first rising edge of ``hclk`` with ``hresetn`` low
   * - ``hrdata``
     - ``hresetn``
     - 0
     - first rising edge of ``hclk`` with ``hresetn`` low
   * - ``evt_valid``
     - ``core_rst_n``
     - 0
     - second rising edge of ``core_clk`` with ``core_rst_n`` low
   * - ``evt_data``
     - ``core_rst_n``
     - 0
     - second rising edge of ``core_clk`` with ``core_rst_n`` low
   * - ``scan_out``
     - none
     - 0 in the RTL
     - power-up in the RTL, never in the netlist

In the netlist ``scan_out[i]`` follows the last flop of chain i, which may be
a data flop without reset, so it has no defined value in functional operation.
``m2s_rst_n`` and ``s2m_rst_n`` reset no output. The event port keeps working
while only ``hresetn`` or a forwarded reset is low, and the AHB outputs keep
working while only ``core_rst_n`` or a forwarded reset is low.

AHB-Lite allows ``hresetn`` to be asserted asynchronously and asks the slave
to hold ``hreadyout`` high during reset. ``hreadyout`` is high from the fall
of ``hresetn`` itself, within the path delay from ``hresetn`` to
``hreadyout``. The rest of the slave takes the reset at the first rising edge
of ``hclk`` with ``hresetn`` low, so until that edge ``hresp`` and ``hrdata``
keep their last values, and ``hresp`` can be high beside a high
``hreadyout``. ``hclk`` must run while ``hresetn`` is low, for the 16 cycles
given under Resets, because ``hreadyout`` follows the ready register again
from the release, and the register is 1 only after an edge in reset.

A low pulse on ``hresetn`` that no rising edge of ``hclk`` samples resets
nothing but raises ``hreadyout`` for its length, which a master that keeps
running would take as the end of a wait state. ``hresetn`` must therefore come
from a flop of the chip's reset synchronizer, free of glitches, and must also
reset the bus master and the interconnect, or be asserted synchronously to
``hclk``. The timing of the path from ``hresetn`` to ``hreadyout`` is given in
the integration notes.
