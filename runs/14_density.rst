============================================
Run 14: lower density and narrower rail vias
============================================

Run 14 (commit 4d080be, flow changes uncommitted) tried two changes at once:
a placement density of 0.50 in place of 0.62, since the rows are only 43%
full, and two columns of cuts in each rail via stack in place of four.

.. list-table:: Run 13 against run 14
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - run 13
     - run 14
   * - WNS at placement (ns)
     - +0.71
     - +0.43
   * - WNS over global routes (ns)
     - +0.65
     - +0.43
   * - overflow (tracks)
     - 1,508
     - 411

Against run 12 (172 tracks) this was worse.
At the lower density the tracker spread over both bands (y from 225 to
1,280 µm at x 1,170 to 2,000 µm), and its own nets crossed the east stack
through the margin.
Both changes were taken out; the narrower vias showed no gain that would pay
for the higher via resistance.
