Survivors of the partition's mutant draw
========================================

The sign-off mutant draw on ``qrx_pipe`` passed both of its bars and left four mutants that no bench run caught (numbers 13, 27, 31 and 108 of its list).
We applied each by hand to a copy of the committed RTL, built the bench from the copy and ran all ten runs.
Every run passes on every copy, as in the draw.
Each of the four turns out to change no port of the block under any input that the QRX interface allows, so no test could catch it and none was changed.

Three of the four sit in one copy of an unrolled loop, which the draw's netlist shows by the constant next to the changed cell.
The hand copies change the same line for that copy alone, because the line changed for every copy is caught at once (see the last table).

.. list-table:: Survivors
   :header-rows: 1

   * - mutant
     - place
     - change as the draw gives it
     - effect in the design
   * - 13
     - ``qrx_delay.sv`` line 25, instance ``u_meta``
     - reset stuck at 0 as the condition of the reset loop
     - the four result stages shift during reset instead of clearing
   * - 27
     - ``qrx_splitter.sv`` line 392
     - bit 2 of the index of ``field_var_exit[x]`` inverted
     - for a Token Length at byte 11 and a successor at byte 1 only, the walk reads ``field_var_exit[15]`` in place of ``field_var_exit[11]``
   * - 31
     - ``qrx_splitter.sv`` line 432
     - the value of ``packet_here`` in the branch ``if (!beat_present[x])`` stuck at 0
     - at byte 12 only, a packet start past the end of the last beat drops a packet start found at a lower byte of the same beat
   * - 108
     - ``qrx_batcher.sv`` line 377
     - ``chain_after_read`` inverted in ``closing && chain_after_read``
     - for word 94 of ``u_rec`` only, the tail of the readout chain is linked to the new header when the chain empties, and left unlinked while it still holds words

Mutant 13
---------

The splitter's result register feeds the first stage of ``u_meta`` and is itself cleared at the first edge of the pipe's reset, and the stages' clock gate is open while reset lasts.
In the mutant the four stages therefore hold zeros after five edges of reset, which is the state the original has.
The pipe's reset lasts 31 edges under the shortest core reset of 32 cycles (QRX specification, section Reset control), and a monitor in a copy of the RTL saw 31 to 599 edges in the ten runs.
The only shorter ones were single edges in the reset run's random start, which a full reset follows before any port opens.
During reset every register that reads a stage (the ``tuser`` register, the batcher's match register, the miss and event registers) is held in reset as well.

The mutant could differ only after a pipe reset shorter than five edges, which the top never gives under a core reset of the allowed length.
Even then an old value never travels with a valid beat, because each stage is loaded as its beat leaves stage 4, and every valid beat after a reset entered after it.
Old values would show only on the pipe's ``miss_data``, ``evt_bytes`` and ``evt_packets`` while ``miss_valid`` and ``evt_datagram`` are low, and the slice and the counters ignore those.

Mutant 27
---------

A Token Length varint at byte ``x`` of a beat either ends inside the beat or leaves it.
``field_var_exit[x]`` tells which, and ``field_var_next[x]`` holds the offset of the next field from the start of the following beat.
For byte 11 a varint whose next field stays in the beat puts that field at byte 12 to 15, so the term of line 392 that points at byte 1 is always 0 in the original.
The mutant reads ``field_var_exit[15]`` instead, and a varint at byte 15 always reaches the next beat, so that register is 1 after every edge out of reset.
In the reset state ``beat_present`` is 0, which holds the term at 0 there too.
The term is constant 0 in both, and only a relation between registers loaded at the same edge shows it, which the draw's prover did not find in its time.

Mutant 31
---------

The walk enters each beat at one byte, held one-hot in ``walk_entry``, and leaves it from at most one field, because each field that it visits in a beat leads either to the next field of that beat or out of the beat.
The mutant can differ only when a packet start is visited at byte 12 and at a lower byte of the same beat, which needs two bits of ``walk_entry``.
The changed line does not feed ``walk_entry``, so the invariant holds in the mutant as well.

Mutant 108
----------

The free map hands out the lowest free word, so word 94 is taken only while words 0 to 93 are all held.
In each advancing cycle at most one word is taken (a record or a header, never both), and while the readout chain holds any word, one word is read and freed per advancing cycle.
The number of held words can therefore rise only while the chain is empty.
It is then made up of the records of the open batches, at most 15 in each of the 4 slots, and of the few records that arrive before a closed batch gets its header.
With ``BATCH_SLOTS`` at 4 no more than about 64 words are ever held, no batch ends on word 94, and the changed update never fires.
A monitor in a copy of the RTL found word 63 as the highest taken over the ten runs, in the batch run.

With 7 slots or more the word is within reach and the mutant is a real fault.
On a copy with 16 slots, as the throughput target builds it, the workload run fails on it.
With 8 slots the batch run takes words up to 123, but no batch that ends on word 94 is followed by another close, and both runs pass.

.. code-block:: text

   BATCH_SLOTS 16, workload run
   cycle 5756: pipe 0 descriptor 107 (handle 03e2, 0 records, reason 0): record count out of range
   455 more mismatches like: pipe # descriptor # (handle #, # records, reason #): record # (#) names sequence #, which is no undelivered hit

Proofs of the splitter terms
----------------------------

The equivalence checker, given the splitter against a synthesized copy of mutant 27 from reset, found no relation between the registers within a budget of 900 s and gave no answer.
The arguments for mutants 27 and 31 were therefore checked with ABC's PDR, which the draw's own checks also use, on the splitter alone.
Its clock gate was replaced by the plain clock, so that every edge is enabled, and every input, reset included, was free in every cycle from a start of zeros.
This covers every state that a reset leads to and every sequence of advancing cycles.
Two terms that datagrams do reach were given to the same set-up first, to show that it reaches them.

.. list-table::
   :header-rows: 1

   * - property
     - result
   * - line 392 term for byte 11 and byte 1, original (``field_var_exit[11]``) is never 1
     - proved, invariant of 66 clauses, 0.2 s
   * - the same term in mutant 27 (``field_var_exit[15]``) is never 1
     - proved, invariant of 71 clauses, 0.3 s
   * - ``walk_entry`` never has two bits set
     - proved, invariant of 120 clauses, 417 s
   * - Token Length at byte 11 with its Length varint at byte 13
     - reached in 3 cycles
   * - packet start at byte 12 past the end of the last beat
     - reached in 11 cycles

Hand copies
-----------

Each copy is the committed RTL with one line changed, built as the bench target builds it and run with the plusargs of the design's bench entries.

.. list-table::
   :header-rows: 1

   * - mutant
     - line in the copy
     - draw
     - ten runs on the copy
   * - 13
     - ``if (WIDTH == 107 ? 1'b0 : reset) begin`` (``u_meta`` alone is 107 bits wide)
     - survived
     - all pass
   * - 27
     - ``~field_var_exit[(x == 11 && y == 1) ? 15 : x]``
     - survived
     - all pass
   * - 31
     - ``stop = stop | ~end_on_boundary[x]; if (x == 12) packet_here = 1'b0;``
     - survived
     - all pass
   * - 108
     - ``closing && (i == 94 ? !chain_after_read : chain_after_read)``
     - survived
     - all pass
   * - 27 in every copy of the loop
     - ``~field_var_exit[x == 11 ? 15 : x]``
     - not drawn
     - the parse run fails with ``pipe 4 walk of 5 packets, ending 1 at offset 0 ... last tuser malformed 1 cid_differs 0, expected 1 and 1 to 1``
   * - 108 in every copy of the loop
     - ``closing && !chain_after_read``
     - not drawn
     - all ten runs fail, the workload run with ``pipe 1 descriptor 1 (handle 010a, 1 records, reason 2): record 0 (00000000416b010a) names sequence 266, which is no undelivered hit``

The unchanged RTL passes all ten runs (``make bench``, pinned to four cores).

Open points
-----------

* The arguments for mutants 13 and 108 rest on the reasoning above and on the measured peaks, with no proof.
* The next draw will list all four as survivors again unless its prover finds the invariants.
* No run catches mutant 108 with 8 slots, because no batch that ends on word 94 is followed by another close there.
  A batch run that ends batches on every word of a nearly full record memory would close that gap for the larger slot counts.
