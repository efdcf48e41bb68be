===========================================
Run 10: repeaters of the feed nets returned
===========================================

``dont_touch`` on the feed nets did not stop the timed placement from
buffering them, and it kept that placement from sizing them for timing.
Run 10 (commit 4904266, flow changes uncommitted) lets the timed placement
buffer the feed nets and then walks each feed buffer's tree: every buffer or
inverter of the tree that stands outside its channel goes back into the
channel's middle strip at the same x, and detailed placement legalizes it
there.
The soft blockage only keeps global placement out, so the repeaters stay.
365 repeaters were returned.

.. list-table:: Run 09 against run 10
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - run 09
     - run 10
   * - WNS at placement (ns)
     - -0.22
     - -0.32
   * - WNS over global routes (ns)
     - -0.14
     - -0.16
   * - overflow (tracks)
     - 145
     - 44

The margins beside the stacks were clear, and the overflow that was left lay
along the engine column's edges at the channel mouths and where the column
meets the south band.
The worst path was the monitor's averaging::

    register u_mon.average_q  start u_mon.power_data_q  slack -317 ps  logic 5,917 ps  wire 981 ps  gates 48

Its 48 gates take 5.9 ns, so placement alone could not close it.
