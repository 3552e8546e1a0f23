Sign-off of the first full pass
===============================

Both levels were signed off on their routed layouts with the RTL at freeze, each in one whole ``signoff run`` with ``--record`` (figures in runs/signoff.csv).
The runs were made in a clean worktree of the commit named below, whose folder has no lock copy beside it, so the lock check is not applicable there; it passes in the project's own tree and in CI.

Partition
---------

Commit 5fc2c79, layout of commit d67200c (rebuilt unchanged since).

.. code-block:: text

   PASS  placement    4 of 4      PASS  slack       36 of 36     PASS  coverage     4 of 4
   PASS  size         2 of 2      PASS  routing      6 of 6      PASS  rtl          7 of 7
   PASS  structure    6 of 6      PASS  exceptions   3 of 3      PASS  power        3 of 3
   PASS  grid         7 of 7      PASS  clocks      10 of 10     PASS  drc          3 of 3
   PASS  design      14 of 14     PASS  constrained 19 of 19     PASS  gatesim     20 of 20
   PASS  crossings    2 of 2      PASS  sdc         20 of 20     PASS  ir           2 of 2
   PASS  lvs          7 of 7      PASS  macros      15 of 15     PASS  mutants      2 of 2
   PASS  equiv        6 of 6      PASS  electrical  13 of 13     PASS  corners     11 of 11
   PASS  bench       13 of 13     PASS  parasitics   3 of 3
   SIGNOFF PASS qrx_pipe: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record

.. code-block:: text

   slack setup/func/SS    0.034372 ns, desc_tready to u_egress.u_desc.skid_count[1]$_SDFF_PP0_/D
   clocks port_skew/func/SS/clk  0.007436 ns (at most 0.04705); 0 of 758 port registers over
   coverage lines 100 % (1106 of 1106), branches 100 % (368 of 368)
   mutants all 90 % (27 of 30, 3 others proved equivalent), control 95 % (19 of 20)
   ir drop/VSS 0.16825 % (at most 0.4), 1.06 mV at u_batcher.u_rec.u_macro
   drc deck ran 258 rules, 0 violations (markers of the classes that stock blocks break are not judged)
   power total 31.13 mW on the run workload, mode func, corner SS

The SRAM timing is the kit's typical-only model with sign-off's 10% derate, so slacks through the SRAMs are estimates.

Top
---

Commit f863d74: the top's layout built stage by stage from the scripts of commit ffd6622 (``make top`` from a clean clone reproduced its final DEF bit for bit), with the GDS merged again after the fix for mirrored blocks.

.. code-block:: text

   PASS  size         2 of 2      PASS  parasitics   3 of 3      PASS  routing      6 of 6
   PASS  structure    7 of 7      PASS  electrical  13 of 13     FAIL  ir           0 of 2
   PASS  placement    4 of 4      PASS  power        4 of 4      PASS  lvs          7 of 7
   PASS  design      14 of 14     PASS  slack       36 of 36     PASS  exceptions   3 of 3
   PASS  rtl          6 of 6      PASS  corners     11 of 11     FAIL  clocks      13 of 16
   PASS  equiv        6 of 6      PASS  macros       7 of 7      PASS  constrained 19 of 19
   PASS  bench       14 of 14     PASS  coverage     6 of 6      PASS  sdc         21 of 21
   PASS  crossings    6 of 6      PASS  gatesim     20 of 20     PASS  mutants      2 of 2
   PASS  grid         7 of 7

.. code-block:: text

   worst setup at SS 0.021621 ns, worst hold at FF 0.009261 ns (timed on the partition's views)
   fail drop/VDD: 45.646 % (at most 1.6), 288 mV at u_pipe4
   fail drop/VSS: 64.367 % (at most 1.6), 406 mV at u_pipe3
   fail port_skew/func/SS/clk: 0.055063 ns (at most 0.04705), u_miss_merge.g_queue[3].u_lower.entry[65]$_DFF_P_/CLK at 0.6472, mean 0.5922; 9 of 279 port registers over
   fail slew/func/TT: 194.15 ps (at most 60), u_miss_merge.g_queue[3].u_upper.entry[97]$_DFF_P_/CLK; 217 of 14596 pins over

The drc check of this run was still running when this record was written, and its result is not claimed here.

The IR check fed the grid at the top's 18 own supply pins, since the configuration named no sources.
With the plan's bumps as sources (commit 6d49e4a, ``--only ir``) it reads:

.. code-block:: text

   drop/VDD 1.4537 % (at most 1.6), 9.16 mV at u_pipe5
   drop/VSS 2.2227 % (at most 1.6), 14 mV at u_pipe6

VSS misses its share: its bumps stand in four columns against VDD's five, so the bump plan must change.
The clock-pin slew came from the clock gates of the north-strip queues, whose runs of 16 registers spread over up to 65 um, while the gate that kept the first run stayed where placement had put it.
Commit 488a9df ends a run at 20 um and places every gate amid its run; on that layout (setup +11.2 ps, hold +15.0 ps by the flow) sign-off's clocks, slack, electrical and routing checks pass in a run of those groups alone:

.. code-block:: text

   PASS  clocks      16 of 16
         slew/func/TT 41.612 ps (at most 60); 0 of 14596 pins over
         port_skew/func/SS/clk 0.045973 ns (at most 0.04705); 0 of 279 port registers over
   PASS  slack       36 of 36
   PASS  electrical  13 of 13
   PASS  routing      6 of 6

The whole top run has not been repeated on this layout.
Flat timing, the scan shift and the four-state reset runs pass on the layout of the whole run (runs: flat timing, netlist checks).
