# QRX

QRX is the QUIC receive coalescer and connection-ID demultiplexer of an 800G server NIC, in ASAP7 at 1.0625 GHz (941 ps).
Eight identical receive pipes (`qrx_pipe`, hardened partitions `u_pipe0` to `u_pipe7`) sit under one top (`qrx_top`).
Each pipe takes one 128-bit AXI4-Stream beat per cycle, splits the coalesced QUIC packets of each datagram, looks the destination CID up in two cuckoo tables with a stash, batches the completions of each connection into descriptors and streams the payload to host DMA with a fixed latency of 12 cycles.
The top broadcasts table commands to the pipes, merges their misses onto one bus for firmware, keeps the counters and answers the 100 MHz register ring.

![Routed partition qrx_pipe](runs/pipe_route.png)

*The routed partition `qrx_pipe` at 53% (run record of the outline at RTL freeze): datagrams enter west and leave east, the key SRAMs `u_key0` and `u_key1`, the result SRAMs and the record SRAM `u_rec` stand in columns, commands and the ring side are on the north edge. The routed top of the whole sign-off run is in runs/top_route.png.*

## Status

The RTL of both levels is frozen at commit 5e9d064.
Both levels are routed to GDS, and the figures below come from commit f863d74 for the top's whole sign-off run and 5fc2c79 for the partition's (runs/signoff_record.rst), from the sign-off runs and the project's own checks named in each row; runs/table.rst lists every run.
Every slack through an SRAM rests on the kit's typical-only SRAM model, so those figures are estimates.
The design is **not signed off**: signoff/pending lists what is open, and the ECO revision is not started.

| target | limit | measured | run |
|---|---|---|---|
| sustained throughput per pipe | 0.999 beats and 0.499 datagrams per cycle | 1.000 and 0.500 | bench run test=workload, in both sign-off runs |
| datagram latency, port to port | at most 16 cycles, fixed | 12 cycles, spread 0 | bench run test=workload |
| bench, gate-level runs, coverage | every run passes; 90% of lines and branches | every bench run passes at both levels (13 and 14 items), on RTL and on the synthesized and final netlists from random starts (20 of 20 at each level); coverage 100% of lines and branches in the partition, and the top's coverage check passes | sign-off runs of both levels |
| mutants | 26 of 30 and 14 of 20 caught | partition 27 of 30 and 19 of 20 (four survivors shown unreachable, run record of the partition's survivors); top passes (sign-off run and CI) | sign-off runs of both levels |
| partition setup and hold, SS/TT/FF, both modes | slack at least 0 | setup +34.4 ps (SS), hold +9.5 ps (FF), port-register skew 7.4 ps | partition sign-off run |
| partition utilization | 53% | 53.0% of a 194.4 x 108.0 um core | run record of the outline at RTL freeze |
| partition size | 25,000 cells planned, 50,000 ceiling | 35,799 cells synthesized (9,247 flops), 42,429 routed | partition sign-off run |
| partition routing, DRC, LVS | no violation | 0 router violations; sign-off's routing, drc and lvs checks pass | partition sign-off run |
| partition static IR drop at SS | 0.4% | 0.17% on both rails | partition sign-off run |
| top setup and hold, SS/TT/FF, both modes | slack at least 0 | setup +21.6 ps (SS), hold +9.3 ps (FF), on the partition's views; sign-off's clock check fails on clock-pin slew and port-register skew (see Open) | top sign-off run |
| top size | 13,000 cells planned, 26,000 in the sign-off configuration | 26,694 cells synthesized (14,596 flops), 56,050 routed; the size bar of 1.5 times passes | top sign-off run |
| top routing, DRC, LVS | no violation | 0 router violations; sign-off's routing and lvs checks pass; drc not finished at this commit | top sign-off run |
| top static IR drop at SS | 1.6% | VDD 1.45%, VSS 2.22% with the plan's bumps as sources: VSS misses the top's share | top sign-off run |
| flat timing across both levels, SS and FF, both modes | slack at least 0, port registers within 47 ps | setup +10.1 ps, hold +7.4 ps (FF), port-register offset 34.2 ps, slice-to-pipe paths met both ways; 388 checks pass | `make flat` |
| scan shift, every chain | every chain at its traced length | 10 partition chains (924 or 925 flops) and 96 top chains (166 to 962) | `make netlist-checks` |
| control outputs after reset, four states | none unknown | 15 partition and 44 top outputs known for 1,000 cycles | `make netlist-checks` |
| channels between partitions | at most 12 um | 11.8 um | top target check |
| SLVT share | at most 25% of cells | partition 4.4%, top 3.0% (routed) | cell mix of the routed netlists |
| table capacity, random CIDs | about 90% planned | about 71% at the first rejection (the specified walk cycles) | lookup unit test |
| table-update protocol | model-checked | both Murphi models pass; R1 and R4 failure switches give counterexamples | `make model` |

Closed:
* The specification, the interface, the integration notes and the design review, with the review of the half-width miss links (doc/).
* The full RTL of both levels at full size (eight pipes, 40 SRAMs), frozen at 5e9d064 after the last changes that this pass called for, each named in runs/ with its cause.
* The self-checking testbench and reference model; every run passes at both levels and on the netlists, with the throughput and latency targets met.
* Both levels from RTL to a routed, filled layout and GDS: the partition at 53% on a 194.4 x 108.0 um core, the top at 215.5 x 1,003.3 um with all eight instances, each with a repair stage on the routes and no router violation.
* The partition's whole sign-off run (SIGNOFF PASS, every check) and the top's (SIGNOFF FAIL on ir and clocks, every other check passing).
* The project's own checks on the routed layouts: scan shift through every chain, the four-state reset run, flat timing across both levels and the floorplan target checks of both levels, each seen to fail on a bad input (runs/).
* The Murphi models of the table-update protocol.
* CI: `.ci/run` on a clean clone of commit 6d49e4a, with an empty home folder, passed 5 of 5 steps.

Open:
* Nothing is signed off until both levels give SIGNOFF PASS; signoff/pending lists what is open.
* The top's static drop on VSS is 2.22% against its 1.6% share (VDD 1.45%): the plan's VSS bumps stand in four columns against VDD's five, and the bump plan must change.
* The top's clock check failed in its whole run: up to 194 ps of clock-pin slew at TT (limit 60) at 217 pins behind the north-strip queues' clock gate copies, and a port-register skew of 55.1 ps (limit 47.05) at 9 of 279 registers. The gate copies now stop at 20 um runs (commit 488a9df), and that layout passes sign-off's clocks (slew 41.6 ps at TT, port-register skew 46.0 ps at SS), slack, electrical and routing checks in a run of those groups alone. The whole top run has not been repeated on it, so its other checks rest on the earlier layout.
* The ECO revision (south command bus, 470, 489 and 518 ps budgets) is not started.
* `make pipe` and `make top` from a clean clone (commit 289131c) reproduced the partition's and the top's final DEF bit for bit; the whole `make signoff` has not been run end to end from a clean checkout in one go, and the top layout of commit 488a9df (clock gate runs of 20 um) has not had a whole sign-off run.
* Weaknesses: a single pipe missing alone sends a record every 4 cycles (5 behind a link stage), and a pair with one of pipes 0 to 3 carries 0.4 records a cycle, below the port's 0.5 (`make miss-link`); the RTL's checks stay off for up to 16 core cycles after the first core reset (design review, L2); the partition's mutant 108 is a real fault at 7 or more batch slots that the bench catches only at 16; counters read under traffic are untested; the design is 1.9 times the planned 213,000 cells (395,000 routed, block total).

## Building and testing

The project needs the installed sign-off command `signoff` and the synthesis, place-and-route, simulation and equivalence tools named in tools/README.rst, which also gives their versions and which tool runs each step.
`make` targets join the flow fragments:

| target | does |
|---|---|
| `.ci/run` (`make ci`) | the test command: sign-off's lock, design and bench checks at both levels and its mutant check at the top, the partition flow through placement with its constraint, supply, macro, equivalence and floorplan checks, and sign-off's early checks at both levels |
| `make signoff` | both levels from RTL to GDS, each level's whole `signoff run`, the floorplan target checks of both levels, the netlist checks and flat timing |
| `make pipe` | the partition from RTL to GDS and its abstract and timing views |
| `make top` | the top from RTL to GDS on the partition's views |
| `make spef-pipe` | the partition's SPEF |
| `make netlist-checks` | scan shift through every chain and the four-state reset run, on the routed netlists of both levels |
| `make flat` | flat timing of the block: the top with the eight partitions' netlists and parasitics, both modes, SS and FF |
| `make miss-link` | latency and sustained rates of the miss links |
| `make model` | the two Murphi models of the table-update protocol (outside CI) |
| `make throughput` | the workload at `BATCH_SLOTS` 8 and 16 (outside sign-off) |

build/ holds every database and report; make it a link to a folder with room (under /var/cache) before the first build.

## Documents

The specification, the interface, the integration notes and the design review are in doc/ (start at doc/index.rst); run records are in runs/.
