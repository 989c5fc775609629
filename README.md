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

Which layout each level's figures, GDS and views stand for:

| Level | Last finished layout | Its RTL | Its sign-off | Carries the mends |
|---|---|---|---|---|
| `taa_bank_tile` | 2027-01-02 00:45 to 04:52 from an empty build folder, 6 threads, flow of commit a33aa21, whose tile stages are those of commit bc162a8 (the same route-stage result, 9 fix-stage markers and sign-off misses as its layouts of 2026-12-30 and 2026-12-31) | current (the tile's RTL is unchanged by the mends) | SIGNOFF OPEN, 2027-01-02 06:41 to 07:17, with the own deck's corner-to-corner rules (open: routing, drc, lvs, electrical) | yes |
| `taa_extract` | 2027-01-02, flow of commit 7f11b7f: floorplan to clock tree 00:45 to 00:56 at 8 threads, global route to views 06:41 to 08:32 at 12 threads; the same layout figures as its layout of 2026-12-31 (commit bc162a8, 8 threads) | current | SIGNOFF FAIL, 2027-01-02 09:56 to 11:04 (failed: drc, the own deck's M3.S.2 gaps, which had no pending row then; open: slack, clocks, ir, electrical) | yes; the top laid out from 09:55 reads its views |
| `duisburg_taa` | 2026-12-27 21:49 to 2026-12-28 00:46, flow of commit 9662ac9, over the partitions' views of 2026-12-28 | before commit 69ade32 | SIGNOFF OPEN, 2026-12-28 21:46 to 22:56 | **no**: its descriptor queue and register block are those before the mends |
| late change, tile | 2026-12-27, ECO stage of commit 3f4008f, on the tile of 2026-12-27 | the tile's, with the aging patch | SIGNOFF OPEN, 2026-12-27 11:06 to 11:39 | the tile's RTL has no mend; its base layout is not the current tile's |
| late change, top | the top of 2026-12-28 00:46 read over the changed tile's views | before commit 69ade32 | SIGNOFF OPEN, 2026-12-28 00:48 to 02:07 | **no** |

The hand-offs (`make handoff`, `make handoff-eco`) were last written on 2026-12-27 (19:51
to 19:53) from the sign-off runs of that day. Their top and extract netlists, GDS and
views do **not** carry the mends; they are for integration trials only.

- `taa_bank_tile`: setup (+8.5 ps at SS), hold (+8.1 ps at FF), port register skew
  (42.2 ps) and IR drop pass, and so do the bench, coverage, mutants, gate simulation,
  equivalence and crossings (sign-off of 2027-01-02 06:41 to 07:17). Open are 65 routing
  markers with 4 shorts (LVS 2 shorts), 26 deck markers in the windows and, over the whole
  die on the own deck, M2 and M3 corners closer than 20 nm at 18 and 34 places (19.7 nm at
  44 of them, line ends on neighbouring tracks 8 nm apart, which the router does not mark)
  and 5 M3 gaps under 18 nm (15
  and 3 nm, at x 92.7 to 92.9 um, y 24.3 to 27.3 um), left by the fix stage's route of
  its 86 repaired nets with every other net held (9 router markers after its round), 1,787
  M3 gaps of 19 to 23 nm at via pads' ends, which the platform's router lays in any route
  of this kit, and 15 slew misses. The grant-to-address slack is +42.1 ps to the addresses, under the 60 ps
  target (`scripts/report_sram_inputs.tcl` on the same layout's sign-off of 2026-12-30
  23:43).
- `taa_extract`: its fix stage repairs on the first route's wires and then routes the
  whole design again (commit 7c5de0c). That route reached no marker in 6 router rounds,
  and sign-off passes routing, the kit's DRC deck and LVS (2026-12-31 20:26, and the same
  on its layout of 2027-01-02, signed off 09:56 to 11:04). It misses setup
  by 24.5 ps at SS (17 of 25,692 endpoints, `desc_group_q[2]` into reader 7's
  `overrun_count[0]`) and hold by 35.1 ps at SS, 26.4 ps at TT and 30.7 ps at FF (287
  endpoints at FF, the return-data inputs `ret_data` into the landing registers
  `g_land[*].data_q`), fails its clock checks (port register skew 72.1 ps at SS against
  47.2 ps, clock-pin slew 134.1 ps at TT against 60 ps, on the landing registers), and
  has 109 slew misses (worst `port_buffer_720/A`, 452.4 ps at SS) and 0.546% of static
  drop on VSS against 0.5% (at `delaybuf_7_clk`; its cause has not been read). On the first route's
  wires the repair had read +21.1 ps of setup and +10.0 ps of hold, port registers
  within 39.0 ps of the mean and no clock pin over 62 ps at SS. The route of the whole
  design laid the clock nets again and undid that work on the tree (runs/closure.rst,
  section The extract routed again whole after its repair). The threshold-voltage ECO
  stage after the fix stage swapped 30 cells: of the 1,631 paths under 5 ps of hold, 25
  had a logic cell with a slower flavour and setup slack to give. The own metal spacing
  deck finds 2,161 M3 gaps of 21 nm at via pads' ends on it, and no gap under 18 nm and
  no corner under 20 nm (sign-off of 2027-01-02 09:56 to 11:04).

No ECO script or patch has become unneeded: the late change's patch, its ECO stage and
the top's reading of it are those that the next layouts run.

The RTL is frozen (see the specification, section Floorplan, RTL freeze). The die outline
from the counted cells at the specification's utilization is 524.448 x 166.860 um, 87,509
um2, and each level's die area meets its locked goal. The runs and commits that give the
figures are named in the table below and recorded in `runs/`.

## Targets and results

Timing at placement uses ideal clocks and the platform's wire parasitics at the slow corner
(SS, 0.63 V, 100 C) with 5% derates and 10% on the SRAM, whose view is typical only, so
every placement figure is an estimate. Figures marked routed come from the sign-off runs,
on extracted parasitics at each corner; the SRAM's view is typical only, so those are
estimates as well. The sign-off runs are: tile 2027-01-02 06:41 to 07:17, on its layout of
2027-01-02 00:45 to 04:52 (flow of commit a33aa21), with the same figures as its sign-off
of 2026-12-30 23:43 to 2026-12-31 00:04 on its layout of that day (flow of commit
22fdf79), and the own metal spacing deck's; extract 2026-12-31 from 20:26, on its layout of 2026-12-31 15:35 to 20:23 (flow
of commit bc162a8, the current RTL), with the same figures on 2027-01-02 09:56 to 11:04 on
its layout of that day (flow of commit 7f11b7f), and the own deck's; top 2026-12-28 15:26 to 16:12 (the layout of commit 9662ac9's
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
| Setup at 943 ps, extract | WNS at least 0 | -24.5 ps routed (SS, 17 of 25,692 endpoints, `desc_group_q[2]` into reader 7's `overrun_count[0]`; the extract's sign-off of 2026-12-31 20:26 on the current RTL) | not laid out again | the extract's sign-off, 2026-12-31 from 20:26 |
| Hold, extract | WNS at least 0 | -35.1 ps at SS (26 endpoints), -26.4 ps at TT, -30.7 ps at FF (287 endpoints), the return-data inputs `ret_data` into `g_land[*].data_q`, in both modes (same run) | not laid out again | same run |
| Setup at 943 ps, top | WNS at least 0 | -38.2 ps routed (SS, `u_ingest.wr_data[1]` into `u_tile3/wr_data[1]`, 13 endpoints; over the tile's new views, 2026-12-28 21:46 to 22:56); before: -25.3 ps routed (SS, the request station's `g_reader[6].index_q[9]` into `u_tile0/rd_req_index[75]`, 7 of 9,707 endpoints); output setup -10.1 ps (`u_core_sync` to `s_desc_tready`, 1 endpoint); the register block's read path passes (the top's sign-off, 2026-12-28 15:26 to 16:12) | -24.9 ps routed (SS, the same path, 3 endpoints); output setup -10.1 ps (the ECO top's sign-off, 2026-12-28 00:48 to 02:07) | the top's sign-off runs |
| Hold, top | WNS at least 0 | -32.4 ps at FF (72 endpoints, `u_tile2/mon_wait_max[9]` into the config station), -19.1 ps at TT, -23.7 ps at SS (over the tile's new views, 21:46 to 22:56); before: -23.7 ps at SS (`u_extract/rd_req_index[85]` into the request station, 23 endpoints), -17.8 ps at TT, -19.8 ps at FF (`u_extract/ret_credit[3]` into the credit station, 68 endpoints), in both modes; the shift-mode reset paths pass (the top's sign-off over the extract's new views, 2026-12-28 15:26 to 16:12; -17.8 ps at FF on `m_group_tready[5]` over the earlier views, 07:38 to 08:34) | -24.4 ps at FF (`u_tile0/ret_data[45]` into the return station, 21 endpoints), in both modes (the ECO top's sign-off, 2026-12-28 00:48 to 02:07) | same runs |
| Flat timing, both modes, SS and FF | WNS at least 0 | func: setup -47.9 ps at SS (145 endpoints: the request station into tile 0), +147.4 ps at FF; hold -53.1 ps at SS (the extract's reader 7 request index into the request station), -37.9 ps at FF (the extract's credits into the credit station); shift: hold -53.1 ps at SS, -37.9 ps at FF; on the sign-off outputs of 2026-12-28 06:58 (tile), 14:48 (extract) and 16:12 (top), `make -j4 flat-timing`, 2026-12-28 16:17 to 16:20 | func: setup -65.2 ps at SS (49 endpoints), +119.8 ps at FF; hold -14.3 ps at SS, -41.3 ps at FF (the changed tiles' return data into the return station); shift: hold -14.3 ps at SS, -41.3 ps at FF (`make -j4 flat-timing-eco`, 2026-12-28 02:09 to 02:12) | `make flat-timing`, `make flat-timing-eco` |
| Clock insertion delay, slow corner | about 250 ps in each partition | tile 280.3 ps (its sign-off of 2026-12-28 21:20 to 21:43), extract 379.6 ps (the extract's sign-off of 2026-12-28 14:35 to 14:48; mean register arrival that the port-skew check reads, routed) | tile 282.8 ps (the ECO tile's sign-off, 2026-12-27 11:06 to 11:39) | the partitions' sign-off runs |
| Clocks, partitions | port registers within 47.2 ps of the mean, clock-pin slew at most 60 ps | tile passes: 42.2 ps, clock-pin slew 50.9 ps (the tile's sign-off of 2026-12-30 23:43 to 2026-12-31 00:04); extract fails: 72.1 ps at SS on 167 of 1,159 port registers and clock-pin slew 134.1 ps at TT on 93 pins, the landing registers (the extract's sign-off of 2026-12-31 20:26; it passed on the layout of 2026-12-30 with 31.3 ps and 54.6 ps) | tile 50.2 ps on 2 of 796 and 381.1 ps on 56 of 7,175 pins (the ECO tile's sign-off, 2026-12-27 11:06 to 11:39) | the partitions' sign-off runs |
| Static IR drop | 0.5% per partition, 2.5% top | tile 0.46% (VDD; its sign-off of 2026-12-30 23:43), extract 0.546% on VSS, over the limit (the extract's sign-off of 2026-12-31 20:26; 0.33% on the layout of 2026-12-30), top 2.31% (the top's sign-off, 15:26 to 16:12) | tile 0.46% (the ECO tile's sign-off, 2026-12-27 11:06 to 11:39), top 2.32% (the ECO top's sign-off, 2026-12-28 00:48 to 02:07) | the levels' sign-off runs |
| Routing | no overflow, no DRC marker | tile: no router marker after the route stage's second route, 9 after the fix stage's route of its 86 repaired nets; sign-off judges 65 markers with 4 shorts (LVS 2 shorts) and the DRC deck 26 (the tile's sign-off of 2026-12-30 23:43 to 2026-12-31 00:04), and the own metal spacing deck 5 M3 gaps under 18 nm, 1,787 M3 gaps of 19 to 23 nm at via pads' ends and corners closer than 20 nm at 18 places on M2 and 34 on M3 (its sign-off of 2027-01-02 06:41 to 07:17); extract: no router marker after the fix stage's route of the whole design (6 rounds), routing, the kit's DRC deck and LVS pass (the extract's sign-off of 2026-12-31 20:26, and of 2027-01-02 09:56 to 11:04), and the own deck finds 2,161 M3 gaps of 21 nm at via pads' ends (2027-01-02); top: 45 edges over capacity on one net (`net4201`) after 40 global-route rounds, 13 router markers after the route's second run and 2 after the stage that lays channel nets again, both judged by sign-off (shorts against VDD on M3), LVS 1 short; the DRC deck passes (2026-12-28 07:38 to 08:34) | tile: 263 edges over capacity after 40 rounds, 4 router markers after the second route; sign-off judges 2 (M3 spacing against VSS), and the DRC deck and LVS pass (2026-12-27 11:06 to 11:39); top: the reused top's 2 shorts (2026-12-28 00:48 to 02:07) | the levels' `make` runs and sign-off runs |
| Utilization after scan | tiles 52%, extract 55% | 52.1%, 55.2% | unchanged | `scripts/check_floorplan.tcl` on `place.odb` |
| SLVT share | at most 32% per partition and flat | tile 13.6%, extract 14.5%, top 9.0%, flat 13.4% (routed), `scripts/check_vt_share.py --stage final`, 2026-12-28 00:50 | tile 14.3% (the ECO route stage's cell mix, 04:20); flat not measured | `scripts/check_vt_share.py --stage final` |
| Cells, tile | about 20,000 plus 8 macros | 15,621 plus 8 macros at synthesis (22% under) | 2,417 added and 1,071 removed by the patch; 2,617 added in all with repair and scan delay cells | `make synth-taa_bank_tile`, `RETURN_DEPTH` = 8; `make eco-taa_bank_tile` |
| Cells, extract | about 22,000 | 37,254 at synthesis of the current RTL (69% over; 35,431 on the RTL of commit 69ade32) | unchanged | the extract's `make build/taa_extract/final.gds` of commit a2c34e5, synthesis 2026-12-30 19:38 |
| Cells, top's own | about 11,000 | 7,724 at synthesis (30% under) | unchanged | `make synth-duisburg_taa` |
| Coverage of lines and branches | at least 90% | top 98.0% and 98.0%, tile 94.4% and 94.9%, extract 99.0% and 98.7% | tile 100% and 100% (the ECO tile's sign-off, 2026-12-27 11:06 to 11:39); top passes (ECO bench runs, 2026-12-26) | `make ci` on a clean clone, 2026-12-25; ECO bench runs, 2026-12-26 |
| Mutants caught | 26 of 30 and 14 of 20 in control | top 29 of 30 and 20 of 20, tile 30 of 30 and 20 of 20, extract 30 of 30 and 20 of 20 | tile 100% of the mutants and of the control mutants (the ECO tile's sign-off, 2026-12-27 11:06 to 11:39); top passes (ECO bench runs, 2026-12-26) | same runs |
| Scan shift through every chain | every chain | every chain of the routed netlists: tile 4 (third floorplan, 21:17), top 22 (2026-12-28, 00:50 to 01:01), extract 4 (16:45) | tile 4 chains of 1,800, 1,792, 1,791 and 1,792 flops (`make check-scan-eco`, 2026-12-27 05:53) | `tests/scan/check_scan.py LEVEL --stage final`; `make check-scan-eco` |
| Sign-off | SIGNOFF PASS at every level | extract SIGNOFF FAIL (failed: drc, the own deck's M3.S.2 gaps, which had no pending row when it ran; open: slack, clocks, ir, electrical; 2027-01-02 09:56 to 11:04); tile SIGNOFF OPEN (open: routing, drc, lvs, electrical; 2027-01-02 06:41 to 07:17, as on 2026-12-30 23:43, with the own deck's gaps under drc); before: top SIGNOFF OPEN (open: routing, lvs, slack, clocks, electrical, levels; 2026-12-28 21:46 to 22:56) | tile SIGNOFF OPEN (open: routing, slack, clocks, electrical; 2026-12-27 11:06 to 11:39), top SIGNOFF OPEN (open: routing, lvs, slack, clocks, electrical, levels; 2026-12-28 00:48 to 02:07) | `signoff run signoff/LEVEL.toml`, `signoff run signoff/LEVEL_eco.toml` |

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

- Layout of the current RTL: the top and the late change's tile and top have no
  finished layout on it (see the table in Status). The extract's views of its layout of
  2027-01-02 (08:32) exist, and the top's layout over them (10 threads) and the late
  change's ECO stage on the current tile (3 threads) were started at 09:55 in a checkout of
  commit a35329d; both were still in detailed routing when these records were
  written. The late change's top is then read over the new top, and flat timing and both
  hand-offs are written again from the final databases.
- Extract: routed again whole after its repair, it misses setup by 24.5 ps and hold by
  35.1 ps at SS on the return-data inputs and fails its port register skew (72.1 ps) and
  clock-pin slew (134.1 ps) on the landing registers (sign-off of 2026-12-31 20:26),
  where the repair had met all of them on the first route's wires; 109 pins miss the
  slew limit. That route laid the clock nets again; the next run keeps the first route's
  clock-net wires and routes the signal nets again around them. The held route of the changed nets alone (2026-12-31 06:38 to 08:40)
  ended at 466 markers and read hold -36.2 ps in the flow.
- Tile: its fix stage routes only the 86 nets that its repair changed, with every other
  net held, and ends at 9 router markers, which sign-off judges as 65 routing markers
  with 4 shorts, 2 LVS shorts, 26 deck markers, 52 corner gaps under 20 nm and 5 M3 gaps
  under 18 nm (own deck); 15
  pins miss the slew limit. A route of every signal net after the repair, with the clock
  nets held, reached no marker and no gap under 18 nm but left setup at -228.2 ps
  (2027-01-02, runs/closure.rst, section Metal gaps that the deck leaves out), so it was
  not taken into the flow.
- Metal spacing: sign-off's DRC deck does not judge M1 to M3 gaps that touch an edge of
  36 nm or less, and reads only some windows of a large die (`tool:` row `metal-spacing`
  in `signoff/pending`). The own deck `signoff/decks/metal_spacing.drc` stands in: sign-off
  runs it on the whole GDS of every level. It finds 1,787 M3 gaps of 19 to 23 nm at via
  pads' 34 nm ends on the tile and 2,161 of 21 nm on the extract, which the kit's manual sets at 25 nm and the platform's
  technology LEF at 18 nm, so every route of this flow has them. It also measures corner
  to corner on M2 and M3 (S.6, 20 nm), which the kit's deck judges in the windows only:
  the tile has 18 such places on M2 and 34 on M3 (the extract none), and the tile's route of every signal
  net that ended with no router marker (2027-01-02) 65 and 341, nearly all at 19.7 nm,
  line ends on neighbouring tracks 8 nm apart along the track. The router marks none of
  them, although the technology LEF gives both layers a 20 nm convex-corner spacing, so
  no stage of the flow repairs them. The top and the late change have not been judged by
  the own deck yet.
- Late change (records of 2026-12-27): the repair on the routed tile runs hold repair
  before setup repair, and the setup repair's buffers on the read-macro select took the
  hold margin of reader 5's return queue (-26.9 ps at FF); its return queues' read-data
  nets keep 182 slew misses, and its clock tree is the base's. On the current tile its
  held route of 1,486 nets grew to 29.5 GB beside another route and was ended by the
  kernel (2026-12-31); it has to run alone.
- Top (records of 2026-12-28): the request station's nets into the tiles' request pins
  run 100 to 300 um along the south channel, whose horizontal tracks are full, and
  setup misses there; hold misses on the partitions' outputs, since the top's repair was
  made on the partitions' earlier views; 17 port registers are early; the router leaves
  2 shorts on M3 at the supply stacks' pads.
- The marks of a start that waits 2^29 samples or more are reached only by the unit
  benches of `make check-waiting`, which drive the pointer of one descriptor queue and
  one group reader; the top-level bench cannot run that long, and the extract's sign-off
  mutant run of 2026-12-30 19:31 left one such mutant as a survivor. The top rewrites a
  part that is 2^30 samples or more behind, so the bench's case of a start waiting in a
  reader reaches the reader's own check only through that rewritten start.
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
- The threshold-voltage ECO (`flow/common/vt_eco.tcl`) judges each swap by the slack
  through the swapped cell alone; a swap also changes the cell's input capacitance, which
  the final stage's and sign-off's timing read but the ECO's acceptance does not.
- `make signoff` has not been run end to end on a clean checkout. A run from one stopped
  in the top's fix stage, whose input report the reroute stage did not write when it
  had no channel net to lay again; the stage now writes it, and a failing level no
  longer stops the levels after it. Neither change has yet been run through the top,
  since no top was laid out after them.

## Tools

The project needs these installed tools: `signoff` (the sign-off command, which judges
every level), OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`),
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout with its Python module
(`$PYTHON_EXE`) for the GDS and the own metal spacing deck, Python 3 with pytest, and
ImageMagick for the layout pictures. `make model` also needs `rumur` (Debian package) and a C compiler.

## Use

The test command, which CI runs, is:

    make ci

It runs the reference-model tests, the read-latency check, the four-state check, the
unit benches of starts that wait (`make check-waiting`, with its bad cases), the
threshold-voltage ECO's check of its own swaps on a size swap (`make check-vt-eco-bad`),
the own metal spacing deck on its bad and good cases (`make check-spacing-bad`), the
testbench with coverage and mutants at every level, the tile's flow through detailed
placement with its floorplan, scan and constraint checks, and `signoff run --early` on
every level. `.ci/run` installs what it needs and calls it.

Other targets:

| Target | Does |
|---|---|
| `make place` | both partitions from RTL to a placed database |
| `make place-duisburg_taa` | partition views and the top to a placed database |
| `make gds-LEVEL` | one level through clock tree, global and detailed routing, fill and GDS |
| `make signoff` | every level to GDS, `signoff run` on each (partitions before the top), the project's own checks, the late change and its sign-off at both levels with its checks, then both hand-offs; each step runs on whatever the verdicts before it, and the exit status is 0 only if every sign-off says SIGNOFF PASS |
| `make signoff-verdicts` | the verdict of each level's last sign-off, from `build/signoff/NAME/report.json` |
| `make check-spacing-LEVEL` | the own metal spacing deck on one level's GDS alone (sign-off runs it too) |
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
