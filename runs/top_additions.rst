Cells added to the top by the layout flow
=========================================

The top grows from 26,694 synthesized cells to 57,364 routed cells, taps and fill aside.
``make additions-top`` counts what each stage adds: every instance of a stage database whose name the synthesized netlist lacks, by kind.
Each kind is found from the names that the flow gives, the masters and the nets that a cell drives.
A cell on a clock net is a clock cell, and a buffer or inverter whose loads are all scan enables belongs to the scan enable tree.
Cells that keep their name but changed master (scan swap, sizing, threshold swap) are not counted as added.
For each stage the count of kept and added cells must equal the cell count in that stage's figures, or the target fails.

The figures below come from the top built from commit c5d382b, whose stage keys begin place 6a3e51e81c48, cts 8bbae6c54c74, grt 477119b1319b, route 18063c5d5bd5, repair d613f60d9590 and final b34300defceb.
The cells were counted by the script of commit fce6693.

.. list-table:: Cells added by stage
   :header-rows: 1

   * - kind
     - place
     - cts
     - grt
     - route
     - repair
     - final
   * - port buffers
     - 4,127
     - 4,127
     - 4,127
     - 4,127
     - 4,127
     - 4,127
   * - repeaters
     - 8,574
     - 8,574
     - 9,437
     - 9,437
     - 9,559
     - 9,559
   * - hold buffers
     - 0
     - 3,671
     - 10,731
     - 10,731
     - 14,465
     - 14,465
   * - clock trunk, spine, padding and leaf buffers
     - 0
     - 108
     - 108
     - 108
     - 108
     - 108
   * - clock gate copies
     - 0
     - 318
     - 318
     - 318
     - 318
     - 318
   * - clock tree buffers
     - 0
     - 965
     - 965
     - 965
     - 965
     - 965
   * - scan enable tree
     - 1,020
     - 1,020
     - 1,065
     - 1,065
     - 1,065
     - 1,065
   * - remapped logic
     - 514
     - 514
     - 548
     - 548
     - 548
     - 548
   * - added, taps and fill aside
     - 14,235
     - 19,297
     - 27,299
     - 27,299
     - 31,155
     - 31,155
   * - synthesized cells removed
     - 443
     - 443
     - 485
     - 485
     - 485
     - 485
   * - cells of the stage
     - 40,486
     - 45,548
     - 53,508
     - 53,508
     - 57,364
     - 57,364
   * - tap cells, row ends included
     - 15,802
     - 15,802
     - 15,802
     - 15,802
     - 15,802
     - 15,802
   * - fill and decap
     - 0
     - 0
     - 0
     - 0
     - 0
     - 144,294

The clock row joins 2 trunk, 8 spine, 81 padding and 17 leaf buffers, which the report lists apart.
No added cell was left unclassified.
Remapped logic is the repairs' resynthesis of gates (``remap`` cells), and the repairs take out 443 to 485 synthesized gates, inverters and buffers.

Hold buffers are the largest kind, close to half of what the flow adds.
Each one is followed forward through every gate to the register pins, partition pins and ports that it reaches, and back to the registers, partition pins and ports that feed it.
These name its path: a buffer that reaches only scan inputs is a scan link, and otherwise the one interface among its ends names the group.
No buffer reached two interfaces.
A buffer's delay is the mean of its rise and fall delays from A to Y at SS, on the early arrivals that the hold checks use.
The parasitics are those of the stage: the placement estimate at cts, the global routes in the database at grt, and extraction at route and later.

.. list-table:: Hold buffers by path (delays at SS, final stage, extracted routes)
   :header-rows: 1

   * - path
     - cts
     - grt
     - final
     - chains at final
     - summed delay (ps)
     - longest chain (ps)
   * - ingress
     - 10
     - 24
     - 257
     - 240
     - 13,101.7
     - 103.5
   * - egress data
     - 2,868
     - 7,136
     - 7,136
     - 2,589
     - 214,034.5
     - 269.1
   * - readies
     - 0
     - 13
     - 15
     - 6
     - 399.8
     - 127.8
   * - commands
     - 507
     - 549
     - 753
     - 180
     - 21,069.5
     - 249.1
   * - misses
     - 84
     - 1,295
     - 1,899
     - 1,158
     - 60,365.5
     - 144.3
   * - scan links
     - 179
     - 833
     - 3,088
     - 2,832
     - 104,937.6
     - 153.9
   * - other
     - 23
     - 881
     - 1,317
     - 799
     - 38,849.5
     - 262.5

Half of the hold buffers sit between the pipes' datagram and descriptor outputs and the egress ports, all of them placed before routing.
The repair on the routes adds 3,734 more, 2,255 of them on scan links.
A chain counts from a hold buffer that no hold buffer drives, so a bit whose buffers stand on both sides of its port buffer has two chains.

Commands cover the command ports, the command port's registers, the hub's FIFO, the slices' command registers and the pipes' command pins.
Misses cover the pipes' miss pins, the slices' miss FIFOs and link registers, the link stages, the merge and the miss ports.
Other is mostly the slices' counters and the pipes' event pins.

We checked that the target stops, prints an error and leaves no report when a stage database or the synthesized netlist is missing, when a netlist line cannot be read or the netlist ends early, when a count differs from the stage's figures, and when an earlier stage's counts are missing or older than its database.

After the clock balance on the slow corner
-----------------------------------------

The top of commit 9bbca76 clocks its registers with the partitions' own (run record of flat timing), and ``make additions-top`` on it counts:

.. list-table:: Final top, before and after (cells)
   :header-rows: 1

   * - kind
     - c5d382b
     - 9bbca76
   * - port buffers
     - 4,127
     - 4,127
   * - repeaters
     - 9,559
     - 9,364
   * - hold buffers
     - 14,465
     - 7,498
   * - clock cells (trunk, spine, padding, leaves, room leaves, gate copies, tree)
     - 1,391
     - 1,479
   * - scan enable tree
     - 1,065
     - 1,064
   * - routed cells, taps and fill aside
     - 57,364
     - 50,302

.. list-table:: Hold buffers by path at final, before and after (count, summed delay at SS in ns)
   :header-rows: 1

   * - group
     - c5d382b
     - 9bbca76
   * - ingress
     - 257, 13.1
     - 1,825, 81.8
   * - egress data
     - 7,136, 214.0
     - 0, 0
   * - readies
     - 15, 0.4
     - 19, 0.5
   * - commands
     - 753, 21.1
     - 675, 19.4
   * - misses
     - 1,899, 60.4
     - 922, 31.5
   * - scan links
     - 3,088, 104.9
     - 3,432, 115.8
   * - other
     - 1,317, 38.8
     - 625, 19.8

The egress data outputs lose all their hold padding, because the pipes' registers that launch them no longer clock 47 ps before the mean that the output budgets count from.
The ingress inputs gain padding for the same reason seen from the other side, at FF, where the pipes' registers come 15 to 25 ps after the top's (the balance is judged at SS).
Hold binds only at FF: the final top has 42.5 ps of hold at SS and 15.1 ps at FF, the repair's margin on the routes, so every buffer left serves FF.

Not checked
-----------

* Hold delays at FF, where the repairs aim, are not reported.
* The func mode alone was timed, and the scan shift mode was not.
* We did not confirm that the global-route estimate read the routes of every net.
* The grouping rests on the register names of the command and miss paths, and a renamed register would move its buffers to other.
* The floorplan stage was not counted apart, so its taps appear from the place column on.
