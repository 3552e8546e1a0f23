Top clock tree and global route on the partition's views
========================================================

The top was built on the routed partition's abstract and views, from the placement of the run record on the congestion of the north-south buses (1% of the die over 115%, WNS +63.3 ps), through the clock tree with hold repair and then global routing with repair.
Neither stage closed, and the global route diverged, so we stopped there.

Clock tree
----------

The trunk follows the plan: root in the west strip, the centre of channel 3/4, a spine north and south with a buffer in each channel that a pipe faces, and padding so that every pipe sees the same number of stages.
The partition's insertion is now read from its SS view, as the mean of its earliest and latest clock pin, and the channel registers are padded to the pipe's pin plus that insertion.

.. code-block:: text

   CLOCK partition insertion 213.0 ps, 178.4 to 247.6 ps in its view
   CLOCK u_pipe0/clk 311.8 ps, 0 padding buffers   ... u_pipe5/clk 316.4 ps, 3 padding buffers
   CLOCK leaves 5      537.7 ps for 524.8, 8 padding buffers
   CLOCK leaves 1      521.6 ps for 524.8, 5 padding buffers

The eight pipe clock pins lie within 5 ps of each other, and the mean arrival of each channel's registers within 13 ps of its target.
The partition's own run puts the mean of its registers at 212 ps at SS, so the view's mean of 213 ps is close.

The registers behind the 50 clock gates are not balanced against the rest.
By the timer (SS, late derates) the free registers arrive at 700 to 750 ps, the slice miss queues at 831 to 872 ps and the north-strip miss queues at 866 to 971 ps.
The gated trees of the north-strip queues have five buffer levels, because each queue entry's 98 flops are spread over most of the strip's width, and one queue is split between its two ends.
Hold repair then found 4,889 failing endpoints, inserted 12,411 buffers and still left -228.1 ps, from the register master's bus registers into the scan inputs of the gated queue entries:

.. code-block:: text

   611.9  u_reg_master.bus_tag$_DFFE_PP_/CLK
   664.9  u_miss_merge.g_queue[5].u_queue.entry[137]$_DFF_P_/SI   (captured at 970.5)
   -228.1 slack (VIOLATED)

Giving the tree builder the gated nets before the leaf nets, and letting it copy clock gates, changed nothing.

Global route
------------

.. list-table:: Top at SS, global route
   :header-rows: 1

   * - point
     - WNS (ps)
     - hold (ps)
     - tracks over 115%
     - cells
   * - first route of the clock-tree database, after design repair
     - -3,123
     - -228.1
     - 12,768 on 1% of the die
     - 58,314
   * - after repair and a second route
     - -1,768.8
     - -159.0 (SS), -55.5 (FF)
     - 776,931 on 31% of the die
     - 136,131

On the routes' wires, repair_design found 16,737 long wires and inserted 46,803 buffers in 36,650 nets.
The worst paths run from the register stages of links 2 and 3 through 43 to 48 buffers to their north-strip queues (-1,768.8 ps), which shows the links still led around the partitions rather than straight over them.
The buffers filled the channels and the north strip, and the second route overflowed on 31% of the die.

.. figure:: top_grt_north.png

   North strip, pipe 7 and channel 6/7 after the global route's repair, supply and signal wires hidden.
   The port strips beside pipe 7 hold their port buffers alone, and the north strip and channel 6/7 are full of repair buffers.

Open
----

* The gated branches must come within the leaf skew before hold repair can close.
  The gated groups (each queue entry) must be placed compact, or the clock gates copied by cluster, and the north-strip queues then need a place that does not crowd slice 7.
* The north-south buses need fixed repeaters in the channels on straight spines, which cleared channel 3/4 in placement (see the run record on the congestion), so that neither placement nor repair leads them around the partitions.
* Detailed routing, extraction and sign-off timing were not run.
