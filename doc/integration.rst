=============================
Mondego-ACS integration notes
=============================

Mondego-ACS comes to the chip as one hard block, placed and routed flat in IHP
SG13G2 with its 13 SRAM macros inside.
It takes the four tuner paths' IF samples on its west edge, sends the filtered
samples to the demodulator from its east edge, and has its host register port,
test ports, clocks and resets on its south edge.
Its function and registers are described in *Mondego-ACS specification* and
*Mondego-ACS interface*.

The block comes as three products, each with a cell name of its own.
Release 1.1 (level ``acs_eco1``, cell ``acs``) has one complex MAC and 64-tap
filters and carries engineering change 1.
Release 2.0 (cell ``acs_two_macs``) has two MACs and 128-tap filters on a
larger outline, and carries engineering change 1 as well.
Release 3.1 (level ``acs_compact_eco2``, cell ``acs_compact``) is the two-MAC
design on the smaller die of the compact derivative (*Mondego-ACS
specification*, section Compact derivative), with 35 clusters of spare cells,
and carries engineering change 2 as well (section Engineering change 2,
release 3.1).
All of them have the same ports, pin sides, clocks, modes and port budgets.
Every table of figures below names the cell that it holds, and text that names
no cell holds for every product.

Four faults of the RTL that the three releases share were repaired after
their delivery (*Mondego-ACS design review*, section Repair of the delivered
products, and *Mondego-ACS specification*, section Repair of the delivered
products).
*Mondego-ACS interface* states the repaired behaviour at the ports.
Each product is now laid out afresh from its repaired sources.
Its die, its core and every signal pin's layer, place and size are exactly
those of its release, and the floorplan check of the build fails on any other.
The cells inside are placed and routed anew, so the antenna figures, the
parasitics, the timing models and the power below are those of the new
layouts.

.. list-table:: Products, run 36
   :header-rows: 1
   :widths: 16 22 18 12 14 18

   * - product
     - level
     - cell
     - MACs, taps
     - ``ID``
     - die (µm)
   * - release 1.1
     - ``acs_eco1``
     - ``acs``
     - 1, 64
     - 0x41435301
     - 2,072.16 x 1,385.52
   * - release 2.0
     - ``acs_two_macs``
     - ``acs_two_macs``
     - 2, 128
     - 0x41435302
     - 2,121.12 x 1,415.76
   * - release 3.1
     - ``acs_compact_eco2``
     - ``acs_compact``
     - 2, 128
     - 0x41435302
     - 1,969.92 x 1,317.48

The identification register ``ID`` (address 0x0000) holds "ACS" in ASCII in
bits [31:8] and the number of MACs in bits [7:0].
Your driver must read it before it loads coefficients, because
``acs_two_macs`` and ``acs_compact`` use all 128 taps of every filter and
``acs`` only the first 64 (*Mondego-ACS interface*, section Register map).
``acs_compact`` reads the same value as ``acs_two_macs`` because its function
is the same, so a driver treats the two alike and cannot tell them apart by
``ID``.
The testbench of each product checks the value after reset, and in run 36 it
passed on each product's RTL and on its final netlist.

Each figure below names the run that made it.
Unless it names another, it comes from run 36 (``runs/36_repair.rst``),
which laid out the three products afresh at commit 6e5d742 and signed each of
them off whole (SIGNOFF PASS for ``acs_eco1``, ``acs_two_macs`` and
``acs_compact_eco2``), with the timing record, own checks, views and model
check of each.
The releases as delivered were signed off by runs 25 (release 1.1), 29
(release 2.0) and 35 (release 3.1) at their own commits, and the records of
those runs keep the figures of the released layouts.


Views
=====

Each product's views are written from its final database by one target,
into a folder beside the database, and the layout stays beside the database
as ``6_final.gds``.
A second target compares the timing models with the netlist and its
parasitics, as described in section Timing models.
The views name the product's cell in the netlist, the GDS top cell, the
abstract, the constraints and the timing models, so that the products can
stand in one chip library without a clash.

.. list-table::
   :header-rows: 1
   :widths: 22 30 24 24

   * - product
     - views and model check
     - database
     - views
   * - release 1.1, ``acs``
     - ``make eco1-handoff``, ``make eco1-handoff-check`` (also
       ``make handoff`` and ``make handoff-check``)
     - ``build/eco1/flow/6_final.odb``
     - ``build/eco1/flow/handoff/``
   * - release 2.0, ``acs_two_macs``
     - ``make two-macs-handoff``, ``make two-macs-handoff-check``
     - ``build/two_macs/flow/6_final.odb``
     - ``build/two_macs/flow/handoff/``
   * - release 3.1, ``acs_compact``
     - ``make eco2-handoff``, ``make eco2-handoff-check``
     - ``build/compact_eco2/flow/6_final.odb``
     - ``build/compact_eco2/flow/handoff/``

``make signoff`` lays out the three products from a clean checkout and the
installed tools, signs each off, and then builds each product's views and
runs its model check.
In run 36 each product's views were built and its model check passed at the
slow, typical and fast corners, and every view named the product's cell.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - view
     - files (``acs``, ``acs_two_macs``, ``acs_compact``)
     - how it is made
   * - layout
     - ``build/eco1/flow/6_final.gds``, ``build/two_macs/flow/6_final.gds``,
       ``build/compact_eco2/flow/6_final.gds``
     - The routed DEF streamed out by KLayout, with the standard cells' and
       SRAM macros' layouts merged in. The top cell is named after the
       product's cell.
   * - netlist
     - ``acs.v``, ``acs_two_macs.v``, ``acs_compact.v``
     - Written from the database without fill cells. It contains the
       stitched scan chains, the clock tree, the repair buffers and the
       antenna diodes.
   * - abstract
     - ``acs.lef``, ``acs_two_macs.lef``, ``acs_compact.lef``
     - The outline, every signal pin with its antenna figures, ``VDD`` and
       ``VSS`` on their TopMetal1 straps, and obstructions over the whole
       block on Metal1 to TopMetal1.
   * - parasitics
     - ``acs.spef``, ``acs_max.spef``, ``acs_min.spef``, and the same
       names with ``acs_two_macs`` and ``acs_compact``
     - The files that sign-off extracts from the routed layout at the
       typical, slow (max RC) and fast (min RC) corners, unchanged.
   * - constraints
     - ``acs_func.sdc``, ``acs_shift.sdc``, ``acs_mbist.sdc``, and the same
       names with ``acs_two_macs`` and ``acs_compact``
     - Each mode's constraints, read on the routed clock tree with the slow
       corner's parasitics and written out with every budget resolved.
   * - timing models
     - ``acs_slow.lib``, ``acs_typ.lib``, ``acs_fast.lib``, and the same
       names with ``acs_two_macs`` and ``acs_compact``
     - The block in functional mode at each corner, written from the
       functional constraints with that corner's parasitics.
   * - antenna tables
     - ``acs_antennas.csv`` and ``acs_antennas.rst``, and the same names
       with ``acs_two_macs`` and ``acs_compact``
     - The antenna figures and first cell of every signal pin, and the same
       by port group (section Antennas).

The parasitics are copied unchanged from the product's whole sign-off run
(``build/signoff-eco1/parasitics``, ``build/signoff-two-macs/parasitics``,
``build/signoff-eco2/parasitics``), so the hold that the models give at the
pins is the hold that sign-off times.

Each constraints file is written in a session of its own, with plain numbers
and no ``source`` or proc call left in it.
Every budget counts from the register whose clock arrival is nearest the mean
at the slow corner, which the file names by ``-reference_pin``.
The files leave out the constraints' port drivers, because your own cells
drive the pins.
The shift constraints (``acs_shift.sdc``, ``acs_two_macs_shift.sdc``,
``acs_compact_shift.sdc``) run ``clk`` and ``hclk`` at 25 MHz, hold
``test_mode`` and ``scan_en`` at 1 and give every port the scan budget.
The mbist constraints are the functional mode with ``mbist_en`` held at 1.

The views are made from the same routed database as the sign-off run.
If the README says that the block is not signed off, they come from the best
routed database, and the README lists what is still open.


Outline and pins
================

The block is a rectangle of aspect ratio about 3:2.
Release 1.1's die and core are derived in *Mondego-ACS specification*,
section Core outline, release 2.0's in section Derivative: two MACs, Outline,
and release 3.1's in section Compact derivative, Outline.
Each product's LEF abstract gives its exact outline and the exact position of
every pin.
Every coordinate below is measured from the lower-left corner of the die.

All three products have the same 372 signal pins on the same edges and
layers.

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

The pins of each product stand where its release has them.
The flow places them from a file that ``scripts/released_pins`` generated
from the released final DEF (``flow/pins_acs.tcl``,
``flow/pins_acs_two_macs.tcl``, ``flow/pins_acs_compact.tcl``), and in run 36
the floorplan check (``make eco1-check-floorplan``,
``make two-macs-check-floorplan``, ``make eco2-check-floorplan``) found the
die, the core and all 372 signal pins of each product in their released
places and order.
The pins differ between the products, because each outline is different, so
take their positions from the abstract of the product that you place.
The table below gives the span of each group at the pin centres, as the final
DEFs of run 36 place them.
The west pins lie at x = 0.36 µm, the east pins 0.36 µm inside the east edge
and the south pins at y = 0.36 µm.

.. list-table:: Pin positions (µm), run 36
   :header-rows: 1
   :widths: 28 24 24 24

   * - pins
     - ``acs``
     - ``acs_two_macs``
     - ``acs_compact``
   * - ``in_*``, west edge
     - y = 180.18 to 296.94
     - y = 205.38 to 316.26
     - y = 187.74 to 304.50
   * - ``out_*``, east edge
     - y = 112.98 to 291.06
     - y = 154.98 to 312.06
     - y = 130.62 to 299.46
   * - ``host_*``, south edge
     - x = 213.60 to 292.32
     - x = 237.60 to 316.32
     - x = 162.72 to 241.44
   * - ``clk``
     - x = 1,018.08
     - x = 1,040.16
     - x = 965.28
   * - ``hclk``
     - x = 1,016.16
     - x = 1,041.12
     - x = 966.24
   * - ``hrst_n``
     - x = 1,017.12
     - x = 1,042.08
     - x = 967.20
   * - ``rst_n``
     - x = 1,019.04
     - x = 1,043.04
     - x = 968.16
   * - test ports, south edge
     - x = 1,779.36 to 2,066.40
     - x = 1,803.36 to 2,115.36
     - x = 1,728.48 to 1,964.64

Place the block so that the tuner paths reach its west edge and the
demodulator its east edge.
The clock and reset pins stand next to the core centre at the middle of the
south edge, so bring the clocks in from the south.
Note that their order in ``acs`` differs from that in ``acs_two_macs`` and
``acs_compact``.
The block routes its signals on Metal2 to Metal5 and its supply on Metal5 and
TopMetal1, so the chip can cross it only on TopMetal2.

Spare cells
-----------

``acs_compact`` carries 560 spare cells in 35 clusters, so that a later
functional change can be made in the metal layers alone (*Mondego-ACS
specification*, section Compact derivative, Spare cells).
Engineering change 2 is synthesized with the rest of the logic, so every
spare cell is unused.
``acs`` and ``acs_two_macs`` have none.
Every cluster holds the same 16 cells, 223.2 µm² in all, and in run 36 the
35 clusters took 7,811 µm², 1.46% of the synthesized cell area.
Each unused input is tied to the value that lets the gate's other inputs
through, each flop is held in reset and each clock gate has its clock and
enable low.
No spare drives a design cell.
The spare flops are clocked from the nearest design flop's clock, so they
count among the registers of section Clock insertion, but they lie on no scan
chain.
Their power is part of the standard-cell figures of section Power: 52.1 µW at
full load and 5.2 µW in idle and standby at the slow corner (run 36).
The flops of ``spare_c20`` and ``spare_c22`` take their clock from the
ungated ``clk`` net, so their clock pins switch in idle and standby as well.

The clusters are given out by the logic placed in each tile of the core, so
about half of them lie in the south band with the MACs and the engine.
The table counts them by their centres in the placement log of run 36
(``build/compact_eco2/flow/3_place.log``), with the regions of the compact
floorplan: the column between the coefficient stacks (x = 789.28 to
1,180.32 µm, y = 325.08 to 1,010.86 µm), the north band above the stacks and
the south band below them.
The final DEF has every spare cell at the place where placement put it.

.. list-table:: Spare clusters of ``acs_compact`` by region, run 36
   :header-rows: 1
   :widths: 18 44 12 26

   * - region
     - clusters (``spare_cNN``)
     - clusters
     - cells
   * - north band
     - 26, 28 to 34
     - 8
     - 128
   * - column
     - 13, 15, 20 to 25, 27
     - 9
     - 144
   * - south band
     - 0 to 12, 14, 16 to 19
     - 18
     - 288
   * - all
     -
     - 35
     - 560

Clusters 26 and 28 sit in the north band just above the column, at
y = 1,042.1 and 1,040.2 µm.

.. list-table:: Spare cells of ``acs_compact`` by kind and region, run 36
   :header-rows: 1
   :widths: 20 24 10 10 12 12 12

   * - kind
     - cell
     - per cluster
     - north band
     - column
     - south band
     - all
   * - inverter
     - ``sg13g2_inv_1``
     - 1
     - 8
     - 9
     - 18
     - 35
   * - inverter
     - ``sg13g2_inv_2``
     - 1
     - 8
     - 9
     - 18
     - 35
   * - buffer
     - ``sg13g2_buf_1``
     - 1
     - 8
     - 9
     - 18
     - 35
   * - buffer
     - ``sg13g2_buf_2``
     - 1
     - 8
     - 9
     - 18
     - 35
   * - NAND2
     - ``sg13g2_nand2_1``
     - 1
     - 8
     - 9
     - 18
     - 35
   * - NOR2
     - ``sg13g2_nor2_1``
     - 1
     - 8
     - 9
     - 18
     - 35
   * - AND-OR
     - ``sg13g2_a21o_1``
     - 1
     - 8
     - 9
     - 18
     - 35
   * - OR-AND
     - ``sg13g2_o21ai_1``
     - 1
     - 8
     - 9
     - 18
     - 35
   * - MUX2
     - ``sg13g2_mux2_1``
     - 1
     - 8
     - 9
     - 18
     - 35
   * - XOR2
     - ``sg13g2_xor2_1``
     - 1
     - 8
     - 9
     - 18
     - 35
   * - scan flop with reset
     - ``sg13g2_sdfrbp_1``
     - 1
     - 8
     - 9
     - 18
     - 35
   * - clock gate
     - ``sg13g2_lgcp_1``
     - 1
     - 8
     - 9
     - 18
     - 35
   * - tie low
     - ``sg13g2_tielo``
     - 3
     - 24
     - 27
     - 54
     - 105
   * - tie high
     - ``sg13g2_tiehi``
     - 1
     - 8
     - 9
     - 18
     - 35
   * - all
     -
     - 16
     - 128
     - 144
     - 288
     - 560


Antennas
========

The abstract gives the antenna figures of every signal pin, so your router
can check the nets that it joins to the block.
An input pin carries ``ANTENNAGATEAREA``, the sum of the gate areas on its
net inside the block, and an output pin carries ``ANTENNADIFFAREA``, the
diffusion area of the cell that drives it.
An input that the router protected with an ``sg13g2_antennanp`` diode also
carries that diode's diffusion area.
The areas come from the cells' own LEF.
``scripts/pin_antennas`` sums them again from the final DEF, fails if the
abstract gives another figure, and writes the CSV file that lists every pin
and the table by port group (``acs_antennas.csv`` and ``acs_antennas.rst``,
and the same names with ``acs_two_macs`` and ``acs_compact``).
The tables below are those files as the hand-off wrote them in run 36, and
for each product the script found the abstract's areas equal to those of the
nets.

Each input drives one cell inside the block, with one exception in
``acs_compact`` given below, and some inputs also carry a diode.
The in-phase and quadrature inputs drive delay cells where hold repair put
them.
The products were placed and repaired separately, so their first cells and
diodes differ.
Take the table of the product that you place.

Release 1.1, ``acs``
--------------------

The table was generated by ``make eco1-handoff`` in run 36
(``build/eco1/flow/handoff/acs_antennas.rst``).
Four inputs carry a diode: ``host_wdata[14]``, ``host_wdata[27]``,
``in_i[4]`` and ``scan_in[0]``.

.. list-table::
   :header-rows: 1
   :widths: 34 10 26 15 15

   * - pins
     - direction
     - first cell (inputs) or driver (outputs)
     - gate area (µm²)
     - diffusion area (µm²)
   * - ``clk``
     - input
     - ``sg13g2_buf_16``
     - 1.4508
     - 0.0000
   * - ``hclk``
     - input
     - ``sg13g2_buf_16``
     - 1.4508
     - 0.0000
   * - ``host_addr`` [0-15]
     - input
     - ``sg13g2_buf_1``
     - 0.1807
     - 0.0000
   * - ``host_req``
     - input
     - ``sg13g2_buf_1``
     - 0.1807
     - 0.0000
   * - ``host_wdata`` [0-13, 15-26, 28-31]
     - input
     - ``sg13g2_buf_1``
     - 0.1807
     - 0.0000
   * - ``host_wdata`` [14, 27]
     - input
     - ``sg13g2_buf_1``
     - 0.1807
     - 2.0154
   * - ``host_we``
     - input
     - ``sg13g2_buf_1``
     - 0.1807
     - 0.0000
   * - ``hrst_n``
     - input
     - ``sg13g2_buf_1``
     - 0.1807
     - 0.0000
   * - ``in_i`` [5, 8, 16-18, 20-26, 28-31, 33, 39, 42, 44, 47, 51, 54-56, 58-60]
     - input
     - ``sg13g2_buf_1``
     - 0.1807
     - 0.0000
   * - ``in_i`` [45]
     - input
     - ``sg13g2_dlygate4sd1_1``
     - 0.1092
     - 0.0000
   * - ``in_i`` [27, 32, 34-36, 40-41, 43, 46, 53]
     - input
     - ``sg13g2_dlygate4sd2_1``
     - 0.1092
     - 0.0000
   * - ``in_i`` [0-3, 6-7, 9-15, 19, 37-38, 48-50, 52, 57, 61-63]
     - input
     - ``sg13g2_dlygate4sd3_1``
     - 0.1092
     - 0.0000
   * - ``in_i`` [4]
     - input
     - ``sg13g2_dlygate4sd3_1``
     - 0.1092
     - 2.0154
   * - ``in_q`` [5, 8, 13, 16-31, 33, 39-43, 45, 47, 50-53, 55-56, 58-59, 61]
     - input
     - ``sg13g2_buf_1``
     - 0.1807
     - 0.0000
   * - ``in_q`` [32, 34-38, 44, 46]
     - input
     - ``sg13g2_dlygate4sd2_1``
     - 0.1092
     - 0.0000
   * - ``in_q`` [0-4, 6-7, 9-12, 14-15, 48-49, 54, 57, 60, 62-63]
     - input
     - ``sg13g2_dlygate4sd3_1``
     - 0.1092
     - 0.0000
   * - ``in_valid`` [0-3]
     - input
     - ``sg13g2_buf_2``
     - 0.2132
     - 0.0000
   * - ``mbist_en``
     - input
     - ``sg13g2_buf_1``
     - 0.1807
     - 0.0000
   * - ``rst_n``
     - input
     - ``sg13g2_buf_1``
     - 0.1807
     - 0.0000
   * - ``scan_en``
     - input
     - ``sg13g2_buf_2``
     - 0.2132
     - 0.0000
   * - ``scan_in`` [5-7]
     - input
     - ``sg13g2_buf_1``
     - 0.1807
     - 0.0000
   * - ``scan_in`` [2-4]
     - input
     - ``sg13g2_buf_2``
     - 0.2132
     - 0.0000
   * - ``scan_in`` [0]
     - input
     - ``sg13g2_buf_2``
     - 0.2132
     - 2.0154
   * - ``scan_in`` [1]
     - input
     - ``sg13g2_buf_4``
     - 0.3146
     - 0.0000
   * - ``test_mode``
     - input
     - ``sg13g2_inv_8``
     - 1.9344
     - 0.0000
   * - ``host_ack``
     - output
     - ``sg13g2_buf_1``
     - 0.0000
     - 0.7086
   * - ``host_rdata`` [0-31]
     - output
     - ``sg13g2_buf_1``
     - 0.0000
     - 0.7086
   * - ``mbist_done``
     - output
     - ``sg13g2_buf_1``
     - 0.0000
     - 0.7086
   * - ``mbist_fail``
     - output
     - ``sg13g2_buf_1``
     - 0.0000
     - 0.7086
   * - ``out_i`` [0-63]
     - output
     - ``sg13g2_buf_1``
     - 0.0000
     - 0.7086
   * - ``out_q`` [0-63]
     - output
     - ``sg13g2_buf_1``
     - 0.0000
     - 0.7086
   * - ``out_valid`` [0-3]
     - output
     - ``sg13g2_buf_1``
     - 0.0000
     - 0.7086
   * - ``scan_out`` [0-7]
     - output
     - ``sg13g2_buf_1``
     - 0.0000
     - 0.7086

Release 2.0, ``acs_two_macs``
-----------------------------

The table was generated by ``make two-macs-handoff`` in run 36
(``build/two_macs/flow/handoff/acs_two_macs_antennas.rst``).
Only ``scan_in[0]`` carries a diode.

.. list-table::
   :header-rows: 1
   :widths: 34 10 26 15 15

   * - pins
     - direction
     - first cell (inputs) or driver (outputs)
     - gate area (µm²)
     - diffusion area (µm²)
   * - ``clk``
     - input
     - ``sg13g2_buf_16``
     - 1.4508
     - 0.0000
   * - ``hclk``
     - input
     - ``sg13g2_buf_16``
     - 1.4508
     - 0.0000
   * - ``host_addr`` [0-15]
     - input
     - ``sg13g2_buf_1``
     - 0.1807
     - 0.0000
   * - ``host_req``
     - input
     - ``sg13g2_buf_1``
     - 0.1807
     - 0.0000
   * - ``host_wdata`` [0-31]
     - input
     - ``sg13g2_buf_1``
     - 0.1807
     - 0.0000
   * - ``host_we``
     - input
     - ``sg13g2_buf_1``
     - 0.1807
     - 0.0000
   * - ``hrst_n``
     - input
     - ``sg13g2_buf_1``
     - 0.1807
     - 0.0000
   * - ``in_i`` [3-4, 7, 14, 16, 18-19, 22, 29-32, 35-40, 43, 45-47]
     - input
     - ``sg13g2_buf_1``
     - 0.1807
     - 0.0000
   * - ``in_i`` [41, 44]
     - input
     - ``sg13g2_dlygate4sd1_1``
     - 0.1092
     - 0.0000
   * - ``in_i`` [2, 8, 17, 20-21, 23-28, 33-34, 42, 62]
     - input
     - ``sg13g2_dlygate4sd2_1``
     - 0.1092
     - 0.0000
   * - ``in_i`` [0-1, 5-6, 9-13, 15, 48-61, 63]
     - input
     - ``sg13g2_dlygate4sd3_1``
     - 0.1092
     - 0.0000
   * - ``in_q`` [5-6, 10, 15, 17, 21-26, 28, 32, 37-40, 42, 44, 46-47, 53, 55]
     - input
     - ``sg13g2_buf_1``
     - 0.1807
     - 0.0000
   * - ``in_q`` [35, 43]
     - input
     - ``sg13g2_dlygate4sd1_1``
     - 0.1092
     - 0.0000
   * - ``in_q`` [14, 16, 18-20, 27, 29-31, 33-34, 36, 41, 45, 60]
     - input
     - ``sg13g2_dlygate4sd2_1``
     - 0.1092
     - 0.0000
   * - ``in_q`` [0-4, 7-9, 11-13, 48-52, 54, 56-59, 61-63]
     - input
     - ``sg13g2_dlygate4sd3_1``
     - 0.1092
     - 0.0000
   * - ``in_valid`` [1, 3]
     - input
     - ``sg13g2_buf_1``
     - 0.1807
     - 0.0000
   * - ``in_valid`` [2]
     - input
     - ``sg13g2_buf_8``
     - 0.7254
     - 0.0000
   * - ``in_valid`` [0]
     - input
     - ``sg13g2_dlygate4sd1_1``
     - 0.1092
     - 0.0000
   * - ``mbist_en``
     - input
     - ``sg13g2_buf_2``
     - 0.2132
     - 0.0000
   * - ``rst_n``
     - input
     - ``sg13g2_buf_2``
     - 0.2132
     - 0.0000
   * - ``scan_en``
     - input
     - ``sg13g2_buf_1``
     - 0.1807
     - 0.0000
   * - ``scan_in`` [5]
     - input
     - ``sg13g2_buf_1``
     - 0.1807
     - 0.0000
   * - ``scan_in`` [3-4, 7]
     - input
     - ``sg13g2_buf_2``
     - 0.2132
     - 0.0000
   * - ``scan_in`` [0]
     - input
     - ``sg13g2_buf_2``
     - 0.2132
     - 2.0154
   * - ``scan_in`` [2]
     - input
     - ``sg13g2_buf_4``
     - 0.3146
     - 0.0000
   * - ``scan_in`` [1]
     - input
     - ``sg13g2_buf_8``
     - 0.7254
     - 0.0000
   * - ``scan_in`` [6]
     - input
     - ``sg13g2_dlygate4sd3_1``
     - 0.1092
     - 0.0000
   * - ``test_mode``
     - input
     - ``sg13g2_inv_4``
     - 0.9672
     - 0.0000
   * - ``host_ack``
     - output
     - ``sg13g2_buf_1``
     - 0.0000
     - 0.7086
   * - ``host_rdata`` [0-31]
     - output
     - ``sg13g2_buf_1``
     - 0.0000
     - 0.7086
   * - ``mbist_done``
     - output
     - ``sg13g2_buf_1``
     - 0.0000
     - 0.7086
   * - ``mbist_fail``
     - output
     - ``sg13g2_buf_1``
     - 0.0000
     - 0.7086
   * - ``out_i`` [0-63]
     - output
     - ``sg13g2_buf_1``
     - 0.0000
     - 0.7086
   * - ``out_q`` [0-63]
     - output
     - ``sg13g2_buf_1``
     - 0.0000
     - 0.7086
   * - ``out_valid`` [0-3]
     - output
     - ``sg13g2_buf_1``
     - 0.0000
     - 0.7086
   * - ``scan_out`` [0-7]
     - output
     - ``sg13g2_buf_1``
     - 0.0000
     - 0.7086

Release 3.1, ``acs_compact``
----------------------------

The table was generated by ``make eco2-handoff`` in run 36
(``build/compact_eco2/flow/handoff/acs_compact_antennas.rst``).
Twelve inputs carry a diode: eight bits of ``host_wdata``, ``in_i[34]``,
``scan_in[0]``, ``scan_in[1]`` and ``test_mode``.
``test_mode`` drives three cells, an ``sg13g2_inv_4``, the select of an
``sg13g2_mux2_2`` and an ``sg13g2_nor2b_1``, so its gate area is the sum of
all three.

.. list-table::
   :header-rows: 1
   :widths: 34 10 26 15 15

   * - pins
     - direction
     - first cell (inputs) or driver (outputs)
     - gate area (µm²)
     - diffusion area (µm²)
   * - ``clk``
     - input
     - ``sg13g2_buf_16``
     - 1.4508
     - 0.0000
   * - ``hclk``
     - input
     - ``sg13g2_buf_16``
     - 1.4508
     - 0.0000
   * - ``host_addr`` [2, 4, 6, 8-15]
     - input
     - ``sg13g2_buf_1``
     - 0.1807
     - 0.0000
   * - ``host_addr`` [0-1, 3, 5, 7]
     - input
     - ``sg13g2_buf_2``
     - 0.2132
     - 0.0000
   * - ``host_req``
     - input
     - ``sg13g2_buf_1``
     - 0.1807
     - 0.0000
   * - ``host_wdata`` [0, 3]
     - input
     - ``sg13g2_buf_1``
     - 0.1807
     - 0.0000
   * - ``host_wdata`` [31]
     - input
     - ``sg13g2_buf_1``
     - 0.1807
     - 2.0154
   * - ``host_wdata`` [1-2, 4-5, 7, 9, 12-16, 19, 21, 23-30]
     - input
     - ``sg13g2_buf_2``
     - 0.2132
     - 0.0000
   * - ``host_wdata`` [6, 10-11, 17-18, 20, 22]
     - input
     - ``sg13g2_buf_2``
     - 0.2132
     - 2.0154
   * - ``host_wdata`` [8]
     - input
     - ``sg13g2_buf_4``
     - 0.3146
     - 0.0000
   * - ``host_we``
     - input
     - ``sg13g2_buf_1``
     - 0.1807
     - 0.0000
   * - ``hrst_n``
     - input
     - ``sg13g2_buf_2``
     - 0.2132
     - 0.0000
   * - ``in_i`` [0-1, 3-15, 17-20, 22-27, 29-31, 33, 35-37, 39-43, 46-48, 51, 54-63]
     - input
     - ``sg13g2_buf_1``
     - 0.1807
     - 0.0000
   * - ``in_i`` [2, 16]
     - input
     - ``sg13g2_dlygate4sd2_1``
     - 0.1092
     - 0.0000
   * - ``in_i`` [21, 28, 32, 38, 44-45, 49-50, 52-53]
     - input
     - ``sg13g2_dlygate4sd3_1``
     - 0.1092
     - 0.0000
   * - ``in_i`` [34]
     - input
     - ``sg13g2_dlygate4sd3_1``
     - 0.1092
     - 2.0154
   * - ``in_q`` [2-11, 13-20, 24, 27-34, 36-37, 39, 43-54, 58-61, 63]
     - input
     - ``sg13g2_buf_1``
     - 0.1807
     - 0.0000
   * - ``in_q`` [62]
     - input
     - ``sg13g2_dlygate4sd2_1``
     - 0.1092
     - 0.0000
   * - ``in_q`` [0-1, 12, 21-23, 25-26, 35, 38, 40-42, 55-57]
     - input
     - ``sg13g2_dlygate4sd3_1``
     - 0.1092
     - 0.0000
   * - ``in_valid`` [0-2]
     - input
     - ``sg13g2_buf_1``
     - 0.1807
     - 0.0000
   * - ``in_valid`` [3]
     - input
     - ``sg13g2_dlygate4sd1_1``
     - 0.1092
     - 0.0000
   * - ``mbist_en``
     - input
     - ``sg13g2_buf_1``
     - 0.1807
     - 0.0000
   * - ``rst_n``
     - input
     - ``sg13g2_buf_2``
     - 0.2132
     - 0.0000
   * - ``scan_en``
     - input
     - ``sg13g2_buf_2``
     - 0.2132
     - 0.0000
   * - ``scan_in`` [3, 5-6]
     - input
     - ``sg13g2_buf_1``
     - 0.1807
     - 0.0000
   * - ``scan_in`` [2, 4]
     - input
     - ``sg13g2_buf_2``
     - 0.2132
     - 0.0000
   * - ``scan_in`` [0-1]
     - input
     - ``sg13g2_buf_2``
     - 0.2132
     - 2.0154
   * - ``scan_in`` [7]
     - input
     - ``sg13g2_buf_4``
     - 0.3146
     - 0.0000
   * - ``test_mode``
     - input
     - ``sg13g2_inv_4 sg13g2_mux2_2 sg13g2_nor2b_1``
     - 1.6159
     - 2.0154
   * - ``host_ack``
     - output
     - ``sg13g2_buf_1``
     - 0.0000
     - 0.7086
   * - ``host_rdata`` [0-31]
     - output
     - ``sg13g2_buf_1``
     - 0.0000
     - 0.7086
   * - ``mbist_done``
     - output
     - ``sg13g2_buf_1``
     - 0.0000
     - 0.7086
   * - ``mbist_fail``
     - output
     - ``sg13g2_buf_1``
     - 0.0000
     - 0.7086
   * - ``out_i`` [0-63]
     - output
     - ``sg13g2_buf_1``
     - 0.0000
     - 0.7086
   * - ``out_q`` [0-63]
     - output
     - ``sg13g2_buf_1``
     - 0.0000
     - 0.7086
   * - ``out_valid`` [0-3]
     - output
     - ``sg13g2_buf_1``
     - 0.0000
     - 0.7086
   * - ``scan_out`` [0-7]
     - output
     - ``sg13g2_buf_1``
     - 0.0000
     - 0.7086


Supply
======

The block has one supply, ``VDD`` and ``VSS`` at 1.2 V nominal, and the SRAM
array supply is joined to ``VDD`` inside.
Its grid ends in vertical TopMetal1 straps, 10 µm wide, in 19 VDD and VSS
pairs across the whole core.
Their pitch is a twentieth of the core width, 103.12 µm in ``acs``,
105.58 µm in ``acs_two_macs`` and 98.02 µm in ``acs_compact``.
TopMetal2 belongs to the chip.

Connect each rail at five taps from your TopMetal2 grid down to its TopMetal1
straps, at the points below.
They lie at the core centre and a quarter of the core width and height in from
each corner, on the strap of each rail nearest to the point, so each VSS tap
is 15 µm east of its VDD tap.
The sign-off's IR check feeds the grid at exactly these points.

.. list-table:: Supply taps of ``acs`` on TopMetal1, run 36 (µm)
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

.. list-table:: Supply taps of ``acs_two_macs`` on TopMetal1, run 36 (µm)
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - tap
     - ``VDD`` x
     - ``VSS`` x
     - y
     - place
   * - 1
     - 532.70
     - 547.70
     - 358.15
     - south-west
   * - 2
     - 1,588.50
     - 1,603.50
     - 358.15
     - south-east
   * - 3
     - 1,060.60
     - 1,075.60
     - 708.75
     - centre
   * - 4
     - 532.70
     - 547.70
     - 1,059.35
     - north-west
   * - 5
     - 1,588.50
     - 1,603.50
     - 1,059.35
     - north-east

.. list-table:: Supply taps of ``acs_compact`` on TopMetal1, run 36 (µm)
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - tap
     - ``VDD`` x
     - ``VSS`` x
     - y
     - place
   * - 1
     - 494.90
     - 509.90
     - 333.58
     - south-west
   * - 2
     - 1,475.10
     - 1,490.10
     - 333.58
     - south-east
   * - 3
     - 985.00
     - 1,000.00
     - 659.61
     - centre
   * - 4
     - 494.90
     - 509.90
     - 985.63
     - north-west
   * - 5
     - 1,475.10
     - 1,490.10
     - 985.63
     - north-east

The three tables are copied from the files that the grid stage
(``flow/pdn.tcl``) wrote in run 36, in the layouts that ``make eco1-gds``,
``make two-macs-gds`` and ``make eco2-gds`` built:
``build/eco1/flow/power_sources.toml``,
``build/two_macs/flow/power_sources.toml`` and
``build/compact_eco2/flow/power_sources.toml``.
They equal the feed points of the product's sign-off configuration
(``signoff/acs_feed_points.toml``, ``signoff/acs_two_macs.toml``,
``signoff/acs_compact_eco2.toml``), and the floorplan check of run 36 found
each of them on its rail's strap.

The specification's limit on static IR drop (*Mondego-ACS specification*,
section Power grid) is judged at the slow corner, 1.08 V, with full-load
power, and measured from these taps.
Its 2% at 1.25 times full load is 1.6% at the full load that sign-off
applies.
The block is flat, so the whole of that budget is used inside it.
Your grid must therefore deliver the supply at the taps and charge none of its
own drop to the block.

.. list-table:: Static IR drop at the slow corner, run 36
   :header-rows: 1
   :widths: 40 20 20 20

   * - layout and window
     - full load
     - ``VDD``
     - ``VSS``
   * - ``acs``, whole full-load run, sign-off
     - 20.17 mW
     - 0.21% (2.27 mV)
     - 0.26% (2.81 mV)
   * - ``acs``, sustained window, analysis
     - 22.85 mW
     - 0.23% (2.46 mV)
     - 0.28% (3.06 mV)
   * - ``acs_two_macs``, sustained window, sign-off
     - 36.94 mW
     - 0.31% (3.37 mV)
     - 0.32% (3.42 mV)
   * - ``acs_compact``, sustained window, sign-off
     - 37.54 mW
     - 0.34% (3.69 mV)
     - 0.29% (3.13 mV)

Every figure is within the limit of 1.6%.

Current density
---------------

The grid's segments and vias carry the currents of the static IR analysis.
``scripts/current_density`` scales them to 1.25 times the sustained full load,
the load at which the specification sets its 2% limit, and compares each with
the technology LEF's ``DCCURRENTDENSITY``: 1 mA per µm of width on Metal1,
2 mA per µm on Metal2 to Metal5, 15 mA per µm on TopMetal1, 0.4 mA per cut
on Via1 to Via4 and 1.4 mA per cut on TopVia1.
The LEF gives no temperature for these figures, and the check does not derate
them for the specification's 125 °C.
For ``acs_two_macs`` and ``acs_compact`` the currents are each sign-off's
own, whose window is the sustained one.
For ``acs`` they come from an analysis of its layout over its own sustained
window (``make eco1-sustained-analysis``), because its sign-off takes the
whole full-load run.
The grid of Metal2 and Metal3 holds only the via stacks from the rails to
Metal4 and Metal5.

.. list-table:: Worst current density at 1.25 times sustained full load, in percent of the LEF's limit, run 36
   :header-rows: 1
   :widths: 34 22 22 22

   * - layer, cut or place
     - ``acs`` (22.85 mW)
     - ``acs_two_macs`` (36.94 mW)
     - ``acs_compact`` (37.54 mW)
   * - Metal1 rails, 0.44 µm
     - 21.3%
     - 20.4%
     - 21.9%
   * - Metal1 supply pins of cells, 0.26 µm
     - 26.0%
     - 31.5%
     - 30.9%
   * - Metal4, the SRAMs' supply pins
     - 8.4%
     - 13.2%
     - 12.4%
   * - Metal5 straps
     - 10.1%
     - 18.3%
     - 15.9%
   * - TopMetal1 straps
     - 2.7%
     - 4.7%
     - 5.2%
   * - Via1 to Via4, rail stacks
     - 5.0%
     - 6.4%
     - 7.9%
   * - Via4 onto the SRAMs' supply pins
     - 2.0%
     - 3.9%
     - 3.8%
   * - TopVia1, TopMetal1 to Metal5
     - 2.9%
     - 5.2%
     - 4.8%
   * - worst item at any of the ten taps
     - 2.9%
     - 5.2%
     - 5.2%
   * - largest current into one tap
     - 8.08 mA
     - 12.92 mA
     - 11.97 mA

.. list-table:: Taps at 1.25 times sustained full load: current fed (mA) and worst segment or via at the tap (% of the limit), run 36
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - rail and tap
     - ``acs`` (mA)
     - ``acs`` (%)
     - ``acs_two_macs`` (mA)
     - ``acs_two_macs`` (%)
     - ``acs_compact`` (mA)
     - ``acs_compact`` (%)
   * - VDD 1, south-west
     - 7.80
     - 2.7
     - 12.72
     - 5.2
     - 11.77
     - 5.2
   * - VSS 1, south-west
     - 8.08
     - 2.9
     - 12.92
     - 4.7
     - 11.97
     - 3.7
   * - VDD 2, south-east
     - 5.93
     - 2.0
     - 10.39
     - 4.2
     - 10.75
     - 4.7
   * - VSS 2, south-east
     - 5.89
     - 2.1
     - 10.22
     - 3.6
     - 11.01
     - 3.4
   * - VDD 3, centre
     - 5.22
     - 1.9
     - 7.30
     - 2.9
     - 6.27
     - 2.5
   * - VSS 3, centre
     - 5.31
     - 1.9
     - 7.62
     - 3.0
     - 6.69
     - 2.6
   * - VDD 4, north-west
     - 4.31
     - 2.2
     - 6.65
     - 3.3
     - 7.87
     - 3.5
   * - VSS 4, north-west
     - 4.16
     - 2.0
     - 6.56
     - 3.0
     - 7.06
     - 2.7
   * - VDD 5, north-east
     - 3.20
     - 1.6
     - 5.70
     - 2.9
     - 6.79
     - 3.1
   * - VSS 5, north-east
     - 2.99
     - 1.5
     - 5.44
     - 2.6
     - 6.71
     - 2.6

Nothing is over its limit in any of the three layouts.
A cut array is judged by its whole current over all its cuts, because the IR
analysis splits a large array into several resistors without their cut counts.
The Metal1 supply pins of the cells read higher than the rails beside them,
because the analysis can send rail current through a node inside a cell's
pin.
The figures come from run 36 (``make eco1-current-density``,
``make two-macs-current-density`` and ``make eco2-current-density``), and
``build/own_checks_eco1/current_density/report.txt``,
``build/own_checks_two_macs/current_density/report.txt`` and
``build/own_checks_eco2/current_density/report.txt`` list the worst item of
every layer, cut and tap.


Power
=====

The power of the workloads comes from the testbench's activity on the final
netlist with its extracted parasitics, one of the own checks of each product
(``make eco1-power``, ``make two-macs-power`` and ``make eco2-power``).
Each workload runs on the netlist in the simulator, its activity is dumped
over a window of the run, and the timer computes the power of that window with
each corner's Liberty models and the sign-off's parasitics of that corner.
Each product's ratios are taken against its own full load.

.. list-table:: Windows counted, all products
   :header-rows: 1
   :widths: 20 18 62

   * - workload
     - cycles of ``clk``
     - window
   * - full load
     - 16,384
     - the last 16,384 cycles before the run's last output, in which every
       path has a monitored frame
   * - partial load
     - 65,536
     - the last 65,536 cycles before the run's last output, four frames of
       path 0 of which the monitor processes one
   * - idle
     - 20,000
     - the quiet stretch of the ``idle`` run, paths off and the host port
       alive
   * - standby
     - 20,000
     - the quiet stretch of the ``standby`` run after every path was disabled
       in the middle of a monitored frame, from 16 cycles after the last root
       gate has closed

.. list-table:: Power of the workloads, ``acs``, run 36 (mW)
   :header-rows: 1
   :widths: 18 16 16 16 16

   * - workload
     - corner
     - standard cells
     - SRAM macros
     - total
   * - full load
     - slow
     - 20.600
     - 2.094
     - 22.694
   * - partial load
     - slow
     - 6.440
     - 0.192
     - 6.632
   * - idle
     - slow
     - 1.093
     - 0.015
     - 1.108
   * - standby
     - slow
     - 1.094
     - 0.015
     - 1.109
   * - full load
     - typical
     - 25.062
     - 2.452
     - 27.514
   * - partial load
     - typical
     - 7.817
     - 0.208
     - 8.024
   * - idle
     - typical
     - 1.320
     - 0.002
     - 1.323
   * - standby
     - typical
     - 1.319
     - 0.002
     - 1.322

.. list-table:: Ratios against the specification's limits, ``acs``, run 36
   :header-rows: 1
   :widths: 44 16 20 20

   * - ratio
     - limit
     - slow
     - typical
   * - standard-cell idle power to standard-cell full-load power
     - at most 15%
     - 5.31%
     - 5.27%
   * - partial-load block power, SRAMs included, to full-load block power
     - at most 40%
     - 29.22%
     - 29.16%
   * - standard-cell standby power to standard-cell full-load power
     - at most 15%
     - 5.31%
     - 5.26%
   * - standard-cell standby power to standard-cell idle power
     - 100% within 3%
     - 100.07%
     - 99.93%

.. list-table:: Power of the workloads, ``acs_two_macs``, run 36 (mW)
   :header-rows: 1
   :widths: 18 16 16 16 16

   * - workload
     - corner
     - standard cells
     - SRAM macros
     - total
   * - full load
     - slow
     - 28.765
     - 7.368
     - 36.133
   * - partial load
     - slow
     - 8.459
     - 0.539
     - 8.999
   * - idle
     - slow
     - 1.157
     - 0.015
     - 1.171
   * - standby
     - slow
     - 1.158
     - 0.015
     - 1.173
   * - full load
     - typical
     - 34.904
     - 8.664
     - 43.568
   * - partial load
     - typical
     - 10.233
     - 0.609
     - 10.842
   * - idle
     - typical
     - 1.393
     - 0.002
     - 1.395
   * - standby
     - typical
     - 1.392
     - 0.002
     - 1.394

.. list-table:: Ratios against the specification's limits, ``acs_two_macs``, run 36
   :header-rows: 1
   :widths: 44 16 20 20

   * - ratio
     - limit
     - slow
     - typical
   * - standard-cell idle power to standard-cell full-load power
     - at most 15%
     - 4.02%
     - 3.99%
   * - partial-load block power, SRAMs included, to full-load block power
     - at most 40%
     - 24.90%
     - 24.89%
   * - standard-cell standby power to standard-cell full-load power
     - at most 15%
     - 4.03%
     - 3.99%
   * - standard-cell standby power to standard-cell idle power
     - 100% within 3%
     - 100.10%
     - 99.93%

.. list-table:: Power of the workloads, ``acs_compact``, run 36 (mW)
   :header-rows: 1
   :widths: 18 16 16 16 16

   * - workload
     - corner
     - standard cells
     - SRAM macros
     - total
   * - full load
     - slow
     - 29.329
     - 7.368
     - 36.697
   * - partial load
     - slow
     - 8.656
     - 0.539
     - 9.195
   * - idle
     - slow
     - 1.187
     - 0.015
     - 1.202
   * - standby
     - slow
     - 1.188
     - 0.015
     - 1.203
   * - full load
     - typical
     - 35.597
     - 8.664
     - 44.260
   * - partial load
     - typical
     - 10.480
     - 0.609
     - 11.089
   * - idle
     - typical
     - 1.437
     - 0.002
     - 1.439
   * - standby
     - typical
     - 1.436
     - 0.002
     - 1.438

.. list-table:: Ratios against the specification's limits, ``acs_compact``, run 36
   :header-rows: 1
   :widths: 44 16 20 20

   * - ratio
     - limit
     - slow
     - typical
   * - standard-cell idle power to standard-cell full-load power
     - at most 15%
     - 4.05%
     - 4.04%
   * - partial-load block power, SRAMs included, to full-load block power
     - at most 40%
     - 25.06%
     - 25.05%
   * - standard-cell standby power to standard-cell full-load power
     - at most 15%
     - 4.05%
     - 4.03%
   * - standard-cell standby power to standard-cell idle power
     - 100% within 3%
     - 100.10%
     - 99.93%

The SRAM figures of ``acs_compact`` equal those of ``acs_two_macs`` in every
workload, since the testbench gives the macros the same activity.
Its standard cells draw 2.0% more at full load and 2.6% more in idle at the
slow corner than those of ``acs_two_macs``.
The figures include the spare cells of section Spare cells.

Standby
-------

In muted standby your head unit clears every path enable (``CTRL`` bits 3:0)
and leaves the monitor enable set, and the block stays in that state for
hours.
From release 1.1 the monitor drops the frame of a disabled path, so
``u_cg_mon`` closes within 12 cycles of the write, and every root clock gate
of the core (paths, engine, monitor and tracker) is closed in standby.
All three products carry this change.
In run 36 the clock-request bench on each product's routed netlist
(``make eco1-clock-bench``, ``make two-macs-clock-bench``,
``make eco2-clock-bench``) saw ``u_cg_mon`` closed from cycle A + 10 of the
write at the latest, over 15 disables of every path, and release 1.0's RTL on
the same runs (``make release-1.0-standby``) kept it open, for 20,426 cycles
beyond its windows in the ``standby`` run, as it must.

The idle run measures the block from reset and the standby run after full
load, with every clock gate closed in both windows and no sample or host
access in either.
Their clock and switching power is therefore the same, and only the leakage
of the states that the registers and nets hold can differ.
Over all input states of its cells the slow Liberty bounds each netlist's
standard-cell leakage as the table below gives, so the held states can move
the standard-cell power by at most the spread.
The own power check derives the standby tolerance from that spread on every
run (``--standby-tolerance derive``), as its share of the idle standard-cell
power rounded up to a whole percent, and judges standby against it.
The spare cells of ``acs_compact`` are left out of its spread.

.. list-table:: Standby tolerance derived from each netlist, slow corner, run 36
   :header-rows: 1
   :widths: 22 22 14 24 18

   * - netlist
     - leakage over all input states (µW)
     - spread (µW)
     - spread against idle standard-cell power
     - tolerance
   * - ``acs``
     - 22.01 to 50.91
     - 28.90
     - 2.64% of 1.093 mW
     - 3%
   * - ``acs_two_macs``
     - 25.05 to 59.57
     - 34.52
     - 2.98% of 1.157 mW
     - 3%
   * - ``acs_compact``
     - 25.39 to 60.46
     - 35.07
     - 2.95% of 1.187 mW
     - 3%

In run 36 the standard-cell leakage at the slow corner was 31.7 µW in the
idle window and 33.3 µW in the standby window for ``acs``, 36.9 and 38.8 µW
for ``acs_two_macs``, and 38.0 and 39.8 µW for ``acs_compact``.
Host accesses are not covered, because no run has measured the power of
register accesses with every path off.

.. list-table:: Standard-cell standby power at the slow corner, run 36
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - netlist
     - full load (mW)
     - standby (mW)
     - standby to full load
     - standby to idle
   * - ``acs``
     - 20.600
     - 1.094
     - 5.31%
     - 100.07%
   * - ``acs_two_macs``
     - 28.765
     - 1.158
     - 4.03%
     - 100.10%
   * - ``acs_compact``
     - 29.329
     - 1.188
     - 4.05%
     - 100.10%

The typical corner runs at 1.20 V against 1.08 V at the slow corner, so its
switching power is the higher of the two.
The figures leave out glitch power, because the activity comes from a
simulation without cell delays.
The sign-off of ``acs`` takes its full-load power over the whole full-load
run from the first output to the last (51,136 cycles), 20.17 mW at the slow
corner in run 36, including the first frames, in which the filters still fill
and the monitor has not yet run on every path.
The sign-offs of ``acs_two_macs`` and ``acs_compact`` take it over the
sustained window only, from the cycle by which every path has run a job of
all 128 taps and has had its first monitored frame published to the last
output (18,432 cycles).
That gives 36.94 mW and 37.54 mW, 2.2% and 2.3% above the own check's
36.13 mW and 36.70 mW.
The two figures come from different windows, simulations and power engines,
and the sustained window's first 2,048 cycles hold a second round of monitor
work on every path.
Over its own sustained window, from the cycle by which every path has filled
its 64 taps and has had its first monitored frame published (30,533 cycles),
the layout of ``acs`` gives 22.85 mW and 0.28% of IR drop, which is an
analysis of its layout (``make eco1-sustained-analysis``), not its sign-off.


Metal fill and density
======================

The block's rows are filled with plain fill cells (``sg13g2_fill_1`` to
``sg13g2_fill_8``).
It carries no decap cells, because their Metal1 breaks rule M1.b next to some
cells, and no metal fill.
The block's DRC ran with the kit's main and extra rules but without the
density rules, so metal and active density are left to the chip's fill.
The block draws no fill keep-out of its own.
Your fill may therefore cover the block's area on every layer it fills, at
the kit's spacing to the block's shapes, and should leave the SRAM macros to
whatever rule the kit gives them.
The block's timing was signed off without metal fill, so the capacitance that
your fill adds next to the block's wires is not in its figures.

All of this holds for every product.
In run 36 the final DEF of each product holds ``sg13g2_fill_1``,
``sg13g2_fill_2``, ``sg13g2_fill_4`` and ``sg13g2_fill_8`` and no decap cell
or metal fill, and each sign-off ran the main and extra rules with 0 markers
and did not check density.


Clocks and resets
=================

All three products have the same clocks, resets and synchronizers.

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

.. list-table:: Synchronizers at the block's inputs
   :header-rows: 1
   :widths: 26 14 60

   * - instance
     - clock
     - input
   * - ``u_rst_core``
     - ``clk``
     - ``rst_n``, two stages, asserted at once and released on the second
       edge
   * - ``u_rst_host``
     - ``hclk``
     - ``hrst_n``, likewise
   * - ``u_mbist.u_enable_sync``
     - ``clk``
     - ``mbist_en``, two stages

Inside the block, the host request and acknowledge and the two reset states
cross between the clocks through two-stage synchronizers of their own
(``u_host.u_req_sync``, ``u_ack_sync``, ``u_core_ready_sync`` and
``u_host_ready_sync``).
In test mode the reset pins bypass ``u_rst_core`` and ``u_rst_host`` and
reach every flop's reset directly.



Port timing
===========

Every port is timed with an ``sg13g2_buf_2`` driving it and 15 fF of load.
Each budget is the part of the period that belongs to the chip outside the
block.
It is measured from the mean arrival of the clock at the block's own
registers, so balance your clock tree to that mean, which section Clock
insertion gives.

The budgets are the same for every product.
In run 36 the constraints files of ``acs_two_macs`` and ``acs_compact`` give
every port the same delays as those of ``acs`` in each mode, and each names a
register of its own by ``-reference_pin``.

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

With ``test_mode`` at 1, ``rst_n`` and ``hrst_n`` reach every flop's reset
directly, and the block bounds that path to 7.5 ns from the pin without clock
latency.
In run 36 the worst recovery check of that path in shift mode at the slow
corner has +1.098 ns in ``acs``, +1.418 ns in ``acs_two_macs`` and
+1.033 ns in ``acs_compact``.
The path switches only when ``rst_n`` changes in test mode, and the shift
steps of section Scan shift hold it high.


Timing models
=============

The three Liberty models of each product hold the block as one cell, ``acs``,
``acs_two_macs`` or ``acs_compact``, in functional mode.

.. list-table::
   :header-rows: 1
   :widths: 30 30 22 18

   * - model (``acs``, ``acs_two_macs``, ``acs_compact``)
     - cells and SRAM macros
     - parasitics
     - use
   * - ``acs_slow.lib``, ``acs_two_macs_slow.lib``, ``acs_compact_slow.lib``
     - 1.08 V, 125 °C
     - ``acs_max.spef``, ``acs_two_macs_max.spef``,
       ``acs_compact_max.spef``
     - setup
   * - ``acs_typ.lib``, ``acs_two_macs_typ.lib``, ``acs_compact_typ.lib``
     - 1.20 V, 25 °C
     - ``acs.spef``, ``acs_two_macs.spef``, ``acs_compact.spef``
     - typical
   * - ``acs_fast.lib``, ``acs_two_macs_fast.lib``, ``acs_compact_fast.lib``
     - cells 1.32 V, -40 °C, SRAM macros 1.32 V, -55 °C
     - ``acs_min.spef``, ``acs_two_macs_min.spef``,
       ``acs_compact_min.spef``
     - hold

The fast model combines the cells at -40 °C with the SRAM macros' fast view at
-55 °C, because the PDK characterizes its SRAM macros at no other fast
temperature.
Each model is written in a session of its own with only its corner loaded.
With several corners loaded, a model takes the slow clock-to-output at every
corner, which would hide hold faults at the chip.

A model has setup and hold arcs from ``clk`` or ``hclk`` to every input,
clock-to-output arcs to every output, and the earliest and latest clock
insertion delay of each clock.
``test_mode`` and ``scan_en`` have no arcs, because functional mode holds them
at 0.
For modes shift and mbist, time the netlist with its parasitics and the
product's shift or mbist constraints.

The setup and hold arcs already contain the block's own 5% derates on cells
and nets.
The clock-to-output and insertion arcs are nominal.
Time the instance with the same 5% cell-delay derate as your own cells, and
give its setup and hold arcs no further derate (``-cell_check``).

``rst_n``, ``hrst_n`` and ``mbist_en`` have a setup arc only, into their
synchronizers, and that arc counts the clock's insertion delay.
The block's own constraints bound these inputs to one core period without
clock latency, which a Liberty arc cannot express.
If you bound them at the chip with ``-ignore_clock_latency`` too, subtract the
insertion delay below from your bound.

Clock insertion
---------------

The figures below are those of each product's views, timed on the sign-off's
parasitics, without derates and with an ideal edge at the clock pin.
The insertion delay runs from the earliest to the latest clock pin,
registers and SRAM macros alike, and the models' insertion arcs give these
two figures.
The SRAM macros have 16 clock pins on ``clk``, because the three two-port
macros have two each, and none on ``hclk``.
The mean and the skew are taken over the registers, at the midpoint of the
early and late arrival of each, as the port budgets count them.

.. list-table:: Clock insertion of ``acs``, run 36
   :header-rows: 1
   :widths: 10 8 18 18 18 14 14

   * - corner
     - clock
     - insertion delay (ns)
     - SRAM clock pins (ns)
     - registers (ns)
     - mean at the registers (ns)
     - skew at the registers (ps)
   * - slow
     - ``clk``
     - 1.662 to 1.978
     - 1.662 to 1.861
     - 1.717 to 1.978
     - 1.885
     - 261
   * - slow
     - ``hclk``
     - 0.848 to 0.867
     - none
     - 0.848 to 0.867
     - 0.863
     - 19
   * - typical
     - ``clk``
     - 1.059 to 1.273
     - 1.059 to 1.223
     - 1.108 to 1.273
     - 1.201
     - 165
   * - typical
     - ``hclk``
     - 0.544 to 0.567
     - none
     - 0.544 to 0.567
     - 0.562
     - 23
   * - fast
     - ``clk``
     - 0.702 to 0.866
     - 0.702 to 0.845
     - 0.743 to 0.866
     - 0.804
     - 123
   * - fast
     - ``hclk``
     - 0.372 to 0.393
     - none
     - 0.372 to 0.393
     - 0.389
     - 21

.. list-table:: Clock insertion of ``acs_two_macs``, run 36
   :header-rows: 1
   :widths: 10 8 18 18 18 14 14

   * - corner
     - clock
     - insertion delay (ns)
     - SRAM clock pins (ns)
     - registers (ns)
     - mean at the registers (ns)
     - skew at the registers (ps)
   * - slow
     - ``clk``
     - 1.911 to 2.252
     - 1.911 to 2.252
     - 2.009 to 2.242
     - 2.103
     - 233
   * - slow
     - ``hclk``
     - 0.950 to 0.961
     - none
     - 0.950 to 0.961
     - 0.956
     - 12
   * - typical
     - ``clk``
     - 1.230 to 1.473
     - 1.230 to 1.473
     - 1.288 to 1.432
     - 1.346
     - 144
   * - typical
     - ``hclk``
     - 0.610 to 0.631
     - none
     - 0.610 to 0.631
     - 0.626
     - 21
   * - fast
     - ``clk``
     - 0.819 to 1.013
     - 0.819 to 1.013
     - 0.865 to 0.963
     - 0.909
     - 97
   * - fast
     - ``hclk``
     - 0.424 to 0.438
     - none
     - 0.424 to 0.438
     - 0.434
     - 14

.. list-table:: Clock insertion of ``acs_compact``, run 36
   :header-rows: 1
   :widths: 10 8 18 18 18 14 14

   * - corner
     - clock
     - insertion delay (ns)
     - SRAM clock pins (ns)
     - registers (ns)
     - mean at the registers (ns)
     - skew at the registers (ps)
   * - slow
     - ``clk``
     - 1.877 to 2.245
     - 1.877 to 1.995
     - 1.980 to 2.245
     - 2.106
     - 265
   * - slow
     - ``hclk``
     - 0.961 to 0.985
     - none
     - 0.961 to 0.985
     - 0.972
     - 23
   * - typical
     - ``clk``
     - 1.193 to 1.447
     - 1.193 to 1.300
     - 1.251 to 1.447
     - 1.338
     - 196
   * - typical
     - ``hclk``
     - 0.601 to 0.634
     - none
     - 0.601 to 0.634
     - 0.626
     - 33
   * - fast
     - ``clk``
     - 0.796 to 0.980
     - 0.796 to 0.894
     - 0.835 to 0.980
     - 0.896
     - 145
   * - fast
     - ``hclk``
     - 0.404 to 0.433
     - none
     - 0.404 to 0.433
     - 0.426
     - 29

The model check of each product prints the insertion delay, the mean and the
skew (``model_check.log`` in the product's hand-off folder), and the SRAM and
register columns are read from the same check's per-pin tables
(``check/slow_netlist.tsv`` and the same for the other corners).
The registers of ``acs_compact`` include its 35 spare flops.

In every product the clock tree reaches an SRAM macro first.
At the slow corner the earliest SRAM clock pin of ``acs``
(``u_mon.u_mon_power``, 1.662 ns) is 55 ps ahead of the earliest register,
223 ps ahead of the registers' mean and 316 ps ahead of the latest register.
In ``acs_two_macs`` the earliest (``u_mon.u_mon_capture``, 1.911 ns) is 98 ps
ahead of the earliest register and 192 ps ahead of the registers' mean, and
an SRAM clock pin is also the latest sink (``u_engine.u_coef_bank.g_macro[5]``,
2.252 ns), 10 ps after the latest register.
In ``acs_compact`` the earliest (``u_engine.u_hist_bank.g_macro[0]``,
1.877 ns) is 103 ps ahead of the earliest register, 229 ps ahead of the
registers' mean and 368 ps ahead of the latest register.
The timing records of run 36 (``make eco1-timing-record``,
``make two-macs-timing-record``, ``make eco2-timing-record``) add the 5%
derates and an ``sg13g2_buf_2`` driving the clock pin, and there ``clk``
reaches its sinks from 1.70 to 2.21 ns in ``acs``, from 1.95 to 2.51 ns in
``acs_two_macs`` and from 1.92 to 2.51 ns in ``acs_compact``, 0.51, 0.56 and
0.59 ns apart.
The block's own timing covers this spread, and no port meets an SRAM pin,
because every input is registered at the port and every output comes from a
flop.
You must allow for it in two ways:

* Balance your clock tree to the mean at the registers, not to the model's
  earliest or latest insertion or their midpoint.
  A tree builder that reads the models' insertion arcs takes the earliest
  figure from an SRAM pin.
  For ``acs`` at the slow corner the midpoint of 1.662 and 1.978 ns is
  1.820 ns, 65 ps ahead of the registers' mean of 1.885 ns (about 20 ps for
  ``acs_two_macs`` and 45 ps for ``acs_compact``), and every port budget
  would shift by that much.
* A chip-level report of latency or skew over the block's clock pins shows
  the whole spread, 0.32 to 0.37 ns without derates and 0.51 to 0.59 ns in
  the timing record.
  It lies inside the block and is signed off there, so leave it out of the
  chip's skew budget.

Your clock's own slew at the pin adds to these figures as the model's tables
give.

Model check
-----------

``make eco1-handoff-check`` (or ``make handoff-check``) times the block's
port paths twice at each corner, once in the netlist with that corner's
parasitics and once in a wrapper that holds the model.
Both sessions read the functional constraints with every port delay set to 0
and the uncertainties left out, so each slack reads as a setup or hold time or
a clock-to-output delay.
The bounds of the asynchronous inputs count the clock latency there, as the
model's arcs do.
For each input it compares setup and hold, for each output the late and
early clock-to-output delay, and for each clock the earliest and latest
insertion delay.
A difference passes within 10 ps or 1% of the netlist's figure, whichever is
larger, and the check fails on any other difference, on a port that only one
side times and on a session that writes no whole table.
Before it times anything, the check fails when the netlist's module, the
abstract's macro, an SDC's design, a SPEF's design or a model's library and
cell do not all name the level's cell (``acs``, ``acs_two_macs`` or
``acs_compact``).
``make two-macs-handoff-check`` and ``make eco2-handoff-check`` run the same
check on the views of ``acs_two_macs`` and ``acs_compact``.

In run 36 the check passed for every product at the slow, typical and fast
corners, and every view named the product's cell.
Every port group and clock of the models was within 2.3 ps of the netlist for
``acs``, within 2.1 ps for ``acs_two_macs`` and within 5.5 ps for
``acs_compact``.
The largest difference is the late clock-to-output of ``scan_out`` in
``acs_compact`` at the slow corner (+5.5 ps against a bound of 54.1 ps), and
every other port group of the three products was within 2.5 ps.
A model of the fast corner checked against the slow netlist fails at every
port group, as it must.
That was seen on release 1.1's layout at its commit (run 25) and was not
repeated in run 36.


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
The netlist of the hand-off carries the chains.
In run 36 the project's scan-shift check shifted through every chain of each
product's final netlist (``make eco1-scan-shift``,
``make two-macs-scan-shift``, ``make eco2-scan-shift``), with every macro
enable held low.
The spare flops of ``acs_compact`` lie on no chain.

.. list-table:: Scan chains, run 36
   :header-rows: 1
   :widths: 16 14 22 24 24

   * - chain
     - clock
     - ``acs`` flops
     - ``acs_two_macs`` flops
     - ``acs_compact`` flops
   * - 0
     - ``clk``
     - 613
     - 670
     - 672
   * - 1
     - ``clk``
     - 612
     - 670
     - 672
   * - 2
     - ``clk``
     - 613
     - 673
     - 676
   * - 3
     - ``clk``
     - 612
     - 672
     - 673
   * - 4
     - ``clk``
     - 687
     - 716
     - 673
   * - 5
     - ``clk``
     - 537
     - 624
     - 672
   * - 6
     - ``clk``
     - 612
     - 671
     - 673
   * - 7
     - ``hclk``
     - 91
     - 91
     - 91
   * - all
     -
     - 4,377
     - 4,787
     - 4,802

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
#. Clear the path enables through the host port (``CTRL``), so that no path
   filters with the coefficients at 0 that the BIST leaves. Every path
   restarts at the exit, enabled or not, so ``PEAK[p]``, ``SIDE_UPPER[p]``
   and ``SIDE_LOWER[p]`` of every path read 0 afterwards.
#. Raise ``mbist_en`` and hold it. It is an asynchronous level, and dropping
   it early stops the BIST with ``mbist_done`` still 0.
#. Wait for ``mbist_done``. It rises within 6,000 ``clk`` cycles (5,159 in the
   bench of ``acs`` and 5,194 in those of ``acs_two_macs`` and
   ``acs_compact``, run 36).
#. Read ``mbist_fail``, which is 1 if any macro failed. The host can read the
   failing macros in ``MBIST_FAIL``.
#. Drop ``mbist_en``. ``mbist_done`` falls, and the block leaves the BIST.
#. Reload all 32 filters, because the March leaves every word at 0, and
   enable the paths again. On ``acs_two_macs`` and ``acs_compact`` reload all
   128 taps of each.

Register accesses work throughout, as long as no coefficient access waits.
A coefficient access waits until the BIST has ended and holds back every
later access, register reads included, so do not start one during the BIST.
A core reset during the BIST leaves every macro's contents undefined, so
reload all filters after it.
The first coefficient write of that reload, at any time after the reset, is an
ordinary write (*Mondego-ACS interface*, section Concurrent requests).
If ``mbist_en`` is still high when the reset ends, the BIST starts again from
its beginning.


Engineering change 2, release 3.1
=================================

Release 3.1, the level ``acs_compact_eco2``, carries engineering change 2
(*Mondego-ACS specification*, section Engineering change 2).
A background tuner stops sending samples while it retunes, and the head unit
leaves its path enabled.
The change drops that path's monitored frame 1,025 to 2,048 cycles after its
last sample, so that ``u_cg_mon`` closes during the stall.
*Mondego-ACS interface*, section Stalled path, gives what you see at the ports
and registers, and how a test program can tell the change from release 3.0.
``ID`` reads 0x41435302, as in release 2.0, because a driver needs no change.
The cell is ``acs_compact``, and ``make eco2-handoff`` builds the views, all
named ``acs_compact``, into ``build/compact_eco2/flow/handoff/`` (section
Views).

The change is synthesized with the rest of the logic, so the layout uses none
of its spare cells (section Spare cells).
Release 3.1 as delivered had made it in the metal layers of release 3.0, with
the stage ``flow/eco2.tcl``, which runs at commit 5f06782 and is not part of
the current build.

The change's own targets hold on the layout of run 36.
The clock-request bench on the routed netlist (``make eco2-clock-bench``) saw
``u_cg_mon`` closed from 3 cycles after the drop at the latest, over four
stalls, within the 12 cycles that the specification allows, and release 3.0's
RTL on the same runs (``make release-3.0-stall``) kept it open, as it must.
The power runs ``stall_power`` and ``stall_reference`` give the same stimulus
at partial load with path 0 alone, stopped under capture of a monitored frame
and at the same sample of a frame that the monitor does not take
(*Mondego-ACS specification*, section Engineering change 2, Targets).
Path 0 stays enabled in both, so ``u_cg_path0`` runs in both, and
``u_cg_mon`` is closed in both (``make eco2-power``).

.. list-table:: Standard-cell power during a stall, ``acs_compact``, run 36 (mW)
   :header-rows: 1
   :widths: 44 28 28

   * - figure
     - slow
     - typical
   * - a stall after the bound, ``stall_power``
     - 1.910
     - 2.331
   * - the same stimulus with the stalled frame never monitored,
       ``stall_reference``
     - 1.910
     - 2.331
   * - stall against its reference
     - 100.01% (+0.3 µW), within 3%
     - 100.01%


Figures
=======

Every figure in the README's table of targets and results names the run that
produced it, and ``runs/`` keeps the table of runs and a record of each run
that decided something.
The figures of the three products in these notes come from run 36, at commit
6e5d742, unless a sentence names another run.
The power of the workloads comes from the testbench's activity, and a
figure that rests on an abstract or typical-only SRAM model is marked as an
estimate.
