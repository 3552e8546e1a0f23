QRX integration notes
=====================

QRX is delivered as one hard block, ``qrx_top``, 215.5 x 1,003.3 um in ASAP7, containing eight hardened copies of the partition ``qrx_pipe``.
It ships in two revisions: the base, for the current chip floorplan, and the ECO, for the next one, in which the command bus moves to the south edge and the chip's port budgets are tighter.
Both revisions are cycle-exact to each other (run record 'Top ECO on the base's room', section Change count and the egress readies).
The ports and registers are specified in the QRX interface, and the structure, budgets and floorplans in the QRX specification.

Deliverables
------------

``make handoff`` builds both revisions from the checkout, each into a folder of its own (``build/handoff/base`` and ``build/handoff/eco``).
Every folder holds the same 20 files for the two levels and a ``manifest.txt`` with each file's name, size in bytes and SHA-256.
Each file is copied or written by a make rule from the level's final database, so a missing input stops the target instead of leaving a file out.

.. list-table::
   :header-rows: 1

   * - file (``LEVEL`` is ``qrx_top`` or ``qrx_pipe``)
     - use
     - made from
   * - ``LEVEL.gds``
     - the layout for the chip's GDS merge; the top holds the partition in each of its eight instances
     - the flow's filled layout with the kit's cell layouts
   * - ``LEVEL.lef``
     - abstract for the chip's floorplan and routing
     - ``write_abstract_lef`` on the final database
   * - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - timing of the block at the chip, one corner a file
     - ``write_timing_model``, one corner a session
   * - ``LEVEL.v``
     - routed and filled netlist with scan; the top keeps the partitions as ``qrx_pipe`` instances
     - the final stage
   * - ``LEVEL.spef``
     - parasitics of the level's own routes for flat timing and the chip's checks
     - the open extractor with the kit's rules
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - constraints of each mode, as plain SDC
     - the level's constraints read on the final database
   * - ``LEVEL_pins.csv``
     - pin order for the chip's floorplan
     - the final DEF
   * - ``manifest.txt``
     - file list with sizes and SHA-256
     - the make rule

The partition's files are what the top was built and timed with, so the chip only needs them for a flat analysis or a merge of its own.

Timing views
~~~~~~~~~~~~

Each corner's view is written in a session that loads that corner alone.
With several corners loaded, every view took the slow clock to output, and the fast view then hid hold at the chip.
The top's views are timed on the final stage's extracted routes and the revision's own constraints and partition views.
The constraints are read without ``set_driving_cell``, because the model would otherwise count the clock port's driving cell into every arc.
The model leaves out path exceptions given with ``-through`` or ``-to``, which are the bounds between ``clk`` and ``ring_clk``, so the views are tighter than the constraints on those crossings.

Each view carries the block's clock tree as a clock tree path from ``clk`` and ``ring_clk``, and its clock to output arcs include the insertion delay.
Inputs of the top carry a negative setup and a large hold time against the clock pin for the same reason, as the figures below show.

.. list-table:: Base top, input ``ingress0_tvalid`` and output ``egress0_tvalid``, zero slew and load (ps)
   :header-rows: 1

   * - corner
     - clock to output, late arc
     - clock tree path, late
     - setup
     - hold
   * - SS
     - 832.1
     - 627.7
     - -130.8
     - 335.5
   * - TT
     - 601.6
     - 467.3
     - -135.4
     - 277.3
   * - FF
     - 468.8
     - 374.6
     - -130.3
     - 239.3

The kit's SRAM models have a typical view only, and every corner reads the same macro view, so timing through the SRAMs is an estimate at SS and FF in every view of both levels.

Parasitics
~~~~~~~~~~

Each level has one SPEF, which serves every corner because the kit's extraction rules hold a single process model.
The top's file is the extraction that its final stage writes, and the partition's is its final DEF extracted by the same open extractor with the same rules and via resistances, which sign-off also runs.
The partition's own SPEF for flat timing (``make spef-pipe``) comes from the router's extraction, which reads 4 to 22% more capacitance on M2 to M5, and it is not delivered.

Constraints
~~~~~~~~~~~

Both modes of a level share one constraints file, which takes its mode from ``SIGNOFF_MODE`` and counts the port budgets from the layout's mean clock arrival.
The hand-off writes each mode as plain SDC from a session on the final database with its extracted routes and that mode set, so the chip's tools need neither the variable nor the arrival procedure.
The written files hold:

* the mode's clock periods (``clk`` 941 ps in ``func`` and 10 ns in ``shift``) with propagated clocks;
* ``scan_en`` held by ``set_case_analysis``, at 0 in ``func`` and 1 in ``shift`` (the block has no ``test_mode`` port, and make fails a file that holds ``scan_en`` otherwise);
* every port delay against a reference pin, the register clock pin nearest the mean clock arrival, so the budget counts from the clock as it reaches the registers;
* the driving cell, loads, derates and exceptions of the level's constraints, with the driving cell named without its library so that every corner finds it.

The ECO's files come from its own constraints, which read the base's and replace the datagram and command budgets.

Pin order
~~~~~~~~~

``LEVEL_pins.csv`` has one row a signal pin: ``pin``, ``direction``, ``edge``, ``order``, ``layer``, ``x_um`` and ``y_um`` (the pin's centre).
The order counts from 1 along each edge, west to east on the south and north edges and south to north on the west and east edges.
The supply pins are left out, because they are the level's power grid (M8 and M9 at the top, M6 straps in the partition).
``make handoff`` also compares the two revisions' files (``build/handoff/pin_changes.txt``).

.. list-table:: ECO against base
   :header-rows: 1

   * - level
     - pins
     - moved edge
     - otherwise
   * - ``qrx_top``
     - 4,180
     - 130, north to south: ``cmd_data[127:0]``, ``cmd_valid``, ``cmd_ready``
     - every other pin in place, on the same layer
   * - ``qrx_pipe``
     - 768
     - none
     - every pin in place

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
Both clocks run at all times; stopping either is not supported.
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

The block is 215.5 x 1,003.3 um with the partitions stacked, pipe 0 at the south.
It was planned at 200 x 920 um and grew with the partition, whose outline at RTL freeze it follows (QRX specification, section Block, and run record 'Outline at RTL freeze').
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

Pipe ``n`` starts about ``24 + 120.9 n`` um from the south edge, above the 24 um south strip, and is 109.1 um high, with 11.8 um channels between the pipes.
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
     - length (flops)
   * - ``10 n`` to ``10 n + 9`` (``n`` = 0 to 7)
     - chains 0 to 9 of ``u_pipe{n}``, passed through
     - 924 or 925
   * - 80 to 94
     - the top's own core chains
     - at most 962
   * - 95
     - the ring chain
     - 166

The lengths are those traced on the routed netlists (run record 'Scan shift and four-state reset on the layout netlists', sections Results and Second pass).
The moved command flops stay on their chains in the ECO, and the netlist checks trace the same 96 chains of 166 to 962 flops on the ECO's final netlists and shift through every one of them (``make netlist-checks-eco``, a step of ``make signoff``; run record 'Sign-off of the first full pass', section Both revisions with the ECO's own checks).

Power
-----

The supply is 0.63 V at SS, and the static drop inside the block stays within 2% per rail.
The block expects one bump per rail every 50 um each way, each on a 15 um pad over three M9 straps 1.98 um wide at 5.6 um pitch.
VDD bumps start 12.5 um from the west edge and 10 um from the south edge, and VSS bumps lie half a pitch east and north of them, so the pattern is symmetric about the middle of channel 3/4.
M8 straps (1.76 um wide, 5.6 um pitch) run west to east over the whole block (run record 'Sign-off of the first full pass', sections Top: static drop and Top).
Each pipe's east macro column draws about 9 mW on 34 x 84 um, and the bump plan put one column of each rail over those columns in the planned 200 um block.
No run record shows where the columns of the 215.5 um block lie against them.
The SRAMs draw 15 mW per pipe, 120 mW in all.
On the testbench's workload at SS in mode ``func`` the base block draws 269.0 mW and each partition 31.1 mW, by sign-off's power check (run record 'Sign-off of the first full pass', sections Base of the closure pass and Partition).
The early IR analysis of the top assumed about 400 mW in all, with 45 mW per pipe (estimate).

Status
------

Both levels of both revisions are routed and give SIGNOFF PASS in whole sign-off runs with ``--record``, all four in one ``make signoff`` from a clean checkout, and SIGNOFF PASS with ``--release`` on the same layouts (run record 'Sign-off of the first full pass', sections Both revisions with the ECO's own checks and Release 1.0).
The project's own checks pass on both revisions there, flat timing included.
``make handoff`` builds the folders of both revisions.
Every length, power and area above that no run has given is an estimate.
