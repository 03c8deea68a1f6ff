# Tile power grid: M1 and M2 rails, M5 straps as the supply pins

source flow/common.tcl
read_kit
read_stage

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name tile -voltage_domains CORE -pins M5

# Rails along the rows
add_pdn_stripe -grid tile -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -followpins

# Straps
# A VDD and VSS pair every 2.7 um keeps every rail within 1.35 um of a
# strap. The engine reaches these straps from its M8 and M9 mesh.
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.675

add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

save_stage grid
