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

# register map and descriptor fields that the logic never reads or drives
[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the register block answers only OKAY (0b00) or SLVERR (0b10), so bit 0 of both responses is always 0 (interface, section Register interface)"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "registers are decoded by word address, and address bits 1:0 are ignored (interface, section Register interface)"

[[allow]]
what = "unread_input"
names = [
  "s_axil_wdata[8]", "s_axil_wdata[9]", "s_axil_wdata[10]", "s_axil_wdata[11]", "s_axil_wdata[12]", "s_axil_wdata[13]",
  "s_axil_wdata[14]", "s_axil_wdata[15]", "s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]",
  "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]",
  "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]",
]
reason = "the only writable fields are GROUP_ENABLE bits 7:0 and WAIT_CLEAR bits 3:0, so write data bits 31:8 are ignored (interface, section Register map)"

[[allow]]
what = "unread_input"
names = ["s_axil_wstrb[1]", "s_axil_wstrb[2]", "s_axil_wstrb[3]"]
reason = "every writable field lies in byte lane 0, so only s_axil_wstrb[0] is used (interface, section Register interface)"

[[allow]]
what = "unread_input"
names = [
  "s_desc_tdata[35]", "s_desc_tdata[36]", "s_desc_tdata[37]", "s_desc_tdata[38]", "s_desc_tdata[39]", "s_desc_tdata[40]",
  "s_desc_tdata[41]", "s_desc_tdata[42]", "s_desc_tdata[43]", "s_desc_tdata[44]", "s_desc_tdata[45]", "s_desc_tdata[46]",
  "s_desc_tdata[47]", "s_desc_tdata[48]", "s_desc_tdata[49]", "s_desc_tdata[50]", "s_desc_tdata[51]", "s_desc_tdata[52]",
  "s_desc_tdata[53]", "s_desc_tdata[54]", "s_desc_tdata[55]", "s_desc_tdata[56]", "s_desc_tdata[57]", "s_desc_tdata[58]",
  "s_desc_tdata[59]", "s_desc_tdata[60]", "s_desc_tdata[61]", "s_desc_tdata[62]", "s_desc_tdata[63]",
]
reason = "descriptor bits 63:35 are reserved and ignored (interface, section Descriptors)"

# The supplies are fed at the M9 bumps, at most 50 um apart on each rail. The floorplan
# writes their points on the M9 straps, and the committed copy must equal that file.
[[rebuilt]]
committed = "signoff/duisburg_taa.power.toml"
built = "build/duisburg_taa/power_sources.toml"

# M1 to M3 spacing by edge length, which the flow's deck leaves out at short edges
[decks]
own = ["signoff/decks/metal_spacing.drc"]
