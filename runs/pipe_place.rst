Partition placement on the first RTL
====================================

We ran the partition flow through placement (``make place-pipe``) on the first RTL of ``qrx_pipe`` that elaborates, at 941 ps and SS, with the constraints of mode ``func`` and an ideal clock.
The RTL was commit 33f9b68 with the insert engine, the lookup unit and the command queue as they stood in the working tree, before their commits.
The SRAM timing rests on the kit's typical-only models, so every slack through a macro is an estimate.

Synthesis
---------

Synthesis gave 37,222 cells, of which 9,533 are registers, and 5.7% SLVT.
That is half again the planned 25,000 cells and 6,000 flops.

.. list-table:: Registers by unit
   :header-rows: 1

   * - unit
     - registers
   * - ``u_lookup`` (insert engine 600, command queue 469, hash keys 284)
     - 2,319
   * - ``u_batcher``
     - 2,275
   * - ``u_delay``
     - 1,472
   * - ``u_splitter``
     - 1,311
   * - ``u_egress``
     - 929
   * - ``u_ingress``
     - 442
   * - ``u_meta``, ``u_user``, ``u_regs`` and the pipe's own
     - 705

The floorplan step projects the final area from the synthesis area, as the specification plans it:

.. code-block:: text

   PROJECTION synthesis 5573 um2, 9533 flops to scan 695, hold buffers for 568 SRAM inputs 207, growth 15%
   PROJECTION final cells 7446 um2, macros 4494 um2, core 22528 um2 at 53%: 201.42 x 112.05 um

The core is therefore 201.4 x 112.1 um, against the planned 180 x 100 um.

Region widths
-------------

The first placement used the planned region shares (west 38, lookup 39, east 44 of the logic width).
Its picture showed the west 30 um of the core nearly empty: the ingress pin registers stood at the west pins and the splitter and hashes gathered against ``u_key0``.
The global route overflowed by 13 tracks, mostly at the pin edge of ``u_key0`` (x = 64 um), where the lookup region was crowded.

We moved width from the west region to the lookup and east regions (shares 30, 42 and 49), which places ``u_key0`` 9 um further west.

.. list-table::
   :header-rows: 1

   * - run
     - west, lookup, east (um)
     - WNS (ps)
     - TNS (ps)
     - HPWL (um)
     - overflow (tracks)
   * - planned shares
     - 45.0, 46.2, 52.1
     - 59.6
     - 0
     - 303,925
     - 13
   * - 30, 42, 49
     - 35.5, 49.7, 58.0
     - 61.9
     - 0
     - 284,970
     - 2

The worst path lies in the splitter: ``u_splitter.walk_bytes[46]`` to ``u_splitter.field_var_next[5][15]``, 22 cells, arriving at 829 ps with 62 ps of slack.
It is the remaining-byte walk that the specification names as a risk, and it meets the period without help from the layout.

.. image:: pipe_place.png

Checks
------

The flow checks, the target check and the equivalence check were run on the placed design (``make ci-flow``).
The placement, supplies and constraints of both modes passed, and the placed netlist was proved equal to the RTL with ``scan_en`` at 0 in 13 s.
The target check passes every item but one:

.. code-block:: text

   TARGET placed_utilization     pass     48.9% (at most 53% before the tree and routing)
   TARGET scan_chains            FAIL     1191, 1192, 1191, 1192, 1192, 1191, 1192, 1192 (8 chains through every flop, at most 1000 each)
   TARGET slvt_share             pass     5.4% of 40770 cells (at most 25%)

The early sign-off run (``signoff run signoff/qrx_pipe.toml --early build/qrx_pipe/place.def``) gave SIGNOFF PARTIAL with placement, exceptions, constrained and sdc passing in both modes.
It ran with a configuration that adds the files, the two modes and the partition's port budgets to the committed one (see Open).

Each check was also shown to fail once on a planted fault, in copies of the placed database outside the repository:

.. list-table::
   :header-rows: 1

   * - fault
     - result
   * - a constraint naming ``in_tuser*``, which the partition lacks
     - ``port 'in_tuser*' not found``, the check stops
   * - ``evt_*`` outputs left without an output delay
     - ``42 unconstrained endpoint(s), first evt_bytes[0]``
   * - ``u_rec`` moved onto the result SRAMs
     - ``u_lookup.u_res1.u_ram overlaps u_batcher.u_rec.u_macro``
   * - the VDD pin of one flop disconnected
     - ``miss_data[46]$_SDFF_PP0_/VDD is on no supply net``
   * - ``u_key1`` turned to MY
     - ``key1_orientation FAIL MY (R0)``
   * - one XOR cell of the placed netlist turned into XNOR
     - ``NOT-EQUIVALENT (exit 1)``

Open
----

* With 9,533 flops, eight chains hold about 1,192 flops each, over the limit of about 1,000. Ten chains (about 953 flops) need ``scan_in`` and ``scan_out`` of ten bits at the partition and 80 pipe chains at the top.
* The outline of 201 x 112 um does not fit the block's plan of 100 um partition rows. Either the block plan takes the larger partition, or the partition shrinks (``BATCH_SLOTS`` and the register count of the batcher and delay line), or it runs above 53%.
* The sign-off configuration of the partition needs the synthesis netlist and the placed DEF under ``[files]``, the modes ``func`` and ``shift`` on ``constraints/qrx_pipe.sdc``, the scan ports under ``[[inserted]]`` and the port budgets of that file as ``[[timing.port]]`` entries, before CI can run the early check.
* Hold, the clock tree, routing and IR drop were not run. The hold figure in the run table is taken with an ideal clock and no hold repair.
