Half-width miss links and chained register responses
=====================================================

The run record Congestion of the north-south buses left two of its causes to the RTL (section Open).
The miss links were 98 data bits, a valid and a credit wide, 700 of the 1,131 wires that cross pipe 7.
Each slice also returned its own 34-bit register response straight to the hub, 272 wires into channel 3/4, and slice 7's crossed about 500 um in one cycle.
Sign-off's structure check on the partition adds a third: 52 unread inputs, ``cmd_data[123:88]`` and ``reg_wdata[31:16]``, which the top carried to every pipe.

What we changed
---------------

* A miss link now has 49 data bits, ``valid``, ``last`` and the credit, 52 wires.
  The slice sends bits 97:49 of the head record and then bits 48:0 with ``last`` set, in consecutive cycles, spends the credit on the first beat and pops the record with the second.
  In the north strip ``last`` steers each beat into an upper or a lower queue of two entries per pipe, and the merge returns the credit with the record's second beat on the port, as before.
  The register stage of links 0 to 3 and the queues keep their polarity scheme.
* The slices answer on two chains, slices 0 to 3 north and slices 7 to 4 south, with a register in every slice.
  The tags travel as levels (``all`` and ``any``), while the hit and the data are sent once, a cycle ahead of the slice's new tag, and the hub collects them from the request on.
* The partition takes ``cmd_opcode[3:0]``, ``cmd_data[87:0]`` and ``reg_wdata[15:0]``.
  The hub, the slices and the register master carry only those bits, and the top ignores ``cmd_data[123:88]`` after its command input register.

New checks sit in the RTL: the slice's credit bound, a first beat always followed by a second, no push into a full queue, a lower half never ahead of its upper half, and a response word whose ``all`` implies ``any`` and whose data is zero without a hit.

Wires across the partitions
---------------------------

Counted from the RTL for the buses that cross each partition from south to north: miss links, commands with their credits, register requests and register responses.

.. list-table::
   :header-rows: 1

   * - pipe
     - before
     - after
   * - 0
     - 315
     - 216
   * - 1
     - 450
     - 269
   * - 2
     - 585
     - 322
   * - 3
     - 720
     - 375
   * - 4
     - 936
     - 539
   * - 5
     - 1,001
     - 590
   * - 6
     - 1,066
     - 641
   * - 7
     - 1,131
     - 692

Over pipe 7 the links drop from 700 to 364 wires, the command bus and its credit from 260 to 188, the register requests from 102 to 70, and the responses from 69 to 70.
Channel 3/4 takes 70 response wires instead of 272.

Bench and synthesis
-------------------

``make bench`` passes all ten runs, and ``make throughput`` passes at 8 and 16 batch slots (1.0000 beats and 0.5000 datagrams per cycle, latency 12, spread 0).
The runs take at most 4% more cycles, most of it in register accesses (ring run 23,319 cycles before, 24,297 after).
Switched copies of the RTL failed the ring run as they should: with the hub ending an access on the south chain alone (``read of register 1500 gave status 3``) and with the hub collecting answers without clearing at the request (``write response ... carries data``).

Synthesis with the pipe as a black box:

.. code-block:: text

   before  [FLOW-040] 25544 cells, 14866 of them registers, area 5338.5; the clock of 941 ps is met with 0 ps to spare
   after   [FLOW-040] 25456 cells, 14122 of them registers, area 5179.6; the clock of 941 ps is met with 1 ps to spare

.. list-table::
   :header-rows: 1

   * - netlist
     - cells (cell mix)
     - registers
     - SLVT
   * - before
     - 25,536
     - 14,866
     - 1.4%
   * - after
     - 25,448
     - 14,122
     - 1.4%

The first form of the chain held each slice's hit and data in registers of its own and gave 26,095 cells, over the specification's ceiling of 26,000.
Sending each answer once and collecting it in the hub took those 33 registers and their hold logic out of every slice.
The choice of half on each link costs two cells a bit in the top's synthesis (an OA21x2 and an OR2x2, 98 cells a slice), against one in the slice synthesized alone.
Synthesis's own timing without wires still ends at ``miss_ready`` into ``miss_data`` through the unbuffered port enable, -122.8 ps after against -111.6 ps before.

What it costs and what is open
------------------------------

* A record reaches ``miss_data`` one cycle later (8 cycles after the pipe's ``miss_valid`` for pipes 4 to 7, 9 for pipes 0 to 3).
* The credit loop grows by a cycle, so one pipe missing alone sends at most a record every 3 cycles instead of 2.5 (every 4 instead of 3.5 for pipes 0 to 3).
  With two pipes missing, the port is the limit as before.
  The bench does not check this rate, and a simulation of one slice, its link and the merge alone, with 400 records at one in two cycles on pipe 7, gave 269 records out against 322 before.
* A register access takes up to four core cycles longer.
  Neither the register master nor the ring station has a timeout.
* No placement has been run on this RTL.
  The partition must be rebuilt for its new ports, and until then its abstract and timing views do not match the top.
* ``qrx_pipe_regs`` still registers 32 bits of write data, the upper 16 now tied to zero, because only the partition's ports and wiring were in scope.
  The partition's synthesis has not been run to see whether it keeps those flops.
