===============================
005: surviving mutants
===============================

The mutant check of the whole sign-off run so4 caught 24 of the 30 mutants
drawn over all modules (bar 26) and 15 of the 20 drawn in control logic (bar
14). Run m2, ``signoff run signoff/rrc.toml --only mutants`` at commit
0d3f32f, drew the same mutants and gave the same figures. Its report names each
survivor's place and change:

.. code-block:: text

   survivor 4: rtl/rrc_req_table.sv:463: '!(lookup_here[s] && compare_match[w])' stuck at 1, in the logic of u_tracker.u_req_table.age_d
   survivor 7: rtl/rrc_loss_record.sv:105: u_tracker.u_loss_record.group_valid[9] inverted
   survivor 11: rtl/rrc_req_queue.sv:86: bit 0 of the value after 'lookup_pending[way_q[e]] = 1'b1;' stuck at 0 [...] (Yosys's $mux, pin A, bit 0 of 4)
   survivor 22: rtl/rrc_write_buffer.sv:315: u_tracker.u_write_buffer.line_tail[14] inverted in 'line_same[i] && line_tail[i]'
   survivor 26: rtl/rrc_write_buffer.sv:487: 'expire_now && expire_target[i]' stuck at 0 [...] line_remove_vector
   survivor 27: rtl/rrc_write_buffer.sv:661: u_tracker.u_write_buffer.expire_index[1] stuck at 1 as the condition of 'entry_line[expire_index]', in the logic of u_tracker.u_write_buffer.loss_group

The loops are unrolled before the draw, so each mutant sits in one instance.
The instance was read from the mutated netlist that sign-off simulates: the
age term of set 1, way 3; the last of the eight queue entries; entry 6 of the
write buffer for the expiry removal. Earlier checks at these places had used
other instances (ways 3 of the queue, entry 4, groups 3 and 4), which is why
the hand-made mutants failed them and the drawn ones did not.

Cause and new checks
====================

.. list-table::
   :header-rows: 1

   * - Survivor
     - What it changes at the ports
     - New check (run)
   * - 4, age bit of set 1, way 3
     - A DRS that removes an aged entry of set 1, way 3 in the cycle in which
       the sweep handles set 0 leaves the age bit set, and the sweep counts
       the removed read as expired one cycle later. Any other cycle clears
       the bit first, because every change in sets 0 to 7 rewrites the group.
     - return against the sweep (errors): 13 tries from a core reset, each
       with a read in set 1, way 3 and its DRS 251 to 263 cycles after it;
       every read is returned or expired, never both. The mutant fails
       only with the DRS 256 cycles after the read.
   * - 7, loss record of group 9
     - The flop's inverted value is read and fed back, so the record reads
       invalid right after a loss of group 9 and toggles at every later stamp
       step.
     - eviction in each group (races): for all 32 groups, a known line read
       before five drains to another set of the group, the fifth evicting,
       returns wrong data and must be unchecked.
   * - 11, insert queue pending flag of way 0
     - When the last queue entry is not in the looked-up set, the queued
       inserts of way 0 are not seen, and the compare takes way 0 from the
       SRAM.
     - queued way 0 (races): the P2 race of the pipeline model with way 0
       queued behind three other inserts; a DRS of the removed old tag must be
       an orphan.
   * - 22, line chain at entry 14
     - A write that follows the tail of its line in entry 14 is not linked to
       it and can drain before it.
     - line chain in the last entries (registers): writes of one line in
       entries 14 and 15, the NDR of the younger first; only the younger
       value is allowed afterwards.
   * - 26, expiry of entry 6
     - The successor of an expired write in entry 6 keeps waiting for it and
       expires too.
     - expired entries (registers): an expiring write in entry 6 and a write
       of its line tracked 400 cycles later; exactly two expiries, and a
       wrong return read after the drain is a MISMATCH against the later
       write.
   * - 27, loss group of an expiry
     - The expiry of entry 1 records its loss on the group of entry 3's line.
       The purge three cycles later records the right group, so only the
       extra loss shows.
     - expired entries (registers): a known line in entry 3, read before
       entry 1 expires, returns wrong data and must be a MISMATCH.

Each check was run in the four-state simulator and in Verilator (built as
sign-off builds the bench) on the design and on a copy of the RTL with the one
drawn change applied, outside the repository. Each passes on the design and
fails on its mutant, with the same lines in both simulators:

.. code-block:: text

   mut_4 errors:     return against the sweep -1: two reads, 1 returned and 2 expired
   mut_7 races:      eviction in group 9: unexpected event MISMATCH dir 1 tag 0x1b09 line 0x000909
   mut_11 races:     queued way 0, 4: tag 0x82c1 line 0x000233 found 2 times by 1 inserted MemRds
   mut_22 registers: line chain in the last entries: unexpected event MISMATCH dir 1 tag 0x3702 line 0x000c21
   mut_26 registers: expired entries: WRITES_EXPIRED changed by 3, expected 2
   mut_27 registers: expired entries: missing event MISMATCH dir 1 tag 0x3901 line 0x000015

The check for survivor 4 depends on the table's timing: it reaches the one
cycle only while the insert and lookup latencies stay within six cycles of
today's. The expectations themselves hold at any timing.

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (so4)
     - After
   * - mutants, all modules
     - 24 of 30 (80%)
     - 30 of 30 (100%)
   * - mutants, control logic
     - 15 of 20 (75%)
     - 15 of 20 (75%)
   * - bench runs
     - 10 pass
     - 10 pass
   * - races, registers, errors run length (cycles)
     - 108,251, 25,483, 28,235
     - 161,287, 29,955, 57,615

Runs done: m2, ``--only mutants`` before the change (0d3f32f); after it,
``--only bench,coverage`` (both pass) and ``--only mutants``, whose first two
attempts ended when the compiler of the mutated netlist was killed for lack of
memory beside other builds. The third caught 30 of 30 over all modules and 15
of 20 in control logic, and failed only because the mutants' row was still in
``signoff/pending``:

.. code-block:: text

   fail pending/all: nothing fails under the pending row rrc:mutants:all: remove the row

The row was removed. Run m3 (``--only bench,coverage,mutants`` at commit
8b97895) passes all three checks:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 41 s
   PASS  coverage     3 of 3 items passed, 44 s
   PASS  mutants      2 of 2 items passed, 1542 s
   all      100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
   control  75 % (at least 70), 15 of 20 caught (1 others proved equivalent)
   lines    99.402 % (at least 90), 1663 of 1673 covered
   branches 98.124 % (at least 90), 680 of 693 covered

The ten bench runs took 6.0 s of simulation together in Verilator, the
longest (races) 161,287 cycles. Gate-level runs of the new checks were not
done.

The four-state simulator still reports unknown AHB outputs at the first
``hresetn`` check in every run, as listed in the README, and the two-state
runs of sign-off pass. The five survivors of the control draw (write buffer
displaced flag and line chain of entry 8, S2M open message, lookup wait,
shadow valid bits) were not worked on, since that draw passes its bar.
