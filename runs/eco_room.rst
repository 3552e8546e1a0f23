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

In the first run the moved registers clocked 74 ps after the mean at FF, because the room leaves hung on the output of a leaf buffer of the south tree and so sat one buffer deeper than every other register.
The base of c2c7f42 hangs them on that leaf buffer's input, and hold at FF then passes with 14 ps to spare.
The command chain to the hub, which missed by 125.3 ps at sign-off in the last round of the earlier ECO, now meets setup on the open extractor: no path of the command bus is among the misses.

Still open:

* The egress readies of pipe 6 miss setup by 8.0 to 13.6 ps against the ECO's 489 ps budget.
* The change count is 6.6 to 6.8% of the top against the 5% limit. Most of it is the command path itself (some 850 moved cells and their repeaters rebuilt by the repairs) and the cells that legalization shifts beside it; keeping the hold buffers did not lower it.
* No sign-off run of the ECO on this base has been made, so frozen, equiv and rtl are unchecked on it.
