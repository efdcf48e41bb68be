=================================================
Run 22: hand-off views and the timing-model check
=================================================

Run 22 builds the views for chip integration from the routed database of run
21 (commit 7344899), copied into ``build/flow`` with its synthesis folder, and
compares the timing models with the netlist.
No flow stage was run again.
The commands were ``make handoff BACK_END_CORES=4`` and ``make handoff-check
BACK_END_CORES=4``, on a tree whose uncommitted changes are the hand-off
script, the antenna and model checks and their make targets described below.
Each took under 20 seconds.

Cause
=====

The hand-off of run 21 wrote one SPEF, at nominal RC, timed all three models
on it, and wrote constraints for the functional mode only.
Comparing the models with the netlist showed three more things.

The database carries the via resistance of the flow platform's RC settings,
2 Ω a cut on Via1 to Via4, 0.4 Ω on TopVia1 and 0.22 Ω on TopVia2, a tenth of
the technology LEF's.
Sign-off extracts with the LEF's values, so the hand-off's nets had much less
resistance than the sign-off's (summed over each net's resistors, the ``clk``
net had 83.5 Ω against 209.8 Ω and ``out_valid[3]`` 6.7 Ω against 42.7 Ω).

The timer writes the constraints' 5% derates into a model's setup and hold
arcs, but its clock-to-output and clock-tree arcs are nominal.
A model timed without derates against the derated netlist read every
clock-to-output about 5% short (120 ps on ``out_i`` at the slow corner, on
run 21's nominal parasitics).
Timed with the same derates as the netlist, the model agrees, so the
integration notes tell the chip to derate the instance's delays and not its
checks.

``rst_n``, ``hrst_n`` and ``mbist_en`` are bounded to one core period with
``-ignore_clock_latency``.
A Liberty arc always counts the clock's insertion delay, so under that
exception the model and the netlist differed by the insertion delay at the
synchronizer (1.7 ns on ``rst_n`` at the slow corner, likewise).
The netlist's worst paths from these pins also ended at reset muxes that
case analysis blocks, where no check exists.

Fix
===

``flow/handoff.tcl`` now runs one session for the extraction, the abstract
and the netlist, one for each mode's constraints and one for each corner's
model.
Before it extracts, it sets every cut layer to the technology LEF's
resistance.
The timer has no ``adjust_rc``, so the max and min RC files are the nominal
file with its capacitance unit set to 1.12 and 0.88 pF, as sign-off scales
its own.
Each mode's SDC is read with the slow corner's parasitics and without the
port drivers, written out, and refused if it still holds a driver, a
``source`` or a call of the mean-arrival procs.
Each model is written from the functional SDC with its own corner's
parasitics: max RC at the slow corner, nominal at the typical and min RC at
the fast.

``scripts/timing_model_check`` times every port in the netlist with its
parasitics and in a wrapper around the model, in two sessions a corner, and
compares setup and hold of the inputs, clock-to-output of the outputs and the
clocks' insertion delays.
Its constraints are ``acs_func.sdc`` with every port delay at 0, no
uncertainty, and the asynchronous bounds counting clock latency, so both
sides time the same thing.
Paths that end at no clocked check are passed over.
``scripts/pin_antennas`` sums the gate and diffusion areas on every pin's net
from the final DEF and the cells' LEF, compares them with the abstract and
writes the table of the integration notes.

Results
=======

::

   handoff: Via1 2.0 ohm a cut, 20 in the LEF
   handoff: wrote build/flow/handoff/acs_max.spef, capacitance times 1.12
   handoff: wrote build/flow/handoff/acs_min.spef, capacitance times 0.88
   antennas: PASS the abstract's gate and diffusion areas equal those of the nets
   model check: PASS every port group and clock within the bound at slow, typ, fast

The tables give the worst difference of each port group, model minus
netlist, in ps.
"setup or late" is the setup time of an input, the late clock-to-output of
an output or the latest insertion delay of a clock, and "hold or early" the
hold time, the early clock-to-output or the earliest insertion delay.
The bound is 10 ps or 1% of the netlist's figure, whichever is larger.
The asynchronous inputs have no hold check on either side, and ``test_mode``
and ``scan_en`` are held by case analysis.

Slow corner (1.08 V, 125 °C, max RC):

=================  =====  ==================  ==================  ======
ports              count  setup or late (ps)  hold or early (ps)  result
=================  =====  ==================  ==================  ======
host_ack (hclk)    1      +0.7                +0.0                within
host_addr (hclk)   16     +0.0                +0.0                within
host_rdata (hclk)  32     +0.8                -0.1                within
host_req (hclk)    1      +0.0                +0.0                within
host_wdata (hclk)  32     +0.0                +0.0                within
host_we (hclk)     1      +0.0                +0.0                within
hrst_n (hclk)      1      +0.0                none                within
in_i (clk)         64     +0.0                +0.0                within
in_q (clk)         64     +0.0                +0.0                within
in_valid (clk)     4      +1.4                +0.0                within
mbist_done (clk)   1      +0.6                +0.0                within
mbist_en (clk)     1      +0.0                none                within
mbist_fail (clk)   1      +0.4                +0.0                within
out_i (clk)        64     +1.0                +0.0                within
out_q (clk)        64     +1.0                +0.0                within
out_valid (clk)    4      +1.0                +0.0                within
rst_n (clk)        1      +0.0                none                within
scan_in (clk)      7      +0.0                +0.0                within
scan_in (hclk)     1      +0.0                +0.0                within
scan_out (clk)     7      +1.2                -0.1                within
scan_out (hclk)    1      +0.4                +0.0                within
clk insertion      4279   +0.0                +0.0                within
hclk insertion     91     +0.0                +0.0                within
=================  =====  ==================  ==================  ======

Typical corner (1.20 V, 25 °C, nominal RC):

=================  =====  ==================  ==================  ======
ports              count  setup or late (ps)  hold or early (ps)  result
=================  =====  ==================  ==================  ======
host_ack (hclk)    1      +0.8                +0.0                within
host_addr (hclk)   16     +0.0                +0.0                within
host_rdata (hclk)  32     +0.7                -0.1                within
host_req (hclk)    1      +0.0                +0.0                within
host_wdata (hclk)  32     +0.0                +0.0                within
host_we (hclk)     1      +0.0                +0.0                within
hrst_n (hclk)      1      +0.0                none                within
in_i (clk)         64     +0.0                +0.0                within
in_q (clk)         64     +0.0                +0.0                within
in_valid (clk)     4      +1.1                +0.0                within
mbist_done (clk)   1      +0.5                +0.0                within
mbist_en (clk)     1      +0.0                none                within
mbist_fail (clk)   1      +0.5                +0.0                within
out_i (clk)        64     +0.9                -0.8                within
out_q (clk)        64     +0.9                -0.1                within
out_valid (clk)    4      +0.9                +0.0                within
rst_n (clk)        1      +0.0                none                within
scan_in (clk)      7      +0.0                +0.0                within
scan_in (hclk)     1      +0.0                +0.0                within
scan_out (clk)     7      +0.9                -0.3                within
scan_out (hclk)    1      +0.7                +0.0                within
clk insertion      4279   +0.0                +0.0                within
hclk insertion     91     +0.0                +0.0                within
=================  =====  ==================  ==================  ======

Fast corner (cells 1.32 V, -40 °C, SRAM macros -55 °C, min RC):

=================  =====  ==================  ==================  ======
ports              count  setup or late (ps)  hold or early (ps)  result
=================  =====  ==================  ==================  ======
host_ack (hclk)    1      +0.8                +0.0                within
host_addr (hclk)   16     +0.0                +0.0                within
host_rdata (hclk)  32     +0.8                -0.1                within
host_req (hclk)    1      +0.0                +0.0                within
host_wdata (hclk)  32     +0.0                +0.0                within
host_we (hclk)     1      +0.0                +0.0                within
hrst_n (hclk)      1      +0.0                none                within
in_i (clk)         64     +0.0                +0.0                within
in_q (clk)         64     +0.0                +0.0                within
in_valid (clk)     4      +0.0                +0.0                within
mbist_done (clk)   1      +0.3                +0.0                within
mbist_en (clk)     1      +0.0                none                within
mbist_fail (clk)   1      +0.4                +0.0                within
out_i (clk)        64     +0.7                -0.6                within
out_q (clk)        64     +0.7                +0.0                within
out_valid (clk)    4      +0.7                +0.0                within
rst_n (clk)        1      +0.0                none                within
scan_in (clk)      7      +0.0                +0.0                within
scan_in (hclk)     1      +0.0                +0.0                within
scan_out (clk)     7      +0.7                +0.0                within
scan_out (hclk)    1      +0.5                +0.0                within
clk insertion      4279   +0.0                +0.0                within
hclk insertion     91     +0.0                +0.0                within
=================  =====  ==================  ==================  ======

The clocks as the hand-off's parasitics give them, without derates and from
an ideal edge at the pin:

=======  =====  ==============  ==========================  ==========================
corner   clock  insertion (ns)  mean at the registers (ns)  skew at the registers (ps)
=======  =====  ==============  ==========================  ==========================
slow     clk    1.742 to 2.001  1.932                       138
slow     hclk   0.850 to 0.875  0.857                       24
typical  clk    1.116 to 1.284  1.229                       100
typical  hclk   0.549 to 0.560  0.557                       12
fast     clk    0.746 to 0.872  0.825                       90
fast     hclk   0.372 to 0.389  0.385                       17
=======  =====  ==============  ==========================  ==========================

The insertion delay covers 4,263 registers and the 16 clock pins of the SRAM
macros on ``clk``, and 91 registers on ``hclk``.
Sign-off gave 2.06 ns of latency at the slow corner in run 20, because it
drives the clock pin through an ``sg13g2_buf_2``, which the views leave out.

Checks seen to fail
===================

The fast model checked against the slow netlist failed at every port group
and clock, 42 differences in all:

::

   model check: FAIL slow: out_i (clk) clock to output, late: out_i[34] differs by -1623.3 ps, bound 27.3 ps
   model check: FAIL slow: clk insertion earliest: over all sinks differs by -945.7 ps, bound 16.5 ps
   model check: FAIL 42 differences over the bound or untimed

A copy of the abstract with the gate area of ``host_addr[0]`` halved and the
diffusion area of ``host_ack`` removed failed the antenna check:

::

   antennas: FAIL host_ack: the abstract gives diff area 0.0000, the nets 0.7086
   antennas: FAIL host_addr[0]: the abstract gives gate area 0.0903, the nets 0.1807
   antennas: FAIL 2 pins differ from the abstract or lack a cell

Before and after
================

The netlist of each row was timed with the sign-off's own parasitics of run
21, which come from another extractor with the LEF's via resistance, against
the models of run 21's hand-off and of this run.
The figure is the largest difference over every port group and clock.

=======================================  =========  ==========  =========
models                                   slow (ps)  typ (ps)    fast (ps)
=======================================  =========  ==========  =========
run 21 (nominal RC, platform vias)       254        92          83
run 22 (corner RC, LEF vias)             41         23          12
=======================================  =========  ==========  =========

Open
====

The hand-off's extraction gives 2.1% more capacitance in all than the
sign-off's (496.9 pF against 486.4 pF at nominal RC), and up to 10% more on
the five port nets compared one by one.
Against the sign-off's parasitics the models still read up to 41 ps slow at
the slow corner (``mbist_done``) and 12 ps at the fast corner.
At the fast corner that makes an early clock-to-output up to 9 ps late and a
hold time up to 5 ps short, which the chip must cover from its hold margin.
The flow's own timing stages also use the platform's via resistance.
Sign-off, which uses the LEF's, still passed in run 20, but the flow's repair
sees less wire delay than the sign-off.

The models hold the functional mode only.
Modes shift and mbist are given by their SDCs, which no run has timed at the
chip.
Neither the abstract nor the hand-off SDCs were read by a chip-level tool.
The abstract's TopMetal1 obstruction covers its own ``VDD`` and ``VSS``
straps, and whether your router then reaches them was not tried.
The GDS is run 21's, made by ``make gds`` from the same database, and was not
checked again here.
