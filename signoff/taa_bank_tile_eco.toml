include = ["signoff/taa_bank_tile.limits.toml", "signoff/taa_bank_tile_eco.frozen.toml"]
design = "designs/taa_bank_tile_eco.json"

[files]
synth = "build/taa_bank_tile_eco/synth.v"
odb = "build/taa_bank_tile_eco/final.odb"
gds = "build/taa_bank_tile_eco/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/taa_bank_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/taa_bank_tile.shift.sdc"]

[[macro]]
name = "fakeram_256x64"

# port budgets in func, from the mean clock arrival
[[timing.port]]
name = ["pass_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["rst_n", "wr_*", "rd_req_*", "ret_*", "cfg_*", "mon_*", "scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.250]
output_ns = [0.0, 0.250]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["clk"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

# tester budget in shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement, and the RTL ties scan_out low"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "scan_mode only bypasses the reset synchronizers, which sit in the top, and is declared here to keep one scan interface at every level"

# The ECO script edits the signed-off tile database in place. Outline, ports, pins and every
# cell that the aging logic does not replace, the macros among them, stay where they were.
# The cells that the patch removed, and the base cells that the repair on the routed tile
# resized and the legalizer moved, are the exceptions, in the included file that
# scripts/eco_frozen.py writes from the patch and the route stage's list.
[frozen]
start = "build/taa_bank_tile/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "late change on the bank arbiter: the tile outline, pins and macros stay fixed, since the top and extract databases are reused; the excepted cells are the old arbiter cones that the patch replaced and the base cells that the repair on the routed tile resized and the legalizer moved"

[[rebuilt]]
committed = "signoff/taa_bank_tile_eco.frozen.toml"
built = "build/taa_bank_tile_eco/frozen.toml"

[[goal]]
figure = "bench_max_bank_wait_cycles"
max = 24

[[goal]]
figure = "bench_starved_wait_cycles"
max = 24

# M1 to M3 spacing by edge length, which the flow's deck leaves out at short edges
[decks]
own = ["signoff/decks/metal_spacing.drc"]
