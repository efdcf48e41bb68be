==================================
Run 15: three seeds on the new RTL
==================================

Run 15 (commit 4d080be, flow changes uncommitted) went back to the settings
of run 11, on the netlist of 30,010 cells, and repeated the placement with the
seeds 2 and 3 to see how far the results spread.

.. list-table:: Run 15 by seed
   :header-rows: 1
   :widths: 25 25 25 25

   * - seed
     - WNS at placement (ns)
     - WNS over global routes (ns)
     - overflow (tracks)
   * - 1
     - +1.17
     - +1.11
     - 139
   * - 2
     - +1.16
     - +0.71
     - 156
   * - 3
     - +1.11
     - +0.93
     - 210

Seed 1 stays in the flow.
Of its 139 tracks, 62 lay along the west edge of the engine column, 22 along
the east edge, 36 inside the column and 15 where the column meets the south
band; 54 of them were in gcells under a TopMetal1 strap pair, which keep 13
or 14 vertical tracks where others have 19 or 20.

Two tries on this placement were not taken into the flow.
A global route with 150 congestion rounds in place of the default ended at the
same 139 tracks.
A region adjustment of 0.15 on Metal2 in the column-side halos, meant to give
back the Metal2 tracks that no cell pins need there, cut those gcells further
(from 19 to 15 tracks), so region adjustments can only take capacity away.
