# abe_tile, functional mode

# Core clock
set period 1000
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Scan shift off in functional mode
set_case_analysis 0 [get_ports scan_en]
# Test bypasses off in functional mode
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
# The timing views are written without the driver, because a timing model
# adds the clock port's driver to every arc, and the engine times its own
# wires and buffers up to the tile's pins.
if {![info exists ::timing_view] || !$::timing_view} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Broadcast, stall and reset from the top's registers
set broadcast [get_ports {bc_valid bc_s[*] bc_dp[*] bc_l[*] bc_d[*] stall rst_n}]
set_input_delay {*}$outside -max [expr {0.70 * $period}] $broadcast
set_input_delay {*}$outside -min 0 $broadcast

# Result to the top's collection register
set result [get_ports {res_valid res_ds[*]}]
set_output_delay {*}$outside -max [expr {0.75 * $period}] $result
set_output_delay {*}$outside -min 0 $result

# Scan links to the neighbouring tile or the top
set_input_delay {*}$outside -max [expr {0.70 * $period}] [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max [expr {0.75 * $period}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
