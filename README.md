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

The RTL is that of commit c806890. It judges every descriptor start from the cycle in
which its part is taken, however long the part then waits in the descriptor queue or in
a reader's command FIFO (specification, sections Descriptors and Overrun), and it keeps
the three mends of commit 69ade32: the release and the earliest start by the signed
distance from the pointer, a word before count 0 past the overrun limit after a core
reset, and the core figures' read gate on the reset station's `top_rst_n`. The bench
passes on it, with cases in its `overrun` and `resets` runs that fail on the RTL before
each mend, and the unit benches of `make check-waiting` reach the waits of 2^29 to 2^31
samples that the bench cannot. The tile's RTL is unchanged by these mends.

- `taa_bank_tile`, laid out again from its synthesis (2026-12-30, synthesis 19:16,
  global route to 20:16, route stage to 22:28, fix stage to 23:01, final stage 23:02,
  6 threads, flow of commit 22fdf79):
  SIGNOFF OPEN (2026-12-30 23:43 to 2026-12-31 00:04, `-j 6 --record`), 23 checks
  passing. Setup (+8.5 ps at SS), hold (+8.1 ps at FF), port register skew (42.2 ps),
  clock-pin slew (50.9 ps) and IR drop (0.46%) pass, and so do the bench, coverage,
  mutants, gate simulation, equivalence and crossings. The fix stage now takes each held
  net's wire back from the routed database after its repair's extraction, which
  dropped the router's patches: the routing check's markers fell from 14,089 to 65 and
  the deck's from 8,073 to 26. Open are those 65 markers with 4 shorts (LVS 2 shorts),
  left by the fix stage's route of its 86 repaired nets, which ended 17 router rounds at
  9 markers, and 15 slew misses. The grant-to-address slack is +42.1 ps to the
  addresses, under the 60 ps target (`scripts/report_sram_inputs.tcl`, 00:10). Every
  scan chain shifts (`tests/scan/check_scan.py taa_bank_tile --stage final`, 4 chains).
- `taa_extract`, whose readers changed, has been laid out again on the current RTL
  but is **not done**. In one session with its first route, its second route stopped on
  signal 11 in the router's pin access after the repair (2026-12-30 21:31, 3,142 hold
  buffers; 2026-12-31 05:35, 1,854), and so did the late change's tile inside the
  repair's incremental global route. The extract's route stage is now its first route,
  and its repair runs in its fix stage without the incremental global route, followed by
  a route of the changed nets with every other net held (commits 3f57b19, 2efe7e5). That
  run (2026-12-31 06:38 to 08:40, 8 threads) ended its held route of 5,785 nets at 466
  router markers, and its final stage reads setup +25.7 ps but hold -36.2 ps at FF (TNS
  -3,551.2 ps) on reader-internal paths. It was not signed off before this README was
  written, so the extract's figures below and in `signoff/pending` still come from its
  layout of 2026-12-29 22:05 to 2026-12-30 01:45 and stand for the RTL of commit 69ade32.
  The extract's repair now reads the SDC again once its port registers are balanced, so
  that its port budgets count from the register that sign-off picks.
- `duisburg_taa`, whose descriptor queue and register block changed, and the late
  change's top, which reuses it and the extract, have **not** been laid out on the
  current RTL. Their figures below and in `signoff/pending` come from the layouts of
  2026-12-28 on the RTL of commit 60c2e28 and earlier, over the partitions' views of
  that time, and stand for that RTL only. The late change's tile likewise stands for
  the tile of 2026-12-27 (commit 3f4008f). The late change's ECO stage on the current
  tile now runs in sessions (`ECO_PHASE`, commit 665457b); its repair reached +6.3 /
  -1.0 ps, and its held route was ended by the kernel at 29.5 GB while the extract's
  route ran beside it (2026-12-31, between 07:26 and 07:38), so it has to run again alone. The next steps are
  the extract's hold loss in its held route, the extract's sign-off, the top over both
  partitions' new views, the late change's tile and top, and sign-off of all of them.
- No ECO script or patch has become unneeded: the late change's patch, ECO stage and
  top reading are those that the next layouts run.

The sign-off figures of the layouts on the RTL before commit 69ade32, which stand for the
top and the late change:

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
estimates as well. The sign-off runs are: tile 2026-12-30 23:43 to 2026-12-31 00:04, on
its layout of 2026-12-30 19:16 to 23:02 (flow of commit 22fdf79); extract 2026-12-28 22:31 to 22:58 (its route of 2026-12-28 18:45 to 22:24,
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
| Setup at 943 ps, tile | WNS at least 0 | +8.5 ps routed (SS), +138.4 ps (TT), +200.7 ps (FF) (the tile's sign-off of 2026-12-30 23:43 to 2026-12-31 00:04) | -0.3 ps routed (SS, 1 of 15,226 endpoints, `u_wait_monitor.now_q[2]` into `u_bank_arbiter.read_eligible_q[4]`) | the tile's sign-off runs; the ECO tile's sign-off, 2026-12-27 11:06 to 11:39 |
| Hold, tile | WNS at least 0 | +8.1 ps at FF, +15.1 ps at TT, +23.8 ps at SS (the tile's sign-off of 2026-12-30 23:43 to 2026-12-31 00:04) | -26.9 ps at FF, -6.1 ps at TT, +12.6 ps at SS (26 endpoints, `read_macro_q[2]` into reader 5's return queue) | same runs |
| Grant-to-address slack in the tile | at least 60 ps, routed, SS | +42.1 ps to the addresses, +86.1 ps to the enables, +339.4 ps to the write enables, +118.4 ps to the write data (`scripts/report_sram_inputs.tcl` on the tile's sign-off of 2026-12-30 23:43, read at 2026-12-31 00:10) | +18.2 ps to the addresses, +6.7 ps to the enables, +238.1 ps to the write enables, +157.8 ps to the write data (`make report-sram-inputs-eco`, 2026-12-27 10:23); at least 0 as the late change requires, under the 60 ps target | `scripts/report_sram_inputs.tcl` on the sign-off netlists and SS parasitics; `make report-sram-inputs-eco` |
| Setup at 943 ps, extract | WNS at least 0 | +23.9 ps routed (SS, the RTL of commit 69ade32); before: +2.2 ps routed (SS; sign-off of 2026-12-28 22:31) | not laid out again | the extract's sign-off on the RTL of commit 69ade32, 2026-12-30 01:56 to 02:25; before, 2026-12-28 22:31 to 22:58 |
| Hold, extract | WNS at least 0 | -4.6 ps at SS (2 endpoints, `ret_data[153]` into `g_land[2].data_q[25]`), +1.5 ps at TT, +1.9 ps at FF (the RTL of commit 69ade32); before: -23.8 ps at FF (79 endpoints), -12.7 ps at TT | not laid out again | same runs |
| Setup at 943 ps, top | WNS at least 0 | -38.2 ps routed (SS, `u_ingest.wr_data[1]` into `u_tile3/wr_data[1]`, 13 endpoints; over the tile's new views, 2026-12-28 21:46 to 22:56); before: -25.3 ps routed (SS, the request station's `g_reader[6].index_q[9]` into `u_tile0/rd_req_index[75]`, 7 of 9,707 endpoints); output setup -10.1 ps (`u_core_sync` to `s_desc_tready`, 1 endpoint); the register block's read path passes (the top's sign-off, 2026-12-28 15:26 to 16:12) | -24.9 ps routed (SS, the same path, 3 endpoints); output setup -10.1 ps (the ECO top's sign-off, 2026-12-28 00:48 to 02:07) | the top's sign-off runs |
| Hold, top | WNS at least 0 | -32.4 ps at FF (72 endpoints, `u_tile2/mon_wait_max[9]` into the config station), -19.1 ps at TT, -23.7 ps at SS (over the tile's new views, 21:46 to 22:56); before: -23.7 ps at SS (`u_extract/rd_req_index[85]` into the request station, 23 endpoints), -17.8 ps at TT, -19.8 ps at FF (`u_extract/ret_credit[3]` into the credit station, 68 endpoints), in both modes; the shift-mode reset paths pass (the top's sign-off over the extract's new views, 2026-12-28 15:26 to 16:12; -17.8 ps at FF on `m_group_tready[5]` over the earlier views, 07:38 to 08:34) | -24.4 ps at FF (`u_tile0/ret_data[45]` into the return station, 21 endpoints), in both modes (the ECO top's sign-off, 2026-12-28 00:48 to 02:07) | same runs |
| Flat timing, both modes, SS and FF | WNS at least 0 | func: setup -47.9 ps at SS (145 endpoints: the request station into tile 0), +147.4 ps at FF; hold -53.1 ps at SS (the extract's reader 7 request index into the request station), -37.9 ps at FF (the extract's credits into the credit station); shift: hold -53.1 ps at SS, -37.9 ps at FF; on the sign-off outputs of 2026-12-28 06:58 (tile), 14:48 (extract) and 16:12 (top), `make -j4 flat-timing`, 2026-12-28 16:17 to 16:20 | func: setup -65.2 ps at SS (49 endpoints), +119.8 ps at FF; hold -14.3 ps at SS, -41.3 ps at FF (the changed tiles' return data into the return station); shift: hold -14.3 ps at SS, -41.3 ps at FF (`make -j4 flat-timing-eco`, 2026-12-28 02:09 to 02:12) | `make flat-timing`, `make flat-timing-eco` |
| Clock insertion delay, slow corner | about 250 ps in each partition | tile 280.3 ps (its sign-off of 2026-12-28 21:20 to 21:43), extract 379.6 ps (the extract's sign-off of 2026-12-28 14:35 to 14:48; mean register arrival that the port-skew check reads, routed) | tile 282.8 ps (the ECO tile's sign-off, 2026-12-27 11:06 to 11:39) | the partitions' sign-off runs |
| Clocks, partitions | port registers within 47.2 ps of the mean, clock-pin slew at most 60 ps | tile passes: 42.2 ps, clock-pin slew 50.9 ps (the tile's sign-off of 2026-12-30 23:43 to 2026-12-31 00:04); extract passes (31.3 ps, clock-pin slew 54.6 ps; the extract's sign-off on the RTL of commit 69ade32, 2026-12-30 01:56 to 02:25) | tile 50.2 ps on 2 of 796 and 381.1 ps on 56 of 7,175 pins (the ECO tile's sign-off, 2026-12-27 11:06 to 11:39) | the partitions' sign-off runs |
| Static IR drop | 0.5% per partition, 2.5% top | tile 0.46% (VDD; its sign-off of 2026-12-30 23:43), extract 0.33% (the extract's sign-off on the RTL of commit 69ade32, 2026-12-30 01:56 to 02:25), top 2.31% (the top's sign-off, 15:26 to 16:12) | tile 0.46% (the ECO tile's sign-off, 2026-12-27 11:06 to 11:39), top 2.32% (the ECO top's sign-off, 2026-12-28 00:48 to 02:07) | the levels' sign-off runs |
| Routing | no overflow, no DRC marker | tile: no router marker after the route stage's second route, 9 after the fix stage's route of its 86 repaired nets; sign-off judges 65 markers with 4 shorts (LVS 2 shorts) and the DRC deck 26 (the tile's sign-off of 2026-12-30 23:43 to 2026-12-31 00:04); extract on the RTL of commit 69ade32: no router marker after the second route's 9 rounds, routing, DRC deck and LVS pass (the extract's sign-off on the RTL of commit 69ade32, 2026-12-30 01:56 to 02:25); top: 45 edges over capacity on one net (`net4201`) after 40 global-route rounds, 13 router markers after the route's second run and 2 after the stage that lays channel nets again, both judged by sign-off (shorts against VDD on M3), LVS 1 short; the DRC deck passes (2026-12-28 07:38 to 08:34) | tile: 263 edges over capacity after 40 rounds, 4 router markers after the second route; sign-off judges 2 (M3 spacing against VSS), and the DRC deck and LVS pass (2026-12-27 11:06 to 11:39); top: the reused top's 2 shorts (2026-12-28 00:48 to 02:07) | the levels' `make` runs and sign-off runs |
| Utilization after scan | tiles 52%, extract 55% | 52.1%, 55.2% | unchanged | `scripts/check_floorplan.tcl` on `place.odb` |
| SLVT share | at most 32% per partition and flat | tile 13.6%, extract 14.5%, top 9.0%, flat 13.4% (routed), `scripts/check_vt_share.py --stage final`, 2026-12-28 00:50 | tile 14.3% (the ECO route stage's cell mix, 04:20); flat not measured | `scripts/check_vt_share.py --stage final` |
| Cells, tile | about 20,000 plus 8 macros | 15,621 plus 8 macros at synthesis (22% under) | 2,417 added and 1,071 removed by the patch; 2,617 added in all with repair and scan delay cells | `make synth-taa_bank_tile`, `RETURN_DEPTH` = 8; `make eco-taa_bank_tile` |
| Cells, extract | about 22,000 | 37,254 at synthesis of the current RTL (69% over; 35,431 on the RTL of commit 69ade32) | unchanged | the extract's `make build/taa_extract/final.gds` of commit a2c34e5, synthesis 2026-12-30 19:38 |
| Cells, top's own | about 11,000 | 7,724 at synthesis (30% under) | unchanged | `make synth-duisburg_taa` |
| Coverage of lines and branches | at least 90% | top 98.0% and 98.0%, tile 94.4% and 94.9%, extract 99.0% and 98.7% | tile 100% and 100% (the ECO tile's sign-off, 2026-12-27 11:06 to 11:39); top passes (ECO bench runs, 2026-12-26) | `make ci` on a clean clone, 2026-12-25; ECO bench runs, 2026-12-26 |
| Mutants caught | 26 of 30 and 14 of 20 in control | top 29 of 30 and 20 of 20, tile 30 of 30 and 20 of 20, extract 30 of 30 and 20 of 20 | tile 100% of the mutants and of the control mutants (the ECO tile's sign-off, 2026-12-27 11:06 to 11:39); top passes (ECO bench runs, 2026-12-26) | same runs |
| Scan shift through every chain | every chain | every chain of the routed netlists: tile 4 (third floorplan, 21:17), top 22 (2026-12-28, 00:50 to 01:01), extract 4 (16:45) | tile 4 chains of 1,800, 1,792, 1,791 and 1,792 flops (`make check-scan-eco`, 2026-12-27 05:53) | `tests/scan/check_scan.py LEVEL --stage final`; `make check-scan-eco` |
| Sign-off | SIGNOFF PASS at every level | extract on the RTL of commit 69ade32 SIGNOFF FAIL (failed: routing, drc, lvs, each for a pending row with nothing under it, now taken out; open: slack, electrical; the extract's sign-off on the RTL of commit 69ade32, 2026-12-30 01:56 to 02:25); tile SIGNOFF OPEN (open: routing, drc, lvs, electrical; 2026-12-30 23:43 to 2026-12-31 00:04); before: extract SIGNOFF FAIL (failed: routing, drc, lvs, clocks, the last for a pending row with nothing under it; open: slack, electrical; 22:31 to 22:58), top SIGNOFF OPEN (open: routing, lvs, slack, clocks, electrical, levels; 21:46 to 22:56) | tile SIGNOFF OPEN (open: routing, slack, clocks, electrical; 2026-12-27 11:06 to 11:39), top SIGNOFF OPEN (open: routing, lvs, slack, clocks, electrical, levels; 2026-12-28 00:48 to 02:07) | `signoff run signoff/LEVEL.toml`, `signoff run signoff/LEVEL_eco.toml` |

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

- Layout of the current RTL: the tile is laid out and signed off (SIGNOFF OPEN, above).
  The extract's route stage on it was running when this was written, and its route with
  a hold margin of 14 ps put 3,142 hold buffers in. The top must be laid out over both
  partitions' new views, the late change's ECO run on the new tile and its top read
  again over the top, and all signed off. Until then the extract's, the top's and the
  late change's pending rows and figures stand for the RTL before the current one.
- The marks of a start that waits 2^29 samples or more are reached only by the unit
  benches of `make check-waiting`, which drive the pointer of one descriptor queue and
  one group reader; the top-level bench cannot run that long, and the extract's sign-off
  mutant run of 2026-12-30 19:31 left one such mutant as a survivor. The top rewrites a part that is 2^30 samples
  or more behind, so the bench's case of a start waiting in a reader reaches the
  reader's own check only through that rewritten start.
- The bench's case after the pointer has passed 7,680 words cannot tell the mend of the
  reset case from a version that gets it wrong there, since the distance alone already
  decides it. The case of a start 2^31 - 1000 samples ahead shows only that it waits in
  its own reader; serving it would take about 2^30 more words.
- The bench's runs take 32.2 s in all on the tile's sign-off (2026-12-30 23:43) and 41 s
  or more under the load of layout runs, against the 40 s that gate simulation and
  mutants ask for; the `overrun` run grew from 73,898 to 104,280 cycles with the cases
  of starts that wait.
- A transfer offered at the `clk` or `reg_clk` edge at which a reset pin falls can be
  taken inside the ingest, the descriptor queue or the register block, while the port
  shows no handshake. The reset clears it at the next edge, the register block holds
  `group_enable` and `wait_clear` at their reset values meanwhile, and a word written to
  a macro then is never read, since no write since the reset has reached it. This is
  reasoned from the RTL; no test shows it.
- `make check-reset-paths` reads the top's synthesized netlist, not its final one, and
  takes every input of a combinational cell as reaching every output.

- Fix stage (runs/closure.rst, sections Fix stage with the routed wires held, and The
  fix stage's held wires): the route stage's repair runs once more on the routed wires,
  each held net's wire is taken back from the routed database after the repair's
  extraction, and only the nets that the repair changed are routed, with every other
  net held. On the tile it keeps the repair's judgement (setup, hold and port skew
  pass), but its route of 86 nets ended 17 router rounds at 9 markers, which leave 65
  routing markers and 2 LVS shorts at sign-off. An ECO on the routed database round
  those nets is the next step. The extract's and the top's routes with the other nets
  held converged too slowly when they were tried (739 markers after 6 rounds, 94 after
  8), so the extract takes its route stage's database.
- The top's route stage was run again with the new repair on 2026-12-28 (16:38, from its
  global route of 2026-12-27): its first route read setup -308.3 ps on the request
  station's nets into the tiles, which the stage that lays them again along the channel
  only fixes after the route stage; the repair put 1,458 hold buffers on the extract's
  earlier outputs, and its setup repair, from -147.9 ps, stopped with GRT-0703 in the
  incremental global route. The top keeps its database of 2026-12-28 00:46.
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
  by `make -o`; the late change's views are for integration trials only. The tile of
  2026-12-30 was routed with the first route and the repair in one session, before
  they became two stages, so `make` on the current commit routes it again. The
  extract's repair and second route were started by hand on the first route's
  database of that run (its stamp written for the new stage), with its synthesis held
  by `make -o`.

## Tools

The project needs these installed tools: `signoff` (the sign-off command, which judges
every level), OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`),
Yosys with `read_slang`, Verilator, Icarus Verilog, Python 3 with pytest, and ImageMagick
for the layout pictures. `make model` also needs `rumur` (Debian package) and a C compiler.

## Use

The test command, which CI runs, is:

    make ci

It runs the reference-model tests, the read-latency check, the four-state check, the
unit benches of starts that wait (`make check-waiting`, with its bad cases), the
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
| `make check-waiting` | unit benches of the descriptor queue and a group reader with a driven write pointer, for starts that wait up to 2^31 samples |
| `make model` | the Murphi protocol models (outside CI) |
| `make check-floorplan-LEVEL` | floorplan and scan targets on a placed database |

Build output goes to `build/`.

## Documents

The specification, the interface, the integration notes and the design review table are in
`doc/`.
