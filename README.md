# Duisburg-TAA

Duisburg-TAA is the differential timing-advance aligner of a Ka-band non-terrestrial gNB
uplink receiver. It writes one spot beam (16-bit I/Q at 491.52 Msps) into a circular window
of 16,384 samples held in 32 `fakeram_256x64` macros over four bank tiles, and eight group
readers stream each timing group's 4,096-sample FFT window, prefix dropped, to its FFT. The
design is SystemVerilog, implemented in ASAP7 at 1.06 GHz (943 ps) with
OpenROAD-flow-scripts for synthesis and the project's own Tcl stages after it. It is
hardened in two levels: the bank tile `taa_bank_tile` (placed four times) and the extract
partition `taa_extract`, under the top `duisburg_taa`.

![Routed top level, which the late change reuses: four bank tiles in a row, the extract partition along the south edge](runs/final_duisburg_taa.png)

The picture is the top's routed database with the tiles and the extract drawn as their
abstracts. The late change's top is the same database read again over the changed tile's
abstract, whose pins and outline are unchanged, so it draws the same; the changed tile
itself is in `runs/final_taa_bank_tile_eco.png`.

## Status of release 1.0

Release 1.0 is **not signed off**. No level reaches SIGNOFF PASS, and each miss is listed
with its figure and cause in `signoff/pending`.

The RTL of commit 69ade32 mends three faults of the top and the extract: the descriptor
queue now releases a start up to 2^31 samples behind the write pointer at once and picks
the earliest part by its signed distance from the pointer; a reader counts a word before
count 0 as past the overrun limit until the pointer first reaches the limit after a core
reset; and the register block's read of the core figures is gated by the reset station's
`top_rst_n` register instead of the core synchronizer's output, whose port enables now
gate only the port readies and valids. The bench passes on it, with new cases in its
`overrun` and `resets` runs that fail on the RTL before it, and `make check-reset-paths`
finds no register behind a synchronizer other than the reset station's (71 pins on the
netlist before the mend). The tile's RTL is unchanged.

- `taa_extract`, laid out again on the mended RTL (route 2026-12-29 22:05 to
  2026-12-30 01:45, 8 threads; its fix stage now takes the route stage's database):
  SIGNOFF FAIL (2026-12-30 01:56 to 02:25, `-j 8`), 22 checks passing. Routing (no
  router marker after the second route's 9 rounds), DRC, LVS, clocks (port skew
  31.3 ps) and IR drop (0.33%) pass, and setup passes at +23.9 ps at SS. It fails only
  for its pending routing, LVS and DRC rows, under which nothing failed and which are
  now taken out; those three checks alone, run again without the rows, pass
  (`--only routing,lvs,drc`, 2026-12-30 02:27 to 02:52). Open are hold, -4.6 ps at SS on 2 of 25,564 endpoints (the input
  `ret_data[153]` into a landing register; +1.5 ps at TT, +1.9 ps at FF), and the slew
  limit on 27 pins at SS.
- `duisburg_taa` and the late change's top have not been laid out on the mended RTL:
  the top needs both partitions' final views, and the tile's, rebuilt in the same
  session from its synthesis, were not ready in time. The top's figures below, and the
  tile's, come from the runs on the RTL before the mend (commit 60c2e28 and earlier) and
  stand for that RTL (`runs/closure.rst`, section Mends of the descriptor release,
  starts before count 0 and the figures' read gate).

The sign-off figures of the layouts before the mend:

- `taa_bank_tile`: SIGNOFF FAIL (2026-12-29 04:39 to 04:59, `-j 7`), 22 checks passing.
  It went through the new fix stage (2026-12-29 02:18 to 04:05, 7 threads, flow of
  commit f3b8fc5 with its routing session's rules set again on its output): the route
  stage's repair once more on the routed wires, then a route of only the 80 nets that it
  changed, with every other routed net held. Setup now passes (+8.8 ps at SS, from
  -36.8 ps), hold passes (+8.2 ps at FF, +15.1 ps at TT, +24.6 ps at SS, from -10.6 ps),
  and so do the port register skew (43.2 ps, from 52.8 ps; the one late register moved up
  the tree) and clock-pin slew (44.9 ps). 18 pins miss the slew limit (from 31). It
  fails on routing: the held nets' wires came back in another form than they were read
  from the route stage (9,581 minimum-area and 4,491 corner-spacing markers on them,
  8,053 deck markers), for a cause not yet found, and its route of the 80 nets ended
  20 rounds at 43 markers (3 LVS shorts). A guard that removes any wire that the router
  might write for a held net (commit 72eab13) found none when the stage's route ran
  again (04:58 to 05:39, the same 43 markers), so that was not the cause.
- `taa_extract`: its fix stage was run to its first route (2026-12-29 02:18 to 03:17, 8
  threads): the repair took it to +11.1 ps of setup and +8.0 ps of hold in the flow with
  1,227 nets to route, but that route ended its 6 router rounds at 739 markers, and a
  second route over the 4,892 nets at them was stopped. Its figures below stand for its
  route stage's database, and its final stage was not run on the fix stage's.
- `taa_extract`: SIGNOFF FAIL (2026-12-28 22:31 to 22:58), 21 checks passing. It was
  routed again on 2026-12-28 (18:45 to 22:24, 8 threads, flow of commit c05438c) with
  the route stage's repair working setup to a 10 ps margin and moving the landing
  registers' four clock gates one stage up the tree (`flow/taa_extract/repair.tcl`).
  Setup now passes (+2.2 ps at SS, from -7.6 ps) and so does the port register skew
  (37.5 ps, from 51.2 ps on 108 registers). Its second route ended its 8 rounds with 87
  markers among the landing registers and reader 4, which sign-off judges (routing, 12
  LVS shorts, 6 DRC deck markers), and hold is -23.8 ps at FF on 79 endpoints; 53 pins
  miss the slew limit at SS. The checks that fail had no pending row when it ran; they
  now have one, and the extract's route runs to 20 rounds (commit after this run). Its
  route of 10:16 and sign-off of 14:35 (SIGNOFF OPEN) are kept outside the repository.
- `duisburg_taa`: its fix stage repaired the top's database of 2026-12-28 00:46 on its
  routed wires and the partitions' views of 2026-12-28 (from -38.2 / -32.4 ps to -3.1 /
  +6.0 ps in the flow, 656 nets to route), but its route took 19.5 minutes for its eighth
  router round, at 94 markers, and was stopped (2026-12-29 03:27 to 04:45, 8 threads).
  The top keeps its database of 00:46 and its sign-off of 21:46 to 22:56:
  SIGNOFF OPEN again over the tile's new views (2026-12-28 21:46 to
  22:56, `-j 7`, the top's database of 00:46 with its GDS merged again from the tile's
  new GDS; the extract's views of its route of 10:16): 24 checks passing; setup -38.2 ps
  at SS on 13 endpoints (`u_ingest.wr_data[1]` into `u_tile3/wr_data[1]`), hold -23.7 ps
  at SS, -19.1 ps at TT and -32.4 ps at FF (72 endpoints, the tiles' monitor outputs into
  the config station), the rest as in the run of 15:26. The top's repair was made on the
  partitions' earlier views. Before that:
  SIGNOFF OPEN (2026-12-28 15:26 to 16:12, the top's database of 00:46
  read over the tile's views and the extract's new ones, with its GDS merged again), 24
  checks passing. The extract's new tree brings its outputs earlier, and the top's hold
  repair was made on its earlier views: hold is now -23.7 ps at SS, -17.8 ps at TT and
  -19.8 ps at FF on the extract's request and credit outputs; the other figures below
  are as in its run of 07:38 to 08:34. The top has not been built again on the new
  views. It was
  routed again from the tree of 2026-12-27 16:03 with the global route's M4 and M6
  adjustments set as the detailed route uses them, so that the request station's nets
  stay in the south channel, BUFx4 and larger for the repair's long-wire repeaters, and a
  stage after routing that lays again along the channel the one net that the route had
  taken out of it (commits aab2aac to 846522b). Setup is -25.3 ps at SS on 4 endpoints
  (the request station's index bits into tile 0; -302.2 ps on 45 in the run of
  2026-12-27 18:29 to 19:42), output setup -10.1 ps (`s_desc_tready`), hold -17.8 ps at
  FF (`m_group_tready[5]` into the extract, 14 endpoints), port register skew 90.8 ps
  (17 descriptor-queue registers early, which the repair's search through buffers does
  not reach), 2 router shorts against VDD on M3 in the channel (LVS 1 short) and 46 slew
  misses, worst `u_tile0/scan_mode` at 565 ps against the views' 150 ps. IR drop is
  2.31%, DRC passes.
- Late change: the aging arbiter is in the RTL patch with its tests, model and review.
  The ECO stage patches the routed tile (381 changed endpoints, 9 new registers, 2,417
  cells added and 1,071 removed), spreads the new cells with every base cell locked,
  routes the tile again with the base's guides on its untouched clock nets, repairs on
  the routed wires in the router's session and routes what the repair changed (110
  cells added, 19 resized base cells moved and listed among the frozen exceptions;
  2026-12-27, route 07:57 to 10:17 at 8 threads, commit 3f4008f). The routed netlist is
  equivalent to the patched RTL's (8,660 compared outputs). Its sign-off (`signoff run
  signoff/taa_bank_tile_eco.toml -j 7 --record`, 11:06 to 11:39) says SIGNOFF OPEN,
  with 26 checks passing: the tile is frozen as required, the aging bench passes
  (longest bank wait 8 cycles, starved reader 17), DRC and LVS pass, and the
  grant-to-address path holds at +18.2 ps to the addresses and +6.7 ps to the enables at
  SS. Open are setup -0.3 ps on one endpoint, hold -26.9 ps at FF on 26 endpoints (the
  repair's setup buffers on the read-macro select), 2 M3 spacing markers, 182 slew misses
  and the base's clock tree (port skew 50.2 ps, clock-pin slew 381.1 ps). A second hold
  repair after the setup repair was tried in the route stage and taken out (setup -43.5
  ps in the flow's timing). The ECO top, the top of 2026-12-28 read again over
  the changed tile's abstract, says SIGNOFF OPEN (2026-12-28 00:48 to 02:07), with 25
  checks passing, `frozen` among them (25 items); its misses are the reused top's, and
  hold -24.4 ps at FF from the changed tile's return data, since the top's hold repair
  was made on the original tile's views.

The RTL is frozen (see the specification, section Floorplan, RTL freeze). The die outline
from the counted cells at the specification's utilization is 524.448 x 166.860 um, 87,509
um2, and each level's die area meets its locked goal. The runs and commits that give the
figures are named in the table below and recorded in `runs/`.

## Targets and results

Timing at placement uses ideal clocks and the platform's wire parasitics at the slow corner
(SS, 0.63 V, 100 C) with 5% derates and 10% on the SRAM, whose view is typical only, so
every placement figure is an estimate. Figures marked routed come from the sign-off runs,
on extracted parasitics at each corner; the SRAM's view is typical only, so those are
estimates as well. The sign-off runs are: tile 2026-12-29 04:39 to 04:59, on its
fix stage of 2026-12-29 02:18 to 04:05 (flow of commit f3b8fc5), and before it 2026-12-28 21:20 to 21:43, on its
route of 2026-12-28 18:44 to 21:15 (flow of commit c05438c); extract 2026-12-28 22:31 to 22:58 (its route of 2026-12-28 18:45 to 22:24,
flow of commit c05438c); top 2026-12-28 15:26 to 16:12 (the layout of commit 9662ac9's
flow, over the tile's views of 2026-12-28 06:27, which the tile's new route replaced
afterwards, and the extract's views of its route of 10:16); and for
the late change the tile 2026-12-27 11:06 to 11:39 (the ECO stage of commit 3f4008f) and
the top 2026-12-28 00:48 to 02:07 (the top of 00:48 read again over the changed tile's
views, written again on 2026-12-27 16:36 with the input slew limit).

| Target (the specification's) | Limit | Original | Late change | Run |
|---|---|---|---|---|
| Sustained output, paced workload | at least 3.46 samples per cycle | 3.4764 | 3.4764 | the tile's and top's sign-off runs (`bench`), and `signoff run signoff/LEVEL_eco.toml --only lock,design,bench,coverage,mutants` |
| Peak on one link, over one window from its first beat to its last | 2 samples per cycle | 1.9971 | 1.9971 | same runs, `+test=peak` |
| Uncontended read latency | at most 11 cycles | 8 cycles, every reader against every tile | 8 cycles | `make check-latency` and `make check-latency-eco`, 2026-12-26 |
| Longest wait at a bank, sustained workload | at most 24 after the late change | 8 | 8; a reader starved behind the writer waits 31 cycles with the original arbiter and 17 with the change (`+test=aging`) | same runs |
| Setup at 943 ps, tile | WNS at least 0 | +8.8 ps routed (SS; the fix stage's database, sign-off of 2026-12-29 04:39 to 04:59); before: -36.8 ps routed (SS, 16 of 15,208 endpoints, `u_macro_array.read_macro_q[6]` into reader 5's return queue; +3.8 ps on the route of 2026-12-26, sign-off of 2026-12-28 06:30) | -0.3 ps routed (SS, 1 of 15,226 endpoints, `u_wait_monitor.now_q[2]` into `u_bank_arbiter.read_eligible_q[4]`) | the tile's sign-off runs; the ECO tile's sign-off, 2026-12-27 11:06 to 11:39 |
| Hold, tile | WNS at least 0 | +8.2 ps at FF, +15.1 ps at TT, +24.6 ps at SS (the fix stage's database, 2026-12-29 04:39 to 04:59); before: -10.6 ps at FF (1 endpoint, reader 5's return queue into the scan input of `u_bank_arbiter.write_done`), +5.0 ps at SS (-20.1 ps at FF on the route of 2026-12-26) | -26.9 ps at FF, -6.1 ps at TT, +12.6 ps at SS (26 endpoints, `read_macro_q[2]` into reader 5's return queue) | same runs |
| Grant-to-address slack in the tile | at least 60 ps, routed, SS | +41.5 ps to the addresses, +86.4 ps to the enables, +340.3 ps to the write enables, +119.0 ps to the write data (`scripts/report_sram_inputs.tcl` on the route of 2026-12-28 18:44, read at 21:50) | +18.2 ps to the addresses, +6.7 ps to the enables, +238.1 ps to the write enables, +157.8 ps to the write data (`make report-sram-inputs-eco`, 2026-12-27 10:23); at least 0 as the late change requires, under the 60 ps target | `scripts/report_sram_inputs.tcl` on the sign-off netlists and SS parasitics; `make report-sram-inputs-eco` |
| Setup at 943 ps, extract | WNS at least 0 | +23.9 ps routed (SS, the mended RTL); before: +2.2 ps routed (SS; sign-off of 2026-12-28 22:31) | not laid out again | the extract's sign-off on the mended RTL, 2026-12-30 01:56 to 02:25; before, 2026-12-28 22:31 to 22:58 |
| Hold, extract | WNS at least 0 | -4.6 ps at SS (2 endpoints, `ret_data[153]` into `g_land[2].data_q[25]`), +1.5 ps at TT, +1.9 ps at FF (the mended RTL); before: -23.8 ps at FF (79 endpoints), -12.7 ps at TT | not laid out again | same runs |
| Setup at 943 ps, top | WNS at least 0 | -38.2 ps routed (SS, `u_ingest.wr_data[1]` into `u_tile3/wr_data[1]`, 13 endpoints; over the tile's new views, 2026-12-28 21:46 to 22:56); before: -25.3 ps routed (SS, the request station's `g_reader[6].index_q[9]` into `u_tile0/rd_req_index[75]`, 7 of 9,707 endpoints); output setup -10.1 ps (`u_core_sync` to `s_desc_tready`, 1 endpoint); the register block's read path passes (the top's sign-off, 2026-12-28 15:26 to 16:12) | -24.9 ps routed (SS, the same path, 3 endpoints); output setup -10.1 ps (the ECO top's sign-off, 2026-12-28 00:48 to 02:07) | the top's sign-off runs |
| Hold, top | WNS at least 0 | -32.4 ps at FF (72 endpoints, `u_tile2/mon_wait_max[9]` into the config station), -19.1 ps at TT, -23.7 ps at SS (over the tile's new views, 21:46 to 22:56); before: -23.7 ps at SS (`u_extract/rd_req_index[85]` into the request station, 23 endpoints), -17.8 ps at TT, -19.8 ps at FF (`u_extract/ret_credit[3]` into the credit station, 68 endpoints), in both modes; the shift-mode reset paths pass (the top's sign-off over the extract's new views, 2026-12-28 15:26 to 16:12; -17.8 ps at FF on `m_group_tready[5]` over the earlier views, 07:38 to 08:34) | -24.4 ps at FF (`u_tile0/ret_data[45]` into the return station, 21 endpoints), in both modes (the ECO top's sign-off, 2026-12-28 00:48 to 02:07) | same runs |
| Flat timing, both modes, SS and FF | WNS at least 0 | func: setup -47.9 ps at SS (145 endpoints: the request station into tile 0), +147.4 ps at FF; hold -53.1 ps at SS (the extract's reader 7 request index into the request station), -37.9 ps at FF (the extract's credits into the credit station); shift: hold -53.1 ps at SS, -37.9 ps at FF; on the sign-off outputs of 2026-12-28 06:58 (tile), 14:48 (extract) and 16:12 (top), `make -j4 flat-timing`, 2026-12-28 16:17 to 16:20 | func: setup -65.2 ps at SS (49 endpoints), +119.8 ps at FF; hold -14.3 ps at SS, -41.3 ps at FF (the changed tiles' return data into the return station); shift: hold -14.3 ps at SS, -41.3 ps at FF (`make -j4 flat-timing-eco`, 2026-12-28 02:09 to 02:12) | `make flat-timing`, `make flat-timing-eco` |
| Clock insertion delay, slow corner | about 250 ps in each partition | tile 280.3 ps (its sign-off of 2026-12-28 21:20 to 21:43), extract 379.6 ps (the extract's sign-off of 2026-12-28 14:35 to 14:48; mean register arrival that the port-skew check reads, routed) | tile 282.8 ps (the ECO tile's sign-off, 2026-12-27 11:06 to 11:39) | the partitions' sign-off runs |
| Clocks, partitions | port registers within 47.2 ps of the mean, clock-pin slew at most 60 ps | tile passes: 43.2 ps, clock-pin slew 44.9 ps (the fix stage's database, 2026-12-29 04:39 to 04:59); before: tile 52.8 ps on 1 of 796 port registers, clock-pin slew passes (55.8 ps at TT; 2026-12-28 21:20 to 21:43); extract passes (31.3 ps, clock-pin slew 54.6 ps; the extract's sign-off on the mended RTL, 2026-12-30 01:56 to 02:25) | tile 50.2 ps on 2 of 796 and 381.1 ps on 56 of 7,175 pins (the ECO tile's sign-off, 2026-12-27 11:06 to 11:39) | the partitions' sign-off runs |
| Static IR drop | 0.5% per partition, 2.5% top | tile 0.46% (VDD; its sign-offs of 2026-12-28 21:20 and 2026-12-29 04:39), extract 0.33% (the extract's sign-off on the mended RTL, 2026-12-30 01:56 to 02:25), top 2.31% (the top's sign-off, 15:26 to 16:12) | tile 0.46% (the ECO tile's sign-off, 2026-12-27 11:06 to 11:39), top 2.32% (the ECO top's sign-off, 2026-12-28 00:48 to 02:07) | the levels' sign-off runs |
| Routing | no overflow, no DRC marker | tile on the fix stage's database: 14,134 markers judged (9,581 minimum-area and 4,491 corner-spacing on held nets, from the router's own wires for them), 43 router markers, 3 LVS shorts, 8,053 deck markers (2026-12-29 04:39 to 04:59); before, tile: 272 edges over capacity after 40 global-route rounds, no router marker after either route (route of 2026-12-28 18:44 to 21:15), routing, DRC deck and LVS pass; extract on the mended RTL: no router marker after the second route's 9 rounds, routing, DRC deck and LVS pass (the extract's sign-off on the mended RTL, 2026-12-30 01:56 to 02:25); top: 45 edges over capacity on one net (`net4201`) after 40 global-route rounds, 13 router markers after the route's second run and 2 after the stage that lays channel nets again, both judged by sign-off (shorts against VDD on M3), LVS 1 short; the DRC deck passes (2026-12-28 07:38 to 08:34) | tile: 263 edges over capacity after 40 rounds, 4 router markers after the second route; sign-off judges 2 (M3 spacing against VSS), and the DRC deck and LVS pass (2026-12-27 11:06 to 11:39); top: the reused top's 2 shorts (2026-12-28 00:48 to 02:07) | the levels' `make` runs and sign-off runs |
| Utilization after scan | tiles 52%, extract 55% | 52.1%, 55.2% | unchanged | `scripts/check_floorplan.tcl` on `place.odb` |
| SLVT share | at most 32% per partition and flat | tile 13.6%, extract 14.5%, top 9.0%, flat 13.4% (routed), `scripts/check_vt_share.py --stage final`, 2026-12-28 00:50 | tile 14.3% (the ECO route stage's cell mix, 04:20); flat not measured | `scripts/check_vt_share.py --stage final` |
| Cells, tile | about 20,000 plus 8 macros | 15,621 plus 8 macros at synthesis (22% under) | 2,417 added and 1,071 removed by the patch; 2,617 added in all with repair and scan delay cells | `make synth-taa_bank_tile`, `RETURN_DEPTH` = 8; `make eco-taa_bank_tile` |
| Cells, extract | about 22,000 | 35,431 at synthesis of the mended RTL (61% over; 35,478 before it) | unchanged | `make synth-taa_extract`, 2026-12-29 21:40 |
| Cells, top's own | about 11,000 | 7,724 at synthesis (30% under) | unchanged | `make synth-duisburg_taa` |
| Coverage of lines and branches | at least 90% | top 98.0% and 98.0%, tile 94.4% and 94.9%, extract 99.0% and 98.7% | tile 100% and 100% (the ECO tile's sign-off, 2026-12-27 11:06 to 11:39); top passes (ECO bench runs, 2026-12-26) | `make ci` on a clean clone, 2026-12-25; ECO bench runs, 2026-12-26 |
| Mutants caught | 26 of 30 and 14 of 20 in control | top 29 of 30 and 20 of 20, tile 30 of 30 and 20 of 20, extract 30 of 30 and 20 of 20 | tile 100% of the mutants and of the control mutants (the ECO tile's sign-off, 2026-12-27 11:06 to 11:39); top passes (ECO bench runs, 2026-12-26) | same runs |
| Scan shift through every chain | every chain | every chain of the routed netlists: tile 4 (third floorplan, 21:17), top 22 (2026-12-28, 00:50 to 01:01), extract 4 (16:45) | tile 4 chains of 1,800, 1,792, 1,791 and 1,792 flops (`make check-scan-eco`, 2026-12-27 05:53) | `tests/scan/check_scan.py LEVEL --stage final`; `make check-scan-eco` |
| Sign-off | SIGNOFF PASS at every level | extract on the mended RTL SIGNOFF FAIL (failed: routing, drc, lvs, each for a pending row with nothing under it, now taken out; open: slack, electrical; the extract's sign-off on the mended RTL, 2026-12-30 01:56 to 02:25); tile SIGNOFF FAIL (failed: routing, drc, lvs, and slack and clocks for pending rows with nothing under them, now taken out; open: electrical; 2026-12-29 04:39 to 04:59); before: tile SIGNOFF OPEN (open: slack, clocks, electrical; 2026-12-28 21:20 to 21:43), extract SIGNOFF FAIL (failed: routing, drc, lvs, clocks, the last for a pending row with nothing under it; open: slack, electrical; 22:31 to 22:58), top SIGNOFF OPEN (open: routing, lvs, slack, clocks, electrical, levels; 21:46 to 22:56) | tile SIGNOFF OPEN (open: routing, slack, clocks, electrical; 2026-12-27 11:06 to 11:39), top SIGNOFF OPEN (open: routing, lvs, slack, clocks, electrical, levels; 2026-12-28 00:48 to 02:07) | `signoff run signoff/LEVEL.toml`, `signoff run signoff/LEVEL_eco.toml` |

The cell counts are estimates in the specification. `RETURN_DEPTH` was set to 8, the upper
end of its range, because the tile synthesized to 12,854 cells at 6. The extract is over its
estimate because of its storage (landing FIFOs alone are 8,192 flops). Neither level was
padded or cut. The coverage and mutant figures of the original come from `.ci/run` on a
clean clone of commit 74eb77d. The one surviving mutant of the top (the reset value of the
station's wait clear) is masked by the tile's own delayed reset and cannot be seen at the
ports.

## What is open

Each failing sign-off item is listed with its figure and cause in `signoff/pending`, and the
closure work by class is recorded in `runs/closure.rst`. In short:

- Layout of the mended RTL (commit 69ade32): the extract is laid out and signed off
  with hold -4.6 ps at SS on 2 endpoints and 27 slew misses open, which an ECO on its
  routed database is the next step for. The top must be laid out again over the
  partitions' views, and the late change's top read again over it, then signed off.
  Until then the top's pending rows and figures stand for the RTL before the mend.
- The bench's case after the pointer has passed 7,680 words cannot tell the mend of the
  reset case from a version that gets it wrong there, since the distance alone already
  decides it. The case of a start 2^31 - 1000 samples ahead shows only that it waits in
  its own reader; serving it would take about 2^30 more words.
- The bench's runs take 31.9 s in all on a quiet machine and 40 to 47 s under the load
  of layout runs, against the 40 s that gate simulation and mutants ask for.
- A transfer offered at the `clk` or `reg_clk` edge at which a reset pin falls can be
  taken inside the ingest, the descriptor queue or the register block, while the port
  shows no handshake. The reset clears it at the next edge, the register block holds
  `group_enable` and `wait_clear` at their reset values meanwhile, and a word written to
  a macro then is never read, since no write since the reset has reached it. This is
  reasoned from the RTL; no test shows it.
- `make check-reset-paths` reads the top's synthesized netlist, not its final one, and
  takes every input of a combinational cell as reaching every output.

- Fix stage (runs/closure.rst, section Fix stage with the routed wires held): the route
  stage's repair runs once more on the routed wires, and only the nets that it changed
  are routed, with every other routed net held as special wires. On the tile it kept the
  repair's judgement: setup, hold and port skew pass at sign-off. Its routing does not
  pass yet. The held nets' wires came back changed, for a cause not yet found (the
  router wrote no wire of its own for them), and
  its route of the changed nets ended 20 rounds at 43 markers, after 9 at its tenth.
  Further routes over the markers' nets ended with more markers each time they were
  tried (runs/closure.rst), so the stage runs one route. The extract's and the top's
  routes with the other nets held converged too slowly to finish in the session: the
  extract's at 739 markers after 6 rounds, the top's at 94 after 8, whose eighth took
  19.5 minutes. The address inputs of the tile's SRAMs were not read again on the fix
  stage's database.
- The top's route stage was run again with the new repair on 2026-12-28 (16:38, from its
  global route of 2026-12-27): its first route read setup -308.3 ps on the request
  station's nets into the tiles, which the stage that lays them again along the channel
  only fixes after the route stage; the repair put 1,458 hold buffers on the extract's
  earlier outputs, and its setup repair, from -147.9 ps, stopped with GRT-0703 in the
  incremental global route. The top keeps its database of 2026-12-28 00:46.
- Extract: its route of 2026-12-28 18:45 passes setup (+2.2 ps) and port skew (37.5 ps)
  with the setup margin and the landing gates moved up the tree, but its second route
  ended 8 rounds with 87 markers among the landing registers and reader 4 (12 LVS
  shorts, 6 DRC markers), hold misses by 23.8 ps at FF on 79 endpoints and 53 pins miss
  the slew limit. It now routes to 20 rounds; that run was not made. Its clock tree is
  382.5 ps deep (the mean that the port-skew check reads) against the planned 250 ps.
- Top: the request station's nets into the tiles' request pins run 100 to 300 um along
  the south channel, whose horizontal tracks are full. The partition views' 150 ps input
  slew limit, the unpadded clock gates and a resistance-aware global route took the
  request paths to -49.9 ps after the global route's repair and -147.9 ps after the
  first route's, but the second route laid some of them round the tile row
  (`u_tile2/rd_req_valid[1]` takes 1.14 ns of slew), and the repair between the routes
  put BUFx2 repeaters on long wires by wire-load estimates: -302.2 ps at sign-off. The
  channel, or where the station's repeaters stand, is the next fix. Hold misses by 19.8
  ps on `m_group_tready[5]` into the extract, whose deep tree asks 209 ps of hold at
  that pin. 17 port registers are up to 86.8 ps early, ones that the repair after
  routing does not count. The router leaves 1 short and 3 spacing markers on M3 at the
  pads of the M2-to-M7 supply stacks, and global route 45 edges over capacity on one net
  across the extract.
- Late change: the repair on the routed tile runs hold repair before setup repair, and
  the setup repair's buffers on the read-macro select took the hold margin of reader
  5's return queue (-26.9 ps at FF). A second round in a session of its own was
  stopped, since its router took every net again; the round belongs in the route
  stage's session, which means running that stage again (about two hours). The
  return queues' read-data nets keep 182 slew misses, and the clock tree is the base's.
  A second hold repair after the setup repair, in the same session, put a hold buffer on
  the read-macro select and the second route lengthened it (setup -43.5 ps in the
  flow's timing), so it was taken out again.
- The late change was not run again on the extract's new views: its records stand for the
  earlier tile and extract. The top was not built again on the extract's new views.
- `make signoff` was not run end to end on a clean checkout; each level's stages were
  run by their own `make` targets, the partitions' route stages held with `make -o`
  after the repair script gained an option that only the late change sets. The top
  was built again from placement on the routed partitions' views (2026-12-27, 14:33 to
  18:28). `make handoff` and `make handoff-eco` wrote both hand-offs again from these
  sign-off runs (2026-12-27 19:51 to 19:53, 34 files each), with the built stages held
  by `make -o`; the late change's views are for integration trials only.

## Tools

The project needs these installed tools: `signoff` (the sign-off command, which judges
every level), OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`),
Yosys with `read_slang`, Verilator, Icarus Verilog, Python 3 with pytest, and ImageMagick
for the layout pictures. `make model` also needs `rumur` (Debian package) and a C compiler.

## Use

The test command, which CI runs, is:

    make ci

It runs the reference-model tests, the read-latency check, the four-state check, the
testbench with coverage and mutants at every level, the tile's flow through detailed
placement with its floorplan, scan and constraint checks, and `signoff run --early` on
every level. `.ci/run` installs what it needs and calls it.

Other targets:

| Target | Does |
|---|---|
| `make place` | both partitions from RTL to a placed database |
| `make place-duisburg_taa` | partition views and the top to a placed database |
| `make gds-LEVEL` | one level through clock tree, global and detailed routing, fill and GDS |
| `make signoff` | every level to GDS, `signoff run` on each (partitions before the top), the project's own checks, the late change and its sign-off at both levels with its checks, then both hand-offs |
| `make handoff` | GDS, LEF, Liberty and SPEF for each corner, netlist and SDC of every level, and the passing-bus pin order, under `build/handoff/` |
| `make handoff-eco` | the same for the late change under `build/handoff-eco/`, with the extract unchanged |
| `make eco-taa_bank_tile` | the late change as an ECO on the routed tile: patch, placement of the new cells, route, fill |
| `make signoff-eco` | `signoff run` on both ECO configurations |
| `make eco-frozen` | the frozen check's exceptions, `signoff/taa_bank_tile_eco.frozen.toml`, from the patch |
| `make pass-pin-order` | the passing-bus pin table `doc/pass_pin_order.csv`, from the tile's and the top's floorplans |
| `make flat-timing` | setup and hold of the whole design read flat, both modes, slow and fast corners |
| `make check-vt-share` | SLVT share of each partition and of the flat design |
| `make check-scan` | scan shift simulation through every chain of every level |
| `make check-reset-paths` | registers that a reset synchronizer's output reaches, traced on the top's synthesized netlist |
| `make model` | the Murphi protocol models (outside CI) |
| `make check-floorplan-LEVEL` | floorplan and scan targets on a placed database |

Build output goes to `build/`.

## Documents

The specification, the interface, the integration notes and the design review table are in
`doc/`.
