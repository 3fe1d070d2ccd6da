===================================
001: size and depth at synthesis
===================================

The first placement of the whole design (run p1, RTL of 05:07 before it was
committed) synthesized to 93,020 cells and missed core_clk by 414 ps after
placement. The worst paths were:

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Slack (ps)
     - Gates
     - Cause
   * - ``u_tracker.u_req_table.insert_set_q[6]``
     - ``valid_q[123]/D``
     - -414
     - 39 and 17 buffers
     - set decode to 1,024 valid and age bits
   * - ``u_parser_m2s.signature[24]``
     - ``signature[24]/D``
     - -400
     - 40
     - CRC-32 over a 128-bit slot built as a chain of XORs
   * - ``u_parser_m2s.stage1_data[124]``
     - ``stage2_slot_crc16[6]/D``
     - -399
     - 33
     - CRC-16 over a 136-bit beat, likewise

The CRC updates are written bit-serially, and synthesis kept the chain
order. Synthesis now reads written-out XOR networks and adders back and
builds them as balanced trees, and the CRC paths left the list of failing
paths. The request table now allocates two inserts a cycle from registered
sets.

Run s1 (commit 211c120) then showed the core reset as the worst start point:
``core_rst_n`` has a 450 ps input budget and fanned out as the synchronous
reset of about 16,000 flops (-162 ps). The reset is now registered once at
the top (commit c80a9ac), which ended those paths.

Size. With 32 write-buffer entries the design synthesized to 79,722 cells
(s2). Most of the area is in flops: 20,000 of them, of which the request
table's valid and age bits are 2,048, the write buffer's 32 entries about
5,800, and the event queue about 2,500. Each flop of ASAP7's scan-capable
family has an inverted output only, which costs about 8,000 inverters. The
requirements accept 16 to 48 write-buffer entries and say that the depth
moves the size most. Sixteen entries (s3, 67,903 cells) bring the block
nearest its planned size of about 50,000 placed instances, which it still
exceeds. The figures:

.. list-table::
   :header-rows: 1

   * - Run
     - Write buffer
     - Cells
     - Flops
     - Area with macros (um2)
   * - s2
     - 32
     - 79,722
     - about 20,000
     - 19,638
   * - s3
     - 16
     - 67,903
     - 17,756
     - 17,771

Not run here: equivalence and the bench on these netlists.
