include = ["signoff/duisburg_taa.limits.toml", "signoff/duisburg_taa.power.toml"]
design = "design.json"
related_clocks = [["clk", "reg_clk"]]

[files]
synth = "build/duisburg_taa/synth.v"
odb = "build/duisburg_taa/final.odb"
gds = "build/duisburg_taa/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/duisburg_taa.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/duisburg_taa.shift.sdc"]

# hardened partitions
[[macro]]
name = "taa_bank_tile"
lef = "build/taa_bank_tile/views/taa_bank_tile.lef"
gds = "build/taa_bank_tile/final.gds"
lib = { slow = "build/taa_bank_tile/views/taa_bank_tile_slow.lib", typical = "build/taa_bank_tile/views/taa_bank_tile_typical.lib", fast = "build/taa_bank_tile/views/taa_bank_tile_fast.lib" }

[[macro]]
name = "taa_extract"
lef = "build/taa_extract/views/taa_extract.lef"
gds = "build/taa_extract/final.gds"
lib = { slow = "build/taa_extract/views/taa_extract_slow.lib", typical = "build/taa_extract/views/taa_extract_typical.lib", fast = "build/taa_extract/views/taa_extract_fast.lib" }

# inside the tiles
[[macro]]
name = "fakeram_256x64"

[timing]
max_delay_ns = 0.943

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.250]
output_ns = [0.0, 0.250]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["clk", "reg_clk", "rst_n", "reg_rst_n"]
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

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each released through the two flops of a taa_reset_sync on its own clock"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses both synchronizers, so the tester drives the resets as plain inputs"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement, and the RTL ties scan_out low"

# The supplies are fed at the M9 bumps, at most 50 um apart on each rail. The floorplan
# writes their points on the M9 straps, and the committed copy must equal that file.
[[rebuilt]]
committed = "signoff/duisburg_taa.power.toml"
built = "build/duisburg_taa/power_sources.toml"
