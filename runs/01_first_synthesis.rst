========================================
Run 01: first synthesis, one or two MACs
========================================

The first synthesis decided the size parameter ``NUM_MACS``.
Both configurations were synthesized at the slow corner (1.08 V, 125 C) with
the registers kept under their own names and polarity, as ``tools/synth.tcl``
does.
The two-MAC netlist came from commit 71dd049, with the synthesis script that
c5601ab committed still uncommitted.
The one-MAC netlist came from commit d76ad66, which made one MAC the default;
its counts below are those of the netlist that run 03 placed.

.. list-table:: Cells per unit
   :header-rows: 1
   :widths: 40 30 30

   * - unit
     - two MACs
     - one MAC
   * - ``u_engine`` (MACs, coefficient and history banks)
     - 16,556
     - 10,368
   * - ``u_mon``
     - 7,333
     - 7,321
   * - ``u_track``
     - 5,460
     - 5,407
   * - ``u_regs``
     - 1,657
     - 1,667
   * - ``u_ctrl0`` to ``u_ctrl3``, each
     - 667 to 679
     - 674 to 683
   * - ``u_host``
     - 586
     - 588
   * - ``u_path0`` to ``u_path3``, each
     - 231 to 240
     - 233 to 243
   * - ``u_mbist``
     - 203
     - 199
   * - top-level glue
     - 619
     - 599
   * - root clock gates and reset synchronizers
     - 35
     - 34
   * - total
     - 36,093
     - 29,846
   * - registers
     - 4,764
     - 4,354

Only the engine changes much: one MAC removes about 6,200 cells.
Placed before the clock tree, the two-MAC design had 41,665 cells and the
one-MAC design 35,261 (run 03).
The specification asks for the configuration nearest about 31,000 placed
cells, so ``NUM_MACS`` is 1 and the filters have 64 taps.

Synthesis slack, by ideal clocks and fanout wires before any repair, was
-1.17 ns (TNS -247.9 ns) with two MACs and -1.31 ns (TNS -103.1 ns) with one.

Later, commit c7234bd changed the engine's flag for outputs of a filling
filter, and the one-MAC netlist grew to 30,010 cells (runs 13 to 19).
