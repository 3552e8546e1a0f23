QRX design review
=================

The first plan of QRX was read by reviewers who had no part in it, and each finding is backed by a concrete failing case.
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
     - One free list of records, freed on readout, closes only on complete datagrams, a close on a low free list, and readout at twice the write rate.
     - testbench run ``test=batch`` at ``BATCH_SLOTS`` 4 (cap, back-to-back evictions, timeouts, low free list, descriptor backpressure), descriptors checked against the reference model; throughput runs of ``test=workload`` at ``BATCH_SLOTS`` 8 and 16 (``make throughput``)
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
     - Outline from the projected final area, 180 x 100 um, and the block 200 x 920 um. The first synthesis projects 202.5 x 113.1 um, which the specification adopts, with the block at 222.5 x 1,023.8 um (QRX specification, section Partition).
     - first synthesis area, and placed utilization from the project's floorplan check in CI
   * - R9
     - About 130 new command flops on the south strip's frozen leaves raise a leaf's clock-pin slew from about 25 ps to about 95 ps at TT, over the 60 ps bar.
     - serious
     - South strip leaves are built with headroom and the new flops are spread over them.
     - ECO run, clock-pin slew at TT and the unchanged clock cells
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
