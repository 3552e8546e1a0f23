# QRX

QRX is the QUIC receive coalescer and connection-ID demultiplexer of an 800G server NIC, in ASAP7 at 1.0625 GHz (941 ps).
Eight identical receive pipes (`qrx_pipe`, hardened partitions `u_pipe0` to `u_pipe7`) sit under one top (`qrx_top`).
Each pipe takes one 128-bit AXI4-Stream beat per cycle, splits the coalesced QUIC packets of each datagram, looks the destination CID up in two cuckoo tables with a stash, batches the completions of each connection into descriptors and streams the payload to host DMA with a fixed latency of 12 cycles.
The top broadcasts table commands to the pipes, merges their misses onto one bus for firmware, keeps the counters and answers the 100 MHz register ring.

![Routed partition qrx_pipe](runs/pipe_route.png)

*The routed partition `qrx_pipe` at 53% (run record of the outline at RTL freeze): datagrams enter west and leave east, the key SRAMs `u_key0` and `u_key1`, the result SRAMs and the record SRAM `u_rec` stand in columns, commands and the ring side are on the north edge. The routed top of the whole sign-off run is in runs/top_route.png, and the ECO revision's top, with the command pins on the south edge, in runs/top_eco_route.png.*

## Status

The RTL of both levels is frozen at commit 5e9d064.
Both levels are routed to GDS, and the ECO revision has a first form at both levels.
The figures below come from the partition's whole sign-off run on commit 583785c, the top's on commit 32f395f (layout of the scripts of commit 26a9c71), the partition ECO's on commit c053093 and the top ECO's on commit d9b7128 (runs/signoff_record.rst, runs/eco_first.rst), and from the project's own checks named in each row; runs/table.rst lists every run.
Every slack through an SRAM rests on the kit's typical-only SRAM model, so those figures are estimates.
Both levels of the base revision give SIGNOFF PASS, and so does the partition ECO; the design as a whole is **not signed off**, since the top ECO and flat timing are open (signoff/pending).

| target | limit | measured | run |
|---|---|---|---|
| sustained throughput per pipe | 0.999 beats and 0.499 datagrams per cycle | 1.000 and 0.500 | bench run test=workload, in every sign-off run |
| datagram latency, port to port | at most 16 cycles, fixed | 12 cycles, spread 0 | bench run test=workload |
| bench, gate-level runs, coverage | every run passes; 90% of lines and branches | every bench run passes at both levels, on RTL and on the synthesized and final netlists from random starts (20 of 20 at each level, before the run test=counters was added, which has run on RTL only); coverage 100% of lines and branches in the partition, and the top's coverage check passes | sign-off runs of both levels |
| mutants | 26 of 30 and 14 of 20 caught | partition 27 of 30 and 19 of 20 (four survivors shown unreachable, run record of the partition's survivors); top passes | sign-off runs of both levels |
| partition setup and hold, SS/TT/FF, both modes | slack at least 0 | setup +34.4 ps (SS), hold +9.8 ps (FF), port-register skew 7.4 ps | partition sign-off run |
| partition utilization | 53% | 53.0% of a 194.4 x 108.0 um core | run record of the outline at RTL freeze |
| partition size | 25,000 cells planned, 50,000 ceiling | 35,799 cells synthesized (9,247 flops), 42,429 routed | partition sign-off run |
| partition routing, DRC, LVS | no violation | 0 router violations; sign-off's routing, drc and lvs checks pass | partition sign-off run |
| partition static IR drop at SS | 0.4% | 0.17% on both rails | partition sign-off run |
| top setup and hold, SS/TT/FF, both modes | slack at least 0 | setup +13.1 ps (SS), hold +13.9 ps (FF), on the partition's views | top sign-off run |
| top clocks | port-register skew 47.05 ps, clock-pin slew 60 ps | port-register skew 17.2 ps (SS), clock-pin slew 42.4 ps (TT) | top sign-off run |
| top size | 13,000 cells planned, 26,000 in the sign-off configuration | 26,694 cells synthesized (14,596 flops), 57,370 routed; the size bar of 1.5 times passes | top sign-off run |
| top routing, DRC, LVS | no violation | 0 router violations; sign-off's routing, drc and lvs checks pass, with each M9 bump column as three straps of 1.98 um | top sign-off run |
| top static IR drop at SS | 1.6% | VDD 0.89%, VSS 1.15% with the plan's bumps as sources | top sign-off run |
| flat timing across both levels, SS and FF, both modes | slack at least 0, port registers within 47 ps | **fails**: setup -28.0 ps at SS on one egress output, counted from the mean of all registers; hold +5.9 ps (FF), port-register offset 32.9 ps; 386 of 388 checks pass | `make flat` on the signed-off top |
| scan shift, every chain | every chain at its traced length | 10 partition chains (924 or 925 flops) and 96 top chains (166 to 962) | `make netlist-checks` |
| control outputs after reset, four states | none unknown | 15 partition and 44 top outputs known for 1,000 cycles | `make netlist-checks` |
| channels between partitions | at most 12 um | 11.8 um | top target check |
| SLVT share | at most 25% of cells | partition 4.4%, top 3.0% (routed, first pass) | cell mix of the routed netlists |
| ECO: partition | sign-off with 2% of cells added or moved | SIGNOFF PASS; readies 100 ps earlier, setup +12.2 ps, 0.84% of cells added or moved, logic, clock tree, pins and outline unchanged | partition ECO sign-off run, `make eco-changes` |
| ECO: top | sign-off with 5% of cells added or moved | command bus on the south edge, 4.83% of cells added or moved; whole run on commit d9b7128, SIGNOFF FAIL: frozen, electrical, clocks, drc, lvs, ir, levels, gatesim and 18 other checks pass, **slack fails** (setup -125.3 ps at SS on the command registers' chain to the hub), **equiv and rtl fail** on 80 registers whose reset the script takes from another copy of the reset leaf, and record fails because the run was not recorded | `make eco-top`, `make eco-changes`, top ECO sign-off run (runs/eco_first.rst, second round) |
| table capacity, random CIDs | about 90% planned | about 71% at the first rejection (the specified walk cycles) | lookup unit test |
| table-update protocol | model-checked | both Murphi models pass; R1 and R4 failure switches give counterexamples | `make model` |

Closed:
* The specification, the interface, the integration notes and the design review, with the review of the half-width miss links (doc/).
* The full RTL of both levels at full size (eight pipes, 40 SRAMs), frozen at 5e9d064.
* The self-checking testbench and reference model; every run passes at both levels and on the netlists, with the throughput and latency targets met.
* Both levels from RTL to a routed, filled layout and GDS: the partition at 53% on a 194.4 x 108.0 um core, the top at 215.5 x 1,003.3 um with all eight instances, each with a repair stage on the routes and no router violation.
* The partition's whole sign-off run and the top's, each SIGNOFF PASS with every check (the top on commit 32f395f, after the M9 bump columns became three straps of 1.98 um).
* The top's static drop, after the M8 straps went to twice the density and the M7 straps into pairs astride the partitions' supply pins (runs/signoff_record.rst).
* The project's own checks on the routed layouts, each seen to fail on a bad input (runs/).
* The ECO revision's scripts, constraints and sign-off configurations at both levels (`make eco`); the partition ECO signs off.
* The Murphi models of the table-update protocol.
* CI: `.ci/run` on a clean clone of commit 9e44250 (the signed-off top's records), with an empty home folder, passed 5 of 5 steps in 33 minutes, over the 20-minute aim as in earlier passes; the later commits change the top ECO's script, its sign-off configuration and documents, which CI reads only through the configuration check. CI has since been split into seven steps in three lanes that run side by side, with coverage at both levels and mutants at the partition as well; no clean-clone run of that CI has been made yet.

Open:
* Nothing is signed off until every level of both revisions gives SIGNOFF PASS and the project's own checks pass; signoff/pending lists what is open.
* Flat timing misses by 28.0 ps at SS on an egress output from the partitions (19.3 ps on the earlier layout of commit e89acab): the top's registers come 47 ps after the partitions' own on average, which the top's own check does not see (runs/flat_timing.rst).
* The top ECO misses setup at sign-off by 125.3 ps from the moved command registers to the hub, where its mirrored repeater chain takes 14 repeaters against the base's 6 and the cause of the extra ones is not yet found; `cmd_valid` (-29.7 ps) and the egress readies (up to -22.6 ps) miss too. Its whole run also fails equiv and rtl: the script takes the reset of 80 moved registers from a nearer copy of the core's reset leaf register, which gives the same value on every edge but cannot be proved register by register. Its frozen and electrical checks pass since the moved registers got clock leaves and scan enable buffers of their own, and the project's scan shift and reset simulations pass on its netlist (runs/eco_first.rst, second round, with the ten tries and the next changes).
* `make pipe` and `make top` from a clean clone reproduced both final DEFs bit for bit at commit 289131c; the whole `make signoff` has not been run end to end from a clean checkout in one go.
* Weaknesses: a single pipe missing alone sends a record every 4 cycles (5 behind a link stage), and a pair with one of pipes 0 to 3 carries 0.4 records a cycle, below the port's 0.5 (`make miss-link`); the RTL's checks stay off for up to 16 core cycles after the first core reset (design review, L2); the partition's mutant 108 is a real fault at 7 or more batch slots that the bench catches only at 16; counters read under traffic are now tested (bench run test=counters, on RTL only), but with every command applied before the traffic, so the outcome counters and the entries and stash registers are not read while commands change them; the design is 1.9 times the planned 213,000 cells (about 400,000 routed, block total); the top's IR check reads each partition's drop at the middle of its supply pins, and the paired M7 straps were placed for that point; the router's extraction reads the ECO's long command-path wires about 30% faster than sign-off's, so the ECO script derates them by a factor calibrated on one path; the top's routed pipe clock pins spread over 33 ps where the balance aimed them within 5 ps.

## Building and testing

The project needs the installed sign-off command `signoff` and the synthesis, place-and-route, simulation and equivalence tools named in tools/README.rst, which also gives their versions and which tool runs each step.
`make` targets join the flow fragments:

| target | does |
|---|---|
| `.ci/run` (`make ci`) | the test command, seven steps in three lanes side by side, each lane pinned to cores of its own with fixed job and thread counts: sign-off's mutant check at the top (10 cores); its mutant check at the partition, then its lock, design, bench and coverage checks there (3 cores); the partition flow through placement with its constraint, supply, macro, equivalence and floorplan checks, sign-off's early checks at both levels, and its lock, design, bench and coverage checks at the top (2 cores). Every step runs even when another fails; the step logs (build/ci/STEP.log) are printed in a fixed order at the end, and the last line counts the steps passed and failed |
| `make signoff` | both levels from RTL to GDS, each level's whole `signoff run`, the floorplan target checks of both levels, the netlist checks and flat timing, then the ECO revision of both levels, its whole sign-off runs and its change count |
| `make pipe` | the partition from RTL to GDS and its abstract and timing views |
| `make top` | the top from RTL to GDS on the partition's views |
| `make eco` | the ECO revision: the partition ECO and its views, then the top ECO, each to GDS, on the base databases |
| `make eco-changes` | cells added and moved by each level's ECO against the 2% and 5% limits |
| `make spef-pipe` | the partition's SPEF |
| `make netlist-checks` | scan shift through every chain and the four-state reset run, on the routed netlists of both levels |
| `make flat` | flat timing of the block: the top with the eight partitions' netlists and parasitics, both modes, SS and FF |
| `make miss-link` | latency and sustained rates of the miss links |
| `make model` | the two Murphi models of the table-update protocol (outside CI) |
| `make throughput` | the workload at `BATCH_SLOTS` 8 and 16 (outside sign-off) |
| `make bench-sim` | the bench runs in the project's simulator, four-state (`BENCH_SIM_RUNS` picks some) |

build/ holds every database and report; make it a link to a folder with room (under /var/cache) before the first build.

## Documents

The specification, the interface, the integration notes and the design review are in doc/ (start at doc/index.rst); run records are in runs/.
