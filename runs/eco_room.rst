Top ECO on the base's room
==========================

The base of this pass builds six clock leaves and six scan enable buffers in the room kept in the south strip, and the top ECO script of commit e86ea7b hangs the 96 moved command registers on them, 16 to each, instead of adding leaves of its own.
It keeps every driver as in the base, the core reset's leaf register among them, drops the command path's net derate, and ends with a repair round on the open extractor's SPEF, which sign-off also runs.
None of these runs is a sign-off run; the figures are the flow's own final report on the open extractor and ``make eco-changes``.

.. list-table:: Local ECO runs (ps at SS for setup, at FF for hold)
   :header-rows: 1

   * - run
     - base
     - setup
     - hold
     - moved cells of the command path
     - added, moved, removed
     - changed
   * - room leaves hung below a leaf buffer
     - 0dbbfcb
     - +1.5
     - -14.9 (``cmd_valid`` to ``u_cmd_port.cmd_ready``)
     - 842
     - 1,670, 2,521, 734
     - 8.15%
   * - room leaves as leaf buffers, cells outside the repairs' reach locked (script of e86ea7b)
     - c2c7f42
     - -13.6 (``egress6_desc_tready`` into ``u_pipe6``)
     - +14.0
     - 848
     - 1,798, 1,605, 645
     - 6.61%
   * - the same, keeping the base's 645 hold buffers of the command fan-in (tried, not kept)
     - c2c7f42
     - -8.0 (the same path)
     - +10.8
     - 1,493
     - 1,895, 1,627, 617
     - 6.84%
   * - unchanged cells locked at every legalization and during the routed repairs, hold to 8 ps keeping the setup margin, slew drivers released (script of bc893b2)
     - e86ea7b
     - +1.4
     - +2.9
     - 848
     - 1,527, 930, 645
     - 4.77%

In the first run the moved registers clocked 74 ps after the mean at FF, because the room leaves hung on the output of a leaf buffer of the south tree and so sat one buffer deeper than every other register.
The base of c2c7f42 hangs them on that leaf buffer's input, and hold at FF then passes with 14 ps to spare.
The command chain to the hub, which missed by 125.3 ps at sign-off in the last round of the earlier ECO, now meets setup on the open extractor: no path of the command bus is among the misses.

Still open:

* The egress readies of pipe 6 miss setup by 8.0 to 13.6 ps against the ECO's 489 ps budget.
* The change count is 6.6 to 6.8% of the top against the 5% limit. Most of it is the command path itself (some 850 moved cells and their repeaters rebuilt by the repairs) and the cells that legalization shifts beside it; keeping the hold buffers did not lower it.
* No sign-off run of the ECO on this base has been made, so frozen, equiv and rtl are unchecked on it.

Change count and the egress readies
-----------------------------------

``make eco-changes`` split by kind showed where the 6.6% came from: 762 of the 1,605 moved cells had moved less than 20 um, and 716 of those were hold buffers of the datagram port paths that legalization had pushed aside for new and resized cells; the repairs' own cell moves were a smaller share.
Of the 1,798 added cells 1,162 were hold buffers, most of them ahead of the 128 ``u_cmd_port.data_complement`` registers in the room.
The egress ready that missed (``egress1_tready`` into ``u_pipe1``, -13.6 ps) carried a hold buffer that the ECO had added to reach the 15 ps route hold margin, at 30 ps of setup.

The script of bc893b2 locks every cell that no edit has changed (same master and place as in the base, outside the command path) whenever the edits are legalized, and for the whole routed repair, so that repairs size only what an edit already moved or added.
Repairs move no other cell and place nothing again (the router's options, in the tools' hooks).
Hold is padded to 8 ps on the sign-off extraction, with hold repair keeping the setup margin, and the drivers of the nets over the slew limit are released from the hold on unrelated cells for the last round (ten in this run).

.. list-table:: Trials on the base of e86ea7b (local, flow's final report on the open extractor)
   :header-rows: 1

   * - trial
     - setup (ps)
     - hold FF (ps)
     - added, moved
     - changed
   * - every unchanged cell locked from the start, no resizing outside the command path
     - -26.4 (``egress6_tready``), TNS -1,111
     - +12.1
     - 1,424, 848
     - 4.41%
   * - repairs without cell moves, hold 8 ps with setup margin, nothing locked at legalization
     - -14.7 (core reset to ``data_complement``, through hold buffers behind the reset gate)
     - +9.4
     - 1,520, 1,470
     - 5.80%
   * - as above, unchanged cells locked at every legalization
     - +0.4
     - +9.0
     - 1,687, 1,497
     - 6.18%
   * - as above, locked during the routed repairs too (kept, with the slew release)
     - +1.4
     - +2.9
     - 1,527, 930
     - 4.77%

The kept run's worst slew is 269 ps (limit 320 ps, flow's target 256 ps), where ``g_slice[0].u_slice.cmd_complement[72]`` had 320.1 ps before the release.
Freeing the kit's HB delay cells for hold repair made no difference (the repair did not choose them), and padding hold on the command side of the reset gate found no end under 20 ps after the first routing, so neither was kept.
``make cycle-exact`` passes on this run's netlists at both levels (12 s).

Clock cells of both revisions
-----------------------------

``make eco-clock-cells`` compares the clock tree of each level's ECO DEF with the base's: every instance on a clock net other than a register, partition or SRAM clock pin, by name, master and place, and the tree pins of every clock net.
Register sinks may change net, which is how the moved registers join the room leaves.
On the ECO of bc893b2::

    CLOCK CELLS PASS qrx_pipe: 712 tree cells in the base, 712 in the ECO, 0 differing in master, place or tree nets; 713 and 713 clock nets; 0 nets with other register sinks
    CLOCK CELLS PASS qrx_top: 1558 tree cells in the base, 1558 in the ECO, 0 differing in master, place or tree nets; 1560 and 1560 clock nets; 16 nets with other register sinks (clk_room_0_out to clk_room_5_out, clknet_leaf_48_clk_leaf_7_out ...)

The top's masters are BUFx2, BUFx4, BUFx4f, BUFx5, BUFx6f, BUFx8, BUFx10, BUFx12f and BUFx16f (RVT), ICGx1 (SLVT) and ICGx4 (RVT) in both revisions.
The 16 nets with other register sinks are the six room leaves, each from 4 registers to 20, and the ten north leaves that gave up the 96 moved registers, each keeping 1 to 13 of its own.
A copy of the ECO DEF with ``clk_room_0`` moved by 0.432 um fails (``cell clk_room_0: ... 74412, 3510 ... in the base, ... 74844, 3510 ... in the ECO``, exit 1), and so does a copy with it sized to BUFx12f.

