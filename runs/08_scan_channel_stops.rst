=========================================
Run 08: chains through the channel mouths
=========================================

Run 08 (commit 4904266, flow changes uncommitted) changed three things.

* The scan stitch takes the flops of a channel as one stop at its mouth. It
  runs out along the lower register band and back along the upper one, so that
  a chain enters and leaves a channel through the mouth and no hop crosses a
  macro from a channel. Slabs are cut by flop count, so that a slab that takes
  a channel stays near the others in length.
* The feed region shrank to the 100 µm next to the mouth, so that the net into
  a feed buffer comes straight in from the engine column.
* The feed nets were made ``dont_touch`` during the timed placement, to keep
  it from buffering them outside the channel.

The overflow fell to 26 tracks, but timing broke:

.. list-table:: Run 07 against run 08
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - run 07
     - run 08
   * - WNS at placement (ns)
     - -0.08
     - -0.69
   * - WNS over global routes (ns)
     - met
     - -1.00
   * - overflow (tracks)
     - 195
     - 26
   * - scan wire (µm)
     -
     - 109,902

The worst path ran through the MAC, from ``u_engine.u_mac0.sample_re_q[2]``,
whose output carried 0.18 pF (1.04 ns)::

    register u_engine.u_mac0.ir_low_q  slack -2,506 ps total  logic 5,295 ps  wire 1,569 ps  best wire 28 ps

The load was a scan hop of 930 µm from the MAC in the south band to
``u_path1.sample_n_q[3]`` in the north band.
Stitching after the timed placement keeps most hops short, but the few that
climb from one band to the other now land on flops whose timing the placement
had already settled.
The BIST data into ``u_coef6`` had also slowed (-0.14 ns at placement,
28 buffers in a row), because the timed placement no longer sized the feed
nets.
