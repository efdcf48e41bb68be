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
Release 1.1 (cell ``acs``) has one complex MAC and 64-tap filters.
The two-MAC derivative (cell ``acs_two_macs``) has two MACs and 128-tap
filters on a larger outline, carries engineering change 1 and will first be
released as 2.0.
The compact derivative (cell ``acs_compact``) is the design of release 2.0
laid out again on a die about 13% smaller, with 35 clusters of spare cells,
and will first be released as 3.0 (*Mondego-ACS specification*, section
Compact derivative).
Release 3.1 (level ``acs_compact_eco2``, cell ``acs_compact``) is release 3.0
with engineering change 2 made in its metal layers (section Engineering
change 2, release 3.1).
All of them have the same ports, pin sides, clocks, modes and port budgets.
Every table of figures below names the cell that it holds, and text that names
no cell holds for every product.

.. list-table:: Products
   :header-rows: 1
   :widths: 24 18 14 16 28

   * - product
     - cell
     - MACs, taps
     - ``ID``
     - die (µm)
   * - release 1.1
     - ``acs``
     - 1, 64
     - 0x41435301
     - 2,072.16 x 1,385.52
   * - two-MAC derivative
     - ``acs_two_macs``
     - 2, 128
     - 0x41435302
     - 2,121.12 x 1,415.76
   * - compact derivative
     - ``acs_compact``
     - 2, 128
     - 0x41435302
     - 1,969.92 x 1,317.48
   * - release 3.1
     - ``acs_compact`` (level ``acs_compact_eco2``)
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
The testbench of each product checks the value after reset (run 27).
In run 32 the testbench of ``acs_compact`` read 0x41435302 from its RTL and
from its final netlist.

Each figure below names the run that made it.
Release 1.1's come mostly from run 25, its sign-off run, and the two-MAC
derivative's from run 27, its first full pass, whose layout release 2.0
carries.
Run 29, the sign-off run of release 2.0, rebuilt that layout byte for byte and
repeated every one of those figures; the power and IR drop over the sustained
window, the standby tolerance and the current density come from run 29.
The compact derivative's figures come from run 32, its first full pass and
whole sign-off, made on the development build of commit 61ee5ca, which gave
SIGNOFF PASS.


Views
=====

The views of release 1.1 come from the database of engineering change 1,
``build/eco1/flow/6_final.odb``.
``make handoff`` builds them and writes them to ``build/eco1/flow/handoff/``,
and the layout stays beside the database in ``build/eco1/flow/6_final.gds``.
``make handoff-check`` then compares the timing models with the netlist and
its parasitics, as described in section Timing models.
``make signoff`` builds both releases from a clean checkout and the installed
tools, signs both off and then builds these views.
Release 1.0's views come from ``build/flow/6_final.odb`` into
``build/flow/handoff/`` (``make release-1.0-handoff`` and
``make release-1.0-handoff-check``), with parasitics of the hand-off's own
extraction as described below.

The two-MAC derivative (*Mondego-ACS specification*, section Derivative: two
MACs) is a product of its own.
Its views name its cell ``acs_two_macs`` in the netlist, the GDS top cell, the
abstract and the timing models, so that the products can stand in one chip
library without a clash.
``make two-macs-handoff`` writes them from ``build/two_macs/flow/6_final.odb``
into ``build/two_macs/flow/handoff/`` on the parasitics of the derivative's
whole sign-off, and ``make two-macs-handoff-check`` compares its models with
the netlist as below.
``make signoff`` builds and checks them after the derivative's sign-off.
They are released with release 2.0.

The compact derivative (*Mondego-ACS specification*, section Compact
derivative) is a product of its own in the same way, and its views name its
cell ``acs_compact``.
``make compact-handoff`` writes them from ``build/compact/flow/6_final.odb``
into ``build/compact/flow/handoff/`` on the parasitics of the compact's whole
sign-off, and ``make compact-handoff-check`` compares its models with the
netlist.
``make signoff`` builds and checks them after the compact's sign-off, and they
will be released with release 3.0.
In run 32 both targets passed, and the netlist, the GDS top cell, the
abstract, the constraints and the models all named ``acs_compact``.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - view
     - files (``acs``, ``acs_two_macs``, ``acs_compact``)
     - how it is made
   * - layout
     - ``build/eco1/flow/6_final.gds``, ``build/two_macs/flow/6_final.gds``,
       ``build/compact/flow/6_final.gds``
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
   * - antenna table
     - ``acs_antennas.csv``, ``acs_two_macs_antennas.csv``,
       ``acs_compact_antennas.csv``
     - The antenna figures and first cell of every signal pin.

The parasitics of release 1.1 are sign-off's own, taken from a run of its
extraction alone on the changed layout (``signoff run signoff/acs_eco1.toml
--only parasitics``), so that the models' hold at the pins is the hold that
sign-off times.
The parasitics of both derivatives are copied unchanged from their whole
sign-off runs, so the same holds for their models.
Release 1.0's hand-off extracted the wires itself, which gave about 2% more
capacitance than sign-off's extraction.
There the kit's extraction rules hold nominal values only.
Sign-off takes the max and min RC corners as the nominal capacitance times
1.12 and 0.88, so the hand-off scales the capacitance unit of the nominal
file by the same factors and leaves the resistance as it is.
The database carries the flow platform's via resistance, which is a tenth of
the technology LEF's (2 Ω against 20 Ω a cut on Via1 to Via4).
Before it extracts, the hand-off sets every cut layer back to the technology
LEF's value, as sign-off does.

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
section Core outline, the two-MAC derivative's in section Derivative: two
MACs, Outline, and the compact derivative's in section Compact derivative,
Outline.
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

The pins moved with the outline, so take their positions from the abstract of
the product that you place.
The table below gives the span of each group at the pin centres, as the
abstracts of run 27 (``acs``, ``acs_two_macs``) and run 32 (``acs_compact``)
place them.
Release 1.1's final DEF in run 27 is byte for byte that of run 25.
The west pins lie at x = 0.36 µm, the east pins 0.36 µm inside the east edge
and the south pins at y = 0.36 µm.

.. list-table:: Pin positions (µm), runs 27 and 32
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
Note that their order in ``acs`` differs from that in the two derivatives.
The block routes its signals on Metal2 to Metal5 and its supply on Metal5 and
TopMetal1, so the chip can cross it only on TopMetal2.

Spare cells
-----------

``acs_compact`` carries 560 spare cells in 35 clusters, so that a later
functional change can be made in the metal layers alone (*Mondego-ACS
specification*, section Compact derivative, Spare cells).
Release 1.1 and ``acs_two_macs`` have none.
Every cluster holds the same 16 cells, 223.2 µm² in all, and the 35 clusters
take 7,811 µm², 1.47% of the synthesized cell area.
Each unused input is tied to the value that lets the gate's other inputs
through, each flop is held in reset and each clock gate has its clock and
enable low.
No spare drives a design cell.
The spare flops are clocked from the nearest design flop's clock, so they
count among the registers of section Clock insertion, but they lie on no scan
chain.
Their power is part of the standard-cell figures of section Power: 51.8 µW at
full load and 2.8 µW in idle and standby at the slow corner (run 32).
The flop of ``spare_c21`` draws 2.4 µW of the idle figure, because its clock
comes from an ungated part of the ``clk`` tree.

The clusters are given out by the logic placed in each tile of the core, so
half of them lie in the south band with the MACs and the engine.
The table counts them by their centres in the placement log of run 32, with
the regions of the compact floorplan: the column between the coefficient
stacks (x = 789.28 to 1,180.32 µm, y = 325.08 to 1,010.86 µm), the north band
above the stacks and the south band below them.
The final DEF has every spare cell at the place where placement put it.

.. list-table:: Spare clusters of ``acs_compact`` by region, run 32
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
     - 12, 14, 19 to 25, 27
     - 10
     - 160
   * - south band
     - 0 to 11, 13, 15 to 18
     - 17
     - 272
   * - all
     -
     - 35
     - 560

Clusters 26 and 28 sit in the north band just above the column, at y = 1,047.5
and 1,036.0 µm.

.. list-table:: Spare cells of ``acs_compact`` by kind and region, run 32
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
     - 10
     - 17
     - 35
   * - inverter
     - ``sg13g2_inv_2``
     - 1
     - 8
     - 10
     - 17
     - 35
   * - buffer
     - ``sg13g2_buf_1``
     - 1
     - 8
     - 10
     - 17
     - 35
   * - buffer
     - ``sg13g2_buf_2``
     - 1
     - 8
     - 10
     - 17
     - 35
   * - NAND2
     - ``sg13g2_nand2_1``
     - 1
     - 8
     - 10
     - 17
     - 35
   * - NOR2
     - ``sg13g2_nor2_1``
     - 1
     - 8
     - 10
     - 17
     - 35
   * - AND-OR
     - ``sg13g2_a21o_1``
     - 1
     - 8
     - 10
     - 17
     - 35
   * - OR-AND
     - ``sg13g2_o21ai_1``
     - 1
     - 8
     - 10
     - 17
     - 35
   * - MUX2
     - ``sg13g2_mux2_1``
     - 1
     - 8
     - 10
     - 17
     - 35
   * - XOR2
     - ``sg13g2_xor2_1``
     - 1
     - 8
     - 10
     - 17
     - 35
   * - scan flop with reset
     - ``sg13g2_sdfrbp_1``
     - 1
     - 8
     - 10
     - 17
     - 35
   * - clock gate
     - ``sg13g2_lgcp_1``
     - 1
     - 8
     - 10
     - 17
     - 35
   * - tie low
     - ``sg13g2_tielo``
     - 3
     - 24
     - 30
     - 51
     - 105
   * - tie high
     - ``sg13g2_tiehi``
     - 1
     - 8
     - 10
     - 17
     - 35
   * - all
     -
     - 16
     - 128
     - 160
     - 272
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
abstract gives another figure, and writes the tables below and the CSV file
that lists every pin (``acs_antennas.csv``, ``acs_two_macs_antennas.csv``,
``acs_compact_antennas.csv``).

Each input drives one cell inside the block, with one exception in
``acs_compact`` given below, and some inputs also carry a diode.
The in-phase and quadrature inputs drive delay cells where hold repair put
them.
The products were placed and repaired separately, so their first cells and
diodes differ.
Take the table of the product that you place.

Release 1.1, ``acs``
--------------------

The table was generated by run 22, and the release run 23 regenerated it
unchanged.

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
   * - ``host_wdata`` [0-3, 5-8, 10-14, 16-18, 20, 22-28, 30-31]
     - input
     - ``sg13g2_buf_1``
     - 0.1807
     - 0.0000
   * - ``host_wdata`` [4, 9, 15, 19, 21, 29]
     - input
     - ``sg13g2_buf_1``
     - 0.1807
     - 2.0154
   * - ``host_we``
     - input
     - ``sg13g2_buf_1``
     - 0.1807
     - 2.0154
   * - ``hrst_n``
     - input
     - ``sg13g2_buf_2``
     - 0.2132
     - 0.0000
   * - ``in_i`` [0-2, 4, 6-18, 20-25, 31, 47, 56, 63]
     - input
     - ``sg13g2_buf_1``
     - 0.1807
     - 0.0000
   * - ``in_i`` [3, 5]
     - input
     - ``sg13g2_dlygate4sd2_1``
     - 0.1092
     - 0.0000
   * - ``in_i`` [19, 26-30, 32-46, 48-55, 57-62]
     - input
     - ``sg13g2_dlygate4sd3_1``
     - 0.1092
     - 0.0000
   * - ``in_q`` [0-7, 10-13, 15-16, 19-22, 27-31, 48, 53-54, 59]
     - input
     - ``sg13g2_buf_1``
     - 0.1807
     - 0.0000
   * - ``in_q`` [8-9, 14]
     - input
     - ``sg13g2_dlygate4sd2_1``
     - 0.1092
     - 0.0000
   * - ``in_q`` [17-18, 23-26, 32-47, 49-52, 55-58, 60-63]
     - input
     - ``sg13g2_dlygate4sd3_1``
     - 0.1092
     - 0.0000
   * - ``in_valid`` [2-3]
     - input
     - ``sg13g2_buf_1``
     - 0.1807
     - 0.0000
   * - ``in_valid`` [0-1]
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
     - ``sg13g2_buf_2``
     - 0.2132
     - 0.0000
   * - ``scan_en``
     - input
     - ``sg13g2_buf_2``
     - 0.2132
     - 0.0000
   * - ``scan_in`` [1, 5-6]
     - input
     - ``sg13g2_buf_1``
     - 0.1807
     - 0.0000
   * - ``scan_in`` [7]
     - input
     - ``sg13g2_buf_1``
     - 0.1807
     - 2.0154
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

Two-MAC derivative, ``acs_two_macs``
------------------------------------

The table was generated by ``make two-macs-handoff`` in run 27, and the
script found the abstract's areas equal to those of the nets.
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
     - ``sg13g2_buf_2``
     - 0.2132
     - 0.0000
   * - ``in_i`` [0-4, 6-31, 34-36, 39, 42-43, 48, 50-54, 58, 60-63]
     - input
     - ``sg13g2_buf_1``
     - 0.1807
     - 0.0000
   * - ``in_i`` [5, 32-33, 37-38, 40-41, 44-47, 49, 55-57, 59]
     - input
     - ``sg13g2_dlygate4sd3_1``
     - 0.1092
     - 0.0000
   * - ``in_q`` [0-31, 34-35, 37, 39, 44, 47, 50-51, 53-54, 56-60, 62]
     - input
     - ``sg13g2_buf_1``
     - 0.1807
     - 0.0000
   * - ``in_q`` [32-33, 36, 38, 40-43, 45-46, 48-49, 52, 55, 61, 63]
     - input
     - ``sg13g2_dlygate4sd3_1``
     - 0.1092
     - 0.0000
   * - ``in_valid`` [0-1, 3]
     - input
     - ``sg13g2_buf_2``
     - 0.2132
     - 0.0000
   * - ``in_valid`` [2]
     - input
     - ``sg13g2_buf_4``
     - 0.3146
     - 0.0000
   * - ``mbist_en``
     - input
     - ``sg13g2_buf_4``
     - 0.3146
     - 0.0000
   * - ``rst_n``
     - input
     - ``sg13g2_buf_1``
     - 0.1807
     - 0.0000
   * - ``scan_en``
     - input
     - ``sg13g2_inv_4``
     - 0.9672
     - 0.0000
   * - ``scan_in`` [1-3, 5-6]
     - input
     - ``sg13g2_buf_1``
     - 0.1807
     - 0.0000
   * - ``scan_in`` [4, 7]
     - input
     - ``sg13g2_buf_2``
     - 0.2132
     - 0.0000
   * - ``scan_in`` [0]
     - input
     - ``sg13g2_buf_2``
     - 0.2132
     - 2.0154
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

Compact derivative, ``acs_compact``
-----------------------------------

The table was generated by ``make compact-handoff`` in run 32, and the script
found the abstract's areas equal to those of the nets.
Thirteen inputs carry a diode, seven bits of ``host_addr`` and six of
``host_wdata``.
``test_mode`` drives two cells, the ``sg13g2_buf_4`` of a repair buffer tree
and the select of the ``sg13g2_mux2_1`` by which ``rst_n`` bypasses
``u_rst_core`` in test mode, so its gate area is the sum of both.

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
   * - ``host_addr`` [1-2, 5-7, 11, 13-15]
     - input
     - ``sg13g2_buf_1``
     - 0.1807
     - 0.0000
   * - ``host_addr`` [0, 3-4, 8-10, 12]
     - input
     - ``sg13g2_buf_1``
     - 0.1807
     - 2.0154
   * - ``host_req``
     - input
     - ``sg13g2_buf_1``
     - 0.1807
     - 0.0000
   * - ``host_wdata`` [4-5, 16-18, 26, 28, 30-31]
     - input
     - ``sg13g2_buf_1``
     - 0.1807
     - 0.0000
   * - ``host_wdata`` [0, 2]
     - input
     - ``sg13g2_buf_1``
     - 0.1807
     - 2.0154
   * - ``host_wdata`` [1, 3, 6-7, 9-11, 14-15, 19-20, 23-25, 27]
     - input
     - ``sg13g2_buf_2``
     - 0.2132
     - 0.0000
   * - ``host_wdata`` [8, 12-13, 21]
     - input
     - ``sg13g2_buf_2``
     - 0.2132
     - 2.0154
   * - ``host_wdata`` [22, 29]
     - input
     - ``sg13g2_buf_4``
     - 0.3146
     - 0.0000
   * - ``host_we``
     - input
     - ``sg13g2_buf_2``
     - 0.2132
     - 0.0000
   * - ``hrst_n``
     - input
     - ``sg13g2_buf_1``
     - 0.1807
     - 0.0000
   * - ``in_i`` [0-3, 6, 10-13, 15, 17-22, 25-27, 29-30, 32-36, 38-63]
     - input
     - ``sg13g2_buf_1``
     - 0.1807
     - 0.0000
   * - ``in_i`` [4-5, 7-9, 14, 16, 23-24, 28, 31, 37]
     - input
     - ``sg13g2_dlygate4sd3_1``
     - 0.1092
     - 0.0000
   * - ``in_q`` [0-1, 3-6, 8-10, 13-18, 21-23, 26-31, 33-35, 37, 39-40, 42, 46-63]
     - input
     - ``sg13g2_buf_1``
     - 0.1807
     - 0.0000
   * - ``in_q`` [2, 7, 11-12, 19-20, 24-25, 32, 36, 38, 41, 43-45]
     - input
     - ``sg13g2_dlygate4sd3_1``
     - 0.1092
     - 0.0000
   * - ``in_valid`` [1-3]
     - input
     - ``sg13g2_buf_1``
     - 0.1807
     - 0.0000
   * - ``in_valid`` [0]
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
     - ``sg13g2_buf_1``
     - 0.1807
     - 0.0000
   * - ``scan_in`` [1-2, 4-5]
     - input
     - ``sg13g2_buf_1``
     - 0.1807
     - 0.0000
   * - ``scan_in`` [0]
     - input
     - ``sg13g2_buf_2``
     - 0.2132
     - 0.0000
   * - ``scan_in`` [7]
     - input
     - ``sg13g2_buf_4``
     - 0.3146
     - 0.0000
   * - ``scan_in`` [3]
     - input
     - ``sg13g2_dlygate4sd1_1``
     - 0.1092
     - 0.0000
   * - ``scan_in`` [6]
     - input
     - ``sg13g2_dlygate4sd3_1``
     - 0.1092
     - 0.0000
   * - ``test_mode``
     - input
     - ``sg13g2_buf_4``, ``sg13g2_mux2_1``
     - 0.7215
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

.. list-table:: Supply taps of ``acs`` on TopMetal1, release 1.1 (µm)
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

.. list-table:: Supply taps of ``acs_two_macs`` on TopMetal1, run 27 (µm)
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

.. list-table:: Supply taps of ``acs_compact`` on TopMetal1, run 32 (µm)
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

The taps of each derivative are those that its grid stage wrote, in run 27
for ``acs_two_macs`` (``build/two_macs/flow/power_sources.toml``) and in
run 32 for ``acs_compact`` (``build/compact/flow/power_sources.toml``).
They equal the feed points of the product's sign-off configuration
(``signoff/acs_two_macs.toml``, ``signoff/acs_compact.toml``), and the
floorplan check found each of them on its rail's strap.

The specification's limit on static IR drop (*Mondego-ACS specification*,
section Power grid) is judged at the slow corner, 1.08 V, with full-load
power, and measured from these taps.
The block is flat, so the whole of that budget is used inside it.
Your grid must therefore deliver the supply at the taps and charge none of its
own drop to the block.
In run 32 the sign-off of ``acs_compact`` found 0.29% (3.10 mV) of drop on
``VDD`` and 0.31% (3.38 mV) on ``VSS`` at its sustained full load of
37.51 mW, against the specification's 1.6% for that load (section Compact
derivative, Targets).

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
own, whose window is the sustained one; for release 1.1 they come from the
analysis of its layout over the same window
(``make eco1-sustained-analysis``), because its sign-off takes the whole
full-load run.
The grid of Metal2 and Metal3 holds only the via stacks from the rails to
Metal4 and Metal5.

.. list-table:: Worst current density at 1.25 times sustained full load, in
   percent of the LEF's limit
   :header-rows: 1
   :widths: 34 22 22 22

   * - layer, cut or place
     - ``acs``, release 1.1 (22.96 mW)
     - ``acs_two_macs`` (37.10 mW)
     - ``acs_compact`` (37.51 mW)
   * - Metal1 rails, 0.44 µm
     - 26.5%
     - 30.6%
     - 23.2%
   * - Metal1 pin stubs of cells, 0.25 µm
     - 34.1%
     - 32.1%
     - 32.6% (0.26 µm pin)
   * - Metal4, the SRAMs' supply pins
     - 8.6%
     - 12.9%
     - 12.3%
   * - Metal5 straps
     - 10.3%
     - 18.0%
     - 15.8%
   * - TopMetal1 straps
     - 2.7%
     - 4.6%
     - 5.1%
   * - Via1 to Via4, rail stacks
     - 4.8%
     - 6.9%
     - 6.7%
   * - Via4 onto the SRAMs' supply pins
     - 2.0%
     - 3.8%
     - 3.8%
   * - TopVia1, TopMetal1 to Metal5
     - 2.9%
     - 5.1%
     - 4.7%
   * - worst item at any of the ten taps
     - 2.9%
     - 5.1%
     - 5.1%
   * - largest current into one tap
     - 8.25 mA
     - 12.70 mA
     - 11.87 mA

.. list-table:: Taps at 1.25 times sustained full load: current fed (mA) and worst segment or via at the tap (% of the limit)
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - rail and tap
     - ``acs_two_macs`` (mA)
     - ``acs_two_macs`` (%)
     - release 1.1 (mA)
     - release 1.1 (%)
     - ``acs_compact`` (mA)
     - ``acs_compact`` (%)
   * - VDD 1, south-west
     - 12.49
     - 5.1
     - 7.97
     - 2.7
     - 11.70
     - 5.1
   * - VSS 1, south-west
     - 12.70
     - 4.6
     - 8.25
     - 2.9
     - 11.87
     - 3.6
   * - VDD 2, south-east
     - 10.63
     - 4.3
     - 5.85
     - 2.0
     - 10.84
     - 4.7
   * - VSS 2, south-east
     - 10.44
     - 3.7
     - 5.84
     - 2.1
     - 11.13
     - 3.5
   * - VDD 3, centre
     - 7.54
     - 3.0
     - 5.19
     - 1.9
     - 6.27
     - 2.5
   * - VSS 3, centre
     - 7.87
     - 3.1
     - 5.30
     - 1.9
     - 6.69
     - 2.6
   * - VDD 4, north-west
     - 6.53
     - 3.2
     - 4.37
     - 2.2
     - 7.83
     - 3.5
   * - VSS 4, north-west
     - 6.45
     - 3.0
     - 4.21
     - 2.0
     - 7.00
     - 2.7
   * - VDD 5, north-east
     - 5.75
     - 3.0
     - 3.21
     - 1.6
     - 6.78
     - 3.1
   * - VSS 5, north-east
     - 5.48
     - 2.6
     - 2.98
     - 1.5
     - 6.73
     - 2.6

Nothing is over its limit in any of the three layouts.
A cut array is judged by its whole current over all its cuts, because the IR
analysis splits a large array into several resistors without their cut counts.
The Metal1 pin stubs read higher than the rails beside them, because the
analysis can send rail current through a node inside a 0.25 µm pin.
The figures come from run 29 (release 1.1's analysis and the two-MAC
derivative's sign-off) and run 32 (the compact's sign-off).
``build/own_checks_eco1/current_density/report.txt``,
``build/own_checks_two_macs/current_density/report.txt`` and
``build/own_checks_compact/current_density/report.txt`` list the worst item of
every layer, cut and tap.


Power
=====

The power of the workloads comes from the testbench's activity on the final
netlist with its extracted parasitics, one of the own checks that
``make signoff`` runs (``make eco1-power`` for release 1.1,
``make two-macs-power`` for the two-MAC derivative and ``make compact-power``
for the compact).
Each workload runs on the netlist in the simulator, its activity is dumped
over a window of the run, and the timer computes the power of that window with
each corner's Liberty models and the sign-off's parasitics of that corner.
Each derivative's ratios are taken against its own full load.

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

.. list-table:: Power of the workloads, ``acs``, release 1.1, run 25 (mW)
   :header-rows: 1
   :widths: 18 16 16 16 16

   * - workload
     - corner
     - standard cells
     - SRAM macros
     - total
   * - full load
     - slow
     - 20.706
     - 2.094
     - 22.801
   * - partial load
     - slow
     - 6.399
     - 0.192
     - 6.591
   * - idle
     - slow
     - 1.035
     - 0.015
     - 1.049
   * - standby
     - slow
     - 1.036
     - 0.015
     - 1.050
   * - full load
     - typical
     - 25.202
     - 2.452
     - 27.655
   * - partial load
     - typical
     - 7.771
     - 0.208
     - 7.979
   * - idle
     - typical
     - 1.248
     - 0.002
     - 1.250
   * - standby
     - typical
     - 1.247
     - 0.002
     - 1.249

.. list-table:: Ratios against the specification's limits, ``acs``,
   release 1.1, run 25
   :header-rows: 1
   :widths: 44 16 20 20

   * - ratio
     - limit
     - slow
     - typical
   * - standard-cell idle power to standard-cell full-load power
     - at most 15%
     - 5.00%
     - 4.95%
   * - partial-load block power, SRAMs included, to full-load block power
     - at most 40%
     - 28.91%
     - 28.85%
   * - standard-cell standby power to standard-cell full-load power
     - at most 15%
     - 5.00%
     - 4.95%
   * - standard-cell standby power to standard-cell idle power
     - 100% within 3%
     - 100.08%
     - 99.92%

Release 1.0's figures of run 23 were computed on the hand-off's own nominal
extraction at both corners: idle 4.99% and partial load 28.87% at the slow
corner, with 20.398 mW of standard-cell power at full load.

.. list-table:: Power of the workloads, ``acs_two_macs``, run 27 (mW)
   :header-rows: 1
   :widths: 18 16 16 16 16

   * - workload
     - corner
     - standard cells
     - SRAM macros
     - total
   * - full load
     - slow
     - 28.902
     - 7.368
     - 36.270
   * - partial load
     - slow
     - 8.423
     - 0.539
     - 8.962
   * - idle
     - slow
     - 1.087
     - 0.015
     - 1.101
   * - standby
     - slow
     - 1.088
     - 0.015
     - 1.103
   * - full load
     - typical
     - 35.023
     - 8.664
     - 43.687
   * - partial load
     - typical
     - 10.173
     - 0.609
     - 10.782
   * - idle
     - typical
     - 1.306
     - 0.002
     - 1.309
   * - standby
     - typical
     - 1.305
     - 0.002
     - 1.308

.. list-table:: Ratios against the specification's limits, ``acs_two_macs``,
   run 27
   :header-rows: 1
   :widths: 44 16 20 20

   * - ratio
     - limit
     - slow
     - typical
   * - standard-cell idle power to standard-cell full-load power
     - at most 15%
     - 3.76%
     - 3.73%
   * - partial-load block power, SRAMs included, to full-load block power
     - at most 40%
     - 24.71%
     - 24.68%
   * - standard-cell standby power to standard-cell full-load power
     - at most 15%
     - 3.76%
     - 3.73%
   * - standard-cell standby power to standard-cell idle power
     - 100% within 4%
     - 100.10%
     - 99.93%

.. list-table:: Power of the workloads, ``acs_compact``, run 32 (mW)
   :header-rows: 1
   :widths: 18 16 16 16 16

   * - workload
     - corner
     - standard cells
     - SRAM macros
     - total
   * - full load
     - slow
     - 29.289
     - 7.368
     - 36.657
   * - partial load
     - slow
     - 8.412
     - 0.539
     - 8.951
   * - idle
     - slow
     - 1.009
     - 0.015
     - 1.024
   * - standby
     - slow
     - 1.010
     - 0.015
     - 1.025
   * - full load
     - typical
     - 35.517
     - 8.664
     - 44.180
   * - partial load
     - typical
     - 10.172
     - 0.609
     - 10.780
   * - idle
     - typical
     - 1.216
     - 0.002
     - 1.218
   * - standby
     - typical
     - 1.215
     - 0.002
     - 1.217

.. list-table:: Ratios against the specification's limits, ``acs_compact``,
   run 32
   :header-rows: 1
   :widths: 44 16 20 20

   * - ratio
     - limit
     - slow
     - typical
   * - standard-cell idle power to standard-cell full-load power
     - at most 15%
     - 3.45%
     - 3.42%
   * - partial-load block power, SRAMs included, to full-load block power
     - at most 40%
     - 24.42%
     - 24.40%
   * - standard-cell standby power to standard-cell full-load power
     - at most 15%
     - 3.45%
     - 3.42%
   * - standard-cell standby power to standard-cell idle power
     - 100% within 4%
     - 100.11%
     - 99.92%

The SRAM figures of ``acs_compact`` equal those of ``acs_two_macs`` in every
workload, since the testbench gives the macros the same activity.
Its standard cells draw 1.3% more at full load and 7% less in idle at the slow
corner than those of ``acs_two_macs``.
The figures include the spare cells of section Spare cells.

Standby
-------

In muted standby your head unit clears every path enable (``CTRL`` bits 3:0)
and leaves the monitor enable set, and the block stays in that state for
hours.
From release 1.1 the monitor drops the frame of a disabled path, so
``u_cg_mon`` closes within 12 cycles of the write, and every root clock gate
of the core (paths, engine, monitor and tracker) is closed in standby.
Release 1.0 keeps ``u_cg_mon`` open until a path is enabled again.
``acs_two_macs`` and ``acs_compact`` carry the same change.
The clock-request bench on their routed netlists saw ``u_cg_mon`` closed
within 10 cycles of every disable, in run 27 and in run 32.

The idle run measures the block from reset and the standby run after full
load, with every clock gate closed in both windows and no sample or host
access in either.
Their clock and switching power is therefore the same, and only the leakage
of the states that the registers and nets hold can differ.
Over all input states of its cells the slow Liberty puts the netlist's
standard-cell leakage between 22.5 and 52.0 µW, so the held states can move
the standard-cell power by at most 29.6 µW, 2.9% of idle's 1.02 mW, which is
where the tolerance of 3% comes from.
That bound was derived on release 1.0's netlist.
The two-MAC derivative's netlist has cells of its own, so its tolerance is
derived in the same way from its own netlist: 24.95 to 59.52 µW, a spread of
34.57 µW, which is 3.18% of its idle standard-cell power of 1.087 mW, so 4%.
The own power check derives it on every run (``--standby-tolerance derive``)
and judges the standby of each derivative against its own tolerance.
On release 1.1's netlist the same rule gives 2.86%, so its 3% stands.
In run 27 its standard-cell leakage at the slow corner was 37.0 µW in the
idle window and 38.8 µW in the standby window.
The compact's netlist also has cells of its own, and run 32 derived its
tolerance from it: 25.24 to 60.21 µW over its 44,341 standard cells, the
spare cells left out, a spread of 34.97 µW, which is 3.47% of its idle
standard-cell power of 1.009 mW, so 4% as for ``acs_two_macs``.
Its standard-cell leakage at the slow corner was 37.7 µW in the idle window
and 39.6 µW in the standby window.
Host accesses are not covered: register reads at the testbench's rate with
every path off raise the standard-cell power of release 1.x from 1.02 to
1.59 mW, and no run has measured them on either derivative.

.. list-table:: Standard-cell standby power at the slow corner, runs 24, 25,
   27 and 32
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - netlist
     - full load (mW)
     - standby (mW)
     - standby to full load
     - standby to idle
   * - ``acs``, release 1.0, ``u_cg_mon`` open
     - 20.705
     - 2.955
     - 14.27%
     - 285.66%
   * - ``acs``, release 1.1
     - 20.706
     - 1.036
     - 5.00%
     - 100.08%
   * - ``acs_two_macs``, run 27
     - 28.902
     - 1.088
     - 3.76%
     - 100.10%
   * - ``acs_compact``, run 32
     - 29.289
     - 1.010
     - 3.45%
     - 100.11%

The typical corner runs at 1.20 V against 1.08 V at the slow corner, so its
switching power is the higher of the two.
The figures leave out glitch power, because the activity comes from a
simulation without cell delays.
The sign-off of release 1.1 takes its full-load power over the whole
full-load run from the first output, 20.28 mW at the slow corner, including
the first frames, in which the filters still fill and the monitor has not yet
run on every path.
The sign-off of ``acs_two_macs`` takes it over the sustained window only,
from the cycle by which every path has run a job of all 128 taps and has had
its first monitored frame published to the last output (18,432 cycles).
That gives 37.10 mW, 2.3% above the own check's 36.27 mW.
Over the own check's exact 16,384 cycles the sign-off reads 0.9% above it, the
difference between the two simulations and power engines, and the window's
first 2,048 cycles, which hold a second round of monitor work on every path,
add the rest.
Over the first-output window ``acs_two_macs`` read 27.35 mW (run 27), because
for 246 µs of its 384 µs the 128-tap filters were still filling and their
missing taps were fed as zeros.
The sign-off of ``acs_compact`` takes the same sustained window of 18,432
cycles and gives 37.51 mW in run 32, also 2.3% above the own check's
36.66 mW.
Its power over the own check's exact 16,384 cycles and over the first-output
window was not measured.
Over the same sustained window release 1.1's layout gives 22.96 mW and
0.25% of IR drop, which is an analysis of its layout
(``make eco1-sustained-analysis``), not its sign-off.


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
The final DEF of ``acs_two_macs`` in run 27 holds ``sg13g2_fill_1``,
``sg13g2_fill_2``, ``sg13g2_fill_4`` and ``sg13g2_fill_8`` and no decap cell
or metal fill, and its sign-off ran the main and extra rules with 0 markers
and did not check density.
The same holds for the final DEF and the sign-off of ``acs_compact`` in
run 32.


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
The constraints files of ``acs_two_macs`` in run 27 and of ``acs_compact`` in
run 32 give every port the same delays as those of release 1.1, and each
names a register of its own by ``-reference_pin``.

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
In ``acs_compact`` the reset from ``rst_n`` takes 7.21 ns to reach
``u_path3.sample_valid_q`` at the slow corner, and the recovery check there
has +0.044 ns in shift mode, the tightest item of its sign-off (run 32).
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

.. list-table:: Clock insertion of ``acs``, release 1.1, run 25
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
     - 1.736 to 1.986
     - 1.736 to 1.938
     - 1.857 to 1.986
     - 1.924
     - 129
   * - slow
     - ``hclk``
     - 0.847 to 0.868
     - none
     - 0.847 to 0.868
     - 0.853
     - 21
   * - typical
     - ``clk``
     - 1.113 to 1.280
     - 1.113 to 1.241
     - 1.180 to 1.280
     - 1.225
     - 100
   * - typical
     - ``hclk``
     - 0.545 to 0.558
     - none
     - 0.545 to 0.558
     - 0.554
     - 13
   * - fast
     - ``clk``
     - 0.744 to 0.870
     - 0.744 to 0.833
     - 0.780 to 0.870
     - 0.823
     - 90
   * - fast
     - ``hclk``
     - 0.369 to 0.387
     - none
     - 0.369 to 0.387
     - 0.384
     - 18

.. list-table:: Clock insertion of ``acs_two_macs``, run 27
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
     - 1.848 to 2.146
     - 1.848 to 2.009
     - 1.967 to 2.146
     - 2.041
     - 179
   * - slow
     - ``hclk``
     - 0.890 to 0.926
     - none
     - 0.890 to 0.926
     - 0.895
     - 36
   * - typical
     - ``clk``
     - 1.171 to 1.370
     - 1.171 to 1.283
     - 1.229 to 1.370
     - 1.295
     - 141
   * - typical
     - ``hclk``
     - 0.579 to 0.586
     - none
     - 0.579 to 0.586
     - 0.583
     - 6
   * - fast
     - ``clk``
     - 0.777 to 0.925
     - 0.777 to 0.861
     - 0.809 to 0.925
     - 0.865
     - 115
   * - fast
     - ``hclk``
     - 0.390 to 0.408
     - none
     - 0.390 to 0.408
     - 0.403
     - 18

.. list-table:: Clock insertion of ``acs_compact``, run 32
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
     - 1.930 to 2.415
     - 1.930 to 2.167
     - 2.031 to 2.415
     - 2.156
     - 384
   * - slow
     - ``hclk``
     - 0.990 to 1.016
     - none
     - 0.990 to 1.016
     - 1.007
     - 25
   * - typical
     - ``clk``
     - 1.217 to 1.580
     - 1.217 to 1.391
     - 1.278 to 1.580
     - 1.360
     - 302
   * - typical
     - ``hclk``
     - 0.632 to 0.660
     - none
     - 0.632 to 0.660
     - 0.654
     - 29
   * - fast
     - ``clk``
     - 0.806 to 1.075
     - 0.806 to 0.937
     - 0.829 to 1.075
     - 0.899
     - 246
   * - fast
     - ``hclk``
     - 0.436 to 0.459
     - none
     - 0.436 to 0.459
     - 0.452
     - 23

The model check of each product prints the insertion delay, the mean and the
skew.
The SRAM and register columns are read from the same check's per-pin tables,
those of release 1.1 from its rebuild in run 27, whose figures equal run 25's.
The registers of ``acs_compact`` include its 35 spare flops, which change none
of its figures.
Release 1.0's views, timed on the hand-off's own extraction (runs 22 and 23),
gave 1.742 to 2.001 ns for ``clk`` at the slow corner, with a mean of 1.932 ns
and 138 ps of skew.
The change adds no clock cell, so the difference is that of the extraction.

In every product the clock tree reaches the SRAM macros ahead of the
registers.
In ``acs_two_macs`` at the slow corner the earliest SRAM clock pin
(``u_mon_power``, 1.848 ns) is 119 ps ahead of the earliest register, 193 ps
ahead of the registers' mean and 298 ps ahead of the latest register.
The timing record of run 27 adds the 5% derates and an ``sg13g2_buf_2``
driving the clock pin, and there the same SRAM pin is at 1.88 ns and the
latest register at 2.39 ns, 0.51 ns apart.
The record of release 1.1 in the same run gives 1.77 and 2.22 ns, 0.45 ns
apart.
In ``acs_compact`` at the slow corner the earliest SRAM clock pin
(``u_mon_capture``, 1.930 ns) is 102 ps ahead of the earliest register,
227 ps ahead of the registers' mean and 485 ps ahead of the latest register,
and the timing record of run 32 puts the same two pins at 1.99 and 2.71 ns,
0.72 ns apart.
A single register widens the compact's skew.
``u_path3.sample_valid_q`` takes ``clk`` at 2.415 ns, 168 ps after the next
latest register, and without it the registers span 216 ps.
The sign-off's port-skew check of run 32 finds this register 0.258 ns after
the mean of the 346 ``clk`` port registers at the slow corner, within its
bound of 0.5 ns, and the 83 ``hclk`` port registers within 17 ps of theirs.
The block's own timing covers this spread, and no port meets an SRAM pin,
because every input is registered at the port and every output comes from a
flop.
You must allow for it in two ways:

* Balance your clock tree to the mean at the registers, not to the model's
  earliest or latest insertion or their midpoint.
  A tree builder that reads the models' insertion arcs takes the earliest
  figure from an SRAM pin.
  For ``acs_two_macs`` at the slow corner the midpoint of 1.848 and 2.146 ns
  is 1.997 ns, 44 ps ahead of the registers' mean of 2.041 ns (63 ps for
  ``acs``), and every port budget would shift by that much.
  For ``acs_compact`` the midpoint of 1.930 and 2.415 ns is 2.172 ns, 16 ps
  after the registers' mean of 2.156 ns, so there the shift goes the other
  way.
* A chip-level report of latency or skew over the block's clock pins shows
  the whole spread, about 0.3 ns without derates and 0.5 ns in the timing
  record (0.5 and 0.7 ns for ``acs_compact``).
  It lies inside the block and is signed off there, so leave it out of the
  chip's skew budget.

Your clock's own slew at the pin adds to these figures as the model's tables
give.

Model check
-----------

``make handoff-check`` times the block's port paths twice at each corner,
once in the netlist with that corner's parasitics and once in a wrapper that
holds the model.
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
``make two-macs-handoff-check`` and ``make compact-handoff-check`` run the
same check on the derivatives' views.

In run 25 every port group and clock of release 1.1's models was within
1.5 ps of the netlist at every corner, as in runs 22 and 23 for release 1.0.
A model of the fast corner checked against the slow netlist failed at every
port group, as it must.
In run 27 every port group and clock of the models of ``acs_two_macs`` was
within 1.0 ps of the netlist at every corner, and every view named the cell
``acs_two_macs``.
In run 32 every port group and clock of the models of ``acs_compact`` was
within 6.0 ps of the netlist at every corner, and every view named the cell
``acs_compact``.
The largest difference is the late clock-to-output of ``mbist_done`` at the
slow corner (+6.0 ps against a bound of 10 ps), and every other port group
was within 1.9 ps.
The check of a fast model against the slow netlist was not repeated on either
derivative.
Release 1.1's models are written on the sign-off's own parasitics, so their
hold at the pins is the hold that sign-off times.
Release 1.0's hand-off extracted the wires itself, with about 2% more
capacitance than the sign-off's, so against the sign-off's parasitics its
models read up to 41 ps slower at the slow corner and up to 12 ps at the fast
one, which left an early clock-to-output up to 9 ps late and a hold time up to
5 ps short.
If you integrate release 1.0, keep 10 ps of hold margin at its pins.
The record of run 22 gives release 1.0's tables.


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
The project's scan-shift check shifted through every chain of each
product's final netlist, in run 27 for ``acs`` and ``acs_two_macs`` and in
run 32 for ``acs_compact``, with every macro enable held low.

.. list-table:: Scan chains, runs 27 and 32
   :header-rows: 1
   :widths: 16 14 22 24 24

   * - chain
     - clock
     - ``acs`` flops
     - ``acs_two_macs`` flops
     - ``acs_compact`` flops
   * - 0
     - ``clk``
     - 610
     - 667
     - 667
   * - 1
     - ``clk``
     - 608
     - 667
     - 667
   * - 2
     - ``clk``
     - 609
     - 671
     - 669
   * - 3
     - ``clk``
     - 610
     - 667
     - 667
   * - 4
     - ``clk``
     - 689
     - 741
     - 667
   * - 5
     - ``clk``
     - 528
     - 593
     - 669
   * - 6
     - ``clk``
     - 609
     - 667
     - 667
   * - 7
     - ``hclk``
     - 91
     - 91
     - 91
   * - all
     -
     - 4,354
     - 4,764
     - 4,764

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
   bench of ``acs`` and 5,194 in that of ``acs_two_macs``, run 27, and 5,194
   in that of ``acs_compact``, run 32).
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
If ``mbist_en`` is still high when the reset ends, the BIST starts again from
its beginning.


Engineering change 2, release 3.1
=================================

Release 3.1, the level ``acs_compact_eco2``, is release 3.0 with engineering
change 2 made in the metal layers alone (*Mondego-ACS specification*, section
Engineering change 2): a path whose samples stop while its enable bit stays
set has its monitored frame dropped 1,025 to 2,048 cycles after its last
sample, so that ``u_cg_mon`` closes.
Its cell is still ``acs_compact``, and its outline, ports, pins, pin order,
base layers, constraints and port budgets are release 3.0's, which the frozen
check of its sign-off holds against release 3.0's final DEF.
``ID`` still reads 0x41435302; *Mondego-ACS interface*, section Stalled path,
says how a driver or a test program tells release 3.1 from release 3.0.
``make eco2-handoff`` writes its views from ``build/compact_eco2/flow/6_final.odb``
into ``build/compact_eco2/flow/handoff/`` on the parasitics of its whole
sign-off, with the same names as release 3.0's, and
``make eco2-handoff-check`` compares its timing models with the layout at the
slow, typical and fast corners; both passed in run 34.
The table of pin antenna areas is release 3.0's (section Antennas): the
script wrote the same table from the changed layout in run 34, since no port
net changed.

Spares used
-----------

The change took 113 of the 420 spare logic cells and flops (ties not
counted) from 17 of the 35 clusters, at most 17 of any one kind, and left the
other 18 clusters whole.
The table, which ``make eco2-spares-table`` generated from the changed DEF
and the stage's list of used spares, counts them by cluster.
The list itself, with each instance's function, is
``build/compact_eco2/flow/6_final.spares_used.txt``; the flops are listed
with the RTL registers that they hold (``u_mon.time_base_q[0]`` to ``[9]``,
``u_mon.time_base_wrap_q``, ``u_mon.sample_seen_q[0]`` to ``[3]``), and the
gates with their names in the stage.
Used spares keep their ``spare_`` names.

.. include:: generated/eco2_spares.rst

Eleven of the used cells are spare clock gates: the flops of the column's
clusters take the clock gate of their own cluster, clocked from a leaf of the
ungated ``clk`` tree and enabled by ``u_cg_mon``'s enable ORed with
``scan_en``, and count as gated flops of the monitor.
The four other flops hang on leaves of the monitor's clock tree.
All 15 lie on ``clk`` scan chains.
A later change can still take 20 flops, 24 clock gates and the gates of the
18 untouched clusters, most of them in the south band and the north band's
east end.

Mask layers
-----------

Metal1 to Metal5 and Via1 to Via4 differ from release 3.0; every other layer
of the GDS is the same, TopVia1 and TopMetal1 included, as
``make eco2-layers`` found by comparing the two GDS files layer by layer in
run 34, and as the frozen check requires of TopVia1 and TopMetal1.
A revision of release 3.0's wafers therefore needs the nine masks of Metal1
to Metal5 and Via1 to Via4.
The stage routed 286 nets again, and no cell was added, removed, resized or
moved.

Timing and power that changed
-----------------------------

The figures are run 34's whole sign-off of ``acs_compact_eco2`` beside run 32's
of release 3.0, at the slow corner unless named.

.. list-table:: Release 3.1 against release 3.0
   :header-rows: 1
   :widths: 44 28 28

   * - figure
     - release 3.1 (run 34)
     - release 3.0 (run 32)
   * - setup slack, every mode
     - +0.044 ns (recovery, shift)
     - +0.044 ns (recovery, shift)
   * - setup slack, functional
     - +0.232 ns
     - +0.346 ns
   * - hold slack, fast corner, functional and shift
     - +0.074 ns and +0.077 ns
     - +0.071 ns and +0.086 ns
   * - hold slack, slow corner, functional
     - +0.101 ns
     - +0.210 ns
   * - ``clk`` insertion and skew at the registers
     - 2.322 ns and 0.549 ns
     - 2.318 ns and 0.383 ns
   * - worst clock slew at a register, typical corner
     - 131 ps
     - 56 ps
   * - port skew
     - 0.259 ns
     - 0.258 ns
   * - wire length and vias
     - 3,706,751 µm and 365,656
     - 3,669,374 µm and 363,924
   * - full-load power in the sustained window
     - 37.71 mW
     - 37.51 mW
   * - static IR drop, worst rail
     - 0.31% (3.38 mV, VSS)
     - 0.31% (3.38 mV, VSS)
   * - current density, worst segment at 1.25 times full load
     - 32.63% of its limit
     - 32.6% of its limit

The power of the workloads comes from ``make eco2-power`` on the changed
netlist with run 34's sign-off parasitics, at the slow corner.

.. list-table:: Standard-cell power of release 3.1 (run 34), slow corner
   :header-rows: 1
   :widths: 40 30 30

   * - workload
     - release 3.1
     - release 3.0
   * - full load, whole block (own check's window)
     - 36.85 mW
     - 36.66 mW (run 32)
   * - idle, standard cells, against full load
     - 1.072 mW, 3.64%
     - 1.009 mW, 3.45% (run 32)
   * - partial load, whole block, against full load
     - 9.058 mW, 24.58%
     - 8.951 mW, 24.42% (run 32)
   * - standby against idle, derived tolerance
     - 100.11%, 4%
     - 100.11%, 4% (run 32)
   * - a stall after the bound, ``stall_power``
     - 1.726 mW
     - 3.657 mW (run 34, same stimulus)
   * - the same stimulus with the stalled frame never monitored,
       ``stall_reference``
     - 1.726 mW
     - 1.661 mW (run 34, same stimulus)
   * - stall against its reference
     - 100.02% (+0.3 µW), within 4%
     - 220.23% (+1,997 µW), outside 4%

In both stall runs path 0 stays enabled, so ``u_cg_path0`` runs in both
(*Mondego-ACS design review*, DR-M1); in release 3.0 ``u_cg_mon`` runs through
the stall as well, and in release 3.1 it is closed.
Idle, partial load and the reference draw about 60 µW more than in release
3.0: the eleven spare clock gates take their clock from leaves of the
ungated ``clk`` tree, which switch in every cycle, whereas release 3.0's
spare flops hung on gated leaves, and the change's branches load those
leaves.
Every power target of release 3.0 still holds.


Figures
=======

Every figure in the README's table of targets and results names the run that
produced it, and ``runs/`` keeps the table of runs and a record of each run
that decided something.
The figures of ``acs_two_macs`` in these notes come from runs 27 and 29,
those of ``acs_compact`` from run 32, and those of release 3.1
(``acs_compact_eco2``) from run 34.
The power of the workloads comes from the testbench's activity, and a
figure that rests on an abstract or typical-only SRAM model is marked as an
estimate.
