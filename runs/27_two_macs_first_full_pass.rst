============================================================
Run 27: the derivative's first full pass, with both releases
============================================================

Run 27 is ``make signoff`` on a fresh clone of commit 89db17b with an empty
``build/`` folder and an empty home folder, on the 15-core machine of the
earlier runs.
It built the three levels side by side: release 1.0 to GDS and its views,
engineering change 1 on release 1.0's routed database, and the two-MAC
derivative from its sources to GDS and its views.
It compared the releases' rebuilt files with run 25's, signed off every
level with its configuration, and ran the timing records, the model checks,
the derivative's bench and the own checks of every layout.
It took 74 minutes and exited with 0.

An attempt on commit 7eaccc4 was stopped after 11 minutes, because the
comparison of the releases found no rule to make ``/6_final.odb``: the
Makefile named the change's folders in two rules before it set them.
Commit 89db17b moved the rules, and this run started again from an empty
folder.

Verdicts
========

::

   build/synth/acs.v: OK
   build/flow/6_final.def: OK
   build/eco1/synth/acs.v: OK
   build/eco1/flow/6_final.def: OK
   SIGNOFF PASS acs: 30 passed; not applicable: lock, frozen, rebuilt, levels
   SIGNOFF PASS acs_two_macs: 30 passed; not applicable: lock, frozen, rebuilt, levels
   SIGNOFF PASS acs_eco1: 31 passed; not applicable: lock, rebuilt, levels

The four files are compared by ``make release-rebuild-check`` with the
SHA-256 sums of run 25's files in ``runs/releases.sha256``.
A copy of release 1.0's final DEF with one word changed fails it
(``build/flow/6_final.def: FAILED``, exit 1).
The check ``lock`` had nothing to compare in the clone, whose folder has no
locked limits beside it; run in the working tree at the same commit, it passed
for all three configurations (``LOCK PASS``, 3 of 3 locked files equal).
Every other check ran.

Every fault patch of both releases applied to the changed ``rtl/`` and failed
its test (``acs`` 8 of 8, ``acs_eco1`` 10 of 10), so the one-MAC elaboration
and its tests are shown unchanged three ways, as the specification's section
RTL freeze asks.
The patch of engineering change 1 applied with its ``rtl/acs.sv`` hunk at an
offset of 11 lines, and ``dr16_valid_not_masked`` with its ``acs_path`` hunk
at an offset of 2 lines; both are unchanged.
The releases' figures equal run 25's (setup +0.859 ns, hold +0.049 ns, IR drop
0.23%, idle 4.99% and partial load 28.87% for release 1.0, standby 5.00% and
100.08% of idle for release 1.1), and their mutant draws are those of run 25.

The derivative
==============

.. image:: ../doc/images/acs_two_macs_routed.png
   :width: 600
   :alt: routed acs_two_macs block, drawn from its final GDS: the same
         arrangement as release 1.0 on a die 49 um wider and 30 um taller

.. list-table:: Sign-off of ``acs_two_macs`` against release 1.1
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - ``acs_two_macs`` (run 27)
     - release 1.1 (runs 25 and 27)
   * - cells, synthesized and placed
     - 36,118 and 43,651
     - 29,882 and 37,393
   * - die (µm)
     - 2,121.12 x 1,415.76
     - 2,072.16 x 1,385.52
   * - utilization, routed
     - 61.0%
     - 60.9%
   * - setup slack, slow corner (ns)
     - +0.757
     - +0.859
   * - hold slack, fast corner (ns)
     - +0.044
     - +0.049
   * - clock skew and insertion, ``clk`` (ns)
     - 0.178 and 2.168
     - 0.128 and 2.056
   * - overflow before detailed routing, violations after
     - 76 tracks, 0
     - 132 tracks (release 1.0), 0
   * - DRC markers, main and extra rules, and LVS
     - 0, clean
     - 0, clean
   * - static IR drop at full load, worst rail
     - 0.28% (3.01 mV, VSS)
     - 0.23% (2.53 mV)
   * - full-load power in the sign-off's window
     - 27.35 mW
     - 20.28 mW
   * - coverage, lines and branches
     - 98.7% and 98.4%
     - 98.7% and 98.4%
   * - mutants caught, all and control (main bench alone)
     - 96.7% and 95.0% (93.3% and 80.0%)
     - 96.7% and 95.0% (93.3% and 80.0%)
   * - faults
     - 10 of 10
     - 10 of 10

``record`` compared the derivative's 25 figures with the rows that a whole
sign-off of the same layout had recorded (commit 7eaccc4), and all were
within 2%; the layout of this run is byte for byte that one.
The worst setup path runs inside ``u_mac0`` (``sample_re_q[2]`` to
``rr_low_q[24]``, +0.756 ns in the timing record), the worst hold path into
``A_DIN[53]`` of ``u_coef3`` (+0.044 ns), and the worst coefficient read path
is ``u_coef6``'s (+1.052 ns, the others +1.196 to +1.575 ns).
The timing record's skew of 0.51 ns for ``clk`` runs from the clock pin of
``u_mon_power`` (1.88 ns) to a register at 2.39 ns; the sign-off's 0.178 ns
counts registers only.

The own checks on the derivative's final netlist, with the sign-off's
parasitics:

::

   scan_shift: PASS on build/own_checks_two_macs/netlist/acs_two_macs.v: 8 chains, 4764 flops, every macro enable low in shift
   clock_gating: PASS ... 4657 of 4764 flops (97.75%) behind a gate, at least 92% asked
   power: PASS ... at the slow corner: idle 3.76% (at most 15%), partial load 24.71% (at most 40%), standby 3.76% (at most 15%) and 100.10% of idle (100 +/- 3%)
   clock_bench: standby_cases: u_cg_mon closed from A+10 at the latest after 15 disables of every path, bound A+12
   check: floorplan and scan pass
   bench-two-macs: PASS
   model check: every view names the cell acs_two_macs
   model check: PASS every port group and clock within the bound at slow, typ, fast

.. list-table:: Power of the derivative's workloads, slow corner (mW)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - workload
     - block
     - cells
     - SRAMs
     - ratio
   * - full load
     - 36.270
     - 28.902
     - 7.368
     -
   * - partial load
     - 8.962
     -
     -
     - 24.71% of full load
   * - idle
     -
     - 1.087
     -
     - 3.76% of full-load cells
   * - standby
     - 1.103
     - 1.088
     - 0.015
     - 3.76%, and 100.10% of idle

The four-state reset check passed on the derivative's RTL, the scan chains are
seven on ``clk`` (593 to 741 flops) and one on ``hclk`` (91), and the
derivative's views (netlist, LEF, SPEF at three RC corners, SDC of three modes,
Liberty at three corners and the antenna table) all name ``acs_two_macs``.

What was not checked
====================

``lock`` ran in the working tree, not in the clone.
The derivative's 76 tracks of overflow before detailed routing come from the
route stage's own global route, after the clock tree and repair; its
placement judgement (run 26) read 269.
The standby tolerance of 3% was derived from release 1.0's leakage spread;
the derivative's own spread over all cell states is 3.2% of its idle power,
so the bound is not proven for it, although the measured 100.10% passes.
The gap between the full-load power of the sign-off's window (27.35 mW) and
of the own check's last 16,384 cycles (36.27 mW) is wider than release 1.1's
(20.28 and 22.80 mW).
The sign-off's window starts at the first output, while the 128-tap filters
still fill for 128 samples a path (246 µs of the window's 384 µs, against
123 µs with 64 taps), and the taps beyond the fill are fed as zeros; this would
explain the gap, but no run has measured it.
Commit 18132d4, after this run, added the layout as a prerequisite of the
derivative's netlist and floorplan checks, which ``make signoff`` runs after
the layout anyway.
