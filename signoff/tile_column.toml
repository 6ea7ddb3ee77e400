include = "signoff/tile_column.limits.toml"
design = "designs/tile_column.json"

[files]
synth = "build/tile_column/results/1_synth.v"
odb = "build/tile_column/results/6_final.odb"
gds = "build/tile_column/results/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[mode]]
name = "func"
sdc = ["constraints/tile_column_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tile_column_shift.sdc"]

# PORT BUDGETS
# The top's budgets plus its port buffer at 5 fF and 30 ps of skew between the levels.
[[timing.port]]
name = ["ctx_*"]
modes = ["func"]
input_ns = [0.0, 0.46]
output_ns = [0.0, 0.47]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["rw_*"]
modes = ["func"]
input_ns = [0.0, 0.51]
output_ns = [0.0, 0.52]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["cdef_*", "lr_*"]
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.57]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Seam pins face the top's seam SRAMs: the request leaves 500 ps for the top's mux and the SRAM
# setup, and the returning data arrives 600 ps into the cycle after the SRAM's clock to output.
[[timing.port]]
name = ["seam_*_rd_data*"]
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"
