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
     - planned size
     - first synthesis
     - macros
   * - partition
     - ``qrx_pipe``
     - ``u_pipe0`` to ``u_pipe7``
     - 25,000 cells
     - 37,222 cells
     - 5 per pipe
   * - top
     - ``qrx_top``
     - one
     - 13,000 cells of its own
     - 25,546 cells
     - the 8 partitions
   * - block
     - ``qrx_top`` with its pipes
     - one
     - 213,000 cells
     - about 323,000 cells
     - 40

The top's first synthesis, with the pipe as a black box, gave 25,546 cells of its own (14,866 registers, most of them in the counters and the miss queues, and 1.4% SLVT).
That is twice the planned size and just under the specification's ceiling of 26,000 cells, and the placed stand-in top holds 38,528 cells once taps and repair buffers are counted, so the top's size against that ceiling is an open risk.
With the half-width miss links, the response chains and the narrower command and register buses, synthesis gives 25,448 cells and 14,122 registers (run record: half-width miss links and chained register responses).
The link registers of the slices and the skid register of the miss merge then added 474 registers, and the frozen RTL synthesizes to 26,694 cells (14,596 registers, 1.7% SLVT), 2.7% over the 26,000 cells that the sign-off configuration plans and within its size bar of 1.5 times that (run record of the last RTL changes of the first pass).

The RTL of both levels is frozen at commit 5e9d064, after the last changes that the first full pass called for, each named in the run records with its cause.
From there on an RTL change needs a reason from a report, a review or a failing test.

Each pipe carries an eighth of the traffic.
It takes one 128-bit beat per cycle (136 Gb/s) and at most one datagram in two cycles, so eight pipes leave headroom over 800 Gb/s for framing and short datagrams.

The one sizing parameter is ``BATCH_SLOTS``, the number of open batches per pipe (supported range 4 to 16).
It was set once, after the first synthesis, to 4, the value that brings the partition nearest its planned 25,000 cells.
Throughput holds across the range, which the workload run checks at 8 and 16 as well.
The partition still misses its size estimate, so we correct the estimate here (see Partition) and never pad or cut function.

The pipe
--------

Every pipe port is registered at its pin (QRX interface, section Partition ports).
The pipe has no synchronizer.
Its ``rst_n`` comes from a reset leaf of the top, already synchronized, and passes two more flops in the pipe before it becomes the pipe's reset.
Every flop has a synchronous reset, because ASAP7 has no scan flop with an asynchronous reset.
SRAMs, clock gates and synchronizers sit behind wrappers.

.. list-table:: Pipe units
   :header-rows: 1

   * - unit
     - job
     - macros
   * - ingress
     - pin register, two-entry skid, ready with the one-beat rule
     -
   * - splitter
     - DCID of the first packet, packet walk at one beat per cycle, packet count, malformed and differing-DCID flags
     -
   * - lookup
     - command queue, two keyed Toeplitz hashes, address stage, stash and in-flight compare, table compare and result select
     - ``u_key0``, ``u_key1`` (fakeram_256x128), ``u_res0``, ``u_res1`` (fakeram_256x64)
   * - insert engine
     - applies install, remove and key commands in cycles without a lookup, holds the stash and the entry in flight
     -
   * - delay line
     - ten stages that carry every beat beside the lookup
     -
   * - batcher
     - ``BATCH_SLOTS`` open batches keyed by connection handle, record memory shared by all slots, descriptor assembly
     - ``u_rec`` (fakeregfile_128x64, 1R1W)
   * - egress
     - payload and descriptor output registers at the east pins, each with a two-entry skid behind it
     -
   * - pipe registers
     - ``batch_timeout``, entries and stash counts on the ``reg_`` port
     -

The parsing rules are those of the QRX interface, section Parsing.
A valid packet is longer than a beat, because a Length of 20 or more is needed for the header protection sample (RFC 9001 section 5.4.2), so a packet start is always the first field that the walk meets in a beat.
The splitter examines each beat together with the next beat of its datagram, decodes every byte position of the beat as every kind of field, and only selects among them in the walk, which keeps the remaining-byte count to one cycle without an extra datagram stage.
RFC 9000 section 12.2 forbids coalescing packets with different DCIDs, so the first packet's DCID serves the whole datagram, and a later one that differs is only flagged.

Lookup pipeline
~~~~~~~~~~~~~~~

The lookup runs once per datagram, on its first beat.
Edges are counted from the edge at which the beat is accepted into the ingress pin register (edge 0).
Without backpressure the ingress skid is empty and the beat passes straight from the pin register into stage 1.

.. list-table:: Datagram pipeline
   :header-rows: 1

   * - edge
     - held after this edge
   * - 0
     - beat in the ingress pin register
   * - 1
     - stage 1: lookup request, DCID aligned into 64 bits, DCID length check
   * - 2
     - stage 2: both hashes of the DCID, SRAM address registered in one copy beside each macro
   * - 3
     - stage 3: address captured by the four table SRAMs, stash and in-flight hit (compared during the cycle before)
   * - 4
     - stage 4: SRAM read data registered beside the macros (218 ps clock to output, typical view only); splitter result of a datagram whose last beat is here
   * - 5
     - stage 5: four table compares merged with the stash and in-flight hit, result selected
   * - 6
     - stage 6: lookup result
   * - 7
     - stage 7: ``tuser`` of the beat, repeated from the first beat for later beats
   * - 8
     - stage 8: batcher slot match of the last beat
   * - 9
     - stage 9: record or miss record and the counter events of a datagram whose last beat left stage 8
   * - 10
     - stage 10: beat ready for the egress
   * - 11
     - egress output register
   * - 12
     - beat taken at the egress port

The latency ``L`` is 12 cycles for every beat, not just the first, because every beat passes the same ten stages.
The record and miss record of a datagram are built when its last beat passes the batcher, since its length, packet count, a later differing DCID and a late parse error are known only then.
A parse error found after the first beat has left is reported in the last beat's ``tuser`` and in the record.

The 16-cycle limit of the specification leaves four cycles spare.
We keep them for a proved need, such as a retiming stage across a macro column found at placement.
Any stage added to the datagram path moves ``L`` for every datagram alike, so the latency stays fixed, and the testbench measures ``L`` and its spread (which must be 0) in the workload run.

The stash and the entry in flight are compared in the cycle in which the address goes to the SRAMs, and the SRAMs are never written in a cycle that reads them for a lookup.
A lookup therefore sees tables, stash and entry in flight as of one edge, and the insert engine keeps every installed entry in exactly one of those places at every edge (design review finding R1).
The lookup and the insert engine have separate read data registers, because an engine read can fall between a lookup's read and its compare.

Pipe enable and clock gating
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pipe advances as a whole under one enable, ``advance``.
It drives the clock gates of every pipeline group and the SRAM chip enables.
It is registered, so the skids absorb the word that is in flight when it falls.

We take the enable from the free space in the payload and descriptor egress skids, not from the port readies.
The pipe advances in a cycle only if each egress (output register and skid, three words) could still take one more word after the word pushed in the cycle before, counting none drained.
A DMA engine may wait for ``tvalid`` before it raises ``tready``, and with an enable taken from the readies, such an engine and an empty egress would wait for each other forever.
With the skid rule the pipe keeps advancing until the egress is full, so the first beat always reaches the pins.

While the pipe's reset is asserted, every functional clock gate is forced open.
A synchronous reset clears a flop only on an edge that reaches it, and with ``out_tready`` held low the enable would otherwise keep the stalled groups gated through the whole reset.
The enable itself resets low, so the SRAM chip enables stay low and no random write reaches a table.

Ingress rate
~~~~~~~~~~~~

After a datagram of one beat, ingress holds ``tready`` low for one cycle.
The lookup rate, the insert engine's free cycles and the batcher's record rate all rest on at most one datagram starting in two cycles.
Two one-beat datagrams in successive cycles would break that rule, while a datagram of two or more beats already spaces the next start by two cycles, so longer datagrams keep the full beat rate.
The ready flop sees ``in_tvalid`` and ``in_tlast`` through its load logic, so it can fall in the cycle right after the beat.
A one-beat datagram is always malformed (QRX interface, section Parsing), so the lost cycle costs no valid traffic, and since latency counts from acceptance, the idle cycle does not change ``L``.

Tables and the insert engine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The command semantics are those of the QRX interface, section Tables.
Each key SRAM word holds the two CIDs of a bucket, and each result SRAM word holds the two results (handle, queue and a valid bit) in 32 bits each.
Commands from the slice enter a pin register and a four-entry queue, which returns a credit to the hub for each command it hands to the engine.
The engine borrows the hashes and the address stage in every cycle in which the pipe advances and no lookup is issued, which is at least every second advancing cycle.
Each displacement step takes one read and one write of a bucket, and both words of a bucket are written whole, the untouched slot from the last read.

After a core reset the engine writes zeros to every word of the four SRAMs in the first 256 cycles, whether or not the pipe advances.
Until the clear ends, lookups do not read the tables and miss, as they would on empty tables, and commands wait in the queue.
A command accepted right after a reset therefore takes effect up to 256 cycles later than usual, which by our estimate (the clear, then an eight-step walk in every second cycle) still falls within the 512-cycle bound of the QRX interface, section Lookups against commands, but no test covers that case yet.

The rules that keep the replicas and the lookups correct, most of them settled while writing the Murphi models of the protocol:

* Every engine write moves an entry in one edge.
  At the first displacement the new CID is written and its victim enters the in-flight register at the same edge, each later step writes the in-flight entry and loads its victim at one edge, and the register clears at the edge of its final write.
* The in-flight entry is compared by every lookup, in the address cycle, until its final write.
* A displacement walk starts only while the stash has a free entry, so the last homeless entry always lands there and an installed connection is never lost.
* Victim choice depends only on the table contents and the command, so all eight replicas stay identical.
* A remove that frees a slot moves the first matching stash entry back into it.
  The stash entry is cleared at the edge that writes the slot, and the move belongs to the remove, so the engine takes no other command before it.
* The engine finishes one command, all its writes included, before it takes the next.
* A lookup matches at most one place, and the lookup unit asserts this.
* Hash keys change only through the load-keys command, which each pipe judges at its own point in the command sequence.
  It is refused unless the tables and stash are empty, so no entry is ever placed under two keys, and since the replicas are identical there, every pipe loads or every pipe refuses (design review finding R4).
* No register writes a hash key, a staged key or a table control, so a register write such as ``batch_timeout`` may reach the pipes ahead of queued commands without harm.

A lookup returns exactly the state as of the edge that ends its address cycle (edge 3), and a command becomes visible at its first table or stash write.
A command reaches the pipe's queue six edges after its handshake (command input register, hub input stage, two places of the hub FIFO, slice register, pipe pin register), and the engine reads the buckets before it writes.
Its first write therefore always comes after the address cycle of every datagram accepted before its handshake, which gives the old-state promise of the QRX interface, section Lookups against commands.

Capacity
~~~~~~~~

The tables have 1,024 slots per pipe and a stash of four.
With random CIDs the first install is rejected at about 71% load (median 725 entries, and 677 to 778 in 90% of random fills under the reset keys), as the QRX interface, section Tables, gives.
Two-choice tables of two-slot buckets reach about 90% with a random victim choice, but the victims here must depend only on the tables and the command so that the replicas stay identical.
The walk displaces slot 0 in table 0 and slot 1 in table 1 at every step, so it soon repeats a cycle of entries, and a walk longer than eight steps would gain little.
A server chooses its own CIDs, so firmware picks each new CID such that one of its two buckets has a free slot, and then all 1,024 slots fill, with the stash in reserve.
Both figures hold, and the testbench checks both (design review finding R5).

Batcher and record memory
~~~~~~~~~~~~~~~~~~~~~~~~~

The batcher keeps ``BATCH_SLOTS`` open batches, each keyed by its connection handle, with its record count, age and the head and tail of its records.
The 128 words of ``u_rec`` are shared by all slots.
A map of free words gives the lowest free word to the next allocation, and a next pointer per word, in flops, chains the records of a batch.
The close rules and the descriptor format are in the QRX interface, section Descriptor egress.

A closed batch joins one readout chain behind a header word, which is written in the next cycle without a record write.
Readout takes one word per advancing cycle, returns it to the free map, and assembles the descriptor beats.
A batch holds only complete datagrams, because a record is written at its datagram's last beat.

The rates keep the memory from overflowing:

* Records arrive at most one in two cycles, so every header finds a cycle without a record write.
* Readout takes one word per cycle, and the worst case (one-record batches, two words per datagram) writes at most one word per cycle.
* The descriptor channel needs at most half its rate, since beat 0 carries the header and one record and each later beat two.
* The low close (reason low) frees the oldest open batch once more than 120 records are open.
* When ``desc_tready`` is held low the descriptor egress fills and the pipe enable stops the pipe, so no record is written while readout waits.

The batch age counts advancing cycles, so a batch held by backpressure does not time out (QRX interface, section Descriptor egress).

Misses
~~~~~~

A miss has no record.
Its miss record (98 bits on ``miss_data``) leaves the pipe as the last beat leaves stage 8, and the pipe never waits for it.
The slice's miss queue (4 records) and the pipe's queues in the north strip (2 records) hold six records per pipe, and the slice drops and counts a record that finds its queue full, while the datagram still leaves with ``hit`` clear.
The block's miss bus carries at most one record in two cycles, so all-miss traffic on several pipes drops records, and firmware learns their number from the counters.

The top
-------

The top holds the command port, the command hub, one slice per pipe, the miss merge, the ring station with its crossing, the register master and the reset control.

Commands
~~~~~~~~

The command input register captures ``cmd_data`` at the pins in every cycle, is cleared by reset alone, and is loaded by the hub only with a valid command, and ``cmd_ready`` comes straight from a flop.
These are the only command flops near the pins.
The input register takes only the opcode (bits 127:124) and the operands (bits 87:0), so the hub, the slices and the pipes carry 92 bits, and a reserved bit cannot change any outcome.
The port holds two credits, one for each entry of the hub's input FIFO, and raises ``cmd_ready`` while it has one.
The command travels about 420 um to the hub in channel 3/4, which lies the same distance from the north and the south edges.

The hub holds four credits per pipe, one for each entry of the pipe's command queue, and issues a command to all eight slices in the same cycle when every pipe has a credit.
Each slice registers the command and drives it into its pipe, and the pipe returns a ``cmd_credit`` pulse when its queue hands a command to the engine.
Every pipe therefore receives the commands in the same order and in the same cycle, and applies each in its own free cycles.
A pipe held by egress backpressure holds back the others through its credits, but never reorders them.

Slices
~~~~~~

A slice sits in the channel that the pin edge of its pipe faces.
It holds the pipe's command register, miss queue, event registers, counters and its stage of the register bus.
Every ``evt_`` output of the pipe is registered in the slice before it is counted.
The 21 counters of a pipe (QRX interface, section Registers) are kept in a rotating bank of 32-bit words with one shared adder.
Each counter collects its events in a narrow accumulator until its word comes round, at most 21 cycles later.

Miss merge
~~~~~~~~~~

Each slice sends the records of its miss queue over a credit link to queues of its own in the north strip.
A link has 52 wires: 49 data bits, ``valid``, ``last`` and the credit return.
A record crosses as two beats in consecutive cycles, bits 97:49 first and then bits 48:0 with ``last`` set, both taken from the head entry of the slice's queue into the slice's link register, so that the wire beyond it has the whole cycle.
The slice spends one credit on the first beat and pops the record with the second, so a link carries one record in two cycles.
In the north strip ``last`` steers each beat into the upper or the lower queue of the pipe, each of two entries, and a record waits once both heads are valid.
The merge returns the credit when the record's second beat goes to the port, so the link's two credits stand for the records in its queues and in the output and skid registers, and a stalled port still holds six records of each pipe.
The links of pipes 0 to 3 take one register stage in channel 3/4, because they cross more than half the block.
A round-robin arbiter puts each record on ``miss_data`` as two beats, starting its search after the pipe last served, so every pipe with waiting records is served at least once in eight records.

Without other traffic the first beat of a record is on ``miss_data`` 9 cycles after the pipe's ``miss_valid`` for pipes 4 to 7 and 10 cycles after it for pipes 0 to 3, because the lower half arrives a cycle after the upper one.
The merge makes a beat only while its skid register is empty, so ``miss_ready`` reaches the output and skid registers alone.
A credit is back in the slice 8 cycles after it was spent (10 for pipes 0 to 3), so the two credits let one pipe alone send a record every 4 cycles (every 5 for pipes 0 to 3), and it drops records when it misses faster for long.
Two pipes that miss in every other cycle carry 0.4 records a cycle where one of them is a pipe of 0 to 3, and 0.5 where both are pipes of 4 to 7, and three such pipes reach the port's one record in two cycles (``make miss-link`` measures the latencies and these rates).

Ring station and crossing
~~~~~~~~~~~~~~~~~~~~~~~~~

The ring station runs on ``ring_clk`` in the north strip.
It passes messages along with one cycle of delay, takes off the requests addressed to station 1 and answers them as the QRX interface, section Register ring, gives.
An access crosses to the core with a four-phase request and acknowledge, each through a two-flop synchronizer.
The request word is held from before the request rises until the acknowledge falls, and the response word likewise, so only the request, the acknowledge and the core's ready state pass synchronizers.

The station counts itself busy while its request is high, while a response waits for an empty slot, and while the core's acknowledge is still high.
If the core is seen not ready while a request waits, the station drops the request and answers the access with status ``error``, because a core reset has cleared the acknowledge it was waiting for.

Register master
~~~~~~~~~~~~~~~

The register master in the core domain performs each access that crosses.
It answers ``id`` and ``scratch`` itself and sends every other address down a pipelined register bus through the hub to the slices.
Each slice answers its counters, and the pipe's entries and stash counts over the pipe's ``reg_`` port.
Write data on the bus is 16 bits wide, because no register below the master takes more.
A write of ``batch_timeout`` goes to every pipe, and pipe 0 answers a read of it.
An address that no slice claims is answered with status ``bad address``.
After a core reset the master waits for the crossing's request to fall before it reports ready, so an access from before the reset is never performed.
Hash keys never travel on the register bus, because a register write would overtake commands still queued in a held pipe (design review finding R4).

Each slice answers every request once, and the answers return to the hub on two chains.
Slices 0 to 3 pass a response word north and slices 7 to 4 pass one south, each slice registering the word of its outer neighbour joined with its own part, so the hub takes two words instead of eight.

.. list-table:: Response word (35 wires)
   :header-rows: 1

   * - field
     - bits
     - joined by
     - kind
   * - ``all``
     - 1
     - AND of the slices' tags
     - level
   * - ``any``
     - 1
     - OR of the slices' tags
     - level
   * - ``hit``
     - 1
     - OR
     - pulse with the answer
   * - ``rdata``
     - 32
     - OR, zero from a slice that does not own the address
     - pulse with the answer

The master toggles its tag with every access, and a slice copies the tag when it answers.
The access ends when every tag equals the master's, which ``all`` shows for a tag of 1 and ``any`` low for a tag of 0.
A word reaches the hub up to four cycles old, but it shows a slice's new tag only once that slice has answered, and the master starts the next access only after every new tag has reached it, so no older word can end an access early.
A slice sends its hit and data once, one cycle ahead of its new tag, and the hub collects them from the request on, so the master reads the answers of its own access and of no other.
A response passes up to five registers to the master instead of one, so an access takes up to four core cycles (3.8 ns) longer, well under a ``ring_clk`` period.
The master and the ring station wait for each other without a timeout, so the longer access changes nothing else.

Reset control
~~~~~~~~~~~~~

Each domain's reset passes its own two-flop synchronizer, in channel 3/4 for the core and in the north strip for the ring.
Every top port is closed by flops driven by the synchronized reset of its own domain.

* Datagram ports: one open flop at the west and one at the east pins of each pipe gate the valids and readies.
* ``cmd_ready`` is itself an open flop.
* ``miss_valid`` and ``ring_out_valid`` are each gated by an open flop of their domain.

The internal reset asserts only after the ports are closed, and on release the ports open only after the internal reset has ended.
No raw reset gates a port, so there is no reset-to-port timing exception, and no asynchronous edge reaches a running neighbour.
An earlier form of the design gated the ports with the raw reset, which the QRX design review (second reading, case 4) replaced with this scheme.
Until a port closes, the logic behind it is still running normally and has not yet been reset, so whatever it sends in those edges is a regular transfer, not random state.

The core reset's synchronizer and sequence flops sit in channel 3/4, and ten leaf flops (one for each slice, one for the hub and one for the north strip) each sit in the region that they drive, so the one long wire is the one from the synchronizer.
Each pipe takes its reset from its slice's leaf, so all eight pipes leave reset in the same cycle.
Register stages on long wires have no reset of their own, because every source behind them is held at zero during reset, and they clear within their depth.
The response chains' stages have none either: a slice's own part is zero from the second edge of its reset, since an answer can still enter in the first, so each chain clears within five edges.

.. list-table:: Core reset sequence, edges of ``clk`` after ``rst_n`` changes
   :header-rows: 1

   * - event
     - falls
     - rises
   * - synchronizer output
     - 2
     - 2
   * - ports closed or opened
     - 3
     - 4
   * - reset leaves
     - 4
     - 3
   * - pipes' internal reset
     - 6
     - 5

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
     - west edge, middle of channel 3/4
   * - ``ring_clk``
     - 10 ns
     - 10 ns
     - north edge, asynchronous to ``clk``

In mode ``func`` ``scan_en`` is held low.
In mode ``shift`` both clocks run at 10 ns and ``scan_en`` opens every clock gate.
The two clocks meet only at the ring crossing and its synchronizers.
Every path between them is held to one core period without a hold check, so that a word settles before its request or acknowledge is seen.
The reset pins reach only the first flop of their synchronizer, under the same bound.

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
     - three ``ring_clk`` periods, so that the ring station sees the core's not-ready state, and the counter banks, which clear in 21 cycles after the leaves assert
   * - ``ring_rst_n``
     - 8 ``ring_clk`` cycles
     - synchronizer (2 edges), port close (1), leaf (1) and one clearing edge (1), with 3 cycles to spare

The core's own logic needs about 26 edges, the longest being the counter banks, which the adder clears one word per cycle.
The ring station, however, must see the core's reset, or it would wait forever for the acknowledge of an access that the reset abandoned.
The core's ready state reaches the station through a two-flop synchronizer at 100 MHz, and 32 ``clk`` cycles (30.1 ns) span three ``ring_clk`` periods, so at least two ring edges see it whatever their phase.

The ring reset needs no time for the crossing.
After its release the station waits for the core's acknowledge to fall before it starts an access, and the core side sees the request fall within two ``clk`` edges.

A reset of one domain alone:

* Core alone: the pipes, tables, stashes, hash keys, batches, hub, miss queues and counters are cleared.
  The ring station keeps passing messages and answers its own requests with status ``error`` until the core is ready again.
  An access that was crossing gets one response, status ``ok`` with its data if the core completed it before the reset, or else status ``error``, and the core side does not perform it after the reset.
* Ring alone: the station and its side of the crossing are cleared and messages on the ring during the reset are dropped.
  Datagrams, commands and misses continue, and the tables are untouched.
  An access in the crossing is completed by the core or not started, and no response for it leaves the station.
* Both together, in any order: each domain behaves as if it were reset alone.

Port budgets
------------

The targets of the specification are taken at SS (0.63 V, 100 C) with 5% OCV, hold also at FF, with 28 ps setup and 8 ps hold uncertainty.
The SRAM models have a typical view only, so every corner reads that view and the constraints derate the SRAMs by 10% each way, and timing through them is an estimate at every corner.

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
   * - scan, mode ``shift``
     - 2,500
     - 2,500

Both levels count their port budgets from the mean clock arrival at their registers, not from the clock port.
The top's registers next to a partition hang on leaves matched to the partition's insertion (see Clock tree), so a budget at the top reaches a partition pin shifted only by the route ``R`` between the top port and the pin.
``R`` is 45 ps at SS: the outside BUFx4 driver into the top's port buffer, or that buffer into the 4 fF load, plus 10 um of wire in the port strip (under 1 ps).

We derive the partition budgets from the ECO's top budgets from the start, so the pipes meet both revisions and the ECO needs no change in them.

.. list-table:: Partition port budgets (ps)
   :header-rows: 1

   * - partition ports
     - derivation
     - budget
   * - ``in_*`` and ``in_tready``
     - 470 + ``R``
     - 515
   * - ``out_*``, ``desc_*`` and their readies
     - 489 + ``R``
     - 534
   * - ``cmd_``, ``reg_``, ``miss_``, ``evt_``, ``rst_n``
     - slice register across the channel
     - 300 in and out
   * - ``scan_in``, ``scan_out``, ``scan_en`` in ``shift``
     - a quarter of the 10 ns period for the top
     - 2,500

The north-edge ports join flops on both sides whose clocks arrive together.
A slice register needs its clock to output (65 ps at SS) and up to 90 um of channel wire with one repeater (55 ps), or that wire and its setup (85 ps), so 300 ps in either direction leaves it room.
The command budget ends at the top's command input register and never reaches a partition.
Skew around the mean arrival is judged by flat timing across both levels (design review finding R7).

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
We size the outline from the projected final area, not from the synthesis area, and the floorplan script repeats this projection from the synthesized netlist.

.. list-table:: Partition area (um2)
   :header-rows: 1

   * - item
     - plan (estimate)
     - first synthesis
   * - synthesis
     - 3,730 (25,000 cells, about 6,000 flops at 0.29 um2 and 19,000 other cells at 0.10 um2)
     - 5,573 (37,222 cells, 9,533 flops, with ``BATCH_SLOTS`` at 8)
   * - scan swap to SDFHx1 (0.07 um2 per flop)
     - 440
     - 695
   * - SRAM hold buffers, five BUFx2 per macro input (568 inputs)
     - 207
     - 207
   * - routing growth, 15%
     - 657
     - 971
   * - standard cells, final
     - 5,030
     - 7,446
   * - macros
     - 4,494
     - 4,494
   * - core at 53%
     - 17,970
     - 22,528

The plan gives a core of 180 x 100 um (1.8:1), rounded to whole sites and rows, with a 0.54 um margin to the die on every side.
The first synthesis of the pipe came out half again over the plan, most of the excess in the lookup (2,319 flops), the batcher (2,275), the delay line (1,472) and the splitter (1,311), and the floorplan script, which repeats the projection from the netlist, sized the core at 201.4 x 112.1 um (die 202.5 x 113.1 um, 1.79:1).

We keep the outline that the projection gives.
Every flop serves the function, so cutting them is barred, 53% is the most that the specification allows, and ``BATCH_SLOTS`` at the low end of its range (4), which the pipe now uses, saves only about 290 flops, 3% (estimate).
The partition was therefore about 202.5 x 113.1 um at first, and the estimates of 25,000 cells and 6,000 flops are replaced by the synthesized 37,222 cells and 9,533 flops.
With ``BATCH_SLOTS`` at 4 and the complete insert engine, synthesis gives 35,920 cells and 9,247 flops (5,382 um2), and the same projection sizes the core at 199.4 x 111.0 um (die 200.4 x 112.1 um).
The region widths and the block below follow from it, and the bump columns must be moved over the new macro columns (see Power grid and IR drop).

The first full pass routed the partition at 50.8% on that core, with 6,647 um2 of standard cells where the projection had 7,194.
Cell area grew by 6.3% from the scan netlist with its hold buffers (6,256 um2) to the routed partition, not 15%, so the projection now takes 6%, and at 53% it sizes the core at 194.4 x 108.0 um (die 195.5 x 109.1 um, 1.80:1).
That is the outline at RTL freeze, and the partition routes on it at 53.0% (run record of the outline at RTL freeze).
The block that follows from it is 215.5 x 1,003.3 um (1:4.66).
The long side runs west to east, the routing uses M2 to M6, and the macros block M1 to M4.

.. list-table:: Partition regions, west to east (um)
   :header-rows: 1

   * - region
     - planned, 180 um core
     - placed, 201.4 um core
     - contents
   * - west
     - 38
     - 35.5
     - ingress, splitter, hashes, first delay-line stages
   * - ``u_key0``
     - 16.72
     - 16.72
     - mirrored (MY), pins facing east
   * - lookup
     - 39
     - 49.7
     - read data registers, compares, stash, entry in flight, insert engine, middle delay-line stages
   * - ``u_key1``, ``u_res0`` over ``u_res1``
     - 33.44
     - 33.44
     - back to back, ``u_key1`` R0 with pins west, result SRAMs MY with pins east
   * - east
     - about 45
     - 58.0
     - batcher and ``u_rec`` (MY, 12 um from the east edge), egress skids and registers
   * - macro halos
     - 8
     - 8
     - 2 um on each of the four macro edges that face logic

The floorplan script divides the logic width among the three regions by shares.
The first placement with the planned shares left the west 30 um nearly empty, because the ingress registers stand at the pins and the splitter and hashes gathered against ``u_key0``, and it overflowed the global route by 13 tracks at the pin edge of ``u_key0``.
Shares of 30, 42 and 49 move ``u_key0`` 9 um west, which cut the wire length by 6% and the overflow to 2 tracks.
The 84 um macro columns are centred, leaving 8 um above and below in the plan and 14 um in the synthesized outline.
``u_res0`` stands one row (0.27 um) above ``u_res1``, because its lowest output pin lies inside the wide-metal spacing of the M4 obstruction of ``u_res1`` when the two abut.
A 3 um strip in front of each SRAM pin edge is held to 40% density, so that the hold buffers of the SRAM inputs stand beside the pins.
M5 runs north to south, so the delay line (about 180 wires) crosses the macro columns on M6, which has about 1,300 tracks over a column, and it has stages in each of the three logic regions (design review finding R11).

Datagrams enter on the west edge and leave on the east edge, payload above descriptors, on M4 alone (about 2,300 tracks for 310 pins on the east edge).
Pins on M4 and M6 together would not do, because mirroring shifts the M4 and M6 pins by amounts that differ by 4 nm, and a mirrored pipe could then not lie on the top's tracks with both.
Each edge pin is drawn one wire wide along its track and just long enough for the layer's least area (24 x 96 nm on M4 and M5), because a square pin of twice the width breaks the width table of M4 and M5.
Every other port is on the north edge on M5: commands over the west half beside the insert engine, clock and reset in the middle, register bus, misses and events over the east half beside the batcher, and each scan pair above the strip of its chain (about 360 pins on the north edge).

Block
~~~~~

The eight partitions are stacked south to north, pipe 0 at the south, one channel apart.
Pipes 0 to 3 are mirrored (MX) and pipes 4 to 7 are placed R0, so that the pin edge of every pipe faces a channel of its own and channel 3/4 faces no pins.

.. list-table:: Block regions, south to north (um)
   :header-rows: 1

   * - region
     - planned
     - on the partition's abstract
     - contents
   * - south strip
     - 18
     - 24
     - slice 0, and an 80 x 6 um area at the middle of the south edge kept free for the ECO's command registers
   * - pipes 0 to 3 with channels 0/1, 1/2, 2/3
     - 4 x 100 + 3 x 12
     - 4 x 109.1 + 3 x 11.8
     - slices 1, 2 and 3
   * - channel 3/4
     - 12
     - 11.8
     - command hub, core reset control, register stages of the miss links of pipes 0 to 3, core clock root
   * - pipes 4 to 7 with channels 4/5, 5/6, 6/7
     - 4 x 100 + 3 x 12
     - 4 x 109.1 + 3 x 11.8
     - slices 4, 5 and 6
   * - north strip
     - 18
     - 24
     - slice 7, command port, miss merge, register master, ring station and ring reset control

Channels are drawn 11.8 um wide, under the specification's 12 um, because placing a partition on its pins' tracks can move it by up to 0.2 um.
The block follows the partition's abstract.
Its width is the partition's width plus a 10 um port-buffer strip on the west and on the east, and its height is the two end strips, the eight partitions and the seven channels, each sum rounded up to whole sites and rows.
With the partition's abstract at RTL freeze, 195.5 x 109.1 um, this gives 215.5 x 1,003.3 um (1:4.66, run record 'Outline at RTL freeze').
The target check holds the die to these sums with the channels counted at their 12 um limit.
The planned 200 x 920 um followed from the planned 180 x 100 um partition and 18 um strips, and no longer applies.

The end strips are 24 um instead of the planned 18 um.
At 18 um the north strip overflowed global routing across the wires that leave the miss queues and slice 7, and 24 um took that overflow down to about a quarter.
Both strips grow, so the floorplan stays symmetric about the middle of channel 3/4 and the hub stays as far from the south edge as from the north edge, as the ECO needs.
Each slice is steered into its channel by a placement region during global placement, and the regions are dropped before the repairs.
A slice is about 700 um2 of final cells (estimate), which fills a channel to about a third and leaves room for the routing to some 360 partition pins.
The north strip holds 1,782 um2 of cells on its 5,170 um2 (34%) in the placed top.

The top routes signals on M2 to M7, and M1 to M6 are blocked over the partitions, so M7 is the only layer that crosses them.
The north-south buses (commands, miss links, register bus) run on M7 over the partitions, where they meet no pin, so global routing derates M7 by 10% where it derates the other layers by 25%.
Two things kept these buses off M7 in the first placements on the partition's abstract:

* Repair puts a repeater only on a row, so it buffered the buses in the port strips beside the partitions and the buses ran north through the strips.
  The port strips are therefore fenced beside the partitions, holding the port buffers and the gates on port nets alone, and repair buffers go to the channels.
* Every pipe has its miss pins over the same part of its width, so the seven miss links (then 100 wires each) gathered in one band at the east end.
  Each link now has a lane of its own, side by side from a third of the partition width to the miss pins.
  The head entry of the slice's miss queue stands in the lane in the slice's channel, and for pipes 0 to 3 the link's register stage stands in the lane in channel 3/4, so that each link turns into its lane where the channel has room and then runs straight north.
  The queues in the north strip are left free, because a lane there pushes slice 7 off its pipe's pins.

Global routing of the placed top then overflows on 1% of the die instead of 6% (run record: congestion of the north-south buses).
What remains lies at the west end of channel 3/4, beside the hub.

Since then the miss links carry each record in two half-width beats, the register responses pass from slice to slice, and the command and register buses stop carrying bits that no pipe reads.
The table counts the wires that cross each partition from south to north in the RTL, which no placement has used yet.
Channel 3/4 takes two response words (70 wires) instead of eight (272).

.. list-table:: Wires across each partition
   :header-rows: 1

   * - pipe
     - miss links
     - commands and credits
     - register requests
     - register responses
     - total
   * - 0
     - 52
     - 94
     - 35
     - 35
     - 216
   * - 1
     - 104
     - 95
     - 35
     - 35
     - 269
   * - 2
     - 156
     - 96
     - 35
     - 35
     - 322
   * - 3
     - 208
     - 97
     - 35
     - 35
     - 375
   * - 4
     - 208
     - 191
     - 70
     - 70
     - 539
   * - 5
     - 260
     - 190
     - 70
     - 70
     - 590
   * - 6
     - 312
     - 189
     - 70
     - 70
     - 641
   * - 7
     - 364
     - 188
     - 70
     - 70
     - 692

Datagram ports stand level with the partition pins that they feed, on the same layer, so that each passes the port strip as one straight wire through its port buffer.
The pins of the other ports are placed as given in the integration notes.

Clock tree
----------

The core clock enters at the middle of the west edge, level with channel 3/4, and drives a root buffer in the west strip.
The root drives the centre of channel 3/4, and from there one spine runs south and one north on M7, with a buffer in every channel that a pipe faces.
The tap of a channel that lies ``k`` spine stages from the centre waits behind ``4 - k`` padding buffers, so that every pipe sees the same number of stages.
Each tap then splits into the pipe's own branch and the branch of the channel's registers.

* Pipe branches are padded to the latest pipe clock pin.
* Each channel's register branch is then padded until its registers' mean arrival reaches the pipes' mean clock pin plus the mean clock arrival of the partition's own registers (189.5 ps at SS, which the partition's view session writes beside the timing view).
  The top's registers then clock with the partitions' registers, so the port budgets of both levels and flat timing count from the same mean, and a path across a partition edge sees the same edge at both ends.
  A branch is judged by all its registers, those behind the clock gate copies included.
* Padding adds buffers until the branch reaches its target, and the buffer that passes it takes the size that lands nearest, or is taken out where the branch was nearer without it.
* The balance reads the slow corner's arrivals alone, without derates, on estimates that foretell the router's extraction.
  Earlier tops balanced on the mean of the early and late arrival with both corners loaded, which mixes the fast corner's early arrival into the slow corner's, and their routed pipe pins came 33 ps apart at SS where the estimate had them within 5 ps (run record of flat timing).
* The trunk and the spines are routed at twice the spacing, so that their delay does not depend on how crowded M7 is beside them.

The budgets above count from that common mean arrival.

The south strip keeps room for the ECO's moved registers (design review finding R9).
The base builds six clock leaves (BUFx8) and six scan enable buffers (BUFx4f) in the 80 x 6 um area kept free at the middle of the south edge, spread evenly along it.
Each leaf hangs on the input of the south tree's leaf buffer nearest the room, so it is a leaf buffer of that tree itself, and each leaf and scan enable buffer drives four registers of the south strip in the base.
They are held (dont_touch), and each takes 16 of the ECO's 96 command input and ready registers, so that the ECO adds no clock cell.
At 20 clock pins within 20 um, a BUFx8 leaf stays far below the 60 ps clock-pin slew bar.
In the north strip, three leaves clocked only command registers, and each now trades one with the nearest leaf that keeps others, so that no leaf is left without a sink once the ECO moves them.
The top's target check holds the final top to all three (``room_leaves``, ``room_enables``, ``moved_leaves``).

The clock is trimmed twice more, on the first global routes and on the extracted routes.
On the global routes each branch takes one padding buffer more, one less or none, and the size of its own driver, whichever lands nearest.
On the extracted routes each pipe's driver and padding, and each register branch's, only change size, judged on the placement estimate less the offset that the routes showed, and the router reroutes the nets of the cells that moved.
The estimates left the routed pipe pins 15 to 22 ps apart, and the trim on the routes brings them within 7 ps (run record of flat timing).

The top's repair ends with one round of setup and hold repair on the open extractor's SPEF, which sign-off also runs, with the kit's rules and via resistances.
The router's own extraction has the same totals of R and C but splits long wires into about four times as many pieces, and it read a 500 um path from slice 7 to the hub 40 ps faster than sign-off.

Skew at the top is judged by flat timing across both levels, because a level's own check counts only its own registers (design review finding R7).
The ring clock enters at the north edge and stays in the north strip.

The partition builds its own tree from its ``clk`` pin on the north edge, with LVT buffers and the skew held to 25 ps.
The SRAM clock pins are taken off the clock net before the tree is built, and each SRAM then gets a leaf buffer of its own beside the nearest ungated leaf, on that leaf's input, so that it is clocked with the registers around it rather than on a macro tree of its own.
On an earlier routed partition sign-off found the registers' mean clock arrival at 204 ps at SS, 150 ps at TT and 121 ps at FF, with 22 ps of skew and 31 ps of clock-pin slew at TT (run record 'Partition from placement to GDS', section Sign-off on the routed partition).
On the signed-off partition sign-off reads 25.8 ps of clock-pin slew at TT and 7.4 ps of skew at the port registers (run record 'Sign-off of the first full pass', section Second pass, Partition), and the tree's skew and mean arrivals were not recorded there.
The SS view gives 179 ps to the earliest clock pin (the clock gates) and 247 ps to the latest.

Power grid and IR drop
----------------------

The static drop limit is 2% per rail at SS, judged like every target at SS (12.6 mV at 0.63 V).
The levels' drops add, so the limit is shared out as 0.4% (2.5 mV) inside a partition and 1.6% (10.1 mV) at the top.

.. list-table:: Power grid (um)
   :header-rows: 1

   * - layer
     - partition
     - top
   * - M1, M2
     - rails
     - rails in the strips and channels
   * - M5
     - 0.12 wide, 1.08 pitch, north to south
     - 0.12 wide, 5.4 pitch, in the strips and channels
   * - M6
     - 0.288 wide, 4.32 pitch, west to east, the supply pins
     - 0.288 wide, 4.32 pitch, in the strips and channels
   * - M7
     -
     - 0.544 wide, 10.8 pitch, in VDD-VSS pairs 0.216 apart, one pair astride the middle of the partitions' M6 pins, over the whole block, joined to those pins
   * - M8
     -
     - 1.76 wide, 5.6 pitch, one micron apart
   * - M9
     -
     - three straps 1.98 wide at 5.6 pitch under each bump (the kit allows M9 at most 2 um wide), one column per rail every 50 um

The SRAMs' M4 rails take vias up to the M5 straps that cross them.
The block is fed as a flip-chip die feeds it, with one bump per rail every 50 um each way, entered as sources along the three M9 straps under a 15 um pad.
The VDD columns start 12.5 um from the west edge and the VSS columns lie half a pitch east of them, so that in the planned 200 um block one column of each rail lies over the east macro column of every pipe.
In the 222.5 um block of the first synthesis the columns no longer both lay over it, and they were to be moved with the macros.
No run record shows where the columns of the 215.5 um block lie against the macro columns.
The VDD rows start 10 um from the south edge and the VSS rows lie half a pitch north of them, which makes the bump pattern symmetric about the middle of channel 3/4.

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

Each pipe's east macro column (``u_key1``, ``u_res0``, ``u_res1``) draws about 9 mW on 34 x 84 um, about 3.2 W/mm2, which is the densest load of the block and the reason for the bump columns over it.
The standard-cell power comes from the activity of the testbench's workload run.
Both levels get an early IR analysis at SS before routing (design review finding R10).
The partition's early analysis, on the first placement with its cells at the Liberty's default activity and the SRAMs at the powers above (29.8 mW in all), gave 1.76 mV (0.28%) on VDD and 1.81 mV (0.29%) on VSS, against the 0.4% share, the worst points being logic in the dense lookup region.
On the current RTL the hash XOR trees gather at the south end of the lookup region, and with M5 straps every 2.16 um the same analysis on the routed partition (54 mW with the clock tree and hold buffers) gave 0.50% on VDD and 0.45% on VSS there.
With the M5 straps every 1.08 um it gives 1.90 mV (0.30%) on VDD and 2.02 mV (0.32%) on VSS.
The top's early analysis runs on the placed top, with each partition drawing an estimated 45 mW at its M6 pins until the partition's own runs give its power.
With 4 um M9 straps and bump rows starting 25 um from the south edge, it found 2.1% in the north strip, over the top's 1.6% share.
Centring the bump rows and widening the M9 straps to 8 um brought the worst drop to 0.9% (early figure, on estimated partition power).
On the 222.5 x 1,023.8 um floorplan of the first synthesis the same analysis gave 1.00% on VDD and 1.51% on VSS, close to the share, with the bump columns not yet moved.
On the routed 215.5 x 1,003.3 um block sign-off's ir check reads 1.15% (run record 'Sign-off of the first full pass', section Base of the closure pass).

Scan
----

Every flop is replaced by SDFHx1 after the floorplan, keeping its name, place and threshold flavour, and stitched by location after the first global placement.
Clock gates are ICGx1 with their scan enable on ``scan_en``, so shift reaches every flop.
Chains are separate per clock domain and at most 1,000 flops long, and no chain ends on a synchronizer's first stage.

.. list-table:: Chains
   :header-rows: 1

   * - level
     - chains
     - domain
     - stitching
   * - partition
     - 10 (924 or 925 flops each)
     - ``clk``
     - flops split west to east into equal groups, each chain snaking north and back so that it starts and ends at its north-edge pins
   * - top, own
     - 15 (at most 962 flops each)
     - ``clk``
     - flops cut south to north into equal groups, each chain running out from the west-edge pins at channel 3/4 and back
   * - top, ring
     - 1 (166 flops)
     - ``ring_clk``
     - from the north edge

The block has ``K`` = 96 chains, and their order is given in the integration notes.
With 9,247 flops the pipe needs ten chains (924 or 925 flops each) to stay under 1,000, so the partition has ten-bit scan ports.
The lengths are those traced on the routed netlists (run record 'Scan shift and four-state reset on the layout netlists', sections Results and Second pass).

Cell mix
--------

Synthesis mixes LVT, RVT and SLVT cells, with SLVT held to at most 25% of the cells of each level.
Flops are DFFHQNx1 only, whose scan twin SDFHx1 has the same output polarity.
A project script counts the mix on the final netlist.

ECO revision
------------

After the base signs off, the chip's timing roll-up gives the parser and the DMA more of the cycle and the command bus moves.
Both revisions ship, the base for the current chip floorplan and the ECO for the next.

* Budgets: ingress input 470 ps, egress output 489 ps, commands 518 ps.
  The partitions were built to these budgets, so the one partition ECO serves all eight instances.
  Timed at the top on the base partition's views, the egress readies still missed by 78 ps, although the partition met its own budget on them by 39 ps (run record of the first ECO runs), so the partition ECO brings ``out_tready`` and ``desc_tready`` 100 ps earlier (634 ps) by resizing and buffering on its routed database.
* Commands: ``cmd_data``, ``cmd_valid`` and ``cmd_ready`` move to the south edge.
  The command input and ready registers, the logic that only they read and their port buffers are rebuilt in the area kept free in the south strip, and the repeaters between them and the hub are mirrored about the middle of channel 3/4, so the command path keeps its stages.
  The hub is equidistant from both edges, so the RTL is unchanged and both revisions stay cycle-exact.
  The moved registers read the core reset from the same bit of the reset leaf register as in the base (``u_core_reset``, in channel 3/4), over repeaters that the ECO adds on that net down to the room, so every register keeps its driver and the equivalence checks compare them one to one.
* Clock tree: frozen.
  No clock cell changes; the moved registers join the room leaves and scan enable buffers that the base holds for them (section Clock tree), 16 to each, and stay on their scan chain.
* Limits: at most 2% of a partition's and 5% of the top's cells are added or moved, fill and taps left out (``make eco-changes``).
  Repairs reach only the command path and the datagram port paths, and every other cell and net of the top is held.
* Hold padding on the ECO's inputs: the top's own sign-off counts the port budgets from the mean clock arrival of the top's registers, and flat timing from that of all the block's registers, about 10 ps later at SS and 17 ps later at FF.
  So on the datagram, command and ready inputs the top's hold at FF binds one end and flat setup at SS the other.
  The top ECO ends by taking out the hold buffers, the base's and its own, that those inputs carry beyond what the top's hold at FF asks, with 10 ps of estimated room kept at both corners and the 8 ps margin checked on the sign-off extraction afterwards; a buffer that drives a partition pin stays, since the partition view's hold time there rises as the pin's slew sharpens (run record 'Flat timing of the ECO revision').
  Taken-out cells do not count against the change limit.

The frozen base is commit e86ea7b: both levels of the base give SIGNOFF PASS with ``--record`` on its scripts in one ``make signoff`` from a clean checkout, and its RTL, constraints and base scripts stay as they are, so make rebuilds the base databases from them.
The ECO is a script on each level's frozen base database (``make eco``), timed to the ECO's constraints, which source the base ones and replace the port budgets that the ECO moves.
No RTL or test changes, so there is no patch.
Each level's ECO sign-off configuration lists the ECO limits ahead of the base ones, because the first matching port entry binds, and freezes the base's ports, logic, clock tree and outline (the partition also its pins and pin order).

Verification
------------

.. list-table:: Checks
   :header-rows: 1

   * - check
     - covers
   * - testbench runs ``workload``, ``parse``, ``tables``, ``walk``, ``batch``, ``keys``, ``reset``, ``ring``, ``stall``, ``misses``, ``counters``
     - function against a reference model, throughput, latency, resets at their minimum length, counters read over the ring under line-rate traffic
   * - lookup unit test, runs ``fill``, ``chosen``, ``walk``, ``keys``, ``cases``, ``reset``, ``misc``
     - tables and stash compared exactly with a reference after every command, lookups at line rate through walks and drains, the R1 counterexamples
   * - Murphi models ``lookup_pipeline`` and ``table_commands``
     - lookups against the insert engine cycle by cycle, and commands from the hub to the replicas
   * - equivalence, RTL to netlist
     - every netlist of the flow
   * - flat timing across both levels
     - skew and boundary paths at SS and FF, both modes
   * - scan shift simulation
     - every chain at both levels
   * - four-state reset simulation
     - no control output unknown after reset

The two Murphi models check the table-update protocol at the smallest sizes at which requests collide, and ``make model`` runs them outside CI in about 2.5 minutes.

* ``table_commands`` has two pipes with command queues of two entries, one CID, one hash and two key values, and lets any pipe stop for any time.
  It checks that the replicas apply the same commands in the same order, that credits and queue entries always add up, that every entry was placed under the keys in use, and that the system cannot deadlock.
  It leaves out the opcode decode, invalid commands, the results and the walk.
* ``lookup_pipeline`` has one bucket in table 0, two in table 1, one stash entry, a walk limit of three steps and five CIDs, one rule per clock edge.
  It checks that every installed entry is in exactly one place at every edge, that every lookup returns the state as of its address cycle, that no lookup hits twice, and that the engine can always return to idle.
  It leaves out stalls of the whole pipe, which change no register, rejected installs, which five CIDs never cause, and the command latency, which is derived above instead.

Switched copies of both models reproduce the failing cases of design review findings R1 and R4, and each counterexample is kept as a directed test case.

.. list-table:: Results
   :header-rows: 1

   * - target
     - limit
     - result
   * - datagram latency, fixed
     - 16 cycles
     - 12 cycles, spread 0 (testbench run ``workload``)
   * - beats per cycle per pipe
     - 0.999
     - 1.000 (testbench run ``workload``)
   * - datagrams per cycle per pipe
     - 0.499
     - 0.500 (testbench run ``workload``)
   * - partition utilization
     - 53%
     - 53.0% routed on a 194.4 x 108.0 um core (run record of the outline at RTL freeze)
   * - partition slack, routed
     - 0 ps
     - setup +34.4 ps at SS, hold +9.5 ps at FF, both modes, by sign-off's slack check; SRAM timing an estimate
   * - top slack, routed
     - 0 ps
     - setup +12.5 ps at SS, hold +14.0 ps at FF, by sign-off's slack check on the partition's views (run record 'Sign-off of the first full pass', section Base of the closure pass); flat timing of both levels at SS and FF on the top of commit c2c7f42: setup +6.0 ps, hold +9.8 ps; port registers of the eight pipes within 9.8 ps of the flat mean at SS on the top of commit 9bbca76 (run record 'Flat timing of the block on the clock-tree top', section Balanced on the slow corner)
   * - SLVT share
     - 25%
     - top 3.2% by the target check of the final top (run record 'Sign-off of the first full pass', section Base of the closure pass); no run record gives the routed partition's share, which was 6.4% at synthesis of the RTL of commit c4ee1c8 (run record 'Partition from placement to GDS', section Synthesis and placement)
   * - scan chain length
     - 1,000 flops
     - partition 924 or 925 (ten chains), top 166 to 962 (sixteen chains of its own)
   * - static IR drop, partition and top
     - 0.4% and 1.6%
     - partition 0.17% on VSS and top 1.15%, by sign-off's IR check (run record 'Sign-off of the first full pass', sections Second pass, Partition and Base of the closure pass)
   * - Murphi models, ``table_commands`` and ``lookup_pipeline``
     - no error
     - no error (915,072 and 284,326 states), switched copies fail as expected
