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

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.link_req", "u_core_cfg.link_ack", "u_core_cfg.link_armed", "u_core_cfg.core_config_loaded"]
reason = "the register handshake: the request goes to the core clock, and the acknowledge, armed and loaded flags come back to the register clock, each through its own two-stage mce_sync"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.u_second"]
reason = "the core's synchronized reset enters the register clock only as the data of u_regs.u_core_up_sync, which tells the register block that the core is up"

[[crossing]]
scheme = "qualified"
from = ["u_regs.link_data", "u_regs.link_kind"]
reason = "held from before the request rises until the acknowledge comes back; the core takes them only in the cycle that its synchronized request serves, provided clk runs at a period of at most 4 ns from the assertion of reg_rst_n until the copy after the release has reached the core"

[[crossing]]
scheme = "qualified"
from = ["u_core_cfg.link_rdata"]
to = ["u_regs.read_word"]
reason = "held from the acknowledge until the request falls; the register clock loads it only once the acknowledge has passed u_ack_sync"

[[allow]]
what = "unread_input"
names = ["reg_wdata[3]", "reg_wdata[4]", "reg_wdata[5]", "reg_wdata[6]", "reg_wdata[7]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no writable register has a field in these bits: CONFIG takes bits 1:0 and 13:8, and STATUS clears framing_error with bit 2"

[[allow]]
what = "constant_output"
names = ["reg_rdata[18]", "reg_rdata[19]", "reg_rdata[20]", "reg_rdata[21]", "reg_rdata[23]", "reg_rdata[25]", "reg_rdata[28]", "reg_rdata[29]", "reg_rdata[31]"]
reason = "bits 31:16 read 0 in every register but ID, whose value 0x4D434531 has these bits at 0 too"
