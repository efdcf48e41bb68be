============================================
Run 28: the tracker held with what it reads
============================================

Run 28 takes up the derivative's tracker split of run 26.
It reads run 26's placement to find what pulls the tracker apart, and then
places the derivative twice more from run 26's floorplan and grid
(``2_pdn.odb`` of commit 89db17b), each time with the tracker held in one
band together with the engine's result registers that it reads.
Both trials are judged at global route with ``flow/congestion.tcl`` and
``scripts/congestion_map``, as run 26 was.
The changes to ``flow/place.tcl`` and ``flow/config.tcl`` were made on a copy
of the tree at commit 2b3ebbc and are not committed.

What pulls the tracker apart
============================

On run 26's placement the tracker's 5,007 cells fall into three groups, each
beside what its registers talk to.

.. list-table:: The tracker's cells on run 26's placement
   :header-rows: 1
   :widths: 22 12 66

   * - group
     - cells
     - registers in it
   * - south-east band
     - 1,753
     - the previous, current and former samples of each path and the
       multiplier's partial products, beside the engine's result registers
       and the output pins
   * - north-east corner
     - 2,446
     - the vectoring rotation (vector, shifted, angle, deviation, iteration)
   * - north centre
     - 808
     - peak and decayed peak registers and the peak strobes, beside the
       controllers and the host registers

Nets from tracker cells to cells of other units connect to the four
controllers (193 pins, mean position 1,174 x 978 µm), the host registers
(89 pins) and the engine's result registers (153 pins, mean 1,868 x 209 µm).
A further 1,618 pins belong to buffers and inverters that placement's repair
added, which sit inside the tracker's own groups.
Between the groups run 27 nets from the south-east band to the north-east
corner and 20 from there to the north centre.
So the tracker is a pipeline stretched from its inputs in the south-east to its
outputs in the north centre.
The rotation sits in the north-east corner because that is the free area
nearest to both ends, and the 27 nets that join it to the south-east band run
north past the east stack in the die-edge margin.

Trials
======

Each trial holds every ``u_track`` cell and the engine's 36 result registers
(``u_engine.result_*``) in one inclusive region through the first placement,
as run 26's trials held the tracker alone.
The region spans the core's east half between the stacks and the core edge.

* Trial 5 holds them in the south band, where the result registers already
  sit beside the output pins.
  Only the tracker's peak outputs would then cross to the north, through the
  column to the controllers.
* Trial 6 holds them in the north band, the idea that run 26 left untried.
  The result registers move north with the tracker, so the result bus
  crosses from the engine to them instead.

.. list-table:: Global route of the trials
   :header-rows: 1
   :widths: 14 26 20 20 20

   * - run
     - tracker and result registers
     - slack over global routes (ns)
     - overflow (tracks)
     - of which in the die-edge margin
   * - 26 (base)
     - free
     - +0.04
     - 269
     - 225
   * - 28, trial 5
     - south band, east half
     - -0.28
     - 590
     - 343 (west)
   * - 28, trial 6
     - north band, east half
     - +0.42
     - 746
     - 660 (542 east)

Trial 5 kept the tracker together (5,147 cells in the south band) and cleared
the east margin, but it took the south band from the engine.
The engine's first MAC moved west along the south band, the input paths split
between the north-west and south-west corners, and the west margin took 343
tracks.
Its worst path runs from ``in_valid[0]`` to ``u_path0.sample_n_q[8]``::

    congestion_map: 301 gcell edges, 590 tracks over (169 horizontal, 421 vertical)
         885    104     .     .     .    13     8     .     .     .     .     .     .
         708     53     .     .     .     3    16     .     .     .     .     .     .
         531     79     .     .     .     8    16     .     9     .     .     .     .
         354     84     .     .     1     .     .     .     .     .     .     .     .

Trial 6 kept the tracker together in the north band and its slack improved,
but the result registers then drive the output registers and take the MACs'
sums from the south, and those buses run past the east stack in the margin::

    congestion_map: 198 gcell edges, 746 tracks over (53 horizontal, 693 vertical)
         885     34     .     .     .     5     .     .     .     .     .     .   137
         708     16     .     .     .    12     .     .     2     .     .     .   125
         531      .     .     .     .     2     .     .     .     .     .     .   125
         354     56     .     .     .     .     .     .     3     .     .     .   127

Decision
========

Neither trial lowers the overflow, and trial 5 also loses slack, so neither is
adopted and run 26's placement stands.
The tracker's split follows the data flow through it: its inputs come from the
south-east, where the engine's results leave the block, and its outputs go to
the controllers in the north centre, so some bus must cross between the bands.
Left free, the placer crosses with the tracker's own 27 nets, which is fewer
than either trial moves into the margin.
The 269 tracks of run 26 stay an open item of the placement judgement.
Run 27's route stage had 76 tracks of overflow before detailed routing and the
detailed router finished with no violation.

What was not checked
====================

The trials stop at global route and judge neither hold nor detailed routing.
Only the two regions above were tried.
