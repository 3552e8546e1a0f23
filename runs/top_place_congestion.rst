Congestion of the north-south buses
===================================

The top placed on the partition's abstract overflowed global routing in the east strip beside pipes 5 to 7 and across the north strip.
We traced the nets in every overflowing gcell back through their repeaters to the registers at both ends.
In the east strip beside pipes 5 to 7 most of them were the seven miss links (2,448 nets in the strip, of which 1,900 were links), then the hub's broadcast and the register responses:

.. code-block:: text

   318  g_slice[2].u_link_forward -> u_miss_merge
   312  g_slice[0].u_link_forward -> u_miss_merge
   312  g_slice[4].u_slice -> u_miss_merge
   302  g_slice[1].u_link_forward -> u_miss_merge
   264  g_slice[5].u_slice -> u_miss_merge
   118  u_hub -> (slices)

Causes
------

* Repair puts a repeater on a row only.
  A long bus over the partitions has no row under it except in the channels and the port strips, and the legalizer took the nearest, often the strip beside the partition.
  The placed top had about 8,000 repeaters in the port strips beside the partitions (673 beside pipe 7 on the east side alone), and the buses ran north through the strips on M3 and M5 instead of on the partitions' M7, which was 14% used.
  The buses then turned into the north strip from its ends, which overloaded it across its width.
* Every pipe has its miss pins over the same part of its width (0.64 to 0.85 of it), so the slices' miss queues, the register stages of links 0 to 3 and the north-strip queues all lay between x = 175 and 210 um on the routed partition's views.
  Seven links of 100 wires each then needed the M7 of a 35 um band beside the east strip.

Fixes
-----

* The port strips beside the partitions are fenced, holding the port buffers and the gates on port nets alone (3,738 cells), so that the other cells and the repair buffers go to the channels.
* Each miss link of pipes 0 to 6 has a lane of its own, 12 um wide, side by side from a third of the partition width to the miss pins.
  The head entry of the slice's miss queue (98 flops and its clock gate) stands in the lane in the slice's channel, and the register stage of links 0 to 3 in the lane in channel 3/4.
  Each link turns into its lane at its start and runs straight north.
* The end strips are 24 um instead of 18 um, both of them, so that the block stays symmetric about channel 3/4.
* Global routing derates M7 by 10% instead of 25%, because over the partitions it carries straight wires with no pin below them.

.. list-table:: Global routing of the placed top at SS
   :header-rows: 1

   * - floorplan
     - partition views
     - WNS (ps)
     - tracks over 115%
     - gcell edges short
     - share of the die
   * - 18 um strips, as before
     - placed partition
     - 29.6
     - 68,372
     - 31,308
     - 5%
   * - port strips fenced
     - placed partition
     - 52.0
     - 26,071
     - 5,128
     - 4%
   * - fenced, 24 um strips, M7 at 10%
     - routed partition
     - 54.8
     - 54,977
     - 8,334
     - 6%
   * - and the miss link lanes
     - routed partition
     - 63.3
     - 10,554
     - 2,900
     - 1%

The third row is worse than the second although both views have the same pins: on the routed partition's views placement put the slices' miss queues about 40 um further east (median x = 192 against 155 um), right beside the east strip.
With the lanes the east strip carries 2,900 overflowing tracks (from 27,600) and the north strip 1,200 (from 19,300).
The last row is the netlist of the register master that keeps its response words; the same floorplan on the netlist before it gave 9,293 tracks on 2% of the die and 18.3 ps.

Tried and taken back
--------------------

.. list-table::
   :header-rows: 1

   * - change
     - tracks over 115%
     - why it was worse
   * - lanes for the north-strip queues too, over the strip's full height or its northern half
     - 83,000 to 109,000
     - slice 7 was pushed off its pipe's pins
   * - port strips fenced over the full height
     - 24,300
     - repair then led the buses along the partitions' west edges
   * - 18 um strips with the lanes
     - 24,100
     - channel 3/4 (23,000) and the north strip (10,500)
   * - a repeater in every channel on a spine above each driver, with placement's own buffering off
     - 13,400
     - links straight and channel 3/4 clear, but they turned in channel 6/7 to reach the queues (15,500), and WNS fell to -5.7 ps

The last try showed the cause of what remains.
Placement and repair buffer a net that crosses a partition along the channels to the die edge and back, so a link from slice 1 to its register stage ran this way:

.. code-block:: text

   head bit 5 at (97.9,145.7)
      -> rebuffer9820 (9.0,147.0) -> rebuffer9821 (1.6,147.0) -> rebuffer9822 (1.2,271.5)
      -> rebuffer9823 (1.5,387.6) -> rebuffer14792 (3.3,508.3) -> rebuffer16727 (8.5,511.2)
      -> g_slice[1].u_link_forward stage[5] at (87.6,516.9)

These detours meet at the west end of channel 3/4 beside the hub, which holds most of the remaining overflow (10,600 tracks at x = 10 to 40 um).

Open
----

* Repeaters on spines fixed before repair clear channel 3/4; they need the north-strip queues above the lanes, which crowd slice 7, or lanes that end under the queues.
* The miss links are 98 data bits, a valid and a credit wide, 700 of the about 1,130 wires that cross pipe 7.
  A pipe sends at most one record in two cycles and the miss port takes one record in two beats, so a link of half the width carrying each record in two beats would keep the rate and take about 350 wires off the partitions.
  That is an RTL change and is for the integrator to decide.
* Each slice returns its own 34-bit register response to the hub, 272 wires into channel 3/4, and slice 7's reaches the hub over about 500 um in one cycle (-132 ps in one placement).
  A response chain through the slices, with a register stage in channel 3/4 as the miss links have, would take both away, also an RTL change.
* Detailed routing has not been run, so the M7 derating rests on global routing alone.
