# QRX

QRX is the QUIC receive coalescer and connection-ID demultiplexer of an 800G server NIC, in ASAP7 at 1.0625 GHz (941 ps).
Eight identical receive pipes (`qrx_pipe`, hardened partitions `u_pipe0` to `u_pipe7`) sit under one top (`qrx_top`).
Each pipe takes one 128-bit AXI4-Stream beat per cycle, splits the coalesced QUIC packets of each datagram, looks the destination CID up in two cuckoo tables with a stash, batches the completions of each connection into descriptors and streams the payload to host DMA with a fixed latency of 12 cycles.
The top broadcasts table commands to the pipes, merges their misses onto one bus for firmware, keeps the counters and answers the 100 MHz register ring.

![Routed partition qrx_pipe](runs/pipe_route.png)

*The routed partition `qrx_pipe` at 53% (run record of the outline at RTL freeze): datagrams enter west and leave east, the key SRAMs `u_key0` and `u_key1`, the result SRAMs and the record SRAM `u_rec` stand in columns, commands and the ring side are on the north edge. The routed top of commit c2c7f42 is in runs/top_route.png, and the ECO revision's top of commit bc893b2, with the command pins on the south edge, in runs/top_eco_route.png.*

## Status

The RTL of both levels is frozen at commit 5e9d064.
The frozen base for the ECO revision is commit e86ea7b: both base levels give SIGNOFF PASS with `--record` on its scripts, and make rebuilds the base's databases from them; the ECO revision is scripts on those databases.
This pass closed the top ECO on that base and wrote the hand-off (issue of the ECO revision; runs/eco_room.rst, runs/handoff.rst).
The figures below name their run: the base's whole sign-off runs with `--record` from one `make signoff` on a clean checkout (started on commit 40fb553, whose partition files are those of e86ea7b, and fast-forwarded to e86ea7b before its top steps), the partition ECO's whole run with `--record` in that same `make signoff`, and the top ECO's whole run with `--record` started on commit bc893b2.
Every slack through an SRAM rests on the kit's typical-only SRAM model, so those figures are estimates.
Three of the four levels (both base levels and the partition ECO) have given SIGNOFF PASS with `--record`; the top ECO's whole run with `--record` passed 29 checks, timing, drc and lvs among them, and failed only levels, because the partition ECO's own run that judged the same partition GDS had been made in another build folder (runs/signoff_record.rst). No `make signoff` from a clean checkout has run through both revisions and no `signoff run --release` has been made: release 1.0 is **not declared** and the design is **not signed off** (signoff/pending).

| target | limit | measured | run |
|---|---|---|---|
| sustained throughput per pipe | 0.999 beats and 0.499 datagrams per cycle | 1.000 and 0.500 | bench run test=workload, partition sign-off run |
| datagram latency, port to port | at most 16 cycles, fixed | 12 cycles, spread 0 | bench run test=workload |
| bench, gate-level runs, coverage | every run passes; 90% of lines and branches | every bench run passes at the partition on RTL and netlists, coverage 100% of lines and branches; the top's bench with the new run test=counters passes on RTL in CI (both simulators) and has not yet run on the top's netlists | partition sign-off run; CI |
| mutants | 26 of 30 and 14 of 20 caught | partition 27 of 30 and 19 of 20 (four survivors shown unreachable, run record of the partition's survivors); top 29 of 30 and 20 of 20 | partition sign-off run; CI |
| partition setup and hold, SS/TT/FF, both modes | slack at least 0 | setup +34.4 ps (SS), hold +9.5 ps (FF), port-register skew 7.4 ps | partition sign-off run |
| partition outline | 21,100 to 21,540 um2 die; 53% | 21,323 um2 (195.5 x 109.1 um); 53.5% of a 194.4 x 108.0 um core | partition sign-off run |
| partition size | 25,000 cells planned, 50,000 ceiling | 35,799 cells synthesized (9,247 flops), 42,429 routed | partition sign-off run |
| partition routing, DRC, LVS | no violation | 0 router violations; sign-off's routing, drc and lvs checks pass | partition sign-off run |
| partition static IR drop at SS | 0.4% | 0.17% on both rails | partition sign-off run |
| top setup and hold, SS/TT/FF, both modes | slack at least 0 | setup +12.5 ps (SS), hold +14.0 ps (FF), port-register skew 22.6 ps, clock-pin slew 42.7 ps (TT) | top sign-off run |
| top routing, DRC, LVS, IR | no violation; 1.6% drop | 0 router violations, drc and lvs pass, IR 1.15% at SS | top sign-off run |
| top outline | 214,000 to 218,400 um2 die | 216,211 um2 (215.5 x 1,003.3 um) | top target check |
| top size | 13,000 cells planned, 26,000 in the sign-off configuration | 26,694 cells synthesized (14,596 flops), 51,506 routed (57,364 before this pass) | flow of c2c7f42 |
| top hold padding | what FF needs | 7,498 hold buffers where there were 14,465, none on the egress data outputs (7,136 before); hold binds only at FF | `make additions-top` on the top of 9bbca76 |
| top clock: pipe clock pins | within about 10 ps | 367.8 to 374.6 ps at SS (6.8 ps), 33.1 ps before this pass | router's extraction of the top of 9bbca76 |
| flat timing across both levels, SS and FF, both modes | slack at least 0, port registers within 47 ps | passes all 388 checks: flat setup +6.0 ps (SS), hold +9.8 ps (FF); the flat mean and the top's own mean 8 ps apart (47.2 before) | `make flat` on the top of c2c7f42 |
| ECO room in the base | clock and scan enable room for the 96 moved registers | six room leaves and six scan enable buffers, room for 96; no leaf clocks only moved registers | top target check on the final top of c2c7f42 |
| scan shift, every chain | every chain at its traced length | 10 partition chains (924 or 925 flops) and 96 top chains (166 to 962) | `make netlist-checks` in the clean `make signoff` (base) and on the ECO netlists of bc893b2 |
| control outputs after reset, four states | none unknown | 15 partition and 44 top outputs known for 1,000 cycles | `make netlist-checks` in the clean `make signoff` (base) and on the ECO netlists of bc893b2 |
| channels between partitions | at most 12 um | 11.8 um | top target check |
| SLVT share | at most 25% of cells | partition 4.4%, top 3.2% (final netlists) | `make targets-pipe-final`, top target check |
| ECO: partition | sign-off with 2% of cells added or moved | SIGNOFF PASS with `--record`; 0.84% of cells added or moved; 712 clock cells equal | partition ECO sign-off run in the clean `make signoff`, `make eco-changes`, `make eco-clock-cells` |
| ECO: top | sign-off with 5% of cells added or moved, clock cells as in the base | whole run with `--record` on bc893b2: 29 checks pass (setup +1.5 ps at SS, hold +2.2 ps at FF, electrical, frozen, equiv, rtl, drc, lvs, ir, bench, gatesim, coverage, mutants), levels fails because the partition ECO's own run was in another build folder (SIGNOFF FAIL); 4.77% of cells added or moved (1,527 added, 930 moved, 645 removed); 1,558 clock cells equal in name, master and place | top ECO sign-off run on bc893b2, `make eco-changes`, `make eco-clock-cells` (runs/eco_room.rst) |
| cycle-exactness of the revisions | proved at both levels | both levels' ECO netlists equal to the base's, register for register (partition 9,270 and top 14,980 registers paired) | `make cycle-exact` on the ECO of bc893b2 |
| hand-off views | both revisions, both levels | GDS, LEF, SS/TT/FF Liberty, netlist, SPEF, SDC per mode and pin order of each level in build/handoff/base and build/handoff/eco; 130 command pins move from the north to the south edge, no other pin changes | `make handoff` on bc893b2 (runs/handoff.rst) |
| table capacity, random CIDs | about 90% planned | about 71% at the first rejection (the specified walk cycles) | lookup unit test |
| table-update protocol | model-checked | both Murphi models pass; R1 and R4 failure switches give counterexamples | `make model` |

Closed:
* The specification, the interface, the integration notes and the design review (doc/).
* The full RTL of both levels at full size (eight pipes, 40 SRAMs), frozen at 5e9d064.
* The self-checking testbench and reference model, with a run that reads counters over the ring under traffic (test=counters).
* The base: both levels SIGNOFF PASS with `--record` from one clean `make signoff`, with the target checks, netlist checks and flat timing passing on the same layouts (runs/signoff_record.rst).
* The partition ECO: SIGNOFF PASS with `--record` on the frozen base, 0.84% changed.
* The top ECO's layout: 4.77% of the top changed against the 5% limit, no clock cell added, moved or resized (`make eco-clock-cells`), the moved registers on the base's room leaves (runs/eco_room.rst).
* Both revisions proved cycle-exact at both levels (`make cycle-exact`), and the scan shift and four-state reset runs pass on both revisions' netlists.
* The hand-off of both revisions (`make handoff`; integration notes, section Deliverables).
* CI: `.ci/run` runs coverage and mutants at both levels in three pinned lanes; a clean clone of commit 03fc17f with an empty HOME passed 7 of 7 steps in 26.5 minutes on an idle machine (lanes 1,589 s, the top's mutant check the longest), and the landing of 3a35eaa passed it in 1,482 s; both are over the 20-minute aim.

Open:
* The top ECO: SIGNOFF FAIL on levels alone in its recorded whole run; the partition ECO's whole run in the project's build has since given SIGNOFF PASS and the levels check alone passes on it, but the top ECO's whole run has not been repeated.
* Release 1.0: one `make signoff` from a clean checkout through every level of both revisions and the hand-off, then `signoff run --release` on each configuration. Neither has run on this commit; until they have, the design is not released.
* CI takes about 25 minutes against the 20-minute aim; the top's mutant check is the long pole.
* Weaknesses: a single pipe missing alone sends a record every 4 cycles (5 behind a link stage), and a pair with one of pipes 0 to 3 carries 0.4 records a cycle, below the port's 0.5 (`make miss-link`); the RTL's checks stay off for up to 16 core cycles after the first core reset (design review, L2); the partition's mutant 108 is a real fault at 7 or more batch slots that the bench catches only at 16; counters are read under traffic with every command applied before it, so the outcome counters and the entries and stash registers are not read while commands change them; the design is 1.9 times the planned 213,000 cells (about 400,000 routed, block total); the top's IR check reads each partition's drop at the middle of its supply pins; the router's own extraction, used by the repairs before the top's last round and by the partition, reads long coupled wires up to 30% faster than sign-off's; the top's register branches are balanced at SS, and at FF the pipes' registers come 15 to 25 ps after the top's, which the hold repair pads on the ingress inputs; the top ECO's hold slack is small (+2.2 ps at FF in its sign-off run, +2.9 ps in the flow's report); the hand-off's timing views drop the path exceptions between `clk` and `ring_clk`, so they are tighter than the constraints there (integration notes).

## Building and testing

The project needs the installed sign-off command `signoff` and the synthesis, place-and-route, simulation and equivalence tools named in tools/README.rst, which also gives their versions and which tool runs each step.
`make` targets join the flow fragments:

| target | does |
|---|---|
| `.ci/run` (`make ci`) | the test command, seven steps in three lanes side by side, each lane pinned to cores of its own with fixed job and thread counts: sign-off's mutant check at the top (10 cores); its mutant check at the partition, then its lock, design, bench and coverage checks there (3 cores); the partition flow through placement with its constraint, supply, macro, equivalence and floorplan checks, sign-off's early checks at both levels, and its lock, design, bench and coverage checks at the top (2 cores). Every step runs even when another fails; the step logs (build/ci/STEP.log) are printed in a fixed order at the end, and the last line counts the steps passed and failed |
| `make signoff` | both levels of both revisions from RTL to GDS, each level's whole `signoff run --record`, the floorplan and cell-mix target checks of both levels (the top's on its placed and final databases, the ECO room included), the netlist checks and flat timing, the ECO's change count, its clock cells against the base's, cycle-exactness and the hand-off. The steps run in two lanes: the layouts and own checks one after another, and the whole runs, the two partitions' side by side and then the two tops one at a time (the Makefile's section on sign-off gives the cores and jobs of each); each step's log, status and seconds are in build/signoff_steps |
| `make release` | after `make signoff`, on its layouts: each configuration's whole `signoff run --release`, which compares the figures with the record and lets nothing stand open; the partitions side by side, then the tops one at a time (reports in build/signoff/NAME_release, step logs in build/release_steps) |
| `make pipe` | the partition from RTL to GDS and its abstract and timing views |
| `make top` | the top from RTL to GDS on the partition's views |
| `make eco` | the ECO revision: the partition ECO and its views, then the top ECO, each to GDS, on the base databases |
| `make eco-changes` | cells added and moved by each level's ECO against the 2% and 5% limits |
| `make eco-clock-cells` | each level's ECO clock tree against the base's: every clock cell by name, master and place, and the nets between them |
| `make cycle-exact` | each level's ECO netlist proved cycle-exact to the base's, register for register with `scan_en` at 0, the partition first and then the top with the partitions as boxes |
| `make spef-pipe` | the partition's SPEF |
| `make netlist-checks` | scan shift through every chain and the four-state reset run, on the routed netlists of both levels |
| `make flat` | flat timing of the block: the top with the eight partitions' netlists and parasitics, both modes, SS and FF |
| `make miss-link` | latency and sustained rates of the miss links |
| `make model` | the two Murphi models of the table-update protocol (outside CI) |
| `make throughput` | the workload at `BATCH_SLOTS` 8 and 16 (outside sign-off) |
| `make additions-top` | the cells that each stage adds to the top, by kind, and its hold buffers by path with their delay at SS |
| `make targets-pipe-final` | the routed partition's cell mix |
| `make bench-sim` | the bench runs in the project's simulator, four-state (`BENCH_SIM_RUNS` picks some) |
| `make handoff` | for the base and the ECO revision, a folder each under build/handoff with both levels' GDS, LEF abstract, SS, TT and FF timing views, final netlist, SPEF, SDC of each mode and pin order, and a manifest of sizes and SHA-256; also the pins that the ECO moves (integration notes, section Deliverables) |

Each revision is rebuilt from the checkout: the base by `make pipe top` (the partition from RTL to GDS and its views, then the top on them), and the ECO by `make eco`, which runs the partition ECO and then the top ECO as scripts on the base's routed databases, timed to the ECO's constraints; `make handoff` then writes both folders.

build/ holds every database and report; make it a link to a folder with room (under /var/cache) before the first build.

## Documents

The specification, the interface, the integration notes and the design review are in doc/ (start at doc/index.rst); run records are in runs/.
