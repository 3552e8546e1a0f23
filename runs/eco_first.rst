First ECO runs
==============

The ECO revision gives datagram ingress 470 ps and payload and descriptor egress 489 ps outside the block, and moves the command bus to the south edge with 518 ps.
The partitions were built to the ingress and egress budgets from the start, so the plan expected the partition ECO to change nothing.
We timed the base top of commit 583785c (routed, filled) to the ECO's constraints before any edit, with the router's extraction, at SS for setup and FF for hold.

.. list-table:: Base top, worst slack by port group (ps)
   :header-rows: 1

   * - group
     - base budgets, setup
     - ECO budgets, setup
     - hold at FF
   * - ingress data into the partitions
     - 12.3
     - -81.7
     - 15.3
   * - egress readies into the partitions
     - 18.2
     - -94.8
     - 18.1
   * - commands into the command registers
     - 11.4
     - -83.6
     - 27.3
   * - ingress readies out of the partitions
     - 148.1
     - 54.1
     - 24.1
   * - egress data out of the partitions
     - 48.5
     - -64.5
     - 15.1
   * - cmd_ready
     - 210.7
     - 115.7
     - 41.0

The ingress and egress data paths at the top are port buffers, hold buffers and wire.
Their hold buffers (nine on ``egress7_tdata[92]``, 281 ps at SS) keep hold at FF against the top's reference register, and the ECO's budgets leave setup no room for them.
The egress readies are different: at the top they pass only a port buffer and an AND gate (53 ps), and the partition met its own budget of 534 ps on them by 38.7 ps (``out_tready`` to ``u_egress.u_payload.out_word[89]``, through a buffer with 45 loads), yet the top reads the same path 94.8 ps short.
Of the 133 ps between the two readings, the top's reference register (a slice register, 646.6 ps late at SS) launches 52.8 ps later against the partition's clock pin than the partition's own reference does once the 45 ps of route in the budget are counted, and the top's side takes 8.6 ps more than those 45 ps.
We have not yet found the rest (about 72 ps) between the partition's view and its own timing. A view written without the clock uncertainty gave the same setup values on these pins, so the uncertainty is not counted twice.

Partition ECO
-------------

The partition takes the readies' shortfall on itself, because the top's side of those paths is two cells.
Its ECO constraints bring ``out_tready`` and ``desc_tready`` 100 ps earlier (634 ps), 22 ps beyond the top's miss, and its own limits file carries that budget.
The ECO script holds the clock tree, removes the fillers and lets the router's repair work on the extracted routes, taking every gain.
With the router's usual bar for a round the repair did nothing (slack -88.5 ps before and after), since no single wire paid for a miss of that size; with every gain taken two rounds closed it.

.. list-table:: Partition ECO (flow figures, SS setup, FF hold)
   :header-rows: 1

   * - run
     - setup
     - TNS
     - hold
     - cells added
     - moved
     - resized
   * - base partition, ECO constraints
     - -88.5
     - -21,772
     - 9.8
     -
     -
     -
   * - ECO, usual repair
     - -88.5
     - -21,772
     - 9.8
     - 0
     - 0
     - 0
   * - ECO, every gain taken
     - 10.5
     - 0
     - 10.1
     - 326
     - 32
     - 711

326 added and 32 moved cells are 0.84% of the base partition's 42,434 cells (limit 2%, ``make eco-changes``, fill and taps left out; the script fails on a missing or unread COMPONENTS section and on a share over the limit, as the second top try below showed).

The partition ECO's whole sign-off run (``signoff/qrx_pipe_eco.toml``, commit c053093, ``--record``) passes every check:

.. code-block:: text

   SIGNOFF PASS qrx_pipe_eco: 28 passed; not applicable: antenna, rebuilt, levels, goals, faults, record
   frozen ports, logic, clock_tree, pins, pin_order, outline: 0 changes each
   slack setup/func/SS 0.012197 ns, out_tready to u_egress.u_payload.out_word[18]$_SDFFE_PP0P_/D
   slack hold/func/SS 0.026754 ns; hold at FF 0.009798 ns (figures)
   clocks port_skew/func/SS/clk 0.0076908 ns (at most 0.04705); 0 of 758 port registers over
   equiv 9247 of 9247 registers' next states proved equal to the synthesised netlist
   ir drop/VSS 0.16825 % (at most 0.4)

Top ECO
-------

The script takes the command input and ready registers (96), the logic that only they read, their port buffers and the repeaters between them and the hub (1,508 cells in all).
Cells of the north strip go into the room kept at the middle of the south strip, turned over, and the repeaters are mirrored about the middle of channel 3/4, where the hub lies, so that the command path keeps its stages.
The command pins move to the south edge over the room, each moved register joins the nearest clock leaf and scan enable net of the south strip, and no clock cell changes.

.. list-table:: Top ECO tries (flow figures)
   :header-rows: 1

   * - try
     - setup
     - hold
     - cells added
     - moved
     - share of the base
   * - repairs over the whole top on estimated wires
     - -4.9
     - 13.9
     - 3,115 (2,262 hold buffers)
     - 2,035
     - 8.9%, over the 5% limit
   * - no timing repair before routing
     - -1,059.5
     - 15.1
     - 1,387
     - 1,789
     - 5.5%
   * - repairs bounded to the command and datagram paths, base of e89acab, ECO partition's views
     - -258.6
     - 13.6
     -
     - 1,504 on the command path
     -
   * - and moved cells take outside signals from the nearest tap
     - -0.7
     - 7.8
     - 1,293
     - 1,397
     - 4.69% of 57,378

In the first try the repair on estimated wires found hold misses over the whole top that its routed extraction does not have, and added some 2,000 hold buffers far from the command path.
In the second the command registers' reset, still driven from its leaf in the north strip, reached the south strip through a chain of small slew buffers 1 ns late.
The first two tries ran on the base of commit 583785c with the base partition's views, the last two on the base of commit e89acab with the ECO partition's views.
The script now holds every cell and net outside the command path and the datagram port paths while it repairs, and repairs timing before routing again.
On the datagram paths the first try reached ingress +2.1 ps, egress data +10.0 ps and commands +8.0 ps, while the egress readies still missed by 77.9 ps on the base partition's views, which the partition ECO above addresses.
With the bound alone the moved registers still read their reset from its leaf register in the north strip and the port-open signal from the north end of its repeater chain, so both crossed the die twice (up to 258.6 ps late).
Each moved cell now takes such a signal from the point of its repeater chain nearest to it with the same polarity, and the reset from the nearest copy of the core's leaf register, which takes the same value on the same edge (22 inputs).
The last try leaves 0.7 ps of setup at an ingress data path into ``u_pipe7``, whose hold buffer keeps hold at FF, and 0.1 ps at the egress ready of ``u_pipe0``; the router's repair undid four further rounds that won less than they lost.

Top ECO sign-off
----------------

The whole run of ``signoff/qrx_top_eco.toml`` on commit c358ae0 (ECO top of commit c053093, ECO partition's views) fails three checks in its first 23 minutes, where the other checks then done passed:

.. code-block:: text

   FAIL  frozen       4 of 5: clock_tree: 3 changes: clkbuf_leaf_24_clk_leaf_7_out (removed), clkbuf_leaf_25_clk_leaf_7_out (removed), clkbuf_leaf_26_clk_leaf_7_out (removed)
   FAIL  electrical   11 of 13: slew/func/SS: 25 pins over; worst u_cmd_port.data_complement[12]$_DFF_P_/SE 0.3636 ns (at most 0.32)
   FAIL  slack        35 of 36: setup/func/SS: -0.048534 ns, u_cmd_port.data_complement[65]$_DFF_P_/QN to u_hub.stage_data[65]$_DFF_P_/D; 15 of 31752 endpoints miss

* The three north-strip leaves fed only the command registers, so once those moved the leaves stay in place, unchanged, with no sink, and the check no longer counts them in the tree. Either the registers keep a sink on each of those leaves, or the frozen table names the three leaves with that reason.
* The scan-enable nets of the south strip took up to 24 loads each, and their drivers, held as the base built them, cannot drive the moved registers' SE pins within the slew limit; the moved registers need scan-enable nets of their own behind a buffer from the south strip's tree.
* Sign-off reads the command registers' path to the hub 48 ps worse than the router's repair (-0.7 ps); the mirrored repeater chains are worth timing with sign-off's extraction before the next try.

Second round on the signed-off base
-----------------------------------

The top ECO was made again on the base top that passes sign-off (three-strap M9 columns, 57,364 cells), with the ECO partition's views, in ten tries of ``make eco-top`` (four threads each).
Three changes answer the three failures above:

* The frozen table names the three north-strip leaves (``clkbuf_leaf_24/25/26_clk_leaf_7_out``), which clocked only the command registers (16 each) and stay as the base built them, with no sink.
* The moved registers get six clock leaves (``BUFx12f``) and six scan enable buffers (``BUFx4f``) of their own, one of each for 16 registers side by side; the leaves hang on ``clknet_leaf_0_clk_leaf_0_out``, the parent of the south leaf nearest the room.
* The repairs time the command path's nets 1.3 times late (``set_timing_derate -late -net_delay``), because sign-off's extraction read the first ECO's mirrored chains about 30% slower than the router's: on ``u_cmd_port.data_complement[65]`` to ``u_hub.stage_data[65]`` the wire delay was 266 ps by the router's extraction and 346 ps by sign-off's, with the same total resistance and capacitance on each net within 3%; on the one net compared in full, sign-off's SPEF puts a 1,416 ohm segment's 13 fF of coupling at its far end.

.. list-table:: Top ECO tries on the signed-off base, each adding to the one before unless it says otherwise (flow figures, setup at SS with the command path's nets derated, hold at FF, ps)
   :header-rows: 1

   * - try
     - setup
     - hold
     - worst path, cause
   * - nearest south leaves and scan enable nets as before, scan enable buffers
     - -21.3
     - -9.1
     - ``cmd_valid`` to ``u_cmd_port.cmd_ready``: 13 registers on a net that also feeds nine leaf buffers, 80 ps early; hold on the scan links between registers on leaves 75 ps apart
   * - only nets that drive nothing but registers as leaves
     - -226.2
     - -4.2
     - the registers spread over leaves from 634 to 698 ps; the routed repair took back its setup rounds (to -46.8 ps) because they cost hold on a scan link driven by the critical chain's first register
   * - own leaves and scan enable buffers
     - -16.7
     - 2.2
     - ``cmd_valid`` through seven of the base's hold buffers; ``egress7_tready`` -13.5
   * - and every hold buffer of the command path taken out (673)
     - -933.9
     - 4.0
     - the scan links from the moved registers to the slices lost their buffers and ran 500 um bare
   * - only those of the registers' fan-in taken out, hold repaired again on estimated wires
     - -90.1
     - 2.4
     - the hold repair on global-route estimates put 1,099 buffers on 97 endpoints, and a 66 ps buffer on ``egress7_tready``, whose hold was 55.5 ps with it
   * - and hold repaired on the routes alone
     - -69.9
     - 1.5
     - ``u_cmd_port.data_complement[65]`` to ``u_hub.stage_data[65]``, derated
   * - and the six repeaters in channel 3/4 and south of it left unmirrored
     - -942.4
     - 2.9
     - scan links to ``g_slice[7]`` and the hub chain unbuffered after the repair's rounds were taken back
   * - repeaters placed on the way from their new driver to their loads instead of mirrored
     - -1,109.2
     - 1.6
     - ``cmd_ready``: its output buffer drives a port, which that placement did not count, and stayed in the north strip (from the seventh try's base, the sixth)

   * - sixth try, with every repeater downstream of the moved cells placed on the way from its new driver to the loads and ports that it serves
     - -60.8
     - 3.8
     - the hub chain, whose first repeater stood a share of the way off the register, so that the register drove 21 fF itself (137.8 ps)
   * - and the first repeater by its register, and the small repeaters of those chains taken to strength 6 (401)
     - -979.5
     - 2.6
     - the scan links from the moved registers to the slices and the miss queues (timed at 941 ps in the flow, where scan enable is free), whose hold buffers the upsizing weakened; the routed repair's rounds were taken back

The sixth try is what the committed script makes; the last two were not kept.
Sign-off's frozen, electrical and slack checks on it (``signoff run signoff/qrx_top_eco.toml --only frozen,electrical,slack``, on a copy of that layout):

.. code-block:: text

   PASS  frozen       5 of 5 items passed
   PASS  electrical   13 of 13 items passed
   FAIL  slack        35 of 36 items passed
   setup/func/SS fail -0.1253 ns, u_cmd_port.data_complement[65]$_DFF_P_/QN to u_hub.stage_data[65]$_DFF_P_/D; 10 of 31752 endpoints miss, by 0.2049 ns in all

Its setup report at SS also lists ``cmd_valid`` to ``u_cmd_port.cmd_ready`` at -29.7 ps, ``egress7_tready`` to ``u_pipe7`` at -22.6 ps, ``egress3_tready`` at -7.0 ps and ``egress3_desc_tready`` at -5.6 ps.

So the frozen table and the moved registers' own leaves and scan enable buffers mend two of the three failures.
The slack failure remains and is larger than the derated flow reads (-125.3 ps at sign-off against -69.9 ps):

* The moved registers now clock at 680 ps at SS, 45 ps later than in the first ECO, because the six leaves load their parent net to 54 fF (slew 83 ps), which also slows its other leaves.
* The base reaches ``u_hub.stage_data[65]`` from the north strip through six repeaters with 184.6 ps of slack at sign-off (the base's own SPEF, read in the router); the mirrored chain takes 14 repeaters and misses by 125 ps.
  In the base the chain runs down the west edge (x of 1 to 9 um) from the north strip to the hub, its last repeater at y = 507 um, so the mirrored chain runs up from the room in the same order; mirroring alone does not lengthen it, apart from the drift in x towards the room.
  The eight repeaters more come from the ECO's repairs, and which wire makes them needed has not been found; a placement on the way from each driver to its loads (ninth try) read 9 ps better in the flow and was not timed by sign-off.
  Repeaters that the base left small stay small: a BUFx2 drives the last 110 um to the hub (58 and 69 ps), as in the base, where the path had slack to spare.
* ``cmd_valid`` needs hold padding against the moved registers' late clock at FF, and the hold repair puts it on the port's net ahead of the fan-out, so the long branch through the adders pays for the short ones.
* The egress readies sit in a window of a few picoseconds between the ECO's 489 ps budget and the partition's hold: with no hold buffer the worst ready meets hold by about 20 ps and misses setup by 13 to 23 ps.

The changes worth making next: place each downstream repeater between its new driver and its loads with ports counted and the first one by its register, but size the chains by repair rather than by rule, and hang the moved registers' leaves on a net with room for them; pad hold on the command inputs at the registers rather than at the port; and give the egress readies back the setup that the top's reference takes (the same 47 ps offset as flat timing).

Whole run of the second round
-----------------------------

Whole run of ``signoff/qrx_top_eco.toml`` on commit d9b7128, on a copy of the sixth try's layout (``-D layout=``), 12 cores, with the partition ECO's run of commit c053093 for the levels check.
It took 96 minutes (drc, the last, ended 5,739 s after the start).
Every check but four passes, among them frozen (5 of 5), electrical, clocks, routing, drc, lvs, ir, levels, gatesim (20 of 20 bench runs on the ECO netlist) and mutants:

.. code-block:: text

   SIGNOFF FAIL qrx_top_eco (not signed off): 26 passed; failed: equiv, rtl, record; open: slack; not applicable: lock, antenna, rebuilt, faults
   ERROR record       error run: runs/signoff.csv has no row for qrx_top_eco: run once with --record, and commit it
   PASS  drc          3 of 3 items passed; the deck ran on 445 of the die's 2222 windows
   OPEN  slack        35 of 36 items passed (setup/func/SS -0.1253 ns, as above, on the pending list)
   FAIL  equiv        5 of 6 items passed
         fail registers: 80 of 14596 registers' next states differ from the synthesised netlist: u_cmd_port.data_complement[0], u_cmd_port.data_complement[10], ... and 75 more
   FAIL  rtl          5 of 6 items passed
         fail registers: 80 of 14596 registers' next states differ from the RTL: u_cmd_port.data_complement[0], ... and 75 more

The record check fails because this run was made without ``--record``, so the figures file has no row of the ECO top yet; the next whole run must record.

The 80 registers are those whose reset the script took from a nearer copy of the core's reset leaf register.
In the base, ``u_cmd_port.data_complement[0]`` reads ``u_core_reset.reset_n[9]`` through ``_29006_`` (NAND2 with ``cmd_data[0]``); in the ECO it reads ``u_core_reset.reset_n[0]``; the registers that kept ``reset_n[9]`` (``data_complement[25]`` among them) pass.
Every leaf takes ``leaf_next`` on the same edge (``qrx_reset_ctrl``: ``reset_n <= {LEAVES{leaf_next}}``), so the copies hold the same value from the first edge on, and the gate runs on the ECO netlist pass; but the checks compare next states register by register and treat two leaf copies as two free states, so the swap cannot be proved there.
The swap is therefore a fault of the ECO script as the sign-off judges it, and it stands on sign-off's pending list: the reset must reach the moved registers from the same leaf register as in the base, by a buffered path fast enough for the room (left on its north tap, it came 258.6 ps late in the first round), or from a register that the checks accept as a clone.

Own checks on the ECO top
-------------------------

The scan shift and four-state reset simulations on the ECO top's final netlist, with the ECO partition's netlist in all eight instances, pass:

.. code-block:: text

   make scan-shift-top reset-x-top TOP_NETLIST=build/qrx_top_eco/final.v PIPE_NETLIST=build/qrx_pipe_eco/final.v NETLIST_BUILD=build/netlist_checks_eco NETLIST_CPUS=13-14

   scan-shift-top: PASS 96 chains, 88572 flops, 166 to 962 a chain, 1162 shift cycles on clk and 366 on ring_clk, on build/qrx_top_eco/final.v
   reset-x-top: PASS 44 control outputs known for 1000 clk and 100 ring_clk cycles after resets of 32 and 8 cycles, ...

So the moved registers' own scan enable buffers and clock leaves keep every chain whole.
``make eco-changes`` on the same layout: 965 cells added, 1,808 moved (4.83% of the base's 57,372, at most 5%), 749 removed, 1,947 resized.
