==============================================
Run 06: one buffer per channel for shared nets
==============================================

The host's write data reach the ``A_DIN`` pins of all eight coefficient
macros: each of the 32 bits drives 16 pins in four channels.
Bit i of the four macros of a stack sits at the same x, and the buffer trees
that repair builds joined those pins straight across the stack.
The macros close Metal2 to Metal4, so these wires went round through the
4.8 µm margin beside the stack::

    net10127: load_slew10127 (24, 476) -> coef3 A_DIN[3], coef2 A_DIN[3], rebuffer3569 (42, 835)

Run 06 (commit 4904266, flow changes uncommitted) gives every net that
reaches macros in more than one channel a buffer of its own for each channel.
46 nets got 184 buffers: the write data, the half select, the BIST pattern and
address, and some controls.
The buffers are kept through the timed placement, which drops other inner
buffers.

.. list-table:: Run 05 against run 06
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - run 05
     - run 06
   * - WNS at placement (ns)
     - -0.30
     - -0.30
   * - WNS over global routes (ns)
     - met
     - -0.15
   * - overflow (tracks)
     - 737
     - 267

The buffers were placed where wire length put them, and the timed placement,
to which the channels are closed, pushed the upper channels' buffers into the
north band (``channel_feed4`` at 412, 1055).
Their nets then went down the margin to the channel again.
