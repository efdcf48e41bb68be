==================================
Run 07: feed buffers held in place
==================================

Run 07 (commit 4904266, flow changes uncommitted) holds each channel's feed
buffers in a region between its two register bands during the first
placement, and fixes them there with the read registers afterwards.

.. list-table:: Run 06 against run 07
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - run 06
     - run 07
   * - WNS at placement (ns)
     - -0.30
     - -0.08
   * - WNS over global routes (ns)
     - -0.15
     - met
   * - overflow (tracks)
     - 267
     - 195

What was left in the margins came from three sources: buffers that the timed
placement added on the feed nets and left outside the channel, the scan
chains, which crossed the stacks between one channel's registers and the next
band, and nets of the monitor's capture data.
Elsewhere the overflow sat at the channel mouths and the corners of the
engine column.
