Partition from placement to GDS
===============================

We took ``qrx_pipe`` from synthesis to a filled, routed layout and its GDS (``make pipe``) on the RTL of commit c4ee1c8, with ``BATCH_SLOTS`` at 4, ten scan chains and the complete insert engine.
Every figure is at 941 ps in mode ``func``, setup at SS and hold at SS and FF.
The SRAM models have a typical view only, so every slack through a macro is an estimate.

Synthesis and placement
-----------------------

Synthesis gives 35,920 cells, of which 9,247 are registers, on 5,382 um2 (6.4% SLVT).
The floorplan projects 7,203 um2 of final cells and sizes the core at 199.4 x 111.0 um at 53% (die 200.4 x 112.1 um).
Placement stitches ten chains of 924 or 925 flops.

.. list-table:: Placed partition
   :header-rows: 1

   * - run
     - cells
     - WNS (ps)
     - TNS (ps)
     - hold, ideal clock (ps)
     - overflow (tracks)
   * - side pins on M4 and M6
     - 39,175
     - 42.7
     - 0
     - -16.1
     - 2
   * - final settings
     - 39,455
     - 53.3
     - 0
     - -2.0
     - 9

The flow checks, the equivalence check and the target check pass on the placed partition (``make ci-flow``), and so do sign-off's early checks in both modes (``make early-pipe``, SIGNOFF PARTIAL with lock, placement, exceptions, constrained and sdc passed).
The early run needed one change to the sign-off configuration: the datagram, command, register, miss and event budgets had ``modes = ["func"]``, so no entry covered those ports in mode ``shift``, where the constraints keep the same budgets.

Clock tree
----------

The tree is built from LVT buffers (BUFx16f at the root, BUFx4 to BUFx12f below) with the skew bounded at 25 ps, and the clock wires are estimated on M5.
The SRAM clock pins are taken off the clock net first, and the constraints are read again once the tree stands, so that the port budgets count from the mean clock arrival.

In the first routed run each SRAM clock pin was put on the nearest register leaf.
Sign-off's clock check then failed on the leaves that carried them:

.. code-block:: text

   fail port_skew/func/SS/clk: 0.060629 ns (at most 0.04705), u_egress.u_desc.out_word[127]$_SDFFE_PP0P_/CLK at 0.2881, mean 0.2275; 1 of 760 port registers over
   fail slew/func/TT: 132.47 ps (at most 60), u_egress.u_desc.skid_word[1][127]$_SDFFE_PP0P_/CLK; 53 of 9247 pins over

Leaf ``clknet_leaf_104_clk`` (a BUFx4) drove 18 registers and both clock pins of ``u_rec``, 25 fF each, 58 fF in all.
Each SRAM now gets a leaf buffer of its own, a copy of the nearest leaf buffer on that leaf's input, placed beside it.
The tree report gives 225 to 243 ps of insertion at SS and 18 ps of tree skew.

Hold is repaired at SS and FF together with a 5 ps margin, first after the tree and again after global routing.

.. list-table:: Hold buffers in the final layout, by the pins that they feed
   :header-rows: 1

   * - pins
     - SRAM leaf on the register leaf
     - SRAM leaf of its own, input buffers
   * - SRAM inputs
     - 971
     - 600
   * - scan inputs (SI)
     - 1,262
     - 1,215
   * - register data (D)
     - 884
     - 413
   * - other logic
     - 532
     - 470
   * - hold buffers in all
     - 3,646
     - 2,697

The scan inputs need their buffers in both modes, because hold does not depend on the period and shift uses the same tree.

Routing
-------

Global routing uses M2 to M6 with a quarter of each layer's tracks held back, and the stage fails above 50 tracks of overflow.
It ends with 2 tracks of overflow and 29% of M3 and M4 in use.
The first detailed route left 1,279 violations at the edge pins (see the record of the side pins), and the next one a single M4 spacing violation at ``u_res0/rd_out[0]``:

.. code-block:: text

   violation type: Metal Spacing
   	srcs: net:_09312_ inst:u_lookup.u_res1.u_ram
   	bbox = (140.7000, 56.0640) - (140.7240, 56.1120) on Layer M4

That pin lies 48 nm above the edge of ``u_res0``, and with the two result SRAMs abutting it fell inside the wide-metal spacing (72 nm) of the full M4 obstruction of ``u_res1``.
``u_res0`` now stands one row above ``u_res1``, and the route is clean.
The kit has no antenna rules, and ``check_antennas`` finds nothing.

Fill and GDS
------------

Fill and decap cells go in every flavour, because a gap between SLVT cells takes their implant (DPL-0050 with RVT fill only).
KLayout merges the filled DEF with the cells' GDS, and the three SRAM masters stay empty, since the kit has no layout for them.

.. list-table:: Routed partition
   :header-rows: 1

   * - run
     - WNS SS (ps)
     - hold SS (ps)
     - hold FF (ps)
     - overflow (tracks)
     - router violations
     - cell area (um2)
   * - square edge pins
     - 44.4
     - 22.1
     - 8.6
     - 0
     - 1,279
     - 6,712
   * - edge pins one wire wide
     - 31.6
     - 13.7
     - 3.5
     - 1
     - 1
     - 6,677
   * - result SRAMs one row apart
     - 31.7
     - 20.7
     - 6.6
     - 4
     - 0
     - 6,697
   * - SRAM leaves of their own, input buffers
     - 29.9
     - 23.4
     - 7.2
     - 2
     - 0
     - 6,644
   * - scan enable repaired without its case analysis
     - 32.0
     - 17.7
     - 8.2
     - 2
     - 0
     - 6,639
   * - M5 straps every 1.08 um
     - 35.0
     - 26.1
     - 8.1
     - 20
     - 0
     - 6,647

The worst setup path lies in the splitter's remaining-byte walk (``u_splitter.field_scid_next[14][0]`` to ``u_splitter.walk_entry[0]``), as the specification foresaw.
Utilization of the final core is 50.3%, under the 53% of the outline.

.. image:: pipe_route.png

Sign-off on the routed partition
--------------------------------

With ``[files]`` of the sign-off configuration on the filled DEF and the GDS, we ran ``signoff run --only`` with placement, routing, slack, clocks and electrical on each routed run from the third on (macros, grid, parasitics and corners too on the third).
On the third run all passed but clocks (above) and electrical:

.. code-block:: text

   fail slew/func/SS: 19 pins over; worst u_splitter.u_gate.u_icg/SE 0.3389 ns (at most 0.32), u_delay.u_gate.u_icg/SE 0.3382 ns (at most 0.32)
   fail port_buffers: 141 ports meet logic with no buffer or pad between: in_tdata[100], in_tdata[101], in_tdata[102], in_tdata[103], in_tdata[104] and 136 more

Placement now puts a buffer on every input port, which cleared the second line on the fourth run, and the SRAM leaves cleared the clock check.
The 19 clock-gate enables hung on one INVx2 of the ``scan_en`` tree, and ``repair_design -case_ports`` on the fourth run left them as they were, because the timer gives no slew to the nets that case analysis holds.
The electrical repairs after placement and after global routing now run with the case analysis of ``scan_en`` lifted, and the repair after global routing keeps 10% of each slew limit in hand.

.. list-table:: Sign-off checks on the routed partition
   :header-rows: 1

   * - routed run
     - clocks
     - electrical
     - slack, routing, placement
     - setup (ps)
     - hold (ps)
   * - result SRAMs one row apart
     - FAIL
     - FAIL, 19 slews and 141 ports
     - PASS
     - 39.1
     - 5.8
   * - SRAM leaves of their own, input buffers
     - PASS
     - FAIL, 19 slews
     - PASS
     - 42.7
     - 4.2
   * - scan enable repaired without its case analysis
     - PASS
     - PASS
     - PASS
     - 41.9
     - 5.6
   * - M5 straps every 1.08 um
     - PASS
     - PASS
     - PASS
     - 46.2
     - 6.8

On the last run sign-off finds the registers' mean clock arrival at 204 ps at SS, 150 ps at TT and 121 ps at FF, with 22 ps of clock skew, 12 ps of skew at the port registers and 31 ps of clock-pin slew at TT (212, 156 and 126 ps, 15, 7 and 29 ps on the fifth run).
Its slack is the worst of both modes at SS, TT and FF, setup at SS and hold at FF.
The placed and the routed netlists are proved equal to the RTL with ``scan_en`` at 0 (``make ci-flow`` and ``make equivalence-route-pipe``).

Sign-off's sdc, constrained, exceptions, macros and grid checks pass on the fifth run's layout with extracted parasitics (38,890 timed endpoints, one exception).
Sign-off's drc and lvs (``--only drc,lvs``) pass on the GDS of the fifth run.
The kit's deck ran on 51 of the die's 252 windows, and 36,105 markers fell in 12 rules that stock blocks also break, which sign-off does not judge.
ASAP7 has no LVS deck, so the metal and vias of the GDS were traced to the cells' pins, and the SRAMs, which have no layout, were taken as their LEF pins.

Static drop
-----------

The partition's early drop analysis (``make ir-pipe``, at SS with the Liberty's default activity and the SRAMs at the specification's powers, fed over the M6 pins) was run again on the routed partition of the fifth run.
It exceeded the 0.4% share at the south end of the lookup region, around (86, 17) um, where the XOR trees of the two hashes gather:

.. code-block:: text

   0.003130 _51596_ M1 85.5900 16.4700      (VDD, XOR2x1_ASAP7_75t_L)
   0.002853 _51835_ M1 86.9940 19.9800      (VSS, XOR2x1_ASAP7_75t_SL)

The M5 straps now stand every 1.08 um instead of 2.16 um, which halves the way along the rails to a strap and doubles the vias from M2 up.
Global routing then ends with 20 tracks of overflow instead of 2, and detailed routing is still clean.

.. list-table:: Early static drop at SS
   :header-rows: 1

   * - layout
     - M5 pitch
     - power
     - VDD
     - VSS
   * - placed
     - 2.16 um
     - 29.9 mW
     - 0.40%
     - 0.47%
   * - routed and filled
     - 2.16 um
     - 54.1 mW
     - 0.50%
     - 0.45%
   * - placed
     - 1.08 um
     - 29.9 mW
     - 0.24%
     - 0.29%
   * - routed and filled
     - 1.08 um
     - 54.3 mW
     - 0.30%
     - 0.32%

The routed figures come from the same analysis on the filled database with extracted wires, in a session outside the make targets.
The power rests on the default activity, so sign-off's ir check with the workload's power must confirm the margin.

Not run
-------

Sign-off's power and ir, the function and logic groups, and flat timing with the top were not run on the routed partition.
The drc windows not drawn were not checked.
On the last run (M5 straps every 1.08 um), drc, lvs, sdc, constrained, exceptions, macros and grid were not repeated.
