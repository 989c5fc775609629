# Duisburg-TAA

Duisburg-TAA is the differential timing-advance aligner of a Ka-band non-terrestrial gNB
uplink receiver. It writes one spot beam (16-bit I/Q at 491.52 Msps) into a circular window
of 16,384 samples held in 32 `fakeram_256x64` macros over four bank tiles, and eight group
readers stream each timing group's 4,096-sample FFT window, prefix dropped, to its FFT. The
design is SystemVerilog, implemented in ASAP7 at 1.06 GHz (943 ps) with
OpenROAD-flow-scripts for synthesis and the project's own Tcl stages after it. It is
hardened in two levels: the bank tile `taa_bank_tile` (placed four times) and the extract
partition `taa_extract`, under the top `duisburg_taa`.

![Placed top level: four bank tiles in a row, the extract partition along the south edge](runs/place_duisburg_taa.png)

The RTL is frozen (see the specification, section Floorplan, RTL freeze). The die outline
from the counted cells at the specification's utilization is 524.448 x 166.860 um, 87,509
um2. The first pass of every level through clock tree, routing and GDS is under way, and
the design is **not signed off**. The tile has had one whole `signoff run`, in both modes,
which gave SIGNOFF FAIL; the extract and the top have not. The figures below say which stage
each one comes from.

## Targets and results

Timing at placement uses ideal clocks and the platform's wire parasitics at the slow corner
(SS, 0.63 V, 100 C) with 5% derates and 10% on the SRAM, whose view is typical only, so
every placement figure is an estimate. Figures after the clock tree use the tree, both
corners and placement or global-route parasitics, and are estimates too.

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Sustained output, paced workload | at least 3.46 samples per cycle | 3.4764 | `signoff run signoff/duisburg_taa.toml --only lock,design,bench`, 2026-12-25 |
| Peak on one link | 2 samples per cycle | 1.9971 | same run, `+test=peak` |
| Uncontended read latency | at most 11 cycles | 8 cycles, every reader against every tile | `make check-latency`, 2026-12-25 |
| Longest wait at a bank, sustained workload | at most 24 after the late change | 8 (original arbiter) | `+test=workload` |
| Setup at 943 ps, tile | WNS at least 0 | +147.0 ps at placement; +11.2 ps after the tree; -542.2 ps at global route; -570.6 ps routed (SS, 2,180 of 15,066 endpoints) | `make place`; `make cts-taa_bank_tile`, `make grt-taa_bank_tile`; `signoff run signoff/taa_bank_tile.toml`, 2026-12-26 03:27 |
| Hold, tile | WNS at least 0 | +1.0 ps after the tree; -217.0 ps at global route; -171.9 ps routed (FF) | same runs |
| Setup at 943 ps, extract | WNS at least 0 | +57.5 ps at placement; -96.3 ps after the tree; -210.7 ps at global route | `make place`; `make cts-taa_extract`, `make grt-taa_extract` |
| Setup at 943 ps, top | WNS at least 0 | +24.5 ps at placement; -64.1 ps after the tree; -191.6 ps at global route (partition views after their trees) | `make place-duisburg_taa`, `make cts-duisburg_taa`, `make grt-duisburg_taa` |
| Grant-to-address slack in the tile | at least 60 ps | +176.1 ps at placement; +109.9 ps after the tree with the SRAM on its leaf | `make place`; `make cts-taa_bank_tile` |
| Clock insertion delay, slow corner | about 250 ps in each partition | tile 261.6 ps, extract 353.0 ps (mean register arrival after the tree) | `make cts-LEVEL` |
| Utilization after scan | tiles 52%, extract 55% | 52.1%, 54.9% | `flow/common/utilization.tcl` on `scan.odb` |
| SLVT share | at most 32% per partition and flat | tile 12.2% (global route), extract 15.5% (after the tree), top 7.9% (global route) | `report_cell_mix` in the stage logs |
| Cells, tile | about 20,000 plus 8 macros | 15,621 plus 8 macros at synthesis (22% under) | `make synth-taa_bank_tile`, `RETURN_DEPTH` = 8 |
| Cells, extract | about 22,000 | 35,478 at synthesis (61% over) | `make synth-taa_extract` |
| Cells, top's own | about 11,000 | 7,724 at synthesis (30% under) | `make synth-duisburg_taa` |
| Coverage of lines and branches | at least 90% | top 98.0% and 98.0%, tile 94.4% and 94.9%, extract 99.0% and 98.7% | `make ci` on a clean clone, 2026-12-25 |
| Mutants caught | 26 of 30 and 14 of 20 in control | top 29 of 30 and 20 of 20, tile 30 of 30 and 20 of 20, extract 30 of 30 and 20 of 20 | `make ci` on a clean clone, 2026-12-25 |
| Scan shift through every chain | every chain | 30 chains, all pass on the placed databases | `make check-scan`, 2026-12-25 |
| Routing | no overflow, no DRC marker | tile: no overflow at global route, 4 markers (M4 spacing at two SRAM pins), DRC deck and LVS pass; extract: 57,183 edges over capacity; top: 765 | `make grt-LEVEL`; `signoff run signoff/taa_bank_tile.toml --only routing,drc,lvs`, 03:40 |
| Clocks, tile | port registers within 47 ps of the mean, clock pin slew at most 60 ps | 120 ps, 686 ps | tile sign-off run |
| Static IR drop | 0.5% per partition, 2.5% top | tile 1.11%; extract and top not measured | tile sign-off run |
| Sign-off | SIGNOFF PASS at every level | tile SIGNOFF FAIL; extract and top not run | `signoff run signoff/taa_bank_tile.toml`, 2026-12-26 |

The cell counts are estimates in the specification. `RETURN_DEPTH` was set to 8, the upper
end of its range, because the tile synthesized to 12,854 cells at 6. The extract is over its
estimate because of its storage (landing FIFOs alone are 8,192 flops). Neither level was
padded or cut. Run records are in `runs/`. The coverage and mutant figures come from
`.ci/run` on a clean clone of commit 74eb77d. The one surviving mutant of the top (the
reset value of the station's wait clear) is masked by the tile's own delayed reset and
cannot be seen at the ports.

## What is open

- Detailed routing, fill, GDS and the whole `signoff run` of the extract and the top. Their
  first detailed routes were still running at this commit (extract: 206,111 markers after
  the first round; top: 1,965 after the third).
- A whole sign-off of the tile again since the final stage was fixed. Only routing, DRC and
  LVS were run again, and only the router's 4 markers remain of them.
- The extract's clock tree (353 ps of insertion and 255 ps of skew at the slow corner) and
  its horizontal routing overflow on M2, M4 and M6. Both are floorplan and tree work.
- The tile's detours at global route over the macro columns, which cost about 550 ps of
  setup and 220 ps of hold against the estimates after the tree.
- Flat timing (`make flat-timing`) has not run on routed levels; its checks were tried on
  netlists from the placed databases.
- The late change (aging in the bank arbiter) and its sign-off configurations.
- Open items with their figures are listed in `signoff/pending`.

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
| `make handoff` | GDS, LEF, Liberty for each corner, netlist, SPEF and SDC of every level under `build/handoff/` |
| `make flat-timing` | setup and hold of the whole design read flat, both modes, slow and fast corners |
| `make check-vt-share` | SLVT share of each partition and of the flat design |
| `make check-scan` | scan shift simulation through every chain of every level |
| `make model` | the Murphi protocol models (outside CI) |
| `make check-floorplan-LEVEL` | floorplan and scan targets on a placed database |

Build output goes to `build/`.

## Documents

The specification, the interface, the integration notes and the design review table are in
`doc/`.
