include = ["signoff/pinnacle_ctx.limits.toml", "signoff/pinnacle_ctx_bumps.toml"]
design = "designs/pinnacle_ctx.json"
patience = 3

[files]
synth = "build/pinnacle_ctx/results/1_synth.v"
odb = "build/pinnacle_ctx/results/6_final.odb"
gds = "build/pinnacle_ctx/results/6_final.gds"

[[macro]]
name = "tile_column"
lef = "build/tile_column/abstract/tile_column.lef"
gds = "build/tile_column/results/6_final.gds"
lib = { slow = "build/tile_column/abstract/tile_column_slow.lib", typical = "build/tile_column/abstract/tile_column_typical.lib", fast = "build/tile_column/abstract/tile_column_fast.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/pinnacle_ctx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pinnacle_ctx_shift.sdc"]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_presetn"]
modes = ["func"]
reason = "each asynchronous reset is synchronized once in its own domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so scan drives the resets straight from the pins"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_config_source.request", "u_config.u_config_dest.acknowledge", "u_config.u_status_source.request", "u_regs.u_status_dest.acknowledge", "u_config.core_alive"]
reason = "four-phase request and acknowledge of the configuration and status transfers, and the core-alive level"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_config_source.held_data", "u_config.u_status_source.held_data"]
reason = "held data, captured only after the synchronized request has risen"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "registers are word-aligned, so address bits 1..0 are not decoded, and no register is wider than the 11-bit tile width"
