Last RTL changes of the first pass
==================================

After the half-width miss links and the chained register responses, the partition's sign-off and three global routes of the top asked for four more RTL changes.
Each is named here with the report that called for it.
The bench passed all ten runs after each change.

Unread partition inputs
-----------------------

The partition's first whole sign-off failed its structure check:

.. code-block:: text

   FAIL  structure    5 of 6 items passed
         fail unread_input: 52 unread inputs not listed under [[allow]] what = "unread_input": cmd_data[100], ...

The 52 inputs were the reserved command bits 123:88 and the upper half of the register write word.
The partition now takes ``cmd_opcode[3:0]``, ``cmd_data[87:0]`` and ``reg_wdata[15:0]``, its register block keeps 16 bits of write data, and the command port registers only the opcode and the operands.
The top's own ``cmd_data[123:88]`` stay unread, which the top's sign-off configuration allows with the interface's rule that reserved bits are ignored.
The partition's structure check then passed.

Slice to link stage
-------------------

The first global route of the top on the new links (setup -146.1 ps) failed on the links of pipes 1 and 2 into their register stage in channel 3/4:

.. code-block:: text

   -146.1  g_slice[2].u_link_forward.g_stages.stage[46]/D  <- g_slice[2].u_slice.link_second/QN
   -131.7  g_slice[1].u_link_forward.g_stages.stage[9]/D   <- g_slice[1].u_slice.u_miss_fifo.entry[58]/QN

The half select in the slice (one flop steering 49 multiplexers) took 235 ps before the 250 um wire.
Each beat now leaves the slice from a link register, so the wire has the whole cycle, and the miss latency grows by a cycle.

Miss ready
----------

The second route (setup -76.4 ps) failed only at input ports, most of them ``miss_ready`` into the enables of the north-strip queues' clock gates, since the merge popped a queue only when the port took the beat:

.. code-block:: text

   -76.4  5  u_miss_merge.g_queue[].u_upper.g_entry[].u_gate.u_icg_copy3/ENA <- miss_ready
   -64.4  4  u_miss_merge.g_queue[].u_upper.g_entry[].u_gate.u_icg/ENA       <- miss_ready

The merge now makes a beat only while a skid register is empty, so ``miss_ready`` reaches the output and skid registers alone.
The credit goes back when the second beat leaves on the port, which keeps six records per pipe in a stalled block, as the interface gives them, and costs a cycle of the credit loop (``make miss-link``: one pipe alone 0.249 records a cycle, 0.199 behind a link stage).

Command valid
-------------

The same route had ``cmd_valid`` and ``cmd_data`` into the command input register at -32.2 and -22.2 ps, because ``cmd_valid`` steered all 92 data bits to zero when no command was taken.
The register now takes the pins in every cycle and is cleared by reset alone, and the hub loads it only with a valid command.
The ECO's 518 ps command budget leaves this path 95 ps less, so the change serves the ECO as well.

.. list-table:: Top at SS after global routing, same floorplan
   :header-rows: 1

   * - RTL
     - WNS (ps)
     - TNS (ps)
     - hold SS / FF (ps)
     - overflow (tracks)
   * - half-width links, chained responses
     - -146.1
     - -1,027.0
     - 10.6 / -8.7
     - 6,736
   * - and the link register
     - -76.4
     - -1,804.9
     - 9.5 / -3.5
     - 2,867
   * - and the skid register and the command register
     - -35.3
     - -553.5
     - 9.1 / 4.1
     - 4,235

The last row's misses are ``miss_ready`` into the output registers (-35.3 ps) and ``cmd_data`` into the command register (-14.6 ps), both port paths.
Its overflow lies at the west end of channel 3/4, where the new link registers of slices 0 and 1, which no lane held, sat at the west edge and led links 0 and 1 round the partitions; the lanes now hold the link registers too.
