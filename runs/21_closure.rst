=====================================
Run 21: closure from a clean checkout
=====================================

Run 21 is ``make signoff`` on a fresh clone of commit 7344899, with
``build/`` an empty folder.
It rebuilt every stage from the committed files (synthesis, floorplan, grid,
scan, placement, clock tree, repair at both corners, routing, antennas, fill,
GDS, the ECO stage and the hand-off views), ran the whole ``signoff run
signoff/acs.toml -j 8``, and then the project's own checks.
Commit 7344899 differs from run 20's tree only in the locked limits, which now
bound the die area by the frozen outline.

The sign-off printed SIGNOFF PASS, every own check passed on the same layout,
and make exited with 0.
The run took 32.5 minutes: about 5 for the flow to the hand-off views, 22 for
the sign-off (DRC 1,308 s of it) and 5 for the own checks.
Every figure repeats run 20's exactly, because the flow runs at a fixed thread
count (8) and no input of the layout changed.

Sign-off report
===============

::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 6 s
   PASS  structure    6 of 6 items passed, 26 s
   PASS  placement    3 of 3 items passed, 58 s
   PASS  grid         7 of 7 items passed, 61 s
   PASS  antenna      1 of 1 items passed, 86 s
   PASS  equiv        6 of 6 items passed, 89 s
   PASS  coverage     3 of 3 items passed, 182 s
   PASS  bench        13 of 13 items passed, 211 s
   PASS  parasitics   3 of 3 items passed, 222 s
   PASS  electrical   28 of 28 items passed, 223 s
   PASS  corners      15 of 15 items passed, 223 s
   PASS  slack        60 of 60 items passed, 224 s
   PASS  crossings    13 of 13 items passed, 287 s
   PASS  routing      6 of 6 items passed, 328 s
   PASS  macros       15 of 15 items passed, 356 s
   PASS  constrained  26 of 26 items passed, 368 s
   PASS  clocks       24 of 24 items passed, 368 s
   PASS  exceptions   3 of 3 items passed, 368 s
   PASS  sdc          33 of 33 items passed, 369 s
   PASS  gatesim      18 of 18 items passed, 384 s
   PASS  power        4 of 4 items passed, 398 s
   PASS  ir           2 of 2 items passed, 452 s
   PASS  rtl          7 of 7 items passed, 486 s
   PASS  lvs          12 of 12 items passed, 520 s
   PASS  mutants      2 of 2 items passed, 664 s
   PASS  drc          3 of 3 items passed, 1308 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       8 of 8 items passed, 98 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS acs: 31 passed; not applicable: frozen, rebuilt, levels

Among the notes, ``drc`` ran 862 rules without the density rules and with the
SRAMs as black boxes, ``rtl`` rests 345 of 16,732 compare points on 20,000
random cycles, and ``mutants`` lists seven survivors (two of all 30 and five
of the 20 in control logic).

The own checks printed:

::

   scan_shift: PASS on build/flow/handoff/acs.v: 8 chains, 4354 flops, every macro enable low in shift
   xprop: PASS: out_valid, host_ack, mbist_done, mbist_fail and scan_out known in 12589 clk and 4729 hclk samples
   clock_gating: PASS on build/flow/handoff/acs.v: 4247 of 4354 flops (97.54%) behind a gate, at least 92% asked
   power: PASS on build/flow/handoff/acs.v at the slow corner: idle 4.99% (at most 15%), partial load 28.87% (at most 40%)

Worst paths
===========

The paths below come from ``scripts/timing_record.tcl`` (``make
timing-record``, which ``make signoff`` now runs after the sign-off) on run
21's final database with the sign-off's extracted parasitics, one corner per
session, in the functional mode.

.. list-table:: Worst setup paths, slow corner
   :header-rows: 1
   :widths: 10 45 45

   * - slack (ns)
     - start
     - end
   * - +0.858
     - ``u_mon.g_result[3].lower_q[2]``
     - ``u_ctrl3.offset[1]``
   * - +0.953
     - ``u_mon.g_result[3].lower_q[2]``
     - ``u_ctrl3.offset[0]``
   * - +0.958
     - ``u_mon.g_result[1].upper_q[0]``
     - ``u_ctrl1.offset[0]``
   * - +0.968
     - ``u_mon.bist_expect_q``
     - ``u_mon.bist_fail[0]``
   * - +0.976
     - ``u_mon.g_result[1].lower_q[0]``
     - ``u_ctrl1.offset[1]``

The sign-off's own worst setup path is +0.859 ns, from
``u_mon.g_result[3].upper_q[1]`` to the same endpoint.
The worst hold path at the fast corner runs from ``u_mon.capture_din_q[0]``
to ``u_mon.u_mon_capture.u_mem/A_DIN[0]`` with +0.049 ns.

.. list-table:: Worst read path of each macro port, slow corner (setup slack)
   :header-rows: 1
   :widths: 46 10 12 32

   * - macro
     - port
     - slack (ns)
     - end
   * - ``u_engine.u_coef_bank.g_macro[0]`` to ``[7]``
     - A
     - +1.508, +1.233, +1.081, +1.419, +1.105, +1.144, +1.088, +1.059
     - ``g_macro[N].data_q``
   * - ``u_engine.u_hist_bank.g_macro[0]``
     - A, B
     - +1.373, +1.395
     - ``a_data_q``, ``b_data_q``
   * - ``u_engine.u_hist_bank.g_macro[1]``
     - A, B
     - +1.096, +1.145
     - ``a_data_q``, ``b_data_q``
   * - ``u_mon.u_mon_capture``
     - A
     - +1.564
     - ``u_mon.capture_data_q``
   * - ``u_mon.u_mon_power``
     - A
     - +1.652
     - ``u_mon.power_data_q``
   * - ``u_mon.u_mon_work``
     - A, B
     - +1.511, +1.512
     - ``u_mon.work_a_data_q``, ``work_b_data_q``

Clock tree
==========

Insertion delay is the clock's arrival at the registers and macros from the
port, and skew the sign-off's spread at the port registers.

.. list-table::
   :header-rows: 1
   :widths: 12 12 26 26 24

   * - clock
     - corner
     - insertion, min to max (ns)
     - mean at port registers (ns)
     - skew at port registers (ns)
   * - ``clk``
     - slow
     - 1.77 to 2.22
     - 2.056
     - 0.066
   * - ``clk``
     - typical
     - 1.13 to 1.43
     - 1.303
     - 0.034
   * - ``clk``
     - fast
     - 0.75 to 0.96
     - 0.867
     - 0.034
   * - ``hclk``
     - slow
     - 0.93 to 1.05
     - 0.984
     - 0.013
   * - ``hclk``
     - typical
     - 0.59 to 0.67
     - 0.631
     - 0.008
   * - ``hclk``
     - fast
     - 0.39 to 0.45
     - 0.427
     - 0.014

The earliest ``clk`` sinks are the monitor SRAMs' clock pins, and the latest
the coefficient data registers.

Global route
============

The global route before detailed routing (``5_route.log``) ended with 132
tracks of overflow on 92 gcell edges, all of which the router reports as having
free tracks (``GRT-9010``), and the detailed router finished with no
violation.
The placement judgement (``make congestion``, 77 tracks in run 19) is not part
of ``make signoff`` and was not repeated.
Its cause, the channels between the coefficient stacks and the north band, and
the attempts of runs 12 to 16 are in those runs' records.

Against run 20
==============

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - run 20
     - run 21
   * - verdict
     - FAIL (``record`` only)
     - PASS
   * - setup slack, func, slow
     - +0.859 ns
     - +0.859 ns
   * - hold slack, fast
     - +0.049 ns
     - +0.049 ns
   * - DRC, LVS
     - 0, clean
     - 0, clean
   * - IR drop, VDD and VSS
     - 0.23% and 0.23%
     - 0.23% and 0.23%
   * - power, full load, sign-off window
     - 20.27 mW
     - 20.27 mW
   * - coverage, lines and branches
     - 98.6% and 98.3%
     - 98.6% and 98.3%
   * - mutants, all and control
     - 28 of 30, 15 of 20
     - 28 of 30, 15 of 20
   * - cells, synthesis
     - 29,997
     - 29,997
   * - die
     - 2,072.16 x 1,385.52 µm
     - 2,072.16 x 1,385.52 µm
   * - idle and partial-load power ratios
     - 4.99% and 28.87%
     - 4.99% and 28.87%

Nothing failed, and nothing was left out of the run.
The bench of this run is the one before the clock-request checks and the
exact access bound were added, which a later whole run covers.
