# Synthesis of one level, run by tools/tools.mk

set_thread_count $env(THREADS)

# Libraries
foreach lib $env(SYNTH_LIBS) {
    read_liberty $lib
}
foreach lef $env(SYNTH_LEFS) {
    read_lef $lef
}
set_dont_use $env(SYNTH_DONT_USE)

# Registers keep the names, count and polarity of the RTL, so that the scan
# swap, the equivalence check and the sign-off RTL check can pair them one
# to one. This costs some cells.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs $env(SYNTH_RESETS)

# Hardened blocks stay as instances
foreach module [expr {[info exists env(SYNTH_BLACKBOXES)] ? $env(SYNTH_BLACKBOXES) : ""}] {
    read_rtl -blackbox $module
}
read_rtl -top $env(SYNTH_TOP) $env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# Instantiated clock gates stay, even with a constant enable
set clock_gates [get_cells -filter "ref_name =~ ICG*"]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

file mkdir $env(SYNTH_REPORTS)
synthesize -stages $env(SYNTH_STAGES)

# Reports and netlist
report_results > $env(SYNTH_REPORTS)/results.rpt
report_cell_usage > $env(SYNTH_REPORTS)/cells.rpt
report_design_area > $env(SYNTH_REPORTS)/area.rpt
report_checks -path_count 20 > $env(SYNTH_REPORTS)/paths.rpt
write_register_record $env(SYNTH_REPORTS)/registers.tsv
write_netlist $env(SYNTH_NETLIST)
