QRX interface
=============

QRX is the QUIC receive coalescer and connection-ID demultiplexer of an 800G server NIC.
The block ``qrx_top`` holds eight identical receive pipes (``qrx_pipe``, instances ``u_pipe0`` to ``u_pipe7``).
This document gives what is seen at the ports and registers of both levels, fully enough to verify from.
Bit 0 is the least significant bit everywhere, and byte 0 of a bus is bits 7 to 0.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - description
   * - ``clk``
     - core clock, 1.0625 GHz (941 ps) in mode ``func``, 100 MHz in mode ``shift``
   * - ``rst_n``
     - core reset, active low, asynchronous to ``clk`` at the pin
   * - ``ring_clk``
     - register ring clock, 100 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - ring reset, active low, asynchronous to ``ring_clk`` at the pin

Each reset is taken through a two-flop synchronizer in its own domain.
Every flop behind it has a synchronous reset.

Core reset
~~~~~~~~~~

``rst_n`` must stay low for at least 32 ``clk`` cycles.
Within three ``clk`` edges after ``rst_n`` falls, every core port closes: ``ingress{n}_tready``, ``egress{n}_tvalid``, ``egress{n}_desc_tvalid``, ``cmd_ready`` and ``miss_valid`` are low.
Only after the ports are closed does the internal core reset assert.
While it is asserted, every clock gate of the pipes is forced open, so that every pipeline flop is cleared even when ``egress{n}_tready`` stays low.
When ``rst_n`` rises, the top's internal reset ends within three ``clk`` edges and the pipes' reset one edge later, and every port is open within eight ``clk`` edges.
The first transfer after a reset is accepted in the first cycle in which the port shows ready.

A core reset alone clears the pipes, the tables and stashes, the hash keys (to their reset values), the batches, the command hub, the miss queues, every counter, and the registers scratch and batch_timeout (to their reset values).
The ring station keeps running.
While the core is in reset and for the cycles until its registers are ready, the station answers every request addressed to it with status ``error`` (see below).
An access that was crossing to the core when the core reset asserted gets one response: status ``ok`` with its read data if the core completed it, or else status ``error``.

Ring reset
~~~~~~~~~~

``ring_rst_n`` must stay low for at least 8 ``ring_clk`` cycles.
A ring reset alone clears the ring station and its side of the crossing to the core.
Messages on the ring during the reset are dropped, and ``ring_out_valid`` is low within three ``ring_clk`` edges after ``ring_rst_n`` falls.
When ``ring_rst_n`` rises, the station takes messages again from the fourth ``ring_clk`` edge after it, and drops those of the three edges before.
An access that was crossing to the core when the ring reset asserted is either completed by the core or not started, and no response for it leaves the station once ``ring_out_valid`` is low.
The core side waits for the crossing's request to go low before it accepts another access, so no stale request is ever performed twice.

Both resets together
~~~~~~~~~~~~~~~~~~~~

The two resets can assert and release in any order.
Each domain behaves as if it were reset alone.

Datagram ingress (per pipe, west edge)
--------------------------------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - description
   * - ``ingress{n}_tdata``
     - 128
     - in
     - payload bytes, byte 0 first on the wire
   * - ``ingress{n}_tkeep``
     - 16
     - in
     - byte enables, contiguous from byte 0, all ones except on the last beat
   * - ``ingress{n}_tlast``
     - 1
     - in
     - last beat of a datagram
   * - ``ingress{n}_tvalid``
     - 1
     - in
     - AXI4-Stream valid
   * - ``ingress{n}_tready``
     - 1
     - out
     - AXI4-Stream ready

Each datagram is one UDP payload, 1 to 65,535 bytes, delimited by ``tlast``.
A pipe accepts one beat per cycle.
After a datagram of one beat, ``tready`` is low for one cycle, so that at most one datagram starts in any two cycles.
Datagrams of two beats and more are accepted at the full beat rate.

Parsing
~~~~~~~

A datagram is a sequence of coalesced QUIC packets (RFC 9000 section 12.2).
The splitter walks the packets from byte 0:

* A long header (bit 7 of the first byte set) has the version in bytes 1 to 4, the DCID length and DCID, the SCID length and SCID.
  An Initial packet (type 0) then has a Token Length varint and the token.
  Initial, 0-RTT (type 1) and Handshake (type 2) packets then have a Length varint, and the packet ends Length bytes after the end of that varint.
  A Retry packet (type 3), and any packet with version 0 (version negotiation), extends to the end of the datagram.
* A short header (bit 7 clear) has an 8-byte DCID in bytes 1 to 8 and extends to the end of the datagram.

The datagram is malformed when any packet is 16 bytes long or shorter, when a Length varint is below 20, when a CID length exceeds 20, or when any field or packet end lies beyond the end of the datagram.
A Length below 20 leaves no room for the header protection sample, which starts 4 bytes past the packet number and is 16 bytes long (RFC 9001 section 5.4.2).
A malformed datagram is not split further, so its packet count and ``cid_differs`` cover the packets up to and including the one in which the walk failed, and it still leaves on egress.
A datagram of one beat is always malformed.

Lookup key
~~~~~~~~~~

The first packet's DCID is the lookup key.
It is taken from bytes 1 to 8 of a short header, or bytes 6 to 13 of a long header.
The CID value ``cid[63:0]`` holds the first DCID byte on the wire in ``cid[63:56]`` and the eighth in ``cid[7:0]``.
A DCID length byte or DCID bytes that lie past the end of the datagram read as 0, here and in later packets.
A long header whose DCID length is not 8 gives a miss without a table read, with the flag ``cid_length`` set.
A later packet of the datagram whose DCID length is not 8 or whose DCID differs from the first sets the flag ``cid_differs``.

Payload egress (per pipe, east edge)
------------------------------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - description
   * - ``egress{n}_tdata``
     - 128
     - out
     - payload, as received
   * - ``egress{n}_tkeep``
     - 16
     - out
     - byte enables, as received
   * - ``egress{n}_tlast``
     - 1
     - out
     - last beat, as received
   * - ``egress{n}_tuser``
     - 32
     - out
     - lookup result and flags, see below
   * - ``egress{n}_tvalid``
     - 1
     - out
     - valid
   * - ``egress{n}_tready``
     - 1
     - in
     - ready

Every datagram leaves on its own pipe's egress, unchanged and in arrival order.
Without backpressure every beat leaves exactly 12 ``clk`` cycles after it was accepted at the ingress port (the datagram latency ``L``).
``tvalid`` does not wait for ``tready``, as AXI4-Stream requires.

.. list-table:: ``tuser``, on every beat of a datagram
   :header-rows: 1

   * - bits
     - field
     - description
   * - 15:0
     - handle
     - connection handle of the hit, else 0
   * - 23:16
     - queue
     - host queue of the hit, else 0
   * - 24
     - hit
     - the DCID was found
   * - 25
     - cid_length
     - the first packet's DCID length is not 8
   * - 26
     - malformed
     - last beat only, 0 on the others: the datagram is malformed
   * - 27
     - cid_differs
     - last beat only, 0 on the others: a later packet's DCID differs from the first
   * - 31:28
     - reserved
     - 0

Descriptor egress (per pipe, east edge)
---------------------------------------

Ports ``egress{n}_desc_tdata[127:0]``, ``_desc_tlast``, ``_desc_tvalid`` (out) and ``_desc_tready`` (in).
A descriptor covers one batch: a run of hit datagrams of one connection handle, in arrival order.
Each hit datagram has one completion record, written when its last beat passes the batcher.
A miss has no record.

.. list-table:: completion record, 64 bits
   :header-rows: 1

   * - bits
     - field
   * - 15:0
     - datagram sequence number (per pipe, counts every accepted datagram from 0 after reset, wraps)
   * - 31:16
     - datagram length in bytes
   * - 39:32
     - packets found (saturates at 255)
   * - 40
     - malformed
   * - 41
     - cid_differs
   * - 63:42
     - reserved, 0

.. list-table:: descriptor beat 0
   :header-rows: 1

   * - bits
     - field
   * - 63:0
     - record 0
   * - 79:64
     - connection handle
   * - 87:80
     - host queue of the batch's first record
   * - 92:88
     - record count, 1 to 16
   * - 95:93
     - close reason: 0 cap, 1 timeout, 2 evicted, 3 low free list
   * - 111:96
     - batch sequence number (per pipe, from 0 after reset, wraps)
   * - 127:112
     - reserved, 0

Beat ``k`` (``k`` at least 1) carries record ``2k-1`` in bits 63:0 and record ``2k`` in bits 127:64, with zeros where the batch has no such record.
``desc_tlast`` marks the last beat.

A pipe keeps ``BATCH_SLOTS`` open batches (4, within the supported range 4 to 16), each keyed by its connection handle.
A hit whose handle matches an open batch joins it.
Otherwise it opens a batch in a free slot.
With every slot in use, the oldest open batch closes (reason evicted) and the new batch takes its slot.
A batch also closes when it reaches 16 records (reason cap), when its age since its first record, in cycles in which the pipe advances, reaches the batch timeout (reason timeout), or when more than 120 of the 128 records are held by open batches (reason low, the oldest open batch).
Descriptors leave in the order their batches closed.
Which closes happen in the same cycle, and so the exact split of records between batches under timeout and low free list, is free; every hit datagram is in exactly one descriptor, with records in arrival order.

Commands (top, north edge)
--------------------------

Ports ``cmd_data[127:0]`` and ``cmd_valid`` (in), ``cmd_ready`` (out), valid/ready.
Each accepted command is applied by all eight pipes in the same order, so that the replicas of the tables stay identical.

.. list-table:: ``cmd_data``
   :header-rows: 1

   * - opcode (127:124)
     - command
     - operands
   * - 1
     - install
     - CID in 63:0, handle in 79:64, queue in 87:80
   * - 2
     - remove
     - CID in 63:0
   * - 3
     - stage key
     - key in 70:0, hash select in 72 (0 or 1)
   * - 4
     - load keys
     - none
   * - other
     - invalid, ignored and counted
     -

Bits not named are ignored.

Tables
~~~~~~

Each pipe has two cuckoo tables of 256 buckets with two slots, and a four-entry stash.
Hash ``t`` (``t`` is 0 or 1) of a CID gives its bucket in table ``t``:
bit ``j`` of the bucket index (``j`` from 0 to 7) is the parity of ``cid & key_t[j+63:j]``, where ``key_t`` is the 71-bit key of hash ``t``.
The reset keys are ``key_0 = 71'h5A_C3F0_9E27_B14D_6E85`` and ``key_1 = 71'h33_8D1E_F64A_97C2_05BB``.

An install of CID ``X``:

1. If ``X`` is in either of its buckets or in the stash, its result is updated in place (outcome updated).
2. Else if bucket ``h_0(X)`` of table 0 has a free slot, ``X`` takes the lowest free slot; else the same in bucket ``h_1(X)`` of table 1 (outcome installed).
3. Else if the stash is full, nothing changes (outcome rejected).
4. Else a displacement walk starts with the entry ``E = X`` and table ``t = 0``.
   At step ``s`` (1 to 8), ``E`` replaces the entry in slot ``(s-1) mod 2`` of bucket ``h_t(E)``, and the replaced entry becomes ``E``.
   Then ``t`` becomes ``1-t``, and if bucket ``h_t(E)`` has a free slot, ``E`` takes the lowest one and the walk ends (outcome installed).
   After step 8 ``E`` goes into the lowest free stash entry (outcome stashed).

A remove of ``X`` clears it wherever it is (outcome removed), or changes nothing (outcome not found).
When a remove frees a slot of bucket ``b`` in table ``t``, the lowest stash entry whose bucket in table ``t`` is ``b`` moves into that slot.

Stage key writes the staged key of one hash.
Load keys copies both staged keys into use only when the tables and stash are empty (outcome key loaded), and is otherwise refused (outcome key refused).
The staged keys reset to the reset keys.

After a core reset each pipe clears its tables, which takes 256 ``clk`` cycles after its internal reset ends.
Commands wait in the pipe's command queue until the clear is done.

Capacity: with random CIDs, the first install is rejected at about 71% load (median 725 entries, and 677 to 778 in 90% of random fills under the reset keys).
The walk displaces slot 0 in table 0 and slot 1 in table 1 at every step, so it soon repeats a cycle of entries, and a longer walk would gain little.
Firmware chooses each new server CID so that one of its two buckets has a free slot, and all 1,024 table slots then fill, with the stash as a reserve.
A rejected install never removes an installed entry.

Lookups against commands
~~~~~~~~~~~~~~~~~~~~~~~~

Every lookup sees the tables, the stash and the entry in flight as of one clock edge, and every installed entry is in exactly one of those at every edge.
A lookup therefore never misses an entry that no pending command touches.
A lookup whose datagram is accepted at ingress before a command's handshake at ``cmd`` sees the state before that command.
A lookup whose datagram is accepted 512 or more ``clk`` cycles after the handshake, with every pipe advancing and no other command pending, sees its effect.
A command that follows others gets the same bound, counted from the later of its handshake and the end of the previous command's bound, and a cycle in which any pipe is held starts the 512 cycles again.
Between those, the outcome is either the old or the new result.

Misses (top, north edge)
------------------------

Ports ``miss_data[63:0]``, ``miss_last``, ``miss_valid`` (out) and ``miss_ready`` (in), valid/ready.
Each miss leaves as a record of two beats, sent when the datagram's last beat passes the batcher.

.. list-table:: miss record
   :header-rows: 1

   * - beat
     - bits
     - field
   * - 0
     - 63:0
     - the 8 bytes at the DCID position, as ``cid``
   * - 1
     - 15:0
     - datagram length in bytes
   * - 1
     - 31:16
     - datagram sequence number
   * - 1
     - 34:32
     - pipe
   * - 1
     - 35
     - cid_length
   * - 1
     - 36
     - malformed
   * - 1
     - 63:37
     - reserved, 0

``miss_last`` is high on beat 1.
``miss_valid``, ``miss_data`` and ``miss_last`` hold until ``miss_ready`` takes the beat, and no other beat comes between the two beats of a record.
With ``miss_ready`` high and no other record waiting, the first beat of a record is taken 19 ``clk`` cycles after the datagram's last beat was accepted at ingress (20 for pipes 0 to 3).
Records of one pipe leave in arrival order, and a round-robin arbiter serves every pipe with waiting records at least once in every eight records.
Misses never stall a pipe: a record that finds its pipe's miss queue full is dropped and counted, and the payload still leaves with ``hit`` clear in ``tuser``.
While ``miss_ready`` is held low, each pipe holds six records and drops the later ones.

Register ring (top, north edge)
-------------------------------

Ports ``ring_in_valid``, ``ring_in_data[63:0]`` (in) and ``ring_out_valid``, ``ring_out_data[63:0]`` (out), on ``ring_clk``.
The station passes every message from ``ring_in`` to ``ring_out`` one ``ring_clk`` cycle later, except requests addressed to it.

.. list-table:: ring message
   :header-rows: 1

   * - bits
     - field
     - description
   * - 63:62
     - kind
     - 1 read request, 2 write request, 3 response; 0 passes unchanged
   * - 61:56
     - station
     - station address; this block is station 1
   * - 55:40
     - address
     - register word address
   * - 39:38
     - status
     - in a response: 0 ok, 1 error (core in reset), 2 busy, 3 bad address
   * - 37:32
     - tag
     - returned unchanged in the response
   * - 31:0
     - data
     - write data, or read data in a response

A request addressed to station 1 is taken off the ring.
While the core is in reset or not yet ready, it is answered in its own slot by a response with status ``error``.
While another access of the station is outstanding, it is answered in its own slot with status ``busy``.
Otherwise it crosses to the core, its slot leaves empty, and its response is sent in the first later cycle whose slot is empty.
A response carries the request's station, address and tag, the status, and the read data (0 for a write and for every status but ok).
A crossed access's response is ready within 12 ``ring_clk`` cycles after the station took the request.
The station answers ``busy`` for at most 12 ``ring_clk`` cycles after a response has left, and 16 after a ring reset ends.
It answers ``error`` (or ``busy``, for an access still outstanding) from 4 ``clk`` and 3 ``ring_clk`` cycles after ``rst_n`` falls until at most 24 ``clk`` and 6 ``ring_clk`` cycles after ``rst_n`` rises.

Registers
~~~~~~~~~

All registers are 32 bits.
Counters count events of their own pipe, wrap, and are cleared by a core reset.
A counter read includes every event that its pipe signalled at least 24 ``clk`` cycles before the station took the request, and whether a later event is included is free.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - description
   * - ``0x0000``
     - id
     - RO
     - ``0x5152_5801``
   * - ``0x0001``
     - scratch
     - RW
     - reset 0
   * - ``0x0002``
     - batch_timeout
     - RW
     - cycles, bits 15:0, reset 512, 0 disables the timeout; a write reaches every pipe
   * - ``0x1000 + 0x100 n + i``
     - counter ``i`` of pipe ``n``
     - RO
     - see below
   * - ``0x2000 + 0x100 n``
     - entries
     - RO
     - entries in the tables and stash of pipe ``n``
   * - ``0x2001 + 0x100 n``
     - stash
     - RO
     - entries in the stash of pipe ``n``

Any other address reads 0 with status ``bad address``, and a write to it changes nothing.
A write to a read-only register changes nothing and is answered with status ``ok``.

.. list-table:: counters
   :header-rows: 1

   * - i
     - counts
   * - 0
     - datagrams
   * - 1
     - bytes
   * - 2
     - packets, each datagram's count as in its record (saturates at 255)
   * - 3
     - hits
   * - 4
     - misses
   * - 5
     - miss records dropped
   * - 6
     - malformed datagrams
   * - 7
     - batches closed at the cap
   * - 8
     - batches closed by timeout
   * - 9
     - batches evicted
   * - 10
     - batches closed on a low free list
   * - 11
     - descriptors sent
   * - 12
     - installs: installed
   * - 13
     - installs: updated
   * - 14
     - installs: stashed
   * - 15
     - installs: rejected
   * - 16
     - removes: removed
   * - 17
     - removes: not found
   * - 18
     - keys loaded
   * - 19
     - key loads refused
   * - 20
     - invalid commands

Scan
----

``scan_en`` (in), ``scan_in[K-1:0]`` (in) and ``scan_out[K-1:0]`` (out) are used in mode ``shift`` only.
In mode ``func`` ``scan_en`` is held low.
The chain count ``K`` and the chain order are given in the integration notes.

Partition ports
---------------

Every ``qrx_pipe`` port is registered at its pin: each input drives only flops, at most through the load logic of the port registers, and each output comes straight from a flop.
That load logic is the output register enable for ``out_tready`` and ``desc_tready``, and for ``in_tready`` it sees ``in_tvalid`` and ``in_tlast``, so that ``in_tready`` can fall in the cycle after a one-beat datagram.
The pipe has no synchronizer; its ``rst_n`` is the top's core reset, already synchronized, delayed and distributed.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - edge
     - description
   * - ``clk``
     - 1
     - in
     - north
     - core clock
   * - ``rst_n``
     - 1
     - in
     - north
     - synchronous reset, active low
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 1, 10, 10
     - in, in, out
     - north
     - scan
   * - ``in_tdata``, ``in_tkeep``, ``in_tlast``, ``in_tvalid``
     - 128, 16, 1, 1
     - in
     - west
     - datagram ingress
   * - ``in_tready``
     - 1
     - out
     - west
     - datagram ingress ready
   * - ``out_tdata``, ``out_tkeep``, ``out_tlast``, ``out_tuser``, ``out_tvalid``
     - 128, 16, 1, 32, 1
     - out
     - east
     - payload egress
   * - ``out_tready``
     - 1
     - in
     - east
     - payload egress ready
   * - ``desc_tdata``, ``desc_tlast``, ``desc_tvalid``
     - 128, 1, 1
     - out
     - east
     - descriptor egress
   * - ``desc_tready``
     - 1
     - in
     - east
     - descriptor egress ready
   * - ``cmd_valid``, ``cmd_opcode``, ``cmd_data``
     - 1, 4, 88
     - in
     - north
     - command from the hub, one cycle each: the opcode (bits 127:124 of ``cmd_data`` at the top) and bits 87:0; the top does not pass the reserved bits 123:88
   * - ``cmd_credit``
     - 1
     - out
     - north
     - one pulse for each command taken out of the pipe's four-entry command queue
   * - ``miss_valid``, ``miss_data``
     - 1, 98
     - out
     - north
     - miss record: length 15:0, sequence 31:16, cid_length 32, malformed 33, cid 97:34
   * - ``reg_valid``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - 1, 1, 2, 16
     - in
     - north
     - register request, one cycle each
   * - ``reg_rvalid``, ``reg_rdata``
     - 1, 32
     - out
     - north
     - one response for each request, read data or 0
   * - ``evt_datagram``, ``evt_bytes``, ``evt_packets``
     - 1, 16, 8
     - out
     - north
     - a datagram's last beat passed the batcher, with its length and packet count
   * - ``evt_hit``, ``evt_miss``, ``evt_malformed``
     - 1, 1, 1
     - out
     - north
     - with ``evt_datagram``
   * - ``evt_close``
     - 4
     - out
     - north
     - a batch closed, one-hot by reason: cap, timeout, evicted, low
   * - ``evt_descriptor``
     - 1
     - out
     - north
     - a descriptor's last beat left
   * - ``evt_cmd``
     - 9
     - out
     - north
     - command outcome, one-hot: installed, updated, stashed, rejected, removed, not found, key loaded, key refused, invalid

Pipe registers, on ``reg_addr``: 0 batch_timeout (RW, bits 15:0, reset 512), 1 entries (RO), 2 stash (RO); 3 reads 0.
The hub starts with four command credits for each pipe.
