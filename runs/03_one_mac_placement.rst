====================================
Run 03: first placement with one MAC
====================================

Run 03 took the one-MAC RTL through synthesis, floorplan, grid, placement and
a global route with the flow of run 02 unchanged (commit d76ad66, with only
the untracked testbench beside it).
The outline followed the cell area at 56% and 3:2: cells 454,957 µm² and
macros 1,133,221 µm² gave a core of 2,062.56 x 1,375.92 µm and a die of
2,072.16 x 1,385.52 µm.
29,846 cells were synthesized and 35,261 placed, macros included.

What was seen
=============

Placement missed timing by 0.25 ns, and global routes by 0.62 ns::

    u_mon.sum_q[30]$_DFF_P_/D    6.96    7.21   -0.25 (VIOLATED)    placement
    u_mon.sum_q[30]$_DFF_P_/D    6.96    7.58   -0.62 (VIOLATED)    global route

The path runs from ``u_mon.partial1_low_q[4]`` through a 33-gate adder.
``report_failing_paths`` split it into 5,287 ps of logic and 1,607 ps of
wire, against 66 ps for the best wires: the cells lay 469 µm apart and the
wire ran 838 µm.
The first net alone carried 0.14 pF and took 0.90 ns, because the flop's scan
output went to a flop in the channel 180 µm below, across a coefficient
macro.

The global route overflowed by 2,866 tracks, 86% of them on vertical edges
(Metal2 1,572 and Metal4 591 of the 2,516 in the final congestion table).
They lay in three places: in the engine column around the middle of the
stacks, in the 4.8 µm margin between the die edge and each stack, and at the
channel mouths.

Diagnosis
=========

* The rails join the TopMetal1 straps with via stacks as wide as the strap
  (``ROWCOL 1 24`` on Via1 to Via4 in the DEF), one at every rail. They close
  Metal2 and Metal4 under each 10 µm strap, and gcells under a strap pair kept
  3 to 13 vertical tracks where others had 19 or 20. Nineteen pairs take
  about 18% of the core's vertical tracks.
* ``SOUTH_BAND_SHARE`` of 0.70 was set for the two-MAC engine in the south
  band. With one MAC the north band of 115 µm held the monitor's 146,000 µm²
  of cells at the placement density, so the monitor ran along 1,460 µm of it.
* The chains were stitched after the first placement, and the timed placement
  then moved the flops: 309 of 4,354 hops were longer than 100 µm and the
  longest 1,723 µm, 178,518 µm of scan wire in all.
* Nets between the north and south bands near the die edge took the margin
  beside the stacks, which holds 11 tracks.

The fixes went into run 04.
