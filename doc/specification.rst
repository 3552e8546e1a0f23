QRX specification
=================

QRX receives the UDP payload of an 800G server NIC on eight identical receive pipes.
Each pipe splits the coalesced QUIC packets of a datagram, looks the destination connection ID (DCID) up in two cuckoo tables, batches the completions of each connection and streams the payload, unchanged, to host DMA.
The top broadcasts table commands to the pipes, merges their misses onto one bus for firmware, keeps the counters and answers the register ring.
The block is built in ASAP7 with a core clock of 1.0625 GHz (941 ps).

What is seen at the ports and registers is given in the QRX interface, which binds.
This document gives the structure behind it, the floorplans and the clocking, and the reasons for the main sizes.
Figures marked as estimates come from no run yet.

.. list-table:: Levels
   :header-rows: 1

   * - level
     - module
     - instances
     - size (estimate)
     - macros
   * - partition
     - ``qrx_pipe``
     - ``u_pipe0`` to ``u_pipe7``
     - 25,000 cells
     - 5 per pipe
   * - top
     - ``qrx_top``
     - one
     - 13,000 cells of its own
     - the 8 partitions
   * - block
     - ``qrx_top`` with its pipes
     - one
     - 213,000 cells
     - 40

Each pipe carries an eighth of the traffic.
It takes one 128-bit beat per cycle (136 Gb/s) and at most one datagram in two cycles, so eight pipes leave headroom over 800 Gb/s for datagram framing and short datagrams.

The one sizing parameter is ``BATCH_SLOTS``, the number of open batches per pipe (8, supported range 4 to 16).
We set it once after the first synthesis.
If the partition then misses its size estimate, we correct the estimate here and never pad or cut function.

The pipe
--------

Every pipe port is registered at its pin (QRX interface, section Partition ports).
The pipe has no synchronizer.
Its ``rst_n`` is the top's core reset, synchronized and distributed, and every flop has a synchronous reset because ASAP7 has no scan flop with an asynchronous reset.
SRAMs, clock gates and synchronizers sit behind wrappers.

.. list-table:: Pipe units
   :header-rows: 1

   * - unit
     - job
     - macros
   * - ingress
     - input register at the west pins, two-entry skid, one-beat rule
     -
   * - splitter
     - walks the packet headers of each datagram, extracts the first DCID, counts packets, flags malformed datagrams and differing DCIDs
     -
   * - hashes
     - two keyed Toeplitz hashes of the 64-bit DCID, 8 bits each
     -
   * - tables
     - two cuckoo tables of 256 two-slot buckets, key and result read in the same cycle, four-entry stash in flops
     - ``u_key0``, ``u_key1`` (fakeram_256x128), ``u_res0``, ``u_res1`` (fakeram_256x64)
   * - lookup
     - compares the DCID with four table CIDs, the stash and the entry in flight, then selects the result
     -
   * - insert engine
     - applies install, remove and key commands in cycles without a lookup
     -
   * - delay line
     - carries the payload beats beside the lookup, so that each beat leaves with its result
     -
   * - batcher
     - ``BATCH_SLOTS`` open batches keyed by connection handle, shared record free list, descriptor readout
     - ``u_rec`` (fakeregfile_128x64, 1R1W)
   * - egress
     - payload and descriptor output registers at the east pins, two-entry skids
     -

Parsing follows the QRX interface, section Parsing.
A beat holds at most one packet boundary, because a packet shorter than 17 bytes makes the datagram malformed (header protection samples 16 bytes after the packet number, RFC 9001 section 5.4.2).
The splitter computes the next packet's start from its remaining-byte count and a one-beat lookahead, so the count needs no extra datagram stage.
RFC 9000 section 12.2 forbids coalescing packets with different DCIDs, so the first packet's DCID serves the whole datagram, and a later one that differs is only flagged.

Lookup pipeline
~~~~~~~~~~~~~~~

The lookup runs once per datagram, on its first beat.
Edges are counted from the edge at which the beat is accepted into the ingress register (edge 0).

.. list-table:: Lookup pipeline (planned)
   :header-rows: 1

   * - edge
     - work registered at this edge
   * - 0
     - beat accepted into the ingress register
   * - 1
     - header fields of beat 0, DCID aligned into a 64-bit register
   * - 2
     - both hashes, bucket addresses registered in one copy beside each SRAM column
   * - 3
     - address captured by the four table SRAMs; stash and entry in flight compared with the DCID, their hit registered
   * - 4
     - SRAM read data registered beside the macros (218 ps clock to output, typical view only)
   * - 5
     - four table compares merged with the stash and in-flight hit, hit vector registered
   * - 6
     - result select, ``tuser`` fields registered
   * - 7, 8
     - batcher slot match against the open batches, slot decision registered
   * - 9, 10
     - delay-line stages in the east region, ``tuser`` joined to the first beat
   * - 11
     - egress skid stage
   * - 12
     - egress output register, beat visible at the east pins

The latency ``L`` is therefore 12 cycles for every beat, not just the first.
Later beats pass the same stages without a lookup, and the record and miss record of a datagram are built when its last beat passes the batcher, because its length, packet count, a later differing DCID and a late parse error are known only then.
A parse error found after the first beat has left is reported in the last beat's ``tuser`` and in the record.

The 16-cycle limit of the specification leaves four cycles spare.
We keep them for a proved need, such as a retiming stage across a macro column found at placement.
Any stage added to the datagram path moves ``L`` for every datagram alike, so the latency stays fixed, and the testbench measures both ``L`` and its spread (which must be 0).

The stash and the entry in flight are compared in the cycle in which the address goes to the SRAMs, and the SRAMs are never written in a lookup cycle.
A lookup therefore sees tables, stash and entry in flight as of one edge, and the insert engine keeps every installed entry in exactly one of those places at every edge.
This closes design review finding R1.

Pipe enable and clock gating
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pipe advances as a whole under one enable.
The enable drives the clock gates of every pipeline group and the SRAM chip enables, and it is registered, so the skids at ingress and egress absorb the beat that is in flight when it falls.

We take the enable from the free space in the payload and descriptor egress skids, not from the port readies.
A DMA engine may wait for ``tvalid`` before it raises ``tready``.
With an enable taken from the readies, such an engine and an empty egress would wait for each other forever.
With the skid rule, the pipe keeps advancing until the skids are full, so the first beat always reaches the pins.

While the pipe's reset is asserted, every functional clock gate is forced open.
A synchronous reset clears a flop only on an edge that reaches it, and with ``out_tready`` held low the enable would otherwise keep the stalled pipeline groups gated through the whole reset.
The SRAM chip and write enables are held low during reset, so no random write reaches a table.

Ingress rate
~~~~~~~~~~~~

After a datagram of one beat, ingress holds ``tready`` low for one cycle.
The lookup rate, the insert engine's free cycles and the batcher's record rate all rest on at most one datagram starting in two cycles.
Two one-beat datagrams in successive cycles would break that rule, while a datagram of two or more beats already spaces the next start by two cycles, so longer datagrams keep the full beat rate.
A one-beat datagram is always malformed (QRX interface, section Parsing), so the lost cycle costs no valid traffic.
Latency is counted from acceptance, so the idle cycle does not change ``L``.

Tables and the insert engine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The command semantics are those of the QRX interface, section Tables.
Each key SRAM word holds the two CIDs of a bucket, and each result SRAM word holds the two results (handle and queue).
The insert engine owns the tables in every cycle in which the pipe advances and no lookup is issued, which is at least every second advancing cycle.
Each displacement step takes one read and one write of a bucket.

The rules that keep the replicas and the lookups correct:

* The entry being moved is held in the in-flight register and compared by every lookup until its write completes.
* A displacement walk starts only while the stash has a free entry, so the last homeless entry always lands there and an installed connection is never lost.
* Victim choice depends only on the table contents and the command, so all eight replicas stay identical.
* A remove that frees a slot moves the first matching stash entry back into it.
* Hash keys change only through the load-keys command, which is refused unless the tables and stash are empty, so no entry is ever placed under two keys.

The commands and lookups of one pipe form a protocol on shared state, which we check with Murphi models before the RTL (see Verification).

Capacity
~~~~~~~~

The tables have 1,024 slots per pipe and a stash of four.
With random CIDs, two-choice tables of two-slot buckets fill to about 90% (about 920 entries) before the first install is rejected.
A server chooses its own CIDs, so firmware picks each new CID such that one of its two buckets has a free slot, and then all 1,024 slots fill, with the stash in reserve.
Both figures hold, and the testbench checks both (design review finding R5).

Batcher and free list
~~~~~~~~~~~~~~~~~~~~~

The batcher keeps ``BATCH_SLOTS`` open batches, each keyed by its connection handle.
Records come one at a time from a free list of 128 shared by all slots, with a next pointer per record in flops, and each record returns to the free list as it is read out.
The close rules and the descriptor format are in the QRX interface, section Descriptor egress.
A batch holds only complete datagrams, because a record is written at its datagram's last beat.

Readout takes one record per cycle and records arrive at most one in two cycles, so readout keeps ahead of the writes.
Beat 0 of a descriptor carries the header and one record and each later beat two, so the descriptor channel needs at most half its rate at any ``BATCH_SLOTS``.
The low-free-list close at 8 records covers the records that can be written between the close decision and the start of readout.
When ``desc_tready`` is held low the descriptor skid fills and the pipe enable stops the pipe, so the free list never empties.

Misses
~~~~~~

A miss has no record.
Its miss record (98 bits on ``miss_data``) leaves the pipe when the last beat passes the batcher, and the pipe never waits for it.
The slice's miss queue drops and counts a record that finds it full, and the datagram still leaves with ``hit`` clear.
The block's miss bus carries at most one record in two cycles, so a miss storm on several pipes is expected to drop records, and firmware learns their number from the counters.

The top
-------

The top holds the command hub, one slice per pipe, the miss merge, the ring station with its crossing, the register master and the reset control.

Command hub
~~~~~~~~~~~

The command input register captures ``cmd_data`` at the pins, and ``cmd_ready`` comes straight from a register.
These are the only command flops near the pins.
The command travels about 420 um to the hub in channel 3/4, which lies the same distance from the north and the south edges.
The hub holds four credits per pipe, one for each entry of the pipe's command queue, and issues a command to all eight slices at once when every pipe has a credit.
Each pipe returns a credit with a ``cmd_credit`` pulse when it takes a command out of its queue.
Every pipe therefore receives the commands in the same order and the same number of cycles after the port, and applies each in its own free cycles.
A pipe held by egress backpressure holds the others' commands back through its credits, but never reorders them.

Slices
~~~~~~

A slice sits in the channel that the pin edge of its pipe faces.
It holds the pipe's command register, miss queue, counters (QRX interface, section Registers) and its stage of the register bus.
The counters count the pipe's ``evt_`` pulses.

Miss merge
~~~~~~~~~~

Each slice sends the records of its miss queue to a queue of its own in the north strip over a credit link.
A round-robin arbiter puts each record on ``miss_data`` as two beats, and so serves every pipe with waiting records at least once in eight records.

Ring station and crossing
~~~~~~~~~~~~~~~~~~~~~~~~~

The ring station runs on ``ring_clk`` in the north strip.
It passes messages along with one cycle of delay, takes off the requests addressed to station 1 and answers them as the QRX interface, section Register ring, gives.
An access crosses to the core with a four-phase request and acknowledge on two-flop synchronizers.
The request word is held stable from before the request rises until the acknowledge falls, and the response word likewise, so the words cross without synchronizers and only the request and acknowledge are synchronized.
The core's ready state crosses to the ring domain through a two-flop synchronizer of its own.

Register master
~~~~~~~~~~~~~~~

The register master in the core domain decodes each access that crosses.
It answers the block registers itself and walks a pipelined register bus through the hub and the slices.
Counters are read in the slices, and the pipe registers over each pipe's ``reg_`` port.
A write of ``batch_timeout`` goes to every pipe.
Hash keys and table controls never travel on the register bus, because a register write would overtake commands still queued in a held pipe (design review finding R4).

Reset control
~~~~~~~~~~~~~

Each domain's reset passes its own two-flop synchronizer, in channel 3/4 for the core and in the north strip for the ring.
Every top port is closed by flops driven by the synchronized reset of its own domain.
The internal reset asserts only after the ports are closed, and on release the ports open only after the internal reset has ended.
No raw reset gates a port, so there is no reset-to-port timing exception, and no asynchronous edge reaches a running neighbour.
This replaces the plan of gating the ports with the raw reset.

Until a port closes, the logic behind it is still running normally and has not yet been reset, so whatever it sends in those edges is a regular transfer, not random state.
The core reset reaches the pipes through registered distribution stages from the root in channel 3/4, with the same number of stages to every pipe, so all eight leave reset in the same cycle.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - mode ``func``
     - mode ``shift``
     - source
   * - ``clk``
     - 941 ps (1.0625 GHz)
     - 10 ns
     - west edge, middle channel
   * - ``ring_clk``
     - 10 ns
     - 10 ns
     - north edge, asynchronous to ``clk``

In mode ``func`` ``scan_en`` is held low.
In mode ``shift`` both clocks run at 10 ns and ``scan_en`` opens every clock gate.
The two clocks cross only at the ring crossing and at the reset and ready synchronizers.

Resets
------

The reset behaviour seen at the ports is given in the QRX interface, section Clocks and resets.
The minimum lengths follow from what each reset must clear.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it must cover
   * - ``rst_n``
     - 32 ``clk`` cycles
     - synchronizer, port close, internal reset and its distribution to the pipes (under 8 edges), and three ``ring_clk`` periods so that the station sees the core's reset state
   * - ``ring_rst_n``
     - 8 ``ring_clk`` cycles
     - synchronizer (2 edges), port close (1), internal reset after it (1), the station's pass-through and response stages (2), and the core side seeing the request fall (under one ``ring_clk`` period)

The core reset is long for the core's own needs.
The core's ready state reaches the ring station through a two-flop synchronizer at 100 MHz, and 32 ``clk`` cycles (30.1 ns) span three ``ring_clk`` periods, so at least two ring edges see the reset whatever their phase.
This lets the station abandon an access that was crossing when the core reset asserted, instead of waiting for an acknowledge that the reset has cleared.

A reset of one domain alone:

* Core alone: the pipes, tables, stashes, hash keys, batches, hub, miss queues and counters are cleared.
  The ring station keeps passing messages and answers its own requests with status ``error`` until the core is ready again.
  After the reset, the core side waits for the crossing's request to fall before it takes an access, so a request from before the reset is never performed.
* Ring alone: the station and its side of the crossing are cleared and messages on the ring during the reset are dropped.
  Datagrams, commands and misses continue, and the tables are untouched.
  An access in the crossing is completed by the core or not started, and no response for it leaves the station.
* Both together, in any order: each domain behaves as if it were reset alone.

Timing budgets
--------------

The targets of the specification are taken at SS (0.63 V, 100 C) with OCV, hold also at FF, with 28 ps setup and 8 ps hold uncertainty.

.. list-table:: Top port budgets (delay outside the block, ps)
   :header-rows: 1

   * - interface
     - base
     - ECO
   * - ingress, ``tready`` included
     - 376
     - 470
   * - payload and descriptor egress, readies included
     - 376
     - 489
   * - commands, ``cmd_ready`` included
     - 423
     - 518
   * - misses, ``miss_ready`` included
     - 376
     - 376
   * - ring
     - 4,000
     - 4,000

We derive the partition budgets from the ECO's top budgets from the start, so the pipes meet both revisions and the ECO needs no new logic in them.
The partition sees its clock at its ``clk`` pin, which the trunk reaches ``T`` after the top's ``clk`` port.
A top input therefore arrives at a partition pin ``T`` earlier in the partition's own time, and a partition output is due ``T`` earlier than at the top.
We take the smallest ``T`` for inputs and the largest for outputs, and add the top-side route (port buffer and wire, ``R``).

.. list-table:: Partition port budgets (planned)
   :header-rows: 1

   * - partition ports
     - derivation
     - budget (ps)
   * - ``in_*`` inputs
     - 470 + ``R`` - ``T``\ min
     - 385
   * - ``in_tready``
     - 470 + ``R`` + ``T``\ max
     - 625
   * - ``out_*``, ``desc_*`` outputs
     - 489 + ``R`` + ``T``\ max
     - 644
   * - ``out_tready``, ``desc_tready``
     - 489 + ``R`` - ``T``\ min
     - 404
   * - north-edge ports (``cmd_``, ``reg_``, ``miss_``, ``evt_``)
     - slice register to pipe register across the channel
     - 300 in and out

The figures use estimates of ``T`` = 110 to 130 ps and ``R`` = 25 ps at SS, to be replaced by the first clock tree and route.
At 644 ps the partition keeps 269 ps, less uncertainty included, for its own clock insertion (about 80 ps, estimate), the output flop's clock to output (about 90 ps) and the wire to the pin.
The command budget ends at the top's command input register and never reaches a partition.
The north-edge ports join flops on both sides whose clocks arrive together (see Clock tree), and flat timing across both levels checks them.

Floorplans
----------

.. list-table:: Macros
   :header-rows: 1

   * - macro
     - size (um)
     - per pipe
     - instances
   * - fakeram_256x128
     - 16.72 x 84.0
     - 2
     - ``u_key0``, ``u_key1``
   * - fakeram_256x64
     - 16.72 x 42.0
     - 2
     - ``u_res0``, ``u_res1``
   * - fakeregfile_128x64
     - 8.36 x 33.6
     - 1
     - ``u_rec``

The macros of a pipe cover 4,494 um2.

Partition
~~~~~~~~~

Utilization counts standard cells and macros over the core of the final layout.
We size the outline from the projected final area, not from the synthesis area.

.. list-table:: Partition area (estimate until the first synthesis)
   :header-rows: 1

   * - item
     - um2
   * - synthesis, 25,000 cells (about 6,000 flops at 0.29 um2, 19,000 other cells at 0.10 um2)
     - 3,730
   * - scan swap to SDFHx1 (0.07 um2 per flop)
     - 440
   * - SRAM hold buffers, up to five per macro input (568 inputs)
     - 207
   * - routing growth, about 15%
     - 657
   * - standard cells, final
     - 5,030
   * - macros
     - 4,494
   * - total
     - 9,524

At 53% this needs 17,970 um2, so the partition is 180 x 100 um (1.8:1), with its height rounded to whole rows.
The long side runs west to east, the routing uses M1 to M6, and the macros block M1 to M4.

.. list-table:: Partition regions, west to east (um)
   :header-rows: 1

   * - region
     - width
     - contents
   * - west
     - 38
     - ingress, splitter, hashes, first delay-line stages
   * - ``u_key0``
     - 16.72
     - mirrored (MY), pins facing east
   * - lookup
     - 39
     - SRAM read registers, compares, stash, entry in flight, insert engine, middle delay-line stages
   * - ``u_key1``, ``u_res0`` over ``u_res1``
     - 33.44
     - back to back, ``u_key1`` R0 with pins west, result SRAMs MY with pins east
   * - east
     - 44
     - result select, batcher and ``u_rec``, egress skids and registers
   * - macro halos
     - 8
     - 2 um on each of the four macro edges that face logic

The sum is 179.2 um.
The 84 um macro columns leave 8 um above and below.
M5 runs north to south, so the delay line (about 180 wires) crosses the macro columns on M6, which has about 1,300 tracks over a column, and it has stages in each of the three logic regions (design review finding R11).
Datagrams enter on the west edge and leave on the east edge, and every other port, the clock pin included, is on the north edge (about 360 pins on 180 um).

Block
~~~~~

The eight partitions are stacked south to north, pipe 0 at the south.
Pipes 0 to 3 are mirrored (MX) and pipes 4 to 7 are placed R0, so that the pin edge of every pipe faces a channel of its own and channel 3/4 faces no pins.

.. list-table:: Block regions, south to north (um)
   :header-rows: 1

   * - region
     - height
     - contents
   * - south strip
     - 18
     - slice of pipe 0, room kept free for the ECO's command input registers
   * - pipes 0 to 3 with channels 0/1, 1/2, 2/3
     - 4 x 100 + 3 x 12
     - slices of pipes 1, 2, 3
   * - channel 3/4
     - 12
     - command hub, core reset synchronizer and distribution root, core clock root
   * - pipes 4 to 7 with channels 4/5, 5/6, 6/7
     - 4 x 100 + 3 x 12
     - slices of pipes 4, 5, 6
   * - north strip
     - 18
     - slice of pipe 7, command input and ready registers, miss queues and arbiter, ring station and crossing, register master

The height is 920 um, and the partitions (180 um) with a 10 um port-buffer strip on the west and on the east give 200 um, so the block is 200 x 920 um (about 1:4.6).
The floorplan is symmetric about the middle of channel 3/4.
Channels are 12 um, the most that the specification allows.
A slice is about 700 um2 of final cells (estimate), which fills a 12 x 180 um channel to about a third and leaves room for the routing to some 360 partition pins.
The top routes signals up to M7, the only layer it has over a partition, and M8 and M9 carry power.
The north-south buses (commands, miss links, register bus) run on M7 over the partitions.

Clock tree
----------

The core clock enters at the middle of the west edge.
A designed trunk runs to the centre of channel 3/4 and from there north and south on M7, with its buffers in the channels.
It is balanced so that every partition clock pin is reached with the same delay from the root, the nearer taps padded to match the farther ones.
Slice, hub and strip registers hang on leaves delayed to match the partitions' own insertion, taken from their timing views, so that both ends of every path across a partition boundary see the same edge.
The partition budgets above are derived against that one reference.

The south strip's leaves are built with slew headroom for the ECO's command registers (design review finding R9).
Skew at the top is judged by flat timing across both levels, because a level's own check counts only its own registers (design review finding R7).
The ring clock stays in the north strip.

Power grid and IR drop
----------------------

The static drop limit is 2% per rail at SS, judged like every target at SS (12.6 mV at 0.63 V).
The levels' drops add, so the limit is shared out as 0.4% (2.5 mV) inside a partition and 1.6% (10.1 mV) at the top.

* Partition: M1 and M2 rails, M5 and M6 straps, power pins on M6, and macro grids joining the SRAMs' M4 rails.
* Top: M8 and M9 straps, with stacked vias to the partitions' M6 pins.
* Bumps: one per rail every 50 um each way, as a flip-chip die feeds the block, entered as sources along the M9 strap under a 15 um pad.

.. list-table:: SRAM power for IR drop (total, the Liberty's share included)
   :header-rows: 1

   * - macro
     - mW each
     - per pipe
   * - fakeram_256x128
     - 4
     - 8
   * - fakeram_256x64
     - 2.5
     - 5
   * - fakeregfile_128x64
     - 2
     - 2
   * - total
     -
     - 15

Each pipe's east macro column (``u_key1``, ``u_res0``, ``u_res1``) draws about 9 mW on 34 x 84 um, about 3.2 W/mm2, which is the densest load of the block.
Bump rows or wider M9 straps are lined up over those columns.
The standard-cell power comes from the activity of the testbench's workload run.
Both levels get an early IR analysis at SS before routing (design review finding R10).

Scan
----

Every flop is replaced by SDFHx1 after the floorplan and stitched by location after global placement.
Chains are separate per clock domain and at most about 1,000 flops long, and no chain ends on a synchronizer's first stage.
Clock gates are ICGx1 with their scan enable on ``scan_en``.

.. list-table:: Chains
   :header-rows: 1

   * - level
     - chains
     - domain
   * - partition
     - 8 (about 750 flops each, estimate)
     - ``clk``
   * - top, own
     - 7
     - ``clk``
   * - top, ring
     - 1
     - ``ring_clk``

The block has ``K`` = 72 chains, and their order is given in the integration notes.

Cell mix
--------

Synthesis mixes LVT, RVT and SLVT cells, with SLVT held to at most 25% of the cells of each level.
A project script counts the mix on the final netlist.

ECO revision
------------

After the base signs off, the chip's timing roll-up gives the parser and the DMA more of the cycle and the command bus moves.
Both revisions ship, the base for the current chip floorplan and the ECO for the next.

* Budgets: ingress input 470 ps, egress output 489 ps, commands 518 ps.
  The partitions were built to these budgets, so the one partition ECO serves all eight instances and is expected to change nothing.
* Commands: ``cmd_data``, ``cmd_valid`` and ``cmd_ready`` move to the south edge.
  The command input and ready registers are rebuilt in the south strip and nothing else on the command path moves.
  The hub is equidistant from both edges, so the command path keeps its number of stages and both revisions stay cycle-exact.
* Clock tree: frozen.
  No clock cell or clock connection changes, and the new flops go on the south strip's existing leaves and on an existing top chain.
* Limits: at most 2% of a partition's and 5% of the top's instances are added or moved.
  The move touches about 130 flops, their port buffers and the repeaters to the hub, about 520 instances (estimate), under 5% of the top.

The ECO is a script on the frozen base database, with any RTL or test change as a patch that the build applies to a copy.
Its own sign-off configuration lists the ECO limits ahead of the base ones, because the first matching port entry binds.

Verification
------------

.. list-table:: Planned checks
   :header-rows: 1

   * - check
     - covers
   * - testbench, runs ``workload``, ``parse``, ``tables``, ``walk``, ``batch``, ``keys``, ``reset``, ``ring``, ``stall``, ``misses``
     - function against a reference model, throughput, latency, resets
   * - Murphi models of the table-update protocol
     - ownership, order and deadlock of commands against lookups
   * - equivalence, RTL to netlist
     - every netlist of the flow
   * - flat timing across both levels
     - skew and boundary paths at SS and FF, both modes
   * - scan shift simulation
     - every chain at both levels
   * - four-state reset simulation
     - no control output unknown after reset

.. list-table:: Results
   :header-rows: 1

   * - target
     - limit
     - result
   * - datagram latency, fixed
     - 16 cycles
     - 12 planned, not yet run
   * - beats per cycle per pipe
     - 0.999
     - not yet run
   * - datagrams per cycle per pipe
     - 0.499
     - not yet run
   * - partition utilization
     - 53%
     - 53% planned, not yet placed
   * - SLVT share
     - 25%
     - not yet synthesized
   * - static IR drop, partition and top
     - 0.4% and 1.6%
     - not yet analysed
