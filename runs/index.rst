Runs
====

Every run below was made between 2026-12-25 and 2027-01-02 (UTC) at 943 ps with 28 ps setup
uncertainty and 5% derates (10% on the SRAM). Setup is read at the slow corner (SS, 0.63 V,
100 C) and hold at the fast corner (FF). Placement timing uses ideal clocks and the
platform's wire parasitics. After the clock tree the clocks are propagated, with placement
or global-route parasitics. Hold is not measured before the tree, overflow not before
global routing and DRC not before detailed routing, so those columns are empty there. Area
is the standard-cell area without macros, taps or fill.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - ``make synth-*``, ``RETURN_DEPTH`` = 6, 17:44
     - tile, extract
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 2,421 (tile)
     - ``synth_counts.rst``
   * - ``make place-taa_bank_tile``, ``RETURN_DEPTH`` = 6, 17:57
     - tile
     - detailed placement
     - +107.7
     - 0
     - 
     - 
     - 
     - 2,983
     - ``place.rst``
   * - ``make place``, ``RETURN_DEPTH`` = 8, 20:03
     - tile
     - detailed placement
     - +147.0
     - 0
     - 
     - 
     - 
     - 3,717
     - ``place.rst``
   * - ``make place``, 20:05
     - extract
     - detailed placement
     - +57.5
     - 0
     - 
     - 
     - 
     - 7,166
     - ``place.rst``
   * - ``make place-duisburg_taa``, 20:13
     - top
     - detailed placement
     - +24.5
     - 0
     - 
     - 
     - 
     - 1,971
     - ``place_top.rst``
   * - ``make cts-taa_bank_tile``, SRAMs on one clock-gate leaf, 22:09
     - tile
     - clock tree
     -
     -
     - -296.4
     -
     -
     -
     - ``clock_tree.rst``
   * - ``make cts-taa_bank_tile``, hold margin 12 ps, 22:38
     - tile
     - clock tree (stopped, RSZ-0060)
     -
     -
     -
     -
     -
     -
     - ``clock_tree.rst``
   * - ``make cts-taa_bank_tile``, own SRAM drivers, 22:58
     - tile
     - clock tree and repair
     - +9.5
     - 0
     - +3.1
     -
     -
     -
     - ``clock_tree.rst``
   * - ``make cts-taa_extract``, BUFx2 hold cells, 23:07
     - extract
     - clock tree and repair
     - +7.6
     -
     - -3.1
     -
     -
     -
     - ``clock_tree.rst``
   * - ``make cts-taa_bank_tile``, SRAM one buffer early, HB cells, 23:22
     - tile
     - clock tree and repair
     - +11.2
     - 0
     - +1.0
     -
     -
     -
     - ``clock_tree.rst``
   * - ``make cts-taa_extract``, HB cells, 23:55
     - extract
     - clock tree and repair
     - -96.3
     - -2,795.8
     - -5.3
     -
     -
     -
     - ``clock_tree.rst``
   * - ``make grt-taa_bank_tile``, 23:35 and 00:04
     - tile
     - global route (stopped, GRT-0229)
     -
     -
     -
     -
     -
     -
     - ``route.rst``
   * - ``make grt-taa_bank_tile``, 00:47
     - tile
     - global route and repair
     - -542.2
     -
     - -217.0
     - 0
     -
     -
     - ``route.rst``
   * - ``make cts-duisburg_taa``, views after the partitions' trees, 01:13
     - top
     - clock tree and repair
     - -64.1
     - -1,056.3
     - -72.4
     -
     -
     -
     - ``top_clock.rst``
   * - ``make grt-taa_extract``, 8 rounds, no repair, 01:32
     - extract
     - global route
     - -210.7
     -
     - -84.4
     - 57,183
     -
     -
     - ``route.rst``
   * - ``make grt-duisburg_taa``, 10 rounds, 01:39
     - top
     - global route and repair
     - -191.6
     -
     - -136.0
     - 765
     -
     -
     - ``top_clock.rst``
   * - ``make route-taa_bank_tile``, 8 rounds, 03:02
     - tile
     - detailed route
     -
     -
     -
     -
     - 4
     -
     - ``route.rst``
   * - ``make gds-taa_bank_tile``, 03:07
     - tile
     - fill, parasitics, GDS
     - -615.9
     - -182,203.7
     - -171.9
     -
     -
     - 4,619
     - ``route.rst``
   * - ``signoff run signoff/taa_bank_tile.toml --record``, 03:27
     - tile
     - whole sign-off, SIGNOFF FAIL
     - -570.6
     -
     - -171.9
     -
     - 14,032 (checker), 7,977 (deck)
     - 4,619
     - ``route.rst``
   * - ``signoff run signoff/taa_bank_tile.toml --only routing,drc,lvs``, final stage rerun, 03:40
     - tile
     - routing, drc, lvs
     -
     -
     -
     -
     - 4 (checker), 0 (deck)
     -
     - ``route.rst``
   * - ``make grt-taa_extract``, fences released, 100 rounds and repair, 04:36
     - extract
     - global route and repair
     - +4.5
     - 0
     - -6.4
     - 0
     -
     -
     - ``route.rst``
   * - ``make grt-taa_bank_tile``, fences released, 04:38
     - tile
     - global route and repair
     - -144.8
     - -5,971.4
     - -43.2
     - 0
     -
     -
     - ``route.rst``
   * - ``make gds-taa_bank_tile``, 8 rounds, 06:13
     - tile
     - detailed route, fill, parasitics, GDS
     - -144.1
     - -8,144.2
     - -33.2
     -
     - 4
     -
     - ``route.rst``
   * - ``signoff run signoff/taa_bank_tile.toml -j 4 --record``, 06:54
     - tile
     - whole sign-off, SIGNOFF OPEN
     - -149.1
     -
     - -29.1
     -
     - 4 (checker), 0 (deck)
     - 4,512
     - ``route.rst``
   * - ``make gds-taa_extract``, 8 rounds, 06:58
     - extract
     - detailed route, fill, parasitics, GDS
     - +5.6
     - 0
     - -12.0
     -
     - 0
     -
     - ``route.rst``
   * - ``signoff run signoff/taa_extract.toml -j 6 --record``, 07:33
     - extract
     - whole sign-off, SIGNOFF FAIL (stale open-item rows)
     - +7.5
     -
     - -8.8
     -
     - 0 (checker), 0 (deck)
     - 8,631
     - ``route.rst``
   * - ``signoff run signoff/taa_extract.toml -j 6 --record``, 08:11
     - extract
     - whole sign-off, SIGNOFF OPEN
     - +7.5
     -
     - -8.8
     -
     - 0 (checker), 0 (deck)
     - 8,631
     - ``route.rst``
   * - ``make grt-duisburg_taa ABSTRACT_STAGE=grt``, partitions balanced, 06:28
     - top
     - global route and repair
     - -107.8
     - -488.5
     - -28.1
     - 593
     -
     -
     - ``top_clock.rst``
   * - ``make final-duisburg_taa ABSTRACT_STAGE=grt``, 10 rounds, 07:43
     - top
     - detailed route, fill, parasitics
     - -33.8
     - -82.8
     - -85.1
     -
     - 97
     -
     - ``route.rst``
   * - ``signoff run signoff/duisburg_taa.toml -j 8 --record``, 09:02
     - top
     - whole sign-off, SIGNOFF FAIL
     - -210.6
     -
     - -42.3
     - 
     - 97 (checker), 5 (deck)
     - 2,354
     - ``route.rst``
   * - ``make -j4 flat-timing``, 08:27
     - flat
     - setup and hold, both modes, SS and FF
     - -237.9
     - -36,190.0
     - -65.6
     -
     -
     -
     - ``route.rst``
   * - ``make place-taa_bank_tile``, passing bus placed by script, four return queues fenced, 10:45
     - tile
     - detailed placement
     - +136.0
     - 0
     -
     - 1,155 (quick route, 3 rounds)
     -
     -
     - ``closure.rst``
   * - ``make grt-duisburg_taa``, register block without its region, denser M7, on the first sign-off's partition views, 12:08
     - top
     - global route, 40 rounds, and repair
     - -314.4
     - -15,103.2
     - -71.5
     - 180
     -
     -
     - ``closure.rst``
   * - ``make route-taa_bank_tile``, M5 straps 5.4 um apart, gates cloned, 14:13
     - tile
     - global route and repair, 40 rounds
     - -262.8
     - -423.5
     - -5.6
     - 251
     -
     -
     - ``closure.rst``
   * - ``make route-taa_extract``, repair after routing, 14:21
     - extract
     - detailed route, repair, detailed route
     - +5.6 (first route)
     -
     - -12.0 (first route)
     -
     - 0
     -
     - ``closure.rst``
   * - ``signoff run signoff/taa_extract.toml -j 6 --record``, 15:09
     - extract
     - whole sign-off, SIGNOFF OPEN
     - +6.6
     -
     - -0.9
     -
     - 0
     -
     - ``closure.rst``
   * - ``make route-taa_bank_tile``, repair after routing, 16:01
     - tile
     - detailed route, repair, detailed route
     - -134.2 (first route)
     -
     - -0.8 (first route)
     -
     - 18
     -
     - ``closure.rst``
   * - ``signoff run signoff/taa_bank_tile.toml -j 8 --record``, 16:34
     - tile
     - whole sign-off, SIGNOFF FAIL (lvs)
     - -32.3
     - -43.2
     - -123.3
     -
     - 18 (router), 2 shorts
     -
     - ``closure.rst``
   * - ``make -j4 flat-timing``, 16:42
     - flat
     - setup and hold, both modes, SS and FF
     - -144.8
     - -5,712.7
     - -123.3
     -
     -
     -
     - ``closure.rst``
   * - ``make NUM_CORES=8 build/taa_bank_tile/final.gds``, third floorplan, 19:32
     - tile
     - floorplan to GDS
     - -196.7 (first route)
     -
     - -7.2 (first route)
     - 272
     - 7
     - 4,477.4
     - ``closure.rst``
   * - ``signoff run signoff/taa_bank_tile.toml -j 7 --record``, 19:58
     - tile
     - whole sign-off, SIGNOFF FAIL (three stale pending rows)
     - +3.8
     - 0
     - -20.1
     -
     - 0
     - 4,477.4
     - ``closure.rst``
   * - ``make NUM_CORES=6 build/duisburg_taa/route.odb``, on the routed partition views, 20:06
     - top
     - synthesis to detailed route, repair, detailed route
     - -421.8 (first route)
     -
     - -63.1 (first route)
     - 45
     - 84
     -
     - ``closure.rst``
   * - ``signoff run signoff/duisburg_taa.toml -j 6 --record``, 22:38
     - top
     - whole sign-off, SIGNOFF FAIL (two stale pending rows; open: routing, lvs, slack, clocks, electrical, levels)
     - -246.9
     - -4,247
     - -52.7 (func), -160.2 (shift removal)
     -
     - 37 judged, 24 shorts
     - 2,588.1
     - ``closure.rst``
   * - ``make -j4 flat-timing``, 22:36
     - flat
     - setup and hold, both modes, SS and FF
     - -246.9
     - -39,684.4
     - -116.0 (shift)
     -
     -
     -
     - ``closure.rst``
   * - ``signoff run signoff/taa_bank_tile.toml -j 6 --record``, 23:04, same database as 19:58
     - tile
     - whole sign-off, SIGNOFF OPEN (slack, clocks, electrical)
     - +3.8
     - 0
     - -20.1
     -
     - 0
     - 4,477.4
     - ``closure.rst``
   * - ``ECO_SPREAD`` placements at densities 0.62 and 0.75, 2026-12-27 01:05 to 01:37 (``build/eco_try``)
     - ECO tile
     - patch, spread, repair, legalization, global route
     - +2.9 and +12.0 (changed endpoints, placement)
     -
     - +6.2 and +6.0
     - 267 and 241 congested edges
     -
     -
     - ``closure.rst``
   * - ``make NUM_CORES=8 build/taa_bank_tile_eco/final.odb``, 2026-12-27 01:41 to 03:14
     - ECO tile
     - patch at 0.75, fresh global and detailed route of every net
     - -345.8
     -
     - -327.1
     - 263
     - 22
     -
     - ``closure.rst``
   * - ``ECO_REUSE_GRT=1``, clock guides kept, 12 threads, 2026-12-27 03:22 to 04:20
     - ECO tile
     - detailed route, fill, extraction
     - -334.4
     -
     - -20.0
     - 263
     - 1
     -
     - ``closure.rst``
   * - the same with the base's guides on every untouched net, 14 threads, 04:46 to 05:52
     - ECO tile
     - stopped after 5 of 9 router passes
     -
     -
     -
     -
     - 2,796
     -
     - ``closure.rst``
   * - ``signoff run signoff/taa_bank_tile_eco.toml -j 7 --record``, 2026-12-27 06:15
     - ECO tile
     - whole sign-off, SIGNOFF FAIL (routing, drc, lvs, slack, clocks, electrical)
     - -334.4
     -
     - -17.1
     -
     - 7,117 minimum-area markers on M2 and more
     - 4,633.8
     - ``closure.rst``
   * - ``signoff run signoff/duisburg_taa_eco.toml -j 7 --record``, 2026-12-27 07:07
     - ECO top
     - whole sign-off, SIGNOFF FAIL (routing, drc, lvs, slack, clocks, electrical, levels)
     - -246.9
     - -3,160
     - -69.8 (func), -160.2 (shift removal)
     -
     - 37 judged, 24 shorts
     - 2,588.1
     - ``closure.rst``
   * - ``make -j8 flat-timing-eco``, 2026-12-27 07:18
     - flat, late change
     - setup and hold, both modes, SS and FF
     - -330.0
     - -998,699.8
     - -117.3 (shift)
     -
     -
     -
     - ``closure.rst``
   * - ``make NUM_CORES=8 build/taa_bank_tile_eco/final.odb``, repair on the routed wires and a second route, global route of 07:57 to 08:12 reused, 2026-12-27 10:17
     - ECO tile
     - global route, detailed route, repair, second detailed route, fill
     - -0.3
     -
     - -25.6
     - 263
     - 4 (router)
     -
     - ``closure.rst``
   * - a second repair round on that database in a session of its own, 10:43 to 11:06
     - ECO tile
     - stopped in the router's track assignment, which took every net again
     - +4.8 (before routing)
     -
     - +6.0 (before routing)
     -
     -
     -
     - ``closure.rst``
   * - ``signoff run signoff/taa_bank_tile_eco.toml -j 7 --record``, 2026-12-27 11:39
     - ECO tile
     - whole sign-off, SIGNOFF OPEN (routing, slack, clocks, electrical); its run of 10:21 to 10:44 on the same database said FAIL on two stale pending rows
     - -0.3
     - -0.3
     - -26.9
     -
     - 2 judged (M3 spacing)
     - 4,643
     - ``closure.rst``
   * - ``make NUM_CORES=4 build/duisburg_taa/place.odb``, read mux fenced, 2026-12-27 08:20
     - top
     - detailed placement
     - +7.9
     - 0
     -
     -
     -
     - 1,999.3
     - ``closure.rst``
   * - ``make NUM_CORES=4 build/duisburg_taa/grt.odb``, tree cells lifted out of the south strip, 2026-12-27 10:00
     - top
     - tree, global route, 40 rounds, and repair
     - -780.2 (stage report)
     - -10,776.7
     - -58.3
     - 45
     -
     -
     - ``closure.rst``
   * - ``make NUM_CORES=7 build/duisburg_taa/final.odb``, rst_n hold buffers, 2026-12-27 12:30
     - top
     - detailed route, repair, second detailed route, fill
     - -223.9
     - -3,240.2
     - -63.5
     -
     - 14 (router)
     - 2,534.1
     - ``closure.rst``
   * - ``signoff run signoff/duisburg_taa.toml -j 8 --record``, 2026-12-27 13:48
     - top
     - whole sign-off, SIGNOFF OPEN (routing, lvs, slack, clocks, electrical, levels)
     - -223.9
     - -2,289
     - -29.5
     -
     - 5 judged, 2 shorts
     - 2,534.1
     - ``closure.rst``
   * - ``make -j4 flat-timing``, 2026-12-27 13:54
     - flat
     - setup and hold, both modes, SS and FF
     - -447.2
     - -36,106.2
     - -20.1
     -
     -
     -
     - ``closure.rst``
   * - ``signoff run signoff/duisburg_taa_eco.toml -j 7 --record``, 2026-12-27 13:57
     - ECO top
     - whole sign-off, SIGNOFF FAIL on a stale pending row (drc); open: routing, lvs, slack, clocks, electrical, levels
     - -225.9
     - -2,330
     - -29.5
     -
     - 5 judged, 2 shorts
     - 2,534.1
     - ``closure.rst``
   * - ``make -j4 flat-timing-eco``, 2026-12-27 14:08
     - flat, late change
     - setup and hold, both modes, SS and FF
     - -449.4
     - -36,841.0
     - -36.1
     -
     -
     -
     - ``closure.rst``
   * - ``make build/duisburg_taa/grt.odb`` (views with the input slew limit, placement, tree, resistance-aware global route), 2026-12-27 16:03
     - top
     - global route with repair
     - -49.9
     - -215.9
     - +6.0
     - 45 edges on one net
     -
     - 2,512.6
     - ``closure.rst``
   * - ``make build/duisburg_taa_eco/final.odb`` with a second hold repair after setup, 8 threads, 2026-12-27 16:31
     - ECO tile
     - route stage, not kept
     - -43.5
     -
     - -19.6
     -
     - 2 router markers
     -
     - ``closure.rst``
   * - ``make build/duisburg_taa/final.odb``, 7 threads, 2026-12-27 18:28
     - top
     - route and final, the flow's timing
     - -302.2
     - -4,683.8
     - -5.6
     -
     - 6 router markers
     - 2,569.3
     - ``closure.rst``
   * - ``signoff run signoff/duisburg_taa.toml -j 8 --record``, 2026-12-27 19:42
     - top
     - whole sign-off, SIGNOFF OPEN; open: routing, lvs, slack, clocks, electrical, levels
     - -302.2
     - -4,544
     - -19.8
     -
     - 4 judged, 1 short
     - 2,476.3
     - ``closure.rst``
   * - ``make -j4 flat-timing``, 2026-12-27 19:46
     - flat
     - setup and hold, both modes, SS and FF
     - -366.4
     - -7,259.6
     - -37.3
     -
     -
     -
     - ``closure.rst``
   * - ``signoff run signoff/duisburg_taa_eco.toml -j 7 --record``, 2026-12-27 19:48
     - ECO top
     - whole sign-off, SIGNOFF OPEN; open: routing, lvs, slack, clocks, electrical, levels
     - -302.1
     - -4,480
     - -41.8
     -
     - 4 judged, 1 short
     - 2,476.3
     - ``closure.rst``
   * - ``make -j4 flat-timing-eco``, 2026-12-27 19:55
     - flat, late change
     - setup and hold, both modes, SS and FF
     - -364.7
     - -7,201.3
     - -59.6
     -
     -
     -
     - ``closure.rst``
   * - ``flow/common/grt.tcl`` with the top's layer adjustments (M4 0.1, M6 0.0) on the tree of 16:03, four threads, 2026-12-27 21:49
     - top
     - global route and repair
     - -51.2
     - -190.1
     - +4.0
     - 45 edges, one net
     -
     -
     - ``closure.rst``
   * - ``make build/duisburg_taa/final.odb`` at 14 threads: route 21:49 to 23:46, reroute stage 00:12 to 00:46, final 2026-12-28 00:46
     - top
     - routed, final stage
     - -30.2
     - -119.2
     - -2.7
     -
     - 2 markers
     - 2,495.3
     - ``closure.rst``
   * - ``signoff run signoff/duisburg_taa.toml -j 8 --record``, 2026-12-28 02:02
     - top
     - whole sign-off, SIGNOFF OPEN; open: routing, lvs, slack, clocks, electrical, levels
     - -25.3
     - -58.0
     - -17.8
     -
     - 2 judged, 2 shorts
     - 2,495.3
     - ``closure.rst``
   * - ``make -j4 flat-timing``, 2026-12-28 02:07
     - flat
     - setup and hold, both modes, SS and FF
     - -65.8
     - -1,101.0
     - -21.3
     -
     -
     -
     - ``closure.rst``
   * - ``signoff run signoff/duisburg_taa_eco.toml -j 7 --record``, 2026-12-28 02:07
     - ECO top
     - whole sign-off, SIGNOFF OPEN; open: routing, lvs, slack, clocks, electrical, levels
     - -24.9
     - -48.8
     - -24.4
     -
     - 2 judged, 2 shorts
     - 2,495.3
     - ``closure.rst``
   * - ``make -j4 flat-timing-eco``, 2026-12-28 02:12
     - flat, late change
     - setup and hold, both modes, SS and FF
     - -65.2
     - -1,092.2
     - -41.3
     -
     -
     -
     - ``closure.rst``
   * - fix stage, first form (incremental global route, over the old wires), 2026-12-28 02:57 to 04:06
     - tile, extract
     - stopped in detailed route on DRT-1231 (tile in its first pass, extract in its third)
     -
     -
     -
     -
     -
     -
     - ``closure.rst``
   * - fix stage, every wire taken off, incremental global route, 2026-12-28 03:27 to 04:50
     - tile
     - detailed route, 658 markers after eight passes (no database written)
     -
     -
     -
     -
     - 658
     -
     - ``closure.rst``
   * - ``make fix-taa_bank_tile`` and the final stage, full global route, 2026-12-28 04:50 to 06:23
     - tile
     - routed again in full, not kept
     - -324.9
     - -50,281.2
     - -299.8
     -
     - 0
     -
     - ``closure.rst``
   * - ``make fix-taa_extract``, full global route, 2026-12-28 04:50 to 06:56; final stage 07:02
     - extract
     - routed again in full, not kept (read with the parasitics ahead of the SDC)
     - +1.5
     - 0
     - -27.0
     - 0
     - 0
     -
     - ``closure.rst``
   * - ``signoff run signoff/taa_bank_tile.toml -j 6 --record``, 2026-12-28 06:58, same database as 2026-12-26 23:04
     - tile
     - whole sign-off, SIGNOFF OPEN (slack, clocks, electrical)
     - +3.8
     - 0
     - -20.1
     -
     - 0
     - 4,477.4
     - ``closure.rst``
   * - ``signoff run signoff/taa_extract.toml -j 14 --record``, 2026-12-28 07:38, same database as 2026-12-26 15:09
     - extract
     - whole sign-off, SIGNOFF OPEN (slack, clocks, electrical)
     - +6.6
     - 0
     - -0.9
     -
     - 0
     - 8,794.6
     - ``closure.rst``
   * - ``signoff run signoff/duisburg_taa.toml -j 14 --record``, 2026-12-28 08:34, same database as 02:02, views with via resistance
     - top
     - whole sign-off, SIGNOFF OPEN (routing, lvs, slack, clocks, electrical, levels)
     - -25.3
     - -58.0
     - -17.8
     -
     - 2 judged, 2 shorts
     - 2,495.3
     - ``closure.rst``
   * - ``make -j4 flat-timing``, 2026-12-28 08:38
     - flat
     - setup and hold, both modes, SS and FF
     - -65.8
     - -1,101.0
     - -21.3
     -
     -
     -
     - ``closure.rst``
   * - ``make NUM_CORES=8 build/taa_extract/route.odb`` (earlier stages held), 2026-12-28 10:16 to 13:45, and ``signoff run signoff/taa_extract.toml -j 14 --record``, 14:35 to 14:48
     - extract
     - route stage with the repair on its own extraction, whole sign-off, SIGNOFF OPEN (slack, clocks, electrical)
     - -7.6
     - -55.5
     - +0.2
     -
     - 0
     - 8,779.5
     - ``closure.rst``
   * - ``make NUM_CORES=6 build/taa_bank_tile/route.odb`` (earlier stages held), 2026-12-28 10:16 to 12:33
     - tile
     - route stage with the repair on its own extraction; 143 router markers after the second route, set aside
     - +3.1 (flow, after the repair)
     -
     - +10.0 (flow, after the repair)
     -
     - 143 markers
     -
     - ``closure.rst``
   * - ``signoff run signoff/duisburg_taa.toml -j 11 --record``, 2026-12-28 15:26 to 16:12, the top of 00:46 over the extract's new views
     - top
     - whole sign-off, SIGNOFF OPEN (routing, lvs, slack, clocks, electrical, levels)
     - -25.3
     - -82.8
     - -23.7
     -
     - 2 judged, 2 shorts
     -
     - ``closure.rst``
   * - ``make -j4 flat-timing``, 2026-12-28 16:17 to 16:20
     - flat
     - setup and hold, both modes, SS and FF
     - -47.9
     - -1,988.3
     - -53.1
     -
     -
     -
     - ``closure.rst``
   * - ``make NUM_CORES=7 build/taa_bank_tile/route.odb`` (earlier stages held), 2026-12-28 16:37 to 17:51
     - tile
     - route stage with setup margin 6 ps and 20 router rounds; first route 0 markers after 14 rounds; stopped on signal 11 in the incremental global route after the setup repair removed a buffer
     - +7.0 (flow, after the repair)
     -
     - +10.0 (flow, after the repair)
     -
     - 0 markers (first route)
     -
     - ``closure.rst``
   * - ``make NUM_CORES=8 build/duisburg_taa/reroute.odb`` (earlier stages held), 2026-12-28 16:38 to 17:51
     - top
     - route stage with the new repair; first route 6 markers after 10 rounds; stopped with GRT-0703 in the setup repair after 1,458 hold buffers
     - -147.9 (flow, before the setup repair)
     -
     - +6.0 (flow, after the hold repair)
     -
     - 6 markers (first route)
     -
     - ``closure.rst``
   * - route stage read from the first route in a session of its own (commit 128265f), tile and extract, 2026-12-28 17:52 to before 18:38
     - tile, extract
     - repair done (tile +7.0 / +10.0 ps, extract +10.3 / +8.0 ps, 4 landing gates moved); both second routes stopped on signal 11 after degenerate guides
     -
     -
     -
     -
     -
     -
     - ``closure.rst``
   * - ``make NUM_CORES=7 build/taa_bank_tile/route.odb`` (earlier stages held, commit c05438c), 2026-12-28 18:44 to 21:15
     - tile
     - route stage in one session: first route 0 markers after 14 rounds, repair to +7.0 / +10.0 ps, second route 0 markers after 18 rounds
     - +7.0 (flow, after the repair)
     -
     - +10.0 (flow, after the repair)
     -
     - 0 markers
     -
     - ``closure.rst``
   * - ``signoff run signoff/taa_bank_tile.toml -j 7 --record``, 2026-12-28 21:20 to 21:43
     - tile
     - whole sign-off, SIGNOFF OPEN (slack, clocks, electrical); clock-pin slew passes
     - -36.8
     - -488.4
     - -10.6
     -
     - pass
     - 4,491.4
     - ``closure.rst``
   * - ``make NUM_CORES=8 build/taa_extract/route.odb`` (earlier stages held, commit c05438c), 2026-12-28 18:45 to 22:24
     - extract
     - route stage in one session with the landing gates moved: repair to +10.3 / +8.0 ps, second route 87 markers after 8 rounds
     - +10.3 (flow, after the repair)
     -
     - +8.0 (flow, after the repair)
     -
     - 87 markers
     -
     - ``closure.rst``
   * - ``signoff run signoff/taa_extract.toml -j 8 --record``, 2026-12-28 22:31 to 22:58
     - extract
     - whole sign-off, SIGNOFF FAIL (routing, drc, lvs, clocks' pending row; open: slack, electrical); setup and port skew pass
     - +2.2
     -
     - -23.8
     -
     - 87 judged, 12 shorts
     -
     - ``closure.rst``
   * - ``signoff run signoff/duisburg_taa.toml -j 7 --record``, 2026-12-28 21:46 to 22:56, the top of 00:46 over the tile's new views
     - top
     - whole sign-off, SIGNOFF OPEN (routing, lvs, slack, clocks, electrical, levels)
     - -38.2
     - -230.6
     - -32.4
     -
     - 2 judged, 2 shorts
     -
     - ``closure.rst``
   * - fix stage, tile: ``make NUM_CORES=7 build/taa_bank_tile/fix.odb`` (route stage held), first session 2026-12-29 01:16, route 03:27 to 04:05 at 20 router rounds, rules set again, final stage of commit f3b8fc5
     - tile
     - repair on the routed wires to +6.6 / +10.0 ps (flow), 80 nets routed with the others held, 43 markers
     - +6.6 (flow, after the repair)
     -
     - +10.0 (flow, after the repair)
     -
     - 43 markers
     -
     - ``closure.rst``
   * - ``signoff run signoff/taa_bank_tile.toml -j 7 --record``, 2026-12-29 04:39 to 04:59
     - tile
     - whole sign-off, SIGNOFF FAIL (routing, drc, lvs; slack and clocks for rows with nothing under them); setup, hold and port skew pass
     - +8.8
     - 0
     - +8.2
     -
     - 14,134 judged, 3 shorts
     - 4,494.3
     - ``closure.rst``
   * - ``signoff run build/rt_tile.toml --only routing``, 2026-12-29 04:41 to 04:47, the tile's route stage's database written as DEF and read again
     - tile
     - routing check only: passes (6 of 6)
     -
     -
     -
     -
     - 0 judged
     -
     - ``closure.rst``
   * - fix stage, extract (route stage held), first session 2026-12-29 00:45, route 02:18 to 03:17 at 6 router rounds
     - extract
     - repair on the routed wires to +11.1 / +8.0 ps (flow), 1,227 nets routed with the others held, 739 markers; not taken further
     - +11.1 (flow, after the repair)
     -
     - +8.0 (flow, after the repair)
     -
     - 739 markers
     -
     - ``closure.rst``
   * - fix stage, top (reroute stage and partition views held), first session 2026-12-29 02:25, route 03:27 to 04:45 at 8 threads
     - top
     - repair on the routed wires to -3.1 / +6.0 ps (flow), 656 nets routed with the others held; stopped at 94 markers in the eighth router round
     - -3.1 (flow, after the repair)
     -
     - +6.0 (flow, after the repair)
     -
     - 94 markers (stopped)
     -
     - ``closure.rst``
   * - CI on a clean clone of commit f3b8fc5 (``.ci/run``, empty HOME), 2026-12-29 04:45 to 05:01
     - all
     - passed in 15 min 38 s
     -
     -
     -
     -
     -
     -
     - 
   * - fix stage's route of the tile again with the guard on released wires (commit 72eab13), 2026-12-29 04:58 to 05:39, 7 threads
     - tile
     - the same 570 to 43 markers; no wire of the router's own found on a held net; not taken to the final stage
     -
     -
     -
     -
     - 43 markers
     -
     - ``closure.rst``
   * - ``make NUM_CORES=8 views-taa_extract build/taa_extract/final.gds`` on the mended RTL (commit 69ade32, fix stage and after from 9dcbd78), 2026-12-29 21:38 to 2026-12-30 01:52
     - extract
     - final stage and views; second route 0 markers after 9 rounds
     - -5.6 (flow)
     - -36.4 (flow)
     - +2.0 (flow)
     -
     - 0 markers
     - 8,774.7
     - ``closure.rst``
   * - ``signoff run signoff/taa_extract.toml -j 8 --record``, 2026-12-30 01:56 to 02:25
     - extract
     - SIGNOFF FAIL, 22 passing; failed only on pending rows with nothing under them; open: slack, electrical
     - +23.9 (SS)
     -
     - -4.6 at SS (2 endpoints), +1.9 at FF
     -
     - 0 markers, DRC and LVS pass
     - 8,774.7
     - ``closure.rst``
   * - ``make NUM_CORES=6 views-taa_bank_tile build/taa_bank_tile/final.gds`` (commit 69ade32), from 2026-12-29 21:38
     - tile
     - route stage 01:45, no router marker; fix stage still routing at the records' writing
     -
     -
     -
     -
     - 0 markers (route stage)
     -
     - ``closure.rst``
   * - CI on a clean clone of commit d542b3c (``.ci/run``, empty HOME, with layout runs loading the machine), 2026-12-30 02:28 to 02:45
     - all
     - passed in 17 min 5 s
     -
     -
     -
     -
     -
     -
     - 
   * - ``signoff run signoff/taa_extract.toml --only routing,lvs,drc -j 3``, the pending rows taken out, 2026-12-30 02:27 to 02:52
     - extract
     - routing, LVS and DRC pass
     -
     -
     -
     -
     - 0 markers
     -
     - ``closure.rst``
   * - ``make NUM_CORES=6 build/taa_bank_tile/final.gds`` (commit 22fdf79), 2026-12-30 19:16 to 23:02
     - tile
     - GDS; route stage 0 router markers, fix stage's route of 86 nets 9 markers
     - +7.0 (flow, route stage)
     -
     - +10.0 (flow, route stage)
     -
     - 9 markers (fix stage)
     -
     - ``closure.rst``
   * - ``signoff run signoff/taa_bank_tile.toml -j 6 --record``, 2026-12-30 23:43 to 2026-12-31 00:04
     - tile
     - SIGNOFF OPEN, 23 passing; open: routing, drc, lvs, electrical
     - +8.5 (SS)
     -
     - +8.1 at FF
     -
     - 65 markers, 4 shorts; DRC deck 26; LVS 2 shorts
     - 4,494.7
     - ``closure.rst``
   * - ``make NUM_CORES=8 build/taa_extract/final.gds`` (commit a2c34e5), 2026-12-30 19:33 to 21:31
     - extract
     - stopped in the route stage's second route (signal 11 in pin access), after the first route (0 markers) and a repair with 3,142 hold buffers
     - +10.6 (flow, after the repair)
     -
     - +14.0 (flow, after the repair)
     -
     - 0 markers (first route)
     -
     - ``closure.rst``
   * - CI on a clean clone of commit b01c258 (``.ci/run``, empty HOME, with layout runs loading the machine), 2026-12-30 21:07 to 21:25
     - all
     - passed in 17 min 37 s
     -
     -
     -
     -
     -
     -
     -
   * - ``make NUM_CORES=8 gds-taa_extract views-taa_extract`` (commit b02a51e), 2026-12-31 03:51 to 05:35
     - extract
     - stopped in the route stage's second route (signal 11 in pin access), after the first route (0 markers in 8 rounds) and a repair with 1,854 hold buffers
     - +21.1 (flow, after the repair)
     -
     - +10.0 (flow, after the repair)
     -
     - 0 markers (first route)
     -
     - ``closure.rst``
   * - ``make NUM_CORES=4 views-taa_bank_tile eco-taa_bank_tile`` (commit b02a51e), 2026-12-31 03:52 to 06:20
     - late change tile
     - tile views; the late change's route 0 markers, then signal 11 in pin access inside the repair's incremental global route
     - -339.2 (flow, before the repair)
     -
     - -293.2 (flow, before the repair)
     -
     - 0 markers (route)
     -
     - ``closure.rst``
   * - ``make NUM_CORES=8 gds-taa_extract views-taa_extract`` (commit 2efe7e5, route stage from the first route of 05:29), 2026-12-31 06:38 to 08:40
     - extract
     - fix stage's repair and held route of 5,785 nets (20 rounds), final stage, GDS, views
     - +25.7 (flow, final)
     -
     - -36.2 (flow, final), TNS -3,551.2
     -
     - 466 markers (fix stage's route)
     -
     - ``closure.rst``
   * - ``make NUM_CORES=6 eco-taa_bank_tile`` (commit 665457b, route from 06:18), 2026-12-31 06:45 to 07:38
     - late change tile
     - repair, then held route of 1,486 nets ended by the kernel at 29.5 GB in its tenth round
     - +6.3 (flow, after the repair)
     -
     - -1.0 (flow, after the repair)
     -
     - 88 markers (ninth round)
     -
     - ``closure.rst``
   * - CI on a clean clone of commit b02a51e (``.ci/run``, empty HOME, beside layout runs), 2026-12-31 05:47 to 06:01
     - all
     - passed in 13 min 43 s
     -
     -
     -
     -
     -
     -
     -
   * - ``make NUM_CORES=6 build/taa_bank_tile/final.gds views-taa_bank_tile`` from an empty build folder (commit bc162a8), 2026-12-31 15:35 to 20:17
     - tile
     - GDS and views; route stage 0 router markers, fix stage's route of 86 nets 9 markers, as on 2026-12-30
     - +8.5 (flow, final)
     -
     - -1.3 (flow, final)
     -
     - 9 markers (fix stage)
     -
     - ``closure.rst``
   * - ``make NUM_CORES=8 build/taa_extract/route.odb``, then ``make NUM_CORES=8 build/taa_extract/final.gds views-taa_extract``, from an empty build folder (commit bc162a8), 2026-12-31 15:35 to 17:46 and 18:38 to 20:23
     - extract
     - first route 0 markers in 8 rounds; repair, route of the whole design again 0 markers in 6 rounds; threshold-voltage ECO (30 cells); GDS and views
     - +22.7 (flow, final)
     -
     - -90.6 (flow, final, scan enable free), TNS -16,560.0
     -
     - 0 markers
     -
     - ``closure.rst``
   * - ``signoff run signoff/taa_bank_tile.toml -j 6 --record``, 2026-12-31 from 20:18
     - tile
     - SIGNOFF OPEN; open: routing, drc, lvs, electrical (as on 2026-12-30)
     - +8.5 (SS)
     -
     - +8.1 at FF
     -
     - 2 LVS shorts, routing and deck markers as on 2026-12-30
     -
     - ``closure.rst``
   * - ``signoff run signoff/taa_extract.toml -j 8 --record``, 2026-12-31 from 20:26
     - extract
     - SIGNOFF FAIL, 23 passing; failed: clocks (port skew 72.1 ps, clock-pin slew 134.1 ps), ir (VSS 0.546%), without pending rows then; open: slack, electrical (109 slew misses)
     - -24.5 (SS, 17 endpoints)
     - -87.5
     - -35.1 at SS, -26.4 at TT, -30.7 at FF (287 endpoints)
     -
     - routing, DRC deck and LVS pass
     -
     - ``closure.rst``
   * - CI on a clean clone of commit bc162a8 (``.ci/run``, empty HOME, at nice 19 beside two layout runs), 2026-12-31 from 16:18
     - all
     - passed in 19 min 21 s
     -
     -
     -
     -
     -
     -
     -
   * - ``signoff run signoff/taa_extract.toml --only clocks,ir -j 6``, with the new pending rows, 2026-12-31 20:56 to 21:10
     - extract
     - SIGNOFF PARTIAL; clocks and ir OPEN, each under its pending row
     -
     -
     -
     -
     -
     -
     - ``closure.rst``
   * - ``make NUM_CORES=6 build/taa_bank_tile/final.gds views-taa_bank_tile`` from an empty build folder, flow of commit a33aa21, 2027-01-02 00:45 to 04:52
     - tile
     - final, GDS and views; the same result as on 2026-12-30 and 2026-12-31
     - +8.5 (sign-off)
     -
     - +8.1 at FF (sign-off)
     -
     - 9 router markers after the fix stage; 5 M3 gaps under 18 nm and 1,787 M3.S.2 gaps (own deck)
     -
     - ``closure.rst``
   * - ``signoff run signoff/taa_bank_tile.toml --only drc --seed 1 -j 4``, 2027-01-02 04:59 to 05:09
     - tile
     - SIGNOFF PARTIAL; drc OPEN; the deck's 36 windows of seed 1 mark 7 M2.S.6, 9 M3.S.6 and 1 V1.S.3 and no gap under 18 nm
     -
     -
     -
     -
     - 17 deck markers
     -
     - ``closure.rst``
   * - Route stage cut to the first route, and the fix stage's route of every signal net with the clock nets held (a second checkout of commit a33aa21 with the change), 2027-01-02 01:51 to 05:45
     - tile
     - final and GDS; not taken into the flow
     - -228.2 (flow, after a threshold-voltage ECO of 252 cells)
     - -16,563.5
     - -33.9 (flow)
     -
     - 0 router markers in 20 rounds; no gap under 18 nm, 1,917 M3.S.2 gaps (own deck)
     -
     - ``closure.rst``
   * - ``signoff run signoff/taa_bank_tile.toml -j 8 --record``, 2027-01-02 05:50 to 06:04
     - tile
     - SIGNOFF OPEN (open: routing, drc with the own deck's gaps, lvs, electrical)
     - +8.5
     -
     - +8.1 at FF
     -
     - 65 routing markers; 26 deck markers; own deck 9 M3.S.1, 1,787 M3.S.2
     -
     - ``closure.rst``
   * - CI on a clean clone of commit a33aa21 (``.ci/run``, empty HOME, at nice 19 beside two layout runs), 2027-01-02 01:52 to 02:17
     - all
     - passed in 24 min 42 s
     -
     -
     -
     -
     -
     -
     -
   * - CI on a clean clone of commit 2c3e3b6 (``.ci/run``, empty HOME, at nice 19 beside a sign-off run), 2027-01-02 05:51 to 06:06
     - all
     - passed in 14 min 12 s; the metal spacing bad case marked as expected
     -
     -
     -
     -
     -
     -
     -
   * - ``signoff run signoff/taa_bank_tile.toml -j 3 --record``, 2027-01-02 06:41 to 07:17, with the own deck's corner-to-corner rules (commit a35329d)
     - tile
     - SIGNOFF OPEN (open: routing, drc with the own deck's gaps, lvs, electrical)
     - +8.5
     -
     - +8.1 at FF
     -
     - 65 routing markers; 26 deck markers; own deck 9 M3.S.1, 1,787 M3.S.2, 36 M2.S.6 and 68 M3.S.6 (18 and 34 places)
     -
     - ``closure.rst``
   * - ``make NUM_CORES=12 build/taa_extract/final.gds views-taa_extract`` (commit 7f11b7f; floorplan to clock tree held from 00:45 to 00:56 at 8 threads), 2027-01-02 06:41 to 08:32
     - extract
     - global route to views; first route 0 markers, repair, route of the whole design again 0 markers in 8 rounds, threshold-voltage ECO (30 cells)
     - +22.7 (flow)
     -
     - -90.6 (flow)
     -
     - 0
     -
     - ``closure.rst``
   * - ``signoff run signoff/taa_extract.toml -j 2 --record``, 2027-01-02 09:56 to 11:04
     - extract
     - SIGNOFF FAIL (failed: drc, the own deck's M3.S.2, no pending row then; open: slack, clocks, ir, electrical); the other figures as on 2026-12-31
     - -24.5
     - -87.5
     - -30.7 at FF
     -
     - own deck 2,161 M3.S.2, no S.1 or S.6
     -
     - ``closure.rst``
   * - CI on a clean clone of commit 78e7abc (``.ci/run``, empty HOME, at nice 19 beside three layout runs), 2027-01-02 11:11 to 11:30
     - all
     - passed in 19 min 8 s; the metal spacing bad case with its eight pairs marked as expected
     -
     -
     -
     -
     -
     -
     -
