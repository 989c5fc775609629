# Duisburg-TAA

Duisburg-TAA is the differential timing-advance aligner of a Ka-band non-terrestrial gNB
uplink receiver. It writes one spot beam (16-bit I/Q at 491.52 Msps) into a circular window
of 16,384 samples held in 32 `fakeram_256x64` macros over four bank tiles, and eight group
readers stream each timing group's 4,096-sample FFT window, prefix dropped, to its FFT. The
design is SystemVerilog, implemented in ASAP7 at 1.06 GHz (943 ps) with
OpenROAD-flow-scripts for synthesis and the project's own Tcl stages after it. It is
hardened in two levels: the bank tile `taa_bank_tile` (placed four times) and the extract
partition `taa_extract`, under the top `duisburg_taa`.

The RTL is frozen (see the specification, section Floorplan, RTL freeze). The die outline
from the counted cells at the specification's utilization is 524.448 x 166.860 um, 87,509
um2. Every level has been through clock tree, global and detailed routing, fill and GDS,
and through a whole `signoff run` in both modes (`func`, `shift`), and flat timing has run
on their sign-off outputs. The extract and the tile have since been routed again with
the repair after routing, the tile on a new floorplan, and signed off again (extract
SIGNOFF OPEN, tile SIGNOFF FAIL on 2 shorts); the top's routed database and sign-off are
still the first ones, built on the first partition views. The design is **not signed off**: no
level reaches SIGNOFF PASS, and the open items below give each miss with its figure. The
figures below say which stage and run each one comes from.

![Routed top level: four bank tiles in a row, the extract partition along the south edge](runs/final_duisburg_taa.png)

## Targets and results

Timing at placement uses ideal clocks and the platform's wire parasitics at the slow corner
(SS, 0.63 V, 100 C) with 5% derates and 10% on the SRAM, whose view is typical only, so
every placement figure is an estimate. Figures after the clock tree use the tree, both
corners and placement or global-route parasitics, and are estimates too. Figures marked
routed come from the sign-off runs, on extracted parasitics at each corner; the SRAM's
view is typical only, so those are estimates as well.

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Sustained output, paced workload | at least 3.46 samples per cycle | 3.4764 | `signoff run signoff/duisburg_taa.toml --only lock,design,bench`, 2026-12-25 |
| Peak on one link | 2 samples per cycle | 1.9971 | same run, `+test=peak` |
| Uncontended read latency | at most 11 cycles | 8 cycles, every reader against every tile | `make check-latency`, 2026-12-25 |
| Longest wait at a bank, sustained workload | at most 24 after the late change | 8 with the original arbiter and 8 with the change; a reader starved behind the writer waits 31 cycles with the original arbiter and 17 with the change (`+test=aging`) | `+test=workload`; `signoff run signoff/LEVEL_eco.toml --only lock,design,bench,coverage,mutants`, 2026-12-26 |
| Setup at 943 ps, tile | WNS at least 0 | +136.0 ps at placement; +62.9 ps after the tree; -262.8 ps at global route; -134.2 ps on the first route; -32.3 ps routed after the repair (SS, 4 of 15,264 endpoints; -149.1 ps on 243 at the first sign-off) | `make place-taa_bank_tile`; `make route-taa_bank_tile`; `signoff run signoff/taa_bank_tile.toml -j 8 --record`, 2026-12-26 16:34 |
| Hold, tile | WNS at least 0 | -1.0 ps after the tree; -5.6 ps at global route; -0.8 ps on the first route; -123.3 ps routed at SS and -93.5 ps at FF (13 to 15 `wr_data_q` scan inputs between clones of the write-input gate; -29.1 ps at the first sign-off) | same runs |
| Setup at 943 ps, extract | WNS at least 0 | +57.5 ps at placement; +5.1 ps after the tree; +4.5 ps at global route; +6.6 ps routed, after the repair after routing (SS) | `make place`; `make grt-taa_extract`; `signoff run signoff/taa_extract.toml -j 6 --record`, 2026-12-26 15:09 |
| Hold, extract | WNS at least 0 | +3.9 ps after the tree; -6.4 ps at global route; -12.0 ps on the first route; -0.9 ps routed after the repair (FF, 3 of 25,548 endpoints; -8.8 ps on 14 before the repair) | same runs |
| Setup at 943 ps, top | WNS at least 0 | +24.3 ps at placement; -37.9 ps after the tree; -107.8 ps at global route; -210.6 ps routed (SS output setup, `pass_out` from tile 3; -142.5 ps setup into tile 0) | `make grt-duisburg_taa ABSTRACT_STAGE=grt`; `signoff run signoff/duisburg_taa.toml -j 8 --record`, 2026-12-26 09:02, on the partitions' routed views |
| Hold, top | WNS at least 0 | -25.6 ps after the tree; -28.1 ps at global route; -42.3 ps routed (FF, `m_group_tready` into the extract, 61 endpoints); removal -46.5 ps in shift | same runs |
| Flat timing, both modes, SS and FF | WNS at least 0 | func: setup -144.8 ps at SS (223 endpoints), +113.7 ps at FF; hold -123.3 ps at SS, -93.5 ps at FF; shift: hold -123.3 ps at SS, -93.5 ps at FF (the tile's own hold misses); on the second tile and extract sign-offs and the first top sign-off | `make -j4 flat-timing`, 2026-12-26 16:42 |
| Grant-to-address slack in the tile | at least 60 ps | +37.3 ps to the SRAM addresses, +123.4 ps to the enables, +348.1 ps to the write enables, +52.5 ps to the write data, routed (SS); +45.1, -23.2, +208.9 and +54.1 ps at the first sign-off | `scripts/report_sram_inputs.tcl` on the tile's sign-off netlist and SS parasitics, 2026-12-26 16:40 |
| Clock insertion delay, slow corner | about 250 ps in each partition | tile 272.4 ps, extract 404.5 ps (mean register arrival, routed) | the partitions' sign-off runs, 2026-12-26 |
| Utilization after scan | tiles 52%, extract 55% | 52.1%, 55.2% | `scripts/check_floorplan.tcl` on `place.odb`, 2026-12-26 |
| SLVT share | at most 32% per partition and flat | tile 14.4%, extract 14.5%, top 8.4%, flat 13.8% (routed; the second tile and extract, the first top) | `scripts/check_vt_share.py --stage final`, 2026-12-26 16:44 |
| Cells, tile | about 20,000 plus 8 macros | 15,621 plus 8 macros at synthesis (22% under) | `make synth-taa_bank_tile`, `RETURN_DEPTH` = 8 |
| Cells, extract | about 22,000 | 35,478 at synthesis (61% over) | `make synth-taa_extract` |
| Cells, top's own | about 11,000 | 7,724 at synthesis (30% under) | `make synth-duisburg_taa` |
| Coverage of lines and branches | at least 90% | top 98.0% and 98.0%, tile 94.4% and 94.9%, extract 99.0% and 98.7% | `make ci` on a clean clone, 2026-12-25, and the three levels' sign-off runs, 2026-12-26 |
| Mutants caught | 26 of 30 and 14 of 20 in control | top 29 of 30 and 20 of 20, tile 30 of 30 and 20 of 20, extract 30 of 30 and 20 of 20 | `make ci` on a clean clone, 2026-12-25 |
| Scan shift through every chain | every chain | every chain of the routed netlists: tile 4 and extract 4 on their second routes (16:45), top 22 with its first partitions | `tests/scan/check_scan.py LEVEL --stage final`, 2026-12-26 |
| Routing | no overflow, no DRC marker | tile: 251 edges over capacity after 40 global-route rounds, 18 router markers of which sign-off judges 5 (2 of them M6 shorts, which fail LVS), DRC deck passes; extract: no overflow, 0 markers after both routes, DRC deck and LVS pass; top: 593 edges over capacity at global route, 97 router markers, 5 DRC deck markers, 16 shorts in LVS | the levels' `make` runs and sign-off runs |
| Clocks, partitions | port registers within 47 ps of the mean, clock pin slew at most 60 ps | tile 125.6 ps on 8 of 796 port registers and 171.6 ps on 11 of 7,166 pins, all behind clones of the write-input gate (55.2 ps on 14 and 686 ps on 1,006 at the first sign-off); extract 51.5 ps on 1 of 1,160 port registers and 96.0 ps on 6 pins (60.7 ps on 204 and 85.9 ps on 4 before the repair after routing) | the partitions' sign-off runs |
| Static IR drop | 0.5% per partition, 2.5% top | tile 1.13% (0.70% at the first sign-off), extract 0.33%, top 2.58% | the levels' sign-off runs |
| Sign-off | SIGNOFF PASS at every level | tile SIGNOFF FAIL (lvs; open: routing, ir, slack, clocks, electrical; 22 checks pass); extract SIGNOFF OPEN (slack, clocks, electrical; 24 checks pass); top SIGNOFF FAIL at its first sign-off, of which the real misses are routing, drc, lvs, ir, slack, clocks, electrical and levels, with structure now passing on its [[allow]] entries | `signoff run signoff/LEVEL.toml`, 2026-12-26; tile 16:17 to 16:34, extract 14:38 to 15:09 |

The cell counts are estimates in the specification. `RETURN_DEPTH` was set to 8, the upper
end of its range, because the tile synthesized to 12,854 cells at 6. The extract is over its
estimate because of its storage (landing FIFOs alone are 8,192 flops). Neither level was
padded or cut. Run records are in `runs/`. The coverage and mutant figures come from
`.ci/run` on a clean clone of commit 74eb77d. The one surviving mutant of the top (the
reset value of the station's wait clear) is masked by the tile's own delayed reset and
cannot be seen at the ports.

## What is open

Each failing sign-off item is listed with its figure and cause in `signoff/pending`, and the
closure work by class is recorded in `runs/closure.rst`. In short:

- Tile: routed on the new floorplan and signed off again (SIGNOFF FAIL). Setup is -32.3 ps
  on 4 endpoints (-149.1 ps on 243 before), the gated leaves' slew 171.6 ps on 11 pins
  (686 ps on 1,006 before) and the slew misses 195 (633 before). New misses: the write-input
  gate was cloned together with the return queues' gates, and its clones left hold -123.3
  ps at SS on `wr_data_q` scan inputs and port skew 125.6 ps; 2 M6 shorts at the corner of
  macro 4 fail LVS; IR drop rose to 1.13% at a group of the tree's delay buffers. Global
  route left 251 edges over capacity. The M5 straps stay 5.4 um apart, since a 2.7 um
  pitch cost routing.
- The grant-to-address target of 60 ps is missed on the addresses (+37.3 ps) and the write
  data (+52.5 ps); the enables now have +123.4 ps. The SRAM is clocked 30 ps after the
  gated request-FIFO heads at FF and wants 50 ps of hold, and clocking it later made its
  hold worse.
- Extract: hold -0.9 ps at FF on 3 endpoints, port skew 51.5 ps on one register, clock slew
  96.0 ps on 6 pins and 70 slew misses at SS. Its clock tree is 404.5 ps deep against the
  planned 250 ps; two tree settings (larger clusters, longer buffer spacing) left it at
  390 to 411 ps after the tree.
- Top: its routed database and sign-off are the first ones (97 router markers, 16 shorts,
  5 DRC markers, output setup -210.6 ps, hold -42.3 ps on `m_group_tready`, removal
  -46.5 ps in shift, port skew 62.1 ps, IR drop 2.58%, 150 slew misses). The flow now has
  the register block without its region, M7 straps twice as dense, three hold buffers on
  `reg_rst_n` for shift, and the repair after routing. On the first sign-off's partition
  views, global route then left 180 edges over capacity, all in gcell columns under the M7
  straps on three long nets across the extract, none in the north-west corner
  (`make grt-duisburg_taa`, 12:08). It has not been routed or signed off on the new
  partitions. Flat timing ran on the second tile and extract sign-offs with the first top
  sign-off.
- The repair after routing runs in the router's session, and the router's second run
  routes the whole block again, so it doubles the routing time.
- Late change: the RTL patch and its tests pass (starved reader 31 cycles with the frozen
  arbiter, 17 with the change; sustained 8). The ECO stage computes the patch and copies
  it into the routed tile (381 changed endpoints, checked equal to the patched synthesis
  by ABC `cec` at netlist level), but it has not yet completed a route, so neither ECO
  configuration has been signed off and `make handoff-eco` has nothing to copy.
- `make signoff` and `make handoff` were not run end to end on a clean checkout.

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
| `make signoff` | every level to GDS, `signoff run` on each, then the project's own checks and the hand-off views |
| `make handoff` | GDS, LEF, Liberty and SPEF for each corner, netlist and SDC of every level, and the passing-bus pin order, under `build/handoff/` |
| `make handoff-eco` | the same for the late change under `build/handoff-eco/`, with the extract unchanged |
| `make pass-pin-order` | the passing-bus pin table `doc/pass_pin_order.csv`, from the tile's and the top's floorplans |
| `make flat-timing` | setup and hold of the whole design read flat, both modes, slow and fast corners |
| `make check-vt-share` | SLVT share of each partition and of the flat design |
| `make check-scan` | scan shift simulation through every chain of every level |
| `make model` | the Murphi protocol models (outside CI) |
| `make check-floorplan-LEVEL` | floorplan and scan targets on a placed database |

Build output goes to `build/`.

## Documents

The specification, the interface, the integration notes and the design review table are in
`doc/`.
