=====================================================================
013: Tests for the surviving mutants and release runs r4 and r5 (1.2)
=====================================================================

Release 1.1 met the mutant bars with survivors left in both draws, and the
message model had two survivors of its own. On a host about three times
slower than this one, a clean ``make signoff`` of release 1.1 failed on two
time-outs that were set for this host. Release 1.2 gives every survivor a test
or a traced reason, sets the sign-off command's patience and the project's
own limits from times measured here, and keeps the layout of 1.1.

Run r4 is ``make signoff`` from a clean clone of commit 6bcd445 with an
empty build folder, on 8 threads with sign-off at ``-j 4``. The figures below
are r4's unless another run is named.

The survivors
=============

Each survivor was read in the mutant report of the last whole sign-off of
release 1.1 and traced through the RTL before its test was written. Each
mutant changes one entry, set or counter, not every one: the inverted drain
condition changes only ``entry_displaced`` of entry 5, the stuck
``line_successor[8]`` only the predecessor index of entry 8, and the inverted
row update only the valid bits of shadow set 0x9a. Each new check was run on
its mutant (the sign-off report's mutated RTL, built as the bench, with the
mutant selected) and on the design.

.. list-table::
   :header-rows: 1
   :widths: 22 28 30 20

   * - Survivor
     - Why the bench missed it
     - Test
     - Run, added cycles
   * - ``rrc_counters.sv:57``, bit 19 of NDR_ORPHANS stuck at 0 after a
       clear
     - No run counts past 2^19.
     - 524,348 NDR orphans in four-NDR flits at the fastest feed that the
       PHY rule allows, NDR_ORPHANS and S2M_FLITS read below and past bit 19,
       every other counter 0, no event
     - ``ndr_count``, 532,367 (7.0 s)
   * - ``rrc_write_buffer.sv:550``, drain condition of ``entry_displaced``
       inverted
     - A displaced signature is used only when a read returns the old value
       after a newer write of its line drained after the read's insert. The
       random traffic applies a write when it sends the NDR, and the one
       directed case uses entry 1.
     - ``displaced_signatures``: two rounds of eight lines put the newer
       write in every entry, each read returns the older value, 16
       RETURNS_MATCHED and no event
     - ``registers``, about 1,840
   * - ``rrc_write_buffer.sv:584``, ``line_successor[8]`` stuck at 0 in the
       ``line_pred`` update
     - It matters only when a write expires with an older and a younger
       undrained write of its line. The bench expired only the head of a
       chain, and the workload ends before the earliest write expiry.
     - ``expiry_inside_chains``: three lines with two writes that get no NDR
       and a younger write in entries 8, 0 and 15, then a wrong return of
       each, WRITES_EXPIRED 6 and three MISMATCH events with the younger
       write's signature
     - ``registers``, about 3,030
   * - ``rrc_shadow_table.sv:271``, row update of ``valid_bits`` inverted
     - Directed tests checked a handful of sets, not 0x9a, and the random
       traffic's wrong returns are optional MISMATCH events.
     - ``shadow_every_set``: one line in each of the 256 sets, written,
       drained, read and returned wrong, 256 MISMATCH events with their
       shadow signatures
     - ``registers``, about 6,830
   * - ``rrc_flit_parser.sv:478``, ``flit_good`` stuck at 0 in the S2M
       parser's ``message_open``
     - Not visible: see below.
     - none (miss); ``aborted_return`` added for the rule that it touches
     - ``errors``, 1,636
   * - ``rrc_tracker.sv:270``, ``lookup_valid`` stuck at 1 in
       ``lookup_wait``
     - Not visible: see below.
     - none (miss)
     -
   * - message model, a drain that records no loss when it evicts
     - The host's own expectation was set by the same call that wrote the
       loss record, so the mutant removed both.
     - the host marks lost old values itself at every loss
     - ``make model``
   * - message model, an NDR that completes the youngest write of its tag
     - The model never reused a write tag while outstanding.
     - a fourth mode that reuses write tags, with NDRs of one tag in MemWr
       order
     - ``make model``

The failures seen on the mutants:

.. code-block:: text

   ndr_count:     ERROR at 532367.2 ns, cycle 532262: past bit 19: NDR_ORPHANS changed by 60, expected 524348
   registers:     ERROR at 31326.6 ns, cycle 1265: displaced signatures: unexpected event MISMATCH dir 1 tag 0x3b15 line 0x000570 ts 1220
   registers:     ERROR at 34466.6 ns, cycle 2461: expiry inside line chains: missing event MISMATCH dir 1 tag 0x3d00 line 0x0000c0 ts 0
                  (then WRITES_EXPIRED changed by 7, expected 6)
   registers:     ERROR at 39290.6 ns, cycle 4145: shadow table, every set, sets 0x90 to 0x9f: missing event MISMATCH dir 1 tag 0x51cb line 0x009a9a ts 0
   message model: Assertion failed: mismatch with an unknown old value (start state and 11 rules)
   message model: Assertion failed: NDR completes another live write (start state and 4 rules)

Each of the four bench runs ended in BENCH FAIL, and passed on the design and
on the mutated RTL with no mutant selected. ``aborted_return`` passes on the
design and on both invisible mutants. It was seen to fail on a bad input, a
scratch copy of the bench in which the flit that carries the last data slot
passes its CRC (five errors, the first an unexpected MISMATCH).

The counter run is too long for the gate-level runs, which sign-off makes of
every bench run from four starts on two netlists: on this host a run of the
final netlist simulates about 470 core cycles a second (races in r3), so ``ndr_count``
would take over 15 minutes a start. It stands in an extra bench of the
sign-off configuration, which the coverage and mutant checks run and the
gate-level runs and the bench check don't. The release bars count only the
design's own bench, so under ``--release`` (the ECO's sign-off) the counter
mutant counts as a survivor.

Two survivors that no test can show
-----------------------------------

With ``message_open`` never set in the S2M parser, an S2M abort no longer
clears an armed check. When the abort comes after the lookup, the next DRS
header release clears the check, and no body can arrive before it. When a beat
is lost in the two cycles of the lookup, the check is armed, makes one shadow
read and never starts, so no count or event changes. The one effect at the
ports is that the shadow read holds off a drain or purge by a cycle or two,
and the interface page leaves drain timing free (within 16 cycles, either
value allowed to a read inside the window). No test written from the
interface page can require the design's cycle.

``lookup_valid`` follows the DRS header by exactly two cycles with no stall,
so with ``!lookup_valid`` stuck at 1, ``lookup_wait`` differs from the
design only in the cycle after an abort that comes during the lookup. In that
cycle the flop's own update is cleared by ``lookup_valid``, the abort term is
gated by it, and a body release would need a second release within four
beats, which the S2M parser never makes. The equivalence checker, run on the
mutated RTL against the RTL with the script of ``make equiv``, ended
INCONCLUSIVE (no relation found for 1,950 registers), so this rests on the
trace. Both are listed as misses in the README and as findings V1 and V2 of
the design review.

The message model's tag-reuse mode also found a limit of the specification:
an NDR of a reused tag completes the oldest tracked write of that tag, so when
NDRs come out of MemWr order, or the older write was not tracked or has
expired, a younger write drains before it reaches memory and a later read of
the memory value is a MISMATCH. The interface page now states it (finding
V3).

The release run on a slower host
================================

The constraint audit of each mode was timed alone on this host (sign-off of
sdc, exceptions, clocks and constrained on release 1.0's database, ``-j 4``,
49.6 minutes in all) with the growth of its output and samples of the timer's
stack:

.. list-table::
   :header-rows: 1

   * - Step of the functional mode's audit at SS
     - Minutes
   * - reading, constraints, full timing, the 35,453 data pins
     - 3.5
   * - clock pairs, first pass
     - 3.0
   * - one path search per port, first pass (430 ports)
     - 10.5
   * - the 32 exceptions' coverage
     - 1.7
   * - clock pairs, second pass
     - 4.8
   * - one path search per port, second pass
     - 17
   * - in all (the shift mode's audit, beside it: 36.1)
     - 40.8

Each port's search visits every one of the 39,000 endpoints, about 1.5 s a
port, so the audit grows with ports times endpoints. The data-pin loop takes
little. In scratch timing sessions on 46 sample ports, the 12 crossing bounds
that start from a whole clock added 72% to the search time, because an
exception from a clock is carried on every path of that clock, while the FIFO
entry bounds (1,112 cells each) added 6%. Naming the registers that launch
into each synchronizer in place of the clock gave the same endpoints for
every constraint (``make exceptions``, 752 in func and 710 in shift), the
same setup and hold slack at every endpoint at SS and FF in both modes, and
an audit of 33.2 and 30.1 minutes. Synthesis reads the same file, though,
and the rewrite gave 67,575 cells against 68,633, so the layout would not
have been release 1.1's. The constraints were left as they are. That scratch
rebuild also showed that the synthesis, floorplan and placement stages did
not depend on the shared constraint file that ``func.sdc`` sources; they do
now.

The limits were then set from the times measured here, each at least three
times the measured time:

.. list-table::
   :header-rows: 1

   * - Step
     - Measured here
     - Limit
   * - constraint audit, one mode (sign-off, time-out 60 minutes)
     - 40.8 minutes alone, about 62 in a whole run (r3)
     - ``patience = 4``: 240 minutes
   * - one gate-level run of ``make gatesim`` (two-state races)
     - 488 s on two cores, 345 s in r3
     - 1,500 s (was 900 s)
   * - four-state reset check, RTL and netlist
     - 0.2 s and 1.7 s
     - 600 s, kept
   * - scan shift through the chains
     - 3.9 s
     - 900 s, kept
   * - idle power, longest step (workload power report)
     - 54.6 s
     - 900 s, kept
   * - CI, ``make place`` and ``make equiv``
     - 47 s and 116 s
     - 1,200 s and 1,800 s, kept

Run r4
======

r4 took the flow to GDS and views, signed off release 1.0's database and
ran every project script on it, then built the ECO and signed it off under
the release bars. Release 1.0's sign-off passed (29 passed), with mutants
caught 30 of 30 over all modules and 18 of 20 in control logic; the counter
mutant (17) was caught by ``rrc_tb.test=ndr_count``, and 90, 91 and 109 by
the ``registers`` run. Survivors 93 and 95 are the two above. Coverage stayed
at 99.4% of lines and 98.0% of branches. Every project script passed on both
databases (targets 26 of 26, scan shift 16 of 16, gatesim 20 of 20 and 22 of
22, idle power 11.1%, port-arcs on the ECO). The longest two-state gate-level
run took 576 s under load, against the new limit of 1,500 s.

Release 1.0's final def, both netlists, the SPEF of three corners, the LEF,
the Liberty of three corners and the SDC of both modes are byte-identical to
r3's. The GDS differs only in the 211 date stamps of its library and
structure headers (the records compared with those stamps left out).

The ECO's sign-off failed on one check. To gain time, a second sign-off of
the ECO (r4e, ``make eco-signoff`` in another clone of the same commit, on a
copy of r4's release 1.0 database) was started beside r4. Both runs compiled
the ECO's mutant bench at the same time (one compile of that bench alone
reached 28.6 GB in r5), and the compiler was killed in both:

.. code-block:: text

   ERROR mutants      0 of 1 items passed, 2587 s
           error run: make exited with 2: c++: fatal error: Killed signal terminated program cc1plus
   SIGNOFF FAIL rrc_eco (not signed off): 28 passed; failed: mutants

Every other check of the ECO passed in both runs, and its record check
compared 24 of 24 figures. The ECO's sign-off had to be run again alone,
with no other sign-off on the machine (run r5). The audit of the
functional mode in r4 took about 41 minutes beside the rest of the run, inside the
new 240-minute time-out.

Run r5
======

r5 is ``make gds views`` and then ``make eco-signoff ECO=hreadyout_reset``
from a clean clone of commit ddae83a with an empty build folder, on 8
threads with the sign-off command at ``-j 4`` and nothing else on the
machine once the ECO's sign-off had started (a CI rehearsal started
beside it was stopped at once). Commit ddae83a differs from 6bcd445 only in
the README, this record and the CI script. The flow to GDS and views took
4 minutes, the ECO with its views 2.5 minutes, the ECO's sign-off 87 minutes
and the project scripts 27 minutes.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 5195 s
           note: survivor 17 (all): rtl/rrc_counters.sv:57: bit 19 of the value after 'counters[n] <= '0;' stuck at 0, ...
           note: survivor 93 (control): rtl/rrc_flit_parser.sv:478: u_parser_s2m.flit_good stuck at 0 in ...
           note: survivor 95 (control): rtl/rrc_tracker.sv:270: u_tracker.u_req_table.lookup_valid stuck at 1 in ...
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS rrc_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Mutants were caught 29 of 30 over all modules and 18 of 20 in control
logic. Under ``--release`` only the design's own bench counts, so the
counter mutant 17, which the ``ndr_count`` run of the extra bench catches
(r4), stands as a survivor; 93 and 95 are the two invisible mutants above.
Coverage was 99.4% of lines and 98.0% of branches, setup +38.8 ps at SS,
hold +14.5 ps at FF and +28.6 ps at SS, power 44.893 mW and IR drop 5.1 mV,
the figures of r3 and r4.

Every project script passed on the ECO's database: targets 26 of 26,
views-check, exceptions (752 endpoints in func, 710 in shift), scan shift
16 of 16 chains, the four-state reset checks of RTL and netlist, gatesim 22
of 22 (the longest, two-state ``races``, 420 s), idle power 11.1%, and
port-arcs of ``hresetn`` to ``hreadyout`` (setup +224.3 ps and hold +69.6 ps
at SS, setup +292.9 ps and hold +31.1 ps at FF).

No file of r3 or r4 is left on this machine, so r5's views were not compared
byte by byte with theirs; its sign-off figures lie within the record check's
bounds of runs/signoff.csv, and its slacks, power and project figures equal
r4's. For a later comparison, the first 16 hex digits of the SHA-256 of the
ECO's hand-off views in r5 (the GDS carries date stamps and is left out):

.. list-table::
   :header-rows: 1

   * - View
     - SHA-256, first 16 digits
   * - final def
     - 2fe826d105b287cb
   * - netlist ``rrc.v``
     - 4031cf4235ac8145
   * - LEF
     - abf64627e7632e28
   * - Liberty slow, typical, fast
     - c04a7a01abd9aaaf, 20f4aa2e62d8d432, 2e4e6fb6ce0272e3
   * - SDC func, shift
     - 081caa6b85c230d8, c15521b71a97738b
   * - SPEF (one file, the same for the three corners)
     - fcf88a1091a5171a

Memory, sampled every 20 s during r5: one compile of the mutant bench took
28.6 GB, and the machine's use peaked at 38.6 GB, with the sign-off command
itself at 8.4 GB. A CI rehearsal at ``-j 8`` before r5 compiled the mutant
benches of the design's bench and of the extra bench at once, and the
compiler was killed again, so CI's function checks now run at ``-j 4``.

After r5, ``make ci`` on a clean clone of commit ddae83a with an empty build
folder and an empty HOME, alone on the machine, passed 6 of 6 steps in 67
minutes: the sign-off's function checks took 61 minutes (mutants 3,665 s, the
two bench builds one after the other), the flow through placement 37 s, the
equivalence of the placed netlist 62 s and the early sign-off 233 s. Its
largest process was one compile of 29.0 GB.
