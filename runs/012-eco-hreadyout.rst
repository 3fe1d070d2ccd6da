=====================================================
012: ECO hreadyout_reset and release run r3 (1.1)
=====================================================

Release 1.0 drove ``hreadyout`` high in reset only from the first rising
edge of ``hclk`` with ``hresetn`` low, from a register with a synchronous
reset. Before that edge the port was unknown after power-up, and it stayed
low when ``hresetn`` fell in a wait state. The ECO ``hreadyout_reset`` makes
the port ``register | !hresetn`` on the released routed database, with a
spare NAND2 and new wiring only. Its review is in the design review (H1 to
H16).

Run e2 was the first sign-off of the ECO, on a copy that
``make eco-change`` built from the working tree before commit 4d888b7 and
that was completed by hand with the testbench and sign-off patches. It
recorded the ECO's figures (``--record``). Run r3 is the release run of 1.1:
``make signoff`` from a clean clone of commit 523fd04 with an empty build
folder, on 8 threads with sign-off at ``-j 4``. It rebuilds release 1.0,
signs it off and runs the project's scripts on it, then builds the ECO in a
copy of the checkout, signs it off under the release bars and runs every
project script on the ECO's database. The figures below are r3's unless
another run is named.

The change
==========

The script finds the port's driver chain by query: output buffer
``output7281``, inverter ``_077153_``, and the ready register
``u_ahb_regs.hreadyout$_SDFF_PP1_`` with its QN net ``_004445_``. It takes
``hresetn`` after its input buffer ``input6857`` (net ``net6857``). Of the
70 spare NAND2 cells, those with their output open and both inputs on a
tie-low cell, it takes the one with the least distance to the register and
the pin together.

.. list-table::
   :header-rows: 1

   * - Cell or pin
     - Place (um)
   * - ``hresetn`` pin, top edge
     - x 3.98
   * - ``input6857``
     - (6.91, 271.89)
   * - ready register
     - (57.62, 271.35)
   * - spare ``spare_2_11_nand``, centre
     - (56.48, 260.96), 31.0 um from register and pin together
   * - ``output7281``
     - (61.13, 271.62)
   * - ``hreadyout`` pin, top edge
     - x 62.93

``NAND(QN, hresetn)`` is ``register | !hresetn``, so the group's inverters
were not needed. The NAND2 drives the output buffer, and the inverter keeps
driving the accept term only. The script routes in a session started from
the frozen def: every other net (96,816) is held as special wiring, the five
changed nets are routed (117 um of global route, no detailed-route
violation, 10 s in all), and their entries replace theirs in a copy of the
frozen def. ``flow/load_def.tcl`` then makes the database, with the 489
unused spare cells locked and untouchable again, and the copy's ``eco``
stage found nothing to repair and passed it through.

.. list-table:: Rerouted nets (wire from the final databases of r2 and r3)
   :header-rows: 1

   * - Net
     - Change
     - Pins before, after
     - Wire before, after (um)
   * - ``_004445_``
     - register QN, gains the NAND2's A
     - 3, 4
     - 13.85, 27.57
   * - ``net6857``
     - buffered ``hresetn``, gains the NAND2's B
     - 2, 3
     - 1.26, 60.93
   * - ``net7281``
     - register value, loses the output buffer
     - 3, 2
     - 6.14, 4.18
   * - ``hreadyout_in_reset``
     - new, NAND2 to the output buffer
     - 0, 2
     - 0, 15.85
   * - ``spare_2_11_low``
     - group's tie net, loses the NAND2's inputs
     - 16, 14
     - 2.84, 2.91

These are the nets that the change needs: each net that gains or loses a
pin must be routed again, and no other. The rest of group ``spare_2_11``
(two inverters, NOR2, AO22, buffer, flop) stays on its tie, and 69 spare
NAND2 cells are left.

Sign-off of the ECO
===================

.. code-block:: text

   PASS  frozen       7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  crossings    7 of 7 items passed
   PASS  bench        17 of 17 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        4 of 4 items passed
   SIGNOFF PASS rrc_eco

.. list-table:: r2 (release 1.0) against r3 (release 1.1), sign-off
   :header-rows: 1

   * - Figure
     - r2
     - r3
   * - setup func SS, TT, FF (ps)
     - +38.8, +221.9, +286.7
     - +38.8, +221.9, +286.7
   * - hold func and shift SS, TT, FF (ps)
     - +28.6, +20.8, +14.5
     - +28.6, +20.8, +14.5
   * - setup shift SS, TT, FF (ps)
     - +279.7, +319.4, +340.0
     - +279.7, +319.4, +340.0
   * - cells added, removed, resized, moved
     - 
     - 0, 0, 0, 0
   * - nets rerouted
     - 
     - 5
   * - wire length (um), vias
     - 679,026, 956,682
     - 679,113, 956,714
   * - power at TT (mW)
     - 44.89
     - 44.89
   * - IR drop, worse rail
     - 0.73%
     - 0.73%
   * - DRC violations (79 of 392 windows)
     - 0
     - 0
   * - mutants caught, all and control
     - 29 of 30, 15 of 20
     - 29 of 30, 15 of 20
   * - coverage, lines and branches
     - 99.4%, 98.0%
     - 99.4%, 98.0%

Setup at SS moved from +38.790 to +38.781 ps, with the extra load on the
QN net. The mutant draw of r3 is that of the patched RTL, and its control
survivors are 90, 91, 93, 95 and 109 (r2: 90, 92, 93, 95, 109).

The new arc
===========

.. list-table:: ``make port-arcs`` (ps)
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup FF
     - Hold SS
     - Hold FF
   * - func, ``hresetn`` to ``hreadyout``
     - +224.3
     - +292.9
     - +69.6
     - +31.1
   * - shift, every path to ``hreadyout``
     - +5785.9
     - +5876.2
     - +128.4
     - +61.4

The arc takes 123.2 ps at SS (input buffer 37.6, NAND2 39.8, output buffer
42.9) of the 400 ps that the AHB budgets leave. In shift ``hresetn`` is held
high, so the arc is not timed there and the port follows the register. On
release 1.0's database the same check fails, since func has no path from
``hresetn`` to ``hreadyout``. The hand-off Liberty models of 1.1 carry a
combinational, negative-unate arc from ``hresetn`` to ``hreadyout``.

Tests
=====

The bench gains the run ``hresetn`` and checks ``hreadyout`` from the
assertion itself: before any ``hclk`` edge at power-up, and 50 ps after every
change of ``hresetn`` or ``hreadyout``. The run drops ``hresetn`` between
edges four times in traffic, in the wait states of a core register write and
in each cycle of an ERROR response, ends each reset with a SCRATCH and a
LOG_SELECT write that must not take effect, and checks a different first
access in the first cycle after each release. The four-state reset bench
checks the port before the first edge too.

On release 1.0 these checks fail, as they must:

.. code-block:: text

   RTL, every run:  AHB outputs at power-up: hreadyout x with hresetn low before the first hclk edge, expected 1
   RTL, hresetn:    5 errors, AHB outputs in hresetn: hreadyout 0 0.050 ns after hresetn fell, expected 1 from the assertion
   RTL, resets:     4 errors
   make fourstate:  hresetn: hreadyout 0 0.5 ns after hresetn fell in a wait state, expected 1
   netlist, fourstate.sh --netlist: FAILED, the same two errors
   netlist, gatesim +test=hresetn: fourstate 5 errors, twostate 4 errors

In the two-state netlist run the random start happened to give the register
1, so the power-up error did not show there. Two RTL mutants made in a
scratch copy (a first access refused after the release, a SCRATCH write
accepted in reset) were each caught by the ``hresetn`` run.

The equivalence checker, run by hand on e2's databases with the patched RTL
as the reference (the script of ``make equiv``, from reset, with ``scan_en``
held at 0 and ``hresetn`` free after the reset), found the ECO's netlist
equivalent, and release 1.0's netlist different at one output,
``hreadyout``.

On the ECO's database every project script passed in r3: ``make targets``
(26 of 26, the spare check naming ``spare_2_11_nand`` as taken),
``make views-check``, ``make exceptions`` (752 endpoints in func, 710 in
shift), ``make scan-shift`` (16 of 16 chains), ``make fourstate`` and
``make fourstate-netlist``, ``make gatesim`` (22 of 22), ``make idle-power``
(11.1%, idle 1.82 mW against 16.40 mW at full load) and ``make port-arcs``.

r3 took 213 minutes and exited 0. Its ECO sign-off (29 passed under the
release bars) gave every figure of e2 but the bench's run time, and its
final def, Liberty views, LEF, readback, exceptions and port arcs are
byte-identical with e2's. The netlist, SPEF and GDS differ in the order of
their nets only, and the spare cells are locked again in r3 (e2's copy
predates that step of ``flow/load_def.tcl``). Release 1.0's part of r3 gave
r2's final def exactly and 29 passed (frozen, antenna, rebuilt, levels and
faults with nothing to judge).

Views readback
==============

In r3 the views readback still took the new arc into the AHB rows: the worst
input setup and both clock-to-output figures came from ``hresetn`` to
``hreadyout``, and the output rows' budget slack shifted that path by the
mean ``hclk`` insertion as if a register had launched it, which printed
-2.3 ps at SS for a path that meets hold by +69.6 ps. Model and block agreed
on every row, so the check passed. Commit 3178f16 gives paths from an input
port straight to an output port rows of their own, compared with no shift.
On e2's views it passes:

.. code-block:: text

   slow     ahb    clock to output, late       279.47    279.41    0.06        1980.2
   slow     ahb    clock to output, early      178.03    178.04   -0.01          80.3
   slow     ahb    input to output setup       251.69    251.71   -0.02         251.7
   slow     ahb    input to output hold         87.41     87.42   -0.01          87.4

and with the arc taken out of the slow model it fails, ``slow ahb input to
output setup: model None, block 251.71``. The late clock to output of the
AHB registers rose from 245.6 ps (release 1.0) to 279.5 ps at SS, since the
ready register now reaches its pin through the NAND2.

Not checked
===========

- No simulation with delays was run. The bench allows 50 ps after each
  change, so a shorter glitch on the port would not be seen.
- A transfer whose address phase is at the last edge in reset and whose data
  phase follows the release is not made, since the bench's master makes one
  transfer at a time.
- Of the mid-traffic drops, two find ``hreadyout`` already high, and their
  places in the cycle are logged rather than checked.
- A low pulse on ``hresetn`` that no edge samples is outside the rules of
  use and was not simulated.
