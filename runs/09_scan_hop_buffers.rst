===========================================
Run 09: long scan hops buffered at the flop
===========================================

Run 09 (commit 4904266, flow changes uncommitted) puts a buffer next to the
flop that drives each scan hop longer than 100 µm (``SCAN_HOP_LENGTH``), the
hop into ``scan_out`` included.
The long wire then hangs on the buffer, and the flop's functional output sees
one more input pin.
The floorplan check follows the chains through these buffers.
57 hops were buffered.

.. list-table:: Run 08 against run 09
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - run 08
     - run 09
   * - WNS at placement (ns)
     - -0.69
     - -0.22
   * - WNS over global routes (ns)
     - -1.00
     - -0.14
   * - overflow (tracks)
     - 26
     - 145

The margins overflowed again, this time with write data that the timed
placement had buffered in spite of ``dont_touch`` on the feed nets::

    net10013: rebuffer10013/Y (14, 257) -> coef3 A_DIN[0] (5, 318), coef2 A_DIN[0] (5, 537)

The repeater stood in the south band and drove pins in the channel above the
lower macro.
