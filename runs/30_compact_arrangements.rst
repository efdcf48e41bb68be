=====================================================
Run 30: two arrangements of the compact floorplan
=====================================================

Run 30 draws the compact derivative ``acs_compact`` on its 65% outline in two
arrangements, judges each at global route and chooses one.
Both come from the budget of *Mondego-ACS specification*, section Compact
derivative: the coefficient stacks back to back, the monitor macros on the
north edge, the history macros on the south edge, the die-edge margins beside
the stacks closed to Metal2 and Metal4, and the unit regions of the first
placement.

* ``south_macs`` holds each MAC in the south band over its history macro, the
  tracker in the east half of the column from the result registers up to the
  controllers, the sample paths in the south-west corner beside their pins,
  the controllers in the north band above the column and the monitor on both
  sides of them.
* ``column_macs`` holds both MACs in the column, each beside its select at
  the channel mouths, and the tracker in the south band with the result
  registers.

Both are the committed flow at commit 61ee5ca: ``make compact-congestion
compact-units-picture`` draws ``south_macs``, and
``ARRANGEMENT=column_macs make COMPACT_FLOW_DIR=build/compact/trial_column
compact-congestion compact-units-picture`` the other.
The judgement is ``flow/congestion.tcl`` and ``scripts/congestion_map`` as in
runs 26 and 28: the global route on the layer adjustments of detailed routing,
slack at the slow corner with ideal clocks over global routes, the coefficient
reads from the channel registers to each MAC's operand registers, the enables
of the root clock gates, the hold need of the channels and the cell density of
each band.
Both placements carry the 35 spare clusters.

Results
=======

.. list-table:: Global route of the two arrangements (commit 61ee5ca)
   :header-rows: 1
   :widths: 30 35 35

   * - figure
     - ``south_macs``
     - ``column_macs``
   * - overflow (congestion map, the global route's final congestion report)
     - 1,566 tracks on 1,299 edges (753 horizontal, 813 vertical)
     - 11,826 tracks on 5,616 edges (5,342 horizontal, 6,484 vertical)
   * - overflow, last iteration of the global route (``GRT-9038``)
     - 1,828 tracks on 1,722 edges
     - 10,041 tracks on 7,428 edges
   * - by layer: Metal2, Metal3, Metal4, Metal5
     - 690, 629, 123, 124
     - 4,955, 4,346, 1,529, 996
   * - worst tile (164 x 165 µm)
     - 162 tracks at x = 657, y = 165 µm, where the column meets the south
       band
     - 2,518 tracks in the same tile
   * - share of the die over 100% of what detailed routing can fill
     - 0.6%
     - 5.8%
   * - wire length over global routes
     - 4,452,856 µm
     - 4,853,782 µm
   * - worst setup slack, placement / global route
     - 0.00 / 0.00 ns (TNS 0 / 0)
     - -3.58 / -3.24 ns (TNS -339.6 / -306.3), from
       ``u_mon.load_index[3]`` to ``u_mon.job_first``
   * - coefficient reads, worst of each MAC
     - ``u_mac0`` +3.551 ns, ``u_mac1`` +3.536 ns
     - ``u_mac0`` +4.277 ns, ``u_mac1`` +3.757 ns
   * - root clock gates' enables, worst
     - +2.539 ns at ``u_cg_path3`` from ``u_rst_core.stage2_q``
     - +3.369 ns at ``u_cg_path3`` from ``u_mon.publish[3]``
   * - hold in the channels before repair (slow corner, ideal clocks)
     - 8 endpoints within 0.1 ns, 4 missing, worst -0.265 ns
     - none within 0.1 ns
   * - density: north band, column, south band, channels
     - 67.1%, 66.8%, 68.9%, 26.1%
     - 68.9%, 63.5%, 69.6%, 26.5%
   * - cells placed, macros, taps and spares included
     - 42,629
     - 42,982

``south_macs``::

    congestion_map: 1299 gcell edges, 1566 tracks over (753 horizontal, 813 vertical)
        1153      .     .     .     1     9     5     .     .     1     .     .     .
         988      .     .     .     .    86    15     2    53    63     3     1     .
         823      .     .     .     .     2    15     3    46     2     .     .     .
         659      .     .     .     .    84   136    92   113     1     .     .     .
         494      .     .     .     .    32    73    15    40     1     .     .     .
         329      .     .     .     .    30    13     .   102     2     .     .     .
         165      .     5    19   142   162     3     .    65    20     3     .     .
           0      1    11     4    34    30    23     1     1     .     .     .     1
                  0   164   328   492   657   821   985  1149  1313  1477  1642  1806

``column_macs``::

    congestion_map: 5616 gcell edges, 11826 tracks over (5342 horizontal, 6484 vertical)
        1153      .     .     .    17   117    15     .     .     .     .     .     .
         988      .     3     1     9   351    15     1    16    10     3     3     .
         823      .     .     1    16   185    30    43    40     .     .     .     .
         659      .     .     .    11   402   495   677   186     .     .     1     .
         494      .     .     3    28   538   886  1205   407     3     1     .     .
         329      .     .     2    29   563   338   424   182     .     .     .     .
         165      3    33   114   379  2518   478    40   169    63     3     .     .
           0      2    61    60    74   359   106    20    58    29     .     .     .
                  0   164   328   492   657   821   985  1149  1313  1477  1642  1806

The pictures of the placed cells by unit are
``doc/images/acs_compact_units.png`` (``south_macs``) and
``doc/images/acs_compact_column_macs_units.png`` (``column_macs``), both made
by ``flow/picture_units.py`` from the placed DEF.

.. image:: ../doc/images/acs_compact_units.png

.. image:: ../doc/images/acs_compact_column_macs_units.png

Reading
=======

With the MACs in the column, the multipliers' own wiring takes the column's
vertical tracks, which the budget had left for the crossing buses and both
selects' inputs: the column overflows by thousands of tracks, mostly on Metal2
and Metal3, and the worst path, inside the monitor, misses the clock by
3.24 ns.
Why that path misses was not traced further.
With the MACs in the south band, each beside its history macro and below the
channel mouths of its coefficient pairs, the column carries the tracker's
pipeline and the host side, and the overflow gathers where the column meets
the south band (the tiles at x = 492 to 821 µm, y = 165 µm), which every net
between the column and the south band enters.
Both arrangements read the coefficients with more than 3.5 ns to spare and
time the root gates' enables with more than 2.5 ns, so neither known risk of
the specification binds at this outline.
The hold need of ``south_macs`` is small: the clock tree stage of the full
pass adds 335 hold buffers in all, 40 of them in the channels, and the final
layout holds 602, 113 in the channels.

Earlier drafts
==============

Before the committed settings, the same two arrangements were drawn with
fewer regions and without spare cells, from settings that are not committed.
Their figures, from the congestion map and the global route's slack, show
what each refinement gave.

.. list-table:: Drafts before commit b3f3d90 (no spare cells)
   :header-rows: 1
   :widths: 40 20 20

   * - draft
     - overflow (tracks)
     - slack over global routes (ns)
   * - ``south_macs``, MAC regions only, die-edge margins open
     - 1,704
     - -3.25, through the die-edge margins
   * - ``column_macs``, MAC regions only
     - 10,474
     - -6.41
   * - ``south_macs`` with the path and controller regions
     - 1,164
     - -0.69
   * - ``south_macs`` with the margins closed (the committed floorplan)
     - 1,406 (707 horizontal, 699 vertical; none in the margins)
     - 0.00
   * - ``column_macs`` with the same regions and closed margins
     - 11,392
     - -3.46

The draft with closed margins was taken through the whole back end: the
detailed router finished with no violation, and the flow's final timing read
+0.375 ns of setup and +0.059 ns of hold.

Decision
========

``south_macs`` is the compact floorplan: it has a seventh of the other's
overflow, no setup miss over global routes, and each band's density within
two points of the budget's plan.
Its overflow of 1,566 tracks before detailed routing stays an open item; the
full pass of run 32 routes it with no violation.
No third arrangement was needed, since the first met every target.

What was not checked
====================

The trials stop at global route; hold is read at the slow corner with ideal
clocks, and only the chosen arrangement reaches detailed routing.
The drafts' settings were not committed, and their figures cannot be
repeated from this repository.
