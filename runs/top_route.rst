First routed top
================

The top was taken from placement to a filled layout and GDS on the routed partition's views (194.4 x 108.0 um core), with the RTL at freeze.
Four faults came up on the way, each mended in the flow.

Repeaters round the partitions
------------------------------

Timing-driven placement buffers long wires while the regions of the slices hold, and the placer keeps the cells of no region out of every channel, so its repeaters and the top's free inverters sat at the west ends of the channels.
A link from slice 2 ran from its register at x = 104 um west to x = 9 um, north along the port strip, and back east to its stage:

.. code-block:: text

   g_slice[2].u_slice.link_data[9]  @ 104.3,260.3
   _38014_      INVx3 @ 102.8,262.7
   rebuffer5059 INVx1 @   9.4,266.8
   rebuffer5058 INVx3 @   8.7,267.8
   rebuffer5060 INVx4 @   8.8,383.9
   rebuffer5061 INVx3 @   8.9,507.9   -> g_slice[2].u_link_forward.g_stages.stage[9] @ 104.5,512.7

Placement now moves every buffer and inverter of no region to the mean of the pins on its nets, twenty rounds, once the regions are dropped, and the lanes also hold the slices' new link registers.
The overflow of global routing fell from 10,688 to 394 tracks, most of it gone from the west end of channel 3/4.

Square port pins
----------------

The first detailed route left 7,316 violations, 7,314 of them M4 rectangle and width-table faults at the datagram ports, whose pins were squares twice the wire width.
They now take the flow library's pin shape, a wire of the layer's width along its track, and the router leaves none.

Ring clock
----------

The ring clock's 166 registers had no tree, since the tree builder was given only the core clock's leaf nets, and their clock pins saw 419 ps of slew.
The ring clock's port net is now built with the leaves.

Padding chains
--------------

With the routes extracted, flat timing failed (setup -35.4 ps and hold -11.2 ps at SS, port-register offset 54.1 ps against its limit of 47.05 ps).
The pipe clock pins were 2 to 62 ps later than the clock script's estimate, in step with the padding buffers on their branch:

.. list-table:: Pipe clock pins at SS (ps), pins from the mean register arrival less the partition's 212 ps
   :header-rows: 1

   * - pipe
     - padding buffers
     - estimate at the tree
     - routed
   * - 0, 7
     - 0
     - 312
     - 314
   * - 1, 6
     - 2
     - 318
     - 345 to 347
   * - 2, 5
     - 5
     - 320
     - 357 to 362
   * - 3, 4
     - 8
     - 318
     - 372 to 376

The placement estimate leaves out the vias that join the buffers of a chain on the clock layers, about 7 ps a buffer.
The balance step now counts 7 ps for every padding buffer on a branch, for the pipe pins and the register leaves alike.

Repair on the routes
--------------------

A repair stage now runs between routing and fill: the router's repair on its own extraction, in rounds that are routed again and kept only if they gain.
On the route before the padding change it took setup from -27.7 to +3.5 ps and hold at SS from -8.6 to +19.6 ps, with no violation left; on the final route it had nothing to mend.

.. list-table:: Top at SS
   :header-rows: 1

   * - run
     - stage
     - WNS (ps)
     - hold SS / FF (ps)
     - router violations
     - flat timing
   * - square pins, estimate without via delay
     - route
     - -27.7
     - -8.6 / 5.8
     - 0
     - not run
   * - and the repair stage, ring clock tree
     - final
     - 4.6
     - 31.0 / 9.0
     - 0
     - FAIL: setup -35.4, hold -11.2 (SS), port offset 54.1
   * - padding counted at 7 ps a buffer
     - final
     - 22.0
     - 18.0 / 6.1
     - 0
     - PASS, 388 checks: flat setup 20.6, hold 15.1 (SS) and 2.0 (FF), port offset 33.3

In that run the eight pipes' mean register arrivals lie between 527.0 and 562.1 ps at SS, and the top's own registers spread over 87 ps.

Sign-off's first reading
------------------------

Sign-off's first run on that layout stopped in its netlist reader, because the clock script gave its buffers and their output nets one name (``clk_leaf_0``); the nets now take the suffix ``_out``.
The next run passed slack at every corner but failed the slew limit at 154 pins:

.. code-block:: text

   fail slew/func/SS: 154 pins over; worst u_miss_merge.g_queue[1].u_lower.g_entry[1].u_gate.u_icg_copy3/SE 0.4183 ns (at most 0.32)
   fail slew/func/TT: 2 pins over; worst rebuffer1894/A 0.3754 ns (at most 0.32)

The scan enable is a constant in the constraints, so the repair on the global routes had left its net, now with 352 clock gate copies on it, unbuffered; the repair now lifts that case, as the partition's does.
The other pins sat at the end of a 232 um wire from the command port to the hub that skipped a channel.
The repair on the global routes now keeps 20% of the slew limit and cuts wires at 150 um, and the repair on the routes aims at 256 ps.
With those, sign-off also read hold at FF 2.7 ps short on 45 feedthroughs from the ingress ports into the partitions, where the router's extraction had +5.3 ps, so the repair on the routes keeps 15 ps of hold.

.. list-table:: Top after the repair on the routes, sign-off's electrical and slack checks
   :header-rows: 1

   * - run
     - setup (ps)
     - hold (ps)
     - pins over the slew limit
   * - padding counted at 7 ps a buffer
     - passes
     - passes
     - 154 (SS)
   * - scan enable buffered, 20% slew margin, 150 um wires
     - passes
     - -2.7 at FF
     - 5 (SS)
   * - 15 ps hold margin
     - 14.9
     - 9.2
     - 2 (SS)
   * - repair on the routes aims at 256 ps
     - see run record 'Sign-off of the first full pass', section Top
     - the same
     - the same

Mirrored partitions in the GDS
------------------------------

Sign-off's layout comparison then failed on the four mirrored partitions:

.. code-block:: text

   fail gds/cells: 8 cells differ between the GDS and the database: u_pipe0 (qrx_pipe) is not at its place in the GDS, ...

The GDS merge's DEF reader placed each mirrored block by its origin, so pipes 0 to 3 lay 109.08 um south of their places, pipe 0 partly outside the die.
The merge now moves every instance of a hardened block until its box starts at its DEF location:

.. code-block:: text

   GDS qrx_pipe moved by 0,109.08 to its DEF place

The partition's own GDS has no block and is unchanged.

Clock gate runs
---------------

The whole sign-off run then failed the clock check behind the north-strip queues' gate copies (up to 194 ps of clock-pin slew at TT, port-register skew 55.1 ps).
Runs now also end at 20 um in x, and the gate that keeps the first run stands amid it: 318 copies instead of 298.
The rebuilt top (setup +11.2 ps, hold +15.0 ps at FF by the flow, 892 tracks of global-route overflow, no router violation) passes sign-off's clocks, slack, electrical and routing checks in a run of those groups (run record 'Sign-off of the first full pass', section Top).
The picture of the routed top that goes with this record first showed the layout of the whole sign-off run, before this change, and since commit 030207f it shows the routed top of commit c2c7f42.
