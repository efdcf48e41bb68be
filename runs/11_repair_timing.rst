====================================
Run 11: routability and setup repair
====================================

Run 11 (commit 4904266, flow changes uncommitted) added two steps.

* The timed placement also weighs routability, and it sees the global
  route's layer adjustments (``ROUTING_LAYER_ADJUSTMENTS``), so that its view
  of congestion is the one that judges the placement.
* ``repair_timing -setup`` runs after the stitch and the last
  ``repair_design``. The paths left by run 10 were deep logic (48 gates in the
  monitor's averaging, 30 in a controller's compare), which sizing can speed
  up and placement cannot.

The repair removed 734 buffers, inserted 535, resized 4,776 cells and swapped
pins on 72.

.. list-table:: Run 10 against run 11
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - run 10
     - run 11
   * - WNS at placement (ns)
     - -0.32
     - +0.75
   * - WNS over global routes (ns)
     - -0.16
     - met
   * - overflow (tracks)
     - 44
     - 59

Timing now met with room at both stages.
The overflow, 59 tracks on 53 edges, one or two tracks on each, lay along the
engine column's edges beside the upper and lower channel mouths and where the
column meets the south band.
