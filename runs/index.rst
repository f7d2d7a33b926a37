===========
Run records
===========

Each run that decided something has a record in this folder. The table below
gives the stage that each run reached and its main figures. Timing is at the
slow corner (SS) for setup and the fast corner (FF) for hold, with ideal clocks
before the clock tree.

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - chan_size
     - msch_chan
     - 4ffd8cf
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 4,229 (flow synthesis)
   * - chan_place_1 (in chan_place_2)
     - msch_chan
     - 83bc293
     - placement
     - +66
     - 0
     - -7.4
     - not run
     - not run
     - not recorded
   * - chan_place_2
     - msch_chan
     - 43ecf71
     - placement
     - +64
     - 0
     - -8.0
     - not run
     - not run
     - 4,675
   * - top_place_1
     - yuma_msch
     - e8f1e91
     - placement
     - -237
     - -27,800
     - -11.4
     - 0
     - not run
     - not recorded
   * - top_place_2
     - yuma_msch
     - 0f33c08
     - placement
     - -43
     - -851
     - -0.05
     - 0
     - not run
     - 8,054 (top cells)
   * - chan_cts_1
     - msch_chan
     - bd4874e
     - global route (detailed route stopped)
     - +19
     - 0
     - +4.6
     - 0
     - not run
     - 5,341
   * - chan_route_2
     - msch_chan
     - cbba643
     - detailed route stopped after 3 passes
     - not recorded
     - not recorded
     - not recorded
     - 0
     - 1,576 router violations
     - 5,302
   * - chan_route_3
     - msch_chan
     - dc79695
     - GDS and whole sign-off (FAIL)
     - -41.1
     - -604.7
     - -9.7 (SS), -1.8 (FF)
     - 0
     - 0 (DRC deck), 0 router
     - 5,129
   * - chan_route_4
     - msch_chan
     - 166ef3a
     - GDS and whole sign-off (FAIL, slack open)
     - -37.9
     - -104.0
     - -5.2 (SS, shift), -1.8 (FF)
     - 0
     - 0 (DRC deck), 0 router
     - 5,142
   * - chan_route_5
     - msch_chan
     - 757389a
     - GDS and whole sign-off (FAIL, electrical and slack)
     - -4.5
     - -12.3
     - +3.2 (FF, project report)
     - 0
     - 0 (DRC deck), 0 router
     - 5,192
   * - chan_eco_1
     - msch_chan
     - 4c64924
     - ECO by threshold swaps, whole sign-off (PASS)
     - +6.1
     - 0
     - +3.2 (FF)
     - 0
     - 0 (DRC deck), no routing change
     - 5,192
   * - top_cts_1 (runs 1 to 4)
     - yuma_msch
     - 0f33c08 and later
     - clock tree
     - -53.4 (estimate)
     - -1,980
     - +5.0
     - not run
     - not run
     - not recorded
   * - top_grt_1
     - yuma_msch
     - as top_cts_1, run 2
     - global route stopped
     - not recorded
     - not recorded
     - not recorded
     - 833 after 25 iterations
     - not run
     - not recorded
   * - top_cts_5
     - yuma_msch
     - 39474fb
     - global route stopped
     - not recorded
     - not recorded
     - +5.0 (estimate)
     - not cleared after 22 iterations
     - not run
     - 5,803 (top cells, synthesis)
   * - top_cts_6, top_grt_2, top_route_1
     - yuma_msch
     - 085b324
     - GDS and whole sign-off (FAIL)
     - -136
     - not recorded
     - -162 (FF)
     - 0
     - 0 router
     - not recorded
   * - top_route_2
     - yuma_msch
     - 96ee7c7
     - GDS and whole sign-off (FAIL)
     - -157
     - not recorded
     - -297 (SS, shift), -29 (FF, func)
     - 0
     - 0 (DRC deck), 0 router
     - 8,881
   * - top_eco_1
     - yuma_msch
     - b74ee59
     - ECO on top_route_2 (route stopped)
     - +10.9 (session)
     - not recorded
     - +5.0 (session)
     - n/a
     - see record
     - not recorded
   * - top_clock_1 (trial 4)
     - yuma_msch
     - d99d318
     - global route (repair stopped, GRT-0228)
     - -794.5 (before repair)
     - -957,829
     - -257.9 (FF, before repair)
     - 0
     - not run
     - not recorded
   * - rebuild_1
     - msch_chan
     - bc79750, ECO 1e1df1f
     - rebuild to GDS and whole sign-off (FAIL)
     - +12.9
     - not recorded
     - +7.8
     - 0
     - 0 (DRC deck), 1 open net
     - 5,165
   * - chan_clock_1
     - msch_chan
     - 6cb141b
     - detailed route (ECO stopped)
     - -4.6
     - -6.4
     - +2.6 (FF)
     - 0
     - 0 router
     - 5,293.5
   * - top_grt_3
     - yuma_msch
     - 44cdee1, repairs 5a1d534
     - global route and its repairs
     - -524.0 (global route)
     - -27,842
     - +4.1 (FF)
     - 0
     - not run
     - 9,695 (top cells)
   * - top_grt_4
     - yuma_msch
     - 23feca0, views of chan_clock_1
     - global route and its repairs
     - -87.9 (global route)
     - -675.5
     - +5.0 (FF)
     - 0
     - not run
     - not recorded
   * - top_grt_5
     - yuma_msch
     - fd9371e (tree at 1cb391f), placement and views of top_grt_4
     - global route, clock trim and repairs
     - -19.6 (global route)
     - -61.7
     - +5.0 (FF)
     - 0
     - not run
     - not recorded
   * - chan_eco_2
     - msch_chan
     - 7a1ba28 on the base of rebuild_1
     - ECO with full global route of changed nets, GDS (sign-off stopped before its verdict)
     - not measured
     - not measured
     - +10.0 (session)
     - 0
     - 0 (router), 0 open nets
     - not measured
   * - chan_eco_3
     - msch_chan
     - 6fe1b50 on the base of chan_clock_1
     - ECO with far-load buffers, GDS, whole sign-off (PASS)
     - +19.7
     - 0
     - +9.4 (FF)
     - 0
     - 0 (DRC deck), 0 open nets
     - 5,296.8
   * - views_1
     - both
     - b04513b on chan_clock_1 with its ECO
     - hand-off views of the partition (the top's not built, its route unfinished)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - top_route_3
     - yuma_msch
     - d0a92bb, views of chan_clock_1's first ECO
     - global route and repairs again, detailed route stopped after 18 passes
     - -70.8 (global route)
     - not recorded
     - +5.0 (FF)
     - 0
     - 2,854 router violations at the stop
     - not recorded
   * - top_route_4
     - yuma_msch
     - b129365 on run top_grt_5
     - detailed route, unfinished at the record
     - -19.6 (global route, run top_grt_5)
     - -61.7
     - +5.0 (FF)
     - 0
     - see runs/top_route_3.rst
     - not recorded
   * - top_route_5
     - yuma_msch
     - 66897d6 on run top_grt_5
     - detailed route stopped in pass 18 (not converging)
     - -19.6 (global route, run top_grt_5)
     - -61.7
     - +5.0 (FF)
     - 0
     - 826 router violations at best (pass 16), 922 of 929 in one 100 um window after pass 15
     - not recorded
   * - top_grt_6
     - yuma_msch
     - 3237235 (padding trial, reverted)
     - global route and repairs
     - -37.9 (global route)
     - not recorded
     - +5.0 (FF)
     - 0 (9 extra iterations)
     - n/a
     - not recorded
   * - rebuild_2
     - msch_chan
     - 77634e6, clean clone
     - routed base; stopped at the ECO (no hold repair in the chain)
     - not recorded
     - not recorded
     - not recorded
     - 0
     - 0 router violations
     - not recorded
   * - rebuild_3
     - msch_chan
     - b0d37ae, clean clone
     - routed base identical to run chan_clock_1's; ECO and views identical to run chan_eco_3's
     - not recorded
     - not recorded
     - not recorded
     - 0
     - 0 router violations
     - not recorded
   * - rebuild_4
     - both
     - be912f3, clean clone
     - route, ECO and swap stage the same pass by pass as run signoff_3's partition; sign-off SIGNOFF PASS with --record (27 checks), runs/signoff.csv unchanged; the top's tree step did not repeat run signoff_3's (partition pins 298.0 to 338.7 ps), its trim stopped on the trunk twice until commit 74dbe00, setup -35.6 ps at SS after the repair on the global routes (run signoff_3: -6.3 ps), detailed route stopped by the end of the session
     - +14.4 (sign-off, SS)
     - 0
     - +9.9 (sign-off, FF)
     - 0
     - 0 (sign-off)
     - 4,894.0 (sign-off cell area)
   * - rebuild_5
     - both
     - ae7c1c5 (partition) and f681c33 (top), clean clone
     - ``make signoff``, partition from ae7c1c5 (ECO at 14 threads), top at f681c33 with the tree step's branch buffers beside their taps and OCV in the views' input checks; partition as rebuild 4's pass by pass, sign-off PASS; a scratch tree step at ae7c1c5's flow found the partition pins' spread (298.0 to 349.5 ps) in a branch wire on a tap's net; top at f681c33 in its detailed route (tree-step pins 299.0 to 300.1 ps, setup -51.1 ps after the global-route repair) when the session ended; the build folder was lost, ECO rounds never run (runs/rebuild_5.rst)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - rebuild_6
     - both
     - 733bcdf, clean clone
     - ``make signoff CHAN_CORES=14``; partition route and ECO route as rebuilds 4 and 5 pass by pass; in the steps after the partition's ECO route when recorded, top not started (runs/rebuild_6.rst)
     - not yet
     - not yet
     - not yet
     - not yet
     - not yet
     - not yet
   * - top_grt_7
     - yuma_msch
     - 0a64670 (spine start at 75%)
     - global route and repairs
     - -42.6 (global route)
     - not recorded
     - +5.0 (FF)
     - 0 (9 extra iterations)
     - n/a
     - not recorded
   * - top_grt_8
     - yuma_msch
     - 5adc2d1 (spine start at 60%)
     - global route and repairs; clk_reg gate hung behind a gated net (fault)
     - -0.02 (global route)
     - not recorded
     - +5.0 (FF)
     - 0 (9 extra iterations)
     - n/a
     - not recorded
   * - top_grt_9
     - yuma_msch
     - 46f6343 on run top_grt_8's placement
     - tree; stopped in global route (clk_reg registers 157.0 ps late)
     - not recorded
     - not recorded
     - not recorded
     - not run to the end
     - n/a
     - not recorded
   * - top_grt_10
     - yuma_msch
     - 9c48d84 on run top_grt_8's placement
     - global route and repairs
     - +0.54 (global route)
     - not recorded
     - +5.0 (FF)
     - 0 (9 extra iterations)
     - n/a
     - not recorded
   * - top_route_6
     - yuma_msch
     - 5adc2d1 on run top_grt_8
     - detailed route, fill, GDS (clk_reg gate fault; no sign-off)
     - -83.0 (flow extraction, before the ECO)
     - not recorded
     - -26.5 (FF, before the ECO)
     - 0
     - 1 router violation (spacing at u_wbuf4's edge)
     - not recorded
   * - top_route_7
     - yuma_msch
     - 9c48d84 on run top_grt_10
     - detailed route, fill, GDS; ECO route stopped at 2 violations (hung in pass 47)
     - -46.0 (flow extraction, before the ECO)
     - -566.6
     - -21.9 (FF, before the ECO)
     - 0
     - 0 router violations
     - not recorded
   * - top_grt_11
     - yuma_msch
     - e3701f0 on run top_grt_10 (repair margins 25%, 50 ps, 30 ps)
     - repairs at global route; stopped in hold repair (11,684 buffers)
     - +8.3 (global route)
     - not recorded
     - -12.9 (FF, stopped)
     - 0
     - n/a
     - not recorded
   * - top_eco_2
     - yuma_msch
     - 66897d6 on run top_route_2 (trial)
     - hold repair at FF, touched-net route to 0 violations; no database written
     - +191.8 (FF)
     - not recorded
     - +5.0 (FF)
     - n/a
     - 0 router violations
     - not recorded
   * - top_eco_3
     - yuma_msch
     - dcbfbbc to bd21640 on run top_route_7 (four ECO rounds)
     - ECO rounds, fill, GDS; sign-off's whole run on the fourth round
     - -17.3 (sign-off, 1 endpoint)
     - -17.3
     - +2.7 (FF)
     - 0
     - sign-off routing: 67 spacing violations at the trunk (widened in place); DRC passes
     - 9,550.2 (cells, sign-off)
   * - top_route_8
     - yuma_msch
     - 72e05db on run top_grt_10 (trunk rule 96 nm)
     - detailed route, extraction, GDS
     - -44.4 (flow extraction, 43 endpoints)
     - not recorded
     - -21.5 (FF, 356 endpoints)
     - 0
     - 0 router violations after 29 passes
     - not recorded
   * - top_eco_4
     - yuma_msch
     - d67f045 (rounds 1 to 4), bce4ffe (5), 40a87fa (6) on run top_route_8
     - ECO rounds, fill, GDS; sign-off on the sixth round
     - +22.2 (sign-off)
     - 0
     - +5.0 (FF)
     - 0
     - sign-off routing: 25 M6 spacing violations at the trunk; DRC passes
     - not recorded
   * - views_2
     - both
     - 9b8cc9b on chan_eco_3 and top_eco_4's sixth round
     - hand-off views of both levels (top not signed off), check-views 35 of 35
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - top_eco_5
     - yuma_msch
     - ed2d4a6 on run top_route_8 (four ECO rounds of one commit)
     - ECO rounds, fill, GDS
     - +20.2 (flow extraction)
     - 0
     - +5.0 (FF)
     - 0
     - 0 router violations
     - not recorded
   * - top_eco_6
     - yuma_msch
     - 7edebce (round 7), bbd0fa3 (round 8) on run top_eco_4's sixth round
     - ECO rounds, fill, GDS; sign-off on both rounds
     - +22.0 (sign-off, round 8)
     - 0
     - +4.1 (FF)
     - 0
     - round 7: 16 M6 spacing violations at the trunk; round 8: SIGNOFF PASS
     - 9,898.9 (cell area, sign-off)
   * - views_3
     - both
     - bbd0fa3 on chan_eco_3 and top_eco_6's eighth round
     - hand-off views of both levels (top signed off)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - chan_xp_1
     - msch_chan
     - 5f60c7c with the xp gates free (taken at e8a5759)
     - placement; utilization 52.0% at entry, 52.9% placed
     - +13.5 (placement, ideal clocks)
     - 0
     - -8.8 (FF, before hold repair)
     - n/a
     - n/a
     - 4,335.1
   * - signoff_1
     - both
     - e8a5759, clean clone, make signoff
     - partition routed clean; its ECO left one net open (stopped); no top step ran
     - +19.8 (partition ECO's slow session, flow extraction)
     - 0
     - +10.2 (FF, ECO session)
     - 0
     - 0 router violations; 1 open net after the ECO
     - 4,834.5 (partition, routed base)
   * - signoff_2
     - both
     - 5123bba, clean clone, make signoff (running at the record's time)
     - partition ECO routed, no open net; partition sign-off: all checks but record pass (SIGNOFF PASS with --record on an equal database); top global route, setup -52.83 ps after its repair (SS), detailed route ended by the end of the working session
     - +19.1 (partition, sign-off, SS)
     - 0
     - +6.8 (partition, sign-off, FF)
     - 0
     - 0 (partition)
     - 4,840.6 (partition, sign-off cell area)
   * - signoff_3
     - both
     - clean clone of a218701, taken up at 2bfa6cc, c74b853, 9491295, 8af187c, 4b59705, 7bec150, 23124c3 and be912f3
     - both levels signed off: partition (ECO and swap stage, SIGNOFF PASS with --record at 9491295); top routed (0 violations) and five ECO rounds, round 5 SIGNOFF PASS with --record at be912f3 (29 checks); make checks fails flat timing alone (setup -1.2 ps at SS); the build folder was lost with the machine after the runs
     - +14.4 (partition, sign-off, SS); +22.7 (top, round 5, sign-off, SS)
     - 0 (partition); 0 (top, round 5, sign-off)
     - +9.9 (partition, sign-off, FF); +2.2 (top, round 5, sign-off, FF)
     - 0 (top, global route, 10 extra iterations)
     - 0 (partition, sign-off); 0 (top, round 5, sign-off; routing passes)
     - 4,894.0 (partition, final); 9,999.4 (top's own cells, round 5, sign-off)
   * - top_clock_2
     - yuma_msch
     - e4bfc76, 09ad741
     - global route (no hold repair, no detailed route)
     - not recorded
     - not recorded
     - not run
     - not recorded
     - not run
     - not recorded

Run top_eco_3's figures are from sign-off's run on the fourth round, run
top_eco_4's from its run on the sixth, run top_eco_6's from its run on the
eighth, run signoff_3's top figures from its run on the fifth.
Run chan_route_3, chan_route_4, chan_route_5, chan_eco_1, chan_eco_3, top_route_1, top_route_2, rebuild_1 and rebuild_4 figures are from the sign-off runs
(extracted, SS setup and the worst hold), and run chan_clock_1's from the flow's own extraction of
its routed database. The other figures before routing rest on placement
parasitics, and the top's on partition views, so they are estimates.
