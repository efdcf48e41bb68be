=====================================
Run 13: the tracker in the north band
=====================================

The specification's floorplan puts the tracker under the monitor, but the
placer had left it in the south band, and the MAC spilled into the engine
column (33,000 µm² of the MAC's cells in the column in run 12).
Run 13 held ``u_track`` in the north band with an inclusive region through the
timed placement.
It ran on the RTL that commit c7234bd committed (30,010 cells), with the flow
changes uncommitted.

.. list-table:: Run 12 against run 13
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - run 12
     - run 13
   * - WNS at placement (ns)
     - +1.15
     - +0.71
   * - WNS over global routes (ns)
     - +1.11
     - +0.65
   * - overflow (tracks)
     - 172
     - 1,508

The tracker settled in the north-east corner, above the east stack, while its
inputs, the engine's result registers, stand in the south-east beside the
output pins.
Their nets crossed the stack through the margin beside it::

    _0796_: u_engine.result_q_q[1]/Q (1896, 280) -> rebuffer8371 (2058, 461) -> u_track (2026, 1255)

The region was taken out again.
