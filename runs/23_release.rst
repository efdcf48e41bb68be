===========================
Run 23: release 1.0
===========================

Run 23 is ``make signoff`` on a fresh clone of commit 333b1fd with an empty
``build/`` folder, followed by ``signoff run signoff/acs.toml --release -j 8
--out build/signoff-release`` on the database that it built.
Against run 21, the commit adds the clock-request bench and the exact access
bounds of the testbench, the two-MAC bench (outside ``make signoff``), the
hand-off views per mode and corner with their model check, and the timing
record.
No input of the layout changed, and the final DEF is byte for byte that of
run 21.

``make signoff`` took 30 minutes and exited with 0: the whole sign-off printed
SIGNOFF PASS, the timing record, the model check and every own check passed.
The release run took 13 minutes and printed SIGNOFF PASS with every release
bar met and nothing open.

Sign-off
========

Both runs passed the same 31 checks, with ``frozen``, ``rebuilt`` and
``levels`` not applicable.
The release run leaves the kit's extra DRC rules out, as it does for every
release over 10,000 cells, and counts the mutants of the main bench alone.
The whole run of ``make signoff`` ran the extra rules (1,248 s) and counts the
clock-request bench too.

::

   make signoff:   SIGNOFF PASS acs: 31 passed; not applicable: frozen, rebuilt, levels
   --release:      SIGNOFF PASS acs: 31 passed; not applicable: frozen, rebuilt, levels

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - ``make signoff``
     - ``--release``
   * - setup slack, func, slow
     - +0.859 ns
     - +0.859 ns
   * - hold slack, fast
     - +0.049 ns
     - +0.049 ns
   * - DRC
     - 0, main and extra rules
     - 0, main rules
   * - LVS
     - clean
     - clean
   * - IR drop, VDD and VSS
     - 0.23% and 0.23%
     - 0.23% and 0.23%
   * - coverage, lines and branches
     - 98.56% and 98.30%
     - 98.56% and 98.30%
   * - mutants, all
     - 29 of 30 (28 by the main bench)
     - 28 of 30 (main bench)
   * - mutants, control
     - 18 of 20 (15 by the main bench)
     - 16 of 20 (main bench), mutant 106 replaced by 110
   * - faults of the review findings
     - 8 of 8
     - 8 of 8
   * - ``record``
     - 25 figures within 2%
     - 25 figures within 2%

The survivors of the release run are the monitor and BIST clock requests
(mutants 0 and 104) and the first stage of the core reset synchronizer
(93), which only the clock-request bench catches, and mutants 24, 96 and 102,
whose reasons are in *Mondego-ACS testbench*, section Mutants.

The two runs do not count the same control mutants.
Mutant 106 (``rtl/acs_regs.sv`` line 219, the pending flag of a coefficient
access never clears) changes only the enable of ``u_cg_regs``.
In ``make signoff`` the clock-request bench catches it in ``mbist``, and it
counts against the main bench, which catches 15 of 20 (75.0%).
The release run passes it through all nine runs of the main bench, proves that
no output changes, and draws mutant 110 (``rtl/acs_fir_engine.sv`` line 403)
in its place, which ``mbist`` catches: 16 of 20 (80.0%).
Two repeats of each configuration's mutant check gave the same verdicts, so
neither figure depends on load, seed or thread count.
The README's earlier mutant row gave 80.0% as the main bench's figure of the
whole run, which it is not.

Own checks and hand-off
=======================

::

   scan_shift: PASS on build/flow/handoff/acs.v: 8 chains, 4354 flops, every macro enable low in shift
   xprop: PASS: out_valid, host_ack, mbist_done, mbist_fail and scan_out known in 12589 clk and 4729 hclk samples
   clock_gating: PASS on build/flow/handoff/acs.v: 4247 of 4354 flops (97.54%) behind a gate, at least 92% asked
   power: PASS on build/flow/handoff/acs.v at the slow corner: idle 4.99% (at most 15%), partial load 28.87% (at most 40%)
   antennas: PASS the abstract's gate and diffusion areas equal those of the nets
   model check: PASS every port group and clock within the bound at slow, typ, fast

The power check now reads the hand-off SPEF with the technology LEF's via
resistance (run 22), and its figures moved by at most 5 µW against run 21:
22.492 mW at full load, 6.493 mW at partial load and 1.032 mW idle at the
slow corner.
The model check's tables equal those of run 22, and the largest difference
is +1.4 ps (``in_valid`` setup at the slow corner).
The timing record repeats run 21's worst paths exactly: setup +0.858 ns from
``u_mon.g_result[3].lower_q[2]`` to ``u_ctrl3.offset[1]``, hold +0.049 ns into
``u_mon.u_mon_capture.u_mem/A_DIN[0]``.

Release contents
================

Release 1.0 is commit 333b1fd with the views that ``make handoff`` builds from
its database: ``6_final.gds``, ``acs.v``, ``acs.lef``, ``acs_slow.lib``,
``acs_typ.lib``, ``acs_fast.lib``, ``acs.spef``, ``acs_max.spef``,
``acs_min.spef``, ``acs_func.sdc``, ``acs_shift.sdc``, ``acs_mbist.sdc`` and
``acs_antennas.csv`` (*Mondego-ACS integration notes*, section Views).
The views are built, not committed, so ``make signoff`` on that commit
rebuilds them.

Nothing failed.
Not run: the two-MAC bench (``make bench-two-macs``, which fails on the frozen
RTL as *Mondego-ACS testbench*, section Two MACs, records), the placement
judgement (``make congestion``), and a chip-level read of the abstract and
models.
