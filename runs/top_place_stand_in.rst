Top placement on a stand-in partition
=====================================

The top was floorplanned and placed at 941 ps before the partition had an abstract.
The partition stood in as a 180 x 100.17 um LEF with every pin of the QRX interface (section Partition ports) on the edge the specification gives, supply pins on M6 straps, and a one-corner Liberty view with 60 ps setup and 180 ps clock to output at every pin.
The top netlist came from the top RTL with ``qrx_pipe`` kept as a black box (25,546 cells, 14,866 registers, 1.4% SLVT).
All slacks below rest on that stand-in and are estimates.

Findings and fixes
------------------

* The scan swap makes new flop instances, so flops that had been put in a region before the swap lost it, and the placer spread the slices over the port strips.
  The swap now runs before the regions are made.
* Synthesis names only registers by module.
  The placer keeps every cell that belongs to no region out of the regions' boxes, so the slices' gates went to the port strips while their registers stayed in the channels.
  A gate whose neighbours lie in one region now joins it, and the regions are dropped after global placement, so that the repair buffers of a slice's nets can stand beside them.
* With the default bins a 12 um channel shared its bins with the partitions, and the slices crowded at the channel ends.
  256 bins a side give bins of 3.6 um in y.
* Each core reset leaf was held in channel 3/4 with its synchronizer and drove its slice 450 um away.
  A leaf now sits in the region of most registers within three gates of it.
* Placement estimates took the kit's short-wire average (32 ohm/um) for the top's 450 um north-south nets, which can only run on M7 (12.5 ohm/um) over the partitions.
  Estimates now take M4 across the block and M7 along it.

.. list-table:: Placed WNS at SS (ps), by change
   :header-rows: 1

   * - netlist
     - change
     - WNS
     - TNS
   * - first top RTL (43,391 cells)
     - first placement
     - -305.7
     - -24,506
   * - same
     - regions made after the scan swap
     - -33.1
     - -35.8
   * - same
     - 256 bins, gates join their registers' region
     - -117.2
     - -5,421
   * - current top RTL (25,546 cells)
     - reset leaves follow their loads
     - -51.2
     - -179
   * - same
     - M4 and M7 wire estimates
     - 64.1
     - 0
   * - same
     - regions dropped before repair, final grid
     - 60.0
     - 0
   * - same
     - die from the abstract, M1 to M6 blocked over the partitions
     - 48.5
     - 0

The worst paths before the wire estimate changed were register-bus and response paths across half the block in one cycle, and the miss arbiter in the north strip:

.. code-block:: text

   u_hub.req_wdata[11]  -> g_slice[0].u_slice.pipe_reg_wdata[11]   -149.5
   g_slice[7].u_slice.resp_rdata[7] -> u_hub.resp_rdata[7]          -102.7
   u_miss_merge.pointer[2] -> u_miss_merge.miss_data[31]            -117.2

After the change they meet with 108, 125 and 96 ps, which holds only if the router takes these nets to M7.

The final run places 39,244 cells (7,525 um2 of cells, 83.0% of the core with the partitions).
Global routing of the placed top first overflowed on 16 gcell edges only, but the stand-in left M6 open over the partition, where the top may route only on M7.
With M1 to M6 blocked over every partition, 4% of the die asks for more tracks than detailed routing can fill (42,960 tracks over on 30,643 gcell edges), in the north strip and in the east strip beside pipes 5 to 7 (see the run record of the partition's own abstract).
The north strip (slice 7, command port, miss merge, register master, ring station) holds 1,617 um2 on 3,240 um2 and sets the placement density of 0.70.
Global placement ended at an overflow of 0.18, above its 0.1 target, and legalization moved no cell out of its channel.

.. figure:: top_place_north.png

   North strip, pipe 7 and channel 6/7 after placement, supply nets hidden.

Target check
------------

The target check passed on the floorplan and on the placed top (channels of 11.81 to 11.86 um, pipes 0 to 3 MX and 4 to 7 R0, 4,148 ports on their plan's edge and range, sixteen chains of 980 and one of 166 flops).
It was run once on a copy of the floorplan with pipe 2 turned R0, pipe 5 moved 3 um north and ``ingress3_tvalid`` on the east edge, and failed as it should:

.. code-block:: text

   TARGET pipe2_orientation        FAIL  R0 (MX)
   TARGET channel4_5               FAIL  14.814 um (above the pipe below, at most 12.0 um)
   TARGET pin_sides                FAIL  4125 of 4148 in place (...; off: ..., ingress3_tvalid (east 365.00), ...)
   TARGETS 3 failed

Mirrored partitions and pin layers
----------------------------------

A first stand-in had its west and east pins on M4 and M6 on the partition's own tracks, as the partition's pin script places them.
A pipe mirrored about x cannot then have both layers on the top's tracks, because mirroring moves the M4 pins (0.012 um offset, 0.048 um pitch) and the M6 pins (0.016 um offset, 0.064 um pitch) by amounts that differ by 0.004 um at every position, and placing it stops:

.. code-block:: text

   [ERROR MPL-0005] Couldn't align pin u_pipe0/desc_tready from the RightWayOnGridOnly layer M6 with the track-grid.

The runs above therefore used a stand-in with its side pins on M4 alone.
The partition's west and east pins must be on one horizontal layer (M4 has about 2,000 tracks on a 100 um edge for 310 pins) before pipes 0 to 3 can be placed.

Not checked
-----------

No run used the real partition, whose RTL does not synthesize yet.
Hold, clock skew and routing were not judged at this stage.
Sign-off's early checks were run on the placed DEF with a copy of the top's sign-off configuration that adds both modes and the stand-in partition as a macro.
They passed placement, constrained and exceptions.
The sdc check failed until that copy also gave port budgets for the scan ports and for every port in mode ``shift``, and it still fails the partitions' 5% derate, because the stand-in's three corner views are the same tables.
