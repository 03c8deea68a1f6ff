include = "signoff/abe_tile.limits.toml"
design = "designs/abe_tile.json"

[files]
synth = "build/tile/synth/abe_tile.v"
def = "build/tile/final/abe_tile.def"
gds = "build/tile/final/abe_tile.gds"

# Tile boundary budgets of the specification: broadcast and stall inputs
# arrive by 0.70 T, outputs leave the output register by 0.25 T.
[[timing.port]]
name = "*"
input_pct = [0, 70]
output_pct = [0, 75]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[mode]]
name = "func"
sdc = ["constraints/abe_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/abe_tile.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# The tile has no reset synchronizer, so nothing in it reads the test
# bypass. The port stays so that every tile keeps the engine's scan
# interface.
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the tile holds no asynchronous reset for test_mode to bypass; the port keeps the engine's scan interface"

# The engine's top takes the tile's control from its shadow and never reads
# res_valid, so the tile's own bench drives its ports directly.
