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

Second pass
===========

GDS without dates
-----------------

The top's levels check asks that the partition's own whole run passed on the very GDS that the top reads.
A rebuild of the partition's GDS from the same DEF differed from the signed-off one in 1,422 bytes, all of them dates in the library and cell headers, so the GDS merge now writes no dates (commit 7c3dc89) and two builds give the same file.
The partition's layout is that of the first pass (final DEF unchanged), and its GDS was made again once.

Partition
---------

Whole run of ``signoff/qrx_pipe.toml`` on commit 583785c with ``--record``, on the dateless GDS:

.. code-block:: text

   SIGNOFF PASS qrx_pipe: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
   slack setup/func/SS 0.034372 ns, desc_tready to u_egress.u_desc.skid_count[1]$_SDFF_PP0_/D
   slack hold/func/SS 0.026753 ns
   clocks port_skew/func/SS/clk 0.007436 ns (at most 0.04705); 0 of 758 port registers over
   clocks slew/func/TT 25.775 ps (at most 60)
   ir drop/VSS 0.16825 % (at most 0.4)
   mutants all 27 of 30 caught (3 others proved equivalent), control 19 of 20
   coverage lines 1106 of 1106, branches 368 of 368

The lock check is not applicable in the clean worktree where the run was made, because no lock copy lies beside it.

Top: static drop
----------------

With the plan's bumps as sources (commit 6d49e4a) the top's drop was 1.45% on VDD and 2.22% on VSS at SS, against its 1.6% share, the worst points at the partitions.
The check reports each partition's drop at the middle of its M6 supply pins (x = 107.77 um), and the drop fell with the distance from that line to the nearest bump column of the rail: 4.7 um for VDD and 20.3 um for VSS.
Most of the resistance on the way lies in M8, which carries the partitions' current sideways to the M9 columns, and in the M6 pins between that middle and the nearest M7 straps.

.. list-table:: Top drop at SS, sign-off's ir check (partitions at their measured 31.1 mW)
   :header-rows: 1

   * - grid
     - VDD
     - VSS
     - run
   * - plan: M7 0.544 at 10.8, M8 1.6 at 10
     - 1.45%
     - 2.22%
     - ``--only ir``, commit 6d49e4a
   * - M8 1.76 at 5.6, one micron apart (commit 583785c)
     - 1.29%
     - 1.75%
     - ``--only`` run on the layout of commit 3363fad
   * - and M7 in VDD-VSS pairs, one pair astride the middle of the partition pins (commit 4427fe9)
     - 0.78%
     - 1.16%
     - whole run on the layout of commit e89acab, stopped after its ir check

M8 holds no signals at the top, so its straps could go to the widest that the rule on wide-metal spacing leaves at twice the density.
The pairs leave the M7 tracks between straps as they were.
A whole run made while the partition's own run was still going read 0.50% and 0.53%, because the top takes each partition's power from that run and found none; its figures are not used.

Top: port-register skew
-----------------------

After the gate runs of 20 um the port registers of channel 3/4 (``ingress_open[3]``, ``egress_open[4]`` and others) came 49.7 ps before the mean arrival at SS, against sign-off's 47.05 ps.
The balance had judged each register branch by its first 64 sink pins, mostly clock gate inputs, and counted 7 ps of routed delay for every padding buffer; routed, the branch of channel 3/4 (12 padding buffers) came 39 ps before the others.
Judging each branch by all its registers and counting 4 ps a buffer on the register branches left it 35 ps early (47.3 ps at the port registers), so that branch is now aimed 35 ps later than its estimate.

Top
---

Whole run of ``signoff/qrx_top.toml`` on commit c358ae0 with ``--record`` (layout of commit e89acab, rebuilt by ``make top``), after the partition's run above:

.. code-block:: text

   SIGNOFF FAIL qrx_top (not signed off): 27 passed; failed: drc; not applicable: lock, frozen, antenna, rebuilt, faults, record
   slack setup/func/SS 0.013931 ns, egress0_tready to u_pipe0/out_tready; hold 0.014189 ns
   clocks port_skew/func/SS/clk 0.016961 ns (at most 0.04705); 0 of 279 port registers over
   clocks slew/func/TT 42.373 ps (at most 60); 0 of 14596 pins over
   ir drop/VDD 0.78095 %, drop/VSS 1.16 % (at most 1.6)
   levels qrx_pipe: build/signoff/qrx_pipe_e/report.json says PASS
   mutants all 29 of 30, control 20 of 20
   fail rule/M9.W.5: 9 of 'Max. width of M9 : 2000nm' at (108.50, 501.66) in qrx_top, (133.50, 501.66) in qrx_top, (83.50, 501.66) in qrx_top and 6 more; stock blocks have none

The deck ran on 445 of the die's 2,222 windows, and every window that holds an M9 bump strap would show the same fault: the plan drew each bump column as one strap 8 um wide, and the kit allows M9 at most 2 um wide.
Each column must become several straps of at most 2 um under its pad (five of 1.76 um at 2.8 um fill 13 um of the 15 um pad, with more metal than the 8 um strap), with the bump sources spread over them; that changes the top's grid, so it waits for a new layout and whole run.
The first whole run on this layout was stopped after its ir check, because the IR row was still on the pending list and would have failed the verdict; its checks up to then read the same.

The M9 columns are now three straps of 1.98 um at 5.6 um under each pad, with the bump sources on every strap (2,600 points).
A first try with five straps of 1.76 um at 2.8 um lost the inner two of each group in the grid generator, which also places a strap by its middle.
``make top`` builds the new grid (flow figures: setup +13.3 ps, hold +15.0 ps at FF); the top's own early IR script reads 1.52% on VDD and 0.92% on VSS on the placed top with estimated partition power.

Top, three-strap M9 columns
---------------------------

Whole run of ``signoff/qrx_top.toml`` on commit 32f395f with ``--record`` (layout of the scripts of commit 26a9c71, rebuilt by ``make top``; the pending list without the drc row), in a clean worktree on 12 cores; drc, the last check to finish, ended 4,839 s after the start:

.. code-block:: text

   SIGNOFF PASS qrx_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   drc deck: ran 258 rules; 0 violations; the deck ran on 445 of the die's 2222 windows
   drc note: 570264 markers lie in 14 rules that stock blocks break too, and are not judged
   ir drop/VDD 0.88524 % (at most 1.6), 5.58 mV at u_pipe7 (107.772, 924.036)
   ir drop/VSS 1.1505 % (at most 1.6), 7.25 mV at u_pipe3 (107.772, 442.26)
   slack setup/func/SS 0.013052 ns, egress0_tready to u_pipe0/out_tready
   slack hold/func/FF 0.013903 ns, g_slice[6].u_slice.u_miss_fifo.entry[184]$_DFF_P_/QN to g_slice[6].u_slice.u_miss_fifo.entry[86]$_DFF_P_/D
   slack output_setup/func/SS 0.091596 ns, u_pipe7/out_tdata[126] to egress7_tdata[126]
   clocks port_skew/func/SS/clk 0.017204 ns (at most 0.04705), 0 of 279 port registers over
   clocks slew/func/TT 42.373 ps (at most 60), 0 of 14596 pins over
   routing 0 of 63065 signal nets open, 0 violations, 0 shorts
   levels qrx_pipe: build/signoff/qrx_pipe_e/report.json says PASS
   power total 268.6 mW on the run workload, mode func, corner SS

The lock check, not applicable in the clean worktree, passes in the project's own tree (``signoff run signoff/qrx_top.toml --only lock`` and the same for the partition, on the same commit).
The drc check judges a sample of windows, as on every run; the windows with the M9 straps that failed before are among its kind, and none shows a marker outside the rules that stock blocks break.
With the three-strap columns the VDD drop rose from 0.78% to 0.89% and VSS stayed at 1.15%.

Base of the closure pass (clean make signoff)
---------------------------------------------

One ``make signoff`` ran from a clean clone with build/ under /var/cache, started on commit 40fb553 and fast-forwarded to e86ea7b before its top steps (the partition's files are the same in both; the top's scripts are those of c2c7f42).
Both levels ran whole with ``--record``, and the renewed runs/signoff.csv landed in commit e6afd2f.

.. code-block:: text

   SIGNOFF PASS qrx_pipe: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS qrx_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   top: setup +12.5 ps (func SS), hold +14.0 ps (FF), port skew 22.6 ps, clock slew 42.7 ps, IR 1.15%, 0 drc violations
   targets-top: TARGETS 0 failed (place and final), CELLS 51506 (SLVT 3.2%)
   netlist-checks: 4 passed, 0 failed
   FLAT TIMING PASS: 388 checks (pipe, top, flat)
   SIGNOFF PASS qrx_pipe_eco: 28 passed

The run was stopped in the top ECO's whole run, where frozen, equiv, rtl, placement, corners, crossings, bench and coverage had passed, and slack (-14.8 ps, egress1_tready into u_pipe1) and electrical (one slew of 323.6 ps against 320 ps) had failed; its drc, record and the change count and cycle-exactness steps did not run.
The lock check, not applicable in the clone, passes in the project's tree on the same files.

Top ECO on the frozen base
--------------------------

The top ECO of commit bc893b2 (script on the base databases of e86ea7b, built by ``make eco-top``) ran whole with ``--record`` in the project's own build, on cores 7 to 14 (124 minutes, drc 7,449 s of it).

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  equiv        6 of 6 items passed
   PASS  frozen       5 of 5 items passed
   PASS  rtl          6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  levels       0 of 1 items passed
           fail qrx_pipe: no run of its own has judged this GDS; see 'signoff help levels'
   figures: ... setup_slack_ns=0.001545 hold_slack_ns=0.002219 ... die_area_um2=2.1623e+05 ... power_mw=20.28
   SIGNOFF FAIL qrx_top_eco (not signed off): 29 passed; failed: levels; not applicable: antenna, rebuilt, faults, record

Setup is +1.5 ps at SS and hold +2.2 ps at FF, against +1.4 ps and +2.9 ps in the flow's own final report on the same extractor.
The one failure is of the run's order, not of the layout: the partition ECO's whole run that judged this partition GDS (sha256 2e7f63ba...) was made in the clean ``make signoff``'s build folder, and none had run in the project's own build, where the levels check looks.
``make signoff`` runs the partition ECO's sign-off ahead of the top's in one build, so it does not meet this.
The partition ECO then ran whole with ``--record`` in the project's build (47.5 minutes), and the top ECO's levels check alone, run after it with its own output folder, finds that run::

   SIGNOFF PASS qrx_pipe_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   (setup +12.2 ps, hold +9.8 ps)
   signoff run signoff/qrx_top_eco.toml --only levels --out build/signoff/levels_top_eco
   FAIL  levels       1 of 2 items passed
           fail pending/*: nothing fails under the pending row qrx_top_eco:levels: remove the row

The item of the partition passes there, and the other item only names the pending row of the earlier run, which is now kept under a project key.
A whole top ECO run in the same build is still to come.

Both revisions from a clean checkout
------------------------------------

One ``make signoff`` ran on a clean clone of commit 7c94151, with build/ a link to an empty folder under /var/cache, on 15 cores.
It rebuilt both levels of both revisions from RTL to GDS and ran every step in two lanes: the layouts and the project's own checks one after another, and the whole runs with ``--record``, the two partitions side by side (7 and 8 jobs on cores of their own) and then the two tops one at a time (10 jobs on 12 cores).
The first start, on commit ffc87e8, was stopped after four minutes: its lanes' job server reached into each step's own make, which then started the partition's SPEF before the partition's database existed.
Commit 7c94151 runs each step's make one job at a time.

.. code-block:: text

   step                  exit  seconds   step                  exit  seconds
   layout-pipe              0      220   netlist-checks           0       54
   run-qrx_pipe             0    3,088   flat                     0      280
   layout-top               0      853   eco-changes              0       12
   layout-eco-pipe          0      107   eco-clock-cells          0       15
   run-qrx_pipe_eco         0    2,881   cycle-exact              0       19
   layout-eco-top           0      546   handoff                  0      404
   targets-pipe             0        4   run-qrx_top              0    6,166
   targets-pipe-final       0        5   run-qrx_top_eco       0    6,171
   targets-top              0       15
   all steps done after 16,401 s; 17 passed, 0 failed

.. code-block:: text

   SIGNOFF PASS qrx_pipe: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS qrx_pipe_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS qrx_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS qrx_top_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
   targets-top: TARGETS 0 failed (place and final); CELLS 51506: RVT 47346, LVT 2513, SLVT 1647 (3.2%)
   targets-pipe-final: CELLS 42429: RVT 36596, LVT 3957, SLVT 1876 (4.4%)
   netlist-checks: 4 passed, 0 failed
   FLAT TIMING PASS: 388 checks (pipe, top, flat); flat func SS setup 6.0, flat func FF hold 9.8
   ECO CHANGES PASS qrx_pipe: 42434 base cells, 326 added, 32 moved (0.84% of the base, at most 2.0%), 0 removed, 711 resized
   ECO CHANGES PASS qrx_top: 51514 base cells, 1527 added, 930 moved (4.77% of the base, at most 5.0%), 645 removed, 1087 resized
   CLOCK CELLS PASS qrx_pipe: 712 tree cells in the base, 712 in the ECO, 0 differing in master, place or tree nets
   CLOCK CELLS PASS qrx_top: 1558 tree cells in the base, 1558 in the ECO, 0 differing in master, place or tree nets
   cycle-exact: 2 passed, 0 failed

.. list-table:: Main figures of the four whole runs (sign-off's, slack in ps)
   :header-rows: 1

   * - run
     - setup (SS)
     - hold (FF)
     - port registers' arrival
     - clock-pin slew (TT)
     - IR drop (SS)
     - power (SS)
     - drc
   * - partition
     - +34.4
     - +9.5
     - 7.4 ps
     - 25.8 ps
     - 0.17%
     - 31.1 mW
     - 0 violations on 44 of 220 windows
   * - top
     - +12.5
     - +14.0
     - 22.6 ps
     - 42.7 ps
     - 1.15% (VSS)
     - 269.0 mW, block
     - 0 violations on 445 of 2,222 windows
   * - partition ECO
     - +12.2
     - +9.8
     - 7.7 ps
     - 25.8 ps
     - 0.17%
     - 31.2 mW
     - 0 violations on 44 of 220 windows
   * - top ECO
     - +1.5
     - +2.2
     - 20.8 ps
     - 50.9 ps
     - 0.89% VDD and 1.15% VSS
     - 269.6 mW, block
     - 0 violations on 445 of 2,222 windows

The recorded figures of the three runs that had been recorded before came out equal, so runs/signoff.csv did not change for them.
The top ECO's power figure moved from 20.3 mW to 269.6 mW, and the renewed figures file landed with this record.
The top ECO's run in the project's build had read the block's power as 20.3 mW, because without the partition ECO's own run in that build it counted the partitions at nothing; here each partition counts with the 31.2 mW of its own run.

The partitions' two runs side by side held up to 39 GB, and the top's run peaked at 42.7 GB, when the equiv and rtl checks each held about 10 GB.
Flat timing has run on the base only.
The lock check is not applicable in the clone, which has no lock folder beside it; it passes in the project's tree on the same files.

Both revisions with the ECO's hold recovery (clean make signoff of de6d998)
---------------------------------------------------------------------------

One ``make signoff`` ran on a clean clone of commit de6d998, with build/ a link to an empty folder under /var/cache, on 15 cores, in the same lanes as the pass above.
Against that pass, the top ECO ends with the hold recovery on its input paths (commit ee3e713; run record 'Flat timing of the ECO revision', section Hold recovery on the input paths), and ``make flat-eco`` is a step of its own after ``make flat``.
Every other script and input is as in the pass of 7c94151.

.. code-block:: text

   step                  exit  seconds   step                  exit  seconds
   layout-pipe              0      218   flat                     0      264
   run-qrx_pipe             0    3,027   flat-eco                 0      279
   layout-top               0      859   eco-changes              0       11
   layout-eco-pipe          0      105   eco-clock-cells          0       12
   run-qrx_pipe_eco         0    2,714   cycle-exact              0       20
   layout-eco-top           0      819   handoff                  0      335
   targets-pipe             0        5   run-qrx_top              0    4,770
   targets-pipe-final       0        6   run-qrx_top_eco          0    5,261
   targets-top              0       14
   netlist-checks           0       58
   all steps done after 13,929 s; 18 passed, 0 failed

.. code-block:: text

   SIGNOFF PASS qrx_pipe: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS qrx_pipe_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS qrx_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS qrx_top_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
   targets-top: TARGETS 0 failed (place and final); CELLS 51506: RVT 47346, LVT 2513, SLVT 1647 (3.2%)
   targets-pipe-final: CELLS 42429: RVT 36596, LVT 3957, SLVT 1876 (4.4%)
   netlist-checks: 4 passed, 0 failed
   FLAT TIMING PASS: 388 checks (pipe, top, flat); flat func SS setup 6.0, flat func FF hold 9.8 (base)
   FLAT TIMING PASS: 388 checks (pipe, top, flat); flat func SS setup 1.2, flat func FF hold 10.1 (ECO)
   ECO CHANGES PASS qrx_pipe: 42434 base cells, 326 added, 32 moved (0.84% of the base, at most 2.0%), 0 removed, 711 resized
   ECO CHANGES PASS qrx_top: 51514 base cells, 1486 added, 916 moved (4.66% of the base, at most 5.0%), 911 removed, 1069 resized
   cycle-exact: 2 passed, 0 failed

The clock cell check passed at both levels with 712 and 1,558 clock cells equal in name, master, place and nets.
The base's and the partition ECO's figures repeat those of the pass of 7c94151, and their rows of runs/signoff.csv did not change.
The top ECO's run renewed five of its rows, which land with this record:

.. list-table:: Top ECO, sign-off's figures (slack in ps)
   :header-rows: 1

   * - figure
     - pass of 7c94151
     - pass of de6d998
   * - setup at SS
     - +1.5
     - +3.6
   * - hold at FF
     - +2.2
     - +2.2
   * - cells placed and routed
     - 52,388
     - 52,081
   * - cell area
     - 8,589.0 um2
     - 8,562.8 um2
   * - power at SS on the workload, block
     - 269.6 mW
     - 269.6 mW
   * - port registers' arrival, clock-pin slew at TT, IR drop at SS
     - 20.8 ps, 50.9 ps, 1.15%
     - 20.8 ps, 51.0 ps, 1.15%
   * - drc
     - 0 violations on 445 of 2,222 windows
     - 0 violations on 445 of 2,222 windows

The two top runs took 4,770 s and 5,261 s, against 6,166 s and 6,171 s in the pass of 7c94151; the step logs do not say why.
Used memory peaked at 41.6 GB (sampled every 30 s), in the base top's run.
The lock check is not applicable in the clone, which has no lock folder beside it; ``signoff lock`` passes in the project's tree.
No ``signoff run --release`` has been made on these layouts yet.

Release runs of the partitions and the base top
-----------------------------------------------

On the layouts of that pass, in its clone brought to commit 4eb8218 (which changes only documents, the pending list and the renewed figures file, so no stage was rebuilt), the two partitions' release steps ran side by side as ``make release`` runs them (``make build/release_steps/release-qrx_pipe.status build/release_steps/release-qrx_pipe_eco.status``, 7 and 8 jobs):

.. code-block:: text

   done release-qrx_pipe_eco: exit 0 after 2493 s
   done release-qrx_pipe: exit 0 after 2658 s
   PASS  record       23 of 23 items passed
   SIGNOFF PASS qrx_pipe: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS qrx_pipe_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The base top's release step then ran alone in the same clone at commit 15773de (``make build/release_steps/release-qrx_top.status``, 10 jobs on 12 cores):

.. code-block:: text

   done release-qrx_top: exit 0 after 4768 s
   PASS  record       24 of 24 items passed
   SIGNOFF PASS qrx_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The top ECO's release step did not run on those layouts, whose build was lost with the machine's cache; the release steps were run again on the layouts of the pass below.

Both revisions with the ECO's own checks (make signoff of 1cf3a09)
-----------------------------------------------------------------

The project's own checks had run on the base revision only in ``make signoff``: the scan shift and four-state reset runs took the base netlists, and the floorplan, scan and cell-mix targets the base databases.
The ECO top of commit ee3e713 (hold recovery on the input paths) had therefore had no scan shift and no four-state reset run, and the ECO's cell mix was not measured.
Commit 22ac4dc adds three steps to the lane of ``make signoff``, after ``netlist-checks``:

* ``targets-pipe-eco``: the partition's targets on the partition ECO's final database (its pins are frozen, so the base's pin plan holds), and the cell mix of its final netlist.
  The placed utilization is a target of the placement, which the ECO does not redo; on a later stage the script prints the figure and does not judge it.
* ``targets-top-eco``: the top's targets on the top ECO's final database, to the ECO's plan: the command pins on the south edge within the room's 80 um, the six room leaves and six scan enable buffers held in the room with at most 20 loads each and driving the clock and scan enable pins of all 96 moved registers, no leaf clocking only moved registers, and every cell of both clock trees driving a load; and the cell mix of its final netlist.
  The last judgement runs on the base too.
* ``netlist-checks-eco``: the scan shift through every chain and the four-state reset run on both ECO levels' final netlists, in build/netlist_checks_eco.

The ECO has no placement stage, so the top's targets on a placed database run on the base only.

The machine's cache had been emptied, so one ``make signoff`` ran on a clean clone of commit 1cf3a09, with build/ a link to an empty folder under /var/cache, in the lanes of the Makefile.
The three new steps were committed while it ran; they ran by their step rule (``make build/signoff_steps/netlist-checks-eco.status``, lane cores 5 to 7) in a clone of 22ac4dc whose build/ links to the same folder, after the ECO layouts were built and before the top runs began.
Between 1cf3a09 and 22ac4dc no script of a layout stage changed, so no stage was rebuilt.

.. code-block:: text

   step                  exit  seconds   step                  exit  seconds
   layout-pipe              0       80   flat                     0      148
   run-qrx_pipe             0    1,354   flat-eco                 0      151
   layout-top               0      290   eco-changes              0        6
   layout-eco-pipe          0       46   eco-clock-cells          0        7
   run-qrx_pipe_eco         0    1,317   cycle-exact              0       11
   layout-eco-top           0      311   handoff                  0      173
   targets-pipe             0        3   run-qrx_top              0    2,658
   targets-pipe-final       0        3   run-qrx_top_eco          0    2,387
   targets-top              0        9
   netlist-checks           0       28
   all steps done after 6,779 s; 18 passed, 0 failed
   (commit 22ac4dc, by the step rule)
   targets-pipe-eco         0        4
   targets-top-eco          0        6
   netlist-checks-eco       0       24

.. code-block:: text

   SIGNOFF PASS qrx_pipe: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS qrx_pipe_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS qrx_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS qrx_top_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
   targets-top: TARGETS 0 failed (place and final); CELLS 51506: RVT 47346, LVT 2513, SLVT 1647 (3.2%)
   targets-pipe-final: CELLS 42429: RVT 36596, LVT 3957, SLVT 1876 (4.4%)
   netlist-checks: 4 passed, 0 failed
   targets-pipe-eco: TARGETS 0 failed; placed_utilization not judged, 53.6% at the final stage
   targets-pipe-eco: CELLS 42755: RVT 36381, LVT 4173, SLVT 2201 (5.1%)
   targets-top-eco: TARGETS 0 failed; CELLS 52081: RVT 46288, LVT 3096, SLVT 2697 (5.2%)
   TARGET pin_sides      pass  4180 of 4180 in place
   TARGET room_leaves    pass  6 in the room, 0 of 96 moved registers' CLK pins driven elsewhere
   TARGET room_enables   pass  6 in the room, 0 of 96 moved registers' SE pins driven elsewhere
   TARGET moved_leaves   pass  0 leaves clock only moved registers
   TARGET clock_sinks    pass  1558 clock cells, 0 without a load
   scan-shift-pipe: PASS 10 chains, 9247 flops, 924 to 925 a chain, 1125 shift cycles on clk, on build/qrx_pipe_eco/final.v
   scan-shift-top: PASS 96 chains, 88572 flops, 166 to 962 a chain, 1162 shift cycles on clk and 366 on ring_clk, on build/qrx_top_eco/final.v
   reset-x-pipe: PASS 15 control outputs known for 1000 cycles after a reset of 31 cycles, ..., on build/qrx_pipe_eco/final.v
   reset-x-top: PASS 44 control outputs known for 1000 clk and 100 ring_clk cycles after resets of 32 and 8 cycles, ..., on build/qrx_top_eco/final.v
   FLAT TIMING PASS: 388 checks (pipe, top, flat); flat func SS setup 6.0, flat func FF hold 9.8 (base)
   FLAT TIMING PASS: 388 checks (pipe, top, flat); flat func SS setup 1.2, flat func FF hold 10.1 (ECO)
   ECO CHANGES PASS qrx_pipe: 42434 base cells, 326 added, 32 moved (0.84% of the base, at most 2.0%), 0 removed, 711 resized
   ECO CHANGES PASS qrx_top: 51514 base cells, 1486 added, 916 moved (4.66% of the base, at most 5.0%), 911 removed, 1069 resized
   cycle-exact: 2 passed, 0 failed

Every figure of the four whole runs equals that of the pass of de6d998: each run wrote its rows of runs/signoff.csv, and the file did not change.
The clock cell check passed with 712 and 1,558 clock cells equal, and the hand-off moved 130 top pins from the north to the south edge and no other pin.
The runs took about half the time of the pass of de6d998 (6,779 s against 13,929 s), on a machine whose layouts also ran two to three times faster; the logs do not say more.

The new judgements were each seen to fail on a bad input, in runs of flow/qrx_top/targets.tcl made outside ``make`` in the same build:

* With ``TARGETS_REVISION=eco`` on the base top's final database: ``pin_sides`` FAIL (4,050 of 4,180 in place, the 130 command pins on the north edge), ``room_leaves`` and ``room_enables`` FAIL (96 of 96 moved registers' CLK and SE pins driven elsewhere); exit 1, TARGETS 3 failed.
* On a copy of the top ECO's final database in which a one-off script outside the project disconnected the nine register loads of the clock leaf ``clkbuf_leaf_111_clk_leaf_1_out``: ``clock_sinks`` FAIL (1,558 clock cells, 1 without a load); exit 1.

The scan shift and four-state reset benches are those of ``make netlist-checks``, which were seen to fail on bad inputs in their own record (run record 'Scan shift and four-state reset on the layout netlists', section Failing runs on bad inputs).

Release 1.0
-----------

On the layouts of the pass above, ``make release`` ran in the clone of commit e99ca70 whose build/ links to that pass's folder (only documents and the help text changed since 22ac4dc, so no stage was rebuilt): the two partitions' release steps side by side (7 and 8 jobs), then the two tops one at a time (10 jobs on 12 cores).
Each compares the run's figures with the record in runs/signoff.csv and lets nothing stand open.

.. code-block:: text

   done release-qrx_pipe_eco: exit 0 after 1084 s
   done release-qrx_pipe: exit 0 after 1223 s
   done release-qrx_top: exit 0 after 2583 s
   done release-qrx_top_eco: exit 0 after 2595 s
   all steps done after 6401 s
   4 passed, 0 failed
   SIGNOFF PASS qrx_pipe: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS qrx_pipe_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS qrx_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS qrx_top_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

The record check passed 23 of 23 items at each partition and 24 of 24 at each top.
The lock check is not applicable in the clone, which has no lock folder beside it; ``signoff lock`` passes in the project's tree.
With these four runs the pending list is empty.
