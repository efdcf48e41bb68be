=========================================================
Run 36: repair of four RTL faults, three fresh layouts
=========================================================

Releases 1.1, 2.0 and 3.1 share four faults of ``rtl/`` (*Mondego-ACS design
review*, DR-R1 to DR-R4).
The repair changes ``rtl/`` in commits b1b20d3 and 13f83ed, the testbench in
682452d, and the flow in 6e5d742.
Run 36 laid out each product afresh from its repaired sources on its
release's outline and pins, and signed each off whole with ``--record``:
``make -j3 eco1-gds two-macs-gds eco2-gds`` and the pictures, then
``signoff run signoff/<level>.toml --record -j 5`` for the three levels side
by side, then each product's timing record, own checks, views and model
check (the steps that follow the sign-off in ``make signoff``), on the
15-core machine of the earlier runs.
The tree was commit 6e5d742 with uncommitted changes to the documents only.

Causes and fixes
================

Each macro's leaf clock was closed from the core reset on, and the reset
dropped ``BIST_EN`` at the macro pins at once, so after a core reset in the
BIST a macro's first access fell on the edge at which it first saw
``BIST_EN`` low (DR-R1).
The macro clocks now run through the reset and two edges past it, and
``BIST_EN`` falls one edge after the enables.
A disabled path's clock did not open for the edges that its controller needs
to register the next filter (DR-R2); it now opens for two cycles after each
strobe and publish and for cycles A + 1 to A + 3 of a settings write.
The tracker took an output whose job started before a restart against the
cleared y_prev (DR-R3); a first-output flag per path now makes that output
only replace y_prev.
The core reset cleared the macro enables and the coefficient host select
between clock edges (DR-R4); every flop that drives a macro's enable, write,
read, address or BIST pin now takes the reset at a clock edge.

The bench gained core resets between clock edges (``core_reset``), core
resets in and after the March (``mbist``), a disabled path's controller in
both modes and a restart between a job's start and its output (``limits``).
Release 1.0's RTL (commit 5f06782) with the new bench:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - run
     - release RTL
     - repaired RTL
   * - ``core_reset``
     - passes, because the assertion that sees DR-R4 came with its fix
     - passes
   * - ``mbist``
     - fails: "access next to a BIST_EN change" in
       ``u_coef_bank.g_macro[4]``
     - passes
   * - ``limits``
     - fails: path 0's output 119407d0 where filter 28 gives 089103cf; with
       the restart case moved first, ``PEAK[0]`` reads 00004701 where the
       tracker image gives 0
     - passes

A probe bound a watcher to every macro in the main bench, checking that each
select and access pin moves only while ``clk`` is high: all 13 runs of
``acs`` passed on the repaired RTL, but the sign-off's design check refuses
a bench that reaches inside the design, so the watcher was not kept.
The clock request bench's numbers that the repair changed were tightened by
one cycle in copies of the bench, and each copy failed on the repaired RTL
(``tb/README.rst``, section Clock request bench).

First sign-off and the capacitance margin
=========================================

The first whole sign-off of the three layouts at commit 682452d failed one
check, the two-MAC layout's electrical check:

::

   fail capacitance/func/slow_1p08V_125C: 2 pins over; worst rebuffer13272/X 307.3 fF (at most 300), rebuffer11892/X 307.1 fF (at most 300)

Both are ``sg13g2_buf_1`` repair buffers that drive about 660 µm to the
tracker.
The flow's own extraction reads 0.28 pF on those nets, so its last stage
found no violation and kept the filled design.
The stage now runs ``repair_design -cap_margin 15`` on the routed wires and
keeps the filled design only when no cell changes (``flow/eco.tcl``).
It repaired 1 cell of the one-MAC layout, 3 of the two-MAC and 3 of the
compact, and rerouted 2, 6 and 6 nets with no rule or antenna violation; the
other checks of that first sign-off had passed up to the point where it was
stopped.

Verdicts
========

::

   SIGNOFF PASS acs_eco1: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS acs_two_macs: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS acs_compact_eco2: 30 passed; not applicable: frozen, rebuilt, levels, record
   scan_shift: PASS on build/own_checks_eco1/netlist/acs.v: 8 chains, 4377 flops, every macro enable low in shift
   power: PASS on build/own_checks_eco1/netlist/acs.v at the slow corner: idle 5.31% (at most 15%), partial load 29.22% (at most 40%), standby 5.31% (at most 15%) and 100.07% of idle (100 +/- 3%)
   power: PASS on build/own_checks_two_macs/netlist/acs_two_macs.v at the slow corner: idle 4.02% (at most 15%), partial load 24.90% (at most 40%), standby 4.03% (at most 15%) and 100.10% of idle (100 +/- 3%)
   power: PASS on build/own_checks_eco2/netlist/acs_compact.v at the slow corner: idle 4.05% (at most 15%), partial load 25.06% (at most 40%), standby 4.05% (at most 15%) and 100.10% of idle (100 +/- 3%), stall 100.01% of its reference (100 +/- 3%)
   clock_bench: stall_states: u_cg_mon closed from W-548 at the latest after 4 stalls, D+3 after the drop, bound W+12
   model check: PASS every port group and clock within the bound at slow, typ, fast   (three times)

``record`` is not applicable in a run that writes the figures: the run wrote
25, 26 and 26 figures to ``runs/signoff.csv``, in place of the releases'
rows.
Every own check of the three products passed, with the clock-request bench
on release 1.0's and release 3.0's RTL failing as it must, the spare rules
failing on their three bad netlists and the current-density checks failing
on their bad inputs.

.. list-table:: Releases against the repaired layouts (sign-off, slow corner for setup, fast for hold)
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - figure
     - 1.1 (run 25)
     - ``acs_eco1``
     - 2.0 (run 29)
     - ``acs_two_macs``
     - 3.1 (run 34)
     - ``acs_compact_eco2``
   * - setup slack, every mode (ns)
     - +0.859
     - +0.681
     - +0.757
     - +0.370
     - +0.044
     - +0.473
   * - hold slack (ns)
     - +0.049
     - +0.050
     - +0.044
     - +0.057
     - +0.074
     - +0.066
   * - synthesized cells
     - 29,882
     - 29,998
     - 36,118
     - 36,298
     - 36,157
     - 36,352
   * - placed cells, registers
     - 37,393
     - 37,190, 4,377
     - 43,651
     - 43,935, 4,787
     - 44,901
     - 44,921, 4,802
   * - overflow before detailed routing (tracks)
     - 132
     - 205
     - 76
     - 1,022
     - 2,129 (release 3.0)
     - 1,879
   * - power in the sign-off's window (mW)
     - 20.28
     - 20.17
     - 37.10
     - 36.94
     - 37.71
     - 37.54
   * - static IR drop, worst rail
     - 0.23%
     - 0.26% (2.81 mV)
     - 0.31%
     - 0.32% (3.42 mV)
     - 0.31%
     - 0.34% (3.69 mV)
   * - clock insertion and skew, ``clk`` (ns)
     - not in run 25
     - 2.009, 0.261
     - 2.168, 0.178
     - 2.245, 0.233
     - 2.322, 0.549
     - 2.249, 0.265
   * - flops behind clock gates
     - 97.54%
     - 97.33%
     - 97.75%
     - 97.56%
     - 97.76%
     - 97.56%

The worst setup paths are ``in_valid[2]`` to ``u_path2.sample_q_q[15]``
(one MAC), ``u_mon.g_result[1].upper_q[2]`` to ``u_ctrl1.offset[0]`` (two
MACs) and ``u_path0.sample_n_q[2]`` to ``u_mon.frame_state[0]`` (compact).
The worst hold is into an SRAM data or address pin in each layout.
DRC (862 rules), LVS, antennas and routing are clean on all three, and the
three outlines, cores and pins equal the releases', as the floorplan check
requires.

``make signoff`` on a clean clone of commit ad12385, whose tree differs from
6e5d742 in documents only, with an empty home folder and nothing else
running, took 51.7 minutes (18:10:57 to 19:02:39 UTC) and exited with 0:
SIGNOFF PASS for the three products, with ``record`` passing 27, 28 and 28
figures against the rows above, every own check, view and model check
passing, and the six synthesized netlists and final DEFs equal to this run's
(``make release-rebuild-check``).
The clone lay apart from the locked limits, so ``lock`` was not applicable
there.

``bash .ci/run`` on a clean clone of commit 6e5d742 with an empty home
folder, with nothing else running, took 11.1 minutes (17:48:21 to 17:59:26
UTC) and exited with 0.

Coverage is 98.75% of lines and 98.50% of branches (compact 98.76% and
98.51%), and the mutant draw, the same for the three, caught 27 of 30 and
19 of 20 with both benches and 24 and 16 with the design's own bench alone
(``tb/README.rst``, section Mutants).
Each product's faults check caught all 14 of its faults, the four of the
repair among them.

What is open
============

* The two-MAC layout's global route overflows by 1,022 tracks before
  detailed routing, against 76 in release 2.0, and its setup slack fell from
  +0.757 to +0.370 ns; the detailed router clears the overflow with no
  violation. The cause was not studied.
* ``signoff run signoff/<level>.toml --release -j 5`` on each of the three
  layouts, side by side from 19:05 UTC, printed SIGNOFF FAIL on ``mutants``
  alone (``fail all: 80 % (at least 85), 24 of 30 caught (2 others proved
  equivalent)``), every other check passing. At a release the clock request
  bench does not count, and the six mutants that only it catches change no
  port; the proof that would replace them did not conclude.
* The bench sees DR-R4 only through the RTL's own assertions, which came
  with the fix, so it cannot fail on release RTL for that fault; the fault
  ``drr4_macro_inputs_cleared_at_once`` shows it failing with the fix taken
  out.
* The stage's capacitance margin rests on one pair of nets; slew was not
  given a margin, and the sign-off's slew check passed on all three.
