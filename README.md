# QRX

QRX is the QUIC receive coalescer and connection-ID demultiplexer of an 800G server NIC, in ASAP7 at 1.0625 GHz (941 ps).
Eight identical receive pipes (`qrx_pipe`, hardened partitions `u_pipe0` to `u_pipe7`) sit under one top (`qrx_top`).
Each pipe takes one 128-bit AXI4-Stream beat per cycle, splits the coalesced QUIC packets of each datagram, looks the destination CID up in two cuckoo tables with a stash, batches the completions of each connection into descriptors and streams the payload to host DMA with a fixed latency of 12 cycles.
The top broadcasts table commands to the pipes, merges their misses onto one bus for firmware, keeps the counters and answers the 100 MHz register ring.

![Routed partition qrx_pipe](runs/pipe_route.png)

*The routed partition `qrx_pipe` (run `pipe_route`): datagrams enter west and leave east, the key SRAMs `u_key0` and `u_key1`, the result SRAMs and the record SRAM `u_rec` stand in columns, commands and the ring side are on the north edge.*

## Status

The figures below come from commit 7d773f7 and the runs named in each row; runs/table.rst lists every run. Every slack through an SRAM rests on the kit's typical-only SRAM model, so those figures are estimates.
The design is **not signed off**. Both levels are synthesized at full size. The partition is routed to GDS. The top is placed on the partition's views and has a first clock tree, but hold and global routing do not close. The ECO revision is not started.

| target | limit | measured | run |
|---|---|---|---|
| sustained throughput per pipe | 0.999 beats and 0.499 datagrams per cycle | 1.000 and 0.500 | bench run test=workload |
| datagram latency, port to port | at most 16 cycles, fixed | 12 cycles, spread 0 | bench run test=workload |
| bench at both levels | every run passes | 10 of 10 runs pass at both levels | `signoff --only lock,design,bench` and `make bench` |
| mutants (top's draw) | 26 of 30, 14 of 20 | PASS, 6 survivors; 5 of them since caught by the parse run (each rerun alone), the sixth a bucket-bit bijection that no port can show | `signoff --only mutants`, top, also in the CI run of commit 0a038e3 |
| partition setup at SS, 941 ps | slack at least 0 | +46.2 ps (sign-off's slack check, routed) | pipe_route, M5 straps every 1.08 um |
| partition hold at SS and FF | slack at least 0 | +6.8 ps (sign-off's slack check, routed) | pipe_route, M5 straps every 1.08 um |
| partition routing | no violation | 0 router violations, global-route overflow 20 tracks | pipe_route, M5 straps every 1.08 um |
| partition utilization | 53% | 50.8% of a 199.4 x 111.0 um core | pipe_route, M5 straps every 1.08 um |
| partition size | 25,000 cells planned, 50,000 ceiling | 35,920 cells synthesized, 9,247 flops | pipe_route |
| partition static IR drop at SS | 0.4% | 0.30% VDD, 0.32% VSS (early analysis, estimated activity) | pipe_route, M5 straps every 1.08 um |
| top size | 13,000 cells planned, 26,000 ceiling | 25,536 cells synthesized | top_place_congestion |
| top setup at SS, placed | slack at least 0 | +63.3 ps (placement estimate) | top_place_congestion |
| top hold after the clock tree | slack at least 0 | -228.1 ps | top_clock_grt |
| top routing | no violation | not routed; global route with repair diverged | top_clock_grt |
| top static IR drop at SS | 1.6% | 1.51% VSS (early analysis, estimated power) | top_early_ir |
| channels between partitions | at most 12 um | 11.8 um | top_place_congestion, target check |
| SLVT share | at most 25% of cells | 6.4% partition, 1.5% top | synthesis of both levels |
| scan chain length | about 1,000 flops | partition 10 x 925, top 15 x 980 and a ring chain of 166 | pipe_route, top_place_congestion |
| coverage, lines and branches | 90% | top 99.65% and 99.38%, pipe 99.91% and 99.73% | `signoff --only coverage`, both levels |
| table capacity, random CIDs | about 90% planned | about 71% at the first rejection (the specified walk cycles) | lookup unit test |
| table-update protocol | model-checked | both Murphi models pass; R1 and R4 failure switches give counterexamples | `make model` |

Closed:
* The specification, the interface, the integration notes and the design review table (doc/).
* The full RTL of both levels, at full size: eight pipes, 40 SRAMs.
* The self-checking testbench and reference model; every run passes at both levels, with the throughput and latency targets met.
* The Murphi models of the table-update protocol.
* The partition from RTL to a routed, filled layout and GDS, with its abstract and timing views. Sign-off's placement, routing, slack, clocks and electrical checks pass on the last layout, and its sdc, constrained, exceptions, macros, grid, drc and lvs checks on the layout one run earlier (the drc deck on 51 of 252 windows, its markers in the classes that stock blocks also break). The placed and routed netlists are proved equal to the RTL.

Open:
* Nothing is signed off: no whole `signoff run` has been made at either level (the partition's power, ir, function and logic groups have not run on its layout), and signoff/pending lists the known misses.
* The top closes neither hold after its clock tree (registers behind clock gates are not balanced) nor global routing (the north-south buses); it has no detailed route or GDS.
* Flat timing across both levels, the scan shift simulation and the four-state reset simulation are not run.
* The partition's own mutant draw is not run; the top's draw passes.
* The partition and the top are over their planned sizes (the specification gives the corrected figures), and random-CID table capacity is about 71% rather than 90%.
* The ECO revision (south command bus, tighter budgets) is not started.

## Building and testing

The project needs the installed sign-off command `signoff` and the synthesis, place-and-route, simulation and equivalence tools named in tools/README.rst, which also gives their versions and which tool runs each step.
`make` targets join the flow fragments:

| target | does |
|---|---|
| `.ci/run` (`make ci`) | the test command: sign-off's lock, design and bench checks at both levels and its mutant check at the top, the partition flow through placement with its constraint, supply, macro, equivalence and floorplan checks, and sign-off's early checks at both levels |
| `make pipe` | the partition from RTL to GDS and its abstract and timing views |
| `make place-top` | the top through placement on the partition's views |
| `make model` | the two Murphi models of the table-update protocol (outside CI) |
| `make throughput` | the workload at `BATCH_SLOTS` 8 and 16 (outside sign-off) |
| `make signoff` | the partition through the flow and its whole `signoff run`, then the top through placement and its early run (the top's layout is not complete) |

build/ holds every database and report; make it a link to a folder with room (under /var/cache) before the first build.

## Documents

The specification, the interface, the integration notes and the design review are in doc/ (start at doc/index.rst); run records are in runs/.
