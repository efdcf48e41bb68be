===============================
Run 18: feed points of the grid
===============================

The sign-off configuration gives the chip's five feed points for each rail in
``[power]``.
They still held the two-MAC outline (VDD at 532.70, 359.10 and so on), while
the one-MAC grid has its straps elsewhere.
Run 18 (commit 4d080be, flow changes uncommitted) makes the grid stage write
the points of the built grid to ``build/flow/power_sources.toml``: the core
centre and the points a quarter of the core width and height in from each
corner, each moved onto the nearest TopMetal1 strap of its net.
``scripts/check_floorplan.tcl`` computes the same points from the placed DEF
and misses when ``signoff/acs.toml`` gives others.

Against the stale configuration the check failed::

    check: signoff/acs.toml gives VDD at {{TopMetal1 1060.60 710.64} {TopMetal1 1588.50 1062.18} ...}
    check: the grid puts VDD at {{TopMetal1 1036.00 693.63} {TopMetal1 1551.60 1036.66} ...}
    check: MISS 5 feed points of VDD in signoff/acs.toml on its TopMetal1 straps
    check: MISS 5 feed points of VSS in signoff/acs.toml on its TopMetal1 straps

It also missed a pin::

    check: MISS pin hclk on the south side, not south centre

The pin placer had packed ``clk``, ``rst_n``, ``hclk`` and ``hrst_n`` against
the corner of ``u_hist_even``, and ``hclk`` stood 40.08 µm from the core
centre, where the rule allows half the 80 µm gap.
Run 19 took that up.
Placement and timing were those of run 15 (139 tracks, +1.17 ns and
+1.11 ns).
