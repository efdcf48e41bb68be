=============================
Mondego-ACS integration notes
=============================

Mondego-ACS comes to the chip as one hard block, ``acs``, placed and routed
flat in IHP SG13G2 with its 13 SRAM macros inside.
It takes the four tuner paths' IF samples on its west edge, sends the filtered
samples to the demodulator from its east edge, and has its host register port,
test ports, clocks and resets on its south edge.
Its function and registers are described in *Mondego-ACS specification* and
*Mondego-ACS interface*.


Deliverables
============

``make handoff`` builds the abstract, the netlist, the parasitics, the
constraints and the three timing models from the final routed database, and
writes them to ``build/flow/handoff/``.
``make gds`` writes the layout to ``build/flow/6_final.gds``.
``make signoff`` builds both from a clean checkout and the installed tools
before it runs the sign-off.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - view
     - file
     - contents
   * - layout
     - ``build/flow/6_final.gds``
     - the routed block with its standard cells and SRAM macros merged in
   * - abstract
     - ``acs.lef``
     - outline, pins, ``VDD`` and ``VSS`` on their TopMetal1 straps,
       obstructions on Metal1 to Metal5 and TopMetal1
   * - timing models
     - ``acs_slow.lib``, ``acs_typ.lib``, ``acs_fast.lib``
     - the block at the slow (1.08 V, 125 °C), typical (1.20 V, 25 °C) and
       fast (1.32 V) corners on the extracted parasitics, with the clock
       tree's insertion delay of each clock
   * - netlist
     - ``acs.v``
     - the final Verilog netlist, scan chains included, without fill cells
   * - parasitics
     - ``acs.spef``
     - extracted from the routed block
   * - constraints
     - ``acs.sdc``
     - the functional mode, written out from the routed database with every
       port budget resolved and without the port drivers

The fast model combines the cells at -40 °C with the SRAM macros' fast view,
which the kit characterizes at -55 °C.
The hand-off has no constraints file of its own for modes shift and mbist.
Mode mbist is timed as the functional mode with ``mbist_en`` held at 1, and
the budgets of mode shift are given in section Port timing.
The views are made from the same routed database as the sign-off run.
If the README says that the block is not signed off, they come from the best
routed database, and the README lists what is still open.


Outline and pins
================

The block is a rectangle of aspect ratio about 3:2.
Its die and core are derived in *Mondego-ACS specification*, section Core
outline, and the LEF abstract gives the exact outline.
Every coordinate below is measured from the lower-left corner of the die.

.. list-table::
   :header-rows: 1
   :widths: 30 40 15 15

   * - edge
     - ports
     - layer
     - pins
   * - west, below the coefficient stack
     - ``in_valid``, ``in_i``, ``in_q``
     - Metal3
     - 132
   * - east, below the coefficient stack
     - ``out_valid``, ``out_i``, ``out_q``
     - Metal3
     - 132
   * - south, west of ``u_hist_even``
     - ``host_*``
     - Metal2
     - 83
   * - south, middle half of the gap between the history macros
     - ``clk``, ``rst_n``, ``hclk``, ``hrst_n``
     - Metal2
     - 4
   * - south, east of ``u_hist_odd``
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``, ``mbist_en``,
       ``mbist_done``, ``mbist_fail``
     - Metal2
     - 21

Place the block so that the tuner paths reach its west edge and the
demodulator its east edge.
The clock and reset pins stand at x = 1,016.2 to 1,019.0 µm (run 19), next to
the core centre at the middle of the south edge, so bring the clocks in from
the south.
The block routes its signals on Metal2 to Metal5 and its supply on Metal5 and
TopMetal1, so the chip can cross it only on TopMetal2.


Supply
======

The block has one supply, ``VDD`` and ``VSS`` at 1.2 V nominal, and the SRAM
array supply is joined to ``VDD`` inside.
Its grid ends in vertical TopMetal1 straps, 10 µm wide, in VDD and VSS pairs
across the whole core.
TopMetal2 belongs to the chip.

Connect each rail at five taps from your TopMetal2 grid down to its TopMetal1
straps, at the points below.
They lie at the core centre and a quarter of the core width and height in from
each corner, on the strap of each rail nearest to the point, so each VSS tap
is 15 µm east of its VDD tap.
The sign-off's IR check feeds the grid at exactly these points.

.. list-table:: Supply taps on TopMetal1 (µm)
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - tap
     - ``VDD`` x
     - ``VSS`` x
     - y
     - place
   * - 1
     - 520.40
     - 535.40
     - 350.60
     - south-west
   * - 2
     - 1,551.60
     - 1,566.60
     - 350.60
     - south-east
   * - 3
     - 1,036.00
     - 1,051.00
     - 693.63
     - centre
   * - 4
     - 520.40
     - 535.40
     - 1,036.66
     - north-west
   * - 5
     - 1,551.60
     - 1,566.60
     - 1,036.66
     - north-east

The specification's limit on static IR drop (*Mondego-ACS specification*,
section Power grid) is judged at the slow corner, 1.08 V, with full-load
power, and measured from these taps.
The block is flat, so the whole of that budget is used inside it.
Your grid must therefore deliver the supply at the taps and charge none of its
own drop to the block.


Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - clock
     - frequency
     - notes
   * - ``clk``
     - 133.12 MHz
     - core clock, 256 cycles per sample at 520 kS/s
   * - ``hclk``
     - 50 MHz
     - host clock, asynchronous to ``clk``, with no timed path between them
   * - both
     - 25 MHz
     - scan shift

The uncertainties that the block was timed with are given in *Mondego-ACS
specification*, section Clocks and modes.
Treat ``clk`` and ``hclk`` as asynchronous in the chip's constraints.
Every crossing between them inside the block goes through a synchronizer or a
handshake that holds its data.

``rst_n`` resets the ``clk`` domain and ``hrst_n`` the ``hclk`` domain.
Both are active low, asserted asynchronously and released through a two-stage
synchronizer in their own domain, so you can drive them from any clock or
none.
The release takes effect on the second edge of the domain's clock after the
pin rises, so that clock must run.
You can reset either domain alone, and *Mondego-ACS interface*, section
Resets, gives what the other domain sees.


Port timing
===========

Every port is timed with an ``sg13g2_buf_2`` driving it and 15 fF of load.
Each budget is the part of the period that belongs to the chip outside the
block.
It is measured from the mean arrival of the clock at the block's own
registers, so balance your clock tree to the block's insertion delay, which
the timing models give.

.. list-table::
   :header-rows: 1
   :widths: 36 18 12 34

   * - ports
     - modes
     - clock
     - budget outside the block
   * - ``in_valid``, ``in_i``, ``in_q``
     - func, mbist
     - ``clk``
     - input delay up to 3.0 ns, from 0 ns
   * - ``out_valid``, ``out_i``, ``out_q``
     - func, mbist
     - ``clk``
     - output delay up to 3.4 ns, from 0 ns
   * - ``host_req``, ``host_we``, ``host_addr``, ``host_wdata``
     - func, mbist
     - ``hclk``
     - input delay up to 10 ns, from 0 ns
   * - ``host_ack``, ``host_rdata``
     - func, mbist
     - ``hclk``
     - output delay up to 10 ns, from 0 ns
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``, ``mbist_done``,
       ``mbist_fail``
     - func, mbist
     - ``clk`` (chain 7 on ``hclk``)
     - 40% of the period
   * - every other port
     - shift
     - ``clk``, ``hclk``
     - 40% of the 40 ns period (16 ns)
   * - ``rst_n``, ``hrst_n``, ``mbist_en``
     - all
     - none
     - asynchronous, no budget

The route from the block's east edge to the demodulator's registers, and
their setup, must fit in the output budget of 3.4 ns.
``scan_in[7]`` and ``scan_out[7]`` belong to ``hclk`` because chain 7 shifts
on it.


Test modes
==========

The block has three modes, func, shift and mbist, which are set by
``test_mode``, ``scan_en`` and ``mbist_en`` as listed in *Mondego-ACS
specification*, section Clocks and modes.

Scan shift
----------

The block has eight scan chains, ``scan_in[c]`` to ``scan_out[c]``.
Chains 0 to 6 shift on ``clk`` and chain 7 on ``hclk``, and no chain crosses
between the clocks.
To shift:

#. Hold ``test_mode`` at 1 and ``scan_en`` at 1.
#. Hold ``rst_n`` and ``hrst_n`` high. With ``test_mode`` at 1 they reach
   every flop's reset directly, without the synchronizers.
#. Run ``clk`` and ``hclk`` at 25 MHz and drive each ``scan_in`` bit within
   the budget above.

``scan_en`` opens every clock gate, and ``test_mode`` keeps every SRAM
disabled, so shifting never accesses a memory.
The chain lengths are listed in *Mondego-ACS specification*, section Scan,
and the netlist of the hand-off carries the chains.
Only shift is a timed mode of the block.
If your test program captures with ``scan_en`` at 0, time that capture in the
chip's own constraints.

Memory BIST
-----------

The memory BIST runs March C- on all 13 SRAM macros at the functional clock,
through the macros' BIST ports, and needs nothing but ``clk`` and
``mbist_en``.
To run it:

#. Hold ``test_mode`` and ``scan_en`` at 0, release ``rst_n``, and run ``clk``
   at 133.12 MHz.
#. Clear the path enables through the host port (``CTRL``), because the
   paths restart at the end of the BIST with every coefficient at 0.
#. Raise ``mbist_en`` and hold it. It is an asynchronous level, and dropping
   it early stops the BIST with ``mbist_done`` still 0.
#. Wait for ``mbist_done``. It rises within 6,000 ``clk`` cycles.
#. Read ``mbist_fail``, which is 1 if any macro failed. The host can read the
   failing macros in ``MBIST_FAIL``.
#. Drop ``mbist_en``. ``mbist_done`` falls, and the block leaves the BIST.
#. Reload all 32 filters, because the March leaves every word at 0, and
   enable the paths again.

Register accesses work throughout, as long as no coefficient access waits.
A coefficient access waits until the BIST has ended and holds back every
later access, register reads included, so do not start one during the BIST.
A core reset during the BIST leaves every macro's contents undefined, so
reload all filters after it.
If ``mbist_en`` is still high when the reset ends, the BIST starts again from
its beginning.


Figures
=======

Every figure in the README's table of targets and results names the run that
produced it, and ``runs/`` keeps the table of runs and a record of each run
that decided something.
The power of the three workloads comes from the testbench's activity, and a
figure that rests on an abstract or typical-only SRAM model is marked as an
estimate.
