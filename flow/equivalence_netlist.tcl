# Netlist for the equivalence check, without the scan outputs, which the RTL
# ties low

source flow/common.tcl
read_kit
read_stage

set block [ord::get_db_block]
foreach port [$block getBTerms] {
    if {[string match $::env(SCAN_OUTPUTS) [$port getName]]} {
        odb::dbBTerm_destroy $port
    }
}
write_verilog -remove_cells $::env(PHYSICAL_CELLS) $::env(OUTPUT)
