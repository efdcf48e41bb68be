======================================
Run 02: first placement, with two MACs
======================================

The flow was first run through placement and a global route with two MACs,
on commit 71dd049 with the tools and the flow that c5601ab and 5a0f77d then
committed.
The core was 2,111.52 x 1,406.16 µm (2.969 mm²) and 41,665 cells were placed
before the clock tree.

Timing
======

At placement the worst path was the register read mux, from the host side of
the crossing into the core's read data register::

    Startpoint: u_host.access_addr[0]
    Endpoint:   u_regs.access_rdata[0]
    slack (VIOLATED)   -0.21

TNS was -0.21 ns, and over global routes the design met timing (WNS 0.00).

Power grid and congestion
=========================

The grid was first built with Metal5 straps over the standard-cell rows as
well as over the SRAMs.
pdngen cannot join Metal1 rails to Metal5 straps that run the same way, and
the via stacks that joined the rails to those straps laid rows of vias along
every strap across Metal2 to Metal4.
The global route then overflowed by about 30,000 tracks.
With the rails joined to TopMetal1 only, and Metal5 straps kept over the
SRAMs, the overflow fell to about 90 tracks.

.. list-table:: Global-route overflow of the two-MAC placement
   :header-rows: 1
   :widths: 60 40

   * - setting
     - overflow (tracks)
   * - Metal5 straps over the rows, flat adjustment 0.2
     - about 30,000
   * - rails joined to TopMetal1 only, flat adjustment 0.2
     - about 90, then 70
   * - rails joined to TopMetal1 only, Metal2 0.65, Metal3 0.5, Metal4 to Metal5 0.15
     - 1,745

The stricter adjustments are those that detailed routing on this kit needs to
finish in reasonable time, so they are the ones that judge a placement.
With them the overflow sat at the mouths of the coefficient channels.
The run was accepted into CI, with the congestion left for the next runs.
