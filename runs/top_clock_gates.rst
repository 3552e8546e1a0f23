Clock gate copies and repairs held to the limits
================================================

This record follows the run record on the top's clock tree and global route, which left hold at -228.1 ps and a global route whose repair diverged.
Both runs below start from the same placed top (the RTL before the miss link change) on the routed partition's views.

Gated registers
---------------

Every queue entry of the top has one clock gate for its 98 flops (129 in the hub's command FIFO).
The flops follow their data bits, so one entry spreads over up to 200 um of the north strip or 30 um of a channel, and the tree behind its gate had three to five levels.
With the gate's own pin on a leaf like any register, the gated flops came 150 to 290 ps after the free ones.

The clock script now copies each gate once for every run of 16 flops in x, puts the copy amid its run, and sizes the gates and copies to ICGx4.
Each copy then drives its run directly, with no tree behind it, and stands on a leaf of the channel's tree like a register.
The 50 gates became 352.

A first try with runs of 20 and a tree behind each copy was no better (-155.1 ps before repair), because the tree builder put three levels of BUFx12f behind every copy, 20 flops or not:

.. code-block:: text

   740.3 ^ u_miss_merge.g_queue[5].u_queue.g_entry[0].u_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
   783.6 ^ clkbuf_0__16298_/Y (BUFx12f_ASAP7_75t_R)
   843.8 ^ clkbuf_1_0__f__16298_/Y (BUFx12f_ASAP7_75t_R)
   892.5 ^ clkbuf_leaf_2__16298_/Y (BUFx12f_ASAP7_75t_R)
   893.1 ^ u_miss_merge.g_queue[5].u_queue.entry[81]$_DFF_P_/CLK

Repairs
-------

After the clock tree, global routing overflowed mostly in the west end of channel 3/4 beside the hub (19,900 of 25,022 tracks) and in the north strip east of x = 175 um (4,500).
The router's repair then found 16,897 "long wires" and 13,390 nets over the partitions that it wanted sharper edges on, and inserted 47,837 buffers, none of them for a limit of the design: the slew and capacitance violations were 18 and 3.
That buffering is the router's guard against switching neighbours, which neither the specification nor sign-off asks for.
The flow now turns it off at the top (``repair_limits_only`` in the flow library, whose router form is in tools/), so that repairs mend slew, capacitance, fanout and timing alone.

.. list-table:: Top at SS, same placement
   :header-rows: 1

   * - run
     - hold before repair (ps)
     - hold buffers
     - after the clock tree: WNS / hold (ps)
     - global route: buffers by repair
     - global route: WNS / hold SS / hold FF (ps)
     - overflow after repair
   * - one gate an entry (run record on the clock tree and global route)
     - -228.1
     - 12,411
     - -136.7 / -228.1
     - 46,803
     - -1,768.8 / -159.0 / -55.5
     - 776,931 tracks (31%)
   * - gate copies, runs of 16, no tree behind them
     - -89.4
     - 5,366
     - -204.5 / +5.1
     - 836
     - -61.6 / +0.2 / +3.2
     - 25,661 tracks (1%)

The setup misses after the tree are the register responses of slice 7 into the hub (-218.3 ps over about 500 um) and the link stages of pipes 0 to 3 into the enables of the north-strip queues' gates (-211.9 ps), and both paths change with the half-width miss links and the chained register responses.
The rest of the hold repair is at the command and ring input ports, whose minimum input delay of zero counts from the mean arrival of the registers.

Open
----

* The overflow left in channel 3/4 and the north strip is judged again on the RTL with the half-width miss links and the chained register responses.
* Detailed routing was not run on these databases.
