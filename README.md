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

The layout is placed at every level but not yet routed. The design is **not signed off**:
no `signoff run` of a routed database has been made, so no level has SIGNOFF PASS.

## Targets and results

Figures are from runs on 2026-12-25. Timing at placement uses ideal clocks and the
platform's wire parasitics at the slow corner (SS, 0.63 V, 100 C) with 5% derates and 10%
on the SRAM, whose view is typical only, so every placement figure is an estimate.

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Sustained output, paced workload | at least 3.46 samples per cycle | 3.4764 | `signoff run signoff/duisburg_taa.toml --only lock,design,bench` |
| Peak on one link | 2 samples per cycle | 1.9971 | same run, `+test=peak` |
| Uncontended read latency | at most 11 cycles | 8 cycles, every reader against every tile | `make check-latency` |
| Longest wait at a bank, sustained workload | at most 24 after the late change | 8 (original arbiter) | `+test=workload` |
| Setup at 943 ps, tile | WNS at least 0 | +147.0 ps, TNS 0 (placement) | `make place` |
| Setup at 943 ps, extract | WNS at least 0 | +57.5 ps, TNS 0 (placement) | `make place` |
| Setup at 943 ps, top | WNS at least 0 | +24.5 ps, TNS 0 (placement, partition views from placement) | `make place-duisburg_taa` |
| Grant-to-address slack in the tile | at least 60 ps | +176.1 ps (placement) | `make place` |
| Utilization after scan | tiles 52%, extract 55% | 52.1%, 54.9% | `flow/common/utilization.tcl` on `scan.odb` |
| SLVT share | at most 32% per partition and flat | tile 8.2%, extract 13.0%, top 4.3% (placed) | `flow/common/cell_counts.tcl` |
| Cells, tile | about 20,000 plus 8 macros | 15,621 plus 8 macros (22% under) | `make synth-taa_bank_tile`, `RETURN_DEPTH` = 8 |
| Cells, extract | about 22,000 | 35,478 (61% over) | `make synth-taa_extract` |
| Cells, top's own | about 11,000 | 7,724 (30% under) | `make synth-duisburg_taa` |
| Coverage of lines and branches | at least 90% | top 98.0% and 98.0%, tile 94.4% and 94.9%, extract 99.0% and 98.7% | `make ci` on a clean clone |
| Mutants caught | 26 of 30 and 14 of 20 in control | top 29 of 30 and 20 of 20, tile 30 of 30 and 20 of 20, extract 30 of 30 and 20 of 20 | `make ci` on a clean clone |
| Scan shift through every chain | every chain | 30 chains (4 per partition, 22 through the top), all pass on the placed databases | `make check-scan`, 21:19 |
| Static IR drop | 3% (0.5% per partition, 2.5% top) | not measured | open |
| Routing layers | M2 to M6 partitions, M2 to M7 top | flow settings only, not routed | open |
| Sign-off | SIGNOFF PASS at every level | not run | open |

The cell counts are estimates in the specification. `RETURN_DEPTH` was set to 8, the upper
end of its range, because the tile synthesized to 12,854 cells at 6. The extract is over its
estimate because of its storage (landing FIFOs alone are 8,192 flops). Neither level was
padded or cut. Run records are in `runs/`. The placement figures come from the tree at
commit 025ff36, and RTL, constraints and flow have not changed since. The coverage and
mutant figures come from `.ci/run` on a clean clone of commit 74eb77d (15 min
48 s on this machine). The one surviving mutant of the top (the reset value of the station's
wait clear) is masked by the tile's own delayed reset and cannot be seen at the ports.

## What is open

- Clock tree, hold repair, routing, GDS and the whole `signoff run` at every level.
- Flat timing across both levels, IR drop, DRC and LVS.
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
| `make check-scan` | scan shift simulation through every chain of every level |
| `make model` | the Murphi protocol models (outside CI) |
| `make check-floorplan-LEVEL` | floorplan and scan targets on a placed database |

Build output goes to `build/`.

## Documents

The specification, the interface, the integration notes and the design review table are in
`doc/`.
