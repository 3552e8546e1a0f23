Top placement on the partition's own abstract
=============================================

Once the partition had a placed database, we wrote an abstract (LEF with every layer in use blocked) and SS, FF and TT timing views from a copy of it, each view in a session of its own, and placed the top on them.
The partition's west and east pins lie on M4 and M6, which a mirrored pipe cannot have on the top's tracks (see the run record of the stand-in), so the copy of the abstract had its side M6 pins moved to the nearest free M4 track.
The views are of an unrouted partition with ideal clocks, so every figure here is an estimate.

Results
-------

The partition is 202.5 x 113.13 um, against the planned 180 x 100 um, because its synthesis gave 9,533 flops and 5,573 um2 against 6,000 flops and 3,730 um2 in the plan.
The top's floorplan follows the abstract, with the same 11.8 um channels and strips, so the block grows to 222.5 x 1023.8 um (still 1:4.6), and the target check fails:

.. code-block:: text

   TARGET block_size               FAIL  222.5 x 1023.8 um (within 5% of 200.0 x 920.0 um)

.. list-table:: Placed top at SS
   :header-rows: 1

   * - partition view
     - die (um)
     - WNS (ps)
     - TNS (ps)
     - cells
     - global-route overflow
   * - stand-in, M1 to M6 blocked
     - 200.0 x 920.2
     - 48.5
     - 0
     - 39,244
     - 42,960 tracks on 30,643 edges (4% of the die)
   * - partition's own abstract
     - 222.5 x 1023.8
     - 28.6
     - 0
     - 42,821
     - 106,741 tracks on 77,457 edges (5% of the die)

On the partition's abstract, M7 is 14% used while M3 and M5 are 42% and 38% used.
The overflow lies in the north strip (horizontal) and in the east strip beside pipes 5 to 7 (vertical).
Traced through their repeaters, the nets in the east strip are the miss links (99 bits from each slice to its queue in the north strip) and the register responses to the hub.
They leave the slices at the partitions' miss pins, which all pipes have over the same part of the width, and run north in and beside that band instead of spreading over the M7 of the partitions.

Early IR drop on this floorplan, at the same estimated power, is 6.29 mV (1.00%) on VDD and 9.51 mV (1.51%) on VSS.
The wider die holds 105 VDD and 80 VSS bumps, and the bump columns, placed for the planned partition, no longer both lie over the east macro columns.

Sign-off's early checks on this placed DEF, with a copy of the top's configuration that adds both modes, the partition as a macro with its three views, and port budgets for the scan ports and for mode ``shift``, ended in SIGNOFF PARTIAL with placement, exceptions, constrained and sdc passed (21 of 21 sdc items, 69,252 timed endpoints).

Tried and taken back
--------------------

.. list-table::
   :header-rows: 1

   * - change
     - partition view
     - overflow before
     - overflow after
   * - port strips held to the port buffers alone, so that repeaters go to the channels
     - stand-in
     - 4% of the die
     - 43% of the die
   * - north and south strips of 24 um instead of 18 um
     - stand-in
     - 42,960 tracks
     - 43,946 tracks (north strip 3,415 to 2,092 edges, east strip worse)
   * - each pipe's miss queue, link stage and north-strip queue in a lane of its own across the width
     - own abstract
     - 5% of the die
     - 10% of the die

The strip regions pushed the port gates into the channels, away from their pins.
The lanes crowded each pipe's miss queue into an eighth of its channel and put lane 7 on top of the north strip's own cells.

Open
----

* The partition outline and the block size are a decision for the specification: either the partition comes back to about 180 x 100 um, or the block is planned at about 222 x 1024 um with the bump columns moved over the new macro columns.
* The partition's side pins must move to one horizontal layer.
* Routing the north-south buses over the partitions' M7 is the first job of the routing stage.
