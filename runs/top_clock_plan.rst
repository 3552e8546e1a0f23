First build of the top clock plan
=================================

The clock script was run once on the placed stand-in top, ahead of the clock-tree stage, to see that the plan can be built.
The port drives a buffer in the west strip, then a buffer at the centre of channel 3/4, and from there a spine of BUFx12f north and south with one buffer in each channel that a pipe faces.
Each channel's tap waits for as many padding stages as it lies closer to the centre than the farthest tap, and then splits into the pipe's clock pin and the channel's registers.

The first build hung only the tap nets on the tree builder.
The clock gates' outputs were left out, so each gate drove up to 98 flops unbuffered, the register slew reached 797 ps and the channel leaves arrived 110 to 230 ps after their target.
With the gated nets listed as well, the leaf trees came out with 0.5 to 13 ps of skew and at most 33 ps of slew at a register.

.. list-table:: Clock arrivals at SS (ps), second build
   :header-rows: 1

   * - point
     - arrival
   * - pipe clock pins, after padding
     - 335.6 to 349.2
   * - channel registers (mean per channel), target 415.9
     - 414.0 to 428.2

The target for the registers is the latest pipe pin plus 80 ps, the partition's insertion as estimated in the specification.

Open
----

* The timer still saw the top's registers 548 ps apart, since the trees behind the clock gates are not balanced against the free branches.
  Hold repair then found 4,688 failing endpoints and inserted 10,868 buffers, and left -190.8 ps of hold at gated miss-queue entries and -68 ps at the ring inputs, with setup at -25.7 ps.
* The padding step of one BUFx2 leaves the pipe pins 14 ps apart, over the 4 ps that the script aims at.
* The partition's real insertion and the scan-shift hold between channels are not known until the partition has a tree.
