===================================================
Run 26: first synthesis and placement with two MACs
===================================================

Run 26 is the first synthesis and placement of the two-MAC derivative,
``acs_two_macs``: ``make two-macs-synth``, ``make two-macs-place`` and
``make two-macs-congestion`` at commit e128ac3, with the floorplan's column
budget and the coefficient-path report of commit 141d821 run on the same
netlist and database.
The sources are release 1.1's with ``NUM_MACS`` = 2 and the changed-flag fix
(*Mondego-ACS specification*, section Derivative: two MACs).

Synthesis
=========

Synthesis gave 36,131 cells, 4,764 of them registers, with 531,628 µm² of
standard cells and 1,133,221 µm² of macros.
Run 01 had 36,093 cells with two MACs before the later engine changes, and
release 1.0 has 30,010 with one.

.. list-table:: Cells by unit at the floorplan
   :header-rows: 1
   :widths: 40 30 30

   * - unit
     - two MACs (run 26)
     - one MAC (release 1.0 as rebuilt)
   * - ``u_engine``
     - 16,551
     - 10,359
   * - ``u_mon``
     - 7,344
     - 7,345
   * - ``u_track``
     - 5,408
     - 5,447
   * - ``u_regs``
     - 1,679
     - 1,669
   * - ``u_ctrl0`` to ``u_ctrl3``
     - 2,752
     - 2,770
   * - every other unit and the top
     - 2,397
     - 2,420

The engine's 6,192 extra cells are the second MAC with its operand registers
and the second accumulator's sum.
The other units differ by synthesis alone, by up to 39 cells.

Floorplan
=========

At 56% utilization and 3:2 the floorplan stage made a core of 2,111.52 x
1,406.16 µm and a die of 2,121.12 x 1,415.76 µm, the figures of run 02.
It then weighed the engine against the column between the stacks::

    floorplan: engine column 502.24 x 716.02 um holds 222961 um2 of cells at density 0.62
    floorplan: engine cells 235896 um2, 106% of what the column holds

So the engine continues into the south band, as the specification plans.
The feed points of the grid moved with the outline, and
``signoff/acs_two_macs.toml`` takes them from
``build/two_macs/flow/power_sources.toml``.

Placement
=========

.. list-table:: First placement
   :header-rows: 1
   :widths: 50 50

   * - figure
     - run 26
   * - cells after placement, macros included
     - 41,363 (release 1.0: 35,081)
   * - utilization after placement
     - 60%
   * - worst slack at placement, TNS (ns)
     - +0.92, 0
   * - worst slack over global routes, TNS (ns)
     - +0.04, 0
   * - global-route overflow (tracks)
     - 269 on 180 edges (release 1.0, run 19: 77)
   * - scan chains
     - seven on ``clk`` of 593 to 741 flops, one on ``hclk`` of 91

The slack is the flow's, at the slow corner with ideal clocks, 5% OCV, scan
flops, clock gates and the specification's setup uncertainty.
The worst path over global routes runs inside the tracker, from
``u_track.step[0]`` to ``u_track.partial_high_q[6]``.

Coefficient reads
=================

The specification's first known risk is the 64-bit coefficient read, which
now feeds both multipliers in every cycle.
Over global routes, the worst paths from the channels' read registers to the
operand registers are far from critical
(``build/two_macs/flow/3_place.coef_paths.txt``)::

    u_mac0: 578 channel registers to 35 operand registers
       4.238 ns  u_engine.u_coef_bank.g_macro[1].data_q[17]$_DFF_P_/Q -> u_engine.u_mac0.coef_im_q[1]$_DFF_P_/D
    u_mac1: 578 channel registers to 37 operand registers
       2.790 ns  u_engine.u_coef_bank.g_macro[5].data_q[55]$_DFF_P_/Q -> u_engine.u_mac1.coef_im_q[7]$_DFF_P_/D

The column takes the 256 select inputs of each MAC without overflow.

Congestion
==========

``scripts/congestion_map`` bins the overflow of the global route on tiles of
177 µm, north at the top (``make two-macs-congestion``)::

    congestion_map: 178 gcell edges, 269 tracks over (10 horizontal, 259 vertical)
        1239      .     .     .     .     .     .     .     .     .     .     .     .
        1062      .     .     .     .     .     .     .     .     .     .     .     .
         885     17     .     .     .     .     1     .     .     .     .     .    34
         708     18     .     .     .    11     2     .     2     .     .     .    35
         531     18     .     .     .     1     2     .     8     .     .     .    35
         354     28     .     .     .     .     .     .     1     .     .     .    28
         177      6     .     .     1    14     .     .     1     .     .     .     6
           0      .     .     .     .     .     .     .     .     .     .     .     .
                  0   177   354   530   707   884  1061  1237  1414  1591  1768  1944

Of the 269 tracks, 225 lie in the core margin between the die edge and the
stacks, 138 on the east side and 87 on the west, every one vertical.
The rest lie along the column's edges, at the channel mouths, as in release
1.0.
The margin's nets are the tracker's: the placer left 2,454 of its cells in the
north-east corner and 1,753 in the south-east band, and the halves meet along
the east edge, past a stack that is closed to vertical routes on Metal1 to
Metal4.

Two ideas were tried at placement on copies of the flow, with the changes
uncommitted:

.. list-table:: Attempts on the tracker's split
   :header-rows: 1
   :widths: 16 44 20 20

   * - trial
     - change
     - global-route slack (ns)
     - overflow (tracks)
   * - base
     - none
     - +0.04
     - 269
   * - 1
     - ``u_track`` held in the north band's east half by an inclusive region
       through the first placement
     - +0.89
     - 387
   * - 2
     - the same in the north band's west half
     - +0.87
     - 291
   * - 3
     - trial 1, and both stacks 12 µm in from the core edge
     - +0.46
     - 1,505
   * - 4
     - trial 2, and both stacks 12 µm in from the core edge
     - +0.62
     - 1,382

A region mends the tracker's own paths, but its inputs, the engine's result
registers, stay in the south beside the output pins, and their bus then takes
the same margin (293 tracks on the east side in trial 1, 238 on the west in
trial 2).
This is what run 13 found for release 1.0.
A gap beside the stacks draws still more routes into the margin than it adds
tracks.
No trial beats the base at both figures, so the base placement stands, and
its overflow is left to the detailed router.
Moving the result registers north with the tracker, which would leave only
the 35-bit result bus to cross, is not tried.

What was not checked
====================

Hold is not judged at placement.
The overflow is a global-route figure; whether the detailed router clears it
is shown by the first full pass (run 27).
