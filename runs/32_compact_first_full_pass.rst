==================================================
Run 32: the compact's first full pass and sign-off
==================================================

Run 32 takes the compact derivative ``acs_compact`` from synthesis to GDS in
the arrangement that run 30 chose, with the spare clusters of run 31, and signs
it off whole.
It ran on the development build of commit 61ee5ca, whose flow scripts are
those of commit b3f3d90 but for the added hold report of the placement
judgement, in this order:

* ``make compact-gds compact-final-picture compact-units-picture`` (1.5 min on
  8 threads from synthesis to GDS),
* ``signoff run signoff/acs_compact.toml --record -j 12`` (26 min), which
  wrote the compact's rows of ``runs/signoff.csv`` (commit 65e082a),
* ``make compact-timing-record``, ``make bench-compact``,
  ``make compact-own-checks``, ``make compact-handoff`` and
  ``make compact-handoff-check`` (20 min in all),
* ``make compact-equiv compact-check-floorplan`` on the placed database.

Sign-off
========

::

   PASS  placement    3 of 3 items passed, 22 s
   PASS  equiv        6 of 6 items passed, 145 s
   PASS  slack        60 of 60 items passed, 298 s
   PASS  clocks       24 of 24 items passed, 395 s
   PASS  power        4 of 4 items passed, 459 s
   PASS  ir           2 of 2 items passed, 511 s
   PASS  lvs          12 of 12 items passed, 630 s
   PASS  drc          3 of 3 items passed, 1412 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       10 of 10 items passed, 128 s
   N/A   record       26 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS acs_compact: 30 passed; not applicable: frozen, rebuilt, levels, record

.. list-table:: Sign-off of ``acs_compact`` against release 2.0
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - ``acs_compact`` (run 32)
     - release 2.0 (runs 27 and 29)
   * - die (µm)
     - 1,969.92 x 1,317.48
     - 2,121.12 x 1,415.76
   * - cells, synthesized and placed
     - 36,118 and 44,901
     - 36,118 and 43,651
   * - utilization, floorplan and routed
     - 65.1% and 71.2%
     - 56.2% and 61.0%
   * - setup slack, slow corner, every mode (ns)
     - +0.044 (recovery in shift mode), +0.346 (functional setup)
     - +0.757
   * - hold slack, fast corner (ns)
     - +0.071
     - +0.044
   * - clock skew and insertion, ``clk`` (ns)
     - 0.383 and 2.318
     - 0.178 and 2.168
   * - overflow before detailed routing, violations after
     - 2,129 tracks, 0
     - 76 tracks, 0
   * - wire length (µm)
     - 3,669,374
     - 3,454,490
   * - DRC markers and LVS
     - 0, clean
     - 0, clean
   * - static IR drop in the sustained window, worst rail
     - 0.31% (3.38 mV, VSS), VDD 0.29% (3.10 mV)
     - 0.31% (3.39 mV)
   * - full-load power in the sustained window
     - 37.51 mW
     - 37.10 mW
   * - coverage, lines and branches
     - 98.7% and 98.4%
     - 98.7% and 98.4%
   * - mutants caught, all and control
     - 96.7% and 95.0%
     - 96.7% and 95.0%
   * - faults
     - 10 of 10
     - 10 of 10

The tightest item is the recovery check from ``rst_n`` to
``u_path3.sample_valid_q`` in shift mode, where the reset port drives the
registers' resets directly: +0.044 ns at the slow corner.
``u_path3.sample_valid_q`` is also the latest register of the tree (2.58 ns
against a mean of 2.32 ns at the port registers).
The global placement put it in the south-west corner with the rest of
``u_path3`` at (120, 268) µm, and the timing-driven placement, after the unit
regions were released, moved it into the channel between ``u_coef3`` and
``u_coef2`` at (229, 476) µm.
Its clock there arrives 168 ps after any other register's, which nearly
doubles the skew at the registers (0.216 ns without it), and the reset's
recovery path to it runs through about 40 buffers.
Holding the paths' registers in their region through the timing-driven
placement would mend it; that was not tried, since every target is met.
The functional setup's worst path runs from ``in_valid[2]`` to
``u_path2.sample_i_q[0]`` (+0.346 ns), the worst hold path into
``A_BIST_ADDR[7]`` of ``u_mon_work`` (+0.071 ns), and the coefficient reads
have +1.156 ns at worst (``u_coef2``, the others +1.230 to +1.587 ns).
The flow's own timing read +0.618 ns of functional setup, since it extracts
with the platform's via resistance.
The global route of the route stage, after the clock tree and the hold
buffers, overflowed by 2,129 tracks (``GRT-9038``, last iteration), against
1,828 at the placement judgement, and the detailed router finished with no
violation and no antenna.

Own checks
==========

On the final netlist, with the sign-off's parasitics:

::

   scan_shift: PASS on build/own_checks_compact/netlist/acs_compact.v: 8 chains, 4764 flops, 35 spare flops apart, every macro enable low in shift
   clock_gating: PASS ... 4657 of 4764 flops (97.75%) behind a gate, at least 92% asked, 35 spare flops and 35 spare gates apart
   power: leakage spread 34.97 uW is 3.47% of standard-cell idle power at the slow corner (1.009 mW), which derives a standby tolerance of 4%
   power: PASS ... at the slow corner: idle 3.45% (at most 15%), partial load 24.42% (at most 40%), standby 3.45% (at most 15%) and 100.11% of idle (100 +/- 4%)
   clock_bench: standby_cases: u_cg_mon closed from A+10 at the latest after 15 disables of every path, bound A+12
   check: pass 0 of 35 spare flops on a chain
   check: floorplan and scan pass
   current_density: PASS every segment and via within its limit at 1.25 x 37.5126 mW, worst 32.60%: VDD Metal1 cell pin 0.26 um wide
   model check: PASS every port group and clock within the bound at slow, typ, fast

Each check that counts spares was seen failing on three bad copies of the
netlist (a spare of a kind that no cluster holds, a spare input driven by
``clk``, a spare tie cell driving a design cell), and the current-density
check on a limit at 1% and on a raised rail segment
(``make compact-spares-bad-input``, ``make compact-current-density-bad-input``).
The bench passed its 17 runs on the compact's sources in 87 s
(``make bench-compact``), and the formal equivalence of the placed netlist with
the RTL found no difference.

Pictures
========

.. image:: ../doc/images/acs_compact_routed.png

``doc/images/acs_compact_routed.png`` is drawn from the final GDS by
``flow/picture_gds.py`` and ``doc/images/acs_compact_units.png`` (run 30) from
the placed DEF by ``flow/picture_units.py``.

What was not checked
====================

The clock-request bench's check of the spare clock gates is open: the bench
files every ``sg13g2_slgcp_1`` under a unit, and the spares use
``sg13g2_lgcp_1`` because the bench is locked (run 31).
The sign-off's gate simulation does not run the clock-request bench; it ran on
the routed netlist through ``make compact-clock-bench`` only.
No metal-only change was tried on the spares.
