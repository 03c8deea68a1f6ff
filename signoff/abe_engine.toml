include = "signoff/abe_engine.limits.toml"
design = "designs/abe_engine.json"

[files]
synth = "build/engine/synth/abe_engine.v"
def = "build/engine/final/abe_engine.def"
gds = "build/engine/final/abe_engine.gds"

# Ports outside the locked budgets: core_ready and the scan ports, held to the
# matrix-core budget
[[timing.port]]
name = "*"
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[mode]]
name = "func"
sdc = ["constraints/abe_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/abe_engine.shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["sram/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sram/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sram/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sram/fakeram7_128x64.sv"]

[[macro]]
name = "abe_tile"
lef = "build/tile/abe_tile.lef"
gds = "build/tile/final/abe_tile.gds"
lib = { slow = "build/tile/abe_tile_slow.lib", fast = "build/tile/abe_tile_fast.lib" }

[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously into its own two-flop synchronizer"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"
