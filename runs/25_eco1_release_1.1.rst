=====================================================
Run 25: engineering change 1 and release 1.1
=====================================================

Run 25 is ``make signoff`` on a fresh clone of commit b7f575d with an empty
``build/`` folder, followed by ``signoff run signoff/acs_eco1.toml --release
-j 8 --out build/signoff-eco1-release`` on the database that it built.
``make signoff`` rebuilt release 1.0 from the committed files and signed it
off, made engineering change 1 on its routed database, signed the change off
with its own configuration, built release 1.1's views from it and ran the own
checks on both layouts.
It took 81 minutes on 8 threads and exited with 0.

Release 1.0 came out byte for byte as in run 23 (final DEF), and the changed
DEF equals that of the layout whose figures were recorded for ``acs_eco1`` in
``runs/signoff.csv`` before the run.
Both configurations printed SIGNOFF PASS:

::

   SIGNOFF PASS acs: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS acs_eco1: 32 passed; not applicable: rebuilt, levels

The change
==========

``flow/eco1.tcl`` found, for each path, about 1,810 gates between the restart
flop and the registers, of which 315 reach only the monitor's frame registers
and two to four reach both those and other registers.
It copied the shared gates, moved 15 gate and register inputs to the new frame
restart, and put the AND2 gates before ``capturing[p]`` and
``capture_pending[p]``.
``CTRL[0]`` and the BIST hold then had 9 and 10 loads, so each got a buffer
for its new loads (and, for the BIST hold, the nearest old one).

::

   eco1: eco1_fanout0 takes 3 of the _0041_ net's 9 loads
   eco1: eco1_fanout1 takes 3 of the _1041_ net's 10 loads
   eco1: 28 fill cells taken out
   eco1: 50 nets to route
   eco1: 0 rule violations, 0 antenna violations
   eco1: 63 cells added (26 logic, the rest fill), 28 removed (fill), 0 resized, 0 moved, 105444 unchanged
   eco1: setup slack 0.940 ns, hold slack 0.046 ns, 0 limit violations

Every new cell lies within 9 µm of the gate that it copies or the register
that it feeds, in the monitor's logic below the monitor macros and beside the
restart flops.
The picture marks them in red over the Metal4 and Metal5 wires
(``flow/picture_eco1.py``, ``make eco1-picture``):

.. image:: ../doc/images/acs_eco1_cells.png
   :width: 600
   :alt: the 26 cells of engineering change 1, marked in red in a window of
         about 200 by 160 um in the monitor's logic

.. list-table:: Cells and nets against release 1.0, from the frozen check
   :header-rows: 1
   :widths: 50 50

   * - figure
     - value
   * - cells added
     - 26 (4 NAND2B, 8 AND2, 12 copies of shared gates, 2 BUF2)
   * - cells removed, resized, moved
     - 0, 0, 0 (28 fill cells taken out and the gaps filled again)
   * - nets rerouted
     - 64 by the sign-off's count (50 that the stage took the wires off, and
       the neighbours that the router moved)
   * - ports, pins, pin order, outline, clock tree, placement
     - unchanged

The change is not metal-only, because release 1.0 has no spare cells: every
cell serves the function.
A metal-only version would have needed these 26 cells placed as spares before
the release, with tied inputs, in the monitor's logic and beside the restart
flops and the ``CTRL[0]`` and BIST-hold drivers, and then only the metal of the
touched nets changed.

DR-E4 left open whether the new nets would cross the congested region of the
north band.
They stay in the monitor's logic, and the detailed router finished with no
violation.

The first whole run of the change (run 25a, not kept as a record) failed the
sign-off's electrical check with these two fanouts over 8, which the stage's
own timer had not seen; the buffers and the fresh timing session of
``flow/eco1_report.tcl`` followed.
That run also showed the floorplan check reading its feed points from the
wrong file and the own checks stopping on the netlist's comment line, both
mended before this run.

Sign-off of the change
======================

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - release 1.0 (``acs``)
     - release 1.1 (``acs_eco1``)
   * - setup slack, func, slow
     - +0.859 ns
     - +0.859 ns
   * - hold slack, fast
     - +0.049 ns
     - +0.049 ns
   * - equivalence
     - with the synthesized RTL
     - with the resynthesized patched RTL, and the RTL check with the patched
       RTL
   * - DRC, main and extra rules
     - 0
     - 0
   * - LVS
     - clean
     - clean
   * - IR drop
     - 0.23%
     - 0.23% (2.53 mV)
   * - power, sign-off window
     - 20.27 mW
     - 20.28 mW
   * - gate simulation, synthesized and final netlists
     - 9 runs
     - 11 runs, BIST included
   * - coverage, lines and branches
     - 98.56% and 98.30%
     - 98.71% and 98.45%
   * - mutants, all
     - 29 of 30 (28 by the main bench)
     - 29 of 30 (28 by the main bench)
   * - mutants, control
     - 18 of 20 (15 by the main bench)
     - 19 of 20 (16 by the main bench)
   * - faults
     - 8 of 8
     - 10 of 10, with DR-E2 and DR-E3
   * - ``record``
     - 25 figures within 2%
     - 27 items within 2% of the rows recorded for ``acs_eco1``
   * - ``frozen``
     - not applicable
     - 6 of 6

The survivors of the change's draw are mutant 24 (the BIST's second-operation
flag) and mutant 100 (the ``test_mode`` gate of port A of ``u_mon_work``),
whose reasons are in *Mondego-ACS testbench*, section Mutants.

Targets of the change
=====================

The clock-request bench measured the cycle from which ``u_cg_mon`` stayed
closed after each write that clears every path, against the specification's
A + 12:

::

   acs_clock_tb: u_cg_mon closed from A+10 at the latest after 15 disables of every path, bound A+12
   acs_clock_tb: u_cg_mon closed from A+3 at the latest after 1 disables of every path, bound A+12
   acs_clock_tb: standby window of 20001 cycles, path gates open in 0, u_cg_engine in 0, u_cg_mon in 0, u_cg_track in 0

The disables on sample 64F, 64F + 63 and in the FFT and power passes close
it from A + 10, those on sample 64F + 10 and on the publish sample from A + 3,
and a publish sample in the input register in cycle A from A + 5.
``make eco1-clock-bench`` ran both runs on the routed netlist too: ``u_cg_mon``
open in 0 cycles outside its windows, against 20,426 and 30,351 cycles on
release 1.0 (run 24).

The own power check (``make eco1-power``) measured the standby window with the
sign-off's parasitics of each corner:

.. list-table:: Standard-cell standby power, release 1.0 (run 24) and 1.1
   :header-rows: 1
   :widths: 22 26 26 26

   * - slow corner
     - release 1.0
     - release 1.1
     - target
   * - standby
     - 2.955 mW
     - 1.036 mW
     -
   * - standby / full load
     - 14.27%
     - 5.00%
     - at most 15%
   * - standby / idle from reset
     - 285.66%
     - 100.08%
     - 100% within 3%

At the typical corner release 1.1 gives 4.95% and 99.92%.
In the standby window no clock gate runs.
The standard-cell leakage there is 34.2 µW against idle's 32.7 µW, the kind
of difference that the tolerance allows for, and the rest of both windows'
power is the free-running clock up to the closed root gates.

Own checks on both layouts
==========================

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - check
     - release 1.0
     - release 1.1
   * - scan shift
     - 8 chains, 4,354 flops
     - 8 chains, 4,354 flops
   * - four-state reset
     - pass
     - pass
   * - flops behind clock gates
     - 97.54%
     - 97.54%
   * - idle / full load, slow
     - 4.99% (flow extraction)
     - 5.00% (sign-off's)
   * - partial load / full load, slow
     - 28.87% (flow extraction)
     - 28.91% (sign-off's)
   * - timing-model check
     - within 1.5 ps
     - within 1.5 ps

Release 1.0's power uses the hand-off's own extraction, as in run 23, and
release 1.1's the sign-off's parasitics, which explains the small differences.

Views of release 1.1
====================

``make handoff`` wrote the views from the changed database.
Its parasitics come from a run of the sign-off's extraction alone, whose
files equal those of the whole run but for the date line.
The models' port timing lies within 1.5 ps of the netlist at every corner
(``make handoff-check``), and the clock insertion without derates is 1.736 to
1.986 ns at the slow corner (skew 129 ps), 1.113 to 1.280 ns typical and
0.744 to 0.870 ns fast.

Release run
===========

``signoff run signoff/acs_eco1.toml --release -j 8`` on the changed database
took 16 minutes and printed SIGNOFF PASS with every release bar met and
nothing open:

::

   SIGNOFF PASS acs_eco1: 32 passed; not applicable: rebuilt, levels

As for every release over 10,000 cells it left the kit's extra DRC rules out
(the whole run ran them, with 0 markers) and counted the mutants of the main
bench alone: 28 of 30 (93.3%) and 17 of 20 control mutants (85.0%), with
lines and branches at 98.7% and 98.4%.
Its draw of control mutants differs from the whole run's, as in release 1.0
(run 23): the pending flag of a coefficient access stuck at 1 (mutant 104 of
this RTL) changes only the registers clock, the whole run counts it as caught
by the clock-request bench and missed by the main bench (16 of 20, 80.0%), and
the release run proves that no output changes and draws another in its place.
The release run's survivors are mutants 0 (the monitor clock request held by
the power read flag), 24, 93 (the first stage of the core reset
synchronizer), 100 and 102 (the BIST clock request), of which 0, 93 and 102
change only clocks and are caught by the clock-request bench in the whole
run.
