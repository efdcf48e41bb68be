=========================================================
Run 29: release 2.0 of the derivative, with both releases
=========================================================

Run 29 is ``make signoff`` on a fresh clone of commit 2e4ab5f in
``/work/rel20``, with an empty ``build/`` folder and an empty home folder, on
the 15-core machine of the earlier runs, followed by
``signoff run signoff/acs_two_macs.toml --release -j 8`` on the database that
it built.
``make signoff`` ran its two chains side by side, as the Makefile fixes:
release 1.0 to GDS, its whole sign-off (8 threads), its views, model check and
own checks, then engineering change 1, its whole sign-off (8 threads), views,
model check and own checks; beside them the derivative to GDS (8 threads in
the router's stages), its whole sign-off (6 threads), timing record, bench,
own checks with the current density, views and model check, then release
1.1's layout over the derivative's sustained window with its current density.
It took 82 minutes (04:56 to 06:19 UTC) and exited with 0.
The release run took 19 minutes (06:20 to 06:40 UTC) on 8 threads and
printed SIGNOFF PASS with nothing open.

The clone lies beside the locked limits, so ``lock`` ran in every
configuration and passed.

Verdicts
========

::

   build/synth/acs.v: OK
   build/flow/6_final.def: OK
   build/eco1/synth/acs.v: OK
   build/eco1/flow/6_final.def: OK
   SIGNOFF PASS acs: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS acs_two_macs: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS acs_eco1: 32 passed; not applicable: rebuilt, levels
   model check: PASS every port group and clock within the bound at slow, typ, fast   (three times)
   SIGNOFF PARTIAL acs_eco1_sustained (not signed off): 2 passed; not run: ...
   SIGNOFF PASS acs_two_macs: 31 passed; not applicable: frozen, rebuilt, levels   (--release)

The four release files equal run 25's (``make release-rebuild-check``), and
every figure of both releases' sign-offs equals run 27's.
The derivative's synthesized netlist and final DEF equal run 27's byte for
byte; its GDS differs only in the date fields of the library and structure
headers.
So release 2.0 is the layout of the derivative's first full pass.
The partial verdict is the analysis of release 1.1 (``make
eco1-sustained-analysis``), which runs power and IR drop only.

Sustained full load
===================

The derivative's sign-off now takes its full-load power and IR drop from
``sustained_start_ns`` to the last output.
The bench prints that figure when it is built with ``ACS_TB_SUSTAINED_WINDOW``:
the cycle by which every path has put out a job of all 128 taps and has had
its first monitored frame published.
With two MACs the fill of path 3 decides, and the window is 18,432 cycles
(138,462 ns) of the run's 51,136 cycles after its first output.

.. list-table:: Full-load power of the derivative, slow corner, run 27's layout
   :header-rows: 1
   :widths: 40 20 20 20

   * - window
     - power (mW)
     - SRAMs (mW)
     - IR drop, worst rail
   * - first output to last output (run 27's sign-off)
     - 27.35
     - 3.82
     - 0.28% (3.01 mV)
   * - sustained window (this run's sign-off)
     - 37.10
     - 7.54
     - 0.31% (3.39 mV)
   * - last 16,384 cycles, sign-off's engine
     - 36.60
     - 7.43
     - 0.31% (3.37 mV)
   * - last 16,384 cycles, own power check
     - 36.27
     - 7.37
     -

The last two rows were run before this run on the same layout, with
``signoff run ... --only power,ir`` and a copy of the configuration whose
window starts at 1,246,053 ns, and by the own check of run 27.
So the sign-off's figure stands 2.3% above the own check's: 0.9% is the
difference between the two simulations and power engines over the same
cycles, and 1.4% comes from the window's first 2,048 cycles, which hold a
second round of monitor work on every path and average 41.2 mW.
The drop stays far below the limit of 1.6% at full load.

Release 1.1 keeps its sign-off's window, from the first output (20.28 mW,
0.23%).
Its layout over the sustained window, which with 64 taps the first publish of
path 3 decides (30,533 cycles), gives 22.96 mW and 0.25% (2.73 mV, ``VDD``),
within 0.7% of its own check's 22.80 mW.
This is an analysis of release 1.1's layout, not its sign-off.

Standby tolerance
=================

The own power check now sums, over every standard cell of the netlist, the
least and the greatest leakage that the slow Liberty gives the cell over its
states, and derives the tolerance of standby against idle from the spread.

::

   power: leakage spread 34.57 uW is 3.18% of standard-cell idle power at the slow corner (1.087 mW), which derives a standby tolerance of 4%
   power: PASS ... standby 3.76% (at most 15%) and 100.10% of idle (100 +/- 4%)

On release 1.1's netlist the same sum gives 22.50 to 52.07 µW, 2.86% of its
idle power, so the releases' 3% holds for them and their check is unchanged.
The check stopped before any simulation on a Liberty whose ``sg13g2_tiehi``
has no leakage, and failed on a given tolerance of 0.05%.

Current density
===============

``scripts/current_density`` reads the IR analysis's current in every
segment and via of both rails, scales it to 1.25 times the sustained full
load and compares it with the technology LEF's ``DCCURRENTDENSITY``.
The LEF gives no temperature for its figures.

.. list-table:: Worst current density at 1.25 times sustained full load (% of the limit)
   :header-rows: 1
   :widths: 40 30 30

   * - layer, cut or place
     - ``acs_two_macs``, 37.10 mW
     - release 1.1, 22.96 mW (analysis)
   * - Metal1, a cell's pin stub
     - 32.1
     - 34.1
   * - Metal1 rails
     - 30.6
     - 26.5
   * - Metal4, SRAM supply pins
     - 12.9
     - 8.6
   * - Metal5 straps
     - 18.0
     - 10.3
   * - TopMetal1 straps
     - 4.6
     - 2.7
   * - Via1 to Via4
     - 6.9
     - 4.8
   * - Via4 onto the SRAM pins
     - 3.8
     - 2.0
   * - TopVia1, and the worst item at a tap
     - 5.1
     - 2.9
   * - largest current into a tap (mA)
     - 12.70
     - 8.25
   * - items over the limit
     - 0
     - 0

.. list-table:: Taps at 1.25 times sustained full load: current fed (mA) and worst segment or via at the tap (% of the limit)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - rail and tap
     - ``acs_two_macs`` (mA)
     - ``acs_two_macs`` (%)
     - release 1.1 (mA)
     - release 1.1 (%)
   * - VDD 1, south-west
     - 12.49
     - 5.1
     - 7.97
     - 2.7
   * - VSS 1, south-west
     - 12.70
     - 4.6
     - 8.25
     - 2.9
   * - VDD 2, south-east
     - 10.63
     - 4.3
     - 5.85
     - 2.0
   * - VSS 2, south-east
     - 10.44
     - 3.7
     - 5.84
     - 2.1
   * - VDD 3, centre
     - 7.54
     - 3.0
     - 5.19
     - 1.9
   * - VSS 3, centre
     - 7.87
     - 3.1
     - 5.30
     - 1.9
   * - VDD 4, north-west
     - 6.53
     - 3.2
     - 4.37
     - 2.2
   * - VSS 4, north-west
     - 6.45
     - 3.0
     - 4.21
     - 2.0
   * - VDD 5, north-east
     - 5.75
     - 3.0
     - 3.21
     - 1.6
   * - VSS 5, north-east
     - 5.48
     - 2.6
     - 2.98
     - 1.5

The worst item at a tap is its TopVia1 array or the TopMetal1 strap beside it.
Each level's bad-input targets ran in the same chain and the check failed on
both as it must::

   current_density: FAIL 82074 over the limit, worst VSS Metal1 cell pin 0.26 um wide, 0.0834 mA, 0.3206 mA/um, 3205.77% of 0.01 mA/um, ...
   current_density: FAIL 1 over the limit, worst VDD Metal1 wire 0.44 um wide, 2.5000 mA, 5.6818 mA/um, 568.18% of 1 mA/um, (5.760, 873.180) to (7.945, 873.180)

The derivative
==============

Every other figure of the derivative's sign-off equals run 27's: setup
+0.757 ns, hold +0.044 ns, 36,118 synthesized and 43,651 placed cells, 61.0%
routed, DRC 0 with the extra rules, LVS clean, coverage 98.7% and 98.4%,
mutants 96.7% and 95.0% (main bench alone 93.3% and 80.0%), faults 10 of 10.
``record`` compared its 28 figures with the rows that a whole ``--record``
run of the same layout wrote (commit e40ef2b), all within 2%.
The own checks and views repeat run 27's: scan shift through 8 chains of
4,764 flops, clock gating 97.75%, idle 3.76% and partial load 24.71% of its
own full load, ``u_cg_mon`` closed from A + 10, floorplan and scan check, the
bench's 17 runs, and the model check at three corners.

Release run
===========

``signoff run signoff/acs_two_macs.toml --release -j 8`` read the same
database and applied the release bars, and no item was pending::

   PASS  drc          3 of 3 items passed, 692 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  mutants      2 of 2 items passed, 834 s
   PASS  faults       10 of 10 items passed, 322 s
   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF PASS acs_two_macs: 31 passed; not applicable: frozen, rebuilt, levels

At the release, where only the main bench counts, it caught 93.3% of all
mutants and 85.0% of the control mutants in its draw, and coverage was 98.7%
of lines and 98.4% of branches.
The survivors are mutants 0, 24, 93, 100 and 102, those of release 1.1's
release run (run 25): 0 (the monitor clock request held by the power read
flag), 93 (the first stage of the core reset synchronizer) and 102 (the BIST
clock request) change only clocks and are caught by the clock-request bench in
the whole run, and 24 and 100 survive every bench for the reasons given in
``tb/README.rst``.
The whole run of ``make signoff`` ran the extra rules of the kit's deck on
the same GDS with no marker.

What was not checked
====================

The sustained window is 1.125 monitor rounds long, so it weighs the first
round's end above the rest; a window of whole rounds is not implemented.
The current-density check judges a cut array by its average current per cut,
because the IR analysis splits an array into resistors without their cut
counts; at an equal share of the cuts, the largest TopVia1 resistor of the
derivative would read 10.35%.
The derived standby tolerance was seen failing only through a given
tolerance, since no standby figure outside 4% could be produced.
The sign-off's ``rtl`` check rests 531 of the derivative's 17,962 compare
points on 20,000 random cycles, as it did in run 27.
CI's time is that of the clean clone named in the README, not of this run.
