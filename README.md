# QRX

QRX is the QUIC receive coalescer and connection-ID demultiplexer of an 800G server NIC, in ASAP7 at 1.0625 GHz (941 ps).
Eight identical receive pipes (`qrx_pipe`, hardened partitions `u_pipe0` to `u_pipe7`) sit under one top (`qrx_top`).
Each pipe takes one 128-bit AXI4-Stream beat per cycle, splits the coalesced QUIC packets of each datagram, looks the destination CID up in two cuckoo tables with a stash, batches the completions of each connection into descriptors and streams the payload to host DMA with a fixed latency of 12 cycles.
The top broadcasts table commands to the pipes, merges their misses onto one bus for firmware, keeps the counters and answers the 100 MHz register ring.

![Routed partition qrx_pipe](runs/pipe_route.png)

*The routed partition `qrx_pipe` at 53% (run record of the outline at RTL freeze): datagrams enter west and leave east, the key SRAMs `u_key0` and `u_key1`, the result SRAMs and the record SRAM `u_rec` stand in columns, commands and the register bus are on the north edge. The routed top of commit c2c7f42 is in runs/top_route.png, and the ECO revision's top of commit ee3e713, with the command pins on the south edge, in runs/top_eco_route.png (both drawn by flow/qrx_top/picture.tcl from the final DEF).*

## Status

The RTL of both levels is frozen at commit 5e9d064, and the frozen base for the ECO revision is commit e86ea7b; the ECO revision is scripts on the base's databases.
**Release 1.0** is declared: every level of both revisions gives SIGNOFF PASS with `--release` on the layouts of one `make signoff`.
Every figure below comes from that `make signoff`, on a clean checkout of commit 1cf3a09 with build/ a link under /var/cache, unless its row names another run.
It rebuilt both levels of both revisions from RTL to GDS and ran its 18 steps in 1.9 hours, all passing: the four whole sign-off runs with `--record` gave SIGNOFF PASS (partition, top, partition ECO, top ECO), with every figure as in the earlier pass of de6d998, and the project's own checks passed on the same layouts, flat timing of both revisions included.
The ECO revision's own checks (its floorplan, scan and cell-mix targets, and the scan shift and four-state reset on its final netlists) are steps of `make signoff` since commit 22ac4dc, and ran by their step rule at that commit on the same layouts, all passing (run record 'Sign-off of the first full pass', section Both revisions with the ECO's own checks).
`make release` then ran on those layouts at commit e99ca70: each of the four configurations gave SIGNOFF PASS with `--release`, its record check comparing every figure with runs/signoff.csv (same record, section Release 1.0).
The pending list (signoff/pending) is empty.
Every slack through an SRAM rests on the kit's typical-only SRAM model, so those figures are estimates.

| target | limit | base | ECO revision | run |
|---|---|---|---|---|
| sustained throughput per pipe | at least 0.999 beats and 0.499 datagrams a cycle | 1.000 and 0.500 | 1.000 and 0.500 | bench check of each whole run (testbench run `workload`) |
| datagram latency, port to port | at most 16 cycles, fixed | 12 cycles, spread 0 | 12 cycles, spread 0 | bench check of each whole run |
| testbench on RTL and routed netlists | every run passes | bench and gatesim pass at both levels | bench and gatesim pass at both levels | whole runs |
| coverage | sign-off's 90% of lines and branches | 100% and 100% at both levels (partition 1,106 lines, 368 branches; top 1,474 and 494) | as the base | whole runs |
| mutants | sign-off's 85% of all and 70% of control mutants | partition 27 of 30 and 19 of 20, top 29 of 30 and 20 of 20 | partition 27 of 30 and 19 of 20, top 29 of 30 and 20 of 20 | whole runs |
| equivalence, RTL to routed netlist | proved | equiv and rtl pass at both levels | equiv and rtl pass at both levels | whole runs |
| cycle-exactness of the revisions | proved at both levels | | both levels' ECO netlists equal to the base's, register for register | `make cycle-exact` |
| partition setup and hold, SS/TT/FF, both modes | slack at least 0 | setup +34.4 ps (SS), hold +9.5 ps (FF) | setup +12.2 ps (SS), hold +9.8 ps (FF) | partition runs |
| top setup and hold, SS/TT/FF, both modes | slack at least 0 | setup +12.5 ps (SS), hold +14.0 ps (FF) | setup +3.6 ps (SS), hold +2.2 ps (FF) | top runs, on the partition's views |
| flat timing across both levels, SS and FF, both modes | slack at least 0 | 388 checks pass: setup +6.0 ps (SS), hold +9.8 ps (FF); the port registers of the pipes within 8.0 ps of the flat mean at SS | 388 checks pass: setup +1.2 ps (SS, `cmd_valid` to `cmd_ready`), +1.8 ps into the pipes (`ingress4_tdata[43]`), hold +10.1 ps (FF) | `make flat` and `make flat-eco` in the clean pass |
| port registers' clock arrival | within 47 ps of the mean (5% of the period) | partition 7.4 ps, top 22.6 ps | partition 7.7 ps, top 20.8 ps | whole runs |
| clock-pin slew at TT | at most 60 ps | partition 25.8 ps, top 42.7 ps | partition 25.8 ps, top 51.0 ps | whole runs |
| partition clock skew | at most 25 ps | 14.8 ps | 15.0 ps | partition runs |
| partition outline | 21,100 to 21,540 um2 die | 21,323 um2 (195.5 x 109.1 um) | the same | partition runs |
| block outline | 214,000 to 218,400 um2 die | 216,230 um2 (215.5 x 1,003.3 um) | the same | top runs |
| partition utilization | 53% | 51.9% placed, 53.5% routed (sign-off's figure, taps and fill counted) | 53.6% routed | partition target check, partition runs |
| channels between partitions | at most 12 um | 11.78 to 11.83 um | the same | `make targets-top`; `make targets-top-eco` |
| partition size | 25,000 cells planned, 50,000 at most | 35,799 cells synthesized (9,247 flops), 42,429 placed and routed | 42,755 | partition runs |
| top size | 13,000 cells planned, 26,000 at most, and sign-off's bar of 1.5 times that | 26,694 cells synthesized (14,596 flops), 51,506 routed | 52,081 placed and routed | top runs |
| block size | 213,000 cells planned | 390,938 placed and routed (8 x 42,429 + 51,506) | 394,121 (8 x 42,755 + 52,081) | partition and top runs |
| SLVT share | at most 25% of cells | partition 4.4%, top 3.2% (final netlists) | partition 5.1%, top 5.2% (final netlists) | `make targets-pipe-final` and `make targets-top`; `make targets-pipe-eco` and `make targets-top-eco` |
| routing, DRC, LVS | no violation | 0 router violations; routing, drc and lvs pass at both levels | the same | whole runs |
| static IR drop at SS | 0.4% in the partition, 1.6% at the top | partition 0.17% (VDD and VSS), top 0.89% VDD and 1.15% VSS | partition 0.17%, top 0.89% VDD and 1.15% VSS | whole runs |
| power at SS on the workload | no limit | partition 31.1 mW, block 269.0 mW | partition 31.2 mW, block 269.6 mW | whole runs |
| scan shift, every chain | at most 1,000 flops a chain | 10 partition chains of 924 or 925 flops, 96 block chains of 166 to 962 | the same chains, shifted on the ECO's final netlists | `make netlist-checks`; `make netlist-checks-eco` |
| control outputs after reset, four states | none unknown | 15 partition and 44 top outputs known for 1,000 cycles | 15 partition and 44 top outputs known for 1,000 cycles, on the ECO's final netlists | `make netlist-checks`; `make netlist-checks-eco` |
| ECO room | clock and scan enable room for the 96 moved registers | six room leaves and six scan enable buffers, room for 96 | the 96 moved registers clocked and enabled by those six and six, at most 20 loads each; every one of the 1,558 clock cells drives a load; the 130 command pins on the south edge, in front of the room | `make targets-top`; `make targets-top-eco` |
| ECO change count | 2% of the partition's cells, 5% of the top's, added or moved | | partition 0.84% (326 added, 32 moved), top 4.66% (1,486 added, 916 moved, 911 removed) | `make eco-changes` |
| ECO clock tree | clock cells as in the base | | partition 712 and top 1,558 clock cells equal in name, master, place and nets | `make eco-clock-cells`, frozen check of the ECO runs |
| hand-off views | both levels of both revisions | GDS, LEF, SS/TT/FF Liberty, netlist, SPEF, SDC per mode and pin order of each level | the same; 130 command pins move from the north to the south edge, no other pin changes | `make handoff` |
| table capacity, random CIDs | about 71% | 751 of 1,024 entries (73%) at the first rejection | as the base | bench check |
| table-update protocol | model-checked | both Murphi models pass; R1 and R4 failure switches give counterexamples | | `make model` (outside `make signoff`) |
| top hold padding | what FF needs | 7,498 hold buffers where there were 14,465, none on the egress data outputs (7,136 before); hold binds only at FF | | `make additions-top` on the top of 9bbca76 |
| top clock: pipe clock pins | within about 10 ps | 367.8 to 374.6 ps at SS (6.8 ps), 33.1 ps before the closure pass | | router's extraction of the top of 9bbca76 |

Closed:
* The specification, the interface, the integration notes and the design review (doc/).
* The full RTL of both levels at full size (eight pipes, 40 SRAMs), frozen at 5e9d064.
* The self-checking testbench and reference model, with a run that reads counters over the ring under traffic (testbench run `counters`).
* Release 1.0: `make release` gives SIGNOFF PASS with `--release` for all four configurations on the layouts of the clean `make signoff` of 1cf3a09.
* The base at every level: SIGNOFF PASS with `--record` for the partition and the top in the clean `make signoff` of 1cf3a09 (as in those of de6d998 and 7c94151), with the target checks, netlist checks and flat timing passing on the same layouts.
* The ECO revision at every level: SIGNOFF PASS with `--record` for the partition ECO and the top ECO in the same pass, its own target, cell-mix, scan shift and four-state reset checks passing on its final databases and netlists, 0.84% of the partition and 4.66% of the top added or moved, no clock cell added, moved or resized, the moved registers on the base's room leaves, both levels cycle-exact to the base (run record 'Top ECO on the base's room'), and flat timing of the ECO revision passing on the same layouts (+1.2 ps at SS; run record 'Flat timing of the ECO revision').
* The hand-off of both revisions (`make handoff`; integration notes, section Deliverables).
* CI: `.ci/run` runs coverage and mutants at both levels in three pinned lanes; a clean clone of commit 8009ed6 with an empty HOME passed 7 of 7 steps in 876 s (14.6 minutes), within the 20-minute aim, the top's mutant check the longest lane. An earlier clone, of ab57d2a, took 1,392 s on the machine of the earlier sessions, whose layouts and sign-off runs also ran about twice as long.

Open:
* CI's margin on its 20-minute aim rests on the machine: the top's mutant check is the long pole, and about 15 minutes of it went to reading the RTL and preparing the proofs on one core on the earlier machine.
* Weaknesses: a single pipe missing alone sends a record every 4 cycles (5 behind a link stage), and a pair with one of pipes 0 to 3 carries 0.4 records a cycle, below the port's 0.5 (`make miss-link`); the RTL's checks stay off for up to 16 core cycles after the first core reset (design review, L2); the partition's mutant 108 is a real fault at 7 or more batch slots that the testbench catches only at 16; counters are read under traffic with every command applied before it, so the outcome counters and the entries and stash registers are not read while commands change them; the block is 1.8 times the planned 213,000 cells (390,938 placed and routed); the top's IR check reads each partition's drop at the middle of its supply pins; the router's own extraction, used by the repairs before the top's last round and by the partition, reads long coupled wires faster than sign-off's (run record of the extraction correlation); the top's register branches are balanced at SS, and at FF the pipes' registers come 15 to 25 ps after the top's, which the hold repair pads on the ingress inputs; the top ECO's hold slack is small (+2.2 ps at FF), and its flat setup slack too (+1.2 ps at SS, `cmd_valid` to `cmd_ready`); the hand-off's timing views drop the path exceptions between `clk` and `ring_clk`, so they are tighter than the constraints there (integration notes).

## Building and testing

The project needs the installed sign-off command `signoff` and the synthesis, place-and-route, simulation and equivalence tools named in tools/README.rst, which also gives their versions and which tool runs each step.
`make` targets join the flow fragments:

| target | does |
|---|---|
| `.ci/run` (`make ci`) | the test command, seven steps in three lanes side by side, each lane pinned to cores of its own with fixed job and thread counts: sign-off's mutant check at the top (10 cores); its mutant check at the partition, then its lock, design, bench and coverage checks there (3 cores); the partition flow through placement with its constraint, supply, macro, equivalence and floorplan checks, sign-off's early checks at both levels, and its lock, design, bench and coverage checks at the top (2 cores). Every step runs even when another fails; the step logs (build/ci/STEP.log) are printed in a fixed order at the end, and the last line counts the steps passed and failed |
| `make signoff` | both levels of both revisions from RTL to GDS, each level's whole `signoff run --record`, the floorplan, scan and cell-mix target checks of both levels of both revisions (the base top's on its placed and final databases, the ECO room included), the netlist checks and flat timing of both revisions, the ECO's change count, its clock cells against the base's, cycle-exactness and the hand-off. The steps run in two lanes: the layouts and own checks one after another, and the whole runs, the two partitions' side by side and then the two tops one at a time (the Makefile's section on sign-off gives the cores and jobs of each); each step's log, status and seconds are in build/signoff_steps |
| `make release` | after `make signoff`, on its layouts: each configuration's whole `signoff run --release`, which compares the figures with the record and lets nothing stand open; the partitions side by side, then the tops one at a time (reports in build/signoff/NAME_release, step logs in build/release_steps) |
| `make pipe` | the partition from RTL to GDS and its abstract and timing views |
| `make top` | the top from RTL to GDS on the partition's views |
| `make eco` | the ECO revision: the partition ECO and its views, then the top ECO, each to GDS, on the base databases |
| `make eco-changes` | cells added and moved by each level's ECO against the 2% and 5% limits |
| `make eco-clock-cells` | each level's ECO clock tree against the base's: every clock cell by name, master and place, and the nets between them |
| `make cycle-exact` | each level's ECO netlist proved cycle-exact to the base's, register for register with `scan_en` at 0, the partition first and then the top with the partitions as boxes |
| `make spef-pipe` | the partition's SPEF |
| `make netlist-checks` | scan shift through every chain and the four-state reset run, on the routed netlists of both levels |
| `make netlist-checks-eco` | the same four runs on the ECO revision's final netlists of both levels |
| `make flat` | flat timing of the block: the top with the eight partitions' netlists and parasitics, both modes, SS and FF |
| `make flat-eco` | the same flat sessions on the ECO revision's databases and constraints |
| `make miss-link` | latency and sustained rates of the miss links |
| `make model` | the two Murphi models of the table-update protocol (outside CI) |
| `make throughput` | the workload at `BATCH_SLOTS` 8 and 16 (outside sign-off) |
| `make additions-top` | the cells that each stage adds to the top, by kind, and its hold buffers by path with their delay at SS |
| `make targets-pipe-final` | the routed partition's cell mix |
| `make targets-pipe-eco`, `make targets-top-eco` | the floorplan, scan and cell-mix targets on each ECO level's final database and netlist, the top's to the ECO's plan (command pins south, moved registers on the room's leaves, every clock cell loaded) |
| `make bench-sim` | the bench runs in the project's simulator, four-state (`BENCH_SIM_RUNS` picks some) |
| `make handoff` | for the base and the ECO revision, a folder each under build/handoff with both levels' GDS, LEF abstract, SS, TT and FF timing views, final netlist, SPEF, SDC of each mode and pin order, and a manifest of sizes and SHA-256; also the pins that the ECO moves (integration notes, section Deliverables) |

Each revision is rebuilt from the checkout: the base by `make pipe top` (the partition from RTL to GDS and its views, then the top on them), and the ECO by `make eco`, which runs the partition ECO and then the top ECO as scripts on the base's routed databases, timed to the ECO's constraints; `make handoff` then writes both folders.

build/ holds every database and report; make it a link to a folder with room (under /var/cache) before the first build.

## Documents

The specification, the interface, the integration notes and the design review are in doc/ (start at doc/index.rst); run records are in runs/.
