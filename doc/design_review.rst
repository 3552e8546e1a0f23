QRX design review
=================

Each finding on the first plan of QRX is backed by a concrete failing case.
The plan was changed for every finding, and each change is covered by a named test or run.

.. list-table:: Findings on the first plan
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - 
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A lookup reads its buckets, the insert engine then writes the moving entry to its new bucket and takes the next victim into the in-flight register, and the compare two cycles later finds the entry nowhere. A stash entry moved back to a table fails the same way.
     - serious
     - Stash and entry in flight are compared in the SRAM address cycle, so the lookup sees one snapshot, and every installed entry is in exactly one place at every edge.
     - Murphi model ``lookup_pipeline`` and its R1 copies ``late_inflight_compare`` and ``late_stash_compare``; cases ``r1_inflight_lookup`` and ``r1_stash_order`` in the lookup unit test (run ``cases``) and in testbench run ``test=walk``, which also looks up every entry in every phase of an eight-step walk and of a stash drain, at line rate
   * - R2
     - A 1,350-byte datagram ends in beat 84, but its record was written at cycle 7 or 8 without its length, packet count, a later DCID or a late parse error.
     - serious
     - Records are built at the last beat, the first beat carries the lookup result, and late errors go into the last beat's ``tuser`` and the record.
     - testbench run ``test=parse`` (maximum-length datagrams, coalesced Initial and Handshake with a differing later DCID, a Length varint that overruns the datagram)
   * - R3
     - Eight slots fill together, or two new connections arrive two cycles apart with every slot full, and a record lands in a region not yet read out.
     - serious
     - One map of free words for the records, freed on readout, closes only on complete datagrams, the low close, and readout at twice the write rate.
     - testbench run ``test=batch`` at ``BATCH_SLOTS`` 4 (cap, back-to-back evictions, timeouts, the low close, descriptor backpressure), descriptors checked against the reference model; throughput runs of ``test=workload`` at ``BATCH_SLOTS`` 8 and 16 (``make throughput``)
   * - R4
     - Pipe 3 is held by egress backpressure with six installs queued, a hash-key register write reaches all pipes at once, and pipe 3 places the six under the new key.
     - serious
     - Keys and table controls travel as commands, keys are staged and loaded by one command, refused unless tables and stash are empty.
     - Murphi model ``table_commands`` and its R4 copy ``keys_by_register``; case ``r4_key_register_race`` in testbench run ``test=keys``, which also races a key load against queued installs with one pipe held and then checks that every replica answers every CID alike
   * - R5
     - Two-choice tables of two-slot buckets reject near 90% load, so 1,024 random CIDs give about a hundred rejections.
     - serious
     - Both capacities are specified: with random CIDs about 71% under the specified walk, whose replica-safe victim choice falls short of the 90% of a random one, and all 1,024 with CIDs that firmware chooses.
     - testbench run ``test=tables`` (fill with chosen CIDs, and random CIDs to the first rejection, no installed entry lost)
   * - R6
     - From a random state with ``rst_n`` falling, the synchronizer and the pin register delay the close of ``tready`` and ``tvalid`` by up to four edges, and a ring reset alone leaves ``ring_out_valid`` random for 30 ns.
     - serious
     - Ports close by flops of the synchronized reset within three edges, before the internal reset asserts, so what leaves in those edges comes from logic still running normally. This replaces the first plan's raw-reset gating (second reading, case 4).
     - testbench run ``test=reset`` (assertions that no port accepts or sends while the logic behind it is in reset, from random starts, reset in each cycle of a transfer and of a crossing handshake); testbench run ``test=ring``
   * - R7
     - The trunk reaches pipes 0 and 7 about 150 ps after pipes 3 and 4, port registers spread past 47 ps, slice-to-pipe paths miss hold by about 150 ps, and the ECO's 489 ps egress budget fails by about 37 ps.
     - serious
     - Balanced trunk to every partition clock pin, slice and strip registers on leaves matched to the partitions' insertion, partition budgets against that one reference.
     - flat timing across both levels at SS and FF, both modes, with the port-register skew of the eight pipes reported
   * - R8
     - The regions sum to 175 um plus halos, and 170 x 94 um leaves 3,975 um2 for about 4,800 um2 of final cells.
     - serious
     - Outline from the projected final area, 180 x 100 um, and the block 200 x 920 um. The first synthesis projected 202.5 x 113.1 um, and the outline at RTL freeze is 195.5 x 109.1 um, with the block at 215.5 x 1,003.3 um (QRX specification, section Partition, and run record 'Outline at RTL freeze').
     - first synthesis area, and placed utilization from the project's floorplan check in CI
   * - R9
     - About 130 new command flops on the south strip's frozen leaves raise a leaf's clock-pin slew from about 25 ps to about 95 ps at TT, over the 60 ps bar.
     - serious
     - The base builds six clock leaves and six scan enable buffers in the room kept in the south strip, each with four registers and room for 16 more, and no north leaf clocks only command registers (QRX specification, section Clock tree).
     - the top's target check (room_leaves, room_enables, moved_leaves) on the final top, seen to fail with a room leaf taken out; ECO run, clock-pin slew at TT and the unchanged clock cells
   * - R10
     - An east macro column draws about 3.2 W/mm2, about 2% drop at the top alone under the bump plan, and the targets are set at SS, where 2% is 12.6 mV.
     - serious
     - IR judged at SS, split 0.4% partition and 1.6% top, bump rows or wider M9 straps over the east columns.
     - early IR analysis of both levels at SS, then the sign-off IR check
   * - R11
     - M5 runs north to south, so only M6 carries west-to-east wires over the macro columns.
     - minor
     - The delay line crosses the columns on M6.
     - global-route congestion over the macro columns

A second reading of the changed plan, before the RTL, found four more cases.
Each changed the design as stated in the QRX specification.

.. list-table:: Second reading
   :header-rows: 1
   :widths: 4 40 28 28

   * - 
     - failing case
     - fix
     - covered by
   * - 1
     - With ``egress{n}_tready`` held low through a core reset, the pipe enable keeps the stalled pipeline groups gated, so the synchronous reset never reaches their flops.
     - Every functional clock gate is forced open while the pipe's reset is asserted.
     - testbench run ``test=reset``, with egress ready held low through the reset
   * - 2
     - A DMA engine that waits for ``tvalid`` before raising ``tready`` and an enable taken from the port readies wait for each other, and the pipe hangs.
     - The pipe enable comes from the free space in the egress skids.
     - testbench run ``test=stall``
   * - 3
     - One-beat datagrams in successive cycles start a datagram every cycle, which breaks the one-in-two-cycles rule on which the lookup, the insert engine and the batcher rely.
     - Ingress holds ``tready`` low for one cycle after a one-beat datagram, and longer datagrams keep the full rate.
     - testbench run ``test=parse``
   * - 4
     - Gating the ports with the raw reset sends asynchronous edges to running neighbours and needs a reset-to-port timing exception.
     - Every top port is closed by flops of its domain's synchronized reset, and the internal reset asserts only after the ports are closed.
     - testbench run ``test=reset`` assertions, and the crossing check of the sign-off

Review of the half-width miss links and chained register responses
-------------------------------------------------------------------

We read the half-width miss links, the response chains and the narrower command and register buses against their RTL, before the slice's link register was added.
A testbench of the top with stand-in pipes sent numbered miss records and answered register requests with values known for each pipe, with the checks in the RTL turned on.
No case changed a record, a register value or a status, and none of the three findings below changes an outcome of the design.

.. list-table:: Findings on the half-width miss links and chained register responses
   :header-rows: 1
   :widths: 4 34 8 26 28

   * - 
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - The leaves of the core reset assert in the cycle in which slice 0 answers a read of its ``entries`` register. Slice 0 puts the hit and the data (7) into its chain stage at the first reset edge, slices 1 to 3 pass them on while they are reset, and the chain is clear only after the fifth reset edge. The QRX specification (section Reset control) says that a slice's own part is zero while it is reset and that a chain clears within four stages. The hub is reset throughout, so nothing reaches the master.
     - minor
     - The QRX specification (section Reset control) now gives five edges; the hub is reset throughout them.
     - A core reset in each cycle of an access through both chains, with a check that no stage is set after the fifth reset edge. The core-reset sweep of testbench run ``test=reset`` reads ``id``, which the master answers itself, so no access through the chains is cut there.
   * - L2
     - Testbench run ``test=reset`` starts from random flop values. Before the first reset the leaf of slice 0 is high, ``link_second`` is set and the head of its miss queue is empty, so the new check that a second beat has its record fires at time 0. The run still ends with ``BENCH PASS``, because the verdict counts only the mismatches found by the testbench, and a check that fires fewer than 1,000 times passes unnoticed.
     - minor
     - The testbench turns the checks off at time 0 and on again once the first reset has been low for seven edges of ``clk`` and five of ``ring_clk``, by which the pipes' internal reset and the ring leaf have asserted. Later resets leave them on. The core therefore runs up to 16 cycles after its first reset with the checks still off, until the ring reset has reached its leaf. The verdict still counts only the testbench's own mismatches, because reading the simulator's error count needs a call out of SystemVerilog, which sign-off's design check bars; sign-off fails a run on any failed check by itself, and the four-state simulator's exit status does too.
     - Testbench run ``test=reset`` from a random start, with no check message, and all ten runs from all ones and from a random start. A copy of the slice that sends a miss beat without a credit and a copy of the merge whose ``upper_push`` check is inverted each make their checks fail in run ``test=reset`` after the first reset, which sign-off's bench check fails on; the slice's copy has no mismatch of the testbench, so ``make bench`` alone still prints ``BENCH PASS`` for it.
   * - L3
     - The QRX specification (section Commands) says that the input register's flops for bits 123:88 drive nothing and that synthesis removes them. Since the command port was narrowed, it registers only bits 127:124 and 87:0, so those flops do not exist.
     - minor
     - The QRX specification (section Commands) now says that the input register takes only bits 127:124 and 87:0.
     - The section read against the RTL of the command port.

These cases passed without a fault:

* A record waiting with both credits spent, back-to-back records of one pipe, and all eight pipes missing at random rates with ``miss_ready`` high, random, toggling every cycle or held low.
  Records stayed in order and intact, delivered and dropped records added up to those sent, and each pipe held six records while the port was stalled.
* A core reset at 24 offsets after a burst on every link and 60 random resets under traffic.
  No half record was joined to another and no record from before a reset left after it.
  A beat can still leave in the first cycle of the slice's reset, as before the change, and the merge drops it because it is reset in the same cycle.
* A core reset in each of 70 cycles after the request rose at the crossing, for reads at the far end of both chains, reads and writes of ``batch_timeout`` and a counter read.
  Each access was answered ``ok`` or ``error``, each read of ``entries``, ``stash`` and ``batch_timeout`` that came back ``ok`` carried the right data, and so did the first access after each reset.
* 95 writes and 400 reads at random addresses, with owners at both ends of both chains in random order and each write followed at once by a read.
* A ring reset at 40 points of an access, and 40 commands with random reserved bits, which all pipes took with bits 123:88 clear and all other bits intact.
* Latency and rate as the specification then gave them: the first beat 8 cycles after ``miss_valid`` (9 for pipes 0 to 3), the credit back after 6 cycles (8), one pipe alone at one record in 3 cycles (4), and all groups of two or three pipes, pipes 0 to 3, pipes 4 to 7 and all eight at the port limit of one record in two cycles.
  With the link and skid registers added below, the QRX specification, section Miss merge, gives the first beat after 9 cycles (10), the credit back after 8 (10) and one pipe alone at one record every 4 cycles (5).
* Behind a link stage both queues of a pipe hold the true value at the head and the complement at the tail, and without a stage the reverse, as before the change.
* The wire counts of the run record and of the specification's table follow exactly from the RTL, with 692 wires over pipe 7 and 70 response wires into channel 3/4.

A copy of the slice that sends without a credit made the credit and queue checks of the RTL fire, and a copy of the hub that collects answers without clearing at the request failed the register reads, so the testbench sees both faults.

After this review the slice's link register and the merge's skid register were added, and the same testbench found that pairs of pipes no longer reach the port's limit: a pair with one of pipes 0 to 3, each missing in every other cycle, carries 800 records in 2,000 cycles.
The QRX specification (section Miss merge) now gives that rate, and ``make miss-link`` measures it, with three pipes at the limit.

Review of the base's closure and the ECO
----------------------------------------

A reading of the base and of the first ECO found the faults below in the layout and its scripts, not in the RTL.
Each is covered by a named run or check.

.. list-table:: Closure and ECO findings
   :header-rows: 1
   :widths: 4 34 32 30

   * - 
     - finding
     - fix
     - covered by
   * - C1
     - Flat timing failed (setup -28.0 ps at SS), and the routed pipe clock pins spread over 33 ps where the balance aimed them within 5 ps.
     - The balance reads SS alone, aims the register branches at the pipes' mean pin plus the partition's mean register arrival, and trims on the global and the extracted routes.
     - ``make flat`` (all checks, both modes, SS and FF) on the final base; run record of flat timing
   * - C2
     - The router's parasitics read 266 ps on the ECO's command path where sign-off's read 346 ps, and the ECO answered with a net derate.
     - Both extractors were measured at both levels, the top's last repair round and final report time the open extractor that sign-off runs, and the derate is gone.
     - run record of the extraction correlation; the ECO's final report against the top ECO's sign-off slack
   * - C3
     - Up to nine hold buffers on datagram port paths, and the top grew from 26,694 to 57,364 cells (run record 'Cells added to the top by the layout flow').
     - Hold padding only where FF needs it.
     - ``make additions-top`` (hold buffers 14,465 to 7,498, none left on the egress data)
   * - C4
     - The base gave the ECO no clock or scan room in the south strip (R9).
     - Six room leaves and six scan enable buffers in the kept room.
     - the top's target check, seen to fail with a room leaf taken out
   * - C5
     - CI took 33 minutes and lacked coverage and the partition's mutants.
     - Pinned lanes, coverage and mutants at both levels.
     - ``.ci/run`` on a clean clone with an empty HOME
   * - C6
     - ``make signoff`` had never run from a clean checkout.
     - One run from a clean checkout.
     - run record of the clean ``make signoff``
   * - E1
     - The top ECO added six clock leaf buffers under ``u_cmd_port``, which the frozen check's ``except`` hid.
     - The moved registers hang on the base's room leaves and scan enable buffers, and ``except`` names only the moved registers.
     - sign-off's frozen check of the top ECO, with ``except = ["u_cmd_port.*"]`` matching no added cell
   * - E2
     - The moved registers read the core reset from another copy of its leaf register, so equiv and rtl failed on 80 registers.
     - Every driver stays as in the base, and the repairs buffer the longer nets.
     - sign-off's equiv and rtl checks of the top ECO; ``make cycle-exact``
   * - E3
     - The command chain to the hub missed setup by 125.3 ps, with 14 repeaters against the base's 6, and ``cmd_valid`` and the egress readies missed too.
     - The moved registers sit one buffer higher, on the room leaves, the last round times the sign-off extraction, and hold repair keeps the setup margin, so no hold buffer takes an egress ready's setup.
     - the top ECO's sign-off slack check; run record of the top ECO on the base's room
   * - E4
     - The ECO's whole run of the top was not recorded.
     - Every deciding whole run uses ``--record``.
     - the top ECO's recorded sign-off figures (run record 'Sign-off of the first full pass', section Top ECO on the frozen base)
   * - E5
     - The ECO revision was judged only level by level. Flat, with the budgets counted from the mean arrival of all the block's registers, it misses setup by 11.5 ps at SS on the command inputs and by 9.1 ps on the egress readies of pipe 6. The room leaves hang on the wire-heavy south spine, so the moved registers are clocked 80 ps early at SS and 60 ps late at FF against the reference.
     - Closed since ee3e713, and in the clean ``make signoff`` of de6d998: the top ECO ends with a hold recovery stage that takes out the hold buffers, the base's and the ECO's, that the datagram, command and ready inputs carry beyond what the top's own hold at FF asks, each input kept at the margin on the sign-off extraction.
     - ``make flat-eco``, a step of ``make signoff`` since de6d998 (run record 'Flat timing of the ECO revision', section Hold recovery on the input paths): setup +1.2 ps at SS, hold +10.1 ps at FF
