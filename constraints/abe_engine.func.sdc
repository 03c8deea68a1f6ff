# abe_engine, functional mode

# Clocks
set period 1000
set apb_period 10000
create_clock -name clk -period $period [get_ports clk]
create_clock -name apb_clk -period $apb_period [get_ports apb_clk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Scan shift off in functional mode
set_case_analysis 0 [get_ports scan_en]
# Test bypasses off in functional mode
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
# The timing views are written without the driver, because a timing model
# adds the clock port's driver to every arc.
if {![info exists ::timing_view] || !$::timing_view} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only
set macros [get_lib_cells {*/fakeram7_64x256 */fakeram_256x128 */fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -early -cell_delay 0.90 $macros
set_timing_derate -late -cell_delay 1.10 $macros

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival apb_clk]

# The layout flow times both corners in one session, and names for the hold
# budgets the register nearest the fast corner's mean, as sign-off finds it
# with that corner alone
set core_early $core
set apb_early $apb
if {[llength [info procs early_reference]]} {
    set core_early [early_reference clk $core]
    set apb_early [early_reference apb_clk $apb]
}

# Matrix-core links
set mc_in [get_ports {mc_in_valid mc_in_data[*] mc_in_tag[*] mc_in_head[*] mc_in_last mc_in_sink mc_in_release mc_out_credit}]
set mc_out [get_ports {mc_in_ready mc_out_valid mc_out_data[*] mc_out_last core_ready}]
set_input_delay {*}$core -max 445 $mc_in
set_input_delay {*}$core_early -min 0 $mc_in
set_output_delay {*}$core -max 445 $mc_out
set_output_delay {*}$core_early -min 0 $mc_out

# Row-statistics link
set rs_in [get_ports {rs_valid rs_data[*] rs_tag[*]}]
set_input_delay {*}$core -max 555 $rs_in
set_input_delay {*}$core_early -min 0 $rs_in
set_output_delay {*}$core -max 555 [get_ports rs_ready]
set_output_delay {*}$core_early -min 0 [get_ports rs_ready]

# APB
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 5000 $apb_in
set_input_delay {*}$apb_early -min 0 $apb_in
set_output_delay {*}$apb -max 5000 $apb_out
set_output_delay {*}$apb_early -min 0 $apb_out

# Scan links, chains 0 to 3 in clk and chain 4 in apb_clk
# The core chains take the matrix-core budget of the other core-clock ports.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$core -max 445 $core_scan_in
set_input_delay {*}$core_early -min 0 $core_scan_in
set_output_delay {*}$core -max 445 $core_scan_out
set_output_delay {*}$core_early -min 0 $core_scan_out
set_input_delay {*}$apb -max [expr {0.5 * $apb_period}] [get_ports scan_in[4]]
set_input_delay {*}$apb_early -min 0 [get_ports scan_in[4]]
set_output_delay {*}$apb -max [expr {0.5 * $apb_period}] [get_ports scan_out[4]]
set_output_delay {*}$apb_early -min 0 [get_ports scan_out[4]]

# Resets
# Each reset is asserted asynchronously into its own two-flop synchronizer,
# so the port is bounded by one period of its clock instead of timed to an
# edge, and has no hold check.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $period
# Reset assertion is asynchronous, so it has no hold check
set_false_path -hold -from [get_ports rst_n]
# The APB reset is bounded by one APB period, for the same reason
set_max_delay -ignore_clock_latency -from [get_ports apb_rst_n] $apb_period
# APB reset assertion is asynchronous, so it has no hold check
set_false_path -hold -from [get_ports apb_rst_n]

# APB crossing
# The request and acknowledge cross through two-flop synchronizers, and the
# address and data are held while the request is up, so each crossing path
# is bounded by one period of the receiving clock.
set_max_delay -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks clk] $period
# Synchronized crossing from the APB side, so no hold check
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]
# Crossing to the APB side, bounded by one APB period
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_clk] $apb_period
# Synchronized crossing to the APB side, so no hold check
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]
