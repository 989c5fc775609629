include = "signoff/taa_bank_tile.limits.toml"
design = "designs/taa_bank_tile.json"

[files]
synth = "build/taa_bank_tile/synth.v"
odb = "build/taa_bank_tile/final.odb"
gds = "build/taa_bank_tile/final.gds"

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

# M1 to M3 spacing by edge length, which the flow's deck leaves out at short edges
[decks]
own = ["signoff/decks/metal_spacing.drc"]
