Runs
====

Slacks are at SS in ps, hold at SS and FF, overflow from global routing, area in um2 of standard cells.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
   * - top_place_stand_in, first top RTL
     - top
     - placement
     - -305.7
     - -24,506
     - not run
     - not run
     - not routed
     - 9,626
   * - top_place_stand_in, regions after the scan swap
     - top
     - placement
     - -33.1
     - -35.8
     - not run
     - not run
     - not routed
     - 10,150
   * - top_place_stand_in, final, partitions blocked below M7
     - top
     - placement
     - 48.5
     - 0
     - not run
     - 4% of the die over 115%
     - not routed
     - 7,525
   * - top_clock_plan
     - top
     - clock tree
     - -25.7
     - -51.6
     - -190.8
     - not run
     - not routed
     - 8,728
   * - pipe_place, planned region shares
     - partition
     - placement
     - 59.6
     - 0
     - -16.2, ideal clock
     - 13 tracks
     - not routed
     - 6,529
   * - pipe_place, west region narrowed
     - partition
     - placement
     - 61.9
     - 0
     - -15.8, ideal clock
     - 2 tracks
     - not routed
     - 6,533
   * - top_place_partition_abstract
     - top
     - placement
     - 28.6
     - 0
     - not run
     - 5% of the die over 115%
     - not routed
     - 8,113
   * - pipe_place, ten chains, side pins on M4 and M6
     - partition
     - placement
     - 42.7
     - 0
     - -16.1, ideal clock
     - 2 tracks
     - not routed
     - 6,300
   * - pipe_route, square edge pins
     - partition
     - detailed route
     - 44.4
     - 0
     - 8.6 FF, 22.1 SS
     - 0 tracks
     - 1,279 by the router
     - 6,712
   * - pipe_route, edge pins one wire wide
     - partition
     - detailed route
     - 31.6
     - 0
     - 3.5 FF, 13.7 SS
     - 1 track
     - 1 by the router
     - 6,677
   * - pipe_route, result SRAMs one row apart
     - partition
     - fill and GDS
     - 31.7
     - 0
     - 6.6 FF, 20.7 SS
     - 4 tracks
     - 0 by the router
     - 6,697
   * - pipe_route, SRAM leaves of their own, input buffers
     - partition
     - fill and GDS
     - 29.9
     - 0
     - 7.2 FF, 23.4 SS
     - 2 tracks
     - 0 by the router
     - 6,644
   * - pipe_route, scan enable repaired without its case analysis
     - partition
     - fill and GDS
     - 32.0
     - 0
     - 8.2 FF, 17.7 SS
     - 2 tracks
     - 0 by the router, sign-off's deck clean on 51 of 252 windows
     - 6,639
   * - top_place_congestion, 18 um strips, placed partition's views
     - top
     - placement
     - 29.6
     - 0
     - not run
     - 68,372 tracks over 115% (5% of the die)
     - not routed
     - 8,183
   * - top_place_congestion, port strips fenced
     - top
     - placement
     - 52.0
     - 0
     - not run
     - 26,071 tracks over 115% (4%)
     - not routed
     - 8,233
   * - top_place_congestion, fenced, 24 um strips, routed partition's views
     - top
     - placement
     - 54.8
     - 0
     - not run
     - 54,977 tracks over 115% (6%)
     - not routed
     - 8,233
   * - top_place_congestion, miss link lanes
     - top
     - placement
     - 63.3
     - 0
     - not run
     - 10,554 tracks over 115% (1%)
     - not routed
     - 8,541
   * - top_clock_grt, clock tree and hold repair
     - top
     - clock tree
     - -136.7
     - -1,700
     - -228.1
     - not run
     - not routed
     - 9,901
   * - top_clock_grt, global route with repair, stopped
     - top
     - global route
     - -1,768.8
     - -1,342,006
     - -159.0 SS, -55.5 FF
     - 776,931 tracks over 115% (31%)
     - not routed
     - 15,958
   * - pipe_route, M5 straps every 1.08 um
     - partition
     - fill and GDS
     - 35.0
     - 0
     - 8.1 FF, 26.1 SS
     - 20 tracks
     - 0 by the router
     - 6,647
   * - top_clock_gates, gate copies, clock tree and hold repair
     - top
     - clock tree
     - -204.5
     - -8,112.6
     - 5.1
     - not run
     - not routed
     - 9,279
   * - top_clock_gates, global route, repairs held to the limits
     - top
     - global route
     - -61.6
     - -1,970.5
     - 0.2 SS, 3.2 FF
     - 25,661 tracks (1%)
     - not routed
     - 10,112
   * - top_rtl_closure, half-width links and chained responses
     - top
     - global route
     - -146.1
     - -1,027.0
     - 10.6 SS, -8.7 FF
     - 6,736 tracks
     - not routed
     - 9,201
   * - top_rtl_closure, and the link register
     - top
     - global route
     - -76.4
     - -1,804.9
     - 9.5 SS, -3.5 FF
     - 2,867 tracks
     - not routed
     - 8,760
   * - top_rtl_closure, and the skid and command registers
     - top
     - global route
     - -35.3
     - -553.5
     - 9.1 SS, 4.1 FF
     - 4,235 tracks
     - not routed
     - 9,011
   * - top_rtl_closure, repeaters laid straight, link registers in the lanes
     - top
     - global route
     - -40.5
     - -913.6
     - 10.1 SS, 7.2 FF
     - 394 tracks
     - not routed
     - 8,758
   * - top_rtl_closure, first detailed route
     - top
     - detailed route
     - -44.1
     - -967.3
     - 9.7 SS, 4.3 FF
     - 394 tracks
     - 7,316 by the router (7,314 at square port pins)
     - 8,758
   * - pipe_outline, 199.4 x 111.0 um
     - partition
     - fill and GDS
     - 26.3
     - 0
     - 27.2 SS, 8.3 FF
     - 57 tracks
     - 0 by the router
     - 6,647
   * - pipe_outline, 194.4 x 108.0 um at 53%
     - partition
     - fill and GDS
     - 31.5
     - 0
     - 27.8 SS, 9.8 FF
     - 107 tracks
     - 0 by the router
     - 6,637
   * - top_route, square pins mended
     - top
     - detailed route
     - -27.7
     - -1,165.9
     - -8.6 SS, 5.8 FF
     - 1,297 tracks
     - 0 by the router
     - 8,995
   * - top_route, repair stage and ring clock tree
     - top
     - fill and GDS
     - 4.6
     - 0
     - 31.0 SS, 9.0 FF
     - 1,161 tracks
     - 0 by the router
     - 8,969
   * - top_route, padding counted at 7 ps a buffer
     - top
     - fill and GDS
     - 22.0
     - 0
     - 18.0 SS, 6.1 FF
     - 1,159 tracks
     - 0 by the router
     - 8,586
   * - top_route, scan enable buffered, slew margin, 150 um wires
     - top
     - fill and GDS
     - 11.5
     - 0
     - 26.7 SS, 5.3 FF; sign-off -2.7 FF
     - 1,165 tracks
     - 0 by the router
     - 8,660
   * - top_route, 15 ps hold margin and 256 ps slew aim on the routes
     - top
     - fill and GDS
     - 12.8
     - 0
     - 17.0 SS, 15.1 FF
     - 1,152 tracks
     - 0 by the router
     - 8,892
   * - top_route, clock gate runs of 20 um (commit 488a9df)
     - top
     - fill and GDS
     - 11.2
     - 0
     - 17.5 SS, 15.0 FF
     - 892 tracks
     - 0 by the router
     - 8,805
   * - top, M8 straps at twice the density (commit 583785c)
     - top
     - fill and GDS
     - 11.2
     - 0
     - 15.8 SS, 15.0 FF
     - 892 tracks
     - 0 by the router
     - 8,811
   * - top, register branches balanced on all their registers (commit 3363fad)
     - top
     - fill and GDS
     - 12.1
     - 0
     - 34.3 SS, 15.1 FF
     - 999 tracks
     - 0 by the router
     - 9,039
   * - top, paired M7 straps and the channel 3/4 branch aimed later (commit e89acab)
     - top
     - fill and GDS
     - 13.5
     - 0
     - 32.7 SS, 15.0 FF
     - 1,118 tracks
     - 0 by the router
     - 9,014
   * - partition ECO, readies 100 ps earlier (commit ec8e586)
     - partition
     - ECO, fill and GDS
     - 10.5
     - 0
     - 27.8 SS, 10.1 FF
     - incremental
     - 0 by the router
     - 6,665
   * - top ECO, repairs over the whole top (base 583785c)
     - top
     - ECO, fill and GDS
     - -4.9
     - -8.0
     - 25.5 SS, 13.9 FF
     - incremental
     - 0 by the router
     - 9,181
   * - top ECO, bounded repairs and nearest taps (commit c053093, base e89acab)
     - top
     - ECO, fill and GDS
     - -0.7
     - -0.9
     - 27.6 SS, 7.8 FF
     - incremental
     - 0 by the router
     - 9,038
   * - top, M9 bump columns as three 1.98 um straps (commit 26a9c71), SIGNOFF PASS in the whole run of commit 32f395f
     - top
     - fill and GDS
     - 13.3
     - 0
     - 33.2 SS, 15.0 FF
     - 1,118 tracks
     - 0 by the router
     - 9,013
   * - top ECO on the signed-off base, own leaves and scan enable buffers, command nets derated 1.3 (commit d9b7128); sign-off setup -125.3, equiv and rtl fail
     - top
     - ECO, fill and GDS
     - -69.9 (derated)
     - -134.0
     - 14.9 SS, 1.5 FF
     - incremental
     - 0 by the router
     - 9,031
   * - top, balance on SS with the mean target, no trims (commit 05c322d, before the rounding of the padding)
     - top
     - fill and GDS
     - 12.4
     - 0
     - 37.9 SS, 5.3 FF
     - 1,103 tracks
     - 0 by the router
     - 8,423
   * - top, trunk and spines at twice the spacing (tried, dropped)
     - top
     - route
     - 27.1
     - 0
     - 19.3 SS, 6.8 FF
     - 3,778 tracks
     - 0 by the router
     - 8,324
   * - top, trims on the global and the extracted routes (commit 9bbca76); make flat passes, sign-off slack -15.5 on one path (--only)
     - top
     - fill and GDS
     - 14.0
     - 0
     - 42.5 SS, 15.1 FF
     - 989 tracks
     - 0 by the router
     - 8,380
   * - top, last repair round on the open extractor (commit 0dbbfcb); sign-off slack and electrical pass (--only)
     - top
     - fill and GDS
     - 15.2
     - 0
     - 40.7 SS, 9.9 FF
     - 989 tracks
     - 0 by the router
     - 8,466
   * - top, room leaves as leaf buffers (scripts of c2c7f42), SIGNOFF PASS with --record in the clean make signoff
     - top
     - fill and GDS
     - 12.5
     - 0
     - 41.4 SS, 14.0 FF
     - 989 tracks
     - 0 by the router
     - 8,477
   * - top ECO on the room, script of e86ea7b (base e86ea7b), change count 6.61%
     - top
     - ECO, fill and GDS
     - -13.6
     - -13.6
     - 39.6 SS, 14.0 FF
     - incremental
     - 0 by the router
     - 8,631
   * - top ECO, unchanged cells locked, hold 8 ps keeping the setup margin, slew drivers released (commit bc893b2), change count 4.77%; sign-off setup +1.5, hold +2.2 FF, 29 checks pass, levels fails (partition run in another build)
     - top
     - ECO, fill and GDS
     - 1.4
     - 0
     - 39.0 SS, 2.9 FF
     - incremental
     - 0 by the router
     - 8,589
   * - partition ECO again in the project's build (files of c053093's ECO on the frozen base), SIGNOFF PASS with --record
     - partition
     - ECO, fill and GDS
     - 12.2 (sign-off)
     - 0
     - 9.8 FF (sign-off)
     - incremental
     - 0 by the router
     - 6,665
   * - partition, clean make signoff of 7c94151, SIGNOFF PASS with --record
     - partition
     - fill and GDS
     - 34.4 (sign-off)
     - 0
     - 9.5 FF (sign-off)
     - 107 tracks
     - 0 by the router
     - 6,637
   * - top, clean make signoff of 7c94151, SIGNOFF PASS with --record; make flat passes (setup +6.0, hold +9.8)
     - top
     - fill and GDS
     - 12.5 (sign-off)
     - 0
     - 14.0 FF (sign-off)
     - 989 tracks
     - 0 by the router
     - 8,477
   * - partition ECO, clean make signoff of 7c94151, SIGNOFF PASS with --record
     - partition
     - ECO, fill and GDS
     - 12.2 (sign-off)
     - 0
     - 9.8 FF (sign-off)
     - incremental
     - 0 by the router
     - 6,665
   * - top ECO, clean make signoff of 7c94151, SIGNOFF PASS with --record; make flat-eco fails (-11.5)
     - top
     - ECO, fill and GDS
     - 1.5 (sign-off)
     - 0
     - 2.2 FF (sign-off)
     - incremental
     - 0 by the router
     - 8,589
   * - top ECO with hold recovery (branch eco-flat-trials, 10a2359), change count 4.74%; make flat-eco -9.1 (egress6_tready)
     - top
     - ECO, fill and GDS
     - 1.4
     - 0
     - 39.0 SS, 2.9 FF
     - incremental
     - 0 by the router
     - 8,588
   * - partition ECO with readies due 125 ps earlier and top ECO with hold recovery (e5f48c7); partition -4.8, make flat-eco -6.4 (ingress0_tdata[103])
     - top
     - ECO, fill and GDS
     - -4.4
     - -4.4
     - 35.0 SS, 1.0 FF
     - incremental
     - 0 by the router
     - 8,589
   * - top ECO, hold recovery on the command and ready inputs up to the first gate (22 buffers out), change count 4.73%; make flat-eco -8.8 (ingress0_tdata[99]), top session -1.4 (egress6_desc_tready)
     - top
     - ECO, fill and GDS
     - 1.4
     - 0
     - 39.0 SS, 2.9 FF
     - incremental
     - 0 by the router
     - 8,587
   * - top ECO, hold recovery on every datagram, command and ready input path, partition pin drivers included (370 out)
     - top
     - ECO, fill and GDS
     - 7.9
     - 0
     - 36.6 SS, -10.3 FF (ingress6_tdata[58] at the partition pin)
     - incremental
     - 0 by the router
     - 8,559
   * - as above with the partition pin drivers kept, then a hold repair (113 buffers for one endpoint), change count 4.88%; make flat-eco -7.1 (cmd_data[8])
     - top
     - ECO, fill and GDS
     - 3.1
     - 0
     - 39.0 SS, 3.1 FF
     - incremental
     - 0 by the router
     - 8,573
   * - top ECO of ee3e713: hold recovery with the partition pin drivers kept and the margin checked (307 out on 207 inputs), change count 4.66%; make flat-eco passes (+1.2 SS, hold +10.1 FF)
     - top
     - ECO, fill and GDS
     - 3.1
     - 0
     - 39.0 SS, 2.9 FF
     - incremental
     - 0 by the router
     - 8,563
   * - top ECO, clean make signoff of de6d998, SIGNOFF PASS with --record; make flat-eco passes (+1.2)
     - top
     - ECO, fill and GDS
     - 3.6 (sign-off)
     - 0
     - 2.2 FF (sign-off)
     - incremental
     - 0 by the router
     - 8,563
   * - top ECO, clean make signoff of 1cf3a09 (layouts as de6d998's), SIGNOFF PASS with --record, then with --release at e99ca70; make flat-eco passes (+1.2)
     - top
     - ECO, fill and GDS
     - 3.6 (sign-off)
     - 0
     - 2.2 FF (sign-off)
     - incremental
     - 0 by the router
     - 8,563
