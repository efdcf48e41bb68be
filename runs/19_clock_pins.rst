==================================================
Run 19: clock pins in the middle of the gap, final
==================================================

Run 19 (commit 4d080be, flow changes uncommitted) keeps ``clk``, ``rst_n``,
``hclk`` and ``hrst_n`` to the middle half of the 80 µm gap between the
history macros.
They now stand at x = 1,016.2 to 1,019.0 µm, around the core centre at
1,036.1 µm, where the clock tree starts and the centre's VDD and VSS straps
cross the gap.
The configuration's feed points were updated from
``build/flow/power_sources.toml``, and this is the placement that the flow now
gives.

Results
=======

.. list-table:: Final placement
   :header-rows: 1
   :widths: 50 50

   * - figure
     - run 19
   * - cells after synthesis (registers)
     - 30,010 (4,354)
   * - cells after placement, macros included
     - 35,081
   * - die and core (µm)
     - 2,072.16 x 1,385.52 and 2,062.56 x 1,375.92
   * - worst slack at placement, TNS (ns)
     - +1.13, 0
   * - worst slack over global routes, TNS (ns)
     - +0.73, 0
   * - global-route overflow (tracks)
     - 77 on 72 edges
   * - hold at placement, before any hold repair (ns)
     - -0.65, into ``u_mon_work`` ``B_DIN``

The worst placed paths are the tracker's CORDIC
(``u_track.iteration[1]`` to ``u_track.angle[15]`` and ``u_track.step[0]`` to
``u_track.partial_high_q[20]``, both +1.13 ns).
Over global routes the worst is the history read address, from
``u_regs.path_enable[2]`` through the job start to
``u_engine.u_hist_bank.read_address_q[5]`` (+0.73 ns); its net from
``u_engine._3298_`` carries 0.10 pF and takes 1.08 ns.

.. list-table:: Worst read path of each SRAM port (ns)
   :header-rows: 1
   :widths: 40 10 25 25

   * - macro
     - port
     - placement
     - global route
   * - ``u_coef0`` to ``u_coef7``
     - A
     - 1.23 to 1.44
     - 1.25 to 1.46
   * - ``u_hist_even``
     - A, B
     - 1.35, 1.37
     - 1.36, 1.38
   * - ``u_hist_odd``
     - A, B
     - 1.19, 1.20
     - 1.20, 1.22
   * - ``u_mon_capture``, ``u_mon_power``
     - A
     - 1.50, 1.52
     - 1.53, 1.52
   * - ``u_mon_work``
     - A, B
     - 1.40, 1.40
     - 1.40, 1.40

``build/flow/3_place.sram_read.txt`` and ``3_place.routed_sram_read.txt`` hold
these by macro.

Congestion left
===============

Of the 77 tracks, 29 lie along the east edge of the engine column and 21
along the west edge, beside the channel mouths, 16 in the margin beside
``u_coef3``, 4 inside the column, 4 where the column meets the south band and
3 elsewhere.
No edge is over by more than two tracks, and 21 of the tracks are in gcells
under a TopMetal1 strap pair.
The margin carries the ``scan_en`` tree, the gated clocks of the lower west
channel's read registers and four bits of the monitor's capture data, at
exactly its 11 tracks.
Runs 12 to 16 show that the engine column is close to full at mid-height
and that neither a corridor, a region for the tracker, a lower density nor a
density limit on the column clears it.

Checks
======

The floorplan and scan check passes, with the feed points::

    check: pass 5 feed points of VDD in signoff/acs.toml on its TopMetal1 straps
    check: pass 5 feed points of VSS in signoff/acs.toml on its TopMetal1 straps
    check: floorplan and scan pass

With one coordinate moved by 4 µm in a copy of the configuration
(``SIGNOFF_CONFIG``), it fails::

    check: build/runs_work/acs_wrong_feed.toml gives VDD at {{TopMetal1 1040.00 693.63} ...}
    check: the grid puts VDD at {{TopMetal1 1036.00 693.63} ...}
    check: MISS 5 feed points of VDD in build/runs_work/acs_wrong_feed.toml on its TopMetal1 straps
    check: 1 misses

The moved point still lies on the 10 µm strap, so the sign-off would take it,
but the check holds the points to the rule for the chip's taps.

The equivalence check proved the placed netlist equal to the RTL (with
scan_en held at 0), and ``signoff run --early`` on the placed DEF passes its lock,
sdc, constrained and exceptions checks (SIGNOFF PARTIAL).
``.ci/run`` in a fresh clone, with the tree's uncommitted changes and the
untracked testbench copied in, ran with an empty ``HOME`` and nothing but
``PATH`` set, in 3 min 46 s, and passed; the clone's placement was
byte-for-byte the same DEF.
IR drop is not checked, because the sign-off's drop check needs the routed
design and the workload's power.

The picture ``doc/images/acs_placed.png`` is this placement.

Open
====

* The global route still overflows by 77 tracks, all at edges that are one or
  two tracks over, so the placement does not yet meet the aim of no overflow.
* Hold is repaired after the clock tree; before it the SRAMs' data inputs
  miss by up to 0.65 ns at the slow corner.
* The drop across the narrower rail via stacks is unchecked until the
  sign-off's IR check runs on the routed design.
* The clock chains hold 528 to 689 flops, where an even cut would give 609,
  because a channel's flops go to one chain as one stop.
