===========================================
Run 20: first full pass and whole sign-off
===========================================

Run 20 takes the one-MAC placement of run 19 through the clock tree, timing
repair at both corners, routing on Metal1 to Metal5, antenna repair, fill
without decap, the GDS merge and the ECO stage, and then runs the whole
sign-off on the routed design (``signoff run signoff/acs.toml`` with every
check, on the database and GDS in ``build/be_full``).
The RTL is that of commit 4d080be, frozen since, and the flow, constraints and
sign-off configuration are those that commits 3ed93b6 to 835ab53 hold.
The ECO stage found nothing to repair (setup +0.94 ns and hold +0.046 ns in its
own timing, no limit violation).

Every check passed but ``record``, which failed only because
``runs/signoff.csv`` did not exist yet.
The figures were then recorded by a run with ``--record`` over the checks that
give them (23 figures), and the file is committed.
A later run of the bench with the ``record`` check compared its 11 figures
clean against the file; no whole run has compared them yet.

Sign-off report
===============

An excerpt of the run's report, one line per check:

::

   PASS   lock         2 of 2 items passed, 0 s
   PASS   design       14 of 14 items passed, 3 s
   PASS   bench        13 of 13 items passed, 522 s
   PASS   coverage     3 of 3 items passed, 601 s
           note: 5 points in constant functions, or in code that constants switch off, are not counted
   PASS   mutants      2 of 2 items passed, 1111 s
           note: survivor 0 (all): rtl/acs_spec_mon.sv:1283: u_mon.power_read_d1 stuck at 1 in 'activity | frame_held_any | (|capturing) | (|trigger_q) | (|publish) | (idle_q ==
           note: survivor 24 (all): rtl/acs_mbist.sv:137: the value after 'state <= STATE_STOP;' stuck at 1, in the logic of u_mbist.second_op
   PASS   gatesim      18 of 18 items passed, 597 s
   PASS   size         2 of 2 items passed, 11 s
           note: the design has 28062 of the 62000 cells planned
   PASS   equiv        6 of 6 items passed, 395 s
           note: compared only with scan_en = 0, test_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   PASS   rtl          7 of 7 items passed, 744 s
           note: compared only with scan_en = 0, test_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   PASS   structure    6 of 6 items passed, 50 s
   PASS   crossings    13 of 13 items passed, 243 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
   N/A    frozen       0 of 0 items passed, 0 s
           note: the configuration freezes nothing
   PASS   placement    3 of 3 items passed, 98 s
   PASS   macros       15 of 15 items passed, 669 s
   PASS   grid         7 of 7 items passed, 385 s
   PASS   routing      6 of 6 items passed, 610 s
           note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS   antenna      1 of 1 items passed, 98 s
   PASS   power        4 of 4 items passed, 711 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: activity is counted from 984996 to 1.36913e+06 ns of the run's 1.37656e+06
   PASS   ir           2 of 2 items passed, 790 s
           note: static, with ideal supplies: VDD at the 5 points of power.sources; VSS at the 5 points of power.sources
   PASS   drc          3 of 3 items passed, 2497 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: density was not checked
   PASS   lvs          12 of 12 items passed, 956 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
   PASS   corners      15 of 15 items passed, 555 s
           note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
   PASS   parasitics   3 of 3 items passed, 531 s
   PASS   slack        60 of 60 items passed, 554 s
   PASS   clocks       24 of 24 items passed, 679 s
   PASS   electrical   28 of 28 items passed, 535 s
   PASS   sdc          33 of 33 items passed, 680 s
   PASS   constrained  26 of 26 items passed, 678 s
           note: timed by set_max_delay alone, with no port budget: hrst_n, mbist_en, rst_n
   PASS   exceptions   3 of 3 items passed, 678 s
   N/A    rebuilt      0 of 0 items passed, 0 s
           note: no [[rebuilt]] view is listed
   N/A    levels       0 of 0 items passed, 0 s
           note: no macro is a hardened block with a gds and no netlist
   PASS   goals        2 of 2 items passed, 0 s
   PASS   faults       8 of 8 items passed, 231 s
           note: the project is over 3 GB, so its copies lack 314 built files of over 1 MB; a fault's needs = [paths] adds some
   ERROR  record       0 of 1 items passed, 0 s

Figures
=======

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - figure
     - run 20
   * - setup slack, slow corner (func and mbist; shift)
     - +0.859 ns; +1.335 ns
   * - hold slack, fast corner (func and mbist; shift)
     - +0.049 ns; +0.089 ns
   * - clock skew, latency at the slow corner
     - 0.128 ns, 2.06 ns
   * - cells: synthesized, logic, placed after the tree
     - 29,997, 28,062, 37,367
   * - die, core (µm)
     - 2,072.16 x 1,385.52, 2,062.56 x 1,372.14
   * - utilization after routing
     - 60.9%
   * - router violations, DRC markers (main and extra rules), LVS
     - 0, 0, clean
   * - full-load power, slow corner, sustained window
     - 20.27 mW
   * - static IR drop at that power
     - 0.23% (2.53 mV), limit 1.6%
   * - lines and branches covered
     - 98.6%, 98.3%
   * - mutants caught, overall and in control logic
     - 93.3%, 75.0%

Not judged by this run: density rules (the configuration asks for no density
check), the inside of the kit's SRAM macros, and glitch power.
