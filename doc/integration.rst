QRX integration notes
=====================

QRX is delivered as one hard block, ``qrx_top``, 222.5 x 1,023.8 um in ASAP7, containing eight hardened copies of the partition ``qrx_pipe``.
It ships in two revisions: the base, for the current chip floorplan, and the ECO, for the next one, in which the command bus moves to the south edge and the chip's port budgets are tighter.
Both revisions are cycle-exact to each other.
The ports and registers are specified in the QRX interface, and the structure, budgets and floorplans in the QRX specification.

Deliverables
------------

Each view is to be built from the checkout by a hand-off target of the build, for both revisions.
That target is not yet written.
The partition's flow reaches a routed and filled layout, and ``make pipe`` builds its GDS, LEF abstract and SS, TT and FF timing views, while the top's flow reaches placement.

.. list-table::
   :header-rows: 1

   * - view
     - ``qrx_pipe``
     - ``qrx_top``
   * - GDS
     - yes, merged into the top
     - merged, partitions included
   * - LEF abstract
     - yes, used by the top
     - yes, for the chip
   * - Liberty timing view
     - SS, FF and TT, used by the top
     - SS, FF and TT, for the chip
   * - pin order
     - yes
     - yes
   * - netlist (Verilog)
     - routed, with scan
     - routed, with scan, partitions as instances
   * - SPEF
     - SS and FF
     - SS and FF
   * - SDC
     - modes ``func`` and ``shift``
     - modes ``func`` and ``shift``

The timing views rest on the kit's SRAM models, which have a typical view only, so timing through the SRAMs at SS and FF is an estimate in every view.

Clocks and resets
-----------------

The chip must provide:

.. list-table::
   :header-rows: 1

   * - port
     - mode ``func``
     - mode ``shift``
     - note
   * - ``clk``
     - 941 ps
     - 10 ns
     - enters at the middle of the west edge
   * - ``ring_clk``
     - 10 ns
     - 10 ns
     - asynchronous to ``clk``, north edge
   * - ``rst_n``
     - at least 32 ``clk`` cycles low
     -
     - may assert and release asynchronously
   * - ``ring_rst_n``
     - at least 8 ``ring_clk`` cycles low
     -
     - may assert and release asynchronously

Every flop has a synchronous reset behind a synchronizer, so both clocks must run while their resets are held.
The resets can assert and release in any order (QRX interface, section Clocks and resets).
Until the third edge of its clock after a reset falls, a port shows what the logic behind it was doing, and after power-up that is undefined.
The chip's logic on the other side must therefore ignore the ports during its own power-up reset.
The reset pins reach only the first flop of their synchronizer, held to one core period without a hold check.
Every path between the two clocks has the same bound, because the ring request and response words are held stable while the synchronized request and acknowledge cross.
These are the block's only timing exceptions, and no reset path reaches a port.

Port budgets
------------

The chip's budgets for the logic outside the block are given in the QRX specification, section Port budgets, for both revisions.
Each ready takes the budget of its bus.
Every port has a buffer at the top.

Floorplan and pins
------------------

The block is 222.5 x 1,023.8 um with the partitions stacked, pipe 0 at the south.
It was planned at 200 x 920 um, and grew with the partition after the partition's first synthesis (QRX specification, section Partition).
It routes signals up to M7, and M8 and M9 carry its power grid, so the chip routes no signal over it.

.. list-table:: Pin edges
   :header-rows: 1

   * - ports
     - base
     - ECO
   * - ``ingress{n}_*``
     - west, beside pipe ``n``
     - west, beside pipe ``n``
   * - ``egress{n}_*``, ``egress{n}_desc_*``
     - east, beside pipe ``n``
     - east, beside pipe ``n``
   * - ``cmd_data``, ``cmd_valid``, ``cmd_ready``
     - north
     - south
   * - ``miss_*``
     - north
     - north
   * - ``ring_*``, ``ring_clk``, ``ring_rst_n``
     - north
     - north
   * - ``clk``, ``rst_n``
     - west, middle
     - west, middle
   * - ``scan_in``, ``scan_out`` of pipe ``n``
     - west, at the channel that pipe ``n``'s pin edge faces
     - the same
   * - ``scan_en``, top core chains (bits 80 to 94)
     - west, middle
     - west, middle
   * - ring chain (bit 95)
     - north
     - north

Pipe ``n`` starts about ``18 + 124.9 n`` um from the south edge and is 113.1 um high, with 11.8 um channels between the pipes.
Each datagram port stands level with the partition pin that it feeds, on the west and east edges on M4.
North and south edge pins are on M5.
On the north edge the commands take the west half, the misses the next fifth and the ring the east part, with ``ring_clk`` at 84% of the width.
In the ECO the command pins are planned at the middle of the south edge, beside the area kept free for their registers.
The pin order of each revision is delivered with it.

Scan
----

The block has ``K`` = 96 chains.
``scan_en`` is held low in mode ``func``.
In mode ``shift`` both clocks run at 10 ns, and the ring chain shifts on ``ring_clk``, every other chain on ``clk``.

.. list-table::
   :header-rows: 1

   * - ``scan_in`` and ``scan_out`` bits
     - chain
     - length (estimate)
   * - ``10 n`` to ``10 n + 9`` (``n`` = 0 to 7)
     - chains 0 to 9 of ``u_pipe{n}``, passed through
     - about 953 flops
   * - 80 to 94
     - the top's own core chains
     - about 980 flops
   * - 95
     - the ring chain
     - about 170 flops

The ECO adds the moved command flops to an existing top core chain and takes them from another, so chain lengths differ between the revisions.
Each revision's chain lengths are delivered with its netlist.

Power
-----

The supply is 0.63 V at SS, and the static drop inside the block stays within 2% per rail.
The block expects one bump per rail every 50 um each way, each on a 15 um pad over an 8 um M9 strap.
VDD bumps start 12.5 um from the west edge and 10 um from the south edge, and VSS bumps lie half a pitch east and north of them, so the pattern is symmetric about the middle channel.
M8 straps (1.6 um wide, 10 um pitch) run west to east over the whole block.
Each pipe's east macro column draws about 9 mW on 34 x 84 um, and one bump column of each rail is to lie over those columns, which the larger block still needs.
The SRAMs draw 15 mW per pipe, 120 mW in all.
The block's total power is not yet known and will come from the testbench's workload run.
The early IR analysis of the top assumed about 400 mW in all, with 45 mW per pipe (estimate).

Status
------

No view is built yet.
The partition has been synthesized and placed, and the top has been placed with a stand-in partition view, and both grids have had an early IR analysis.
No level has been routed, the top has not been placed with the real partition, and sign-off has not been run.
The ECO revision is planned and not yet built.
Every length, power and area above that no run has given is an estimate.
