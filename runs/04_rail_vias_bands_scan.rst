================================================================
Run 04: narrow rail vias, a taller north band, scan after timing
================================================================

Run 04 (commit d76ad66 with the changes below uncommitted) put in four fixes
for what run 03 showed.

* ``flow/pdn.tcl`` limits each rail's via stack to four columns of cuts
  (``PDN_RAIL_VIA_COLUMNS``). A 0.44 µm rail carries some tens of
  microamperes into each stack, and four cuts carry 1.6 mA by the kit's DC
  limit of 0.4 mA a cut, so the width of the stack served no current. The
  stack now blocks about 1.5 µm of the 10 µm strap.
* ``SOUTH_BAND_SHARE`` is 0.60. The spare height of 518 µm gave the north band
  155 µm at 0.70. The monitor and the tracker need about 360,000 µm² of rows at
  the placement density and the south band about 316,000 µm², which puts the
  stacks near a share of 0.60 and gives the north band 52 µm more.
* ``flow/place.tcl`` removes the buffers of synthesis before the first
  placement, as the placer advised (GPL-9001, 1,947 buffers chosen before the
  cells had places).
* The chains are stitched after the timed placement, so that their order
  follows the final places and the timed placement does not weigh the long
  hops of a rough order.

.. list-table:: Run 03 against run 04
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - run 03
     - run 04
   * - WNS at placement (ns)
     - -0.25
     - +0.05
   * - WNS over global routes (ns)
     - -0.62
     - met
   * - overflow (tracks)
     - 2,866
     - 785
   * - vertical tracks in a gcell under a strap pair
     - 3 to 13
     - 13 to 14
   * - scan hops over 100 µm
     - 309
     - see run 05

The overflow that was left sat in the margins beside the stacks and at the
channel mouths.
The repair of slew and load that had run before the timed placement now ran
after it, with the stitching, and the next run showed what that cost.
IR drop was not checked: the sign-off's drop check needs the routed design
and the workload's power.
