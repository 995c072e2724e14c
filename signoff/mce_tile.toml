include = "signoff/mce_tile.limits.toml"
design = "designs/mce_tile.json"

[files]
synth = "build/mce_tile/synth/mce_tile.v"
def = "build/mce_tile/final/mce_tile.def"
gds = "build/mce_tile/final/mce_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/mce_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mce_tile.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops replace the plain ones after the floorplan and are stitched by place after the first placement"

# arm bus and packer requests from the top's spine register, headers and words back to it
[[timing.port]]
name = ["bus_*", "tile_index*", "pk_*"]
modes = ["func"]
input_ns = [0.0, 0.520]
output_ns = [0.0, 0.430]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# synchronized core reset, asserted through the top's synchronizer clear
[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.600]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

# scan ports while functional
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

# the clock
[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

# the top's memories, simulated by the top's bench in which the partition is tested
[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.sv"]

# bus bits that a partition of four fitters does not read
[[allow]]
what = "unread_input"
names = ["bus_block[3]"]
reason = "a partition takes the blocks whose index bits 2:0 equal its tile_index, so bit 3 only orders its two blocks, which the bus already sends in order"

[[allow]]
what = "unread_input"
names = ["bus_config[6]", "bus_config[7]"]
reason = "these are fitter_enable[5:4], for fitters 4 and 5, which a partition built with NUM_FITTERS = 4 does not have"
