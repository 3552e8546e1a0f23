Flat timing of the block on the clock-tree top
==============================================

We timed QRX flat for the first time: the top's clock-tree netlist (``build/qrx_top/cts.v``, the tree with every clock gate copied per run of 16 registers) with the eight routed partitions linked as levels of hierarchy from ``build/qrx_pipe/final.v``.
Each partition instance reads the partition's SPEF with ``read_spef -path u_pipeN``, and the top's constraints are read in both modes, one session a corner, at SS and FF.
The top is not routed yet, so its wires are estimated from placement and written as a SPEF of their own.
Beside the flat sessions, the partition alone and the top alone on the partition's views are timed from the same parasitics, so that the difference at the partition edge shows what each level's own timing does not see.

.. code-block:: text

   make -f Makefile -f flow/flat/flat.mk spef-pipe CPUS=7-10 THREADS=4
   make -f Makefile -f flow/flat/flat.mk flat CPUS=7-10 THREADS=4
   make -f Makefile -f flow/flat/flat.mk flat-pipe CPUS=7-10 THREADS=4

Parasitics
----------

The partition's SPEF is extracted once from ``final.odb`` with the kit's rules, which hold a single process model, so one file (``build/qrx_pipe/qrx_pipe.spef``) serves SS and FF.
It holds 43,607 of the partition's 43,762 nets and takes 8 s.
The top's estimate leaves out nets held constant by case analysis, so the scan enable's case analysis is lifted before the estimate and its buffer tree gets wires too (56,938 nets in ``build/flat/top_cts.spef``).
In every session, every part (the top and each partition) had 100.00% of its nets with a load annotated.

The top's constraints name no SRAM, so the flat session adds the partition's 10% SRAM derate.

Limits
------

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - reason
   * - worst setup and hold slack, flat and each level alone, every crossing
     - 0 ps
     - the constraints already hold 28 ps of setup and 8 ps of hold uncertainty for skew, so no margin is added
   * - offset of any port register of any pipe (ingress, egress, commands) from the mean arrival of all registers
     - 47.05 ps
     - sign-off's bar on port registers in ASAP7, 5% of the 941 ps period, which the port spread of R7 broke; arrival does not change with the mode, so the bar holds in ``shift`` too
   * - hold slack that the top alone shows at a partition edge beyond flat timing
     - 5 ps
     - the hold margin that the top keeps for what the partition's view does not see
   * - nets with a load that a SPEF annotates, per part
     - 99%
     - extraction and the estimate cover every such net, so fewer means a SPEF of another netlist or a cut one

The top's clock skew and insertion, and the difference between the partition's budgets and flat timing, are reported without a limit, because the slacks above already judge their effect.

Results
-------

.. list-table:: Flat, top at its clock-tree stage with estimated wires (ps)
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
     - worst crossing, setup
     - worst crossing, hold
     - port register offset
     - mean of all registers
     - mean of the top's registers
   * - func, SS
     - -218.3
     - -13.4
     - -19.5
     - 7.5
     - 41.4
     - 599.7
     - 661.3
   * - func, FF
     - 31.0
     - -17.3
     - 249.3
     - -10.5
     - 19.5
     - 346.6
     - 368.2
   * - shift, SS
     - 238.5
     - -13.4
     - 6,915.5
     - 7.5
     - 41.4
     - 599.7
     - 661.3
   * - shift, FF
     - 617.6
     - -17.3
     - 7,184.3
     - -10.5
     - 19.5
     - 346.6
     - 368.2

.. list-table:: Each level alone against flat (ps)
   :header-rows: 1

   * - timing
     - setup, SS
     - hold, SS
     - hold, FF
   * - partition, its flow's final stage (``final.figures``)
     - 35.0
     - 26.1
     - 8.1
   * - partition alone, from ``final.v`` and its SPEF
     - 35.0
     - 25.0
     - 7.0
   * - top alone on the partition's views
     - -218.3
     - 10.5
     - -14.9
   * - flat
     - -218.3
     - -13.4
     - -17.3

The partition alone passes every check (``make flat-pipe``, 32 checks), within 1.1 ps of its own flow's figures.

The setup miss of -218.3 ps is the top's own path from ``g_slice[7].u_slice.resp_rdata[5]`` to ``u_hub.resp_rdata[5]``, the same alone and flat, and crosses no partition edge.

The flat hold misses all start at a top input port:

.. code-block:: text

   SS  -13.4  miss_ready to u_miss_merge.miss_data[58]$_DFFE_PP_/D, launched at 555.4, captured at 730.4
   FF  -17.3  cmd_valid to u_cmd_port.data_complement[63]$_SDFF_PP1_/D
   FF  -10.5  ingress0_tlast to u_pipe0/u_ingress.pin_beat[144]$_SDFF_PP0_/D

They come from the reference of the port budgets, not from the crossing.
Read flat, the constraints take the register nearest the mean of all 88,676 registers, most of them in the pipes, and that mean lies 61.6 ps (SS) and 21.6 ps (FF) before the mean of the top's own registers, from which the top alone counts.
The pipes' registers average 568.7 ps (u_pipe7) to 597.6 ps (u_pipe2) at SS, against 661.3 ps for the top's, so the top's registers clock 64 to 93 ps after the pipes'.
Whether the block's port budgets count from the mean of all its registers or from the top's own must be settled before these paths are repaired, and with the top's registers matched to the pipes' the two would agree.
The same reference moves the functional scan input ``scan_in[78]`` into ``u_pipe7`` to -19.5 ps at SS (-86.2 ps in the top alone at the view's pin).

Slices and pipes
~~~~~~~~~~~~~~~~

Every path from a slice register into its pipe and back meets setup and hold in both modes.
Hold out of the pipes is the tight direction, because the slice registers clock after the pipe registers.

.. list-table:: Hold from slice registers into each pipe and back, flat, mode ``func`` (ps)
   :header-rows: 1

   * - path
     - u_pipe0
     - u_pipe1
     - u_pipe2
     - u_pipe3
     - u_pipe4
     - u_pipe5
     - u_pipe6
     - u_pipe7
   * - into, SS
     - 187.8
     - 190.2
     - 169.3
     - 170.6
     - 163.6
     - 177.1
     - 179.8
     - 229.7
   * - out, SS
     - 14.9
     - 10.6
     - 22.3
     - 18.1
     - 17.8
     - 10.2
     - 19.0
     - 19.0
   * - into, FF
     - 69.2
     - 73.1
     - 63.6
     - 64.3
     - 60.7
     - 67.6
     - 68.6
     - 92.2
   * - out, FF
     - 13.1
     - 9.5
     - 14.3
     - 13.7
     - 9.9
     - 9.3
     - 12.8
     - 12.8

The least setup slack into a pipe is 9.8 ps, from ``g_slice[6].u_slice.pipe_reg_wdata[1]`` to ``u_pipe6/u_regs.request_wdata[1]`` at SS.

Clocks
~~~~~~

The port registers of all eight pipes lie within 41.4 ps of the mean at SS (``u_pipe7/u_egress.u_payload.out_word[14]``) and 19.5 ps at FF, under the 47.05 ps bar, and they spread over 49.8 ps and 28.8 ps.
Pipes 0 and 7 sit 28 ps before pipes 2 to 4 at SS, which follows the top's tree (pipe clock pins at 379.6 and 379.2 ps against 402.1 ps for pipes 2 and 3).
The top's own registers average 661.3 ps at SS and span 86.0 ps (368.2 ps and 105.8 ps at FF).

What the views hide
~~~~~~~~~~~~~~~~~~~

The top alone on the partition's views shows at most 1.2 ps more slack at a partition edge than flat timing, so the views are faithful and pass the 5 ps bar.
The partition's own budgets show 76.6 ps (SS) and 24.5 ps (FF) more hold on its outputs than flat timing, because the budgets assume a capture at the pipe's mean arrival and the slice registers clock later.
The flat hold on those paths is still +10.2 ps and +9.3 ps.

A bad input
-----------

The partition alone passes on its SPEF and fails on a damaged one, and a missing netlist stops the flat run with a FAIL.

.. list-table::
   :header-rows: 1

   * - run
     - input
     - verdict
   * - ``flat-pipe``
     - ``qrx_pipe.spef``
     - PASS, 32 checks
   * - ``flat-pipe``
     - the first 21,800 of its 43,607 nets
     - FAIL, 12 of 32: 50.74% of nets annotated, hold -2.1 ps (SS) and -6.7 ps (FF)
   * - ``flat-pipe``
     - the file cut at 30 MB, inside a net
     - FAIL, 4 of 4: no session can run
   * - ``flat`` with ``FLAT_TOP_STAGE=final``
     - no top database or netlist of that stage
     - FAIL, 8 of 8: no session can run

.. code-block:: text

   FAIL pipe/func/SS/annotated.pipe: 50.74% of nets annotated
   FAIL pipe_func_SS/run: cannot run ([ERROR STA-1670] build/flat/bad/qrx_pipe_cut.spef line 1197253, syntax error at the end of the file.)
   FAIL flat_func_SS/run: cannot run ([ERROR ORD-2008] cannot read build/qrx_top/final.v: No such file or directory (os error 2))

Run time
--------

The twelve sessions of ``make flat`` took 302 s on four cores (249 s in an earlier run of the same inputs).
A flat session takes about 45 s and 2.2 GB, and a session of the partition or the top alone about 6 s and under 0.6 GB.

Routed top
----------

On the first routed top (final stage, extracted like the partition) the script failed: setup -35.4 ps at the egress ports and hold -11.2 ps at SS, and a port-register offset of 54.1 ps, because the pipes with the longest padding chains got their clock up to 62 ps after pipes 0 and 7 (run record of the first routed top).
After the clock script counted the chains' routed delay, every check passed:

.. code-block:: text

   FLAT flat func SS setup 20.6 hold 15.1
   FLAT flat func FF setup 229.3 hold 2.0
   FLAT flat shift SS setup 320.6 hold 15.1
   FLAT flat shift FF setup 644.4 hold 2.0
   FLAT TIMING PASS: 388 checks (pipe, top, flat)

The pipes' mean register arrivals lie between 527.0 and 562.1 ps at SS, the port-register offset is 33.3 ps, and every slice-to-pipe path meets setup and hold in both directions.

Second pass
-----------

On the top of commit e89acab (M8 at twice the density, paired M7 straps, the register branch of channel 3/4 aimed 35 ps later) the script fails one check in each of two sessions:

.. code-block:: text

   FLAT flat func SS setup -19.3 hold 17.1
   FLAT flat func FF setup 195.9 hold 5.0
   FAIL flat/func/SS/out.setup: -19.3 ps, u_pipe0/u_egress.u_desc.out_word[25]$_SDFFE_PP0P_/QN to egress0_desc_tdata[25]
   FLAT TIMING FAIL: 2 of 388 checks failed (pipe, top, flat)

Flat timing counts the port budgets from the mean arrival of all registers (564.6 ps at SS), where the top alone counts them from its own registers (611.7 ps), which come 47 ps later.
The top alone meets this output by 22.8 ps, and the difference is that offset.
The balance aims each register branch at the latest pipe clock pin plus the partition's insertion, so the top's registers end later than the partitions' own by the spread of the pipe pins and the routed drift of the branches.
The same offset, seen from the other side, is most of what the ECO's egress readies lost at the top (run record of the first ECO runs).
The miss stands on sign-off's pending list.
Aiming the branches at the mean pipe pin, and taking the egress outputs' hold padding against the flat mean, is the next change to try.

Signed-off top
--------------

On the top that passes sign-off (three-strap M9 columns, scripts of commit 26a9c71, script run on commit 32f395f) the script fails the same check, by more:

.. code-block:: text

   make -f Makefile -f flow/flat/flat.mk flat FLAT_TOP_STAGE=final CPUS=13-14 THREADS=2

   FLAT top func SS setup 12.7 hold 20.4
   FLAT flat func SS setup -28.0 hold 18.0
   FLAT flat func FF setup 195.8 hold 5.9
   FAIL flat/func/SS/out.setup: -28.0 ps, u_pipe7/u_egress.u_payload.out_word[126]$_SDFFE_PP0P_/QN to egress7_tdata[126]
   FLAT TIMING FAIL: 2 of 388 checks failed (pipe, top, flat)

The mean of all registers is 563.7 ps at SS and the top's own 610.9 ps, so the top alone counts its port budgets from 47.2 ps later than flat timing does.
The routed pipe clock pins spread over 33 ps (341.3 ps at ``u_pipe3`` to 374.4 ps at ``u_pipe6``), where the balance had them within 5 ps on the placement estimate; the routed branches drifted 36 to 58 ps from their estimates, and the drift follows neither the count of padding buffers nor the 7 ps a buffer that the balance assumes.
The port registers lie within 32.9 ps of the flat mean (SS) and 27.3 ps (FF), under the 47.05 ps bar.

Balanced on the slow corner
---------------------------

The cause of the drift was the balance itself.
It read each clock pin as the mean of ``arrival_min_rise`` and ``arrival_max_rise`` with both corners loaded, which is the fast corner's early arrival and the slow corner's late one.
A branch with more wire has a larger share of delay that does not scale from FF to SS, so branches that met on that mixed figure came apart at SS.
We printed the property on the routed top of commit c5d382b to see it (``u_pipe3/clk``: 182.0 ps early, 391.9 ps late, where SS alone gives about 370).
The corrections that earlier passes fitted to the routed tops (7 ps and 4 ps per padding buffer, channel 3/4 aimed 35 ps late) had absorbed part of this error, and they go.

The clock script of commit 9bbca76 balances on SS alone without derates, on estimates that foretell the router's extraction, and aims the register branches at the pipes' mean pin plus the partition's mean register arrival (189.5 ps at SS) instead of the latest pin plus the middle of the view's insertion range.
It then trims on the first global routes and on the extracted routes (specification, section Clock tree).
We measured the pipe pins at SS, midway between early and late, from the router's extraction of each stage's database:

.. list-table:: Pipe clock pins at SS (ps), estimate and routed
   :header-rows: 1

   * - top
     - u_pipe0
     - u_pipe1
     - u_pipe2
     - u_pipe3
     - u_pipe4
     - u_pipe5
     - u_pipe6
     - u_pipe7
     - spread
   * - c5d382b, routed
     - 344.1
     - 366.0
     - 354.9
     - 341.3
     - 342.3
     - 358.2
     - 374.4
     - 353.3
     - 33.1
   * - SS balance only, routed
     - 358.8
     - 364.1
     - 360.6
     - 366.2
     - 367.5
     - 364.8
     - 374.6
     - 374.2
     - 15.8
   * - with both trims, before the routed trim
     - 372.2
     - 365.8
     - 372.9
     - 380.7
     - 381.9
     - 388.2
     - 384.8
     - 387.3
     - 22.4
   * - 9bbca76, final
     - 373.0
     - 367.8
     - 374.5
     - 371.7
     - 374.6
     - 373.1
     - 373.9
     - 372.8
     - 6.8

Once routed, the placement estimate was off by 3 to 13 ps per pipe and the estimate of the global routes by 9 to 15 ps, the two southern pipes most, so no estimate alone got the pins within 10 ps.
A padding buffer moves a pin by 12 to 25 ps, which is also why the trim on the global routes could not close the gap with buffers.
The trim on the extracted routes only resizes each pipe's driver and padding, so it needs no new cell, and the router reroutes the nets of the 35 cells that moved.
Twice the spacing on the trunk and spine nets did not remove the southern offset and tripled the overflow of global routing, so it was dropped.

On the top of commit 9bbca76 ``make flat`` passes:

.. code-block:: text

   make flat FLAT_TOP_STAGE=final CPUS=7-10 THREADS=4

   FLAT top func SS setup 13.0 hold 42.5
   FLAT top func FF setup 216.7 hold 15.1
   FLAT flat func SS setup 10.6 hold 27.8
   FLAT flat func FF setup 216.8 hold 9.8
   FLAT flat shift SS setup 299.5 hold 27.8
   FLAT flat shift FF setup 632.4 hold 9.8
   FLAT TIMING PASS: 388 checks (pipe, top, flat)

The mean of all registers is 566.2 ps at SS and the top's own 558.1 ps, 8.1 ps apart (47.2 ps before).
The rest of the gap is the partition's insertion under the top's own drivers, about 195 ps where its view session gives 189.5.
Port registers lie within 9.8 ps of the flat mean at SS and 23.5 ps at FF.
The top's hold buffers fell from 14,465 to 7,498, and those on the egress data outputs from 7,136 to none (run record of the top's additions).

The later tops of this pass keep passing: after the last repair round on the open extractor (commit 0dbbfcb) flat setup is +2.0 ps at SS, and on the top of commit c2c7f42, whose room leaves are leaf buffers of the south tree, every one of the 388 checks passes with flat setup +6.0 ps at SS and hold +9.8 ps at FF.

Open
----

* One SPEF serves both corners, so neither sees a minimum or maximum RC, and the couplings are grounded.
* TT was not timed, and the SRAM timing is an estimate at every corner.
* The port-register check covers ``clk`` and the ingress, egress and command ports, not ``reg_``, ``miss_`` and ``evt_``.
* The balance is judged at SS; at FF the pipes' registers come 15 to 25 ps after the top's, which the hold repair pads on the ingress paths.
