====================================
Run 12: a corridor beside the stacks
====================================

The overflow of run 11 ran along the engine column's edges, where each
channel's 128 read-data bits turn from the mouth toward the bank select.
Run 12 (commit 4904266, flow changes uncommitted) tried a 20 µm hard placement
blockage along the column side of each stack, outside the halo, to keep cells
and their pins away from those tracks.

.. list-table:: Run 11 against run 12
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - run 11
     - run 12
   * - WNS at placement (ns)
     - +0.75
     - +1.15
   * - WNS over global routes (ns)
     - met
     - +1.11
   * - overflow (tracks)
     - 59
     - 172

The overflow rose, and much of it lay in gcells of the halo and the corridor,
which hold no cells at all, so pins were not the cause.
A count of the global route's vertical segments across a line at y = 780 µm,
between the two channel mouths, found 1,136 of them between x = 792 and
1,267 µm, about 17 a gcell where a gcell holds 19 or 20.
The column is close to full at mid-height, and the corridor only took rows
from it.
The corridor was taken out again.
