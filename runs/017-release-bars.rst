=====================================================
017: release 1.5 under the release bars (run r9)
=====================================================

Run r8 renewed the sign-off record of release 1.5 without the release bars,
because a pending row was still listed when it started. With
``signoff/pending`` empty, ``make signoff`` applies the release bars
(``--release``) and compares the run's figures with ``runs/signoff.csv``.
Run r9 is that run.

The run
=======

``make signoff`` from a clean clone of commit cd28f19, with ``build/`` a
link to an empty folder, the default 8 threads for the flow and the sign-off
command at ``-j 4``. No other build or run used the host meanwhile. Commit cd28f19 differs
from c623f2c, which r8 built, only in the sign-off record, the empty
pending list and the documents. The flow rebuilt the block from the RTL;
its final DEF and netlist are byte-identical to r8's (``cmp``).

The clone had no locked copy beside it, so the lock check had nothing to
compare (N/A). ``signoff run signoff/rrc.toml --only lock`` in the working
checkout, beside the locked copy, passed its three items on the same files.

Sign-off
========

.. code-block:: text

   signoff 1.6d: rrc (block, asap7)
   PASS  coverage     3 of 3 items passed, 2343 s
   PASS  bench        17 of 17 items passed, 2349 s
   PASS  slack        36 of 36 items passed, 2567 s
   PASS  ir           2 of 2 items passed, 3040 s
   PASS  rtl          7 of 7 items passed, 3144 s
           note: not a full proof: 256 of 54298 compare points rest on 20000 random cycles (...)
   PASS  gatesim      22 of 22 items passed, 3664 s
   PASS  drc          3 of 3 items passed, 3862 s
           note: 42876 markers lie in 12 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 4040 s
           note: survivor 17 (all): rtl/rrc_counters.sv:57: bit 19 of the value after 'counters[n] <= '0;' stuck at 0, ...
           note: survivor 93 (control): rtl/rrc_flit_parser.sv:478: u_parser_s2m.flit_good stuck at 0 in ...
           note: survivor 95 (control): rtl/rrc_tracker.sv:274: u_tracker.u_req_table.lookup_valid stuck at 1 in ...
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS rrc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every item of every check equals r8's, with these exceptions, each read in
both reports:

- Coverage and mutants count the design's own bench alone, as the release
  bars ask: lines 99.3% (1,678 of 1,690), branches 97.9% (683 of 698),
  mutants 29 of 30 (96.7%) and 18 of 20 (90.0%). The all-module survivor is
  the counter mutant 17, which the ``ndr_count`` run of an extra bench
  catches (design review V4); 93 and 95 are the two control survivors of
  record 013.
- The netlist-to-RTL proof settled 17,524 of 17,780 registers (17,327 in
  r8); 256 compare points rest on 20,000 random cycles (453 in r8).
- Goals passed (setup 82.1 ps against the 80 ps goal), and record compared
  all 20 figures with ``runs/signoff.csv``: each equals its recorded value.

Timing, power, IR drop, DRC and the clock figures are r8's: setup +82.1 ps
(``func``) and +279.8 ps (``shift``) at SS, hold +32.9 ps at SS and
+12.9 ps at FF, power 42.96 mW on the workload at TT, IR drop 0.43% on VDD
and 0.48% on VSS.

Project scripts
===============

Every project script passed on r9's database, with the figures that they
gave in r8 (the logs differ only in run times):

- ``make targets``: 26 passed, 0 failed; ``core_clk`` insertion 298.8 ps and
  skew 41.7 ps over 15,121 registers, forwarded clocks 117.5 and 135.8 ps,
  capture skew at most 3.2 ps in a lane and 4.5 ps across a direction, Gray
  bit skew at most 62.6 ps, 99.1% of flops gated, SLVT 3.8%, 560 spare
  cells in place.
- ``make views-check`` passed; ``make exceptions``: 752 endpoints in
  ``func``, 710 in ``shift``.
- ``make scan-shift``: 16 of 16 chains, 4,253 cycles.
- ``make fourstate`` and ``make fourstate-netlist`` passed.
- ``make gatesim``: 22 of 22 runs in 1,232 s, the longest two-state
  ``races`` at 395.0 s.
- ``make idle-power``: full load 14.24 mW, idle 1.81 mW, 12.7% (bar 15%).
- ``make purge-check``: the RTL passes, the copy with the fault fails with
  38 errors.
- ``make port-arcs`` from ``hresetn`` to ``hreadyout`` passed in both modes.

``eco/`` holds no ECO folder, so no ECO sign-off ran.

Time
====

5,758 s in all: the flow from synthesis to GDS and views 5.4 minutes, the
sign-off command 4,040 s and the project scripts 23 minutes. r8 took
11,789 s, with placement seeds and project scripts on a second build beside
it.
