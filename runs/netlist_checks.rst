Scan shift and four-state reset on the layout netlists
======================================================

Sign-off neither traces scan chains nor looks for unknown values after reset, so we run two checks of our own on the layout netlists, at both levels.
The partition is its routed and filled netlist, and the top is its latest stage whose netlist is no older than the stage before it, with the partition's netlist in all eight instances.
Both checks simulate in four states from X with the kit's cell models and no timing.
The kit models its RVT cells only, so each run reads a copy of the netlist in which every LVT and SLVT cell is named by its RVT twin.

.. list-table:: Targets
   :header-rows: 1

   * - target
     - netlist
     - checks
   * - ``scan-shift-pipe``
     - ``qrx_pipe`` (``PIPE_NETLIST``)
     - the ten partition chains
   * - ``scan-shift-top``
     - ``qrx_top`` (``TOP_NETLIST``) with ``qrx_pipe``
     - all 96 chains, 80 of them through the pipes
   * - ``reset-x-pipe``
     - ``qrx_pipe``
     - control outputs after reset
   * - ``reset-x-top``
     - ``qrx_top`` with ``qrx_pipe``
     - control outputs after both resets, closed ports during them
   * - ``netlist-checks``
     - both
     - all four, each whatever the others gave

Each target prints one verdict line and fails on any fault, on a missing netlist, on a run that ends without a verdict and after an hour.

Scan shift
----------

The expected chains come from the netlist itself.
A script follows each chain from ``scan_in[i]`` through buffers, inverters, scan flops and, at the top, the partition's chains, until it reaches a scan output.
It counts the flops and the inversions on the way and finds the clock port behind each flop's clock pin, through the clock gates.
The trace fails when a chain breaks, forks, ends at another bit of ``scan_out``, meets a flop twice or mixes clocks, when a scan flop is on no chain, and when a top bit ``10n`` to ``10n+9`` does not pass chains 0 to 9 of ``u_pipe{n}`` in that order (QRX integration notes, section Scan).

The testbench holds ``scan_en`` high and runs both clocks at 10 ns, ``ring_clk`` 3 ns behind ``clk``, as in mode ``shift``.
On each falling edge of its chain's clock it samples every ``scan_out`` bit and drives a new random bit into ``scan_in``, for the longest chain plus 200 cycles.
A chain passes when its output equals its input delayed by exactly its traced length, with its traced polarity, from the arrival of the first bit to the end, and is still unknown one cycle before that bit arrives.
Every SDFH flop inverts, so a chain of odd length is inverted.
A chain that fails is searched for the delay and polarity that it does show.
The clock gates are exercised as they stand, so a gate that does not pass the clock with ``scan_en`` high leaves its flops unknown and their chains fail.

Reset
-----

The testbench starts from X with both resets low from time 0, the clocks running at their mode ``func`` periods (941 ps and 10 ns) and the inputs idle (valids and data low).
The core reset is held for its minimum of 32 ``clk`` cycles and the ring reset for its minimum of 8 ``ring_clk`` cycles.
The pipe's own run holds ``rst_n`` for 31 cycles, the length that a pipe sees under the shortest core reset, because its reset leaf falls 4 edges and rises 3 edges after ``rst_n``.
The egress and miss readies are held low through reset and for 500 cycles after it, then high, so that a stalled group that reset does not clear keeps its unknown value.

From the edge at which its domain's reset rises, and for 1,000 ``clk`` or 100 ``ring_clk`` cycles, every control output must be 0 or 1 on each falling edge.
A data output may be unknown only while its valid is low.
At the top, the ports that a reset closes (QRX interface, sections Core reset and Ring reset) must also be low from the third edge of the reset until it rises.
``scan_out`` is left out, because it is used in mode ``shift`` only.

.. list-table:: Outputs checked
   :header-rows: 1

   * - level
     - control outputs
     - data outputs, with their valid
   * - partition
     - ``in_tready``, ``out_tvalid``, ``out_tlast``, ``desc_tvalid``, ``desc_tlast``, ``cmd_credit``, ``miss_valid``, ``reg_rvalid``, ``evt_datagram``, ``evt_hit``, ``evt_miss``, ``evt_malformed``, ``evt_close``, ``evt_descriptor``, ``evt_cmd``
     - ``out_tdata``, ``out_tkeep``, ``out_tuser`` (``out_tvalid``), ``desc_tdata`` (``desc_tvalid``), ``miss_data`` (``miss_valid``), ``reg_rdata`` (``reg_rvalid``), ``evt_bytes``, ``evt_packets`` (``evt_datagram``)
   * - top
     - ``ingress{n}_tready``, ``egress{n}_tvalid``, ``egress{n}_tlast``, ``egress{n}_desc_tvalid``, ``egress{n}_desc_tlast`` for each pipe, ``cmd_ready``, ``miss_valid``, ``miss_last``, ``ring_out_valid``
     - ``egress{n}_tdata``, ``egress{n}_tkeep``, ``egress{n}_tuser`` (``egress{n}_tvalid``), ``egress{n}_desc_tdata`` (``egress{n}_desc_tvalid``), ``miss_data`` (``miss_valid``), ``ring_out_data`` (``ring_out_valid``)
   * - top, closed during reset
     - ``ingress{n}_tready``, ``egress{n}_tvalid``, ``egress{n}_desc_tvalid``, ``cmd_ready``, ``miss_valid``, ``ring_out_valid``
     -

Results
-------

All four checks pass on the routed partition, on the top's clock-tree netlist and again on the top's global-route netlist that followed it, with the same figures.
In both top netlists the clock gates are copied per group of registers (352 ICGx4).
Runs were pinned to cores 11 to 14 with four threads, and the times and peak memory are those of the whole target on the global-route netlist.

.. list-table::
   :header-rows: 1

   * - target
     - result
     - time
     - memory
   * - ``scan-shift-pipe``
     - 10 chains, 9,247 flops, 924 or 925 a chain as the flow's stitch reported, 1,125 shift cycles
     - 6 s
     - 0.24 GB
   * - ``scan-shift-top``
     - 96 chains, 88,842 flops: 80 pipe chains of 924 or 925, 15 core chains of 980 and the ring chain of 166 on ``ring_clk``, 1,180 and 366 shift cycles
     - 27 s
     - 1.25 GB
   * - ``reset-x-pipe``
     - 15 control outputs known for 1,000 cycles, all of them from the third edge of reset
     - 3 s
     - 0.23 GB
   * - ``reset-x-top``
     - 44 control outputs known for 1,000 and 100 cycles, closed ports low from the third edge, all core outputs known from edge 7, ingress readies and ``cmd_ready`` high 6 edges after ``rst_n`` rises
     - 19 s
     - 1.25 GB

Failing runs on bad inputs
--------------------------

We ran each check once on a copy of a netlist with one fault put in by hand (``PIPE_NETLIST`` or ``TOP_NETLIST`` set to the copy), and on two more faults of the scan chains.
The top's copies were made from its clock-tree netlist.

.. list-table::
   :header-rows: 1

   * - target
     - fault in the copy
     - verdict
   * - ``scan-shift-pipe``
     - the scan input of the 401st flop of chain 3 moved to the output of the 601st flop of chain 5
     - FAIL, chain 3 breaks and chain 5 forks, 848 flops on no chain
   * - ``scan-shift-pipe``
     - ``scan_out[3]`` moved from the last flop of chain 3 to its 900th
     - FAIL, chain 3 forks, 24 flops on no chain, and the chain shifts by 900
   * - ``scan-shift-top``
     - scan enable of one top clock gate (slice 0, miss queue entry 0) tied low
     - FAIL, chains 80 and 81 unknown from cycle 980, while the trace passes
   * - ``scan-shift-top``
     - ``scan_out[4]`` and ``scan_out[5]`` of ``u_pipe2`` swapped
     - FAIL, chains 24 and 25 end at each other's output
   * - ``reset-x-pipe``
     - one buffer of the pipe's reset tree given a constant high input, so that the egress flops behind it see no reset
     - FAIL, ``out_tvalid`` unknown when ``rst_n`` rises
   * - ``reset-x-top``
     - ``rst_n`` of ``u_pipe3`` tied high
     - FAIL, ``egress3_tlast`` unknown when ``rst_n`` rises

.. code-block:: text

   scan-shift-pipe: FAIL chain 3 breaks after \u_splitter.field_scid_next[0][1]$_SDFF_PP0_ (chain trace)
   scan-shift-top: FAIL chain 80 of 980 flops, not inverted, no delay of either polarity matches, x on scan_out at cycle 980
   reset-x-pipe: FAIL out_tvalid unknown at edge 0 after rst_n rose
   reset-x-top: FAIL egress3_tlast unknown at edge 0 after its reset rose

The logs of the last two name every output that went unknown:

.. code-block:: text

   RESET out_tvalid unknown at edge 0 after rst_n rose
   RESET out_tlast unknown at edge 0 after rst_n rose
   RESET evt_close unknown at edge 4 after rst_n rose
   RESET desc_tvalid unknown at edge 7 after rst_n rose
   RESET desc_tlast unknown at edge 7 after rst_n rose
   RESET evt_descriptor unknown at edge 501 after rst_n rose

   RESET egress3_tlast unknown at edge 0 after its reset rose
   RESET egress3_desc_tlast unknown at edge 0 after its reset rose
   RESET ingress3_tready unknown at edge 4 after its reset rose
   RESET egress3_tvalid unknown at edge 4 after its reset rose
   RESET egress3_desc_tvalid unknown at edge 4 after its reset rose
   RESET miss_valid unknown at edge 11 after its reset rose
   RESET miss_last unknown at edge 12 after its reset rose

A first reset fault, with only the reset input of the gate in front of ``u_egress.u_payload.out_valid`` tied off, passed.
The enable logic of that flop also sees the reset, so the flop still clears.

Not covered
-----------

* Timing. The runs have no delays, so hold in shift and the crossing of the scan clocks are left to flat timing across both levels.
* Capture. Only shift is simulated, with no pattern loaded through the functional paths.
* The order of flops inside a chain. It is not compared with any list, because the flow writes none, and a shift cannot see it.
* Resets of one domain alone, resets during traffic and other phases between the clocks, which are left to the testbench's reset run on the RTL.
* The top's copied clock gates are ICGx4, which run on the kit's model, while the partition's ICGx1 run on the project's own model.

Routed top
----------

On the routed and repaired top (final.v) the scan trace first failed, and the simulation passed:

.. code-block:: text

   TRACE chain 80 breaks after \g_slice[0].u_slice.cmd_complement[64]$_DFF_P_
   TRACE 1153 scan flops on no chain, first \g_slice[2].u_slice.chain_all$_DFF_P_
   SCAN chain 80, not traced, shifts by 962, not inverted

The repair on the routes had driven some scan paths through the kit's clock inverter CKINVDCx20, which the trace did not take for an inverter.
With the CKINVDC cells added to the trace's inverters, all four checks pass on the routed netlists of both levels:

.. code-block:: text

   scan-shift-pipe: PASS 10 chains, 9247 flops, 924 to 925 a chain, 1125 shift cycles on clk
   scan-shift-top: PASS 96 chains, 88572 flops, 166 to 962 a chain, 1162 shift cycles on clk and 366 on ring_clk
   reset-x-pipe: PASS 15 control outputs known for 1000 cycles after a reset of 31 cycles
   reset-x-top: PASS 44 control outputs known for 1000 clk and 100 ring_clk cycles after resets of 32 and 8 cycles

Second pass
-----------

On the routed netlists of the partition (first-pass layout) and of the top of commit e89acab, ``make netlist-checks`` passes all four runs:

.. code-block:: text

   scan-shift-pipe: PASS 10 chains, 9247 flops, 924 to 925 a chain, 1125 shift cycles on clk
   scan-shift-top: PASS 96 chains, 88572 flops, 166 to 962 a chain, 1162 shift cycles on clk and 366 on ring_clk
   reset-x-pipe: PASS 15 control outputs known for 1000 cycles after a reset of 31 cycles
   reset-x-top: PASS 44 control outputs known for 1000 clk and 100 ring_clk cycles after resets of 32 and 8 cycles

The ECO revision's netlists have not been run through these checks.
They have since been run on the ECO netlists of commit bc893b2, where all four pass (run record 'Hand-off of both revisions', section Rebuild on the kept ECO).
