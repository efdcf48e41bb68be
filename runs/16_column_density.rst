============================================
Run 16: a density limit on the engine column
============================================

Run 16 (commit 4d080be, flow changes uncommitted) tried to leave the engine
column more room for its through routes with a partial placement blockage of
45% over the column (``create_blockage -max_density 45``).

.. list-table:: Run 15 against run 16
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - run 15
     - run 16
   * - WNS at placement (ns)
     - +1.17
     - -8.56
   * - WNS over global routes (ns)
     - +1.11
     - -9.88
   * - overflow (tracks)
     - 139
     - 66,439

The placement broke: the overflow covered the stacks' rows from the south band
to the upper channels.
The blockage was taken out, and run 17 repeated run 15 exactly (139 tracks,
+1.17 ns and +1.11 ns).
