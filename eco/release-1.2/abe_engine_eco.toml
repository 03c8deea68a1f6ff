# The credit-overflow change, made in metal on the base's spare cells. The
# RTL and testbench are the base's with the patches in eco/, which make
# applies to a copy under build/eco.
include = "signoff/abe_engine.limits.toml"
design = "designs/abe_engine_eco.json"

[files]
synth = "build/eco/synth/abe_engine.v"
def = "build/engine/final/abe_engine.def"
gds = "build/engine/final/abe_engine.gds"

[frozen]
start = "build/engine/base/abe_engine.def"
keep = ["ports", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
reason = "a metal-only change: the base's cells, fill, clock tree, ports and pins stay, and only wires and vias change"

# Targets of the change: no cell of the base is added, removed, resized or
# moved
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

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
lib = { slow = "build/tile/abe_tile_slow.lib", typical = "build/tile/abe_tile_typical.lib", fast = "build/tile/abe_tile_fast.lib" }

[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously into its own two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["apb.request", "sink.acknowledge"]
reason = "the APB request and the core acknowledge form a four-phase handshake, each side taking the other's signal through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["core_reset_sync.reset_out_n"]
reason = "core_ready enters the APB domain through a two-flop synchronizer for the STATUS register and the store-access check"

[[crossing]]
scheme = "synchroniser"
from = ["staging.credit_overflow"]
reason = "the sticky credit-overflow bit enters the APB domain through a two-flop synchronizer for STATUS bit 1, and it rises at most once between core resets"

[[crossing]]
scheme = "qualified"
from = ["apb.request_write", "apb.request_partial", "apb.request_head", "apb.request_data"]
to = ["sink.operation_write", "sink.operation_partial", "sink.operation_head", "sink.operation_data"]
reason = "the request's fields are held in APB registers while the request is up, and the core takes them when it sees the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["sink.acknowledge_data"]
to = ["apb.read_data_q"]
reason = "the read data is held in a core register while the acknowledge is up, and the APB side takes it when it sees the synchronized acknowledge"

# The APB slave decodes in the setup phase, so the access phase strobe is
# not needed, and accesses are whole words, so the low address bits are
# ignored as the interface states
[[allow]]
what = "unread_input"
names = ["apb_penable", "apb_paddr[0]", "apb_paddr[1]"]
reason = "accesses complete from the setup phase and are 32 bits wide, so apb_penable and the byte address bits [1:0] are not read"

[[inserted]]
hold = { scan_en = 0, "abe_tile/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement; the chains also drive the tiles' scan inputs, which the RTL ties low and which reach only scan inputs that scan_en = 0 deselects"
