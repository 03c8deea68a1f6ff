`verilator_config

// Scan chains are stitched after placement, so the top leaves them open in RTL
lint_off -rule PINCONNECTEMPTY -file "*rtl/abe_engine.sv" -match "*scan_out*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/abe_engine.sv" -match "*scan_in*"

// The collection register takes its valid bit from the top's shadow; the
// tiles' own bits are compared with it in simulation
lint_off -rule UNUSEDSIGNAL -file "*rtl/abe_engine.sv" -match "*result_valid*"

// The APB slave decodes in the setup phase and ignores the byte lanes
lint_off -rule UNUSEDSIGNAL -file "*rtl/abe_apb.sv" -match "*apb_penable*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/abe_apb.sv" -match "*apb_paddr*"
