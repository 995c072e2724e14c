include = "signoff/mce_top.limits.toml"
design = "designs/mce_top.json"

[files]
synth = "build/mce_top/synth/mce_top.v"
def = "build/mce_top/final/mce_top.def"
gds = "build/mce_top/final/mce_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/mce_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mce_top.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops replace the plain ones after the floorplan and are stitched by place after the first placement"

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.sv"]

[[macro]]
name = "mce_tile"
lef = "build/mce_tile/final/mce_tile.lef"
gds = "build/mce_tile/final/mce_tile.gds"
lib = { slow = "build/mce_tile/final/mce_tile_slow.lib", typical = "build/mce_tile/final/mce_tile_typical.lib", fast = "build/mce_tile/final/mce_tile_fast.lib" }

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "each reset reaches its domain only through the clear of its own mce_sync"
