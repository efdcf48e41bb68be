===========================================
Run 05: repair ahead of the timed placement
===========================================

In run 04 the only repair ran after the timed placement.
Synthesis shares one tie cell among many pins, and once its buffers were
removed a single ``sg13g2_tiehi`` held the reset pins of all 2,703 flops
without a reset.
The timed placement buffered that net instead of splitting the tie, and built
a tree of 606 buffers across the die, some of them inside the channels.

Run 05 (commit 4904266, flow changes uncommitted) puts ``buffer_ports`` and
``repair_design`` back ahead of the timed placement.
The repair gave the ties local copies (RSZ-9912: 1,148 added), and no tie
drove a buffer afterwards: 1,153 ties had one load and none more than eight.

.. list-table:: Run 04 against run 05
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - run 04
     - run 05
   * - WNS at placement (ns)
     - +0.05
     - -0.30
   * - WNS over global routes (ns)
     - met
     - met
   * - overflow (tracks)
     - 785
     - 737
   * - buffers behind tie cells
     - 606
     - 0

The worst path at placement moved to a controller's offset compare, whose
first net from ``u_mon.g_result[3].lower_q[4]`` carried 0.21 pF (1.20 ns)
into 30 stages of ``a221oi``.
The overflow was still in the margins beside the stacks.
Of the 98 nets in those gcells, 77 came from ``u_engine.request_wdata_q``,
the host's coefficient write data, which run 06 took up.
