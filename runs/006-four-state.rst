=====================================
006: four-state runs and reset values
=====================================

The bench runs passed in the two-state runs of sign-off but every one of them
printed BENCH FAIL in the four-state simulator. The bench checked the AHB
outputs at each rising edge of ``hclk`` with ``hresetn`` low, starting with the
first one. At that edge it read the value from before the edge, which no reset
had set yet, so in four states it saw unknown outputs at 3.2 ns in every run.
The two-state runs start from 0 or 1 and passed.

.. code-block:: text

   ERROR at 3.2 ns, cycle 3: AHB outputs unknown during hresetn
   BENCH FAIL (1 errors)

Two checks let this through. ``make bench`` judged a run by the simulator's
exit code, which is 0 on BENCH FAIL, so it passed ten failing runs. The
idle-power script took the steady-state window from RTL runs that printed
BENCH FAIL and read only their markers, and its gate-level runs started every
register from a random value. The recorded idle-power figure (18.4%, run f2)
therefore came from RTL runs that failed.

Fix
===

The interface page now gives, for each output, the edge from which it holds
its reset value (Resets, Outputs in reset). The edges were read from the RTL
and confirmed in simulation: the AHB outputs are reset by the first rising
edge of ``hclk`` with ``hresetn`` low, and the event port by the second rising
edge of ``core_clk`` with ``core_rst_n`` low, because the core reset is
registered once before the core. Checked from the first core edge instead,
the event port is still unknown (``evt_valid x`` at 1.1 ns) in the RTL and
the netlist.

The bench checks those values at each falling edge from that edge on, for
every assertion of each reset, alone or together, in every run. The
four-state reset bench does the same after power-up and for each reset alone
(``hresetn`` in the first wait state of a CONTROL read), and runs on the final
netlist with ``make fourstate-netlist``. ``make gatesim`` runs every bench run
on the final netlist, four-state and two-state. ``make bench``, ``make
gatesim`` and the idle-power script pass a run only when the simulator exits
0 and the bench ends with BENCH PASS.

Results
=======

Branch fourstate from main (c8dfe62), on the RTL and on a copy of the final
netlist of the reference build of main (f2 flow, 81,000 instances). The
"before" runs used main's bench and scripts.

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - After
   * - bench, RTL, four-state (``make bench``)
     - 0 of 10 pass, make passes
     - 10 of 10 pass, 0.3 to 0.9 s a run
   * - bench, RTL, two-state (sign-off ``--only bench``)
     - pass
     - pass, 16 of 16 items, 22 s
   * - bench, final netlist, four-state (``make gatesim``)
     - 0 of 10 pass, nine at 3.2 ns (``test=cases`` was started outside the
       project's root and found no cases)
     - 10 of 10 pass
   * - bench, final netlist, two-state (``make gatesim``)
     - not run
     - 10 of 10 pass
   * - reset bench, RTL (``make fourstate``)
     - passes, 2000 core cycles with known controls, reset values not judged
     - passes, reset values from the defining edge
   * - reset bench, final netlist (``make fourstate-netlist``)
     - not run
     - passes

Run times of ``make gatesim`` on the final netlist, at four threads for the
four-state runs. The two-state option is a trial in this simulator release
and runs on one thread. No four-state run was too long for a gate-level run:
all ten took 57 s together. The two-state pass took 1,004 s, and the whole
target 1,061 s.

.. list-table::
   :header-rows: 1

   * - Run
     - Four-state (s)
     - Two-state (s)
   * - test=workload
     - 3.1
     - 115.1
   * - test=idle
     - 1.9
     - 14.4
   * - test=saturation
     - 4.4
     - 120.9
   * - test=errors
     - 7.1
     - 87.7
   * - test=races
     - 14.9
     - 265.7
   * - test=resets
     - 2.9
     - 80.7
   * - test=offset
     - 1.8
     - 93.0
   * - test=registers
     - 3.4
     - 20.4
   * - test=backpressure
     - 9.5
     - 60.3
   * - test=cases
     - 7.0
     - 146.6

.. code-block:: text

   gatesim: 20 of 20 runs pass, 1061 s
   four-state reset check: 917 core cycles with known controls, 114 core and 40 hclk cycles at reset values, 0 s
   four-state reset check: 917 core cycles with known controls, 114 core and 40 hclk cycles at reset values, 1 s

The idle-power script, run again on the f2 database with passing RTL and
gate-level runs of ``test=idle`` and ``test=workload``, gives the same figure
as before in 100 s. It still misses the bar, as the pending list says.

.. code-block:: text

   standard-cell power: workload 16.50 mW, idle 3.03 mW, ratio 18.4% (bar 15%)

Checks seen to fail
===================

Each new check was run once on a bad input kept outside the repository:

* RTL copy with ``hreadyout`` reset to 0: the bench fails from 5.2 ns ("AHB
  outputs in hresetn"), ``make bench`` stops, and the idle-power script stops
  at its RTL idle run.
* RTL copy with a nonzero event tag in reset: the bench fails from 2.1 ns
  ("event port in core reset"), and so does the reset bench.
* Netlist copy with an inverter in front of the ``hreadyout`` flop's D: the
  reset bench fails from 5.2 ns, both ``make gatesim`` runs of ``test=idle``
  fail, and the idle-power script stops at its gate-level idle run.
* Netlist copy with the ``hresp`` flop's D tied to x: the reset bench reports
  ``hresp x`` in reset and unknown AHB outputs after it.

Open
====

``hreadyout`` does not meet AHB-Lite's rule that a slave holds HREADYOUT high
during reset. It is high only from the first rising edge of ``hclk`` with
``hresetn`` low. In the reset bench it is unknown until 3.21 ns after
power-up, and when ``hresetn`` falls at 761.21 ns in the first wait state of a
CONTROL read it stays low until the next rising edge at 763.21 ns. An
asynchronous assertion just after a rising edge would leave it low for up to
one ``hclk`` cycle. The RTL was not changed; the interface page states the
limit.

The two-state runs use one random start (seed 1). The netlist's ``scan_out``
is not checked in functional operation, because the last flop of several
chains holds data without a reset.
