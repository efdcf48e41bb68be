==========================================================
Run 34: engineering change 2 in metal, trials and sign-off
==========================================================

Run 34 makes engineering change 2 on release 3.0's routed database with the
spare cells that release 3.0 carries, and signs the changed layout off whole
as the level ``acs_compact_eco2`` (*Mondego-ACS specification*, section
Engineering change 2).
Its layout is that of ``make eco2`` at commit 820c533, whose stage and
clock-slew step are unchanged since; its bench, power check and
configuration are those of commit 9567c7c.
It ran on the development build in this order:

* ``make eco2 eco2-picture`` (50 s on 8 threads, synthesis of the patched
  RTL included), which rebuilt the trial layout below byte for byte;
* ``signoff run signoff/acs_compact_eco2.toml --record -j 8`` (28
  min), which wrote the level's rows of ``runs/signoff.csv``;
* ``make eco2-timing-record``, ``make eco2-own-checks``,
  ``make eco2-handoff``, ``make eco2-handoff-check`` and
  ``make eco2-spares-table``, the own checks and views on the parasitics of
  a whole sign-off of the same layout made before the bench was fitted to
  twelve runs (its layout, timing, power, IR drop, DRC and LVS items are
  those below, its bench items failed on the runs it did not know).

Trials
======

The stage was judged by the sign-off's own timing, clocks and electrical
checks on each trial's layout (``signoff run ... --only slack,clocks,electrical``),
since its own timing read 0.2 to 0.4 ns more optimistically on the change's
paths.

.. list-table:: Trials of the stage
   :header-rows: 1
   :widths: 22 42 36

   * - trial
     - the change's flops and their clocks
     - sign-off's verdict and the cause found
   * - leaves
     - every flop on the nearest leaf of the monitor's tree with room, up to
       650 µm away, time base from the north-east corner down the column
     - setup -0.349 ns (``spare_c19_flop`` to ``u_mon.tag_address[0]``),
       clock slew 404 ps at ``spare_c19_flop/CLK`` (33 pins over 150 ps),
       304 fF on a spare buffer: the column lies 450 to 950 µm from the
       monitor's tree, and the long branches slowed the leaves
   * - upper nets
     - flops on the monitor tree's upper nets, reach by driver strength
     - setup -0.543 ns, 41 hold misses (-0.147 ns, fast), slew 496 ps: the
       branches delayed the whole monitor tree against the registers that
       feed it in shift
   * - per-flop gates
     - each column flop behind its cluster's spare clock gate, on the
       nearest ungated leaf; time base in the column's south end
     - the leaves that feed root gates arrive 0.5 to 1.75 ns, the others
       2.3 ns; once those were left out: setup -0.164 ns on the carry ripple
       into the wrap (launch 0.48 ns late behind a 318 µm branch), clock
       slew 160 ps on three leaves with long branches
   * - scan stretches, near loads
     - gated flops on the chains in short stretches, a long net's near loads
       kept on its driver, stall nets given the buf_2 cells first
     - setup -0.051 ns (a flag's output through a buf_1 over 287 fF),
       slew 159 ps on ``clknet_leaf_23_clk``, ``_27_`` and ``_20_``
   * - clock-slew step
     - the typical corner's clock slew timed after the stage, and the
       stage run again without the leaves over 145 ps
     - the south end's clusters then lay beyond every leaf left (no leaf
       within 450 µm of ``spare_c13``), so that geometry could not be
       clocked from the ungated tree
   * - prefix network (kept)
     - the time base in the column's middle and north end, its carries from
       a four-level prefix network, each gated flop on its own cluster's
       gate
     - every timing, clock and electrical item passes: setup +0.044 ns
       every mode, functional +0.232 ns, hold +0.074 ns, worst clock slew
       131 ps

The clock-slew step was seen failing on the layout of the fourth trial: 13
clock pins over 145 ps on ``clknet_leaf_23_clk``, ``clknet_leaf_27_clk`` and
``clknet_leaf_20_clk`` (exit 3), the figures the sign-off then reported
within 1 ps.

Sign-off
========

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  equiv        6 of 6 items passed, 186 s
   PASS  frozen       7 of 7 items passed, 280 s
   PASS  electrical   28 of 28 items passed, 423 s
   PASS  slack        60 of 60 items passed, 424 s
   PASS  routing      6 of 6 items passed, 446 s
   PASS  bench        16 of 16 items passed, 491 s
   PASS  clocks       24 of 24 items passed, 579 s
   PASS  coverage     3 of 3 items passed, 629 s
   PASS  lvs          12 of 12 items passed, 660 s
   PASS  power        4 of 4 items passed, 705 s
   PASS  gatesim      24 of 24 items passed, 775 s
   PASS  ir           2 of 2 items passed, 810 s
   PASS  rtl          7 of 7 items passed, 827 s
   PASS  mutants      2 of 2 items passed, 1119 s
   PASS  drc          3 of 3 items passed, 1412 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       12 of 12 items passed, 235 s
   N/A   record       26 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS acs_compact_eco2: 31 passed; not applicable: rebuilt, levels, record

The bench's twelve runs took 25.0 s in all; coverage is 98.7% of lines and
98.5% of branches, mutants 96.7% of all and 95.0% of control (93.3% and
80.0% by the main bench alone, the same survivors 24 and 100 as release
3.0), and the faults of DR-M2 and DR-M5 fail the ``stall`` run, that of
engineering change 1 (``drd3``) the ``standby_cases`` run.
The worst clock slew at a register is 130.86 ps at the typical corner, at
``u_host.access_addr[3]``, on the ungated leaf that feeds one spare gate.

.. list-table:: Release 3.1 (run 34) against release 3.0 (run 32)
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 3.1
     - release 3.0
   * - setup slack, slow corner, func, shift, mbist (ns)
     - +0.232, +0.044, +0.232
     - +0.346, +0.044, +0.346
   * - hold slack, fast corner, func, shift, mbist (ns)
     - +0.074, +0.077, +0.074
     - +0.071, +0.086, +0.071
   * - hold slack, slow corner, func and shift (ns)
     - +0.101 and +0.101
     - +0.210 and +0.266
   * - setup slack, typical corner, func (ns)
     - +1.942
     - +1.943
   * - clock skew and insertion, ``clk`` (ns)
     - 0.549 and 2.322
     - 0.383 and 2.318
   * - worst clock slew at a register, typical (ps)
     - 131
     - 56
   * - port skew, ``clk`` (ns)
     - 0.259
     - 0.258
   * - overflow before detailed routing
     - 47 tracks on 45 edges of the incremental route of the touched nets,
       each with free tracks; 0 violations after
     - 2,129 tracks (whole route), 0 violations after
   * - wire length and vias
     - 3,706,751 µm and 365,656
     - 3,669,374 µm and 363,924
   * - full-load power in the sustained window
     - 37.71 mW
     - 37.51 mW
   * - full load, partial load and idle, own check (mW)
     - 36.85, 9.058 and 1.087
     - 36.66, 8.951 and 1.024
   * - idle and partial load against full load
     - 3.64% and 24.58%
     - 3.45% and 24.42%
   * - standard-cell power in a stall after the bound, against the same
       stimulus with the stalled frame never monitored
     - 1.726 mW against 1.726 mW (100.02%)
     - 3.657 mW against 1.661 mW (220.23%), release 3.0's netlist in this
       run
   * - static IR drop, worst rail
     - 0.31% (3.38 mV, VSS)
     - 0.31% (3.38 mV, VSS)
   * - DRC, LVS, antennas
     - 0 markers, clean, 0
     - 0 markers, clean, 0

The frozen check found 0 changes to the ports, pins, pin order, outline,
base layers, TopVia1 and TopMetal1 against release 3.0's final DEF.
The stage itself counted 0 cells added, 0 removed, 0 resized and 0 moved,
89,917 unchanged, the fill cells included, and 286 nets routed again
(``build/compact_eco2/flow/6_final.log``).
The incremental global route of the 263 nets touched before the hold repair
left 151 of overflow, which its rerouting passes brought to 47 tracks over
the adjusted capacity on 45 edges, every one with free tracks; the detailed
router finished with 0 violations and 0 antennas, with metal bridges alone.

Spares and layers
=================

The stage took 113 spare cells from 17 clusters, at most 15 of a kind (15
flops, 15 NAND2, 14 buf_2), and left 18 clusters whole
(``doc/generated/eco2_spares.rst``, from ``make eco2-spares-table``).
Eleven are clock gates and one OR of each half of the column gives them
``u_cg_mon``'s enable with ``scan_en``.
``make eco2-layers`` found Metal1 to Metal5 and Via1 to Via4 changed and
every other layer of the GDS the same, TopVia1 and TopMetal1 included, and
failed as it must when asked to keep Metal5.

Own checks
==========

On the changed netlist, with the sign-off's parasitics:

::

   scan_shift: PASS ...: 8 chains, 4779 flops, 20 spare flops apart, 15 used spare flops on the chains, every macro enable low in shift
   clock_gating: PASS ...: 4672 of 4779 flops (97.76%) behind a gate, at least 92% asked, 20 spare flops and 24 spare gates apart, 15 used spare flops and 11 used spare gates counted
   power: PASS ... at the slow corner: idle 3.64% (at most 15%), partial load 24.58% (at most 40%), standby 3.64% (at most 15%) and 100.11% of idle (100 +/- 4%), stall 100.02% of its reference (100 +/- 4%)
   power: release 3.0 on the same stimulus, failing the stall's tolerance as it must:
   power: MISS standard-cell stall power is 220.23% of its reference, outside 100 +/- 4% at the slow corner
   clock_bench: stall_states: u_cg_mon closed from W-548 at the latest after 4 stalls, D+3 after the drop, bound W+12
   clock_bench: standby_cases: u_cg_mon closed from A+10 at the latest after 15 disables of every path, bound A+12
   clock_bench: PASS (220 s)
   release 3.0, stall_states: BENCH FAIL, u_cg_mon open in 25266 cycles outside its windows, closed from W+1652
   xprop: PASS: out_valid, host_ack, mbist_done, mbist_fail and scan_out known in 14647 clk and 5502 hclk samples
   current_density: PASS every segment and via within its limit at 1.25 x 37.7129 mW, worst 32.63%
   layer_diff: 9 layers differ: 8/0, 10/0, 19/0, 29/0, 30/0, 49/0, 50/0, 66/0, 67/0
   model check: PASS every port group and clock within the bound at slow, typ, fast

The standard-cell power at the slow corner is 1.726 mW in the stall and in its
reference, 1.072 mW in idle and 29.48 mW at full load (36.85 mW with the
SRAMs); release 3.0's netlist on the same stall stimulus draws 3.657 mW
against 1.661 mW.
The eleven spare clock gates clock one flop each of ``u_mon`` and are judged
with ``u_cg_mon`` by the clock-request bench.

Every check that counts spares was seen failing on three bad lists: one
leaving out the used flops, one naming an unused clock gate, one naming a
cell that is no spare (``make eco2-spares-bad-list``).

Pictures
========

.. image:: ../doc/images/acs_compact_eco2_spares.png

``doc/images/acs_compact_eco2_spares.png`` is drawn from the changed DEF and
the list of used spares by ``flow/picture_eco2.py``, and
``doc/images/acs_compact_eco2_routed.png`` from the changed GDS by
``flow/picture_gds.py`` (``make eco2-picture``).

What was not checked
====================

At full load the clock-request bench cannot measure ``u_cg_mon``'s bound
after a stall, since the other paths keep the monitor open; it checks the
gates' windows there, and the main bench the drop.
At partial load the bench's stops in each frame state drop the frame in two
states only (under capture and waiting for its publish), since the later
work ends before the earliest drop.
The bench's output checks now watch for a change in the middle of a clock
cycle instead of sampling twice a cycle; they were compared with the old ones
on two broken copies of the RTL only, with the same failures.
The clock-request bench runs ``stall_states`` and ``stall_full_load`` on their
own, not the sign-off's combined ``stall`` run, whose parts it does not model.
The figures of the own checks, the views and the timing record come from a
whole sign-off of the same layout run before the bench was fitted to twelve
runs; its layout, timing, power, IR drop, DRC and LVS items equal those
above.
